// ----------------------------------------------------------------------------
// hash_spread.cc : loads key plans into the model's tables
// ----------------------------------------------------------------------------
#include <cstdio>
#include <iostream>
#include <set>
#include <sstream>
#include <string>
#include <vector>

#include "vtep_tables.h"

using namespace vtep;

static bool parse_hex(const std::string& text, Bits& out) {
  out = Bits{};
  int bit = 0;
  for (auto it = text.rbegin(); it != text.rend(); ++it, bit += 4) {
    int digit;
    char c = *it;
    if (c >= '0' && c <= '9') digit = c - '0';
    else if (c >= 'a' && c <= 'f') digit = c - 'a' + 10;
    else return false;
    if (bit >= 256) return digit == 0;
    for (int k = 0; k < 4; ++k)
      if ((digit >> k) & 1) out.set(bit + k, true);
  }
  return !text.empty();
}

// input: "plan NAME TABLE COUNT" and COUNT lines of entry hex, repeated
// output per plan: NAME, buckets used and hash values per bank, stashed,
// full, lost, longest path, then both indices of the first entry
int main() {
  std::string line;
  auto quiet = [](int, int) {};
  while (std::getline(std::cin, line)) {
    std::istringstream header(line);
    std::string word, name;
    int table = -1, count = -1;
    header >> word >> name >> table >> count;
    if (word != "plan" || table < 0 || table > 2 || count <= 0) {
      std::printf("error bad plan line: %s\n", line.c_str());
      return 2;
    }

    // insert every entry
    CuckooTable cuckoo(table);
    std::vector<Bits> entries;
    std::set<int> hashes[2];
    int stashed = 0, full = 0, longest = 0;
    for (int i = 0; i < count; ++i) {
      Bits entry;
      if (!std::getline(std::cin, line) || !parse_hex(line, entry)) {
        std::printf("error bad entry line in plan %s\n", name.c_str());
        return 2;
      }
      entries.push_back(entry);
      for (int bank = 0; bank < 2; ++bank) hashes[bank].insert(hash_index(table, bank, entry));
      CommandOutcome outcome = cuckoo.insert(entry, quiet);
      if (outcome.status == kStashed) ++stashed;
      if (outcome.status == kFull) ++full;
      if (outcome.status != kOk && outcome.status != kStashed && outcome.status != kFull) {
        std::printf("error status %d in plan %s\n", outcome.status, name.c_str());
        return 2;
      }
      if (outcome.moves > longest) longest = outcome.moves;
    }

    // every stored entry found again
    int lost = 0;
    for (const Bits& entry : entries)
      if (!cuckoo.locate(entry).valid) ++lost;
    lost -= full;

    // buckets in use
    const Geometry& g = geometry(table);
    int used[2] = {0, 0};
    for (int bank = 0; bank < 2; ++bank)
      for (int row = 0; row < 512; ++row)
        for (int s = 0; s < g.slots; ++s)
          if (cuckoo.slot_at(bank, row, s).data.bit(g.data_bits - 1)) {
            ++used[bank];
            break;
          }

    std::printf("%s %d %d %zu %zu %d %d %d %d %d %d\n", name.c_str(), used[0], used[1],
                hashes[0].size(), hashes[1].size(), stashed, full, lost, longest,
                hash_index(table, 0, entries[0]), hash_index(table, 1, entries[0]));
    std::fflush(stdout);
  }
  return 0;
}
