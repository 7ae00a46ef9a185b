// ----------------------------------------------------------------------------
// test_power_up.cpp : resets from random power-up values
// ----------------------------------------------------------------------------
#include <unistd.h>

#include <algorithm>
#include <cstdio>
#include <functional>
#include <memory>
#include <set>
#include <string>
#include <vector>

#include "fixture.h"
#include "probe.h"
#include "scenario.h"
#include "tests.h"

namespace {

constexpr uint64_t kResetLow = 400 * kNs;
// the table sweep takes 512 core cycles (5.12 us) after every core reset
constexpr uint64_t kIdle     = 20 * kUs;
constexpr uint32_t kInitialSeeds[] = {1, 2, 3, 4, 5, 6, 7, 8};

// one-hot engine states
constexpr uint64_t kIdleState  = 1ULL << 0;     // S_IDLE
constexpr uint64_t kScrubState = 1ULL << 38;    // S_SCRUB_NEXT

enum class Variant { kGlobal, kScrub, kSoft };

std::string ns(uint64_t time) {
  char text[32];
  snprintf(text, sizeof text, "%.1f ns", double(time) / 1000.0);
  return text;
}

// Catches standard output in a file while it lives, so that the messages of
// the simulation checks can be read back, and passes it on at the end.
class OutputCapture {
 public:
  OutputCapture() {
    fflush(stdout);
    file_ = tmpfile();
    if (!file_) return;
    saved_ = dup(1);
    dup2(fileno(file_), 1);
  }
  ~OutputCapture() {
    if (!file_) return;
    fflush(stdout);
    dup2(saved_, 1);
    close(saved_);
    for (const auto& line : lines()) printf("%s\n", line.c_str());
    fclose(file_);
  }

  std::vector<std::string> lines() {
    std::vector<std::string> out;
    if (!file_) return out;
    fflush(stdout);
    rewind(file_);
    char buffer[1024];
    std::string line;
    while (fgets(buffer, sizeof buffer, file_)) {
      line += buffer;
      if (line.back() != '\n') continue;
      line.pop_back();
      out.push_back(line);
      line.clear();
    }
    fseek(file_, 0, SEEK_END);
    return out;
  }

  // the text of each simulation check that fired, from "file:line" on
  std::vector<std::string> checks() {
    std::vector<std::string> out;
    for (const auto& line : lines()) {
      size_t at = line.find("%Error: ");
      if (at == std::string::npos || line.find("Assertion failed") == std::string::npos) continue;
      out.push_back(line.substr(at + 8));
    }
    return out;
  }

 private:
  FILE* file_ = nullptr;
  int   saved_ = -1;
};

// Runs step, and on a failure names the phase and quotes the check that
// fired.
template <typename Step>
void phase(const std::string& name, Step step) {
  OutputCapture output;
  try {
    step(output);
  } catch (const TestFailure& failure) {
    auto checks = output.checks();
    bool check = failure.reason.rfind("simulation error", 0) == 0 && !checks.empty();
    throw TestFailure{name + ": " + failure.reason + (check ? ", " + checks.back() : "")};
  }
}

// Waits for the end of the power-up values: every reset that the build
// makes public seen asserted and four cycles of both PLL outputs, counted
// by the stand-in until it locks. By then every unit has copied its reset
// into its own register and loaded its registers from the reset state.
// at_end runs after the evaluation in which the window closes.
class PowerUpWindow : public Monitor {
 public:
  PowerUpWindow(Sim& sim, std::function<void(uint64_t)> at_end)
      : sim_(sim),
        at_end_(std::move(at_end)),
        locked_(sim, "u_clock_reset.u_pll.locked"),
        edges_100_(sim, "u_clock_reset.u_pll.edges_100"),
        edges_125_(sim, "u_clock_reset.u_pll.edges_125") {
    std::vector<std::string> names = {"u_clock_reset.core_rst_global", "u_clock_reset.core_rst",
                                      "u_clock_reset.tx_rst"};
    for (int port = 0; port < kPorts; port++) {
      std::string unit = "g_port[" + std::to_string(port) + "].u_port.";
      names.push_back(unit + "rx_mac_rst");
      names.push_back(unit + "tx_rst_local");
    }
    for (const auto& name : names) signals_.push_back(std::make_unique<Probe>(sim, name));
    seen_.assign(signals_.size(), false);
    sim.add_monitor(this);
  }
  ~PowerUpWindow() override { sim_.remove_monitor(this); }

