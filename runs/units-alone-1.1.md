# Units Alone for Release 1.1

The lookup was placed and routed in its harness
(`tests/unit/lookup/pnr.sh`, 133 MHz, `--placer static --router router1`)
and the host queues and return path out of context with `flow/ooc.sh`
(133 MHz, `--placer static`), each on seeds 1, 2 and 3 with `OOC_SEEDS` for
the units. Tools: yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`),
nextpnr-ecp5 0.11.1. The before figures are those of commit 13699b7, whose
lookup, queue and return-path RTL is that of the release 1.0 commit
537a881. Every step was run from a copy of the sources taken when it
started, with at most four nextpnr processes at once.

## Cause

The harness gave the release figures again: 116.05, 125.27 and 116.56 MHz.
Each worst path began in the update engine's sequencer, whose 42 states
were six binary bits decoded in front of every register they steer.

    seed 1  engine state -> arbiter choice -> after_last           1.46 ns logic, 6.70 ns routing
    seed 2  child_count carry chain -> engine next state             2.40 ns logic, 5.13 ns routing
    seed 3  engine state -> six LUTs -> clean_mask enable            1.25 ns logic, 6.87 ns routing

The host queues already met 133 MHz on all three seeds (137.16 MHz or
more), inside a writer's spare-row logic, and are unchanged.

## Fix

The state was made one-hot and the job request became the `S_ISSUE` bit
(step 1). This alone lost ground, because synthesis turned the constant
loads of `job_slot` into a synchronous reset that carried the register's
whole enable, and that reset became the worst path on every seed:

    step 1, seed 2  state[40] -> 7 LUTs -> job_slot LSR (setup 0.36 ns)    1.66 ns logic, 6.72 ns routing

Step 2 registered the decisions that the states act on: the placement of
an INSERT or a FIND, the search limits, the reinsert flag and the parity
flags. The worst paths then left the sequencer. Steps 3 and 4 took the
constant loads off `job_slot` and moved the last single-seed paths into
registers: the stash occupancy multiplexer, the grant that steered the
request multiplexer, the done flags that steer the 216-bit probe
registers, and the LUT RAM read in front of the tenant fold. The steps are
given in the following table, with the harness's LUT4 and FF.

| Step | Commit | Change | LUT4 / FF |
|---|---|---|---|
| base | 13699b7 | release 1.0 lookup | 16,245 / 16,631 |
| 1 | b855481, without its search limits | one-hot state, command check a cycle early, binding RAM stage | 16,165 / 18,514 |
| 2 | not committed alone | step 1 and registered placement, search limits, reinsert and parity flags | 16,167 / 18,536 |
| 3 | 47dd778 | step 2 and no constant load of a job slot or row | 16,185 / 18,536 |
| 4 | 9797f4c | step 3 and engine stash select, grant index, done flags and carry register | 16,153 / 18,763 |
| 5 | not kept | step 4 and a registered result RAM write and last-row flag | |

Step 4 is the committed RTL. The binding RAM stage adds 1,512 FF and one
cycle to the verdict, which is now 22 cycles from grant to response.

## Results

The routed Fmax of each seed is given in the following table in MHz,
against 133.

| Unit | Step | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| lookup in its harness | base | 116.05 | 125.27 | 116.56 |
| | 1 | 114.19 | 108.66 | 117.21 |
| | 2 | 131.39 | 134.14 | 128.90 |
| | 3 | | 121.62 | |
| | 4 | 133.07 | 133.14 | 134.55 |
| | 5, not kept | 140.00 | 133.73 | 132.63 |
| host queues | base and 4 (same RTL) | 141.52 | 137.16 | 141.16 |
| return path | base | 156.79 | | |
| | 4 | 150.24 | | |

    ERROR: Max frequency for clock '$glbnet$clk$TRELLIS_IO_IN': 116.05 MHz (FAIL at 133.01 MHz)
    Info: Max frequency for clock '$glbnet$clk$TRELLIS_IO_IN': 133.07 MHz (PASS at 133.01 MHz)

The first line is seed 1 before, the second seed 1 of step 4. On step 2
the worst paths were the grant into the request multiplexer (seed 1),
the done flag into the probe register reset (seed 2) and the job table
into the stash multiplexer (seed 3). Step 3 was routed on seed 2 only,
which was limited by the carry ring's LUT RAM read into the binding row.
A first run of step 4 without the carry register was stopped during
placement once that path was known. Step 4 meets 133 MHz on all three
seeds, on seeds 1 and 2 by less than 0.1 MHz. Its worst paths are given in
the following table.

| Seed | Worst path | Logic / routing |
|---|---|---|
| 1 | result word counter, result record multiplexer, result RAM data input | 1.04 / 5.82 ns |
| 2 | job row, last-row compare of a CLEAR, `after` register reset | 1.04 / 5.65 ns |
| 3 | result word counter, result record multiplexer, result RAM data input | 0.83 / 5.94 ns |

Step 5 registered the result RAM's write and the last-row compare of a
CLEAR, the paths of step 4. It raised seeds 1 and 2 to 140.00 and 133.73
MHz, but seed 3 fell to 132.63 MHz, and on all three seeds the worst path
became the table sweep flag, one register that reaches the stash clear of
every table (0.42 ns logic, 6.27 to 6.66 ns routing). Step 5 was therefore
not committed, because its worst seed is below that of step 4. A
registered copy of the sweep flag in each table, with the ready flag
delayed to match, is the next change.

The return path's added stage lies on a path between units, which the
unit alone does not time, so its figure only shows that the unit still
meets its target.

## Checks, latency and insert rate

On the committed RTL, `make lint` passes, `make unit` passes 54,514
checks, `make mutation` catches 3 of 3 planted faults, and the testbench
CI set (`make tb-test JOBS=3`) passes 46 of 46 tests on 2632546. Its `latency` test
gives 1,221.1 ns for VXLAN over IPv4 and 1,218.5 ns for Geneve over IPv6
with 252 option bytes, against 1,205.1 and 1,210.5 ns in the release run
and 1,500 ns required. The lookup smoke test measures the 22-cycle verdict.
Its worst insert rose from 6,584 to 8,176 cycles (81.8 µs, about 12,200
inserts a second against 10,000) with the binding RAM stage. The cause was
not traced. A longer job can move the engine's requests against the
arbiter's turns, as the extra state of the run record *Lookup Alone, in a
Harness* did with the same figure.

## Not run

The full device was not placed and routed, so the stages on the return
path input, the ready flag and the binding RAM outputs are not yet shown
to move the paths that limited seeds 1 to 4 of the release run, and the
committed seed is not confirmed. Only the worst path of each run was
read. The long testbench runs, the coverage run and the netlist checks
were not run. The parser's slot-count stage is not part of these figures.

## Release RTL on 7045cd2

The lookup harness and the host queues were run again on the release
commit 7045cd2, with the same scripts and seeds, while the release run's
`make full` routed beside them. Its lookup differs from step 4 by the
dropped engine state and the registered result RAM write of step 5, which
the full device needed (run record *Full-Size Run 1.1-B on 9e85796*), and
the host queues by the discard counters. The results are given in the
following table in MHz, against 133.

| Unit | Seed 1 | Seed 2 | Seed 3 | Time s |
|---|---|---|---|---|
| lookup in its harness (16,129 LUT4, 18,805 FF) | 137.84 | **132.40** | **130.58** | 794 to 832 |
| host queues | 140.41 | 143.60 | 142.59 | 253 for all three |

The host queues meet 133 MHz on every seed. The lookup misses it on seeds
2 and 3, by 0.5% and 1.8%. Both end on the engine's job table register,
which is placed by the engine and read by the address logic of the tables
20 to 36 columns away, and on its way back into the stash selection:

    seed 2  job_table (30,25)->(66,31) -> address_k -> (30,26) stash_again -> reinsert_waiting   1.50 ns logic, 6.05 ns routing
    seed 3  job_table (26,36)->(46,53) -> stash_free (35,50) -> stash_free LSR                  1.65 ns logic, 6.01 ns routing
    seed 1  engine state -> ... (worst path, meets)                                            2.06 ns logic, 5.19 ns routing

The engine's stash selection takes the job table from the register that
also feeds the tables, so a copy of it kept beside the stash logic would
remove the crossing. That change was not made, because the release RTL had
already been closed on the full device and a new full-size run would not
have ended before the release landed.
