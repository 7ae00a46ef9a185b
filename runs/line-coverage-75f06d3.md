# Line Coverage on 75f06d3

## 1 Run

The CI set of the top-level testbench was run with line coverage on a fresh
clone of commit 75f06d3, with an empty build folder and an empty HOME, in
two steps so that the merge follows every test:

    make -C tb COVERAGE=1 test -j4 JOBS=4
    make -C tb COVERAGE=1 coverage

The RTL of 42385df is the same as that of 75f06d3. Verilator 5.046 built
the exact, scrub and self-test variants. All 127 CI checks passed (18
scenarios, 108 testbench tests and the check of the written scenarios). The
run time was not recorded. The coverage rule merged the 123 data files that
remain once the three self-tests are left out. The three tests added since
0ba49e4 are `fcs_nd_target_not_probed`, `clock_pause_near_frame_end` and
`clock_stop_after_sfd`. The scenarios `parity`, `nd_cases`, `table_churn`,
`tagged_traffic` and `directed_r5_parity` were written again for the new
binding hash, so their frames and table fills differ from those of 0ba49e4.
The output ends as follows:

    merging 123 data files into .../coverage/results/merged.dat
    Total coverage (4293/4504) 95.00%
    See lines with '%00' in .../coverage/results/annotated
    4293 of 4504 RTL lines reached, 95.32%

The output also holds 411 messages of simulation checks, all printed in
the first 195 ns of simulated time among the output of the 24 power-up
tests. This is the power-up window of the testbench guide (section 4.5,
*Random power-up values*), in which those tests count the checks that fire
and list them in a note.

The merged result is 4,293 of 4,504 RTL lines reached, 95.32%, against the
required 90%. Lines are counted as in the record *Line Coverage on
1754ac3*, so a line counts as reached only when every point on it was
reached in every parameterized copy of its module.

The RTL of 75f06d3 differs from 0ba49e4 in the seven files of the following
table. No RTL file was added or removed.

| File               | Change |
|--------------------|--------|
| `vtep_hash_pkg.sv` | Nonlinear tenant term of the binding hash (review row H17), written by `scripts/gen_hash.py`. Each bit of the term is the XOR of three 4-input tables, over four tenant bits, four more tenant bits, and two tenant bits with two bits of the other bank's key index |
| `lookup_top.sv`    | Stage 11 passes the other bank's key index to the tenant term of each bank |
| `late_checks.sv`   | Data end of the ND target (Specification, section 7.2.1). A target counts only once the parser's `data_words` shows its last byte to be data, and waits for that count or for the frame's end. `done` is held back while the target waits |
| `decap_parser.sv`  | `data_words` counts the inner words whose lane 1 a full received word shows to be data, and the frame end goes to the late checks as `data_final`. A cut frame's one-byte last word is passed like any other word. A simulation check reports a target probe made on a target read from the FCS |
| `rgmii_port.sv`    | Receive drain (row H18). The MAC runs on for `HALT_CYCLES` (8) after port down and is then halted through an asynchronous reset, which also gates the words and events it still holds. A frame start check applies the MAC's preamble and SFD rules four bytes ahead of it and counts the frames begun and ended. The new state `RX_CLOSE` closes a frame still open at the reader, or begun with no word read, with an aborted STATUS word. `SETTLE_CYCLES` is 32 and counts from the halt |
| `rx_mac.sv`        | Output `event_unwritten` for a frame after its SFD that ends without a word |
| `ecp5_io_cell.sv`  | Out-of-context branch only, which the testbench does not build |

The differences from the run on 0ba49e4 are given in the following table.

| Lines                              | 0ba49e4 | 75f06d3 |
|------------------------------------|--------:|--------:|
| Counted                            |   4,372 |   4,504 |
| Reached                            |   4,161 |   4,293 |
| Counted in `decap_parser.sv`       |     930 |     948 |
| Counted in `late_checks.sv`        |     213 |     230 |
| Counted in `rgmii_port.sv`         |     145 |     192 |
| Counted in `rx_mac.sv`             |     152 |     155 |
| Counted in `lookup_top.sv`         |     308 |     310 |
| Counted in `vtep_hash_pkg.sv`      |      39 |      84 |
| Counted in the 28 other files      |   2,585 |   2,585 |
| Marked                             |      57 |      57 |
| Partly reached                     |     154 |     154 |

