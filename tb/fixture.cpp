// ----------------------------------------------------------------------------
// fixture.cpp : endpoints, bindings and directed scenario writers
// ----------------------------------------------------------------------------
#include "fixture.h"

#include <functional>
#include <stdexcept>
#include <unordered_map>

#include "scenario.h"
#include "verilated_vpi.h"

// ============================================================================
// Event lists
// ============================================================================
EventList::EventList() {
  model.reset();
}

void EventList::comment(const std::string& text) {
  lines.push_back("");
  lines.push_back("# " + text);
}

vtep::Verdict EventList::add(const vtep::Event& event) {
  events.push_back(event);
  lines.push_back(scenario_line(event));
  vtep::Result result{};
  vtep::Verdict verdict = vtep::apply_event(model, event, &result);
  if (event.kind == vtep::kEventCmd) model.write_register(vtep::kRegResultPop, 0);
  if (event.kind == vtep::kEventSync) {
    for (int in = 0; in < vtep::kPorts; in++)
      for (int out = 0; out < vtep::kPorts; out++) model.expected(in, out).clear();
    model.log().clear();
  }
  return verdict;
}

void EventList::expect(int port, int reason) {
  vtep::Event event;
  event.kind = vtep::kEventExpectReason;
  event.port = port;
  event.reason = reason;
  add(event);
}

void EventList::net(int port, const Bytes& frame, int gap, int rx_er) {
  add(net_event(port, frame, gap, rx_er));
}

void EventList::host(int port, const Bytes& frame, int gap, int rx_er) {
  add(host_event(port + 4, frame, gap, rx_er));
}

void EventList::command(int opcode, int table, const vtep::EntryWords& data) {
  add(command_event(opcode, table, next_tag++, data));
}

std::string EventList::text() const {
  std::string out;
  for (const auto& line : lines) out += line + "\n";
  return out;
}

// ============================================================================
// World
// ============================================================================
World::World() {
  for (int i = 0; i < 8; i++) {
    Endpoint endpoint;
    endpoint.outer_v6 = i % 2 == 1;
    endpoint.source4 = 0xC6336400u + uint32_t(i + 1);           // 198.51.100.x
    endpoint.source6 = ipv6_address(0x20010db800010000ULL, uint64_t(i + 1));
    endpoint.vni = 5000 + uint32_t(i);
    endpoint.tenant = 10 + i;
    endpoint.id = 100 + i;
    endpoint.host_port = i % 4;
    endpoints.push_back(endpoint);

    Workload workload;
    workload.v6 = i % 3 == 2;
    workload.mac = 0x021000000000ULL | uint64_t(i + 1);
    workload.address4 = 0x0A000100u + uint32_t(i + 1);
    workload.address6 = ipv6_address(0xfd00000000000010ULL, uint64_t(i + 1));
    workloads.push_back(workload);
  }
}

void World::install(EventList& list) const {
  list.comment("endpoints and their bound workloads");
  for (size_t i = 0; i < endpoints.size(); i++) {
    list.command(vtep::kInsert, vtep::kEndpoint, endpoints[i].entry());
    const Workload& workload = workloads[i];
    list.command(vtep::kInsert, workload.v6 ? vtep::kBind6 : vtep::kBind4,
                 workload.binding(endpoints[i].tenant, endpoints[i].id));
  }
}

Bytes World::frame(int index, int inner_length, int option_words, uint8_t fill) const {
  return tunnel_frame(endpoints[index], inner_frame(workloads[index], inner_length, fill),
                      option_words);
}

