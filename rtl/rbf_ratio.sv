// ------------------------------------------------------------------
// rbf_ratio.sv   Coherence weight divider, four stages
// ------------------------------------------------------------------

module rbf_ratio (
  input  logic        clk,
  input  logic [21:0] coherent,
  input  logic [21:0] magnitude,
  output logic [7:0]  weight,
  output logic [21:0] coherent_out
);

  // ------------------------------------------------------------------
  // Division steps
  // ------------------------------------------------------------------

  // Carry-save step of three addends, carry above sum
  function automatic logic [47:0] compress(input logic [23:0] first_in,
                                           input logic [23:0] second_in,
                                           input logic [23:0] third_in);
    logic [23:0] sum;
    logic [23:0] carry;
    sum   = first_in ^ second_in ^ third_in;
    carry = (first_in & second_in) | (first_in & third_in) | (second_in & third_in);
    return {carry[22:0], 1'b0, sum};
  endfunction

  // Two restoring steps of 256*|C|/M at once, from three compares side by
  // side. With R below M this is floor(4R/M) and its remainder.
  function automatic logic [23:0] divide_pair(input logic [21:0] remainder,
                                              input logic [21:0] divisor,
                                              input logic [23:0] divisor_3x);
    logic [24:0] scaled;
    logic [24:0] minus_1x;
    logic [24:0] minus_2x;
    logic [24:0] minus_3x;
    scaled   = {1'b0, remainder, 2'b00};
    minus_1x = scaled - 25'(divisor);
    minus_2x = scaled - 25'({divisor, 1'b0});
    minus_3x = scaled - 25'(divisor_3x);
    if (!minus_3x[24]) begin
      return {2'd3, minus_3x[21:0]};
    end
    if (!minus_2x[24]) begin
      return {2'd2, minus_2x[21:0]};
    end
    if (!minus_1x[24]) begin
      return {2'd1, minus_1x[21:0]};
    end
    return {2'd0, scaled[21:0]};
  endfunction

  // ------------------------------------------------------------------
  // Stage 1: quotient bit 7
  // ------------------------------------------------------------------

  logic [23:0] twice;
  logic [23:0] twice_abs;
  logic [23:0] positive_step;
  logic [47:0] negative_terms;
  logic [23:0] negative_step;
  logic [23:0] step_7;

  logic [21:0] remainder_1;
  logic        quotient_1;
  logic        zero_1;
  logic [21:0] magnitude_1;
  logic [23:0] magnitude_1x3;
  logic [21:0] coherent_1;

  // 2|C| - M is formed for both signs of C side by side, the negative one
  // as ~2C + ~M + 2 in carry-save form, so that no negation of C lies
  // ahead of the subtraction.
  assign twice          = {coherent[21], coherent, 1'b0};
  assign twice_abs      = coherent[21] ? 24'(-twice) : twice;
  assign positive_step  = twice - 24'(magnitude);
  assign negative_terms = compress(~twice, ~24'(magnitude), 24'd2);
  assign negative_step  = negative_terms[23:0] + negative_terms[47:24];
  assign step_7         = coherent[21] ? negative_step : positive_step;

  // The steps assume |C| < M. Otherwise the weight saturates, and the
  // quotient bits found alongside are discarded.
  always_ff @(posedge clk) begin
    remainder_1 <= step_7[23] ? twice_abs[21:0] : step_7[21:0];
    quotient_1  <= !step_7[23];
    zero_1      <= magnitude == 22'd0;
    magnitude_1 <= magnitude;
    coherent_1  <= coherent;
  end

  always_ff @(posedge clk) begin
    magnitude_1x3 <= 24'(magnitude) + 24'({magnitude, 1'b0});
  end

  // ------------------------------------------------------------------
  // Stage 2: quotient bits 6 and 5
  // ------------------------------------------------------------------

  logic [23:0] step_65;

  logic [21:0] remainder_2;
  logic [2:0]  quotient_2;
  logic        saturate_2;
  logic        zero_2;
  logic [21:0] magnitude_2;
  logic [23:0] magnitude_2x3;
  logic [21:0] coherent_2;

  assign step_65 = divide_pair(remainder_1, magnitude_1, magnitude_1x3);

  // |C| >= M exactly when the first remainder is at least M, which is
  // cheaper to find here than from |C| in stage 1

  always_ff @(posedge clk) begin
    remainder_2   <= step_65[21:0];
    quotient_2    <= {quotient_1, step_65[23:22]};
    saturate_2    <= remainder_1 >= magnitude_1;
    zero_2        <= zero_1;
    magnitude_2   <= magnitude_1;
    magnitude_2x3 <= magnitude_1x3;
    coherent_2    <= coherent_1;
  end

  // ------------------------------------------------------------------
  // Stage 3: quotient bits 4 and 3
  // ------------------------------------------------------------------

  logic [23:0] step_43;

  logic [21:0] remainder_3;
  logic [4:0]  quotient_3;
  logic        saturate_3;
  logic        zero_3;
  logic [21:0] magnitude_3;
  logic [24:0] magnitude_3x;
  logic [24:0] magnitude_5x;
  logic [24:0] magnitude_7x;
  logic [21:0] coherent_3;

  assign step_43 = divide_pair(remainder_2, magnitude_2, magnitude_2x3);

  always_ff @(posedge clk) begin
    remainder_3 <= step_43[21:0];
    quotient_3  <= {quotient_2, step_43[23:22]};
    saturate_3  <= saturate_2;
    zero_3      <= zero_2;
    magnitude_3 <= magnitude_2;
    coherent_3  <= coherent_2;
  end

  // Odd multiples of M for the last three quotient bits
  always_ff @(posedge clk) begin
    magnitude_3x <= 25'(magnitude_2x3);
    magnitude_5x <= 25'(magnitude_2) + 25'({magnitude_2, 2'b0});
    magnitude_7x <= 25'({magnitude_2, 3'b0}) - 25'(magnitude_2);
  end

  // ------------------------------------------------------------------
  // Stage 4: quotient bits 2 to 0, weight
  // ------------------------------------------------------------------

  // With R below M, the last three restoring steps give floor(8R/M). It
  // is found from seven compares against the multiples of M side by
  // side, so the stage holds one carry chain instead of three.
  logic [24:0] scaled;
  logic [7:1]  above;
  logic [2:0]  low_bits;
  logic [7:0]  quotient;

  assign scaled   = {remainder_3, 3'b000};
  assign above[1] = scaled >= 25'(magnitude_3);
  assign above[2] = scaled >= 25'({magnitude_3, 1'b0});
  assign above[3] = scaled >= magnitude_3x;
  assign above[4] = scaled >= 25'({magnitude_3, 2'b00});
  assign above[5] = scaled >= magnitude_5x;
  assign above[6] = scaled >= {magnitude_3x[23:0], 1'b0};
  assign above[7] = scaled >= magnitude_7x;

  assign low_bits[2] = above[4];
  assign low_bits[1] = above[6] || (above[2] && !above[4]);
  assign low_bits[0] = above[7] || (above[5] && !above[6]) || (above[3] && !above[4]) || (above[1] && !above[2]);
  assign quotient    = {quotient_3, low_bits};

  always_ff @(posedge clk) begin
    if (zero_3) begin
      weight <= 8'd0;
    end else if (saturate_3) begin
      weight <= 8'd255;
    end else begin
      weight <= quotient;
    end
    coherent_out <= coherent_3;
  end

endmodule
