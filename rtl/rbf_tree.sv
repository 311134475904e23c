// ------------------------------------------------------------------
// rbf_tree.sv   Coherent and magnitude sums, handoff to clk_h
// ------------------------------------------------------------------

module rbf_tree (
  input  logic         clk,
  input  logic         clk_free,
  input  logic         rst_bf_n,
  input  logic         clocks_stop,
  input  logic         test_enable,
  input  logic         rst_h,
  input  logic [239:0] value,
  input  logic         rx_forming,
  input  logic         rx_start,
  input  logic [23:0]  lane_flags,
  input  logic [2:0]   status_clear,
  output logic [87:0]  local_sum,
  output logic         local_dropped,
  output logic [2:0]   status_bf
);

  localparam int CHANNELS = 16;
  localparam int LANES    = 8;

  logic               rst;
  logic [1:0]         slot;
  logic               clk_even;
  logic               clk_odd;
  logic               clk_handoff;
  logic signed [14:0] sample_value [CHANNELS];
  logic [14:0]        offset_value [CHANNELS];
  logic [14:0]        ones [CHANNELS];
  logic [2:0]         negative [4];
  logic [18:0]        line_offset;
  logic [16:0]        quarter_coherent [4];
  logic [16:0]        quarter_magnitude [4];
  logic [2:0]         quarter_negative [4];
  logic [17:0]        half_coherent [2];
  logic [17:0]        half_magnitude [2];
  logic signed [18:0] line_coherent;
  logic [18:0]        line_magnitude;
  logic signed [18:0] even_coherent;
  logic [18:0]        even_magnitude;
  logic signed [18:0] odd_coherent;
  logic [18:0]        odd_magnitude;
  logic signed [18:0] lower_coherent;
  logic [18:0]        lower_magnitude;
  logic signed [18:0] upper_coherent;
  logic [18:0]        upper_magnitude;
  logic               formed_early;
  logic               formed_late;
  logic               dropped_late;
  logic [2:0]         raised;

  // ------------------------------------------------------------------
  // Local reset and slot
  // ------------------------------------------------------------------

  rbf_region_clock u_region (
    .clk_free    (clk_free),
    .rst_bf_n    (rst_bf_n),
    .clocks_stop (clocks_stop),
    .rst         (rst),
    .slot        (slot)
  );

  // ------------------------------------------------------------------
  // Adder tree, one line per slot
  // ------------------------------------------------------------------
  // The coherent sums are added in offset binary, v + 2^14, so that no
  // addend needs sign extension. A quarter then holds C + 2^16 and the
  // line C + 2^18, whose top bit is flipped back. |v| is taken as the
  // ones' complement of a negative v, and the count of negative values
  // is added one stage later, off the path through the sign bits.

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      sample_value[c] = value[15*c+:15];
      offset_value[c] = {!sample_value[c][14], sample_value[c][13:0]};
      ones[c]         = sample_value[c] ^ {15{sample_value[c][14]}};
    end
    for (int q = 0; q < 4; q++) begin
      negative[q] = 3'(value[15*(4*q)+14]) + 3'(value[15*(4*q+1)+14])
                  + 3'(value[15*(4*q+2)+14]) + 3'(value[15*(4*q+3)+14]);
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      quarter_coherent[q]  <= 17'(offset_value[4*q]) + 17'(offset_value[4*q+1])
                            + 17'(offset_value[4*q+2]) + 17'(offset_value[4*q+3]);
      quarter_magnitude[q] <= 17'(ones[4*q]) + 17'(ones[4*q+1])
                            + 17'(ones[4*q+2]) + 17'(ones[4*q+3]);
      quarter_negative[q]  <= negative[q];
    end
  end

  // The interpolators form a value in one stage, so the quarters are
  // added over two stages to keep the slot of each line
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      half_coherent[h]  <= 18'(quarter_coherent[2*h]) + 18'(quarter_coherent[2*h+1]);
      half_magnitude[h] <= 18'(quarter_magnitude[2*h]) + 18'(quarter_magnitude[2*h+1])
                         + 18'(quarter_negative[2*h]) + 18'(quarter_negative[2*h+1]);
    end
  end

  assign line_offset = 19'(half_coherent[0]) + 19'(half_coherent[1]);

  always_ff @(posedge clk) begin
    line_coherent  <= {!line_offset[18], line_offset[17:0]};
    line_magnitude <= 19'(half_magnitude[0]) + 19'(half_magnitude[1]);
  end

  // ------------------------------------------------------------------
  // Handoff to the chain
  // ------------------------------------------------------------------
  // Lines 0 and 2 are held from slots 1 and 3, lines 1 and 3 from slots
  // 2 and 0. The handoff register then loads at the clk_bf edges between
  // clk_h edges, so it is steady whenever the chain samples it.

  rbf_clock_gate u_gate_even (
    .clk         (clk),
    .enable      (!slot[0]),
    .test_enable (test_enable),
    .gated_clk   (clk_even)
  );

  rbf_clock_gate u_gate_odd (
    .clk         (clk),
    .enable      (slot[0]),
    .test_enable (test_enable),
    .gated_clk   (clk_odd)
  );

  // The reset opens the handoff gate so that it clears the register
  rbf_clock_gate u_gate_handoff (
    .clk         (clk),
    .enable      (!slot[0] || rst),
    .test_enable (test_enable),
    .gated_clk   (clk_handoff)
  );

  always_ff @(posedge clk_even) begin
    even_coherent  <= line_coherent;
    even_magnitude <= line_magnitude;
  end

  always_ff @(posedge clk_odd) begin
    odd_coherent  <= line_coherent;
    odd_magnitude <= line_magnitude;
  end

  // Formed flag of the output in the pipeline
  // A new receive drops the outputs of the old one still in flight. The
  // three handoff words that can lose their sums this way are marked, so
  // that the chain clears their valid at every position.
  always_ff @(posedge clk) begin
    if (rst) begin
      formed_early <= 1'b0;
      formed_late  <= 1'b0;
      dropped_late <= 1'b0;
    end else if (slot == 2'd0) begin
      formed_early <= rx_forming;
      formed_late  <= formed_early && !rx_start;
      dropped_late <= rx_start;
    end
  end

  always_ff @(posedge clk_handoff) begin
    if (formed_late && !rx_start && !rst) begin
      lower_coherent  <= even_coherent;
      lower_magnitude <= even_magnitude;
      upper_coherent  <= odd_coherent;
      upper_magnitude <= odd_magnitude;
    end else begin
      lower_coherent  <= '0;
      lower_magnitude <= '0;
      upper_coherent  <= '0;
      upper_magnitude <= '0;
    end
  end

  always_ff @(posedge clk_handoff) begin
    local_dropped <= !rst && (rx_start || dropped_late);
  end

  assign local_sum = {3'd0, upper_magnitude, 22'(upper_coherent),
                      3'd0, lower_magnitude, 22'(lower_coherent)};

  // ------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------
  // Held on the free clk_bf, so that a clear from the register file also
  // acts while the datapath clock is gated.

  always_comb begin
    raised = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      raised = raised | lane_flags[3*lane+:3];
    end
  end

  always_ff @(posedge clk_free) begin
    if (rst_h) begin
      status_bf <= '0;
    end else begin
      status_bf <= (status_bf & ~status_clear) | raised;
    end
  end

endmodule
