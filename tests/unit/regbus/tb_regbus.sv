// ----------------------------------------------------------------------------
// tb_regbus.sv : QSPI slave, registers and stats smoke test
// ----------------------------------------------------------------------------
module tb_regbus;
  import vtep_pkg::*;

  // ==========================================================================
  // Budgets
  // ==========================================================================
  localparam int   BUS_BUDGET   = 4;      // core cycles, bus_request to bus_done
  localparam int   STATS_BUDGET = 3;      // stats_request to stats_done, retry included
  localparam real  PAD_DELAY    = 7.1;    // sck pin to io pin plus board trace, ns
  localparam int   TABLE_SWEEP  = 600;    // stub tables ready after core reset
  localparam int   REPORT_WAIT  = 107;    // minimum frame time of one network port, core cycles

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
  logic rst_global = 1'b1;
  logic soft_reset;
  logic soft_reset_q;
  logic core_rst;
  int   cycle = 0;

  always #5 clk = !clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk)
    soft_reset_q <= rst_global ? 1'b0 : soft_reset;

  assign core_rst = rst_global || soft_reset_q;

  // ==========================================================================
  // Devices under test
  // ==========================================================================
  logic        sck = 1'b0;
  logic        cs_n = 1'b1;
  logic [3:0]  io_drive = '0;
  logic        master_drive = 1'b0;
  wire  [3:0]  io;
  logic [3:0]  io_seen;
  logic [3:0]  engine_drive;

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
  logic [6:0]  rx_delay [8];
  int          stats_rx_delay = 0;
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
  logic [3:0]    return_drop = '0;
  logic [3:0]    queue_discard = '0;
  logic [10:0]   queue_discard_bytes [4];

  assign io = master_drive ? io_drive : 4'bzzzz;

  for (genvar i = 0; i < 4; i++) begin : g_drive
    assign engine_drive[i] = u_qspi.g_io[i].u_cell.enable_q;
  end

  always @(io)
    io_seen <= #(PAD_DELAY) io;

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
    .rx_delay          (rx_delay),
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

  // The counter block takes the count fields of each report and its log
  // rows from report_rows, as in the core. The capture of a report stands
  // in for the parser's RAM copy and is made from the report's other fields.
  function automatic logic [31:0] capture_word(input frame_report_t f, input int i);
    return f.source[32*(i%4) +: 32] ^ {f.vni, 8'(17*i)} ^ {f.endpoint, 6'(i), f.length};
  endfunction

  report_count_t report_count [4];
  logic [3:0]    report_count_valid;
  logic [127:0]  report_words [4];
  logic [2:0]    log_row;

  logic [127:0] capture_words [4];

  always_comb
    for (int p = 0; p < 4; p++)
      for (int b = 0; b < 4; b++)
        capture_words[p][32*b +: 32] = capture_word(report[p], 4*int'(log_row[1:0]) + b);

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
      .capture_words(capture_words[p]),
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
    .return_drop    (return_drop),
    .queue_discard  (queue_discard),
    .queue_discard_bytes (queue_discard_bytes),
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

  always @(posedge clk)
    if (stats_request && stats_address >= 16'h0050 && stats_address <= 16'h0057)
      stats_rx_delay++;

  // ==========================================================================
  // Lookup stub
  // ==========================================================================
  int          sweep_count;
  bit          engine_full = 1'b0;
  command_t    commands [$];
  int          result_count = 0;
  logic [31:0] result_stage;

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

  assign command_ready = !engine_full;

  always @(posedge clk) begin
    if (command_valid && command_ready)
      commands.push_back(command);
    if (result_pop && result_count > 0)
      result_count <= result_count - 1;
    result_stage <= {16'hA500 + 16'(result_count), 12'h000, result_address};
    result_data  <= result_stage;
  end

  assign result_available = result_count != 0;

  // ==========================================================================
  // Parser models
  // ==========================================================================
  frame_report_t report_queue [4][$];

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (report_valid[p] && report_ready[p])
        void'(report_queue[p].pop_front());
    end
    for (int p = 0; p < 4; p++) begin
      if (report_queue[p].size() > 0) begin
        report[p]       <= report_queue[p][0];
        report_valid[p] <= 1'b1;
      end else
        report_valid[p] <= 1'b0;
    end
  end

  // ==========================================================================
  // Bus monitors
  // ==========================================================================
  bit requests_open = 1'b0;
  int request_age;
  int request_count = 0;
  int worst_bus = 0;
  bit stats_open = 1'b0;
  int stats_age;
  int worst_stats = 0;
  int soft_reset_rises = 0;
  int accessible_cycle = -1;
  int last_request_cycle = -1;
  int request_cycles [$];
  int collisions = 0;
  int tenant_collisions = 0;
  int port_collisions = 0;
  logic accessible_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_global) begin
      requests_open = 1'b0;
      stats_open    = 1'b0;
    end
    if (requests_open) begin
      request_age++;
      if (bus_done) begin
        requests_open = 1'b0;
        if (request_age > worst_bus)
          worst_bus = request_age;
        check(request_age <= BUS_BUDGET, "bus answer within budget");
      end
    end else if (bus_done) begin
      check(1'b0, "bus_done without a request");
      $display("  bus_done at cycle %0d, reset %0d", cycle, rst_global);
    end
    if (bus_request) begin
      check(!requests_open, "no request while one is open");
      requests_open = 1'b1;
      request_age   = 0;
      request_count++;
      last_request_cycle = cycle;
      request_cycles.push_back(cycle);
    end

    if (stats_open) begin
      stats_age++;
      if (stats_done) begin
        stats_open = 1'b0;
        if (stats_age > worst_stats)
          worst_stats = stats_age;
        check(stats_age <= STATS_BUDGET, "stats answer within budget");
      end
    end
    if (stats_request) begin
      stats_open = 1'b1;
      stats_age  = 0;
    end

    if (u_stats.tenant_collide || u_stats.port_collide)
      collisions++;
    if (u_stats.tenant_collide)
      tenant_collisions++;
    if (u_stats.port_collide)
      port_collisions++;
    if (soft_reset && !soft_reset_q && !rst_global)
      soft_reset_rises++;

    if (u_registers.accessible && !accessible_seen)
      accessible_cycle = cycle;
    accessible_seen <= u_registers.accessible;
  end

  // ==========================================================================
  // Pin monitors
  // ==========================================================================
  // Sampled a quarter nanosecond off every edge time of the master, so that
  // an asynchronous clear has settled. The request toggle must only change on
  // a falling sck edge or with the global reset.
  int drive_deselected = 0;
  int drive_conflict   = 0;
  int drive_in_reset   = 0;
  int toggle_on_rising = 0;
  int drive_blanked    = 0;
  bit blank_expected   = 1'b0;

  initial begin
    #0.25;
    forever begin
      #0.5;
      if (cs_n && engine_drive != '0)
        drive_deselected++;
      if (master_drive && engine_drive != '0)
        drive_conflict++;
      if (rst_global && engine_drive != '0)
        drive_in_reset++;
      if (blank_expected && engine_drive != '0)
        drive_blanked++;
    end
  end

  always @(u_qspi.request_toggle)
    if (!rst_global && sck)
      toggle_on_rising++;

  // ==========================================================================
  // Report monitor
  // ==========================================================================
  // A parser holds its report until it is taken, so the wait must stay below
  // the time of that port's next minimum frame.
  int report_wait [4] = '{0, 0, 0, 0};
  int worst_report_wait = 0;

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (report_valid[p] && report_ready[p]) begin
        if (report_wait[p] > worst_report_wait)
          worst_report_wait = report_wait[p];
        report_wait[p] = 0;
      end else if (report_valid[p])
        report_wait[p]++;
    end
  end

  // ==========================================================================
  // QSPI master
  // ==========================================================================
  // Read data is sampled on the falling edge one period after its launch,
  // that is half a cycle late, with the pad and board delay applied. The
  // master stops driving qspi_io after the last dummy nibble. last_fall
  // raises cs_n low_time after the last falling edge (0), 0.1 ns before it
  // (1), 0.1 ns after it (2) or in the same time step (3).
  real high_time  = 10.0;
  real low_time   = 10.0;
  real cs_setup   = 10.0;
  real cs_hold    = 40.0;
  int  last_fall  = 0;
  bit  expect_drive = 1'b1;

  logic [31:0] write_words [64];
  logic [31:0] read_words  [64];

  task automatic transaction(input logic [7:0] command_byte, input logic [15:0] address,
                             input int words, input bit is_read);
    logic [3:0] nibbles [$];
    int         edges;
    int         sampled;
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

    edges        = nibbles.size();
    sampled      = 0;
    word         = '0;
    cs_n         = 1'b0;
    master_drive = 1'b1;
    io_drive     = nibbles[0];
    #(cs_setup);
    for (int e = 1; e <= edges; e++) begin
      sck = 1'b1;
      #(high_time);
      if (is_read && e >= 15) begin
        if (expect_drive)
          check(engine_drive == 4'hF, "io driven in data phase");
        word = {word[27:0], io_seen};
        sampled++;
        if (sampled % 8 == 0)
          read_words[sampled/8 - 1] = word;
      end
      if (e == edges && last_fall != 0)
        break;
      sck = 1'b0;
      if (is_read && e == 14)
        master_drive = 1'b0;
      if (e < edges)
        io_drive = nibbles[e];
      #(low_time);
    end
    if (last_fall == 1)
      cs_n = 1'b1;
    if (last_fall != 0)
      sck <= #(last_fall == 1 ? 0.1 : 0.0) 1'b0;
    if (last_fall == 2)
      cs_n <= #0.1 1'b1;
    if (last_fall == 3)
      cs_n = 1'b1;
    if (last_fall != 0)
      #0.2;
    cs_n         = 1'b1;
    master_drive = 1'b0;
    #0.1;
    check(engine_drive == 4'h0, "io released with cs_n");
    #(cs_hold - 0.1);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    write_words[0] = value;
    transaction(8'h02, address, 1, 1'b0);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    transaction(8'h0B, address, 1, 1'b1);
    value = read_words[0];
  endtask

  task automatic read_counter(input logic [15:0] address, output longint unsigned value);
    logic [31:0] low;
    logic [31:0] high;
    read_register(address, low);
    read_register(address + 16'd1, high);
    value = {high, low};
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // poll, since the reset may already have started
  task automatic wait_open;
    while (u_registers.accessible)
      @(posedge clk);
    while (!u_registers.accessible)
      @(posedge clk);
    #1;
  endtask

  // ==========================================================================
  // Expected counters
  // ==========================================================================
  longint unsigned expect_frames [1024];
  longint unsigned expect_bytes  [1024];
  longint unsigned expect_drops  [1024];
  int unsigned     expect_port   [256];

  function automatic frame_report_t make_report(int port, reason_t reason, bit bypassed,
                                                bit tenant_valid, int tenant, int length);
    frame_report_t f;
    f = '0;
    f.port           = 2'(port);
    f.reason         = reason;
    f.bypassed       = bypassed;
    f.tenant_valid   = tenant_valid;
    f.tenant         = 10'(tenant);
    f.endpoint_valid = tenant_valid;
    f.endpoint       = 10'($urandom);
    f.vni_valid      = 1'b1;
    f.vni            = 24'($urandom);
    f.source_valid   = 1'b1;
    f.source         = {$urandom, $urandom, $urandom, $urandom};
    f.inner_found    = tenant_valid;
    f.length         = 16'(length);
    return f;
  endfunction

  function automatic void account(frame_report_t f);
    bit pass = f.reason == REASON_PASS;
    if (f.bypassed && pass && f.length > 1518) begin
      expect_port[16*(4 + f.port) + 12]++;
      expect_port[16*(4 + f.port) + 13] += 1514;
    end
    if (f.bypassed)
      expect_port[16*f.port + (pass ? 9 : 10)]++;
    else if (f.tenant_valid) begin
      if (pass) begin
        expect_frames[f.tenant]++;
        expect_bytes[f.tenant] += f.length;
      end else
        expect_drops[f.tenant]++;
    end else if (!pass)
      expect_port[128 + 16*f.port + f.reason]++;
  endfunction

  task automatic push_report(input frame_report_t f);
    account(f);
    report_queue[f.port].push_back(f);
  endtask

  task automatic drain_reports;
    while (report_queue[0].size() + report_queue[1].size() + report_queue[2].size()
           + report_queue[3].size() != 0 || report_valid != '0)
      @(posedge clk);
    wait_cycles(250);
  endtask

  task automatic check_tenant(input int tenant, input string name);
    longint unsigned value;
    read_counter(16'h4000 + 16'(8*tenant), value);
    check(value == expect_frames[tenant], {name, " passed frames"});
    read_counter(16'h4002 + 16'(8*tenant), value);
    check(value == expect_bytes[tenant], {name, " passed bytes"});
    read_counter(16'h4004 + 16'(8*tenant), value);
    check(value == expect_drops[tenant], {name, " dropped frames"});
  endtask

  task automatic check_ports(input string name);
    logic [31:0] value;
    int          errors = 0;
    for (int row = 0; row < 192; row++) begin
      read_register(row < 128 ? 16'h0100 + 16'(row) : 16'h0200 + 16'(row - 128), value);
      if (value != expect_port[row]) begin
        errors++;
        $display("  port counter row %0d: %0d, expected %0d", row, value, expect_port[row]);
      end
    end
    check(errors == 0, name);
  endtask

  // ==========================================================================
  // Soft reset with an access in the first open cycle
  // ==========================================================================
  int open_delay      = -1;     // cycles from the reset write to the first open cycle
  int write_latency   = -1;     // cycles from cs_n low to bus_request, one write
  int read_latency    = -1;

  task automatic soft_reset_case(input bit odd_words, input bit read_first, input string name);
    int          reset_cycle;
    int          target;
    logic [31:0] value;
    logic [31:0] discarded_before;
    logic [31:0] discarded_after;
    int          rises_before;
    int          first_request;

    rises_before = soft_reset_rises;

    read_register(16'h0005, discarded_before);
    if ((request_count % 2 == 0) != odd_words)
      write_register(16'h0004, 32'h0);
    write_register(16'h0001, 32'h0000_0001);
    reset_cycle = last_request_cycle;
    check((request_count % 2 == 1) == odd_words, {name, " toggle parity"});

    if (open_delay < 0) begin
      // first pass measures the reset length
      wait_open();
      open_delay = accessible_cycle - reset_cycle;
      $display("  soft reset: %0d cycles from the write to the first open cycle", open_delay);
    end else begin
      // an access lands exactly in the first open cycle
      target = reset_cycle + open_delay - (read_first ? read_latency : write_latency);
      while (cycle < target) begin
        @(posedge clk);
        #1;
      end
      first_request = request_cycles.size();
      if (read_first) begin
        read_register(16'h0012, value);
        check(value == 32'h1234_5678, {name, " read in the first open cycle"});
      end else begin
        write_register(16'h0004, 32'h0000_0005);
        read_register(16'h0004, value);
        check(value == 32'h5, {name, " write in the first open cycle"});
      end
      wait_cycles(4);
      check(request_cycles[first_request] == accessible_cycle,
            {name, " access in the first open cycle"});
    end
    check(accessible_cycle - reset_cycle == open_delay, {name, " reset length"});
    if (open_delay >= 0 && accessible_cycle >= 0) begin
      read_register(16'h0002, value);
      check(value[0] == 1'b1, {name, " ready after reset"});
    end
    read_register(16'h0001, value);
    check(value[0] == 1'b0, {name, " soft reset bit cleared"});
    read_register(16'h0005, discarded_after);
    check(discarded_after == discarded_before, {name, " nothing discarded"});
    check(soft_reset_rises == rises_before + 1, {name, " reset not replayed"});
  endtask

  // ==========================================================================
  // Drop log
  // ==========================================================================
  frame_report_t logged [$];
  longint unsigned last_time = 0;

  task automatic check_head(input frame_report_t f, input string name);
    logic [31:0] expect_word;
    int          errors = 0;
    longint unsigned entry_time;
    transaction(8'h0B, 16'h0080, 32, 1'b1);
    for (int w = 0; w < 32; w++) begin
      case (w)
        0:       expect_word = {1'b0, f.inner_found, f.endpoint_valid, f.endpoint,
                                f.tenant_valid, f.tenant, f.reason, 2'b00, f.port};
        1:       expect_word = {6'd0, f.source_valid, f.vni_valid, f.vni};
        2, 3, 4, 5: expect_word = f.source[32*(w-2) +: 32];
        6:       expect_word = {16'd0, f.length};
        7, 8:    expect_word = read_words[w];
        default: expect_word = w >= 16 ? capture_word(f, w - 16) : 32'd0;
      endcase
      if (read_words[w] != expect_word) begin
        errors++;
        $display("  log word %0d: %h, expected %h", w, read_words[w], expect_word);
      end
    end
    entry_time = {read_words[8], read_words[7]};
    check(errors == 0, {name, " entry words"});
    check(entry_time > last_time, {name, " timestamp order"});
    last_time = entry_time;
  endtask

  // ==========================================================================
  // Timestamp deposit
  // ==========================================================================
  // The counter is forced and released in the same step, so it keeps the
  // value until its next edge and counts on from there. The value is
  // deposited TIME_SETTLE cycles early, because a deposit right at the wrap
  // would skip the carry that the design makes a cycle ahead.
  localparam logic [31:0] TIME_HIGH   = 32'h0000_01A7;
  localparam int          TIME_SETTLE = 64;

  longint unsigned deposit_value = 0;
  int              deposit_cycle = 0;

  task automatic set_timestamp(input longint unsigned value);
    @(negedge clk);
    deposit_value = value - longint'(TIME_SETTLE);
    deposit_cycle = cycle;
    force u_registers.time_low  = deposit_value[31:0];
    force u_registers.time_high = deposit_value[63:32];
    release u_registers.time_low;
    release u_registers.time_high;
    repeat (TIME_SETTLE) @(negedge clk);
  endtask

  function automatic longint unsigned time_now();
    return deposit_value + longint'(cycle) - longint'(deposit_cycle);
  endfunction

  // The high half that belongs with a low half read near the wrap
  function automatic logic [31:0] high_for(input logic [31:0] low);
    return low[31] ? TIME_HIGH : TIME_HIGH + 32'd1;
  endfunction

  // ==========================================================================
  // Parts run from the sequence
  // ==========================================================================
  // These parts run in an initial block of their own, started and awaited by
  // the sequence. Verilator 5.046 splits a long initial block into several
  // functions and lost the sync variable of a fork that way, and tasks do not
  // help because it inlines them.
  typedef enum int {PART_NONE, PART_RX_DELAY_WRITES, PART_RX_DELAY_RESETS, PART_RESET_CUT,
                    PART_EVENT_READS} part_t;

  part_t part_request = PART_NONE;
  bit    part_done    = 1'b0;

  task automatic run_part(input part_t part);
    part_done    = 1'b0;
    part_request = part;
    wait (part_done);
    part_request = PART_NONE;
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] other;
    bit          events_busy;

    forever begin
      wait (part_request != PART_NONE && !part_done);
      case (part_request)
        PART_RX_DELAY_WRITES: begin
        transaction(8'h0B, 16'h0050, 8, 1'b1);
        value = 0;
        for (int p = 0; p < 8; p++)
          if (read_words[p] != 32'h0 || rx_delay[p] != 7'd0)
            value++;
        check(value == 0, "RX_DELAY0-7 reset to 0 taps");
        read_register(16'h0005, other);
        write_register(16'h0053, 32'h0000_0055);
        read_register(16'h0053, value);
        check(value == 32'h0 && rx_delay[3] == 7'd0, "RX_DELAY3 write ignored while not flushed");
        read_register(16'h0005, value);
        check(value == other, "ignored RX_DELAY write not counted as discarded");
        write_register(16'h0001, 32'h0008_0000);
        for (int p = 0; p < 8; p++)
          write_words[p] = 32'hFFFF_FF80 | 32'(p * 9 + 1);
        transaction(8'h02, 16'h0050, 8, 1'b0);
        transaction(8'h0B, 16'h0050, 8, 1'b1);
        value = 0;
        for (int p = 0; p < 8; p++)
          if (read_words[p] != (p == 3 ? 32'd28 : 32'd0) || rx_delay[p] != (p == 3 ? 7'd28 : 7'd0))
            value++;
        check(value == 0, "burst write changes only the flushed port, bits [6:0]");
        write_register(16'h0001, 32'h0000_0000);
        write_register(16'h0053, 32'h0000_0001);
        read_register(16'h0053, value);
        check(value == 32'd28, "RX_DELAY3 kept after the flush bit clears");
        check(stats_rx_delay == 0, "RX_DELAY never reaches the counter block");
        end
        PART_RX_DELAY_RESETS: begin
        read_register(16'h0053, value);
        check(value == 32'd28, "RX_DELAY3 kept across soft resets");
        rst_global = 1'b1;
        wait_cycles(4);
        rst_global = 1'b0;
        wait (ready == 1'b1);
        wait_cycles(5);
        read_register(16'h0053, value);
        check(value == 32'd0 && rx_delay[3] == 7'd0, "RX_DELAY3 back to 0 taps after the global reset");
        end
        PART_RESET_CUT: begin
        for (int n = 0; n < 2; n++) begin
          int released_count;
          expect_drive = 1'b0;
          fork
            if (n == 0)
              transaction(8'h0B, 16'h0010, 7, 1'b1);
            else
              write_register(16'h0001, 32'h0000_00C0);
            begin
              #(10 + 20 * (n == 0 ? 20 : 12));
              rst_global     = 1'b1;
              blank_expected = 1'b1;
              if (n == 0) begin
                wait_cycles(6);
                #1;
                rst_global = 1'b0;
              end
              released_count = request_count;
            end
          join
          check(request_count == released_count, "no word of a cut transaction taken");
          if (n == 1) begin
            wait_cycles(6);
            #1;
            rst_global = 1'b0;
          end
          blank_expected = 1'b0;
          expect_drive   = 1'b1;
          wait_cycles(2);
          read_register(16'h0001, value);
          check(value == 32'h0, "the cut transaction changed nothing, the next one served");
        end
        end
        default: ;
        PART_EVENT_READS: begin
        events_busy = 1'b1;
        fork
          for (int offset = 0; offset < 24; offset++) begin
            logic [31:0] earlier;
            read_register(16'h0100 + 16'(16*1 + 9), earlier);
            fork
              read_register(16'h0100 + 16'(16*1 + 9), value);
              begin
                wait_cycles(offset);
                push_report(make_report(1, REASON_PASS, 1'b1, 1'b0, 0, 64));
              end
            join
            check(value == earlier || value == earlier + 1, "port read against a write of its row");
            drain_reports();
            if (offset == 23)
              events_busy = 1'b0;
          end
          while (events_busy) begin
            @(posedge clk);
            for (int p = 0; p < 8; p++) begin
              port_events[p] <= cycle % 8 == 0 ? '1 : '0;
              if (cycle % 8 == 0)
                for (int k = 0; k < 9; k++)
                  expect_port[16*p + k]++;
            end
          end
        join
        @(posedge clk);
        for (int p = 0; p < 8; p++)
          port_events[p] <= '0;
        end
      endcase
      part_done = 1'b1;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [31:0]     value;
    logic [31:0]     other;
    longint unsigned count;
    int              start;
    int              first;
    int              port;
    int              kind;
    logic [8:0]      bits;
    logic            pulse;
    frame_report_t   f;

    for (int p = 0; p < 8; p++)
      port_events[p] = '0;
    for (int p = 0; p < 4; p++) begin
      report[p]              = '0;
      queue_discard_bytes[p] = '0;
    end
    for (int i = 0; i < 1024; i++) begin
      expect_frames[i] = 0;
      expect_bytes[i]  = 0;
      expect_drops[i]  = 0;
    end
    for (int i = 0; i < 256; i++)
      expect_port[i] = 0;

    wait_cycles(10);
    rst_global = 1'b0;
    wait (ready == 1'b1);
    wait_cycles(5);

    // ----- basic reads and writes at 50 MHz
    read_register(16'h0000, value);
    check(value == 32'h5654_0001, "ID");
    read_register(16'h0002, value);
    check(value == 32'h0000_0F01, "STATUS after reset");

    // ----- a transaction at the first sck edge after cs_n falls
    cs_setup = 2.0;
    write_register(16'h0004, 32'h0000_000A);
    read_register(16'h0004, value);
    check(value == 32'hA, "first edge after cs_n");
    cs_setup = 10.0;

    // ----- ignored command
    start = request_count;
    write_words[0] = 32'h0000_000F;
    transaction(8'h03, 16'h0004, 1, 1'b0);
    check(request_count == start, "ignored command issues nothing");
    read_register(16'h0004, value);
    check(value == 32'hA, "ignored command writes nothing");

    // ----- receive delays, written only while their port is flushed
    run_part(PART_RX_DELAY_WRITES);


    // ----- table command words, cs_n with the last falling edge
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < 7; i++)
        write_words[i] = 32'h1000_0000 * (n + 1) + i;
      write_words[7] = 32'h0001_0000 * (n + 1) + 1;
      last_fall = 1 + n % 3;
      if (n < 2)
        transaction(8'h02, 16'h0010, 8, 1'b0);
      else begin
        transaction(8'h02, 16'h0010, 7, 1'b0);
        write_words[0] = write_words[7];
        transaction(8'h02, 16'h0017, 1, 1'b0);
      end
    end
    last_fall = 0;
    wait_cycles(20);
    check(commands.size() == 4, "four commands, each once");
    for (int n = 0; n < 4 && n < commands.size(); n++) begin
      check(commands[n].op_word == 32'h0001_0000 * (n + 1) + 1, "command word");
      check(commands[n].data[32*6 +: 32] == 32'h1000_0000 * (n + 1) + 6, "command data word 6");
      check(commands[n].data[31:0] == 32'h1000_0000 * (n + 1), "command data word 0");
    end
    transaction(8'h0B, 16'h0010, 7, 1'b1);
    check(read_words[0] == 32'h4000_0000 && read_words[6] == 32'h4000_0006, "burst read");

    // ----- reads ending with cs_n at the last falling edge
    for (int n = 0; n < 4; n++) begin
      last_fall = 1 + n % 3;
      transaction(8'h0B, 16'h0011, n < 2 ? 1 : 3, 1'b1);
      check(read_words[0] == 32'h4000_0001, "read ended with the last falling edge");
    end
    last_fall = 0;

    engine_full = 1'b1;
    write_register(16'h0017, 32'h0000_0001);
    wait_cycles(20);
    engine_full = 1'b0;
    read_register(16'h0018, value);
    check(value == 32'd1, "CMD_DROPPED");

    // ----- results
    result_count = 2;
    transaction(8'h0B, 16'h0020, 9, 1'b1);
    value = 0;
    for (int i = 0; i < 9; i++)
      if (read_words[i] != {16'hA502, 12'h000, 4'(i)})
        value++;
    check(value == 0, "RESULT0-8 burst");
    write_register(16'h0029, 32'h0);
    wait_cycles(3);
    check(result_count == 1, "RESULT_POP");

    // ----- interrupts
    write_register(16'h0004, 32'h0000_0004);
    @(posedge clk) parity_valid <= 1'b1;
    parity_report <= '{table_id: TABLE_BIND6, bank: 1'b1, row: 9'd300, source: 2'd2};
    @(posedge clk) parity_valid <= 1'b0;
    wait_cycles(3);
    check(irq == 1'b1, "parity interrupt");
    read_register(16'h0030, value);
    check(value == {18'd0, 2'd2, 9'd300, 1'b1, 2'd2}, "PARITY_INFO");
    write_register(16'h0003, 32'h0000_0004);
    wait_cycles(3);
    check(irq == 1'b0, "interrupt cleared");

    // ----- timestamp
    transaction(8'h0B, 16'h0006, 2, 1'b1);
    value = read_words[0];
    check(read_words[1] == 32'h0, "TIMESTAMP_HI snapshot");
    read_register(16'h0006, other);
    check(other > value, "TIMESTAMP_LO advances");

    // ----- 45/55 duty at 50 MHz
    high_time = 9.0;
    low_time  = 11.0;
    transaction(8'h0B, 16'h0010, 7, 1'b1);
    check(read_words[3] == 32'h4000_0003, "burst read at 45/55 duty");
    high_time = 10.0;
    low_time  = 10.0;

    // ----- soft resets
    write_register(16'h0012, 32'h1234_5678);
    @(posedge clk);
    #1;
    start = cycle;
    first = request_cycles.size();
    write_register(16'h0004, 32'h0);
    write_latency = request_cycles[first] - start;
    @(posedge clk);
    #1;
    start = cycle;
    first = request_cycles.size();
    read_register(16'h0012, value);
    read_latency = request_cycles[first] - start;
    $display("  first request %0d cycles after cs_n falls for a write, %0d for a read",
             write_latency, read_latency);
    soft_reset_case(1'b1, 1'b0, "calibration");
    soft_reset_case(1'b1, 1'b0, "odd words, write");
    soft_reset_case(1'b0, 1'b0, "even words, write");
    soft_reset_case(1'b1, 1'b1, "odd words, read");
    soft_reset_case(1'b0, 1'b1, "even words, read");

    // reads and writes while the core is in reset
    read_register(16'h0005, other);
    write_register(16'h0001, 32'h0000_0001);
    read_register(16'h0002, value);
    check(value[0] == 1'b0, "STATUS not ready during reset");
    read_register(16'h0001, value);
    check(value[0] == 1'b1, "soft reset bit set during reset");
    read_register(16'h0000, value);
    check(value == 32'h0, "reads return zero during reset");
    write_register(16'h0004, 32'h0000_0003);
    while (!u_registers.accessible)
      @(posedge clk);
    read_register(16'h0005, value);
    check(value == other + 1, "write during reset discarded and counted");
    read_register(16'h0004, value);
    check(value == 32'h0, "discarded write had no effect");

    // ----- counters: back-to-back reports on one tenant
    for (int n = 0; n < 40; n++)
      for (int p = 0; p < 4; p++)
        push_report(make_report(p, n % 5 == 4 ? REASON_BINDING_MISS : REASON_PASS, 1'b0,
                                1'b1, 7, 60 + n + p));
    for (int n = 0; n < 200; n++) begin
      port = $urandom_range(0, 3);
      kind = $urandom_range(0, 9);
      if (kind < 5)
        f = make_report(port, REASON_PASS, 1'b0, 1'b1, $urandom_range(0, 3), $urandom_range(60, 1514));
      else if (kind < 7)
        f = make_report(port, reason_t'($urandom_range(6, 14)), 1'b0, 1'b1, $urandom_range(0, 3), 100);
      else if (kind < 9)
        f = make_report(port, reason_t'($urandom_range(1, 5)), 1'b0, 1'b0, 0, 100);
      else
        f = make_report(port, $urandom_range(0, 1) ? REASON_PASS : REASON_HOST_DOWN, 1'b1, 1'b0, 0,
                        $urandom_range(0, 1) ? 200 : $urandom_range(1518, 2000));
      push_report(f);
    end

    // port events and return drops, some in the same cycle, at about one
    // frame event per port every 16 cycles
    for (int n = 0; n < 400; n++) begin
      @(posedge clk);
      for (int p = 0; p < 8; p++) begin
        bits = '0;
        if ($urandom_range(0, 15) == 0)
          bits[$urandom_range(0, 8)] = 1'b1;
        if ($urandom_range(0, 63) == 0)
          bits[$urandom_range(0, 8)] = 1'b1;
        port_events[p] <= port_events_t'(bits);
        for (int k = 0; k < 9; k++)
          if (bits[8 - k])
            expect_port[16*p + k]++;
      end
      for (int n2 = 0; n2 < 4; n2++) begin
        pulse = $urandom_range(0, 15) == 0;
        return_drop[n2] <= pulse;
        if (pulse)
          expect_port[16*(4 + n2) + 11]++;
      end

      // discards, every cycle on all four queues for a while as in a flush
      for (int q = 0; q < 4; q++) begin
        logic [10:0] length;
        pulse  = n >= 100 && n < 164 || $urandom_range(0, 7) == 0;
        length = 11'($urandom_range(34, 1520));
        queue_discard[q]       <= pulse;
        queue_discard_bytes[q] <= length;
        if (pulse) begin
          expect_port[16*(4 + q) + 12]++;
          expect_port[16*(4 + q) + 13] += length;
        end
      end
    end
    @(posedge clk);
    for (int p = 0; p < 8; p++)
      port_events[p] <= '0;
    return_drop   <= '0;
    queue_discard <= '0;
    drain_reports();
    for (int t = 0; t < 4; t++)
      check_tenant(t, $sformatf("tenant %0d", t));
    check_tenant(7, "tenant 7 back-to-back");
    check_ports("port counters and port drops");

    // ----- a flush on every host queue while long bypassed frames are reported
    for (int n = 0; n < 16; n++)
      for (int p = 0; p < 4; p++)
        push_report(make_report(p, REASON_PASS, 1'b1, 1'b0, 0, 1519 + 30 * n));
    for (int n = 0; n < 300; n++) begin
      @(posedge clk);
      for (int q = 0; q < 4; q++) begin
        logic [10:0] length;
        length = 11'($urandom_range(34, 1520));
        queue_discard[q]       <= 1'b1;
        queue_discard_bytes[q] <= length;
        expect_port[16*(4 + q) + 12]++;
        expect_port[16*(4 + q) + 13] += length;
      end
    end
    @(posedge clk);
    queue_discard <= '0;
    drain_reports();
    check_ports("port counters after a flush beside long bypassed frames");

    // ----- register reads at every offset from a counter write of their row
    for (int offset = 0; offset < 24; offset++) begin
      logic [31:0] earlier;
      read_register(16'h4000 + 16'(8*5), earlier);
      fork
        read_register(16'h4000 + 16'(8*5), value);
        begin
          wait_cycles(offset);
          push_report(make_report(offset % 4, REASON_PASS, 1'b0, 1'b1, 5, 64));
        end
      join
      check(value == earlier || value == earlier + 1, "tenant read against a write of its row");
      drain_reports();
    end
    // every event line fires each 8 cycles, so scanner reads of other rows
    // fall between a port operation's read and its write
    run_part(PART_EVENT_READS);
    drain_reports();
    check(tenant_collisions > 0, "tenant reads met writes of their row");
    check(port_collisions > 0, "port reads met writes of their row");
    $display("  %0d tenant and %0d port reads met a write of their row",
             tenant_collisions, port_collisions);
    check_tenant(5, "tenant 5 after reads against writes");
    check_ports("port counters after reads against writes");

    // ----- 64-bit counter and snapshot
    for (int n = 0; n < 66000; n++)
      push_report(make_report(n % 4, REASON_PASS, 1'b0, 1'b1, 900, 65535));
    drain_reports();
    check_tenant(900, "tenant 900 above 2^32");
    read_register(16'h4000 + 16'(8*900) + 16'd2, value);
    count = expect_bytes[900];
    for (int n = 0; n < 66000; n++)
      push_report(make_report(n % 4, REASON_PASS, 1'b0, 1'b1, 900, 65535));
    fork
      drain_reports();
      begin
        longint unsigned previous = 0;
        longint unsigned frames;
        int              order_errors = 0;
        for (int n = 0; n < 200; n++) begin
          read_counter(16'h4000 + 16'(8*900), frames);
          if (frames < previous)
            order_errors++;
          previous = frames;
        end
        check(order_errors == 0, "counter reads under traffic never go back");
      end
    join
    check(collisions > 0, "register reads met counter writes");
    $display("  %0d register reads took the data of a counter write", collisions);
    read_register(16'h4000 + 16'(8*900) + 16'd3, other);
    check({other, value} == count, "high word from the snapshot");
    check_tenant(900, "tenant 900 after the snapshot");

    // ----- a soft reset clears counters and log
    write_register(16'h0001, 32'h0000_0001);
    wait_open();
    for (int i = 0; i < 1024; i++) begin
      expect_frames[i] = 0;
      expect_bytes[i]  = 0;
      expect_drops[i]  = 0;
    end
    for (int i = 0; i < 256; i++)
      expect_port[i] = 0;
    check_tenant(7, "tenant 7 cleared");
    check_tenant(900, "tenant 900 cleared");
    read_register(16'h0040, value);
    check(value == 32'd0, "log cleared");
    read_register(16'h0042, value);
    check(value == 32'd0, "log overflow cleared");

    // ----- drop log: fill, overflow, pop
    last_time = 0;
    for (int n = 0; n < 70; n++) begin
      f = make_report(n % 4, REASON_ENDPOINT_MISS, 1'b0, n % 2 == 1, n, 120);
      push_report(f);
      if (n < 64)
        logged.push_back(f);
      wait_cycles(40);
    end
    drain_reports();
    read_register(16'h0040, value);
    check(value == 32'd64, "LOG_STATUS full");
    read_register(16'h0042, value);
    check(value == 32'd6, "LOG_OVERFLOW after fill");
    read_register(16'h0002, value);
    check(value[3] == 1'b1, "STATUS log not empty");
    check_head(logged[0], "log head");
    write_register(16'h0041, 32'h0);
    check_head(logged[1], "log after pop");
    for (int n = 1; n < 64; n++)
      write_register(16'h0041, 32'h0);
    read_register(16'h0040, value);
    check(value == 32'd0, "LOG_STATUS empty");

    // two drops within 32 cycles keep only the first
    f = make_report(0, REASON_PARITY, 1'b0, 1'b1, 3, 90);
    push_report(f);
    wait_cycles(10);
    push_report(make_report(1, REASON_PARITY, 1'b0, 1'b1, 3, 90));
    push_report(make_report(2, REASON_HOST_DOWN, 1'b1, 1'b0, 0, 90));
    drain_reports();
    read_register(16'h0040, value);
    check(value == 32'd1, "second drop in 32 cycles not logged");
    read_register(16'h0042, value);
    check(value == 32'd7, "LOG_OVERFLOW counts it");
    check_head(f, "log entry after sampling");
    check_tenant(3, "tenant 3 after log traffic");
    check_ports("port counters after log traffic");

    // ----- timestamp across the wrap of its low word
    begin
      longint unsigned wrap;
      longint unsigned earliest;
      longint unsigned latest;
      longint unsigned pair;
      logic [31:0]     low;
      logic [31:0]     high;
      logic [31:0]     lead;
      logic [31:0]     entry_delay;
      bit              read_last;
      bit              read_first;
      int              errors;

      wrap = {TIME_HIGH + 32'd1, 32'h0};
      write_register(16'h0041, 32'h0);
      read_register(16'h0040, value);
      check(value == 32'd0, "log empty before the wrap");

      // deposit-to-sample delay of a pair read
      set_timestamp({TIME_HIGH, 32'h8000_0000});
      transaction(8'h0B, 16'h0006, 2, 1'b1);
      lead = read_words[0] - 32'h8000_0000;
      check(read_words[1] == TIME_HIGH && lead > 0 && lead < 200,
            $sformatf("deposited timestamp %h_%h", read_words[1], read_words[0]));

      // Each deposit is one cycle later against the read, so the low half
      // is sampled at every count from 8 before the wrap to 7 after it.
      read_last  = 1'b0;
      read_first = 1'b0;
      errors     = 0;
      for (int step = -8; step < 8; step++) begin
        set_timestamp(wrap + longint'(step) - longint'(lead));
        earliest = time_now();
        transaction(8'h0B, 16'h0006, 2, 1'b1);
        latest = time_now();
        pair   = {read_words[1], read_words[0]};
        if (read_words[1] != high_for(read_words[0]) || pair < earliest || pair > latest) begin
          errors++;
          $display("  timestamp pair %h_%h, read between %h and %h",
                   read_words[1], read_words[0], earliest, latest);
        end
        read_last  |= read_words[0] == 32'hFFFF_FFFF;
        read_first |= read_words[0] == 32'h0000_0000;
      end
      check(read_last && read_first, "TIMESTAMP_LO read at the last and first count of the wrap");
      check(errors == 0, "TIMESTAMP_HI pairs with TIMESTAMP_LO across the wrap");

      // the kept high half ignores a carry after its low read
      set_timestamp(wrap - 64'd200);
      read_register(16'h0006, low);
      wait_cycles(300);
      read_register(16'h0007, high);
      check(low[31] && high == TIME_HIGH, $sformatf("TIMESTAMP_HI kept across the wrap: %h_%h", high, low));
      read_register(16'h0006, low);
      read_register(16'h0007, high);
      check(!low[31] && high == TIME_HIGH + 32'd1,
            $sformatf("TIMESTAMP_HI after the wrap: %h_%h", high, low));

      // deposit-to-copy delay of a log entry
      last_time = 0;
      set_timestamp({TIME_HIGH, 32'h8000_0000});
      f = make_report(1, REASON_BINDING_MISS, 1'b0, 1'b1, 11, 200);
      push_report(f);
      drain_reports();
      check_head(f, "log entry with a deposited timestamp");
      entry_delay = read_words[7] - 32'h8000_0000;
      check(read_words[8] == TIME_HIGH && entry_delay > 0 && entry_delay < 200,
            $sformatf("log timestamp %h_%h", read_words[8], read_words[7]));
      write_register(16'h0041, 32'h0);
      $display("  timestamp sampled %0d cycles after a deposit by a read, %0d by a log copy",
               lead, entry_delay);

      // log entries whose copy starts from 4 counts before the wrap to 3 after
      read_last  = 1'b0;
      read_first = 1'b0;
      errors     = 0;
      for (int step = -4; step < 4; step++) begin
        set_timestamp(wrap + longint'(step) - longint'(entry_delay));
        earliest = time_now();
        f = make_report(step & 3, REASON_ENDPOINT_MISMATCH, 1'b0, 1'b1, 12 + step, 100);
        push_report(f);
        drain_reports();
        latest = time_now();
        check_head(f, $sformatf("log entry %0d counts from the wrap", step));
        pair = {read_words[8], read_words[7]};
        if (read_words[8] != high_for(read_words[7]) || pair < earliest || pair > latest) begin
          errors++;
          $display("  log timestamp %h_%h, dropped between %h and %h",
                   read_words[8], read_words[7], earliest, latest);
        end
        read_last  |= read_words[7] == 32'hFFFF_FFFF;
        read_first |= read_words[7] == 32'h0000_0000;
        write_register(16'h0041, 32'h0);
      end
      check(read_last && read_first, "log entries copied at the last and first count of the wrap");
      check(errors == 0, "log timestamps agree with the counter across the wrap");
    end

    // ----- the soft reset keeps the receive delays and the global reset clears them
    run_part(PART_RX_DELAY_RESETS);

    // ----- global reset with cs_n high, an access in the next cycle
    write_register(16'h0001, 32'h0000_00A0);
    read_register(16'h0001, value);
    check(value == 32'hA0, "CONTROL bypass bits before the reset");
    for (int n = 0; n < 2; n++) begin
      @(posedge clk);
      #1;
      rst_global = 1'b1;
      wait_cycles(6);
      #1;
      rst_global = 1'b0;
      start = request_count;
      @(posedge clk);
      #1;
      if (n == 0) begin
        read_register(16'h0001, value);
        check(value == 32'h0 && request_count == start + 2,
              "first read after the global reset served");
      end else begin
        write_register(16'h0001, 32'h0000_0050);
        check(request_count == start + 1, "first write after the global reset served");
        read_register(16'h0001, value);
        check(value == 32'h50, "first write after the global reset took effect");
      end
    end

    // ----- global reset inside a read and at the end of a write
    run_part(PART_RESET_CUT);
    wait (ready == 1'b1);
    wait_cycles(5);
    write_register(16'h0004, 32'h0000_0003);
    read_register(16'h0004, value);
    check(value == 32'h3, "transactions served after the reset tests");

    $display("  qspi_io driven %0d times with cs_n high, %0d against the master, %0d in reset,",
             drive_deselected, drive_conflict, drive_in_reset);
    $display("  %0d in a cut transaction, and the toggle changed %0d times on a rising edge",
             drive_blanked, toggle_on_rising);
    check(drive_deselected == 0, "qspi_io released while cs_n is high");
    check(drive_conflict == 0, "qspi_io never driven by both sides");
    check(drive_in_reset == 0, "qspi_io released in the global reset");
    check(drive_blanked == 0, "qspi_io released through a cut transaction");
    check(toggle_on_rising == 0, "words passed on falling edges only");

    $display("  worst bus answer %0d cycles (budget %0d), worst stats answer %0d cycles",
             worst_bus, BUS_BUDGET, worst_stats);
    $display("  worst report wait %0d cycles (budget %0d)", worst_report_wait, REPORT_WAIT);
    check(worst_report_wait <= REPORT_WAIT, "reports taken within a minimum frame time");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "regbus smoke test failed");
    $finish;
  end

  initial begin
    #50ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
