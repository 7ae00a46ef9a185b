// ----------------------------------------------------------------------------
// tb_lookup.sv : smoke test of lookup, engine and scrub
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_lookup;
  import vtep_pkg::*;
  import vtep_hash_pkg::*;

  localparam int SCRUB = 2000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  lookup_request_t  request [4];
  logic [3:0]       request_valid = '0;
  logic [3:0]       request_ready;
  lookup_response_t response;
  logic [3:0]       response_valid;
  command_t         command;
  logic             command_valid = 1'b0;
  logic             command_ready;
  logic [3:0]       result_address = '0;
  logic [31:0]      result_data;
  logic             result_available;
  logic             result_pop = 1'b0;
  logic             busy;
  parity_report_t   parity_report;
  logic             parity_valid;
  logic             ready;

  // Each requester reaches the lookup through request_halves, as in the core.
  request_word_t    request_word [4];

  for (genvar p = 0; p < 4; p++) begin : g_halves
    request_halves u_halves (
      .clk     (clk),
      .request (request[p]),
      .ready   (request_ready[p]),
      .word    (request_word[p])
    );
  end

  lookup_top #(.SCRUB_ROW_CYCLES(SCRUB)) dut (.*, .request(request_word));

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================
  int passed = 0;
  int failed = 0;
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endfunction

  // ==========================================================================
  // Entries and mirror
  // ==========================================================================
  typedef logic [223:0] entry_t;

  logic [21:0] endpoint_map [logic [151:0]];   // {host port, endpoint, tenant}
  logic [9:0]  bind4_map    [logic [89:0]];    // endpoint

  function automatic entry_t endpoint_entry(input logic [127:0] source, input logic [23:0] vni,
                                            input logic [9:0] tenant, input logic [9:0] endpoint,
                                            input logic [1:0] host_port);
    endpoint_entry = '0;
    endpoint_entry[174:0] = {1'b1, host_port, endpoint, tenant, vni, source};
  endfunction

  function automatic entry_t bind4_entry(input logic [47:0] mac, input logic [31:0] address,
                                         input logic [9:0] tenant, input logic [9:0] endpoint);
    bind4_entry = '0;
    bind4_entry[100:0] = {1'b1, endpoint, tenant, address, mac};
  endfunction

  function automatic entry_t bind6_entry(input logic [47:0] mac, input logic [127:0] address,
                                         input logic [9:0] tenant, input logic [9:0] endpoint);
    bind6_entry = '0;
    bind6_entry[196:0] = {1'b1, endpoint, tenant, address, mac};
  endfunction

  function automatic logic [127:0] mapped(input logic [31:0] address);
    mapped = {80'b0, 16'hffff, address};
  endfunction

  function automatic logic [8:0] bind4_index(input logic bank, input logic [89:0] key);
    bind4_index = b4_fold(bank, b4_mix(key[79:0])) ^ b4_tenant_fold(bank, key[89:80]);
  endfunction

  // ==========================================================================
  // Commands
  // ==========================================================================
  logic [31:0] result [9];
  int          command_cycles;
  int          worst_cycles = 0;
  int          parity_seen [3];
  parity_report_t last_parity;

  always @(posedge clk)
    if (parity_valid) begin
      parity_seen[parity_report.source] <= parity_seen[parity_report.source] + 1;
      last_parity <= parity_report;
    end

  // Cycles of a command by where they are spent
  //
  // The window is that of command_cycles, and each of its cycles is counted
  // once. A job's grant cycle counts as arbiter time and its done cycle as
  // pipeline time.
  typedef struct {
    int          queue;
    int          arbiter;
    int          pipeline;
    int          sequencer;
    int          jobs [5];     // by job kind
    int          waits [16];   // jobs by arbiter cycles
    int          restarts;
    entry_t      key;
    logic [31:0] words [2];    // result words 0 and 1
  } breakdown_t;

  breakdown_t spent, worst_spent;
  bit         spent_fetched, spent_flight, spent_key_seen;
  int         spent_wait;

  task automatic tally();
    if (!spent_fetched) begin
      spent.queue++;
      spent_fetched = dut.u_engine.command_taken;
      return;
    end
    if (dut.job_request) begin
      spent.arbiter++;
      spent_wait++;
    end else if (spent_flight) begin
      spent.pipeline++;
      spent_flight = !dut.job_done;
    end else begin
      spent.sequencer++;
    end
    if (dut.job_grant) begin
      spent.jobs[dut.job_kind]++;
      spent.waits[spent_wait > 15 ? 15 : spent_wait]++;
      spent_wait   = 0;
      spent_flight = 1'b1;
      if (dut.job_kind == 3'd0 && spent_key_seen && dut.job_entry == spent.key)
        spent.restarts++;
      if (dut.job_kind == 3'd0 && !spent_key_seen) begin
        spent.key      = dut.job_entry;
        spent_key_seen = 1'b1;
      end
    end
  endtask

  task automatic run(input opcode_t op, input table_t code, input entry_t data);
    longint start;
    bit     worst;
    @(posedge clk);
    command.data    <= data;
    command.op_word <= {16'(cycle), 10'b0, code, op};
    command_valid   <= 1'b1;
    do @(posedge clk); while (!command_ready);
    command_valid <= 1'b0;
    start = cycle;
    spent         = '{default: 0, key: '0, words: '{default: '0}};
    spent_fetched = 1'b0;
    spent_flight  = 1'b0;
    spent_key_seen   = 1'b0;
    spent_wait    = 0;
    do begin
      @(posedge clk);
      tally();
    end while (!result_available);
    command_cycles = int'(cycle - start);
    worst = command_cycles > worst_cycles && op == OP_INSERT;
    if (worst)
      worst_cycles = command_cycles;
    for (int w = 0; w < 9; w++) begin
      result_address <= 4'(w);
      repeat (3) @(posedge clk);
      result[w] = result_data;
    end
    if (worst) begin
      spent.words = '{result[0], result[1]};
      worst_spent = spent;
    end
    result_pop <= 1'b1;
    @(posedge clk);
    result_pop <= 1'b0;
  endtask

  task automatic show_worst();
    result_status_t outcome = result_status_t'(worst_spent.words[0][19:16]);
    string          waits   = "";
    foreach (worst_spent.waits[w])
      if (worst_spent.waits[w] != 0) begin
        if (waits.len() != 0)
          waits = {waits, ", "};
        waits = {waits, $sformatf("%0d x %0d", w, worst_spent.waits[w])};
      end
    $display("worst crowded insert: key %h, %s, %0d moves, %0d restarts",
             worst_spent.key[89:0], outcome.name(), worst_spent.words[1][23:16],
             worst_spent.restarts);
    $display("  jobs: %0d key reads, %0d row reads, %0d slot writes, %0d stash writes",
             worst_spent.jobs[0], worst_spent.jobs[1], worst_spent.jobs[2], worst_spent.jobs[3]);
    $display("  cycles: %0d to the fetch, %0d arbiter, %0d pipeline, %0d sequencer, %0d in all",
             worst_spent.queue, worst_spent.arbiter, worst_spent.pipeline, worst_spent.sequencer,
             worst_spent.queue + worst_spent.arbiter + worst_spent.pipeline + worst_spent.sequencer);
    $display("  arbiter cycles of a job (cycles x jobs): %s", waits);
  endtask

  function automatic result_status_t status();
    return result_status_t'(result[0][19:16]);
  endfunction

  function automatic entry_t result_entry();
    entry_t value;
    for (int k = 0; k < 7; k++)
      value[32*k +: 32] = result[2+k];
    return value;
  endfunction

  task automatic insert_endpoint(input entry_t entry);
    run(OP_INSERT, TABLE_ENDPOINT, entry);
    if (status() inside {RESULT_OK, RESULT_REPLACED, RESULT_STASHED})
      endpoint_map[entry[151:0]] = entry[173:152];
  endtask

  task automatic insert_bind4(input entry_t entry);
    run(OP_INSERT, TABLE_BIND4, entry);
    if (status() inside {RESULT_OK, RESULT_REPLACED, RESULT_STASHED})
      bind4_map[entry[89:0]] = entry[99:90];
  endtask

  // ==========================================================================
  // Lookup traffic, four requesters
  // ==========================================================================
  typedef struct packed {
    lookup_kind_t kind;
    logic [151:0] endpoint_key;
    logic [89:0]  bind_key;
  } pending_t;

  pending_t          pending [4][$];
  pending_t          next_lookup [4];
  bit                traffic = 1'b0;
  logic [151:0]      traffic_endpoints [$];
  logic [89:0]       traffic_bindings [$];
  int                lookups_checked = 0;
  int                lookup_misses = 0;

  function automatic pending_t pick_lookup();
    pending_t choice;
    logic [89:0]  bind_key;
    bind_key                = traffic_bindings[$urandom_range(traffic_bindings.size() - 1)];
    choice.kind             = LOOKUP_BIND4;
    choice.bind_key         = bind_key;
    choice.endpoint_key     = '0;
    foreach (traffic_endpoints[i])
      if (endpoint_map[traffic_endpoints[i]][9:0] == bind_key[89:80])
        choice.endpoint_key = traffic_endpoints[i];
    return choice;
  endfunction

  function automatic lookup_request_t as_request(input pending_t lookup);
    lookup_request_t value;
    value.kind    = lookup.kind;
    value.source  = lookup.endpoint_key[127:0];
    value.vni     = lookup.endpoint_key[151:128];
    value.mac     = lookup.bind_key[47:0];
    value.address = {96'b0, lookup.bind_key[79:48]};
    return value;
  endfunction

  bit [3:0] traffic_port = '0;

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (request_valid[p] && request_ready[p] && traffic_port[p])
        pending[p].push_back(next_lookup[p]);
      if (traffic && traffic_bindings.size() != 0 &&
          (!request_valid[p] || request_ready[p])) begin
        automatic pending_t choice = pick_lookup();
        next_lookup[p]   <= choice;
        request[p]       <= as_request(choice);
        request_valid[p] <= 1'b1;
        traffic_port[p]  <= 1'b1;
      end else if (!traffic && traffic_port[p] && (!request_valid[p] || request_ready[p])) begin
        request_valid[p] <= 1'b0;
        traffic_port[p]  <= 1'b0;
      end

      if (response_valid[p] && pending[p].size() != 0) begin
        automatic pending_t expect_lookup = pending[p].pop_front();
        automatic bit       good;
        good = response.reason == REASON_PASS && response.tenant_valid &&
               response.endpoint == bind4_map[expect_lookup.bind_key];
        lookups_checked++;
        if (!good) begin
          lookup_misses++;
          if (lookup_misses < 10)
            $display("lookup miss: port %0d reason %0d key %h", p, response.reason,
                     expect_lookup.bind_key);
        end
      end
    end
  end

  // single directed lookup on port 0, traffic off
  lookup_response_t single;
  longint           accepted_at;
  int               latency;

  // clock edges from the grant to the first edge with the response; the
  // lookup grants port 0 only while it asks
  always @(posedge clk) begin
    if (request_ready[0])
      accepted_at <= cycle;
    if (response_valid[0])
      latency <= int'(cycle - accepted_at);
  end

  // The grant is registered, so the request stays valid through the grant
  // cycle. The task samples the grant and withdraws the request at falling
  // edges, because a task that drives at a rising edge races the lookup's
  // registers in some simulators.
  task automatic await_grant();
    do @(negedge clk); while (!request_ready[0]);
    @(negedge clk);
    request_valid[0] <= 1'b0;
  endtask

  task automatic lookup_once(input lookup_kind_t kind, input logic [151:0] endpoint_key,
                             input logic [89:0] bind_key);
    pending_t lookup;
    lookup.kind         = kind;
    lookup.endpoint_key = endpoint_key;
    lookup.bind_key     = bind_key;
    @(posedge clk);
    request[0]       <= as_request(lookup);
    request_valid[0] <= 1'b1;
    await_grant();
    do @(posedge clk); while (!response_valid[0]);
    single = response;
  endtask

  task automatic lookup6_once(input logic [151:0] endpoint_key, input logic [185:0] bind_key);
    @(posedge clk);
    request[0].kind    <= LOOKUP_BIND6;
    request[0].source  <= endpoint_key[127:0];
    request[0].vni     <= endpoint_key[151:128];
    request[0].mac     <= bind_key[47:0];
    request[0].address <= bind_key[175:48];
    request_valid[0]   <= 1'b1;
    await_grant();
    do @(posedge clk); while (!response_valid[0]);
    single = response;
  endtask

  // raw words of a slot against an entry, parity included
  function automatic bit raw_matches(input entry_t raw, input entry_t data, input int words);
    raw_matches = 1'b1;
    for (int w = 0; w < words; w++)
      if (raw[36*w +: 35] != data[35*w +: 35] || raw[36*w+35] != ^data[35*w +: 35])
        raw_matches = 1'b0;
  endfunction

  function automatic entry_t raw_to_entry(input entry_t raw);
    raw_to_entry = '0;
    for (int w = 0; w < 6; w++)
      raw_to_entry[35*w +: 35] = raw[36*w +: 35];
  endfunction

  // hash jobs of the engine for one binding key, to see an INSERT restart
  int          hash_jobs = 0;
  logic [89:0] hash_key = '0;

  always @(posedge clk)
    if (dut.job_grant && dut.job_kind == 3'd0 && dut.job_table == TABLE_BIND4 &&
        dut.job_entry[89:0] == hash_key)
      hash_jobs <= hash_jobs + 1;

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  entry_t         entry, ep_one, ep_two, bind_one;
  logic [15:0]    location;
  int             moves, stashed, full, moved_inserts;
  logic [89:0]    key;
  logic [89:0]    crowd [$];
  int             inserted;
  entry_t         bind_six, ep_six, victim, occupant;
  logic [15:0]    location_six;
  logic [89:0]    late_key;
  logic [8:0]     victim_row;
  int             reports_before;

  initial begin
    parity_seen = '{0, 0, 0};
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    do @(posedge clk); while (!ready);
    check(cycle > 512 && cycle < 540, "ready after the table sweep");

    // ------------------------------------------------------------------------
    // Endpoint insert, find, replace
    // ------------------------------------------------------------------------
    ep_one = endpoint_entry(mapped(32'hC0A80001), 24'd100, 10'd7, 10'd21, 2'd2);
    insert_endpoint(ep_one);
    check(status() == RESULT_OK && result[1][15] && !result[1][14], "endpoint insert");
    check(result_entry() == ep_one, "insert returns the entry");
    run(OP_FIND, TABLE_ENDPOINT, ep_one);
    location = result[1][15:0];
    check(status() == RESULT_OK && result_entry() == ep_one, "endpoint find");
    lookup_once(LOOKUP_ENDPOINT_ONLY, ep_one[151:0], '0);
    check(single.reason == REASON_PASS && single.tenant_valid && single.tenant == 10'd7 &&
          single.endpoint == 10'd21 && single.host_port == 2'd2, "endpoint-only lookup");
    @(posedge clk);
    $display("lookup response %0d cycles after acceptance", latency);
    check(latency <= 24, "response within 24 cycles of acceptance");

    ep_two = ep_one;
    ep_two[171:162] = 10'd22;
    insert_endpoint(ep_two);
    check(status() == RESULT_REPLACED && result[1][15:0] == location, "replace in place");
    lookup_once(LOOKUP_ENDPOINT_ONLY, ep_one[151:0], '0);
    check(single.endpoint == 10'd22, "lookup sees replaced entry");

    // ------------------------------------------------------------------------
    // Binding outcomes
    // ------------------------------------------------------------------------
    bind_one = bind4_entry(48'h02AABBCCDD01, 32'h0A000001, 10'd7, 10'd22);
    insert_bind4(bind_one);
    check(status() == RESULT_OK, "binding insert");
    lookup_once(LOOKUP_BIND4, ep_one[151:0], bind_one[89:0]);
    check(single.reason == REASON_PASS && single.tenant == 10'd7, "binding pass");
    key = bind_one[89:0];
    key[47:0] = 48'h02AABBCCDD02;
    lookup_once(LOOKUP_BIND4, ep_one[151:0], key);
    check(single.reason == REASON_BINDING_MISS && single.tenant_valid, "binding miss");
    entry = bind_one;
    entry[99:90] = 10'd5;
    insert_bind4(entry);
    check(status() == RESULT_REPLACED, "binding replace");
    lookup_once(LOOKUP_BIND4, ep_one[151:0], bind_one[89:0]);
    check(single.reason == REASON_ENDPOINT_MISMATCH, "endpoint mismatch");
    insert_bind4(bind_one);
    key = '0;
    lookup_once(LOOKUP_BIND4, {24'd100, mapped(32'hC0A80002)}, bind_one[89:0]);
    check(single.reason == REASON_ENDPOINT_MISS && !single.tenant_valid, "endpoint miss");

    // ------------------------------------------------------------------------
    // Delete
    // ------------------------------------------------------------------------
    entry = endpoint_entry(mapped(32'hC0A80009), 24'd100, 10'd1, 10'd1, 2'd0);
    insert_endpoint(entry);
    run(OP_DELETE, TABLE_ENDPOINT, entry);
    check(status() == RESULT_OK && result_entry() == entry, "delete");
    endpoint_map.delete(entry[151:0]);
    lookup_once(LOOKUP_ENDPOINT_ONLY, entry[151:0], '0);
    check(single.reason == REASON_ENDPOINT_MISS, "deleted key misses");
    run(OP_DELETE, TABLE_ENDPOINT, entry);
    check(status() == RESULT_NOT_FOUND && !result[1][15], "delete of absent key");
    run(OP_FIND, TABLE_ENDPOINT, entry);
    check(status() == RESULT_NOT_FOUND, "find of absent key");

    // ------------------------------------------------------------------------
    // Slot commands and parity
    // ------------------------------------------------------------------------
    run(OP_READ_SLOT, TABLE_ENDPOINT, 224'(location));
    check(status() == RESULT_OK && result[1][15:0] == location, "read slot");
    begin
      automatic bit same = 1'b1;
      automatic logic [255:0] raw = {32'b0, result_entry()};
      for (int w = 0; w < 5; w++)
        if (raw[36*w +: 35] != ep_two[35*w +: 35] || raw[36*w+35] != ^ep_two[35*w +: 35])
          same = 1'b0;
      check(same, "read slot raw words and parity");
    end
    run(OP_INJECT, TABLE_ENDPOINT, 224'({16'd3, location}));
    check(status() == RESULT_OK, "inject error");
    run(OP_READ_SLOT, TABLE_ENDPOINT, 224'(location));
    check(status() == RESULT_PARITY, "read slot sees parity error");
    lookup_once(LOOKUP_ENDPOINT_ONLY, ep_one[151:0], '0);
    @(posedge clk);
    check(single.reason == REASON_PARITY && !single.tenant_valid, "lookup parity drop");
    check(parity_seen[0] == 1 && last_parity.table_id == TABLE_ENDPOINT &&
          last_parity.bank == location[13] && last_parity.row == location[12:4],
          "lookup parity report");
    run(OP_CLEAR_SLOT, TABLE_ENDPOINT, 224'(location));
    check(status() == RESULT_OK, "clear slot with bad parity");
    run(OP_CLEAR_SLOT, TABLE_ENDPOINT, 224'(location));
    check(status() == RESULT_NOT_CLEARED, "clear slot with good parity");
    run(OP_READ_SLOT, TABLE_ENDPOINT, 224'(location));
    check(status() == RESULT_OK && result_entry() == '0, "cleared slot reads zero");
    endpoint_map.delete(ep_one[151:0]);

    // a command that meets a corrupted slot clears and reports it
    insert_endpoint(ep_one);
    location = result[1][15:0];
    run(OP_INJECT, TABLE_ENDPOINT, 224'({16'd4, location}));
    run(OP_FIND, TABLE_ENDPOINT, ep_one);
    @(posedge clk);
    check(status() == RESULT_NOT_FOUND && parity_seen[1] == 1 && last_parity.source == 2'd1,
          "find clears and reports a corrupted slot");
    endpoint_map.delete(ep_one[151:0]);
    insert_endpoint(ep_two);

    // an INSERT clears a corrupted slot of its bucket and then uses it
    location = result[1][15:0];
    run(OP_INJECT, TABLE_ENDPOINT, 224'({16'd2, location}));
    insert_endpoint(ep_two);
    check(status() == RESULT_OK && result[1][15:0] == location,
          "insert clears a corrupted slot and takes it");

    run(OP_READ_SLOT, TABLE_BIND4, 224'({16'd0, 1'b1, 15'd10}));
    check(status() == RESULT_BAD_COMMAND, "slot out of range");
    run(OP_INJECT, TABLE_BIND4, 224'({16'd3, 16'd0}));
    check(status() == RESULT_BAD_COMMAND, "word out of range");
    run(opcode_t'(4'd9), TABLE_BIND4, '0);
    check(status() == RESULT_BAD_COMMAND, "bad opcode");

    // ------------------------------------------------------------------------
    // IPv6 bindings
    // ------------------------------------------------------------------------
    ep_six = endpoint_entry(128'h20010db8000000000000000000000a01, 24'd600, 10'd9, 10'd33, 2'd1);
    insert_endpoint(ep_six);
    check(status() == RESULT_OK, "IPv6 endpoint insert");
    bind_six = bind6_entry(48'h02600000BEEF, 128'h20010db8000100000000000000000042, 10'd9, 10'd33);
    run(OP_INSERT, TABLE_BIND6, bind_six);
    location_six = result[1][15:0];
    check(status() == RESULT_OK && result_entry() == bind_six && location_six[15] &&
          !location_six[14], "IPv6 binding insert");
    run(OP_FIND, TABLE_BIND6, bind_six);
    check(status() == RESULT_OK && result_entry() == bind_six && result[1][15:0] == location_six,
          "IPv6 binding find");
    lookup6_once(ep_six[151:0], bind_six[185:0]);
    check(single.reason == REASON_PASS && single.tenant_valid && single.tenant == 10'd9 &&
          single.endpoint == 10'd33 && single.host_port == 2'd1, "IPv6 binding pass");
    entry = bind_six;
    entry[148] = !entry[148];
    lookup6_once(ep_six[151:0], entry[185:0]);
    check(single.reason == REASON_BINDING_MISS && single.tenant_valid, "IPv6 binding miss");
    entry = bind_six;
    entry[195:186] = 10'd34;
    run(OP_INSERT, TABLE_BIND6, entry);
    check(status() == RESULT_REPLACED && result[1][15:0] == location_six, "IPv6 binding replace");
    lookup6_once(ep_six[151:0], bind_six[185:0]);
    check(single.reason == REASON_ENDPOINT_MISMATCH, "IPv6 endpoint mismatch");
    run(OP_INSERT, TABLE_BIND6, bind_six);
    run(OP_READ_SLOT, TABLE_BIND6, 224'(location_six));
    check(status() == RESULT_OK && result[1][15:0] == location_six &&
          raw_matches(result_entry(), bind_six, 6), "IPv6 read slot raw words");

    reports_before = parity_seen[0];
    run(OP_INJECT, TABLE_BIND6, 224'({16'd5, location_six}));
    lookup6_once(ep_six[151:0], bind_six[185:0]);
    @(posedge clk);
    check(single.reason == REASON_PARITY && single.tenant_valid &&
          parity_seen[0] == reports_before + 1 && last_parity.table_id == TABLE_BIND6 &&
          last_parity.bank == location_six[13] && last_parity.row == location_six[12:4],
          "IPv6 binding parity drop and report");
    run(OP_CLEAR_SLOT, TABLE_BIND6, 224'(location_six));
    check(status() == RESULT_OK && result[1][15:0] == location_six, "IPv6 clear slot");
    lookup6_once(ep_six[151:0], bind_six[185:0]);
    check(single.reason == REASON_BINDING_MISS, "IPv6 cleared binding misses");

    run(OP_INSERT, TABLE_BIND6, bind_six);
    check(status() == RESULT_OK, "IPv6 binding insert again");
    run(OP_DELETE, TABLE_BIND6, bind_six);
    check(status() == RESULT_OK && result_entry() == bind_six, "IPv6 binding delete");
    lookup6_once(ep_six[151:0], bind_six[185:0]);
    check(single.reason == REASON_BINDING_MISS, "IPv6 deleted binding misses");
    run(OP_DELETE, TABLE_BIND6, bind_six);
    check(status() == RESULT_NOT_FOUND && result_entry() == '0 && !result[1][15],
          "IPv6 delete of absent key");
    run(OP_DELETE, TABLE_ENDPOINT, ep_six);
    check(status() == RESULT_OK, "IPv6 endpoint delete");
    endpoint_map.delete(ep_six[151:0]);

    // ------------------------------------------------------------------------
    // Random inserts under four-port lookup traffic
    // ------------------------------------------------------------------------
    traffic_endpoints.push_back(ep_one[151:0]);
    traffic_bindings.push_back(bind_one[89:0]);
    traffic = 1'b1;
    moves = 0;
    moved_inserts = 0;
    for (int i = 0; i < 300; i++) begin
      entry = bind4_entry({16'h0200, $urandom()}, $urandom(), 10'd7, 10'd22);
      insert_bind4(entry);
      check(status() == RESULT_OK, "random insert");
      traffic_bindings.push_back(entry[89:0]);
    end

    // crowd four buckets of each bank to force moves, stash and FULL
    for (int candidate = 0; crowd.size() < 91; candidate++) begin
      key = bind4_entry({16'h0300, 32'(candidate)}, 32'h0B000000 + 32'(candidate),
                        10'd7, 10'd22)[89:0];
      if (bind4_index(1'b0, key) < 9'd4 && bind4_index(1'b1, key) < 9'd4)
        crowd.push_back(key);
    end
    stashed = 0;
    full = 0;
    worst_cycles = 0;
    for (int i = 0; i < 90; i++) begin
      entry = bind4_entry(crowd[i][47:0], crowd[i][79:48], 10'd7, 10'd22);
      insert_bind4(entry);
      if (status() == RESULT_STASHED) stashed++;
      if (status() == RESULT_FULL) full++;
      if (result[1][23:16] != 8'd0) moved_inserts++;
      moves += int'(result[1][23:16]);
      if (status() != RESULT_FULL)
        traffic_bindings.push_back(entry[89:0]);
    end
    repeat (40) @(posedge clk);
    traffic = 1'b0;
    repeat (20) @(posedge clk);
    $display("crowded inserts: %0d moved (%0d moves), %0d stashed, %0d full, worst %0d cycles",
             moved_inserts, moves, stashed, full, worst_cycles);
    show_worst();
    check(moved_inserts > 0 && stashed == 4 && full > 0, "moves, stash and full seen");
    check(worst_cycles < 10_000, "worst insert under 100 us at 100 MHz");
    check(lookups_checked > 10000 && lookup_misses == 0, $sformatf(
          "%0d lookups during moves, %0d misses", lookups_checked, lookup_misses));

    // every stored key still found after FULL
    begin
      automatic int found = 0;
      foreach (traffic_bindings[i]) begin
        run(OP_FIND, TABLE_BIND4, bind4_entry(traffic_bindings[i][47:0],
            traffic_bindings[i][79:48], traffic_bindings[i][89:80], 10'd0));
        if (status() == RESULT_OK && result_entry()[99:90] == bind4_map[traffic_bindings[i]])
          found++;
      end
      check(found == traffic_bindings.size(), "every key found after FULL");
    end

    // A parity error in a bucket that the search reads, but that the first
    // read did not, ends the search and restarts the INSERT.
    late_key = crowd[90];
    begin
      automatic int slot = 0;
      do begin
        run(OP_READ_SLOT, TABLE_BIND4, 224'({1'b0, bind4_index(1'b0, late_key), 4'(slot)}));
        occupant   = raw_to_entry(result_entry());
        victim_row = bind4_index(1'b1, occupant[89:0]);
        slot++;
      end while (victim_row == bind4_index(1'b1, late_key) && slot < 10);
    end
    run(OP_READ_SLOT, TABLE_BIND4, 224'({1'b1, victim_row, 4'd6}));
    victim = raw_to_entry(result_entry());
    run(OP_INJECT, TABLE_BIND4, 224'({4'd1, 2'b00, 1'b1, victim_row, 4'd6}));
    check(status() == RESULT_OK, "inject on the search path");
    reports_before = parity_seen[1];
    hash_key  = late_key;
    hash_jobs = 0;
    insert_bind4(bind4_entry(late_key[47:0], late_key[79:48], 10'd7, 10'd22));
    @(posedge clk);
    check(status() == RESULT_OK && result[1][23:16] != 8'd0, "insert after a search clear moves");
    check(hash_jobs == 2, $sformatf("search clear restarts the insert (%0d first reads)",
                                    hash_jobs));
    check(parity_seen[1] == reports_before + 1 && last_parity.table_id == TABLE_BIND4 &&
          last_parity.bank && last_parity.row == victim_row && last_parity.source == 2'd1,
          "search clear reported");
    run(OP_FIND, TABLE_BIND4, victim);
    check(status() == RESULT_NOT_FOUND, "cleared entry is gone");
    bind4_map.delete(victim[89:0]);
    begin
      automatic int found = 0;
      automatic int expected = 0;
      foreach (bind4_map[k]) begin
        expected++;
        run(OP_FIND, TABLE_BIND4, bind4_entry(k[47:0], k[79:48], k[89:80], 10'd0));
        if (status() == RESULT_OK && result_entry()[99:90] == bind4_map[k])
          found++;
      end
      check(found == expected, "every other key found after the restart");
    end

    // deletes move stash entries back into the buckets
    for (int i = 0; i < 40; i++) begin
      key = crowd[i];
      run(OP_DELETE, TABLE_BIND4, bind4_entry(key[47:0], key[79:48], key[89:80], 10'd0));
      check(status() == (bind4_map.exists(key) ? RESULT_OK : RESULT_NOT_FOUND), "crowd delete");
      bind4_map.delete(key);
    end
    begin
      automatic int in_stash = 0;
      for (int i = 40; i < 90; i++) begin
        key = crowd[i];
        if (!bind4_map.exists(key)) continue;
        run(OP_FIND, TABLE_BIND4, bind4_entry(key[47:0], key[79:48], key[89:80], 10'd0));
        if (status() == RESULT_OK && result[1][14]) in_stash++;
        check(status() == RESULT_OK, "crowd key still present");
      end
      check(in_stash == 0, "stash emptied after deletes");
    end

    // ------------------------------------------------------------------------
    // Scrub
    // ------------------------------------------------------------------------
    begin
      automatic logic [8:0] row = dut.u_engine.scrub_row + 9'd2;
      run(OP_INJECT, TABLE_BIND6, 224'({4'd5, 1'b0, 1'b0, 1'b1, row, 4'd1}));
      repeat (4 * SCRUB + 200) @(posedge clk);
      check(parity_seen[2] == 1 && last_parity.table_id == TABLE_BIND6 && last_parity.bank &&
            last_parity.row == row, "scrub clears and reports");
      run(OP_READ_SLOT, TABLE_BIND6, 224'({1'b1, row, 4'd1}));
      check(status() == RESULT_OK, "scrubbed slot has good parity");
    end

    // ------------------------------------------------------------------------
    // Dense fill
    // ------------------------------------------------------------------------
    run(OP_CLEAR, TABLE_ENDPOINT, '0);
    check(status() == RESULT_OK, "clear endpoint table");
    run(OP_CLEAR, TABLE_BIND4, '0);
    check(status() == RESULT_OK, "clear binding table");

    // the clear empties the stash as well as the RAM
    begin
      automatic int left = 0;
      automatic int refilled = 0;
      for (int i = 0; i < 90 && refilled == 0; i++) begin
        run(OP_INSERT, TABLE_BIND4, bind4_entry(crowd[i][47:0], crowd[i][79:48], 10'd7, 10'd22));
        if (status() == RESULT_STASHED)
          refilled++;
      end
      check(refilled == 1, "crowd inserted again up to a stashed entry");
      run(OP_CLEAR, TABLE_BIND4, '0);
      check(status() == RESULT_OK, "clear binding table with a stash entry");
      foreach (crowd[i]) begin
        run(OP_FIND, TABLE_BIND4, bind4_entry(crowd[i][47:0], crowd[i][79:48], 10'd7, 10'd0));
        if (status() != RESULT_NOT_FOUND)
          left++;
      end
      check(left == 0, $sformatf("clear leaves no crowded key, stash included (%0d left)", left));
    end
    endpoint_map.delete();
    bind4_map.delete();
    worst_cycles = 0;
    stashed = 0;
    full = 0;
    for (int i = 0; i < 1024; i++) begin
      insert_endpoint(endpoint_entry(mapped(32'h0A800000 + 32'(i)), 24'd5000, 10'(i % 32),
                                     10'(i), 2'(i)));
      if (status() == RESULT_STASHED) stashed++;
      if (status() == RESULT_FULL) full++;
    end
    $display("endpoint fill: 1024 inserts, %0d stashed, %0d failed, worst %0d cycles",
             stashed, full, worst_cycles);
    check(full == 0, "endpoint fill complete");
    worst_cycles = 0;
    stashed = 0;
    full = 0;
    moves = 0;
    moved_inserts = 0;
    inserted = 0;
    for (int t = 0; t < 32; t++)
      for (int i = 0; i < 256; i++) begin
        automatic logic [31:0] address = 32'h0A000000 | (32'(t) << 8) | 32'(i);
        insert_bind4(bind4_entry({24'h020000, address[23:0]}, address, 10'(t), 10'(t)));
        if (status() == RESULT_STASHED) stashed++;
        if (status() == RESULT_FULL) full++;
        if (status() != RESULT_FULL) inserted++;
        if (result[1][23:16] != 8'd0) moved_inserts++;
      end
    $display("binding fill: 8192 inserts, %0d with moves, %0d stashed, %0d failed, worst %0d cycles",
             moved_inserts, stashed, full, worst_cycles);
    check(inserted + full == 8192, "binding fill ran");

    // look every dense binding up from four ports, one request every other
    // cycle because each table read takes two cycles
    traffic_endpoints.delete();
    traffic_bindings.delete();
    for (int t = 0; t < 32; t++)
      traffic_endpoints.push_back({24'd5000, mapped(32'h0A800000 + 32'(t))});
    foreach (bind4_map[k])
      traffic_bindings.push_back(k);
    lookups_checked = 0;
    lookup_misses = 0;
    traffic = 1'b1;
    repeat (20000) @(posedge clk);
    traffic = 1'b0;
    repeat (20) @(posedge clk);
    check(lookups_checked > 9500 && lookup_misses == 0, $sformatf(
          "%0d dense lookups, %0d misses", lookups_checked, lookup_misses));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "lookup smoke test failed");
    $finish;
  end

  initial begin
    #200ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