// ============================================================================
// Directed scenarios
// ============================================================================
namespace {

// outer frame with its FCS recomputed after an edit
Bytes refcs(Bytes frame) {
  frame.resize(frame.size() - 4);
  return with_fcs(frame);
}

Bytes bad_fcs(Bytes frame) {
  frame.back() ^= 0x5A;
  return frame;
}

Bytes with_trailer(const Bytes& frame, int length) {
  Bytes out(frame.begin(), frame.end() - 4);
  for (int i = 0; i < length; i++) out.push_back(uint8_t(0xE0 + i));
  return with_fcs(out);
}

void write_trailer(EventList& list) {
  World world;
  world.install(list);
  list.sync();
  for (int index : {0, 1}) {
    int options = index == 1 ? 63 : -1;
    Bytes good = world.frame(index, 60, options);
    list.comment(std::string(index ? "Geneve over IPv6, 252 option bytes" : "VXLAN over IPv4") +
                 ": reference frame");
    list.expect(0, vtep::kPass);
    list.net(0, good);
    list.sync();

    for (int trailer : {1, 1000}) {
      list.comment(std::to_string(trailer) + "-byte trailer, good FCS");
      list.expect(0, vtep::kOuterLength);
      list.net(0, with_trailer(good, trailer));
      list.sync();
      list.comment(std::to_string(trailer) + "-byte trailer, bad FCS");
      list.expect(0, vtep::kRxError);
      list.net(0, bad_fcs(with_trailer(good, trailer)));
      list.sync();
    }

    list.comment("frame ends 10 bytes before its IP end");
    Bytes shorter(good.begin(), good.end() - 14);
    list.expect(0, vtep::kOuterLength);
    list.net(0, with_fcs(shorter));
    list.sync();

    list.comment("bad outer FCS found after cut-through started");
    list.expect(0, vtep::kRxError);
    list.net(0, bad_fcs(world.frame(index, 1000, options)));
    list.sync();
    list.comment("bad outer FCS and RX_ER late in a long frame");
    Bytes long_frame = world.frame(index, 1400, options);
    list.expect(0, vtep::kRxError);
    list.net(0, long_frame, 12, int(long_frame.size()) - 20);
    list.sync();
  }
}

// Finds a key variant whose bucket in the given bank is wanted.
template <typename Make>
vtep::EntryWords search(int table, int bank, int wanted, int& counter, Make make) {
  for (int tries = 0; tries < 200000; tries++) {
    vtep::EntryWords entry = make(counter++);
    if (vtep::bucket_index(table, bank, entry) == wanted) return entry;
  }
  throw std::runtime_error("no key found for bucket " + std::to_string(wanted));
}

void write_parity(EventList& list) {
  World world;
  world.install(list);
  list.sync();
  auto endpoint_variant = [&](int n) {
    Endpoint endpoint = world.endpoints[0];
    endpoint.source4 = 0xCB007100u + uint32_t(n);                // 203.0.113.x
    endpoint.vni = 70000 + uint32_t(n);
    endpoint.tenant = 200 + n % 100;
    endpoint.id = 300 + n % 500;
    return endpoint.entry();
  };
  int counter = 0;

  // ==========================================================================
  // Unrelated slot of a bucket read by a bound frame
  // ==========================================================================
  list.comment("a second endpoint shares the bank 0 bucket of endpoint 0");
  int bucket = vtep::bucket_index(vtep::kEndpoint, 0, world.endpoints[0].entry());
  vtep::EntryWords neighbour = search(vtep::kEndpoint, 0, bucket, counter, endpoint_variant);
  list.command(vtep::kInsert, vtep::kEndpoint, neighbour);
  int32_t location = list.model.locate(vtep::kEndpoint, neighbour);
  int32_t own = list.model.locate(vtep::kEndpoint, world.endpoints[0].entry());
  list.expect(0, vtep::kPass);
  list.net(0, world.frame(0, 80));
  list.sync();

  list.comment("parity error in the neighbour's word 2 drops the frame");
  vtep::EntryWords inject{};
  inject[0] = uint32_t(location) | 2u << 16;
  list.command(vtep::kInject, vtep::kEndpoint, inject);
  list.command(vtep::kReadSlot, vtep::kEndpoint, inject);
  list.expect(0, vtep::kParity);
  list.net(0, world.frame(0, 80));
  list.sync();

  list.comment("repair: clear the bad slot, a good slot is left alone");
  vtep::EntryWords clear{};
  clear[0] = uint32_t(location);
  list.command(vtep::kClearSlot, vtep::kEndpoint, clear);
  clear[0] = uint32_t(own);
  list.command(vtep::kClearSlot, vtep::kEndpoint, clear);
  list.expect(0, vtep::kPass);
  list.net(0, world.frame(0, 80));
  list.command(vtep::kFind, vtep::kEndpoint, neighbour);
  list.sync();

  list.comment("the same in the IPv4 binding table, tenant known");
  const Workload& workload = world.workloads[0];
  int tenant = world.endpoints[0].tenant;
  int endpoint_id = world.endpoints[0].id;
  int bind_bucket = vtep::bucket_index(vtep::kBind4, 0, workload.binding(tenant, endpoint_id));
  vtep::EntryWords other = search(vtep::kBind4, 0, bind_bucket, counter, [&](int n) {
    Workload variant = workload;
    variant.mac = 0x023000000000ULL + uint64_t(n);
    variant.address4 = 0x0A100000u + uint32_t(n);
    return variant.binding(tenant, endpoint_id);
  });
  list.command(vtep::kInsert, vtep::kBind4, other);
  int32_t other_location = list.model.locate(vtep::kBind4, other);
  inject[0] = uint32_t(other_location) | 1u << 16;
  list.command(vtep::kInject, vtep::kBind4, inject);
  list.expect(0, vtep::kParity);
  list.net(0, world.frame(0, 80));
  list.sync();
  clear[0] = uint32_t(other_location);
  list.command(vtep::kClearSlot, vtep::kBind4, clear);
  list.command(vtep::kClearSlot, vtep::kBind4, clear);
  list.expect(0, vtep::kPass);
  list.net(0, world.frame(0, 80));
  list.sync();

  // ==========================================================================
  // Slot on a cuckoo path during an insert
  // ==========================================================================
  // The new key's two buckets are filled first. Each bank 1 occupant needs
  // its own bank 0 bucket full, so that bucket is filled before it.
  list.comment("fill both buckets of a new endpoint key");
  vtep::EntryWords fresh = endpoint_variant(counter++);
  int row0 = vtep::bucket_index(vtep::kEndpoint, 0, fresh);
  int row1 = vtep::bucket_index(vtep::kEndpoint, 1, fresh);
  std::vector<vtep::EntryWords> first;
  for (int i = 0; i < 2; i++) {
    first.push_back(search(vtep::kEndpoint, 0, row0, counter, endpoint_variant));
    list.command(vtep::kInsert, vtep::kEndpoint, first.back());
  }
  for (int i = 0; i < 2; i++) {
    vtep::EntryWords occupant = search(vtep::kEndpoint, 1, row1, counter, endpoint_variant);
    int own_row = vtep::bucket_index(vtep::kEndpoint, 0, occupant);
    for (int k = 0; k < 2; k++)
      list.command(vtep::kInsert, vtep::kEndpoint,
                   search(vtep::kEndpoint, 0, own_row, counter, endpoint_variant));
    list.command(vtep::kInsert, vtep::kEndpoint, occupant);
  }

  list.comment("parity error in the first occupant's slot, then the insert");
  int32_t path_slot = list.model.locate(vtep::kEndpoint, first[0]);
  inject[0] = uint32_t(path_slot) | 4u << 16;
  list.command(vtep::kInject, vtep::kEndpoint, inject);
  list.command(vtep::kInsert, vtep::kEndpoint, fresh);
  list.command(vtep::kFind, vtep::kEndpoint, first[0]);
  list.command(vtep::kFind, vtep::kEndpoint, first[1]);
  list.command(vtep::kFind, vtep::kEndpoint, fresh);
  list.sync();

  list.comment("parity error in a bucket that the path search reads");
  vtep::EntryWords second = endpoint_variant(counter++);
  row0 = vtep::bucket_index(vtep::kEndpoint, 0, second);
  row1 = vtep::bucket_index(vtep::kEndpoint, 1, second);
  first.clear();
  for (int i = 0; i < 2; i++) {
    first.push_back(search(vtep::kEndpoint, 0, row0, counter, endpoint_variant));
    list.command(vtep::kInsert, vtep::kEndpoint, first.back());
  }
  for (int i = 0; i < 2; i++) {
    vtep::EntryWords occupant = search(vtep::kEndpoint, 1, row1, counter, endpoint_variant);
    int own_row = vtep::bucket_index(vtep::kEndpoint, 0, occupant);
    for (int k = 0; k < 2; k++)
      list.command(vtep::kInsert, vtep::kEndpoint,
                   search(vtep::kEndpoint, 0, own_row, counter, endpoint_variant));
    list.command(vtep::kInsert, vtep::kEndpoint, occupant);
  }
  int path_row = vtep::bucket_index(vtep::kEndpoint, 1, first[0]);
  for (int i = 0; i < 2; i++) {
    vtep::EntryWords occupant = search(vtep::kEndpoint, 1, path_row, counter, endpoint_variant);
    int own_row = vtep::bucket_index(vtep::kEndpoint, 0, occupant);
    for (int k = 0; k < 2; k++)
      list.command(vtep::kInsert, vtep::kEndpoint,
                   search(vtep::kEndpoint, 0, own_row, counter, endpoint_variant));
    list.command(vtep::kInsert, vtep::kEndpoint, occupant);
    if (i == 0) inject[0] = uint32_t(list.model.locate(vtep::kEndpoint, occupant));
  }
  list.command(vtep::kInject, vtep::kEndpoint, inject);
  list.command(vtep::kInsert, vtep::kEndpoint, second);
  list.command(vtep::kFind, vtep::kEndpoint, first[0]);
  list.command(vtep::kFind, vtep::kEndpoint, second);
  list.expect(0, vtep::kPass);
  list.net(0, world.frame(0, 64));
  list.sync();
}

void write_host_down(EventList& list) {
  World world;
  world.install(list);
  list.sync();
  list.comment("host port 0 reports link down: its frames are HOST_DOWN");
  list.link(4, false);
  list.expect(0, vtep::kHostDown);
  list.net(0, world.frame(0, 100));
  list.expect(1, vtep::kHostDown);
  list.net(1, world.frame(4, 100));
  list.expect(2, vtep::kPass);
  list.net(2, world.frame(1, 100));
  list.sync();
  list.comment("network port 1 down: host port 1 frames are dropped on the return path");
  list.link(1, false);
  list.host(1, with_fcs(ethernet(0x02BB00000001ULL, 0x0210000000AAULL, 0x88B5, Bytes(60, 0x11))));
  list.host(2, with_fcs(ethernet(0x02BB00000002ULL, 0x0210000000ABULL, 0x88B5, Bytes(60, 0x22))));
  list.sync();
  list.comment("both links back");
  list.link(4, true);
  list.link(1, true);
  list.net(0, world.frame(0, 100));
  list.host(1, with_fcs(ethernet(0x02BB00000001ULL, 0x0210000000AAULL, 0x88B5, Bytes(80, 0x33))));
  list.sync();
}

void write_backpressure(EventList& list) {
  World world;
  world.install(list);
  list.sync();
  list.comment("bursts from all four network ports to host port 0");
  for (int round = 0; round < 2; round++) {
    for (int port = 0; port < 4; port++) {
      int index = round == 0 ? 0 : 4;
      list.net(port, world.frame(index, 900 + 10 * port + round, -1, uint8_t(16 * port + round)),
               12);
    }
  }
  list.comment("bursts to host port 1 with minimum frames, back to back");
  for (int n = 0; n < 24; n++) list.net(n % 4, world.frame(n % 2 ? 5 : 1, 60, -1, uint8_t(n)), 12);
  list.sync();
}

void write_inner_types(EventList& list) {
  World world;
  world.install(list);
  list.sync();
  const Endpoint& endpoint = world.endpoints[0];
  const Workload& workload = world.workloads[0];
  list.comment("unsupported inner frames are charged to the tenant");
  Bytes tagged = ethernet(0x020000000001ULL, workload.mac, 0x8100,
                          {0x00, 0x05, 0x08, 0x00, 0x45, 0, 0, 20});
  tagged.resize(80, 0);
  list.expect(0, vtep::kInnerType);
  list.net(0, tunnel_frame(endpoint, tagged));
  Bytes other_type = ethernet(0x020000000001ULL, workload.mac, 0x88B5, Bytes(60, 1));
  list.expect(0, vtep::kInnerType);
  list.net(0, tunnel_frame(endpoint, other_type));
  Bytes short_ipv4 = inner_frame(workload, 34);
  short_ipv4.resize(30);
  list.expect(0, vtep::kInnerType);
  list.net(0, tunnel_frame(endpoint, short_ipv4));
  list.expect(0, vtep::kInnerLength);
  list.net(0, tunnel_frame(endpoint, inner_frame(workload, 1515)));
  Bytes arp = ethernet(0xFFFFFFFFFFFFULL, workload.mac, 0x0806,
                       {0, 1, 8, 0, 6, 4, 0, 1});
  for (int i = 5; i >= 0; i--) arp.push_back(uint8_t((workload.mac ^ 1) >> (8 * i)));
  for (int i = 3; i >= 0; i--) arp.push_back(uint8_t(workload.address4 >> (8 * i)));
  arp.resize(60, 0);
  list.expect(0, vtep::kLladdr);
  list.net(0, tunnel_frame(endpoint, arp));
  list.comment("the bound workload passes, another address of it does not");
  list.expect(0, vtep::kPass);
  list.net(0, world.frame(0, 60));
  Workload forged = workload;
  forged.address4 ^= 0x10;
  list.expect(0, vtep::kBindingMiss);
  list.net(0, tunnel_frame(endpoint, inner_frame(forged, 60)));
  Workload elsewhere = workload;
  elsewhere.mac ^= 0x100;
  list.command(vtep::kInsert, vtep::kBind4, elsewhere.binding(endpoint.tenant, 999));
  list.expect(0, vtep::kEndpointMismatch);
  list.net(0, tunnel_frame(endpoint, inner_frame(elsewhere, 60)));
  list.sync();
}

}  // namespace

