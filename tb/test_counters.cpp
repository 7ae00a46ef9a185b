// ----------------------------------------------------------------------------
// test_counters.cpp : passed frames that do not leave whole
// ----------------------------------------------------------------------------
#include <algorithm>
#include <cstdio>

#include "fixture.h"
#include "scenario.h"
#include "tests.h"

namespace {

constexpr uint32_t kFlushShift  = 16;
constexpr uint32_t kBypassShift = 4;

void merge(TestContext& context, ScenarioRun& run, const std::string& phase) {
  for (const auto& text : run.failures) context.check(false, phase + ": " + text);
  run.failures.clear();
}

// IPv4 frame that no parser takes for a tunnel, length bytes without FCS
Bytes plain_frame(int length, uint8_t fill) {
  Bytes payload(size_t(length - 34), fill);
  return with_fcs(ethernet(0x02AA00000001ULL, 0x02CC00000000ULL | fill, 0x0800,
                           ipv4(0xC0000200u | fill, 0xC0000201u, 6, payload)));
}

void check_delta(TestContext& context, const std::string& what, uint32_t before, uint32_t after,
                 uint32_t expected) {
  uint32_t got = after - before;
  context.check(got == expected, what + " rose by " + std::to_string(got) + ", expected " +
                                     std::to_string(expected));
}

void check_host_deltas(TestContext& context, int port, const Words& before, const Words& after,
                       uint32_t frames, uint32_t errors, uint32_t discarded, uint32_t bytes) {
  std::string name = port_name(port) + " ";
  check_delta(context, name + "TX_FRAMES", before[vtep::kTxFrames], after[vtep::kTxFrames], frames);
  check_delta(context, name + "TX_ERRORS", before[vtep::kTxErrors], after[vtep::kTxErrors], errors);
  check_delta(context, name + "DISCARDED", before[vtep::kDiscarded], after[vtep::kDiscarded],
              discarded);
  check_delta(context, name + "DISCARDED_BYTES", before[vtep::kDiscardedBytes],
              after[vtep::kDiscardedBytes], bytes);
}

// ============================================================================
// Frames lost at a host port
// ============================================================================
struct Fate {
  int      whole = 0;
  int      ended = 0;
  int      missing = 0;
  uint32_t lost_bytes = 0;
};

bool starts_like(const TxFrame& seen, const Bytes& wanted) {
  if (!seen.tx_error || seen.bytes.size() > wanted.size()) return false;
  size_t compared = std::min<size_t>(64, seen.bytes.size() > 5 ? seen.bytes.size() - 5 : 0);
  return std::equal(seen.bytes.begin(), seen.bytes.begin() + long(compared), wanted.begin());
}

// Sorts the counted frames that the model expects at a host port into those
// seen whole, those ended with TX_ER and those missing. The last two leave
// the model through discard_expected, and the ended ones leave the sink, so
// the next sync compares the rest.
Fate settle_host(ScenarioRun& run, Bench& bench, int host, size_t first) {
  auto& frames = bench.sinks[size_t(host)]->frames();
  std::vector<bool> used(frames.size(), false);
  std::vector<size_t> ended_at;
  Fate fate;
  for (int in = 0; in < 4; in++) {
    auto& queue = run.model.expected(in, host);
    std::vector<int> state(queue.size(), 0);
    for (size_t j = 0; j < queue.size(); j++) {
      if (!queue[j].counted || queue[j].tx_error) continue;
      state[j] = 2;
      for (size_t k = first; k < frames.size() && state[j] == 2; k++)
        if (!used[k] && !frames[k].tx_error && frames[k].bytes == queue[j].bytes) {
          used[k] = true;
          state[j] = 0;
        }
      for (size_t k = first; k < frames.size() && state[j] == 2; k++)
        if (!used[k] && starts_like(frames[k], queue[j].bytes)) {
          used[k] = true;
          state[j] = 1;
          ended_at.push_back(k);
        }
    }
    for (size_t j = queue.size(); j-- > 0;) {
      if (!queue[j].counted || queue[j].tx_error) continue;
      if (state[j] == 0) {
        fate.whole++;
        continue;
      }
      (state[j] == 1 ? fate.ended : fate.missing)++;
      fate.lost_bytes += uint32_t(queue[j].length);
      run.model.discard_expected(in, host, j, state[j] == 1);
    }
  }
  std::sort(ended_at.rbegin(), ended_at.rend());
  for (size_t k : ended_at) frames.erase(frames.begin() + long(k));
  return fate;
}

std::string fate_text(const Fate& fate) {
  return std::to_string(fate.whole) + " whole, " + std::to_string(fate.ended) +
         " ended with TX_ER, " + std::to_string(fate.missing) + " missing, " +
         std::to_string(fate.lost_bytes) + " bytes lost";
}

void wait_in_frame(Bench& bench, int port) {
  if (!bench.sim.run_until([&] { return bench.sinks[size_t(port)]->in_frame(); }, 30 * kUs))
    bench.sim.fail(port_name(port) + " did not start its frame");
}

void drain(Bench& bench) {
  bench.wait_sources_idle(200 * kUs);
  bench.wait_quiet(3 * kUs, 200 * kUs);
  bench.sim.advance(5 * kUs);
}

}  // namespace

