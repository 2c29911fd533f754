// Register ring node: frame forwarding and the ring side of the register handshake.
module ring_node (
  input  logic        clk,
  input  logic        rst_n,

  // RING
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // REGISTER HANDSHAKE
  output logic        access_request,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [15:0] access_write_data,
  input  logic        access_acknowledge,   // core domain
  input  logic [15:0] access_read_data,     // core domain, held while acknowledge is high
  input  logic        access_error          // core domain, held while acknowledge is high
);

  localparam int STAGES = 15;              // line stages ahead of the output register
  localparam int COOLDOWN_CYCLES = 4;
  localparam logic [1:0] RESPONSE_ACK = 2'b01;
  localparam logic [1:0] RESPONSE_NAK = 2'b10;

  typedef struct packed {
    logic       frame;
    logic [7:0] data;
  } ring_byte_t;

  typedef enum logic [1:0] {
    ACCESS_COOLDOWN,
    ACCESS_IDLE,
    ACCESS_REQUEST,
    ACCESS_RELEASE
  } access_state_t;

  // BYTE LINE
  // Stage k holds a byte k cycles after it was on ring_in. The input register is stage 1 and the output register stage 16.
  ring_byte_t line [STAGES:2];
  ring_byte_t input_byte;
  logic [2:0] input_position;
  logic aligned;
  logic input_frame;
  logic frame_complete;
  logic frame_passing;
  logic frame_decrement;
  logic frame_for_node;

  assign input_frame = input_byte.frame & aligned;
  assign frame_complete = input_frame & (input_position == 3'd7);
  assign frame_passing = line[7].data[1:0] != 2'b00;
  assign frame_decrement = frame_complete & ~frame_passing & (line[8].data != 8'd0);
  assign frame_for_node = frame_complete & ~frame_passing & (line[8].data == 8'd0);

  // DECISION POINT
  // Byte 1 of a frame for this node reaches stage 15 eight cycles after the frame was complete.
  logic decision_active;
  logic [2:0] decision_count;
  logic decision;

  assign decision = decision_active & (decision_count == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_active <= 1'b0;
      decision_count <= '0;
    end else if (frame_for_node) begin
      decision_active <= 1'b1;
      decision_count <= '0;
    end else if (decision) begin
      decision_active <= 1'b0;
    end else begin
      decision_count <= decision_count + 3'd1;
    end
  end

  // HANDSHAKE
  logic acknowledge_seen;
  access_state_t access_state;
  logic access_pending;
  logic access_free;
  logic access_start;
  logic frame_accepted;
  logic [2:0] cooldown_count;
  logic result_ready;
  logic result_error;
  logic [15:0] result_data;
  logic response_ok;
  logic [15:0] response_data;

  // Resets to high, so that after a ring reset the node first waits to see the core's acknowledge low
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (access_acknowledge),
    .sync_out (acknowledge_seen)
  );

  assign access_free = (access_state == ACCESS_IDLE) | ((access_state == ACCESS_RELEASE) & ~acknowledge_seen);
  // A frame that finds an access still waiting for its acknowledge gets no access of its own
  assign frame_accepted = frame_for_node & (access_state != ACCESS_REQUEST);
  assign access_start = access_free & (frame_accepted | (access_pending & ~decision));

  // A result is taken only while the synchronized acknowledge is high, when the core holds its outputs
  assign response_ok = result_ready ? ~result_error : ((access_state == ACCESS_REQUEST) & acknowledge_seen & ~access_error);
  assign response_data = result_ready ? result_data : access_read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_COOLDOWN;
      access_request <= 1'b0;
      access_pending <= 1'b0;
      cooldown_count <= '0;
      result_ready <= 1'b0;
      result_error <= 1'b0;
      result_data <= '0;
    end else begin
      case (access_state)
        ACCESS_COOLDOWN: begin
          if (acknowledge_seen) begin
            cooldown_count <= '0;
          end else if (cooldown_count == 3'(COOLDOWN_CYCLES - 1)) begin
            access_state <= ACCESS_IDLE;
          end else begin
            cooldown_count <= cooldown_count + 3'd1;
          end
        end
        ACCESS_REQUEST: begin
          if (acknowledge_seen) begin
            result_ready <= 1'b1;
            result_error <= access_error;
            result_data <= access_read_data;
            access_request <= 1'b0;
            access_state <= ACCESS_RELEASE;
          end else if (decision || frame_for_node) begin
            // Past the deadline the access is dropped, and the core is given time to finish it
            access_request <= 1'b0;
            cooldown_count <= '0;
            access_state <= ACCESS_COOLDOWN;
          end
        end
        ACCESS_RELEASE: begin
          if (!acknowledge_seen) begin
            access_state <= ACCESS_IDLE;
          end
        end
        default: begin
        end
      endcase

      if (access_start) begin
        access_request <= 1'b1;
        access_pending <= 1'b0;
        access_state <= ACCESS_REQUEST;
      end else if (frame_accepted) begin
        access_pending <= 1'b1;
      end else if (decision) begin
        access_pending <= 1'b0;
      end

      if (frame_for_node) begin
        result_ready <= 1'b0;
      end
    end
  end

  // Fields change only while the request is low. They have no reset, so that a ring reset cannot
  // change them while the core takes them behind a request that it has already seen.
  always_ff @(posedge clk) begin
    if (frame_accepted) begin
      access_write <= line[7].data[7];
      access_address <= {line[6].data, line[5].data};
      access_write_data <= {line[2].data, input_byte.data};
    end
  end

  // LINE SHIFT
  logic read_acknowledged;

  assign read_acknowledged = decision & response_ok & ~access_write;

  // The input register also samples during reset, so at the release it tells whether a run was in progress
  always_ff @(posedge clk) begin
    input_byte.frame <= ring_in_frame;
    input_byte.data <= ring_in_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 2; stage <= STAGES; stage++) begin
        line[stage] <= '0;
      end
      input_position <= '0;
      aligned <= 1'b0;
      ring_out_frame <= 1'b0;
      ring_out_data <= '0;
    end else begin
      // Bytes of a run already under way at the release are dropped up to its first gap
      aligned <= aligned | ~input_byte.frame;
      input_position <= input_frame ? input_position + 3'd1 : 3'd0;

      line[2].frame <= input_frame;
      line[2].data <= input_byte.data;
      for (int stage = 3; stage <= STAGES; stage++) begin
        line[stage] <= line[stage-1];
      end

      if (frame_decrement) begin
        line[9].data <= line[8].data - 8'd1;
      end

      if (read_acknowledged) begin
        line[13].data <= 8'd0;
        line[12].data <= 8'd0;
        line[11].data <= response_data[15:8];
        line[10].data <= response_data[7:0];
      end

      ring_out_frame <= line[STAGES].frame;
      if (!line[STAGES].frame) begin
        ring_out_data <= 8'd0;
      end else if (decision) begin
        ring_out_data <= {line[STAGES].data[7:2], response_ok ? RESPONSE_ACK : RESPONSE_NAK};
      end else begin
        ring_out_data <= line[STAGES].data;
      end
    end
  end

endmodule
