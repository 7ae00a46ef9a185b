// ----------------------------------------------------------------------------
// test_fcs_fields.cpp : header fields that lie in the FCS
// ----------------------------------------------------------------------------
#include <cstdio>

#include "fixture.h"
#include "tests.h"

namespace {

std::string hex32(uint32_t value) {
  char text[16];
  snprintf(text, sizeof text, "%08x", value);
  return text;
}

// the frame's first count bytes and their own FCS
Bytes cut(const Bytes& frame, int count) {
  return with_fcs(Bytes(frame.begin(), frame.begin() + count));
}

void set_ipv4_checksum(Bytes& frame, int header) {
  frame[size_t(header + 10)] = frame[size_t(header + 11)] = 0;
  uint32_t sum = 0;
  for (int i = header; i < header + 20; i += 2) sum += uint32_t(frame[i] << 8 | frame[i + 1]);
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  frame[size_t(header + 10)] = uint8_t(~sum >> 8);
  frame[size_t(header + 11)] = uint8_t(~sum);
}

// ============================================================================
// Expected log entries
// ============================================================================
// Words 7 and 8 hold the timestamp and are never compared.
struct EntryWant {
  vtep::LogEntry words{};
  vtep::LogEntry mask{};

  EntryWant() {
    mask.fill(0xFFFFFFFF);
    mask[7] = mask[8] = 0;
  }
  void source(const vtep::Address16& address) {
    words[1] |= 1u << 25;
    for (int k = 0; k < 16; k++)
      words[size_t(2 + (15 - k) / 4)] |= uint32_t(address[k]) << (8 * ((15 - k) % 4));
  }
  void tenant(int tenant, int endpoint) {
    words[0] |= uint32_t(tenant) << 8 | 1u << 18 | uint32_t(endpoint) << 19 | 1u << 29;
  }
  void vni(uint32_t vni) { words[1] |= vni | 1u << 24; }
  void tag(uint16_t tci) { words[9] = (tci & 0xFFFu) | 1u << 16; }
  void late(int type, const vtep::Address16& target) {
    words[10] = uint32_t(type) | 7u << 8;
    for (int k = 0; k < 16; k++)
      words[size_t(11 + (15 - k) / 4)] |= uint32_t(target[size_t(k)]) << (8 * ((15 - k) % 4));
  }

