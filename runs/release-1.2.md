# Release Run 1.2 on 9608254

Every release target was run on commit 9608254 from a fresh clone with an
empty build folder and an empty HOME, side by side on one machine of 15
cores: `make full` on four seeds, and beside it `make -C tb long -j4`,
`make test` followed by `make -C tb COVERAGE=1 test coverage`, and
`make netlist` followed by `make model`. Tools: yosys 0.69 (`read_slang`,
`synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11.1 (`--placer static --router
router1`), Verilator 5.046, Icarus Verilog 13, rumur.

Commit 9608254 brings back the lookup and engine RTL of 2282d82 and the
receive gating of 4f7bb63 (run records *Lookup Alone after Release 1.1*,
*Full-Size Run 1.2-A on 2282d82* and *Full-Size Run 1.2-B on 4f7bb63*),
and adds the two changes for the worst paths of run 1.2-B: the register
block reads the port states through a kept register of its own, and each
return path's held and complete counts take its take and STATUS flags one
cycle late, with a start rule that subtracts them (specification, sections
7.6 and 7.8; review row R32).

## Results

| Target | Command | 9608254 | Time s |
|---|---|---|---|
| CI set | `make test` with an empty HOME | 12 of 12 stages pass: 77,891 unit checks, 389 model checks, 72 testbench tests, 3 planted faults, 91 timing-check self-tests, kept copies apart | 1,011 |
| Long runs | `make -C tb long -j4` | 13 of 13 pass | 2,946 |
| Netlist checks | `make netlist` | four-state run 44 of 44, smoke test 13 of 13 | 1,328 |
| Murphi models | `make model` | 4,149,528 and 465,349 states, no error; 7 of 7 planted bugs caught | 266 |
| Line coverage | `make -C tb COVERAGE=1 test coverage` | 3,504 of 3,733 RTL lines, 93.87% (printed 93.00%) | 1,298 |
| Full size | `make full` | exit 0: kept copies, crossing report, hold check, I/O figures, timing report ("committed seed 3 meets timing; other seeds meeting timing: 2"), bitstream | 9,451 |

The Fmax of each clock on each seed is given in the following table in
MHz, from the timing report of `make full`.

| Clock | Target | Seed 3 (committed) | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 100 | 105.76 | **96.13** | 109.03 | **94.09** |
| tx_clk | 125 | 131.37 | 157.73 | 140.49 | 164.39 |
| receive clocks | 125 | 153.85 to 229.25 | 132.05 to 221.29 | 182.48 to 220.90 | 190.33 to 217.53 |
| qspi_sck | 55.6 | 109.48 | 111.66 | 117.40 | 111.43 |
| osc_clk | 25 | 267.24 | 240.96 | 281.37 | 257.47 |
| run time, s | | 2,707 | 8,975 | 3,057 | 2,657 |

Checks of the committed seed: 945 kept nets, no bit shared, 32 constant and
listed; 1,850 crossing paths within their bounds, Gray skew 1.20 ns, worst
register write/read 7.66 of 10 ns; hold +161 ps over 94,509 endpoints;
QSPI writes +5.72 ns setup and +8.22 ns hold, reads sampled half a cycle
late (−0.04 ns on the next rising edge, as in release 1.1). The bitstream
packs, 1,645,917 bytes, not committed. Synthesis: 50,324 LUT, 43,301 FF,
186 of 208 EBR.

## Figures of the release work

| Target | Required | 9608254 | Met |
|---|---|---|---|
| core_clk on the committed seed and others | the requirements: the committed seed and one other; the release work: the committed seed and two others | seeds 3 and 2 | the requirements' target yes; two others no |
| lookup alone at 133 MHz on three seeds | 133 MHz | lookup RTL and harness byte for byte those of 2282d82, which gave 146.11, 139.28 and 143.06 MHz on seeds 1 to 3 (not routed again) | yes |
| host queues alone at 133 MHz on three seeds | 133 MHz | host queue RTL unchanged since 7045cd2: 140.41, 143.60 and 142.59 MHz (not routed again) | yes |
| first-byte latency | ≤ 1,500 ns | 1,220.5 ns VXLAN/IPv4, 1,218.3 ns Geneve/IPv6 with 252 option bytes; tagged 1,213.9 and 1,219.9 ns | yes |
| line rate, minimum frames | no loss | untagged 0.9328 Mpps, tagged 0.9058 Mpps, mixed 0.919 Mpps per uplink over four and three host ports, no loss | yes |
| full dense tables | 1,024 endpoints, 8,192 IPv4 and 1,024 IPv6 bindings | loaded, 0 IPv4 bindings in the model's stash | yes |
| table churn | ≥ 10,000 inserts a second, no valid frame lost | 25,054 and 24,984 inserts and deletes a second (seed 1), 25,110 and 24,990 (seed 2), no valid frame of 368,960 and 368,889 lost, 46 parity errors on each seed repaired | yes |
| PHY reset width | ≥ 10 ms | PHY resets rose 250,032.5 osc_clk cycles after the power-up release and 250,028.7 after a lock loss | yes |
| line coverage | ≥ 90% | 93.87% | yes |

## Units alone

The two units whose RTL changed were routed alone afterwards with
`OOC_ONLY="return_path registers" OOC_SEEDS="1 2 3" make ooc` on the RTL
of 9608254, at 133 MHz:

| Unit | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| return path | 157.51 | 157.75 | 146.78 |
| register block | 182.62 | 183.39 | 161.55 |

## Worst paths

The two paths of run 1.2-B are gone. The failing seeds end in a parser:
its stream stage lies beside the receive FIFO or in one part of the
parser, and its valid and data reach the field decode and the capture
enables in another part 30 to 70 columns away, in front of five LUT
levels.

    seed 4  parser 2 rx slice out_data (X20) -> tag decode (X93) -> plain_go        10.63 ns
    seed 1  parser 3 rx slice out_valid -> take -> capture CE                       10.40 ns
    seed 3  host queue 2 half -> current_last -> take -> half LSR                    9.46 ns (meets)
    seed 2  stats s3_kind -> tenant_sum                                              9.17 ns (meets)

On seed 4 parser 2 lies at columns 81 to 99 and its port at columns 2 to
23. A second stream stage beside each parser, the change for this, was
routed in the run record *Full-Size Run 1.3-B on 63035ae* and missed on
the committed seed.

The picture shows the placement of seed 3: network ports orange, host
ports magenta, parsers blue, lookup red, host queues green, return path
olive, counters purple, register bus black.

![Placement of seed 3](release-1.2-placement.png)
