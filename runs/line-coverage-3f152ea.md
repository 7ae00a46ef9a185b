# Line Coverage on 3f152ea

## 1 Run

The CI set of the top-level testbench was run with line coverage on commit
3f152ea, from a fresh clone into an empty build folder with an empty home
folder:

    make -C tb COVERAGE=1 test coverage

Verilator 5.046 built the exact, scrub and self-test variants. All 81 CI
checks passed (17 scenarios, 63 testbench tests and the check of the written
scenarios), and the coverage rule merged the 77 data files that remain once
the self-tests are left out. The output ends as follows:

    merging 77 data files into .../coverage/results/merged.dat
    Total coverage (3959/4197) 94.00%
    3959 of 4197 RTL lines reached, 94.33%

The merged result is 3,959 of 4,197 RTL lines reached, 94.33%, against the
required 90%. Lines are counted as in the record *Line Coverage on
1754ac3*, so a line counts as reached only when every point on it was
reached in every parameterized copy of its module.

The RTL of 3f152ea differs from 81c29e7 in the six files of the following
table. `git diff --stat 81c29e7 3f152ea -- rtl tb tests` lists no other RTL
file. The changes under `tests/unit/` do not enter this run, so `tb/` and
`tests/cases/` are those of 81c29e7.

| File                 | Change                                                                                                                                                                                                                      |
|----------------------|-----------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------|
| `decap_parser.sv`    | The report's capture is a second copy in sixteen distributed RAMs (`g_report_bank`, `report_bytes`), in two halves swapped by `capture_half` at the report load and read through the written mask (`written`, `report_written`) on the new ports `capture_row` and `capture_words`. A simulation check compares the copy with a register of the whole capture |
| `report_rows.sv`     | Rows 4 to 7 come from `capture_words`                                                                                                                                                                                       |
| `vtep_core.sv`       | Wiring of `capture_row` and `capture_words`                                                                                                                                                                                 |
| `vtep_pkg.sv`        | `capture` removed from `frame_report_t`                                                                                                                                                                                     |
| `host_queue_port.sv` | The word multiplexer reads kept copies `head_data` and `half_data`, each checked against its original after a reset                                                                                                         |
| `stats.sv`           | The scan's line picks read a kept copy `scan_local` of the select ring, checked against the ring after a reset                                                                                                              |

The run on 81c29e7 gave 3,926 of 4,164 lines, 94.28%. The differences from
that run are given in the following table.

| Lines                           | 81c29e7 | 3f152ea |
|---------------------------------|--------:|--------:|
| Counted                         |   4,164 |   4,197 |
| Reached                         |   3,926 |   3,959 |
| Counted in `decap_parser.sv`    |     857 |     876 |
| Counted in `host_queue_port.sv` |     221 |     233 |
| Counted in `stats.sv`           |     340 |     345 |
| Counted in `report_rows.sv`     |      18 |      15 |
| Marked                          |      65 |      65 |
| Partly reached                  |     173 |     173 |

Every new counted line is reached. Apart from the new and removed lines the
run matches that on 81c29e7. The 80 tests ran with the same seeds for the
same simulated time and the same number of evaluations. Every one of the
2,202 points of the unchanged files carries the same count in `merged.dat`,
and so does every point of the changed files that exists in both runs
(2,356 in `decap_parser.sv`, 468 in `host_queue_port.sv`, 223 in
`stats.sv`, 6 in `report_rows.sv` and 2 in `vtep_core.sv`). The points of
the replaced lines `host_queue_port.sv` 382, 478 and 480 and `stats.sv` 438
carry the counts of the lines that replace them (388, 488, 491 and 443),
and the four row arms of `report_rows.sv` 63-66 add up to the count of
line 65.

### 1.1 Figures per File

The figures of every RTL file with an unreached line are given in the
following table. A marked line carries `%000000` in the annotated source and
a partly reached line carries `~`. The last column gives the unreached lines
of the same file at 81c29e7.

