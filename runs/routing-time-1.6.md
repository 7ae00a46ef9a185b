# Routing Time of the Release 1.6 Netlist

The netlist of commit 50f09d1 (53,518 LUT, 58,156 logic cells, 69.53% of
their sites, MD5 4e468d3b638ac4368d09606cce9ad5cb) did not route within the
flow's five hours on the seeds of runs 1.6-B and 1.6-C. To find what holds
the router, the netlist of run 1.6-C was placed and routed again beside
that run with nextpnr-ecp5 0.11.1 and the options of `flow/pnr.sh`
(`--placer static --router router1`, frozen LPF, seed as given), changing
only the pre-place hook. A trial hook is a copy of `flow/port_ebr.py` with
other regions, kept outside the tree. Placement is deterministic: a
placement-only run of seed 3 with the flow's hook gave the placer estimates
of seed 3 in runs 1.6-B and 1.6-C to the digit (core_clk 75.99 MHz,
tx_clk 55.83 MHz).

## Where the router meets congestion

Router2 was run on that placement of seed 3 with `--router2-heatmap` and
four threads, for its heat maps only; it was stopped in its seventh
iteration. Its overused wires fell from 120,566 to 71,259, 50,980, 40,010,
35,151 and 33,864 in iterations 1 to 6, the shape of the stall of run
1.3-D. The overuse of iteration 6, summed by the unit that owns each net,
is given below.

| Unit | Share of overuse |
|---|---|
| IPv4 binding table | 18.1% |
| host queues | 11.3% |
| lookup, outside the tables and engine | 10.2% |
| counter block and drop log | 9.1% |
| IPv6 binding table | 9.0% |
| parsers 0, 1, 2, 3 | 7.9%, 4.9%, 3.6%, 2.9% |
| endpoint table | 4.8% |
| update engine | 4.7% |
| each port | 0.6% or less |

The nets with the most overused wires are selects of wide multiplexers:
the drop log's row commit and its three row inputs, the tables' place
indices (`b6_place`, `ep_place`, `b4_place`), the lookup's port grant and
the tables' `select_near`. Summed over 8 by 8 tiles, the two hottest areas
are X 40 to 63, Y 16 to 31, which holds 1,892 cells of parser 0, 784 of
parser 1 and 694 of the counter block, and X 64 to 87, Y 80 to 87, which
holds 1,592 cells of the IPv4 binding table and 394 of the IPv6 table
beside the bottom EBR rows. The ports, which the hook holds, are not among
the hot areas.

## Hook trials

Three hooks were tried against the flow's: none (`FLOORPLAN=`), "side",
which holds each port's four FIFO EBR anywhere in its half of the EBR rows
(X 2 to 40 for the network ports, X 86 to 124 for the host ports, rows 22
to 82), and "wide", which keeps the flow's rows and widens the columns to
X 2 to 40 and 86 to 124. Routing time is the router's own total in seconds.

| Hook | Seed | Placed wirelength | Placer estimate core / tx MHz | Routing | core_clk MHz | tx_clk MHz | Lowest receive clock MHz |
|---|---|---|---|---|---|---|---|
| flow's | 3 | 660,056 | 75.99 / 55.83 | 69,153 of 271,286 arcs left after 11,825 s (run 1.6-C) | | | |
| flow's | 1 | 645,434 | 77.70 / 72.13 | 43,217 left after 11,856 s (run 1.6-C) | | | |
| none | 3 | 684,257 | 56.94 / 71.40 | routed in 6,897 s | 80.58 | 110.85 | 131.03 |
| none | 1 | 559,736 | 67.33 / 79.48 | routed in 1,220 s | 92.29 | 104.37 | 111.58 |
| side | 3 | 627,181 | 75.15 / 96.29 | 152,277 left after 3,261 s (flow's hook: 120,517) | | | |
| side | 1 | 591,869 | 80.82 / 85.62 | routed in 3,173 s | **101.49** | 116.21 | **157.48** |

Without the hook, or with it loosened to a half of the die, seed 1 routes
in minutes instead of hours, but every routed trial misses a port clock on
the pattern that the hook was written for (section 6 of the
specification): a port's FIFO EBR lies far from its pins and single port
flip-flops follow it. On seed 1 with the side hook, the transmit MAC of
network port 1 lies at X 2, Y 13 and its `current_data` register at X 31,
Y 84, beside the FIFO's EBR in row 82, so the register's reset net takes
5.33 ns of an 8.62 ns tx_clk path. Without the hook, seed 1 ends tx_clk on
the same register of port 1, 53 columns and 59 rows from the MAC's logic,
and seed 1's receive clock of network port 1 and seed 3's receive clocks of
host ports 2 and 3 end on the frame start check, whose reset register
`rx_start_rst` lies 20 to 57 columns and 45 to 55 rows from the logic that
it resets. Seed 3 routes slowly with every
hook tried, and its placements have 627,181 to 684,257 of wirelength.

## Not checked

The wide hook was started on seeds 3, 1, 2 and 4 at 16:54 UTC. It placed
with 636,036, 605,255, 589,652 and 606,609 of wirelength (placer estimates
69.26, 75.94, 78.94 and 78.48 MHz core_clk, 69.98, 94.36, 93.73 and 63.37
MHz tx_clk). After about 3,100 to 3,400 s of routing they had 100,229,
74,088, 79,498 and 99,230 arcs left (the flow's hook in run 1.6-C, after
about 3,100 s: 120,961, 99,645, 82,864 and 110,844), and no seed had routed when this work
was landed. Seed 3
with the side hook was stopped after 4,747 s of routing with 139,508 arcs
left. Hold was not checked on the trial seeds, and no trial seed met every
clock. The heat map is router2's, and router1, which
the flow uses, may meet its congestion elsewhere.
