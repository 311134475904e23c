// ------------------------------------------------------------------
// rbf_delay_engine.sv   Ring of four delay states of one channel
// ------------------------------------------------------------------

module rbf_delay_engine #(
  parameter int DECISION_BITS = 31
) (
  input  logic         clk,
  input  logic [3:0]   copy,
  input  logic         advance,
  input  logic         step,
  input  logic [335:0] held,
  output logic [63:0]  delay,
  output logic         slope
);

  localparam int HELD = 84;

  // The ring turns once per sample: positions 0 and 1, then the pipeline
  // and hold positions of the stepper, back to position 0. A line enters
  // the stepper from position 1, line 0 in slot 3 and lines 1, 2 and 3 in
  // slots 0, 1 and 2. In slot 3 line 0 sits in position 1, line 1 in
  // position 0, line 2 in the hold and line 3 in the pipeline position,
  // so the delays are read there with no multiplexer. Position 1 holds E
  // and A already advanced for the next pass. Each position has its own
  // copy of the copy flag.
  logic [15:0]              position_delay      [2];
  logic [19:0]              position_threshold  [2];
  logic [DECISION_BITS-1:0] position_decision;
  logic [DECISION_BITS:0]   position_advanced;
  logic [23:0]              position_difference [2];

  logic [DECISION_BITS:0]   advanced_decision;
  logic [23:0]              advanced_difference;
  logic [15:0]              enter_delay;
  logic [19:0]              enter_threshold;
  logic [DECISION_BITS:0]   enter_decision;
  logic [23:0]              enter_difference;
  logic [15:0]              pipe_delay;
  logic [15:0]              hold_delay;
  logic [15:0]              leave_delay;
  logic [19:0]              leave_threshold;
  logic [DECISION_BITS-1:0] leave_decision;
  logic [23:0]              leave_difference;

  // Stepper
  // The copy enters line 2 through the stepper as a pass and loads line 1
  // into the hold position.
  always_comb begin
    if (copy[0]) begin
      enter_delay      = held[2*HELD+:16];
      enter_threshold  = held[2*HELD+16+:20];
      enter_decision   = (DECISION_BITS+1)'(signed'(held[2*HELD+36+:24]));
      enter_difference = held[2*HELD+60+:24];
    end else begin
      enter_delay      = position_delay[1];
      enter_threshold  = position_threshold[1];
      enter_decision   = position_advanced;
      enter_difference = position_difference[1];
    end
  end

  rbf_delay_step #(
    .DECISION_BITS (DECISION_BITS)
  ) u_step (
    .clk                 (clk),
    .advance             (advance),
    .ahead_threshold     (position_threshold[0]),
    .ahead_decision      (position_decision),
    .ahead_difference    (position_difference[0]),
    .advanced_decision   (advanced_decision),
    .advanced_difference (advanced_difference),
    .step                (step && !copy[0]),
    .enter_delay         (enter_delay),
    .enter_threshold     (enter_threshold),
    .enter_decision      (enter_decision),
    .enter_difference    (enter_difference),
    .load                (copy[1]),
    .load_delay          (held[HELD+:16]),
    .load_threshold      (held[HELD+16+:20]),
    .load_decision       (DECISION_BITS'(signed'(held[HELD+36+:24]))),
    .load_difference     (held[HELD+60+:24]),
    .pipe_delay          (pipe_delay),
    .hold_delay          (hold_delay),
    .leave_delay         (leave_delay),
    .leave_threshold     (leave_threshold),
    .leave_decision      (leave_decision),
    .leave_difference    (leave_difference),
    .slope               (slope)
  );

  // Ring positions
  always_ff @(posedge clk) begin
    if (copy[2]) begin
      position_delay[0]      <= held[15:0];
      position_threshold[0]  <= held[35:16];
      position_decision      <= DECISION_BITS'(signed'(held[59:36]));
      position_difference[0] <= held[83:60];
    end else begin
      position_delay[0]      <= leave_delay;
      position_threshold[0]  <= leave_threshold;
      position_decision      <= leave_decision;
      position_difference[0] <= leave_difference;
    end
  end

  always_ff @(posedge clk) begin
    if (copy[3]) begin
      position_delay[1]      <= held[3*HELD+:16];
      position_threshold[1]  <= held[3*HELD+16+:20];
      position_advanced      <= (DECISION_BITS+1)'(signed'(held[3*HELD+36+:24]));
      position_difference[1] <= held[3*HELD+60+:24];
    end else begin
      position_delay[1]      <= position_delay[0];
      position_threshold[1]  <= position_threshold[0];
      position_advanced      <= advanced_decision;
      position_difference[1] <= advanced_difference;
    end
  end

  // Delays as seen in slot 3
  assign delay = {pipe_delay, hold_delay, position_delay[0], position_delay[1]};

endmodule
