# Full-Size Run 1.5-A on 55d6a04

Commit 55d6a04 carries the five changes of release 1.5 over a90aa79: the
spread step of the bucket hash, the parser's rule that a field is read
only when its last byte lies before the FCS, the receive drain at port
down, the engine's job check cleared by the reset, and the hold check on
every seed. `make full` started from a fresh clone with an empty build
folder and an empty HOME at 21:54 UTC.

## State when the run ended

Synthesis gave 52,917 LUT, 47,800 FF and 186 EBR, 1,140 LUT and 397 FF
more than run 1.4-C. The placer counted 58,635 logic cells, 70.10% of
their sites against its aim of 70.00%, so it inserted no spacers among
them (68% and spacers in run 1.4-C). Strict legalisation then added
169,000 to 181,000 to each seed's wirelength of 535,000 to 570,000.

At 00:03 UTC, a little over two hours into routing, no seed had routed.

| Figure | Seed 3 (committed) | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| placer estimate, core_clk MHz | 80.29 | 76.35 | 74.02 | 71.69 |
| placer estimate, tx_clk MHz | 96.29 | 90.13 | 85.22 | 99.69 |
| arcs left at 00:03 UTC | 44,383 | 65,961 | 5,614 | 74,872 |

The arcs left fell by 3,000 to 10,000 in each 600 s. At that rate the
flow's four-hour limit would have stopped seeds 3, 1 and 4 before they
routed. The machine stopped at about 00:10 UTC and ended the run; its
build folder was lost with it, so there is no timing figure and no
placement picture.

The estimates and legalisation figures in this record were read again
from run 1.5-B, which places the same netlist with the same seeds and
gave the same placement figures.

## Next step

Commit c71e385 raises the flow's limit to five hours a seed and changes
nothing else, and run 1.5-B routes the same netlist with it.
