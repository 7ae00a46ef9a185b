// ----------------------------------------------------------------------------
// test_nd.cpp : Neighbor Discovery inspection at the pins
// ----------------------------------------------------------------------------
#include <algorithm>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <memory>

#include "fixture.h"
#include "probe.h"
#include "scenario.h"
#include "tests.h"
#include "verilated_vpi.h"

namespace {

constexpr uint64_t kLatencyLimit = 1500 * kNs;
constexpr uint32_t kFlushShift   = 16;

// request kind and engine jobs as the lookup encodes them
constexpr int kTargetProbe = 3;
constexpr int kJobWrite    = 2;
constexpr int kJobClearRow = 4;

// drop log word 10
constexpr uint32_t kTypeValid   = 1u << 8;
constexpr uint32_t kTargetValid = 1u << 9;
constexpr uint32_t kLateReason  = 1u << 10;

std::string figure(const char* format, double value) {
  char text[128];
  snprintf(text, sizeof text, format, value);
  return text;
}

std::string hex32(uint32_t value) {
  char text[16];
  snprintf(text, sizeof text, "%08x", value);
  return text;
}

std::string ns(uint64_t time) { return figure("%.1f ns", double(time) / 1000.0); }

// a later time minus an earlier one, either may come first
std::string ns_between(uint64_t from, uint64_t to) {
  return figure("%.1f ns", (double(to) - double(from)) / 1000.0);
}

void merge(TestContext& context, ScenarioRun& run, const std::string& phase) {
  for (const auto& text : run.failures) context.check(false, phase + ": " + text);
  run.failures.clear();
}

void check_delta(TestContext& context, const std::string& what, uint32_t before, uint32_t after,
                 uint32_t expected) {
  uint32_t got = after - before;
  context.check(got == expected, what + " rose by " + std::to_string(got) + ", expected " +
                                     std::to_string(expected));
}

vtep::RxFrame received(const Bytes& frame) {
  vtep::RxFrame rx;
  rx.bytes = frame;
  return rx;
}

std::string rx_reset(int port) {
  return "g_port[" + std::to_string(port) + "].u_port.rx_mac_rst";
}

// ============================================================================
// Lookup trace
// ============================================================================
// A public signal of any width, read a field at a time.
class Signal {
 public:
  Signal(Sim& sim, const std::string& path) {
    std::string full = "top.vtep_top." + path;
    handle_ = vpi_handle_by_name(const_cast<PLI_BYTE8*>(full.c_str()), nullptr);
    if (!handle_) sim.fail("no public signal " + full + " in this build");
  }

  // fields lie inside one 32-bit word
  uint32_t field(int low, int width) const {
    s_vpi_value value;
    value.format = vpiVectorVal;
    vpi_get_value(handle_, &value);
    return value.value.vector[low / 32].aval >> (low % 32) & ((1u << width) - 1);
  }

 private:
  vpiHandle handle_ = nullptr;
};

struct Grant {
  uint64_t time = 0;
  int requester = 0;   // network port 0-3, 4 for the engine
  int kind = 0;        // request kind of a port, job kind of the engine
  int table = 0;       // engine job only
};

// Records every grant of the lookup's arbiter, every response, the first
// cycle in which a STATUS word is offered to each parser, the ports going
// down and the core reset. Every table read and write of a lookup or an
// engine job takes its place in the pipeline at its grant, so the order of
// grants is the order in which they see the tables.
class LookupTrace : public Monitor {
 public:
  explicit LookupTrace(Bench& bench)
      : bench_(bench),
        grant_(bench.sim, "u_core.u_lookup.grant"),
        job_kind_(bench.sim, "u_core.u_lookup.job_kind"),
        job_table_(bench.sim, "u_core.u_lookup.job_table"),
        response_(bench.sim, "u_core.u_lookup.response_valid"),
        core_rst_(bench.sim, "u_clock_reset.core_rst"),
        head_(bench.sim, "u_core.u_lookup.head") {
    for (int p = 0; p < 4; p++) {
      std::string parser = "u_core.g_parser[" + std::to_string(p) + "].u_parser.";
      rx_valid_.push_back(std::make_unique<Probe>(bench.sim, parser + "rx_valid"));
      rx_word_.push_back(std::make_unique<Signal>(bench.sim, parser + "rx_word"));
    }
    for (int p = 0; p < kPorts; p++) {
      port_up_.push_back(std::make_unique<Probe>(
          bench.sim, "g_port[" + std::to_string(p) + "].u_port.port_up"));
      last_up_[size_t(p)] = port_up_.back()->read() != 0;
    }
    bench.sim.add_monitor(this);
  }
  ~LookupTrace() override { bench_.sim.remove_monitor(this); }

  void after_eval(uint64_t now) override {
    uint32_t grant = grant_.read();
    if (grant != last_grant_ && grant != 0)
      for (int r = 0; r < 5; r++) {
        if (!(grant >> r & 1)) continue;
        Grant item;
        item.time = now;
        item.requester = r;
        if (r == 4) {
          item.kind = int(job_kind_.read());
          item.table = int(job_table_.read());
        } else {
          item.kind = int(head_.field(152, 2));
        }
        grants.push_back(item);
      }
    last_grant_ = grant;

    uint32_t response = response_.read();
    for (int p = 0; p < 4; p++)
      if ((response & ~last_response_) >> p & 1) responses[size_t(p)].push_back(now);
    last_response_ = response;

    for (int p = 0; p < 4; p++) {
      bool offered = rx_valid_[size_t(p)]->read() && rx_word_[size_t(p)]->field(34, 2) == 2;
      if (offered && !last_offered_[size_t(p)]) {
        status_offered[size_t(p)].push_back(now);
        if (on_status) on_status(p, now);
      }
      last_offered_[size_t(p)] = offered;
    }
    for (int p = 0; p < kPorts; p++) {
      bool up = port_up_[size_t(p)]->read() != 0;
      if (!up && last_up_[size_t(p)]) ports_down[size_t(p)].push_back(now);
      last_up_[size_t(p)] = up;
    }

    bool reset = core_rst_.read() != 0;
    if (reset && !last_reset_) core_resets.push_back(now);
    last_reset_ = reset;
  }

  // A grant not found has the time kNever.
  Grant first_lookup(int port, uint64_t from) const {
    for (const Grant& item : grants)
      if (item.time >= from && item.requester == port && item.kind != kTargetProbe) return item;
    return Grant{kNever, port, 0, 0};
  }

