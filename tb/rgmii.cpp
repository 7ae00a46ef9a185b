// ----------------------------------------------------------------------------
// rgmii.cpp : RGMII receive drivers and transmit monitors
// ----------------------------------------------------------------------------
#include "rgmii.h"

#include <cstdio>
#include <cstdlib>

std::string port_name(int port) {
  return (is_host(port) ? "host" : "net") + std::to_string(port & 3);
}

namespace {

constexpr uint64_t kPeriodFs = 8'000'000;        // 125 MHz
constexpr uint64_t kSlowPeriodFs = 40'000'000;   // 25 MHz
constexpr uint8_t kInbandUp = 0xD;               // full duplex, 1000 Mb/s, link
constexpr uint8_t kInbandDown = 0xC;

template <typename T>
void set_bit(T& word, int bit, bool value) {
  word = value ? T(word | (T(1) << bit)) : T(word & ~(T(1) << bit));
}

// every frame of a network port as it goes on the wire, one hex line each,
// while VTEP_FRAME_DUMP names a file
void dump_frame(int port, const RxFrame& frame) {
  static FILE* file = [] {
    const char* path = std::getenv("VTEP_FRAME_DUMP");
    if (!path || !*path) return static_cast<FILE*>(nullptr);
    FILE* opened = std::fopen(path, "w");
    if (!opened) {
      std::fprintf(stderr, "cannot write the frame dump %s\n", path);
      std::exit(2);
    }
    return opened;
  }();
  if (!file) return;
  std::fprintf(file, "%s%s ", port_name(port).c_str(), frame.raw ? " raw" : "");
  for (uint8_t byte : frame.bytes) std::fprintf(file, "%02x", byte);
  std::fprintf(file, "\n");
  std::fflush(file);
}

}  // namespace

// ============================================================================
// Receive driver
// ============================================================================
RgmiiSource::RgmiiSource(Sim& sim, int port, double ppm, double phase)
    : sim_(sim), port_(port), ppm_(ppm) {
  period_fs_ = uint64_t(double(kPeriodFs) * (1.0 + ppm * 1e-6) + 0.5);
  cycle_fs_ = uint64_t(phase * double(period_fs_)) + 1000;
  quarter_ = 0;
  next_ps_ = cycle_fs_ / 1000;
  byte_ = kInbandUp;
  drive(byte_ & 0xF, false);
  sim.add_agent(this);
}

void RgmiiSource::drive_clock(bool level) {
  auto& top = sim_.top();
  if (is_host(port_)) set_bit(top.host_rxc, port_ & 3, level);
  else set_bit(top.net_rxc, port_, level);
}

void RgmiiSource::drive(uint8_t nibble, bool ctl) {
  auto& top = sim_.top();
  int lane = port_ & 3;
  if (is_host(port_)) {
    top.host_rxd = uint16_t((top.host_rxd & ~(0xF << (4 * lane))) | (nibble << (4 * lane)));
    set_bit(top.host_rx_ctl, lane, ctl);
  } else {
    top.net_rxd = uint16_t((top.net_rxd & ~(0xF << (4 * lane))) | (nibble << (4 * lane)));
    set_bit(top.net_rx_ctl, lane, ctl);
  }
}

void RgmiiSource::set_clock(ClockMode mode) {
  if (mode == mode_) return;
  uint64_t now_fs = sim_.now() * 1000;
  if (mode_ == ClockMode::kStopped) {
    // the PHY drops the frame it was sending when its clock stopped
    if (state_ != State::kIdle) {
      current_.aborted = true;
      sent_.push_back(current_);
      state_ = State::kIdle;
      dv_ = false;
      er_ = false;
      byte_ = link_up_ ? kInbandUp : kInbandDown;
      drive(byte_ & 0xF, false);
    }
    cycle_fs_ = now_fs + 3'000'000;
    quarter_ = 0;
  }
  mode_ = mode;
  if (mode == ClockMode::kStopped) {
    next_ps_ = kNever;
    return;
  }
  period_fs_ = mode == ClockMode::kSlow ? kSlowPeriodFs
                                        : uint64_t(double(kPeriodFs) * (1.0 + ppm_ * 1e-6) + 0.5);
  next_ps_ = (cycle_fs_ + quarter_ * period_fs_ / 4) / 1000;
  if (next_ps_ < sim_.now()) next_ps_ = sim_.now() + 1;
}

