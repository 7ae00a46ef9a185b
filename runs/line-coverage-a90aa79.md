# Line Coverage on a90aa79

## 1 Run

The CI set of the top-level testbench was run with line coverage on a
fresh clone of commit a90aa79, the release 1.4 commit, with an empty build
folder and an empty HOME, as part of the release run, in two steps so that
the merge follows every test:

    make -C tb COVERAGE=1 test -j3 JOBS=3
    make -C tb COVERAGE=1 coverage

Verilator 5.046 built the exact, scrub and self-test variants. All 89 CI
checks passed in 657 s, and the coverage rule merged the 85 data files that
remain once the self-tests are left out. The output ends as follows:

    merging 85 data files into .../coverage/results/merged.dat
    Total coverage (4056/4293) 94.00%
    4056 of 4293 RTL lines reached, 94.48%

The merged result is 4,056 of 4,293 RTL lines reached, 94.48%, against the
required 90%. Lines are counted as in the record *Line Coverage on
1754ac3*, so a line counts as reached only when every point on it was
reached in every parameterized copy of its module.

The RTL of a90aa79 differs from fd73b36 in four files: `stats.sv` (the
counter scan's advance register and its spare registers, review row H9),
`decap_parser.sv` (the local copy of the response valid, row H10, and the
taken grant of the target probe, row H11), `lookup_top.sv` (the exported
next value of the response valid) and `vtep_core.sv` (its wiring, which
has no counted line). No RTL file was added or removed.

| Lines                        | fd73b36 | a90aa79 |
|------------------------------|--------:|--------:|
| Counted                      |   4,239 |   4,293 |
| Reached                      |   4,002 |   4,056 |
| Counted in `stats.sv`        |     354 |     387 |
| Counted in `decap_parser.sv` |     876 |     896 |
| Counted in `lookup_top.sv`   |     307 |     308 |
| Marked                       |      65 |      65 |
| Partly reached               |     172 |     172 |

Every one of the 54 lines added is reached.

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
| `lookup_top.sv`        |   308 |     287 |   93.18 |      0 |             21 |
| `rgmii_port.sv`        |   113 |     109 |   96.46 |      2 |              2 |
| `rx_mac.sv`            |   152 |     142 |   93.42 |      5 |              5 |
| `tx_mac.sv`            |   154 |     126 |   81.82 |      4 |             24 |
| `decap_parser.sv`      |   896 |     868 |   96.88 |     12 |             16 |
| `late_checks.sv`       |   213 |     206 |   96.71 |      7 |              0 |
| `host_queue_port.sv`   |   233 |     231 |   99.14 |      0 |              2 |
| `host_queue_writer.sv` |    67 |      60 |   89.55 |      4 |              3 |
| `return_path.sv`       |   112 |     111 |   99.11 |      0 |              1 |
| `qspi_slave.sv`        |    81 |      79 |   97.53 |      1 |              1 |
| `registers.sv`         |   189 |     182 |   96.30 |      5 |              2 |
| `stats.sv`             |   387 |     375 |   96.90 |      5 |              7 |
| 17 other files         |   394 |     394 |  100.00 |      0 |              0 |
| Total                  | 4,293 |   4,056 |   94.48 |     65 |            172 |

## 2 Unreached Lines by Cause

### 2.1 Carried Causes

The causes were carried from the record *Line Coverage on fd73b36* by
`scripts/coverage_causes.py`, under the rules given in section 2.1 of that
record: a line keeps its earlier cause only when it and the three lines
either side lie outside every hunk of `git diff -U0` between the two
commits, with the same text and distance, and the earlier table lists it
with the same mark. The script also read the annotated output of the run on
fd73b36 and found the earlier table equal to that run's unreached lines.
The command and its output, with the table left out:

    python3 scripts/coverage_causes.py <build>/tb/coverage/results/annotated a90aa79 \
        runs/line-coverage-fd73b36.md fd73b36 \
        --earlier-annotated <build-fd73b36>/tb/coverage/results/annotated

    run: 4056 of 4293 lines reached, 237 unreached (65 marked, 172 partly reached), files annotated 17
    earlier table: 237 lines in 46 rows, equal to the unreached lines of its run
    carried: 237 lines (line and 3 lines either side unchanged, same mark, earlier cause)
    fresh reading: 0 lines
    earlier causes not carried: 0 lines
    by kind: design 98, not driven 111, simulation 13, tool 15
    by basis: carried 237
    PASS: 237 of 237 unreached lines have a cause, 237 carried, 0 fresh

All 237 unreached lines were carried, and no line needed a fresh reading:
no unreached line lies in or within three lines of a changed hunk, and no
earlier unreached line is reached now. The carry compares line marks only,
not the missing points, the copy that misses a line or the tests that reach
it. The unreached lines of `stats.sv` and `decap_parser.sv` are those of
fd73b36 at their new line numbers.

### 2.2 Causes

The kinds and bases are those of the record *Line Coverage on fd73b36*.
Every line's basis is "carried": its cause, counts and reaching tests are
those of the record *Line Coverage on fd73b36*, which carried most of them
from 70d3815 and read 16 lines of `lookup_engine.sv` afresh. The line
numbers are those of a90aa79. The table is the script's `--output`.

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
| `lookup_engine.sv`     | (260-263) | Scrub flag set by a timer tick and cleared by the registered take (`scrub_clear`), in the exact build, whose timer never ends in a test | design | carried | `scrub_repair`, `table_commands_scrub` (scrub build) |
| `lookup_engine.sv`     | (1258-1263), (1276-1277) | Scrub steps in the exact build, whose `SCRUB_ROW_CYCLES` of 2,000,000,000 (20 s) is longer than any test | design | carried | `scrub_repair`, `table_commands_scrub` (scrub build) |
| `lookup_engine.sv`     | (1278-1279) | Reinsert flag of a scrubbed row with a parity error, in the exact build | design | carried | `scrub_repair` (scrub build) |
| `lookup_engine.sv`     | (1176-1177) | Second stash pass after a slot is cleared, in the scrub build | not driven | carried | `table_commands` (exact build) |
| `lookup_top.sv`        | (601), (603) | Binding-only target probe, in the scrub build | not driven | carried | `nd_cases`, `nd_traffic` and the seven `nd_*` tests (exact build) |
| `lookup_top.sv`        | (817), (840-841), (849-852), (855-856), (864-873) | Parity verdicts and reports, the pass of an endpoint-only request and ENDPOINT_MISMATCH, in the scrub build | not driven | carried | `parity`, `directed_r5_parity`, `nd_cases`, `inner_formats` (exact build) |
| `rgmii_port.sv`        | (128) | Receive delay stepped down on a host port (`APPEND_FCS` set). The network copy steps down | not driven | carried | `rx_delay_flushed` in the network copy |
| `rgmii_port.sv`        | 137-138 | `default` arm of `delay_state`, whose four codes are all states | design | carried | none |
| `rgmii_port.sv`        | (345) | STATUS of an aborted frame waiting for its consumer (`rx_ready` low while `abort_pending`). Three aborts were made in each variant, each taken at once | not driven | carried | none found |
| `rx_mac.sv`            | (252), 253, (258), 259-260, (298) | Receive FIFO full, frame dropped at its start or truncated | not driven | carried | mac unit test |
| `rx_mac.sv`            | 264 | `default` arm of `state` | design | carried | none |
| `rx_mac.sv`            | (279), (281), 282 | Byte count saturates, on a frame of 65,535 bytes or more | not driven | carried | mac unit test |
| `tx_mac.sv`            | (148-151), (233-238), (240), (244-246), (249-254), (310-311), (367) | Constant by `APPEND_FCS`. Lines 148-151 serve only the network copy, the others only the host copy | design | carried | none, by parameter |
| `tx_mac.sv`            | (229), 258-260 | Transmit underrun with data still to come | not driven | carried | mac unit test |
| `tx_mac.sv`            | 263 | `default` arm of a state case | design | carried | none |
| `decap_parser.sv`      | 520-523, 873-877 | ROM functions `crossing_rom` and `live_rom`, evaluated only for the localparams at 521-528 and 875 | design | carried | not applicable |
| `decap_parser.sv`      | (1013), 1432-1434 | Replay of a frame whose LAST word was taken before the verdict. The parser stops taking at the word that completes the key, and at least the four FCS bytes follow it | design | carried | none |
| `decap_parser.sv`      | (1331) | STATUS-only frame while the tables are not ready | not driven | carried | none |
| `decap_parser.sv`      | (1431) | No room in the host queue during a replay | not driven | carried | none |
| `decap_parser.sv`      | (437) | Frame that ends in word 3 with one byte, so no EtherType | not driven | carried | `rx_dv_storm_counters` on net1 |
| `decap_parser.sv`      | (1333-1336) | Tunnel frame that ends before its lookup request, missed on net0 and net2 | not driven | carried | `errors_length` on net3, `reset_pin_four_cycles` on net1 and net3 |
| `decap_parser.sv`      | (1457-1460) | Frame aborted with no byte left for a last word, reached on net1 only | not driven | carried | `port_clock_stop`, `reset_port_clock`, `reset_port_flush` on net1 |
| `decap_parser.sv`      | (1577-1578) | Inner IPv6 frame that ends before *L* while its late checks run, reached on net0 only | not driven | carried | `nd_cases` on net0 |
| `decap_parser.sv`      | (1789) | Target probe answered with a parity error, missed on net3 | not driven | carried | `nd_cases` on net0, net1 and net2 |
| `decap_parser.sv`      | (1988) | Simulation check, a word at the inner start that brings no inner byte | simulation | carried | `reset_pin_four_cycles` on net1 and net3 |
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
| `stats.sv`             | (849), 850 | Port counter read in the cycle its row is written (`port_collide`) | not driven | carried | regbus unit test |
