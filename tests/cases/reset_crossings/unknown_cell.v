module top (core_clk, ring_clk, core_rst_n, ring_rst_n, data_in, value);
  input core_clk;
  input ring_clk;
  input core_rst_n;
  input ring_rst_n;
  input data_in;
  output value;
  wire ring_meta, ring_reset, core_meta, core_reset, field, request, request_meta, request_seen, enable, next;

  sg13g2_dfrbpq_1 ring_sync_meta (.CLK(ring_clk), .RESET_B(ring_rst_n), .D(1'b1), .Q(ring_meta));
  sg13g2_dfrbpq_1 ring_sync_out (.CLK(ring_clk), .RESET_B(ring_rst_n), .D(ring_meta), .Q(ring_reset));
  sg13g2_dfrbpq_1 core_sync_meta (.CLK(core_clk), .RESET_B(core_rst_n), .D(1'b1), .Q(core_meta));
  sg13g2_dfrbpq_1 core_sync_out (.CLK(core_clk), .RESET_B(core_rst_n), .D(core_meta), .Q(core_reset));
  sg13g2_dfrbpq_1 field_reg (.CLK(ring_clk), .RESET_B(1'b1), .D(data_in), .Q(field));
  sg13g2_dfrbpq_1 request_reg (.CLK(ring_clk), .RESET_B(ring_reset), .D(data_in), .Q(request));
  sg13g2_buf_1 request_buffer (.A(request), .X(request_meta));
  sg13g2_dfrbpq_1 \u_sync.meta  (.CLK(core_clk), .RESET_B(core_reset), .D(request_meta), .Q(request_seen));
  sg13g2_dfrbpq_1 \u_sync.synced  (.CLK(core_clk), .RESET_B(core_reset), .D(request_seen), .Q(enable));
  sg13g2_mux2_9 take (.A0(value), .A1(field), .S(enable), .X(next));
  sg13g2_dfrbpq_1 \value_reg[0]  (.CLK(core_clk), .RESET_B(core_reset), .D(next), .Q(value));
endmodule
