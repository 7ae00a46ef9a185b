# Full-Size Run 1.3-F on 3853984

Commit 3853984 is commit 68f2894 of run 1.3-E with the lookup's compares
left as carry chains, so that the lookup alone is back at 147.80, 143.82
and 141.04 MHz on seeds 1 to 3. `make full` ran from a fresh clone with an
empty build folder and an empty HOME, and every other release target ran
beside it from a second fresh clone of the same commit.

## Results

Synthesis gave 45,981 LUT4, 3,192 CCU2C, 392 distributed RAMs, 49,501 FF
and 186 EBR, 57,209 logic cells and 68.40% of their sites in the placer's
count. The committed seed routed in 2,521 s of routing and missed core_clk.

| Figure | Seed 3 (committed) | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| placed wirelength | 638,820 | 670,448 | 676,731 | 699,113 |
| placer estimate, core_clk MHz | 53.08 | 42.42 | 45.11 | 60.88 |
| core_clk, MHz (target 100) | **80.10** | stopped | stopped | stopped |
| tx_clk, MHz (target 125) | 133.16 | | | |
| receive clocks, MHz (target 125) | 188.29 to 226.96 | | | |
| qspi_sck, MHz (target 55.6) | 91.86 | | | |

Seeds 1, 2 and 4 were stopped after 2,432, 2,488 and 1,408 s of routing,
with 50,775, 74,431 and 84,194 arcs still to route, to give their cores to
run 1.3-H.

The other release targets passed on 3853984: `make test` 12 of 12 stages,
`make -C tb long` 17 of 17, `make netlist` 13 of 13 in the smoke test, the
parser alone at 154.34, 157.06 and 159.95 MHz and the lookup alone at
147.80, 143.82 and 141.04 MHz on seeds 1 to 3, and line coverage 3,908 of
4,144 lines, 94.31% (run record *Line Coverage on 3853984*).

## Worst path

    seed 3 core_clk  parser 1 target_out (95,78) -> its clear logic (40,25)
                     -> target_out LSR (95,78)                  12.48 ns, 11.25 routing

The flag that marks a target probe in flight is cleared by logic beside the
parser, while the flip-flop itself was placed by the lookup's response
output, where it selects which registers take the response. The loop
crosses the die twice in one cycle, as the scrub flag of run 1.3-E did. A
kept copy of the flag for the response enables, with the original left to
the parser's own logic, cuts it. Run 1.3-G had already started without it,
and commit da86875 adds it (run 1.3-H).

The picture shows the placement of seed 3, in the colours of the release
run record.

![Placement of seed 3](full-size-1.3-f-placement.png)