Every counted line added in the seven files is reached, and no unreached
line lies in a changed hunk or within three lines of one. One line changed
state in each direction. Line 211 of `host_queue_writer.sv`, a frame
written from the last buffer row, is now reached once by `table_churn`,
which was written again for the new hash and now starts a frame at the last
buffer row of host2. Line 520 of `host_queue_port.sv` is now unreached on
host2 (section 2.2).

A merge of the 99 data files without the power-up tests gives 4,267 of
4,504 lines (94.74%), so 26 lines are reached only from random start
values. 24 of them were on the same list on 0ba49e4, such as the `default`
arms of `soft_state` and of the `tx_mac.sv` state case, and the wait of
the abort insertion for its consumer in `rgmii_port.sv` (595, 456 of
0ba49e4). Two are new, both in the changed logic:

* `late_checks.sv` 420, the arm that takes the probe flag held while the
  target waited for the data count. No CI test from reset has a target that
  waits for `data_words` and is then shown to be data.
* `rgmii_port.sv` 549, the drain in `RX_CLOSE` waiting for the consumer of
  its closing STATUS word.

Five lines of the list on 0ba49e4 left it. The target parity arm of
`decap_parser.sv` 1879 (1855 of 0ba49e4) is now reached on net3 by
`fcs_nd_target_not_probed`, and `tx_mac.sv` 259 in the host copy by
`clock_pause_near_frame_end`. The `default` arm of `rx_state` (414-415 of
0ba49e4) was removed, and `host_queue_port.sv` 520 is unreached.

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
| `rgmii_port.sv`        |   192 |     189 |   98.44 |      2 |              1 |
| `rx_mac.sv`            |   155 |     147 |   94.84 |      5 |              3 |
| `tx_mac.sv`            |   154 |     135 |   87.66 |      0 |             19 |
| `decap_parser.sv`      |   948 |     920 |   97.05 |     12 |             16 |
| `late_checks.sv`       |   230 |     225 |   97.83 |      5 |              0 |
| `host_queue_port.sv`   |   233 |     231 |   99.14 |      0 |              2 |
| `host_queue_writer.sv` |    67 |      60 |   89.55 |      4 |              3 |
| `qspi_slave.sv`        |    85 |      83 |   97.65 |      1 |              1 |
| `registers.sv`         |   189 |     184 |   97.35 |      3 |              2 |
| `stats.sv`             |   387 |     375 |   96.90 |      5 |              7 |
| 18 other files         |   560 |     560 |  100.00 |      0 |              0 |
| Total                  | 4,504 |   4,293 |   95.32 |     57 |            154 |

## 2 Unreached Lines by Cause

### 2.1 Carried Causes

The causes were carried from the record *Line Coverage on 0ba49e4* by
`scripts/coverage_causes.py`, under the rules given in section 2.1 of the
record *Line Coverage on fd73b36*. A line keeps its earlier cause only when
it and the three lines either side lie outside every hunk of `git diff -U0`
between the two commits, with the same text and distance, and the earlier
table lists it with the same mark. The earlier table was also checked
against the annotated output of the run behind it, a run of c71e385 with
124 checks passed and 4,161 of 4,372 lines reached. The RTL of c71e385
differs from 0ba49e4 only in the out-of-context branch of
`ecp5_io_cell.sv`, which is not annotated. The command and its output, with
the line lists and the table left out:

    python3 scripts/coverage_causes.py <build>/tb/coverage/results/annotated 75f06d3 \
        runs/line-coverage-0ba49e4.md 0ba49e4 --fresh runs/line-coverage-75f06d3.md \
        --earlier-annotated <build-c71e385>/coverage/results/annotated

    run: 4293 of 4504 lines reached, 211 unreached (57 marked, 154 partly reached), files annotated 16
    earlier table: 211 lines in 37 rows, equal to the unreached lines of its run
    carried: 210 lines (line and 3 lines either side unchanged, same mark, earlier cause)
    fresh reading: 1 lines
    carried causes replaced by fresh rows: 1 lines
    earlier causes not carried: 1 lines
    table of runs/line-coverage-75f06d3.md equals the merged table: yes
    by kind: design 87, not driven 96, simulation 13, tool 15
    by basis: carried 209, read, data 2
    PASS: 211 of 211 unreached lines have a cause, 209 carried, 2 fresh

Of the 211 earlier lines, 210 map to unreached lines with an unchanged
context and the same mark. The other, line 211 of `host_queue_writer.sv`,
is reached now.

