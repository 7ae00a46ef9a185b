// ----------------------------------------------------------------------------
// netlist_bench.sv : RGMII and QSPI pin drivers for netlist runs
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

// ============================================================================
// RGMII source
// ============================================================================
// RXC at 125 MHz with its edges in the middle of the data eye, as a PHY in
// RGMII-ID mode delivers it. Between frames RXD carries in-band status of
// link up, 1000 Mb/s and full duplex.
module rgmii_source #(
  parameter realtime PHASE = 0.0
) (
  output reg       rxc,
  output reg       rx_ctl,
  output reg [3:0] rxd
);
  localparam [3:0] STATUS_UP_1000_FULL = 4'b1101;

  reg [7:0] buffer [0:2047];
  integer   length;
  reg       pending;

  initial begin
    rxc     = 1'b0;
    rx_ctl  = 1'b0;
    rxd     = STATUS_UP_1000_FULL;
    pending = 1'b0;
    #(PHASE);
    forever begin
      if (pending)
        send_frame();
      else
        byte_time(1'b0, {STATUS_UP_1000_FULL, STATUS_UP_1000_FULL});
    end
  end

  task automatic byte_time(input reg dv, input reg [7:0] value);
    rxd    = value[3:0];
    rx_ctl = dv;
    #2 rxc = 1'b1;
    #2 rxd = value[7:4];
    rx_ctl = dv;
    #2 rxc = 1'b0;
    #2;
  endtask

  task automatic send_frame();
    integer i;
    for (i = 0; i < 7; i = i + 1)
      byte_time(1'b1, 8'h55);
    byte_time(1'b1, 8'hD5);
    for (i = 0; i < length; i = i + 1)
      byte_time(1'b1, buffer[i]);
    for (i = 0; i < 12; i = i + 1)
      byte_time(1'b0, {STATUS_UP_1000_FULL, STATUS_UP_1000_FULL});
    pending = 1'b0;
  endtask

  // Frame bytes, FCS included
  task automatic start(input integer count);
    length  = count;
    pending = 1'b1;
  endtask
endmodule

// ============================================================================
// RGMII sink
// ============================================================================
// TXC leaves with its edges on the data, so the pins are sampled 2 ns after
// each edge. The buffer holds the frame after the SFD.
module rgmii_sink (
  input       txc,
  input       tx_ctl,
  input [3:0] txd
);
  reg [7:0] buffer [0:2047];
  integer   length;
  integer   preamble;
  integer   frames;
  integer   errors;
  integer   unknown;
  reg [3:0] low;
  reg [7:0] value;
  reg       enable;
  reg       active;
  reg       started;

  initial begin
    length   = 0;
    preamble = 0;
    frames   = 0;
    errors   = 0;
    unknown  = 0;
    active   = 1'b0;
  end

  always @(posedge txc) begin
    #2;
    low    = txd;
    enable = tx_ctl;
  end

  always @(negedge txc) begin
    #2;
    value = {txd, low};
    if (^{enable, tx_ctl, low, txd} === 1'bx)
      unknown = unknown + 1;
    if (enable === 1'b1) begin
      if (!active) begin
        length   = 0;
        preamble = 0;
        started  = 1'b0;
      end
      active = 1'b1;
      if (enable ^ tx_ctl)
        errors = errors + 1;
      if (started) begin
        if (length < 2048)
          buffer[length] = value;
        length = length + 1;
      end else if (value == 8'hD5)
        started = 1'b1;
      else
        preamble = preamble + 1;
    end else if (active) begin
      active = 1'b0;
      frames = frames + 1;
    end
  end
endmodule

// ============================================================================
// QSPI controller
// ============================================================================
// Mode 0 at 50 MHz. Read data is sampled half a cycle late, on the falling
// edge after the rising edge, as the interface timing budget requires at
// this rate. The sample is taken just before sck falls, which stands in for
// the engine's clock-to-output delay.
module qspi_master #(
  parameter realtime HALF_PERIOD = 10.0
) (
  output reg       sck,
  output reg       cs_n,
  inout      [3:0] io
);
  reg [3:0]  drive_value;
  reg        driving;
  integer    unknown_reads;
  reg [31:0] burst [0:15];

  assign io = driving ? drive_value : 4'bzzzz;

  initial begin
    sck           = 1'b0;
    cs_n          = 1'b1;
    driving       = 1'b0;
    drive_value   = 4'h0;
    unknown_reads = 0;
  end

  task automatic clock_out(input [3:0] nibble);
    drive_value = nibble;
    driving     = 1'b1;
    #(HALF_PERIOD) sck = 1'b1;
    #(HALF_PERIOD) sck = 1'b0;
  endtask

  task automatic clock_in(output [3:0] nibble);
    #(HALF_PERIOD) sck = 1'b1;
    #(HALF_PERIOD);
    nibble = io;
    if (^nibble === 1'bx)
      unknown_reads = unknown_reads + 1;
    sck = 1'b0;
  endtask

  task automatic header(input [7:0] command, input [15:0] address);
    integer i;
    cs_n = 1'b0;
    #(HALF_PERIOD);
    clock_out(command[7:4]);
    clock_out(command[3:0]);
    for (i = 3; i >= 0; i = i - 1)
      clock_out(address[4*i +: 4]);
  endtask

  // cs_n stays high for 100 ns, above 40 ns and two core periods
  task automatic finish();
    #(HALF_PERIOD / 2);
    driving = 1'b0;
    cs_n    = 1'b1;
    #100;
  endtask

  task automatic write_word(input [15:0] address, input [31:0] data);
    burst[0] = data;
    write_burst(address, 1);
  endtask

  task automatic read_word(input [15:0] address, output [31:0] data);
    read_burst(address, 1);
    data = burst[0];
  endtask

  // Words from burst, at consecutive addresses
  task automatic write_burst(input [15:0] address, input integer count);
    integer i;
    integer w;
    header(8'h02, address);
    for (w = 0; w < count; w = w + 1)
      for (i = 7; i >= 0; i = i - 1)
        clock_out(burst[w][4*i +: 4]);
    finish();
  endtask

  // Words into burst, from consecutive addresses
  task automatic read_burst(input [15:0] address, input integer count);
    integer   i;
    integer   w;
    reg [3:0] nibble;
    header(8'h0B, address);
    driving = 1'b0;
    for (i = 0; i < 8; i = i + 1) begin
      #(HALF_PERIOD) sck = 1'b1;
      #(HALF_PERIOD) sck = 1'b0;
    end
    for (w = 0; w < count; w = w + 1)
      for (i = 7; i >= 0; i = i - 1) begin
        clock_in(nibble);
        burst[w][4*i +: 4] = nibble;
      end
    finish();
  endtask
endmodule
