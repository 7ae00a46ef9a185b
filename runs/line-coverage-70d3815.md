# Line Coverage on 70d3815

## 1 Run

The CI set of the top-level testbench was run with line coverage on commit
70d3815, the release 1.3 candidate, from a fresh clone into an empty build
folder with an empty home folder:

    make -C tb COVERAGE=1 test coverage

Verilator 5.046 built the exact, scrub and self-test variants. All 81 CI
checks passed, and the coverage rule merged the 77 data files that remain
once the self-tests are left out. The output ends as follows:

    merging 77 data files into .../coverage/results/merged.dat
    Total coverage (3976/4214) 94.00%
    3976 of 4214 RTL lines reached, 94.35%

The merged result is 3,976 of 4,214 RTL lines reached, 94.35%, against the
required 90%. Lines are counted as in the record *Line Coverage on
1754ac3*, so a line counts as reached only when every point on it was
reached in every parameterized copy of its module.

The RTL of 70d3815 differs from 3f152ea in the four files of the following
table. `git diff --stat 3f152ea 70d3815 -- rtl tb tests` also lists the
kept-copy cases under `tests/cases/kept/` and `tests/timing/run.sh`, which
do not enter this run, because the testbench reads only the scenario files
at the top of `tests/cases/`. `tb/` is that of 3f152ea.

| File                 | Change                                                                                                                                                                                                   |
|----------------------|----------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------|
| `stats.sv`           | The spare register counts as full from the first cycle the hold is not taken (`spare_full` replaces `spare_valid`). Each port's lines advance on a kept copy `g_port_advance[p].advance`, `scan_local` is loaded per line from `port_advance`, and a simulation check compares each copy with `scan_advance` |
| `host_queue_port.sv` | `half` and `prefetch_head` carry the keep attribute                                                                                                                                                      |
| `host_queues.sv`     | Each queue takes its admission from registers of its own (`admit_q`, `admit_rows_q`, `admit_tail_q` in `g_queue`) a cycle after the grant, and the next pick waits one cycle more (`admitted`)           |
| `rgmii_port.sv`      | The receive FIFO's read-side reset comes from a kept register `rx_fifo_reset`                                                                                                                           |

The run on 3f152ea gave 3,959 of 4,197 lines, 94.33%. The differences from
that run are given in the following table.

| Lines                        | 3f152ea | 70d3815 |
|------------------------------|--------:|--------:|
| Counted                      |   4,197 |   4,214 |
| Reached                      |   3,959 |   3,976 |
| Counted in `stats.sv`        |     345 |     354 |
| Counted in `host_queues.sv`  |      63 |      70 |
| Counted in `rgmii_port.sv`   |     112 |     113 |
| Marked                       |      65 |      65 |
| Partly reached               |     173 |     173 |

Every new counted line is reached, and the unreached lines are those of
3f152ea. The same 80 tests ran with the same seeds, but the point counts
differ. Every receive FIFO leaves its read-side reset one cycle later, which
changes three counts of `cdc_fifo.sv` in every test, and every frame is
admitted to its queue one cycle later. Only 2,323 of the 4,473 points of the
unchanged files carry the same count in `merged.dat`, and 77 of the 80
per-test data files differ in a count of the unchanged files, all but the
three self-tests. The simulated time and the number of
evaluations are those of 3f152ea in 79 tests. `nd_cases` ran 2,074,941 ns
with 5,119,898 evaluations against 2,075,333 ns and 5,117,024. The host
queues made 3,728 picks and 3,727 grants in both runs.

### 1.1 Figures per File

The figures of every RTL file with an unreached line are given in the
following table. A marked line carries `%000000` in the annotated source and
a partly reached line carries `~`. The last column gives the unreached lines
of the same file at 3f152ea.

