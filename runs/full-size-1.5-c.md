# Full-Size Run 1.5-C on c71e385, Seeds 5 to 8

This run places the netlist of run 1.5-B (the same MD5,
15c6e289de49a817529435b664a968aa) on four other seeds, to tell whether
the seeds of run 1.5-B route slowly because of the netlist or because of
the seeds. It is not the flow's committed set of seeds: `make full` ran
from a fresh clone of c71e385 with an empty build folder and an empty HOME
at 00:40 UTC as

    make full COMMITTED_SEED=5 SEEDS="5 6 7 8"

and its nextpnr runs were lowered to nice 8 at about 01:00 UTC and to nice 15
at about 01:09 UTC, so that runs 1.5-B and 1.5-D had the machine first.

## Results

| Figure | Seed 5 (first, packed) | Seed 6 | Seed 7 | Seed 8 |
|---|---|---|---|---|
| state | routed, every clock met | routed, every clock met | routed, tx_clk, core_clk missed | routed, core_clk missed |
| placed wirelength | 600,072 | 653,942 | 631,987 | 633,065 |
| placer estimate, core_clk MHz | 77.63 | 72.08 | 73.69 | 72.43 |
| run time, s | 12,284 | 10,622 | 15,020 | 7,955 |
| core_clk, MHz (target 100) | **107.14** | **108.25** | 99.64 (missed) | 99.52 (missed) |
| tx_clk, MHz (target 125) | **154.51** | **129.22** | 109.96 (missed) | **128.44** |
| lowest receive clock, MHz (target 125) | **host_rxc[0] 169.49** | **net_rxc[0] 133.51** | **host_rxc[3] 162.71** | **host_rxc[3] 189.39** |
| qspi_sck, MHz (target 55.6) | 98.31 | 104.43 | 107.30 | 106.59 |
| worst hold slack, ps | 161 | 161 | 161 | 161 |

Every seed routed within the five-hour limit, and `make full` ended at
04:58 UTC with exit 0 and "committed seed 5 meets timing; other seeds
meeting timing: 6". On seed 5 the crossing report passed with 1,898
crossing paths within their bounds, the I/O figures closed the QSPI
budget, and the bitstream was packed; the kept-copy check passed with
1,021 kept nets. The hold check passed on every seed with a worst slack
of 161 ps. Seed 7 missed core_clk by 0.04 ns and tx_clk by 1.09 ns, and
seed 8 missed core_clk by 0.05 ns.

## Worst paths

    seed 5  core_clk: parser 2 late checks item (25,55) -> LUTs (25,56),
            (24,59), (24,56) -> link_phase reset (33,8)
                                                        9.33 ns, 7.27 routing
    seed 5  tx_clk: port 2 transmit FIFO peer_write_running (16,60) ->
            LUTs (3,62), (6,47) -> (19,28)              6.47 ns, 5.39 routing
    seed 6  core_clk: parser 1 frame_done (64,13) -> LUTs (59,15) to
            (70,15) -> slot_count_next (65,12) -> stream_take
                                                        9.24 ns, 7.11 routing
    seed 6  tx_clk: port 4 transmit FIFO peer_write_running (98,16) ->
            LUTs (122,39), (120,39) -> next_end reset (96,16)
                                                        7.74 ns, 6.30 routing
    seed 7  core_clk: host queue 0 status_next (85,9) -> LUTs (123,35),
            (123,31) -> status_next enable (85,9)      10.04 ns, 8.54 routing
    seed 7  tx_clk: port 4 transmit FIFO peer_write_running (95,14) ->
            LUT (124,40) -> LUT (95,40) -> queue[2] enable (113,64)
                                                        9.09 ns, 8.01 routing
    seed 8  core_clk: parser 0 length_fail (25,31) -> eight LUT levels ->
            stream_take (36,25)                         10.05 ns, 7.92 routing

Two of the four seeds met every clock here, so the netlist of c71e385
can close on the full device. Seed 8 missed core_clk by 0.05 ns on a parser path of eight
LUT levels through the decision and replay logic (README known issue 24).
