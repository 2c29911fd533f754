// Reset synchronizer: asynchronous assertion, release on the clock.
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic synced;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      meta <= 1'b0;
      synced <= 1'b0;
    end else begin
      meta <= 1'b1;
      synced <= meta;
    end
  end

  // In test mode the tester drives reset directly, so the synchronizer is bypassed
  sg13g2_mux2_2 u_bypass (
    .A0 (synced),
    .A1 (async_rst_n),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
