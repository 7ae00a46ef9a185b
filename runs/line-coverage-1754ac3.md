# Line Coverage on 1754ac3

## 1 Run

The CI set of the top-level testbench was run with line coverage on commit
1754ac3, from a fresh clone into an empty build folder:

    make -C tb COVERAGE=1 test coverage

Verilator 5.046 built the exact, scrub and self-test variants. All 81 CI
checks passed (17 scenarios, 63 testbench tests and the check of the written
scenarios), and the coverage rule merged the 77 data files that remain once
the self-tests are left out. The output ends as follows:

    merging 77 data files into .../coverage/results/merged.dat
    Total coverage (3889/4125) 94.00%
    3889 of 4125 RTL lines reached, 94.28%

The merged result is 3,889 of 4,125 RTL lines reached, 94.28%, against the
required 90%. The earlier record (*Line Coverage of the Top-Level
Testbench*) gave 3,411 of 3,639 lines, 93.73%, on 7045cd2. Its line numbers
are those of 9e85796, whose RTL 7045cd2 has unchanged. Lines are counted as
in section 1 of that record, so a line counts as reached only when every
point on it was reached in every parameterized copy of its module. Commit
1754ac3 adds 486 counted lines, 213 of them in `late_checks.sv`, and 8
unreached lines.

### 1.1 Figures per File

The figures of every RTL file with an unreached line are given in the
following table. A marked line carries `%000000` in the annotated source and
a partly reached line carries `~`. The last column gives the unreached lines
of the same file at 7045cd2.

| File                   | Lines | Reached |       % | Marked | Partly reached | Unreached at 7045cd2 |
|------------------------|------:|--------:|--------:|-------:|---------------:|---------------------:|
| `ecp5_pll.sv`          |    42 |      30 |   71.43 |     10 |              2 |                   12 |
| `ebr_ram.sv`           |    22 |      11 |   50.00 |     10 |              1 |                   11 |
| `sync_bit.sv`          |     4 |       2 |   50.00 |      0 |              2 |                    2 |
| `lookup_engine.sv`     |   742 |     665 |   89.62 |      0 |             77 |                   76 |
| `lookup_table.sv`      |   166 |     161 |   96.99 |      0 |              5 |                    5 |
| `lookup_top.sv`        |   299 |     278 |   92.98 |      0 |             21 |                   19 |
| `rgmii_port.sv`        |   112 |     108 |   96.43 |      2 |              2 |                    4 |
| `rx_mac.sv`            |   152 |     142 |   93.42 |      5 |              5 |                   10 |
| `tx_mac.sv`            |   154 |     126 |   81.82 |      4 |             24 |                   28 |
| `decap_parser.sv`      |   827 |     799 |   96.61 |     12 |             16 |                   30 |
| `late_checks.sv`       |   213 |     206 |   96.71 |      7 |              0 |          not present |
| `host_queue_port.sv`   |   221 |     219 |   99.10 |      0 |              2 |                    2 |
| `host_queue_writer.sv` |    68 |      61 |   89.71 |      4 |              3 |                    7 |
| `return_path.sv`       |   103 |     102 |   99.03 |      0 |              1 |                    1 |
| `qspi_slave.sv`        |    81 |      79 |   97.53 |      1 |              1 |                    2 |
| `registers.sv`         |   189 |     182 |   96.30 |      5 |              2 |                    7 |
| `stats.sv`             |   340 |     328 |   96.47 |      5 |              7 |                   12 |
| 17 other files         |   390 |     390 |  100.00 |      0 |              0 |                    0 |
| Total                  | 4,125 |   3,889 |   94.28 |     65 |            171 |                  228 |

## 2 Unreached Lines by Cause

Every unreached line was annotated again per point from the merged data,
and the data file of every test was searched for the copy that misses each
point and for the tests that reach it in another copy:

    verilator_coverage --annotate <dir> --annotate-min 1 --annotate-points merged.dat

