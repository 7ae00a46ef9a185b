// ----------------------------------------------------------------------------
// test_down_after_frame.cpp : ports going down right after a frame
// ----------------------------------------------------------------------------
#include <algorithm>
#include <cstdio>

#include "fixture.h"
#include "probe.h"
#include "tests.h"

namespace {

constexpr uint32_t kFlushShift = 16;
constexpr int kNet = 1;

// Records the fall of port_up of every port, in the evaluation that shows it.
class PortDownWatch : public Monitor {
 public:
  explicit PortDownWatch(Bench& bench) : bench_(bench) {
    for (int p = 0; p < kPorts; p++) {
      up_.push_back(std::make_unique<Probe>(bench.sim,
                                            "g_port[" + std::to_string(p) + "].u_port.port_up"));
      last_[size_t(p)] = up_.back()->read() != 0;
    }
    bench.sim.add_monitor(this);
  }
  ~PortDownWatch() override { bench_.sim.remove_monitor(this); }

  void after_eval(uint64_t now) override {
    for (int p = 0; p < kPorts; p++) {
      bool up = up_[size_t(p)]->read() != 0;
      if (!up && last_[size_t(p)]) downs[size_t(p)].push_back(now);
      last_[size_t(p)] = up;
    }
  }

  std::array<std::vector<uint64_t>, kPorts> downs;

