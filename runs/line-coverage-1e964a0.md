# Line Coverage on 1e964a0

## 1 Run

The CI set of the top-level testbench was run with line coverage on a fresh
clone of commit 1e964a0, with a build folder of its own. The tests and the
merge were given as two commands, because the `coverage` goal has no
ordering against `test` (record *Line Coverage on bc6c694*, section 1):

    make -C tb -j5 COVERAGE=1 JOBS=5 test BUILD=<build>/tb
    make -C tb COVERAGE=1 coverage BUILD=<build>/tb

Unlike the run on bc6c694, HOME was not empty, because both commands were
given from an interactive shell. Both exited with status 0.

Verilator 5.046 built the exact, scrub and self-test variants. All 129 CI
checks passed (18 scenarios, 110 testbench tests and the check of the
written scenarios). The run time was not recorded. The coverage rule merged
the 125 data files that remain once the three self-tests are left out. No
test was added or removed since bc6c694. The only change to the testbench
is the rule in `test_nd.cpp` by which the pending-STATUS tests recognise a
cut frame on a host port. It now accepts a prefix of the frame, one byte
that is not part of it and zero padding to 60 bytes ahead of the four TX_ER
byte times. The merge ends as follows:

    merging 125 data files into .../coverage/results/merged.dat
    Total coverage (4306/4516) 95.00%
    See lines with '%00' in .../coverage/results/annotated
    4306 of 4516 RTL lines reached, 95.35%

The output of the first command shows the first 20 lines of each test's
log, and among them 414 messages of simulation checks, all printed in the
first 195 ns of simulated time. The full logs hold 1,962 such messages, all
in the logs of the 24 power-up tests, and each message comes before the end
of the power-up values that its test reports. This is the power-up window
of the testbench guide (section 4.5, *Random power-up values*).

The merged result is 4,306 of 4,516 RTL lines reached, 95.35%, against the
required 90%. Lines are counted as in the record *Line Coverage on
1754ac3*, so a line counts as reached only when every point on it was
reached in every parameterized copy of its module.

The RTL of 1e964a0 differs from bc6c694 in the three files of the following
table.

| File             | Change |
|------------------|--------|
| `stream_hold.sv` | New. A registered stage of one word. Its ready is the inverse of its full flag, so it passes a word every second cycle, and its word register loads whenever the stage is empty |
| `rgmii_port.sv`  | A stage `u_tx_head_stage` lies between the transmit FIFO and the MAC, and the read count that the MAC compares with its start threshold adds the word in the stage. The new lines are declarations, port connections and continuous assignments, and none of them is counted. The counted lines below them move down by 5 or 28 |
| `vtep_core.sv`   | A stage `g_host_out[q].u_out_stage` lies between each host queue and its host port. The new lines are declarations, port connections and a generate loop, and none of them is counted |

The differences from the run on bc6c694 are given in the following table.

| Lines                              | bc6c694 | 1e964a0 |
|------------------------------------|--------:|--------:|
| Counted                            |   4,507 |   4,516 |
| Reached                            |   4,296 |   4,306 |
| Counted in `stream_hold.sv`        |       0 |       9 |
| Counted in `rgmii_port.sv`         |     195 |     195 |
| Counted in `vtep_core.sv`          |       2 |       2 |
| Counted in the 32 other files      |   4,310 |   4,310 |
| Marked                             |      60 |      60 |
| Partly reached                     |     151 |     150 |
| Reached without power-up tests     |   4,270 |   4,280 |

Every counted line of `stream_hold.sv` is reached. The changed hunks of
`rgmii_port.sv` and `vtep_core.sv` hold no counted line, and no unreached
line lies in a changed hunk or within three lines of one. The twelve stages
(eight transmit head stages and four host output stages) all have a
`WIDTH` of 36 and share one copy of the module, so their counts are summed
and the data names them only as `top.vtep_top.*_stage`. The counts of the
nine lines are given in the following table.

| Line | Statement                          |       Count |
|-----:|------------------------------------|------------:|
|   26 | `always_ff` of `out_valid`         | 121,932,284 |
|   27 | `if (rst)`                         |     142,461 |
|   28 | `out_valid <= 1'b0`                |     142,461 |
|   29 | `else if (out_valid)`              | 121,042,529 |
|   30 | `out_valid <= !out_ready`          |     747,294 |
|   32 | `out_valid <= in_valid`            | 121,042,529 |
|   35 | `always_ff` of `out_data`          | 121,932,284 |
|   36 | `if (!out_valid)`                  | 121,184,841 |
|   37 | `out_data <= in_data`              | 121,184,841 |

