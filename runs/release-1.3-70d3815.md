# Release Run 1.3 on 70d3815

Every release target of release 1.3 was run on commit 70d3815 from a fresh
clone with an empty build folder and an empty HOME, on one machine of 15
cores: `make test`, then the coverage run
`make -C tb COVERAGE=1 test coverage`; `make -C tb long -j4`;
`make netlist`, then `make ooc` for the parser and the lookup harness, each
on seeds 1 to 3; `make model`; and `make full` from a clone of its own
(run 1.3-P). The host queues and the counter block were also run alone
(`OOC_ONLY="host_queues stats" OOC_SEEDS="1 2 3" make ooc`), because their
RTL changed. Tools: yosys 0.69 (`read_slang`,
`synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11.1
(`--placer static --router router1`), Verilator 5.046, Icarus Verilog,
rumur.

Against the release run on 81c29e7, commit 70d3815 keeps the report's
capture in distributed RAM (review row R38), registers the counter scan's
advance with a kept copy for each port (R39), keeps the host queue's half
and head registers apart from their copies, and registers each queue's
admission and each port's receive FIFO reset beside them (run records
*Full-Size Run 1.3-M on 3f152ea* to *Full-Size Run 1.3-P on 70d3815*).
Every target of release 1.3 passed, and release 1.3 is made on 70d3815.
Of the earlier releases' targets, the host queues alone miss 133 MHz on
seed 2 of three by 0.14 MHz (README known issue 2).

## Results

| Target | Command | 70d3815 | Time s |
|---|---|---|---|
| CI set | `make test` | 12 of 12 stages pass: 139,215 unit checks, 572 model checks, 81 testbench tests, 3 planted faults, 96 timing-check self-tests, kept nets apart with three pairs of copies | 903 |
| Long runs | `make -C tb long -j4` | 17 of 17 pass | 2,293 |
| Netlist checks | `make netlist` | four-state run 44 of 44, smoke test 13 of 13 | 1,171 |
| Murphi models | `make model` | 4,149,528 and 465,349 states, no error; 7 of 7 planted bugs caught | 313 |
| Line coverage | `make -C tb COVERAGE=1 test coverage` | 3,976 of 4,214 RTL lines, 94.35%, unreached lines listed by cause in the run record *Line Coverage on 70d3815* | 1,187 |
| Parser alone | `OOC_ONLY=decap_parser OOC_SEEDS="1 2 3" make ooc` | 141.06, 148.17 and 150.49 MHz | 74 |
| Lookup alone | `tests/unit/lookup/pnr.sh`, seeds 1 to 3 | 145.18, 143.06 and 137.10 MHz | 634 |
| Full size | `make full` | committed seed 3 at 101.80 MHz core_clk and seeds 1 and 4 at 104.74 and 100.91 MHz meet every clock; seed 2 94.18 MHz (run record *Full-Size Run 1.3-P on 70d3815*) | 5,704 |

Synthesis: 51,709 LUT (45,325 LUT4 and 3,192 CCU2C), 520 distributed RAMs,
47,215 FF and 186 of 208 EBR. The placer counted 57,323 logic cells (68%)
and 47,203 flip-flops.

## Targets of releases 1.0 to 1.3

The following table gives every target of the four releases with its
figure on 9608254 (run record *Release Run 1.2 on 9608254*) and on
70d3815.

| Target | Required | 9608254 | 70d3815 | Met on 70d3815 |
|---|---|---|---|---|
| core_clk on the full device | committed seed and one other (release 1.3) | seeds 3 and 2 of four | seeds 3, 1 and 4 of four: 101.80, 104.74 and 100.91 MHz | yes |
| other clocks on the full device | 125 MHz ports, 55.6 MHz qspi_sck, 25 MHz osc_clk | all seeds | all seeds: tx_clk 145.07 MHz or more, receive clocks 140.69 MHz or more, qspi_sck 83.67 MHz or more | yes |
| crossings, hold, I/O figures, kept copies | pass on the committed seed | pass | 1,850 crossing paths within bounds, hold slack 161 ps, QSPI budget closes, kept copies apart | yes |
| parser alone | 133 MHz | 148.46 to 156.15 MHz on a76bbbf | 141.06, 148.17, 150.49 MHz | yes |
| lookup alone | 133 MHz on three seeds | 146.11, 139.28, 143.06 MHz (2282d82) | 145.18, 143.06, 137.10 MHz | yes |
| host queues alone | 133 MHz on three seeds | 140.41 MHz or more (7045cd2) | 139.70, 132.86, 137.23 MHz | **no**, seed 2 by 0.14 MHz |
| first-byte latency | at most 1,500 ns | 1,220.5 and 1,218.3 ns; tagged 1,213.9 and 1,219.9 ns | 1,220.5 and 1,226.3 ns; tagged 1,228.5 and 1,227.1 ns | yes |
| first-byte latency of ND frames | at most 1,500 ns | not present | advertisement 1,220.7 ns, solicitation from :: 1,221.4 ns | yes |
| line rate, minimum frames | no loss | 0.9328 Mpps untagged, 0.9058 tagged, 0.919 mixed | 0.9328, 0.9057 and 0.9195 Mpps offered, no loss | yes |
| line rate, smallest advertisements | no loss, four and three host ports, mixed | not present | 0.8224 Mpps per uplink, no loss | yes |
| parser cycles per frame | 107 minimum, 110 tagged, 121.6 advertisement | 95.2 and 99.2 | 99.2, 104.2 and 114.2 | yes |
| ND checks, model and RTL bit for bit | every rule of the interface, section 4.9 | not present | `nd_traffic`, `nd_cases`, the `nd_*` tests | yes |
| full dense tables | 1,024, 8,192 and 1,024 entries | loaded | loaded, 0 IPv4 bindings in the stash | yes |
| table churn | at least 10,000 inserts a second, no valid frame lost | 25,054 and 25,110 a second | 25,130 and 25,130 a second, 362,970 and 361,179 frames, none lost; 145 and 197 target probes met a moving binding | yes |
| worst insert | 10,000 inserts a second | 8,176 cycles measured, 8,636 counted | 8,176 cycles measured, also under the advertisement load | yes |
| PHY reset width | at least 10 ms | 250,032.5 and 250,028.7 periods | 250,032.5 and 250,028.7 periods | yes |
| line coverage | at least 90% | 93.87% | 94.35% (3,976 of 4,214 lines) | yes |
| CI set | `make test` passes | 12 of 12 | 12 of 12 | yes |

The first-byte latencies equal those of 81c29e7 to the digit, although
each queue now applies its admission a cycle later; the cause was not
traced. The table churn figures differ from 81c29e7 in the frame counts and
key moves, and were not traced either.

## Not checked

The hold check rests on assumed figures (README known issue 5). The
commits after 70d3815 add only run records and documents.
