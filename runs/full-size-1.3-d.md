# Full-Size Run 1.3-D on efc2900

Commit efc2900 is the first full-size build of Neighbor Discovery
inspection: the late checks, the pending STATUS word and the report
register in every parser, the binding-only target probe in the lookup, and
the return path's registered read and output enables for the worst paths
of run 1.3-C (review row R34). `make full` started from a fresh clone with
an empty build folder and an empty HOME at 00:57 UTC. It had not finished
when the work of this commit was landed, about two hours later, and it was
ended with the session, so no seed has a routed result.

## Results

Synthesis gave 54,937 LUT and 49,429 FF, against 50,866 and 43,893 for
run 1.3-C. The design is larger and harder to route, as the following
table shows. The placer's estimate is the core_clk figure that nextpnr
prints before routing, and the overuse is the router's count of shared
wires after the time given.

| Figure | 1.3-C seed 3 | 1.3-D seed 3 | 1.3-D seed 1 | 1.3-D seed 2 | 1.3-D seed 4 |
|---|---|---|---|---|---|
| logic cells placed | 55,868 (67%) | 60,111 (71%) | | | |
| arcs to route | 250,310 | 272,856 | 272,642 | 272,716 | 272,872 |
| placer estimate, core_clk MHz | 74.81 | 69.95 | 50.24 | 50.42 | 57.41 |
| routing time to the end or to the last reading, s | 1,784 (routed) | 6,649 | 6,279 | 6,167 | 3,915 |
| overuse at the last reading | 0 | 48,945 | 61,210 | 24,585 | 124,865 |

    seed 3 router1:  813000 |  283062  527056 |  520  480 |  48945 |  114.38  6649.31

Run 1.3-C routed every seed within 2,200 s. The overuse of run 1.3-D fell by
about 6,000 in ten minutes on its best seed and more slowly on the others,
so the router had not converged on any seed. Seed 4 spent about 30 minutes
in the placer's strict legalisation.

## Cause and next step

The 4,000 added LUT and 5,500 added flip-flops sit in the four parsers
(3,682 logic cells and 2,828 flip-flops each alone, against 3,013 and
1,522) and raise the arcs by 9%. The placement of seed 3 was written again
with `--no-route` from the same netlist and seed, and the same for run
1.3-C, to see where the cells went. The spread of each unit's placed cells
(the 10th to 90th percentile of their columns and rows) is given in the
following table.

| Unit | 1.3-C cells | 1.3-C columns, rows | 1.3-D cells | 1.3-D columns, rows |
|---|---|---|---|---|
| parser 0 | 5,130 | 17-48, 18-33 | 7,380 | 58-76, 9-44 |
| parser 1 | 5,106 | 44-67, 4-25 | 7,386 | 35-58, 6-30 |
| parser 2 | 5,094 | 10-58, 36-47 | 7,388 | 6-36, 28-48 |
| parser 3 | 5,080 | 68-95, 32-48 | 7,363 | 17-47, 50-69 |
| lookup | 33,437 | 21-76, 50-87 | 33,451 | 37-100, 53-89 |
| host queues | 11,198 | 97-118, 30-79 | 11,179 | 93-119, 20-62 |
| counters and log | 4,520 | 42-100, 16-69 | 4,512 | 24-99, 14-65 |

Each parser grew by 45% in placed cells. The four parsers and the counter
block now fill the upper left of the die between the network ports and the
lookup, and the lookup is pushed to the right against the host queues, so
the nets from the parsers to the lookup and the host queues cross that
dense region. The placer's estimates fell on every seed, which fits longer
nets around the parsers rather than one path. The next full-size run should
reduce the parsers' wiring and cells before anything else. The report
register copies the 64-byte capture, 512 of its 860 flip-flops, which a
second capture bank or rows taken from the capture while the frame waits
could avoid.

The picture shows the placement of seed 3 before routing, in the colours of
the release run record.

![Placement of seed 3](full-size-1.3-d-placement.png)

## Cause

The cause was found afterwards in the placer's own log. nextpnr's static
placer spreads each kind of cell to 70% of its sites, and it reported the
logic cells of this netlist at 72.30% of theirs (66.80% in run 1.3-C):

    1.3-C  group COMB pre-spacer utilisation 66.80% (target 70.00%)
    1.3-D  group COMB pre-spacer utilisation 72.30% (target 70.00%)

Above the aim the two strict legalisations move far more cells from their
spread positions. The placed wirelength that the placer reports at its end
rose by about 30% on every seed, against 9% more arcs:

| Figure | 1.3-C seeds 1-4 | 1.3-D seeds 1-4 |
|---|---|---|
| wirelength before the first legalisation, seeds 1 and 3 | 323,622 and 323,285 | 369,606 and 361,270 |
| wirelength added by the two legalisations, seed 3 | 150,488 and 131,275 | 202,995 and 199,314 |
| final placed wirelength | 495,081 to 540,502 | 641,247 to 755,279 |

In the placement of seed 3 the added wirelength lies mostly outside the
parsers: the nets inside the eight RGMII ports grew from 77,746 to 119,189
and those of the lookup from 188,484 to 222,441, while the parsers' own nets
grew from 101,524 to 138,722.

The following trials were run on this netlist with seed 3 (seed 1 too
where given), placement only unless said, and none was kept:

| Trial | Result |
|---|---|
| router2 instead of router1 (the whole flow; only seed 3 reached routing before the trial was stopped) | overuse 121,631 at the first iteration, lowest 33,446 at the sixth, rising to 49,961 at the thirteenth; stopped |
| heap placer (seeds 1 and 3; seed 3 also with `--placer-heap-cell-placement-timeout 1`, and with that and `--placer-heap-beta 0.7`) | no legal placement on any trial (a flip-flop of the parser's capture or of the host queues) |
| static placer with `--parallel-refine` | 641,247, the same placement |
| the floorplan regions of `flow/floorplan.py` | the hook stopped: parser 1 needs 4,061 of the 5,760 logic sites of its region, over its 70% limit |
| static placer without timing-driven placement | 657,053, placer estimate 54.50 MHz |
| the 32 EBR of the ports' FIFOs held in the EBR rows beside their pins | 674,152 (seed 3) and 646,413 (seed 1) against 641,247 and 712,638; placer estimates 65.38 and 64.53 MHz |
| the report register's capture copy left out (2,048 FF fewer, not a working design) | 723,415, placer estimate 49.88 MHz |
| synthesis with wide-LUT multiplexers | 47,347 LUT4 against 47,389: no gain |

The flip-flops are at 59% and did not decide it; the logic cells did. The
fix, synthesis of constant compares as logic and a distributed-RAM copy of
the capture for the parser's replay, is row R35 of the design review and
is routed in run 1.3-E.