  // Captured byte i is bytes[i]. Bytes from unknown on are left out and
  // bytes from bytes.size() on must read zero.
  void capture(const Bytes& bytes, size_t unknown = 64) {
    for (size_t i = 0; i < 64; i++) {
      uint32_t lane = 0xFFu << (8 * (i % 4));
      if (i < bytes.size() && i < unknown) words[16 + i / 4] |= uint32_t(bytes[i]) << (8 * (i % 4));
      else if (i < bytes.size()) mask[16 + i / 4] &= ~lane;
    }
  }
};

EntryWant entry_base(int port, int reason, int length) {
  EntryWant want;
  want.words[0] = uint32_t(port) | uint32_t(reason) << 4;
  want.words[6] = uint32_t(length);
  return want;
}

// ============================================================================
// One frame and its counts
// ============================================================================
struct FrameWant {
  std::string label;
  int port = 0;
  Bytes frame;
  int receive = vtep::kRxGood;   // receive counter
  int reason = vtep::kRxError;
  int tenant = -1;               // charged tenant, -1 for a port drop
  int host = -1;                 // host port that must stay silent
  bool cut_output = false;       // the host port may send it ended with TX_ER
  EntryWant entry;
};

void insert(Bench& bench, TestContext& context, int table, const vtep::EntryWords& entry,
            int tag) {
  auto result = bench.command(entry, uint32_t(vtep::kInsert) | uint32_t(table) << 4 |
                                         uint32_t(tag) << 16);
  context.check(((result[0] >> 16) & 15) == vtep::kOk,
                "INSERT " + std::to_string(tag) + " status " + std::to_string((result[0] >> 16) & 15));
}

// Sends one frame on an idle engine and checks every counter of its port,
// its drop counters, its tenant, the silent host port and its log entry.
void run_frame(Bench& bench, TestContext& context, const FrameWant& want) {
  static const char* names[16] = {"RX_GOOD", "RX_FCS", "RX_RUNT", "RX_OVERSIZE", "RX_ER",
                                  "RX_OVERFLOW", "TX_FRAMES", "TX_ERRORS", "LINK_DOWN",
                                  "BYPASSED", "BYPASS_DROPPED", "RETURN_DROPPED", "DISCARDED",
                                  "DISCARDED_BYTES", "14", "15"};
  const std::string& label = want.label;
  Findings found;
  Words counters = port_counters(bench, want.port);
  Words drops = port_drops(bench, want.port);
  std::array<uint32_t, 3> tenant{};
  if (want.tenant >= 0) tenant = tenant_counters(bench, want.tenant);
  Words host;
  size_t host_seen = 0;
  if (want.host >= 0) {
    host = port_counters(bench, want.host);
    host_seen = bench.sinks[size_t(want.host)]->frames().size();
  }
  found.check((bench.read(reg::kLogStatus) & 0x7F) == 0, "log not empty before the frame");

  bench.send(want.port, want.frame);
  bench.wait_sources_idle(100 * kUs);
  bench.wait_quiet(3 * kUs, 100 * kUs);
  bench.sim.advance(5 * kUs);

  // counters
  Words counters_after = port_counters(bench, want.port);
  for (int k = 0; k < 16; k++) {
    uint32_t rise = counters_after[size_t(k)] - counters[size_t(k)];
    uint32_t expected = k == want.receive ? 1 : 0;
    found.check(rise == expected, port_name(want.port) + " " + names[k] +
                                        " rose by " + std::to_string(rise) + ", expected " +
                                        std::to_string(expected));
  }
  Words drops_after = port_drops(bench, want.port);
  for (int r = 0; r < 16; r++) {
    uint32_t rise = drops_after[size_t(r)] - drops[size_t(r)];
    uint32_t expected = want.tenant < 0 && r == want.reason ? 1 : 0;
    char address[8];
    snprintf(address, sizeof address, "0x%04x", reg::kPortDrop + 16 * want.port + r);
    found.check(rise == expected, std::string("port drop ") + vtep::reason_name(r) + " (" +
                                        address + ") rose by " + std::to_string(rise) +
                                        ", expected " + std::to_string(expected));
  }
  if (want.tenant >= 0) {
    std::array<uint32_t, 3> now = tenant_counters(bench, want.tenant);
    found.check(now[0] == tenant[0] && now[1] == tenant[1],
                  "tenant " + std::to_string(want.tenant) + " counted a passed frame");
    found.check(now[2] - tenant[2] == 1, "tenant " + std::to_string(want.tenant) +
                                               " dropped rose by " +
                                               std::to_string(now[2] - tenant[2]) + ", expected 1");
  }
  if (want.host >= 0) {
    Words host_after = port_counters(bench, want.host);
    const auto& frames = bench.sinks[size_t(want.host)]->frames();
    uint32_t ended = 0;
    for (size_t k = host_seen; k < frames.size(); k++)
      if (frames[k].tx_error) ended++;
    if (!want.cut_output) ended = 0;
    for (int k : {vtep::kTxFrames, vtep::kTxErrors, vtep::kDiscarded}) {
      uint32_t expected = k == vtep::kTxErrors ? ended : 0;
      found.check(host_after[size_t(k)] - host[size_t(k)] == expected,
                    port_name(want.host) + " " + names[k] + " rose by " +
                        std::to_string(host_after[size_t(k)] - host[size_t(k)]) + ", expected " +
                        std::to_string(expected));
    }
    size_t seen = frames.size() - host_seen - ended;
    found.check(seen == 0, std::to_string(seen) + " frames left " + port_name(want.host) +
                                 (want.cut_output ? " without TX_ER" : "") + ", expected none");
  }

  // log entry
  uint32_t held = bench.read(reg::kLogStatus) & 0x7F;
  found.check(held == 1, "log holds " + std::to_string(held) + " entries, expected 1");
  if (held == 0) {
    found.report(context, label);
    return;
  }
  Words words = bench.read(reg::kLogEntry0, 32);
  bench.write(reg::kLogPop, 0);
  for (size_t w = 0; w < 16; w++) {
    uint32_t got = words[w] & want.entry.mask[w];
    uint32_t expected = want.entry.words[w] & want.entry.mask[w];
    found.check(got == expected, "log word " + std::to_string(w) + " is " + hex32(words[w]) +
                                     ", expected " + hex32(expected) +
                                     (want.entry.mask[w] != 0xFFFFFFFF
                                          ? " under mask " + hex32(want.entry.mask[w])
                                          : ""));
  }
  int differ = 0;
  size_t first = 0;
  for (size_t w = 31; w >= 16; w--)
    if ((words[w] ^ want.entry.words[w]) & want.entry.mask[w]) {
      differ++;
      first = w;
    }
  found.check(differ == 0, "captured bytes differ in " + std::to_string(differ) +
                               " words, word " + std::to_string(first) + " is " +
                               hex32(words[first]) + ", expected " +
                               hex32(want.entry.words[first] & want.entry.mask[first]));
  for (uint32_t extra = 1; extra < held; extra++) bench.write(reg::kLogPop, 0);
  found.report(context, label);
}

// ============================================================================
// Tables
// ============================================================================
Endpoint outer4(uint32_t vni, int tenant, int id) {
  Endpoint endpoint;
  endpoint.source4 = 0xC633644Du;   // 198.51.100.77
  endpoint.vni = vni;
  endpoint.tenant = tenant;
  endpoint.id = id;
  endpoint.host_port = 1;
  return endpoint;
}

Workload workload4() {
  Workload workload;
  workload.mac = 0x021000000040ULL;
  workload.address4 = 0x0A000140u;
  return workload;
}

Endpoint outer6() {
  Endpoint endpoint;
  endpoint.outer_v6 = true;
  endpoint.source6 = ipv6_address(0x20010db800010000ULL, 0x4D);
  endpoint.vni = 0x00BEEF;
  return endpoint;
}

// ============================================================================
// Frames
// ============================================================================
// VXLAN over IPv4 cut inside its VNI, the endpoint's VNI completed with the
// first FCS byte
Bytes vni_runt(Endpoint& endpoint, bool tagged, uint16_t tci) {
  int data = tagged ? 52 : 48;
  auto build = [&] {
    Bytes frame = tunnel_frame(endpoint, inner_frame(workload4(), 60));
    return tagged ? with_tag(frame, tci) : frame;
  };
  Bytes runt = cut(build(), data);
  endpoint.vni |= runt[size_t(data)];
  Bytes whole = build();
  if (!std::equal(runt.begin(), runt.begin() + data, whole.begin())) return {};
  return runt;
}

// Searches the values of a free byte pair of whole until the first FCS
// byte after the first data bytes equals wanted. Empty when none does.
Bytes fcs_equal(const Bytes& whole, int data, int free, uint8_t wanted, bool checksum) {
  Bytes frame = whole;
  for (uint32_t value = 0; value < 0x10000; value++) {
    frame[size_t(free)] = uint8_t(value >> 8);
    frame[size_t(free + 1)] = uint8_t(value);
    if (checksum) set_ipv4_checksum(frame, 14);
    Bytes out = cut(frame, data);
    if (out[size_t(data)] == wanted) return out;
  }
  return {};
}

// IPv4 destination address, UDP destination port and inner IPv4 source,
// each with its last byte in the FCS
Bytes ipv4_header_cut(const Bytes& whole) { return fcs_equal(whole, 33, 18, whole[33], true); }
Bytes udp_port_cut(const Bytes& whole) { return fcs_equal(whole, 37, 34, 0xB5, false); }
Bytes inner_source_cut(const Bytes& whole, int start) {
  return fcs_equal(whole, start + 29, start + 4, whole[size_t(start + 29)], false);
}

}  // namespace