| File                   | Lines | Reached |       % | Marked | Partly reached | Unreached at 3f152ea |
|------------------------|------:|--------:|--------:|-------:|---------------:|---------------------:|
| `ecp5_pll.sv`          |    42 |      30 |   71.43 |     10 |              2 |                   12 |
| `ebr_ram.sv`           |    22 |      11 |   50.00 |     10 |              1 |                   11 |
| `sync_bit.sv`          |     4 |       2 |   50.00 |      0 |              2 |                    2 |
| `lookup_engine.sv`     |   745 |     666 |   89.40 |      0 |             79 |                   79 |
| `lookup_table.sv`      |   166 |     161 |   96.99 |      0 |              5 |                    5 |
| `lookup_top.sv`        |   305 |     284 |   93.11 |      0 |             21 |                   21 |
| `rgmii_port.sv`        |   113 |     109 |   96.46 |      2 |              2 |                    4 |
| `rx_mac.sv`            |   152 |     142 |   93.42 |      5 |              5 |                   10 |
| `tx_mac.sv`            |   154 |     126 |   81.82 |      4 |             24 |                   28 |
| `decap_parser.sv`      |   876 |     848 |   96.80 |     12 |             16 |                   28 |
| `late_checks.sv`       |   213 |     206 |   96.71 |      7 |              0 |                    7 |
| `host_queue_port.sv`   |   233 |     231 |   99.14 |      0 |              2 |                    2 |
| `host_queue_writer.sv` |    68 |      61 |   89.71 |      4 |              3 |                    7 |
| `return_path.sv`       |   103 |     102 |   99.03 |      0 |              1 |                    1 |
| `qspi_slave.sv`        |    81 |      79 |   97.53 |      1 |              1 |                    2 |
| `registers.sv`         |   189 |     182 |   96.30 |      5 |              2 |                    7 |
| `stats.sv`             |   354 |     342 |   96.61 |      5 |              7 |                   12 |
| 17 other files         |   394 |     394 |  100.00 |      0 |              0 |                    0 |
| Total                  | 4,214 |   3,976 |   94.35 |     65 |            173 |                  238 |

## 2 Unreached Lines by Cause

### 2.1 Unchanged Files

The unreached set of the 30 unchanged files with counted lines was compared
with that of the 3f152ea run by a script. Four sets were taken from the
data of both runs, and each was equal:

* the mark of every counted line (3,444 lines, 220 of them unreached), from
  `verilator_coverage --annotate-all` on `merged.dat`,
* the missing points listed under each line by `--annotate-points` on
  `merged.dat` (354, by line, type, branch and instance),
* the points of `merged.dat` with a zero count, by line, column, type,
  module variant and instance (183),
* the tests whose data files reach each of these 183 points in another copy.

The point counts were compared too and differ, as given in section 1. The
point annotation of every per-test data file (80 files, the self-tests
included) was compared by line mark, by missing point with the number of
copies that miss it, and by zero point and copy. Nine files differ, in
lines that the merged data reach in every copy, because a test now reaches
or misses an arm that other tests reach. They are given in the following
table.

| File                   | Lines      | Tests whose reach changed                                                                  |
|------------------------|------------|--------------------------------------------------------------------------------------------|
| `decap_parser.sv`      | 1415, 1418, 1421 | `scn_bypass`, `scn_geneve_options`, `scn_inner_formats`, `test_discard_link_down_queued` |
| `decap_parser.sv`      | 1527, 1530 | `scn_inner_formats`, `scn_parity`, `scn_traffic_basic`, `test_discard_link_down_queued`    |
| `host_queue_writer.sv` | 117-118    | `scn_errors_length`                                                                         |
| `cdc_fifo.sv`          | 284-285    | `test_reset_pll_lock_offset`, `test_table_commands`                                         |

The comparison was seen to fail on planted changes. Clearing the `if` arm
of `cdc_fifo.sv` line 284 in a copy of `merged.dat` left lines 284-285
unreached and changed two missing points and one zero point. Changing one
count of `return_path.sv` line 283 in a copy of the data file of
`scn_links` was reported by the per-test count comparison, which reports no
difference between a run and itself. The comparison scripts are not part of
the repository.

### 2.2 Changed Files

