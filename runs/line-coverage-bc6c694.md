# Line Coverage on bc6c694

## 1 Run

The CI set of the top-level testbench was run with line coverage on a fresh
clone of commit bc6c694, with an empty build folder and an empty HOME. Both
goals were first given in one command:

    make -C tb -j5 COVERAGE=1 JOBS=5 test coverage BUILD=<build>/tb

Under `-j` the `coverage` goal does not wait for the tests. It started as
soon as `test` had cleared the results folder, found no data file there and
stopped, while the builds and the tests ran on:

    rm -rf .../coverage/results
    FAIL coverage: no data in .../coverage/results
    make: *** [Makefile:236: coverage] Error 1
    ...
    129 passed, 0 failed

The command therefore exited with status 2, although every test passed. No
coverage figure came from it. Once all tests had finished, the merge was
run alone on the same build folder:

    make -C tb COVERAGE=1 coverage BUILD=<build>/tb

The rule has no ordering against `test`, so the two goals must be given in
separate commands, as they were on 75f06d3.

Verilator 5.046 built the exact, scrub and self-test variants. All 129 CI
checks passed (18 scenarios, 110 testbench tests and the check of the
written scenarios). The run time was not recorded. The coverage rule merged
the 125 data files that remain once the three self-tests are left out. The
two tests added since 75f06d3 are `clock_stop_vni_cut_port_drop` and
`clock_stop_vni_whole_tenant_drop`. Each stops the receive clock of net1
near the end of the VNI of a VXLAN frame and checks the STATUS word, the
counters and the log entry of the frame that the receive drain ends as
aborted. No scenario changed. The merge ends as follows and exits with
status 0:

    merging 125 data files into .../coverage/results/merged.dat
    Total coverage (4296/4507) 95.00%
    See lines with '%00' in .../coverage/results/annotated
    4296 of 4507 RTL lines reached, 95.32%

The output of the first command shows the first 20 lines of each test's
log, and among them 411 messages of simulation checks, all printed in the
first 195 ns of simulated time. The full logs hold 1,950 such messages, all
in the logs of the 24 power-up tests, and each message comes before the end
of the power-up values that its test reports. This is the power-up window
of the testbench guide (section 4.5, *Random power-up values*), in which
those tests count the checks that fire and list them in a note.

The merged result is 4,296 of 4,507 RTL lines reached, 95.32%, against the
required 90%. Lines are counted as in the record *Line Coverage on
1754ac3*, so a line counts as reached only when every point on it was
reached in every parameterized copy of its module.

The RTL of bc6c694 differs from 75f06d3 in the four files of the following
table. No RTL file was added or removed.

| File               | Change |
|--------------------|--------|
| `cdc_fifo.sv`      | New output `read_more`, set while a word lies behind the output word in the queue, in flight or in the RAM. The flag can come late but never shows a word that has left. It is a continuous assignment and adds no counted line |
| `rgmii_port.sv`    | The receive side offers a DATA word only while `read_more` of the receive FIFO shows a word of its frame behind it. Once the drain has settled, the last word of a frame that the drain cuts leaves as a LAST word of four bytes. The transmit FIFO leaves `read_more` open |
| `tx_mac.sv`        | `current_data` rotates a byte at a time instead of shifting, and `next_end` ORs the kind into `last_bytes`, so neither word register loads a constant and synthesis gives them no reset input |
| `decap_parser.sv`  | Comment only, at the offered-bytes rule, which now names the port's rule as its reason. The lines below it move down by one |

The differences from the run on 75f06d3 are given in the following table.

| Lines                              | 75f06d3 | bc6c694 |
|------------------------------------|--------:|--------:|
| Counted                            |   4,504 |   4,507 |
| Reached                            |   4,293 |   4,296 |
| Counted in `rgmii_port.sv`         |     192 |     195 |
| Counted in the 33 other files      |   4,312 |   4,312 |
| Marked                             |      57 |      60 |
| Partly reached                     |     154 |     151 |
| Reached without power-up tests     |   4,267 |   4,270 |

The three counted lines added to `rgmii_port.sv` (595-597, the LAST kind of
a cut word) and the two changed lines of `tx_mac.sv` (275 and 281) are
reached. The lines of `rgmii_port.sv` lie in an `always_comb` block, whose
counts are evaluations and do not show a cut word leaving. That outcome is
checked by the two new tests through the STATUS word, the drop counters and
the log entry. No unreached line lies in a changed hunk or within three
lines of one.

Three lines changed state, all in one direction. Lines 1525-1527 of
`decap_parser.sv` (1524-1526 of 75f06d3), the output end given to a frame
whose STATUS word comes with its output still open, were partly reached,
on net1 only, and are now reached on no parser copy (section 2.2). Among
the lines that stay partly reached, the arm of line 1524 is now missed on
every copy, and lines 1380-1383 of `decap_parser.sv` are now reached on
net1 as well, by `clock_stop_vni_whole_tenant_drop`.

