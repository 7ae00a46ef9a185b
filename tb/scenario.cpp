// ----------------------------------------------------------------------------
// scenario.cpp : scenario events against the model and the pins
// ----------------------------------------------------------------------------
#include "scenario.h"

#include <algorithm>
#include <cstdio>
#include <map>

std::string hex(const std::vector<uint8_t>& bytes, size_t limit) {
  static const char* digits = "0123456789abcdef";
  std::string text;
  for (size_t i = 0; i < bytes.size() && i < limit; i++) {
    text += digits[bytes[i] >> 4];
    text += digits[bytes[i] & 15];
  }
  if (bytes.size() > limit) text += "...";
  return text;
}

static std::string word_hex(uint32_t value) {
  char text[16];
  snprintf(text, sizeof text, "%08x", value);
  return text;
}

// Frames seen before the run started belong to no pair of this run.
ScenarioRun::ScenarioRun(Bench& bench) : bench_(bench) {
  expect_reason_.fill(-1);
  model.reset();
  for (int port = 0; port < kPorts; port++) observed_[port] = bench.sinks[port]->frames().size();
  log_overflow_ = bench.read(reg::kLogOverflow);
}

void ScenarioRun::fail(const std::string& text) {
  if (failures.size() < 50) failures.push_back(where_ + text);
}

// ============================================================================
// Events
// ============================================================================
void ScenarioRun::run(const std::vector<vtep::Event>& events) {
  for (const auto& event : events) apply(event);
  where_ = "end: ";
  sync();
  where_.clear();
}

void ScenarioRun::send_frame(const vtep::Event& event) {
  RxFrame frame;
  frame.bytes = event.frame.bytes;
  frame.rx_er_byte = event.frame.rx_er_index;
  frame.gap = event.gap;
  bench_.sources[event.port]->send(frame);
}

void ScenarioRun::apply(const vtep::Event& event) {
  std::string at = "line " + std::to_string(event.line) + ": ";
  switch (event.kind) {
    case vtep::kEventNet: {
      vtep::Verdict verdict = vtep::apply_event(model, event);
      int& expected = expect_reason_[event.port & 3];
      if (expected >= 0 && verdict.reason != expected)
        fail(at + "model gives " + vtep::reason_name(verdict.reason) + ", scenario expects " +
             vtep::reason_name(expected));
      expected = -1;
      send_frame(event);
      break;
    }
    case vtep::kEventHost:
      vtep::apply_event(model, event);
      send_frame(event);
      break;
    case vtep::kEventWrite:
      if (!bench_.wait_sources_idle(20 * kUs + 20 * kUs * 4)) bench_.sim.fail("sources stuck");
      bench_.write(event.address, event.value);
      vtep::apply_event(model, event);
      if (event.address == reg::kControl && (event.value & 1)) {
        if (!bench_.wait_ready(2000 * kUs)) bench_.sim.fail(at + "not ready after soft reset");
      }
      break;
    case vtep::kEventCmd: {
      if (!bench_.wait_sources_idle(100 * kUs)) bench_.sim.fail("sources stuck");
      vtep::Result expected{};
      vtep::apply_event(model, event, &expected);
      model.write_register(reg::kResultPop, 0);
      auto result = bench_.command(event.data, event.op_word);
      for (int i = 0; i < 9; i++)
        if (result[i] != expected[i]) {
          fail(at + "result word " + std::to_string(i) + " is " + word_hex(result[i]) +
               ", model " + word_hex(expected[i]));
          break;
        }
      break;
    }
    case vtep::kEventLink:
      if (!bench_.wait_sources_idle(100 * kUs)) bench_.sim.fail("sources stuck");
      vtep::apply_event(model, event);
      bench_.sources[event.port]->set_link(event.up);
      settle_ports();
      break;
    case vtep::kEventSync:
      where_ = "sync at line " + std::to_string(event.line) + ": ";
      sync();
      where_.clear();
      break;
    case vtep::kEventExpectReason:
      expect_reason_[event.port & 3] = event.reason;
      break;
  }
}

