# Release-Candidate Run on 803886a

Every release target was run on commit 803886a from a fresh clone with an
empty build folder, side by side on one machine, with the tools of the
earlier records (yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus
Verilog 13). The commit does not close timing, so this is a candidate run:
it shows where every target of the specification and the README stands on
one commit, met or not.

| Target | Command | Result | Time s |
|---|---|---|---|
| CI set | `make test` with an empty HOME | 11 of 11 stages pass (45 testbench tests, 50,755 unit checks, 277 model checks, 3 planted faults, 15 timing-check self-tests) | 582 |
| Long runs | `make -C tb long` | 6 of 6 pass: long_line_rate_min3, long_line_rate_mix4, dense_tables, line_rate_four, line_rate_three, table_churn | 1,766 |
| Netlist checks | `make netlist` | four-state run 44 of 44, smoke test 13 of 13 | 1,103 |
| Line coverage | `make -C tb COVERAGE=1 test coverage` | 93.00% (3,200 of 3,431 points), 45 of 45 tests | 498 |
| Full size | `make full` | seed 4 routed and meets every clock; seeds 1 to 3 still routing when this record was written | 4,905 (seed 4) |

## Figures against the targets

| Target | Required | 803886a | Met |
|---|---|---|---|
| core_clk | 100 MHz | 100.88 MHz on seed 4; seeds 1 to 3 not finished | seed 4 only |
| tx_clk and eight receive clocks | 125 MHz | seed 4: tx_clk 165.4, receive clocks 159.7 to 224.7 MHz | seed 4 |
| qspi_sck | 50 MHz | 102.8 MHz on seed 4 | yes |
| committed seed and one other meet every clock | | committed seed 1 not finished | not shown |
| crossings within their bounds | R19 | 1,551 paths within bounds, Gray skew 0.82 ns, on seed 4 | on seed 4; seed 1 not finished |
| hold slack | ≥ 0 | +161 ps on every clock of seed 4 (derate and skew assumed) | on seed 4; seed 1 not finished |
| kept copies apart after synthesis | R22 | 911 kept nets, none sharing a bit (`scripts/check_kept.py` by hand) | yes |
| LUT, FF, EBR after synthesis | within the device | 48,610 LUT, 40,047 FF, 186 of 208 EBR | yes |
| first-byte latency | ≤ 1,500 ns | 1,205.1 ns VXLAN/IPv4, 1,210.5 ns Geneve/IPv6 | yes |
| line rate, four uplinks, minimum frames | no loss | 0.9328 Mpps in and out, no loss | yes |
| insert rate under traffic | 10,000 a second | 25,000 inserts and deletes a second in table_churn, none lost | yes |
| line coverage | ≥ 90% | 93.0%, unreached lines read (`runs/line-coverage.md`) | yes |
| each reset alone, first access after release | | 7 tests pass | yes |
| four-state run, netlist smoke test | pass | 44 and 13 checks | yes |
| planted faults | all caught | 3 of 3 | yes |

## Full size

![placement by unit](release-candidate-placement.png)

The picture shows seed 4, coloured as in attempt 4. Seed 4 routed in
4,905 s and is the first seed of any run to meet every clock. Its figures,
from nextpnr's log, are given in the following table.

| Clock | Target MHz | Seed 4 MHz |
|---|---|---|
| core_clk | 100 | 100.88 |
| tx_clk | 125 | 165.37 |
| net_rxc[0] to [3] | 125 | 201.53, 178.13, 224.72, 159.74 |
| host_rxc[0] to [3] | 125 | 207.94, 190.29, 206.53, 216.59 |
| qspi_sck | 50 | 102.80 |

    Info: Max frequency for clock '$glbnet$core_clk': 100.88 MHz (PASS at 100.00 MHz)
    Info: Max frequency for clock '$glbnet$tx_clk': 165.37 MHz (PASS at 125.00 MHz)

Its worst core_clk path is a parser's slot count into a capture enable,
9.91 ns with 8.20 ns of routing, and its worst receive path a receive
FIFO's Gray decode, 6.26 ns. Seed 4 used 53,012 of 83,640 logic cells,
40,047 flip-flops and 186 of 208 EBR. The crossing report and the hold
check, which `make full` runs on seed 1, were run by hand with the same
commands on seed 4: every one of 1,551 crossing paths is within its bound,
the worst Gray pointer skew is 0.82 ns, and the worst hold slack is
+161 ps on every clock.

Seeds 1 to 3 were still routing with router1 when this record was written
(22,500, 38,800 and 4,000 arcs left after 69 to 73 minutes of routing), so
the release check of `make full`, which asks the committed seed 1 and one
other seed to meet every clock, has no result, and no bitstream was packed
from seed 1. Attempt 10 (760a7a8, `runs/full-size-07.md`) met every port
clock on all four seeds with core_clk at 90.5 to 97.8 MHz; 803886a adds the
receive MAC's registered inputs, the parser's clock-enable take and the
keep marking of every flip-flop kind.

## Not checked

The committed seed and seeds 2 and 3 of this run. `scripts/check_kept.py`
runs only after the seeds in `make full`; run by hand on this run's netlist
it passes (911 kept nets, no bit shared), where the netlists of attempts 8
to 10 share 6 bits: the keep marking by Q port that 803886a carries keeps
the eight ports' local reset synchronizers apart. The Murphi models were
not rerun; they do not depend on the RTL.
