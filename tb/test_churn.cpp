// ----------------------------------------------------------------------------
// test_churn.cpp : table churn under line-rate traffic
// ----------------------------------------------------------------------------
#include <algorithm>
#include <cstdio>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <stdexcept>
#include <utility>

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
  int      partner = -1;            // traffic key of the same tenant and MAC
};

// keys that share both buckets, so the bucket pair stays full
struct Group {
  int table = vtep::kBind4;
  int rows[2] = {0, 0};
  std::vector<int> members;
};

struct Step {
  int opcode = 0;
  int table = vtep::kBind4;
  int key = -1;                     // binding key, or tenant in the endpoint table
  int score = 0;
  std::vector<int> moves;           // traffic keys whose binding or endpoint moves
};

// the endpoint table holds one entry per tenant, replaced under churn
struct TenantEndpoint {
  Endpoint endpoint;
  vtep::EntryWords entry{};
  vtep::Bits key;
  int rows[2] = {0, 0};
  bool present = false;
};

class Planner {
 public:
  explicit Planner(uint64_t seed);

  std::vector<Binding> keys;
  std::vector<Group> groups;
  std::vector<int> traffic;         // active traffic keys, in order of activation
  uint64_t stash_interval = 4 * kMs;
  uint64_t stash_settle = 300 * kUs;

  std::vector<TenantEndpoint> endpoints;
  std::vector<int> traffic_uses;    // traffic keys made per tenant
  std::set<int> quarantined;        // traffic keys kept from frames

  int random_key(int table, int host, Role role);
  int key_with_rows(int table, int row0, int row1, Role role);
  int key_beside(int table, int bank, int row);
  int partner_key(int key);
  int add(const Binding& binding);
  vtep::CommandOutcome commit(int opcode, int key);
  vtep::CommandOutcome commit_endpoint(int opcode, int tenant);
  void refresh(int key);
  void activate(int key, uint64_t now);

  Step plan_insert(int table, uint64_t now);
  Step plan_delete(int table, uint64_t now);
  Step plan_endpoint_insert(int tenant);
  Step plan_endpoint_delete();
  Step plan_clearing_insert(int table, int victim);
  void set_endpoint(int tenant, const Endpoint& endpoint);
  std::vector<int> traffic_tenants() const;

  vtep::CuckooTable& shadow(int table) {
    return table == vtep::kBind4 ? shadow4_ : table == vtep::kBind6 ? shadow6_ : shadow_ep_;
  }
  vtep::Location where(int key) { return locate(shadow(keys[size_t(key)].table), key); }
  vtep::Location where_endpoint(int tenant) {
    const TenantEndpoint& held = endpoints[size_t(tenant)];
    return find_in(shadow_ep_, vtep::kEndpoint, held.key, held.rows);
  }
  vtep::Location locate(const vtep::CuckooTable& table, int key) const;
  vtep::Location find_in(const vtep::CuckooTable& table, int code, const vtep::Bits& key,
                         const int rows[2]) const;
  vtep::Bits bits(int key) const { return vtep::Bits::from_words(keys[size_t(key)].entry); }
  bool bucket_full(int table, int bank, int row);
  int present(int table) const { return present_[table]; }
  std::mt19937_64& random() { return random_; }

 private:
  Binding make(int table, const Workload& workload, int tenant, Role role) const;
  Workload random_workload(int table);
  void key_indices(int table, const Workload& workload, int index[2]) const;
  std::pair<const uint16_t*, const uint16_t*> tenants_with(int table, int bank, int other,
                                                           int term) const;
  int placed(const Binding& binding, int row0, int row1);
  std::vector<int> traffic_moves(int table, vtep::CuckooTable& trial);
  std::vector<int> endpoint_moves(vtep::CuckooTable& trial);
  std::vector<int> table_traffic(int table) const;
  bool usable(int tenant) const { return endpoints[size_t(tenant)].present; }

  std::mt19937_64 random_;
  vtep::CuckooTable shadow4_{vtep::kBind4};
  vtep::CuckooTable shadow6_{vtep::kBind6};
  vtep::CuckooTable shadow_ep_{vtep::kEndpoint};
  std::vector<uint16_t> by_term_[3][2];           // tenants by term, per other key index
  std::vector<uint16_t> term_start_[3][2];
  std::vector<int> deletable_[3];
  std::set<uint64_t> macs_;
  int present_[3] = {0, 0, 0};
  uint64_t next_stash_[3] = {0, 0, 0};
};

const vtep::CuckooTable::Reporter kQuiet = [](int, int) {};

Endpoint endpoint_of(int tenant);

// A binding's bucket in bank b is its key index k_b XOR a tenant term that
// takes the tenant and k_(1-b). The tenants are sorted by their term for
// each bank and each value of the other key index, so the tenants that put
// a workload on a wanted bucket are read directly.
Planner::Planner(uint64_t seed)
    : endpoints(vtep::kTenants), traffic_uses(vtep::kTenants, 0), random_(seed) {
  for (int table : {vtep::kBind4, vtep::kBind6})
    for (int bank = 0; bank < 2; bank++) {
      auto& sorted = by_term_[table][bank];
      auto& start = term_start_[table][bank];
      sorted.assign(size_t(vtep::kRows) * vtep::kTenants, 0);
      start.assign(size_t(vtep::kRows) * (vtep::kRows + 1), 0);
      std::vector<int> terms(vtep::kTenants);
      for (int other = 0; other < vtep::kRows; other++) {
        uint16_t* first = &start[size_t(other) * (vtep::kRows + 1)];
        for (int tenant = 0; tenant < vtep::kTenants; tenant++) {
          terms[size_t(tenant)] = vtep::tenant_term(table, bank, tenant, other);
          first[terms[size_t(tenant)] + 1]++;
        }
        for (int term = 0; term < vtep::kRows; term++) first[term + 1] += first[term];
        std::vector<uint16_t> next(first, first + vtep::kRows);
        for (int tenant = 0; tenant < vtep::kTenants; tenant++)
          sorted[size_t(other) * vtep::kTenants + next[size_t(terms[size_t(tenant)])]++] =
              uint16_t(tenant);
      }
    }
}

void Planner::key_indices(int table, const Workload& workload, int index[2]) const {
  vtep::EntryWords entry = workload.binding(0, 0);
  index[0] = vtep::key_index(table, 0, entry);
  index[1] = vtep::key_index(table, 1, entry);
}

std::pair<const uint16_t*, const uint16_t*> Planner::tenants_with(int table, int bank, int other,
                                                                  int term) const {
  const uint16_t* first = &term_start_[table][bank][size_t(other) * (vtep::kRows + 1)];
  const uint16_t* sorted = &by_term_[table][bank][size_t(other) * vtep::kTenants];
  return {sorted + first[term], sorted + first[term + 1]};
}

// Every planned binding is hashed again by bucket_index, and rows other
// than the planned ones stop the test.
int Planner::placed(const Binding& binding, int row0, int row1) {
  int key = add(binding);
  const Binding& added = keys[size_t(key)];
  if (added.rows[0] != row0 || added.rows[1] != row1)
    throw std::runtime_error("planned binding of tenant " + std::to_string(added.tenant) +
                             " hashes to rows " + std::to_string(added.rows[0]) + ", " +
                             std::to_string(added.rows[1]) + ", planned " + std::to_string(row0) +
                             ", " + std::to_string(row1));
  return key;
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
  if (added.role == Role::kTraffic) traffic_uses[size_t(added.tenant)]++;
  return int(keys.size()) - 1;
}

