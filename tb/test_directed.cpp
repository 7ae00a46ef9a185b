// ----------------------------------------------------------------------------
// test_directed.cpp : register bus, port, reset and latency tests
// ----------------------------------------------------------------------------
#include <algorithm>
#include <cstdio>

#include "fixture.h"
#include "scenario.h"
#include "tests.h"

namespace {

std::string hex32(uint32_t value) {
  char text[16];
  snprintf(text, sizeof text, "%08x", value);
  return text;
}

void merge(TestContext& context, const ScenarioRun& run, const std::string& phase) {
  for (const auto& text : run.failures) context.check(false, phase + ": " + text);
}

// world installed and one frame from every endpoint, compared at a sync
void world_traffic(EventList& list, const World& world, int inner_length) {
  for (size_t i = 0; i < world.endpoints.size(); i++)
    list.net(int(i % 4), world.frame(int(i), inner_length + int(i), -1, uint8_t(i)));
  for (int port = 0; port < 4; port++)
    list.host(port, with_fcs(ethernet(0x02BB00000000ULL | uint64_t(port), 0x0210000000A0ULL,
                                      0x88B5, Bytes(size_t(60 + 7 * port), uint8_t(port)))));
}

vtep::Result model_command(vtep::Model& model, const std::array<uint32_t, 7>& data,
                           uint32_t op_word) {
  vtep::Result result = model.command(data, op_word);
  model.write_register(vtep::kRegResultPop, 0);
  return result;
}

}  // namespace

// ============================================================================
// Register bus
// ============================================================================
TB_TEST(qspi_back_to_back) {
  bench.power_up();
  for (int n = 0; n < 60; n++) {
    Words data;
    for (int i = 0; i < 7; i++) data.push_back(uint32_t(bench.random()));
    bench.qspi.write(reg::kCmdData0, data);
    Words back = bench.read(reg::kCmdData0, 7);
    context.check(back == data, "CMD_DATA read-back " + std::to_string(n));
    uint32_t mask = uint32_t(bench.random()) & 0xF;
    bench.write(reg::kIrqEnable, mask);
    context.check(bench.read(reg::kIrqEnable) == mask, "IRQ_ENABLE read-back");
    context.check(bench.read(reg::kId) == reg::kIdValue, "ID");
  }
  context.note(std::to_string(bench.qspi.transactions()) + " transactions, cs_n high 40 ns");
}

// The command word ends the transaction with cs_n rising right after the
// last rising edge. Each command must give exactly one result.
TB_TEST(qspi_early_cs) {
  bench.power_up();
  vtep::Model model;
  model.reset();
  World world;
  int tag = 1;
  for (uint64_t early : {1000ull, 2000ull, 5000ull}) {
    for (int variant = 0; variant < 4; variant++) {
      const Endpoint& endpoint = world.endpoints[size_t(tag) % world.endpoints.size()];
      vtep::EntryWords entry = endpoint.entry();
      int opcode = variant % 2 == 0 ? vtep::kInsert : vtep::kFind;
      uint32_t op_word = uint32_t(opcode) | uint32_t(tag++) << 16;
      Words words(entry.begin(), entry.end());
      if (variant < 2) {
        words.push_back(op_word);
        bench.qspi.write_raw(reg::kCmdData0, words, 0, early);
      } else {
        bench.qspi.write(reg::kCmdData0, words);
        bench.qspi.write_raw(reg::kCmdOp, {op_word}, 0, early);
      }
      vtep::Result want = model_command(model, entry, op_word);

      uint64_t limit = bench.sim.now() + 100 * kUs;
      while (!(bench.read(reg::kStatus) & reg::kStatusResult) && bench.sim.now() < limit)
        bench.sim.advance(300 * kNs);
      Words result = bench.read(reg::kResult0, 9);
      bench.write(reg::kResultPop, 0);
      for (int i = 0; i < 9; i++)
        context.check(result[i] == want[i], "result word " + std::to_string(i) + " is " +
                                                hex32(result[i]) + ", model " + hex32(want[i]));
      bench.sim.advance(3 * kUs);
      context.check(!(bench.read(reg::kStatus) & reg::kStatusResult),
                    "a second result after one command word (cs_n " +
                        std::to_string(early) + " ps after the edge)");
    }
  }
  context.check(bench.read(reg::kCmdDropped) == 0, "CMD_DROPPED not zero");
}

