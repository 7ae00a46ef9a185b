# Full-Size Run 1.6-H on 4560178

Commit 4560178 synthesizes the RTL of release 1.6 (5601d18) with the
control-set step: each synchronous reset of fewer than eight flip-flops is
turned into logic ahead of `synth_ecp5`'s flip-flop mapping (review row
H23, run record *Control Sets of the Release 1.6 Netlist*). `make full`
started from a fresh clone with an empty build folder and an empty HOME at
15:51 UTC, and nextpnr started at 15:58 UTC, beside the four seeds of run
1.6-G, two CI runs and the out-of-context runs of the units.

Synthesis gave 53,890 LUT (49,226 LUT4 and 2,332 CCU2C), 48,604 FF and 186
EBR, 58,520 logic cells, 69.97% of their sites (netlist MD5
bba09c190575f48d697e957d877dcc93, the netlist of the placement trials).

## Results

`make full` ended at 19:32 UTC with exit 0 and closed its timing report
with "committed seed 3 meets timing; other seeds meeting timing: 1". Every
seed routed. The crossing report of seed 3 passed (1,898 crossing paths,
each within its bound), hold passed on every seed (worst slack 161 ps),
the QSPI budget closed on every seed, and the kept-copy check passed
(1,045 kept nets, no bit shared). The bitstream was packed from seed 3
(MD5 a91c4474f3dd09e6d939abcb3d692688, not committed).

| Figure | Seed 3 (committed) | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| wirelength after placement | 563,585 | 599,502 | 619,647 | 577,529 |
| placer estimate, core_clk / tx_clk MHz | 81.67 / 117.87 | 79.83 / 104.18 | 80.82 / 93.77 | 81.76 / 85.78 |
| routing, s | 4,807 | 2,119 | 12,038 | 5,840 |
| nextpnr in all, s | 5,488 | 2,789 | 12,774 | 6,501 |
| core_clk, MHz (target 100) | 110.46 | 111.66 | 114.98 | 112.61 |
| tx_clk, MHz (target 125) | 147.69 | 138.97 | **124.97** | **117.65** |
| lowest receive clock, MHz (target 125) | host_rxc[1] 155.98 | net_rxc[0] 160.98 | net_rxc[0] 129.02 | net_rxc[0] 166.83 |
| qspi_sck, MHz (target 55.6) | 105.60 | 101.28 | 101.61 | 103.26 |
| hold, worst slack | 161 ps | 161 ps | 161 ps | 161 ps |
| state | met | met | missed | missed |

Seeds 3 and 1 meet the release rule. Against run 1.6-G on the same RTL,
the committed seed routed in less than half the time (4,807 s against 10,410 s) and gained 3.4% on core_clk and
11.7% on tx_clk. Seed 3's worst core_clk path now runs inside the lookup
engine's state register (9.05 ns, 6.78 ns of it routing), and its worst
tx_clk path inside port 2's transmit MAC (6.78 ns). Seed 1 ends on port
2's receive FIFO for core_clk and on port 0's transmit FIFO queue enables
for tx_clk, the path that missed in run 1.6-F, now at 138.97 MHz.

## Not checked

The paths of seeds 2 and 4, which missed tx_clk (seed 2 by 0.03 MHz),
were not read. The crossing report was made for seed 3 only, as the flow
makes it. The routed figures were not compared with the placer's estimates
beyond the table. No bitstream was loaded into a device.

The picture `full-size-1.6-h-placement.png` shows seed 3's placement,
drawn by `scripts/placement_png.py` from its routed netlist.
