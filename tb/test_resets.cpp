// ----------------------------------------------------------------------------
// test_resets.cpp : each reset alone, first access after its release
// ----------------------------------------------------------------------------
#include <algorithm>
#include <cstdio>
#include <memory>

#include "fixture.h"
#include "probe.h"
#include "scenario.h"
#include "tests.h"

namespace {

constexpr uint64_t kCorePeriod = 10 * kNs;
// edge times are kept in femtoseconds and reported in picoseconds
constexpr uint64_t kRounding = 12;

std::string hex32(uint32_t value) {
  char text[16];
  snprintf(text, sizeof text, "%08x", value);
  return text;
}

std::string ns(uint64_t time) {
  char text[32];
  snprintf(text, sizeof text, "%.3f ns", double(time) / 1000.0);
  return text;
}

void merge(TestContext& context, ScenarioRun& run, const std::string& phase) {
  for (const auto& text : run.failures) context.check(false, phase + ": " + text);
  run.failures.clear();
}

Bytes return_frame(int port, int length, uint8_t fill) {
  return with_fcs(ethernet(0x02BB00000000ULL | uint64_t(port), 0x0210000000A0ULL | uint64_t(port),
                           0x88B5, Bytes(size_t(length), fill)));
}

std::string rx_reset(int port) {
  return "g_port[" + std::to_string(port) + "].u_port.rx_port_rst";
}

RxFrame frame_of(const vtep::Event& event) {
  RxFrame frame;
  frame.bytes = event.frame.bytes;
  frame.rx_er_byte = event.frame.rx_er_index;
  frame.gap = 0;
  return frame;
}

// ============================================================================
// First frame after a release
// ============================================================================
// The frame goes into the idle source in the time slot of the receive clock
// edge that releases the port. The source picks its next byte three quarters
// of a period later, so the first preamble byte is sampled at the next rising
// edge, the first at which the released logic runs.
class FirstFrame {
 public:
  FirstFrame(Bench& bench, int port, const std::string& reset, uint32_t asserted,
             const RxFrame& frame)
      : bench_(bench), port_(port), frame_(frame) {
    watch_ = std::make_unique<ReleaseWatch>(bench.sim, reset, asserted,
                                            [this](uint64_t now) { start(now); });
  }

  void start(uint64_t now) {
    auto& source = *bench_.sources[size_t(port_)];
    busy_ = source.busy();
    sent_before_ = source.sent().size();
    queued_at_ = now;
    source.send(frame_);
  }

  bool done() const {
    return watch_->released() && bench_.sources[size_t(port_)]->sent().size() > sent_before_;
  }

  // Returns the rising edge that sampled the first preamble byte, or 0.
  uint64_t check(TestContext& context, const std::string& name) const {
    if (!watch_->released()) {
      context.check(false, name + ": reset never released");
      return 0;
    }
    context.check(!busy_, name + ": source busy at the release");
    auto& source = *bench_.sources[size_t(port_)];
    if (source.sent().size() <= sent_before_) {
      context.check(false, name + ": first frame not sent");
      return 0;
    }
    const RxFrame& sent = source.sent()[sent_before_];
    uint64_t period = bench_.period_ps(port_);
    uint64_t edge = sent.first_byte_time - 8 * period;
    context.check(!sent.aborted, name + ": first frame aborted by the source");
    uint64_t wanted = queued_at_ + period;
    bool exact = edge + kRounding >= wanted && edge <= wanted + kRounding;
    context.check(exact, name + ": first byte at " + ns(edge) + ", release at " +
                             ns(queued_at_) + ", not the next edge");
    return edge;
  }

  uint64_t release_time() const { return watch_->release_time(); }

