// ----------------------------------------------------------------------------
// tests.h : test registry and a lookup request counter
// ----------------------------------------------------------------------------
#pragma once

#include <functional>
#include <map>
#include <string>
#include <vector>

#include "bench.h"
#include "probe.h"

struct TestContext {
  std::string name;
  std::vector<std::string> failures;
  std::vector<std::string> notes;

  void check(bool condition, const std::string& text) {
    if (!condition && failures.size() < 50) failures.push_back(text);
  }
  void note(const std::string& text) { notes.push_back(text); }
};

using TestFunction = std::function<void(Bench&, TestContext&)>;

// initial_seed, when nonzero, is the seed of the random power-up values
struct TestEntry {
  TestFunction function;
  uint32_t     initial_seed = 0;
};

std::map<std::string, TestEntry>& test_registry();

struct RegisterTest {
  RegisterTest(const std::string& name, TestFunction function, uint32_t initial_seed = 0) {
    test_registry()[name] = TestEntry{std::move(function), initial_seed};
  }
};

#define TB_TEST(name)                                              \
  static void test_##name(Bench& bench, TestContext& context);     \
  static RegisterTest register_##name(#name, test_##name);         \
  static void test_##name(Bench& bench, TestContext& context)

// Counts the lookup's grants to each network port, one for every request.
// A grant lasts one cycle and never follows another at once.
class GrantCounter : public Monitor {
 public:
  explicit GrantCounter(Sim& sim) : sim_(sim), grant_(sim, "u_core.u_lookup.grant") {
    sim.add_monitor(this);
  }
  ~GrantCounter() override { sim_.remove_monitor(this); }

  void after_eval(uint64_t) override {
    uint32_t grant = grant_.read();
    for (int p = 0; p < 4; p++)
      if ((grant & ~last_) >> p & 1) counts[size_t(p)]++;
    last_ = grant;
  }

  std::array<uint64_t, 4> counts{};

 private:
  Sim&     sim_;
  Probe    grant_;
  uint32_t last_ = 0;
};
