`timescale 1ns/1ps

module ring_driver (
  input  logic       clk,
  output logic [7:0] in_data,
  output logic       in_frame,
  input  logic [7:0] out_data,
  input  logic       out_frame
);

  import sdvmux_model_pkg::*;
  import sdvmux_stimulus_pkg::*;
  import sdvmux_scoreboard_pkg::*;

  localparam int DEPTH = 64;
  localparam int DELAY = 16;       // a byte on ring_in in cycle k is on ring_out in cycle k + 16

  class node_frame;
    bit [7:0]  b[$];
    bit        closed;
    ring_frame item;
    int        item_offset;        // index of this frame's byte 0 within the item
  endclass

  bit        sent_frame[DEPTH];
  bit [7:0]  sent_data[DEPTH];
  bit        sent_lost[DEPTH];
  node_frame sent_owner[DEPTH];
  int        sent_index[DEPTH];
  longint    sent_cycle[DEPTH];

  ring_frame current;
  node_frame building;
  int        byte_index;
  int        idle_left;
  bit        have_current;         // null tests stay out of && chains, which Verilator 5.046 can misjudge
  bit        have_building;
  bit        have_item;

  initial begin
    in_data = 8'h00;
    in_frame = 1'b0;
    current = null;
    building = null;
    byte_index = 0;
    idle_left = 0;
    for (int i = 0; i < DEPTH; i++) begin
      sent_frame[i] = 0;
      sent_data[i] = 0;
      sent_lost[i] = 1;
      sent_owner[i] = null;
      sent_index[i] = 0;
      sent_cycle[i] = -1;
    end
  end

  function automatic bit [7:0] expected_byte(input node_frame frame, input int index, input bit [7:0] seen);
    bit [7:0] hop;
    bit [1:0] response;
    bit has_item;
    hop = frame.b[0];
    response = frame.b[1][1:0];
    has_item = (frame.item != null);
    if (frame.b.size() < 8 || !frame.closed)
      return frame.b[index];
    if (response != 2'b00)
      return frame.b[index];
    if (hop != 0)
      return (index == 0) ? hop - 8'd1 : frame.b[index];
    case (index)
      0: return 8'h00;
      1: return {frame.b[1][7:2], seen[1:0]};
      2, 3: return frame.b[index];
      default: begin
        if (frame.b[1][7] || !has_item)
          return frame.b[1][7] ? frame.b[index] : seen;
        if (frame.item.response != 2'b01)
          return frame.b[1][7] ? frame.b[index] : seen;
        if (index == 4)
          return 8'h00;
        if (index == 5)
          return {7'h00, seen[0]};
        return seen;
      end
    endcase
  endfunction

  always @(negedge clk) begin
    int slot;
    node_frame frame;
    bit [7:0] expected;

    // OUTPUT SIDE
    if (ring_checks_on) begin
      if (ring_reset_low) begin
        if (out_frame !== 1'b0)
          fail("ring: ring_out_frame high in ring reset");
      end else if (ring_cycle >= DELAY) begin
        slot = int'((ring_cycle - DELAY) % DEPTH);
        if (sent_lost[slot] || !sent_frame[slot]) begin
          if (out_frame !== 1'b0)
            fail($sformatf("ring: ring_out_frame high at ring cycle %0d where an idle or lost byte belongs", ring_cycle));
          else if (!sent_lost[slot] && out_data !== 8'h00)
            fail($sformatf("ring: idle byte leaves with data %02h at ring cycle %0d", out_data, ring_cycle));
        end else begin
          frame = sent_owner[slot];
          have_item = (frame.item != null);
          if (out_frame !== 1'b1) begin
            fail($sformatf("ring: byte %0d of a frame did not leave 16 cycles after it arrived (ring cycle %0d)",
                           sent_index[slot], ring_cycle));
            if (have_item) begin
              if (frame.item_offset + sent_index[slot] == frame.item.out_bytes.size())
                frame.item.out_bytes.push_back(8'h00);
              if (frame.item_offset + sent_index[slot] == frame.item.bytes.size() - 1) begin
                frame.item.lost = 1;
                frame.item.done = 1;
              end
            end
          end else begin
            if (sent_index[slot] == 1 && frame.closed && frame.b.size() == 8 && frame.b[0] == 0 && frame.b[1][1:0] == 0
                && have_item && frame.item_offset == 0) begin
              frame.item.response = out_data[1:0];
              if (out_data[1:0] != 2'b01 && out_data[1:0] != 2'b10)
                fail($sformatf("ring: frame for the node left with response %0b", out_data[1:0]));
              else if (frame.item.expect_response == EXPECT_ACK && out_data[1:0] != 2'b01)
                fail($sformatf("ring: %s of %04h answered NAK, expected ACK", frame.b[1][7] ? "write" : "read",
                               {frame.b[2], frame.b[3]}));
              else if (frame.item.expect_response == EXPECT_NAK && out_data[1:0] != 2'b10)
                fail($sformatf("ring: %s of %04h answered ACK, expected NAK", frame.b[1][7] ? "write" : "read",
                               {frame.b[2], frame.b[3]}));
              if (out_data[1:0] == 2'b01 && frame.b[1][7])
                board.register_written({frame.b[2], frame.b[3]}, {frame.b[6], frame.b[7]},
                                       frame.item.first_core_cycle, cycle);
            end
            expected = expected_byte(frame, sent_index[slot], out_data);
            if (out_data !== expected)
              fail($sformatf("ring: byte %0d of frame %02h %02h %02h %02h left as %02h, expected %02h", sent_index[slot],
                             frame.b[0], frame.b[1], frame.b[2], frame.b[3], out_data, expected));
            if (trace_on && sent_index[slot] == 7)
              note($sformatf("trace: ring frame %02h %02h %02h %02h %02h %02h %02h %02h left, last byte %02h",
                             frame.b[0], frame.b[1], frame.b[2], frame.b[3], frame.b[4], frame.b[5], frame.b[6],
                             frame.b[7], out_data));
            if (have_item) begin
              if (frame.item_offset + sent_index[slot] == frame.item.out_bytes.size())
                frame.item.out_bytes.push_back(out_data);
              if (frame.item_offset + sent_index[slot] == frame.item.bytes.size() - 1)
                frame.item.done = 1;
            end
          end
        end
      end
    end

    // RING RESET
    // Bytes still inside the node are lost, and a frame being sent is cut.
    if (ring_reset_low) begin
      for (int k = 0; k < DELAY; k++)
        if (ring_cycle - k >= 0)
          sent_lost[int'((ring_cycle - k) % DEPTH)] = 1;
      have_current = (current != null);
      if (have_current) begin
        current.lost = 1;
        current.done = 1;
        current = null;
      end
      have_building = (building != null);
      if (have_building) begin
        building.closed = 1;
        building = null;
      end
    end

    // INPUT SIDE
    have_current = (current != null);
    if (!have_current && !ring_reset_low && ring_queue.size() > 0) begin
      current = ring_queue.pop_front();
      byte_index = 0;
      idle_left = current.gap_before;
    end
    slot = int'(ring_cycle % DEPTH);
    sent_cycle[slot] = ring_cycle;
    sent_lost[slot] = ring_reset_low;
    have_current = (current != null);
    if (have_current && idle_left == 0) begin
      if (byte_index == 0) begin
        current.first_ring_cycle = ring_cycle;
        current.first_core_cycle = cycle;
      end
      have_building = (building != null);
      if (!have_building || building.b.size() == 8) begin
        if (have_building)
          building.closed = 1;
        building = new();
        building.closed = 0;
        building.item = current;
        building.item_offset = byte_index;
      end
      building.b.push_back(current.bytes[byte_index]);
      sent_frame[slot] = 1;
      sent_data[slot] = current.bytes[byte_index];
      sent_owner[slot] = building;
      sent_index[slot] = building.b.size() - 1;
      in_frame <= 1'b1;
      in_data <= current.bytes[byte_index];
      byte_index++;
      if (byte_index == current.bytes.size())
        current = null;
    end else begin
      if (idle_left > 0)
        idle_left--;
      have_building = (building != null);
      if (have_building) begin
        building.closed = 1;
        building = null;
      end
      sent_frame[slot] = 0;
      sent_data[slot] = 0;
      sent_owner[slot] = null;
      in_frame <= 1'b0;
      in_data <= 8'(rand32());
    end
  end

endmodule
