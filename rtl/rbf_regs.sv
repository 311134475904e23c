// ------------------------------------------------------------------
// rbf_regs.sv   Control and status register file
// ------------------------------------------------------------------

module rbf_regs (
  input  logic        clk,
  input  logic        rst,

  // Bridge
  input  logic        access,
  input  logic        write,
  input  logic [15:0] address,
  input  logic [23:0] write_data,
  output logic [31:0] read_data,

  // Held states
  output logic        held_write,
  output logic [7:0]  held_index,
  output logic [23:0] held_write_data,
  input  logic [31:0] held_read_data,

  // Flags
  input  logic [2:0]  status_bf,
  input  logic [15:0] slope_flag,
  input  logic        phase_error,

  // Receive
  input  logic        rx_open,
  input  logic        rx_copy,

  // Settings
  output logic [2:0]  position,
  output logic [8:0]  latency,
  output logic [2:0]  status_clear,

  // Settings taken by the receive
  output logic [8:0]  capture_latency,
  output logic [2:0]  capture_position,
  output logic [2:0]  rx_position,
  output logic        rx_last,
  output logic [15:0] rx_aperture
);

  // ------------------------------------------------------------------
  // Map
  // ------------------------------------------------------------------

  localparam logic [15:0] ADDR_ID       = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL  = 16'h0001;
  localparam logic [15:0] ADDR_LATENCY  = 16'h0002;
  localparam logic [15:0] ADDR_APERTURE = 16'h0003;
  localparam logic [15:0] ADDR_STATUS   = 16'h0004;
  localparam logic [15:0] ADDR_SLOPE_CH = 16'h0005;
  localparam logic [7:0]  PAGE_HELD     = 8'h01;

  localparam logic [31:0] ID_VALUE      = 32'h4D52_0001;
  localparam logic [8:0]  LATENCY_RESET = 9'h020;

  logic        held_page;
  logic        write_any;
  logic        write_control;
  logic        write_latency;
  logic        write_aperture;
  logic        write_status;
  logic        write_slope_ch;
  logic [15:0] slope_channels;
  logic        phase;
  logic        slope_any;
  logic [4:0]  status;
  logic        last;
  logic [15:0] aperture;
  logic        rx_load;

  assign write_any      = access && write;
  assign write_control  = write_any && (address == ADDR_CONTROL);
  assign write_latency  = write_any && (address == ADDR_LATENCY);
  assign write_aperture = write_any && (address == ADDR_APERTURE);
  assign write_status   = write_any && (address == ADDR_STATUS);
  assign write_slope_ch = write_any && (address == ADDR_SLOPE_CH);

  assign held_page       = address[15:8] == PAGE_HELD;
  assign held_write      = write_any && held_page;
  assign held_index      = address[7:0];
  assign held_write_data = write_data;

  // ------------------------------------------------------------------
  // Settings
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
      last     <= 1'b0;
      latency  <= LATENCY_RESET;
      aperture <= '1;
    end else begin
      if (write_control) begin
        position <= write_data[2:0];
        last     <= write_data[3];
      end
      if (write_latency) begin
        latency <= write_data[8:0];
      end
      if (write_aperture) begin
        aperture <= write_data[15:0];
      end
    end
  end

  // ------------------------------------------------------------------
  // Settings taken by the receive
  // ------------------------------------------------------------------
  // rx_copy marks the clk_h edge at which the held states are copied. The
  // receive keeps what it took there until it closes, and while none is
  // open the copies follow the registers.

  assign rx_load = !rx_open || rx_copy;

  // The capture's copies take no rst_h, so that an open receive still
  // closes at its own L + p + 8 after a reset of this domain alone.
  always_ff @(posedge clk) begin
    if (rx_load) begin
      capture_latency  <= latency;
      capture_position <= position;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_position <= '0;
      rx_last     <= 1'b0;
      rx_aperture <= '1;
    end else if (rx_load) begin
      rx_position <= position;
      rx_last     <= last;
      rx_aperture <= aperture;
    end
  end

  // ------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------

  // Sticky flags
  // A flag that arrives with its clear is kept, so that no event is lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      slope_channels <= '0;
      phase          <= 1'b0;
    end else begin
      for (int c = 0; c < 16; c++) begin
        if (slope_flag[c]) begin
          slope_channels[c] <= 1'b1;
        end else if ((write_status && write_data[0]) || (write_slope_ch && write_data[c])) begin
          slope_channels[c] <= 1'b0;
        end
      end
      if (phase_error) begin
        phase <= 1'b1;
      end else if (write_status && write_data[4]) begin
        phase <= 1'b0;
      end
    end
  end

  // Clear pulses to the clk_bf flags
  // They stay high through rst_h, so that STATUS reads its reset value.
  always_ff @(posedge clk) begin
    if (rst) begin
      status_clear <= '1;
    end else if (write_status) begin
      status_clear <= write_data[3:1];
    end else begin
      status_clear <= '0;
    end
  end

  assign slope_any = |(slope_channels & aperture);
  assign status    = {phase, status_bf, slope_any};

  // ------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------

  always_comb begin
    if (held_page) begin
      read_data = held_read_data;
    end else begin
      case (address)
        ADDR_ID:       read_data = ID_VALUE;
        ADDR_CONTROL:  read_data = {28'd0, last, position};
        ADDR_LATENCY:  read_data = {23'd0, latency};
        ADDR_APERTURE: read_data = {16'd0, aperture};
        ADDR_STATUS:   read_data = {27'd0, status};
        ADDR_SLOPE_CH: read_data = {16'd0, slope_channels};
        default:       read_data = '0;
      endcase
    end
  end

endmodule
