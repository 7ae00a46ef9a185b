// ----------------------------------------------------------------------------
// main.cpp : testbench entry, one test per run
// ----------------------------------------------------------------------------
#include <chrono>
#include <csignal>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <stdexcept>
#include <string>
#include <unistd.h>

#include <fstream>

#include "bench.h"
#include "fixture.h"
#include "scenario.h"
#include "tests.h"

std::map<std::string, TestEntry>& test_registry() {
  static std::map<std::string, TestEntry> registry;
  return registry;
}

namespace {

std::string g_name = "?";

void on_alarm(int) {
  std::string line = "FAIL " + g_name + ": wall-clock time-out\n";
  (void)!write(1, line.data(), line.size());
  _exit(3);
}

uint64_t seed_of(const std::string& name) {
  uint64_t hash = 1469598103934665603ULL;
  for (char c : name) hash = (hash ^ uint8_t(c)) * 1099511628211ULL;
  return hash;
}

std::string stem(const std::string& path) {
  size_t slash = path.find_last_of('/');
  std::string base = slash == std::string::npos ? path : path.substr(slash + 1);
  size_t dot = base.rfind(".scn");
  return dot == std::string::npos ? base : base.substr(0, dot);
}

void usage() {
  fprintf(stderr,
          "usage: vtep_tb [--seed N] [--limit-us N] [--wall-s N] [--coverage FILE] scenario FILE\n"
          "       vtep_tb [options] test NAME\n"
          "       vtep_tb write-scenarios DIRECTORY\n"
          "       vtep_tb list\n");
  exit(2);
}

}  // namespace

// ============================================================================
// Entry
// ============================================================================
int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  uint64_t seed = 0;
  bool seed_given = false;
  uint64_t limit_us = 20'000;
  unsigned wall_s = 1800;
  std::string coverage;
  int i = 1;
  for (; i < argc && argv[i][0] == '-' && argv[i][1] == '-'; i += 2) {
    if (i + 1 >= argc) usage();
    std::string option = argv[i];
    if (option == "--seed") {
      seed = strtoull(argv[i + 1], nullptr, 0);
      seed_given = true;
    } else if (option == "--limit-us") {
      limit_us = strtoull(argv[i + 1], nullptr, 0);
    } else if (option == "--wall-s") {
      wall_s = unsigned(strtoul(argv[i + 1], nullptr, 0));
    } else if (option == "--coverage") {
      coverage = argv[i + 1];
    } else {
      usage();
    }
  }
  if (i >= argc) usage();
  std::string mode = argv[i];
  if (mode == "list") {
    for (const auto& [name, function] : test_registry()) printf("%s\n", name.c_str());
    return 0;
  }
  if (i + 1 >= argc) usage();
  std::string target = argv[i + 1];
  if (mode == "write-scenarios") {
    std::string rule(78, '-');
    for (const auto& writer : scenario_writers()) {
      EventList list;
      writer.write(list);
      std::ofstream file(target + "/" + writer.name + ".scn");
      file << "# " << rule << "\n# " << writer.name << ".scn : " << writer.description << "\n# "
           << rule << "\n# Written by vtep_tb write-scenarios.\n" << list.text();
      if (!file) {
        fprintf(stderr, "cannot write %s\n", writer.name.c_str());
        return 1;
      }
    }
    return 0;
  }
  g_name = mode == "scenario" ? stem(target) : target;
  if (!seed_given) seed = seed_of(g_name);

  signal(SIGALRM, on_alarm);
  alarm(wall_s);
  auto started = std::chrono::steady_clock::now();

  TestContext context;
  context.name = g_name;
  std::unique_ptr<Bench> keep;
  std::unique_ptr<Reconciliation> counters;
  try {
    const TestEntry* entry = nullptr;
    if (mode == "test") {
      auto found = test_registry().find(target);
      if (found == test_registry().end()) throw std::runtime_error("no test named " + target);
      entry = &found->second;
    }
    keep = std::make_unique<Bench>(g_name, seed, entry ? entry->initial_seed : 0);
    Bench& bench = *keep;
    bool stand_in = g_name.rfind("selftest_", 0) == 0;
    if (!stand_in) counters = std::make_unique<Reconciliation>(bench);
    bench.sim.set_deadline(limit_us * kUs);
    if (mode == "scenario") {
      auto events = vtep::read_scenario(target);
      bench.power_up();
      ScenarioRun run(bench);
      run.run(events);
      context.failures = run.failures;
      context.note(std::to_string(run.frames_compared()) + " frames compared");
    } else if (entry) {
      entry->function(bench, context);
    } else {
      usage();
    }
    if (counters) counters->check(context);
    else context.note("counters not reconciled with stand-in units");
    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
    char text[64];
    snprintf(text, sizeof text, "%.1f s", wall);
    context.note(std::to_string(bench.sim.now() / kNs) + " ns simulated in " + text + ", " +
                 std::to_string(bench.sim.evaluations()) + " evaluations, seed " +
                 std::to_string(seed) +
                 (entry && entry->initial_seed ? ", initial values from seed " +
                                                     std::to_string(entry->initial_seed)
                                               : ""));
  } catch (const TestFailure& failure) {
    context.failures.insert(context.failures.begin(), failure.reason);
  } catch (const std::exception& error) {
    context.failures.insert(context.failures.begin(), error.what());
  }
  if (keep && !coverage.empty()) keep->sim.write_coverage(coverage);

  for (const auto& note : context.notes) printf("  %s: %s\n", g_name.c_str(), note.c_str());
  for (size_t k = 1; k < context.failures.size(); k++)
    printf("  %s: %s\n", g_name.c_str(), context.failures[k].c_str());
  if (context.failures.empty()) {
    printf("PASS %s\n", g_name.c_str());
    return 0;
  }
  printf("FAIL %s: %s\n", g_name.c_str(), context.failures[0].c_str());
  return 1;
}
