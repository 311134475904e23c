// ------------------------------------------------------------------
// rbf_weight.sv   Coherence weighting and beam output
// ------------------------------------------------------------------

module rbf_weight (
  input  logic        clk_bf,
  input  logic        clk_h_free,
  input  logic        clk_h_chain,
  input  logic        rst_h,
  input  logic        rst_bf_n,
  input  logic        clocks_stop,
  input  logic        test_enable,
  input  logic        test_mode,

  input  logic        last,
  input  logic [87:0] e_sum,
  input  logic        e_valid,

  output logic [47:0] b_data_o,
  output logic        b_valid_o,
  output logic        b_phase_o,
  output logic        weight_busy
);

  logic       rst_bf;
  logic [1:0] slot;
  logic       h_second_next;
  logic       h_second;
  logic       clear;
  logic       clear_stopped;

  // ------------------------------------------------------------------
  // Local reset, slot and phase
  // ------------------------------------------------------------------

  rbf_region_clock u_region (
    .clk_free    (clk_bf),
    .rst_bf_n    (rst_bf_n),
    .clocks_stop (clocks_stop),
    .rst         (rst_bf),
    .slot        (slot)
  );

  // Changes only between clk_h edges, as in the chain
  (* keep *)
  always_ff @(posedge clk_bf) begin
    h_second_next <= !slot[1];
  end

  (* keep *)
  always_ff @(posedge clk_h_free) begin
    h_second <= h_second_next;
  end

  rbf_stop_clear u_stop_clear (
    .clk_bf      (clk_bf),
    .rst_bf      (rst_bf),
    .clocks_stop (clocks_stop),
    .test_mode   (test_mode),
    .clear       (clear_stopped)
  );

  assign clear = rst_h || rst_bf;

  // ------------------------------------------------------------------
  // Valid pipeline
  // ------------------------------------------------------------------

  logic [2:0] ratio_valid;
  logic       b_valid_q;

  always_ff @(posedge clk_h_chain or posedge clear_stopped) begin
    if (clear_stopped) begin
      ratio_valid <= 3'd0;
      b_valid_q   <= 1'b0;
    end else if (clear) begin
      ratio_valid <= 3'd0;
      b_valid_q   <= 1'b0;
    end else begin
      ratio_valid <= {ratio_valid[1:0], e_valid && last};
      b_valid_q   <= ratio_valid[2];
    end
  end

  assign weight_busy = |ratio_valid || b_valid_q;

  // ------------------------------------------------------------------
  // Divider and multiplier, shared by the two lines
  // ------------------------------------------------------------------
  // They run on clk_bf, the lower line at the edge between clk_h edges
  // and the upper line at the clk_h edge after, when the East register
  // still holds the same word. The gate opens for the seven clk_bf edges
  // that a valid word needs.

  logic        clk_divide;
  logic        clk_lower;
  logic        clk_handoff;
  logic        divide_enable;
  logic        upper;
  logic        line_upper;
  logic [21:0] coherent_in;
  logic [21:0] magnitude_in;
  logic [7:0]  weight;
  logic [21:0] coherent;
  logic [15:0] beam;
  logic [23:0] beam_line;
  logic [23:0] lower_beam;
  logic [47:0] handoff;

  assign divide_enable = (e_valid && last) || (|ratio_valid);
  assign upper         = slot[0];

  // A copy of slot[0] selects the divider's input line, so that the 44
  // multiplexer selects do not load the slot counter. keep stops
  // synthesis from merging it with slot[0].
  (* keep *)
  always_ff @(posedge clk_bf) begin
    line_upper <= clocks_stop || !slot[0];
  end

  rbf_clock_gate u_gate_divide (
    .clk         (clk_bf),
    .enable      (divide_enable),
    .test_enable (test_enable),
    .gated_clk   (clk_divide)
  );

  rbf_clock_gate u_gate_lower (
    .clk         (clk_bf),
    .enable      (divide_enable && upper),
    .test_enable (test_enable),
    .gated_clk   (clk_lower)
  );

  rbf_clock_gate u_gate_handoff (
    .clk         (clk_bf),
    .enable      (divide_enable && !upper),
    .test_enable (test_enable),
    .gated_clk   (clk_handoff)
  );

  assign coherent_in  = line_upper ? e_sum[65:44] : e_sum[21:0];
  assign magnitude_in = line_upper ? e_sum[87:66] : e_sum[43:22];

  rbf_ratio u_ratio (
    .clk          (clk_divide),
    .coherent     (coherent_in),
    .magnitude    (magnitude_in),
    .weight       (weight),
    .coherent_out (coherent)
  );

  rbf_multiply u_multiply (
    .coherent (coherent),
    .weight   (weight),
    .beam     (beam)
  );

  always_ff @(posedge clk_divide) begin
    beam_line <= {weight, beam};
  end

  // The lower line waits at a clk_h edge for the upper one. Both then
  // cross to clk_h from a register that loads between clk_h edges.
  always_ff @(posedge clk_lower) begin
    lower_beam <= beam_line;
  end

  always_ff @(posedge clk_handoff) begin
    handoff <= {beam_line, lower_beam};
  end

  // ------------------------------------------------------------------
  // Beam register
  // ------------------------------------------------------------------

  logic [47:0] b_data_q;

  always_ff @(posedge clk_h_chain or posedge clear_stopped) begin
    if (clear_stopped) begin
      b_data_q <= '0;
    end else if (ratio_valid[2] && !clear) begin
      b_data_q <= handoff;
    end else begin
      b_data_q <= '0;
    end
  end

  assign b_data_o  = b_data_q;
  assign b_valid_o = b_valid_q;

  // ------------------------------------------------------------------
  // Phase output
  // ------------------------------------------------------------------

  logic b_phase_q;

  // Taken from the clk_bf copy, which equals !h_second at every clk_h
  // edge, so the output is defined from the first edge after a stop.
  always_ff @(posedge clk_h_free) begin
    b_phase_q <= h_second_next;
  end

  assign b_phase_o = b_phase_q;

endmodule
