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
| `make -C tb long` | the long testbench runs: line rate, tagged line rate, full dense tables, the full PHY reset width, table churn under line-rate traffic on two seeds |
| `make -C tb COVERAGE=1 test coverage` | line coverage of the testbench, failing under 90% of lines |
| `make netlist` | a four-state run and a smoke test on a synthesized netlist (Icarus Verilog) |

Point `build/` at a folder under `/var/cache` to keep results between
sessions. A stage reruns when the content of its inputs changes.

## Status

The main line carries Neighbor Discovery inspection and ARP probes, the
work of release 1.3, which is not yet a release: its full-size closure and
its release run are still to be made. An inner IPv6 frame that its first
verdict delivers is walked to the end of its extension-header chain, and
an advertisement or redirect is delivered only when its target is bound to
the frame's tenant, MAC and endpoint, checked by a second, binding-only
lookup (interface document, section 4.9). A frame from :: passes only as a
solicitation whose target is bound, and an ARP probe is keyed on its
target. The figures of this work are given in the following table, on
1754ac3 (run record *Checks of the ND Inspection on 1754ac3*) unless the
row names another run. The commits after 1754ac3 change only documents,
run records and the pattern of one planted fault of the host queues.

| Item | State | Figure | Run |
|---|---|---|---|
| Late checks, target probe and ARP probes, model and RTL bit for bit | met in simulation | scenarios `nd_traffic` (778 frames: every tenant, every Geneve option length, both families, four tag choices) and `nd_cases` (104 frames, every row of the outcome table and its precedence); 880 expected reasons checked against the model | `make test` |
| Line rate with the smallest advertisements, no valid frame lost | met | 0.8224 Mpps per uplink over four and three host ports, and mixed with the smallest untagged and tagged frames | tb long `line_rate_nd_*` |
| Parser cycles per smallest advertisement, four ports contending | met | 113.2 of 121.6 cycles; minimum frames 98.2 and 103.2 of 107 and 110 | parser smoke test |
| First-byte latency with the late checks | met | tagged advertisement with a target probe 1,212.7 ns, tagged solicitation from :: behind two extension headers 1,211.0 ns; untagged 1,211.8 and 1,218.3 ns, tagged 1,212.5 and 1,211.9 ns, against 1,500 | tb `nd_latency`, `latency`, `latency_tagged` |
| Late outcomes before and after transmission starts | met | counted once as drops of the tenant, logged with words 10 to 14, reconciliation holding | tb `nd_late_before_start`, `nd_late_after_start` |
| Table commands raced against the two lookups | met in simulation | endpoint replaced, source binding deleted, target inserted and deleted, 3 of 5 trials between the lookups in each case, bit for bit against the model | tb `nd_probe_race` |
| Flush, lost clock and soft reset with a STATUS word pending | met in simulation | frame and the first frame after each checked against the model | tb `nd_pending_*` |
| Table churn with advertisements whose targets move | met | 47,270 and 58,071 advertisements, 174 and 184 target probes met a moving binding, no valid frame lost; 25,125 inserts a second | tb long `table_churn`, `table_churn_seed2` |
| Worst insert with the two-probe load | met | 8,176 cycles, unchanged | lookup smoke test |
| Parser alone at 133 MHz on three seeds, this RTL | met | 145.35, 153.75, 147.10 MHz | `make ooc` |
| Lookup alone at 133 MHz on three seeds, this RTL | met | 147.80, 143.82, 141.04 MHz | lookup harness |
| CI (`make test`), empty HOME | met | 12 of 12 stages, 81 testbench tests | `.ci/run` on efc2900 (530 s) and the run record |
| Line coverage | met | 3,889 of 4,125 lines, 94.28%; the 236 unreached lines listed by cause, none marking an untested behaviour of the late checks | run records *Checks of the ND Inspection on 1754ac3* and *Line Coverage on 1754ac3* |
| Netlist checks | met | 44 and 13 checks | `make netlist` |
| RTL at full size | within the device | 54,937 LUT, 49,429 FF, 186 of 208 EBR | `make test` synthesis |
| Timing on the full device | open | see known issue 1 | run records *Full-Size Run 1.3-C on 94f5117* and *Full-Size Run 1.3-D on efc2900* |

