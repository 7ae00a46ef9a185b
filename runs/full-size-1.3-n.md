# Full-Size Run 1.3-N on 81b2c19

Commit 81b2c19 registers the counter scan's advance and gives each port's
scan lines a kept copy of it, for the worst path of seed 3 of run 1.3-M
(review row R39). `make full` started from a fresh clone with an empty
build folder and an empty HOME at 18:35 UTC, beside the last two seeds of
run 1.3-M. Synthesis gave 47,171 FF (MD5 427d5508a8403b0194944d61bf2edb04),
and the placer counted 57,263 logic cells (68%) and 47,159 flip-flops.

## Results

Every seed placed and routed, and none met core_clk.

| Figure | Seed 3 (committed) | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| placed wirelength | 603,474 | 578,337 | 579,368 | 582,662 |
| placer estimate, core_clk MHz | 65.69 | 64.21 | 47.23 | 68.43 |
| run time, s | 6,455 | 2,792 | 5,674 | 3,070 |
| core_clk, MHz (target 100) | **90.08** | **90.10** | **72.30** | **97.73** |
| tx_clk, MHz (target 125) | 131.65 | 145.50 | 134.01 | 151.38 |
| receive clocks, MHz (target 125) | **106.53** to 216.08 | 139.61 to 208.94 | **105.29** to 220.07 | 147.82 to 221.83 |
| qspi_sck, MHz (target 55.6) | 79.45 | 106.07 | 103.24 | 113.87 |

On the committed seed the crossing report passed (1,850 paths), the hold
check passed with 161 ps, the QSPI budget closed and the kept-copy check
passed with 984 kept nets. The scan's advance appears in no worst path.

## Worst paths

    seeds 3, 1  host queue 1 half_data -> prefetch_last, take, pop
                -> half_data LSR                       11.10 ns, 9.04 routing
    seed 4      host queues grant -> queue_admit[1]
                -> descriptor RAM                      10.23 ns, 8.61 routing
    seed 2      lookup engine scrub_due (115,50) -> scrub_taken (9,38)
                -> scrub_due LSR                       13.83 ns, 12.18 routing
    seed 3      net_rxc[0]: receive FIFO peer_read_running (68,72)
                -> write_free LSR (39,15)               6.88 ns, 5.64 routing

The half-flag path of seeds 3 and 1 starts at the flip-flop named
`half_data`, the word multiplexer's kept copy, yet ends in the take logic.
The netlist held one flip-flop for `half` and `half_data` and one pair for
`prefetch_head` and `head_data` in all four queues: synthesis folds a
register without keep into a kept register with the same inputs, so the
copies of 8314023 were never apart, and the kept-copy check did not see
it. Seed 4 ends on the admission grant, as seed 2 of run 1.3-M did. Seed
2's scrub flag lay 106 columns from the logic that sets and clears it. The
receive clocks of seeds 3 and 2 end on port FIFO synchronizers that follow
an EBR placed across the die.

## Fix

Commit 3b23b1e keeps `half` and `prefetch_head` too, and `check_kept.py`
now takes a list of originals and copies that must not share a bit. It
fails on the netlist of this run (eight pairs shared) and passes on
3b23b1e. Commit 70d3815 registers each queue's admission beside it. The
scrub flag and the FIFO synchronizers have no fix in this run's successors
other than the EBR hook trial of run 1.3-P.

The picture shows the placement of seed 3, in the colours of the release
run record.

![Placement of seed 3](full-size-1.3-n-placement.png)