Each line of the four changed files at 3f152ea was mapped to the line of
the same text in 70d3815 by the equal blocks of a line diff. Under this map
the unreached lines and their marks, the missing points of the point
annotation, the zero points by copy and the tests that reach each zero
point in another copy were compared, and all are equal. The sets compared
are given in the following table. The counts of the common points differ,
as in the unchanged files.

| File                 | Unreached lines | Missing points | Zero points | Common points |
|----------------------|----------------:|---------------:|------------:|--------------:|
| `stats.sv`           |              12 |             12 |           6 |           212 |
| `host_queue_port.sv` |               2 |              4 |           4 |           512 |
| `host_queues.sv`     |               0 |              0 |           0 |            21 |
| `rgmii_port.sv`      |               4 |              4 |           5 |           130 |

The comparison was seen to fail when the spare load arm at `stats.sv` line
428 was cleared in a copy of `merged.dat`, which left lines 428-429
unreached and added one zero point and two missing points.

The unreached lines are mapped as in the following table.

| File                 | 3f152ea         | 70d3815         | Logic                                         |
|----------------------|-----------------|-----------------|-----------------------------------------------|
| `stats.sv`           | 91-100, 794-795 | 91-100, 816-817 | Address decode, forwarded port counter read   |
| `host_queue_port.sv` | 519, 529        | 520, 530        | Output word held, wrap of the second row      |
| `rgmii_port.sv`      | 128, 137-138    | 128, 137-138    | Receive delay stepped down, `default` arm     |
| `rgmii_port.sv`      | 338             | 345             | STATUS of an aborted frame waiting            |

Every one of these lines was read in 70d3815, and the missed case is as at
3f152ea. None of them reads a signal that this change added or rewired
(`spare_full`, `port_advance`, `scan_local`, `admit_q`, `admit_rows_q`,
`admit_tail_q`, `admitted` or `rx_fifo_reset`).

### 2.3 Causes

The kinds are those of the earlier records. A line is unreachable by design
(design), reachable but not driven by a CI test (not driven),
simulation-only code (simulation), or reached but not counted because the
tool skips its counter (tool). The basis of each cause is given in the
following table.

| Basis    | Meaning                                                                                              |
|----------|------------------------------------------------------------------------------------------------------|
| data     | The per-test data files show the copy that misses the line and the tests that reach it               |
| read     | The line was read in the RTL of 70d3815, and the missed case follows from the RTL alone              |
| carried  | The file is unchanged since 3f152ea, the line, its copy and its reaching tests are as in that run, and the cause is that of the record *Line Coverage on 3f152ea* |

Lines marked "carried" were compared with the 3f152ea run by line mark,
missing point, zero point and copy and reaching test as in section 2.1.
Their causes were not read again in the RTL. Their basis is given in the
3f152ea record and the records it refers to. There, `decap_parser.sv`
1008, 1326 and 1426-1429 and `lookup_engine.sv` 932 rest on inference. The
lines of the changed files were read again in 70d3815, and the tests that
reach them were taken from the data of this run.

