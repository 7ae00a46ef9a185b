# Full-Size Run 1.3-O on 3b23b1e

Commit 3b23b1e keeps the host queue's `half` and `prefetch_head` apart from
their kept copies, which synthesis had folded into one flip-flop each in
every run since 8314023, and adds the list of copies to the kept-copy check
(run record *Full-Size Run 1.3-N on 81b2c19*). `make full` started from a
fresh clone with an empty build folder and an empty HOME at 19:48 UTC,
beside run 1.3-N. Synthesis gave 47,191 FF (MD5
92f2c4d671dac9fb90d5c47f4de9695a), and the placer counted 57,291 logic
cells (68%) and 47,179 flip-flops.

## Results

| Figure | Seed 3 (committed) | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| placed wirelength | 568,826 | 577,849 | 541,758 | 591,186 |
| placer estimate, core_clk MHz | 63.67 | 56.07 | 56.07 | 51.15 |
| run time, s | 3,898 | 4,444 | 2,715 | 5,759 |
| core_clk, MHz (target 100) | **95.81** | **81.20** | **82.73** | **80.35** |
| tx_clk, MHz (target 125) | **124.05** | **111.73** | 130.04 | 126.20 |
| receive clocks, MHz (target 125) | 165.84 to 226.50 | 184.88 to 221.09 | 199.68 to 233.43 | 176.37 to 219.73 |
| qspi_sck, MHz (target 55.6) | 84.82 | 103.26 | 84.42 | 97.92 |

On the committed seed the crossing report passed (1,850 paths), the hold
check passed with 161 ps, the QSPI budget closed, and the kept-copy check
passed with 992 kept nets and its three pairs of copies apart. The host
queue's half flag appears in no worst path.

## Worst paths

    seeds 3, 1, 2  lookup engine scrub_due -> start_scrub, scrub_taken
                   -> scrub_due LSR                    10.44 to 12.32 ns
    seed 4         parser 2 target_out (115,59) -> its clear (35,26)
                                                       12.44 ns, 11.21 routing
    seed 3         tx_clk: port 0 tx_rst_local (71,75) -> event synchronizer
                   (6,4)                                8.06 ns, 7.24 routing
    seed 1         tx_clk: port 2 tx_mac (3,60) -> current_data LSR (51,6)

The scrub flag, set by the scrub timer and cleared by the sequencer in
the cycle it starts a scrub, lay 60 to 78 columns from the sequencer on
three seeds, as on seed 2 of run 1.3-N, and its clear crosses the die and
back in one cycle. The transmit paths end on logic that follows a port
FIFO's EBR across the die, as in runs 1.3-M and 1.3-N.

## Fix

No commit of this work changes the scrub flag. Registering its clear, so
that it is cleared a cycle after the scrub starts, would cut the loop,
since the sequencer leaves `S_IDLE` on that start. Commit 70d3815, made
from the paths of runs 1.3-M and 1.3-N before this run ended, registers the
queues' admission and the receive FIFO reset (run 1.3-P).

The picture shows the placement of seed 3, in the colours of the release
run record.

![Placement of seed 3](full-size-1.3-o-placement.png)
