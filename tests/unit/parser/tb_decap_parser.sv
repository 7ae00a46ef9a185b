// ----------------------------------------------------------------------------
// tb_decap_parser.sv : parser smoke test with lookup and queue stubs
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_decap_parser;
  import vtep_pkg::*;

  typedef byte unsigned bytes_t [$];

  localparam int PORT = 1;

  // ==========================================================================
  // Expected outcome of one frame
  // ==========================================================================
  class frame_case;
    string        name;
    bytes_t       frame;
    bit           rx_good      = 1;
    bit           ready_low    = 0;
    bit           bypass_bit   = 0;
    reason_t      reason       = REASON_PASS;
    bit           bypassed     = 0;
    bit           tenant_valid = 0;
    logic [9:0]   tenant       = '0;
    bit           vni_valid    = 0;
    logic [23:0]  vni          = '0;
    bit           source_valid = 0;
    logic [127:0] source       = '0;
    bit           inner_found  = 0;
    bit           outer_tag    = 0;
    logic [11:0]  outer_vid    = '0;
    int           length       = 0;
    bytes_t       capture;
    bit           delivered    = 0;
    bytes_t       out_bytes;
    bit           out_ok       = 0;
    bit           out_length   = 0;
    int           key_word     = -1;
    bit           early_status = 0;
    bit           out_late     = 0;
    bit           late         = 0;
    int           icmp_type    = -1;
    bit           target_valid = 0;
    logic [127:0] target       = '0;
    bit           probe        = 0;
  endclass

  // ==========================================================================
  // DUT
  // ==========================================================================
  logic             clk = 0;
  logic             rst = 1;
  logic             ready;
  logic             bypass;
  stream_word_t     rx_word;
  logic             rx_valid;
  logic             rx_ready;
  lookup_request_t  lookup_request;
  logic             lookup_request_valid;
  logic             lookup_request_ready;
  lookup_response_t lookup_response;
  logic             lookup_response_valid;
  logic             lookup_response_valid_next;
  admit_request_t   admit_request;
  logic             admit_valid;
  logic             admit_done;
  logic             admit_granted;
  reason_t          admit_reason;
  stream_word_t     out_word;
  logic             out_valid;
  logic             out_ready;
  frame_report_t    report;
  logic             report_valid;
  logic             report_ready;
  logic [1:0]       capture_row = 2'd0;
  logic [127:0]     capture_words;

  always #5 clk = ~clk;

  decap_parser #(.PORT(PORT)) dut (.*);

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================
  int          passed = 0;
  int          failed = 0;
  longint      cycle  = 0;

  frame_case   report_queue [$];
  frame_case   output_queue [$];
  stream_word_t rx_fifo     [$];
  bit          fifo_ready_low [$];
  bit          fifo_bypass    [$];
  int          fifo_key_word  [$];
  bit          fifo_first     [$];
  bit          fifo_hold      [$];
  bit          early_seen = 0;
  int          hold_cycles = 0;

  // stub tables
  logic [31:0] endpoint_table [logic [151:0]];   // {host_port, endpoint, tenant}
  logic [9:0]  binding_table  [logic [185:0]];   // {kind, tenant, mac, address}
  logic [23:0] parity_vni     [$];
  logic [47:0] parity_mac     [$];
  bit          host_up [4]    = '{1, 1, 1, 1};
  int          host_space [4] = '{100000, 100000, 100000, 100000};

  // knobs
  int          rx_gap_percent     = 30;
  int          out_stall_percent  = 30;
  int          report_stall_pct   = 30;
  int          lookup_delay_min   = 16;
  int          lookup_delay_span  = 9;

  task automatic check(input bit condition, input string what);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // ==========================================================================
  // Frame builders
  // ==========================================================================
  function automatic void put16(ref bytes_t b, input int value);
    b.push_back(8'(value >> 8));
    b.push_back(8'(value));
  endfunction

  function automatic void put_bytes(ref bytes_t b, input logic [127:0] value, input int count);
    for (int i = count - 1; i >= 0; i--)
      b.push_back(value[8*i +: 8]);
  endfunction

  function automatic void append(ref bytes_t b, input bytes_t tail);
    foreach (tail[i])
      b.push_back(tail[i]);
  endfunction

  function automatic bytes_t ethernet(input logic [47:0] source_mac, input int ether_type);
    bytes_t b;
    put_bytes(b, 48'h02_00_00_00_00_aa, 6);
    put_bytes(b, source_mac, 6);
    put16(b, ether_type);
    return b;
  endfunction

  function automatic bytes_t ipv4_header(input logic [31:0] source_ip, input int protocol,
                                         input int payload);
    bytes_t b;
    int     sum;
    b.push_back(8'h45); b.push_back(8'h00);
    put16(b, 20 + payload);
    put16(b, 16'h1234); put16(b, 16'h4000);
    b.push_back(8'd64); b.push_back(8'(protocol));
    put16(b, 0);
    put_bytes(b, source_ip, 4);
    put_bytes(b, 32'h0a00_0001, 4);
    sum = 0;
    for (int i = 0; i < 20; i += 2)
      sum += {b[i], b[i + 1]};
    while (sum > 16'hffff)
      sum = (sum & 16'hffff) + (sum >> 16);
    b[10] = 8'(~sum >> 8);
    b[11] = 8'(~sum);
    return b;
  endfunction

  function automatic bytes_t ipv6_header(input logic [127:0] source_ip, input int next_header,
                                         input int payload);
    bytes_t b;
    b.push_back(8'h60); b.push_back(8'h00); put16(b, 0);
    put16(b, payload);
    b.push_back(8'(next_header)); b.push_back(8'd64);
    put_bytes(b, source_ip, 16);
    put_bytes(b, 128'h2001_0db8_0000_0000_0000_0000_0000_0001, 16);
    return b;
  endfunction

  function automatic bytes_t inner_frame(input int kind, input logic [47:0] mac,
                                         input logic [127:0] address, input int total,
                                         input logic [47:0] sender);
    bytes_t b;
    case (kind)
      4: begin
        b = ethernet(mac, 16'h0800);
        b.push_back(8'h45); b.push_back(0); put16(b, total - 14);
        repeat (8) b.push_back(8'h11);
        put_bytes(b, address, 4);
        put_bytes(b, 32'h0a01_0203, 4);
      end
      6: begin
        // payload to L and no next header, which the late checks pass
        b = ethernet(mac, 16'h86dd);
        b.push_back(8'h60); repeat (3) b.push_back(0);
        put16(b, total > 54 ? total - 54 : 0);
        b.push_back(8'd59); b.push_back(8'd64);
        put_bytes(b, address, 16);
        put_bytes(b, 128'hfd00_0000_0000_0000_0000_0000_0000_0002, 16);
      end
      1: begin
        b = ethernet(mac, 16'h0806);
        put16(b, 1); put16(b, 16'h0800); b.push_back(6); b.push_back(4); put16(b, 1);
        put_bytes(b, sender, 6);
        put_bytes(b, address, 4);
        repeat (6) b.push_back(0);
        put_bytes(b, 32'h0a00_00fe, 4);
      end
      default: begin
        b = ethernet(mac, kind);
      end
    endcase
    while (b.size() < total)
      b.push_back(8'(b.size() * 7 + 3));
    while (b.size() > total)
      void'(b.pop_back());
    return b;
  endfunction

  // tunnel frame: returns frame, inner start and IP end
  function automatic bytes_t tunnel_frame(input bit outer_v6, input bit geneve, input int options,
                                          input logic [127:0] outer_source, input logic [23:0] vni,
                                          input bytes_t inner, input int trailer,
                                          output int inner_start, output int ip_end);
    bytes_t b;
    bytes_t udp_payload;
    if (geneve) begin
      udp_payload.push_back(8'(options)); udp_payload.push_back(0);
      put16(udp_payload, 16'h6558);
      put_bytes(udp_payload, vni, 3); udp_payload.push_back(0);
      repeat (4 * options) udp_payload.push_back(8'h5a);
    end else begin
      udp_payload.push_back(8'h08); repeat (3) udp_payload.push_back(0);
      put_bytes(udp_payload, vni, 3); udp_payload.push_back(0);
    end
    append(udp_payload, inner);
    b = ethernet(48'h02_00_00_00_00_01, outer_v6 ? 16'h86dd : 16'h0800);
    if (outer_v6)
      append(b, ipv6_header(outer_source, 17, 8 + udp_payload.size()));
    else
      append(b, ipv4_header(outer_source[31:0], 17, 8 + udp_payload.size()));
    put16(b, 16'hc000);
    put16(b, geneve ? 6081 : 4789);
    put16(b, 8 + udp_payload.size());
    put16(b, 0);
    inner_start = b.size() + udp_payload.size() - inner.size();
    append(b, udp_payload);
    ip_end = b.size();
    repeat (trailer) b.push_back(8'hee);
    put_bytes(b, 32'hdead_beef, 4);
    return b;
  endfunction

  // IPv6 inner frame with its payload, to the all-nodes address
  function automatic bytes_t ipv6_inner(input logic [47:0] mac, input logic [127:0] source,
                                        input int next_header, input bytes_t payload);
    bytes_t b;
    b = ethernet(mac, 16'h86dd);
    b.push_back(8'h60); repeat (3) b.push_back(0);
    put16(b, payload.size());
    b.push_back(8'(next_header)); b.push_back(8'd255);
    put_bytes(b, source, 16);
    put_bytes(b, 128'hff02_0000_0000_0000_0000_0000_0000_0001, 16);
    append(b, payload);
    return b;
  endfunction

  // Neighbor Discovery message of type 135 to 137 with its options
  function automatic bytes_t nd_message(input int icmp_type, input logic [127:0] target,
                                        input bytes_t options);
    bytes_t b;
    b.push_back(8'(icmp_type)); b.push_back(8'd0); put16(b, 16'h5a5a);
    repeat (4) b.push_back(8'd0);
    put_bytes(b, target, 16);
    if (icmp_type == 137)
      put_bytes(b, 128'hfd00_0000_0000_0000_0000_0000_0000_0099, 16);
    append(b, options);
    return b;
  endfunction

  function automatic bytes_t lladdr_option(input int kind, input logic [47:0] mac);
    bytes_t b;
    b.push_back(8'(kind)); b.push_back(8'd1);
    put_bytes(b, mac, 6);
    return b;
  endfunction

  // ==========================================================================
  // Case helpers
  // ==========================================================================
  function automatic bytes_t slice(input bytes_t b, input int first, input int limit);
    bytes_t r;
    for (int i = first; i < limit && i < b.size(); i++)
      r.push_back(b[i]);
    return r;
  endfunction

  function automatic bytes_t capture_of(input bytes_t b, input int first, input int limit);
    bytes_t r = slice(b, first, limit < first + 64 ? limit : first + 64);
    while (r.size() < 64)
      r.push_back(0);
    return r;
  endfunction

  function automatic void add_words(input bytes_t frame, input bit good, input bit ready_low,
                                    input bit bypass_bit, input int key_word, input bit hold);
    int n = frame.size();
    for (int i = 0; i < n; i += 4) begin
      stream_word_t w;
      w.kind       = i + 4 >= n ? KIND_LAST : KIND_DATA;
      w.last_bytes = w.kind == KIND_LAST ? 2'(n - i - 1) : 2'd0;
      w.data       = '0;
      for (int l = 0; l < 4 && i + l < n; l++)
        w.data[8*l +: 8] = frame[i + l];
      if (w.kind == KIND_LAST && w.last_bytes != 2'd3)
        w.data[31:24] = 8'hcc;
      rx_fifo.push_back(w);
      fifo_ready_low.push_back(ready_low);
      fifo_bypass.push_back(bypass_bit);
      fifo_key_word.push_back(key_word);
      fifo_first.push_back(i == 0);
      fifo_hold.push_back(0);
    end
    begin
      stream_word_t s;
      s.kind       = KIND_STATUS;
      s.last_bytes = 2'd0;
      s.data       = {16'(n), 16'd0};
      s.data[ST_OK]  = good;
      s.data[ST_FCS] = !good;
      rx_fifo.push_back(s);
      fifo_ready_low.push_back(ready_low);
      fifo_bypass.push_back(bypass_bit);
      fifo_key_word.push_back(key_word);
      fifo_first.push_back(n == 0);
      fifo_hold.push_back(hold);
    end
  endfunction

  function automatic void submit(input frame_case c);
    add_words(c.frame, c.rx_good, c.ready_low, c.bypass_bit, c.key_word,
              c.delivered && c.early_status);
    report_queue.push_back(c);
    if (c.probe)
      probe_expect.push_back(c.target);
    if (c.delivered)
      output_queue.push_back(c);
  endfunction

  // tunnel case with the outcome given by the caller
  function automatic frame_case tunnel_case(
      input string name, input bit outer_v6, input bit geneve, input int options,
      input logic [127:0] outer_source, input logic [23:0] vni,
      input int inner_kind, input logic [47:0] mac, input logic [127:0] address,
      input int inner_total, input reason_t reason, input bit tenant_valid,
      input logic [9:0] tenant, input int trailer = 0, input int cut = 0,
      input bit good = 1, input logic [47:0] sender = 48'h0);
    frame_case c = new;
    bytes_t    inner;
    int        s, e, n;
    inner  = inner_frame(inner_kind, mac, address, inner_total, sender == 0 ? mac : sender);
    c.name = name;
    c.frame = tunnel_frame(outer_v6, geneve, options, outer_source, vni, inner, trailer, s, e);
    repeat (cut) void'(c.frame.pop_back());
    n = c.frame.size();
    c.rx_good      = good;
    c.reason       = reason;
    c.tenant_valid = tenant_valid;
    c.tenant       = tenant;
    c.vni_valid    = 1;
    c.vni          = vni;
    c.source_valid = 1;
    c.source       = outer_v6 ? outer_source : {80'd0, 16'hffff, outer_source[31:0]};
    c.inner_found  = 1;
    c.length       = e - s;
    c.capture      = capture_of(c.frame, s, e);
    c.out_bytes    = slice(c.frame, s, e);
    c.out_ok       = good && n == e + 4;
    c.out_length   = n != e + 4;
    c.early_status = n > e + 4;
    c.key_word     = (s + (inner_kind == 6 ? 37 : inner_kind == 1 ? 31 : 29)) / 4;
    return c;
  endfunction

  function automatic frame_case raw_case(input string name, input bytes_t frame,
                                         input reason_t reason, input bit good = 1);
    frame_case c = new;
    c.name    = name;
    c.frame   = frame;
    c.rx_good = good;
    c.reason  = reason;
    c.length  = frame.size();
    c.capture = capture_of(frame, 0, frame.size());
    return c;
  endfunction

  // Inner IPv6 frame over untagged VXLAN and IPv4, delivered on its first
  // verdict. A late outcome is given only when step 8 passes.
  function automatic frame_case nd_case(input string name, input bytes_t inner,
                                        input reason_t reason, input int icmp_type,
                                        input bit target_valid, input logic [127:0] target,
                                        input bit probe, input int trailer = 0,
                                        input int cut = 0, input bit good = 1);
    frame_case c = new;
    int        s, e, n;
    c.name  = name;
    c.frame = tunnel_frame(0, 0, 0, SRC4, 24'h100, inner, trailer, s, e);
    repeat (cut) void'(c.frame.pop_back());
    n = c.frame.size();
    c.rx_good      = good;
    c.reason       = reason;
    c.tenant_valid = 1;
    c.tenant       = 17;
    c.vni_valid    = 1;
    c.vni          = 24'h100;
    c.source_valid = 1;
    c.source       = {80'd0, 16'hffff, SRC4[31:0]};
    c.inner_found  = 1;
    c.length       = e - s;
    c.capture      = capture_of(c.frame, s, e);
    c.delivered    = 1;
    c.out_bytes    = slice(c.frame, s, e);
    c.out_length   = n != e + 4;
    c.early_status = n > e + 4;
    c.late         = good && n == e + 4 && reason != REASON_PASS;
    c.out_late     = c.late;
    c.out_ok       = good && n == e + 4 && !c.late;
    c.key_word     = (s + 37) / 4;
    c.icmp_type    = icmp_type;
    c.target_valid = target_valid;
    c.target       = target;
    c.probe        = probe;
    return c;
  endfunction

  // An outer tag moves every byte from 12 on by four. The inner frame of a
  // tunnel case keeps its bytes, and a case without one is taken again.
  function automatic void tag_bytes(ref bytes_t b, input int tpid, input int tci);
    b.insert(12, 8'(tci));
    b.insert(12, 8'(tci >> 8));
    b.insert(12, 8'(tpid));
    b.insert(12, 8'(tpid >> 8));
  endfunction

  function automatic void add_tag(frame_case c, input int tci);
    bytes_t b = c.frame;
    tag_bytes(b, 16'h8100, tci);
    c.frame     = b;
    c.outer_tag = 1;
    c.outer_vid = 12'(tci);
    if (c.key_word >= 0)
      c.key_word++;
    if (!c.inner_found) begin
      c.length  = b.size();
      c.capture = capture_of(b, 0, b.size());
    end
  endfunction

  function automatic void expect_bypass(frame_case c, input bit admitted);
    int n = c.frame.size();
    c.bypass_bit = 1;
    c.bypassed   = c.rx_good;
    c.delivered  = admitted;
    c.out_bytes  = slice(c.frame, 0, n - 4 < MAX_INNER_BYTES ? n - 4 : MAX_INNER_BYTES);
    c.out_length = n - 4 > MAX_INNER_BYTES;
    c.out_ok     = c.rx_good && !c.out_length;
    c.early_status = n > MAX_INNER_BYTES + 4;
  endfunction

  // ==========================================================================
  // Receive FIFO, first word fall through
  // ==========================================================================
  bit   rx_gap;
  logic ready_now;

  always @(negedge clk) rx_gap <= $urandom_range(99) < rx_gap_percent;

  // A frame with bytes beyond its end must close its output before its
  // receive status is offered, so that status is held back until then.
  always @(negedge clk) begin
    if (rx_fifo.size() != 0 && fifo_hold[0] && !early_seen) begin
      hold_cycles++;
      if (hold_cycles > 5000) begin
        check(0, "status word sent early");
        early_seen = 1;
      end
    end else
      hold_cycles = 0;
  end

  always_comb begin
    rx_valid = rx_fifo.size() != 0 && !rx_gap && !(fifo_hold[0] && !early_seen);
    rx_word  = rx_fifo.size() != 0 ? rx_fifo[0] : '0;
    ready    = rx_fifo.size() != 0 ? !fifo_ready_low[0] : 1'b1;
    bypass   = rx_fifo.size() != 0 ? fifo_bypass[0] : 1'b0;
  end

  // latency probes
  longint key_cycle      = -1;
  longint request_cycle  = -1;
  longint verdict_cycle  = -1;
  int     key_latency_max     = 0;
  int     verdict_latency_max = 0;
  int     word_count          = 0;
  bit     first_output_pending = 0;
  longint frame_start_cycle [$];

  // The FIFO moves at the falling edge so the parser never races the pop.
  bit took;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    took  <= rx_valid && rx_ready;
  end

  always @(negedge clk) begin
    if (took) begin
      if (fifo_first[0])
        word_count = 0;
      if (fifo_key_word[0] == word_count && rx_fifo[0].kind != KIND_STATUS)
        key_cycle = cycle - 1;
      word_count++;
      void'(rx_fifo.pop_front());
      void'(fifo_ready_low.pop_front());
      void'(fifo_bypass.pop_front());
      void'(fifo_key_word.pop_front());
      void'(fifo_first.pop_front());
      if (fifo_hold.pop_front())
        early_seen = 0;
    end
  end

  // ==========================================================================
  // Lookup stub
  // ==========================================================================
  // Responses leave in request order. By default a request is granted in
  // three cycles of four and answered after a random delay. With
  // grant_wait set, every request waits that many cycles for its grant, as
  // behind three other ports and the engine, and its answer is seen
  // response_delay cycles after the grant.
  typedef struct {
    longint           due;
    bit               target;
    lookup_response_t response;
  } answer_t;

  answer_t          answers [$];
  int               grant_wait     = -1;
  int               response_delay = 22;
  int               waited         = 0;
  logic [127:0]     parity_target [$];
  logic [127:0]     probe_expect  [$];

  function automatic lookup_response_t answer(input lookup_request_t q);
    lookup_response_t r;
    logic [151:0]     endpoint_key = {q.source, q.vni};
    logic [185:0]     binding_key;
    r = '0;
    r.reason = REASON_PASS;

    // The target probe reads only the IPv6 bindings, with the tenant and
    // endpoint it carries.
    if (q.kind == LOOKUP_TARGET6) begin
      r.tenant_valid = 1;
      r.tenant       = q.tenant;
      r.endpoint     = q.endpoint;
      binding_key    = {LOOKUP_BIND6, q.tenant, q.mac, q.address};
      if (!binding_table.exists(binding_key))
        r.reason = REASON_BINDING_MISS;
      else if (binding_table[binding_key] != q.endpoint)
        r.reason = REASON_ENDPOINT_MISMATCH;

      // a queue of 128-bit values is searched by hand, since inside misses here
      foreach (parity_target[i])
        if (q.address == parity_target[i])
          r.reason = REASON_PARITY;
      return r;
    end

    if (q.vni inside {parity_vni}) begin
      r.reason = REASON_PARITY;
      return r;
    end
    if (!endpoint_table.exists(endpoint_key)) begin
      r.reason = REASON_ENDPOINT_MISS;
      return r;
    end
    r.tenant_valid = 1;
    r.tenant       = endpoint_table[endpoint_key][9:0];
    r.endpoint     = endpoint_table[endpoint_key][19:10];
    r.host_port    = endpoint_table[endpoint_key][21:20];
    if (q.kind == LOOKUP_ENDPOINT_ONLY)
      return r;
    if (q.mac inside {parity_mac}) begin
      r.reason = REASON_PARITY;
      return r;
    end
    binding_key = {q.kind, r.tenant, q.mac, q.address};
    if (!binding_table.exists(binding_key))
      r.reason = REASON_BINDING_MISS;
    else if (binding_table[binding_key] != r.endpoint)
      r.reason = REASON_ENDPOINT_MISMATCH;
    return r;
  endfunction

  lookup_request_t last_request;
  bit              request_seen = 0;
  answer_t         staged;

  // The answer is taken a cycle ahead, so the parser sees the next value of
  // the response valid, as the lookup gives it.
  always @(posedge clk) begin
    bit taken_ahead;

    taken_ahead = 0;
    lookup_response_valid      <= lookup_response_valid_next;
    lookup_response_valid_next <= 1'b0;
    if (lookup_response_valid_next) begin
      lookup_response <= staged.response;
      if (!staged.target) begin
        verdict_cycle        = cycle;
        first_output_pending = staged.response.reason == REASON_PASS;
      end
    end
    if (rst)
      answers.delete();
    else if (answers.size() != 0 && answers[0].due <= cycle + 1) begin
      staged                      = answers[0];
      taken_ahead                 = 1;
      lookup_response_valid_next <= 1'b1;
      void'(answers.pop_front());
    end
    if (lookup_request_valid && lookup_request_ready) begin
      answer_t a;
      check(answers.size() + int'(taken_ahead) < 2,
            "at most a target probe and a first lookup outstanding");
      a.response = answer(lookup_request);
      a.target   = lookup_request.kind == LOOKUP_TARGET6;
      a.due      = cycle + (grant_wait < 0 ? 1 + lookup_delay_min + $urandom_range(lookup_delay_span - 1)
                                           : response_delay - 1);
      answers.push_back(a);
      last_request = lookup_request;
      if (a.target) begin
        if (probe_expect.size() == 0)
          check(0, $sformatf("unexpected target probe of %h", lookup_request.address));
        else
          check(lookup_request.address == probe_expect.pop_front(),
                $sformatf("target probe of %h", lookup_request.address));
      end
    end
    if (lookup_request_valid && !request_seen && lookup_request.kind != LOOKUP_TARGET6) begin
      if (key_cycle >= 0 && lookup_request.kind != LOOKUP_ENDPOINT_ONLY
          && int'(cycle - key_cycle) > key_latency_max)
        key_latency_max = int'(cycle - key_cycle);
      key_cycle = -1;
    end
    request_seen = lookup_request_valid && !(lookup_request_valid && lookup_request_ready);
    if (grant_wait < 0)
      lookup_request_ready <= $urandom_range(3) != 0;
    else begin
      waited = lookup_request_valid && !lookup_request_ready ? waited + 1 : 0;
      lookup_request_ready <= lookup_request_valid && !lookup_request_ready && waited >= grant_wait;
    end
  end

  // ==========================================================================
  // Admission stub
  // ==========================================================================
  int admit_countdown = -1;

  always @(posedge clk) begin
    admit_done <= 1'b0;
    if (admit_valid && !admit_done && admit_countdown < 0)
      admit_countdown = 1;
    else if (admit_countdown > 0)
      admit_countdown--;
    else if (admit_countdown == 0) begin
      admit_done      <= 1'b1;
      admit_granted   <= host_up[admit_request.host_port]
                      && host_space[admit_request.host_port] >= int'(admit_request.length);
      admit_reason    <= !host_up[admit_request.host_port] ? REASON_HOST_DOWN : REASON_QUEUE_FULL;
      admit_countdown = -1;
    end
  end

  // ==========================================================================
  // Output checker
  // ==========================================================================
  int out_index = 0;
  bit out_closed = 0;

  always @(posedge clk) begin
    out_ready <= $urandom_range(99) >= out_stall_percent;
    if (out_valid && out_ready) begin
      if (first_output_pending) begin
        if (int'(cycle - verdict_cycle - 1) > verdict_latency_max)
          verdict_latency_max = int'(cycle - verdict_cycle - 1);
        first_output_pending = 0;
      end
      if (output_queue.size() == 0)
        check(0, "output word without a delivered frame");
      else begin
        frame_case c;
        c = output_queue[0];
        if (out_word.kind == KIND_STATUS) begin
          check(out_closed, {c.name, ": status after last"});
          check(out_index == c.out_bytes.size(), $sformatf("%s: output length %0d, expected %0d",
                c.name, out_index, c.out_bytes.size()));
          check(out_word.data[ST_OK] == c.out_ok, $sformatf("%s: status ok %0d", c.name, out_word.data[ST_OK]));
          check(out_word.data[ST_LENGTH] == c.out_length, {c.name, ": status length flag"});
          check(out_word.data[ST_LATE] == c.out_late, {c.name, ": status late flag"});
          if (c.early_status)
            early_seen = 1;
          void'(output_queue.pop_front());
          out_index  = 0;
          out_closed = 0;
        end else begin
          int count;
          bit same;
          count = out_word.kind == KIND_LAST ? int'(out_word.last_bytes) + 1 : 4;
          same  = 1;
          check(!out_closed, {c.name, ": data after last"});
          for (int l = 0; l < count; l++)
            if (out_index + l >= c.out_bytes.size() || out_word.data[8*l +: 8] != c.out_bytes[out_index + l])
              same = 0;
          check(same, $sformatf("%s: output bytes at %0d", c.name, out_index));
          out_index += count;
          if (out_word.kind == KIND_LAST) begin
            check(out_index == c.out_bytes.size(),
                  $sformatf("%s: last word of %0d bytes ends the output at %0d, expected %0d",
                            c.name, count, out_index, c.out_bytes.size()));
            out_closed = 1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Report checker
  // ==========================================================================
  // The capture is read from the parser one row a cycle, as the drop log
  // reads it, and the report is taken once all four rows are in. The rate
  // runs take a delivered frame's report at once, unread, as the counter
  // block does.
  int           reports_seen = 0;
  longint       last_report_cycle = 0;
  logic [3:0]   rows_read = 4'd0;
  logic [511:0] capture_read;

  always @(posedge clk) begin
    capture_row <= capture_row + 2'd1;
    if (report_valid && report_ready) begin
      reports_seen++;
      last_report_cycle = cycle;
      if (report_queue.size() == 0)
        check(0, "report without a frame");
      else begin
        frame_case c;
        bit capture_ok;
        c = report_queue.pop_front();
        capture_ok = 1;
        if (rows_read == 4'hf) begin
          for (int i = 0; i < 64; i++)
            if (capture_read[8*i +: 8] != c.capture[i])
              capture_ok = 0;
        end else
          check(report_stall_pct == 0 && report.reason == REASON_PASS,
                {c.name, ": report taken before its capture was read"});
        check(report.port == 2'(PORT), {c.name, ": port"});
        check(report.reason == c.reason, $sformatf("%s: reason %s, expected %s", c.name,
              report.reason.name(), c.reason.name()));
        check(report.bypassed == c.bypassed, {c.name, ": bypassed"});
        check(report.tenant_valid == c.tenant_valid
              && (!c.tenant_valid || report.tenant == c.tenant), {c.name, ": tenant"});
        check(report.vni_valid == c.vni_valid && (!c.vni_valid || report.vni == c.vni),
              {c.name, ": vni"});
        check(report.source_valid == c.source_valid && (!c.source_valid || report.source == c.source),
              $sformatf("%s: source %0d %h", c.name, report.source_valid, report.source));
        check(report.inner_found == c.inner_found, {c.name, ": inner found"});
        check(report.outer_tag == c.outer_tag && report.outer_vid == (c.outer_tag ? c.outer_vid : 12'd0),
              $sformatf("%s: outer tag %0d VID %0d", c.name, report.outer_tag, report.outer_vid));
        check(int'(report.length) == c.length, $sformatf("%s: length %0d, expected %0d", c.name,
              report.length, c.length));
        check(capture_ok, {c.name, ": capture"});
        check(report.late == c.late
              && report.icmp_type_valid == (c.late && c.icmp_type >= 0)
              && report.icmp_type == (c.late && c.icmp_type >= 0 ? 8'(c.icmp_type) : 8'd0)
              && report.target_valid == (c.late && c.target_valid)
              && report.target == (c.late && c.target_valid ? c.target : 128'd0),
              $sformatf("%s: late %0d type %0d/%0d target %0d %h", c.name, report.late,
                        report.icmp_type_valid, report.icmp_type, report.target_valid,
                        report.target));
      end
      rows_read = 4'd0;
    end else if (report_valid) begin
      capture_read[128*capture_row +: 128] = capture_words;
      rows_read[capture_row] = 1'b1;
    end
    report_ready <= $urandom_range(99) >= report_stall_pct
                 && (rows_read == 4'hf
                     || report_stall_pct == 0 && (!report_valid || report.reason == REASON_PASS));
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  localparam logic [127:0] SRC4  = 128'hc0a8_0101;
  localparam logic [127:0] SRC6  = 128'h2001_0db8_0000_0000_0000_0000_0000_0042;
  localparam logic [47:0]  MAC_A = 48'h02_11_22_33_44_55;
  localparam logic [47:0]  MAC_B = 48'h02_66_77_88_99_aa;
  localparam logic [127:0] IP4_A = 128'h0a00_0005;
  localparam logic [127:0] IP6_A = 128'hfd00_0000_0000_0000_0000_0000_0000_0005;

  task automatic bind_endpoint(input logic [127:0] source, input logic [23:0] vni,
                               input int tenant, input int endpoint, input int host_port);
    endpoint_table[{source, vni}] = {10'd0, 2'(host_port), 10'(endpoint), 10'(tenant)};
  endtask

  task automatic bind_source(input lookup_kind_t kind, input int tenant, input logic [47:0] mac,
                             input logic [127:0] address, input int endpoint);
    binding_table[{kind, 10'(tenant), mac, address}] = 10'(endpoint);
  endtask

  task automatic wait_idle();
    int guard = 0;
    while ((rx_fifo.size() != 0 || report_queue.size() != 0 || output_queue.size() != 0)
           && guard < 200000) begin
      @(posedge clk);
      guard++;
    end
    check(guard < 200000, "drained in time");
    repeat (40) @(posedge clk);
  endtask

  task automatic functional_cases();
    frame_case c;
    bytes_t    b;
    logic [127:0] mapped4 = {80'd0, 16'hffff, SRC4[31:0]};

    bind_endpoint(mapped4, 24'h000100, 17, 40, 2);
    bind_endpoint(SRC6,    24'h000200, 18, 41, 3);
    bind_endpoint(mapped4, 24'h000300, 19, 42, 0);
    bind_source(LOOKUP_BIND4, 17, MAC_A, IP4_A, 40);
    bind_source(LOOKUP_BIND6, 18, MAC_A, IP6_A, 41);
    bind_source(LOOKUP_BIND4, 18, MAC_A, IP4_A, 41);
    bind_source(LOOKUP_BIND4, 19, MAC_A, IP4_A, 99);
    parity_vni.push_back(24'h000666);
    parity_mac.push_back(48'h02_de_ad_00_00_01);

    // VXLAN over IPv4
    c = tunnel_case("vxlan4 min", 0, 0, 0, SRC4, 24'h100, 4, MAC_A, IP4_A, 60, REASON_PASS, 1, 17);
    c.delivered = 1; submit(c);
    c = tunnel_case("vxlan4 1514", 0, 0, 0, SRC4, 24'h100, 4, MAC_A, IP4_A, 1514, REASON_PASS, 1, 17);
    c.delivered = 1; submit(c);
    c = tunnel_case("vxlan4 ipv4 inner L=34", 0, 0, 0, SRC4, 24'h100, 4, MAC_A, IP4_A, 34, REASON_PASS, 1, 17);
    c.delivered = 1; submit(c);

    // Geneve over IPv6, option lengths
    for (int i = 0; i < 4; i++) begin
      int options = i == 0 ? 0 : i == 1 ? 1 : i == 2 ? 62 : 63;
      c = tunnel_case($sformatf("geneve6 options %0d", options), 1, 1, options, SRC6, 24'h200, 6,
                      MAC_A, IP6_A, 100 + options, REASON_PASS, 1, 18);
      c.delivered = 1; submit(c);
    end
    c = tunnel_case("geneve6 ipv4 inner 63", 1, 1, 63, SRC6, 24'h200, 4, MAC_A, IP4_A, 64,
                    REASON_PASS, 1, 18);
    c.delivered = 1; submit(c);
    c = tunnel_case("vxlan6", 1, 0, 0, SRC6, 24'h200, 6, MAC_A, IP6_A, 54, REASON_PASS, 1, 18);
    c.delivered = 1; submit(c);
    c = tunnel_case("geneve4 options 5", 0, 1, 5, SRC4, 24'h100, 4, MAC_A, IP4_A, 61, REASON_PASS, 1, 17);
    c.delivered = 1; submit(c);

    // ARP inner
    bind_source(LOOKUP_BIND4, 17, MAC_B, 128'h0a00_0007, 40);
    c = tunnel_case("arp inner", 0, 0, 0, SRC4, 24'h100, 1, MAC_B, 128'h0a00_0007, 60, REASON_PASS, 1, 17);
    c.delivered = 1; submit(c);
    c = tunnel_case("arp sender", 0, 0, 0, SRC4, 24'h100, 1, MAC_B, 128'h0a00_0007, 60,
                    REASON_LLADDR, 1, 17, 0, 0, 1, 48'h02_00_00_00_00_77);
    submit(c);
    c = tunnel_case("arp short", 0, 0, 0, SRC4, 24'h100, 1, MAC_B, 128'h0a00_0007, 41,
                    REASON_INNER_TYPE, 1, 17);
    submit(c);

    // unsupported inner
    c = tunnel_case("inner vlan", 0, 0, 0, SRC4, 24'h100, 16'h8100, MAC_A, IP4_A, 60,
                    REASON_INNER_TYPE, 1, 17);
    submit(c);
    c = tunnel_case("inner ipv4 short", 0, 0, 0, SRC4, 24'h100, 4, MAC_A, IP4_A, 33,
                    REASON_INNER_TYPE, 1, 17);
    submit(c);
    c = tunnel_case("inner too long", 0, 0, 0, SRC4, 24'h100, 4, MAC_A, IP4_A, 1515,
                    REASON_INNER_LENGTH, 1, 17);
    submit(c);
    c = tunnel_case("inner type unknown endpoint", 0, 0, 0, SRC4, 24'h999, 16'h88cc, MAC_A, IP4_A, 60,
                    REASON_ENDPOINT_MISS, 0, 0);
    submit(c);

    // lookup outcomes
    c = tunnel_case("endpoint miss", 0, 0, 0, SRC4, 24'h101, 4, MAC_A, IP4_A, 60, REASON_ENDPOINT_MISS, 0, 0);
    submit(c);
    c = tunnel_case("binding miss", 0, 0, 0, SRC4, 24'h100, 4, MAC_B, IP4_A, 60, REASON_BINDING_MISS, 1, 17);
    submit(c);
    c = tunnel_case("mismatch", 0, 0, 0, SRC4, 24'h300, 4, MAC_A, IP4_A, 60, REASON_ENDPOINT_MISMATCH, 1, 19);
    submit(c);
    c = tunnel_case("endpoint parity", 0, 0, 0, SRC4, 24'h666, 4, MAC_A, IP4_A, 60, REASON_PARITY, 0, 0);
    submit(c);
    c = tunnel_case("binding parity", 0, 0, 0, SRC4, 24'h100, 4, 48'h02_de_ad_00_00_01, IP4_A, 60,
                    REASON_PARITY, 1, 17);
    submit(c);

    // length and receive errors, cut through
    c = tunnel_case("trailer 1", 0, 0, 0, SRC4, 24'h100, 4, MAC_A, IP4_A, 60, REASON_OUTER_LENGTH, 1, 17, 1);
    c.delivered = 1; submit(c);
    c = tunnel_case("trailer 1000", 0, 0, 0, SRC4, 24'h100, 4, MAC_A, IP4_A, 60, REASON_RX_ERROR, 1, 17,
                    1000, 0, 0);
    c.delivered = 1; submit(c);
    c = tunnel_case("short frame", 0, 0, 0, SRC4, 24'h100, 4, MAC_A, IP4_A, 200, REASON_OUTER_LENGTH, 1, 17,
                    0, 107);
    c.delivered = 1;
    c.out_bytes = slice(c.frame, 50, c.frame.size());
    c.capture   = capture_of(c.frame, 50, c.frame.size());
    submit(c);
    c = tunnel_case("short before key", 1, 1, 40, SRC6, 24'h200, 6, MAC_A, IP6_A, 200,
                    REASON_OUTER_LENGTH, 1, 18, 0, 200 + 4 - 20);
    c.capture = capture_of(c.frame, 70 + 160, c.frame.size());
    submit(c);
    c = tunnel_case("bad fcs", 0, 0, 0, SRC4, 24'h100, 4, MAC_A, IP4_A, 60, REASON_RX_ERROR, 1, 17, 0, 0, 0);
    c.delivered = 1; submit(c);
    c = tunnel_case("bad fcs dropped", 0, 0, 0, SRC4, 24'h101, 4, MAC_A, IP4_A, 60, REASON_RX_ERROR, 0, 0,
                    0, 0, 0);
    submit(c);

    // admission refused
    wait_idle();
    host_up[3] = 0;
    c = tunnel_case("host down", 1, 0, 0, SRC6, 24'h200, 6, MAC_A, IP6_A, 80, REASON_HOST_DOWN, 1, 18);
    submit(c);
    wait_idle();
    host_up[3] = 1;
    host_space[2] = 100;
    c = tunnel_case("queue full", 0, 0, 0, SRC4, 24'h100, 4, MAC_A, IP4_A, 101, REASON_QUEUE_FULL, 1, 17);
    submit(c);
    c = tunnel_case("queue fits", 0, 0, 0, SRC4, 24'h100, 4, MAC_A, IP4_A, 100, REASON_PASS, 1, 17);
    c.delivered = 1; submit(c);
    wait_idle();
    host_space[2] = 100000;

    // outer header failures and non-tunnel frames
    c = tunnel_case("vxlan no I flag", 0, 0, 0, SRC4, 24'h100, 4, MAC_A, IP4_A, 60, REASON_OUTER_HEADER, 0, 0);
    c.frame[42] = 8'h00;
    c.vni_valid = 0; c.inner_found = 0; c.length = c.frame.size();
    c.capture = capture_of(c.frame, 0, c.frame.size());
    submit(c);
    c = tunnel_case("geneve critical", 1, 1, 2, SRC6, 24'h200, 6, MAC_A, IP6_A, 60, REASON_OUTER_HEADER, 0, 0);
    c.frame[63] = 8'h40;
    c.vni_valid = 0; c.inner_found = 0; c.length = c.frame.size();
    c.capture = capture_of(c.frame, 0, c.frame.size());
    submit(c);
    c = tunnel_case("bad checksum", 0, 0, 0, SRC4, 24'h100, 4, MAC_A, IP4_A, 60, REASON_OUTER_HEADER, 0, 0);
    c.frame[25] ^= 8'h01;
    c.vni_valid = 0; c.inner_found = 0; c.source_valid = 0; c.length = c.frame.size();
    c.capture = capture_of(c.frame, 0, c.frame.size());
    submit(c);
    c = tunnel_case("mapped v6 source", 1, 0, 0, {80'd0, 16'hffff, 32'h0a000001}, 24'h200, 6, MAC_A,
                    IP6_A, 60, REASON_OUTER_HEADER, 0, 0);
    c.vni_valid = 0; c.inner_found = 0; c.length = c.frame.size();
    c.capture = capture_of(c.frame, 0, c.frame.size());
    submit(c);

    b = ethernet(48'h02_00_00_00_00_01, 16'h8100);
    repeat (60) b.push_back(8'h33);
    c = raw_case("vlan outer, unknown type", b, REASON_NOT_TUNNEL);
    c.outer_tag = 1; c.outer_vid = 12'h333;
    submit(c);

    b = ethernet(48'h02_00_00_00_00_01, 16'h0800);
    append(b, ipv4_header(SRC4[31:0], 6, 40));
    repeat (44) b.push_back(8'h44);
    c = raw_case("tcp not bypassed", b, REASON_NOT_TUNNEL);
    c.source_valid = 1; c.source = {80'd0, 16'hffff, SRC4[31:0]};
    submit(c);

    // bypass
    c = raw_case("tcp bypassed", b, REASON_PASS);
    c.source_valid = 1; c.source = {80'd0, 16'hffff, SRC4[31:0]};
    expect_bypass(c, 1);
    submit(c);

    b = ethernet(48'h02_00_00_00_00_01, 16'h0806);
    repeat (46) b.push_back(8'h21);
    for (int n = 64; n < 68; n++) begin
      c = raw_case($sformatf("arp bypassed %0d", n), b, REASON_PASS);
      expect_bypass(c, 1);
      submit(c);
      b.push_back(8'h22);
    end

    b = ethernet(48'h02_00_00_00_00_01, 16'h0806);
    repeat (10) b.push_back(8'h21);
    c = raw_case("arp runt bypassed", b, REASON_RX_ERROR, 0);
    expect_bypass(c, 1);
    submit(c);

    // the first word taken after the verdict is the last one
    b = ethernet(48'h02_00_00_00_00_01, 16'h0806);
    repeat (4) b.push_back(8'h21);
    c = raw_case("arp runt ending after its type", b, REASON_RX_ERROR, 0);
    expect_bypass(c, 1);
    submit(c);

    b = ethernet(48'h02_00_00_00_00_01, 16'h86dd);
    append(b, ipv6_header(SRC6, 17, 100));
    put16(b, 1000); put16(b, 53); put16(b, 108); put16(b, 0);
    repeat (92) b.push_back(8'h55);
    c = raw_case("udp6 bypassed", b, REASON_PASS);
    c.source_valid = 1; c.source = SRC6;
    expect_bypass(c, 1);
    submit(c);

    for (int extra = 0; extra < 4; extra++) begin
      b = ethernet(48'h02_00_00_00_00_01, 16'h0806);
      while (b.size() < 1518 + extra) b.push_back(8'(b.size()));
      c = raw_case($sformatf("bypass %0d bytes", 1518 + extra), b, REASON_PASS);
      expect_bypass(c, 1);
      submit(c);
    end

    wait_idle();
    host_up[PORT] = 0;
    c = raw_case("bypass host down", b, REASON_HOST_DOWN);
    expect_bypass(c, 0);
    submit(c);
    wait_idle();
    host_up[PORT] = 1;

    // status only frame and not ready
    b.delete();
    c = raw_case("status only", b, REASON_RX_ERROR, 0);
    submit(c);
    c = tunnel_case("not ready", 0, 0, 0, SRC4, 24'h100, 4, MAC_A, IP4_A, 60, REASON_NOT_READY, 0, 0);
    c.ready_low = 1; c.vni_valid = 0; c.inner_found = 0; c.source_valid = 0; c.length = c.frame.size();
    c.capture = capture_of(c.frame, 0, c.frame.size());
    submit(c);
    c = tunnel_case("after not ready", 0, 0, 0, SRC4, 24'h100, 4, MAC_A, IP4_A, 60, REASON_PASS, 1, 17);
    c.delivered = 1; submit(c);

    wait_idle();
  endtask

  // outer 802.1Q tag
  function automatic frame_case tagged_raw(input string name, input bytes_t b, input int tpid,
                                           input int tci, input reason_t reason, input bit good = 1);
    frame_case c;
    tag_bytes(b, tpid, tci);
    c = raw_case(name, b, reason, good);
    c.outer_tag = tpid == 16'h8100 && b.size() >= 20;
    c.outer_vid = 12'(tci);
    return c;
  endfunction

  task automatic tagged_cases();
    frame_case c;
    bytes_t    b;
    int        tci_set [3] = '{16'h0000, 16'h0064, 16'hffff};
    int        udp6_sizes [5] = '{64, 65, 66, 68, 72};

    // both families, VXLAN and Geneve, option lengths up to the last inner offset
    foreach (tci_set[t]) begin
      int tci = tci_set[t];
      c = tunnel_case($sformatf("tag %h vxlan4 min", tci), 0, 0, 0, SRC4, 24'h100, 4, MAC_A, IP4_A,
                      60, REASON_PASS, 1, 17);
      add_tag(c, tci); c.delivered = 1; submit(c);
      c = tunnel_case($sformatf("tag %h geneve4 options 5", tci), 0, 1, 5, SRC4, 24'h100, 4, MAC_A,
                      IP4_A, 61, REASON_PASS, 1, 17);
      add_tag(c, tci); c.delivered = 1; submit(c);
      c = tunnel_case($sformatf("tag %h vxlan6", tci), 1, 0, 0, SRC6, 24'h200, 6, MAC_A, IP6_A,
                      54, REASON_PASS, 1, 18);
      add_tag(c, tci); c.delivered = 1; submit(c);
      c = tunnel_case($sformatf("tag %h geneve6 options 63", tci), 1, 1, 63, SRC6, 24'h200, 6, MAC_A,
                      IP6_A, 163, REASON_PASS, 1, 18);
      add_tag(c, tci); c.delivered = 1; submit(c);
      c = tunnel_case($sformatf("tag %h geneve6 ipv4 inner", tci), 1, 1, 1, SRC6, 24'h200, 4, MAC_A,
                      IP4_A, 64, REASON_PASS, 1, 18);
      add_tag(c, tci); c.delivered = 1; submit(c);
      c = tunnel_case($sformatf("tag %h vxlan4 1514", tci), 0, 0, 0, SRC4, 24'h100, 4, MAC_A, IP4_A,
                      1514, REASON_PASS, 1, 17);
      add_tag(c, tci); c.delivered = 1; submit(c);
    end

    // length check counts the tag
    c = tunnel_case("tag trailer 1", 0, 0, 0, SRC4, 24'h100, 4, MAC_A, IP4_A, 60,
                    REASON_OUTER_LENGTH, 1, 17, 1);
    add_tag(c, 100); c.delivered = 1; submit(c);
    c = tunnel_case("tag trailer 4", 1, 1, 2, SRC6, 24'h200, 6, MAC_A, IP6_A, 60,
                    REASON_OUTER_LENGTH, 1, 18, 4);
    add_tag(c, 100); c.delivered = 1; submit(c);
    c = tunnel_case("tag short 1", 0, 0, 0, SRC4, 24'h100, 4, MAC_A, IP4_A, 60,
                    REASON_OUTER_LENGTH, 1, 17, 0, 1);
    add_tag(c, 100); c.delivered = 1; submit(c);
    c = tunnel_case("tag bad fcs", 0, 0, 0, SRC4, 24'h100, 4, MAC_A, IP4_A, 60, REASON_RX_ERROR, 1, 17,
                    0, 0, 0);
    add_tag(c, 100); c.delivered = 1; submit(c);

    // lookup and inner outcomes behind a tag
    c = tunnel_case("tag endpoint miss", 0, 0, 0, SRC4, 24'h101, 4, MAC_A, IP4_A, 60,
                    REASON_ENDPOINT_MISS, 0, 0);
    add_tag(c, 4095); submit(c);
    c = tunnel_case("tag binding miss", 1, 0, 0, SRC6, 24'h200, 6, MAC_B, IP6_A, 60,
                    REASON_BINDING_MISS, 1, 18);
    add_tag(c, 1); submit(c);
    c = tunnel_case("tag inner vlan", 0, 1, 3, SRC4, 24'h100, 16'h8100, MAC_A, IP4_A, 60,
                    REASON_INNER_TYPE, 1, 17);
    add_tag(c, 100); submit(c);

    // outer header failures behind a tag
    c = tunnel_case("tag bad checksum", 0, 0, 0, SRC4, 24'h100, 4, MAC_A, IP4_A, 60,
                    REASON_OUTER_HEADER, 0, 0);
    c.vni_valid = 0; c.inner_found = 0; c.source_valid = 0;
    add_tag(c, 100);
    c.frame[29] ^= 8'h01;
    c.capture = capture_of(c.frame, 0, c.frame.size());
    submit(c);
    c = tunnel_case("tag vxlan no I flag", 0, 0, 0, SRC4, 24'h100, 4, MAC_A, IP4_A, 60,
                    REASON_OUTER_HEADER, 0, 0);
    c.vni_valid = 0; c.inner_found = 0;
    add_tag(c, 16'hffff);
    c.frame[46] = 8'h00;
    c.capture = capture_of(c.frame, 0, c.frame.size());
    submit(c);
    c = tunnel_case("tag mapped v6 source", 1, 0, 0, {80'd0, 16'hffff, 32'h0a000001}, 24'h200, 6,
                    MAC_A, IP6_A, 60, REASON_OUTER_HEADER, 0, 0);
    c.vni_valid = 0; c.inner_found = 0;
    add_tag(c, 100);
    submit(c);

    // other TPIDs, a second tag, and frames that end in the tag
    c = tunnel_case("tpid 88a8", 0, 0, 0, SRC4, 24'h100, 4, MAC_A, IP4_A, 60, REASON_PASS, 1, 17);
    c = tagged_raw("tpid 88a8", c.frame, 16'h88a8, 100, REASON_NOT_TUNNEL);
    submit(c);
    c = tunnel_case("tpid 9100", 0, 0, 0, SRC4, 24'h100, 4, MAC_A, IP4_A, 60, REASON_PASS, 1, 17);
    c = tagged_raw("tpid 9100", c.frame, 16'h9100, 100, REASON_NOT_TUNNEL);
    submit(c);
    c = tunnel_case("second tag", 0, 0, 0, SRC4, 24'h100, 4, MAC_A, IP4_A, 60, REASON_PASS, 1, 17);
    b = c.frame;
    tag_bytes(b, 16'h8100, 200);
    c = tagged_raw("second tag", b, 16'h8100, 100, REASON_NOT_TUNNEL);
    submit(c);
    // The tag is present only when its last byte lies before the FCS.
    for (int n = 13; n <= 21; n++) begin
      b = ethernet(48'h02_00_00_00_00_01, 16'h8100);
      b.push_back(8'h01); b.push_back(8'h23); b.push_back(8'h08); b.push_back(8'h00);
      while (b.size() < n) b.push_back(8'h45);
      while (b.size() > n) void'(b.pop_back());
      c = raw_case($sformatf("tag runt %0d", n), b, REASON_RX_ERROR, 0);
      c.outer_tag = n >= 20; c.outer_vid = 12'h123;
      submit(c);
    end
    c = tunnel_case("tag not ready", 0, 0, 0, SRC4, 24'h100, 4, MAC_A, IP4_A, 60, REASON_NOT_READY, 0, 0);
    c.ready_low = 1; c.vni_valid = 0; c.inner_found = 0; c.source_valid = 0;
    add_tag(c, 100);
    c.outer_tag = 0;
    submit(c);

    // non-tunnel frames keep their tag, bypassed or dropped
    b = ethernet(48'h02_00_00_00_00_01, 16'h0800);
    append(b, ipv4_header(SRC4[31:0], 6, 40));
    repeat (44) b.push_back(8'h44);
    c = tagged_raw("tag tcp not bypassed", b, 16'h8100, 100, REASON_NOT_TUNNEL);
    c.source_valid = 1; c.source = {80'd0, 16'hffff, SRC4[31:0]};
    submit(c);
    c = tagged_raw("tag tcp bypassed", b, 16'h8100, 100, REASON_PASS);
    c.source_valid = 1; c.source = {80'd0, 16'hffff, SRC4[31:0]};
    expect_bypass(c, 1);
    submit(c);

    b = ethernet(48'h02_00_00_00_00_01, 16'h0806);
    repeat (46) b.push_back(8'h21);
    c = tagged_raw("tag arp bypassed", b, 16'h8100, 16'hffff, REASON_PASS);
    expect_bypass(c, 1);
    submit(c);

    // The UDP port of a tagged IPv6 frame is in its sixteenth word, so the
    // bypass replays 64 bytes, the whole capture. Its last byte is received
    // byte 61, so a frame of 64 or 65 bytes ends inside it.
    foreach (udp6_sizes[i]) begin
      int n = udp6_sizes[i];
      b = ethernet(48'h02_00_00_00_00_01, 16'h86dd);
      append(b, ipv6_header(SRC6, 17, 100));
      put16(b, 1000); put16(b, 53); put16(b, 108); put16(b, 0);
      while (b.size() > n - 4) void'(b.pop_back());
      while (b.size() < n - 4) b.push_back(8'h55);
      c = tagged_raw($sformatf("tag udp6 bypassed %0d", n), b, 16'h8100, 100,
                     n >= 66 ? REASON_PASS : REASON_OUTER_HEADER);
      c.source_valid = 1; c.source = SRC6;
      if (n >= 66)
        expect_bypass(c, 1);
      submit(c);
    end

    for (int extra = 0; extra < 2; extra++) begin
      b = ethernet(48'h02_00_00_00_00_01, 16'h0806);
      while (b.size() < 1514 + extra) b.push_back(8'(b.size()));
      c = tagged_raw($sformatf("tag bypass %0d bytes", 1518 + extra), b, 16'h8100, 100, REASON_PASS);
      expect_bypass(c, 1);
      submit(c);
    end

    wait_idle();
  endtask

  // Bypassed frames around the 1,514-byte limit, untagged and tagged. N of
  // 1,513 to 1,516 ends the output before the limit on lanes 0 to 3, with the
  // FCS filling a LAST word of 1 to 4 bytes. N of 1,517 to 1,520 puts the
  // limit word right ahead of a LAST word of 1 to 4 bytes, and up to 1,524
  // a DATA word lies between them.
  task automatic limit_cases();
    frame_case c;
    bytes_t    b;
    for (int tag = 0; tag < 2; tag++)
      for (int n = 1513; n <= 1524; n++) begin
        b = ethernet(48'h02_00_00_00_00_01, 16'h0800);
        append(b, ipv4_header(SRC4[31:0], 6, n - 38 - 4 * tag));
        while (b.size() < n - 4 * tag)
          b.push_back(8'(b.size() * 13 + n));
        if (tag)
          c = tagged_raw($sformatf("limit tag tcp bypassed %0d", n), b, 16'h8100, 100, REASON_PASS);
        else
          c = raw_case($sformatf("limit tcp bypassed %0d", n), b, REASON_PASS);
        c.source_valid = 1; c.source = {80'd0, 16'hffff, SRC4[31:0]};
        expect_bypass(c, 1);
        submit(c);
      end
    wait_idle();
  endtask

  // Fields that end in the FCS: a frame that ends within four bytes after
  // the VNI, or after the binding key, is decided by step 8 alone.
  task automatic fcs_cases();
    frame_case c;
    int        sizes [4] = '{70, 71, 72, 73};

    // The low byte of the VNI is the first FCS byte of a 52-byte runt.
    for (int n = 52; n <= 53; n++) begin
      c = tunnel_case($sformatf("fcs vni4 %0d", n), 0, 0, 0, SRC4, 24'h100, 4, MAC_A, IP4_A, 60,
                      REASON_RX_ERROR, n == 53, n == 53 ? 10'd17 : 10'd0, 0, 0, 0);
      while (c.frame.size() > n) void'(c.frame.pop_back());
      if (n == 52) begin
        c.vni_valid = 0; c.vni = 0; c.inner_found = 0; c.length = n;
        c.capture = capture_of(c.frame, 0, n);
      end else
        c.capture = capture_of(c.frame, 50, n);
      submit(c);
    end

    // The IPv4 header ends at byte 33, so the source is valid from 38 bytes on.
    for (int n = 34; n <= 38; n++) begin
      c = tunnel_case($sformatf("fcs header4 %0d", n), 0, 0, 0, SRC4, 24'h100, 4, MAC_A, IP4_A, 60,
                      REASON_RX_ERROR, 0, 0, 0, 0, 0);
      while (c.frame.size() > n) void'(c.frame.pop_back());
      c.vni_valid = 0; c.vni = 0; c.inner_found = 0; c.length = n;
      c.source_valid = n >= 38;
      if (n < 38)
        c.source = 0;
      c.capture = capture_of(c.frame, 0, n);
      submit(c);
    end

    // IPv6 tunnel frames with a good FCS that end inside the VNI or right after it
    for (int geneve = 0; geneve < 2; geneve++)
      for (int tag = 0; tag < 2; tag++)
        foreach (sizes[i]) begin
          int n = sizes[i] + 4 * tag;
          bit whole = sizes[i] == 73;
          c = tunnel_case($sformatf("fcs vni6 g%0d t%0d %0d", geneve, tag, n), 1, geneve, 0,
                          SRC6, 24'h200, 6, MAC_A, IP6_A, 60,
                          whole ? REASON_OUTER_LENGTH : REASON_OUTER_HEADER, whole,
                          whole ? 10'd18 : 10'd0);
          if (!whole) begin
            c.vni_valid = 0; c.vni = 0; c.inner_found = 0;
          end
          if (tag)
            add_tag(c, 16'h123);
          while (c.frame.size() > n) void'(c.frame.pop_back());
          if (whole)
            c.capture = capture_of(c.frame, 70 + 4 * tag, n);
          else begin
            c.length  = n;
            c.capture = capture_of(c.frame, 0, n);
          end
          submit(c);
        end

    // The binding key ends at inner byte 29, received byte 79, so the frame
    // must hold 84 bytes before it is looked up on the key and cut through.
    for (int n = 80; n <= 85; n++) begin
      c = tunnel_case($sformatf("fcs key4 %0d", n), 0, 0, 0, SRC4, 24'h100, 4, MAC_A, IP4_A, 60,
                      REASON_OUTER_LENGTH, 1, 17, 0, 114 - n);
      c.capture = capture_of(c.frame, 50, n);
      if (n >= 84) begin
        c.delivered = 1;
        c.out_bytes = slice(c.frame, 50, n);
      end
      submit(c);
    end
    wait_idle();
  endtask

  // every end alignment, with trailers and cuts
  task automatic sweep_cases();
    frame_case c;
    bytes_t    b;
    int        option_set [5] = '{0, 1, 2, 3, 63};
    foreach (option_set[o])
      for (int length = 54; length < 62; length++)
        for (int variant = -6; variant <= 4; variant++) begin
          int      trailer = variant > 0 ? variant : 0;
          int      cut     = variant < 0 ? -variant : 0;
          reason_t reason  = variant == 0 ? REASON_PASS : REASON_OUTER_LENGTH;
          c = tunnel_case($sformatf("sweep o%0d L%0d v%0d", option_set[o], length, variant), 1, 1,
                          option_set[o], SRC6, 24'h200, 6, MAC_A, IP6_A, length, reason, 1, 18,
                          trailer, cut);
          c.delivered = 1;
          submit(c);
        end
    for (int n = 60; n < 80; n++) begin
      b = ethernet(48'h02_00_00_00_00_01, 16'h0806);
      while (b.size() < n) b.push_back(8'(b.size()));
      c = raw_case($sformatf("sweep bypass %0d", n), b, REASON_PASS);
      expect_bypass(c, 1);
      submit(c);
    end
    foreach (option_set[o])
      for (int length = 54; length < 58; length++)
        for (int variant = -6; variant <= 4; variant++) begin
          int      trailer = variant > 0 ? variant : 0;
          int      cut     = variant < 0 ? -variant : 0;
          reason_t reason  = variant == 0 ? REASON_PASS : REASON_OUTER_LENGTH;
          c = tunnel_case($sformatf("sweep tag o%0d L%0d v%0d", option_set[o], length, variant), 1, 1,
                          option_set[o], SRC6, 24'h200, 6, MAC_A, IP6_A, length, reason, 1, 18,
                          trailer, cut);
          add_tag(c, 16'h0fff & (length * 97 + variant));
          c.delivered = 1;
          submit(c);
        end
    wait_idle();
  endtask

  // late checks, target probes and ARP probes
  localparam logic [127:0] ND_S = 128'hfd00_0000_0000_0000_0000_0000_0010_0001;
  localparam logic [127:0] ND_T = 128'hfd00_0000_0000_0000_0000_0000_0010_0002;
  localparam logic [127:0] ND_U = 128'hfd00_0000_0000_0000_0000_0000_0010_0003;
  localparam logic [127:0] ND_M = 128'hfd00_0000_0000_0000_0000_0000_0010_0004;
  localparam logic [127:0] ND_P = 128'hfd00_0000_0000_0000_0000_0000_0010_0005;

  function automatic bytes_t advert(input logic [127:0] target, input bytes_t options = {});
    return ipv6_inner(MAC_A, ND_S, 58, nd_message(136, target, options));
  endfunction

  task automatic late_cases();
    frame_case c;
    bytes_t    b;
    bytes_t    none;
    bytes_t    own    = lladdr_option(2, MAC_A);
    bytes_t    foreign = lladdr_option(2, MAC_B);

    bind_source(LOOKUP_BIND6, 17, MAC_A, ND_S, 40);
    bind_source(LOOKUP_BIND6, 17, MAC_A, ND_T, 40);
    bind_source(LOOKUP_BIND6, 17, MAC_A, ND_M, 99);
    bind_source(LOOKUP_BIND4, 17, MAC_B, 128'h0a00_00fe, 40);
    parity_target.push_back(ND_P);

    // advertisements and redirects
    submit(nd_case("nd advert", advert(ND_T), REASON_PASS, 136, 1, ND_T, 1));
    submit(nd_case("nd advert unbound target", advert(ND_U), REASON_ND_TARGET, 136, 1, ND_U, 1));
    submit(nd_case("nd advert target of another endpoint", advert(ND_M), REASON_ND_TARGET, 136, 1,
                   ND_M, 1));
    submit(nd_case("nd advert target parity", advert(ND_P), REASON_PARITY, 136, 1, ND_P, 1));
    submit(nd_case("nd advert of its source", advert(ND_S), REASON_PASS, 136, 1, ND_S, 0));
    submit(nd_case("nd advert own option", advert(ND_T, own), REASON_PASS, 136, 1, ND_T, 1));
    submit(nd_case("nd redirect", ipv6_inner(MAC_A, ND_S, 58, nd_message(137, ND_T, none)),
                   REASON_PASS, 137, 1, ND_T, 1));
    submit(nd_case("nd redirect unbound target",
                   ipv6_inner(MAC_A, ND_S, 58, nd_message(137, ND_U, none)),
                   REASON_ND_TARGET, 137, 1, ND_U, 1));

    // The probe is made when rows 1 to 6 fail too, and they win.
    submit(nd_case("nd advert foreign option", advert(ND_U, foreign), REASON_LLADDR, 136, 1, ND_U, 1));

    // solicitations and the unspecified source
    submit(nd_case("nd solicitation", ipv6_inner(MAC_A, ND_S, 58, nd_message(135, ND_U, none)),
                   REASON_PASS, 135, 1, ND_U, 0));
    submit(nd_case("nd solicitation from ::", ipv6_inner(MAC_A, '0, 58, nd_message(135, ND_T, none)),
                   REASON_PASS, 135, 1, ND_T, 1));
    submit(nd_case("nd solicitation from :: unbound",
                   ipv6_inner(MAC_A, '0, 58, nd_message(135, ND_U, none)),
                   REASON_ND_TARGET, 135, 1, ND_U, 1));
    b.delete();
    repeat (20) b.push_back(8'h5b);
    submit(nd_case("udp from ::", ipv6_inner(MAC_A, '0, 17, b), REASON_BINDING_MISS, -1, 0, '0, 0));

    // chain overrun and a first fragment
    b.delete();
    b.push_back(8'd58); b.push_back(8'd5); repeat (6) b.push_back(8'd0);
    append(b, nd_message(136, ND_T, none));
    submit(nd_case("nd chain overrun", ipv6_inner(MAC_A, ND_S, 0, b), REASON_INNER_TYPE, -1, 0,
                   '0, 0));
    b.delete();
    b.push_back(8'd58); b.push_back(8'd0); put16(b, 16'h0001); put16(b, 16'h1234); put16(b, 0);
    append(b, nd_message(136, ND_U, none));
    submit(nd_case("nd first fragment", ipv6_inner(MAC_A, ND_S, 44, b), REASON_INNER_TYPE, 136, 0,
                   '0, 0));

    // Step 8 keeps its reason, and a probe on a target that ends before
    // N - 4 still counts. A target with a byte in the FCS is not read.
    submit(nd_case("nd advert bad fcs", advert(ND_U), REASON_RX_ERROR, 136, 1, ND_U, 1, 0, 0, 0));
    submit(nd_case("nd advert trailer", advert(ND_U), REASON_OUTER_LENGTH, 136, 1, ND_U, 1, 2));
    for (int cut = 1; cut <= 4; cut++)
      submit(nd_case($sformatf("nd advert target with %0d bytes in the FCS", cut), advert(ND_U),
                     REASON_OUTER_LENGTH, 136, 1, ND_U, 0, 0, cut));
    submit(nd_case("nd advert ends in its target", advert(ND_U), REASON_OUTER_LENGTH, 136, 1, ND_U,
                   0, 0, 5));
    submit(nd_case("nd advert target ends at N - 4", advert(ND_U, own), REASON_OUTER_LENGTH, 136,
                   1, ND_U, 1, 0, 8));
    submit(nd_case("nd advert target ends at N - 3", advert(ND_U, own), REASON_OUTER_LENGTH, 136,
                   1, ND_U, 0, 0, 9));
    submit(nd_case("nd advert target ends 4 bytes before N - 4", advert(ND_U, own),
                   REASON_OUTER_LENGTH, 136, 1, ND_U, 1, 0, 4));

    // ARP probes are keyed on their target address
    c = tunnel_case("arp probe", 0, 0, 0, SRC4, 24'h100, 1, MAC_B, '0, 60, REASON_PASS, 1, 17);
    c.key_word = (50 + 41) / 4;
    c.delivered = 1; submit(c);
    c = tunnel_case("arp probe unbound", 0, 0, 0, SRC4, 24'h100, 1, MAC_A, '0, 60,
                    REASON_BINDING_MISS, 1, 17);
    c.key_word = (50 + 41) / 4;
    submit(c);
    c = tunnel_case("arp probe short", 0, 0, 0, SRC4, 24'h100, 1, MAC_B, '0, 60,
                    REASON_OUTER_LENGTH, 1, 17, 0, 28);
    c.key_word = -1;
    submit(c);

    // A slow probe answer, so that the next frame's first lookup is granted
    // before it comes back, and the two answers must not be swapped.
    wait_idle();
    lookup_delay_min  = 60;
    lookup_delay_span = 1;
    submit(nd_case("nd advert slow probe", advert(ND_U), REASON_ND_TARGET, 136, 1, ND_U, 1));
    c = tunnel_case("ends in its inner header", 0, 0, 0, SRC4, 24'h100, 4, MAC_A, IP4_A, 60,
                    REASON_OUTER_LENGTH, 1, 17, 0, 56);
    c.key_word = -1;
    submit(c);
    submit(nd_case("nd advert after a slow probe", advert(ND_T), REASON_PASS, 136, 1, ND_T, 1));
    c = tunnel_case("vxlan4 after a slow probe", 0, 0, 0, SRC4, 24'h100, 4, MAC_A, IP4_A, 60,
                    REASON_PASS, 1, 17);
    c.delivered = 1; submit(c);
    wait_idle();
    lookup_delay_min  = 16;
    lookup_delay_span = 9;
    check(probe_expect.size() == 0, $sformatf("%0d target probes not made", probe_expect.size()));
  endtask

  // back-to-back smallest advertisements with four ports contending
  task automatic advert_run(input int frames);
    frame_case c;
    longint    start;
    int        per_frame_x10;
    rx_gap_percent    = 0;
    out_stall_percent = 0;
    report_stall_pct  = 0;
    grant_wait        = 8;
    response_delay    = 22;
    for (int i = 0; i < frames; i++)
      submit(nd_case("advert rate", advert(ND_T), REASON_PASS, 136, 1, ND_T, 1));
    start = cycle;
    wait_idle();
    per_frame_x10 = int'((last_report_cycle - start) * 10 / frames);
    $display("throughput: %0d smallest advertisements, untagged, %0d.%0d cycles per frame (budget 121.6), grant after 8 and answer 22 cycles later",
             frames, per_frame_x10 / 10, per_frame_x10 % 10);
    check(per_frame_x10 < 1216, "smallest advertisements within 121.6 cycles each");
    check(probe_expect.size() == 0, "every advertisement made its target probe");

    // minimum frames behind the same lookup
    for (int i = 0; i < frames; i++) begin
      c = tunnel_case("rate", 0, 0, 0, SRC4, 24'h100, 4, MAC_A, IP4_A, 60, REASON_PASS, 1, 17);
      c.delivered = 1;
      submit(c);
    end
    start = cycle;
    wait_idle();
    per_frame_x10 = int'((last_report_cycle - start) * 10 / frames);
    $display("throughput: %0d minimum frames, untagged, %0d.%0d cycles per frame (budget 107), grant after 8 and answer 22 cycles later",
             frames, per_frame_x10 / 10, per_frame_x10 % 10);
    check(per_frame_x10 < 1070, "minimum frames within 107 cycles each behind a contended lookup");
    grant_wait = -1;
  endtask

  // back-to-back minimum frames, no stalls
  task automatic throughput_run(input int frames, input bit tag, input int budget);
    frame_case c;
    longint    start;
    int        per_frame_x10;
    rx_gap_percent    = 0;
    out_stall_percent = 0;
    report_stall_pct  = 0;
    lookup_delay_min  = 24;
    lookup_delay_span = 1;
    for (int i = 0; i < frames; i++) begin
      c = tunnel_case("rate", 0, 0, 0, SRC4, 24'h100, 4, MAC_A, IP4_A, 60, REASON_PASS, 1, 17);
      if (tag)
        add_tag(c, 100);
      c.delivered = 1;
      submit(c);
    end
    start = cycle;
    wait_idle();
    per_frame_x10 = int'((last_report_cycle - start) * 10 / frames);
    $display("throughput: %0d minimum frames, %s, %0d.%0d cycles per frame (budget %0d)",
             frames, tag ? "tagged" : "untagged", per_frame_x10 / 10, per_frame_x10 % 10, budget);
    check(per_frame_x10 < 10 * budget,
          $sformatf("minimum %s frames within %0d cycles each", tag ? "tagged" : "untagged", budget));
  endtask

  initial begin
    lookup_response_valid = 0;
    lookup_request_ready  = 0;
    lookup_response_valid_next = 0;
    admit_done            = 0;
    admit_granted         = 0;
    admit_reason          = REASON_PASS;
    repeat (5) @(posedge clk);
    rst = 0;
    repeat (5) @(posedge clk);

    functional_cases();
    tagged_cases();
    limit_cases();
    sweep_cases();
    fcs_cases();
    late_cases();
    key_latency_max     = 0;
    verdict_latency_max = 0;
    throughput_run(100, 0, 107);
    throughput_run(100, 1, 110);
    $display("latency: word with the last key byte taken to request valid %0d cycles",
             key_latency_max);
    $display("latency: verdict pulse to first output word valid %0d cycles, with the admission stub answering in 2",
             verdict_latency_max);
    advert_run(100);

    check(reports_seen > 0, "reports seen");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "parser smoke test failed");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