The kinds are those of the earlier record. A line is unreachable by design
(design), reachable but not driven by a CI test (not driven),
simulation-only code (simulation), or reached but not counted because the
tool skips its counter (tool). The basis of each cause is given in the
following table.

| Basis    | Meaning                                                                                  |
|----------|------------------------------------------------------------------------------------------|
| data     | The per-test data files show the copy that misses the line and the tests that reach it   |
| read     | The missing case was traced by reading the RTL, `tb/` and `tests/cases/`                 |
| inferred | The cause follows from the RTL alone and was confirmed by no trace or proof              |
| carried  | The file is unchanged since 7045cd2, and the line, its copy and its cause are as before  |

Lines marked "carried" were checked against the earlier record by line and
by missing copy, and their causes were not read again in the RTL.

The lines are grouped per file in the following table. Line numbers are
those of 1754ac3, and numbers in parentheses are partly reached lines. The
annotated files are one line later, because the tool adds a header line.

| File                   | Lines | Cause | Kind | Basis | Reached by |
|------------------------|-------|-------|------|-------|------------|
| `ecp5_pll.sv`          | (90-91), 92-93, 108-111, 127-130 | Behavioural PLL model. A `return` in a case arm skips its counter, and the statements ahead of the first `wait` are not counted | simulation | carried | `reset_pll_lock_short`, `reset_pll_lock_stretched`, `reset_pll_lock_offset` |
| `ebr_ram.sv`           | 34-36, 39-45 | Tile shape functions, evaluated only for localparams at elaboration | design | carried | not applicable |
| `ebr_ram.sv`           | (231) | `output_enable` is tied high in every instance | design | carried | ebr unit test |
| `sync_bit.sv`          | (17-18) | Reset arm of the QSPI select synchronizer, whose `rst` is tied low | design | carried | none, tied |
| `lookup_table.sv`      | (117), (382), (400-402) | Constant by parameters (`RAM_STAGE`, no padded group, one group in the endpoint and IPv6 tables) | design | carried | none |
| `lookup_engine.sv`     | (254-255), (693-695), (1246-1260), (1264-1272) | Scrub steps in the exact build, whose `SCRUB_ROW_CYCLES` of 2,000,000,000 (20 s) is longer than any test | design | data, read | `scrub_repair`, `table_commands_scrub` (scrub build) |
| `lookup_engine.sv`     | (880-884), (905), (964-968), (984-993), (1010-1017) | INSERT restart and move undo after a parity error, in the scrub build | not driven | data, read | `insert_upset`, `directed_r5_parity` (exact build) |
| `lookup_engine.sv`     | (1091-1101), (1167-1169), (1197-1198), (1218-1219) | READ_SLOT of a slot with a parity error, CLEAR_SLOT, which the scrub build never sends, and a second stash pass after a clear | not driven | data, read | `table_commands`, `parity`, `directed_r5_parity` (exact build) |
| `lookup_engine.sv`     | (926) | Occupant read from a row that its key does not hash to. Every write places an entry by its hash | design | inferred | none |
| `lookup_top.sv`        | (585), (587) | Binding-only target probe, in the scrub build | not driven | data, read | `nd_cases`, `nd_traffic` and the seven `nd_*` tests (exact build) |
| `lookup_top.sv`        | (795), (815-816), (824-827), (830-831), (839-848) | Parity verdicts and reports, the pass of an endpoint-only request and ENDPOINT_MISMATCH, in the scrub build | not driven | data, read | `parity`, `directed_r5_parity`, `nd_cases`, `inner_formats` (exact build) |
| `rgmii_port.sv`        | (128) | Receive delay stepped down on a host port. Only net1 steps down | not driven | data | `rx_delay_flushed` on net1 |
| `rgmii_port.sv`        | 137-138 | `default` arm of `delay_state`, whose four codes are all states | design | carried | none |
| `rgmii_port.sv`        | (338) | STATUS of an aborted frame waiting for its consumer | not driven | inferred | none found |
| `rx_mac.sv`            | (252), 253, (258), 259-260, (298) | Receive FIFO full, frame dropped at its start or truncated | not driven | carried | mac unit test |
| `rx_mac.sv`            | 264 | `default` arm of `state` | design | carried | none |
| `rx_mac.sv`            | (279), (281), 282 | Byte count saturates, on a frame of 65,535 bytes or more | not driven | carried | mac unit test |
| `tx_mac.sv`            | (148-151), (233-238), (240), (244-246), (249-254), (310-311), (367) | Constant by `APPEND_FCS`. Lines 148-151 serve only the network copy, the others only the host copy | design | carried | none, by parameter |
| `tx_mac.sv`            | (229), 258-260 | Transmit underrun with data still to come | not driven | carried | mac unit test |
| `tx_mac.sv`            | 263 | `default` arm of a state case | design | carried | none |
| `decap_parser.sv`      | 510-513, 781-785 | ROM functions `crossing_rom` and `live_rom`, evaluated only for localparams | design | read | not applicable |
| `decap_parser.sv`      | (919), 1338-1340 | Replay of a frame whose LAST word was taken before the verdict. The parser stops taking at the word that completes the key, and at least the four FCS bytes follow it | design | inferred | none |
| `decap_parser.sv`      | (1237) | STATUS-only frame while the tables are not ready | not driven | inferred | none |
| `decap_parser.sv`      | (1337) | No room in the host queue during a replay | not driven | inferred | none |
| `decap_parser.sv`      | (427) | Frame that ends in word 3 with one byte, so no EtherType | not driven | data | `rx_dv_storm_counters` on net1 |
| `decap_parser.sv`      | (1239-1242) | Tunnel frame that ends before its lookup request, missed on net0 and net2 | not driven | data | `errors_length` on net3, `reset_pin_four_cycles` on net1 and net3 |
| `decap_parser.sv`      | (1363-1366) | Frame aborted with no byte left for a last word, reached on net1 only | not driven | data | `port_clock_stop`, `reset_port_clock`, `reset_port_flush` on net1 |
| `decap_parser.sv`      | (1485-1486) | Inner IPv6 frame that ends before *L* while its late checks run, reached on net0 only | not driven | data, read | `nd_cases` on net0 |
| `decap_parser.sv`      | (1651) | Target probe answered with a parity error, missed on net3 | not driven | data, read | `nd_cases` on net0, net1 and net2 |
| `decap_parser.sv`      | (1831) | Simulation check, a word at the inner start that brings no inner byte | simulation | data | `reset_pin_four_cycles` on net1 and net3 |
| `late_checks.sv`       | 52-56 | A `return` in each arm of `header_item` skips the arm's counter. The function ran 4,205 times, and the arms of `case (item)` show every item it returns | tool | read | the CI set itself |
| `late_checks.sv`       | 292-293 | Fragment offset word that arrives after a gap in the pushed words | not driven | read, inferred | late-checks unit test, by reading |
| `host_queue_port.sv`   | (506) | Host transmit FIFO refuses a word, on host2 | not driven | data | `backpressure_overflow`, `queue_full_host_down`, `geneve_options`, `inner_formats` on the other ports |
| `host_queue_port.sv`   | (516) | Frame read that starts at the last buffer row, on host0, host1 and host3 | not driven | data | `table_churn` on host2 |
| `host_queue_writer.sv` | (103), (164), 165-166, (173), 174-175 | Frame longer than its reservation, or a STATUS word without a LAST word | design | carried | queue unit test |
| `return_path.sv`       | (283) | Output stage full during a return frame, because the network transmit FIFO stalls | not driven | inferred | none found |
| `qspi_slave.sv`        | (91), 92 | Unknown command byte, never sent by the QSPI driver | not driven | carried | regbus unit test |
| `registers.sv`         | (136), 137 | TIMESTAMP_HI carry, after 2^32 core cycles (42.9 s) | not driven | carried | regbus unit test |
| `registers.sv`         | 188-189 | `default` arm of `soft_state` | design | carried | none |
| `registers.sv`         | (434), 435-436 | Stats access timeout, which needs a stats block that does not answer | not driven | carried | none found |
| `stats.sv`             | (91-93), 94, (95), 96, (97), 98, (99), 100 | A `return` inside `decode` skips its branch counter | tool | carried | the CI set itself |
| `stats.sv`             | (789), 790 | Port counter read in the cycle its row is written | not driven | carried | regbus unit test |