  Grant target_probe(int port, uint64_t from) const {
    for (const Grant& item : grants)
      if (item.time >= from && item.requester == port && item.kind == kTargetProbe) return item;
    return Grant{kNever, port, 0, 0};
  }

  std::vector<Grant> table_writes(uint64_t from, uint64_t to) const {
    std::vector<Grant> writes;
    for (const Grant& item : grants)
      if (item.time >= from && item.time <= to && item.requester == 4 &&
          item.kind >= kJobWrite && item.kind <= kJobClearRow)
        writes.push_back(item);
    return writes;
  }

  static uint64_t first_after(const std::vector<uint64_t>& times, uint64_t from) {
    for (uint64_t time : times)
      if (time >= from) return time;
    return kNever;
  }

  std::vector<Grant> grants;
  std::array<std::vector<uint64_t>, 4> responses;
  std::array<std::vector<uint64_t>, 4> status_offered;
  std::array<std::vector<uint64_t>, kPorts> ports_down;
  std::vector<uint64_t> core_resets;
  std::function<void(int, uint64_t)> on_status;

 private:
  Bench& bench_;
  Probe  grant_;
  Probe  job_kind_;
  Probe  job_table_;
  Probe  response_;
  Probe  core_rst_;
  Signal head_;
  std::vector<std::unique_ptr<Probe>>  rx_valid_;
  std::vector<std::unique_ptr<Signal>> rx_word_;
  std::vector<std::unique_ptr<Probe>>  port_up_;
  uint32_t last_grant_ = 0;
  uint32_t last_response_ = 0;
  std::array<bool, 4> last_offered_{};
  std::array<bool, kPorts> last_up_{};
  bool last_reset_ = false;
};

// ============================================================================
// Late drops in the log
// ============================================================================
struct LateEntry {
  int  port = 0;
  int  reason = 0;
  int  type = -1;                // ICMPv6 type, -1 when not valid
  bool target_valid = false;
  vtep::Address16 target{};
};

// words 11 to 14, word 11 holding bits [31:0]
std::array<uint32_t, 4> target_words(const vtep::Address16& target) {
  std::array<uint32_t, 4> words{};
  for (int w = 0; w < 4; w++)
    for (int k = 0; k < 4; k++) words[size_t(w)] |= uint32_t(target[size_t(15 - 4 * w - k)]) << (8 * k);
  return words;
}

// The model's entries are checked against the rules here, and the sync
// then compares the engine's entries with them word for word.
void check_late_entries(TestContext& context, const std::deque<vtep::LogEntry>& log,
                        const std::vector<LateEntry>& wanted, int tenant,
                        const std::string& name) {
  std::array<size_t, 4> next{};
  for (const LateEntry& want : wanted) {
    std::string what = name + ": " + port_name(want.port) + " " + vtep::reason_name(want.reason);
    const vtep::LogEntry* found = nullptr;
    size_t seen = 0;
    for (const auto& entry : log)
      if (int(entry[0] & 3) == want.port && seen++ == next[size_t(want.port)]) {
        found = &entry;
        break;
      }
    next[size_t(want.port)]++;
    if (!found) {
      context.check(false, what + ": no log entry in the model");
      continue;
    }
    const vtep::LogEntry& entry = *found;
    uint32_t word0 = uint32_t(want.reason) << 4 | uint32_t(tenant) << 8 | 1u << 18;
    context.check((entry[0] & 0x7FFF0) == word0,
                  what + ": log word 0 is " + hex32(entry[0]) + ", reason and tenant " +
                      hex32(word0));
    uint32_t word10 = kLateReason | (want.type >= 0 ? uint32_t(want.type) | kTypeValid : 0) |
                      (want.target_valid ? kTargetValid : 0);
    context.check(entry[10] == word10,
                  what + ": log word 10 is " + hex32(entry[10]) + ", expected " + hex32(word10));
    std::array<uint32_t, 4> target = want.target_valid ? target_words(want.target)
                                                       : std::array<uint32_t, 4>{};
    for (int w = 0; w < 4; w++)
      context.check(entry[size_t(11 + w)] == target[size_t(w)],
                    what + ": log word " + std::to_string(11 + w) + " is " +
                        hex32(entry[size_t(11 + w)]) + ", expected " + hex32(target[size_t(w)]));
  }
}

// ============================================================================
// Workloads with a second bound address
// ============================================================================
// World endpoint 5 (outer IPv6, tenant 15, host1) has an IPv6 workload.
// A second address of its MAC is bound to the same endpoint, so it can be
// advertised, and a third is left unbound.
struct NdWorld {
  World world;
  const Endpoint& endpoint = world.endpoints[5];
  const Workload& source = world.workloads[5];
  Workload second;
  vtep::Address16 unbound = ipv6_address(0xfd00000000000010ULL, 0x1F6);

  NdWorld() {
    second = source;
    second.address6 = ipv6_address(0xfd00000000000010ULL, 0x106);
  }

  void install(EventList& list) const {
    world.install(list);
    list.command(vtep::kInsert, vtep::kBind6, second.binding(endpoint.tenant, endpoint.id));
  }

  Bytes advert(uint32_t flow, const vtep::Address16* target = nullptr) const {
    return tunnel_frame(endpoint, advertisement(source, target ? *target : second.address6, {}, flow));
  }
};

}  // namespace

