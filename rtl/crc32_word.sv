// MPEG-2 CRC-32 update over the top one to four bytes of a word.
module crc32_word (
  input  logic [31:0] crc_in,
  input  logic [31:0] data,
  input  logic [2:0]  byte_count,         // 1 to 4, and 0 passes crc_in through
  output logic [31:0] crc_out
);

  localparam logic [31:0] GENERATOR = 32'h04C11DB7;

  // REDUCTION COLUMNS
  // Column i is x^(32+i) mod G, built by the word-level shift-and-reduce of "Progressive multiplier
  // reduction over GF(2^m)", sections 2 and 3.2: each step multiplies by x and, when the x^32 term
  // appears, replaces it with the low terms of the generator.
  function automatic logic [31:0][31:0] reduction_columns();
    logic [31:0][31:0] columns;
    logic [31:0]       remainder;
    remainder = GENERATOR;
    for (int i = 0; i < 32; i++) begin
      columns[i] = remainder;
      remainder = {remainder[30:0], 1'b0} ^ (remainder[31] ? GENERATOR : 32'd0);
    end
    return columns;
  endfunction

  localparam logic [31:0][31:0] COLUMNS = reduction_columns();

  // SPLIT OF THE SHIFTED REGISTER
  // For k bytes the update is (crc * x^(8k) + data * x^32) mod G. The top 8k bits of the register
  // meet the data at x^32 and need the reduction, while the low bits only move up by 8k places.
  logic [31:0] mixed;
  logic [31:0] folded;
  logic [31:0] kept;

  assign mixed = crc_in ^ data;

  always_comb begin
    case (byte_count)
      3'd1: begin
        folded = {24'd0, mixed[31:24]};
        kept = {crc_in[23:0], 8'd0};
      end
      3'd2: begin
        folded = {16'd0, mixed[31:16]};
        kept = {crc_in[15:0], 16'd0};
      end
      3'd3: begin
        folded = {8'd0, mixed[31:8]};
        kept = {crc_in[7:0], 24'd0};
      end
      3'd4: begin
        folded = mixed;
        kept = 32'd0;
      end
      default: begin
        folded = 32'd0;
        kept = crc_in;
      end
    endcase
  end

  // REDUCTION
  logic [31:0] reduced;

  always_comb begin
    reduced = 32'd0;
    for (int i = 0; i < 32; i++) begin
      reduced = reduced ^ ({32{folded[i]}} & COLUMNS[i]);
    end
  end

  assign crc_out = reduced ^ kept;

endmodule