// ============================================================================
// Host port flushed with frames queued
// ============================================================================
// host2 sends a 1,500-byte frame while five short frames and a bypassed one
// wait behind it, and its flush bit is set. The leaving frame ends with
// TX_ER, the rest is discarded, and all seven count in DISCARDED with their
// L and 1,514 for the bypassed one. Frames sent while it is flushed are
// HOST_DOWN and BYPASS_DROPPED drops, which DISCARDED leaves out.
TB_TEST(discard_flush_queued) {
  const int host = 6;
  const uint32_t bypass = 1u << (kBypassShift + 2);
  const uint32_t flush = 1u << (kFlushShift + host);
  bench.power_up();
  World world;
  ScenarioRun run(bench);
  EventList setup;
  world.install(setup);
  setup.write(reg::kControl, bypass);
  run.run(setup.events);
  merge(context, run, "setup");

  Words before = port_counters(bench, host);
  size_t first = bench.sinks[host]->frames().size();
  EventList traffic;
  traffic.expect(0, vtep::kPass);
  traffic.net(0, world.frame(2, 1500, -1, 0x21));
  const int lengths[5] = {120, 61, 200, 60, 150};
  uint32_t queued_bytes = 1500 + vtep::kBypassBytes;
  for (int n = 0; n < 5; n++) {
    int port = 1 + n % 3;
    int index = n % 2 ? 6 : 2;
    traffic.expect(port, vtep::kPass);
    traffic.net(port, world.frame(index, lengths[n], -1, uint8_t(0x30 + n)), n < 3 ? 200 : 12);
    queued_bytes += uint32_t(lengths[n]);
  }
  traffic.net(2, plain_frame(300, 0x3A), 12);
  for (const auto& event : traffic.events) run.apply(event);

  wait_in_frame(bench, host);
  bench.sim.advance(7 * kUs);
  context.check(bench.sinks[host]->in_frame(), "long frame no longer on the host2 pins");
  bench.write(reg::kControl, bypass | flush);
  run.model.write_register(reg::kControl, bypass | flush);
  context.check(bench.wait_ports(0xBF, 50 * kUs), "host2 did not go down on its flush bit");

  EventList down;
  down.expect(1, vtep::kHostDown);
  down.net(1, world.frame(2, 90, -1, 0x3B));
  down.net(2, plain_frame(90, 0x3C));
  for (const auto& event : down.events) run.apply(event);
  drain(bench);

  Fate fate = settle_host(run, bench, host, first);
  context.note("flushed queue: " + fate_text(fate));
  context.check(fate.whole == 0 && fate.ended == 1 && fate.missing == 6,
                "host2 flush: " + fate_text(fate) + ", expected 1 ended and 6 missing");
  run.sync();
  merge(context, run, "flushed");
  Words after = port_counters(bench, host);
  check_host_deltas(context, host, before, after, 0, 1, 7, queued_bytes);
  Words net2 = port_counters(bench, 2);
  context.check(net2[vtep::kBypassDropped] == 1, "net2 BYPASS_DROPPED is " +
                                                     std::to_string(net2[vtep::kBypassDropped]));

  bench.write(reg::kControl, bypass);
  run.model.write_register(reg::kControl, bypass);
  context.check(bench.wait_ports(0xFF, 400 * kUs), "host2 not back up after its flush");
  EventList back;
  back.expect(0, vtep::kPass);
  back.net(0, world.frame(6, 80, -1, 0x3D));
  back.net(2, plain_frame(64, 0x3E));
  back.sync();
  for (const auto& event : back.events) run.apply(event);
  merge(context, run, "after the flush");
}