void ScenarioRun::settle_ports() {
  uint8_t expected = 0;
  for (int port = 0; port < kPorts; port++)
    if (model.port_up(port)) expected |= uint8_t(1 << port);
  if (!bench_.wait_ports(expected, 400 * kUs)) {
    char text[64];
    snprintf(text, sizeof text, "ports up %02x, model %02x", bench_.ports_up(), expected);
    bench_.sim.fail(text);
  }
}

// ============================================================================
// Barrier
// ============================================================================
static uint64_t backlog(const Bench& bench) {
  uint64_t longest = 0;
  for (const auto& source : bench.sources) longest = std::max(longest, source->backlog_time());
  return longest;
}

// Waits until every port has sent its frames, every port state agrees with
// the model and every output port has carried at least the frames expected.
void ScenarioRun::wait_drained() {
  if (!bench_.wait_sources_idle(backlog(bench_) + 50 * kUs)) bench_.sim.fail("sources stuck");
  // a dropped frame leaves no trace at the pins, so its counters and log
  // entry are given a fixed time after its last byte
  bench_.sim.advance(5 * kUs);
  settle_ports();

  std::array<size_t, kPorts> wanted{};
  uint64_t bytes = 0;
  for (int in = 0; in < kPorts; in++)
    for (int out = 0; out < kPorts; out++)
      for (const auto& frame : model.expected(in, out))
        if (!frame.tx_error) {
          wanted[out]++;
          bytes += frame.bytes.size() + 20;
        }
  auto arrived = [&] {
    for (int out = 0; out < kPorts; out++)
      if (bench_.sinks[out]->frames().size() - observed_[out] < wanted[out]) return false;
    return true;
  };
  bench_.sim.run_until(arrived, 50 * kUs + bytes * 8 * kNs);
  bench_.wait_quiet(3 * kUs, 200 * kUs);
}

void ScenarioRun::sync() {
  wait_drained();
  compare_frames();
  compare_counters();
  compare_log();
  for (const auto& text : bench_.pin_errors()) fail("pins: " + text);
  for (auto& sink : bench_.sinks) sink->clear_errors();
}

