// ----------------------------------------------------------------------------
// tb_regbus_corners.sv : register bus outcomes where requests meet
// ----------------------------------------------------------------------------
module tb_regbus_corners;
  import vtep_pkg::*;

  localparam int TABLE_SWEEP = 600;     // stub tables ready after core reset
  localparam int BIG_REPORTS = 65_538;  // reports of 65,535 bytes that pass 2^32 bytes

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk = 1'b0;
  logic rst_global = 1'b0;
  logic soft_reset;
  logic soft_reset_q;
  logic core_rst;

  always #5 clk = !clk;

  always @(posedge clk)
    soft_reset_q <= rst_global ? 1'b0 : soft_reset;

  assign core_rst = rst_global || soft_reset_q;

  // ==========================================================================
  // Devices under test
  // ==========================================================================
  logic        sck = 1'b0;
  logic        cs_n = 1'b0;
  logic [3:0]  io_drive = '0;
  logic [3:0]  io_out;
  logic [3:0]  io_oe;
  wire  [3:0]  io;

  logic        bus_request;
  logic        bus_write;
  logic [15:0] bus_address;
  logic [31:0] bus_write_data;
  logic        bus_done;
  logic [31:0] bus_read_data;

  logic        ready;
  logic        tables_ready;
  logic [3:0]  bypass;
  logic [7:0]  port_flush;
  logic [7:0]  port_up = 8'h0F;
  command_t    command;
  logic        command_valid;
  logic        command_ready;
  logic [3:0]  result_address;
  logic [31:0] result_data;
  logic        result_available;
  logic        result_pop;
  parity_report_t parity_report = '0;
  logic        parity_valid = 1'b0;
  logic        stats_request;
  logic        stats_write;
  logic [15:0] stats_address;
  logic [31:0] stats_write_data;
  logic        stats_done;
  logic [31:0] stats_read_data;
  logic        log_not_empty;
  logic        stats_ready;
  logic [63:0] timestamp;
  logic        irq;

  frame_report_t report        [4];
  logic [3:0]    report_valid = '0;
  logic [3:0]    report_ready;
  port_events_t  port_events   [8];

  qspi_slave u_qspi (
    .sck             (sck),
    .cs_n            (cs_n),
    .io              (io),
    .clk             (clk),
    .rst             (rst_global),
    .bus_request     (bus_request),
    .bus_write       (bus_write),
    .bus_address     (bus_address),
    .bus_write_data  (bus_write_data),
    .bus_done        (bus_done),
    .bus_read_data   (bus_read_data)
  );

  // The master drives qspi_io whenever the engine does not
  for (genvar i = 0; i < 4; i++) begin : g_drive
    assign io_oe[i] = u_qspi.g_io[i].u_cell.enable_q;
  end

  assign io     = io_oe == '0 ? io_drive : 4'bzzzz;
  assign io_out = io;

  registers u_registers (
    .clk               (clk),
    .rst               (rst_global),
    .bus_request       (bus_request),
    .bus_write         (bus_write),
    .bus_address       (bus_address),
    .bus_write_data    (bus_write_data),
    .bus_done          (bus_done),
    .bus_read_data     (bus_read_data),
    .core_in_reset     (core_rst),
    .ready             (ready),
    .soft_reset        (soft_reset),
    .bypass            (bypass),
    .port_flush        (port_flush),
    .port_up           (port_up),
    .command           (command),
    .command_valid     (command_valid),
    .command_ready     (command_ready),
    .result_address    (result_address),
    .result_data       (result_data),
    .result_available  (result_available),
    .result_pop        (result_pop),
    .engine_busy       (1'b0),
    .parity_report     (parity_report),
    .parity_valid      (parity_valid),
    .stats_request     (stats_request),
    .stats_write       (stats_write),
    .stats_address     (stats_address),
    .stats_write_data  (stats_write_data),
    .stats_done        (stats_done),
    .stats_read_data   (stats_read_data),
    .log_not_empty     (log_not_empty),
    .timestamp         (timestamp),
    .irq               (irq)
  );

  report_count_t report_count [4];
  logic [3:0]    report_count_valid;
  logic [127:0]  report_words [4];
  logic [2:0]    log_row;

  for (genvar p = 0; p < 4; p++) begin : g_rows
    report_rows u_rows (
      .clk          (clk),
      .rst          (core_rst),
      .report       (report[p]),
      .report_valid (report_valid[p]),
      .report_ready (report_ready[p]),
      .count        (report_count[p]),
      .count_valid  (report_count_valid[p]),
      .row          (log_row),
      .capture_words(128'd0),
      .words        (report_words[p])
    );
  end

  stats u_stats (
    .clk            (clk),
    .rst            (core_rst),
    .report         (report_count),
    .report_valid   (report_count_valid),
    .report_ready   (report_ready),
    .log_row        (log_row),
    .log_words      (report_words),
    .port_events    (port_events),
    .return_drop    (4'b0000),
    .queue_discard  (4'b0000),
    .queue_discard_bytes ('{default: 11'd0}),
    .timestamp      (timestamp),
    .request        (stats_request),
    .write          (stats_write),
    .address        (stats_address),
    .write_data     (stats_write_data),
    .done           (stats_done),
    .read_data      (stats_read_data),
    .log_not_empty  (log_not_empty),
    .ready          (stats_ready)
  );

  assign ready = tables_ready && stats_ready;

  // ==========================================================================
  // Lookup stub
  // ==========================================================================
  int       sweep_count;
  bit       engine_full = 1'b0;
  command_t commands [$];
  int       result_count = 0;

  always @(posedge clk) begin
    if (core_rst) begin
      tables_ready <= 1'b0;
      sweep_count  <= 0;
    end else if (!tables_ready) begin
      sweep_count <= sweep_count + 1;
      if (sweep_count == TABLE_SWEEP)
        tables_ready <= 1'b1;
    end
  end

  assign command_ready    = !engine_full;
  assign result_available = result_count != 0;

  always @(posedge clk) begin
    if (command_valid && command_ready)
      commands.push_back(command);
    if (result_pop && result_count > 0)
      result_count <= result_count - 1;
    result_data <= 32'hA500_0000;
  end

  // ==========================================================================
  // Parser models
  // ==========================================================================
  frame_report_t report_queue [4][$];

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (report_valid[p] && report_ready[p])
        void'(report_queue[p].pop_front());
      if (report_queue[p].size() > 0) begin
        report[p]       <= report_queue[p][0];
        report_valid[p] <= 1'b1;
      end else
        report_valid[p] <= 1'b0;
    end
  end

  function automatic frame_report_t make_report(int port, reason_t reason, int tenant,
                                                int length);
    frame_report_t f;
    f = '0;
    f.port           = 2'(port);
    f.reason         = reason;
    f.tenant_valid   = 1'b1;
    f.tenant         = 10'(tenant);
    f.endpoint_valid = 1'b1;
    f.length         = 16'(length);
    return f;
  endfunction

  task automatic drain_reports;
    while (report_queue[0].size() + report_queue[1].size() + report_queue[2].size()
           + report_queue[3].size() != 0 || report_valid != '0)
      @(posedge clk);
    repeat (250) @(posedge clk);
  endtask

  // ==========================================================================
  // Bus monitor
  // ==========================================================================
  logic [15:0] requested [$];
  int          soft_reset_rises = 0;

  always @(posedge clk) begin
    if (bus_request)
      requested.push_back(bus_address);
    if (soft_reset && !soft_reset_q && !rst_global)
      soft_reset_rises++;
  end

  // ==========================================================================
  // QSPI master, 50 MHz, read data sampled half a cycle late
  // ==========================================================================
  logic [31:0] write_words [8];
  logic [31:0] read_words  [8];

  // cut: rising edges after which cs_n rises, or 0 for the whole transaction
  task automatic transaction(input logic [7:0] command_byte, input logic [15:0] address,
                             input int words, input bit is_read, input int cut);
    logic [3:0]  nibbles [$];
    int          edges;
    int          sampled;
    logic [31:0] word;

    for (int i = 1; i >= 0; i--)
      nibbles.push_back(command_byte[4*i +: 4]);
    for (int i = 3; i >= 0; i--)
      nibbles.push_back(address[4*i +: 4]);
    if (is_read)
      for (int i = 0; i < 8; i++)
        nibbles.push_back(4'h0);
    for (int w = 0; w < words; w++)
      for (int i = 7; i >= 0; i--)
        nibbles.push_back(is_read ? 4'h0 : write_words[w][4*i +: 4]);

    edges    = cut > 0 ? cut : nibbles.size();
    sampled  = 0;
    word     = '0;
    cs_n     = 1'b0;
    io_drive = nibbles[0];
    #10;
    for (int e = 1; e <= edges; e++) begin
      sck = 1'b1;
      #10;
      if (is_read && e >= 15) begin
        word = {word[27:0], io_out};
        sampled++;
        if (sampled % 8 == 0)
          read_words[sampled/8 - 1] = word;
      end
      sck = 1'b0;
      if (e < nibbles.size())
        io_drive = nibbles[e];
      #10;
    end
    cs_n = 1'b1;
    #40;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    write_words[0] = value;
    transaction(8'h02, address, 1, 1'b0, 0);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    transaction(8'h0B, address, 1, 1'b1, 0);
    value = read_words[0];
  endtask

  task automatic wait_open;
    while (u_registers.accessible)
      @(posedge clk);
    while (!u_registers.accessible)
      @(posedge clk);
    #1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [31:0]   value;
    logic [31:0]   earlier;
    logic [31:0]   other;
    int            start;
    int            rises;
    logic [15:0]   unmapped [$];

    for (int p = 0; p < 8; p++)
      port_events[p] = '0;
    for (int p = 0; p < 4; p++)
      report[p] = '0;

    // Registers start random, so the reset and cs_n rise after time zero
    // to reach the asynchronous clears as edges.
    #1 rst_global = 1'b1;
    cs_n = 1'b1;
    repeat (10) @(posedge clk);
    rst_global = 1'b0;
    repeat (5) @(posedge clk);

    // ----- after the global reset, until ready
    write_register(16'h0004, 32'h0000_0003);
    write_register(16'h0001, 32'h0001_0030);
    check(!u_registers.accessible, "accesses made before ready");
    wait (ready == 1'b1);
    repeat (5) @(posedge clk);
    read_register(16'h0007, value);
    check(value == 32'd0, "TIMESTAMP_HI zero before the first low read");
    read_register(16'h0005, value);
    check(value == 32'd1, $sformatf("write before ready discarded and counted (%0d)", value));
    read_register(16'h0004, value);
    check(value == 32'd0, "write before ready had no effect");
    read_register(16'h0001, value);
    check(value == 32'h0001_0030, "CONTROL written before ready");
    write_register(16'h0001, 32'h0);

    // the ports seen up after the global reset set bit 3
    write_register(16'h0003, 32'h0000_000F);
    read_register(16'h0003, value);
    check(value == 32'd0, "IRQ_STATUS cleared");

    // ----- reserved, unmapped and write-only addresses read zero
    unmapped = '{16'h0008, 16'h001F, 16'h0017, 16'h0029, 16'h0041, 16'h0043, 16'h0080,
                 16'h00A0, 16'h010C, 16'h017F, 16'h0180, 16'h0200, 16'h020F, 16'h0240,
                 16'h0400, 16'h4006, 16'h4007, 16'h6000, 16'hFFFF};
    foreach (unmapped[i]) begin
      read_register(unmapped[i], value);
      check(value == 32'd0, $sformatf("read of 0x%04h returns zero", unmapped[i]));
    end

    // ----- writes to read-only addresses are ignored while ready
    read_register(16'h0005, earlier);
    write_register(16'h0000, 32'h1234_5678);
    write_register(16'h0018, 32'h0000_0055);
    write_register(16'h4000, 32'h0000_0077);
    write_register(16'h7000, 32'h0000_0099);
    read_register(16'h0000, value);
    check(value == 32'h5654_0001, "ID after a write");
    read_register(16'h0018, value);
    check(value == 32'd0, "CMD_DROPPED after a write");
    read_register(16'h4000, value);
    check(value == 32'd0, "tenant counter after a write");
    read_register(16'h0005, value);
    check(value == earlier, "writes to read-only addresses not counted");

    // ----- the address wraps, and a read fetches the word after its last
    transaction(8'h0B, 16'hFFFF, 2, 1'b1, 0);
    check(read_words[0] == 32'd0 && read_words[1] == 32'h5654_0001, "burst wraps to ID");
    requested.delete();
    read_register(16'h0005, value);
    check(requested.size() == 2 && requested[0] == 16'h0005 && requested[1] == 16'h0006,
          "a one-word read also fetches the next address");
    requested.delete();
    transaction(8'h0B, 16'h0010, 3, 1'b1, 2 + 4 + 8 + 16 + 1);
    check(requested.size() == 4 && requested[3] == 16'h0013,
          "a read cut in its third word fetched the fourth");

    // ----- qspi_cs_n inside a write word
    write_register(16'h0004, 32'h0000_0005);
    requested.delete();
    write_words[0] = 32'h0000_000A;
    transaction(8'h02, 16'h0004, 1, 1'b0, 2 + 4 + 7);
    check(requested.size() == 0, "a cut write word issues nothing");
    read_register(16'h0004, value);
    check(value == 32'h5, "a cut write word has no effect");

    // ----- empty log
    read_register(16'h0040, value);
    check(value == 32'd0, "log empty at start");
    write_register(16'h0041, 32'h0);
    read_register(16'h0040, value);
    check(value == 32'd0, "LOG_POP on an empty log has no effect");
    report_queue[0].push_back(make_report(0, REASON_BINDING_MISS, 3, 100));
    drain_reports();
    read_register(16'h0040, value);
    check(value == 32'd1, "one entry after an empty pop");

    // ----- IRQ_STATUS bit 1 follows the log
    read_register(16'h0003, value);
    check(value[1] == 1'b1, "log interrupt set");
    write_register(16'h0003, 32'h0000_0002);
    read_register(16'h0003, value);
    check(value[1] == 1'b1, "log interrupt not cleared by a write");
    write_register(16'h0041, 32'h0);
    repeat (5) @(posedge clk);
    read_register(16'h0003, value);
    check(value[1] == 1'b0, "log interrupt clear once the log is empty");
    read_register(16'h0080, value);
    check(value == 32'd0, "LOG_ENTRY0 of an empty log reads zero");

    // ----- IRQ_STATUS bit 2, clear and event in one cycle
    // The pulse is driven 1 ns after an edge, away from the sampling edge.
    @(posedge clk);
    #1 parity_valid = 1'b1;
    @(posedge clk);
    #1 parity_valid = 1'b0;
    read_register(16'h0003, value);
    check(value[2] == 1'b1, "parity bit set");
    read_register(16'h0031, earlier);
    fork
      write_register(16'h0003, 32'h0000_0004);
      begin
        wait (bus_request && bus_write && bus_address == 16'h0003);
        #1 parity_valid = 1'b1;
        @(posedge clk);
        #1 parity_valid = 1'b0;
      end
    join
    read_register(16'h0003, value);
    check(value[2] == 1'b1, "parity bit stays set when its event meets the clear");
    read_register(16'h0031, value);
    check(value == earlier + 1, "the meeting event is counted");
    write_register(16'h0003, 32'h0000_0004);
    read_register(16'h0003, value);
    check(value[2] == 1'b0, "parity bit cleared without an event");

    // ----- IRQ_STATUS bit 0 marks a new head result
    write_register(16'h0003, 32'h0000_0001);
    result_count = 1;
    repeat (5) @(posedge clk);
    read_register(16'h0003, value);
    check(value[0] == 1'b1, "result into an empty queue sets bit 0");
    write_register(16'h0003, 32'h0000_0001);
    result_count = 2;
    repeat (5) @(posedge clk);
    read_register(16'h0003, value);
    check(value[0] == 1'b0, "result behind the head leaves bit 0 clear");
    write_register(16'h0029, 32'h0);
    repeat (8) @(posedge clk);
    check(result_count == 1, "RESULT_POP took the head");
    read_register(16'h0003, value);
    check(value[0] == 1'b1, "RESULT_POP leaving a result sets bit 0");
    result_count = 0;

    // ----- CMD_OP against a full command queue
    for (int delay = 7; delay <= 10; delay++) begin
      read_register(16'h0018, earlier);
      start = commands.size();
      engine_full = 1'b1;
      fork
        write_register(16'h0017, 32'h0000_0001);
        begin
          wait (bus_request && bus_write && bus_address == 16'h0017);
          repeat (delay) @(posedge clk);
          #1 engine_full = 1'b0;
        end
      join
      repeat (20) @(posedge clk);
      read_register(16'h0018, value);
      if (delay <= 8)
        check(commands.size() == start + 1 && value == earlier,
              $sformatf("command taken when room frees after %0d cycles", delay));
      else
        check(commands.size() == start && value == earlier + 1,
              $sformatf("command dropped when room frees after %0d cycles", delay));
    end

    // ----- CONTROL during a soft reset
    read_register(16'h0005, earlier);
    rises = soft_reset_rises;
    write_register(16'h0001, 32'h0000_0001);
    write_register(16'h0001, 32'h0000_00F1);
    read_register(16'h0001, value);
    check(value == 32'h0000_00F1, "CONTROL during the soft reset");
    wait_open();
    check(soft_reset_rises == rises + 1, "a second bit 0 starts no second soft reset");
    read_register(16'h0001, value);
    check(value == 32'h0000_00F0, "bypass bits written during the soft reset kept");
    read_register(16'h0005, value);
    check(value == earlier, "CONTROL writes during the soft reset not counted");

    // ----- words after CONTROL in a write that starts a soft reset
    write_words[0] = 32'h0000_0001;
    write_words[1] = 32'h0000_0000;
    write_words[2] = 32'h0000_000F;
    transaction(8'h02, 16'h0001, 3, 1'b0, 0);
    wait_open();
    read_register(16'h0005, value);
    check(value == earlier + 2, "words after the soft reset word discarded and counted");
    read_register(16'h0003, value);
    check(value == 32'd1, "discarded IRQ_STATUS word had no effect");
    read_register(16'h0001, value);
    check(value == 32'd0, "soft reset word wrote the bypass bits");

    // ----- high word of a tenant counter: kept until the next low read
    for (int n = 0; n < BIG_REPORTS; n++)
      report_queue[n % 4].push_back(make_report(n % 4, REASON_PASS, 9, 65535));
    drain_reports();
    read_register(16'h4000 + 16'(8*9) + 16'd2, value);
    for (int n = 0; n < BIG_REPORTS; n++)
      report_queue[n % 4].push_back(make_report(n % 4, REASON_PASS, 9, 65535));
    drain_reports();
    read_register(16'h4000 + 16'(8*9) + 16'd3, value);
    check(value == 32'd1, "high word from the low read before the traffic");
    read_register(16'h4000 + 16'(8*9) + 16'd3, value);
    check(value == 32'd2, "read-ahead of the next low word replaced the kept half");
    read_register(16'h4000 + 16'(8*9) + 16'd1, other);
    check(other == 32'd0, "another high word reads live");
    for (int n = 0; n < BIG_REPORTS; n++)
      report_queue[n % 4].push_back(make_report(n % 4, REASON_PASS, 9, 65535));
    drain_reports();
    read_register(16'h4000 + 16'(8*9) + 16'd3, value);
    check(value == 32'd2, "the read-ahead of a low word keeps its high word");
    read_register(16'h4000 + 16'(8*9) + 16'd4, other);
    read_register(16'h4000 + 16'(8*9) + 16'd3, value);
    check(value == 32'd3, "high word live after another low read");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "register bus corner test failed");
    $finish;
  end

  initial begin
    #100ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
