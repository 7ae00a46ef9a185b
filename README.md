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
| `make full` | full-size place and route on four seeds, crossing report, hold check and I/O figures on seed 1, timing report, bitstream |
| `make ooc` | each unit alone, out of context, a third above its clock |
| `make model` | the Murphi models (needs Debian's `rumur`) |
| `make -C tb long` | the long testbench runs: line rate, full dense tables |
| `make -C tb COVERAGE=1 test coverage` | line coverage of the testbench |

Point `build/` at a folder under `/var/cache` to keep results between
sessions. A stage reruns when the content of its inputs changes.

## Status

Each figure names the commit and the run that made it.

| Item | State | Figure | Run |
|---|---|---|---|
| Specification, interface, pin plan, review table | written | 26 findings in the review table, each naming its test or run | |
| Pin plan frozen | met | 113 of 259 pins, checked against the package database | `make pins`, every CI run |
| Murphi models of the update protocol | met | 4.1 M and 465 k states, no error, 7 planted bugs caught, 3 min 55 s | `make model` on commit c6e8206, `runs/model-check.md` |
| Reference model and generator | met | 277 unit checks, 15 scenarios agree with the generator | `make model-test`, every CI run |
| RTL at full size | written | 43,810 LUT4 (38,288 LUT4 and 2,761 CCU2C), 34,749 FF, 170 of 208 EBR after synthesis | commit 912be53, `runs/full-size-06.md` |
| Top-level testbench, CI set | met | 35 of 35 tests pass | `make -C tb test`, commit 29a7982 |
| Line coverage of the testbench | met | 92.0% (2,816 of 3,034 lines) | `make -C tb COVERAGE=1 test coverage`, commit 30900e0 |
| First-byte latency, host port idle | met | 1,164.5 ns VXLAN/IPv4, 1,170.5 ns Geneve/IPv6 with 252 option bytes, against 1,500 | tb `latency`, on the RTL of this change (1,108.5 and 1,114.5 ns on commit 29a7982) |
| Line rate, four uplinks, minimum frames | met | 0.9328 Mpps per uplink; 0.9328 Mpps out of each of 4 host ports, 1.244 Mpps out of each of 3, no loss | tb long `line_rate_four`, `line_rate_three`, commit 29a7982 |
| Long scenarios, minimum and mixed sizes | met | 10,000 and 6,000 frames compared | tb long `long_line_rate_min3`, `long_line_rate_mix4`, commit 29a7982 |
| Full dense tables through the pins | met | 8,192 IPv4 bindings, none in the model's stash | tb long `dense_tables`, commit 29a7982 |
| Insert rate under traffic | met | worst insert 65.8 µs (6,584 cycles), 15,190 a second against 10,000 | lookup smoke test, commit 3566446 |
| Units alone at a third above their clock | not met | return path, counters, register bus met; port met (rx 191.5, tx 199.7, core 197.5 against 166 MHz, on the RTL of this change); parser 130.5, queues 106.0, lookup 97.1 (in a harness) against 133 MHz | commit 56df31f, `runs/ooc-units.md`, `runs/lookup-harness.md` |
| Full-size place and route | met | routes on all four seeds with router1, 2,352 to 2,795 s a seed (eight runs side by side) | `make full` from a clean clone of 912be53, `runs/full-size-06.md`; also 56df31f, 3566446 and 29a7982 (`runs/full-size-04.md` to `-06.md`) |
| Timing at 100 MHz core and 125 MHz port clocks | not met | 912be53: core_clk 85.0, 66.1, 81.5 and 91.4 MHz on seeds 1 to 4; seed 3 meets every port clock; no seed of any run meets core_clk | `runs/full-size-06.md`; see known issues 1 and 2 |
| Four-state run and smoke test on the netlist | met | 44 and 13 checks | `make netlist` on commit 2d58fd3, `runs/netlist-checks.md` |
| Planted faults caught by CI | met | 3 of 3 | `make mutation`, every CI run |

## Known issues

Missed targets, failing tests and unbuilt parts, each with its reason.

1. **core_clk misses 100 MHz.** The best routed figure is 91.4 MHz (seed 4
   of `make full` on 912be53, `runs/full-size-06.md`); that run's seeds give
   85.0, 66.1, 81.5 and 91.4 MHz, and the committed seed 1 85.0 MHz. The
   worst core paths now lie inside the parsers (bypass flag to pushed-byte
   count, 11.8 to 12.3 ns), and on seed 2 in a receive stream stage placed
   far from its parser (15.1 ns). The engine's next-state logic, the worst
   path of every seed on 56df31f, was answered by registering its inputs
   (3566446) and no longer leads, but the lookup alone still reaches only
   106.7 MHz in its harness, inside the engine. Seven full-size attempts
   and three lookup structures are recorded (`runs/full-size-01.md` to
   `-06.md`, `runs/lookup-harness.md`). Not done: the engine deciding in one
   cycle and loading its wide registers in the next, a registered row grant
   in the host queues, the parser's capture and counts split across two
   stages, placement regions.
2. **Port clocks depend on the seed.** On 912be53 seed 3 meets every port
   clock, seeds 1, 2 and 4 miss tx_clk (114.6, 120.4 and 121.3 MHz): a
   transmit MAC's CRC, byte step or pointer synchronizer with 5.6 to 6.4 ns
   of routing inside one port, whose cells the placer spreads (on seed 2 of
   attempt 4 a transmit FIFO's EBR and its MAC lay 8 ns apart). The
   release check, which asks the committed seed and one other to meet every
   clock, fails.
3. **Units alone miss a third above their clock:** host_queues 106.0 MHz
   (the row handshake between writers and queues is a combinational round
   trip), decap_parser 130.5 MHz, the lookup 97.1 MHz in its harness,
   against 133 MHz (`runs/ooc-units.md`).
4. **LUT estimates exceeded:** the lookup and engine take 17,112 logic cells
   against an estimate of 8,000 LUT4, the parsers with their report rows,
   request halves and stream stages 10,789 against 12,800 for the parsers
   alone. The device total, 43,605 LUT4, is within the 50,400 estimate.
5. **The hold check rests on assumed figures.** nextpnr-ecp5 has no hold
   analysis and gives every primary clock net 0 ns, so `scripts/hold_check.py`
   takes 0.8 of the SDF's minimum delays and an assumed clock skew of
   100 ps. On seed 1 of 912be53 the worst hold slack is 37 ps, which
   tolerates 137 ps of skew (`runs/timing-checks.md`).
6. **Receive sampling point not compensated.** DELAYG is set to 0 taps, the
   PHY's RGMII-ID delay alone places the sample (assumed), and nextpnr does
   not time the RGMII input path. The RXC insertion delay is not measured.
7. **EBR output registers unused outside the lookup and the port FIFOs.**
   Yosys maps DP16KD without its output register, so 5.05 ns of EBR
   clock-to-output opens paths of the return path and the queues.
8. **The netlist checks run outside CI.** The four-state run and the
   smoke test need their own synthesis and took 1,068 s together on commit
   2d58fd3 (`make netlist`). Their PLL, DDR and block RAM models are stand-ins,
   checked only by these runs.
9. **Timing-dependent outcomes are not predicted by the model:** the scrub,
   QUEUE_FULL, log entries lost while the log is busy, NOT_READY counts
   after a soft reset. The testbench checks these by hand-written rules
   (`tb/README.rst`).
10. **Lines the testbench does not reach** (8.0% of the RTL's lines on
    commit 30900e0; they were read one by one on commit 704f0df, at 7.8%):
    engine branches for parity errors that an earlier read of the same
    command always clears, default arms, a register-read time-out, the
    network port's padding states, an unknown QSPI command byte and a
    receive frame without an SFD, which the pin drivers never send. The
    unreached lines added since 704f0df have not been read one by one.
11. **Murphi models are cut down:** 2 x 2 buckets of 1 slot, a one-entry
    stash, 3 or 4 keys, one table; the chained endpoint-then-binding lookup,
    the QSPI crossing and soft reset are not modelled, rules 3 and 5 hold by
    construction, and starvation of the engine by lookups is excluded only
    by the lookup rate (`runs/model-check.md`).
12. **An outer VLAN tag**, named for a later release, needs the parser's
    fixed word positions reworked.
13. **QSPI figures are assumed:** the controller samples half a cycle late at
    50 MHz, and the pad, trace and setup figures of the interface budget
    must be confirmed on the board.
14. **router2 does not finish this design.** It stalled at 11,000 to 20,000
    overused wires on every netlist it was run on (`runs/full-size-02.md`,
    `runs/full-size-03.md`), so the flow routes with router1.
15. **The lookup unit test's directed lookups drop valid in the grant
    cycle.** Its task deasserts valid at the edge where it sees ready, which
    with the registered grant is the grant cycle itself; the lookup serves
    the request anyway, and the test measures the 21-cycle answer from the
    grant. The parsers hold valid through the grant cycle.
