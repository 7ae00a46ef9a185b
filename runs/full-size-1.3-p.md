# Full-Size Run 1.3-P on 70d3815

Commit 70d3815 registers each host queue's admission beside the queue and
each port's receive FIFO reset beside the FIFO, for the worst paths of
seed 4 of run 1.3-N and seeds 2 and 4 of run 1.3-M, on top of the kept
host-queue registers of 3b23b1e. `make full` started from a fresh clone
with an empty build folder and an empty HOME at 20:14 UTC, beside runs
1.3-N and 1.3-O and the release checks. Synthesis gave 45,325 LUT4, 3,192
CCU2C, 520 distributed RAMs, 47,215 FF and 186 EBR (MD5
3671a8d3d31524a5a327b0e685d04035), and the placer counted 57,323 logic
cells (68%) and 47,203 flip-flops.

## Results

The committed seed 3 and seeds 1 and 4 meet every clock. `make full` ended
at 21:49 UTC with exit 0 and "committed seed 3 meets timing; other seeds
meeting timing: 1, 4".

| Figure | Seed 3 (committed) | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| placed wirelength | 574,438 | 570,547 | 596,861 | 602,488 |
| placer estimate, core_clk MHz | 74.08 | 77.76 | 71.42 | 67.93 |
| run time, s | 4,130 | 4,413 | 5,274 | 4,874 |
| core_clk, MHz (target 100) | **101.80** | **104.74** | 94.18 | **100.91** |
| tx_clk, MHz (target 125) | 150.49 | 151.65 | 154.30 | 145.07 |
| receive clocks, MHz (target 125) | 173.19 to 223.66 | 140.69 to 238.27 | 167.59 to 230.10 | 154.54 to 218.53 |
| qspi_sck, MHz (target 55.6) | 89.41 | 89.62 | 83.67 | 95.04 |

On the committed seed the crossing report passed (1,850 paths, each within
its bound, Gray pointer skew at most 1.59 ns), the hold check passed with
161 ps, the QSPI budget closed, and the kept-copy check passed with 1,000
kept nets and its three pairs of copies apart. The bitstream was packed
from seed 3.

## Worst paths

    seed 3  stats hold_amount (70,37) -> hold_take (70,39)
            -> advance copy of port 1 (24,16)          9.82 ns, 8.32 routing
    seed 2  return path 0 near_word (99,13) -> up_q logic (34,9)
                                                      10.62 ns, 8.29 routing

The committed seed's worst path is the new one by design: the hold's take
crosses the die once, register to register, to a port's copy of the scan
advance. Seed 2 ends on the return path's near stage, whose word is
decoded 65 columns from its register.

## EBR hook trial

The same netlist was placed on seeds 3 and 2 with the pre-place hook that
holds the port FIFO EBR beside their banks (`FLOORPLAN=flow/port_ebr.py`),
from 20:23 UTC beside the run. Both placed, at 598,899 and 579,310
(placer estimates 70.03 and 77.76 MHz), and at 21:50 UTC they were still
routing with 69,267 and 32,676 arcs left and were stopped, against none left on any seed
of the run without the hook. The hook is left off.

The picture shows the placement of seed 3, in the colours of the release
run record.

![Placement of seed 3](full-size-1.3-p-placement.png)
