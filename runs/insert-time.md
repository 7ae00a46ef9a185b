# Insert Time of the Update Engine

## 1 Run

The lookup smoke test was run on the RTL of 9e85796 with the testbench of
f9698fc, which prints where the worst crowded insert spends its cycles:

    sh tests/unit/lookup/run.sh <build>/unit/lookup

The release 1.0 RTL of 537a881 was run with the same testbench from a
scratch clone outside the repository. Both runs used Verilator 5.046 and
passed 452 checks. The testbench's `$urandom` calls are shared with its
lookup traffic, whose timing differs between the two RTLs, so some of the
300 random bindings differ between the runs. The crowded keys are fixed,
and the worst insert has the same key, outcome and search in both runs.

The smoke test counts an insert from the cycle in which the testbench sees
`command_ready` again, after the command record is written, to the first
cycle with `result_available`. Its four requesters ask again in every cycle
in which they may, far above the parsers' rate at line rate.

## 2 Worst Insert

The worst insert is the 81st crowded insert, key 0070b18292d03000018292d
(tenant 7, address 0x0B18292D, MAC 0x03000018292D). Its buckets and every
bucket of its search are full, so it searches the IPv4 binding table to
the end, makes no move and no restart, and takes a stash entry
(`STASHED`). The three crowded inserts after it end the same way, in the
same time, and the six after those end `FULL`, 30 to 34 cycles sooner.
The lines below are taken from the two runs.

    537a881: crowded inserts: 6 moved (7 moves), 4 stashed, 6 full, worst 6584 cycles
    537a881:   cycles: 48 to the fetch, 692 arbiter, 4636 pipeline, 1208 sequencer, 6584 in all
    537a881:   arbiter cycles of a job (cycles x jobs): 2 x 199, 4 x 22, 8 x 1, 9 x 22
    9e85796: worst crowded insert: key 0070b18292d03000018292d, RESULT_STASHED, 0 moves, 0 restarts
    9e85796:   jobs: 221 key reads, 22 row reads, 0 slot writes, 1 stash writes
    9e85796:   cycles: 48 to the fetch, 2039 arbiter, 4880 pipeline, 1209 sequencer, 8176 in all
    9e85796:   arbiter cycles of a job (cycles x jobs): 3 x 22, 6 x 1, 8 x 22, 9 x 199

A scratch copy of the testbench that also counted the cycles of each engine
state found the same count of every state in both RTLs, except one more
cycle of `S_FETCH` in 9e85796. The insert is broken down by step in the
following table. The arbiter cycles of a step's job are given in
parentheses, and they count the request cycle and the grant cycle.

| Step | Steps | 537a881, each | 9e85796, each | 537a881 | 9e85796 | Change |
|---|---|---|---|---|---|---|
| to the fetch, with the end of a scrub row | 1 | 48 | 48 | 48 | 48 | 0 |
| rest of the fetch, decode | 1 | 1 | 2 | 1 | 2 | +1 |
| first read of both buckets | 1 | 31 (8) | 30 (6) | 31 | 30 | −1 |
| row read of a search bucket | 22 | 32 (9) | 32 (8) | 704 | 704 | 0 |
| first key read after a row read | 22 | 28 (4) | 28 (3) | 616 | 616 | 0 |
| other key reads of occupants | 198 | 26 (2) | 34 (9) | 5,148 | 6,732 | +1,584 |
| stash write | 1 | 23 (2) | 31 (9) | 23 | 31 | +8 |
| result record | 1 | 13 | 13 | 13 | 13 | 0 |
| insert | | | | 6,584 | 8,176 | +1,592 |

## 3 Cause

The binding RAM stage adds one cycle from grant to done to each of the 244
jobs, which accounts for 244 of the 1,592 cycles. Arbiter waits account
for 1,347, and the last cycle is the fetch cycle that the one-hot sequencer
added.

With every port asking, the arbiter grants every other cycle, and it can
grant the engine only right after port 3, so the engine's turns come 8
cycles apart. A key read of the search has 24 cycles of its own in the
release 1.0 RTL (the state that sets the job, 19 cycles from grant to done
and 4 states that act on it). With its request and grant cycles it lasts
26 cycles, which is three turns and two cycles, so every key read asks in
the cycle in which its turn comes. With the RAM stage the key read has 25
cycles of its own, asks one cycle after its turn and waits for the four
port grants of the next round: 9 arbiter cycles and 34 cycles a step. The
row reads and the first key read after them have a different length, and
their phase happens to cost the same as before. The extra state after
every capture of step 1 in the run record *Lookup Alone, in a Harness*
added one cycle to each key read, which explains why it gave the same
8,176 cycles.

The growth is therefore not the RAM stage times the path length but a
phase of the engine against the round robin, which turns one cycle into
eight. It depends on the traffic pattern, and the worst-case figure of
section 4 does not depend on it.

## 4 Worst Case

A job waits at most 10 cycles in `S_ISSUE`, because the arbiter serves the
engine after at most the four ports, each grant followed by a free cycle.
Ten cycles need the engine's own grant to be the last one given, with all
four ports asking together as it asks again. With every port asking all
the time, as in the smoke test, the wait is at most 9. A scratch copy of
the testbench that switched on all four ports in the cycle of an engine
request saw one job wait 10 cycles.

