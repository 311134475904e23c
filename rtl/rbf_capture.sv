// ------------------------------------------------------------------
// rbf_capture.sv   South capture, receive control and read schedule
// ------------------------------------------------------------------

module rbf_capture #(
  parameter int WINDOW_DEPTH = 4
) (
  input  logic         clk,
  input  logic         clk_data,
  input  logic         clk_bf,
  input  logic         rst,
  input  logic         rst_bf_n,
  input  logic         clocks_stop,
  input  logic         test_mode,
  input  logic [223:0] s_data_i,
  input  logic         s_valid_i,
  input  logic         s_start_i,
  input  logic [8:0]   latency,
  input  logic [2:0]   position,

  output logic         rx_open,
  output logic         rx_start,
  output logic         rx_forming,
  output logic         form_valid,
  output logic         front_active,
  output logic [15:0]  write_count,
  output logic [223:0] write_data,

  output logic         lane_fill,
  output logic         lane_step,
  output logic [1:0]   fill_part,
  output logic [10:0]  compute_index,
  output logic         index_large,
  output logic [10:0]  lag_base
);

  localparam int FILL = (WINDOW_DEPTH + 1) / 2;

  logic        rst_bf;
  logic        clear;
  logic        clear_stopped;
  logic        start;
  logic [9:0]  lead;
  logic [9:0]  zero_run;
  logic [9:0]  zero_run_next;
  logic        close;
  logic        open_next;
  logic        open_before;
  logic [15:0] count_next;
  logic [16:0] behind;
  logic        step_seen;
  logic        form_seen;
  logic        step_next;
  logic        form_next;
  logic        fill_next;

  /* verilator lint_off UNUSEDSIGNAL */
  // Only the sign and the part number are needed
  logic [16:0] fill_distance;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] index_next;
  logic        large_next;

  // Local copy of the rst_bf capture
  (* keep *)
  always_ff @(posedge clk_bf) begin
    rst_bf <= !rst_bf_n;
  end

  rbf_stop_clear u_stop_clear (
    .clk_bf      (clk_bf),
    .rst_bf      (rst_bf),
    .clocks_stop (clocks_stop),
    .test_mode   (test_mode),
    .clear       (clear_stopped)
  );

  assign clear = rst || rst_bf;
  assign start = s_start_i && !clear;
  assign lead  = 10'(latency) + 10'(position);

  // ------------------------------------------------------------------
  // Samples
  // ------------------------------------------------------------------

  always_ff @(posedge clk_data) begin
    write_data <= s_valid_i ? s_data_i : '0;
  end

  // ------------------------------------------------------------------
  // Receive control
  // ------------------------------------------------------------------

  // Run of invalid samples ending at this one, z(j)
  always_comb begin
    if (s_valid_i) begin
      zero_run_next = '0;
    end else if (start) begin
      zero_run_next = 10'd1;
    end else if (zero_run == '1) begin
      zero_run_next = zero_run;
    end else begin
      zero_run_next = zero_run + 10'd1;
    end
  end

  assign close      = (zero_run_next == lead + 10'd8);
  assign open_next  = !clear && (start || (rx_open && !close));
  assign count_next = start ? 16'd0 : rx_open ? write_count + 16'd1 : write_count;

  always_ff @(posedge clk or posedge clear_stopped) begin
    if (clear_stopped) begin
      rx_open  <= 1'b0;
      rx_start <= 1'b0;
    end else if (clear) begin
      rx_open  <= 1'b0;
      rx_start <= 1'b0;
    end else begin
      rx_open  <= open_next;
      rx_start <= start;
    end
  end

  always_ff @(posedge clk or posedge clear_stopped) begin
    if (clear_stopped) begin
      write_count <= '0;
      zero_run    <= '0;
    end else if (clear) begin
      write_count <= '0;
      zero_run    <= '0;
    end else if (open_next) begin
      write_count <= count_next;
      zero_run    <= zero_run_next;
    end
  end

  // The clk_bf datapath clock runs two clk_s cycles past the close, so
  // that the last outputs leave the handoff register and the lane flags
  // fall. The drain also runs through a reset for the same reason.
  always_ff @(posedge clk) begin
    open_before  <= rx_open;
    front_active <= open_next || rx_open || open_before;
  end

  // ------------------------------------------------------------------
  // Read schedule, sent with the write count of each cycle
  // ------------------------------------------------------------------
  // Lane stages use it one slot later. Output 0 is computed in the FILL
  // cycles from w = F(0)-2-FILL, output k >= 1 in the cycle w = F(k)-3.
  // The reached phases are kept, so a count that wraps leaves them set.

  // Every phase is a threshold on the count less the lead
  assign behind        = 17'(count_next) - 17'(lead);
  assign step_next     = open_next && ((step_seen && !start) || (signed'(behind) >= -17'sd2));
  assign form_next     = open_next && ((form_seen && !start) || !behind[16]);
  assign fill_distance = behind + 17'(2 + FILL);
  assign fill_next     = open_next && !step_next && !fill_distance[16];
  assign index_next    = behind[15:0] + 16'd3;
  assign large_next    = step_next && ((index_large && !start) || (index_next[15:11] != '0));

  // The next values are low while clear holds, through open_next
  always_ff @(posedge clk or posedge clear_stopped) begin
    if (clear_stopped) begin
      step_seen   <= 1'b0;
      form_seen   <= 1'b0;
      lane_fill   <= 1'b0;
      lane_step   <= 1'b0;
      index_large <= 1'b0;
      rx_forming  <= 1'b0;
      form_valid  <= 1'b0;
    end else begin
      step_seen   <= step_next;
      form_seen   <= form_next;
      lane_fill   <= fill_next;
      lane_step   <= step_next;
      index_large <= large_next;
      rx_forming  <= form_next;
      form_valid  <= form_next && (zero_run_next <= 10'(latency));
    end
  end

  always_ff @(posedge clk) begin
    fill_part     <= fill_distance[1:0];
    compute_index <= step_next ? index_next[10:0] : 11'd0;
    lag_base      <= step_next ? 11'(lead) - 11'd2 : count_next[10:0] + 11'd1;
  end

endmodule
