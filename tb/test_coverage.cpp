// ----------------------------------------------------------------------------
// test_coverage.cpp : table commands, stash and register map tests
// ----------------------------------------------------------------------------
#include <algorithm>
#include <cstdio>
#include <map>
#include <stdexcept>

#include "fixture.h"
#include "probe.h"
#include "scenario.h"
#include "tests.h"
#include "verilated_vpi.h"

namespace {

std::string hex32(uint32_t value) {
  char text[16];
  snprintf(text, sizeof text, "%08x", value);
  return text;
}

void merge(TestContext& context, const ScenarioRun& run, const std::string& phase) {
  for (const auto& text : run.failures) context.check(false, phase + ": " + text);
}

// ============================================================================
// Keys that share both buckets
// ============================================================================
// A group holds keys whose bank 0 and bank 1 buckets are the same two rows,
// so once both buckets are full no cuckoo path exists and the next key of
// the group goes to the stash.
struct Group {
  int row0 = -1;
  int row1 = -1;
  std::vector<vtep::EntryWords> keys;
};

const int kSlots[3] = {2, 10, 2};
const int kWords[3] = {5, 3, 6};

vtep::EntryWords binding_key(int table, int tenant, uint32_t n) {
  uint64_t mac = 0x02C000000000ULL | n;
  if (table == vtep::kBind4) return vtep::bind4_entry(tenant, mac, 0x0A400000u + n, 600 + int(n % 300));
  return vtep::bind6_entry(tenant, mac, ipv6_address(0xfd00000000000077ULL, n), 600 + int(n % 300));
}

// A binding's bucket is its key index XOR a tenant term that also takes the
// other bank's key index, so every tenant is tried for each address.
vtep::EntryWords binding_pair(int table, int row0, int row1, uint32_t& n) {
  for (uint32_t limit = n + 200000; n < limit; n++) {
    vtep::EntryWords entry = binding_key(table, 0, n);
    int key0 = vtep::key_index(table, 0, entry);
    int key1 = vtep::key_index(table, 1, entry);
    for (int tenant = 0; tenant < 1024; tenant++)
      if ((key0 ^ vtep::tenant_term(table, 0, tenant, key1)) == row0 &&
          (key1 ^ vtep::tenant_term(table, 1, tenant, key0)) == row1)
        return binding_key(table, tenant, n++);
  }
  throw std::runtime_error("no binding key for rows " + std::to_string(row0) + ", " +
                           std::to_string(row1));
}

Group binding_group(int table, int count) {
  Group group;
  group.keys.push_back(binding_key(table, 0, 0));
  group.row0 = vtep::bucket_index(table, 0, group.keys[0]);
  group.row1 = vtep::bucket_index(table, 1, group.keys[0]);
  uint32_t n = 1;
  while (int(group.keys.size()) < count)
    group.keys.push_back(binding_pair(table, group.row0, group.row1, n));
  return group;
}

// Endpoint keys have no tenant term, so keys are hashed until enough row
// pairs have collected a full group each, with no row shared between groups.
std::vector<Group> endpoint_groups(int groups, int per_group) {
  std::map<int, Group> by_pair;
  std::vector<Group> chosen;
  std::vector<int> used0, used1;
  for (uint32_t n = 0; int(chosen.size()) < groups && n < 1000000; n++) {
    Endpoint endpoint;
    endpoint.source4 = 0xC6120000u + n;                      // 198.18.0.0/15
    endpoint.vni = 9000 + (n & 0xFFF);
    endpoint.tenant = 300 + int(n % 200);
    endpoint.id = 400 + int(n % 500);
    endpoint.host_port = int(n % 4);
    vtep::EntryWords entry = endpoint.entry();
    int row0 = vtep::bucket_index(vtep::kEndpoint, 0, entry);
    int row1 = vtep::bucket_index(vtep::kEndpoint, 1, entry);
    if (std::count(used0.begin(), used0.end(), row0) || std::count(used1.begin(), used1.end(), row1))
      continue;
    Group& group = by_pair[row0 << 9 | row1];
    group.row0 = row0;
    group.row1 = row1;
    group.keys.push_back(entry);
    if (int(group.keys.size()) == per_group) {
      chosen.push_back(group);
      used0.push_back(row0);
      used1.push_back(row1);
    }
  }
  if (int(chosen.size()) < groups) throw std::runtime_error("endpoint groups not found");
  return chosen;
}

// endpoint field changed, key kept
vtep::EntryWords other_data(int table, vtep::EntryWords entry) {
  if (table == vtep::kEndpoint) entry[5] ^= 0x3u << 2;        // bits [163:162]
  else if (table == vtep::kBind4) entry[2] ^= 0x3u << 26;     // bits [91:90]
  else entry[5] ^= 0x3u << 26;                                // bits [187:186]
  return entry;
}

vtep::EntryWords location_data(int32_t location, int word = 0) {
  vtep::EntryWords data{};
  data[0] = uint32_t(location) & 0x7FFF;
  data[0] |= uint32_t(word) << 16;
  return data;
}

// ============================================================================
// Cuckoo paths
// ============================================================================
// One path with one move and one with two, in the bind6 table. The first
// occupant of bank 0 has room in its other bucket. For the second, the
// bank 1 occupant's own bank 0 bucket holds an entry with room elsewhere.
void cuckoo_paths(EventList& list, TestContext& context, const Group& group) {
  const int table = vtep::kBind6;
  int row0 = group.row0, row1 = group.row1;
  int fresh[4];
  for (int i = 0; i < 4; i++) fresh[i] = (row0 + 101 * (i + 1)) % 512;
  uint32_t n = 500000;

  list.comment("path of one move");
  vtep::EntryWords first = binding_pair(table, row0, fresh[0], n);
  list.command(vtep::kInsert, table, first);
  for (int i = 0; i < 4; i++) list.command(vtep::kInsert, table, group.keys[size_t(i)]);
  context.check((list.model.locate(table, first) >> 13 & 1) == 1, "one-move path not taken");
  list.command(vtep::kFind, table, group.keys[3]);
  list.command(vtep::kClear, table, {});

  list.comment("path of two moves");
  vtep::EntryWords last = binding_pair(table, fresh[1], fresh[2], n);
  list.command(vtep::kInsert, table, last);
  list.command(vtep::kInsert, table, binding_pair(table, fresh[1], fresh[3], n));
  list.command(vtep::kInsert, table, binding_pair(table, fresh[1], row1, n));
  for (int i = 0; i < 4; i++) list.command(vtep::kInsert, table, group.keys[size_t(i)]);
  int32_t moved = list.model.locate(table, last);
  context.check(moved >= 0 && ((moved >> 13) & 1) == 1, "two-move path not taken");
  list.command(vtep::kFind, table, last);
  list.command(vtep::kClear, table, {});
  list.sync();
}

// ============================================================================
// Table command sequence
// ============================================================================
// Every command of one table: fill, stash, FULL, lookups, replacement,
// deletion with stash re-insertion to either bank, and CLEAR. With parity
// set, injected errors are also met by READ_SLOT, CLEAR_SLOT, FIND and the
// re-insertion pass.
void table_sequence(EventList& list, TestContext& context, int table, bool parity) {
  static const std::vector<Group> endpoint = endpoint_groups(5, 5);
  static const Group bind4 = binding_group(vtep::kBind4, 25);
  static const Group bind6 = binding_group(vtep::kBind6, 9);
  int slots = kSlots[table];

  std::vector<Group> groups;
  std::vector<vtep::EntryWords> overflow;
  if (table == vtep::kEndpoint) {
    for (const auto& group : endpoint) {
      Group fill = group;
      overflow.push_back(fill.keys.back());
      fill.keys.pop_back();
      groups.push_back(fill);
    }
  } else {
    Group fill = table == vtep::kBind4 ? bind4 : bind6;
    overflow.assign(fill.keys.begin() + 2 * slots, fill.keys.end());
    fill.keys.resize(size_t(2 * slots));
    groups.push_back(fill);
  }
  const auto& keys = groups[0].keys;
  auto locate = [&](const vtep::EntryWords& entry) { return list.model.locate(table, entry); };

  list.comment("clear, then fill both buckets of every group");
  list.command(vtep::kClear, table, {});
  for (const auto& group : groups)
    for (const auto& key : group.keys) list.command(vtep::kInsert, table, key);

  list.comment("four keys to the stash, the fifth is FULL");
  for (const auto& key : overflow) list.command(vtep::kInsert, table, key);
  context.check(list.model.stash_used(table) == 4, "stash not filled in table " + std::to_string(table));
  context.check(locate(overflow[4]) < 0, "last key stored in table " + std::to_string(table));

  list.comment("find in bank 0, bank 1, the stash and nowhere");
  list.command(vtep::kFind, table, keys[0]);
  list.command(vtep::kFind, table, keys[size_t(slots)]);
  list.command(vtep::kFind, table, overflow[0]);
  list.command(vtep::kFind, table, overflow[4]);

  list.comment("replace in the stash, bank 0 and bank 1");
  list.command(vtep::kInsert, table, other_data(table, overflow[1]));
  list.command(vtep::kInsert, table, other_data(table, keys[1]));
  list.command(vtep::kInsert, table, other_data(table, keys[size_t(slots) + 1]));
  list.command(vtep::kReadSlot, table, location_data(locate(keys[0])));
  list.command(vtep::kReadSlot, table, location_data(locate(keys.back())));

  list.comment("deletes: bank 1 frees room for stash entry 0, then bank 0, the stash, nothing");
  list.command(vtep::kDelete, table, keys[size_t(slots)]);
  list.command(vtep::kDelete, table, keys[0]);
  list.command(vtep::kDelete, table, overflow[3]);
  list.command(vtep::kDelete, table, overflow[4]);
  list.command(vtep::kFind, table, overflow[0]);

  list.comment("slot commands out of range");
  list.command(vtep::kReadSlot, table, location_data(vtep::location_word(0, 3, 0, true)));
  list.command(vtep::kClearSlot, table, location_data(vtep::location_word(slots, 3, 1, false)));
  list.command(vtep::kInject, table, location_data(vtep::location_word(0, 3, 0, false), kWords[table]));

  if (parity) {
    int row0 = groups[0].row0, row1 = groups[0].row1;
    auto slot_at = [&](int bank, int slot) {
      return int32_t(vtep::location_word(slot, bank ? row1 : row0, bank, false));
    };
    vtep::EntryWords stranger = binding_key(table, 777, 999999);
    if (table == vtep::kEndpoint) {
      Endpoint other;
      other.source4 = 0x0A0B0C0D;
      other.vni = 77;
      stranger = other.entry();
    }
    context.check(vtep::bucket_index(table, 0, stranger) != row0 &&
                      vtep::bucket_index(table, 1, stranger) != row1,
                  "stranger key meets the group's buckets");

    list.comment("a bad bank 0 slot is read, then cleared by the re-insertion pass");
    list.command(vtep::kInject, table, location_data(slot_at(0, 1), kWords[table] - 1));
    list.command(vtep::kReadSlot, table, location_data(slot_at(0, 1)));
    list.command(vtep::kDelete, table, stranger);
    list.command(vtep::kInsert, table, overflow[4]);

    list.comment("a bad bank 1 slot met by the pass while bank 0 is full");
    list.command(vtep::kInject, table, location_data(slot_at(1, 1), 0));
    list.command(vtep::kDelete, table, stranger);
    list.command(vtep::kFind, table, overflow[4]);

    list.comment("CLEAR_SLOT on a bad and on a good slot, FIND beside a bad slot");
    list.command(vtep::kInject, table, location_data(slot_at(0, 0), 1));
    list.command(vtep::kClearSlot, table, location_data(slot_at(0, 0)));
    list.command(vtep::kClearSlot, table, location_data(slot_at(0, 0)));
    list.command(vtep::kInject, table, location_data(slot_at(1, 0), 0));
    list.command(vtep::kFind, table, keys.back());
  }

  list.comment("CLEAR empties buckets and stash");
  list.command(vtep::kClear, table, {});
  list.command(vtep::kFind, table, keys[3]);
  list.command(vtep::kFind, table, overflow[1]);
  list.sync();

  if (table == vtep::kBind6) cuckoo_paths(list, context, groups[0]);
}

void table_commands(Bench& bench, TestContext& context, bool parity) {
  bench.power_up();
  EventList list;
  for (int table : {vtep::kEndpoint, vtep::kBind4, vtep::kBind6})
    table_sequence(list, context, table, parity);
  ScenarioRun run(bench);
  run.run(list.events);

  // opcodes and a table code outside the map
  int tag = 0xB00;
  vtep::EntryWords data{};
  data[0] = 0x12345678;
  for (uint32_t op : {0u, 8u, 15u}) run.apply(command_event(int(op), vtep::kBind4, tag++, data));
  run.apply(command_event(vtep::kFind, 3, tag++, data));
  run.apply(command_event(vtep::kClear, 3, tag++, data));
  run.sync();
  merge(context, run, "commands");

  // traffic over the world after the churn
  World world;
  EventList traffic;
  world.install(traffic);
  for (size_t i = 0; i < world.endpoints.size(); i++)
    traffic.net(int(i % 4), world.frame(int(i), 64 + 9 * int(i), int(i % 3) - 1, uint8_t(i)));
  Workload stranger = world.workloads[2];
  stranger.mac ^= 0x4;
  traffic.net(1, tunnel_frame(world.endpoints[2], inner_frame(stranger, 80)));
  Endpoint unknown = world.endpoints[3];
  unknown.vni ^= 0x100;
  traffic.net(2, tunnel_frame(unknown, inner_frame(world.workloads[3], 80)));
  traffic.sync();
  run.failures.clear();
  for (const auto& event : traffic.events) run.apply(event);
  merge(context, run, "traffic");
}

}  // namespace

