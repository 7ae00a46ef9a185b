// ----------------------------------------------------------------------------
// test_bypass_limit.cpp : bypassed frames around the 1,514-byte limit
// ----------------------------------------------------------------------------
#include <algorithm>
#include <array>
#include <deque>
#include <memory>

#include "fixture.h"
#include "scenario.h"
#include "tests.h"

namespace {

constexpr int      kLimit       = 1514;
constexpr uint32_t kBypassAll   = 0xF0;
constexpr uint16_t kTci         = 0x2064;

void merge(TestContext& context, ScenarioRun& run, const std::string& phase) {
  for (const auto& text : run.failures) context.check(false, phase + ": " + text);
  run.failures.clear();
}

// Kept apart from the model's FCS, so the expected frames do not lean on it
uint32_t ethernet_crc(const Bytes& bytes) {
  uint32_t crc = 0xFFFFFFFFu;
  for (uint8_t byte : bytes) {
    crc ^= byte;
    for (int bit = 0; bit < 8; bit++) crc = crc >> 1 ^ (crc & 1 ? 0xEDB88320u : 0);
  }
  return ~crc;
}

// ============================================================================
// Frames
// ============================================================================
// IPv4 TCP or IPv6 UDP to port 53, length bytes without FCS and tag
// included. The payload changes from byte to byte, so a shifted or repeated
// byte shows.
Bytes near_limit_frame(int length, bool tagged, bool v6, uint8_t seed) {
  int body = length - (tagged ? 4 : 0);
  int headers = v6 ? 14 + 40 + 8 : 14 + 20;
  Bytes payload;
  for (int i = 0; i < body - headers; i++) payload.push_back(uint8_t(seed + 7 * i + (i >> 8)));

  uint64_t source = 0x02CC00000000ULL | seed;
  Bytes frame = v6 ? ethernet(0x02AA00000001ULL, source, 0x86DD,
                              ipv6(ipv6_address(0xFD00000000000000ULL, seed),
                                   ipv6_address(0xFD00000000000000ULL, 0x100), 17,
                                   udp(1000, 53, payload)))
                   : ethernet(0x02AA00000001ULL, source, 0x0800,
                              ipv4(0xC0000200u | seed, 0xC0000201u, 6, payload));
  frame = with_fcs(frame);
  return tagged ? with_tag(frame, kTci) : frame;
}

struct Expected {
  std::string name;
  Bytes       data;   // bytes ahead of the new FCS or the TX_ER byte times
  bool        cut = false;
};

// first min(N - 4, 1,514) received bytes, and TX_ER past the limit
Expected expected_output(const std::string& name, const Bytes& received) {
  size_t kept = std::min(received.size() - 4, size_t(kLimit));
  return Expected{name, Bytes(received.begin(), received.begin() + long(kept)),
                  received.size() - 4 > size_t(kLimit)};
}

// ============================================================================
// TX_ER byte positions
// ============================================================================
// The sink flags a frame with TX_ER but not the bytes that carried it, so
// one host port is decoded again here, sampled as the sink samples it.
class ErrorTrace : public Monitor {
 public:
  ErrorTrace(Bench& bench, int port) : bench_(bench), lane_(port & 3) {
    bench.sim.add_monitor(this);
  }
  ~ErrorTrace() override { bench_.sim.remove_monitor(this); }

  void before_eval(uint64_t now) override {
    while (!pending_.empty() && pending_.front().first <= now) {
      bool rising = pending_.front().second;
      pending_.pop_front();
      sample(rising);
    }
  }

  void after_eval(uint64_t now) override {
    bool txc = (bench_.sim.top().host_txc >> lane_) & 1;
    if (txc == last_txc_) return;
    last_txc_ = txc;
    pending_.emplace_back(now + 2 * kNs, txc);
  }

  // byte indexes after the SFD that carried TX_ER, one list a frame; a
  // preamble byte with TX_ER is given as -1
  std::vector<std::vector<int>> frames;

 private:
  void sample(bool rising) {
    auto& top = bench_.sim.top();
    bool ctl = (top.host_tx_ctl >> lane_) & 1;
    uint8_t nibble = uint8_t((top.host_txd >> (4 * lane_)) & 0xF);
    if (rising) {
      low_ = nibble;
      enable_ = ctl;
      have_low_ = true;
      return;
    }
    if (!have_low_) return;
    have_low_ = false;

    uint8_t value = uint8_t(low_ | nibble << 4);
    bool error = enable_ != ctl;
    if (!enable_) {
      in_frame_ = false;
      return;
    }
    if (!in_frame_) {
      in_frame_ = true;
      after_sfd_ = false;
      preamble_error_ = false;
      index_ = 0;
    }
    if (!after_sfd_) {
      preamble_error_ |= error;
      if (value != 0xD5) return;
      after_sfd_ = true;
      frames.emplace_back();
      if (preamble_error_) frames.back().push_back(-1);
      return;
    }
    if (error) frames.back().push_back(index_);
    index_++;
  }

