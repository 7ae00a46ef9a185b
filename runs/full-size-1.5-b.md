# Full-Size Run 1.5-B on c71e385

Commit c71e385 has the RTL and synthesis of 55d6a04 (run 1.5-A) and stops
a seed after five hours rather than four. `make full` started from a fresh
clone with an empty build folder and an empty HOME at 00:16 UTC; nextpnr
started at 00:19 UTC. Runs 1.5-C and 1.5-D and the release tests shared
the machine, and from 01:05 UTC twelve nextpnr runs ran on its 15 cores.

Synthesis gave 52,917 LUT (46,329 LUT4 and 3,294 CCU2C), 520 distributed
RAMs, 47,800 FF and 186 EBR (MD5 15c6e289de49a817529435b664a968aa), and
the placer counted 58,635 logic cells, 70.10% of their sites, with no
spacers among them. The hook held the 32 port FIFO EBR on every seed.

## Results

| Figure | Seed 3 (committed) | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| state | stopped (exit 124) | stopped (exit 124) | routed, tx_clk missed | stopped (exit 124) |
| placed wirelength | 636,008 | 623,954 | 618,327 | 636,061 |
| placer estimate, core_clk MHz | 80.29 | 76.35 | 74.02 | 71.69 |
| run time, s | 18,001 | 18,001 | 9,648 | 18,001 |
| arcs left at the last reading | 2,635 after 17,114 s of routing | 25,662 after 17,143 s of routing |  | 39,065 after 16,958 s of routing |
| core_clk, MHz (target 100) |  |  | **105.95** |  |
| tx_clk, MHz (target 125) |  |  | 124.15 (missed) |  |
| lowest receive clock, MHz (target 125) |  |  | **net_rxc[0] 161.63** |  |
| qspi_sck, MHz (target 55.6) |  |  | 99.52 |  |
| worst hold slack, ps |  |  | 161 |  |

Seed 2 routed in 9,648 s and missed tx_clk by 0.06 ns; its hold check
passed with a worst slack of 161 ps and its I/O figures closed the QSPI
budget, both run by hand with the flow's scripts. The flow's five-hour
limit stopped seeds 3, 1 and 4 at 05:19 UTC (exit 124), seed 3 with 2,635
arcs left. `make full` then failed in `scripts/run_record.py`, which
found no report for the committed seed, so it ran neither the crossing
report nor the hold checks. At the same routing time the seeds of run
1.5-D on the netlist of caa5991 had routed or had fewer arcs left (run
record *Full-Size Run 1.5-D on caa5991*).

## Worst paths of the routed seed

    seed 2  tx_clk: port 0 transmit FIFO peer_write_running (30,6) -> LUT
            (6,36) -> LUTs (13,33), (3,37), (2,37) -> head_ready
                                                        8.06 ns, 6.55 routing
    seed 2  core_clk: counter block port_amount[1] (120,71) -> LUT (61,86)
            -> new_amount (61,24) -> hold_amount (59,25)
                                                        9.44 ns, 8.35 routing

The transmit FIFO's `peer_write_running` flag, written in the transmit
clock domain by the FIFO's write side, was placed 24 columns and 30 rows
from the transmit MAC that reads it, and its one net took 3.17 ns of the
8.00 ns period. The same flag starts the worst tx_clk path of seeds 5 and
6 of run 1.5-C, which met. No change was made for it in this release.

There is no placement picture, because the committed seed did not route.
