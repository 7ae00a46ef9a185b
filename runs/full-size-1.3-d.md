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
1,522) and raise the arcs by 9%. The placer's estimates fell on every seed,
which points at longer nets around the parsers rather than at one path.
Where the router is congested was not read, because nextpnr writes no
placement before routing ends. The next full-size run should first find
the congested region, for example from a placement written before routing,
and then reduce the parsers' wiring: the report register copies the
64-byte capture, and its rows could be taken from the capture while the
frame waits, or the register could hold only the fields that the late
outcome changes.

No placement picture is kept, because no placement was written.
