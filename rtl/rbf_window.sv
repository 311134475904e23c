// ------------------------------------------------------------------
// rbf_window.sv   Sample window and line select of one channel
// ------------------------------------------------------------------

module rbf_window #(
  parameter int WINDOW_DEPTH = 4,
  localparam int CODE_BITS  = (WINDOW_DEPTH <= 4) ? 2 : 3
) (
  input  logic                   clk,
  input  logic                   clk_sample,
  input  logic                   clk_line,
  input  logic                   rst,
  input  logic                   test_enable,
  input  logic [1:0]             slot,
  input  logic                   channel_enable,

  input  logic [15:0]            line_fraction,
  input  logic                   line_load,
  input  logic [4*CODE_BITS-1:0] line_offset,
  input  logic [2:0]             line_pointer,
  input  logic [1:0]             line_advance,

  input  logic                   clear,
  input  logic                   write,
  input  logic [2:0]             write_position,
  input  logic [13:0]            write_data,

  output logic [13:0]            sample0,
  output logic [13:0]            sample1,
  output logic [3:0]             fraction,
  output logic                   sample0_enable,
  output logic                   sample1_enable
);

  // Two entries beyond the window take the fetches of the next output
  // while the current one still reads its own entries.
  localparam int                   ENTRIES = WINDOW_DEPTH + 2;
  localparam logic [CODE_BITS-1:0] OUTSIDE = '1;

  function automatic logic [2:0] wrap(input logic [3:0] value);
    if (value >= 4'(ENTRIES)) begin
      return 3'(value - 4'(ENTRIES));
    end
    return value[2:0];
  endfunction

  logic                   sample_edge;
  logic [ENTRIES-1:0][13:0] entry;
  logic [ENTRIES-1:0]     filled;
  logic [ENTRIES-1:0]     written;
  logic [ENTRIES-1:0]     leaving;

  logic [15:0]            pending_fraction;
  logic [4*CODE_BITS-1:0] pending_offset;
  logic [2:0]             pending_pointer;
  logic [1:0]             pending_advance;
  logic [15:0]            ready_fraction;
  logic [4*CODE_BITS-1:0] ready_offset;
  logic [2:0]             ready_pointer;
  logic [1:0]             ready_advance;
  logic [15:4]            active_fraction;
  logic [4*CODE_BITS-1:CODE_BITS] active_offset;
  logic [2:0]             active_pointer;

  logic [1:0]             next_line;
  logic [CODE_BITS-1:0]   next_offset;
  logic [2:0]             next_pointer;
  logic [3:0]             next_fraction;
  logic [ENTRIES-1:0]     present_select;
  logic [3:0]             present_fraction;
  logic                   present_valid;

  assign sample_edge = (slot == 2'd3);

  // ------------------------------------------------------------------
  // Line pipeline
  // ------------------------------------------------------------------
  // Line 0 is taken from the ready stage at the clk_s edge, so the active
  // stage keeps lines 1 to 3 only. clk_sample runs at the clk_s edge
  // alone and clk_line at line_load alone.

  always_ff @(posedge clk_sample) begin
    pending_fraction <= line_fraction;
    ready_fraction   <= pending_fraction;
    ready_offset     <= pending_offset;
    ready_pointer    <= pending_pointer;
    active_fraction  <= ready_fraction[15:4];
    active_offset    <= ready_offset[4*CODE_BITS-1:CODE_BITS];
    active_pointer   <= ready_pointer;
  end

  always_ff @(posedge clk_line) begin
    pending_offset  <= line_offset;
    pending_pointer <= line_pointer;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_advance <= '0;
      ready_advance   <= '0;
    end else begin
      if (line_load) begin
        pending_advance <= line_advance;
      end
      if (sample_edge) begin
        ready_advance <= pending_advance;
      end
    end
  end

  // ------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------

  // Samples below the new base leave at the clk_s edge, and a new receive
  // empties the window.
  always_comb begin
    leaving = clear ? '1 : '0;
    for (int step = 0; step < 2; step++) begin
      if (sample_edge && (2'(step) < ready_advance)) begin
        leaving[wrap(4'(active_pointer) + 4'(step))] = 1'b1;
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      written[e] = write && (write_position == 3'(e));
    end
  end

  // An entry keeps its last sample and a flag says whether it still
  // holds one. An empty entry reads as zero through the interpolator's
  // enables. A fetch landing on a leaving entry is the newer sample, so
  // it wins.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic clk_entry;

    rbf_clock_gate u_gate (
      .clk         (clk),
      .enable      (written[e]),
      .test_enable (test_enable),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      entry[e] <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (written[e]) begin
        filled[e] <= 1'b1;
      end else if (leaving[e]) begin
        filled[e] <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Line select, line j in slot j
  // ------------------------------------------------------------------

  assign next_line = slot + 2'd1;

  always_comb begin
    if (sample_edge) begin
      next_offset   = ready_offset[CODE_BITS-1:0];
      next_pointer  = ready_pointer;
      next_fraction = ready_fraction[3:0];
    end else begin
      next_offset   = active_offset[CODE_BITS*next_line+:CODE_BITS];
      next_pointer  = active_pointer;
      next_fraction = active_fraction[4*next_line+:4];
    end
  end

  // The entry is kept one-hot, so that no decode lies between this
  // register and the entry multiplexers ahead of the interpolator
  always_ff @(posedge clk) begin
    present_select   <= ENTRIES'(1) << wrap(4'(next_pointer) + 4'(next_offset));
    present_fraction <= next_fraction;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      present_valid <= 1'b0;
    end else begin
      present_valid <= channel_enable && (next_offset != OUTSIDE);
    end
  end

  always_comb begin
    sample0        = '0;
    sample1        = '0;
    sample0_enable = 1'b0;
    sample1_enable = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      sample0        = sample0 | (entry[e] & {14{present_select[e]}});
      sample1        = sample1 | (entry[(e+1)%ENTRIES] & {14{present_select[e]}});
      sample0_enable = sample0_enable | (present_select[e] && filled[e]);
      sample1_enable = sample1_enable | (present_select[e] && filled[(e+1)%ENTRIES]);
    end
    sample0_enable = sample0_enable && present_valid;
    sample1_enable = sample1_enable && present_valid;
  end

  assign fraction = present_fraction;

endmodule
