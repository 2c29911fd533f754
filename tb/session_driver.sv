`timescale 1ns/1ps

module session_driver (
  input  logic        clk,
  output logic [63:0] command,
  output logic        command_valid,
  input  logic        command_ready,
  input  logic [31:0] status,
  input  logic        status_valid,
  output logic        status_ready
);

  import sdvmux_model_pkg::*;
  import sdvmux_stimulus_pkg::*;
  import sdvmux_scoreboard_pkg::*;

  command_item current;      // offered, not yet taken
  command_item waiting;      // taken, status not yet seen
  int  idle_left;
  bit  fire;
  bit  status_ready_now;
  longint status_visible;
  bit  status_held;
  bit [31:0] held_status;
  int  status_wait;          // cycles with status_ready high since the command was taken
  bit  have_current;         // null tests stay out of && chains, which Verilator 5.046 can misjudge
  bit  have_waiting;

  initial begin
    command = '0;
    command_valid = 1'b0;
    status_ready = 1'b0;
    current = null;
    waiting = null;
    idle_left = 0;
    fire = 0;
    status_ready_now = 0;
    status_visible = -1;
    status_held = 0;
    held_status = 0;
    status_wait = 0;
  end

  always @(negedge clk) begin
    have_current = (current != null);
    if (fire && have_current) begin
      current.accept_edge = cycle;
      current.accepted = 1;
      if (first_accept_edge < 0)
        first_accept_edge = cycle;
      waiting = current;
      current = null;
      status_wait = 0;
      status_visible = -1;
      board.command_accepted(waiting);
    end

    // a core reset loses a command that has been taken
    have_waiting = (waiting != null);
    if (core_reset_low) begin
      if (have_waiting) begin
        waiting.lost = 1;
        waiting.done = 1;
        waiting = null;
      end
      status_held = 0;
    end

    status_ready_now = !status_ready_hold;
    have_waiting = (waiting != null);
    if (core_checks_on && !core_reset_low) begin
      if (status_held && (status_valid !== 1'b1 || status !== held_status))
        fail("session port: status changed or fell before it was taken");
      if (status_valid === 1'b1 && !have_waiting)
        fail($sformatf("session port: status %08h with no command waiting", status));
      if (have_waiting && status_valid !== 1'b1 && status_ready_now) begin
        status_wait++;
        if (status_wait == 64)
          fail($sformatf("session port: no status within 64 cycles of command %016h", waiting.word));
      end
      if (have_waiting && status_valid === 1'b1 && status_visible < 0)
        status_visible = cycle;
      if (have_waiting && status_valid === 1'b1 && status_ready_now) begin
        waiting.status = status;
        waiting.status_edge = status_visible;
        if (!status_ready_hold && status_visible - (waiting.accept_edge - 1) > 64)
          fail($sformatf("session port: status of command %016h came %0d cycles after it was taken", waiting.word,
                         status_visible - (waiting.accept_edge - 1)));
        waiting.done = 1;
        if (trace_on)
          note($sformatf("trace: command %016h taken at %0d, status %08h at %0d", waiting.word, waiting.accept_edge,
                         waiting.status, waiting.status_edge));
        board.command_done(waiting);
        waiting = null;
      end
      status_held = (status_valid === 1'b1) && !status_ready_now;
      held_status = status;
    end

    have_waiting = (waiting != null);
    have_current = (current != null);
    if (core_checks_on && !core_reset_low && have_waiting && command_ready === 1'b1)
      fail("session port: session_command_ready high while a command waits for its status");

    if (!have_current && !have_waiting && command_queue.size() > 0 && cycle >= command_queue[0].start_cycle) begin
      current = command_queue.pop_front();
      idle_left = current.gap_before;
    end

    have_current = (current != null);
    if (have_current && idle_left == 0) begin
      command_valid <= 1'b1;
      command <= current.word;
      fire = command_ready;
    end else begin
      if (idle_left > 0)
        idle_left--;
      command_valid <= 1'b0;
      command <= {rand32(), rand32()};
      fire = 0;
    end
    status_ready <= status_ready_now;
  end

endmodule