| File                   | Lines | Reached |       % | Marked | Partly reached | Unreached at 81c29e7 |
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
| `decap_parser.sv`      |   876 |     848 |   96.80 |     12 |             16 |                   28 |
| `late_checks.sv`       |   213 |     206 |   96.71 |      7 |              0 |                    7 |
| `host_queue_port.sv`   |   233 |     231 |   99.14 |      0 |              2 |                    2 |
| `host_queue_writer.sv` |    68 |      61 |   89.71 |      4 |              3 |                    7 |
| `return_path.sv`       |   103 |     102 |   99.03 |      0 |              1 |                    1 |
| `qspi_slave.sv`        |    81 |      79 |   97.53 |      1 |              1 |                    2 |
| `registers.sv`         |   189 |     182 |   96.30 |      5 |              2 |                    7 |
| `stats.sv`             |   345 |     333 |   96.52 |      5 |              7 |                   12 |
| 17 other files         |   387 |     387 |  100.00 |      0 |              0 |                    0 |
| Total                  | 4,197 |   3,959 |   94.33 |     65 |            173 |                  238 |

## 2 Unreached Lines by Cause

### 2.1 Unchanged Files

The unreached set of the 29 unchanged files with counted lines was compared
with that of the 81c29e7 run by a script. Five sets were taken from the
data of both runs, and each was equal:

* the mark of every counted line (2,726 lines, 196 of them unreached), from
  `verilator_coverage --annotate-all` on `merged.dat`,
* the missing points listed under each line by `--annotate-points` on
  `merged.dat` (266, by line, type, branch and instance),
* the points of `merged.dat` with a zero count, by line, column, type,
  module variant and instance (134),
* the tests whose data files reach each of these 134 points in another copy,
* the count of every point of `merged.dat` (2,202).

The point annotation of every per-test data file (80 files, the self-tests
included) was compared too, by line mark, by missing point with the number
of copies that miss it, and by zero point and copy. No file differs.

The comparison was seen to fail on planted changes. Clearing the count of
`host_queues.sv` line 135 in a copy of `merged.dat` left lines 135-138
unreached and changed four missing points, one zero point and one count.
Clearing the reach of `rgmii_port.sv` line 128 in the network copy, in a
copy of the data file of `rx_delay_flushed`, changed the reaching tests of
the host copy, and the per-test comparison reported the same point. The
comparison scripts are not part of the repository.

### 2.2 Changed Files

Each line of the six changed files at 81c29e7 was mapped to the line of the
same text in 3f152ea by the equal blocks of a line diff. Under this map the
unreached lines and their marks, the missing points of the point
annotation, the zero points by copy, the tests that reach each zero point in
another copy and the counts of the common points were compared, and all are
equal. The sets compared are given in the following table. `vtep_pkg.sv`
has no counted line.

| File                 | Unreached lines | Missing points | Zero points | Common points |
|----------------------|----------------:|---------------:|------------:|--------------:|
| `decap_parser.sv`    |              28 |             92 |          54 |         2,356 |
| `host_queue_port.sv` |               2 |              4 |           4 |           468 |
| `stats.sv`           |              12 |             12 |           6 |           223 |
| `report_rows.sv`     |               0 |              0 |           0 |             6 |
| `vtep_core.sv`       |               0 |              0 |           0 |             2 |

The comparison was seen to fail when the RAM write arm at parser line 708
was cleared in a copy of `merged.dat`, which left lines 704, 708 and 709
unreached, and when the count of the `cond_else` point of parser line 1008
on net2 was changed, which the count comparison reported.

The unreached lines are mapped as in the following table.

| File                 | 81c29e7                | 3f152ea                | Logic                                                  |
|----------------------|------------------------|------------------------|--------------------------------------------------------|
| `decap_parser.sv`    | 430                    | 432                    | EtherType checkpoint of word 3                         |
| `decap_parser.sv`    | 513-516, 821-825       | 515-518, 868-872       | ROM functions `crossing_rom` and `live_rom`            |
| `decap_parser.sv`    | 961, 1379-1382         | 1008, 1426-1429        | Replay of the last word                                |
| `decap_parser.sv`    | 1279, 1281-1284        | 1326, 1328-1331        | STATUS word taken in S_PARSE                           |
| `decap_parser.sv`    | 1405-1408              | 1452-1455              | Last word added to a frame that ends without one       |
| `decap_parser.sv`    | 1525-1526              | 1572-1573              | Age of a frame cut before *L*                          |
| `decap_parser.sv`    | 1716                   | 1763                   | Reason of the target probe                             |
| `decap_parser.sv`    | 1897                   | 1942                   | Simulation model of `avail` at the inner start         |
| `host_queue_port.sv` | 506, 516               | 519, 529               | Output word held, wrap of the second row               |
| `stats.sv`           | 91-100, 789-790        | 91-100, 794-795        | Address decode, forwarded port counter read            |

