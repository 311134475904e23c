// ------------------------------------------------------------------
// rbf_delay_gen.sv   Running delay states of 64 channel lines
// ------------------------------------------------------------------

module rbf_delay_gen (
  input  logic            clk,
  input  logic            rst,
  input  logic [1:0]      slot,
  input  logic            rx_start,
  input  logic            rx_open,
  input  logic [8:0]      latency,
  input  logic [2:0]      position,
  input  logic [5375:0]   held_state,
  output logic [1023:0]   gen_q,
  output logic [15:0]     slope_flag
);

  localparam int CHANNELS = 16;
  localparam int HELD     = 84;

  logic        copy_next;
  logic        copy_cycle;
  logic        advance_next;
  logic        advancing;
  logic [9:0]  lead_samples;
  logic [9:0]  lead_start;
  logic [9:0]  lead_count;
  logic [CHANNELS-1:0] engine_slope;
  logic [CHANNELS-1:0] slope_now;
  logic [CHANNELS-1:0] slope_pending;

  // Start of a receive
  // The copy is taken at the clk_bf edge that ends slot 1 after S_0, which
  // is the first clk_h edge. Stepping starts L + p - 4 samples later, so
  // that q(1) is held across S_(L+p-2). The specification's least L keeps
  // this at one sample or more, and a smaller L is taken as one.
  assign lead_samples = 10'(latency) + 10'(position);
  assign lead_start   = (lead_samples > 10'd5) ? lead_samples - 10'd4 : 10'd1;

  // rx_start holds for the whole clk_s cycle, so a copy flag set at the
  // end of slot 0 is high exactly in slot 1.
  assign copy_next = rx_start && (slot == 2'd0);

  // A state steps on its pass through the stepper, once per sample, from
  // the moment the lead count reaches zero. The passes of one sample enter
  // in slots 1, 2, 3 and 0, lines 2, 3, 0 and 1, so that in slot 3 the two
  // lines inside the stepper still show the delays of the passes before.
  // A pass is advanced on its way from the hold position into position
  // 0, two cycles before it enters the stepper, so the flag rises in
  // slot 2 and the copy clears it in slot 0.
  always_comb begin
    if (copy_next) begin
      advance_next = 1'b0;
    end else if (slot == 2'd2 && lead_count == 10'd1) begin
      advance_next = 1'b1;
    end else begin
      advance_next = advancing;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_cycle <= 1'b0;
      advancing  <= 1'b0;
    end else begin
      copy_cycle <= copy_next;
      advancing  <= advance_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lead_count <= '0;
    end else if (copy_cycle) begin
      lead_count <= lead_start;
    end else if (slot == 2'd0 && lead_count != '0) begin
      lead_count <= lead_count - 10'd1;
    end
  end

  // Engines, one per channel
  for (genvar c = 0; c < CHANNELS; c++) begin : g_engine
    logic [3:0] copy;
    logic       advance;

    // Each engine keeps its own flags, one copy flag for each ring
    // position, since a single flag would select all 5,376 held bits
    // across the die. keep stops synthesis from merging the equal
    // registers.
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        copy    <= '0;
        advance <= 1'b0;
      end else begin
        copy    <= {4{copy_next}};
        advance <= advance_next;
      end
    end

    rbf_delay_engine u_engine (
      .clk     (clk),
      .copy    (copy),
      .advance (advance),
      .held    (held_state[4*HELD*c+:4*HELD]),
      .delay   (gen_q[64*c+:64]),
      .slope   (engine_slope[c])
    );
  end

  // Slope flags
  // The register file samples at clk_h edges, so a flag changes only at
  // the clk_bf edges between them and is held across the next one. Each
  // flag collects the steps of the two slots before it changes. Steps of
  // the states replaced by a copy are not flagged.
  assign slope_now = (rx_open && !rx_start) ? engine_slope : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      slope_pending <= '0;
      slope_flag    <= '0;
    end else if (slot[0]) begin
      slope_pending <= slope_now;
    end else begin
      slope_flag <= slope_now | slope_pending;
    end
  end

endmodule
