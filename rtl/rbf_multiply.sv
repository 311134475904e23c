// ------------------------------------------------------------------
// rbf_multiply.sv   Beam sample from sum and weight
// ------------------------------------------------------------------

module rbf_multiply (
  input  logic signed [21:0] coherent,
  input  logic        [7:0]  weight,
  output logic signed [15:0] beam
);

  // Carry-save step of three rows, carry above sum
  function automatic logic [59:0] compress(input logic [29:0] first_in,
                                           input logic [29:0] second_in,
                                           input logic [29:0] third_in);
    logic [29:0] sum;
    logic [29:0] carry;
    sum   = first_in ^ second_in ^ third_in;
    carry = (first_in & second_in) | (first_in & third_in) | (second_in & third_in);
    return {carry[28:0], 1'b0, sum};
  endfunction

  logic [21:0] offset_coherent;
  logic [29:0] row [9];
  logic [59:0] level1 [3];
  logic [59:0] level2 [2];
  logic [59:0] level3;
  logic [59:0] level4;
  logic [29:0] product;

  // C * w is formed as (C + 2^21) * w - 2^21 * w, so that the partial
  // products need no sign extension. |C| * 255 stays below 2^29, so 30
  // bits hold the product and 16 bits every rounded result.
  assign offset_coherent = {!coherent[21], coherent[20:0]};

  // Eight partial products, and a row with -2^21 * w and the rounding
  // constant, which fits in a bit that row leaves free
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      row[i] = weight[i] ? 30'(offset_coherent) << i : 30'd0;
    end
    row[8] = {9'(9'd0 - {1'b0, weight}), 21'd8192};
  end

  // Nine rows to two in four carry-save levels, then one carry chain
  assign level1[0] = compress(row[0], row[1], row[2]);
  assign level1[1] = compress(row[3], row[4], row[5]);
  assign level1[2] = compress(row[6], row[7], row[8]);
  assign level2[0] = compress(level1[0][29:0], level1[0][59:30], level1[1][29:0]);
  assign level2[1] = compress(level1[1][59:30], level1[2][29:0], level1[2][59:30]);
  assign level3    = compress(level2[0][29:0], level2[0][59:30], level2[1][29:0]);
  assign level4    = compress(level3[29:0], level3[59:30], level2[1][59:30]);
  assign product   = level4[29:0] + level4[59:30];
  assign beam      = 16'(product >> 14);

endmodule
