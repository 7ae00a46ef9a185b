// ----------------------------------------------------------------------------
// test_qspi.cpp : QSPI read release, late cs_n and resets
// ----------------------------------------------------------------------------
#include <cstdio>
#include <memory>

#include "fixture.h"
#include "probe.h"
#include "tests.h"

namespace {

constexpr uint64_t kCorePeriod = 10 * kNs;

std::string hex32(uint32_t value) {
  char text[16];
  snprintf(text, sizeof text, "%08x", value);
  return text;
}

std::string ns(uint64_t time) {
  char text[32];
  snprintf(text, sizeof text, "%.3f ns", double(time) / 1000.0);
  return text;
}

// Counts the evaluations in which the engine enables a qspi_io driver
// while the register bus is held by the global reset, and separately those
// from the release to the end of the transaction that the reset cut.
class ResetDrive : public Monitor {
 public:
  explicit ResetDrive(Sim& sim) : sim_(sim), reset_(sim, "u_clock_reset.core_rst_global") {
    sim.add_monitor(this);
  }
  ~ResetDrive() override { sim_.remove_monitor(this); }

  void after_eval(uint64_t now) override {
    auto& top = sim_.top();
    bool in_reset = reset_.read() == 1;
    if (in_reset) cut_ = !top.qspi_cs_n;
    if (top.qspi_cs_n) cut_ = false;
    if (!(top.qspi_io__en & 0xF)) return;
    if (in_reset) {
      if (!during_) first_during_ = now;
      during_++;
    } else if (cut_) {
      if (!after_) first_after_ = now;
      after_++;
    }
  }

  void check(TestContext& context, const std::string& name) const {
    context.check(during_ == 0, name + ": qspi_io driven in " + std::to_string(during_) +
                                    " evaluations during the global reset, first at " +
                                    ns(first_during_));
    context.check(after_ == 0, name + ": qspi_io driven in " + std::to_string(after_) +
                                   " evaluations after the release within the cut "
                                   "transaction, first at " + ns(first_after_));
  }

 private:
  Sim&     sim_;
  Probe    reset_;
  bool     cut_ = false;
  uint64_t during_ = 0;
  uint64_t after_ = 0;
  uint64_t first_during_ = 0;
  uint64_t first_after_ = 0;
};

// The transaction must start in the slot of the release, and its first
// rising sck edge must fall inside the first core cycle.
void check_first_transaction(Bench& bench, TestContext& context, uint64_t release,
                             const std::string& name) {
  uint64_t start = bench.qspi.last_start();
  uint64_t edge = start + bench.qspi.cs_setup;
  context.check(start == release && edge < release + kCorePeriod,
                name + ": first sck edge at " + ns(edge) + ", release at " + ns(release));
}

void wait_release(Bench& bench, ReleaseWatch& watch) {
  if (!bench.sim.run_until([&] { return watch.released(); }, 20 * kUs))
    bench.sim.fail("core global reset not released");
}

void check_spacing(Bench& bench, TestContext& context, uint64_t previous_end,
                   const std::string& name) {
  context.check(bench.qspi.last_start() == previous_end + bench.qspi.cs_high,
                name + ": not started at the minimum cs_n high time");
}

void compare(TestContext& context, const Words& got, vtep::Model& model, uint16_t address,
             const std::string& name) {
  for (size_t i = 0; i < got.size(); i++) {
    uint32_t want = model.read_register(uint16_t(address + i));
    context.check(got[i] == want, name + ": word " + std::to_string(i) + " reads " +
                                      hex32(got[i]) + ", model " + hex32(want));
  }
}

// Waits for exactly one result of a command word and compares it.
void one_result(Bench& bench, TestContext& context, const vtep::Result& want,
                const std::string& name) {
  uint64_t limit = bench.sim.now() + 100 * kUs;
  while (!(bench.read(reg::kStatus) & reg::kStatusResult) && bench.sim.now() < limit)
    bench.sim.advance(300 * kNs);
  Words result = bench.read(reg::kResult0, 9);
  bench.write(reg::kResultPop, 0);
  for (int i = 0; i < 9; i++)
    context.check(result[size_t(i)] == want[size_t(i)],
                  name + ": result word " + std::to_string(i) + " is " +
                      hex32(result[size_t(i)]) + ", model " + hex32(want[size_t(i)]));
  bench.sim.advance(3 * kUs);
  context.check(!(bench.read(reg::kStatus) & reg::kStatusResult),
                name + ": a second result after one command word");
}

}  // namespace

