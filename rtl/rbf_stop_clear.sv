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

  logic pulse;

  // The divided registers are cleared synchronously before the divider
  // stops, but a power-up state can stop it before any divided edge. The
  // clear starts one clk_bf edge after the stop, so that it never cuts a
  // word short, and it ends with rst_bf, one clk_bf period before the
  // first divided edge. Test mode leaves the registers to the scan reset.
  // It pulses at every other clk_bf edge while the divider is stopped:
  // a level held from power-up gives the registers no edge, and an
  // event-driven simulation, gate-level sign-off's among them, would
  // leave them at their power-up value.
  (* keep *)
  always_ff @(posedge clk_bf) begin
    pulse <= clocks_stop && !pulse;
  end

  assign clear = rst_bf && pulse && !test_mode;

endmodule