TB_TEST(qspi_first_edge) {
  bench.power_up();
  bench.qspi.cs_setup = 2 * kNs;
  for (int n = 0; n < 20; n++) {
    context.check(bench.read(reg::kId) == reg::kIdValue, "ID with 2 ns cs_n setup");
    uint32_t value = uint32_t(bench.random());
    bench.write(reg::kCmdData0 + 3, value);
    context.check(bench.read(reg::kCmdData0 + 3) == value, "write with 2 ns cs_n setup");
  }
}

// cs_n rises inside a word while frames run on every port.
TB_TEST(qspi_cs_abort) {
  bench.power_up();
  World world;
  EventList list;
  world.install(list);
  list.sync();
  for (int round = 0; round < 3; round++) world_traffic(list, world, 200 + 300 * round);
  ScenarioRun run(bench);
  size_t split = 0;
  while (list.events[split].kind != vtep::kEventSync) split++;
  for (size_t i = 0; i <= split; i++) run.apply(list.events[i]);
  for (size_t i = split + 1; i < list.events.size(); i++) run.apply(list.events[i]);

  // the frames are now on the wires
  bench.write(reg::kCmdData0, 0x13572468);
  bench.qspi.write_raw(reg::kCmdData0, {}, 5, 0);
  context.check(bench.read(reg::kCmdData0) == 0x13572468, "cut data word was written");
  bench.qspi.write_raw(reg::kCmdData0, {0xAAAA5555}, 3, 0);
  Words back = bench.read(reg::kCmdData0, 2);
  context.check(back[0] == 0xAAAA5555, "whole word before a cut word lost");
  bench.qspi.read_partial(reg::kId, 3);
  context.check(bench.read(reg::kId) == reg::kIdValue, "read after a cut read");
  bench.qspi.write_raw(reg::kCmdOp, {}, 7, 0);
  bench.sim.advance(3 * kUs);
  context.check(!(bench.read(reg::kStatus) & reg::kStatusResult), "cut command word executed");
  context.check(bench.read(reg::kCmdDropped) == 0, "CMD_DROPPED not zero");

  run.sync();
  merge(context, run, "traffic");
}

// ============================================================================
// Port state
// ============================================================================
TB_TEST(ports_up_after_reset) {
  bench.power_up();
  context.check(bench.ports_up() == 0xFF, "not all eight ports up");
  World world;
  EventList list;
  world.install(list);
  world_traffic(list, world, 100);
  ScenarioRun run(bench);
  run.run(list.events);
  merge(context, run, "traffic");
}

// A 25 MHz receive clock from reset keeps its port down. Once the clock is
// corrected the port comes up without a reset.
TB_TEST(port_slow_clock) {
  bench.sources[2]->set_clock(ClockMode::kSlow);
  bench.sources[6]->set_clock(ClockMode::kSlow);
  bench.set_reset(true);
  bench.sim.advance(500 * kNs);
  bench.set_reset(false);
  if (!bench.wait_ready(400 * kUs)) bench.sim.fail("engine not ready after reset");
  bench.wait_ports(0xBB, 200 * kUs);
  uint64_t start = bench.sim.now();
  while (bench.sim.now() < start + 150 * kUs) {
    uint8_t up = bench.ports_up();
    if (up != 0xBB) {
      context.check(false, "ports up " + hex32(up) + " with 25 MHz on net2 and host2");
      break;
    }
    bench.sim.advance(5 * kUs);
  }
  bench.sources[2]->set_clock(ClockMode::kNormal);
  bench.sources[6]->set_clock(ClockMode::kNormal);
  context.check(bench.wait_ports(0xFF, 300 * kUs), "ports not up after the clock was corrected");

  World world;
  EventList list;
  world.install(list);
  world_traffic(list, world, 80);
  ScenarioRun run(bench);
  run.run(list.events);
  merge(context, run, "traffic");
}

