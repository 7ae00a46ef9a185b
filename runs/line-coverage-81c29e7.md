# Line Coverage on 81c29e7

## 1 Run

The CI set of the top-level testbench was run with line coverage on commit
81c29e7, from a fresh clone into an empty build folder with an empty home
folder:

    make -C tb COVERAGE=1 test coverage

Verilator 5.046 built the exact, scrub and self-test variants. All 81 CI
checks passed (17 scenarios, 63 testbench tests and the check of the written
scenarios), and the coverage rule merged the 77 data files that remain once
the self-tests are left out. The output ends as follows:

    merging 77 data files into .../coverage/results/merged.dat
    Total coverage (3926/4164) 94.00%
    3926 of 4164 RTL lines reached, 94.28%

The merged result is 3,926 of 4,164 RTL lines reached, 94.28%, against the
required 90%. Lines are counted as in the record *Line Coverage on
1754ac3*, so a line counts as reached only when every point on it was
reached in every parameterized copy of its module.

The RTL of 81c29e7 differs from 4e449b9 only in `lookup_top.sv`. The
arbiter's turn register `after_last` now moves in the free cycle after a
grant, from the registered `grant` (`if (granting)`), in place of moving at
once on the choice. A simulation-only check keeps the old turn in
`after_direct` and reports "the arbiter's turn differs from its direct
update" when the two differ in a cycle that has a candidate.
`git diff --stat 4e449b9 81c29e7 -- rtl tb tests` lists no other file, so
`tb/` and `tests/` are those of 4e449b9.

The run on 4e449b9 gave 3,920 of 4,158 lines, 94.28%. The differences from
that run are given in the following table.

| Lines                                     | 4e449b9 | 81c29e7 |
|-------------------------------------------|--------:|--------:|
| Counted                                   |   4,158 |   4,164 |
| Reached                                   |   3,920 |   3,926 |
| Counted in `lookup_top.sv`                |     299 |     305 |
| Marked                                    |      65 |      65 |
| Partly reached                            |     173 |     173 |

The six added lines are all reached. Apart from the arbiter's own lines the
run matches that on 4e449b9. The 80 tests ran with the same seeds for the same simulated time
and the same number of evaluations, and every one of the 5,007 points of
the other files carries the same count in `merged.dat`. The 262 points of
`lookup_top.sv` that exist in both runs also carry the same counts.

### 1.1 Figures per File

The figures of every RTL file with an unreached line are given in the
following table. A marked line carries `%000000` in the annotated source and
a partly reached line carries `~`. The last column gives the unreached lines
of the same file at 4e449b9.

| File                   | Lines | Reached |       % | Marked | Partly reached | Unreached at 4e449b9 |
|------------------------|------:|--------:|--------:|-------:|---------------:|---------------------:|
| `ecp5_pll.sv`          |    42 |      30 |   71.43 |     10 |              2 |                   12 |
| `ebr_ram.sv`           |    22 |      11 |   50.00 |     10 |              1 |                   11 |
| `sync_bit.sv`          |     4 |       2 |   50.00 |      0 |              2 |                    2 |
| `lookup_engine.sv`     |   745 |     666 |   89.40 |      0 |             79 |                   79 |
| `lookup_table.sv`      |   166 |     161 |   96.99 |      0 |              5 |                    5 |
| `lookup_top.sv`        |   305 |     284 |   93.11 |      0 |             21 |                   21 |
| `rgmii_port.sv`        |   112 |     108 |   96.43 |      2 |              2 |                    4 |
| `rx_mac.sv`            |   152 |     142 |   93.42 |      5 |              5 |                   10 |
| `tx_mac.sv`            |   154 |     126 |   81.82 |      4 |             24 |                   28 |
| `decap_parser.sv`      |   857 |     829 |   96.73 |     12 |             16 |                   28 |
| `late_checks.sv`       |   213 |     206 |   96.71 |      7 |              0 |                    7 |
| `host_queue_port.sv`   |   221 |     219 |   99.10 |      0 |              2 |                    2 |
| `host_queue_writer.sv` |    68 |      61 |   89.71 |      4 |              3 |                    7 |
| `return_path.sv`       |   103 |     102 |   99.03 |      0 |              1 |                    1 |
| `qspi_slave.sv`        |    81 |      79 |   97.53 |      1 |              1 |                    2 |
| `registers.sv`         |   189 |     182 |   96.30 |      5 |              2 |                    7 |
| `stats.sv`             |   340 |     328 |   96.47 |      5 |              7 |                   12 |
| 17 other files         |   390 |     390 |  100.00 |      0 |              0 |                    0 |
| Total                  | 4,164 |   3,926 |   94.28 |     65 |            173 |                  238 |

