// Ordered write queue in front of a single-port table macro, with newest-value search.
module lookup_write_queue #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,

  // TAIL
  input  logic                       load,            // write the free tail entry
  input  logic                       push,            // count the tail entry in
  input  logic [7:0]                 push_session,
  input  logic [WIDTH-1:0]           push_data,

  // HEAD
  input  logic                       pop,
  output logic                       empty,
  output logic [7:0]                 head_session,
  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH+1)-1:0] count,

  // SEARCH
  input  logic [7:0]                 search_session,
  output logic                       search_hit,
  output logic [WIDTH-1:0]           search_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][7:0]       entry_session;
  logic [DEPTH-1:0][WIDTH-1:0] entry_data;
  logic [POINTER_BITS-1:0]     head;
  logic [POINTER_BITS-1:0]     tail;

  // ENTRIES
  // The tail entry is free whenever load is raised, so it may be written without a push.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clock;
    logic [7:0]       session;
    logic [WIDTH-1:0] data;

    clock_gate u_entry_gate (
      .clock       (clk),
      .rst_n       (rst_n),
      .enable      (load && (tail == POINTER_BITS'(index))),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        session <= '0;
        data <= '0;
      end else begin
        session <= push_session;
        data <= push_data;
      end
    end

    assign entry_session[index] = session;
    assign entry_data[index] = data;
  end

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
      count <= count + {{($bits(count)-1){1'b0}}, push} - {{($bits(count)-1){1'b0}}, pop};
    end
  end

  assign empty = (count == '0);
  assign head_session = entry_session[head];
  assign head_data = entry_data[head];

  // ENTRY ORDER
  // Occupancy and age order are kept in flops, so a search does not wait on the pointers.
  logic [DEPTH-1:0]            entry_valid;
  logic [DEPTH-1:0][DEPTH-1:0] entry_older;      // bit j of row i: entry j was pushed before entry i

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_older <= '0;
    end else begin
      for (int index = 0; index < DEPTH; index++) begin
        if (push && (tail == POINTER_BITS'(index))) begin
          entry_valid[index] <= 1'b1;
        end else if (pop && (head == POINTER_BITS'(index))) begin
          entry_valid[index] <= 1'b0;
        end

        for (int other = 0; other < DEPTH; other++) begin
          if (push && (tail == POINTER_BITS'(index))) begin
            entry_older[index][other] <= (other != index);
          end else if (push && (tail == POINTER_BITS'(other))) begin
            entry_older[index][other] <= 1'b0;
          end
        end
      end
    end
  end

  // NEWEST MATCH
  logic [DEPTH-1:0] entry_match;
  logic [DEPTH-1:0] entry_newest;

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      entry_match[index] = entry_valid[index] && (entry_session[index] == search_session);
    end

    for (int index = 0; index < DEPTH; index++) begin
      entry_newest[index] = entry_match[index];
      for (int other = 0; other < DEPTH; other++) begin
        if (entry_match[other] && entry_older[other][index]) begin
          entry_newest[index] = 1'b0;
        end
      end
    end

    search_hit = |entry_match;
    search_data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      search_data = search_data | ({WIDTH{entry_newest[index]}} & entry_data[index]);
    end
  end

endmodule
