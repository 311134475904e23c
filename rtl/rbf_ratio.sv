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
  // Division step
  // ------------------------------------------------------------------

  // One restoring step of 256*|C|/M, with the remainder below M
  function automatic logic [22:0] divide_step(input logic [21:0] remainder, input logic [21:0] divisor);
    logic [22:0] doubled;
    logic [22:0] difference;
    doubled    = {remainder, 1'b0};
    difference = doubled - {1'b0, divisor};
    if (difference[22]) begin
      return {1'b0, doubled[21:0]};
    end
    return {1'b1, difference[21:0]};
  endfunction

  // ------------------------------------------------------------------
  // Stage 1: magnitude of C, limits, quotient bit 7
  // ------------------------------------------------------------------

  logic [21:0] coherent_abs;
  logic [22:0] step_7;

  logic [21:0] remainder_1;
  logic        quotient_1;
  logic        saturate_1;
  logic        zero_1;
  logic [21:0] magnitude_1;
  logic [21:0] coherent_1;

  assign coherent_abs = coherent[21] ? 22'(-coherent) : coherent;
  assign step_7       = divide_step(coherent_abs, magnitude);

  // The steps assume |C| < M. Otherwise the weight saturates, and the
  // quotient bits found alongside are discarded.
  always_ff @(posedge clk) begin
    remainder_1 <= step_7[21:0];
    quotient_1  <= step_7[22];
    saturate_1  <= coherent_abs >= magnitude;
    zero_1      <= magnitude == 22'd0;
    magnitude_1 <= magnitude;
    coherent_1  <= coherent;
  end

  // ------------------------------------------------------------------
  // Stage 2: quotient bits 6 and 5
  // ------------------------------------------------------------------

  logic [22:0] step_6;
  logic [22:0] step_5;

  logic [21:0] remainder_2;
  logic [2:0]  quotient_2;
  logic        saturate_2;
  logic        zero_2;
  logic [21:0] magnitude_2;
  logic [21:0] coherent_2;

  assign step_6 = divide_step(remainder_1, magnitude_1);
  assign step_5 = divide_step(step_6[21:0], magnitude_1);

  always_ff @(posedge clk) begin
    remainder_2 <= step_5[21:0];
    quotient_2  <= {quotient_1, step_6[22], step_5[22]};
    saturate_2  <= saturate_1;
    zero_2      <= zero_1;
    magnitude_2 <= magnitude_1;
    coherent_2  <= coherent_1;
  end

  // ------------------------------------------------------------------
  // Stage 3: quotient bits 4 and 3
  // ------------------------------------------------------------------

  logic [22:0] step_4;
  logic [22:0] step_3;

  logic [21:0] remainder_3;
  logic [4:0]  quotient_3;
  logic        saturate_3;
  logic        zero_3;
  logic [21:0] magnitude_3;
  logic [24:0] magnitude_3x;
  logic [24:0] magnitude_5x;
  logic [24:0] magnitude_7x;
  logic [21:0] coherent_3;

  assign step_4 = divide_step(remainder_2, magnitude_2);
  assign step_3 = divide_step(step_4[21:0], magnitude_2);

  always_ff @(posedge clk) begin
    remainder_3 <= step_3[21:0];
    quotient_3  <= {quotient_2, step_4[22], step_3[22]};
    saturate_3  <= saturate_2;
    zero_3      <= zero_2;
    magnitude_3 <= magnitude_2;
    coherent_3  <= coherent_2;
  end

  // Odd multiples of M for the last three quotient bits
  always_ff @(posedge clk) begin
    magnitude_3x <= 25'(magnitude_2) + 25'({magnitude_2, 1'b0});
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
