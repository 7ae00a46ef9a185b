# Line Coverage on 3853984

## 1 Run

The CI set of the top-level testbench was run with line coverage on commit
3853984, from a fresh clone into an empty build folder with an empty home
folder:

    make -C tb COVERAGE=1 test coverage

Verilator 5.046 built the exact, scrub and self-test variants. All 81 CI
checks passed (17 scenarios, 63 testbench tests and the check of the written
scenarios), and the coverage rule merged the 77 data files that remain once
the self-tests are left out. The output ends as follows:

    merging 77 data files into .../coverage/results/merged.dat
    Total coverage (3908/4144) 94.00%
    3908 of 4144 RTL lines reached, 94.31%

The merged result is 3,908 of 4,144 RTL lines reached, 94.31%, against the
required 90%. The record *Line Coverage on 1754ac3* gave 3,889 of 4,125
lines, 94.28%. Lines are counted as in that record, so a line counts as
reached only when every point on it was reached in every parameterized copy
of its module.

The RTL of 3853984 differs from 1754ac3 only in `decap_parser.sv`, where the
replay now reads a distributed-RAM copy of the capture. The change adds 19
counted lines, all of them reached, and no unreached line. `tb/` and
`tests/` are those of 1754ac3 apart from `tests/unit/lookup/pnr.sh`,
`tests/unit/parser/mutants.sh` and `tests/unit/queue/Makefile`, none of which
the CI set uses.

The same run on 68f2894, whose RTL, `tb/` and `tests/cases/` equal those of
3853984, gave the same figures. Its merged data, the data file of every
test and the annotated sources are identical to those of 3853984, count for
count, once the path of the clone is removed from the point names.

### 1.1 Figures per File

The figures of every RTL file with an unreached line are given in the
following table. A marked line carries `%000000` in the annotated source and
a partly reached line carries `~`. The last column gives the unreached lines
of the same file at 1754ac3.

| File                   | Lines | Reached |       % | Marked | Partly reached | Unreached at 1754ac3 |
|------------------------|------:|--------:|--------:|-------:|---------------:|---------------------:|
| `ecp5_pll.sv`          |    42 |      30 |   71.43 |     10 |              2 |                   12 |
| `ebr_ram.sv`           |    22 |      11 |   50.00 |     10 |              1 |                   11 |
| `sync_bit.sv`          |     4 |       2 |   50.00 |      0 |              2 |                    2 |
| `lookup_engine.sv`     |   742 |     665 |   89.62 |      0 |             77 |                   77 |
| `lookup_table.sv`      |   166 |     161 |   96.99 |      0 |              5 |                    5 |
| `lookup_top.sv`        |   299 |     278 |   92.98 |      0 |             21 |                   21 |
| `rgmii_port.sv`        |   112 |     108 |   96.43 |      2 |              2 |                    4 |
| `rx_mac.sv`            |   152 |     142 |   93.42 |      5 |              5 |                   10 |
| `tx_mac.sv`            |   154 |     126 |   81.82 |      4 |             24 |                   28 |
| `decap_parser.sv`      |   846 |     818 |   96.69 |     12 |             16 |                   28 |
| `late_checks.sv`       |   213 |     206 |   96.71 |      7 |              0 |                    7 |
| `host_queue_port.sv`   |   221 |     219 |   99.10 |      0 |              2 |                    2 |
| `host_queue_writer.sv` |    68 |      61 |   89.71 |      4 |              3 |                    7 |
| `return_path.sv`       |   103 |     102 |   99.03 |      0 |              1 |                    1 |
| `qspi_slave.sv`        |    81 |      79 |   97.53 |      1 |              1 |                    2 |
| `registers.sv`         |   189 |     182 |   96.30 |      5 |              2 |                    7 |
| `stats.sv`             |   340 |     328 |   96.47 |      5 |              7 |                   12 |
| 17 other files         |   390 |     390 |  100.00 |      0 |              0 |                    0 |
| Total                  | 4,144 |   3,908 |   94.31 |     65 |            171 |                  236 |

## 2 Unreached Lines by Cause

The unreached set of every file other than `decap_parser.sv` was compared
with that of the 1754ac3 run, whose data give the figures of its record.
Three sets were taken from the data files of both runs, and each was
equal:

