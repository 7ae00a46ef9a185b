// ----------------------------------------------------------------------------
// tb_rgmii_port.sv : smoke test of two RGMII ports and clocking
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_rgmii_port;
  import vtep_pkg::*;

  localparam int PORT_UP_CYCLES   = 64;
  localparam int PHY_RESET_CYCLES = 300;
  localparam int STEP_CYCLES      = 12;
  localparam int THRESHOLD_WORDS  = 8;
  localparam int SHORT_FRAME_NS   = 2000;
  localparam int SLOW_CYCLES      = 8;
  // A word is counted 2 core and 6 tx_clk cycles after its write, and TX_EN follows 10 tx_clk later
  localparam int START_LAG_NS     = 2 * 10 + 16 * 8;
  localparam int START_LAG_WORDS  = START_LAG_NS / (10 * SLOW_CYCLES);
  localparam int NET  = 0;
  localparam int HOST = 1;
  localparam string PORT_NAMES [2] = '{"network", "host"};

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, name);
    end
  endtask

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic osc_clk = 1'b0;
  logic reset_n = 1'b0;
  logic soft_reset = 1'b0;
  logic tx_clk, core_clk, rst_async_n, phy_release, tx_rst, core_rst_global, core_rst;

  always #20 osc_clk = !osc_clk;

  clock_reset #(
    .PHY_RESET_CYCLES (PHY_RESET_CYCLES)
  ) u_clock_reset (
    .osc_clk          (osc_clk),
    .reset_n          (reset_n),
    .soft_reset       (soft_reset),
    .tx_clk           (tx_clk),
    .core_clk         (core_clk),
    .rst_async_n      (rst_async_n),
    .phy_release      (phy_release),
    .tx_rst           (tx_rst),
    .core_rst_global  (core_rst_global),
    .core_rst         (core_rst)
  );

  // ==========================================================================
  // Ports, network then host
  // ==========================================================================
  logic         rxc [2];
  logic         rx_ctl [2];
  logic [3:0]   rxd [2];
  logic         txc [2];
  logic         tx_ctl [2];
  logic [3:0]   txd [2];
  logic [1:0]   phy_rst_n;
  stream_word_t rx_word [2];
  logic [1:0]   rx_valid;
  logic [1:0]   rx_ready;
  stream_word_t tx_word [2];
  logic [1:0]   tx_valid;
  logic [1:0]   tx_ready;
  logic [1:0]   flush;
  logic [6:0]   rx_delay [2];
  logic [1:0]   port_up;
  port_events_t events [2];

  phy_model u_phy_net  (.rxc(rxc[0]), .rx_ctl(rx_ctl[0]), .rxd(rxd[0]),
                        .txc(txc[0]), .tx_ctl(tx_ctl[0]), .txd(txd[0]));
  phy_model u_phy_host (.rxc(rxc[1]), .rx_ctl(rx_ctl[1]), .rxd(rxd[1]),
                        .txc(txc[1]), .tx_ctl(tx_ctl[1]), .txd(txd[1]));

  for (genvar p = 0; p < 2; p++) begin : g_port
    rgmii_port #(
      .APPEND_FCS     (p == 1),
      .PORT_UP_CYCLES (PORT_UP_CYCLES)
    ) u_port (
      .rxc          (rxc[p]),
      .rx_ctl       (rx_ctl[p]),
      .rxd          (rxd[p]),
      .txc          (txc[p]),
      .tx_ctl       (tx_ctl[p]),
      .txd          (txd[p]),
      .phy_rst_n    (phy_rst_n[p]),
      .osc_clk      (osc_clk),
      .rst_async_n  (rst_async_n),
      .phy_release  (phy_release),
      .tx_clk       (tx_clk),
      .tx_rst       (tx_rst),
      .core_clk     (core_clk),
      .core_rst     (core_rst_global),
      .rx_word      (rx_word[p]),
      .rx_valid     (rx_valid[p]),
      .rx_ready     (rx_ready[p]),
      .tx_word      (tx_word[p]),
      .tx_valid     (tx_valid[p]),
      .tx_source_rst(1'b0),
      .tx_ready     (tx_ready[p]),
      .flush        (flush[p]),
      .rx_delay     (rx_delay[p]),
      .port_up      (port_up[p]),
      .events       (events[p])
    );
  end

  // ==========================================================================
  // Reset and delay watches
  // ==========================================================================
  logic [6:0] taps [2][5];
  int         global_resets = 0;
  int         tx_resets = 0;
  int         core_resets = 0;
  int         up_while_phy_low = 0;
  int         up_while_moving = 0;
  time        global_fall_time;
  time        global_rise_time;
  time        phy_rise_time [2];

  for (genvar p = 0; p < 2; p++) begin : g_taps
    for (genvar i = 0; i < 5; i++) begin : g_pin
      assign taps[p][i] = g_port[p].u_port.g_rx_pin[i].u_delay.taps;
    end
  end

  always @(rst_async_n) begin
    if (rst_async_n)
      global_rise_time = $time;
    else begin
      global_resets++;
      global_fall_time = $time;
    end
  end
  always @(posedge tx_rst) tx_resets++;
  always @(posedge core_rst_global) core_resets++;
  always @(posedge phy_rst_n[0]) phy_rise_time[0] = $time;
  always @(posedge phy_rst_n[1]) phy_rise_time[1] = $time;

  always @(posedge core_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (port_up[p] && rst_async_n && !phy_rst_n[p])
        up_while_phy_low++;
      for (int i = 0; i < 5; i++)
        if (port_up[p] && taps[p][i] != rx_delay[p])
          up_while_moving++;
    end
  end

  // ==========================================================================
  // Receive stream collector and event counters
  // ==========================================================================
  typedef struct {
    byte unsigned data[$];
    logic [31:0]  status;
    bit           has_last;
  } rx_frame_t;

  rx_frame_t    received [2][$];
  byte unsigned partial [2][$];
  bit           saw_last [2];
  bit           hold_rx [2];
  bit           full_rate [2];
  logic [15:0]  lfsr = 16'hACE1;
  int           count_good [2], count_fcs [2], count_runt [2], count_oversize [2];
  int           count_rx_er [2], count_overflow [2], count_tx_frame [2];
  int           count_tx_error [2], count_link_down [2];

  always_ff @(posedge core_clk) lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};

  always_comb begin
    rx_ready[0] = !hold_rx[0] && (full_rate[0] || lfsr[3:1] != 3'b000);
    rx_ready[1] = !hold_rx[1] && (full_rate[1] || lfsr[7:5] != 3'b000);
  end

  // Sampled in the low phase, where every handshake signal holds the value
  // that the next rising edge uses
  always @(negedge core_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rx_valid[p] && rx_ready[p]) begin
        case (rx_word[p].kind)
          KIND_DATA:
            for (int k = 0; k < 4; k++) partial[p].push_back(rx_word[p].data[8*k +: 8]);
          KIND_LAST: begin
            for (int k = 0; k <= int'(rx_word[p].last_bytes); k++)
              partial[p].push_back(rx_word[p].data[8*k +: 8]);
            saw_last[p] = 1;
          end
          default: begin
            rx_frame_t f;
            f.data     = partial[p];
            f.status   = rx_word[p].data;
            f.has_last = saw_last[p];
            received[p].push_back(f);
            partial[p].delete();
            saw_last[p] = 0;
          end
        endcase
      end
      count_good[p]      += int'(events[p].rx_good);
      count_fcs[p]       += int'(events[p].rx_fcs_error);
      count_runt[p]      += int'(events[p].rx_runt);
      count_oversize[p]  += int'(events[p].rx_oversize);
      count_rx_er[p]     += int'(events[p].rx_rx_er);
      count_overflow[p]  += int'(events[p].rx_overflow);
      count_tx_frame[p]  += int'(events[p].tx_frame);
      count_tx_error[p]  += int'(events[p].tx_error);
      count_link_down[p] += int'(events[p].link_down);
    end
  end

  // ==========================================================================
  // Frame helpers
  // ==========================================================================
  function automatic logic [31:0] crc32(input byte unsigned data[$]);
    logic [31:0] crc = '1;
    foreach (data[i]) begin
      crc = crc ^ 32'(data[i]);
      for (int b = 0; b < 8; b++)
        crc = (crc >> 1) ^ (crc[0] ? 32'hEDB8_8320 : 32'h0);
    end
    return ~crc;
  endfunction

  function automatic void add_fcs(ref byte unsigned data[$]);
    logic [31:0] fcs = crc32(data);
    for (int k = 0; k < 4; k++)
      data.push_back(fcs[8*k +: 8]);
  endfunction

  function automatic void make_frame(ref byte unsigned data[$], input int bytes,
                                     input bit good_fcs = 1, input int seed = 0);
    data.delete();
    for (int i = 0; i < bytes - 4; i++)
      data.push_back(8'((i * 7 + seed * 13 + 1) ^ (i >> 3)));
    add_fcs(data);
    if (!good_fcs)
      data[bytes-1] = data[bytes-1] ^ 8'h01;
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic bit taps_are(input int p, input logic [6:0] value);
    for (int i = 0; i < 5; i++)
      if (taps[p][i] != value)
        return 0;
    return 1;
  endfunction

  // Steps the delay of port p while it is flushed, then clears the flush
  // bit at once, and returns the cycles until the cells hold the count.
  task automatic move_delay(input int p, input logic [6:0] value, output int cycles);
    @(posedge core_clk);
    #1 flush[p] = 1'b1;
    core_cycles(3);
    #1 rx_delay[p] = value;
    flush[p] = 1'b0;
    cycles = 0;
    while (!taps_are(p, value) && cycles < 2000) begin
      @(posedge core_clk);
      cycles++;
    end
  endtask

  // Waits for both ports up again after a global reset and checks the PHY
  // reset width against the last release.
  task automatic check_phy_width(input string name);
    int   cycles;
    time  up_time;
    wait (phy_rst_n == 2'b11);
    #1;
    for (int p = 0; p < 2; p++)
      check(phy_rise_time[p] - global_rise_time == (PHY_RESET_CYCLES + 1) * 40,
            $sformatf("%s: PHY reset %0d low %0d ns after the release", name, p,
                      phy_rise_time[p] - global_rise_time));
    cycles = 0;
    while (port_up != 2'b11 && cycles < 4 * PORT_UP_CYCLES) begin
      @(posedge core_clk);
      cycles++;
    end
    up_time = $time;
    $display("  %s: PHY resets low %0d ns after the release, ports up %0d ns after them",
             name, phy_rise_time[0] - global_rise_time, up_time - phy_rise_time[0]);
    check(port_up == 2'b11 && up_time - phy_rise_time[0] >= PORT_UP_CYCLES * 10
          && up_time - phy_rise_time[0] <= (PORT_UP_CYCLES + 5) * 10,
          $sformatf("%s: ports up %0d ns after the PHY resets", name, up_time - phy_rise_time[0]));
  endtask

  task automatic wait_frames(input int p, input int count, input int limit = 40000);
    int waited = 0;
    while (received[p].size() < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  task automatic wait_wire(input int p, input int count, input int limit = 40000);
    int waited = 0;
    while ((p == 0 ? u_phy_net.frames.size() : u_phy_host.frames.size()) < count
           && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  // Inputs change in the low phase of core_clk, away from the active edge
  task automatic push_word(input int p, input word_kind_t kind, input logic [1:0] last_bytes,
                           input logic [31:0] data);
    @(negedge core_clk);
    tx_word[p].kind       = kind;
    tx_word[p].last_bytes = last_bytes;
    tx_word[p].data       = data;
    tx_valid[p]           = 1'b1;
    while (!tx_ready[p])
      @(negedge core_clk);
    @(posedge core_clk);
    #1 tx_valid[p] = 1'b0;
  endtask

  // Words from first_word up to the end; the status follows the LAST word
  task automatic push_frame(input int p, input byte unsigned data[$], input bit ok,
                            input int first_word = 0, input int last_word = -1);
    int words = (data.size() + 3) / 4;
    int stop  = (last_word < 0) ? words : last_word;
    for (int w = first_word; w < stop; w++) begin
      logic [31:0] value = '0;
      int          count = (w == words - 1) ? data.size() - 4 * w : 4;
      for (int k = 0; k < count; k++)
        value[8*k +: 8] = data[4*w + k];
      push_word(p, (w == words - 1) ? KIND_LAST : KIND_DATA, 2'(count - 1), value);
    end
    if (stop == words)
      push_word(p, KIND_STATUS, 2'd0, {16'(data.size()), 15'd0, ok});
  endtask

  function automatic bit same(input byte unsigned a[$], input byte unsigned b[$]);
    if (a.size() != b.size())
      return 0;
    foreach (a[i])
      if (a[i] !== b[i])
        return 0;
    return 1;
  endfunction

  // Expected line_bytes bytes: preamble, SFD and the frame
  function automatic void with_preamble(ref byte unsigned line_bytes[$], input byte unsigned data[$]);
    line_bytes.delete();
    repeat (7) line_bytes.push_back(8'h55);
    line_bytes.push_back(8'hD5);
    foreach (data[i])
      line_bytes.push_back(data[i]);
  endfunction

  task automatic check_rx(input int p, input byte unsigned sent[$], input int status_bit,
                          input string name, input int stored = -1);
    rx_frame_t f;
    byte unsigned expect_data[$];
    int limit = (stored < 0) ? sent.size() : stored;
    int count = (sent.size() > 65535) ? 65535 : sent.size();
    if (received[p].size() == 0) begin
      check(0, {name, ": no frame"});
      return;
    end
    f = received[p].pop_front();
    for (int i = 0; i < limit; i++)
      expect_data.push_back(sent[i]);
    check(same(f.data, expect_data), {name, ": data"});
    check(f.has_last, {name, ": LAST word"});
    check(f.status[6:0] == 7'(1 << status_bit), $sformatf("%s: status %h", name, f.status));
    check(f.status[31:16] == 16'(count), $sformatf("%s: byte count %0d", name, f.status[31:16]));
  endtask

  function automatic int wire_count(input int p);
    return (p == NET) ? u_phy_net.frames.size() : u_phy_host.frames.size();
  endfunction

  // Oldest frame on the wire against the frame pushed
  task automatic check_wire(input int p, input byte unsigned pushed[$], input string name);
    byte unsigned frame_bytes[$];
    byte unsigned expect_bytes[$];
    byte unsigned wire_bytes[$];
    int           errors;

    if (wire_count(p) == 0) begin
      check(0, {name, ": no frame on the wire"});
      return;
    end
    if (p == NET) begin
      wire_bytes = u_phy_net.frames[0].data;
      errors     = u_phy_net.frames[0].error_count;
      void'(u_phy_net.frames.pop_front());
    end else begin
      wire_bytes = u_phy_host.frames[0].data;
      errors     = u_phy_host.frames[0].error_count;
      void'(u_phy_host.frames.pop_front());
    end

    frame_bytes = pushed;
    if (p == HOST) begin
      while (frame_bytes.size() < 60) frame_bytes.push_back(8'h00);
      add_fcs(frame_bytes);
    end
    with_preamble(expect_bytes, frame_bytes);
    check(same(wire_bytes, expect_bytes),
          $sformatf("%s: %0d bytes on the wire", name, wire_bytes.size()));
    check(errors == 0, $sformatf("%s: no TX_ER (%0d byte times)", name, errors));
  endtask

  // One word every SLOW_CYCLES until TX_EN rises at the PHY model, then one a
  // cycle, so that the start threshold decides and the frame cannot underrun
  task automatic push_paced(input int p, input byte unsigned data[$], output int words_at_start);
    int words  = (data.size() + 3) / 4;
    int pushed = 0;
    int seen   = -1;

    fork
      begin
        if (p == NET)
          wait (u_phy_net.en_rise === 1'b1);
        else
          wait (u_phy_host.en_rise === 1'b1);
        seen = pushed;
      end
    join_none

    for (int w = 0; w < words; w++) begin
      push_frame(p, data, 1, w, w + 1);
      pushed++;
      if (seen < 0)
        core_cycles(SLOW_CYCLES - 1);
    end

    wait_wire(p, 1);
    disable fork;
    words_at_start = seen;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  byte unsigned frame[$];
  byte unsigned frame2[$];
  byte unsigned frame3[$];
  byte unsigned line_bytes[$];
  int           start_time;
  int           up_cycles;
  int           good_before;

  initial begin
    tx_valid = '0;
    flush    = '0;
    hold_rx  = '{0, 0};
    full_rate = '{0, 0};
    tx_word[0] = '0;
    tx_word[1] = '0;
    rx_delay   = '{7'd0, 7'd0};

    // Reset and port up
    #200;
    check(phy_rst_n == 2'b00, "PHY reset low in global reset");
    reset_n = 1'b1;
    wait (rst_async_n);
    @(posedge core_clk);
    up_cycles = 0;
    while (port_up != 2'b11 && up_cycles < 5000) begin
      @(posedge core_clk);
      up_cycles++;
    end
    check(port_up == 2'b11, "ports up after reset");
    check(up_cycles >= 1024 + PORT_UP_CYCLES && up_cycles <= 2 * 1024 + PORT_UP_CYCLES + 40,
          $sformatf("port up after %0d cycles", up_cycles));
    check(phy_rst_n == 2'b11, "PHY reset released");

    // ------------------------------------------------------------------------
    // Receive classification
    // ------------------------------------------------------------------------
    make_frame(frame, 64, 1, 1);
    u_phy_net.send(frame);
    wait_frames(NET, 1);
    check_rx(NET, frame, ST_OK, "good 64");

    make_frame(frame, 127, 1, 2);
    u_phy_host.send(frame, -1, 12, 3);
    wait_frames(HOST, 1);
    check_rx(HOST, frame, ST_OK, "good 127, short preamble");

    make_frame(frame, 100, 0, 3);
    u_phy_net.send(frame);
    wait_frames(NET, 1);
    check_rx(NET, frame, ST_FCS, "bad FCS");

    make_frame(frame, 63, 1, 4);
    u_phy_net.send(frame);
    wait_frames(NET, 1);
    check_rx(NET, frame, ST_RUNT, "runt 63");

    make_frame(frame, 2001, 1, 5);
    u_phy_net.send(frame);
    wait_frames(NET, 1);
    check_rx(NET, frame, ST_OVERSIZE, "oversize 2001", 2000);

    make_frame(frame, 2000, 1, 6);
    u_phy_net.send(frame);
    wait_frames(NET, 1);
    check_rx(NET, frame, ST_OK, "good 2000");

    make_frame(frame, 80, 1, 7);
    u_phy_net.send(frame, 20);
    wait_frames(NET, 1);
    check_rx(NET, frame, ST_RX_ER, "rx_er in byte 20");

    make_frame(frame, 40, 0, 8);
    u_phy_net.send(frame, 5);
    wait_frames(NET, 1);
    check_rx(NET, frame, ST_RX_ER, "rx_er ahead of runt and FCS");

    core_cycles(50);
    check(count_good[NET] == 2 && count_good[HOST] == 1, "rx_good events");
    check(count_fcs[NET] == 1, "rx_fcs_error event");
    check(count_runt[NET] == 1, "rx_runt event");
    check(count_oversize[NET] == 1, "rx_oversize event");
    check(count_rx_er[NET] == 2, "rx_rx_er events");

    // Preamble without SFD: discarded, counted as runt
    u_phy_net.idle(12);
    for (int i = 0; i < 10; i++) u_phy_net.drive(8'h55, 1'b1, 1'b0);
    u_phy_net.idle(2);
    core_cycles(50);
    check(received[NET].size() == 0, "no SFD: nothing written");
    check(count_runt[NET] == 2, "no SFD: runt event");

    // ------------------------------------------------------------------------
    // Length flags after a one-cycle gap
    // ------------------------------------------------------------------------
    // Each second frame starts at its SFD after a single idle cycle, while
    // the count of the frame before (62 or 1,998 bytes) is still held.
    begin
      byte unsigned long_frame[$];
      make_frame(frame, 62, 1, 9);
      make_frame(frame2, 10, 1, 10);
      make_frame(long_frame, 1998, 1, 11);
      make_frame(frame3, 100, 1, 12);
      u_phy_net.send(frame);
      u_phy_net.send(frame2, -1, 0, 0);
      u_phy_net.send(long_frame);
      u_phy_net.send(frame3, -1, 0, 0);
      wait_frames(NET, 4);
      check_rx(NET, frame, ST_RUNT, "runt 62");
      check_rx(NET, frame2, ST_RUNT, "runt 10 one cycle after runt 62");
      check_rx(NET, long_frame, ST_OK, "good 1998");
      check_rx(NET, frame3, ST_OK, "good 100 one cycle after good 1998");
    end

    // ------------------------------------------------------------------------
    // Frames past the range of the byte count
    // ------------------------------------------------------------------------
    // The STATUS byte count holds at 65,535. A normal frame follows each
    // one idle cycle later, while the saturated count is still held.
    begin
      int giant_bytes  [3] = '{65535, 65536, 66000};
      int normal_bytes [3] = '{64, 2000, 100};
      int base_good, base_oversize, base_fcs, base_overflow;

      base_good     = count_good[NET];
      base_oversize = count_oversize[NET];
      base_fcs      = count_fcs[NET];
      base_overflow = count_overflow[NET];
      for (int i = 0; i < 3; i++) begin
        make_frame(frame, giant_bytes[i], 1, 50 + i);
        make_frame(frame2, normal_bytes[i], 1, 60 + i);
        u_phy_net.send(frame);
        u_phy_net.send(frame2, -1, 0, 0);
        wait_frames(NET, 2);
        check_rx(NET, frame, ST_OVERSIZE, $sformatf("oversize %0d", giant_bytes[i]), 2000);
        check_rx(NET, frame2, ST_OK, $sformatf("good %0d one cycle after oversize %0d",
                                               normal_bytes[i], giant_bytes[i]));
      end
      core_cycles(50);
      check(count_oversize[NET] - base_oversize == 3,
            $sformatf("giant frames: %0d oversize events", count_oversize[NET] - base_oversize));
      check(count_good[NET] - base_good == 3,
            $sformatf("giant frames: %0d good events", count_good[NET] - base_good));
      check(count_fcs[NET] == base_fcs && count_overflow[NET] == base_overflow,
            "giant frames: no FCS or overflow events");
    end

    // ------------------------------------------------------------------------
    // Event counts with RX_DV toggling every few cycles
    // ------------------------------------------------------------------------
    // A runt frame's status and a one-byte preamble right behind it give
    // runt events in consecutive receive cycles, faster than one toggle can
    // carry them.
    begin
      int base_good, base_fcs, base_runt, base_rx_er, base_overflow;
      int want_good, want_fcs, want_runt, want_rx_er, want_frames;

      base_good     = count_good[NET];
      base_fcs      = count_fcs[NET];
      base_runt     = count_runt[NET];
      base_rx_er    = count_rx_er[NET];
      base_overflow = count_overflow[NET];
      want_good     = 0;
      want_fcs      = 0;
      want_runt     = 0;
      want_rx_er    = 0;
      want_frames   = 0;

      u_phy_net.idle(4);
      for (int i = 0; i < 48; i++) begin
        // short frame after a one-byte preamble, a runt or an RX_ER frame
        u_phy_net.drive(8'h55, 1'b1, 1'b0);
        u_phy_net.drive(8'hD5, 1'b1, 1'b0);
        for (int k = 0; k <= i % 5; k++)
          u_phy_net.drive(8'(i + k), 1'b1, i % 4 == 3 && k == 0);
        if (i % 4 == 3)
          want_rx_er++;
        else
          want_runt++;
        want_frames++;
        u_phy_net.idle(1);

        // preambles without SFD, one cycle of RX_DV each
        repeat (1 + i % 3) begin
          u_phy_net.drive(8'h55, 1'b1, i % 6 == 5);
          u_phy_net.idle(1);
          want_runt++;
        end

        // a minimum frame, good or with a bad FCS, after one idle cycle
        if (i % 6 == 2) begin
          make_frame(frame, 64, i % 12 == 2, 40 + i);
          u_phy_net.drive(8'hD5, 1'b1, 1'b0);
          foreach (frame[j])
            u_phy_net.drive(frame[j], 1'b1, 1'b0);
          u_phy_net.idle(1);
          if (i % 12 == 2)
            want_good++;
          else
            want_fcs++;
          want_frames++;
        end
      end
      u_phy_net.idle(12);

      wait_frames(NET, want_frames);
      core_cycles(100);
      check(received[NET].size() == want_frames,
            $sformatf("toggling RX_DV: %0d of %0d frames", received[NET].size(), want_frames));
      received[NET].delete();
      check(count_good[NET] - base_good == want_good,
            $sformatf("toggling RX_DV: good %0d of %0d", count_good[NET] - base_good, want_good));
      check(count_fcs[NET] - base_fcs == want_fcs,
            $sformatf("toggling RX_DV: FCS %0d of %0d", count_fcs[NET] - base_fcs, want_fcs));
      check(count_runt[NET] - base_runt == want_runt,
            $sformatf("toggling RX_DV: runt %0d of %0d", count_runt[NET] - base_runt, want_runt));
      check(count_rx_er[NET] - base_rx_er == want_rx_er,
            $sformatf("toggling RX_DV: RX_ER %0d of %0d", count_rx_er[NET] - base_rx_er, want_rx_er));
      check(count_overflow[NET] == base_overflow, "toggling RX_DV: no overflow");
    end

    // ------------------------------------------------------------------------
    // Receive FIFO read rate
    // ------------------------------------------------------------------------
    // A stored frame leaves at one word a cycle while the reader is ready,
    // its STATUS word right behind its LAST word.
    begin
      int cycles, takes;
      bit done;

      @(posedge core_clk);
      #1 hold_rx[NET] = 1;
      make_frame(frame, 200, 1, 39);
      u_phy_net.send(frame);
      core_cycles(300);
      #1 full_rate[NET] = 1;
      hold_rx[NET] = 0;
      @(negedge core_clk);
      while (!rx_valid[NET])
        @(negedge core_clk);
      cycles = 0;
      takes  = 0;
      do begin
        cycles++;
        takes += int'(rx_valid[NET] && rx_ready[NET]);
        done   = rx_valid[NET] && rx_ready[NET] && rx_word[NET].kind == KIND_STATUS;
        @(negedge core_clk);
      end while (!done && cycles < 200);
      full_rate[NET] = 0;
      check(takes == 51 && cycles == 51,
            $sformatf("receive FIFO: 51 words in %0d cycles, %0d taken", cycles, takes));
      wait_frames(NET, 1);
      check_rx(NET, frame, ST_OK, "receive FIFO: frame at full rate");
    end

    // ------------------------------------------------------------------------
    // FIFO overflow
    // ------------------------------------------------------------------------
    good_before = count_good[NET];
    @(posedge core_clk);
    #1 hold_rx[NET] = 1;
    make_frame(frame, 1500, 1, 9);
    make_frame(frame2, 1500, 1, 10);
    make_frame(frame3, 200, 1, 11);
    u_phy_net.send(frame);
    u_phy_net.send(frame2);
    u_phy_net.send(frame3);
    core_cycles(100);
    @(posedge core_clk);
    #1 hold_rx[NET] = 0;
    wait_frames(NET, 2);
    core_cycles(200);
    check(received[NET].size() == 2, $sformatf("overflow: %0d frames delivered", received[NET].size()));
    check_rx(NET, frame, ST_OK, "overflow: first frame whole");
    if (received[NET].size() > 0) begin
      rx_frame_t f;
      f = received[NET].pop_front();
      check(f.status[ST_TRUNCATED] && f.status[6:0] == 7'(1 << ST_TRUNCATED), "overflow: second truncated");
      // 376 words of the first frame, the truncated data, LAST and STATUS
      // fill the 512 rows and the four words held past the RAM
      check(f.data.size() % 4 == 0 && 376 + f.data.size() / 4 + 1 >= 512
            && 376 + f.data.size() / 4 + 1 <= 516,
            $sformatf("overflow: truncated at %0d bytes", f.data.size()));
      check(f.status[31:16] == 16'd1500, "overflow: truncated byte count");
      for (int i = 0; i < f.data.size(); i++)
        if (f.data[i] != frame2[i]) begin
          check(0, "overflow: truncated data");
          break;
        end
    end
    check(count_overflow[NET] == 2, $sformatf("overflow events %0d", count_overflow[NET]));
    check(count_good[NET] == good_before + 1, "overflow: good event");

    // ------------------------------------------------------------------------
    // Transmit
    // ------------------------------------------------------------------------
    make_frame(frame, 26, 1, 12);
    frame = frame[0:25];
    push_frame(HOST, frame[0:21], 1);
    wait_wire(HOST, 1);
    begin
      byte unsigned padded[$];
      padded = frame[0:21];
      while (padded.size() < 60) padded.push_back(8'h00);
      add_fcs(padded);
      with_preamble(line_bytes, padded);
      check(u_phy_host.frames.size() == 1, "host tx: one frame");
      if (u_phy_host.frames.size() == 1) begin
        check(same(u_phy_host.frames[0].data, line_bytes), "host tx: padding and FCS");
        check(u_phy_host.frames[0].error_count == 0, "host tx: no TX_ER");
        void'(u_phy_host.frames.pop_front());
      end
    end

    make_frame(frame, 70, 1, 13);
    push_frame(NET, frame, 1);
    wait_wire(NET, 1);
    with_preamble(line_bytes, frame);
    check(u_phy_net.frames.size() == 1, "network tx: one frame");
    if (u_phy_net.frames.size() == 1) begin
      check(same(u_phy_net.frames[0].data, line_bytes), "network tx: bytes unchanged");
      check(u_phy_net.frames[0].error_count == 0, "network tx: no TX_ER");
      void'(u_phy_net.frames.pop_front());
    end

    make_frame(frame, 100, 1, 14);
    push_frame(HOST, frame[0:95], 1);
    wait_wire(HOST, 1);
    with_preamble(line_bytes, frame);
    if (u_phy_host.frames.size() == 1) begin
      check(same(u_phy_host.frames[0].data, line_bytes), "host tx: 96 bytes and FCS");
      void'(u_phy_host.frames.pop_front());
    end else
      check(0, "host tx: 96 bytes");

    // Bad status: TX_ER over the last four byte times
    for (int n = 61; n <= 64; n++) begin
      make_frame(frame, n, 1, n);
      push_frame(NET, frame, 0);
      wait_wire(NET, 1);
      if (u_phy_net.frames.size() == 1) begin
        check(u_phy_net.frames[0].error_count == 4 && u_phy_net.frames[0].first_error == 8 + n - 4,
              $sformatf("network tx bad status %0d: TX_ER %0d from %0d", n,
                        u_phy_net.frames[0].error_count, u_phy_net.frames[0].first_error));
        void'(u_phy_net.frames.pop_front());
      end else
        check(0, "network tx bad status: frame");
    end

    make_frame(frame, 30, 1, 15);
    push_frame(HOST, frame[0:25], 0);
    wait_wire(HOST, 1);
    if (u_phy_host.frames.size() == 1) begin
      check(u_phy_host.frames[0].data.size() == 8 + 64 && u_phy_host.frames[0].error_count == 4
            && u_phy_host.frames[0].first_error == 8 + 60, "host tx bad status: TX_ER on FCS");
      void'(u_phy_host.frames.pop_front());
    end else
      check(0, "host tx bad status: frame");

    // Underrun: 12 words, a pause, then the rest
    make_frame(frame, 200, 1, 16);
    push_frame(NET, frame, 1, 0, 12);
    core_cycles(300);
    push_frame(NET, frame, 1, 12);
    make_frame(frame2, 80, 1, 17);
    push_frame(NET, frame2, 1);
    wait_wire(NET, 2);
    if (u_phy_net.frames.size() == 2) begin
      check(u_phy_net.frames[0].data.size() == 8 + 48 && u_phy_net.frames[0].error_count == 4
            && u_phy_net.frames[0].first_error == 8 + 44,
            $sformatf("underrun: %0d bytes, TX_ER %0d from %0d", u_phy_net.frames[0].data.size(),
                      u_phy_net.frames[0].error_count, u_phy_net.frames[0].first_error));
      with_preamble(line_bytes, frame2);
      check(same(u_phy_net.frames[1].data, line_bytes), "underrun: rest discarded, next frame sent");
      u_phy_net.frames.delete();
    end else
      check(0, $sformatf("underrun: %0d frames", u_phy_net.frames.size()));

    // Back-to-back frames keep the gap
    for (int i = 0; i < 4; i++) begin
      make_frame(frame, 64 + i, 1, 20 + i);
      push_frame(NET, frame, 1);
      push_frame(HOST, frame[0:59+i], 1);
    end
    wait_wire(NET, 4);
    wait_wire(HOST, 4);
    check(u_phy_net.frames.size() == 4 && u_phy_host.frames.size() == 4, "back-to-back frames");
    check(u_phy_net.min_gap >= 12 && u_phy_host.min_gap >= 12,
          $sformatf("inter-frame gap %0d, %0d", u_phy_net.min_gap, u_phy_host.min_gap));
    u_phy_net.frames.delete();
    u_phy_host.frames.delete();

    core_cycles(50);
    check(count_tx_frame[NET] == 6 && count_tx_error[NET] == 5,
          $sformatf("network tx events %0d/%0d", count_tx_frame[NET], count_tx_error[NET]));
    check(count_tx_frame[HOST] == 6 && count_tx_error[HOST] == 1,
          $sformatf("host tx events %0d/%0d", count_tx_frame[HOST], count_tx_error[HOST]));

    // ------------------------------------------------------------------------
    // Transmit head stage
    // ------------------------------------------------------------------------
    // Short frames with nothing pushed behind them, into an idle port and
    // right behind a frame. Behind a frame the short frame's words wait at
    // the MAC until the gap has run out, and it must still count as whole.
    begin
      int slowest_ns = 0;

      for (int p = 0; p < 2; p++) begin
        for (int behind = 0; behind < 2; behind++) begin
          for (int size = 1; size <= 8; size++) begin
            string label;
            time   pushed_time;

            label = $sformatf("%s short frame of length %0d", PORT_NAMES[p], size);
            if (behind)
              label = {label, " behind a frame"};
            make_frame(frame, 12, 1, 80 + size);
            frame = frame[0:size-1];
            make_frame(frame2, 40, 1, 90 + size);

            if (behind)
              push_frame(p, frame2, 1);
            push_frame(p, frame, 1);
            pushed_time = $time;
            wait_wire(p, 1 + behind, SHORT_FRAME_NS / 10);
            check(wire_count(p) == 1 + behind && $time - pushed_time <= SHORT_FRAME_NS,
                  $sformatf("%s: sent within %0d ns of its STATUS word (%0d ns)", label,
                            SHORT_FRAME_NS, $time - pushed_time));
            if (wire_count(p) == 1 + behind && $time - pushed_time > slowest_ns)
              slowest_ns = $time - pushed_time;

            core_cycles(100);
            check(wire_count(p) == 1 + behind,
                  $sformatf("%s: %0d wire frames, %0d expected", label, wire_count(p), 1 + behind));
            if (behind)
              check_wire(p, frame2, {label, ": frame ahead"});
            check_wire(p, frame, label);
            u_phy_net.frames.delete();
            u_phy_host.frames.delete();
          end
        end
      end
      $display("  short frames: on the wire at most %0d ns after their STATUS words", slowest_ns);
    end

    // Start threshold with a writer slower than the wire
    for (int p = 0; p < 2; p++) begin
      string label;
      int    words_at_start;

      label = $sformatf("%s start threshold", PORT_NAMES[p]);
      make_frame(frame, 400, 1, 90 + p);
      push_paced(p, frame, words_at_start);
      $display("  %s: TX_EN after %0d words", label, words_at_start);
      check(words_at_start >= THRESHOLD_WORDS
            && words_at_start <= THRESHOLD_WORDS + START_LAG_WORDS,
            $sformatf("%s: TX_EN after %0d words, %0d to %0d allowed", label, words_at_start,
                      THRESHOLD_WORDS, THRESHOLD_WORDS + START_LAG_WORDS));
      core_cycles(20);
      check(wire_count(p) == 1, $sformatf("%s: %0d wire frames, 1 expected", label, wire_count(p)));
      check_wire(p, frame, label);
      u_phy_net.frames.delete();
      u_phy_host.frames.delete();
    end

    // Three whole frames pushed at once
    begin
      byte unsigned sent [3][$];

      u_phy_net.min_gap = 1_000_000;
      for (int i = 0; i < 3; i++) begin
        make_frame(sent[i], 60, 1, 95 + i);
        push_frame(NET, sent[i], 1);
      end
      wait_wire(NET, 3);
      core_cycles(100);
      $display("  three whole frames: gap of %0d byte times", u_phy_net.min_gap);
      check(wire_count(NET) == 3, $sformatf("three whole frames: %0d wire frames, 3 expected",
                                            wire_count(NET)));
      check(wire_count(NET) == 3 && u_phy_net.min_gap >= 12,
            $sformatf("three whole frames: gap of %0d byte times", u_phy_net.min_gap));
      for (int i = 0; i < 3; i++)
        check_wire(NET, sent[i], $sformatf("three whole frames: frame %0d", i + 1));
      u_phy_net.frames.delete();
    end

    // ------------------------------------------------------------------------
    // Port state
    // ------------------------------------------------------------------------
    // Clock stopped mid-frame: aborted status, then recovery
    make_frame(frame, 600, 1, 30);
    fork
      u_phy_host.send(frame);
    join_none
    #2000;
    u_phy_host.clock_on = 0;
    start_time = $time;
    wait (!port_up[HOST]);
    check(($time - start_time) < 400, $sformatf("clock stop: down after %0d ns", $time - start_time));
    wait_frames(HOST, 1);
    if (received[HOST].size() == 1) begin
      rx_frame_t f;
      f = received[HOST].pop_front();
      check(f.status[6:0] == 7'(1 << ST_ABORTED) && f.status[31:16] == 16'(f.data.size())
            && f.data.size() > 0, $sformatf("clock stop: aborted status %h after %0d bytes",
                                            f.status, f.data.size()));
    end else
      check(0, "clock stop: aborted status");
    core_cycles(10);
    check(count_link_down[HOST] == 1, "clock stop: link_down event");
    check(count_overflow[HOST] == 1, "clock stop: aborted counted as overflow");
    disable fork;
    #1000;
    u_phy_host.clock_on = 1;
    u_phy_host.rx_ctl = 1'b0;
    u_phy_host.rxd = 4'b1101;
    up_cycles = 0;
    while (!port_up[HOST] && up_cycles < 5000) begin
      @(posedge core_clk);
      up_cycles++;
    end
    check(port_up[HOST], $sformatf("clock restart: up again after %0d cycles", up_cycles));
    make_frame(frame, 90, 1, 31);
    u_phy_host.send(frame);
    wait_frames(HOST, 1);
    check_rx(HOST, frame, ST_OK, "clock restart: good frame");

    // 25 MHz receive clock is rejected
    u_phy_net.half_period = 20.0;
    core_cycles(3000);
    check(!port_up[NET], "25 MHz clock: port down");
    check(count_link_down[NET] == 1, "25 MHz clock: link_down event");
    u_phy_net.half_period = 4.0;
    up_cycles = 0;
    while (!port_up[NET] && up_cycles < 5000) begin
      @(posedge core_clk);
      up_cycles++;
    end
    check(port_up[NET], "125 MHz again: port up");

    // Link reported down with the clock running
    u_phy_net.link = 0;
    u_phy_net.idle(4);
    core_cycles(20);
    check(!port_up[NET], "link down: port down");
    u_phy_net.link = 1;
    u_phy_net.idle(4);
    core_cycles(PORT_UP_CYCLES + 20);
    check(port_up[NET], "link up: port up");

    // Flush: down at once, up again after PORT_UP_CYCLES
    @(posedge core_clk);
    #1 flush[NET] = 1'b1;
    @(posedge core_clk);
    @(posedge core_clk);
    #1 check(!port_up[NET], "flush: port down");
    flush[NET] = 1'b0;
    core_cycles(PORT_UP_CYCLES + 4);
    check(port_up[NET], "flush: port up again");
    make_frame(frame, 64, 1, 32);
    u_phy_net.send(frame);
    wait_frames(NET, 1);
    check_rx(NET, frame, ST_OK, "after flush: good frame");

    // Port down behind frames received whole: they leave whole, and only the
    // frame still on the pins is aborted
    good_before = count_good[NET];
    begin
      int overflow_before;
      bit sent;

      overflow_before = count_overflow[NET];
      sent = 0;
      @(posedge core_clk);
      #1 hold_rx[NET] = 1;
      make_frame(frame, 200, 1, 33);
      make_frame(frame2, 100, 1, 34);
      make_frame(frame3, 600, 1, 35);
      u_phy_net.send(frame);
      u_phy_net.send(frame2);
      fork
        begin
          u_phy_net.send(frame3);
          sent = 1;
        end
      join_none
      #2000;
      @(posedge core_clk);
      #1 flush[NET] = 1'b1;
      core_cycles(8);
      #1 hold_rx[NET] = 0;
      wait_frames(NET, 3);
      core_cycles(100);
      check(received[NET].size() == 3, $sformatf("queued at flush: %0d frames delivered",
                                                 received[NET].size()));
      check_rx(NET, frame, ST_OK, "queued at flush: first frame whole");
      check_rx(NET, frame2, ST_OK, "queued at flush: second frame whole");
      if (received[NET].size() > 0) begin
        rx_frame_t f;
        f = received[NET].pop_front();
        check(f.status[6:0] == 7'(1 << ST_ABORTED) && f.status[31:16] == 16'(f.data.size())
              && f.data.size() > 0, $sformatf("queued at flush: third frame aborted, status %h",
                                              f.status));
      end
      check(count_good[NET] == good_before + 2 && count_overflow[NET] == overflow_before + 1,
            $sformatf("queued at flush: %0d good, %0d overflow events",
                      count_good[NET] - good_before, count_overflow[NET] - overflow_before));
      wait (sent);
      flush[NET] = 1'b0;
      core_cycles(PORT_UP_CYCLES + 40);
      check(port_up[NET], "queued at flush: port up again");
    end

    // Port down just after a frame's end, by flush and by in-band status.
    // send returns one idle byte after the last byte.
    for (int wait_ns = 0; wait_ns <= 300; wait_ns += 60) begin
      int overflow_before;

      overflow_before = count_overflow[NET];
      for (int cause = 0; cause < 2; cause++) begin
        good_before = count_good[NET];
        make_frame(frame, 64 + wait_ns / 2, 1, 40 + cause);
        u_phy_net.send(frame);
        if (cause == 0) begin
          #(wait_ns);
          flush[NET] = 1'b1;
        end else begin
          u_phy_net.link = 0;
          u_phy_net.idle(wait_ns / 8 + 4);
        end
        wait_frames(NET, 1);
        core_cycles(60);
        check_rx(NET, frame, ST_OK, $sformatf("%s %0d ns after the end: frame whole",
                                              cause == 0 ? "flush" : "link down", wait_ns));
        check(count_good[NET] == good_before + 1 && count_overflow[NET] == overflow_before,
              $sformatf("%s %0d ns after the end: %0d good, %0d overflow events",
                        cause == 0 ? "flush" : "link down", wait_ns,
                        count_good[NET] - good_before, count_overflow[NET] - overflow_before));
        flush[NET] = 1'b0;
        u_phy_net.link = 1;
        u_phy_net.idle(4);
        up_cycles = 0;
        while (!port_up[NET] && up_cycles < 5000) begin
          @(posedge core_clk);
          up_cycles++;
        end
        core_cycles(40);
        check(port_up[NET], "down after the end: port up again");
      end
    end

    // Receive clock stopped inside a frame. Each frame begun before the
    // port went down is closed once as aborted, whether its clock stays
    // stopped past the drain (after_sfd bytes sent after the SFD) or starts
    // again with the rest of the frame while the drain settles.
    begin
      int after_sfd [8] = '{1, 2, 3, 5, 8, 12, 20, 60};
      int bytes_left [5] = '{2, 2, 10, 40, 2};
      int pause_ns [5] = '{673, 700, 720, 690, 450};

      for (int c = 0; c < 13; c++) begin
        int events_before [6];
        int sent;
        int pause;
        string label;

        events_before = '{count_good[NET], count_fcs[NET], count_runt[NET], count_oversize[NET],
                          count_rx_er[NET], count_overflow[NET]};
        if (c < 8) begin
          make_frame(frame, 100, 1, 70 + c);
          sent  = after_sfd[c];
          pause = 5000;
          label = $sformatf("clock stopped %0d bytes after the SFD", sent);
        end else begin
          make_frame(frame, 216, 1, 70 + c);
          sent  = 216 - bytes_left[c-8];
          pause = pause_ns[c-8];
          label = $sformatf("clock paused %0d ns with %0d bytes left", pause, 216 - sent);
        end

        u_phy_net.idle(12);
        for (int i = 0; i < 7; i++)
          u_phy_net.drive(8'h55, 1'b1, 1'b0);
        u_phy_net.drive(8'hD5, 1'b1, 1'b0);
        for (int i = 0; i < sent; i++)
          u_phy_net.drive(frame[i], 1'b1, 1'b0);
        u_phy_net.clock_on = 0;
        #(pause);
        if (c < 8)
          check(!port_up[NET], {label, ": port down"});
        u_phy_net.clock_on = 1;
        for (int i = sent; i < frame.size(); i++)
          u_phy_net.drive(frame[i], 1'b1, 1'b0);
        u_phy_net.idle(1);

        wait_frames(NET, 1, 2000);
        core_cycles(200);
        if (received[NET].size() == 1) begin
          rx_frame_t f;
          f = received[NET].pop_front();
          check(f.status[6:0] == 7'(1 << ST_ABORTED) && f.status[31:16] == 16'(f.data.size())
                && f.data.size() <= sent
                && (f.data.size() == 0 || same(f.data, frame[0:f.data.size()-1])),
                $sformatf("%s: aborted status %h after %0d bytes", label, f.status, f.data.size()));
        end else
          check(0, $sformatf("%s: %0d frames delivered, one expected", label, received[NET].size()));
        check(count_overflow[NET] == events_before[5] + 1
              && count_good[NET] == events_before[0] && count_fcs[NET] == events_before[1]
              && count_runt[NET] == events_before[2] && count_oversize[NET] == events_before[3]
              && count_rx_er[NET] == events_before[4],
              $sformatf("%s: %0d overflow, %0d good, %0d FCS, %0d runt events", label,
                        count_overflow[NET] - events_before[5], count_good[NET] - events_before[0],
                        count_fcs[NET] - events_before[1], count_runt[NET] - events_before[2]));
        received[NET].delete();

        up_cycles = 0;
        while (!port_up[NET] && up_cycles < 5000) begin
          @(posedge core_clk);
          up_cycles++;
        end
        check(port_up[NET], {label, ": port up again"});
      end
    end

    core_cycles(100);
    check(received[NET].size() == 0 && received[HOST].size() == 0, "no stray frames");
    check(u_phy_net.frames.size() == 0 && u_phy_host.frames.size() == 0, "no stray line_bytes frames");

    // ------------------------------------------------------------------------
    // Receive delay
    // ------------------------------------------------------------------------
    check(taps_are(NET, 0) && taps_are(HOST, 0), "delay: 0 taps after reset");
    begin
      int cycles;
      move_delay(NET, 7'd5, cycles);
      check(taps_are(NET, 5) && cycles <= 5 * STEP_CYCLES + 2,
            $sformatf("delay: up to 5 taps in %0d cycles", cycles));
      check(!port_up[NET], "delay: port down while the delay moves");
      core_cycles(PORT_UP_CYCLES + 8);
      check(port_up[NET], "delay: port up after the move");
      make_frame(frame, 64, 1, 40);
      u_phy_net.send(frame);
      wait_frames(NET, 1);
      check_rx(NET, frame, ST_OK, "delay: good frame at 5 taps");

      move_delay(NET, 7'd2, cycles);
      check(taps_are(NET, 2) && cycles <= 3 * STEP_CYCLES + 2,
            $sformatf("delay: down to 2 taps in %0d cycles", cycles));
      move_delay(HOST, 7'd127, cycles);
      $display("  delay: 0 to 127 taps in %0d core cycles", cycles);
      check(taps_are(HOST, 127) && cycles <= 1600,
            $sformatf("delay: full range in %0d cycles", cycles));
      check(taps_are(NET, 2), "delay: other port unchanged");
      move_delay(HOST, 7'd0, cycles);
      check(taps_are(HOST, 0), "delay: back to 0 taps");
      move_delay(NET, 7'd9, cycles);
      core_cycles(PORT_UP_CYCLES + 8);
      check(port_up == 2'b11, "delay: both ports up");
    end

    // ------------------------------------------------------------------------
    // Reset filter, lock loss and PHY reset width
    // ------------------------------------------------------------------------
    begin
      int resets_before;
      resets_before = global_resets;
      for (int phase = 0; phase < 40; phase += 7) begin
        @(posedge osc_clk);
        #(phase);
        reset_n = 1'b0;
        #119;
        reset_n = 1'b1;
        repeat (12) @(posedge osc_clk);
      end
      check(global_resets == resets_before && tx_resets == 1 && core_resets == 1
            && phy_rst_n == 2'b11 && port_up == 2'b11,
            "filter: pulses of three osc_clk periods do nothing");

      @(posedge osc_clk);
      #13;
      reset_n = 1'b0;
      start_time = $time;
      #161;
      reset_n = 1'b1;
      wait (!rst_async_n);
      #1;
      check(global_resets == resets_before + 1 && global_fall_time - start_time >= 240
            && global_fall_time - start_time < 280,
            $sformatf("filter: four periods reset, %0d ns after the fall",
                      global_fall_time - start_time));
      check(phy_rst_n == 2'b00, "filter: PHY resets low at once");
      wait (rst_async_n);
      #1;
      check(global_rise_time - (start_time + 161) >= 240 && global_rise_time - (start_time + 161) < 280,
            $sformatf("filter: released %0d ns after the rise",
                      global_rise_time - (start_time + 161)));
      @(posedge core_clk);
      #1 check(tx_resets == 2 && core_resets == 2 && port_up == 2'b00
               && taps_are(NET, 0) && taps_are(HOST, 0),
               "filter: every domain reset and the delays reloaded");
      rx_delay = '{7'd0, 7'd0};
      check_phy_width("four-period pulse");

      // a second pulse in the middle of the PHY count starts it again
      repeat (PHY_RESET_CYCLES / 2) @(posedge osc_clk);
      reset_n = 1'b0;
      repeat (6) @(posedge osc_clk);
      reset_n = 1'b1;
      wait (!rst_async_n);
      wait (rst_async_n);
      check(phy_rst_n == 2'b00, "filter: PHY resets still low");
      repeat (PHY_RESET_CYCLES / 2) @(posedge osc_clk);
      reset_n = 1'b0;
      repeat (6) @(posedge osc_clk);
      reset_n = 1'b1;
      wait (!rst_async_n);
      wait (rst_async_n);
      check_phy_width("pulse during the PHY count");

      // a 5 ns fall of the lock output
      @(posedge osc_clk);
      #7;
      u_clock_reset.u_pll.locked = 1'b0;
      #1 check(!rst_async_n && phy_rst_n == 2'b00, "lock loss: global and PHY resets at once");
      #4;
      u_clock_reset.u_pll.locked = 1'b1;
      start_time = $time;
      wait (rst_async_n);
      #1;
      check(global_rise_time - start_time >= 80 && global_rise_time - start_time < 120,
            $sformatf("lock loss: released %0d ns after the lock", global_rise_time - start_time));
      check_phy_width("lock loss");
      check(tx_resets == 5 && core_resets == 5, "every domain reset once per global reset");
    end

    check(up_while_phy_low == 0, $sformatf("no port up with its PHY in reset (%0d)", up_while_phy_low));
    check(up_while_moving == 0, $sformatf("no port up while its delay moves (%0d)", up_while_moving));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "rgmii_port smoke test failed");
    $finish;
  end

  initial begin
    #4ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
