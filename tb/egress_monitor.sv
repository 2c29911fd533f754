`timescale 1ns/1ps

module egress_monitor #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic [31:0] tdata,
  input  logic [3:0]  tdest,          // the block drives the low clog2(CHANNELS/4) bits
  input  logic        tlast,
  input  logic        tvalid,
  output logic        tready
);

  import sdvmux_model_pkg::*;
  import sdvmux_stimulus_pkg::*;
  import sdvmux_scoreboard_pkg::*;

  bit [31:0] words[PACKET_WORDS];
  int        count;
  int        packet_dest;
  longint    first_edge;
  longint    visible_edge;
  longint    tail_edge;                // cycle the port took word 41 of the last packet
  longint    choice_floor;
  bit        held;
  bit [31:0] held_data;
  bit [3:0]  held_dest;
  logic [3:0] dest;
  bit        held_last;
  bit        ready_now;
  bit        partial;

  // Figures for the bench top
  longint    packets;
  longint    words_moved;
  longint    first_data_visible;       // cycle the current packet's first word showed

  initial begin
    tready = 1'b0;
    count = 0;
    packet_dest = 0;
    first_edge = -1;
    visible_edge = -1;
    tail_edge = -1;
    choice_floor = -1;
    held = 0;
    held_data = 0;
    held_dest = 0;
    held_last = 0;
    ready_now = 0;
    partial = 0;
    packets = 0;
    words_moved = 0;
    first_data_visible = -1;
  end

  always @(negedge clk) begin
    dest = tdest & 4'((1 << tdest_bits) - 1);
    ready_now = (ready_percent[LANE] >= 100) || (ready_percent[LANE] > 0 && random_range(1, 100) <= ready_percent[LANE]);
    if (!ready_now)
      board.lane_stalled_at[LANE] = cycle;

    if (!core_checks_on || core_reset_low) begin
      if (core_checks_on && tvalid === 1'b1)
        fail($sformatf("egress lane %0d: tvalid high in core reset", LANE));
      count = 0;
      held = 0;
      partial = 0;
    end else begin
      // a word offered must stay until it is taken
      if (held) begin
        if (tvalid !== 1'b1)
          fail($sformatf("egress lane %0d: tvalid fell before word %0d was taken", LANE, count));
        else if (tdata !== held_data || dest !== held_dest || tlast !== held_last)
          fail($sformatf("egress lane %0d: word %0d changed while waiting for tready (%08h to %08h)", LANE, count,
                         held_data, tdata));
      end
      if (tvalid === 1'b1 && count == 0 && !held)
        visible_edge = cycle;
      if (tvalid === 1'b1 && ready_now) begin
        if ($isunknown({tdata, dest, tlast}))
          fail($sformatf("egress lane %0d: unknown bits in word %0d", LANE, count));
        if (count == 0) begin
          packet_dest = dest;
          first_edge = visible_edge;
          choice_floor = tail_edge;
          if (dest >= lane_channels)
            fail($sformatf("egress lane %0d: tdest %0d names no channel", LANE, dest));
          if (tdata[20:8] == 13'h0000)
            board.pat_started(LANE, dest, visible_edge);
        end else if (dest != packet_dest) begin
          fail($sformatf("egress lane %0d: tdest changed from %0d to %0d at word %0d", LANE, packet_dest, dest, count));
        end
        if (count < PACKET_WORDS)
          words[count] = tdata;
        if (count == 2 && words[0][20:8] == 13'h0000)
          board.pat_version(LANE, packet_dest, tdata[13:9], cycle);
        words_moved++;
        if (count == PACKET_WORDS - 6)
          tail_edge = cycle;
        if (tlast !== (count == PACKET_WORDS - 1))
          fail($sformatf("egress lane %0d: tlast is %0d on word %0d", LANE, tlast, count));
        count++;
        if (count == PACKET_WORDS && words[0][20:8] == 13'h0000 && stall_after_pat[LANE]) begin
          stall_after_pat[LANE] = 0;
          ready_percent[LANE] = 0;
        end
        if (count == PACKET_WORDS || tlast === 1'b1) begin
          if (count == PACKET_WORDS) begin
            packets++;
            if (trace_on)
              note($sformatf("trace: egress %0d tdest %0d from cycle %0d: %08h %08h %08h %08h %08h %08h ... %08h", LANE,
                             packet_dest, first_edge, words[0], words[1], words[2], words[3], words[4], words[5],
                             words[46]));
            board.observe(LANE, packet_dest, words, first_edge, cycle + 1, choice_floor);
          end
          count = 0;
        end
      end
      held = (tvalid === 1'b1) && !ready_now;
      if (held)
        board.backpressure_edges[LANE].push_back(cycle);
      held_data = tdata;
      held_dest = dest;
      held_last = tlast;
    end
    tready <= ready_now;
  end

endmodule
