# Full-Size Run 1.3-H on da86875

Commit da86875 carries the changes of run 1.3-G (registered scrub tick,
registered request valid, port FIFO EBR beside their banks) and a kept copy
of the parser's probe-in-flight flag for the response registers, the fix
for the worst path of run 1.3-F (review row R36). `make full` started from
a fresh clone with an empty build folder and an empty HOME at 07:06 UTC.
Commit 4e449b9 has the same netlist byte for byte, so this run stands for
the release run of that commit (run record *Release Run 1.3 on 4e449b9*).

## Results

The placer counted the logic cells at 68.54% of their sites, and the hook
held the 32 port FIFO EBR. No seed had routed when the work of this record
was landed, about 1 h 25 min after the start. The figures at that point are
given in the following table.

| Figure | Seed 3 (committed) | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| placed wirelength | 622,118 | 655,604 | 643,852 | 632,978 |
| placer estimate, core_clk MHz | 60.90 | 53.13 | 67.93 | 57.88 |
| routing time at the last reading, s | 3,575 | 3,465 | 3,553 | 3,080 |
| arcs left at the last reading | 102,996 | 103,994 | 111,642 | 72,045 |

For the first 45 minutes of routing, two other runs and the release tests
shared the machine. Run 1.3-F routed its committed seed in 2,521 s and had
26,522 arcs left at 1,884 s. This run routes far more slowly on every
seed, so the changes since 3853984 did not make the design easier to
route, and the run gives no timing figure. It was ended with the session.
There is no placement picture, because the flow writes the placement only
with the routed design.

## Next step

Every routed seed since the late checks ended on a single flag placed far
from one of its loads, and a fix for one such flag brought the next. The
wirelength has stayed about 30% above run 1.3-C through four runs with the
logic cells under the placer's aim, so the cause lies in the placement of
the grown parsers rather than in single paths. Cutting the parsers'
flip-flops and wiring, first the report register's 512-bit copy of the
capture, is the next change to try.
