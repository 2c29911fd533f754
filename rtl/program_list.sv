// Program lists of every channel in both versions, one write port and four read ports.
module program_list #(
  parameter int CHANNELS = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_hold,

  // CONTROLLER WRITE PORT
  input  logic                   program_write_valid,
  input  logic [8:0]             program_write_address,
  input  logic [63:0]            program_write_data,
  input  logic [63:0]            program_write_mask,
  output logic                   program_write_ready,

  // EGRESS LANE READ PORTS
  input  logic [3:0]             program_read_valid,
  input  logic [3:0][8:0]        program_read_address,
  output logic [3:0]             program_read_ready,
  output logic [3:0]             program_read_data_valid,
  output logic [63:0]            program_read_data
);

  // One macro holds 32 channels in both versions. More channels need a second macro.
  if (CHANNELS > 32) begin : g_channel_limit
    $error("program_list supports at most 32 channels");
  end

  // WRITE PRIORITY
  // The write port is ready in a cycle that follows one without read requests. A write taken
  // then goes first, and the reads wait one cycle.
  logic write_take;

  assign write_take = program_write_valid & program_write_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      program_write_ready <= 1'b0;
    end else begin
      program_write_ready <= ~|program_read_valid;
    end
  end

  // READ ROUND ROBIN
  logic [1:0] last_lane;
  logic [3:0] read_grant;
  logic [8:0] read_address;

  always_comb begin
    logic found;
    found = 1'b0;
    read_grant = 4'd0;
    for (int k = 1; k <= 4; k++) begin
      logic [1:0] candidate;
      candidate = last_lane + 2'(k);
      for (int l = 0; l < 4; l++) begin
        if (!found && !write_take && candidate == 2'(l) && program_read_valid[l]) begin
          read_grant[l] = 1'b1;
          found = 1'b1;
        end
      end
    end
  end

  always_comb begin
    read_address = 9'd0;
    for (int l = 0; l < 4; l++) begin
      if (read_grant[l]) begin
        read_address = read_address | program_read_address[l];
      end
    end
  end

  assign program_read_ready = read_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_lane <= 2'd0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (read_grant[l]) begin
          last_lane <= 2'(l);
        end
      end
    end
  end

  // READ RESPONSES
  logic [3:0] read_grant_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_grant_1 <= 4'd0;
      program_read_data_valid <= 4'd0;
    end else begin
      read_grant_1 <= read_grant;
      program_read_data_valid <= read_grant_1;
    end
  end

  // PROGRAM LIST MACRO
  logic [63:0] ram_read_data;

  sram_1p_512x64 u_ram (
    .clk        (clk),
    .test_hold  (test_hold),
    .enable     (write_take | (|read_grant)),
    .write      (write_take),
    .address    (write_take ? program_write_address : read_address),
    .write_data (program_write_data),
    .write_mask (program_write_mask),
    .read_data  (ram_read_data)
  );

  always_ff @(posedge clk) begin
    program_read_data <= ram_read_data;
  end

endmodule
