# Full-Size Run 1.3-G on 74f3fd0

Commit 74f3fd0 adds three changes for the worst paths of run 1.3-E to
commit 3853984: the scrub timer's end is registered before it sets the
scrub flag, each parser offers its lookup request from a register one cycle
after raising it, and `flow/port_ebr.py` holds the 32 EBR of the ports'
FIFOs in the EBR rows beside their pins (review row R36). `make full` ran
from a fresh clone with an empty build folder and an empty HOME.

## Results

The placer counted the logic cells at 68.42% of their sites. No seed had
routed when the run was stopped, about 45 minutes after it started, to give
its cores to run 1.3-H, which carries the same changes and one more for the
worst path of run 1.3-F. The other release targets of this commit were
stopped at the same time, and the docs stage of its `make test` would have
failed on a malformed table, fixed in 4e449b9.

| Figure | Seed 3 (committed) | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| placed wirelength | 649,131 | 651,023 | 632,022 | 666,364 |
| placer estimate, core_clk MHz | 42.00 | 66.02 | 56.48 | 37.37 |
| routing time at the stop, s | 667 | 1,209 | 1,083 | 665 |
| arcs left at the stop | 165,590 | 169,539 | 160,662 | 154,676 |

The wirelength and the placer's estimates stayed in the range of runs 1.3-E
and 1.3-F. With a third run's tests and place-and-route on the machine at
once, routing went about half as fast as in run 1.3-F.
