// ----------------------------------------------------------------------------
// test_traffic.cpp : back-pressure, dense tables and line rate
// ----------------------------------------------------------------------------
#include <algorithm>
#include <cstdio>
#include <map>
#include <set>

#include "fixture.h"
#include "scenario.h"
#include "tests.h"

namespace {

void merge(TestContext& context, const ScenarioRun& run, const std::string& phase) {
  for (const auto& text : run.failures) context.check(false, phase + ": " + text);
}

std::string figure(const char* format, double value) {
  char text[128];
  snprintf(text, sizeof text, format, value);
  return text;
}

}  // namespace

// ============================================================================
// Back-pressure beyond the host buffer
// ============================================================================
// Four uplinks send long frames to host port 0 at once. The queue must drop
// whole frames as QUEUE_FULL and deliver the rest intact and in order.
TB_TEST(backpressure_overflow) {
  bench.power_up();
  World world;
  EventList setup;
  world.install(setup);
  ScenarioRun run(bench);
  run.run(setup.events);

  vtep::Model model;
  model.reset();
  for (const auto& event : setup.events) vtep::apply_event(model, event);
  model.write_register(vtep::kRegResultPop, 0);

  const int per_port = 6;
  std::map<int, int> sent_by_tenant;
  for (int n = 0; n < per_port; n++)
    for (int port = 0; port < 4; port++) {
      int index = port % 2 == 0 ? 0 : 4;
      Bytes frame = world.frame(index, 1514, -1, uint8_t(16 * port + n));
      vtep::RxFrame rx;
      rx.bytes = frame;
      model.net_frame(port, rx);
      bench.send(port, frame, 12);
      sent_by_tenant[world.endpoints[size_t(index)].tenant]++;
    }
  bench.wait_sources_idle(500 * kUs);
  bench.sim.advance(5 * kUs);
  bench.wait_quiet(3 * kUs, 500 * kUs);

  std::array<size_t, 4> next{};
  int delivered = 0;
  auto& seen = bench.sinks[4]->frames();
  for (const auto& frame : seen) {
    context.check(!frame.tx_error, "delivered frame ended with TX_ER");
    bool found = false;
    for (int in = 0; in < 4 && !found; in++) {
      auto& queue = model.expected(in, 4);
      for (size_t j = next[in]; j < queue.size(); j++)
        if (queue[j].bytes == frame.bytes) {
          next[in] = j + 1;
          found = true;
          break;
        }
    }
    context.check(found, "frame on host0 out of order or not expected: " + hex(frame.bytes));
    delivered++;
  }

  int dropped = 0;
  for (const auto& [tenant, sent] : sent_by_tenant) {
    Words words = bench.read(uint16_t(reg::kTenant + 8 * tenant), 6);
    int passed = int(words[0]);
    int lost = int(words[4]);
    dropped += lost;
    context.check(passed + lost == sent, "tenant " + std::to_string(tenant) + ": " +
                                             std::to_string(passed) + " passed and " +
                                             std::to_string(lost) + " dropped of " +
                                             std::to_string(sent));
  }
  context.check(delivered + dropped == 4 * per_port,
                std::to_string(delivered) + " delivered and " + std::to_string(dropped) +
                    " dropped of " + std::to_string(4 * per_port));
  context.check(dropped > 0, "the burst did not overflow the host buffer");
  uint32_t held = bench.read(reg::kLogStatus) & 0x7F;
  for (uint32_t i = 0; i < held; i++) {
    uint32_t reason = (bench.read(reg::kLogEntry0) >> 4) & 15;
    context.check(reason == vtep::kQueueFull,
                  std::string("log reason ") + vtep::reason_name(int(reason)));
    bench.write(reg::kLogPop, 0);
  }
  context.note(std::to_string(delivered) + " delivered, " + std::to_string(dropped) +
               " dropped as QUEUE_FULL");
}

