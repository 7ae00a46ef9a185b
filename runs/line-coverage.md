# Line Coverage of the Top-Level Testbench

## 1 Release 1.1 Run

The CI set of the top-level testbench was run with line coverage on commit
9e85796, which holds the release 1.1 RTL and its CI tests, into an empty
build folder:

    make -C tb COVERAGE=1 test coverage

Verilator 5.046 built the exact, scrub and self-test variants, and all 72
CI checks passed (15 scenarios, 56 testbench tests and the check of the
written scenarios). The data of that run was merged again with the coverage
rule of c05745e, which leaves out the self-tests and prints the exact
figure (section 1.2). The same command was then run again on 78d0fed, which
differs from 9e85796 only in that rule and this record. Its 72 checks passed
again, and it gave the same total and the same 228 unreached lines.

The merged result is 3,411 of 3,639 RTL lines reached, 93.73%, against the
required 90%. The release 1.0 run gave 3,200 of 3,431 lines on the RTL of
803886a and 537a881, 93.27%, which the tool printed as 93.00% (section 6).

The tool counts a source line as reached only when every coverage point on
it was reached at least once in every parameterized copy of its module.
Instances with the same parameters share their points, so a line that one
network port reaches counts for all four. The four parsers (parameter
`PORT`), the four host queues, the host and network copies of the MACs and
the lookup of the exact and scrub builds each have copies of their own. The
simulation models of the PLL, I/O cells, DDR cells and delay cells and the
checks under `ifndef SYNTHESIS` are counted with the RTL. `vtep_top.sv`,
`vtep_pkg.sv` and `ecp5_cells.sv` carry no line points.

### 1.1 Figures per File

The figure of every RTL file with line points is given in the following
table. A marked line carries `%000000` in the annotated source, because no
point on it was reached. A partly reached line carries `~`, because a point
on it was reached in one copy or arm and missed in another.

| File                   | Lines | Reached |       % | Marked | Partly reached |
|------------------------|------:|--------:|--------:|-------:|---------------:|
| `clock_reset.sv`       |    35 |      35 |  100.00 |      0 |              0 |
| `ecp5_delay.sv`        |     6 |       6 |  100.00 |      0 |              0 |
| `ecp5_iddr.sv`         |     5 |       5 |  100.00 |      0 |              0 |
| `ecp5_io_cell.sv`      |     9 |       9 |  100.00 |      0 |              0 |
| `ecp5_oddr.sv`         |     4 |       4 |  100.00 |      0 |              0 |
| `ecp5_pll.sv`          |    42 |      30 |   71.43 |     10 |              2 |
| `cdc_fifo.sv`          |    93 |      93 |  100.00 |      0 |              0 |
| `ebr_ram.sv`           |    22 |      11 |   50.00 |     10 |              1 |
| `pulse_sync.sv`        |    23 |      23 |  100.00 |      0 |              0 |
| `reset_sync.sv`        |     4 |       4 |  100.00 |      0 |              0 |
| `sdp_ram.sv`           |     8 |       8 |  100.00 |      0 |              0 |
| `stream_slice.sv`      |    23 |      23 |  100.00 |      0 |              0 |
| `sync_bit.sv`          |     4 |       2 |   50.00 |      0 |              2 |
| `vtep_hash_pkg.sv`     |    33 |      33 |  100.00 |      0 |              0 |
| `lookup_engine.sv`     |   673 |     597 |   88.71 |      0 |             76 |
| `lookup_table.sv`      |   166 |     161 |   96.99 |      0 |              5 |
| `lookup_top.sv`        |   276 |     257 |   93.12 |      0 |             19 |
| `request_halves.sv`    |     9 |       9 |  100.00 |      0 |              0 |
| `crc32_byte.sv`        |     4 |       4 |  100.00 |      0 |              0 |
| `port_monitor.sv`      |    49 |      49 |  100.00 |      0 |              0 |
| `rgmii_port.sv`        |   111 |     107 |   96.40 |      2 |              2 |
| `rx_mac.sv`            |   152 |     142 |   93.42 |      5 |              5 |
| `tx_mac.sv`            |   154 |     126 |   81.82 |      4 |             24 |
| `decap_parser.sv`      |   676 |     646 |   95.56 |     15 |             15 |
| `host_queue_port.sv`   |   221 |     219 |   99.10 |      0 |              2 |
| `host_queue_writer.sv` |    68 |      61 |   89.71 |      4 |              3 |
| `host_queues.sv`       |    63 |      63 |  100.00 |      0 |              0 |
| `return_path.sv`       |    77 |      76 |   98.70 |      0 |              1 |
| `qspi_slave.sv`        |    81 |      79 |   97.53 |      1 |              1 |
| `registers.sv`         |   188 |     181 |   96.28 |      5 |              2 |
| `report_rows.sv`       |    18 |      18 |  100.00 |      0 |              0 |
| `stats.sv`             |   340 |     328 |   96.47 |      5 |              7 |
| `vtep_core.sv`         |     2 |       2 |  100.00 |      0 |              0 |
| Total                  | 3,639 |   3,411 |   93.73 |     61 |            167 |