void RgmiiSource::reset_phy() {
  queue_.clear();
  if (state_ != State::kIdle) {
    current_.aborted = true;
    sent_.push_back(current_);
    state_ = State::kIdle;
  }
}

uint64_t RgmiiSource::backlog_time() const {
  uint64_t bytes = 0;
  for (const auto& frame : queue_) bytes += frame.bytes.size() + 8 + frame.gap;
  if (state_ != State::kIdle) bytes += current_.bytes.size() + 8 + current_.gap;
  return bytes * (period_fs_ / 1000);
}

uint64_t RgmiiSource::frame_end_time() const {
  if (state_ != State::kData || index_ == 0) return kNever;
  return (first_fs_ + (current_.bytes.size() - 1) * period_fs_) / 1000;
}

uint8_t RgmiiSource::idle_status() {
  if (down_in_ >= 0 && down_in_-- == 0) {
    link_up_ = false;
    link_lost_ = (cycle_fs_ + period_fs_) / 1000;
  }
  return link_up_ ? kInbandUp : kInbandDown;
}

void RgmiiSource::next_byte() {
  for (;;) {
    switch (state_) {
      case State::kIdle:
        if (queue_.empty()) {
          byte_ = idle_status();
          dv_ = er_ = false;
          return;
        }
        current_ = queue_.front();
        queue_.pop_front();
        if (!is_host(port_)) dump_frame(port_, current_);
        gap_left_ = current_.gap;
        state_ = State::kGap;
        continue;
      case State::kGap:
        if (gap_left_ > 0) {
          gap_left_--;
          byte_ = idle_status();
          dv_ = er_ = false;
          return;
        }
        state_ = current_.raw ? State::kData : State::kPreamble;
        index_ = 0;
        continue;
      case State::kPreamble:
        byte_ = index_ < 7 ? 0x55 : 0xD5;
        dv_ = true;
        er_ = false;
        if (++index_ == 8) {
          state_ = State::kData;
          index_ = 0;
        }
        return;
      case State::kData:
        if (index_ < int(current_.bytes.size())) {
          if (index_ == 0) {
            first_fs_ = cycle_fs_ + period_fs_;
            current_.first_byte_time = first_fs_ / 1000;
          }
          byte_ = current_.bytes[index_];
          dv_ = true;
          er_ = index_ == current_.rx_er_byte;
          index_++;
          return;
        }
        current_.last_byte_time = cycle_fs_ / 1000;
        down_in_ = current_.link_down_after;
        sent_.push_back(current_);
        state_ = State::kIdle;
        continue;
    }
  }
}

// Data changes halfway between clock edges and is sampled only on them, so
// those slots need no evaluation of their own.
bool RgmiiSource::fire(uint64_t now) {
  // clock pause inside a frame, after the falling edge of its last byte sent
  if (quarter_ == 3 && state_ == State::kData && index_ == current_.pause_after) {
    uint64_t delay = current_.pause * 1000 - period_fs_ / 2;
    current_.pause_start_time = (cycle_fs_ + period_fs_ / 2) / 1000;
    current_.pause_after = -1;
    cycle_fs_ += delay;
    first_fs_ += delay;
    next_ps_ = (cycle_fs_ + quarter_ * period_fs_ / 4) / 1000;
    return false;
  }

  (void)now;
  bool edge = quarter_ % 2 == 0;
  switch (quarter_) {
    case 0: drive_clock(true); break;
    case 1: drive(byte_ >> 4, dv_ != er_); break;
    case 2: drive_clock(false); break;
    case 3:
      next_byte();
      drive(byte_ & 0xF, dv_);
      break;
  }
  if (++quarter_ == 4) {
    quarter_ = 0;
    cycle_fs_ += period_fs_;
  }
  next_ps_ = (cycle_fs_ + quarter_ * period_fs_ / 4) / 1000;
  return edge;
}

