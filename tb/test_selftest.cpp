// ----------------------------------------------------------------------------
// test_selftest.cpp : pin drivers and monitors against loopback stand-ins
// ----------------------------------------------------------------------------
// These run only in the selftest build, whose stand-in ports loop RXD to TXD
// and whose stand-in QSPI slave is a plain register file.
#include <cstdio>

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

  // the sample-point check catches data that changes 8 ns after launch
  bench.write(0xFFF0, 1);
  bool caught = false;
  try {
    bench.read(0x1230, 2);
  } catch (const TestFailure&) {
    caught = true;
  }
  context.check(caught, "late-data check did not fire with a zero budget");
}