// ============================================================================
// Frames
// ============================================================================
// Each frame seen at an output is matched to the pair whose next expected
// frame it equals. An expected frame ended with a transmit error may be
// missing, because the engine discards it when its status is known before
// transmission starts, so such frames can be skipped. Equal frames from two
// inputs make the choice ambiguous, so a bounded search looks for a pairing
// that accounts for every frame seen before the first-fit pass reports.
namespace {

struct Choice {
  int    input;
  size_t skip;
};

bool frame_matches(const vtep::TxFrame& want, const TxFrame& frame) {
  return want.tx_error ? frame.tx_error : !frame.tx_error && frame.bytes == want.bytes;
}

bool pair_frames(const std::vector<TxFrame>& seen, size_t index,
                 std::vector<std::deque<vtep::TxFrame>*>& queues, std::vector<size_t>& next,
                 std::vector<Choice>& choices, long& budget) {
  if (index == seen.size()) return true;
  if (--budget < 0) return false;
  for (size_t q = 0; q < queues.size(); q++) {
    auto& queue = *queues[q];
    for (size_t j = next[q]; j < queue.size(); j++) {
      if (frame_matches(queue[j], seen[index])) {
        size_t saved = next[q];
        next[q] = j + 1;
        choices.push_back({int(q), j - saved});
        if (pair_frames(seen, index + 1, queues, next, choices, budget)) return true;
        choices.pop_back();
        next[q] = saved;
        break;
      }
      if (!queue[j].tx_error) break;
    }
  }
  return false;
}

}  // namespace
void ScenarioRun::compare_frames() {
  for (int out = 0; out < kPorts; out++) {
    auto& seen = bench_.sinks[out]->frames();
    std::vector<int> inputs;
    if (is_host(out)) inputs = {0, 1, 2, 3};
    else inputs = {out + 4};

    if (dump) {
      for (size_t i = observed_[out]; i < seen.size(); i++)
        fprintf(stderr, "%sseen %s %s%s\n", where_.c_str(), port_name(out).c_str(),
                hex(seen[i].bytes, 2000).c_str(), seen[i].tx_error ? " TX_ER" : "");
      for (int in : inputs)
        for (const auto& want : model.expected(in, out))
          fprintf(stderr, "%swant %s>%s %s%s\n", where_.c_str(), port_name(in).c_str(),
                  port_name(out).c_str(), hex(want.bytes, 2000).c_str(),
                  want.tx_error ? " TX_ER" : "");
    }

    std::vector<std::deque<vtep::TxFrame>*> queues;
    for (int in : inputs) queues.push_back(&model.expected(in, out));
    std::vector<TxFrame> fresh(seen.begin() + long(observed_[out]), seen.end());
    std::vector<size_t> next(queues.size(), 0);
    std::vector<Choice> choices;
    long budget = 200000 + 20 * long(fresh.size());
    if (pair_frames(fresh, 0, queues, next, choices, budget)) {
      frames_compared_ += int(fresh.size());
      observed_[out] = seen.size();
      // expected error frames consumed but not seen were discarded
      for (size_t q = 0; q < queues.size(); q++) {
        for (size_t j = 0; j < next[q]; j++)
          if ((*queues[q])[j].tx_error) absent_errors_[out]++;
        queues[q]->erase(queues[q]->begin(), queues[q]->begin() + long(next[q]));
      }
      for (const auto& frame : fresh)
        if (frame.tx_error) absent_errors_[out]--;
    }

    for (; observed_[out] < seen.size(); observed_[out]++) {
      const TxFrame& frame = seen[observed_[out]];
      frames_compared_++;
      int best_in = -1;
      size_t best_skip = 0;
      for (int in : inputs) {
        auto& queue = model.expected(in, out);
        for (size_t j = 0; j < queue.size(); j++) {
          const auto& want = queue[j];
          bool match = want.tx_error ? frame.tx_error
                                     : !frame.tx_error && frame.bytes == want.bytes;
          if (match && (best_in < 0 || j < best_skip)) {
            best_in = in;
            best_skip = j;
          }
          if (match || !want.tx_error) break;
        }
      }
      if (best_in < 0) {
        // a later frame of some pair: the ones before it were not delivered
        for (int in : inputs) {
          auto& queue = model.expected(in, out);
          for (size_t j = 0; j < queue.size() && best_in < 0; j++)
            if (!queue[j].tx_error && !frame.tx_error && queue[j].bytes == frame.bytes) {
              best_in = in;
              best_skip = j;
            }
        }
        if (best_in >= 0) {
          auto& queue = model.expected(best_in, out);
          for (size_t j = 0; j < best_skip; j++)
            if (!queue[j].tx_error)
              fail("frame " + port_name(best_in) + " to " + port_name(out) +
                   " not delivered though a later one was: " + hex(queue[j].bytes, 40));
        }
      }
      if (best_in < 0) {
        std::string text = "unexpected frame on " + port_name(out) + " (" +
                           std::to_string(frame.bytes.size()) + " bytes" +
                           (frame.tx_error ? ", TX_ER" : "") + "): " + hex(frame.bytes, 40);
        for (int in : inputs) {
          auto& queue = model.expected(in, out);
          if (queue.empty()) continue;
          const auto& head = queue.front();
          text += "; next from " + port_name(in) + ": " + hex(head.bytes, 40) +
                  (head.tx_error ? " TX_ER" : "");
          text += " (" + std::to_string(head.bytes.size()) + " bytes";
          for (size_t k = 0; k < head.bytes.size() && k < frame.bytes.size(); k++)
            if (head.bytes[k] != frame.bytes[k]) {
              text += ", first difference at byte " + std::to_string(k);
              break;
            }
          text += ")";
        }
        fail(text);
        continue;
      }
      auto& queue = model.expected(best_in, out);
      for (size_t j = 0; j < best_skip; j++)
        if (queue[j].tx_error) absent_errors_[out]++;
      queue.erase(queue.begin(), queue.begin() + long(best_skip) + 1);
    }

    for (int in : inputs) {
      auto& queue = model.expected(in, out);
      for (const auto& want : queue) {
        if (want.tx_error) {
          absent_errors_[out]++;
          continue;
        }
        fail("missing frame " + port_name(in) + " to " + port_name(out) + ": " + hex(want.bytes));
      }
      queue.clear();
    }
  }
}