// ============================================================================
// Transmit monitor
// ============================================================================
// Data leaves edge-aligned with TXC, so each half period is sampled a quarter
// period after the edge that starts it, as the PHY's internal delay would.
RgmiiSink::RgmiiSink(Sim& sim, int port) : sim_(sim), port_(port) {
  sim.add_monitor(this);
}

RgmiiSink::Pins RgmiiSink::read() const {
  auto& top = sim_.top();
  int lane = port_ & 3;
  Pins pins;
  if (is_host(port_)) {
    pins.txc = (top.host_txc >> lane) & 1;
    pins.ctl = (top.host_tx_ctl >> lane) & 1;
    pins.txd = (top.host_txd >> (4 * lane)) & 0xF;
  } else {
    pins.txc = (top.net_txc >> lane) & 1;
    pins.ctl = (top.net_tx_ctl >> lane) & 1;
    pins.txd = (top.net_txd >> (4 * lane)) & 0xF;
  }
  return pins;
}

void RgmiiSink::before_eval(uint64_t now) {
  if (pending_.empty()) return;
  Pins pins = read();
  while (!pending_.empty() && pending_.front().first <= now) {
    bool rising = pending_.front().second;
    uint64_t edge_time = pending_.front().first - 2 * kNs;
    pending_.pop_front();
    sample(rising, pins, edge_time);
  }
}

void RgmiiSink::after_eval(uint64_t now) {
  Pins pins = read();
  if (pins.txc != last_txc_) {
    last_txc_ = pins.txc;
    pending_.emplace_back(now + 2 * kNs, pins.txc);
  }
}

void RgmiiSink::error(const std::string& text) {
  if (errors_.size() < 20)
    errors_.emplace_back(sim_.now(), port_name(port_) + " at " +
                                         std::to_string(sim_.now() / kNs) + " ns: " + text);
}

std::vector<std::string> RgmiiSink::errors() const {
  std::vector<std::string> texts;
  for (const auto& error : errors_) texts.push_back(error.second);
  return texts;
}

void RgmiiSink::clear_errors(uint64_t before) {
  std::vector<std::pair<uint64_t, std::string>> kept;
  for (const auto& error : errors_)
    if (error.first >= before) kept.push_back(error);
  errors_ = kept;
}

void RgmiiSink::sample(bool rising_phase, const Pins& pins, uint64_t edge_time) {
  if (rising_phase) {
    low_nibble_ = pins.txd;
    enable_ = pins.ctl;
    low_time_ = edge_time;
    have_low_ = true;
    return;
  }
  if (!have_low_) return;
  have_low_ = false;
  take_byte(uint8_t(low_nibble_ | (pins.txd << 4)), enable_, enable_ != pins.ctl, low_time_);
}

void RgmiiSink::take_byte(uint8_t value, bool enable, bool error_flag, uint64_t edge_time) {
  if (!enable) {
    if (error_flag && in_frame_) error("TX_ER outside TX_EN");
    if (in_frame_) {
      if (after_sfd_) {
        current_.end_time = edge_time;
        frames_.push_back(current_);
      } else {
        error("frame ended inside the preamble");
      }
      in_frame_ = false;
      idle_bytes_ = 0;
    }
    idle_bytes_++;
    return;
  }

  last_activity_ = edge_time;
  if (!in_frame_) {
    if (idle_bytes_ < 12) error("inter-frame gap of " + std::to_string(idle_bytes_) + " bytes");
    in_frame_ = true;
    after_sfd_ = false;
    preamble_ = 0;
    current_ = TxFrame{};
  }
  if (!after_sfd_) {
    if (error_flag) current_.tx_error = true;
    if (value == 0x55) {
      preamble_++;
    } else if (value == 0xD5) {
      if (preamble_ != 7) error("preamble of " + std::to_string(preamble_) + " bytes");
      after_sfd_ = true;
    } else {
      error("bad preamble byte");
      after_sfd_ = true;
      current_.bytes.push_back(value);
    }
    return;
  }
  if (current_.bytes.empty()) current_.first_byte_time = edge_time;
  if (error_flag) current_.tx_error = true;
  current_.bytes.push_back(value);
}
