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
  logic [3:0]       response_valid_next;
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
  logic [9:0]  bind6_map    [logic [185:0]];   // endpoint
  logic [9:0]  bind6_known  [logic [185:0]];   // last endpoint written, kept after a delete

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
    logic [79:0] mixed = b4_mix(key[79:0]);
    bind4_index = b4_fold(bank, mixed) ^ b4_tenant_fold(bank, key[89:80], b4_fold(!bank, mixed));
  endfunction

  function automatic logic [8:0] bind6_index(input logic bank, input logic [185:0] key);
    logic [175:0] mixed = b6_mix(key[175:0]);
    bind6_index = b6_fold(bank, mixed) ^ b6_tenant_fold(bank, key[185:176], b6_fold(!bank, mixed));
  endfunction

  function automatic logic [8:0] endpoint_index(input logic bank, input logic [151:0] key);
    endpoint_index = ep_fold(bank, ep_mix(key));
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

  // The epoch of the key steps before and after the command, so a TARGET6
  // probe that overlaps the command may see the old or the new binding.
  task automatic insert_bind6(input entry_t entry);
    step_epoch(entry[185:0]);
    run(OP_INSERT, TABLE_BIND6, entry);
    if (status() inside {RESULT_OK, RESULT_REPLACED, RESULT_STASHED}) begin
      bind6_map[entry[185:0]]   = entry[195:186];
      bind6_known[entry[185:0]] = entry[195:186];
    end
    step_epoch(entry[185:0]);
  endtask

  task automatic delete_bind6(input entry_t entry);
    step_epoch(entry[185:0]);
    run(OP_DELETE, TABLE_BIND6, entry);
    if (status() == RESULT_OK)
      bind6_map.delete(entry[185:0]);
    step_epoch(entry[185:0]);
  endtask

  // ==========================================================================
  // Lookup traffic, four requesters
  // ==========================================================================
  // LOAD_ADVERTISEMENT sends each port's requests in pairs, a BIND4 probe
  // and then a TARGET6 probe with the same outer source and VNI.
  typedef enum {LOAD_BIND4, LOAD_ADVERTISEMENT, LOAD_MIXED, LOAD_TARGET, LOAD_ENDPOINT,
                LOAD_BIND6} load_t;

  typedef struct {
    lookup_kind_t kind;
    logic [151:0] endpoint_key;
    logic [185:0] bind_key;     // {tenant, address, mac}, an IPv4 key in [89:0]
    logic [9:0]   endpoint;     // LOOKUP_TARGET6 only
    int           epoch;        // of bind_key when granted
    longint       granted_at;
  } pending_t;

  pending_t          pending [4][$];
  pending_t          next_lookup [4];
  bit                traffic = 1'b0;
  load_t             load = LOAD_BIND4;
  // Fill these queues with push_back. Verilator 5.046 with --timing keeps
  // the bits above a part-select in a queue assignment pattern ('{x[151:0]}),
  // and the keys then miss in the mirrors.
  logic [151:0]      traffic_endpoints [$];
  logic [89:0]       traffic_bindings [$];
  logic [185:0]      traffic_targets [$];
  int                lookups_checked = 0;
  int                lookup_misses = 0;
  int                lookups_by_kind [4];
  int                lookups_in_flux = 0;
  int                stray_responses = 0;
  longint            latency_low [4];
  longint            latency_high [4];
  bit [3:0]          second_probe = '0;

  // An IPv6 key whose binding a command is changing has an odd epoch. A
  // TARGET6 probe whose key was odd at its grant, or changed before its
  // response, may see the binding either present or absent.
  int                key_epoch [logic [185:0]];

  function automatic int epoch_of(input logic [185:0] key);
    return key_epoch.exists(key) ? key_epoch[key] : 0;
  endfunction

  function automatic void step_epoch(input logic [185:0] key);
    key_epoch[key] = epoch_of(key) + 1;
  endfunction

  function automatic void clear_traffic_counts();
    lookups_checked = 0;
    lookup_misses   = 0;
    lookups_in_flux = 0;
    stray_responses = 0;
    foreach (lookups_by_kind[k]) begin
      lookups_by_kind[k] = 0;
      latency_low[k]     = 1_000_000;
      latency_high[k]    = 0;
    end
  endfunction

  function automatic pending_t blank_lookup(input lookup_kind_t kind);
    return '{kind: kind, endpoint_key: '0, bind_key: '0, endpoint: '0, epoch: 0, granted_at: 0};
  endfunction

  function automatic logic [151:0] endpoint_of_tenant(input logic [9:0] tenant);
    endpoint_of_tenant = '0;
    foreach (traffic_endpoints[i])
      if (endpoint_map.exists(traffic_endpoints[i]) &&
          endpoint_map[traffic_endpoints[i]][9:0] == tenant)
        endpoint_of_tenant = traffic_endpoints[i];
  endfunction

  function automatic pending_t pick_bind4();
    pending_t choice = blank_lookup(LOOKUP_BIND4);
    choice.bind_key     = 186'(traffic_bindings[$urandom_range(traffic_bindings.size() - 1)]);
    choice.endpoint_key = endpoint_of_tenant(choice.bind_key[89:80]);
    return choice;
  endfunction

  function automatic pending_t pick_target(input logic [151:0] endpoint_key);
    pending_t choice = blank_lookup(LOOKUP_TARGET6);
    choice.bind_key     = traffic_targets[$urandom_range(traffic_targets.size() - 1)];
    choice.endpoint     = bind6_known[choice.bind_key];
    choice.endpoint_key = endpoint_key;
    return choice;
  endfunction

  function automatic pending_t pick_lookup(input int p);
    pending_t choice;
    case (load)
      LOAD_BIND4:
        choice = pick_bind4();

      LOAD_ADVERTISEMENT:
        if (second_probe[p])
          choice = pick_target(next_lookup[p].endpoint_key);
        else
          choice = pick_bind4();

      LOAD_TARGET: begin
        choice = pick_target('0);
        if ($urandom_range(7) == 0)
          choice.endpoint = choice.endpoint + 10'd1;
      end

      LOAD_ENDPOINT: begin
        choice = blank_lookup(LOOKUP_ENDPOINT_ONLY);
        choice.endpoint_key = traffic_endpoints[$urandom_range(traffic_endpoints.size() - 1)];
      end

      LOAD_BIND6: begin
        choice = blank_lookup(LOOKUP_BIND6);
        choice.bind_key     = traffic_targets[$urandom_range(traffic_targets.size() - 1)];
        choice.endpoint_key = endpoint_of_tenant(choice.bind_key[185:176]);
      end

      default:
        case ($urandom_range(3))
          0: begin
            int           pick = $urandom_range(traffic_endpoints.size() - 1);
            logic [151:0] endpoint_key = traffic_endpoints[pick];
            if ($urandom_range(3) == 0)
              endpoint_key = endpoint_key ^ {24'hFFFFFF, 128'b0};
            choice = blank_lookup(LOOKUP_ENDPOINT_ONLY);
            choice.endpoint_key = endpoint_key;
          end
          1:
            choice = pick_bind4();
          2: begin
            choice = blank_lookup(LOOKUP_BIND6);
            choice.bind_key     = traffic_targets[$urandom_range(traffic_targets.size() - 1)];
            choice.endpoint_key = endpoint_of_tenant(choice.bind_key[185:176]);
          end
          default: begin
            choice = pick_target(traffic_endpoints[$urandom_range(traffic_endpoints.size() - 1)]);
            if ($urandom_range(3) == 0)
              choice.endpoint = 10'($urandom());
            if ($urandom_range(3) == 0)
              choice.bind_key[185:176] = 10'($urandom());
          end
        endcase
    endcase
    return choice;
  endfunction

  function automatic lookup_request_t as_request(input pending_t lookup);
    lookup_request_t value;
    value.kind     = lookup.kind;
    value.source   = lookup.endpoint_key[127:0];
    value.vni      = lookup.endpoint_key[151:128];
    value.mac      = lookup.bind_key[47:0];
    value.address  = lookup.kind == LOOKUP_BIND4 ? {96'b0, lookup.bind_key[79:48]}
                                                 : lookup.bind_key[175:48];
    value.tenant   = lookup.kind == LOOKUP_TARGET6 ? lookup.bind_key[185:176] : '0;
    value.endpoint = lookup.kind == LOOKUP_TARGET6 ? lookup.endpoint : '0;
    return value;
  endfunction

  // outcome of an IPv6 binding probe against the mirror
  function automatic reason_t bind6_reason(input logic [185:0] key, input logic [9:0] endpoint);
    if (!bind6_map.exists(key))
      return REASON_BINDING_MISS;
    return bind6_map[key] == endpoint ? REASON_PASS : REASON_ENDPOINT_MISMATCH;
  endfunction

  function automatic bit lookup_good(input pending_t lookup, input lookup_response_t answer);
    logic [21:0]  found;
    logic [185:0] key;
    reason_t      expected;
    bit           in_flux;

    if (lookup.kind == LOOKUP_TARGET6) begin
      key     = lookup.bind_key;
      in_flux = lookup.epoch[0] || epoch_of(key) != lookup.epoch;
      if (!answer.tenant_valid || answer.tenant != key[185:176] ||
          answer.endpoint != lookup.endpoint || answer.host_port != 2'd0)
        return 1'b0;
      if (in_flux)
        return answer.reason == REASON_BINDING_MISS ||
               answer.reason == (bind6_known[key] == lookup.endpoint ? REASON_PASS
                                                                     : REASON_ENDPOINT_MISMATCH);
      return answer.reason == bind6_reason(key, lookup.endpoint);
    end

    if (!endpoint_map.exists(lookup.endpoint_key))
      return answer.reason == REASON_ENDPOINT_MISS && !answer.tenant_valid;
    found = endpoint_map[lookup.endpoint_key];

    case (lookup.kind)
      LOOKUP_ENDPOINT_ONLY:
        expected = REASON_PASS;
      LOOKUP_BIND4: begin
        key = 186'({found[9:0], lookup.bind_key[79:0]});
        if (!bind4_map.exists(key[89:0]))
          expected = REASON_BINDING_MISS;
        else
          expected = bind4_map[key[89:0]] == found[19:10] ? REASON_PASS
                                                          : REASON_ENDPOINT_MISMATCH;
      end
      default:
        expected = bind6_reason({found[9:0], lookup.bind_key[175:0]}, found[19:10]);
    endcase

    if (answer.reason != expected || !answer.tenant_valid || answer.tenant != found[9:0])
      return 1'b0;
    return expected != REASON_PASS ||
           (answer.endpoint == found[19:10] && answer.host_port == found[21:20]);
  endfunction

  bit [3:0] traffic_port = '0;

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (request_valid[p] && request_ready[p] && traffic_port[p]) begin
        automatic pending_t taken = next_lookup[p];
        taken.epoch      = epoch_of(taken.bind_key);
        taken.granted_at = cycle;
        pending[p].push_back(taken);
      end
      if (traffic && (!request_valid[p] || request_ready[p])) begin
        automatic pending_t choice = pick_lookup(p);
        next_lookup[p]   <= choice;
        request[p]       <= as_request(choice);
        request_valid[p] <= 1'b1;
        traffic_port[p]  <= 1'b1;
        second_probe[p]  <= load == LOAD_ADVERTISEMENT && !second_probe[p];
      end else if (!traffic && traffic_port[p] && (!request_valid[p] || request_ready[p])) begin
        request_valid[p] <= 1'b0;
        traffic_port[p]  <= 1'b0;
        second_probe[p]  <= 1'b0;
      end

      if (response_valid[p] && pending[p].size() == 0 && traffic_port[p])
        stray_responses++;
      if (response_valid[p] && pending[p].size() != 0) begin
        automatic pending_t expect_lookup = pending[p].pop_front();
        automatic longint   took          = cycle - expect_lookup.granted_at;
        lookups_checked++;
        lookups_by_kind[expect_lookup.kind]++;
        if (expect_lookup.kind == LOOKUP_TARGET6 &&
            (expect_lookup.epoch[0] || epoch_of(expect_lookup.bind_key) != expect_lookup.epoch))
          lookups_in_flux++;
        if (took < latency_low[expect_lookup.kind])
          latency_low[expect_lookup.kind] = took;
        if (took > latency_high[expect_lookup.kind])
          latency_high[expect_lookup.kind] = took;
        if (!lookup_good(expect_lookup, response)) begin
          lookup_misses++;
          if (lookup_misses < 10)
            $display("lookup miss: port %0d kind %0d reason %0d tenant %0d endpoint %0d key %h",
                     p, expect_lookup.kind, response.reason, response.tenant, response.endpoint,
                     expect_lookup.bind_key);
        end
      end
    end
  end

  // Traffic stops once every port's last request has its response.
  task automatic stop_traffic();
    int waited = 0;
    traffic = 1'b0;
    repeat (2) @(posedge clk);
    while (waited < 200 && (pending[0].size() + pending[1].size() + pending[2].size() +
                            pending[3].size() != 0 || request_valid != '0)) begin
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge clk);
    check(pending[0].size() + pending[1].size() + pending[2].size() + pending[3].size() == 0 &&
          stray_responses == 0, $sformatf("one response per request (%0d unanswered, %0d stray)",
          pending[0].size() + pending[1].size() + pending[2].size() + pending[3].size(),
          stray_responses));
  endtask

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

  task automatic issue_once(input pending_t lookup);
    @(posedge clk);
    request[0]       <= as_request(lookup);
    request_valid[0] <= 1'b1;
    await_grant();
    do @(posedge clk); while (!response_valid[0]);
    single = response;
  endtask

  task automatic lookup_once(input lookup_kind_t kind, input logic [151:0] endpoint_key,
                             input logic [89:0] bind_key);
    pending_t lookup = blank_lookup(kind);
    lookup.endpoint_key = endpoint_key;
    lookup.bind_key     = 186'(bind_key);
    issue_once(lookup);
  endtask

  task automatic lookup6_once(input logic [151:0] endpoint_key, input logic [185:0] bind_key);
    pending_t lookup = blank_lookup(LOOKUP_BIND6);
    lookup.endpoint_key = endpoint_key;
    lookup.bind_key     = bind_key;
    issue_once(lookup);
  endtask

  task automatic target6_once(input logic [151:0] endpoint_key, input logic [185:0] bind_key,
                              input logic [9:0] endpoint);
    pending_t lookup = blank_lookup(LOOKUP_TARGET6);
    lookup.endpoint_key = endpoint_key;
    lookup.bind_key     = bind_key;
    lookup.endpoint     = endpoint;
    issue_once(lookup);
  endtask

  // the fields that every TARGET6 response echoes
  function automatic bit target_fields(input logic [9:0] tenant, input logic [9:0] endpoint);
    return single.tenant_valid && single.tenant == tenant && single.endpoint == endpoint &&
           single.host_port == 2'd0;
  endfunction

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
  // Dense address plans
  // ==========================================================================
  // The bases come from splitmix64 on the seeds of the model test, so the
  // model and the RTL load the same plans. Both print the FNV-1a hash of the
  // entry words of base 0, valid bit set.
  typedef enum {PLAN_ENDPOINT_VNI, PLAN_ENDPOINT_SOURCES, PLAN_BIND6_RUN, PLAN_BIND4_RUN,
                PLAN_BIND4_TENANTS} dense_plan_t;

  longint unsigned draw_state;
  longint unsigned dense_base [4];

  function automatic longint unsigned draw();
    longint unsigned z;
    draw_state = draw_state + 64'h9E3779B97F4A7C15;
    z = draw_state;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic table_t plan_table(input dense_plan_t plan);
    case (plan)
      PLAN_ENDPOINT_VNI, PLAN_ENDPOINT_SOURCES: return TABLE_ENDPOINT;
      PLAN_BIND6_RUN:                           return TABLE_BIND6;
      default:                                  return TABLE_BIND4;
    endcase
  endfunction

  function automatic entry_t dense_entry(input dense_plan_t plan, input int i);
    longint unsigned w0 = dense_base[0];
    longint unsigned w1 = dense_base[1];
    longint unsigned w2 = dense_base[2];
    longint unsigned w3 = dense_base[3];
    logic [31:0]     address;
    logic [9:0]      tenant;
    case (plan)
      PLAN_ENDPOINT_VNI:
        return endpoint_entry(mapped(w0[31:0]), 24'(w1 % 64'hFFFC00 + 64'(i)), 10'(i), 10'(i),
                              2'(i));
      PLAN_ENDPOINT_SOURCES:
        return endpoint_entry(mapped(32'(w0 % 64'hFFFFFC00 + 64'(i))), w1[23:0], 10'(i), 10'(i),
                              2'(i));
      PLAN_BIND6_RUN: begin
        tenant = 10'(w0 % 1024);
        return bind6_entry(48'(w1 % 64'hFFFFFFFFFC00 + 64'(i)),
                           {w2, w3 % 64'hFFFFFFFFFFFFFBFF + 64'(i)}, tenant, tenant);
      end
      PLAN_BIND4_RUN: begin
        address = 32'(w1 % 64'hFFFFE000 + 64'(i));
        tenant  = 10'(w0 % 1024);
        return bind4_entry({w2[15:0], address}, address, tenant, tenant);
      end
      default: begin
        // every tenant holds the same 256 addresses
        address = 32'(w1 % 64'hFFFFFF00 + 64'(i % 256));
        tenant  = 10'(w0 % 992 + 64'(i / 256));
        return bind4_entry({w2[15:0], address}, address, tenant, tenant);
      end
    endcase
  endfunction

  // Each base is loaded into empty tables. Every INSERT must store its entry,
  // every key must be found, and lookups from four ports must agree with the
  // mirror.
  task automatic dense_plan(input dense_plan_t plan, input int bases);
    table_t      code    = plan_table(plan);
    int          entries = plan == PLAN_BIND4_RUN || plan == PLAN_BIND4_TENANTS ? 8192 : 1024;
    int          bases_full = 0;
    int          dense_full, first_full, other, found, stashed;
    longint unsigned fingerprint = 64'hCBF29CE484222325;
    entry_t      entry;
    logic [9:0]  tenant;
    logic [9:0]  tenants [$];
    string       name = plan.name();

    draw_state = 64'hD0E11 + 64'(plan);
    for (int b = 0; b < bases; b++) begin
      foreach (dense_base[k])
        dense_base[k] = draw();
      if (plan == PLAN_ENDPOINT_VNI && b == 0) begin
        dense_base[0] = 64'h0AA8C6B8;
        dense_base[1] = 64'hB8C000;
      end

      // empty tables and mirrors
      run(OP_CLEAR, TABLE_ENDPOINT, '0);
      check(status() == RESULT_OK, $sformatf("%s base %0d: clear endpoint table", name, b));
      run(OP_CLEAR, TABLE_BIND4, '0);
      check(status() == RESULT_OK, $sformatf("%s base %0d: clear IPv4 table", name, b));
      run(OP_CLEAR, TABLE_BIND6, '0);
      check(status() == RESULT_OK, $sformatf("%s base %0d: clear IPv6 table", name, b));
      endpoint_map.delete();
      bind4_map.delete();
      bind6_map.delete();
      bind6_known.delete();
      traffic_endpoints.delete();
      traffic_bindings.delete();
      traffic_targets.delete();

      // one endpoint for each tenant of a binding plan
      tenants.delete();
      if (code == TABLE_BIND4)
        for (int i = 0; i < entries; i += 256) begin
          entry  = dense_entry(plan, i);
          tenant = entry[89:80];
          if (tenants.size() == 0 || tenants[$] != tenant)
            tenants.push_back(tenant);
        end
      else if (code == TABLE_BIND6) begin
        entry = dense_entry(plan, 0);
        tenants.push_back(entry[185:176]);
      end
      foreach (tenants[t]) begin
        entry = endpoint_entry(mapped(32'hC6330000 | 32'(tenants[t])), 24'd7000 + 24'(tenants[t]),
                               tenants[t], tenants[t], 2'(tenants[t]));
        insert_endpoint(entry);
        check(status() == RESULT_OK, $sformatf("%s base %0d: endpoint of tenant %0d", name, b,
                                               tenants[t]));
        traffic_endpoints.push_back(entry[151:0]);
      end

      // inserts
      dense_full = 0;
      first_full = -1;
      other      = 0;
      stashed    = 0;
      for (int i = 0; i < entries; i++) begin
        entry = dense_entry(plan, i);
        for (int k = 0; k < 7 && b == 0; k++)
          fingerprint = (fingerprint ^ 64'(entry[32*k +: 32])) * 64'h100000001B3;
        case (code)
          TABLE_ENDPOINT: begin
            insert_endpoint(entry);
            traffic_endpoints.push_back(entry[151:0]);
          end
          TABLE_BIND4: begin
            insert_bind4(entry);
            traffic_bindings.push_back(entry[89:0]);
          end
          default: begin
            insert_bind6(entry);
            traffic_targets.push_back(entry[185:0]);
          end
        endcase
        if (status() == RESULT_FULL && first_full < 0)
          first_full = i;
        if (status() == RESULT_FULL)
          dense_full++;
        else if (!(status() inside {RESULT_OK, RESULT_STASHED}) || result_entry() != entry)
          other++;
        if (status() == RESULT_STASHED)
          stashed++;
      end

      // every key found with its entry
      found = 0;
      for (int i = 0; i < entries; i++) begin
        entry = dense_entry(plan, i);
        run(OP_FIND, code, entry);
        if (status() == RESULT_OK && result[1][15] && result_entry() == entry)
          found++;
      end
      check(dense_full == 0, $sformatf("%s base %0d: %0d FULL, the first at INSERT %0d", name, b,
                                       dense_full, first_full));
      check(other == 0, $sformatf("%s base %0d: %0d results neither OK nor STASHED with the entry",
                                  name, b, other));
      check(found == entries, $sformatf("%s base %0d: %0d of %0d keys found", name, b, found,
                                        entries));
      if (dense_full != 0)
        bases_full++;

      // lookups from four ports
      clear_traffic_counts();
      load    = code == TABLE_ENDPOINT ? LOAD_ENDPOINT : code == TABLE_BIND4 ? LOAD_BIND4 : LOAD_BIND6;
      traffic = 1'b1;
      repeat (4000) @(posedge clk);
      stop_traffic();
      check(lookups_checked > 1500 && lookup_misses == 0,
            $sformatf("%s base %0d: %0d lookups, %0d misses", name, b, lookups_checked,
                      lookup_misses));
    end
    $display("dense %s: %0d bases of %0d entries, %0d with FULL, base 0 %h", name, bases, entries,
             bases_full, fingerprint);
  endtask

  // ==========================================================================
  // Key sets repeated in consecutive tenants
  // ==========================================================================
  // One set of MACs and addresses, consecutive from a base, is repeated in
  // consecutive tenants. Each base is loaded into an empty table beside the
  // reference model, which must give the same result for every INSERT and
  // FIND. No INSERT may return FULL, every key must be found again, and the
  // hash of each bank must reach at least 400 of its 512 rows, as a random
  // hash does with 1,024 keys.
  import "DPI-C" function void model_reset();
  import "DPI-C" function void model_command(input bit [223:0] data, input bit [31:0] op_word,
                                             output bit [287:0] words);
  import "DPI-C" function int model_bucket(input int code, input int bank, input bit [223:0] data);

  localparam int SPREAD_FLOOR = 400;

  int           template_keys;
  logic [9:0]   template_tenant;
  logic [47:0]  template_mac;
  logic [127:0] template_address;

  function automatic entry_t template_entry(input table_t code, input int i);
    logic [9:0]  tenant = template_tenant + 10'(i / template_keys);
    logic [47:0] mac    = template_mac + 48'(i % template_keys);
    if (code == TABLE_BIND6)
      return bind6_entry(mac, template_address + 128'(i % template_keys), tenant, tenant);
    return bind4_entry(mac, template_address[31:0] + 32'(i % template_keys), tenant, tenant);
  endfunction

  // Base 0 of eight IPv6 keys in 128 tenants is given, the others are drawn.
  task automatic tenant_plan(input table_t code, input int keys, input int tenants,
                             input int bases);
    int           entries = keys * tenants;
    int           bases_failed = 0;
    int           full, first_full, differ, found, fewest;
    int           rows [2];
    logic [511:0] reached [2];
    entry_t       entry;
    logic [31:0]  op_word;
    logic [287:0] expected;
    string        name = $sformatf("tenants %s %0d x %0d", code == TABLE_BIND6 ? "IPv6" : "IPv4",
                                   keys, tenants);

    template_keys = keys;
    draw_state    = 64'h7E4A47 + 64'(keys) * 64'h10000 + 64'(code);
    fewest        = 512;
    for (int b = 0; b < bases; b++) begin
      template_tenant  = 10'(draw() % 64'(1024 - tenants + 1));
      template_mac     = 48'(draw()) & ~48'h0100_0000_0000;
      template_address = {draw(), draw()};
      if (code == TABLE_BIND6 && keys == 8 && tenants == 128 && b == 0) begin
        template_tenant  = 10'd53;
        template_mac     = 48'h8A27_C7D7_3DD0;
        template_address = 128'h0742_02F4_710F_F817_3A69_DAD5_8EE5_0C68;
      end

      run(OP_CLEAR, code, '0);
      check(status() == RESULT_OK, $sformatf("%s base %0d: clear", name, b));
      if (code == TABLE_BIND6) begin
        bind6_map.delete();
        bind6_known.delete();
      end else begin
        bind4_map.delete();
      end
      model_reset();

      // inserts and finds, each against the model
      full       = 0;
      first_full = -1;
      differ     = 0;
      found      = 0;
      for (int pass = 0; pass < 2; pass++)
        for (int i = 0; i < entries; i++) begin
          opcode_t op = pass == 0 ? OP_INSERT : OP_FIND;
          entry = template_entry(code, i);
          if (op == OP_FIND)
            run(op, code, entry);
          else if (code == TABLE_BIND6)
            insert_bind6(entry);
          else
            insert_bind4(entry);
          op_word = {16'd0, 10'd0, code, op};
          model_command(entry, op_word, expected);
          if (result[0][31:16] != expected[31:16] || {result[8], result[7], result[6], result[5],
                result[4], result[3], result[2], result[1]} != expected[287:32]) begin
            if (differ < 5)
              $display("  %s base %0d: %s %0d gives %h %h, model %h %h", name, b, op.name(), i,
                       result[0][31:16], result[1], expected[31:16], expected[63:32]);
            differ++;
          end
          if (op == OP_INSERT && status() == RESULT_FULL) begin
            if (first_full < 0)
              first_full = i;
            full++;
          end
          if (op == OP_FIND && status() == RESULT_OK && result[1][15] &&
              result_entry() == entry)
            found++;
        end

      // rows that the model's hash reaches in each bank
      reached = '{default: '0};
      for (int i = 0; i < entries; i++) begin
        entry = template_entry(code, i);
        for (int bank = 0; bank < 2; bank++)
          reached[bank][model_bucket(int'(code), bank, entry)] = 1'b1;
      end
      foreach (rows[bank]) begin
        rows[bank] = $countones(reached[bank]);
        if (rows[bank] < fewest)
          fewest = rows[bank];
      end

      check(differ == 0, $sformatf("%s base %0d: %0d results differ from the model", name, b,
                                   differ));
      check(full == 0, $sformatf("%s base %0d: %0d FULL, the first at INSERT %0d", name, b, full,
                                 first_full));
      check(found == entries, $sformatf("%s base %0d: %0d of %0d keys found", name, b, found,
                                        entries));
      check(rows[0] >= SPREAD_FLOOR && rows[1] >= SPREAD_FLOOR,
            $sformatf("%s base %0d: the hash reaches %0d rows of bank 0 and %0d of bank 1", name,
                      b, rows[0], rows[1]));
      if (differ != 0 || full != 0 || found != entries || rows[0] < SPREAD_FLOOR ||
          rows[1] < SPREAD_FLOOR)
        bases_failed++;
    end
    $display("%s: %0d bases, %0d failed, fewest rows reached %0d", name, bases, bases_failed,
             fewest);
  endtask

  // The first bases of each plan of the model test, then the key sets
  // repeated in consecutive tenants. They run in a process of their own that
  // the test sequence starts and awaits, because inlined into that sequence
  // they make Verilator 5.046 split it and lose a fork's sync variable.
  bit dense_start = 1'b0;
  bit dense_done  = 1'b0;

  initial begin
    wait (dense_start);
    dense_plan(PLAN_ENDPOINT_VNI, 5);
    dense_plan(PLAN_ENDPOINT_SOURCES, 3);
    dense_plan(PLAN_BIND6_RUN, 3);
    dense_plan(PLAN_BIND4_RUN, 1);
    dense_plan(PLAN_BIND4_TENANTS, 1);
    tenant_plan(TABLE_BIND6, 8, 128, 3);
    tenant_plan(TABLE_BIND6, 4, 256, 3);
    tenant_plan(TABLE_BIND6, 16, 64, 3);
    tenant_plan(TABLE_BIND4, 8, 128, 3);
    tenant_plan(TABLE_BIND4, 64, 16, 3);
    dense_done = 1'b1;
  end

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
  entry_t         random_entries [$];
  int             crowd_worst;
  logic [151:0]   target_ep;
  entry_t         target_bind, race_ep, race_own, race_peer, six_ep;
  logic [15:0]    target_location, race_location;
  logic [185:0]   key6, churn_target;
  logic [185:0]   churn [$];
  logic [185:0]   neighbours [$];
  int             next_neighbour;
  int             bind6_latency;

  // where the churn target sits, and how often others moved it
  bit             target_places [logic [15:0]];
  logic [15:0]    target_last;
  int             target_moves, target_stashed;

  task automatic place_target(input bit own);
    run(OP_FIND, TABLE_BIND6, 224'(churn_target));
    check(status() == RESULT_OK, "churn target present");
    if (!own && result[1][15:0] != target_last)
      target_moves++;
    if (result[1][14])
      target_stashed++;
    target_places[result[1][15:0]] = 1'b1;
    target_last = result[1][15:0];
  endtask

  // the ninety crowded keys under traffic, then traffic off
  task automatic insert_crowd();
    moves         = 0;
    moved_inserts = 0;
    stashed       = 0;
    full          = 0;
    worst_cycles  = 0;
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
    stop_traffic();
  endtask

  int             reports_before;

  // ==========================================================================
  // Scrub rows against timer ticks
  // ==========================================================================
  // A second lookup scrubs a row every SCRUB_FAST cycles. Its clock runs only
  // while the scrub test runs, so it costs nothing before.
  localparam int SCRUB_FAST = 320;

  logic             fast_on = 1'b0;
  logic             fast_clk;
  logic             fast_rst = 1'b1;
  lookup_request_t  fast_request [4];
  request_word_t    fast_request_word [4];
  logic [3:0]       fast_request_valid = '0;
  logic [3:0]       fast_request_ready;
  lookup_response_t fast_response;
  logic [3:0]       fast_response_valid;
  command_t         fast_command;
  logic             fast_command_valid = 1'b0;
  logic             fast_command_ready;
  logic [31:0]      fast_result_data;
  logic             fast_result_available;
  logic             fast_result_pop = 1'b0;
  logic             fast_busy;
  parity_report_t   fast_parity_report;
  logic             fast_parity_valid;
  logic             fast_ready;

  // fast_on changes only while clk is low
  assign fast_clk = clk & fast_on;

  for (genvar p = 0; p < 4; p++) begin : g_fast_halves
    request_halves u_halves (
      .clk     (fast_clk),
      .request (fast_request[p]),
      .ready   (fast_request_ready[p]),
      .word    (fast_request_word[p])
    );
  end

  lookup_top #(.SCRUB_ROW_CYCLES(SCRUB_FAST)) fast_dut (
    .clk              (fast_clk),
    .rst              (fast_rst),
    .request          (fast_request_word),
    .request_valid    (fast_request_valid),
    .request_ready    (fast_request_ready),
    .response         (fast_response),
    .response_valid   (fast_response_valid),
    .command          (fast_command),
    .command_valid    (fast_command_valid),
    .command_ready    (fast_command_ready),
    .result_address   (4'd0),
    .result_data      (fast_result_data),
    .result_available (fast_result_available),
    .result_pop       (fast_result_pop),
    .busy             (fast_busy),
    .parity_report    (fast_parity_report),
    .parity_valid     (fast_parity_valid),
    .ready            (fast_ready)
  );

  longint fast_cycle = 0;

  always @(posedge fast_clk) begin
    fast_cycle      <= fast_cycle + 1;
    fast_result_pop <= fast_result_available && !fast_result_pop;
  end

  // random lookups on all four ports while fast_traffic is set
  bit           fast_traffic = 1'b0;
  logic [151:0] fast_endpoint;
  entry_t       fast_keys [$];

  always @(posedge fast_clk)
    for (int p = 0; p < 4; p++)
      if (!fast_request_valid[p] || fast_request_ready[p]) begin
        automatic entry_t pick = fast_keys.size() != 0 ? fast_keys[$urandom_range(fast_keys.size() - 1)]
                                                       : '0;
        automatic pending_t lookup = blank_lookup(lookup_kind_t'($urandom_range(3)));
        lookup.endpoint_key = fast_endpoint;
        lookup.bind_key     = pick[185:0];
        lookup.endpoint     = 10'd50;
        fast_request[p]       <= as_request(lookup);
        fast_request_valid[p] <= fast_traffic && $urandom_range(3) != 0;
      end

  // Each cycle n is settled at the edge that ends cycle n + 1, once the
  // state shows whether the idle engine started a scrub row in cycle n. A
  // tick is owed from its cycle until a row starts for it. A row that starts
  // with no tick owed is doubled, an engine that idles with a tick owed has
  // lost it, and a tick that finds an earlier one still owed and not started
  // merges with it, which the test's load must never cause.
  bit          scrub_watch = 1'b0;
  longint      owed [$];
  int          scrub_ticks, scrub_takes, scrub_rows, scrub_lost, scrub_doubled, scrub_merged;
  int          tick_after_take [3];
  int          command_after_take [3];
  int          command_over_scrub, reinsert_over_scrub;
  longint      last_take = -100;
  longint      last_tick = -100;
  longint      round_from = -1;
  longint      round_take = -1;
  bit          idle_last, tick_last, written_last;
  logic [8:0]  row_last;
  bit          in_scrub;
  logic [2:0]  tables_read;
  int          scrub_reported;

  function automatic void scrub_fault(input string what);
    scrub_reported++;
    if (scrub_reported <= 8)
      check(1'b0, what);
  endfunction

  // The sequencer's one-hot state bits of S_IDLE, S_SCRUB_NEXT and S_FETCH
  // are learnt from the engine's first idle cycle, scrub and command,
  // because this simulator cannot name the engine's state labels from here.
  logic [63:0] fast_state;
  int          idle_bit = 0, scrub_next_bit = 0, fetch_bit = 0;

  assign fast_state = 64'(fast_dut.u_engine.state);

  function automatic int hot_bit(input logic [63:0] vector);
    hot_bit = -1;
    if ($onehot(vector))
      for (int b = 0; b < 64; b++)
        if (vector[b])
          hot_bit = b;
  endfunction

  always @(posedge fast_clk) begin
    automatic bit         idle  = fast_state[idle_bit];
    automatic bit         start = fast_state[scrub_next_bit];
    automatic logic [8:0] row   = fast_dut.u_engine.scrub_row;
    automatic longint m = fast_cycle - 1;
    if (scrub_watch) begin
      // a row started in cycle m
      if (idle_last && start) begin
        scrub_takes++;
        last_take = m;
        if (round_take < 0 && round_from >= 0 && m > round_from)
          round_take = m;
        if (owed.size() == 0 || owed[0] >= m) begin
          scrub_doubled++;
          scrub_fault($sformatf("scrub row started in cycle %0d with no timer tick owed", m));
        end else begin
          void'(owed.pop_front());
        end
        in_scrub    = 1'b1;
        tables_read = '0;
      end

      // the idle engine started nothing
      if (idle_last && idle && owed.size() != 0 && owed[0] < m) begin
        scrub_lost++;
        scrub_fault($sformatf("timer tick of cycle %0d lost: engine idle in cycle %0d, last row started in cycle %0d",
                              owed[0], m, last_take));
        void'(owed.pop_front());
      end

      // a command or a reinsert pass started over an owed tick
      if (idle_last && !idle && !start && owed.size() != 0 && owed[0] < m) begin
        if (fast_state[fetch_bit])
          command_over_scrub++;
        else
          reinsert_over_scrub++;
      end

      if (tick_last) begin
        scrub_ticks++;
        if (m - last_take inside {[0:2]})
          tick_after_take[m - last_take]++;
        if (owed.size() != 0) begin
          scrub_merged++;
          scrub_fault($sformatf("timer tick of cycle %0d still owed at the tick of cycle %0d", owed[0], m));
          void'(owed.pop_front());
        end
        owed.push_back(m);
        last_tick = m;
      end

      if (written_last && m - last_take inside {[0:2]})
        command_after_take[m - last_take]++;

      // one row, every table read once, per start
      if (row != row_last) begin
        scrub_rows++;
        if (row != row_last + 9'd1 || !in_scrub || tables_read != 3'b111)
          scrub_fault($sformatf("scrub row %0d ended as row %0d, %0s, tables read %b", row_last, row,
                                in_scrub ? "started" : "never started", tables_read));
        in_scrub = 1'b0;
      end
      if (fast_dut.job_grant && in_scrub && fast_dut.job_kind == 3'd1) begin
        tables_read[fast_dut.job_table] = 1'b1;
        if (fast_dut.job_row != row)
          scrub_fault($sformatf("scrub of row %0d reads row %0d of table %0d", row, fast_dut.job_row,
                                fast_dut.job_table));
      end
    end
    idle_last    = idle;
    tick_last    = fast_dut.u_engine.scrub_tick;
    written_last = fast_command_valid && fast_command_ready;
    row_last     = row;
  end

  // ---------------------------------------------------------------------------
  // Drivers, all acting at falling edges
  // ---------------------------------------------------------------------------
  task automatic fast_at(input longint cycle_number);
    do @(negedge fast_clk); while (fast_cycle < cycle_number);
  endtask

  // The command is offered from the current falling edge and taken at the
  // first rising edge at which the engine is ready.
  task automatic fast_issue(input opcode_t op, input table_t code, input entry_t data);
    fast_command.data    = data;
    fast_command.op_word = {16'(fast_cycle), 10'b0, code, op};
    fast_command_valid   = 1'b1;
    do @(posedge fast_clk); while (!fast_command_ready);
    @(negedge fast_clk);
    fast_command_valid = 1'b0;
  endtask

  task automatic fast_wait_tick();
    do @(negedge fast_clk); while (!fast_dut.u_engine.scrub_tick);
  endtask

  typedef enum {BURST_FIND, BURST_REINSERT} burst_t;

  entry_t fast_endpoint_entry, fast_bind4, fast_bind6;

  // five FINDs, or a DELETE and an INSERT of an IPv6 and an IPv4 key, each
  // DELETE followed by a reinsert pass over a stash that keeps its entry
  task automatic fast_burst(input burst_t kind);
    if (kind == BURST_FIND) begin
      fast_issue(OP_FIND, TABLE_BIND4, fast_bind4);
      fast_issue(OP_FIND, TABLE_BIND6, fast_bind6);
      fast_issue(OP_FIND, TABLE_ENDPOINT, fast_endpoint_entry);
      fast_issue(OP_FIND, TABLE_BIND4, fast_bind4);
      fast_issue(OP_FIND, TABLE_BIND6, fast_keys[fast_keys.size() - 1]);
    end else begin
      fast_issue(OP_DELETE, TABLE_BIND6, fast_bind6);
      fast_issue(OP_INSERT, TABLE_BIND6, fast_bind6);
      fast_issue(OP_DELETE, TABLE_BIND4, fast_bind4);
      fast_issue(OP_INSERT, TABLE_BIND4, fast_bind4);
    end
  endtask

  // cycles from the burst's first cycle to the row that starts as it ends
  int burst_length [2];

  // The watch settles a cycle two edges after it ends, so a tick or a
  // start of the last cycles shows only after a few edges.
  task automatic fast_wait_idle();
    int waited = 0;
    repeat (3) @(negedge fast_clk);
    while ((fast_busy || owed.size() != 0 || in_scrub || !fast_state[idle_bit]) && waited < 20_000) begin
      @(negedge fast_clk);
      waited++;
    end
    if (waited == 20_000)
      scrub_fault("scrub test: engine not idle for 20,000 cycles");
  endtask

  task automatic scrub_rows_test();
    longint start, anchor;
    int     on_time;
    int     rounds;
    int     stashed;

    // reset and tables
    @(negedge clk);
    fast_on = 1'b1;
    repeat (4) @(negedge fast_clk);
    fast_rst = 1'b0;

    // State bits: idle through the table sweep, then a FIND as the sweep
    // ends, a period before the first tick, and the scrub after that tick.
    repeat (2) @(negedge fast_clk);
    idle_bit = hot_bit(fast_state);
    do @(negedge fast_clk); while (!fast_ready);
    fast_endpoint_entry = endpoint_entry(mapped(32'hC0A80077), 24'd777, 10'd12, 10'd50, 2'd0);
    fork
      fast_issue(OP_FIND, TABLE_ENDPOINT, fast_endpoint_entry);
      begin
        while (!fast_command_valid) @(negedge fast_clk);
        while (fast_state[idle_bit]) @(negedge fast_clk);
        fetch_bit = hot_bit(fast_state);
      end
    join
    fast_wait_tick();
    while (fast_state[idle_bit]) @(negedge fast_clk);
    scrub_next_bit = hot_bit(fast_state);
    check(idle_bit >= 0 && scrub_next_bit >= 0 && fetch_bit >= 0 && idle_bit != scrub_next_bit &&
          idle_bit != fetch_bit && scrub_next_bit != fetch_bit,
          $sformatf("scrub test: state bits %0d idle, %0d scrub, %0d fetch", idle_bit, scrub_next_bit,
                    fetch_bit));
    fast_endpoint = fast_endpoint_entry[151:0];
    fast_bind4 = bind4_entry(48'h02AABBCC0077, 32'h0A000077, 10'd12, 10'd50);
    for (int candidate = 0; ; candidate++) begin
      fast_bind6 = bind6_entry(48'h02600000D001, 128'h20010db8007700000000000000000000 | 128'(candidate),
                               10'd12, 10'd50);
      if (bind6_index(1'b0, fast_bind6[185:0]) >= 9'd2 && bind6_index(1'b1, fast_bind6[185:0]) >= 9'd2)
        break;
    end
    fast_issue(OP_INSERT, TABLE_ENDPOINT, fast_endpoint_entry);
    fast_issue(OP_INSERT, TABLE_BIND4, fast_bind4);
    fast_issue(OP_INSERT, TABLE_BIND6, fast_bind6);
    fast_keys.delete();
    fast_keys.push_back(fast_bind6);

    // The churn keys share rows 0 and 1 of both banks, so nine of them leave
    // an entry in the stash that never finds room.
    for (int i = 0; i < 9; i++) begin
      entry = bind6_entry(churn[i][47:0], churn[i][175:48], 10'd12, 10'd50);
      fast_issue(OP_INSERT, TABLE_BIND6, entry);
      fast_keys.push_back(entry);
    end
    fast_wait_idle();
    stashed = $countones(fast_dut.stash_valid[2]);
    check(stashed > 0, $sformatf("scrub test: %0d IPv6 stash entries for the reinsert passes", stashed));

    // watching starts once a tick's row is done
    fast_wait_tick();
    fast_wait_idle();
    owed.delete();
    scrub_watch = 1'b1;

    // Aligned ends. A burst that keeps the engine busy across a tick ends
    // e cycles before the tick one period later, where the owed row starts,
    // and an extra FIND is offered j cycles after that start.
    foreach (burst_length[kind]) begin
      fast_wait_tick();
      fast_wait_idle();
      start      = fast_cycle + 1;
      round_from = start;
      round_take = -1;
      fast_at(start);
      fast_burst(burst_t'(kind));
      fast_wait_idle();
      burst_length[kind] = int'(round_take - start);
      $display("scrub test: %s burst ends in a row start %0d cycles after it begins",
               burst_t'(kind) == BURST_FIND ? "FIND" : "reinsert", burst_length[kind]);
      check(burst_length[kind] >= SCRUB_FAST + 20 && burst_length[kind] <= 2 * SCRUB_FAST - 150,
            $sformatf("scrub test: burst of %0d cycles spans one tick and leaves room for two rows",
                      burst_length[kind]));
    end

    on_time = 0;
    rounds  = 0;
    foreach (burst_length[kind])
      for (int e = 0; e < 4; e++)
        for (int j = 0; j < 4; j++) begin
          fast_wait_tick();
          anchor = fast_cycle;
          fast_wait_idle();
          start = anchor + 2 * SCRUB_FAST - e - burst_length[kind];
          if (start <= fast_cycle) begin
            scrub_fault($sformatf("scrub test: round starts %0d cycles late", fast_cycle + 1 - start));
            continue;
          end
          round_from = start;
          round_take = -1;
          fast_at(start);
          fast_burst(burst_t'(kind));
          if (j < 3) begin
            fast_at(start + burst_length[kind] + j);
            fast_issue(OP_FIND, TABLE_ENDPOINT, fast_endpoint_entry);
          end
          fast_wait_idle();
          rounds++;
          if (round_take == start + burst_length[kind])
            on_time++;
        end
    $display("scrub test: %0d aligned rounds, %0d ended on their planned cycle", rounds, on_time);

    // Random commands and reinserts under lookup traffic, each started while
    // no tick is owed, so that no tick can wait a whole period.
    fast_traffic = 1'b1;
    for (int round = 0; round < 150; round++) begin
      fast_wait_tick();
      fast_at(fast_cycle + $urandom_range(SCRUB_FAST - 1));
      if (!fast_busy && owed.size() == 0 && !in_scrub) begin
        if ($urandom_range(1) == 0) begin
          fast_issue(OP_FIND, TABLE_BIND6, fast_keys[$urandom_range(fast_keys.size() - 1)]);
        end else begin
          fast_issue(OP_DELETE, TABLE_BIND6, fast_bind6);
          fast_issue(OP_INSERT, TABLE_BIND6, fast_bind6);
        end
      end
    end
    fast_traffic = 1'b0;
    fast_wait_tick();
    fast_wait_tick();
    fast_wait_idle();
    scrub_watch = 1'b0;
    fast_on     = 1'b0;

    $display("scrub test: %0d ticks, %0d rows started, %0d rows scrubbed; lost %0d, doubled %0d, merged %0d",
             scrub_ticks, scrub_takes, scrub_rows, scrub_lost, scrub_doubled, scrub_merged);
    $display("  ticks 0, 1 and 2 cycles after a row start: %0d, %0d, %0d",
             tick_after_take[0], tick_after_take[1], tick_after_take[2]);
    $display("  commands written 0, 1 and 2 cycles after a row start: %0d, %0d, %0d",
             command_after_take[0], command_after_take[1], command_after_take[2]);
    $display("  started over an owed tick: %0d commands, %0d reinsert passes", command_over_scrub,
             reinsert_over_scrub);
    check(scrub_ticks >= 200 && scrub_lost == 0 && scrub_doubled == 0 && scrub_merged == 0 &&
          scrub_rows == scrub_ticks && scrub_takes == scrub_ticks,
          $sformatf("scrub test: one row per tick (%0d ticks, %0d rows)", scrub_ticks, scrub_rows));
    check(tick_after_take[0] > 0 && tick_after_take[1] > 0 && tick_after_take[2] > 0,
          "scrub test: ticks met a row start in its cycle and in the two after");
    check(command_after_take[0] > 0 && command_after_take[1] > 0 && command_after_take[2] > 0,
          "scrub test: commands written in the cycle of a row start and in the two after");
    check(command_over_scrub > 0 && reinsert_over_scrub > 0,
          "scrub test: commands and reinsert passes started ahead of an owed row");
  endtask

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
    // Binding-only probe (TARGET6)
    // ------------------------------------------------------------------------
    // hit with no endpoint entry for the outer source
    target_ep   = {24'd700, 128'h20010db800ff00000000000000000001};
    target_bind = bind6_entry(48'h02600000A001, 128'h20010db8000200000000000000000b01,
                              10'd3, 10'd40);
    insert_bind6(target_bind);
    target_location = result[1][15:0];
    check(status() == RESULT_OK && bind6_index(target_location[13], target_bind[185:0]) ==
          target_location[12:4], "IPv6 binding index agrees with the table");
    run(OP_FIND, TABLE_ENDPOINT, 224'(target_ep));
    check(status() == RESULT_NOT_FOUND, "no endpoint entry for the probe's outer source");
    target6_once(target_ep, target_bind[185:0], 10'd40);
    check(single.reason == REASON_PASS && target_fields(10'd3, 10'd40), "target probe hit");

    // misses on address and MAC
    key6 = target_bind[185:0];
    key6[48] = !key6[48];
    target6_once(target_ep, key6, 10'd40);
    check(single.reason == REASON_BINDING_MISS && target_fields(10'd3, 10'd40),
          "target probe with another address misses");
    key6 = target_bind[185:0];
    key6[0] = !key6[0];
    target6_once(target_ep, key6, 10'd40);
    check(single.reason == REASON_BINDING_MISS && target_fields(10'd3, 10'd40),
          "target probe with another MAC misses");

    // endpoint mismatch
    entry = bind6_entry(48'h02600000A001, 128'h20010db8000200000000000000000b02, 10'd3, 10'd41);
    insert_bind6(entry);
    target6_once(target_ep, entry[185:0], 10'd40);
    check(single.reason == REASON_ENDPOINT_MISMATCH && target_fields(10'd3, 10'd40),
          "target probe of a binding to another endpoint");
    target6_once(target_ep, entry[185:0], 10'd41);
    check(single.reason == REASON_PASS && target_fields(10'd3, 10'd41),
          "target probe of that binding with its own endpoint");

    // The endpoint table gives (S, V) to tenant 9, while the frame's first
    // probe found tenant 5. The second probe must keep tenant 5.
    race_ep   = endpoint_entry(128'h20010db800ff00000000000000000002, 24'd701, 10'd9, 10'd7, 2'd3);
    race_own  = bind6_entry(48'h02600000A005, 128'h20010db8000500000000000000000a01, 10'd5, 10'd7);
    race_peer = bind6_entry(48'h02600000A005, 128'h20010db8000500000000000000000b01, 10'd9, 10'd7);
    insert_endpoint(race_ep);
    race_location = result[1][15:0];
    check(status() == RESULT_OK && endpoint_index(race_location[13], race_ep[151:0]) ==
          race_location[12:4], "endpoint index agrees with the table");
    insert_bind6(race_own);
    insert_bind6(race_peer);
    lookup6_once(race_ep[151:0], race_peer[185:0]);
    check(single.reason == REASON_PASS && single.tenant == 10'd9 && single.host_port == 2'd3,
          "full probe of the peer binding passes through the endpoint table");
    key6 = race_peer[185:0];
    key6[185:176] = 10'd5;
    target6_once(race_ep[151:0], key6, 10'd7);
    check(single.reason == REASON_BINDING_MISS && target_fields(10'd5, 10'd7),
          "target probe keeps its own tenant, not the endpoint table's");
    target6_once(race_ep[151:0], race_own[185:0], 10'd7);
    check(single.reason == REASON_PASS && target_fields(10'd5, 10'd7),
          "endpoint entry of another tenant has no effect on a hit");
    target6_once(race_ep[151:0], race_peer[185:0], 10'd7);
    check(single.reason == REASON_PASS && target_fields(10'd9, 10'd7),
          "target probe gives host port 0, not the endpoint entry's");

    // endpoint parity is not the probe's concern
    run(OP_INJECT, TABLE_ENDPOINT, 224'({16'd1, 2'b00, !race_location[13],
        endpoint_index(!race_location[13], race_ep[151:0]), 4'd1}));
    check(status() == RESULT_OK, "inject into the endpoint bucket of (S, V)");
    reports_before = parity_seen[0];
    target6_once(race_ep[151:0], race_own[185:0], 10'd7);
    repeat (4) @(posedge clk);
    check(single.reason == REASON_PASS && target_fields(10'd5, 10'd7) &&
          parity_seen[0] == reports_before, "endpoint parity error ignored by a target hit");
    target6_once(race_ep[151:0], key6, 10'd7);
    repeat (4) @(posedge clk);
    check(single.reason == REASON_BINDING_MISS && parity_seen[0] == reports_before,
          "endpoint parity error ignored by a target miss");
    reports_before = parity_seen[0];
    lookup_once(LOOKUP_ENDPOINT_ONLY, race_ep[151:0], '0);
    repeat (4) @(posedge clk);
    check(single.reason == REASON_PARITY && parity_seen[0] == reports_before + 1 &&
          last_parity.table_id == TABLE_ENDPOINT && last_parity.bank == !race_location[13],
          "the same endpoint error stops an endpoint probe");
    run(OP_CLEAR_SLOT, TABLE_ENDPOINT, 224'({2'b00, !race_location[13],
        endpoint_index(!race_location[13], race_ep[151:0]), 4'd1}));
    check(status() == RESULT_OK, "clear the endpoint error");

    // binding parity in the other bucket, then in the binding's own slot
    begin
      automatic logic       bank = !target_location[13];
      automatic logic [8:0] row  = bind6_index(bank, target_bind[185:0]);
      run(OP_READ_SLOT, TABLE_BIND6, 224'({2'b00, bank, row, 4'd0}));
      check(status() == RESULT_OK && result_entry() == '0, "other bucket's slot 0 is empty");
      run(OP_INJECT, TABLE_BIND6, 224'({16'd2, 2'b00, bank, row, 4'd0}));
      reports_before = parity_seen[0];
      target6_once(target_ep, target_bind[185:0], 10'd40);
      repeat (4) @(posedge clk);
      check(single.reason == REASON_PARITY && target_fields(10'd3, 10'd40) &&
            parity_seen[0] == reports_before + 1 && last_parity.table_id == TABLE_BIND6 &&
            last_parity.bank == bank && last_parity.row == row,
            "parity error in the other bucket stops a target hit and is reported");
      target6_once(target_ep, target_bind[185:0], 10'd41);
      repeat (4) @(posedge clk);
      check(single.reason == REASON_PARITY && target_fields(10'd3, 10'd41) &&
            parity_seen[0] == reports_before + 2, "parity ahead of a mismatch");
      run(OP_CLEAR_SLOT, TABLE_BIND6, 224'({2'b00, bank, row, 4'd0}));
      check(status() == RESULT_OK, "clear the other bucket's error");
    end
    run(OP_INJECT, TABLE_BIND6, 224'({16'd5, target_location}));
    reports_before = parity_seen[0];
    target6_once(target_ep, target_bind[185:0], 10'd40);
    repeat (4) @(posedge clk);
    check(single.reason == REASON_PARITY && target_fields(10'd3, 10'd40) &&
          parity_seen[0] == reports_before + 1 && last_parity.table_id == TABLE_BIND6 &&
          last_parity.bank == target_location[13] && last_parity.row == target_location[12:4],
          "parity error in the binding's own slot stops a target hit and is reported");
    run(OP_CLEAR_SLOT, TABLE_BIND6, 224'(target_location));
    check(status() == RESULT_OK, "clear the binding's error");
    bind6_map.delete(target_bind[185:0]);
    target6_once(target_ep, target_bind[185:0], 10'd40);
    check(single.reason == REASON_BINDING_MISS, "target probe of a cleared binding misses");
    insert_bind6(target_bind);
    target6_once(target_ep, target_bind[185:0], 10'd40);
    check(single.reason == REASON_PASS, "target probe hits after the binding is written again");

    // latency beside BIND6
    lookup6_once(race_ep[151:0], race_peer[185:0]);
    @(posedge clk);
    bind6_latency = latency;
    target6_once(race_ep[151:0], race_peer[185:0], 10'd7);
    @(posedge clk);
    $display("BIND6 response %0d cycles after acceptance, TARGET6 %0d", bind6_latency, latency);
    check(latency == bind6_latency, "TARGET6 latency equals BIND6");

    // every kind from every port, each kind's outcomes mixed
    six_ep = endpoint_entry(128'h20010db800ff00000000000000000003, 24'd702, 10'd3, 10'd40, 2'd1);
    insert_endpoint(six_ep);
    traffic_endpoints.delete();
    traffic_endpoints.push_back(ep_one[151:0]);
    traffic_endpoints.push_back(race_ep[151:0]);
    traffic_endpoints.push_back(six_ep[151:0]);
    traffic_bindings.delete();
    traffic_bindings.push_back(bind_one[89:0]);
    traffic_targets.delete();
    foreach (bind6_map[k])
      traffic_targets.push_back(k);
    clear_traffic_counts();
    load    = LOAD_MIXED;
    traffic = 1'b1;
    repeat (8000) @(posedge clk);
    stop_traffic();
    $display("mixed lookups: %0d endpoint, %0d BIND4, %0d BIND6, %0d TARGET6, %0d bad",
             lookups_by_kind[0], lookups_by_kind[1], lookups_by_kind[2], lookups_by_kind[3],
             lookup_misses);
    $display("  grant to response: BIND6 %0d to %0d cycles, TARGET6 %0d to %0d cycles",
             latency_low[2], latency_high[2], latency_low[3], latency_high[3]);
    check(lookup_misses == 0 && lookups_by_kind[0] > 500 && lookups_by_kind[1] > 500 &&
          lookups_by_kind[2] > 500 && lookups_by_kind[3] > 500,
          $sformatf("%0d mixed lookups in request order, %0d bad", lookups_checked, lookup_misses));
    check(latency_low[3] == latency_high[3] && latency_low[3] == latency_low[2] &&
          latency_high[2] == latency_low[2], "TARGET6 latency equals BIND6 under mixed traffic");

    // The target shares rows 0 and 1 of both banks with sixteen other keys.
    // It and six or seven of them are kept in those eight slots, so most
    // inserts need a cuckoo path, and overfilling the rows sends the
    // target's own insert to the stash.
    for (int candidate = 0; churn.size() < 17; candidate++) begin
      key6 = {10'd13, 128'h20010db8000c00000000000000000000 | 128'(candidate), 48'h02600000C001};
      if (bind6_index(1'b0, key6) < 9'd2 && bind6_index(1'b1, key6) < 9'd2)
        churn.push_back(key6);
    end
    churn_target = churn[0];
    traffic_targets.delete();
    foreach (churn[i]) begin
      traffic_targets.push_back(churn[i]);
      bind6_known[churn[i]] = 10'd50;
    end
    clear_traffic_counts();
    load    = LOAD_TARGET;
    traffic = 1'b1;
    repeat (40) @(posedge clk);

    target_places.delete();
    target_moves   = 0;
    target_stashed = 0;
    insert_bind6(bind6_entry(churn_target[47:0], churn_target[175:48], 10'd13, 10'd50));
    check(status() == RESULT_OK, "churn target insert");
    place_target(1'b1);
    for (int i = 1; i < 7; i++) begin
      insert_bind6(bind6_entry(churn[i][47:0], churn[i][175:48], 10'd13, 10'd50));
      neighbours.push_back(churn[i]);
      place_target(1'b0);
    end

    // insert the next neighbour, delete the oldest
    next_neighbour = 7;
    for (int round = 0; round < 24; round++) begin
      key6 = churn[next_neighbour];
      next_neighbour = next_neighbour == 16 ? 1 : next_neighbour + 1;
      insert_bind6(bind6_entry(key6[47:0], key6[175:48], 10'd13, 10'd50));
      if (status() != RESULT_FULL)
        neighbours.push_back(key6);
      place_target(1'b0);
      key6 = neighbours.pop_front();
      delete_bind6(bind6_entry(key6[47:0], key6[175:48], 10'd13, 10'd50));
      place_target(1'b0);
    end

    // the target through the stash and back
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 3; i++) begin
        key6 = churn[next_neighbour];
        next_neighbour = next_neighbour == 16 ? 1 : next_neighbour + 1;
        insert_bind6(bind6_entry(key6[47:0], key6[175:48], 10'd13, 10'd50));
        if (status() != RESULT_FULL)
          neighbours.push_back(key6);
      end
      place_target(1'b0);
      delete_bind6(bind6_entry(churn_target[47:0], churn_target[175:48], 10'd13, 10'd50));
      check(status() == RESULT_OK, "churn target delete");
      repeat (100) @(posedge clk);
      insert_bind6(bind6_entry(churn_target[47:0], churn_target[175:48], 10'd13, 10'd50));
      check(status() inside {RESULT_OK, RESULT_STASHED}, "churn target insert again");
      place_target(1'b1);
      for (int i = 0; i < 3; i++) begin
        key6 = neighbours.pop_front();
        delete_bind6(bind6_entry(key6[47:0], key6[175:48], 10'd12, 10'd50));
      end
      repeat (300) @(posedge clk);
      place_target(1'b0);
    end
    stop_traffic();
    $display("target churn: %0d TARGET6 probes, %0d across a change of their key, %0d bad",
             lookups_by_kind[3], lookups_in_flux, lookup_misses);
    $display("  target seen at %0d places, moved %0d times by others, %0d times in the stash",
             target_places.num(), target_moves, target_stashed);
    check(target_moves >= 3 && target_stashed > 0 && target_places.num() >= 3,
          "target moved between buckets and through the stash");
    check(lookup_misses == 0 && lookups_by_kind[3] > 5000,
          $sformatf("%0d target probes during moves, %0d bad", lookups_by_kind[3], lookup_misses));

    // ------------------------------------------------------------------------
    // Random inserts under four-port lookup traffic
    // ------------------------------------------------------------------------
    traffic_bindings.delete();
    traffic_bindings.push_back(bind_one[89:0]);
    traffic_endpoints.delete();
    traffic_endpoints.push_back(ep_one[151:0]);
    clear_traffic_counts();
    load    = LOAD_BIND4;
    traffic = 1'b1;
    for (int i = 0; i < 300; i++) begin
      entry = bind4_entry({16'h0200, $urandom()}, $urandom(), 10'd7, 10'd22);
      insert_bind4(entry);
      check(status() == RESULT_OK, "random insert");
      random_entries.push_back(entry);
      traffic_bindings.push_back(entry[89:0]);
    end

    // crowd four buckets of each bank to force moves, stash and FULL
    for (int candidate = 0; crowd.size() < 91; candidate++) begin
      key = bind4_entry({16'h0300, 32'(candidate)}, 32'h0B000000 + 32'(candidate),
                        10'd7, 10'd22)[89:0];
      if (bind4_index(1'b0, key) < 9'd4 && bind4_index(1'b1, key) < 9'd4)
        crowd.push_back(key);
    end
    insert_crowd();
    $display("crowded inserts: %0d moved (%0d moves), %0d stashed, %0d full, worst %0d cycles",
             moved_inserts, moves, stashed, full, worst_cycles);
    show_worst();
    crowd_worst = worst_cycles;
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
    // Crowded inserts again, under the advertisement load
    // ------------------------------------------------------------------------
    // The table is built as for the first crowd, and every port now sends a
    // BIND4 probe and a TARGET6 probe in turn.
    run(OP_CLEAR, TABLE_BIND4, '0);
    check(status() == RESULT_OK, "clear binding table for the second crowd");
    bind4_map.delete();
    insert_bind4(bind_one);
    traffic_targets.delete();
    foreach (bind6_map[k])
      traffic_targets.push_back(k);

    // the scrub test may have cleared one of them
    foreach (traffic_targets[i]) begin
      entry = '0;
      entry[196:0] = {1'b1, bind6_map[traffic_targets[i]], traffic_targets[i]};
      insert_bind6(entry);
    end

    traffic_endpoints.delete();
    traffic_endpoints.push_back(ep_one[151:0]);
    traffic_bindings.delete();
    traffic_bindings.push_back(bind_one[89:0]);
    clear_traffic_counts();
    load    = LOAD_ADVERTISEMENT;
    traffic = 1'b1;
    foreach (random_entries[i]) begin
      insert_bind4(random_entries[i]);
      check(status() == RESULT_OK, "random insert under the advertisement load");
      traffic_bindings.push_back(random_entries[i][89:0]);
    end
    insert_crowd();
    $write("crowded inserts, advertisement load: %0d moved (%0d moves), %0d stashed, ",
           moved_inserts, moves, stashed);
    $display("%0d full, worst %0d cycles (%0d under BIND4 alone)", full, worst_cycles, crowd_worst);
    show_worst();
    $display("  lookups: %0d BIND4, %0d TARGET6, %0d bad", lookups_by_kind[1], lookups_by_kind[3],
             lookup_misses);
    check(stashed == 4 && full > 0, "stash and full seen again");
    check(worst_cycles < 10_000, "worst insert with advertisements under 100 us at 100 MHz");
    check(lookup_misses == 0 && lookups_by_kind[3] > 5000 &&
          lookups_by_kind[3] - lookups_by_kind[1] inside {[-4:4]},
          $sformatf("%0d BIND4 and %0d TARGET6 lookups during moves, %0d bad",
                    lookups_by_kind[1], lookups_by_kind[3], lookup_misses));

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
    clear_traffic_counts();
    load    = LOAD_BIND4;
    traffic = 1'b1;
    repeat (20000) @(posedge clk);
    stop_traffic();
    check(lookups_checked > 9500 && lookup_misses == 0, $sformatf(
          "%0d dense lookups, %0d misses", lookups_checked, lookup_misses));

    // ------------------------------------------------------------------------
    // Dense address plans
    // ------------------------------------------------------------------------
    dense_start = 1'b1;
    wait (dense_done);

    // ------------------------------------------------------------------------
    // Scrub rows against timer ticks
    // ------------------------------------------------------------------------
    scrub_rows_test();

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
