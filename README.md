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
synthesizes the whole design, checks that its kept registers stay apart and
packs it for the device. Synthesis runs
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

Release 1.0 stands on commit 537a881, recorded in the run record *Release
Run 1.0 on 537a881*, which ran every release target on that commit from a
clean clone with an empty build folder and an empty HOME.

The commits after it hold the work of release 1.1, which is not yet
released: the outer VLAN tag in the parsers, the QSPI pins in the I/O
cells, the reset_n filter and the 10 ms PHY reset width, the receive input
delay set over QSPI, counters that reconcile, wider table churn, the
register stages for core_clk margin and the report-check gaps. Their
figures are given in the first table, each with the commit and run that
made it. The full-size run of the integrated RTL is run record
*Full-Size Run 1.1-A on fde3720*. Of the commits after it, bf3b13b drops
one update-engine state that no transition entered, which synthesis had
already reduced to a constant, and has not been routed, and the others
change the testbench, the report scripts and the documents. No release 1.1
run has been made.

| Item | State | Figure | Run |
|---|---|---|---|
| Outer VLAN tag (one 802.1Q tag, mixed with untagged frames) | met in simulation | model and RTL agree bit for bit on 18 scenarios, tagged ones over every Geneve option length, both families, TCI 0x0000, 0x0064 and 0xFFFF; refused TPIDs, double tags and every directed case of the interface | `make model-test`, tb `tagged_traffic`, `tagged_cases`, fde3720 |
| Tagged line rate, no loss | met | 0.906 Mpps per uplink over four and three host ports, and a random mix of tagged and untagged frames | tb long `line_rate_tagged_*`, `line_rate_mixed_tags_*`, a76bbbf |
| First-byte latency, tagged Geneve over IPv6 with 252 option bytes | met | 1,204.7 ns against 1,500 (a76bbbf, before the margin stages); 1,221.1 ns VXLAN/IPv4 and 1,218.5 ns Geneve/IPv6 untagged with the 22-cycle verdict (2632546) | tb `latency`, `latency_tagged` |
| Parser alone, a third above core_clk | met | 148.46 to 156.15 MHz on five seeds against 133; 95.2 cycles per smallest untagged frame and 99.2 tagged, against 107 and 110 | `make ooc` on a76bbbf, parser smoke test |
| QSPI pins in the I/O cells | met in a harness | every qspi_io input, output and enable register in a SIOLOGIC cell; writes +5.72 ns setup and +8.21 ns hold at 50 MHz and 45/55 duty; reads need a half-cycle-late sample (−0.04 ns on the next rising edge) | `tests/unit/regbus/pack.sh` on 4520c86; full-device figures in *Full-Size Run 1.1-A on fde3720* |
| QSPI tests of the release 1.1 review | met | back-to-back after reads of one and several words, cs_n with the last falling edge, a transaction cut by reset, the first read after a global reset and after a lock loss, drive conflicts flagged | tb `qspi_*`, fde3720 |
| reset_n filter and PHY reset width | met | three osc_clk cycles ignored, four reset every domain; PHY resets low 250,026 osc_clk periods after every release (10 ms with osc_clk 100 ppm fast), ports held down | tb `reset_pin_*`, `reset_pll_lock*`, long `phy_reset_full_width` on 3e8829f with 250,000 cycles |
| Receive input delay over QSPI | met in simulation | RX_DELAY0-7 step the port's DELAYF cells while it is flushed; 40 DELAYF placed in their pins' I/O logic | tb `rx_delay_flushed`, `rx_delay_not_flushed`; mac unit harness |
| Counters that reconcile | met | DISCARDED and DISCARDED_BYTES per host port; the reconciliation equations checked at the end of every testbench test | tb `discard_*`, `outer_fcs_*`, `queue_full_host_down`, `selftest_reconcile`, fde3720 |
| Table churn widened | not met | endpoint churn, 46 parity errors injected, two seeds; seed 1 passes, seed 2 fails on one injected error (known issue 17) | tb long `table_churn`, `table_churn_seed2` on 1d314a3 |
| Lookup and host queues alone at 133 MHz | met | lookup 133.07, 133.14 and 134.55 MHz in its harness on seeds 1 to 3 (9797f4c); host queues 141.52, 137.16 and 141.16 MHz | run record *Units Alone for Release 1.1* |
| CI (`make test`), empty HOME | met | 12 of 12 stages in 1,018 s beside a four-seed `make full`: 77,886 unit checks, 389 model checks, 72 testbench tests, 3 planted faults caught, 80 timing-check self-tests, kept copies apart | `.ci/run` from a fresh clone of c2e863c |
| RTL at full size | met | 50,233 LUT, 43,207 FF, 186 of 208 EBR after synthesis | *Full-Size Run 1.1-A on fde3720* |
| Timing on the full device | met on fde3720 | committed seed 3: core_clk 101.11, tx_clk 143.33, receive clocks 188.11 to 219.54, qspi_sck 114.60 (55.6 constrained), osc_clk 266.88 MHz; seeds 2 and 4 meet every clock (core_clk 100.94 and 105.49 MHz); seed 1 misses core_clk at 98.07 MHz; crossing report (1,850 paths), hold check (+161 ps) and I/O figures pass on seed 3 with the report rules of 7795047; bitstream packs | *Full-Size Run 1.1-A on fde3720* |

