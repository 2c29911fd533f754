// Packet slot manager of one ingress lane's two-port buffer.
module egress_buffer #(
  // LANE tells the instances apart and changes no logic.
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANE = 0,
  /* verilator lint_on UNUSEDPARAM */
  parameter int CHANNELS = 32
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_enable,
  input  logic                              test_hold,

  // PACKET STREAM
  input  logic                              packet_valid,
  input  logic [31:0]                       packet_data,
  input  logic                              packet_first,
  input  logic                              packet_last,
  input  sdvmux_pkg::packet_info_t          packet_info,
  input  logic                              packet_cancel,        // with word 1: no section completes

  // DROP RELEASE AND COUNT
  output logic                              release_valid,
  output logic [5:0]                        release_channel,
  output logic                              release_version,
  output logic                              buffer_drop,

  // DROP OF A SECTION PACKET
  output logic                              section_drop_valid,
  output logic [1:0]                        section_drop_index,
  output logic                              section_drop_serial,

  // PMT ACCEPT
  output logic                              pmt_accept_valid,
  output logic [7:0]                        pmt_accept_session,
  output logic [4:0]                        pmt_accept_input_version,
  output logic [4:0]                        pmt_accept_output_version,

  // EGRESS QUEUES, BY EGRESS LANE
  output logic [3:0]                        queue_valid,
  output sdvmux_pkg::queue_entry_t [3:0]    queue_head,
  input  logic [3:0]                        queue_pop,
  input  logic [3:0]                        slot_release_valid,
  input  logic [3:0][3:0]                   slot_release_slot,

  // WRITE PROGRESS
  output logic                              write_active,
  output logic [3:0]                        write_slot,
  output logic [5:0]                        write_count,

  // READ PORT
  input  logic                              read_enable,
  input  logic [8:0]                        read_address,
  output logic [31:0]                       read_data
);

  import sdvmux_pkg::*;

  localparam int LANE_CHANNELS = CHANNELS / 4;
  localparam int SLOT_WORDS = 48;

  function automatic logic [8:0] slot_base(input logic [3:0] slot);
    slot_base = 9'd0;
    for (int s = 0; s < BUFFER_SLOTS; s++) begin
      if (slot == 4'(s)) begin
        slot_base = 9'(s * SLOT_WORDS);
      end
    end
  endfunction

  // TRANSPORT REGISTER
  logic         stage_valid;
  logic [31:0]  stage_data;
  logic         stage_first;
  logic         stage_last;
  logic         stage_cancel;
  /* verilator lint_off UNUSEDSIGNAL */
  packet_info_t stage_info;                 // the parse position of a continuation is not needed here
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]   stage_lane;
  logic [1:0]   input_lane;

  always_comb begin
    input_lane = 2'd0;
    for (int l = 1; l < 4; l++) begin
      if (packet_info.channel >= 6'(l * LANE_CHANNELS)) begin
        input_lane = 2'(l);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
      stage_last <= 1'b0;
      stage_cancel <= 1'b0;
    end else begin
      stage_valid <= packet_valid;
      stage_first <= packet_first;
      stage_last <= packet_last;
      stage_cancel <= packet_cancel;
    end
  end

  // packet descriptor
  logic info_clock;

  clock_gate u_info_gate (
    .clock       (clk),
    .rst_n       (rst_n),
    .enable      (packet_valid & packet_first),
    .test_enable (test_enable),
    .gated_clock (info_clock)
  );

  always_ff @(posedge info_clock or negedge rst_n) begin
    if (!rst_n) begin
      stage_info <= '0;
      stage_lane <= 2'd0;
    end else begin
      stage_info <= packet_info;
      stage_lane <= input_lane;
    end
  end

  always_ff @(posedge clk) begin
    stage_data <= packet_data;
  end

  // SLOT CHOICE
  logic [BUFFER_SLOTS-1:0] slot_free;
  logic [3:0]              free_slot;
  logic                    free_found;
  logic [3:0][2:0]         lane_held;
  logic                    header;
  logic                    lane_full;
  logic                    accept;
  logic                    drop;

  always_comb begin
    free_slot = 4'd0;
    free_found = 1'b0;
    for (int s = BUFFER_SLOTS - 1; s >= 0; s--) begin
      if (slot_free[s]) begin
        free_slot = 4'(s);
        free_found = 1'b1;
      end
    end
  end

  assign header = stage_valid & stage_first;
  assign lane_full = lane_held[stage_lane] >= 3'(SLOT_CAP);
  assign accept = header & ~stage_info.drop & ~lane_full & free_found;
  assign drop = header & ~accept;

  // WRITER
  logic       writing;
  logic [3:0] writer_slot;
  logic [5:0] writer_count;
  logic [8:0] writer_address;
  logic       writer_release_pending;
  logic       body_write;
  logic       writer_finish;
  logic       ram_write;
  logic [8:0] ram_write_address;

  assign body_write = stage_valid & ~stage_first & writing & (writer_count < 6'(PACKET_WORDS));
  assign writer_finish = writing & stage_valid & (stage_first | stage_last);
  assign ram_write = accept | body_write;
  assign ram_write_address = accept ? slot_base(free_slot) : writer_address;

  // Slot bases are multiples of 16, so the second word's address is the base with bit 0 set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      writer_slot <= 4'd0;
      writer_count <= 6'd0;
      writer_address <= 9'd0;
    end else begin
      if (accept) begin
        writing <= ~stage_last;
        writer_slot <= free_slot;
        writer_count <= 6'd1;
        writer_address <= slot_base(free_slot) | 9'd1;
      end else if (writer_finish) begin
        writing <= 1'b0;
      end
      if (body_write) begin
        writer_count <= writer_count + 6'd1;
        writer_address <= writer_address + 9'd1;
      end
    end
  end

  assign write_active = writing;
  assign write_slot = writer_slot;
  assign write_count = writer_count;

  // SLOT RELEASE
  // A lane that drops a stale packet can release its slot while the packet is still being
  // written. The slot then stays taken until the writer has closed it.
  logic [BUFFER_SLOTS-1:0] release_hit;
  logic                    writer_keeps;
  logic                    hold_release;

  always_comb begin
    release_hit = '0;
    for (int s = 0; s < BUFFER_SLOTS; s++) begin
      for (int l = 0; l < 4; l++) begin
        if (slot_release_valid[l] && slot_release_slot[l] == 4'(s)) begin
          release_hit[s] = 1'b1;
        end
      end
    end
  end

  assign writer_keeps = writing & ~writer_finish;
  assign hold_release = writer_keeps & release_hit[writer_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_free <= '1;
      writer_release_pending <= 1'b0;
    end else begin
      for (int s = 0; s < BUFFER_SLOTS; s++) begin
        if (accept && free_slot == 4'(s)) begin
          slot_free[s] <= 1'b0;
        end else if (release_hit[s] && !(writer_keeps && writer_slot == 4'(s))) begin
          slot_free[s] <= 1'b1;
        end else if (writer_finish && writer_release_pending && writer_slot == 4'(s)) begin
          slot_free[s] <= 1'b1;
        end
      end
      if (hold_release) begin
        writer_release_pending <= 1'b1;
      end else if (writer_finish) begin
        writer_release_pending <= 1'b0;
      end
    end
  end

  // SLOTS HELD BY EACH EGRESS LANE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_held <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (accept && stage_lane == 2'(l) && !slot_release_valid[l]) begin
          lane_held[l] <= lane_held[l] + 3'd1;
        end else if (!(accept && stage_lane == 2'(l)) && slot_release_valid[l]) begin
          lane_held[l] <= lane_held[l] - 3'd1;
        end
      end
    end
  end

  // EGRESS QUEUES
  // Each queue shifts towards entry 0, so every head comes straight from a flop.
  queue_entry_t                          new_entry;
  queue_entry_t [3:0][SLOT_CAP-1:0]      queue_entries;
  logic [3:0][2:0]                       queue_count;

  assign new_entry.slot = free_slot;
  assign new_entry.channel = stage_info.channel;
  assign new_entry.version = stage_info.version;
  assign new_entry.session = stage_info.session;

  logic [3:0] queue_push;
  logic [3:0] queue_take;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      queue_push[l] = accept && stage_lane == 2'(l);
      queue_take[l] = queue_pop[l] && queue_valid[l];
    end
  end

  // Each entry sits behind its own clock gate, so only the choice between the next entry and
  // the new one remains in front of its flops.
  for (genvar l = 0; l < 4; l++) begin : g_queue
    for (genvar i = 0; i < SLOT_CAP; i++) begin : g_entry
      logic         entry_clock;
      logic         entry_load;
      queue_entry_t entry_next;

      if (i < SLOT_CAP - 1) begin : g_shift
        logic entry_shift;

        assign entry_shift = queue_take[l] & ~(queue_push[l] & queue_count[l] == 3'(i + 1));
        assign entry_load = queue_take[l] | (queue_push[l] & queue_count[l] == 3'(i));
        assign entry_next = entry_shift ? queue_entries[l][i + 1] : new_entry;
      end else begin : g_tail
        assign entry_load = queue_push[l] & queue_count[l] == (queue_take[l] ? 3'(i + 1) : 3'(i));
        assign entry_next = new_entry;
      end

      clock_gate u_entry_gate (
        .clock       (clk),
        .rst_n       (rst_n),
        .enable      (entry_load),
        .test_enable (test_enable),
        .gated_clock (entry_clock)
      );

      always_ff @(posedge entry_clock or negedge rst_n) begin
        if (!rst_n) begin
          queue_entries[l][i] <= '0;
        end else begin
          queue_entries[l][i] <= entry_next;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_valid <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        queue_count[l] <= queue_count[l] + 3'(queue_push[l]) - 3'(queue_take[l]);
        queue_valid[l] <= (queue_count[l] + 3'(queue_push[l]) - 3'(queue_take[l])) != 3'd0;
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      queue_head[l] = queue_entries[l][0];
    end
  end

  // DROP AND ACCEPT PULSES
  // The versions are recorded when the packet that completes a section takes its slot. The accept
  // waits a cycle for word 1, which can still cancel it. A section packet dropped here closes its
  // context in the lane.
  logic accept_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_channel <= 6'd0;
      release_version <= 1'b0;
      buffer_drop <= 1'b0;
      section_drop_valid <= 1'b0;
      section_drop_index <= 2'd0;
      section_drop_serial <= 1'b0;
      accept_pending <= 1'b0;
      pmt_accept_valid <= 1'b0;
      pmt_accept_session <= 8'd0;
      pmt_accept_input_version <= 5'd0;
      pmt_accept_output_version <= 5'd0;
    end else begin
      release_valid <= drop;
      release_channel <= stage_info.channel;
      release_version <= stage_info.version;
      buffer_drop <= drop & ~stage_info.drop;
      section_drop_valid <= drop & ~stage_info.drop & stage_info.section & stage_info.rewrite;
      section_drop_index <= stage_info.context_index;
      section_drop_serial <= stage_info.context_serial;
      accept_pending <= accept & stage_info.completes;
      pmt_accept_valid <= accept_pending & ~stage_cancel;
      if (accept) begin
        pmt_accept_session <= stage_info.session;
        pmt_accept_input_version <= stage_info.input_version;
        pmt_accept_output_version <= stage_info.output_version;
      end
    end
  end

  // BUFFER MACRO
  logic [31:0] ram_read_data;

  sram_2p_512x32 u_ram (
    .clk           (clk),
    .test_hold     (test_hold),
    .write_enable  (ram_write),
    .write_address (ram_write_address),
    .write_data    (stage_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (ram_read_data)
  );

  // The read data is captured at the macro pins, because the macro leaves little of the cycle.
  always_ff @(posedge clk) begin
    read_data <= ram_read_data;
  end

endmodule
