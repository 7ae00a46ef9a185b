# Lookup Alone after Release 1.1

The lookup was placed and routed in its harness (`tests/unit/lookup/pnr.sh`,
133 MHz, `--placer static --router router1`) on seeds 1, 2 and 3 after each
change below, from a copy of the sources taken when the step started, with
the lookup smoke test passing 452 checks on each step. Tools: yosys 0.69
(`read_slang`, `synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11.1. The machine
ran up to seven nextpnr processes and the CI set beside these runs, so run
times are not compared. On the release RTL (7045cd2) the harness gave
137.84, 132.40 and 130.58 MHz (run record *Units Alone for Release 1.1*).

## Steps

Each step adds one change to the one before and was chosen from the worst
paths of the step before it. The Fmax of each seed is given in the
following table in MHz, against 133, with the harness's LUT4 and FF.

| Step | Change | LUT4 / FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| base | release RTL, 7045cd2 | 16,129 / 18,805 | 137.84 | **132.40** | **130.58** |
| A | a kept copy of the job table for the engine; registered busy flag | 16,101 / 18,806 | 136.65 | 137.49 | **132.14** |
| B | A and the command RAM read through the block's output register | 16,126 / 18,806 | 137.65 | **129.94** | **129.95** |
| C | B and registered DELETE, READ_SLOT and CLEAR_SLOT flags | not routed | | | |
| D | C and a kept sweep flag for each table | 16,131 / 18,810 | 139.16 | 136.74 | **132.61** |
| E | D and the job kind loaded from a sum of one-hot terms | 16,089 / 18,808 | **129.79** | **131.10** | 135.85 |
| F | E and a registered last-row flag of a CLEAR | 16,077 / 18,809 | 139.94 | 141.70 | **131.32** |
| G | F and a kept copy of the ready flag for the arbiter; commit 2282d82 | 16,126 / 18,809 | 146.11 | 139.28 | 143.06 |

Step C was stopped during placement once the sweep path of step B's seed 3
was read, and step D carries it. Step G, commit 2282d82, meets 133 MHz on
all three seeds, by 4.7% on its worst seed:

    seed 1: Info: Max frequency for clock '$glbnet$clk$TRELLIS_IO_IN': 146.11 MHz (PASS at 133.01 MHz)
    seed 2: Info: Max frequency for clock '$glbnet$clk$TRELLIS_IO_IN': 139.28 MHz (PASS at 133.01 MHz)
    seed 3: Info: Max frequency for clock '$glbnet$clk$TRELLIS_IO_IN': 143.06 MHz (PASS at 133.01 MHz)

## Worst paths

The worst path of each seed that missed, and the change it led to, are
given in the following table.

| Step, seed | Worst path | Logic / routing | Next change |
|---|---|---|---|
| base, 2 and 3 | job table register to the tables' address logic and back into the stash selection | 1.50 / 6.05 and 1.65 / 6.01 ns | A |
| A, 3 | command RAM output (4.85 ns clock to output without its register) to the command data register | 4.85 / 2.71 ns | B |
| B, 2 | `op_word`, placed by the command and result RAMs, through five LUTs to the `after` register reset | 1.86 / 5.84 ns | C |
| B, 3 | sweep flag to an endpoint stash enable | 0.88 / 6.82 ns | D |
| D, 3 | engine state through six LUT levels to `job_kind` | 1.71 / 5.83 ns | E |
| E, 1 and 2 | job row through the 9-bit last-row compare into the new job-kind load, which synthesis shares with the `after` reset | 2.27 / 5.43 and 2.27 / 5.36 ns | F |
| F, 3 | ready register, placed by the harness's outputs, to the arbiter's turn register | 1.50 / 6.11 ns | G |

On step G the worst paths are a binding table's stash flag into the
engine's stash free pick (seed 1, 1.50 / 5.34 ns), the engine state into
the state register's reset (seed 2, 1.86 / 5.32 ns) and the job table into
the stash free pick (seed 3, 1.65 / 5.34 ns).

## Kept copies merged by synthesis

Reading the harness netlist of step G after the runs showed that three of
the kept copies are not apart. The engine's copy of the job table has the
same bits as `job_table`, the arbiter's ready flag the same bit as
`ready`, and the three sweep flags are one flip-flop:

    u_lookup.job_table [11013, 11011]
    u_lookup.u_engine.engine_table [11013, 11011]
    u_lookup.ready [1710]
    u_lookup.ready_arbiter [1710]
    u_lookup.sweep_table [3867, 3867, 3867]

The full design's netlist of 2282d82 shows the same. A small case run
through the same yosys steps shows the cause: opt_merge folds a register
that is not kept into a kept register with the same inputs, and equal bits
of one kept register written by one process become one flip-flop; two kept
registers with the same inputs, or bits written by processes of their own,
stay apart. `scripts/check_kept.py` did not see it, because it looked only
for a bit shared by two kept nets. The figures of steps A to G are those of
the merged netlists, so the gains come from the registered busy flag, the
command RAM's output register, the registered opcode and last-row flags and
the sum-of-terms job kind, and the copies added nothing.

A trial in a scratch branch kept both each original and its copy, and gave
each sweep flag a process of its own. Synthesis then kept them apart (938
kept nets on the full design, none shared), but the harness fell to
131.63 MHz on seed 3 (136.69 on seed 2; seed 1 was stopped), ending in the
sequencer, from the job slot through seven LUTs to its own reset (2.27 /
5.32 ns). The trial was not committed, and neither was a stricter
`check_kept.py` that fails on a kept net repeating a bit and on a copy
sharing a bit with the net it copies, since it fails on the netlist of
2282d82.

## Not run

The host queues' RTL is that of 7045cd2, so their figures of that commit
stand (140.41, 143.60 and 142.59 MHz) and they were not run again. The
lookup RTL of 4f7bb63 is that of 2282d82, so step G's figures stand for
it. Only the worst path of each run was read. The full device missed
core_clk on the committed seed with this RTL, on paths outside the lookup
(run records *Full-Size Run 1.2-A on 2282d82* and *Full-Size Run 1.2-B on
4f7bb63*), so the main line was set back to the RTL of release 1.1, on
which the lookup alone misses 133 MHz on two seeds.
