// ----------------------------------------------------------------------------
// vtep_run.cc : runs scenarios through the model alone
// ----------------------------------------------------------------------------
#include <cstdio>
#include <map>
#include <stdexcept>

#include "vtep_model.h"

using namespace vtep;

static int run(const std::string& path, bool verbose) {
  std::vector<Event> events = read_scenario(path);
  Model model;
  std::map<int, int> reasons;
  int pending[4] = {-1, -1, -1, -1};
  int pending_line[4] = {0, 0, 0, 0};
  int frames = 0, errors = 0, commands = 0, bypassed = 0, probes = 0, late = 0;
  std::map<int, int> statuses;

  for (const Event& event : events) {
    if (event.kind == kEventExpectReason) {
      pending[event.port] = event.reason;
      pending_line[event.port] = event.line;
      continue;
    }
    Result result{};
    Verdict verdict = apply_event(model, event, &result);
    if (event.kind == kEventCmd) {
      ++commands;
      ++statuses[(result[0] >> 16) & 0xF];
      if (verbose)
        std::printf("%s:%d: cmd result %08x %08x\n", path.c_str(), event.line, result[0], result[1]);
    }
    if (event.kind == kEventHost) ++frames;
    if (event.kind != kEventNet) continue;
    ++frames;
    ++reasons[verdict.reason];
    bypassed += verdict.bypassed && verdict.reason == kPass;
    probes += verdict.probed;
    late += verdict.late;
    if (verbose)
      std::printf("%s:%d: %s%s%s%s\n", path.c_str(), event.line, reason_name(verdict.reason),
                  verdict.bypassed ? " bypassed" : "", verdict.probed ? " probed" : "",
                  verdict.late ? " late" : "");
    int& expect = pending[event.port];
    if (expect >= 0 && expect != verdict.reason) {
      std::printf("%s:%d: expected %s (line %d), model gives %s\n", path.c_str(), event.line,
                  reason_name(expect), pending_line[event.port], reason_name(verdict.reason));
      ++errors;
    }
    expect = -1;
  }
  for (int p = 0; p < 4; ++p)
    if (pending[p] >= 0) {
      std::printf("%s:%d: expect_reason without a following frame\n", path.c_str(), pending_line[p]);
      ++errors;
    }

  std::printf("%s: %d frames, %d commands, %d bypassed, %d probed, %d late, log %zu,", path.c_str(),
              frames, commands, bypassed, probes, late, model.log().size());
  for (const auto& item : reasons) std::printf(" %s=%d", reason_name(item.first), item.second);
  std::printf(", results");
  for (const auto& item : statuses) std::printf(" %d=%d", item.first, item.second);
  std::printf(", stash %d/%d/%d\n", model.stash_used(0), model.stash_used(1), model.stash_used(2));
  return errors;
}

int main(int argc, char** argv) {
  bool verbose = false;
  int failed = 0, files = 0;
  for (int i = 1; i < argc; ++i) {
    std::string arg = argv[i];
    if (arg == "-v") { verbose = true; continue; }
    ++files;
    try {
      failed += run(arg, verbose) != 0;
    } catch (const std::exception& error) {
      std::printf("%s\n", error.what());
      ++failed;
    }
  }
  if (files == 0) {
    std::printf("usage: vtep_run [-v] scenario.scn ...\n");
    return 2;
  }
  std::printf("%d passed, %d failed\n", files - failed, failed);
  return failed ? 1 : 0;
}