 private:
  Bench&   bench_;
  int      port_;
  RxFrame  frame_;
  std::unique_ptr<ReleaseWatch> watch_;
  bool     busy_ = false;
  size_t   sent_before_ = 0;
  uint64_t queued_at_ = 0;
};

// The transaction that follows must start in the slot of the release, and
// its first rising sck edge must fall inside the first core cycle.
void check_first_transaction(Bench& bench, TestContext& context, uint64_t release,
                             const std::string& name) {
  uint64_t start = bench.qspi.last_start();
  uint64_t edge = start + bench.qspi.cs_setup;
  context.check(start == release && edge < release + kCorePeriod,
                name + ": first sck edge at " + ns(edge) + ", release at " + ns(release));
}

// Checks the frames that a port sent since index first: each must end with
// TX_ER or carry a good FCS, so a frame cut by a reset is never sent
// truncated. Removes the TX_ER frames, and the good ones too when every
// frame there is a remnant of the reset, and counts what it removed.
std::pair<int, int> take_cut_outputs(Bench& bench, TestContext& context, int port, size_t first,
                                     bool remnants_only, const std::string& name) {
  auto& frames = bench.sinks[size_t(port)]->frames();
  int good = 0, errors = 0;
  std::vector<TxFrame> kept(frames.begin(), frames.begin() + long(std::min(first, frames.size())));
  for (size_t i = first; i < frames.size(); i++) {
    if (frames[i].tx_error) {
      errors++;
      continue;
    }
    if (!vtep::fcs_good(frames[i].bytes))
      context.check(false, name + ": " + port_name(port) + " sent a " +
                               std::to_string(frames[i].bytes.size()) +
                               "-byte frame with a bad FCS and no TX_ER, ended at " +
                               ns(frames[i].end_time));
    if (remnants_only) good++;
    else kept.push_back(frames[i]);
  }
  frames = kept;
  return {good, errors};
}

void wait_all(Bench& bench, const std::function<bool()>& done, uint64_t timeout,
              const std::string& what) {
  if (!bench.sim.run_until(done, timeout)) bench.sim.fail(what);
}

}  // namespace

