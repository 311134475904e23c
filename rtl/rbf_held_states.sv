// ------------------------------------------------------------------
// rbf_held_states.sv   Held delay states written by the host
// ------------------------------------------------------------------

module rbf_held_states (
  input  logic          clk,
  input  logic          test_enable,
  input  logic          write,
  input  logic [7:0]    index,
  input  logic [23:0]   write_data,
  output logic [31:0]   read_data,
  output logic [5375:0] held_state
);

  localparam int STATES = 64;
  localparam int HELD   = 84;

  logic [15:0] delay_of      [STATES];
  logic [19:0] threshold_of  [STATES];
  logic [23:0] decision_of   [STATES];
  logic [23:0] difference_of [STATES];
  logic [15:0] read_delay;
  logic [19:0] read_threshold;
  logic [23:0] read_decision;
  logic [23:0] read_difference;
  logic [5:0]  state;
  logic [1:0]  field;

  // The index is the bridge's clk_h copy of the address itself. A local
  // copy taken from it would lag one edge and could still hold the
  // previous transfer's address at the access.

  for (genvar s = 0; s < STATES; s++) begin : g_state
    logic        clk_delay;
    logic        clk_threshold;
    logic        clk_decision;
    logic        clk_difference;
    logic [15:0] delay;
    logic [19:0] threshold;
    logic [23:0] decision;
    logic [23:0] difference;

    // Word clocks
    rbf_clock_gate u_gate_delay (
      .clk         (clk),
      .enable      (write && (index == 8'(4*s))),
      .test_enable (test_enable),
      .gated_clk   (clk_delay)
    );

    rbf_clock_gate u_gate_threshold (
      .clk         (clk),
      .enable      (write && (index == 8'(4*s+1))),
      .test_enable (test_enable),
      .gated_clk   (clk_threshold)
    );

    rbf_clock_gate u_gate_decision (
      .clk         (clk),
      .enable      (write && (index == 8'(4*s+2))),
      .test_enable (test_enable),
      .gated_clk   (clk_decision)
    );

    rbf_clock_gate u_gate_difference (
      .clk         (clk),
      .enable      (write && (index == 8'(4*s+3))),
      .test_enable (test_enable),
      .gated_clk   (clk_difference)
    );

    // Fields
    always_ff @(posedge clk_delay) begin
      delay <= write_data[15:0];
    end

    always_ff @(posedge clk_threshold) begin
      threshold <= write_data[19:0];
    end

    always_ff @(posedge clk_decision) begin
      decision <= write_data[23:0];
    end

    always_ff @(posedge clk_difference) begin
      difference <= write_data[23:0];
    end

    assign held_state[HELD*s+:HELD] = {difference, decision, threshold, delay};

    assign delay_of[s]      = delay;
    assign threshold_of[s]  = threshold;
    assign decision_of[s]   = decision;
    assign difference_of[s] = difference;
  end

  // Read words, extended to 32 bits
  assign state = index[7:2];
  assign field = index[1:0];

  assign read_delay      = delay_of[state];
  assign read_threshold  = threshold_of[state];
  assign read_decision   = decision_of[state];
  assign read_difference = difference_of[state];

  always_comb begin
    case (field)
      2'd0:    read_data = 32'(signed'(read_delay));
      2'd1:    read_data = 32'(read_threshold);
      2'd2:    read_data = 32'(signed'(read_decision));
      default: read_data = 32'(signed'(read_difference));
    endcase
  end

endmodule