## 2 Unreached Lines by Cause

### 2.1 Unchanged Files

The unreached set of every file other than `lookup_top.sv` was compared
with that of the 4e449b9 run by a script. Five sets were taken from the
data of both runs, and each was equal:

* the mark of every counted line (3,859 lines, 217 of them unreached), from
  `verilator_coverage --annotate-all` on `merged.dat`,
* the missing points listed under each line by `--annotate-points` on
  `merged.dat` (353, by line, type, branch and instance),
* the points of `merged.dat` with a zero count, by line, column, type,
  module variant and instance (189),
* the tests whose data files reach each of these 189 points in another copy,
* the count of every point of `merged.dat` (5,007).

The point annotation of every per-test data file (80 files, the self-tests
included) was compared too, by line mark, by missing point with the number
of copies that miss it, and by zero point and copy. No file differs.

The comparison was seen to fail three times. Setting the missing point of
`registers.sv` line 136 in a copy of `merged.dat` changed the marks of lines
136-137, two missing points, one zero point and one count. Clearing the
reach of `host_queue_port.sv` line 516 on host2 in a copy of the data file
of `table_churn` changed the reaching tests of the three other copies, and
the per-test comparison reported the same case. The comparison scripts are
not part of the repository.

### 2.2 Changed File

Each line of `lookup_top.sv` at 4e449b9 was mapped to the line of the same
text in 81c29e7 by the equal blocks of a line diff. Comment line 232 became
four lines and lines 250-251 were replaced, so the other lines from 233 to
253 shift by 3 and every line from 254 on shifts by 18. Under this map the
unreached lines and their marks (21), the missing points of the point
annotation (21), the zero points by copy (9), the tests that reach each
point in another copy and the counts of the 262 common points were
compared, and all are equal.
The comparison was seen to fail when the new arm at line 253 was cleared
in both builds in a copy of `merged.dat`, which left lines 253-254 unreached.

The unreached lines are mapped as in the following table.

| 4e449b9    | 81c29e7    | Logic                                             |
|------------|------------|---------------------------------------------------|
| 585, 587   | 603, 605   | Endpoint result of a binding-only probe           |
| 795        | 813        | Row of a parity error in IPv6 binding bank 0      |
| 815-816    | 833-834    | PARITY verdict of the endpoint table              |
| 824-827    | 842-845    | Endpoint-only PASS, binding PARITY                |
| 830-831    | 848-849    | ENDPOINT_MISMATCH                                 |
| 839-848    | 857-866    | Parity reports of the endpoint and binding tables |

Every one of these lines was read again in 81c29e7. Each is partly reached,
and in each the missed point lies in the scrub build and is reached in the
exact build. Lines 603 and 605 need a target probe, which only an ND frame
raises. Lines 813 to 866 need a lookup that meets a parity error, an
endpoint-only request or a binding that names another endpoint. None of
them reads `grant`, `granting`, `after_last` or `after_direct`, and
stage 1 still takes its valid flag and kind from `grant`. The traces
through `tb/` and `tests/cases/` that show which tests send such frames
were not redone, because both folders are unchanged.

