# Full-Size Run 1.6-E on 7f2a0cb

Commit 7f2a0cb holds the receive port's mend of the data end (review row
H20), the transmit word registers without reset nets and a pre-place hook
that holds each port's FIFO EBR on the 39 columns of its side of the die.
`make full` started from a fresh clone with an empty build folder and an
empty HOME at 21:03 UTC. nextpnr started at 21:11 UTC. Beside it ran
CI twice (21:03 to 21:25 and 00:24 to 00:47 UTC), the long testbench runs
until about 21:25 UTC and up to three placement trials until 22:40 UTC.

Synthesis gave the netlist of run 1.6-D to the byte (MD5
b7bdfa6508922036851468f7a4d21b20): 53,616 LUT, 48,128 FF and 186 EBR,
58,254 logic cells, 69.65% of their sites.

## Results

`make full` ended at 01:21 UTC with exit 2. Seeds 1 and 4 routed. Seeds 3
and 2 were still routing with 38,943 and 35,201 arcs left after 13,533
and 13,813 s of routing when they were stopped at 01:19 UTC (exit 143),
4 hours 6 minutes after nextpnr started, so that the work could land
within its session; at their rates of the last half hour neither would have
finished within the flow's five-hour limit. The timing report closed with
"committed seed 3 MISSES timing; other seeds meeting timing: none" and
"FAIL: seeds without a finished run: 2, 3". The crossing report, the
committed seed's I/O figures and the bitstream were not made, because the
committed seed has no routed netlist. The kept-copy check passed with
1,045 kept nets and no bit shared.

| Figure | Seed 3 (committed) | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| placed wirelength | 595,940 | 614,283 | 632,301 | 628,471 |
| placer estimate, core_clk / tx_clk MHz | 70.65 / 90.71 | 74.89 / 72.50 | 76.35 / 65.13 | 58.14 / 94.36 |
| state | stopped at 01:19 UTC (exit 143) | routed (exit 1) | stopped at 01:19 UTC (exit 143) | routed (exit 1) |
| routing | 38,943 of 271,876 arcs left after 13,533 s | 6,241 s, 7,244 s in all | 35,201 of 271,993 arcs left after 13,813 s | 9,809 s, 11,084 s in all |
| core_clk, MHz (target 100) | | **101.36** | | 90.60 |
| tx_clk, MHz (target 125) | | 107.84 | | 123.24 |
| lowest receive clock, MHz (target 125) | | **net_rxc[0] 146.54** | | net_rxc[0] 121.79 |
| qspi_sck, MHz (target 55.6) | | 98.33 | | 98.87 |
| hold | | worst slack 161 ps, met; QSPI budget closes | | worst slack 161 ps, met; QSPI budget closes |

Against run 1.6-C, whose netlist and hook differ, the router had fewer
arcs left at the same routing time on seeds 3, 1 and 4 throughout (seed 3
at about 5,250 s: 80,684 against 101,068; seed 1 routed at 6,241 s, when
seed 1 of run 1.6-C had 69,978 left) and more on seed 2 (77,670 against
50,721).

## Misses

Every miss is a path between a port's logic and a register or a flag that
legalisation left tens of tiles away, or a handshake that crosses the die
twice in one cycle:

    seed 1  tx_clk: port 0 transmit FIFO peer_write_running (36,3)
            -> MAC head_ready (5,35) -> FIFO landed (17,35)
            -> CE of FIFO queue register (46,3)         9.27 ns, 8.19 routing
    seed 4  tx_clk: the same path, (8,18) -> (6,31) -> (37,27)
            -> queue register (37,72)                   8.11 ns, 7.03 routing
    seed 4  net_rxc[0]: port 0 receive MAC in_dv (41,7) -> LUTs (12,37)
            -> CE of truncated (39,4)                   8.21 ns, 7.34 routing
    seed 4  core_clk: host queue 0 status_next (49,47) -> host port 0
            transmit FIFO write_ready logic (124,28) -> CE of
            status_next (49,47)                        11.04 ns, 9.95 routing

The transmit FIFO's read side offers its output word to the MAC and takes
the MAC's ready back into its queue enables in the same tx_clk cycle, so
any of its registers placed away from the MAC puts two long routes on one
path; the same flag starts the tx_clk paths of runs 1.5-B, 1.5-D and 1.6-C.
The host queue's status register and the host port's FIFO write side do
the same on core_clk across the whole die. The transmit word registers
that dd82095 changed appear on no missed path.

Placement-only runs of the same netlist counted the port flip-flops on a
receive or transmit clock that lie more than 40 tiles (X plus Y) from the
median position of their port's cells:

| Hook | Seed 3 | Seed 2 |
|---|---|---|
| this run's, 39 columns | 76 of 7,117 (595,940) | 247 of 7,117 (632,301) |
| run 1.6-C's, 19 columns | 309 of 7,117 (639,882) | 126 of 7,117 (614,814) |

The count changes more between seeds than between hooks. On seed 1's
routed netlist, 2.0% of such flip-flops with an LSR net, 2.5% of those
with neither LSR nor CE net and 0.8% of those with a CE net lie that far,
so the reset inputs that the record of run 1.6-C suspected do not explain
the strays.

A placement of seed 3 with the reset regions of run 1.6-D widened to 39
columns and 20 rows either side of the receive pins passed strict
legalisation (wirelength 601,370, placer estimates core_clk 73.25 MHz,
tx_clk 107.30 MHz, lowest receive clock 109.93 MHz); it was not routed.

## Not checked

Seeds 3 and 2 have no timing, hold or I/O figures. No crossing report,
bitstream or committed-seed I/O report exists for 7f2a0cb. Seed 1's
core_clk margin is 1.4%, on parser 2's late checks, whose `link_phase`
register lies 34 columns and 42 rows from the logic that resets it. The
placement trials were not routed and their hold was not checked.

The picture `full-size-1.6-e-placement.png` shows seed 3's placement,
drawn by `scripts/placement_png.py` from a placement-only run of the same
netlist, seed and hook (same wirelength to the unit).
