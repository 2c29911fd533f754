// Clock select between the functional clock and a scan clock.
module clock_mux (
  input  logic functional_clock,
  input  logic test_clock,
  input  logic test_mode,
  output logic clock
);

  // A kit mux keeps synthesis from restructuring the clock path
  sg13g2_mux2_2 u_mux (
    .A0 (functional_clock),
    .A1 (test_clock),
    .S  (test_mode),
    .X  (clock)
  );

endmodule
