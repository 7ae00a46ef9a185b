// ----------------------------------------------------------------------------
// qspi.h : QSPI controller at the pins
// ----------------------------------------------------------------------------
#pragma once

#include <cstdint>
#include <deque>
#include <string>
#include <vector>

#include "sim.h"

class QspiMaster : public Monitor {
 public:
  explicit QspiMaster(Sim& sim);

  // ==========================================================================
  // Timing
  // ==========================================================================
  uint64_t high_time     = 11 * kNs;     // 50 MHz at 45/55 duty
  uint64_t low_time      = 9 * kNs;
  uint64_t cs_setup      = 10 * kNs;     // cs_n low to first rising edge
  uint64_t cs_high       = 40 * kNs;     // minimum between transactions
  uint64_t cs_after_fall = 5 * kNs;      // last falling edge to cs_n high, 0 for the same slot

  // Order of the last falling edge and the rise of cs_n within one slot
  enum class Order { kTogether, kCsFirst, kSckFirst };
  Order last_fall_order = Order::kTogether;

  // io must be released while cs_n is high; cleared by a test that checks
  // the pins itself
  bool check_idle_io = true;

  // ==========================================================================
  // Read sampling
  // ==========================================================================
  // The output delays are the harness figures of the Interface, section
  // 8.2 (the register bus routed alone on its pins), the enable of the first
  // nibble for both, until the full-device I/O report replaces them. The rest
  // are the budget's assumed board and controller figures.
  uint64_t output_delay_max = 5040;      // ps, sck pin to io pin
  uint64_t output_delay_min = 4310;
  uint64_t trace            = 1000;      // each way
  uint64_t sample_setup     = 2000;
  uint64_t sample_hold      = 1000;

  enum class Sample { kBudget, kNextRising, kHalfCycleLate };
  Sample sample = Sample::kBudget;

  // The budget samples on the next rising edge when the low time covers the
  // latest output delay, both traces and the setup, else half a cycle late.
  bool samples_late() const;

  // ==========================================================================
  // Transactions
  // ==========================================================================
  void write(uint16_t address, const std::vector<uint32_t>& words);
  std::vector<uint32_t> read(uint16_t address, int count);

  // Raw write for framing tests: sends extra_nibbles of a further word
  // after the whole ones, and raises cs_n early_cs ps after the last
  // rising edge when early_cs is non-zero.
  void write_raw(uint16_t address, const std::vector<uint32_t>& words,
                 int extra_nibbles, uint64_t early_cs);
  // Read that stops after some nibbles of the first word.
  void read_partial(uint16_t address, int nibbles);
  // Transaction cut after a number of rising edges in any phase. Write data
  // nibbles are 0xA, and a read leaves io released after its address.
  void cut(bool read, uint16_t address, int clocks);

  // Read whose samples are recorded without the drive and stability
  // checks, for reads that a reset cuts. The contention checks stay on.
  struct Nibble {
    uint64_t time;
    uint8_t  enable;
    uint8_t  value;
    bool     stable;
  };
  std::vector<Nibble> read_nibbles(uint16_t address, int nibbles);

  // Keeps io driven through the read data, only to see the contention
  // check fire.
  bool drive_in_reads = false;

  // Ends a transaction that a failed check left open.
  void abandon();

  void after_eval(uint64_t now) override;

  uint64_t transactions() const { return transactions_; }
  uint64_t last_start() const { return start_; }     // cs_n fall of the last transaction
  uint64_t last_end() const { return cs_rise_; }
  uint64_t words() const { return words_; }

 private:
  struct Drive {
    uint64_t time;
    uint8_t  enable;
    uint8_t  value;
  };

  void begin();
  void send(const std::vector<uint8_t>& nibbles);
  void finish(uint64_t early_cs);
  void turn_around();
  void clock(bool last);
  void last_fall();
  void set_pins(bool sck, bool cs_n);
  void drive(bool enable, uint8_t value);
  void dummy_clocks();
  Nibble clock_in(bool last);
  void read_data(int nibbles, std::vector<Nibble>* samples);

  const Drive& engine_at(uint64_t time) const;
  bool engine_changed(uint64_t after, uint64_t until) const;
  bool engine_enabled(uint64_t after, uint64_t until) const;

  Sim&     sim_;
  bool     driving_ = false;
  uint8_t  value_ = 0xF;
  uint64_t cs_rise_ = 0;
  uint64_t start_ = 0;
  uint64_t last_fall_ = 0;
  std::deque<Drive> history_;
  std::vector<uint8_t> sampled_;
  std::string changed_;
  uint64_t transactions_ = 0;
  uint64_t words_ = 0;
};