// ============================================================================
// VNI low byte in the FCS of a runt
// ============================================================================
// VXLAN over IPv4 cut after byte 47, so the first FCS byte stands where the
// low VNI byte would be, and the endpoint entry holds exactly that VNI. The
// data ends inside the VNI, so step 8 decides alone: RX_ERROR of port 0, no
// tenant, and a log entry without tenant, endpoint, VNI or inner frame,
// N in word 6 and the received bytes captured. The tagged copy on net1 cuts
// the VNI after received byte 51.
TB_TEST(fcs_runt_vni_low_byte_rx_error) {
  bench.power_up();

  for (bool tagged : {false, true}) {
    const int port = tagged ? 1 : 0;
    const uint16_t tci = 0x6123;
    Endpoint endpoint = outer4(tagged ? 0x125600u : 0x123400u, tagged ? 41 : 40, tagged ? 141 : 140);
    Bytes runt = vni_runt(endpoint, tagged, tci);
    if (runt.empty()) bench.sim.fail("runt is not the start of the tunnel frame");
    insert(bench, context, vtep::kEndpoint, endpoint.entry(), port + 1);

    FrameWant want;
    want.label = std::string(tagged ? "tagged" : "untagged") + " N = " + std::to_string(runt.size()) +
                 ", VNI " + hex32(endpoint.vni);
    want.port = port;
    want.frame = runt;
    want.receive = vtep::kRxRunt;
    want.reason = vtep::kRxError;
    want.entry = entry_base(port, vtep::kRxError, int(runt.size()));
    want.entry.source(endpoint.key_source());
    if (tagged) want.entry.tag(tci);
    want.entry.capture(runt);
    context.note(want.label + ", tenant " + std::to_string(endpoint.tenant) + " in the table");
    run_frame(bench, context, want);

    std::array<uint32_t, 3> counts = tenant_counters(bench, endpoint.tenant);
    context.check(counts[0] == 0 && counts[2] == 0,
                  want.label + ": tenant " + std::to_string(endpoint.tenant) + " counted " +
                      std::to_string(counts[0]) + " passed and " + std::to_string(counts[2]) +
                      " dropped, expected none");
  }
}

