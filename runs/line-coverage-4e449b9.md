# Line Coverage on 4e449b9

## 1 Run

The CI set of the top-level testbench was run with line coverage on commit
4e449b9, from a fresh clone into an empty build folder with an empty home
folder:

    make -C tb COVERAGE=1 test coverage

Verilator 5.046 built the exact, scrub and self-test variants. All 81 CI
checks passed (17 scenarios, 63 testbench tests and the check of the written
scenarios), and the coverage rule merged the 77 data files that remain once
the self-tests are left out. The output ends as follows:

    merging 77 data files into .../coverage/results/merged.dat
    Total coverage (3920/4158) 94.00%
    3920 of 4158 RTL lines reached, 94.28%

The merged result is 3,920 of 4,158 RTL lines reached, 94.28%, against the
required 90%. Lines are counted as in the record *Line Coverage on
1754ac3*, so a line counts as reached only when every point on it was
reached in every parameterized copy of its module.

The RTL of 4e449b9 differs from 1754ac3 only in `decap_parser.sv` and
`lookup_engine.sv`. The parser replays the capture from a distributed-RAM
copy, offers its lookup request from a register (`request_raised`,
`request_granted`) and enables its response registers from a kept copy of
`target_out` (`target_out_copy`). The engine registers the end of its scrub
timer (`scrub_tick`). `tb/` and `tests/` are those of 1754ac3 apart from
`tests/unit/lookup/pnr.sh`, `tests/unit/parser/mutants.sh` and
`tests/unit/queue/Makefile`, none of which the CI set uses.
`git diff --stat 1754ac3 4e449b9 -- rtl tb tests` lists no other file.

The run on 3853984 gave 3,908 of 4,144 lines, 94.31%. The differences from
that run are given in the following table.

| Lines                                     | 3853984 | 4e449b9 |
|-------------------------------------------|--------:|--------:|
| Counted                                   |   4,144 |   4,158 |
| Reached                                   |   3,908 |   3,920 |
| Counted in `decap_parser.sv`              |     846 |     857 |
| Counted in `lookup_engine.sv`             |     742 |     745 |
| Marked                                    |      65 |      65 |
| Partly reached                            |     171 |     173 |

The annotated marks of every other file are those of 3853984. The point
counts are not. The seeds are unchanged, but 25 tests end at another
simulated time, from 2,840 ns earlier (`table_commands_scrub`) to 11,537 ns
later (`nd_traffic`), so 1,551 of the 2,345 points of the other files carry
another count. The run on 3853984 had matched 1754ac3 count for count.

### 1.1 Figures per File

The figures of every RTL file with an unreached line are given in the
following table. A marked line carries `%000000` in the annotated source and
a partly reached line carries `~`. The last column gives the unreached lines
of the same file at 1754ac3, which are also those at 3853984.

| File                   | Lines | Reached |       % | Marked | Partly reached | Unreached at 1754ac3 |
|------------------------|------:|--------:|--------:|-------:|---------------:|---------------------:|
| `ecp5_pll.sv`          |    42 |      30 |   71.43 |     10 |              2 |                   12 |
| `ebr_ram.sv`           |    22 |      11 |   50.00 |     10 |              1 |                   11 |
| `sync_bit.sv`          |     4 |       2 |   50.00 |      0 |              2 |                    2 |
| `lookup_engine.sv`     |   745 |     666 |   89.40 |      0 |             79 |                   77 |
| `lookup_table.sv`      |   166 |     161 |   96.99 |      0 |              5 |                    5 |
| `lookup_top.sv`        |   299 |     278 |   92.98 |      0 |             21 |                   21 |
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
| Total                  | 4,158 |   3,920 |   94.28 |     65 |            173 |                  236 |

## 2 Unreached Lines by Cause

### 2.1 Unchanged Files

The unreached set of every file other than `decap_parser.sv` and
`lookup_engine.sv` was compared with that of the 1754ac3 run by a script.
Four sets were taken from the data of both runs, and each was equal:

* the mark of every counted line (2,556 lines), from
  `verilator_coverage --annotate-all` on `merged.dat`,
* the missing points listed under each line by `--annotate-points` on
  `merged.dat` (200, by line, type, branch and instance),
* the points of `merged.dat` with a zero count, by line, column, type, module
  variant and instance (121),
* the tests whose data files reach each of these 121 points in another copy.

The same four sets taken against the 3853984 run were also equal. The point
annotation of every per-test data file (80 files, the self-tests included)
was compared too, by line mark, by missing point with the number of copies
that miss it, and by zero point and copy. Against 1754ac3 it differs in 16
tests, and only at `cdc_fifo.sv` 284-285 (a word that lands while the read
queue shifts) and `stats.sv` 380-424 (the spare register of the counter
scan). These arms are met by some tests and missed by others in both runs,
and each is reached in the merged data of both. They depend on timing, and
25 tests end at another simulated time (section 1). The run on 3853984
showed no such difference against 1754ac3.

