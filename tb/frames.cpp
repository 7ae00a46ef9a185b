// ----------------------------------------------------------------------------
// frames.cpp : tunnel frames and table entries for directed tests
// ----------------------------------------------------------------------------
#include "frames.h"

#include <algorithm>
#include <cstdio>

namespace {

void put16(Bytes& out, uint32_t value) {
  out.push_back(uint8_t(value >> 8));
  out.push_back(uint8_t(value));
}

void put32(Bytes& out, uint32_t value) {
  put16(out, value >> 16);
  put16(out, value & 0xFFFF);
}

void put_mac(Bytes& out, uint64_t mac) {
  for (int i = 5; i >= 0; i--) out.push_back(uint8_t(mac >> (8 * i)));
}

const char* kOpNames[] = {"", "insert", "delete", "find", "read_slot", "clear_slot", "clear",
                          "inject"};
const char* kTableNames[] = {"endpoint", "bind4", "bind6"};

}  // namespace

// ============================================================================
// Headers
// ============================================================================
Bytes ethernet(uint64_t destination, uint64_t source, uint16_t type, const Bytes& payload) {
  Bytes out;
  put_mac(out, destination);
  put_mac(out, source);
  put16(out, type);
  out.insert(out.end(), payload.begin(), payload.end());
  return out;
}

Bytes ipv4(uint32_t source, uint32_t destination, uint8_t protocol, const Bytes& payload) {
  Bytes out;
  put16(out, 0x4500);
  put16(out, uint32_t(20 + payload.size()));
  put16(out, 0x1234);
  put16(out, 0x4000);   // don't fragment
  out.push_back(64);
  out.push_back(protocol);
  put16(out, 0);
  put32(out, source);
  put32(out, destination);
  uint32_t sum = 0;
  for (int i = 0; i < 20; i += 2) sum += uint32_t(out[i] << 8 | out[i + 1]);
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  sum = ~sum & 0xFFFF;
  out[10] = uint8_t(sum >> 8);
  out[11] = uint8_t(sum);
  out.insert(out.end(), payload.begin(), payload.end());
  return out;
}

Bytes ipv6(const vtep::Address16& source, const vtep::Address16& destination, uint8_t next,
           const Bytes& payload) {
  Bytes out;
  put32(out, 0x60000000);
  put16(out, uint32_t(payload.size()));
  out.push_back(next);
  out.push_back(64);
  out.insert(out.end(), source.begin(), source.end());
  out.insert(out.end(), destination.begin(), destination.end());
  out.insert(out.end(), payload.begin(), payload.end());
  return out;
}

Bytes udp(uint16_t source_port, uint16_t destination_port, const Bytes& payload) {
  Bytes out;
  put16(out, source_port);
  put16(out, destination_port);
  put16(out, uint32_t(8 + payload.size()));
  put16(out, 0);
  out.insert(out.end(), payload.begin(), payload.end());
  return out;
}

Bytes vxlan(uint32_t vni, const Bytes& inner) {
  Bytes out = {0x08, 0, 0, 0};
  put32(out, vni << 8);
  out.insert(out.end(), inner.begin(), inner.end());
  return out;
}

Bytes geneve(uint32_t vni, int option_words, const Bytes& inner) {
  Bytes out = {uint8_t(option_words & 0x3F), 0};
  put16(out, 0x6558);
  put32(out, vni << 8);
  for (int i = 0; i < 4 * option_words; i++) out.push_back(uint8_t(0xA0 + i));
  out.insert(out.end(), inner.begin(), inner.end());
  return out;
}

Bytes with_fcs(Bytes frame) {
  vtep::append_fcs(frame);
  return frame;
}

vtep::Address16 ipv6_address(uint64_t high, uint64_t low) {
  vtep::Address16 address{};
  for (int i = 0; i < 8; i++) {
    address[i] = uint8_t(high >> (56 - 8 * i));
    address[8 + i] = uint8_t(low >> (56 - 8 * i));
  }
  return address;
}

// ============================================================================
// Endpoints and workloads
// ============================================================================
vtep::Address16 Endpoint::key_source() const {
  return outer_v6 ? source6 : vtep::mapped_ipv4(source4);
}

vtep::EntryWords Endpoint::entry() const {
  return vtep::endpoint_entry(key_source(), vni, tenant, id, host_port);
}

vtep::EntryWords Workload::binding(int tenant, int endpoint) const {
  return v6 ? vtep::bind6_entry(tenant, mac, address6, endpoint)
            : vtep::bind4_entry(tenant, mac, address4, endpoint);
}