// ============================================================================
// VNI in the FCS of an IPv6 tunnel frame
// ============================================================================
// VXLAN and Geneve over IPv6 ending with their data 0, 1 or 2 bytes into
// the VNI (N = 70 to 72, tagged 74 to 76). They are neither runts nor bad,
// and step 5 reads the VNI, so each is an OUTER_HEADER drop with no tunnel
// and no VNI in its entry. The data of N = 73 (tagged 77) holds the whole
// VNI, which makes a tunnel frame that ends early, an OUTER_LENGTH drop.
TB_TEST(fcs_ipv6_vni_in_fcs_outer_header) {
  bench.power_up();
  Endpoint endpoint = outer6();
  Bytes inner = inner_frame(workload4(), 60);
  const uint16_t tci = 0xA0C8;
  int count = 0;

  for (int options : {-1, 0}) {
    Bytes whole = tunnel_frame(endpoint, inner, options);
    for (bool tagged : {false, true}) {
      for (int n : {70, 71, 72, 73}) {
        Bytes frame = cut(whole, n - 4);
        if (tagged) frame = with_tag(frame, tci);
        const int port = count++ % 4;
        bool tunnel = n == 73;

        FrameWant want;
        want.label = std::string(options < 0 ? "VXLAN" : "Geneve") + (tagged ? " tagged" : "") +
                     " N = " + std::to_string(frame.size());
        want.port = port;
        want.frame = frame;
        want.receive = vtep::kRxGood;
        want.reason = tunnel ? vtep::kOuterLength : vtep::kOuterHeader;
        want.entry = entry_base(port, want.reason, tunnel ? int(inner.size()) : int(frame.size()));
        want.entry.source(endpoint.source6);
        if (tagged) want.entry.tag(tci);
        if (tunnel) {
          // The inner bytes that the frame holds are its FCS.
          want.entry.words[0] |= 1u << 30;
          want.entry.vni(endpoint.vni);
          size_t start = size_t(inner_offset(endpoint, options) + (tagged ? 4 : 0));
          want.entry.capture(Bytes(frame.size() - start, 0), 0);
        } else {
          want.entry.capture(frame);
        }
        run_frame(bench, context, want);
      }
    }
  }
  context.note(std::to_string(count) + " frames on net0 to net3");
}

