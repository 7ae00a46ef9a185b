// ----------------------------------------------------------------------------
// smoke_tb.sv : register access and one VXLAN frame, netlist
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module smoke_tb;

  // ==========================================================================
  // Register map and test values
  // ==========================================================================
  localparam [15:0] REG_ID         = 16'h0000;
  localparam [15:0] REG_STATUS     = 16'h0002;
  localparam [15:0] REG_IRQ_ENABLE = 16'h0004;
  localparam [15:0] REG_CMD_DATA0  = 16'h0010;
  localparam [15:0] REG_RESULT0    = 16'h0020;
  localparam [15:0] REG_RESULT_POP = 16'h0029;
  localparam [15:0] REG_TENANT     = 16'h4000;

  localparam [31:0] ID_VALUE       = 32'h5654_0001;
  localparam [31:0] IRQ_MASK       = 32'h0000_0005;
  localparam [3:0]  OP_INSERT      = 4'd1;
  localparam [1:0]  TABLE_ENDPOINT = 2'd0;
  localparam [1:0]  TABLE_IPV4     = 2'd1;

  localparam [127:0] OUTER_SOURCE  = {80'h0, 16'hFFFF, 32'h0A00_0001};
  localparam [31:0]  OUTER_DEST    = 32'h0A00_0002;
  localparam [23:0]  VNI           = 24'h001234;
  localparam [9:0]   TENANT        = 10'd5;
  localparam [9:0]   ENDPOINT      = 10'd7;
  localparam [1:0]   HOST_PORT     = 2'd1;
  localparam [47:0]  INNER_MAC     = 48'h02_00_00_00_00_05;
  localparam [31:0]  INNER_IP      = 32'hC0A8_0105;

  localparam int     INNER_BYTES   = 60;
  localparam int     OUTER_BYTES   = 14 + 20 + 8 + 8 + INNER_BYTES + 4;

  localparam realtime TIMEOUT      = 50_000.0;

  // ==========================================================================
  // Pins
  // ==========================================================================
  reg         osc_clk;
  reg         reset_n;
  wire        irq_n;
  wire        qspi_sck;
  wire        qspi_cs_n;
  wire [3:0]  qspi_io;

  wire [3:0]  net_rxc;
  wire [3:0]  net_rx_ctl;
  wire [15:0] net_rxd;
  wire [3:0]  net_txc;
  wire [3:0]  net_tx_ctl;
  wire [15:0] net_txd;
  wire [3:0]  net_phy_rst_n;

  wire [3:0]  host_rxc;
  wire [3:0]  host_rx_ctl;
  wire [15:0] host_rxd;
  wire [3:0]  host_txc;
  wire [3:0]  host_tx_ctl;
  wire [15:0] host_txd;
  wire [3:0]  host_phy_rst_n;

  vtep_top dut (
    .osc_clk         (osc_clk),
    .reset_n         (reset_n),
    .irq_n           (irq_n),
    .qspi_sck        (qspi_sck),
    .qspi_cs_n       (qspi_cs_n),
    .qspi_io         (qspi_io),
    .net_rxc         (net_rxc),
    .net_rx_ctl      (net_rx_ctl),
    .net_rxd         (net_rxd),
    .net_txc         (net_txc),
    .net_tx_ctl      (net_tx_ctl),
    .net_txd         (net_txd),
    .net_phy_rst_n   (net_phy_rst_n),
    .host_rxc        (host_rxc),
    .host_rx_ctl     (host_rx_ctl),
    .host_rxd        (host_rxd),
    .host_txc        (host_txc),
    .host_tx_ctl     (host_tx_ctl),
    .host_txd        (host_txd),
    .host_phy_rst_n  (host_phy_rst_n)
  );

  // ==========================================================================
  // Clocks, ports and controller
  // ==========================================================================
  initial begin
    osc_clk = 1'b0;
    forever #20.0 osc_clk = !osc_clk;
  end

  rgmii_source #(.PHASE(0.3)) u_net0  (net_rxc[0],  net_rx_ctl[0],  net_rxd[3:0]);
  rgmii_source #(.PHASE(1.7)) u_net1  (net_rxc[1],  net_rx_ctl[1],  net_rxd[7:4]);
  rgmii_source #(.PHASE(3.1)) u_net2  (net_rxc[2],  net_rx_ctl[2],  net_rxd[11:8]);
  rgmii_source #(.PHASE(4.9)) u_net3  (net_rxc[3],  net_rx_ctl[3],  net_rxd[15:12]);
  rgmii_source #(.PHASE(0.9)) u_host0 (host_rxc[0], host_rx_ctl[0], host_rxd[3:0]);
  rgmii_source #(.PHASE(2.3)) u_host1 (host_rxc[1], host_rx_ctl[1], host_rxd[7:4]);
  rgmii_source #(.PHASE(5.5)) u_host2 (host_rxc[2], host_rx_ctl[2], host_rxd[11:8]);
  rgmii_source #(.PHASE(7.1)) u_host3 (host_rxc[3], host_rx_ctl[3], host_rxd[15:12]);

  rgmii_sink u_out0 (host_txc[0], host_tx_ctl[0], host_txd[3:0]);
  rgmii_sink u_out1 (host_txc[1], host_tx_ctl[1], host_txd[7:4]);
  rgmii_sink u_out2 (host_txc[2], host_tx_ctl[2], host_txd[11:8]);
  rgmii_sink u_out3 (host_txc[3], host_tx_ctl[3], host_txd[15:12]);

  qspi_master u_qspi (qspi_sck, qspi_cs_n, qspi_io);

  // ==========================================================================
  // Results
  // ==========================================================================
  integer passed;
  integer failed;

  task automatic check(input string label, input reg good, input string detail);
    if (good) begin
      passed = passed + 1;
      $display("PASS %-32s %s", label, detail);
    end else begin
      failed = failed + 1;
      $display("FAIL %-32s %s", label, detail);
    end
  endtask

  task automatic finish_run();
    $display("INFO %0d QSPI samples unknown, run ended at %0.1f ns",
             u_qspi.unknown_reads, $realtime);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  initial begin
    #(TIMEOUT);
    check("run time", 1'b0, $sformatf("stopped at the %0.0f ns limit", TIMEOUT));
    finish_run();
  end

  // ==========================================================================
  // Register helpers
  // ==========================================================================
  task automatic read_register(input [15:0] address, output [31:0] value);
    u_qspi.read_word(address, value);
  endtask

  task automatic poll(input [15:0] address, input [31:0] mask, output reg good);
    reg [31:0] value;
    realtime   limit;
    limit = $realtime + 30_000.0;
    good  = 1'b0;
    while (!good && $realtime < limit) begin
      read_register(address, value);
      good = (value & mask) === mask;
    end
  endtask

  // Queues one command from a 224-bit entry and returns result words 0 and 1
  task automatic run_command(input [3:0] opcode, input [1:0] table_code,
                             input [15:0] tag, input [223:0] entry,
                             output [31:0] result0, output [31:0] result1,
                             output reg done);
    integer w;
    for (w = 0; w < 7; w = w + 1)
      u_qspi.burst[w] = entry[32*w +: 32];
    u_qspi.burst[7] = {tag, 10'd0, table_code, opcode};
    u_qspi.write_burst(REG_CMD_DATA0, 8);
    poll(REG_STATUS, 32'h4, done);
    u_qspi.read_burst(REG_RESULT0, 2);
    result0 = u_qspi.burst[0];
    result1 = u_qspi.burst[1];
    u_qspi.write_word(REG_RESULT_POP, 32'h0);
  endtask

  // ==========================================================================
  // Frame
  // ==========================================================================
  reg [7:0] frame [0:255];

  function automatic [31:0] crc32(input integer first, input integer count);
    reg [31:0] crc;
    integer    i;
    integer    b;
    crc = 32'hFFFF_FFFF;
    for (i = first; i < first + count; i = i + 1) begin
      crc = crc ^ {24'h0, frame[i]};
      for (b = 0; b < 8; b = b + 1)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic [15:0] ip_checksum(input integer first);
    reg [31:0] sum;
    integer    i;
    sum = 0;
    for (i = first; i < first + 20; i = i + 2)
      sum = sum + {frame[i], frame[i+1]};
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    return ~sum[15:0];
  endfunction

  task automatic put(input integer offset, input integer count, input [127:0] value);
    integer i;
    for (i = 0; i < count; i = i + 1)
      frame[offset + i] = value[8*(count-1-i) +: 8];
  endtask

  // VXLAN over IPv4, inner IPv4 frame of INNER_BYTES, outer FCS. With
  // +unbound_source the inner source address is not bound, and the frame
  // must be dropped.
  task automatic build_frame();
    integer    i;
    reg [15:0] sum;
    reg [31:0] fcs;

    // Outer Ethernet and IPv4
    put(0,  6, 48'h02_00_00_00_00_01);
    put(6,  6, 48'h02_00_00_00_00_02);
    put(12, 2, 16'h0800);
    put(14, 2, 16'h4500);
    put(16, 2, 16'(20 + 8 + 8 + INNER_BYTES));
    put(18, 4, 32'h0000_0000);
    put(22, 2, 16'h4011);
    put(24, 2, 16'h0000);
    put(26, 4, OUTER_SOURCE[31:0]);
    put(30, 4, OUTER_DEST);
    sum = ip_checksum(14);
    put(24, 2, sum);

    // UDP and VXLAN
    put(34, 2, 16'hC000);
    put(36, 2, 16'd4789);
    put(38, 2, 16'(8 + 8 + INNER_BYTES));
    put(40, 2, 16'h0000);
    put(42, 4, 32'h0800_0000);
    put(46, 4, {VNI, 8'h00});

    // Inner Ethernet and IPv4
    put(50, 6, 48'h02_00_00_00_00_0A);
    put(56, 6, INNER_MAC);
    put(62, 2, 16'h0800);
    put(64, 2, 16'h4500);
    put(66, 2, 16'(INNER_BYTES - 14));
    put(68, 4, 32'h0000_0000);
    put(72, 2, 16'h4011);
    put(74, 2, 16'h0000);
    put(76, 4, $test$plusargs("unbound_source") ? INNER_IP ^ 32'h1 : INNER_IP);
    put(80, 4, 32'hC0A8_0101);
    sum = ip_checksum(64);
    put(74, 2, sum);
    for (i = 84; i < 50 + INNER_BYTES; i = i + 1)
      frame[i] = 8'(i * 7 + 3);

    // Outer FCS, least significant byte first
    fcs = crc32(0, OUTER_BYTES - 4);
    for (i = 0; i < 4; i = i + 1)
      frame[OUTER_BYTES - 4 + i] = fcs[8*i +: 8];
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    reg [31:0]  value;
    reg [31:0]  result0;
    reg [31:0]  result1;
    reg [223:0] entry;
    reg         good;
    reg [31:0]  fcs;
    integer     i;
    integer     mismatches;
    integer     others;
    realtime    sent_at;

    passed  = 0;
    failed  = 0;
    reset_n = 1'b0;
    #1000.0;
    reset_n = 1'b1;

    // Registers
    poll(REG_STATUS, 32'h1, good);
    check("STATUS ready", good, $sformatf("at %0.1f ns", $realtime));

    read_register(REG_ID, value);
    check("ID", value === ID_VALUE, $sformatf("read %h", value));

    u_qspi.write_word(REG_IRQ_ENABLE, IRQ_MASK);
    read_register(REG_IRQ_ENABLE, value);
    check("IRQ_ENABLE write and read", value === IRQ_MASK, $sformatf("read %h", value));
    check("irq_n idle", irq_n === 1'b1, $sformatf("irq_n = %b", irq_n));

    // Tables
    entry = '0;
    entry[127:0]   = OUTER_SOURCE;
    entry[151:128] = VNI;
    entry[161:152] = TENANT;
    entry[171:162] = ENDPOINT;
    entry[173:172] = HOST_PORT;
    run_command(OP_INSERT, TABLE_ENDPOINT, 16'hE001, entry, result0, result1, good);
    check("endpoint INSERT", good && result0 === {6'd0, TABLE_ENDPOINT, OP_INSERT, 4'd0, 16'hE001},
          $sformatf("RESULT0 %h RESULT1 %h", result0, result1));
    check("irq_n after command", irq_n === 1'b0, $sformatf("irq_n = %b", irq_n));

    entry = '0;
    entry[47:0]  = INNER_MAC;
    entry[79:48] = INNER_IP;
    entry[89:80] = TENANT;
    entry[99:90] = ENDPOINT;
    run_command(OP_INSERT, TABLE_IPV4, 16'hB001, entry, result0, result1, good);
    check("binding INSERT", good && result0 === {6'd0, TABLE_IPV4, OP_INSERT, 4'd0, 16'hB001},
          $sformatf("RESULT0 %h RESULT1 %h", result0, result1));

    // Ports up: network 0 and the endpoint's host port
    poll(REG_STATUS, 32'h1 << 8 | 32'h1 << (12 + HOST_PORT), good);
    read_register(REG_STATUS, value);
    check("ports up", good, $sformatf("STATUS %h at %0.1f ns", value, $realtime));

    // One frame through network port 0
    build_frame();
    for (i = 0; i < OUTER_BYTES; i = i + 1)
      u_net0.buffer[i] = frame[i];
    sent_at = $realtime;
    u_net0.start(OUTER_BYTES);

    fork
      wait (u_out1.frames != 0);
      #8_000.0;
    join_any
    disable fork;
    check("frame at host port 1", u_out1.frames == 1,
          $sformatf("%0d frames, ended %0.1f ns after the first preamble byte",
                    u_out1.frames, $realtime - sent_at));

    mismatches = 0;
    for (i = 0; i < INNER_BYTES; i = i + 1)
      if (u_out1.buffer[i] !== frame[50 + i])
        mismatches = mismatches + 1;
    for (i = 0; i < INNER_BYTES; i = i + 1)
      frame[i] = frame[50 + i];
    fcs = crc32(0, INNER_BYTES);
    for (i = 0; i < 4; i = i + 1)
      if (u_out1.buffer[INNER_BYTES + i] !== fcs[8*i +: 8])
        mismatches = mismatches + 1;
    check("inner frame and FCS", u_out1.length == INNER_BYTES + 4 && mismatches == 0
                                 && u_out1.preamble == 7,
          $sformatf("%0d preamble bytes, %0d bytes, %0d wrong",
                    u_out1.preamble, u_out1.length, mismatches));
    check("no transmit error or X", u_out1.errors == 0 && u_out1.unknown == 0,
          $sformatf("%0d error bytes, %0d unknown samples", u_out1.errors, u_out1.unknown));

    #2000.0;
    others = u_out0.frames + u_out2.frames + u_out3.frames;
    check("no frame at other host ports", others == 0, $sformatf("%0d frames", others));

    read_register(REG_TENANT + 16'(8 * TENANT), value);
    check("tenant passed frames", value === 32'd1, $sformatf("read %h", value));

    finish_run();
  end

endmodule
