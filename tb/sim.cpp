// ----------------------------------------------------------------------------
// sim.cpp : event kernel around the Verilated top level
// ----------------------------------------------------------------------------
#include "sim.h"

#include <algorithm>
#include <cstdio>

Sim::Sim(const std::string& name, bool trace, uint32_t initial_seed) {
  context_ = std::make_unique<VerilatedContext>();
  context_->traceEverOn(trace);
  context_->fatalOnError(false);
  if (initial_seed != 0) {
    context_->randReset(2);
    context_->randSeed(int(initial_seed));
  }
  top_ = std::make_unique<Vvtep_top>(context_.get(), "top");
  (void)name;
}

Sim::~Sim() {
  top_->final();
}

void Sim::remove_monitor(Monitor* monitor) {
  monitors_.erase(std::remove(monitors_.begin(), monitors_.end(), monitor), monitors_.end());
}

void Sim::at(uint64_t time, std::function<void()> action) {
  timers_.push(Timer{time, timer_order_++, std::move(action)});
}

void Sim::write_coverage(const std::string& path) {
#if VM_COVERAGE
  context_->coveragep()->write(path.c_str());
#else
  (void)path;
#endif
}

void Sim::fail(const std::string& reason) {
  throw TestFailure{reason};
}

// ============================================================================
// Scheduling
// ============================================================================
uint64_t Sim::next_slot() const {
  uint64_t next = kNever;
  for (const Agent* agent : agents_) next = std::min(next, agent->next_time());
  if (!timers_.empty()) next = std::min(next, timers_.top().time);
  if (top_->eventsPending()) next = std::min(next, top_->nextTimeSlot());
  return next;
}

void Sim::run_slot(uint64_t time, bool forced) {
  if (time > deadline_) fail("time-out at " + std::to_string(time / kNs) + " ns");
  now_ = time;
  context_->time(time);
  bool needed = forced || !skip_data_slots ||
                (top_->eventsPending() && top_->nextTimeSlot() <= time);
  for (Monitor* monitor : monitors_) monitor->before_eval(time);
  for (Agent* agent : agents_)
    if (agent->next_time() == time) needed |= agent->fire(time);
  while (!timers_.empty() && timers_.top().time <= time) {
    auto action = timers_.top().action;
    timers_.pop();
    action();
    needed = true;
  }
  if (!needed) return;
  top_->eval();
  evaluations_++;
  if (context_->gotError()) {
    if (!tolerate_checks)
      fail("simulation error (assertion or $fatal) at " + std::to_string(time / kNs) + " ns");
    checks_tolerated++;
    first_tolerated = std::min(first_tolerated, time);
    last_tolerated = time;
    context_->gotError(false);
    context_->gotFinish(false);
  }
  for (Monitor* monitor : monitors_) monitor->after_eval(time);
}

void Sim::advance_to(uint64_t time) {
  for (;;) {
    uint64_t next = next_slot();
    if (next >= time) break;
    run_slot(next, false);
  }
  now_ = time;
  context_->time(time);
}

void Sim::eval_now() {
  run_slot(now_, true);
}

bool Sim::run_until(const std::function<bool()>& done, uint64_t timeout) {
  uint64_t limit = now_ + timeout;
  while (!done()) {
    uint64_t next = next_slot();
    if (next > limit) {
      advance_to(limit);
      return done();
    }
    run_slot(next, false);
  }
  return true;
}
