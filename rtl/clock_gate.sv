// Latch-based clock gate with a scan-enable override.
module clock_gate (
  input  logic clock,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  logic gate_open;

  // The gate stays open in reset, so that the registers behind it see a clock edge while their
  // reset is low. A two-state simulation that starts in reset gives an asynchronous reset no edge,
  // and gated registers would keep their start values.
  assign gate_open = enable | ~rst_n;

  sg13g2_slgcp_1 u_gate (
    .CLK  (clock),
    .GATE (gate_open),
    .SCE  (test_enable),
    .GCLK (gated_clock)
  );

endmodule
