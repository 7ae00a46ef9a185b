# Full-Size Attempt 1

The whole design was synthesized at full size and placed on the LFE5U-85F,
speed 7, CABGA554, with the frozen pins and every clock constrained, but the
router did not converge, so this attempt has no routed timing. The netlist
was synthesized from the RTL of commit cdcfb8f with the host queue and
return-path files as they were committed in f2027bf (that commit added only
their timescale line later). Tools: yosys 0.69 (`read_slang`,
`synth_ecp5`, flattened), nextpnr-ecp5 0.11.1.

![placement by unit](full-size-01-placement.png)

The picture shows the static placer's placement of seed 1, one dot per tile:
network ports orange, host ports magenta, parsers blue, lookup red, host
queues green, return path olive, counters purple, register bus black, other
grey. The lookup fills most of the lower half, because its 106 EBR are
spread over every EBR row.

## Figures

Synthesis took 469 s and gave the cells in the following table.

| Cell | Count |
|---|---|
| LUT4 | 39,003 |
| CCU2C (two LUT4 each) | 2,752 |
| PFUMX, L6MUX21 | 5,660, 87 |
| TRELLIS_DPR16X4 | 238 |
| TRELLIS_FF | 32,111 |
| DP16KD | 170 of 208 |
| EHXPLLL, IDDRX1F, ODDRX1F, DELAYG | 1, 40, 48, 40 |

After packing, nextpnr used 48,075 of 83,640 logic cells (57%), 32,111
flip-flops (38%), 170 EBR (81%), 113 I/O and 11 global buffers. The cells of
each unit in the placed netlist are given in the following table.

| Unit | Logic cells | FF | EBR |
|---|---|---|---|
| network ports (4) | 3,484 | 3,310 | 8 |
| host ports (4) | 3,658 | 3,339 | 8 |
| parsers (4) | 10,021 | 4,672 | 0 |
| lookup and update engine | 17,167 | 14,666 | 106 |
| host queues (4) | 6,061 | 3,399 | 24 |
| return path (4) | 900 | 424 | 8 |
| counters and drop log | 3,838 | 1,562 | 16 |
| register bus | 679 | 725 | 0 |
| unassigned by name | 2,267 | 14 | 0 |

The post-placement estimates of the static placer (seed 1, 535 s of
refinement) are given in the following table. They are the last figures the
run produced.

| Clock | Estimate MHz | Target MHz |
|---|---|---|
| core_clk | 52.0 | 100 |
| tx_clk | 75.5 | 125 |
| host_rxc[0] | 113.2 | 125 |
| host_rxc[1..3] | 131.1 to 156.3 | 125 |
| net_rxc[0..3] | 132.7 to 145.8 | 125 |
| qspi_sck | 122.8 | 50 |

## Routing

Router1 on an earlier netlist (before the lookup restructure) left 220,000 of
244,931 arcs unrouted after 685 s and was stopped. On this netlist, router2
ran on four seeds side by side, each iteration taking four to five minutes.
The overused wires of seeds 1 and 4 are given in the following table.

| Iteration | 1 | 2 | 3 | 4 | 5 | 6 | 7 |
|---|---|---|---|---|---|---|---|
| seed 1 | 79,373 | 56,955 | 44,410 | 37,073 | 33,560 | 32,651 | 33,325 |
| seed 4 | | | 45,453 | 38,895 | 36,521 | 35,960 | 36,477 |

The overuse stopped falling after iteration 5, and the runs were stopped
after 35 minutes of routing. Seeds 2 and 3 were behind and were stopped
earlier. A second placement with nextpnr's analytical placer (heap) gave
worse estimates (core_clk 45.6 MHz, tx_clk 59.6 MHz) and more overuse
(91,440 wires in the first iteration) and was stopped too.

## Causes and next run

The design does not route because its wiring concentrates around the EBR
rows. The lookup holds 106 of the 170 EBR used, and every slot position of
every table has its own registered address, write data and key copies
feeding its RAM column, while the engine's slot extraction gathers every
RAM output into one multiplexer per table. Out of context the lookup alone
also failed to route (router2 stalled at 15,000 overused wires), which points
at the lookup itself, although an out-of-context run routes its clock on
general fabric. Wide buses between units add to it: each parser sends a
712-bit frame report and a 330-bit lookup request.

The tx_clk estimate of 75.5 MHz, for logic that reaches 166 MHz alone, came
from the shared transmit reset, which fanned out from one register to all
eight ports. Each port now synchronizes its own copy (commit 8bad48e). The core_clk
estimate has no path report, because nextpnr reports paths only after
routing.

The next run takes a lookup rebuilt for routability and the port-local
resets. Timing closure is not expected from it.

## Not checked

No routed delay, no hold figure and no crossing bound exist for this
attempt, and the bitstream was not packed, since the router did not finish.