// ============================================================================
// Full dense tables
// ============================================================================
// 8,192 IPv4 bindings, 32 tenants of 256 consecutive addresses whose MACs
// follow the address, inserted through the pins, then frames for a sample.
TB_TEST(dense_tables) {
  bench.power_up();
  EventList list;
  std::vector<Endpoint> endpoints;
  for (int t = 0; t < 32; t++) {
    Endpoint endpoint;
    endpoint.source4 = 0xC6120000u + uint32_t(t);
    endpoint.vni = 9000 + uint32_t(t);
    endpoint.tenant = 500 + t;
    endpoint.id = 600 + t;
    endpoint.host_port = t % 4;
    endpoints.push_back(endpoint);
    list.command(vtep::kInsert, vtep::kEndpoint, endpoint.entry());
  }
  auto workload = [](int a) {
    Workload w;
    w.address4 = 0x0A010000u + uint32_t(a);
    w.mac = 0x02000A010000ULL + uint64_t(a);
    return w;
  };
  for (int t = 0; t < 32; t++)
    for (int a = 0; a < 256; a++)
      list.command(vtep::kInsert, vtep::kBind4,
                   workload(a).binding(endpoints[size_t(t)].tenant, endpoints[size_t(t)].id));
  list.sync();
  for (int n = 0; n < 256; n++) {
    int t = int(bench.random() % 32), a = int(bench.random() % 256);
    list.net(n % 4, tunnel_frame(endpoints[size_t(t)], inner_frame(workload(a), 60, uint8_t(n))));
  }
  ScenarioRun run(bench);
  run.run(list.events);
  merge(context, run, "dense");
  context.note(std::to_string(list.model.stash_used(vtep::kBind4)) +
               " IPv4 bindings in the model's stash");
}

// ============================================================================
// Dense endpoint plan
// ============================================================================
// One tunnel endpoint, 10.168.198.184, that carries 1,024 consecutive VNIs
// from 0xB8C000, loaded through the pins into the empty endpoint table. The
// pins must give the model's result for every command, and the model must
// store every entry and find it again, so no INSERT at the pins may return
// FULL. Frames to a sample of the VNIs follow.
TB_TEST(dense_endpoint_vnis) {
  bench.power_up();
  EventList list;
  vtep::Model model;
  model.reset();
  auto command = [&](int opcode, const vtep::EntryWords& entry) {
    list.command(opcode, vtep::kEndpoint, entry);
    vtep::Result result = model.command(entry, uint32_t(opcode) | vtep::kEndpoint << 4);
    model.write_register(vtep::kRegResultPop, 0);
    return result;
  };

  std::vector<Endpoint> endpoints;
  for (int i = 0; i < 1024; i++) {
    Endpoint endpoint;
    endpoint.source4 = 0x0AA8C6B8u;
    endpoint.vni = 0xB8C000u + uint32_t(i);
    endpoint.tenant = i;
    endpoint.id = i;
    endpoint.host_port = i % 4;
    endpoints.push_back(endpoint);
  }

  // inserts, then a FIND of every key
  int full = 0, first_full = -1, found = 0;
  for (int i = 0; i < 1024; i++) {
    int status = int(command(vtep::kInsert, endpoints[size_t(i)].entry())[0] >> 16 & 15);
    if (status == vtep::kFull && first_full < 0) first_full = i;
    full += status == vtep::kFull;
  }
  for (int i = 0; i < 1024; i++) {
    vtep::Result result = command(vtep::kFind, endpoints[size_t(i)].entry());
    found += (result[0] >> 16 & 15) == vtep::kOk && (result[1] >> 15 & 1);
  }
  context.check(full == 0, std::to_string(full) + " INSERTs returned FULL, the first INSERT " +
                               std::to_string(first_full));
  context.check(found == 1024, std::to_string(found) + " of 1,024 endpoints found");

  // one binding for every 32nd VNI, the last one among them
  std::vector<int> sample;
  for (int i = 31; i < 1024; i += 32) sample.push_back(i);
  auto workload = [](int i) {
    Workload w;
    w.address4 = 0x0A640000u + uint32_t(i);
    w.mac = 0x020000640000ULL + uint64_t(i);
    return w;
  };
  for (int i : sample) list.command(vtep::kInsert, vtep::kBind4, workload(i).binding(i, i));
  list.sync();
  for (int n = 0; n < 128; n++) {
    int i = sample[size_t(n) % sample.size()];
    list.net(n % 4, tunnel_frame(endpoints[size_t(i)], inner_frame(workload(i), 60, uint8_t(n))));
  }

  ScenarioRun run(bench);
  run.run(list.events);
  merge(context, run, "dense endpoints");
  context.note(std::to_string(model.stash_used(vtep::kEndpoint)) +
               " endpoints in the model's stash");
}