The comparison was seen to fail when a missing point of `sync_bit.sv` was
set in a copy of `merged.dat`, and when the reach of `rgmii_port.sv` line
128 in the network ports' copy was cleared in a copy of the data file of
`rx_delay_flushed`. The per-test comparison also reported the second case.
The comparison scripts are not part of the repository.

### 2.2 Changed Files

Each line of 1754ac3 and of 3853984 was mapped to the line of the same text
in 4e449b9 by the equal blocks of a line diff. Under this map the unreached
lines, their marks, the missing points of the point annotation, the zero
points by copy and the tests that reach each point in another copy were
compared. In `decap_parser.sv` all of them equal those of 1754ac3 (28
lines, 92 missing points, 54 zero points). In `lookup_engine.sv` they are
equal apart from the new lines 258-259, which add one zero point in the
exact build and two missing points. The same comparison against 3853984
gave the same result. The comparison was seen to fail when the missing
point of parser line 1716 on net3 was set in a copy of `merged.dat`, and
when the reach of line 1525 on net0 was cleared in a copy of the data file
of `nd_cases`.

The unreached lines of both files are mapped as in the following table.

| File               | 1754ac3            | 3853984   | 4e449b9            |
|--------------------|--------------------|-----------|--------------------|
| `decap_parser.sv`  | 427                | 427       | 430                |
| `decap_parser.sv`  | 510-513            | 510-513   | 513-516            |
| `decap_parser.sv`  | 781-785            | 818-822   | 821-825            |
| `decap_parser.sv`  | 919                | 958       | 961                |
| `decap_parser.sv`  | 1237, 1239-1242    | 1276, 1278-1281 | 1279, 1281-1284 |
| `decap_parser.sv`  | 1337-1340          | 1376-1379 | 1379-1382          |
| `decap_parser.sv`  | 1363-1366          | 1402-1405 | 1405-1408          |
| `decap_parser.sv`  | 1485-1486          | 1524-1525 | 1525-1526          |
| `decap_parser.sv`  | 1651               | 1690      | 1716               |
| `decap_parser.sv`  | 1831               | 1871      | 1897               |
| `lookup_engine.sv` | 254-1272, 77 lines | as 1754ac3 | 6 lines later     |
| `lookup_engine.sv` | none               | none      | 258-259            |

Every unreached line of both files was read again in 4e449b9. Two parser
conditions read values that the new logic drives. Line 1281 reads
`requested`, which is now set on `request_granted`, and line 1716 reads
`target_result`, which is now loaded under `target_out_copy`. Their causes
and reach are as before. No other condition reads the replay copy, the
request register, the copy of `target_out` or the scrub tick.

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
| carried  | The file is unchanged since 1754ac3, and the line, its copy and its cause are as before  |

Lines marked "carried" were compared with the 1754ac3 run by line, missing
point, copy and reaching test as in section 2.1, and their causes were not
read again in the RTL. Their first basis is given in the 1754ac3 record. For
`decap_parser.sv` and `lookup_engine.sv` the data basis was redone on the
data of 4e449b9 and the RTL lines were read again. The traces through `tb/`
and `tests/cases/` behind "read" were not redone, because both folders are
unchanged.

The lines are grouped per file in the following table. Line numbers are
those of 4e449b9, and numbers in parentheses are partly reached lines. The
annotated files are one line later, because the tool adds a header line.