The changed arbiter lines are reached in both builds. `if (granting)` at
line 253 was taken 17,058 times in the exact build and 12,091 times in the
scrub build, and its `after_last <=` at line 254 carries the same counts.
Section 3 gives the added lines.

### 2.3 Causes

The kinds are those of the earlier records. A line is unreachable by design
(design), reachable but not driven by a CI test (not driven),
simulation-only code (simulation), or reached but not counted because the
tool skips its counter (tool). The basis of each cause is given in the
following table.

| Basis    | Meaning                                                                                  |
|----------|------------------------------------------------------------------------------------------|
| data     | The per-test data files show the copy that misses the line and the tests that reach it   |
| read     | The missing case was traced by reading the RTL, `tb/` and `tests/cases/`                 |
| inferred | The cause follows from the RTL alone and was confirmed by no trace or proof              |
| carried  | The file is unchanged since 4e449b9, and the line, its copy and its cause are as before  |

Lines marked "carried" were compared with the 4e449b9 run by line mark,
missing point, zero point and copy, reaching test and point count as in
section 2.1. Their causes were not read again in the RTL, and their basis at
4e449b9 is given in that record. There, parser lines 961, 1279, 1379 and
1380-1382 and engine line 932 rest on inference. For `lookup_top.sv` the
data basis was redone on the data of 81c29e7 and the RTL lines were read
again.

The lines are grouped per file in the following table. Line numbers are
those of 81c29e7, and numbers in parentheses are partly reached lines. The
annotated files are one line later, because the tool adds a header line.