// The clocks of net1 and host2 stop inside a frame. Both ports go down,
// their frames are aborted, and they come back without a reset while the
// other ports carry traffic.
TB_TEST(port_clock_stop) {
  bench.power_up();
  World world;
  EventList setup;
  world.install(setup);
  ScenarioRun run(bench);
  run.run(setup.events);

  EventList traffic;
  for (int n = 0; n < 6; n++) {
    traffic.net(0, world.frame(0, 400 + n, -1, uint8_t(n)));
    traffic.net(2, world.frame(1, 300 + n, -1, uint8_t(n)));
    traffic.net(3, world.frame(3, 500 + n, -1, uint8_t(n)));
    traffic.host(0, with_fcs(ethernet(0x02BB00000000ULL, 0x0210000000A0ULL, 0x88B5,
                                      Bytes(size_t(200 + n), uint8_t(n)))));
  }
  for (const auto& event : traffic.events) run.apply(event);

  bench.send(1, world.frame(1, 1400), 40);
  bench.send(6, with_fcs(ethernet(0x02BB00000002ULL, 0x0210000000A2ULL, 0x88B5, Bytes(1400, 7))), 40);
  bench.sim.advance(2 * kUs);
  bench.sources[1]->set_clock(ClockMode::kStopped);
  bench.sources[6]->set_clock(ClockMode::kStopped);
  context.check(bench.wait_ports(0xBD, 100 * kUs), "net1 and host2 did not go down");
  bench.sim.advance(10 * kUs);
  bench.sources[1]->set_clock(ClockMode::kNormal);
  bench.sources[6]->set_clock(ClockMode::kNormal);
  context.check(bench.wait_ports(0xFF, 300 * kUs), "ports not back up without a reset");

  // the model sees both ports go down and up
  for (int port : {1, 6}) {
    run.model.set_port_up(port, false);
    run.model.set_port_up(port, true);
  }

  // the return frame from host2 had started on net2: it must end with TX_ER
  auto& net2 = bench.sinks[2]->frames();
  for (size_t i = 0; i < net2.size(); i++) {
    if (net2[i].bytes.size() > 64 && net2[i].bytes[13] == 0xB5 && net2[i].bytes[14] == 7) {
      context.check(net2[i].tx_error, "aborted return frame on net2 ended without TX_ER");
      net2.erase(net2.begin() + long(i));
      run.counter_adjust[{2, vtep::kTxErrors}] += 1;
      break;
    }
  }
  run.counter_adjust[{1, vtep::kRxOverflow}] += 1;
  run.counter_adjust[{6, vtep::kRxOverflow}] += 1;
  run.tenant_drop_adjust[world.endpoints[1].tenant] += 1;
  run.log_extra[{1, vtep::kRxError}] = 1;
  run.sync();
  merge(context, run, "traffic");

  // both ports carry frames again
  EventList after;
  after.net(1, world.frame(5, 90));
  after.host(2, with_fcs(ethernet(0x02BB00000002ULL, 0x0210000000A2ULL, 0x88B5, Bytes(70, 9))));
  after.sync();
  run.failures.clear();
  for (const auto& event : after.events) run.apply(event);
  merge(context, run, "after recovery");
}

// In-band link down with the clock running on net1, mid-traffic on the
// other ports, then the flush bit of host3, then both restored.
TB_TEST(port_link_down) {
  bench.power_up();
  World world;
  EventList setup;
  world.install(setup);
  ScenarioRun run(bench);
  run.run(setup.events);

  EventList traffic;
  for (int n = 0; n < 5; n++) {
    traffic.net(0, world.frame(0, 300 + n, -1, uint8_t(n)));
    traffic.net(2, world.frame(2, 300 + n, -1, uint8_t(n)));
    traffic.net(3, world.frame(5, 300 + n, -1, uint8_t(n)));
  }
  for (const auto& event : traffic.events) run.apply(event);
  bench.sim.advance(3 * kUs);
  bench.sources[1]->set_link(false);
  run.model.set_port_up(1, false);
  context.check(bench.wait_ports(0xFD, 50 * kUs), "net1 did not go down on link status");
  run.sync();

  // flush of host3 while idle, frames for it are HOST_DOWN
  EventList flush;
  flush.write(reg::kControl, 1u << 23);
  flush.net(0, world.frame(3, 120));
  flush.net(2, world.frame(7, 120));
  flush.net(3, world.frame(0, 120));
  flush.sync();
  flush.write(reg::kControl, 0);
  for (const auto& event : flush.events) run.apply(event);
  bench.sources[1]->set_link(true);
  run.model.set_port_up(1, true);
  context.check(bench.wait_ports(0xFF, 300 * kUs), "ports not back up");
  EventList after;
  after.net(1, world.frame(3, 150));
  after.net(1, world.frame(1, 150));
  after.sync();
  for (const auto& event : after.events) run.apply(event);
  merge(context, run, "traffic");
}