// ============================================================================
// First-byte latency
// ============================================================================
// An advertisement with a target probe and a solicitation from :: behind a
// hop-by-hop and a destination-options header, both tagged Geneve over IPv6
// with 252 option bytes, one at a time to an idle host port. The late checks
// must not delay the first byte.
TB_TEST(nd_latency) {
  bench.power_up();
  NdWorld nd;
  EventList list;
  nd.install(list);
  ScenarioRun run(bench);
  run.run(list.events);
  merge(context, run, "setup");
  LookupTrace trace(bench);

  struct Case {
    const char* name;
    std::function<Bytes(int)> inner;
  };
  const Case cases[] = {
      {"tagged advertisement, Geneve over IPv6, 252 option bytes",
       [&](int n) {
         Bytes options;
         for (int k = 0; k < n; k++) {
           Bytes option = lladdr_option(2, nd.source.mac);
           options.insert(options.end(), option.begin(), option.end());
         }
         return advertisement(nd.source, nd.second.address6, options, uint32_t(n));
       }},
      {"tagged solicitation from :: behind two option headers, Geneve over IPv6, 252 option bytes",
       [&](int n) {
         return dad_solicitation(nd.source.mac, nd.source.address6, {{0, 8 + 8 * n}, {60, 8}},
                                 uint32_t(n));
       }},
  };
  const uint16_t tcis[] = {0x0000, 0x0064, 0xFFFF};
  const int port = 3;
  const int host = 4 + nd.endpoint.host_port;
  const uint64_t offset = uint64_t(inner_offset(nd.endpoint, 63) + 4);

  for (const Case& item : cases) {
    uint64_t worst = 0;
    int probes = 0;
    for (int n = 0; n < 3; n++) {
      Bytes frame = with_tag(tunnel_frame(nd.endpoint, item.inner(n), 63), tcis[n]);
      vtep::Verdict verdict = list.add(net_event(port, frame));
      context.check(verdict.reason == vtep::kPass && verdict.probed,
                    std::string(item.name) + ": model gives " + vtep::reason_name(verdict.reason) +
                        (verdict.probed ? " with" : " without") + " a target probe");
      size_t seen = bench.sinks[host]->frames().size();
      size_t sent = bench.sources[port]->sent().size();
      uint64_t queued = bench.sim.now();
      run.apply(list.events.back());
      run.sync();
      if (trace.target_probe(port, queued).time != kNever) probes++;
      if (bench.sinks[host]->frames().size() <= seen ||
          bench.sources[port]->sent().size() <= sent) {
        context.check(false, std::string(item.name) + ": frame not delivered");
        continue;
      }
      uint64_t arrival = bench.sources[port]->sent()[sent].first_byte_time +
                         offset * bench.period_ps(port);
      uint64_t leave = bench.sinks[host]->frames()[seen].first_byte_time;
      worst = std::max(worst, leave - arrival);
    }
    char text[200];
    snprintf(text, sizeof text, "latency %s: %.1f ns against 1500 ns", item.name,
             double(worst) / 1000.0);
    context.note(text);
    context.check(worst <= kLatencyLimit, text);
    context.check(probes == 3, std::string(item.name) + ": " + std::to_string(probes) +
                                   " of 3 frames made a target probe at the lookup");
  }
  merge(context, run, "latency frames");
}

// ============================================================================
// Late outcome before transmission starts
// ============================================================================
// Behind a 1,500-byte frame on host0, an advertisement of an unbound
// target, one with a foreign link-layer option and a UDP frame from :: are
// admitted on their first verdicts and fail their late checks long before
// their turn. None may leave anything at the pins, each is a drop of tenant
// 10 with its reason and words 10 to 14 logged, and none is discarded. A good
// advertisement behind them leaves whole.
TB_TEST(nd_late_before_start) {
  const int host = 4;
  bench.power_up();
  World world;
  const Endpoint& endpoint = world.endpoints[0];
  Workload source;
  source.v6 = true;
  source.mac = 0x0210000000F1ULL;
  source.address6 = ipv6_address(0xfd00000000000010ULL, 0xF1);
  Workload second = source;
  second.address6 = ipv6_address(0xfd00000000000010ULL, 0xF2);
  vtep::Address16 unbound = ipv6_address(0xfd00000000000010ULL, 0xF3);

  ScenarioRun run(bench);
  EventList setup;
  world.install(setup);
  setup.command(vtep::kInsert, vtep::kBind6, source.binding(endpoint.tenant, endpoint.id));
  setup.command(vtep::kInsert, vtep::kBind6, second.binding(endpoint.tenant, endpoint.id));
  run.run(setup.events);
  merge(context, run, "setup");

  Words before = port_counters(bench, host);
  std::array<uint32_t, 3> counts = tenant_counters(bench, endpoint.tenant);
  size_t first = bench.sinks[host]->frames().size();

  Bytes foreign = lladdr_option(2, 0x0210000000F9ULL);
  vtep::Address16 all_nodes = ipv6_address(0xff02000000000000ULL, 1);
  Bytes udp_from_unspecified =
      ipv6_inner(source.mac, vtep::Address16{}, all_nodes, {}, 17, udp(546, 547, Bytes(20, 0x5A)));

  EventList traffic;
  traffic.expect(0, vtep::kPass);
  traffic.net(0, world.frame(0, 1500, -1, 0x80));
  traffic.expect(1, vtep::kNdTarget);
  traffic.net(1, tunnel_frame(endpoint, advertisement(source, unbound, {}, 1)), 200);
  traffic.expect(2, vtep::kLladdr);
  traffic.net(2, tunnel_frame(endpoint, advertisement(source, second.address6, foreign, 2)), 240);
  traffic.expect(3, vtep::kBindingMiss);
  traffic.net(3, tunnel_frame(endpoint, udp_from_unspecified), 280);
  traffic.expect(1, vtep::kPass);
  traffic.net(1, tunnel_frame(endpoint, advertisement(source, second.address6, {}, 3)), 400);
  for (const auto& event : traffic.events) run.apply(event);
  bench.wait_sources_idle(200 * kUs);
  bench.wait_quiet(3 * kUs, 200 * kUs);
  bench.sim.advance(5 * kUs);

  const auto& frames = bench.sinks[host]->frames();
  int whole = 0, ended = 0;
  for (size_t k = first; k < frames.size(); k++) (frames[k].tx_error ? ended : whole)++;
  context.check(whole == 2 && ended == 0, "host0 sent " + std::to_string(whole) + " whole and " +
                                              std::to_string(ended) +
                                              " TX_ER frames, expected 2 and 0");
  check_late_entries(context, run.model.log(),
                     {{1, vtep::kNdTarget, 136, true, unbound},
                      {2, vtep::kLladdr, 136, true, second.address6},
                      {3, vtep::kBindingMiss, -1, false, {}}},
                     endpoint.tenant, "late drops");
  run.sync();
  merge(context, run, "late drops");

  Words after = port_counters(bench, host);
  check_delta(context, "host0 TX_FRAMES", before[vtep::kTxFrames], after[vtep::kTxFrames], 2);
  check_delta(context, "host0 TX_ERRORS", before[vtep::kTxErrors], after[vtep::kTxErrors], 0);
  check_delta(context, "host0 DISCARDED", before[vtep::kDiscarded], after[vtep::kDiscarded], 0);
  check_delta(context, "host0 DISCARDED_BYTES", before[vtep::kDiscardedBytes],
              after[vtep::kDiscardedBytes], 0);
  std::array<uint32_t, 3> now = tenant_counters(bench, endpoint.tenant);
  check_delta(context, "tenant 10 passed frames", counts[0], now[0], 2);
  check_delta(context, "tenant 10 passed bytes", counts[1], now[1], 1500 + 78);
  check_delta(context, "tenant 10 dropped frames", counts[2], now[2], 3);
}

