// ----------------------------------------------------------------------------
// tests.h : registry of directed testbench tests
// ----------------------------------------------------------------------------
#pragma once

#include <functional>
#include <map>
#include <string>
#include <vector>

#include "bench.h"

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

std::map<std::string, TestFunction>& test_registry();

struct RegisterTest {
  RegisterTest(const std::string& name, TestFunction function) {
    test_registry()[name] = std::move(function);
  }
};

#define TB_TEST(name)                                              \
  static void test_##name(Bench& bench, TestContext& context);     \
  static RegisterTest register_##name(#name, test_##name);         \
  static void test_##name(Bench& bench, TestContext& context)
