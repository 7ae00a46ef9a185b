# Full-Size Run 1.3-E on 68f2894

Commit 68f2894 is the ND RTL of run 1.3-D with two changes that take the
logic cells under the 70% that the static placer spreads to (review row
R35): each parser replays its words from a distributed-RAM copy of the
capture, and synthesis maps unsigned compares with a constant to logic
instead of CCU2C carry chains. `make full` ran from a fresh clone with an
empty build folder and an empty HOME, and the other release targets ran
beside it from a second fresh clone.

## Results

The placer counted the logic cells at 68.52% of their sites (72.30% in run
1.3-D) and the flip-flops at 59.17%. Seeds 1 and 2 routed. Seeds 3 and 4
were stopped after about 1,700 and 1,300 s of routing, with 187,374 and
88,865 arcs still to route, to give their cores to run 1.3-F and to the
placement trials.

| Figure | Seed 3 (committed) | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| placed wirelength | 696,349 | 636,075 | 648,607 | 675,929 |
| placer estimate, core_clk MHz | 47.53 | 58.39 | 58.36 | 45.53 |
| core_clk, MHz (target 100) | stopped | **79.76** | **91.76** | stopped |
| tx_clk, MHz (target 125) | stopped | 137.97 | **108.07** | stopped |
| receive clocks, MHz (target 125) | stopped | 154.70 to 231.32 | 169.92 to 224.47 | stopped |
| run time, s | | 4,443 | 5,839 | |

The wirelength stayed at the level of run 1.3-D (641,247 to 755,279)
rather than that of run 1.3-C (495,081 to 540,502), so the placer's aim was
not the whole cause. The routers converged, where no seed of run 1.3-D did.

The other targets on 68f2894 passed: `make test` 12 of 12 stages,
`make -C tb long` 17 of 17, `make netlist`, line coverage 3,908 of 4,144
lines (94.31%), and the parser alone at 154.34, 157.06 and 159.95 MHz on
seeds 1 to 3. The lookup alone fell to 136.87, 138.97 and 130.14 MHz,
because its compares had been mapped to logic too. Commit 3853984 leaves the
lookup's compares as carry chains, and its harness gives 147.80, 143.82 and
141.04 MHz again.

## Worst paths

    seed 1 core_clk  engine scrub_due (67,12) -> its clear logic by the sequencer (106,66)
                     -> scrub_due LSR (67,12)                          12.54 ns, 10.89 routing
    seed 2 core_clk  parser 2 target_wait (116,9) -> lookup arbiter (51,48), 6 LUTs
                     -> granting, after_last CE                         10.90 ns, 8.98 routing
    seed 2 tx_clk    network port 0 transmit FIFO output_free (6,8) -> landed (15,40)
                     -> queue[2] CE (99,40)                              9.25 ns, 8.17 routing

Each path crosses much of the die because one end was placed by other
loads. The scrub flag sits by its timer, while the sequencer clears it in
the cycle it starts a scrub. The parser's target flag selects 200 bits of
the lookup request, and the request valid went through the arbiter's
choice in the same cycle. The transmit FIFO's block RAM of network port 0
lay at column 99, so its read side reached across the die in the transmit
clock. Commit 74f3fd0 registers the scrub timer's end, offers each parser's
request from a register one cycle later, and holds the 32 port FIFO EBR
in the EBR rows beside their pins (run 1.3-G).

The picture shows the placement of seed 1, in the colours of the release
run record.

![Placement of seed 1](full-size-1.3-e-placement.png)