The number of lines per cause is given in the following table, with the
change from 7045cd2.

| Cause                                           | Kind       | Marked | Partly reached | Change |
|-------------------------------------------------|------------|-------:|---------------:|-------:|
| Elaboration-time function                       | design     |     19 |              0 |     −3 |
| Arm constant by parameters or ties              | design     |      0 |             31 |      0 |
| `default` arm of a state case                   | design     |      6 |              0 |      0 |
| Defensive arm excluded by the logic before it   | design     |      7 |              5 |      0 |
| Scrub in the exact build                        | design     |      0 |             29 |     +1 |
| Reached in the exact build only                 | not driven |      0 |             68 |     +2 |
| Reached on another port only                    | not driven |      0 |             15 |     +1 |
| Event or coincidence the CI set does not create | not driven |      9 |              9 |     +2 |
| Rate, size or time limit                        | not driven |      2 |              3 |      0 |
| Input the pin drivers never create              | not driven |      1 |              1 |      0 |
| Timeout that needs a stuck peer                 | not driven |      2 |              1 |      0 |
| Behavioural model and check code                | simulation |     10 |              3 |      0 |
| Counter skipped at a `return`                   | tool       |      9 |              6 |     +5 |
| Total                                           |            |     65 |            171 |     +8 |

By kind, 97 lines are unreachable by design, 111 are reachable but not
driven, 13 are simulation-only and 15 are reached but not counted. The 68
lines of the exact build belong to the lookup, whose scrub build still runs
only `scrub_repair` and `table_commands_scrub`. Three per-port arms of the
parser closed since 7045cd2. A flush word that meets a full host queue
(old line 1204, now 1329) is reached on every port by `nd_cases` and
`nd_traffic`. The STATUS arm of old line 1207 now also waits for
`status_go` and is reached on every port. The `ether_present` arm of old
line 1089 was folded into one condition by the pick stage.

