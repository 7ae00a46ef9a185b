// ----------------------------------------------------------------------------
// test_clock_pause.cpp : receive clock stopped inside a frame
// ----------------------------------------------------------------------------
#include <algorithm>
#include <cstdio>

#include "fixture.h"
#include "probe.h"
#include "tests.h"

namespace {

constexpr int kNet = 1;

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

// Records the fall of port_up of one port, in the evaluation that shows it.
class PortDownWatch : public Monitor {
 public:
  PortDownWatch(Bench& bench, int port)
      : bench_(bench), up_(bench.sim, "g_port[" + std::to_string(port) + "].u_port.port_up") {
    last_ = up_.read() != 0;
    bench.sim.add_monitor(this);
  }
  ~PortDownWatch() override { bench_.sim.remove_monitor(this); }

  void after_eval(uint64_t now) override {
    bool up = up_.read() != 0;
    if (!up && last_) downs.push_back(now);
    last_ = up;
  }

  std::vector<uint64_t> downs;

 private:
  Bench& bench_;
  Probe  up_;
  bool   last_ = false;
};

// ============================================================================
// Setup
// ============================================================================
// Endpoint 6 of the world is VXLAN over IPv4 with an IPv4 workload on
// host2. Its frames enter on net1.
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
// One paused frame
// ============================================================================
// whole frame length of an inner frame of length bytes, VXLAN over IPv4
int outer_size(int length) { return 54 + length; }

struct Pause {
  int length = 0;      // inner frame bytes
  int after = 0;       // bytes after the SFD sent before the stop
  int pause_ns = 0;    // from the last RXC edge to the next
};

// Sends a good frame on net1 whose RXC stops after pause.after bytes and
// starts again pause_ns later, with RXD and RX_CTL held, and checks that
// the frame is counted once as aborted with one RX_ERROR drop. With the
// endpoint known (tunnel frame) the drop is the tenant's, and otherwise
// it is net1's with an entry of no tenant. A frame cut after fewer than
// 64 bytes is counted in RX_OVERFLOW or in RX_RUNT. Returns the time from
// the stop to net1 going down, and whether the frame was counted right.
int64_t paused_frame(Bench& bench, TestContext& context, const Setup& setup, PortDownWatch& watch,
                     const Pause& pause, uint8_t fill, bool& right) {
  static const char* names[16] = {"RX_GOOD", "RX_FCS", "RX_RUNT", "RX_OVERSIZE", "RX_ER",
                                  "RX_OVERFLOW", "TX_FRAMES", "TX_ERRORS", "LINK_DOWN",
                                  "BYPASSED", "BYPASS_DROPPED", "RETURN_DROPPED", "DISCARDED",
                                  "DISCARDED_BYTES", "14", "15"};
  const Endpoint& endpoint = setup.endpoint;
  Bytes inner = inner_frame(setup.workload, pause.length, fill);
  Bytes outer = tunnel_frame(endpoint, inner);
  const bool tunnel = pause.after >= inner_offset(endpoint);
  const bool short_cut = pause.after < 64;
  const std::string label = std::to_string(outer.size()) + "-byte frame, RXC stopped " +
                            std::to_string(pause.pause_ns) + " ns with " +
                            std::to_string(int(outer.size()) - pause.after) + " bytes left";
  // Between the two ranges the outer fields would be read from a frame of
  // no defined end, so no stop is placed there.
  if (pause.after < 1 || pause.after >= int(outer.size()) || (pause.after > 20 && !tunnel))
    bench.sim.fail(label + ": no stop of this test");

  Findings found;
  Words net = port_counters(bench, kNet);
  Words drops = port_drops(bench, kNet);
  Words host = port_counters(bench, setup.host);
  std::array<uint32_t, 3> tenant = tenant_counters(bench, endpoint.tenant);
  found.check((bench.read(reg::kLogStatus) & 0x7F) == 0, "log not empty before the frame");
  size_t seen = bench.sinks[size_t(setup.host)]->frames().size();
  size_t downs = watch.downs.size();

  RgmiiSource& source = *bench.sources[kNet];
  RxFrame frame;
  frame.bytes = outer;
  frame.pause_after = pause.after;
  frame.pause = uint64_t(pause.pause_ns) * kNs;
  source.send(frame);
  if (!bench.wait_sources_idle(100 * kUs)) bench.sim.fail(label + ": frame not sent");
  const RxFrame& sent = source.sent().back();
  int64_t down = watch.downs.size() > downs
                     ? int64_t(watch.downs[downs]) - int64_t(sent.pause_start_time)
                     : -1;
  found.check(watch.downs.size() == downs + 1 && down > 0 &&
                  down < int64_t(pause.pause_ns) * int64_t(kNs),
              "net1 went down " + std::to_string(watch.downs.size() - downs) +
                  " times, expected once inside the stop" +
                  (down >= 0 ? ", first " + ns(down) + " after it" : ""));
  if (!bench.wait_ports(0xFF, 400 * kUs)) bench.sim.fail(label + ": net1 not up again");
  bench.wait_quiet(3 * kUs, 100 * kUs);
  bench.sim.advance(5 * kUs);

  // receive counters: the frame counted once as aborted
  Words net_after = port_counters(bench, kNet);
  uint32_t aborted = net_after[vtep::kRxOverflow] - net[vtep::kRxOverflow];
  uint32_t runt = net_after[vtep::kRxRunt] - net[vtep::kRxRunt];
  for (int k = 0; k < 16; k++) {
    if (short_cut && (k == vtep::kRxOverflow || k == vtep::kRxRunt)) continue;
    uint32_t expected = k == vtep::kRxOverflow || k == vtep::kLinkDown ? 1 : 0;
    found.rise(std::string("net1 ") + names[k], net[size_t(k)], net_after[size_t(k)], expected);
  }
  if (short_cut)
    found.check(aborted + runt == 1, "net1 RX_OVERFLOW rose by " + std::to_string(aborted) +
                                         " and RX_RUNT by " + std::to_string(runt) +
                                         ", expected 1 in all");

  // one RX_ERROR drop, the tenant's when the endpoint is known
  Words drops_after = port_drops(bench, kNet);
  for (int r = 0; r < 16; r++) {
    uint32_t expected = !tunnel && r == vtep::kRxError ? 1 : 0;
    found.rise(std::string("net1 drop ") + vtep::reason_name(r), drops[size_t(r)],
               drops_after[size_t(r)], expected);
  }
  std::array<uint32_t, 3> tenant_after = tenant_counters(bench, endpoint.tenant);
  found.rise("tenant passed frames", tenant[0], tenant_after[0], 0);
  found.rise("tenant passed bytes", tenant[1], tenant_after[1], 0);
  found.rise("tenant dropped", tenant[2], tenant_after[2], tunnel ? 1 : 0);

  // output ended with TX_ER or missing, never counted as discarded
  Words host_after = port_counters(bench, setup.host);
  const auto& frames = bench.sinks[size_t(setup.host)]->frames();
  uint32_t ended = 0;
  for (size_t k = seen; k < frames.size(); k++) {
    if (frames[k].tx_error) ended++;
    else found.check(false, "host2 sent a frame without TX_ER");
  }
  found.rise("host2 TX_FRAMES", host[vtep::kTxFrames], host_after[vtep::kTxFrames], 0);
  found.rise("host2 TX_ERRORS", host[vtep::kTxErrors], host_after[vtep::kTxErrors], ended);
  found.rise("host2 DISCARDED", host[vtep::kDiscarded], host_after[vtep::kDiscarded], 0);

  // log entry
  uint32_t held = bench.read(reg::kLogStatus) & 0x7F;
  found.check(held == 1, "log holds " + std::to_string(held) + " entries, expected 1");
  if (held > 0) {
    Words words = bench.read(reg::kLogEntry0, 7);
    uint32_t word0 = uint32_t(kNet) | uint32_t(vtep::kRxError) << 4;
    uint32_t word1 = 0;
    if (tunnel) {
      word0 |= uint32_t(endpoint.tenant) << 8 | 1u << 18 | uint32_t(endpoint.id) << 19 | 1u << 29 |
               1u << 30;
      word1 = endpoint.vni | 1u << 24 | 1u << 25;
    }
    found.check(words[0] == word0, "log word 0 is " + hex32(words[0]) + ", expected " + hex32(word0));
    found.check(words[1] == word1, "log word 1 is " + hex32(words[1]) + ", expected " + hex32(word1));
    if (tunnel)
      found.check(words[6] == uint32_t(pause.length), "log word 6 is " + hex32(words[6]) +
                                                           ", expected L " + hex32(uint32_t(pause.length)));
  }
  for (uint32_t k = 0; k < held; k++) bench.write(reg::kLogPop, 0);
  found.report(context, label);
  right = found.items.empty();
  return down;
}

std::string spread(const std::vector<int64_t>& downs) {
  if (downs.empty()) return "none";
  auto range = std::minmax_element(downs.begin(), downs.end());
  return ns(*range.first) + " to " + ns(*range.second);
}

void pause_trials(Bench& bench, TestContext& context, const std::vector<Pause>& pauses) {
  bench.power_up();
  Setup setup;
  setup.install(bench, context);
  PortDownWatch watch(bench, kNet);
  std::vector<int64_t> downs;
  std::string wrong;
  int wrong_count = 0;
  uint8_t fill = 0;
  for (const Pause& pause : pauses) {
    bool right = false;
    int64_t down = paused_frame(bench, context, setup, watch, pause, fill++, right);
    if (down > 0) downs.push_back(down);
    if (!right) {
      wrong_count++;
      wrong += " " + std::to_string(pause.pause_ns) + "/" + std::to_string(pause.after) + "+" +
               std::to_string(outer_size(pause.length) - pause.after);
    }
  }
  context.note(std::to_string(pauses.size()) + " frames, net1 down " + spread(downs) +
               " after the stop");
  if (wrong_count)
    context.note(std::to_string(wrong_count) + " frames miscounted, as pause in ns/bytes sent+left:" +
                 wrong);
}

Pause near_end(int length, int left, int pause_ns) {
  return Pause{length, outer_size(length) - left, pause_ns};
}

}  // namespace

