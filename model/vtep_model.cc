// ----------------------------------------------------------------------------
// vtep_model.cc : reference model, frames, counters and registers
// ----------------------------------------------------------------------------
#include "vtep_model.h"

#include <algorithm>
#include <cctype>
#include <memory>
#include <set>
#include <stdexcept>

#include "vtep_tables.h"

namespace vtep {

// ============================================================================
// Names and helpers
// ============================================================================
namespace {

const char* const kReasonNames[kReasons] = {
    "PASS",          "NOT_READY",     "RX_ERROR",     "NOT_TUNNEL",        "OUTER_HEADER",
    "OUTER_LENGTH",  "ENDPOINT_MISS", "PARITY",       "INNER_TYPE",        "INNER_LENGTH",
    "LLADDR",        "BINDING_MISS",  "ENDPOINT_MISMATCH", "HOST_DOWN",    "QUEUE_FULL",
    "ND_TARGET"};

uint32_t crc_table_entry(uint32_t index) {
  uint32_t crc = index;
  for (int k = 0; k < 8; ++k) crc = (crc >> 1) ^ (crc & 1 ? 0xEDB88320u : 0);
  return crc;
}

}  // namespace

const char* reason_name(int reason) {
  return reason >= 0 && reason < kReasons ? kReasonNames[reason] : "UNKNOWN";
}

int reason_code(const std::string& name) {
  std::string upper;
  for (char c : name) upper += char(std::toupper(static_cast<unsigned char>(c)));
  for (int r = 0; r < kReasons; ++r)
    if (upper == kReasonNames[r]) return r;
  return -1;
}

uint32_t crc32(const uint8_t* data, size_t length) {
  static uint32_t table[256];
  static bool ready = false;
  if (!ready) {
    for (uint32_t i = 0; i < 256; ++i) table[i] = crc_table_entry(i);
    ready = true;
  }
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < length; ++i) crc = (crc >> 8) ^ table[(crc ^ data[i]) & 0xFF];
  return ~crc;
}

uint32_t crc32(const std::vector<uint8_t>& data) { return crc32(data.data(), data.size()); }

bool fcs_good(const std::vector<uint8_t>& frame) {
  if (frame.size() < 4) return false;
  uint32_t fcs = crc32(frame.data(), frame.size() - 4);
  size_t n = frame.size();
  uint32_t sent = frame[n - 4] | frame[n - 3] << 8 | frame[n - 2] << 16 | uint32_t(frame[n - 1]) << 24;
  return fcs == sent;
}

void append_fcs(std::vector<uint8_t>& frame) {
  uint32_t fcs = crc32(frame);
  for (int k = 0; k < 4; ++k) frame.push_back(uint8_t(fcs >> (8 * k)));
}

Address16 mapped_ipv4(uint32_t address) {
  Address16 out{};
  out[10] = out[11] = 0xFF;
  for (int k = 0; k < 4; ++k) out[12 + k] = uint8_t(address >> (24 - 8 * k));
  return out;
}

namespace {

void set_address(Bits& bits, int low, const Address16& address) {
  for (int k = 0; k < 16; ++k) bits.set_field(low + 8 * (15 - k), 8, address[k]);
}

}  // namespace

EntryWords endpoint_entry(const Address16& source, uint32_t vni, int tenant, int endpoint,
                          int host_port) {
  Bits bits;
  set_address(bits, 0, source);
  bits.set_field(128, 24, vni);
  bits.set_field(152, 10, tenant);
  bits.set_field(162, 10, endpoint);
  bits.set_field(172, 2, host_port);
  return bits.words();
}

EntryWords bind4_entry(int tenant, uint64_t mac, uint32_t address, int endpoint) {
  Bits bits;
  bits.set_field(0, 48, mac);
  bits.set_field(48, 32, address);
  bits.set_field(80, 10, tenant);
  bits.set_field(90, 10, endpoint);
  return bits.words();
}

EntryWords bind6_entry(int tenant, uint64_t mac, const Address16& address, int endpoint) {
  Bits bits;
  bits.set_field(0, 48, mac);
  set_address(bits, 48, address);
  bits.set_field(176, 10, tenant);
  bits.set_field(186, 10, endpoint);
  return bits.words();
}

int bucket_index(int table, int bank, const EntryWords& entry) {
  return hash_index(table, bank, Bits::from_words(entry));
}

int key_index(int table, int bank, const EntryWords& entry) {
  return key_index(table, bank, Bits::from_words(entry));
}

uint32_t location_word(int slot, int row, int bank, bool stash) {
  return uint32_t(slot & 0xF) | uint32_t(row & 0x1FF) << 4 | uint32_t(bank & 1) << 13 |
         uint32_t(stash) << 14;
}