// ============================================================================
// Late outcome after transmission started
// ============================================================================
// An idle host1 cuts through each frame on its first verdict, and the late
// check fails about 1,000 inner bytes later: an unbound target behind a
// destination-options header, a foreign link-layer option after a long
// option, a UDP frame from :: behind a hop-by-hop header and a solicitation
// from :: of an unbound target. Each must end with TX_ER, count once in
// TX_ERRORS and as a drop of tenant 15 with its log entry, never as passed,
// and stay out of DISCARDED.
TB_TEST(nd_late_after_start) {
  const int host = 5;
  bench.power_up();
  NdWorld nd;
  ScenarioRun run(bench);
  EventList setup;
  nd.install(setup);
  run.run(setup.events);
  merge(context, run, "setup");

  vtep::Address16 all_nodes = ipv6_address(0xff02000000000000ULL, 1);
  Bytes long_options = filler_option(14, 1000);
  Bytes foreign = lladdr_option(2, 0x0210000000F9ULL);
  long_options.insert(long_options.end(), foreign.begin(), foreign.end());

  struct Case {
    const char* name;
    int         port;
    Bytes       inner;
    LateEntry   entry;
  };
  const Case cases[] = {
      {"unbound target behind 1,000 bytes of destination options", 0,
       advertisement(nd.source, nd.unbound, {}, 1, {{60, 1000}}),
       {0, vtep::kNdTarget, 136, true, nd.unbound}},
      {"foreign target link-layer option after 1,000 option bytes", 1,
       advertisement(nd.source, nd.second.address6, long_options, 2),
       {1, vtep::kLladdr, 136, true, nd.second.address6}},
      {"UDP from :: behind 1,000 bytes of hop-by-hop options", 2,
       ipv6_inner(nd.source.mac, vtep::Address16{}, all_nodes, {{0, 1000}}, 17,
                  udp(546, 547, Bytes(40, 0x5B)), 3),
       {2, vtep::kBindingMiss, -1, false, {}}},
      {"solicitation from :: of an unbound target behind 1,000 option bytes", 3,
       dad_solicitation(nd.source.mac, nd.unbound, {{0, 1000}}, 4),
       {3, vtep::kNdTarget, 135, true, nd.unbound}},
  };
  for (const Case& item : cases) {
    int tenant = nd.endpoint.tenant;
    Words before = port_counters(bench, host);
    std::array<uint32_t, 3> counts = tenant_counters(bench, tenant);
    size_t first = bench.sinks[host]->frames().size();

    EventList traffic;
    traffic.expect(item.port, item.entry.reason);
    traffic.net(item.port, tunnel_frame(nd.endpoint, item.inner));
    for (const auto& event : traffic.events) run.apply(event);
    bench.wait_sources_idle(200 * kUs);
    bench.wait_quiet(3 * kUs, 200 * kUs);
    bench.sim.advance(5 * kUs);

    // the TX_ER frame must be the inner frame cut short, not another
    Bytes inner = with_fcs(item.inner);
    const auto& frames = bench.sinks[host]->frames();
    int ended = 0, whole = 0;
    for (size_t k = first; k < frames.size(); k++) {
      if (!frames[k].tx_error) {
        whole++;
        continue;
      }
      ended++;
      size_t compared = std::min<size_t>(64, frames[k].bytes.size() > 5 ? frames[k].bytes.size() - 5 : 0);
      bool same = frames[k].bytes.size() <= inner.size() &&
                  std::equal(frames[k].bytes.begin(), frames[k].bytes.begin() + long(compared),
                             inner.begin());
      context.check(same, std::string(item.name) + ": TX_ER frame is not the inner frame: " +
                              hex(frames[k].bytes, 40));
    }
    context.check(ended == 1 && whole == 0, std::string(item.name) + ": host1 sent " +
                                                std::to_string(ended) + " TX_ER and " +
                                                std::to_string(whole) + " whole frames");
    check_late_entries(context, run.model.log(), {item.entry}, tenant, item.name);
    run.sync();
    merge(context, run, item.name);

    Words after = port_counters(bench, host);
    std::string name = std::string(item.name) + ": host1 ";
    check_delta(context, name + "TX_FRAMES", before[vtep::kTxFrames], after[vtep::kTxFrames], 0);
    check_delta(context, name + "TX_ERRORS", before[vtep::kTxErrors], after[vtep::kTxErrors], 1);
    check_delta(context, name + "DISCARDED", before[vtep::kDiscarded], after[vtep::kDiscarded], 0);
    check_delta(context, name + "DISCARDED_BYTES", before[vtep::kDiscardedBytes],
                after[vtep::kDiscardedBytes], 0);
    std::array<uint32_t, 3> now = tenant_counters(bench, tenant);
    check_delta(context, std::string(item.name) + ": passed frames", counts[0], now[0], 0);
    check_delta(context, std::string(item.name) + ": passed bytes", counts[1], now[1], 0);
    check_delta(context, std::string(item.name) + ": dropped frames", counts[2], now[2], 1);
  }
}

// ============================================================================
// Table commands raced against the two probes
// ============================================================================
// Endpoint (S, V) names tenant 5 and endpoint 7, and workload M holds
// addresses A and B. An advertisement from (M, A) for target B is sent while
// one command changes the tables, timed to land before the first lookup,
// between the two and after the probe. The trace of grants decides where it
// landed, and the model takes the command at that place.
namespace {

enum class Place { kBefore, kBetween, kAfter };

const char* place_name(Place place) {
  return place == Place::kBefore ? "before" : place == Place::kBetween ? "between" : "after";
}

struct RaceCase {
  const char* name;
  int opcode;
  int table;
  vtep::EntryWords data;
  int restore_opcode;
  vtep::EntryWords restore;
};

}  // namespace