// ============================================================================
// Stop near the end of a frame
// ============================================================================
// A good tunnel frame on net1, inner IPv4 frame of 60 to 300 bytes, has its
// RXC stopped with 1 to 40 bytes left. The clock check takes net1 down
// inside the stop, and the clock starts again 650 to 722 ns or 420 to 600
// ns after its last edge with the rest of the frame, which the port, being
// down, ignores. The frame must count once in RX_OVERFLOW, once as a
// dropped frame of its tenant with one RX_ERROR entry, and nowhere else.
TB_TEST(clock_pause_near_frame_end) {
  pause_trials(bench, context,
               {near_end(162, 2, 673), near_end(60, 1, 650), near_end(93, 40, 660),
                near_end(127, 4, 680), near_end(256, 5, 684), near_end(273, 13, 692),
                near_end(87, 8, 696), near_end(179, 8, 700), near_end(123, 2, 704),
                near_end(252, 3, 708), near_end(177, 5, 712), near_end(158, 2, 716),
                near_end(213, 1, 720), near_end(200, 16, 722), near_end(120, 10, 420),
                near_end(220, 30, 510), near_end(280, 2, 600)});
}

// The same over a grid: every 4 ns from 640 to 800 ns with 1 to 40 bytes
// left, and every 20 ns from 420 to 600 ns, long set.
TB_TEST(clock_pause_near_frame_end_sweep) {
  std::vector<Pause> pauses;
  const int lefts[] = {1, 2, 3, 4, 5, 8, 13, 21, 40};
  int trial = 0;
  for (int pause_ns = 640; pause_ns <= 800; pause_ns += 4)
    for (int left : lefts) pauses.push_back(near_end(60 + (trial++ * 37) % 241, left, pause_ns));
  pauses.push_back(near_end(162, 2, 673));
  for (int pause_ns = 420; pause_ns <= 600; pause_ns += 20)
    for (int left : {1, 2, 20, 40}) pauses.push_back(near_end(60 + (trial++ * 37) % 241, left, pause_ns));
  pause_trials(bench, context, pauses);
}

// ============================================================================
// Stop right after the SFD
// ============================================================================
// RXC stops 1 to 12 bytes after the SFD of a good tunnel frame and stays
// stopped for 5 us. The frame began before net1 went down, so it counts
// once, in RX_OVERFLOW or RX_RUNT, with one RX_ERROR drop of net1 and its
// entry. The endpoint is not known so early, and no tenant counts it. A
// stop 20 bytes after the SFD is the control.
TB_TEST(clock_stop_after_sfd) {
  std::vector<Pause> pauses;
  for (int after = 1; after <= 12; after++) pauses.push_back(Pause{60 + 20 * after, after, 5000});
  pauses.push_back(Pause{100, 20, 5000});
  pause_trials(bench, context, pauses);
}