No unreached line belongs to the outer tag handling of the parser, the
reset filter and PHY reset width of `clock_reset.sv`, the QSPI I/O cells or
the register stages of `stream_slice.sv`. The receive delay control leaves
one arm on the host ports and its `default` arm, and the counters leave
only the decode artifact and the collision arm that release 1.0 had
(section 2).

### 1.2 Faults of the Coverage Rule

The coverage rule of `tb/Makefile` had three faults, which c05745e fixes.
The annotation was piped into `tail`, so a failed annotation still ended
with status 0. The data of the three self-tests, which run on the stand-in
units of `tests/tb/selftest`, added the 36 lines of `selftest_stubs.sv` to
the RTL total. The tool also rounds its total down to a whole percent. The
same run merged by both rules is given in the following table.

| Rule of  | Lines reached | Lines | Tool prints |  Exact |
|----------|--------------:|------:|------------:|-------:|
| 9e85796  |         3,447 | 3,675 |      93.00% | 93.80% |
| c05745e  |         3,411 | 3,639 |      93.00% | 93.73% |

The fixed rule was seen to fail on a data file that names a missing source
(`Can't read annotation file`, make status 2), where the old rule ended
with status 0, and on an empty results folder (`FAIL coverage: no data`).
Its output on this run ends as follows:

    Total coverage (3411/3639) 93.00%
    See lines with '%00' in .../coverage/results/annotated
    3411 of 3639 RTL lines reached, 93.73%

The release 1.0 figure was taken with the old rule, so its 3,431 lines
include the stand-in file of that commit.

## 2 Unreached Lines by Cause

Every one of the 228 lines that the tool does not count as reached was read
in its RTL context, with the merged data annotated per point:

    verilator_coverage --annotate <dir> --annotate-min 1 --annotate-points merged.dat

For a point missed in one copy only, the data file of every test was
searched for the copy and the test that reached it. Each line is of one of
four kinds. It is unreachable by design (design), reachable but not driven
by a CI test (not driven), simulation-only code (simulation), or reached
but not counted, because the tool skips its counter (tool).

The lines are grouped per file in the following table. Line numbers are
those of 9e85796, and the annotated files are one line later because the
tool adds a header line. Numbers in parentheses are partly reached lines.
The last column names a test that reaches the line, in another copy where
the line is reached in one. Unit tests were judged by reading their
sources.

