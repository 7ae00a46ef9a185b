// ----------------------------------------------------------------------------
// probe.h : named internal signals and reset release watches
// ----------------------------------------------------------------------------
#pragma once

#include <functional>
#include <string>

#include "sim.h"

// A signal made public by observe.vlt, found by its hierarchical name below
// the top level. A name that the build does not hold fails the test.
class Probe {
 public:
  Probe(Sim& sim, const std::string& path);

  uint32_t read() const;
  uint64_t read_wide() const;      // up to 64 bits
  void write(uint32_t value);
  const std::string& path() const { return path_; }

 private:
  Sim&        sim_;
  std::string path_;
  void*       handle_ = nullptr;
};

// Watches a reset for its release: the change from the asserted level to
// the other one, after the asserted level has been seen. The action runs in
// the same time slot, after the evaluation that released the reset.
class ReleaseWatch : public Monitor {
 public:
  ReleaseWatch(Sim& sim, const std::string& path, uint32_t asserted,
               std::function<void(uint64_t)> action = nullptr);
  ~ReleaseWatch() override { sim_.remove_monitor(this); }

  void after_eval(uint64_t now) override;

  bool     released() const { return released_; }
  uint64_t release_time() const { return release_time_; }
  bool     seen_asserted() const { return seen_asserted_; }
  const Probe& probe() const { return probe_; }

 private:
  Sim&     sim_;
  Probe    probe_;
  uint32_t asserted_;
  std::function<void(uint64_t)> action_;
  bool     armed_ = true;
  bool     seen_asserted_ = false;
  bool     released_ = false;
  uint64_t release_time_ = 0;
};
