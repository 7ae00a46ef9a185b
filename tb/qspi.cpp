// ----------------------------------------------------------------------------
// qspi.cpp : QSPI controller at the pins
// ----------------------------------------------------------------------------
#include "qspi.h"

#include <algorithm>
#include <cstdio>

namespace {
constexpr uint8_t  kWrite = 0x02;
constexpr uint8_t  kRead  = 0x0B;
constexpr uint64_t kKept  = 100 * kNs;   // engine history kept behind now

int64_t signed_ps(uint64_t time) { return int64_t(time); }
}

QspiMaster::QspiMaster(Sim& sim) : sim_(sim) {
  auto& top = sim.top();
  top.qspi_sck = 0;
  top.qspi_cs_n = 1;
  top.qspi_io = 0xF;
  history_.push_back(Drive{0, 0, 0});
  sim.add_monitor(this);
}

bool QspiMaster::samples_late() const {
  switch (sample) {
    case Sample::kNextRising:    return false;
    case Sample::kHalfCycleLate: return true;
    case Sample::kBudget:        break;
  }
  return output_delay_max + 2 * trace + sample_setup > low_time;
}

// ============================================================================
// Engine outputs
// ============================================================================
// Every change of the engine's enables and data is kept for a while, so a
// sample can look back over its whole window at the controller.
void QspiMaster::after_eval(uint64_t now) {
  auto& top = sim_.top();
  uint8_t enable = top.qspi_io__en & 0xF;
  uint8_t value = top.qspi_io__out & enable;
  if (enable != history_.back().enable || value != history_.back().value) {
    history_.push_back(Drive{now, enable, value});
    while (history_.size() > 1 && history_[1].time + kKept <= now) history_.pop_front();
  }
  if (driving_ && enable)
    sim_.fail("QSPI contention: engine drives io while the controller does");
  if (check_idle_io && top.qspi_cs_n && enable)
    sim_.fail("QSPI io driven while cs_n is high at " + std::to_string(now / kNs) + " ns");
}

const QspiMaster::Drive& QspiMaster::engine_at(uint64_t time) const {
  for (auto it = history_.rbegin(); it != history_.rend(); ++it)
    if (it->time <= time) return *it;
  return history_.front();
}

bool QspiMaster::engine_changed(uint64_t after, uint64_t until) const {
  for (const Drive& entry : history_)
    if (entry.time > after && entry.time <= until) return true;
  return false;
}

bool QspiMaster::engine_enabled(uint64_t after, uint64_t until) const {
  if (engine_at(after).enable) return true;
  for (const Drive& entry : history_)
    if (entry.time > after && entry.time <= until && entry.enable) return true;
  return false;
}

// ============================================================================
// Pins
// ============================================================================
void QspiMaster::set_pins(bool sck, bool cs_n) {
  auto& top = sim_.top();
  top.qspi_sck = sck;
  top.qspi_cs_n = cs_n;
  top.qspi_io = driving_ ? value_ : 0xF;
  sim_.eval_now();
}

// The engine's pad keeps driving for up to the latest output delay after
// its enable falls, so the controller must not start driving inside it.
void QspiMaster::drive(bool enable, uint8_t value) {
  uint64_t now = sim_.now();
  if (enable && !driving_) {
    uint64_t from = now > output_delay_max ? now - output_delay_max : 0;
    if (engine_enabled(from, now))
      sim_.fail("QSPI contention: engine enable on less than " +
                std::to_string(output_delay_max) + " ps before the controller drives io");
  }
  driving_ = enable;
  value_ = value & 0xF;
}

// ============================================================================
// Phases
// ============================================================================
void QspiMaster::begin() {
  sim_.advance_to(std::max(sim_.now(), cs_rise_ + cs_high));
  start_ = sim_.now();
  transactions_++;
}

// Sends nibbles on rising edges, the first set up at the fall of cs_n and
// each next one driven on the falling edge before it. Returns at the last
// rising edge.
void QspiMaster::send(const std::vector<uint8_t>& nibbles) {
  drive(true, nibbles[0]);
  set_pins(false, false);
  sim_.advance(cs_setup);
  for (size_t i = 0; i < nibbles.size(); i++) {
    if (i > 0) {
      sim_.advance(high_time);
      last_fall_ = sim_.now();
      drive(true, nibbles[i]);
      set_pins(false, false);
      sim_.advance(low_time);
    }
    set_pins(true, false);
  }
}

// With cs_after_fall zero, sck falls and cs_n rises in one time slot, in
// one evaluation or in two of either order.
void QspiMaster::last_fall() {
  last_fall_ = sim_.now();
  drive(false, 0xF);
  if (cs_after_fall == 0) {
    if (last_fall_order == Order::kCsFirst) set_pins(true, true);
    if (last_fall_order == Order::kSckFirst) set_pins(false, false);
    set_pins(false, true);
  } else {
    set_pins(false, false);
    sim_.advance(cs_after_fall);
    set_pins(false, true);
  }
  cs_rise_ = sim_.now();
}

// End of a write, from its last rising edge. With early_cs, cs_n rises
// while sck is still high and sck falls afterwards.
void QspiMaster::finish(uint64_t early_cs) {
  if (early_cs) {
    sim_.advance(early_cs);
    drive(false, 0xF);
    set_pins(true, true);
    sim_.advance(high_time - early_cs);
    set_pins(false, true);
    cs_rise_ = sim_.now();
    return;
  }
  sim_.advance(high_time);
  last_fall();
}

// Falling edge after the last address nibble, where the controller
// releases io for the engine.
void QspiMaster::turn_around() {
  sim_.advance(high_time);
  last_fall_ = sim_.now();
  if (!drive_in_reads) drive(false, 0xF);
  set_pins(false, false);
}

