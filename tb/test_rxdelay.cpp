// ----------------------------------------------------------------------------
// test_rxdelay.cpp : receive input delay registers and cells
// ----------------------------------------------------------------------------
#include <array>
#include <cstdio>
#include <memory>

#include "fixture.h"
#include "probe.h"
#include "scenario.h"
#include "tests.h"

namespace {

constexpr uint16_t kRxDelay0  = 0x0050;
constexpr int      kDelayPins = 5;
// 127 steps from one end of the range to the other
constexpr uint64_t kSettleTime = 16 * kUs;

std::string hex32(uint32_t value) {
  char text[16];
  snprintf(text, sizeof text, "%08x", value);
  return text;
}

void merge(TestContext& context, ScenarioRun& run, const std::string& phase) {
  for (const auto& text : run.failures) context.check(false, phase + ": " + text);
  run.failures.clear();
}

Bytes return_frame(int port, int length, uint8_t fill) {
  return with_fcs(ethernet(0x02BB00000000ULL | uint64_t(port), 0x0210000000A0ULL | uint64_t(port),
                           0x88B5, Bytes(size_t(length), fill)));
}

uint32_t flush_bit(int port) { return 1u << (16 + port); }

// ============================================================================
// Delay cells
// ============================================================================
// The tap count of every receive delay cell, four RXD pins and RX_CTL per
// port, read from the simulation model of the cell.
class DelayCells {
 public:
  explicit DelayCells(Sim& sim) {
    for (int port = 0; port < kPorts; port++)
      for (int pin = 0; pin < kDelayPins; pin++)
        taps_[size_t(port)][size_t(pin)] = std::make_unique<Probe>(
            sim, "g_port[" + std::to_string(port) + "].u_port.g_rx_pin[" + std::to_string(pin) +
                     "].u_delay.taps");
  }

  uint32_t taps(int port, int pin) const { return taps_[size_t(port)][size_t(pin)]->read(); }

  bool port_at(int port, uint32_t value) const {
    for (int pin = 0; pin < kDelayPins; pin++)
      if (taps(port, pin) != value) return false;
    return true;
  }

  // Checks every cell against the expected count of its port.
  void check(TestContext& context, const std::array<uint32_t, kPorts>& expected,
             const std::string& when) const {
    for (int port = 0; port < kPorts; port++)
      for (int pin = 0; pin < kDelayPins; pin++) {
        uint32_t seen = taps(port, pin);
        context.check(seen == expected[size_t(port)],
                      when + ": " + port_name(port) + " pin " + std::to_string(pin) + " has " +
                          std::to_string(seen) + " taps, expected " +
                          std::to_string(expected[size_t(port)]));
      }
  }

 private:
  std::array<std::array<std::unique_ptr<Probe>, kDelayPins>, kPorts> taps_;
};

void check_registers(Bench& bench, TestContext& context,
                     const std::array<uint32_t, kPorts>& expected, const std::string& when) {
  Words values = bench.read(kRxDelay0, kPorts);
  for (int port = 0; port < kPorts; port++)
    context.check(values[size_t(port)] == expected[size_t(port)],
                  when + ": RX_DELAY" + std::to_string(port) + " reads " +
                      hex32(values[size_t(port)]) + ", expected " + hex32(expected[size_t(port)]));
}

void port_traffic(EventList& traffic, const World& world, int round) {
  for (int n = 0; n < 3; n++) {
    for (size_t i = 0; i < world.endpoints.size(); i++)
      traffic.net(int(i % 4), world.frame(int(i), 120 + 70 * n + round, -1, uint8_t(n + round)));
    for (int port = 0; port < 4; port++)
      traffic.host(port, return_frame(port, 100 + 50 * n + round, uint8_t(n)));
  }
}

// Flushes one port through CONTROL and waits until STATUS shows it down.
void flush_port(Bench& bench, ScenarioRun& run, int port, bool flushed) {
  uint32_t control = flushed ? flush_bit(port) : 0;
  bench.write(reg::kControl, control);
  run.model.write_register(reg::kControl, control);
  uint8_t expected = flushed ? uint8_t(0xFF & ~(1 << port)) : 0xFF;
  if (!bench.wait_ports(expected, 400 * kUs))
    bench.sim.fail(port_name(port) + (flushed ? " did not go down" : " did not come back up"));
}

}  // namespace

