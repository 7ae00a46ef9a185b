// ----------------------------------------------------------------------------
// tb_host_queues.sv : host queue smoke testbench
// ----------------------------------------------------------------------------
module tb_host_queues;
  import vtep_pkg::*;

  localparam int RING = 1536;

  logic           clk = 1'b0;
  logic           rst = 1'b1;
  logic [3:0]     host_up = 4'hf;
  admit_request_t admit_request [4];
  logic [3:0]     admit_valid = '0;
  logic [3:0]     admit_done;
  logic [3:0]     admit_granted;
  reason_t        admit_reason  [4];
  stream_word_t   in_word       [4];
  logic [3:0]     in_valid = '0;
  logic [3:0]     in_ready;
  stream_word_t   tx_word       [4];
  logic [3:0]     tx_valid;
  logic [3:0]     tx_ready = '0;
  logic [3:0]     discard;
  logic [10:0]    discard_bytes [4];

  always #5 clk = !clk;

  host_queues dut (.*);

  logic [10:0] free_rows     [4];
  logic [10:0] alloc_address [4];
  logic [3:0]  write_enable;

  for (genvar q = 0; q < 4; q++) begin : g_probe
    assign free_rows[q]     = dut.free_rows[q];
    assign alloc_address[q] = dut.alloc_address[q];
    assign write_enable[q]  = dut.g_queue[q].u_queue.write_enable;
  end

  // ==========================================================================
  // Frames and results
  // ==========================================================================
  class frame_c;
    int       id;
    int       parser;
    int       port;
    int       request;        // admitted length
    byte      data[$];        // bytes streamed
    bit       ok;             // status sent by the parser
    bit       may_drop;       // port taken down while queued
    int       gap;            // idle cycles between words, -1 random
    bit       status_after_tx;
    int       status_delay;
    bit       no_last;
    // results
    bit       admitted;
    bit       granted;
    reason_t  reason;
    bit       status_sent;
    bit       delivered;
    bit       delivered_ok;
    int       sent_bytes;
    bit       discarded;
  endclass

  frame_c frames    [$];
  frame_c expected  [4][$];
  int     passed = 0;
  int     failed = 0;
  int     next_id = 0;
  int     ready_mode [4];     // 0 stalled, 1 always, 2 random
  longint cycle = 0;
  longint first_tx_cycle [4];
  bit     last_pending [4];

  always @(posedge clk) cycle <= cycle + 1;

  // word counts for the rate tests
  longint in_words  [4];
  longint in_first  [4];
  longint in_last   [4];
  longint tx_words  [4];
  longint tx_first  [4];
  longint tx_last   [4];
  longint row_writes [4];

  always @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (in_valid[n] && in_ready[n] && in_word[n].kind != KIND_STATUS) begin
        if (in_words[n] == 0)
          in_first[n] = cycle;
        in_last[n] = cycle;
        in_words[n]++;
      end
      if (tx_valid[n] && tx_ready[n]) begin
        if (tx_words[n] == 0)
          tx_first[n] = cycle;
        tx_last[n] = cycle;
        tx_words[n]++;
      end
      if (write_enable[n])
        row_writes[n]++;
    end
  end

  // discard counts
  int discards      [4];
  int discard_total [4];

  always @(posedge clk) begin
    for (int q = 0; q < 4; q++)
      if (!rst && discard[q]) begin
        discards[q]++;
        discard_total[q] += int'(discard_bytes[q]);
      end
  end

  task automatic check_discards(int q, int frames, int bytes, string phase);
    check(discards[q] == frames && discard_total[q] == bytes,
          $sformatf("%s: queue %0d discarded %0d frames of %0d bytes, expected %0d of %0d",
                    phase, q, discards[q], discard_total[q], frames, bytes));
    discards[q]      = 0;
    discard_total[q] = 0;
  endtask

  task automatic clear_counts();
    for (int n = 0; n < 4; n++) begin
      in_words[n]   = 0;
      tx_words[n]   = 0;
      row_writes[n] = 0;
    end
  endtask

  task automatic check(bit condition, string what);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  function automatic frame_c make_frame(int parser, int port, int length, bit ok);
    frame_c f = new();
    f.id     = next_id++;
    f.parser = parser;
    f.port   = port;
    f.request = length;
    f.ok     = ok;
    f.gap    = -1;
    for (int k = 0; k < length; k++)
      f.data.push_back(byte'($urandom));
    // frame id in bytes 0 to 3
    for (int k = 0; k < 4 && k < length; k++)
      f.data[k] = byte'(f.id >> (8 * k));
    frames.push_back(f);
    return f;
  endfunction

  // ==========================================================================
  // Parser model
  // ==========================================================================
  task automatic send_word(int p, stream_word_t word, int gap);
    int idle = (gap < 0) ? (($urandom % 4 == 0) ? $urandom % 3 : 0) : gap;
    repeat (idle) @(posedge clk);
    in_word[p]  <= word;
    in_valid[p] <= 1'b1;
    @(posedge clk);
    while (!in_ready[p]) @(posedge clk);
    in_valid[p] <= 1'b0;
  endtask

  task automatic send(frame_c f);
    int p = f.parser;
    int words = (f.data.size() + 3) / 4;
    stream_word_t word;

    admit_request[p] <= '{host_port: 2'(f.port), length: 11'(f.request)};
    admit_valid[p]   <= 1'b1;
    @(posedge clk);
    while (!admit_done[p]) @(posedge clk);
    admit_valid[p] <= 1'b0;
    f.admitted = 1'b1;
    f.granted  = admit_granted[p];
    f.reason   = admit_reason[p];
    if (!f.granted)
      return;
    expected[f.port].push_back(f);

    for (int w = 0; w < words; w++) begin
      word.kind       = (w == words - 1 && !f.no_last) ? KIND_LAST : KIND_DATA;
      word.last_bytes = 2'((f.data.size() - 1) % 4);
      for (int k = 0; k < 4; k++)
        word.data[8*k +: 8] = (4*w + k < f.data.size()) ? f.data[4*w + k] : 8'h00;
      send_word(p, word, f.gap);
    end

    if (f.status_after_tx) begin
      while (!f.delivered && f.sent_bytes == 0) @(posedge clk);
    end
    repeat (f.status_delay) @(posedge clk);
    word.kind       = KIND_STATUS;
    word.last_bytes = 2'd0;
    word.data       = 32'(f.ok) << ST_OK;
    send_word(p, word, 0);
    f.status_sent   = 1'b1;
  endtask

  // ==========================================================================
  // Transmit FIFO model
  // ==========================================================================
  byte    received [4][$];
  int     receiving [4];
  bit     in_frame [4];

  always @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      case (ready_mode[q])
        0:       tx_ready[q] <= 1'b0;
        1:       tx_ready[q] <= 1'b1;
        default: tx_ready[q] <= ($urandom % 3) != 0;
      endcase
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      for (int q = 0; q < 4; q++) begin
        // status right behind LAST, valid held
        if (last_pending[q]) begin
          check(tx_valid[q] && tx_word[q].kind == KIND_STATUS,
                $sformatf("queue %0d: status word follows LAST", q));
          last_pending[q] = 1'b0;
        end

        if (tx_valid[q] && tx_word[q].kind == KIND_LAST && in_frame[q]) begin
          if (!frames[receiving[q]].status_sent && !frames[receiving[q]].may_drop) begin
            failed++;
            $display("FAIL %0t: queue %0d offers LAST of frame %0d before its status", $time, q,
                     receiving[q]);
          end
        end

        if (tx_valid[q] && tx_ready[q])
          take_word(q, tx_word[q]);
      end
    end
  end

  task automatic take_word(int q, stream_word_t word);
    int id;
    frame_c f;
    if (first_tx_cycle[q] < 0)
      first_tx_cycle[q] = cycle;
    case (word.kind)
      KIND_DATA, KIND_LAST: begin
        if (!in_frame[q]) begin
          in_frame[q] = 1'b1;
          received[q].delete();
          id = int'(word.data);
          if (id < 0 || id >= frames.size()) begin
            failed++;
            $display("FAIL %0t: queue %0d frame with unknown id %0d", $time, q, id);
            id = 0;
          end
          receiving[q] = id;
        end
        for (int k = 0; k < (word.kind == KIND_LAST ? int'(word.last_bytes) + 1 : 4); k++)
          received[q].push_back(word.data[8*k +: 8]);
        frames[receiving[q]].sent_bytes = received[q].size();
        if (word.kind == KIND_LAST)
          last_pending[q] = 1'b1;
      end
      default: begin
        if (!in_frame[q]) begin
          failed++;
          $display("FAIL %0t: queue %0d status word outside a frame", $time, q);
        end else begin
          finish_frame(q, word.data[ST_OK]);
        end
        in_frame[q] = 1'b0;
      end
    endcase
  endtask

  task automatic finish_frame(int q, bit ok);
    frame_c f = frames[receiving[q]];
    bit     same;

    // frames ahead of this one were discarded, which only a bad frame may be
    while (expected[q].size() != 0 && expected[q][0] != f) begin
      frame_c skipped = expected[q].pop_front();
      skipped.discarded = 1'b1;
      if (skipped.ok && !skipped.may_drop) begin
        failed++;
        $display("FAIL %0t: queue %0d lost good frame %0d", $time, q, skipped.id);
      end
    end
    if (expected[q].size() == 0) begin
      failed++;
      $display("FAIL %0t: queue %0d sent frame %0d not expected there", $time, q, f.id);
      return;
    end
    void'(expected[q].pop_front());

    f.delivered    = 1'b1;
    f.delivered_ok = ok;
    same = received[q].size() == f.data.size();
    for (int k = 0; k < received[q].size() && k < f.data.size(); k++)
      if (received[q][k] != f.data[k])
        same = 1'b0;
    if (ok) begin
      check(same && f.ok, $sformatf("queue %0d frame %0d delivered intact (%0d of %0d bytes)",
                                    q, f.id, received[q].size(), f.data.size()));
    end else
      check(!f.ok || f.may_drop, $sformatf("queue %0d frame %0d ended bad only when bad", q, f.id));
  endtask

  // ==========================================================================
  // Helpers
  // ==========================================================================
  int frames_sent = 0;

  task automatic send_new(int parser, int port, int length);
    frame_c f = make_frame(parser, port, length, 1'b1);
    f.gap = 0;
    send(f);
    frames_sent++;
  endtask

  task automatic wait_idle(int limit);
    int quiet = 0;
    for (int n = 0; n < limit && quiet < 64; n++) begin
      @(posedge clk);
      if (tx_valid == '0 && admit_valid == '0 && in_valid == '0)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  task automatic check_empty(string phase);
    for (int q = 0; q < 4; q++) begin
      for (int n = 0; n < expected[q].size(); n++)
        if (expected[q][n].ok && !expected[q][n].may_drop) begin
          failed++;
          $display("FAIL %s: queue %0d frame %0d never sent", phase, q, expected[q][n].id);
        end
      expected[q].delete();
      check(free_rows[q] == 11'(RING) && !in_frame[q],
            $sformatf("%s: queue %0d ring free again (%0d rows)", phase, q,
                      free_rows[q]));
    end
  endtask

  // ==========================================================================
  // Rate tests
  // ==========================================================================
  task automatic rate_tests();
    longint first;
    longint last;
    int     target;

    // Each parser alone on its own queue must never be held back.
    clear_counts();
    for (int q = 0; q < 4; q++) ready_mode[q] = 1;
    target = frames_sent + 4;
    fork
      for (int p = 0; p < 4; p++) begin
        automatic int pp = p;
        fork
          send_new(pp, pp, 1514);
        join_none
      end
    join
    wait (frames_sent == target);
    wait_idle(20000);
    for (int p = 0; p < 4; p++)
      $display("rate: parser %0d alone, %0d words in %0d cycles", p, in_words[p],
               in_last[p] - in_first[p] + 1);
    for (int p = 0; p < 4; p++)
      check(in_words[p] == 379 && in_last[p] - in_first[p] == 378,
            $sformatf("parser %0d alone: 379 words in %0d cycles", p,
                      in_last[p] - in_first[p] + 1));
    check_empty("one parser a queue");

    // Two parsers share one queue, whose write port they fill exactly. Each
    // may lose two cycles to the round-robin phase.
    clear_counts();
    target = frames_sent + 2;
    fork
      for (int p = 0; p < 2; p++) begin
        automatic int pp = p;
        fork
          send_new(pp, 0, 1514);
        join_none
      end
    join
    wait (frames_sent == target);
    wait_idle(20000);
    for (int p = 0; p < 2; p++)
      $display("rate: two parsers on one queue, parser %0d, %0d words in %0d cycles", p,
               in_words[p], in_last[p] - in_first[p] + 1);
    for (int p = 0; p < 2; p++)
      check(in_words[p] == 379 && in_last[p] - in_first[p] <= 380,
            $sformatf("two parsers on one queue: parser %0d, 379 words in %0d cycles", p,
                      in_last[p] - in_first[p] + 1));
    check_empty("two parsers a queue");

    // Four parsers on one queue: a row is written in every cycle.
    clear_counts();
    ready_mode[2] = 0;
    target = frames_sent + 4;
    fork
      for (int p = 0; p < 4; p++) begin
        automatic int pp = p;
        fork
          send_new(pp, 2, 1512);
        join_none
      end
    join
    wait (frames_sent == target);
    repeat (20) @(posedge clk);
    begin
      first = in_first[0];
      last  = in_last[0];
      for (int p = 1; p < 4; p++) begin
        first = (in_first[p] < first) ? in_first[p] : first;
        last  = (in_last[p] > last) ? in_last[p] : last;
      end
      $display("rate: four parsers on one queue, %0d rows written, input over %0d cycles",
               row_writes[2], last - first + 1);
      check(row_writes[2] == 4 * 189 && last - first <= 4 * 189 + 4,
            $sformatf("four parsers on one queue: %0d rows written, input over %0d cycles",
                      row_writes[2], last - first + 1));
    end

    // The four stored frames leave at one word a cycle, each within five
    // idle cycles of the one before.
    ready_mode[2] = 1;
    wait_idle(20000);
    $display("rate: stored frames out, %0d words in %0d cycles", tx_words[2],
             tx_last[2] - tx_first[2] + 1);
    check(tx_words[2] == 4 * 379 && tx_last[2] - tx_first[2] + 1 <= 4 * 379 + 3 * 5,
          $sformatf("stored frames out: %0d words in %0d cycles", tx_words[2],
                    tx_last[2] - tx_first[2] + 1));
    check_empty("four parsers a queue");
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  frame_c a, b, c, d;
  frame_c fill [$];
  int     lengths [$];
  longint write_cycle, in_cycle;

  initial begin
    for (int q = 0; q < 4; q++) begin
      ready_mode[q]     = 1;
      first_tx_cycle[q] = -1;
      in_frame[q]       = 1'b0;
      last_pending[q]   = 1'b0;
      discards[q]       = 0;
      discard_total[q]  = 0;
    end
    for (int p = 0; p < 4; p++) begin
      admit_request[p] = '0;
      in_word[p]       = '0;
    end
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    // ------------------------------------------------------------------------
    // Admission, refusal and the exact room limit
    // ------------------------------------------------------------------------
    host_up[2] <= 1'b0;
    repeat (4) @(posedge clk);
    a = make_frame(0, 2, 200, 1'b1);
    send(a);
    check(!a.granted && a.reason == REASON_HOST_DOWN, "port down refused with HOST_DOWN");
    host_up[2] <= 1'b1;

    ready_mode[0] = 0;
    for (int n = 0; n < 8; n++) begin
      fill.push_back(make_frame(n % 4, 0, 1514, 1'b1));
      send(fill[n]);
      check(fill[n].granted, $sformatf("1,514-byte frame %0d admitted", n));
    end
    a = make_frame(1, 0, 1514, 1'b1);
    send(a);
    check(!a.granted && a.reason == REASON_QUEUE_FULL, "ninth 1,514-byte frame refused, QUEUE_FULL");
    a = make_frame(2, 0, 104, 1'b1);                  // 13 rows, 3 left
    send(a);
    check(a.granted, "104-byte frame fits the remaining 16 rows");
    a = make_frame(3, 0, 25, 1'b1);
    send(a);
    check(!a.granted && a.reason == REASON_QUEUE_FULL, "25-byte frame refused with 3 rows free");
    a = make_frame(3, 0, 24, 1'b1);
    send(a);
    check(a.granted, "24-byte frame admitted into the last 3 rows");
    a = make_frame(0, 0, 8, 1'b1);
    send(a);
    check(!a.granted && a.reason == REASON_QUEUE_FULL, "8-byte frame refused on a full ring");
    ready_mode[0] = 2;
    wait_idle(20000);
    check_empty("admission");

    // ------------------------------------------------------------------------
    // Four parsers into one queue at once, odd and even word counts
    // ------------------------------------------------------------------------
    fork
      for (int p = 0; p < 4; p++) begin
        automatic int pp = p;
        fork
          for (int n = 0; n < 24; n++) begin
            automatic int length = (n < 16) ? 4 + 4 * n + (pp % 4) : 60 + $urandom % 1455;
            automatic frame_c f = make_frame(pp, 1, length, 1'b1);
            f.gap = 4;
            send(f);
            if (!f.granted) begin
              failed++;
              $display("FAIL: four parsers, frame %0d refused", f.id);
            end
          end
        join_none
      end
      ready_mode[1] = 1;
    join
    wait fork;
    wait_idle(100000);
    check_empty("four parsers");

    // ------------------------------------------------------------------------
    // Ring wrap-around, all four queues, random sizes
    // ------------------------------------------------------------------------
    for (int q = 0; q < 4; q++) ready_mode[q] = 2;
    fork
      for (int p = 0; p < 4; p++) begin
        automatic int pp = p;
        fork
          for (int n = 0; n < 40; n++) begin
            automatic frame_c f = make_frame(pp, $urandom % 4, 4 + $urandom % 1511, 1'b1);
            send(f);
            if (!f.granted)
              f.ok = 1'b0;    // refused for room, not expected anywhere
          end
        join_none
      end
    join
    wait fork;
    wait_idle(200000);
    for (int q = 0; q < 4; q++)
      $display("queue %0d: ring pointer at row %0d after wrap test", q,
               alloc_address[q]);
    check_empty("wrap-around");

    // ------------------------------------------------------------------------
    // Cut-through start before the end of the frame
    // ------------------------------------------------------------------------
    ready_mode[3]     = 1;
    first_tx_cycle[3] = -1;
    a = make_frame(2, 3, 1514, 1'b1);
    a.gap = 3;                                        // about line rate
    fork
      send(a);
      begin
        wait (in_valid[2] && in_ready[2]);
        in_cycle = cycle;
        wait (write_enable[3]);
        write_cycle = cycle;
      end
    join
    check(first_tx_cycle[3] > 0 && first_tx_cycle[3] < write_cycle + 200,
          "cut-through: first word out long before the last word in");
    $display("cut-through: first written row to first offered word: %0d cycles, first accepted input word to first offered word: %0d cycles",
             first_tx_cycle[3] - write_cycle, first_tx_cycle[3] - in_cycle);
    wait_idle(20000);
    check(a.delivered && a.delivered_ok, "cut-through frame delivered");

    // the same with words back to back
    first_tx_cycle[3] = -1;
    a = make_frame(2, 3, 1514, 1'b1);
    a.gap = 0;
    fork
      send(a);
      begin
        wait (in_valid[2] && in_ready[2]);
        in_cycle = cycle;
        wait (write_enable[3]);
        write_cycle = cycle;
      end
    join
    $display("cut-through, back-to-back words: first written row to first offered word: %0d cycles, first accepted input word to first offered word: %0d cycles",
             first_tx_cycle[3] - write_cycle, first_tx_cycle[3] - in_cycle);
    wait_idle(20000);
    check(a.delivered && a.delivered_ok, "back-to-back cut-through frame delivered");
    check_empty("cut-through");

    rate_tests();

    // ------------------------------------------------------------------------
    // Bad status before and after the start
    // ------------------------------------------------------------------------
    ready_mode[1] = 0;
    a = make_frame(0, 1, 300, 1'b1);                  // head, stalled on tx
    b = make_frame(1, 1, 200, 1'b0);                  // bad before its start
    c = make_frame(2, 1, 400, 1'b0);                  // bad after its start
    c.gap = 4;
    c.status_after_tx = 1'b1;
    c.status_delay = 40;
    send(a);
    send(b);
    repeat (50) @(posedge clk);
    ready_mode[1] = 1;
    send(c);
    wait_idle(20000);
    check(a.delivered && a.delivered_ok, "good frame ahead of a bad one delivered");
    check(!b.delivered && b.sent_bytes == 0, "bad frame not started is discarded, no word sent");
    check(c.delivered && !c.delivered_ok, "bad frame already started ends with a bad status word");
    check_empty("bad status");
    for (int q = 0; q < 4; q++)
      check_discards(q, 0, 0, "good and bad frames delivered or ended");

    // A frame that runs past its reservation, and one without a LAST word
    a = make_frame(3, 0, 200, 1'b1);
    a.request = 64;
    b = make_frame(3, 0, 100, 1'b1);
    b.no_last = 1'b1;
    a.may_drop = 1'b1;
    b.may_drop = 1'b1;
    send(a);
    send(b);
    wait_idle(20000);
    check(a.delivered && !a.delivered_ok && a.sent_bytes == 64,
          "frame longer than its reservation cut at 64 bytes and ended bad");
    check(b.delivered && !b.delivered_ok, "frame without a LAST word ended bad");
    check_empty("malformed");
    check_discards(0, 0, 0, "malformed");

    // ------------------------------------------------------------------------
    // Host port down with frames queued
    // ------------------------------------------------------------------------
    ready_mode[2] = 0;
    a = make_frame(0, 2, 600, 1'b1);                  // started, stalled
    b = make_frame(1, 2, 300, 1'b1);                  // complete, queued
    c = make_frame(3, 2, 1000, 1'b1);                 // still being written
    c.gap = 6;
    a.may_drop = 1'b1;
    b.may_drop = 1'b1;
    c.may_drop = 1'b1;
    send(a);
    send(b);
    fork
      send(c);
      begin
        repeat (60) @(posedge clk);
        host_up[2] <= 1'b0;
        repeat (4) @(posedge clk);
        ready_mode[2] = 1;
        d = make_frame(2, 2, 100, 1'b1);
        send(d);
        check(!d.granted && d.reason == REASON_HOST_DOWN, "admission refused while the port is down");
      end
    join
    wait_idle(20000);
    check(a.delivered && !a.delivered_ok, "frame in transmission ended with a bad status word");
    check(!b.delivered && b.sent_bytes == 0, "queued frame dropped on port down");
    check(!c.delivered && c.sent_bytes == 0, "frame being written dropped on port down");
    check(free_rows[2] == 11'(RING), "port down: ring freed");
    host_up[2] <= 1'b1;
    repeat (8) @(posedge clk);
    a = make_frame(0, 2, 500, 1'b1);
    send(a);
    wait_idle(20000);
    check(a.delivered && a.delivered_ok, "port back up: frames delivered again");
    check_empty("port down");
    check_discards(2, 3, 600 + 300 + 1000, "port down");

    // ------------------------------------------------------------------------
    // Flush with a bad frame queued, odd lengths
    // ------------------------------------------------------------------------
    ready_mode[3] = 0;
    a = make_frame(0, 3, 203, 1'b1);                  // started, stalled
    b = make_frame(1, 3, 300, 1'b0);                  // bad, queued
    c = make_frame(2, 3, 101, 1'b1);                  // good, queued
    a.may_drop = 1'b1;
    b.may_drop = 1'b1;
    c.may_drop = 1'b1;
    send(a);
    send(b);
    send(c);
    repeat (20) @(posedge clk);
    host_up[3] <= 1'b0;
    repeat (4) @(posedge clk);
    ready_mode[3] = 1;
    wait_idle(20000);
    check(a.delivered && !a.delivered_ok, "flush: frame in transmission ended bad");
    check(!b.delivered && !c.delivered, "flush: queued frames dropped");
    host_up[3] <= 1'b1;
    repeat (8) @(posedge clk);
    check_empty("flush");
    check_discards(3, 2, 203 + 101, "flush, bad frame not counted");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "host_queues smoke test failed");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
