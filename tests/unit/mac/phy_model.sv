// ----------------------------------------------------------------------------
// phy_model.sv : RGMII PHY model for the port testbench
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module phy_model (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd
);

  real    half_period = 4.0;
  bit     clock_on    = 1'b1;
  bit     link        = 1'b1;
  logic [3:0] status_nibble;

  assign status_nibble = {1'b1, 2'b10, link};

  // ==========================================================================
  // Receive clock and idle
  // ==========================================================================
  initial begin
    rxc    = 1'b0;
    rx_ctl = 1'b0;
    rxd    = 4'b1101;
    forever begin
      if (clock_on) begin
        #(half_period) rxc = !rxc;
      end else
        #1;
    end
  end

  // Data changes 2 ns after each clock edge, so the edges fall in the eye
  // centre as with RGMII-ID at 125 MHz.
  task automatic drive(input logic [7:0] value, input logic dv, input logic er);
    @(negedge rxc);
    #2;
    rxd    = value[3:0];
    rx_ctl = dv;
    @(posedge rxc);
    #2;
    rxd    = value[7:4];
    rx_ctl = dv ^ er;
  endtask

  task automatic idle(input int count);
    for (int i = 0; i < count; i++)
      drive({status_nibble, status_nibble}, 1'b0, 1'b0);
  endtask

  task automatic send(input byte unsigned frame[$], input int er_index = -1,
                      input int gap = 12, input int preamble = 7);
    idle(gap);
    for (int i = 0; i < preamble; i++)
      drive(8'h55, 1'b1, 1'b0);
    drive(8'hD5, 1'b1, 1'b0);
    foreach (frame[i])
      drive(frame[i], 1'b1, i == er_index);
    idle(1);
  endtask

  // ==========================================================================
  // Transmit monitor
  // ==========================================================================
  typedef struct {
    byte unsigned data[$];
    int           error_count;
    int           first_error;
  } wire_frame_t;

  wire_frame_t frames[$];
  int          min_gap     = 1_000_000;
  int          gap_count   = 0;
  bit          seen_frame  = 0;
  logic [3:0]  low_nibble;
  logic        en_rise;

  byte unsigned current[$];
  int           current_errors;
  int           current_first_error;

  always @(posedge txc) begin
    #2;
    low_nibble = txd;
    en_rise    = tx_ctl;
  end

  always @(negedge txc) begin
    logic er;
    #2;
    er = en_rise ^ tx_ctl;
    if (en_rise) begin
      if (current.size() == 0) begin
        if (seen_frame && gap_count < min_gap)
          min_gap = gap_count;
        current_errors      = 0;
        current_first_error = -1;
      end
      if (er) begin
        if (current_first_error < 0)
          current_first_error = current.size();
        current_errors++;
      end
      current.push_back({txd, low_nibble});
    end else begin
      if (current.size() != 0) begin
        wire_frame_t f;
        f.data        = current;
        f.error_count = current_errors;
        f.first_error = current_first_error;
        frames.push_back(f);
        current.delete();
        seen_frame = 1;
        gap_count  = 0;
      end
      gap_count++;
    end
  end

endmodule
