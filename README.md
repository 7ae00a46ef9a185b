# memmingen-vtep

Production image of an eight-port gigabit tunnel egress engine for the
LFE5U-85F (speed grade 7, CABGA554), in SystemVerilog. Four network RGMII
ports receive VXLAN and Geneve traffic. A decapsulated frame passes only if
its outer source and VNI hit the endpoint table and its tenant, inner MAC and
inner IP hit the binding table naming the same endpoint. Passing frames cut
through to one of four host RGMII ports, and host traffic returns unchanged.
A board controller writes tables and reads counters over QSPI.

## Documents

| Document | Content |
|---|---|
| `doc/interface.rst` | pins, frame handling, tables, commands, counters, drop log, register map, RGMII and QSPI timing budgets |
| `doc/specification.rst` | architecture, units, clocks, resets, pin and bank plan, crossings, budgets |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `doc/scenarios.rst` | format of the test scenarios in `tests/cases/` |
| `tb/README.rst` | structure and comparison rules of the top-level testbench |
| `runs/` | records of the runs that decided something |

## Layout

| Folder | Content |
|---|---|
| `rtl/` | the design; `rtl/generated/` is written by `scripts/gen_hash.py` |
| `constraints/` | the frozen pin plan, written by `scripts/pin_plan.py` |
| `model/` | the C++ reference model and its scenario runner |
| `tb/` | the Verilator top-level testbench |
| `murphi/` | the Murphi models of the table update protocol |
| `tests/` | unit smoke tests, model tests, pin-plan check, planted faults, netlist checks, timing-check self-tests, scenarios |
| `flow/` | synthesis, packing, place-and-route and lint settings |
| `scripts/` | generators and report tools |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make test

It checks that the generated files match their generators, that every
document parses and that the pin plan matches its table, the top level and
the package database, lints the RTL, runs the reference model's unit tests
and scenarios, the units' smoke tests, the top-level testbench's CI set,
the planted faults and the self-tests of the timing checks, and
synthesizes the whole design and packs it for the device. Synthesis runs
beside the simulations. It needs yosys (with `read_slang`), nextpnr-ecp5,
ecppack, Verilator 5, Icarus Verilog, g++ and Python 3.

Outside CI:

