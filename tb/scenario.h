// ----------------------------------------------------------------------------
// scenario.h : scenario events against the model and the pins
// ----------------------------------------------------------------------------
#pragma once

#include <array>
#include <cstdlib>
#include <map>
#include <string>
#include <vector>

#include "bench.h"
#include "vtep_model.h"

class ScenarioRun {
 public:
  explicit ScenarioRun(Bench& bench);

  vtep::Model model;
  std::vector<std::string> failures;

  void run(const std::vector<vtep::Event>& events);
  void apply(const vtep::Event& event);
  void sync();

  // frames observed against expected, per pair, since the last sync
  int frames_compared() const { return frames_compared_; }

  // known differences from the model that a directed test has checked
  // itself, added to the model's port counter (port, index)
  std::map<std::pair<int, int>, int64_t> counter_adjust;
  std::map<std::pair<int, int>, int64_t> drop_adjust;
  std::map<int, int64_t> tenant_drop_adjust;
  // counts that may exceed the model by up to the given amount, for frames
  // whose outcome depends on timing and is checked by the test itself
  std::map<std::pair<int, int>, int64_t> counter_slack;
  std::map<std::pair<int, int>, int64_t> drop_slack;
  // log entries of frames the model never saw, per network port and reason
  std::map<std::pair<int, int>, int> log_extra;
  // entries lost to a busy log that may belong to such frames
  int log_lost_slack = 0;

  // takes the engine's present port counters and drops as the baseline
  void baseline_counters();

  void fail(const std::string& text);
  bool dump = getenv("VTEP_TB_DUMP") != nullptr;   // frames per sync to stderr

 private:
  void send_frame(const vtep::Event& event);
  void settle_ports();
  void wait_drained();
  void compare_frames();
  void compare_counters();
  void compare_log();

  Bench& bench_;
  std::array<int, 4> expect_reason_;
  std::array<size_t, kPorts> observed_{};
  std::array<uint32_t, kPorts> absent_errors_{};
  uint32_t log_overflow_ = 0;
  uint64_t last_timestamp_ = 0;
  int frames_compared_ = 0;
  std::string where_;
};

std::string hex(const std::vector<uint8_t>& bytes, size_t limit = 24);
