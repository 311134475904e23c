// ------------------------------------------------------------------
// rbf_cfg_port.sv   Register port and clk_h bridge
// ------------------------------------------------------------------

module rbf_cfg_port (
  // clk_cfg side
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        cfg_req_i,
  input  logic        cfg_we_i,
  input  logic [15:0] cfg_addr_i,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata_i,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_ack_o,
  output logic [31:0] cfg_rdata_o,

  // clk_h side
  input  logic        clk_h,
  input  logic        rst_h,
  input  logic        rst_bf,
  input  logic        clk_bf,
  input  logic        clocks_stop,
  input  logic        test_mode,
  output logic        access,
  output logic        write,
  output logic [15:0] address,
  output logic [23:0] write_data,
  input  logic [31:0] read_data
);

  logic        cfg_reset;
  logic        request;
  logic        write_hold;
  logic [15:0] address_hold;
  logic [23:0] write_data_hold;
  logic        acknowledge_sync;
  logic        blocked_sync;
  logic        pending_sync;
  logic [1:0]  request_stages;
  logic        request_sync;
  logic        write_late;
  logic [15:0] address_late;
  logic [23:0] write_data_late;
  logic        write_h;
  logic [15:0] address_h;
  logic [23:0] write_data_h;
  logic        acknowledge;
  logic [1:0]  resume;
  logic        blocked;
  logic        clear_stopped;
  logic [31:0] read_hold;

  // ------------------------------------------------------------------
  // clk_cfg side
  // ------------------------------------------------------------------

  // Request and acknowledge
  // A request is raised only while the returned acknowledge, blocked and
  // pending levels read low, so that a level left high by the clk_h side
  // is never taken for this one. A request that rst_cfg_n dropped can
  // still sit in the second clk_h stage, frozen while clk_bf is stopped,
  // and the pending level holds the next one back until it has left.
  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      request     <= 1'b0;
      cfg_ack_o   <= 1'b0;
      cfg_rdata_o <= '0;
    end else if (cfg_ack_o) begin
      if (!cfg_req_i) begin
        request   <= 1'b0;
        cfg_ack_o <= 1'b0;
      end else if (blocked_sync) begin
        cfg_ack_o <= 1'b0;
      end
    end else if (request) begin
      if (!cfg_req_i) begin
        request <= 1'b0;
      end else if (acknowledge_sync && !blocked_sync) begin
        cfg_ack_o <= 1'b1;
        if (!write_hold) begin
          cfg_rdata_o <= read_hold;
        end
      end
    end else if (cfg_req_i && !acknowledge_sync && !blocked_sync && !pending_sync) begin
      request <= 1'b1;
    end
  end

  // Transfer fields
  // They are loaded with the request and held by the handshake. They keep
  // their value through rst_cfg_n, so that a request still seen by the
  // clk_h side never meets a changing address or data word. No register
  // stores write data above bit 23.
  always_ff @(posedge clk_cfg) begin
    if (!request && !cfg_ack_o && cfg_req_i && !acknowledge_sync && !blocked_sync &&
        !pending_sync) begin
      write_hold      <= cfg_we_i;
      address_hold    <= cfg_addr_i;
      write_data_hold <= cfg_wdata_i[23:0];
    end
  end

  // Synchronisers into clk_cfg
  // All three are set by rst_cfg_n, so that after the reset the port waits
  // for the true level of the clk_h side before it raises a request.
  assign cfg_reset = !rst_cfg_n;

  rbf_sync #(
    .ASYNC_RESET (1'b1),
    .RESET_VALUE (1'b1)
  ) u_sync_acknowledge (
    .clk (clk_cfg),
    .rst (cfg_reset),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  rbf_sync #(
    .ASYNC_RESET (1'b1),
    .RESET_VALUE (1'b1)
  ) u_sync_blocked (
    .clk (clk_cfg),
    .rst (cfg_reset),
    .d   (blocked),
    .q   (blocked_sync)
  );

  rbf_sync #(
    .ASYNC_RESET (1'b1),
    .RESET_VALUE (1'b1)
  ) u_sync_pending (
    .clk (clk_cfg),
    .rst (cfg_reset),
    .d   (request_sync),
    .q   (pending_sync)
  );

  // ------------------------------------------------------------------
  // clk_h side
  // ------------------------------------------------------------------

  // Request synchroniser and handshake state
  // They take no clk_h reset, so that a transfer carried out just before
  // rst_h or a rst_bf stop stays acknowledged and is not carried out
  // again. The clk_cfg reset clears the first stage, since logic may read
  // only the second, which returns as the pending level. The first stage
  // leaves that reset with a low input, as the request is cleared too.
  always_ff @(posedge clk_h or posedge cfg_reset) begin
    if (cfg_reset) begin
      request_stages[0] <= 1'b0;
    end else begin
      request_stages[0] <= request;
    end
  end

  always_ff @(posedge clk_h) begin
    request_stages[1] <= request_stages[0];
  end

  assign request_sync = request_stages[1];

  // Crossing delay
  // Simulation shows the transfer fields to clk_h 8 ns late, the bound that
  // the constraints put on this crossing, so that a copy taken before they
  // settle fails in the testbench.
  assign #8ns write_late      = write_hold;
  assign #8ns address_late    = address_hold;
  assign #8ns write_data_late = write_data_hold;

  // Transfer fields on clk_h
  // They follow the clk_cfg side until the request is seen and then hold.
  // The fields settle within 8 ns of the request, and the synchroniser
  // passes the request on no earlier than one clk_h period after it first
  // samples it, so the last edge that loads them finds them settled. Every
  // decoder, the held states' included, takes the fields from here, so it
  // times on clk_h, not on the clk_cfg crossing.
  always_ff @(posedge clk_h) begin
    if (!request_sync) begin
      write_h      <= write_late;
      address_h    <= address_late;
      write_data_h <= write_data_late;
    end
  end

  // Restart guard
  // After a rst_bf stop the port carries out nothing for two clk_h edges,
  // which is the time a rst_h_n request held through the stop needs to
  // reach rst_h. A transfer in flight then waits for that reset, rather
  // than being acknowledged at the restart and cleared two edges later.
  // The edges before the stop still carry transfers out. The stop clear
  // covers a power-up state that stops the divider before any clk_h edge.
  rbf_stop_clear u_stop_clear (
    .clk_bf      (clk_bf),
    .rst_bf      (rst_bf),
    .clocks_stop (clocks_stop),
    .test_mode   (test_mode),
    .clear       (clear_stopped)
  );

  always_ff @(posedge clk_h or posedge clear_stopped) begin
    if (clear_stopped) begin
      resume <= 2'b00;
    end else if (rst_bf) begin
      resume <= 2'b00;
    end else begin
      resume <= {resume[0], 1'b1};
    end
  end

  assign access     = request_sync && !acknowledge && !rst_h && (resume[1] || rst_bf);
  assign write      = write_h;
  assign address    = address_h;
  assign write_data = write_data_h;

  always_ff @(posedge clk_h) begin
    if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk_h) begin
    if (access) begin
      read_hold <= read_data;
    end
  end

  // Blocked level
  // rst_bf is taken here before the divider stops, and the level then
  // holds while clk_h is stopped and through the restart guard.
  always_ff @(posedge clk_h or posedge clear_stopped) begin
    if (clear_stopped) begin
      blocked <= 1'b1;
    end else begin
      blocked <= rst_h || rst_bf || !resume[1];
    end
  end

endmodule