  void after_eval(uint64_t now) override {
    if (closed_) return;
    bool all = true;
    for (size_t i = 0; i < signals_.size(); i++) {
      if (!seen_[i] && signals_[i]->read() == 1) seen_[i] = true;
      all = all && seen_[i];
    }
    bool clocked = locked_.read() == 1 || (edges_100_.read() >= 2 * kCycles &&
                                           edges_125_.read() >= 2 * kCycles);
    if (!all || !clocked) return;
    closed_ = true;
    at_end_(now);
  }

  bool closed() const { return closed_; }
  std::string missing() const {
    std::string names;
    for (size_t i = 0; i < signals_.size(); i++)
      if (!seen_[i]) names += (names.empty() ? "" : ", ") + signals_[i]->path();
    return names;
  }

 private:
  static constexpr uint32_t kCycles = 4;

  Sim&  sim_;
  std::function<void(uint64_t)> at_end_;
  Probe locked_;
  Probe edges_100_;
  Probe edges_125_;
  std::vector<std::unique_ptr<Probe>> signals_;
  std::vector<bool> seen_;
  bool  closed_ = false;
};

// ORs the engine's one-hot state over every evaluation, so that the set of
// states visited can be read back.
class StateTrail : public Monitor {
 public:
  explicit StateTrail(Sim& sim) : sim_(sim), state_(sim, "u_core.u_lookup.u_engine.state") {
    sim.add_monitor(this);
  }
  ~StateTrail() override { sim_.remove_monitor(this); }

  void after_eval(uint64_t) override { visited |= state_.read_wide(); }
  uint64_t now() const { return state_.read_wide(); }

  uint64_t visited = 0;

