# Full-Size Run 1.4-B on 0533a7e

Commit 0533a7e adds two fixes to the RTL of run 1.4-A, each from its worst
paths: the parsers' target flag and main response decode read a kept local
copy of the lookup's response valid (design review, row H10), and the
counter scan's port copies of its advance load from one register (row H9).
`make full` started from a fresh clone with an empty build folder and an
empty HOME at 03:15 UTC, beside the hook trial of run 1.4-A. Synthesis
gave 51,692 LUT, 47,399 FF and 186 EBR (MD5
12a3779e1d084fee086e9a25b2b420ee), and the placer counted 57,298 logic
cells (68%) and 47,387 flip-flops.

## Results

Seed 1 meets every clock, with core_clk at 104.66 MHz and tx_clk at
152.51 MHz. The committed seed 3 meets core_clk at 101.57 MHz, against
98.58 MHz in run 1.4-A, but misses tx_clk and two receive clocks. Seed 4
still had 37,227 arcs to route when the session ended, so `make full` did
not finish and its crossing report, hold check, I/O figures and bitstream
were not made.

| Figure | Seed 3 (committed) | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| placed wirelength | 582,190 | 595,298 | 589,283 | not read |
| placer estimate, core_clk MHz | 72.79 | 69.56 | 64.80 | 57.94 |
| run time, s | 2,523 | 3,562 | 2,468 | stopped after 3,040 s of routing |
| core_clk, MHz (target 100) | **101.57** | **104.66** | 94.07 | not routed |
| tx_clk, MHz (target 125) | 104.28 | **152.51** | 115.39 | not routed |
| lowest receive clock, MHz (target 125) | net_rxc[0] 86.67, net_rxc[1] 123.56 | **net_rxc[3] 178.03** | host_rxc[2] 123.69 | not routed |
| qspi_sck, MHz (target 55.6) | 98.85 | 104.71 | 107.55 | not routed |

Neither the target flag's clear nor the counter scan's advance is on a
routed seed's worst path. Seed 1's worst core_clk path is the global core
reset's net across the die (9.20 ns, 8.74 routing), register to register.

## Worst paths

    seed 2  parser 0 target_wait (93,59) -> request LUTs (47,21)
            -> target_wait LSR (93,59)                 10.63 ns, 9.40 routing
    seed 3  tx_clk: port 0 transmit FIFO landed (13,6)
            -> queue register CE (77,69)               9.59 ns, 8.51 routing
    seed 3  net_rxc[0]: port 0 receive MAC in_dv (103,43) -> (8,42)
            -> truncated CE (79,3)                     11.54 ns, 10.66 routing
    seed 3  net_rxc[1]: port 1 rx_pipe[0] (5,3) -> rx_pipe (92,68)
                                                        8.09 ns, 7.63 routing

Seed 2 ends on the parser flag that waits for the target probe's grant.
Its clear reads the lookup's registered grant, so its LUT was placed by the
lookup, the shape that row H10 fixed for the flag that follows it. Every
port clock path ends on a single flip-flop of a port that legalisation
left 60 to 100 columns from the rest of its port: the transmit FIFO's
queue register, the receive MAC's truncation flag and a receive pipeline
register.

## Fix

The grant cannot be copied from its next value, which the arbiter chooses
from the parsers' own request flags, so `target_wait` needs its clear
decided from parser registers alone, for instance from the request flag
that the grant clears. The stray port flip-flops need their placement
held near their ports, which the full floorplan regions did not give
without stalling the placer (known issue 3); a region for the MAC and FIFO
logic of each port alone has not been tried. The port FIFO EBR hook
(`flow/port_ebr.py`) does hold them: on the netlist of run 1.4-A it
routed seed 3 in 7,886 s with every clock met, core_clk 104.96 MHz,
tx_clk 148.72 MHz and every receive clock at 171.50 MHz or more, where the
same seed without the hook reached 98.58 and 110.51 MHz (run record
*Full-Size Run 1.4-A on 3fb4723*). The next run therefore places the RTL
with the hook on.

The picture shows the placement of seed 3, in the colours of the release
run record.

![Placement of seed 3](full-size-1.4-b-placement.png)
