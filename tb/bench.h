// ----------------------------------------------------------------------------
// bench.h : pins, clocks and register access of the whole engine
// ----------------------------------------------------------------------------
#pragma once

#include <array>
#include <cstdint>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "probe.h"
#include "qspi.h"
#include "rgmii.h"
#include "sim.h"

// ============================================================================
// Registers
// ============================================================================
namespace reg {
constexpr uint16_t kId          = 0x0000;
constexpr uint16_t kControl     = 0x0001;
constexpr uint16_t kStatus      = 0x0002;
constexpr uint16_t kIrqStatus   = 0x0003;
constexpr uint16_t kIrqEnable   = 0x0004;
constexpr uint16_t kDiscarded   = 0x0005;
constexpr uint16_t kTimestampLo = 0x0006;
constexpr uint16_t kCmdData0    = 0x0010;
constexpr uint16_t kCmdOp       = 0x0017;
constexpr uint16_t kCmdDropped  = 0x0018;
constexpr uint16_t kResult0     = 0x0020;
constexpr uint16_t kResultPop   = 0x0029;
constexpr uint16_t kParityInfo  = 0x0030;
constexpr uint16_t kParityCount = 0x0031;
constexpr uint16_t kLogStatus   = 0x0040;
constexpr uint16_t kLogPop      = 0x0041;
constexpr uint16_t kLogOverflow = 0x0042;
constexpr uint16_t kLogEntry0   = 0x0080;
constexpr uint16_t kPortCounter = 0x0100;
constexpr uint16_t kPortDrop    = 0x0200;
constexpr uint16_t kTenant      = 0x4000;

constexpr uint32_t kIdValue         = 0x56540001;
constexpr uint32_t kStatusReady     = 1u << 0;
constexpr uint32_t kStatusBusy      = 1u << 1;
constexpr uint32_t kStatusResult    = 1u << 2;
constexpr uint32_t kStatusLog       = 1u << 3;
}  // namespace reg

// ============================================================================
// Reference oscillator
// ============================================================================
class Oscillator : public Agent {
 public:
  Oscillator(Sim& sim, uint64_t first_edge) : sim_(sim), next_(first_edge) {
    sim.add_agent(this);
  }
  uint64_t next_time() const override { return next_; }
  bool fire(uint64_t now) override {
    level_ = !level_;
    sim_.top().osc_clk = level_;
    next_ = now + 20 * kNs;
    return true;
  }

 private:
  Sim&     sim_;
  uint64_t next_;
  bool     level_ = false;
};

// ============================================================================
// Bench
// ============================================================================
using Words = std::vector<uint32_t>;

class Bench {
 public:
  Bench(const std::string& name, uint64_t seed, uint32_t initial_seed = 0);

  Sim                 sim;
  std::mt19937_64     random;
  Oscillator          oscillator;
  std::vector<std::unique_ptr<RgmiiSource>> sources;
  std::vector<std::unique_ptr<RgmiiSink>>   sinks;
  QspiMaster          qspi;

  // reset and bring-up
  void set_reset(bool asserted);
  void power_up();
  bool wait_ready(uint64_t timeout);
  bool wait_ports(uint8_t expected, uint64_t timeout);
  uint8_t ports_up();

  // register access
  uint32_t read(uint16_t address) { await_release(); return qspi.read(address, 1)[0]; }
  Words read(uint16_t address, int count) { await_release(); return qspi.read(address, count); }
  void write(uint16_t address, uint32_t value) { await_release(); qspi.write(address, {value}); }

  // table command through the pins; returns RESULT0-8
  std::array<uint32_t, 9> command(const std::array<uint32_t, 7>& data, uint32_t op_word);

  // traffic
  void send(int port, const Bytes& bytes, int gap = 12, int rx_er = -1);
  bool sources_idle() const;
  bool wait_sources_idle(uint64_t timeout);
  bool sinks_idle() const;
  bool wait_quiet(uint64_t quiet, uint64_t timeout);
  std::vector<std::string> pin_errors() const;

  uint64_t period_ps(int port) const { return sources[port]->period_fs() / 1000; }

 private:
  void await_release();

  std::unique_ptr<ReleaseWatch> core_release_;
};
