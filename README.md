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

Release 1.2 on commit 9608254 is the last release (run record *Release Run
1.2 on 9608254*). The main line carries the work of release 1.3, Neighbor
Discovery inspection and ARP probes. Its release run on 81c29e7 passed
every target except the full device, which did not route in four hours on
any seed (run record *Release Run 1.3 on 81c29e7*, known issue 1), so
release 1.3 is not made. Commit 8314023 adds kept copies of two select
flags, for the worst paths of run 1.3-J, and places without the port EBR
hook, and 23422d2 starts their simulation checks only after a reset, which
the register-bus corner test needs. The netlist is the same for both
commits, and its full-size run (1.3-K) had routed no seed when the work was
landed: the committed seed and seed 2 were still in the placer's strict
legalisation at 16:21 UTC (run record *Full-Size Run 1.3-K on 8314023*).
The commits after 23422d2 add only run records and documents.

An inner IPv6 frame that its first verdict delivers is walked to the end of
its extension-header chain, and an advertisement or redirect is delivered
only when its target is bound to the frame's tenant, MAC and endpoint,
checked by a second, binding-only lookup (interface document, section 4.9).
A frame from :: passes only as a solicitation whose target is bound, and an
ARP probe is keyed on its target. The figures of the main line are given in
the following table, on 81c29e7 from a fresh clone with an empty build
folder and an empty HOME.

| Item | State | Figure | Run |
|---|---|---|---|
| Late checks, target probe and ARP probes, model and RTL bit for bit | met in simulation | scenarios `nd_traffic` (778 frames) and `nd_cases` (104 frames), 880 expected reasons checked against the model, and the `nd_*` tests | `make test`, release run 1.3 on 81c29e7 |
| Line rate with the smallest advertisements, no valid frame lost | met | 0.8224 Mpps per uplink over four and three host ports, and mixed with the smallest untagged and tagged frames | tb long `line_rate_nd_*`, release run 1.3 on 81c29e7 |
| Line rate, minimum frames | met | 0.9328 Mpps untagged, 0.9058 tagged, 0.9195 mixed, no loss | tb long, release run 1.3 on 81c29e7 |
| Parser cycles per frame, four ports contending | met | 114.2 of 121.6 per smallest advertisement; 99.3 and 104.3 of 107 and 110 per minimum frame | parser smoke test |
| First-byte latency | met | untagged 1,220.5 and 1,226.3 ns, tagged 1,228.5 and 1,227.1 ns, advertisement with a target probe 1,220.7 ns, solicitation from :: 1,221.4 ns, against 1,500 | tb `latency`, `latency_tagged`, `nd_latency` |
| Table churn with advertisements whose targets move | met | 25,140 and 25,130 inserts a second, 362,597 and 361,179 frames with none lost, 184 and 195 target probes met a moving binding | tb long `table_churn`, `table_churn_seed2` |
| Worst insert with the two-probe load | met | 8,176 cycles | lookup smoke test |
| Parser alone at 133 MHz on three seeds | met | 152.95, 154.46, 150.69 MHz | `make ooc`, release run 1.3 on 81c29e7 |
| Lookup alone at 133 MHz on three seeds | met | 145.18, 143.06, 137.10 MHz | lookup harness, release run 1.3 on 81c29e7 |
| CI (`make test`), empty HOME | met | 12 of 12 stages: 138,813 unit checks, 572 model checks, 81 testbench tests, 3 planted faults, 91 timing-check self-tests | release run 1.3 on 81c29e7; `.ci/run` |
| Line coverage | met | 3,926 of 4,164 lines, 94.28%, unreached lines listed by cause | run record *Line Coverage on 81c29e7* |
| Netlist checks | met | 44 and 13 checks | `make netlist`, release run 1.3 on 81c29e7 |
| Murphi models | met | 4,149,528 and 465,349 states, 7 of 7 planted bugs caught | `make model`, release run 1.3 on 81c29e7 |
| RTL at full size | within the device | 52,461 LUT, 49,510 FF, 186 of 208 EBR; logic cells 68.5% of their sites in the placer's count | `make test` synthesis |
| Timing on the full device | **not met** | no seed of 81c29e7 routed in four hours with the port EBR hook (run 1.3-I); without it seeds 3 and 2 reached 67.11 and 96.49 MHz (run 1.3-J), the best routed figure since the late checks | known issue 1; run records 1.3-D to 1.3-K |

Release 1.2 adds to release 1.1 a registered engine busy flag, the lookup's
local registers, kept copies of the port state and late held and complete
counts in the return paths, and met the requirements' timing target on the
committed seed 3 (105.76 MHz) and seed 2 (109.03 MHz). Its figures are given
in its run record. Release 1.1 stands on 7045cd2 (run record *Release Run
1.1 on 7045cd2*) and release 1.0 on 537a881 (run record *Release Run 1.0 on
537a881*).

## Known issues

Missed targets, failing checks, unbuilt parts and weaknesses, each with its
reason.