TB_TEST(nd_probe_race) {
  const int port = 2;
  bench.power_up();

  Endpoint endpoint;
  endpoint.source4 = 0xC0000250u;                // 192.0.2.80
  endpoint.vni = 6100;
  endpoint.tenant = 5;
  endpoint.id = 7;
  endpoint.host_port = 2;
  Endpoint moved = endpoint;
  moved.tenant = 9;
  Workload source;
  source.v6 = true;
  source.mac = 0x02C0FFEE0001ULL;
  source.address6 = ipv6_address(0xfd00000000000005ULL, 0xA);
  Workload target = source;
  target.address6 = ipv6_address(0xfd00000000000005ULL, 0xB);
  vtep::EntryWords source5 = source.binding(5, 7);
  vtep::EntryWords target5 = target.binding(5, 7);
  vtep::EntryWords target9 = target.binding(9, 7);

  ScenarioRun run(bench);
  int tag = 1;
  auto command = [&](int opcode, int table, const vtep::EntryWords& data) {
    run.apply(command_event(opcode, table, tag++, data));
  };
  command(vtep::kInsert, vtep::kEndpoint, endpoint.entry());
  command(vtep::kInsert, vtep::kBind6, source5);
  command(vtep::kInsert, vtep::kBind6, target9);
  run.sync();
  merge(context, run, "setup");
  LookupTrace trace(bench);

  // Each case starts from the state the one before left, with the setup
  // command given.
  struct Step {
    RaceCase race;
    int setup_opcode;
    vtep::EntryWords setup;
  };
  const Step steps[] = {
      {{"endpoint replaced by tenant 9", vtep::kInsert, vtep::kEndpoint, moved.entry(),
        vtep::kInsert, endpoint.entry()}, 0, {}},
      {{"source binding deleted", vtep::kDelete, vtep::kBind6, source5, vtep::kInsert, source5},
       vtep::kInsert, target5},
      {{"target binding inserted", vtep::kInsert, vtep::kBind6, target5, vtep::kDelete, target5},
       vtep::kDelete, target5},
      {{"target binding deleted", vtep::kDelete, vtep::kBind6, target5, vtep::kInsert, target5},
       vtep::kInsert, target5},
  };

  // Timing estimates from the frame's queueing: first lookup, target probe,
  // and from the CMD_OP write's start to the table write. Each trial
  // refines them.
  uint64_t first_at = 1200 * kNs, probe_at = 1500 * kNs;
  int trial = 0, straddled = 0;
  for (const Step& step : steps) {
    if (step.setup_opcode) command(step.setup_opcode, vtep::kBind6, step.setup);
    run.sync();
    merge(context, run, std::string(step.race.name) + ", setup");
    const RaceCase& race = step.race;
    uint64_t write_after = 600 * kNs;
    std::map<Place, int> landed;

    // The first trial is the control after both and measures the command.
    struct Aim {
      Place place;
      double fraction;
    };
    const Aim aims[] = {{Place::kAfter, 0}, {Place::kBefore, 0}, {Place::kBetween, 0.25},
                        {Place::kBetween, 0.5}, {Place::kBetween, 0.75}};
    for (const Aim& aim : aims) {
      trial++;
      uint64_t gap = probe_at - first_at;
      int64_t wanted = aim.place == Place::kBefore  ? int64_t(first_at) - int64_t(300 * kNs)
                       : aim.place == Place::kAfter ? int64_t(probe_at) + int64_t(2000 * kNs)
                                                    : int64_t(first_at + uint64_t(aim.fraction * double(gap)));
      int64_t lead = int64_t(write_after) - wanted;
      uint64_t queued = bench.sim.now() + 2 * kUs + uint64_t(std::max<int64_t>(0, lead));
      uint64_t start = uint64_t(int64_t(queued) + wanted - int64_t(write_after));

      Words data(race.data.begin(), race.data.end());
      bench.qspi.write(reg::kCmdData0, data);
      uint32_t op_word = uint32_t(race.opcode) | uint32_t(race.table) << 4 | uint32_t(tag++) << 16;
      Bytes frame = tunnel_frame(endpoint, advertisement(source, target.address6, {},
                                                         uint32_t(trial)));
      if (start < bench.sim.now()) start = bench.sim.now();
      bench.sim.at(queued, [&bench, frame, port] { bench.send(port, frame, 0); });
      bench.sim.advance_to(start);
      bench.qspi.write(reg::kCmdOp, {op_word});
      uint64_t written = bench.qspi.last_start();

      uint64_t limit = bench.sim.now() + 200 * kUs;
      while (!(bench.read(reg::kStatus) & reg::kStatusResult)) {
        if (bench.sim.now() > limit) bench.sim.fail("no result for command word " + hex32(op_word));
        bench.sim.advance(300 * kNs);
      }
      Words result = bench.read(reg::kResult0, 9);
      uint64_t read_at = bench.sim.now();
      bench.write(reg::kResultPop, 0);
      bench.wait_sources_idle(50 * kUs);
      bench.sim.advance(3 * kUs);

      // where the command landed
      std::string label = std::string(race.name) + ", trial " + std::to_string(trial);
      Grant first = trace.first_lookup(port, queued);
      Grant probe = trace.target_probe(port, first.time == kNever ? queued : first.time);
      bool probed = first.time != kNever && probe.time != kNever;
      std::vector<Grant> writes = trace.table_writes(written, read_at);
      if (first.time == kNever || writes.empty()) {
        context.check(false, label + (first.time == kNever ? ": no lookup seen" : ": no table write seen"));
        run.sync();
        merge(context, run, label);
        command(race.restore_opcode, race.table, race.restore);
        continue;
      }
      uint64_t earliest = writes.front().time, latest = writes.back().time;
      Place place;
      if (latest < first.time) {
        place = Place::kBefore;
      } else if (earliest > first.time && (!probed || latest < probe.time)) {
        place = probed ? Place::kBetween : Place::kAfter;
      } else if (probed && earliest > probe.time) {
        place = Place::kAfter;
      } else {
        straddled++;
        context.check(false, label + ": the command's " + std::to_string(writes.size()) +
                                 " table writes straddle a lookup");
        place = Place::kAfter;
      }
      landed[place]++;
      write_after = earliest - written;
      first_at = first.time - queued;
      if (probed) probe_at = probe.time - queued;

      // the model takes the command where the engine did
      vtep::Result expected{};
      auto take_command = [&] {
        expected = run.model.command(race.data, op_word);
        run.model.write_register(reg::kResultPop, 0);
      };
      vtep::Verdict verdict;
      if (place == Place::kBefore) {
        take_command();
        verdict = run.model.net_frame(port, received(frame));
      } else if (place == Place::kBetween) {
        verdict = run.model.net_frame(port, received(frame), take_command);
      } else {
        verdict = run.model.net_frame(port, received(frame));
        take_command();
      }
      for (int i = 0; i < 9; i++)
        if (result[size_t(i)] != expected[size_t(i)]) {
          context.check(false, label + ": result word " + std::to_string(i) + " is " +
                                   hex32(result[size_t(i)]) + ", model " + hex32(expected[size_t(i)]));
          break;
        }
      context.check(verdict.probed == probed,
                    label + ": the model " + (verdict.probed ? "made" : "made no") +
                        " target probe, the engine " + (probed ? "made one" : "none"));
      context.note(label + ": aimed " + place_name(aim.place) + ", landed " + place_name(place) +
                   ", write " + ns_between(first.time, earliest) + " after the first lookup" +
                   (probed ? ", probe " + ns_between(first.time, probe.time) + " after it" : "") +
                   ", outcome " + vtep::reason_name(verdict.reason));
      run.sync();
      merge(context, run, label);
      command(race.restore_opcode, race.table, race.restore);
    }
    context.note(std::string(race.name) + ": " + std::to_string(landed[Place::kBefore]) +
                 " before, " + std::to_string(landed[Place::kBetween]) + " between, " +
                 std::to_string(landed[Place::kAfter]) + " after");
    for (Place place : {Place::kBefore, Place::kBetween, Place::kAfter})
      context.check(landed[place] > 0, std::string(race.name) + ": no trial landed " +
                                           place_name(place) + " the probes");
  }
  context.check(straddled == 0, std::to_string(straddled) + " commands straddled a lookup");
  run.sync();
  merge(context, run, "end");
}

