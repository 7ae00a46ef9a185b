// ----------------------------------------------------------------------------
// tb_target_grant.sv : target probe request and grant smoke test
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_target_grant;
  import vtep_pkg::*;

  typedef byte unsigned bytes_t [$];

  localparam int           PORT        = 2;
  localparam int           VERDICT     = 22;
  localparam logic [31:0]  OUTER_IPV4  = 32'hc0a8_0a01;
  localparam logic [127:0] OUTER_KEY   = {80'd0, 16'hffff, OUTER_IPV4};

  // ==========================================================================
  // Frame record
  // ==========================================================================
  class frame_t;
    int           index;
    bit           probe;
    bytes_t       bytes;
    bytes_t       inner;
    lookup_kind_t kind;
    logic [23:0]  vni;
    logic [47:0]  mac;
    logic [127:0] address;
    logic [127:0] target;
    logic [9:0]   tenant;
    logic [9:0]   endpoint;
    logic [1:0]   host_port;
    reason_t      probe_answer = REASON_PASS;
    reason_t      reason       = REASON_PASS;
    longint       main_rise     = -1;
    longint       main_grant    = -1;
    longint       main_response = -1;
    longint       probe_rise    = -1;
    longint       probe_grant   = -1;
    int           probe_offers  = 0;
  endclass

  // ==========================================================================
  // DUT
  // ==========================================================================
  logic             clk = 0;
  logic             rst = 1;
  logic             ready = 1;
  logic             bypass = 0;
  stream_word_t     rx_word = '0;
  logic             rx_valid = 0;
  logic             rx_ready;
  lookup_request_t  lookup_request;
  logic             lookup_request_valid;
  logic             lookup_request_ready = 0;
  lookup_response_t lookup_response = '0;
  logic             lookup_response_valid = 0;
  logic             lookup_response_valid_next = 0;
  admit_request_t   admit_request;
  logic             admit_valid;
  logic             admit_done = 0;
  logic             admit_granted = 1;
  reason_t          admit_reason = REASON_PASS;
  stream_word_t     out_word;
  logic             out_valid;
  logic             out_ready = 1;
  frame_report_t    report;
  logic             report_valid;
  logic             report_ready = 1;
  logic [1:0]       capture_row = 2'd0;
  logic [127:0]     capture_words;

  always #5 clk = ~clk;

  decap_parser #(.PORT(PORT)) dut (.*);

  // ==========================================================================
  // Results
  // ==========================================================================
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition)
      passed++;
    else begin
      failed++;
      if (failed <= 40)
        $display("FAIL %s", what);
    end
  endtask

  // ==========================================================================
  // Frame builders
  // ==========================================================================
  function automatic void put(ref bytes_t b, input logic [127:0] value, input int count);
    for (int i = count - 1; i >= 0; i--)
      b.push_back(value[8*i +: 8]);
  endfunction

  function automatic bytes_t advertisement(input logic [47:0] mac, input logic [127:0] source,
                                           input logic [127:0] target);
    bytes_t b;
    put(b, 48'h33_33_00_00_00_01, 6);
    put(b, mac, 6);
    put(b, 16'h86dd, 2);
    put(b, 32'h6000_0000, 4);
    put(b, 16'd24, 2);
    put(b, 8'd58, 1);
    put(b, 8'd255, 1);
    put(b, source, 16);
    put(b, 128'hff02_0000_0000_0000_0000_0000_0000_0001, 16);
    put(b, 8'd136, 1);
    put(b, 8'd0, 1);
    put(b, 16'h1c2d, 2);
    put(b, 32'h6000_0000, 4);
    put(b, target, 16);
    return b;
  endfunction

  function automatic bytes_t ipv4_inner(input logic [47:0] mac, input logic [31:0] source);
    bytes_t b;
    put(b, 48'h02_00_00_00_00_bb, 6);
    put(b, mac, 6);
    put(b, 16'h0800, 2);
    put(b, 32'h4500_002e, 4);
    put(b, 32'h0000_4000, 4);
    put(b, 32'h4011_0000, 4);
    put(b, source, 4);
    put(b, 32'h0a63_0001, 4);
    while (b.size() < 60)
      b.push_back(8'(b.size() * 5 + 1));
    return b;
  endfunction

  function automatic bytes_t vxlan(input logic [23:0] vni, input bytes_t inner);
    bytes_t b;
    int     sum = 0;
    int     udp_length = 16 + inner.size();
    put(b, 48'h02_00_00_00_00_aa, 6);
    put(b, 48'h02_00_00_00_00_01, 6);
    put(b, 16'h0800, 2);
    put(b, 16'h4500, 2);
    put(b, 16'(20 + udp_length), 2);
    put(b, 32'h0001_4000, 4);
    put(b, 16'h4011, 2);
    put(b, 16'h0000, 2);
    put(b, OUTER_IPV4, 4);
    put(b, 32'h0a00_0001, 4);
    for (int i = 14; i < 34; i += 2)
      sum += {b[i], b[i + 1]};
    while (sum > 16'hffff)
      sum = (sum & 16'hffff) + (sum >> 16);
    b[24] = 8'(~sum >> 8);
    b[25] = 8'(~sum);
    put(b, 16'hc001, 2);
    put(b, 16'd4789, 2);
    put(b, 16'(udp_length), 2);
    put(b, 16'h0000, 2);
    put(b, 32'h0800_0000, 4);
    put(b, {vni, 8'h00}, 4);
    foreach (inner[i])
      b.push_back(inner[i]);
    put(b, 32'h1234_5678, 4);
    return b;
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  frame_t frames [$];
  int     frame_count   = 0;
  int     next_main     = 0;
  int     next_admit    = 0;
  int     next_output   = 0;
  int     next_report   = 0;
  int     output_index  = 0;

  // group counters
  int     requests      = 0;
  int     grants        = 0;
  int     responses     = 0;
  int     probe_offers  = 0;
  int     overlapped    = 0;
  int     held_back     = 0;
  int     delivered_ok  = 0;
  int     delivered_bad = 0;

  // stub settings
  int     main_delay  = 0;
  int     probe_delay = 0;

  function automatic frame_t make_frame(input bit probe, input reason_t answer,
                                       input bit same_vni = 0);
    frame_t f = new;
    int     k = frame_count++;
    f.index     = k;
    f.probe     = probe;
    f.vni       = same_vni ? frames[$].vni : 24'h010000 + 24'(k);
    f.mac       = {16'h02ac, 32'(k)};
    f.tenant    = 10'((k * 37 + 11) % 1024);
    f.endpoint  = 10'((k * 53 + 29) % 1024);
    f.host_port = 2'(k % 4);
    if (probe) begin
      f.kind         = LOOKUP_BIND6;
      f.address      = {96'hfd00_0000_0000_0000_0001_0000, 32'(k)};
      f.target       = {96'hfd00_0000_0000_0000_0002_0000, 32'(k)};
      f.inner        = advertisement(f.mac, f.address, f.target);
      f.probe_answer = answer;
      f.reason       = answer == REASON_PASS   ? REASON_PASS
                     : answer == REASON_PARITY ? REASON_PARITY
                     :                           REASON_ND_TARGET;
    end else begin
      f.kind    = LOOKUP_BIND4;
      f.address = {96'd0, 32'h0a40_0000 + 32'(k)};
      f.inner   = ipv4_inner(f.mac, f.address[31:0]);
    end
    f.bytes = vxlan(f.vni, f.inner);
    return f;
  endfunction

  // ==========================================================================
  // Receive FIFO
  // ==========================================================================
  stream_word_t rx_fifo [$];

  task automatic push_frame(input frame_t f);
    int n = f.bytes.size();
    for (int i = 0; i < n; i += 4) begin
      stream_word_t w = '0;
      w.kind = i + 4 >= n ? KIND_LAST : KIND_DATA;
      if (w.kind == KIND_LAST)
        w.last_bytes = 2'(n - i - 1);
      for (int l = 0; l < 4 && i + l < n; l++)
        w.data[8*l +: 8] = f.bytes[i + l];
      rx_fifo.push_back(w);
    end
    begin
      stream_word_t s = '0;
      s.kind          = KIND_STATUS;
      s.data          = {16'(n), 16'd0};
      s.data[ST_OK]   = 1'b1;
      rx_fifo.push_back(s);
    end
    frames.push_back(f);
  endtask

  // ==========================================================================
  // Lookup stub
  // ==========================================================================
  // Each request is granted a set number of cycles after its offer rises,
  // and answered VERDICT cycles after its grant, in grant order.
  typedef struct {
    longint           due;
    frame_t           owner;
    bit               probe;
    lookup_response_t response;
  } answer_t;

  answer_t         answers [$];
  lookup_request_t offered;
  frame_t          offer_owner;
  bit              offer_probe;
  bit              offer_open   = 0;
  bit              offer_known  = 0;
  bit              last_granted = 0;
  int              offer_age    = 0;
  longint          cycle        = 0;
  bit              took         = 0;

  // new offer
  task automatic offer_rises();
    frame_t f;
    requests++;
    offered     = lookup_request;
    offer_known = 0;
    offer_probe = lookup_request.kind == LOOKUP_TARGET6;
    if (offer_probe) begin
      probe_offers++;
      if (next_main == 0) begin
        check(0, $sformatf("cycle %0d: target probe before any first lookup", cycle));
        return;
      end
      f = frames[next_main - 1];
      f.probe_offers++;
      f.probe_rise = cycle;
      check(f.probe, $sformatf("frame %0d: target probe from a frame that needs none", f.index));
      check(f.probe_offers == 1, $sformatf("frame %0d: target probe offered %0d times",
            f.index, f.probe_offers));
      check(f.main_response >= 0 && cycle > f.main_response,
            $sformatf("frame %0d: probe offered in cycle %0d, first verdict in cycle %0d",
                      f.index, cycle, f.main_response));
      check(lookup_request.tenant == f.tenant && lookup_request.endpoint == f.endpoint,
            $sformatf("frame %0d: probe tenant %0d endpoint %0d, first verdict %0d %0d", f.index,
                      lookup_request.tenant, lookup_request.endpoint, f.tenant, f.endpoint));
      check(lookup_request.mac == f.mac, $sformatf("frame %0d: probe MAC %h, expected %h",
            f.index, lookup_request.mac, f.mac));
      check(lookup_request.address == f.target, $sformatf("frame %0d: probe target %h, expected %h",
            f.index, lookup_request.address, f.target));
    end else begin
      if (next_main >= frames.size()) begin
        check(0, $sformatf("cycle %0d: first lookup without a frame", cycle));
        return;
      end
      f = frames[next_main++];
      f.main_rise = cycle;
      check(lookup_request.kind == f.kind && lookup_request.vni == f.vni
            && lookup_request.source == OUTER_KEY && lookup_request.mac == f.mac
            && lookup_request.address == f.address,
            $sformatf("frame %0d: first lookup kind %0d VNI %h MAC %h address %h", f.index,
                      lookup_request.kind, lookup_request.vni, lookup_request.mac,
                      lookup_request.address));
      if (f.index > 0 && frames[next_main - 2].probe) begin
        frame_t previous = frames[next_main - 2];
        check(previous.probe_grant >= 0 && cycle > previous.probe_grant,
              $sformatf("frame %0d: first lookup offered in cycle %0d, probe of frame %0d granted in cycle %0d",
                        f.index, cycle, previous.index, previous.probe_grant));
        if (previous.probe_grant >= 0 && cycle <= previous.probe_grant + 2)
          held_back++;
      end
    end
    offer_owner = f;
    offer_known = 1;
  endtask

  // grant of the open offer
  task automatic offer_granted();
    answer_t a;
    grants++;
    if (answers.size() != 0)
      overlapped++;
    if (!offer_known) begin
      check(0, $sformatf("cycle %0d: grant of a request without a frame", cycle));
      return;
    end
    a.due   = cycle + VERDICT;
    a.owner = offer_owner;
    a.probe = offer_probe;
    a.response = '0;
    a.response.tenant_valid = 1'b1;
    a.response.tenant       = offer_owner.tenant;
    a.response.endpoint     = offer_owner.endpoint;
    if (offer_probe) begin
      offer_owner.probe_grant = cycle;
      a.response.reason       = offer_owner.probe_answer;
    end else begin
      offer_owner.main_grant  = cycle;
      a.response.reason       = REASON_PASS;
      a.response.host_port    = offer_owner.host_port;
    end
    answers.push_back(a);
  endtask

  // ==========================================================================
  // Admission stub
  // ==========================================================================
  int admit_wait = -1;

  // ==========================================================================
  // Cycle monitor
  // ==========================================================================
  always @(posedge clk) begin
    took = rx_valid && rx_ready;

    if (!rst) begin
      // request handshake
      if (last_granted)
        check(!lookup_request_valid, $sformatf("cycle %0d: offer still valid in the cycle after its grant",
              cycle));
      if (offer_open) begin
        check(lookup_request_valid, $sformatf("cycle %0d: request withdrawn before its grant", cycle));
        if (lookup_request_valid && lookup_request != offered) begin
          string changed;
          changed = "";
          if (lookup_request.kind != offered.kind)         changed = {changed, " kind"};
          if (lookup_request.source != offered.source)     changed = {changed, " source"};
          if (lookup_request.vni != offered.vni)           changed = {changed, " VNI"};
          if (lookup_request.mac != offered.mac)           changed = {changed, " MAC"};
          if (lookup_request.address != offered.address)   changed = {changed, " address"};
          if (lookup_request.tenant != offered.tenant)     changed = {changed, " tenant"};
          if (lookup_request.endpoint != offered.endpoint) changed = {changed, " endpoint"};
          check(0, $sformatf("cycle %0d: kind %0d request changed before its grant, after %0d cycles:%s",
                cycle, offered.kind, offer_age, changed));
          offered = lookup_request;
        end
      end else if (lookup_request_valid)
        offer_rises();
      if (lookup_request_valid && lookup_request_ready)
        offer_granted();
      last_granted = lookup_request_valid && lookup_request_ready;
      offer_open   = lookup_request_valid && !lookup_request_ready;
      offer_age    = offer_open ? offer_age + 1 : 0;

      // responses
      if (lookup_response_valid) begin
        answer_t a;
        a = answers.pop_front();
        responses++;
        if (!a.probe)
          a.owner.main_response = cycle;
      end

      // admission
      if (admit_done)
        admit_wait = -1;
      else if (admit_valid && admit_wait < 0) begin
        admit_wait = 2;
        if (next_admit < frames.size()) begin
          frame_t f;
          f = frames[next_admit++];
          check(admit_request.host_port == f.host_port,
                $sformatf("frame %0d: admitted to host port %0d, its endpoint names %0d", f.index,
                          admit_request.host_port, f.host_port));
        end else
          check(0, $sformatf("cycle %0d: admission without a frame", cycle));
      end else if (admit_wait > 0)
        admit_wait--;

      // output stream
      if (out_valid && out_ready) begin
        if (next_output >= frames.size())
          check(0, $sformatf("cycle %0d: output word without a frame", cycle));
        else begin
          frame_t f;
          f = frames[next_output];
          if (out_word.kind == KIND_STATUS) begin
            bit good;
            good = f.reason == REASON_PASS;
            check(output_index == f.inner.size(), $sformatf("frame %0d: %0d bytes out, expected %0d",
                  f.index, output_index, f.inner.size()));
            check(out_word.data[ST_OK] == good && out_word.data[ST_LATE] == !good,
                  $sformatf("frame %0d: STATUS ok %0d late %0d, probe answered %s", f.index,
                            out_word.data[ST_OK], out_word.data[ST_LATE], f.probe_answer.name()));
            if (out_word.data[ST_OK])
              delivered_ok++;
            else
              delivered_bad++;
            next_output++;
            output_index = 0;
          end else begin
            int count;
            bit same;
            count = out_word.kind == KIND_LAST ? int'(out_word.last_bytes) + 1 : 4;
            same  = 1;
            for (int l = 0; l < count; l++)
              if (output_index + l >= f.inner.size()
                  || out_word.data[8*l +: 8] != f.inner[output_index + l])
                same = 0;
            check(same, $sformatf("frame %0d: output bytes at %0d", f.index, output_index));
            output_index += count;
          end
        end
      end

      // frame report
      if (report_valid && report_ready) begin
        if (next_report >= frames.size())
          check(0, $sformatf("cycle %0d: report without a frame", cycle));
        else begin
          frame_t f;
          bit     late;
          f    = frames[next_report++];
          late = f.reason != REASON_PASS;
          check(report.reason == f.reason, $sformatf("frame %0d: reason %s, expected %s", f.index,
                report.reason.name(), f.reason.name()));
          check(report.tenant_valid && report.tenant == f.tenant && report.endpoint_valid
                && report.endpoint == f.endpoint && report.vni == f.vni,
                $sformatf("frame %0d: report tenant %0d endpoint %0d VNI %h", f.index,
                          report.tenant, report.endpoint, report.vni));
          check(report.late == late && report.target_valid == late
                && report.target == (late ? f.target : 128'd0),
                $sformatf("frame %0d: report late %0d target %0d %h", f.index, report.late,
                          report.target_valid, report.target));
        end
      end
    end

    cycle++;
  end

  // Stimulus changes at the falling edge, away from the parser's sampling.
  always @(negedge clk) begin
    if (took)
      void'(rx_fifo.pop_front());
    took     = 0;
    rx_valid = rx_fifo.size() != 0;
    rx_word  = rx_fifo.size() != 0 ? rx_fifo[0] : '0;

    lookup_request_ready = lookup_request_valid
                        && offer_age == (lookup_request.kind == LOOKUP_TARGET6 ? probe_delay : main_delay);

    lookup_response_valid      = answers.size() != 0 && answers[0].due == cycle;
    lookup_response            = lookup_response_valid ? answers[0].response : '0;
    lookup_response_valid_next = 0;
    foreach (answers[i])
      if (answers[i].due == cycle + 1)
        lookup_response_valid_next = 1;

    admit_done = admit_wait == 0;
  end

  // ==========================================================================
  // Trial groups
  // ==========================================================================
  reason_t answers_cycle [4] = '{REASON_PASS, REASON_BINDING_MISS, REASON_ENDPOINT_MISMATCH,
                                 REASON_PARITY};

  task automatic drain();
    int guard = 0;
    while ((next_report < frames.size() || next_output < frames.size() || answers.size() != 0)
           && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    check(guard < 20000, $sformatf("drained in time (%0d of %0d reports, %0d outputs)", next_report,
          frames.size(), next_output));
    repeat (20) @(posedge clk);
  endtask

  task automatic begin_group();
    requests      = 0;
    grants        = 0;
    responses     = 0;
    probe_offers  = 0;
    overlapped    = 0;
    held_back     = 0;
    delivered_ok  = 0;
    delivered_bad = 0;
  endtask

  task automatic end_group(input string name, input int trials, input int first_frame,
                           input bit held_needed);
    int count = frames.size() - first_frame;
    int probes = 0;
    for (int i = first_frame; i < frames.size(); i++)
      if (frames[i].probe) begin
        probes++;
        check(frames[i].probe_offers == 1 && frames[i].probe_grant >= 0,
              $sformatf("frame %0d: %0d probe offers", i, frames[i].probe_offers));
      end
    check(requests == count + probes && grants == requests && responses == grants,
          $sformatf("%s: %0d requests, %0d grants, %0d responses for %0d frames and %0d probes",
                    name, requests, grants, responses, count, probes));
    check(probe_offers == probes, $sformatf("%s: %0d probe offers for %0d probe frames", name,
          probe_offers, probes));
    check(delivered_ok + delivered_bad == count, $sformatf("%s: %0d STATUS words for %0d frames",
          name, delivered_ok + delivered_bad, count));
    if (held_needed) begin
      check(overlapped != 0, $sformatf("%s: no grant came with a response outstanding", name));
      check(held_back != 0, $sformatf("%s: no first lookup waited for a probe's grant", name));
    end
    $display("%s: %0d trials, %0d frames, %0d probes, %0d requests, %0d grants, %0d responses, %0d grants with a response outstanding, %0d first lookups held back by a probe, %0d good and %0d bad STATUS words",
             name, trials, count, probes, requests, grants, responses, overlapped, held_back,
             delivered_ok, delivered_bad);
  endtask

  // probe frame then a normal frame, all grants after the same delay
  task automatic one_pair_group();
    int first = frames.size();
    int trials = 0;
    begin_group();
    for (int delay = 0; delay <= 12; delay++)
      foreach (answers_cycle[a]) begin
        main_delay  = delay;
        probe_delay = delay;
        push_frame(make_frame(1, answers_cycle[a]));
        push_frame(make_frame(0, REASON_PASS));
        drain();
        trials++;
      end
    end_group("probe then normal frame, grant after 0 to 12", trials, first, 0);
  endtask

  // A slow probe grant holds back the next frame's first lookup, which is
  // then granted while the probe's answer is still on its way. The next
  // frame comes from the same endpoint unless new_vni is set, because the
  // probe's offer shows the VNI register of the frame being parsed.
  task automatic held_probe_group(input bit new_vni);
    int first = frames.size();
    int trials = 0;
    int held [4] = '{40, 48, 56, 64};
    begin_group();
    foreach (held[h])
      for (int delay = 0; delay <= 12; delay++) begin
        main_delay  = delay;
        probe_delay = held[h];
        push_frame(make_frame(1, answers_cycle[(delay + h) % 4]));
        push_frame(make_frame(0, REASON_PASS, !new_vni));
        drain();
        trials++;
      end
    end_group(new_vni ? "probe grant after 40 to 64, first lookup after 0 to 12, next VNI differs"
                      : "probe grant after 40 to 64, first lookup after 0 to 12", trials, first, 1);
  endtask

  // back-to-back pairs without a pause
  task automatic stream_group();
    int first = frames.size();
    int trials = 0;
    begin_group();
    for (int delay = 0; delay <= 12; delay++) begin
      main_delay  = delay;
      probe_delay = delay;
      for (int i = 0; i < 8; i++) begin
        push_frame(make_frame(1, answers_cycle[(i + delay) % 4]));
        push_frame(make_frame(0, REASON_PASS));
      end
      drain();
      trials++;
    end
    end_group("8 pairs back to back, grant after 0 to 12", trials, first, 0);
  endtask

  // consecutive advertisements with every answer order
  task automatic advert_run_group();
    int first = frames.size();
    int trials = 0;
    begin_group();
    for (int delay = 0; delay <= 12; delay += 4) begin
      main_delay  = delay;
      probe_delay = 12 - delay;
      for (int i = 0; i < 8; i++)
        push_frame(make_frame(1, answers_cycle[(i * 3 + delay) % 4]));
      push_frame(make_frame(0, REASON_PASS));
      drain();
      trials++;
    end
    end_group("8 advertisements back to back, then a normal frame", trials, first, 0);
  endtask

  initial begin
    repeat (5) @(posedge clk);
    rst = 0;
    repeat (10) @(posedge clk);

    one_pair_group();
    held_probe_group(0);
    if ($test$plusargs("new_vni"))
      held_probe_group(1);
    stream_group();
    advert_run_group();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "target grant test failed");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