// ============================================================================
// Model state
// ============================================================================
struct Model::State {
  std::unique_ptr<CuckooTable> tables[3];
  uint32_t control = 0;
  uint32_t irq_sticky = 0;
  uint32_t irq_enable = 0;
  bool link[kPorts];
  bool room[4];
  std::array<uint32_t, 7> cmd_data{};
  std::deque<Result> results;
  std::deque<LogEntry> log;
  std::deque<TxFrame> out[kPorts][kPorts];
  uint64_t passed_frames[kTenants];
  uint64_t passed_bytes[kTenants];
  uint64_t dropped[kTenants];
  uint32_t port_counters[kPorts][16];
  uint32_t port_drops[4][16];
  uint32_t parity_info = 0;
  uint32_t parity_count = 0;
  uint32_t snapshot_high = 0;
  std::vector<int> touched;
  std::set<int> touched_set;
  FrameFields* fields = nullptr;

  void clear_core() {
    for (int t = 0; t < 3; ++t) tables[t]->clear();
    results.clear();
    log.clear();
    std::fill(std::begin(passed_frames), std::end(passed_frames), 0);
    std::fill(std::begin(passed_bytes), std::end(passed_bytes), 0);
    std::fill(std::begin(dropped), std::end(dropped), 0);
    for (auto& port : port_counters) std::fill(std::begin(port), std::end(port), 0);
    for (auto& port : port_drops) std::fill(std::begin(port), std::end(port), 0);
    parity_info = parity_count = 0;
    irq_sticky = 0;
    touched.clear();
    touched_set.clear();
  }

  void touch(int tenant) {
    if (touched_set.insert(tenant).second) touched.push_back(tenant);
  }

  bool up(int port) const { return link[port] && !((control >> (16 + port)) & 1); }

  void report_parity(int table, int bank, int row, int source) {
    parity_info = uint32_t(table) | uint32_t(bank) << 2 | uint32_t(row) << 3 |
                  uint32_t(source) << 12;
    ++parity_count;
    irq_sticky |= 4;
  }
};

Model::Model() : state_(new State) {
  for (int t = 0; t < 3; ++t) state_->tables[t].reset(new CuckooTable(t));
  reset();
}

Model::~Model() { delete state_; }

void Model::reset() {
  State& s = *state_;
  s.clear_core();
  s.control = 0;
  s.irq_enable = 0;
  s.cmd_data.fill(0);
  s.snapshot_high = 0;
  std::fill(std::begin(s.link), std::end(s.link), true);
  std::fill(std::begin(s.room), std::end(s.room), true);
  for (auto& row : s.out)
    for (auto& queue : row) queue.clear();
}

// ============================================================================
// Port state
// ============================================================================
void Model::set_port_up(int port, bool up) {
  State& s = *state_;
  bool before = s.up(port);
  s.link[port] = up;
  bool after = s.up(port);
  if (before == after) return;
  if (!after) ++s.port_counters[port][kLinkDown];
  s.irq_sticky |= 8;
}

bool Model::port_up(int port) const { return state_->up(port); }

void Model::set_queue_room(int host_port, bool room) { state_->room[host_port & 3] = room; }

void Model::record_fields(FrameFields* fields) { state_->fields = fields; }

void Model::discard_expected(int in_port, int out_port, size_t index, bool ended) {
  State& s = *state_;
  std::deque<TxFrame>& queue = s.out[in_port][out_port];
  if (index >= queue.size()) throw std::out_of_range("discard_expected: no such frame");
  TxFrame frame = queue[index];
  queue.erase(queue.begin() + long(index));
  uint32_t* counters = s.port_counters[out_port];

  // A bypassed frame over 1,514 bytes is already in DISCARDED and TX_ERRORS.
  if (frame.tx_error) {
    if (!ended) --counters[kTxErrors];
    return;
  }
  --counters[kTxFrames];
  if (ended) ++counters[kTxErrors];
  if (frame.counted) {
    ++counters[kDiscarded];
    counters[kDiscardedBytes] += uint32_t(frame.length);
  }
}

std::deque<TxFrame>& Model::expected(int in_port, int out_port) {
  return state_->out[in_port][out_port];
}

std::deque<LogEntry>& Model::log() { return state_->log; }

uint64_t Model::tenant_passed_frames(int tenant) const { return state_->passed_frames[tenant]; }
uint64_t Model::tenant_passed_bytes(int tenant) const { return state_->passed_bytes[tenant]; }
uint64_t Model::tenant_dropped(int tenant) const { return state_->dropped[tenant]; }
uint32_t Model::port_counter(int port, int index) const { return state_->port_counters[port][index]; }
uint32_t Model::port_drops(int port, int reason) const { return state_->port_drops[port][reason]; }
uint32_t Model::parity_count() const { return state_->parity_count; }
uint32_t Model::parity_info() const { return state_->parity_info; }
const std::vector<int>& Model::touched_tenants() const { return state_->touched; }

int32_t Model::locate(int table, const EntryWords& entry) const {
  Location at = state_->tables[table]->locate(Bits::from_words(entry));
  return at.valid ? int32_t(at.word()) : -1;
}

int Model::stash_used(int table) const { return state_->tables[table]->stash_used(); }