| File                   | Lines | Cause | Kind | Reached by |
|------------------------|-------|-------|------|------------|
| `ecp5_pll.sv`          | (90-91), 92-93, 108-111, 127-130 | Behavioural PLL model. A `return` in a case arm skips the arm's counter, and the statements ahead of the first `wait` of both clock processes are not counted, although their loops ran 10.8 and 8.6 million times | simulation | `reset_pll_lock_short`, `reset_pll_lock_stretched`, `reset_pll_lock_offset` (the function ran 11,147 times) |
| `ebr_ram.sv`           | 34-36, 39-45 | Tile shape functions, evaluated only for localparams at elaboration | design | not applicable |
| `ebr_ram.sv`           | (231) | `output_enable` is tied high in every instance | design | ebr unit test |
| `sync_bit.sv`          | (17-18) | Reset arm of the QSPI select synchronizer `u_select_sync`, whose `rst` is tied low | design | none, tied |
| `lookup_table.sv`      | (117), (382), (400-402) | Constant by parameters. `RAM_STAGE` is 0 for the endpoint table and 1 for the bindings, every table has 4 or 20 places so no group is padded, and the endpoint and IPv6 tables have one group | design | none |
| `lookup_engine.sv`     | (249-250), (594-596), (1146-1159), (1163-1171) | Scrub steps in the exact build, whose `SCRUB_ROW_CYCLES` of 2,000,000,000 (20 s) is longer than any test | design | `scrub_repair`, `table_commands_scrub` (scrub build) |
| `lookup_engine.sv`     | (777-781), (802), (861-865), (881-890), (907-914) | INSERT restart and move undo after a parity error, in the scrub build | not driven | `insert_upset`, `directed_r5_parity` (exact build) |
| `lookup_engine.sv`     | (989), (991-1000), (1067-1069), (1097-1098), (1118-1119) | READ_SLOT and CLEAR_SLOT of a slot with a parity error, and a second stash pass after a slot is cleared, in the scrub build | not driven | `table_commands`, `parity`, `directed_r5_parity` (exact build) |
| `lookup_engine.sv`     | (823) | Occupant read from a row that its key does not hash to. Every write places an entry by its hash, so `next_ok` is always set. Inferred, not proven | design | not checked |
| `lookup_top.sv`        | (736), (756-757), (765-768), (771-772), (780-789) | Parity verdicts and reports, the pass of an endpoint-only request and ENDPOINT_MISMATCH, in the scrub build | not driven | `parity`, `directed_r5_parity`, `inner_formats`, `traffic_basic` (exact build) |
| `rgmii_port.sv`        | (128) | Receive delay stepped down on a host port. Only net1 steps down | not driven | `rx_delay_flushed` on net1 |
| `rgmii_port.sv`        | 137-138 | `default` arm of `delay_state`, whose four codes are all states | design | none |
| `rgmii_port.sv`        | (328) | STATUS of an aborted frame waiting for its consumer (parser or return path) | not driven | none found |
| `rx_mac.sv`            | (252), 253, (258), 259-260, (298) | Receive FIFO full, frame dropped at its start or truncated | not driven | mac unit test (FIFO overflow case) |
| `rx_mac.sv`            | 264 | `default` arm of `state`, whose four codes are all states | design | none |
| `rx_mac.sv`            | (279), (281), 282 | Byte count saturates, on a frame of 65,535 bytes or more | not driven | mac unit test (giant frames) |
| `tx_mac.sv`            | (148-151), (233-238), (240), (244-246), (249-254), (310-311), (367) | Constant by `APPEND_FCS`. Lines 148-151 serve only the network copy, the others only the host copy | design | none, by parameter |
| `tx_mac.sv`            | (229), 258-260 | Transmit underrun with data still to come, rest discarded | not driven | mac unit test (underrun case) |
| `tx_mac.sv`            | 263 | `default` arm of a state case, unused encodings only | design | none |
| `decap_parser.sv`      | 456-462, 690-694 | ROM functions `crossing_rom` and `live_rom`, evaluated only for localparams | design | not applicable |
| `decap_parser.sv`      | (809), 1213-1215 | Replay of a frame whose LAST word was taken before the verdict. The parser stops taking at the word that completes the key, and at least the four FCS bytes follow it. Inferred, not proven | design | not checked |
| `decap_parser.sv`      | (1118) | STATUS-only frame while the tables are not ready | not driven | not checked |
| `decap_parser.sv`      | (1212) | No room in the host queue during a replay | not driven | not checked |
| `decap_parser.sv`      | (377), (1089) | Frame that ends in word 3 with one byte, so no EtherType | not driven | `rx_dv_storm_counters` on net1 |
| `decap_parser.sv`      | (1120-1122) | Tunnel frame that ends before its lookup request | not driven | `errors_length`, `reset_pin_four_cycles` on net1 and net3 |
| `decap_parser.sv`      | (1204), (1207) | No room in the host queue for a flush word (missed on net1 and net2) or the STATUS word (missed on net0) | not driven | `geneve_options`, `traffic_basic`, `bypass`, `tagged_cases` on the other ports |
| `decap_parser.sv`      | (1238-1241) | Frame aborted with no byte left for a last word | not driven | `port_clock_stop`, `reset_port_clock`, `reset_port_flush` on net1 |
| `decap_parser.sv`      | (1417) | Simulation check, a word at the inner start that brings no inner byte | simulation | `reset_pin_four_cycles` on net1 and net3 |
| `host_queue_port.sv`   | (506) | Host transmit FIFO refuses a word, on host2 | not driven | `backpressure_overflow`, `queue_full_host_down` on the other ports |
| `host_queue_port.sv`   | (516) | Frame read that starts at the last buffer row (1,535), on host0, host1 and host3 | not driven | `table_churn` on host2 |
| `host_queue_writer.sv` | (103), (164), 165-166, (173), 174-175 | Frame longer than its reservation, or a STATUS word without a LAST word. The parser ends its output at the admitted length and always with a LAST word | design | queue unit test |
| `return_path.sv`       | (261) | Network transmit FIFO full during a return frame | not driven | none found |
| `qspi_slave.sv`        | (91), 92 | Unknown command byte, never sent by the QSPI driver | not driven | regbus unit test |
| `registers.sv`         | (136), 137 | TIMESTAMP_HI carry, after 2^32 core cycles (42.9 s) | not driven | regbus unit test |
| `registers.sv`         | 188-189 | `default` arm of `soft_state`, unused encoding only | design | none |
| `registers.sv`         | (421), 422-423 | Stats access timeout, which needs a stats block that does not answer | not driven | none found |
| `stats.sv`             | (91), (92), (93), 94, (95), 96, (97), 98, (99), 100 | A `return` inside `decode` skips its branch counter. The fall-through counts show every arm taken (READ_TENANT 161,161 times, READ_PORT 1,126,579, READ_LOG 251,157, READ_LOG_STATUS 5,013, READ_LOG_OVERFLOW 5,971) | tool | the CI set itself |
| `stats.sv`             | (789), 790 | Port counter read in the cycle its row is written | not driven | regbus unit test (port collisions) |