// ============================================================================
// Table commands
// ============================================================================
TB_TEST(table_commands) { table_commands(bench, context, true); }

// Built with a short scrub interval, so only commands whose outcome the
// scrub cannot change are used.
TB_TEST(table_commands_scrub) { table_commands(bench, context, false); }

// ============================================================================
// Register map
// ============================================================================
// Every mapped and a sample of unmapped addresses are read in bursts and
// compared with the model, with one result and one log entry held.
TB_TEST(register_map) {
  bench.power_up();
  World world;
  EventList setup;
  world.install(setup);
  setup.net(0, world.frame(0, 90));
  setup.sync();
  ScenarioRun run(bench);
  run.run(setup.events);
  merge(context, run, "setup");
  vtep::Model& model = run.model;
  auto write = [&](uint16_t address, uint32_t value) {
    bench.write(address, value);
    model.write_register(address, value);
  };
  auto compare = [&](uint16_t address, const std::string& name) {
    uint32_t got = bench.read(address), want = model.read_register(address);
    context.check(got == want, name + " is " + hex32(got) + ", model " + hex32(want));
  };
  // the pin follows a register write after the bus crossing, so it is sampled later
  auto irq_pin = [&] {
    bench.sim.advance(1 * kUs);
    return bench.sim.top().irq_n == 0;
  };

  // writes to read-only registers change nothing
  write(reg::kIrqStatus, 0xF);
  for (uint16_t address : {reg::kId, reg::kStatus, reg::kDiscarded, reg::kTimestampLo,
                           uint16_t(0x0007), reg::kCmdDropped, reg::kParityInfo,
                           reg::kParityCount, reg::kLogStatus, reg::kLogOverflow,
                           uint16_t(reg::kLogEntry0 + 3), uint16_t(reg::kPortCounter + 5),
                           uint16_t(reg::kPortDrop + 6), uint16_t(reg::kTenant + 8 * 10),
                           uint16_t(0x0300), uint16_t(0x7000)})
    write(address, 0xFFFFFFFF);

  // bypass bits, and the flush bit of host3 takes its port down
  write(reg::kControl, 0x00800050);
  context.check(bench.wait_ports(0x7F, 50 * kUs), "host3 did not go down on its flush bit");
  compare(reg::kControl, "CONTROL");
  compare(reg::kStatus, "STATUS with host3 flushed");
  compare(reg::kIrqStatus, "IRQ_STATUS after a port change");
  write(reg::kIrqStatus, 0x8);
  write(reg::kControl, 0x00000050);
  context.check(bench.wait_ports(0xFF, 300 * kUs), "host3 not back up");
  compare(reg::kIrqStatus, "IRQ_STATUS after the port came back");
  write(reg::kIrqStatus, 0xF);
  write(reg::kControl, 0);

  // one result held
  std::array<uint32_t, 7> find = world.endpoints[2].entry();
  Words words(find.begin(), find.end());
  words.push_back(vtep::kFind | 0x4242u << 16);
  bench.qspi.write(reg::kCmdData0, words);
  for (int i = 0; i < 8; i++) model.write_register(uint16_t(reg::kCmdData0 + i), words[size_t(i)]);

  // one drop held in the log
  Endpoint unknown = world.endpoints[1];
  unknown.vni ^= 0x55;
  Bytes dropped = tunnel_frame(unknown, inner_frame(world.workloads[1], 70));
  vtep::RxFrame frame;
  frame.bytes = dropped;
  model.net_frame(2, frame);
  bench.send(2, dropped);
  bench.wait_sources_idle(50 * kUs);
  bench.sim.advance(10 * kUs);

  // sweep
  struct Range {
    uint16_t first;
    int      count;
  };
  const Range ranges[] = {{0x0000, 16},  {0x0010, 16},  {0x0020, 16},  {0x0030, 16},
                          {0x0040, 64},  {0x0080, 32},  {0x00A0, 96},  {0x0100, 128},
                          {0x0180, 128}, {0x0200, 64},  {0x0240, 64},  {0x3FF0, 16},
                          {0x4050, 64},  {0x5FF0, 32},  {0xFFF0, 16}};
  int compared = 0;
  for (const Range& range : ranges) {
    Words got = bench.read(range.first, range.count);
    for (int i = 0; i < range.count; i++) {
      uint16_t address = uint16_t(range.first + i);
      uint32_t want = model.read_register(address);
      // free-running time and the entry's timestamp are checked below
      if (address == reg::kTimestampLo || address == 0x0007 || address == reg::kLogEntry0 + 7 ||
          address == reg::kLogEntry0 + 8)
        continue;
      compared++;
      if (got[size_t(i)] != want)
        context.check(false, "address " + hex32(address) + " reads " + hex32(got[size_t(i)]) +
                                 ", model " + hex32(want));
    }
  }
  context.note(std::to_string(compared) + " addresses compared");

  // interrupt: command done and log not empty, then each masked or cleared
  context.check(!irq_pin(), "irq_n asserted with IRQ_ENABLE zero");
  write(reg::kIrqEnable, 0xF);
  compare(reg::kIrqEnable, "IRQ_ENABLE");
  compare(reg::kIrqStatus, "IRQ_STATUS with a result and a log entry");
  context.check(irq_pin(), "irq_n not asserted");
  write(reg::kIrqStatus, 0x3);
  compare(reg::kIrqStatus, "IRQ_STATUS after clearing bits 0 and 1");
  context.check(irq_pin(), "irq_n released while the log holds an entry");
  write(reg::kIrqEnable, 0x1);
  context.check(!irq_pin(), "irq_n asserted for a masked bit");
  write(reg::kIrqEnable, 0x2);
  write(reg::kLogPop, 0);
  write(reg::kResultPop, 0);
  compare(reg::kIrqStatus, "IRQ_STATUS after LOG_POP");
  context.check(!irq_pin(), "irq_n asserted with the log empty");
  write(reg::kIrqEnable, 0);

  // head registers read zero once empty, and a pop of an empty queue is harmless
  write(reg::kLogPop, 0);
  write(reg::kResultPop, 0);
  Words empty = bench.read(reg::kResult0, 9);
  Words entry = bench.read(reg::kLogEntry0, 32);
  context.check(std::all_of(empty.begin(), empty.end(), [](uint32_t w) { return w == 0; }),
                "RESULT0-8 not zero with no result held");
  context.check(std::all_of(entry.begin(), entry.end(), [](uint32_t w) { return w == 0; }),
                "LOG_ENTRY0-31 not zero with the log empty");
  compare(reg::kStatus, "STATUS with both queues empty");
  compare(reg::kLogStatus, "LOG_STATUS");

  // timestamp: the low half follows the core clock, the high half is its snapshot
  uint64_t start = bench.sim.now();
  uint32_t first = bench.read(reg::kTimestampLo);
  bench.sim.advance(20 * kUs);
  uint32_t second = bench.read(reg::kTimestampLo);
  uint32_t high = bench.read(0x0007);
  double cycles = double(second - first);
  double expected = double(bench.sim.now() - start) / 10000.0;
  context.check(cycles > 0.95 * expected && cycles < 1.05 * expected,
                "TIMESTAMP_LO advanced " + std::to_string(second - first) + " cycles in " +
                    std::to_string(expected) + " core periods");
  context.check(high == 0, "TIMESTAMP_HI is " + hex32(high) + " before 2^32 cycles");

  run.failures.clear();
  run.sync();
  merge(context, run, "after the sweep");
}