Release 1.2 stands on commit 9608254, recorded in the run record *Release
Run 1.2 on 9608254*, which ran every release target on that commit from a
clean clone with an empty build folder and an empty HOME. It adds to
release 1.1 a registered engine busy flag, the lookup's local registers,
kept copies of the port state and late held and complete counts in the
return paths. Release 1.1 stands on 7045cd2 (run record *Release Run 1.1 on
7045cd2*) and release 1.0 on 537a881 (run record *Release Run 1.0 on
537a881*).

The figures of release 1.2 are given in the following table, each with the
run that made it, on 9608254 unless the row names another commit. One
target of the release work is not met: on the full device the committed
seed and one other meet every clock, where the release work asks for two
others (known issue 1). The requirements ask for one other, which is met.

| Item | State | Figure | Run |
|---|---|---|---|
| Outer VLAN tag (one 802.1Q tag, mixed with untagged frames) | met in simulation | model and RTL agree bit for bit on the tagged scenarios over every Geneve option length, both families, TCI 0x0000, 0x0064 and 0xFFFF; refused TPIDs, double tags and every directed case of the interface | `make test`, release run |
| Tagged line rate, no loss | met | 0.906 Mpps per uplink over four and three host ports, and a random mix of tagged and untagged frames | tb long `line_rate_tagged_*`, `line_rate_mixed_tags_*`, release run |
| First-byte latency, tagged Geneve over IPv6 with 252 option bytes | met | 1,219.9 ns against 1,500; tagged VXLAN over IPv4 1,213.9 ns, untagged 1,220.5 ns (VXLAN over IPv4) and 1,218.3 ns (Geneve over IPv6) | tb `latency_tagged`, release run |
| Parser alone, a third above core_clk | met | 148.46 to 156.15 MHz on five seeds against 133; 95.2 cycles per smallest untagged frame and 99.2 tagged, against 107 and 110 | `make ooc` on a76bbbf, parser smoke test |
| QSPI pins in the I/O cells | met | every qspi_io input, output and enable register in a SIOLOGIC cell; writes +5.72 ns setup and +8.22 ns hold at 50 MHz and 45/55 duty; reads need a half-cycle-late sample (−0.04 ns on the next rising edge); cs_n recovery +0.62 ns | I/O report of the committed seed, release run |
| QSPI tests of the release 1.1 review | met | back-to-back after reads of one and several words, cs_n with the last falling edge, a transaction cut by reset, the first read after a global reset and after a lock loss, drive conflicts flagged | tb `qspi_*`, release run |
| reset_n filter and PHY reset width | met | three osc_clk cycles ignored, four reset every domain, the tx_clk resets observed; PHY resets low 250,026 osc_clk periods after every release (10 ms with osc_clk 100 ppm fast), ports held down | tb `reset_pin_*`, `reset_pll_lock*`, long `phy_reset_full_width`, release run |
| Receive input delay over QSPI | met in simulation | RX_DELAY0-7 step the port's DELAYF cells while it is flushed; 40 DELAYF placed in their pins' I/O logic | tb `rx_delay_flushed`, `rx_delay_not_flushed`; `make full` |
| Counters that reconcile | met | DISCARDED and DISCARDED_BYTES per host port; the reconciliation equations checked at the end of every testbench test | tb `discard_*`, `outer_fcs_*`, `queue_full_host_down`, `selftest_reconcile`, release run |
| Table churn widened | met | endpoint churn, 46 parity errors injected with every lookup of a bad slot dropped as `PARITY`, three frames in eight tagged, two seeds; 25,054 inserts and 24,984 deletes a second on seed 1, no valid frame lost on either seed | tb long `table_churn`, `table_churn_seed2`, release run; run record *Table Churn under Line-Rate Traffic* |
| Insert rate under traffic | met | worst insert 8,176 cycles in the lookup smoke test, 8,636 by the specification's count (86.4 µs, 11,579 a second) against 10,000 a second | lookup smoke test, 2282d82; run record *Insert Time of the Update Engine* |
| Lookup and host queues alone at 133 MHz on three seeds | met | lookup 146.11, 139.28 and 143.06 MHz in its harness on seeds 1 to 3 of 2282d82, whose lookup RTL and harness 9608254 has byte for byte (not routed again); host queues 140.41, 143.60 and 142.59 MHz on 7045cd2, unchanged since (not routed again); release 1.1 reached 137.84, 132.40 and 130.58 MHz | run records *Lookup Alone after Release 1.1* and *Units Alone for Release 1.1* |
| CI (`make test`), empty HOME | met | 12 of 12 stages in 1,011 s beside the other release targets: 77,891 unit checks, 389 model checks, 72 testbench tests, 3 planted faults caught, 91 timing-check self-tests, kept copies apart | release run; `.ci/run` |
| RTL at full size | met | 50,324 LUT, 43,301 FF, 186 of 208 EBR after synthesis | release run |
| Timing on the full device | met for the requirements, not for the release work | committed seed 3: core_clk 105.76, tx_clk 131.37, receive clocks 153.85 to 229.25, qspi_sck 109.48 (55.6 constrained), osc_clk 267.24 MHz; seed 2 meets every clock (core_clk 109.03 MHz); seeds 1 and 4 miss core_clk at 96.13 and 94.09 MHz; crossing report (1,850 paths), hold check (+161 ps) and I/O figures pass; bitstream packs | release run |
| Line coverage of the testbench | met | 3,504 of 3,733 RTL lines, 93.87% (printed 93.00%); the unreached lines were listed by cause on 7045cd2 (228 lines), and the 229 of 9608254 were not read again | release run; run record *Line Coverage of the Top-Level Testbench* |
| Four-state run and smoke test on the netlist | met | 44 and 13 checks | `make netlist`, release run |
| Murphi models of the update protocol | met | 4.1 M and 465 k states, no error, 7 planted bugs caught | `make model`, release run |