* the mark of every counted line (3,298 lines), from
  `verilator_coverage --annotate-all` on `merged.dat`,
* the missing points listed under each line by `--annotate-points` (280, by
  line, type, branch and instance),
* the points of `merged.dat` with a zero count, by their full name of line,
  column, type, module variant and instance (143).

For each of the 143 points, the data file of every test was also searched
for the tests that reach the same point in another copy, and the lists of
tests and copies were equal. Every point of these files in `merged.dat` also
carries the same count in both runs. The comparison was seen to fail when a
missing point of `sync_bit.sv` was set in a copy of `merged.dat` and when
the reach of `rgmii_port.sv` line 128 on net1 was cleared in a copy of the
data file of `rx_delay_flushed`. The comparison script is not part of the
repository.

`decap_parser.sv` grew by 47 lines. The copy adds 37 after line 628,
`replay_address` adds 2 after line 824, and `replay_same` adds 1 after line
1797 and 7 after line 1835. Three lines were rewritten in place (866, 873
and 1975). Old lines 629 to 824 therefore move down by 37, lines 825 to 1797
by 39, lines 1798 to 1835 by 40 and later lines by 47. Under this map the 28
unreached lines, their marks, the 92 missing points of the point annotation,
the 54 zero points by copy and the tests that reach each point in another
copy all equal those of 1754ac3. This comparison was seen to fail when the
missing point of line 1690 on net3 was set in a copy of `merged.dat` and
when the reach of line 1524 on net0 was cleared in a copy of the data file
of `nd_cases`. Every unreached line of the parser was read again in 3853984.
None lies in the new logic, and none of their conditions reads the copy.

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
point, copy and reaching test as described above, and their causes were not
read again in the RTL. Their first basis is given in the 1754ac3 record. For
`decap_parser.sv` the data basis was redone on the data of 3853984 and the
RTL lines were read again. The traces through `tb/` and `tests/cases/`
behind "read" were not redone, because both folders are unchanged.

The lines are grouped per file in the following table. Line numbers are
those of 3853984, and numbers in parentheses are partly reached lines. The
annotated files are one line later, because the tool adds a header line.

| File                   | Lines | Cause | Kind | Basis | Reached by |
|------------------------|-------|-------|------|-------|------------|
| `ecp5_pll.sv`          | (90-91), 92-93, 108-111, 127-130 | Behavioural PLL model. A `return` in a case arm skips its counter, and the statements ahead of the first `wait` are not counted | simulation | carried | `reset_pll_lock_short`, `reset_pll_lock_stretched`, `reset_pll_lock_offset` |
| `ebr_ram.sv`           | 34-36, 39-45 | Tile shape functions, evaluated only for localparams at elaboration | design | carried | not applicable |
| `ebr_ram.sv`           | (231) | `output_enable` is tied high in every instance | design | carried | ebr unit test |
| `sync_bit.sv`          | (17-18) | Reset arm of the QSPI select synchronizer, whose `rst` is tied low | design | carried | none, tied |
| `lookup_table.sv`      | (117), (382), (400-402) | Constant by parameters (`RAM_STAGE`, no padded group, one group in the endpoint and IPv6 tables) | design | carried | none |
| `lookup_engine.sv`     | (254-255), (693-695), (1246-1260), (1264-1272) | Scrub steps in the exact build, whose `SCRUB_ROW_CYCLES` of 2,000,000,000 (20 s) is longer than any test | design | carried | `scrub_repair`, `table_commands_scrub` (scrub build) |
| `lookup_engine.sv`     | (880-884), (905), (964-968), (984-993), (1010-1017) | INSERT restart and move undo after a parity error, in the scrub build | not driven | carried | `insert_upset`, `directed_r5_parity` (exact build) |
| `lookup_engine.sv`     | (1091-1101), (1167-1169), (1197-1198), (1218-1219) | READ_SLOT of a slot with a parity error, CLEAR_SLOT, which the scrub build never sends, and a second stash pass after a clear | not driven | carried | `table_commands`, `parity`, `directed_r5_parity` (exact build) |
| `lookup_engine.sv`     | (926) | Occupant read from a row that its key does not hash to. Every write places an entry by its hash | design | carried | none |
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
| `decap_parser.sv`      | 510-513, 818-822 | ROM functions `crossing_rom` and `live_rom`, evaluated only for the localparams at 516-523 and 825 | design | read | not applicable |
| `decap_parser.sv`      | (958), 1377-1379 | Replay of a frame whose LAST word was taken before the verdict. The parser stops taking at the word that completes the key, and at least the four FCS bytes follow it | design | inferred | none |
| `decap_parser.sv`      | (1276) | STATUS-only frame while the tables are not ready | not driven | inferred | none |
| `decap_parser.sv`      | (1376) | No room in the host queue during a replay | not driven | inferred | none |
| `decap_parser.sv`      | (427) | Frame that ends in word 3 with one byte, so no EtherType | not driven | data | `rx_dv_storm_counters` on net1 |
| `decap_parser.sv`      | (1278-1281) | Tunnel frame that ends before its lookup request, missed on net0 and net2 | not driven | data | `errors_length` on net3, `reset_pin_four_cycles` on net1 and net3 |
| `decap_parser.sv`      | (1402-1405) | Frame aborted with no byte left for a last word, reached on net1 only | not driven | data | `port_clock_stop`, `reset_port_clock`, `reset_port_flush` on net1 |
| `decap_parser.sv`      | (1524-1525) | Inner IPv6 frame that ends before *L* while its late checks run, reached on net0 only | not driven | data, read | `nd_cases` on net0 |
| `decap_parser.sv`      | (1690) | Target probe answered with a parity error, missed on net3 | not driven | data, read | `nd_cases` on net0, net1 and net2 |
| `decap_parser.sv`      | (1871) | Simulation check, a word at the inner start that brings no inner byte | simulation | data | `reset_pin_four_cycles` on net1 and net3 |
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