The longest insert without a parity error searches the IPv4 binding table
(S = 10 slots a bucket, 2 + 2S = 22 search buckets) to its last key read
and then carries out a path of two moves. Its steps are given in the
following table, with 10 arbiter cycles in every job and 20 cycles from
grant to done.

| Step | Jobs | Cycles each | Cycles |
|---|---|---|---|
| fetch and decode | | 12 | 12 |
| first read of both buckets | 1 | 34 | 34 |
| row read of a search bucket | 22 | 34 | 748 |
| key read of an occupant | 220 | 35 | 7,700 |
| two moves and the new entry (3 writes, 1 read) | 4 | 32 | 128 |
| result record | | 13 | 13 |
| insert | 247 | | 8,635 |

The worst insert takes 8,635 cycles (86.4 µs at 100 MHz), or 11,580
inserts a second against the 10,000 required. One that ends in the stash
takes 96 cycles less and one that ends `FULL` 127 less. The measured 8,176
cycles lie 459 below the bound, because the smoke test's jobs wait 9 cycles
or less and its insert ends in the stash, although they include 38 cycles
of a scrub row that the bound leaves out. A scrub row in progress when the
command arrives adds up to 94 cycles to that insert, but never to a stream
of commands, because a waiting command starts before a scrub. Each slot
cleared for a parity error adds a write of up to 32 cycles, and a clear
during the search restarts the insert, which can add the time of one more
insert.

## 5 Trials Not Committed

Two changes were tried in scratch copies of the RTL outside the repository.
Change A leaves `S_SEARCH_OTHER` for `S_SEARCH_CHECK` directly when neither
bank flags a parity error, which saves the `S_CLEAN` cycle that only passes
on to `S_SEARCH_CHECK`. Change B grants the engine ahead of the ports and
leaves the ports' turn unchanged by an engine grant, so a job waits at most
3 arbiter cycles. A port still waits for at most four other grants, since
the engine cannot ask twice in 8 cycles. The smoke test passes 452 checks
with each. Its figures with each change are given in the following table.

| RTL | Worst crowded insert | Arbiter | Bound |
|---|---|---|---|
| 9e85796 | 8,176 | 2,039 | 8,635 |
| change A | 6,584 | 667 | 8,415 |
| change B | 6,840 | 709 | 6,906 |
| changes A and B | 6,442 | 531 | 6,686 |

The lookup harness was placed and routed for the two changes alone
(`tests/unit/lookup/pnr.sh`, 133 MHz, router1), next to 9e85796 itself.
Its figures are given in the following table. No worst path passes
through the changed logic, and change B's seed 1 ends on the table sweep
flag into the endpoint stash enables, the limit named in the run record
*Units Alone for Release 1.1*.

| RTL | Seed | Routed | Worst path | Logic / routing |
|---|---|---|---|---|
| 9e85796 | 1 | 137.84 MHz | engine state to the `after` register reset | 2.06 / 5.19 ns |
| change A | 1 | 137.59 MHz | sweep flag to an endpoint stash enable | 0.88 / 6.39 ns |
| change B | 1 | 130.09 MHz | sweep flag to an endpoint stash enable | 0.88 / 6.81 ns |
| change B | 2 | 137.38 MHz | job table to the stash free pick | 1.50 / 5.78 ns |

    9e85796,  seed 1: Info: Max frequency for clock '$glbnet$clk$TRELLIS_IO_IN': 137.84 MHz (PASS at 133.01 MHz)
    change B, seed 1: ERROR: Max frequency for clock '$glbnet$clk$TRELLIS_IO_IN': 130.09 MHz (FAIL at 133.01 MHz)

## 6 Command RAM Output Register

Commit 2282d82 reads the engine's command RAM through the block's output
register, so the fetch of a command takes one cycle more, and it changes
the sequencer's timing in no other way. The lookup smoke test on 2282d82
gives:

    crowded inserts: 6 moved (7 moves), 4 stashed, 6 full, worst 8176 cycles
      cycles: 48 to the fetch, 2038 arbiter, 4880 pipeline, 1210 sequencer, 8176 in all
    endpoint fill: 1024 inserts, 0 stashed, 0 failed, worst 156 cycles
    binding fill: 8192 inserts, 4 with moves, 0 stashed, 0 failed, worst 153 cycles

The worst crowded insert keeps its 8,176 cycles: the added fetch cycle
moves the engine's requests by one cycle against the arbiter's turns, and
one arbiter cycle fewer is spent (2,038 against 2,039). The worst dense
fill of the endpoint table rose from 138 to 156 cycles for the same reason,
and that of the IPv4 bindings from 152 to 153. The bound of section 4
becomes 8,636 cycles (86.4 µs, 11,579 inserts a second). This RTL was
later set back to that of release 1.1 (run record *Full-Size Run 1.2-B on
4f7bb63*), and brought back in 9608254 with the specification's 8,636
cycles.

## 7 Not Run

The changes of section 5 are not in the RTL, and neither was run through
the top-level testbench. Each was routed on one or two seeds only, and
changes A and B together were not routed. The bound of section 4 was
derived by counting states, and that count reproduces the 6,584 and 8,176
cycles of the two runs exactly, but no simulation produced a two-move path
at the last key read with 10 arbiter cycles in every job. The parsers'
real rate, one request per 26.8 cycles between them, was not simulated,
and it would give shorter waits than the smoke test.