The same command without `--fresh` lists line 520 of `host_queue_port.sv`
as having no cause, ends with `FAIL: 1 of 211 unreached lines have no
cause` and exits with status 1. It does the same with the row of that line
removed from a copy of this record, and with that line listed as marked it
stopped at once with `host_queue_port.sv line 520 is listed as marked but
annotated ~`. With the row of `rx_mac.sv` line 264 removed from a copy of
the earlier record, the check against the earlier run stopped with
`earlier run: rx_mac.sv line 264 is unreached and has no row`. With the
row of `host_queue_port.sv` line 530 removed from a copy of this record,
the script passed and carried the cause of 0ba49e4 to that line, although
this run contradicts it. The carry cannot see such a case, so the carried
rows were compared with the point data outside the script, as section 2.2
describes.

### 2.2 Lines Read Again

One unreached line had no cause to carry. Line 520 of `host_queue_port.sv`
is unchanged, but was reached on 0ba49e4, so the earlier table has no row
for it.

The carry compares line marks only. Every carried row was therefore also
compared with the point data of this run, taken from `merged.dat` and the
per-test data files. A carried row was replaced by a fresh row when this
run contradicts the copy it names as missed or the tests it names as
reaching the line. One row was replaced in this way. The lines read again
are given in the following table, with the counts of this run.

| Lines of 75f06d3           | 0ba49e4      | Reason              | Logic                                                    | Missed in              | Reached by, count |
|----------------------------|--------------|---------------------|----------------------------------------------------------|------------------------|-------------------|
| `host_queue_port.sv` 520   | 520, reached | no earlier cause    | Output word held while the host transmit FIFO refuses it | host2                  | `backpressure_overflow` 9,427, `directed_backpressure` 2,030, `geneve_options` 238 on host0, `queue_full_host_down` 8,626, `geneve_options` 3,415, `inner_formats` 471 on host1, `dense_endpoint_vnis` 3,683, `inner_formats` 470 on host3 |
| `host_queue_port.sv` 530   | 530          | missed copy changed | Frame read that starts at the last buffer row            | host0, host1 and host3 | `table_churn` 658 cycles on host2 |

On 0ba49e4, line 520 was reached on host2 only by `power_up_global_3`,
`power_up_scrub_3` and `power_up_soft_3`, once each, from their random
start values, as the per-test data of the run on c71e385 shows. No
power-up test reaches it now, and no other test ever has. Line 530 was
missed on every host port on 0ba49e4. The rewritten `table_churn` now
starts a frame at the last buffer row of host2, which also reaches line
211 of `host_queue_writer.sv`. Both lines are back in the state of the
record *Line Coverage on a90aa79*.

The other carried rows agree with this run. Some name fewer tests than now
reach the line. The scrub-build rows of `lookup_engine.sv` are also reached
by `power_up_scrub_1` to `power_up_scrub_8`. The READ_SLOT and CLEAR_SLOT
row of `lookup_engine.sv` and the parity row of `lookup_top.sv` are also
reached in the exact build by `fcs_nd_target_not_probed`, and the former
by `nd_cases`. `decap_parser.sv` 1523-1526 are also reached on net1 by
`flush_inside_frame_aborted` (3 times) and `clock_pause_near_frame_end`
(17 times). Line numbers and counts inside a carried cause are those of the
record it came from. The line numbers still hold, because the localparams
of `decap_parser.sv` (521-528 and 875) lie above its first change and
`stats.sv` is unchanged.

### 2.3 Causes

The kinds are those of the earlier records. A line is unreachable by design
(design), reachable but not driven by a CI test (not driven),
simulation-only code (simulation), or reached but not counted because the
tool skips its counter (tool). The basis of each cause is given in the
following table.

| Basis      | Meaning                                                                                              |
|------------|------------------------------------------------------------------------------------------------------|
| carried    | Carried by the script from the record *Line Coverage on 0ba49e4* as in section 2.1. The cause, its counts and the tests that reach the line are those of the records it came from, and the line was not read again |
| read, data | The line was read in the RTL of 75f06d3, and the copy that misses it and the tests that reach it were taken from the data of this run |