// ============================================================================
// Write while flushed
// ============================================================================
// Every RX_DELAYp and every delay cell holds 0 taps after reset. Each port in
// turn is flushed, given its own count with every reserved bit of the write
// set, and released once its cells hold it, so a write that reached another
// port's cells is seen at once. host3 goes to the top count of 127. net1
// then steps down from 125 to 2 with its flush bit cleared right after the
// write, and must stay down until its cells arrive. A soft reset keeps every count, traffic
// on all ports must match the model, and a global reset returns the
// registers and cells to 0.
TB_TEST(rx_delay_flushed) {
  bench.power_up();
  World world;
  ScenarioRun run(bench);
  {
    EventList setup;
    world.install(setup);
    run.run(setup.events);
    merge(context, run, "setup");
  }
  DelayCells cells(bench.sim);
  std::array<uint32_t, kPorts> expected;
  expected.fill(0);
  check_registers(bench, context, expected, "after reset");
  cells.check(context, expected, "after reset");

  // each port on its own, cells settled while flushed
  for (int port = 0; port < kPorts; port++) {
    uint32_t value = port == 7 ? 127 : port == 1 ? 125 : uint32_t(3 + 5 * port);
    std::string when = "write of RX_DELAY" + std::to_string(port);
    flush_port(bench, run, port, true);
    bench.write(uint16_t(kRxDelay0 + port), 0xFFFFFF80u | value);
    uint64_t written = bench.qspi.last_end();
    expected[size_t(port)] = value;
    bool settled = bench.sim.run_until([&] { return cells.port_at(port, value); }, kSettleTime);
    context.check(settled, when + ": cells not at " + std::to_string(value) + " taps " +
                               std::to_string((bench.sim.now() - written) / kNs) + " ns after the write");
    check_registers(bench, context, expected, when);
    cells.check(context, expected, when);
    flush_port(bench, run, port, false);
    cells.check(context, expected, when + ", port up again");
  }

  // flush cleared before the cells arrive
  {
    const int port = 1;
    const uint32_t value = 2;
    Probe port_reset(bench.sim, "g_port[1].u_port.rx_mac_rst");
    flush_port(bench, run, port, true);
    bench.write(uint16_t(kRxDelay0 + port), value);
    uint64_t written = bench.qspi.last_end();
    bench.write(reg::kControl, 0);
    run.model.write_register(reg::kControl, 0);
    expected[size_t(port)] = value;
    bool up_early = false, released_early = false;
    while (!cells.port_at(port, value) && bench.sim.now() < written + kSettleTime) {
      up_early |= (bench.ports_up() >> port & 1) != 0;
      released_early |= port_reset.read() == 0;
      bench.sim.advance(500 * kNs);
    }
    context.check(cells.port_at(port, value),
                  "net1 cells not at 2 taps " + std::to_string((bench.sim.now() - written) / kNs) +
                      " ns after the write");
    context.check(!up_early && !released_early,
                  "net1 up or its receive reset released while its delay moved");
    if (!bench.wait_ports(0xFF, 400 * kUs)) bench.sim.fail("net1 not up after its delay moved");
    check_registers(bench, context, expected, "net1 stepped down");
    cells.check(context, expected, "net1 stepped down");
  }

  // soft reset keeps the counts
  {
    EventList soft;
    soft.write(reg::kControl, 1);
    run.run(soft.events);
    merge(context, run, "soft reset");
    if (!bench.wait_ports(0xFF, 400 * kUs)) bench.sim.fail("ports not up after the soft reset");
    check_registers(bench, context, expected, "after a soft reset");
    cells.check(context, expected, "after a soft reset");
  }

  EventList traffic;
  world.install(traffic);
  for (int round = 0; round < 2; round++) port_traffic(traffic, world, round);
  run.run(traffic.events);
  merge(context, run, "traffic after the writes");
  check_registers(bench, context, expected, "after the traffic");

  // global reset returns every count to 0
  bench.power_up();
  expected.fill(0);
  check_registers(bench, context, expected, "after a global reset");
  cells.check(context, expected, "after a global reset");
}

// ============================================================================
// Write while not flushed
// ============================================================================
// With net2 flushed and traffic on the other ports, every RX_DELAYp is
// written. Only net2 may take its count, and no other register or cell may
// change. A later flush of net0 does not bring back its ignored write, and
// the traffic must match the model throughout.
TB_TEST(rx_delay_not_flushed) {
  bench.power_up();
  World world;
  ScenarioRun run(bench);
  {
    EventList setup;
    world.install(setup);
    run.run(setup.events);
    merge(context, run, "setup");
  }
  DelayCells cells(bench.sim);
  std::array<uint32_t, kPorts> expected;
  expected.fill(0);

  flush_port(bench, run, 2, true);
  EventList traffic;
  for (int n = 0; n < 3; n++) {
    for (size_t i = 0; i < world.endpoints.size(); i++)
      if (i % 4 != 2) traffic.net(int(i % 4), world.frame(int(i), 150 + 60 * n, -1, uint8_t(n)));
    for (int port = 0; port < 4; port++)
      if (port != 2) traffic.host(port, return_frame(port, 120 + 40 * n, uint8_t(n)));
  }
  for (const auto& event : traffic.events) run.apply(event);
  bench.sim.advance(2 * kUs);

  for (int port = 0; port < kPorts; port++)
    bench.write(uint16_t(kRxDelay0 + port), uint32_t(40 + port));
  expected[2] = 42;
  bench.sim.run_until([&] { return cells.port_at(2, 42); }, kSettleTime);
  check_registers(bench, context, expected, "writes with net2 flushed");
  cells.check(context, expected, "writes with net2 flushed");
  context.check(bench.ports_up() == 0xFB, "a port other than net2 went down on a write");
  run.sync();
  merge(context, run, "traffic across the writes");

  flush_port(bench, run, 2, false);
  flush_port(bench, run, 0, true);
  bench.sim.advance(kSettleTime);
  check_registers(bench, context, expected, "net0 flushed after its ignored write");
  cells.check(context, expected, "net0 flushed after its ignored write");
  flush_port(bench, run, 0, false);

  EventList after;
  port_traffic(after, world, 1);
  run.run(after.events);
  merge(context, run, "traffic after");
}
