# Line Coverage on b1707d8

## 1 Run

The CI set of the top-level testbench was run with line coverage on a
clone of commit b1707d8, with a build folder of its own. The clone was made
at 5601d18 and brought to b1707d8 by a fast-forward pull, with no local
change. The tests and the merge were given as two commands, as on
1e964a0:

    make -C tb -j5 COVERAGE=1 JOBS=5 test BUILD=<build>
    make -C tb COVERAGE=1 coverage BUILD=<build>

As on 1e964a0, HOME was set, because both commands were given from an
interactive shell. Both exited with status 0.

Verilator 5.046 built the exact, scrub and self-test variants. All 130 CI
checks passed (18 scenarios, 111 testbench tests and the check of the
written scenarios). The run time was not recorded. The coverage rule merged
the 126 data files that remain once the three self-tests are left out. The
one test added since 1e964a0 is `bypass_near_limit`. It sends bypassed
frames of 1,511 to 1,518 bytes without FCS on every network port, untagged
and tagged, over IPv4 and IPv6, and checks that each leaves with exactly
its first min(N - 4, 1,514) bytes and a new FCS. Its 24 frames agreed with
the model, and 20 of them left whole while 4 were discarded. No scenario
changed. The merge ends as follows:

    merging 126 data files into .../coverage/results/merged.dat
    Total coverage (4316/4529) 95.00%
    See lines with '%00' in .../coverage/results/annotated
    4316 of 4529 RTL lines reached, 95.30%

The output of the first command shows the first 20 lines of each test's
log, and among them 414 messages of simulation checks, all printed in the
first 195 ns of simulated time. The full logs hold 1,962 such messages, all
in the logs of the 24 power-up tests. Each message comes before the end of
the power-up values that its test reports (168.1 to 223.3 ns), and names a
check that the test's note of checks fired lists. To the nanosecond that it
prints, each also falls within the span that the note gives. This is the
power-up window of the testbench guide (section 4.5, *Random power-up
values*). Both counts equal those of the run on 1e964a0.

The merged result is 4,316 of 4,529 RTL lines reached, 95.30%, against the
required 90%. Lines are counted as in the record *Line Coverage on
1754ac3*, so a line counts as reached only when every point on it was
reached in every parameterized copy of its module.

The RTL of b1707d8 differs from 1e964a0 only in `decap_parser.sv`, by
commit 5601d18. When the 1,514-byte limit of a bypassed frame ends in a
DATA word, the flush of the output's last word is now deferred to the next
word taken (`flush_wait`). A LAST word of fewer bytes than the held word
then shortens it, because part of the held word is FCS, so the output ends
at the lesser of 1,514 bytes and N - 4. The output-flag table that
`live_rom` fills gains a `defer` bit, which widens each entry from eight to
nine bits. The differences from the run on 1e964a0 are given in the
following table.

| Lines                              | 1e964a0 | b1707d8 |
|------------------------------------|--------:|--------:|
| Counted                            |   4,516 |   4,529 |
| Reached                            |   4,306 |   4,316 |
| Counted in `decap_parser.sv`       |     948 |     961 |
| Reached in `decap_parser.sv`       |     920 |     930 |
| Counted in the 34 other files      |   3,568 |   3,568 |
| Marked                             |      60 |      62 |
| Partly reached                     |     150 |     151 |
| Reached without power-up tests     |   4,280 |   4,290 |

Every other file has the same counted, reached, marked and partly reached
lines as on 1e964a0, and no line outside `decap_parser.sv` changed state.
The 13 lines added to the count are the `defer` flag of `live_flags` (896),
the clear of `flush_wait` in reset and at each frame's end (1345), and the
three arms of the following table. Ten of them are reached, and lines
1551-1553 are not. The counts of the arms per parser copy are given in the
following table.