The figures of release 1.0 on 537a881 are given in the following table.

| Item | State | Figure | Run |
|---|---|---|---|
| Specification, interface, pin plan, review table | written | 29 findings in the review table, each naming its test or run; timing budgets for RGMII, QSPI, osc_clk, reset_n, the PHY resets, irq_n and the receive clock tolerance, assumed figures marked | |
| Pin plan frozen | met | 113 of 259 pins, checked against the package database | `make pins`, every CI run |
| Murphi models of the update protocol | met | 4.1 M and 465 k states, no error, 7 planted bugs caught, 3 min 55 s | `make model` on commit c6e8206, run record *Model Check of the Table Update Protocol* |
| Reference model and generator | met | 277 unit checks, 15 scenarios agree with the generator | `make model-test`, release run, 537a881 |
| CI (`make test`), empty HOME | met | 11 of 11 stages, 619 s; 12 of 12 with the kept-copies stage, 534 s (54,511 unit checks, 46 testbench tests, 36 timing-check self-tests) | release run, 537a881; `.ci/run` from a fresh clone of 1e77163 |
| RTL at full size | met | 48,610 LUT (LUT4 and two per CCU2C), 40,047 FF, 186 of 208 EBR after synthesis | release run, 537a881 |
| Top-level testbench, CI set | met | 45 of 45 tests pass, the seven reset tests and two fault tests included; 46 of 46 with `host_link_down_sending` | release run, 537a881; `make test` on 11b3b57 |
| Line coverage of the testbench | met | 93.00% (3,200 of 3,431 points); every unreached line read and listed by cause; 3,203 points with the tests added since | release run, 537a881; causes read on 803886a, same RTL; coverage run on 2d32a8d; run record *Line Coverage of the Top-Level Testbench* |
| First-byte latency, host port idle | met | 1,205.1 ns VXLAN/IPv4, 1,210.5 ns Geneve/IPv6 with 252 option bytes, against 1,500 (RTL simulation at the pins) | tb `latency`, release run, 537a881 |
| Line rate, four uplinks, minimum frames | met | 0.9328 Mpps per uplink; 0.9328 Mpps out of each of 4 host ports, 1.244 Mpps out of each of 3, no loss | tb long `line_rate_four`, `line_rate_three`, release run, 537a881 |
| Long scenarios, minimum and mixed sizes | met | 10,000 and 6,000 frames compared | tb long `long_line_rate_min3`, `long_line_rate_mix4`, release run, 537a881 |
| Full dense tables through the pins | met | 1,024 endpoints, 8,192 IPv4 and 1,024 IPv6 bindings | tb long `dense_tables`, `table_churn`, release run, 537a881 |
| Table churn under line-rate traffic | met | 100 ms of minimum frames on four uplinks with full dense tables; 25,000 inserts and 25,000 deletes a second; 269 moves of bindings in use, 1,394 lookups met a moving binding, no frame lost | tb long `table_churn`, release run, 537a881, run record *Table Churn under Line-Rate Traffic* |
| Insert rate under traffic | met | worst insert 65.8 µs (6,584 cycles), 15,200 a second against 10,000 | lookup smoke test, a47ebd2 |
| Each reset alone, first access after release | met | 7 tests: reset_n, PLL lock loss, soft reset, port clock lost, link down, flush, QSPI framing | tb CI set, release run, 537a881, `tb/README.rst` section 4 |
| Units alone at a third above their clock | not met | met: port (rx 226.2, tx 210.7, core 184.6 against 166 MHz, 506266a), parser 159.2 (6b316a1), counters 155.7 and return path 153.3 (34b0bf7), register bus 184.6 (56df31f); host queues 146.1, 131.2 and 141.2 on three seeds (4ab0062); lookup 116.1, 125.3 and 116.6 MHz in its harness (a47ebd2), against 133 | run records *Units Alone, Out of Context* and *Lookup Alone, in a Harness* |
| Full-size place and route | met | routes on all four seeds with router1, 4,081 to 7,587 s a seed beside other runs | `make full`, release run, 537a881 |
| Timing at 100 MHz core and 125 MHz port clocks | met | committed seed 3: core_clk 101.85, tx_clk 158.60, receive clocks 131.18 to 227.79, qspi_sck 124.22 MHz; seed 4: core_clk 100.88, tx_clk 165.37, receive clocks 159.74 to 224.72, qspi_sck 102.80 MHz; seeds 1 and 2 route and meet every clock but core_clk (96.24 and 97.20 MHz) | `make full`, release run, 537a881 |
| Bitstream from the committed seed | met | `ecppack` packs the committed seed's configuration (the bitstream is not committed) | `make full`, release run, 537a881 |
| Routed crossing report and hold check, committed seed | met | 1,551 crossing paths within their bounds, Gray pointer skew 0.79 ns; worst hold slack +161 ps on every clock (derate and skew assumed, known issue 5) | `make full` seed 3, release run, 537a881 |
| Four-state run and smoke test on the netlist | met | 44 and 13 checks, 845 s | `make netlist`, release run, 537a881 |
| Planted faults caught by CI | met | 3 of 3 | `make mutation`, release run, 537a881 |

