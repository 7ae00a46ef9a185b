# Full-Size Attempt 5: Engine Inputs Registered

`make full` from a clean clone of commit 3566446, with an empty build folder,
as in attempt 4. Against attempt 4 (56df31f) it adds the lookup arbiter's
own grant flag (aac724d), the engine's registered stash reads behind a wait
state (95a80da) and the engine's registered probe results behind a settle
state (3566446). Tools as in attempt 4: yosys 0.69, `synth_ecp5
-nowidelut`, nextpnr-ecp5 0.11.1 with `--placer static --router router1`,
four seeds side by side. The whole run took 3,320 s. nextpnr exits 1 on
every seed because timing is missed, so no bitstream was packed.

![placement by unit](full-size-05-placement.png)

The picture shows seed 1, coloured as in attempt 4.

## Figures

Synthesis gave 38,052 LUT4, 2,759 CCU2C (43,570 LUT4 in all), 34,313
TRELLIS_FF and 170 DP16KD. Seed 1 used 47,476 of 83,640 logic cells (57%),
34,313 flip-flops (41%) and 170 of 208 EBR (82%).

The routed Fmax of each seed, in MHz, is given in the following table.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 100 | 80.8 | 91.3 | 85.2 | 85.9 |
| tx_clk | 125 | 121.5 | 127.6 | 122.2 | 122.3 |
| net_rxc[0] | 125 | 138.9 | 173.6 | 183.0 | 158.0 |
| net_rxc[1] | 125 | 153.1 | 158.7 | 163.1 | 167.1 |
| net_rxc[2] | 125 | 132.1 | 149.5 | 169.6 | 162.5 |
| net_rxc[3] | 125 | 152.6 | 161.4 | 169.8 | 190.4 |
| host_rxc[0] | 125 | 137.7 | 150.6 | 157.0 | 147.4 |
| host_rxc[1] | 125 | 147.1 | 138.7 | 125.8 | 140.2 |
| host_rxc[2] | 125 | 144.2 | 176.5 | 170.2 | 168.3 |
| host_rxc[3] | 125 | 158.3 | 124.5 | 109.8 | 122.4 |
| qspi_sck | 50 | 99.2 | 110.7 | 124.5 | 108.4 |
| run s | | 2,050 | 2,725 | 2,899 | 2,146 |

The best core clock so far, 91.3 MHz, comes from seed 2, which misses
host_rxc[3] by 0.03 ns. No seed meets every clock. The committed seed 1
does worse than in attempt 4 on core_clk (80.8 against 85.7 MHz) and
tx_clk (121.5 against 126.8 MHz), so across the two attempts the spread
between seeds is as large as the gain.

The cells of each unit in the routed netlist of seed 1 differ from attempt
4 by under 1%, except the register bus (788 against 749 logic cells) and
the lookup and engine, 17,041 logic cells and 14,268 FF (309 FF more, the
engine's registered probe results).

## Worst paths

No seed's worst core path lies in the engine any more.

- Seed 1, core_clk, 12.37 ns (2.33 ns logic): a parser's stage flag through
  the network port's receive-FIFO read handshake and back into the parser's
  capture table. Commit 29a7982 puts a stream stage between each receive
  FIFO and its parser.
- Seeds 2, 3 and 4, core_clk, 10.95 to 11.74 ns (2.33 ns logic): a parser's
  registered lookup response through its report's reason into the counter
  block's report grant and its log counters (log_overflow, log_timer). The
  counter block decides its grant from the parsers' report fields in the
  same cycle; registering those fields beside each parser is the next
  change.
- tx_clk, 8.18 to 8.23 ns: on seed 1 a transmit FIFO's EBR to its read
  register, 5.05 ns of it the EBR's clock-to-output without its output
  register; on seeds 3 and 4 a transmit MAC's byte step to its CRC and a
  write-pointer synchronizer to its decoded copy.
- host_rxc[3], 8.03 to 9.11 ns on seeds 2 to 4: the delayed RX_DV to the
  receive MAC's word packing, and a read-pointer synchronizer to its
  decoded copy, with 6 to 7 ns of routing inside one port.

## Not checked

No hold figure (nextpnr-ecp5 has no hold analysis), no routed crossing
delays and no bitstream.
