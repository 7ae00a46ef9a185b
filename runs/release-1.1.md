# Release Run 1.1 on 7045cd2

Every release target was run on commit 7045cd2 from a fresh clone with an
empty build folder and an empty HOME, side by side on one machine of 15
cores: `make full` on four seeds, and beside it `make -C tb long -j4`,
`make test` followed by `make -C tb COVERAGE=1 test coverage`, and
`make netlist` followed by `make model`. Each target that builds the
testbench or the CI set had a build folder of its own. Tools: yosys 0.69
(`read_slang`, `synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11.1 (`--placer
static --router router1`), Verilator 5.046, Icarus Verilog 13, rumur.

The RTL of 7045cd2 is that of 9e85796, on which run 1.1-B was made, and
synthesis gave the same netlist to the byte. The commits between them
change the testbench (tagged churn traffic, the churn guard for IPv6
commands, the tx_clk reset probes and the reconciliation of `reset_soft`),
the crossing report's rules and self-tests, the coverage rule, the netlist
benches (a DELAYF stand-in and a 10-cycle PHY reset) and the documents.

The results are given in the following table.

| Target | Command | 7045cd2 | Time s |
|---|---|---|---|
| CI set | `make test` with an empty HOME | 12 of 12 stages pass: 77,886 unit checks, 389 model checks, 72 testbench tests, 3 planted faults, 91 timing-check self-tests, kept copies apart | 1,350 |
| Long runs | `make -C tb long -j4` | 13 of 13 pass: long_line_rate_min3, long_line_rate_mix4, long_line_rate_tagged_mix4, line_rate_four, line_rate_three, line_rate_tagged_four, line_rate_tagged_three, line_rate_mixed_tags_four, line_rate_mixed_tags_three, dense_tables, phy_reset_full_width, table_churn, table_churn_seed2 | 3,498 |
| Netlist checks | `make netlist` | four-state run 44 of 44, smoke test 13 of 13 | 1,633 |
| Murphi models | `make model` | table_commands 4,149,528 states and table_moves 465,349 states, no error; 7 of 7 planted bugs caught | 309 |
| Line coverage | `make -C tb COVERAGE=1 test coverage` | 3,411 of 3,639 RTL lines, 93.73% (printed 93.00%), 72 of 72 CI checks | 1,471 |
| Full size | `make full` | every check passes: kept copies, crossing report, hold check, I/O figures, timing report ("committed seed 3 meets timing; other seeds meeting timing: 2, 4"), bitstream | 8,440 |

## Figures against the targets

The targets of both releases are given in the following table, with the
figures of the release run of 537a881 and of this run. A target that
release 1.0 did not have is marked new.

| Target | Required | 537a881 | 7045cd2 | Met on 7045cd2 |
|---|---|---|---|---|
| core_clk | 100 MHz | 101.85 and 100.88 MHz on seeds 3 and 4; seeds 1 and 2 96.24 and 97.20 | 105.32, 107.93 and 100.68 MHz on seeds 3, 2 and 4; seed 1 92.09 MHz | seeds 3, 2 and 4 |
| tx_clk and eight receive clocks | 125 MHz | 131.18 MHz or more on every seed | 140.63 MHz or more on every seed | yes |
| qspi_sck | 50 MHz at 45/55 duty (55.6 MHz constraint from release 1.1) | 102.80 MHz or more at 50 | 104.45 MHz or more at 55.6 on every seed | yes |
| committed seed and others meeting every clock | one other in 1.0, two others in 1.1 | seed 3 and seed 4 | seed 3 (committed) and seeds 2 and 4 | yes |
| all four seeds reported | | all four | all four, with Fmax per clock, worst paths and run time (3,275, 4,034, 6,414 and 7,695 s for seeds 3, 1, 2 and 4) | yes |
| bitstream from the committed seed | packs | 1,612,356 bytes | 1,643,241 bytes, not committed | yes |
| crossings within their bounds | review table R19 | 1,551 paths, Gray skew 0.79 ns | 1,850 paths, Gray skew 1.16 ns, with the stricter global reset and delay-control rules | yes |
| hold slack | ≥ 0 | +161 ps | +161 ps over 94,462 endpoints | yes |
| kept copies apart after synthesis | review table R22 | 911 kept nets, no bit shared | 933 kept nets, no bit shared, 32 constant and listed | yes |
| LUT, FF, EBR | within the device | 48,610 LUT, 40,047 FF, 186 of 208 EBR | 50,253 LUT, 43,273 FF, 186 of 208 EBR | yes |
| first-byte latency, untagged | ≤ 1,500 ns | 1,205.1 ns VXLAN/IPv4, 1,210.5 ns Geneve/IPv6 with 252 option bytes | 1,220.5 and 1,218.3 ns | yes |
| first-byte latency, tagged Geneve over IPv6, 252 option bytes | ≤ 1,500 ns, new | | 1,219.9 ns; tagged VXLAN/IPv4 1,213.9 ns | yes |
| line rate, four uplinks, untagged minimum frames | no loss | 0.9328 Mpps over four and three host ports | 0.9328 Mpps in and out of each of 4 host ports, 1.244 Mpps out of each of 3, no loss | yes |
| line rate, tagged minimum frames and a mix | 0.906 Mpps, no loss, new | | tagged 0.9058 Mpps out of each of 4 host ports, 1.208 Mpps out of each of 3; mixed 0.919 and 1.225 Mpps; no loss | yes |
| full dense tables through the pins | 1,024 endpoints, 8,192 IPv4 and 1,024 IPv6 bindings | loaded | loaded, 0 IPv4 bindings in the model's stash | yes |
| table churn under line-rate traffic | ≥ 10,000 inserts a second, no valid frame lost | 25,000 inserts and 25,000 deletes a second, none lost | 25,054 inserts and 24,984 deletes a second (seed 1), 25,110 and 24,990 (seed 2), none of 368,960 and 368,890 frames lost | yes |
| churn widened: endpoints, parity errors, second seed, tagged share | new | | 1,666 and 1,664 endpoint commands, 506 and 246 moves of endpoints in use; 46 parity errors on each seed, 184 frames sent to bad slots, each dropped as `PARITY` and logged, every bad entry absent after its repair; three frames in eight tagged (37.4 to 37.5%) | yes |
| worst insert | ≥ 10,000 a second | 6,584 cycles, 15,200 a second (a47ebd2) | 8,176 cycles measured, 8,635 counted, 11,580 a second (9e85796) | yes |
| line coverage | ≥ 90% | 3,200 of 3,431 lines, 93.27% (printed 93.00%) | 3,411 of 3,639 lines, 93.73% (printed 93.00%); the unreached lines are those read on 9e85796 | yes |
| each reset alone, first access after release | | 7 tests pass | the 7 tests and 9 more pass: two reset_n pulses, four lock losses (clocks stopped, short, stretched and offset) and three QSPI cases (a transaction cut by reset, the first read after a reset and after a lock loss) | yes |
| reset_n filter | 3 cycles ignored, 4 reset, new | | `reset_pin_three_cycles`, `reset_pin_four_cycles` pass, every domain's reset observed | yes |
| PHY reset width | ≥ 10 ms after every reset, new | no minimum width after a lock loss | 250,026 osc_clk periods, `phy_reset_full_width` passes: PHY resets rose 250,032.5 osc_clk cycles after the power-up release and 250,028.7 after a lock loss | yes |
| QSPI writes at 50 MHz, 45/55 duty | positive setup and hold, new | −0.1 ns setup with a 3.0 ns controller | +5.72 ns setup, +8.22 ns hold | yes |
| QSPI reads at 50 MHz, 45/55 duty | close, or the sampling setting stated, new | enable 8.35 ns after sck, −2.4 ns on the next rising edge | enable 5.04 ns, −0.04 ns on the next rising edge, +10.96 ns half a cycle late (stated) | yes, half a cycle late |
| counters reconcile | equations hold at the end of every test, new | | every testbench test | yes |
| receive delay over QSPI | reaches the right port's cells, frames pass, new | | `rx_delay_flushed`, `rx_delay_not_flushed` | yes |
| parser alone | 133 MHz | 159.2 MHz | 148.46 to 156.15 MHz on five seeds (a76bbbf) | yes |
| lookup and host queues alone | 133 MHz on three seeds, new in 1.1 | lookup 116.1, 125.3, 116.6 in its harness | lookup 137.84, **132.40**, **130.58** in its harness; host queues 140.41, 143.60, 142.59 (7045cd2, run record *Units Alone for Release 1.1*) | no, lookup on seeds 2 and 3 |
| four-state run, netlist smoke test | pass | 44 and 13 checks | 44 and 13 checks | yes |
| planted faults | all caught | 3 of 3 | 3 of 3 | yes |
| Murphi models | no error, planted bugs caught | 4.1 M and 465 k states, 7 of 7 (c6e8206) | 4,149,528 and 465,349 states, 7 of 7 | yes |

## Full size

Every seed of this run gave the Fmax of run 1.1-B on 9e85796 on every
clock, because synthesis gave the same netlist and nextpnr repeats a
placement for the same netlist, constraints and seed. The figures, worst
paths and placement picture are therefore those of the run record
*Full-Size Run 1.1-B on 9e85796*, and its committed seed's checks were run
again here from this commit's scripts:

    PASS: 1850 crossing paths, every one within its bound
    Gray pointer buses 40, worst skew 1.16 ns (g_port[0].u_port.u_rx_fifo.g_read_gray[*], 10 bits)
    PASS: worst hold slack 161 ps
    PASS: the QSPI budget closes
    committed seed 3 meets timing; other seeds meeting timing: 2, 4

Seed 1 misses core_clk by 7.9% on the update engine's busy flag into the
register block's read multiplexer (known issue 1 of the README). The lookup
alone misses 133 MHz on two seeds of this RTL (run record *Units Alone for
Release 1.1*), the one target of the release work that is not met.

## Not checked

Nothing was run on a board, so every figure marked assumed in the
interface document stands. The run times are those of runs side by side
on one machine. The parser, port, counters, register bus and return path
alone were not run again on this commit, and their figures come from the
commits named in the table. The parser's RTL is unchanged since a76bbbf.