// ============================================================================
// Global reset and PLL lock
// ============================================================================
// The engine is reset in mid-traffic on every port, and the PHYs stop with
// their resets. The first transaction's first sck edge falls in the first
// core cycle after the core's global reset releases. Each port takes a frame
// whose first byte is sampled at the first receive clock edge after its
// receive reset releases, which follows its port-up time. Everything after
// the release is compared with the model from its reset state.
static void global_reset_test(Bench& bench, TestContext& context, bool pll) {
  bench.power_up();
  World world;
  {
    EventList setup;
    world.install(setup);
    ScenarioRun run(bench);
    run.run(setup.events);
    merge(context, run, "setup");
  }
  for (int n = 0; n < 3; n++)
    for (int port = 0; port < 4; port++) {
      bench.send(port, world.frame(port + 4 * (n % 2), 400 + 50 * n, -1, uint8_t(n)));
      bench.send(port + 4, return_frame(port, 400 + 30 * n, uint8_t(n)));
    }
  bench.sim.advance(5 * kUs);

  std::unique_ptr<Probe> locked;
  if (pll) {
    locked = std::make_unique<Probe>(bench.sim, "u_clock_reset.u_pll.locked");
    context.check(locked->read() == 1, "PLL stand-in not locked before the test");
    locked->write(0);
  } else {
    bench.set_reset(true);
  }
  for (auto& source : bench.sources) source->reset_phy();
  bench.sim.advance(1 * kUs);
  auto& top = bench.sim.top();
  context.check(top.net_phy_rst_n == 0 && top.host_phy_rst_n == 0,
                "PHY resets not asserted during the reset");

  // core release, then the first transaction at once
  ReleaseWatch core(bench.sim, "u_clock_reset.core_rst_global", 1);
  context.check(core.seen_asserted(), "core global reset not asserted");
  if (pll) locked->write(1);
  else bench.set_reset(false);
  wait_all(bench, [&] { return core.released(); }, 10 * kUs, "core reset not released");
  bench.qspi.cs_setup = 2 * kNs;
  bench.write(reg::kControl, 0xA0);
  check_first_transaction(bench, context, core.release_time(), "register bus");
  Words control = bench.read(reg::kControl, 2);
  context.check(control[0] == 0xA0, "CONTROL after the first write is " + hex32(control[0]));
  context.check((control[1] >> 8) == 0, "ports up right after the reset: " + hex32(control[1]));
  bench.write(reg::kControl, 0);
  context.check(top.net_phy_rst_n == 0xF && top.host_phy_rst_n == 0xF,
                "PHY resets still asserted after the release");

  // frames while every port is still down leave no trace
  for (int port = 0; port < kPorts; port++)
    bench.send(port, port < 4 ? world.frame(port, 100) : return_frame(port & 3, 100, 0x5A));
  for (auto& sink : bench.sinks) sink->clear_errors();

  ScenarioRun run(bench);
  std::vector<std::unique_ptr<FirstFrame>> first;
  for (int port = 0; port < kPorts; port++) {
    vtep::Event event = port < 4 ? net_event(port, world.frame(port, 90 + port, -1, 0x33))
                                 : host_event(port, return_frame(port & 3, 80 + port, 0x44));
    vtep::apply_event(run.model, event);
    first.push_back(
        std::make_unique<FirstFrame>(bench, port, rx_reset(port), 1, frame_of(event)));
  }
  wait_all(bench, [&] {
    return std::all_of(first.begin(), first.end(), [](const auto& f) { return f->done(); });
  }, 400 * kUs, "not every port released its receive reset");
  for (int port = 0; port < kPorts; port++) {
    uint64_t edge = first[size_t(port)]->check(context, port_name(port));
    context.note(port_name(port) + " released " +
                 ns(first[size_t(port)]->release_time() - core.release_time()) +
                 " after the core, first byte at " + ns(edge));
  }
  context.check(bench.wait_ready(50 * kUs), "not ready after the reset");
  run.sync();
  merge(context, run, "first frames");

  EventList after;
  world.install(after);
  for (size_t i = 0; i < world.endpoints.size(); i++)
    after.net(int(i % 4), world.frame(int(i), 70 + int(i), -1, uint8_t(i)));
  for (int port = 0; port < 4; port++) after.host(port, return_frame(port, 90, uint8_t(port)));
  run.run(after.events);
  merge(context, run, "after the reset");
}

TB_TEST(reset_global) { global_reset_test(bench, context, false); }
TB_TEST(reset_pll_lock) { global_reset_test(bench, context, true); }