| Lines     | Arm                                                     | net0 | net1 | net2 | net3 |
|-----------|---------------------------------------------------------|-----:|-----:|-----:|-----:|
| 1527-1529 | Limit ends in a DATA word, flush deferred               |    6 |    8 |    8 |    5 |
| 1533-1535 | Deferred flush issued at the next word taken            |    6 |    8 |    8 |    5 |
| 1536-1537 | LAST word shorter than the held word, which it cuts     |    2 |    1 |    2 |    1 |
| 1551-1553 | STATUS word taken while the flush still waits           |    0 |    0 |    0 |    0 |

`bypass_near_limit` deferred the flush 15 times and is the only test that
cut a held word. The `bypass` scenario and `bypass_oversize` deferred it
once on each port, `discard_bypass_oversize` twice on net2 and the
`tagged_cases` scenario twice on net1.

A merge of the 102 data files without the power-up tests gives 4,290 of
4,529 lines (94.72%), so 26 lines are reached only from random start
values, as on 1e964a0. None of them lies in the new logic. They include the
six that the record *Line Coverage on bc6c694* names, with `decap_parser.sv`
1669-1670 for 1643-1644 of 1e964a0. The data of the run on 1e964a0 were not
at hand, so the other 20 were not compared with its list. This merge was
written to a scratch folder outside the build.

## 2 Unreached Lines by Cause

### 2.1 Carried Causes

The causes were carried from the record *Line Coverage on 1e964a0* by
`scripts/coverage_causes.py`, under the rules given in section 2.1 of the
record *Line Coverage on fd73b36*. The annotated output of the run on
1e964a0 was not at hand, so `--earlier-annotated` was not given, and the
earlier table was checked against its own run only when that record was
made. Without `--fresh`, the script carried 203 lines, listed the ten lines
of section 2.2 as having no cause, ended with `FAIL: 10 of 213 unreached
lines have no cause` and exited with status 1. The command with this record
and its output, with the line lists and the table left out, are as follows:

    python3 scripts/coverage_causes.py <build>/coverage/results/annotated b1707d8 \
        runs/line-coverage-1e964a0.md 1e964a0 --fresh runs/line-coverage-b1707d8.md

    run: 4316 of 4529 lines reached, 213 unreached (62 marked, 151 partly reached), files annotated 16
    earlier table: 210 lines in 36 rows
    carried: 203 lines (line and 3 lines either side unchanged, same mark, earlier cause)
    fresh reading: 10 lines
    carried causes replaced by fresh rows: 2 lines
    earlier causes not carried: 7 lines
    table of runs/line-coverage-b1707d8.md equals the merged table: yes
    by kind: design 94, not driven 91, simulation 13, tool 15
    by basis: carried 201, read, data 12
    PASS: 213 of 213 unreached lines have a cause, 201 carried, 12 fresh

It exited with status 0. The seven earlier lines not carried are the body
of `live_rom` (916-920 of 1e964a0, now 923-927), whose text changed, and
lines 1526-1527, now 1548-1549, whose context the new arm at line 1551
changed. The fresh row of lines 1546-1549 also replaces the carried cause of
lines 1546-1547, because the change touched the path that its argument
rests on.

With the row of lines 1551-1553 removed from a copy of this record, the
same command listed those lines as having no cause and exited with status
1:

    no cause: decap_parser.sv line 1551 (changed)
    no cause: decap_parser.sv line 1552 (changed)
    no cause: decap_parser.sv line 1553 (changed)
    FAIL: 3 of 213 unreached lines have no cause

### 2.2 Lines Read Again

Lines 923-927 are the body of `live_rom`. The function is called only for
the localparam `LIVE_ROM` at line 930, which Verilator evaluates at
elaboration, so its counters never run, as on 1e964a0 and as for
`crossing_rom`. `live_flags`, which it calls, shows counts only because a
simulation check at line 2203 calls it at every word taken, to compare the
table entry with the direct decode. Outside the power-up window that check
never fired.