// ============================================================================
// Command queue
// ============================================================================
// Results are left unread until the engine stops, then more commands are
// written than the queue holds. Every command is either answered in order
// or counted in CMD_DROPPED.
TB_TEST(command_queue_full) {
  bench.power_up();
  vtep::Model model;
  World world;
  std::array<uint32_t, 7> data = world.endpoints[4].entry();
  bench.qspi.write(reg::kCmdData0, Words(data.begin(), data.end()));
  auto op_word = [](int tag) { return uint32_t(vtep::kFind) | uint32_t(tag) << 16; };

  const int first_burst = 40, total = 110;
  for (int tag = 1; tag <= first_burst; tag++) bench.write(reg::kCmdOp, op_word(tag));
  bench.sim.advance(20 * kUs);
  uint32_t status = bench.read(reg::kStatus);
  context.check((status & reg::kStatusResult) && (status & reg::kStatusBusy),
                "STATUS " + hex32(status) + " with results unread and commands queued");
  for (int tag = first_burst + 1; tag <= total; tag++) bench.write(reg::kCmdOp, op_word(tag));
  bench.sim.advance(5 * kUs);
  uint32_t lost = bench.read(reg::kCmdDropped);

  int answered = 0;
  uint64_t limit = bench.sim.now() + 2000 * kUs;
  while (bench.sim.now() < limit) {
    if (!(bench.read(reg::kStatus) & reg::kStatusResult)) {
      bench.sim.advance(2 * kUs);
      if (!(bench.read(reg::kStatus) & reg::kStatusResult)) break;
    }
    Words result = bench.read(reg::kResult0, 9);
    bench.write(reg::kResultPop, 0);
    answered++;
    vtep::Result want = model.command(data, op_word(answered));
    model.write_register(vtep::kRegResultPop, 0);
    for (int i = 0; i < 9; i++)
      if (result[size_t(i)] != want[size_t(i)]) {
        context.check(false, "result " + std::to_string(answered) + " word " + std::to_string(i) +
                                 " is " + hex32(result[size_t(i)]) + ", model " + hex32(want[size_t(i)]));
        break;
      }
  }
  context.note(std::to_string(answered) + " commands answered, " + std::to_string(lost) +
               " dropped");
  context.check(lost > 0, "no command dropped with the queue full");
  context.check(uint32_t(answered) + lost == uint32_t(total),
                std::to_string(answered) + " answered and " + std::to_string(lost) +
                    " dropped of " + std::to_string(total));
  context.check(bench.read(reg::kCmdDropped) == lost, "CMD_DROPPED moved after the queue drained");
  status = bench.read(reg::kStatus);
  context.check(!(status & (reg::kStatusResult | reg::kStatusBusy)),
                "STATUS " + hex32(status) + " after the queue drained");
}

