# Full-Size Run 1.3-M on 3f152ea

Commit f2489ad keeps the report's copy of the capture in distributed RAM,
written with the capture, in place of the parsers' 512-bit report
registers (review row R38), and 3f152ea writes the capture's written mask
as logic. `make full` on 3f152ea started from a fresh clone with an empty
build folder and an empty HOME at 17:27 UTC. The release checks of the same
commit shared the machine during placement.

A run of f2489ad (1.3-L) was stopped after eight minutes, before placement
ended, because its netlist gave each of the 64 bits of the written mask a
clock enable of its own. The parsers then had 954 control sets, 484 of them
single, against 807 and 224 on 8314023, and 3f152ea brought them to 698 and
228.

## Netlist

Synthesis gave 45,272 LUT4, 3,198 CCU2C, 520 distributed RAMs, 47,162 FF
and 186 EBR (MD5 58b6f9dbbc876021e9e6ac8b4abc33f3). The placer counted
57,290 logic cells, 68.50% of their sites, against 57,158 on 8314023, and
47,150 flip-flops, 56%, against 49,578.

| Figure | 8314023 | 3f152ea |
|---|---|---|
| LUT4 | 45,928 | 45,272 |
| distributed RAMs | 392 | 520 |
| flip-flops | 49,590 | 47,162 |
| parser flip-flops, each | about 2,710 | about 2,100 |
| parser control sets, single | 807, 224 | 698, 228 |

## Results

Every seed had left strict legalisation at the reading of 17:49 UTC, and
every seed routed, in 43 minutes to 2.5 hours, against none in four hours
on 8314023 (run 1.3-K). No seed met core_clk.

| Figure | Seed 3 (committed) | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| placed wirelength | 557,426 | 623,461 | 614,825 | 624,627 |
| placer estimate, core_clk MHz | 64.80 | 60.62 | 64.66 | 43.83 |
| run time, s | 2,570 | 3,623 | 8,918 | 7,115 |
| core_clk, MHz (target 100) | **95.12** | **88.88** | **94.38** | **66.16** |
| tx_clk, MHz (target 125) | 125.20 | **94.30** | **90.34** | 137.27 |
| receive clocks, MHz (target 125) | 152.42 to 222.22 | 125.80 to 211.15 | 149.99 to 223.02 | **113.75** to 211.95 |
| qspi_sck, MHz (target 55.6) | 97.92 | 103.80 | 98.72 | 97.20 |

On the committed seed the crossing report passed (1,850 paths, each within
its bound), the hold check passed with 161 ps, the QSPI budget closed, and
the kept-copy check passed with 976 kept nets. `make full` ended at 20:04
UTC with "committed seed 3 MISSES timing; other seeds meeting timing:
none".

## Worst paths

    seed 3  stats spare_amount (93,27) -> spare_valid (70,42)
            -> pending[1] (9,85) LSR                  10.51 ns, 9.07 routing
    seed 1  parser 0 eval_tunnel_q (109,59) -> state (27,26)
                                                      11.25 ns, 9.54 routing
    seed 1  tx_clk: port 2 tx_mac (3,72) -> current_data LSR (57,3)
                                                      10.60 ns, 8.96 routing
    seed 2  host queues grant (95,41) -> queue_admit[1] (74,21)
            -> descriptor RAM (9,3)                   10.60 ns, 8.98 routing
    seed 2  tx_clk: port 2 tx_mac (4,90) -> current_data LSR (32,24)
                                                      11.07 ns, 9.42 routing
    seed 4  port 2 core_rst_local (85,8) -> port logic (8,76)
            -> receive FIFO reset (61,8)              15.12 ns, 13.88 routing

On seed 3 the scan's advance was decoded from the four bits of the spare
register in the middle of the die and went on one net of 5.42 ns to the
pending counters of port 1. On seed 1 single flip-flops lay far from every
cell they connect to. Parser 0's `eval_tunnel_q` sat 85 columns from the
parser, and eight bits of port 2's `current_data` 54 columns from its
transmit MAC. Both are strays of the legaliser rather than flags pulled
between loads. On seeds 2 and 4 a port's FIFO EBR lay far from its pins
(port 2's at (32,24) and (61,8)), and the transmit MAC's word register, the
receive FIFO's reset and its synchronizers followed them, which also set
net_rxc[2] of seed 4 at 113.75 MHz. Seed 2's core path is the host queues'
grant, decided in the middle of the die and taken by a queue's descriptor
RAM by its port.

## Fix

Commit 81b2c19 makes the spare count as full from the first cycle that the
hold is not taken, so the scan's advance is a register of the hold's take,
and gives each port's lines a kept copy of it, registered from the same
next value. A simulation check compares every copy with the advance and
was seen to fail on a planted fault. Its full-size run is 1.3-N. Commit
70d3815 registers each queue's admission beside it and each port's
receive FIFO reset (run 1.3-P). The strays of seed 1 have no fix in the
RTL, and the port FIFO EBR were tried again with the hook that holds them
beside their banks (run 1.3-P, seeds 3 and 2).

The picture shows the placement of seed 3, in the colours of the release
run record.

![Placement of seed 3](full-size-1.3-m-placement.png)