// ============================================================================
// Host port down with frames queued
// ============================================================================
// host0 loses its in-band link during a 1,400-byte frame with six short
// frames queued, four of them below 60 bytes. DISCARDED_BYTES must add each
// frame's L, not its padded length at the pins.
TB_TEST(discard_link_down_queued) {
  const int host = 4;
  bench.power_up();
  World world;
  ScenarioRun run(bench);
  EventList setup;
  world.install(setup);
  run.run(setup.events);
  merge(context, run, "setup");

  Words before = port_counters(bench, host);
  std::array<uint32_t, 3> tenant10 = tenant_counters(bench, 10);
  size_t first = bench.sinks[host]->frames().size();
  EventList traffic;
  traffic.expect(0, vtep::kPass);
  traffic.net(0, world.frame(0, 1400, -1, 0x41));
  const int lengths[6] = {34, 59, 45, 60, 40, 61};
  uint32_t queued_bytes = 1400;
  for (int n = 0; n < 6; n++) {
    int port = 1 + n % 3;
    traffic.expect(port, vtep::kPass);
    traffic.net(port, world.frame(n % 2 ? 4 : 0, lengths[n], -1, uint8_t(0x50 + n)),
                n < 3 ? 200 : 12);
    queued_bytes += uint32_t(lengths[n]);
  }
  for (const auto& event : traffic.events) run.apply(event);

  wait_in_frame(bench, host);
  bench.sim.advance(6 * kUs);
  context.check(bench.sinks[host]->in_frame(), "long frame no longer on the host0 pins");
  bench.sources[host]->set_link(false);
  run.model.set_port_up(host, false);
  context.check(bench.wait_ports(0xEF, 50 * kUs), "host0 did not go down on link status");
  drain(bench);

  Fate fate = settle_host(run, bench, host, first);
  context.note("queue at link loss: " + fate_text(fate));
  context.check(fate.whole == 0 && fate.ended == 1 && fate.missing == 6,
                "host0 link loss: " + fate_text(fate) + ", expected 1 ended and 6 missing");
  run.sync();
  merge(context, run, "link down");
  Words after = port_counters(bench, host);
  check_host_deltas(context, host, before, after, 0, 1, 7, queued_bytes);
  std::array<uint32_t, 3> now = tenant_counters(bench, 10);
  check_delta(context, "tenant 10 passed frames", tenant10[0], now[0], 4);
  check_delta(context, "tenant 10 dropped frames", tenant10[2], now[2], 0);

  bench.sources[host]->set_link(true);
  run.model.set_port_up(host, true);
  context.check(bench.wait_ports(0xFF, 400 * kUs), "host0 not back up");
  EventList back;
  back.expect(3, vtep::kPass);
  back.net(3, world.frame(4, 50, -1, 0x5F));
  back.sync();
  for (const auto& event : back.events) run.apply(event);
  merge(context, run, "after recovery");
}