| File                   | Lines | Cause | Kind | Basis | Reached by |
|------------------------|-------|-------|------|-------|------------|
| `ecp5_pll.sv`          | (90-91), 92-93, 108-111, 127-130 | Behavioural PLL model. A `return` in a case arm skips its counter, and the statements ahead of the first `wait` are not counted | simulation | carried | `reset_pll_lock_short`, `reset_pll_lock_stretched`, `reset_pll_lock_offset` |
| `ebr_ram.sv`           | 34-36, 39-45 | Tile shape functions, evaluated only for localparams at elaboration | design | carried | not applicable |
| `ebr_ram.sv`           | (231) | `output_enable` is tied high in every instance | design | carried | ebr unit test |
| `sync_bit.sv`          | (17-18) | Reset arm of the QSPI select synchronizer, whose `rst` is tied low | design | carried | none, tied |
| `lookup_table.sv`      | (117), (382), (400-402) | Constant by parameters (`RAM_STAGE`, no padded group, one group in the endpoint and IPv6 tables) | design | carried | none |
| `lookup_engine.sv`     | (258-261), (699-701), (1252-1266), (1270-1278) | Scrub steps in the exact build, whose `SCRUB_ROW_CYCLES` of 2,000,000,000 (20 s) is longer than any test | design | carried | `scrub_repair`, `table_commands_scrub` (scrub build) |
| `lookup_engine.sv`     | (886-890), (911), (970-974), (990-999), (1016-1023) | INSERT restart and move undo after a parity error, in the scrub build | not driven | carried | `insert_upset`, `directed_r5_parity` (exact build) |
| `lookup_engine.sv`     | (1097-1107), (1173-1175), (1203-1204), (1224-1225) | READ_SLOT of a slot with a parity error, CLEAR_SLOT, which the scrub build never sends, and a second stash pass after a clear | not driven | carried | `table_commands`, `parity`, `directed_r5_parity` (exact build) |
| `lookup_engine.sv`     | (932) | Occupant read from a row that its key does not hash to. Every write places an entry by its hash | design | carried | none |
| `lookup_top.sv`        | (603), (605) | Binding-only target probe, in the scrub build | not driven | data, read | `nd_cases`, `nd_traffic` and the seven `nd_*` tests (exact build) |
| `lookup_top.sv`        | (813), (833-834), (842-845), (848-849), (857-866) | Parity verdicts and reports, the pass of an endpoint-only request and ENDPOINT_MISMATCH, in the scrub build | not driven | data, read | `parity`, `directed_r5_parity`, `nd_cases`, `inner_formats` (exact build) |
| `rgmii_port.sv`        | (128) | Receive delay stepped down on a host port. Only net1 steps down | not driven | carried | `rx_delay_flushed` on net1 |
| `rgmii_port.sv`        | 137-138 | `default` arm of `delay_state`, whose four codes are all states | design | carried | none |
| `rgmii_port.sv`        | (338) | STATUS of an aborted frame waiting for its consumer | not driven | carried | none found |
| `rx_mac.sv`            | (252), 253, (258), 259-260, (298) | Receive FIFO full, frame dropped at its start or truncated | not driven | carried | mac unit test |
| `rx_mac.sv`            | 264 | `default` arm of `state` | design | carried | none |
| `rx_mac.sv`            | (279), (281), 282 | Byte count saturates, on a frame of 65,535 bytes or more | not driven | carried | mac unit test |
| `tx_mac.sv`            | (148-151), (233-238), (240), (244-246), (249-254), (310-311), (367) | Constant by `APPEND_FCS`. Lines 148-151 serve only the network copy, the others only the host copy | design | carried | none, by parameter |
| `tx_mac.sv`            | (229), 258-260 | Transmit underrun with data still to come | not driven | carried | mac unit test |
| `tx_mac.sv`            | 263 | `default` arm of a state case | design | carried | none |
| `decap_parser.sv`      | 513-516, 821-825 | ROM functions `crossing_rom` and `live_rom`, evaluated only for the localparams at 519-526 and 828 | design | carried | not applicable |
| `decap_parser.sv`      | (961), 1380-1382 | Replay of a frame whose LAST word was taken before the verdict. The parser stops taking at the word that completes the key, and at least the four FCS bytes follow it | design | carried | none |
| `decap_parser.sv`      | (1279) | STATUS-only frame while the tables are not ready | not driven | carried | none |
| `decap_parser.sv`      | (1379) | No room in the host queue during a replay | not driven | carried | none |
| `decap_parser.sv`      | (430) | Frame that ends in word 3 with one byte, so no EtherType | not driven | carried | `rx_dv_storm_counters` on net1 |
| `decap_parser.sv`      | (1281-1284) | Tunnel frame that ends before its lookup request, missed on net0 and net2 | not driven | carried | `errors_length` on net3, `reset_pin_four_cycles` on net1 and net3 |
| `decap_parser.sv`      | (1405-1408) | Frame aborted with no byte left for a last word, reached on net1 only | not driven | carried | `port_clock_stop`, `reset_port_clock`, `reset_port_flush` on net1 |
| `decap_parser.sv`      | (1525-1526) | Inner IPv6 frame that ends before *L* while its late checks run, reached on net0 only | not driven | carried | `nd_cases` on net0 |
| `decap_parser.sv`      | (1716) | Target probe answered with a parity error, missed on net3 | not driven | carried | `nd_cases` on net0, net1 and net2 |
| `decap_parser.sv`      | (1897) | Simulation check, a word at the inner start that brings no inner byte | simulation | carried | `reset_pin_four_cycles` on net1 and net3 |
| `late_checks.sv`       | 52-56 | A `return` in each arm of `header_item` skips the arm's counter. The function ran 4,205 times, and the arms of `case (item)` show every item it returns | tool | carried | the CI set itself |
| `late_checks.sv`       | 292-293 | Fragment offset word that arrives after a gap in the pushed words | not driven | carried | late-checks unit test, by reading |
| `host_queue_port.sv`   | (506) | Host transmit FIFO refuses a word, on host2 | not driven | carried | `backpressure_overflow`, `queue_full_host_down`, `geneve_options`, `inner_formats` on the other ports |
| `host_queue_port.sv`   | (516) | Frame read that starts at the last buffer row, on host0, host1 and host3 | not driven | carried | `table_churn` on host2 |
| `host_queue_writer.sv` | (103), (164), 165-166, (173), 174-175 | Frame longer than its reservation, or a STATUS word without a LAST word | design | carried | queue unit test |
| `return_path.sv`       | (283) | Output stage full during a return frame, because the network transmit FIFO stalls | not driven | carried | none found |
| `qspi_slave.sv`        | (91), 92 | Unknown command byte, never sent by the QSPI driver | not driven | carried | regbus unit test |
| `registers.sv`         | (136), 137 | TIMESTAMP_HI carry, after 2^32 core cycles (42.9 s) | not driven | carried | regbus unit test |
| `registers.sv`         | 188-189 | `default` arm of `soft_state` | design | carried | none |
| `registers.sv`         | (434), 435-436 | Stats access timeout, which needs a stats block that does not answer | not driven | carried | none found |
| `stats.sv`             | (91-93), 94, (95), 96, (97), 98, (99), 100 | A `return` inside `decode` skips its branch counter | tool | carried | the CI set itself |
| `stats.sv`             | (789), 790 | Port counter read in the cycle its row is written | not driven | carried | regbus unit test |