// host1 loses its in-band link while a 1,500-byte inner frame leaves it and
// six short frames wait behind it. The model holds no queue, so the test
// takes those seven frames out of its expectations and checks the pins
// itself. They stay counted as passed for their tenants, and host1 counts
// them in DISCARDED with their L and the leaving one in TX_ERRORS.
TB_TEST(host_link_down_sending) {
  const int host = 5;
  bench.power_up();
  World world;
  ScenarioRun run(bench);
  {
    EventList setup;
    world.install(setup);
    run.run(setup.events);
    merge(context, run, "setup");
    run.failures.clear();
  }
  auto& sink = *bench.sinks[host];
  const size_t seen = sink.frames().size();

  // long frame first, short ones queue behind it
  EventList traffic;
  traffic.expect(0, vtep::kPass);
  traffic.net(0, world.frame(1, 1500, -1, 0x31));
  for (int n = 0; n < 6; n++) {
    int port = 1 + n % 3;
    traffic.expect(port, vtep::kPass);
    int gap = n < 3 ? 200 : 12;
    traffic.net(port, world.frame(n % 2 ? 5 : 1, 200 + 10 * n, -1, uint8_t(0x40 + n)), gap);
  }
  traffic.net(1, world.frame(0, 300, -1, 0x38));
  traffic.net(2, world.frame(2, 300, -1, 0x39));
  for (const auto& event : traffic.events) run.apply(event);

  if (run.model.expected(0, host).empty()) bench.sim.fail("model sends no long frame to host1");
  const vtep::TxFrame leaving = run.model.expected(0, host).front();
  run.model.discard_expected(0, host, 0, true);
  std::vector<Bytes> queued;
  for (int in = 0; in < 4; in++) {
    for (const auto& frame : run.model.expected(in, host)) queued.push_back(frame.bytes);
    while (!run.model.expected(in, host).empty()) run.model.discard_expected(in, host, 0, false);
  }
  context.check(queued.size() == 6, "model queued " + std::to_string(queued.size()) +
                                        " short frames for host1, expected 6");

  // link down 8 us into the long frame, after the short ones have arrived
  if (!bench.sim.run_until([&] { return sink.in_frame(); }, 20 * kUs))
    bench.sim.fail("host1 did not start the long frame");
  uint64_t started = bench.sim.now();
  bench.sim.advance(8 * kUs);
  context.check(sink.in_frame() && sink.frames().size() == seen,
                "long frame no longer on the host1 pins when its link dropped");
  uint64_t down_at = bench.sim.now();
  bench.sources[host]->set_link(false);
  run.model.set_port_up(host, false);
  context.check(bench.wait_ports(uint8_t(0xFF & ~(1 << host)), 50 * kUs),
                "host1 did not go down on link status");

  // frames for host1 while it is down
  EventList down;
  down.expect(1, vtep::kHostDown);
  down.net(1, world.frame(1, 120, -1, 0x51));
  down.expect(2, vtep::kHostDown);
  down.net(2, world.frame(5, 130, -1, 0x52));
  down.expect(3, vtep::kPass);
  down.net(3, world.frame(0, 140, -1, 0x53));
  for (const auto& event : down.events) run.apply(event);
  bench.wait_sources_idle(100 * kUs);
  bench.wait_quiet(3 * kUs, 100 * kUs);

  // host1 pins: the long frame ended with TX_ER, nothing of the queue
  auto& frames = sink.frames();
  int ended = 0;
  for (size_t i = seen; i < frames.size(); i++) {
    const TxFrame& frame = frames[i];
    if (!frame.tx_error) {
      bool was_queued = std::find(queued.begin(), queued.end(), frame.bytes) != queued.end();
      context.check(false, std::string(was_queued ? "queued" : "unexpected") + " " +
                               std::to_string(frame.bytes.size()) +
                               "-byte frame left host1 after its link dropped");
      continue;
    }
    ended++;
    // The bytes in front of the four TX_ER bytes are not specified, so only
    // the start identifies the frame.
    size_t start = std::min<size_t>(64, frame.bytes.size());
    context.check(frame.bytes.size() <= leaving.bytes.size() &&
                      std::equal(frame.bytes.begin(), frame.bytes.begin() + long(start),
                                 leaving.bytes.begin()),
                  "frame ended with TX_ER is not the leaving frame: " + hex(frame.bytes, 40));
    context.check(frame.first_byte_time < down_at,
                  "frame ended with TX_ER started after the link dropped");
    context.note(std::to_string(frame.bytes.size()) + " of " +
                 std::to_string(leaving.bytes.size()) + " bytes sent, started " +
                 std::to_string((down_at - started) / kNs) +
                 " ns before the link dropped, ended " +
                 std::to_string((frame.end_time - down_at) / kNs) + " ns after it");
  }
  context.check(ended == 1,
                "host1 ended " + std::to_string(ended) + " frames with TX_ER, expected 1");
  frames.erase(frames.begin() + long(seen), frames.end());
  run.sync();
  merge(context, run, "link down");
  run.failures.clear();

  // back up: nothing of the old queue leaves, new frames do
  bench.sources[host]->set_link(true);
  run.model.set_port_up(host, true);
  context.check(bench.wait_ports(0xFF, 400 * kUs), "host1 not back up");
  EventList after;
  after.expect(2, vtep::kPass);
  after.net(2, world.frame(1, 160, -1, 0x61));
  after.expect(3, vtep::kPass);
  after.net(3, world.frame(5, 170, -1, 0x62));
  after.expect(0, vtep::kPass);
  after.net(0, world.frame(1, 1500, -1, 0x63));
  after.sync();
  for (const auto& event : after.events) run.apply(event);
  merge(context, run, "after recovery");
}