## Known issues

Missed targets, failing checks, unbuilt parts and weaknesses, each with its
reason.

1. **core_clk on the full device: the committed seed and two others are
   not shown for the main line.** Release 1.2 (9608254) met on the
   committed seed 3 (105.76 MHz) and seed 2 (109.03), and missed on seeds 1
   and 4 (96.13, 94.09 MHz), which met the requirements (committed seed and
   one other) but not the release work's two others, after four attempts
   (run records *Full-Size Run 1.2-A on 2282d82*, *Full-Size Run 1.2-B on
   4f7bb63*, *Release Run 1.2 on 9608254* and *Full-Size Run 1.3-B on
   63035ae*), limited by the parsers' spread (review row R33). The
   parser's pick stage (94f5117) took every parser path out of the worst
   paths: the committed seed reached 106.46 MHz and seed 1 100.66, while
   seeds 2 and 4 missed at 86.0 and 93.95 MHz on return paths crossing the
   die twice (run record *Full-Size Run 1.3-C on 94f5117*; review row
   R34), which efc2900 drives from registers. The full-size run of the
   late checks on efc2900 had not routed on any seed after 6,600 s, with
   the router's overuse still at 24,585 to 124,865 wires, where run 1.3-C
   routed within 2,200 s: the late checks add 4,000 LUT and 5,500 FF in
   the parsers and 9% more arcs (run record *Full-Size Run 1.3-D on
   efc2900*). So the main line has no routed result, and the closure of
   the ND function on the full device and its release run are open.
2. **The host queues alone were not routed again** since 7045cd2 (140.41
   MHz or more), because their RTL has not changed. The return path alone
   reaches 157.36, 165.76 and 168.58 MHz on seeds 1 to 3 of its working
   tree for efc2900, whose return path it is.
3. **Placement regions do not work with this design.** With the regions of
   `flow/floorplan.py` the static placer's legalisation stalled, so the
   floorplan is off by default (run record *Floorplan Trials*).
4. **LUT estimates exceeded:** the lookup and engine take about 16,600
   logic cells against an estimate of 8,000 LUT4, and the ports about 1,400
   each. The device total, 54,937 LUT on 1754ac3, exceeds the 50,400
   estimate by 9%, mostly through the late checks and the report register
   of each parser (3,682 logic cells and 2,828 FF for a parser alone,
   against 3,013 and 1,522 before them).