## 3 Lines New since 7045cd2

Of the 236 lines, 32 differ in text from 7045cd2, indentation included.
They are the following:

* `late_checks.sv` 52-56 and 292-293, described below.
* `decap_parser.sv` 1485-1486 and 1651 in the parser's late-check logic, and
  1240-1242, where the old endpoint-only arm gained `request_admits`. The
  pick stage adds no unreached line. Its EtherType checkpoint at 427 is the
  old line 377 and keeps its cause. `crossing_rom` (510-513) gained an
  argument and is three lines shorter.
* `lookup_top.sv` 585 and 587, the binding-only request, which loads the
  probe's own tenant and endpoint as a clean endpoint hit.
* `lookup_engine.sv` 985, 1011, 1091-1097, 1100-1101, 1253-1254 and 1272,
  whose registers were renamed (`job_kind_ref`, `engine_table`) or whose
  READ_SLOT and CLEAR_SLOT arms were recast. Line 1253 is one added line of
  the scrub step. Every one keeps the cause of the line it replaces.

`return_path.sv` 283 is the old line 261, now gated by the new output
stage's `send_ready` in place of `tx_ready`. The stage fills only when the
network transmit FIFO stalls, so the cause is unchanged.

None of these lines marks a behaviour of the interface's section 4.9 that
no CI test reaches. Each was checked as follows.

