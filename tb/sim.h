// ----------------------------------------------------------------------------
// sim.h : event kernel around the Verilated top level
// ----------------------------------------------------------------------------
#pragma once

#include <cstdint>
#include <functional>
#include <memory>
#include <queue>
#include <string>
#include <vector>

#include "Vvtep_top.h"
#include "verilated.h"

constexpr uint64_t kNever = UINT64_MAX;
constexpr uint64_t kNs    = 1000;      // kernel time is in picoseconds
constexpr uint64_t kUs    = 1000 * kNs;
constexpr uint64_t kMs    = 1000 * kUs;

// ============================================================================
// Agents and monitors
// ============================================================================
// An agent drives inputs at times of its own choosing. It returns false
// from fire() when it changed only inputs that no logic samples until a
// later clock edge, so the slot needs no evaluation. A monitor reads the
// outputs just before and just after every evaluation.
class Agent {
 public:
  virtual ~Agent() = default;
  virtual uint64_t next_time() const = 0;
  virtual bool fire(uint64_t now) = 0;
};

class Monitor {
 public:
  virtual ~Monitor() = default;
  virtual void before_eval(uint64_t now) {}
  virtual void after_eval(uint64_t now) {}
};

struct TestFailure {
  std::string reason;
};

// ============================================================================
// Kernel
// ============================================================================
class Sim {
 public:
  // A nonzero initial_seed starts every variable at a random value drawn
  // from that seed, as --x-initial unique allows, rather than at zero.
  Sim(const std::string& name, bool trace, uint32_t initial_seed = 0);
  ~Sim();

  Vvtep_top& top() { return *top_; }
  uint64_t now() const { return now_; }

  void add_agent(Agent* agent) { agents_.push_back(agent); }
  void add_monitor(Monitor* monitor) { monitors_.push_back(monitor); }
  void remove_monitor(Monitor* monitor);
  void at(uint64_t time, std::function<void()> action);

  // Processes every time slot before time, then moves to it.
  void advance_to(uint64_t time);
  void advance(uint64_t delta) { advance_to(now_ + delta); }

  // Evaluates the current slot after the caller changed inputs.
  void eval_now();

  // Runs until done() holds, checking it after every slot.
  bool run_until(const std::function<bool()>& done, uint64_t timeout);

  void set_deadline(uint64_t time) { deadline_ = time; }
  [[noreturn]] void fail(const std::string& reason);

  uint64_t evaluations() const { return evaluations_; }
  bool skip_data_slots = true;

  // While set, an evaluation in which a simulation check fires is counted
  // and the run goes on.
  bool     tolerate_checks = false;
  uint64_t checks_tolerated = 0;
  uint64_t first_tolerated = kNever;
  uint64_t last_tolerated = 0;
  void write_coverage(const std::string& path);

 private:
  struct Timer {
    uint64_t time;
    uint64_t order;
    std::function<void()> action;
    bool operator>(const Timer& other) const {
      return time != other.time ? time > other.time : order > other.order;
    }
  };

  uint64_t next_slot() const;
  void run_slot(uint64_t time, bool forced);

  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vvtep_top> top_;
  std::vector<Agent*> agents_;
  std::vector<Monitor*> monitors_;
  std::priority_queue<Timer, std::vector<Timer>, std::greater<Timer>> timers_;
  uint64_t timer_order_ = 0;
  uint64_t now_ = 0;
  uint64_t deadline_ = kNever;
  uint64_t evaluations_ = 0;
};