// ============================================================================
// Bypass of long frames
// ============================================================================
// Bypassed frames above 1,514 bytes without FCS are counted as bypassed and
// ended with a transmit error, and a long one with a bad FCS is an RX_ERROR.
TB_TEST(bypass_oversize) {
  bench.power_up();
  EventList list;
  list.write(reg::kControl, 0xF0);
  auto plain = [](int protocol, int length, uint8_t fill) {
    Bytes payload(size_t(length - 34), fill);
    return with_fcs(ethernet(0x02AA00000001ULL, 0x02CC00000000ULL | fill, 0x0800,
                             ipv4(0xC0000200u | fill, 0xC0000201u, uint8_t(protocol), payload)));
  };
  list.net(0, plain(6, 1515, 1));
  list.net(1, plain(17, 1999 - 4, 2));
  list.net(2, plain(1, 1514, 3));
  Bytes bad = plain(6, 1700, 4);
  bad.back() ^= 0x21;
  list.net(3, bad);
  list.net(0, plain(6, 60, 5));
  list.sync();
  list.write(reg::kControl, 0);

  ScenarioRun run(bench);
  run.run(list.events);
  merge(context, run, "bypass");
  context.check(run.model.port_counter(4, vtep::kTxErrors) == 1 &&
                    run.model.port_counter(0, vtep::kBypassed) == 2,
                "model does not predict the long bypass as intended");
}