// ============================================================================
// Other fields in the FCS
// ============================================================================
// Each frame is built so that the first FCS byte equals the byte that the
// field would hold, and none of them may be read:
//  - IPv4 header ending in the FCS (N = 37): step 3 is not passed, so the
//    outer source is not valid
//  - UDP destination port 4789 ending in the FCS (N = 41): no tunnel
//  - inner IPv4 source ending in the FCS of a bound workload (N = 83): a
//    tunnel frame that ends early, OUTER_LENGTH charged to the tenant, and
//    nothing delivered
TB_TEST(fcs_outer_and_inner_fields_not_read) {
  bench.power_up();
  Workload workload = workload4();
  Endpoint endpoint = outer4(0x00ABCD, 42, 142);
  insert(bench, context, vtep::kEndpoint, endpoint.entry(), 1);
  insert(bench, context, vtep::kBind4, workload.binding(endpoint.tenant, endpoint.id), 2);
  Bytes inner = inner_frame(workload, 60);
  const Bytes whole = tunnel_frame(endpoint, inner);
  for (const Bytes& frame : {ipv4_header_cut(whole), udp_port_cut(whole),
                             inner_source_cut(whole, inner_offset(endpoint))})
    if (frame.empty()) bench.sim.fail("no frame found with the wanted FCS byte");

  {
    // IPv4 identification varied, destination address low byte in the FCS
    Bytes frame = ipv4_header_cut(whole);
    FrameWant want;
    want.label = "IPv4 header cut at byte 33, N = 37";
    want.port = 2;
    want.frame = frame;
    want.receive = vtep::kRxRunt;
    want.reason = vtep::kRxError;
    want.entry = entry_base(2, vtep::kRxError, 37);
    want.entry.capture(frame);
    run_frame(bench, context, want);
  }
  {
    // UDP source port varied, destination port low byte in the FCS
    Bytes frame = udp_port_cut(whole);
    FrameWant want;
    want.label = "UDP destination port cut at byte 37, N = 41";
    want.port = 3;
    want.frame = frame;
    want.receive = vtep::kRxRunt;
    want.reason = vtep::kRxError;
    want.entry = entry_base(3, vtep::kRxError, 41);
    want.entry.source(endpoint.key_source());
    want.entry.capture(frame);
    run_frame(bench, context, want);
  }
  {
    // inner destination MAC varied, inner source low byte in the FCS
    const int start = inner_offset(endpoint);
    Bytes frame = inner_source_cut(whole, start);
    FrameWant want;
    want.label = "inner IPv4 source cut at inner byte 29, N = 83";
    want.port = 0;
    want.frame = frame;
    want.receive = vtep::kRxGood;
    want.reason = vtep::kOuterLength;
    want.tenant = endpoint.tenant;
    want.host = 4 + endpoint.host_port;
    want.entry = entry_base(0, vtep::kOuterLength, int(inner.size()));
    want.entry.words[0] |= 1u << 30;
    want.entry.tenant(endpoint.tenant, endpoint.id);
    want.entry.vni(endpoint.vni);
    want.entry.source(endpoint.key_source());
    want.entry.capture(Bytes(frame.begin() + start, frame.end()), 29);
    run_frame(bench, context, want);
  }
}