// Searches the two cached buckets first, since hashing the key again is
// the main cost of a trial.
vtep::Location Planner::locate(const vtep::CuckooTable& table, int key) const {
  const Binding& binding = keys[size_t(key)];
  return find_in(table, binding.table, binding.key, binding.rows);
}

vtep::Location Planner::find_in(const vtep::CuckooTable& table, int code, const vtep::Bits& key,
                                const int rows[2]) const {
  const vtep::Geometry& geometry = vtep::geometry(code);
  for (int bank = 0; bank < 2; bank++)
    for (int s = 0; s < geometry.slots; s++) {
      const vtep::Slot& slot = table.slot_at(bank, rows[bank], s);
      if (!slot.data.bit(geometry.data_bits - 1)) continue;
      bool same = true;
      for (int limb = 0; limb < 4 && same; limb++) {
        int low = 64 * limb;
        uint64_t mask = geometry.key_bits >= low + 64 ? ~0ULL
                        : geometry.key_bits <= low    ? 0
                                                      : (1ULL << (geometry.key_bits - low)) - 1;
        same = ((slot.data.limb[size_t(limb)] ^ key.limb[size_t(limb)]) & mask) == 0;
      }
      if (same) return vtep::Location{true, false, bank, rows[bank], s};
    }
  return table.locate(key);
}

int Planner::random_key(int table, int host, Role role) {
  int tenant;
  do {
    tenant = int(random_() % vtep::kTenants);
    if (host >= 0) tenant = (tenant & ~3) | host;
  } while (role == Role::kTraffic && !usable(tenant));
  return add(make(table, random_workload(table), tenant, role));
}

// About one workload in 256 has a tenant for a given bucket pair, so the
// search ends in a few milliseconds, and a failure after 16,384 workloads
// stops the test.
int Planner::key_with_rows(int table, int row0, int row1, Role role) {
  for (int tries = 0; tries < 16384; tries++) {
    Workload workload = random_workload(table);
    int index[2];
    key_indices(table, workload, index);
    auto [begin, end] = tenants_with(table, 0, index[1], row0 ^ index[0]);
    for (const uint16_t* tenant = begin; tenant != end; tenant++)
      if ((index[1] ^ vtep::tenant_term(table, 1, *tenant, index[0])) == row1 &&
          (role != Role::kTraffic || usable(*tenant)))
        return placed(make(table, workload, *tenant, role), row0, row1);
    macs_.erase(workload.mac);
  }
  throw std::runtime_error("no binding found for rows " + std::to_string(row0) + ", " +
                           std::to_string(row1));
}

// Another address of an IPv6 traffic key's tenant and MAC, so that each of
// the two can advertise the other as its target.
int Planner::partner_key(int key) {
  Workload workload = keys[size_t(key)].workload;
  int tenant = keys[size_t(key)].tenant;
  workload.address6 = ipv6_address(0xfd00000000000000ULL | (random_() & 0xFFFFFFFFFFFFULL),
                                    random_());
  return add(make(vtep::kBind6, workload, tenant, Role::kTraffic));
}