 private:
  Sim&  sim_;
  Probe state_;
};

std::string states(uint64_t bits) {
  char text[32];
  snprintf(text, sizeof text, "%011llx", static_cast<unsigned long long>(bits));
  return text;
}

// Idle past the sweep with no command, frame or register access. Without
// the scrub the engine must stay in S_IDLE, and the scrub build must start
// a scrub row meanwhile.
void stay_idle(Bench& bench, TestContext& context, Variant variant, const std::string& after) {
  StateTrail trail(bench.sim);
  bench.sim.advance(kIdle);
  std::string when = std::to_string(kIdle / kUs) + " us after " + after;
  if (variant == Variant::kScrub) {
    context.check(trail.visited & kScrubState, "no scrub row started in the " + when);
  } else {
    context.check(trail.visited == kIdleState,
                  "engine left S_IDLE in the " + when + ", states " + states(trail.visited));
    context.check(trail.now() == kIdleState, "engine not in S_IDLE " + when);
  }
  context.check(bench.wait_ready(10 * kUs), "STATUS not ready " + when);
}

// Every variable starts at its seed's random value. reset_n is held low
// from time 0 for 400 ns and released, and the engine stays idle past its
// sweep. A soft reset may follow with a second idle period. Then one
// workload's endpoint and binding are inserted and one frame is sent to
// it. Any simulation check that fires, from time 0 on, fails the test.
void random_start(Bench& bench, TestContext& context, Variant variant) {
  // values at power-up
  Probe state(bench.sim, "u_core.u_lookup.u_engine.state");
  uint64_t powered = state.read_wide();
  context.check(powered != 0 && powered != kIdleState,
                "engine state powered up as " + states(powered) + ", not a random value");
  context.note("engine state powered up as " + states(powered));

  // Checks that fire on the power-up values are counted and listed, and
  // what the transmit pins showed meanwhile is dropped. From the end of
  // those values on, still in reset, any check fails the test, and so does
  // QSPI io driven while cs_n is high.
  phase("during reset_n low", [&](OutputCapture& output) {
    PowerUpWindow window(bench.sim, [&](uint64_t now) {
      bench.sim.tolerate_checks = false;
      bench.qspi.check_idle_io = true;
      for (auto& sink : bench.sinks) {
        sink->clear_errors(now);
        auto& frames = sink->frames();
        frames.erase(std::remove_if(frames.begin(), frames.end(),
                                    [&](const TxFrame& frame) { return frame.first_byte_time < now; }),
                     frames.end());
      }
      context.note("power-up values end at " + ns(now));
      if (bench.sim.checks_tolerated == 0) return;
      std::set<std::string> places;
      for (const auto& check : output.checks()) places.insert(check.substr(0, check.find(": ")));
      std::string list;
      for (const auto& place : places) list += (list.empty() ? "" : ", ") + place;
      context.note("checks fired on power-up values in " +
                   std::to_string(bench.sim.checks_tolerated) + " evaluations from " +
                   ns(bench.sim.first_tolerated) + " to " + ns(bench.sim.last_tolerated) +
                   ": " + list);
    });
    bench.sim.tolerate_checks = true;
    bench.qspi.check_idle_io = false;
    bench.set_reset(true);
    bench.sim.advance_to(kResetLow);
    if (!window.closed())
      bench.sim.fail("power-up values not ended by " + ns(kResetLow) + ", never asserted: " +
                     window.missing());
  });
  phase("after reset_n rose at " + ns(kResetLow), [&](OutputCapture&) {
    bench.set_reset(false);
    stay_idle(bench, context, variant, "the release of reset_n");
  });

  ScenarioRun run(bench);
  if (variant == Variant::kSoft) {
    phase("after the soft reset", [&](OutputCapture&) {
      ReleaseWatch core(bench.sim, "u_clock_reset.core_rst", 1);
      bench.write(reg::kControl, 1);
      run.model.write_register(reg::kControl, 1);
      if (!bench.sim.run_until([&] { return core.released(); }, 100 * kUs))
        bench.sim.fail("core reset not released after the soft reset");
      stay_idle(bench, context, variant, "the soft reset");
    });
  }

  phase("in the first command and frame", [&](OutputCapture&) {
    if (!bench.wait_ports(0xFF, 400 * kUs)) bench.sim.fail("ports not up after the reset");
    World world;
    EventList first;
    first.command(vtep::kInsert, vtep::kEndpoint, world.endpoints[0].entry());
    first.command(vtep::kInsert, world.workloads[0].v6 ? vtep::kBind6 : vtep::kBind4,
                  world.workloads[0].binding(world.endpoints[0].tenant, world.endpoints[0].id));
    first.net(0, world.frame(0, 120, -1, 0x5C));
    run.run(first.events);
    for (const auto& text : run.failures) context.check(false, text);
    context.check(run.frames_compared() >= 1, "no frame compared");
  });
}

// eight seeds of each variant, one test each
struct RegisterSeeds {
  RegisterSeeds() {
    for (uint32_t seed : kInitialSeeds) {
      std::string suffix = "_" + std::to_string(seed);
      RegisterTest("power_up_global" + suffix,
                   [](Bench& b, TestContext& c) { random_start(b, c, Variant::kGlobal); }, seed);
      RegisterTest("power_up_scrub" + suffix,
                   [](Bench& b, TestContext& c) { random_start(b, c, Variant::kScrub); }, seed);
      RegisterTest("power_up_soft" + suffix,
                   [](Bench& b, TestContext& c) { random_start(b, c, Variant::kSoft); }, seed);
    }
  }
} register_seeds;

}  // namespace