// ============================================================================
// Events while a STATUS word is pending
// ============================================================================
// An advertisement's STATUS word waits in its parser from the cycle it is
// offered until the target probe answers. A port going down or a soft reset
// is made to land in that window, and the frame and the first frame after
// the port or the engine is back are compared with the model. The window
// and the time from each cause to its effect are measured first. A frame
// whose host port goes down waits in that port's queue for its STATUS word
// and is discarded with the queue. A lost clock takes the port down only
// after 320 ns without a clock edge, which is longer than the window, so
// there the clock stops in the window and the port goes down after it.
namespace {

enum class Pending { kFlush, kClock, kLink, kSoftReset, kHostFlush, kHostLink };

const char* pending_name(Pending event) {
  switch (event) {
    case Pending::kFlush:     return "flush";
    case Pending::kClock:     return "lost clock";
    case Pending::kLink:      return "link loss";
    case Pending::kSoftReset: return "soft reset";
    case Pending::kHostFlush: return "host flush";
    case Pending::kHostLink:  return "host link loss";
  }
  return "?";
}

bool on_host(Pending event) { return event == Pending::kHostFlush || event == Pending::kHostLink; }
bool by_flush(Pending event) { return event == Pending::kFlush || event == Pending::kHostFlush; }
bool by_link(Pending event) { return event == Pending::kLink || event == Pending::kHostLink; }

// A cut frame is a prefix of the frame, at most one byte that is not part
// of it, zero padding to 60 bytes and four TX_ER byte times.
bool cut_from(const TxFrame& seen, const Bytes& wanted) {
  if (!seen.tx_error || seen.bytes.size() < 64 || wanted.size() < 4) return false;
  size_t body = seen.bytes.size() - 4;
  size_t frame = wanted.size() - 4;

  // longest matching prefix
  size_t cut = 0;
  while (cut < body && cut < frame && seen.bytes[cut] == wanted[cut]) cut++;

  if (body > std::max<size_t>(60, cut + 1)) return false;
  return std::all_of(seen.bytes.begin() + long(std::min(body, cut + 1)),
                     seen.bytes.begin() + long(body), [](uint8_t byte) { return byte == 0; });
}

}  // namespace