std::vector<ScenarioWriter>& scenario_writers() {
  static std::vector<ScenarioWriter> writers = {
      {"directed_r4_trailer", "trailers, short frames and late FCS errors", write_trailer},
      {"directed_r5_parity", "parity errors on a cuckoo path and in a bucket",
       write_parity},
      {"directed_host_down", "host and network ports with link down", write_host_down},
      {"directed_backpressure", "bursts from four uplinks to one host port",
       write_backpressure},
      {"directed_inner_types", "inner frame drops charged to the tenant", write_inner_types},
      {"directed_fcs_fields", "header fields that end in the FCS", write_fcs_fields},
  };
  return writers;
}

// ============================================================================
// Counter reconciliation
// ============================================================================
namespace {

// A frame waits in a host queue for at most a full queue's wire time:
// 12,288 bytes and 256 frames of 20 bytes of preamble and gap, 139.3 us.
constexpr uint64_t kQueueWait = 150 * kUs;

void* find_signal(const std::string& path) {
  std::string full = "top.vtep_top." + path;
  return vpi_handle_by_name(const_cast<PLI_BYTE8*>(full.c_str()), nullptr);
}

uint32_t read_signal(void* handle) {
  s_vpi_value value;
  value.format = vpiIntVal;
  vpi_get_value(static_cast<vpiHandle>(handle), &value);
  return uint32_t(value.value.integer);
}

std::string number(uint64_t value) { return std::to_string(value); }

uint16_t field16(const Bytes& frame, size_t at) {
  return uint16_t(frame[at] << 8 | frame[at + 1]);
}

// S and E of a tunnel frame, from its data without the FCS. Checks that only
// choose a drop reason are left out.
bool inner_bounds(const Bytes& data, size_t& start, size_t& end) {
  size_t size = data.size();
  if (size < 18) return false;
  size_t ip = 14;
  uint16_t type = field16(data, 12);
  if (type == 0x8100) {
    ip = 18;
    type = field16(data, 16);
  }
  size_t udp_at;
  if (type == 0x0800) {
    if (size < ip + 28 || data[ip] != 0x45 || data[ip + 9] != 17) return false;
    end = ip + field16(data, ip + 2);
    udp_at = ip + 20;
  } else if (type == 0x86DD) {
    if (size < ip + 48 || data[ip] >> 4 != 6 || data[ip + 6] != 17) return false;
    end = ip + 40 + field16(data, ip + 4);
    udp_at = ip + 40;
  } else {
    return false;
  }
  size_t header = udp_at + 8;
  if (size < header + 8) return false;
  uint16_t port = field16(data, udp_at + 2);
  if (port == 4789)
    start = header + 8;
  else if (port == 6081)
    start = header + 8 + 4 * size_t(data[header] & 0x3F);
  else
    return false;
  return start + 14 <= end && end <= size && end - start <= 1514;
}

std::string padded_key(const Bytes& data, size_t from, size_t to) {
  std::string key(data.begin() + long(from), data.begin() + long(to));
  if (key.size() < 60) key.resize(60, '\0');
  return key;
}

// Two received frames that give the same output with different measures
// leave the measure undecided (-1).
using Measures = std::unordered_map<std::string, int>;

void add_candidate(Measures& measures, std::string key, int bytes) {
  auto [it, fresh] = measures.emplace(std::move(key), bytes);
  if (!fresh && it->second != bytes) it->second = -1;
}

}  // namespace

