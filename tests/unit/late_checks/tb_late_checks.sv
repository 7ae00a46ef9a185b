// ----------------------------------------------------------------------------
// tb_late_checks.sv : late-checks smoke test against a byte walk
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_late_checks;
  import vtep_pkg::*;

  typedef byte unsigned bytes_t [$];

  typedef struct {
    bit           fail;
    reason_t      reason;
    bit           probe;
    logic [127:0] target;
    logic [7:0]   icmp_type;
    bit           type_valid;
    bit           target_valid;
    int           upper_offset;
    bit           target_fits;
  } outcome_t;

  // ==========================================================================
  // DUT
  // ==========================================================================
  logic         clk         = 0;
  logic         rst         = 1;
  logic         start       = 0;
  logic [10:0]  length      = '0;
  logic [47:0]  source_mac  = '0;
  logic [127:0] source      = '0;
  logic         unspecified = 0;
  logic [31:0]  word        = '0;
  logic         word_valid  = 0;
  logic         word_last   = 0;
  logic [1:0]   word_top    = '0;
  logic [8:0]   data_words  = '0;
  logic         data_final  = 0;
  logic         done;
  logic         fail;
  reason_t      reason;
  logic         probe;
  logic [127:0] target;
  logic [7:0]   icmp_type;
  logic         type_valid;
  logic         target_valid;

  always #5 clk = ~clk;

  late_checks dut (.*);

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  int passed = 0;
  int failed = 0;
  int shown  = 0;

  // failures by kind of check
  localparam int BY_REFERENCE = 0;
  localparam int BY_OUTPUTS   = 1;
  localparam int BY_DONE      = 2;
  localparam int BY_PROBE     = 3;
  localparam int BY_HOLD      = 4;
  int tally [5] = '{0, 0, 0, 0, 0};

  task automatic check(input bit condition, input string what, input int kind);
    if (condition) begin
      passed++;
      return;
    end
    failed++;
    tally[kind]++;
    if (shown < 60)
      $display("FAIL %s", what);
    shown++;
  endtask

  // knobs
  int  random_frames   = 6000;
  bit  plant_reference = 0;
  bit  plant_word      = 0;
  bit  plant_fcs       = 0;

  // ==========================================================================
  // Reference: a plain walk over the inner bytes
  // ==========================================================================
  // data_end is the frame's data end, N - 4, in inner bytes. Only the target
  // is held to it, because step 8 overrides rows 1 to 6 in a frame that
  // ends before a field they read.
  function automatic outcome_t reference(input bytes_t f, input int frame_length,
                                         input logic [47:0] mac, input logic [127:0] address,
                                         input bit from_any, input int data_end);
    outcome_t     r;
    int           p, q, at, next, size, fixed, option, units, options_end;
    bit           chain_fits, upper, first_fragment, nd, option_bad, mac_wrong;
    logic [47:0]  option_mac;

    r = '{fail: 0, reason: REASON_PASS, probe: 0, target: '0, icmp_type: '0,
          type_valid: 0, target_valid: 0, upper_offset: 0, target_fits: 0};
    p = 54 + 256 * f[18] + f[19];
    q = (p < frame_length) ? p : frame_length;

    // extension chain
    next           = f[20];
    at             = 54;
    chain_fits     = 1;
    upper          = 1;
    first_fragment = 0;
    while (next inside {0, 43, 44, 51, 60, 135, 139, 140, 253, 254}) begin
      if (at + 8 > q) begin
        chain_fits = 0;
        break;
      end
      if (next == 44)
        size = 8;
      else if (next == 51)
        size = 4 * (f[at + 1] + 2);
      else
        size = 8 * (f[at + 1] + 1);
      if (at + size > q) begin
        chain_fits = 0;
        break;
      end
      if (next == 44 && (256 * f[at + 2] + f[at + 3]) / 8 != 0) begin
        upper = 0;
        at += size;
        break;
      end
      if (next == 44)
        first_fragment = 1;
      next = f[at];
      at += size;
    end

    if (!chain_fits) begin
      r.fail   = 1;
      r.reason = REASON_INNER_TYPE;
      return r;
    end

    // ICMPv6 type and target. A probe is expected even when the frame is dropped
    // further on, because it may rise before done.
    r.upper_offset = at;
    if (upper && next == 58 && at < q) begin
      r.type_valid = 1;
      r.icmp_type  = f[at];
    end
    nd = r.type_valid && r.icmp_type inside {[133:137]} && !first_fragment;
    r.target_fits = nd && r.icmp_type >= 135 && at + 24 <= q;
    if (r.target_fits && (at + 24 <= data_end || plant_fcs)) begin
      r.target_valid = 1;
      for (int i = 0; i < 16; i++)
        r.target = {r.target[119:0], f[at + 8 + i]};
      if (r.icmp_type == 135)
        r.probe = from_any;
      else
        r.probe = r.target != address;
    end

    // fragmented ICMPv6
    if (upper && next == 58 && first_fragment && (at >= q || r.icmp_type inside {[133:137]})) begin
      r.fail   = 1;
      r.reason = REASON_INNER_TYPE;
      return r;
    end

    // ND fixed part and options
    if (nd) begin
      case (r.icmp_type)
        133:      fixed = 8;
        134:      fixed = 16;
        135, 136: fixed = 24;
        default:  fixed = 40;
      endcase
      if (at + fixed > q || p > frame_length) begin
        r.fail   = 1;
        r.reason = REASON_INNER_TYPE;
        return r;
      end

      options_end = plant_reference ? frame_length : p;
      option      = at + fixed;
      option_bad  = 0;
      mac_wrong   = 0;
      while (option < options_end) begin
        if (option + 8 > options_end) begin
          option_bad = 1;
          break;
        end
        units = f[option + 1];
        if (units == 0 || option + 8 * units > options_end) begin
          option_bad = 1;
          break;
        end
        for (int i = 2; i < 8; i++)
          option_mac = {option_mac[39:0], f[option + i]};
        if (f[option] inside {1, 2} && option_mac != mac)
          mac_wrong = 1;
        option += 8 * units;
      end
      if (option_bad) begin
        r.fail   = 1;
        r.reason = REASON_INNER_TYPE;
        return r;
      end
      if (mac_wrong) begin
        r.fail   = 1;
        r.reason = REASON_LLADDR;
        return r;
      end
    end

    // only a solicitation may come from ::
    if (from_any && !(nd && r.icmp_type == 135)) begin
      r.fail   = 1;
      r.reason = REASON_BINDING_MISS;
    end
    return r;
  endfunction

  // ==========================================================================
  // Frame builder
  // ==========================================================================
  class frame_builder;
    bytes_t          frame;
    int              next_at;
    longint unsigned state = 64'h9e37_79b9_7f4a_7c15;

    function int unsigned word();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return 32'(state >> 16);
    endfunction

    function int unsigned below(input int unsigned n);
      return (n == 0) ? 0 : word() % n;
    endfunction

    function bit chance(input int percent);
      return below(100) < percent;
    endfunction

    function logic [127:0] wide();
      return {word(), word(), word(), word()};
    endfunction


    function void put(input logic [127:0] value, input int count);
      for (int i = count - 1; i >= 0; i--)
        frame.push_back(value[8*i +: 8]);
    endfunction

    function void put_random(input int count);
      repeat (count)
        frame.push_back(8'(below(256)));
    endfunction

    function void begin_frame(input logic [47:0] mac, input logic [127:0] address);
      frame = {};
      put(48'h3333_ff00_0001 ^ 48'(below(256)), 6);
      put(mac, 6);
      put(16'h86dd, 2);
      put(32'h6000_0000 | 32'(below(1 << 20)), 4);
      put(16'h0000, 2);
      put(8'd59, 1);
      put(8'd255, 1);
      put(address, 16);
      put(wide(), 16);
      next_at = 20;
    endfunction

    function void add_header(input int kind, input int size);
      frame[next_at] = 8'(kind);
      next_at        = frame.size();
      put(8'd59, 1);
      put((kind == 51) ? size / 4 - 2 : size / 8 - 1, 1);
      put_random(size - 2);
    endfunction

    function void add_fragment(input int offset, input bit more);
      frame[next_at] = 8'd44;
      next_at        = frame.size();
      put(8'd59, 1);
      put(8'd0, 1);
      put(16'(offset << 3 | more), 2);
      put_random(4);
    endfunction

    function void add_upper(input int kind, input int size);
      frame[next_at] = 8'(kind);
      next_at        = -1;
      put_random(size);
    endfunction

    function void add_icmp(input int kind, input int size);
      frame[next_at] = 8'd58;
      next_at        = -1;
      put(8'(kind), 1);
      put(8'd0, 1);
      put_random(size - 2);
    endfunction

    function void add_nd(input int kind, input logic [127:0] target_address);
      frame[next_at] = 8'd58;
      next_at        = -1;
      put(8'(kind), 1);
      put(8'd0, 1);
      put_random(2);
      case (kind)
        133: put(32'h0, 4);
        134: put_random(12);
        135: begin put(32'h0, 4); put(target_address, 16); end
        136: begin put(32'h6000_0000, 4); put(target_address, 16); end
        137: begin put(32'h0, 4); put(target_address, 16); put(wide(), 16); end
      endcase
    endfunction

    // a zero-length option still takes 8 bytes here
    function void add_option(input int kind, input int units, input logic [47:0] mac);
      put(8'(kind), 1);
      put(8'(units), 1);
      put(mac, 6);
      if (units > 1)
        put_random(8 * units - 8);
    endfunction

    function void set_payload_end(input int end_of_payload);
      frame[18] = 8'((end_of_payload - 54) >> 8);
      frame[19] = 8'(end_of_payload - 54);
    endfunction

    function void close_payload();
      set_payload_end(frame.size());
    endfunction

    function void cut(input int size);
      while (frame.size() > size)
        void'(frame.pop_back());
    endfunction
  endclass

  frame_builder build = new;

  // ==========================================================================
  // Monitor, sampled at the falling edge before the next inputs
  // ==========================================================================
  // An output seen in cycle w + 4 has passed at most four registers after the
  // word presented in cycle w.
  int       cycle = 0;
  string    frame_name;
  bit       frame_open = 0;
  outcome_t expected;
  int       start_cycle;
  int       last_word_cycle;
  int       target_word_cycle;
  int       target_word;
  bit       cleared;
  bit       done_seen;
  int       done_cycle;
  outcome_t seen;
  bit       done_checked;
  bit       done_in_time;
  bit       probe_checked;
  bit       probe_in_time;
  bit       probe_now;
  int       probe_cycle;
  logic [127:0] target_now;
  bit       probe_unwanted;
  int       probe_unwanted_cycle;
  bit       hold_broken;
  string    hold_note;
  int       done_latency_max  = 0;
  int       probe_latency_max = 0;

  // The data end reaches the unit data_lag cycles after the words, and one
  // word ahead, as the parser's count of full words taken does.
  int       data_lag;
  int       data_total;
  int       frame_words;
  int       word_cycles [$];
  int       proof_cycle;
  int       final_cycle;

  function automatic void drive_data();
    int shown;

    if (!frame_open)
      return;
    shown = 0;
    foreach (word_cycles[k])
      if (word_cycles[k] < cycle - data_lag)
        shown++;
    data_words = 9'((shown + 1 < data_total) ? shown + 1 : data_total);
    data_final = shown == frame_words;
    if (target_word >= 0 && proof_cycle < 0 && int'(data_words) > target_word)
      proof_cycle = cycle;
    if (data_final && final_cycle < 0)
      final_cycle = cycle;
  endfunction

  // A target that fits waits for the data end, and done with it.
  function automatic int done_due();
    int decided;

    if (last_word_cycle < 0)
      return -1;
    if (!expected.target_fits)
      return last_word_cycle + 4;
    decided = expected.target_valid ? proof_cycle : final_cycle;
    if (decided < 0)
      return -1;
    return ((decided > last_word_cycle) ? decided : last_word_cycle) + 4;
  endfunction

  function automatic int probe_due();
    if (target_word_cycle < 0 || proof_cycle < 0)
      return -1;
    return ((proof_cycle > target_word_cycle) ? proof_cycle : target_word_cycle) + 4;
  endfunction

  function automatic outcome_t outputs_now();
    outcome_t o;
    o.fail         = fail;
    o.reason       = reason;
    o.probe        = probe;
    o.target       = target;
    o.icmp_type    = icmp_type;
    o.type_valid   = type_valid;
    o.target_valid = target_valid;
    return o;
  endfunction

  function automatic string differences(input outcome_t want, input outcome_t got);
    string s = "";
    if (got.fail !== want.fail)
      s = {s, $sformatf(" fail %0d want %0d", got.fail, want.fail)};
    if (want.fail && got.fail && got.reason !== want.reason)
      s = {s, $sformatf(" reason %s want %s", got.reason.name(), want.reason.name())};
    if (got.probe !== want.probe)
      s = {s, $sformatf(" probe %0d want %0d", got.probe, want.probe)};
    if (got.type_valid !== want.type_valid)
      s = {s, $sformatf(" type_valid %0d want %0d", got.type_valid, want.type_valid)};
    if (want.type_valid && got.icmp_type !== want.icmp_type)
      s = {s, $sformatf(" icmp_type %0d want %0d", got.icmp_type, want.icmp_type)};
    if (got.target_valid !== want.target_valid)
      s = {s, $sformatf(" target_valid %0d want %0d", got.target_valid, want.target_valid)};
    if (want.target_valid && got.target !== want.target)
      s = {s, $sformatf(" target %h want %h", got.target, want.target)};
    return s;
  endfunction

  function automatic void sample();
    outcome_t now;
    string    change;

    if (!frame_open)
      return;
    now        = outputs_now();
    probe_now  = probe;
    target_now = target;

    if (cycle == start_cycle + 1)
      cleared = done === 1'b0 && probe === 1'b0;

    if (!expected.probe && probe !== 1'b0 && !probe_unwanted) begin
      probe_unwanted       = 1;
      probe_unwanted_cycle = cycle - start_cycle;
    end
    if (expected.probe && cycle == probe_due()) begin
      probe_checked = 1;
      probe_in_time = probe === 1'b1 && target === expected.target;
    end
    if (probe === 1'b1 && probe_cycle < 0)
      probe_cycle = cycle;

    if (cycle == done_due()) begin
      done_checked = 1;
      done_in_time = done === 1'b1;
    end

    if (done_seen) begin
      change = differences(seen, now);
      if (done !== 1'b1)
        change = {change, " done fell"};
      if (change != "" && !hold_broken) begin
        hold_broken = 1;
        hold_note   = $sformatf("%0d cycles after done:%s", cycle - done_cycle, change);
      end
    end else if (done === 1'b1) begin
      done_seen  = 1;
      done_cycle = cycle;
      seen       = now;
      if (done_due() >= 0 && cycle - done_due() + 4 > done_latency_max)
        done_latency_max = cycle - done_due() + 4;
    end
  endfunction

  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    sample();
    drive_data();
  endtask

  // results of the open frame, taken just before the next start
  task automatic close_frame();
    string detail;

    if (!frame_open)
      return;
    frame_open = 0;

    check(cleared, {frame_name, ": done or probe still high after start"}, BY_HOLD);

    if (!done_checked)
      done_in_time = done_seen;
    if (done_seen)
      detail = $sformatf("%s: done rose %0d cycles after the last word and the data end", frame_name,
                         done_cycle - done_due() + 4);
    else
      detail = {frame_name, ": done never rose"};
    check(done_seen && done_in_time, detail, BY_DONE);

    detail = done_seen ? differences(expected, seen) : " no done";
    check(detail == "", {frame_name, ":", detail}, BY_OUTPUTS);

    if (expected.probe) begin
      if (probe_cycle >= 0 && probe_due() >= 0 && probe_cycle - probe_due() + 4 > probe_latency_max)
        probe_latency_max = probe_cycle - probe_due() + 4;
      if (!probe_checked)
        probe_in_time = probe_now && target_now === expected.target;
      check(probe_in_time, {frame_name, ": probe and target not up 4 cycles after byte U+23 ",
                            "and its data end"}, BY_PROBE);
    end else
      check(!probe_unwanted,
            $sformatf("%s: probe rose %0d cycles after start with none needed", frame_name,
                      probe_unwanted_cycle),
            BY_PROBE);

    check(!hold_broken, {frame_name, ": changed after done, ", hold_note}, BY_HOLD);
  endtask

  // ==========================================================================
  // Driver
  // ==========================================================================
  task automatic run_frame(input string name, input bytes_t bytes, input int gap,
                           input int data_end, input int lag);
    int           words;
    logic [127:0] address;
    logic [47:0]  mac;
    bytes_t       driven;

    close_frame();

    words = (bytes.size() + 3) / 4;
    for (int i = 6; i < 12; i++)
      mac = {mac[39:0], bytes[i]};
    for (int i = 22; i < 38; i++)
      address = {address[119:0], bytes[i]};

    frame_name        = name;
    expected          = reference(bytes, bytes.size(), mac, address, address == 0, data_end);
    target_word       = expected.target_fits ? (expected.upper_offset + 23) / 4 : -1;
    frame_open        = 1;
    start_cycle       = cycle;
    last_word_cycle   = -1;
    target_word_cycle = -1;
    cleared           = 0;
    done_seen         = 0;
    done_checked      = 0;
    done_in_time      = 0;
    probe_checked     = 0;
    probe_in_time     = 0;
    probe_unwanted    = 0;
    probe_cycle       = -1;
    hold_broken       = 0;
    hold_note         = "";
    data_lag          = lag;
    data_total        = (data_end + 2) / 4;
    frame_words       = words;
    word_cycles       = {};
    proof_cycle       = -1;
    final_cycle       = -1;
    data_words        = '0;
    data_final        = 0;

    // a planted wrong byte on the first target byte
    driven = bytes;
    if (plant_word && expected.target_valid)
      driven[expected.upper_offset + 8] ^= 8'h01;

    start       = 1;
    length      = 11'(bytes.size());
    source_mac  = mac;
    source      = address;
    unspecified = address == 0;
    next_cycle();
    start = 0;

    for (int k = 0; k < words; k++) begin
      while (build.chance(gap))
        next_cycle();
      for (int j = 0; j < 4; j++)
        word[8*j +: 8] = (4 * k + j < bytes.size()) ? driven[4 * k + j] : 8'(build.below(256));
      word_valid = 1;
      word_last  = k == words - 1;
      word_top   = word_last ? 2'((bytes.size() - 1) % 4) : 2'(build.below(4));
      if (k == target_word && expected.probe)
        target_word_cycle = cycle;
      if (word_last)
        last_word_cycle = cycle;
      word_cycles.push_back(cycle);
      next_cycle();
      word_valid = 0;
      word_last  = 0;
      word       = build.word();
    end

    while (!done_seen && cycle < last_word_cycle + 40)
      next_cycle();
    if (gap > 0)
      repeat (build.below(6))
        next_cycle();
  endtask

  // ==========================================================================
  // Directed frames
  // ==========================================================================
  // each directed frame carries the outcome that the table gives by hand
  class directed_case;
    string   name;
    bytes_t  bytes;
    reason_t want;
    bit      want_probe;
    int      data_end;
  endclass

  directed_case cases [$];

  // a data end below zero is the end of the inner frame, L
  function automatic void add_case(input string name, input reason_t want, input bit want_probe,
                                   input int data_end = -1);
    directed_case c = new;
    c.name       = name;
    c.bytes      = build.frame;
    c.want       = want;
    c.want_probe = want_probe;
    c.data_end   = data_end < 0 ? build.frame.size() : data_end;
    cases.push_back(c);
  endfunction

  task automatic run_directed(input int gap, input int lag_most);
    outcome_t     e;
    logic [127:0] address;
    logic [47:0]  mac;

    foreach (cases[n]) begin
      for (int i = 6; i < 12; i++)
        mac = {mac[39:0], cases[n].bytes[i]};
      for (int i = 22; i < 38; i++)
        address = {address[119:0], cases[n].bytes[i]};
      e = reference(cases[n].bytes, cases[n].bytes.size(), mac, address, address == 0,
                    cases[n].data_end);
      check((e.fail ? e.reason : REASON_PASS) == cases[n].want && e.probe == cases[n].want_probe,
            $sformatf("reference %s: %s probe %0d, table gives %s probe %0d", cases[n].name,
                      e.fail ? e.reason.name() : "PASS", e.probe, cases[n].want.name(),
                      cases[n].want_probe),
            BY_REFERENCE);
      run_frame(cases[n].name, cases[n].bytes, gap, cases[n].data_end, build.below(lag_most + 1));
    end
  endtask

  localparam logic [47:0]  MAC    = 48'h0216_3e4a_5b6c;
  localparam logic [47:0]  FORGED = 48'h0216_3e4a_5a6c;
  localparam logic [127:0] SOURCE = 128'hfe80_0000_0000_0000_0216_3eff_fe4a_5b6c;
  localparam logic [127:0] TARGET = 128'h2001_0db8_0000_0001_0000_0000_0000_0042;
  localparam logic [127:0] ANY    = 128'h0;

  localparam int EXTENSIONS [9]  = '{0, 43, 51, 60, 135, 139, 140, 253, 254};
  localparam int NOT_ND [3]      = '{128, 132, 138};
  localparam int OFFSETS [3]     = '{1, 185, 8191};
  localparam int OTHER_TYPES [6] = '{132, 138, 128, 129, 0, 255};

  function automatic string nd_name(input int kind);
    case (kind)
      133:     return "rs";
      134:     return "ra";
      135:     return "ns";
      136:     return "na";
      137:     return "redirect";
      default: return $sformatf("icmp%0d", kind);
    endcase
  endfunction

  // an advertisement or redirect to TARGET needs a probe, a solicitation from SOURCE not
  function automatic bit probes(input int kind);
    return kind == 136 || kind == 137;
  endfunction

  function automatic int header_size(input int kind);
    return (kind == 51) ? 12 : 16;
  endfunction

  function automatic void basic_cases();
    build.begin_frame(MAC, SOURCE); build.add_upper(17, 40); build.close_payload();
    add_case("udp", REASON_PASS, 0);

    build.begin_frame(MAC, SOURCE); build.add_upper(6, 40); build.close_payload();
    add_case("tcp", REASON_PASS, 0);

    build.begin_frame(MAC, SOURCE); build.add_icmp(128, 64); build.close_payload();
    add_case("echo request", REASON_PASS, 0);

    build.begin_frame(MAC, SOURCE); build.add_nd(133, ANY); build.add_option(1, 1, MAC);
    build.close_payload();
    add_case("rs with sll", REASON_PASS, 0);

    build.begin_frame(MAC, SOURCE); build.add_nd(134, ANY); build.add_option(1, 1, MAC);
    build.add_option(5, 1, 0); build.add_option(3, 4, 0); build.close_payload();
    add_case("ra with sll, mtu and prefix", REASON_PASS, 0);

    build.begin_frame(MAC, SOURCE); build.add_nd(136, SOURCE); build.close_payload();
    add_case("na target = source", REASON_PASS, 0);

    build.begin_frame(MAC, SOURCE); build.add_nd(136, TARGET); build.close_payload();
    add_case("na target != source", REASON_PASS, 1);

    build.begin_frame(MAC, SOURCE); build.add_nd(136, TARGET); build.add_option(2, 1, MAC);
    build.close_payload();
    add_case("na target != source with tll", REASON_PASS, 1);

    build.begin_frame(MAC, SOURCE); build.add_nd(137, SOURCE); build.close_payload();
    add_case("redirect target = source", REASON_PASS, 0);

    build.begin_frame(MAC, SOURCE); build.add_nd(137, TARGET); build.close_payload();
    add_case("redirect target != source", REASON_PASS, 1);

    build.begin_frame(MAC, SOURCE); build.add_nd(137, TARGET); build.add_option(4, 6, 0);
    build.close_payload();
    add_case("redirect with redirected header", REASON_PASS, 1);

    build.begin_frame(MAC, SOURCE); build.add_nd(137, TARGET); build.add_option(2, 1, FORGED);
    build.close_payload();
    add_case("redirect with forged tll", REASON_LLADDR, 1);

    build.begin_frame(MAC, SOURCE); build.add_nd(135, TARGET); build.add_option(1, 1, MAC);
    build.close_payload();
    add_case("ns bound", REASON_PASS, 0);

    build.begin_frame(MAC, SOURCE); build.add_nd(135, SOURCE); build.close_payload();
    add_case("ns bound for itself", REASON_PASS, 0);

    build.begin_frame(MAC, ANY); build.add_nd(135, TARGET); build.close_payload();
    add_case("ns from ::", REASON_PASS, 1);

    build.begin_frame(MAC, ANY); build.add_nd(135, TARGET);
    build.add_option(14, 1, 48'h1234_5678_9abc); build.close_payload();
    add_case("ns from :: with nonce", REASON_PASS, 1);

    build.begin_frame(MAC, ANY); build.add_header(0, 8); build.add_header(60, 16);
    build.add_nd(135, TARGET); build.close_payload();
    add_case("ns from :: behind hop-by-hop and destination options", REASON_PASS, 1);

    build.begin_frame(MAC, ANY); build.add_nd(135, TARGET); build.add_option(1, 1, FORGED);
    build.close_payload();
    add_case("ns from :: with forged sll", REASON_LLADDR, 1);

    build.begin_frame(MAC, ANY); build.add_nd(135, TARGET); build.add_option(1, 0, MAC);
    build.close_payload();
    add_case("ns from :: with zero-length option", REASON_INNER_TYPE, 1);

    build.begin_frame(MAC, ANY); build.add_upper(17, 40); build.close_payload();
    add_case("udp from ::", REASON_BINDING_MISS, 0);

    build.begin_frame(MAC, ANY); build.add_upper(6, 40); build.close_payload();
    add_case("tcp from ::", REASON_BINDING_MISS, 0);

    build.begin_frame(MAC, ANY); build.add_icmp(128, 16); build.close_payload();
    add_case("echo request from ::", REASON_BINDING_MISS, 0);

    build.begin_frame(MAC, ANY); build.add_nd(133, ANY); build.close_payload();
    add_case("rs from ::", REASON_BINDING_MISS, 0);

    build.begin_frame(MAC, ANY); build.add_nd(134, ANY); build.close_payload();
    add_case("ra from ::", REASON_BINDING_MISS, 0);

    build.begin_frame(MAC, ANY); build.add_nd(136, TARGET); build.close_payload();
    add_case("na from ::", REASON_BINDING_MISS, 1);

    build.begin_frame(MAC, ANY); build.add_nd(136, ANY); build.close_payload();
    add_case("na from :: for ::", REASON_BINDING_MISS, 0);

    build.begin_frame(MAC, ANY); build.add_nd(137, TARGET); build.close_payload();
    add_case("redirect from ::", REASON_BINDING_MISS, 1);

    foreach (EXTENSIONS[i]) begin
      build.begin_frame(MAC, ANY); build.add_header(EXTENSIONS[i], header_size(EXTENSIONS[i]));
      build.add_nd(135, TARGET); build.close_payload();
      add_case($sformatf("ns from :: behind %0d", EXTENSIONS[i]), REASON_PASS, 1);
    end
  endfunction

  function automatic void option_cases();
    for (int kind = 133; kind <= 137; kind++) begin
      string n;
      bit    p;

      n = nd_name(kind);
      p = probes(kind);

      build.begin_frame(MAC, SOURCE); build.add_nd(kind, TARGET); build.add_option(1, 1, MAC);
      build.add_option(2, 1, MAC); build.close_payload();
      add_case({n, " sll and tll"}, REASON_PASS, p);

      build.begin_frame(MAC, SOURCE); build.add_nd(kind, TARGET); build.add_option(1, 1, FORGED);
      build.close_payload();
      add_case({n, " forged sll"}, REASON_LLADDR, p);

      build.begin_frame(MAC, SOURCE); build.add_nd(kind, TARGET); build.add_option(2, 1, FORGED);
      build.close_payload();
      add_case({n, " forged tll"}, REASON_LLADDR, p);

      build.begin_frame(MAC, SOURCE); build.add_nd(kind, TARGET); build.add_option(1, 3, FORGED);
      build.close_payload();
      add_case({n, " forged sll of 24 bytes"}, REASON_LLADDR, p);

      build.begin_frame(MAC, SOURCE); build.add_nd(kind, TARGET); build.add_option(3, 1, FORGED);
      build.close_payload();
      add_case({n, " other option with a foreign mac"}, REASON_PASS, p);

      build.begin_frame(MAC, SOURCE); build.add_nd(kind, TARGET); build.add_option(1, 1, MAC);
      build.add_option(1, 1, FORGED); build.close_payload();
      add_case({n, " second sll forged"}, REASON_LLADDR, p);

      build.begin_frame(MAC, SOURCE); build.add_nd(kind, TARGET); build.add_option(1, 1, MAC);
      build.add_option(5, 1, 0); build.add_option(2, 2, FORGED); build.close_payload();
      add_case({n, " sll, mtu, forged tll"}, REASON_LLADDR, p);

      build.begin_frame(MAC, SOURCE); build.add_nd(kind, TARGET); build.add_option(1, 0, MAC);
      build.close_payload();
      add_case({n, " zero-length sll"}, REASON_INNER_TYPE, p);

      build.begin_frame(MAC, SOURCE); build.add_nd(kind, TARGET); build.add_option(1, 1, MAC);
      build.add_option(3, 0, 0); build.add_option(5, 1, 0); build.close_payload();
      add_case({n, " zero-length second option"}, REASON_INNER_TYPE, p);

      build.begin_frame(MAC, SOURCE); build.add_nd(kind, TARGET); build.add_option(1, 1, FORGED);
      build.add_option(3, 0, 0); build.close_payload();
      add_case({n, " zero-length after forged sll"}, REASON_INNER_TYPE, p);

      build.begin_frame(MAC, SOURCE); build.add_nd(kind, TARGET); build.add_option(3, 4, 0);
      build.set_payload_end(build.frame.size() - 8);
      add_case({n, " option past P, trailing bytes"}, REASON_INNER_TYPE, p);

      build.begin_frame(MAC, SOURCE); build.add_nd(kind, TARGET); build.add_option(3, 4, 0);
      build.set_payload_end(build.frame.size() - 8); build.cut(build.frame.size() - 8);
      add_case({n, " option past P = L"}, REASON_INNER_TYPE, p);

      build.begin_frame(MAC, SOURCE); build.add_nd(kind, TARGET); build.add_option(1, 1, FORGED);
      build.add_option(1, 2, MAC); build.set_payload_end(build.frame.size() - 8);
      add_case({n, " option past P after forged sll"}, REASON_INNER_TYPE, p);

      build.begin_frame(MAC, SOURCE); build.add_nd(kind, TARGET); build.add_option(1, 1, MAC);
      build.put_random(4); build.close_payload();
      add_case({n, " 4 bytes left before P"}, REASON_INNER_TYPE, p);

      build.begin_frame(MAC, SOURCE); build.add_nd(kind, TARGET); build.add_option(1, 1, MAC);
      build.put(8'd1, 1); build.close_payload();
      add_case({n, " 1 byte left before P"}, REASON_INNER_TYPE, p);

      build.begin_frame(MAC, SOURCE); build.add_nd(kind, TARGET); build.add_option(1, 1, MAC);
      build.close_payload(); build.add_option(1, 0, FORGED);
      add_case({n, " zero-length option after P"}, REASON_PASS, p);

      build.begin_frame(MAC, SOURCE); build.add_nd(kind, TARGET); build.close_payload();
      build.add_option(2, 1, FORGED); build.add_option(1, 9, FORGED);
      add_case({n, " forged and long options after P"}, REASON_PASS, p);

      build.begin_frame(MAC, SOURCE); build.add_nd(kind, TARGET); build.add_option(1, 1, MAC);
      build.close_payload(); build.put_random(3);
      add_case({n, " 3 trailing bytes"}, REASON_PASS, p);

      build.begin_frame(MAC, SOURCE); build.add_nd(kind, TARGET); build.add_option(1, 1, MAC);
      build.set_payload_end(build.frame.size() + 8);
      add_case({n, " P > L by 8"}, REASON_INNER_TYPE, p);

      build.begin_frame(MAC, SOURCE); build.add_nd(kind, TARGET);
      build.set_payload_end(build.frame.size() + 1);
      add_case({n, " P > L by 1"}, REASON_INNER_TYPE, p);

      build.begin_frame(MAC, SOURCE); build.add_nd(kind, TARGET);
      repeat (30) build.add_option(1, 1, MAC);
      build.close_payload();
      add_case({n, " 30 sll options"}, REASON_PASS, p);

      build.begin_frame(MAC, SOURCE); build.add_nd(kind, TARGET);
      repeat (30) build.add_option(1, 1, MAC);
      build.add_option(2, 1, FORGED); build.close_payload();
      add_case({n, " forged tll after 30 options"}, REASON_LLADDR, p);

      build.begin_frame(MAC, SOURCE); build.add_nd(kind, TARGET);
      while (build.frame.size() + 64 <= 1514)
        build.add_option(3, 8, 0);
      build.add_option(1, (1514 - build.frame.size()) / 8, MAC); build.close_payload();
      build.put_random(1514 - build.frame.size());
      add_case({n, " options to P, L = 1514"}, REASON_PASS, p);
    end

    build.begin_frame(MAC, SOURCE); build.add_upper(17, 40);
    build.set_payload_end(build.frame.size() + 30);
    add_case("udp P > L", REASON_PASS, 0);

    build.begin_frame(MAC, ANY); build.add_upper(17, 40);
    build.set_payload_end(build.frame.size() + 30);
    add_case("udp from :: P > L", REASON_BINDING_MISS, 0);

    build.begin_frame(MAC, SOURCE); build.add_upper(17, 40); build.set_payload_end(1514 + 500);
    add_case("udp P far past L", REASON_PASS, 0);
  endfunction

  // every length from U to the end of the fixed part, cut in L, in P, or both
  function automatic void truncated_cases();
    string cut_in [3] = '{"L", "L and P", "P"};

    for (int kind = 133; kind <= 137; kind++)
      for (int front = 0; front < 3; front++)
        for (int way = 0; way < 3; way++) begin
          int     u;
          int     full;
          bytes_t whole;
          reason_t want;

          if (front > 0 && way != 1)
            continue;
          build.begin_frame(MAC, SOURCE);
          if (front == 1)
            build.add_header(0, 8);
          if (front == 2)
            build.add_header(51, 12);
          u = build.frame.size();
          build.add_nd(kind, TARGET); build.close_payload();
          whole = build.frame;
          full  = whole.size();
          for (int size = u; size <= full; size++) begin
            build.frame = whole;
            if (way == 0)
              build.cut(size);
            if (way == 1) begin
              build.cut(size); build.set_payload_end(size);
            end
            if (way == 2)
              build.set_payload_end(size);
            want = (size == u || size == full) ? REASON_PASS : REASON_INNER_TYPE;
            add_case($sformatf("%s cut to %0d in %s", nd_name(kind), size - u, cut_in[way]),
                want, probes(kind) && size >= u + 24);
          end
        end
  endfunction

  function automatic void chain_cases();
    foreach (EXTENSIONS[i]) begin
      int kind;

      kind = EXTENSIONS[i];
      for (int s = 0; s < 3; s++) begin
        int size;

        size = (kind == 51) ? 8 + 4 * s : 8 + 8 * s;
        build.begin_frame(MAC, SOURCE); build.add_header(kind, size); build.add_upper(17, 24);
        build.close_payload();
        add_case($sformatf("%0d of %0d bytes then udp", kind, size), REASON_PASS, 0);
      end
      build.begin_frame(MAC, SOURCE); build.add_header(kind, header_size(kind));
      build.add_nd(136, TARGET); build.add_option(2, 1, MAC); build.close_payload();
      add_case($sformatf("%0d then na", kind), REASON_PASS, 1);

      build.begin_frame(MAC, ANY); build.add_header(kind, header_size(kind));
      build.add_upper(17, 24); build.close_payload();
      add_case($sformatf("%0d then udp from ::", kind), REASON_BINDING_MISS, 0);

      build.begin_frame(MAC, SOURCE); build.add_header(kind, header_size(kind));
      build.add_header(kind, 24); build.add_nd(136, TARGET); build.add_option(2, 1, FORGED);
      build.close_payload();
      add_case($sformatf("%0d twice then na with forged tll", kind), REASON_LLADDR, 1);

      build.begin_frame(MAC, SOURCE); build.add_header(kind, 32);
      build.set_payload_end(build.frame.size() - 8);
      add_case($sformatf("%0d past Q", kind), REASON_INNER_TYPE, 0);

      build.begin_frame(MAC, SOURCE); build.add_header(kind, 32); build.cut(build.frame.size() - 1);
      build.set_payload_end(build.frame.size() + 1);
      add_case($sformatf("%0d past L, P > L", kind), REASON_INNER_TYPE, 0);

      build.begin_frame(MAC, SOURCE); build.add_header(0, 8); build.add_header(kind, 8);
      build.cut(62); build.close_payload();
      add_case($sformatf("%0d starting at Q", kind), REASON_INNER_TYPE, 0);
    end

    build.begin_frame(MAC, SOURCE); build.add_header(43, 136); build.add_upper(6, 40);
    build.close_payload();
    add_case("srv6 of 8 segments then tcp", REASON_PASS, 0);

    build.begin_frame(MAC, SOURCE); build.add_header(43, 136); build.add_upper(17, 40);
    build.close_payload();
    add_case("srv6 of 8 segments then udp", REASON_PASS, 0);

    build.begin_frame(MAC, SOURCE); build.add_header(43, 136); build.add_nd(136, TARGET);
    build.close_payload();
    add_case("srv6 of 8 segments then na", REASON_PASS, 1);

    build.begin_frame(MAC, ANY); build.add_header(43, 136); build.add_nd(135, TARGET);
    build.close_payload();
    add_case("srv6 of 8 segments then ns from ::", REASON_PASS, 1);

    build.begin_frame(MAC, SOURCE); build.add_header(43, 136);
    build.set_payload_end(build.frame.size() - 8);
    add_case("srv6 of 8 segments past Q", REASON_INNER_TYPE, 0);

    build.begin_frame(MAC, SOURCE);
    repeat (150) build.add_header(60, 8);
    build.add_nd(136, TARGET); build.close_payload();
    add_case("150 destination headers then na", REASON_PASS, 1);

    build.begin_frame(MAC, ANY);
    repeat (80) begin
      build.add_header(51, 8);
      build.add_header(0, 8);
    end
    build.add_nd(135, TARGET); build.close_payload();
    add_case("160 ah and hop-by-hop headers then ns from ::", REASON_PASS, 1);

    build.begin_frame(MAC, SOURCE);
    repeat (100) build.add_header(0, 8);
    build.add_upper(17, 8); build.set_payload_end(build.frame.size() - 12);
    add_case("100 hop-by-hop headers, the last past Q", REASON_INNER_TYPE, 0);

    build.begin_frame(MAC, SOURCE); build.add_header(43, 2048); build.cut(1514);
    build.close_payload();
    add_case("routing header of 2048 bytes", REASON_INNER_TYPE, 0);

    build.begin_frame(MAC, SOURCE); build.add_header(0, 8); build.add_header(60, 16);
    build.add_header(43, 24); build.add_upper(6, 40); build.close_payload();
    add_case("hop-by-hop, destination, routing then tcp", REASON_PASS, 0);

    build.begin_frame(MAC, SOURCE); build.add_header(0, 16); build.add_header(43, 40);
    build.add_header(60, 8); build.add_upper(17, 40); build.close_payload();
    add_case("hop-by-hop, routing, destination then udp", REASON_PASS, 0);

    build.begin_frame(MAC, SOURCE); build.add_header(0, 8); build.add_header(51, 24);
    build.add_header(60, 8); build.add_upper(6, 20); build.close_payload();
    add_case("hop-by-hop, ah, destination then tcp", REASON_PASS, 0);

    build.begin_frame(MAC, SOURCE); build.add_header(60, 8); build.add_fragment(0, 1);
    build.add_upper(17, 40); build.close_payload();
    add_case("destination, first fragment then udp", REASON_PASS, 0);

    build.begin_frame(MAC, SOURCE); build.add_header(0, 8); build.add_header(60, 16);
    build.add_header(43, 24); build.add_upper(17, 40); build.set_payload_end(54 + 8 + 16 + 20);
    add_case("three headers, the third past Q", REASON_INNER_TYPE, 0);

    build.begin_frame(MAC, SOURCE); build.add_header(0, 8); build.add_upper(17, 0);
    build.close_payload();
    add_case("udp at Q", REASON_PASS, 0);

    build.begin_frame(MAC, SOURCE); build.add_header(0, 8); build.add_icmp(136, 24);
    build.set_payload_end(62);
    add_case("icmpv6 at Q, na bytes after P", REASON_PASS, 0);

    build.begin_frame(MAC, ANY); build.add_header(0, 8); build.add_icmp(135, 24);
    build.set_payload_end(62);
    add_case("icmpv6 at Q from ::", REASON_BINDING_MISS, 0);

    build.begin_frame(MAC, SOURCE); build.add_icmp(136, 24); build.set_payload_end(54);
    add_case("icmpv6 at Q = 54", REASON_PASS, 0);

    build.begin_frame(MAC, SOURCE); build.add_upper(50, 24); build.frame[54] = 136;
    build.close_payload();
    add_case("esp", REASON_PASS, 0);

    build.begin_frame(MAC, SOURCE); build.add_header(0, 8); build.add_upper(50, 40);
    build.close_payload();
    add_case("hop-by-hop then esp", REASON_PASS, 0);

    build.begin_frame(MAC, ANY); build.add_upper(50, 40); build.close_payload();
    add_case("esp from ::", REASON_BINDING_MISS, 0);

    build.begin_frame(MAC, SOURCE); build.add_upper(59, 0); build.close_payload();
    add_case("no next header", REASON_PASS, 0);

    build.begin_frame(MAC, SOURCE); build.add_header(60, 8); build.add_upper(59, 0);
    build.add_option(1, 0, FORGED); build.close_payload();
    add_case("destination then no next header with bytes", REASON_PASS, 0);

    build.begin_frame(MAC, ANY); build.add_upper(59, 0); build.close_payload();
    add_case("no next header from ::", REASON_BINDING_MISS, 0);
  endfunction

  function automatic void fragment_cases();
    for (int more = 0; more < 2; more++) begin
      for (int kind = 133; kind <= 137; kind++) begin
        build.begin_frame(MAC, SOURCE); build.add_fragment(0, more); build.add_nd(kind, TARGET);
        build.close_payload();
        add_case($sformatf("first fragment m%0d then %s", more, nd_name(kind)),
                 REASON_INNER_TYPE, 0);
      end
      build.begin_frame(MAC, ANY); build.add_fragment(0, more); build.add_nd(135, TARGET);
      build.close_payload();
      add_case($sformatf("first fragment m%0d then ns from ::", more), REASON_INNER_TYPE, 0);

      build.begin_frame(MAC, SOURCE); build.add_header(0, 8); build.add_fragment(0, more);
      build.add_header(60, 8); build.add_nd(136, TARGET); build.close_payload();
      add_case($sformatf("hop-by-hop, first fragment m%0d, destination then na", more),
          REASON_INNER_TYPE, 0);
      foreach (NOT_ND[i]) begin
        int kind;

        kind = NOT_ND[i];
        build.begin_frame(MAC, SOURCE); build.add_fragment(0, more); build.add_icmp(kind, 32);
        build.close_payload();
        add_case($sformatf("first fragment m%0d then icmp%0d", more, kind), REASON_PASS, 0);
      end
      build.begin_frame(MAC, SOURCE); build.add_fragment(0, more); build.add_icmp(136, 24);
      build.set_payload_end(62);
      add_case($sformatf("first fragment m%0d then icmpv6 beyond P", more), REASON_INNER_TYPE, 0);

      build.begin_frame(MAC, SOURCE); build.add_fragment(0, more); build.add_icmp(136, 24);
      build.cut(62); build.close_payload();
      add_case($sformatf("first fragment m%0d then icmpv6 beyond L", more), REASON_INNER_TYPE, 0);

      build.begin_frame(MAC, SOURCE); build.add_fragment(0, more); build.add_icmp(136, 24);
      build.cut(62); build.set_payload_end(100);
      add_case($sformatf("first fragment m%0d then icmpv6 beyond L, P > L", more),
               REASON_INNER_TYPE, 0);

      build.begin_frame(MAC, SOURCE); build.add_fragment(0, more); build.add_upper(17, 24);
      build.close_payload();
      add_case($sformatf("first fragment m%0d then udp", more), REASON_PASS, 0);

      build.begin_frame(MAC, ANY); build.add_fragment(0, more); build.add_upper(17, 24);
      build.close_payload();
      add_case($sformatf("first fragment m%0d then udp from ::", more), REASON_BINDING_MISS, 0);

      foreach (OFFSETS[i]) begin
        int offset;

        offset = OFFSETS[i];
        build.begin_frame(MAC, SOURCE); build.add_fragment(offset, more); build.add_nd(136, TARGET);
        build.add_option(1, 0, FORGED); build.close_payload();
        add_case($sformatf("later fragment %0d m%0d with na bytes", offset, more), REASON_PASS, 0);

        build.begin_frame(MAC, ANY); build.add_fragment(offset, more); build.add_nd(135, TARGET);
        build.close_payload();
        add_case($sformatf("later fragment %0d m%0d from ::", offset, more),
                 REASON_BINDING_MISS, 0);
      end
      build.begin_frame(MAC, SOURCE); build.add_fragment(100, more); build.close_payload();
      add_case($sformatf("later fragment m%0d ending at Q", more), REASON_PASS, 0);
    end
    // a fragment header is followed whatever its offset, so it must end inside the payload
    build.begin_frame(MAC, SOURCE); build.add_fragment(100, 1); build.add_upper(17, 16);
    build.set_payload_end(58);
    add_case("later fragment past Q", REASON_INNER_TYPE, 0);

    build.begin_frame(MAC, SOURCE); build.add_fragment(0, 1); build.add_upper(17, 16);
    build.set_payload_end(61);
    add_case("first fragment past Q", REASON_INNER_TYPE, 0);

    build.begin_frame(MAC, SOURCE); build.add_fragment(0, 1); build.add_fragment(8, 1);
    build.add_nd(136, TARGET); build.close_payload();
    add_case("first then later fragment header", REASON_PASS, 0);
  endfunction

  function automatic void type_cases();
    foreach (OTHER_TYPES[i]) begin
      int kind;

      kind = OTHER_TYPES[i];
      build.begin_frame(MAC, SOURCE); build.add_icmp(kind, 24); build.add_option(1, 0, FORGED);
      build.close_payload();
      add_case($sformatf("icmp%0d with option-like bytes", kind), REASON_PASS, 0);

      build.begin_frame(MAC, SOURCE); build.add_icmp(kind, 4);
      build.set_payload_end(build.frame.size() + 20);
      add_case($sformatf("icmp%0d short, P > L", kind), REASON_PASS, 0);

      build.begin_frame(MAC, ANY); build.add_icmp(kind, 24); build.close_payload();
      add_case($sformatf("icmp%0d from ::", kind), REASON_BINDING_MISS, 0);
    end

    build.begin_frame(MAC, SOURCE); build.close_payload();
    add_case("54 bytes, no next header", REASON_PASS, 0);

    build.begin_frame(MAC, SOURCE); build.frame[20] = 58; build.close_payload();
    add_case("54 bytes, icmpv6", REASON_PASS, 0);

    build.begin_frame(MAC, ANY); build.frame[20] = 17; build.close_payload();
    add_case("54 bytes, udp from ::", REASON_BINDING_MISS, 0);

    build.begin_frame(MAC, SOURCE); build.frame[20] = 0; build.close_payload();
    add_case("54 bytes, hop-by-hop", REASON_INNER_TYPE, 0);

    build.begin_frame(MAC, SOURCE); build.add_nd(136, TARGET); build.close_payload();
    add_case("smallest advertisement, 78 bytes", REASON_PASS, 1);

    build.begin_frame(MAC, SOURCE); build.add_header(51, 12); build.add_nd(137, TARGET);
    build.close_payload();
    add_case("ah of 12 then redirect", REASON_PASS, 1);

    build.begin_frame(MAC, SOURCE); build.add_header(51, 12); build.add_nd(137, TARGET);
    build.cut(build.frame.size() - 16); build.close_payload();
    add_case("ah of 12 then redirect without destination", REASON_INNER_TYPE, 1);
  endfunction

  // The target is read only when its last byte lies before the data end.
  // Rows 1 to 6 still read to L, and step 8 overrides them.
  function automatic void data_end_cases();
    for (int fcs = 1; fcs <= 4; fcs++) begin
      build.begin_frame(MAC, SOURCE); build.add_nd(136, TARGET); build.close_payload();
      add_case($sformatf("smallest advertisement, last %0d target bytes in the FCS", fcs),
               REASON_PASS, 0, 78 - fcs);
    end

    build.begin_frame(MAC, SOURCE); build.add_nd(136, TARGET); build.close_payload();
    add_case("smallest advertisement, target ends at the data end", REASON_PASS, 1, 78);

    build.begin_frame(MAC, ANY); build.add_nd(135, TARGET); build.close_payload();
    add_case("ns from ::, last target byte in the FCS", REASON_PASS, 0, 77);

    build.begin_frame(MAC, ANY); build.add_header(0, 8); build.add_nd(135, TARGET);
    build.close_payload();
    add_case("ns from :: behind hop-by-hop, target ends at the data end", REASON_PASS, 1, 86);

    build.begin_frame(MAC, SOURCE); build.add_nd(137, TARGET); build.close_payload();
    add_case("redirect, destination in the FCS", REASON_PASS, 1, 78);

    build.begin_frame(MAC, SOURCE); build.add_nd(137, TARGET); build.close_payload();
    add_case("redirect, last target byte in the FCS", REASON_PASS, 0, 77);

    build.begin_frame(MAC, SOURCE); build.add_nd(136, TARGET); build.add_option(2, 1, FORGED);
    build.close_payload();
    add_case("na with forged tll in the FCS", REASON_LLADDR, 1, 80);

    build.begin_frame(MAC, SOURCE); build.add_nd(136, TARGET); build.add_option(2, 1, MAC);
    build.close_payload();
    add_case("na with tll, data end at the first target byte", REASON_PASS, 0, 62);

    build.begin_frame(MAC, SOURCE); build.add_nd(136, SOURCE); build.close_payload();
    add_case("na target = source, target in the FCS", REASON_PASS, 0, 74);
  endfunction

  function automatic void directed_cases();
    data_end_cases();
    basic_cases();
    option_cases();
    truncated_cases();
    chain_cases();
    fragment_cases();
    type_cases();
  endfunction

  // ==========================================================================
  // Random frames
  // ==========================================================================
  int random_reasons [16];
  int random_probes = 0;

  task automatic random_frame(input int index);
    logic [47:0]  mac;
    logic [127:0] address;
    int           headers;
    int           pick;
    int           place;
    int           data_end;

    mac     = build.wide();
    address = build.chance(25) ? ANY : build.wide();
    build.begin_frame(mac, address);

    if (build.chance(5))
      headers = 5 + build.below(60);
    else
      headers = build.chance(45) ? 0 : 1 + build.below(4);
    repeat (headers) begin
      pick = build.below(11);
      if (pick == 10)
        build.add_fragment(build.chance(60) ? 0 : 1 + build.below(8191), build.below(2));
      else if (EXTENSIONS[pick % 9] == 51)
        build.add_header(51, 4 * (2 + build.below(8)));
      else
        build.add_header(EXTENSIONS[pick % 9],
                         8 * (1 + (build.chance(10) ? build.below(40) : build.below(4))));
    end

    pick = build.below(20);
    if (pick < 12) begin
      int kind;
      pick = build.below(10);
      kind = (pick < 7) ? 133 + build.below(5) : (pick == 7) ? 132 : (pick == 8) ? 138 :
             build.below(256);
      if (kind inside {[133:137]}) begin
        logic [127:0] target_address;
        pick           = build.below(10);
        target_address = (pick < 3) ? address : (pick == 3) ? ANY : build.wide();
        build.add_nd(kind, target_address);
        repeat (build.below(5)) begin
          int option_kind;
          pick        = build.below(9);
          option_kind = (pick < 5) ? 1 + pick % 2 : (pick == 5) ? 3 : (pick == 6) ? 5 :
                        (pick == 7) ? 14 : build.below(256);
          build.add_option(option_kind,
                           build.chance(4) ? 0 : 1 + build.below(build.chance(10) ? 20 : 4),
                           build.chance(15) ? mac ^ (48'h1 << build.below(48)) : mac);
        end
      end else
        build.add_icmp(kind, 4 + build.below(60));
    end else begin
      pick = build.below(8);
      build.add_upper((pick < 3) ? 17 : (pick < 5) ? 6 : (pick == 5) ? 50 : (pick == 6) ? 59 :
                      build.below(256), build.below(120));
    end

    build.cut(1514);
    build.close_payload();

    // corruption
    if (build.chance(15))
      build.cut(54 + build.below(build.frame.size() - 53));
    if (build.chance(12))
      repeat (1 + build.below(3))
        build.add_option(build.below(3), build.below(3), build.chance(50) ? mac : build.wide());
    if (build.chance(15))
      build.set_payload_end(54 + build.below(build.frame.size() - 54 + 24));
    if (build.chance(10) && build.frame.size() > 54) begin
      place = 54 + build.below(build.frame.size() - 54);
      build.frame[place] ^= 8'(1 << build.below(8));
    end
    if (build.chance(3))
      build.frame[20] = 8'(build.below(256));
    if (build.chance(2))
      build.set_payload_end(54 + build.below(65536));
    build.cut(1514);

    // data end: the whole frame, a trailer, an end inside the last four
    // bytes as in a frame that ends at E, or an end anywhere
    pick = build.below(100);
    if (pick < 60)
      data_end = build.frame.size();
    else if (pick < 70)
      data_end = build.frame.size() + 1 + build.below(8);
    else if (pick < 90)
      data_end = build.frame.size() - 1 - build.below(4);
    else
      data_end = 54 + build.below(build.frame.size() - 53);

    run_frame($sformatf("random %0d", index), build.frame,
              build.chance(40) ? 0 : 5 + build.below(50), data_end, build.below(9));
    random_reasons[expected.fail ? expected.reason : REASON_PASS]++;
    random_probes += expected.probe;
  endtask

  // a reset in the middle of a frame, whose outputs are not checked
  task automatic reset_in_frame();
    close_frame();
    build.begin_frame(MAC, SOURCE);
    build.add_nd(136, TARGET);
    build.close_payload();

    start  = 1;
    length = 11'(build.frame.size());
    next_cycle();
    start = 0;
    for (int k = 0; k < 10; k++) begin
      word       = {build.frame[4*k + 3], build.frame[4*k + 2], build.frame[4*k + 1],
                    build.frame[4*k]};
      word_valid = 1;
      next_cycle();
    end

    rst        = 1;
    word_valid = 0;
    repeat (3) next_cycle();
    rst = 0;
    next_cycle();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    int seed;
    string plant;

    if ($value$plusargs("seed=%d", seed))
      build.state ^= 64'(seed) * 64'h2545_f491_4f6c_dd1d;
    void'($value$plusargs("frames=%d", random_frames));
    if ($value$plusargs("plant=%s", plant)) begin
      plant_reference = plant == "reference";
      plant_word      = plant == "word";
      plant_fcs       = plant == "fcs";
      $display("planted fault: %s", plant);
    end

    repeat (5) next_cycle();
    rst = 0;
    repeat (3) next_cycle();

    directed_cases();
    run_directed(0, 0);
    run_directed(30, 8);
    reset_in_frame();
    run_directed(10, 8);
    for (int i = 0; i < random_frames; i++)
      random_frame(i);
    close_frame();

    $display("directed frames %0d, run three times", cases.size());
    $display("random frames %0d: pass %0d, INNER_TYPE %0d, LLADDR %0d, BINDING_MISS %0d, probe %0d",
             random_frames, random_reasons[REASON_PASS], random_reasons[REASON_INNER_TYPE],
             random_reasons[REASON_LLADDR], random_reasons[REASON_BINDING_MISS], random_probes);
    if (shown > 60)
      $display("... %0d more failures not shown", shown - 60);
    $display("failures: reference %0d, outputs %0d, done time %0d, probe %0d, start or hold %0d",
             tally[BY_REFERENCE], tally[BY_OUTPUTS], tally[BY_DONE], tally[BY_PROBE],
             tally[BY_HOLD]);
    $display("latency: done %0d cycles after the last word, probe %0d after byte U+23, %s",
             done_latency_max, probe_latency_max, "or after the data end if later (most seen)");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "late-checks smoke test failed");
    $finish;
  end

  initial begin
    #500ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