5. **The hold check rests on assumed figures.** nextpnr-ecp5 has no hold
   analysis and gives every primary clock net 0 ns, so `scripts/hold_check.py`
   takes 0.8 of the SDF's minimum delays and an assumed clock skew of
   100 ps (run record *Timing Checks: Crossings, Hold and I/O Figures on
   912be53*). The ODDRX1F data inputs take the output register's hold time
   (0 ps), and paths from a LUT RAM's write to its read output have no SDF
   figure and are not checked.
6. **Receive sampling point not yet centred.** The input delay is a DELAYF
   set through RX_DELAY0-7, 0 taps after reset, because nextpnr's
   clock-network insertion of RXC is a fixed figure and the real insertion
   is not in the budget (interface document, section 3.4). The DELAYF
   behaviour (LOADN reloads the set value, one tap per MOVE pulse,
   DIRECTION 0 adds delay, 40 ns around each MOVE edge) and the 25 ps tap
   step are assumed, because nextpnr models only the cell's connections.
   The netlist checks model the cell without delay.
7. **EBR output register unused in the lookup engine's result RAM**,
   which no worst path passed through; every other block RAM uses it, the
   engine's command RAM since 2282d82.
8. **The netlist checks run outside CI** and are short (`make netlist`).
   They cover 5 µs of idle after reset and one frame, with the PHY reset
   cut to 10 osc_clk periods and the port-up time to 100 cycles, and their
   PLL, DDR, delay and block RAM models are stand-ins.
9. **Timing-dependent outcomes are not predicted by the model:** the scrub,
    QUEUE_FULL, log entries lost while the log is busy, NOT_READY counts,
    counters of frames in flight across a soft reset and frames discarded
    from a host queue (`Model::discard_expected`). The testbench checks
    these by hand-written rules (`tb/README.rst`).
10. **Coverage gaps.** Line coverage is 94.28% on 1754ac3 (3,889 of 4,125
    lines), and its 236 unreached lines are listed by cause in the run
    record *Line Coverage on 1754ac3*: 97 by design, 101 not driven by the
    CI set (68 reached only in the exact build, 15 only on another port,
    18 events never created), 10 beyond the CI set's limits, 13
    simulation-only and 15 that the tool does not count after a `return`.
    Reached by no CI test: a fragment offset word arriving after a pause
    in the word stream (`late_checks`, reached by its unit test), the
    back-pressure arms of `rgmii_port` and `return_path` and the register
    block's stats time-out. Two parser arms were not settled as reachable
    or not, the causes of files unchanged since 7045cd2 were carried over,
    and unit-test coverage is not merged.
11. **Murphi models are cut down:** 2 x 2 buckets of 1 slot, a one-entry
    stash, 3 or 4 keys, one table; the chained lookup, the QSPI crossing
    and soft reset are not modelled (run record *Model Check of the Table
    Update Protocol*).
12. **Insert time depends on the arbiter's phase.** The worst insert is
    8,636 cycles by the specification's count (11,579 a second, 14% above
    the 10,000 required), and the lookup smoke test measures 8,176. Of the
    1,592 cycles added since release 1.0, 244 come from the binding RAM
    stage and 1,347 from arbiter waits, because each key read now asks one
    cycle after the engine's round-robin turn. Two changes were measured
    in the unit test and its harness but not applied: leaving `S_CLEAN`
    out when no parity error is flagged, and giving the engine the first
    grant (run record *Insert Time of the Update Engine*). Restarts after
    parity clears have no bound.
13. **QSPI reads at 50 MHz and 45/55 duty are sampled half a cycle late.**
    The first nibble's enable leaves the io pin 5.04 ns after the sck pin
    on the committed seed, 0.04 ns over a next-rising-edge sample, and the
    clock insertion delay that nextpnr omits adds to it. The controller and
    board figures of the budget are assumed (interface document, section
    8.2).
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
16. **Reset tests:** reset_n pulses between three and four osc_clk cycles
    are not tested, because their outcome is free; `reset_soft` reconciles
    the counters only over the traffic after its soft reset has drained;
    and the receive delay's hold-down is not shown apart from the port-up
    time, which is longer than the longest delay move in the CI builds.
