// In-line rewrite of PMT sections on one lane's packet stream.
module pmt_rewrite
  import sdvmux_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_enable,

  // LANE STREAM
  input  logic           packet_valid,
  input  logic [31:0]    packet_data,
  input  logic           packet_first,
  input  logic           packet_last,
  input  packet_info_t   packet_info,
  /* verilator lint_off UNUSEDSIGNAL */
  // The lane reads the stored versions and the entry kinds, so only the map and program number are used here
  input  pmt_context_t   packet_context,     // with the first word
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]    lookahead_data,     // word after packet_data, unless packet_last
  input  logic           packet_length_error,

  // SECTION CONTEXT
  output logic [1:0]     parse_index,
  input  section_parse_t parse_state,
  output logic           writeback_valid,
  output logic [1:0]     writeback_index,
  output logic           writeback_serial,
  output logic           writeback_close,
  output logic [7:0]     writeback_session,
  output section_parse_t writeback_state,

  // BUFFER STREAM
  output logic           rewritten_valid,
  output logic [31:0]    rewritten_data,
  output logic           rewritten_first,
  output logic           rewritten_last,
  output packet_info_t   rewritten_info,
  output logic           rewritten_cancel     // with word 1: the section closed there, so the packet completes none
);

  localparam logic [10:0] NO_ENTRY = 11'h7FF;    // beyond every section byte
  localparam logic [10:0] PCR_ENTRY = 11'd12;    // PCR_PID and program_info_length sit like an ES entry
  localparam logic [10:0] NEXT_PACKET = 11'(CONTINUATION_BYTES);
  localparam logic [9:0]  NO_CONTEXT_ENTRY = 10'h3FF;

  // PACKET CONTEXT
  logic [5:0]                   next_index;
  logic [MAP_ENTRIES-1:0]       map_valid;
  logic [MAP_ENTRIES-1:0][12:0] map_input;
  logic [MAP_ENTRIES-1:0][12:0] map_output;
  logic [15:0]                  program_number;
  logic [4:0]                   output_version;
  logic                         start_section; // the section starts in this packet
  logic                         holds_section; // the packet writes its context back
  logic                         completes;
  logic [1:0]                   context_index;
  logic                         context_serial;
  logic [7:0]                   context_session;
  logic                         close_found;   // the section closes at this packet

  // PARSE STATE
  // Positions are packet bytes, so a continuation's section bytes start at byte 4.
  logic [10:0]                  section_end;   // first CRC byte
  logic [10:0]                  entry_position;
  logic                         pending_valid;
  logic                         pending_straddle; // PID starts at byte 3, so it fills bytes 0 and 1
  logic [12:0]                  pending_pid;
  logic [31:0]                  crc;
  logic [9:0]                   split;         // field cut by the end of the packet

  // WORD DECODE
  // Every select of the current word is decoded while the word before it passes, so that the
  // path from the PID match through the CRC starts at flops.
  logic [5:0] index;
  logic       rewriting;
  logic       rewriting_now;
  logic [3:0] entry_select;                    // entry starts in this word, one-hot by byte
  logic [3:0] head_select;                     // ES_info_length of an entry cut by the boundary ends in word 1
  logic       entry_rewrite;                   // the PID of the next entry lies before the CRC
  logic       field_word;                      // program_number and version_number
  logic [2:0] data_bytes;
  logic       data_shift;                      // word 1 of a start packet, whose section bytes start at byte 1
  logic [3:0] crc_lanes;
  logic [3:0] crc_rotation;                    // one-hot by CRC offset

  assign index = packet_first ? 6'd0 : next_index;
  assign rewriting_now = rewriting && !packet_first;

  // ENTRY WINDOW
  // An entry that starts in this word has its PID and length bytes in this word and the next one.
  logic [63:0] window;
  logic        entry_moves;                    // its length is in the packet, so the next entry is known
  logic [12:0] entry_pid;
  logic [11:0] entry_length;
  logic [12:0] entry_next;

  assign window = {packet_data, lookahead_data};
  assign entry_moves = rewriting_now && (entry_select != 4'd0 || head_select != 4'd0) && !packet_last;

  // The length of an entry cut by the boundary lies one to four bytes further up the window.
  always_comb begin
    entry_pid = 13'd0;
    entry_length = ({12{head_select[0]}} & {split[3:0], packet_data[31:24]})
                 | ({12{head_select[1]}} & packet_data[27:16])
                 | ({12{head_select[2]}} & packet_data[19:8])
                 | ({12{head_select[3]}} & packet_data[11:0]);
    for (int j = 0; j < 4; j++) begin
      entry_pid = entry_pid | ({13{entry_select[j]}} & window[52 - 8 * j -: 13]);
      entry_length = entry_length | ({12{entry_select[j]}} & window[35 - 8 * j -: 12]);
    end
  end

  assign entry_next = {2'd0, entry_position} + 13'd5 + {1'b0, entry_length};

  // PID MAP
  logic [MAP_ENTRIES-1:0] top_match;           // entry with the top five bits of the PID
  logic [12:0]            mapped_pid;

  always_comb begin
    mapped_pid = 13'h1FFF;
    for (int i = MAP_ENTRIES - 1; i >= 0; i--) begin
      top_match[i] = map_valid[i] && map_input[i][12:8] == entry_pid[12:8];
      if (top_match[i] && map_input[i][7:0] == entry_pid[7:0]) begin
        mapped_pid = map_output[i];
      end
    end
  end

  // SPLIT PID PREDICTION
  // A PID whose first byte ends the packet is written from the entries whose input PID has those
  // five bits on top. Their top output bits decide it when they all agree, and the null PID when
  // there are none.
  logic       split_any;
  logic [4:0] split_top_or;
  logic [4:0] split_top_and;
  logic [4:0] split_written;
  logic       split_disagree;

  always_comb begin
    split_top_or = 5'd0;
    split_top_and = 5'h1F;
    for (int i = 0; i < MAP_ENTRIES; i++) begin
      split_top_or = split_top_or | ({5{top_match[i]}} & map_output[i][12:8]);
      split_top_and = split_top_and & ({5{!top_match[i]}} | map_output[i][12:8]);
    end
    split_any = |top_match;
    split_written = split_any ? split_top_or : 5'h1F;
    split_disagree = split_any && split_top_or != split_top_and;
  end

  // FIELD REWRITE
  // Fields from flops go into both the output and the CRC. The PID mapped in this cycle goes only
  // into the output, and its change reaches the CRC one word later.
  logic [31:0] settled;
  logic [31:0] edited;
  logic        split_here;                     // PID cut after its first byte
  logic        split_close;

  assign split_here = packet_last && entry_rewrite && entry_select[2];
  assign split_close = split_here && split_disagree;

  always_comb begin
    settled = packet_data;

    if (pending_valid && pending_straddle) begin
      settled[28:24] = pending_pid[12:8];
      settled[23:16] = pending_pid[7:0];
    end
    if (pending_valid && !pending_straddle) begin
      settled[31:24] = pending_pid[7:0];
    end

    if (field_word) begin
      settled[31:16] = program_number;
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
    if (entry_rewrite && entry_select[2] && !packet_last) begin
      edited[4:0] = mapped_pid[12:8];
    end else if (split_here && !split_disagree) begin
      edited[4:0] = split_written;
    end
  end

  // CRC OVER THE SECTION
  // The CRC is linear in the data, so a late change adds the CRC of the change alone. A PID mapped
  // in a full data word is added with the next word. Only a PID in bytes 1 and 2 of the word whose
  // byte 3 starts the CRC must count at once, and its change is added after the word's CRC.
  // Edits of the current word reach bits 20 to 0 only.
  logic [20:0] late_change;                    // mapped PID bytes of the word before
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
    .data       ({11'd0, late_change}),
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

  // WRITE-BACK
  // The state after a packet's last word is written back in the cycle after it, once the late
  // change of that word has folded into the CRC. The index, serial and close stay as the record
  // of the last write-back. The last word never moves the entry position.
  logic       writeback_pending;
  logic [9:0] carried_entry;                   // entry position in the next packet

  always_comb begin
    if (entry_position >= NEXT_PACKET + 11'(NO_CONTEXT_ENTRY)) begin
      carried_entry = NO_CONTEXT_ENTRY;
    end else begin
      carried_entry = 10'(entry_position - NEXT_PACKET);
    end
  end

  assign writeback_valid = writeback_pending;
  assign writeback_state.entry = carried_entry;
  assign writeback_state.entry_rewrite = entry_rewrite;
  assign writeback_state.split = split;
  assign writeback_state.crc = crc_start_value;

  // SECTION RESUME
  // A continuation takes up the parse from its context. The write-back of the packet just before
  // it is still on its way to the table in the cycle of its first word, so it is taken directly.
  logic        resume;
  logic        bypass;
  logic        drop_resume;                    // the section closed at the end of the last packet
  logic [9:0]  resume_entry;
  logic        resume_entry_rewrite;
  logic [9:0]  resume_split;
  logic [1:0]  head_byte;
  logic        head_entry;                     // entry cut by the start of this packet
  logic [1:0]  head_length_low;
  logic        head_length_high;
  logic        head_short;                     // the entry after it starts in word 1
  logic [3:0]  head_short_next;
  logic [12:0] head_pid;
  logic [12:0] head_mapped;
  logic        head_pid_rewrite;
  logic        head_check;                     // the second PID byte in word 1 must keep the written top bits
  logic        head_mismatch;

  assign resume = packet_info.rewrite && packet_info.resume;
  assign parse_index = packet_info.context_index;
  assign bypass = writeback_pending && !writeback_close
               && writeback_index == packet_info.context_index && writeback_serial == packet_info.context_serial;
  assign drop_resume = resume && writeback_close
                    && writeback_index == packet_info.context_index && writeback_serial == packet_info.context_serial;
  assign resume_entry = bypass ? carried_entry : parse_state.entry;
  assign resume_entry_rewrite = bypass ? entry_rewrite : parse_state.entry_rewrite;
  assign resume_split = bypass ? split : parse_state.split;

  // An entry cut by the boundary sits in bytes 0 to 3 of this packet as if the last four bytes of
  // the packet before stood there, and its remaining bytes are in word 1, the look-ahead. Its
  // length is added in word 1, unless it is short enough for the next entry to start in word 1.
  assign head_byte = resume_entry[1:0];
  assign head_entry = resume_entry[9:2] == 8'd0;

  always_comb begin
    case (head_byte)
      2'd0: begin
        head_length_high = resume_split[3:0] != 4'd0 || lookahead_data[31:26] != 6'd0;
        head_length_low = lookahead_data[25:24];
      end
      2'd1: begin
        head_length_high = lookahead_data[27:18] != 10'd0;
        head_length_low = lookahead_data[17:16];
      end
      default: begin
        head_length_high = lookahead_data[19:10] != 10'd0;
        head_length_low = lookahead_data[9:8];
      end
    endcase
  end

  assign head_short = !head_length_high && head_byte != 2'd3 && {1'b0, head_length_low} + {1'b0, head_byte} <= 3'd2;
  assign head_short_next = 4'd5 + {2'd0, head_byte} + {2'd0, head_length_low};
  assign head_pid = (head_byte == 2'd3) ? lookahead_data[28:16] : {resume_split[9:5], lookahead_data[31:24]};
  assign head_pid_rewrite = resume_entry_rewrite;

  // The map registers still hold the last packet's row in this cycle, so the row comes from the lane.
  always_comb begin
    head_mapped = 13'h1FFF;
    for (int i = MAP_ENTRIES - 1; i >= 0; i--) begin
      if (packet_context.map[i].valid && packet_context.map[i].input_pid == head_pid) begin
        head_mapped = packet_context.map[i].output_pid;
      end
    end
  end

  // The check is made in word 1 from the registered mapping, which keeps the match off the path to
  // the close. Words 0 to 2 of a PMT leave the lane back to back, so word 1 follows at once.
  assign head_mismatch = head_check && !packet_first && pending_pid[12:8] != split[4:0];

  // FIRST WORD
  // Decodes word 1 from the header's look-ahead or the context.
  logic        rewriting_next;
  logic        first_decode;
  logic [10:0] first_section_end;
  logic [10:0] first_entry;
  logic        first_entry_rewrite;
  logic [2:0]  first_data_bytes;
  logic [3:0]  first_crc_lanes;
  logic [1:0]  first_crc_offset;

  function automatic logic [10:0] limited(input logic [12:0] position);
    limited = (position[12:11] != 2'd0) ? NO_ENTRY : position[10:0];
  endfunction

  assign rewriting_next = packet_first ? packet_info.rewrite && !drop_resume : rewriting;
  assign first_decode = rewriting_next && !packet_last;

  always_comb begin
    if (!packet_info.resume) begin
      first_section_end = {1'b0, lookahead_data[9:0]} + 11'd4;
      first_entry = PCR_ENTRY;
      first_entry_rewrite = 1'b1;
      first_data_bytes = 3'd3;
      first_crc_lanes = 4'd0;
      first_crc_offset = lookahead_data[1:0];
    end else begin
      first_section_end = {1'b0, packet_info.section_end};
      if (head_entry && head_short) begin
        first_entry = {7'd0, head_short_next};
        first_entry_rewrite = packet_info.section_end > {6'd0, head_short_next} + 10'd2;
      end else if (head_entry) begin
        first_entry = {9'd0, head_byte};
        first_entry_rewrite = resume_entry_rewrite;
      end else begin
        first_entry = {1'b0, resume_entry};
        first_entry_rewrite = resume_entry_rewrite;
      end
      if (packet_info.section_end >= 10'd8) begin
        first_data_bytes = 3'd4;
      end else if (packet_info.section_end > 10'd4) begin
        first_data_bytes = packet_info.section_end[2:0] - 3'd4;
      end else begin
        first_data_bytes = 3'd0;
      end
      for (int j = 0; j < 4; j++) begin
        first_crc_lanes[j] = (packet_info.section_end[9:2] == 8'd1 && j >= packet_info.section_end[1:0])
                          || (packet_info.section_end[9:2] == 8'd0 && j < packet_info.section_end[1:0]);
      end
      first_crc_offset = packet_info.section_end[1:0];
    end
  end

  // The CRC of a continuation comes from its context, or through the CRC network when the packet
  // before it left it, so that the network's own path keeps one choice in front of the register.
  logic        crc_load;
  logic [31:0] crc_first;

  assign crc_load = packet_first && !(packet_info.resume && bypass);
  assign crc_first = packet_info.resume ? parse_state.crc : 32'hFFFFFFFF;

  // LATER WORDS
  // Entries in the last word keep their position, since their remaining bytes are in the next packet.
  logic [5:0]  index_next;
  logic [10:0] later_entry;
  logic        later_entry_rewrite;
  logic [12:0] entry_room;
  logic [3:0]  later_entry_select;
  logic [11:0] data_left_next;
  logic [2:0]  later_data_bytes;
  logic [3:0]  later_crc_lanes;
  logic        later_decode;

  assign index_next = (index == 6'd63) ? index : index + 6'd1;
  assign later_decode = rewriting && !packet_last;
  assign entry_room = {2'd0, section_end} - {2'd0, entry_position} - 13'd7;
  assign later_entry = entry_moves ? limited(entry_next) : entry_position;
  assign later_entry_rewrite = entry_moves ? !entry_room[12] && entry_room[11:0] > entry_length : entry_rewrite;
  assign data_left_next = {1'b0, section_end} - {4'd0, index_next, 2'b00};

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      later_entry_select[j] = later_entry[10:2] == {3'd0, index_next} && later_entry[1:0] == 2'(j);
      later_crc_lanes[j] = ({3'd0, index_next} == section_end[10:2] && j >= section_end[1:0])
                        || ({3'd0, index_next} == section_end[10:2] + 9'd1 && j < section_end[1:0]);
    end

    if (data_left_next[11] || data_left_next == 12'd0) begin
      later_data_bytes = 3'd0;
    end else if (data_left_next >= 12'd4) begin
      later_data_bytes = 3'd4;
    end else begin
      later_data_bytes = data_left_next[2:0];
    end
  end

  // PARSE AND DECODE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rewriting <= 1'b0;
      start_section <= 1'b0;
      next_index <= 6'd0;
      section_end <= 11'd0;
      entry_position <= NO_ENTRY;
      pending_valid <= 1'b0;
      pending_straddle <= 1'b0;
      pending_pid <= 13'd0;
      crc <= 32'hFFFFFFFF;
      late_change <= 21'd0;
      entry_select <= 4'd0;
      head_select <= 4'd0;
      entry_rewrite <= 1'b0;
      field_word <= 1'b0;
      data_bytes <= 3'd0;
      data_shift <= 1'b0;
      crc_lanes <= 4'd0;
      crc_rotation <= 4'd1;
    end else if (packet_valid) begin
      rewriting <= rewriting_next;
      next_index <= index_next;
      late_change <= (rewriting_now && data_bytes == 3'd4) ? edited[20:0] ^ settled[20:0] : 21'd0;
      if (packet_first) begin
        start_section <= !packet_info.resume;
        section_end <= first_section_end;
        entry_position <= first_entry;
        entry_rewrite <= first_entry_rewrite;
        pending_valid <= resume && head_entry && head_byte[1] && head_pid_rewrite;
        pending_straddle <= head_byte == 2'd3;
        pending_pid <= head_mapped;
        for (int j = 0; j < 4; j++) begin
          entry_select[j] <= first_decode && first_entry[10:2] == 9'd1 && first_entry[1:0] == 2'(j);
          head_select[j] <= first_decode && resume && head_entry && !head_short && head_byte == 2'(j);
          crc_rotation[j] <= first_crc_offset == 2'(j);
        end
        field_word <= 1'b0;
        data_bytes <= first_decode ? first_data_bytes : 3'd0;
        data_shift <= !packet_info.resume;
        crc_lanes <= first_decode ? first_crc_lanes : 4'd0;
      end else begin
        entry_position <= later_entry;
        entry_rewrite <= later_entry_rewrite;
        pending_valid <= entry_moves && entry_rewrite && (entry_select[2] || entry_select[3]);
        pending_straddle <= entry_select[3];
        pending_pid <= mapped_pid;
        entry_select <= later_decode ? later_entry_select : 4'd0;
        head_select <= 4'd0;
        field_word <= start_section && index_next == 6'd2;
        data_bytes <= later_decode ? later_data_bytes : 3'd0;
        data_shift <= 1'b0;
        crc_lanes <= later_decode ? later_crc_lanes : 4'd0;
      end
      crc <= crc_load ? crc_first : crc_next;
    end
  end

  // SECTION REGISTERS
  logic holds_next;
  logic completes_next;
  logic close_next;
  logic writeback_next;

  assign holds_next = packet_first ? packet_info.section && !drop_resume : holds_section;
  assign completes_next = packet_first ? packet_info.completes : completes;
  assign close_next = !packet_first && (close_found || head_mismatch);
  assign writeback_next = packet_valid && packet_last && holds_next && (rewriting_next ? !completes_next : packet_length_error);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holds_section <= 1'b0;
      completes <= 1'b0;
      close_found <= 1'b0;
      head_check <= 1'b0;
      context_index <= 2'd0;
      context_serial <= 1'b0;
      context_session <= 8'd0;
    end else if (packet_valid) begin
      holds_section <= holds_next;
      completes <= completes_next;
      close_found <= close_next || split_close;
      head_check <= packet_first && resume && head_entry && head_byte == 2'd2 && head_pid_rewrite;
      if (packet_first) begin
        context_index <= packet_info.context_index;
        context_serial <= packet_info.context_serial;
        context_session <= packet_info.session;
      end
    end
  end

  // A packet without section bytes writes back only to close its section for a wrong length.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_pending <= 1'b0;
      writeback_index <= 2'd0;
      writeback_serial <= 1'b0;
      writeback_close <= 1'b0;
      writeback_session <= 8'd0;
    end else begin
      writeback_pending <= writeback_next;
      if (writeback_next) begin
        writeback_index <= packet_first ? packet_info.context_index : context_index;
        writeback_serial <= packet_first ? packet_info.context_serial : context_serial;
        writeback_session <= packet_first ? packet_info.session : context_session;
        writeback_close <= !rewriting_next || close_next || split_close || packet_length_error;
      end
    end
  end

  // The cut field comes from the context for word 1, and from the last word for the next packet.
  always_ff @(posedge clk) begin
    if (packet_valid && packet_first && !packet_last) begin
      split <= resume_split;
    end
    if (packet_valid && packet_last) begin
      split <= entry_select[0] ? {6'd0, packet_data[3:0]} : {packet_data[4:0], split_written};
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
  // A continuation of a section that closed at the end of the last packet is dropped here.
  packet_info_t info_out;

  always_comb begin
    info_out = packet_info;
    info_out.drop = packet_info.drop || drop_resume;
    info_out.completes = packet_info.completes && !drop_resume;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rewritten_valid <= 1'b0;
      rewritten_first <= 1'b0;
      rewritten_last <= 1'b0;
      rewritten_cancel <= 1'b0;
    end else begin
      rewritten_valid <= packet_valid;
      rewritten_first <= packet_valid && packet_first;
      rewritten_last <= packet_valid && packet_last;
      rewritten_cancel <= packet_valid && head_mismatch;
    end
  end

  // Qualified by rewritten_valid, and rewritten_info by rewritten_first.
  always_ff @(posedge clk) begin
    rewritten_data <= rewriting_now ? output_word : packet_data;
    rewritten_info <= info_out;
  end

  // ONE PACKET AT A TIME
  // The lane sends a packet only after the last word of the one before, so a write-back and its
  // bypass always belong to the packet just ended.
  logic in_packet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
    end else if (packet_valid) begin
      in_packet <= !packet_last;
    end
  end

  one_packet_in_rewrite : assert property (@(posedge clk) disable iff (!rst_n)
    (packet_valid && packet_first) |-> !in_packet);

endmodule