// ============================================================================
// Counters
// ============================================================================
static const char* kCounterNames[16] = {
    "RX_GOOD",    "RX_FCS",   "RX_RUNT",   "RX_OVERSIZE", "RX_ER",          "RX_OVERFLOW",
    "TX_FRAMES",  "TX_ERRORS", "LINK_DOWN", "BYPASSED",   "BYPASS_DROPPED", "RETURN_DROPPED",
    "DISCARDED",  "DISCARDED_BYTES", "index 14", "index 15"};

static bool within(const std::map<std::pair<int, int>, int64_t>& slack, int port, int index,
                   uint32_t got, uint32_t want) {
  auto found = slack.find({port, index});
  return found != slack.end() && got >= want && int64_t(got - want) <= found->second;
}

void ScenarioRun::compare_counters() {
  for (int port = 0; port < kPorts; port++) {
    Words words = bench_.read(uint16_t(reg::kPortCounter + 16 * port), 16);
    for (int k = 0; k < 16; k++) {
      uint32_t want = k <= vtep::kDiscardedBytes ? model.port_counter(port, k) : 0;
      if (k == vtep::kTxErrors) want -= absent_errors_[port];
      auto adjust = counter_adjust.find({port, k});
      if (adjust != counter_adjust.end()) want += uint32_t(adjust->second);
      if (words[k] != want && !within(counter_slack, port, k, words[k], want))
        fail(port_name(port) + " " + kCounterNames[k] + " is " + std::to_string(words[k]) +
             ", model " + std::to_string(want));
    }
  }
  for (int port = 0; port < 4; port++) {
    Words words = bench_.read(uint16_t(reg::kPortDrop + 16 * port), 15);
    for (int reason = 1; reason <= 14; reason++) {
      uint32_t want = model.port_drops(port, reason);
      auto adjust = drop_adjust.find({port, reason});
      if (adjust != drop_adjust.end()) want += uint32_t(adjust->second);
      if (words[reason] != want && !within(drop_slack, port, reason, words[reason], want))
        fail(port_name(port) + " drops " + vtep::reason_name(reason) + " is " +
             std::to_string(words[reason]) + ", model " + std::to_string(want));
    }
  }
  std::vector<int> tenants = model.touched_tenants();
  for (const auto& [tenant, delta] : tenant_drop_adjust)
    if (std::find(tenants.begin(), tenants.end(), tenant) == tenants.end()) tenants.push_back(tenant);
  for (int tenant : tenants) {
    Words words = bench_.read(uint16_t(reg::kTenant + 8 * tenant), 6);
    uint64_t got[3], want[3] = {model.tenant_passed_frames(tenant),
                                model.tenant_passed_bytes(tenant), model.tenant_dropped(tenant)};
    auto adjust = tenant_drop_adjust.find(tenant);
    if (adjust != tenant_drop_adjust.end()) want[2] += uint64_t(adjust->second);
    static const char* names[3] = {"passed frames", "passed bytes", "dropped"};
    for (int i = 0; i < 3; i++) {
      got[i] = uint64_t(words[2 * i]) | uint64_t(words[2 * i + 1]) << 32;
      if (got[i] != want[i])
        fail("tenant " + std::to_string(tenant) + " " + names[i] + " is " +
             std::to_string(got[i]) + ", model " + std::to_string(want[i]));
    }
  }
  uint32_t parity = bench_.read(reg::kParityCount);
  if (parity != model.parity_count())
    fail("PARITY_COUNT is " + std::to_string(parity) + ", model " +
         std::to_string(model.parity_count()));
}