// ============================================================================
// Upsets inside an INSERT
// ============================================================================
namespace {

// bits of the engine's one-hot state, in declaration order; both lie in the
// low 32 bits that the probe reads
constexpr uint32_t kStateSearchHead = 10;
constexpr uint32_t kStateMoveParent = 17;

// INJECT_ERROR runs only between commands, so an error in a row that the
// INSERT has already read clean is made by flipping a stored bit through
// VPI when the engine enters the given state.
class Upset : public Monitor {
 public:
  Upset(Bench& bench, uint32_t state, int bank, int row, int slot)
      : bench_(bench), state_(bench.sim, "u_core.u_lookup.u_engine.state"), trigger_(state) {
    std::string path = "top.vtep_top.u_core.u_lookup.u_bind6.g_bank[" + std::to_string(bank) +
                       "].g_slot[" + std::to_string(slot) + "].g_word[0].u_ram.memory";
    memory_ = vpi_handle_by_name(const_cast<PLI_BYTE8*>(path.c_str()), nullptr);
    if (!memory_) bench.sim.fail("no public signal " + path + " in this build");
    word_ = vpi_handle_by_index(memory_, 2 * row);
    if (!word_) bench.sim.fail("no row " + std::to_string(row) + " in " + path);
    bench.sim.add_monitor(this);
  }
  ~Upset() override { bench_.sim.remove_monitor(this); }