| Command | Runs |
|---|---|
| `make full` | full-size place and route on four seeds, crossing report, hold check and I/O figures on the committed seed (seed 3), timing report, bitstream from the committed seed |
| `make ooc` | each unit alone, out of context, a third above its clock |
| `make model` | the Murphi models (needs Debian's `rumur`) |
| `make -C tb long` | the long testbench runs: line rate, full dense tables, table churn under line-rate traffic |
| `make -C tb COVERAGE=1 test coverage` | line coverage of the testbench |

Point `build/` at a folder under `/var/cache` to keep results between
sessions. A stage reruns when the content of its inputs changes.

## Status

Each figure names the commit and the run that made it. The release-candidate
run of commit 803886a (`runs/release-candidate.md`) ran every release target
from a clean clone with an empty build folder; its full-size seeds were
still routing when this README was written, so the timing figures below are
those of attempt 10 (760a7a8), the last complete full-size run. The commits
after 803886a change documents and run records only. Timing is not closed,
so this is not release 1.0.

| Item | State | Figure | Run |
|---|---|---|---|
| Specification, interface, pin plan, review table | written | 29 findings in the review table, each naming its test or run | |
| Pin plan frozen | met | 113 of 259 pins, checked against the package database | `make pins`, every CI run |
| Murphi models of the update protocol | met | 4.1 M and 465 k states, no error, 7 planted bugs caught, 3 min 55 s | `make model` on commit c6e8206, `runs/model-check.md` |
| Reference model and generator | met | 277 unit checks, 15 scenarios agree with the generator | `make model-test`, every CI run |
| CI (`make test`), empty HOME | met | 11 of 11 stages, 582 s | release-candidate run, 803886a |
| RTL at full size | written | 48,610 LUT (LUT4 and two per CCU2C), 40,047 FF, 186 of 208 EBR after synthesis | release-candidate run, 803886a |
| Top-level testbench, CI set | met | 45 of 45 tests pass, the seven reset tests and two fault tests included | `make test`, 803886a |
| Line coverage of the testbench | met | 93.0% (3,200 of 3,431 points); every unreached line read and listed by cause | `make -C tb COVERAGE=1 test coverage`, 803886a, `runs/line-coverage.md` |
| First-byte latency, host port idle | met | 1,205.1 ns VXLAN/IPv4, 1,210.5 ns Geneve/IPv6 with 252 option bytes, against 1,500 | tb `latency`, 803886a |
| Line rate, four uplinks, minimum frames | met | 0.9328 Mpps per uplink; 0.9328 Mpps out of each of 4 host ports, 1.244 Mpps out of each of 3, no loss | tb long `line_rate_four`, `line_rate_three`, 803886a |
| Long scenarios, minimum and mixed sizes | met | 10,000 and 6,000 frames compared | tb long `long_line_rate_min3`, `long_line_rate_mix4`, 803886a |
| Full dense tables through the pins | met | 8,192 IPv4 bindings | tb long `dense_tables`, 803886a |
| Table churn under line-rate traffic | met | 100 ms of minimum frames on four uplinks with full dense tables; 25,000 inserts and 25,000 deletes a second; 269 moves of bindings in use, 1,394 lookups met a moving binding, no frame lost | tb long `table_churn`, 803886a, `runs/table-churn.md` |
| Insert rate under traffic | met | worst insert 65.8 µs (6,584 cycles), 15,200 a second against 10,000 | lookup smoke test, a47ebd2 |
| Each reset alone, first access after release | met | 7 tests: reset_n, PLL lock loss, soft reset, port clock lost, link down, flush, QSPI framing | tb CI set, 803886a, `tb/README.rst` section 4 |
| Units alone at a third above their clock | not met | met: port (rx 226.2, tx 210.7, core 184.6 against 166 MHz, 506266a), parser 159.2 (6b316a1), counters 155.7 and return path 153.3 (34b0bf7), register bus 184.6 (56df31f); host queues 146.1, 131.2 and 141.2 on three seeds (4ab0062); lookup 116.1, 125.3 and 116.6 MHz in its harness (a47ebd2), against 133 | `runs/ooc-units.md`, `runs/lookup-harness.md` |
| Full-size place and route | met | routes on all four seeds with router1, 3,218 to 6,688 s a seed beside other runs | `make full`, attempt 10 (760a7a8), `runs/full-size-07.md` |
| Timing at 100 MHz core and 125 MHz port clocks | not met | 803886a: seeds 3 and 4 meet every clock (core_clk 101.85 and 100.88 MHz), seeds 1 and 2 unfinished; 760a7a8: every seed meets tx_clk, the eight receive clocks and qspi_sck, core_clk 94.6, 97.8, 90.5 and 97.2 MHz | `make full`, attempt 10, `runs/full-size-07.md`; 803886a in `runs/release-candidate.md` |
| Routed crossing report and hold check, committed seed | met | 1,551 crossing paths within their bounds, Gray skew 0.95 ns; worst hold slack 161 ps (derate and skew assumed, known issue 6) | `make full` seed 1, 760a7a8, `runs/full-size-07.md` |
| Four-state run and smoke test on the netlist | met | 44 and 13 checks, 1,103 s | `make netlist`, 803886a |
| Planted faults caught by CI | met | 3 of 3 | `make mutation`, every CI run |

## Known issues

Missed targets, failing checks and unbuilt parts, each with its reason.

1. **core_clk is not shown met on the committed seed.** Seeds 3 and 4 of
   the release-candidate run on 803886a meet every clock, core_clk at
   101.85 and 100.88 MHz (`runs/release-candidate.md`); its seeds 1 and 2
   were still routing when this README was written. The last complete run, attempt 10 on 760a7a8,
   gives 94.6, 97.8, 90.5 and 97.2 MHz (`runs/full-size-07.md`). Its worst
   core paths are the update engine's state, bank and job-row registers
   through six to eight LUTs into its clean-mask and job-slot enables, with
   7.5 to 9.8 ns of routing, and single paths in the counter block's report
   hand-off and a parser's receive stage; seed 4 of 803886a is limited by a
   parser's slot count into a capture enable (9.91 ns, 8.20 ns routing).
   Not done: a registered job request and a one-hot state built as a
   next-state function in the engine, working placement regions.
2. **The release check of `make full` is not passed**: it asks the
   committed seed 1 and one other seed of one run to meet every clock. On
   760a7a8 every seed meets tx_clk, the eight receive clocks and qspi_sck
   but none meets core_clk; on 803886a seeds 3 and 4 meet every clock and
   the committed seed 1 had not finished routing.
3. **Units alone miss a third above their clock:** the lookup reaches
   116.1, 125.3 and 116.6 MHz in its harness on three seeds (a47ebd2,
   against 133), limited by the update engine's 42-state sequencer, whose
   state and job fields drive six or seven LUT levels with 5 to 7 ns of
   routing (`runs/lookup-harness.md`); the host queues reach 146.1 and
   141.2 MHz on two seeds but 131.2 MHz on the third, inside a writer's
   spare-row logic (4ab0062).
4. **Placement regions do not work with this design.** With the regions of
   `flow/floorplan.py` the static placer's legalisation stalled on three of
   five seeds (ports only) and on every run (all regions), and the analytic
   placer found no legal place for some cells, so the floorplan is off by
   default (`runs/floorplan-trials.md`). The one seed routed with port
   regions met every port clock.
5. **LUT estimates exceeded:** the lookup and engine take about 17,000
   logic cells against an estimate of 8,000 LUT4, and the ports 1,520 each
   after their FIFO read queues and event counts. The device total, 48,610
   LUT on 803886a, is within the 50,400 estimate.
6. **The hold check rests on assumed figures.** nextpnr-ecp5 has no hold
   analysis and gives every primary clock net 0 ns, so `scripts/hold_check.py`
   takes 0.8 of the SDF's minimum delays and an assumed clock skew of
   100 ps (`runs/timing-checks.md`).
7. **Receive sampling point not compensated.** DELAYG is set to 0 taps, the
   PHY's RGMII-ID delay alone places the sample (assumed). The routed
   design gives +0.61 ns setup and +0.55 ns hold margin at the IDDR, but
   nextpnr's clock-network insertion of RXC is a fixed figure, so the real
   insertion is not in the budget (interface document, section 3.4).
8. **EBR output registers unused in the lookup engine's command and result
   RAMs**, which no worst path passed through; every other block RAM uses
   it.
9. **The netlist checks run outside CI.** The four-state run and the smoke
    test need their own synthesis and took 1,103 s on 803886a
    (`make netlist`). Their PLL, DDR and block RAM models are stand-ins,
    checked only by these runs.
10. **Timing-dependent outcomes are not predicted by the model:** the scrub,
    QUEUE_FULL, log entries lost while the log is busy, NOT_READY counts and
    counters of frames in flight across a soft reset. The testbench checks
    these by hand-written rules (`tb/README.rst`).
11. **Lines the testbench does not reach:** 7.0% of the coverage points on
    803886a, all read and listed by cause in `runs/line-coverage.md`. Six
    groups are test gaps: an ARP inner frame over 1,514 bytes, a host port
    going down while a frame leaves it (reached only by the queue unit
    test), the carry into TIMESTAMP_HI, a receive frame of 65,535 bytes, an
    INSERT undoing a move after a parity error, and a parser replay case
    that may be unreachable.
12. **Murphi models are cut down:** 2 x 2 buckets of 1 slot, a one-entry
    stash, 3 or 4 keys, one table; the chained endpoint-then-binding lookup,
    the QSPI crossing and soft reset are not modelled, rules 3 and 5 hold by
    construction, and starvation of the engine by lookups is excluded only
    by the lookup rate (`runs/model-check.md`).
13. **An outer VLAN tag**, named for a later release, needs the parser's
    fixed word positions reworked.
14. **QSPI figures are assumed:** the routed sck-to-io delay is 7.10 ns, so
    the controller must sample half a cycle late at 50 MHz (margin -1.1 ns
    on the next rising edge, +8.9 ns half a cycle late), and the pad, trace
    and setup figures of the interface budget must be confirmed on the
    board.
15. **router2 does not finish this design.** It stalled at 11,000 to 20,000
    overused wires on every netlist it was run on (`runs/full-size-02.md`,
    `runs/full-size-03.md`), so the flow routes with router1.
16. **Behaviours documented rather than changed:** RESULT0-8 read the last
    popped result when no result is held; the QSPI read-ahead takes the
    tenant-counter and timestamp snapshots of the address after a read;
    frames in a host queue whose port goes down are discarded but stay
    counted as passed; a port counter read that meets its update returns
    the value after it; a read under way keeps driving qspi_io through a
    global reset (interface document, section 10).
17. **Reset tests cover a lock loss with running clocks only:** the PLL
    stand-in keeps its clocks running when the test drops its lock, and the
    tx_clk and osc_clk domains have no reset of their own to test alone.
