// ----------------------------------------------------------------------------
// test_nd_race.cpp : cuckoo moves raced against the two probes
// ----------------------------------------------------------------------------
#include <algorithm>
#include <chrono>
#include <cstdio>
#include <map>
#include <set>
#include <stdexcept>
#include <vector>

#include "fixture.h"
#include "probe.h"
#include "scenario.h"
#include "tests.h"
#include "verilated_vpi.h"

namespace {

// request kind and engine job as the lookup encodes them
constexpr int kTargetProbe = 3;
constexpr int kEngine      = 4;
constexpr int kJobWrite    = 2;

constexpr int kTenant   = 5;
constexpr int kEndpoint = 7;

std::string hex32(uint32_t value) {
  char text[16];
  snprintf(text, sizeof text, "%08x", value);
  return text;
}

// a later time minus an earlier one, either may come first
std::string ns_between(uint64_t from, uint64_t to) {
  char text[32];
  snprintf(text, sizeof text, "%.1f ns", (double(to) - double(from)) / 1000.0);
  return text;
}

std::string location_text(uint32_t word) {
  char text[48];
  snprintf(text, sizeof text, "bank %u row %u slot %u%s", word >> 13 & 1, word >> 4 & 0x1FF,
           word & 0xF, word >> 14 & 1 ? " (stash)" : "");
  return text;
}

void merge(TestContext& context, ScenarioRun& run, const std::string& phase) {
  for (const auto& text : run.failures) context.check(false, phase + ": " + text);
  run.failures.clear();
}

vtep::RxFrame received(const Bytes& frame) {
  vtep::RxFrame rx;
  rx.bytes = frame;
  return rx;
}

// ============================================================================
// Grants of the lookup's arbiter
// ============================================================================
// Every table read and write of a frame's lookup or an engine job takes its
// place in the pipeline at its grant, so the order of grants is the order in
// which they meet the tables.
struct Grant {
  uint64_t time = kNever;
  int requester = 0;   // network port 0-3, kEngine for the engine
  int kind = 0;        // request kind of a port, job kind of the engine
  int table = 0;       // engine job only
};

class GrantLog : public Monitor {
 public:
  explicit GrantLog(Bench& bench)
      : bench_(bench),
        grant_(bench.sim, "u_core.u_lookup.grant"),
        job_kind_(bench.sim, "u_core.u_lookup.job_kind"),
        job_table_(bench.sim, "u_core.u_lookup.job_table") {
    std::string path = "top.vtep_top.u_core.u_lookup.head";
    head_ = vpi_handle_by_name(const_cast<PLI_BYTE8*>(path.c_str()), nullptr);
    if (!head_) bench.sim.fail("no public signal " + path + " in this build");
    bench.sim.add_monitor(this);
  }
  ~GrantLog() override { bench_.sim.remove_monitor(this); }

  void after_eval(uint64_t now) override {
    uint32_t grant = grant_.read();
    if (grant != last_ && grant != 0)
      for (int r = 0; r < 5; r++) {
        if (!(grant >> r & 1)) continue;
        Grant item;
        item.time = now;
        item.requester = r;
        if (r == kEngine) {
          item.kind = int(job_kind_.read());
          item.table = int(job_table_.read());
        } else {
          item.kind = head_kind();
        }
        grants.push_back(item);
      }
    last_ = grant;
  }

  Grant first_lookup(int port, uint64_t from) const {
    for (const Grant& item : grants)
      if (item.time >= from && item.requester == port && item.kind != kTargetProbe) return item;
    return Grant{};
  }

  Grant target_probe(int port, uint64_t from) const {
    for (const Grant& item : grants)
      if (item.time >= from && item.requester == port && item.kind == kTargetProbe) return item;
    return Grant{};
  }

  std::vector<Grant> writes(int table, uint64_t from, uint64_t to) const {
    std::vector<Grant> found;
    for (const Grant& item : grants)
      if (item.time >= from && item.time <= to && item.requester == kEngine &&
          item.kind == kJobWrite && item.table == table)
        found.push_back(item);
    return found;
  }