// ============================================================================
// Registers
// ============================================================================
void Model::write_register(uint16_t address, uint32_t value) {
  State& s = *state_;
  if (address == kRegControl) {
    bool before[kPorts];
    for (int p = 0; p < kPorts; ++p) before[p] = s.up(p);
    if (value & 1) s.clear_core();
    s.control = value & 0x00FF00F0u;
    for (int p = 0; p < kPorts; ++p) {
      if (before[p] == s.up(p)) continue;
      if (!s.up(p)) ++s.port_counters[p][kLinkDown];
      s.irq_sticky |= 8;
    }
  } else if (address == kRegIrqStatus) {
    s.irq_sticky &= ~value;
  } else if (address == kRegIrqEnable) {
    s.irq_enable = value & 0xF;
  } else if (address >= kRegCmdData0 && address < kRegCmdData0 + 7) {
    s.cmd_data[address - kRegCmdData0] = value;
  } else if (address == kRegCmdOp) {
    command(s.cmd_data, value);
  } else if (address == kRegResultPop) {
    if (!s.results.empty()) s.results.pop_front();
  } else if (address == kRegLogPop) {
    if (!s.log.empty()) s.log.pop_front();
  }
}

uint32_t Model::read_register(uint16_t address) {
  State& s = *state_;
  switch (address) {
    case kRegId:          return 0x56540001u;
    case kRegControl:     return s.control;
    case kRegStatus: {
      uint32_t value = 1;
      if (!s.results.empty()) value |= 4;
      if (!s.log.empty()) value |= 8;
      for (int p = 0; p < kPorts; ++p) value |= uint32_t(s.up(p)) << (8 + p);
      return value;
    }
    case kRegIrqStatus:   return s.irq_sticky | (s.log.empty() ? 0 : 2);
    case kRegIrqEnable:   return s.irq_enable;
    case kRegParityInfo:  return s.parity_info;
    case kRegParityCount: return s.parity_count;
    case kRegLogStatus:   return uint32_t(std::min<size_t>(s.log.size(), kLogCapacity));
    default: break;
  }
  if (address >= kRegCmdData0 && address < kRegCmdData0 + 7)
    return s.cmd_data[address - kRegCmdData0];
  if (address >= kRegResult0 && address < kRegResult0 + 9)
    return s.results.empty() ? 0 : s.results.front()[address - kRegResult0];
  if (address >= kRegLogEntry0 && address < kRegLogEntry0 + 32)
    return s.log.empty() ? 0 : s.log.front()[address - kRegLogEntry0];
  if (address >= kRegPortCounter && address < kRegPortCounter + 0x80) {
    int k = (address - kRegPortCounter) & 15;
    return k <= kDiscardedBytes ? s.port_counters[(address - kRegPortCounter) >> 4][k] : 0;
  }
  if (address >= kRegPortDrop && address < kRegPortDrop + 0x40) {
    int r = (address - kRegPortDrop) & 15;
    return r >= 1 ? s.port_drops[(address - kRegPortDrop) >> 4][r] : 0;
  }
  if (address >= kRegTenant && address < kRegTenant + 0x2000) {
    int tenant = (address - kRegTenant) >> 3;
    int word = (address - kRegTenant) & 7;
    if (word >= 6) return 0;
    uint64_t value = word < 2 ? s.passed_frames[tenant]
                   : word < 4 ? s.passed_bytes[tenant] : s.dropped[tenant];
    if (word % 2 == 0) {
      s.snapshot_high = uint32_t(value >> 32);
      return uint32_t(value);
    }
    return s.snapshot_high;
  }
  return 0;
}

// ============================================================================
// Table commands
// ============================================================================
Result Model::command(const std::array<uint32_t, 7>& data, uint32_t op_word) {
  State& s = *state_;
  int opcode = op_word & 0xF;
  int table = (op_word >> 4) & 3;
  Result result{};
  result[0] = (op_word >> 16) | uint32_t(opcode) << 20 | uint32_t(table) << 24;

  auto finish = [&](const CommandOutcome& outcome) {
    result[0] |= uint32_t(outcome.status) << 16;
    result[1] = outcome.location.word() | uint32_t(outcome.moves) << 16;
    EntryWords words = outcome.data.words();
    for (int k = 0; k < 7; ++k) result[2 + k] = words[k];
    s.results.push_back(result);
    s.irq_sticky |= 1;
    return result;
  };

  CommandOutcome bad;
  bad.status = kBadCommand;
  if (opcode < kInsert || opcode > kInject || table > kBind6) return finish(bad);

  CuckooTable& target = *s.tables[table];
  auto report = [&s, table](int bank, int row) { s.report_parity(table, bank, row, 1); };
  Bits entry = Bits::from_words(data);

  // slot location for READ_SLOT, CLEAR_SLOT and INJECT_ERROR
  int slot = data[0] & 0xF;
  int row = (data[0] >> 4) & 0x1FF;
  int bank = (data[0] >> 13) & 1;
  bool stash = (data[0] >> 14) & 1;
  int word = (data[0] >> 16) & 0xF;
  bool slot_command = opcode == kReadSlot || opcode == kClearSlot || opcode == kInject;
  if (slot_command && (stash || slot >= geometry(table).slots)) return finish(bad);
  if (opcode == kInject && word >= geometry(table).words) return finish(bad);

  switch (opcode) {
    case kInsert: return finish(target.insert(entry, report));
    case kDelete: return finish(target.remove(entry, report));
    case kFind:   return finish(target.find(entry, report));
    case kReadSlot: return finish(target.read_slot(bank, row, slot));
    case kClearSlot: return finish(target.clear_slot(bank, row, slot, report));
    case kClear: {
      target.clear();
      return finish(CommandOutcome{});
    }
    default: {
      target.inject(bank, row, slot, word);
      CommandOutcome outcome;
      outcome.location = Location{true, false, bank, row, slot};
      return finish(outcome);
    }
  }
}

