# Full-Size Run 1.6-A on a4b2465

Commit a4b2465 carries the mends of release 1.6 over release 1.5: the
binding hash's nonlinear tenant term (design review, row H17), the late
checks' rule that the ND target is read only when it ends before N − 4
(row H12), the receive drain that halts the MAC from the core side and
counts frames begun (row H18), the flow's reports of all four seeds (row
H19), and adders of up to ten bits outside the lookup mapped to LUT4s (row
H16). `make full` started from a fresh clone with an empty build folder and
an empty HOME at 08:51 UTC, beside the simulation sign-off of the same RTL.

## Synthesis and placement

Synthesis gave 53,823 LUT, 48,128 FF and 186 EBR. The placer counted
58,097 logic cells, 69.46% of their sites, and inserted 450 spacers to
reach its aim of 70%. A limit of six bits for the adders had given 58,739
logic cells (70.23%) on an earlier merge of the same changes.

| Figure | Seed 3 (committed) | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| wirelength added by legalisation | 185,108 | 198,273 | 182,065 | 212,100 |
| placer estimate, core_clk MHz | 64.18 | 73.66 | 75.64 | 69.66 |
| placer estimate, tx_clk MHz | 76.44 | 86.79 | 104.72 | 64.53 |
| arcs to route | 272,852 | 272,967 | 272,874 | 272,852 |
| arcs left after about 2,250 s of routing | 110,908 | 117,210 | 114,822 | 93,557 |

Run 1.5-D on caa5991 had 77,637 to 101,442 arcs left after 2,200 s, on a
machine that ran nothing else. This run shared the machine with the
testbench's long set, the coverage run and the units alone, so its times
are not comparable.

## End

The units alone showed the port FIFOs' 10-bit pointer arithmetic, now
LUT4s, on the worst path of a port at 166.94 MHz core_clk and 169.78 MHz
tx_clk against 166 MHz (run record *Units Alone*). Commit 50f09d1 keeps
those carry chains, and the run was stopped at 09:47 UTC, after about 37
minutes of routing, in favour of run 1.6-B on that netlist. No seed had
routed, so there is no timing figure, report or placement picture.