Bytes inner_frame(const Workload& source, int length, uint8_t fill) {
  Bytes packet;
  int header = 14 + (source.v6 ? 40 : 20);
  Bytes payload;
  for (int i = header; i < length; i++) payload.push_back(uint8_t(fill + i));
  if (source.v6)
    packet = ipv6(source.address6, ipv6_address(0xfd00000000000000ULL, 1), 59, payload);
  else
    packet = ipv4(source.address4, 0x0A000001, 253, payload);
  return ethernet(0x020000000001ULL, source.mac, source.v6 ? 0x86DD : 0x0800, packet);
}

Bytes tunnel_frame(const Endpoint& endpoint, const Bytes& inner, int option_words) {
  Bytes encapsulated = option_words >= 0 ? geneve(endpoint.vni, option_words, inner)
                                         : vxlan(endpoint.vni, inner);
  Bytes datagram = udp(49152, option_words >= 0 ? 6081 : 4789, encapsulated);
  Bytes packet;
  if (endpoint.outer_v6)
    packet = ipv6(endpoint.source6, ipv6_address(0x20010db800000000ULL, 0xFE), 17, datagram);
  else
    packet = ipv4(endpoint.source4, 0xC0A80001, 17, datagram);
  return with_fcs(ethernet(0x02AA00000001ULL, 0x02BB00000000ULL | endpoint.id,
                           endpoint.outer_v6 ? 0x86DD : 0x0800, packet));
}

int inner_offset(const Endpoint& endpoint, int option_words) {
  return 14 + (endpoint.outer_v6 ? 40 : 20) + 8 + 8 + (option_words > 0 ? 4 * option_words : 0);
}

Bytes with_tag(const Bytes& frame, uint16_t tci, uint16_t tpid) {
  Bytes out(frame.begin(), frame.end() - 4);
  Bytes tag;
  put16(tag, tpid);
  put16(tag, tci);
  out.insert(out.begin() + 12, tag.begin(), tag.end());
  return with_fcs(out);
}

// ============================================================================
// Neighbor Discovery
// ============================================================================
namespace {

Bytes extension(const Extension& header, uint8_t next) {
  Bytes out(size_t(header.length), 0);
  out[0] = next;
  if (header.code == 51) out[1] = uint8_t(header.length / 4 - 2);
  else if (header.code != 44) out[1] = uint8_t(header.length / 8 - 1);
  if (header.code != 0 && header.code != 60) return out;

  // PadN options fill the rest
  for (size_t at = 2; at < out.size();) {
    size_t room = out.size() - at;
    if (room == 1) break;
    size_t data = std::min<size_t>(room - 2, 255);
    out[at] = 1;
    out[at + 1] = uint8_t(data);
    at += 2 + data;
  }
  return out;
}

uint16_t icmpv6_checksum(const vtep::Address16& source, const vtep::Address16& destination,
                         const Bytes& message) {
  uint32_t sum = 0;
  auto add = [&sum](const uint8_t* data, size_t size) {
    for (size_t i = 0; i < size; i += 2)
      sum += uint32_t(data[i] << 8 | (i + 1 < size ? data[i + 1] : 0));
  };
  add(source.data(), 16);
  add(destination.data(), 16);
  sum += uint32_t(message.size() >> 16) + uint32_t(message.size() & 0xFFFF) + 58;
  add(message.data(), message.size());
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return uint16_t(~sum);
}

// multicast MAC of an IPv6 group
uint64_t group_mac(const vtep::Address16& group) {
  uint64_t mac = 0x3333;
  for (int i = 12; i < 16; i++) mac = mac << 8 | group[size_t(i)];
  return mac;
}

}  // namespace

Bytes nd_message(int type, const vtep::Address16& target, const Bytes& options) {
  static const int kFixed[] = {8, 16, 24, 24, 40};
  Bytes out(size_t(kFixed[type - 133]), 0);
  out[0] = uint8_t(type);
  if (type == 136) out[4] = 0x60;   // solicited, override
  if (type >= 135) std::copy(target.begin(), target.end(), out.begin() + 8);
  out.insert(out.end(), options.begin(), options.end());
  return out;
}

Bytes lladdr_option(int type, uint64_t mac) {
  Bytes out = {uint8_t(type), 1};
  put_mac(out, mac);
  return out;
}

Bytes filler_option(int type, int length) {
  Bytes out(size_t(length), 0);
  out[0] = uint8_t(type);
  out[1] = uint8_t(length / 8);
  return out;
}

