// ------------------------------------------------------------------
// rbf_delay_engine.sv   Ring of four delay states of one channel
// ------------------------------------------------------------------

module rbf_delay_engine #(
  parameter int DECISION_BITS = 31
) (
  input  logic         clk,
  input  logic [3:0]   copy,
  input  logic         advance,
  input  logic [335:0] held,
  output logic [63:0]  delay,
  output logic         slope
);

  localparam int HELD = 84;
  localparam int WIDE = DECISION_BITS + 1;

  // The ring turns once per sample: positions 0 and 1, then the pipeline
  // and hold positions of the stepper, back to position 0. A line enters
  // the stepper from position 1, line 0 in slot 3 and lines 1, 2 and 3 in
  // slots 0, 1 and 2. In slot 3 line 0 sits in position 1, line 1 in
  // position 0, line 2 in the hold and line 3 in the pipeline position,
  // so the delays are read there with no multiplexer.
  //
  // A pass is advanced on its way from the hold position through
  // positions 0 and 1. The advance flag comes with the pass into
  // position 0 and travels with it as its step flag. A copy loads line 0
  // into position 0, line 1 into the hold, line 2 into the pipeline
  // position and line 3 into position 1, each with its own copy flag.
  logic [15:0]              pipe_delay;
  logic                     hold_step;
  logic [2:0]               hold_move;
  logic [15:0]              hold_delay;
  logic [19:0]              hold_threshold;
  logic [DECISION_BITS-1:0] hold_decision;
  logic [23:0]              hold_difference;
  logic [15:0]              leave_delay;
  logic [19:0]              leave_threshold;

  logic                     second_step;
  logic [15:0]              second_delay;
  logic [19:0]              second_threshold;
  logic [WIDE-1:0]          second_decision;
  logic [23:0]              second_difference;

  // ------------------------------------------------------------------
  // Stepper, pipeline and hold positions
  // ------------------------------------------------------------------

  rbf_delay_step #(
    .DECISION_BITS (DECISION_BITS)
  ) u_step (
    .clk              (clk),
    .enter_step       (second_step),
    .enter_delay      (second_delay),
    .enter_threshold  (second_threshold),
    .enter_decision   (second_decision),
    .enter_difference (second_difference),
    .load_pipe        (copy[0]),
    .pipe_state       (held[2*HELD+:HELD]),
    .load_hold        (copy[1]),
    .hold_state       (held[HELD+:HELD]),
    .pipe_delay       (pipe_delay),
    .hold_step        (hold_step),
    .hold_move        (hold_move),
    .hold_delay       (hold_delay),
    .hold_threshold   (hold_threshold),
    .hold_decision    (hold_decision),
    .hold_difference  (hold_difference),
    .leave_delay      (leave_delay),
    .leave_threshold  (leave_threshold),
    .slope            (slope)
  );

  // ------------------------------------------------------------------
  // Advance, low half
  // ------------------------------------------------------------------

  // The next pass adds D = A - 32*T' - 256 to E, where T' is T after the
  // step that is still being completed. T' is not formed yet, so the
  // step's share of 32*T' goes in as its own operand:
  // D = A + ~(32*T) + 1 - 256 - 512*step - 64*move.
  logic [WIDE-1:0] decision_term;
  logic [WIDE-1:0] difference_term;
  logic [WIDE-1:0] threshold_term;
  logic [WIDE-1:0] step_term;
  logic [WIDE-1:0] partial_sum;
  logic [WIDE-1:0] partial_carry;
  logic [WIDE-1:0] advance_sum;
  logic [WIDE-1:0] advance_carry;
  logic [15:0]     low_half;
  logic            low_carry;

  assign decision_term   = WIDE'(signed'(hold_decision));
  assign difference_term = advance ? WIDE'(signed'(hold_difference)) : '0;
  assign threshold_term  = advance ? ~WIDE'({hold_threshold, 5'd0}) : '0;

  always_comb begin
    if (!advance) begin
      step_term = '0;
    end else if (hold_step) begin
      step_term = -WIDE'(767) - (WIDE'(signed'(hold_move)) <<< 6);
    end else begin
      step_term = -WIDE'(255);
    end
  end

  // Carry-save, two levels
  assign partial_sum   = decision_term ^ difference_term ^ threshold_term;
  assign partial_carry = {(decision_term[WIDE-2:0] & difference_term[WIDE-2:0]) |
                          (decision_term[WIDE-2:0] & threshold_term[WIDE-2:0]) |
                          (difference_term[WIDE-2:0] & threshold_term[WIDE-2:0]), 1'b0};

  assign advance_sum   = partial_sum ^ partial_carry ^ step_term;
  assign advance_carry = {(partial_sum[WIDE-2:0] & partial_carry[WIDE-2:0]) |
                          (partial_sum[WIDE-2:0] & step_term[WIDE-2:0]) |
                          (partial_carry[WIDE-2:0] & step_term[WIDE-2:0]), 1'b0};

  // The low half is resolved here and the high half in the next cycle,
  // with the carry between them registered, to keep a full-width carry
  // chain out of either cycle.
  assign {low_carry, low_half} = 17'(advance_sum[15:0]) + 17'(advance_carry[15:0]);

  // ------------------------------------------------------------------
  // Position 0
  // ------------------------------------------------------------------

  logic        first_step;
  logic [15:0] first_delay;
  logic [19:0] first_threshold;
  logic [15:0] first_low;
  logic        first_carry;
  logic [15:0] first_sum;
  logic [15:0] first_carry_high;
  logic [23:0] first_difference;

  always_ff @(posedge clk) begin
    if (copy[2]) begin
      first_step       <= 1'b0;
      first_delay      <= held[15:0];
      first_threshold  <= held[35:16];
      first_low        <= held[51:36];
      first_carry      <= 1'b0;
      first_sum        <= {{8{held[59]}}, held[59:52]};
      first_carry_high <= '0;
      first_difference <= held[83:60];
    end else begin
      first_step       <= advance;
      first_delay      <= leave_delay;
      first_threshold  <= leave_threshold;
      first_low        <= low_half;
      first_carry      <= low_carry;
      first_sum        <= advance_sum[WIDE-1:16];
      first_carry_high <= advance_carry[WIDE-1:16];
      first_difference <= hold_difference;
    end
  end

  // ------------------------------------------------------------------
  // Advance, high half
  // ------------------------------------------------------------------

  logic [15:0] high_half;
  logic [23:0] difference_next;

  assign high_half       = first_sum + first_carry_high + 16'(first_carry);
  assign difference_next = first_difference + (first_step ? 24'd512 : 24'd0);

  // ------------------------------------------------------------------
  // Position 1
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (copy[3]) begin
      second_step       <= 1'b0;
      second_delay      <= held[3*HELD+:16];
      second_threshold  <= held[3*HELD+16+:20];
      second_decision   <= WIDE'(signed'(held[3*HELD+36+:24]));
      second_difference <= held[3*HELD+60+:24];
    end else begin
      second_step       <= first_step;
      second_delay      <= first_delay;
      second_threshold  <= first_threshold;
      second_decision   <= {high_half, first_low};
      second_difference <= difference_next;
    end
  end

  // Delays as seen in slot 3
  assign delay = {pipe_delay, hold_delay, first_delay, second_delay};

endmodule
