// Contexts of the PMT sections that one ingress lane holds open over several packets.
module section_table
  import sdvmux_pkg::*;
(
  input  logic                         clk,
  input  logic                         parse_clk,          // parse state, may be another stagger group's clock
  input  logic                         rst_n,
  input  logic                         test_enable,

  // MATCH
  input  logic [7:0]                   match_session,
  output logic [SECTION_CONTEXTS-1:0]  context_valid,
  output logic [SECTION_CONTEXTS-1:0]  context_serial,
  output logic [SECTION_CONTEXTS-1:0]  match_hit,
  output logic [3:0]                   match_continuity,
  output logic [9:0]                   match_end,
  output logic [4:0]                   match_input_version,
  output logic [4:0]                   match_output_version,

  // FIT DECISION
  input  logic                         close_valid,
  input  logic [1:0]                   close_index,
  input  logic                         open_valid,          // writes the fields below
  input  logic                         open_new,            // allocates the context
  input  logic [1:0]                   open_index,
  input  logic [7:0]                   open_session,
  input  logic [3:0]                   open_continuity,
  input  logic [9:0]                   open_end,
  input  logic [4:0]                   open_input_version,
  input  logic [4:0]                   open_output_version,

  // PARSE STATE FOR THE REWRITE
  input  logic [1:0]                   parse_index,
  output section_parse_t               parse_state,

  // WRITE-BACK FROM THE REWRITE
  input  logic                         writeback_valid,
  input  logic [1:0]                   writeback_index,
  input  logic                         writeback_serial,
  input  logic                         writeback_close,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                   writeback_session,   // read by the ownership check only
  /* verilator lint_on UNUSEDSIGNAL */
  input  section_parse_t               writeback_state,

  // DROP OF A SECTION PACKET AT THE BUFFER
  input  logic                         drop_valid,
  input  logic [1:0]                   drop_index,
  input  logic                         drop_serial,

  // LEAVE
  input  logic                         free_valid,
  input  logic [7:0]                   free_session
);

  logic [SECTION_CONTEXTS-1:0][7:0] session;
  logic [SECTION_CONTEXTS-1:0][3:0] continuity;
  logic [SECTION_CONTEXTS-1:0][9:0] section_end;
  logic [SECTION_CONTEXTS-1:0][4:0] input_version;
  logic [SECTION_CONTEXTS-1:0][4:0] output_version;
  section_parse_t [SECTION_CONTEXTS-1:0] parse;

  logic [SECTION_CONTEXTS-1:0] allocate;
  logic [SECTION_CONTEXTS-1:0] close;
  logic [SECTION_CONTEXTS-1:0] field_write;
  logic [SECTION_CONTEXTS-1:0] parse_write;

  // UPDATE RULES
  // An allocation wins over every close of the same context in its cycle. A write-back or a drop
  // carries the serial that its packet was decided with, so one of a section that has since been
  // closed and allocated again leaves the new owner alone. A write-back never opens a context.
  always_comb begin
    for (int k = 0; k < SECTION_CONTEXTS; k++) begin
      allocate[k] = open_valid && open_new && open_index == 2'(k);
      field_write[k] = open_valid && open_index == 2'(k);
      close[k] = (close_valid && close_index == 2'(k))
              || (writeback_valid && writeback_close && writeback_index == 2'(k) && writeback_serial == context_serial[k])
              || (drop_valid && drop_index == 2'(k) && drop_serial == context_serial[k])
              || (free_valid && session[k] == free_session);
      parse_write[k] = writeback_valid && !writeback_close && writeback_index == 2'(k)
                    && writeback_serial == context_serial[k] && !allocate[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_valid <= '0;
      context_serial <= '0;
    end else begin
      for (int k = 0; k < SECTION_CONTEXTS; k++) begin
        if (allocate[k]) begin
          context_valid[k] <= 1'b1;
          context_serial[k] <= ~context_serial[k];
        end else if (close[k]) begin
          context_valid[k] <= 1'b0;
        end
      end
    end
  end

  // CONTEXT FIELDS
  for (genvar k = 0; k < SECTION_CONTEXTS; k++) begin : g_context
    logic field_clock;
    logic parse_clock;

    clock_gate u_field_gate (
      .clock       (clk),
      .rst_n       (rst_n),
      .enable      (field_write[k]),
      .test_enable (test_enable),
      .gated_clock (field_clock)
    );

    clock_gate u_parse_gate (
      .clock       (parse_clk),
      .rst_n       (rst_n),
      .enable      (parse_write[k]),
      .test_enable (test_enable),
      .gated_clock (parse_clock)
    );

    logic [7:0]     session_value;
    logic [3:0]     continuity_value;
    logic [9:0]     end_value;
    logic [4:0]     input_version_value;
    logic [4:0]     output_version_value;
    section_parse_t parse_value;

    // The session is compared for every header and every LEAVE, so it is reset.
    always_ff @(posedge field_clock or negedge rst_n) begin
      if (!rst_n) begin
        session_value <= '0;
      end else begin
        session_value <= open_session;
      end
    end

    always_ff @(posedge field_clock) begin
      continuity_value <= open_continuity;
      end_value <= open_end;
      input_version_value <= open_input_version;
      output_version_value <= open_output_version;
    end

    always_ff @(posedge parse_clock) begin
      parse_value <= writeback_state;
    end

    assign session[k] = session_value;
    assign continuity[k] = continuity_value;
    assign section_end[k] = end_value;
    assign input_version[k] = input_version_value;
    assign output_version[k] = output_version_value;
    assign parse[k] = parse_value;
  end

  // MATCH AND READ
  always_comb begin
    match_continuity = '0;
    match_end = '0;
    match_input_version = '0;
    match_output_version = '0;
    for (int k = 0; k < SECTION_CONTEXTS; k++) begin
      match_hit[k] = context_valid[k] && session[k] == match_session;
      match_continuity = match_continuity | ({4{match_hit[k]}} & continuity[k]);
      match_end = match_end | ({10{match_hit[k]}} & section_end[k]);
      match_input_version = match_input_version | ({5{match_hit[k]}} & input_version[k]);
      match_output_version = match_output_version | ({5{match_hit[k]}} & output_version[k]);
    end
  end

  assign parse_state = parse[parse_index];

  // CONTEXT CHECKS
  // A context is allocated only when it is free, or when its own session's start packet closes it
  // in the same cycle, and a session never holds two contexts of one lane.
  context_allocated_free : assert property (@(posedge clk) disable iff (!rst_n)
    (open_valid && open_new) |-> !context_valid[open_index] || (close_valid && close_index == open_index));

  for (genvar k = 0; k < SECTION_CONTEXTS; k++) begin : g_check
    for (genvar m = k + 1; m < SECTION_CONTEXTS; m++) begin : g_pair
      context_session_unique : assert property (@(posedge clk) disable iff (!rst_n)
        !(context_valid[k] && context_valid[m] && session[k] == session[m]));
    end
  end

  // A write-back that finds its serial in an open context finds its own session there.
  writeback_owner : assert property (@(posedge clk) disable iff (!rst_n)
    (writeback_valid && context_valid[writeback_index] && writeback_serial == context_serial[writeback_index])
      |-> session[writeback_index] == writeback_session);

endmodule