// ============================================================================
// Read release
// ============================================================================
// Reads of one word and of several words are followed at the minimum cs_n
// high time by a write and by a read, with cs_n rising 5 ns after the last
// falling edge and with it. The master fails the test if the engine still
// drives qspi_io when cs_n is high, or within the latest output delay
// before the master drives the next command.
TB_TEST(qspi_read_release) {
  bench.power_up();
  vtep::Model model;
  model.reset();
  Words data;
  for (int i = 0; i < 7; i++) data.push_back(uint32_t(bench.random()));
  bench.qspi.write(reg::kCmdData0, data);
  for (int i = 0; i < 7; i++) model.write_register(uint16_t(reg::kCmdData0 + i), data[size_t(i)]);
  context.note("sampled " + std::string(bench.qspi.samples_late() ? "half a cycle late" :
                                                                     "on the next rising edge") +
               " with " + std::to_string(bench.qspi.output_delay_max) + " ps output delay");

  int reads = 0;
  for (uint64_t cs_after_fall : {5 * kNs, uint64_t(0)}) {
    bench.qspi.cs_after_fall = cs_after_fall;
    for (int count : {1, 2, 7}) {
      for (bool then_write : {true, false}) {
        std::string name = std::to_string(count) + "-word read, cs_n " +
                           std::to_string(cs_after_fall) + " ps after the last fall, then a " +
                           (then_write ? "write" : "read");
        uint16_t address = uint16_t(reg::kCmdData0 + bench.random() % uint64_t(8 - count));
        Words got = bench.read(address, count);
        reads++;
        compare(context, got, model, address, name);
        uint64_t end = bench.qspi.last_end();
        if (then_write) {
          uint16_t target = uint16_t(reg::kCmdData0 + bench.random() % 7);
          uint32_t value = uint32_t(bench.random());
          bench.write(target, value);
          model.write_register(target, value);
          check_spacing(bench, context, end, name);
          context.check(bench.read(target) == value, name + ": write not read back");
        } else {
          uint32_t id = bench.read(reg::kId);
          check_spacing(bench, context, end, name);
          context.check(id == reg::kIdValue, name + ": ID reads " + hex32(id));
        }
      }
    }
  }
  context.note(std::to_string(reads) + " reads each followed by a transaction 40 ns later");
}

// ============================================================================
// Command word with cs_n on the last falling edge
// ============================================================================
// cs_n rises in the slot of the last falling edge of a transaction that
// ends with a table command word, written alone or after its data words.
// Both edges come in one evaluation, or cs_n first, or sck first, because
// a zero-delay simulation shows a race between them only through their
// order. Each command must run exactly once with the model's result.
TB_TEST(qspi_command_last_fall) {
  bench.power_up();
  vtep::Model model;
  model.reset();
  World world;
  using Order = QspiMaster::Order;
  const std::pair<Order, const char*> orders[] = {
      {Order::kTogether, "together"}, {Order::kCsFirst, "cs_n first"}, {Order::kSckFirst, "sck first"}};
  int tag = 1;
  for (int variant = 0; variant < 12; variant++) {
    auto [order, order_name] = orders[variant / 4];
    bench.qspi.last_fall_order = order;
    const Endpoint& endpoint = world.endpoints[size_t(variant) % world.endpoints.size()];
    vtep::EntryWords entry = endpoint.entry();
    int opcode = variant % 4 < 2 ? vtep::kInsert : vtep::kFind;
    uint32_t op_word = uint32_t(opcode) | uint32_t(vtep::kEndpoint) << 4 | uint32_t(tag++) << 16;
    Words words(entry.begin(), entry.end());
    bool alone = variant % 2 == 1;
    if (alone) {
      bench.qspi.write(reg::kCmdData0, words);
      words = {op_word};
    } else {
      words.push_back(op_word);
    }
    bench.qspi.cs_after_fall = 0;
    bench.qspi.write(alone ? reg::kCmdOp : reg::kCmdData0, words);
    bench.qspi.cs_after_fall = 5 * kNs;
    vtep::Result want = model.command(entry, op_word);
    model.write_register(vtep::kRegResultPop, 0);
    one_result(bench, context, want,
               std::string(opcode == vtep::kInsert ? "INSERT" : "FIND") +
                   (alone ? " word alone, " : " after its data words, ") + order_name);
  }

  // plain register words end the same way
  for (int n = 0; n < 9; n++) {
    bench.qspi.last_fall_order = orders[n % 3].first;
    uint16_t address = uint16_t(reg::kCmdData0 + n % 7);
    uint32_t value = uint32_t(bench.random());
    bench.qspi.cs_after_fall = 0;
    bench.write(address, value);
    bench.qspi.cs_after_fall = 5 * kNs;
    uint32_t back = bench.read(address);
    context.check(back == value, "CMD_DATA" + std::to_string(n % 7) + " written with cs_n on "
                                 "the last fall, " + orders[n % 3].second + ", reads " +
                                 hex32(back) + ", wrote " + hex32(value));
  }
  bench.qspi.last_fall_order = Order::kTogether;
  context.check(bench.read(reg::kCmdDropped) == 0, "CMD_DROPPED not zero");
}