// ============================================================================
// Resets
// ============================================================================
// The soft reset write is word number parity of all words since the global
// reset. Frames arriving during the table sweep are dropped as NOT_READY,
// and the first read and write after ready must work.
static void soft_reset_test(Bench& bench, TestContext& context, int parity) {
  bench.power_up();
  World world;
  EventList list;
  world.install(list);
  world_traffic(list, world, 100);
  {
    ScenarioRun run(bench);
    run.run(list.events);
    merge(context, run, "before reset");
  }
  if (bench.qspi.words() % 2 != uint64_t(parity)) bench.read(reg::kId);
  uint64_t words_before = bench.qspi.words();

  // frames on the wires when the reset starts, and more right after it
  bench.wait_quiet(3 * kUs, 100 * kUs);
  std::vector<size_t> delivered_before;
  for (int port = 0; port < kPorts; port++)
    delivered_before.push_back(bench.sinks[port]->frames().size());
  for (int port = 0; port < 4; port++) bench.send(port, world.frame(port, 700));
  bench.sim.advance(2 * kUs);
  bench.write(reg::kControl, 1);
  context.note("soft reset written at " + std::to_string(bench.sim.now() / kNs) + " ns");
  for (int port = 0; port < 4; port++) bench.send(port, world.frame(port, 60), 12);

  int discarded = 0;
  bool seen_busy = false;
  uint32_t status = bench.read(reg::kStatus);
  if (!(status & reg::kStatusReady)) {
    seen_busy = true;
    bench.write(reg::kCmdData0 + 1, 0xDEADBEEF);
    uint32_t id = bench.read(reg::kId);
    if (!(bench.read(reg::kStatus) & reg::kStatusReady)) {
      discarded = 1;
      context.check(id == 0, "ID read while not ready is " + hex32(id));
    }
  }
  uint64_t limit = bench.sim.now() + 2000 * kUs;
  while (!(bench.read(reg::kStatus) & reg::kStatusReady) && bench.sim.now() < limit) {}
  context.check(bench.sim.now() < limit, "not ready after the soft reset");

  // first accesses after ready
  bench.write(reg::kCmdData0, 0x600DF00D);
  uint32_t back = bench.read(reg::kCmdData0);
  context.check(back == 0x600DF00D, "first write after ready read back as " + hex32(back));
  context.check(bench.read(reg::kId) == reg::kIdValue, "ID after ready");
  context.check((bench.read(reg::kControl) & 1) == 0, "soft reset bit did not clear");
  if (discarded)
    context.check(bench.read(reg::kDiscarded) == 1, "DISCARDED is not 1");
  context.note(std::string("reset after ") + std::to_string(words_before) + " words, " +
               (seen_busy ? "not-ready window seen" : "not-ready window not seen"));

  // frames of the reset window: not delivered, dropped as NOT_READY or
  // RX_ERROR, and logged with those reasons
  bench.wait_sources_idle(100 * kUs);
  bench.wait_quiet(3 * kUs, 100 * kUs);
  uint32_t not_ready = 0;
  for (int port = 0; port < 4; port++)
    not_ready += bench.read(uint16_t(reg::kPortDrop + 16 * port + vtep::kNotReady));
  context.note(std::to_string(not_ready) + " frames dropped as NOT_READY");
  context.check(not_ready > 0 || !seen_busy, "no NOT_READY drop during the sweep");

  // frames that ended after the sweep meet empty tables
  uint32_t held = bench.read(reg::kLogStatus) & 0x7F;
  for (uint32_t i = 0; i < held; i++) {
    uint32_t reason = (bench.read(reg::kLogEntry0) >> 4) & 15;
    context.check(reason == vtep::kNotReady || reason == vtep::kEndpointMiss ||
                      reason == vtep::kRxError,
                  "log entry with reason " + std::string(vtep::reason_name(int(reason))));
    bench.write(reg::kLogPop, 0);
  }
  for (int port = 4; port < kPorts; port++) {
    const auto& frames = bench.sinks[port]->frames();
    for (size_t i = delivered_before[size_t(port)]; i < frames.size(); i++)
      context.check(frames[i].tx_error,
                    port_name(port) + " delivered a " + std::to_string(frames[i].bytes.size()) +
                        "-byte frame sent across the soft reset, ended at " +
                        std::to_string(frames[i].end_time / kNs) + " ns");
  }

  // Traffic has drained, so the reconciliation can start again here.
  if (Reconciliation* counters = Reconciliation::active()) counters->rebase();

  // tables are empty: frames miss, then the world is installed again
  EventList after;
  after.net(0, world.frame(0, 80));
  after.sync();
  world.install(after);
  world_traffic(after, world, 90);
  ScenarioRun run(bench);
  run.baseline_counters();
  run.run(after.events);
  merge(context, run, "after reset");
  for (const auto& frame : bench.sinks[4]->frames())
    if (!frame.tx_error && !vtep::fcs_good(frame.bytes))
      context.check(false, "host0 frame with a bad FCS and no TX_ER");
}