// ============================================================================
// Network frames
// ============================================================================
namespace {

enum RxStatus { kRxOk, kRxErFlag, kRxRuntFlag, kRxOversizeFlag, kRxFcsFlag };

RxStatus receive_status(const RxFrame& frame) {
  int n = int(frame.bytes.size());
  if (frame.rx_er_index >= 0 && frame.rx_er_index < n) return kRxErFlag;
  if (n < 64) return kRxRuntFlag;
  if (n > 2000) return kRxOversizeFlag;
  if (!fcs_good(frame.bytes)) return kRxFcsFlag;
  return kRxOk;
}

void count_receive(uint32_t* counters, RxStatus status) {
  static const int kIndex[] = {kRxGood, kRxEr, kRxRunt, kRxOversize, kRxFcs};
  ++counters[kIndex[status]];
}

bool is_extension_header(int next) {
  static const int kHeaders[] = {0, 43, 44, 50, 51, 60, 135, 139, 140, 253, 254};
  return std::find(std::begin(kHeaders), std::end(kHeaders), next) != std::end(kHeaders);
}

// 128-bit address in four log words, the first holding bits [31:0]
void put_address(LogEntry& entry, int first, const Address16& address) {
  for (int k = 0; k < 16; ++k)
    entry[size_t(first + (15 - k) / 4)] |= uint32_t(address[k]) << (8 * ((15 - k) % 4));
}

// ============================================================================
// Late checks
// ============================================================================
struct LateFacts {
  int reason = kPass;        // outcome rows 1 to 6, PASS when none applies
  bool type_valid = false;
  int type = 0;
  bool target_valid = false;
  Address16 target{};
  bool probe = false;        // a target probe is made
};

bool followed_header(int next) {
  static const int kHeaders[] = {0, 43, 44, 51, 60, 135, 139, 140, 253, 254};
  return std::find(std::begin(kHeaders), std::end(kHeaders), next) != std::end(kHeaders);
}

// Every byte read lies below L and before the FCS, at N - 4. A frame whose
// data end before such a byte fails its length check, which overrides the
// outcome, so the walk then stops where it stands, and only a probe already
// decided has an effect.
LateFacts late_checks(const std::vector<uint8_t>& b, int inner, int length,
                      FrameFields* record = nullptr) {
  LateFacts facts;
  const uint8_t* x = b.data() + inner;
  const int data_end = int(b.size()) - 4 - inner;
  auto u16 = [x](int at) { return int(x[at]) << 8 | x[at + 1]; };
  const int payload_end = 54 + u16(18);
  const int end = std::min(payload_end, length);
  FrameFields scratch;
  FrameFields& fields = record ? *record : scratch;
  fields.walked = true;

  // extension chain
  int next = x[20], offset = 54;
  bool first_fragment = false, has_upper = true;
  while (followed_header(next)) {
    fields.chain_end = offset;
    if (offset + 8 > end) {
      fields.chain = FrameFields::kPast;
      facts.reason = kInnerType;
      return facts;
    }
    fields.chain = FrameFields::kCut;
    if (offset + 4 > data_end) return facts;
    int size = next == 44 ? 8 : next == 51 ? 4 * (x[offset + 1] + 2) : 8 * (x[offset + 1] + 1);
    if (offset + size > end) {
      fields.chain = FrameFields::kPast;
      facts.reason = kInnerType;
      return facts;
    }
    int fragment_offset = next == 44 ? u16(offset + 2) >> 3 : 0;
    if (next == 44) fields.fragment_offsets.push_back(fragment_offset);
    bool later_fragment = fragment_offset != 0;
    first_fragment |= next == 44 && !later_fragment;
    next = x[offset];
    offset += size;
    if (later_fragment) {
      has_upper = false;
      break;
    }
  }
  const int upper = offset;
  fields.chain_end = upper;
  fields.chain = has_upper ? FrameFields::kDone : FrameFields::kFragment;
  fields.upper = has_upper ? next : -1;

  // ICMPv6 type and target
  bool icmp = has_upper && next == 58;
  if (icmp && upper < end) {
    if (upper + 1 > data_end) return facts;
    facts.type_valid = true;
    facts.type = x[upper];
    fields.icmp_type = facts.type;
  }
  bool nd_type = facts.type_valid && facts.type >= 133 && facts.type <= 137;
  bool nd = nd_type && !first_fragment;
  static const int kFixed[] = {8, 16, 24, 24, 40};
  int fixed = nd ? kFixed[facts.type - 133] : 0;
  if (nd && facts.type >= 135 && upper + 24 <= end) {
    if (upper + 24 > data_end) return facts;
    facts.target_valid = true;
    std::copy(x + upper + 8, x + upper + 24, facts.target.begin());
    fields.target_valid = true;
    fields.target = facts.target;
  }
  bool unspecified = std::all_of(x + 22, x + 38, [](uint8_t v) { return v == 0; });
  bool same = std::equal(x + 22, x + 38, facts.target.begin());
  facts.probe = facts.target_valid && (facts.type == 135 ? unspecified : !same);

  // fragments and fixed part
  if (first_fragment && icmp && (upper >= end || nd_type)) {
    facts.reason = kInnerType;
    return facts;
  }
  if (nd && (upper + fixed > end || payload_end > length)) {
    facts.reason = kInnerType;
    return facts;
  }

  // options, up to P only
  bool lladdr = false;
  if (nd) fields.options = FrameFields::kDone;
  for (int at = upper + fixed; nd && at < payload_end;) {
    if (at + 2 > payload_end) {
      fields.options = FrameFields::kPast;
      facts.reason = kInnerType;
      return facts;
    }
    fields.options = FrameFields::kCut;
    if (at + 2 > data_end) return facts;
    int units = x[at + 1];
    fields.option_list.push_back({x[at], units, -1});
    if (units == 0 || at + 8 * units > payload_end) {
      fields.options = units == 0 ? FrameFields::kZero : FrameFields::kPast;
      facts.reason = kInnerType;
      return facts;
    }
    if (x[at] == 1 || x[at] == 2) {
      if (at + 8 > data_end) return facts;
      const uint8_t* address = x + at + 2;
      lladdr |= !std::equal(address, address + 6, x + 6);
      int64_t value = 0;
      for (int k = 0; k < 6; ++k) value = value << 8 | address[k];
      fields.option_list.back().address = value;
    }
    fields.options = FrameFields::kDone;
    at += 8 * units;
  }
  if (lladdr)
    facts.reason = kLladdr;
  else if (unspecified && !(nd && facts.type == 135))
    facts.reason = kBindingMiss;
  return facts;
}

std::vector<uint8_t> host_bytes(const std::vector<uint8_t>& bytes, size_t start, size_t length) {
  std::vector<uint8_t> out;
  for (size_t i = 0; i < length; ++i)
    out.push_back(start + i < bytes.size() ? bytes[start + i] : 0);
  if (out.size() < 60) out.resize(60, 0);
  append_fcs(out);
  return out;
}

}  // namespace