The number of lines per cause is given in the following table.

| Cause                                            | Kind       | Marked | Partly reached |
|--------------------------------------------------|------------|-------:|---------------:|
| Elaboration-time function                        | design     |     22 |              0 |
| Arm constant by parameters or ties               | design     |      0 |             31 |
| `default` arm of a state case                    | design     |      6 |              0 |
| Defensive arm excluded by the logic before it    | design     |      7 |              5 |
| Scrub in the exact build                         | design     |      0 |             28 |
| Reached in the exact build only                  | not driven |      0 |             66 |
| Reached on another port only                     | not driven |      0 |             14 |
| Event or coincidence the CI set does not create  | not driven |      7 |              9 |
| Rate, size or time limit                         | not driven |      2 |              3 |
| Input the pin drivers never create               | not driven |      1 |              1 |
| Timeout that needs a stuck peer                  | not driven |      2 |              1 |
| Behavioural model and check code                 | simulation |     10 |              3 |
| Counter skipped at a `return`                    | tool       |      4 |              6 |
| Total                                            |            |     61 |            167 |

By kind, 99 lines are unreachable by design, 106 are reachable but not
driven, 13 are simulation-only and 10 are reached but not counted. The 66
lines of the exact build belong to the lookup, whose scrub build runs only
`scrub_repair` and `table_commands_scrub`. `scrub_repair` injects one error
for the scrub to find, and `table_commands_scrub` uses only commands whose
outcome a scrub cannot change. Parity outcomes are tested in the exact
build, where no scrub repairs an injected error before a frame or command
reads it.

## 3 Test Gaps

No CI test was found that misses a line that its own description says it
drives. The lines below are reachable and reached by no CI test in any
copy, or in one copy only. The kind of test that would reach each is given
with it.

