`timescale 1ns/1ps

module ingress_driver #(
  parameter int LANE = 0
) (
  input  logic        clk,
  output logic [31:0] tdata,
  output logic [7:0]  tuser,
  output logic        tlast,
  output logic        tvalid,
  input  logic        tready
);

  import sdvmux_model_pkg::*;
  import sdvmux_stimulus_pkg::*;
  import sdvmux_scoreboard_pkg::*;

  ingress_item current;
  lane_fifo fifo;
  longint words_taken;
  longint short_headers[$];
  int  word_index;
  int  idle_left;
  bit  fire;
  bit  have_current;           // null tests stay out of && chains, which Verilator 5.046 can misjudge

  initial begin
    tdata = '0;
    tuser = '0;
    tlast = 1'b0;
    tvalid = 1'b0;
    current = null;
    word_index = 0;
    idle_left = 0;
    fire = 1'b0;
    words_taken = 0;
  end

  always @(negedge clk) begin
    fifo = lane_queue(LANE);

    // word taken at the edge just passed
    have_current = (current != null);
    if (fire && have_current) begin
      if (word_index == 0) begin
        current.header_edge = cycle;
        current.header_word = words_taken;
        if (first_header_edge[LANE] < 0)
          first_header_edge[LANE] = cycle;
        current.header_taken = 1;
        foreach (short_headers[i])
          if (words_taken - short_headers[i] < 8)
            current.may_be_lost = 1;
        while (short_headers.size() > 0 && words_taken - short_headers[0] >= 8)
          void'(short_headers.pop_front());
        if (current.word_count < PACKET_WORDS)
          short_headers.push_back(words_taken);
        board.ingress_header(current);
        if (trace_on)
          note($sformatf("trace: ingress %0d serial %0d tag %0d header %08h", LANE, current.serial, current.tag,
                         current.word(0)));
      end
      word_index++;
      words_taken++;
      if (word_index == current.word_count) begin
        current.last_edge = cycle;
        current.done = 1;
        current = null;
        fifo.active = null;
      end else if (current.idle_percent > 0 && random_range(1, 100) <= current.idle_percent) begin
        idle_left = 1;
      end
    end

    // a core reset loses a packet that has started
    if (core_reset_low)
      short_headers.delete();
    have_current = (current != null);
    if (core_reset_low && have_current && word_index > 0) begin
      current.aborted = 1;
      current = null;
      fifo.active = null;
    end

    have_current = (current != null);
    if (!have_current && fifo.items.size() > 0 && cycle >= fifo.items[0].start_cycle) begin
      current = fifo.items.pop_front();
      fifo.active = current;
      word_index = 0;
      idle_left = current.gap_before;
    end

    have_current = (current != null);
    if (have_current && idle_left == 0) begin
      tvalid <= 1'b1;
      tdata <= current.word(word_index);
      tuser <= (word_index == 0) ? current.tag : 8'(rand32());
      tlast <= (word_index == current.word_count - 1);
      fire = tready;
    end else begin
      if (idle_left > 0)
        idle_left--;
      tvalid <= 1'b0;
      tdata <= 32'(rand32());
      tuser <= 8'(rand32());
      tlast <= 1'(rand32());
      fire = 1'b0;
    end
  end

endmodule
