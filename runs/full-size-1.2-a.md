# Full-Size Run 1.2-A on 2282d82

Commit 2282d82 registers the update engine's busy flag and carries the
lookup changes of the run record *Lookup Alone after Release 1.1*, with
which the lookup meets 133 MHz alone on three seeds. It was run as a
release run from a fresh clone with an empty build folder and an empty
HOME (`make full` beside `make -C tb long -j4`, `make test` and the
coverage run, `make netlist` and `make model`). Tools: yosys 0.69
(`read_slang`, `synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11.1 (`--placer
static --router router1`). The run was stopped after seeds 3 and 4 had
finished, because the committed seed missed core_clk; seeds 1 and 2 were
still routing and give no figure.

Synthesis gave 50,307 LUT, 43,277 FF and 186 of 208 EBR.

## Results

The Fmax of each clock of the two finished seeds is given in the
following table in MHz.

| Clock | Target | Seed 3 (committed) | Seed 4 |
|---|---|---|---|
| core_clk | 100 | **96.81** | **97.97** |
| tx_clk | 125 | 140.21 | 155.98 |
| receive clocks | 125 | 171.97 to 223.56 | 184.06 to 218.44 |
| qspi_sck | 55.6 | 97.30 | 103.56 |
| osc_clk | 25 | 230.52 | 268.31 |
| run time, s | | 3,619 | 3,299 |

    seed 3: ERROR: Max frequency for clock '$glbnet$core_clk': 96.81 MHz (FAIL at 100.00 MHz)
    seed 4: ERROR: Max frequency for clock '$glbnet$core_clk': 97.97 MHz (FAIL at 100.00 MHz)

## Worst paths

Both seeds end on the same path, outside the changed RTL: host port 6's
`port_up` register, which the register block, the host queues and the
return path read, was placed by the core, and its one net crossed to the
port's receive FIFO, whose read side gates on it:

    seed 3  port 6 port_up (122,28) -> (69,92) -> rx_fifo output_free -> queue[1] DI     1.50 ns logic, 8.83 ns routing (6.17 on the one net)
    seed 4  port 6 port_up (118,32) -> (72,92) -> rx_fifo output_free -> queue[2] CE     1.29 ns logic, 8.91 ns routing (5.69 on the one net)

Commit 4f7bb63 gives each port's receive gating a kept register of its
own, loaded from `port_up`, beside the FIFO (run record *Full-Size Run
1.2-B on 4f7bb63*, which also misses on the committed seed).

The picture shows the placement of seed 3: network ports orange, host
ports magenta, parsers blue, lookup red, host queues green, return path
olive, counters purple, register bus black.

![Placement of seed 3](full-size-1.2-a-placement.png)

## The other targets on 2282d82

The targets that finished before the stop passed: `make test` 12 of 12
stages in 1,447 s (77,886 unit checks, 389 model checks, 72 testbench
tests, 3 planted faults, 91 timing-check self-tests, kept copies apart by
the rules of that commit), `make netlist` 44 and 13 checks, `make model`
4,149,528 and 465,349 states with 7 of 7 planted bugs caught, and the
coverage run 3,488 of 3,717 RTL lines (93.84%). `make -C tb long`
printed "13 passed, 0 failed" and ended before the stop. The
crossing report, hold check, I/O figures and bitstream were not reached.
