// ----------------------------------------------------------------------------
// tb_return_path.sv : return path smoke testbench
// ----------------------------------------------------------------------------
module tb_return_path;
  import vtep_pkg::*;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         rst_global = 1'b1;
  logic         net_up = 1'b1;
  stream_word_t rx_word = '0;
  logic         rx_valid = 1'b0;
  logic         rx_ready;
  stream_word_t tx_word;
  logic         tx_valid;
  logic         tx_ready = 1'b0;
  logic         drop;

  always #5 clk = !clk;

  return_path dut (.*);

  // ==========================================================================
  // Frames and results
  // ==========================================================================
  class frame_c;
    int           id;
    stream_word_t words[$];
    int           gap;
    int           status_delay;
    bit           status_in;
    int           accepted;
    bit           dropped;
    bit           delivered;
    longint       first_tx;
    longint       last_tx;
    int           accepted_at_first_tx;
  endclass

  frame_c frames   [$];
  frame_c expected [$];
  int     passed = 0;
  int     failed = 0;
  int     ready_mode = 1;
  int     drops = 0;
  bit     debug = 1'b0;
  bit     flush_host = 1'b0;

  task automatic check(bit condition, string what);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  function automatic frame_c make_frame(int bytes, bit ok);
    frame_c       f = new();
    stream_word_t word;
    int           count = (bytes + 3) / 4;
    f.id  = frames.size();
    f.gap = -1;
    for (int w = 0; w < count; w++) begin
      word.kind       = (w == count - 1) ? KIND_LAST : KIND_DATA;
      word.last_bytes = 2'((bytes - 1) % 4);
      word.data       = (w == 0) ? 32'(f.id) : $urandom;
      f.words.push_back(word);
    end
    word.kind       = KIND_STATUS;
    word.last_bytes = 2'd0;
    word.data       = {16'(bytes), 15'd0, ok};
    f.words.push_back(word);
    frames.push_back(f);
    return f;
  endfunction

  // ==========================================================================
  // Host receive FIFO model
  // ==========================================================================
  task automatic send(frame_c f);
    int drops_at_start = drops;
    expected.push_back(f);
    for (int w = 0; w < f.words.size(); w++) begin
      int idle = (f.gap < 0) ? (($urandom % 2 == 0) ? $urandom % 4 : 0) : f.gap;
      if (w == f.words.size() - 1)
        idle += f.status_delay;
      repeat (idle) @(posedge clk);
      rx_word  <= f.words[w];
      rx_valid <= 1'b1;
      @(posedge clk);
      while (!rx_ready && !flush_host) @(posedge clk);
      rx_valid <= 1'b0;
      if (flush_host)
        return;
      f.accepted++;
      if (w == f.words.size() - 1)
        f.status_in = 1'b1;
    end
    // the drop pulse follows the first word, long before the status word
    f.dropped = drops != drops_at_start;
  endtask

  always @(posedge clk)
    if (drop) begin
      if (debug) $display("%0t drop", $time);
      drops++;
    end

  // ==========================================================================
  // Network transmit FIFO model
  // ==========================================================================
  stream_word_t received [$];
  frame_c       receiving;
  bit           in_frame = 1'b0;
  bit           last_pending = 1'b0;
  longint       cycle = 0;
  logic         port_rst = 1'b1;

  // Raw mode keeps every frame seen, aborted ones included, for the reset
  // tests, whose cut frames have no place in the order check.
  typedef struct {
    stream_word_t words[$];
    bit           aborted;
  } seen_t;

  bit    raw_mode = 1'b0;
  seen_t seen [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    case (ready_mode)
      0:       tx_ready <= 1'b0;
      1:       tx_ready <= 1'b1;
      default: tx_ready <= ($urandom % 4) != 0;
    endcase
  end

  // Like the network port, the model takes the core reset through a
  // register and closes an open frame with an aborted status word.
  always @(posedge clk)
    port_rst <= rst;

  always @(posedge clk) begin
    if (port_rst) begin
      if (in_frame) begin
        stream_word_t abort;
        abort.kind       = KIND_STATUS;
        abort.last_bytes = 2'd0;
        abort.data       = 32'(1) << ST_ABORTED;
        received.push_back(abort);
        in_frame     = 1'b0;
        last_pending = 1'b0;
        if (raw_mode)
          keep_seen(1'b1);
      end
    end else begin
      if (last_pending) begin
        check(tx_valid && tx_word.kind == KIND_STATUS, "status word right behind LAST");
        last_pending = 1'b0;
      end
      if (tx_valid && !in_frame) begin
        int id = int'(tx_word.data);
        if (id >= 0 && id < frames.size() && frames[id].first_tx == 0) begin
          frames[id].first_tx             = cycle;
          frames[id].accepted_at_first_tx = frames[id].accepted;
        end
      end
      if (tx_valid && tx_word.kind == KIND_LAST && in_frame) begin
        if (!receiving.status_in) begin
          failed++;
          $display("FAIL %0t: LAST offered before its status word was received", $time);
        end
      end
      if (tx_valid && tx_ready)
        take_word(tx_word);
    end
  end

  task automatic take_word(stream_word_t word);
    if (!in_frame) begin
      int id = int'(word.data);
      in_frame = 1'b1;
      received.delete();
      receiving = frames[(id >= 0 && id < frames.size()) ? id : 0];
    end
    received.push_back(word);
    if (word.kind == KIND_LAST)
      last_pending = 1'b1;
    if (word.kind == KIND_STATUS) begin
      in_frame = 1'b0;
      receiving.last_tx = cycle;
      if (raw_mode)
        keep_seen(1'b0);
      else
        finish_frame();
    end
  endtask

  function automatic void keep_seen(bit aborted);
    seen_t s;
    s.words   = received;
    s.aborted = aborted;
    seen.push_back(s);
  endfunction

  task automatic finish_frame();
    bit same;
    while (expected.size() != 0 && expected[0] != receiving) begin
      frame_c skipped = expected.pop_front();
      if (!skipped.dropped) begin
        failed++;
        $display("FAIL %0t: frame %0d lost without a drop", $time, skipped.id);
      end
    end
    if (expected.size() == 0) begin
      failed++;
      $display("FAIL %0t: frame %0d sent out of order", $time, receiving.id);
      return;
    end
    void'(expected.pop_front());
    receiving.delivered = 1'b1;
    if (debug) $display("%0t received frame %0d, %0d words", $time, receiving.id, received.size());
    same = received.size() == receiving.words.size();
    for (int w = 0; w < received.size() && w < receiving.words.size(); w++)
      if (received[w] != receiving.words[w])
        same = 1'b0;
    check(same && !receiving.dropped,
          $sformatf("frame %0d passed word for word (%0d words)", receiving.id, received.size()));
  endtask

  task automatic wait_idle();
    int quiet = 0;
    while (quiet < 64) begin
      @(posedge clk);
      quiet = (tx_valid || rx_valid) ? 0 : quiet + 1;
    end
  endtask

  task automatic check_empty(string phase);
    for (int n = 0; n < expected.size(); n++)
      if (!expected[n].dropped) begin
        failed++;
        $display("FAIL %s: frame %0d never sent", phase, expected[n].id);
      end
    expected.delete();
    check(dut.used == '0 && dut.held == '0 && dut.complete == '0 && !in_frame,
          $sformatf("%s: buffer empty again", phase));
  endtask

  // ==========================================================================
  // Resets in mid-frame
  // ==========================================================================
  // The host stream keeps its words through a core reset, so the sender
  // carries on afterwards. A global reset flushes it.
  task automatic reset_during(frame_c cut, int words_in, bit global);
    fork
      send(cut);
    join_none
    while (cut.accepted < words_in) @(posedge clk);
    rst <= 1'b1;
    if (global) begin
      rst_global <= 1'b1;
      flush_host = 1'b1;
    end
    repeat (8) @(posedge clk);
    flush_host = 1'b0;
    rst        <= 1'b0;
    rst_global <= 1'b0;
    while (!cut.status_in && !global) @(posedge clk);
    repeat (4) @(posedge clk);
  endtask

  function automatic bit same_words(stream_word_t got[$], stream_word_t want[$], int count);
    if (got.size() < count || want.size() < count)
      return 1'b0;
    for (int w = 0; w < count; w++)
      if (got[w] != want[w])
        return 1'b0;
    return 1'b1;
  endfunction

  // The frame after the cut must pass whole, and the cut frame may appear
  // only as its start ended by the port's abort, never as a frame of its own.
  task automatic check_cut(frame_c cut, frame_c next, bit sent_before, string phase);
    bit cut_ended = 1'b0;
    bit next_whole = 1'b0;
    foreach (seen[n]) begin
      int count = seen[n].words.size();
      if (seen[n].aborted && same_words(seen[n].words, cut.words, count - 1))
        cut_ended = 1'b1;
      else if (!seen[n].aborted && count == next.words.size()
               && same_words(seen[n].words, next.words, count))
        next_whole = 1'b1;
      else begin
        failed++;
        $display("FAIL %s: stray %0d-word frame, %s status %h", phase, count,
                 seen[n].aborted ? "aborted" : "its own", seen[n].words[count - 1].data);
      end
    end
    check(cut_ended == sent_before, $sformatf("%s: cut frame %s", phase,
          sent_before ? "ended with an abort" : "never sent"));
    check(next_whole, $sformatf("%s: next frame passed whole", phase));
    seen.delete();
    expected.delete();
    check(dut.used == '0 && dut.held == '0 && dut.complete == '0 && !in_frame,
          $sformatf("%s: buffer empty again", phase));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  frame_c a, b, c, d;
  int     drops_before;

  initial begin
    debug = $test$plusargs("debug");
    repeat (8) @(posedge clk);
    rst        <= 1'b0;
    rst_global <= 1'b0;
    repeat (4) @(posedge clk);

    // pass-through, good and bad frames, random gaps on both sides
    ready_mode = 2;
    for (int n = 0; n < 40; n++)
      send(make_frame(64 + $urandom % 1937, ($urandom % 4) != 0));
    wait_idle();
    check(drops == 0, "no drop under pass-through");
    check_empty("pass-through");

    // threshold start, 64 bytes of a slow frame
    ready_mode = 1;
    a = make_frame(400, 1'b1);
    a.gap = 7;
    send(a);
    wait_idle();
    check(a.delivered && a.accepted_at_first_tx >= 16 && a.accepted_at_first_tx <= 18,
          $sformatf("slow frame starts after 16 words (%0d words in)", a.accepted_at_first_tx));

    // a short frame starts on its status word
    b = make_frame(40, 1'b0);
    b.gap = 7;
    b.status_delay = 30;
    send(b);
    wait_idle();
    check(b.delivered && b.accepted_at_first_tx == b.words.size(),
          "short frame starts once its status word is in");

    // the start rule in the first idle cycle after a frame: 15 words of the
    // next frame held and the status word just sent do not start it
    ready_mode = 0;
    a = make_frame(40, 1'b1);
    a.gap = 0;
    send(a);
    d = make_frame(60, 1'b1);
    d.gap = 0;
    d.status_delay = 40;
    fork
      send(d);
    join_none
    while (d.accepted < d.words.size() - 1) @(posedge clk);
    repeat (4) @(posedge clk);
    ready_mode = 1;
    wait_idle();
    check(a.delivered && d.delivered && d.accepted_at_first_tx == d.words.size(),
          $sformatf("15 words held behind a frame wait for their status word (%0d words in)",
                    d.accepted_at_first_tx));

    // FCS hold, status word 200 cycles behind the LAST word
    c = make_frame(1000, 1'b0);
    c.status_delay = 200;
    send(c);
    wait_idle();
    check(c.delivered, "bad frame with a late status word passed");
    check_empty("threshold");

    // words arriving one a cycle leave one a cycle, without a gap
    a = make_frame(2000, 1'b1);
    a.gap = 0;
    send(a);
    wait_idle();
    check(a.delivered && a.last_tx - a.first_tx == longint'(a.words.size() - 1),
          $sformatf("2,000-byte frame leaves in %0d cycles for %0d words",
                    a.last_tx - a.first_tx + 1, a.words.size()));
    check_empty("one word a cycle");

    // overflow: two 2,000-byte frames fit, the next two are dropped
    ready_mode = 0;
    drops_before = drops;
    for (int n = 0; n < 4; n++)
      send(make_frame(2000, 1'b1));
    repeat (20) @(posedge clk);
    check(drops - drops_before == 2, $sformatf("two frames dropped on a full buffer (%0d)",
                                              drops - drops_before));
    ready_mode = 2;
    wait_idle();
    check(frames[frames.size() - 4].delivered && frames[frames.size() - 3].delivered &&
          !frames[frames.size() - 2].delivered && !frames[frames.size() - 1].delivered,
          "first two frames delivered, dropped ones never sent");
    check_empty("overflow");

    // admission at the limit: 523 words held admit a frame, 524 drop it,
    // with the first word right behind the status word that filled them
    for (int extra = 0; extra < 2; extra++) begin
      int held_words;
      ready_mode   = 0;
      drops_before = drops;
      a = make_frame(2000, 1'b1);
      send(a);
      repeat (20) @(posedge clk);
      held_words = 523 + extra;
      b = make_frame(4 * (held_words - int'(dut.used) - 1), 1'b1);
      b.gap = 0;
      c = make_frame(100, 1'b1);
      c.gap = 0;
      send(b);
      send(c);
      repeat (20) @(posedge clk);
      check(int'(dut.used) == held_words + (extra == 0 ? c.words.size() : 0)
            && drops - drops_before == extra,
            $sformatf("%0d words held before the frame: %0d in the RAM, %0d drops",
                      held_words, dut.used, drops - drops_before));
      ready_mode = 2;
      wait_idle();
      check_empty("room limit");
    end

    // a frame longer than the buffer waits while it is full
    ready_mode = 0;
    a = make_frame(4400, 1'b1);
    a.gap = 0;
    fork
      send(a);
    join_none
    repeat (1200) @(posedge clk);
    check(dut.used == 11'(1024) && !rx_ready && !a.status_in,
          $sformatf("long frame stops at a full buffer (%0d words in the RAM)", dut.used));
    ready_mode = 2;
    wait_idle();
    check(a.delivered, "long frame passed after the wait");
    check_empty("full buffer");

    // network port down
    net_up <= 1'b0;
    repeat (4) @(posedge clk);
    drops_before = drops;
    a = make_frame(100, 1'b1);
    b = make_frame(300, 1'b1);
    send(a);
    send(b);
    wait_idle();
    check(drops - drops_before == 2 && !a.delivered && !b.delivered,
          "frames dropped while the network port is down");
    net_up <= 1'b1;
    repeat (4) @(posedge clk);
    c = make_frame(100, 1'b1);
    send(c);
    wait_idle();
    check(c.delivered, "frames pass again once the port is up");
    check_empty("port down");

    // core reset while the cut frame is on its way out
    raw_mode     = 1'b1;
    ready_mode   = 1;
    drops_before = drops;
    a = make_frame(800, 1'b1);
    a.gap = 3;
    reset_during(a, 60, 1'b0);
    b = make_frame(200, 1'b1);
    send(b);
    wait_idle();
    check_cut(a, b, 1'b1, "reset in transmission");

    // core reset before the cut frame has started
    a = make_frame(400, 1'b1);
    a.gap = 7;
    reset_during(a, 8, 1'b0);
    b = make_frame(120, 1'b0);
    send(b);
    wait_idle();
    check_cut(a, b, 1'b0, "reset before the start");

    // core reset between frames keeps the next frame whole
    a = make_frame(100, 1'b1);
    send(a);
    wait_idle();
    rst <= 1'b1;
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);
    b = make_frame(300, 1'b1);
    send(b);
    wait_idle();
    check(seen.size() == 2 && !seen[0].aborted && !seen[1].aborted
          && same_words(seen[1].words, b.words, b.words.size()),
          "reset between frames: both frames passed");
    seen.delete();
    expected.delete();

    // global reset, which flushes the host stream
    a = make_frame(800, 1'b1);
    a.gap = 3;
    reset_during(a, 60, 1'b1);
    b = make_frame(200, 1'b1);
    send(b);
    wait_idle();
    check_cut(a, b, 1'b1, "global reset");
    check(drops == drops_before, "no drop counted for a cut frame");
    raw_mode = 1'b0;

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "return_path smoke test failed");
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
