// In-line rewrite of PMT sections on one lane's packet stream.
module pmt_rewrite
  import sdvmux_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // LANE STREAM
  input  logic         packet_valid,
  input  logic [31:0]  packet_data,
  input  logic         packet_first,
  input  logic         packet_last,
  input  packet_info_t packet_info,
  /* verilator lint_off UNUSEDSIGNAL */
  // The lane reads the stored versions and the entry kinds, so only the map and program number are used here
  input  pmt_context_t packet_context,     // with the first word
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  lookahead_data,     // word after packet_data, unless packet_last

  // BUFFER STREAM
  output logic         rewritten_valid,
  output logic [31:0]  rewritten_data,
  output logic         rewritten_first,
  output logic         rewritten_last,
  output packet_info_t rewritten_info
);

  localparam logic [7:0] NO_ENTRY = 8'hFF;     // beyond every packet byte
  localparam logic [7:0] PCR_ENTRY = 8'd12;    // PCR_PID and program_info_length sit like an ES entry

  // PACKET CONTEXT
  logic                         active;        // PMT that is rewritten
  logic [5:0]                   next_index;
  logic [MAP_ENTRIES-1:0]       map_valid;
  logic [MAP_ENTRIES-1:0][12:0] map_input;
  logic [MAP_ENTRIES-1:0][12:0] map_output;
  logic [15:0]                  program_number;
  logic [4:0]                   output_version;

  // PARSE STATE
  logic [7:0]                   section_end;   // first CRC byte, 4 + section_length
  logic [7:0]                   entry_position;
  logic                         pending_valid;
  logic                         pending_straddle; // PID starts at byte 3, so it fills bytes 0 and 1
  logic [12:0]                  pending_pid;
  logic [31:0]                  crc;

  // WORD DECODE
  // Every select of the current word is decoded while the word before it passes, so that the
  // path from the PID match through the CRC starts at flops.
  logic [5:0] index;
  logic       rewriting;
  logic       rewriting_now;
  logic [3:0] entry_select;                    // entry starts in this word, one-hot by byte
  logic       entry_rewrite;                   // its PID lies before the CRC
  logic       field_word;                      // program_number and version_number
  logic       program_fits;
  logic       version_fits;
  logic [2:0] data_bytes;
  logic       data_shift;                      // word 1, whose section bytes start at byte 1
  logic [3:0] crc_lanes;
  logic [3:0] crc_rotation;                    // one-hot by CRC offset

  assign index = packet_first ? 6'd0 : next_index;
  assign rewriting_now = rewriting && !packet_first;

  // ENTRY WINDOW
  // An entry that starts in this word has its PID and length bytes in this word and the next one.
  logic [63:0] window;
  logic        entry_here;
  logic [12:0] entry_pid;
  logic [11:0] entry_length;
  logic [12:0] entry_next;

  assign window = {packet_data, lookahead_data};
  assign entry_here = rewriting_now && entry_select != 4'd0;

  always_comb begin
    entry_pid = 13'd0;
    entry_length = 12'd0;
    for (int j = 0; j < 4; j++) begin
      entry_pid = entry_pid | ({13{entry_select[j]}} & window[52 - 8 * j -: 13]);
      entry_length = entry_length | ({12{entry_select[j]}} & window[35 - 8 * j -: 12]);
    end
  end

  assign entry_next = {5'd0, entry_position} + 13'd5 + {1'b0, entry_length};

  // PID MAP
  logic [12:0] mapped_pid;

  always_comb begin
    mapped_pid = 13'h1FFF;
    for (int i = MAP_ENTRIES - 1; i >= 0; i--) begin
      if (map_valid[i] && map_input[i] == entry_pid) begin
        mapped_pid = map_output[i];
      end
    end
  end

  // FIELD REWRITE
  // Fields from flops go into both the output and the CRC. The PID mapped in this cycle goes only
  // into the output, and its change reaches the CRC one word later.
  logic [31:0] settled;
  logic [31:0] edited;

  always_comb begin
    settled = packet_data;

    if (pending_valid && pending_straddle) begin
      settled[28:24] = pending_pid[12:8];
      settled[23:16] = pending_pid[7:0];
    end
    if (pending_valid && !pending_straddle) begin
      settled[31:24] = pending_pid[7:0];
    end

    if (field_word && program_fits) begin
      settled[31:16] = program_number;
    end
    if (field_word && version_fits) begin
      settled[13:9] = output_version;
    end
  end

  always_comb begin
    edited = settled;

    if (entry_rewrite && entry_select[0]) begin
      edited[20:16] = mapped_pid[12:8];
      edited[15:8] = mapped_pid[7:0];
    end
    if (entry_rewrite && entry_select[1]) begin
      edited[12:8] = mapped_pid[12:8];
      edited[7:0] = mapped_pid[7:0];
    end
    if (entry_rewrite && entry_select[2]) begin
      edited[4:0] = mapped_pid[12:8];
    end
  end

  // CRC OVER THE SECTION
  // The CRC is linear in the data, so a late change adds the CRC of the change alone. A PID mapped
  // in a full data word is added with the next word. Only a PID in bytes 1 and 2 of the word whose
  // byte 3 starts the CRC must count at once, and its change is added after the word's CRC.
  logic [31:0] late_change;                    // mapped PID bytes of the word before
  logic [31:0] late_crc;
  logic [31:0] crc_start_value;
  logic [31:0] crc_data;
  logic [31:0] crc_settled;
  logic [12:0] tail_change;
  logic [31:0] tail_crc;
  logic        tail_entry;
  logic [31:0] crc_next;

  crc32_word u_late_crc (
    .crc_in     (32'd0),
    .data       (late_change),
    .byte_count (3'd4),
    .crc_out    (late_crc)
  );

  assign crc_start_value = crc ^ late_crc;
  assign crc_data = data_shift ? {settled[23:0], 8'd0} : settled;

  crc32_word u_crc (
    .crc_in     (crc_start_value),
    .data       (crc_data),
    .byte_count (data_bytes),
    .crc_out    (crc_settled)
  );

  assign tail_change = mapped_pid ^ entry_pid;

  crc32_word u_tail_crc (
    .crc_in     (32'd0),
    .data       ({11'd0, tail_change, 8'd0}),
    .byte_count (3'd3),
    .crc_out    (tail_crc)
  );

  assign tail_entry = entry_rewrite && entry_select[0] && data_bytes == 3'd3;
  assign crc_next = tail_entry ? crc_settled ^ tail_crc : crc_settled;

  // CRC PLACEMENT
  // The CRC may start in any byte, so it is turned by its offset and each byte lane takes its share.
  logic [31:0] crc_turned;
  logic [31:0] output_word;

  always_comb begin
    crc_turned = ({32{crc_rotation[0]}} & crc_next)
               | ({32{crc_rotation[1]}} & {crc_next[7:0], crc_next[31:8]})
               | ({32{crc_rotation[2]}} & {crc_next[15:0], crc_next[31:16]})
               | ({32{crc_rotation[3]}} & {crc_next[23:0], crc_next[31:24]});
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      output_word[31 - 8 * j -: 8] = crc_lanes[j] ? crc_turned[31 - 8 * j -: 8] : edited[31 - 8 * j -: 8];
    end
  end

  // NEXT WORD
  logic       active_next;
  logic [5:0] index_next;
  logic [7:0] section_end_next;
  logic [7:0] entry_position_next;
  logic [8:0] entry_last_byte;                 // second PID byte of the entry
  logic [8:0] data_start_next;
  logic [8:0] data_left_next;
  logic [2:0] data_bytes_next;
  logic [5:0] crc_word_next;
  logic [1:0] crc_offset_next;
  logic [3:0] crc_lanes_next;

  assign active_next = packet_first ? packet_info.pmt && !packet_info.drop : active;
  assign index_next = (index == 6'd63) ? index : index + 6'd1;
  assign section_end_next = packet_first ? lookahead_data[7:0] + 8'd4 : section_end;

  always_comb begin
    if (packet_first) begin
      entry_position_next = PCR_ENTRY;
    end else if (entry_here && entry_next > 13'd254) begin
      entry_position_next = NO_ENTRY;
    end else if (entry_here) begin
      entry_position_next = entry_next[7:0];
    end else begin
      entry_position_next = entry_position;
    end
  end

  assign entry_last_byte = {1'b0, entry_position_next} + 9'd2;
  assign data_start_next = (index_next == 6'd1) ? 9'd5 : {1'b0, index_next, 2'b00};
  assign data_left_next = {1'b0, section_end_next} - data_start_next;

  always_comb begin
    if (data_left_next[8] || data_left_next == 9'd0) begin
      data_bytes_next = 3'd0;
    end else if (index_next == 6'd1 && data_left_next >= 9'd3) begin
      data_bytes_next = 3'd3;
    end else if (data_left_next >= 9'd4) begin
      data_bytes_next = 3'd4;
    end else begin
      data_bytes_next = data_left_next[2:0];
    end
  end

  assign crc_word_next = section_end_next[7:2];
  assign crc_offset_next = section_end_next[1:0];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      crc_lanes_next[j] = (index_next == crc_word_next && j >= crc_offset_next)
                       || (index_next == crc_word_next + 6'd1 && j < crc_offset_next);
    end
  end

  // PARSE AND DECODE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      rewriting <= 1'b0;
      next_index <= 6'd0;
      section_end <= 8'd0;
      entry_position <= NO_ENTRY;
      pending_valid <= 1'b0;
      pending_straddle <= 1'b0;
      pending_pid <= 13'd0;
      crc <= 32'hFFFFFFFF;
      late_change <= 32'd0;
      entry_select <= 4'd0;
      entry_rewrite <= 1'b0;
      field_word <= 1'b0;
      program_fits <= 1'b0;
      version_fits <= 1'b0;
      data_bytes <= 3'd0;
      data_shift <= 1'b0;
      crc_lanes <= 4'd0;
      crc_rotation <= 4'd1;
    end else if (packet_valid) begin
      active <= active_next;
      rewriting <= active_next;
      next_index <= index_next;
      section_end <= section_end_next;
      entry_position <= entry_position_next;
      pending_valid <= entry_here && entry_rewrite && (entry_select[2] || entry_select[3]);
      pending_straddle <= entry_select[3];
      pending_pid <= mapped_pid;
      crc <= packet_first ? 32'hFFFFFFFF : crc_next;
      late_change <= (rewriting_now && data_bytes == 3'd4) ? edited ^ settled : 32'd0;

      for (int j = 0; j < 4; j++) begin
        entry_select[j] <= active_next && entry_position_next[7:2] == index_next && entry_position_next[1:0] == 2'(j);
      end
      entry_rewrite <= entry_last_byte < {1'b0, section_end_next};
      field_word <= index_next == 6'd2;
      program_fits <= section_end_next >= 8'd10;
      version_fits <= section_end_next >= 8'd11;
      data_bytes <= active_next ? data_bytes_next : 3'd0;
      data_shift <= index_next == 6'd1;
      crc_lanes <= active_next ? crc_lanes_next : 4'd0;
      for (int j = 0; j < 4; j++) begin
        crc_rotation[j] <= crc_offset_next == 2'(j);
      end
    end
  end

  // CONTEXT REGISTERS
  // Loaded with the header and read only in rewritten packets.
  logic context_clock;

  clock_gate u_context_gate (
    .clock       (clk),
    .rst_n       (rst_n),
    .enable      (packet_valid && packet_first),
    .test_enable (test_enable),
    .gated_clock (context_clock)
  );

  always_ff @(posedge context_clock) begin
    for (int i = 0; i < MAP_ENTRIES; i++) begin
      map_valid[i] <= packet_context.map[i].valid;
      map_input[i] <= packet_context.map[i].input_pid;
      map_output[i] <= packet_context.map[i].output_pid;
    end
    program_number <= packet_context.program_number;
    output_version <= packet_info.output_version;
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rewritten_valid <= 1'b0;
      rewritten_first <= 1'b0;
      rewritten_last <= 1'b0;
    end else begin
      rewritten_valid <= packet_valid;
      rewritten_first <= packet_valid && packet_first;
      rewritten_last <= packet_valid && packet_last;
    end
  end

  // Qualified by rewritten_valid, and rewritten_info by rewritten_first.
  always_ff @(posedge clk) begin
    rewritten_data <= rewriting_now ? output_word : packet_data;
    rewritten_info <= packet_info;
  end

endmodule
