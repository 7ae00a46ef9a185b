# Full-Size Attempt 4: Routed on Four Seeds

The first full-size run that routes: `make full` from a clean clone of
commit 56df31f, with an empty build folder. It carries every fix of attempt
3 (narrowed report and request buses, `-nowidelut`, kept reset copies and
synchronizer stages, pin registers, stream stages, table copies of the
engine's job, registered lookup grant, shorter receive-MAC frame end,
registered stash occupancy). Tools: yosys 0.69 (`read_slang`,
`synth_ecp5 -nowidelut`, flattened), nextpnr-ecp5 0.11.1 with
`--placer static --router router1`, four seeds side by side. The whole run
took 3,432 s. nextpnr exits 1 on every seed because timing is missed, after
writing its report and routed netlist, so no bitstream was packed.

![placement by unit](full-size-04-placement.png)

The picture shows seed 1: network ports orange, host ports magenta, parsers
blue, lookup red, host queues green, return path olive, counters purple,
register bus black. Frames now flow from the network ports on the left
edge through the parsers in the middle to the host queues and ports on the
right, with the lookup to the left of the parsers.

## Figures

Synthesis gave 38,087 LUT4, 2,759 CCU2C (43,605 LUT4 in all), 294
TRELLIS_DPR16X4, 34,004 TRELLIS_FF and 170 DP16KD, with 124 kept register
cells. After packing, seed 1 used 47,519 of 83,640 logic cells (57%),
34,004 flip-flops (41%), 170 of 208 EBR (82%), 11 global buffers and one
PLL.

The routed Fmax of each seed, in MHz, is given in the following table.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 100 | 85.7 | 83.8 | 85.0 | 80.8 |
| tx_clk | 125 | 126.8 | 107.4 | 122.4 | 125.0 |
| net_rxc[0] | 125 | 161.2 | 164.4 | 174.2 | 172.8 |
| net_rxc[1] | 125 | 159.5 | 152.1 | 152.8 | 155.6 |
| net_rxc[2] | 125 | 170.0 | 154.7 | 167.7 | 158.8 |
| net_rxc[3] | 125 | 131.2 | 170.7 | 159.2 | 170.2 |
| host_rxc[0] | 125 | 131.2 | 129.1 | 141.2 | 124.4 |
| host_rxc[1] | 125 | 144.5 | 140.3 | 134.3 | 153.6 |
| host_rxc[2] | 125 | 157.1 | 170.2 | 172.7 | 146.9 |
| host_rxc[3] | 125 | 140.0 | 116.6 | 142.2 | 151.7 |
| qspi_sck | 50 | 105.8 | 124.6 | 146.7 | 119.1 |
| run s | | 2,994 | 1,916 | 1,992 | 3,123 |

Seed 1, the committed seed, meets every port clock and qspi_sck and misses
core_clk by 1.66 ns (14.3%). No seed meets core_clk. tx_clk is met on seeds
1 and 4 only (seed 4 with 0.00 ns slack), and host_rxc[3] misses on seed 2,
host_rxc[0] on seed 4.

The cells of each unit in the routed netlist of seed 1 are given in the
following table. Parsers include their report rows, request halves and
the stream stage to the queues; the return path includes its two stream
stages.

| Unit | Logic cells | FF | EBR |
|---|---|---|---|
| network ports (4) | 3,486 | 3,528 | 8 |
| host ports (4) | 3,743 | 3,552 | 8 |
| parsers (4) | 10,789 | 6,200 | 0 |
| lookup and engine | 17,112 | 13,959 | 106 |
| host queues (4) | 6,072 | 3,456 | 24 |
| return path (4) | 1,151 | 1,028 | 8 |
| counters and log | 2,250 | 1,541 | 16 |
| register bus | 749 | 734 | 0 |
| clock and reset | 0 | 5 | 0 |
| unassigned by name | 2,167 | 1 | 0 |

## Worst paths, seed 1

- core_clk, 11.66 ns (2.33 ns logic, 9.33 ns routing): the lookup's
  registered probe parity to the engine's next job kind.
- tx_clk, 7.89 ns (2.27 ns logic): a transmit MAC's byte step to its word
  end register.
- net_rxc[3], 7.62 ns: the second pin register to the receive MAC's state;
  host_rxc[0], 7.62 ns: the delayed RX_DV to the word packing. In both,
  routing is 6.1 to 6.3 ns of the path, within one port.
- qspi_sck, 4.73 ns from rising to falling edge, against 10 ns.

On seeds 2 and 3 the core clock's worst path (11.9 and 11.8 ns) ran from a
table's registered stash occupancy through the table and index
multiplexers into the engine's next job slot; on seed 2 the transmit
clock's (9.31 ns) from a transmit FIFO's read register to its MAC's next
word, with 8 ns of routing between the two.

## Causes and next run

The core clock is now limited by the table update engine: every worst path
of the four seeds starts at a lookup-side register that the engine reads
(probe results, stash occupancy) and ends in the engine's next job fields,
with 8 to 9 ns of routing, because the engine's state machine is large and
its 224-bit registers spread it out. The lookup in its harness shows the
same: 97.1 MHz on 56df31f, its worst path inside the engine's next-state
logic. The next run registers the probe results and the stash occupancy a
second time beside the engine, behind one added state after each job and
before each stash read (commits 95a80da and 3566446), and gives the
lookup's arbiter its own copy of its grant state (aac724d).

The transmit clock's misses on seeds 2 and 3 come from a port's FIFO EBR and
its MAC lying apart; the pin registers keep the MAC free of the pins, but
nothing keeps it near its EBR.

## Not checked

nextpnr-ecp5 has no hold analysis, so no hold figure exists. The crossings
between clocks are not reported with routed delays. No bitstream was
packed, because nextpnr ended with an error on every seed.
