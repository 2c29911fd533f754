`timescale 1ns/1ps

module reset_xsim_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real RING_PERIOD = 40.0;
  localparam int CORE_RESET_CYCLES = 24;   // with at least 5 ring cycles
  localparam int CORE_RESET_RING_CYCLES = 5;
  localparam int RING_RESET_CYCLES = 4;
  localparam int SYNCHRONIZER_EDGES = 2;
  localparam int SWEEP_CYCLES = 600;

  // CLOCKS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // DUT PORTS
  logic        core_rst_n;
  logic        ring_rst_n;
  logic [31:0] ingress_tdata[4];
  logic [7:0]  ingress_tuser[4];
  logic        ingress_tlast[4];
  logic        ingress_tvalid[4];
  wire         ingress_tready[4];
  wire  [31:0] egress_tdata[4];
  wire  [3:0]  egress_tdest[4];
  wire         egress_tlast[4];
  wire         egress_tvalid[4];
  logic        egress_tready[4];
  logic [63:0] session_command;
  logic        session_command_valid;
  wire         session_command_ready;
  wire  [31:0] session_status;
  wire         session_status_valid;
  logic        session_status_ready;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  wire  [7:0]  ring_out_data;
  wire         ring_out_frame;
  wire  [11:0] scan_out;

  sdvmux dut (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .ingress0_tdata        (ingress_tdata[0]),
    .ingress0_tuser        (ingress_tuser[0]),
    .ingress0_tlast        (ingress_tlast[0]),
    .ingress0_tvalid       (ingress_tvalid[0]),
    .ingress0_tready       (ingress_tready[0]),
    .ingress1_tdata        (ingress_tdata[1]),
    .ingress1_tuser        (ingress_tuser[1]),
    .ingress1_tlast        (ingress_tlast[1]),
    .ingress1_tvalid       (ingress_tvalid[1]),
    .ingress1_tready       (ingress_tready[1]),
    .ingress2_tdata        (ingress_tdata[2]),
    .ingress2_tuser        (ingress_tuser[2]),
    .ingress2_tlast        (ingress_tlast[2]),
    .ingress2_tvalid       (ingress_tvalid[2]),
    .ingress2_tready       (ingress_tready[2]),
    .ingress3_tdata        (ingress_tdata[3]),
    .ingress3_tuser        (ingress_tuser[3]),
    .ingress3_tlast        (ingress_tlast[3]),
    .ingress3_tvalid       (ingress_tvalid[3]),
    .ingress3_tready       (ingress_tready[3]),
    .egress0_tdata         (egress_tdata[0]),
    .egress0_tdest         (egress_tdest[0]),
    .egress0_tlast         (egress_tlast[0]),
    .egress0_tvalid        (egress_tvalid[0]),
    .egress0_tready        (egress_tready[0]),
    .egress1_tdata         (egress_tdata[1]),
    .egress1_tdest         (egress_tdest[1]),
    .egress1_tlast         (egress_tlast[1]),
    .egress1_tvalid        (egress_tvalid[1]),
    .egress1_tready        (egress_tready[1]),
    .egress2_tdata         (egress_tdata[2]),
    .egress2_tdest         (egress_tdest[2]),
    .egress2_tlast         (egress_tlast[2]),
    .egress2_tvalid        (egress_tvalid[2]),
    .egress2_tready        (egress_tready[2]),
    .egress3_tdata         (egress_tdata[3]),
    .egress3_tdest         (egress_tdest[3]),
    .egress3_tlast         (egress_tlast[3]),
    .egress3_tvalid        (egress_tvalid[3]),
    .egress3_tready        (egress_tready[3]),
    .session_command       (session_command),
    .session_command_valid (session_command_valid),
    .session_command_ready (session_command_ready),
    .session_status        (session_status),
    .session_status_valid  (session_status_valid),
    .session_status_ready  (session_status_ready),
    .ring_clk              (ring_clk),
    .ring_rst_n            (ring_rst_n),
    .ring_in_data          (ring_in_data),
    .ring_in_frame         (ring_in_frame),
    .ring_out_data         (ring_out_data),
    .ring_out_frame        (ring_out_frame),
    .scan_clk0             (1'b0),
    .scan_clk1             (1'b0),
    .scan_clk2             (1'b0),
    .scan_clk3             (1'b0),
    .test_mode             (1'b0),
    .scan_en               (1'b0),
    .scan_in               (12'd0),
    .scan_out              (scan_out)
  );

  // RESET STATE
  // A domain is "held" from its pin falling until its reset has ended inside the block, and the core
  // is "sweeping" from then until tready rises. The specification fixes the control outputs in both.
  bit core_held = 1'b1;
  bit core_sweeping = 1'b0;
  bit ring_held = 1'b1;
  int core_release_edges = -1;
  int ring_release_edges = -1;
  int errors = 0;
  int core_checks = 0;
  int ring_checks = 0;
  string phase = "power-up";

  always @(posedge core_clk) begin
    if (core_release_edges >= 0) begin
      core_release_edges++;
      if (core_release_edges == SYNCHRONIZER_EDGES) begin
        core_held = 1'b0;
        core_sweeping = 1'b1;
        core_release_edges = -1;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_release_edges >= 0) begin
      ring_release_edges++;
      if (ring_release_edges == SYNCHRONIZER_EDGES) begin
        ring_held = 1'b0;
        ring_release_edges = -1;
      end
    end
  end

  function automatic void report(string text);
    errors++;
    if (errors <= 20)
      $error("%0.1f ns, %s: %s", $realtime, phase, text);
  endfunction

  // CORE CONTROL OUTPUTS
  always @(negedge core_clk) begin
    logic [13:0] outputs;
    outputs = {ingress_tready[0], ingress_tready[1], ingress_tready[2], ingress_tready[3],
               egress_tvalid[0], egress_tvalid[1], egress_tvalid[2], egress_tvalid[3],
               egress_tlast[0], egress_tlast[1], egress_tlast[2], egress_tlast[3],
               session_command_ready, session_status_valid};
    if ($time > CORE_PERIOD) begin
      core_checks++;
      // The sweep ends when the readies rise, together by the specification
      if (core_sweeping && (outputs[13:10] != 4'b0000 || session_command_ready !== 1'b0))
        core_sweeping = 1'b0;
      if (core_held || core_sweeping) begin
        for (int l = 0; l < 4; l++) begin
          if (ingress_tready[l] !== 1'b0)
            report($sformatf("ingress%0d_tready is %b in core reset", l, ingress_tready[l]));
          if (egress_tvalid[l] !== 1'b0)
            report($sformatf("egress%0d_tvalid is %b in core reset or sweep", l, egress_tvalid[l]));
        end
        if (session_command_ready !== 1'b0)
          report($sformatf("session_command_ready is %b in core reset", session_command_ready));
        if (session_status_valid !== 1'b0)
          report($sformatf("session_status_valid is %b in core reset or sweep", session_status_valid));
      end
      if (!core_held && $isunknown(outputs))
        report($sformatf("unknown core control output after reset: tready %b%b%b%b tvalid %b%b%b%b tlast %b%b%b%b command_ready %b status_valid %b",
                         outputs[13], outputs[12], outputs[11], outputs[10], outputs[9], outputs[8], outputs[7],
                         outputs[6], outputs[5], outputs[4], outputs[3], outputs[2], outputs[1], outputs[0]));
    end
  end

  // RING CONTROL OUTPUTS
  always @(negedge ring_clk) begin
    if ($time > RING_PERIOD) begin
      ring_checks++;
      if (ring_held && ring_out_frame !== 1'b0)
        report($sformatf("ring_out_frame is %b in ring reset", ring_out_frame));
      if (!ring_held && $isunknown(ring_out_frame))
        report("ring_out_frame is unknown after ring reset");
    end
  end

  // RANDOM TRAFFIC
  // Words, commands and ring bytes are random but never unknown, so an unknown output can only
  // come from state that a reset left undefined.
  int word_index[4] = '{0, 0, 0, 0};

  // Joins with no bandwidth pass without a configured capacity, and each one sends a PAT out
  // of its egress lane, so the egress outputs move too.
  function automatic logic [63:0] random_command();
    logic [7:0] session;
    session = 8'($urandom_range(0, 7));
    case ($urandom_range(0, 9))
      0, 1, 2, 3: return {4'h1, session, 3'($urandom_range(0, 1)), 1'b1, 2'd1, 13'($urandom), 13'($urandom), 20'd0};
      4, 5, 6:    return {4'h2, session, 6'($urandom_range(0, 23)), 16'($urandom), 16'd0, 5'($urandom), 9'd0};
      7, 8:       return {4'h3, session, 52'd0};
      default:    return {$urandom, $urandom};
    endcase
  endfunction

  always @(posedge core_clk) begin
    for (int l = 0; l < 4; l++) begin
      if (ingress_tvalid[l] === 1'b1 && ingress_tready[l] === 1'b1)
        word_index[l] = word_index[l] == 46 ? 0 : word_index[l] + 1;
      ingress_tvalid[l] <= #0.5 ($urandom_range(0, 9) != 0);
      ingress_tdata[l] <= #0.5 word_index[l] == 0 ? {8'h47, 3'b010, 13'($urandom_range(0, 31)), 8'h10} : $urandom;
      ingress_tuser[l] <= #0.5 8'($urandom);
      ingress_tlast[l] <= #0.5 word_index[l] == 46;
      egress_tready[l] <= #0.5 ($urandom_range(0, 3) != 0);
    end
    if (session_command_valid !== 1'b1 || session_command_ready === 1'b1) begin
      session_command_valid <= #0.5 ($urandom_range(0, 7) == 0);
      session_command <= #0.5 random_command();
    end
    session_status_ready <= #0.5 ($urandom_range(0, 1) != 0);
  end

  always @(posedge ring_clk) begin
    ring_in_frame <= #0.5 ($urandom_range(0, 2) != 0);
    ring_in_data <= #0.5 8'($urandom);
  end

  initial begin
    for (int l = 0; l < 4; l++) begin
      ingress_tdata[l] = '0;
      ingress_tuser[l] = '0;
      ingress_tlast[l] = 1'b0;
      ingress_tvalid[l] = 1'b0;
      egress_tready[l] = 1'b0;
    end
    session_command = '0;
    session_command_valid = 1'b0;
    session_status_ready = 1'b0;
    ring_in_data = '0;
    ring_in_frame = 1'b0;
  end

  // RESET SEQUENCES
  task automatic hold_core_reset();
    core_rst_n = 1'b0;
    core_held = 1'b1;
    core_sweeping = 1'b0;
    core_release_edges = -1;
    fork
      repeat (CORE_RESET_CYCLES) @(posedge core_clk);
      repeat (CORE_RESET_RING_CYCLES) @(posedge ring_clk);
    join
    @(negedge core_clk);
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
    core_release_edges = 0;
  endtask

  task automatic hold_ring_reset();
    ring_rst_n = 1'b0;
    ring_held = 1'b1;
    ring_release_edges = -1;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
  endtask

  task automatic release_ring_reset();
    ring_rst_n = 1'b1;
    ring_release_edges = 0;
  endtask

  task automatic settle(int cycles);
    repeat (cycles) @(posedge core_clk);
    if (core_held || core_sweeping)
      report($sformatf("core still in reset or sweep %0d cycles after the release", cycles));
  endtask

  initial begin
    // Both pins low from time 0, so every register starts unknown and only the resets define it
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      hold_core_reset();
      hold_ring_reset();
    join
    release_ring_reset();
    release_core_reset();
    settle(SWEEP_CYCLES + 100);

    phase = "core reset alone";
    repeat (57) @(posedge core_clk);
    #1.7;
    hold_core_reset();
    release_core_reset();
    settle(SWEEP_CYCLES + 100);

    phase = "ring reset alone";
    #13.9;
    hold_ring_reset();
    release_ring_reset();
    repeat (20) @(posedge ring_clk);

    phase = "both resets";
    #2.3;
    fork
      hold_core_reset();
      hold_ring_reset();
    join
    release_core_reset();
    repeat (3) @(posedge ring_clk);
    release_ring_reset();
    settle(SWEEP_CYCLES + 100);

    phase = "ring reset in the core sweep";
    hold_core_reset();
    release_core_reset();
    repeat (40) @(posedge core_clk);
    hold_ring_reset();
    release_ring_reset();
    settle(SWEEP_CYCLES + 100);
    repeat (200) @(posedge core_clk);

    phase = "end";
    $display("reset xsim: %0d core and %0d ring samples, %0d errors", core_checks, ring_checks, errors);
    if (errors == 0)
      $display("RESET XSIM PASS");
    else
      $display("RESET XSIM FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #1ms;
    $error("watchdog: the sequence did not finish");
    $display("RESET XSIM FAIL");
    $finish;
  end

endmodule