void QspiMaster::clock(bool last) {
  sim_.advance(low_time);
  set_pins(true, false);
  sim_.advance(high_time);
  if (last) {
    last_fall();
    return;
  }
  last_fall_ = sim_.now();
  set_pins(false, false);
}

void QspiMaster::dummy_clocks() {
  for (int i = 0; i < 8; i++) clock(false);
}

// ============================================================================
// Read sampling
// ============================================================================
// A nibble launched on a falling edge reaches the controller after the
// output delay and the io trace. The controller's sck edge leads the one at
// the engine pin by up to the sck trace. The engine's output must therefore
// hold one value from the sample point less both traces, the setup and the
// latest output delay, until the sample point plus the hold less the
// earliest output delay. Both bounds lie before the sample point, so the
// check runs there.
QspiMaster::Nibble QspiMaster::clock_in(bool last) {
  uint64_t launch = last_fall_;
  bool late = samples_late();
  Nibble nibble{};
  auto take = [&] {
    uint64_t now = sim_.now();
    if (output_delay_min < sample_hold)
      sim_.fail("QSPI sample window ends after the sample point");
    uint64_t lead = 2 * trace + sample_setup + output_delay_max;
    uint64_t opens = now > lead ? now - lead : 0;
    uint64_t closes = now + sample_hold - output_delay_min;
    const Drive& held = engine_at(opens);
    nibble.time = now;
    nibble.enable = held.enable;
    nibble.value = held.value;
    nibble.stable = !engine_changed(opens, closes);
    if (nibble.stable) return;
    for (const Drive& entry : history_)
      if (entry.time > opens && entry.time <= closes) {
        changed_ = "QSPI read data changed " +
                   std::to_string(signed_ps(entry.time) - signed_ps(launch)) +
                   " ps after the launching edge, inside the sample window from " +
                   std::to_string(signed_ps(opens) - signed_ps(launch)) + " to " +
                   std::to_string(signed_ps(closes) - signed_ps(launch)) + " ps";
        break;
      }
  };

  sim_.advance(low_time);
  if (!late) take();
  set_pins(true, false);
  sim_.advance(high_time);
  if (late) take();
  if (last) {
    last_fall();
  } else {
    last_fall_ = sim_.now();
    set_pins(false, false);
  }
  return nibble;
}

void QspiMaster::read_data(int nibbles, std::vector<Nibble>* samples) {
  if (nibbles == 0) {
    sim_.advance(cs_after_fall);
    drive(false, 0xF);
    set_pins(false, true);
    cs_rise_ = sim_.now();
    return;
  }
  for (int i = 0; i < nibbles; i++) {
    Nibble nibble = clock_in(i + 1 == nibbles);
    if (samples) {
      samples->push_back(nibble);
      continue;
    }
    if (!nibble.stable) sim_.fail(changed_);
    if (nibble.enable != 0xF) sim_.fail("QSPI read data not driven at the sample point");
    sampled_.push_back(nibble.value);
  }
}

// ============================================================================
// Transactions
// ============================================================================
static std::vector<uint8_t> header(uint8_t command, uint16_t address) {
  std::vector<uint8_t> nibbles = {uint8_t(command >> 4), uint8_t(command & 0xF)};
  for (int i = 3; i >= 0; i--) nibbles.push_back((address >> (4 * i)) & 0xF);
  return nibbles;
}

void QspiMaster::write(uint16_t address, const std::vector<uint32_t>& words) {
  write_raw(address, words, 0, 0);
}

void QspiMaster::write_raw(uint16_t address, const std::vector<uint32_t>& words,
                           int extra_nibbles, uint64_t early_cs) {
  begin();
  std::vector<uint8_t> nibbles = header(kWrite, address);
  for (uint32_t word : words)
    for (int i = 7; i >= 0; i--) nibbles.push_back((word >> (4 * i)) & 0xF);
  for (int i = 0; i < extra_nibbles; i++) nibbles.push_back(0xA);
  words_ += words.size();
  send(nibbles);
  finish(early_cs);
}

std::vector<uint32_t> QspiMaster::read(uint16_t address, int count) {
  begin();
  send(header(kRead, address));
  turn_around();
  dummy_clocks();
  sampled_.clear();
  read_data(8 * count, nullptr);
  std::vector<uint32_t> words;
  for (int w = 0; w < count; w++) {
    uint32_t word = 0;
    for (int i = 0; i < 8; i++) word = (word << 4) | sampled_[size_t(8 * w + i)];
    words.push_back(word);
  }
  words_ += uint64_t(count);
  return words;
}

void QspiMaster::read_partial(uint16_t address, int nibbles) {
  begin();
  send(header(kRead, address));
  turn_around();
  dummy_clocks();
  sampled_.clear();
  read_data(nibbles, nullptr);
}

std::vector<QspiMaster::Nibble> QspiMaster::read_nibbles(uint16_t address, int nibbles) {
  begin();
  send(header(kRead, address));
  turn_around();
  dummy_clocks();
  std::vector<Nibble> samples;
  read_data(nibbles, &samples);
  return samples;
}

void QspiMaster::abandon() {
  drive(false, 0xF);
  set_pins(false, true);
  cs_rise_ = sim_.now();
}

void QspiMaster::cut(bool read, uint16_t address, int clocks) {
  begin();
  std::vector<uint8_t> nibbles = header(read ? kRead : kWrite, address);
  int driven = read ? std::min(clocks, int(nibbles.size())) : clocks;
  nibbles.resize(size_t(driven), 0xA);
  send(nibbles);
  if (driven == clocks) {
    finish(0);
    return;
  }
  turn_around();
  for (int i = driven; i < clocks; i++) clock(i + 1 == clocks);
}