 private:
  Bench& bench_;
  std::vector<std::unique_ptr<Probe>> up_;
  std::array<bool, kPorts> last_{};
};

std::string ns(int64_t time) {
  char text[32];
  snprintf(text, sizeof text, "%.1f ns", double(time) / 1000.0);
  return text;
}

void drain(Bench& bench) {
  bench.wait_sources_idle(200 * kUs);
  bench.wait_quiet(3 * kUs, 200 * kUs);
  bench.sim.advance(5 * kUs);
}

// ============================================================================
// Setup
// ============================================================================
// Endpoint 6 of the world is VXLAN over IPv4 with an IPv4 workload, and its
// host port is host2. Its frames enter on net1.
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

// The cause that takes a port down and its undoing
enum class Cause { kLink, kFlush };

// Time from the call that writes the flush bit to the port going down,
// measured on an idle engine.
uint64_t flush_latency(Bench& bench, PortDownWatch& watch, int port) {
  size_t before = watch.downs[size_t(port)].size();
  uint64_t called = bench.sim.now();
  bench.write(reg::kControl, 1u << (kFlushShift + port));
  if (!bench.sim.run_until([&] { return watch.downs[size_t(port)].size() > before; }, 20 * kUs))
    bench.sim.fail(port_name(port) + " did not go down on its flush bit");
  uint64_t latency = watch.downs[size_t(port)].back() - called;
  bench.write(reg::kControl, 0);
  if (!bench.wait_ports(0xFF, 400 * kUs)) bench.sim.fail(port_name(port) + " not up after its flush");
  return latency;
}

// Sends the frame on port and takes the port down at offset from the
// rising edge of its last byte: the in-band link from the idle byte given
// by offset in byte times, or the flush bit aimed at offset picoseconds.
// Returns where the port went down from that edge, with the port up again.
// The write's latency differs from the calibration by tens of nanoseconds,
// so each flush corrects it by its own miss.
int64_t send_then_down(Bench& bench, PortDownWatch& watch, int port, const Bytes& bytes,
                       Cause cause, int64_t offset, uint64_t& latency) {
  RgmiiSource& source = *bench.sources[size_t(port)];
  size_t before = watch.downs[size_t(port)].size();
  RxFrame frame;
  frame.bytes = bytes;
  if (cause == Cause::kLink) frame.link_down_after = int(offset);
  source.send(frame);

  uint64_t end = kNever;
  if (cause == Cause::kFlush) {
    if (!bench.sim.run_until([&] { return source.frame_end_time() != kNever; }, 40 * kUs))
      bench.sim.fail(port_name(port) + " frame did not start");
    end = source.frame_end_time();
    int64_t start = int64_t(end) + offset - int64_t(latency);
    if (start < int64_t(bench.sim.now()))
      bench.sim.fail("frame of " + std::to_string(bytes.size()) + " bytes too short to aim at " +
                     ns(offset));
    bench.sim.advance_to(uint64_t(start));
    bench.write(reg::kControl, 1u << (kFlushShift + port));
  }
  if (!bench.sim.run_until([&] { return watch.downs[size_t(port)].size() > before; }, 40 * kUs))
    bench.sim.fail(port_name(port) + " did not go down");
  uint64_t down = watch.downs[size_t(port)].back();
  if (cause == Cause::kLink) {
    end = source.sent().back().last_byte_time;
    source.set_link(true);
  } else {
    bench.write(reg::kControl, 0);
  }
  if (!bench.wait_ports(0xFF, 400 * kUs)) bench.sim.fail(port_name(port) + " not up again");
  int64_t landed = int64_t(down) - int64_t(end);
  if (cause == Cause::kFlush) latency = uint64_t(int64_t(latency) + landed - offset);
  return landed;
}

// A port down from 16 ns to 300 ns after the last byte lies in the window.
bool in_window(int64_t landed) {
  return landed > 16 * int64_t(kNs) && landed < 300 * int64_t(kNs);
}

// ============================================================================
// Network port down after a good frame
// ============================================================================
// Each trial sends one good frame to net1 and takes net1 down after its
// last byte. The frame ended first, so it is counted once, in RX_GOOD, and
// delivered whole: no RX_OVERFLOW, no tenant drop and no log entry. A flush
// that lands outside the window is not checked and tried again, up to
// three times.
void good_frame_trials(Bench& bench, TestContext& context, Cause cause,
                       const std::vector<int>& offsets) {
  bench.power_up();
  Setup setup;
  setup.install(bench, context);
  PortDownWatch watch(bench);
  uint64_t latency = cause == Cause::kFlush ? flush_latency(bench, watch, kNet) : 0;
  if (latency) context.note("flush bit to net1 down: " + ns(int64_t(latency)) + " from the write");

  const std::vector<int> lengths = {60, 100, 140, 180, 220, 260, 300, 77};
  std::string landed;
  for (size_t trial = 0; trial < offsets.size(); trial++) {
    int length = lengths[trial];
    Bytes inner = inner_frame(setup.workload, length, uint8_t(trial));
    Bytes outer = tunnel_frame(setup.endpoint, inner);
    Bytes leaving = with_fcs(inner);
    std::string label = "inner " + std::to_string(length) + " bytes, " +
                        (cause == Cause::kLink ? "link down from idle byte " + std::to_string(offsets[trial])
                                               : "flush aimed " + std::to_string(offsets[trial]) + " ns");
    int64_t offset = cause == Cause::kLink ? offsets[trial] : int64_t(offsets[trial]) * int64_t(kNs);

    for (int attempt = 0; attempt < 3; attempt++) {
      Words net = port_counters(bench, kNet);
      Words host = port_counters(bench, setup.host);
      std::array<uint32_t, 3> tenant = tenant_counters(bench, setup.endpoint.tenant);
      uint32_t held_before = bench.read(reg::kLogStatus) & 0x7F;
      size_t seen = bench.sinks[size_t(setup.host)]->frames().size();

      int64_t down = send_then_down(bench, watch, kNet, outer, cause, offset, latency);
      landed += (landed.empty() ? "" : ", ") + ns(down);
      drain(bench);
      uint32_t held = bench.read(reg::kLogStatus) & 0x7F;
      for (uint32_t k = 0; k < held; k++) bench.write(reg::kLogPop, 0);
      if (!in_window(down)) {
        context.check(attempt < 2 && cause == Cause::kFlush,
                      label + ": net1 went down " + ns(down) + " from the last byte, outside the window");
        landed += " (missed)";
        continue;
      }

      Findings found;
      Words net_after = port_counters(bench, kNet);
      Words host_after = port_counters(bench, setup.host);
      std::array<uint32_t, 3> tenant_after = tenant_counters(bench, setup.endpoint.tenant);
      found.rise("net1 RX_GOOD", net[vtep::kRxGood], net_after[vtep::kRxGood], 1);
      found.rise("net1 RX_OVERFLOW", net[vtep::kRxOverflow], net_after[vtep::kRxOverflow], 0);
      found.rise("net1 LINK_DOWN", net[vtep::kLinkDown], net_after[vtep::kLinkDown], 1);
      found.rise("tenant passed frames", tenant[0], tenant_after[0], 1);
      found.rise("tenant passed bytes", tenant[1], tenant_after[1], uint32_t(length));
      found.rise("tenant dropped", tenant[2], tenant_after[2], 0);
      found.rise("host2 TX_FRAMES", host[vtep::kTxFrames], host_after[vtep::kTxFrames], 1);
      found.rise("host2 TX_ERRORS", host[vtep::kTxErrors], host_after[vtep::kTxErrors], 0);
      const auto& frames = bench.sinks[size_t(setup.host)]->frames();
      bool whole = frames.size() == seen + 1 && !frames.back().tx_error && frames.back().bytes == leaving;
      found.check(whole, "host2 sent " + std::to_string(frames.size() - seen) +
                             " frames, expected the inner frame once and whole" +
                             (frames.size() > seen && frames.back().tx_error ? " (ended with TX_ER)" : ""));
      found.check(held_before == 0 && held == 0,
                  "log holds " + std::to_string(held) + " entries, expected none");
      found.report(context, label + ", down " + ns(down) + " after the last byte");
      break;
    }
  }
  context.note("net1 went down at " + landed + " from the last byte");
}

}  // namespace

