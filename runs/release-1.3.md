# Release Run 1.3 on 4e449b9

Every release target of release 1.3 was run on commit 4e449b9 from a fresh
clone with an empty build folder and an empty HOME, on one machine of 15
cores: `make test`, then the coverage run
`make -C tb COVERAGE=1 test coverage`; `make -C tb long -j4`;
`make netlist`, then `make ooc` for the parser and the lookup harness, each
on seeds 1 to 3; and `make model`, because the engine's RTL changed. Tools:
yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11.1
(`--placer static --router router1`), Verilator 5.046, Icarus Verilog,
rumur.

`make full` ran from a fresh clone of da86875, whose RTL, constraints and
flow 4e449b9 has unchanged. Commit 4e449b9 only fixes a table of the
specification, and its synthesized netlist from `make test` is byte for
byte the netlist that the run of da86875 places and routes (MD5
3ea93f5c742313eb46431f81dca4ad97), so the run stands for 4e449b9. That run
is run record *Full-Size Run 1.3-H on da86875*.

The release is not made. The full device does not close, and the lookup
alone misses 133 MHz on two seeds, as given below. Release 1.2 on 9608254
stays the last release.

## Results

| Target | Command | 4e449b9 | Time s |
|---|---|---|---|
| CI set | `make test` | 12 of 12 stages pass: 138,813 unit checks, 572 model checks, 81 testbench tests, 3 planted faults, 91 timing-check self-tests, 966 kept nets apart | 814 |
| Long runs | `make -C tb long -j4` | 17 of 17 pass | 1,946 |
| Netlist checks | `make netlist` | four-state run 44 of 44, smoke test 13 of 13 | 1,022 |
| Murphi models | `make model` | 4,149,528 and 465,349 states, no error; 7 of 7 planted bugs caught | 795 |
| Line coverage | `make -C tb COVERAGE=1 test coverage` | 3,920 of 4,158 RTL lines, 94.28%, unreached lines listed by cause in the run record *Line Coverage on 4e449b9* | 895 |
| Parser alone | `OOC_ONLY=decap_parser OOC_SEEDS="1 2 3" make ooc` | 152.95, 154.46 and 150.69 MHz | 59 |
| Lookup alone | `tests/unit/lookup/pnr.sh`, seeds 1 to 3 | **131.73**, **132.77** and 145.94 MHz | 373 |
| Full size | `make full` on da86875 | see run record *Full-Size Run 1.3-H on da86875* | |

Synthesis: 52,469 LUT (46,073 LUT4 and 3,198 CCU2C), 392 distributed RAMs,
49,510 FF and 186 of 208 EBR.

## Targets of releases 1.0 to 1.3

The following table gives every target of the four releases with its
figure on 9608254 (run record *Release Run 1.2 on 9608254*) and on
4e449b9.

| Target | Required | 9608254 | 4e449b9 | Met on 4e449b9 |
|---|---|---|---|---|
| core_clk on the full device | committed seed and one other (release 1.3) | seeds 3 and 2 of four | see run 1.3-H; best routed figure of this work 91.76 MHz (run 1.3-E, seed 2), committed seed 80.10 MHz (run 1.3-F) | no |
| other clocks on the full device | 125 MHz ports, 55.6 MHz qspi_sck, 25 MHz osc_clk | all seeds | see run 1.3-H | see run 1.3-H |
| parser alone | 133 MHz | 148.46 to 156.15 MHz on a76bbbf | 152.95, 154.46, 150.69 MHz | yes |
| lookup alone | 133 MHz on three seeds | 146.11, 139.28, 143.06 MHz (2282d82) | 131.73, 132.77, 145.94 MHz | no |
| host queues alone | 133 MHz on three seeds | 140.41 MHz or more (7045cd2) | RTL unchanged since 7045cd2, not routed again | yes, by identity |
| first-byte latency | at most 1,500 ns | 1,220.5 and 1,218.3 ns; tagged 1,213.9 and 1,219.9 ns | 1,220.5 and 1,226.3 ns; tagged 1,228.5 and 1,227.1 ns | yes |
| first-byte latency of ND frames | at most 1,500 ns | not present | advertisement 1,220.7 ns, solicitation from :: 1,221.4 ns | yes |
| line rate, minimum frames | no loss | 0.9328 Mpps untagged, 0.9058 tagged, 0.919 mixed | 0.9328, 0.9058 and 0.9195 Mpps, no loss | yes |
| line rate, smallest advertisements | no loss, four and three host ports, mixed | not present | 0.8224 Mpps per uplink, no loss | yes |
| parser cycles per frame | 107 minimum, 110 tagged, 121.6 advertisement | 95.2 and 99.2 | 99.3, 104.3 and 114.2 | yes |
| ND checks, model and RTL bit for bit | every rule of the interface, section 4.9 | not present | `nd_traffic`, `nd_cases`, the `nd_*` tests | yes |
| full dense tables | 1,024, 8,192 and 1,024 entries | loaded | loaded, 0 IPv4 bindings in the stash | yes |
| table churn | at least 10,000 inserts a second, no valid frame lost | 25,054 and 25,110 a second | 25,140 and 25,130 a second, 362,597 and 361,179 frames, none lost; 184 and 195 target probes met a moving binding | yes |
| worst insert | 10,000 inserts a second | 8,176 cycles measured, 8,636 counted | 8,176 cycles measured, also under the advertisement load | yes |
| PHY reset width | at least 10 ms | 250,032.5 and 250,028.7 periods | 250,032.5 and 250,028.7 periods | yes |
| line coverage | at least 90% | 93.87% | 94.28% | yes |
| CI set | `make test` passes | 12 of 12 | 12 of 12 | yes |

## Causes of the misses

The full device: since the late checks, the static placer's wirelength is
about 30% above that of the last closed run (1.3-C), and each routed seed
ends on a flag whose loop or fan-out crosses the die, a new one after each
fix (review rows R35 and R36, run records 1.3-D to 1.3-H).

The lookup alone: the scrub flag's register stage of 74f3fd0 changed the
engine's placement in the harness. Seed 1 ends in the engine's sequencer
(`state` to the `after` flags, 7.59 ns, 5.53 ns of routing), seed 2 in the
arbiter (`ready_arbiter` to `after_last`, 7.53 ns). Without that stage, on
3853984, the harness gave 147.80, 143.82 and 141.04 MHz.
