// ----------------------------------------------------------------------------
// vtep_tables.cc : cuckoo tables with parity and stash
// ----------------------------------------------------------------------------
#include "vtep_tables.h"

#include <deque>

#include "generated/vtep_hash.h"

namespace vtep {

// ============================================================================
// Bit vector
// ============================================================================
uint64_t Bits::field(int low, int width) const {
  uint64_t value = 0;
  for (int i = 0; i < width; ++i) value |= uint64_t(bit(low + i)) << i;
  return value;
}

void Bits::set_field(int low, int width, uint64_t value) {
  for (int i = 0; i < width; ++i) set(low + i, (value >> i) & 1);
}

void Bits::keep_low(int width) {
  for (int i = width; i < 256; ++i) set(i, false);
}

Bits Bits::from_words(const EntryWords& words) {
  Bits bits;
  for (int k = 0; k < 7; ++k) bits.limb[k / 2] |= uint64_t(words[k]) << (32 * (k % 2));
  return bits;
}

EntryWords Bits::words() const {
  EntryWords words{};
  for (int k = 0; k < 7; ++k) words[k] = uint32_t(limb[k / 2] >> (32 * (k % 2)));
  return words;
}

// ============================================================================
// Geometry and hashes
// ============================================================================
const Geometry& geometry(int table) {
  //                                 data  slots  words  key  hash  tenant
  static const Geometry kGeometry[3] = {{175,  2,     5,     152, 152,  -1},
                                        {101,  10,    3,     90,  80,   80},
                                        {197,  2,     6,     186, 176,  176}};
  return kGeometry[table];
}

Bits mix(const Bits& value, int width) {
  using vtep_hash::kChi;
  using vtep_hash::kSpread;
  int table = width == geometry(kEndpoint).hash_bits ? kEndpoint
              : width == geometry(kBind4).hash_bits  ? kBind4
                                                     : kBind6;
  Bits spread;
  for (int i = 0; i < width; ++i)
    spread.set(i, value.bit(i) ^ value.bit((i + kSpread[table][0]) % width) ^
                      value.bit((i + kSpread[table][1]) % width));
  Bits round = spread;
  for (const auto& offsets : kChi) {
    Bits next;
    for (int i = 0; i < width; ++i)
      next.set(i, round.bit(i) ^ (!round.bit((i + offsets[0]) % width) &
                                  round.bit((i + offsets[1]) % width)));
    round = next;
  }
  return round;
}

namespace {

template <size_t Limbs>
int fold(const uint64_t (&rows)[vtep_hash::kIndexBits][Limbs], const Bits& mixed) {
  int index = 0;
  for (int b = 0; b < vtep_hash::kIndexBits; ++b) {
    uint64_t acc = 0;
    for (size_t k = 0; k < Limbs; ++k) acc ^= rows[b][k] & mixed.limb[k];
    index |= (__builtin_popcountll(acc) & 1) << b;
  }
  return index;
}

int gather(int value, const int* positions, int count) {
  int index = 0;
  for (int k = 0; k < count; ++k) index |= ((value >> positions[k]) & 1) << k;
  return index;
}

int fold_tenant(const vtep_hash::TenantBit (&rows)[vtep_hash::kIndexBits], int tenant, int other) {
  int index = 0;
  for (int b = 0; b < vtep_hash::kIndexBits; ++b) {
    const vtep_hash::TenantBit& row = rows[b];
    int top = gather(tenant, row.order + 8, 2) | gather(other, row.pick, 2) << 2;
    int bit = (row.low >> gather(tenant, row.order, 4)) ^ (row.middle >> gather(tenant, row.order + 4, 4)) ^
              (row.top >> top);
    index |= (bit & 1) << b;
  }
  return index;
}

}  // namespace

int key_index(int table, int bank, const Bits& entry) {
  const Geometry& g = geometry(table);
  Bits key = entry;
  key.keep_low(g.hash_bits);
  Bits mixed = mix(key, g.hash_bits);
  using namespace vtep_hash;
  switch (table) {
    case kEndpoint: return bank ? fold(kEPKey1, mixed) : fold(kEPKey0, mixed);
    case kBind4: return bank ? fold(kB4Key1, mixed) : fold(kB4Key0, mixed);
    default: return bank ? fold(kB6Key1, mixed) : fold(kB6Key0, mixed);
  }
}

int tenant_term(int table, int bank, int tenant, int other) {
  using namespace vtep_hash;
  if (table == kBind4) return fold_tenant(bank ? kB4Tenant1 : kB4Tenant0, tenant, other);
  return fold_tenant(bank ? kB6Tenant1 : kB6Tenant0, tenant, other);
}

int hash_index(int table, int bank, const Bits& entry) {
  if (table == kEndpoint) return key_index(table, bank, entry);
  int tenant = int(entry.field(geometry(table).tenant_low, 10));
  return key_index(table, bank, entry) ^ tenant_term(table, bank, tenant, key_index(table, 1 - bank, entry));
}

// ============================================================================
// Table basics
// ============================================================================
CuckooTable::CuckooTable(int table) : table_(table), geometry_(geometry(table)) {
  clear();
}

void CuckooTable::clear() {
  for (auto& bank : banks_) bank.assign(size_t(kRows) * geometry_.slots, Slot{});
  for (auto& entry : stash_) entry = StashEntry{};
}

bool CuckooTable::corrupted(const Slot& slot) const {
  for (int w = 0; w < geometry_.words; ++w) {
    int parity = __builtin_popcountll(slot.data.field(35 * w, 35)) & 1;
    if (parity != slot.parity[w]) return true;
  }
  return false;
}

bool CuckooTable::same_key(const Bits& a, const Bits& b) const {
  Bits x = a, y = b;
  x.keep_low(geometry_.key_bits);
  y.keep_low(geometry_.key_bits);
  return x == y;
}

void CuckooTable::write_slot(int bank, int row, int slot, const Bits& data,
                             const int bucket[2]) {
  Slot& target = slot_at(bank, row, slot);
  target.data = data;
  for (int w = 0; w < geometry_.words; ++w)
    target.parity[w] = __builtin_popcountll(data.field(35 * w, 35)) & 1;
  target.bucket[0] = bucket[0];
  target.bucket[1] = bucket[1];
}

void CuckooTable::erase_slot(int bank, int row, int slot) {
  slot_at(bank, row, slot) = Slot{};
}

// Clears every slot of a bucket that fails parity, lowest slot first.
bool CuckooTable::scrub_bucket(int bank, int row, const Reporter& report) {
  bool cleared = false;
  for (int s = 0; s < geometry_.slots; ++s) {
    if (!corrupted(slot_at(bank, row, s))) continue;
    erase_slot(bank, row, s);
    report(bank, row);
    cleared = true;
  }
  return cleared;
}

int CuckooTable::free_slot(int bank, int row) const {
  for (int s = 0; s < geometry_.slots; ++s)
    if (!occupied(slot_at(bank, row, s))) return s;
  return -1;
}

Location CuckooTable::search(const Bits& entry, const int bucket[2]) const {
  Location location;
  for (int bank = 0; bank < 2; ++bank)
    for (int s = 0; s < geometry_.slots; ++s) {
      const Slot& slot = slot_at(bank, bucket[bank], s);
      if (occupied(slot) && same_key(slot.data, entry)) {
        location.valid = true;
        location.bank = bank;
        location.row = bucket[bank];
        location.slot = s;
        return location;
      }
    }
  for (int e = 0; e < kStashSize; ++e)
    if (stash_[e].used && same_key(stash_[e].data, entry)) {
      location.valid = true;
      location.stash = true;
      location.slot = e;
      return location;
    }
  return location;
}

Location CuckooTable::locate(const Bits& entry) const {
  int bucket[2] = {hash_index(table_, 0, entry), hash_index(table_, 1, entry)};
  return search(entry, bucket);
}

int CuckooTable::stash_used() const {
  int used = 0;
  for (const auto& entry : stash_) used += entry.used;
  return used;
}

// ============================================================================
// Stash re-insertion
// ============================================================================
// Runs after every clear of a slot. A scrub during the pass can free room for
// an entry already passed over, so the pass repeats until nothing changes.
void CuckooTable::reinsert_stash(const Reporter& report) {
  bool again = true;
  while (again) {
    again = false;
    for (int e = 0; e < kStashSize; ++e) {
      StashEntry& entry = stash_[e];
      if (!entry.used) continue;
      for (int bank = 0; bank < 2; ++bank) {
        int row = entry.bucket[bank];
        if (scrub_bucket(bank, row, report)) again = true;
        int s = free_slot(bank, row);
        if (s < 0) continue;
        write_slot(bank, row, s, entry.data, entry.bucket);
        entry = StashEntry{};
        break;
      }
    }
  }
}

// ============================================================================
// Commands
// ============================================================================
CommandOutcome CuckooTable::insert(const Bits& input, const Reporter& report) {
  CommandOutcome outcome;
  Bits entry = input;
  entry.keep_low(geometry_.data_bits);
  entry.set(geometry_.data_bits - 1, true);
  int bucket[2] = {hash_index(table_, 0, entry), hash_index(table_, 1, entry)};
  outcome.data = entry;

  // read both buckets, clear bad slots
  bool cleared = scrub_bucket(0, bucket[0], report);
  cleared |= scrub_bucket(1, bucket[1], report);

  // present key
  Location present = search(entry, bucket);
  if (present.valid) {
    if (present.stash)
      stash_[present.slot].data = entry;
    else
      write_slot(present.bank, present.row, present.slot, entry, bucket);
    outcome.status = kReplaced;
    outcome.location = present;
    if (cleared) reinsert_stash(report);
    return outcome;
  }

  // free slot, bank 0 first
  for (int bank = 0; bank < 2; ++bank) {
    int s = free_slot(bank, bucket[bank]);
    if (s < 0) continue;
    write_slot(bank, bucket[bank], s, entry, bucket);
    outcome.location = Location{true, false, bank, bucket[bank], s};
    if (cleared) reinsert_stash(report);
    return outcome;
  }

  // breadth-first cuckoo search
  struct Node {
    int bank, row, depth, parent, parent_slot;
  };
  std::vector<Node> queue = {{0, bucket[0], 0, -1, -1}, {1, bucket[1], 0, -1, -1}};
  int end_node = -1, end_slot = -1;
  Location free_end;
  for (size_t head = 0; head < queue.size() && end_node < 0; ++head) {
    Node node = queue[head];
    for (int s = 0; s < geometry_.slots; ++s) {
      const Slot& occupant = slot_at(node.bank, node.row, s);
      int other = 1 - node.bank;
      int other_row = occupant.bucket[other];
      cleared |= scrub_bucket(other, other_row, report);
      int f = free_slot(other, other_row);
      if (f >= 0) {
        end_node = int(head);
        end_slot = s;
        free_end = Location{true, false, other, other_row, f};
        break;
      }
      if (node.depth == 0) queue.push_back({other, other_row, 1, int(head), s});
    }
  }

  if (end_node >= 0) {
    // path from the first slot to the free end
    std::vector<Location> path;
    for (int n = end_node, s = end_slot; n >= 0; s = queue[n].parent_slot, n = queue[n].parent)
      path.insert(path.begin(), Location{true, false, queue[n].bank, queue[n].row, s});
    path.push_back(free_end);

    // move from the free end backwards
    for (size_t i = path.size() - 1; i > 0; --i) {
      const Slot moving = slot_at(path[i - 1].bank, path[i - 1].row, path[i - 1].slot);
      write_slot(path[i].bank, path[i].row, path[i].slot, moving.data, moving.bucket);
    }
    write_slot(path[0].bank, path[0].row, path[0].slot, entry, bucket);
    outcome.location = path[0];
    outcome.moves = int(path.size()) - 1;
    if (cleared) reinsert_stash(report);
    return outcome;
  }

  // stash
  for (int e = 0; e < kStashSize; ++e) {
    if (stash_[e].used) continue;
    stash_[e].used = true;
    stash_[e].data = entry;
    stash_[e].bucket[0] = bucket[0];
    stash_[e].bucket[1] = bucket[1];
    outcome.status = kStashed;
    outcome.location = Location{true, true, 0, 0, e};
    if (cleared) reinsert_stash(report);
    return outcome;
  }

  outcome.status = kFull;
  outcome.data = Bits{};
  if (cleared) reinsert_stash(report);
  return outcome;
}

CommandOutcome CuckooTable::remove(const Bits& input, const Reporter& report) {
  CommandOutcome outcome = find(input, report);
  if (outcome.status == kOk) {
    const Location& at = outcome.location;
    if (at.stash)
      stash_[at.slot] = StashEntry{};
    else
      erase_slot(at.bank, at.row, at.slot);
  }
  reinsert_stash(report);
  return outcome;
}

CommandOutcome CuckooTable::find(const Bits& input, const Reporter& report) {
  CommandOutcome outcome;
  Bits entry = input;
  entry.keep_low(geometry_.data_bits);
  int bucket[2] = {hash_index(table_, 0, entry), hash_index(table_, 1, entry)};
  bool cleared = scrub_bucket(0, bucket[0], report);
  cleared |= scrub_bucket(1, bucket[1], report);
  Location at = search(entry, bucket);
  if (!at.valid) {
    outcome.status = kNotFound;
  } else {
    outcome.location = at;
    outcome.data = at.stash ? stash_[at.slot].data : slot_at(at.bank, at.row, at.slot).data;
  }
  if (cleared) reinsert_stash(report);
  return outcome;
}

// Raw words packed 36 bits apiece, word w at vector bits [36w+35:36w].
CommandOutcome CuckooTable::read_slot(int bank, int row, int slot) const {
  CommandOutcome outcome;
  const Slot& target = slot_at(bank, row, slot);
  outcome.location = Location{true, false, bank, row, slot};
  for (int w = 0; w < geometry_.words; ++w) {
    outcome.data.set_field(36 * w, 35, target.data.field(35 * w, 35));
    outcome.data.set(36 * w + 35, target.parity[w]);
  }
  outcome.status = corrupted(target) ? kParityBad : kOk;
  return outcome;
}

CommandOutcome CuckooTable::clear_slot(int bank, int row, int slot, const Reporter& report) {
  CommandOutcome outcome;
  outcome.location = Location{true, false, bank, row, slot};
  if (!corrupted(slot_at(bank, row, slot))) {
    outcome.status = kNotCleared;
    return outcome;
  }
  erase_slot(bank, row, slot);
  reinsert_stash(report);
  return outcome;
}

void CuckooTable::inject(int bank, int row, int slot, int word) {
  slot_at(bank, row, slot).parity[word] ^= 1;
}

// ============================================================================
// Lookup
// ============================================================================
CuckooTable::Lookup CuckooTable::lookup(const Bits& key_entry) const {
  Lookup result;
  int bucket[2] = {hash_index(table_, 0, key_entry), hash_index(table_, 1, key_entry)};
  for (int bank = 0; bank < 2; ++bank)
    for (int s = 0; s < geometry_.slots; ++s)
      if (corrupted(slot_at(bank, bucket[bank], s))) result.parity_error[bank] = true;
  Location at = search(key_entry, bucket);
  if (at.valid) {
    result.hit = true;
    result.data = at.stash ? stash_[at.slot].data : slot_at(at.bank, at.row, at.slot).data;
  }
  return result;
}

}  // namespace vtep
