// ----------------------------------------------------------------------------
// test_resets.cpp : each reset alone, first access after its release
// ----------------------------------------------------------------------------
#include <algorithm>
#include <array>
#include <cstdio>
#include <map>
#include <memory>

#include "fixture.h"
#include "probe.h"
#include "scenario.h"
#include "tests.h"

namespace {

#ifndef PHY_RESET_CYCLES
#error "PHY_RESET_CYCLES must come from the build, as it does for the RTL"
#endif

constexpr uint64_t kCorePeriod = 10 * kNs;
constexpr uint64_t kOscPeriod  = 40 * kNs;
constexpr uint64_t kPhyResetCycles = PHY_RESET_CYCLES;
constexpr uint64_t kPhyResetTime   = kPhyResetCycles * kOscPeriod;
// The filter releases the global reset at the seventh osc_clk edge after
// reset_n rises or the third after the lock rises, and the PHY resets rise
// one edge after the count, so they are due within nine periods of the count.
constexpr uint64_t kPhyResetLate   = 9 * kOscPeriod;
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
  return "g_port[" + std::to_string(port) + "].u_port.rx_mac_rst";
}

std::string tx_reset(int port) {
  return "g_port[" + std::to_string(port) + "].u_port.tx_rst_local";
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

// osc_clk periods from one time to a later or earlier one
std::string cycles(uint64_t from, uint64_t to) {
  char text[32];
  snprintf(text, sizeof text, "%.1f", (double(to) - double(from)) / double(kOscPeriod));
  return text;
}

// ============================================================================
// PLL stand-in
// ============================================================================
enum class Unlocked { kRun = 0, kStop = 1, kShort = 2, kStretch = 3, kOffset = 4 };

class Pll {
 public:
  explicit Pll(Sim& sim)
      : locked_(sim, "u_clock_reset.u_pll.locked"),
        mode_(sim, "u_clock_reset.u_pll.unlocked_mode"),
        edges_125_(sim, "u_clock_reset.u_pll.edges_125"),
        edges_100_(sim, "u_clock_reset.u_pll.edges_100") {}

  bool locked() const { return locked_.read() == 1; }
  void lose_lock(Unlocked mode) {
    mode_.write(uint32_t(mode));
    locked_.write(0);
  }

  // Raises the lock after checking that both outputs made the edges that
  // the mode gives over the unlocked time.
  void lock(TestContext& context, uint64_t unlocked) {
    const char* names[] = {"run", "stop", "short", "stretch", "offset"};
    uint32_t mode = mode_.read();
    for (auto [probe, half] : {std::pair<Probe*, double>{&edges_125_, 4.0}, {&edges_100_, 5.0}}) {
      double mean = half;
      if (mode == uint32_t(Unlocked::kShort)) mean = (6 * 0.6 + 10 * half) / 16;
      if (mode == uint32_t(Unlocked::kStretch)) mean = (6 * 3.0 * half + 10 * half) / 16;
      if (mode == uint32_t(Unlocked::kOffset)) mean = 0.8 * half;
      double expected = mode == uint32_t(Unlocked::kStop) ? 0.0 : double(unlocked) / kNs / mean;
      double seen = probe->read();
      context.check(seen >= expected * 0.97 - 2 && seen <= expected * 1.03 + 2,
                    std::string("PLL stand-in made ") + std::to_string(int(seen)) + " edges of " +
                        (half == 4.0 ? "tx_clk" : "core_clk") + " unlocked in mode " +
                        names[mode % 5] + ", expected about " + std::to_string(int(expected)));
    }
    locked_.write(1);
    mode_.write(uint32_t(Unlocked::kRun));
  }

 private:
  Probe locked_;
  Probe mode_;
  Probe edges_125_;
  Probe edges_100_;
};

// ============================================================================
// PHY resets
// ============================================================================
// Records every edge of the eight PHY reset pins.
class PhyResetPins : public Monitor {
 public:
  explicit PhyResetPins(Sim& sim) : sim_(sim), last_(level()), initial_(last_) {
    sim.add_monitor(this);
  }
  ~PhyResetPins() override { sim_.remove_monitor(this); }

  uint8_t level() const {
    return uint8_t(sim_.top().net_phy_rst_n | sim_.top().host_phy_rst_n << 4);
  }

  void after_eval(uint64_t now) override {
    uint8_t pins = level();
    for (int port = 0; port < kPorts; port++)
      if ((pins ^ last_) >> port & 1) {
        if (pins >> port & 1) rises_[size_t(port)].push_back(now);
        else falls_[size_t(port)].push_back(now);
      }
    last_ = pins;
  }

  bool low_at_start(int port) const { return !(initial_ >> port & 1); }

  // edges of one port from the given time on
  std::vector<uint64_t> rises(int port, uint64_t from) const { return after(rises_[size_t(port)], from); }
  std::vector<uint64_t> falls(int port, uint64_t from) const { return after(falls_[size_t(port)], from); }

 private:
  static std::vector<uint64_t> after(const std::vector<uint64_t>& times, uint64_t from) {
    std::vector<uint64_t> kept;
    for (uint64_t time : times)
      if (time >= from) kept.push_back(time);
    return kept;
  }

  Sim&    sim_;
  uint8_t last_;
  uint8_t initial_;
  std::array<std::vector<uint64_t>, kPorts> rises_;
  std::array<std::vector<uint64_t>, kPorts> falls_;
};

// Frames that a PHY sends while its reset is low, and which no port may take.
Bytes idle_frame(const World& world, int port, int serial) {
  if (port < 4) return world.frame(port + 4 * (serial % 2), 100 + 10 * (serial % 5), -1, 0xE0);
  return return_frame(port & 3, 90 + 10 * (serial % 5), 0xE1);
}

// The global reset began at asserted and its cause ended at release. Until
// every PHY reset has risen, and for at least the PHY reset time after the
// release, the sources keep sending frames with their clocks and link status
// good, STATUS must show no port up and every receive port reset must stay
// asserted. Each PHY reset must fall by asserted plus one microsecond and
// rise once, no earlier than the PHY reset time after the release. The frames
// sent are not in the model, so any that a port took shows up later as a
// counter or output that the model lacks.
void phy_reset_window(Bench& bench, TestContext& context, const PhyResetPins& pins,
                      const World& world, uint64_t asserted, uint64_t release,
                      const std::string& name) {
  Probe core_reset(bench.sim, "u_clock_reset.core_rst_global");
  std::vector<std::unique_ptr<Probe>> port_resets;
  for (int port = 0; port < kPorts; port++)
    port_resets.push_back(std::make_unique<Probe>(bench.sim, rx_reset(port)));

  uint64_t window_end = release + kPhyResetTime;
  uint64_t limit = window_end + kPhyResetLate;
  uint64_t step = std::max<uint64_t>(1 * kUs, kPhyResetTime / 400);
  uint8_t seen_up = 0, seen_released = 0;
  int serial = 0;
  auto all_risen = [&] {
    for (int port = 0; port < kPorts; port++)
      if (pins.rises(port, asserted).empty()) return false;
    return true;
  };
  while (bench.sim.now() < window_end || !all_risen()) {
    if (bench.sim.now() > limit) break;
    uint8_t low = uint8_t(~pins.level());
    for (int port = 0; port < kPorts; port++) {
      bool held = bench.sim.now() < window_end || (low >> port & 1);
      if (!held) continue;
      if (port_resets[size_t(port)]->read() != 1) seen_released |= uint8_t(1 << port);
      if (bench.sim.now() + step + 5 * kUs < window_end && bench.sources[size_t(port)]->idle())
        bench.send(port, idle_frame(world, port, serial++));
    }
    uint8_t up = core_reset.read() ? 0 : bench.ports_up();
    uint8_t held_now = bench.sim.now() < window_end ? 0xFF : uint8_t(~pins.level());
    seen_up |= uint8_t(up & held_now);
    bench.sim.advance(step);
  }

  uint64_t shortest = kNever, longest = 0;
  for (int port = 0; port < kPorts; port++) {
    std::string which = name + ": " + port_name(port) + " PHY reset";
    auto falls = pins.falls(port, asserted);
    auto rises = pins.rises(port, asserted);
    bool low_at_start = falls.empty() ? pins.low_at_start(port)
                                      : falls.front() <= asserted + 1 * kUs;
    context.check(low_at_start, which + " not asserted within 1 us of the global reset");
    if (rises.empty()) {
      context.check(false, which + " still low " + ns(bench.sim.now() - release) +
                               " after the release");
      continue;
    }
    context.check(rises.front() <= limit,
                  which + " rose " + cycles(release, rises.front()) +
                      " osc_clk cycles after the release, later than " + cycles(release, limit));
    context.check(rises.front() >= window_end,
                  which + " rose at " + ns(rises.front()) + ", " + cycles(release, rises.front()) +
                      " osc_clk cycles after the release at " + ns(release) + ", needs " +
                      std::to_string(kPhyResetCycles));
    context.check(rises.size() == 1 && falls.size() <= 1,
                  which + " changed " + std::to_string(rises.size() + falls.size()) +
                      " times after the global reset, expected one fall and one rise");
    shortest = std::min(shortest, rises.front());
    longest = std::max(longest, rises.front());
  }
  if (longest > 0)
    context.note(name + ": PHY resets rose " + cycles(release, shortest) + " to " +
                 cycles(release, longest) + " osc_clk cycles after the release");
  char text[80];
  snprintf(text, sizeof text, ": ports up %02x and receive resets released %02x during the PHY resets",
           seen_up, seen_released);
  context.check(seen_up == 0 && seen_released == 0, name + text);
  if (!bench.wait_sources_idle(50 * kUs)) bench.sim.fail(name + ": sources stuck after the PHY resets");
}

}  // namespace

