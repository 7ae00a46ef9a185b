// ----------------------------------------------------------------------------
// test_churn.cpp : table churn under line-rate traffic
// ----------------------------------------------------------------------------
#include <algorithm>
#include <cstdio>
#include <map>
#include <random>
#include <set>

#include "frames.h"
#include "scenario.h"
#include "tests.h"
#include "vtep_tables.h"

namespace {

// ============================================================================
// Bindings and their placement
// ============================================================================
enum class Role { kBackground, kGroup, kTraffic, kPlaced };

struct Binding {
  int      table = vtep::kBind4;
  int      tenant = 0;
  Workload workload;
  vtep::EntryWords entry{};
  vtep::Bits key;                   // entry cut to its key bits
  int      rows[2] = {0, 0};
  Role     role = Role::kBackground;
  int      group = -1;
  bool     present = false;
  int      pool_index = -1;
  uint64_t active_from = kNever;
};

// keys that share both buckets, so the bucket pair stays full
struct Group {
  int table = vtep::kBind4;
  int rows[2] = {0, 0};
  std::vector<int> members;
};

struct Step {
  int opcode = 0;
  int key = -1;
  int score = 0;
  std::vector<int> moves;           // traffic keys the shadow tables move
};

class Planner {
 public:
  explicit Planner(uint64_t seed);

  std::vector<Binding> keys;
  std::vector<Group> groups;
  std::vector<int> traffic;         // active traffic keys, in order of activation
  uint64_t stash_interval = 4 * kMs;
  uint64_t stash_settle = 300 * kUs;

  int random_key(int table, int host, Role role);
  int key_with_rows(int table, int row0, int row1, Role role);
  int key_beside(int table, int bank, int row);
  int add(const Binding& binding);
  vtep::CommandOutcome commit(int opcode, int key);
  void activate(int key, uint64_t now);

  Step plan_insert(int table, uint64_t now);
  Step plan_delete(int table, uint64_t now);

  vtep::CuckooTable& shadow(int table) { return table == vtep::kBind4 ? shadow4_ : shadow6_; }
  vtep::Location where(int key) { return locate(shadow(keys[size_t(key)].table), key); }
  vtep::Location locate(const vtep::CuckooTable& table, int key) const;
  vtep::Bits bits(int key) const { return vtep::Bits::from_words(keys[size_t(key)].entry); }
  bool bucket_full(int table, int bank, int row);
  int present(int table) const { return present_[table]; }
  std::mt19937_64& random() { return random_; }

 private:
  Binding make(int table, const Workload& workload, int tenant, Role role) const;
  Workload random_workload(int table);
  void rows_of(int table, const Workload& workload, int tenant, int rows[2]) const;
  std::vector<int> traffic_moves(int table, vtep::CuckooTable& trial);
  std::vector<int> table_traffic(int table) const;