* `rgmii_port.sv` 328 and `return_path.sv` 261. Neither an aborted frame's
  STATUS word nor a return word ever meets a consumer that is not ready. A
  port taken down while its parser is held by a full host queue, and a
  return burst behind a network port whose transmit FIFO is full, would
  reach them.
* `decap_parser.sv` 1118 and 1212. A frame aborted before its first word
  while the tables are not ready, and a replay that meets a full host
  queue, are not created. Whether either can occur was not settled.
* `registers.sv` 421-423. The stats timeout needs a stats block that does
  not answer, which no test can create without a fault.
* Per-port arms. The parser arms of `decap_parser.sv` 377, 1089, 1120-1122,
  1204, 1207 and 1238-1241, the host queue arms of `host_queue_port.sv` 506
  and 516, and the host-port step down of `rgmii_port.sv` 128 are reached
  on some ports only. The tests that reach them drive the case on one or
  two ports, and the same case on every port would close them.
* The FIFO overflow and giant frames of `rx_mac.sv`, the underrun of
  `tx_mac.sv`, the port collision of `stats.sv`, the unknown command of
  `qspi_slave.sv` and the TIMESTAMP_HI carry are reached only by the unit
  tests, whose coverage is not merged with the testbench's.

## 4 Changes from Release 1.0

Four gaps of the release 1.0 record are reached now. The INSERT undo after
a parity error in the parent row (lookup_engine 684-687, 768-771 and
787-796 at 803886a, now 777-781, 861-865 and 881-890) is reached by
`insert_upset` in the exact build. The forced end of a frame when its host
port goes down is reached by `host_link_down_sending`, and the ARP inner
length check by `inner_formats`. The parser check arm at 803886a line 1360,
now 1417, is reached on net1 and net3 by `reset_pin_four_cycles`.

The parser replay arm (803886a lines 786 and 1175-1177, now 809 and
1213-1215) stays open. The `default` arm of the one-hot engine sequencer
is empty and carries no point. The only engine line missed in both builds is the defensive arm at
823, which was line 729 at 803886a.

## 5 Not Checked

The run was made in the worktree at 9e85796 with an empty build folder,
not from a fresh clone. The long set was not run with coverage. The reach
of the unit tests was judged by reading their sources, not by running them
with coverage. The causes of `lookup_engine.sv` 823, `decap_parser.sv` 809,
1118, 1212 and 1213-1215, `rgmii_port.sv` 328 and `return_path.sv` 261 are
inferred from the RTL and were not confirmed by a trace or a proof. A line
shared by instances with the same parameters counts as reached when one of
them reaches it, so the coverage of each network port's MAC and each
return path was not measured on its own. Toggle and expression coverage
were not measured.

## 6 Release 1.0 Run

The record of the release 1.0 run is kept below. Its "coverage points" are
source lines in the sense of section 1, and its figures include the
stand-in file of the self-tests.

### 6.1 Run

The CI set of the top-level testbench was run with line coverage on commit
803886a, from a clean clone:

    make -C tb COVERAGE=1 test coverage

The CI set is the 31 tests in `CI_TESTS` and the 13 scenarios in
`tests/cases` not named `long_*`. The merged result is 3,200 of 3,431
coverage points, 93.00%. The annotated sources and the merged data of that
run were read, and the data was annotated again per point with Verilator
5.046 to see every arm on a line:

    verilator_coverage --annotate <dir> --annotate-min 1 --annotate-points merged.dat

That run gives the same total. Line numbers below are those of the RTL at
803886a. The annotated files are one line later, because the tool adds a
header line.

The 3,431 points count each parameterized copy of a module on its own page
(four parsers, four host queues, two transmit MACs, two lookup engine
builds). Summed over the copies, 58 points were never reached. They mark 82
lines with `%000000`, in 10 files, because a block point marks every line of
its block. Apart from the `if` or `case` lines that lead into those blocks,
they leave an unreached arm on 15 further lines that were otherwise
reached. Every one of these 97 lines was read in its RTL context.

