// ------------------------------------------------------------------
// mures_rbf.sv   Mures-RBF beamformer slice, top level
// ------------------------------------------------------------------

module mures_rbf #(
  parameter int WINDOW_DEPTH = 4
) (
  // North
  input  logic         clk_bf,
  input  logic         clk_cfg,
  input  logic         rst_bf_n,
  input  logic         rst_h_n,
  input  logic         rst_s_n,
  input  logic         rst_cfg_n,
  input  logic         cfg_req_i,
  input  logic         cfg_we_i,
  input  logic [15:0]  cfg_addr_i,
  input  logic [31:0]  cfg_wdata_i,
  output logic         cfg_ack_o,
  output logic [31:0]  cfg_rdata_o,
  input  logic         test_mode_i,
  input  logic         scan_en_i,
  input  logic [15:0]  scan_in_i,
  output logic [15:0]  scan_out_o,

  // South
  input  logic [223:0] s_data_i,
  input  logic         s_valid_i,
  input  logic         s_start_i,
  output logic         clk_s_o,

  // West
  input  logic [87:0]  w_sum_i,
  input  logic         w_valid_i,
  input  logic         w_phase_i,

  // East
  output logic [87:0]  e_sum_o,
  output logic         e_valid_o,
  output logic         e_phase_o,
  output logic [47:0]  b_data_o,
  output logic         b_valid_o,
  output logic         b_phase_o
);

  localparam int BANKS = 8;

  // ------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------

  logic       clk_bf_dp;
  logic       clk_h_free;
  logic       clk_h_chain;
  logic       clk_s_free;
  logic       clk_s_cap;
  logic       rst_bf;
  logic       rst_h;
  logic       rst_s;
  logic       rst_cfg;
  logic       rst_cfg_n_sync;
  logic       clocks_stop;
  logic [1:0] slot_gen;

  logic       rx_open;
  logic       rx_start;
  logic       front_active;
  logic       chain_busy;
  logic       weight_busy;
  logic       en_chain;
  logic       en_s;

  assign en_chain = rx_open || w_valid_i || chain_busy || weight_busy;
  assign en_s     = rx_open || s_start_i;

  rbf_clock_hub u_clock_hub (
    .clk_bf      (clk_bf),
    .rst_bf_n    (rst_bf_n),
    .test_mode_i (test_mode_i),
    .scan_en_i   (scan_en_i),
    .rst_h       (rst_h),
    .en_bf       (front_active),
    .en_chain    (en_chain),
    .en_s        (en_s),
    .clk_bf_dp   (clk_bf_dp),
    .clk_h_free  (clk_h_free),
    .clk_h_chain (clk_h_chain),
    .clk_s_free  (clk_s_free),
    .clk_s_cap   (clk_s_cap),
    .clk_s_o     (clk_s_o),
    .rst_bf      (rst_bf),
    .clocks_stop (clocks_stop),
    .slot_gen    (slot_gen)
  );

  rbf_reset_sync u_rst_h_sync (
    .clk       (clk_h_free),
    .rst_n     (rst_h_n),
    .test_mode (test_mode_i),
    .rst       (rst_h)
  );

  rbf_reset_sync u_rst_s_sync (
    .clk       (clk_s_free),
    .rst_n     (rst_s_n),
    .test_mode (test_mode_i),
    .rst       (rst_s)
  );

  rbf_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_rst_cfg_sync (
    .clk       (clk_cfg),
    .rst_n     (rst_cfg_n),
    .test_mode (test_mode_i),
    .rst       (rst_cfg)
  );

  assign rst_cfg_n_sync = !rst_cfg;

  // ------------------------------------------------------------------
  // Register port, registers and held states
  // ------------------------------------------------------------------

  logic          access;
  logic          write;
  logic [15:0]   address;
  logic [23:0]   write_data;
  logic [31:0]   read_data;
  logic          held_write;
  logic [7:0]    held_index;
  logic [23:0]   held_write_data;
  logic [31:0]   held_read_data;
  logic [5375:0] held_state;
  logic [2:0]    status_bf;
  logic [15:0]   slope_flag;
  logic          phase_error;
  logic [2:0]    position;
  logic [8:0]    latency;
  logic [2:0]    status_clear;
  logic          rx_copy;
  logic          second_half;
  logic [8:0]    capture_latency;
  logic [2:0]    capture_position;
  logic [2:0]    rx_position;
  logic          rx_last;
  logic [15:0]   rx_aperture;

  // Per-event settings are taken at the edge of the held-state copy, the
  // first clk_h edge after S_0
  assign rx_copy = rx_start && !second_half;

  rbf_cfg_port u_cfg_port (
    .clk_cfg     (clk_cfg),
    .rst_cfg_n   (rst_cfg_n_sync),
    .cfg_req_i   (cfg_req_i),
    .cfg_we_i    (cfg_we_i),
    .cfg_addr_i  (cfg_addr_i),
    .cfg_wdata_i (cfg_wdata_i),
    .cfg_ack_o   (cfg_ack_o),
    .cfg_rdata_o (cfg_rdata_o),
    .clk_h       (clk_h_free),
    .rst_h       (rst_h),
    .rst_bf      (rst_bf),
    .clk_bf      (clk_bf),
    .clocks_stop (clocks_stop),
    .test_mode   (test_mode_i),
    .access      (access),
    .write       (write),
    .address     (address),
    .write_data  (write_data),
    .read_data   (read_data)
  );

  rbf_regs u_regs (
    .clk              (clk_h_free),
    .rst              (rst_h),
    .access           (access),
    .write            (write),
    .address          (address),
    .write_data       (write_data),
    .read_data        (read_data),
    .held_write       (held_write),
    .held_index       (held_index),
    .held_write_data  (held_write_data),
    .held_read_data   (held_read_data),
    .status_bf        (status_bf),
    .slope_flag       (slope_flag),
    .phase_error      (phase_error),
    .rx_open          (rx_open),
    .rx_copy          (rx_copy),
    .position         (position),
    .latency          (latency),
    .status_clear     (status_clear),
    .capture_latency  (capture_latency),
    .capture_position (capture_position),
    .rx_position      (rx_position),
    .rx_last          (rx_last),
    .rx_aperture      (rx_aperture)
  );

  rbf_held_states u_held_states (
    .clk         (clk_h_free),
    .test_enable (scan_en_i),
    .write       (held_write),
    .index       (held_index),
    .write_data  (held_write_data),
    .read_data   (held_read_data),
    .held_state  (held_state)
  );

  // ------------------------------------------------------------------
  // Delay generators
  // ------------------------------------------------------------------

  logic [1023:0] gen_q;

  rbf_delay_gen u_delay_gen (
    .clk         (clk_bf_dp),
    .rst         (rst_h),
    .slot        (slot_gen),
    .rx_start    (rx_start),
    .rx_open     (rx_open),
    .latency     (latency),
    .position    (position),
    .held_state  (held_state),
    .gen_q       (gen_q),
    .slope_flag  (slope_flag)
  );

  // ------------------------------------------------------------------
  // Capture
  // ------------------------------------------------------------------

  logic          rx_forming;
  logic          form_valid;
  logic [223:0]  sample_data;
  logic          lane_fill;
  logic          lane_step;
  logic [1:0]    fill_part;
  logic [10:0]   compute_index;
  logic          index_large;
  logic [10:0]   lag_base;

  // Only the bank address is taken from the write count
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]   write_count;
  /* verilator lint_on UNUSEDSIGNAL */

  rbf_capture #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_capture (
    .clk           (clk_s_free),
    .clk_data      (clk_s_cap),
    .clk_bf        (clk_bf),
    .rst           (rst_s),
    .rst_bf_n      (rst_bf_n),
    .clocks_stop   (clocks_stop),
    .test_mode     (test_mode_i),
    .s_data_i      (s_data_i),
    .s_valid_i     (s_valid_i),
    .s_start_i     (s_start_i),
    .latency       (capture_latency),
    .position      (capture_position),
    .rx_open       (rx_open),
    .rx_start      (rx_start),
    .rx_forming    (rx_forming),
    .form_valid    (form_valid),
    .front_active  (front_active),
    .write_count   (write_count),
    .write_data    (sample_data),
    .lane_fill     (lane_fill),
    .lane_step     (lane_step),
    .fill_part     (fill_part),
    .compute_index (compute_index),
    .index_large   (index_large),
    .lag_base      (lag_base)
  );

  // ------------------------------------------------------------------
  // Banks, lanes and interpolators
  // ------------------------------------------------------------------

  logic [239:0] interpolated;
  logic [23:0]  lane_flags;

  for (genvar b = 0; b < BANKS; b++) begin : u_bank
    logic        read_enable;
    logic [8:0]  read_address;
    logic [27:0] bank_data;
    logic [27:0] sample0;
    logic [27:0] sample1;
    logic [7:0]  fraction;
    logic [1:0]  sample0_enable;
    logic [1:0]  sample1_enable;

    rbf_sram_bank u_memory (
      .clk_write     (clk_s_cap),
      .write_enable  (rx_open),
      .write_address (write_count[8:0]),
      .write_data    (sample_data[28*b+:28]),
      .clk_read      (clk_bf_dp),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (bank_data)
    );

    rbf_lane #(
      .WINDOW_DEPTH (WINDOW_DEPTH)
    ) u_lane (
      .clk            (clk_bf_dp),
      .clk_free       (clk_bf),
      .rst_bf_n       (rst_bf_n),
      .clocks_stop    (clocks_stop),
      .test_enable    (scan_en_i),
      .line_delay     (gen_q[128*b+:128]),
      .channel_enable (rx_aperture[2*b+:2]),
      .lane_fill      (lane_fill),
      .lane_step      (lane_step),
      .fill_part      (fill_part),
      .compute_index  (compute_index),
      .index_large    (index_large),
      .lag_base       (lag_base),
      .read_enable    (read_enable),
      .read_address   (read_address),
      .read_data      (bank_data),
      .sample0        (sample0),
      .sample1        (sample1),
      .fraction       (fraction),
      .sample0_enable (sample0_enable),
      .sample1_enable (sample1_enable),
      .flags          (lane_flags[3*b+:3])
    );

    for (genvar i = 0; i < 2; i++) begin : g_channel
      rbf_interp u_interp (
        .clk            (clk_bf_dp),
        .sample0        (sample0[14*i+:14]),
        .sample1        (sample1[14*i+:14]),
        .fraction       (fraction[4*i+:4]),
        .sample0_enable (sample0_enable[i]),
        .sample1_enable (sample1_enable[i]),
        .value          (interpolated[15*(2*b+i)+:15])
      );
    end
  end

  // ------------------------------------------------------------------
  // Adder trees
  // ------------------------------------------------------------------

  logic [87:0] local_sum;
  logic        local_dropped;

  rbf_tree u_tree (
    .clk           (clk_bf_dp),
    .clk_free      (clk_bf),
    .rst_bf_n      (rst_bf_n),
    .clocks_stop   (clocks_stop),
    .test_enable   (scan_en_i),
    .rst_h         (rst_h),
    .value         (interpolated),
    .rx_forming    (rx_forming),
    .rx_start      (rx_start),
    .lane_flags    (lane_flags),
    .status_clear  (status_clear),
    .local_sum     (local_sum),
    .local_dropped (local_dropped),
    .status_bf     (status_bf)
  );

  // ------------------------------------------------------------------
  // Chain and weighting
  // ------------------------------------------------------------------

  rbf_chain u_chain (
    .clk_bf        (clk_bf),
    .clk_h_free    (clk_h_free),
    .clk_h_chain   (clk_h_chain),
    .rst_h         (rst_h),
    .rst_bf_n      (rst_bf_n),
    .clocks_stop   (clocks_stop),
    .test_mode     (test_mode_i),
    .position      (rx_position),
    .form_valid    (form_valid),
    .rx_start      (rx_start),
    .local_sum     (local_sum),
    .local_dropped (local_dropped),
    .w_sum_i       (w_sum_i),
    .w_valid_i     (w_valid_i),
    .w_phase_i     (w_phase_i),
    .e_sum_o       (e_sum_o),
    .e_valid_o     (e_valid_o),
    .e_phase_o     (e_phase_o),
    .phase_error   (phase_error),
    .chain_busy    (chain_busy),
    .second_half   (second_half)
  );

  rbf_weight u_weight (
    .clk_bf      (clk_bf),
    .clk_h_free  (clk_h_free),
    .clk_h_chain (clk_h_chain),
    .rst_h       (rst_h),
    .rst_bf_n    (rst_bf_n),
    .clocks_stop (clocks_stop),
    .test_enable (scan_en_i),
    .test_mode   (test_mode_i),
    .last        (rx_last),
    .e_sum       (e_sum_o),
    .e_valid     (e_valid_o),
    .b_data_o    (b_data_o),
    .b_valid_o   (b_valid_o),
    .b_phase_o   (b_phase_o),
    .weight_busy (weight_busy)
  );

  // ------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------

  // The chains are stitched by the flow, which also drives these outputs
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in    = scan_in_i;
  assign scan_out_o = '0;

endmodule
