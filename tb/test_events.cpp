// ----------------------------------------------------------------------------
// test_events.cpp : port event counters under a faulty PHY
// ----------------------------------------------------------------------------
#include <cstdio>

#include "frames.h"
#include "tests.h"

namespace {

// Counter that one RX_DV burst advances, by the receive rules of the
// Interface, section 3.1. A burst is every byte with RX_DV set, preamble
// and SFD included.
int receive_counter(const Bytes& burst, int rx_er_byte) {
  int sfd = -1;
  for (size_t i = 0; i < burst.size() && i < 8; i++)
    if (burst[i] == 0xD5) {
      sfd = int(i);
      break;
    }
  if (sfd < 0) return vtep::kRxRunt;
  if (rx_er_byte >= 0 && rx_er_byte < int(burst.size())) return vtep::kRxEr;
  Bytes frame(burst.begin() + sfd + 1, burst.end());
  if (frame.size() < 64) return vtep::kRxRunt;
  if (frame.size() > 2000) return vtep::kRxOversize;
  if (!vtep::fcs_good(frame)) return vtep::kRxFcs;
  return vtep::kRxGood;
}

struct Burst {
  Bytes bytes;
  int   rx_er_byte = -1;
};

Burst preamble_only(int length) {
  return Burst{Bytes(size_t(length), 0x55)};
}

Burst short_frame(std::mt19937_64& random, int preamble, int length) {
  Burst burst{Bytes(size_t(preamble), 0x55)};
  burst.bytes.push_back(0xD5);
  for (int i = 0; i < length; i++) burst.bytes.push_back(uint8_t(random()));
  return burst;
}

Burst whole_frame(std::mt19937_64& random, int length, bool bad_fcs) {
  Bytes frame;
  for (int i = 0; i < length; i++) frame.push_back(uint8_t(random()));
  frame = with_fcs(frame);
  if (bad_fcs) frame.back() ^= 0x01;
  Burst burst{Bytes(7, 0x55)};
  burst.bytes.push_back(0xD5);
  burst.bytes.insert(burst.bytes.end(), frame.begin(), frame.end());
  return burst;
}

}  // namespace

// A faulty PHY on net1 and host1 toggles RX_DV every few cycles: preamble
// bursts without an SFD, frames of a few bytes, RX_ER inside and before the
// SFD, with whole good and bad frames in between and gaps of one to three
// idle bytes. The storms are kept short enough for the parser and the
// return path to drain the receive FIFO, so no frame overflows. Every burst
// is one event, and each port's receive counters must advance by exactly
// the events sent. Known to fail while each event kind crosses to the core
// clock by a single toggle, because a short frame followed at once by a
// one-byte burst gives two runts one receive cycle apart.
TB_TEST(rx_dv_storm_counters) {
  bench.power_up();
  const int ports[] = {1, 5};
  static const char* names[6] = {"RX_GOOD", "RX_FCS", "RX_RUNT", "RX_OVERSIZE", "RX_ER",
                                 "RX_OVERFLOW"};
  for (int port : ports) {
    Words before = bench.read(uint16_t(reg::kPortCounter + 16 * port), 6);
    uint32_t expected[6] = {};
    int bursts = 0;
    for (int storm = 0; storm < 6; storm++) {
      for (int n = 0; n < 40; n++) {
        Burst burst;
        int pick = int(bench.random() % 100);
        if (pick < 35) {
          // a short frame and at once a one-byte burst
          burst = short_frame(bench.random, int(bench.random() % 8), 1 + int(bench.random() % 12));
          RxFrame frame;
          frame.raw = true;
          frame.bytes = burst.bytes;
          frame.gap = 1 + int(bench.random() % 3);
          bench.sources[size_t(port)]->send(frame);
          expected[receive_counter(burst.bytes, -1)]++;
          bursts++;
          burst = preamble_only(1);
        } else if (pick < 50) {
          burst = preamble_only(1 + int(bench.random() % 12));
        } else if (pick < 65) {
          burst = short_frame(bench.random, int(bench.random() % 8), int(bench.random() % 40));
        } else if (pick < 75) {
          int preamble = int(bench.random() % 8);
          burst = short_frame(bench.random, preamble, 1 + int(bench.random() % 30));
          burst.rx_er_byte = preamble + 1 + int(bench.random() % (burst.bytes.size() - preamble - 1));
        } else if (pick < 82) {
          int preamble = 1 + int(bench.random() % 7);
          burst = short_frame(bench.random, preamble, 1 + int(bench.random() % 30));
          burst.rx_er_byte = int(bench.random() % preamble);
        } else if (pick < 92) {
          burst = whole_frame(bench.random, 60 + int(bench.random() % 40), false);
        } else {
          burst = whole_frame(bench.random, 60 + int(bench.random() % 40), true);
        }
        RxFrame frame;
        frame.raw = true;
        frame.bytes = burst.bytes;
        frame.rx_er_byte = burst.rx_er_byte;
        frame.gap = n == 0 ? 12 : 1 + int(bench.random() % 3);
        bench.sources[size_t(port)]->send(frame);
        expected[receive_counter(burst.bytes, burst.rx_er_byte)]++;
        bursts++;
      }
      if (!bench.wait_sources_idle(200 * kUs)) bench.sim.fail("source stuck");
      bench.sim.advance(20 * kUs);
    }
    bench.wait_quiet(3 * kUs, 200 * kUs);
    bench.sim.advance(5 * kUs);

    Words after = bench.read(uint16_t(reg::kPortCounter + 16 * port), 6);
    std::string counts;
    for (int k = 0; k < 6; k++) {
      uint32_t got = after[size_t(k)] - before[size_t(k)];
      context.check(got == expected[k], port_name(port) + " " + names[k] + " counted " +
                                            std::to_string(got) + " of " +
                                            std::to_string(expected[k]) + " events");
      counts += std::string(k ? ", " : "") + names[k] + " " + std::to_string(got) + "/" +
                std::to_string(expected[k]);
    }
    context.note(port_name(port) + ": " + std::to_string(bursts) + " bursts, " + counts);
    context.check(bench.ports_up() == 0xFF, "a port went down during the storm");
  }
}