// ============================================================================
// Core soft reset
// ============================================================================
// Frames are in flight on net1 to net3 when the soft reset bit is written,
// and more arrive while the tables and counters are cleared. The host ports are idle, because
// a return frame cut by a soft reset is the subject of its own test. When
// the register bus opens again, a table command starts at once, net0 and
// host0 take a frame each, and all three are compared with the model.
TB_TEST(reset_soft) {
  bench.power_up();
  World world;
  ScenarioRun run(bench);
  {
    EventList setup;
    world.install(setup);
    run.run(setup.events);
    merge(context, run, "setup");
  }

  std::array<size_t, kPorts> seen{};
  for (int port = 0; port < kPorts; port++) seen[size_t(port)] = bench.sinks[size_t(port)]->frames().size();
  const int in_flight = 2;
  for (int n = 0; n < in_flight; n++)
    for (int port = 1; port < 4; port++)
      bench.send(port, world.frame(port + 4 * n, 300 + 40 * n, -1, uint8_t(16 * port + n)));
  bench.sim.advance(1 * kUs);

  ReleaseWatch bus(bench.sim, "u_core.u_registers.accessible", 0);
  ReleaseWatch core(bench.sim, "u_clock_reset.core_rst", 1);
  bench.write(reg::kControl, 1);
  uint64_t written = bench.qspi.last_end();
  run.model.write_register(reg::kControl, 1);
  wait_all(bench, [&] { return bus.released(); }, 100 * kUs, "register bus not open again");
  uint64_t release = bus.release_time();
  context.check(core.released() && core.release_time() < release,
                "core reset not released before the bus opened");
  context.note("core reset released " + ns(core.release_time() - written) +
               " after cs_n rose on the soft reset write, bus open " +
               ns(release - core.release_time()) + " later");

  // first accesses, all in the slot of the release
  vtep::Event net_first = net_event(0, world.frame(0, 80, -1, 0x61));
  vtep::Event host_first = host_event(4, return_frame(0, 90, 0x62));
  vtep::apply_event(run.model, net_first);
  vtep::apply_event(run.model, host_first);
  std::array<size_t, 2> sent_before = {bench.sources[0]->sent().size(),
                                       bench.sources[4]->sent().size()};
  context.check(!bench.sources[0]->busy() && !bench.sources[4]->busy(),
                "net0 or host0 busy at the release");
  bench.sources[0]->send(frame_of(net_first));
  bench.sources[4]->send(frame_of(host_first));

  vtep::EntryWords entry = world.endpoints[2].entry();
  uint32_t op_word = vtep::kInsert | vtep::kEndpoint << 4 | 0x51u << 16;
  Words words(entry.begin(), entry.end());
  words.push_back(op_word);
  bench.qspi.cs_setup = 2 * kNs;
  bench.qspi.write(reg::kCmdData0, words);
  check_first_transaction(bench, context, release, "register bus");
  vtep::Result want = run.model.command(entry, op_word);
  run.model.write_register(reg::kResultPop, 0);

  uint64_t limit = bench.sim.now() + 100 * kUs;
  while (!(bench.read(reg::kStatus) & reg::kStatusResult) && bench.sim.now() < limit)
    bench.sim.advance(300 * kNs);
  Words result = bench.read(reg::kResult0, 9);
  bench.write(reg::kResultPop, 0);
  for (int i = 0; i < 9; i++)
    context.check(result[size_t(i)] == want[size_t(i)],
                  "first command result word " + std::to_string(i) + " is " +
                      hex32(result[size_t(i)]) + ", model " + hex32(want[size_t(i)]));
  for (int k = 0; k < 2; k++) {
    int port = k == 0 ? 0 : 4;
    auto& sent = bench.sources[size_t(port)]->sent();
    if (sent.size() <= sent_before[size_t(k)]) {
      context.check(false, port_name(port) + ": first frame not sent");
      continue;
    }
    uint64_t edge = sent[sent_before[size_t(k)]].first_byte_time - 8 * bench.period_ps(port);
    context.check(edge > release && edge <= release + bench.period_ps(port) * 5 / 4 + kRounding,
                  port_name(port) + ": first byte at " + ns(edge) + ", bus open at " +
                      ns(release));
  }

  // frames of the reset window, by rule: outputs end with TX_ER or are
  // whole, and each in-flight frame counts at most once on its way
  bench.wait_sources_idle(100 * kUs);
  bench.wait_quiet(3 * kUs, 100 * kUs);
  for (int port = 4; port < kPorts; port++) {
    auto [good, errors] =
        take_cut_outputs(bench, context, port, seen[size_t(port)], true, "soft reset");
    run.counter_slack[{port, vtep::kTxFrames}] = good;
    run.counter_slack[{port, vtep::kTxErrors}] = errors;
  }
  for (int port = 1; port < 4; port++) {
    run.counter_slack[{port, vtep::kRxGood}] = in_flight;
    run.drop_slack[{port, vtep::kNotReady}] = in_flight;
    run.drop_slack[{port, vtep::kRxError}] = in_flight;
    run.drop_slack[{port, vtep::kEndpointMiss}] = in_flight;
    run.log_extra[{port, vtep::kNotReady}] = in_flight;
    run.log_extra[{port, vtep::kRxError}] = in_flight;
    run.log_extra[{port, vtep::kEndpointMiss}] = in_flight;
  }
  run.log_lost_slack = 3 * in_flight;
  run.sync();
  merge(context, run, "first accesses");

  run.baseline_counters();
  run.counter_slack.clear();
  run.drop_slack.clear();
  run.log_extra.clear();
  run.log_lost_slack = 0;
  EventList after;
  world.install(after);
  for (size_t i = 0; i < world.endpoints.size(); i++)
    after.net(int(i % 4), world.frame(int(i), 100 + int(i), -1, uint8_t(i)));
  for (int port = 0; port < 4; port++) after.host(port, return_frame(port, 70, uint8_t(port)));
  run.run(after.events);
  merge(context, run, "after the reset");
}