| File                   | Lines | Cause | Kind | Basis | Reached by |
|------------------------|-------|-------|------|-------|------------|
| `ecp5_pll.sv`          | (90-91), 92-93, 108-111, 127-130 | Behavioural PLL model. A `return` in a case arm skips its counter, and the statements ahead of the first `wait` are not counted | simulation | carried | `reset_pll_lock_short`, `reset_pll_lock_stretched`, `reset_pll_lock_offset` |
| `ebr_ram.sv`           | 34-36, 39-45 | Tile shape functions, evaluated only for localparams at elaboration | design | carried | not applicable |
| `ebr_ram.sv`           | (231) | `output_enable` is tied high in every instance | design | carried | ebr unit test |
| `sync_bit.sv`          | (17-18) | Reset arm of the QSPI select synchronizer, whose `rst` is tied low | design | carried | none, tied |
| `lookup_table.sv`      | (117), (382), (400-402) | Constant by parameters (`RAM_STAGE`, no padded group, one group in the endpoint and IPv6 tables) | design | carried | none |
| `lookup_engine.sv`     | (258-261), (699-701), (1252-1266), (1270-1278) | Scrub steps in the exact build, whose `SCRUB_ROW_CYCLES` of 2,000,000,000 (20 s) is longer than any test | design | data, read | `scrub_repair`, `table_commands_scrub` (scrub build) |
| `lookup_engine.sv`     | (886-890), (911), (970-974), (990-999), (1016-1023) | INSERT restart and move undo after a parity error, in the scrub build | not driven | data, read | `insert_upset`, `directed_r5_parity` (exact build) |
| `lookup_engine.sv`     | (1097-1107), (1173-1175), (1203-1204), (1224-1225) | READ_SLOT of a slot with a parity error, CLEAR_SLOT, which the scrub build never sends, and a second stash pass after a clear | not driven | data, read | `table_commands`, `parity`, `directed_r5_parity` (exact build) |
| `lookup_engine.sv`     | (932) | Occupant read from a row that its key does not hash to. Every write places an entry by its hash | design | inferred | none |
| `lookup_top.sv`        | (585), (587) | Binding-only target probe, in the scrub build | not driven | carried | `nd_cases`, `nd_traffic` and the seven `nd_*` tests (exact build) |
| `lookup_top.sv`        | (795), (815-816), (824-827), (830-831), (839-848) | Parity verdicts and reports, the pass of an endpoint-only request and ENDPOINT_MISMATCH, in the scrub build | not driven | carried | `parity`, `directed_r5_parity`, `nd_cases`, `inner_formats` (exact build) |
| `rgmii_port.sv`        | (128) | Receive delay stepped down on a host port. Only net1 steps down | not driven | carried | `rx_delay_flushed` on net1 |
| `rgmii_port.sv`        | 137-138 | `default` arm of `delay_state`, whose four codes are all states | design | carried | none |
| `rgmii_port.sv`        | (338) | STATUS of an aborted frame waiting for its consumer | not driven | carried | none found |
| `rx_mac.sv`            | (252), 253, (258), 259-260, (298) | Receive FIFO full, frame dropped at its start or truncated | not driven | carried | mac unit test |
| `rx_mac.sv`            | 264 | `default` arm of `state` | design | carried | none |
| `rx_mac.sv`            | (279), (281), 282 | Byte count saturates, on a frame of 65,535 bytes or more | not driven | carried | mac unit test |
| `tx_mac.sv`            | (148-151), (233-238), (240), (244-246), (249-254), (310-311), (367) | Constant by `APPEND_FCS`. Lines 148-151 serve only the network copy, the others only the host copy | design | carried | none, by parameter |
| `tx_mac.sv`            | (229), 258-260 | Transmit underrun with data still to come | not driven | carried | mac unit test |
| `tx_mac.sv`            | 263 | `default` arm of a state case | design | carried | none |
| `decap_parser.sv`      | 513-516, 821-825 | ROM functions `crossing_rom` and `live_rom`, evaluated only for the localparams at 519-526 and 828 | design | read | not applicable |
| `decap_parser.sv`      | (961), 1380-1382 | Replay of a frame whose LAST word was taken before the verdict. The parser stops taking at the word that completes the key, and at least the four FCS bytes follow it | design | inferred | none |
| `decap_parser.sv`      | (1279) | STATUS-only frame while the tables are not ready | not driven | inferred | none |
| `decap_parser.sv`      | (1379) | No room in the host queue during a replay | not driven | inferred | none |
| `decap_parser.sv`      | (430) | Frame that ends in word 3 with one byte, so no EtherType | not driven | data | `rx_dv_storm_counters` on net1 |
| `decap_parser.sv`      | (1281-1284) | Tunnel frame that ends before its lookup request, missed on net0 and net2 | not driven | data | `errors_length` on net3, `reset_pin_four_cycles` on net1 and net3 |
| `decap_parser.sv`      | (1405-1408) | Frame aborted with no byte left for a last word, reached on net1 only | not driven | data | `port_clock_stop`, `reset_port_clock`, `reset_port_flush` on net1 |
| `decap_parser.sv`      | (1525-1526) | Inner IPv6 frame that ends before *L* while its late checks run, reached on net0 only | not driven | data, read | `nd_cases` on net0 |
| `decap_parser.sv`      | (1716) | Target probe answered with a parity error, missed on net3 | not driven | data, read | `nd_cases` on net0, net1 and net2 |
| `decap_parser.sv`      | (1897) | Simulation check, a word at the inner start that brings no inner byte | simulation | data | `reset_pin_four_cycles` on net1 and net3 |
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

The number of lines per cause is that of the cause table of the 1754ac3
record in every row but one. Scrub in the exact build has 31 partly reached
lines in place of 29, because of lines 258-259. By kind, 99 lines are
unreachable by design, 111 are reachable but not driven, 13 are
simulation-only and 15 are reached but not counted.

## 3 Lines New since 1754ac3

