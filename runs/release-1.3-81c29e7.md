# Release Run 1.3 on 81c29e7

Every release target of release 1.3 was run on commit 81c29e7 from a fresh
clone with an empty build folder and an empty HOME, on one machine of 15
cores: `make test`, then the coverage run
`make -C tb COVERAGE=1 test coverage`; `make -C tb long -j4`;
`make netlist`, then `make ooc` for the parser and the lookup harness, each
on seeds 1 to 3; `make model`, because the lookup's RTL changed; and
`make full`. Tools: yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`),
nextpnr-ecp5 0.11.1 (`--placer static --router router1`), Verilator 5.046,
Icarus Verilog, rumur.

Commit 81c29e7 differs from 4e449b9 only in the lookup arbiter: its turn
moves in the free cycle after a grant, from the registered grant, which
takes the lookup alone back over 133 MHz on every seed. Every target
passed except the full device, which did not route in four hours on any
seed. The release is therefore not made, and release 1.2 on 9608254 stays
the last release.

## Results

| Target | Command | 81c29e7 | Time s |
|---|---|---|---|
| CI set | `make test` | 12 of 12 stages pass: 138,813 unit checks, 572 model checks, 81 testbench tests, 3 planted faults, 91 timing-check self-tests, 966 kept nets apart | 840 |
| Long runs | `make -C tb long -j4` | 17 of 17 pass | 2,224 |
| Netlist checks | `make netlist` | four-state run 44 of 44, smoke test 13 of 13 | 1,044 |
| Murphi models | `make model` | 4,149,528 and 465,349 states, no error; 7 of 7 planted bugs caught | 232 |
| Line coverage | `make -C tb COVERAGE=1 test coverage` | 3,926 of 4,164 RTL lines, 94.28%, unreached lines listed by cause in the run record *Line Coverage on 81c29e7* | 1,104 |
| Parser alone | `OOC_ONLY=decap_parser OOC_SEEDS="1 2 3" make ooc` | 152.95, 154.46 and 150.69 MHz | 78 |
| Lookup alone | `tests/unit/lookup/pnr.sh`, seeds 1 to 3 | 145.18, 143.06 and 137.10 MHz | 618 |
| Full size | `make full` | no seed routed within the four-hour limit (run record *Full-Size Run 1.3-I on 81c29e7*) | 14,400 |

Synthesis: 52,461 LUT (46,077 LUT4 and 3,192 CCU2C), 392 distributed RAMs,
49,510 FF and 186 of 208 EBR. The testbench figures (latency, line rate,
churn) are those of 4e449b9 to the digit, because the turn moves to the
same requester in every cycle that reads it and every test ran for the
same simulated time.

## Targets of releases 1.0 to 1.3

The following table gives every target of the four releases with its
figure on 9608254 (run record *Release Run 1.2 on 9608254*) and on
81c29e7.

| Target | Required | 9608254 | 81c29e7 | Met on 81c29e7 |
|---|---|---|---|---|
| core_clk on the full device | committed seed and one other (release 1.3) | seeds 3 and 2 of four | no seed routed in four hours (run 1.3-I); without the EBR hook seeds 3 and 2 at 67.11 and 96.49 MHz (run 1.3-J) | no |
| other clocks on the full device | 125 MHz ports, 55.6 MHz qspi_sck, 25 MHz osc_clk | all seeds | met on seeds 3 and 2 of run 1.3-J; not routed in run 1.3-I | no, for want of a routed committed run |
| parser alone | 133 MHz | 148.46 to 156.15 MHz on a76bbbf | 152.95, 154.46, 150.69 MHz | yes |
| lookup alone | 133 MHz on three seeds | 146.11, 139.28, 143.06 MHz (2282d82) | 145.18, 143.06, 137.10 MHz | yes |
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
| line coverage | at least 90% | 93.87% | 94.28% (3,926 of 4,164 lines) | yes |
| CI set | `make test` passes | 12 of 12 | 12 of 12 | yes |

## Causes of the misses

The full device: with the port FIFO EBR held beside their banks, the
router left 5% to 25% more arcs than without, and no seed finished. The
same netlist without the hook routed seeds 3 and 2 (run 1.3-J), which ended
on a host queue flag and on the counter scan's select ring, each placed far
from one of its loads. Commit 8314023 gives both kept copies and places
without the hook. Its full-size run had not ended when this record was
written.
