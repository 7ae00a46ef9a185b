# Full-Size Run 1.6-C on 59bd04e

Commit 59bd04e has the RTL and flow of 50f09d1, on which run 1.6-B had not
ended. `make full` started from a fresh clone with an empty build folder
and an empty HOME at 12:52 UTC, on a machine that ran nothing else for its
first 50 minutes; from 13:41 UTC the trials of the run record *Routing Time
of the Release 1.6 Netlist* ran beside it, one to five nextpnr runs at a
time.

Synthesis gave the netlist of run 1.6-B to the byte (MD5
4e468d3b638ac4368d09606cce9ad5cb): 53,518 LUT (48,838 LUT4 and 2,340
CCU2C), 48,128 FF and 186 EBR, 58,156 logic cells, 69.53% of their sites.
The placements equal those of run 1.6-B, and the router took the same
iterations: at equal iteration counts this run was 7% to 20% slower than
run 1.6-B in its first 3,000 s of routing and as fast or faster after
7,000 s. nextpnr started at 13:00:50 UTC, so the flow's five-hour limit
fell at 18:00:50 UTC.

## Results

`make full` ended at 18:01 UTC with exit 2 and every post-route step run.
Its timing report closed with "committed seed 3 MISSES timing; other seeds
meeting timing: none" and "FAIL: seeds without a finished run: 1, 3, 4".
The crossing report, the placement picture and the bitstream were not made,
because the committed seed has no routed netlist. The kept-copy check
passed with 1,045 kept nets and no bit shared.

| Figure | Seed 3 (committed) | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| placed wirelength | 660,056 | 645,434 | 612,232 | 618,906 |
| placer estimate, core_clk / tx_clk MHz | 75.99 / 55.83 | 77.70 / 72.13 | 72.10 / 75.20 | 76.10 / 72.88 |
| state | stopped by the time limit (exit 124) | stopped (exit 124) | routed (exit 1) | stopped (exit 124) |
| arcs left at the stop, of about 271,300 | 42,261 after 17,050 s of routing | 32,067 after 17,072 s | 0 after 14,046 s | 27,682 after 16,970 s |
| core_clk, MHz (target 100) | | | **104.42** | |
| tx_clk, MHz (target 125) | | | 108.66 | |
| lowest receive clock, MHz (target 125) | | | host_rxc[0] 122.68 | |
| qspi_sck, MHz (target 55.6) | | | 104.62 | |
| hold | | | worst slack 37 ps, met; QSPI budget closes | |

The picture `full-size-1.6-c-placement.png` shows seed 3's placement,
drawn by `scripts/placement_png.py` from a placement-only run of the same
netlist, seed and hook (same placer estimates to the digit).

## Seed 2

Seed 2 routed after 14,046 s of routing, 15,030 s in all, and misses two
clocks. Both misses end on a port flip-flop that legalisation left far from
its port, though the hook held the port FIFOs' EBR.

    seed 2  tx_clk: port 2 transmit FIFO peer_write_running (26,78)
            -> MAC LUTs (4,63) -> reset of next_end (79,40)
                                                        9.20 ns, 7.76 routing
    seed 2  host_rxc[0]: port 4 rx_start_rst (68,89) -> frame start
            check LUTs (117,42), (115,43) -> frame_begun_rx (115,43)
                                                        8.15 ns, 6.65 routing
    seed 2  core_clk: parser 3 target_out_flag (45,11) -> LUTs (22,61)
            -> its own reset (45,11)                    9.58 ns, 8.34 routing

`rx_start_rst` is the receive drain's reset of the frame start check,
added in release 1.6 (review row H18); the seeds placed without the hook
in the trials end receive clocks on the same register. `next_end` and the
`current_data` register of the trials' misses are transmit MAC registers
reset through their LSR input by logic. Each of these flip-flops has an
LSR net of its own, and a logic tile of the device takes two LSR nets, so
legalisation must find a tile with a free LSR for it. On seed 2's routed
netlist, 12 of the 96 port flip-flops whose LSR net drives one or two
flip-flops lie more than 40 tiles (X plus Y) from the median position of
their port's cells, against 30 of the 4,728 port flip-flops without an LSR
net. The count suggests the cause but does not show it, and no trial has
changed the resets to test it.

## Next step

The release rule is not met: the committed seed 3 was stopped by the time
limit. With the flow's hook, three of four seeds did not route in five
hours, and seed 2, which did, missed tx_clk and a receive clock on stray
port flip-flops. Without the hook, or with a looser one, the router took
20 to 115 minutes on the seeds that finished, but port clocks missed on
the same kind of flip-flop (run record *Routing Time of the Release 1.6
Netlist*). The next change should keep those flip-flops by their ports
rather than reduce the routing time alone: resets that synthesis puts on a
port register's LSR input, and the frame start check's reset register, are
where to start, followed by a run on four seeds.