  Bench&  bench_;
  int     lane_;
  bool    last_txc_ = false;
  std::deque<std::pair<uint64_t, bool>> pending_;
  uint8_t low_ = 0;
  bool    enable_ = false;
  bool    have_low_ = false;
  bool    in_frame_ = false;
  bool    after_sfd_ = false;
  bool    preamble_error_ = false;
  int     index_ = 0;
};

// ============================================================================
// Pin check
// ============================================================================
std::string first_difference(const Bytes& seen, const Bytes& wanted) {
  size_t k = 0;
  while (k < seen.size() && k < wanted.size() && seen[k] == wanted[k]) k++;
  return "first difference at byte " + std::to_string(k);
}

void check_output(TestContext& context, const std::string& host, const TxFrame& seen,
                  const std::vector<int>& errors, const Expected& want) {
  std::string what = host + " " + want.name + ": ";
  if (want.cut) {
    size_t length = want.data.size() + 4;
    context.check(seen.tx_error, what + "left without TX_ER");
    context.check(seen.bytes.size() == length,
                  what + std::to_string(seen.bytes.size()) + " bytes after the SFD, expected " +
                      std::to_string(length));
    context.check(seen.bytes.size() >= want.data.size() &&
                      std::equal(want.data.begin(), want.data.end(), seen.bytes.begin()),
                  what + "data differ, " + first_difference(seen.bytes, want.data));
    std::vector<int> tail;
    for (int k = 0; k < 4; k++) tail.push_back(int(want.data.size()) + k);
    context.check(errors == tail, what + "TX_ER on " + std::to_string(errors.size()) +
                                      " bytes, first " +
                                      (errors.empty() ? "none" : std::to_string(errors[0])) +
                                      ", expected bytes " + std::to_string(tail[0]) + " to " +
                                      std::to_string(tail[3]));
    return;
  }

  Bytes wire = want.data;
  uint32_t fcs = ethernet_crc(want.data);
  for (int k = 0; k < 4; k++) wire.push_back(uint8_t(fcs >> (8 * k)));
  context.check(!seen.tx_error && errors.empty(),
                what + "TX_ER on " + std::to_string(errors.size()) + " bytes of a whole frame");
  context.check(seen.bytes.size() == wire.size(),
                what + std::to_string(seen.bytes.size()) + " bytes after the SFD, expected " +
                    std::to_string(wire.size()));
  context.check(seen.bytes == wire, what + "bytes differ, " + first_difference(seen.bytes, wire));
}

// One phase: frames by network port in send order, then the model's sync and
// a check of every host port's new frames against the expected bytes.
struct Phase {
  std::string name;
  std::array<std::vector<Expected>, 4> expected;
  EventList list;

  void send(int port, const std::string& label, const Bytes& frame) {
    expected[size_t(port)].push_back(expected_output(label, frame));
    list.net(port, frame);
  }
};

void run_phase(Bench& bench, TestContext& context, ScenarioRun& run,
               std::array<std::unique_ptr<ErrorTrace>, 4>& traces, Phase& phase) {
  std::array<size_t, 4> first_frame{}, first_trace{};
  for (int p = 0; p < 4; p++) {
    first_frame[size_t(p)] = bench.sinks[size_t(4 + p)]->frames().size();
    first_trace[size_t(p)] = traces[size_t(p)]->frames.size();
  }

  run.run(phase.list.events);
  merge(context, run, phase.name);

  for (int p = 0; p < 4; p++) {
    const auto& seen = bench.sinks[size_t(4 + p)]->frames();
    const auto& errors = traces[size_t(p)]->frames;
    const auto& want = phase.expected[size_t(p)];
    std::string host = phase.name + ", " + port_name(4 + p);
    size_t count = seen.size() - first_frame[size_t(p)];
    context.check(count == want.size() && errors.size() - first_trace[size_t(p)] == count,
                  host + ": " + std::to_string(count) + " frames at the sink and " +
                      std::to_string(errors.size() - first_trace[size_t(p)]) +
                      " decoded again, expected " + std::to_string(want.size()));
    for (size_t k = 0; k < want.size() && k < count; k++)
      if (first_trace[size_t(p)] + k < errors.size())
        check_output(context, host, seen[first_frame[size_t(p)] + k],
                     errors[first_trace[size_t(p)] + k], want[k]);
  }
}

void check_delta(TestContext& context, const std::string& what, uint32_t before, uint32_t after,
                 uint32_t expected) {
  uint32_t got = after - before;
  context.check(got == expected, what + " rose by " + std::to_string(got) + ", expected " +
                                     std::to_string(expected));
}

}  // namespace

