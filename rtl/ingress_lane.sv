// Ingress lane: port register, header check, lookup handshake and header rewrite.
module ingress_lane
  import sdvmux_pkg::*;
  // The top gives every lane its number and the channel count, and this unit needs neither
  /* verilator lint_off UNUSEDPARAM */
#(
  parameter int LANE = 0,
  parameter int CHANNELS = 32
)
  /* verilator lint_on UNUSEDPARAM */
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_enable,
  input  logic           enable,              // low during the table sweep

  // INGRESS PORT
  input  logic [31:0]    ingress_tdata,
  input  logic [7:0]     ingress_tuser,
  input  logic           ingress_tlast,
  input  logic           ingress_tvalid,
  output logic           ingress_tready,

  // LOOKUP REQUEST
  output logic           request_valid,
  output logic           request_prior,       // the header came at least 47 cycles after the last
  output logic [7:0]     request_session,
  output logic [12:0]    request_pid,
  output logic           request_payload,
  input  logic           request_grant,

  // LOOKUP RESULT
  input  logic           result_valid,
  input  lookup_result_t result,

  // PACKET STREAM
  output logic           packet_valid,
  output logic [31:0]    packet_data,
  output logic           packet_first,
  output logic           packet_last,
  output packet_info_t   packet_info,
  output pmt_context_t   packet_context,      // with the first word
  output logic [31:0]    lookahead_data,      // word after packet_data, unless packet_last
  output logic           packet_length_error, // with packet_last, when the packet is not 47 words

  // SECTION CONTEXTS
  output logic [7:0]     match_session,
  input  logic [SECTION_CONTEXTS-1:0] context_valid,
  input  logic [SECTION_CONTEXTS-1:0] context_serial,
  input  logic [SECTION_CONTEXTS-1:0] match_hit,
  input  logic [3:0]     match_continuity,
  input  logic [9:0]     match_end,
  input  logic [4:0]     match_input_version,
  input  logic [4:0]     match_output_version,
  output logic           close_valid,
  output logic [1:0]     close_index,
  output logic           open_valid,
  output logic           open_new,
  output logic [1:0]     open_index,
  output logic [7:0]     open_session,
  output logic [3:0]     open_continuity,
  output logic [9:0]     open_end,
  output logic [4:0]     open_input_version,
  output logic [4:0]     open_output_version,

  // COUNT PULSES
  output logic           sync_error,
  output logic           length_error,
  output logic           pmt_error
);

  localparam int FIFO_DEPTH = 8;
  localparam logic [5:0] PRIOR_GAP = 6'(PACKET_WORDS - 1);  // cycles between headers, less one
  localparam logic [2:0] LAST_WAIT = 3'd5;                   // longest wait for a grant
  localparam logic [5:0] LAST_INDEX = 6'(PACKET_WORDS - 1);
  localparam logic [5:0] CUT_INDEX = 6'(PACKET_WORDS);
  localparam logic [11:0] MIN_SECTION_LENGTH = 12'd13;    // fixed fields and CRC, no loop
  localparam logic [11:0] MAX_SECTION_LENGTH = 12'd1021;
  localparam logic [11:0] SINGLE_SECTION_LENGTH = 12'd180; // ends in its start packet
  localparam logic [9:0]  LAST_CRC_START = 10'd184;        // CRC that ends in the packet

  // PORT REGISTER
  logic        ready;
  logic        port_valid;
  logic [31:0] port_data;
  logic        port_last;
  logic [5:0]  port_index;                    // word number in the packet, CUT_INDEX past the cut
  logic [5:0]  arrival_index;                 // number of the next word

  assign ingress_tready = ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      port_valid <= 1'b0;
      port_index <= 6'd0;
      arrival_index <= 6'd0;
    end else begin
      ready <= enable;
      port_valid <= ingress_tvalid && ready;
      if (ingress_tvalid && ready) begin
        port_index <= arrival_index;
        if (ingress_tlast) begin
          arrival_index <= 6'd0;
        end else if (arrival_index != CUT_INDEX) begin
          arrival_index <= arrival_index + 6'd1;
        end
      end
    end
  end

  // Qualified by port_valid.
  always_ff @(posedge clk) begin
    port_data <= ingress_tdata;
    port_last <= ingress_tlast;
  end

  // HEADER CHECK
  logic header;
  logic sync_ok;
  logic lookup_busy;                          // one lookup at a time, until its header leaves the head
  logic header_leaves;
  logic accept_header;
  logic keep_packet;
  logic store_word;

  logic header_in;
  logic accept_in;

  assign header = port_valid && port_index == 6'd0;
  assign sync_ok = port_data[31:24] == 8'h47;

  // The header is judged at the port, so the lookup request leaves in the cycle after the transfer
  assign header_in = ingress_tvalid && ready && arrival_index == 6'd0;
  assign accept_in = header_in && ingress_tdata[31:24] == 8'h47 && (!lookup_busy || header_leaves);
  assign store_word = port_valid && (header ? accept_header : keep_packet) && port_index != CUT_INDEX;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      keep_packet <= 1'b0;
      accept_header <= 1'b0;
      sync_error <= 1'b0;
      length_error <= 1'b0;
    end else begin
      accept_header <= accept_in;
      if (header) begin
        keep_packet <= accept_header;
      end
      sync_error <= header && !sync_ok;
      length_error <= port_valid && ((port_last && port_index < LAST_INDEX) || (!port_last && port_index == LAST_INDEX));
    end
  end

  // LOOKUP REQUEST
  // A header that comes at least 47 cycles after the lane's last header, as every header of a
  // source of whole packets does, asks with priority, and the lookup grants it within LAST_WAIT
  // cycles (session_lookup.sv, ARBITRATION). Any other request that is not granted within
  // LAST_WAIT cycles is withdrawn and its packet dropped, so that no header waits longer than the
  // word store covers (WORD STORE).
  logic [5:0] header_gap;                     // cycles since the last header, less one, saturated
  logic [2:0] request_wait;                   // cycles that the request has waited for its grant
  logic       withdraw;
  logic       abandoned;                      // the head's request was withdrawn

  assign withdraw = request_valid && !request_grant && request_wait == LAST_WAIT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_gap <= PRIOR_GAP;
    end else if (header_in) begin
      header_gap <= 6'd0;
    end else if (header_gap != PRIOR_GAP) begin
      header_gap <= header_gap + 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_busy <= 1'b0;
      request_valid <= 1'b0;
      request_prior <= 1'b0;
      request_wait <= 3'd0;
      abandoned <= 1'b0;
      request_session <= 8'd0;
      request_pid <= 13'd0;
      request_payload <= 1'b0;
    end else begin
      if (accept_in) begin
        lookup_busy <= 1'b1;
      end else if (header_leaves) begin
        lookup_busy <= 1'b0;
      end

      if (accept_in) begin
        request_valid <= 1'b1;
        request_prior <= header_gap == PRIOR_GAP;
        request_wait <= 3'd0;
        request_session <= ingress_tuser;
        request_pid <= ingress_tdata[20:8];
        request_payload <= ingress_tdata[4];
      end else if (request_grant || withdraw) begin
        request_valid <= 1'b0;
      end else if (request_valid) begin
        request_wait <= request_wait + 3'd1;
      end

      if (withdraw) begin
        abandoned <= 1'b1;
      end else if (header_leaves) begin
        abandoned <= 1'b0;
      end
    end
  end

  // A priority request is always granted in time.
  prior_request_granted : assert property (@(posedge clk) disable iff (!rst_n) withdraw |-> !request_prior);

  // LOOKUP RESULT
  // The result is valid for one cycle, so it is held for the header. The context stays until the
  // header has left the lane, because pmt_rewrite takes it with the first word.
  logic           result_held;
  logic           result_ready;
  lookup_result_t result_kept;
  lookup_result_t result_now;
  logic           result_clock;

  clock_gate u_result_gate (
    .clock       (clk),
    .rst_n       (rst_n),
    .enable      (result_valid),
    .test_enable (test_enable),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_kept <= result;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_held <= 1'b0;
    end else begin
      result_held <= (result_held || result_valid) && !header_leaves;
    end
  end

  assign result_ready = result_valid || result_held;
  assign result_now = result_valid ? result : result_kept;
  assign packet_context = result_kept.pmt_context;

  // WORD STORE
  // A header leaves the head when its result comes, 3 cycles after its grant, or once its request
  // is withdrawn, and a request is granted or withdrawn within LAST_WAIT cycles. From a source
  // that sends without a gap, the header then leaves with at most LAST_WAIT + 2 = 7 words of its
  // packet behind it, and the lane moves one word a cycle from then on, so eight words always
  // hold every word that arrives.
  logic [FIFO_DEPTH-1:0][31:0] fifo_data;
  logic [FIFO_DEPTH-1:0]       fifo_first;
  logic [FIFO_DEPTH-1:0]       fifo_last;
  logic [FIFO_DEPTH-1:0]       fifo_error;
  logic [FIFO_DEPTH-1:0]       fifo_clock;
  logic [2:0]                  write_pointer;
  logic [2:0]                  read_pointer;
  logic [2:0]                  second_pointer;
  logic [3:0]                  fifo_count;
  logic                        pop;

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    clock_gate u_entry_gate (
      .clock       (clk),
      .rst_n       (rst_n),
      .enable      (store_word && write_pointer == 3'(i)),
      .test_enable (test_enable),
      .gated_clock (fifo_clock[i])
    );

    logic [31:0] entry_data;
    logic        entry_first;
    logic        entry_last;
    logic        entry_error;

    always_ff @(posedge fifo_clock[i]) begin
      entry_data <= port_data;
      entry_first <= port_index == 6'd0;
      entry_last <= port_last || port_index == LAST_INDEX;
      entry_error <= port_last != (port_index == LAST_INDEX);
    end

    assign fifo_data[i] = entry_data;
    assign fifo_first[i] = entry_first;
    assign fifo_last[i] = entry_last;
    assign fifo_error[i] = entry_error;
  end

  assign second_pointer = read_pointer + 3'd1;

  store_not_full : assert property (@(posedge clk) disable iff (!rst_n) store_word |-> fifo_count != 4'(FIFO_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fifo_count <= 4'd0;
    end else begin
      if (store_word) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fifo_count <= fifo_count + {3'd0, store_word} - {3'd0, pop};
    end
  end

  // HEAD WORD
  // The head is the next word to leave. Once it leaves, the word behind it becomes the head, which
  // is the look-ahead that pmt_rewrite reads beside the output register.
  logic        head_valid;
  logic [31:0] head_data;
  logic        head_first;
  logic        head_last;
  logic        head_error;
  logic        forwarding;                    // body words of the head packet go out
  logic        next_present;
  logic        pmt_words_present;
  logic        advance;
  logic        emit;
  logic        header_ready;

  assign next_present = fifo_count != 4'd0;
  assign pmt_words_present = head_last || fifo_count >= 4'd2 || (next_present && fifo_last[read_pointer]);
  assign header_ready = abandoned || (result_ready && (result_now.pmt ? pmt_words_present : head_last || next_present));

  always_comb begin
    if (!head_valid) begin
      advance = 1'b0;
    end else if (head_first) begin
      advance = header_ready;
    end else if (forwarding) begin
      advance = head_last || next_present;
    end else begin
      advance = 1'b1;
    end
  end

  assign header_leaves = advance && head_first;
  assign emit = advance && (head_first ? result_now.forward && !abandoned : forwarding);
  assign pop = next_present && (advance || !head_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_first <= 1'b0;
      head_last <= 1'b0;
      head_error <= 1'b0;
      forwarding <= 1'b0;
    end else begin
      if (advance || !head_valid) begin
        head_valid <= next_present;
        head_first <= fifo_first[read_pointer];
        head_last <= fifo_last[read_pointer];
        head_error <= fifo_error[read_pointer];
      end
      if (header_leaves) begin
        forwarding <= result_now.forward && !abandoned;
      end
    end
  end

  // Qualified by head_valid.
  always_ff @(posedge clk) begin
    if (pop) begin
      head_data <= fifo_data[read_pointer];
    end
  end

  assign lookahead_data = head_data;

  // PMT FIELDS
  logic [15:0] section_head;                  // pointer_field and table_id in word 1
  logic        syntax_indicator;
  logic [11:0] section_length;
  logic        start_packet;                  // payload_unit_start_indicator
  logic [1:0]  adaptation;
  logic [3:0]  continuity_in;
  logic        words_present;                 // words 1 and 2 belong to the packet
  logic [4:0]  input_version;
  logic [4:0]  start_output_version;

  assign section_head = fifo_data[read_pointer][31:16];
  assign syntax_indicator = fifo_data[read_pointer][15];
  assign section_length = fifo_data[read_pointer][11:0];
  assign start_packet = head_data[22];
  assign adaptation = head_data[5:4];
  assign continuity_in = head_data[3:0];
  assign words_present = !head_last && !fifo_last[read_pointer];
  assign input_version = fifo_data[second_pointer][13:9];

  always_comb begin
    if (result_now.pmt_context.input_version_valid && result_now.pmt_context.input_version != input_version) begin
      start_output_version = result_now.pmt_context.output_version + 5'd1;
    end else begin
      start_output_version = result_now.pmt_context.output_version;
    end
  end

  // SECTION MATCH
  // The session's open section, if any, and the lowest free context. A start packet closes its
  // own session's section first, so that context counts as free for it.
  logic                        hit_any;
  logic [1:0]                  hit_index;
  logic                        hit_serial;
  logic [SECTION_CONTEXTS-1:0] context_free;
  logic                        free_any;
  logic [1:0]                  free_index;

  assign match_session = request_session;

  always_comb begin
    hit_any = |match_hit;
    hit_index = 2'd0;
    hit_serial = 1'b0;
    for (int k = 0; k < SECTION_CONTEXTS; k++) begin
      if (match_hit[k]) begin
        hit_index = hit_index | 2'(k);
        hit_serial = context_serial[k];
      end
    end
    context_free = ~context_valid | (match_hit & {SECTION_CONTEXTS{start_packet}});
    free_any = |context_free;
    free_index = 2'd0;
    for (int k = SECTION_CONTEXTS - 1; k >= 0; k--) begin
      if (context_free[k]) begin
        free_index = 2'(k);
      end
    end
  end

  // FIT RULE
  logic start_form;
  logic long_section;
  logic start_fits;
  logic no_payload;
  logic continuation_fits;
  logic fits;
  logic counted;
  logic completes;
  logic holds_context;
  logic rewrite;
  logic decide;

  assign start_form = start_packet
                   && adaptation == 2'b01
                   && words_present
                   && section_head == 16'h0002
                   && syntax_indicator
                   && section_length >= MIN_SECTION_LENGTH
                   && section_length <= MAX_SECTION_LENGTH;
  assign long_section = section_length > SINGLE_SECTION_LENGTH;
  assign start_fits = start_form && (!long_section || free_any);

  // A packet without payload carries no section bytes and leaves the section as it is.
  assign no_payload = !start_packet && adaptation == 2'b10;
  assign continuation_fits = !start_packet
                          && hit_any
                          && adaptation == 2'b01
                          && words_present
                          && continuity_in == match_continuity + 4'd1;

  assign fits = start_packet ? start_fits : (no_payload || continuation_fits);
  assign counted = !fits && (start_packet || hit_any);
  assign completes = start_packet ? !long_section : match_end <= LAST_CRC_START;
  assign rewrite = fits && !no_payload;
  assign holds_context = start_packet ? start_fits && long_section : hit_any && (continuation_fits || no_payload);
  assign decide = header_leaves && result_now.pmt && !abandoned;

  // CONTEXT WRITES
  // The decision is written into the table in the cycle after it, from the descriptor register, so
  // the table's enables stay off the path from the lookup result. The next header's match comes at
  // least four cycles later and sees it.
  logic [1:0] context_index;
  logic [4:0] section_input_version;
  logic [4:0] section_output_version;

  assign context_index = start_packet ? free_index : hit_index;
  assign section_input_version = start_packet ? input_version : match_input_version;
  assign section_output_version = start_packet ? start_output_version : match_output_version;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
      close_index <= 2'd0;
      open_valid <= 1'b0;
      open_continuity <= 4'd0;
    end else begin
      close_valid <= decide && hit_any && (start_packet || (!no_payload && (!continuation_fits || completes)));
      close_index <= hit_index;
      open_valid <= decide && (start_packet ? start_fits && long_section : continuation_fits && !completes);
      open_continuity <= continuity_in;
    end
  end

  assign open_new = !packet_info.resume;
  assign open_index = packet_info.context_index;
  assign open_session = packet_info.session;
  assign open_end = packet_info.resume ? packet_info.section_end - 10'(CONTINUATION_BYTES) : packet_info.section_end;
  assign open_input_version = packet_info.input_version;
  assign open_output_version = packet_info.output_version;

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
      packet_first <= 1'b0;
      packet_last <= 1'b0;
      pmt_error <= 1'b0;
    end else begin
      packet_valid <= emit;
      packet_first <= emit && head_first;
      packet_last <= emit && head_last;
      pmt_error <= emit && head_first && result_now.pmt && counted;
    end
  end

  // Qualified by packet_valid, and packet_info by packet_first.
  always_ff @(posedge clk) begin
    if (head_first) begin
      packet_data <= {head_data[31:21], result_now.pid, head_data[7:4], result_now.continuity};
    end else begin
      packet_data <= head_data;
    end
    packet_length_error <= head_error;
    packet_info.channel <= result_now.channel;
    packet_info.version <= result_now.version;
    packet_info.session <= request_session;
    packet_info.drop <= result_now.pmt && !fits;
    packet_info.rewrite <= result_now.pmt && rewrite;
    packet_info.resume <= !start_packet;
    packet_info.section <= result_now.pmt && holds_context;
    packet_info.completes <= result_now.pmt && rewrite && completes;
    packet_info.context_index <= context_index;
    packet_info.context_serial <= start_packet ? !context_serial[free_index] : hit_serial;
    packet_info.section_end <= start_packet ? section_length[9:0] - 10'd180 : match_end;
    packet_info.input_version <= section_input_version;
    packet_info.output_version <= section_output_version;
  end

endmodule