// ============================================================================
// Transactions cut by the global reset
// ============================================================================
// reset_n falls in the data phase of a long read and of a CONTROL write.
// The engine must not drive qspi_io from the reset to the end of the cut
// transaction, and no word of it may take effect. In the first case the
// reset is released inside the transaction, in the second the transaction
// ends in the reset and the next one starts in the slot of the core's
// release. Its read of CONTROL must give the model's value after reset.
TB_TEST(qspi_reset_cut) {
  bench.power_up();
  vtep::Model model;
  model.reset();
  Words data;
  for (int i = 0; i < 7; i++) data.push_back(uint32_t(bench.random()));
  bench.qspi.write(reg::kCmdData0, data);
  bench.sim.advance(1 * kUs);
  const uint64_t period = bench.qspi.high_time + bench.qspi.low_time;

  // read, reset released inside it
  {
    bench.write(reg::kControl, 0xA0);
    context.check(bench.read(reg::kControl) == 0xA0, "CONTROL before the reset");
    bench.sim.advance(1 * kUs);
    ResetDrive watch(bench.sim);
    ReleaseWatch core(bench.sim, "u_clock_reset.core_rst_global", 1);
    uint64_t start = bench.sim.now();
    uint64_t assert_at = start + bench.qspi.cs_setup + (6 + 8 + 20) * period + 4 * kNs;
    bench.sim.at(assert_at, [&] { bench.sim.top().reset_n = 0; });
    bench.sim.at(assert_at + 500 * kNs, [&] { bench.sim.top().reset_n = 1; });
    auto nibbles = bench.qspi.read_nibbles(reg::kCmdData0, 7 * 8);
    context.check(bench.qspi.last_start() == start, "cut read not started at once");
    context.check(bench.qspi.last_end() > assert_at + 500 * kNs + 4 * kCorePeriod,
                  "cut read ended before the release");
    watch.check(context, "read cut by reset_n");
    int driven = 0;
    for (const auto& nibble : nibbles)
      if (nibble.time > assert_at && nibble.enable) driven++;
    context.note("read cut by reset_n: " + std::to_string(driven) + " of " +
                 std::to_string(nibbles.size()) + " nibbles driven after the reset");

    // the filtered reset_n releases the core a few osc_clk periods after the pin
    wait_release(bench, core);
    model.reset();
    Words control = bench.read(reg::kControl, 1);
    compare(context, control, model, reg::kControl, "first read after the cut read");
  }
  context.check(bench.wait_ready(50 * kUs), "not ready after the first reset");

  // CONTROL write, ended in the reset, then the first transaction
  {
    bench.sim.advance(1 * kUs);
    ResetDrive watch(bench.sim);
    ReleaseWatch core(bench.sim, "u_clock_reset.core_rst_global", 1);
    uint64_t start = bench.sim.now();
    uint64_t assert_at = start + bench.qspi.cs_setup + (6 + 5) * period + 4 * kNs;
    bench.sim.at(assert_at, [&] { bench.sim.top().reset_n = 0; });
    bench.sim.at(assert_at + 500 * kNs, [&] { bench.sim.top().reset_n = 1; });
    bench.write(reg::kControl, 0xA0);
    context.check(bench.qspi.last_start() == start && bench.qspi.last_end() < assert_at + 500 * kNs,
                  "cut write not inside the reset");
    wait_release(bench, core);
    bench.qspi.cs_setup = 2 * kNs;
    Words control = bench.read(reg::kControl, 1);
    check_first_transaction(bench, context, core.release_time(), "read after the cut write");
    bench.qspi.cs_setup = 10 * kNs;
    watch.check(context, "write cut by reset_n");
    compare(context, control, model, reg::kControl, "first read after the cut write");
  }

  // the bus serves every register again
  context.check(bench.wait_ready(50 * kUs), "not ready after the second reset");
  Words words;
  for (int i = 0; i < 7; i++) words.push_back(uint32_t(bench.random()));
  bench.qspi.write(reg::kCmdData0, words);
  for (int i = 0; i < 7; i++) model.write_register(uint16_t(reg::kCmdData0 + i), words[size_t(i)]);
  compare(context, bench.read(reg::kCmdData0, 7), model, reg::kCmdData0, "after the resets");
  context.check(bench.read(reg::kId) == reg::kIdValue, "ID after the resets");
}