The lines are grouped per file in the following table. Line numbers are
those of 70d3815, and numbers in parentheses are partly reached lines. The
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
| `rgmii_port.sv`        | (128) | Receive delay stepped down on a host port (`APPEND_FCS` set). The network copy steps down | not driven | read, data | `rx_delay_flushed` in the network copy |
| `rgmii_port.sv`        | 137-138 | `default` arm of `delay_state`, whose four codes are all states | design | read | none |
| `rgmii_port.sv`        | (345) | STATUS of an aborted frame waiting for its consumer (`rx_ready` low while `abort_pending`). Three aborts were made in each variant, each taken at once | not driven | read | none found |
| `rx_mac.sv`            | (252), 253, (258), 259-260, (298) | Receive FIFO full, frame dropped at its start or truncated | not driven | carried | mac unit test |
| `rx_mac.sv`            | 264 | `default` arm of `state` | design | carried | none |
| `rx_mac.sv`            | (279), (281), 282 | Byte count saturates, on a frame of 65,535 bytes or more | not driven | carried | mac unit test |
| `tx_mac.sv`            | (148-151), (233-238), (240), (244-246), (249-254), (310-311), (367) | Constant by `APPEND_FCS`. Lines 148-151 serve only the network copy, the others only the host copy | design | carried | none, by parameter |
| `tx_mac.sv`            | (229), 258-260 | Transmit underrun with data still to come | not driven | carried | mac unit test |
| `tx_mac.sv`            | 263 | `default` arm of a state case | design | carried | none |
| `decap_parser.sv`      | 515-518, 868-872 | ROM functions `crossing_rom` and `live_rom`, evaluated only for the localparams at 521-528 and 875 | design | carried | not applicable |
| `decap_parser.sv`      | (1008), 1427-1429 | Replay of a frame whose LAST word was taken before the verdict. The parser stops taking at the word that completes the key, and at least the four FCS bytes follow it | design | carried | none |
| `decap_parser.sv`      | (1326) | STATUS-only frame while the tables are not ready | not driven | carried | none |
| `decap_parser.sv`      | (1426) | No room in the host queue during a replay | not driven | carried | none |
| `decap_parser.sv`      | (432) | Frame that ends in word 3 with one byte, so no EtherType | not driven | carried | `rx_dv_storm_counters` on net1 |
| `decap_parser.sv`      | (1328-1331) | Tunnel frame that ends before its lookup request, missed on net0 and net2 | not driven | carried | `errors_length` on net3, `reset_pin_four_cycles` on net1 and net3 |
| `decap_parser.sv`      | (1452-1455) | Frame aborted with no byte left for a last word, reached on net1 only | not driven | carried | `port_clock_stop`, `reset_port_clock`, `reset_port_flush` on net1 |
| `decap_parser.sv`      | (1572-1573) | Inner IPv6 frame that ends before *L* while its late checks run, reached on net0 only | not driven | carried | `nd_cases` on net0 |
| `decap_parser.sv`      | (1763) | Target probe answered with a parity error, missed on net3 | not driven | carried | `nd_cases` on net0, net1 and net2 |
| `decap_parser.sv`      | (1942) | Simulation check, a word at the inner start that brings no inner byte | simulation | carried | `reset_pin_four_cycles` on net1 and net3 |
| `late_checks.sv`       | 52-56 | A `return` in each arm of `header_item` skips the arm's counter. The arms of `case (item)` show every item it returns | tool | carried | the CI set itself |
| `late_checks.sv`       | 292-293 | Fragment offset word that arrives after a gap in the pushed words | not driven | carried | late-checks unit test, by reading |
| `host_queue_port.sv`   | (520) | Host transmit FIFO refuses a word, on host2 | not driven | read, data | `backpressure_overflow`, `directed_backpressure`, `geneve_options`, `inner_formats`, `queue_full_host_down` on the other ports |
| `host_queue_port.sv`   | (530) | Frame read that starts at the last buffer row, on host0, host1 and host3 | not driven | read, data | `table_churn` on host2 |
| `host_queue_writer.sv` | (103), (164), 165-166, (173), 174-175 | Frame longer than its reservation, or a STATUS word without a LAST word | design | carried | queue unit test |
| `return_path.sv`       | (283) | Output stage full during a return frame, because the network transmit FIFO stalls | not driven | carried | none found |
| `qspi_slave.sv`        | (91), 92 | Unknown command byte, never sent by the QSPI driver | not driven | carried | regbus unit test |
| `registers.sv`         | (136), 137 | TIMESTAMP_HI carry, after 2^32 core cycles (42.9 s) | not driven | carried | regbus unit test |
| `registers.sv`         | 188-189 | `default` arm of `soft_state` | design | carried | none |
| `registers.sv`         | (434), 435-436 | Stats access timeout, which needs a stats block that does not answer | not driven | carried | none found |
| `stats.sv`             | (91-93), 94, (95), 96, (97), 98, (99), 100 | A `return` inside `decode` skips its branch counter. The READ_PORT arm at line 812 was taken 94,548 times while line 94 shows none | tool | read, data | the CI set itself |
| `stats.sv`             | (816), 817 | Port counter read in the cycle its row is written (`port_collide`) | not driven | read | regbus unit test |

