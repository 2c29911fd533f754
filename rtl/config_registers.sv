// Configuration and count registers of the register ring, core side of its handshake.
module config_registers #(
  parameter int CHANNELS = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,
  input  logic                      sweep_active,

  // COUNT PULSES
  input  logic [3:0]                sync_error,
  input  logic [3:0]                length_error,
  input  logic [3:0]                pmt_error,
  input  logic [3:0]                buffer_drop,
  input  logic [3:0]                stale_drop,

  // CHANNEL REGISTERS
  input  logic [CHANNELS-1:0][16:0] committed,
  output logic [CHANNELS-1:0][15:0] capacity,
  output logic [CHANNELS-1:0][15:0] tsid,
  output logic [CHANNELS-1:0][15:0] pat_interval,

  // RING HANDSHAKE
  input  logic                      access_request,       // ring domain
  input  logic                      access_write,
  input  logic [15:0]               access_address,
  input  logic [15:0]               access_write_data,
  output logic                      access_acknowledge,
  output logic [15:0]               access_read_data,
  output logic                      access_error
);

  localparam logic [7:0] GROUP_CAPACITY = 8'h00;
  localparam logic [7:0] GROUP_TSID = 8'h01;
  localparam logic [7:0] GROUP_PAT_INTERVAL = 8'h02;
  localparam logic [7:0] GROUP_COMMITTED = 8'h03;
  localparam logic [7:0] GROUP_COUNTS = 8'h10;
  localparam logic [7:0] GROUP_STALE = 8'h11;
  localparam logic [7:0] CHANNEL_COUNT = 8'(CHANNELS);
  localparam int COUNT_KINDS = 5;         // sync, length, PMT, buffer, stale

  typedef enum logic [1:0] {
    HANDSHAKE_WAIT_LOW,
    HANDSHAKE_IDLE,
    HANDSHAKE_RESPOND,
    HANDSHAKE_HOLD
  } handshake_state_t;

  // REQUEST SYNCHRONIZER
  // Resets to high, so a request already high when the core leaves reset is not taken as a new one.
  logic request_seen;

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (access_request),
    .sync_out (request_seen)
  );

  handshake_state_t handshake_state;
  logic access_event;

  assign access_event = (handshake_state == HANDSHAKE_IDLE) & request_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handshake_state <= HANDSHAKE_WAIT_LOW;
      access_acknowledge <= 1'b0;
    end else begin
      case (handshake_state)
        HANDSHAKE_WAIT_LOW: begin
          if (!request_seen) begin
            handshake_state <= HANDSHAKE_IDLE;
          end
        end
        HANDSHAKE_IDLE: begin
          if (request_seen) begin
            handshake_state <= HANDSHAKE_RESPOND;
          end
        end
        HANDSHAKE_RESPOND: begin
          access_acknowledge <= 1'b1;
          handshake_state <= HANDSHAKE_HOLD;
        end
        default: begin
          if (!request_seen) begin
            access_acknowledge <= 1'b0;
            handshake_state <= HANDSHAKE_IDLE;
          end
        end
      endcase
    end
  end

  // ADDRESS DECODE
  // The ring side holds address, data and write flag while its request is high, so they are read here unregistered.
  logic [7:0] address_group;
  logic [7:0] address_index;
  logic channel_index_valid;
  logic address_writable;
  logic address_readable;
  logic access_refused;
  logic register_write;

  assign address_group = access_address[15:8];
  assign address_index = access_address[7:0];
  assign channel_index_valid = address_index < CHANNEL_COUNT;
  assign address_writable = channel_index_valid & ((address_group == GROUP_CAPACITY) | (address_group == GROUP_TSID) | (address_group == GROUP_PAT_INTERVAL));
  assign address_readable = address_writable | (channel_index_valid & (address_group == GROUP_COMMITTED)) | ((address_group == GROUP_COUNTS) & (address_index < 8'd16)) | ((address_group == GROUP_STALE) & (address_index < 8'd4));
  assign access_refused = sweep_active | ~address_readable | (access_write & ~address_writable);
  assign register_write = access_event & access_write & ~access_refused;

  // CHANNEL REGISTERS
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic selected;
    logic capacity_clock;
    logic tsid_clock;
    logic pat_interval_clock;
    logic [15:0] capacity_value;
    logic [15:0] tsid_value;
    logic [15:0] pat_interval_value;

    assign selected = register_write & (address_index == channel);

    clock_gate u_capacity_gate (
      .clock       (clk),
      .rst_n       (rst_n),
      .enable      (selected & (address_group == GROUP_CAPACITY)),
      .test_enable (test_enable),
      .gated_clock (capacity_clock)
    );

    clock_gate u_tsid_gate (
      .clock       (clk),
      .rst_n       (rst_n),
      .enable      (selected & (address_group == GROUP_TSID)),
      .test_enable (test_enable),
      .gated_clock (tsid_clock)
    );

    clock_gate u_pat_interval_gate (
      .clock       (clk),
      .rst_n       (rst_n),
      .enable      (selected & (address_group == GROUP_PAT_INTERVAL)),
      .test_enable (test_enable),
      .gated_clock (pat_interval_clock)
    );

    always_ff @(posedge capacity_clock or negedge rst_n) begin
      if (!rst_n) begin
        capacity_value <= '0;
      end else begin
        capacity_value <= access_write_data;
      end
    end

    always_ff @(posedge tsid_clock or negedge rst_n) begin
      if (!rst_n) begin
        tsid_value <= '0;
      end else begin
        tsid_value <= access_write_data;
      end
    end

    always_ff @(posedge pat_interval_clock or negedge rst_n) begin
      if (!rst_n) begin
        pat_interval_value <= '0;
      end else begin
        pat_interval_value <= access_write_data;
      end
    end

    assign capacity[channel] = capacity_value;
    assign tsid[channel] = tsid_value;
    assign pat_interval[channel] = pat_interval_value;
  end

  // COUNTERS
  logic [COUNT_KINDS-1:0][3:0] count_pulse;
  logic [COUNT_KINDS-1:0][3:0][15:0] count;

  assign count_pulse[0] = sync_error;
  assign count_pulse[1] = length_error;
  assign count_pulse[2] = pmt_error;
  assign count_pulse[3] = buffer_drop;
  assign count_pulse[4] = stale_drop;

  for (genvar kind = 0; kind < COUNT_KINDS; kind++) begin : g_kind
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic count_clock;
      logic [15:0] count_value;

      // Saturates at 0xFFFF
      clock_gate u_count_gate (
        .clock       (clk),
        .rst_n       (rst_n),
        .enable      (count_pulse[kind][lane] & ~&count_value),
        .test_enable (test_enable),
        .gated_clock (count_clock)
      );

      always_ff @(posedge count_clock or negedge rst_n) begin
        if (!rst_n) begin
          count_value <= '0;
        end else begin
          count_value <= count_value + 16'd1;
        end
      end

      assign count[kind][lane] = count_value;
    end
  end

  // READ
  // Every register has its own decoded select line, shared by the 16 bits of the AND-OR read.
  // COMMITTED never exceeds a 16-bit capacity, so its bit 16 is always 0 and is not read.
  logic [CHANNELS-1:0]         channel_hit;
  logic [COUNT_KINDS-1:0][3:0] count_hit;
  logic [15:0]                 read_value;

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channel_hit[channel] = address_index == 8'(channel);
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int kind = 0; kind < COUNT_KINDS - 1; kind++) begin
        count_hit[kind][lane] = (address_group == GROUP_COUNTS) & (address_index == 8'(4 * lane + kind));
      end
      count_hit[COUNT_KINDS-1][lane] = (address_group == GROUP_STALE) & (address_index == 8'(lane));
    end

    read_value = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      read_value = read_value | ({16{channel_hit[channel] & (address_group == GROUP_CAPACITY)}} & capacity[channel]);
      read_value = read_value | ({16{channel_hit[channel] & (address_group == GROUP_TSID)}} & tsid[channel]);
      read_value = read_value | ({16{channel_hit[channel] & (address_group == GROUP_PAT_INTERVAL)}} & pat_interval[channel]);
      read_value = read_value | ({16{channel_hit[channel] & (address_group == GROUP_COMMITTED)}} & committed[channel][15:0]);
    end
    for (int kind = 0; kind < COUNT_KINDS; kind++) begin
      for (int lane = 0; lane < 4; lane++) begin
        read_value = read_value | ({16{count_hit[kind][lane]}} & count[kind][lane]);
      end
    end
  end

  // The result has no reset, so that a core reset cannot change it while the ring node takes it
  // behind an acknowledge that it has already seen. It changes only at the next request, which the
  // ring node raises after it has seen the acknowledge fall.
  always_ff @(posedge clk) begin
    if (access_event) begin
      access_error <= access_refused;
      access_read_data <= access_refused ? 16'd0 : read_value;
    end
  end

endmodule
