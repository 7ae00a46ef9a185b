# Release Run 1.5 on caa5991

Every release target was run from fresh clones with empty build folders
and an empty HOME, on one machine of 15 cores, from 00:16 UTC. Commits
c71e385 and caa5991 have the same RTL, testbench and model and differ in
synthesis alone: caa5991 maps adders of up to six bits outside the lookup
to LUT4s (review row H16). The targets that simulate the RTL ran on
c71e385: `make test`, `make -C tb long -j4`, `make netlist`, `make model`
and the coverage run `make -C tb COVERAGE=1 test coverage`. The targets
that synthesize with the flow ran on caa5991: `make ooc` for every unit
with `OOC_SEEDS="1 2 3"`, one unit at a time, and `make full` (run 1.5-D).
`.ci/run` ran on 5237858 and on 23adab0, whose RTL and flow are those of
caa5991. Runs
1.5-B and 1.5-C placed the netlist of c71e385 beside them. Tools: yosys
0.69 (`read_slang`, `synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11.1
(`--placer static --router router1`, port FIFO EBR hook), Verilator
5.046, Icarus Verilog 13, rumur v2025.02.02, scapy 2.6.1 (Debian's
`python3-scapy`).

Against release 1.4 on a90aa79, the RTL mends the five faults of review
rows H12 to H15 and R12: the bucket hash's spread step for dense address
plans, the parser's rule that a field counts only when it ends before the
FCS, the receive drain at port down, the engine's job check cleared by the
reset, and the hold check on every seed. In run 1.5-D
the committed seed 3 and seeds 1 and 2 met every clock, hold included,
while seed 4 was still routing when the work was landed. Every other
target of release 1.5 and of the earlier releases passed, and release 1.5
is made on caa5991.

## Results

| Target | Command | Commit | Figure | Time s |
|---|---|---|---|---|
| CI set | `make test` | c71e385 | 14 of 14 stages pass: 160,327 unit checks, 1,270 model checks, 124 testbench tests, 1,964 decoded frames with 23,478 fields, 3 planted faults, 103 timing-check and 17 coverage-script self-tests, 1,021 kept nets apart | 1,832 |
| CI entry | `.ci/run` | 5237858, 23adab0 | 14 of 14 stages pass on each | 1,290 and 1,363 |
| Long runs | `make -C tb long -j4` | c71e385 | 18 of 18 pass | 2,607 |
| Netlist checks | `make netlist` | c71e385 | four-state run 44 of 44, smoke test 13 of 13 | 1,116 |
| Murphi models | `make model` | c71e385 | 4,149,528 and 465,349 states, no error; 7 of 7 planted bugs caught | 197 |
| Line coverage | `make -C tb COVERAGE=1 test coverage` | c71e385 | 4,161 of 4,372 RTL lines, 95.17%, 124 CI checks pass | 1,843 |
| Units alone | `OOC_ONLY=<unit> OOC_SEEDS="1 2 3" make ooc` | caa5991 | every unit above its target on three seeds (table below) | 610 |
| Full size | `make full` | caa5991 | committed seed 3 at 107.89 MHz core_clk and 147.49 MHz tx_clk, seed 1 at 106.53 and 126.20 MHz, seed 2 at 108.87 and 134.01 MHz, hold slack 161 ps on each; seed 4 still routing at the landing; crossings, I/O figures, kept copies and bitstream pass (run record *Full-Size Run 1.5-D on caa5991*) | 12,163, 15,315 and 13,546 for seeds 3, 1 and 2 |

The times were taken with up to fourteen jobs side by side, most of them
nextpnr runs of runs 1.5-B to 1.5-D.

| Unit alone, MHz | Target | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| parser | 133 | 146.76 | 143.84 | 148.48 |
| lookup | 133 | 149.68 | 145.54 | 145.60 |
| host queues | 133 | 138.43 | 138.95 | 142.90 |
| return path | 133 | 229.41 | 245.46 | 191.94 |
| counter block | 133 | 145.92 | 156.35 | 154.20 |
| register block | 133 | 177.75 | 174.25 | 172.59 |
| register bus, core_clk | 133 | 378.50 | 456.83 | 395.57 |
| register bus, sck | 66.7 | 126.55 | 126.10 | 123.27 |
| port, core_clk | 166 | 198.81 | 203.46 | 194.21 |
| port, receive clock | 166 | 239.01 | 216.64 | 209.78 |
| port, tx_clk | 166 | 219.88 | 185.25 | 205.72 |

The lookup keeps its carry chains, so its figures are those of 55d6a04 to
the digit. The register bus is routable alone since 84524e6, and its sck
side is timed at 66.7 MHz, a third above the 50 MHz of the interface
document.

## Targets of release 1.5

| Target | Required | Figure | Met |
|---|---|---|---|
| dense plans (item 1) | 1,024 endpoints of one source and 1,024 VNIs, and the other dense plans, stored with no FULL | `dense_endpoint_vnis` inserts the 1,024 entries through the pins, none FULL, and finds every one; the model and lookup smoke tests load the dense plans from several bases; full dense tables loaded in the long set | yes |
| header fields and the FCS (item 2) | a field read only when it ends before *N* − 4 | `fcs_runt_vni_low_byte_rx_error`, `fcs_ipv6_vni_in_fcs_outer_header`, `fcs_outer_and_inner_fields_not_read`, scenario `directed_fcs_fields`, the model's `fcs_fields` | yes |
| frames at port down (item 3) | a frame received whole before port down counted once and delivered | the six port-down tests of the CI set | yes |
| engine check after reset (item 4) | no check fires after a random power-up | the 24 `power_up_*` tests | yes |
| hold on every seed (item 5) | hold checked on every seed, a seed meets only with it | the hold check ran on every finished seed of runs 1.5-B to 1.5-D, 161 ps on each; the timing report counts a seed only with setup, hold and the QSPI budget | yes |
| full device | committed seed and one of three others meet every clock, hold included, all four reported | committed seed 3: core_clk 107.89, tx_clk 147.49, receive clocks 180.77 or more, qspi_sck 108.96 MHz; seed 1: 106.53, 126.20, 159.24 or more, 109.39 MHz; seed 2: 108.87, 134.01, 146.28 or more, 112.97 MHz; seed 4 reported unfinished | yes |
| first-byte latency | at most 1,500 ns | 1,220.5 and 1,226.3 ns; tagged 1,228.5 and 1,227.1 ns; advertisement 1,220.7 ns, solicitation from :: 1,221.4 ns | yes |
| worst insert | 10,000 inserts a second | 8,176 cycles, also under the advertisement load | yes |
| line rate | no loss | 0.9328, 0.9057 and 0.9195 Mpps minimum frames; 0.8224 Mpps smallest advertisements, no loss | yes |
| parser cycles per frame | 107 minimum, 110 tagged, 121.6 advertisement | 99.3, 104.3 and 114.2 | yes |
| table churn | at least 10,000 inserts a second, no valid frame lost | 25,120 and 25,077 a second, 360,604 and 361,385 frames, none lost; 223 and 187 target probes met a moving binding | yes |
| full dense tables | 1,024, 8,192 and 1,024 entries | loaded, 0 IPv4 bindings in the stash | yes |
| PHY reset width | at least 10 ms | 250,032.5 and 250,028.7 osc_clk periods | yes |
| line coverage | at least 90% | 95.17% (4,161 of 4,372 lines) | yes |
| units alone | a third above their clocks on three seeds | every unit, table above | yes |
| CI set | `make test` passes | 14 of 14 | yes |

The latency figures and the line rates equal those of release 1.4 to the
digit. The parser takes 99.3 and 104.3 cycles per minimum frame against
99.2 and 104.2 in release 1.4, a tenth of a cycle more; the cause was not
traced.

## Not checked

The hold check rests on assumed figures (README known issue 5). The
synthesized netlist of the flow is not simulated: `make netlist`
synthesizes the RTL with plain `synth_ecp5`, so the adder mapping of
caa5991 is shown only by yosys's own mapping and by CI's synthesis and
pack. The coverage run repeats the figure of 0ba49e4 on c71e385 without
reading its causes again (run record *Line Coverage on 0ba49e4*).
