// ----------------------------------------------------------------------------
// fourstate_tb.sv : netlist outputs after reset, four-state
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module fourstate_tb;

  localparam realtime RESET_TIME   = 2000.0;
  localparam realtime RELEASE_TIME = 2000.0;
  localparam realtime CHECK_TIME   = 5000.0;

  // ==========================================================================
  // Pins
  // ==========================================================================
  reg         osc_clk;
  reg         reset_n;
  wire        irq_n;
  reg         qspi_sck;
  reg         qspi_cs_n;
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
  // Clocks and idle ports
  // ==========================================================================
  // Receive clocks start at unrelated phases.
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

  // ==========================================================================
  // Power-up state
  // ==========================================================================
  // Every flip-flop starts unknown (POWER_UP_X), and the inputs stay unknown
  // for 0.2 ns, so that every asynchronous reset sees an edge.
  initial begin
    reset_n   = 1'bx;
    qspi_sck  = 1'bx;
    qspi_cs_n = 1'bx;
    #0.2;
    reset_n   = 1'b0;
    qspi_sck  = 1'b0;
    qspi_cs_n = 1'b1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  localparam int CHECKS = 34;

  string    name     [CHECKS];
  string    port     [8];
  integer   bad      [CHECKS];
  realtime  first    [CHECKS];
  integer   passed;
  integer   failed;
  reg [7:0] txc_low;
  reg [7:0] txc_high;

  wire [7:0]  txc       = {host_txc, net_txc};
  wire [7:0]  tx_ctl    = {host_tx_ctl, net_tx_ctl};
  wire [31:0] txd       = {host_txd, net_txd};
  wire [7:0]  phy_rst_n = {host_phy_rst_n, net_phy_rst_n};

  task automatic record(input integer index, input reg fault);
    if (fault) begin
      if (bad[index] == 0)
        first[index] = $realtime;
      bad[index] = bad[index] + 1;
    end
  endtask

  task automatic sample();
    integer p;
    record(0, ^irq_n === 1'bx);
    record(1, qspi_io !== 4'bzzzz);
    for (p = 0; p < 8; p = p + 1) begin
      record(2 + 4*p, ^txc[p] === 1'bx);
      record(3 + 4*p, ^tx_ctl[p] === 1'bx);
      record(4 + 4*p, ^txd[4*p +: 4] === 1'bx);
      record(5 + 4*p, phy_rst_n[p] !== 1'b1);
      if (txc[p] === 1'b0) txc_low[p]  = 1'b1;
      if (txc[p] === 1'b1) txc_high[p] = 1'b1;
    end
  endtask

  task automatic report(input string label, input reg fault, input string detail);
    if (fault) begin
      failed = failed + 1;
      $display("FAIL %-24s %s", label, detail);
    end else begin
      passed = passed + 1;
      $display("PASS %-24s", label);
    end
  endtask

  initial begin
    integer  i;
    integer  p;
    realtime released;
    realtime stop;

    passed   = 0;
    failed   = 0;
    txc_low  = '0;
    txc_high = '0;
    for (i = 0; i < CHECKS; i = i + 1) begin
      bad[i]   = 0;
      first[i] = 0.0;
    end
    name[0] = "irq_n";
    name[1] = "qspi_io high-Z";
    for (p = 0; p < 8; p = p + 1) begin
      if (p < 4)
        port[p] = $sformatf("net%0d", p);
      else
        port[p] = $sformatf("host%0d", p - 4);
      name[2 + 4*p] = {port[p], "_txc"};
      name[3 + 4*p] = {port[p], "_tx_ctl"};
      name[4 + 4*p] = {port[p], "_txd"};
      name[5 + 4*p] = {port[p], "_phy_rst_n"};
    end

    // Global reset
    #10.0;
    $display("INFO power-up at 10 ns: irq_n %b, tx_ctl %b", irq_n, tx_ctl);
    #(RESET_TIME - 110.0);
    report("phy_rst_n in reset", phy_rst_n !== 8'h00,
           $sformatf("phy_rst_n = %b", phy_rst_n));
    #100.0;
    reset_n = 1'b1;

    // PLL lock and reset release
    fork
      wait (phy_rst_n === 8'hFF);
      #(RELEASE_TIME);
    join_any
    disable fork;
    released = $realtime;
    report("phy_rst_n released", phy_rst_n !== 8'hFF,
           $sformatf("phy_rst_n = %b at %0.1f ns", phy_rst_n, $realtime));
    $display("INFO reset released at %0.1f ns, checking to %0.1f ns",
             released, released + CHECK_TIME);

    // Pins every nanosecond
    stop = released + CHECK_TIME;
    while ($realtime < stop) begin
      sample();
      #1.0;
    end

    for (i = 0; i < CHECKS; i = i + 1)
      report(name[i], bad[i] != 0,
             $sformatf("%0d bad samples, first at %0.1f ns", bad[i], first[i]));
    for (p = 0; p < 8; p = p + 1)
      report({port[p], "_txc toggles"}, !(txc_low[p] && txc_high[p]),
             "no clock at the pin");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