  // the low half of word 0, entry bit 0
  void after_eval(uint64_t) override {
    if (flipped_ || state_.read() != 1u << trigger_) return;
    s_vpi_value value;
    value.format = vpiIntVal;
    vpi_get_value(word_, &value);
    value.value.integer ^= 1;
    vpi_put_value(word_, &value, nullptr, vpiNoDelay);
    flipped_ = true;
  }

  bool flipped() const { return flipped_; }

 private:
  Bench&    bench_;
  Probe     state_;
  uint32_t  trigger_;
  vpiHandle memory_ = nullptr;
  vpiHandle word_ = nullptr;
  bool      flipped_ = false;
};

class CommandPort {
 public:
  CommandPort(Bench& bench, TestContext& context) : bench_(bench), context_(context) {}

  Words issue(int opcode, const vtep::EntryWords& data) {
    uint32_t op_word = uint32_t(opcode) | uint32_t(vtep::kBind6) << 4 | uint32_t(tag_++) << 16;
    Words words(data.begin(), data.end());
    words.push_back(op_word);
    bench_.qspi.write(reg::kCmdData0, words);
    if (!bench_.sim.run_until([&] { return bench_.read(reg::kStatus) & reg::kStatusResult; },
                              200 * kUs))
      bench_.sim.fail("no result for command word " + hex32(op_word));
    Words result = bench_.read(reg::kResult0, 9);
    bench_.write(reg::kResultPop, 0);
    return result;
  }