The number of lines per cause is that of 1754ac3 in every row of the cause
table of that record. By kind, 97 lines are unreachable by design, 111 are
reachable but not driven, 13 are simulation-only and 15 are reached but not
counted.

## 3 Lines New since 1754ac3

The replay copy adds 19 counted lines, and every one is reached in all four
parser copies. They are given in the following table, with the range of
counts over the four parsers.

| Lines           | Logic                                                     | Count per parser                                |
|-----------------|-----------------------------------------------------------|-------------------------------------------------|
| 642-647         | `select_word`, the encoded index of each lane's select    | 646 taken 21,867,496 to 21,936,960 times        |
| 650-653         | `copy_address` and `copy_write` registers                 | every cycle                                     |
| 656, 659-661    | Write of `copy_bytes`                                     | written 125,918 to 136,989 times                |
| 862             | `replay_address`, word 0 at admission, else `replay_next` | admission arm 5,771 to 5,993 times              |
| 866, 873        | `replay_word` loaded from `replay_read`                   | 5,771 to 5,993 admissions, 7,330 to 7,457 steps |
| 1878-1880, 1882 | `replay_same`, the pushed bytes against the capture       | both arms of 1880                               |

The four lanes of `g_replay_copy` share one counter per parser, so the data
show the write arm taken in every parser but not in every lane. Line 656,
the loop header, counts with the write arm. The declarations at 636-640,
657 and 1837 carry no counter, and neither does the read at 663
(`replay_read`), because the tool counts no assignment without a
condition. The check at 1972 acts only on
`replay_step`, and its `$error` arm has no counter, as with the other
direct-decode checks. The testbench fails a test on any `$error`, and the
run log holds no `%Error` line, so the replayed bytes matched the capture
on every replay step of the run. Line 1882 is therefore reached only
outside replay steps, where the comparison has no meaning.

## 4 Test Gaps

The gaps are those of section 4 of the 1754ac3 record. The parser's lines
named there are now 1524-1525 and 1690 (late checks and target probe per
port), 1276 and 1376 (whether they can occur is not settled), and 427,
1278-1281 and 1402-1405 (per-port arms).

## 5 Not Checked

This record reads the annotated output and the merged and per-test data of
the runs on 3853984, 68f2894 and 1754ac3. The tests were not run again for
it, and the long set was not run with coverage. The causes marked "carried"
were not read again in the RTL, and the reach of the unit tests was not
measured. The causes marked "inferred" were not confirmed by a trace or a
proof. Whether every lane of the replay copy is written and read is not
shown by line coverage, and the parser's unit test and mutants were not run
with coverage. Toggle and expression coverage were not measured.
