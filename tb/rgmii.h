// ----------------------------------------------------------------------------
// rgmii.h : RGMII receive drivers and transmit monitors
// ----------------------------------------------------------------------------
#pragma once

#include <cstdint>
#include <deque>
#include <string>
#include <vector>

#include "sim.h"

using Bytes = std::vector<uint8_t>;

// ports 0-3 are network ports, 4-7 host ports
constexpr int kPorts = 8;
inline bool is_host(int port) { return port >= 4; }
std::string port_name(int port);

// ============================================================================
// Receive side, driven by the testbench as the PHY
// ============================================================================
struct RxFrame {
  Bytes    bytes;                 // after the SFD, FCS included
  int      rx_er_byte = -1;
  int      gap        = 12;
  uint64_t tag        = 0;
  uint64_t first_byte_time = 0;   // rising edge of byte 0, set when sent
  bool     aborted = false;
  bool     raw = false;             // bytes sent as they are, no preamble or SFD
  int      link_down_after = -1;    // idle bytes after the frame before the link drops
  uint64_t last_byte_time = 0;      // rising edge of the last byte, set when sent

  // RXC stops, with RXD and RX_CTL held, once pause_after bytes after the
  // SFD have been sent, and its next edge comes pause picoseconds after its
  // last one. The rest of the frame follows.
  int      pause_after = -1;
  uint64_t pause = 0;
  uint64_t pause_start_time = 0;    // falling edge of the last byte before it
};

enum class ClockMode { kNormal, kStopped, kSlow };

class RgmiiSource : public Agent {
 public:
  RgmiiSource(Sim& sim, int port, double ppm, double phase);

  uint64_t next_time() const override { return next_ps_; }
  bool fire(uint64_t now) override;

  void send(const RxFrame& frame) { queue_.push_back(frame); }
  bool idle() const { return queue_.empty() && state_ == State::kIdle; }
  bool busy() const { return !idle(); }
  uint64_t backlog_time() const;

  // A PHY reset: the frame on the wire stops and the queue is dropped.
  void reset_phy();

  void set_link(bool up) { link_up_ = up; }
  bool link() const { return link_up_; }
  // rising edge of the last byte of the frame on the wire, kNever before
  // its first byte has been sent
  uint64_t frame_end_time() const;
  // rising edge of the first idle byte with the link down, from link_down_after
  uint64_t link_lost_time() const { return link_lost_; }
  void set_clock(ClockMode mode);
  ClockMode clock_mode() const { return mode_; }
  double ppm() const { return ppm_; }

  std::vector<RxFrame>& sent() { return sent_; }
  uint64_t period_fs() const { return period_fs_; }

 private:
  enum class State { kIdle, kGap, kPreamble, kData };

  void next_byte();
  uint8_t idle_status();
  void drive(uint8_t nibble, bool ctl);
  void drive_clock(bool level);

  Sim&     sim_;
  int      port_;
  double   ppm_;
  uint64_t period_fs_;
  uint64_t cycle_fs_;             // time of the current rising edge
  int      quarter_ = 0;
  uint64_t next_ps_;
  ClockMode mode_ = ClockMode::kNormal;
  bool     link_up_ = true;

  std::deque<RxFrame> queue_;
  std::vector<RxFrame> sent_;
  State    state_ = State::kIdle;
  RxFrame  current_;
  int      index_ = 0;
  uint64_t first_fs_ = 0;
  int      down_in_ = -1;
  uint64_t link_lost_ = kNever;
  int      gap_left_ = 0;
  uint8_t  byte_ = 0;
  bool     dv_ = false;
  bool     er_ = false;
};

// ============================================================================
// Transmit side, received by the testbench as the PHY
// ============================================================================
struct TxFrame {
  Bytes    bytes;                 // after the SFD
  bool     tx_error = false;
  uint64_t first_byte_time = 0;   // rising edge of byte 0
  uint64_t end_time = 0;
};

class RgmiiSink : public Monitor {
 public:
  RgmiiSink(Sim& sim, int port);

  void before_eval(uint64_t now) override;
  void after_eval(uint64_t now) override;

  std::vector<TxFrame>& frames() { return frames_; }
  bool in_frame() const { return in_frame_; }
  uint64_t last_activity() const { return last_activity_; }
  std::vector<std::string> errors() const;
  void clear_errors(uint64_t before = kNever);

 private:
  struct Pins {
    bool    txc;
    bool    ctl;
    uint8_t txd;
  };
  Pins read() const;
  void sample(bool rising_phase, const Pins& pins, uint64_t edge_time);
  void take_byte(uint8_t value, bool enable, bool error, uint64_t edge_time);
  void error(const std::string& text);

  Sim& sim_;
  int  port_;
  bool last_txc_ = false;
  std::deque<std::pair<uint64_t, bool>> pending_;   // sample time, rising phase

  uint8_t  low_nibble_ = 0;
  bool     enable_ = false;
  uint64_t low_time_ = 0;
  bool     have_low_ = false;

  bool     in_frame_ = false;
  bool     after_sfd_ = false;
  int      preamble_ = 0;
  int      idle_bytes_ = 1000;
  TxFrame  current_;
  std::vector<TxFrame> frames_;
  uint64_t last_activity_ = 0;
  std::vector<std::pair<uint64_t, std::string>> errors_;
};
