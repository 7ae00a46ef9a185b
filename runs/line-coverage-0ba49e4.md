# Line Coverage on 0ba49e4

## 1 Run

The CI set of the top-level testbench was run with line coverage on a fresh
clone of commit 0ba49e4, with an empty build folder and an empty HOME, in
two steps so that the merge follows every test:

    make -C tb COVERAGE=1 test -j4 JOBS=4
    make -C tb COVERAGE=1 coverage

Verilator 5.046 built the exact, scrub and self-test variants. All 124 CI
checks passed (18 scenarios, 105 testbench tests and the check of the
written scenarios) in 536 s on a shared machine. The coverage rule merged
the 120 data files that remain once the three self-tests are left out. The
35 checks added since a90aa79 are the scenario `directed_fcs_fields`, the
tests `fcs_runt_vni_low_byte_rx_error`, `fcs_ipv6_vni_in_fcs_outer_header`
and `fcs_outer_and_inner_fields_not_read`, the six port-down tests from
`link_down_after_frame_counted_good` to `flush_inside_frame_aborted`,
`dense_endpoint_vnis`, which now runs in the CI set as well, and the 24
power-up tests `power_up_global_1` to `power_up_soft_8`. The output ends as
follows:

    merging 120 data files into .../coverage/results/merged.dat
    Total coverage (4161/4372) 95.00%
    See lines with '%00' in .../coverage/results/annotated
    4161 of 4372 RTL lines reached, 95.17%

The merged result is 4,161 of 4,372 RTL lines reached, 95.17%, against the
required 90%. Lines are counted as in the record *Line Coverage on
1754ac3*, so a line counts as reached only when every point on it was
reached in every parameterized copy of its module.

The RTL of 0ba49e4 differs from a90aa79 in the six files of the following
table. No RTL file was added or removed.

| File               | Change                                                                                                                                                                                                   |
|--------------------|----------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------|
| `decap_parser.sv`  | FCS field rule (review row H12). A checkpoint's decision waits for the next word offered, and a field that runs into the FCS sends the frame to step 8. A binding key that runs into the FCS turns the request into an endpoint-only request that does not admit. Two simulation checks test both rules at the STATUS word |
| `rgmii_port.sv`    | Receive drain at port down (row H13). The FIFO is read out before it is reset, a frame still open is then closed as aborted, and the receive MAC stops 8 receive clocks after the port reset |
| `lookup_engine.sv` | The start flag of the job-kind check is cleared in reset, and the check is gated by reset (row H14) |
| `qspi_slave.sv`    | Start values in simulation for the framing registers, as the device holds them clear while `cs_n` is high (row H14) |
| `ecp5_io_cell.sv`  | Start values for the output and enable registers of the behavioural model (row H14) |
| `vtep_hash_pkg.sv` | New table hash, with a spread layer ahead of the two chi rounds of every mix function, written by `scripts/gen_hash.py` |

The differences from the run on a90aa79 are given in the following table.
The 17 other files of the record *Line Coverage on a90aa79* include
`ecp5_io_cell.sv` and `vtep_hash_pkg.sv`, whose new statements add 3 and 6
counted lines.

| Lines                              | a90aa79 | 0ba49e4 |
|------------------------------------|--------:|--------:|
| Counted                            |   4,293 |   4,372 |
| Reached                            |   4,056 |   4,161 |
| Counted in `decap_parser.sv`       |     896 |     930 |
| Counted in `rgmii_port.sv`         |     113 |     145 |
| Counted in `qspi_slave.sv`         |      81 |      85 |
| Counted in the 17 other files      |     394 |     403 |
| Marked                             |      65 |      57 |
| Partly reached                     |     172 |     154 |

The only unreached lines inside a changed hunk are `decap_parser.sv`
1449-1451, the endpoint-only request for a binding key in the FCS, which is
missed on net2.