TB_TEST(soft_reset_odd) { soft_reset_test(bench, context, 1); }
TB_TEST(soft_reset_even) { soft_reset_test(bench, context, 0); }

// A soft reset cuts 1,500-byte host frames on their way out of the network
// ports. Each network port may send the start of its cut frame ended with
// TX_ER and nothing else of it, and the frame sent after the reset arrives
// whole.
TB_TEST(soft_reset_return) {
  bench.power_up();
  std::vector<size_t> before;
  std::vector<Bytes> next;
  for (int port = 0; port < 4; port++) {
    before.push_back(bench.sinks[size_t(port)]->frames().size());
    bench.send(port + 4, with_fcs(ethernet(0x02BB00000000ULL + uint64_t(port), 0x0210000000A0ULL,
                                           0x88B5, Bytes(1500, uint8_t(port)))));
    next.push_back(with_fcs(ethernet(0x02CC00000000ULL + uint64_t(port), 0x0210000000A0ULL,
                                     0x88B5, Bytes(200, uint8_t(0x40 + port)))));
  }
  bench.sim.advance(4 * kUs);
  bench.write(reg::kControl, 1);
  context.note("soft reset written at " + std::to_string(bench.sim.now() / kNs) + " ns");
  context.check(bench.wait_ready(400 * kUs), "not ready after the soft reset");
  bench.wait_sources_idle(100 * kUs);
  for (int port = 0; port < 4; port++) bench.send(port + 4, next[size_t(port)]);
  bench.wait_sources_idle(100 * kUs);
  bench.wait_quiet(3 * kUs, 100 * kUs);

  int aborted = 0;
  for (int port = 0; port < 4; port++) {
    const auto& frames = bench.sinks[size_t(port)]->frames();
    bool next_seen = false;
    for (size_t i = before[size_t(port)]; i < frames.size(); i++) {
      const auto& frame = frames[i];
      if (!frame.tx_error && frame.bytes == next[size_t(port)]) {
        next_seen = true;
      } else if (frame.tx_error && !next_seen) {
        aborted++;
      } else {
        context.check(false, port_name(port) + " sent a " + std::to_string(frame.bytes.size()) +
                                 "-byte frame " + (frame.tx_error ? "with" : "without") +
                                 " TX_ER and " + (vtep::fcs_good(frame.bytes) ? "a good" : "a bad") +
                                 " FCS across the soft reset");
      }
    }
    context.check(next_seen, port_name(port) + " did not send the frame after the reset whole");
  }
  context.note(std::to_string(aborted) + " cut frames ended with TX_ER");
  context.check(aborted > 0, "no frame was cut by the soft reset");
}

