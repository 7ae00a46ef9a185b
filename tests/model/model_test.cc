// ----------------------------------------------------------------------------
// model_test.cc : unit tests of the reference model
// ----------------------------------------------------------------------------
#include <cstdio>
#include <cstring>
#include <functional>
#include <set>
#include <stdexcept>
#include <string>

#include "frames.h"
#include "vtep_model.h"

using namespace vtep;
using frames::Bytes;

// ============================================================================
// Test harness
// ============================================================================
static int g_passed = 0, g_failed = 0;
static const char* g_test = "";

#define CHECK(cond)                                                              \
  do {                                                                           \
    if (cond) {                                                                  \
      ++g_passed;                                                                \
    } else {                                                                     \
      ++g_failed;                                                                \
      std::printf("FAIL %s: %s (line %d)\n", g_test, #cond, __LINE__);           \
    }                                                                            \
  } while (0)

#define CHECK_EQ(a, b)                                                           \
  do {                                                                           \
    long long va = (long long)(a), vb = (long long)(b);                          \
    if (va == vb) {                                                              \
      ++g_passed;                                                                \
    } else {                                                                     \
      ++g_failed;                                                                \
      std::printf("FAIL %s: %s == %s, %lld != %lld (line %d)\n", g_test, #a, #b, \
                  va, vb, __LINE__);                                             \
    }                                                                            \
  } while (0)

// ============================================================================
// Fixtures
// ============================================================================
constexpr uint32_t kSource   = 0xC0000201;   // 192.0.2.1
constexpr uint32_t kVni      = 100;
constexpr int      kTenant   = 7;
constexpr int      kEndpointId = 21;
constexpr int      kHost     = 2;
constexpr uint64_t kMac      = 0x020000000005ULL;
constexpr uint32_t kAddress  = 0x0A000005;

static Result run(Model& m, int opcode, int table, const EntryWords& data, int tag = 1) {
  return m.command(data, uint32_t(opcode) | uint32_t(table) << 4 | uint32_t(tag) << 16);
}

static int status_of(const Result& r) { return (r[0] >> 16) & 0xF; }

static void bind_default(Model& m) {
  run(m, kInsert, kEndpoint, endpoint_entry(mapped_ipv4(kSource), kVni, kTenant, kEndpointId, kHost));
  run(m, kInsert, kBind4, bind4_entry(kTenant, kMac, kAddress, kEndpointId));
}

static Bytes good_frame(frames::Outer outer = {}) {
  return frames::tunnel(outer, frames::inner_ipv4(kMac, kAddress));
}

static Verdict send(Model& m, const Bytes& bytes, int port = 0, int rx_er = -1) {
  return m.net_frame(port, frames::rx(bytes, rx_er));
}

static Address16 ipv6(uint16_t first, uint32_t low) {
  Address16 a{};
  a[0] = uint8_t(first >> 8);
  a[1] = uint8_t(first);
  a[2] = 0x0d;
  a[3] = 0xb8;
  for (int k = 0; k < 4; ++k) a[12 + k] = uint8_t(low >> (24 - 8 * k));
  return a;
}

// ============================================================================
// FCS and hashes
// ============================================================================
static void test_fcs() {
  const char* text = "123456789";
  CHECK_EQ(crc32(reinterpret_cast<const uint8_t*>(text), 9), 0xCBF43926u);
  Bytes frame(60, 0x5A);
  append_fcs(frame);
  CHECK(fcs_good(frame));
  frame[10] ^= 0x80;
  CHECK(!fcs_good(frame));
}

// Figures from the hash generator's key_index and binding_index.
static void test_hash() {
  CHECK_EQ(bucket_index(kEndpoint, 0, endpoint_entry(mapped_ipv4(0xC0000201), 100, 0, 0, 0)), 463);
  CHECK_EQ(bucket_index(kEndpoint, 1, endpoint_entry(mapped_ipv4(0xC0000201), 100, 0, 0, 0)), 1);
  Address16 low5{};
  low5[0] = 0x20; low5[1] = 0x01; low5[2] = 0x0d; low5[3] = 0xb8; low5[15] = 5;
  CHECK_EQ(bucket_index(kEndpoint, 0, endpoint_entry(low5, 0xABCDEF, 0, 0, 0)), 118);
  CHECK_EQ(bucket_index(kEndpoint, 1, endpoint_entry(low5, 0xABCDEF, 0, 0, 0)), 307);
  Address16 one{};
  one[15] = 1;
  CHECK_EQ(bucket_index(kEndpoint, 0, endpoint_entry(one, 0x800000, 0, 0, 0)), 357);
  CHECK_EQ(bucket_index(kEndpoint, 1, endpoint_entry(one, 0x800000, 0, 0, 0)), 73);
  CHECK_EQ(bucket_index(kEndpoint, 1, endpoint_entry(Address16{}, 0, 5, 6, 3)), 0);
  CHECK_EQ(bucket_index(kBind4, 0, bind4_entry(7, 0x020000000005ULL, 0x0A000001, 0)), 351);
  CHECK_EQ(bucket_index(kBind4, 1, bind4_entry(7, 0x020000000005ULL, 0x0A000001, 0)), 70);
  CHECK_EQ(bucket_index(kBind4, 0, bind4_entry(1023, 0x02AB00000164ULL, 0xC0A80164, 0)), 116);
  CHECK_EQ(bucket_index(kBind4, 1, bind4_entry(1023, 0x02AB00000164ULL, 0xC0A80164, 0)), 405);
  CHECK_EQ(bucket_index(kBind4, 0, bind4_entry(0, 0, 0x80000000, 0)), 497);
  CHECK_EQ(bucket_index(kBind4, 1, bind4_entry(0, 0, 0x80000000, 0)), 2);
  Address16 nine{};
  nine[0] = 0x20; nine[1] = 0x01; nine[2] = 0x0d; nine[3] = 0xb8; nine[15] = 9;
  CHECK_EQ(bucket_index(kBind6, 0, bind6_entry(31, 0x02CD00000009ULL, nine, 0)), 145);
  CHECK_EQ(bucket_index(kBind6, 1, bind6_entry(31, 0x02CD00000009ULL, nine, 0)), 473);
  Address16 top{};
  top[0] = 0x80;
  CHECK_EQ(bucket_index(kBind6, 0, bind6_entry(512, 0xFFFFFFFFFFFFULL, top, 0)), 412);
  CHECK_EQ(bucket_index(kBind6, 1, bind6_entry(512, 0xFFFFFFFFFFFFULL, top, 0)), 438);
}

// ============================================================================
// Classification
// ============================================================================
static void test_pass_vxlan() {
  Model m;
  bind_default(m);
  Bytes inner = frames::inner_ipv4(kMac, kAddress, 60);
  Verdict v = send(m, frames::tunnel({}, inner), 1);
  CHECK_EQ(v.reason, kPass);
  CHECK(v.tenant_valid && v.tenant == kTenant && v.endpoint == kEndpointId);
  CHECK_EQ(v.out_port, 4 + kHost);
  CHECK_EQ(v.length, 60);
  auto& out = m.expected(1, 4 + kHost);
  CHECK_EQ(out.size(), 1u);
  Bytes padded = inner;
  append_fcs(padded);
  CHECK(!out.empty() && out.front().bytes == padded && !out.front().tx_error);
  CHECK_EQ(m.tenant_passed_frames(kTenant), 1);
  CHECK_EQ(m.tenant_passed_bytes(kTenant), 60);
  CHECK_EQ(m.port_counter(1, kRxGood), 1);
  CHECK_EQ(m.port_counter(4 + kHost, kTxFrames), 1);
  CHECK(m.log().empty());

  // short inner frame is padded to 60
  Bytes small = frames::inner_ipv4(kMac, kAddress, 34);
  v = send(m, frames::tunnel({}, small), 1);
  CHECK_EQ(v.reason, kPass);
  CHECK(out.size() == 2 && out.back().bytes.size() == 64);
  CHECK_EQ(m.tenant_passed_bytes(kTenant), 94);
}

static void test_geneve_options() {
  for (int family = 0; family < 2; ++family) {
    Model m;
    frames::Outer outer;
    outer.ipv6 = family;
    outer.source6 = ipv6(0x2001, 0x77);
    outer.geneve = true;
    Address16 source = family ? outer.source6 : mapped_ipv4(outer.source4);
    run(m, kInsert, kEndpoint, endpoint_entry(source, kVni, kTenant, kEndpointId, 1));
    run(m, kInsert, kBind4, bind4_entry(kTenant, kMac, kAddress, kEndpointId));
    int passes = 0;
    for (int words = 0; words < 64; ++words) {
      outer.option_words = words;
      passes += send(m, good_frame(outer)).reason == kPass;
    }
    CHECK_EQ(passes, 64);
    CHECK_EQ(m.expected(0, 5).size(), 64u);
  }
}

static void test_endpoint_checks() {
  Model m;
  bind_default(m);
  frames::Outer other;
  other.source4 = 0xC0000299;
  Verdict v = send(m, good_frame(other));
  CHECK_EQ(v.reason, kEndpointMiss);
  CHECK(!v.tenant_valid);
  CHECK_EQ(m.port_drops(0, kEndpointMiss), 1);

  frames::Outer vni;
  vni.vni = kVni + 1;
  CHECK_EQ(send(m, good_frame(vni)).reason, kEndpointMiss);

  // forged inner MAC, forged inner address
  CHECK_EQ(send(m, frames::tunnel({}, frames::inner_ipv4(kMac + 1, kAddress))).reason, kBindingMiss);
  CHECK_EQ(send(m, frames::tunnel({}, frames::inner_ipv4(kMac, kAddress + 1))).reason, kBindingMiss);
  CHECK_EQ(m.tenant_dropped(kTenant), 2);

  // binding owned by another endpoint of the same tenant
  run(m, kInsert, kEndpoint, endpoint_entry(mapped_ipv4(0xC0000233), kVni, kTenant, 22, kHost));
  frames::Outer second;
  second.source4 = 0xC0000233;
  v = send(m, good_frame(second));
  CHECK_EQ(v.reason, kEndpointMismatch);
  CHECK(v.tenant_valid && v.endpoint == 22);
  CHECK_EQ(m.tenant_dropped(kTenant), 3);
  CHECK_EQ(m.port_drops(0, kBindingMiss) + m.port_drops(0, kEndpointMismatch), 0);
}

static void test_inner_types() {
  Model m;
  bind_default(m);

  // VLAN-tagged inner, other type, too short
  Bytes tagged = frames::inner_ipv4(kMac, kAddress);
  tagged.insert(tagged.begin() + 12, {0x81, 0x00, 0x00, 0x05});
  CHECK_EQ(send(m, frames::tunnel({}, tagged)).reason, kInnerType);
  Bytes other = frames::inner_ipv4(kMac, kAddress);
  other[12] = 0x88; other[13] = 0xB5;
  CHECK_EQ(send(m, frames::tunnel({}, other)).reason, kInnerType);
  Bytes short4 = frames::inner_ipv4(kMac, kAddress, 33);
  CHECK_EQ(send(m, frames::tunnel({}, short4)).reason, kInnerType);
  Bytes short6 = frames::inner_ipv6(kMac, ipv6(0x2001, 5), 53);
  CHECK_EQ(send(m, frames::tunnel({}, short6)).reason, kInnerType);
  CHECK_EQ(m.tenant_dropped(kTenant), 4);

  // inner length
  CHECK_EQ(send(m, frames::tunnel({}, frames::inner_ipv4(kMac, kAddress, 1514))).reason, kPass);
  CHECK_EQ(send(m, frames::tunnel({}, frames::inner_ipv4(kMac, kAddress, 1515))).reason, kInnerLength);

  // ARP
  CHECK_EQ(send(m, frames::tunnel({}, frames::inner_arp(kMac, kMac, kAddress))).reason, kPass);
  CHECK_EQ(send(m, frames::tunnel({}, frames::inner_arp(kMac, kMac + 1, kAddress))).reason, kLladdr);
  Bytes arp = frames::inner_arp(kMac, kMac, kAddress);
  arp[19] = 16;
  CHECK_EQ(send(m, frames::tunnel({}, arp)).reason, kInnerType);
  Bytes arp_short = frames::inner_arp(kMac, kMac, kAddress);
  arp_short.resize(41);
  CHECK_EQ(send(m, frames::tunnel({}, arp_short)).reason, kInnerType);
  CHECK_EQ(send(m, frames::tunnel({}, frames::inner_arp(kMac, kMac, kAddress + 1))).reason, kBindingMiss);

  // IPv6 inner
  Address16 address6 = ipv6(0x2001, 0x55);
  run(m, kInsert, kBind6, bind6_entry(kTenant, kMac, address6, kEndpointId));
  CHECK_EQ(send(m, frames::tunnel({}, frames::inner_ipv6(kMac, address6))).reason, kPass);
  CHECK_EQ(send(m, frames::tunnel({}, frames::inner_ipv6(kMac, ipv6(0x2001, 0x56)))).reason, kBindingMiss);

  // unknown endpoint: inner type charged to the port
  frames::Outer stranger;
  stranger.source4 = 0xC0000277;
  CHECK_EQ(send(m, frames::tunnel(stranger, other)).reason, kEndpointMiss);
}

static void test_outer_headers() {
  Model m;
  bind_default(m);
  Bytes frame = good_frame();

  // IPv4 header faults
  auto patched = [&](int at, uint8_t value, bool fix_sum) {
    Bytes b(frame.begin(), frame.end() - 4);
    b[at] = value;
    if (fix_sum) {
      b[24] = b[25] = 0;
      uint16_t sum = frames::ip_checksum(b, 14);
      b[24] = uint8_t(sum >> 8);
      b[25] = uint8_t(sum);
    }
    return frames::plain(b);
  };
  CHECK_EQ(send(m, patched(14, 0x46, true)).reason, kOuterHeader);      // options
  CHECK_EQ(send(m, patched(20, 0x20, true)).reason, kOuterHeader);      // more fragments
  CHECK_EQ(send(m, patched(21, 0x01, true)).reason, kOuterHeader);      // offset
  CHECK_EQ(send(m, patched(25, frame[25] ^ 1, false)).reason, kOuterHeader);   // checksum
  CHECK_EQ(send(m, patched(42, 0x00, false)).reason, kOuterHeader);     // VXLAN I flag
  CHECK_EQ(send(m, patched(42, 0x08 | 0x80, false)).reason, kPass);     // other flags ignored

  // outer tag accepted, a service tag is not IP
  CHECK_EQ(send(m, frames::tagged(frame, 1)).reason, kPass);
  CHECK_EQ(send(m, frames::tagged(frame, 1, 0x88A8)).reason, kNotTunnel);

  // IPv6 sources and extension header
  frames::Outer six;
  six.ipv6 = true;
  six.source6 = mapped_ipv4(kSource);
  CHECK_EQ(send(m, good_frame(six)).reason, kOuterHeader);
  six.source6 = ipv6(0xFF02, 1);
  CHECK_EQ(send(m, good_frame(six)).reason, kOuterHeader);
  six.source6 = ipv6(0x2001, 1);
  CHECK_EQ(send(m, good_frame(six)).reason, kEndpointMiss);
  Bytes ext = good_frame(six);
  ext.resize(ext.size() - 4);
  ext[20] = 60;
  CHECK_EQ(send(m, frames::plain(ext)).reason, kOuterHeader);

  // Geneve faults
  frames::Outer geneve;
  geneve.geneve = true;
  Bytes g(good_frame(geneve));
  g.resize(g.size() - 4);
  Bytes version = g; version[42] |= 0x40;
  CHECK_EQ(send(m, frames::plain(version)).reason, kOuterHeader);
  Bytes control = g; control[43] |= 0x80;
  CHECK_EQ(send(m, frames::plain(control)).reason, kOuterHeader);
  Bytes critical = g; critical[43] |= 0x40;
  CHECK_EQ(send(m, frames::plain(critical)).reason, kOuterHeader);
  Bytes protocol = g; protocol[45] = 0x59;
  CHECK_EQ(send(m, frames::plain(protocol)).reason, kOuterHeader);

  // IP end before a 14-byte inner header: options claim more than the packet
  geneve.option_words = 20;
  Bytes tiny = frames::tunnel(geneve, Bytes(10, 0x11));
  CHECK_EQ(send(m, tiny).reason, kOuterHeader);
  CHECK_EQ(m.port_drops(0, kOuterHeader), 13);
  CHECK_EQ(m.port_drops(0, kNotTunnel), 1);
}

static void test_bypass() {
  Model m;
  bind_default(m);
  Bytes arp = frames::plain([] {
    Bytes b;
    frames::ethernet(b, 0xFFFFFFFFFFFFULL, 0x020000000009ULL, 0x0806);
    b.resize(60, 0x33);
    return b;
  }());
  Bytes udp = good_frame();
  udp.resize(udp.size() - 4);
  udp[36] = 0x00; udp[37] = 53;        // UDP to port 53
  udp = frames::plain(udp);
  Bytes bad_tunnel = good_frame();
  bad_tunnel.resize(bad_tunnel.size() - 4);
  bad_tunnel[42] = 0;
  bad_tunnel = frames::plain(bad_tunnel);

  CHECK_EQ(send(m, arp, 2).reason, kNotTunnel);
  m.write_register(kRegControl, 1u << (4 + 2));
  Verdict v = send(m, arp, 2);
  CHECK(v.reason == kPass && v.bypassed && v.out_port == 6);
  CHECK_EQ(send(m, udp, 2).reason, kPass);
  CHECK_EQ(send(m, bad_tunnel, 2).reason, kOuterHeader);
  Bytes vlan = arp;
  vlan[12] = 0x81;
  CHECK_EQ(send(m, frames::plain(Bytes(vlan.begin(), vlan.end() - 4)), 2).reason, kNotTunnel);
  CHECK_EQ(m.port_counter(2, kBypassed), 2);
  CHECK_EQ(m.expected(2, 6).size(), 2u);
  Bytes stripped(arp.begin(), arp.end() - 4);
  append_fcs(stripped);
  CHECK(m.expected(2, 6).front().bytes == stripped);
  CHECK_EQ(m.log().size(), 3u);

  // bypass on a frame longer than 1,514 bytes, host port down
  Bytes big;
  frames::ethernet(big, 1, 2, 0x0806);
  big.resize(1600, 0);
  v = send(m, frames::plain(big), 2);
  CHECK(v.reason == kPass && v.tx_error);
  m.set_port_up(6, false);
  v = send(m, arp, 2);
  CHECK(v.bypassed && v.reason == kHostDown);
  CHECK_EQ(m.port_counter(2, kBypassDropped), 1);
  CHECK_EQ(m.log().size(), 3u);
}

static void test_length_and_errors() {
  Model m;
  bind_default(m);
  for (int trailer : {1, 1000}) {
    for (int bad : {0, 1}) {
      frames::Outer outer;
      outer.trailer = trailer;
      outer.bad_fcs = bad;
      Verdict v = send(m, good_frame(outer));
      CHECK_EQ(v.reason, bad ? kRxError : kOuterLength);
      CHECK(v.tx_error && v.out_port == 4 + kHost && v.tenant_valid);
    }
  }
  frames::Outer cut;
  cut.cut = 10;
  CHECK_EQ(send(m, good_frame(cut)).reason, kOuterLength);
  CHECK_EQ(m.expected(0, 4 + kHost).size(), 5u);
  CHECK_EQ(m.port_counter(4 + kHost, kTxErrors), 5);
  CHECK_EQ(m.port_counter(0, kRxFcs), 2);
  CHECK_EQ(m.tenant_dropped(kTenant), 5);
  CHECK_EQ(m.tenant_passed_frames(kTenant), 0);

  // cut before the inner source address: endpoint half only, charged to the tenant
  frames::Outer early;
  early.cut = 40;
  Verdict v = send(m, good_frame(early));
  CHECK(v.reason == kOuterLength && v.tenant_valid && v.out_port < 0);
  CHECK_EQ(m.port_drops(0, kOuterLength), 0);
  CHECK_EQ(m.tenant_dropped(kTenant), 6);

  // RX_ER and runt
  v = send(m, good_frame(), 0, 70);
  CHECK(v.reason == kRxError && v.tx_error);
  CHECK_EQ(m.port_counter(0, kRxEr), 1);
  Bytes whole = good_frame();
  Bytes runt(whole.begin(), whole.begin() + 40);
  v = send(m, frames::plain(runt));
  CHECK(v.reason == kRxError && !v.inner_found);
  CHECK_EQ(m.port_counter(0, kRxRunt), 1);
  CHECK_EQ(m.port_drops(0, kRxError), 1);

  // host port down and queue full
  m.set_port_up(4 + kHost, false);
  CHECK_EQ(send(m, good_frame()).reason, kHostDown);
  m.set_port_up(4 + kHost, true);
  m.set_queue_room(kHost, false);
  CHECK_EQ(send(m, good_frame()).reason, kQueueFull);
  m.set_queue_room(kHost, true);
  CHECK_EQ(send(m, good_frame()).reason, kPass);
  CHECK_EQ(m.port_counter(4 + kHost, kLinkDown), 1);

  // flush bit
  m.write_register(kRegControl, 1u << (16 + 4 + kHost));
  CHECK_EQ(send(m, good_frame()).reason, kHostDown);
  CHECK_EQ(m.port_counter(4 + kHost, kLinkDown), 2);
  CHECK_EQ((m.read_register(kRegStatus) >> 8) & 0xFF, 0xFF & ~(1 << (4 + kHost)));
  m.write_register(kRegControl, 0);

  // down input port: nothing is received
  m.set_port_up(3, false);
  CHECK_EQ(send(m, good_frame(), 3).reason, -1);
  CHECK_EQ(m.port_counter(3, kRxGood), 0);
}

// Both equations of the reconciliation, over everything still expected
static void check_reconciled(Model& m) {
  uint64_t frames_in = 0, bytes_in = 0, frames_out = 0, bytes_out = 0;
  for (int tenant : m.touched_tenants()) {
    frames_in += m.tenant_passed_frames(tenant);
    bytes_in += m.tenant_passed_bytes(tenant);
  }
  for (int n = 0; n < 4; ++n) {
    frames_in += m.port_counter(n, kBypassed);
    bytes_in += uint64_t(kBypassBytes) * m.port_counter(n, kBypassed);
  }
  for (int h = 4; h < 8; ++h) {
    frames_out += m.port_counter(h, kTxFrames) + m.port_counter(h, kDiscarded);
    bytes_out += m.port_counter(h, kDiscardedBytes);
    for (int n = 0; n < 4; ++n)
      for (const TxFrame& frame : m.expected(n, h))
        if (!frame.tx_error) bytes_out += uint64_t(frame.length);
  }
  CHECK_EQ(uint32_t(frames_in), uint32_t(frames_out));
  CHECK_EQ(uint32_t(bytes_in), uint32_t(bytes_out));
}

static void test_discards() {
  Model m;
  bind_default(m);
  const int host = 4 + kHost;

  // delivered frames, then a late outer FCS failure: a tenant drop only
  for (int k = 0; k < 3; ++k) CHECK_EQ(send(m, good_frame()).reason, kPass);
  frames::Outer outer;
  outer.bad_fcs = 1;
  Verdict v = send(m, good_frame(outer));
  CHECK(v.reason == kRxError && v.tx_error && v.tenant_valid);
  CHECK_EQ(m.tenant_passed_frames(kTenant), 3);
  CHECK_EQ(m.tenant_dropped(kTenant), 1);
  CHECK_EQ(m.port_counter(host, kTxFrames), 3);
  CHECK_EQ(m.port_counter(host, kTxErrors), 1);
  CHECK_EQ(m.port_counter(host, kDiscarded), 0);
  CHECK(m.expected(0, host).front().counted && m.expected(0, host).front().length == 60);
  CHECK(!m.expected(0, host).back().counted);
  check_reconciled(m);

  // host port lost while sending the first, the second still queued
  m.discard_expected(0, host, 0, true);
  m.discard_expected(0, host, 0, false);
  CHECK_EQ(m.port_counter(host, kTxFrames), 1);
  CHECK_EQ(m.port_counter(host, kTxErrors), 2);
  CHECK_EQ(m.port_counter(host, kDiscarded), 2);
  CHECK_EQ(m.port_counter(host, kDiscardedBytes), 120);
  CHECK_EQ(m.tenant_passed_frames(kTenant), 3);

  // the failed frame discarded before its start: no discard count
  m.discard_expected(0, host, 1, false);
  CHECK_EQ(m.port_counter(host, kTxErrors), 1);
  CHECK_EQ(m.port_counter(host, kDiscarded), 2);
  check_reconciled(m);

  // bypassed frames, one over 1,514 bytes
  Bytes arp;
  frames::ethernet(arp, 0xFFFFFFFFFFFFULL, 0x020000000009ULL, 0x0806);
  arp.resize(60, 0x33);
  Bytes big = arp;
  big.resize(1600, 0x44);
  m.write_register(kRegControl, 1u << (4 + 1));
  CHECK_EQ(send(m, frames::plain(arp), 1).reason, kPass);
  v = send(m, frames::plain(big), 1);
  CHECK(v.reason == kPass && v.bypassed && v.tx_error);
  CHECK_EQ(m.port_counter(5, kBypassed), 0);
  CHECK_EQ(m.port_counter(1, kBypassed), 2);
  CHECK_EQ(m.port_counter(5, kDiscarded), 1);
  CHECK_EQ(m.port_counter(5, kDiscardedBytes), kBypassBytes);
  check_reconciled(m);

  // the long one then lost as well: still one discard
  m.discard_expected(1, 5, 1, false);
  CHECK_EQ(m.port_counter(5, kDiscarded), 1);
  CHECK_EQ(m.port_counter(5, kTxErrors), 0);
  m.discard_expected(1, 5, 0, false);
  CHECK_EQ(m.port_counter(5, kDiscarded), 2);
  CHECK_EQ(m.port_counter(5, kDiscardedBytes), 2 * kBypassBytes);
  check_reconciled(m);

  // registers: host ports only, indexes 14 and 15 zero
  CHECK_EQ(m.read_register(kRegPortCounter + 16 * host + kDiscarded), 2u);
  CHECK_EQ(m.read_register(kRegPortCounter + 16 * host + kDiscardedBytes), 120u);
  CHECK_EQ(m.read_register(kRegPortCounter + 16 * 5 + kDiscardedBytes), uint32_t(2 * kBypassBytes));
  CHECK_EQ(m.read_register(kRegPortCounter + 16 * 1 + kDiscarded), 0u);
  CHECK_EQ(m.read_register(kRegPortCounter + 16 * host + 14), 0u);
  CHECK_EQ(m.read_register(kRegPortCounter + 16 * host + 15), 0u);

  // a soft reset clears them
  m.write_register(kRegControl, 1);
  CHECK_EQ(m.read_register(kRegPortCounter + 16 * host + kDiscarded), 0u);
  CHECK_EQ(m.read_register(kRegPortCounter + 16 * 5 + kDiscardedBytes), 0u);
}

static void test_return_path() {
  Model m;
  Bytes frame = frames::plain(Bytes(80, 0x42));
  m.host_frame(5, frames::rx(frame));
  m.host_frame(5, frames::rx(frame, 7));
  auto& out = m.expected(5, 1);
  CHECK(out.size() == 2 && out[0].bytes == frame && !out[0].tx_error && out[1].tx_error);
  CHECK_EQ(m.port_counter(1, kTxFrames), 1);
  CHECK_EQ(m.port_counter(1, kTxErrors), 1);
  m.set_port_up(1, false);
  m.host_frame(5, frames::rx(frame));
  CHECK_EQ(m.port_counter(5, kReturnDropped), 1);
  CHECK_EQ(m.port_counter(5, kRxGood), 2);
}

// ============================================================================
// Outer VLAN tag
// ============================================================================
// log word, or a marker that no check expects when the entry is missing
static uint32_t log_word(Model& m, size_t entry, int word) {
  return entry < m.log().size() ? m.log()[entry][size_t(word)] : 0xDEADDEADu;
}

// ============================================================================
// Fields that end in the FCS
// ============================================================================
static void test_fcs_fields() {
  // A 52-byte runt whose VNI ends with the first FCS byte is no tunnel frame,
  // even when that byte completes a VNI of the endpoint table.
  Model m;
  frames::Outer outer;
  outer.vni = 0x123400;
  outer.cut = 50 + 60 - 48;
  Bytes runt = frames::tunnel(outer, frames::inner_ipv4(kMac, kAddress, 60));
  uint32_t vni = 0x123400 | runt[48];
  run(m, kInsert, kEndpoint, endpoint_entry(mapped_ipv4(outer.source4), vni, kTenant, kEndpointId,
                                            kHost));
  Verdict v = send(m, runt);
  CHECK(runt.size() == 52 && v.reason == kRxError && !v.tenant_valid && !v.inner_found);
  CHECK_EQ(m.port_drops(0, kRxError), 1u);
  CHECK_EQ(m.tenant_dropped(kTenant), 0u);
  CHECK_EQ(m.log().size(), 1u);
  CHECK_EQ(log_word(m, 0, 0) & (1u << 18 | 1u << 29 | 1u << 30), 0u);
  CHECK_EQ(log_word(m, 0, 1) & 1u << 24, 0u);
  CHECK_EQ(log_word(m, 0, 6), 52u);
  CHECK_EQ(log_word(m, 0, 28), uint32_t(runt[48] | runt[49] << 8 | runt[50] << 16) |
                                   uint32_t(runt[51]) << 24);

  // IPv6 tunnel frames with a good FCS that end inside the VNI, tagged or not
  for (int geneve = 0; geneve < 2; ++geneve)
    for (int n = 70; n <= 73; ++n) {
      frames::Outer six;
      six.ipv6 = true;
      six.source6 = ipv6(0x2001, 0x77);
      six.geneve = geneve;
      six.cut = 70 + 60 - (n - 4);
      Bytes frame = frames::tunnel(six, frames::inner_ipv4(kMac, kAddress, 60));
      for (const Bytes& sent : {frame, frames::tagged(frame, 0x123)}) {
        m.log().clear();
        v = send(m, sent, 1);
        CHECK_EQ(v.reason, n < 73 ? kOuterHeader : kOuterLength);
        CHECK_EQ(v.inner_found, n == 73);
        CHECK_EQ(log_word(m, 0, 0) >> 30 & 1, uint32_t(n == 73));
        CHECK_EQ(log_word(m, 0, 1) >> 24 & 1, uint32_t(n == 73));
        CHECK_EQ(log_word(m, 0, 6), n < 73 ? uint32_t(sent.size()) : 60u);
      }
    }
}

static void test_outer_tag() {
  Model m;
  bind_default(m);
  Address16 source6 = ipv6(0x2001, 0x61);
  run(m, kInsert, kEndpoint, endpoint_entry(source6, kVni, kTenant, kEndpointId + 1, kHost));
  run(m, kInsert, kBind4, bind4_entry(kTenant, kMac + 2, kAddress + 2, kEndpointId + 1));

  // TCI 0, a VID and all ones, over both families, VXLAN and Geneve
  frames::Outer geneve6;
  geneve6.ipv6 = true;
  geneve6.source6 = source6;
  geneve6.geneve = true;
  geneve6.option_words = 63;
  Bytes inner6 = frames::inner_ipv4(kMac + 2, kAddress + 2);
  int sent = 0;
  for (int tci : {0x0000, 0x0064, 0xFFFF}) {
    Verdict v = send(m, frames::tagged(good_frame(), tci), 1);
    CHECK(v.reason == kPass && v.out_port == 4 + kHost && v.length == 60);
    v = send(m, frames::tagged(frames::tunnel(geneve6, inner6), tci), 2);
    CHECK(v.reason == kPass && v.endpoint == kEndpointId + 1 && v.length == 60);
    sent += 2;
  }
  Bytes padded = frames::inner_ipv4(kMac, kAddress);
  append_fcs(padded);
  CHECK(!m.expected(1, 4 + kHost).empty() && m.expected(1, 4 + kHost).back().bytes == padded);
  CHECK_EQ(m.tenant_passed_frames(kTenant), sent);
  CHECK_EQ(m.tenant_passed_bytes(kTenant), 60 * sent);
  CHECK(m.log().empty());

  // the length check counts the tag: N = E + 8
  frames::Outer trailer;
  trailer.trailer = 4;
  CHECK_EQ(send(m, good_frame(trailer)).reason, kOuterLength);
  trailer.trailer = 1;
  Verdict v = send(m, frames::tagged(good_frame(trailer), 0x0064));
  CHECK(v.reason == kOuterLength && v.tx_error && v.tenant_valid);
  frames::Outer cut;
  cut.cut = 1;
  CHECK_EQ(send(m, frames::tagged(good_frame(cut), 0x0064)).reason, kOuterLength);

  // longest legal tagged frame, and one inner byte more
  frames::Outer longest = geneve6;
  Bytes full = frames::tagged(frames::tunnel(longest, frames::inner_ipv4(kMac + 2, kAddress + 2, 1514)), 5);
  CHECK_EQ(full.size(), 1844u);
  CHECK_EQ(send(m, full).reason, kPass);
  Bytes over = frames::tagged(frames::tunnel(longest, frames::inner_ipv4(kMac + 2, kAddress + 2, 1515)), 5);
  CHECK_EQ(send(m, over).reason, kInnerLength);

  // a tag in the inner frame is an unsupported type, charged to the tenant
  Bytes inner_tag = frames::tagged(frames::plain(frames::inner_ipv4(kMac, kAddress, 64)), 5);
  inner_tag.resize(inner_tag.size() - 4);
  uint64_t dropped = m.tenant_dropped(kTenant);
  v = send(m, frames::tunnel({}, inner_tag));
  CHECK(v.reason == kInnerType && v.tenant_valid);
  CHECK_EQ(m.tenant_dropped(kTenant), dropped + 1);

  // log of a tagged tunnel drop: VID and flag, inner bytes, L
  m.log().clear();
  Bytes stranger = frames::inner_ipv4(kMac + 9, kAddress, 100);
  send(m, frames::tagged(frames::tunnel({}, stranger), 0xE123), 3);
  CHECK_EQ(m.log().size(), 1u);
  CHECK_EQ(log_word(m, 0, 0) >> 4 & 15, kBindingMiss);
  CHECK_EQ(log_word(m, 0, 6), 100u);
  CHECK_EQ(log_word(m, 0, 9), 0x123u | 1u << 16);
  CHECK_EQ(log_word(m, 0, 16), uint32_t(stranger[0] | stranger[1] << 8 | stranger[2] << 16 |
                                        uint32_t(stranger[3]) << 24));
  for (int word = 10; word < 16; ++word) CHECK_EQ(log_word(m, 0, word), 0u);

  // other TPIDs and a second tag are NOT_TUNNEL, bypass or not
  Bytes arp;
  frames::ethernet(arp, 0xFFFFFFFFFFFFULL, 0x020000000009ULL, 0x0806);
  arp.resize(60, 0x33);
  arp = frames::plain(arp);
  Bytes udp = good_frame();
  udp.resize(udp.size() - 4);
  udp[36] = 0x00; udp[37] = 53;
  udp = frames::plain(udp);
  for (int bypass : {0, 1}) {
    m.write_register(kRegControl, uint32_t(bypass) << 4);
    m.log().clear();
    CHECK_EQ(send(m, frames::tagged(arp, 7, 0x88A8)).reason, kNotTunnel);
    CHECK_EQ(send(m, frames::tagged(udp, 7, 0x9100)).reason, kNotTunnel);
    CHECK_EQ(send(m, frames::tagged(frames::tagged(arp, 8), 9)).reason, kNotTunnel);
    CHECK_EQ(send(m, frames::tagged(frames::tagged(good_frame(), 8), 9)).reason, kNotTunnel);
    CHECK_EQ(m.log().size(), 4u);
    CHECK_EQ(log_word(m, 0, 9) | log_word(m, 1, 9), 0u);
    CHECK_EQ(log_word(m, 2, 9), 9u | 1u << 16);
    CHECK_EQ(log_word(m, 2, 6), 72u);
    CHECK_EQ(log_word(m, 2, 16), 0xFFFFFFFFu);
    CHECK_EQ(log_word(m, 2, 19), 0x09000081u);

    // tagged ARP and tagged non-tunnel IP follow the bypass bit and keep the tag
    Verdict a = send(m, frames::tagged(arp, 0x0FFF));
    Verdict b = send(m, frames::tagged(udp, 0x2001));
    CHECK_EQ(a.reason, bypass ? kPass : kNotTunnel);
    CHECK_EQ(b.reason, bypass ? kPass : kNotTunnel);
    CHECK(a.bypassed == bool(bypass) && b.bypassed == bool(bypass));
    if (bypass) {
      Bytes kept = frames::tagged(arp, 0x0FFF);
      kept.resize(kept.size() - 4);
      append_fcs(kept);
      CHECK(m.expected(0, 4).size() >= 2 && m.expected(0, 4)[m.expected(0, 4).size() - 2].bytes == kept);
    } else {
      CHECK_EQ(log_word(m, m.log().size() - 1, 9), 0x001u | 1u << 16);
      CHECK_EQ(log_word(m, m.log().size() - 1, 6), uint32_t(udp.size() + 4));
    }
  }
  CHECK_EQ(m.port_counter(0, kBypassed), 2);
  m.write_register(kRegControl, 0);

  // Frames that end inside the tag or within four bytes after it are runts,
  // and their tag counts only when it ends before the FCS.
  m.log().clear();
  Bytes head = frames::tagged(good_frame(), 0x0ABC);
  for (int length : {14, 15, 16, 19, 20}) {
    v = send(m, Bytes(head.begin(), head.begin() + length));
    CHECK(v.reason == kRxError && !v.inner_found);
  }
  CHECK_EQ(m.log().size(), 5u);
  CHECK_EQ(log_word(m, 0, 9) | log_word(m, 1, 9) | log_word(m, 2, 9) | log_word(m, 3, 9), 0u);
  CHECK_EQ(log_word(m, 4, 9), 0xABCu | 1u << 16);
  CHECK_EQ(log_word(m, 4, 6), 20u);
  CHECK_EQ(log_word(m, 4, 19), 0xBC0A0081u);
}

// ============================================================================
// Drop log and registers
// ============================================================================
static void test_log_layout() {
  Model m;
  bind_default(m);
  Bytes inner = frames::inner_ipv4(kMac + 1, kAddress, 100);
  send(m, frames::tunnel({}, inner), 3);
  CHECK_EQ(m.log().size(), 1u);
  const LogEntry& e = m.log().front();
  CHECK_EQ(e[0], 3u | kBindingMiss << 4 | kTenant << 8 | 1u << 18 | uint32_t(kEndpointId) << 19 |
                     1u << 29 | 1u << 30);
  CHECK_EQ(e[1], kVni | 1u << 24 | 1u << 25);
  CHECK_EQ(e[2], kSource);
  CHECK_EQ(e[3], 0xFFFFu);
  CHECK_EQ(e[4], 0u);
  CHECK_EQ(e[5], 0u);
  CHECK_EQ(e[6], 100u);
  CHECK_EQ(e[7] | e[8] | e[9] | e[15], 0u);
  CHECK_EQ(e[16], uint32_t(inner[0] | inner[1] << 8 | inner[2] << 16 | uint32_t(inner[3]) << 24));
  CHECK_EQ(e[31] >> 24, inner[63]);
  CHECK_EQ(m.read_register(kRegLogEntry0 + 6), 100u);
  CHECK_EQ(m.read_register(kRegLogStatus), 1u);

  // non-tunnel frame: received bytes with FCS, zero beyond N
  Bytes arp;
  frames::ethernet(arp, 1, 2, 0x0806);
  arp.resize(60, 0x77);
  arp = frames::plain(arp);
  send(m, arp, 1);
  const LogEntry& f = m.log().back();
  CHECK_EQ(f[0], 1u | kNotTunnel << 4);
  CHECK_EQ(f[1], 0u);
  CHECK_EQ(f[6], 64u);
  CHECK_EQ(f[31], uint32_t(arp[60] | arp[61] << 8 | arp[62] << 16 | uint32_t(arp[63]) << 24));
  Bytes runt(arp.begin(), arp.begin() + 44);
  send(m, runt, 1);
  const LogEntry& g = m.log().back();
  CHECK_EQ(g[0], 1u | kRxError << 4);
  CHECK_EQ(g[6], 44u);
  CHECK_EQ(g[26], 0x77777777u);
  CHECK_EQ(g[27], 0u);

  m.write_register(kRegLogPop, 0);
  CHECK_EQ(m.log().size(), 2u);
  CHECK_EQ(m.read_register(kRegLogEntry0) & 0xF0, kNotTunnel << 4);
}

static void test_registers() {
  Model m;
  bind_default(m);
  send(m, good_frame());
  CHECK_EQ(m.read_register(kRegId), 0x56540001u);
  CHECK_EQ(m.read_register(kRegTenant + 8 * kTenant), 1u);
  CHECK_EQ(m.read_register(kRegTenant + 8 * kTenant + 2), 60u);
  CHECK_EQ(m.read_register(kRegPortCounter + kRxGood), 1u);
  CHECK_EQ(m.read_register(kRegStatus) & 0xFF05, 0xFF05u);

  // command through registers
  EntryWords entry = bind4_entry(kTenant, kMac, kAddress, 0);
  for (int k = 0; k < 7; ++k) m.write_register(kRegCmdData0 + k, entry[k]);
  m.write_register(kRegCmdOp, kFind | kBind4 << 4 | 0x1234u << 16);
  CHECK_EQ(m.read_register(kRegResult0 + 2 * 0) & 0xFFFF, 0x0001u);
  int pops = 0;
  while (m.read_register(kRegStatus) & 4) {
    m.write_register(kRegResultPop, 0);
    ++pops;
  }
  CHECK_EQ(pops, 3);

  // soft reset clears tables and counters, keeps the bypass bits
  m.write_register(kRegControl, 0x11);
  CHECK_EQ(m.read_register(kRegControl), 0x10u);
  CHECK_EQ(m.read_register(kRegTenant + 8 * kTenant), 0u);
  CHECK_EQ(send(m, good_frame()).reason, kEndpointMiss);
}

// ============================================================================
// Table commands
// ============================================================================
static uint32_t g_key_counter = 1;

// Endpoint key with a chosen bucket in one bank.
static EntryWords endpoint_key(int bank, int row, int tenant = 1) {
  for (;;) {
    EntryWords e = endpoint_entry(mapped_ipv4(0x0A000000 + g_key_counter++), 9, tenant, 1, 0);
    if (bucket_index(kEndpoint, bank, e) == row) return e;
  }
}

static Result insert(Model& m, const EntryWords& e) { return run(m, kInsert, kEndpoint, e); }

static uint32_t where(Model& m, const EntryWords& e) {
  return uint32_t(m.locate(kEndpoint, e)) & ~(1u << 15);
}

static uint32_t at(int bank, int row, int slot) { return location_word(slot, row, bank, false); }

static std::vector<EntryWords> occupants(Model& m, int bank, int row);

// Fills an endpoint bucket; a bank 1 entry needs its bank 0 bucket full first.
static void make_full(Model& m, int bank, int row, int depth = 0) {
  for (int tries = 0; tries < 4 && depth < 3 && occupants(m, bank, row).size() < 2; ++tries) {
    EntryWords e = endpoint_key(bank, row);
    if (bank == 1) make_full(m, 0, bucket_index(kEndpoint, 0, e), depth + 1);
    insert(m, e);
  }
}

static std::vector<EntryWords> occupants(Model& m, int bank, int row) {
  std::vector<EntryWords> out;
  for (int s = 0; s < 2; ++s) {
    Result r = m.command({at(bank, row, s)}, kReadSlot | kEndpoint << 4);
    // raw words back to entry bits
    uint64_t raw[4] = {};
    for (int k = 0; k < 7; ++k) raw[k / 2] |= uint64_t(r[2 + k]) << (32 * (k % 2));
    EntryWords e{};
    for (int w = 0; w < 5; ++w)
      for (int i = 0; i < 35; ++i) {
        int from = 36 * w + i, to = 35 * w + i;
        if ((raw[from / 64] >> (from % 64)) & 1) e[to / 32] |= 1u << (to % 32);
      }
    if ((e[5] >> (174 - 160)) & 1) out.push_back(e);
  }
  return out;
}

static bool full(Model& m, int bank, int row) { return occupants(m, bank, row).size() == 2; }

static void test_insert_order() {
  Model m;
  EntryWords k = endpoint_key(0, 40);
  int a = 40, b = bucket_index(kEndpoint, 1, k);

  // free slots: bank 0 first, then bank 1
  EntryWords a1 = endpoint_key(0, a), a2 = endpoint_key(0, a), a3 = endpoint_key(0, a);
  CHECK_EQ(insert(m, a1)[1], at(0, a, 0) | 1u << 15);
  CHECK_EQ(insert(m, a2)[1], at(0, a, 1) | 1u << 15);
  Result third = insert(m, a3);
  CHECK_EQ(third[1], at(1, bucket_index(kEndpoint, 1, a3), 0) | 1u << 15);
  CHECK_EQ(status_of(third), kOk);

  // replacement in place
  EntryWords changed = a2;
  changed[5] ^= 1u << (162 - 160);
  Result replaced = insert(m, changed);
  CHECK_EQ(status_of(replaced), kReplaced);
  CHECK_EQ(replaced[1], at(0, a, 1) | 1u << 15);
  Result found = run(m, kFind, kEndpoint, a2);
  CHECK_EQ(found[7], (changed[5] | 1u << (174 - 160)));

  // one move: bank 1 bucket b full, first occupant of a moves to its bank 1 bucket
  run(m, kDelete, kEndpoint, a3);
  make_full(m, 1, b);
  CHECK(full(m, 0, a) && full(m, 1, b));
  int a1_alt = bucket_index(kEndpoint, 1, a1);
  CHECK(!full(m, 1, a1_alt));
  int free_before = int(occupants(m, 1, a1_alt).size());
  Result moved = insert(m, k);
  CHECK_EQ(status_of(moved), kOk);
  CHECK_EQ(moved[1], at(0, a, 0) | 1u << 15 | 1u << 16);
  CHECK_EQ(where(m, a1), at(1, a1_alt, free_before));
  CHECK_EQ(where(m, k), at(0, a, 0));
}

struct TwoMoves {
  EntryWords k, a1;
  std::vector<EntryWords> x;
  int a = 0, a1_alt = 0, x_home = 0;
};

// Both bank 1 alternates of bucket a full, with room behind the first one.
static bool setup_two_moves(Model& m, TwoMoves& t, int a) {
  t.a = a;
  t.k = endpoint_key(0, a);
  int b = bucket_index(kEndpoint, 1, t.k);
  t.a1 = endpoint_key(0, a);
  EntryWords a2 = endpoint_key(0, a);
  insert(m, t.a1);
  insert(m, a2);
  make_full(m, 1, b);
  for (auto& c : occupants(m, 1, b)) make_full(m, 0, bucket_index(kEndpoint, 0, c));
  t.a1_alt = bucket_index(kEndpoint, 1, t.a1);
  int a2_alt = bucket_index(kEndpoint, 1, a2);
  make_full(m, 1, t.a1_alt);
  make_full(m, 1, a2_alt);
  t.x = occupants(m, 1, t.a1_alt);
  CHECK_EQ(t.x.size(), 2u);
  if (t.x.size() != 2) return false;
  t.x_home = bucket_index(kEndpoint, 0, t.x[0]);
  auto blockers = occupants(m, 0, t.x_home);
  CHECK_EQ(blockers.size(), 2u);
  if (blockers.size() != 2) return false;
  run(m, kDelete, kEndpoint, blockers[1]);
  CHECK(!full(m, 0, t.x_home));
  for (auto& c : occupants(m, 1, b)) CHECK(full(m, 0, bucket_index(kEndpoint, 0, c)));
  CHECK(full(m, 1, a2_alt));
  return true;
}

static void test_two_moves() {
  Model m;
  TwoMoves t;
  if (!setup_two_moves(m, t, 77)) return;
  Result r = insert(m, t.k);
  CHECK_EQ(status_of(r), kOk);
  CHECK_EQ(r[1], at(0, t.a, 0) | 1u << 15 | 2u << 16);
  CHECK_EQ(where(m, t.k), at(0, t.a, 0));
  CHECK_EQ(where(m, t.a1), at(1, t.a1_alt, 0));
  CHECK_EQ(where(m, t.x[0]), at(0, t.x_home, 1));
}

// A bad slot on the search path is cleared and reported, never copied, and
// its room ends the search one move earlier.
static void test_parity_on_path() {
  Model m;
  TwoMoves t;
  if (!setup_two_moves(m, t, 91)) return;
  m.command({at(1, t.a1_alt, 1) | 3u << 16}, kInject | kEndpoint << 4);
  uint32_t count = m.parity_count();
  Result r = insert(m, t.k);
  CHECK_EQ(status_of(r), kOk);
  CHECK_EQ(r[1], at(0, t.a, 0) | 1u << 15 | 1u << 16);
  CHECK_EQ(m.parity_count(), count + 1);
  CHECK_EQ(m.parity_info(), uint32_t(kEndpoint | 1 << 2 | t.a1_alt << 3 | 1 << 12));
  CHECK_EQ(where(m, t.a1), at(1, t.a1_alt, 1));
  CHECK_EQ(m.locate(kEndpoint, t.x[1]), -1);
  CHECK_EQ(where(m, t.x[0]), at(1, t.a1_alt, 0));
}

// Blocks every path of length two or less for an endpoint key.
static void block_paths(Model& m, const EntryWords& k) {
  int a = bucket_index(kEndpoint, 0, k), b = bucket_index(kEndpoint, 1, k);
  make_full(m, 0, a);
  make_full(m, 1, b);
  for (int round = 0; round < 2; ++round) {
    for (auto& o : occupants(m, 0, a)) make_full(m, 1, bucket_index(kEndpoint, 1, o));
    for (auto& o : occupants(m, 1, b)) make_full(m, 0, bucket_index(kEndpoint, 0, o));
    for (auto& o : occupants(m, 0, a))
      for (auto& p : occupants(m, 1, bucket_index(kEndpoint, 1, o)))
        make_full(m, 0, bucket_index(kEndpoint, 0, p));
    for (auto& o : occupants(m, 1, b))
      for (auto& p : occupants(m, 0, bucket_index(kEndpoint, 0, o)))
        make_full(m, 1, bucket_index(kEndpoint, 1, p));
  }
}

static void test_stash_and_full() {
  Model m;
  std::vector<EntryWords> keys;
  for (int i = 0; i < 5; ++i) keys.push_back(endpoint_key(0, 100 + 30 * i));
  for (auto& k : keys) block_paths(m, k);
  for (int i = 0; i < 4; ++i) {
    Result r = insert(m, keys[i]);
    CHECK_EQ(status_of(r), kStashed);
    CHECK_EQ(r[1], location_word(i, 0, 0, true) | 1u << 15);
  }
  CHECK_EQ(m.stash_used(kEndpoint), 4);
  Result full_result = insert(m, keys[4]);
  CHECK_EQ(status_of(full_result), kFull);
  CHECK_EQ(full_result[1], 0u);
  CHECK_EQ(m.locate(kEndpoint, keys[4]), -1);

  // stash entry replaced in place, found, then lookups hit it
  EntryWords changed = keys[1];
  changed[5] ^= 1u << (172 - 160);
  CHECK_EQ(status_of(insert(m, changed)), kReplaced);
  Result found = run(m, kFind, kEndpoint, keys[1]);
  CHECK_EQ(found[1], location_word(1, 0, 0, true) | 1u << 15);

  // a delete in bank 1 of key 2 moves it out of the stash
  int b2 = bucket_index(kEndpoint, 1, keys[2]);
  auto victims = occupants(m, 1, b2);
  CHECK_EQ(victims.size(), 2u);
  if (victims.empty()) return;
  CHECK_EQ(status_of(run(m, kDelete, kEndpoint, victims[0])), kOk);
  CHECK_EQ(where(m, keys[2]), at(1, b2, 0));
  CHECK_EQ(m.stash_used(kEndpoint), 3);

  // now there is stash room again
  CHECK_EQ(status_of(insert(m, keys[4])), kStashed);
  CHECK_EQ(where(m, keys[4]), location_word(2, 0, 0, true));

  // delete of a stash entry and of an absent key
  CHECK_EQ(status_of(run(m, kDelete, kEndpoint, keys[0])), kOk);
  CHECK_EQ(status_of(run(m, kDelete, kEndpoint, keys[0])), kNotFound);
  CHECK_EQ(m.stash_used(kEndpoint), 3);

  // CLEAR_SLOT of a bad slot makes room for a stash entry
  int a3 = bucket_index(kEndpoint, 0, keys[3]);
  CHECK(m.locate(kEndpoint, keys[3]) >= 0 && (m.locate(kEndpoint, keys[3]) & (1 << 14)));
  m.command({at(0, a3, 1)}, kInject | kEndpoint << 4);
  CHECK_EQ(status_of(m.command({at(0, a3, 1)}, kClearSlot | kEndpoint << 4)), kOk);
  CHECK_EQ(where(m, keys[3]), at(0, a3, 1));
  CHECK_EQ(m.stash_used(kEndpoint), 2);

  // CLEAR empties the table
  CHECK_EQ(status_of(run(m, kClear, kEndpoint, {})), kOk);
  CHECK_EQ(m.stash_used(kEndpoint), 0);
  CHECK_EQ(m.locate(kEndpoint, keys[2]), -1);
}

static void test_bad_commands() {
  Model m;
  CHECK_EQ(status_of(m.command({}, 0)), kBadCommand);
  CHECK_EQ(status_of(m.command({}, 8)), kBadCommand);
  CHECK_EQ(status_of(m.command({}, kFind | 3 << 4)), kBadCommand);
  CHECK_EQ(status_of(m.command({at(0, 1, 2)}, kReadSlot | kEndpoint << 4)), kBadCommand);
  CHECK_EQ(status_of(m.command({at(0, 1, 9)}, kReadSlot | kBind4 << 4)), kOk);
  CHECK_EQ(status_of(m.command({at(0, 1, 10)}, kReadSlot | kBind4 << 4)), kBadCommand);
  CHECK_EQ(status_of(m.command({location_word(0, 0, 0, true)}, kClearSlot | kBind4 << 4)), kBadCommand);
  CHECK_EQ(status_of(m.command({at(0, 1, 0) | 5u << 16}, kInject | kEndpoint << 4)), kBadCommand);
  CHECK_EQ(status_of(m.command({at(0, 1, 0) | 4u << 16}, kInject | kEndpoint << 4)), kOk);
  Result r = m.command({}, kFind | kBind6 << 4 | 0xBEEFu << 16);
  CHECK_EQ(r[0], 0xBEEFu | kNotFound << 16 | kFind << 20 | kBind6 << 24);
}

// ============================================================================
// Parity
// ============================================================================
static void test_parity() {
  Model m;
  bind_default(m);
  EntryWords ep = endpoint_entry(mapped_ipv4(kSource), kVni, kTenant, kEndpointId, kHost);
  int row = bucket_index(kEndpoint, 1, ep);

  // error in the empty slot of a bucket the frame reads
  uint32_t slot1 = location_word(1, row, 1, false);
  CHECK_EQ(status_of(m.command({slot1 | 2u << 16}, kInject | kEndpoint << 4)), kOk);
  Verdict v = send(m, good_frame());
  CHECK(v.reason == kParity && !v.tenant_valid);
  CHECK_EQ(m.port_drops(0, kParity), 1);
  CHECK_EQ(m.parity_info(), uint32_t(kEndpoint | 1 << 2 | row << 3));
  CHECK_EQ(m.parity_count(), 1u);
  Result raw = m.command({slot1}, kReadSlot | kEndpoint << 4);
  CHECK_EQ(status_of(raw), kParityBad);
  CHECK_EQ((raw[2 + 3] >> 11) & 1, 1u);   // parity bit of word 2 at vector bit 107

  // repair, then a second clear finds nothing
  CHECK_EQ(status_of(m.command({slot1}, kClearSlot | kEndpoint << 4)), kOk);
  CHECK_EQ(status_of(m.command({slot1}, kClearSlot | kEndpoint << 4)), kNotCleared);
  CHECK_EQ(send(m, good_frame()).reason, kPass);

  // double inversion restores parity
  m.command({slot1 | 1u << 16}, kInject | kEndpoint << 4);
  m.command({slot1 | 1u << 16}, kInject | kEndpoint << 4);
  CHECK_EQ(send(m, good_frame()).reason, kPass);

  // binding bucket: tenant known
  EntryWords bind = bind4_entry(kTenant, kMac, kAddress, kEndpointId);
  int brow = bucket_index(kBind4, 0, bind);
  uint32_t bslot = location_word(9, brow, 0, false);
  m.command({bslot}, kInject | kBind4 << 4);
  v = send(m, good_frame());
  CHECK(v.reason == kParity && v.tenant_valid);
  CHECK_EQ(m.tenant_dropped(kTenant), 1);
  CHECK_EQ(m.parity_info(), uint32_t(kBind4 | brow << 3));

  // an INSERT reading the bucket clears the bad slot and reports it
  EntryWords other = bind4_entry(kTenant, kMac + 0x100, kAddress + 0x100, kEndpointId);
  for (uint32_t i = 1; bucket_index(kBind4, 0, other) != brow; ++i)
    other = bind4_entry(kTenant, kMac + i, kAddress + i, kEndpointId);
  uint32_t count = m.parity_count();
  Result r = m.command(other, kInsert | kBind4 << 4);
  CHECK_EQ(status_of(r), kOk);
  CHECK_EQ(m.parity_count(), count + 1);
  CHECK_EQ(m.parity_info(), uint32_t(kBind4 | brow << 3 | 1 << 12));
  CHECK_EQ(status_of(m.command({bslot}, kReadSlot | kBind4 << 4)), kOk);
  CHECK_EQ(send(m, good_frame()).reason, kPass);

  // a corrupted slot holding the key: FIND clears it and misses
  {
    int32_t loc = m.locate(kBind4, bind);
    m.command({uint32_t(loc)}, kInject | kBind4 << 4);
    CHECK_EQ(send(m, good_frame()).reason, kParity);
    CHECK_EQ(status_of(m.command(bind, kFind | kBind4 << 4)), kNotFound);
    CHECK_EQ(send(m, good_frame()).reason, kBindingMiss);
  }
}

// ============================================================================
// Capacity
// ============================================================================
static void test_capacity() {
  Model m;
  int failed = 0;
  int moves[3] = {0, 0, 0};
  for (int i = 0; i < 1024; ++i) {
    Result r = m.command(endpoint_entry(mapped_ipv4(0x0A400000 + i), 5000 + i / 32, i / 32, i, i % 4),
                         kInsert | kEndpoint << 4);
    failed += status_of(r) != kOk && status_of(r) != kStashed;
    moves[0] += (r[1] >> 16) & 0xFF;
  }
  CHECK_EQ(failed, 0);
  for (int t = 0; t < 32; ++t)
    for (int i = 0; i < 256; ++i) {
      uint32_t address = 0x0A000000 | t << 16 | i;
      Result r = m.command(bind4_entry(t, 0x025400000000ULL | t << 8 | i, address, t),
                           kInsert | kBind4 << 4);
      failed += status_of(r) != kOk && status_of(r) != kStashed;
      moves[1] += (r[1] >> 16) & 0xFF;
    }
  CHECK_EQ(failed, 0);
  for (int i = 0; i < 1024; ++i) {
    Address16 address = ipv6(0x2001, uint32_t(i));
    Result r = m.command(bind6_entry(i / 32, 0x026600000000ULL | i, address, i / 32),
                         kInsert | kBind6 << 4);
    failed += status_of(r) != kOk && status_of(r) != kStashed;
    moves[2] += (r[1] >> 16) & 0xFF;
  }
  CHECK_EQ(failed, 0);
  std::printf("capacity: stash use endpoint %d, IPv4 %d, IPv6 %d; moves %d, %d, %d\n",
              m.stash_used(kEndpoint), m.stash_used(kBind4), m.stash_used(kBind6), moves[0], moves[1],
              moves[2]);

  // every key still found where the model says
  int missing = 0;
  for (int t = 0; t < 32; ++t)
    for (int i = 0; i < 256; ++i)
      missing += m.locate(kBind4, bind4_entry(t, 0x025400000000ULL | t << 8 | i,
                                              0x0A000000 | t << 16 | i, 0)) < 0;
  CHECK_EQ(missing, 0);
}

// ============================================================================
// Dense address plans
// ============================================================================
// splitmix64, as in the lookup smoke test, so that both draw the same bases
struct Draw {
  uint64_t state;
  uint64_t next() {
    uint64_t z = state += 0x9E3779B97F4A7C15ULL;
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ULL;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBULL;
    return z ^ (z >> 31);
  }
};

enum DensePlan { kEndpointVni, kEndpointSources, kBind6Run, kBind4Run, kBind4Tenants };

struct DenseBase {
  uint64_t word[4];
};

struct DensePlanInfo {
  const char* name;
  int table;
  int entries;
  uint64_t seed;
};

static const DensePlanInfo kDensePlans[] = {
    {"endpoint_vni", kEndpoint, 1024, 0xD0E11},
    {"endpoint_sources", kEndpoint, 1024, 0xD0E12},
    {"bind6_run", kBind6, 1024, 0xD0E13},
    {"bind4_run", kBind4, 8192, 0xD0E14},
    {"bind4_tenants", kBind4, 8192, 0xD0E15},
};

// Base 0 of the VNI plan is the tunnel endpoint 10.168.198.184 with VNIs
// from 0xB8C000, whose INSERT 567 returned FULL in release 1.4.
static std::vector<DenseBase> dense_bases(int plan, int count) {
  Draw draw{kDensePlans[plan].seed};
  std::vector<DenseBase> bases;
  for (int b = 0; b < count; ++b) {
    DenseBase base;
    for (auto& word : base.word) word = draw.next();
    if (plan == kEndpointVni && b == 0) {
      base.word[0] = 0x0AA8C6B8;
      base.word[1] = 0xB8C000;
    }
    bases.push_back(base);
  }
  return bases;
}

static EntryWords dense_entry(int plan, const DenseBase& base, int i) {
  const uint64_t* w = base.word;
  switch (plan) {
    case kEndpointVni:
      return endpoint_entry(mapped_ipv4(uint32_t(w[0])), uint32_t(w[1] % (0x1000000 - 1024)) + i, i,
                            i, i % 4);
    case kEndpointSources:
      return endpoint_entry(mapped_ipv4(uint32_t(w[0] % (0x100000000ULL - 1024)) + i),
                            uint32_t(w[1] & 0xFFFFFF), i, i, i % 4);
    case kBind6Run: {
      Address16 address{};
      uint64_t low = w[3] % (~0ULL - 1024) + i;
      for (int k = 0; k < 8; ++k) {
        address[k] = uint8_t(w[2] >> (56 - 8 * k));
        address[8 + k] = uint8_t(low >> (56 - 8 * k));
      }
      int tenant = int(w[0] % 1024);
      return bind6_entry(tenant, w[1] % ((1ULL << 48) - 1024) + i, address, tenant);
    }
    case kBind4Run: {
      uint32_t address = uint32_t(w[1] % (0x100000000ULL - 8192)) + i;
      int tenant = int(w[0] % 1024);
      return bind4_entry(tenant, (w[2] & 0xFFFF) << 32 | address, address, tenant);
    }
    default: {
      // every tenant holds the same 256 addresses
      uint32_t address = uint32_t(w[1] % (0x100000000ULL - 256)) + i % 256;
      int tenant = int(w[0] % (1024 - 32)) + i / 256;
      return bind4_entry(tenant, (w[2] & 0xFFFF) << 32 | address, address, tenant);
    }
  }
}

static int valid_bit(int table) { return table == kEndpoint ? 174 : table == kBind4 ? 100 : 196; }

static EntryWords with_valid(EntryWords entry, int table) {
  entry[valid_bit(table) / 32] |= 1u << (valid_bit(table) % 32);
  return entry;
}

static bool same_entry(const Result& r, const EntryWords& entry, int table) {
  EntryWords stored = with_valid(entry, table);
  for (int k = 0; k < 7; ++k)
    if (r[2 + k] != stored[k]) return false;
  return true;
}

// Each base is loaded into an empty table, and every INSERT must store its
// entry and every key be found afterwards. The FNV-1a hash of the entry
// words of base 0, valid bit set, is printed to compare the plan with the
// smoke test's.
static void dense_plan(int plan, int count) {
  const DensePlanInfo& info = kDensePlans[plan];
  int bases_full = 0, most_stashed = 0, index = 0;
  uint64_t fingerprint = 0xCBF29CE484222325ULL;
  for (const DenseBase& base : dense_bases(plan, count)) {
    Model m;
    int full = 0, first_full = -1, other = 0, found = 0, stashed = 0;
    for (int i = 0; i < info.entries; ++i) {
      EntryWords e = dense_entry(plan, base, i);
      EntryWords stored = with_valid(e, info.table);
      for (int k = 0; k < 7 && index == 0; ++k)
        fingerprint = (fingerprint ^ stored[k]) * 0x100000001B3ULL;
      Result r = run(m, kInsert, info.table, e, i & 0xFFFF);
      int status = status_of(r);
      if (status == kFull && first_full < 0) first_full = i;
      full += status == kFull;
      stashed += status == kStashed;
      other += (status != kOk && status != kStashed && status != kFull) ||
               (status != kFull && !same_entry(r, e, info.table));
    }
    for (int i = 0; i < info.entries; ++i) {
      EntryWords e = dense_entry(plan, base, i);
      Result r = run(m, kFind, info.table, e);
      found += status_of(r) == kOk && (r[1] >> 15 & 1) && same_entry(r, e, info.table);
    }
    CHECK_EQ(full, 0);
    CHECK_EQ(other, 0);
    CHECK_EQ(found, info.entries);
    CHECK(m.stash_used(info.table) == stashed && stashed <= kStashSize);
    if (full != 0) {
      ++bases_full;
      std::printf("%s base %d: INSERT %d FULL first, %d FULL, %d of %d found\n", info.name,
                  index, first_full, full, found, info.entries);
    }
    ++index;
    if (stashed > most_stashed) most_stashed = stashed;
  }
  std::printf("%s: %d bases of %d entries, %d with FULL, stash use up to %d, base 0 %016llx\n",
              info.name, count, info.entries, bases_full, most_stashed,
              (unsigned long long)fingerprint);
}

static void test_dense_endpoint_vni() { dense_plan(kEndpointVni, 40); }
static void test_dense_endpoint_sources() { dense_plan(kEndpointSources, 40); }
static void test_dense_bind6() { dense_plan(kBind6Run, 40); }
static void test_dense_bind4() { dense_plan(kBind4Run, 16); }
static void test_dense_bind4_tenants() { dense_plan(kBind4Tenants, 16); }

// ============================================================================
// Late checks
// ============================================================================
static const Address16 kSourceA = ipv6(0x2001, 0xA);
static const Address16 kTargetB = ipv6(0x2001, 0xB);   // bound to the frame's endpoint
static const Address16 kTargetC = ipv6(0x2001, 0xC);   // bound to another endpoint
static const Address16 kTargetD = ipv6(0x2001, 0xD);   // not bound
static const Address16 kUnspecified{};

static void bind_nd(Model& m) {
  bind_default(m);
  run(m, kInsert, kBind6, bind6_entry(kTenant, kMac, kSourceA, kEndpointId));
  run(m, kInsert, kBind6, bind6_entry(kTenant, kMac, kTargetB, kEndpointId));
  run(m, kInsert, kBind6, bind6_entry(kTenant, kMac, kTargetC, kEndpointId + 1));
}

static Bytes join(std::initializer_list<Bytes> parts) {
  Bytes out;
  for (const Bytes& part : parts) out.insert(out.end(), part.begin(), part.end());
  return out;
}

// inner IPv6 frame; the payload length is that of rest unless given
static Bytes inner6(const Address16& source, int next, const Bytes& rest, int payload = -1,
                    uint64_t mac = kMac) {
  Bytes b;
  frames::ethernet(b, 0x333300000001ULL, mac, 0x86DD);
  b.insert(b.end(), {0x60, 0, 0, 0});
  frames::put16(b, payload >= 0 ? payload : int(rest.size()));
  b.push_back(uint8_t(next));
  b.push_back(255);
  b.insert(b.end(), source.begin(), source.end());
  Address16 all_nodes{};
  all_nodes[0] = 0xFF;
  all_nodes[1] = 0x02;
  all_nodes[15] = 1;
  b.insert(b.end(), all_nodes.begin(), all_nodes.end());
  b.insert(b.end(), rest.begin(), rest.end());
  return b;
}

static Bytes nd_message(int type, const Address16& target = {}, const Bytes& options = {}) {
  Bytes b{uint8_t(type), 0, 0x12, 0x34, 0, 0, 0, 0};
  if (type == 134) b.resize(16, 0);
  if (type >= 135) b.insert(b.end(), target.begin(), target.end());
  if (type == 137) b.insert(b.end(), kTargetD.begin(), kTargetD.end());
  b.insert(b.end(), options.begin(), options.end());
  return b;
}

static Bytes link_option(int type, uint64_t mac) {
  Bytes b{uint8_t(type), 1};
  frames::put_mac(b, mac);
  return b;
}

static Bytes extension(int next, int n) {
  Bytes b(size_t(8 * (n + 1)), 0);
  b[0] = uint8_t(next);
  b[1] = uint8_t(n);
  return b;
}

static Bytes authentication(int next, int n) {
  Bytes b(size_t(4 * (n + 2)), 0);
  b[0] = uint8_t(next);
  b[1] = uint8_t(n);
  return b;
}

static Bytes fragment(int next, int offset, bool more) {
  Bytes b(8, 0);
  b[0] = uint8_t(next);
  b[2] = uint8_t(offset >> 5);
  b[3] = uint8_t((offset << 3) | more);
  return b;
}

static Verdict send_inner(Model& m, const Bytes& inner, int port = 0) {
  return send(m, frames::tunnel({}, inner), port);
}

static Bytes advertisement(const Address16& target, const Bytes& options = {}) {
  return inner6(kSourceA, 58, nd_message(136, target, options));
}

static void test_late_delivered() {
  Model m;
  bind_nd(m);
  const int host = 4 + kHost;

  // bound target, target equal to the source, solicitation from a bound source
  Verdict v = send_inner(m, advertisement(kTargetB));
  CHECK(v.reason == kPass && v.late_reason == kPass && !v.late && v.probed);
  CHECK(v.probe_target == kTargetB && v.probe_mac == kMac && v.tenant == kTenant);
  CHECK_EQ(v.out_port, host);
  v = send_inner(m, advertisement(kSourceA));
  CHECK(v.reason == kPass && !v.probed);
  v = send_inner(m, inner6(kSourceA, 58, nd_message(135, kTargetD)));
  CHECK(v.reason == kPass && !v.probed);
  v = send_inner(m, inner6(kSourceA, 58, nd_message(137, kTargetB)));
  CHECK(v.reason == kPass && v.probed);

  // smallest advertisement: 78 inner bytes, 132 in all
  Bytes smallest = frames::tunnel({}, advertisement(kTargetB));
  CHECK_EQ(smallest.size(), 132u);

  // other ICMPv6 types and upper layers are checked on the source alone
  v = send_inner(m, inner6(kSourceA, 58, Bytes{128, 0, 0, 0, 0, 1, 0, 1}));
  CHECK(v.reason == kPass && !v.probed && v.late_reason == kPass);
  v = send_inner(m, inner6(kSourceA, 17, Bytes(16, 0x11)));
  CHECK(v.reason == kPass && !v.probed);
  CHECK_EQ(m.tenant_passed_frames(kTenant), 6);
  CHECK(m.log().empty());

  // IPv4 inner frames have no late checks
  v = send(m, good_frame());
  CHECK(v.reason == kPass && v.late_reason == -1);
}

// outcome row 1, and a chain that ends inside the payload
static void test_late_chain() {
  Model m;
  bind_nd(m);
  Bytes udp(16, 0x11);

  // three-header chain, a routing header of 8 segments, an AH, ESP and 59
  Bytes chain = join({extension(60, 0), extension(43, 1), extension(17, 0), udp});
  CHECK_EQ(send_inner(m, inner6(kSourceA, 0, chain)).reason, kPass);
  Bytes srv6 = join({extension(17, 16), udp});
  CHECK_EQ(srv6.size(), 152u);
  CHECK_EQ(send_inner(m, inner6(kSourceA, 43, srv6)).reason, kPass);
  CHECK_EQ(send_inner(m, inner6(kSourceA, 50, Bytes(24, 0))).reason, kPass);
  CHECK_EQ(send_inner(m, inner6(kSourceA, 59, Bytes(8, 0x3A))).reason, kPass);
  for (int header : {135, 139, 140, 253, 254})
    CHECK_EQ(send_inner(m, inner6(kSourceA, header, join({extension(17, 0), udp}))).reason, kPass);

  // an AH counts 4-byte units, so the type lies at 54 + 16 with n = 2
  Verdict v = send_inner(m, inner6(kSourceA, 51, join({authentication(58, 2), nd_message(136, kTargetD)})));
  CHECK(v.reason == kNdTarget && v.probed && v.probe_target == kTargetD);

  // a header that ends after Q: past L, past P with L longer
  Bytes past_l = inner6(kSourceA, 0, extension(17, 3), 32);
  past_l.resize(54 + 24);
  v = send_inner(m, past_l);
  CHECK(v.reason == kInnerType && v.late && v.tx_error && !v.probed);
  Bytes past_p = inner6(kSourceA, 60, join({extension(17, 1), udp}), 8);
  v = send_inner(m, past_p);
  CHECK(v.reason == kInnerType && v.late);

  // a header that ends exactly at Q, and a header with no room at all
  CHECK_EQ(send_inner(m, inner6(kSourceA, 60, extension(59, 1))).reason, kPass);
  Bytes empty = inner6(kSourceA, 0, Bytes(8, 0), 0);
  CHECK_EQ(send_inner(m, empty).reason, kInnerType);
  CHECK_EQ(send_inner(m, inner6(kSourceA, 51, authentication(17, 4), 20)).reason, kInnerType);

  // the chain is walked past an ICMPv6 type behind 128 bytes of headers
  Bytes long_chain = join({extension(60, 7), extension(58, 7), nd_message(136, kTargetD)});
  v = send_inner(m, inner6(kSourceA, 0, long_chain));
  CHECK(v.reason == kNdTarget && v.probed);
  CHECK_EQ(log_word(m, m.log().size() - 1, 10), 136u | 1u << 8 | 1u << 9 | 1u << 10);
}

// outcome row 2, and later fragments
static void test_late_fragments() {
  Model m;
  bind_nd(m);

  // first fragments: ND type, type beyond Q, other ICMPv6, UDP
  Verdict v = send_inner(m, inner6(kSourceA, 44, join({fragment(58, 0, true), nd_message(136, kTargetB)})));
  CHECK(v.reason == kInnerType && v.late && !v.probed);
  CHECK_EQ(log_word(m, 0, 10), 136u | 1u << 8 | 1u << 10);
  CHECK_EQ(log_word(m, 0, 11) | log_word(m, 0, 14), 0u);
  v = send_inner(m, inner6(kSourceA, 44, join({fragment(58, 0, false), nd_message(135, kTargetB)})));
  CHECK_EQ(v.reason, kInnerType);
  Bytes beyond = inner6(kSourceA, 44, join({fragment(58, 0, true), Bytes(8, 0x88)}), 8);
  v = send_inner(m, beyond);
  CHECK(v.reason == kInnerType && v.late);
  CHECK_EQ(log_word(m, 2, 10), 1u << 10);
  v = send_inner(m, inner6(kSourceA, 44, join({fragment(58, 0, true), Bytes{128, 0, 0, 0, 0, 0, 0, 0}})));
  CHECK_EQ(v.reason, kPass);
  v = send_inner(m, inner6(kSourceA, 44, join({fragment(17, 0, true), Bytes(16, 0x11)})));
  CHECK_EQ(v.reason, kPass);

  // a fragment header inside the chain still marks a first fragment
  v = send_inner(m, inner6(kSourceA, 0, join({extension(44, 0), fragment(58, 0, true),
                                               nd_message(133)})));
  CHECK_EQ(v.reason, kInnerType);

  // later fragments end the chain without an upper layer
  v = send_inner(m, inner6(kSourceA, 44, join({fragment(58, 185, true), nd_message(136, kTargetD)})));
  CHECK(v.reason == kPass && !v.probed);
  v = send_inner(m, inner6(kSourceA, 44, join({fragment(58, 1, false), nd_message(136, kTargetD)})));
  CHECK(v.reason == kPass && !v.probed);
  CHECK_EQ(m.log().size(), 4u);
}

// outcome rows 3 and 4
static void test_late_truncated() {
  Model m;
  bind_nd(m);

  // fixed part past L, past P, and P past L
  Bytes short_l = advertisement(kTargetB);
  short_l.resize(62);
  Verdict v = send_inner(m, short_l);
  CHECK(v.reason == kInnerType && v.late && !v.probed);
  CHECK_EQ(log_word(m, 0, 10), 136u | 1u << 8 | 1u << 10);
  for (int type : {133, 134, 135, 136, 137}) {
    Bytes message = nd_message(type, kTargetB);
    for (size_t cut = 1; cut < message.size(); cut += 7)
      CHECK_EQ(send_inner(m, inner6(kSourceA, 58, Bytes(message.begin(), message.end() - long(cut)))).reason,
               kInnerType);
  }
  Bytes short_p = inner6(kSourceA, 58, join({nd_message(136, kTargetB), Bytes(8, 0)}), 20);
  CHECK_EQ(send_inner(m, short_p).reason, kInnerType);
  Bytes long_p = inner6(kSourceA, 58, nd_message(136, kTargetB), 32);
  CHECK_EQ(send_inner(m, long_p).reason, kInnerType);

  // a redirect whose target fits and whose destination does not: probed, row 3
  Bytes redirect = inner6(kSourceA, 58, nd_message(137, kTargetD));
  redirect.resize(54 + 30);
  v = send_inner(m, redirect);
  CHECK(v.reason == kInnerType && v.probed);
  CHECK_EQ(log_word(m, m.log().size() - 1, 10), 137u | 1u << 8 | 1u << 9 | 1u << 10);

  // options of length zero, past P, and one byte short
  Bytes zero{1, 0, 0, 0, 0, 0, 0, 0};
  CHECK_EQ(send_inner(m, advertisement(kTargetB, zero)).reason, kInnerType);
  Bytes past = advertisement(kTargetB, Bytes{3, 2, 0, 0, 0, 0, 0, 0});
  CHECK_EQ(send_inner(m, past).reason, kInnerType);
  Bytes one_byte = inner6(kSourceA, 58, join({nd_message(136, kTargetB), Bytes{1, 1}}), 25);
  CHECK_EQ(send_inner(m, one_byte).reason, kInnerType);

  // a bad option after a bad link-layer address is still INNER_TYPE
  Bytes both = advertisement(kTargetB, join({link_option(2, kMac + 1), zero}));
  CHECK_EQ(send_inner(m, both).reason, kInnerType);

  // bytes after P are never read as options
  Bytes trailer = inner6(kSourceA, 58, join({nd_message(136, kTargetB), zero}), 24);
  v = send_inner(m, trailer);
  CHECK(v.reason == kPass && v.length == 86);
  Bytes trailer_option = inner6(kSourceA, 58, join({nd_message(135, kTargetD), link_option(1, kMac + 1)}), 24);
  CHECK_EQ(send_inner(m, trailer_option).reason, kPass);
}

// A target with a byte in the FCS is not read, so no probe meets a parity
// error in the bucket of the target as received.
static void test_late_target_in_fcs() {
  Model m;
  bind_nd(m);
  EntryWords source = bind6_entry(kTenant, kMac, kSourceA, kEndpointId);
  auto inject = [&m, &source](const Address16& target) {
    EntryWords key = bind6_entry(kTenant, kMac, target, kEndpointId);
    int bank = bucket_index(kBind6, 0, key) != bucket_index(kBind6, 0, source) ? 0 : 1;
    CHECK(bucket_index(kBind6, bank, key) != bucket_index(kBind6, bank, source));
    uint32_t slot = location_word(1, bucket_index(kBind6, bank, key), bank, false);
    m.command({slot}, kInject | kBind6 << 4);
    return slot;
  };

  // the smallest advertisement with its last 1 to 4 target bytes in the FCS
  for (int fcs = 1; fcs <= 4; ++fcs) {
    frames::Outer cut;
    cut.cut = fcs;
    Bytes frame = frames::tunnel(cut, advertisement(kTargetD));
    CHECK_EQ(frame.size(), size_t(132 - fcs));
    Address16 received{};
    std::copy(frame.begin() + 112, frame.begin() + 128, received.begin());
    uint32_t slot = inject(received);
    uint32_t count = m.parity_count(), info = m.parity_info();
    Verdict v = send(m, frame);
    CHECK(v.reason == kOuterLength && !v.probed && v.tenant == kTenant);
    CHECK_EQ(m.parity_count(), count);
    CHECK_EQ(m.parity_info(), info);
    m.command({slot}, kClearSlot | kBind6 << 4);
  }

  // a target that ends at N - 4 is read and probed, one that ends at N - 3 not
  uint32_t slot = inject(kTargetD);
  uint32_t count = m.parity_count();
  for (int cut_bytes : {8, 9}) {
    frames::Outer cut;
    cut.cut = cut_bytes;
    Verdict v = send(m, frames::tunnel(cut, advertisement(kTargetD, link_option(2, kMac))));
    CHECK(v.reason == kOuterLength && v.probed == (cut_bytes == 8));
    CHECK_EQ(m.parity_count(), count + 1);
  }
  m.command({slot}, kClearSlot | kBind6 << 4);
}

// outcome rows 5 and 6
static void test_late_lladdr_unspecified() {
  Model m;
  bind_nd(m);

  // link-layer options of each ND type
  CHECK_EQ(send_inner(m, advertisement(kTargetB, link_option(2, kMac))).reason, kPass);
  CHECK_EQ(send_inner(m, advertisement(kTargetB, link_option(2, kMac + 1))).reason, kLladdr);
  for (int type : {133, 134, 135, 137}) {
    Bytes good = inner6(kSourceA, 58, nd_message(type, kTargetB, link_option(1, kMac)));
    Bytes forged = inner6(kSourceA, 58, nd_message(type, kTargetB, link_option(1, kMac + 0x100)));
    CHECK_EQ(send_inner(m, good).reason, kPass);
    CHECK_EQ(send_inner(m, forged).reason, kLladdr);
  }
  Bytes second = join({link_option(1, kMac), Bytes{5, 1, 0, 0, 0, 0, 5, 0xDC}, link_option(2, 7)});
  CHECK_EQ(send_inner(m, advertisement(kTargetB, second)).reason, kLladdr);
  Bytes prefix(32, 0x77);
  prefix[0] = 3;
  prefix[1] = 4;
  CHECK_EQ(send_inner(m, advertisement(kTargetB, prefix)).reason, kPass);

  // LLADDR comes before ND_TARGET, the probe is made all the same
  uint32_t count = m.parity_count();
  Verdict v = send_inner(m, advertisement(kTargetD, link_option(2, kMac + 1)));
  CHECK(v.reason == kLladdr && v.late && v.probed);
  CHECK_EQ(m.parity_count(), count);

  // from :: only a solicitation with a bound target passes
  Bytes udp = inner6(kUnspecified, 17, Bytes(16, 0x11));
  v = send_inner(m, udp);
  CHECK(v.reason == kBindingMiss && v.late && v.tenant_valid && !v.probed && v.tx_error);
  CHECK_EQ(log_word(m, m.log().size() - 1, 10), 1u << 10);
  v = send_inner(m, inner6(kUnspecified, 58, nd_message(136, kTargetB)));
  CHECK(v.reason == kBindingMiss && v.probed);
  CHECK_EQ(send_inner(m, inner6(kUnspecified, 58, nd_message(136, kUnspecified))).reason, kBindingMiss);
  CHECK_EQ(send_inner(m, inner6(kUnspecified, 58, nd_message(133))).reason, kBindingMiss);
  v = send_inner(m, inner6(kUnspecified, 58, nd_message(135, kTargetB)));
  CHECK(v.reason == kPass && v.probed && v.probe_target == kTargetB);
  v = send_inner(m, inner6(kUnspecified, 58, nd_message(135, kTargetD)));
  CHECK(v.reason == kNdTarget && v.probed);
  v = send_inner(m, inner6(kUnspecified, 58, nd_message(135, kTargetC)));
  CHECK_EQ(v.reason, kNdTarget);
  v = send_inner(m, inner6(kUnspecified, 44, join({fragment(58, 3, false), nd_message(135, kTargetB)})));
  CHECK(v.reason == kBindingMiss && !v.probed);
  v = send_inner(m, inner6(kUnspecified, 58, nd_message(135, kTargetB, link_option(1, kMac + 1))));
  CHECK_EQ(v.reason, kLladdr);

  // a frame from :: reads no binding bucket for its first verdict
  EntryWords unspecified = bind6_entry(kTenant, kMac, kUnspecified, kEndpointId);
  int row = bucket_index(kBind6, 0, unspecified);
  CHECK_EQ(status_of(m.command({location_word(1, row, 0, false)}, kInject | kBind6 << 4)), kOk);
  count = m.parity_count();
  CHECK_EQ(send_inner(m, udp).reason, kBindingMiss);
  CHECK_EQ(m.parity_count(), count);

  // the host port is decided before the late checks
  m.set_port_up(4 + kHost, false);
  v = send_inner(m, inner6(kUnspecified, 58, nd_message(135, kTargetB)));
  CHECK(v.reason == kHostDown && !v.probed && v.late_reason == -1);
}

// outcome rows 7 and 8, and the effect of a late drop
static void test_late_target() {
  Model m;
  bind_nd(m);
  const int host = 4 + kHost;

  // targets unbound, bound to another endpoint, to another MAC, to another tenant
  run(m, kInsert, kBind6, bind6_entry(kTenant, kMac + 1, kTargetD, kEndpointId));
  run(m, kInsert, kBind6, bind6_entry(kTenant + 1, kMac, kTargetD, kEndpointId));
  Verdict v = send_inner(m, advertisement(kTargetD));
  CHECK(v.reason == kNdTarget && v.late && v.probed && v.tenant == kTenant && v.endpoint == kEndpointId);
  CHECK(v.tx_error && v.out_port == host);
  CHECK_EQ(send_inner(m, advertisement(kTargetC)).reason, kNdTarget);
  CHECK_EQ(send_inner(m, inner6(kSourceA, 58, nd_message(137, kTargetD))).reason, kNdTarget);
  CHECK_EQ(send_inner(m, inner6(kSourceA, 58, nd_message(137, kTargetB))).reason, kPass);

  // counters: drops of the tenant, transmit errors, no discards
  CHECK_EQ(m.tenant_dropped(kTenant), 3);
  CHECK_EQ(m.tenant_passed_frames(kTenant), 1);
  CHECK_EQ(m.tenant_passed_bytes(kTenant), 94);
  CHECK_EQ(m.port_counter(host, kTxErrors), 3);
  CHECK_EQ(m.port_counter(host, kTxFrames), 1);
  CHECK_EQ(m.port_counter(host, kDiscarded), 0);
  CHECK_EQ(m.port_drops(0, kNdTarget), 0);
  CHECK_EQ(m.expected(0, host).size(), 4u);
  CHECK(m.expected(0, host).front().tx_error && !m.expected(0, host).front().counted);
  check_reconciled(m);
  m.discard_expected(0, host, 0, false);
  CHECK_EQ(m.port_counter(host, kDiscarded), 0);
  check_reconciled(m);

  // log: words 0 and 10 to 14
  CHECK_EQ(m.log().size(), 3u);
  CHECK_EQ(log_word(m, 0, 0), 0u | kNdTarget << 4 | kTenant << 8 | 1u << 18 |
                                  uint32_t(kEndpointId) << 19 | 1u << 29 | 1u << 30);
  CHECK_EQ(log_word(m, 0, 6), 78u);
  CHECK_EQ(log_word(m, 0, 10), 136u | 1u << 8 | 1u << 9 | 1u << 10);
  CHECK_EQ(log_word(m, 0, 11), 0x0000000Du);
  CHECK_EQ(log_word(m, 0, 12), 0u);
  CHECK_EQ(log_word(m, 0, 13), 0u);
  CHECK_EQ(log_word(m, 0, 14), 0x20010DB8u);
  CHECK_EQ(log_word(m, 0, 15), 0u);
  CHECK_EQ(m.read_register(kRegLogEntry0 + 10), 136u | 1u << 8 | 1u << 9 | 1u << 10);
  CHECK_EQ(m.read_register(kRegLogEntry0 + 14), 0x20010DB8u);

  // parity in the target's bucket, whether the target is bound or not
  EntryWords target = bind6_entry(kTenant, kMac, kTargetB, kEndpointId);
  int row = bucket_index(kBind6, 1, target);
  uint32_t slot = location_word(1, row, 1, false);
  m.command({slot | 5u << 16}, kInject | kBind6 << 4);
  uint32_t count = m.parity_count();
  v = send_inner(m, advertisement(kTargetB));
  CHECK(v.reason == kParity && v.late && v.tenant_valid);
  CHECK_EQ(m.parity_count(), count + 1);
  CHECK_EQ(m.parity_info(), uint32_t(kBind6 | 1 << 2 | row << 3));
  CHECK_EQ(log_word(m, m.log().size() - 1, 0) >> 4 & 0xF, uint32_t(kParity));
  CHECK_EQ(log_word(m, m.log().size() - 1, 11), 0x0000000Bu);

  // a later row wins over parity, and a probe still reports it
  v = send_inner(m, advertisement(kTargetB, link_option(2, kMac + 1)));
  CHECK_EQ(v.reason, kLladdr);
  CHECK_EQ(m.parity_count(), count + 2);
  m.command({slot}, kClearSlot | kBind6 << 4);
  CHECK_EQ(send_inner(m, advertisement(kTargetB)).reason, kPass);

  // step 8 overrides a late outcome, which then leaves words 10 to 14 zero
  frames::Outer bad_fcs;
  bad_fcs.bad_fcs = true;
  v = send(m, frames::tunnel(bad_fcs, advertisement(kTargetD)));
  CHECK(v.reason == kRxError && !v.late && v.late_reason == kNdTarget && v.probed && v.tx_error);
  CHECK_EQ(log_word(m, m.log().size() - 1, 10), 0u);
  frames::Outer trailer;
  trailer.trailer = 2;
  v = send(m, frames::tunnel(trailer, advertisement(kTargetD)));
  CHECK(v.reason == kOuterLength && !v.late);
  CHECK_EQ(log_word(m, m.log().size() - 1, 14), 0u);

  // a first-verdict drop keeps its reason and makes no probe
  v = send_inner(m, inner6(ipv6(0x2001, 0xE), 58, nd_message(136, kTargetD)));
  CHECK(v.reason == kBindingMiss && !v.late && !v.probed && v.late_reason == -1);
  m.set_queue_room(kHost, false);
  v = send_inner(m, advertisement(kTargetD));
  CHECK(v.reason == kQueueFull && !v.probed);
  m.set_queue_room(kHost, true);

  // tagged outer frame, Geneve with options
  frames::Outer geneve;
  geneve.geneve = true;
  geneve.option_words = 63;
  v = send(m, frames::tagged(frames::tunnel(geneve, advertisement(kTargetD)), 0x0123));
  CHECK(v.reason == kNdTarget && v.late);
  CHECK_EQ(log_word(m, m.log().size() - 1, 9), 0x123u | 1u << 16);
  CHECK_EQ(log_word(m, m.log().size() - 1, 11), 0x0000000Du);

  // reason 15 by name and number, and its port drop register
  CHECK(std::strcmp(reason_name(kNdTarget), "ND_TARGET") == 0);
  CHECK_EQ(reason_code("nd_target"), kNdTarget);
  CHECK_EQ(reason_code("LLADDR"), kLladdr);
  CHECK_EQ(m.read_register(kRegPortDrop + 16 * 0 + 15), 0u);
  auto events = parse_scenario("expect_reason 1 ND_TARGET\nexpect_reason 2 15\n");
  CHECK(events.size() == 2 && events[0].reason == kNdTarget && events[1].reason == kNdTarget);
}

// ARP probe keyed on its target protocol address
static Bytes arp_frame(int operation, uint32_t sender, uint32_t target) {
  Bytes b = frames::inner_arp(kMac, kMac, sender);
  b[20] = uint8_t(operation >> 8);
  b[21] = uint8_t(operation);
  for (int k = 0; k < 4; ++k) b[38 + k] = uint8_t(target >> (24 - 8 * k));
  return b;
}

static void test_arp_probe() {
  Model m;
  bind_default(m);
  run(m, kInsert, kBind4, bind4_entry(kTenant, kMac, kAddress + 1, kEndpointId + 1));

  CHECK_EQ(send_inner(m, arp_frame(1, 0, kAddress)).reason, kPass);
  CHECK_EQ(send_inner(m, arp_frame(1, 0, kAddress + 2)).reason, kBindingMiss);
  CHECK_EQ(send_inner(m, arp_frame(1, 0, kAddress + 1)).reason, kEndpointMismatch);
  CHECK_EQ(send_inner(m, arp_frame(1, kAddress, 0x0A0000FF)).reason, kPass);
  CHECK_EQ(send_inner(m, arp_frame(2, 0, kAddress)).reason, kBindingMiss);
  CHECK_EQ(send_inner(m, arp_frame(3, 0, kAddress)).reason, kBindingMiss);
  CHECK_EQ(send_inner(m, arp_frame(0x101, 0, kAddress)).reason, kBindingMiss);
  CHECK_EQ(send(m, frames::tunnel({}, frames::inner_ipv4(kMac, 0))).reason, kBindingMiss);

  // 0.0.0.0 bound does not help a probe, which is keyed on its target
  run(m, kInsert, kBind4, bind4_entry(kTenant, kMac, 0, kEndpointId));
  CHECK_EQ(send_inner(m, arp_frame(1, 0, kAddress + 2)).reason, kBindingMiss);
  CHECK_EQ(send_inner(m, arp_frame(2, 0, kAddress + 2)).reason, kPass);
  CHECK_EQ(send(m, frames::tunnel({}, frames::inner_ipv4(kMac, 0))).reason, kPass);

  // the sender hardware check still applies
  Bytes forged = arp_frame(1, 0, kAddress);
  forged[27] ^= 1;
  CHECK_EQ(send_inner(m, forged).reason, kLladdr);

  // A probe that ends inside its target is decided by step 8 alone, so it
  // is never sent. A request with a sender address needs only byte 31.
  frames::Outer cut;
  cut.cut = 6;
  Verdict v = send(m, frames::tunnel(cut, arp_frame(1, 0, kAddress)));
  CHECK(v.reason == kOuterLength && v.tenant_valid && v.out_port < 0);
  v = send(m, frames::tunnel(cut, arp_frame(1, kAddress, 0)));
  CHECK(v.reason == kOuterLength && v.out_port == 4 + kHost && v.tx_error);
  CHECK_EQ(m.tenant_dropped(kTenant), 10);
  CHECK_EQ(m.tenant_passed_frames(kTenant), 4);
}

// table commands between the two lookups of one frame
static void test_between_probes() {
  Model m;
  bind_nd(m);
  int calls = 0;

  // every frame runs the callback once
  auto count = [&calls] { ++calls; };
  m.net_frame(0, frames::rx(frames::tunnel({}, advertisement(kTargetB))), count);
  m.net_frame(0, frames::rx(good_frame()), count);
  m.net_frame(0, frames::rx(frames::plain(Bytes(60, 0x42))), count);
  m.set_port_up(3, false);
  m.net_frame(3, frames::rx(good_frame()), count);
  CHECK_EQ(calls, 4);

  // target deleted, then inserted, between the probes
  EntryWords target = bind6_entry(kTenant, kMac, kTargetB, kEndpointId);
  auto remove = [&] { CHECK_EQ(status_of(run(m, kDelete, kBind6, target)), kOk); };
  auto insert = [&] { CHECK_EQ(status_of(run(m, kInsert, kBind6, target)), kOk); };
  Verdict v = m.net_frame(0, frames::rx(frames::tunnel({}, advertisement(kTargetB))), remove);
  CHECK(v.reason == kNdTarget && v.probed);
  v = m.net_frame(0, frames::rx(frames::tunnel({}, advertisement(kTargetB))), insert);
  CHECK(v.reason == kPass && v.probed);

  // the source binding seen by the first verdict is not looked up again
  EntryWords source = bind6_entry(kTenant, kMac, kSourceA, kEndpointId);
  auto drop_source = [&] { run(m, kDelete, kBind6, source); };
  v = m.net_frame(0, frames::rx(frames::tunnel({}, advertisement(kTargetB))), drop_source);
  CHECK_EQ(v.reason, kPass);
  auto add_source = [&] { run(m, kInsert, kBind6, source); };
  v = m.net_frame(0, frames::rx(frames::tunnel({}, advertisement(kTargetB))), add_source);
  CHECK(v.reason == kBindingMiss && !v.probed);
  CHECK_EQ(send_inner(m, advertisement(kTargetB)).reason, kPass);

  // Endpoint (S, V) is tenant 5, endpoint 7, and is replaced between the
  // probes by tenant 9, endpoint 7. The probe keeps tenant 5.
  Model r;
  frames::Outer outer;
  outer.source4 = 0xC0000211;
  Address16 source_s = mapped_ipv4(outer.source4);
  run(r, kInsert, kEndpoint, endpoint_entry(source_s, kVni, 5, 7, kHost));
  run(r, kInsert, kBind6, bind6_entry(5, kMac, kSourceA, 7));
  run(r, kInsert, kBind6, bind6_entry(9, kMac, kTargetB, 7));
  auto replace = [&] {
    CHECK_EQ(status_of(run(r, kInsert, kEndpoint, endpoint_entry(source_s, kVni, 9, 7, kHost))), kReplaced);
  };
  v = r.net_frame(1, frames::rx(frames::tunnel(outer, advertisement(kTargetB))), replace);
  CHECK(v.reason == kNdTarget && v.tenant == 5 && v.endpoint == 7 && v.probed);
  CHECK_EQ(r.tenant_dropped(5), 1);
  CHECK_EQ(r.tenant_dropped(9), 0);

  // an endpoint moved to another endpoint number: the probe keeps endpoint 7
  run(r, kInsert, kEndpoint, endpoint_entry(source_s, kVni, 5, 7, kHost));
  run(r, kInsert, kBind6, bind6_entry(5, kMac, kTargetB, 7));
  auto renumber = [&] { run(r, kInsert, kEndpoint, endpoint_entry(source_s, kVni, 5, 8, kHost)); };
  v = r.net_frame(1, frames::rx(frames::tunnel(outer, advertisement(kTargetB))), renumber);
  CHECK(v.reason == kPass && v.endpoint == 7);
  CHECK_EQ(r.tenant_passed_frames(5), 1);
  CHECK_EQ(send(r, frames::tunnel(outer, advertisement(kTargetB)), 1).reason, kEndpointMismatch);
}

// ============================================================================
// Scenario parser
// ============================================================================
static void test_parser() {
  auto events = parse_scenario(
      "# comment\n"
      "net 1 00112233 rx_er=2 gap=40  # trailing\n"
      "host 3 aabb\n"
      "write 0x0001 0x10\n"
      "cmd insert bind4 7 1 2 3 4 5 6 0x7\n"
      "link 6 down\n"
      "sync\n"
      "expect_reason 2 BINDING_MISS\n");
  CHECK_EQ(events.size(), 7u);
  CHECK(events[0].kind == kEventNet && events[0].port == 1 && events[0].frame.bytes.size() == 4);
  CHECK(events[0].frame.rx_er_index == 2 && events[0].gap == 40);
  CHECK(events[1].kind == kEventHost && events[1].port == 7);
  CHECK(events[2].address == 1 && events[2].value == 0x10);
  CHECK_EQ(events[3].op_word, kInsert | kBind4 << 4 | 7u << 16);
  CHECK_EQ(events[3].data[6], 7u);
  CHECK(events[4].port == 6 && !events[4].up);
  CHECK_EQ(events[6].reason, kBindingMiss);
  const char* bad[] = {"net 4 00\n", "net 0 0g\n", "net 0 001\n", "frame 0 00\n",
                       "cmd insert bind5 0 0 0 0 0 0 0 0\n", "write 1\n", "sync now\n",
                       "link 2 sideways\n", "net 0 00 gap=x\n", "expect_reason 0 GOOD\n"};
  int thrown = 0;
  for (const char* line : bad) {
    try {
      parse_scenario(line);
    } catch (const std::runtime_error&) {
      ++thrown;
    }
  }
  CHECK_EQ(thrown, 10);
}

// ============================================================================
// Runner
// ============================================================================
int main() {
  const std::pair<const char*, void (*)()> tests[] = {
      {"fcs", test_fcs},
      {"hash", test_hash},
      {"pass_vxlan", test_pass_vxlan},
      {"fcs_fields", test_fcs_fields},
      {"geneve_options", test_geneve_options},
      {"endpoint_checks", test_endpoint_checks},
      {"inner_types", test_inner_types},
      {"outer_headers", test_outer_headers},
      {"bypass", test_bypass},
      {"length_and_errors", test_length_and_errors},
      {"discards", test_discards},
      {"return_path", test_return_path},
      {"outer_tag", test_outer_tag},
      {"log_layout", test_log_layout},
      {"registers", test_registers},
      {"insert_order", test_insert_order},
      {"two_moves", test_two_moves},
      {"parity_on_path", test_parity_on_path},
      {"stash_and_full", test_stash_and_full},
      {"bad_commands", test_bad_commands},
      {"parity", test_parity},
      {"capacity", test_capacity},
      {"dense_endpoint_vni", test_dense_endpoint_vni},
      {"dense_endpoint_sources", test_dense_endpoint_sources},
      {"dense_bind6", test_dense_bind6},
      {"dense_bind4", test_dense_bind4},
      {"dense_bind4_tenants", test_dense_bind4_tenants},
      {"parser", test_parser},
      {"late_delivered", test_late_delivered},
      {"late_chain", test_late_chain},
      {"late_fragments", test_late_fragments},
      {"late_truncated", test_late_truncated},
      {"late_target_in_fcs", test_late_target_in_fcs},
      {"late_lladdr", test_late_lladdr_unspecified},
      {"late_target", test_late_target},
      {"arp_probe", test_arp_probe},
      {"between_probes", test_between_probes},
  };
  for (const auto& test : tests) {
    g_test = test.first;
    int before = g_failed;
    test.second();
    std::printf("%-20s %s\n", test.first, g_failed == before ? "ok" : "FAILED");
  }
  std::printf("%d passed, %d failed\n", g_passed, g_failed);
  return g_failed ? 1 : 0;
}
