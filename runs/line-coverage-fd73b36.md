# Line Coverage on fd73b36

## 1 Run

The CI set of the top-level testbench was run with line coverage on a
fresh clone of commit fd73b36, whose RTL is that of 3fb4723, with an empty
HOME, in two steps so that the merge follows every test:

    make -C tb COVERAGE=1 test -j4 JOBS=4
    make -C tb COVERAGE=1 coverage

Verilator 5.046 built the exact, scrub and self-test variants.
All 89 CI checks passed (17 scenarios, 71 testbench tests and the check of
the written scenarios), and the coverage rule merged the 85 data files that
remain once the self-tests are left out. The eight tests added since
70d3815 are `nd_pending_link`, `nd_pending_host_flush` and
`nd_pending_host_link`, each on two seeds, and `nd_race_source` and
`nd_race_target`. The output ends as follows:

    merging 85 data files into .../coverage/results/merged.dat
    Total coverage (4002/4239) 94.00%
    4002 of 4239 RTL lines reached, 94.41%

The merged result is 4,002 of 4,239 RTL lines reached, 94.41%, against the
required 90%. Lines are counted as in the record *Line Coverage on
1754ac3*, so a line counts as reached only when every point on it was
reached in every parameterized copy of its module.

The RTL of fd73b36 differs from 70d3815 in the four files of the following
table. No RTL file was added or removed.

| File                   | Change                                                                                                   |
|------------------------|----------------------------------------------------------------------------------------------------------|
| `lookup_engine.sv`     | The scrub flag is cleared by a registered take (`scrub_clear`), the copy `engine_table` is removed, stash jobs load only `job_slot[1:0]`, and a simulation check counts scrub rows against timer ticks |
| `lookup_top.sv`        | The arbiter's copy `ready_arbiter` is removed, the sweep flag has one kept copy per table, and the parity report takes its bank and row at stage 13 from the IPv6 table's copy |
| `return_path.sv`       | The status flag is registered beside the near word, and the buffer's write, its word and the status flag are registered a cycle after the accept |
| `host_queue_writer.sv` | The row registers load in every cycle in which they hold no row to keep, with a simulation check of the two rules this needs |

The differences from the run on 70d3815 are given in the following table.

| Lines                             | 70d3815 | fd73b36 |
|-----------------------------------|--------:|--------:|
| Counted                           |   4,214 |   4,239 |
| Reached                           |   3,976 |   4,002 |
| Counted in `lookup_engine.sv`     |     745 |     760 |
| Counted in `lookup_top.sv`        |     305 |     307 |
| Counted in `return_path.sv`       |     103 |     112 |
| Counted in `host_queue_writer.sv` |      68 |      67 |
| Marked                            |      65 |      65 |
| Partly reached                    |     173 |     172 |

### 1.1 Figures per File

The figures of every RTL file with an unreached line are given in the
following table. A marked line carries `%000000` in the annotated source and
a partly reached line carries `~`.

| File                   | Lines | Reached |       % | Marked | Partly reached |
|------------------------|------:|--------:|--------:|-------:|---------------:|
| `ecp5_pll.sv`          |    42 |      30 |   71.43 |     10 |              2 |
| `ebr_ram.sv`           |    22 |      11 |   50.00 |     10 |              1 |
| `sync_bit.sv`          |     4 |       2 |   50.00 |      0 |              2 |
| `lookup_engine.sv`     |   760 |     682 |   89.74 |      0 |             78 |
| `lookup_table.sv`      |   166 |     161 |   96.99 |      0 |              5 |
| `lookup_top.sv`        |   307 |     286 |   93.16 |      0 |             21 |
| `rgmii_port.sv`        |   113 |     109 |   96.46 |      2 |              2 |
| `rx_mac.sv`            |   152 |     142 |   93.42 |      5 |              5 |
| `tx_mac.sv`            |   154 |     126 |   81.82 |      4 |             24 |
| `decap_parser.sv`      |   876 |     848 |   96.80 |     12 |             16 |
| `late_checks.sv`       |   213 |     206 |   96.71 |      7 |              0 |
| `host_queue_port.sv`   |   233 |     231 |   99.14 |      0 |              2 |
| `host_queue_writer.sv` |    67 |      60 |   89.55 |      4 |              3 |
| `return_path.sv`       |   112 |     111 |   99.11 |      0 |              1 |
| `qspi_slave.sv`        |    81 |      79 |   97.53 |      1 |              1 |
| `registers.sv`         |   189 |     182 |   96.30 |      5 |              2 |
| `stats.sv`             |   354 |     342 |   96.61 |      5 |              7 |
| 17 other files         |   394 |     394 |  100.00 |      0 |              0 |
| Total                  | 4,239 |   4,002 |   94.41 |     65 |            172 |