Of the 30 lines that were unreached on a90aa79 and are reached now, 27
would stay unreached without the power-up tests. These start every register
at a random value rather than at its reset value, so they reach `default`
arms and the host-copy arms of `tx_mac.sv` that a reset never leads to. A
merge of the 96 data files without the power-up tests gives 4,132 of 4,372
lines (94.51%). The other three lines, `tx_mac.sv` 229, 258 and 260, are
reached by `port_clock_stop` and `reset_port_clock`. The new `default` arm
of `rx_state` in `rgmii_port.sv` (lines 414-415) is also reached only by
the power-up tests.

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
| `lookup_top.sv`        |   308 |     292 |   94.81 |      0 |             16 |
| `rgmii_port.sv`        |   145 |     142 |   97.93 |      2 |              1 |
| `rx_mac.sv`            |   152 |     144 |   94.74 |      5 |              3 |
| `tx_mac.sv`            |   154 |     135 |   87.66 |      0 |             19 |
| `decap_parser.sv`      |   930 |     902 |   96.99 |     12 |             16 |
| `late_checks.sv`       |   213 |     208 |   97.65 |      5 |              0 |
| `host_queue_port.sv`   |   233 |     232 |   99.57 |      0 |              1 |
| `host_queue_writer.sv` |    67 |      59 |   88.06 |      4 |              4 |
| `qspi_slave.sv`        |    85 |      83 |   97.65 |      1 |              1 |
| `registers.sv`         |   189 |     184 |   97.35 |      3 |              2 |
| `stats.sv`             |   387 |     375 |   96.90 |      5 |              7 |
| 18 other files         |   515 |     515 |  100.00 |      0 |              0 |
| Total                  | 4,372 |   4,161 |   95.17 |     57 |            154 |

`return_path.sv` is now fully reached, so it moved to the other files.

## 2 Unreached Lines by Cause

### 2.1 Carried Causes

The causes were carried from the record *Line Coverage on a90aa79* by
`scripts/coverage_causes.py`, under the rules given in section 2.1 of the
record *Line Coverage on fd73b36*. A line keeps its earlier cause only when
it and the three lines either side lie outside every hunk of `git diff -U0`
between the two commits, with the same text and distance, and the earlier
table lists it with the same mark. The annotated output of the run on
a90aa79 was not at hand, so the script ran without `--earlier-annotated`,
and the earlier table was not checked against its own run. The command and
its output, with the line lists and the table left out:

    python3 scripts/coverage_causes.py <build>/tb/coverage/results/annotated 0ba49e4 \
        runs/line-coverage-a90aa79.md a90aa79 --fresh runs/line-coverage-0ba49e4.md

    run: 4161 of 4372 lines reached, 211 unreached (57 marked, 154 partly reached), files annotated 16
    earlier table: 237 lines in 46 rows
    carried: 207 lines (line and 3 lines either side unchanged, same mark, earlier cause)
    fresh reading: 4 lines
    carried causes replaced by fresh rows: 22 lines
    earlier causes not carried: 30 lines
    table of runs/line-coverage-0ba49e4.md equals the merged table: yes
    by kind: design 87, not driven 96, simulation 13, tool 15
    by basis: carried 185, read, data 26
    PASS: 211 of 211 unreached lines have a cause, 185 carried, 26 fresh

The same command without `--fresh` lists the four lines of section 2.2 as
having no cause, ends with `FAIL: 4 of 211 unreached lines have no cause`
and exits with status 1. With the row of `host_queue_writer.sv` line 211
removed from a copy of this record it ended with `FAIL: 1 of 211 unreached
lines have no cause`, and with that line listed as marked it stopped at
once with `host_queue_writer.sv line 211 is listed as marked but annotated
~`.

Of the 237 earlier lines, 207 map to unreached lines with an unchanged
context and the same mark. The other 30 are reached now, in the following
files: `decap_parser.sv` 1643-1644 and 1855 (1577-1578 and 1789 of
a90aa79), `host_queue_port.sv` 520, `late_checks.sv` 292-293,
`lookup_engine.sv` 260-263, `lookup_top.sv` 601, 603, 817 and 849-850,
`registers.sv` 188-189, `rgmii_port.sv` 456 (345 of a90aa79), `rx_mac.sv`
279 and 298, `tx_mac.sv` 229, 249-250, 258-260, 263, 311 and 367, and
`return_path.sv` 312. Among them are lines given as unreachable by design
on a90aa79, the `default` arms of `soft_state` and of the `tx_mac.sv` state
case, four lines of the `tx_mac.sv` row that is constant by `APPEND_FCS`
and the scrub flag of the exact build. Each of these is reached only by the
power-up tests, so those causes hold for a design that starts from reset.

### 2.2 Lines Read Again

Four unreached lines had no cause to carry. Lines 1449-1451 of
`decap_parser.sv` are new. Line 211 of `host_queue_writer.sv` is unchanged
but was reached on a90aa79, since the earlier table has no row for it.

The carry compares line marks only. Every carried row was therefore also
compared with the point data of this run, taken from `merged.dat` and the
per-test data files. A carried row was replaced by a fresh row when this
run contradicts the copy it names as missed or the tests it names as
reaching the line. Four rows were replaced in this way, 22 lines in all.
The lines read again are given in the following table, with the counts of
this run.