// ============================================================================
// Receive port resets
// ============================================================================
// net1 and host2 go down in mid-traffic, by a stopped clock, by in-band
// link status or by their flush bits, while net0, net2, net3, host0 and host3
// carry frames that avoid host2 and the return path into net1. Each takes a
// frame whose first byte is sampled at the first edge of its own receive
// clock after its receive reset releases.
enum class PortCause { kClock, kLink, kFlush };

static void port_reset_test(Bench& bench, TestContext& context, PortCause cause) {
  const int net = 1, host = 6;
  const uint32_t flush_bits = 1u << (16 + net) | 1u << (16 + host);
  bench.power_up();
  World world;
  ScenarioRun run(bench);
  {
    EventList setup;
    world.install(setup);
    run.run(setup.events);
    merge(context, run, "setup");
  }

  // Frames cut by the reset go to the pins only, the rest through the model.
  bool cut = cause != PortCause::kLink;
  size_t host1_seen = bench.sinks[5]->frames().size();
  size_t net2_seen = bench.sinks[2]->frames().size();
  if (cut) {
    bench.send(net, world.frame(1, 1400, -1, 0x71));
    bench.send(host, return_frame(2, 1400, 0x72));
  }
  EventList traffic;
  for (int n = 0; n < 12; n++) {
    traffic.net(0, world.frame(0, 300 + n, -1, uint8_t(n)));
    traffic.net(2, world.frame(3, 300 + n, -1, uint8_t(n)));
    traffic.net(3, world.frame(5, 300 + n, -1, uint8_t(n)));
    traffic.host(0, return_frame(0, 250 + n, uint8_t(n)));
    traffic.host(3, return_frame(3, 250 + n, uint8_t(n)));
  }
  for (const auto& event : traffic.events) run.apply(event);
  bench.sim.advance(3 * kUs);

  const uint8_t down_mask = uint8_t(0xFF & ~(1 << net) & ~(1 << host));
  switch (cause) {
    case PortCause::kClock:
      bench.sources[net]->set_clock(ClockMode::kStopped);
      bench.sources[host]->set_clock(ClockMode::kStopped);
      break;
    case PortCause::kLink:
      bench.sources[net]->set_link(false);
      bench.sources[host]->set_link(false);
      break;
    case PortCause::kFlush:
      bench.write(reg::kControl, flush_bits);
      break;
  }
  if (cause == PortCause::kFlush) {
    run.model.write_register(reg::kControl, flush_bits);
  } else {
    run.model.set_port_up(net, false);
    run.model.set_port_up(host, false);
  }
  context.check(bench.wait_ports(down_mask, 100 * kUs), "net1 and host2 did not go down");

  // a PHY that sends while its port is down is not heard
  if (cause != PortCause::kClock) {
    run.apply(net_event(net, world.frame(5, 120, -1, 0x7A)));
    run.apply(host_event(host, return_frame(2, 120, 0x7B)));
    wait_all(bench, [&] { return bench.sources[net]->idle() && bench.sources[host]->idle(); },
             20 * kUs, "down ports' sources stuck");
  }

  // first frames, queued at the receive reset release
  if (cause == PortCause::kFlush) {
    run.model.write_register(reg::kControl, 0);
  } else {
    run.model.set_port_up(net, true);
    run.model.set_port_up(host, true);
  }
  vtep::Event net_first = net_event(net, world.frame(5, 90, -1, 0x7C));
  vtep::Event host_first = host_event(host, return_frame(2, 70, 0x7D));
  vtep::apply_event(run.model, net_first);
  vtep::apply_event(run.model, host_first);
  FirstFrame net_frame(bench, net, rx_reset(net), 1, frame_of(net_first));
  FirstFrame host_frame(bench, host, rx_reset(host), 1, frame_of(host_first));
  switch (cause) {
    case PortCause::kClock:
      bench.sources[net]->set_clock(ClockMode::kNormal);
      bench.sources[host]->set_clock(ClockMode::kNormal);
      break;
    case PortCause::kLink:
      bench.sources[net]->set_link(true);
      bench.sources[host]->set_link(true);
      break;
    case PortCause::kFlush:
      bench.write(reg::kControl, 0);
      break;
  }
  wait_all(bench, [&] { return net_frame.done() && host_frame.done(); }, 400 * kUs,
           "net1 or host2 did not release its receive reset");
  net_frame.check(context, "net1");
  host_frame.check(context, "host2");

  // the cut frames: aborted once each, outputs ended with TX_ER if started
  if (cut) {
    bench.wait_quiet(3 * kUs, 100 * kUs);
    run.counter_adjust[{net, vtep::kRxOverflow}] += 1;
    run.counter_adjust[{host, vtep::kRxOverflow}] += 1;
    run.tenant_drop_adjust[world.endpoints[1].tenant] += 1;
    run.log_extra[{net, vtep::kRxError}] = 1;
    int errors1 = take_cut_outputs(bench, context, 5, host1_seen, false, "cut frame").second;
    int errors2 = take_cut_outputs(bench, context, 2, net2_seen, false, "cut frame").second;
    context.check(errors1 <= 1 && errors2 <= 1, "a cut frame ended more than once");
    run.counter_adjust[{5, vtep::kTxErrors}] += errors1;
    run.counter_adjust[{2, vtep::kTxErrors}] += errors2;
  }
  run.sync();
  merge(context, run, "first frames");

  EventList after;
  for (int n = 0; n < 3; n++) {
    after.net(net, world.frame(1 + 4 * (n % 2), 150 + n, -1, uint8_t(n)));
    after.host(host & 3, return_frame(2, 150 + n, uint8_t(n)));
    after.net(0, world.frame(0, 150 + n, -1, uint8_t(n)));
  }
  run.run(after.events);
  merge(context, run, "after recovery");
}