// ============================================================================
// Host port lost while sending
// ============================================================================
// The receive clock of host3 stops during a delivered frame, and later
// during a bypassed one, with nothing queued. Each ends with TX_ER and
// counts once in DISCARDED, with L and with 1,514 bytes.
TB_TEST(discard_clock_lost_sending) {
  const int host = 7;
  const uint32_t bypass = 1u << (kBypassShift + 3);
  bench.power_up();
  World world;
  ScenarioRun run(bench);
  EventList setup;
  world.install(setup);
  setup.write(reg::kControl, bypass);
  run.run(setup.events);
  merge(context, run, "setup");

  struct Case {
    const char* name;
    int         port;
    Bytes       frame;
    uint32_t    bytes;
  };
  const Case cases[2] = {
      {"delivered", 1, world.frame(3, 1500, -1, 0x71), 1500},
      {"bypassed", 3, plain_frame(1400, 0x72), uint32_t(vtep::kBypassBytes)},
  };
  for (const Case& item : cases) {
    Words before = port_counters(bench, host);
    size_t first = bench.sinks[host]->frames().size();
    EventList traffic;
    traffic.net(item.port, item.frame);
    for (const auto& event : traffic.events) run.apply(event);

    wait_in_frame(bench, host);
    bench.sim.advance(4 * kUs);
    bench.sources[host]->set_clock(ClockMode::kStopped);
    run.model.set_port_up(host, false);
    context.check(bench.wait_ports(0x7F, 50 * kUs), "host3 did not go down without its clock");
    drain(bench);

    Fate fate = settle_host(run, bench, host, first);
    context.note(std::string(item.name) + " frame at clock loss: " + fate_text(fate));
    context.check(fate.whole == 0 && fate.ended == 1 && fate.missing == 0,
                  std::string(item.name) + " frame: " + fate_text(fate) + ", expected 1 ended");
    run.sync();
    merge(context, run, item.name);
    Words after = port_counters(bench, host);
    check_host_deltas(context, host, before, after, 0, 1, 1, item.bytes);

    bench.sources[host]->set_clock(ClockMode::kNormal);
    run.model.set_port_up(host, true);
    context.check(bench.wait_ports(0xFF, 400 * kUs), "host3 not back up with its clock");
  }

  EventList back;
  back.net(1, world.frame(7, 90, -1, 0x73));
  back.net(3, plain_frame(100, 0x74));
  back.sync();
  for (const auto& event : back.events) run.apply(event);
  merge(context, run, "after recovery");
}

// ============================================================================
// Outer FCS failing before transmission
// ============================================================================
// Behind a 1,500-byte frame on host0, a frame with a bad outer FCS and one
// with a trailer are admitted on their verdicts and fail at their ends,
// long before their turn. Both must leave nothing at the pins, count as
// RX_ERROR and OUTER_LENGTH drops of tenant 14 and stay out of DISCARDED.
TB_TEST(outer_fcs_before_start) {
  const int host = 4;
  bench.power_up();
  World world;
  ScenarioRun run(bench);
  EventList setup;
  world.install(setup);
  run.run(setup.events);
  merge(context, run, "setup");

  Words before = port_counters(bench, host);
  std::array<uint32_t, 3> tenant14 = tenant_counters(bench, 14);
  size_t first = bench.sinks[host]->frames().size();
  Bytes bad_fcs = world.frame(4, 200, -1, 0x81);
  bad_fcs.back() ^= 0x5A;
  Bytes good = world.frame(4, 300, -1, 0x82);
  Bytes trailer(good.begin(), good.end() - 4);
  trailer.push_back(0xEE);
  trailer = with_fcs(trailer);

  EventList traffic;
  traffic.expect(0, vtep::kPass);
  traffic.net(0, world.frame(0, 1500, -1, 0x80));
  traffic.expect(1, vtep::kRxError);
  traffic.net(1, bad_fcs, 200);
  traffic.expect(2, vtep::kOuterLength);
  traffic.net(2, trailer, 240);
  traffic.expect(3, vtep::kPass);
  traffic.net(3, world.frame(0, 150, -1, 0x83), 400);
  for (const auto& event : traffic.events) run.apply(event);
  drain(bench);

  const auto& frames = bench.sinks[host]->frames();
  int whole = 0, ended = 0;
  for (size_t k = first; k < frames.size(); k++) (frames[k].tx_error ? ended : whole)++;
  context.check(whole == 2 && ended == 0, "host0 sent " + std::to_string(whole) + " whole and " +
                                              std::to_string(ended) +
                                              " TX_ER frames, expected 2 and 0");
  run.sync();
  merge(context, run, "late failures");
  Words after = port_counters(bench, host);
  check_host_deltas(context, host, before, after, 2, 0, 0, 0);
  std::array<uint32_t, 3> now = tenant_counters(bench, 14);
  check_delta(context, "tenant 14 passed frames", tenant14[0], now[0], 0);
  check_delta(context, "tenant 14 dropped frames", tenant14[2], now[2], 2);
}

