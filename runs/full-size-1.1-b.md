# Full-Size Run 1.1-B on 9e85796

`make full` was run on commit 9e85796 from a fresh clone with an empty
build folder and an empty HOME, with seed 3 kept as the committed seed,
chosen before the run. Tools as in run 1.1-A: yosys 0.69 (`read_slang`,
`synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11.1 (`--placer static --router
router1`). The machine ran CI, testbench runs and netlist checks beside it,
so the run times are long.

The RTL differs from run 1.1-A (fde3720) by the unused engine state dropped
in bf3b13b and by the three changes of 9e85796, one for each worst path of
run 1.1-A:

| Path of run 1.1-A | Seeds | Change |
|---|---|---|
| parser slot count to a capture enable, through the inner stream slice's in_ready gate placed at the host queues | 3 | `stream_slice` drives in_ready from a register equal in every cycle to the gate, which a simulation check asserts |
| lookup ready flag through one ready gate shared by the four parsers | 1, 4 | each parser takes the ready flag through a kept register of its own |
| engine result word multiplexer into the result EBR | 2 | the result EBR write is registered, one edge before the commit that makes the slot readable |

Synthesis gave 50,253 LUT, 43,273 FF and 186 of 208 EBR, and 933 kept
nets, 32 of them constant and listed. The netlist is the same, to the byte,
as that of the release run on 7045cd2.

## Results

The Fmax of each clock on each seed is given in the following table in
MHz, with run 1.1-A for comparison.

| Clock | Target | Seed 3 (committed) | Seed 1 | Seed 2 | Seed 4 | 1.1-A, seeds 3 / 1 / 2 / 4 |
|---|---|---|---|---|---|---|
| core_clk | 100 | 105.32 | 92.09 | 107.93 | 100.68 | 101.11 / 98.07 / 100.94 / 105.49 |
| tx_clk | 125 | 163.67 | 141.22 | 153.37 | 140.63 | 143.33 / 150.31 / 160.49 / 158.53 |
| receive clocks | 125 | 193.31 to 229.83 | 178.67 to 221.19 | 151.17 to 230.63 | 168.69 to 220.90 | 166.81 or more |
| qspi_sck | 55.6 | 107.11 | 115.55 | 104.45 | 108.30 | 114.60 / 108.65 / 109.55 / 115.82 |
| osc_clk | 25 | 224.92 | 236.29 | 197.75 | 267.02 | 266.88 or more |
| run time, s | | 3,588 | 4,169 | 6,342 | 7,528 | 5,769 / 3,319 / 3,209 / 4,403 |

The committed seed 3 and seeds 2 and 4 meet every clock. Seed 1 misses
core_clk by 7.9%. The timing report reads:

    committed seed 3 meets timing; other seeds meeting timing: 2, 4

## Worst paths

None of the three paths of run 1.1-A is among the worst. Seed 3 now ends
inside parser 0, from its input slice through the tag decode to a capture
enable, with the parser's logic spread over 37 columns. Seed 4 ends in a
return path, from its input stage through the buffer's write enable and
prefetch count, and seed 2 in the counters, from the register block's stats
address to a tenant RAM's read enable:

    seed 3  parser 0 rx slice -> live -> outer_tag -> capture_write -> capture CE      1.50 ns logic, 7.99 ns routing
    seed 2  registers stats_address -> port_collide -> tenant_read_enable (84,23)->(118,46) -> tenant RAM CEB   2.01 ns logic, 7.26 ns routing
    seed 4  return 0 near slice -> write_enable (74,4)->(45,4) -> prefetch carry -> complete  2.54 ns logic, 7.39 ns routing

Seed 1 misses on the update engine's busy flag into the register block's
read multiplexer. The command count's non-zero decode, which synthesis
shares with the engine's registered start flag, sits by the count in row
11, the gate after it in row 59, and the STATUS read value back in row 12:

    seed 1  engine command_count -> busy (43,11)->(43,59)->(71,12) -> STATUS read_value -> local_data   1.71 ns logic, 9.15 ns routing

A registered busy flag would remove this crossing. It was not made,
because this RTL already meets the closure target, and the release run was
made on the same RTL so that it repeats these placements.

## Checks

The checks of `make full` ran on the committed seed and passed, and
`make full` exited 0. They are given in the following table.

| Check | Result |
|---|---|
| kept copies | PASS, 933 kept nets, no bit shared, 32 constant and listed |
| crossing report | PASS, 1,850 paths within their bounds; worst 8.36 ns on the global reset (no bound), 8.15 of 40 ns on the delay controls, 7.83 of 10 ns on register write/read; Gray pointer skew 1.16 ns |
| hold check | PASS, +161 ps worst slack over 94,462 endpoints (derate 0.8 and 100 ps skew assumed) |
| I/O figures | PASS; qspi_io data 4.32 to 4.95 ns and enable 4.31 to 5.04 ns after the sck pin; read margin −0.04 ns on the next rising edge, +10.96 ns setup and +3.32 ns hold half a cycle late; write setup and hold margins +5.72 and +8.22 ns; cs_n recovery +0.74 ns |
| bitstream | `ecppack` packs seed 3 (1,643,241 bytes, not committed) |
| timing report | PASS, seeds 3, 2 and 4 meet every clock |

The crossing report of this run is that of 9e85796. The stricter global
reset and delay-control rules that followed it, with their self-tests,
were run by hand on the four routed seeds of this run and of run 1.1-A,
and each passes with the same 1,850 paths. The picture shows the placement of seed 3: network ports orange, host
ports magenta, parsers blue, lookup red, host queues green, return path
olive, counters purple, register bus black.

![Placement of seed 3](full-size-1.1-b-placement.png)

## Not run or not checked

The long testbench runs, `make netlist` and the coverage run belong to the
release run on 7045cd2, whose RTL is that of this run. Seed 1's margin was
not recovered.