std::vector<std::string> reconcile(const CounterSums& sums) {
  std::vector<std::string> failures;
  uint32_t frames_in = sums.passed_frames + sums.bypassed;
  uint32_t bytes_in = sums.passed_bytes + uint32_t(vtep::kBypassBytes) * sums.bypassed;
  uint32_t frames_out = 0, bytes_out = 0;
  for (int h = 0; h < 4; h++) {
    frames_out += sums.tx_frames[h] + sums.discarded[h];
    bytes_out += sums.left_bytes[h] + sums.discarded_bytes[h];
    if (sums.left_frames[h] != sums.tx_frames[h])
      failures.push_back(port_name(4 + h) + " TX_FRAMES is " + number(sums.tx_frames[h]) +
                         ", but " + number(sums.left_frames[h]) + " frames left its pins whole");
  }
  if (frames_in != frames_out)
    failures.push_back("frames: " + number(sums.passed_frames) + " passed and " +
                       number(sums.bypassed) + " bypassed, but TX_FRAMES plus DISCARDED of "
                       "the host ports is " + number(frames_out));
  if (bytes_in != bytes_out)
    failures.push_back("bytes: " + number(sums.passed_bytes) + " passed and " +
                       number(sums.bypassed) + " bypassed give " + number(bytes_in) +
                       ", but W plus DISCARDED_BYTES of the host ports is " + number(bytes_out));
  return failures;
}

