// ----------------------------------------------------------------------------
// test_cut_fields.cpp : header fields at the end of an aborted frame
// ----------------------------------------------------------------------------
#include <cstdio>

#include "fixture.h"
#include "probe.h"
#include "tests.h"

namespace {

constexpr int kNet = 1;
constexpr int kInnerLength = 100;
constexpr uint64_t kStop = 3000 * kNs;

std::string hex32(uint32_t value) {
  char text[16];
  snprintf(text, sizeof text, "%08x", value);
  return text;
}

std::string ns(int64_t time) {
  char text[32];
  snprintf(text, sizeof text, "%.1f ns", double(time) / 1000.0);
  return text;
}

// ============================================================================
// Watches
// ============================================================================
// Records the fall of port_up of net1 and every STATUS word offered to
// net1's parser, once per word. The byte count is bits [31:16] of the word
// (Specification, section 1.1).
class CutWatch : public Monitor {
 public:
  explicit CutWatch(Bench& bench)
      : bench_(bench),
        up_(bench.sim, "g_port[" + std::to_string(kNet) + "].u_port.port_up"),
        valid_(bench.sim, "u_core.g_parser[" + std::to_string(kNet) + "].u_parser.rx_valid"),
        word_(bench.sim, "u_core.g_parser[" + std::to_string(kNet) + "].u_parser.rx_word") {
    last_up_ = up_.read() != 0;
    bench.sim.add_monitor(this);
  }
  ~CutWatch() override { bench_.sim.remove_monitor(this); }

  void after_eval(uint64_t now) override {
    bool up = up_.read() != 0;
    if (!up && last_up_) downs.push_back(now);
    last_up_ = up;

    uint64_t word = word_.read_wide();
    bool offered = valid_.read() != 0 && (word >> 32 & 15) == 8;
    if (offered && !last_offered_) statuses.push_back(uint32_t(word));
    last_offered_ = offered;
  }

  std::vector<uint64_t> downs;
  std::vector<uint32_t> statuses;

 private:
  Bench& bench_;
  Probe  up_;
  Probe  valid_;
  Probe  word_;
  bool   last_up_ = false;
  bool   last_offered_ = false;
};

// ============================================================================
// Setup
// ============================================================================
// Endpoint 6 of the world is VXLAN over IPv4 with an IPv4 workload on
// host2. An untagged frame with 100 inner bytes has N = 154, its VNI in
// bytes 46 to 48 and its inner source in bytes 76 to 79.
struct Setup {
  World world;
  const Endpoint& endpoint = world.endpoints[6];
  const Workload& workload = world.workloads[6];
  int host = 4 + world.endpoints[6].host_port;

