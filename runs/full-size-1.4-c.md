# Full-Size Run 1.4-C on a90aa79

Commit a90aa79 adds two changes to the RTL and flow of run 1.4-B, each
from its worst paths. The parser's flag that waits for the target probe's
grant is no longer cleared by the lookup's grant: the grant loads a
register of the parser, `target_taken`, and the waiting and in-flight flags
change from it a cycle later, read through it so that both change in the
same cycles as before (design review, row H11). The full-size flow applies
the port FIFO EBR hook `flow/port_ebr.py` by default, because every seed of
runs 1.4-A and 1.4-B placed without it ended a port clock on a single port
flip-flop 60 to 110 columns from its port, and seed 3 of the netlist of
run 1.4-A placed with it met every clock.

`make full` started from a fresh clone with an empty build folder and an
empty HOME at 05:07 UTC, as part of the release run of the same commit
(run record *Release Run 1.4 on a90aa79*); for its first 50 minutes the
CI set, the coverage run, the long set and the units alone ran beside it.
Synthesis gave 51,777 LUT, 47,403 FF and 186 EBR (MD5
99c3082f59cb054573b6f60d554055ac), and the placer counted 57,391 logic
cells (68%) and 47,391 flip-flops. The hook constrained the 32 port FIFO
EBR on every seed.

## Results

Every seed meets every clock. `make full` ended at 09:00 UTC with exit 0
and "committed seed 3 meets timing; other seeds meeting timing: 1, 2, 4".

| Figure | Seed 3 (committed) | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| placed wirelength | 599,082 | 599,259 | 580,770 | 593,141 |
| placer estimate, core_clk MHz | 70.61 | 77.65 | 79.01 | 77.19 |
| run time, s | 7,901 | 8,303 | 6,241 | 13,634 |
| core_clk, MHz (target 100) | **106.07** | **102.84** | **108.58** | **102.85** |
| tx_clk, MHz (target 125) | **142.51** | **145.65** | **146.11** | **146.63** |
| lowest receive clock, MHz (target 125) | **net_rxc[3] 181.98** | **host_rxc[3] 165.07** | **net_rxc[3] 148.35** | **host_rxc[0] 186.99** |
| qspi_sck, MHz (target 55.6) | 107.78 | 107.46 | 103.63 | 110.04 |

Seed 4 routed last, after 13,634 s of the flow's limit of 14,400 s. Its
router took about 2,500 s to bring its arcs left from 28,000 to 17,000,
and finished 2,500 s later.

On the committed seed the crossing report passes with 1,850 crossing paths
within their bounds, the hold check with a worst slack of 161 ps, and the
I/O figures with the QSPI budget closed (read data sampled half a cycle
late, as before; the first nibble's enable leaves the io pin 5.036 ns after
the sck pin). The kept-copy check passes with 1,005 kept nets, no bit
shared and the pairs of `scripts/kept_copies.txt` apart, among them the
four parsers' copies of the response valid. The bitstream was packed
from seed 3.

## Worst paths

    seed 3  core_clk: host queue 0 drop_head (101,38) -> snapshot LUTs
            (105,23) -> read_enable_bank[0] (35,22)      9.43 ns, 8.05 routing
    seed 3  tx_clk: port 1 transmit MAC more_words (4,16) -> LUTs (3,15)
            -> current_data LSR (6,63)                   7.02 ns, 5.37 routing
    seed 1  core_clk: return path 1 prefetch_last (12,11) -> take (15,12)
            -> claimed_next (73,8) -> read_enable (75,7)  9.72 ns, 7.81 routing
    seed 2  core_clk: counter block port_amount[1] (120,80) -> LUT (67,85)
            -> new_amount (67,21) -> hold_amount (68,23) 9.21 ns, 8.13 routing
    seed 4  core_clk: register block stats_address (78,17) -> read enable
            LUTs (77,21) -> tenant_read_enable (44,21) -> (71,22)
                                                        9.73 ns, 7.72 routing

The parser's target flags are on no seed's worst path. Seed 3's tx_clk
path still ends on a port register placed away from its port, port 1's
transmit word register 47 rows from its MAC, but the path meets tx_clk at
142.51 MHz. Each core_clk path now ends on a read enable or a counter sum
whose LUT the placer put beside one end, with one or two long nets of 1.8
to 3.9 ns, and meets the target by 2.8% to 8.6%. No such path was changed
for this run. With the hook, the seeds needed 6,241 to 13,634
s, against 2,468 to 3,562 s for the routed seeds of run 1.4-B without it:
the router needed 880,000 to 955,000 arc iterations where run 1.4-B's
seeds needed 580,000 to 790,000. A seed that needs more than four hours is
stopped by the flow, and seed 4 came within 766 s of that limit.

The picture shows the placement of seed 3, in the colours of the release
run record.

![Placement of seed 3](full-size-1.4-c-placement.png)
