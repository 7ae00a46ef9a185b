# Full-Size Run 1.5-D on caa5991

Commit caa5991 has the RTL of 55d6a04 and c71e385 and changes one step of
synthesis: adders and subtracters of up to six result bits outside the
lookup are mapped to LUT4s rather than to carry chains (review row H16).
nextpnr's packer adds four logic cells to every carry chain, and the 157
chains of three or fewer CCU2C, most of them the 5-bit counters of the
pulse synchronizers, had taken the logic cells above the static placer's
aim in runs 1.5-A and 1.5-B. `make full` started from a fresh clone with
an empty build folder and an empty HOME at 00:59 UTC, beside runs 1.5-B
and 1.5-C and the release tests (run record *Release Run 1.5 on caa5991*).

Synthesis gave 53,095 LUT (47,449 LUT4 and 2,823 CCU2C), 520 distributed
RAMs, 47,800 FF and 186 EBR (MD5 172314c809df0548b04851fe0cf6f2bc), against
52,917 LUT (46,329 LUT4 and 3,294 CCU2C) in run 1.5-B. The placer counted
58,185 logic cells, 69.57% of their sites, and inserted 362 spacers among
them (70.10% and none in run 1.5-B). The hook held the 32 port FIFO EBR on
every seed. Placement started at 01:05 UTC.

## Results

| Figure | Seed 3 (committed) | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| state | routed, every clock met | routed, every clock met | routed, every clock met | routing |
| placed wirelength | 578,285 | 628,505 | 596,173 | 610,106 |
| placer estimate, core_clk MHz | 79.45 | 69.93 | 76.38 | 73.59 |
| run time, s | 12,163 | 15,315 | 13,546 |  |
| arcs left at the last reading |  |  |  | 269 after 14,984 s of routing |
| core_clk, MHz (target 100) | **107.89** | **106.53** | **108.87** |  |
| tx_clk, MHz (target 125) | **147.49** | **126.20** | **134.01** |  |
| lowest receive clock, MHz (target 125) | **net_rxc[0] 180.77** | **host_rxc[0] 159.24** | **net_rxc[0] 146.28** |  |
| qspi_sck, MHz (target 55.6) | 108.96 | 109.39 | 112.97 |  |
| worst hold slack, ps | 161 | 161 | 161 |  |

The last reading of seed 4 was taken at 05:30 UTC.

Seeds 3, 1 and 2 met every clock, the committed seed 3 among them, so the
run meets the release rule. `make full` had not ended when the work of
release 1.5 was landed, because seed 4 was still routing, so the
flow's later steps were run by hand with its own scripts and commands on
the finished seeds. On seed 3 the crossing report passed with 1,898
crossing paths within their bounds, and `ecppack --compress` packed the
bitstream from its configuration. On seeds 3, 1 and 2 the hold check passed
with a worst slack of 161 ps and the I/O figures closed the QSPI budget.
The kept-copy check passed with 1,021 kept nets, no bit shared and the
listed copies apart. `scripts/timing_report.py` over the four seed
folders gave "committed seed 3 meets timing; other seeds meeting timing:
1, 2" and failed with "seeds without a finished run: 4".

## Worst paths

    seed 3  core_clk: counter block port_amount[0] (10,91) -> LUT (65,91)
            -> new_amount (65,20) -> spare_amount (68,21)
                                                        9.27 ns, 8.19 routing
    seed 3  tx_clk: port 0 transmit MAC last_byte (3,31) -> LUTs (2,36),
            (4,32), (3,38), (2,35)                     6.78 ns, 4.86 routing

    seed 1  core_clk: parser 0 length_fail (29,21) -> LUTs (34,17) to
            (42,18) -> slot[0] enable (42,23)          9.39 ns, 7.47 routing
    seed 1  tx_clk: port 4 transmit FIFO peer_write_running (95,8) ->
            LUTs (119,42), (115,41) -> queue[2] enable (87,28)
                                                        7.92 ns, 6.84 routing
    seed 2  core_clk: host queue 2 status_next -> LUTs (115,39), (114,37)
            -> bank 1 read enable, EBR CEB (51,22)     9.19 ns, 7.59 routing
    seed 2  tx_clk: port 4 transmit FIFO peer_write_running (95,17) ->
            LUTs (122,41), (120,45), (120,44) -> queue[1] enable (124,45)
                                                        7.46 ns, 6.17 routing

The core_clk paths of seeds 3 and 2 end on a counter sum and a bank read
enable whose LUTs lie beside one end, with nets of 3.0 to 4.2 ns across
the die, as in run 1.4-C; seed 1's is a parser path of seven LUT levels.
The tx_clk paths of seeds 1 and 2 start at the transmit FIFO's
`peer_write_running` flag, placed 24 to 34 rows from the MAC that reads
it, the flag that cost seed 2 of run 1.5-B its tx_clk; seed 1 meets
tx_clk by 0.08 ns.

Strict legalisation added 157,000 to 184,000 to the wirelength, as in run
1.5-B (169,000 to 181,000), so the spacers did not make legalisation
easier; the seeds nevertheless placed with less wire after refinement
(578,285 to 628,505 against 618,327 to 636,061) and routed sooner.

The picture shows the placement of seed 3: network ports orange, host
ports magenta, parsers blue, lookup red, host queues green, return paths
olive, counter block purple and register bus black.

![Placement of seed 3](full-size-1.5-d-placement.png)
