// ------------------------------------------------------------------
// mures_rbf_scan_tb.sv   Scan shift through every chain
// ------------------------------------------------------------------

`timescale 1ns/1ps

module mures_rbf_scan_tb;

  localparam real PERIOD = 50.0;
  localparam int  CHAINS = 16;
  localparam int  LIMIT  = 8192;

  // ------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------

  reg          clk_bf      = 1'b0;
  reg          clk_cfg     = 1'b0;
  reg          rst_bf_n    = 1'b1;
  reg          rst_h_n     = 1'b1;
  reg          rst_s_n     = 1'b1;
  reg          rst_cfg_n   = 1'b1;
  reg          cfg_req_i   = 1'b0;
  reg          cfg_we_i    = 1'b0;
  reg  [15:0]  cfg_addr_i  = 16'h0;
  reg  [31:0]  cfg_wdata_i = 32'h0;
  wire         cfg_ack_o;
  wire [31:0]  cfg_rdata_o;
  reg          test_mode_i = 1'b1;
  reg          scan_en_i   = 1'b1;
  reg  [15:0]  scan_in_i   = 16'h0;
  wire [15:0]  scan_out_o;
  reg  [223:0] s_data_i    = 224'h0;
  reg          s_valid_i   = 1'b0;
  reg          s_start_i   = 1'b0;
  wire         clk_s_o;
  reg  [87:0]  w_sum_i     = 88'h0;
  reg          w_valid_i   = 1'b0;
  reg          w_phase_i   = 1'b0;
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
  // Shift
  // ------------------------------------------------------------------

  // The tester runs clk_cfg in step with clk_bf, which the test
  // multiplexers also put on the divided roots. The resets stay high,
  // because in test mode they reach the flops without synchronisers.
  task automatic shift(input logic [15:0] data, output logic [15:0] observed);
    scan_in_i = data;
    #(PERIOD / 2.0);
    clk_bf  = 1'b1;
    clk_cfg = 1'b1;
    #(PERIOD / 2.0);
    clk_bf  = 1'b0;
    clk_cfg = 1'b0;
    observed = scan_out_o;
  endtask

  // ------------------------------------------------------------------
  // Marker and pattern
  // ------------------------------------------------------------------

  // Every flop powers up unknown, so the first known bit out of a chain
  // is the marker, a one, and its arrival gives the chain length. The
  // pseudo-random bits behind it must then come out unchanged.
  logic [15:0] stream [0:LIMIT-1];
  int          length  [0:CHAINS-1];
  int          early   [0:CHAINS-1];
  int          wrong   [0:CHAINS-1];
  int          checked [0:CHAINS-1];
  int          max_length;
  int          pattern_bits;
  int          seed;
  int          cycles;
  int          failures;
  int          total;
  int          index;
  bit          done;
  logic [15:0] observed;
  logic        bit_out;

  initial begin : main
    if (!$value$plusargs("max_length=%d", max_length))
      max_length = 2048;
    if (!$value$plusargs("pattern=%d", pattern_bits))
      pattern_bits = 512;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    cycles = max_length + pattern_bits;
    if (pattern_bits < 2 || max_length < 2 || cycles > LIMIT) begin
      $display("SCAN FAIL max_length %0d and pattern %0d exceed %0d cycles", max_length, pattern_bits, LIMIT);
      $finish;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain]  = -1;
      early[chain]   = 0;
      wrong[chain]   = 0;
      checked[chain] = 0;
    end

    // Shift until every chain has returned the whole pattern
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle == 0)
        stream[cycle] = 16'hFFFF;
      else if (cycle < pattern_bits)
        stream[cycle] = 16'($urandom);
      else
        stream[cycle] = 16'h0;
      shift(stream[cycle], observed);
      done = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit_out = observed[chain];
        if (length[chain] < 0) begin
          if (bit_out === 1'b1)
            length[chain] = cycle + 1;
          else if (bit_out === 1'b0)
            early[chain]++;
        end
        if (length[chain] > 0) begin
          index = cycle - length[chain] + 1;
          if (index < pattern_bits) begin
            if (bit_out !== stream[index][chain]) begin
              if (wrong[chain] < 4)
                $display("SCAN chain %0d bit %0d of the pattern reads %b, expected %b", chain, index, bit_out,
                         stream[index][chain]);
              wrong[chain]++;
            end
            checked[chain]++;
          end
        end
        if (checked[chain] < pattern_bits)
          done = 1'b0;
      end
      if (done)
        break;
    end

    // Verdict
    failures = 0;
    total    = 0;
    $display("SCAN %-6s %8s %8s %8s %8s", "chain", "length", "checked", "wrong", "early");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN %-6d %8d %8d %8d %8d", chain, length[chain], checked[chain], wrong[chain], early[chain]);
      if (length[chain] < 0)
        $display("SCAN chain %0d: no marker within %0d cycles", chain, cycles);
      else
        total += length[chain];
      if (length[chain] < 0 || early[chain] > 0 || wrong[chain] > 0 || checked[chain] < pattern_bits)
        failures++;
    end
    $display("SCAN flops on chains %0d", total);
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d chains", failures);
    $finish;
  end

endmodule