Reconciliation::Reconciliation(Bench& bench, bool stand_in) : bench_(bench) {
  core_rst_ = find_signal("u_clock_reset.core_rst");
  core_rst_global_ = find_signal("u_clock_reset.core_rst_global");
  if (!stand_in) accessible_ = find_signal("u_core.u_registers.accessible");
  if (!core_rst_) missing_ = "u_clock_reset.core_rst";
  else if (!core_rst_global_) missing_ = "u_clock_reset.core_rst_global";
  else if (!stand_in && !accessible_) missing_ = "u_core.u_registers.accessible";
  if (missing_.empty()) bench.sim.add_monitor(this);
  active() = this;
}

Reconciliation::~Reconciliation() {
  bench_.sim.remove_monitor(this);
  if (active() == this) active() = nullptr;
}

// Only master nibbles are taken, on rising sck edges of write transactions.
void Reconciliation::before_eval(uint64_t) {
  auto& top = bench_.sim.top();
  bool sck = top.qspi_sck;
  if (top.qspi_cs_n) nibbles_ = 0;
  else if (sck && !last_sck_) take_nibble(uint8_t(top.qspi_io & 0xF));
  last_sck_ = sck;
}

void Reconciliation::take_nibble(uint8_t nibble) {
  int index = nibbles_++;
  if (index < 2) {
    command_ = uint8_t(command_ << 4 | nibble);
    return;
  }
  if (index < 6) {
    address_ = uint16_t(address_ << 4 | nibble);
    return;
  }
  if (command_ != 0x02) return;
  word_ = word_ << 4 | nibble;
  if ((index - 6) % 8 != 7) return;

  uint16_t address = uint16_t(address_ + (index - 6) / 8);
  if (address >= reg::kCmdData0 && address < reg::kCmdOp)
    command_data_[address - reg::kCmdData0] = word_;

  // tenant, entry bits 152 to 161
  bool insert = (word_ & 0xF) == vtep::kInsert && (word_ >> 4 & 3) == vtep::kEndpoint;
  if (address == reg::kCmdOp && insert)
    tenants_.insert(int(command_data_[4] >> 24 | (command_data_[5] & 3) << 8));
}