// ============================================================================
// Global reset and PLL lock
// ============================================================================
// The engine is reset in mid-traffic on every port, by reset_n held low for
// 1 us or by a loss of PLL lock for 3 us, during which the PLL stand-in may
// stop or disturb its clocks. The PHY resets must stay low for their full
// time after the release while the PHYs keep sending, and no port may come
// up meanwhile. The first transaction's first sck edge falls in the first
// core cycle after the core's global reset releases. Each port takes a frame
// whose first byte is sampled at the first receive clock edge after its
// receive reset releases. Everything after the release is compared with the
// model from its reset state.
enum class GlobalCause { kPin, kLock, kLockStopped, kLockShort, kLockStretched, kLockOffset };

static void global_reset_test(Bench& bench, TestContext& context, GlobalCause cause) {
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

  // reset in mid-traffic
  PhyResetPins pins(bench.sim);
  std::unique_ptr<Pll> pll;
  uint64_t asserted = bench.sim.now();
  if (cause == GlobalCause::kPin) {
    bench.set_reset(true);
  } else {
    static const std::map<GlobalCause, Unlocked> modes = {
        {GlobalCause::kLock, Unlocked::kRun},         {GlobalCause::kLockStopped, Unlocked::kStop},
        {GlobalCause::kLockShort, Unlocked::kShort},  {GlobalCause::kLockStretched, Unlocked::kStretch},
        {GlobalCause::kLockOffset, Unlocked::kOffset}};
    pll = std::make_unique<Pll>(bench.sim);
    context.check(pll->locked(), "PLL stand-in not locked before the test");
    pll->lose_lock(modes.at(cause));
  }
  for (auto& source : bench.sources) source->reset_phy();
  bench.sim.advance(cause == GlobalCause::kPin ? 1 * kUs : 3 * kUs);
  auto& top = bench.sim.top();
  context.check(top.net_phy_rst_n == 0 && top.host_phy_rst_n == 0,
                "PHY resets not asserted during the reset");

  // core release, then the first transaction at once
  ReleaseWatch core(bench.sim, "u_clock_reset.core_rst_global", 1);
  context.check(core.seen_asserted(), "core global reset not asserted");
  uint64_t release = bench.sim.now();
  if (pll) pll->lock(context, release - asserted);
  else bench.set_reset(false);
  wait_all(bench, [&] { return core.released(); }, 10 * kUs, "core reset not released");
  bench.qspi.cs_setup = 2 * kNs;
  bench.write(reg::kControl, 0xA0);
  check_first_transaction(bench, context, core.release_time(), "register bus");
  Words control = bench.read(reg::kControl, 2);
  context.check(control[0] == 0xA0, "CONTROL after the first write is " + hex32(control[0]));
  context.check((control[1] >> 8) == 0, "ports up right after the reset: " + hex32(control[1]));
  bench.write(reg::kControl, 0);
  for (auto& sink : bench.sinks) sink->clear_errors();

  // first frames wait for the receive resets, which follow the PHY resets
  ScenarioRun run(bench);
  std::vector<std::unique_ptr<FirstFrame>> first;
  for (int port = 0; port < kPorts; port++) {
    vtep::Event event = port < 4 ? net_event(port, world.frame(port, 90 + port, -1, 0x33))
                                 : host_event(port, return_frame(port & 3, 80 + port, 0x44));
    vtep::apply_event(run.model, event);
    first.push_back(
        std::make_unique<FirstFrame>(bench, port, rx_reset(port), 1, frame_of(event)));
  }
  phy_reset_window(bench, context, pins, world, asserted, release, "global reset");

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

TB_TEST(reset_global) { global_reset_test(bench, context, GlobalCause::kPin); }
TB_TEST(reset_pll_lock) { global_reset_test(bench, context, GlobalCause::kLock); }
TB_TEST(reset_pll_lock_stopped) { global_reset_test(bench, context, GlobalCause::kLockStopped); }
TB_TEST(reset_pll_lock_short) { global_reset_test(bench, context, GlobalCause::kLockShort); }
TB_TEST(reset_pll_lock_stretched) { global_reset_test(bench, context, GlobalCause::kLockStretched); }
TB_TEST(reset_pll_lock_offset) { global_reset_test(bench, context, GlobalCause::kLockOffset); }

// ============================================================================
// reset_n filter
// ============================================================================
// Moves to offset after the next rising edge of osc_clk.
static void after_osc_edge(Bench& bench, uint64_t offset) {
  auto& top = bench.sim.top();
  wait_all(bench, [&] { return top.osc_clk == 0; }, kOscPeriod, "osc_clk stopped");
  wait_all(bench, [&] { return top.osc_clk == 1; }, kOscPeriod, "osc_clk stopped");
  bench.sim.advance(offset);
}

static void pulse_reset(Bench& bench, uint64_t width) {
  bench.set_reset(true);
  bench.sim.advance(width);
  bench.set_reset(false);
}

static std::vector<std::unique_ptr<ReleaseWatch>> domain_watches(Bench& bench) {
  std::vector<std::unique_ptr<ReleaseWatch>> watches;
  watches.push_back(std::make_unique<ReleaseWatch>(bench.sim, "u_clock_reset.core_rst_global", 1));
  watches.push_back(std::make_unique<ReleaseWatch>(bench.sim, "u_clock_reset.tx_rst", 1));
  for (int port = 0; port < kPorts; port++) {
    watches.push_back(std::make_unique<ReleaseWatch>(bench.sim, rx_reset(port), 1));
    watches.push_back(std::make_unique<ReleaseWatch>(bench.sim, tx_reset(port), 1));
  }
  return watches;
}

static void pin_test_traffic(EventList& traffic, const World& world, int round) {
  for (int n = 0; n < 4; n++) {
    for (size_t i = 0; i < world.endpoints.size(); i++)
      traffic.net(int(i % 4), world.frame(int(i), 180 + 90 * n + 7 * round, -1, uint8_t(n + round)));
    for (int port = 0; port < 4; port++)
      traffic.host(port, return_frame(port, 200 + 60 * n + round, uint8_t(n)));
  }
}

// reset_n goes low for exactly three osc_clk periods at five phases against
// the osc_clk edges, and once for 5 ns, while every port carries traffic.
// No domain may enter reset, the PHY resets must stay high, CMD_DATA3 keeps
// its value, every port stays up and the traffic must match the model.
TB_TEST(reset_pin_three_cycles) {
  const uint32_t marker = 0x5EC0DE03;
  bench.power_up();
  World world;
  ScenarioRun run(bench);
  {
    EventList setup;
    world.install(setup);
    setup.write(uint16_t(reg::kCmdData0 + 3), marker);
    run.run(setup.events);
    merge(context, run, "setup");
  }

  EventList traffic;
  pin_test_traffic(traffic, world, 0);
  for (const auto& event : traffic.events) run.apply(event);
  bench.sim.advance(2 * kUs);
  PhyResetPins pins(bench.sim);
  auto watches = domain_watches(bench);

  for (uint64_t offset : {1 * kNs, 9 * kNs, 20 * kNs, 31 * kNs, 39 * kNs}) {
    after_osc_edge(bench, offset);
    pulse_reset(bench, 3 * kOscPeriod);
    bench.sim.advance(1500 * kNs);
  }
  after_osc_edge(bench, 18 * kNs);
  pulse_reset(bench, 5 * kNs);
  bench.sim.advance(2 * kUs);

  for (const auto& watch : watches)
    context.check(!watch->seen_asserted(), watch->probe().path() + " asserted by a short pulse");
  for (int port = 0; port < kPorts; port++)
    context.check(pins.falls(port, 0).empty(),
                  port_name(port) + " PHY reset fell at " +
                      (pins.falls(port, 0).empty() ? std::string("-") : ns(pins.falls(port, 0)[0])) +
                      " on a short pulse");
  uint32_t kept = bench.read(uint16_t(reg::kCmdData0 + 3));
  context.check(kept == marker, "CMD_DATA3 reads " + hex32(kept) + " after the short pulses");
  context.check(bench.ports_up() == 0xFF, "a port went down on a short pulse");
  run.sync();
  merge(context, run, "traffic across the pulses");

  EventList after;
  pin_test_traffic(after, world, 1);
  run.run(after.events);
  merge(context, run, "after the pulses");
}

// reset_n goes low for exactly four osc_clk periods, once 1 ns after an
// osc_clk edge and once 1 ns before one, in mid-traffic. The core, tx_clk
// with each port's copy and every receive port must enter reset, the PHY
// resets must stay low for their full time after the pulse while no port
// comes up, and the engine must then match the model from its reset state.
// The second time, another pulse halfway through the PHY reset time must
// start that time again.
TB_TEST(reset_pin_four_cycles) {
  const uint32_t marker = 0x5EC0DE04;
  bench.power_up();
  World world;
  {
    ScenarioRun run(bench);
    EventList setup;
    world.install(setup);
    run.run(setup.events);
    merge(context, run, "setup");
  }
  for (uint64_t offset : {1 * kNs, 39 * kNs}) {
    bool restart = offset == 39 * kNs;
    std::string name = "pulse " + ns(offset) + " after the osc_clk edge";
    bench.write(uint16_t(reg::kCmdData0 + 3), marker);
    EventList traffic;
  pin_test_traffic(traffic, world, 2);
    for (const auto& event : traffic.events) bench.send(event.port, event.frame.bytes);
    bench.sim.advance(3 * kUs);

    PhyResetPins pins(bench.sim);
    auto watches = domain_watches(bench);
    after_osc_edge(bench, offset);
    uint64_t asserted = bench.sim.now();
    for (auto& source : bench.sources) source->reset_phy();
    pulse_reset(bench, 4 * kOscPeriod);
    uint64_t release = bench.sim.now();
    bench.sim.advance(1 * kUs);
    for (const auto& watch : watches)
      context.check(watch->seen_asserted(), name + ": " + watch->probe().path() + " not asserted");
    auto& top = bench.sim.top();
    context.check(top.net_phy_rst_n == 0 && top.host_phy_rst_n == 0,
                  name + ": PHY resets not asserted 1 us after the pulse");
    for (auto& sink : bench.sinks) sink->clear_errors();

    // a second pulse halfway through the PHY reset time starts it again
    if (restart) {
      bench.sim.advance(kPhyResetTime / 2);
      after_osc_edge(bench, offset);
      pulse_reset(bench, 4 * kOscPeriod);
      release = bench.sim.now();
      name += ", again halfway";
    }

    phy_reset_window(bench, context, pins, world, asserted, release, name);
    if (!bench.wait_ports(0xFF, 400 * kUs)) bench.sim.fail(name + ": ports not up after the pulse");
    uint32_t cleared = bench.read(uint16_t(reg::kCmdData0 + 3));
    context.check(cleared == 0, name + ": CMD_DATA3 reads " + hex32(cleared) + " after the reset");

    // counters hold nothing of the PHY reset time, then the model from reset
    ScenarioRun run(bench);
    EventList after;
    world.install(after);
    pin_test_traffic(after, world, 3);
    run.run(after.events);
    merge(context, run, name + ", after the reset");
  }
}

// ============================================================================
// PHY reset at full width
// ============================================================================
// Built with the PHY reset count of the device. The PHY resets are checked
// after reset_n is held low at power-up and after a loss of lock with the
// clocks stopped, each time with the PHYs sending while their resets are low.
TB_TEST(phy_reset_full_width) {
  context.check(kPhyResetCycles == 250025,
                "built with a PHY reset count of " + std::to_string(kPhyResetCycles) +
                    ", not the 250,025 of the device");
  World world;
  bench.set_reset(true);
  PhyResetPins pins(bench.sim);
  uint64_t asserted = bench.sim.now();
  bench.sim.advance(1 * kUs);
  uint64_t release = bench.sim.now();
  bench.set_reset(false);
  phy_reset_window(bench, context, pins, world, asserted, release, "power-up");
  if (!bench.wait_ports(0xFF, 400 * kUs)) bench.sim.fail("ports not up after power-up");
  {
    ScenarioRun run(bench);
    EventList traffic;
    world.install(traffic);
    pin_test_traffic(traffic, world, 4);
    run.run(traffic.events);
    merge(context, run, "after power-up");
  }

  EventList traffic;
  pin_test_traffic(traffic, world, 5);
  for (const auto& event : traffic.events) bench.send(event.port, event.frame.bytes);
  bench.sim.advance(3 * kUs);
  Pll pll(bench.sim);
  asserted = bench.sim.now();
  pll.lose_lock(Unlocked::kStop);
  for (auto& source : bench.sources) source->reset_phy();
  bench.sim.advance(3 * kUs);
  release = bench.sim.now();
  pll.lock(context, release - asserted);
  for (auto& sink : bench.sinks) sink->clear_errors();
  phy_reset_window(bench, context, pins, world, asserted, release, "lock loss");
  if (!bench.wait_ports(0xFF, 400 * kUs)) bench.sim.fail("ports not up after the lock loss");
  ScenarioRun again(bench);
  EventList after;
  world.install(after);
  pin_test_traffic(after, world, 6);
  again.run(after.events);
  merge(context, again, "after the lock loss");
}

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

  // The frames that crossed the reset have drained, so the counters are
  // reconciled over what follows.
  Reconciliation* counters = Reconciliation::active();
  context.check(counters != nullptr, "no counter reconciliation to restart");
  if (counters) counters->rebase();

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