The parser has 38 new counted lines in place of 8 old ones, and the engine
has 6 in place of 3. All of them are reached in every copy except engine
lines 258-259. They are given in the following table, with the range of
counts over the four parsers or the two lookup builds.

| File               | Lines           | Logic                                                      | Count                                            |
|--------------------|-----------------|------------------------------------------------------------|--------------------------------------------------|
| `decap_parser.sv`  | 645-650         | `select_word`, the encoded index of each lane's select     | 649 taken 21,874,302 to 21,943,497 times         |
| `decap_parser.sv`  | 653-656         | `copy_address` and `copy_write` registers                  | every cycle                                      |
| `decap_parser.sv`  | 659, 662-664    | Write of `copy_bytes`                                      | written 125,918 to 136,989 times                 |
| `decap_parser.sv`  | 865             | `replay_address`, word 0 at admission, else `replay_next`  | admission arm 5,773 to 5,998 times               |
| `decap_parser.sv`  | 869, 876        | `replay_word` loaded from `replay_read`                    | 5,773 to 5,998 admissions, 7,330 to 7,457 steps  |
| `decap_parser.sv`  | 1904-1906, 1908 | `replay_same`, the pushed bytes against the capture        | both arms of 1906                                |
| `decap_parser.sv`  | 1336            | S_REQUEST leaves on `request_granted`                      | 1,056 to 1,135 grants                            |
| `decap_parser.sv`  | 1589            | Probe leaves `target_wait` on `request_granted`            | 57 to 82 grants                                  |
| `decap_parser.sv`  | 1664-1665       | `lookup_request_valid <=`, the request register            | every cycle                                      |
| `decap_parser.sv`  | 1606-1613       | `target_out_copy`, reset, set at the grant, cleared at the response | set 57 to 82 times, cleared 57 to 81 times |
| `decap_parser.sv`  | 1615-1616       | `target_result` loaded under the copy                      | 57 to 81 times                                   |
| `decap_parser.sv`  | 1617-1618       | `response` loaded under the copy                           | 1,049 to 1,128 times                             |
| `decap_parser.sv`  | 2043            | Check of `target_out_copy` against `target_out`            | passed in every cycle out of reset               |
| `lookup_engine.sv` | 250, 253        | `scrub_tick` cleared in reset and loaded                   | every cycle                                      |
| `lookup_engine.sv` | 254, 256        | Timer reloaded at zero, else counted down                  | both arms in both builds                         |
| `lookup_engine.sv` | (258-259)       | `scrub_due` set by `scrub_tick`                            | 17,837 times in the scrub build, never in the exact build |

The declarations carry no counter, and neither do `replay_read` (666) and
the assignments of `request_raised` and `request_granted` (1661-1662),
because the tool counts no assignment without a condition. The register at
1665 has no branch of its own, so line coverage shows it evaluated but not
its value. The grants at 1336 and 1589 show that the request was raised and
taken in every parser. The `$error` arms of the checks at 1998 and 2043
have no counter, but the arm that passes them carries one. In every parser
it was taken in each of the 5,609,127 cycles out of reset, summed over the
tests, and no test log holds a `%Error` line. In each parser `response` was
loaded exactly as often as `main_response`, which still uses `target_out`,
was asserted (line 1267).

At 1754ac3 the timer's end set `scrub_due` at once. With the exact scrub
period that arm was reached exactly once in each of the 75 tests outside
the scrub build, which fits the first clock edge ahead of reset. The tick
now takes that edge, and reset clears it before it can set `scrub_due`.
Each of the two scrub-build tests loses one tick in the same way (2,118
zero counts of the timer against 2,117 ticks in `scrub_repair`, and 15,721
against 15,720 in `table_commands_scrub`). Lines 258-259 are therefore
partly reached and join the scrub lines of the exact build. That the timer
starts at zero ahead of reset is inferred from the simulator's default
initial values and was not traced.

## 4 Test Gaps

The gaps are those of section 4 of the 1754ac3 record. The parser's lines
named there are now 1525-1526 and 1716 (late checks and target probe per
port), 1279 and 1379 (whether they can occur is not settled), and 430,
1281-1284 and 1405-1408 (per-port arms). The new logic adds no gap.

## 5 Not Checked

This record reads the annotated output and the merged and per-test data of
the runs on 4e449b9, 3853984 and 1754ac3. The tests were not run again for
it, and the long set was not run with coverage. The causes marked "carried"
were not read again in the RTL, and the reach of the unit tests was not
measured. The causes marked "inferred" were not confirmed by a trace or a
proof. Line coverage does not show the value of the request register, so
the cycle in which the offer drops after each grant was not observed here.
The parser's mutants, among them the new one of `target_out_copy`, were not
run. Whether every lane of the replay copy is written and read is not shown
by line coverage. Toggle and expression coverage were not measured.