17. **The churn run avoids the race of a clear and a frame.** A churn
    command that would clear a bad slot while frames sent to it are in
    flight is left out, judged on the test's shadow table, and the 30 µs
    drain covers a measured 15.4 µs from queueing to lookup. The check that
    names a command clearing a bad slot also flags a clear after the
    frames were looked up. The frames of one error come from one uplink,
    the scrub never runs in the churn run, and the tags are drawn per
    queued frame, so a change in frame timing moves tags between ports
    (run record *Table Churn under Line-Rate Traffic*).
18. **Device and board figures are assumed.** The PLL, PHY, controller and
    board figures of the interface document were not measured, and nothing
    was run on a board.
19. **Report checks rest on synthesis names and loose rows.**
    `scripts/check_kept.py` matches its list of constant kept nets by
    wildcard, and its non-top path is exercised only by self-tests, because
    yosys flattens the design. In the crossing report the `reset_sync.sv`
    launch of the global reset row accepts any pair of domains, and the
    port-down row any launching file, with no self-test for either. Several
    self-tests expect the report's exact column spacing. The pad to
    input-register delay inside the I/O cell has no SDF figure.
    `check_kept.py` finds a bit shared by two kept nets, but not a
    register without keep that synthesis folds into a kept register with
    the same inputs, nor equal bits of one kept register written by one
    process, which become one flip-flop. Both are in the release RTL: the
    engine's copies of the job table, ready and sweep flags, brought in by
    2282d82, are merged (run record *Lookup Alone after Release 1.1*), and
    the first kind folds the parity report's row and bank register into the
    binding table's kept placement copy. The new port-state copy of the
    register block takes its reset so that it stays apart, and the
    synthesis of 9608254 shows it as eight flip-flops of its own. A
    stricter check (a `copy_of` attribute naming the copied net, and a
    repeated bit) and an RTL keeping every copy apart were tried on a
    branch, and the lookup alone then fell to 131.63 MHz on seed 3, so
    neither was committed.
20. **ND behaviours documented rather than changed.** Every frame from ::
    other than a Neighbor Solicitation is dropped as `BINDING_MISS`,
    Router Solicitations from :: included, which RFC 4861 allows. A
    redirect is delivered only when its target is bound to the sender, so
    an on-link redirect whose target is another workload is dropped as
    `ND_TARGET`. A solicitation from :: with the target :: is probed on
    that key. The hop limit, the ICMPv6 code and checksum are not checked.
    A target probe is made whenever the target lies inside the frame, also
    for a frame that another late check or step 8 drops, so its parity
    errors are counted (interface document, section 4.9).
21. **Late checks at their limits and a simulator workaround.** The
    late-check unit is done exactly 4 cycles after the last word, the
    limit its parser relies on, with no cycle to spare. Verilator 5.046 at
    `-O2` corrupted part-select writes of a 128-bit register in the unit's
    first form, so the target is held in five registers of its own. The
    unit's outcome does not depend on the lanes after the last byte in
    two-state simulation, but an X on those lanes in a four-state run
    could hide a failure.
22. **Limits of the ND tests.** The model, the scenario expectations and
    the late-check smoke test's reference were each written from the
    interface's text, so a misreading shared by all of them would not
    show. In `nd_pending_clock` the port goes down only after 320 ns
    without a clock, later than the 260 ns window of the pending STATUS
    word, so only the clock stop falls inside it. The pending tests ran on
    one seed, and only single-write commands were raced against the two
    lookups. A frame that ends before its IPv6 length while its late
    checks run, and a parity error met by a target probe, are reached on
    some ports only.
23. **The return path's write enable is combinational** into its buffer
    EBR and its local counts. It was not among the worst paths of run
    1.3-C, but the placer could pull it beside the EBR as it did the read
    enable.
24. **The parser's `make depth` fails its own limits** (375 flip-flops
    behind more than 4 LUT levels, 256 before the late checks; it failed
    already before the pick stage). It does not run in CI.