One line changed state. Line 520 of `host_queue_port.sv`, the arm that
holds the output word while the next stage refuses it, was partly reached
on bc6c694 and is now reached on every queue copy. The host output stage
refuses a word in the cycle after each word that it takes, and a queue that
has its next word ready in that cycle holds it. On bc6c694 only a full host
transmit FIFO held the word, and no CI test filled the FIFO of host2. The
counts of the arm are given in the following table.

| Queue copy | bc6c694 | 1e964a0 |
|------------|--------:|--------:|
| host0      |  11,695 |  40,482 |
| host1      |  12,523 |  42,372 |
| host2      |       0 |  26,113 |
| host3      |   4,146 |  27,389 |

A merge of the 101 data files without the power-up tests gives 4,280 of
4,516 lines (94.77%), so 26 lines are reached only from random start
values. They are the same 26 lines as on bc6c694, with the same numbers.
Line 520 of `host_queue_port.sv` and the nine lines of `stream_hold.sv` are
reached without the power-up tests. The same merge of the 101 data files of
the run on bc6c694 was made again from those files and gives 4,270 of 4,507
lines, as recorded. The merge of this run was written to
`<build>/no-power-up/1e964a0`, beside the build and outside its results
folder.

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
| `host_queue_port.sv`   |   233 |     232 |   99.57 |      0 |              1 |
| `host_queue_writer.sv` |    67 |      60 |   89.55 |      4 |              3 |
| `qspi_slave.sv`        |    85 |      83 |   97.65 |      1 |              1 |
| `registers.sv`         |   189 |     184 |   97.35 |      3 |              2 |
| `stats.sv`             |   387 |     375 |   96.90 |      5 |              7 |
| 19 other files         |   569 |     569 |  100.00 |      0 |              0 |
| Total                  | 4,516 |   4,306 |   95.35 |     60 |            150 |

## 2 Unreached Lines by Cause

### 2.1 Carried Causes

The causes were carried from the record *Line Coverage on bc6c694* by
`scripts/coverage_causes.py`, under the rules given in section 2.1 of the
record *Line Coverage on fd73b36*. A line keeps its earlier cause only when
it and the three lines either side lie outside every hunk of `git diff -U0`
between the two commits, with the same text and distance, and the earlier
table lists it with the same mark. The earlier table was also checked
against the annotated output of the run behind it, the run on bc6c694 with
129 checks passed and 4,296 of 4,507 lines reached. The command and its
output, with the table left out:

    python3 scripts/coverage_causes.py <build>/tb/coverage/results/annotated 1e964a0 \
        runs/line-coverage-bc6c694.md bc6c694 --fresh runs/line-coverage-1e964a0.md \
        --earlier-annotated <build-bc6c694>/tb/coverage/results/annotated

    run: 4306 of 4516 lines reached, 210 unreached (60 marked, 150 partly reached), files annotated 16
    earlier table: 211 lines in 37 rows, equal to the unreached lines of its run
    carried: 210 lines (line and 3 lines either side unchanged, same mark, earlier cause)
    fresh reading: 0 lines
    earlier causes not carried: 1 lines
      host_queue_port.sv       520  reached at 520
    table of runs/line-coverage-1e964a0.md equals the merged table: yes
    by kind: design 91, not driven 91, simulation 13, tool 15
    by basis: carried 210
    PASS: 210 of 210 unreached lines have a cause, 210 carried, 0 fresh

Every unreached line was carried, and the one earlier line not carried is
line 520 of `host_queue_port.sv`, which is now reached (section 1).

With the row of `host_queue_port.sv` line 530 removed from a copy of the
record *Line Coverage on bc6c694*, the same command without `--fresh` and
`--earlier-annotated` stopped on that line and exited with status 1:

    no cause: host_queue_port.sv line 530 (no earlier cause at 530)
    FAIL: 1 of 210 unreached lines have no cause

With `--earlier-annotated` added, it stopped at once with `earlier run:
host_queue_port.sv line 530 is unreached and has no row`.

### 2.2 Lines Read Again