  void install(Bench& bench, TestContext& context) {
    auto result = bench.command(endpoint.entry(), vtep::kInsert | vtep::kEndpoint << 4 | 1u << 16);
    context.check(((result[0] >> 16) & 15) == vtep::kOk, "endpoint INSERT failed");
    result = bench.command(workload.binding(endpoint.tenant, endpoint.id),
                           vtep::kInsert | vtep::kBind4 << 4 | 2u << 16);
    context.check(((result[0] >> 16) & 15) == vtep::kOk, "binding INSERT failed");
  }
};

// ============================================================================
// Expected outcome
// ============================================================================
// Drawn from N alone: the data end at N - 4, and a field counts only when
// its last byte lies before that.
struct Outcome {
  int  size = 0;           // N
  bool source = false;     // outer IPv4 header read
  bool tunnel = false;     // VNI read, endpoint looked up
  vtep::LogEntry words{};
  vtep::LogEntry mask{};
};

Outcome expected_outcome(const Setup& setup, const Bytes& frame, int size) {
  const Endpoint& endpoint = setup.endpoint;
  const int start = inner_offset(endpoint);
  const int data_end = size - 4;
  Outcome outcome;
  outcome.size = size;
  outcome.source = 33 < data_end;
  outcome.tunnel = start - 2 < data_end;

  auto& words = outcome.words;
  auto& mask = outcome.mask;
  mask.fill(0xFFFFFFFF);
  mask[7] = mask[8] = 0;
  words[0] = uint32_t(kNet) | uint32_t(vtep::kRxError) << 4;
  if (outcome.tunnel)
    words[0] |= uint32_t(endpoint.tenant) << 8 | 1u << 18 | uint32_t(endpoint.id) << 19 |
                1u << 29 | 1u << 30;
  if (outcome.tunnel) words[1] |= endpoint.vni | 1u << 24;
  if (outcome.source) {
    vtep::Address16 address = endpoint.key_source();
    words[1] |= 1u << 25;
    for (int k = 0; k < 16; k++)
      words[size_t(2 + (15 - k) / 4)] |= uint32_t(address[size_t(k)]) << (8 * ((15 - k) % 4));
  }
  words[6] = uint32_t(outcome.tunnel ? kInnerLength : size);

  // A tunnel frame captures its inner bytes. Those in the last four bytes
  // are left out, because the Interface leaves open whether they are taken.
  const int first = outcome.tunnel ? start : 0;
  for (int i = 0; i < 64; i++) {
    int at = first + i;
    uint32_t lane = 0xFFu << (8 * (i % 4));
    if (at < data_end || (!outcome.tunnel && at < size))
      words[size_t(16 + i / 4)] |= uint32_t(frame[size_t(at)]) << (8 * (i % 4));
    else if (at < size)
      mask[size_t(16 + i / 4)] &= ~lane;
  }
  return outcome;
}

// ============================================================================
// One cut frame
// ============================================================================
struct Cut {
  int stop_byte = 0;   // RXC stops after both edges of this byte
  int size = 0;        // N that the stop gives
};

struct Tally {
  std::string downs;
  uint32_t aborted = 0;
  uint32_t runts = 0;
};

void check_log(Bench& bench, Findings& found, const Outcome& want) {
  uint32_t held = bench.read(reg::kLogStatus) & 0x7F;
  found.check(held == 1, "log holds " + std::to_string(held) + " entries, expected 1");
  if (held == 0) return;
  Words words = bench.read(reg::kLogEntry0, 32);
  for (uint32_t k = 0; k < held; k++) bench.write(reg::kLogPop, 0);

  for (size_t w = 0; w < 16; w++) {
    uint32_t expected = want.words[w] & want.mask[w];
    found.check((words[w] & want.mask[w]) == expected,
                "log word " + std::to_string(w) + " is " + hex32(words[w]) + ", expected " +
                    hex32(expected) +
                    (want.mask[w] != 0xFFFFFFFF ? " under mask " + hex32(want.mask[w]) : ""));
  }
  int differ = 0;
  size_t first = 0;
  for (size_t w = 31; w >= 16; w--)
    if ((words[w] ^ want.words[w]) & want.mask[w]) {
      differ++;
      first = w;
    }
  found.check(differ == 0, "captured bytes differ in " + std::to_string(differ) + " words, word " +
                               std::to_string(first) + " is " + hex32(words[first]) +
                               ", expected " + hex32(want.words[first] & want.mask[first]));
}

// Sends the frame with RXC stopped for 3 us after cut.stop_byte, checks
// every count, the host ports and the log entry, and then sends a good
// frame that must pass.
void cut_frame(Bench& bench, TestContext& context, const Setup& setup, CutWatch& watch,
               const Cut& cut, uint8_t fill, Tally& tally) {
  static const char* names[16] = {"RX_GOOD", "RX_FCS", "RX_RUNT", "RX_OVERSIZE", "RX_ER",
                                  "RX_OVERFLOW", "TX_FRAMES", "TX_ERRORS", "LINK_DOWN",
                                  "BYPASSED", "BYPASS_DROPPED", "RETURN_DROPPED", "DISCARDED",
                                  "DISCARDED_BYTES", "14", "15"};
  const Endpoint& endpoint = setup.endpoint;
  Bytes inner = inner_frame(setup.workload, kInnerLength, fill);
  Bytes outer = tunnel_frame(endpoint, inner);
  Outcome want = expected_outcome(setup, outer, cut.size);
  if (cut.size - 4 > inner_offset(endpoint) + 29)
    bench.sim.fail("a cut at N = " + std::to_string(cut.size) + " reads the inner source");
  const std::string label = "RXC stopped after byte " + std::to_string(cut.stop_byte) + ", N " +
                            std::to_string(cut.size) +
                            (want.tunnel ? ", VNI read" : ", VNI not read");

  Findings found;
  Words net = port_counters(bench, kNet);
  Words drops = port_drops(bench, kNet);
  std::array<uint32_t, 3> tenant = tenant_counters(bench, endpoint.tenant);
  std::array<Words, 4> hosts;
  std::array<size_t, 4> seen{};
  for (int h = 0; h < 4; h++) {
    hosts[size_t(h)] = port_counters(bench, 4 + h);
    seen[size_t(h)] = bench.sinks[size_t(4 + h)]->frames().size();
  }
  uint32_t overflow = bench.read(reg::kLogOverflow);
  found.check((bench.read(reg::kLogStatus) & 0x7F) == 0, "log not empty before the frame");
  size_t downs = watch.downs.size();
  size_t statuses = watch.statuses.size();

  RgmiiSource& source = *bench.sources[kNet];
  RxFrame frame;
  frame.bytes = outer;
  frame.pause_after = cut.stop_byte + 1;
  frame.pause = kStop;
  source.send(frame);
  if (!bench.wait_sources_idle(100 * kUs)) bench.sim.fail(label + ": frame not sent");
  const RxFrame& sent = source.sent().back();
  if (!bench.wait_ports(0xFF, 400 * kUs)) bench.sim.fail(label + ": net1 not up again");
  bench.wait_quiet(3 * kUs, 100 * kUs);
  bench.sim.advance(5 * kUs);

  // the stop takes net1 down, and the drain ends the frame with N bytes
  int64_t down = watch.downs.size() > downs
                     ? int64_t(watch.downs[downs]) - int64_t(sent.pause_start_time)
                     : -1;
  found.check(watch.downs.size() == downs + 1 && down > 0 && down < int64_t(kStop),
              "net1 went down " + std::to_string(watch.downs.size() - downs) +
                  " times, expected once inside the stop");
  size_t offered = watch.statuses.size() - statuses;
  found.check(offered == 1, std::to_string(offered) + " STATUS words offered, expected 1");
  if (offered > 0) {
    uint32_t status = watch.statuses[statuses];
    found.check((status >> 16) == uint32_t(cut.size) && (status >> 6 & 1) && !(status & 1),
                "STATUS word " + hex32(status) + ", expected aborted with " +
                    std::to_string(cut.size) + " bytes");
  }

  // receive counters: aborted, or runt below 64 bytes, exactly once
  Words net_after = port_counters(bench, kNet);
  for (int k = 0; k < 16; k++) {
    if (k == vtep::kRxOverflow || k == vtep::kRxRunt) continue;
    found.rise(std::string("net1 ") + names[k], net[size_t(k)], net_after[size_t(k)],
               k == vtep::kLinkDown ? 1 : 0);
  }
  uint32_t aborted = net_after[vtep::kRxOverflow] - net[vtep::kRxOverflow];
  uint32_t runt = net_after[vtep::kRxRunt] - net[vtep::kRxRunt];
  tally.aborted += aborted;
  tally.runts += runt;
  tally.downs += (tally.downs.empty() ? "" : ", ") + ns(down);
  found.check(aborted + runt == 1, "net1 RX_OVERFLOW rose by " + std::to_string(aborted) +
                                       " and RX_RUNT by " + std::to_string(runt) +
                                       ", expected 1 in all");

  // one RX_ERROR drop, the tenant's only when the VNI was read
  Words drops_after = port_drops(bench, kNet);
  for (int r = 0; r < 16; r++)
    found.rise(std::string("net1 drop ") + vtep::reason_name(r), drops[size_t(r)],
               drops_after[size_t(r)], !want.tunnel && r == vtep::kRxError ? 1 : 0);
  std::array<uint32_t, 3> tenant_after = tenant_counters(bench, endpoint.tenant);
  found.rise("tenant passed frames", tenant[0], tenant_after[0], 0);
  found.rise("tenant passed bytes", tenant[1], tenant_after[1], 0);
  found.rise("tenant dropped", tenant[2], tenant_after[2], want.tunnel ? 1 : 0);

  // nothing leaves at any host port
  for (int h = 0; h < 4; h++) {
    const std::string name = port_name(4 + h);
    size_t left = bench.sinks[size_t(4 + h)]->frames().size() - seen[size_t(h)];
    found.check(left == 0, name + " sent " + std::to_string(left) + " frames, expected none");
    Words after = port_counters(bench, 4 + h);
    for (int k : {vtep::kTxFrames, vtep::kTxErrors, vtep::kDiscarded, vtep::kDiscardedBytes})
      found.rise(name + " " + names[k], hosts[size_t(h)][size_t(k)], after[size_t(k)], 0);
  }

  found.check(bench.read(reg::kLogOverflow) == overflow, "LOG_OVERFLOW advanced");
  check_log(bench, found, want);
  found.report(context, label);

  // a good frame after the port is back
  Findings again;
  Bytes good_inner = inner_frame(setup.workload, kInnerLength, uint8_t(fill + 0x80));
  size_t host_seen = bench.sinks[size_t(setup.host)]->frames().size();
  net = port_counters(bench, kNet);
  tenant = tenant_counters(bench, endpoint.tenant);
  bench.send(kNet, tunnel_frame(endpoint, good_inner));
  bench.wait_sources_idle(100 * kUs);
  bench.wait_quiet(3 * kUs, 100 * kUs);
  bench.sim.advance(5 * kUs);
  net_after = port_counters(bench, kNet);
  tenant_after = tenant_counters(bench, endpoint.tenant);
  again.rise("net1 RX_GOOD", net[vtep::kRxGood], net_after[vtep::kRxGood], 1);
  again.rise("tenant passed frames", tenant[0], tenant_after[0], 1);
  again.rise("tenant passed bytes", tenant[1], tenant_after[1], uint32_t(kInnerLength));
  again.rise("tenant dropped", tenant[2], tenant_after[2], 0);
  const auto& frames = bench.sinks[size_t(setup.host)]->frames();
  bool whole = frames.size() == host_seen + 1 && !frames.back().tx_error &&
               frames.back().bytes == with_fcs(good_inner);
  again.check(whole, "host2 sent " + std::to_string(frames.size() - host_seen) +
                         " frames, expected the inner frame once and whole");
  uint32_t held = bench.read(reg::kLogStatus) & 0x7F;
  again.check(held == 0, "log holds " + std::to_string(held) + " entries, expected none");
  for (uint32_t k = 0; k < held; k++) bench.write(reg::kLogPop, 0);
  again.report(context, label + ", good frame after it");
}

void cut_trials(Bench& bench, TestContext& context, const std::vector<Cut>& cuts) {
  bench.power_up();
  Setup setup;
  setup.install(bench, context);
  CutWatch watch(bench);
  Tally tally;
  uint8_t fill = 0;
  for (const Cut& cut : cuts) cut_frame(bench, context, setup, watch, cut, fill++, tally);
  context.note(std::to_string(cuts.size()) + " cut frames, net1 down " + tally.downs +
               " after the stop");
  context.note("net1 RX_OVERFLOW rose by " + std::to_string(tally.aborted) + " and RX_RUNT by " +
               std::to_string(tally.runts));
}

}  // namespace