// ============================================================================
// First read after a global reset
// ============================================================================
// CONTROL is written and read before the reset, so the last read word in
// the bus is not its reset value. cs_n stays high through the reset. The
// first transaction is a read of CONTROL that starts in the slot of the
// core's release, and it must be driven, stable at the sample point and
// equal to the model's value after reset. A write and reads follow at the
// minimum cs_n high time.
static void first_read_test(Bench& bench, TestContext& context, bool pll) {
  bench.power_up();
  vtep::Model model;
  model.reset();
  bench.write(reg::kControl, 0xA0);
  model.write_register(reg::kControl, 0xA0);
  compare(context, bench.read(reg::kControl, 1), model, reg::kControl, "CONTROL before the reset");
  bench.sim.advance(1 * kUs);

  ResetDrive watch(bench.sim);
  ReleaseWatch core(bench.sim, "u_clock_reset.core_rst_global", 1);
  std::unique_ptr<Probe> locked;
  if (pll) {
    locked = std::make_unique<Probe>(bench.sim, "u_clock_reset.u_pll.locked");
    context.check(locked->read() == 1, "PLL stand-in not locked before the test");
    locked->write(0);
  } else {
    bench.set_reset(true);
  }
  bench.sim.advance(1 * kUs);
  context.check(core.seen_asserted(), "core global reset not asserted");
  if (pll) locked->write(1);
  else bench.set_reset(false);
  wait_release(bench, core);

  model.reset();
  bench.qspi.cs_setup = 2 * kNs;
  Words first = bench.read(reg::kControl, 1);
  check_first_transaction(bench, context, core.release_time(), "first read");
  compare(context, first, model, reg::kControl, "first read");
  uint64_t end = bench.qspi.last_end();
  bench.write(reg::kControl, 0x50);
  model.write_register(reg::kControl, 0x50);
  check_spacing(bench, context, end, "write after the first read");
  compare(context, bench.read(reg::kControl, 1), model, reg::kControl, "second read");
  bench.write(reg::kControl, 0);
  model.write_register(reg::kControl, 0);
  bench.qspi.cs_setup = 10 * kNs;
  watch.check(context, pll ? "lock loss" : "reset_n");

  context.check(bench.wait_ready(50 * kUs), "not ready after the reset");
  Words words;
  for (int i = 0; i < 7; i++) words.push_back(uint32_t(bench.random()));
  bench.qspi.write(reg::kCmdData0, words);
  for (int i = 0; i < 7; i++) model.write_register(uint16_t(reg::kCmdData0 + i), words[size_t(i)]);
  compare(context, bench.read(reg::kCmdData0, 7), model, reg::kCmdData0, "after ready");
  compare(context, bench.read(reg::kControl, 1), model, reg::kControl, "CONTROL after ready");
}

TB_TEST(qspi_first_read_reset) { first_read_test(bench, context, false); }
TB_TEST(qspi_first_read_pll) { first_read_test(bench, context, true); }

// ============================================================================
// Checks of the master
// ============================================================================
// Each check of the master must fire once on a bad case: a sample on the
// next rising edge with the latest output delay, a controller that keeps
// driving through the read data, and one that starts the next transaction
// within the output delay of the engine's release.
TB_TEST(qspi_master_checks) {
  bench.power_up();
  struct Case {
    const char* name;
    const char* message;
    std::function<void()> run;
  };
  QspiMaster& qspi = bench.qspi;
  const Case cases[] = {
      {"next rising edge", "inside the sample window",
       [&] {
         qspi.sample = QspiMaster::Sample::kNextRising;
         qspi.read(reg::kId, 1);
       }},
      {"controller drives the read data", "engine drives io while the controller does",
       [&] {
         qspi.drive_in_reads = true;
         qspi.read(reg::kId, 1);
       }},
      {"next command 4 ns after a read", "before the controller drives io",
       [&] {
         qspi.read(reg::kId, 1);
         qspi.cs_high = 4 * kNs;
         qspi.write(reg::kCmdData0, {1});
       }},
  };
  for (const Case& item : cases) {
    std::string caught;
    try {
      item.run();
    } catch (const TestFailure& failure) {
      caught = failure.reason;
    }
    qspi.abandon();
    qspi.sample = QspiMaster::Sample::kBudget;
    qspi.drive_in_reads = false;
    qspi.cs_high = 40 * kNs;
    context.check(caught.find(item.message) != std::string::npos,
                  std::string(item.name) + ": expected '" + item.message + "', got '" +
                      caught + "'");
    context.note(std::string(item.name) + ": " + caught);
    bench.sim.advance(1 * kUs);
    context.check(bench.read(reg::kId) == reg::kIdValue, std::string(item.name) + ": ID after");
  }
}