// A soft reset is under way from the core reset until STATUS reads ready.
void Reconciliation::after_eval(uint64_t now) {
  bool asserted = read_signal(core_rst_) != 0;
  if (asserted && !in_reset_) {
    in_reset_ = true;
    reset_start_ = now;
    since_ = now;
    rebased_ = false;
    base_ = CounterSums{};
    tenant_base_.clear();
    global_ = false;
    waiting_ready_ = false;
  }
  if (asserted && !global_ && read_signal(core_rst_global_)) global_ = true;
  if (!asserted && in_reset_) {
    in_reset_ = false;
    released_ = true;
    reset_end_ = now;
    waiting_ready_ = accessible_ != nullptr;
  }
  if (waiting_ready_ && read_signal(accessible_)) {
    waiting_ready_ = false;
    reset_end_ = now;
  }
}

bool Reconciliation::crossed_soft_reset(std::string& why) const {
  uint64_t from = reset_start_ > kQueueWait ? reset_start_ - kQueueWait : 0;
  for (int port = 0; port < 4; port++) {
    uint64_t byte_time = bench_.period_ps(port);
    for (const auto& frame : bench_.sources[port]->sent()) {
      uint64_t end = frame.first_byte_time + frame.bytes.size() * byte_time;
      if (end >= from && frame.first_byte_time <= reset_end_) {
        why = port_name(port) + " received a frame from " + number(frame.first_byte_time / kNs) +
              " ns";
        return true;
      }
    }
  }
  for (int port = 4; port < kPorts; port++)
    for (const auto& frame : bench_.sinks[port]->frames())
      if (frame.end_time >= reset_start_ && frame.first_byte_time <= reset_end_) {
        why = port_name(port) + " sent a frame from " + number(frame.first_byte_time / kNs) +
              " ns";
        return true;
      }
  return false;
}