1. **core_clk on the full device is not met with the late checks.**
   Release 1.2 (9608254) met on the committed seed 3 (105.76 MHz) and
   seed 2 (109.03). The parser's pick stage alone (94f5117) met on seed 3
   (106.46) and seed 1 (100.66) in run 1.3-C. With the late checks, seven
   full-size runs were made, each led by the reports of the one before,
   and none met. Run 1.3-D (efc2900) did not route, because the logic
   cells took 72.3% of their sites against the 70% that the static placer
   spreads to (review row R35). Runs 1.3-E and 1.3-F (68.5%) routed three
   seeds at 79.76 to 91.76 MHz. Runs 1.3-G to 1.3-I, which held the port
   FIFO EBR beside their banks, routed no seed, and run 1.3-J, the netlist
   of 81c29e7 without that hook, routed the committed seed at 67.11 MHz
   and seed 2 at 96.49 MHz (run records *Full-Size Run 1.3-D on efc2900*
   to *Full-Size Run 1.3-J on 81c29e7*). Every routed seed ended on one
   flag placed far from one of its loads, and the placed wirelength stayed
   14% to 40% above that of run 1.3-C. Against run 1.3-C the parsers hold
   5,318 more flip-flops (13,306 against 7,988), 3,440 of them in the four
   report registers, and 2,000 more logic cells. The best figure of this release is 96.49 MHz, on a
   seed that was not the committed one, and the limit is the placement of
   the grown parsers. Commit 8314023 carries the fixes for the two worst
   paths of run 1.3-J and places without the EBR hook; its run 1.3-K had
   routed no seed when it was landed. Seed 1 spent four hours in the static
   placer's strict legalisation in runs 1.3-I and 1.3-J, and seeds 3 and 2
   were still there at the last reading of run 1.3-K. The next change
   is to keep the report's copy of the capture in distributed RAM, written
   with the capture, which saves about 1,500 flip-flops net of a written
   mask and takes part of the row multiplexers into the RAM's read port.
2. **Units alone.** With the kept copies of 8314023, the host queues alone
   reach 133.07, 133.16 and 134.25 MHz on seeds 1 to 3 and the counter
   block 150.56, 153.40 and 157.21 MHz (`make ooc` on the RTL of a4cc7b8).
   The host queues meet 133 MHz with almost no margin, against 140.41 MHz
   or more on 7045cd2. Seed 1 ends on the take logic into the reset of the
   new `half_data` copy, seven LUTs from `prefetch_last` (7.51 ns); the other
   seeds' paths were not read. The return
   path alone reached 157.36, 165.76 and 168.58 MHz on the working tree of
   efc2900, whose return path is that of 81c29e7.
3. **Placement regions do not work with this design.** With the regions of
   `flow/floorplan.py` the static placer's legalisation stalled, so the
   floorplan is off by default (run record *Floorplan Trials*), and a trial
   on the netlist of 3853984 stalled the same way for 15 minutes. Holding
   the 32 port FIFO EBR beside their banks (`flow/port_ebr.py`) slowed the
   router on every seed of 81c29e7 (run record *Full-Size Run 1.3-I on
   81c29e7*), so since 8314023 no placement is fixed by default.
4. **LUT estimates exceeded:** the lookup and engine take about 16,700
   logic cells against an estimate of 8,000 LUT4, and the ports about 1,400
   each. The device total, 52,461 LUT on 81c29e7, exceeds the 50,400
   estimate by 4%, mostly through the late checks and the report register
   of each parser (about 3,600 logic cells and 3,275 FF for a parser of
   3853984 in the floorplan hook's count, against 3,111 and 2,019 in run
   1.3-C).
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
10. **Coverage gaps.** Line coverage is 94.28% on 81c29e7 (3,926 of 4,164
    lines), and its 238 unreached lines are listed by cause in the run
    record *Line Coverage on 81c29e7*: 99 by design, 111 not driven by the
    CI set, 13 simulation-only and 15 that the tool does not count after a
    `return`. The scrub flag's set by its registered tick is reached only
    in the scrub build; before 74f3fd0 the exact build reached its old form
    only at the first clock edge before reset. Reached by no CI test: a
    fragment offset word arriving after a pause in the word stream
    (`late_checks`, reached by its unit test), the back-pressure arms of
    `rgmii_port` and `return_path` and the register block's stats time-out.
    The causes of unchanged files were carried over after a mechanical
    comparison of their data with 4e449b9 (and, for that commit, with
    1754ac3), the comparison scripts are not in the repository, and
    unit-test coverage is not merged. The coverage run was not repeated on
    8314023.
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
    router1, and a seed that has not routed in four hours is stopped. On
    the netlist of run 1.3-D router2's overuse fell to 33,446 wires and
    then rose again.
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
25. **Invariants held by simulation checks only.** The parser's replay
    copy of the capture is never cleared, so a replayed byte that was not
    written since the last clear would come out stale, where the capture
    gives zero; the check `replay_same` compares the pushed bytes in every
    simulation. The registered request valid relies on a request being
    held unchanged until its grant, and the probe flag's copy on being
    updated like its original; both are checked in simulation, not proved.
