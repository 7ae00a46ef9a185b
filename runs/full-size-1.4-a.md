# Full-Size Run 1.4-A on 3fb4723

Commit 3fb4723 holds the release 1.4 hardening (run record *Release 1.4
Hardening on 3fb4723*): the registered scrub clear, the return path's
registered write, the queue writer's row loads and the copies that
synthesis merged removed. `make full` started from a fresh clone with an
empty build folder and an empty HOME at 00:48 UTC, beside the units alone,
the CI run and the release checks of the same RTL. Synthesis gave 51,654
LUT, 47,370 FF and 186 EBR (MD5 c0f5aa16d5323477bc624900d6350257), and the
placer counted 57,272 logic cells (68%) and 47,358 flip-flops.

## Results

No seed meets every clock. `make full` ended at 02:59 UTC with exit 2 and
"committed seed 3 MISSES timing; other seeds meeting timing: none". Seeds
3, 4 and 2 come within 2.3% of the core_clk target, and every seed misses
tx_clk. nextpnr exits 1 on a missed clock, so no bitstream was packed.

| Figure | Seed 3 (committed) | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| placed wirelength | 654,949 | 619,936 | 606,663 | 570,380 |
| placer estimate, core_clk MHz | 64.21 | 63.63 | 71.32 | 69.29 |
| run time, s | 7,579 | 4,108 | 2,903 | 2,516 |
| core_clk, MHz (target 100) | 98.58 | 95.55 | 97.71 | 98.42 |
| tx_clk, MHz (target 125) | 110.51 | 124.94 | 91.97 | 91.89 |
| lowest receive clock, MHz (target 125) | net_rxc[3] 125.64 | net_rxc[0] 121.89 | net_rxc[2] 119.20 | net_rxc[0] 136.59 |
| qspi_sck, MHz (target 55.6) | 93.20 | 93.83 | 94.07 | 94.25 |

The scrub flag, the return path's near stage and the host queue writer,
whose paths ended seeds of release 1.3, are on no seed's worst path.

## Worst paths

    seed 3  parser 0 target_out (89,64) -> clear LUTs (20,48)
            -> target_out LSR (89,64)                  10.14 ns, 8.91 routing
    seed 1  parser 1 target_out (96,59) -> clear LUTs (26,43)
            -> target_out LSR (96,59)                  10.47 ns, 9.23 routing
    seed 2  parser 2 input word (19,36) -> top_lane (89,36)
            -> ... -> plain_go                         10.23 ns, 8.32 routing
    seed 4  stats_write -> read_now -> report_busy -> hold_take (95,27)
            -> advance copy of port 2 (43,87)          10.16 ns, 8.66 routing
    seed 2  tx_clk: port 0 transmit FIFO landed (6,6)
            -> queue register CE (90,83)               10.87 ns, 9.79 routing
    seed 4  tx_clk: port 1 transmit MAC (23,7) -> (86,35)
            -> current_data LSR (117,8)                10.88 ns
    seed 1  net_rxc[0]: port 0 receive MAC reset (92,64) -> (21,19)
                                                        8.20 ns, 6.97 routing

On the committed seed the crossing report passed (1,850 paths within
their bounds), the hold check passed with 161 ps, the QSPI budget closed
and the kept-copy check passed with 1,000 kept nets and no bit shared.

The core_clk paths are of three kinds. On seeds 3 and 1 the clear of a parser's
target flag mixes the parser's own flag with the lookup's response valid
and grant, so its LUT is placed by the lookup and the flag's loop crosses
the die twice, as the probe-in-flight flag did before its copy (design
review, row R36). On seed 2 the parser's input word reaches its field
decode 70 columns away (row R33). On seed 4 the scan's advance reaches a
port's copy through four LUT levels of central logic in front of a 4.97 ns
net, the path that was the committed seed's worst in run 1.3-P. The
transmit and receive paths end on single port cells that legalisation left
60 to 110 columns from their port (known issues 1 and 3).

## Fix

Commit 0533a7e takes the target flag's clear and the main response decode
from a kept copy of the lookup's response valid in each parser, loaded
from the next value that the lookup exports (design review, row H10).
Commit 2190e08 registers the scan's advance decision once and loads the
ring and the port copies from that register alone (row H9). Both were
measured alone and in simulation, not on the full device. The parser's
input spread (row R33) and the stray port cells have no fix yet.

## EBR hook trial

The same netlist was placed on seeds 3 and 2 with the pre-place hook that
holds the port FIFO EBR beside their banks (`--pre-place
flow/port_ebr.py`), from 02:11 UTC beside the run. The placer's estimates
rose to 103.19 MHz tx_clk on both and 78.19 and 69.68 MHz core_clk, against
89.59 and 68.28 MHz tx_clk without the hook. The router was slower again:
after 3,300 s of routing the two had 51,719 and 88,683 arcs left, where
seed 3 without the hook had 39,357 at the same time and seed 2 had
finished after 2,903 s in all. Seed 3 with the hook routed after 7,886 s,
against 7,579 s without it, and met every clock: core_clk 104.96 MHz,
tx_clk 148.72 MHz, every receive clock 171.50 MHz or more and qspi_sck
106.91 MHz. Seed 2 with the hook still had 43,028 arcs left after 7,500 s
of routing when the session ended. No crossing report or hold check was
run on the hook's placement.

The picture shows the placement of seed 3, in the colours of the
release run record.

![Placement of seed 3](full-size-1.4-a-placement.png)
