# Full-Size Run 1.6-B on 50f09d1

Commit 50f09d1 carries the mends of release 1.6 (run record *Full-Size Run
1.6-A on a4b2465*) and keeps the port FIFOs' carry chains for their pointer
arithmetic above six bits. `make full` started from a fresh clone with an
empty build folder and an empty HOME at 09:47 UTC. The machine also ran two
`.ci/run` passes, the testbench's CI set and placement trials until about
12:00 UTC, and nothing else after that.

## Synthesis and placement

Synthesis gave 53,518 LUT (48,838 LUT4 and 2,340 CCU2C), 48,128 FF and 186
EBR. The placer counted 58,156 logic cells, 69.53% of their sites, and
inserted 391 spacers.

| Figure | Seed 3 (committed) | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| wirelength after legalisation | 744,599 | 748,581 | 711,907 | 729,765 |
| of it added by legalisation | 196,947 | 209,158 | 190,129 | 201,931 |
| placer estimate, core_clk MHz | 75.99 | 77.70 | 72.10 | 76.10 |
| placer estimate, tx_clk MHz | 55.83 | 72.13 | 75.20 | 72.88 |
| arcs to route | 271,286 | 271,382 | 271,358 | 271,339 |
| arcs left at 12:33 UTC | 77,496 | 56,532 | 34,809 | 66,386 |
| after seconds of routing | 8,936 | 8,933 | 8,856 | 8,740 |

Run 1.5-D on caa5991 placed 58,185 logic cells with 673,465 to 712,405 of
wirelength after legalisation, and routed seeds 3, 1 and 2 in 11,358 to
14,542 s. The seeds of this run route more slowly: run 1.5-D had reached
the arcs left above 5,685, 3,240, 2,430 and 4,315 s sooner on seeds 3, 1, 2
and 4. The run had not ended when this work was landed, and it ends with the
machine's session, so there is no timing figure, report or placement
picture.

## Wirelength of the adder limits

To see what raised the wirelength, the RTL of 50f09d1 was synthesized with
other adder limits and placed alone (`--no-route`, port FIFO EBR hook) on
seeds 3 and 1.

| Netlist | Logic cells | Wirelength, seed 3 | Wirelength, seed 1 |
|---|---|---|---|
| caa5991, six bits (run 1.5-D) | 58,185 (69.57%) | 673,465 | 712,405 |
| 50f09d1 RTL, six bits | 58,766 (70.26%), no spacers | 709,388 | 737,387 |
| 50f09d1 RTL, eight bits, port FIFOs six | 58,364 (69.78%) | 734,717 | 737,599 |
| 50f09d1, ten bits, port FIFOs six | 58,156 (69.53%) | 744,599 | 748,581 |

The RTL changes of release 1.6 alone add 3.5% to 5% of wirelength on these
two seeds, and the adders of seven to ten bits as LUT4s another 1.5% to 5%,
while they keep the logic cells under the placer's aim. Two seeds do not
separate either share from the spread between seeds, and which RTL change
adds the most wire was not traced.

## Next step

In the last half hour before the landing the seeds routed 3.5 to 4 arcs a
second. Seed 3 of run 1.5-D took 8,020 s from 75,646 arcs left to the end,
which would bring seed 3 of this run to about 16,950 s of routing and,
with its placement, to the flow's five-hour limit. A release run of this netlist may
therefore end with seeds stopped by the limit. Before it, the wirelength
that the RTL changes add should be traced to its unit, and an adder limit
of eight bits (69.78%, less wirelength on seed 3) is the measured
alternative to ten.