// ============================================================================
// IPv6 bindings of one template in consecutive tenants
// ============================================================================
// Eight workloads whose MACs and addresses follow a base, repeated in 128
// consecutive tenants, make 1,024 IPv6 bindings. They are inserted one at a
// time through the pins into the empty table after the global reset, with
// the ports idle. Every result must equal the model's, no INSERT may return
// FULL, and a FIND of every key must return its entry. The model's hash must
// reach at least 400 of the 512 rows of each bank, as a random hash does
// with 1,024 keys (443 on average).
namespace {

struct Template {
  int             tenant = 0;
  uint64_t        mac = 0;
  vtep::Address16 address{};
};

vtep::Address16 address_plus(vtep::Address16 address, unsigned offset) {
  for (int byte = 15; byte >= 0 && offset != 0; byte--) {
    offset += address[size_t(byte)];
    address[size_t(byte)] = uint8_t(offset);
    offset >>= 8;
  }
  return address;
}

vtep::EntryWords template_binding(const Template& base, int i) {
  int tenant = base.tenant + i / 8;
  uint64_t mac = (base.mac + uint64_t(i % 8)) & 0xFFFFFFFFFFFFULL;
  return vtep::bind6_entry(tenant, mac, address_plus(base.address, unsigned(i % 8)), tenant);
}

// a unicast MAC and a tenant range that does not wrap
Template drawn_template(Bench& bench) {
  Template base;
  base.tenant = int(bench.random() % (1024 - 128 + 1));
  base.mac = bench.random() & 0xFEFFFFFFFFFFULL;
  for (auto& byte : base.address) byte = uint8_t(bench.random());
  return base;
}

std::string template_text(const Template& base) {
  char text[96];
  snprintf(text, sizeof text, "tenant %d, MAC %012llx, address ", base.tenant,
           static_cast<unsigned long long>(base.mac));
  std::string out = text;
  for (int i = 0; i < 16; i += 2) {
    snprintf(text, sizeof text, "%s%02x%02x", i ? ":" : "", base.address[size_t(i)],
             base.address[size_t(i + 1)]);
    out += text;
  }
  return out;
}

void template_plan(Bench& bench, TestContext& context, const Template& base) {
  bench.power_up();
  vtep::Model model;
  model.reset();
  context.note("base " + template_text(base));

  int tag = 1, differ = 0;
  auto command = [&](int opcode, const vtep::EntryWords& entry, int i) {
    uint32_t op_word = uint32_t(opcode) | uint32_t(vtep::kBind6) << 4 | uint32_t(tag++) << 16;
    vtep::Result expected = model.command(entry, op_word);
    model.write_register(vtep::kRegResultPop, 0);
    vtep::Result result = bench.command(entry, op_word);
    for (int w = 0; w < 9; w++)
      if (result[size_t(w)] != expected[size_t(w)]) {
        char text[128];
        snprintf(text, sizeof text, "%s %d: result word %d is %08x, model %08x",
                 opcode == vtep::kInsert ? "INSERT" : "FIND", i, w, result[size_t(w)],
                 expected[size_t(w)]);
        if (differ++ < 10) context.check(false, text);
        break;
      }
    return result;
  };

  // inserts
  int full = 0, first_full = -1, stashed = 0;
  for (int i = 0; i < 1024; i++) {
    vtep::EntryWords entry = template_binding(base, i);
    int status = int(command(vtep::kInsert, entry, i)[0] >> 16 & 15);
    if (status == vtep::kFull && first_full < 0) first_full = i;
    full += status == vtep::kFull;
    stashed += status == vtep::kStashed;
  }

  // every key found with its entry, and the rows that hold it
  int found = 0;
  std::set<int> held[2], reached[2];
  for (int i = 0; i < 1024; i++) {
    vtep::EntryWords entry = template_binding(base, i);
    vtep::Result result = command(vtep::kFind, entry, i);
    bool same = true;
    for (int w = 0; w < 6; w++) same = same && result[size_t(w + 2)] == entry[size_t(w)];
    same = same && result[8] == (entry[6] | 1u << (196 - 192));
    if ((result[0] >> 16 & 15) == vtep::kOk && (result[1] >> 15 & 1) && same) {
      found++;
      if (!(result[1] >> 14 & 1)) held[result[1] >> 13 & 1].insert(int(result[1] >> 4 & 511));
    }
    for (int bank = 0; bank < 2; bank++)
      reached[bank].insert(vtep::bucket_index(vtep::kBind6, bank, entry));
  }

  context.check(differ == 0, std::to_string(differ) + " results differ from the model");
  context.check(full == 0, std::to_string(full) + " INSERTs returned FULL, the first INSERT " +
                               std::to_string(first_full));
  context.check(found == 1024, std::to_string(found) + " of 1,024 bindings found");
  context.check(reached[0].size() >= 400 && reached[1].size() >= 400,
                "the hash reaches " + std::to_string(reached[0].size()) + " rows of bank 0 and " +
                    std::to_string(reached[1].size()) + " of bank 1, fewer than 400");
  context.note("the hash reaches " + std::to_string(reached[0].size()) + " rows of bank 0 and " +
               std::to_string(reached[1].size()) + " of bank 1, the bindings are held in " +
               std::to_string(held[0].size()) + " and " + std::to_string(held[1].size()) +
               " rows, " + std::to_string(stashed) + " INSERTs returned STASHED");
}

}  // namespace