// A key on one bucket of a traffic key whose other bucket is full, so that
// its insert must move an occupant. Gives -1 when none is found quickly.
int Planner::key_beside(int table, int bank, int row) {
  for (int tries = 0; tries < 8; tries++) {
    Workload workload = random_workload(table);
    int index[2];
    key_indices(table, workload, index);
    auto [begin, end] = tenants_with(table, bank, index[1 - bank], row ^ index[bank]);
    for (const uint16_t* tenant = begin; tenant != end; tenant++) {
      int other = index[1 - bank] ^ vtep::tenant_term(table, 1 - bank, *tenant, index[bank]);
      if (bucket_full(table, 1 - bank, other))
        return placed(make(table, workload, *tenant, Role::kPlaced), bank == 0 ? row : other,
                      bank == 1 ? row : other);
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

vtep::CommandOutcome Planner::commit_endpoint(int opcode, int tenant) {
  TenantEndpoint& held = endpoints[size_t(tenant)];
  vtep::Bits bits = vtep::Bits::from_words(held.entry);
  vtep::CommandOutcome outcome = opcode == vtep::kInsert ? shadow_ep_.insert(bits, kQuiet)
                                                         : shadow_ep_.remove(bits, kQuiet);
  held.present = opcode == vtep::kInsert ? outcome.status != vtep::kFull
                                         : held.present && outcome.status != vtep::kOk;
  return outcome;
}

// presence after a command that may have cleared a bad slot
void Planner::refresh(int key) {
  Binding& binding = keys[size_t(key)];
  bool now_present = where(key).valid;
  if (now_present != binding.present) present_[binding.table] += now_present ? 1 : -1;
  binding.present = now_present;
}

void Planner::set_endpoint(int tenant, const Endpoint& endpoint) {
  TenantEndpoint& held = endpoints[size_t(tenant)];
  held.endpoint = endpoint;
  held.entry = endpoint.entry();
  held.key = vtep::Bits::from_words(held.entry);
  held.key.keep_low(vtep::geometry(vtep::kEndpoint).key_bits);
  held.rows[0] = vtep::bucket_index(vtep::kEndpoint, 0, held.entry);
  held.rows[1] = vtep::bucket_index(vtep::kEndpoint, 1, held.entry);
}

void Planner::activate(int key, uint64_t now) {
  keys[size_t(key)].active_from = now;
  traffic.push_back(key);
}

std::vector<int> Planner::table_traffic(int table) const {
  std::vector<int> out;
  for (int key : traffic)
    if (keys[size_t(key)].table == table && !quarantined.count(key)) out.push_back(key);
  return out;
}

// tenants whose endpoint carries frames, each with its first traffic key
std::vector<int> Planner::traffic_tenants() const {
  std::vector<int> first(vtep::kTenants, -1), out;
  for (int key : traffic) {
    int tenant = keys[size_t(key)].tenant;
    if (first[size_t(tenant)] < 0) {
      first[size_t(tenant)] = key;
      out.push_back(tenant);
    }
  }
  return out;
}

std::vector<int> Planner::endpoint_moves(vtep::CuckooTable& trial) {
  std::vector<int> moved;
  std::set<int> blocked;
  for (int key : quarantined) blocked.insert(keys[size_t(key)].tenant);
  for (int tenant : traffic_tenants()) {
    if (blocked.count(tenant)) continue;
    const TenantEndpoint& held = endpoints[size_t(tenant)];
    if (find_in(trial, vtep::kEndpoint, held.key, held.rows).word() != where_endpoint(tenant).word())
      moved.push_back(tenant);
  }
  return moved;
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
  best.table = table;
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
  best.table = table;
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
// Endpoint choice
// ============================================================================
// An endpoint without traffic is deleted and its tenant comes back under a
// new outer source and VNI. Variants are hashed until one whose buckets are
// both full meets the bucket of an endpoint in use, and such variants are
// tried on a copy of the table. A move of an endpoint in use scores highest.
Step Planner::plan_endpoint_insert(int tenant) {
  Step best;
  best.opcode = vtep::kInsert;
  best.table = vtep::kEndpoint;
  best.key = tenant;
  best.score = -100;

  std::set<std::pair<int, int>> busy;
  for (int user : traffic_tenants()) {
    vtep::Location at = where_endpoint(user);
    if (at.valid && !at.stash) busy.insert({at.bank, at.row});
  }
  Endpoint chosen = endpoint_of(tenant);
  int trials = 0;
  for (int tries = 0; tries < 4000 && best.score < 3; tries++) {
    Endpoint variant = endpoint_of(tenant);
    variant.source4 = 0xC6130000u | uint32_t(random_() & 0xFFFF);       // 198.19.x.y
    variant.vni = 0x100000u | uint32_t(random_() & 0xFFFFF);
    vtep::EntryWords entry = variant.entry();
    int rows[2] = {vtep::bucket_index(vtep::kEndpoint, 0, entry),
                   vtep::bucket_index(vtep::kEndpoint, 1, entry)};
    bool near = busy.count({0, rows[0]}) || busy.count({1, rows[1]});
    bool blocked = bucket_full(vtep::kEndpoint, 0, rows[0]) && bucket_full(vtep::kEndpoint, 1, rows[1]);
    if (best.score >= 0 && !(near && blocked)) continue;
    if (near && blocked && ++trials > 24) break;

    vtep::CuckooTable trial = shadow_ep_;
    vtep::CommandOutcome outcome = trial.insert(vtep::Bits::from_words(entry), kQuiet);
    std::vector<int> moved = endpoint_moves(trial);
    int score = outcome.status == vtep::kOk ? (moved.empty() ? 0 : 3)
                : outcome.status == vtep::kStashed ? -1 : -10;
    if (score > best.score) {
      best.score = score;
      best.moves = moved;
      chosen = variant;
    }
  }
  set_endpoint(tenant, chosen);
  for (int& moved : best.moves)
    for (int key : traffic)
      if (keys[size_t(key)].tenant == moved && !quarantined.count(key)) {
        moved = key;
        break;
      }
  return best;
}

// The endpoint deleted is one without traffic, taken from the other bucket
// of an endpoint in use whose move is blocked, and never from a bucket that
// holds an endpoint in use.
Step Planner::plan_endpoint_delete() {
  Step best;
  best.opcode = vtep::kDelete;
  best.table = vtep::kEndpoint;
  best.score = -100;
  std::set<std::pair<int, int>> keep, wanted;
  for (int user : traffic_tenants()) {
    vtep::Location at = where_endpoint(user);
    if (!at.valid || at.stash) continue;
    keep.insert({at.bank, at.row});
    int other_row = endpoints[size_t(user)].rows[1 - at.bank];
    if (bucket_full(vtep::kEndpoint, 1 - at.bank, other_row)) wanted.insert({1 - at.bank, other_row});
  }
  for (int tries = 0; tries < 64; tries++) {
    int tenant = int(random_() % vtep::kTenants);
    if (traffic_uses[size_t(tenant)] > 0 || !endpoints[size_t(tenant)].present) continue;
    vtep::Location at = where_endpoint(tenant);
    std::pair<int, int> bucket{at.bank, at.row};
    int score = at.stash ? 0 : keep.count(bucket) ? -1 : wanted.count(bucket) ? 1 : 0;
    if (score > best.score) {
      best.key = tenant;
      best.score = score;
    }
  }
  return best;
}

// An INSERT whose own bucket or cuckoo search reads the bad slot of a
// quarantined key, so that the engine must clear that slot rather than
// move it. A key placed beside an occupant whose other bucket holds the
// bad slot makes the search read it, and scores above one whose own bucket
// holds it.
Step Planner::plan_clearing_insert(int table, int victim) {
  Step best;
  best.opcode = vtep::kInsert;
  best.table = table;
  best.score = -100;
  vtep::Location bad = where(victim);
  if (!bad.valid || bad.stash) return best;
  const vtep::Geometry& geometry = vtep::geometry(table);

  std::vector<std::pair<int, int>> near;          // bucket of an occupant reaching the bad bucket
  for (int row = 0; row < vtep::kRows && near.size() < 8; row++)
    for (int s = 0; s < geometry.slots; s++) {
      const vtep::Slot& slot = shadow(table).slot_at(1 - bad.bank, row, s);
      if (slot.data.bit(geometry.data_bits - 1) && slot.bucket[bad.bank] == bad.row) {
        near.push_back({1 - bad.bank, row});
        break;
      }
    }

  auto consider = [&](int key, int score_if_cleared) {
    if (key < 0) return;
    vtep::CuckooTable trial = shadow(table);
    vtep::CommandOutcome outcome = trial.insert(bits(key), kQuiet);
    if (outcome.status == vtep::kFull || locate(trial, victim).valid) return;
    if (score_if_cleared > best.score) {
      best.key = key;
      best.score = score_if_cleared;
      best.moves = traffic_moves(table, trial);
    }
  };
  for (size_t i = 0; i < near.size() && best.score < 2; i++)
    consider(key_beside(table, near[i].first, near[i].second), 2);
  for (int tries = 0; tries < 4 && best.score < 1; tries++)
    consider(key_beside(table, bad.bank, bad.row), 1);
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

bool outer_tagged(const Bytes& frame) {
  return frame.size() >= 16 && frame[12] == 0x81 && frame[13] == 0x00;
}

struct Settings {
  uint64_t duration;
  uint64_t period;               // one command started per period
  int bind4, bind6;              // bindings loaded
  int traffic4, traffic6;        // traffic keys loaded
  int groups4, groups6;
  uint64_t error_interval;       // one parity error injected per interval
  int exposed_frames;            // frames sent to a bad slot
};

// a command and the traffic keys whose binding or endpoint it moved
struct Window {
  uint64_t start = 0;            // first QSPI word
  uint64_t end = 0;              // result read
  std::vector<int> moved;
  std::vector<bool> from_stash;
  std::vector<int> moved_endpoints;   // tenants
  std::vector<bool> endpoint_from_stash;
};

// One injected parity error: the frames that read the bad bucket are held
// back until frames already queued have been looked up, the error is
// injected, a few frames are sent that must drop as PARITY, and after a
// second wait the slot is repaired and its key inserted again.
struct Episode {
  enum Phase { kIdle, kBefore, kExposed, kAfter };
  Phase phase = kIdle;
  int table = vtep::kBind4;
  int key = -1;                  // binding key, or tenant in the endpoint table
  vtep::Location bad;
  std::vector<int> held;         // traffic keys that read the bad bucket
  int port = 0;
  int frames_left = 0;
  size_t next_held = 0;
  uint64_t due = 0;
};

class ChurnRun {
 public:
  ChurnRun(Bench& bench, TestContext& context, const Settings& settings);
  void run();

 private:
  vtep::Result issue(int opcode, int table, const vtep::EntryWords& data, Window* window);
  vtep::CommandOutcome command(int opcode, int key, Window* window);
  vtep::CommandOutcome command_endpoint(int opcode, int tenant, Window* window);
  void check_shadow(const vtep::Result& result, const vtep::CommandOutcome& outcome);
  void load();
  void churn();
  void execute(const Step& step);
  void track_moves(Window& window);
  bool clears_bad(const Step& step);
  bool slot_bad();
  void step_episode();
  void start_episode();
  void inject();
  void repair();
  void release();
  void compare_log();
  void top_up();
  void queue_frame(int port);
  int outer_tci();
  int pick(int host);
  void activate(int key);
  void compare_frames();
  void compare_counters();
  void check_line_rate();
  void report_tags();
  void report_lookups();
  void report_errors();

  Bench& bench_;
  TestContext& context_;
  Settings settings_;
  Planner plan_;
  std::mt19937_64 outer_tags_;
  std::mt19937_64 adverts_;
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
  std::array<std::vector<bool>, 4> frame_adverts_;
  uint64_t adverts_sent_ = 0;
  std::array<uint64_t, 4> requests_{};
  std::unique_ptr<GrantCounter> grants_;
  std::array<size_t, 4> first_sent_{};
  std::array<size_t, kPorts> observed_{};
  std::map<int, uint64_t> last_queued_;
  uint64_t delivered_ = 0;
  uint64_t missing_ = 0;
  int tagged_exposed_ = 0;

  // parity errors
  Episode episode_;
  uint64_t next_episode_ = 0;
  int episodes_ = 0;
  int errors_[3] = {0, 0, 0};
  int parity_frames_ = 0;
  int repaired_clear_slot_ = 0;
  int repaired_insert_ = 0;
  int repaired_find_ = 0;
  int repaired_churn_ = 0;
  int not_found_after_ = 0;
  int log_entries_ = 0;
  int deferred_ = 0;

  // churn figures
  std::map<int, int32_t> last_location_;
  std::map<int, int32_t> last_endpoint_;
  int endpoint_inserts_ = 0;
  int endpoint_deletes_ = 0;
  int absent_tenant_ = -1;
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
    : bench_(bench),
      context_(context),
      settings_(settings),
      plan_(bench.random()),
      outer_tags_(bench.random()),
      adverts_(bench.random()) {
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
  check_shadow(result, outcome);
  return outcome;
}

vtep::CommandOutcome ChurnRun::command_endpoint(int opcode, int tenant, Window* window) {
  vtep::Result result = issue(opcode, vtep::kEndpoint, plan_.endpoints[size_t(tenant)].entry, window);
  vtep::CommandOutcome outcome = plan_.commit_endpoint(opcode, tenant);
  check_shadow(result, outcome);
  return outcome;
}

void ChurnRun::check_shadow(const vtep::Result& result, const vtep::CommandOutcome& outcome) {
  uint32_t location = outcome.location.word() | uint32_t(outcome.moves) << 16;
  if (int((result[0] >> 16) & 15) != outcome.status || result[1] != location)
    context_.check(false, "shadow table out of step with the model at tag " +
                              std::to_string(result[0] & 0xFFFF));
}

// ============================================================================
// Traffic
// ============================================================================
void ChurnRun::activate(int key) {
  plan_.activate(key, bench_.sim.now());
  if (episode_.phase != Episode::kIdle) {
    const Binding& user = plan_.keys[size_t(key)];
    const int* rows = episode_.table == vtep::kEndpoint ? plan_.endpoints[size_t(user.tenant)].rows
                                                        : user.rows;
    if ((episode_.table == vtep::kEndpoint || user.table == episode_.table) &&
        rows[episode_.bad.bank] == episode_.bad.row) {
      episode_.held.push_back(key);
      plan_.quarantined.insert(key);
    }
  }
  host_keys_[size_t(plan_.keys[size_t(key)].tenant % 4)].push_back(key);
  last_location_[key] = model_.locate(plan_.keys[size_t(key)].table, plan_.keys[size_t(key)].entry);
}

// Every second frame to a host port uses the key that the next command is
// planned to move, so that lookups meet the move.
int ChurnRun::pick(int host) {
  const auto& keys = host_keys_[size_t(host)];
  for (size_t tries = 0; tries <= 2 * keys.size(); tries++) {
    uint64_t turn = host_turn_[size_t(host)]++;
    int key = focus_[size_t(host)] >= 0 && turn % 2 == 0 ? focus_[size_t(host)]
                                                         : keys[(turn / 2) % keys.size()];
    if (!plan_.quarantined.count(key)) return key;
  }
  bench_.sim.fail("every traffic key of host" + std::to_string(host) + " held back");
}

// Three frames in eight carry an outer tag, a third of them each with TCI
// 0x0000, 0xFFFF or a random PCP and DEI over a VID of 1 to 4,094. The tags
// have their own stream, drawn after the planner's seed, so the command and
// error draws are those of an untagged run.
int ChurnRun::outer_tci() {
  if (outer_tags_() % 8 >= 3) return -1;
  uint64_t draw = outer_tags_();
  switch (draw % 3) {
    case 0:  return 0x0000;
    case 1:  return 0xFFFF;
    default: return int(((draw >> 8) & 0xF000) | (1 + (draw >> 24) % 4094));
  }
}

// Half the frames of a key that has a partner are advertisements from the
// partner with the key as their target, so the target probe reads the key
// while the churn moves it. Frames sent to a bad slot stay plain. The draw
// has its own stream, like the tags.
void ChurnRun::queue_frame(int port) {
  uint32_t number = frames_sent_[size_t(port)]++;
  int host = int((number + uint32_t(port)) % 4);
  bool exposed = episode_.phase == Episode::kExposed && port == episode_.port &&
                 episode_.frames_left > 0;
  int key = exposed ? episode_.held[episode_.next_held++ % episode_.held.size()] : pick(host);
  const Binding& binding = plan_.keys[size_t(key)];
  int partner = binding.partner;
  bool advert = !exposed && partner >= 0 && !plan_.quarantined.count(partner) && adverts_() % 2 == 0;
  last_queued_[key] = bench_.sim.now();
  if (advert) last_queued_[partner] = bench_.sim.now();

  // port and sequence number make every frame unique
  Bytes inner;
  if (advert) {
    inner = advertisement(plan_.keys[size_t(partner)].workload, binding.workload.address6, {},
                          uint32_t(port) << 24 | (number & 0xFFFFFF));
    adverts_sent_++;
  } else {
    inner = inner_frame(binding.workload, 60);
    size_t at = binding.workload.v6 ? 54 : 34;
    inner[at] = uint8_t(port);
    for (int i = 0; i < 4; i++) inner[at + 1 + size_t(i)] = uint8_t(number >> (24 - 8 * i));
  }
  Bytes frame = tunnel_frame(plan_.endpoints[size_t(binding.tenant)].endpoint, inner);
  int tci = outer_tci();
  if (tci >= 0) frame = with_tag(frame, uint16_t(tci));

  vtep::RxFrame received;
  received.bytes = frame;
  vtep::Verdict verdict = model_.net_frame(port, received);
  if (exposed) {
    episode_.frames_left--;
    parity_frames_++;
    if (tci >= 0) tagged_exposed_++;
    if (verdict.reason != vtep::kParity)
      context_.check(false, "model gives " + std::string(vtep::reason_name(verdict.reason)) +
                                " for a frame that reads a bad slot, tenant " +
                                std::to_string(binding.tenant));
  } else if (verdict.reason != vtep::kPass || verdict.out_port != 4 + binding.tenant % 4 ||
             verdict.probed != advert) {
    context_.check(false, "model gives " + std::string(vtep::reason_name(verdict.reason)) +
                              (verdict.probed ? " with" : " without") + " a target probe for " +
                              (advert ? "an advertisement" : "a traffic frame") + " of tenant " +
                              std::to_string(binding.tenant));
  }
  bench_.send(port, frame, 12);
  frame_keys_[size_t(port)].push_back(key);
  frame_adverts_[size_t(port)].push_back(advert);
  requests_[size_t(port)] += advert ? 2 : 1;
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
    plan_.set_endpoint(tenant, endpoint_of(tenant));
    vtep::CommandOutcome outcome = command_endpoint(vtep::kInsert, tenant, nullptr);
    context_.check(outcome.status == vtep::kOk,
                   "endpoint of tenant " + std::to_string(tenant) + " not stored");
  }

  for (int table : {vtep::kBind4, vtep::kBind6}) {
    int wanted = table == vtep::kBind4 ? settings_.bind4 : settings_.bind6;
    int traffic = table == vtep::kBind4 ? settings_.traffic4 : settings_.traffic6;
    int group_count = table == vtep::kBind4 ? settings_.groups4 : settings_.groups6;
    std::set<int> used[2];

    std::vector<int> made;
    for (int n = 0; n < traffic; n++) {
      int key;
      do {
        key = plan_.random_key(table, n % 4, Role::kTraffic);
      } while (used[0].count(plan_.keys[size_t(key)].rows[0]) ||
               used[1].count(plan_.keys[size_t(key)].rows[1]));
      for (int bank = 0; bank < 2; bank++) used[bank].insert(plan_.keys[size_t(key)].rows[bank]);
      command(vtep::kInsert, key, nullptr);
      made.push_back(key);
    }

    // a partner for every IPv6 traffic key, for advertisements
    for (size_t n = 0; table == vtep::kBind6 && n < made.size(); n++) {
      int owner = made[n];
      int key;
      do {
        key = plan_.partner_key(owner);
      } while (used[0].count(plan_.keys[size_t(key)].rows[0]) ||
               used[1].count(plan_.keys[size_t(key)].rows[1]));
      for (int bank = 0; bank < 2; bank++) used[bank].insert(plan_.keys[size_t(key)].rows[bank]);
      plan_.keys[size_t(key)].partner = owner;
      plan_.keys[size_t(owner)].partner = key;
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
  for (int tenant : plan_.traffic_tenants())
    last_endpoint_[tenant] = model_.locate(vtep::kEndpoint, plan_.endpoints[size_t(tenant)].entry);
}

// ============================================================================
// Churn
// ============================================================================
// A command moved a traffic key when the key's location in the model
// changed. A traffic key missing from the model is a planner fault, because
// frames that use it are already queued.
void ChurnRun::execute(const Step& step) {
  Window window;
  bool endpoint = step.table == vtep::kEndpoint;
  vtep::CommandOutcome outcome = endpoint ? command_endpoint(step.opcode, step.key, &window)
                                          : command(step.opcode, step.key, &window);
  if (step.opcode == vtep::kInsert) {
    inserts_++;
    insert_status_[outcome.status]++;
    entries_moved_ += outcome.moves;
  } else {
    deletes_++;
  }
  if (endpoint) (step.opcode == vtep::kInsert ? endpoint_inserts_ : endpoint_deletes_)++;
  track_moves(window);
  windows_.push_back(window);

  if (!endpoint && plan_.keys[size_t(step.key)].role == Role::kTraffic &&
      step.opcode == vtep::kInsert && outcome.status != vtep::kFull) {
    activate(step.key);
    added_traffic_++;
  }
}

// Keys held back for a parity error may be cleared and are left out.
void ChurnRun::track_moves(Window& window) {
  std::set<int> held_tenants;
  for (int key : plan_.quarantined) held_tenants.insert(plan_.keys[size_t(key)].tenant);
  for (int key : plan_.traffic) {
    if (plan_.quarantined.count(key)) continue;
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
  for (int tenant : plan_.traffic_tenants()) {
    if (held_tenants.count(tenant)) continue;
    int32_t at = model_.locate(vtep::kEndpoint, plan_.endpoints[size_t(tenant)].entry);
    if (at < 0) {
      context_.check(false, "endpoint of traffic tenant " + std::to_string(tenant) +
                                " absent in the model after tag " + std::to_string(tag_ - 1));
      continue;
    }
    auto known = last_endpoint_.find(tenant);
    if (known == last_endpoint_.end()) {
      last_endpoint_[tenant] = at;
      continue;
    }
    if (at == known->second) continue;
    window.moved_endpoints.push_back(tenant);
    window.endpoint_from_stash.push_back((known->second >> 14) & 1);
    known->second = at;
  }
}

// ============================================================================
// Parity errors during the churn
// ============================================================================
// Frames queued before a key was held back reach the lookup within the
// source backlog and one frame time.
constexpr uint64_t kHeldDrain = 30 * kUs;

// While frames sent to the bad slot may still be in flight, a churn command
// that would clear the slot is left out. The model takes those frames when
// they are queued, so a clear behind them in the model could come ahead of
// them at the lookup and turn their PARITY into BINDING_MISS. The trial
// runs on the step's own table, so every planner must set it.
bool ChurnRun::clears_bad(const Step& step) {
  if (episode_.phase != Episode::kExposed && episode_.phase != Episode::kAfter) return false;
  if (step.key < 0 || step.table != episode_.table) return false;
  vtep::CuckooTable trial = plan_.shadow(step.table);
  vtep::Bits bits = step.table == vtep::kEndpoint
                        ? vtep::Bits::from_words(plan_.endpoints[size_t(step.key)].entry)
                        : plan_.bits(step.key);
  if (step.opcode == vtep::kInsert)
    trial.insert(bits, kQuiet);
  else
    trial.remove(bits, kQuiet);
  const vtep::Location& bad = episode_.bad;
  return !trial.corrupted(trial.slot_at(bad.bank, bad.row, bad.slot));
}

bool ChurnRun::slot_bad() {
  vtep::CuckooTable& shadow = plan_.shadow(episode_.table);
  const vtep::Location& bad = episode_.bad;
  return shadow.corrupted(shadow.slot_at(bad.bank, bad.row, bad.slot));
}

void ChurnRun::step_episode() {
  uint64_t now = bench_.sim.now();
  switch (episode_.phase) {
    case Episode::kIdle:
      if (now >= next_episode_ && now + kMs < churn_start_ + settings_.duration) start_episode();
      break;
    case Episode::kBefore:
      if (now >= episode_.due) inject();
      break;
    case Episode::kExposed:
      if (episode_.frames_left == 0) {
        episode_.phase = Episode::kAfter;
        episode_.due = now + kHeldDrain;
      }
      break;
    case Episode::kAfter:
      if (now >= episode_.due) {
        repair();
        release();
      }
      break;
  }
}

// IPv4 binding, IPv6 binding and endpoint in turn. Every traffic key that
// reads the bad bucket is held back, not only the key in the bad slot.
void ChurnRun::start_episode() {
  int table = episodes_ % 3 == 0 ? vtep::kBind4 : episodes_ % 3 == 1 ? vtep::kBind6 : vtep::kEndpoint;
  std::vector<int> targets;
  if (table == vtep::kEndpoint) {
    for (int tenant : plan_.traffic_tenants())
      if (!plan_.where_endpoint(tenant).stash) targets.push_back(tenant);
  } else {
    for (int key : plan_.traffic)
      if (plan_.keys[size_t(key)].table == table && !plan_.where(key).stash) targets.push_back(key);
  }
  if (targets.empty()) {
    next_episode_ = bench_.sim.now() + settings_.period;
    return;
  }
  episode_ = Episode();
  episode_.table = table;
  episode_.key = targets[plan_.random()() % targets.size()];
  episode_.bad = table == vtep::kEndpoint ? plan_.where_endpoint(episode_.key) : plan_.where(episode_.key);
  for (int key : plan_.traffic) {
    const Binding& user = plan_.keys[size_t(key)];
    const int* rows = table == vtep::kEndpoint ? plan_.endpoints[size_t(user.tenant)].rows : user.rows;
    if ((table == vtep::kEndpoint || user.table == table) && rows[episode_.bad.bank] == episode_.bad.row)
      episode_.held.push_back(key);
  }
  uint64_t due = bench_.sim.now();
  for (int key : episode_.held) {
    plan_.quarantined.insert(key);
    due = std::max(due, last_queued_[key]);
  }
  episode_.due = due + kHeldDrain;
  episode_.phase = Episode::kBefore;
}

void ChurnRun::inject() {
  // a held key may have been moved while its frames drained
  vtep::Location at = episode_.table == vtep::kEndpoint ? plan_.where_endpoint(episode_.key)
                                                        : plan_.where(episode_.key);
  if (at.word() != episode_.bad.word()) {
    for (int key : episode_.held) plan_.quarantined.erase(key);
    episode_.phase = Episode::kIdle;
    start_episode();
    return;
  }
  const vtep::Location& bad = episode_.bad;
  int word = int(plan_.random()() % uint64_t(vtep::geometry(episode_.table).words));
  vtep::EntryWords data{};
  data[0] = vtep::location_word(bad.slot, bad.row, bad.bank, false) | uint32_t(word) << 16;
  vtep::Result result = issue(vtep::kInject, episode_.table, data, nullptr);
  plan_.shadow(episode_.table).inject(bad.bank, bad.row, bad.slot, word);
  context_.check(((result[0] >> 16) & 15) == vtep::kOk, "INJECT_ERROR refused by the model");
  errors_[episode_.table]++;

  episode_.phase = Episode::kExposed;
  episode_.port = episodes_ % 4;
  episode_.frames_left = settings_.exposed_frames;
}

// The slot is repaired by CLEAR_SLOT, by an INSERT that reads it or by a
// FIND, unless a churn command has already cleared it. The bad entry must
// then be absent, so it was never copied, and the slot must read clean.
void ChurnRun::repair() {
  const int table = episode_.table;
  const vtep::Location& bad = episode_.bad;
  const bool endpoint = table == vtep::kEndpoint;
  const vtep::EntryWords& entry = endpoint ? plan_.endpoints[size_t(episode_.key)].entry
                                           : plan_.keys[size_t(episode_.key)].entry;
  vtep::Bits bits = vtep::Bits::from_words(entry);
  auto present = [&] {
    return (endpoint ? plan_.where_endpoint(episode_.key) : plan_.where(episode_.key)).valid;
  };
  vtep::EntryWords slot_data{};
  slot_data[0] = vtep::location_word(bad.slot, bad.row, bad.bank, false);

  if (!present()) {
    repaired_churn_++;
  } else {
    bool done = false;
    if (!endpoint && (episodes_ / 3) % 2 == 0) {
      Step step = plan_.plan_clearing_insert(table, episode_.key);
      if (step.key >= 0) {
        execute(step);
        plan_.refresh(episode_.key);
        repaired_insert_++;
        done = true;
      }
    } else if (endpoint && (episodes_ / 3) % 2 == 0) {
      issue(vtep::kFind, table, entry, nullptr);
      plan_.shadow(table).find(bits, kQuiet);
      repaired_find_++;
      done = true;
    }
    if (!done) {
      vtep::Result result = issue(vtep::kClearSlot, table, slot_data, nullptr);
      plan_.shadow(table).clear_slot(bad.bank, bad.row, bad.slot, kQuiet);
      context_.check(((result[0] >> 16) & 15) == vtep::kOk, "CLEAR_SLOT left a bad slot");
      repaired_clear_slot_++;
    }
    if (!endpoint) plan_.refresh(episode_.key);
  }

  vtep::Result slot = issue(vtep::kReadSlot, table, slot_data, nullptr);
  context_.check(((slot[0] >> 16) & 15) != vtep::kParityBad, "repaired slot still fails parity");
  vtep::Result found = issue(vtep::kFind, table, entry, nullptr);
  plan_.shadow(table).find(bits, kQuiet);
  if (((found[0] >> 16) & 15) == vtep::kNotFound)
    not_found_after_++;
  else
    context_.check(false, "bad entry found again after its repair, tag " +
                              std::to_string(found[0] & 0xFFFF));
  compare_log();

  // back in the table
  vtep::CommandOutcome outcome = endpoint ? command_endpoint(vtep::kInsert, episode_.key, nullptr)
                                          : command(vtep::kInsert, episode_.key, nullptr);
  context_.check(outcome.status != vtep::kFull, "repaired key could not be inserted again");
}

void ChurnRun::release() {
  for (int key : episode_.held) {
    plan_.quarantined.erase(key);
    const Binding& user = plan_.keys[size_t(key)];
    last_location_[key] = model_.locate(user.table, user.entry);
    last_endpoint_[user.tenant] = model_.locate(vtep::kEndpoint, plan_.endpoints[size_t(user.tenant)].entry);
  }
  episode_.phase = Episode::kIdle;
  episodes_++;
  next_episode_ = bench_.sim.now() + settings_.error_interval;
}

// Every frame sent to a bad slot left one entry, all from one port, in order.
void ChurnRun::compare_log() {
  auto& offered = model_.log();
  uint32_t held = bench_.read(reg::kLogStatus) & 0x7F;
  if (held != offered.size())
    context_.check(false, "drop log holds " + std::to_string(held) + " entries, model " +
                              std::to_string(offered.size()));
  for (uint32_t i = 0; i < held && i < offered.size(); i++) {
    Words words = bench_.read(reg::kLogEntry0, 32);
    bench_.write(reg::kLogPop, 0);
    top_up();
    for (int w = 0; w < 32; w++)
      if (w != 7 && w != 8 && words[size_t(w)] != offered[i][size_t(w)]) {
        context_.check(false, "log entry word " + std::to_string(w) + " is " +
                                  word_text(words[size_t(w)]) + ", model " + word_text(offered[i][size_t(w)]));
        break;
      }
    log_entries_++;
  }
  offered.clear();
}

void ChurnRun::churn() {
  grants_ = std::make_unique<GrantCounter>(bench_.sim);
  traffic_on_ = true;
  for (int port = 0; port < kPorts; port++) {
    if (port < 4) first_sent_[size_t(port)] = bench_.sources[size_t(port)]->sent().size();
    observed_[size_t(port)] = bench_.sinks[size_t(port)]->frames().size();
  }
  top_up();
  churn_start_ = bench_.sim.now();

  // insert and delete in turn: IPv4, IPv6, then an endpoint deleted and
  // its tenant inserted again under a new key
  next_episode_ = churn_start_ + settings_.error_interval / 2;
  for (uint64_t k = 0;; k++) {
    uint64_t start = churn_start_ + k * settings_.period;
    if (start >= churn_start_ + settings_.duration) break;
    uint64_t now = bench_.sim.now();
    Step step;
    switch (k % 6) {
      case 0: step = plan_.plan_insert(vtep::kBind4, now); break;
      case 1: step = plan_.plan_delete(vtep::kBind4, now); break;
      case 2: step = plan_.plan_insert(vtep::kBind6, now); break;
      case 3: step = plan_.plan_delete(vtep::kBind6, now); break;
      case 4:
        step = absent_tenant_ >= 0 ? plan_.plan_endpoint_insert(absent_tenant_)
                                   : plan_.plan_endpoint_delete();
        break;
      default:
        if (absent_tenant_ >= 0) step = plan_.plan_endpoint_insert(absent_tenant_);
        break;
    }
    for (int tries = 0; clears_bad(step); tries++) {
      deferred_++;
      bool again = tries < 8 && step.table == vtep::kEndpoint && step.opcode == vtep::kInsert;
      step = again ? plan_.plan_endpoint_insert(absent_tenant_) : Step();
    }
    focus_.fill(-1);
    for (int key : step.moves) focus_[size_t(plan_.keys[size_t(key)].tenant % 4)] = key;

    while (bench_.sim.now() < start) {
      top_up();
      bench_.sim.advance(std::min<uint64_t>(kUs, start - bench_.sim.now()));
    }
    if (step.key >= 0) {
      // A clear that the trial missed is caught here by its tag, because the
      // drop log would show it only as BINDING_MISS in place of PARITY.
      bool error_open = episode_.phase == Episode::kExposed || episode_.phase == Episode::kAfter;
      bool bad_before = error_open && slot_bad();
      execute(step);
      if (bad_before && !slot_bad())
        context_.check(false, "churn command tag " + std::to_string(tag_ - 1) +
                                  " cleared a bad slot while its frames were in flight");
      if (step.table == vtep::kEndpoint)
        absent_tenant_ = step.opcode == vtep::kDelete ? step.key : -1;
    }
    step_episode();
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
    Words words = bench_.read(uint16_t(reg::kPortDrop + 16 * port), 16);
    for (int reason = 1; reason <= 15; reason++)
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

// ============================================================================
// Line rate and tags
// ============================================================================
// A frame must start within one byte time of the wire length of the frame
// before it (134 bytes, 152 for an advertisement, 4 more when tagged), and
// each uplink must reach 0.999 of the rate that its mix of frames gives back
// to back.
void ChurnRun::check_line_rate() {
  for (int port = 0; port < 4; port++) {
    const auto& sent = bench_.sources[size_t(port)]->sent();
    size_t first = first_sent_[size_t(port)];
    uint64_t byte_time = bench_.period_ps(port);
    if (sent.size() < first + 2) {
      context_.check(false, port_name(port) + " sent no traffic");
      continue;
    }
    uint64_t wire_bytes = 0;
    uint64_t latest = 0;
    for (size_t j = first + 1; j < sent.size(); j++) {
      uint64_t length = sent[j - 1].bytes.size() + 20;
      uint64_t spacing = sent[j].first_byte_time - sent[j - 1].first_byte_time;
      wire_bytes += length;
      if (spacing > length * byte_time) latest = std::max(latest, spacing - length * byte_time);
    }

    size_t count = sent.size() - first;
    double span = double(sent.back().first_byte_time - sent[first].first_byte_time) * 1e-12;
    double rate = double(count - 1) / span;
    double line = double(count - 1) / (double(wire_bytes) * 8e-9);
    context_.note(port_name(port) + " in: " + std::to_string(count) + " frames, " +
                  figure("%.4f Mpps", rate / 1e6) +
                  figure(" against %.4f Mpps back to back", line / 1e6));
    context_.check(latest <= byte_time,
                   port_name(port) + ": gap of " + std::to_string(latest / kNs) +
                       " ns beyond a frame's wire time, line rate not held");
    context_.check(rate >= 0.999 * line,
                   port_name(port) + " in: " + figure("%.4f Mpps", rate / 1e6) +
                       " is below line rate");
  }
}

// Shares are counted from the frames on the pins, by binding family and by
// kind of TCI.
void ChurnRun::report_tags() {
  static const char* kKinds[3] = {"0x0000", "a nonzero VID", "0xFFFF"};
  for (int port = 0; port < 4; port++) {
    const auto& sent = bench_.sources[size_t(port)]->sent();
    const auto& keys = frame_keys_[size_t(port)];
    size_t first = first_sent_[size_t(port)];
    size_t count = std::min(keys.size(), sent.size() - first);
    uint32_t kinds[2][3] = {};
    uint32_t tagged = 0;
    for (size_t j = 0; j < count; j++) {
      const Bytes& bytes = sent[first + j].bytes;
      if (!outer_tagged(bytes)) continue;
      tagged++;
      uint32_t tci = uint32_t(bytes[14]) << 8 | bytes[15];
      uint32_t vid = tci & 0xFFF;
      int kind = tci == 0 ? 0 : tci == 0xFFFF ? 2 : vid != 0 && vid != 0xFFF ? 1 : -1;
      if (kind >= 0) kinds[plan_.keys[size_t(keys[j])].workload.v6][kind]++;
    }
    double share = count ? double(tagged) / double(count) : 0.0;
    context_.note(port_name(port) + " tagged: " + std::to_string(tagged) + " of " +
                  std::to_string(count) + " frames" + figure(" (%.1f %%), ", 100.0 * share) +
                  "IPv4 " + std::to_string(kinds[0][0]) + ", " + std::to_string(kinds[0][1]) +
                  ", " + std::to_string(kinds[0][2]) + " and IPv6 " + std::to_string(kinds[1][0]) +
                  ", " + std::to_string(kinds[1][1]) + ", " + std::to_string(kinds[1][2]) +
                  " with TCI 0x0000, a nonzero VID and 0xFFFF");
    context_.check(share >= 0.25 && share <= 0.5,
                   port_name(port) + figure(": %.1f %% of frames tagged", 100.0 * share));
    for (int family = 0; family < 2; family++)
      for (int kind = 0; kind < 3; kind++)
        context_.check(kinds[family][kind] > 0, port_name(port) + ": no " +
                                                    (family ? "IPv6" : "IPv4") +
                                                    " frame tagged with " + kKinds[kind]);
  }
  context_.note(std::to_string(tagged_exposed_) + " of " + std::to_string(parity_frames_) +
                " frames sent to a bad slot tagged");
  context_.check(tagged_exposed_ > 0, "no tagged frame sent to a bad slot");
}

// A lookup met a moving binding when its frame's first byte entered the
// network port between the first word of the command that moved the key
// and the read of its result. An advertisement's first lookup is of its
// source, and its target probe is counted apart.
void ChurnRun::report_lookups() {
  std::map<int, std::vector<uint64_t>> arrivals;
  for (int port = 0; port < 4; port++) {
    const auto& sent = bench_.sources[size_t(port)]->sent();
    const auto& keys = frame_keys_[size_t(port)];
    for (size_t j = 0; j < keys.size() && first_sent_[size_t(port)] + j < sent.size(); j++) {
      int source = frame_adverts_[size_t(port)][j] ? plan_.keys[size_t(keys[j])].partner : keys[j];
      arrivals[source].push_back(sent[first_sent_[size_t(port)] + j].first_byte_time);
    }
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

  // target probes of advertisements, by their target
  std::map<int, std::vector<uint64_t>> targets;
  for (int port = 0; port < 4; port++) {
    const auto& sent = bench_.sources[size_t(port)]->sent();
    const auto& keys = frame_keys_[size_t(port)];
    for (size_t j = 0; j < keys.size() && first_sent_[size_t(port)] + j < sent.size(); j++)
      if (frame_adverts_[size_t(port)][j])
        targets[keys[j]].push_back(sent[first_sent_[size_t(port)] + j].first_byte_time);
  }
  for (auto& [key, times] : targets) std::sort(times.begin(), times.end());
  int target_moves = 0, targets_met = 0;
  uint64_t probes = 0;
  for (const auto& window : windows_)
    for (int key : window.moved) {
      if (plan_.keys[size_t(key)].partner < 0) continue;
      target_moves++;
      const auto& times = targets[key];
      auto low = std::lower_bound(times.begin(), times.end(), window.start);
      auto high = std::upper_bound(times.begin(), times.end(), window.end);
      probes += uint64_t(high - low);
      if (high > low) targets_met++;
    }
  context_.note(std::to_string(adverts_sent_) + " advertisements sent, " + std::to_string(probes) +
                " target probes met a moving binding, in " + std::to_string(targets_met) + " of " +
                std::to_string(target_moves) + " moves of advertised targets");
  context_.check(adverts_sent_ > 0, "no advertisement sent");
  for (int port = 0; port < 4; port++)
    context_.check(grants_->counts[size_t(port)] == requests_[size_t(port)],
                   port_name(port) + ": " + std::to_string(grants_->counts[size_t(port)]) +
                       " lookup requests granted, expected " +
                       std::to_string(requests_[size_t(port)]) + ", two for an advertisement");
  context_.check(probes > 0, "no target probe met a moving binding");

  // endpoints, by the tenant of each frame
  std::map<int, std::vector<uint64_t>> by_tenant;
  for (auto& [key, times] : arrivals) {
    auto& list = by_tenant[plan_.keys[size_t(key)].tenant];
    list.insert(list.end(), times.begin(), times.end());
  }
  for (auto& [tenant, times] : by_tenant) std::sort(times.begin(), times.end());
  int endpoint_cuckoo = 0, endpoint_stash = 0, endpoint_met = 0;
  uint64_t endpoint_lookups = 0;
  for (const auto& window : windows_)
    for (size_t m = 0; m < window.moved_endpoints.size(); m++) {
      (window.endpoint_from_stash[m] ? endpoint_stash : endpoint_cuckoo)++;
      const auto& times = by_tenant[window.moved_endpoints[m]];
      auto low = std::lower_bound(times.begin(), times.end(), window.start);
      auto high = std::upper_bound(times.begin(), times.end(), window.end);
      endpoint_lookups += uint64_t(high - low);
      if (high > low) endpoint_met++;
    }
  context_.note("moves of endpoints in use: " + std::to_string(endpoint_cuckoo) + " cuckoo moves, " +
                std::to_string(endpoint_stash) + " out of the stash");
  context_.note(std::to_string(endpoint_lookups) + " lookups met a moving endpoint, in " +
                std::to_string(endpoint_met) + " of " +
                std::to_string(endpoint_cuckoo + endpoint_stash) + " moves");
  context_.check(endpoint_cuckoo + endpoint_stash > 0, "no move of an endpoint in use");
  context_.check(endpoint_lookups > 0, "no lookup met a moving endpoint");
}

void ChurnRun::report_errors() {
  context_.note("parity errors injected: " + std::to_string(errors_[vtep::kBind4]) + " IPv4, " +
                std::to_string(errors_[vtep::kBind6]) + " IPv6 bindings, " +
                std::to_string(errors_[vtep::kEndpoint]) + " endpoints; " +
                std::to_string(parity_frames_) + " frames sent to a bad slot, " +
                std::to_string(log_entries_) + " log entries compared");
  context_.note("repaired by CLEAR_SLOT " + std::to_string(repaired_clear_slot_) +
                ", by an INSERT reading the slot " + std::to_string(repaired_insert_) +
                ", by FIND " + std::to_string(repaired_find_) + ", by a churn command " +
                std::to_string(repaired_churn_) + "; bad entry absent after " +
                std::to_string(not_found_after_) + " repairs; " + std::to_string(deferred_) +
                " churn commands left out while frames met the bad slot");
  int injected = errors_[0] + errors_[1] + errors_[2];
  context_.check(errors_[0] > 0 && errors_[1] > 0 && errors_[2] > 0,
                 "no parity error injected in one of the tables");
  context_.check(parity_frames_ == injected * settings_.exposed_frames,
                 "frames sent to bad slots: " + std::to_string(parity_frames_));
  context_.check(log_entries_ == parity_frames_, "log entries compared: " + std::to_string(log_entries_));
  context_.check(repaired_clear_slot_ > 0 && repaired_insert_ > 0 && repaired_find_ > 0,
                 "a repair path was never taken");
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
  context_.note("endpoint commands: " + std::to_string(endpoint_inserts_) + " inserts and " +
                std::to_string(endpoint_deletes_) + " deletes, " +
                figure("%.0f", endpoint_inserts_ / seconds) + " inserts a second");
  context_.check(churn_end_ - churn_start_ >= settings_.duration, "churn ended early");
  context_.check(inserts_ / seconds >= 10000.0, "fewer than 10,000 inserts a second");

  check_line_rate();
  report_tags();
  context_.note(std::to_string(delivered_) + " frames delivered, " + std::to_string(missing_) +
                " valid frames lost");
  compare_counters();
  report_lookups();
  report_errors();
}

}  // namespace

// ============================================================================
// Tests
// ============================================================================
// Full dense tables loaded through the pins, then 100 ms of minimum frames
// at line rate on all four uplinks, three in eight of them tagged, while
// bindings and endpoints are deleted and inserted and parity errors are
// injected. The second test differs only in its name, which gives it
// another seed.
const Settings kChurnSettings{100 * kMs, 20 * kUs, 8192, 1024, 8, 4, 8, 16, 2 * kMs, 4};

TB_TEST(table_churn) {
  ChurnRun run(bench, context, kChurnSettings);
  run.run();
}

TB_TEST(table_churn_seed2) {
  ChurnRun run(bench, context, kChurnSettings);
  run.run();
}

