// ----------------------------------------------------------------------------
// bench.cpp : pins, clocks and register access of the whole engine
// ----------------------------------------------------------------------------
#include "bench.h"
#include "probe.h"

#include <cstdio>

Bench::Bench(const std::string& name, uint64_t seed, uint32_t initial_seed)
    : sim(name, false, initial_seed),
      random(seed),
      oscillator(sim, 7 * kNs + random() % (20 * kNs)),
      qspi(sim) {
  // every receive clock has its own offset within 100 ppm and its own phase
  std::uniform_real_distribution<double> ppm(-100.0, 100.0);
  std::uniform_real_distribution<double> phase(0.0, 1.0);
  for (int port = 0; port < kPorts; port++) {
    double offset = ppm(random);
    double start = phase(random);
    sources.push_back(std::make_unique<RgmiiSource>(sim, port, offset, start));
    sinks.push_back(std::make_unique<RgmiiSink>(sim, port));
  }
  sim.top().reset_n = 0;
}

// ============================================================================
// Reset and bring-up
// ============================================================================
// The engine serves no transaction that starts before the core's global
// reset is released, so the register access after a release of reset_n
// waits for it.
void Bench::set_reset(bool asserted) {
  if (!asserted && !sim.top().reset_n)
    core_release_ = std::make_unique<ReleaseWatch>(sim, "u_clock_reset.core_rst_global", 1);
  sim.top().reset_n = !asserted;
  sim.eval_now();
}

void Bench::await_release() {
  if (!core_release_) return;

  // reset_n is filtered, so a pulse of three osc_clk periods never reaches
  // the core, and a longer one reaches it up to eight periods after its fall
  if (!core_release_->seen_asserted() &&
      !sim.run_until([&] { return core_release_->seen_asserted(); }, 400 * kNs)) {
    core_release_.reset();
    return;
  }
  if (!sim.run_until([&] { return core_release_->released(); }, 100 * kUs))
    sim.fail("core global reset not released");
  core_release_.reset();
}

void Bench::power_up() {
  set_reset(true);
  sim.advance(500 * kNs);
  set_reset(false);
  if (!wait_ready(400 * kUs)) sim.fail("engine not ready after reset");
  if (!wait_ports(0xFF, 400 * kUs)) sim.fail("ports not up after reset");
}

bool Bench::wait_ready(uint64_t timeout) {
  uint64_t limit = sim.now() + timeout;
  while (sim.now() < limit) {
    uint32_t status = read(reg::kStatus);
    if (status & reg::kStatusReady) return true;
    sim.advance(2 * kUs);
  }
  return false;
}

uint8_t Bench::ports_up() {
  return uint8_t(read(reg::kStatus) >> 8);
}

bool Bench::wait_ports(uint8_t expected, uint64_t timeout) {
  uint64_t limit = sim.now() + timeout;
  while (sim.now() < limit) {
    uint32_t status = read(reg::kStatus);
    if ((status & reg::kStatusReady) && uint8_t(status >> 8) == expected) return true;
    sim.advance(2 * kUs);
  }
  return false;
}

// ============================================================================
// Table commands
// ============================================================================
std::array<uint32_t, 9> Bench::command(const std::array<uint32_t, 7>& data, uint32_t op_word) {
  Words words(data.begin(), data.end());
  words.push_back(op_word);
  qspi.write(reg::kCmdData0, words);

  uint64_t limit = sim.now() + 200 * kUs;
  while (!(read(reg::kStatus) & reg::kStatusResult)) {
    if (sim.now() > limit) sim.fail("no result for command word " + std::to_string(op_word));
    sim.advance(500 * kNs);
  }
  Words result = read(reg::kResult0, 9);
  write(reg::kResultPop, 0);
  std::array<uint32_t, 9> out;
  for (int i = 0; i < 9; i++) out[i] = result[i];
  return out;
}

// ============================================================================
// Traffic
// ============================================================================
void Bench::send(int port, const Bytes& bytes, int gap, int rx_er) {
  RxFrame frame;
  frame.bytes = bytes;
  frame.gap = gap;
  frame.rx_er_byte = rx_er;
  sources[port]->send(frame);
}

bool Bench::sources_idle() const {
  for (const auto& source : sources)
    if (source->busy() && source->clock_mode() != ClockMode::kStopped) return false;
  return true;
}

bool Bench::wait_sources_idle(uint64_t timeout) {
  return sim.run_until([this] { return sources_idle(); }, timeout);
}

bool Bench::sinks_idle() const {
  for (const auto& sink : sinks)
    if (sink->in_frame()) return false;
  return true;
}

// Waits until no transmit pin has carried a frame for the quiet time.
bool Bench::wait_quiet(uint64_t quiet, uint64_t timeout) {
  auto last = [this] {
    uint64_t latest = 0;
    for (const auto& sink : sinks) latest = std::max(latest, sink->last_activity());
    return latest;
  };
  return sim.run_until(
      [&] { return sinks_idle() && sim.now() >= last() + quiet; }, timeout);
}

std::vector<std::string> Bench::pin_errors() const {
  std::vector<std::string> errors;
  for (const auto& sink : sinks)
    for (const auto& text : sink->errors()) errors.push_back(text);
  return errors;
}