  std::mt19937_64 random_;
  vtep::CuckooTable shadow4_{vtep::kBind4};
  vtep::CuckooTable shadow6_{vtep::kBind6};
  std::vector<int> image_[3];
  std::vector<int> tenants_[3][2][vtep::kRows];   // tenant term of one bank
  std::vector<int> deletable_[3];
  std::set<uint64_t> macs_;
  int present_[3] = {0, 0, 0};
  uint64_t next_stash_[3] = {0, 0, 0};
};

const vtep::CuckooTable::Reporter kQuiet = [](int, int) {};

// The tenant enters each bucket index through its own linear term, so a key
// of any MAC and address is moved onto a wanted bucket pair by its tenant
// whenever the difference lies in the image of the tenant matrices.
Planner::Planner(uint64_t seed) : random_(seed) {
  for (int table : {vtep::kBind4, vtep::kBind6}) {
    image_[table].assign(1 << 18, -1);
    Workload reference = random_workload(table);
    int base[2];
    rows_of(table, reference, 0, base);
    for (int tenant = 0; tenant < vtep::kTenants; tenant++) {
      int rows[2];
      rows_of(table, reference, tenant, rows);
      int vector = (rows[0] ^ base[0]) | (rows[1] ^ base[1]) << 9;
      if (image_[table][size_t(vector)] < 0) image_[table][size_t(vector)] = tenant;
      for (int bank = 0; bank < 2; bank++)
        tenants_[table][bank][rows[bank] ^ base[bank]].push_back(tenant);
    }
  }
}

void Planner::rows_of(int table, const Workload& workload, int tenant, int rows[2]) const {
  vtep::EntryWords entry = workload.binding(tenant, tenant);
  rows[0] = vtep::bucket_index(table, 0, entry);
  rows[1] = vtep::bucket_index(table, 1, entry);
}

Workload Planner::random_workload(int table) {
  Workload workload;
  workload.v6 = table == vtep::kBind6;
  do {
    workload.mac = 0x020000000000ULL | (random_() & 0xFFFFFFFFFFULL);
  } while (!macs_.insert(workload.mac).second);
  workload.address4 = 0x0A000000u | uint32_t(random_() & 0xFFFFFF);
  workload.address6 = ipv6_address(0xfd00000000000000ULL | (random_() & 0xFFFFFFFFFFFFULL),
                                   random_());
  return workload;
}

Binding Planner::make(int table, const Workload& workload, int tenant, Role role) const {
  Binding binding;
  binding.table = table;
  binding.tenant = tenant;
  binding.workload = workload;
  binding.entry = workload.binding(tenant, tenant);
  binding.role = role;
  return binding;
}

int Planner::add(const Binding& binding) {
  keys.push_back(binding);
  Binding& added = keys.back();
  added.key = vtep::Bits::from_words(added.entry);
  added.key.keep_low(vtep::geometry(added.table).key_bits);
  added.rows[0] = vtep::bucket_index(added.table, 0, added.entry);
  added.rows[1] = vtep::bucket_index(added.table, 1, added.entry);
  return int(keys.size()) - 1;
}

// Searches the two cached buckets first, since hashing the key again is
// the main cost of a trial.
vtep::Location Planner::locate(const vtep::CuckooTable& table, int key) const {
  const Binding& binding = keys[size_t(key)];
  const vtep::Geometry& geometry = vtep::geometry(binding.table);
  for (int bank = 0; bank < 2; bank++)
    for (int s = 0; s < geometry.slots; s++) {
      const vtep::Slot& slot = table.slot_at(bank, binding.rows[bank], s);
      if (!slot.data.bit(geometry.data_bits - 1)) continue;
      bool same = true;
      for (int limb = 0; limb < 4 && same; limb++) {
        int low = 64 * limb;
        uint64_t mask = geometry.key_bits >= low + 64 ? ~0ULL
                        : geometry.key_bits <= low    ? 0
                                                      : (1ULL << (geometry.key_bits - low)) - 1;
        same = ((slot.data.limb[size_t(limb)] ^ binding.key.limb[size_t(limb)]) & mask) == 0;
      }
      if (same) return vtep::Location{true, false, bank, binding.rows[bank], s};
    }
  return table.locate(vtep::Bits::from_words(binding.entry));
}

int Planner::random_key(int table, int host, Role role) {
  int tenant = int(random_() % vtep::kTenants);
  if (host >= 0) tenant = (tenant & ~3) | host;
  return add(make(table, random_workload(table), tenant, role));
}

int Planner::key_with_rows(int table, int row0, int row1, Role role) {
  for (;;) {
    Workload workload = random_workload(table);
    int base[2];
    rows_of(table, workload, 0, base);
    int tenant = image_[table][size_t((row0 ^ base[0]) | (row1 ^ base[1]) << 9)];
    if (tenant >= 0) return add(make(table, workload, tenant, role));
    macs_.erase(workload.mac);
  }
}

// A key on one bucket of a traffic key whose other bucket is full, so that
// its insert must move an occupant. Gives -1 when none is found quickly.
int Planner::key_beside(int table, int bank, int row) {
  for (int tries = 0; tries < 8; tries++) {
    Workload workload = random_workload(table);
    int base[2];
    rows_of(table, workload, 0, base);
    for (int tenant : tenants_[table][bank][row ^ base[bank]]) {
      int other = vtep::bucket_index(table, 1 - bank, workload.binding(tenant, tenant));
      if (bucket_full(table, 1 - bank, other)) return add(make(table, workload, tenant, Role::kPlaced));
    }
    macs_.erase(workload.mac);
  }
  return -1;
}

bool Planner::bucket_full(int table, int bank, int row) {
  const vtep::Geometry& geometry = vtep::geometry(table);
  for (int s = 0; s < geometry.slots; s++)
    if (!shadow(table).slot_at(bank, row, s).data.bit(geometry.data_bits - 1)) return false;
  return true;
}

vtep::CommandOutcome Planner::commit(int opcode, int key) {
  Binding& binding = keys[size_t(key)];
  auto& pool = deletable_[binding.table];
  vtep::CommandOutcome outcome = opcode == vtep::kInsert
                                     ? shadow(binding.table).insert(bits(key), kQuiet)
                                     : shadow(binding.table).remove(bits(key), kQuiet);
  bool now_present = opcode == vtep::kInsert ? outcome.status != vtep::kFull
                                             : binding.present && outcome.status != vtep::kOk;
  if (now_present != binding.present) present_[binding.table] += now_present ? 1 : -1;
  binding.present = now_present;
  bool deletable = now_present && (binding.role == Role::kBackground ||
                                   binding.role == Role::kPlaced || binding.role == Role::kGroup);
  if (deletable && binding.pool_index < 0) {
    binding.pool_index = int(pool.size());
    pool.push_back(key);
  } else if (!deletable && binding.pool_index >= 0) {
    int last = pool.back();
    pool[size_t(binding.pool_index)] = last;
    keys[size_t(last)].pool_index = binding.pool_index;
    pool.pop_back();
    binding.pool_index = -1;
  }
  return outcome;
}

void Planner::activate(int key, uint64_t now) {
  keys[size_t(key)].active_from = now;
  traffic.push_back(key);
}

std::vector<int> Planner::table_traffic(int table) const {
  std::vector<int> out;
  for (int key : traffic)
    if (keys[size_t(key)].table == table) out.push_back(key);
  return out;
}

std::vector<int> Planner::traffic_moves(int table, vtep::CuckooTable& trial) {
  std::vector<int> moved;
  for (int key : table_traffic(table))
    if (locate(trial, key).word() != where(key).word()) moved.push_back(key);
  return moved;
}

// ============================================================================
// Insert choice
// ============================================================================
// Candidates are tried on a copy of the table. A move of a traffic key
// scores highest, then a new traffic key that lands in the stash, then a
// key that fills the bucket of a traffic key, so that a later insert there
// has to move it.
Step Planner::plan_insert(int table, uint64_t now) {
  Step best;
  best.opcode = vtep::kInsert;
  best.score = -100;
  auto consider = [&](int key, int score_if_stashed, int fill_bank, int fill_row) {
    vtep::CuckooTable trial = shadow(table);
    vtep::CommandOutcome outcome = trial.insert(bits(key), kQuiet);
    std::vector<int> moved = traffic_moves(table, trial);
    int score = 0;
    if (outcome.status == vtep::kStashed) score = score_if_stashed;
    else if (outcome.status != vtep::kOk) score = -10;
    else if (!moved.empty()) score = 3;
    else if (outcome.location.bank == fill_bank && outcome.location.row == fill_row) score = 1;
    if (score > best.score) {
      best.key = key;
      best.score = score;
      best.moves = moved;
    }
  };

  // new traffic key into the stash of a full group
  int stasher = -1;
  std::vector<int> mine = table_traffic(table);
  bool stashed_traffic = false;
  for (int key : mine) stashed_traffic |= where(key).stash;
  if (now >= next_stash_[table] && !stashed_traffic && shadow(table).stash_used() <= 2) {
    std::vector<int> open;
    for (size_t g = 0; g < groups.size(); g++) {
      const Group& group = groups[g];
      if (group.table != table) continue;
      bool spare = false;
      for (int member : group.members)
        spare |= keys[size_t(member)].present && keys[size_t(member)].role == Role::kGroup;
      if (spare && bucket_full(table, 0, group.rows[0]) && bucket_full(table, 1, group.rows[1]))
        open.push_back(int(g));
    }
    if (!open.empty()) {
      Group& group = groups[size_t(open[random_() % open.size()])];
      int key = key_with_rows(table, group.rows[0], group.rows[1], Role::kTraffic);
      keys[size_t(key)].group = int(&group - groups.data());
      consider(key, 2, -1, -1);
      stasher = key;
    }
  }

  // keys sharing a bucket with a traffic key, their other bucket full, or
  // else a full group bucket
  std::vector<int> table_groups;
  for (size_t g = 0; g < groups.size(); g++)
    if (groups[g].table == table) table_groups.push_back(int(g));
  for (int tries = 0; tries < 6 && best.score < 3 && !mine.empty(); tries++) {
    int target = mine[random_() % mine.size()];
    vtep::Location at = where(target);
    if (at.stash) continue;
    int key = key_beside(table, at.bank, at.row);
    if (key < 0 && !table_groups.empty()) {
      const Group& group = groups[size_t(table_groups[random_() % table_groups.size()])];
      key = key_with_rows(table, at.bank == 0 ? at.row : group.rows[0],
                          at.bank == 1 ? at.row : group.rows[1], Role::kPlaced);
    }
    consider(key, -10, at.bank, at.row);
  }

  for (int tries = 0; tries < 8 && best.score < 0; tries++)
    consider(random_key(table, -1, Role::kPlaced), -10, -1, -1);
  if (best.key == stasher) {
    groups[size_t(keys[size_t(stasher)].group)].members.push_back(stasher);
    next_stash_[table] = now + stash_interval;
  }
  return best;
}

// ============================================================================
// Delete choice
// ============================================================================
// A group member whose slot a stashed traffic key takes scores highest.
// Otherwise a key is taken from the other bucket of a traffic key whose
// move is blocked, and never from a bucket that holds a traffic key.
Step Planner::plan_delete(int table, uint64_t now) {
  Step best;
  best.opcode = vtep::kDelete;
  best.score = -100;
  std::vector<int> mine = table_traffic(table);

  for (int key : mine) {
    const Binding& waiting = keys[size_t(key)];
    if (!where(key).stash || waiting.group < 0 || now < waiting.active_from + stash_settle)
      continue;
    for (int member : groups[size_t(waiting.group)].members) {
      const Binding& binding = keys[size_t(member)];
      if (!binding.present || binding.role != Role::kGroup) continue;
      vtep::CuckooTable trial = shadow(table);
      trial.remove(bits(member), kQuiet);
      std::vector<int> moved = traffic_moves(table, trial);
      if (std::find(moved.begin(), moved.end(), key) == moved.end()) continue;
      best.key = member;
      best.score = 3;
      best.moves = moved;
      return best;
    }
  }

  std::set<std::pair<int, int>> keep, wanted;
  for (int key : mine) {
    vtep::Location at = where(key);
    if (at.stash) continue;
    keep.insert({at.bank, at.row});
    int other_row = keys[size_t(key)].rows[1 - at.bank];
    if (bucket_full(table, 1 - at.bank, other_row)) wanted.insert({1 - at.bank, other_row});
  }
  const auto& pool = deletable_[table];
  for (int tries = 0; tries < 16 && !pool.empty(); tries++) {
    int key = pool[random_() % pool.size()];
    if (keys[size_t(key)].role == Role::kGroup) continue;
    vtep::Location at = where(key);
    std::pair<int, int> bucket{at.bank, at.row};
    int score = at.stash ? 0 : keep.count(bucket) ? -1 : wanted.count(bucket) ? 1 : 0;
    if (score > best.score) {
      best.key = key;
      best.score = score;
    }
  }
  return best;
}

// ============================================================================
// Endpoints and commands
// ============================================================================
// One endpoint per tenant, so a binding of any tenant can carry traffic.
Endpoint endpoint_of(int tenant) {
  Endpoint endpoint;
  endpoint.source4 = 0xC6120000u | uint32_t(tenant);          // 198.18.x.y
  endpoint.vni = 20000 + uint32_t(tenant);
  endpoint.tenant = tenant;
  endpoint.id = tenant;
  endpoint.host_port = tenant % 4;
  return endpoint;
}

std::string word_text(uint32_t value) {
  char text[16];
  snprintf(text, sizeof text, "%08x", value);
  return text;
}

std::string figure(const char* format, double value) {
  char text[64];
  snprintf(text, sizeof text, format, value);
  return text;
}

struct Settings {
  uint64_t duration;
  uint64_t period;               // one command started per period
  int bind4, bind6;              // bindings loaded
  int traffic4, traffic6;        // traffic keys loaded
  int groups4, groups6;
};

// a command and the traffic keys it moved
struct Window {
  uint64_t start = 0;            // first QSPI word
  uint64_t end = 0;              // result read
  std::vector<int> moved;
  std::vector<bool> from_stash;
};

class ChurnRun {
 public:
  ChurnRun(Bench& bench, TestContext& context, const Settings& settings);
  void run();

