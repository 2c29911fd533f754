// Four-by-four read crossbar between the egress buffers and the egress lanes.
module crossbar (
  input  logic                   clk,
  input  logic                   rst_n,

  // LANE REQUESTS, BY EGRESS LANE
  input  logic [3:0]             request_valid,
  input  logic [3:0][1:0]        request_buffer,
  input  logic [3:0][3:0]        request_slot,
  input  logic [3:0][5:0]        request_word,
  input  logic [3:0][8:0]        request_address,
  output logic [3:0]             request_grant,
  output logic [3:0][31:0]       response_data,

  // BUFFER PORTS, BY INGRESS LANE
  input  logic [3:0]             write_active,
  input  logic [3:0][3:0]        write_slot,
  input  logic [3:0][5:0]        write_count,
  output logic [3:0]             read_enable,
  output logic [3:0][8:0]        read_address,
  input  logic [3:0][31:0]       read_data
);

  // REQUESTS THAT KEEP BEHIND THE WRITER
  // A request for the slot being written is held back until its word has been written.
  logic [3:0][3:0] buffer_requests;           // [buffer][lane]

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int l = 0; l < 4; l++) begin
        logic ahead;
        ahead = write_active[b] && request_slot[l] == write_slot[b] && request_word[l] >= write_count[b];
        buffer_requests[b][l] = request_valid[l] && request_buffer[l] == 2'(b) && !ahead;
      end
    end
  end

  // ROUND ROBIN FOR EACH BUFFER
  logic [3:0][1:0] last_lane;
  logic [3:0][3:0] buffer_grant;              // [buffer][lane]

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic found;
      found = 1'b0;
      buffer_grant[b] = 4'd0;
      for (int k = 1; k <= 4; k++) begin
        logic [1:0] candidate;
        candidate = last_lane[b] + 2'(k);

        // Each grant bit is written at a constant place
        for (int l = 0; l < 4; l++) begin
          if (!found && candidate == 2'(l) && buffer_requests[b][l]) begin
            buffer_grant[b][l] = 1'b1;
            found = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_lane <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        for (int l = 0; l < 4; l++) begin
          if (buffer_grant[b][l]) begin
            last_lane[b] <= 2'(l);
          end
        end
      end
    end
  end

  // READ PORTS
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_enable[b] = |buffer_grant[b];
      read_address[b] = 9'd0;
      for (int l = 0; l < 4; l++) begin
        if (buffer_grant[b][l]) begin
          read_address[b] = read_address[b] | request_address[l];
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      request_grant[l] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        request_grant[l] = request_grant[l] | buffer_grant[b][l];
      end
    end
  end

  // RESPONSES
  // The capture flop of a read granted in cycle n holds its word in cycle n+2.
  logic [3:0][1:0] response_buffer_1;
  logic [3:0][1:0] response_buffer_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_buffer_1 <= '0;
      response_buffer_2 <= '0;
    end else begin
      response_buffer_1 <= request_buffer;
      response_buffer_2 <= response_buffer_1;
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      response_data[l] = read_data[response_buffer_2[l]];
    end
  end

endmodule