Every one of these lines was read again in 3f152ea, and the missed case is
as at 81c29e7. None of them reads a signal that this change added or
rewired (`capture_half`, `written`, `report_written`, `capture_row`,
`head_data`, `half_data` or `scan_local`). The traces through `tb/` and
`tests/cases/` that show which tests send such frames were not redone,
because both folders are unchanged.

### 2.3 Causes

The kinds are those of the earlier records. A line is unreachable by design
(design), reachable but not driven by a CI test (not driven),
simulation-only code (simulation), or reached but not counted because the
tool skips its counter (tool). The basis of each cause is given in the
following table.

| Basis    | Meaning                                                                                   |
|----------|-------------------------------------------------------------------------------------------|
| data     | The per-test data files show the copy that misses the line and the tests that reach it    |
| read     | The line was read in the RTL of 3f152ea, and the missed case follows from the RTL alone   |
| inferred | The cause follows from the RTL and was confirmed by no trace or proof                     |
| carried  | The file is unchanged since 81c29e7, and the line, its copy and its cause are as before   |

Lines marked "carried" were compared with the 81c29e7 run by line mark,
missing point, zero point and copy, reaching test and point count as in
section 2.1. Their causes were not read again in the RTL, and their basis
at 81c29e7 is given in that record. There, engine line 932 rests on
inference. The lines of the changed files were read again in 3f152ea, and
the tests that reach them were taken from the data of this run.