// reset_n pulses low in mid-traffic. Every frame cut by the reset must end
// with TX_ER or a good FCS, and the first accesses after the reset work.
TB_TEST(global_reset_traffic) {
  bench.power_up();
  World world;
  EventList list;
  world.install(list);
  {
    ScenarioRun run(bench);
    run.run(list.events);
    merge(context, run, "setup");
  }
  for (int n = 0; n < 4; n++)
    for (int port = 0; port < 4; port++) {
      bench.send(port, world.frame(port + (n % 2) * 4, 500));
      bench.send(port + 4, with_fcs(ethernet(0x02BB00000000ULL, 0x0210000000A0ULL, 0x88B5,
                                             Bytes(500, uint8_t(n)))));
    }
  bench.sim.advance(6 * kUs);
  uint64_t reset_start = bench.sim.now();
  bench.set_reset(true);
  bench.sim.advance(1 * kUs);
  context.check(bench.sim.top().net_phy_rst_n == 0 && bench.sim.top().host_phy_rst_n == 0,
                "PHY resets not asserted during the global reset");
  bench.set_reset(false);
  uint64_t reset_end = bench.sim.now();

  // first access that the engine answers, then a write and read at once
  uint64_t limit = bench.sim.now() + 400 * kUs;
  while (bench.read(reg::kId) != reg::kIdValue && bench.sim.now() < limit) {}
  bench.write(reg::kCmdData0, 0x5EC0DE01);
  uint32_t back = bench.read(reg::kCmdData0);
  context.check(back == 0x5EC0DE01, "first write after reset read back as " + hex32(back));
  context.check(bench.wait_ready(400 * kUs), "not ready after reset");
  context.check(bench.wait_ports(0xFF, 400 * kUs), "ports not up after reset");
  bench.wait_sources_idle(200 * kUs);
  bench.wait_quiet(3 * kUs, 100 * kUs);

  // A frame cut while the PHYs are held in reset never reaches the wire.
  for (auto& sink : bench.sinks) sink->clear_errors(reset_end + 100 * kNs);
  for (int port = 0; port < kPorts; port++)
    for (const auto& frame : bench.sinks[port]->frames()) {
      bool in_reset = frame.end_time >= reset_start && frame.end_time <= reset_end + 100 * kNs;
      if (!frame.tx_error && !vtep::fcs_good(frame.bytes) && !in_reset)
        context.check(false, port_name(port) + " frame with a bad FCS and no TX_ER");
    }

  // everything cleared: a fresh run from an empty table
  EventList after;
  world.install(after);
  world_traffic(after, world, 70);
  ScenarioRun run(bench);
  run.run(after.events);
  merge(context, run, "after reset");
}

