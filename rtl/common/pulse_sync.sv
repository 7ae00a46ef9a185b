// ----------------------------------------------------------------------------
// pulse_sync.sv : toggle synchronizer for single-cycle events
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module pulse_sync (
  input  logic source_clk,
  input  logic source_rst,
  input  logic source_pulse,

  input  logic destination_clk,
  input  logic destination_rst,
  output logic destination_pulse
);

  logic source_toggle;
  logic toggle_sync;
  logic toggle_seen;

  always_ff @(posedge source_clk) begin
    if (source_rst)
      source_toggle <= 1'b0;
    else
      source_toggle <= source_toggle ^ source_pulse;
  end

  sync_bit u_sync (
    .clk  (destination_clk),
    .rst  (destination_rst),
    .d    (source_toggle),
    .q    (toggle_sync)
  );

  always_ff @(posedge destination_clk) begin
    if (destination_rst) begin
      toggle_seen       <= 1'b0;
      destination_pulse <= 1'b0;
    end else begin
      toggle_seen       <= toggle_sync;
      destination_pulse <= toggle_sync ^ toggle_seen;
    end
  end

endmodule
