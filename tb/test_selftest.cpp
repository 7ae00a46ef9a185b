// ----------------------------------------------------------------------------
// test_selftest.cpp : pin drivers and monitors against loopback stand-ins
// ----------------------------------------------------------------------------
// These run only in the selftest build, whose stand-in ports loop RXD to TXD
// and whose stand-in QSPI slave is a plain register file.
#include <algorithm>
#include <cstdio>

#include "fixture.h"
#include "tests.h"

static void stub_bring_up(Bench& bench) {
  bench.set_reset(true);
  bench.sim.advance(500 * kNs);
  bench.set_reset(false);
  bench.write(reg::kStatus, 0x0000FF01);
  if (!bench.wait_ready(50 * kUs)) bench.sim.fail("stand-in STATUS not read back");
}

TB_TEST(selftest_loopback) {
  stub_bring_up(bench);

  std::vector<std::vector<RxFrame>> sent(kPorts);
  for (int port = 0; port < kPorts; port++) {
    for (int n = 0; n < 6; n++) {
      RxFrame frame;
      size_t length = 60 + (bench.random() % 200);
      for (size_t i = 0; i < length; i++) frame.bytes.push_back(uint8_t(bench.random()));
      frame.gap = 12 + int(bench.random() % 5);
      if (n == 3) frame.rx_er_byte = int(length / 2);
      bench.sources[port]->send(frame);
      sent[port].push_back(frame);
    }
  }
  bench.wait_sources_idle(200 * kUs);
  bench.wait_quiet(1 * kUs, 50 * kUs);

  for (int port = 0; port < kPorts; port++) {
    auto& seen = bench.sinks[port]->frames();
    context.check(seen.size() == sent[port].size(),
                  port_name(port) + ": " + std::to_string(seen.size()) + " frames seen");
    for (size_t n = 0; n < seen.size() && n < sent[port].size(); n++) {
      context.check(seen[n].bytes == sent[port][n].bytes,
                    port_name(port) + " frame " + std::to_string(n) + " differs");
      context.check(seen[n].tx_error == (sent[port][n].rx_er_byte >= 0),
                    port_name(port) + " frame " + std::to_string(n) + " error flag");
      int64_t delay = int64_t(seen[n].first_byte_time) -
                      int64_t(bench.sources[port]->sent()[n].first_byte_time);
      context.check(delay > -4000 && delay < 4000,
                    port_name(port) + " loopback delay " + std::to_string(delay) + " ps");
    }
  }
  for (const auto& text : bench.pin_errors()) context.check(false, text);
}

TB_TEST(selftest_qspi) {
  stub_bring_up(bench);
  Words words;
  for (int i = 0; i < 40; i++) words.push_back(uint32_t(bench.random()));
  bench.qspi.write(0x1230, words);
  context.check(bench.read(0x1230, 40) == words, "block read-back differs");
  context.check(bench.read(0x0000) == reg::kIdValue, "ID");

  // a cut word is not written, and cs_n may rise straight after the last edge
  bench.qspi.write_raw(0x2000, {0x11112222}, 5, 0);
  bench.qspi.write_raw(0x2001, {0x33334444}, 0, 2 * kNs);
  context.check(bench.read(0x2000) == 0x11112222, "word before a cut word");
  context.check(bench.read(0x2001) == 0x33334444, "word with early cs_n");

  // the sample-point check catches data that changes 12 ns after launch, inside the sample window
  bench.write(0xFFF0, 1);
  bool caught = false;
  try {
    bench.read(0x1230, 2);
  } catch (const TestFailure&) {
    caught = true;
  }
  context.check(caught, "late-data check did not fire with a zero budget");
}

