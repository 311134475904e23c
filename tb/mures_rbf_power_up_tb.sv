// ------------------------------------------------------------------
// mures_rbf_power_up_tb.sv   First register transfer from a stopped power-up
// ------------------------------------------------------------------

`timescale 1ns/1ps

module mures_rbf_power_up_tb;

  // ------------------------------------------------------------------
  // Timing and registers
  // ------------------------------------------------------------------

  localparam real BF_PERIOD  = 8.474;
  localparam real CFG_PERIOD = 40.0;
  localparam real CFG_OFFSET = 13.7;
  localparam real SETTLE     = 1.0;
  localparam int  TIMEOUT    = 400;
  localparam int  HOLD_EDGES = 8;

  localparam logic [15:0] ADDR_ID      = 16'h0000;
  localparam logic [15:0] ADDR_LATENCY = 16'h0002;
  localparam logic [15:0] ADDR_STATUS  = 16'h0004;

  localparam logic [31:0] ID_VALUE      = 32'h4D52_0001;
  localparam logic [31:0] LATENCY_VALUE = 32'h0000_00AB;

  // ------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------

  logic         clk_bf      = 1'b0;
  logic         clk_cfg     = 1'b0;
  logic         rst_bf_n    = 1'b0;
  logic         rst_h_n     = 1'b0;
  logic         rst_s_n     = 1'b0;
  logic         rst_cfg_n   = 1'b0;
  logic         cfg_req_i   = 1'b0;
  logic         cfg_we_i    = 1'b0;
  logic [15:0]  cfg_addr_i  = 16'h0;
  logic [31:0]  cfg_wdata_i = 32'h0;
  logic         cfg_ack_o;
  logic [31:0]  cfg_rdata_o;
  logic [15:0]  scan_out_o;
  logic         clk_s_o;
  logic [87:0]  e_sum_o;
  logic         e_valid_o;
  logic         e_phase_o;
  logic [47:0]  b_data_o;
  logic         b_valid_o;
  logic         b_phase_o;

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
    .test_mode_i (1'b0),
    .scan_en_i   (1'b0),
    .scan_in_i   (16'h0),
    .scan_out_o  (scan_out_o),
    .s_data_i    (224'h0),
    .s_valid_i   (1'b0),
    .s_start_i   (1'b0),
    .clk_s_o     (clk_s_o),
    .w_sum_i     (88'h0),
    .w_valid_i   (1'b0),
    .w_phase_i   (1'b0),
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

  initial begin : clk_bf_source
    forever begin
      #(BF_PERIOD / 2.0);
      clk_bf = !clk_bf;
    end
  end

  initial begin : clk_cfg_source
    #(CFG_OFFSET);
    forever begin
      clk_cfg = 1'b1;
      #(CFG_PERIOD / 2.0);
      clk_cfg = 1'b0;
      #(CFG_PERIOD / 2.0);
    end
  end

  // ------------------------------------------------------------------
  // Power-up state
  // ------------------------------------------------------------------

  // The hub captures rst_bf and has seen it for seven edges, so the
  // divider stops at the first clk_bf edge with clk_h low and the clk_h
  // side keeps this state until rst_bf_n is released. Its request
  // synchroniser holds a request that nothing has acknowledged, the
  // restart guard has run out, and neither the blocked level nor the
  // domain reset is up. The clk_h copy of the transfer fields points at
  // STATUS, so a stray access cannot return ID by chance.
  initial begin : power_up_state
    dut.u_clock_hub.u_region.rst  = 1'b1;
    dut.u_clock_hub.u_region.slot = 2'd3;
    dut.u_clock_hub.reset_age     = 7'h7F;
    dut.u_clock_hub.div_q         = 2'd0;

    dut.u_cfg_port.request_stages = 2'b11;
    dut.u_cfg_port.acknowledge    = 1'b0;
    dut.u_cfg_port.resume         = 2'b10;
    dut.u_cfg_port.blocked        = 1'b0;
    dut.u_cfg_port.write_h        = 1'b0;
    dut.u_cfg_port.address_h      = ADDR_STATUS;

    // A reset held low from time 0 gives the simulator no edge, so the
    // asynchronous set of each held request is applied here.
    dut.u_rst_h_sync.sync_q                   = 3'b000;
    dut.u_rst_h_sync.g_held_request.request_q = 1'b1;
    dut.u_rst_s_sync.g_held_request.request_q = 1'b1;
  end

  // A divided edge before the release would have left this state
  always @(posedge clk_s_o)
    if (!rst_bf_n)
      fail("clk_s_o rose while rst_bf_n was low, so the power-up state did not hold");

  // ------------------------------------------------------------------
  // Verdict
  // ------------------------------------------------------------------

  string transfer    = "read";
  int    errors      = 0;
  string first_error = "";

  function automatic void fail(input string message);
    errors++;
    if (errors == 1)
      first_error = $sformatf("%0.1f ns %s", $realtime, message);
    $display("ERROR %0.1f ns %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("POWER-UP PASS first %s", transfer);
      $finish;
    end else begin
      $display("POWER-UP FAIL first %s, %0d errors, first at %s", transfer, errors, first_error);
      $fatal(1, "power-up test failed");
    end
  endtask

  initial begin : watchdog
    #(20000.0);
    fail("watchdog after 20 us");
    finish_run();
  end

  // ------------------------------------------------------------------
  // Register port host
  // ------------------------------------------------------------------

  real ack_time = 0.0;

  task automatic host_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                               output logic [31:0] read_data);
    int cycles;
    read_data = '0;
    @(posedge clk_cfg);
    #(SETTLE);
    cfg_req_i   = 1'b1;
    cfg_we_i    = write;
    cfg_addr_i  = address;
    cfg_wdata_i = data;
    cycles      = 0;
    do begin
      @(posedge clk_cfg);
      #(SETTLE);
      cycles++;
    end while (!cfg_ack_o && cycles < TIMEOUT);
    if (!cfg_ack_o) begin
      fail($sformatf("no cfg_ack_o for %s of %04h", write ? "write" : "read", address));
      finish_run();
    end
    read_data = cfg_rdata_o;
    ack_time  = $realtime - SETTLE;
    cfg_req_i = 1'b0;
    cycles    = 0;
    while (cfg_ack_o && cycles < TIMEOUT) begin
      @(posedge clk_cfg);
      #(SETTLE);
      cycles++;
    end
    if (cfg_ack_o) begin
      fail($sformatf("cfg_ack_o stays high after %s of %04h", write ? "write" : "read", address));
      finish_run();
    end
  endtask

  task automatic host_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    host_transfer(1'b0, address, 32'h0, data);
    if (data !== expected)
      fail($sformatf("%s: read %08h from %04h, expected %08h", what, data, address, expected));
  endtask

  // ------------------------------------------------------------------
  // Reset order and first transfer
  // ------------------------------------------------------------------

  // rst_cfg_n is released first, at its minimum length, and the first
  // transfer is raised at once while rst_bf_n still holds the divided
  // clocks. The other resets are released together HOLD_EDGES clk_cfg
  // edges later, when the port has long raised its request.
  real release_time  = 0.0;
  real h_domain_time = 0.0;
  real first_ack     = 0.0;

  initial begin : main
    logic [31:0] data;
    void'($value$plusargs("transfer=%s", transfer));
    if (transfer != "read" && transfer != "write") begin
      fail({"unknown +transfer=", transfer, ", expected read or write"});
      finish_run();
    end

    repeat (2) @(posedge clk_cfg);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;

    fork
      begin
        if (transfer == "read")
          host_expect(ADDR_ID, ID_VALUE, "first transfer, ID read during rst_bf_n");
        else
          host_transfer(1'b1, ADDR_LATENCY, LATENCY_VALUE, data);
      end
      begin
        wait (cfg_req_i);
        repeat (HOLD_EDGES) @(posedge clk_cfg);
        @(negedge clk_bf);
        rst_bf_n     = 1'b1;
        rst_h_n      = 1'b1;
        rst_s_n      = 1'b1;
        release_time = $realtime;

        // The clk_h domain leaves reset at the fourth clk_h edge after the restart
        @(posedge clk_s_o);
        repeat (6) @(posedge clk_bf);
        h_domain_time = $realtime;
      end
    join
    first_ack = ack_time;
    $display("rst_bf_n released at %0.1f ns, clk_h domain out of reset at %0.1f ns, first %s acknowledged at %0.1f ns",
             release_time, h_domain_time, transfer, first_ack);
    if (first_ack < h_domain_time)
      fail($sformatf("first %s acknowledged at %0.1f ns, before the clk_h domain left reset at %0.1f ns",
                     transfer, first_ack, h_domain_time));

    // The first write was carried out, and the port serves the next transfers
    if (transfer == "write")
      host_expect(ADDR_LATENCY, LATENCY_VALUE, "LATENCY after the first write");
    host_expect(ADDR_ID, ID_VALUE, "ID after the first transfer");
    host_expect(ADDR_LATENCY, transfer == "write" ? LATENCY_VALUE : 32'h0000_0020, "LATENCY after the first transfer");
    finish_run();
  end

endmodule