## Known issues

Missed targets, failing checks, unbuilt parts and weaknesses, each with its
reason.

1. **core_clk margin of the release 1.1 RTL is not yet shown on the full
   device.** Release 1.0 met core_clk on seeds 3 and 4 with under 2% to
   spare, and seeds 1 and 2 missed it on long routes (the lookup's ready
   flag, a binding table's EBR output, a return path's input stage and a
   parser's slot count). Each of those paths now has a register stage.
   On fde3720 the committed seed 3 reaches 101.11 MHz, seed 2 100.94 and
   seed 4 105.49, and seed 1 misses at 98.07 MHz (run record *Full-Size Run
   1.1-A on fde3720*). The margin is still small: seeds 1 and 4 end on the
   tables' ready flag into a parser's admission logic, seed 2 on the
   engine's result word into its RAM, and seed 3 on a parser's slot count
   into a capture enable, each with over 7.5 ns of routing. bf3b13b, which
   drops an engine state that synthesis had already removed, has not been
   routed, and the kept-copies and crossing checks passed on that run only
   after the fixes of bf3b13b and 7795047, run by hand.
2. **Units alone have little margin.** The lookup reaches 133.07, 133.14
   and 134.55 MHz in its harness (9797f4c), against 133, so two seeds pass
   by under 0.1 MHz. The next limit is the table sweep flag that fans out
   to every stash clear (run record *Units Alone for Release 1.1*). The
   return path alone fell from 156.79 to 150.24 MHz with its new stage, on
   one seed.
3. **Placement regions do not work with this design.** With the regions of
   `flow/floorplan.py` the static placer's legalisation stalled, so the
   floorplan is off by default (run record *Floorplan Trials*).
4. **LUT estimates exceeded:** the lookup and engine take about 17,000
   logic cells against an estimate of 8,000 LUT4, and the ports 1,520 each.
   The device total, 50,233 LUT on fde3720, is within the 50,400 estimate.
5. **The hold check rests on assumed figures.** nextpnr-ecp5 has no hold
   analysis and gives every primary clock net 0 ns, so `scripts/hold_check.py`
   takes 0.8 of the SDF's minimum delays and an assumed clock skew of
   100 ps (run record *Timing Checks: Crossings, Hold and I/O Figures on
   912be53*). The ODDRX1F data inputs take the output register's hold time
   (0 ps), and paths from a LUT RAM's write to its read output have no SDF
   figure and are not checked.
6. **Receive sampling point not yet centred.** The input delay is now a
   DELAYF set through RX_DELAY0-7, 0 taps after reset, because nextpnr's
   clock-network insertion of RXC is a fixed figure and the real insertion
   is not in the budget (interface document, section 3.4). The DELAYF
   behaviour (LOADN reloads the set value, one tap per MOVE pulse,
   DIRECTION 0 adds delay, 40 ns around each MOVE edge) and the 25 ps tap
   step are assumed, because nextpnr models only the cell's connections.
7. **EBR output registers unused in the lookup engine's command and result
   RAMs**, which no worst path passed through; every other block RAM uses
   it.
8. **The netlist checks run outside CI** and are short (`make netlist`).
   They cover 5 µs of idle after reset and one frame, and their PLL, DDR
   and block RAM models are stand-ins. They were run on the QSPI branch
   (44 and 13 checks) but not on the integrated RTL.
9. **Timing-dependent outcomes are not predicted by the model:** the scrub,
    QUEUE_FULL, log entries lost while the log is busy, NOT_READY counts,
    counters of frames in flight across a soft reset and frames discarded
    from a host queue (`Model::discard_expected`). The testbench checks
    these by hand-written rules (`tb/README.rst`).
10. **Line coverage not measured on the release 1.1 RTL.** On 537a881 it
    was 93.00%, every unreached line listed by cause (run record *Line
    Coverage of the Top-Level Testbench*). `insert_upset` now reaches the
    gap of an INSERT undoing a move after a parity error (lookup_engine
    lines 684-687, 768-771 and 787-796 on 9c86373, by an annotated coverage
    run of that test alone). Two gaps stay open: a parser replay case that
    may be unreachable, and a parser check arm for a tunnel frame that ends
    in the word of its inner start.
11. **Murphi models are cut down:** 2 x 2 buckets of 1 slot, a one-entry
    stash, 3 or 4 keys, one table; the chained lookup, the QSPI crossing
    and soft reset are not modelled (run record *Model Check of the Table
    Update Protocol*). The update engine's sequencer was re-encoded one-hot
    with registered decisions after the models were run, and `make model`
    was not run again, because the protocol did not change.
12. **Worst insert slower.** With the binding RAM stage the worst insert in
    the lookup smoke test rose from 6,584 to 8,176 cycles (81.8 µs), about
    12,200 inserts a second against the 10,000 required. The cause was not
    traced.
13. **QSPI reads at 50 MHz and 45/55 duty are sampled half a cycle late.**
    The first nibble's enable leaves the io pin 5.04 ns after the sck pin
    in the harness, 0.04 ns over a next-rising-edge sample, and the clock
    insertion delay that nextpnr omits adds to it. The controller and
    board figures of the budget are assumed (interface document, section
    8.2). The full-device figures of seed 3 on fde3720 equal the harness's,
    because every register of the path sits in its pin's I/O cell.
14. **router2 does not finish this design,** so the flow routes with
    router1, and a seed that has not routed in four hours is stopped.
15. **Behaviours documented rather than changed:** RESULT0-8 read the last
    popped result when no result is held; the QSPI read-ahead takes the
    tenant-counter and timestamp snapshots of the address after a read; a
    port counter read that meets its update returns the value after it;
    DISCARDED_BYTES counts 1,514 for every bypassed frame, whatever its
    length, because the host queue never sees a bypassed frame's size;
    a tagged bypassed frame of 1,518 bytes without FCS counts as bypassed
    and leaves with a transmit error, because the bypass limit of 1,514
    bytes counts the tag (interface document, sections 4 and 7).
16. **Reset tests:** the tx_clk domain's reset is not observed directly in
    `reset_pin_four_cycles`; reset_n pulses between three and four osc_clk
    cycles are not tested, because their outcome is free; `reset_soft`
    does not check the counter reconciliation, because frames cross its
    soft reset; and the receive delay's hold-down is not shown apart from
    the port-up time, which is longer than the longest delay move in the
    CI builds.
17. **Table churn fails on its second seed.** `table_churn_seed2` logs four
    frames of one injected IPv6 parity error (bank 0, row 331, slot 0,
    tenant 695, at 80.1 ms) as `BINDING_MISS` where the model gives
    `PARITY` (1d314a3). Every command result matches the model, and a sweep
    over every word of a full bucket agreed with it. Whether a repair not
    accounted for by the test or an engine fault clears the slot was not
    settled (run record *Table Churn under Line-Rate Traffic*). The churn
    carries no tagged frames, and the scrub never runs in it.
18. **Device and board figures are assumed.** The PLL, PHY, controller and
    board figures of the interface document were not measured, and nothing
    was run on a board.
19. **Report checks rest on synthesis names.** `scripts/check_kept.py` now
    fails on a constant kept net that is not named with its reason and
    reads every module, but yosys flattens the design, so its non-top path
    is exercised only by self-tests, and its list matches by wildcard. The
    I/O report's QSPI rows have been run on a harness only, and the pad to
    input-register delay inside the I/O cell has no SDF figure.
20. **Release 1.1 not run.** No release run of `make test`, `make full`,
    `make -C tb long`, `make netlist` and the coverage run has been made on
    one commit of the release 1.1 work from a clean clone, and `make -C tb
    long` was run only in parts on the branches before they were merged.
