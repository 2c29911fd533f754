// Stand-in top with the ports of sdvmux and two faults: egress0_tlast is never reset, and ring_out_frame is high in ring reset.
module sdvmux (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [31:0] ingress0_tdata, ingress1_tdata, ingress2_tdata, ingress3_tdata,
  input  logic [7:0]  ingress0_tuser, ingress1_tuser, ingress2_tuser, ingress3_tuser,
  input  logic        ingress0_tlast, ingress1_tlast, ingress2_tlast, ingress3_tlast,
  input  logic        ingress0_tvalid, ingress1_tvalid, ingress2_tvalid, ingress3_tvalid,
  output logic        ingress0_tready, ingress1_tready, ingress2_tready, ingress3_tready,
  output logic [31:0] egress0_tdata, egress1_tdata, egress2_tdata, egress3_tdata,
  output logic [2:0]  egress0_tdest, egress1_tdest, egress2_tdest, egress3_tdest,
  output logic        egress0_tlast, egress1_tlast, egress2_tlast, egress3_tlast,
  output logic        egress0_tvalid, egress1_tvalid, egress2_tvalid, egress3_tvalid,
  input  logic        egress0_tready, egress1_tready, egress2_tready, egress3_tready,
  input  logic [63:0] session_command,
  input  logic        session_command_valid,
  output logic        session_command_ready,
  output logic [31:0] session_status,
  output logic        session_status_valid,
  input  logic        session_status_ready,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        scan_clk0, scan_clk1, scan_clk2, scan_clk3,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  logic [9:0] sweep;
  logic       ready;
  logic       stale_last;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sweep <= 10'd0;
      ready <= 1'b0;
    end else begin
      sweep <= sweep == 10'd600 ? sweep : sweep + 10'd1;
      ready <= sweep == 10'd600;
    end
  end

  always_ff @(posedge core_clk)
    stale_last <= stale_last;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_frame <= 1'b1;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_frame <= ring_in_frame;
      ring_out_data <= ring_in_data;
    end
  end

  assign {ingress0_tready, ingress1_tready, ingress2_tready, ingress3_tready} = {4{ready}};
  assign session_command_ready = ready;
  assign {egress0_tvalid, egress1_tvalid, egress2_tvalid, egress3_tvalid} = 4'b0000;
  assign egress0_tlast = stale_last;
  assign {egress1_tlast, egress2_tlast, egress3_tlast} = 3'b000;
  assign {egress0_tdata, egress1_tdata, egress2_tdata, egress3_tdata} = '0;
  assign {egress0_tdest, egress1_tdest, egress2_tdest, egress3_tdest} = '0;
  assign session_status_valid = 1'b0;
  assign session_status = '0;
  assign scan_out = '0;

endmodule