// tenant 53 onwards, MAC 8a:27:c7:d7:3d:d0, address 742:2f4:710f:f817:3a69:dad5:8ee5:c68
TB_TEST(dense_bind6_template) {
  Template base;
  base.tenant = 53;
  base.mac = 0x8A27C7D73DD0ULL;
  base.address = {0x07, 0x42, 0x02, 0xF4, 0x71, 0x0F, 0xF8, 0x17,
                  0x3A, 0x69, 0xDA, 0xD5, 0x8E, 0xE5, 0x0C, 0x68};
  template_plan(bench, context, base);
}

// bases drawn from the seed of the test name
TB_TEST(dense_bind6_template_seed2) { template_plan(bench, context, drawn_template(bench)); }
TB_TEST(dense_bind6_template_seed3) { template_plan(bench, context, drawn_template(bench)); }

// ============================================================================
// Line rate
// ============================================================================
// Minimum frames back to back on all four uplinks, spread evenly over the
// host ports, so no valid frame may be lost. Tagged frames are 4 bytes longer
// on the wire, and the mixed runs draw the tag per frame.
enum class Tags { kNone, kAll, kMixed };

// The uplinks must have run back to back, or the run would not be at line
// rate. Each receive clock is within 100 ppm of 125 MHz.
static void check_rates(Bench& bench, TestContext& context, int hosts, const size_t* start,
                        const size_t* out_start, const std::array<uint64_t, 4>& wire_bytes) {
  for (int port = 0; port < 4; port++) {
    auto& sent = bench.sources[port]->sent();
    size_t first = start[port];
    size_t count = sent.size() - first;
    if (count < 2) {
      context.check(false, port_name(port) + " sent fewer than two frames");
      continue;
    }
    double span = double(sent.back().first_byte_time - sent[first].first_byte_time) * 1e-12;
    double line = double(count - 1) / (double(wire_bytes[size_t(port)]) * 8e-9);
    double rate = double(count - 1) / span;
    context.note(port_name(port) + " in: " + figure("%.4f Mpps", rate / 1e6) + " against " +
                 figure("%.4f Mpps at line rate", line / 1e6));
    context.check(rate >= 0.999 * line, port_name(port) + " in: " + figure("%.4f Mpps", rate / 1e6) +
                                            " is below line rate");
  }
  for (int port = 4; port < 4 + hosts; port++) {
    auto& seen = bench.sinks[port]->frames();
    size_t count = seen.size() - out_start[port];
    if (count < 2) continue;
    double span =
        double(seen.back().first_byte_time - seen[out_start[port]].first_byte_time) * 1e-12;
    context.note(port_name(port) + " out: " + std::to_string(count) + " frames, " +
                 figure("%.4f Mpps", double(count - 1) / span / 1e6));
  }
}

