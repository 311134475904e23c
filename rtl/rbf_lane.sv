// ------------------------------------------------------------------
// rbf_lane.sv   Read sequencer and windows of one bank
// ------------------------------------------------------------------

module rbf_lane #(
  parameter int WINDOW_DEPTH = 4
) (
  input  logic         clk,
  input  logic         clk_free,
  input  logic         rst_bf_n,
  input  logic         clocks_stop,
  input  logic         test_enable,
  input  logic [127:0] line_delay,
  input  logic [1:0]   channel_enable,

  input  logic         lane_fill,
  input  logic         lane_step,
  input  logic [1:0]   fill_part,
  input  logic [10:0]  compute_index,
  input  logic         index_large,
  input  logic [10:0]  lag_base,

  output logic         read_enable,
  output logic [8:0]   read_address,
  input  logic [27:0]  read_data,

  output logic [27:0]  sample0,
  output logic [27:0]  sample1,
  output logic [7:0]   fraction,
  output logic [1:0]   sample0_enable,
  output logic [1:0]   sample1_enable,
  output logic [2:0]   flags
);

  localparam int                   ENTRIES     = WINDOW_DEPTH + 2;
  localparam int                   CODE_BITS   = (WINDOW_DEPTH <= 4) ? 2 : 3;
  localparam logic [CODE_BITS-1:0] OUTSIDE     = '1;
  localparam logic [2:0]           SPREAD_MAX  = 3'(WINDOW_DEPTH - 2);
  localparam logic [2:0]           OFFSET_LAST = 3'(WINDOW_DEPTH - 1);

  function automatic logic [2:0] wrap(input logic [3:0] value);
    if (value >= 4'(ENTRIES)) begin
      return 3'(value - 4'(ENTRIES));
    end
    return value[2:0];
  endfunction

  // |value| limited to 7
  function automatic logic [2:0] limit(input logic [12:0] value);
    if (!value[12]) begin
      return (value[11:3] == '0) ? value[2:0] : 3'd7;
    end
    return ((value[11:3] == '1) && (value[2:0] != '0)) ? 3'(-value[2:0]) : 3'd7;
  endfunction

  function automatic logic [2:0] add_limited(input logic [2:0] first, input logic [2:0] second);
    logic [3:0] sum;
    sum = 4'(first) + 4'(second);
    return sum[3] ? 3'd7 : sum[2:0];
  endfunction

  logic                   rst;
  logic [1:0]             slot;
  logic                   clk_sample;
  logic                   clk_schedule;
  logic                   clk_bound;
  logic                   clk_plan;
  logic                   clk_hold;
  logic                   clk_odd_line;

  logic [15:0]            even_fraction;
  logic [63:0]            odd_delay;

  logic                   schedule_fill;
  logic                   schedule_step;
  logic [1:0]             schedule_part;
  logic [10:0]            schedule_index;
  logic                   schedule_large;
  logic [10:0]            schedule_lag;
  logic                   schedule_first;

  logic                   channel;
  logic signed [11:0]     whole [4];
  logic [12:0]            pair_difference [2];
  logic signed [11:0]     pair_low [2];
  logic [12:0]            cross_difference [4];
  logic [2:0]             cross_rise [4];
  logic [1:0]             base_pair;
  logic                   base_negative;
  logic signed [11:0]     bound_low;
  logic [2:0]             bound_first;
  logic [2:0]             bound_spread [2];
  logic [2:0]             bound_rise;
  logic [2:0]             pair_rise [2];
  logic [2:0]             near [4];
  logic [2:0]             spread;
  logic [CODE_BITS-1:0]   codes [4];
  logic [2:0]             last_offset;
  logic [1:0]             rise;
  logic [1:0]             step_advance;
  logic [3:0]             next_offset;
  logic [2:0]             step_offset;
  logic [2:0]             offset;
  logic [2:0]             step_pointer;
  logic [1:0]             last_low [2];
  logic [2:0]             last_spread [2];
  logic [2:0]             last_pointer [2];

  logic                   plan_active;
  logic                   plan_span;
  logic [2:0]             plan_offset;
  logic [2:0]             plan_last;
  logic [4*CODE_BITS-1:0] plan_codes;
  logic [1:0]             plan_advance;
  logic [2:0]             plan_pointer;
  logic signed [13:0]     plan_index;
  logic signed [12:0]     plan_lag;

  logic                   fetch_channel;
  logic signed [13:0]     index;
  logic signed [12:0]     lag;
  logic [1:0]             fetch_valid;
  logic [1:0]             fetch_negative;
  logic [1:0]             fetch_ahead;
  logic [1:0]             fetch_stale;
  logic [2:0]             raised;

  logic [1:0]             fetch_read;
  logic [1:0]             fetch_write;
  logic [1:0]             fetch_zero;
  logic [8:0]             fetch_address;
  logic [2:0]             fetch_position;

  logic                   pick;
  logic                   issue_write;
  logic                   issue_zero;
  logic [2:0]             issue_position;
  logic                   access_write;
  logic                   access_zero;
  logic [2:0]             access_position;
  logic                   return_write;
  logic                   return_zero;
  logic [2:0]             return_position;
  logic [13:0]            return_even;
  logic [13:0]            return_odd;
  logic                   hold_write;
  logic [2:0]             hold_position;
  logic [13:0]            hold_data;
  logic                   even_write;
  logic [2:0]             even_position;
  logic [13:0]            even_data;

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
  // Slot gates
  // ------------------------------------------------------------------

  rbf_clock_gate u_gate_sample (
    .clk         (clk),
    .enable      (slot == 2'd3),
    .test_enable (test_enable),
    .gated_clk   (clk_sample)
  );

  rbf_clock_gate u_gate_schedule (
    .clk         (clk),
    .enable      (slot == 2'd0),
    .test_enable (test_enable),
    .gated_clk   (clk_schedule)
  );

  rbf_clock_gate u_gate_bound (
    .clk         (clk),
    .enable      (!slot[0]),
    .test_enable (test_enable),
    .gated_clk   (clk_bound)
  );

  rbf_clock_gate u_gate_plan (
    .clk         (clk),
    .enable      (slot[0]),
    .test_enable (test_enable),
    .gated_clk   (clk_plan)
  );

  rbf_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (slot == 2'd2),
    .test_enable (test_enable),
    .gated_clk   (clk_hold)
  );

  rbf_clock_gate u_gate_odd_line (
    .clk         (clk),
    .enable      (slot == 2'd1),
    .test_enable (test_enable),
    .gated_clk   (clk_odd_line)
  );

  // ------------------------------------------------------------------
  // Delays and schedule
  // ------------------------------------------------------------------

  // The generators hold q(k) across the clk_s edge three samples before
  // output k is formed.
  always_ff @(posedge clk_sample) begin
    for (int line = 0; line < 4; line++) begin
      even_fraction[4*line+:4] <= line_delay[16*line+:4];
    end
    odd_delay <= line_delay[127:64];
  end

  // Taken one slot after the clk_s edge, clear of the clk_s change
  always_ff @(posedge clk) begin
    if (rst) begin
      schedule_fill <= 1'b0;
      schedule_step <= 1'b0;
    end else if (slot == 2'd0) begin
      schedule_fill <= lane_fill;
      schedule_step <= lane_step;
    end
  end

  always_ff @(posedge clk_schedule) begin
    schedule_part  <= fill_part;
    schedule_index <= compute_index;
    schedule_large <= index_large;
    schedule_lag   <= lag_base;
  end

  assign schedule_first = schedule_fill && (schedule_part == 2'd0);

  // ------------------------------------------------------------------
  // Window base
  // ------------------------------------------------------------------
  // The bound and plan stages serve the even channel in slots 0 and 1
  // and the odd one in slots 2 and 3. The fetch stage follows one slot
  // later. Each stage loads every second clk_bf edge.

  assign channel = slot[1];

  // Whole samples q >>> 4 of the channel in the next bound stage. They
  // are loaded one slot ahead, channel 0 from the generators at the clk_s
  // edge and channel 1 from its delay register, so that no slot decode
  // lies between a register and the compares.
  always_ff @(posedge clk_plan) begin
    for (int line = 0; line < 4; line++) begin
      whole[line] <= slot[1] ? line_delay[16*line+4+:12] : odd_delay[16*line+4+:12];
    end
  end

  // The base is the lowest line. Each line's distance above it is kept
  // to three bits, saturating at 7, which is above every window offset.
  // The differences that order the lines also give the distances: within
  // a pair, and from the lower of each pair to the base. The four
  // differences across the pairs are all formed and limited, and the pair
  // signs pick the one between the lower lines, so only one carry chain
  // is in series.
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      pair_difference[pair] = 13'(whole[2*pair]) - 13'(whole[2*pair+1]);
      pair_low[pair]        = pair_difference[pair][12] ? whole[2*pair] : whole[2*pair+1];
    end
    for (int first = 0; first < 2; first++) begin
      for (int second = 0; second < 2; second++) begin
        cross_difference[2*first+second] = 13'(whole[first]) - 13'(whole[2+second]);
        cross_rise[2*first+second]       = limit(cross_difference[2*first+second]);
      end
    end
    base_pair     = {!pair_difference[0][12], !pair_difference[1][12]};
    base_negative = cross_difference[base_pair][12];
  end

  always_ff @(posedge clk_bound) begin
    bound_low       <= base_negative ? pair_low[0] : pair_low[1];
    bound_first     <= {base_negative, pair_difference[1][12], pair_difference[0][12]};
    bound_spread[0] <= limit(pair_difference[0]);
    bound_spread[1] <= limit(pair_difference[1]);
    bound_rise      <= cross_rise[base_pair];
  end

  // ------------------------------------------------------------------
  // Fetch plan
  // ------------------------------------------------------------------
  // The spread t(k) - b(k) - 1 is the largest distance.

  always_comb begin
    pair_rise[0] = bound_first[2] ? 3'd0 : bound_rise;
    pair_rise[1] = bound_first[2] ? bound_rise : 3'd0;
    for (int pair = 0; pair < 2; pair++) begin
      if (bound_first[pair]) begin
        near[2*pair]   = pair_rise[pair];
        near[2*pair+1] = add_limited(pair_rise[pair], bound_spread[pair]);
      end else begin
        near[2*pair]   = add_limited(pair_rise[pair], bound_spread[pair]);
        near[2*pair+1] = pair_rise[pair];
      end
    end
    spread = '0;
    for (int line = 0; line < 4; line++) begin
      codes[line] = (near[line] <= SPREAD_MAX) ? CODE_BITS'(near[line]) : OUTSIDE;
      if (near[line] > spread) begin
        spread = near[line];
      end
    end
  end

  assign last_offset = (spread >= SPREAD_MAX) ? OFFSET_LAST : spread + 3'd1;

  // From one output to the next every line's n moves by 0 to 2 samples,
  // because q moves by at most two quanta. The base b(k) - k therefore
  // moves by -1 to 1, and two bits of it give that rise exactly.
  assign rise         = bound_low[1:0] - last_low[channel];
  assign step_advance = rise + 2'd1;

  // First fetch above t(k-1), relative to b(k): the previous spread less
  // the rise, plus one. An offset beyond the window saturates, and then
  // no fetch is made.
  assign next_offset  = 4'(last_spread[channel]) + 4'd2 - 4'(step_advance);
  assign step_offset  = ((last_spread[channel] == 3'd7) || (next_offset > 4'd6)) ? 3'd7 : next_offset[2:0];
  assign offset       = schedule_fill ? {schedule_part, 1'b0} : step_offset;
  assign step_pointer = wrap(4'(last_pointer[channel]) + 4'(step_advance));

  always_ff @(posedge clk) begin
    if (rst) begin
      plan_active  <= 1'b0;
      plan_advance <= '0;
    end else if (slot[0]) begin
      plan_active  <= schedule_fill || schedule_step;
      plan_advance <= schedule_step ? step_advance : 2'd0;
    end
  end

  // Index k + b(k) + offset and lag w - i, less the offset until the
  // fetch stage adds it
  always_ff @(posedge clk_plan) begin
    plan_span   <= (schedule_step || schedule_first) && (spread > SPREAD_MAX);
    plan_last   <= last_offset;
    plan_codes  <= {codes[3], codes[2], codes[1], codes[0]};
    plan_offset <= offset;
    plan_index  <= 14'(schedule_index) + 14'(bound_low);
    plan_lag    <= 13'(signed'(schedule_lag)) - 13'(bound_low);
    if (schedule_fill) begin
      plan_pointer <= 3'd0;
    end else if (schedule_step) begin
      plan_pointer <= step_pointer;
    end else begin
      plan_pointer <= last_pointer[channel];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_pointer[0] <= 3'd0;
      last_pointer[1] <= 3'd0;
    end else if (slot[0] && (schedule_fill || schedule_step)) begin
      last_pointer[channel] <= schedule_fill ? 3'd0 : step_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (slot[0] && (schedule_fill || schedule_step)) begin
      last_low[channel]    <= bound_low[1:0];
      last_spread[channel] <= spread;
    end
  end

  // ------------------------------------------------------------------
  // Fetches, up to two per channel
  // ------------------------------------------------------------------
  // Index i = k + start and lag w - i. The second fetch is i + 1. The
  // index sign matters only while k is below 2048.

  assign fetch_channel = !slot[1];
  assign index         = plan_index + 14'(plan_offset);
  assign lag           = plan_lag - 13'(plan_offset);

  always_comb begin
    for (int second = 0; second < 2; second++) begin
      fetch_valid[second] = plan_active && ({1'b0, plan_offset} + 4'(second) <= {1'b0, plan_last});
    end
    fetch_negative[0] = !schedule_large && (index < 14'sd0);
    fetch_negative[1] = !schedule_large && (index < -14'sd1);
    fetch_ahead[0]    = (lag < 13'sd2);
    fetch_ahead[1]    = (lag < 13'sd3);
    fetch_stale[0]    = (lag > 13'sd511);
    fetch_stale[1]    = (lag > 13'sd512);
    raised[0]         = |(fetch_valid & ~fetch_negative & fetch_ahead);
    raised[1]         = |(fetch_valid & ~fetch_negative & fetch_stale);
    raised[2]         = plan_active && plan_span;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_read  <= '0;
      fetch_write <= '0;
      flags       <= '0;
    end else begin
      if (!slot[0]) begin
        fetch_read  <= fetch_valid & ~(fetch_negative | fetch_ahead | fetch_stale);
        fetch_write <= fetch_valid;
      end
      flags <= (!slot[0] && channel_enable[fetch_channel]) ? raised : 3'd0;
    end
  end

  always_ff @(posedge clk_bound) begin
    fetch_zero     <= fetch_negative | fetch_ahead | fetch_stale;
    fetch_address  <= index[8:0];
    fetch_position <= wrap(4'(plan_pointer) + 4'(plan_offset));
  end

  // ------------------------------------------------------------------
  // Bank port B
  // ------------------------------------------------------------------
  // Slots 0 and 1 read the even channel, slots 2 and 3 the odd one. Each
  // request carries its tag past the SRAM and the read register.

  assign pick = !slot[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable  <= 1'b0;
      issue_write  <= 1'b0;
      access_write <= 1'b0;
      return_write <= 1'b0;
    end else begin
      read_enable  <= fetch_read[pick];
      issue_write  <= fetch_write[pick];
      access_write <= issue_write;
      return_write <= access_write;
    end
  end

  always_ff @(posedge clk) begin
    read_address    <= fetch_address + 9'(pick);
    issue_zero      <= fetch_zero[pick];
    issue_position  <= wrap(4'(fetch_position) + 4'(pick));
    access_zero     <= issue_zero;
    access_position <= issue_position;
    return_zero     <= access_zero;
    return_position <= access_position;
  end

  assign return_even = return_zero ? 14'd0 : read_data[13:0];
  assign return_odd  = return_zero ? 14'd0 : read_data[27:14];

  // The even channel's first sample is held past the clk_s edge, because
  // its entry may still be in use by the output before. It is written
  // one slot after its partner.
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_write <= 1'b0;
    end else if (slot == 2'd2) begin
      hold_write <= return_write;
    end
  end

  always_ff @(posedge clk_hold) begin
    hold_position <= return_position;
    hold_data     <= return_even;
  end

  always_comb begin
    if (slot == 2'd3) begin
      even_write    = return_write;
      even_position = return_position;
      even_data     = return_even;
    end else begin
      even_write    = (slot == 2'd0) && hold_write;
      even_position = hold_position;
      even_data     = hold_data;
    end
  end

  // ------------------------------------------------------------------
  // Windows
  // ------------------------------------------------------------------

  rbf_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window_even (
    .clk              (clk),
    .clk_sample       (clk_sample),
    .clk_line         (clk_sample),
    .rst              (rst),
    .test_enable      (test_enable),
    .slot             (slot),
    .channel_enable   (channel_enable[0]),
    .line_fraction    (even_fraction),
    .line_load        (slot == 2'd3),
    .line_offset      (plan_codes),
    .line_pointer     (plan_pointer),
    .line_advance     (plan_advance),
    .clear            ((slot == 2'd3) && schedule_first),
    .write            (even_write),
    .write_position   (even_position),
    .write_data       (even_data),
    .sample0          (sample0[13:0]),
    .sample1          (sample1[13:0]),
    .fraction         (fraction[3:0]),
    .sample0_enable   (sample0_enable[0]),
    .sample1_enable   (sample1_enable[0])
  );

  rbf_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window_odd (
    .clk              (clk),
    .clk_sample       (clk_sample),
    .clk_line         (clk_odd_line),
    .rst              (rst),
    .test_enable      (test_enable),
    .slot             (slot),
    .channel_enable   (channel_enable[1]),
    .line_fraction    ({odd_delay[48+:4], odd_delay[32+:4], odd_delay[16+:4], odd_delay[0+:4]}),
    .line_load        (slot == 2'd1),
    .line_offset      (plan_codes),
    .line_pointer     (plan_pointer),
    .line_advance     (plan_advance),
    .clear            ((slot == 2'd3) && schedule_first),
    .write            (!slot[1] && return_write),
    .write_position   (return_position),
    .write_data       (return_odd),
    .sample0          (sample0[27:14]),
    .sample1          (sample1[27:14]),
    .fraction         (fraction[7:4]),
    .sample0_enable   (sample0_enable[1]),
    .sample1_enable   (sample1_enable[1])
  );

endmodule