  // command on the pins and the model, which must agree
  void expect_model(vtep::Model& model, int opcode, const vtep::EntryWords& data) {
    uint32_t op_word = uint32_t(opcode) | uint32_t(vtep::kBind6) << 4 | uint32_t(tag_) << 16;
    vtep::Result want = model.command(data, op_word);
    model.write_register(vtep::kRegResultPop, 0);
    Words got = issue(opcode, data);
    for (int i = 0; i < 9; i++)
      if (got[size_t(i)] != want[size_t(i)]) {
        context_.check(false, "command " + hex32(op_word) + ": result word " + std::to_string(i) +
                                  " is " + hex32(got[size_t(i)]) + ", model " + hex32(want[size_t(i)]));
        break;
      }
  }

  // status and location word of a command whose outcome is known here
  void expect(const std::string& what, int opcode, const vtep::EntryWords& data, int status,
              uint32_t location) {
    Words got = issue(opcode, data);
    uint32_t status_got = (got[0] >> 16) & 15;
    context_.check(status_got == uint32_t(status) && got[1] == location,
                   what + ": status " + std::to_string(status_got) + ", location " +
                       hex32(got[1]) + ", expected " + std::to_string(status) + ", " +
                       hex32(location));
  }

 private:
  Bench&       bench_;
  TestContext& context_;
  int          tag_ = 0x600;
};

uint32_t placed(int bank, int row, int slot, int moves = 0) {
  return vtep::location_word(slot, row, bank, false) | 1u << 15 | uint32_t(moves) << 16;
}

// Bank 0 bucket A0 holds X1 and X2, whose bank 1 bucket B is full with Z1
// and Z2. Bank 1 bucket A1 holds Y1 and Y2, whose bank 0 bucket G is full.
// Z1's own bank 0 bucket D has one free slot, so the INSERT of K on A0 and
// A1 finds the path Z1 to D, X1 to B, K to A0 at depth 1.
void insert_upset(Bench& bench, TestContext& context, CommandPort& port, uint32_t trigger,
                  int base) {
  const int table = vtep::kBind6;
  const int a0 = base, a1 = base + 1, b = base + 2, d = base + 3, g = base + 4, h = base + 5;
  uint32_t n = 700000 + uint32_t(base) * 1000;
  auto key = [&](int row0, int row1) { return binding_pair(table, row0, row1, n); };
  vtep::EntryWords f1 = key(d, b), f2 = key(d, b), z1 = key(d, b), z2 = key(d, b);
  vtep::EntryWords x1 = key(a0, b), x2 = key(a0, b);
  vtep::EntryWords g1 = key(g, h), g2 = key(g, h), y1 = key(g, a1), y2 = key(g, a1);
  vtep::EntryWords k = key(a0, a1);
  std::string name = trigger == kStateMoveParent ? "parent row" : "head row";

  // placement through the model
  vtep::Model model;
  model.reset();
  port.expect_model(model, vtep::kClear, {});
  for (const auto& entry : {f1, f2, z1, z2, x1, x2, g1, g2, y1, y2})
    port.expect_model(model, vtep::kInsert, entry);
  port.expect_model(model, vtep::kDelete, f1);
  context.check(model.locate(table, z1) == int32_t(placed(1, b, 0)) &&
                    model.locate(table, x1) == int32_t(placed(0, a0, 0)) &&
                    model.locate(table, y1) == int32_t(placed(1, a1, 0)),
                name + ": keys not placed as planned");

  // the same INSERT without an upset moves two entries
  vtep::Model trial;
  trial.reset();
  auto apply = [&](int opcode, const vtep::EntryWords& entry) {
    vtep::Result result = trial.command(entry, uint32_t(opcode | table << 4));
    trial.write_register(vtep::kRegResultPop, 0);
    return result;
  };
  for (const auto& entry : {f1, f2, z1, z2, x1, x2, g1, g2, y1, y2}) apply(vtep::kInsert, entry);
  apply(vtep::kDelete, f1);
  context.check(apply(vtep::kInsert, k)[1] == placed(0, a0, 0, 2),
                name + ": INSERT of K does not take the two-move path");

  // X1 fails parity after the INSERT read it clean
  uint32_t count = bench.read(reg::kParityCount);
  {
    Upset upset(bench, trigger, 0, a0, 0);
    port.expect(name + ", INSERT K", vtep::kInsert, k, vtep::kOk, placed(0, a0, 0));
    context.check(upset.flipped(), name + ": engine never entered the state of the upset");
  }
  context.check(bench.read(reg::kParityCount) == count + 1,
                name + ": PARITY_COUNT not advanced by one");
  uint32_t info = uint32_t(table) | uint32_t(a0) << 3 | 1u << 12;
  uint32_t info_got = bench.read(reg::kParityInfo);
  context.check(info_got == info,
                name + ": PARITY_INFO is " + hex32(info_got) + ", expected " + hex32(info));

  // X1 was cleared, not copied, and Z1 moved only when the path had begun
  port.expect(name + ", FIND X1", vtep::kFind, x1, vtep::kNotFound, 0);
  port.expect(name + ", FIND X2", vtep::kFind, x2, vtep::kOk, placed(0, a0, 1));
  port.expect(name + ", FIND K", vtep::kFind, k, vtep::kOk, placed(0, a0, 0));
  bool moved = trigger == kStateMoveParent;
  port.expect(name + ", FIND Z1", vtep::kFind, z1, vtep::kOk,
              moved ? placed(0, d, 0) : placed(1, b, 0));
  port.expect(name + ", FIND Z2", vtep::kFind, z2, vtep::kOk, placed(1, b, 1));
  int32_t left = int32_t(vtep::location_word(0, moved ? b : d, moved ? 1 : 0, false));
  Words empty = port.issue(vtep::kReadSlot, location_data(left));
  bool clear = ((empty[0] >> 16) & 15) == vtep::kOk;
  for (int i = 2; i < 9; i++) clear &= empty[size_t(i)] == 0;
  context.check(clear, name + ": slot left by the undone path is not empty");
}

}  // namespace

// An upset in the head row before its occupant is read restarts the
// INSERT. One in the parent row after the first move undoes that move by
// clearing Z1's old copy, and the INSERT starts again.
TB_TEST(insert_upset) {
  bench.power_up();
  CommandPort port(bench, context);
  insert_upset(bench, context, port, kStateSearchHead, 40);
  insert_upset(bench, context, port, kStateMoveParent, 140);
}
