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
and scenarios, loads dense address plans into the model's tables
(`scripts/hash_spread.py`), runs the units' smoke tests, the top-level testbench's CI set,
the planted faults and the self-tests of the timing checks and of the
coverage script, decodes the test frames with scapy and compares them with
the model's parse, and synthesizes the whole design, checks that its kept
registers stay apart and packs it for the device. Synthesis runs beside
the simulations. It needs yosys (with `read_slang`), nextpnr-ecp5,
ecppack, Verilator 5, Icarus Verilog, g++ and Python 3 with scapy (Debian's
`python3-scapy`, which `.ci/run` installs). `.ci/run` builds in a fresh
folder under `/tmp`, which it removes when it ends, and stops at once if
`/tmp` has less than 6 GB free (`CI_MIN_FREE_GB` sets the figure);
one run of the test command leaves about 1.7 GB there.

Outside CI:

| Command | Runs |
|---|---|
| `make full` | full-size place and route on four seeds with the port FIFO EBR hook (`FLOORPLAN=` places without it), hold check and I/O figures on every seed, crossing report on the committed seed (seed 3), timing report counting a seed as meeting only with setup, hold and the QSPI budget met, bitstream from the committed seed |
| `make hash-tenants` | dense plans of one key set repeated in consecutive tenants (fails, known issue 30) |
| `make ooc` | each unit alone, out of context, a third above its clock |
| `make model` | the Murphi models (needs Debian's `rumur`) |
| `make -C tb long` | the long testbench runs: line rate, tagged line rate, full dense tables, the full PHY reset width, table churn under line-rate traffic on two seeds |
| `make -C tb COVERAGE=1 test coverage` | line coverage of the testbench, failing under 90% of lines |
| `make netlist` | a four-state run and a smoke test on a synthesized netlist (Icarus Verilog) |

Point `build/` at a folder under `/var/cache` to keep results between
sessions. A stage reruns when the content of its inputs changes.

## Status

Release 1.4 on commit a90aa79 is the last release (run record *Release Run
1.4 on a90aa79*). It adds no function to release 1.3. It removes
weaknesses that release 1.3 left: the scrub flag's clear, the return
path's write and the queue writer's row loads are registered, the copies
that synthesis merged are removed or kept and checked, the test frames are
decoded by scapy against the model, and new tests race a cuckoo move
against an advertisement's two lookups and take a port down while a STATUS
word is pending (run record *Release 1.4 Hardening on 3fb4723*). It closes
again on the full device: in run 1.4-C the committed seed 3 reached
106.07 MHz core_clk, and seeds 1 and 2 102.84 and 108.58 MHz, with every
port and QSPI clock met (run record *Full-Size Run 1.4-C on a90aa79*).
The full device met after two runs fixed the worst paths of the ones
before: the counter scan's advance and the parser's target flags read
across the die (review rows H9 to H11), and single port flip-flops left
far from their ports, which the port FIFO EBR hook, now on by default,
holds near them (runs 1.4-A and 1.4-B). Seed 4 met every clock as well,
at 102.85 MHz core_clk, after 13,634 s of the flow's four-hour limit
(known issue 1).

The figures of release 1.4 are given in the following table, on a90aa79
from fresh clones with empty build folders and an empty HOME.

| Item | State | Figure | Run |
|---|---|---|---|
| Timing on the full device | met | committed seed 3: core_clk 106.07 MHz, tx_clk 142.51, receive clocks 181.98 or more, qspi_sck 107.78; seed 1: core_clk 102.84, tx_clk 145.65; seed 2: core_clk 108.58, tx_clk 146.11; seed 4: core_clk 102.85, tx_clk 146.63 | `make full`, run 1.4-C |
| Crossings, hold, I/O figures, kept copies, bitstream | met | 1,850 crossing paths within their bounds, hold slack 161 ps, QSPI budget closes, 1,005 kept nets with no bit shared and the listed copies apart, bitstream packed from seed 3 | `make full`, run 1.4-C |
| Units alone at 133 MHz on three seeds | met | parser 150.33, 157.16, 153.94; lookup 145.94, 142.57, 145.10; host queues 136.26, 142.71, 138.73; return path 192.75, 194.86, 194.48; counter block 143.66, 152.70, 160.59 MHz | `make ooc`, release run 1.4 |
| CI (`make test`), empty HOME | met | 14 of 14 stages: 139,223 unit checks, 572 model checks, 89 testbench tests, 1,943 decoded frames, 3 planted faults, 96 timing-check and 17 coverage-script self-tests | release run 1.4; `.ci/run` |
| Test frames decoded by scapy, agreeing with the model | met | 1,943 frames, 23,358 fields, no disagreement | `make test`, release run 1.4 |
| Late checks, target probe and ARP probes, model and RTL bit for bit | met in simulation | scenarios `nd_traffic` and `nd_cases` and the `nd_*` tests, among them six pending-STATUS tests on two seeds and two move races | `make test`, release run 1.4 |
| Line rate, minimum frames and smallest advertisements | met | 0.9328 Mpps untagged, 0.9057 tagged, 0.9195 mixed; 0.8224 Mpps advertisements per uplink over four and three host ports; no loss | tb long, release run 1.4 |
| Parser cycles per frame, four ports contending | met | 114.2 of 121.6 per smallest advertisement; 99.2 and 104.2 of 107 and 110 per minimum frame | parser smoke test, release run 1.4 |
| First-byte latency | met | untagged 1,220.5 and 1,226.3 ns, tagged 1,228.5 and 1,227.1 ns, advertisement with a target probe 1,220.7 ns, solicitation from :: 1,221.4 ns, against 1,500 | tb `latency`, `latency_tagged`, `nd_latency`, release run 1.4 |
| Table churn with advertisements whose targets move | met | 25,130 inserts a second in both runs, 362,970 and 361,179 frames with none lost, 145 and 197 target probes met a moving binding | tb long `table_churn`, `table_churn_seed2` |
| Worst insert with the two-probe load | met | 8,176 cycles | lookup smoke test |
| Full dense tables, PHY reset width | met | 1,024, 8,192 and 1,024 entries loaded; PHY resets 250,032.5 and 250,028.7 osc_clk periods | tb long, release run 1.4 |
| Line coverage | met | 4,056 of 4,293 lines, 94.48%, every unreached line listed by cause | run record *Line Coverage on a90aa79* |
| Netlist checks | met | 44 and 13 checks | `make netlist`, release run 1.4 |
| Murphi models | met | 4,149,528 and 465,349 states, 7 of 7 planted bugs caught | `make model`, release run 1.4 |
| RTL at full size | within the device | 51,777 LUT, 47,403 FF, 520 distributed RAMs, 186 of 208 EBR; logic cells 68% of their sites in the placer's count | `make full` synthesis, release run 1.4 |

The commits after a90aa79 add run records, documents and the unit test of
the target probe's grant (`tests/unit/target_grant`), and leave the RTL and
flow as they are. `.ci/run` on a fresh clone of 940f4ee with an empty HOME
passed 14 of 14 stages in 607 s, with 159,658 unit checks.

Release 1.3 on 70d3815 adds Neighbor Discovery inspection and ARP probes
to release 1.2: an inner IPv6 frame that its first verdict delivers is
walked to the end of its extension-header chain, an advertisement or
redirect is delivered only when its target is bound to the frame's tenant,
MAC and endpoint, checked by a second, binding-only lookup, and a frame
from :: passes only as a solicitation whose target is bound (interface
document, section 4.9). It met on the committed seed 3 at 101.80 MHz and on
seeds 1 and 4 (run record *Release Run 1.3 on 70d3815*). Release 1.2 on
9608254 adds to release 1.1 a registered engine busy flag, the lookup's
local registers, kept copies of the port state and late held and complete
counts in the return paths, and met on the committed seed 3 (105.76 MHz)
and seed 2 (109.03 MHz); its figures are given in its run record *Release
Run 1.2 on 9608254*. Release 1.1 stands on 7045cd2 (run record *Release
Run 1.1 on 7045cd2*) and release 1.0 on 537a881 (run record *Release Run
1.0 on 537a881*).

## Known issues

Missed targets, failing checks, unbuilt parts and weaknesses, each with its
reason.

1. **Full-size routing comes close to the flow's time limit.** With the
   port FIFO EBR hook, the seeds of run 1.4-C routed in 6,241 to 13,634 s,
   and seed 4 finished 766 s before the four-hour limit at which
   `flow/pnr.sh` stops a seed and `make full` fails. Without the hook the
   routed seeds of run 1.4-B took 2,468 to 3,562 s, but every seed of run
   1.4-A and the committed seed of run 1.4-B missed a clock (run records
   *Full-Size Run 1.4-A on 3fb4723* and *Full-Size Run 1.4-B on 0533a7e*).
   The core_clk margins of run 1.4-C are 2.8% to 8.6%, each seed ending on
   a read enable or a counter sum with one or two nets across the die: the
   host queues' bank read enable on the committed seed 3 (106.07 MHz), a
   return path's read enable, the counter block's port sum and its tenant
   RAM read enable on seeds 1, 2 and 4 (run record *Full-Size Run 1.4-C on
   a90aa79*).
2. **Host queues alone: small margin.** Release 1.3 (70d3815) missed
   133 MHz on seed 2 of 3 (132.86 MHz), on writer 3's row stage. On
   a90aa79 the writer loads its row and spare registers from flip-flop
   enables, and the queues alone reach 136.26, 142.71 and 138.73 MHz
   (release run 1.4), 2.4% above the target on seed 1, and 138.43, 138.95
   and 142.90 MHz with the adders of caa5991. Every seed ends in
   queue 3's reader, whose take reaches the reset of `half_data` through
   six or seven LUTs. On the committed seed of run 1.4-C, core_clk ends on
   queue 0's bank read enable, 9.43 ns with one net of 3.85 ns across the
   die.
3. **Placement regions do not work with this design.** With the regions of
   `flow/floorplan.py` the static placer's legalisation stalled, so the
   floorplan is off by default (run record *Floorplan Trials*), and a trial
   on the netlist of 3853984 stalled the same way for 15 minutes.
   `flow/floorplan.py` stays in the tree outside the default flow and CI
   (`make full FLOORPLAN=flow/floorplan.py`); it was last run on the
   netlists of 0976528 and a47ebd2 and on that of 3853984. Holding
   the 32 port FIFO EBR beside their banks (`flow/port_ebr.py`) slows the
   router: it did so on every seed of 81c29e7 (run record *Full-Size Run
   1.3-I on 81c29e7*), and the seeds of run 1.4-C took 6,241 to
   13,634 s, against 2,468 to 3,562 s for the routed seeds of run 1.4-B
   without it. Without it, a port's FIFO EBR can lie across the die, and
   single port flip-flops follow it or are left across the die by
   legalisation (runs 1.3-M to 1.3-O, 1.4-A and 1.4-B), so since a90aa79
   the hook is on by default again. No region holds the port logic itself.
4. **LUT estimates exceeded:** the lookup and engine take about 16,700
   logic cells against an estimate of 8,000 LUT4, and the ports about 1,400
   each. The device total, 53,095 LUT on caa5991 (47,449 LUT4 and 2,823
   CCU2C), exceeds the 50,400 estimate by 5.3%, mostly through the late
   checks. The changes of release 1.5 added 1,140 LUT to the 51,777 of
   a90aa79; 112 of them are the receive drain's carry cells, and the rest
   were not split between the hash's spread step, the parser's field rule
   and the drain, because the mapped LUT4s carry no source name.
5. **The hold check rests on assumed figures.** nextpnr-ecp5 has no hold
   analysis and gives every primary clock net 0 ns, so `scripts/hold_check.py`
   takes 0.8 of the SDF's minimum delays and an assumed clock skew of
   100 ps (run record *Timing Checks: Crossings, Hold and I/O Figures on
   912be53*). It runs on every seed's SDF, and a seed meets timing only
   when it passes (review row H15). The ODDRX1F data inputs take the output register's hold time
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
10. **Coverage gaps.** Line coverage is 95.17% on 0ba49e4 (4,161 of
    4,372 lines), and again on c71e385, whose simulated RTL is the same.
    The 211 unreached lines are listed by cause in the run record *Line
    Coverage on 0ba49e4*: 87 by design, 96 not driven by the CI set, 13
    simulation-only and 15 that the tool does not count after a `return`.
    26 causes were read afresh and 185 carried from a90aa79, whose causes
    were carried from fd73b36, by `scripts/coverage_causes.py`, which
    carries a cause only when the line and three lines either side lie
    outside every hunk of `git diff` and the earlier table gives the line
    the same mark; it compares line marks only, not the copy that misses a
    line or the tests that reach it. Without the power-up tests the figure
    is 94.51% (known issue 33). On
    fd73b36, 221 causes were carried from 70d3815 the same way and 16 lines
    of `lookup_engine.sv` were read again. The 70d3815 causes rest in turn
    on comparisons with 3f152ea, 81c29e7 and 4e449b9 whose scripts are not
    in the repository, unit-test coverage is not merged, and the causes of
    the parser's replay of a frame whose last word was taken before its
    verdict, of its STATUS-only frame while the tables are not ready, and
    of one line of `lookup_engine.sv` are inferred, not traced. Reached by
    no CI test: a fragment offset word arriving after a pause in the word
    stream (`late_checks`, reached by its unit test), the back-pressure arms
    of `rgmii_port` and `return_path` and the register block's stats
    time-out.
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
    The first nibble's enable leaves the io pin 5.036 ns after the sck pin
    on the committed seed of run 1.4-C, 0.036 ns over a next-rising-edge
    sample, and the
    clock insertion delay that nextpnr omits adds to it. The controller and
    board figures of the budget are assumed (interface document, section
    8.2).
14. **router2 does not finish this design,** so the flow routes with
    router1, and a seed that has not routed in five hours is stopped. On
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
    `check_kept.py` finds a bit shared by two kept nets, and a bit shared
    by an original and its copy for the pairs listed in
    `scripts/kept_copies.txt` (the host queue's half and head registers,
    the counter scan's ring, the three sweep flags and the parsers' copies
    of the response valid), but not a fold of
    any pair
    left off that list, nor equal bits of one kept register written by one
    process, which become one flip-flop. Release 1.3 holds both kinds: the
    engine's copies of the job table, ready and sweep flags are merged, and
    the parity report's row and bank register folds into the binding
    table's kept placement copy. On 3fb4723 the merged copies are removed,
    the report reads the binding table's copy, and the sweep flag is three
    kept registers listed as pairs (run record *Release 1.4 Hardening on
    3fb4723*). The copies in the RTL are the host queue's half and head
    registers, the counter scan's ring, the three sweep flags and the
    parsers' copies of the response valid, which the check covers, the
    parser's copy of its target flag, the port-state copy of the register
    block, and the job's
    placement copies in each table and the pipeline, whose bits the
    synthesis of 3fb4723 keeps apart from the job registers (read from the
    netlist by hand, not by the check).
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
22. **Limits of the ND tests.** The scapy check compares the model's parse
    of every test frame with scapy's decode, but the walks of the extension
    chain and the ND options in its reference are its own, written from the
    RFCs, the RTL's parse is compared only through the model, the late-check
    unit's own frames are not decoded, and interface rules that no test
    frame exercises (an outer source in ::ffff:0:0/96, the Geneve O bit, a
    UDP length other than the IP length) have no exception. Most test
    advertisements set the Solicited flag while sent to ff02::1, and twelve
    ND messages behind a routing header with segments left carry a checksum
    over the wrong destination, which the engine does not check. Of the
    pending STATUS tests, `nd_pending_flush` and `nd_pending_soft_reset`
    still run on one seed, `nd_pending_clock` takes its port down only
    after the 270 ns window, and the host-port tests reach only a frame
    already started at the pins. The move race covers one-move paths in the
    IPv6 binding table on one port and one seed, with 40 ns steps. A frame
    that ends before its IPv6 length while its late checks run, and a parity
    error met by a target probe, are reached on some ports only.
23. **The return path takes a cycle more.** On 3fb4723 a host word is
    written to the buffer a cycle after it is accepted, so the return path
    from host to network is one core_clk cycle longer (a 4-word frame from
    9 to 10 cycles in a bench outside the repository). No top-level test
    measures the return path's latency, and the interface does not bound
    it.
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
    The same holds for the parser's target flags, which read the probe's
    grant through `target_taken` a cycle late and rest on the offer
    dropping after each grant and on no probe being raised while one is
    outstanding; a simulation check compares them in every cycle with flags
    cleared by the grant directly.
    The target probe's request does not hold its VNI and outer source: they
    come from the frame being parsed, so a probe that waits 35 cycles or
    more for its grant takes the next frame's VNI into its request. The
    lookup ignores both fields for a target probe, and no top-level
    simulation, whose checks stop on a changed request, has met it, but the
    longest grant wait that the arbiter allows was not derived.
    `make -C tests/unit/target_grant new-vni` holds a probe's grant 40 to
    64 cycles and fails on the parser's check, and is left out of CI.
26. **Scrub rows merge under a long backlog.** The scrub flag holds one
    owed row, so a tick that arrives while a row is still owed merges with
    it, which happens only when commands keep the engine busy for more than
    a scrub period (65,536 cycles). The guard that keeps the sequencer from
    starting a scrub in the cycle of the registered clear never acts,
    because a start always leaves the idle state, so a planted fault that
    removes it passes the scrub test.
27. **Latency figures are up to 0.33 ns high.** The latency tests compute
    the arrival of the first inner byte with the receive period truncated
    to whole picoseconds, which overstates every latency by up to 0.33 ns.
28. **The decode check needs scapy in the Python that runs it.** CI passes
    Debian's `/usr/bin/python3` with `python3-scapy`; a local `make test`
    with another `python3` fails its decode stage until scapy is installed
    there.
29. **The counter scan's stop rule is shown by argument.** Since 2190e08
    the scan stops a cycle after its decision and three spare registers
    take the sums on their way. No test stalls the hold long enough to
    fill them: dropping a term of the stop rule failed no test of the
    register bus, and the bound rests on an argument and a cycle model
    outside the repository. The checks in every simulation would flag a
    sum that meets three full spares and any event lost or counted twice.
30. **Key sets repeated in consecutive tenants do not spread.** The
    binding index XORs a linear tenant term into the key's hash, because
    the tenant is known only after the endpoint lookup, so one set of
    addresses and MACs repeated in consecutive tenants fills whole cosets
    of the subspace that those tenants span. `make hash-tenants` (outside
    CI) fails 41 of 320 plans on the bucket floor: a bank of 8 IPv4 keys
    in 128 tenants reached 214 buckets, and one base of 8 IPv6 keys in
    128 tenants returned FULL for 4 of its 1,024 inserts, below the
    required 1,024 IPv6 bindings. A nonlinear tenant term of one LUT level
    spread these plans like a random hash (at least 410 buckets, no FULL),
    but took the lookup alone to 138.48, 124.73 and 131.87 MHz on seeds 1
    to 3 against 133 MHz, so it was not taken. A registered tenant term
    would add a pipeline stage and was not tried.
31. **The late checks can still read FCS bytes.** In a frame cut inside
    its inner IPv6 frame, the ND walk can take a target from FCS bytes and
    make a target probe, whose parity errors are then counted. The frame
    is an `OUTER_LENGTH` drop either way, and the model does the same.
    For an IPv6 frame of 42 to 57 bytes the RTL marks the outer source
    valid and can bypass a packet that is not UDP, while the model
    requires the whole IPv6 header first; no test reaches it. The
    parser's wait for the word after a checkpoint, which tells whether a
    field ends before the FCS, costs a cycle only when that word is late,
    and no test offers it late.
32. **Limits of the receive drain at port down.** A frame with no word in
    the receive FIFO yet (fewer than about 5 bytes received) is counted
    nowhere. A reader that stalls the drain until the port is up again
    keeps the receive MAC in reset, so frames arriving meanwhile are not
    counted. A receive clock that stops for about 320 to 720 ns and
    restarts while the drain settles lets the MAC end the cut frame with
    its own STATUS, likely counted as `RX_FCS` rather than aborted, and a
    clock that stops within one edge of a STATUS write leaves the word and
    its `RX_GOOD` event unseen until it restarts. `PORT_UP_CYCLES` must
    be at least 58 so that the drain fits in a port-up time.
33. **Limits of the random power-up tests.** The `power_up_*` tests
    tolerate checks that fire before every reset has been seen asserted
    and both PLL outputs have run four cycles (up to 223 ns, the checks
    firing for at most 31 ns), because the device starts with its reset
    synchronizers set while the simulation starts them at random. The
    scrub case uses a row every 16 cycles, not the default, and a test
    reports only its first failure. The 24 tests reach 27 lines that
    other tests do not, some of them `default` arms held unreachable by
    design, so line coverage without them is 94.51%.
34. **Dense-plan tests that do not tell the old hash apart.** The IPv6
    plan and the IPv4 plan of 32 tenants of the model and smoke tests
    passed with the hash of release 1.4 on every base tried, and the
    failing source and IPv4 bases of the model test are not run in the
    lookup smoke test.