// ============================================================================
// Outer FCS failing after transmission began
// ============================================================================
// An idle host1 cuts through a Geneve frame whose outer FCS is bad, then an
// IPv6 inner frame with RX_ER near its end. Each must end with TX_ER, count
// once in TX_ERRORS and as a dropped frame of its tenant, never as passed,
// and stay out of DISCARDED.
TB_TEST(outer_fcs_after_start) {
  const int host = 5;
  bench.power_up();
  World world;
  ScenarioRun run(bench);
  EventList setup;
  world.install(setup);
  run.run(setup.events);
  merge(context, run, "setup");

  struct Case {
    const char* name;
    int         port;
    int         index;
    int         length;
    int         options;
    bool        rx_er;
  };
  const Case cases[2] = {{"bad outer FCS", 0, 1, 1000, 10, false},
                         {"RX_ER near the end", 2, 5, 1200, -1, true}};
  for (const Case& item : cases) {
    int tenant = world.endpoints[size_t(item.index)].tenant;
    Words before = port_counters(bench, host);
    std::array<uint32_t, 3> counts = tenant_counters(bench, tenant);
    size_t first = bench.sinks[host]->frames().size();
    uint8_t fill = uint8_t(0x90 + item.index);
    Bytes frame = world.frame(item.index, item.length, item.options, fill);
    int rx_er = -1;
    if (item.rx_er) rx_er = int(frame.size()) - 20;
    else frame.back() ^= 0x3C;

    EventList traffic;
    traffic.expect(item.port, vtep::kRxError);
    traffic.net(item.port, frame, 12, rx_er);
    for (const auto& event : traffic.events) run.apply(event);
    drain(bench);

    Bytes inner = with_fcs(inner_frame(world.workloads[size_t(item.index)], item.length, fill));
    const auto& frames = bench.sinks[host]->frames();
    int ended = 0, whole = 0;
    for (size_t k = first; k < frames.size(); k++) {
      if (!frames[k].tx_error) {
        whole++;
        continue;
      }
      ended++;
      context.check(starts_like(frames[k], inner),
                    std::string(item.name) + ": TX_ER frame is not the inner frame: " +
                        hex(frames[k].bytes, 40));
    }
    context.check(ended == 1 && whole == 0, std::string(item.name) + ": host1 sent " +
                                                std::to_string(ended) + " TX_ER and " +
                                                std::to_string(whole) + " whole frames");
    run.sync();
    merge(context, run, item.name);
    Words after = port_counters(bench, host);
    check_host_deltas(context, host, before, after, 0, 1, 0, 0);
    std::array<uint32_t, 3> now = tenant_counters(bench, tenant);
    check_delta(context, std::string(item.name) + ": passed frames", counts[0], now[0], 0);
    check_delta(context, std::string(item.name) + ": passed bytes", counts[1], now[1], 0);
    check_delta(context, std::string(item.name) + ": dropped frames", counts[2], now[2], 1);
  }
}

