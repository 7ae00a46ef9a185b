# Full-Size Run 1.3-K on 8314023

Commit 8314023 carries the kept copies for the two worst paths of run 1.3-J
(review row R37) and places without the port EBR hook. Commit 23422d2 has
the same synthesized netlist byte for byte (MD5
e756bc1db565b8795a9ed764d4c0da37), so this run stands for it and for the
commits after it. `make full` started from a fresh clone with an empty
build folder and an empty HOME at 14:34 UTC. CI runs, a rebuilt testbench
and `make ooc` for two units shared the machine during its placement.

## State when the work was landed

Synthesis gave 45,928 LUT4, 3,192 CCU2C, 392 distributed RAMs, 49,590 FF
and 186 EBR, and the placer counted the logic cells at 68.34% of their
sites. At 16:21 UTC no seed had routed, and the run ends with the session.

| Figure | Seed 3 (committed) | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| state | strict legalisation | routing since 15:26 | strict legalisation | routing since 15:26 |
| placed wirelength | | 717,069 | | 735,743 |
| placer estimate, core_clk MHz | | 53.48 | | 44.10 |
| routing time at the last reading, s | | 3,299 | | 3,278 |
| arcs left at the last reading | | 39,568 | | 68,649 |

Seeds 3 and 2 were in the static placer's strict legalisation at every
reading from 15:38 UTC on. The run was stopped at 16:34 UTC, with seeds 3
and 2 still there and seeds 1 and 4 routing with 28,904 and 56,687 arcs
left after 4,115 and 4,078 s. It stalls on two seeds of four here, against
one seed in runs 1.3-I and 1.3-J. The seeds that
routed in run 1.3-J placed at 618,414 and 633,505, and the two placed
seeds of this run lie above both.

## Next step

The run gives no timing figure, so the kept copies are not shown to help
at full size. The design is at the edge of what the static placer
legalises, and the next change should cut the parsers' flip-flops first
(README known issue 1).

There is no placement picture, because the flow writes the placement only
with the routed design.
