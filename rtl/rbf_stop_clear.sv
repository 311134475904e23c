// ------------------------------------------------------------------
// rbf_stop_clear.sv   Asynchronous clear while the divider is stopped
// ------------------------------------------------------------------

module rbf_stop_clear (
  input  logic clk_bf,
  input  logic rst_bf,
  input  logic clocks_stop,
  input  logic test_mode,
  output logic clear
);

  logic stopped;

  // The divided registers are cleared synchronously before the divider
  // stops, but a power-up state can stop it before any divided edge. The
  // clear follows the stop by one clk_bf edge, so that it never cuts a
  // word short, and it ends with rst_bf, one clk_bf period before the
  // first divided edge. Test mode leaves the registers to the scan reset.
  (* keep *)
  always_ff @(posedge clk_bf) begin
    stopped <= clocks_stop;
  end

  assign clear = rst_bf && stopped && !test_mode;

endmodule
