// ----------------------------------------------------------------------------
// vtep_model.h : transaction-level reference model of the engine
// ----------------------------------------------------------------------------
// Built as libvtep_model.a by "make -C model lib", into
// /var/cache/memmingen-vtep/build/model/ unless BUILD is given.
#pragma once
#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <string>
#include <vector>

namespace vtep {

// ============================================================================
// Codes
// ============================================================================
enum Reason {
  kPass             = 0,
  kNotReady         = 1,
  kRxError          = 2,
  kNotTunnel        = 3,
  kOuterHeader      = 4,
  kOuterLength      = 5,
  kEndpointMiss     = 6,
  kParity           = 7,
  kInnerType        = 8,
  kInnerLength      = 9,
  kLladdr           = 10,
  kBindingMiss      = 11,
  kEndpointMismatch = 12,
  kHostDown         = 13,
  kQueueFull        = 14,
  kNdTarget         = 15,
};

constexpr int kReasons = 16;

enum Table { kEndpoint = 0, kBind4 = 1, kBind6 = 2 };

enum Opcode {
  kInsert    = 1,
  kDelete    = 2,
  kFind      = 3,
  kReadSlot  = 4,
  kClearSlot = 5,
  kClear     = 6,
  kInject    = 7,
};

enum Status {
  kOk         = 0,
  kReplaced   = 1,
  kStashed    = 2,
  kNotFound   = 3,
  kFull       = 4,
  kParityBad  = 5,
  kNotCleared = 6,
  kBadCommand = 7,
};

// port counter index, section 7.2 of the interface
enum PortCounter {
  kRxGood         = 0,
  kRxFcs          = 1,
  kRxRunt         = 2,
  kRxOversize     = 3,
  kRxEr           = 4,
  kRxOverflow     = 5,
  kTxFrames       = 6,
  kTxErrors       = 7,
  kLinkDown       = 8,
  kBypassed       = 9,
  kBypassDropped  = 10,
  kReturnDropped  = 11,
  kDiscarded      = 12,
  kDiscardedBytes = 13,
};

constexpr int kBypassBytes = 1514;   // DISCARDED_BYTES of a bypassed frame

// register addresses
constexpr uint16_t kRegId          = 0x0000;
constexpr uint16_t kRegControl     = 0x0001;
constexpr uint16_t kRegStatus      = 0x0002;
constexpr uint16_t kRegIrqStatus   = 0x0003;
constexpr uint16_t kRegIrqEnable   = 0x0004;
constexpr uint16_t kRegDiscarded   = 0x0005;
constexpr uint16_t kRegTimestampLo = 0x0006;
constexpr uint16_t kRegTimestampHi = 0x0007;
constexpr uint16_t kRegCmdData0    = 0x0010;
constexpr uint16_t kRegCmdOp       = 0x0017;
constexpr uint16_t kRegCmdDropped  = 0x0018;
constexpr uint16_t kRegResult0     = 0x0020;
constexpr uint16_t kRegResultPop   = 0x0029;
constexpr uint16_t kRegParityInfo  = 0x0030;
constexpr uint16_t kRegParityCount = 0x0031;
constexpr uint16_t kRegLogStatus   = 0x0040;
constexpr uint16_t kRegLogPop      = 0x0041;
constexpr uint16_t kRegLogOverflow = 0x0042;
constexpr uint16_t kRegLogEntry0   = 0x0080;
constexpr uint16_t kRegPortCounter = 0x0100;   // + 16 p + k
constexpr uint16_t kRegPortDrop    = 0x0200;   // + 16 p + r
constexpr uint16_t kRegTenant      = 0x4000;   // + 8 t

constexpr int kPorts       = 8;   // 0-3 network, 4-7 host
constexpr int kTenants     = 1024;
constexpr int kRows        = 512;
constexpr int kStashSize   = 4;
constexpr int kLogCapacity = 64;

const char* reason_name(int reason);      // "PASS", "BINDING_MISS", ...
int reason_code(const std::string& name);  // -1 when unknown

// ============================================================================
// Frames
// ============================================================================
using Address16 = std::array<uint8_t, 16>;   // network order

struct RxFrame {
  std::vector<uint8_t> bytes;   // every byte after the SFD, FCS included
  int rx_er_index = -1;         // byte with RX_ER asserted, -1 for none
};

// A frame with tx_error set is ended with a transmit error, and only the flag
// is meaningful. Whether it is sent at all depends on timing: when the outer
// status arrives before transmission starts, the engine discards it instead,
// so a testbench accepts its absence. The model counts it in TX_ERRORS.
struct TxFrame {
  int in_port  = 0;             // 0-3 network, 4-7 host
  int out_port = 0;
  std::vector<uint8_t> bytes;   // after the SFD as sent, FCS included
  bool tx_error = false;
  bool counted  = false;        // counted as passed or bypassed
  int  length   = 0;            // L, or kBypassBytes for a bypassed frame
};

struct Verdict {
  int  reason         = kPass;
  bool bypassed       = false;  // also set for a bypass dropped for its host port
  bool tenant_valid   = false;
  int  tenant         = 0;
  bool endpoint_valid = false;
  int  endpoint       = 0;
  bool inner_found    = false;  // a tunnel frame
  int  length         = 0;      // L for a tunnel frame, else N
  int  out_port       = -1;     // 4-7 when a frame is sent to a host port
  bool tx_error       = false;  // the frame sent is ended with a transmit error