Lines 1546-1549 give an output end to a frame whose STATUS word comes while
its output is still open. Lines 1551-1553 issue a deferred flush when the
next word taken after the limit word is the STATUS word. `flush_wait` is set
only by a DATA word of a bypassed frame in `S_STREAM` and is cleared by the
next word taken (lines 1533-1535), so the new arm needs a STATUS word
directly behind a DATA word. Both arms are ruled out by the reading in the
record *Line Coverage on bc6c694* (section 2.2). The MAC ends every frame
that it writes with a LAST word, the receive drain passes the last word of a
frame that it cuts as a LAST word, and a frame begun with no word read
reaches the parser as a STATUS word alone, which ends it in `S_PARSE`.
`rx_mac.sv`, `cdc_fifo.sv` and the receive side of `rgmii_port.sv` are
unchanged since bc6c694, and the receive stage in `vtep_core.sv` keeps the
word order. A LAST word taken in `S_STREAM` still always ends the output,
because `live_last` or `live_flush` holds for every LAST entry of the table
and `defer` holds for none. The STATUS word of a frame in `S_STREAM`
therefore always finds the output ended and no flush waiting, and both arms
are unreachable by design.

To check whether unit-level stimulus reaches these lines, the parser smoke
test was built from the sources of b1707d8 with line coverage, in a scratch
folder of its own, and run once:

    verilator --binary --timing -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style --coverage-line \
        --top-module tb_decap_parser --Mdir <scratch>/obj -o <scratch>/tb_decap_parser \
        <the five sources of tests/unit/parser/Makefile>
    <scratch>/tb_decap_parser +verilator+coverage+file+<scratch>/coverage.dat

It ended with `84538 passed, 0 failed`. It deferred the flush 22 times and
cut a held word twice, and missed the arms of lines 1546 and 1551 and every
line of `live_rom`. Its stimulus sends a LAST word ahead of the STATUS word
of every frame that has bytes.

The carry compares line marks only, so every carried row of
`decap_parser.sv` was also compared with the point data of this run, taken
from `merged.dat` and the per-test data files. Each row misses its lines in
the copies that it names, and the tests that it names are those that reach
its points in the other copies, so `bypass_near_limit` is not among them.
The carried rows of the other files were not compared
point by point, because their files and their line states did not change.

Line numbers and counts inside a carried cause are those of the record it
came from. In b1707d8 the localparams that `crossing_rom` fills lie at
562-569, and the READ_PORT arm of `stats.sv` lies at line 845, which shows
139,277 in this run.

### 2.3 Causes

The kinds are those of the earlier records. A line is unreachable by design
(design), reachable but not driven by a CI test (not driven),
simulation-only code (simulation), or reached but not counted because the
tool skips its counter (tool). The basis of each cause is given in the
following table.

| Basis      | Meaning |
|------------|---------|
| carried    | Carried by the script from the record *Line Coverage on 1e964a0* as in section 2.1. The cause, its counts and the tests that reach the line are those of the records it came from, and the line was not read again |
| read, data | The line was read in the RTL of b1707d8, and the copies that miss it and the tests that reach it were taken from the data of this run and of the parser smoke test of section 2.2 |

The lines are grouped per file in the following table, which the command of
section 2.1 regenerates with `--output`. Line numbers are those of b1707d8,
and numbers in parentheses are partly reached lines.