| Lines of 0ba49e4             | a90aa79              | Reason                    | Logic                                                            | Missed in            | Reached by, count |
|------------------------------|----------------------|---------------------------|------------------------------------------------------------------|----------------------|-------------------|
| `decap_parser.sv` 1449-1451  | none                 | changed                   | Binding key in the FCS, endpoint-only request that does not admit | net2                 | `directed_fcs_fields` and `fcs_outer_and_inner_fields_not_read` on net0, 1 each, `reset_global` on net1, 1, `nd_cases` on net3, 1 |
| `host_queue_writer.sv` 211   | 211, reached         | no earlier cause          | Frame written from the last buffer row                            | every writer         | none |
| `host_queue_port.sv` 530     | 530                  | reaching test lost        | Frame read that starts at the last buffer row                     | every host port      | none, `table_churn` reached it on host2 on a90aa79 |
| `decap_parser.sv` 1379-1382  | 1333-1336            | missed copy changed       | STATUS word of a tunnel frame before its lookup request           | net0, net1 and net2  | `directed_fcs_fields` 4, `fcs_ipv6_vni_in_fcs_outer_header` 4, `errors_length` 2, `reset_pin_four_cycles` 1, on net3 |
| `decap_parser.sv` 2054       | 1988                 | reaching test lost        | Simulation check, inner start word with no inner byte             | every port           | none, `reset_pin_four_cycles` reached it on net1 and net3 on a90aa79 |
| `lookup_top.sv` 840-873      | 840-873              | part of the cause reached | Parity verdicts and reports, ENDPOINT_MISMATCH                    | scrub build          | `parity`, `directed_r5_parity`, `nd_cases`, `traffic_basic`, `tagged_traffic`, `nd_traffic`, `directed_inner_types`, `table_churn` (exact build) |

The `lookup_top.sv` row of a90aa79 also named the pass of an endpoint-only
request, lines 849-850, which `inner_formats` reaches in the exact build.
Those lines are now reached in the scrub build by `power_up_scrub_7`, and
`inner_formats` reaches none of the remaining lines. The two buffer-row
lines belong together, because a frame is read from the row it was written
to. Why `table_churn` no longer starts a frame at the last row, and why
`reset_pin_four_cycles` no longer reaches the two parser lines on net1, was
not traced. Both tests pass.

The other carried rows agree with this run. Some name fewer tests than now
reach the line. The scrub-build rows of `lookup_engine.sv` are also reached
by `power_up_scrub_1` to `power_up_scrub_8`, and `decap_parser.sv`
1523-1526 also by `flush_inside_frame_aborted` on net1. Line numbers and
counts inside a carried cause are those of the record it came from, such as
the localparam lines of the `decap_parser.sv` ROM functions and the
READ_PORT count of `stats.sv`.

### 2.3 Causes

The kinds are those of the earlier records. A line is unreachable by design
(design), reachable but not driven by a CI test (not driven),
simulation-only code (simulation), or reached but not counted because the
tool skips its counter (tool). The basis of each cause is given in the
following table.

| Basis      | Meaning                                                                                              |
|------------|------------------------------------------------------------------------------------------------------|
| carried    | Carried by the script from the record *Line Coverage on a90aa79* as in section 2.1. The cause, its counts and the tests that reach the line are those of the records it came from, and the line was not read again |
| read, data | The line was read in the RTL of 0ba49e4, and the copy that misses it and the tests that reach it were taken from the data of this run |

