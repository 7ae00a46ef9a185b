// ----------------------------------------------------------------------------
// frames.h : tunnel frames and table entries for directed tests
// ----------------------------------------------------------------------------
#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "vtep_model.h"

using Bytes = std::vector<uint8_t>;

// ============================================================================
// Headers
// ============================================================================
Bytes ethernet(uint64_t destination, uint64_t source, uint16_t type, const Bytes& payload);
Bytes ipv4(uint32_t source, uint32_t destination, uint8_t protocol, const Bytes& payload);
Bytes ipv6(const vtep::Address16& source, const vtep::Address16& destination, uint8_t next,
           const Bytes& payload);
Bytes udp(uint16_t source_port, uint16_t destination_port, const Bytes& payload);
Bytes vxlan(uint32_t vni, const Bytes& inner);
Bytes geneve(uint32_t vni, int option_words, const Bytes& inner);
Bytes with_fcs(Bytes frame);

vtep::Address16 ipv6_address(uint64_t high, uint64_t low);

// ============================================================================
// Endpoints and workloads
// ============================================================================
struct Endpoint {
  bool     outer_v6 = false;
  uint32_t source4 = 0;
  vtep::Address16 source6{};
  uint32_t vni = 0;
  int      tenant = 0;
  int      id = 0;
  int      host_port = 0;

  vtep::Address16 key_source() const;
  vtep::EntryWords entry() const;
};

struct Workload {
  bool     v6 = false;
  uint64_t mac = 0;
  uint32_t address4 = 0;
  vtep::Address16 address6{};

  vtep::EntryWords binding(int tenant, int endpoint) const;
};

// inner frame of exactly length bytes without FCS (at least the minimum)
Bytes inner_frame(const Workload& source, int length, uint8_t fill = 0);

// outer frame: VXLAN, or Geneve when option_words >= 0, with FCS
Bytes tunnel_frame(const Endpoint& endpoint, const Bytes& inner, int option_words = -1);

// offset of the inner frame in a tunnel frame
int inner_offset(const Endpoint& endpoint, int option_words = -1);

// the frame with a tag after its source MAC and a new FCS
Bytes with_tag(const Bytes& frame, uint16_t tci, uint16_t tpid = 0x8100);

// ============================================================================
// Neighbor Discovery
// ============================================================================
// Extension header of an inner IPv6 packet by its next header code and its
// length in bytes. Hop-by-hop and destination options are padded with PadN.
struct Extension {
  uint8_t code = 0;
  int     length = 8;
};

// ICMPv6 message of type 133 to 137, fixed part then options. Types 135 to
// 137 carry the target at bytes 8 to 23.
Bytes nd_message(int type, const vtep::Address16& target, const Bytes& options = {});

// source (1) or target (2) link-layer address option
Bytes lladdr_option(int type, uint64_t mac);

// option of any other type, length bytes in units of 8
Bytes filler_option(int type, int length);

// Inner IPv6 frame with the chain in order, then the upper layer. An ICMPv6
// checksum is filled in. flow is the traffic class and flow label (28 bits),
// which tells otherwise equal frames apart.
Bytes ipv6_inner(uint64_t mac, const vtep::Address16& source, const vtep::Address16& destination,
                 const std::vector<Extension>& chain, uint8_t upper, const Bytes& payload,
                 uint32_t flow = 0);

// Neighbor Advertisement of a workload to all nodes, 78 inner bytes without
// options or chain
Bytes advertisement(const Workload& source, const vtep::Address16& target,
                    const Bytes& options = {}, uint32_t flow = 0,
                    const std::vector<Extension>& chain = {});

// Neighbor Solicitation from :: to the target's solicited-node group
Bytes dad_solicitation(uint64_t mac, const vtep::Address16& target,
                       const std::vector<Extension>& chain = {}, uint32_t flow = 0);

// ============================================================================
// Scenario events
// ============================================================================
vtep::Event net_event(int port, const Bytes& frame, int gap = 12, int rx_er = -1);
vtep::Event host_event(int port, const Bytes& frame, int gap = 12, int rx_er = -1);
vtep::Event command_event(int opcode, int table, int tag, const vtep::EntryWords& data);
vtep::Event write_event(uint16_t address, uint32_t value);
vtep::Event link_event(int port, bool up);
vtep::Event sync_event();

// one scenario line for an event, as the Test Scenario Format gives it
std::string scenario_line(const vtep::Event& event);