| File                   | Lines | Cause | Kind | Basis | Reached by |
|------------------------|-------|-------|------|-------|------------|
| `ecp5_pll.sv`          | (90-91), 92-93, 108-111, 127-130 | Behavioural PLL model. A `return` in a case arm skips its counter, and the statements ahead of the first `wait` are not counted | simulation | carried | `reset_pll_lock_short`, `reset_pll_lock_stretched`, `reset_pll_lock_offset` |
| `ebr_ram.sv`           | 34-36, 39-45 | Tile shape functions, evaluated only for localparams at elaboration | design | carried | not applicable |
| `ebr_ram.sv`           | (231) | `output_enable` is tied high in every instance | design | carried | ebr unit test |
| `sync_bit.sv`          | (17-18) | Reset arm of the QSPI select synchronizer, whose `rst` is tied low | design | carried | none, tied |
| `lookup_table.sv`      | (117), (382), (400-402) | Constant by parameters (`RAM_STAGE`, no padded group, one group in the endpoint and IPv6 tables) | design | carried | none |
| `lookup_engine.sv`     | (701-703), (1255-1258), (1265-1268), (1272-1276) | Scrub steps in the exact build, whose `SCRUB_ROW_CYCLES` of 2,000,000,000 (20 s) is longer than any test | design | carried | `scrub_repair`, `table_commands_scrub` (scrub build) |
| `lookup_engine.sv`     | (887-891), (912), (971-975), (991-1000), (1017-1024) | INSERT restart and move undo after a parity error, in the scrub build | not driven | carried | `insert_upset`, `directed_r5_parity` (exact build) |
| `lookup_engine.sv`     | (1098-1108), (1176), (1206-1207), (1227-1228) | READ_SLOT of a slot with a parity error, CLEAR_SLOT, which the scrub build never sends, and a second stash pass after a clear | not driven | carried | `table_commands`, `parity`, `directed_r5_parity` (exact build) |
| `lookup_engine.sv`     | (933) | Occupant read from a row that its key does not hash to. Every write places an entry by its hash | design | carried | none |
| `lookup_engine.sv`     | (1259-1264), (1277-1278) | Scrub steps in the exact build, whose `SCRUB_ROW_CYCLES` of 2,000,000,000 (20 s) is longer than any test | design | carried | `scrub_repair`, `table_commands_scrub` (scrub build) |
| `lookup_engine.sv`     | (1279-1280) | Reinsert flag of a scrubbed row with a parity error, in the exact build | design | carried | `scrub_repair` (scrub build) |
| `lookup_engine.sv`     | (1177-1178) | Second stash pass after a slot is cleared, in the scrub build | not driven | carried | `table_commands` (exact build) |
| `lookup_top.sv`        | (842-843), (853-854), (857-858), (866-875) | Parity verdicts and reports and ENDPOINT_MISMATCH, in the scrub build | not driven | carried | `parity`, `directed_r5_parity`, `nd_cases`, `traffic_basic`, `tagged_traffic`, `nd_traffic`, `directed_inner_types`, `table_churn` (exact build) |
| `rgmii_port.sv`        | (128) | Receive delay stepped down on a host port (`APPEND_FCS` set). The network copy steps down | not driven | carried | `rx_delay_flushed` in the network copy |
| `rgmii_port.sv`        | 137-138 | `default` arm of `delay_state`, whose four codes are all states | design | carried | none |
| `rx_mac.sv`            | (253), 254, (259), 260-261 | Receive FIFO full, frame dropped at its start or truncated | not driven | carried | mac unit test |
| `rx_mac.sv`            | 265 | `default` arm of `state` | design | carried | none |
| `rx_mac.sv`            | (282), 283 | Byte count saturates, on a frame of 65,535 bytes or more | not driven | carried | mac unit test |
| `tx_mac.sv`            | (148-151), (233-238), (240), (244-246), (251-254), (313) | Constant by `APPEND_FCS`. Lines 148-151 serve only the network copy, the others only the host copy | design | carried | none, by parameter |
| `decap_parser.sv`      | 556-559 | ROM functions `crossing_rom` and `live_rom`, evaluated only for the localparams at 521-528 and 875 | design | carried | not applicable |
| `decap_parser.sv`      | (1064), 1509-1511 | Replay of a frame whose LAST word was taken before the verdict. The parser stops taking at the word that completes the key, and at least the four FCS bytes follow it | design | carried | none |
| `decap_parser.sv`      | (1388) | STATUS-only frame while the tables are not ready | not driven | carried | none |
| `decap_parser.sv`      | (1508) | No room in the host queue during a replay | not driven | carried | none |
| `decap_parser.sv`      | (443) | Frame that ends in word 3 with one byte, so no EtherType | not driven | carried | `rx_dv_storm_counters` on net1 |
| `decap_parser.sv`      | (1460-1462) | Binding key that runs into the FCS, so the request becomes endpoint-only and does not admit, missed on net2 | not driven | carried | `directed_fcs_fields`, `fcs_outer_and_inner_fields_not_read` on net0, `reset_global` on net1, `nd_cases` on net3 |
| `decap_parser.sv`      | (2105) | Simulation check, a word at the inner start that brings no inner byte, missed on every port | simulation | carried | none in this run |
| `decap_parser.sv`      | (1390-1393) | Tunnel frame that ends before its lookup request, missed on net0 and net2 | not driven | carried | `clock_stop_vni_whole_tenant_drop` on net1, `directed_fcs_fields`, `fcs_ipv6_vni_in_fcs_outer_header`, `errors_length`, `reset_pin_four_cycles` on net3 |
| `decap_parser.sv`      | 923-927 | ROM function `live_rom`, whose entries grew to nine bits, evaluated only for the localparam `LIVE_ROM` at 930 | design | read, data | not applicable |
| `decap_parser.sv`      | (1546), 1547-1549 | STATUS word of a frame whose output is still open. Every frame brings a LAST word ahead of its STATUS word, and a LAST word taken in `S_STREAM` always ends the output | design | read, data | none since 75f06d3, nor the parser smoke test |
| `decap_parser.sv`      | (1551), 1552-1553 | Flush deferred at the limit word and still waiting at the STATUS word. The next taken word always ends the wait, and every frame brings a LAST word ahead of its STATUS word | design | read, data | none, nor the parser smoke test |
| `late_checks.sv`       | 54-58 | A `return` in each arm of `header_item` skips the arm's counter. The arms of `case (item)` show every item it returns | tool | carried | the CI set itself |
| `host_queue_port.sv`   | (530) | Frame read that starts at the last buffer row. No CI test starts a frame at that row on host0, host1 or host3, although the traffic of `table_churn` does on host2 | not driven | carried | `table_churn` on host2 |
| `host_queue_writer.sv` | (103), (168), 169-170, (177), 178-179 | Frame longer than its reservation, or a STATUS word without a LAST word | design | carried | queue unit test |
| `qspi_slave.sv`        | (101), 102 | Unknown command byte, never sent by the QSPI driver | not driven | carried | regbus unit test |
| `registers.sv`         | (136), 137 | TIMESTAMP_HI carry, after 2^32 core cycles (42.9 s) | not driven | carried | regbus unit test |
| `registers.sv`         | (434), 435-436 | Stats access timeout, which needs a stats block that does not answer | not driven | carried | none found |
| `stats.sv`             | (91-93), 94, (95), 96, (97), 98, (99), 100 | A `return` inside `decode` skips its branch counter. The READ_PORT arm at line 812 was taken 94,548 times while line 94 shows none | tool | carried | the CI set itself |
| `stats.sv`             | (849), 850 | Port counter read in the cycle its row is written (`port_collide`) | not driven | carried | regbus unit test |

By kind, 94 lines are unreachable by design, 91 are reachable but not
driven, 13 are simulation-only and 15 are reached but not counted.

## 3 Not Checked

The annotated output and the data of the run on 1e964a0 were not at hand,
so the earlier table was not checked against its run in this record, and
20 of the 26 lines reached only from random start values were not compared
with the earlier list. The design cause of `decap_parser.sv` 1546-1553
rests on reading the RTL, and no test tries to end a frame without a LAST
word. Only the parser smoke test was run, for its coverage of these lines.
The unit tests named in the table (mac, regbus, queue and ebr) and the
late-checks unit test were not run. The tool merges the four queue writers
under one name, as it does the copies of each port kind in
`rgmii_port.sv`, `rx_mac.sv` and `tx_mac.sv`, so a partly reached line of
these files cannot be traced to one copy. The 26 lines that stay unreached
without the power-up tests count as reached. Whether anything in HOME
affected the builds was not checked. The long set was not run, and no
toggle or expression coverage was taken.
