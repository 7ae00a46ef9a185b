# Release Run 1.4 on a90aa79

Every release target was run on commit a90aa79 from fresh clones with empty
build folders and an empty HOME, on one machine of 15 cores, from 05:07 UTC:
`make test`, then `make -C tb long -j4` and `make netlist`; the coverage
run `make -C tb COVERAGE=1 test -j3` and `make -C tb COVERAGE=1 coverage`
in a clone of its own; `make ooc` for the parser, the lookup, the host
queues, the return path and the counter block, each with
`OOC_SEEDS="1 2 3"`; `make model`; and, beside all of them, `make full`
(run 1.4-C). Tools: yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`),
nextpnr-ecp5 0.11.1 (`--placer static --router router1`, port FIFO EBR
hook), Verilator 5.046, Icarus Verilog 13, rumur v2025.02.02, scapy 2.6.1
(Debian's `python3-scapy`).

Against release 1.3 on 70d3815, commit a90aa79 holds the release 1.4
hardening (run record *Release 1.4 Hardening on 3fb4723*), the counter
scan's registered advance (review row H9), the parser's local copy of the
response valid (H10) and its taken grant of the target probe (H11), and
places with the port FIFO EBR hook (run record *Full-Size Run 1.4-C on
a90aa79*). Every target of release 1.4 passed, every
target of the earlier releases passed too, and release 1.4 is made on
a90aa79.

## Results

| Target | Command | a90aa79 | Time s |
|---|---|---|---|
| CI set | `make test` | 14 of 14 stages pass: 139,223 unit checks, 572 model checks, 89 testbench tests, 1,943 decoded frames, 3 planted faults, 96 timing-check and 17 coverage-script self-tests, kept nets apart | 688 |
| Long runs | `make -C tb long -j4` | 17 of 17 pass | 1,687 |
| Netlist checks | `make netlist` | four-state run 44 of 44, smoke test 13 of 13 | 657 |
| Murphi models | `make model` | 4,149,528 and 465,349 states, no error; 7 of 7 planted bugs caught | 171 |
| Line coverage | `make -C tb COVERAGE=1 test coverage` | 4,056 of 4,293 RTL lines, 94.48%, unreached lines listed by cause in the run record *Line Coverage on a90aa79* | 658 |
| Parser alone | `OOC_ONLY=decap_parser OOC_SEEDS="1 2 3" make ooc` | 150.33, 157.16 and 153.94 MHz | 54 |
| Lookup alone | `OOC_ONLY=lookup_top OOC_SEEDS="1 2 3" make ooc` | 145.94, 142.57 and 145.10 MHz | 336 |
| Host queues alone | `OOC_ONLY=host_queues OOC_SEEDS="1 2 3" make ooc` | 136.26, 142.71 and 138.73 MHz | 85 |
| Return path alone | `OOC_ONLY=return_path OOC_SEEDS="1 2 3" make ooc` | 192.75, 194.86 and 194.48 MHz | 17 |
| Counter block alone | `OOC_ONLY=stats OOC_SEEDS="1 2 3" make ooc` | 143.66, 152.70 and 160.59 MHz | 41 |
| Full size | `make full` | every seed meets every clock: committed seed 3 at 106.07 MHz core_clk and seeds 1, 2 and 4 at 102.84, 108.58 and 102.85 MHz; crossings, hold, I/O figures and kept copies pass, bitstream packed (run record *Full-Size Run 1.4-C on a90aa79*) | 13,998 |

Synthesis: 51,777 LUT (45,393 LUT4 and 3,192 CCU2C), 520 distributed RAMs,
47,403 FF and 186 of 208 EBR. The placer counted 57,391 logic cells (68%)
and 47,391 flip-flops.

The units alone give the figures of their earlier runs to the digit where
their RTL is unchanged: the lookup those of 0533a7e, and the host queues,
the return path and the counter block those of 3fb4723 and 2190e08. The
times of the first 50 minutes were taken with up to 14 jobs side by side.

## Targets of releases 1.0 to 1.4

The following table gives every target of the five releases with its
figure on 70d3815 (run record *Release Run 1.3 on 70d3815*) and on
a90aa79.

| Target | Required | 70d3815 | a90aa79 | Met on a90aa79 |
|---|---|---|---|---|
| core_clk on the full device | committed seed and two others (release 1.4) | seeds 3, 1 and 4 of four: 101.80, 104.74 and 100.91 MHz | every seed of four: 106.07 (committed seed 3), 102.84, 108.58 and 102.85 MHz | yes |
| other clocks on the full device | 125 MHz ports, 55.6 MHz qspi_sck, 25 MHz osc_clk | all seeds: tx_clk 145.07 MHz or more, receive clocks 140.69 MHz or more, qspi_sck 83.67 MHz or more | all seeds: tx_clk 142.51 MHz or more, receive clocks 148.35 MHz or more, qspi_sck 103.63 MHz or more | yes |
| crossings, hold, I/O figures, kept copies, bitstream | pass on the committed seed | 1,850 crossing paths within bounds, hold slack 161 ps, QSPI budget closes, kept copies apart | 1,850 crossing paths within bounds, hold slack 161 ps, QSPI budget closes, 1,005 kept nets and the listed copies apart, bitstream packed | yes |
| parser alone | 133 MHz on three seeds (release 1.4) | 141.06, 148.17, 150.49 MHz | 150.33, 157.16, 153.94 MHz | yes |
| lookup alone | 133 MHz on three seeds | 145.18, 143.06, 137.10 MHz (lookup harness) | 145.94, 142.57, 145.10 MHz (`make ooc`) | yes |
| host queues alone | 133 MHz on three seeds | 139.70, 132.86, 137.23 MHz | 136.26, 142.71, 138.73 MHz | yes |
| scrub clear, return path write, queue writer rows registered; order, counts and latency kept (release 1.4) | each change in the RTL, no figure worse | not present | registered (review rows H1 to H3); CI and long sets pass; first-byte latency equal to 70d3815 | yes |
| copies that synthesis merges (release 1.4) | kept apart and listed, or removed | engine's job table, ready and sweep copies and the report's row register merged | removed, or kept and listed for the kept-copy check, which passes | yes |
| independent decode of the test frames (release 1.4) | every ND, ARP and extension-chain frame, the fields the checks use | not present | 1,943 frames, 23,358 fields, no disagreement | yes |
| pending STATUS tests and the move race (release 1.4) | a port down in the pending window, a second seed, a cuckoo move between the two probes | not present | six `nd_pending_*` tests on two seeds, `nd_race_target`, `nd_race_source` | yes |
| first-byte latency | at most 1,500 ns | 1,220.5 and 1,226.3 ns; tagged 1,228.5 and 1,227.1 ns | 1,220.5 and 1,226.3 ns; tagged 1,228.5 and 1,227.1 ns | yes |
| first-byte latency of ND frames | at most 1,500 ns | advertisement 1,220.7 ns, solicitation from :: 1,221.4 ns | advertisement 1,220.7 ns, solicitation from :: 1,221.4 ns | yes |
| line rate, minimum frames | no loss | 0.9328, 0.9057 and 0.9195 Mpps offered, no loss | 0.9328, 0.9057 and 0.9195 Mpps offered, no loss | yes |
| line rate, smallest advertisements | no loss, four and three host ports, mixed | 0.8224 Mpps per uplink, no loss | 0.8224 Mpps per uplink, no loss | yes |
| parser cycles per frame | 107 minimum, 110 tagged, 121.6 advertisement | 99.2, 104.2 and 114.2 | 99.2, 104.2 and 114.2 | yes |
| ND checks, model and RTL bit for bit | every rule of the interface, section 4.9 | `nd_traffic`, `nd_cases`, the `nd_*` tests | `nd_traffic`, `nd_cases`, the `nd_*` tests | yes |
| full dense tables | 1,024, 8,192 and 1,024 entries | loaded, 0 IPv4 bindings in the stash | loaded, 0 IPv4 bindings in the stash | yes |
| table churn | at least 10,000 inserts a second, no valid frame lost | 25,130 and 25,130 a second, 362,970 and 361,179 frames, none lost; 145 and 197 target probes met a moving binding | 25,130 and 25,130 a second, 362,970 and 361,179 frames, none lost; 145 and 197 target probes met a moving binding | yes |
| worst insert | 10,000 inserts a second | 8,176 cycles measured, also under the advertisement load | 8,176 cycles measured, also under the advertisement load | yes |
| PHY reset width | at least 10 ms | 250,032.5 and 250,028.7 periods | 250,032.5 and 250,028.7 periods | yes |
| line coverage | at least 90% | 94.35% (3,976 of 4,214 lines) | 94.48% (4,056 of 4,293 lines) | yes |
| CI set | `make test` passes | 12 of 12 | 14 of 14 | yes |

The long set, the latency figures and the parser's cycles per frame equal
those of 70d3815 to the digit, as they did on 3fb4723. The latency tests
measure at the pins, and the path they measure is traced in the run record
*Release 1.4 Hardening on 3fb4723*.

## Not checked

The hold check rests on assumed figures (README known issue 5). The H11
change's simulation check, which compares the parser's target flags with
flags cleared by the grant directly, was written together with the change
and seen to fail on a planted fault. The unit test of the target probe's
grant (`tests/unit/target_grant`) was written from the specification after
this run and is not part of it. It passes on the RTL of a90aa79 with 20,435
checks, and fails on a planted offer that stays up after its grant. It
cannot see an in-flight flag set a cycle late, which only the parser's own
check catches, and its held-grant variant found that a probe held 35 cycles
or more before its grant takes the next frame's VNI into its request
(README known issue 25). The RTL and flow of the commits after a90aa79 are
those of a90aa79.