The annotation also marks 149 lines with `~`, lines on which some point was
not reached in at least one copy. The 15 partly reached lines and the
lines leading into the marked blocks are among them. The remaining marks
come from 50 points that were reached in one copy but not in another, and
these were listed but not read line by line. Most are in the lookup engine,
whose copy with `SCRUB_ROW_CYCLES` of 2,000,000,000 never starts a scrub
and whose copy with 16 takes fewer INSERT paths, and in the transmit MAC,
whose host and network copies differ in FCS handling.

### 6.2 Unreached Lines by Cause

The unreached lines are grouped by cause in the following table. Lines in
parentheses carry only an unreached arm (a partly reached line). The last
column names a test that reaches the line, found by reading the unit tests
and the long set. Where no such test was found it says "none found", and
where the reading did not settle it, "not checked".

| File | Lines | Cause | Reached by |
|---|---|---|---|
| decap_parser | 433-439, 667-671 | Function evaluated only for a localparam at elaboration, not hardware | not applicable |
| ebr_ram | 34-36, 39-45 | Tile shape functions evaluated only at elaboration | not applicable |
| stats | 92, 94, 96, 98, (89) | Tool artifact, a `return` inside `decode` skips its branch counter. The fall-through counts show every arm taken (READ_TENANT 62,128 times, READ_PORT 564,422, READ_LOG 140,388, READ_LOG_STATUS 3,358, READ_LOG_OVERFLOW 3,936) | the CI set itself |
| ebr_ram | (231) | `output_enable` is tied high in every instance | ebr unit test (70% random) |
| lookup_table | (362) | Padding arm, never selected because every table has 4 or 20 places | none, constant by parameters |
| lookup_engine, registers, rx_mac, tx_mac | 1102-1103, 177-178, 264, 263 | `default` arm of a state case, unused encodings only (rx_mac has none) | none found |
| host_queue_writer | 165-166, 174-175, (103) | Frame longer than its reservation, or a STATUS word without a LAST word. The parser ends its output at the admitted length and always with a LAST word | queue unit test |
| decap_parser | 1175-1177, (786) | Replay of a frame whose LAST word was taken before the verdict. The parser stops taking at the word that completes the key, and at least the four FCS bytes follow it, so this looks unreachable. Inferred, not proven | not checked |
| lookup_engine | (729) | Occupant read from a row that its key does not hash to. Every write places an entry by its hash | not checked |
| lookup_engine | 684-687, 768-771, 787-796 | Parity error found in a head or parent row during an INSERT search. Every row there was read clean earlier in the same command, and OP_INJECT cannot run inside a command, so only a new upset reaches S_MOVE_UNDO | none found (the lookup unit test injects on the search read that restarts the INSERT) |
| qspi_slave | 64 | Unknown command byte, never sent by the QSPI driver | regbus unit test |
| registers | 399-400 | Stats access timeout, which needs a stats block that does not answer | none found (the regbus unit test requires every answer within budget) |
| registers | 126 | TIMESTAMP_HI carry, after 2^32 core cycles (42.9 s). The long set stops at 2 s | none found |
| rx_mac | 282, (279) | Byte count saturates, on a frame of 65,535 bytes or more | none found |
| rx_mac | 253, 259-260, (298) | Receive FIFO full, frame dropped at its start or truncated | mac unit test (FIFO overflow case) |
| tx_mac | 258-260, (229) | Transmit underrun with data still to come, rest discarded | mac unit test (underrun case) |
| host_queue_port | 482, 484-487, 498, 521-524, (481) | Host port link lost while a frame leaves it | queue unit test (host port down with frames queued) |
| stats | 743 | Port counter read in the cycle its row is written | regbus unit test (requires port collisions) |
| decap_parser | (1082) | STATUS-only frame (port aborted before the first word) while the engine is not ready | not checked |
| decap_parser, return_path, rgmii_port | (1174), (239), (237) | Back-pressure coincidences: no room in the host queue during a replay, network MAC not ready for a return word, aborted frame's STATUS waiting for its consumer | not checked |
| decap_parser | 589-591 | ARP inner frame over 1,514 bytes (INNER_LENGTH) | none found |
| decap_parser | (1360) | Simulation check arm, a tunnel frame that ends inside the word holding its inner start | not checked |