The number of lines per cause is that of the cause table of the 4e449b9
record in every row. By kind, 99 lines are unreachable by design, 111 are
reachable but not driven, 13 are simulation-only and 15 are reached but not
counted.

## 3 Lines New since 4e449b9

`lookup_top.sv` has 8 new counted lines in place of 2 old ones (250-251,
the turn moved on the choice). All of them are reached in both lookup
builds. They are given in the following table, with the counts of the exact
and the scrub build.

| Lines   | Logic                                                  | Exact build                 | Scrub build               |
|---------|--------------------------------------------------------|-----------------------------|---------------------------|
| 253-254 | `after_last` moved from `grant` when `granting` is set | 17,058 times                | 12,091 times              |
| 263     | Process of the turn check                              | 5,329,821 cycles            | 286,566 cycles            |
| 264-265 | `after_direct` reset                                   | 7,128 cycles                | 132 cycles                |
| 266-267 | `after_direct` moved on a choice                       | 17,059 times                | 12,091 times              |
| 268     | Comparison of `after_last` with `after_direct`         | passed in every cycle       | passed in every cycle     |

The `$error` arm at line 269 has no counter, but the arm that passes the
comparison carries one, and it was taken in all 5,616,387 cycles of both
builds. No test log holds a `%Error` line or the check's message. Line
266 carries the counts that the old choice arm at line 250 had at 4e449b9.

In the exact build the turn moved 17,058 times against 17,059 choices.
The per-test data place the difference in `reset_pin_four_cycles`, with 176
choices and 175 moves. This fits a grant registered in the last cycle ahead
of the reset, whose next edge took the reset arm, after which both turns
restart from `5'b11111`. That reading was inferred and not traced.

## 4 Test Gaps

The gaps are those of section 4 of the 4e449b9 record, which refers to the
1754ac3 record. The binding-only probe of the scrub build, named there as
`lookup_top.sv` 585 and 587, is now at lines 603 and 605. The parser's lines
keep the numbers of 4e449b9. The new arbiter logic adds no gap.

## 5 Not Checked

This record reads the annotated output and the merged and per-test data of
the runs on 81c29e7 and 4e449b9. The tests were not run again for it, and
the long set was not run with coverage. The causes marked "carried" were
not read again in the RTL, and the reach of the unit tests was not
measured. The causes that rest on inference at 4e449b9 were not confirmed
by a trace or a proof. Line coverage does not show the value of
`after_last`, so the order of the grants is shown only by the turn check,
which compares the two turns in cycles that have a candidate, and by the
unchanged counts. Toggle and expression coverage were not measured.
