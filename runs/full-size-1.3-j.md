# Full-Size Run 1.3-J on 81c29e7

The synthesized netlist of run 1.3-I (MD5 5dd05d20ed98c38f37007dfa4c793269)
was placed and routed on seeds 3, 1, 2 and 4 with the flags of
`flow/pnr.sh` but without a pre-place hook, to see whether the port FIFO
EBR hook of runs 1.3-G to 1.3-I slowed the router. nextpnr ran beside run
1.3-I from 10:23 UTC under the same four-hour limit.

## Results

| Figure | Seed 3 (committed) | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| placed wirelength | 633,505 | not placed | 618,414 | 756,668 |
| placer estimate, core_clk MHz | 48.89 | | 66.04 | 43.16 |
| run time, s | 8,533 | 14,400 (limit) | 3,992 | 14,400 (limit) |
| core_clk, MHz (target 100) | **67.11** | | **96.49** | 25,838 arcs left |
| tx_clk, MHz (target 125) | 155.55 | | 147.54 | |
| receive clocks, MHz (target 125) | 180.83 to 230.47 | | 158.25 to 236.29 | |
| qspi_sck, MHz (target 55.6) | 102.65 | | 103.89 | |

Seed 1 again spent the four hours in strict legalisation. Seed 2 is the
best routed figure since the late checks (91.76 MHz in run 1.3-E), and
every clock other than core_clk meets on both routed seeds, tx_clk too,
which missed on seed 2 of run 1.3-E before the hook.

## Worst paths

    seed 3  host queue 2 half (24,41) -> take, pop (123,51)
            -> half CE (24,41)                        14.90 ns, 12.98 routing
    seed 2  stats scan_select (110,74) -> port_pick (5,9)
            -> port_amount                            10.36 ns,  9.28 routing

On seed 3 the queue's `half` flag was placed by the prefetch rows that its
word multiplexer selects, 99 columns from the take logic that updates it,
and the loop crosses the die twice. On seed 2 the counter scan's one-hot
select ring lay at the right edge while one port's line pick and pending
counters sat by that port at the upper left, and 8.41 ns of the path is
one net. Both are flags whose loads pull them apart, as in runs 1.3-E and
1.3-F.

## Fix

Commit 8314023 gives the word multiplexer kept copies of `half` and
`prefetch_head`, and the scan lines a kept copy of the ring, loaded from the
ring. Each long net then runs from register to register, and each loop
stays by its logic. Simulation checks compare every copy with its original
and were seen to fail on a planted fault. The same commit places without
the EBR hook. Its full-size run (1.3-K) had not finished when this work was
landed.

The picture shows the placement of seed 3, in the colours of the release
run record.

![Placement of seed 3](full-size-1.3-j-placement.png)
