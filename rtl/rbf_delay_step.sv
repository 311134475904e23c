// ------------------------------------------------------------------
// rbf_delay_step.sv   Pipelined output step of delay states
// ------------------------------------------------------------------

module rbf_delay_step #(
  parameter int DECISION_BITS = 31
) (
  input  logic                     clk,

  // Entering from ring position 1, E already advanced
  input  logic                     enter_step,
  input  logic [15:0]              enter_delay,
  input  logic [19:0]              enter_threshold,
  input  logic [DECISION_BITS:0]   enter_decision,
  input  logic [23:0]              enter_difference,

  // Copy into the pipeline and hold positions
  input  logic                     load_pipe,
  input  logic [83:0]              pipe_state,
  input  logic                     load_hold,
  input  logic [83:0]              hold_state,

  output logic [15:0]              pipe_delay,
  output logic                     hold_step,
  output logic [2:0]               hold_move,
  output logic [15:0]              hold_delay,
  output logic [19:0]              hold_threshold,
  output logic [DECISION_BITS-1:0] hold_decision,
  output logic [23:0]              hold_difference,
  output logic [15:0]              leave_delay,
  output logic [19:0]              leave_threshold,
  output logic                     slope
);

  // E is kept in DECISION_BITS (31) bits. A settled E lies between 4 - 4T
  // and 0, above -2^22, but lines steered by 30 degrees or more from a start
  // depth of 10 mm or less drift to about 2^29 while the slope flag is
  // raised, and 31 bits let them recover the nearest quantum afterwards.
  // One extra bit carries every intermediate value of a step.
  localparam int WIDE = DECISION_BITS + 1;

  // ------------------------------------------------------------------
  // Stage 1: direction and low halves
  // ------------------------------------------------------------------

  // One move gives E + 4*offset and two moves E + 8*(offset - 1), with
  // offset -(T1 + 1) rising and T1 - 1 falling, T1 = T + 16. Both sums
  // and the test after two falling moves are split at bit 16, and only
  // the low halves and their carries are formed here.
  logic        rising;
  logic [21:0] threshold_wide;
  logic [21:0] offset;
  logic [21:0] offset_twice;
  logic [21:0] beyond_offset;
  logic [15:0] once_low;
  logic        once_carry;
  logic [15:0] twice_low;
  logic        twice_carry;
  logic        beyond_carry;

  assign rising = enter_step && !enter_decision[WIDE-1] && (enter_decision != '0);

  assign threshold_wide = 22'(enter_threshold);
  assign offset         = rising ? ~(threshold_wide + 22'd16) : threshold_wide + 22'd15;
  assign offset_twice   = rising ? ~(threshold_wide + 22'd17) : threshold_wide + 22'd14;

  // After two falling moves the test is E + 4*T - 4 < 0 once more, with
  // T = T1 - 4. In terms of the E entering here that is
  // E/4 + 3*T + 39 < 0, formed in 30 bits.
  assign beyond_offset = threshold_wide + {threshold_wide[20:0], 1'b0} + 22'd39;

  assign {once_carry, once_low}   = 17'(enter_decision[15:0]) + 17'({offset[13:0], 2'd0});
  assign {twice_carry, twice_low} = 17'(enter_decision[15:0]) + 17'({offset_twice[12:0], 3'd0});

  /* verilator lint_off UNUSEDSIGNAL */
  // Only the carry of the low half is needed
  logic [15:0] beyond_low;
  /* verilator lint_on UNUSEDSIGNAL */

  assign {beyond_carry, beyond_low} = 17'(enter_decision[17:2]) + 17'(beyond_offset[15:0]);

  // ------------------------------------------------------------------
  // Pipeline position
  // ------------------------------------------------------------------

  // A copied state enters with step and rising low, so the sums taken
  // beside it are never used.
  logic                   pipe_step;
  logic                   pipe_rising;
  logic [19:0]            pipe_threshold;
  logic [WIDE-1:0]        pipe_decision;
  logic [23:0]            pipe_difference;
  logic [15:0]            pipe_once_low;
  logic                   pipe_once_carry;
  logic [7:0]             pipe_offset;
  logic [15:0]            pipe_twice_low;
  logic                   pipe_twice_carry;
  logic [8:0]             pipe_offset_twice;
  logic                   pipe_beyond_carry;
  logic [5:0]             pipe_beyond_offset;

  always_ff @(posedge clk) begin
    if (load_pipe) begin
      pipe_step       <= 1'b0;
      pipe_rising     <= 1'b0;
      pipe_delay      <= pipe_state[15:0];
      pipe_threshold  <= pipe_state[35:16];
      pipe_decision   <= WIDE'(signed'(pipe_state[59:36]));
      pipe_difference <= pipe_state[83:60];
    end else begin
      pipe_step       <= enter_step;
      pipe_rising     <= rising;
      pipe_delay      <= enter_delay;
      pipe_threshold  <= enter_threshold;
      pipe_decision   <= enter_decision;
      pipe_difference <= enter_difference;
    end
  end

  always_ff @(posedge clk) begin
    pipe_once_low      <= once_low;
    pipe_once_carry    <= once_carry;
    pipe_offset        <= offset[21:14];
    pipe_twice_low     <= twice_low;
    pipe_twice_carry   <= twice_carry;
    pipe_offset_twice  <= offset_twice[21:13];
    pipe_beyond_carry  <= beyond_carry;
    pipe_beyond_offset <= beyond_offset[21:16];
  end

  // ------------------------------------------------------------------
  // Stage 2: high halves and quantum decisions
  // ------------------------------------------------------------------

  logic [15:0]              once_high;
  logic [15:0]              twice_high;
  logic [WIDE-1:0]          once;
  logic [WIDE-1:0]          twice;
  logic                     once_positive;
  logic                     twice_positive;
  logic                     up_once;
  logic                     up_twice;
  logic                     down_once;
  logic                     down_twice;
  logic                     slope_next;
  logic [DECISION_BITS-1:0] decision_next;
  logic [2:0]               move;

  /* verilator lint_off UNUSEDSIGNAL */
  // Only the sign of the test is needed
  logic [13:0] beyond_high;
  /* verilator lint_on UNUSEDSIGNAL */

  assign once_high   = pipe_decision[WIDE-1:16] + {{8{pipe_offset[7]}}, pipe_offset} + 16'(pipe_once_carry);
  assign twice_high  = pipe_decision[WIDE-1:16] + {{7{pipe_offset_twice[8]}}, pipe_offset_twice} + 16'(pipe_twice_carry);
  assign beyond_high = pipe_decision[WIDE-1:18] + 14'(pipe_beyond_offset) + 14'(pipe_beyond_carry);

  assign once  = {once_high, pipe_once_low};
  assign twice = {twice_high, pipe_twice_low};

  assign once_positive  = !once[WIDE-1] && (once != '0);
  assign twice_positive = !twice[WIDE-1] && (twice != '0);

  assign up_once    = pipe_rising;
  assign up_twice   = pipe_rising && once_positive;
  assign down_once  = pipe_step && !pipe_rising && once[WIDE-1];
  assign down_twice = down_once && twice[WIDE-1];

  assign slope_next = (up_twice && twice_positive) || (down_twice && beyond_high[13]);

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
  logic hold_slope;

  always_ff @(posedge clk) begin
    if (load_hold) begin
      hold_step       <= 1'b0;
      hold_slope      <= 1'b0;
      hold_move       <= 3'd0;
      hold_delay      <= hold_state[15:0];
      hold_threshold  <= hold_state[35:16];
      hold_decision   <= DECISION_BITS'(signed'(hold_state[59:36]));
      hold_difference <= hold_state[83:60];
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

  assign slope           = hold_slope;
  assign leave_threshold = hold_threshold + threshold_add;
  assign leave_delay     = hold_delay + {{13{hold_move[2]}}, hold_move};

endmodule
