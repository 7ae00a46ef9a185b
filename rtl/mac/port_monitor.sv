// ----------------------------------------------------------------------------
// port_monitor.sv : receive clock check, link status and port state
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module port_monitor #(
  parameter int PORT_UP_CYCLES = 100_000
) (
  input  logic       rx_clk,
  input  logic       rx_rst,
  input  logic [3:0] rx_nibble,
  input  logic       rx_dv,
  input  logic       rx_er,

  input  logic       core_clk,
  input  logic       core_rst,
  input  logic       flush,
  output logic       port_up,
  output logic       link_down
);

  localparam int WINDOW_CYCLES = 1024;
  localparam int GAP_CYCLES    = 32;
  localparam int MIN_CHANGES   = 314;
  localparam int MAX_CHANGES   = 326;
  localparam int UP_BITS       = $clog2(PORT_UP_CYCLES + 1);

  // The port leaves reset only after its receive side has been reset and
  // the core side has seen that through the FIFO synchronizers.
  if (PORT_UP_CYCLES < 16) begin : g_check
    $error("PORT_UP_CYCLES must be at least 16");
  end

  // ==========================================================================
  // Receive domain, reset only by the global reset
  // ==========================================================================
  logic [1:0] divider;
  logic       heartbeat;
  logic       link_good_rx;

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      divider      <= '0;
      heartbeat    <= 1'b0;
      link_good_rx <= 1'b0;
    end else begin
      divider <= divider + 2'd1;
      if (divider == 2'd3)
        heartbeat <= !heartbeat;
      if (!rx_dv && !rx_er)
        link_good_rx <= rx_nibble[0] && rx_nibble[2:1] == 2'b10 && rx_nibble[3];
    end
  end

  // ==========================================================================
  // Core domain checks
  // ==========================================================================
  (* keep *) logic        reset;
  logic        heartbeat_sync;
  logic        heartbeat_seen;
  logic        link_good;
  logic [4:0]  gap_count;
  logic        gap_failed;
  logic [9:0]  window_count;
  logic [8:0]  change_count;
  logic        clock_good;
  logic        change;
  logic [UP_BITS-1:0] up_count;

  always_ff @(posedge core_clk) reset <= core_rst;

  sync_bit u_heartbeat (
    .clk  (core_clk),
    .rst  (core_rst),
    .d    (heartbeat),
    .q    (heartbeat_sync)
  );

  sync_bit u_link (
    .clk  (core_clk),
    .rst  (core_rst),
    .d    (link_good_rx),
    .q    (link_good)
  );

  assign change = heartbeat_sync != heartbeat_seen;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      heartbeat_seen <= 1'b0;
      gap_count      <= '0;
      gap_failed     <= 1'b0;
      window_count   <= '0;
      change_count   <= '0;
      clock_good     <= 1'b0;
    end else begin
      heartbeat_seen <= heartbeat_sync;
      window_count   <= window_count + 10'd1;

      // Gap check
      if (change)
        gap_count <= '0;
      else if (gap_count != 5'(GAP_CYCLES - 1))
        gap_count <= gap_count + 5'd1;

      // Window count
      if (window_count == 10'(WINDOW_CYCLES - 1)) begin
        change_count <= 9'(change);
        gap_failed   <= 1'b0;
        clock_good   <= !gap_failed && change_count >= 9'(MIN_CHANGES)
                                    && change_count <= 9'(MAX_CHANGES);
      end else if (change && change_count != '1)
        change_count <= change_count + 9'd1;

      if (!change && gap_count == 5'(GAP_CYCLES - 1)) begin
        gap_failed <= 1'b1;
        clock_good <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Port state
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    link_down <= 1'b0;
    if (reset) begin
      up_count <= '0;
      port_up  <= 1'b0;
    end else if (!clock_good || !link_good || flush) begin
      up_count  <= '0;
      port_up   <= 1'b0;
      link_down <= port_up;
    end else if (up_count == UP_BITS'(PORT_UP_CYCLES - 1)) begin
      port_up  <= 1'b1;
    end else
      up_count <= up_count + 1'b1;
  end

endmodule
