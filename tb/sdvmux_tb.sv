`timescale 1ns/1ps

module sdvmux_tb;

  import mpeg_crc_pkg::*;
  import sdvmux_model_pkg::*;
  import sdvmux_stimulus_pkg::*;
  import sdvmux_scoreboard_pkg::*;

  // CLOCKS AND RESETS
  real  core_period;
  real  ring_period;
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;

  // DUT PORTS
  logic [31:0] ingress_tdata[LANES];
  logic [7:0]  ingress_tuser[LANES];
  logic        ingress_tlast[LANES];
  logic        ingress_tvalid[LANES];
  logic        ingress_tready[LANES];
  logic [31:0] egress_tdata[LANES];
  logic [3:0]  egress_tdest[LANES];       // wide enough for 48 channels; the monitor masks it
  logic        egress_tlast[LANES];
  logic        egress_tvalid[LANES];
  logic        egress_tready[LANES];
  logic [63:0] session_command;
  logic        session_command_valid;
  logic        session_command_ready;
  logic [31:0] session_status;
  logic        session_status_valid;
  logic        session_status_ready;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [11:0] scan_out;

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
    .scan_in               (12'h000),
    .scan_out              (scan_out)
  );

  // LANE DRIVERS AND MONITORS
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ingress_driver #(.LANE(l)) u_ingress (
      .clk    (core_clk),
      .tdata  (ingress_tdata[l]),
      .tuser  (ingress_tuser[l]),
      .tlast  (ingress_tlast[l]),
      .tvalid (ingress_tvalid[l]),
      .tready (ingress_tready[l])
    );

    egress_monitor #(.LANE(l)) u_egress (
      .clk    (core_clk),
      .tdata  (egress_tdata[l]),
      .tdest  (egress_tdest[l]),
      .tlast  (egress_tlast[l]),
      .tvalid (egress_tvalid[l]),
      .tready (egress_tready[l])
    );
  end

  session_driver u_session (
    .clk           (core_clk),
    .command       (session_command),
    .command_valid (session_command_valid),
    .command_ready (session_command_ready),
    .status        (session_status),
    .status_valid  (session_status_valid),
    .status_ready  (session_status_ready)
  );

  ring_driver u_ring (
    .clk       (ring_clk),
    .in_data   (ring_in_data),
    .in_frame  (ring_in_frame),
    .out_data  (ring_out_data),
    .out_frame (ring_out_frame)
  );

  // The build names the count it was made for, as it does for the RTL
  localparam int EXPECTED_CHANNELS = `SDVMUX_EXPECTED_CHANNELS;

  // RUN SETTINGS
  string  test_name;
  int     seed;
  longint watchdog_cycles;
  longint sweep_start;
  longint ready_edge;            // first cycle of the last sweep's end
  int     sweep_count;
  bit     stop_traffic;
  int     latency_worst;
  int     forward_every;         // ingress slots for each forwarded candidate
  logic [3:0] last_ready;
  session_source sources[SESSIONS];

  initial begin
    core_clk = 1'b0;
    ring_clk = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_period = 8.333;
    ring_period = 40.0;
    cycle = 0;
    ring_cycle = 0;
    error_count = 0;
    message_count = 0;
    core_checks_on = 0;
    ring_checks_on = 0;
    core_reset_low = 1;
    ring_reset_low = 1;
    core_ready = 0;
    serial_next = 0;
    status_ready_hold = 0;
    sweep_start = -1;
    ready_edge = -1;
    sweep_count = 0;
    stop_traffic = 0;
    latency_worst = 0;
    forward_every = 4;
    for (int l = 0; l < LANES; l++) begin
      ready_percent[l] = 100;
      stall_after_pat[l] = 0;
      first_header_edge[l] = -1;
    end
    first_accept_edge = -1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.333;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "latency";
    trace_on = $test$plusargs("trace");
    if (!$value$plusargs("errors=%d", error_limit))
      error_limit = 40;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random(seed);
    board = new();
    for (int s = 0; s < SESSIONS; s++)
      sources[s] = new(8'(s), s % LANES);
  end

  // Ring edges are kept off the core edges by starting the ring clock late
  initial begin
    #(core_period / 2.0);
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #3.1;
    forever begin
      ring_clk = 1'b1;
      #(ring_period / 2.0);
      ring_clk = 1'b0;
      #(ring_period / 2.0);
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // PORT RULES AROUND RESET
  always @(negedge core_clk) begin
    bit any_ready;
    bit all_ready;
    // A clock that starts at 0 gives a falling edge at time 0, before the reset has acted
    if (core_reset_low && $time > 0)
      core_checks_on = 1;
    if (trace_on && core_checks_on)
      if ({ingress_tready[3], ingress_tready[2], ingress_tready[1], ingress_tready[0]} !== last_ready)
        note($sformatf("trace: tready %b%b%b%b command_ready %b", ingress_tready[3], ingress_tready[2], ingress_tready[1],
                       ingress_tready[0], session_command_ready));
    last_ready = {ingress_tready[3], ingress_tready[2], ingress_tready[1], ingress_tready[0]};
    if (core_checks_on) begin
      if ($isunknown({ingress_tready[0], ingress_tready[1], ingress_tready[2], ingress_tready[3], egress_tvalid[0],
                      egress_tvalid[1], egress_tvalid[2], egress_tvalid[3], session_command_ready,
                      session_status_valid}))
        fail("a control output of the core is unknown after reset");
      any_ready = session_command_ready === 1'b1;
      all_ready = session_command_ready === 1'b1;
      for (int l = 0; l < LANES; l++) begin
        any_ready |= ingress_tready[l] === 1'b1;
        all_ready &= ingress_tready[l] === 1'b1;
      end
      if (core_reset_low) begin
        if (any_ready)
          fail("ingress tready or session_command_ready high in core reset");
        if (session_status_valid === 1'b1)
          fail("session_status_valid high in core reset");
      end else if (!core_ready) begin
        if (session_status_valid === 1'b1)
          fail("session_status_valid high in the table sweep");
        if (any_ready) begin
          if (!all_ready)
            fail("ingress tready and session_command_ready did not rise together after the sweep");
          if (cycle - sweep_start > 603)
            fail($sformatf("sweep took %0d cycles after core reset release", cycle - sweep_start));
          core_ready = 1;
          ready_edge = cycle;
          sweep_count++;
        end
      end else begin
        for (int l = 0; l < LANES; l++)
          if (ingress_tready[l] !== 1'b1)
            fail($sformatf("ingress lane %0d: tready low outside reset and sweep", l));
      end
    end
    board.tick();
  end

  always @(negedge ring_clk) begin
    if (ring_reset_low && $time > 0)
      ring_checks_on = 1;
    if (ring_checks_on && $isunknown(ring_out_frame))
      fail("ring_out_frame is unknown after reset");
  end

  // WATCHDOG
  always @(posedge core_clk)
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end

  function automatic int channel_of(input int lane, input int index);
    return lane * lane_channels + index;
  endfunction

  // BASIC STEPS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Resets move off the bench's sampling edge first, so no check sees a reset that is half applied
  task automatic core_reset(input real low_ns);
    #1.3;
    core_rst_n = 1'b0;
    core_reset_low = 1;
    core_ready = 0;
    for (int l = 0; l < LANES; l++)
      first_header_edge[l] = -1;
    first_accept_edge = -1;
    board.reset_state(cycle);
    #(low_ns);
    core_rst_n = 1'b1;
    core_reset_low = 0;
    sweep_start = cycle;
  endtask

  task automatic wait_sweep();
    int guard;
    guard = 0;
    while (!core_ready && guard < 2000) begin
      @(negedge core_clk);
      guard++;
    end
    if (!core_ready)
      fail("ports never opened after core reset");
  endtask

  // The ring reset ends with the second rising edge of ring_clk after the pin rises
  task automatic ring_reset(input real low_ns);
    #1.7;
    ring_rst_n = 1'b0;
    ring_reset_low = 1;
    #(low_ns);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_reset_low = 0;
  endtask

  task automatic start_up();
    ring_rst_n = 1'b0;
    core_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_reset_low = 0;
    wait_cycles(30);
    #1.3;
    core_rst_n = 1'b1;
    core_reset_low = 0;
    sweep_start = cycle;
    wait_sweep();
    find_channels();
  endtask

  // CHANNELS from the ports: CAPACITY[c] is answered NAK exactly when c is CHANNELS or more.
  // Two reads settle the expected count. A block of another count stops the run, because every
  // channel number and lane split of the runs follows from the count.
  task automatic find_channels();
    bit [1:0] response;
    bit [15:0] value;
    bit last_mapped;
    bit next_mapped;
    int count;
    ring_access(0, REG_CAPACITY + 16'(EXPECTED_CHANNELS - 1), 16'h0000, EXPECT_EITHER, response, value);
    last_mapped = response == 2'b01;
    ring_access(0, REG_CAPACITY + 16'(EXPECTED_CHANNELS), 16'h0000, EXPECT_EITHER, response, value);
    next_mapped = response == 2'b01;
    count = EXPECTED_CHANNELS;
    if (!last_mapped || next_mapped) begin
      count = MAX_CHANNELS;
      for (int c = 0; c < MAX_CHANNELS; c++) begin
        ring_access(0, REG_CAPACITY + 16'(c), 16'h0000, EXPECT_EITHER, response, value);
        if (response != 2'b01) begin
          count = c;
          break;
        end
      end
    end
    if (count != EXPECTED_CHANNELS) begin
      fail($sformatf("the block has %0d channels (%0d a lane), the bench was built for %0d (SDVMUX_EXPECTED_CHANNELS)",
                     count, count / LANES, EXPECTED_CHANNELS));
      $display("BENCH FAIL");

      // The run stops at its next wait, so nothing of it may follow the verdict
      $finish;
      forever
        @(negedge core_clk);
    end
    set_channels(count);
    note($sformatf("the block has %0d channels, %0d a lane, as the bench expects", channels, lane_channels));
  endtask

  // SESSION PORT
  task automatic command(input bit [63:0] word, output bit [31:0] status);
    command_item item;
    item = new(word);
    command_queue.push_back(item);
    while (!item.done)
      @(negedge core_clk);
    status = item.status;
    if (item.lost)
      status = 32'hFFFF_FFFF;
  endtask

  task automatic command_code(input bit [63:0] word, output bit [3:0] code);
    bit [31:0] status;
    command(word, status);
    code = status[27:24];
  endtask

  task automatic expect_code(input bit [63:0] word, input bit [3:0] code, input string what);
    bit [3:0] seen;
    command_code(word, seen);
    if (seen != code)
      fail($sformatf("%s: command %016h answered %s, the test expects %s", what, word, code_name(seen),
                     code_name(code)));
  endtask

  // Retry while BUSY; a change must stop being busy within the limit
  task automatic command_until(input bit [63:0] word, input int limit, output bit [3:0] code);
    longint first;
    first = cycle;
    forever begin
      command_code(word, code);
      if (code != CODE_BUSY)
        break;
      if (cycle - first > limit) begin
        fail($sformatf("command %016h still BUSY after %0d cycles", word, cycle - first));
        break;
      end
      wait_cycles(random_range(8, 40));
    end
  endtask

  task automatic stage_row(input session_source source, input int audio_kind);
    bit [3:0] code;
    expect_code(map_command(source.tag, 0, 1, 2'd1, source.pmt_pid, source.out_pid(0)), CODE_OK, "MAP");
    expect_code(map_command(source.tag, 1, 1, 2'd0, source.video_pid, source.out_pid(1)), CODE_OK, "MAP");
    expect_code(map_command(source.tag, 2, 1, 2'(audio_kind), source.audio_pid, source.out_pid(2)), CODE_OK, "MAP");
  endtask

  task automatic join_source(input session_source source, input int channel, input bit [15:0] bandwidth,
                             input int limit, output bit [3:0] code);
    stage_row(source, source.generation % 4);
    command_until(join_command(source.tag, 6'(channel), 16'h0100 + 16'(source.tag) + 16'h1000 * 16'(source.generation % 8),
                               bandwidth, 5'(source.tag + source.generation)), limit, code);
    if (code == CODE_OK) begin
      source.channel = channel;
      source.needs_pmt = 1;
      source.generation++;
    end
  endtask

  task automatic leave_source(input session_source source, input int limit, output bit [3:0] code);
    command_until(simple_command(OP_LEAVE, source.tag), limit, code);
    if (code == CODE_OK)
      source.channel = -1;
  endtask

  // REGISTER RING
  task automatic ring_access(input bit write, input bit [15:0] address, input bit [15:0] data, input int expected,
                             output bit [1:0] response, output bit [15:0] value);
    ring_frame frame;
    frame = make_frame(write, address, data, 8'd0);
    frame.expect_response = expected;
    frame.gap_before = 2;
    ring_queue.push_back(frame);
    while (!frame.done)
      @(negedge core_clk);
    response = frame.lost ? 2'b00 : frame.response;
    value = (frame.out_bytes.size() == 8) ? frame.data_out()[15:0] : 16'h0000;
  endtask

  // Writes go out back to back; any answered NAK, as an access still in progress may be, is sent again
  task automatic ring_write_all(input bit [15:0] addresses[$], input bit [15:0] values[$]);
    ring_frame frames[$];
    ring_frame frame;
    bit [15:0] retry_address[$];
    bit [15:0] retry_value[$];
    for (int round = 0; round < 10 && addresses.size() > 0; round++) begin
      frames.delete();
      foreach (addresses[i]) begin
        frame = make_frame(1, addresses[i], values[i], 8'd0);
        frame.gap_before = (round == 0) ? 0 : 6;
        frames.push_back(frame);
        ring_queue.push_back(frame);
      end
      foreach (frames[i])
        while (!frames[i].done)
          @(negedge core_clk);
      retry_address.delete();
      retry_value.delete();
      foreach (frames[i])
        if (frames[i].response != 2'b01) begin
          retry_address.push_back(addresses[i]);
          retry_value.push_back(values[i]);
        end
      addresses = retry_address;
      values = retry_value;
    end
    if (addresses.size() > 0)
      fail($sformatf("ring: %0d writes were still answered NAK after ten tries", addresses.size()));
  endtask

  task automatic ring_read_all(input bit [15:0] addresses[$], output bit [15:0] values[$]);
    ring_frame frames[$];
    ring_frame frame;
    int pending[$];
    int next[$];
    values.delete();
    foreach (addresses[i]) begin
      values.push_back(16'h0000);
      pending.push_back(i);
    end
    for (int round = 0; round < 10 && pending.size() > 0; round++) begin
      frames.delete();
      foreach (pending[k]) begin
        frame = make_frame(0, addresses[pending[k]], 16'h0000, 8'd0);
        frame.gap_before = (round == 0) ? 0 : 6;
        frames.push_back(frame);
        ring_queue.push_back(frame);
      end
      foreach (frames[k])
        while (!frames[k].done)
          @(negedge core_clk);
      next.delete();
      foreach (frames[k])
        if (frames[k].response == 2'b01)
          values[pending[k]] = frames[k].data_out()[15:0];
        else
          next.push_back(pending[k]);
      pending = next;
    end
    if (pending.size() > 0)
      fail($sformatf("ring: %0d reads were still answered NAK after ten tries", pending.size()));
  endtask

  task automatic configure(input int first, input int last, input bit [15:0] capacity, input bit [15:0] interval);
    bit [15:0] addresses[$];
    bit [15:0] values[$];
    for (int c = first; c <= last; c++) begin
      addresses.push_back(REG_CAPACITY + 16'(c));
      values.push_back(capacity);
    end
    for (int c = first; c <= last; c++) begin
      addresses.push_back(REG_TSID + 16'(c));
      values.push_back(16'h7100 + 16'(c));
      addresses.push_back(REG_PAT_INTERVAL + 16'(c));
      values.push_back(interval == 16'hFFFF ? 16'(4 + c % 4) : interval);
    end
    ring_write_all(addresses, values);
  endtask

  // Counters over the ring against the model, after the traffic has drained
  task automatic check_counters(input string when);
    bit [15:0] addresses[$];
    bit [15:0] values[$];
    int low;
    int high;
    for (int l = 0; l < LANES; l++)
      for (int k = 0; k < 4; k++)
        addresses.push_back(REG_LANE_COUNTS + 16'(4 * l + k));
    for (int l = 0; l < LANES; l++)
      addresses.push_back(REG_STALE_DROPS + 16'(l));
    for (int c = 0; c < channels; c++)
      addresses.push_back(REG_COMMITTED + 16'(c));
    ring_read_all(addresses, values);
    for (int l = 0; l < LANES; l++) begin
      low = board.sync_errors[l];
      high = low + board.sync_errors_maybe[l];
      if (values[4*l] < low || values[4*l] > high)
        fail($sformatf("%s: SYNC_ERRORS[%0d] reads %0d, expected %0d to %0d", when, l, values[4*l], low, high));
      low = board.length_errors[l];
      high = low + board.length_errors_maybe[l];
      if (values[4*l+1] < low || values[4*l+1] > high)
        fail($sformatf("%s: LENGTH_ERRORS[%0d] reads %0d, expected %0d to %0d", when, l, values[4*l+1], low, high));
      board.counter_range(0, l, low, high);
      if (values[4*l+2] < low || values[4*l+2] > high)
        fail($sformatf("%s: PMT_ERRORS[%0d] reads %0d, expected %0d to %0d", when, l, values[4*l+2], low, high));
      board.counter_range(1, l, low, high);
      if (values[4*l+3] < low || values[4*l+3] > high)
        fail($sformatf("%s: BUFFER_DROPS[%0d] reads %0d, expected %0d to %0d", when, l, values[4*l+3], low, high));
      board.counter_range(2, l, low, high);
      if (values[16+l] < low || values[16+l] > high)
        fail($sformatf("%s: STALE_DROPS[%0d] reads %0d, expected %0d to %0d", when, l, values[16+l], low, high));
    end
    for (int c = 0; c < channels; c++)
      if (values[20+c] != board.tables.committed[c][15:0])
        fail($sformatf("%s: COMMITTED[%0d] reads %0d, expected %0d", when, c, values[20+c], board.tables.committed[c]));
    note($sformatf("%s: counters read, SYNC %0d %0d %0d %0d, LENGTH %0d %0d %0d %0d, PMT %0d %0d %0d %0d, BUFFER %0d %0d %0d %0d, STALE %0d %0d %0d %0d",
                   when, values[0], values[4], values[8], values[12], values[1], values[5], values[9], values[13],
                   values[2], values[6], values[10], values[14], values[3], values[7], values[11], values[15],
                   values[16], values[17], values[18], values[19]));
  endtask

  function automatic int read_value(input bit [15:0] values[$], input int index);
    return values[index];
  endfunction

  // INGRESS STIMULUS
  function automatic ingress_item queue_packet(input int lane, input bit [7:0] tag, input ts_packet packet,
                                               input int serial);
    ingress_item item;
    item = new();
    item.lane = lane;
    item.tag = tag;
    item.packet = packet;
    item.serial = serial;
    lane_queue(lane).push(item);
    return item;
  endfunction

  function automatic ingress_item send_pmt(input session_source source);
    int serial;
    serial = new_serial();
    source.sent++;
    return queue_packet(source.lane, source.tag, source.pmt(serial), serial);
  endfunction

  function automatic ingress_item send_es(input session_source source, input int which);
    int serial;
    serial = new_serial();
    source.sent++;
    return queue_packet(source.lane, source.tag, source.es(which, serial), serial);
  endfunction

  function automatic ingress_item send_null(input int lane, input bit [7:0] tag);
    int serial;
    serial = new_serial();
    return queue_packet(lane, tag, es_packet(13'h1FFF, 2'b01, 4'(serial), serial), serial);
  endfunction

  task automatic wait_item(input ingress_item item);
    while (!item.done && !item.aborted)
      @(negedge core_clk);
  endtask

  task automatic wait_lanes_idle();
    bit busy;
    do begin
      @(negedge core_clk);
      busy = 0;
      for (int l = 0; l < LANES; l++)
        if (lane_queue(l).items.size() > 0)
          busy = 1;
        else if (lane_queue(l).active != null)
          busy = 1;
    end while (busy);
  endtask

  // Traffic stops, egress drains, and every open expectation is settled
  task automatic quiesce(input int drain);
    wait_lanes_idle();
    wait_cycles(drain);
    while (!board.all_processed())
      @(negedge core_clk);
    board.settle();
  endtask

  // Next packet of a session: its PMT first after a join, then mostly elementary streams
  function automatic ingress_item send_next(input session_source source);
    if (source.needs_pmt || source.sent % 9 == 0) begin
      source.needs_pmt = 0;
      if (source.sent % 27 == 0)
        source.upstream_version++;
      return send_pmt(source);
    end
    return send_es(source, random_range(0, 9) < 8 ? random_range(0, 1) : 2);
  endfunction

  // SHARED TEST STEPS
  int          rotate[LANES][LANES];

  // A transfer happens in the cycle before the edge that takes it, and latency counts from that cycle
  function automatic int latency_of(input ingress_item item);
    if (!board.out_first.exists(item.serial))
      return -1;
    return int'(board.out_first[item.serial] - (item.header_edge - 1));
  endfunction

  // One slot in forward_every of each lane carries a forwarded candidate, staggered over the lanes and bound
  // for egress lane (lane + period) mod 4, so the four egress lanes share the forwarded packets evenly.
  function automatic ingress_item balanced_packet(input int lane, input int k, input int first_session,
                                                  input int last_session);
    int egress;
    int s;
    int serial;
    session_source source;
    if (k % forward_every == lane * forward_every / LANES) begin
      egress = (lane + k / forward_every) % LANES;
      for (int tries = 0; tries < SESSIONS; tries++) begin
        rotate[lane][egress] = (rotate[lane][egress] + 1) % SESSIONS;
        s = rotate[lane][egress];
        source = sources[s];
        if (s >= first_session && s <= last_session && source.lane == lane && source.channel >= 0
            && source.channel / lane_channels == egress)
          return send_next(source);
      end
      return send_null(lane, 8'(rand32()));
    end
    s = first_session + random_range(0, last_session - first_session);
    if (sources[s].lane == lane && random_range(0, 1) == 1) begin
      serial = new_serial();
      return queue_packet(lane, 8'(s), es_packet(sources[s].data_pid, 2'b01, 4'(rand32()), serial), serial);
    end
    return send_null(lane, 8'(rand32()));
  endfunction

  task automatic lane_generator(input int lane, input int first_session, input int last_session);
    int k;
    k = 0;
    while (!stop_traffic) begin
      while (lane_queue(lane).items.size() >= 2 && !stop_traffic)
        @(negedge core_clk);
      if (stop_traffic)
        break;
      lane_queue(lane).record(balanced_packet(lane, k, first_session, last_session));
      k++;
    end
  endtask

  task automatic start_traffic(input int first_session, input int last_session);
    stop_traffic = 0;
    for (int l = 0; l < LANES; l++) begin
      automatic int lane = l;
      fork
        lane_generator(lane, first_session, last_session);
      join_none
    end
  endtask

  function automatic real lane_rate(input int lane);
    longint first;
    longint last;
    int count;
    first = -1;
    last = -1;
    count = 0;
    for (int i = 0; i < lane_queue(lane).log.size(); i++)
      if (lane_queue(lane).log[i].done && lane_queue(lane).log[i].word_count == PACKET_WORDS) begin
        if (first < 0)
          first = lane_queue(lane).log[i].header_edge;
        last = lane_queue(lane).log[i].header_edge;
        count++;
      end
    if (count < 2)
      return 0.0;
    return real'(last - first) / real'(count - 1);
  endfunction

  // LATENCY
  // One packet alone on each lane, then four headers in one cycle bound for four idle egress lanes.
  task automatic run_latency();
    bit [15:0] addresses[$];
    bit [15:0] values[$];
    session_source chosen[LANES];
    ingress_item items[LANES];
    ingress_item behind[LANES];
    bit [3:0] code;
    int latency;
    int single_worst;
    int aligned_worst;
    longint start;
    watchdog_cycles = 30000;
    for (int l = 0; l < LANES; l++) begin
      addresses.push_back(REG_CAPACITY + 16'(channel_of((l + 1) % LANES, l)));
      values.push_back(16'd38800);
      addresses.push_back(REG_TSID + 16'(channel_of((l + 1) % LANES, l)));
      values.push_back(16'h0A00 + 16'(l));
    end
    ring_write_all(addresses, values);
    for (int l = 0; l < LANES; l++) begin
      chosen[l] = sources[16 + l];
      join_source(chosen[l], channel_of((l + 1) % LANES, l), 16'd3000, 3000, code);
      if (code != CODE_OK)
        fail($sformatf("latency: JOIN of session %0d answered %s", chosen[l].tag, code_name(code)));
    end
    for (int l = 0; l < LANES; l++)
      items[l] = send_pmt(chosen[l]);
    wait_cycles(400);

    single_worst = 0;
    for (int l = 0; l < LANES; l++) begin
      for (int kind = 0; kind < 2; kind++) begin
        items[l] = (kind == 0) ? send_es(chosen[l], 0) : send_pmt(chosen[l]);
        wait_item(items[l]);
        wait_cycles(60);
        latency = latency_of(items[l]);
        note($sformatf("latency: lane %0d alone, %s, %0d cycles", l, kind == 0 ? "ES" : "PMT", latency));
        if (latency < 0)
          fail($sformatf("latency: packet on lane %0d alone did not go out", l));
        else if (latency != 11)
          fail($sformatf("latency: packet alone took %0d cycles, the specification gives 11", latency));
        if (latency > single_worst)
          single_worst = latency;
        wait_cycles(100);
      end
    end

    // In rounds 0 to 3 every lane sends a packet right behind its aligned one. The lookup serves
    // those four in the same order as the aligned ones, so no result comes early. In rounds 4 to 7
    // only the lane that the rotation serves third sends one (lanes 2, 1, 0 and 3), and it is
    // granted at once. Its result then comes two cycles before its header reaches the head of the
    // lane, and the lane must hold it.
    aligned_worst = 0;
    for (int round = 0; round < 8; round++) begin
      start = cycle + 4;
      for (int l = 0; l < LANES; l++) begin
        items[l] = (round % 4 == 1) ? send_pmt(chosen[l]) : send_es(chosen[l], round % 2);
        items[l].start_cycle = start;
        behind[l] = null;
        if (round < 4 || l == (2 * LANES + 6 - round) % LANES) begin
          behind[l] = send_es(chosen[l], (round + 1) % 2);
          behind[l].start_cycle = start;
        end
      end

      for (int l = 0; l < LANES; l++) begin
        wait_item(items[l]);
        if (behind[l] != null)
          wait_item(behind[l]);
      end
      wait_cycles(80);
      for (int l = 0; l < LANES; l++) begin
        if (items[l].header_edge != items[0].header_edge)
          fail("latency: the four headers were not taken in one cycle");
        latency = latency_of(items[l]);
        if (latency < 0)
          fail($sformatf("latency: aligned packet on lane %0d did not go out", l));
        if (latency > aligned_worst)
          aligned_worst = latency;
      end
      note($sformatf("latency: four aligned headers, round %0d: %0d %0d %0d %0d cycles", round,
                     latency_of(items[0]), latency_of(items[1]), latency_of(items[2]), latency_of(items[3])));

      // packets behind
      for (int l = 0; l < LANES; l++) begin
        if (behind[l] == null)
          continue;
        note($sformatf("latency: round %0d, packet behind the aligned one on lane %0d: %0d cycles", round, l,
                       latency_of(behind[l])));
        if (behind[l].header_edge != items[l].header_edge + PACKET_WORDS)
          fail($sformatf("latency: round %0d, the packet behind the aligned one on lane %0d was not sent back to back",
                         round, l));
        if (latency_of(behind[l]) < 0)
          fail($sformatf("latency: round %0d, the packet behind the aligned one on lane %0d (serial %0d, header at cycle %0d) did not go out",
                         round, l, behind[l].serial, behind[l].header_edge));
        if (round >= 4 && latency_of(items[l]) >= 0 && latency_of(items[l]) <= 11)
          fail($sformatf("latency: round %0d, the aligned header on lane %0d did not wait, so the packet behind it needs no held result",
                         round, l));
      end
      wait_cycles(150);
    end
    latency_worst = (single_worst > aligned_worst) ? single_worst : aligned_worst;
    if (aligned_worst > 14)
      fail($sformatf("latency: four aligned headers took %0d cycles, limit 14", aligned_worst));
    $display("FIGURE latency_cycles %0d", latency_worst);
    quiesce(300);
    check_counters("latency");
  endtask

  // WORKLOAD
  // All lanes full, every session joined, PATs on every channel, joins and leaves under load.
  task automatic run_workload();
    bit [3:0] code;
    int s;
    int c;
    int lane;
    int target;
    int on_channel[$];
    int pats_before[MAX_CHANNELS];
    int joins_before[MAX_CHANNELS];
    int leaves_before[MAX_CHANNELS];
    longint load_start;
    real rate;
    real worst;
    bit [15:0] bandwidth;
    watchdog_cycles = 80000;
    forward_every = 16;
    // sessions share the channels evenly, with room for one more on each for the moves under load
    bandwidth = 16'(38000 / ((SESSIONS + channels - 1) / channels + 1));
    start_traffic(0, SESSIONS - 1);
    fork
      configure(0, channels - 1, 16'd38800, 16'hFFFF);
    join_none
    for (int i = 0; i < SESSIONS; i++) begin
      s = (i * 37) % SESSIONS;
      c = s % channels;
      while (board.tables.capacity[c] == 0)
        wait_cycles(20);
      join_source(sources[s], c, bandwidth, 3000, code);
      if (code != CODE_OK)
        fail($sformatf("workload: JOIN of session %0d on channel %0d answered %s", s, c, code_name(code)));
    end
    note("workload: every session joined");
    load_start = cycle;
    for (int k = 0; k < channels; k++) begin
      pats_before[k] = board.carried_pat[k];
      joins_before[k] = board.joins_done[k];
      leaves_before[k] = board.leaves_done[k];
    end

    // One session of each channel leaves and joins the next channel of the lane, so every channel has
    // a LEAVE and a JOIN under load and none holds more than one session above its share.
    for (int i = 0; i < channels; i++) begin
      on_channel.delete();
      for (int k = 0; k < SESSIONS; k++)
        if (sources[k].channel == i)
          on_channel.push_back(k);
      if (on_channel.size() == 0) begin
        fail($sformatf("workload: no session left on channel %0d", i));
        continue;
      end
      s = on_channel[random_range(0, on_channel.size() - 1)];
      leave_source(sources[s], 3000, code);
      if (code != CODE_OK)
        fail($sformatf("workload: LEAVE of session %0d answered %s", s, code_name(code)));
      c = i;
      target = channel_of(i / lane_channels, (i + 1) % lane_channels);
      join_source(sources[s], target, bandwidth, 3000, code);
      if (code != CODE_OK && code != CODE_OVER_CAPACITY && code != CODE_LIST_FULL)
        fail($sformatf("workload: JOIN of session %0d on channel %0d answered %s", s, target, code_name(code)));
      if (code != CODE_OK)
        join_source(sources[s], c, bandwidth, 3000, code);
      wait_cycles(random_range(20, 120));
    end
    while (cycle < load_start + 3000)
      wait_cycles(50);
    stop_traffic = 1;
    worst = 0.0;
    for (int l = 0; l < LANES; l++) begin
      rate = lane_rate(l);
      note($sformatf("workload: lane %0d took %0d packets, %0.3f cycles each", l, lane_queue(l).log.size(), rate));
      if (rate > worst)
        worst = rate;
    end
    $display("FIGURE ingress_cycles_per_packet %0.3f", worst);
    if (worst > 47.0)
      fail($sformatf("workload: ingress took %0.3f cycles per packet, limit 47", worst));
    quiesce(1500);
    check_counters("workload");
    check_workload_channels(pats_before, joins_before, leaves_before);
  endtask

  // Every channel must have had its sessions joined, a LEAVE and a JOIN under load, a rewritten PMT
  // and PATs under load, and every lane must have carried every tdest of its channels. The forwarded
  // candidates are mostly the PMTs that follow each JOIN, so data packets are counted but not required.
  task automatic check_workload_channels(input int pats_before[MAX_CHANNELS], input int joins_before[MAX_CHANNELS],
                                         input int leaves_before[MAX_CHANNELS]);
    string lacking;
    int missing;
    missing = 0;
    for (int c = 0; c < channels; c++) begin
      lacking = "";
      if (joins_before[c] == 0)
        lacking = {lacking, " JOIN before the load,"};
      if (board.leaves_done[c] == leaves_before[c])
        lacking = {lacking, " LEAVE under load,"};
      if (board.joins_done[c] == joins_before[c])
        lacking = {lacking, " JOIN under load,"};
      if (board.carried_pmt[c] == 0)
        lacking = {lacking, " rewritten PMT,"};
      if (board.carried_pat[c] == pats_before[c])
        lacking = {lacking, " PAT under load,"};
      if (!board.carried(c))
        fail($sformatf("workload: egress lane %0d never carried tdest %0d", c / lane_channels, c % lane_channels));
      if (lacking != "") begin
        fail($sformatf("workload: channel %0d (lane %0d, tdest %0d) had no%s", c, c / lane_channels, c % lane_channels,
                       lacking.substr(0, lacking.len() - 2)));
        missing++;
      end
    end
    if (missing == 0)
      note($sformatf("workload: all %0d channels joined, left and joined under load, with rewritten PMTs and PATs; every lane carried tdest 0 to %0d",
                     channels, lane_channels - 1));
    else
      note($sformatf("workload: %0d of %0d channels lacked a JOIN, LEAVE, PMT or PAT", missing, channels));
  endtask

  // ERRORS
  // Every status code, the order of the JOIN checks, and malformed packets with their counters.
  task automatic run_errors();
    bit [15:0] addresses[$];
    bit [15:0] values[$];
    bit [3:0] code;
    bit [31:0] status;
    session_source source;
    ingress_item item;
    ts_packet packet;
    int serial;
    command_item held;
    bit [63:0] word;
    watchdog_cycles = 60000;
    addresses = '{REG_CAPACITY + 16'd2, REG_CAPACITY + 16'd3, REG_CAPACITY + 16'd4, REG_CAPACITY + 16'd12,
                  REG_CAPACITY + 16'd18};
    values = '{16'd5000, 16'hFFFF, 16'd38800, 16'd38800, 16'd38800};
    ring_write_all(addresses, values);

    // unknown opcodes
    for (int op = 0; op < 16; op++)
      if (op < 1 || op > 4)
        expect_code({4'(op), 8'(op + 30), 52'h0123_4567_89AB}, CODE_BAD_COMMAND, "unknown opcode");

    // BAD_CHANNEL comes before NOT_FREE and NO_MAP
    expect_code(map_command(8'd40, 0, 1, 2'd1, 13'h0100, 13'h0300), CODE_OK, "MAP");
    expect_code(join_command(8'd40, 6'(channels), 16'd1, 16'd100, 5'd0), CODE_BAD_CHANNEL, "first channel past the end");
    expect_code(join_command(8'd40, 6'd63, 16'd1, 16'd100, 5'd0), CODE_BAD_CHANNEL, "channel 63");
    expect_code(join_command(8'd41, 6'(channels + 7), 16'd1, 16'd100, 5'd0), CODE_BAD_CHANNEL, "bad channel, no row");

    // NO_MAP: row of another session, no PMT entry, invalid PMT entry, kinds 2 and 3 only
    expect_code(join_command(8'd41, 6'd2, 16'd1, 16'd100, 5'd0), CODE_NO_MAP, "row of another session");
    expect_code(map_command(8'd42, 1, 1, 2'd0, 13'h0101, 13'h0301), CODE_OK, "MAP");
    expect_code(join_command(8'd42, 6'd2, 16'd1, 16'd100, 5'd0), CODE_NO_MAP, "row without PMT entry");
    expect_code(map_command(8'd43, 0, 0, 2'd1, 13'h0100, 13'h0300), CODE_OK, "MAP");
    expect_code(join_command(8'd43, 6'd2, 16'd1, 16'd100, 5'd0), CODE_NO_MAP, "invalid PMT entry");
    expect_code(map_command(8'd44, 3, 1, 2'd2, 13'h0100, 13'h0300), CODE_OK, "MAP");
    expect_code(map_command(8'd44, 7, 1, 2'd3, 13'h0101, 13'h0301), CODE_OK, "MAP");
    expect_code(join_command(8'd44, 6'd2, 16'd1, 16'd100, 5'd0), CODE_NO_MAP, "kinds 2 and 3 only");
    expect_code(map_command(8'd44, 3, 1, 2'd1, 13'h0100, 13'h0300), CODE_OK, "MAP");
    expect_code(map_command(8'd45, 5, 1, 2'd1, 13'h0100, 13'h0305), CODE_OK, "MAP of another session");
    expect_code(join_command(8'd44, 6'd2, 16'd1, 16'd100, 5'd0), CODE_NO_MAP, "row cleared by a MAP of session 45");

    // OVER_CAPACITY, and the staging row survives a failed JOIN
    expect_code(join_command(8'd45, 6'd2, 16'd1, 16'd5001, 5'd0), CODE_OVER_CAPACITY, "bandwidth 5001 of 5000");
    expect_code(join_command(8'd45, 6'd2, 16'd7, 16'd3000, 5'd3), CODE_OK, "bandwidth 3000 of 5000");
    expect_code(map_command(8'd46, 0, 1, 2'd1, 13'h1000 | 13'd46, 13'h0346), CODE_OK, "MAP");
    expect_code(map_command(8'd46, 1, 1, 2'd0, 13'h0400 | 13'd46, 13'h0347), CODE_OK, "MAP");
    command_until(join_command(8'd46, 6'd2, 16'd8, 16'd2001, 5'd4), 3000, code);
    if (code != CODE_OVER_CAPACITY)
      fail($sformatf("errors: bandwidth 3000 + 2001 of 5000 answered %s", code_name(code)));
    command_until(join_command(8'd46, 6'd2, 16'd8, 16'd2000, 5'd4), 3000, code);
    if (code != CODE_OK)
      fail($sformatf("errors: bandwidth 3000 + 2000 of 5000 answered %s", code_name(code)));
    sources[46].channel = 2;
    expect_code(map_command(8'd47, 0, 1, 2'd1, 13'h0100, 13'h0300), CODE_OK, "MAP");
    expect_code(join_command(8'd47, 6'd9, 16'd1, 16'd1, 5'd0), CODE_OVER_CAPACITY, "capacity 0 after reset");
    expect_code(join_command(8'd47, 6'd9, 16'd1, 16'd0, 5'd0), CODE_OK, "bandwidth 0 on capacity 0");

    // NOT_FREE before NO_MAP, BAD_CHANNEL before NOT_FREE, NOT_JOINED
    command_until(join_command(8'd45, 6'd4, 16'd1, 16'd1, 5'd0), 3000, code);
    if (code != CODE_NOT_FREE)
      fail($sformatf("errors: JOIN of a joined session answered %s", code_name(code)));
    expect_code(join_command(8'd45, 6'(channels + 2), 16'd1, 16'd1, 5'd0), CODE_BAD_CHANNEL, "joined session, bad channel");
    expect_code(simple_command(OP_LEAVE, 8'd48), CODE_NOT_JOINED, "LEAVE of a session never joined");
    expect_code(simple_command(OP_QUERY, 8'd48), CODE_OK, "QUERY");
    command_until(simple_command(OP_LEAVE, 8'd45), 3000, code);
    if (code != CODE_OK)
      fail($sformatf("errors: LEAVE answered %s", code_name(code)));
    command_until(simple_command(OP_LEAVE, 8'd45), 3000, code);
    if (code != CODE_NOT_JOINED)
      fail($sformatf("errors: second LEAVE answered %s", code_name(code)));

    // LIST_FULL after 16 sessions; OVER_CAPACITY is checked first
    for (int s = 100; s < 116; s++) begin
      expect_code(map_command(8'(s), 0, 1, 2'd1, 13'h0100, 13'h0300 + 13'(s)), CODE_OK, "MAP");
      command_until(join_command(8'(s), 6'd3, 16'(s), 16'd100, 5'd0), 3000, code);
      if (code != CODE_OK)
        fail($sformatf("errors: JOIN %0d of 16 on channel 3 answered %s", s - 99, code_name(code)));
    end
    expect_code(map_command(8'd116, 0, 1, 2'd1, 13'h0100, 13'h0300), CODE_OK, "MAP");
    command_until(join_command(8'd116, 6'd3, 16'd116, 16'hFFFF, 5'd0), 3000, code);
    if (code != CODE_OVER_CAPACITY)
      fail($sformatf("errors: 17th JOIN over capacity answered %s", code_name(code)));
    command_until(join_command(8'd116, 6'd3, 16'd116, 16'd100, 5'd0), 3000, code);
    if (code != CODE_LIST_FULL)
      fail($sformatf("errors: 17th JOIN answered %s", code_name(code)));

    // BUSY while the flip PAT cannot leave a stalled lane
    wait_not_busy(8'd47, 3000, "errors");
    ready_percent[0] = 0;
    wait_cycles(100);
    expect_code(map_command(8'd50, 0, 1, 2'd1, 13'h0100, 13'h0350), CODE_OK, "MAP");
    expect_code(join_command(8'd50, 6'd4, 16'd50, 16'd100, 5'd1), CODE_OK, "JOIN on a stalled lane");
    expect_code(map_command(8'd51, 0, 1, 2'd1, 13'h0100, 13'h0351), CODE_OK, "MAP");
    expect_code(join_command(8'd51, 6'd4, 16'd51, 16'd100, 5'd1), CODE_BUSY, "JOIN on a busy channel");
    expect_code(simple_command(OP_LEAVE, 8'd50), CODE_BUSY, "LEAVE of a busy session");
    command(simple_command(OP_QUERY, 8'd50), status);
    if (status[27:24] != CODE_OK || !status[15] || !status[14] || status[13:8] != 6'd4)
      fail($sformatf("errors: QUERY of a busy session gave %08h", status));
    expect_code(join_command(8'd50, 6'd12, 16'd50, 16'd100, 5'd1), CODE_BUSY, "busy before NOT_FREE");
    expect_code(join_command(8'd50, 6'(channels + 1), 16'd50, 16'd100, 5'd1), CODE_BUSY, "busy before BAD_CHANNEL");
    expect_code(map_command(8'd52, 0, 1, 2'd1, 13'h0100, 13'h0352), CODE_OK, "MAP beside a busy session");
    expect_code(join_command(8'd52, 6'd12, 16'd52, 16'd100, 5'd1), CODE_OK, "JOIN on another lane");
    wait_cycles(300);
    expect_code(map_command(8'd51, 0, 1, 2'd1, 13'h0100, 13'h0351), CODE_OK, "MAP");
    expect_code(join_command(8'd51, 6'd4, 16'd51, 16'd100, 5'd1), CODE_BUSY, "JOIN on a channel still busy");
    ready_percent[0] = 100;
    command_until(join_command(8'd51, 6'd4, 16'd51, 16'd100, 5'd1), 3000, code);
    if (code != CODE_OK)
      fail($sformatf("errors: JOIN after the stall answered %s", code_name(code)));

    // status held back: the command port stays closed
    status_ready_hold = 1;
    word = simple_command(OP_QUERY, 8'd51);
    held = new(word);
    command_queue.push_back(held);
    wait_cycles(150);
    if (held.done)
      fail("errors: a status was taken while session_status_ready was low");
    status_ready_hold = 0;
    while (!held.done)
      @(negedge core_clk);

    // malformed packets on a joined session
    source = sources[46];
    item = send_pmt(source);
    item = send_es(source, 0);
    serial = new_serial();
    packet = source.es(0, serial);
    packet.b[0] = 8'h46;
    item = queue_packet(source.lane, source.tag, packet, serial);
    item = send_es(source, 1);
    item.shorten(20);
    item = send_es(source, 0);
    item = send_es(source, 0);
    item.word_count = 55;
    item = send_es(source, 1);
    serial = new_serial();
    item = queue_packet(source.lane, source.tag, es_packet(source.data_pid, 2'b01, 4'd0, serial), serial);
    item.word_count = 1;
    item = send_es(source, 0);
    item = send_es(source, 0);
    item = send_es(source, 1);
    serial = new_serial();
    item = queue_packet(source.lane, source.tag, es_packet(source.data_pid, 2'b01, 4'd0, serial), serial);
    item.shorten(5);
    item = send_es(source, 0);
    item.shorten(9);
    item = send_es(source, 1);
    item.idle_percent = 30;
    serial = new_serial();
    packet = source.es(1, serial);
    packet.b[0] = 8'hC7;
    item = queue_packet(source.lane, source.tag, packet, serial);
    item.shorten(30);
    item = send_es(source, 1);
    item = send_es(source, 0);
    item.word_count = 48;
    item = send_pmt(source);
    item = send_es(source, 1);
    serial = new_serial();
    packet = es_packet(13'h0123, 2'b01, 4'd0, serial);
    packet.b[0] = 8'h00;
    item = queue_packet(3, 8'd200, packet, serial);
    item = send_null(3, 8'd201);
    item.word_count = 47 + 20;
    quiesce(400);
    check_counters("errors");
    errors_short_load();
  endtask

  `include "short_packet_load.svh"

  // PMT REWRITE
  function automatic pmt_layout base_layout(input bit [12:0] pid, input bit [4:0] version);
    pmt_layout layout;
    layout = new();
    layout.pid = pid;
    layout.program_number = 16'h0777;
    layout.version = version;
    layout.pcr_pid = 13'h0101;
    layout.add_stream(8'h02, 13'h0101, 0);
    layout.add_stream(8'h04, 13'h0102, 6);
    layout.add_stream(8'h06, 13'h0103, 2);
    layout.add_stream(8'h06, 13'h0104, 0);
    layout.add_stream(8'h06, 13'h0106, 4);
    return layout;
  endfunction

  task automatic send_layout(input int lane, input bit [7:0] tag, input pmt_layout layout, input bit [3:0] counter,
                             input bit scramble_tail);
    ts_packet packet;
    ingress_item item;
    int serial;
    int tail;
    serial = new_serial();
    packet = pmt_packet(layout, counter, serial);
    if (scramble_tail) begin
      tail = 8 + packet.section_length();
      for (int i = tail; i < PACKET_BYTES; i++)
        packet.b[i] = filler_byte();
    end
    item = queue_packet(lane, tag, packet, serial);
  endtask

  task automatic send_video(input int lane, input bit [7:0] tag, input bit [12:0] pid, input bit [1:0] afc);
    int serial;
    ingress_item item;
    serial = new_serial();
    item = queue_packet(lane, tag, es_packet(pid, afc, 4'(serial), serial), serial);
  endtask

  task automatic run_pmt();
    bit [15:0] addresses[$];
    bit [15:0] values[$];
    bit [3:0] code;
    pmt_layout layout;
    bit [7:0] tag;
    int lane;
    int crc_at;
    ts_packet probe;
    watchdog_cycles = 60000;
    addresses = '{REG_CAPACITY + 16'd5, REG_CAPACITY + 16'd13, REG_TSID + 16'd5, REG_PAT_INTERVAL + 16'd5};
    values = '{16'd38800, 16'd38800, 16'h0505, 16'd3};
    ring_write_all(addresses, values);

    // row: the lowest valid PMT entry is index 2, index 1 is an invalid PMT entry
    tag = 8'd60;
    lane = 0;
    expect_code(map_command(tag, 0, 1, 2'd0, 13'h0101, 13'h0211), CODE_OK, "MAP");
    expect_code(map_command(tag, 1, 0, 2'd1, 13'h0107, 13'h0217), CODE_OK, "MAP");
    expect_code(map_command(tag, 2, 1, 2'd1, 13'h0100, 13'h0210), CODE_OK, "MAP");
    expect_code(map_command(tag, 3, 0, 2'd0, 13'h0103, 13'h0213), CODE_OK, "MAP");
    expect_code(map_command(tag, 4, 1, 2'd3, 13'h0104, 13'h0214), CODE_OK, "MAP");
    expect_code(map_command(tag, 5, 1, 2'd1, 13'h0105, 13'h0215), CODE_OK, "MAP");
    expect_code(map_command(tag, 6, 1, 2'd2, 13'h0102, 13'h0212), CODE_OK, "MAP");
    expect_code(join_command(tag, 6'd5, 16'h1234, 16'd1000, 5'd30), CODE_OK, "JOIN");

    // elementary stream before the first PMT is dropped
    send_video(lane, tag, 13'h0101, 2'b01);
    layout = base_layout(13'h0100, 5'd7);
    send_layout(lane, tag, layout, 4'd0, 0);
    send_video(lane, tag, 13'h0101, 2'b01);
    send_video(lane, tag, 13'h0102, 2'b11);
    send_video(lane, tag, 13'h0104, 2'b10);
    send_video(lane, tag, 13'h0103, 2'b01);
    layout = base_layout(13'h0100, 5'd7);
    layout.pcr_pid = 13'h0150;
    layout.extra_program_info = 20;
    send_layout(lane, tag, layout, 4'd1, 1);
    layout = base_layout(13'h0100, 5'd8);
    send_layout(lane, tag, layout, 4'd2, 0);
    send_video(lane, tag, 13'h0101, 2'b01);
    layout = base_layout(13'h0100, 5'd9);
    layout.pcr_pid = 13'h0104;
    send_layout(lane, tag, layout, 4'd3, 1);
    layout = base_layout(13'h0100, 5'd9);
    send_layout(lane, tag, layout, 4'd4, 0);
    layout = base_layout(13'h0105, 5'd3);
    send_layout(lane, tag, layout, 4'd0, 0);

    // a section of exactly 180 bytes
    layout = base_layout(13'h0100, 5'd3);
    layout.streams.delete();
    layout.extra_program_info = 6;
    layout.add_stream(8'h02, 13'h0101, 50);
    layout.add_stream(8'h04, 13'h0102, 50);
    layout.add_stream(8'h06, 13'h0106, 39);
    probe = pmt_packet(layout, 4'd0, 0);
    if (probe.section_length() != 180)
      fail($sformatf("bench: long PMT has section_length %0d", probe.section_length()));
    send_layout(lane, tag, layout, 4'd5, 0);

    // entries whose PID bytes end just before, and reach into, the CRC
    for (int shift = -4; shift <= 1; shift++) begin
      layout = base_layout(13'h0100, 5'd3);
      layout.streams.delete();
      layout.add_stream(8'h02, 13'h0101, 20);
      layout.add_stream(8'h04, 13'h0102, 0);
      layout.add_stream(8'h06, 13'h0104, 0);
      probe = pmt_packet(layout, 4'd0, 0);
      crc_at = 8 + probe.section_length() - 4;
      layout.force_es_info_at = 0;
      layout.forced_es_info = (crc_at - 3 + shift) - (24 + 5);
      send_layout(lane, tag, layout, 4'(shift), 1);
      send_video(lane, tag, 13'h0101, 2'b01);
    end

    // PMTs that do not fit are dropped and counted
    layout = base_layout(13'h0100, 5'd4);
    layout.force_section_length = 1022;
    send_layout(lane, tag, layout, 4'd6, 0);
    layout = base_layout(13'h0100, 5'd4);
    layout.force_section_length = 4095;
    send_layout(lane, tag, layout, 4'd6, 0);
    layout = base_layout(13'h0100, 5'd4);
    layout.force_section_length = 12;
    send_layout(lane, tag, layout, 4'd6, 0);
    layout = base_layout(13'h0100, 5'd4);
    layout.pointer_field = 1;
    send_layout(lane, tag, layout, 4'd7, 0);
    layout = base_layout(13'h0100, 5'd4);
    layout.pusi = 0;
    send_layout(lane, tag, layout, 4'd8, 0);
    layout = base_layout(13'h0100, 5'd4);
    layout.table_id = 8'h03;
    send_layout(lane, tag, layout, 4'd9, 0);
    layout = base_layout(13'h0100, 5'd4);
    layout.syntax = 0;
    send_layout(lane, tag, layout, 4'd10, 0);
    layout = base_layout(13'h0100, 5'd4);
    layout.afc = 2'b11;
    send_layout(lane, tag, layout, 4'd11, 0);
    layout = base_layout(13'h0100, 5'd4);
    layout.afc = 2'b10;
    send_layout(lane, tag, layout, 4'd12, 0);
    send_video(lane, tag, 13'h0101, 2'b01);
    layout = base_layout(13'h0100, 5'd4);
    send_layout(lane, tag, layout, 4'd13, 0);
    layout = base_layout(13'h0199, 5'd4);
    send_layout(lane, tag, layout, 4'd13, 0);
    send_video(lane, tag, 13'h0101, 2'b01);

    // version 31 wraps to 0 on the second session, on another lane
    tag = 8'd61;
    lane = 1;
    expect_code(map_command(tag, 0, 1, 2'd1, 13'h0100, 13'h0220), CODE_OK, "MAP");
    expect_code(map_command(tag, 1, 1, 2'd0, 13'h0101, 13'h0221), CODE_OK, "MAP");
    expect_code(join_command(tag, 6'd13, 16'h0042, 16'd1000, 5'd31), CODE_OK, "JOIN");
    send_video(lane, tag, 13'h0101, 2'b01);
    for (int k = 0; k < 6; k++) begin
      layout = base_layout(13'h0100, 5'(k / 2));
      layout.extra_program_info = 2 + 7 * k;
      send_layout(lane, tag, layout, 4'(k), k % 2);
      send_video(lane, tag, 13'h0101, (k % 3 == 0) ? 2'b11 : 2'b01);
    end
    for (int k = 0; k < 20; k++)
      send_video(lane, tag, 13'h0101, (k % 5 == 0) ? 2'b10 : 2'b01);

    quiesce(600);
    check_counters("pmt");
    run_pmt_sections();
  endtask

  `include "pmt_sections_run.svh"

  // REGISTER RING
  task automatic run_ring();
    bit [15:0] addresses[$];
    bit [15:0] values[$];
    bit [15:0] readback[$];
    bit [15:0] value;
    bit [1:0] response;
    bit [3:0] code;
    ring_frame frame;
    ring_frame batch[$];
    bit [15:0] bad[$];
    watchdog_cycles = 80000;

    // every RW register written and read back
    for (int c = 0; c < channels; c++) begin
      addresses.push_back(REG_CAPACITY + 16'(c));
      values.push_back((c == channels - 1) ? 16'hFFFF : 16'd1000 * 16'(c) + 16'd7);
      addresses.push_back(REG_TSID + 16'(c));
      values.push_back((c == channels - 2) ? 16'hFFFF : 16'h5000 + 16'd3 * 16'(c));
      addresses.push_back(REG_PAT_INTERVAL + 16'(c));
      values.push_back((c % 8 == 3) ? 16'd2 : 16'hF000 | 16'(c));
    end
    ring_write_all(addresses, values);
    ring_read_all(addresses, readback);
    foreach (addresses[i])
      if (readback[i] != values[i])
        fail($sformatf("ring: register %04h reads %04h, written %04h", addresses[i], readback[i], values[i]));

    // read-only and unmapped addresses
    bad = '{REG_CAPACITY + 16'(channels), 16'h003F, REG_TSID + 16'(channels), REG_PAT_INTERVAL + 16'(channels),
            REG_COMMITTED + 16'(channels), 16'h0400, 16'h0FFF, 16'h1010, 16'h1104, 16'h1200, 16'h2000, 16'h8003, 16'hFFFF};
    foreach (bad[i]) begin
      ring_access(0, bad[i], 16'h0000, EXPECT_NAK, response, value);
      ring_access(1, bad[i], 16'h1234, EXPECT_NAK, response, value);
    end
    bad = '{REG_COMMITTED, REG_COMMITTED + 16'(channels / 2), REG_COMMITTED + 16'(channels - 1), 16'h1000, 16'h1005,
            16'h100A, 16'h100F, 16'h1100, 16'h1103};
    foreach (bad[i]) begin
      ring_access(1, bad[i], 16'h5A5A, EXPECT_NAK, response, value);
      ring_access(0, bad[i], 16'h0000, EXPECT_ACK, response, value);
      if (value != 16'h0000)
        fail($sformatf("ring: read-only register %04h reads %04h after a refused write", bad[i], value));
    end

    // hop counts and responses already set pass without access
    frame = make_frame(1, REG_CAPACITY + 16'd5, 16'h0001, 8'd1);
    ring_queue.push_back(frame);
    frame = make_frame(1, REG_CAPACITY + 16'd5, 16'h0002, 8'd200);
    ring_queue.push_back(frame);
    frame = make_frame(0, REG_CAPACITY + 16'd5, 16'h0000, 8'd3);
    ring_queue.push_back(frame);
    for (int r = 1; r < 4; r++) begin
      frame = make_frame(1, REG_CAPACITY + 16'd6, 16'h0003, 8'd0);
      frame.bytes[1][1:0] = 2'(r);
      frame.for_node = 0;
      ring_queue.push_back(frame);
    end
    // a frame cut short after five bytes
    frame = make_frame(1, REG_CAPACITY + 16'd9, 16'h4242, 8'd0);
    frame.bytes = frame.bytes[0:4];
    frame.gap_before = 3;
    ring_queue.push_back(frame);
    frame = make_frame(1, REG_CAPACITY + 16'd9, 16'h4343, 8'd0);
    frame.bytes = frame.bytes[0:0];
    frame.gap_before = 3;
    ring_queue.push_back(frame);
    while (!frame.done)
      @(negedge core_clk);
    ring_access(0, REG_CAPACITY + 16'd5, 16'h0000, EXPECT_ACK, response, value);
    if (value != 16'd5007)
      fail($sformatf("ring: CAPACITY[5] reads %0d after frames for other nodes", value));
    ring_access(0, REG_CAPACITY + 16'd6, 16'h0000, EXPECT_ACK, response, value);
    if (value != 16'd6007)
      fail($sformatf("ring: CAPACITY[6] reads %0d after frames with a response", value));
    ring_access(0, REG_CAPACITY + 16'd9, 16'h0000, EXPECT_ACK, response, value);
    if (value != 16'd9007)
      fail($sformatf("ring: CAPACITY[9] reads %0d after frames cut short", value));

    // twelve bytes: a whole frame, then four that are cut short
    frame = make_frame(1, REG_TSID + 16'd7, 16'hBEEF, 8'd0);
    frame.expect_response = EXPECT_ACK;
    frame.gap_before = 4;
    frame.bytes.push_back(8'h00);
    frame.bytes.push_back(8'h80);
    frame.bytes.push_back(8'h00);
    frame.bytes.push_back(8'h02);
    ring_queue.push_back(frame);
    while (!frame.done)
      @(negedge core_clk);
    ring_access(0, REG_TSID + 16'd7, 16'h0000, EXPECT_ACK, response, value);
    if (value != 16'hBEEF)
      fail($sformatf("ring: TSID[7] reads %04h after a long frame", value));
    ring_access(0, REG_CAPACITY + 16'd2, 16'h0000, EXPECT_ACK, response, value);
    if (value != 16'd2007)
      fail($sformatf("ring: CAPACITY[2] reads %0d after a cut-short tail", value));

    // sixteen bytes in one run: a write, then a read of the same register
    frame = make_frame(1, REG_TSID + 16'd8, 16'h1111, 8'd0);
    frame.expect_response = EXPECT_ACK;
    frame.gap_before = 4;
    frame.bytes.push_back(8'h00);
    frame.bytes.push_back(8'h00);
    frame.bytes.push_back(8'h01);
    frame.bytes.push_back(8'h08);
    for (int i = 0; i < 4; i++)
      frame.bytes.push_back(8'h00);
    ring_queue.push_back(frame);
    while (!frame.done)
      @(negedge core_clk);
    if (frame.out_bytes.size() == 16 && frame.out_bytes[9][1:0] == 2'b01 && {frame.out_bytes[14], frame.out_bytes[15]} != 16'h1111)
      fail($sformatf("ring: read behind a write reads %04h", {frame.out_bytes[14], frame.out_bytes[15]}));
    if (frame.out_bytes.size() == 16 && frame.out_bytes[9][1:0] != 2'b01 && frame.out_bytes[9][1:0] != 2'b10)
      fail("ring: second frame of a run left without a response");

    // back-to-back reads: each answer is ACK with the value, or NAK
    for (int c = 0; c < 16; c++) begin
      frame = make_frame(0, REG_CAPACITY + 16'(c), 16'h0000, 8'd0);
      batch.push_back(frame);
      ring_queue.push_back(frame);
    end
    foreach (batch[i]) begin
      while (!batch[i].done)
        @(negedge core_clk);
      if (batch[i].response == 2'b01 && batch[i].data_out()[15:0] != 16'd1000 * 16'(i) + 16'd7)
        fail($sformatf("ring: back-to-back read of CAPACITY[%0d] gave %0d", i, batch[i].data_out()[15:0]));
    end

    // COMMITTED follows JOIN and LEAVE
    expect_code(map_command(8'd7, 0, 1, 2'd1, 13'h0100, 13'h0300), CODE_OK, "MAP");
    expect_code(join_command(8'd7, 6'd7, 16'd1, 16'd1000, 5'd0), CODE_OK, "JOIN");
    expect_code(map_command(8'd11, 0, 1, 2'd1, 13'h0100, 13'h0301), CODE_OK, "MAP");
    command_until(join_command(8'd11, 6'd7, 16'd2, 16'd2345, 5'd0), 3000, code);
    ring_access(0, REG_COMMITTED + 16'd7, 16'h0000, EXPECT_ACK, response, value);
    if (value != 16'd3345)
      fail($sformatf("ring: COMMITTED[7] reads %0d, expected 3345", value));
    command_until(simple_command(OP_LEAVE, 8'd7), 3000, code);
    ring_access(0, REG_COMMITTED + 16'd7, 16'h0000, EXPECT_ACK, response, value);
    if (value != 16'd2345)
      fail($sformatf("ring: COMMITTED[7] reads %0d after LEAVE, expected 2345", value));

    // a new TSID reaches the PATs of a channel with PAT_INTERVAL 2
    ring_access(1, REG_TSID + 16'd11, 16'hCAFE, EXPECT_ACK, response, value);
    wait_cycles(1500);
    quiesce(300);
    check_counters("ring");
  endtask

  // SWITCHOVER
  task automatic stream_session(input session_source source, input int count, input int idle_percent);
    ingress_item item;
    for (int k = 0; k < count && !stop_traffic; k++) begin
      while (lane_queue(source.lane).items.size() >= 2)
        @(negedge core_clk);
      item = send_next(source);
      item.idle_percent = idle_percent;
    end
  endtask

  task automatic run_switchover();
    bit [3:0] code;
    bit [31:0] status;
    session_source source;
    session_source other;
    command_item leave;
    command_item join_item;
    ingress_item item;
    ingress_item late_pmt;
    ingress_item late_es;
    ingress_item held[$];
    bit [63:0] word;
    longint t;
    int answered;
    int stale_before;
    int low;
    int high;
    watchdog_cycles = 120000;
    configure(0, channels - 1, 16'd38800, 16'd0);
    for (int s = 128; s < 160; s++) begin
      join_source(sources[s], s % channels, 16'd2000, 3000, code);
      if (code != CODE_OK)
        fail($sformatf("switchover: JOIN of session %0d answered %s", s, code_name(code)));
    end
    start_traffic(128, 159);
    wait_cycles(600);

    // LEAVE, then JOIN of the same session on another channel at once: BUSY until the mirror
    note("switchover: LEAVE, then JOIN of the same session on another channel at once: BUSY until the mirror");
    source = sources[64];
    join_source(source, 1, 16'd1500, 3000, code);
    fork
      stream_session(source, 60, 0);
    join_none
    wait_cycles(700);
    leave_source(source, 3000, code);
    if (code != CODE_OK)
      fail($sformatf("switchover: LEAVE answered %s", code_name(code)));
    t = cycle;
    stage_row(source, 0);
    command_code(join_command(source.tag, 6'd9, 16'd900, 16'd1500, 5'd9), code);
    if (code != CODE_BUSY)
      fail($sformatf("switchover: JOIN %0d cycles after the LEAVE answered %s, its PAT cannot have gone yet",
                     cycle - t, code_name(code)));
    command_until(join_command(source.tag, 6'd9, 16'd900, 16'd1500, 5'd9), 3000, code);
    if (code != CODE_OK)
      fail($sformatf("switchover: JOIN on the new channel answered %s", code_name(code)));
    source.channel = 9;
    source.needs_pmt = 1;
    source.generation++;
    wait_cycles(2000);

    // JOIN and LEAVE with a PMT of the session in the cycles around the command
    note("switchover: JOIN and LEAVE with a PMT of the session in the cycles around the command");
    stop_traffic = 1;
    wait_lanes_idle();
    source = sources[68];
    answered = 0;
    for (int offset = -6; offset <= 6; offset += 3) begin
      wait_not_busy(source.tag, 3000, "switchover");
      stage_row(source, 0);
      wait_lanes_idle();
      t = cycle + 20;
      word = join_command(source.tag, 6'd17, 16'd77, 16'd1000, 5'(offset + 6));
      join_item = new(word);
      join_item.start_cycle = t;
      command_queue.push_back(join_item);
      item = send_pmt(source);
      item.start_cycle = t + offset;
      item = send_es(source, 0);
      item = send_es(source, 1);
      late_pmt = send_pmt(source);
      late_es = send_es(source, 0);
      while (!join_item.done)
        @(negedge core_clk);
      if (join_item.status[27:24] != CODE_OK)
        fail($sformatf("switchover: JOIN with a PMT at offset %0d answered %s", offset,
                       code_name(join_item.status[27:24])));
      else
        answered++;
      source.channel = 17;
      source.generation++;
      wait_item(late_es);
      wait_cycles(150);
      expect_out(late_pmt, 1, "switchover: PMT after the JOIN's status");
      expect_out(late_es, 1, "switchover: video after the JOIN's PMT");

      wait_not_busy(source.tag, 3000, "switchover");
      wait_lanes_idle();
      t = cycle + 20;
      word = simple_command(OP_LEAVE, source.tag);
      leave = new(word);
      leave.start_cycle = t;
      command_queue.push_back(leave);
      item = send_es(source, 0);
      item.start_cycle = t + offset - 47;
      item = send_pmt(source);
      late_es = send_es(source, 0);
      while (!leave.done)
        @(negedge core_clk);
      if (leave.status[27:24] != CODE_OK)
        fail($sformatf("switchover: LEAVE with a PMT at offset %0d answered %s", offset,
                       code_name(leave.status[27:24])));
      else
        answered++;
      source.channel = -1;
      wait_item(late_es);
      wait_cycles(150);
      if (late_es.header_edge > leave.status_edge)
        expect_out(late_es, 0, "switchover: video after the LEAVE's status");
      wait_cycles(250);
    end
    if (answered != 10)
      fail($sformatf("switchover: %0d of 10 JOIN and LEAVE commands around a PMT answered OK", answered));

    // JOIN on a new channel while the session's packets arrive back to back
    note("switchover: JOIN on a new channel while the session's packets arrive back to back");
    start_traffic(128, 159);
    source = sources[72];
    join_source(source, 16, 16'd1000, 3000, code);
    fork
      stream_session(source, 70, 0);
    join_none
    wait_cycles(600);
    leave_source(source, 3000, code);
    join_source(source, 18, 16'd1000, 3000, code);
    wait_cycles(400);
    leave_source(source, 3000, code);
    join_source(source, 16, 16'd1000, 3000, code);
    wait_cycles(1500);

    // an old-tag packet held behind a stalled egress lane across LEAVE then JOIN
    note("switchover: an old-tag packet held behind a stalled egress lane across LEAVE then JOIN");
    source = sources[76];
    join_source(source, channel_of(2, 2), 16'd1000, 3000, code);
    item = send_pmt(source);
    wait_item(item);
    wait_cycles(200);
    board.counter_range(2, 2, stale_before, high);
    ready_percent[2] = 0;
    board.drop_from[2] = cycle;
    wait_cycles(60);
    for (int k = 0; k < 3; k++)
      item = send_es(source, 0);
    wait_item(item);
    leave_source(source, 3000, code);
    if (code != CODE_OK)
      fail($sformatf("switchover: LEAVE behind a stalled lane answered %s", code_name(code)));
    stage_row(source, 0);
    command_code(join_command(source.tag, 6'(channel_of(2, 2)), 16'd76, 16'd1000, 5'd2), code);
    if (code != CODE_BUSY)
      fail($sformatf("switchover: JOIN while the LEAVE's PAT is held by a stalled lane answered %s", code_name(code)));
    wait_cycles(400);
    command_code(join_command(source.tag, 6'(channel_of(2, 2)), 16'd76, 16'd1000, 5'd2), code);
    if (code != CODE_BUSY)
      fail($sformatf("switchover: second JOIN behind the stall answered %s", code_name(code)));
    ready_percent[2] = 100;
    board.drop_until[2] = cycle + 1500;
    command_until(join_command(source.tag, 6'(channel_of(2, 2)), 16'd76, 16'd1000, 5'd2), 3000, code);
    if (code != CODE_OK)
      fail($sformatf("switchover: JOIN after the stall answered %s", code_name(code)));
    source.channel = channel_of(2, 2);
    source.needs_pmt = 1;
    source.generation++;
    for (int k = 0; k < 6; k++)
      item = send_next(source);

    // a flip while the lane's buffer slots are full
    note("switchover: a flip while the lane's buffer slots are full");
    ready_percent[1] = 0;
    board.drop_from[1] = cycle;
    wait_cycles(1200);
    other = sources[80];
    join_source(other, channel_of(1, 2), 16'd1000, 3000, code);
    if (code != CODE_OK)
      fail($sformatf("switchover: JOIN on a lane with full slots answered %s", code_name(code)));
    // the JOIN on a stalled lane answers in time, and other lanes still switch
    note("switchover: the JOIN on a stalled lane answers in time, and other lanes still switch");
    join_source(sources[84], 3, 16'd1000, 3000, code);
    if (code != CODE_OK)
      fail($sformatf("switchover: JOIN on lane 0 during a stall of lane 1 answered %s", code_name(code)));
    wait_cycles(300);
    leave_source(sources[84], 3000, code);
    if (code != CODE_OK)
      fail($sformatf("switchover: LEAVE on lane 0 during a stall of lane 1 answered %s", code_name(code)));
    item = send_pmt(other);
    ready_percent[1] = 100;
    board.drop_until[1] = cycle + 1500;
    for (int k = 0; k < 8; k++)
      item = send_next(other);
    wait_cycles(1500);
    stop_traffic = 1;
    quiesce(1500);
    board.counter_range(2, 2, low, high);
    if (high <= stale_before)
      fail("switchover: no packet of the stalled lane could have been dropped as stale");
    check_counters("switchover");
  endtask

  // STALLED MODULATOR
  // A change held by a stalled lane may keep only that lane's JOIN and LEAVE waiting
  task automatic stall_before_traffic();
    bit [3:0] code;
    bit [3:0] wanted;
    int free_channel;
    int attempts;
    longint first;
    note("stall: changes held by stalled egress lane 1 leave the JOIN and LEAVE of lanes 0 and 2 free");
    free_channel = channel_of(2, 0);
    stage_row(sources[6], 0);
    expect_code(join_command(8'd6, 6'(channel_of(0, 2)), 16'h0106, 16'd1000, 5'd6), CODE_OK,
                "stall: JOIN on lane 0 before the stall");
    wait_not_busy(8'd6, 3000, "stall");
    stall_lane(1);
    wait_cycles(20);

    // lane 1 takes one change, and its PAT cannot leave
    for (int k = 0; k < 4; k++) begin
      stage_row(sources[1 + k], 0);
      command_code(join_command(8'(1 + k), 6'(channel_of(1, k)), 16'h0101 + 16'(k), 16'd1000, 5'(1 + k)), code);
      wanted = (k == 0) ? CODE_OK : CODE_BUSY;
      if (code != wanted)
        fail($sformatf("stall: JOIN of session %0d on channel %0d of the stalled lane 1 answered %s, expected %s",
                       1 + k, channel_of(1, k), code_name(code), code_name(wanted)));
    end

    // lane 2 has nothing waiting
    stage_row(sources[5], 0);
    first = cycle;
    attempts = 0;
    forever begin
      command_code(join_command(8'd5, 6'(free_channel), 16'h0105, 16'd1000, 5'd5), code);
      attempts++;
      if (code != CODE_BUSY || cycle - first > 20000)
        break;
      wait_cycles(random_range(200, 400));
    end
    if (code != CODE_OK)
      fail($sformatf("stall: JOIN of session 5 on channel %0d of lane 2 answered %s after %0d attempts in %0d cycles, while lane 1 holds a change",
                     free_channel, code_name(code), attempts, cycle - first));
    expect_code(simple_command(OP_LEAVE, 8'd6), CODE_OK, "stall: LEAVE on lane 0 while lane 1 holds a change");
    command_until(simple_command(OP_LEAVE, 8'd5), 3000, code);
    if (code != CODE_OK)
      fail($sformatf("stall: LEAVE of session 5 on lane 2 while lane 1 holds a change answered %s", code_name(code)));
    stage_row(sources[2], 0);
    expect_code(join_command(8'd2, 6'(channel_of(1, 1)), 16'h0102, 16'd1000, 5'd2), CODE_BUSY,
                "stall: JOIN on lane 1 while its PAT is still held");

    // after the stall every held JOIN goes through, one change at a time
    release_lane(1);
    for (int k = 1; k < 4; k++) begin
      stage_row(sources[1 + k], 0);
      command_until(join_command(8'(1 + k), 6'(channel_of(1, k)), 16'h0101 + 16'(k), 16'd1000, 5'(1 + k)), 3000, code);
      if (code != CODE_OK)
        fail($sformatf("stall: JOIN of session %0d on lane 1 after the stall answered %s", 1 + k, code_name(code)));
    end
    for (int k = 0; k < 4; k++) begin
      command_until(simple_command(OP_LEAVE, 8'(1 + k)), 3000, code);
      if (code != CODE_OK)
        fail($sformatf("stall: LEAVE of session %0d on lane 1 after the stall answered %s", 1 + k, code_name(code)));
    end
  endtask

  task automatic run_stall();
    bit [3:0] code;
    int low;
    int high;
    int total_high;
    int moved;
    int worst_other;
    int held;
    longint stall_start;
    longint stall_end;
    watchdog_cycles = 110000;
    configure(0, channels - 1, 16'd38800, 16'd0);
    stall_before_traffic();
    for (int s = 128; s < 160; s++) begin
      join_source(sources[s], s % channels, 16'd2000, 3000, code);
      if (code != CODE_OK)
        fail($sformatf("stall: JOIN of session %0d answered %s", s, code_name(code)));
    end
    moved = 128;
    for (int s = 159; s >= 128; s--)
      if ((s % channels) / lane_channels == 3)
        moved = s;
    start_traffic(128, 159);
    wait_cycles(1500);
    ready_percent[3] = 0;
    board.drop_from[3] = cycle;
    stall_start = cycle;
    // a burst for the stalled lane from every ingress lane fills its slots and overflows the cap
    for (int s = 128; s < 160; s++)
      if ((s % channels) / lane_channels == 3) begin
        automatic int burst = s;
        fork
          stream_session(sources[burst], 8, 0);
        join_none
      end
    wait_cycles(500);
    join_source(sources[200], channel_of(3, 1), 16'd1000, 3000, code);
    if (code != CODE_OK)
      fail($sformatf("stall: JOIN on the stalled lane answered %s", code_name(code)));
    join_source(sources[204], 1, 16'd1000, 3000, code);
    if (code != CODE_OK)
      fail($sformatf("stall: JOIN on lane 0 answered %s", code_name(code)));
    wait_cycles(2500);
    leave_source(sources[204], 3000, code);
    if (code != CODE_OK)
      fail($sformatf("stall: LEAVE on lane 0 answered %s", code_name(code)));
    wait_cycles(1000);
    ready_percent[3] = 100;
    stall_end = cycle;
    board.drop_until[3] = cycle + 1500;
    wait_cycles(600);
    leave_source(sources[200], 3000, code);
    if (code != CODE_OK)
      fail($sformatf("stall: LEAVE on the stalled lane's channel after the stall answered %s", code_name(code)));
    leave_source(sources[moved], 3000, code);
    if (code != CODE_OK)
      fail($sformatf("stall: LEAVE of session %0d after the stall answered %s", moved, code_name(code)));
    join_source(sources[moved], channel_of(3, 1), 16'd2000, 3000, code);
    if (code != CODE_OK)
      fail($sformatf("stall: JOIN on the stalled lane's channel after the stall answered %s", code_name(code)));
    wait_cycles(1500);
    stop_traffic = 1;
    quiesce(1500);
    total_high = 0;
    for (int l = 0; l < LANES; l++) begin
      board.counter_range(1, l, low, high);
      total_high += high;
    end
    if (total_high == 0)
      fail("stall: no packet could have been dropped at the buffer rule");

    // the other lanes are not held up by the stalled one
    worst_other = 0;
    for (int l = 0; l < LANES; l++)
      for (int i = 0; i < lane_queue(l).log.size(); i++) begin
        ingress_item item;
        item = lane_queue(l).log[i];
        if (item.header_edge >= stall_start && item.header_edge <= stall_end && board.out_lane.exists(item.serial))
          if (board.out_lane[item.serial] != 3 && latency_of(item) > worst_other)
            worst_other = latency_of(item);
      end
    note($sformatf("stall: worst latency on the other lanes during the stall, %0d cycles", worst_other));

    // a lane held behind the stall never has more than its 4 slots of one ingress buffer
    for (int l = 0; l < LANES; l++) begin
      held = 0;
      for (int i = 0; i < lane_queue(l).log.size(); i++) begin
        ingress_item item;
        item = lane_queue(l).log[i];
        if (item.header_edge >= stall_start + 50 && item.header_edge <= stall_end && board.out_lane.exists(item.serial))
          if (board.out_lane[item.serial] == 3)
            held++;
      end
      note($sformatf("stall: ingress lane %0d kept %0d packets for the stalled lane", l, held));
      if (held > 4)
        fail($sformatf("stall: ingress lane %0d kept %0d packets for the stalled lane, the cap is 4", l, held));
    end
    if (worst_other > 1000)
      fail($sformatf("stall: a packet for another lane took %0d cycles during the stall", worst_other));
    check_counters("stall");
  endtask

  // RESETS
  task automatic join_block(input int first, input int last);
    bit [3:0] code;
    for (int s = first; s <= last; s++) begin
      join_source(sources[s], (s - first) % 16, 16'd2000, 3000, code);
      if (code != CODE_OK)
        fail($sformatf("JOIN of session %0d answered %s", s, code_name(code)));
    end
  endtask

  task automatic forget_sessions();
    for (int s = 0; s < SESSIONS; s++) begin
      sources[s].channel = -1;
      sources[s].needs_pmt = 1;
    end
  endtask

  // One packet a lane and a QUERY wait through the sweep and must be taken in its first open cycle
  task automatic first_cycle_access(input string when);
    ingress_item items[LANES];
    command_item query;
    ts_packet packet;
    int serial;
    bit [63:0] word;
    for (int l = 0; l < LANES; l++) begin
      serial = new_serial();
      packet = es_packet(13'h0055, 2'b01, 4'd0, serial);
      if (l == 0)
        packet.b[0] = 8'h48;
      items[l] = queue_packet(l, 8'(l), packet, serial);
      if (l == 1)
        items[l].shorten(12);
    end
    word = simple_command(OP_QUERY, 8'd3);
    query = new(word);
    command_queue.push_back(query);
    wait_sweep();
    for (int l = 0; l < LANES; l++)
      wait_item(items[l]);
    while (!query.done)
      @(negedge core_clk);
    for (int l = 0; l < LANES; l++)
      if (first_header_edge[l] != ready_edge + 1)
        fail($sformatf("%s: lane %0d took its first word at cycle %0d, ports opened at cycle %0d", when, l,
                       first_header_edge[l], ready_edge + 1));
    if (first_accept_edge != ready_edge + 1)
      fail($sformatf("%s: command taken at cycle %0d, ports opened at cycle %0d", when, first_accept_edge,
                     ready_edge + 1));
  endtask

  task automatic run_reset();
    bit [15:0] addresses[$];
    bit [15:0] values[$];
    bit [15:0] readback[$];
    bit [15:0] value;
    bit [1:0] response;
    bit [3:0] code;
    bit [31:0] status;
    ring_frame frame;
    watchdog_cycles = 120000;
    configure(0, 15, 16'd38800, 16'd6);
    join_block(128, 143);
    start_traffic(128, 143);
    wait_cycles(random_range(1500, 2500));

    // core reset alone in mid-traffic, long enough for a ring access inside it
    note("reset: core reset alone in mid-traffic, long enough for a ring access inside it");
    stop_traffic = 1;
    for (int l = 0; l < LANES; l++)
      lane_queue(l).clear();
    wait_cycles(random_range(0, 46));
    frame = make_frame(0, REG_CAPACITY + 16'd4, 16'h0000, 8'd0);
    frame.expect_response = EXPECT_NAK;
    fork
      core_reset(1200.0);
      begin
        @(negedge ring_clk);
        ring_queue.push_back(frame);
      end
    join
    for (int l = 0; l < LANES; l++)
      lane_queue(l).clear();
    forget_sessions();
    first_cycle_access("core reset in traffic");
    while (!frame.done)
      @(negedge core_clk);
    addresses = '{REG_CAPACITY + 16'd4, REG_TSID + 16'd5, REG_PAT_INTERVAL + 16'd6, REG_COMMITTED + 16'd4,
                  REG_LANE_COUNTS + 16'd3};
    ring_read_all(addresses, readback);
    foreach (readback[i])
      if (readback[i] != 0)
        fail($sformatf("core reset: register %04h reads %04h", addresses[i], readback[i]));
    command(simple_command(OP_QUERY, 8'd130), status);
    if (status[15])
      fail("core reset: a session is still joined");
    check_counters("after core reset");

    // configuration again, then a minimum core reset alone
    note("reset: configuration again, then a minimum core reset alone");
    configure(0, 15, 16'd38800, 16'd6);
    join_block(128, 143);
    start_traffic(128, 143);
    wait_cycles(random_range(800, 1200));
    stop_traffic = 1;
    for (int l = 0; l < LANES; l++)
      lane_queue(l).clear();
    core_reset(200.0);
    for (int l = 0; l < LANES; l++)
      lane_queue(l).clear();
    forget_sessions();
    first_cycle_access("minimum core reset");
    check_counters("after minimum core reset");

    // ring reset alone in mid-traffic keeps the core's registers and traffic
    note("reset: ring reset alone in mid-traffic keeps the core's registers and traffic");
    configure(0, 15, 16'd38800, 16'd6);
    join_block(128, 143);
    start_traffic(128, 143);
    for (int k = 0; k < 6; k++) begin
      frame = make_frame(0, REG_TSID + 16'(k), 16'h0000, 8'd0);
      ring_queue.push_back(frame);
    end
    wait_cycles(random_range(20, 60));
    frame = make_frame(0, REG_CAPACITY + 16'd3, 16'h0000, 8'd0);
    frame.expect_response = EXPECT_EITHER;
    ring_reset(160.0);
    ring_queue.delete();
    ring_queue.push_back(frame);
    while (!frame.done)
      @(negedge core_clk);
    ring_access(0, REG_CAPACITY + 16'd3, 16'h0000, EXPECT_ACK, response, value);
    if (value != 16'd38800)
      fail($sformatf("ring reset: CAPACITY[3] reads %0d", value));
    ring_access(0, REG_PAT_INTERVAL + 16'd12, 16'h0000, EXPECT_ACK, response, value);
    if (value != 16'd6)
      fail($sformatf("ring reset: PAT_INTERVAL[12] reads %0d", value));
    wait_cycles(800);

    // ring reset that cuts a write to the node: the write happened or not, and the ring works after it
    note("reset: ring reset that cuts a write to the node: the write happened or not, and the ring works after it");
    frame = make_frame(1, REG_CAPACITY + 16'd20, 16'h9999, 8'd0);
    ring_queue.push_back(frame);
    while (frame.first_ring_cycle < 0)
      @(negedge ring_clk);
    repeat (9) @(negedge ring_clk);
    ring_reset(160.0);
    frame = make_frame(0, REG_CAPACITY + 16'd20, 16'h0000, 8'd0);
    ring_queue.push_back(frame);
    while (!frame.done)
      @(negedge core_clk);
    ring_access(0, REG_CAPACITY + 16'd20, 16'h0000, EXPECT_ACK, response, value);
    if (value != 16'h9999 && value != 16'h0000)
      fail($sformatf("ring reset: CAPACITY[20] reads %04h after a cut write", value));
    board.register_written(REG_CAPACITY + 16'd20, value, cycle, cycle);
    wait_cycles(600);

    // both resets together at their minimum lengths; the ring answers NAK during the sweep
    note("reset: both resets together at their minimum lengths; the ring answers NAK during the sweep");
    stop_traffic = 1;
    for (int l = 0; l < LANES; l++)
      lane_queue(l).clear();
    frame = make_frame(0, REG_CAPACITY + 16'd3, 16'h0000, 8'd0);
    frame.expect_response = EXPECT_EITHER;
    fork
      core_reset(200.0);
      begin
        ring_reset(160.0);
        ring_queue.push_back(frame);
      end
    join
    for (int l = 0; l < LANES; l++)
      lane_queue(l).clear();
    forget_sessions();
    first_cycle_access("both resets");
    while (!frame.done)
      @(negedge core_clk);
    if (ready_edge - sweep_start > 100 && !frame.lost && frame.response != 2'b10)
      fail("both resets: a ring read during the sweep was not answered NAK");
    ring_access(0, REG_CAPACITY + 16'd3, 16'h0000, EXPECT_ACK, response, value);
    if (value != 0)
      fail($sformatf("both resets: CAPACITY[3] reads %0d", value));

    // ring reset during the sweep
    note("reset: ring reset during the sweep");
    stop_traffic = 1;
    for (int l = 0; l < LANES; l++)
      lane_queue(l).clear();
    core_reset(300.0);
    wait_cycles(50);
    ring_reset(160.0);
    frame = make_frame(0, REG_CAPACITY + 16'd3, 16'h0000, 8'd0);
    frame.expect_response = EXPECT_EITHER;
    ring_queue.push_back(frame);
    wait_sweep();
    while (!frame.done)
      @(negedge core_clk);
    if (ready_edge - sweep_start > 160 && !frame.lost && frame.response != 2'b10)
      fail("ring reset in the sweep: a ring read during the sweep was not answered NAK");
    forget_sessions();
    configure(0, 15, 16'd38800, 16'd6);
    join_block(128, 143);
    start_traffic(128, 143);
    wait_cycles(1500);
    stop_traffic = 1;
    quiesce(800);
    check_counters("resets");
  endtask

  // Core reset swept over a ring access and its handshake
  task automatic run_reset_sweep();
    ring_frame frame;
    bit [15:0] value;
    bit [1:0] response;
    int channel;
    watchdog_cycles = 150000;
    for (int position = 0; position < 150; position += 5) begin
      channel = position % channels;
      frame = make_frame((position / 5) % 3 != 2, REG_CAPACITY + 16'(channel), 16'h1000 + 16'(position), 8'd0);
      frame.expect_response = EXPECT_EITHER;
      ring_queue.push_back(frame);
      while (frame.first_core_cycle < 0)
        @(negedge core_clk);
      wait_cycles(position);
      #(core_period * real'(position % 4) / 4.0);
      core_reset(200.0);
      wait_sweep();
      while (!frame.done)
        @(negedge core_clk);
      ring_access(0, REG_CAPACITY + 16'(channel), 16'h0000, EXPECT_ACK, response, value);
      if (value != 0)
        fail($sformatf("reset sweep: core reset %0d cycles into a ring access left CAPACITY[%0d] at %04h", position,
                       channel, value));
      ring_access(1, REG_TSID + 16'(channel), 16'h2000 + 16'(position), EXPECT_ACK, response, value);
    end
    check_counters("reset sweep");
  endtask

  // RANDOM MIX
  // Reserved command bits are set at random, since the block must ignore them
  function automatic bit [63:0] with_reserved(input bit [63:0] word);
    bit [63:0] noise;
    noise = {rand32(), rand32()};
    case (word[63:60])
      OP_MAP: word[19:0] = noise[19:0];
      OP_JOIN: word[8:0] = noise[8:0];
      default: word[51:0] = noise[51:0];
    endcase
    return word;
  endfunction

  task automatic run_random();
    bit [3:0] code;
    bit [31:0] status;
    int s;
    int c;
    longint stop_at;
    watchdog_cycles = 80000;
    for (int l = 0; l < LANES; l++) begin
      board.drop_from[l] = 0;
      board.drop_until[l] = -1;
    end
    configure(0, channels - 1, 16'd12000, 16'hFFFF);
    stop_at = cycle + 12000;
    fork
      for (int l = 0; l < LANES; l++) begin
        automatic int lane = l;
        fork
          begin
            ingress_item item;
            while (cycle < stop_at) begin
              while (lane_queue(lane).items.size() >= 2)
                @(negedge core_clk);
              s = 4 * random_range(0, 5) + lane;
              if (random_range(0, 3) == 0)
                item = send_null(lane, 8'(rand32()));
              else
                item = send_next(sources[s]);
              item.gap_before = random_range(0, 1) * random_range(0, 30);
              item.idle_percent = random_range(0, 2) * 5;
              if (random_range(0, 60) == 0 && item.packet.word(5)[31:16] != 16'hA55A) begin
                item.gap_before = 0;
                item.idle_percent = 0;
                item.shorten(random_range(8, 60));
              end
              if (random_range(0, 80) == 0)
                item.packet.b[0] = 8'h07;
            end
          end
        join_none
      end
      begin
        while (cycle < stop_at) begin
          for (int l = 0; l < LANES; l++)
            ready_percent[l] = (random_range(0, 2) == 0) ? 100 : random_range(40, 100);
          wait_cycles(random_range(100, 800));
        end
        for (int l = 0; l < LANES; l++)
          ready_percent[l] = 100;
      end
    join_none
    while (cycle < stop_at) begin
      s = random_range(0, 23);
      case (random_range(0, 6))
        0, 1, 2: begin
          c = random_range(0, 33);
          join_source(sources[s], c, 16'(random_range(0, 5000)), 3000, code);
        end
        3, 4: command_until(with_reserved(simple_command(OP_LEAVE, 8'(s))), 3000, code);
        5: command(with_reserved(simple_command(OP_QUERY, 8'(s))), status);
        default: begin
          // Random entries use input PIDs that no stream carries, and never output PID 0, which only PATs use
          expect_code(with_reserved(map_command(8'(s), random_range(0, 7), 1'(rand32()), 2'(rand32()),
                                                13'h1800 | 13'(rand32() % 256), 13'(random_range(16, 8190)))),
                      CODE_OK, "MAP");
          command(with_reserved(join_command(8'(s), 6'(random_range(0, 40)), 16'(rand32()), 16'(random_range(0, 3000)),
                                             5'(rand32()))), status);
          if (status[27:24] == CODE_OK)
            sources[s].needs_pmt = 1;
        end
      endcase
      wait_cycles(random_range(0, 200));
    end
    wait_lanes_idle();
    quiesce(2000);
    check_counters("random");
  endtask

  // PROTOCOL MODEL COUNTEREXAMPLES
  function automatic bit went_out(input ingress_item item);
    return board.out_first.exists(item.serial);
  endfunction

  task automatic expect_out(input ingress_item item, input bit expected, input string what);
    if (went_out(item) != expected)
      fail($sformatf("%s: serial %0d (header at cycle %0d) %s", what, item.serial, item.header_edge,
                     expected ? "never went out" : "went out, but it must be dropped"));
  endtask

  task automatic read_register(input bit [15:0] address, output int value);
    bit [15:0] addresses[$];
    bit [15:0] values[$];
    addresses.push_back(address);
    ring_read_all(addresses, values);
    value = values[0];
  endtask

  task automatic wait_not_busy(input bit [7:0] tag, input int limit, input string what);
    bit [31:0] status;
    longint first;
    first = cycle;
    forever begin
      command(simple_command(OP_QUERY, tag), status);
      if (!status[14])
        break;
      if (cycle - first > limit) begin
        fail($sformatf("%s: session %0d still busy after %0d cycles", what, tag, cycle - first));
        break;
      end
      wait_cycles(10);
    end
  endtask

  // JOIN with a program number of the test's choice, so that PATs can be searched for it
  task automatic join_program(input session_source source, input int channel, input bit [15:0] program_number,
                              output bit [3:0] code);
    stage_row(source, 0);
    command_code(join_command(source.tag, 6'(channel), program_number, 16'd1000, 5'(source.tag)), code);
    if (code == CODE_OK) begin
      source.channel = channel;
      source.needs_pmt = 1;
      source.generation++;
    end
  endtask

  task automatic stall_lane(input int lane);
    ready_percent[lane] = 0;
    board.drop_from[lane] = cycle;
    board.drop_until[lane] = -1;
  endtask

  task automatic release_lane(input int lane);
    ready_percent[lane] = 100;
    board.drop_until[lane] = cycle;
  endtask

  // No packet of the session on the channel with its first word in [from, to)
  task automatic check_absent(input bit [7:0] tag, input int channel, input longint from, input longint to,
                              input string what);
    observed_packet seen;
    for (int i = 0; i < board.track[tag].observed.size(); i++) begin
      seen = board.track[tag].observed[i];
      if (seen.lane == channel / lane_channels && seen.tdest == channel % lane_channels && seen.first_edge >= from
          && seen.first_edge < to)
        fail($sformatf("%s: serial %0d of session %0d went out on channel %0d at cycle %0d, after the PAT at cycle %0d that omits the session",
                       what, seen.serial, tag, channel, seen.first_edge, from));
    end
  endtask

  // S1: the mirror waits for the old version's count, which buffer drops must lower
  task automatic model_s1();
    session_source first;
    session_source second;
    ingress_item item;
    ingress_item held[$];
    bit [3:0] code;
    int channel;
    int lane;
    int count_before;
    int count_after;
    int sent;
    longint last_left;
    longint deadline;
    note("models S1: buffer drops behind a stall lower the count, so the channel frees");
    first = sources[160];
    second = sources[164];
    channel = channel_of(0, 0);
    lane = channel / lane_channels;
    join_program(first, channel, 16'h5160, code);
    if (code != CODE_OK)
      fail($sformatf("S1: JOIN of session %0d answered %s", first.tag, code_name(code)));
    item = send_pmt(first);
    wait_item(item);
    wait_cycles(100);
    expect_out(item, 1, "S1: PMT of the first join");
    wait_not_busy(first.tag, 2000, "S1");
    read_register(REG_LANE_COUNTS + 16'(4 * first.lane + 3), count_before);
    stall_lane(lane);
    wait_cycles(20);
    for (int k = 0; k < 8; k++)
      held.push_back(send_es(first, k % 2));
    wait_item(held[7]);
    wait_cycles(60);
    read_register(REG_LANE_COUNTS + 16'(4 * first.lane + 3), count_after);
    if (count_after - count_before != 4)
      fail($sformatf("S1: 8 packets for a stalled and empty lane raised BUFFER_DROPS[%0d] by %0d, the cap gives 4",
                     first.lane, count_after - count_before));
    join_program(second, channel, 16'h5164, code);
    if (code != CODE_OK)
      fail($sformatf("S1: JOIN on the stalled channel %0d answered %s, expected OK", channel, code_name(code)));
    release_lane(lane);
    wait_cycles(600);
    last_left = -1;
    sent = 0;
    foreach (held[i])
      if (went_out(held[i])) begin
        sent++;
        if (board.out_first[held[i].serial] + PACKET_WORDS > last_left)
          last_left = board.out_first[held[i].serial] + PACKET_WORDS;
      end
    if (sent != 4)
      fail($sformatf("S1: %0d of the 8 packets went out after the stall, expected the 4 that the cap kept", sent));
    deadline = ((last_left < 0) ? cycle : last_left) + 2000;
    forever begin
      command_code(simple_command(OP_LEAVE, second.tag), code);
      if (code != CODE_BUSY)
        break;
      if (cycle > deadline) begin
        fail($sformatf("S1: LEAVE of session %0d still BUSY 2000 cycles after the last held packet left at cycle %0d",
                       second.tag, last_left));
        break;
      end
      wait_cycles(20);
    end
    if (code != CODE_OK)
      fail($sformatf("S1: LEAVE of session %0d answered %s", second.tag, code_name(code)));
    else
      second.channel = -1;
  endtask

  // S2: PMT-seen comes from the buffer's accept, so a PMT dropped after the lookup lets no video through
  task automatic model_s2();
    session_source source;
    session_source filler;
    ingress_item item;
    ingress_item video;
    ingress_item good;
    ingress_item last;
    bit [3:0] code;
    int channel;
    int lane;
    int serial;
    int count_before;
    int count_middle;
    int count_after;
    note("models S2: a PMT dropped after the lookup sets no PMT-seen");
    source = sources[168];
    filler = sources[172];
    channel = channel_of(1, 0);
    lane = channel / lane_channels;

    // first PMT does not fit the rewrite
    join_program(source, channel, 16'h5168, code);
    if (code != CODE_OK)
      fail($sformatf("S2: JOIN of session %0d answered %s", source.tag, code_name(code)));
    read_register(REG_LANE_COUNTS + 16'(4 * source.lane + 2), count_before);
    serial = new_serial();
    source.sent++;
    item = queue_packet(source.lane, source.tag, source.pmt_unfit(serial), serial);
    video = send_es(source, 0);
    wait_item(video);
    wait_cycles(150);
    read_register(REG_LANE_COUNTS + 16'(4 * source.lane + 2), count_after);
    if (count_after - count_before != 1)
      fail($sformatf("S2: a PMT with section_length 1022 raised PMT_ERRORS[%0d] by %0d, expected 1", source.lane,
                     count_after - count_before));
    expect_out(item, 0, "S2: PMT that does not fit");
    expect_out(video, 0, "S2: video after a PMT that did not fit");
    good = send_pmt(source);
    last = send_es(source, 0);
    wait_item(last);
    wait_cycles(150);
    expect_out(good, 1, "S2: first good PMT");
    expect_out(last, 1, "S2: video after the first good PMT");

    // first PMT of a new join dropped at the slot cap
    wait_not_busy(source.tag, 3000, "S2");
    join_program(filler, channel_of(1, 1), 16'h5172, code);
    if (code != CODE_OK)
      fail($sformatf("S2: JOIN of session %0d answered %s", filler.tag, code_name(code)));
    item = send_pmt(filler);
    wait_item(item);
    wait_cycles(100);
    leave_source(source, 3000, code);
    if (code != CODE_OK)
      fail($sformatf("S2: LEAVE of session %0d answered %s", source.tag, code_name(code)));
    wait_not_busy(source.tag, 3000, "S2");
    join_program(source, channel, 16'h5168, code);
    if (code != CODE_OK)
      fail($sformatf("S2: second JOIN of session %0d answered %s", source.tag, code_name(code)));
    wait_not_busy(source.tag, 3000, "S2");
    wait_not_busy(filler.tag, 3000, "S2");
    read_register(REG_LANE_COUNTS + 16'(4 * source.lane + 3), count_before);
    stall_lane(lane);
    wait_cycles(20);
    for (int k = 0; k < 5; k++)
      item = send_es(filler, 0);
    wait_item(item);
    wait_cycles(60);
    read_register(REG_LANE_COUNTS + 16'(4 * source.lane + 3), count_middle);
    if (count_middle - count_before != 1)
      fail($sformatf("S2: 5 packets for a stalled and empty lane raised BUFFER_DROPS[%0d] by %0d, expected 1",
                     source.lane, count_middle - count_before));
    item = send_pmt(source);
    wait_item(item);
    wait_cycles(60);
    read_register(REG_LANE_COUNTS + 16'(4 * source.lane + 3), count_after);
    if (count_after - count_middle != 1)
      fail($sformatf("S2: the first PMT of the join raised BUFFER_DROPS[%0d] by %0d, expected 1 at the cap",
                     source.lane, count_after - count_middle));
    release_lane(lane);
    wait_cycles(400);
    video = send_es(source, 0);
    good = send_pmt(source);
    last = send_es(source, 1);
    wait_item(last);
    wait_cycles(150);
    expect_out(item, 0, "S2: PMT dropped at the cap");
    expect_out(video, 0, "S2: video after a PMT dropped at the cap");
    expect_out(good, 1, "S2: good PMT after the cap drop");
    expect_out(last, 1, "S2: video after the good PMT");
  endtask

  // S3: the mirror waits for every old-version packet, so the LEAVE stays BUSY while one is held
  task automatic model_s3();
    session_source first;
    session_source second;
    ingress_item item;
    ingress_item front;
    ingress_item held;
    ingress_item later[$];
    bit [3:0] code;
    int channel;
    int lane;
    int attempts;
    int flip;
    longint pat_done;
    longint window_end;
    longint guard;
    longint pat_start;
    note("models S3: a LEAVE stays BUSY while an old-version packet waits behind the flip's PAT");
    first = sources[176];
    second = sources[180];
    channel = channel_of(2, 0);
    lane = channel / lane_channels;
    join_program(first, channel, 16'h5176, code);
    if (code != CODE_OK)
      fail($sformatf("S3: JOIN of session %0d answered %s", first.tag, code_name(code)));
    item = send_pmt(first);
    wait_item(item);
    wait_cycles(100);
    expect_out(item, 1, "S3: PMT of the first join");
    wait_not_busy(first.tag, 2000, "S3");

    // one packet in the output stage, one waiting in its slot
    stall_lane(lane);
    wait_cycles(20);
    front = send_es(first, 0);
    held = send_es(first, 1);
    wait_item(held);
    wait_cycles(40);
    join_program(second, channel, 16'h5180, code);
    if (code != CODE_OK)
      fail($sformatf("S3: JOIN on the stalled channel %0d answered %s, expected OK", channel, code_name(code)));
    for (int k = 0; k < 4; k++) begin
      command_code(simple_command(OP_LEAVE, first.tag), code);
      if (code != CODE_BUSY)
        fail($sformatf("S3: LEAVE of session %0d while its channel's PAT is stalled answered %s, expected BUSY",
                       first.tag, code_name(code)));
      wait_cycles(30);
    end

    // let the front packet and the PAT go, then stall again with the old-version packet still held
    stall_after_pat[lane] = 1;
    ready_percent[lane] = 100;
    guard = cycle + 2000;
    while (ready_percent[lane] != 0 && cycle < guard)
      @(negedge core_clk);
    pat_done = cycle;
    if (ready_percent[lane] != 0)
      fail("S3: no PAT left the lane after the stall");
    stall_lane(lane);
    window_end = cycle + 300;
    attempts = 0;
    while (cycle < window_end) begin
      command_code(simple_command(OP_LEAVE, first.tag), code);
      attempts++;
      if (code != CODE_BUSY)
        fail($sformatf("S3: LEAVE of session %0d at cycle %0d answered %s while a packet of the old version waits, expected BUSY",
                       first.tag, cycle, code_name(code)));
      if (code == CODE_OK) begin
        first.channel = -1;
        break;
      end
      wait_cycles(random_range(0, 6));
    end
    note($sformatf("S3: %0d LEAVE attempts between the PAT and the held packet", attempts));
    release_lane(lane);
    wait_cycles(200);
    if (!went_out(held))
      fail("S3: the held packet never went out");
    else if (board.out_first[held.serial] < pat_done)
      fail("S3: bench: the held packet did not wait behind the PAT");
    if (first.channel >= 0) begin
      command_until(simple_command(OP_LEAVE, first.tag), 2000, code);
      if (code != CODE_OK)
        fail($sformatf("S3: LEAVE of session %0d after the held packet answered %s", first.tag, code_name(code)));
      first.channel = -1;
    end
    flip = board.tables.flips[channel];

    // the LEAVE's PAT omits the session, and no packet of it follows on the channel
    later.push_back(send_es(first, 0));
    later.push_back(send_pmt(first));
    later.push_back(send_es(first, 1));
    wait_item(later[2]);
    wait_cycles(200);
    pat_start = -1;
    if (flip < board.chan[channel].pat_start_by_flip.size())
      pat_start = board.chan[channel].pat_start_by_flip[flip];
    if (pat_start < 0)
      fail($sformatf("S3: no PAT of channel %0d for the LEAVE's flip %0d", channel, flip));
    else
      check_absent(first.tag, channel, pat_start, cycle, "S3");
    if (board.pat_lists(channel, 16'h5176))
      fail($sformatf("S3: the last PAT of channel %0d still lists session %0d", channel, first.tag));
    if (!board.pat_lists(channel, 16'h5180))
      fail($sformatf("S3: the last PAT of channel %0d does not list session %0d", channel, second.tag));
    foreach (later[i])
      expect_out(later[i], 0, "S3: packet after the LEAVE");
  endtask

  // S4: a session stays busy until its LEAVE's mirror, so its JOIN elsewhere cannot be overwritten
  task automatic model_s4();
    session_source source;
    session_source other;
    ingress_item item;
    ingress_item items[$];
    bit [3:0] code;
    int from;
    int to;
    int lane;
    longint join_status;
    note("models S4: a JOIN on another channel waits for the LEAVE's mirror");
    source = sources[184];
    other = sources[188];
    from = channel_of(3, 0);
    to = channel_of(0, 2);
    lane = from / lane_channels;
    join_program(source, from, 16'h5184, code);
    if (code != CODE_OK)
      fail($sformatf("S4: JOIN of session %0d answered %s", source.tag, code_name(code)));
    items.push_back(send_pmt(source));
    items.push_back(send_es(source, 0));
    wait_item(items[1]);
    wait_cycles(100);
    foreach (items[i])
      expect_out(items[i], 1, "S4: packet of the first join");
    wait_not_busy(source.tag, 2000, "S4");

    stall_lane(lane);
    wait_cycles(20);
    expect_code(simple_command(OP_LEAVE, source.tag), CODE_OK, "S4: LEAVE on a stalled channel");
    source.channel = -1;
    stage_row(source, 0);
    for (int k = 0; k < 2; k++) begin
      command_code(join_command(source.tag, 6'(to), 16'h5284, 16'd1000, 5'd3), code);
      if (code != CODE_BUSY)
        fail($sformatf("S4: JOIN of session %0d on channel %0d while its LEAVE's PAT is stalled answered %s, expected BUSY",
                       source.tag, to, code_name(code)));
      wait_cycles(300);
    end
    release_lane(lane);
    command_until(join_command(source.tag, 6'(to), 16'h5284, 16'd1000, 5'd3), 3000, code);
    if (code != CODE_OK)
      fail($sformatf("S4: JOIN of session %0d on channel %0d after the stall answered %s", source.tag, to,
                     code_name(code)));
    join_status = cycle;
    source.channel = to;
    source.needs_pmt = 1;
    source.generation++;
    items.delete();
    items.push_back(send_pmt(source));
    items.push_back(send_es(source, 0));
    items.push_back(send_es(source, 1));
    wait_item(items[2]);
    wait_cycles(150);
    foreach (items[i])
      expect_out(items[i], 1, "S4: packet on the new channel");
    wait_not_busy(source.tag, 2000, "S4");
    if (board.last_pat_edge[to] < join_status - 64 || !board.pat_lists(to, 16'h5284))
      fail($sformatf("S4: the PAT of channel %0d does not list session %0d", to, source.tag));
    if (board.pat_lists(from, 16'h5184))
      fail($sformatf("S4: the last PAT of channel %0d still lists session %0d", from, source.tag));

    // a later change on the new channel leaves the session's traffic alone
    join_program(other, to, 16'h5188, code);
    if (code != CODE_OK)
      fail($sformatf("S4: JOIN of session %0d on channel %0d answered %s", other.tag, to, code_name(code)));
    wait_not_busy(other.tag, 2000, "S4");
    items.delete();
    for (int k = 0; k < 4; k++)
      items.push_back(send_es(source, k % 2));
    items.push_back(send_pmt(source));
    items.push_back(send_es(source, 0));
    wait_item(items[5]);
    wait_cycles(150);
    foreach (items[i]) begin
      expect_out(items[i], 1, "S4: packet after another session's JOIN on the channel");
      if (went_out(items[i]) && board.out_lane[items[i].serial] != to / lane_channels)
        fail($sformatf("S4: serial %0d went out on lane %0d, expected %0d", items[i].serial,
                       board.out_lane[items[i].serial], to / lane_channels));
    end
    if (!board.pat_lists(to, 16'h5284) || !board.pat_lists(to, 16'h5188))
      fail($sformatf("S4: the last PAT of channel %0d does not list both sessions", to));
  endtask

  // L1 and L2: JOIN with the session's PMT headers back to back through it, at every offset
  task automatic model_lookup_sweep();
    session_source source;
    session_source other;
    command_item join_item;
    ingress_item item;
    ingress_item pmts[$];
    bit [63:0] word;
    bit [3:0] code;
    int here;
    int there;
    int left_channel[$];
    int left_flip[$];
    longint join_status[$];
    longint from;
    longint to;
    longint t;
    string offsets;
    note("models L1, L2: JOIN on a channel with another live version, headers of the session at offsets -2 to 17");
    source = sources[196];
    other = sources[192];
    here = channel_of(1, 3);
    there = channel_of(2, 3);
    join_program(other, here, 16'h5192, code);
    if (code != CODE_OK)
      fail($sformatf("L1: JOIN of session %0d answered %s", other.tag, code_name(code)));
    wait_not_busy(other.tag, 2000, "L1");
    join_program(source, here, 16'h5196, code);
    if (code != CODE_OK)
      fail($sformatf("L1: JOIN of session %0d answered %s", source.tag, code_name(code)));
    item = send_pmt(source);
    wait_item(item);
    wait_cycles(100);
    offsets = "";
    for (int k = -2; k <= 17; k++) begin
      leave_source(source, 3000, code);
      if (code != CODE_OK)
        fail($sformatf("L1: LEAVE of session %0d answered %s", source.tag, code_name(code)));
      left_channel.push_back(here);
      left_flip.push_back(board.tables.flips[here]);
      wait_not_busy(source.tag, 3000, "L1");
      stage_row(source, 0);
      wait_lanes_idle();
      t = cycle + 60;
      word = join_command(source.tag, 6'(there), 16'h5196, 16'd1000, 5'(k + 2));
      join_item = new(word);
      join_item.start_cycle = t;
      command_queue.push_back(join_item);
      pmts.delete();
      for (int j = -1; j <= 2; j++) begin
        item = send_pmt(source);
        item.start_cycle = t + k + PACKET_WORDS * j;
        pmts.push_back(item);
      end
      while (!join_item.done)
        @(negedge core_clk);
      code = join_item.status[27:24];
      if (code == CODE_BUSY)
        command_until(word, 3000, code);
      if (code != CODE_OK)
        fail($sformatf("L1: JOIN of session %0d on channel %0d answered %s", source.tag, there, code_name(code)));
      join_status.push_back(cycle);
      source.channel = there;
      source.needs_pmt = 0;
      source.generation++;
      wait_item(pmts[3]);
      wait_cycles(150);
      offsets = {offsets, $sformatf(" %0d", pmts[1].header_edge - join_item.accept_edge)};
      expect_out(pmts[3], 1, "L1: PMT two packets after the JOIN");
      if (went_out(pmts[3]) && board.out_lane[pmts[3].serial] != there / lane_channels)
        fail($sformatf("L1: serial %0d went out on lane %0d, expected %0d", pmts[3].serial,
                       board.out_lane[pmts[3].serial], there / lane_channels));
      here = there;
      there = left_channel[left_channel.size() - 1];
    end
    note($sformatf("L1: PMT header offsets from the JOIN's transfer:%s", offsets));

    // no packet of the session on a channel from the PAT of its LEAVE until it joins that channel again
    foreach (left_channel[i]) begin
      from = -1;
      if (left_flip[i] < board.chan[left_channel[i]].pat_start_by_flip.size())
        from = board.chan[left_channel[i]].pat_start_by_flip[left_flip[i]];
      to = (i + 1 < join_status.size()) ? join_status[i + 1] : cycle;
      if (from < 0)
        fail($sformatf("L1: no PAT of channel %0d for flip %0d", left_channel[i], left_flip[i]));
      else
        check_absent(source.tag, left_channel[i], from, to, "L1");
    end
  endtask

  // L4: LEAVE with a PMT header near the flip, then JOIN at once; no video of the new join before its PMT
  task automatic model_l4();
    session_source source;
    command_item leave;
    ingress_item item;
    ingress_item video;
    ingress_item good;
    ingress_item last;
    bit [63:0] word;
    bit [3:0] code;
    int channel;
    longint t;
    longint first;
    note("models L4: LEAVE with a PMT header at offsets 2 to 16, then an immediate JOIN");
    source = sources[200];
    channel = channel_of(3, 3);
    join_program(source, channel, 16'h5200, code);
    if (code != CODE_OK)
      fail($sformatf("L4: JOIN of session %0d answered %s", source.tag, code_name(code)));
    item = send_pmt(source);
    wait_item(item);
    wait_cycles(100);
    for (int k = 2; k <= 16; k++) begin
      wait_not_busy(source.tag, 3000, "L4");
      stage_row(source, 0);
      wait_lanes_idle();
      wait_cycles(60);
      t = cycle + 30;
      word = simple_command(OP_LEAVE, source.tag);
      leave = new(word);
      leave.start_cycle = t;
      command_queue.push_back(leave);
      item = send_pmt(source);
      item.start_cycle = t + k;
      while (!leave.done)
        @(negedge core_clk);
      if (leave.status[27:24] != CODE_OK)
        fail($sformatf("L4: LEAVE of session %0d answered %s", source.tag, code_name(leave.status[27:24])));
      source.channel = -1;
      first = cycle;
      forever begin
        command_code(join_command(source.tag, 6'(channel), 16'h5200, 16'd1000, 5'(k)), code);
        if (code != CODE_BUSY || cycle - first > 3000)
          break;
      end
      if (code != CODE_OK)
        fail($sformatf("L4: JOIN of session %0d after its LEAVE answered %s", source.tag, code_name(code)));
      source.channel = channel;
      source.generation++;
      video = send_es(source, 0);
      good = send_pmt(source);
      last = send_es(source, 1);
      wait_item(last);
      wait_cycles(150);
      expect_out(video, 0, "L4: video of the new join before its PMT");
      expect_out(good, 1, "L4: PMT of the new join");
      expect_out(last, 1, "L4: video after the PMT of the new join");
    end
  endtask

  task automatic run_models();
    watchdog_cycles = 90000;
    configure(0, channels - 1, 16'd38800, 16'd0);
    model_s1();
    model_s2();
    model_s3();
    model_s4();
    model_lookup_sweep();
    model_l4();
    quiesce(1500);
    check_counters("models");
  endtask

  `include "limits_run.svh"

  // RUN SELECTION
  initial begin
    #0;
    watchdog_cycles = 400000;
    start_up();
    case (test_name)
      "latency": run_latency();
      "workload": run_workload();
      "switchover": run_switchover();
      "pmt": run_pmt();
      "stall": run_stall();
      "errors": run_errors();
      "ring": run_ring();
      "reset": run_reset();
      "reset_sweep": run_reset_sweep();
      "random": run_random();
      "limits": run_limits();
      "models": run_models();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    board.report_channels(test_name);
    note($sformatf("run %s ends: %0d core cycles, %0d packets in, %0d forwarded out, %0d PATs, %0d errors",
                   test_name, cycle, board.packets_in, board.forwarded_count, board.pat_total, error_count));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
