// ------------------------------------------------------------------
// rbf_chain.sv   Chain adders and East outputs
// ------------------------------------------------------------------

module rbf_chain (
  input  logic        clk_bf,
  input  logic        clk_h_free,
  input  logic        clk_h_chain,
  input  logic        rst_h,
  input  logic        rst_bf_n,
  input  logic        clocks_stop,
  input  logic        test_mode,

  input  logic [2:0]  position,
  input  logic        form_valid,
  input  logic        rx_start,
  input  logic [87:0] local_sum,
  input  logic        local_dropped,

  input  logic [87:0] w_sum_i,
  input  logic        w_valid_i,
  input  logic        w_phase_i,

  output logic [87:0] e_sum_o,
  output logic        e_valid_o,
  output logic        e_phase_o,

  output logic        phase_error,
  output logic        chain_busy,
  output logic        second_half
);

  logic       rst_bf;
  logic [1:0] slot;
  logic       h_second_next;
  logic       h_second;
  logic       position_zero;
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

  // The phase is carried across by a clk_bf register that changes only
  // between clk_h edges. Taken straight from slot, it would change on the
  // clk_h edge itself, and a zero-delay simulation would then read the
  // new value where the hardware reads the old one.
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

  assign second_half   = h_second;
  assign position_zero = position == 3'd0;
  assign clear         = rst_h || rst_bf;

  // ------------------------------------------------------------------
  // Local sums from the tree
  // ------------------------------------------------------------------

  // The tree loads local_sum between clk_h edges. A word whose sums a new
  // receive dropped comes marked, and it leaves not valid at any position.
  // Sums are added only for a receive that the chain has taken since
  // rst_h, since one open across the reset still forms outputs.
  logic [87:0] local_q;
  logic        dropped_q;
  logic        receive_live;

  always_ff @(posedge clk_h_chain) begin
    local_q   <= receive_live ? local_sum : '0;
    dropped_q <= local_dropped;
  end

  // ------------------------------------------------------------------
  // West input
  // ------------------------------------------------------------------

  logic [87:0] west_q;

  always_ff @(posedge clk_h_chain) begin
    if (position_zero) begin
      west_q <= '0;
    end else begin
      west_q <= w_sum_i;
    end
  end

  // ------------------------------------------------------------------
  // Valid pipeline
  // ------------------------------------------------------------------

  // At position 0 an output is valid only within a receive whose start
  // the generators have taken, so that one open across rst_h stays not
  // valid until the next start.
  logic [2:0] form_history;
  logic       word_valid_q;
  logic       e_valid_q;

  always_ff @(posedge clk_h_chain) begin
    if (rst_h) begin
      receive_live <= 1'b0;
    end else if (rx_start && !h_second) begin
      receive_live <= 1'b1;
    end
  end

  always_ff @(posedge clk_h_chain or posedge clear_stopped) begin
    if (clear_stopped) begin
      form_history <= 3'd0;
    end else if (clear) begin
      form_history <= 3'd0;
    end else begin
      form_history <= {form_history[1:0], position_zero && receive_live && form_valid};
    end
  end

  always_ff @(posedge clk_h_chain or posedge clear_stopped) begin
    if (clear_stopped) begin
      word_valid_q <= 1'b0;
    end else if (clear) begin
      word_valid_q <= 1'b0;
    end else if (position_zero) begin
      word_valid_q <= form_history[2];
    end else begin
      word_valid_q <= w_valid_i;
    end
  end

  always_ff @(posedge clk_h_chain or posedge clear_stopped) begin
    if (clear_stopped) begin
      e_valid_q <= 1'b0;
    end else if (clear) begin
      e_valid_q <= 1'b0;
    end else begin
      e_valid_q <= word_valid_q && !dropped_q;
    end
  end

  assign chain_busy = |form_history || word_valid_q || e_valid_q;

  // ------------------------------------------------------------------
  // Chain adders and East register
  // ------------------------------------------------------------------

  logic [21:0] coherent_low;
  logic [21:0] magnitude_low;
  logic [21:0] coherent_high;
  logic [21:0] magnitude_high;
  logic [87:0] e_sum_q;

  assign coherent_low   = west_q[21:0]  + local_q[21:0];
  assign magnitude_low  = west_q[43:22] + local_q[43:22];
  assign coherent_high  = west_q[65:44] + local_q[65:44];
  assign magnitude_high = west_q[87:66] + local_q[87:66];

  always_ff @(posedge clk_h_chain or posedge clear_stopped) begin
    if (clear_stopped) begin
      e_sum_q <= '0;
    end else if (word_valid_q && !dropped_q && !clear) begin
      e_sum_q <= {magnitude_high, coherent_high, magnitude_low, coherent_low};
    end else begin
      e_sum_q <= '0;
    end
  end

  assign e_sum_o   = e_sum_q;
  assign e_valid_o = e_valid_q;

  // ------------------------------------------------------------------
  // Phase output and West phase check
  // ------------------------------------------------------------------

  logic e_phase_q;

  // Taken from the clk_bf copy, which equals !h_second at every clk_h
  // edge, so the output is defined from the first edge after a stop.
  always_ff @(posedge clk_h_free) begin
    e_phase_q <= h_second_next;
  end

  assign e_phase_o = e_phase_q;

  always_ff @(posedge clk_h_free) begin
    if (rst_h) begin
      phase_error <= 1'b0;
    end else begin
      phase_error <= !position_zero && w_valid_i && w_phase_i != h_second;
    end
  end

endmodule