The lines are grouped per file in the following table. Line numbers are
those of 3f152ea, and numbers in parentheses are partly reached lines. The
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
| `lookup_top.sv`        | (603), (605) | Binding-only target probe, in the scrub build | not driven | carried | `nd_cases`, `nd_traffic` and the seven `nd_*` tests (exact build) |
| `lookup_top.sv`        | (813), (833-834), (842-845), (848-849), (857-866) | Parity verdicts and reports, the pass of an endpoint-only request and ENDPOINT_MISMATCH, in the scrub build | not driven | carried | `parity`, `directed_r5_parity`, `nd_cases`, `inner_formats` (exact build) |
| `rgmii_port.sv`        | (128) | Receive delay stepped down on a host port. Only net1 steps down | not driven | carried | `rx_delay_flushed` on net1 |
| `rgmii_port.sv`        | 137-138 | `default` arm of `delay_state`, whose four codes are all states | design | carried | none |
| `rgmii_port.sv`        | (338) | STATUS of an aborted frame waiting for its consumer | not driven | carried | none found |
| `rx_mac.sv`            | (252), 253, (258), 259-260, (298) | Receive FIFO full, frame dropped at its start or truncated | not driven | carried | mac unit test |
| `rx_mac.sv`            | 264 | `default` arm of `state` | design | carried | none |
| `rx_mac.sv`            | (279), (281), 282 | Byte count saturates, on a frame of 65,535 bytes or more | not driven | carried | mac unit test |
| `tx_mac.sv`            | (148-151), (233-238), (240), (244-246), (249-254), (310-311), (367) | Constant by `APPEND_FCS`. Lines 148-151 serve only the network copy, the others only the host copy | design | carried | none, by parameter |
| `tx_mac.sv`            | (229), 258-260 | Transmit underrun with data still to come | not driven | carried | mac unit test |
| `tx_mac.sv`            | 263 | `default` arm of a state case | design | carried | none |
| `decap_parser.sv`      | 515-518, 868-872 | ROM functions `crossing_rom` and `live_rom`, evaluated only for the localparams at 521-528 and 875 | design | read | not applicable |
| `decap_parser.sv`      | (1008), 1427-1429 | Replay of a frame whose LAST word was taken before the verdict. The parser stops taking at the word that completes the key, and at least the four FCS bytes follow it | design | inferred | none |
| `decap_parser.sv`      | (1326) | STATUS-only frame while the tables are not ready | not driven | inferred | none |
| `decap_parser.sv`      | (1426) | No room in the host queue during a replay | not driven | inferred | none |
| `decap_parser.sv`      | (432) | Frame that ends in word 3 with one byte, so no EtherType | not driven | data | `rx_dv_storm_counters` on net1 |
| `decap_parser.sv`      | (1328-1331) | Tunnel frame that ends before its lookup request, missed on net0 and net2 | not driven | data | `errors_length` on net3, `reset_pin_four_cycles` on net1 and net3 |
| `decap_parser.sv`      | (1452-1455) | Frame aborted with no byte left for a last word, reached on net1 only | not driven | data | `port_clock_stop`, `reset_port_clock`, `reset_port_flush` on net1 |
| `decap_parser.sv`      | (1572-1573) | Inner IPv6 frame that ends before *L* while its late checks run, reached on net0 only | not driven | data | `nd_cases` on net0 |
| `decap_parser.sv`      | (1763) | Target probe answered with a parity error, missed on net3 | not driven | data | `nd_cases` on net0, net1 and net2 |
| `decap_parser.sv`      | (1942) | Simulation check, a word at the inner start that brings no inner byte | simulation | data | `reset_pin_four_cycles` on net1 and net3 |
| `late_checks.sv`       | 52-56 | A `return` in each arm of `header_item` skips the arm's counter. The function ran 4,205 times, and the arms of `case (item)` show every item it returns | tool | carried | the CI set itself |
| `late_checks.sv`       | 292-293 | Fragment offset word that arrives after a gap in the pushed words | not driven | carried | late-checks unit test, by reading |
| `host_queue_port.sv`   | (519) | Host transmit FIFO refuses a word, on host2 | not driven | data | `backpressure_overflow`, `directed_backpressure`, `geneve_options`, `inner_formats`, `queue_full_host_down` on the other ports |
| `host_queue_port.sv`   | (529) | Frame read that starts at the last buffer row, on host0, host1 and host3 | not driven | data | `table_churn` on host2 |
| `host_queue_writer.sv` | (103), (164), 165-166, (173), 174-175 | Frame longer than its reservation, or a STATUS word without a LAST word | design | carried | queue unit test |
| `return_path.sv`       | (283) | Output stage full during a return frame, because the network transmit FIFO stalls | not driven | carried | none found |
| `qspi_slave.sv`        | (91), 92 | Unknown command byte, never sent by the QSPI driver | not driven | carried | regbus unit test |
| `registers.sv`         | (136), 137 | TIMESTAMP_HI carry, after 2^32 core cycles (42.9 s) | not driven | carried | regbus unit test |
| `registers.sv`         | 188-189 | `default` arm of `soft_state` | design | carried | none |
| `registers.sv`         | (434), 435-436 | Stats access timeout, which needs a stats block that does not answer | not driven | carried | none found |
| `stats.sv`             | (91-93), 94, (95), 96, (97), 98, (99), 100 | A `return` inside `decode` skips its branch counter. The READ_PORT arm at line 790 was taken 94,548 times while line 94 shows none | tool | read, data | the CI set itself |
| `stats.sv`             | (794), 795 | Port counter read in the cycle its row is written (`port_collide`) | not driven | read | regbus unit test |

The number of lines per cause is that of the cause table of the 81c29e7
record in every row. By kind, 99 lines are unreachable by design, 111 are
reachable but not driven, 13 are simulation-only and 15 are reached but not
counted.

## 3 Lines New since 81c29e7

The new counted lines are all reached in every copy. Their counts are
given in the following table for each parser or host queue port copy,
summed over the exact and scrub builds, whose copies of these modules share
their points. The process lines 685, 700 and 2072 are not listed and count
every cycle (5,616,387). The sixteen RAMs of a parser share one counter per
line, so their process line 707 counts each cycle sixteen times and the
writes at 704 and 708-709 are summed over the RAMs. The four copies of
`report_rows.sv` also share their counters.