 private:
  vtep::Result issue(int opcode, int table, const vtep::EntryWords& data, Window* window);
  vtep::CommandOutcome command(int opcode, int key, Window* window);
  void load();
  void churn();
  void execute(const Step& step);
  void top_up();
  void queue_frame(int port);
  int pick(int host);
  void activate(int key);
  void compare_frames();
  void compare_counters();
  void check_line_rate();
  void report_lookups();

  Bench& bench_;
  TestContext& context_;
  Settings settings_;
  Planner plan_;
  vtep::Model model_;
  int tag_ = 1;

  // traffic
  bool traffic_on_ = false;
  static constexpr uint64_t kBacklog = 16 * kUs;
  std::array<std::vector<int>, 4> host_keys_;
  std::array<int, 4> focus_{-1, -1, -1, -1};
  std::array<uint64_t, 4> host_turn_{};
  std::array<uint32_t, 4> frames_sent_{};
  std::array<std::vector<int>, 4> frame_keys_;
  std::array<size_t, 4> first_sent_{};
  std::array<size_t, kPorts> observed_{};
  uint64_t delivered_ = 0;
  uint64_t missing_ = 0;

  // churn figures
  std::map<int, int32_t> last_location_;
  std::vector<Window> windows_;
  uint64_t churn_start_ = 0;
  uint64_t churn_end_ = 0;
  int inserts_ = 0;
  int deletes_ = 0;
  std::map<int, int> insert_status_;
  int entries_moved_ = 0;
  int added_traffic_ = 0;
};

ChurnRun::ChurnRun(Bench& bench, TestContext& context, const Settings& settings)
    : bench_(bench), context_(context), settings_(settings), plan_(bench.random()) {
  model_.reset();
}

// command through the model and the pins
vtep::Result ChurnRun::issue(int opcode, int table, const vtep::EntryWords& data,
                             Window* window) {
  uint32_t op_word = uint32_t(opcode) | uint32_t(table) << 4 | uint32_t(tag_++ & 0xFFFF) << 16;
  vtep::Result expected = model_.command(data, op_word);
  model_.write_register(vtep::kRegResultPop, 0);

  uint64_t start = bench_.sim.now();
  Words words(data.begin(), data.end());
  words.push_back(op_word);
  bench_.qspi.write(reg::kCmdData0, words);
  uint64_t limit = bench_.sim.now() + 200 * kUs;
  while (!(bench_.read(reg::kStatus) & reg::kStatusResult)) {
    if (bench_.sim.now() > limit) bench_.sim.fail("no result for command word " + word_text(op_word));
    top_up();
  }
  Words result = bench_.read(reg::kResult0, 9);
  if (window) {
    window->start = start;
    window->end = bench_.sim.now();
  }
  bench_.write(reg::kResultPop, 0);
  top_up();

  for (int i = 0; i < 9; i++)
    if (result[size_t(i)] != expected[size_t(i)]) {
      context_.check(false, "command " + word_text(op_word) + ": result word " + std::to_string(i) +
                                " is " + word_text(result[size_t(i)]) + ", model " +
                                word_text(expected[size_t(i)]));
      break;
    }
  return expected;
}

// shadow placement against the model
vtep::CommandOutcome ChurnRun::command(int opcode, int key, Window* window) {
  const Binding& binding = plan_.keys[size_t(key)];
  vtep::Result result = issue(opcode, binding.table, binding.entry, window);
  vtep::CommandOutcome outcome = plan_.commit(opcode, key);
  uint32_t location = outcome.location.word() | uint32_t(outcome.moves) << 16;
  if (int((result[0] >> 16) & 15) != outcome.status || result[1] != location)
    context_.check(false, "shadow table out of step with the model at tag " +
                              std::to_string(result[0] & 0xFFFF));
  return outcome;
}

// ============================================================================
// Traffic
// ============================================================================
void ChurnRun::activate(int key) {
  plan_.activate(key, bench_.sim.now());
  host_keys_[size_t(plan_.keys[size_t(key)].tenant % 4)].push_back(key);
  last_location_[key] = model_.locate(plan_.keys[size_t(key)].table, plan_.keys[size_t(key)].entry);
}

// Every second frame to a host port uses the key that the next command is
// planned to move, so that lookups meet the move.
int ChurnRun::pick(int host) {
  uint64_t turn = host_turn_[size_t(host)]++;
  if (focus_[size_t(host)] >= 0 && turn % 2 == 0) return focus_[size_t(host)];
  const auto& keys = host_keys_[size_t(host)];
  return keys[(turn / 2) % keys.size()];
}

void ChurnRun::queue_frame(int port) {
  uint32_t number = frames_sent_[size_t(port)]++;
  int host = int((number + uint32_t(port)) % 4);
  int key = pick(host);
  const Binding& binding = plan_.keys[size_t(key)];

  // port and sequence number make every frame unique
  Bytes inner = inner_frame(binding.workload, 60);
  size_t at = binding.workload.v6 ? 54 : 34;
  inner[at] = uint8_t(port);
  for (int i = 0; i < 4; i++) inner[at + 1 + size_t(i)] = uint8_t(number >> (24 - 8 * i));
  Bytes frame = tunnel_frame(endpoint_of(binding.tenant), inner);

  vtep::RxFrame received;
  received.bytes = frame;
  vtep::Verdict verdict = model_.net_frame(port, received);
  if (verdict.reason != vtep::kPass || verdict.out_port != 4 + host)
    context_.check(false, "model gives " + std::string(vtep::reason_name(verdict.reason)) +
                              " for a traffic frame of tenant " + std::to_string(binding.tenant));
  bench_.send(port, frame, 12);
  frame_keys_[size_t(port)].push_back(key);
}

void ChurnRun::top_up() {
  if (!traffic_on_) return;
  for (int port = 0; port < 4; port++)
    while (bench_.sources[size_t(port)]->backlog_time() < kBacklog) queue_frame(port);
}

// Frames of one network port to one host port keep their order, so each
// frame seen must be the oldest expected of one pair. Expected frames
// passed over were lost.
void ChurnRun::compare_frames() {
  for (int out = 4; out < kPorts; out++) {
    auto& seen = bench_.sinks[size_t(out)]->frames();
    for (; observed_[size_t(out)] < seen.size(); observed_[size_t(out)]++) {
      const TxFrame& frame = seen[observed_[size_t(out)]];
      int best_in = -1;
      size_t best_skip = 0;
      for (int in = 0; in < 4 && !frame.tx_error; in++) {
        auto& queue = model_.expected(in, out);
        for (size_t j = 0; j < queue.size() && j < 256; j++)
          if (queue[j].bytes == frame.bytes) {
            if (best_in < 0 || j < best_skip) {
              best_in = in;
              best_skip = j;
            }
            break;
          }
      }
      if (best_in < 0) {
        context_.check(false, "unexpected frame on " + port_name(out) +
                                  (frame.tx_error ? " with TX_ER: " : ": ") + hex(frame.bytes, 40));
        continue;
      }
      auto& queue = model_.expected(best_in, out);
      for (size_t j = 0; j < best_skip; j++)
        context_.check(false, "valid frame " + port_name(best_in) + " to " + port_name(out) +
                                  " lost: " + hex(queue[j].bytes, 40));
      missing_ += best_skip;
      queue.erase(queue.begin(), queue.begin() + long(best_skip) + 1);
      delivered_++;
    }
  }
}

// ============================================================================
// Load
// ============================================================================
// Traffic keys go in first, on buckets of their own. Groups of keys that
// share both buckets follow, so that their buckets stay full and a new key
// on them lands in the stash. Random keys then fill each table to size.
void ChurnRun::load() {
  for (int tenant = 0; tenant < vtep::kTenants; tenant++) {
    vtep::Result result = issue(vtep::kInsert, vtep::kEndpoint, endpoint_of(tenant).entry(), nullptr);
    context_.check(((result[0] >> 16) & 15) == vtep::kOk,
                   "endpoint of tenant " + std::to_string(tenant) + " not stored");
  }

  for (int table : {vtep::kBind4, vtep::kBind6}) {
    int wanted = table == vtep::kBind4 ? settings_.bind4 : settings_.bind6;
    int traffic = table == vtep::kBind4 ? settings_.traffic4 : settings_.traffic6;
    int group_count = table == vtep::kBind4 ? settings_.groups4 : settings_.groups6;
    std::set<int> used[2];

    for (int n = 0; n < traffic; n++) {
      int key;
      do {
        key = plan_.random_key(table, n % 4, Role::kTraffic);
      } while (used[0].count(plan_.keys[size_t(key)].rows[0]) ||
               used[1].count(plan_.keys[size_t(key)].rows[1]));
      for (int bank = 0; bank < 2; bank++) used[bank].insert(plan_.keys[size_t(key)].rows[bank]);
      command(vtep::kInsert, key, nullptr);
    }

    const int members = 2 * vtep::geometry(table).slots;
    for (int g = 0; g < group_count; g++) {
      Group group;
      group.table = table;
      for (int bank = 0; bank < 2; bank++) {
        do {
          group.rows[bank] = int(plan_.random()() % vtep::kRows);
        } while (used[bank].count(group.rows[bank]));
        used[bank].insert(group.rows[bank]);
      }
      for (int m = 0; m < members; m++) {
        int key = plan_.key_with_rows(table, group.rows[0], group.rows[1], Role::kGroup);
        plan_.keys[size_t(key)].group = int(plan_.groups.size());
        group.members.push_back(key);
        command(vtep::kInsert, key, nullptr);
      }
      plan_.groups.push_back(group);
    }

    while (plan_.present(table) < wanted)
      command(vtep::kInsert, plan_.random_key(table, -1, Role::kBackground), nullptr);
  }

  for (size_t key = 0; key < plan_.keys.size(); key++)
    if (plan_.keys[key].role == Role::kTraffic && plan_.keys[key].present) activate(int(key));
}

// ============================================================================
// Churn
// ============================================================================
// A command moved a traffic key when the key's location in the model
// changed. A traffic key missing from the model is a planner fault, because
// frames that use it are already queued.
void ChurnRun::execute(const Step& step) {
  const Binding& binding = plan_.keys[size_t(step.key)];
  Window window;
  vtep::CommandOutcome outcome = command(step.opcode, step.key, &window);
  if (step.opcode == vtep::kInsert) {
    inserts_++;
    insert_status_[outcome.status]++;
    entries_moved_ += outcome.moves;
  } else {
    deletes_++;
  }

  for (int key : plan_.traffic) {
    const Binding& user = plan_.keys[size_t(key)];
    int32_t at = model_.locate(user.table, user.entry);
    if (at < 0) {
      context_.check(false, "traffic key of tenant " + std::to_string(user.tenant) +
                                " absent in the model after tag " + std::to_string(tag_ - 1));
      continue;
    }
    int32_t& before = last_location_[key];
    if (at == before) continue;
    window.moved.push_back(key);
    window.from_stash.push_back((before >> 14) & 1);
    before = at;
  }
  windows_.push_back(window);

  if (binding.role == Role::kTraffic && step.opcode == vtep::kInsert &&
      outcome.status != vtep::kFull) {
    activate(step.key);
    added_traffic_++;
  }
}

void ChurnRun::churn() {
  traffic_on_ = true;
  for (int port = 0; port < kPorts; port++) {
    if (port < 4) first_sent_[size_t(port)] = bench_.sources[size_t(port)]->sent().size();
    observed_[size_t(port)] = bench_.sinks[size_t(port)]->frames().size();
  }
  top_up();
  churn_start_ = bench_.sim.now();

  // insert and delete in turn, IPv4 then IPv6
  for (uint64_t k = 0;; k++) {
    uint64_t start = churn_start_ + k * settings_.period;
    if (start >= churn_start_ + settings_.duration) break;
    int table = (k / 2) % 2 ? vtep::kBind6 : vtep::kBind4;
    Step step = k % 2 == 0 ? plan_.plan_insert(table, bench_.sim.now())
                           : plan_.plan_delete(table, bench_.sim.now());
    focus_.fill(-1);
    for (int key : step.moves) focus_[size_t(plan_.keys[size_t(key)].tenant % 4)] = key;

    while (bench_.sim.now() < start) {
      top_up();
      bench_.sim.advance(std::min<uint64_t>(kUs, start - bench_.sim.now()));
    }
    if (step.key >= 0) execute(step);
    compare_frames();
  }
  while (bench_.sim.now() < churn_start_ + settings_.duration) {
    top_up();
    bench_.sim.advance(kUs);
  }
  churn_end_ = bench_.sim.now();
  traffic_on_ = false;

  // drain
  context_.check(bench_.wait_sources_idle(kBacklog + 50 * kUs), "sources stuck");
  bench_.sim.advance(5 * kUs);
  bench_.wait_quiet(3 * kUs, 200 * kUs);
  compare_frames();
  for (int in = 0; in < 4; in++)
    for (int out = 4; out < kPorts; out++) {
      auto& queue = model_.expected(in, out);
      for (const auto& frame : queue)
        context_.check(false, "valid frame " + port_name(in) + " to " + port_name(out) +
                                  " not delivered: " + hex(frame.bytes, 40));
      missing_ += queue.size();
      queue.clear();
    }
  for (int port = 0; port < 4; port++)
    context_.check(bench_.sinks[size_t(port)]->frames().size() == observed_[size_t(port)],
                   "frame sent on " + port_name(port) + " without host traffic");
  for (const auto& text : bench_.pin_errors()) context_.check(false, "pins: " + text);
}

// ============================================================================
// Checks after the run
// ============================================================================
// Frames and commands commute here, because no traffic frame's verdict
// depends on the churn, so the model's counters after the run must equal
// the engine's exactly.
void ChurnRun::compare_counters() {
  static const char* kNames[12] = {"RX_GOOD",   "RX_FCS",    "RX_RUNT",   "RX_OVERSIZE",
                                   "RX_ER",     "RX_OVERFLOW", "TX_FRAMES", "TX_ERRORS",
                                   "LINK_DOWN", "BYPASSED",  "BYPASS_DROPPED", "RETURN_DROPPED"};
  for (int port = 0; port < kPorts; port++) {
    Words words = bench_.read(uint16_t(reg::kPortCounter + 16 * port), 12);
    for (int k = 0; k < 12; k++)
      context_.check(words[size_t(k)] == model_.port_counter(port, k),
                     port_name(port) + " " + kNames[k] + " is " + std::to_string(words[size_t(k)]) +
                         ", model " + std::to_string(model_.port_counter(port, k)));
  }
  for (int port = 0; port < 4; port++) {
    Words words = bench_.read(uint16_t(reg::kPortDrop + 16 * port), 15);
    for (int reason = 1; reason <= 14; reason++)
      context_.check(words[size_t(reason)] == model_.port_drops(port, reason),
                     port_name(port) + " drops " + vtep::reason_name(reason) + " is " +
                         std::to_string(words[size_t(reason)]) + ", model " +
                         std::to_string(model_.port_drops(port, reason)));
  }
  for (int tenant : model_.touched_tenants()) {
    Words words = bench_.read(uint16_t(reg::kTenant + 8 * tenant), 6);
    uint64_t want[3] = {model_.tenant_passed_frames(tenant), model_.tenant_passed_bytes(tenant),
                        model_.tenant_dropped(tenant)};
    static const char* names[3] = {"passed frames", "passed bytes", "dropped"};
    for (int i = 0; i < 3; i++) {
      uint64_t got = uint64_t(words[size_t(2 * i)]) | uint64_t(words[size_t(2 * i + 1)]) << 32;
      context_.check(got == want[i], "tenant " + std::to_string(tenant) + " " + names[i] + " is " +
                                         std::to_string(got) + ", model " + std::to_string(want[i]));
    }
  }
  uint32_t parity = bench_.read(reg::kParityCount);
  context_.check(parity == model_.parity_count(), "PARITY_COUNT is " + std::to_string(parity));
  uint32_t held = bench_.read(reg::kLogStatus) & 0x7F;
  context_.check(held == 0, "drop log holds " + std::to_string(held) + " entries");
  uint32_t overflow = bench_.read(reg::kLogOverflow);
  context_.check(overflow == 0, "LOG_OVERFLOW is " + std::to_string(overflow));
  uint32_t dropped = bench_.read(reg::kCmdDropped);
  context_.check(dropped == 0, "CMD_DROPPED is " + std::to_string(dropped));
}

// line rate on every uplink
void ChurnRun::check_line_rate() {
  for (int port = 0; port < 4; port++) {
    const auto& sent = bench_.sources[size_t(port)]->sent();
    size_t first = first_sent_[size_t(port)];
    uint64_t byte_time = bench_.period_ps(port);
    if (sent.size() < first + 2) {
      context_.check(false, port_name(port) + " sent no traffic");
      continue;
    }
    uint64_t widest = 0;
    for (size_t j = first + 1; j < sent.size(); j++)
      widest = std::max(widest, sent[j].first_byte_time - sent[j - 1].first_byte_time);
    size_t count = sent.size() - first;
    double span = double(sent.back().first_byte_time - sent[first].first_byte_time) * 1e-12;
    context_.note(port_name(port) + " in: " + std::to_string(count) + " frames, " +
                  figure("%.4f Mpps", double(count - 1) / span / 1e6));
    context_.check(widest <= 135 * byte_time,
                   port_name(port) + ": gap of " + std::to_string(widest / kNs) +
                       " ns between frames, line rate not held");
  }
}

// A lookup met a moving binding when its frame's first byte entered the
// network port between the first word of the command that moved the key
// and the read of its result.
void ChurnRun::report_lookups() {
  std::map<int, std::vector<uint64_t>> arrivals;
  for (int port = 0; port < 4; port++) {
    const auto& sent = bench_.sources[size_t(port)]->sent();
    const auto& keys = frame_keys_[size_t(port)];
    for (size_t j = 0; j < keys.size() && first_sent_[size_t(port)] + j < sent.size(); j++)
      arrivals[keys[j]].push_back(sent[first_sent_[size_t(port)] + j].first_byte_time);
  }
  for (auto& [key, times] : arrivals) std::sort(times.begin(), times.end());

  int cuckoo[3] = {0, 0, 0}, stash[3] = {0, 0, 0}, moves_met = 0;
  uint64_t lookups = 0;
  for (const auto& window : windows_)
    for (size_t m = 0; m < window.moved.size(); m++) {
      const Binding& binding = plan_.keys[size_t(window.moved[m])];
      (window.from_stash[m] ? stash : cuckoo)[binding.table]++;
      const auto& times = arrivals[window.moved[m]];
      auto low = std::lower_bound(times.begin(), times.end(), window.start);
      auto high = std::upper_bound(times.begin(), times.end(), window.end);
      lookups += uint64_t(high - low);
      if (high > low) moves_met++;
    }

  int moves = cuckoo[1] + cuckoo[2] + stash[1] + stash[2];
  context_.note("moves of keys in use: " + std::to_string(cuckoo[1]) + " IPv4 and " +
                std::to_string(cuckoo[2]) + " IPv6 cuckoo moves, " + std::to_string(stash[1]) +
                " IPv4 and " + std::to_string(stash[2]) + " IPv6 moves out of the stash");
  context_.note(std::to_string(lookups) + " lookups met a moving binding, in " +
                std::to_string(moves_met) + " of " + std::to_string(moves) + " moves");
  context_.check(cuckoo[1] + cuckoo[2] > 0, "no cuckoo move of a key in use");
  context_.check(stash[1] + stash[2] > 0, "no stash move of a key in use");
  context_.check(lookups > 0, "no lookup met a moving binding");
}

void ChurnRun::run() {
  bench_.power_up();
  uint64_t load_start = bench_.sim.now();
  load();
  context_.note("loaded " + std::to_string(vtep::kTenants) + " endpoints, " +
                std::to_string(plan_.present(vtep::kBind4)) + " IPv4 and " +
                std::to_string(plan_.present(vtep::kBind6)) + " IPv6 bindings in " +
                figure("%.1f ms", double(bench_.sim.now() - load_start) / double(kMs)) +
                ", stash entries used " + std::to_string(model_.stash_used(vtep::kBind4)) +
                " and " + std::to_string(model_.stash_used(vtep::kBind6)));
  context_.check(plan_.present(vtep::kBind4) == settings_.bind4 &&
                     plan_.present(vtep::kBind6) == settings_.bind6,
                 "tables not loaded to size");

  churn();
  double seconds = double(churn_end_ - churn_start_) * 1e-12;
  context_.note(std::to_string(inserts_ + deletes_) + " commands in " +
                figure("%.2f ms", seconds * 1e3) + " of traffic: " +
                figure("%.0f", inserts_ / seconds) + " inserts and " +
                figure("%.0f", deletes_ / seconds) + " deletes a second");
  context_.note("insert results: " + std::to_string(insert_status_[vtep::kOk]) + " OK, " +
                std::to_string(insert_status_[vtep::kStashed]) + " STASHED, " +
                std::to_string(insert_status_[vtep::kFull]) + " FULL, " +
                std::to_string(entries_moved_) + " entries moved on cuckoo paths");
  context_.note(std::to_string(plan_.traffic.size()) + " traffic keys, " +
                std::to_string(added_traffic_) + " of them added into the stash under traffic");
  context_.check(churn_end_ - churn_start_ >= settings_.duration, "churn ended early");
  context_.check(inserts_ / seconds >= 10000.0, "fewer than 10,000 inserts a second");

  check_line_rate();
  context_.note(std::to_string(delivered_) + " frames delivered, " + std::to_string(missing_) +
                " valid frames lost");
  compare_counters();
  report_lookups();
}

}  // namespace

// ============================================================================
// Tests
// ============================================================================
// Full dense tables loaded through the pins, then 100 ms of minimum frames
// at line rate on all four uplinks while bindings are deleted and inserted.
TB_TEST(table_churn) {
  Settings settings{100 * kMs, 20 * kUs, 8192, 1024, 8, 4, 8, 16};
  ChurnRun run(bench, context, settings);
  run.run();
}