// Offsets are in byte times for the link and in nanoseconds for the flush.
// The first flush of a test lands about 40 ns early and corrects the aim,
// so it is aimed at 140 ns. The receive path of release 1.4 aborts a frame
// outright when its port goes down up to about 50 ns after its last byte,
// and those offsets have tests of their own.
TB_TEST(link_down_after_frame_counted_good) {
  good_frame_trials(bench, context, Cause::kLink, {0, 1, 2, 4, 8, 13, 18, 24});
}
TB_TEST(flush_after_frame_counted_good) {
  good_frame_trials(bench, context, Cause::kFlush, {140, 80, 100, 120, 180, 220, 270});
}
TB_TEST(flush_right_after_frame_counted_good) {
  good_frame_trials(bench, context, Cause::kFlush, {140, 24, 40, 60});
}

// ============================================================================
// Host port flushed after a return frame
// ============================================================================
// host1 receives a return frame for net1 and its flush bit takes effect
// after the frame's last byte. The frame ended first, so host1 counts it in
// RX_GOOD alone and net1 sends it whole.
static void return_frame_trials(Bench& bench, TestContext& context, const std::vector<int>& offsets) {
  const int host = 4 + kNet;
  bench.power_up();
  PortDownWatch watch(bench);
  uint64_t latency = flush_latency(bench, watch, host);
  context.note("flush bit to host1 down: " + ns(int64_t(latency)) + " from the write");

  std::string landed;
  for (size_t trial = 0; trial < offsets.size(); trial++) {
    int payload = 100 + 40 * int(trial);
    Bytes frame = with_fcs(ethernet(0x02BB00000001ULL, 0x0210000000A1ULL, 0x88B5,
                                    Bytes(size_t(payload), uint8_t(0x30 + trial))));
    std::string label = std::to_string(frame.size()) + "-byte return frame, flush aimed " +
                        std::to_string(offsets[trial]) + " ns";
    for (int attempt = 0; attempt < 3; attempt++) {
      Words host_before = port_counters(bench, host);
      Words net_before = port_counters(bench, kNet);
      size_t seen = bench.sinks[kNet]->frames().size();

      int64_t down = send_then_down(bench, watch, host, frame, Cause::kFlush,
                                    int64_t(offsets[trial]) * int64_t(kNs), latency);
      landed += (landed.empty() ? "" : ", ") + ns(down);
      drain(bench);
      if (!in_window(down)) {
        context.check(attempt < 2, label + ": host1 went down " + ns(down) +
                                       " from the last byte, outside the window");
        landed += " (missed)";
        continue;
      }

      Findings found;
      Words host_after = port_counters(bench, host);
      Words net_after = port_counters(bench, kNet);
      found.rise("host1 RX_GOOD", host_before[vtep::kRxGood], host_after[vtep::kRxGood], 1);
      found.rise("host1 RX_OVERFLOW", host_before[vtep::kRxOverflow], host_after[vtep::kRxOverflow], 0);
      found.rise("host1 RETURN_DROPPED", host_before[vtep::kReturnDropped],
                 host_after[vtep::kReturnDropped], 0);
      found.rise("net1 TX_FRAMES", net_before[vtep::kTxFrames], net_after[vtep::kTxFrames], 1);
      found.rise("net1 TX_ERRORS", net_before[vtep::kTxErrors], net_after[vtep::kTxErrors], 0);
      const auto& frames = bench.sinks[kNet]->frames();
      bool whole = frames.size() == seen + 1 && !frames.back().tx_error && frames.back().bytes == frame;
      found.check(whole, "net1 sent " + std::to_string(frames.size() - seen) +
                             " frames, expected the return frame once and whole" +
                             (frames.size() > seen && frames.back().tx_error ? " (ended with TX_ER)" : ""));
      found.report(context, label + ", down " + ns(down) + " after the last byte");
      break;
    }
  }
  context.note("host1 went down at " + landed + " from the last byte");
}