  // late checks of an inner IPv6 frame that its first verdict delivers
  int       late_reason  = -1;     // late outcome, -1 when not checked
  bool      late         = false;  // reason given by the late outcome
  bool      probed       = false;  // target probe made, with the tenant above
  uint64_t  probe_mac    = 0;
  Address16 probe_target{};
};

// Fields of a network frame as net_frame reads them, for the decode check.
// Offsets count in the frame without its tag, and -1 or an empty list means
// that the field was not read. The late walk is made for every inner IPv6
// frame whose binding key is complete, whatever its first verdict.
struct FrameFields {
  enum End { kNone, kDone, kFragment, kPast, kCut, kZero };

  struct Option {
    int     type = 0;
    int     units = 0;
    int64_t address = -1;       // bytes 2 to 7 of a link-layer option
  };

  int     outer_type = -1;
  int     vni = -1;
  bool    tunnel = false;
  int     inner = -1;           // S
  int     length = -1;          // L
  int     inner_type = -1;
  int64_t inner_mac = -1;       // binding key
  std::vector<uint8_t> source;  // binding key, 4 or 16 bytes
  int     arp_operation = -1;
  int64_t arp_sender_mac = -1;
  int64_t arp_sender = -1;
  int64_t arp_target = -1;

  bool    walked = false;
  End     chain = kNone;
  int     chain_end = -1;       // U, or where the walk stopped
  int     upper = -1;
  std::vector<int> fragment_offsets;
  int     icmp_type = -1;
  bool    target_valid = false;
  Address16 target{};
  End     options = kNone;
  std::vector<Option> option_list;
};

// CRC-32 of IEEE 802.3, reflected, as appended to a frame (low byte first)
uint32_t crc32(const uint8_t* data, size_t length);
uint32_t crc32(const std::vector<uint8_t>& data);
bool fcs_good(const std::vector<uint8_t>& frame);            // residue check
void append_fcs(std::vector<uint8_t>& frame);                 // 4 bytes, low first

// ============================================================================
// Table entries
// ============================================================================
// Entry data words D0-D6 as in a command, bit 0 of D0 is entry bit 0.
using EntryWords = std::array<uint32_t, 7>;

Address16 mapped_ipv4(uint32_t address);      // ::ffff:a.b.c.d
EntryWords endpoint_entry(const Address16& source, uint32_t vni, int tenant,
                          int endpoint, int host_port);
EntryWords bind4_entry(int tenant, uint64_t mac, uint32_t address, int endpoint);
EntryWords bind6_entry(int tenant, uint64_t mac, const Address16& address,
                       int endpoint);

// bucket index of an entry's key in a bank, section 5.2 of the interface
int bucket_index(int table, int bank, const EntryWords& entry);
// key index before any tenant term, and a binding's tenant term, which takes
// the key index of the other bank
int key_index(int table, int bank, const EntryWords& entry);
int tenant_term(int table, int bank, int tenant, int other);

// location word, as result word 1 and CMD_DATA0 of slot commands
uint32_t location_word(int slot, int row, int bank, bool stash);

// ============================================================================
// Model
// ============================================================================
using Result = std::array<uint32_t, 9>;
using LogEntry = std::array<uint32_t, 32>;

class Model {
 public:
  Model();

  // global reset: tables, counters, log cleared, registers default, ports up
  void reset();