// Each frame that left a host port whole is traced to the frame it came
// from. A delivered frame measures L = E - S of that frame, because padding
// hides L below 60 bytes, and a bypassed one 1,514 bytes.
void Reconciliation::measure_pins(CounterSums& sums, std::vector<std::string>& failures) const {
  Measures delivered;
  std::array<Measures, 4> bypassed;
  for (int port = 0; port < 4; port++) {
    for (const auto& frame : bench_.sources[port]->sent()) {
      if (frame.aborted || frame.rx_er_byte >= 0) continue;
      size_t first = 0;
      if (frame.raw) {
        while (first < frame.bytes.size() && first < 8 && frame.bytes[first] != 0xD5) first++;
        if (first >= frame.bytes.size() || frame.bytes[first] != 0xD5) continue;
        first++;
      }
      Bytes received(frame.bytes.begin() + long(first), frame.bytes.end());
      if (received.size() < 64 || !vtep::fcs_good(received)) continue;
      received.resize(received.size() - 4);
      if (received.size() <= size_t(vtep::kBypassBytes))
        add_candidate(bypassed[port], padded_key(received, 0, received.size()),
                      vtep::kBypassBytes);
      size_t start = 0, end = 0;
      if (inner_bounds(received, start, end))
        add_candidate(delivered, padded_key(received, start, end), int(end - start));
    }
  }

  for (int h = 0; h < 4; h++) {
    for (const auto& frame : bench_.sinks[4 + h]->frames()) {
      if (frame.first_byte_time < since_ || frame.tx_error) continue;
      std::string at = port_name(4 + h) + " frame at " + number(frame.first_byte_time / kNs) +
                       " ns";
      if (frame.bytes.size() < 64 || !vtep::fcs_good(frame.bytes)) {
        failures.push_back(at + " left without TX_ER and with a bad FCS");
        continue;
      }
      std::string key(frame.bytes.begin(), frame.bytes.end() - 4);
      auto as_bypass = bypassed[h].find(key);
      auto as_inner = delivered.find(key);
      bool is_bypass = as_bypass != bypassed[h].end();
      bool is_inner = as_inner != delivered.end();
      if (is_bypass == is_inner || (is_inner && as_inner->second < 0)) {
        failures.push_back(at + (is_bypass || is_inner ? " has no single measure"
                                                       : " comes from no frame received") +
                           ": " + hex(frame.bytes, 40));
        continue;
      }
      sums.left_frames[h]++;
      sums.left_bytes[h] += uint32_t(is_bypass ? as_bypass->second : as_inner->second);
    }
  }
}

CounterSums Reconciliation::read_sums(std::vector<std::string>& failures) {
  CounterSums sums = read_counters(failures);
  measure_pins(sums, failures);
  return sums;
}

