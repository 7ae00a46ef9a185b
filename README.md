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
| `doc/interface.rst` | pins, frame handling, tables, commands, counters, drop log, register map, QSPI timing budget |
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
| `tests/` | unit smoke tests, model tests, pin-plan check, planted faults, netlist checks, scenarios |
| `flow/` | synthesis, packing, place-and-route and lint settings |
| `scripts/` | generators and report tools |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make test

It checks that the generated files match their generators, that every
document parses and that the pin plan matches its table, the top level and
the package database, lints the RTL, runs the reference model's unit tests
and scenarios, the units' smoke tests, the top-level testbench's CI set and
the planted faults, and synthesizes the whole design and packs it for the
device. Synthesis runs
beside the simulations. It needs yosys (with `read_slang`), nextpnr-ecp5,
ecppack, Verilator 5, Icarus Verilog, g++ and Python 3.

Outside CI:

| Command | Runs |
|---|---|
| `make full` | full-size place and route on four seeds, timing report, bitstream |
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
| Specification, interface, pin plan, review table | written | 23 findings in the review table, each with its test or run | |
| Pin plan frozen | met | 113 of 259 pins, checked against the package database | `make pins`, every CI run |
| Murphi models of the update protocol | met | 4.1 M and 465 k states, no error, 7 planted bugs caught, 3 min 55 s | `make model` on commit c6e8206, `runs/model-check.md` |
| Reference model and generator | met | 277 unit checks, 15 scenarios agree with the generator | `make model-test`, every CI run |
| RTL at full size | written | 42,423 LUT4, 30,881 FF, 170 of 208 EBR after synthesis | commit f43573a, full-size attempt 2 |
| Top-level testbench, CI set | met | 35 of 35 tests pass | `make -C tb test`, commit 704f0df |
| Line coverage of the testbench | met | 92.2% (2,710 of 2,940 lines) | `make -C tb COVERAGE=1 test coverage`, commit 704f0df |
| First-byte latency, host port idle | met | 1,045.1 ns VXLAN/IPv4, 1,050.5 ns Geneve/IPv6 with 252 option bytes, against 1,500 | tb `latency`, commit f43573a |
| Line rate, four uplinks, minimum frames | met | 0.9328 Mpps per uplink; 0.9328 Mpps out of each of 4 host ports, 1.244 Mpps out of each of 3, no loss | tb long `line_rate_four`, `line_rate_three`, commit 704f0df |
| Long scenarios, minimum and mixed sizes | met | 10,000 and 6,000 frames compared | tb long `long_line_rate_min3`, `long_line_rate_mix4`, commit 704f0df |
| Full dense tables through the pins | met | 8,192 IPv4 bindings, none in the stash, 256 frames sampled | tb long `dense_tables`, commit 704f0df |
| Insert rate under traffic | met | worst insert 64 µs, 15,600 a second against 10,000 | lookup smoke test, commit f43573a |
| Units alone at a third above their clock | not met | port, return path, counters, register bus met; parser 128.4, queues 118.7, lookup 68.9 (in a harness) against 133 MHz | `runs/ooc-units.md`, `runs/lookup-harness.md` |
| Full-size place and route at 100 and 125 MHz | not met | see known issues 1 and 2 | `runs/full-size-01.md`, `runs/full-size-02.md` |
| Four-state run and smoke test on the netlist | met | 44 and 13 checks | `make netlist` on commit 16ec830, `runs/netlist-checks.md` |
| Planted faults caught by CI | met | 3 of 3 | `make mutation`, every CI run |

## Known issues

Missed targets, failing tests and unbuilt parts, each with its reason.

1. **The full-size design does not route.** Both attempts placed, and
   router2 stalled: at about 33,000 overused wires in attempt 1
   (`runs/full-size-01.md`) and at 13,000 to 20,000 in attempt 2, after the
   lookup was rebuilt for routability (`runs/full-size-02.md`). The lookup's
   own congestion along the EBR rows is resolved (it routes alone, in a
   harness, `runs/lookup-harness.md`); what is left is not yet located,
   because nextpnr gives path and congestion reports only after routing or
   with a heatmap that the full design has not been run with.
