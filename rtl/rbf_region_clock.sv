// ------------------------------------------------------------------
// rbf_region_clock.sv   Local rst_bf capture and slot counter
// ------------------------------------------------------------------

module rbf_region_clock (
  input  logic       clk_free,
  input  logic       rst_bf_n,
  input  logic       clocks_stop,
  output logic       rst,
  output logic [1:0] slot
);

  // Every region that uses rst_bf or the slot holds its own copy on the
  // ungated clk_bf, so that neither fans out across the die from the
  // hub. keep stops flat synthesis from merging the equal copies.

  (* keep *)
  always_ff @(posedge clk_free) begin
    rst <= !rst_bf_n;
  end

  (* keep *)
  always_ff @(posedge clk_free) begin
    if (clocks_stop) begin
      slot <= 2'd3;
    end else begin
      slot <= slot + 2'd1;
    end
  end

endmodule