TB_TEST(reset_port_clock) { port_reset_test(bench, context, PortCause::kClock); }
TB_TEST(reset_port_link) { port_reset_test(bench, context, PortCause::kLink); }
TB_TEST(reset_port_flush) { port_reset_test(bench, context, PortCause::kFlush); }

// ============================================================================
// QSPI framing
// ============================================================================
// qspi_cs_n rises in every phase of a transaction while frames run on every
// port. It stays high for the minimum 40 ns, and the next transaction's first
// rising sck edge comes 2 ns after it falls. That transaction must decode
// from its first nibble, and no cut word may take effect.
TB_TEST(reset_qspi_framing) {
  bench.power_up();
  World world;
  ScenarioRun run(bench);
  {
    EventList setup;
    world.install(setup);
    run.run(setup.events);
    merge(context, run, "setup");
  }
  EventList traffic;
  for (int round = 0; round < 3; round++) {
    for (size_t i = 0; i < world.endpoints.size(); i++)
      traffic.net(int(i % 4), world.frame(int(i), 200 + 300 * round + int(i), -1, uint8_t(i)));
    for (int port = 0; port < 4; port++)
      traffic.host(port, return_frame(port, 150 + 200 * round, uint8_t(round)));
  }
  for (const auto& event : traffic.events) run.apply(event);
  bench.sim.advance(2 * kUs);

  struct Cut {
    bool        read;
    uint16_t    address;
    int         clocks;
    const char* phase;
  };
  const uint16_t data = reg::kCmdData0 + 2;
  const Cut cuts[] = {
      {false, data, 1, "write command, first nibble"},
      {true, data, 1, "read command, first nibble"},
      {false, data, 4, "write address"},
      {true, data, 5, "read address"},
      {true, data, 9, "dummy clocks"},
      {true, data, 6 + 8 + 3, "read data"},
      {false, data, 6 + 5, "write data"},
      {false, reg::kCmdOp, 6 + 7, "command word, last nibble missing"},
      {false, data, 6 + 8 + 1, "second write word"},
  };
  bench.qspi.cs_setup = 2 * kNs;
  for (const Cut& cut : cuts) {
    for (bool write_first : {false, true}) {
      uint32_t value = uint32_t(bench.random());
      bench.write(data, value);
      bench.qspi.cut(cut.read, cut.address, cut.clocks);
      uint64_t cut_end = bench.qspi.last_end();
      // a whole word before the cut is written, a partial one never
      if (!cut.read && cut.address == data && cut.clocks >= 6 + 8) value = 0xAAAAAAAA;

      std::string name = std::string(cut.phase) + (write_first ? ", then a write" : ", then a read");
      if (write_first) {
        value = uint32_t(bench.random());
        bench.write(data, value);
      }
      uint64_t start = bench.qspi.last_start();
      uint32_t got = write_first ? bench.read(data) : 0;
      if (!write_first) {
        got = bench.read(data);
        start = bench.qspi.last_start();
      }
      context.check(start == cut_end + bench.qspi.cs_high,
                    name + ": not started at the minimum cs_n high time");
      context.check(got == value,
                    name + ": CMD_DATA2 reads " + hex32(got) + ", expected " + hex32(value));
    }
  }
  bench.sim.advance(3 * kUs);
  context.check(!(bench.read(reg::kStatus) & reg::kStatusResult), "a cut command word ran");
  context.check(bench.read(reg::kCmdDropped) == 0, "CMD_DROPPED not zero");
  context.check(bench.read(reg::kDiscarded) == 0, "DISCARDED not zero");
  context.note(std::to_string(bench.qspi.transactions()) + " transactions");
  run.sync();
  merge(context, run, "traffic");
}