// The stand-in register file takes the counters that the check reads, and
// the loopback ports give it the frames that a host port sent. One
// consistent set must pass, and each wrong value must fail.
TB_TEST(selftest_reconcile) {
  Reconciliation counters(bench, true);
  stub_bring_up(bench);
  World world;

  // endpoints of tenants 10 and 11, as INSERT commands at the pins
  for (int index : {0, 1}) {
    vtep::EntryWords entry = world.endpoints[size_t(index)].entry();
    Words words(entry.begin(), entry.end());
    words.push_back(uint32_t(vtep::kInsert | vtep::kEndpoint << 4 | (index + 1) << 16));
    bench.qspi.write(reg::kCmdData0, words);
  }
  bench.qspi.write(reg::kPortCounter, Words(16 * kPorts, 0));
  bench.qspi.write(uint16_t(reg::kTenant + 8 * 10), Words(16, 0));

  // two delivered frames to host0, one padded, a bypass to host1, an error
  const int lengths[2] = {100, 40};
  for (int n = 0; n < 2; n++) {
    bench.send(0, world.frame(0, lengths[n], -1, uint8_t(n)));
    Bytes inner = inner_frame(world.workloads[0], lengths[n], uint8_t(n));
    inner.resize(std::max<size_t>(inner.size(), 60), 0);
    bench.send(4, with_fcs(inner));
  }
  Bytes plain = with_fcs(ethernet(0x02AA00000001ULL, 0x02CC00000001ULL, 0x0800,
                                  ipv4(0xC0000201u, 0xC0000202u, 6, Bytes(166, 0x5C))));
  bench.send(1, plain);
  bench.send(5, plain);
  bench.send(6, with_fcs(Bytes(80, 0x66)), 12, 40);
  bench.wait_sources_idle(100 * kUs);
  bench.wait_quiet(1 * kUs, 50 * kUs);

  auto set = [&](uint16_t address, uint32_t value) { bench.write(address, value); };
  auto port = [](int number, int index) {
    return uint16_t(reg::kPortCounter + 16 * number + index);
  };
  auto tenant = [](int number, int word) { return uint16_t(reg::kTenant + 8 * number + word); };
  set(tenant(10, 0), 2);
  set(tenant(10, 2), 140);
  set(tenant(11, 0), 1);
  set(tenant(11, 2), 300);
  set(port(1, vtep::kBypassed), 1);
  set(port(4, vtep::kTxFrames), 2);
  set(port(5, vtep::kTxFrames), 1);
  set(port(6, vtep::kDiscarded), 1);
  set(port(6, vtep::kDiscardedBytes), 300);

  auto failures = [&]() {
    TestContext scratch;
    counters.check(scratch);
    return scratch.failures;
  };
  auto expect_fail = [&](const std::string& what) {
    std::vector<std::string> found = failures();
    context.check(!found.empty(), "reconciliation passed " + what);
    if (!found.empty()) context.note(what + ": " + found.front());
  };

  std::vector<std::string> clean = failures();
  context.check(clean.empty(), "consistent counters failed: " + (clean.empty() ? "" : clean[0]));
  std::vector<std::string> none;
  CounterSums sums = counters.read_sums(none);
  context.check(sums.left_frames[0] == 2 && sums.left_bytes[0] == 140,
                "host0 W is " + std::to_string(sums.left_bytes[0]) + ", expected 140");
  context.check(sums.left_frames[1] == 1 && sums.left_bytes[1] == 1514,
                "host1 W is " + std::to_string(sums.left_bytes[1]) + ", expected 1514");

  // Sums are taken modulo 2^32, so a high word changes nothing.
  set(tenant(10, 3), 7);
  clean = failures();
  context.check(clean.empty(), "high word of passed bytes failed the check");

  set(port(6, vtep::kDiscardedBytes), 299);
  expect_fail("with DISCARDED_BYTES one low");
  set(port(6, vtep::kDiscardedBytes), 300);

  set(port(4, vtep::kTxFrames), 3);
  expect_fail("with TX_FRAMES one high");
  set(port(4, vtep::kTxFrames), 2);

  set(port(7, 14), 1);
  expect_fail("with index 14 set");
  set(port(7, 14), 0);

  bench.send(7, with_fcs(Bytes(80, 0x77)));
  bench.wait_sources_idle(100 * kUs);
  expect_fail("with a frame from nowhere");

  // after a rebase only later counts and frames take part
  set(port(6, vtep::kDiscarded), 5);
  counters.rebase();
  clean = failures();
  context.check(clean.empty(), "counters before the rebase failed the check: " +
                                   (clean.empty() ? "" : clean[0]));
  set(port(6, vtep::kDiscarded), 6);
  expect_fail("with DISCARDED raised after the rebase");
}