A merge of the 101 data files without the power-up tests gives 4,270 of
4,507 lines (94.74%), so 26 lines are reached only from random start
values. They are the same 26 lines as on 75f06d3. Six of them have new
numbers, `rgmii_port.sv` 551 and 612 (549 and 595 of 75f06d3), `tx_mac.sv`
314 and 370 (311 and 367) and `decap_parser.sv` 1643-1644 (1642-1643). The
same merge of the 99 data files of the run on 75f06d3 was made again from
those files and gives 4,267 of 4,504 lines, as recorded. Both extra merges
were written beside the build of this run, outside its results folder.

### 1.1 Figures per File

The figures of every RTL file with an unreached line are given in the
following table. A marked line carries `%000000` in the annotated source
and a partly reached line carries `~`.

| File                   | Lines | Reached |       % | Marked | Partly reached |
|------------------------|------:|--------:|--------:|-------:|---------------:|
| `ecp5_pll.sv`          |    42 |      30 |   71.43 |     10 |              2 |
| `ebr_ram.sv`           |    22 |      11 |   50.00 |     10 |              1 |
| `sync_bit.sv`          |     4 |       2 |   50.00 |      0 |              2 |
| `lookup_engine.sv`     |   760 |     686 |   90.26 |      0 |             74 |
| `lookup_table.sv`      |   166 |     161 |   96.99 |      0 |              5 |
| `lookup_top.sv`        |   310 |     294 |   94.84 |      0 |             16 |
| `rgmii_port.sv`        |   195 |     192 |   98.46 |      2 |              1 |
| `rx_mac.sv`            |   155 |     147 |   94.84 |      5 |              3 |
| `tx_mac.sv`            |   154 |     135 |   87.66 |      0 |             19 |
| `decap_parser.sv`      |   948 |     920 |   97.05 |     15 |             13 |
| `late_checks.sv`       |   230 |     225 |   97.83 |      5 |              0 |
| `host_queue_port.sv`   |   233 |     231 |   99.14 |      0 |              2 |
| `host_queue_writer.sv` |    67 |      60 |   89.55 |      4 |              3 |
| `qspi_slave.sv`        |    85 |      83 |   97.65 |      1 |              1 |
| `registers.sv`         |   189 |     184 |   97.35 |      3 |              2 |
| `stats.sv`             |   387 |     375 |   96.90 |      5 |              7 |
| 18 other files         |   560 |     560 |  100.00 |      0 |              0 |
| Total                  | 4,507 |   4,296 |   95.32 |     60 |            151 |

## 2 Unreached Lines by Cause

### 2.1 Carried Causes

The causes were carried from the record *Line Coverage on 75f06d3* by
`scripts/coverage_causes.py`, under the rules given in section 2.1 of the
record *Line Coverage on fd73b36*. A line keeps its earlier cause only when
it and the three lines either side lie outside every hunk of `git diff -U0`
between the two commits, with the same text and distance, and the earlier
table lists it with the same mark. The earlier table was also checked
against the annotated output of the run behind it, the run on 75f06d3 with
127 checks passed and 4,293 of 4,504 lines reached. The command and its
output, with the line lists and the table left out:

    python3 scripts/coverage_causes.py <build>/tb/coverage/results/annotated bc6c694 \
        runs/line-coverage-75f06d3.md 75f06d3 --fresh runs/line-coverage-bc6c694.md \
        --earlier-annotated <build-75f06d3>/tb/coverage/results/annotated

    run: 4296 of 4507 lines reached, 211 unreached (60 marked, 151 partly reached), files annotated 16
    earlier table: 211 lines in 37 rows, equal to the unreached lines of its run
    carried: 208 lines (line and 3 lines either side unchanged, same mark, earlier cause)
    fresh reading: 3 lines
    carried causes replaced by fresh rows: 5 lines
    earlier causes not carried: 3 lines
    table of runs/line-coverage-bc6c694.md equals the merged table: yes
    by kind: design 91, not driven 92, simulation 13, tool 15
    by basis: carried 203, read, data 8
    PASS: 211 of 211 unreached lines have a cause, 203 carried, 8 fresh

Of the 211 earlier lines, 208 map to unreached lines with an unchanged
context and the same mark. The other three, lines 1524-1526 of
`decap_parser.sv`, map to lines 1525-1527, which are now marked instead of
partly reached.

The same command without `--fresh` lists lines 1525-1527 of
`decap_parser.sv` as having no cause, ends with `FAIL: 3 of 211 unreached
lines have no cause` and exits with status 1. It does the same with the
row of those lines removed from a copy of this record, and with line 1525
listed as partly reached it stopped at once with `decap_parser.sv line 1525
is listed as partly reached but annotated %`. With the row of lines
1380-1383 removed from a copy of this record, the script passed and carried
the cause of 75f06d3 to those lines, although this run contradicts it. The
carry cannot see such a case, so the carried rows were compared with the
point data outside the script, as section 2.2 describes.