The lines are grouped per file in the following table, which the command of
section 2.1 regenerates. Line numbers are those of 0ba49e4, and numbers in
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
| `lookup_top.sv`        | (840-841), (851-852), (855-856), (864-873) | Parity verdicts and reports and ENDPOINT_MISMATCH, in the scrub build | not driven | read, data | `parity`, `directed_r5_parity`, `nd_cases`, `traffic_basic`, `tagged_traffic`, `nd_traffic`, `directed_inner_types`, `table_churn` (exact build) |
| `rgmii_port.sv`        | (128) | Receive delay stepped down on a host port (`APPEND_FCS` set). The network copy steps down | not driven | carried | `rx_delay_flushed` in the network copy |
| `rgmii_port.sv`        | 137-138 | `default` arm of `delay_state`, whose four codes are all states | design | carried | none |
| `rx_mac.sv`            | (252), 253, (258), 259-260 | Receive FIFO full, frame dropped at its start or truncated | not driven | carried | mac unit test |
| `rx_mac.sv`            | 264 | `default` arm of `state` | design | carried | none |
| `rx_mac.sv`            | (281), 282 | Byte count saturates, on a frame of 65,535 bytes or more | not driven | carried | mac unit test |
| `tx_mac.sv`            | (148-151), (233-238), (240), (244-246), (251-254), (310) | Constant by `APPEND_FCS`. Lines 148-151 serve only the network copy, the others only the host copy | design | carried | none, by parameter |
| `decap_parser.sv`      | 554-557, 915-919 | ROM functions `crossing_rom` and `live_rom`, evaluated only for the localparams at 521-528 and 875 | design | carried | not applicable |
| `decap_parser.sv`      | (1055), 1498-1500 | Replay of a frame whose LAST word was taken before the verdict. The parser stops taking at the word that completes the key, and at least the four FCS bytes follow it | design | carried | none |
| `decap_parser.sv`      | (1377) | STATUS-only frame while the tables are not ready | not driven | carried | none |
| `decap_parser.sv`      | (1497) | No room in the host queue during a replay | not driven | carried | none |
| `decap_parser.sv`      | (442) | Frame that ends in word 3 with one byte, so no EtherType | not driven | carried | `rx_dv_storm_counters` on net1 |
| `decap_parser.sv`      | (1523-1526) | Frame aborted with no byte left for a last word, reached on net1 only | not driven | carried | `port_clock_stop`, `reset_port_clock`, `reset_port_flush` on net1 |
| `decap_parser.sv`      | (1379-1382) | Tunnel frame that ends before its lookup request, missed on net0, net1 and net2 | not driven | read, data | `directed_fcs_fields`, `fcs_ipv6_vni_in_fcs_outer_header`, `errors_length`, `reset_pin_four_cycles` on net3 |
| `decap_parser.sv`      | (1449-1451) | Binding key that runs into the FCS, so the request becomes endpoint-only and does not admit, missed on net2 | not driven | read, data | `directed_fcs_fields`, `fcs_outer_and_inner_fields_not_read` on net0, `reset_global` on net1, `nd_cases` on net3 |
| `decap_parser.sv`      | (2054) | Simulation check, a word at the inner start that brings no inner byte, missed on every port | simulation | read, data | none in this run |
| `late_checks.sv`       | 52-56 | A `return` in each arm of `header_item` skips the arm's counter. The arms of `case (item)` show every item it returns | tool | carried | the CI set itself |
| `host_queue_port.sv`   | (530) | Frame read that starts at the last buffer row, missed on every host port | not driven | read, data | none in this run |
| `host_queue_writer.sv` | (103), (168), 169-170, (177), 178-179 | Frame longer than its reservation, or a STATUS word without a LAST word | design | carried | queue unit test |
| `host_queue_writer.sv` | (211) | Frame written from the last buffer row, so the next address wraps to row 0 | not driven | read, data | none in this run |
| `qspi_slave.sv`        | (101), 102 | Unknown command byte, never sent by the QSPI driver | not driven | carried | regbus unit test |
| `registers.sv`         | (136), 137 | TIMESTAMP_HI carry, after 2^32 core cycles (42.9 s) | not driven | carried | regbus unit test |
| `registers.sv`         | (434), 435-436 | Stats access timeout, which needs a stats block that does not answer | not driven | carried | none found |
| `stats.sv`             | (91-93), 94, (95), 96, (97), 98, (99), 100 | A `return` inside `decode` skips its branch counter. The READ_PORT arm at line 812 was taken 94,548 times while line 94 shows none | tool | carried | the CI set itself |
| `stats.sv`             | (849), 850 | Port counter read in the cycle its row is written (`port_collide`) | not driven | carried | regbus unit test |

By kind, 87 lines are unreachable by design, 96 are reachable but not
driven, 13 are simulation-only and 15 are reached but not counted.

## 3 Not Checked

The earlier table was not checked against the annotated output of a90aa79,
because that output was not kept and the run was not repeated. The unit
tests named in the table (mac, regbus, queue and ebr) were not run. The
tool merges the four queue writers under one name, as it does the copies of
each port kind in `rgmii_port.sv`, `rx_mac.sv` and `tx_mac.sv`, so a partly
reached line of these files cannot be traced to one copy. The 29 lines that
stay unreached without the power-up tests count as reached. Some of them,
such as the `default` arms, are reached only from random start values and
by no function of the design. The long set was not run, and no toggle or
expression coverage was taken.
