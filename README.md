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

It checks that the generated files match their generators and that the pin
plan matches its table, the top level and the package database, lints the
RTL, runs the reference model's unit tests and scenarios, the units' smoke
tests, the top-level testbench's CI set and the planted faults, and
synthesizes the whole design and packs it for the device. Synthesis runs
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
| Specification, interface, pin plan, review table | written | 22 findings in the review table | |
| Pin plan frozen | met | 113 of 259 pins, checked against the package database | `make pins`, every CI run |
| Murphi models of the update protocol | met | 4.1 M and 465 k states, no error, 7 planted bugs caught | `make model`, `runs/model-check.md` |
| Reference model and generator | met | 277 unit checks, 15 scenarios agree with the generator | `make model-test` |
| RTL at full size | written | 44,507 LUT4, 32,111 FF, 170 EBR (synthesis) | full-size attempt 1, `runs/full-size-01.md` |
| Top-level testbench, CI set | PENDING | | |
| First-byte latency, host port idle | met | 979 ns (Geneve/IPv6, 252 option bytes), 981 ns (VXLAN/IPv4), against 1,500 | tb `latency`, commit b3450b1 |
| Line rate, four uplinks, minimum frames | met | 0.9328 Mpps per uplink, no loss over 4 and over 3 host ports | tb long `line_rate_four`, `line_rate_three` (testbench engineer's run on the RTL before commit b3450b1) |
| Full dense tables through the pins | met | 8,192 IPv4 bindings, 256 frames sampled | tb long `dense_tables`, same run |
| Insert rate under traffic | met | worst insert 51.6 µs, 19,000 a second against 10,000 | lookup smoke test, commit cdcfb8f |
| Units alone at a third above their clock | partly | port, return path, counters, register bus met; parser 128.4, queues 118.7, lookup 72.8 (placed) against 133 MHz | `runs/ooc-units.md` |
| Full-size place and route, 100 and 125 MHz | not met | see known issues | `runs/full-size-01.md` |
| Four-state run and smoke test on the netlist | met | 44 and 13 checks | `make netlist`, `runs/netlist-checks.md` |
| Line coverage of the testbench, 90% | not met | 81% (2,309 of 2,817 lines) | `make -C tb COVERAGE=1 test coverage`, testbench engineer's run before commit b3450b1 |
| Planted faults caught by CI | met | 3 of 3 | `make mutation` |

## Known issues

Missed targets, failing tests and unbuilt parts, each with its reason.

1. **The full-size design does not route.** It places (44,507 LUT4, 32,111
   FF, 170 of 208 EBR), but router2 stalls at about 33,000 overused wires and
   router1 leaves most arcs unrouted (`runs/full-size-01.md`). The wiring
   concentrates around the EBR rows, where the lookup holds 106 EBR with
   per-slot address, write-data and key copies and one extraction
   multiplexer per table. Two restructures of the lookup have not made it
   routable: the first placed at an estimated 38.8 MHz alone, the second at
   72.8 MHz, and neither routed out of context.
2. **Timing at 100 MHz core and 125 MHz port clocks is not met.** With no
   routed run, the best figures are the placement estimates of attempt 1:
   core_clk 52.0 MHz, tx_clk 75.5 MHz, host_rxc[0] 113.2 MHz. The tx_clk
   figure came from the shared transmit reset, now synchronized per port,
   which no run has measured yet. No hold figure, routed crossing delay or
   bitstream exists, and the four-seed release check has not run.
3. **Units alone miss a third above their clock:** decap_parser 128.4 MHz,
   host_queues 118.7 MHz (descriptor read through a 16:1 multiplexer),
   lookup_top 72.8 MHz placed and not routed, against 133 MHz
   (`runs/ooc-units.md`).
4. **Line coverage of the testbench is 81%**, against 90%, mostly in the
   update engine (77 lines never reached).
5. **LUT estimates exceeded:** the lookup and engine take about 17,200 logic
   cells against 8,000, the counters and log 3,838 against 2,000 (the log
   copy gathers four 712-bit reports). The device total, 48,075 cells, is
   within the 50,400 estimate.
6. **nextpnr-ecp5 has no hold analysis**, so the release's hold check has no
   tool. The relation that nextpnr draws between the two PLL outputs is to
   be ignored for the Gray-pointer crossings and replaced by a routed-delay
   report of each crossing, which is not written yet.
7. **Receive sampling point not compensated.** DELAYG is set to 0 taps, the
   PHY's RGMII-ID delay alone places the sample (assumed), and nextpnr does
   not time the RGMII input path. The RXC insertion delay is not measured.
8. **EBR output registers unused.** Yosys maps DP16KD without its output
   register, so 5.05 ns of EBR clock-to-output opens the worst paths of the
   port, the return path and the queues.
9. **The netlist checks run outside CI.** The four-state run and the smoke
   test need their own synthesis with `PORT_UP_CYCLES` = 100 and take about
   11 and 15 minutes (`make netlist`). Their PLL, DDR and block RAM models
   are stand-ins checked only by these runs.
10. **Timing-dependent outcomes are not predicted by the model:** the scrub,
    QUEUE_FULL, log entries lost while the log is busy, NOT_READY counts
    after a soft reset. The testbench checks these by hand-written rules
    (`tb/README.rst`).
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