No line was read again, because the script carried every unreached line.
The carry compares line marks only, so every carried row was also compared
with the point data, taken from `merged.dat` and the per-test data files of
this run and of the run on bc6c694. For every unreached line, each point
misses in the same copies in both runs, and the same tests reach each of
its points, with one exception. `nd_pending_host_link_seed2` now also
reaches the points of `tx_mac.sv` 237, 244-245 and 313 in the host copy,
because the later start that the stages give lets the link loss cut its
pending advertisement before the 60th byte, and the host MAC pads it. Those
lines are missed in the network copy, as their row states, so the row
holds.

Line numbers and counts inside a carried cause are those of the record it
came from. In 1e964a0 the localparams that the ROM functions of
`decap_parser.sv` fill lie at 561-568 and 923, and the READ_PORT arm of
`stats.sv` lies at line 845, which shows 138,275 in this run.

### 2.3 Causes

The kinds are those of the earlier records. A line is unreachable by design
(design), reachable but not driven by a CI test (not driven),
simulation-only code (simulation), or reached but not counted because the
tool skips its counter (tool). The basis of each cause is given in the
following table.

| Basis   | Meaning |
|---------|---------|
| carried | Carried by the script from the record *Line Coverage on bc6c694* as in section 2.1. The cause, its counts and the tests that reach the line are those of the records it came from, and the line was not read again |

The lines are grouped per file in the following table, which the command of
section 2.1 regenerates. Line numbers are those of 1e964a0, and numbers in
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
| `decap_parser.sv`      | (1380-1383) | Tunnel frame that ends before its lookup request, missed on net0 and net2 | not driven | carried | `clock_stop_vni_whole_tenant_drop` on net1, `directed_fcs_fields`, `fcs_ipv6_vni_in_fcs_outer_header`, `errors_length`, `reset_pin_four_cycles` on net3 |
| `decap_parser.sv`      | (1524), 1525-1527 | STATUS word of a frame whose output is still open. Every frame now brings a LAST word ahead of its STATUS word, and a LAST word taken in `S_STREAM` always ends the output | design | carried | none since 75f06d3 |
| `late_checks.sv`       | 54-58 | A `return` in each arm of `header_item` skips the arm's counter. The arms of `case (item)` show every item it returns | tool | carried | the CI set itself |
| `host_queue_port.sv`   | (530) | Frame read that starts at the last buffer row. No CI test starts a frame at that row on host0, host1 or host3, although the traffic of `table_churn` does on host2 | not driven | carried | `table_churn` on host2 |
| `host_queue_writer.sv` | (103), (168), 169-170, (177), 178-179 | Frame longer than its reservation, or a STATUS word without a LAST word | design | carried | queue unit test |
| `qspi_slave.sv`        | (101), 102 | Unknown command byte, never sent by the QSPI driver | not driven | carried | regbus unit test |
| `registers.sv`         | (136), 137 | TIMESTAMP_HI carry, after 2^32 core cycles (42.9 s) | not driven | carried | regbus unit test |
| `registers.sv`         | (434), 435-436 | Stats access timeout, which needs a stats block that does not answer | not driven | carried | none found |
| `stats.sv`             | (91-93), 94, (95), 96, (97), 98, (99), 100 | A `return` inside `decode` skips its branch counter. The READ_PORT arm at line 812 was taken 94,548 times while line 94 shows none | tool | carried | the CI set itself |
| `stats.sv`             | (849), 850 | Port counter read in the cycle its row is written (`port_collide`) | not driven | carried | regbus unit test |

By kind, 91 lines are unreachable by design, 91 are reachable but not
driven, 13 are simulation-only and 15 are reached but not counted.

## 3 Not Checked

The twelve stages share one copy of `stream_hold.sv`, so its counts do not
show that each stage was reached, nor how often a stage held its word
against a low `out_ready`. The word that the stage adds to the MAC's start
count is a continuous assignment with no counted line, so line coverage
says nothing about it. The unit tests named in the
table (mac, regbus, queue and ebr) were not run, and neither was the
late-checks unit test. The tool merges the four queue writers under one
name, as it does the copies of each port kind in `rgmii_port.sv`,
`rx_mac.sv` and `tx_mac.sv`, so a partly reached line of these files cannot
be traced to one copy. The 26 lines that stay unreached without the
power-up tests count as reached. Whether anything in the non-empty HOME
affected the builds was not checked. The long set was not run, and no
toggle or expression coverage was taken.