CounterSums Reconciliation::read_counters(std::vector<std::string>& failures) {
  CounterSums sums;
  for (int port = 0; port < kPorts; port++) {
    Words words = bench_.read(uint16_t(reg::kPortCounter + 16 * port), 16);
    if (words[14] || words[15] || (port < 4 && (words[12] || words[13])))
      failures.push_back(port_name(port) + " counters 12 to 15 read " + number(words[12]) + ", " +
                         number(words[13]) + ", " + number(words[14]) + ", " +
                         number(words[15]));
    if (port < 4) {
      sums.bypassed += words[vtep::kBypassed];
    } else {
      sums.tx_frames[port - 4] = words[vtep::kTxFrames];
      sums.discarded[port - 4] = words[vtep::kDiscarded];
      sums.discarded_bytes[port - 4] = words[vtep::kDiscardedBytes];
    }
  }

  // Only a tenant that an endpoint entry names can count a passed frame.
  // The equations hold modulo 2^32, so the low words suffice.
  tenant_now_.clear();
  if (tenants_.size() > 64) {
    Words words = bench_.read(reg::kTenant, 8 * vtep::kTenants);
    for (int tenant : tenants_)
      tenant_now_[tenant] = {words[size_t(8 * tenant)], words[size_t(8 * tenant + 2)]};
  } else {
    for (int tenant : tenants_) {
      Words words = bench_.read(uint16_t(reg::kTenant + 8 * tenant), 3);
      tenant_now_[tenant] = {words[0], words[2]};
    }
  }
  for (const auto& [tenant, counts] : tenant_now_) {
    auto base = tenant_base_.find(tenant);
    bool known = base != tenant_base_.end();
    sums.passed_frames += counts[0] - (known ? base->second[0] : 0);
    sums.passed_bytes += counts[1] - (known ? base->second[1] : 0);
  }
  sums.bypassed -= base_.bypassed;
  for (int h = 0; h < 4; h++) {
    sums.tx_frames[h] -= base_.tx_frames[h];
    sums.discarded[h] -= base_.discarded[h];
    sums.discarded_bytes[h] -= base_.discarded_bytes[h];
  }
  return sums;
}

// Counters and frames from here on form the check, in place of those since
// the last reset.
void Reconciliation::rebase() {
  base_ = CounterSums{};
  tenant_base_.clear();
  std::vector<std::string> failures;
  base_ = read_counters(failures);
  tenant_base_ = tenant_now_;
  since_ = bench_.sim.now();
  rebased_ = true;
}

Reconciliation*& Reconciliation::active() {
  static Reconciliation* current = nullptr;
  return current;
}

void Reconciliation::check(TestContext& context) {
  if (!missing_.empty()) {
    context.check(false, "reconciliation: no public signal " + missing_ + " in this build");
    return;
  }
  if (!released_) {
    context.check(false, "reconciliation: the core never left reset");
    return;
  }
  bool drained = bench_.wait_sources_idle(2000 * kUs) && bench_.wait_quiet(3 * kUs, 2000 * kUs);
  bench_.sim.advance(5 * kUs);
  drained = drained && bench_.sim.run_until([this] { return !in_reset_ && !waiting_ready_; },
                                            4000 * kUs);
  if (!drained) {
    context.check(false, "reconciliation: traffic did not drain");
    return;
  }
  std::string why;
  if (!global_ && !rebased_ && crossed_soft_reset(why)) {
    context.note("counters not reconciled, because frames crossed the soft reset at " +
                 number(reset_start_ / kNs) + " ns (" + why + ")");
    return;
  }

  std::vector<std::string> failures;
  CounterSums sums = read_sums(failures);
  for (const auto& text : reconcile(sums)) failures.push_back(text);
  for (const auto& text : failures) context.check(false, "reconciliation: " + text);
  uint32_t left = 0;
  for (int h = 0; h < 4; h++) left += sums.left_frames[h];
  context.note("reconciled since " + number(since_ / kNs) + " ns: " +
               number(sums.passed_frames) + " passed, " + number(sums.bypassed) + " bypassed, " +
               number(left) + " left whole, " +
               number(sums.discarded[0] + sums.discarded[1] + sums.discarded[2] +
                      sums.discarded[3]) + " discarded");
}

// ============================================================================
// Counter reads
// ============================================================================
void Findings::check(bool condition, const std::string& text) {
  if (!condition) items.push_back(text);
}

void Findings::rise(const std::string& what, uint32_t before, uint32_t after, uint32_t expected) {
  uint32_t rise = after - before;
  check(rise == expected,
        what + " rose by " + std::to_string(rise) + ", expected " + std::to_string(expected));
}

void Findings::report(TestContext& context, const std::string& label) const {
  std::string text;
  for (const auto& item : items) text += (text.empty() ? "" : "; ") + item;
  context.check(items.empty(), label + ": " + text);
}

Words port_counters(Bench& bench, int port) {
  return bench.read(uint16_t(reg::kPortCounter + 16 * port), 16);
}

Words port_drops(Bench& bench, int port) {
  return bench.read(uint16_t(reg::kPortDrop + 16 * port), 16);
}

std::array<uint32_t, 3> tenant_counters(Bench& bench, int tenant) {
  Words words = bench.read(uint16_t(reg::kTenant + 8 * tenant), 6);
  return {words[0], words[2], words[4]};
}