Bytes ipv6_inner(uint64_t mac, const vtep::Address16& source, const vtep::Address16& destination,
                 const std::vector<Extension>& chain, uint8_t upper, const Bytes& payload,
                 uint32_t flow) {
  Bytes body = payload;
  if (upper == 58 && body.size() >= 4) {
    body[2] = body[3] = 0;
    uint16_t sum = icmpv6_checksum(source, destination, body);
    body[2] = uint8_t(sum >> 8);
    body[3] = uint8_t(sum);
  }
  Bytes headers;
  for (size_t i = 0; i < chain.size(); i++) {
    uint8_t next = i + 1 < chain.size() ? chain[i + 1].code : upper;
    Bytes header = extension(chain[i], next);
    headers.insert(headers.end(), header.begin(), header.end());
  }
  headers.insert(headers.end(), body.begin(), body.end());
  Bytes packet = ipv6(source, destination, chain.empty() ? upper : chain[0].code, headers);
  packet[0] = uint8_t(0x60 | (flow >> 24 & 0xF));
  packet[1] = uint8_t(flow >> 16);
  packet[2] = uint8_t(flow >> 8);
  packet[3] = uint8_t(flow);
  packet[7] = 255;
  bool multicast = destination[0] == 0xFF;
  return ethernet(multicast ? group_mac(destination) : 0x020000000001ULL, mac, 0x86DD, packet);
}

Bytes advertisement(const Workload& source, const vtep::Address16& target, const Bytes& options,
                    uint32_t flow, const std::vector<Extension>& chain) {
  return ipv6_inner(source.mac, source.address6, ipv6_address(0xff02000000000000ULL, 1), chain, 58,
                    nd_message(136, target, options), flow);
}

Bytes dad_solicitation(uint64_t mac, const vtep::Address16& target,
                       const std::vector<Extension>& chain, uint32_t flow) {
  vtep::Address16 group = ipv6_address(0xff02000000000000ULL, 0x00000001ff000000ULL);
  std::copy(target.begin() + 13, target.end(), group.begin() + 13);
  return ipv6_inner(mac, vtep::Address16{}, group, chain, 58, nd_message(135, target), flow);
}

// ============================================================================
// Scenario events
// ============================================================================
static vtep::Event frame_event(vtep::EventKind kind, int port, const Bytes& frame, int gap,
                               int rx_er) {
  vtep::Event event;
  event.kind = kind;
  event.port = port;
  event.frame.bytes = frame;
  event.frame.rx_er_index = rx_er;
  event.gap = gap;
  return event;
}

vtep::Event net_event(int port, const Bytes& frame, int gap, int rx_er) {
  return frame_event(vtep::kEventNet, port, frame, gap, rx_er);
}

vtep::Event host_event(int port, const Bytes& frame, int gap, int rx_er) {
  return frame_event(vtep::kEventHost, port, frame, gap, rx_er);
}

vtep::Event command_event(int opcode, int table, int tag, const vtep::EntryWords& data) {
  vtep::Event event;
  event.kind = vtep::kEventCmd;
  event.op_word = uint32_t(opcode) | uint32_t(table) << 4 | uint32_t(tag) << 16;
  for (int i = 0; i < 7; i++) event.data[i] = data[i];
  return event;
}

vtep::Event write_event(uint16_t address, uint32_t value) {
  vtep::Event event;
  event.kind = vtep::kEventWrite;
  event.address = address;
  event.value = value;
  return event;
}

vtep::Event link_event(int port, bool up) {
  vtep::Event event;
  event.kind = vtep::kEventLink;
  event.port = port;
  event.up = up;
  return event;
}

vtep::Event sync_event() {
  return vtep::Event{};
}

std::string scenario_line(const vtep::Event& event) {
  char text[160];
  std::string line;
  auto frame = [&](const char* verb) {
    line = std::string(verb) + " " + std::to_string(event.port & 3) + " ";
    static const char* digits = "0123456789abcdef";
    for (uint8_t byte : event.frame.bytes) {
      line += digits[byte >> 4];
      line += digits[byte & 15];
    }
    if (event.frame.rx_er_index >= 0) line += " rx_er=" + std::to_string(event.frame.rx_er_index);
    if (event.gap != 12) line += " gap=" + std::to_string(event.gap);
  };
  switch (event.kind) {
    case vtep::kEventNet: frame("net"); break;
    case vtep::kEventHost: frame("host"); break;
    case vtep::kEventWrite:
      snprintf(text, sizeof text, "write 0x%04x 0x%08x", event.address, event.value);
      line = text;
      break;
    case vtep::kEventCmd:
      snprintf(text, sizeof text, "cmd %s %s %u", kOpNames[event.op_word & 15],
               kTableNames[(event.op_word >> 4) & 3], event.op_word >> 16);
      line = text;
      for (int i = 0; i < 7; i++) {
        snprintf(text, sizeof text, " 0x%08x", event.data[i]);
        line += text;
      }
      break;
    case vtep::kEventLink:
      line = "link " + std::to_string(event.port) + (event.up ? " up" : " down");
      break;
    case vtep::kEventSync: line = "sync"; break;
    case vtep::kEventExpectReason:
      line = "expect_reason " + std::to_string(event.port) + " " + vtep::reason_name(event.reason);
      break;
  }
  return line;
}