## 2 Unreached Lines by Cause

### 2.1 Carried Causes

The causes were carried from the record *Line Coverage on 70d3815* by
`scripts/coverage_causes.py`. The script reads every line of the annotated
output and checks that its text equals the file at fd73b36 (trailing blanks
aside) and that the number of flagged lines equals the tool's total. It
then parses the cause table of the earlier record. Every line item and row must parse, and a line may
appear in only one row. For each annotated file it maps the lines of
fd73b36 to those of 70d3815 through the hunks of `git diff -U0` between the
two commits. An unreached line takes the earlier cause only when all of the
following hold:

* the line lies outside every hunk,
* the three lines above and below it lie outside every hunk, at the same
  distance from it in both commits, and their text is equal,
* the earlier line has a row in the earlier table,
* the earlier row lists it with the same mark (in parentheses for a partly
  reached line).

Every other unreached line is listed for a fresh reading, with the reason.
The script also read the annotated output of a repeat run on 70d3815 (a
`git archive` of 70d3815 into an empty build folder, 81 checks passed,
3,976 of 4,214 lines as in its record) and found the earlier table equal to
that run's unreached lines, line for line and mark for mark. The command is
the following, and its output ends as shown:

    python3 scripts/coverage_causes.py <build>/tb/coverage/results/annotated fd73b36 \
        runs/line-coverage-70d3815.md 70d3815 --fresh runs/line-coverage-fd73b36.md \
        --earlier-annotated <build-70d3815>/tb/coverage/results/annotated

    table of runs/line-coverage-fd73b36.md equals the merged table: yes
    by kind: design 98, not driven 111, simulation 13, tool 15
    by basis: carried 221, read, data 16
    PASS: 237 of 237 unreached lines have a cause, 221 carried, 16 fresh

The same command without `--fresh` lists the 16 lines of section 2.2 and
exits with status 1. With the `rx_mac.sv` line 264 row removed from a copy
of the earlier record, it stopped on that line:

    no cause: rx_mac.sv line 264 (no earlier cause at 264)
    FAIL: 17 of 237 unreached lines have no cause

and with `--earlier-annotated` it stopped at once with
`earlier run: rx_mac.sv line 264 is unreached and has no row`.

Of the 238 earlier lines, 221 were carried. Four lines of `lookup_engine.sv`
were changed or removed (260-261 of 70d3815 are the old clear of the scrub
flag on `scrub_taken`, 1259 the load of `engine_table` and 1278 the
reinsert flag on `engine_table`), and 13 map to unreached lines whose context changed. No
earlier line is reached now. The carry compares line marks only. Unlike the
comparisons of the records before, it does not compare the missing points,
the copy that misses a line or the tests that reach it.

### 2.2 Lines Read Again

All 16 lines listed for a fresh reading are partly reached lines of
`lookup_engine.sv`. Each was read in the RTL of fd73b36, and its missing
points and the tests that reach them in the other copy were taken from the
point annotation of `merged.dat` and the per-test data files:

    verilator_coverage --annotate <dir> --annotate-min 1 --annotate-points merged.dat

The lines are given in the following table. The exact build has a
`SCRUB_ROW_CYCLES` of 2,000,000,000 and the scrub build one of 16.

| Lines of fd73b36 | 70d3815                | Reason                   | Logic                                                       | Missed in   | Reached by in the other build, count                |
|------------------|------------------------|--------------------------|-------------------------------------------------------------|-------------|-----------------------------------------------------|
| 260-261          | 260-261, rewritten     | changed                  | Scrub flag cleared by `scrub_clear`                         | exact build | `scrub_repair`, `table_commands_scrub`, 1,931       |
| 262-263          | 258-259                | context changed          | Scrub flag set by the timer's tick                          | exact build | `scrub_repair`, `table_commands_scrub`, 17,837      |
| 1176-1177        | 1174-1175              | context changed          | Second stash pass after a slot was cleared (`stash_again`)  | scrub build | `table_commands`, 4                                 |
| 1258-1263        | 1256-1258, 1260-1262   | context changed          | `S_SCRUB_NEXT`, end of a row and load of a scrub job        | exact build | `scrub_repair`, `table_commands_scrub`, 2,058 and 6,176 |
| 1276-1277        | 1275-1276              | context changed          | `S_SCRUB_CAPTURE`                                           | exact build | `scrub_repair`, `table_commands_scrub`, 6,175       |
| 1278-1279        | 1277-1278, rewritten   | context changed, changed | Reinsert flag of a scrubbed row with a parity error         | exact build | `scrub_repair`, 1                                   |

