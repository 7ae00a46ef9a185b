// ----------------------------------------------------------------------------
// frames.h : frame builder for the model's unit tests
// ----------------------------------------------------------------------------
#pragma once
#include <cstdint>
#include <vector>

#include "vtep_model.h"

namespace frames {

using Bytes = std::vector<uint8_t>;

inline void put16(Bytes& b, int value) {
  b.push_back(uint8_t(value >> 8));
  b.push_back(uint8_t(value));
}

inline void put32(Bytes& b, uint32_t value) {
  put16(b, int(value >> 16));
  put16(b, int(value & 0xFFFF));
}

inline void put_mac(Bytes& b, uint64_t mac) {
  for (int k = 5; k >= 0; --k) b.push_back(uint8_t(mac >> (8 * k)));
}

inline void ethernet(Bytes& b, uint64_t destination, uint64_t source, int type) {
  put_mac(b, destination);
  put_mac(b, source);
  put16(b, type);
}

// ============================================================================
// Inner frames
// ============================================================================
inline Bytes inner_ipv4(uint64_t mac, uint32_t address, int length = 60) {
  Bytes b;
  ethernet(b, 0x020000000001ULL, mac, 0x0800);
  b.insert(b.end(), {0x45, 0, 0, 0, 0, 0, 0, 0, 64, 17, 0, 0});
  put32(b, address);
  put32(b, 0x0A000001);
  b[16] = uint8_t((length - 14) >> 8);
  b[17] = uint8_t(length - 14);
  while (int(b.size()) < length) b.push_back(uint8_t(b.size()));
  b.resize(size_t(length));
  return b;
}

inline Bytes inner_ipv6(uint64_t mac, const vtep::Address16& address, int length = 78) {
  Bytes b;
  ethernet(b, 0x020000000001ULL, mac, 0x86DD);
  b.insert(b.end(), {0x60, 0, 0, 0, 0, 0, 17, 64});
  b.insert(b.end(), address.begin(), address.end());
  for (int k = 0; k < 16; ++k) b.push_back(k == 15);
  while (int(b.size()) < length) b.push_back(uint8_t(b.size()));
  b.resize(size_t(length));
  return b;
}

inline Bytes inner_arp(uint64_t mac, uint64_t sender, uint32_t address) {
  Bytes b;
  ethernet(b, 0xFFFFFFFFFFFFULL, mac, 0x0806);
  put16(b, 1);
  put16(b, 0x0800);
  b.push_back(6);
  b.push_back(4);
  put16(b, 1);
  put_mac(b, sender);
  put32(b, address);
  put_mac(b, 0);
  put32(b, 0x0A000001);
  return b;
}

// ============================================================================
// Outer frames
// ============================================================================
struct Outer {
  bool ipv6 = false;
  uint32_t source4 = 0xC0000201;
  vtep::Address16 source6{};
  bool geneve = false;
  int option_words = 0;
  uint32_t vni = 100;
  int trailer = 0;        // bytes between the IP end and the FCS
  int cut = 0;            // bytes removed before the FCS
  bool bad_fcs = false;
};

inline uint16_t ip_checksum(const Bytes& b, size_t start) {
  uint32_t sum = 0;
  for (size_t k = start; k < start + 20; k += 2) sum += uint32_t(b[k]) << 8 | b[k + 1];
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return uint16_t(~sum);
}

inline Bytes tunnel(const Outer& o, const Bytes& inner) {
  Bytes tunnel_header;
  if (o.geneve) {
    tunnel_header = {uint8_t(o.option_words), 0, 0x65, 0x58};
  } else {
    tunnel_header = {0x08, 0, 0, 0};
  }
  put32(tunnel_header, o.vni << 8);
  for (int k = 0; k < 4 * o.option_words; ++k) tunnel_header.push_back(uint8_t(0xA0 + k));

  int udp_length = 8 + int(tunnel_header.size() + inner.size());
  Bytes b;
  ethernet(b, 0x02AA00000001ULL, 0x02BB00000002ULL, o.ipv6 ? 0x86DD : 0x0800);
  if (o.ipv6) {
    b.insert(b.end(), {0x60, 0, 0, 0});
    put16(b, udp_length);
    b.push_back(17);
    b.push_back(64);
    b.insert(b.end(), o.source6.begin(), o.source6.end());
    for (int k = 0; k < 16; ++k) b.push_back(k == 0 ? 0x20 : k == 15 ? 2 : 0);
  } else {
    b.insert(b.end(), {0x45, 0});
    put16(b, 20 + udp_length);
    b.insert(b.end(), {0, 0, 0, 0, 64, 17, 0, 0});
    put32(b, o.source4);
    put32(b, 0xC0000202);
    uint16_t sum = ip_checksum(b, 14);
    b[24] = uint8_t(sum >> 8);
    b[25] = uint8_t(sum);
  }
  put16(b, 49152);
  put16(b, o.geneve ? 6081 : 4789);
  put16(b, udp_length);
  put16(b, 0);
  b.insert(b.end(), tunnel_header.begin(), tunnel_header.end());
  b.insert(b.end(), inner.begin(), inner.end());
  for (int k = 0; k < o.trailer; ++k) b.push_back(0xEE);
  b.resize(b.size() - size_t(o.cut));
  vtep::append_fcs(b);
  if (o.bad_fcs) b.back() ^= 0x01;
  return b;
}

inline vtep::RxFrame rx(const Bytes& bytes, int rx_er = -1) {
  vtep::RxFrame frame;
  frame.bytes = bytes;
  frame.rx_er_index = rx_er;
  return frame;
}

// the same frame with a tag inserted after the source MAC and a new FCS
inline Bytes tagged(const Bytes& frame, int tci, int tpid = 0x8100) {
  Bytes b(frame.begin(), frame.end() - 4);
  Bytes tag;
  put16(tag, tpid);
  put16(tag, tci);
  b.insert(b.begin() + 12, tag.begin(), tag.end());
  vtep::append_fcs(b);
  return b;
}

// plain frame with a good FCS
inline Bytes plain(Bytes b) {
  vtep::append_fcs(b);
  return b;
}

}  // namespace frames