// ============================================================================
// Return path across a soft reset
// ============================================================================
// A soft reset lands while host0 and host2 are receiving long frames that
// the return path already forwards. Each cut frame must end with TX_ER at
// its network port, and no part of it may leave without TX_ER and with a
// bad FCS. Known to fail until the return path drops the rest of a frame
// that the reset cut.
TB_TEST(soft_reset_return_frame) {
  bench.power_up();
  std::array<size_t, 4> seen{};
  for (int port = 0; port < 4; port++) seen[size_t(port)] = bench.sinks[size_t(port)]->frames().size();
  bench.send(4, return_frame(0, 1500, 0x81));
  bench.send(6, return_frame(2, 1200, 0x82));
  bench.sim.advance(1500 * kNs);
  uint64_t written = bench.sim.now();
  bench.write(reg::kControl, 1);
  context.check(bench.wait_ready(100 * kUs), "not ready after the soft reset");
  bench.wait_sources_idle(100 * kUs);
  bench.wait_quiet(3 * kUs, 100 * kUs);

  for (int port : {0, 2}) {
    auto& frames = bench.sinks[size_t(port)]->frames();
    int ended = 0;
    for (size_t i = seen[size_t(port)]; i < frames.size(); i++) {
      const TxFrame& frame = frames[i];
      if (frame.tx_error) {
        ended++;
        continue;
      }
      context.check(vtep::fcs_good(frame.bytes),
                    port_name(port) + " sent " + std::to_string(frame.bytes.size()) +
                        " bytes of the cut frame without TX_ER and with a bad FCS, from " +
                        ns(frame.first_byte_time) + " (reset written at " + ns(written) + ")");
    }
    context.check(ended == 1, port_name(port) + ": " + std::to_string(ended) +
                                  " frames ended with TX_ER, expected 1");
  }
}