static void pending_test(Bench& bench, TestContext& context, Pending event) {
  const int net = 1;
  NdWorld nd;
  const int host = 4 + nd.endpoint.host_port;
  const int port = on_host(event) ? host : net;
  const uint32_t flush = 1u << (kFlushShift + port);
  const uint8_t others_up = uint8_t(0xFF & ~(1u << port));
  const std::string where = port_name(port);
  bench.power_up();
  LookupTrace trace(bench);
  std::string name = pending_name(event);

  // soft reset latency, before any table is loaded
  uint64_t latency = 0;
  if (event == Pending::kSoftReset) {
    size_t before = trace.core_resets.size();
    bench.write(reg::kControl, 1);
    uint64_t start = bench.qspi.last_start();
    if (!bench.sim.run_until([&] { return trace.core_resets.size() > before; }, 20 * kUs))
      bench.sim.fail("core reset not seen after the soft reset bit");
    latency = trace.core_resets.back() - start;
    if (!bench.wait_ready(2000 * kUs)) bench.sim.fail("not ready after the soft reset");
  }

  ScenarioRun run(bench);
  auto install = [&] {
    EventList setup;
    nd.install(setup);
    run.run(setup.events);
    merge(context, run, "setup");
  };
  install();

  // the port's cause at the pins and in the model
  auto take_down = [&] {
    if (by_flush(event)) bench.write(reg::kControl, flush);
    else bench.sources[port]->set_link(false);
  };
  auto bring_up = [&] {
    if (by_flush(event)) bench.write(reg::kControl, 0);
    else if (event == Pending::kClock) bench.sources[port]->set_clock(ClockMode::kNormal);
    else bench.sources[port]->set_link(true);
  };
  auto model_down = [&](bool down) {
    if (by_flush(event)) run.model.write_register(reg::kControl, down ? flush : 0);
    else run.model.set_port_up(port, !down);
  };

  // cause to port down
  if (by_flush(event) || by_link(event)) {
    size_t before = trace.ports_down[port].size();
    uint64_t start = bench.sim.now();
    take_down();
    if (by_flush(event)) start = bench.qspi.last_start();
    if (!bench.sim.run_until([&] { return trace.ports_down[port].size() > before; }, 20 * kUs))
      bench.sim.fail(where + " did not go down on its " + (by_flush(event) ? "flush bit" : "link status"));
    latency = trace.ports_down[port].back() - start;
    model_down(true);
    bring_up();
    model_down(false);
    if (!bench.wait_ports(0xFF, 400 * kUs)) bench.sim.fail(where + " not up after its " + name);
    run.sync();
    merge(context, run, name + " calibration");
  }
  if (latency)
    context.note((by_link(event) ? "link status to " : "write to ") + name + ": " + ns(latency) +
                 (by_link(event) ? " from the status change" : " from cs_n falling"));

  // the pending window of one advertisement, from its queueing
  uint64_t queued = bench.sim.now() + 2 * kUs;
  Bytes frame = nd.advert(1);
  bench.sim.at(queued, [&bench, frame, net] { bench.send(net, frame, 0); });
  vtep::Verdict verdict = run.model.net_frame(net, received(frame));
  context.check(verdict.reason == vtep::kPass && verdict.probed,
                "model gives the advertisement " + std::string(vtep::reason_name(verdict.reason)));
  bench.sim.advance_to(queued);
  run.sync();
  merge(context, run, "window");
  uint64_t offered = LookupTrace::first_after(trace.status_offered[net], queued);
  Grant probe = trace.target_probe(net, queued);
  uint64_t answer = probe.time == kNever ? kNever
                                         : LookupTrace::first_after(trace.responses[net], probe.time);
  if (offered == kNever || answer == kNever)
    bench.sim.fail(offered == kNever ? "no STATUS word seen at the parser"
                                     : "no target probe answered at the lookup");
  if (answer <= offered)
    bench.sim.fail("STATUS word never pending: the probe answered " + ns_between(answer, offered) +
                   " before the STATUS word reached the parser");
  uint64_t window_start = offered - queued, window_end = answer - queued;
  context.note("STATUS word pending from " + ns(window_start) + " to " + ns(window_end) +
               " after the frame was queued");

  int64_t shift = 0;
  int attempts = 0;
  bool landed = false;
  for (int attempt = 0; attempt < 3 && !landed; attempt++) {
    attempts++;
    std::string label = name + ", attempt " + std::to_string(attempt + 1);

    // host port and tenant counts, read before the frame is queued
    Words host_before;
    std::array<uint32_t, 3> tenant_before{};
    if (on_host(event)) {
      host_before = port_counters(bench, host);
      tenant_before = tenant_counters(bench, nd.endpoint.tenant);
    }

    queued = bench.sim.now() + 3 * kUs;
    frame = nd.advert(uint32_t(10 + attempt));
    size_t host_seen = bench.sinks[size_t(host)]->frames().size();
    bench.sim.at(queued, [&bench, frame, net] { bench.send(net, frame, 0); });
    int64_t wanted = int64_t(queued + window_start + (window_end - window_start) * 6 / 10) + shift;

    // event
    uint64_t effect = kNever;
    std::unique_ptr<ReleaseWatch> bus;
    if (event == Pending::kClock) {
      trace.on_status = [&](int parser, uint64_t now) {
        if (parser != net || now < queued || effect != kNever) return;
        bench.sources[net]->set_clock(ClockMode::kStopped);
        effect = now;
      };
      bench.sim.run_until([&] { return effect != kNever; }, 20 * kUs);
      trace.on_status = nullptr;
      if (effect == kNever) bench.sim.fail(label + ": no STATUS word seen at the parser");
    } else {
      if (event == Pending::kSoftReset)
        bus = std::make_unique<ReleaseWatch>(bench.sim, "u_core.u_registers.accessible", 0);
      bench.sim.advance_to(uint64_t(std::max<int64_t>(int64_t(bench.sim.now()), wanted - int64_t(latency))));
      if (event == Pending::kSoftReset) bench.write(reg::kControl, 1);
      else take_down();
      const auto& times = event == Pending::kSoftReset ? trace.core_resets : trace.ports_down[port];
      bench.sim.run_until([&] { return LookupTrace::first_after(times, queued) != kNever; }, 20 * kUs);
      effect = LookupTrace::first_after(times, queued);
      if (effect == kNever) bench.sim.fail(label + ": " + name + " took no effect");
    }

    // where it landed
    bench.sim.advance(2 * kUs);
    offered = LookupTrace::first_after(trace.status_offered[net], queued);
    probe = trace.target_probe(net, queued);
    answer = probe.time == kNever ? kNever
                                  : LookupTrace::first_after(trace.responses[net], probe.time);
    if (offered == kNever || effect < offered)
      bench.sim.fail(label + ": " + name + " at " + ns_between(queued, effect) +
                     " came before the STATUS word reached the parser");
    landed = answer == kNever || effect < answer;
    context.note(label + ": " + name + " " + ns_between(offered, effect) + " after the STATUS word, " +
                 (answer == kNever ? std::string("no answer from the probe")
                                   : "probe answered " + ns_between(offered, answer) + " after it") +
                 (landed ? "" : ", missed"));
    if (!landed) shift -= int64_t(effect - answer) + int64_t(window_end - window_start) / 2;

    // the frame, the event and the first frame after it
    Bytes next = nd.advert(uint32_t(20 + attempt));
    if (event == Pending::kSoftReset) {
      // The pending frame stays out of the model, like every frame in flight
      // across a soft reset, because its counts are cleared under it.
      if (!bench.sim.run_until([&] { return bus->released(); }, 2000 * kUs))
        bench.sim.fail(label + ": register bus not open again");
      run.model.write_register(reg::kControl, 1);
      vtep::apply_event(run.model, net_event(net, next));
      bench.send(net, next, 0);
      bench.wait_sources_idle(100 * kUs);
      bench.wait_quiet(3 * kUs, 100 * kUs);

      // the pending frame may leave whole or with TX_ER after the clearing
      auto& frames = bench.sinks[size_t(host)]->frames();
      int good = 0, errors = 0;
      for (size_t k = host_seen; k < frames.size(); k++) {
        if (frames[k].tx_error) errors++;
        else if (vtep::fcs_good(frames[k].bytes)) good++;
        else context.check(false, label + ": host1 sent a frame with a bad FCS and no TX_ER");
      }
      frames.resize(host_seen);
      run.counter_slack[{host, vtep::kTxFrames}] = good;
      run.counter_slack[{host, vtep::kTxErrors}] = errors;
      run.counter_slack[{net, vtep::kRxGood}] = 1;
      for (int reason : {vtep::kNotReady, vtep::kRxError, vtep::kEndpointMiss}) {
        run.drop_slack[{net, reason}] = 1;
        run.log_extra[{net, reason}] = 1;
      }
      run.log_lost_slack = 1;
      std::array<uint32_t, 3> counts = tenant_counters(bench, nd.endpoint.tenant);
      context.check(counts[0] == 0 && counts[1] == 0,
                    label + ": the pending frame counted as passed after the clearing");
      run.sync();
      merge(context, run, label);

      Reconciliation* counters = Reconciliation::active();
      context.check(counters != nullptr, "no counter reconciliation to restart");
      if (counters) counters->rebase();
      run.baseline_counters();
      run.counter_slack.clear();
      run.drop_slack.clear();
      run.log_extra.clear();
      run.log_lost_slack = 0;
      install();
    } else if (on_host(event)) {
      // The frame waits in the host queue for its STATUS word, so the port
      // takes it with the queue: it ends with TX_ER or leaves nothing, counts
      // in DISCARDED with its L and stays passed for its tenant.
      verdict = run.model.net_frame(net, received(frame));
      auto& expected = run.model.expected(net, host);
      if (expected.empty()) bench.sim.fail(label + ": the model delivers nothing to " + where);
      size_t index = expected.size() - 1;
      Bytes inner = expected[index].bytes;
      uint32_t length = uint32_t(expected[index].length);
      model_down(true);
      if (!bench.wait_ports(others_up, 100 * kUs)) bench.sim.fail(label + ": " + where + " did not go down");
      bench.wait_sources_idle(100 * kUs);
      bench.wait_quiet(3 * kUs, 100 * kUs);
      bench.sim.advance(5 * kUs);

      auto& frames = bench.sinks[size_t(host)]->frames();
      int whole = 0, ended = 0, other = 0;
      size_t ended_at = 0;
      for (size_t k = host_seen; k < frames.size(); k++) {
        if (!frames[k].tx_error && frames[k].bytes == inner) {
          whole++;
        } else if (cut_from(frames[k], inner)) {
          ended++;
          ended_at = k;
        } else {
          other++;
        }
      }
      context.check(other == 0 && whole + ended <= 1,
                    label + ": " + where + " sent " + std::to_string(whole) + " whole, " +
                        std::to_string(ended) + " cut and " + std::to_string(other) + " other frames");
      context.check(!landed || whole == 0,
                    label + ": the frame left " + where + " whole although its port went down "
                            "while its STATUS word was pending");
      bool lost = whole == 0;
      if (ended) frames.erase(frames.begin() + long(ended_at));
      if (lost) run.model.discard_expected(net, host, index, ended > 0);
      context.note(label + ": the frame " +
                   (whole ? std::string("left whole") : ended ? "ended with TX_ER" : "left nothing"));

      Words host_after = port_counters(bench, host);
      std::array<uint32_t, 3> tenant_after = tenant_counters(bench, nd.endpoint.tenant);
      std::string counter = label + ": " + where + " ";
      check_delta(context, counter + "TX_FRAMES", host_before[vtep::kTxFrames],
                  host_after[vtep::kTxFrames], uint32_t(whole));
      check_delta(context, counter + "TX_ERRORS", host_before[vtep::kTxErrors],
                  host_after[vtep::kTxErrors], uint32_t(ended));
      check_delta(context, counter + "DISCARDED", host_before[vtep::kDiscarded],
                  host_after[vtep::kDiscarded], lost ? 1 : 0);
      check_delta(context, counter + "DISCARDED_BYTES", host_before[vtep::kDiscardedBytes],
                  host_after[vtep::kDiscardedBytes], lost ? length : 0);
      check_delta(context, label + ": passed frames", tenant_before[0], tenant_after[0], 1);
      check_delta(context, label + ": passed bytes", tenant_before[1], tenant_after[1], length);
      check_delta(context, label + ": dropped frames", tenant_before[2], tenant_after[2], 0);

      // the next frame is queued on net1 as the host port comes up
      model_down(false);
      vtep::apply_event(run.model, net_event(net, next));
      size_t sent = bench.sources[net]->sent().size();
      ReleaseWatch release(bench.sim, "g_port[" + std::to_string(host) + "].u_port.port_up", 0,
                           [&bench, next, net](uint64_t) { bench.send(net, next, 0); });
      bring_up();
      if (!bench.sim.run_until([&] { return release.released() && bench.sources[net]->sent().size() > sent; },
                               400 * kUs))
        bench.sim.fail(label + ": " + where + " did not come back");
      run.sync();
      merge(context, run, label);
      context.check(verdict.reason == vtep::kPass && verdict.probed,
                    label + ": model gives " + vtep::reason_name(verdict.reason));
    } else {
      verdict = run.model.net_frame(net, received(frame));
      model_down(true);
      if (!bench.wait_ports(others_up, 100 * kUs)) bench.sim.fail(label + ": net1 did not go down");
      if (event == Pending::kClock)
        context.note(label + ": net1 down " +
                     ns(LookupTrace::first_after(trace.ports_down[net], queued) - effect) +
                     " after its clock stopped");

      model_down(false);
      vtep::apply_event(run.model, net_event(net, next));
      ReleaseWatch release(bench.sim, rx_reset(net), 1,
                           [&bench, next, net](uint64_t) { bench.send(net, next, 0); });
      size_t sent = bench.sources[net]->sent().size();
      bring_up();
      if (!bench.sim.run_until([&] { return release.released() && bench.sources[net]->sent().size() > sent; },
                               400 * kUs))
        bench.sim.fail(label + ": net1 did not come back");
      run.sync();
      merge(context, run, label);
      context.check(verdict.reason == vtep::kPass && verdict.probed,
                    label + ": model gives " + vtep::reason_name(verdict.reason));
    }
  }
  context.check(landed, name + " never landed while the STATUS word was pending, " +
                            std::to_string(attempts) + " attempts");

  // traffic after the event, every kind of ND frame once
  EventList after;
  after.net(net, nd.advert(30));
  after.net(net, tunnel_frame(nd.endpoint, dad_solicitation(nd.source.mac, nd.source.address6, {{0, 8}})));
  after.net(net, nd.advert(31, &nd.unbound));
  after.net(net, nd.world.frame(5, 90));
  after.net(0, nd.advert(32));
  run.run(after.events);
  merge(context, run, "after the " + name);
}

TB_TEST(nd_pending_flush) { pending_test(bench, context, Pending::kFlush); }
TB_TEST(nd_pending_clock) { pending_test(bench, context, Pending::kClock); }
TB_TEST(nd_pending_soft_reset) { pending_test(bench, context, Pending::kSoftReset); }

// Each of these causes runs on two seeds, which the test names give.
TB_TEST(nd_pending_link) { pending_test(bench, context, Pending::kLink); }
TB_TEST(nd_pending_link_seed2) { pending_test(bench, context, Pending::kLink); }
TB_TEST(nd_pending_host_flush) { pending_test(bench, context, Pending::kHostFlush); }
TB_TEST(nd_pending_host_flush_seed2) { pending_test(bench, context, Pending::kHostFlush); }
TB_TEST(nd_pending_host_link) { pending_test(bench, context, Pending::kHostLink); }
TB_TEST(nd_pending_host_link_seed2) { pending_test(bench, context, Pending::kHostLink); }