// ============================================================================
// Bypassed frames that do not leave whole
// ============================================================================
// A 1,600-byte bypassed frame to an idle host2 starts and ends with TX_ER,
// or is discarded. A second one waits behind two 1,500-byte frames, so its
// end is known before its turn and it must leave nothing. Both count as
// bypassed and in DISCARDED with 1,514 bytes. A short bypassed frame then
// leaves whole.
TB_TEST(discard_bypass_oversize) {
  const int host = 6;
  const uint32_t bypass = 1u << (kBypassShift + 2);
  bench.power_up();
  World world;
  ScenarioRun run(bench);
  EventList setup;
  world.install(setup);
  setup.write(reg::kControl, bypass);
  run.run(setup.events);
  merge(context, run, "setup");

  Words before = port_counters(bench, host);
  Words net_before = port_counters(bench, 2);
  size_t first = bench.sinks[host]->frames().size();
  EventList idle;
  idle.net(2, plain_frame(1600, 0xA1));
  for (const auto& event : idle.events) run.apply(event);
  drain(bench);
  const auto& frames = bench.sinks[host]->frames();
  int idle_ended = 0;
  for (size_t k = first; k < frames.size(); k++) {
    context.check(frames[k].tx_error, "long bypassed frame left host2 without TX_ER");
    idle_ended += frames[k].tx_error;
  }
  context.note(std::string("long bypassed frame to an idle port ") +
               (idle_ended ? "ended with TX_ER" : "discarded"));
  run.sync();
  merge(context, run, "idle port");

  first = frames.size();
  EventList busy;
  busy.expect(0, vtep::kPass);
  busy.net(0, world.frame(2, 1500, -1, 0xA2));
  busy.expect(1, vtep::kPass);
  busy.net(1, world.frame(6, 1500, -1, 0xA3), 100);
  busy.net(2, plain_frame(1600, 0xA4), 400);
  for (const auto& event : busy.events) run.apply(event);
  drain(bench);
  int whole = 0, ended = 0;
  for (size_t k = first; k < frames.size(); k++) (frames[k].tx_error ? ended : whole)++;
  context.check(whole == 2 && ended == 0, "behind two frames, host2 sent " +
                                              std::to_string(whole) + " whole and " +
                                              std::to_string(ended) + " TX_ER frames");
  run.sync();
  merge(context, run, "busy port");

  Words after = port_counters(bench, host);
  Words net_after = port_counters(bench, 2);
  check_host_deltas(context, host, before, after, 2, uint32_t(idle_ended), 2,
                    2 * uint32_t(vtep::kBypassBytes));
  check_delta(context, "net2 BYPASSED", net_before[vtep::kBypassed], net_after[vtep::kBypassed], 2);

  EventList short_one;
  short_one.net(2, plain_frame(80, 0xA5));
  short_one.sync();
  for (const auto& event : short_one.events) run.apply(event);
  merge(context, run, "short bypass");
}

