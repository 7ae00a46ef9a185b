// ----------------------------------------------------------------------------
// pulse_sync.sv : lossless event crossing by Gray-coded count
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module pulse_sync #(
  parameter int COUNT_BITS = 5
) (
  input  logic source_clk,
  input  logic source_rst,
  input  logic source_pulse,

  input  logic destination_clk,
  input  logic destination_rst,
  output logic destination_pulse
);

  // Events are counted at the source, and the destination gives one pulse a
  // cycle until its own count has caught up. The source may pulse in every
  // cycle as long as the destination's average rate is higher, and no more
  // than 2**COUNT_BITS - 1 events may be in flight.

  function automatic logic [COUNT_BITS-1:0] from_gray(input logic [COUNT_BITS-1:0] gray);
    logic [COUNT_BITS-1:0] value;
    for (int i = 0; i < COUNT_BITS; i++)
      value[i] = ^(gray >> i);
    return value;
  endfunction

  // ==========================================================================
  // Source count
  // ==========================================================================
  // Reset asynchronously, so a count whose clock is stopped still clears
  // and the destination, reset to zero too, never sees a stale count.
  logic [COUNT_BITS-1:0] source_count;
  logic [COUNT_BITS-1:0] source_gray;

  always_ff @(posedge source_clk or posedge source_rst) begin
    if (source_rst) begin
      source_count <= '0;
      source_gray  <= '0;
    end else begin
      source_count <= source_count + COUNT_BITS'(source_pulse);
      source_gray  <= source_count ^ (source_count >> 1);
    end
  end

  // ==========================================================================
  // Destination
  // ==========================================================================
  logic [COUNT_BITS-1:0] gray_sync;
  logic [COUNT_BITS-1:0] gray_held;
  logic [COUNT_BITS-1:0] seen_count;
  logic [COUNT_BITS-1:0] given_count;

  for (genvar i = 0; i < COUNT_BITS; i++) begin : g_sync
    sync_bit u_sync (
      .clk  (destination_clk),
      .rst  (destination_rst),
      .d    (source_gray[i]),
      .q    (gray_sync[i])
    );
  end

  // The synchronized count is copied once more before it is decoded, so
  // the route from the synchronizer carries no logic.
  always_ff @(posedge destination_clk) begin
    if (destination_rst) begin
      gray_held         <= '0;
      seen_count        <= '0;
      given_count       <= '0;
      destination_pulse <= 1'b0;
    end else begin
      gray_held         <= gray_sync;
      seen_count        <= from_gray(gray_held);
      destination_pulse <= seen_count != given_count;
      given_count       <= given_count + COUNT_BITS'(seen_count != given_count);
    end
  end

endmodule
