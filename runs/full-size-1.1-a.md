# Full-Size Run 1.1-A on fde3720

`make full` was run on commit fde3720, the first commit that holds all the
release 1.1 RTL, from a fresh clone with an empty build folder and an empty
HOME. Seed 3 stayed the committed seed, as chosen before the run. CI ran
beside it. Tools: yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`),
nextpnr-ecp5 0.11.1 (`--placer static --router router1`). The RTL adds the
outer VLAN tag, the QSPI registers in the I/O cells, the reset_n filter and
PHY reset counter on osc_clk, the DELAYF receive delays, the host-port
discard counters and the register stages of the margin work. Synthesis gave
50,233 LUT, 43,207 FF and 186 of 208 EBR (48,610, 40,047 and 186 on
537a881), and nextpnr placed 55,235 logic cells, 43,195 FF and 92 I/O logic
cells, 4 of them SIOLOGIC for qspi_io.

## Results

The Fmax of each clock on each seed is given in the following table, with
release 1.0 on 537a881 for comparison.

| Clock | Target MHz | Seed 3 (committed) | Seed 1 | Seed 2 | Seed 4 | 537a881, seeds 3 / 1 / 2 / 4 |
|---|---|---|---|---|---|---|
| core_clk | 100 | 101.11 | 98.07 | 100.94 | 105.49 | 101.85 / 96.24 / 97.20 / 100.88 |
| tx_clk | 125 | 143.33 | 150.31 | 160.49 | 158.53 | 158.60 / - / - / 165.37 |
| receive clocks | 125 | 188.11 to 219.54 | 208.77 to 228.89 | 190.62 to 223.06 | 166.81 to 227.53 | 131.18 or more |
| qspi_sck | 55.6 (50 at 45/55 duty) | 114.60 | 108.65 | 109.55 | 115.82 | 124.22 / - / - / 102.80 at 50 |
| osc_clk | 25 | 266.88 | 281.29 | 283.05 | 281.77 | no registers |
| run time, s | | 5,769 | 3,319 | 3,209 | 4,403 | 4,538 / 6,522 / 7,587 / 4,081 |

The placer's estimates of core_clk were 74.02, 71.45, 76.37 and 80.42 MHz
on seeds 3, 1, 2 and 4, against 72.16, 69.52, 74.87 and 71.81 MHz in
release 1.0, and seeds 1 and 2 routed in about half their earlier time.

## Worst paths

Seed 3 ends on a parser's slot count into a capture enable, the path of
release 1.0 seed 3, although the slot count is now registered ahead of the
enables: the register sits by the slot count and the enables 67 columns
away (1.29 ns logic, 8.60 ns routing).

    seed 3  parser 1 slot_count -> replay_stop (31,31)->(98,32) -> slot[0] CE                         1.29 ns logic, 8.60 ns routing

Seeds 1 and 4 end on the same path, the lookup's ready flag into a parser's
admission logic. The flag was registered at the register block, but it also
reaches every parser, across the die:

    seed 1  u_lookup.ready -> tables_ready (43,63)->(76,36) -> parser ready -> parser 2 report_valid   1.92 ns logic, 8.28 ns routing
    seed 4  u_lookup.ready -> tables_ready (59,66)->(59,36) -> parser ready -> parser 2 report_valid   1.92 ns logic, 7.56 ns routing

Seed 2 ends inside the update engine, on the result word into the result
RAM's write data (1.70 ns logic, 8.21 ns routing), which the unit run of
the lookup also named next (run record *Units Alone for Release 1.1*). The
paths that limited release 1.0 (return path fill count, binding RAM output,
the first of the parser's slot count paths) are no longer among the worst. The next changes are a
registered copy of the tables' ready flag beside each parser, a copy of
the slot count next to the capture enables it steers, and the registered
result write that the unit run tried.

## Checks

The checks of `make full` run on the committed seed. On seed 4 they were
also run by hand after it finished, which showed that the crossing report
of fde3720 had no row for 124 paths: the DELAYF control pins, which the SDF
checks against the receive clock of their I/O logic, and the blanking
flag's clear of the QSPI I/O cells from core_clk. Commit 7795047 gives both
their rows, and the report then passes on seed 4 with 1,850 paths (worst
8.83 ns on the global reset, 8.15 ns of 40 ns on the delay controls, Gray
pointer skew 1.56 ns). The hold check passes on seed 4 with +161 ps, and
the I/O report passes with the figures of the QSPI harness: read enable
4.31 to 5.04 ns after the sck pin (−0.04 ns on the next rising edge, so
reads are sampled half a cycle late), write setup and hold margins +5.72
and +8.22 ns, cs_n recovery +0.52 ns.

`make full` on fde3720 ended with exit 2, for two reasons in its scripts
and one in its RTL. The kept-copies check failed on one bit of the update
engine's one-hot state, SLOT_DONE, which no transition entered, so that
synthesis reduced it to a constant; commit bf3b13b drops the state, and the
check then passes on a new synthesis (929 kept nets, 32 constant and
listed). The crossing report failed with the 124 unlisted paths of seed 4.
The timing report passed: "committed seed 3 meets timing; other seeds
meeting timing: 2, 4".

The checks on seed 3, with the crossing report of 7795047, are given in the
following table.

| Check | Result |
|---|---|
| crossing report | PASS, 1,850 paths within their bounds; worst 8.80 ns on the global reset (no bound), 7.55 of 40 ns on the delay controls, 7.26 of 10 ns on register write/read; Gray pointer skew 1.34 ns |
| hold check | PASS, +161 ps worst slack over 94,409 endpoints (derate 0.8 and 100 ps skew assumed) |
| I/O figures | PASS; qspi_io data 4.32 to 4.95 ns and enable 4.31 to 5.04 ns after the sck pin; read margin −0.04 ns on the next rising edge, +10.96 ns setup and +3.32 ns hold half a cycle late; write setup and hold margins +5.72 and +8.22 ns; cs_n recovery +0.51 ns |
| bitstream | `ecppack` packs seed 3 (1,648,459 bytes, not committed) |
| timing report | PASS, seeds 3, 2 and 4 meet every clock, seed 1 misses core_clk by 1.9% |

The QSPI figures are those of the harness to the picosecond, because every
register of the path sits in its pin's I/O cell. The picture shows the
placement of seed 3.

![Placement of seed 3](full-size-1.1-a-placement.png)

## Not run or not checked

The run is on fde3720, whose RTL differs from the landing commit by the
dropped engine state, which synthesis had already removed, and which has
not been routed. The kept-copies check and the crossing report passed only
after the script and RTL changes above, run by hand on the netlist and the
routed seeds of this run, not in a new `make full`. The long testbench
runs, `make netlist` and the coverage run were not made on this RTL, so
this is not a release run.