// ============================================================================
// ND target in the FCS
// ============================================================================
namespace {

constexpr int kTargetStart = 62;   // inner offset of an advertisement's target

Workload workload6() {
  Workload workload;
  workload.v6 = true;
  workload.mac = 0x021000000046ULL;
  workload.address6 = ipv6_address(0xfd00000000000010ULL, 0x46);
  return workload;
}

struct TargetCase {
  std::string label;
  Bytes frame;
  int  length = 0;       // L
  bool probed = false;   // the target ends before N - 4
  int  reason = vtep::kOuterLength;
  vtep::Address16 target{};   // as received, FCS bytes included
};

// Advertisements of an unbound target, cut so that the last j target bytes
// are FCS bytes, and two whose target ends before N - 4: one cut inside
// its link-layer option, and the whole frame. The target is chosen so that
// no bucket of its probe keys is a bucket of the source binding.
std::vector<TargetCase> target_cases(const Endpoint& endpoint, const Workload& workload) {
  const int start = inner_offset(endpoint) + kTargetStart;
  vtep::EntryWords source = workload.binding(endpoint.tenant, endpoint.id);
  for (uint64_t low = 0x200;; low++) {
    vtep::Address16 target = ipv6_address(0xfd00000000000010ULL, low);
    Bytes whole = tunnel_frame(endpoint, advertisement(workload, target));
    Bytes optioned = tunnel_frame(endpoint, advertisement(workload, target,
                                                          lladdr_option(2, workload.mac)));
    std::vector<TargetCase> cases;
    for (int j = 1; j <= 4; j++) {
      TargetCase item;
      item.frame = cut(whole, int(whole.size()) - 4 - j);
      item.label = "target with " + std::to_string(j) + " bytes in the FCS, N = " +
                   std::to_string(item.frame.size());
      item.length = 78;
      cases.push_back(item);
    }
    TargetCase option;
    option.frame = cut(optioned, int(optioned.size()) - 10);
    option.label = "option cut, target before N - 4, N = " + std::to_string(option.frame.size());
    option.length = 86;
    option.probed = true;
    cases.push_back(option);
    TargetCase full;
    full.frame = whole;
    full.label = "whole frame, N = " + std::to_string(whole.size());
    full.length = 78;
    full.probed = true;
    full.reason = vtep::kParity;
    cases.push_back(full);

    bool apart = true;
    for (TargetCase& item : cases) {
      std::copy(item.frame.begin() + start, item.frame.begin() + start + 16, item.target.begin());
      vtep::EntryWords key = vtep::bind6_entry(endpoint.tenant, workload.mac, item.target, endpoint.id);
      for (int bank : {0, 1})
        if (vtep::bucket_index(vtep::kBind6, bank, key) == vtep::bucket_index(vtep::kBind6, bank, source))
          apart = false;
    }
    if (apart) return cases;
  }
}

}  // namespace

// An untagged VXLAN frame over IPv4 carries a Neighbor Advertisement of 78
// inner bytes from a bound workload for an unbound target at frame bytes
// 112 to 127. Before each frame INJECT_ERROR inverts the parity of word 0
// of slot 1 in the IPv6 binding bucket that the probe key, with the target
// as received, hashes to in one bank. The scrub never runs in this build,
// so the error waits for the frame. A target that ends at N - 4 or later is
// not read, so the frame is an OUTER_LENGTH drop without a probe and the
// parity error stays unreported. The two controls read the target, so the
// probe meets the error and reports it with source 0.
TB_TEST(fcs_nd_target_not_probed) {
  bench.power_up();
  Workload workload = workload6();
  Endpoint endpoint = outer4(0x00ACE0, 43, 143);
  insert(bench, context, vtep::kEndpoint, endpoint.entry(), 1);
  insert(bench, context, vtep::kBind6, workload.binding(endpoint.tenant, endpoint.id), 2);
  const int start = inner_offset(endpoint);
  uint32_t tag = 3;
  int trial = 0;

  for (const TargetCase& item : target_cases(endpoint, workload)) {
    vtep::EntryWords key = vtep::bind6_entry(endpoint.tenant, workload.mac, item.target, endpoint.id);
    for (int bank : {0, 1}) {
      const int port = trial++ % 4;
      const int row = vtep::bucket_index(vtep::kBind6, bank, key);
      const std::string label = item.label + ", bank " + std::to_string(bank) + " row " +
                                std::to_string(row) + ", " + port_name(port);
      const uint32_t location = vtep::location_word(1, row, bank, false);
      auto result = bench.command({location, 0, 0, 0, 0, 0, 0},
                                  uint32_t(vtep::kInject) | uint32_t(vtep::kBind6) << 4 | tag++ << 16);
      context.check(((result[0] >> 16) & 15) == vtep::kOk, label + ": INJECT_ERROR failed");
      uint32_t count = bench.read(reg::kParityCount);
      uint32_t info = bench.read(reg::kParityInfo);

      FrameWant want;
      want.label = label;
      want.port = port;
      want.frame = item.frame;
      want.receive = vtep::kRxGood;
      want.reason = item.reason;
      want.tenant = endpoint.tenant;
      want.host = 4 + endpoint.host_port;
      want.cut_output = true;
      want.entry = entry_base(port, item.reason, item.length);
      want.entry.words[0] |= 1u << 30;
      want.entry.tenant(endpoint.tenant, endpoint.id);
      want.entry.vni(endpoint.vni);
      want.entry.source(endpoint.key_source());
      want.entry.capture(Bytes(item.frame.begin() + start, item.frame.begin() + start + 64));
      if (item.reason == vtep::kParity) want.entry.late(136, item.target);
      run_frame(bench, context, want);

      uint32_t count_after = bench.read(reg::kParityCount);
      uint32_t info_after = bench.read(reg::kParityInfo);
      uint32_t info_expected = item.probed ? 2u | uint32_t(bank) << 2 | uint32_t(row) << 3 : info;
      context.check(count_after - count == (item.probed ? 1u : 0u),
                    label + ": PARITY_COUNT rose by " + std::to_string(count_after - count) +
                        ", expected " + (item.probed ? "1" : "0"));
      context.check(info_after == info_expected, label + ": PARITY_INFO is " + hex32(info_after) +
                                                     ", expected " + hex32(info_expected));

      // the slot must still fail parity, so the error was in place for the frame
      result = bench.command({location, 0, 0, 0, 0, 0, 0},
                             uint32_t(vtep::kClearSlot) | uint32_t(vtep::kBind6) << 4 | tag++ << 16);
      context.check(((result[0] >> 16) & 15) == vtep::kOk,
                    label + ": CLEAR_SLOT gave status " + std::to_string((result[0] >> 16) & 15) +
                        ", the injected error was gone");
    }
  }
  context.note("tenant " + std::to_string(endpoint.tenant) + ", " + std::to_string(trial) +
               " frames, scrub off");
}

