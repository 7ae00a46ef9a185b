// ----------------------------------------------------------------------------
// vtep_tables.h : cuckoo tables with parity and stash
// ----------------------------------------------------------------------------
#pragma once
#include <array>
#include <cstdint>
#include <functional>
#include <vector>

#include "vtep_model.h"

namespace vtep {

// ============================================================================
// Bit vector
// ============================================================================
struct Bits {
  std::array<uint64_t, 4> limb{};

  bool bit(int i) const { return (limb[i >> 6] >> (i & 63)) & 1; }
  void set(int i, bool value) {
    uint64_t mask = uint64_t(1) << (i & 63);
    if (value) limb[i >> 6] |= mask; else limb[i >> 6] &= ~mask;
  }
  uint64_t field(int low, int width) const;
  void set_field(int low, int width, uint64_t value);
  void keep_low(int width);
  bool operator==(const Bits& other) const { return limb == other.limb; }
  bool operator!=(const Bits& other) const { return limb != other.limb; }

  static Bits from_words(const EntryWords& words);
  EntryWords words() const;
};

// ============================================================================
// Geometry
// ============================================================================
struct Geometry {
  int data_bits;     // valid bit is data_bits - 1
  int slots;         // per bucket
  int words;         // 36-bit RAM words per slot
  int key_bits;      // entry bits [key_bits-1:0] form the key
  int hash_bits;     // entry bits [hash_bits-1:0] go through mix()
  int tenant_low;    // tenant field position, -1 for the endpoint table
};

const Geometry& geometry(int table);
Bits mix(const Bits& value, int width);
int key_index(int table, int bank, const Bits& entry);
int hash_index(int table, int bank, const Bits& entry);

// ============================================================================
// Table
// ============================================================================
struct Location {
  bool valid = false;
  bool stash = false;
  int bank = 0;
  int row = 0;
  int slot = 0;
  uint32_t word() const {
    return valid ? location_word(slot, row, bank, stash) | (1u << 15) : 0;
  }
};

struct Slot {
  Bits data;
  std::array<uint8_t, 6> parity{};
  int bucket[2] = {0, 0};   // cached indices of an occupied slot
};

struct StashEntry {
  bool used = false;
  Bits data;
  int bucket[2] = {0, 0};
};

struct CommandOutcome {
  int status = kOk;
  Location location;
  int moves = 0;
  Bits data;
};

class CuckooTable {
 public:
  // parity report: bank, row
  using Reporter = std::function<void(int bank, int row)>;

  explicit CuckooTable(int table);
  void clear();

  CommandOutcome insert(const Bits& entry, const Reporter& report);
  CommandOutcome remove(const Bits& entry, const Reporter& report);
  CommandOutcome find(const Bits& entry, const Reporter& report);
  CommandOutcome read_slot(int bank, int row, int slot) const;
  CommandOutcome clear_slot(int bank, int row, int slot, const Reporter& report);
  void inject(int bank, int row, int slot, int word);

  // lookup view: both buckets and the stash in one read
  struct Lookup {
    bool parity_error[2] = {false, false};
    bool hit = false;
    Bits data;
  };
  Lookup lookup(const Bits& key_entry) const;

  Location locate(const Bits& entry) const;
  int stash_used() const;
  bool corrupted(const Slot& slot) const;
  Slot& slot_at(int bank, int row, int slot) {
    return banks_[bank][row * geometry_.slots + slot];
  }
  const Slot& slot_at(int bank, int row, int slot) const {
    return banks_[bank][row * geometry_.slots + slot];
  }

 private:
  bool occupied(const Slot& slot) const { return slot.data.bit(geometry_.data_bits - 1); }
  bool same_key(const Bits& a, const Bits& b) const;
  void write_slot(int bank, int row, int slot, const Bits& data, const int bucket[2]);
  void erase_slot(int bank, int row, int slot);
  bool scrub_bucket(int bank, int row, const Reporter& report);
  int free_slot(int bank, int row) const;
  Location search(const Bits& entry, const int bucket[2]) const;
  void reinsert_stash(const Reporter& report);

  int table_;
  Geometry geometry_;
  std::vector<Slot> banks_[2];
  std::array<StashEntry, kStashSize> stash_;
};

}  // namespace vtep
