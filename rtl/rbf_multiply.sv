// ------------------------------------------------------------------
// rbf_multiply.sv   Beam sample from sum and weight
// ------------------------------------------------------------------

module rbf_multiply (
  input  logic signed [21:0] coherent,
  input  logic        [7:0]  weight,
  output logic signed [15:0] beam
);

  logic [21:0] offset_coherent;
  logic [29:0] product;

  // C * w is formed as (C + 2^21) * w - 2^21 * w, so that the partial
  // products need no sign extension. |C| * 255 stays below 2^29, so 30
  // bits hold the product and 16 bits every rounded result.
  assign offset_coherent = {!coherent[21], coherent[20:0]};
  assign product         = 30'(offset_coherent) * 30'(weight) - (30'(weight) << 21) + 30'd8192;
  assign beam            = 16'(product >> 14);

endmodule
