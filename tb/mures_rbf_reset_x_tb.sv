// ------------------------------------------------------------------
// mures_rbf_reset_x_tb.sv   Four-state power-up reset bench
// ------------------------------------------------------------------

`timescale 1ns/1ps

module mures_rbf_reset_x_tb;

  // ------------------------------------------------------------------
  // Timing
  // ------------------------------------------------------------------

  localparam real BF_PERIOD  = 8.474;
  localparam real CFG_PERIOD = 40.0;
  localparam real CFG_OFFSET = 13.7;
  localparam real POWER_UP   = 1.0;
  localparam real SETTLE     = 1.0;

  localparam int BF_RESET   = 12;
  localparam int CFG_RESET  = 2;
  localparam int RUN_EDGES  = 400;
  localparam int MAX_REPORT = 8;

  // clk_h and clk_s rise on the second clk_bf edge after the release,
  // and rst_h_n takes hold at the third clk_h edge after that
  localparam int START_EDGE = BF_RESET + 2;
  localparam int VALID_EDGE = START_EDGE + 4;

  // ------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------

  // Every input is unknown until POWER_UP
  reg          clk_bf      = 1'bx;
  reg          clk_cfg     = 1'bx;
  reg          rst_bf_n    = 1'bx;
  reg          rst_h_n     = 1'bx;
  reg          rst_s_n     = 1'bx;
  reg          rst_cfg_n   = 1'bx;
  reg          cfg_req_i   = 1'bx;
  reg          cfg_we_i    = 1'bx;
  reg  [15:0]  cfg_addr_i  = 16'hx;
  reg  [31:0]  cfg_wdata_i = 32'hx;
  wire         cfg_ack_o;
  wire [31:0]  cfg_rdata_o;
  reg          test_mode_i = 1'bx;
  reg          scan_en_i   = 1'bx;
  reg  [15:0]  scan_in_i   = 16'hx;
  wire [15:0]  scan_out_o;
  reg  [223:0] s_data_i    = 224'hx;
  reg          s_valid_i   = 1'bx;
  reg          s_start_i   = 1'bx;
  wire         clk_s_o;
  reg  [87:0]  w_sum_i     = 88'hx;
  reg          w_valid_i   = 1'bx;
  reg          w_phase_i   = 1'bx;
  wire [87:0]  e_sum_o;
  wire         e_valid_o;
  wire         e_phase_o;
  wire [47:0]  b_data_o;
  wire         b_valid_o;
  wire         b_phase_o;

  mures_rbf dut (
    .clk_bf      (clk_bf),
    .clk_cfg     (clk_cfg),
    .rst_bf_n    (rst_bf_n),
    .rst_h_n     (rst_h_n),
    .rst_s_n     (rst_s_n),
    .rst_cfg_n   (rst_cfg_n),
    .cfg_req_i   (cfg_req_i),
    .cfg_we_i    (cfg_we_i),
    .cfg_addr_i  (cfg_addr_i),
    .cfg_wdata_i (cfg_wdata_i),
    .cfg_ack_o   (cfg_ack_o),
    .cfg_rdata_o (cfg_rdata_o),
    .test_mode_i (test_mode_i),
    .scan_en_i   (scan_en_i),
    .scan_in_i   (scan_in_i),
    .scan_out_o  (scan_out_o),
    .s_data_i    (s_data_i),
    .s_valid_i   (s_valid_i),
    .s_start_i   (s_start_i),
    .clk_s_o     (clk_s_o),
    .w_sum_i     (w_sum_i),
    .w_valid_i   (w_valid_i),
    .w_phase_i   (w_phase_i),
    .e_sum_o     (e_sum_o),
    .e_valid_o   (e_valid_o),
    .e_phase_o   (e_phase_o),
    .b_data_o    (b_data_o),
    .b_valid_o   (b_valid_o),
    .b_phase_o   (b_phase_o)
  );

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  integer bf_edge = 0;

  initial begin : clk_bf_source
    #(POWER_UP);
    clk_bf = 1'b0;
    forever begin
      #(BF_PERIOD / 2.0);
      clk_bf = 1'b1;
      bf_edge = bf_edge + 1;
      #(BF_PERIOD / 2.0);
      clk_bf = 1'b0;
    end
  end

  initial begin : clk_cfg_source
    #(POWER_UP);
    clk_cfg = 1'b0;
    #(CFG_OFFSET);
    forever begin
      clk_cfg = 1'b1;
      #(CFG_PERIOD / 2.0);
      clk_cfg = 1'b0;
      #(CFG_PERIOD / 2.0);
    end
  end

  // ------------------------------------------------------------------
  // Inputs and resets
  // ------------------------------------------------------------------

  // Scenario 0 releases rst_h_n and rst_s_n with rst_bf_n, while the
  // divided clocks are stopped. Scenario 1 holds them for three clk_h
  // cycles after the clocks start.
  integer scenario = 0;

  initial begin : inputs
    if (!$value$plusargs("scenario=%d", scenario))
      scenario = 0;
    #(POWER_UP);
    rst_bf_n    = 1'b0;
    rst_h_n     = 1'b0;
    rst_s_n     = 1'b0;
    rst_cfg_n   = 1'b0;
    cfg_req_i   = 1'b0;
    cfg_we_i    = 1'b0;
    cfg_addr_i  = 16'h0;
    cfg_wdata_i = 32'h0;
    test_mode_i = 1'b0;
    scan_en_i   = 1'b0;
    scan_in_i   = 16'h0;
    s_data_i    = 224'h0;
    s_valid_i   = 1'b0;
    s_start_i   = 1'b0;
    w_sum_i     = 88'h0;
    w_valid_i   = 1'b0;
    w_phase_i   = 1'b0;
  end

  initial begin : release_cfg
    #(POWER_UP);
    repeat (CFG_RESET) @(posedge clk_cfg);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
  end

  initial begin : release_domains
    #(POWER_UP);
    wait (bf_edge == BF_RESET);
    @(negedge clk_bf);
    rst_bf_n = 1'b1;
    if (scenario != 0) begin
      wait (bf_edge == START_EDGE + 6);
      @(negedge clk_bf);
    end
    rst_h_n = 1'b1;
    rst_s_n = 1'b1;
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  // Each output is sampled after both clk_bf edges, from the edge at
  // which the specification defines it
  localparam int OUTPUTS = 8;

  reg [8*12-1:0] output_name [0:OUTPUTS-1];
  integer        known_from  [0:OUTPUTS-1];
  integer        unknown     [0:OUTPUTS-1];
  integer        wrong       [0:OUTPUTS-1];
  integer        first_known [0:OUTPUTS-1];
  integer        reports = 0;

  initial begin
    output_name[0] = "cfg_ack_o";
    output_name[1] = "clk_s_o";
    output_name[2] = "e_phase_o";
    output_name[3] = "b_phase_o";
    output_name[4] = "e_valid_o";
    output_name[5] = "b_valid_o";
    output_name[6] = "e_sum_o";
    output_name[7] = "b_data_o";
    known_from[0]  = 0;
    known_from[1]  = BF_RESET;
    known_from[2]  = START_EDGE;
    known_from[3]  = START_EDGE;
    known_from[4]  = VALID_EDGE;
    known_from[5]  = VALID_EDGE;
    known_from[6]  = VALID_EDGE;
    known_from[7]  = VALID_EDGE;
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index]     = 0;
      wrong[index]       = 0;
      first_known[index] = -1;
    end
  end

  // Value of each output at a sample. A data word counts as one value,
  // unknown if any bit is, else high if any bit is.
  function automatic logic observed(input int index);
    case (index)
      0:       return cfg_ack_o;
      1:       return clk_s_o;
      2:       return e_phase_o;
      3:       return b_phase_o;
      4:       return e_valid_o;
      5:       return b_valid_o;
      6:       return (^e_sum_o === 1'bx) ? 1'bx : |e_sum_o;
      default: return (^b_data_o === 1'bx) ? 1'bx : |b_data_o;
    endcase
  endfunction

  // clk_s_o is low until the start edge, then high for two clk_bf cycles
  // of four. The phase bits are low in the clk_h cycle that starts with
  // clk_s. The rest stay low with idle inputs.
  function automatic logic expected(input int index, input int edge_count);
    int slot;
    slot = (edge_count - START_EDGE) % 4;
    case (index)
      1:       return edge_count >= START_EDGE && slot < 2;
      2, 3:    return slot >= 2;
      default: return 1'b0;
    endcase
  endfunction

  task automatic sample(input string where);
    logic value;
    for (int index = 0; index < OUTPUTS; index++) begin
      value = observed(index);
      if (first_known[index] < 0 && value !== 1'bx && value !== 1'bz)
        first_known[index] = bf_edge;
      if (bf_edge >= known_from[index]) begin
        if (value === 1'bx || value === 1'bz) begin
          unknown[index]++;
          if (reports < MAX_REPORT)
            $display("RESET-X unknown %0s = %b after clk_bf edge %0d (%0s), defined from edge %0d",
                     output_name[index], value, bf_edge, where, known_from[index]);
          reports++;
        end else if (value !== expected(index, bf_edge)) begin
          wrong[index]++;
          if (reports < MAX_REPORT)
            $display("RESET-X wrong %0s = %b after clk_bf edge %0d (%0s), expected %b",
                     output_name[index], value, bf_edge, where, expected(index, bf_edge));
          reports++;
        end
      end
    end
  endtask

  initial begin : sampler
    #(POWER_UP + SETTLE);
    sample("power-up");
    forever begin
      @(posedge clk_bf);
      #(SETTLE);
      sample("rise");
      @(negedge clk_bf);
      #(SETTLE);
      sample("fall");
    end
  end

  // ------------------------------------------------------------------
  // Verdict
  // ------------------------------------------------------------------

  initial begin : verdict
    int failures;
    #(POWER_UP);
    wait (bf_edge == RUN_EDGES);
    #(BF_PERIOD / 2.0 + SETTLE + 0.5);
    failures = 0;
    $display("RESET-X scenario %0d, %0d clk_bf cycles", scenario, RUN_EDGES);
    $display("RESET-X %-12s %10s %12s %8s %6s", "output", "from edge", "known edge", "unknown", "wrong");
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("RESET-X %-12s %10d %12d %8d %6d", output_name[index], known_from[index], first_known[index],
               unknown[index], wrong[index]);
      failures += unknown[index] + wrong[index];
    end
    if (failures == 0)
      $display("RESET-X PASS");
    else
      $display("RESET-X FAIL %0d samples", failures);
    $finish;
  end

endmodule