### 2.2 Lines Read Again

Three unreached lines had no cause to carry. Lines 1525-1527 of
`decap_parser.sv` are unchanged, but their mark changed, so the earlier
row does not apply to them.

The carry compares line marks only. Every carried row was therefore also
compared with the point data of this run, taken from `merged.dat` and the
per-test data files, as in the record *Line Coverage on 75f06d3*. A carried
row was replaced by a fresh row when this run contradicts the copy it names
as missed or the tests it names as reaching the line. Two rows were
replaced in this way. The lines read again are given in the following
table, with the counts of this run and, for the lines no longer reached, of
the run on 75f06d3.

| Lines of bc6c694                      | 75f06d3     | Reason              | Logic                                             | Missed in      | Reached by, count |
|---------------------------------------|-------------|---------------------|---------------------------------------------------|----------------|-------------------|
| `decap_parser.sv` 1525-1527           | 1524-1526   | mark changed        | Output end given to a frame whose STATUS word comes with its output open | net0 to net3   | none. On 75f06d3 `clock_pause_near_frame_end` 17, `flush_inside_frame_aborted` 3, `port_clock_stop` 1, `reset_port_clock` 1, `reset_port_flush` 1 on net1 |
| `decap_parser.sv` 1524                | 1523        | missed copy changed | Test of the open output at the STATUS word        | net0 to net3   | none, as for 1525-1527 |
| `decap_parser.sv` 1380-1383           | 1379-1382   | missed copy changed | Tunnel frame that ends before its lookup request   | net0 and net2  | `clock_stop_vni_whole_tenant_drop` 4 on net1, `directed_fcs_fields` 4, `fcs_ipv6_vni_in_fcs_outer_header` 4, `errors_length` 2, `reset_pin_four_cycles` 1 on net3 |

On 75f06d3 the arm of lines 1523-1526 was taken on net1 only, when the
receive drain closed a cut frame with its aborted STATUS word directly
behind its last DATA word. The change to `rgmii_port.sv` removed that case.
The MAC ends every frame that it writes with a LAST word (`frame_end` in
`rx_mac.sv`), and it writes a DATA word only with three FIFO words free, so
room is kept for the LAST and STATUS words. A frame that the drain cuts now
passes its last DATA word as a LAST word once the drain has settled, and a
frame begun with no word read reaches the parser as a STATUS word alone,
which ends it in `S_PARSE`. A LAST word taken in `S_STREAM` sets
`output_ended`, because `live_last` or `live_flush` holds for every LAST
word. A frame whose LAST word was taken before the verdict would reach
`S_STREAM` only through the replay of lines 1499-1501, which is unreachable
by design (section 2.3). The STATUS word of a frame in `S_STREAM` therefore
always finds the output ended, and the arm is unreachable by design. No
power-up test reaches it either. The five tests that took it on net1 all
passed in this run.

`clock_stop_vni_whole_tenant_drop` cuts four frames on net1 after their VNI
and before their lookup request, so each of them ends in `S_PARSE` and
raises an endpoint-only request. The row of 75f06d3 named net1 among the
copies that miss lines 1379-1382, and only net0 and net2 miss them now.

The other 35 carried rows agree with this run. Each misses its lines in
the copies it names, and every CI test that it names still reaches them.
The two new tests only add to the tests that reach some lines in other
copies. Line numbers and counts inside a carried cause are those of the
record it came from. In bc6c694 the localparams that the ROM functions of
`decap_parser.sv` fill lie at 561-568 and 923, and the READ_PORT arm of
`stats.sv` lies at line 845, which shows 138,275 in this run.

### 2.3 Causes

The kinds are those of the earlier records. A line is unreachable by design
(design), reachable but not driven by a CI test (not driven),
simulation-only code (simulation), or reached but not counted because the
tool skips its counter (tool). The basis of each cause is given in the
following table.

| Basis      | Meaning                                                                                              |
|------------|------------------------------------------------------------------------------------------------------|
| carried    | Carried by the script from the record *Line Coverage on 75f06d3* as in section 2.1. The cause, its counts and the tests that reach the line are those of the records it came from, and the line was not read again |
| read, data | The line was read in the RTL of bc6c694, and the copy that misses it and the tests that reach it were taken from the data of this run |