Each missed case is that of the 70d3815 row it came from. In the exact
build the scrub timer never ends within a test, so no tick sets the flag,
no scrub starts and `scrub_clear` never rises. The fresh causes therefore
fall in the existing kinds, and no kind was added. Lines 260-261 and 1279
are rewritten lines, which the diff does not map, and their 70d3815
counterparts carried the same causes.

### 2.3 Causes

The kinds are those of the earlier records. A line is unreachable by design
(design), reachable but not driven by a CI test (not driven),
simulation-only code (simulation), or reached but not counted because the
tool skips its counter (tool). The basis of each cause is given in the
following table.

| Basis      | Meaning                                                                                              |
|------------|------------------------------------------------------------------------------------------------------|
| carried    | Carried by the script from the record *Line Coverage on 70d3815* as in section 2.1. The cause, its counts and the tests that reach the line are that record's, and the line was not read again |
| read, data | The line was read in the RTL of fd73b36, and the copy that misses it and the tests that reach it were taken from the data of this run |

The lines are grouped per file in the following table, which the command of
section 2.1 regenerates. Line numbers are those of fd73b36, and numbers in
parentheses are partly reached lines. The annotated files are one line
later, because the tool adds a header line.

| File                   | Lines | Cause | Kind | Basis | Reached by |
|------------------------|-------|-------|------|-------|------------|
| `ecp5_pll.sv`          | (90-91), 92-93, 108-111, 127-130 | Behavioural PLL model. A `return` in a case arm skips its counter, and the statements ahead of the first `wait` are not counted | simulation | carried | `reset_pll_lock_short`, `reset_pll_lock_stretched`, `reset_pll_lock_offset` |
| `ebr_ram.sv`           | 34-36, 39-45 | Tile shape functions, evaluated only for localparams at elaboration | design | carried | not applicable |
| `ebr_ram.sv`           | (231) | `output_enable` is tied high in every instance | design | carried | ebr unit test |
| `sync_bit.sv`          | (17-18) | Reset arm of the QSPI select synchronizer, whose `rst` is tied low | design | carried | none, tied |
| `lookup_table.sv`      | (117), (382), (400-402) | Constant by parameters (`RAM_STAGE`, no padded group, one group in the endpoint and IPv6 tables) | design | carried | none |
| `lookup_engine.sv`     | (700-702), (1254-1257), (1264-1267), (1271-1275) | Scrub steps in the exact build, whose `SCRUB_ROW_CYCLES` of 2,000,000,000 (20 s) is longer than any test | design | carried | `scrub_repair`, `table_commands_scrub` (scrub build) |
| `lookup_engine.sv`     | (886-890), (911), (970-974), (990-999), (1016-1023) | INSERT restart and move undo after a parity error, in the scrub build | not driven | carried | `insert_upset`, `directed_r5_parity` (exact build) |
| `lookup_engine.sv`     | (1097-1107), (1175), (1205-1206), (1226-1227) | READ_SLOT of a slot with a parity error, CLEAR_SLOT, which the scrub build never sends, and a second stash pass after a clear | not driven | carried | `table_commands`, `parity`, `directed_r5_parity` (exact build) |
| `lookup_engine.sv`     | (932) | Occupant read from a row that its key does not hash to. Every write places an entry by its hash | design | carried | none |
| `lookup_engine.sv`     | (260-263) | Scrub flag set by a timer tick and cleared by the registered take (`scrub_clear`), in the exact build, whose timer never ends in a test | design | read, data | `scrub_repair`, `table_commands_scrub` (scrub build) |
| `lookup_engine.sv`     | (1258-1263), (1276-1277) | Scrub steps in the exact build, whose `SCRUB_ROW_CYCLES` of 2,000,000,000 (20 s) is longer than any test | design | read, data | `scrub_repair`, `table_commands_scrub` (scrub build) |
| `lookup_engine.sv`     | (1278-1279) | Reinsert flag of a scrubbed row with a parity error, in the exact build | design | read, data | `scrub_repair` (scrub build) |
| `lookup_engine.sv`     | (1176-1177) | Second stash pass after a slot is cleared, in the scrub build | not driven | read, data | `table_commands` (exact build) |
| `lookup_top.sv`        | (600), (602) | Binding-only target probe, in the scrub build | not driven | carried | `nd_cases`, `nd_traffic` and the seven `nd_*` tests (exact build) |
| `lookup_top.sv`        | (816), (836-837), (845-848), (851-852), (860-869) | Parity verdicts and reports, the pass of an endpoint-only request and ENDPOINT_MISMATCH, in the scrub build | not driven | carried | `parity`, `directed_r5_parity`, `nd_cases`, `inner_formats` (exact build) |
| `rgmii_port.sv`        | (128) | Receive delay stepped down on a host port (`APPEND_FCS` set). The network copy steps down | not driven | carried | `rx_delay_flushed` in the network copy |
| `rgmii_port.sv`        | 137-138 | `default` arm of `delay_state`, whose four codes are all states | design | carried | none |
| `rgmii_port.sv`        | (345) | STATUS of an aborted frame waiting for its consumer (`rx_ready` low while `abort_pending`). Three aborts were made in each variant, each taken at once | not driven | carried | none found |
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
| `host_queue_port.sv`   | (520) | Host transmit FIFO refuses a word, on host2 | not driven | carried | `backpressure_overflow`, `directed_backpressure`, `geneve_options`, `inner_formats`, `queue_full_host_down` on the other ports |
| `host_queue_port.sv`   | (530) | Frame read that starts at the last buffer row, on host0, host1 and host3 | not driven | carried | `table_churn` on host2 |
| `host_queue_writer.sv` | (103), (168), 169-170, (177), 178-179 | Frame longer than its reservation, or a STATUS word without a LAST word | design | carried | queue unit test |
| `return_path.sv`       | (312) | Output stage full during a return frame, because the network transmit FIFO stalls | not driven | carried | none found |
| `qspi_slave.sv`        | (91), 92 | Unknown command byte, never sent by the QSPI driver | not driven | carried | regbus unit test |
| `registers.sv`         | (136), 137 | TIMESTAMP_HI carry, after 2^32 core cycles (42.9 s) | not driven | carried | regbus unit test |
| `registers.sv`         | 188-189 | `default` arm of `soft_state` | design | carried | none |
| `registers.sv`         | (434), 435-436 | Stats access timeout, which needs a stats block that does not answer | not driven | carried | none found |
| `stats.sv`             | (91-93), 94, (95), 96, (97), 98, (99), 100 | A `return` inside `decode` skips its branch counter. The READ_PORT arm at line 812 was taken 94,548 times while line 94 shows none | tool | carried | the CI set itself |
| `stats.sv`             | (816), 817 | Port counter read in the cycle its row is written (`port_collide`) | not driven | carried | regbus unit test |

By kind, 98 lines are unreachable by design, 111 are reachable but not
driven, 13 are simulation-only and 15 are reached but not counted. Against
70d3815 one line by design is gone, the load of `engine_table` in
`S_SCRUB_NEXT`.

## 3 Test Gaps

The gaps are those of the record *Line Coverage on 70d3815*. Its
`return_path.sv` line 283 is now 312. The registered scrub clear, the
registered return path write and the queue writer's row loads add no gap.
The scrub flag's set and clear are reached only in the scrub build, as its
set was before.

## 4 Not Checked

This record reads the output, the annotated sources and the merged and
per-test data of the run on fd73b36 and the annotated output of the repeat
run on 70d3815. The long set was not run with coverage. The 221 carried
causes were not read again in the RTL, and their copies and reaching tests
were not compared with those of 70d3815 by the script. The carried lines
of the four changed files were also looked up in the point data of this
run. The copy that misses each of them and the tests that reach it in the
other copy agree with the 70d3815 causes, and `lookup_engine.sv` 1098 is
also reached by `nd_cases`. That look-up is not part of the script. A
change of the logic that feeds a carried line, outside its three lines of
context, does not stop the carry. The reach of the unit tests was not
measured, and toggle and expression coverage were not measured.