2. **Timing at 100 MHz core and 125 MHz port clocks is not met.** With no
   routed run, the best figures are placement estimates: core_clk 59.9 MHz
   (attempt 2, seed 1), tx_clk 75.5 MHz (attempt 1), host_rxc[0] 113.2 MHz
   (attempt 1). The port clocks, which meet 166 MHz in the port alone, are
   probably limited by the distance between the pins' DDR cells and the
   FIFO EBR that the placer finds free. Three lookup structures have been
   tried for closure: the first placed at 38.8 MHz alone, the second at
   72.8 MHz, the third routes alone at 68.9 MHz, all against 133 MHz. No
   hold figure, routed crossing delay or bitstream exists, and the
   four-seed release check has not passed.
3. **Units alone miss a third above their clock:** decap_parser 128.4 MHz,
   host_queues 118.7 MHz (descriptor read through a 16:1 multiplexer),
   lookup_top 68.9 MHz routed in a harness, against 133 MHz
   (`runs/ooc-units.md`, `runs/lookup-harness.md`).
4. **LUT estimates exceeded:** the lookup and engine take about 15,900 LUT4
   against 8,000, the counters and log about 3,500 against 2,000 (the log
   copy gathers four 712-bit reports). The device total, 42,423 LUT4, is
   within the 50,400 estimate.
5. **nextpnr-ecp5 has no hold analysis**, so the release's hold check has no
   tool. The relation that nextpnr draws between the two PLL outputs is to
   be ignored for the Gray-pointer crossings and replaced by a routed-delay
   report of each crossing, which is not written yet.
6. **Receive sampling point not compensated.** DELAYG is set to 0 taps, the
   PHY's RGMII-ID delay alone places the sample (assumed), and nextpnr does
   not time the RGMII input path. The RXC insertion delay is not measured.
7. **EBR output registers unused outside the lookup.** Yosys maps DP16KD
   without its output register, so 5.05 ns of EBR clock-to-output opens the
   worst paths of the ports, the return path and the queues.
8. **The netlist checks run outside CI.** The four-state run and the smoke
   test need their own synthesis and take about 11 and 15 minutes
   (`make netlist`). Their PLL, DDR and block RAM models are stand-ins,
   checked only by these runs; the block RAM model's output register was
   added for the lookup's DP16KD and is checked only by these runs too.
9. **Timing-dependent outcomes are not predicted by the model:** the scrub,
   QUEUE_FULL, log entries lost while the log is busy, NOT_READY counts
   after a soft reset. The testbench checks these by hand-written rules
   (`tb/README.rst`).
10. **Lines the testbench cannot reach** (7.8% of the RTL's lines): engine
    branches for parity errors that an earlier read of the same command
    always clears, default arms, a register-read time-out, the network
    port's padding states, an unknown QSPI command byte and a receive frame
    without an SFD, which the pin drivers never send.
11. **Murphi models are cut down:** 2 x 2 buckets of 1 slot, a one-entry
    stash, 3 or 4 keys, one table; the chained endpoint-then-binding lookup,
    the QSPI crossing and soft reset are not modelled, rules 3 and 5 hold by
    construction, and starvation of the engine by lookups is excluded only
    by the lookup rate (`runs/model-check.md`).
12. **Return path after a soft reset in mid-frame** forwards the tail of the
    cut frame with its original status, so the network port sends a
    truncated frame whose FCS fails at the receiver.
13. **Port event counters can miss events** if a faulty PHY toggles RX_DV
    every few cycles, because each event kind crosses by one toggle.
14. **An outer VLAN tag**, named for a later release, needs the parser's
    fixed word positions reworked.
15. **QSPI figures are assumed:** the controller samples half a cycle late at
    50 MHz, and the pad, trace and setup figures of the interface budget
    must be confirmed on the board.