Verdict Model::net_frame(int port, const RxFrame& frame) {
  return net_frame(port, frame, std::function<void()>());
}

Verdict Model::net_frame(int port, const RxFrame& frame,
                         const std::function<void()>& between_probes) {
  State& s = *state_;
  Verdict verdict;

  // port down: never received
  if (!s.up(port)) {
    if (between_probes) between_probes();
    verdict.reason = -1;
    return verdict;
  }

  // One 802.1Q tag is parsed away, so every later offset and the length check
  // work on the frame without it. Bypass and the log keep the received bytes.
  const std::vector<uint8_t>& received = frame.bytes;
  const int received_n = int(received.size());
  // A field is read only when its last byte lies before the FCS, at N - 4.
  bool tagged = received_n >= 20 && (received[12] << 8 | received[13]) == 0x8100;
  uint32_t tci = tagged ? uint32_t(received[14] << 8 | received[15]) : 0;
  std::vector<uint8_t> untagged;
  if (tagged) {
    untagged = received;
    untagged.erase(untagged.begin() + 12, untagged.begin() + 16);
  }
  const std::vector<uint8_t>& b = tagged ? untagged : received;
  const int n = int(b.size());
  RxStatus status = receive_status(frame);
  count_receive(s.port_counters[port], status);
  auto have = [n](int end) { return end <= n - 4; };
  auto u16 = [&b](int at) { return int(b[at]) << 8 | b[at + 1]; };
  auto u32 = [&u16](int at) { return uint32_t(u16(at)) << 16 | uint32_t(u16(at + 2)); };
  FrameFields* record = s.fields;
  if (record) *record = FrameFields{};

  // frame facts gathered on the way
  bool early = false;          // ended before a field a step reads
  bool tunnel = false;
  bool eligible = false;       // bypass eligible
  int reason = kPass;          // steps 2 to 7
  bool source_valid = false, vni_valid = false;
  Address16 source{};
  uint32_t vni = 0;
  int ip_end = 0, inner = 0;

  // outer Ethernet and IP
  int ether_type = -1, protocol = -1, udp = -1;
  if (!have(14)) {
    early = true;
  } else {
    ether_type = u16(12);
    if (record) record->outer_type = ether_type;
    if (ether_type == 0x0800) {
      if (!have(34)) {
        early = true;
      } else {
        uint32_t sum = 0;
        for (int k = 14; k < 34; k += 2) sum += u16(k);
        while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
        int total = u16(16);
        bool good = b[14] == 0x45 && (u16(20) & 0x3FFF) == 0 && total >= 20 && sum == 0xFFFF;
        if (!good) {
          reason = kOuterHeader;
        } else {
          ip_end = 14 + total;
          protocol = b[23];
          source_valid = true;
          source = mapped_ipv4(uint32_t(b[26]) << 24 | b[27] << 16 | b[28] << 8 | b[29]);
          udp = 34;
        }
      }
    } else if (ether_type == 0x86DD) {
      if (!have(54)) {
        early = true;
      } else if ((b[14] >> 4) != 6 || is_extension_header(b[20])) {
        reason = kOuterHeader;
      } else {
        ip_end = 54 + u16(18);
        protocol = b[20];
        source_valid = true;
        std::copy(b.begin() + 22, b.begin() + 38, source.begin());
        udp = 54;
      }
    } else if (ether_type == 0x0806) {
      eligible = true;
    } else {
      reason = kNotTunnel;
    }
  }

  // tunnel headers
  if (!early && reason == kPass && protocol >= 0) {
    if (protocol != 17) {
      eligible = true;
    } else if (!have(udp + 4)) {
      early = true;
    } else {
      int port_number = u16(udp + 2);
      if (port_number != 4789 && port_number != 6081) {
        eligible = true;
      } else if (!have(udp + 15)) {
        // the VNI, bytes U + 4 to U + 6, is the last field of the tunnel header
        early = true;
      } else {
        int u = udp + 8;
        bool header_good;
        if (port_number == 4789) {
          header_good = (b[u] >> 3) & 1;
          inner = u + 8;
        } else {
          header_good = (b[u] >> 6) == 0 && (b[u + 1] >> 6) == 0 && u16(u + 2) == 0x6558;
          inner = u + 8 + 4 * (b[u] & 0x3F);
        }
        vni = uint32_t(b[u + 4]) << 16 | b[u + 5] << 8 | b[u + 6];
        if (record) record->vni = int(vni);
        bool bad_source = ether_type == 0x86DD &&
                          (source[0] == 0xFF ||
                           (std::all_of(source.begin(), source.begin() + 10,
                                        [](uint8_t x) { return x == 0; }) &&
                            source[10] == 0xFF && source[11] == 0xFF));
        if (bad_source || !header_good || ip_end < inner + 14)
          reason = kOuterHeader;
        else
          tunnel = vni_valid = true;
        if (record) record->tunnel = tunnel;
      }
    }
  }

  // one binding read with its parity report, the same for both lookups
  auto read_binding = [&s](int table, const Bits& key) {
    CuckooTable::Lookup found = s.tables[table]->lookup(key);
    for (int bank = 0; bank < 2; ++bank)
      if (found.parity_error[bank]) {
        s.report_parity(table, bank, hash_index(table, bank, key), 0);
        break;
      }
    return found;
  };

  // inner frame and lookup
  int length = tunnel ? ip_end - inner : received_n;
  int inner_reason = kPass;
  bool looked_up = false;
  int host_port = 0;
  int type = -1;   // binding table, or -1 for unsupported
  if (record && tunnel) {
    record->inner = inner;
    record->length = length;
  }
  if (tunnel) {
    int needed = inner + 14;
    int inner_type = -1;
    if (!have(needed)) {
      early = true;
    } else {
      inner_type = u16(inner + 12);
      if (record) record->inner_type = inner_type;
      if (inner_type == 0x0800 && length >= 34) { type = kBind4; needed = inner + 30; }
      else if (inner_type == 0x86DD && length >= 54) { type = kBind6; needed = inner + 38; }
      else if (inner_type == 0x0806 && length >= 42) { type = kBind4; needed = inner + 32; }
      else inner_reason = kInnerType;
      if (!have(needed)) early = true;
    }

    // ARP fields, each read once
    const bool arp = type == kBind4 && !early && inner_type == 0x0806;
    const int arp_operation = arp ? u16(inner + 20) : -1;
    const uint8_t* arp_sender_mac = arp ? &b[inner + 22] : nullptr;
    const uint32_t arp_sender = arp ? u32(inner + 28) : 0;
    const bool arp_target_read = arp && have(inner + 42);
    const uint32_t arp_target = arp_target_read ? u32(inner + 38) : 0;
    if (!early && type >= 0) {
      if (arp && !(u16(inner + 14) == 1 && u16(inner + 16) == 0x0800 && b[inner + 18] == 6 &&
                   b[inner + 19] == 4))
        inner_reason = kInnerType;
      else if (length > 1514)
        inner_reason = kInnerLength;
      else if (arp && !std::equal(b.begin() + inner + 6, b.begin() + inner + 12, arp_sender_mac))
        inner_reason = kLladdr;
    }

    // An ARP probe is keyed on its target address, which ends at inner byte 41.
    bool arp_probe = arp && inner_reason == kPass && arp_operation == 1 && arp_sender == 0;
    if (arp_probe && !arp_target_read) early = true;

    // binding key without its tenant
    Bits bind;
    if (type >= 0 && !early) {
      for (int k = 0; k < 6; ++k) bind.set_field(8 * (5 - k), 8, b[inner + 6 + k]);
      if (type == kBind6)
        for (int k = 0; k < 16; ++k) bind.set_field(48 + 8 * (15 - k), 8, b[inner + 22 + k]);
      else
        bind.set_field(48, 32, arp_probe ? arp_target : arp ? arp_sender : u32(inner + 26));
    }

    if (record && arp && inner_reason != kInnerType) {
      record->arp_operation = arp_operation;
      record->arp_sender_mac = 0;
      for (int k = 0; k < 6; ++k) record->arp_sender_mac = record->arp_sender_mac << 8 | arp_sender_mac[k];
      record->arp_sender = arp_sender;
      if (arp_target_read) record->arp_target = arp_target;
    }
    if (record && type >= 0 && !early) {
      record->inner_mac = int64_t(bind.field(0, 48));
      if (inner_reason == kPass) {
        int bytes = type == kBind6 ? 16 : 4;
        for (int k = bytes - 1; k >= 0; --k)
          record->source.push_back(uint8_t(bind.field(48 + 8 * k, 8)));
      }
    }

    // Every tunnel frame looks up its endpoint, even one that ends before its
    // inner key, so that its drop is charged to the tenant.
    {
      looked_up = true;

      // endpoint
      Bits key;
      for (int k = 0; k < 16; ++k) key.set_field(8 * (15 - k), 8, source[k]);
      key.set_field(128, 24, vni);
      CuckooTable::Lookup endpoint = s.tables[kEndpoint]->lookup(key);
      int endpoint_bucket[2] = {hash_index(kEndpoint, 0, key), hash_index(kEndpoint, 1, key)};
      for (int bank = 0; bank < 2; ++bank)
        if (endpoint.parity_error[bank]) {
          s.report_parity(kEndpoint, bank, endpoint_bucket[bank], 0);
          break;
        }

      if (endpoint.parity_error[0] || endpoint.parity_error[1]) {
        reason = kParity;
      } else if (!endpoint.hit) {
        reason = kEndpointMiss;
      } else {
        verdict.tenant_valid = verdict.endpoint_valid = true;
        verdict.tenant = int(endpoint.data.field(152, 10));
        verdict.endpoint = int(endpoint.data.field(162, 10));
        host_port = int(endpoint.data.field(172, 2));
        if (inner_reason != kPass) {
          reason = inner_reason;
        } else if (!early) {
          // binding, skipped for a source of :: until the late checks
          int table = type;
          const Geometry& g = geometry(table);
          bool unspecified = table == kBind6 &&
                             std::all_of(b.begin() + inner + 22, b.begin() + inner + 38,
                                         [](uint8_t v) { return v == 0; });
          if (!unspecified) {
            bind.set_field(g.tenant_low, 10, verdict.tenant);
            CuckooTable::Lookup binding = read_binding(table, bind);
            if (binding.parity_error[0] || binding.parity_error[1])
              reason = kParity;
            else if (!binding.hit)
              reason = kBindingMiss;
            else if (int(binding.data.field(g.tenant_low + 10, 10)) != verdict.endpoint)
              reason = kEndpointMismatch;
          }
          if (reason == kPass && !s.up(4 + host_port))
            reason = kHostDown;
          else if (reason == kPass && !s.room[host_port])
            reason = kQueueFull;
        }
      }
    }
  }

  if (between_probes) between_probes();

  // late checks and target probe of a delivered inner IPv6 frame
  bool delivered = tunnel && looked_up && !early && reason == kPass;
  LateFacts late;
  if (record && !delivered && type == kBind6 && !early && inner_reason == kPass)
    late_checks(b, inner, length, record);
  if (delivered && type == kBind6) {
    late = late_checks(b, inner, length, record);
    int late_reason = late.reason;
    if (late.probe) {
      const Geometry& g = geometry(kBind6);
      Bits key;
      for (int k = 0; k < 6; ++k) key.set_field(8 * (5 - k), 8, b[inner + 6 + k]);
      for (int k = 0; k < 16; ++k) key.set_field(48 + 8 * (15 - k), 8, late.target[k]);
      key.set_field(g.tenant_low, 10, verdict.tenant);
      CuckooTable::Lookup found = read_binding(kBind6, key);
      bool hit = found.hit && int(found.data.field(g.tenant_low + 10, 10)) == verdict.endpoint;
      if (late_reason == kPass)
        late_reason = found.parity_error[0] || found.parity_error[1] ? kParity
                      : hit                                          ? kPass
                                                                     : kNdTarget;
      verdict.probed = true;
      verdict.probe_mac = key.field(0, 48);
      verdict.probe_target = late.target;
    }
    verdict.late_reason = late_reason;
    reason = late_reason;
  }

  // bypass decision, step 6
  bool bypass = !tunnel && !early && reason == kPass && eligible && ((s.control >> (4 + port)) & 1);
  if (!tunnel && !early && reason == kPass && !bypass) reason = kNotTunnel;

  // end of frame, step 8
  bool sent = delivered || bypass;
  int final_reason = reason;
  if (early)
    final_reason = status != kRxOk ? kRxError : tunnel ? kOuterLength : kOuterHeader;
  else if (status != kRxOk)
    final_reason = kRxError;
  else if (tunnel && n != ip_end + 4)
    final_reason = kOuterLength;
  else
    verdict.late = verdict.late_reason > kPass;

  verdict.inner_found = tunnel;
  verdict.length = length;

  // bypassed frames
  if (bypass && final_reason == kPass) {
    verdict.bypassed = true;
    int host = 4 + port;
    if (!s.up(host) || !s.room[port]) {
      verdict.reason = s.up(host) ? kQueueFull : kHostDown;
      ++s.port_counters[port][kBypassDropped];
      return verdict;
    }
    TxFrame out{port, host, host_bytes(received, 0, received_n - 4), received_n - 4 > 1514, true,
                kBypassBytes};
    ++s.port_counters[port][kBypassed];
    ++s.port_counters[host][out.tx_error ? kTxErrors : kTxFrames];
    if (out.tx_error) {
      ++s.port_counters[host][kDiscarded];
      s.port_counters[host][kDiscardedBytes] += kBypassBytes;
    }
    verdict.out_port = host;
    verdict.tx_error = out.tx_error;
    s.out[port][host].push_back(std::move(out));
    return verdict;
  }

  // frames already cut through
  if (sent) {
    int host = bypass ? 4 + port : 4 + host_port;
    if (!bypass || (s.up(host) && s.room[port])) {
      bool error = final_reason != kPass;
      TxFrame out{port, host,
                  bypass ? host_bytes(received, 0, received_n - 4) : host_bytes(b, inner, length),
                  error, !error, bypass ? kBypassBytes : length};
      ++s.port_counters[host][error ? kTxErrors : kTxFrames];
      verdict.out_port = host;
      verdict.tx_error = error;
      s.out[port][host].push_back(std::move(out));
    }
  }

  verdict.reason = final_reason;
  if (final_reason == kPass) {
    s.touch(verdict.tenant);
    ++s.passed_frames[verdict.tenant];
    s.passed_bytes[verdict.tenant] += uint64_t(length);
    return verdict;
  }

  // drop counters
  if (verdict.tenant_valid) {
    s.touch(verdict.tenant);
    ++s.dropped[verdict.tenant];
  } else {
    ++s.port_drops[port][final_reason];
  }

  // drop log
  LogEntry entry{};
  entry[0] = uint32_t(port) | uint32_t(final_reason) << 4 |
             (verdict.tenant_valid ? uint32_t(verdict.tenant) << 8 | 1u << 18 : 0) |
             (verdict.endpoint_valid ? uint32_t(verdict.endpoint) << 19 | 1u << 29 : 0) |
             uint32_t(tunnel) << 30;
  entry[1] = (vni_valid ? vni | 1u << 24 : 0) | uint32_t(source_valid) << 25;
  if (source_valid) put_address(entry, 2, source);
  entry[6] = uint32_t(length) & 0xFFFF;
  entry[9] = tagged ? (tci & 0xFFF) | 1u << 16 : 0;
  if (verdict.late) {
    entry[10] = (late.type_valid ? uint32_t(late.type) | 1u << 8 : 0) |
                uint32_t(late.target_valid) << 9 | 1u << 10;
    if (late.target_valid) put_address(entry, 11, late.target);
  }
  const std::vector<uint8_t>& captured = tunnel ? b : received;
  int start = tunnel ? inner : 0;
  int limit = std::min(64, length);
  for (int i = 0; i < limit && start + i < int(captured.size()); ++i)
    entry[16 + i / 4] |= uint32_t(captured[start + i]) << (8 * (i % 4));
  s.log.push_back(entry);
  return verdict;
}

// ============================================================================
// Host frames
// ============================================================================
void Model::host_frame(int port, const RxFrame& frame) {
  State& s = *state_;
  if (!s.up(port)) return;
  RxStatus status = receive_status(frame);
  count_receive(s.port_counters[port], status);
  int network = port - 4;
  if (!s.up(network)) {
    ++s.port_counters[port][kReturnDropped];
    return;
  }
  TxFrame out{port, network, frame.bytes, status != kRxOk};
  ++s.port_counters[network][out.tx_error ? kTxErrors : kTxFrames];
  s.out[port][network].push_back(std::move(out));
}

}  // namespace vtep