  std::vector<Grant> grants;

 private:
  // request kind, head bits [153:152]
  int head_kind() const {
    s_vpi_value value;
    value.format = vpiVectorVal;
    vpi_get_value(static_cast<vpiHandle>(head_), &value);
    return int(value.value.vector[152 / 32].aval >> (152 % 32) & 3);
  }

  Bench&   bench_;
  Probe    grant_;
  Probe    job_kind_;
  Probe    job_table_;
  void*    head_ = nullptr;
  uint32_t last_ = 0;
};

// ============================================================================
// Keys for a one-move path
// ============================================================================
struct Buckets {
  int row[2];
};

Buckets buckets_of(const Workload& workload) {
  vtep::EntryWords entry = workload.binding(kTenant, kEndpoint);
  return {{vtep::bucket_index(vtep::kBind6, 0, entry), vtep::bucket_index(vtep::kBind6, 1, entry)}};
}

// The victim sits in slot 0 of its bank 0 bucket. The neighbour fills slot
// 1 of that bucket, and the two fillers, which share that bucket, land in
// the incoming key's bank 1 bucket. The INSERT of the incoming key then
// finds both its buckets full, and the search ends at the victim, whose
// bank 1 bucket is empty: the victim is copied there and the incoming key
// overwrites its old slot.
struct MovePlan {
  Workload neighbour;
  Workload fillers[2];
  Workload incoming;
  int incoming_row = 0;   // bank 1
  int candidates = 0;
};

MovePlan plan_move(const Workload& victim, const std::set<int>& busy_rows, uint64_t mac) {
  Buckets home = buckets_of(victim);
  MovePlan plan;
  std::map<int, std::vector<Workload>> by_row;
  bool neighbour = false;
  for (uint64_t n = 1; n < 8'000'000; n++) {
    Workload candidate;
    candidate.v6 = true;
    candidate.mac = mac;
    candidate.address6 = ipv6_address(0xfd000000000000c0ULL, n);
    vtep::EntryWords entry = candidate.binding(kTenant, kEndpoint);
    if (vtep::bucket_index(vtep::kBind6, 0, entry) != home.row[0]) continue;
    plan.candidates = int(n);
    if (!neighbour) {
      plan.neighbour = candidate;
      neighbour = true;
      continue;
    }
    int row = vtep::bucket_index(vtep::kBind6, 1, entry);
    if (row == home.row[1] || busy_rows.count(row)) continue;
    std::vector<Workload>& group = by_row[row];
    group.push_back(candidate);
    if (group.size() == 3) {
      plan.fillers[0] = group[0];
      plan.fillers[1] = group[1];
      plan.incoming = group[2];
      plan.incoming_row = row;
      return plan;
    }
  }
  throw std::runtime_error("no keys found for a one-move path");
}

// ============================================================================
// Where a move lands against the two lookups
// ============================================================================
enum class Place { kBefore, kAcrossFirst, kBetween, kAcrossProbe, kAcrossBoth, kAfter };

const char* place_name(Place place) {
  switch (place) {
    case Place::kBefore:      return "before both lookups";
    case Place::kAcrossFirst: return "across the first lookup";
    case Place::kBetween:     return "between the lookups";
    case Place::kAcrossProbe: return "across the target probe";
    case Place::kAcrossBoth:  return "across both lookups";
    case Place::kAfter:       return "after both lookups";
  }
  return "?";
}

// The copy is written at copy and the old slot overwritten at overwrite.
Place place_of(uint64_t copy, uint64_t overwrite, uint64_t first, uint64_t probe) {
  auto side = [&](uint64_t time) { return time < first ? 0 : time < probe ? 1 : 2; };
  int from = side(copy), to = side(overwrite);
  if (from == to) return from == 0 ? Place::kBefore : from == 1 ? Place::kBetween : Place::kAfter;
  if (from == 0) return to == 1 ? Place::kAcrossFirst : Place::kAcrossBoth;
  return Place::kAcrossProbe;
}

}  // namespace

