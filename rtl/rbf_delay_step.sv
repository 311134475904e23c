// ------------------------------------------------------------------
// rbf_delay_step.sv   Pipelined output step of delay states
// ------------------------------------------------------------------

module rbf_delay_step #(
  parameter int DECISION_BITS = 31
) (
  input  logic                     clk,

  // Advance, from ring position 0 into position 1
  input  logic                     advance,
  input  logic [19:0]              ahead_threshold,
  input  logic [DECISION_BITS-1:0] ahead_decision,
  input  logic [23:0]              ahead_difference,
  output logic [DECISION_BITS:0]   advanced_decision,
  output logic [23:0]              advanced_difference,

  // Decisions, from ring position 1 back to position 0
  input  logic                     step,
  input  logic [15:0]              enter_delay,
  input  logic [19:0]              enter_threshold,
  input  logic [DECISION_BITS:0]   enter_decision,
  input  logic [23:0]              enter_difference,
  input  logic                     load,
  input  logic [15:0]              load_delay,
  input  logic [19:0]              load_threshold,
  input  logic [DECISION_BITS-1:0] load_decision,
  input  logic [23:0]              load_difference,
  output logic [15:0]              pipe_delay,
  output logic [15:0]              hold_delay,
  output logic [15:0]              leave_delay,
  output logic [19:0]              leave_threshold,
  output logic [DECISION_BITS-1:0] leave_decision,
  output logic [23:0]              leave_difference,
  output logic                     slope
);

  // E is kept in DECISION_BITS (31) bits. A settled E lies between 4 - 4T
  // and 0, above -2^22, but lines steered by 30 degrees or more from a start
  // depth of 10 mm or less drift to about 2^29 while the slope flag is
  // raised, and 31 bits let them recover the nearest quantum afterwards.
  // One extra bit carries every intermediate value of a step.
  localparam int WIDE = DECISION_BITS + 1;

  // ------------------------------------------------------------------
  // Quadratic advance
  // ------------------------------------------------------------------

  // The advance of E and A for the next pass is made one position ahead
  // of the stepper, with the step flag of that pass, and position 1
  // holds the advanced E in WIDE bits.
  logic signed [WIDE-1:0] decision_wide;
  logic signed [WIDE-1:0] difference_term;
  logic signed [WIDE-1:0] threshold_term;

  assign decision_wide   = WIDE'(signed'(ahead_decision));
  assign difference_term = advance ? WIDE'(signed'(ahead_difference)) : '0;
  assign threshold_term  = advance ? signed'(WIDE'({ahead_threshold, 5'd0})) : '0;

  assign advanced_decision   = decision_wide + difference_term - threshold_term - (advance ? WIDE'(256) : '0);
  assign advanced_difference = ahead_difference + (advance ? 24'd512 : 24'd0);

  // ------------------------------------------------------------------
  // Stage 1: direction and offset
  // ------------------------------------------------------------------

  logic                   rising;
  logic signed [21:0]     offset;

  // A pass that does not step leaves rising low, so the decisions below
  // see no move and the state goes through unchanged.
  assign rising = step && !enter_decision[WIDE-1] && (enter_decision != '0);

  // Quantum offset for T1 = T + 16. One move gives E + 4*offset, two
  // moves E + 8*offset - 8, with offset -(T1 + 1) rising and T1 - 1
  // falling.
  assign offset = rising ? ~(22'(enter_threshold) + 22'd16) : 22'(enter_threshold) + 22'd15;

  // ------------------------------------------------------------------
  // Pipeline position
  // ------------------------------------------------------------------

  // T goes through unchanged, and stage 3 adds the step and the moves
  logic                   pipe_step;
  logic                   pipe_rising;
  logic [19:0]            pipe_threshold;
  logic signed [WIDE-1:0] pipe_decision;
  logic [23:0]            pipe_difference;
  logic signed [21:0]     pipe_offset;

  always_ff @(posedge clk) begin
    pipe_step       <= step;
    pipe_rising     <= rising;
    pipe_delay      <= enter_delay;
    pipe_threshold  <= enter_threshold;
    pipe_decision   <= enter_decision;
    pipe_difference <= enter_difference;
    pipe_offset     <= offset;
  end

  // ------------------------------------------------------------------
  // Stage 2: quantum decisions
  // ------------------------------------------------------------------

  logic signed [WIDE-1:0]   once;
  logic signed [WIDE-1:0]   twice;
  logic signed [WIDE-3:0]   beyond;
  logic                     once_positive;
  logic                     twice_positive;
  logic                     up_once;
  logic                     up_twice;
  logic                     down_once;
  logic                     down_twice;
  logic                     slope_next;
  logic [DECISION_BITS-1:0] decision_next;
  logic [2:0]               move;

  assign once  = pipe_decision + (WIDE'(pipe_offset) <<< 2);
  assign twice = pipe_decision + (WIDE'(pipe_offset) <<< 3) - WIDE'(8);

  // After two falling moves the test is E + 4*T - 4 < 0 once more, with
  // T = T1 - 4, which is twice/4 + T1 - 5 < 0.
  assign beyond = (WIDE-2)'(twice >>> 2) + (WIDE-2)'(pipe_offset) - (WIDE-2)'(4);

  assign once_positive  = !once[WIDE-1] && (once != '0);
  assign twice_positive = !twice[WIDE-1] && (twice != '0);

  assign up_once    = pipe_rising;
  assign up_twice   = pipe_rising && once_positive;
  assign down_once  = pipe_step && !pipe_rising && once[WIDE-1];
  assign down_twice = down_once && twice[WIDE-1];

  assign slope_next = (up_twice && twice_positive) || (down_twice && beyond[WIDE-3]);

  always_comb begin
    if (up_twice || down_twice) begin
      decision_next = twice[DECISION_BITS-1:0];
    end else if (up_once || down_once) begin
      decision_next = once[DECISION_BITS-1:0];
    end else begin
      decision_next = pipe_decision[DECISION_BITS-1:0];
    end
  end

  // Moves of q, two's complement
  always_comb begin
    if (up_twice) begin
      move = 3'd2;
    end else if (up_once) begin
      move = 3'd1;
    end else if (down_twice) begin
      move = 3'b110;
    end else if (down_once) begin
      move = 3'b111;
    end else begin
      move = 3'd0;
    end
  end

  // ------------------------------------------------------------------
  // Hold position
  // ------------------------------------------------------------------

  // q and T are updated one stage later, so that the adders stay out of
  // the decision path. The position takes a held state on a copy.
  logic                     hold_step;
  logic                     hold_slope;
  logic [2:0]               hold_move;
  logic [19:0]              hold_threshold;
  logic [DECISION_BITS-1:0] hold_decision;
  logic [23:0]              hold_difference;

  always_ff @(posedge clk) begin
    if (load) begin
      hold_step       <= 1'b0;
      hold_slope      <= 1'b0;
      hold_move       <= 3'd0;
      hold_delay      <= load_delay;
      hold_threshold  <= load_threshold;
      hold_decision   <= load_decision;
      hold_difference <= load_difference;
    end else begin
      hold_step       <= pipe_step;
      hold_slope      <= slope_next;
      hold_move       <= move;
      hold_delay      <= pipe_delay;
      hold_threshold  <= pipe_threshold;
      hold_decision   <= decision_next;
      hold_difference <= pipe_difference;
    end
  end

  // ------------------------------------------------------------------
  // Stage 3: q and T
  // ------------------------------------------------------------------

  // A step adds 16 to T and each move 2 more or less, so the addend is
  // never negative and needs no sign extension.
  logic [4:0]  step_add;
  logic [19:0] threshold_add;

  assign step_add      = 5'd16 + {hold_move[2], hold_move, 1'b0};
  assign threshold_add = hold_step ? 20'(step_add) : 20'd0;

  assign slope            = hold_slope;
  assign leave_threshold  = hold_threshold + threshold_add;
  assign leave_delay      = hold_delay + {{13{hold_move[2]}}, hold_move};
  assign leave_decision   = hold_decision;
  assign leave_difference = hold_difference;

endmodule