static void line_rate(Bench& bench, TestContext& context, int hosts, Tags tags = Tags::kNone) {
  bench.power_up();
  EventList list;
  std::vector<Endpoint> endpoints;
  std::vector<Workload> workloads;
  for (int h = 0; h < hosts; h++) {
    Endpoint endpoint;
    endpoint.source4 = 0xC6130000u + uint32_t(h);
    endpoint.vni = 7000 + uint32_t(h);
    endpoint.tenant = 40 + h;
    endpoint.id = 80 + h;
    endpoint.host_port = h;
    endpoints.push_back(endpoint);
    Workload workload;
    workload.address4 = 0x0A020000u + uint32_t(h);
    workload.mac = 0x020000020000ULL + uint64_t(h);
    workloads.push_back(workload);
    list.command(vtep::kInsert, vtep::kEndpoint, endpoint.entry());
    list.command(vtep::kInsert, vtep::kBind4, workload.binding(endpoint.tenant, endpoint.id));
  }
  list.sync();

  const int per_port = 2000;
  std::array<uint64_t, 4> wire_bytes{};
  int tagged = 0;
  for (int n = 0; n < per_port; n++)
    for (int port = 0; port < 4; port++) {
      int h = (n + port) % hosts;
      Bytes frame = tunnel_frame(endpoints[size_t(h)],
                                 inner_frame(workloads[size_t(h)], 60, uint8_t(n + 64 * port)));
      bool tag = tags == Tags::kAll || (tags == Tags::kMixed && bench.random() % 2 == 0);
      if (tag) {
        frame = with_tag(frame, uint16_t(bench.random()));
        tagged++;
      }
      if (n < per_port - 1) wire_bytes[size_t(port)] += frame.size() + 20;
      list.net(port, frame, 12);
    }
  ScenarioRun run(bench);
  size_t start[kPorts], out_start[kPorts];
  for (int port = 0; port < kPorts; port++) {
    start[port] = bench.sources[port]->sent().size();
    out_start[port] = bench.sinks[port]->frames().size();
  }
  run.run(list.events);
  merge(context, run, "line rate");
  if (tags != Tags::kNone)
    context.note(std::to_string(tagged) + " of " + std::to_string(4 * per_port) + " frames tagged");
  check_rates(bench, context, hosts, start, out_start, wire_bytes);
}

TB_TEST(line_rate_four) { line_rate(bench, context, 4); }
TB_TEST(line_rate_three) { line_rate(bench, context, 3); }
TB_TEST(line_rate_tagged_four) { line_rate(bench, context, 4, Tags::kAll); }
TB_TEST(line_rate_tagged_three) { line_rate(bench, context, 3, Tags::kAll); }
TB_TEST(line_rate_mixed_tags_four) { line_rate(bench, context, 4, Tags::kMixed); }
TB_TEST(line_rate_mixed_tags_three) { line_rate(bench, context, 3, Tags::kMixed); }

// ============================================================================
// Line rate with advertisements
// ============================================================================
// The smallest advertisements (VXLAN over IPv4, 78 inner bytes, 152 bytes on
// the wire), each for a bound target other than its source and so with a
// target probe, back to back on all four uplinks. The mixed runs draw each
// frame from these, the smallest untagged and the smallest tagged frames.
static void line_rate_nd(Bench& bench, TestContext& context, int hosts, bool mixed) {
  bench.power_up();
  EventList list;
  std::vector<Endpoint> endpoints;
  std::vector<Workload> plain, sources, targets;
  for (int h = 0; h < hosts; h++) {
    Endpoint endpoint;
    endpoint.source4 = 0xC6140000u + uint32_t(h);
    endpoint.vni = 7100 + uint32_t(h);
    endpoint.tenant = 60 + h;
    endpoint.id = 90 + h;
    endpoint.host_port = h;
    endpoints.push_back(endpoint);
    Workload workload;
    workload.address4 = 0x0A030000u + uint32_t(h);
    workload.mac = 0x020000030000ULL + uint64_t(h);
    plain.push_back(workload);
    Workload source;
    source.v6 = true;
    source.mac = 0x020000040000ULL + uint64_t(h);
    source.address6 = ipv6_address(0xfd00000000000040ULL, 0x100 + uint64_t(h));
    sources.push_back(source);
    Workload target = source;
    target.address6 = ipv6_address(0xfd00000000000040ULL, 0x200 + uint64_t(h));
    targets.push_back(target);
    list.command(vtep::kInsert, vtep::kEndpoint, endpoint.entry());
    list.command(vtep::kInsert, vtep::kBind4, workload.binding(endpoint.tenant, endpoint.id));
    list.command(vtep::kInsert, vtep::kBind6, source.binding(endpoint.tenant, endpoint.id));
    list.command(vtep::kInsert, vtep::kBind6, target.binding(endpoint.tenant, endpoint.id));
  }
  list.sync();

  const int per_port = 2000;
  std::array<uint64_t, 4> wire_bytes{};
  int kinds[3] = {0, 0, 0};
  int unprobed = 0;
  std::array<uint64_t, 4> requests{};
  for (int n = 0; n < per_port; n++)
    for (int port = 0; port < 4; port++) {
      int h = (n + port) % hosts;
      int kind = mixed ? int(bench.random() % 3) : 0;
      Bytes frame;
      if (kind == 0)
        frame = tunnel_frame(endpoints[size_t(h)],
                             advertisement(sources[size_t(h)], targets[size_t(h)].address6, {},
                                           uint32_t(port) << 24 | uint32_t(n)));
      else
        frame = tunnel_frame(endpoints[size_t(h)],
                             inner_frame(plain[size_t(h)], 60, uint8_t(n + 64 * port)));
      if (kind == 2) frame = with_tag(frame, uint16_t(bench.random()));
      kinds[kind]++;
      requests[size_t(port)] += kind == 0 ? 2 : 1;
      if (n < per_port - 1) wire_bytes[size_t(port)] += frame.size() + 20;
      vtep::Verdict verdict = list.add(net_event(port, frame, 12));
      if (kind == 0 && !(verdict.reason == vtep::kPass && verdict.probed)) unprobed++;
    }
  context.check(unprobed == 0, std::to_string(unprobed) +
                                   " advertisements not passed by the model with a target probe");
  if (mixed)
    context.note(std::to_string(kinds[0]) + " advertisements, " + std::to_string(kinds[1]) +
                 " untagged and " + std::to_string(kinds[2]) + " tagged smallest frames");

  ScenarioRun run(bench);
  size_t start[kPorts], out_start[kPorts];
  for (int port = 0; port < kPorts; port++) {
    start[port] = bench.sources[port]->sent().size();
    out_start[port] = bench.sinks[port]->frames().size();
  }
  GrantCounter grants(bench.sim);
  run.run(list.events);
  merge(context, run, "line rate");
  check_rates(bench, context, hosts, start, out_start, wire_bytes);

  // an advertisement makes two requests, its first lookup and its probe
  for (int port = 0; port < 4; port++)
    context.check(grants.counts[size_t(port)] == requests[size_t(port)],
                  port_name(port) + ": " + std::to_string(grants.counts[size_t(port)]) +
                      " lookup requests granted, expected " +
                      std::to_string(requests[size_t(port)]));
}