// ============================================================================
// Scenario
// ============================================================================
// The same frames against the model, each with the reason that the
// Interface gives it
void write_fcs_fields(EventList& list) {
  Workload workload = workload4();
  Endpoint runt_endpoint = outer4(0x123400u, 40, 140);
  Bytes runt = vni_runt(runt_endpoint, false, 0);
  Endpoint tagged_endpoint = outer4(0x125600u, 41, 141);
  Bytes tagged_runt = vni_runt(tagged_endpoint, true, 0x6123);
  Endpoint bound = outer4(0x00ABCD, 42, 142);
  list.comment("endpoints of the runts and a bound workload");
  list.command(vtep::kInsert, vtep::kEndpoint, runt_endpoint.entry());
  list.command(vtep::kInsert, vtep::kEndpoint, tagged_endpoint.entry());
  list.command(vtep::kInsert, vtep::kEndpoint, bound.entry());
  list.command(vtep::kInsert, vtep::kBind4, workload.binding(bound.tenant, bound.id));
  list.sync();

  list.comment("runts cut inside the VNI, the low VNI byte read from the FCS");
  list.expect(0, vtep::kRxError);
  list.net(0, runt);
  list.expect(1, vtep::kRxError);
  list.net(1, tagged_runt);
  list.sync();

  Endpoint endpoint = outer6();
  Bytes inner = inner_frame(workload, 60);
  int port = 0;
  for (int options : {-1, 0}) {
    Bytes whole = tunnel_frame(endpoint, inner, options);
    for (bool tagged : {false, true}) {
      list.comment(std::string(options < 0 ? "VXLAN" : "Geneve") + " over IPv6" +
                   (tagged ? ", tagged," : "") + " cut inside and after the VNI");
      for (int n : {70, 71, 72, 73}) {
        Bytes frame = cut(whole, n - 4);
        if (tagged) frame = with_tag(frame, 0xA0C8);
        list.expect(port, n == 73 ? vtep::kOuterLength : vtep::kOuterHeader);
        list.net(port, frame);
        port = (port + 1) % 4;
      }
      list.sync();
    }
  }

  Bytes bound_whole = tunnel_frame(bound, inner);
  list.comment("IPv4 header, UDP destination port and inner source ending in the FCS");
  list.expect(2, vtep::kRxError);
  list.net(2, ipv4_header_cut(bound_whole));
  list.expect(3, vtep::kRxError);
  list.net(3, udp_port_cut(bound_whole));
  list.expect(0, vtep::kOuterLength);
  list.net(0, inner_source_cut(bound_whole, inner_offset(bound)));
  list.sync();
}