The lines are grouped per file in the following table, which the command of
section 2.1 regenerates. Line numbers are those of 75f06d3, and numbers in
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
| `tx_mac.sv`            | (148-151), (233-238), (240), (244-246), (251-254), (310) | Constant by `APPEND_FCS`. Lines 148-151 serve only the network copy, the others only the host copy | design | carried | none, by parameter |
| `decap_parser.sv`      | 554-557, 915-919 | ROM functions `crossing_rom` and `live_rom`, evaluated only for the localparams at 521-528 and 875 | design | carried | not applicable |
| `decap_parser.sv`      | (1055), 1498-1500 | Replay of a frame whose LAST word was taken before the verdict. The parser stops taking at the word that completes the key, and at least the four FCS bytes follow it | design | carried | none |
| `decap_parser.sv`      | (1377) | STATUS-only frame while the tables are not ready | not driven | carried | none |
| `decap_parser.sv`      | (1497) | No room in the host queue during a replay | not driven | carried | none |
| `decap_parser.sv`      | (442) | Frame that ends in word 3 with one byte, so no EtherType | not driven | carried | `rx_dv_storm_counters` on net1 |
| `decap_parser.sv`      | (1523-1526) | Frame aborted with no byte left for a last word, reached on net1 only | not driven | carried | `port_clock_stop`, `reset_port_clock`, `reset_port_flush` on net1 |
| `decap_parser.sv`      | (1379-1382) | Tunnel frame that ends before its lookup request, missed on net0, net1 and net2 | not driven | carried | `directed_fcs_fields`, `fcs_ipv6_vni_in_fcs_outer_header`, `errors_length`, `reset_pin_four_cycles` on net3 |
| `decap_parser.sv`      | (1449-1451) | Binding key that runs into the FCS, so the request becomes endpoint-only and does not admit, missed on net2 | not driven | carried | `directed_fcs_fields`, `fcs_outer_and_inner_fields_not_read` on net0, `reset_global` on net1, `nd_cases` on net3 |
| `decap_parser.sv`      | (2078) | Simulation check, a word at the inner start that brings no inner byte, missed on every port | simulation | carried | none in this run |
| `late_checks.sv`       | 54-58 | A `return` in each arm of `header_item` skips the arm's counter. The arms of `case (item)` show every item it returns | tool | carried | the CI set itself |
| `host_queue_port.sv`   | (520) | Output word held while the host transmit FIFO refuses it. No CI test stalls the transmit FIFO of host2, although one could, as the backpressure tests do on host0 and host1 | not driven | read, data | `backpressure_overflow`, `directed_backpressure`, `geneve_options` on host0, `queue_full_host_down`, `geneve_options`, `inner_formats` on host1, `dense_endpoint_vnis`, `inner_formats` on host3 |
| `host_queue_port.sv`   | (530) | Frame read that starts at the last buffer row. No CI test starts a frame at that row on host0, host1 or host3, although the traffic of `table_churn` does on host2 | not driven | read, data | `table_churn` on host2 |
| `host_queue_writer.sv` | (103), (168), 169-170, (177), 178-179 | Frame longer than its reservation, or a STATUS word without a LAST word | design | carried | queue unit test |
| `qspi_slave.sv`        | (101), 102 | Unknown command byte, never sent by the QSPI driver | not driven | carried | regbus unit test |
| `registers.sv`         | (136), 137 | TIMESTAMP_HI carry, after 2^32 core cycles (42.9 s) | not driven | carried | regbus unit test |
| `registers.sv`         | (434), 435-436 | Stats access timeout, which needs a stats block that does not answer | not driven | carried | none found |
| `stats.sv`             | (91-93), 94, (95), 96, (97), 98, (99), 100 | A `return` inside `decode` skips its branch counter. The READ_PORT arm at line 812 was taken 94,548 times while line 94 shows none | tool | carried | the CI set itself |
| `stats.sv`             | (849), 850 | Port counter read in the cycle its row is written (`port_collide`) | not driven | carried | regbus unit test |

By kind, 87 lines are unreachable by design, 96 are reachable but not
driven, 13 are simulation-only and 15 are reached but not counted.

## 3 Not Checked

The unit tests named in the table (mac, regbus, queue and ebr) were not
run, and neither was the late-checks unit test, so whether it reaches the
held probe of `late_checks.sv` 420 was not measured. The tool merges the
four queue writers under one name, as it does the copies of each port kind
in `rgmii_port.sv`, `rx_mac.sv` and `tx_mac.sv`, so a partly reached line
of these files cannot be traced to one copy. The 26 lines that stay
unreached without the power-up tests count as reached. Some of them, such
as the `default` arms, are reached only from random start values and by no
function of the design. The point data of the run on 0ba49e4 was read from
the run on c71e385. The 411 check messages of the power-up window were
placed by their position in the output and their time, because the tests
ran four at a time and their output interleaves. The long set was not run,
and no toggle or expression coverage was taken.