TB_TEST(line_rate_nd_four) { line_rate_nd(bench, context, 4, false); }
TB_TEST(line_rate_nd_three) { line_rate_nd(bench, context, 3, false); }
TB_TEST(line_rate_nd_mixed_four) { line_rate_nd(bench, context, 4, true); }
TB_TEST(line_rate_nd_mixed_three) { line_rate_nd(bench, context, 3, true); }

// ============================================================================
// Latency of tagged frames
// ============================================================================
// The tag precedes the inner frame, so the first inner byte arrives 4 byte
// times later than untagged and the bound is unchanged.
TB_TEST(latency_tagged) {
  bench.power_up();
  World world;
  EventList list;
  world.install(list);
  ScenarioRun run(bench);
  run.run(list.events);

  struct Case {
    const char* name;
    int index;
    int options;
  };
  const uint16_t tcis[] = {0x0000, 0x0064, 0xFFFF};
  const uint64_t limit = 1500 * kNs;
  for (const Case& item : {Case{"tagged VXLAN over IPv4", 2, -1},
                           Case{"tagged Geneve over IPv6, 252 option bytes", 5, 63}}) {
    uint64_t worst = 0;
    int port = 1 + item.index % 3;
    int host = 4 + world.endpoints[size_t(item.index)].host_port;
    for (int n = 0; n < 3; n++) {
      EventList one;
      one.net(port, with_tag(world.frame(item.index, 64 + 20 * n, item.options, uint8_t(n)), tcis[n]));
      size_t seen = bench.sinks[host]->frames().size();
      size_t sent = bench.sources[port]->sent().size();
      run.apply(one.events[0]);
      run.sync();
      if (bench.sinks[host]->frames().size() <= seen ||
          bench.sources[port]->sent().size() <= sent) {
        context.check(false, std::string(item.name) + ": frame not delivered");
        continue;
      }
      int offset = inner_offset(world.endpoints[size_t(item.index)], item.options) + 4;
      uint64_t arrival = bench.sources[port]->sent()[sent].first_byte_time +
                         uint64_t(offset) * bench.period_ps(port);
      uint64_t leave = bench.sinks[host]->frames()[seen].first_byte_time;
      worst = std::max(worst, leave - arrival);
    }
    char text[160];
    snprintf(text, sizeof text, "latency %s: %.1f ns against 1500 ns", item.name,
             double(worst) / 1000.0);
    context.note(text);
    context.check(worst <= limit, text);
  }
  merge(context, run, "tagged latency frames");
}
