# Full-Size Attempt 2

The second full-size run took the lookup rebuilt for routability (half-width
RAM words, EBR output registers) and the port-local reset synchronizers, on
the RTL of commit f43573a. It placed on all four seeds and routed far better
than attempt 1, but router2 still stalled, so this attempt has no routed
timing either. Tools: yosys 0.69 (`read_slang`, `synth_ecp5`, flattened,
340 s), nextpnr-ecp5 0.11.1 with `--placer static --router router2`, four
seeds side by side (`make full`).

![placement by unit](full-size-02-placement.png)

The picture shows the placement of seed 4 with the colours of attempt 1:
network ports orange, host ports magenta, parsers blue, lookup red, host
queues green, return path olive, counters purple, register bus black. Part
of the host ports' logic lies at the lower left, far from their pins on the
right edge, and part of the network ports' logic along the top.

## Figures

Synthesis gave 36,923 LUT4, 2,750 CCU2C (42,423 LUT4 in all), 294
TRELLIS_DPR16X4, 30,881 TRELLIS_FF and 170 DP16KD. After packing, nextpnr
used 46,325 of 83,640 logic cells (55%), 30,881 flip-flops (36%), 170 of 208
EBR (81%) and 11 global buffers.

The cells of each unit in the placed netlist of seed 4 are given in the
following table.

| Unit | Logic cells | FF | EBR |
|---|---|---|---|
| network ports (4) | 3,506 | 3,312 | 8 |
| host ports (4) | 3,685 | 3,344 | 8 |
| parsers (4) | 10,177 | 4,672 | 0 |
| lookup and update engine | 15,159 | 13,381 | 106 |
| host queues (4) | 6,102 | 3,447 | 24 |
| return path (4) | 860 | 424 | 8 |
| counters and drop log | 3,923 | 1,562 | 16 |
| register bus | 648 | 725 | 0 |
| unassigned by name | 2,265 | 14 | 0 |

The post-placement estimates of the four seeds are given in the following
table, against attempt 1's seed 1.

| Clock | Target MHz | Attempt 1 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| core_clk | 100 | 52.0 | 59.9 | 51.3 | 57.6 | 46.8 |
| tx_clk | 125 | 75.5 | 65.7 | 74.4 | 62.3 | 64.5 |
| host_rxc[0] | 125 | 113.2 | 99.6 | 101.9 | 103.4 | 100.3 |

The other receive clocks and qspi_sck estimate above their targets on seed
1 except host_rxc[3] (106.4 MHz).

## Routing

The overused wires of router2 at each iteration are given in the following
table (about four minutes an iteration).

| Seed | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 | 11 |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 72,223 | 48,683 | 35,802 | 27,644 | 24,212 | 22,929 | 21,806 | | | | |
| 2 | 70,924 | 46,527 | 32,417 | 24,522 | 19,849 | 17,811 | 16,153 | 15,616 | 15,950 | 16,140 | |
| 3 | 76,011 | 49,866 | 35,689 | 27,109 | 23,381 | 21,413 | 20,271 | 19,632 | 19,882 | 20,006 | 20,385 |
| 4 | 69,307 | 44,936 | 30,530 | 21,659 | 17,582 | 15,645 | 14,444 | 13,602 | 13,479 | 13,203 | |

Against attempt 1, whose best seed stalled at about 33,000, the overuse
now falls to 13,000 to 20,000 and then stalls again.

## Causes and next run

The lookup's own congestion is resolved, as the harness run showed, so what
is left comes from the rest of the design placed around it. The
placement estimates point at the ports: tx_clk, which reaches 166 MHz in the
port alone, estimates at 62 to 74 MHz, and host_rxc[0] at about 100 MHz.
The port-local reset synchronizers did not raise tx_clk, so the shared
reset was not its cause. The likely cause, to be confirmed by the first
routed path report, is the distance between a port's IDDR and ODDR cells,
which sit at its pins, and its FIFO EBR and logic, which the placer puts
wherever an EBR is free once the lookup has taken 106 of them, as the
picture shows for the host ports: the receive MAC writes
the EBR and the transmit MAC reads it with its 5 ns clock-to-output and
drives the ODDR in the same cycle. The core clock's estimate, 47 to 60 MHz,
has no path report.

The next run adds a register stage on each side of the port FIFOs' EBR and
between the transmit MAC and its ODDR cells, and narrows the wide buses
between units (the 712-bit frame reports and 330-bit lookup requests), and
reads the router2 heatmap of the whole design before any further change.

## Not checked

No routed delay, hold figure, crossing bound or bitstream exists for this
attempt. The runs were stopped after the record was written.