| File                 | Lines        | Logic                                                | Count per copy             |
|----------------------|--------------|------------------------------------------------------|----------------------------|
| `decap_parser.sv`    | 686-687      | `capture_half` reset                                 | 7,260 cycles               |
| `decap_parser.sv`    | 688-689      | `capture_half` swapped at the report load            | 1,128 to 1,378 loads       |
| `decap_parser.sv`    | 695-698      | Set bits of the written mask                         | 77 evaluations             |
| `decap_parser.sv`    | 701          | `written` register                                   | 5,616,387 cycles           |
| `decap_parser.sv`    | 704, 708-709 | Capture byte written into its half of the report RAM | 125,918 to 136,989 writes  |
| `decap_parser.sv`    | 1848         | `report_written` loaded with the report              | 1,128 to 1,378 loads       |
| `decap_parser.sv`    | 2073-2074    | Register of the whole capture for the check          | 1,128 to 1,378 loads       |
| `decap_parser.sv`    | 2091         | Copy compared with the register                      | 5,609,127 cycles, passed   |
| `host_queue_port.sv` | 388          | Upper half chosen by `half_data`                     | 14,516 to 76,111 times     |
| `host_queue_port.sv` | 445          | `head_data` reset                                    | 7,260 cycles               |
| `host_queue_port.sv` | 478          | `head_data` cleared at a frame end                   | 746 to 1,005 times         |
| `host_queue_port.sv` | 484-485      | `head_data` advanced on a pop                        | 13,609 to 20,565 pops      |
| `host_queue_port.sv` | 488-490      | `half` and `half_data` cleared                       | 15,101 to 22,577 times     |
| `host_queue_port.sv` | 491-493      | `half` and `half_data` set on a take                 | 13,249 to 20,150 takes     |
| `host_queue_port.sv` | 586-588      | Initial values of the check flags                    | 77 evaluations             |
| `host_queue_port.sv` | 606-608      | Copies compared with their originals                 | 5,616,387 cycles, passed   |
| `stats.sv`           | 375          | Line picks from `scan_local`                         | 6,160 evaluations          |
| `stats.sv`           | 427          | `scan_local` reset                                   | 7,260 cycles               |
| `stats.sv`           | 430          | `scan_local` advanced                                | 5,604,659 cycles           |
| `stats.sv`           | 443          | Picked line restarted from `scan_local`              | 5,604,582 times            |
| `stats.sv`           | 840          | Initial value of `scan_reset_seen`                   | 77 evaluations             |
| `stats.sv`           | 847-848      | Copy compared with the ring                          | 5,616,387 cycles, passed   |
| `report_rows.sv`     | 65           | Rows 4 to 7 from `capture_words`                     | 3,880 for each row, summed |

The `$error` arms of the three checks have no counter, but the arm that
passes each comparison carries one. In the parser it was taken in every
cycle outside reset, and in the host queue ports and in `stats.sv` in every
cycle of the run. No test log holds a `%Error` line or the message of any
of these checks. The parser's check compares the row on `capture_row` in
every cycle in which a report is valid. The drop log made 970 copies, and
each copy steps `log_row` through 0 to 7 while its report is held, so all
four capture rows of every logged report were compared. The host queue
check starts at the first frame start after a reset (746 to 1,007 starts
per port), and the scan check after the first reset.

The read of the RAM copy (lines 711-712) and the row select on `head_data`
(line 387) are continuous assignments, which carry no counter. They are
covered only through the checks. The blocks at 695-698 and 371-375 are
evaluated by the tool once per test, so their counts show that they were
reached and not how often their inputs changed.

## 4 Test Gaps

The gaps are those of section 4 of the 81c29e7 record, which refers to the
4e449b9 and 1754ac3 records. The parser's lines named there are now
1572-1573 and 1763 (late checks and target probe per port), 1326 and 1426
(whether they can occur is not settled), and 432, 1328-1331 and 1452-1455
(per-port arms). `host_queue_port.sv` 506 and 516 are now 519 and 529. The
report copy and the kept copies add no gap.

## 5 Not Checked

This record reads the annotated output and the merged and per-test data of
the runs on 3f152ea and 81c29e7. The tests were not run again for it, and
the long set was not run with coverage. The causes marked "carried" were
not read again in the RTL, and the reach of the unit tests was not
measured. The causes marked "inferred" were not confirmed by a trace or a
proof. Line coverage does not show which of the sixteen report RAMs or
which half was written, in how many cycles each check was armed, or whether
the written mask zeroed the unwritten bytes of a frame shorter than the
capture. The row select on `head_data` and the read of the report copy are
shown only by the checks. Toggle and expression coverage were not measured.
