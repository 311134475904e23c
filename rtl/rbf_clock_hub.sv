// ------------------------------------------------------------------
// rbf_clock_hub.sv   Clock divider, root gates and reset capture
// ------------------------------------------------------------------

module rbf_clock_hub (
  input  logic       clk_bf,
  input  logic       rst_bf_n,
  input  logic       test_mode_i,
  input  logic       scan_en_i,

  input  logic       rst_h,
  input  logic       en_bf,
  input  logic       en_chain,
  input  logic       en_s,

  output logic       clk_bf_dp,
  output logic       clk_h_free,
  output logic       clk_h_chain,
  output logic       clk_s_free,
  output logic       clk_s_cap,
  output logic       clk_s_o,

  output logic       rst_bf,
  output logic       clocks_stop,
  output logic [1:0] slot_gen
);

  // ------------------------------------------------------------------
  // rst_bf capture and stop sequence
  // ------------------------------------------------------------------

  logic [6:0] reset_age;
  logic [1:0] slot;

  // The hub's own capture and slot, for the stop condition. The rst_bf
  // output serves the units that have no copy of their own.
  rbf_region_clock u_region (
    .clk_free    (clk_bf),
    .rst_bf_n    (rst_bf_n),
    .clocks_stop (clocks_stop),
    .rst         (rst_bf),
    .slot        (slot)
  );

  // Bit k is set once rst_bf has been seen at k + 1 edges. A thermometer
  // code, unlike a counter, also fills from an unknown power-up state.
  always_ff @(posedge clk_bf) begin
    if (!rst_bf) begin
      reset_age <= '0;
    end else begin
      reset_age <= {reset_age[5:0], 1'b1};
    end
  end

  // The divider runs for four more edges so that the clk_h valids are
  // cleared, then stops in slot 3 with both divided clocks low. Three
  // edges later it has stopped in any case, and forcing the stop there
  // also brings a divider that powered up unknown to a known state.
  assign clocks_stop = rst_bf && ((reset_age[3] && slot == 2'd3) || reset_age[6]);

  // ------------------------------------------------------------------
  // Generator slot
  // ------------------------------------------------------------------
  // The generators take no rst_bf, so their slot copy stands alone. keep
  // stops flat synthesis from merging it with the region copies.

  (* keep *)
  always_ff @(posedge clk_bf) begin
    if (clocks_stop) begin
      slot_gen <= 2'd3;
    end else begin
      slot_gen <= slot_gen + 2'd1;
    end
  end

  // ------------------------------------------------------------------
  // Divider
  // ------------------------------------------------------------------

  // div_q counts down 3, 2, 1, 0, so bit 0 is clk_h and bit 1 is clk_s,
  // and both rise together when it wraps to 3 in step with slot 0.
  // These flops sit at the trunk end, ahead of the clk_bf leaves, and
  // nothing but the test multiplexers takes their outputs.
  logic [1:0] div_q;

  always_ff @(posedge clk_bf) begin
    if (clocks_stop) begin
      div_q <= 2'd0;
    end else begin
      div_q <= div_q - 2'd1;
    end
  end

  // ------------------------------------------------------------------
  // Test multiplexers, divided roots
  // ------------------------------------------------------------------

  logic clk_h;
  logic clk_s;

  rbf_clock_mux u_mux_h (
    .clk_func    (div_q[0]),
    .clk_test    (clk_bf),
    .select_test (test_mode_i),
    .clk_out     (clk_h)
  );

  rbf_clock_mux u_mux_s (
    .clk_func    (div_q[1]),
    .clk_test    (clk_bf),
    .select_test (test_mode_i),
    .clk_out     (clk_s)
  );

  assign clk_h_free = clk_h;
  assign clk_s_free = clk_s;

  // ------------------------------------------------------------------
  // Root gates
  // ------------------------------------------------------------------

  logic gate_bf_enable;
  logic gate_chain_enable;

  // Domain resets open their gates so that they clear gated registers.
  // The generators' control registers sit on the datapath gate and take
  // rst_h, so it opens that gate too.
  assign gate_bf_enable    = en_bf || rst_bf || rst_h;
  assign gate_chain_enable = en_chain || rst_h;

  rbf_clock_gate u_gate_bf (
    .clk         (clk_bf),
    .enable      (gate_bf_enable),
    .test_enable (scan_en_i),
    .gated_clk   (clk_bf_dp)
  );

  rbf_clock_gate u_gate_chain (
    .clk         (clk_h),
    .enable      (gate_chain_enable),
    .test_enable (scan_en_i),
    .gated_clk   (clk_h_chain)
  );

  rbf_clock_gate u_gate_s (
    .clk         (clk_s),
    .enable      (en_s),
    .test_enable (scan_en_i),
    .gated_clk   (clk_s_cap)
  );

  // ------------------------------------------------------------------
  // Forwarded clk_s
  // ------------------------------------------------------------------

  sg13g2_buf_8 u_clk_s_buffer (
    .A (clk_s),
    .X (clk_s_o)
  );

endmodule
