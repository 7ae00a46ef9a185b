# Full-Size Run 1.6-G on 5601d18

Commit 5601d18 holds the RTL of release 1.6 with the parser's mend of the
bypass limit (review row H22), synthesized by the flow of e1ea64a. `make
full` started from a fresh clone with an empty build folder and an empty
HOME at 14:38 UTC, and nextpnr started at 14:47 UTC. Beside it ran the
testbench, unit, out-of-context, netlist, coverage and Murphi runs, two CI
runs, five placement-only trials (run record *Control Sets of the Release
1.6 Netlist*) and, from 15:58 UTC, the four seeds of run 1.6-H.

Synthesis gave 53,586 LUT (48,908 LUT4 and 2,339 CCU2C), 48,604 FF and 186
EBR, 58,224 logic cells, 69.61% of their sites (netlist MD5
e4cb440ed06b93e7a7c606ae43df6ace).

## Results

`make full` ended at 17:52 UTC with exit 0 and closed its timing report
with "committed seed 3 meets timing; other seeds meeting timing: 2". Every
seed routed. The crossing report of seed 3 passed (1,906 crossing paths,
each within its bound), hold passed on every seed, the QSPI budget closed
on every seed, and the kept-copy check passed (1,045 kept nets, no bit
shared). The bitstream was packed from seed 3 (MD5
31a0c5e5e495db0ec136638d59156ed5, not committed).

| Figure | Seed 3 (committed) | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| wirelength after placement | 624,764 | 631,474 | 623,807 | 628,632 |
| placer estimate, core_clk / tx_clk MHz | 74.73 / 100.41 | 74.47 / 72.50 | 68.88 / 95.55 | 68.88 / 79.90 |
| routing, s | 10,410 | 9,336 | 7,366 | 6,610 |
| nextpnr in all, s | 11,156 | 10,029 | 8,068 | 7,349 |
| core_clk, MHz (target 100) | 106.81 | **91.27** | 104.43 | 101.43 |
| tx_clk, MHz (target 125) | 132.19 | **107.60** | 133.98 | **113.07** |
| lowest receive clock, MHz (target 125) | net_rxc[0] 136.71 | **net_rxc[2] 105.25** | net_rxc[2] 128.49 | host_rxc[3] 144.28 |
| qspi_sck, MHz (target 55.6) | 96.32 | 102.15 | 102.44 | 92.80 |
| hold, worst slack | 121 ps | 161 ps | 161 ps | 37 ps |
| state | met | missed | met | missed |

Seeds 3 and 2 meet the release rule on this netlist. Against run 1.6-F on
e1ea64a, whose RTL differs only in the parser's bypass limit, seed 3 now
met core_clk (91.69 MHz there) and tx_clk (88.39) and routed in 10,410 s
instead of 15,782 s, and seed 1, which the time limit stopped there,
routed. The placements differ because the netlists do, so the change of
the figures is not a result of the mend.

## Not checked

The paths of the seeds that missed were not read. The crossing report was
made for seed 3 only, as the flow makes it. No bitstream was loaded into a
device.

The picture `full-size-1.6-g-placement.png` shows seed 3's placement,
drawn by `scripts/placement_png.py` from its routed netlist.