The lines are grouped per file in the following table, which the command of
section 2.1 regenerates. Line numbers are those of bc6c694, and numbers in
parentheses are partly reached lines.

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
| `decap_parser.sv`      | 555-558, 916-920 | ROM functions `crossing_rom` and `live_rom`, evaluated only for the localparams at 521-528 and 875 | design | carried | not applicable |
| `decap_parser.sv`      | (1056), 1499-1501 | Replay of a frame whose LAST word was taken before the verdict. The parser stops taking at the word that completes the key, and at least the four FCS bytes follow it | design | carried | none |
| `decap_parser.sv`      | (1378) | STATUS-only frame while the tables are not ready | not driven | carried | none |
| `decap_parser.sv`      | (1498) | No room in the host queue during a replay | not driven | carried | none |
| `decap_parser.sv`      | (442) | Frame that ends in word 3 with one byte, so no EtherType | not driven | carried | `rx_dv_storm_counters` on net1 |
| `decap_parser.sv`      | (1450-1452) | Binding key that runs into the FCS, so the request becomes endpoint-only and does not admit, missed on net2 | not driven | carried | `directed_fcs_fields`, `fcs_outer_and_inner_fields_not_read` on net0, `reset_global` on net1, `nd_cases` on net3 |
| `decap_parser.sv`      | (2079) | Simulation check, a word at the inner start that brings no inner byte, missed on every port | simulation | carried | none in this run |
| `decap_parser.sv`      | (1380-1383) | Tunnel frame that ends before its lookup request, missed on net0 and net2 | not driven | read, data | `clock_stop_vni_whole_tenant_drop` on net1, `directed_fcs_fields`, `fcs_ipv6_vni_in_fcs_outer_header`, `errors_length`, `reset_pin_four_cycles` on net3 |
| `decap_parser.sv`      | (1524), 1525-1527 | STATUS word of a frame whose output is still open. Every frame now brings a LAST word ahead of its STATUS word, and a LAST word taken in `S_STREAM` always ends the output | design | read, data | none since 75f06d3 |
| `late_checks.sv`       | 54-58 | A `return` in each arm of `header_item` skips the arm's counter. The arms of `case (item)` show every item it returns | tool | carried | the CI set itself |
| `host_queue_port.sv`   | (520) | Output word held while the host transmit FIFO refuses it. No CI test stalls the transmit FIFO of host2, although one could, as the backpressure tests do on host0 and host1 | not driven | carried | `backpressure_overflow`, `directed_backpressure`, `geneve_options` on host0, `queue_full_host_down`, `geneve_options`, `inner_formats` on host1, `dense_endpoint_vnis`, `inner_formats` on host3 |
| `host_queue_port.sv`   | (530) | Frame read that starts at the last buffer row. No CI test starts a frame at that row on host0, host1 or host3, although the traffic of `table_churn` does on host2 | not driven | carried | `table_churn` on host2 |
| `host_queue_writer.sv` | (103), (168), 169-170, (177), 178-179 | Frame longer than its reservation, or a STATUS word without a LAST word | design | carried | queue unit test |
| `qspi_slave.sv`        | (101), 102 | Unknown command byte, never sent by the QSPI driver | not driven | carried | regbus unit test |
| `registers.sv`         | (136), 137 | TIMESTAMP_HI carry, after 2^32 core cycles (42.9 s) | not driven | carried | regbus unit test |
| `registers.sv`         | (434), 435-436 | Stats access timeout, which needs a stats block that does not answer | not driven | carried | none found |
| `stats.sv`             | (91-93), 94, (95), 96, (97), 98, (99), 100 | A `return` inside `decode` skips its branch counter. The READ_PORT arm at line 812 was taken 94,548 times while line 94 shows none | tool | carried | the CI set itself |
| `stats.sv`             | (849), 850 | Port counter read in the cycle its row is written (`port_collide`) | not driven | carried | regbus unit test |

By kind, 91 lines are unreachable by design, 92 are reachable but not
driven, 13 are simulation-only and 15 are reached but not counted.

## 3 Not Checked

The coverage goal of the first command failed before any data file was
written, so the figures of this record come from the merge run alone after
the tests. The unit tests named in the table (mac, regbus, queue and ebr)
were not run, and neither was the late-checks unit test, so whether it
reaches the held probe of `late_checks.sv` 420 was not measured. The design
cause of `decap_parser.sv` 1524-1527 rests on reading `rx_mac.sv`,
`rgmii_port.sv` and `decap_parser.sv`, and no test tries to end a frame
without a LAST word. The full receive FIFO of the mac unit test was not run
either. The counts of `rgmii_port.sv` 595-597 are evaluations of a
combinational block and do not show how many cut words left as LAST words.
The tool merges the four queue writers under one name, as it does the
copies of each port kind in `rgmii_port.sv`, `rx_mac.sv` and `tx_mac.sv`,
so a partly reached line of these files cannot be traced to one copy. The
26 lines that stay unreached without the power-up tests count as reached.
Some of them, such as the `default` arms, are reached only from random
start values and by no function of the design. The long set was not run,
and no toggle or expression coverage was taken.