TB_TEST(host_flush_after_return_frame_sent_whole) {
  return_frame_trials(bench, context, {140, 80, 120, 180, 220, 270});
}
TB_TEST(host_flush_right_after_return_frame_sent_whole) {
  return_frame_trials(bench, context, {140, 24, 40, 60});
}

// ============================================================================
// Network port flushed inside a frame
// ============================================================================
// The flush bit takes net1 down 300, 400 and 80 ns before the last byte of a
// good frame. The frame is still being received, so it is aborted: one
// RX_OVERFLOW, no RX_GOOD, one RX_ERROR drop with its log entry, and its
// output ended with TX_ER or missing.
TB_TEST(flush_inside_frame_aborted) {
  bench.power_up();
  Setup setup;
  setup.install(bench, context);
  PortDownWatch watch(bench);
  uint64_t latency = flush_latency(bench, watch, kNet);

  // the first flush lands later than the calibration and corrects it
  for (int before_end : {300, 400, 80}) {
    int length = 200;
    Bytes inner = inner_frame(setup.workload, length, uint8_t(before_end));
    Bytes outer = tunnel_frame(setup.endpoint, inner);
    std::string label = "flush aimed " + std::to_string(before_end) + " ns before the last byte";
    Words net = port_counters(bench, kNet);
    Words host = port_counters(bench, setup.host);
    Words drops = bench.read(uint16_t(reg::kPortDrop + 16 * kNet), 16);
    std::array<uint32_t, 3> tenant = tenant_counters(bench, setup.endpoint.tenant);
    size_t seen = bench.sinks[size_t(setup.host)]->frames().size();

    int64_t down = send_then_down(bench, watch, kNet, outer, Cause::kFlush,
                                  -int64_t(before_end) * int64_t(kNs), latency);
    context.check(down < -16 * int64_t(kNs), label + ": net1 went down " + ns(down) +
                                                 " from the last byte, not inside the frame");
    drain(bench);

    Findings found;
    Words net_after = port_counters(bench, kNet);
    Words host_after = port_counters(bench, setup.host);
    Words drops_after = bench.read(uint16_t(reg::kPortDrop + 16 * kNet), 16);
    std::array<uint32_t, 3> tenant_after = tenant_counters(bench, setup.endpoint.tenant);
    found.rise("net1 RX_GOOD", net[vtep::kRxGood], net_after[vtep::kRxGood], 0);
    found.rise("net1 RX_OVERFLOW", net[vtep::kRxOverflow], net_after[vtep::kRxOverflow], 1);
    found.rise("tenant passed frames", tenant[0], tenant_after[0], 0);
    uint32_t dropped = (tenant_after[2] - tenant[2]) + (drops_after[vtep::kRxError] - drops[vtep::kRxError]);
    found.check(dropped == 1, std::to_string(dropped) + " RX_ERROR drops of tenant and port, expected 1");

    const auto& frames = bench.sinks[size_t(setup.host)]->frames();
    int ended = 0;
    for (size_t k = seen; k < frames.size(); k++) {
      if (frames[k].tx_error) ended++;
      else found.check(false, "host2 sent a frame without TX_ER");
    }
    found.rise("host2 TX_FRAMES", host[vtep::kTxFrames], host_after[vtep::kTxFrames], 0);
    found.rise("host2 TX_ERRORS", host[vtep::kTxErrors], host_after[vtep::kTxErrors], uint32_t(ended));

    uint32_t held = bench.read(reg::kLogStatus) & 0x7F;
    found.check(held == 1, "log holds " + std::to_string(held) + " entries, expected 1");
    for (uint32_t k = 0; k < held; k++) {
      uint32_t word = bench.read(reg::kLogEntry0);
      found.check((word & 3) == kNet && ((word >> 4) & 15) == vtep::kRxError,
                  "log entry of port " + std::to_string(word & 3) + " reason " +
                      vtep::reason_name(int((word >> 4) & 15)));
      bench.write(reg::kLogPop, 0);
    }
    found.report(context, label + ", down " + ns(down) + " from the last byte");
    context.note(label + ": net1 went down " + ns(down) + " from the last byte, " +
                 std::to_string(ended) + " TX_ER frame at host2");
  }
}