void ScenarioRun::baseline_counters() {
  for (int port = 0; port < kPorts; port++) {
    Words words = bench_.read(uint16_t(reg::kPortCounter + 16 * port), 16);
    for (int k = 0; k <= vtep::kDiscardedBytes; k++)
      counter_adjust[{port, k}] = int64_t(words[k]) - int64_t(model.port_counter(port, k));
  }
  for (int port = 0; port < 4; port++) {
    Words words = bench_.read(uint16_t(reg::kPortDrop + 16 * port), 15);
    for (int reason = 1; reason <= 14; reason++)
      drop_adjust[{port, reason}] = int64_t(words[reason]) - int64_t(model.port_drops(port, reason));
  }
}

// ============================================================================
// Drop log
// ============================================================================
// Entries of one network port keep their order. Across ports the order
// depends on timing, so each port's entries are compared on their own, and
// as a subsequence of the model's drops when the log lost entries.
void ScenarioRun::compare_log() {
  uint32_t held = bench_.read(reg::kLogStatus) & 0x7F;
  uint32_t overflow = bench_.read(reg::kLogOverflow);
  uint32_t lost = overflow - log_overflow_;
  log_overflow_ = overflow;

  std::array<std::vector<vtep::LogEntry>, 4> rtl;
  for (uint32_t i = 0; i < held; i++) {
    Words words = bench_.read(reg::kLogEntry0, 32);
    bench_.write(reg::kLogPop, 0);
    vtep::LogEntry entry;
    for (int w = 0; w < 32; w++) entry[w] = words[w];
    uint64_t timestamp = uint64_t(entry[7]) | uint64_t(entry[8]) << 32;
    if (timestamp <= last_timestamp_)
      fail("log timestamp " + std::to_string(timestamp) + " does not rise");
    last_timestamp_ = timestamp;
    entry[7] = entry[8] = 0;
    rtl[entry[0] & 3].push_back(entry);
  }

  auto& offered = model.log();
  std::array<std::vector<vtep::LogEntry>, 4> expected;
  for (const auto& entry : offered) {
    vtep::LogEntry copy = entry;
    copy[7] = copy[8] = 0;
    expected[copy[0] & 3].push_back(copy);
  }
  size_t total = offered.size();
  offered.clear();

  // entries of frames that only the directed test knows about
  for (auto& [key, count] : log_extra) {
    auto& entries = rtl[key.first & 3];
    for (auto it = entries.begin(); it != entries.end() && count > 0;) {
      if (int(((*it)[0] >> 4) & 15) == key.second &&
          std::find(expected[key.first & 3].begin(), expected[key.first & 3].end(), *it) ==
              expected[key.first & 3].end()) {
        it = entries.erase(it);
        count--;
        held--;
      } else {
        ++it;
      }
    }
  }

  if (held + lost < total || held + lost > total + uint32_t(log_lost_slack))
    fail("log holds " + std::to_string(held) + " entries and lost " + std::to_string(lost) +
         ", model offered " + std::to_string(total));

  for (int port = 0; port < 4; port++) {
    const auto& got = rtl[port];
    const auto& want = expected[port];
    size_t j = 0;
    for (size_t i = 0; i < got.size(); i++) {
      size_t start = j;
      while (j < want.size() && want[j] != got[i]) {
        if (lost == 0) break;
        j++;
      }
      if (j >= want.size() || want[j] != got[i]) {
        std::string text = "log entry " + std::to_string(i) + " of " + port_name(port);
        const auto& near = start < want.size() ? want[start] : want.empty() ? got[i] : want.back();
        for (int w = 0; w < 32; w++)
          if (got[i][w] != near[w]) {
            text += ": word " + std::to_string(w) + " is " + word_hex(got[i][w]) + ", model " +
                    word_hex(near[w]);
            break;
          }
        fail(text);
        break;
      }
      j++;
    }
  }
}