The number of lines per cause is that of the 3f152ea record in every row.
By kind, 99 lines are unreachable by design, 111 are reachable but not
driven, 13 are simulation-only and 15 are reached but not counted.

## 3 Lines New since 3f152ea

The new counted lines are all reached in every copy. Their counts are
given in the following table. The run has 5,616,348 core cycles, 7,260 of
them in reset. The four queues of `host_queues.sv`, the eight advance
copies of `stats.sv` and the four ports of each `rgmii_port.sv` variant
share one counter per line, so their counts are summed.
`host_queue_port.sv` has no new counted line, and its lines after 383 are
one later than at 3f152ea.

| File             | Lines        | Logic                                               | Count                                   |
|------------------|--------------|-----------------------------------------------------|-----------------------------------------|
| `host_queues.sv` | 153          | `admitted` reset                                    | 7,260 cycles                            |
| `host_queues.sv` | 157, 160     | Pick held while a grant is admitted                 | 5,609,088 cycles                        |
| `host_queues.sv` | 161          | Pick taken                                          | 3,728 picks                             |
| `host_queues.sv` | 243, 248-251 | Admission registers of each queue                   | 22,465,392 (four queues, every cycle)   |
| `rgmii_port.sv`  | 278          | `rx_fifo_reset` register                            | 22,465,392 per variant (four ports)     |
| `stats.sv`       | 387-388      | Kept copies of the advance flag                     | 44,930,784 (eight copies, every cycle)  |
| `stats.sv`       | 397          | Port amount taken on its own copy                   | 5,603,258 per port, held 5,830 cycles   |
| `stats.sv`       | 418-419      | `spare_full` register                               | 5,616,348 cycles                        |
| `stats.sv`       | 426, 434     | Hold loaded from the spare                          | 192 times                               |
| `stats.sv`       | 428, 435     | Spare loaded in the first cycle the hold waits      | 192 times, held 5,561 cycles            |
| `stats.sv`       | 454-459      | `scan_local` reset and loaded per line              | 5,603,258 loads of each of the 80 lines |
| `stats.sv`       | 465          | Picked line restarted on its port's copy            | 5,603,258 times                         |
| `stats.sv`       | 872          | Advance copies compared with `scan_advance`         | 5,616,348 cycles, passed                |

The scan changed its behaviour with `spare_full`. It stopped in 5,753
cycles against 4,468 at 3f152ea, because the spare now counts as full
while it holds an empty sum. The spare was loaded 192 times against 1,314,
and the hold took a sum from it 192 times against 6. Each port's lines were
held in 77 cycles more than the ring (5,830 against 5,753), one per test.
This is taken to be the first cycle of each simulation, before the first
reset, when the copies and `spare_full` hold their initial values and the
check is not armed. It was not confirmed by a trace.

The `$error` arm of the new check has no counter, but the arm that passes
carries one and was taken in every cycle of the run. No test log holds a
`%Error` line or the message of any simulation check. The assignments of
`port_advance` and `rx_fifo_rst` are continuous, so they carry no counter.

## 4 Test Gaps

The gaps are those of section 4 of the 3f152ea record. `host_queue_port.sv`
519 and 529 are now 520 and 530, `rgmii_port.sv` 338 is now 345, and
`stats.sv` 794-795 are now 816-817. The registered admission, the advance
copies and the registered FIFO reset add no gap.

## 5 Not Checked

This record reads the annotated output, the test logs and the merged and
per-test data of the runs on 70d3815 and 3f152ea. The tests were not run
again for it, and the long set was not run with coverage. The causes marked
"carried" were not read again in the RTL, and the reach of the unit tests
was not measured. Why `nd_cases` ran 392 ns shorter was not traced, and the
per-test reach changes of section 2.1 were not traced to a frame. Line
coverage does not show in how many cycles each copy of the advance flag
differed from `scan_advance` before the check was armed, or whether the
queues ever met a grant in the cycle that `admitted` now blocks. Toggle and
expression coverage were not measured.