// ============================================================================
// Cuts before the end of the VNI
// ============================================================================
// An untagged VXLAN frame over IPv4 on net1 (N = 154, VNI in bytes 46 to
// 48) has its RXC stopped for 3 us after a byte near the end of its VNI,
// RXD and RX_CTL held. The clock check takes net1 down inside the stop, and
// the drain ends the frame as aborted after the words that the MAC has
// written. A stop after bytes 60 to 63 leaves 13 words (N = 52) and one
// after bytes 56 to 59 leaves 12 (N = 48), as word 6 of the log and the
// STATUS word showed in this testbench. The data end at 48 or 44, before
// the last VNI byte, so the frame is an RX_ERROR drop of net1 with no
// tenant, VNI or endpoint in its entry and N in word 6.
TB_TEST(clock_stop_vni_cut_port_drop) {
  cut_trials(bench, context,
             {{60, 52}, {61, 52}, {62, 52}, {63, 52}, {56, 48}, {57, 48}, {58, 48}, {59, 48}});
}

// ============================================================================
// Cuts after the end of the VNI
// ============================================================================
// The same frame stopped after bytes 64 to 67 leaves 14 words (N = 56). Its
// data end at 52, so the VNI is read and the endpoint hits, while the inner
// source is not. The frame is an RX_ERROR drop of the endpoint's tenant,
// whose entry holds the tenant, endpoint, VNI and inner frame with L in
// word 6.
TB_TEST(clock_stop_vni_whole_tenant_drop) {
  cut_trials(bench, context, {{64, 56}, {65, 56}, {66, 56}, {67, 56}});
}