// ============================================================================
// HOST_DOWN and QUEUE_FULL refusals
// ============================================================================
// Frames refused at admission never enter a queue, so DISCARDED must not
// move. host0 is down for tunnel and bypassed frames, then four uplinks and
// a bypass overrun host1. Which frames are refused depends on timing, so
// the pins decide, and every counter must agree with them.
TB_TEST(queue_full_host_down) {
  const uint32_t bypass = 1u << kBypassShift | 1u << (kBypassShift + 1);
  bench.power_up();
  World world;
  ScenarioRun run(bench);
  EventList setup;
  world.install(setup);
  setup.write(reg::kControl, bypass);
  run.run(setup.events);
  merge(context, run, "setup");

  Words host0_before = port_counters(bench, 4);
  EventList down;
  down.link(4, false);
  down.expect(1, vtep::kHostDown);
  down.net(1, world.frame(0, 100, -1, 0xB1));
  down.expect(2, vtep::kHostDown);
  down.net(2, world.frame(4, 700, -1, 0xB2));
  down.net(0, plain_frame(200, 0xB3));
  down.sync();
  down.link(4, true);
  down.sync();
  for (const auto& event : down.events) run.apply(event);
  merge(context, run, "host0 down");
  Words host0_after = port_counters(bench, 4);
  check_host_deltas(context, 4, host0_before, host0_after, 0, 0, 0, 0);

  // the burst runs beside the scenario model, as its outcome is not predicted
  vtep::Model model;
  model.reset();
  for (const auto& event : setup.events) vtep::apply_event(model, event);
  model.write_register(vtep::kRegResultPop, 0);
  Words host1_before = port_counters(bench, 5);
  Words net1_before = port_counters(bench, 1);
  std::array<std::array<uint32_t, 3>, 2> tenants_before = {tenant_counters(bench, 11),
                                                          tenant_counters(bench, 15)};
  size_t first = bench.sinks[5]->frames().size();
  // Bypassed frames are decided at their outer headers, so net1 starts each
  // one 200 byte times late to meet a queue that the others have filled.
  for (int n = 0; n < 6; n++) {
    for (int port = 0; port < 4; port++) {
      Bytes frame = port == 1 ? plain_frame(1000, uint8_t(0xC0 + n))
                              : world.frame(port == 3 ? 5 : 1, 1400 + 10 * n, -1,
                                            uint8_t(0xD0 + 8 * n + port));
      vtep::RxFrame rx;
      rx.bytes = frame;
      model.net_frame(port, rx);
      bench.send(port, frame, port == 1 ? 200 : 12);
    }
  }
  drain(bench);

  // each expected frame is found whole in its pair's order, or was refused
  const auto& frames = bench.sinks[5]->frames();
  std::array<size_t, 4> next{};
  std::array<std::vector<bool>, 4> seen;
  for (int in = 0; in < 4; in++) seen[size_t(in)].assign(model.expected(in, 5).size(), false);
  for (size_t k = first; k < frames.size(); k++) {
    context.check(!frames[k].tx_error, "host1 frame ended with TX_ER in the burst");
    bool found = false;
    for (int in = 0; in < 4 && !found; in++) {
      const auto& queue = model.expected(in, 5);
      for (size_t j = next[size_t(in)]; j < queue.size() && !found; j++)
        if (queue[j].bytes == frames[k].bytes) {
          next[size_t(in)] = j + 1;
          seen[size_t(in)][j] = true;
          found = true;
        }
    }
    context.check(found, "host1 frame out of order or not expected: " + hex(frames[k].bytes, 40));
  }

  std::array<uint32_t, 2> passed{}, passed_bytes{}, refused{};
  uint32_t delivered = 0, bypassed = 0, bypass_refused = 0;
  for (int in = 0; in < 4; in++) {
    const auto& queue = model.expected(in, 5);
    size_t slot = in == 3 ? 1 : 0;
    for (size_t j = 0; j < queue.size(); j++) {
      bool whole = seen[size_t(in)][j];
      delivered += whole;
      if (queue[j].length == vtep::kBypassBytes) {
        (whole ? bypassed : bypass_refused)++;
      } else if (whole) {
        passed[slot]++;
        passed_bytes[slot] += uint32_t(queue[j].length);
      } else {
        refused[slot]++;
      }
    }
  }
  context.note(std::to_string(delivered) + " delivered, " +
               std::to_string(refused[0] + refused[1]) + " QUEUE_FULL, " +
               std::to_string(bypass_refused) + " bypassed frames refused");
  context.check(refused[0] + refused[1] > 0 && bypass_refused > 0,
                "the burst refused no tunnel frame or no bypassed frame at host1");

  Words host1_after = port_counters(bench, 5);
  Words net1_after = port_counters(bench, 1);
  check_host_deltas(context, 5, host1_before, host1_after, delivered, 0, 0, 0);
  check_delta(context, "net1 BYPASSED", net1_before[vtep::kBypassed], net1_after[vtep::kBypassed],
              bypassed);
  check_delta(context, "net1 BYPASS_DROPPED", net1_before[vtep::kBypassDropped],
              net1_after[vtep::kBypassDropped], bypass_refused);
  const int tenants[2] = {11, 15};
  for (int i = 0; i < 2; i++) {
    std::array<uint32_t, 3> now = tenant_counters(bench, tenants[i]);
    std::string name = "tenant " + std::to_string(tenants[i]);
    check_delta(context, name + " passed frames", tenants_before[size_t(i)][0], now[0],
                passed[size_t(i)]);
    check_delta(context, name + " passed bytes", tenants_before[size_t(i)][1], now[1],
                passed_bytes[size_t(i)]);
    check_delta(context, name + " dropped frames", tenants_before[size_t(i)][2], now[2],
                refused[size_t(i)]);
  }

  uint32_t held = bench.read(reg::kLogStatus) & 0x7F;
  uint32_t lost = bench.read(reg::kLogOverflow);
  context.check(held + lost == refused[0] + refused[1],
                "log holds " + std::to_string(held) + " and lost " + std::to_string(lost) +
                    " entries for " + std::to_string(refused[0] + refused[1]) + " refusals");
  for (uint32_t i = 0; i < held; i++) {
    uint32_t reason = (bench.read(reg::kLogEntry0) >> 4) & 15;
    context.check(reason == vtep::kQueueFull,
                  std::string("log reason ") + vtep::reason_name(int(reason)));
    bench.write(reg::kLogPop, 0);
  }
}
