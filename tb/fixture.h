// ----------------------------------------------------------------------------
// fixture.h : endpoints, bindings and event lists shared by tests
// ----------------------------------------------------------------------------
#pragma once

#include <array>
#include <map>
#include <set>
#include <string>
#include <vector>

#include "bench.h"
#include "frames.h"
#include "tests.h"
#include "vtep_model.h"

// Differences found in one trial, reported as one failure
struct Findings {
  std::vector<std::string> items;
  void check(bool condition, const std::string& text);
  void rise(const std::string& what, uint32_t before, uint32_t after, uint32_t expected);
  void report(TestContext& context, const std::string& label) const;
};

Words port_counters(Bench& bench, int port);
Words port_drops(Bench& bench, int port);

// passed frames, passed bytes and dropped frames, low words
std::array<uint32_t, 3> tenant_counters(Bench& bench, int tenant);

class EventList {
 public:
  EventList();

  std::vector<vtep::Event> events;
  std::vector<std::string> lines;
  vtep::Model model;                  // tracks placement for slot commands

  void comment(const std::string& text);
  vtep::Verdict add(const vtep::Event& event);
  void expect(int port, int reason);
  void net(int port, const Bytes& frame, int gap = 12, int rx_er = -1);
  void host(int port, const Bytes& frame, int gap = 12, int rx_er = -1);
  void command(int opcode, int table, const vtep::EntryWords& data);
  void write(uint16_t address, uint32_t value) { add(write_event(address, value)); }
  void link(int port, bool up) { add(link_event(port, up)); }
  void sync() { add(sync_event()); }

  std::string text() const;
  int next_tag = 1;
};

// Eight endpoints, two per host port, over both outer families, each with
// one bound workload.
struct World {
  World();
  std::vector<Endpoint> endpoints;
  std::vector<Workload> workloads;

  void install(EventList& list) const;
  Bytes frame(int index, int inner_length, int option_words = -1, uint8_t fill = 0) const;
};

// scenario writers, by file name without suffix
struct ScenarioWriter {
  std::string name;
  std::string description;
  void (*write)(EventList&);
};
std::vector<ScenarioWriter>& scenario_writers();
void write_fcs_fields(EventList& list);

// ============================================================================
// Counter reconciliation
// ============================================================================
// Sums of both reconciliation equations, each modulo 2^32. left_bytes is
// W(h) and left_frames the frames that left host port h whole, both found
// at the pins.
struct CounterSums {
  uint32_t passed_frames = 0;
  uint32_t passed_bytes  = 0;
  uint32_t bypassed      = 0;
  std::array<uint32_t, 4> tx_frames{};
  std::array<uint32_t, 4> discarded{};
  std::array<uint32_t, 4> discarded_bytes{};
  std::array<uint32_t, 4> left_frames{};
  std::array<uint32_t, 4> left_bytes{};
};

std::vector<std::string> reconcile(const CounterSums& sums);

// Watches the core reset from the start of a test. At the end, once traffic
// has drained, it reads the counters and the pins since the last reset and
// adds a failure for every equation that does not hold.
class Reconciliation : public Monitor {
 public:
  // The stand-in units have no register block, so there a soft reset ends
  // with the core reset.
  Reconciliation(Bench& bench, bool stand_in = false);
  ~Reconciliation() override;

  void before_eval(uint64_t now) override;
  void after_eval(uint64_t now) override;

  void check(TestContext& context);
  CounterSums read_sums(std::vector<std::string>& failures);

  // For a test that has drained its traffic after a soft reset that frames
  // crossed: the check then covers only what follows.
  void rebase();
  static Reconciliation*& active();

 private:
  CounterSums read_counters(std::vector<std::string>& failures);
  bool crossed_soft_reset(std::string& why) const;
  void measure_pins(CounterSums& sums, std::vector<std::string>& failures) const;
  void take_nibble(uint8_t nibble);

  Bench&   bench_;

  // tenants of every endpoint INSERT written at the QSPI pins
  std::set<int> tenants_;
  bool     last_sck_ = false;
  int      nibbles_ = 0;
  uint8_t  command_ = 0;
  uint16_t address_ = 0;
  uint32_t word_ = 0;
  std::array<uint32_t, 7> command_data_{};

  void*    core_rst_ = nullptr;
  void*    core_rst_global_ = nullptr;
  void*    accessible_ = nullptr;
  std::string missing_;
  bool     in_reset_ = false;
  bool     released_ = false;
  bool     waiting_ready_ = false;
  bool     global_ = false;
  bool     rebased_ = false;
  uint64_t reset_start_ = 0;
  uint64_t reset_end_ = 0;
  uint64_t since_ = 0;
  CounterSums base_;
  std::map<int, std::array<uint32_t, 2>> tenant_base_;
  std::map<int, std::array<uint32_t, 2>> tenant_now_;
};