  // Register bus, as written and read through QSPI. A soft reset takes effect
  // at once. TIMESTAMP, DISCARDED, CMD_DROPPED and LOG_OVERFLOW depend on
  // timing and read zero, and LOG_STATUS saturates at 64 entries.
  void write_register(uint16_t address, uint32_t value);
  uint32_t read_register(uint16_t address);

  // Table command: D0-D6 and the CMD_OP word, returns RESULT0-8 and queues
  // it. Words 2-8 hold the entry stored by INSERT, removed by DELETE or found
  // by FIND, and zero after FULL, CLEAR_SLOT, CLEAR and INJECT_ERROR. READ_SLOT
  // packs its raw 36-bit words there, word w at bits [36w+35:36w].
  Result command(const std::array<uint32_t, 7>& data, uint32_t op_word);

  // a frame received on network port 0-3; reason -1 when the port is down
  Verdict net_frame(int port, const RxFrame& frame);

  // The same, with between_probes run once for every frame, after its first
  // verdict and before its target probe, so that a testbench can apply a
  // table command that races the two lookups of one frame.
  Verdict net_frame(int port, const RxFrame& frame, const std::function<void()>& between_probes);

  // a frame received on host port 4-7 (port number 4-7)
  void host_frame(int port, const RxFrame& frame);

  // in-band link state of port 0-7; the flush bits of CONTROL also apply
  void set_port_up(int port, bool up);
  bool port_up(int port) const;

  // host queue room, assumed present unless cleared here (QUEUE_FULL)
  void set_queue_room(int host_port, bool room);

  // net_frame fills *fields for every frame while set, nullptr to stop
  void record_fields(FrameFields* fields);

  // The engine lost frame index of expected(in_port, out_port) in its host
  // queue when the port went down, which the model does not predict. The
  // frame is removed and its count moves from TX_FRAMES to DISCARDED, and to
  // TX_ERRORS as well when it was ended with a transmit error (ended).
  void discard_expected(int in_port, int out_port, size_t index, bool ended);

  // expected output per pair of ports, oldest first; the caller pops
  std::deque<TxFrame>& expected(int in_port, int out_port);

  // every drop-log entry in order, timestamps zero; LOG_POP removes the head
  std::deque<LogEntry>& log();

  // counters
  uint64_t tenant_passed_frames(int tenant) const;
  uint64_t tenant_passed_bytes(int tenant) const;
  uint64_t tenant_dropped(int tenant) const;
  uint32_t port_counter(int port, int index) const;
  uint32_t port_drops(int port, int reason) const;
  uint32_t parity_count() const;
  uint32_t parity_info() const;

  // tenants that any counter has touched since reset
  const std::vector<int>& touched_tenants() const;

  // table view for tests: -1 when absent, else result word 1 with bit 15 set
  int32_t locate(int table, const EntryWords& entry) const;
  int stash_used(int table) const;

  ~Model();
  Model(const Model&) = delete;
  Model& operator=(const Model&) = delete;

 private:
  struct State;
  State* state_;
};

// ============================================================================
// Scenarios
// ============================================================================
enum EventKind {
  kEventNet,
  kEventHost,
  kEventWrite,
  kEventCmd,
  kEventLink,
  kEventSync,
  kEventExpectReason,
};

struct Event {
  EventKind kind = kEventSync;
  int line = 0;                       // line number in the file
  int port = 0;                       // 0-7, host events 4-7
  RxFrame frame;                      // net, host
  int gap = 12;                       // idle bytes before the frame
  uint16_t address = 0;               // write
  uint32_t value = 0;                 // write
  std::array<uint32_t, 7> data{};     // cmd D0-D6
  uint32_t op_word = 0;               // cmd, opcode | table << 4 | tag << 16
  bool up = true;                     // link
  int reason = 0;                     // expect_reason
};

// Strict parser: any line that does not parse throws std::runtime_error
// naming the file and line. Host ports are written 0-3 in a scenario and
// returned here as 4-7; link events use 0-7 as written.
std::vector<Event> read_scenario(const std::string& path);
std::vector<Event> parse_scenario(const std::string& text,
                                  const std::string& name = "scenario");

// Applies one event to the model. Returns the verdict for a net event and a
// default verdict otherwise; the result of a cmd is left in *result.
Verdict apply_event(Model& model, const Event& event, Result* result = nullptr);

}  // namespace vtep