* `late_checks.sv` 52-56 are a counting artifact. The arms of `case (item)`
  were evaluated with an extension header (1,420 times), an authentication
  header (669), a fragment header (444) and ICMPv6 (9,244), and only
  `header_item` sets these items. `ITEM_NONE` must be returned for the bound
  TCP and UDP frames behind long chains in `nd_cases`, which pass, so that
  arm was inferred from the outcomes.
* `late_checks.sv` 292-293 wait for a fragment offset word that arrives
  after a gap. The fragment checks of rows 1 and 2 are reached (55
  fragment headers checked, 42 first fragments). Decoding every frame of
  the CI scenarios put each fragment header at inner byte 54, 62 or 70, and
  the testbench tests build their chains from hop-by-hop and
  destination-options headers only. That the parser pushes these words
  back to back, because it is still draining the bytes it held for the
  first verdict, is inferred and was not traced. The
  late-checks unit test runs its directed frames again with idle cycles
  between words (10% and 30%), so it should reach the arm, but its coverage
  was not measured.
* `decap_parser.sv` 1485-1486 count the wait for a frame that ends before
  *L*, in which step 8 overrides the late outcome. The only such frame in
  the CI set is the `nd_cases` frame on net0 that ends 16 bytes early. The
  other frames of that group, on net1 to net3, carry trailers or receive
  errors.
* `decap_parser.sv` 1651 selects row 7, a parity error met by the target
  probe. `nd_cases` reaches it on net0, net1 and net2. Its frame on net3 is
  an advertisement whose target equals its source, which needs no probe and
  is expected to pass.
* `lookup_top.sv` 585 and 587 are reached in the exact build by `nd_cases`,
  `nd_traffic` and the seven `nd_*` testbench tests, with `target_11` set
  in 344 cycles. The scrub build sends no ND frame.
* `decap_parser.sv` 1240-1242 are reached on net1 and net3 as before.

## 4 Test Gaps

No CI test was found that misses a line that its own description says it
drives. The lines below are reachable and reached by no CI test in any copy,
or in some copies only.

* `late_checks.sv` 292-293. A scenario frame with a fragment header after
  about 60 bytes of other extension headers, or one sent while its host
  queue holds the parser back, would exercise the wait at the top level.
* `decap_parser.sv` 1485-1486 and 1651. An inner IPv6 frame that ends
  before *L* on net1 to net3, and a probe that meets a parity error on net3,
  would close the per-port arms of the new logic.
* `lookup_top.sv` 585 and 587. One ND advertisement with a probe in
  `table_commands_scrub` would reach the binding-only request in the scrub
  build.
* `rgmii_port.sv` 338 and `return_path.sv` 283. Neither an aborted frame's
  STATUS word nor a return word ever meets a consumer that is not ready.
* `decap_parser.sv` 1237 and 1337. Whether either can occur was not
  settled.
* `registers.sv` 434-436. The stats timeout needs a stats block that does
  not answer, which no test can create without a fault.
* The per-port arms of `decap_parser.sv` 427, 1239-1242 and 1363-1366,
  `host_queue_port.sv` 506 and 516, and `rgmii_port.sv` 128, as at 7045cd2.

## 5 Not Checked

This record reads the annotated output and the merged and per-test data of
the run. The tests were not run again for it, and the long set was not run
with coverage. The causes marked "carried" were not read again in the RTL,
and the reach of the unit tests was judged by reading their sources, not by
running them with coverage. The causes marked "inferred" were not confirmed
by a trace or a proof. The return path's new output stage is a
`stream_slice` of the same width as the other stream slices, whose points it
shares, so its own skid arm may never have been taken at the top level
although the file shows no unreached line. The coverage of each network
port's MAC and each return path was likewise not measured on its own.
Toggle and expression coverage were not measured.
