// ------------------------------------------------------------------
// rbf_interp.sv   Linear interpolator, 1/16 sample
// ------------------------------------------------------------------

module rbf_interp (
  input  logic        clk,
  input  logic [13:0] sample0,
  input  logic [13:0] sample1,
  input  logic [3:0]  fraction,
  input  logic        sample0_enable,
  input  logic        sample1_enable,
  output logic [14:0] value
);

  // Carry-save step of three addends, carry above sum
  function automatic logic [35:0] compress(input logic [17:0] first_in,
                                           input logic [17:0] second_in,
                                           input logic [17:0] third_in);
    logic [17:0] sum;
    logic [17:0] carry;
    sum   = first_in ^ second_in ^ third_in;
    carry = (first_in & second_in) | (first_in & third_in) | (second_in & third_in);
    return {carry[16:0], 1'b0, sum};
  endfunction

  logic [13:0] first;
  logic [13:0] second;
  logic [13:0] term [4];
  logic [35:0] level1;
  logic [35:0] level2;
  logic [35:0] level3;
  logic [17:0] total;

  // Offset binary, s + 8192, so that no operand needs sign extension.
  // A disabled sample is zero, 8192 here.
  assign first  = sample0_enable ? {!sample0[13], sample0[12:0]} : 14'h2000;
  assign second = sample1_enable ? {!sample1[13], sample1[12:0]} : 14'h2000;

  // 16*s0 + f*(s1 - s0) is s0 plus bit i of f choosing s1 or s0 at 2^i
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      term[i] = fraction[i] ? second : first;
    end
  end

  // The sixteen offsets add 2^17, which the top bit takes back
  assign level1 = compress(18'(first), 18'(term[0]), 18'(term[1]) << 1);
  assign level2 = compress(level1[17:0], level1[35:18], 18'(term[2]) << 2);
  assign level3 = compress(level2[17:0], level2[35:18], 18'(term[3]) << 3);
  assign total  = level3[17:0] + level3[35:18] + 18'd4;

  always_ff @(posedge clk) begin
    value <= {!total[17], total[16:3]};
  end

endmodule