The number of lines per cause is given in the following table.

| Cause | Marked lines | Partly reached lines |
|---|---|---|
| Elaboration-time function | 22 | 0 |
| Tool artifact at `return` | 4 | 1 |
| Arm constant by parameters or ties | 0 | 2 |
| `default` arm of a state case | 6 | 0 |
| Defensive arm excluded by the logic before it | 7 | 3 |
| Parity branch that an earlier read clears | 18 | 0 |
| Input the pin drivers never create | 1 | 0 |
| Timeout that needs a stuck peer | 2 | 0 |
| Rate, size or time limit | 8 | 3 |
| Event or coincidence the CI set does not create | 11 | 5 |
| Real test gap | 3 | 1 |
| Total | 82 | 15 |

### 6.3 Test Gaps

The lines below look like real gaps, and the kind of test that would reach
each is given with it.

* decap_parser 589-591. No test sends an ARP inner frame longer than 1,514
  bytes, although IPv4 and IPv6 inner frames of 1,515 bytes are sent. A
  scenario case with a padded ARP inner frame of 1,515 bytes, expected as
  INNER_LENGTH, would reach it.
* host_queue_port 481-487, 497-498 and 521-524. The queue unit test ends a
  frame in transmission when its host port goes down, but no top-level test
  takes a host link down while a frame leaves the host port. A directed
  test that drops the in-band link of a host port in mid-frame would check
  the TX_ER end, TX_ERRORS and the drop of the queued frames at the pins.
* registers 126. The carry into TIMESTAMP_HI is never run. A regbus unit
  test that forces the low word near its wrap and then reads both words and
  a log entry would reach it.
* rx_mac 279-282. No receive frame of 65,535 bytes or more is sent. A mac
  unit test with a frame of about 66,000 bytes would check RX_OVERSIZE and
  the saturated byte count in the STATUS word.
* lookup_engine 684-687, 768-771 and 787-796. The undo of a first move
  after a parity error in the parent row is never run. A lookup unit test
  that flips a stored bit by force between the first probe and the move of
  an INSERT would reach it.
* decap_parser 786 and 1175-1177. Whether a frame can end before its
  verdict was not settled. A cover property on `replay_last` in a bounded
  proof of the parser would show a trace or prove the arm dead.
* decap_parser 1360. The check arm needs a tunnel frame that ends in the
  word of its inner start. `errors_length` ends one inside the VXLAN
  header, a few bytes earlier.

### 6.4 Not Checked

No test was run for this record. The reach of the unit tests and the long
set was judged by reading their sources, not by running them with coverage,
so the last column of the first table is a reading. The causes of lookup
engine 729, decap_parser 786 and 1175-1177, and the coincidences marked
"not checked" are inferred from the RTL and were not confirmed by a trace
or a proof. The 50 points unreached in one copy only were not classified.

### 6.5 Tests Added Since

Commit 11b3b57 adds tests for four of the gaps of section 6.3: ARP inner
frames of 1,515 bytes in scenario `inner_formats`, the testbench test
`host_link_down_sending`, the TIMESTAMP_HI carry in the regbus unit test and
receive frames of 65,535 to 66,000 bytes in the mac unit test.

The merged coverage of the CI set, measured again on 2d32a8d with
`make -C tb COVERAGE=1 test coverage` from a fresh clone, is 93.00%
(3,203 of 3,431 points, 46 of 46 tests), against 3,200 points for the
release run on 537a881. The annotated files of the two runs differ in these
places:

| File | Unreached lines, 537a881 | Unreached lines, 2d32a8d | Reached now |
|---|---|---|---|
| `decap_parser.sv` | 18 | 15 | the inner length check of an ARP frame over 1,514 bytes |
| `host_queue_port.sv` | 12 | 2 | the forced end of a frame when its host port goes down |

The TIMESTAMP_HI carry and the giant receive frames are reached only by the
unit tests, whose coverage is not merged with the testbench's.
