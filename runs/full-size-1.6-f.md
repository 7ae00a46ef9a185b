# Full-Size Run 1.6-F on e1ea64a

Commit e1ea64a holds the mends of release 1.6 and a registered one-word
stage between each transmit FIFO and its MAC and between each host queue
and its host port (review row H21). `make full` started from a fresh clone
with an empty build folder and an empty HOME at 02:13 UTC, and nextpnr
started at 02:23 UTC. Beside it ran the testbench, unit, out-of-context,
netlist and coverage runs of e1ea64a until about 03:00 UTC, CI from 03:03
to 03:26 UTC and one placement-only run of seed 3 from 04:13 to 04:31 UTC.
A first start on a757fad, whose stages had a skid word, was stopped during
placement at about 02:00 UTC because its 58,753 logic cells took 70.24% of their
sites.

Synthesis gave 53,524 LUT (48,846 LUT4 and 2,339 CCU2C), 48,596 FF and 186
EBR, 58,162 logic cells, 69.54% of their sites (netlist MD5
ae104f47fc6b0bf996f0bc8d19accdfe).

## Results

`make full` ended at 07:25 UTC with exit 2. Seeds 4, 2 and 3 routed, in
11,699, 13,553 and 15,782 s of routing. Seed 1 was stopped by the flow's
five-hour limit with 4,222 arcs left after 16,713 s of routing (exit 124).
The timing report closed with "committed seed 3 MISSES timing; other seeds
meeting timing: none" and "FAIL: seeds without a finished run: 1". The
crossing report of seed 3 passed (1,906 crossing paths, each within its
bound), hold passed on the three routed seeds, the QSPI budget closed on
them, and the kept-copy check passed (1,045 kept nets, no bit shared). No
bitstream was packed, because nextpnr ends with exit 1 when a clock
misses.

| Figure | Seed 3 (committed) | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| wirelength after placement | 635,046 | 605,521 | 631,601 | 620,371 |
| placer estimate, core_clk / tx_clk MHz | 63.67 / 60.38 | 73.61 / 76.02 | 48.01 / 82.72 | 77.66 / 65.13 |
| state | routed (exit 1) | stopped by the time limit (exit 124) | routed (exit 1) | routed (exit 1) |
| routing | 15,782 s, 16,942 s in all | 4,222 arcs left after 16,713 s | 13,553 s, 15,576 s in all | 11,699 s, 13,509 s in all |
| core_clk, MHz (target 100) | 91.69 | | 72.11 | **106.62** |
| tx_clk, MHz (target 125) | 88.39 | | **126.28** | 95.64 |
| lowest receive clock, MHz (target 125) | host_rxc[0] 116.52, net_rxc[0] 123.52 | | **net_rxc[0] 141.14** | net_rxc[0] 102.90 |
| qspi_sck, MHz (target 55.6) | 101.13 | | 97.43 | 106.81 |
| hold | worst slack 120 ps, met; QSPI budget closes | | worst slack 161 ps, met; QSPI budget closes | worst slack 161 ps, met; QSPI budget closes |

Against run 1.6-E, seed 3 had fewer arcs left at the same routing time
throughout (21,930 at 13,952 s, where run 1.6-E had 38,943 at 13,533 s)
and seed 2 as well,
while seeds 1 and 4 had more (seed 4 at 9,331 s: 29,587 against 4,824).

## Misses

The stages did what they were for: no missed path runs between a
transmit FIFO and its MAC or between a host queue and its port, and
tx_clk met on seed 2 (126.28 MHz) and core_clk on seed 4 (106.62 MHz).
Every miss that remains runs to or from a register that legalisation left
tens of tiles from the rest of its unit:

    seed 4  tx_clk: port 0 transmit FIFO peer_write_running (6,6)
            -> read-side LUTs (6,39) -> landed logic (31,66)
            -> CE of FIFO queue register (42,4)        10.46 ns, 9.37 routing
    seed 4  net_rxc[0]: port 0 rx_mac_rst (45,84) -> receive MAC event
            logic (7,8) -> event counter (24,19)        9.72 ns, 8.63 routing
    seed 2  core_clk: queue writer 3 seen_last (49,83) -> closing logic
            (100,36) -> reset of seen_last (49,83)     13.87 ns, 11.80 routing
    seed 3  tx_clk: port 0 transmit FIFO peer_write_running (9,6)
            -> read-side LUTs (2,37) -> ... -> FIFO queue enable
                                                        11.31 ns, 10.23 routing
    seed 3  core_clk: parser 1 inner slice out_valid (93,17) -> host
            queue writer logic                          10.91 ns, 8.99 routing
    seed 3  net_rxc[0]: port 0 rx_start_rst (53,6) -> receive logic
            (5,35)                                      8.10 ns, 6.60 routing
    seed 3  host_rxc[0]: port 4 receive MAC in_dv (94,11) -> (120,39)
                                                        8.59 ns, 7.71 routing

The worst tx_clk path of seed 4 now lies inside the FIFO's read side,
whose own registers lie up to 60 tiles apart, and ends on the same queue
register enables as before the stage. The placement-only run of seed 3
left 316 of 7,437 port flip-flops on a receive or transmit clock more than
40 tiles from the median position of their port's cells, against 76 of
7,117 for seed 3 of run 1.6-E. Port 0's transmit FIFO queue registers lie
at about (36 to 42, 72 to 75), beside port 3, while port 0's cells have
their median at (9, 28).

## Not checked

Seed 1 has no timing, hold or I/O figures. No bitstream exists for
e1ea64a. The paths of seed 3 were read from nextpnr's log only up to their
first and last nets. The placement-only run was not routed.

The picture `full-size-1.6-f-placement.png` shows seed 3's placement,
drawn by `scripts/placement_png.py` from the placement-only run of the same
netlist, seed and hook (same wirelength to the unit).