// ============================================================================
// Latency
// ============================================================================
// First inner byte at the network RXD pins to the first inner byte after the
// SFD at the host TXD pins, with the host port idle.
TB_TEST(latency) {
  bench.power_up();
  World world;
  EventList list;
  world.install(list);
  ScenarioRun run(bench);
  run.run(list.events);

  struct Case {
    const char* name;
    int index;
    int options;
  };
  const uint64_t limit = 1500 * kNs;
  for (const Case& item : {Case{"VXLAN over IPv4", 2, -1}, Case{"Geneve over IPv6, 252 option bytes", 5, 63}}) {
    uint64_t worst = 0;
    int port = 1 + item.index % 3;
    int host = 4 + world.endpoints[size_t(item.index)].host_port;
    for (int n = 0; n < 3; n++) {
      EventList one;
      one.net(port, world.frame(item.index, 64 + 20 * n, item.options, uint8_t(n)));
      size_t seen = bench.sinks[host]->frames().size();
      size_t sent = bench.sources[port]->sent().size();
      run.apply(one.events[0]);
      run.sync();
      if (bench.sinks[host]->frames().size() <= seen ||
          bench.sources[port]->sent().size() <= sent) {
        context.check(false, std::string(item.name) + ": frame not delivered");
        continue;
      }
      uint64_t arrival = bench.sources[port]->sent()[sent].first_byte_time +
                         uint64_t(inner_offset(world.endpoints[size_t(item.index)], item.options)) *
                             bench.period_ps(port);
      uint64_t leave = bench.sinks[host]->frames()[seen].first_byte_time;
      worst = std::max(worst, leave - arrival);
    }
    char text[160];
    snprintf(text, sizeof text, "latency %s: %.1f ns against 1500 ns", item.name,
             double(worst) / 1000.0);
    context.note(text);
    context.check(worst <= limit, text);
  }
  merge(context, run, "latency frames");
}

// ============================================================================
// Scrub
// ============================================================================
// Built with a short scrub interval, so a corrupted slot that no frame reads
// is found, cleared and reported with source 2.
TB_TEST(scrub_repair) {
  bench.power_up();
  World world;
  EventList list;
  world.install(list);
  ScenarioRun run(bench);
  run.run(list.events);

  int32_t location = list.model.locate(vtep::kEndpoint, world.endpoints[3].entry());
  std::array<uint32_t, 7> inject{};
  inject[0] = uint32_t(location) | 1u << 16;
  auto result = bench.command(inject, vtep::kInject | vtep::kEndpoint << 4 | 77u << 16);
  context.check(((result[0] >> 16) & 15) == vtep::kOk, "INJECT_ERROR status");

  uint64_t limit = bench.sim.now() + 1500 * kUs;
  while (bench.read(reg::kParityCount) == 0 && bench.sim.now() < limit) bench.sim.advance(5 * kUs);
  uint32_t count = bench.read(reg::kParityCount);
  uint32_t info = bench.read(reg::kParityInfo);
  context.check(count == 1, "PARITY_COUNT " + std::to_string(count) + " after the scrub");
  int bank = (location >> 13) & 1, row = (location >> 4) & 511;
  uint32_t want = uint32_t(vtep::kEndpoint) | uint32_t(bank) << 2 | uint32_t(row) << 3 | 2u << 12;
  context.check(info == want, "PARITY_INFO " + hex32(info) + ", expected " + hex32(want));
  char text[96];
  snprintf(text, sizeof text, "scrub found the error after %.1f us",
           double(bench.sim.now()) / 1e6);
  context.note(text);

  std::array<uint32_t, 7> find{};
  auto entry = world.endpoints[3].entry();
  for (int i = 0; i < 7; i++) find[i] = entry[i];
  result = bench.command(find, vtep::kFind | vtep::kEndpoint << 4 | 78u << 16);
  context.check(((result[0] >> 16) & 15) == vtep::kNotFound, "scrubbed slot still found");
  result = bench.command(find, vtep::kInsert | vtep::kEndpoint << 4 | 79u << 16);
  context.check(((result[0] >> 16) & 15) == vtep::kOk, "re-insert after the scrub");
}