// ============================================================================
// INSERT whose cuckoo path moves a binding that an advertisement reads
// ============================================================================
// Endpoint (S, V) names tenant 5 and endpoint 7, and workload M holds
// addresses A and B. Each trial sends an advertisement from (M, A) for
// target B and starts an INSERT whose one-move path copies the victim
// binding, (5, M, B) or (5, M, A), to its bank 1 bucket and then overwrites
// its old slot with the new key. The CMD_OP word is swept so that the two
// writes land on every side of the first lookup and the target probe. The
// grants of the lookup's arbiter decide where they landed, and every
// advertisement must be delivered, bit for bit as the model gives it.
static void move_race(Bench& bench, TestContext& context, bool target_moves) {
  const int port = 2;
  const int host = 4 + 2;
  bench.power_up();

  Endpoint endpoint;
  endpoint.source4 = 0xC0000251u;   // 192.0.2.81
  endpoint.vni = 6200;
  endpoint.tenant = kTenant;
  endpoint.id = kEndpoint;
  endpoint.host_port = 2;
  Workload source;
  source.v6 = true;
  source.mac = 0x02C0FFEE0002ULL;
  source.address6 = ipv6_address(0xfd00000000000006ULL, 0xA);
  Workload target = source;
  target.address6 = ipv6_address(0xfd00000000000006ULL, 0xB);
  while (buckets_of(target).row[0] == buckets_of(source).row[0] ||
         buckets_of(target).row[1] == buckets_of(source).row[1])
    target.address6[15]++;
  const Workload& victim = target_moves ? target : source;
  const Workload& other = target_moves ? source : target;
  const std::string who = target_moves ? "target binding" : "source binding";

  // keys of the path
  auto searched = std::chrono::steady_clock::now();
  Buckets home = buckets_of(victim);
  MovePlan plan = plan_move(victim, {buckets_of(other).row[1]},
                            0x02D000000000ULL | uint64_t(home.row[0]));
  double search_ms = std::chrono::duration<double, std::milli>(
                         std::chrono::steady_clock::now() - searched).count();
  char text[200];
  snprintf(text, sizeof text,
           "%s in bank 0 row %d, moves to bank 1 row %d; incoming key's bank 1 row %d; "
           "%d candidates searched in %.0f ms",
           who.c_str(), home.row[0], home.row[1], plan.incoming_row, plan.candidates, search_ms);
  context.note(text);

  // table
  ScenarioRun run(bench);
  int tag = 1;
  auto command = [&](int opcode, const Workload& workload) {
    run.apply(command_event(opcode, vtep::kBind6, tag++, workload.binding(kTenant, kEndpoint)));
  };
  run.apply(command_event(vtep::kInsert, vtep::kEndpoint, tag++, endpoint.entry()));
  command(vtep::kInsert, source);
  command(vtep::kInsert, target);
  command(vtep::kInsert, plan.neighbour);
  command(vtep::kInsert, plan.fillers[0]);
  command(vtep::kInsert, plan.fillers[1]);
  run.sync();
  merge(context, run, "setup");

  const vtep::EntryWords victim_entry = victim.binding(kTenant, kEndpoint);
  const vtep::EntryWords incoming = plan.incoming.binding(kTenant, kEndpoint);
  const uint32_t old_slot = vtep::location_word(0, home.row[0], 0, false) | 1u << 15;
  const uint32_t new_slot = vtep::location_word(0, home.row[1], 1, false) | 1u << 15;
  auto located = [&](const vtep::EntryWords& entry) {
    return uint32_t(run.model.locate(vtep::kBind6, entry));
  };
  if (located(victim_entry) != old_slot ||
      located(plan.fillers[0].binding(kTenant, kEndpoint)) !=
          (vtep::location_word(0, plan.incoming_row, 1, false) | 1u << 15) ||
      located(plan.fillers[1].binding(kTenant, kEndpoint)) !=
          (vtep::location_word(1, plan.incoming_row, 1, false) | 1u << 15))
    bench.sim.fail("setup: the model placed the path's keys off the plan, " + who + " at " +
                   location_text(located(victim_entry)));

  GrantLog trace(bench);

  // From the frame's queueing: the first lookup and the target probe. From
  // the CMD_OP word's start: the copy write. From the copy: the overwrite.
  // Each trial refines them. The first trial, with the INSERT well after
  // the probe, only measures.
  uint64_t first_at = 1200 * kNs, probe_at = 1760 * kNs, write_after = 600 * kNs;
  uint64_t move_time = 200 * kNs;
  std::vector<int64_t> offsets = {2500 * int64_t(kNs)};
  std::map<Place, int> landed;
  int bad = 0;
  for (size_t trial = 0; trial < offsets.size(); trial++) {
    std::string label = who + ", trial " + std::to_string(trial + 1);
    int64_t aim = int64_t(first_at) + offsets[trial];
    int64_t lead = std::max<int64_t>(0, int64_t(write_after) - aim);

    Words data(incoming.begin(), incoming.end());
    bench.qspi.write(reg::kCmdData0, data);
    uint32_t op_word = uint32_t(vtep::kInsert) | uint32_t(vtep::kBind6) << 4 | uint32_t(tag++) << 16;
    Bytes frame = tunnel_frame(endpoint, advertisement(source, target.address6, {}, uint32_t(trial + 1)));
    uint64_t queued = bench.sim.now() + 2 * kUs + uint64_t(lead);
    uint64_t start = uint64_t(int64_t(queued) + aim - int64_t(write_after));
    size_t seen = bench.sinks[host]->frames().size();
    bench.sim.at(queued, [&bench, frame, port] { bench.send(port, frame, 0); });
    bench.sim.advance_to(start);
    bench.qspi.write(reg::kCmdOp, {op_word});
    uint64_t written = bench.qspi.last_start();

    uint64_t limit = bench.sim.now() + 200 * kUs;
    while (!(bench.read(reg::kStatus) & reg::kStatusResult)) {
      if (bench.sim.now() > limit) bench.sim.fail(label + ": no result for the INSERT");
      bench.sim.advance(300 * kNs);
    }
    Words result = bench.read(reg::kResult0, 9);
    uint64_t read_at = bench.sim.now();
    bench.write(reg::kResultPop, 0);
    bench.wait_sources_idle(50 * kUs);
    bench.sim.advance(3 * kUs);

    // where the two writes landed
    Grant first = trace.first_lookup(port, queued);
    Grant probe = trace.target_probe(port, first.time == kNever ? queued : first.time);
    std::vector<Grant> writes = trace.writes(vtep::kBind6, written, read_at);
    if (first.time == kNever || writes.size() != 2) {
      context.check(false, label + ": " +
                               (first.time == kNever ? std::string("no first lookup seen")
                                                     : std::to_string(writes.size()) +
                                                           " IPv6 binding writes, expected a copy "
                                                           "and an overwrite"));
      bad++;
      if (bad > 3) bench.sim.fail("too many trials without a classification");
      run.model.command(incoming, op_word);
      run.model.write_register(reg::kResultPop, 0);
      run.model.net_frame(port, received(frame));
    } else {
      // A frame without a probe puts every write after its first lookup
      // between the two.
      uint64_t copy = writes[0].time, overwrite = writes[1].time;
      Place place = place_of(copy, overwrite, first.time, probe.time);
      landed[place]++;
      first_at = first.time - queued;
      if (probe.time != kNever) probe_at = probe.time - queued;
      write_after = copy - written;
      move_time = overwrite - copy;

      // The model takes the INSERT where its overwrite landed. A move of
      // another key never changes a lookup, so every place gives the same
      // outcome.
      vtep::Result expected{};
      auto take_command = [&] {
        expected = run.model.command(incoming, op_word);
        run.model.write_register(reg::kResultPop, 0);
      };
      vtep::Verdict verdict;
      if (overwrite < first.time) {
        take_command();
        verdict = run.model.net_frame(port, received(frame));
      } else if (overwrite < probe.time) {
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
      context.check((result[0] >> 16 & 0xF) == uint32_t(vtep::kOk) && (result[1] >> 16 & 0xFF) == 1 &&
                        (result[1] & 0xFFFF) == old_slot,
                    label + ": the INSERT gave status " + std::to_string(result[0] >> 16 & 0xF) +
                        " with " + std::to_string(result[1] >> 16 & 0xFF) + " moves at " +
                        location_text(result[1] & 0xFFFF) + ", the plan one move at " +
                        location_text(old_slot));
      context.check(located(victim_entry) == new_slot,
                    label + ": the model holds the " + who + " at " +
                        location_text(located(victim_entry)) + ", not " + location_text(new_slot));
      context.check(verdict.reason == vtep::kPass && verdict.probed,
                    label + ": the model gives " + vtep::reason_name(verdict.reason) +
                        (verdict.probed ? " with" : " without") + " a target probe");
      context.check(probe.time != kNever, label + ": the engine made no target probe");
      context.note(label + ": copy " + ns_between(first.time, copy) + " and overwrite " +
                   ns_between(first.time, overwrite) + " after the first lookup, " +
                   (probe.time == kNever ? std::string("no probe")
                                         : "probe " + ns_between(first.time, probe.time) + " after it") +
                   ": " + place_name(place));
    }

    // the bound advertisement leaves whole
    const auto& frames = bench.sinks[host]->frames();
    size_t whole = 0, ended = 0;
    for (size_t k = seen; k < frames.size(); k++)
      (frames[k].tx_error || !vtep::fcs_good(frames[k].bytes) ? ended : whole)++;
    context.check(whole == 1 && ended == 0,
                  label + ": host2 sent " + std::to_string(whole) + " whole and " +
                      std::to_string(ended) + " cut frames for the bound advertisement");
    run.sync();
    merge(context, run, label);

    // the incoming key out, the victim back in its first slot
    command(vtep::kDelete, plan.incoming);
    command(vtep::kDelete, victim);
    command(vtep::kInsert, victim);
    context.check(located(victim_entry) == old_slot,
                  label + ": the " + who + " did not return to " + location_text(old_slot));
    merge(context, run, label + ", restore");

    // The sweep: the copy from before the first lookup by a move and more
    // to after the probe, 40 ns apart.
    if (trial == 0) {
      int64_t from = -int64_t(move_time) - 250 * int64_t(kNs);
      int64_t to = int64_t(probe_at - first_at) + 150 * int64_t(kNs);
      for (int64_t offset = from; offset <= to; offset += 40 * int64_t(kNs)) offsets.push_back(offset);
      context.note("first lookup " + ns_between(0, first_at) + " and probe " + ns_between(0, probe_at) +
                   " after queueing, copy " + ns_between(0, write_after) + " after the CMD_OP start, "
                   "overwrite " + ns_between(0, move_time) + " after the copy; " +
                   std::to_string(offsets.size() - 1) + " trials follow");
    }
  }

  std::string summary = who + ":";
  for (const auto& [place, count] : landed)
    summary += std::string(" ") + std::to_string(count) + " " + place_name(place) + ",";
  summary.pop_back();
  context.note(summary);
  Place reading = target_moves ? Place::kAcrossProbe : Place::kAcrossFirst;
  for (Place place : {Place::kBefore, Place::kBetween, Place::kAfter, reading})
    context.check(landed[place] > 0, who + ": no trial moved it " + place_name(place));
  run.sync();
  merge(context, run, "end");
}

TB_TEST(nd_race_target) { move_race(bench, context, true); }
TB_TEST(nd_race_source) { move_race(bench, context, false); }