// ============================================================================
// Bypassed frames near the limit
// ============================================================================
// Frames of 1,511 to 1,514 bytes without FCS, tag included, leave whole
// with a new FCS. Frames above the limit leave their first 1,514 bytes and
// four TX_ER byte times. Each cut frame reaches an idle host port, so its
// transmission starts before its end is known and it cannot be discarded.
TB_TEST(bypass_near_limit) {
  std::array<std::unique_ptr<ErrorTrace>, 4> traces;
  for (int p = 0; p < 4; p++) traces[size_t(p)] = std::make_unique<ErrorTrace>(bench, 4 + p);
  bench.power_up();

  ScenarioRun run(bench);
  EventList setup;
  setup.write(reg::kControl, kBypassAll);
  run.run(setup.events);
  merge(context, run, "setup");

  std::array<Words, 8> before;
  for (int port = 0; port < 8; port++) before[size_t(port)] = port_counters(bench, port);

  // every length tagged and untagged on two ports each
  Phase whole;
  whole.name = "whole";
  for (int round = 0; round < 4; round++)
    for (int p = 0; p < 4; p++) {
      int length = 1511 + (p + round) % 4;
      bool tagged = ((round >> 1) ^ p) & 1;
      bool v6 = round == 1;
      uint8_t seed = uint8_t(16 * round + 4 * p + 1);
      std::string label = std::string(tagged ? "tagged " : "") + (v6 ? "IPv6 " : "IPv4 ") +
                          std::to_string(length) + " bytes";
      whole.send(p, label, near_limit_frame(length, tagged, v6, seed));
    }
  run_phase(bench, context, run, traces, whole);

  // a cut frame on each idle port, then a whole one behind it
  struct Pair {
    int  cut_length;
    bool cut_tagged;
    int  next_length;
    bool next_tagged;
  };
  const Pair pairs[4] = {{1515, false, 1513, true},
                         {1515, true, 1514, false},
                         {1518, false, 1513, false},
                         {1516, true, 1512, true}};
  Phase cut;
  cut.name = "cut";
  for (int p = 0; p < 4; p++) {
    const Pair& pair = pairs[p];
    bool v6 = p == 3;
    cut.send(p, std::string(pair.cut_tagged ? "tagged " : "") + "IPv4 " +
                    std::to_string(pair.cut_length) + " bytes",
             near_limit_frame(pair.cut_length, pair.cut_tagged, false, uint8_t(0x80 + p)));
    cut.send(p, std::string(pair.next_tagged ? "tagged " : "") + (v6 ? "IPv6 " : "IPv4 ") +
                    std::to_string(pair.next_length) + " bytes",
             near_limit_frame(pair.next_length, pair.next_tagged, v6, uint8_t(0x90 + p)));
  }
  run_phase(bench, context, run, traces, cut);

  // counters, as the interface gives them for whole and cut bypassed frames
  for (int p = 0; p < 4; p++) {
    uint32_t sent = 0, ended = 0;
    for (const Phase* phase : {&whole, &cut})
      for (const auto& want : phase->expected[size_t(p)]) {
        sent++;
        ended += want.cut;
      }
    Words net = port_counters(bench, p);
    Words host = port_counters(bench, 4 + p);
    const Words& net_before = before[size_t(p)];
    const Words& host_before = before[size_t(4 + p)];
    std::string net_name = port_name(p) + " ";
    std::string host_name = port_name(4 + p) + " ";
    check_delta(context, net_name + "RX_GOOD", net_before[vtep::kRxGood], net[vtep::kRxGood], sent);
    check_delta(context, net_name + "BYPASSED", net_before[vtep::kBypassed], net[vtep::kBypassed],
                sent);
    check_delta(context, net_name + "BYPASS_DROPPED", net_before[vtep::kBypassDropped],
                net[vtep::kBypassDropped], 0);
    check_delta(context, host_name + "TX_FRAMES", host_before[vtep::kTxFrames],
                host[vtep::kTxFrames], sent - ended);
    check_delta(context, host_name + "TX_ERRORS", host_before[vtep::kTxErrors],
                host[vtep::kTxErrors], ended);
    check_delta(context, host_name + "DISCARDED", host_before[vtep::kDiscarded],
                host[vtep::kDiscarded], ended);
    check_delta(context, host_name + "DISCARDED_BYTES", host_before[vtep::kDiscardedBytes],
                host[vtep::kDiscardedBytes], ended * uint32_t(kLimit));
  }
  context.note(std::to_string(run.frames_compared()) + " frames compared with the model");
}
