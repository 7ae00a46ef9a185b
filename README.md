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
| `make full` | full-size place and route on four seeds with the port FIFO EBR hook (`FLOORPLAN=` places without it), each seed stopped after five hours; hold check and I/O figures on every routed seed, crossing report on the committed seed (seed 3), timing report of all four seeds in `build/pnr/timing.txt`, counting a seed as meeting only with setup, hold and the QSPI budget met and giving a stopped seed's last router progress, bitstream from the committed seed; every step runs whatever an earlier one found |
| `make ooc` | each unit alone, out of context, a third above its clock |
| `make model` | the Murphi models (needs Debian's `rumur`) |
| `make -C tb long` | the long testbench runs: line rate, tagged line rate, full dense tables, IPv6 bindings of one template in 128 tenants, the full PHY reset width, table churn under line-rate traffic on two seeds |
| `make -C tb COVERAGE=1 test coverage` | line coverage of the testbench, failing under 90% of lines |
| `make netlist` | a four-state run and a smoke test on a synthesized netlist (Icarus Verilog) |

Point `build/` at a folder under `/var/cache` to keep results between
sessions. A stage reruns when the content of its inputs changes.

## Status

Release 1.6 is commit 4560178. Its full-size run 1.6-H, from a fresh
clone with an empty build folder and HOME, met the release rule: the
committed seed 3 and seed 1 meet every clock, hold included, and all four
seeds are reported (run record *Full-Size Run 1.6-H on 4560178*). Run
1.6-G on 5601d18, the same RTL synthesized without the control-set step,
met the rule as well, on seeds 3 and 2. Release 1.5 on caa5991 was the one
before. Release 1.6 mends the following:

* the binding hash's tenant term is nonlinear and takes two bits of the
  other bank's key index, so one set of addresses and MACs repeated in
  consecutive tenants spreads like random keys (interface document section
  5.2, review row H17);
* the late checks read the ND target only when it ends before *N* − 4, in
  the RTL and the model, so no target probe is made on FCS bytes (section
  4.9, row H12);
* the receive drain halts the MAC from the core side a fixed time after
  port down and counts frames begun, so a receive clock that stops inside
  a frame neither adds a second aborted frame nor loses one (row H18);
* `make full` runs every step after routing whatever an earlier one found
  and reports all four seeds, a seed stopped by the time limit as such
  (row H19);
* synthesis maps adders of up to ten bits outside the lookup and the port
  FIFOs' pointers to LUT4s, which keeps the logic cells under 70% of their
  sites (69.65% from dd82095 on, row H16);
* the receive port offers a DATA word only with a word of its frame behind
  it, and a frame that the drain ends leaves its last word as a LAST word,
  so every field of such a frame is read against *N* − 4 (specification
  section 1.1, row H20);
* the transmit MAC's word registers load no constant, so synthesis gives
  them no reset net, and the placement hook lets each port's FIFO EBR take
  the 39 columns of its side of the die;
* a registered one-word stage lies between each transmit FIFO and its MAC
  and between each host queue and its port, so that neither handshake
  crosses its distance twice in a cycle (specification sections 7.1 and
  7.5, row H21);
* a bypassed frame's output ends at the lesser of 1,514 bytes and *N* − 4,
  so a frame of 1,513 bytes without FCS no longer leaves the first byte of
  its FCS as data (specification section 7.2, row H22);
* synthesis turns each synchronous reset of fewer than eight flip-flops
  into logic, so that a logic tile, which holds the flip-flops of one
  clock and LSR pair only, is not taken by a few of them (specification
  section 2, row H23).

Commit 4560178 holds all of them. The commits after it add the same step
to the out-of-context flow, tests, run records and documents. The figures
are given in the following table, from fresh clones with empty build
folders. `.ci/run` and `make full` ran with an empty HOME, the other runs
from a shell with its HOME set. The RTL is the same from 5601d18 on.

| Item | State | Figure | Run |
|---|---|---|---|
| Timing on the full device | met | committed seed 3: core_clk 110.46, tx_clk 147.69, lowest receive clock host_rxc[1] 155.98 MHz; seed 1: core_clk 111.66, tx_clk 138.97, net_rxc[0] 160.98 MHz; seed 2 missed tx_clk (124.97 MHz), seed 4 tx_clk (117.65 MHz); hold 161 ps on all four (known issue 1) | `make full` on 4560178, run record *Full-Size Run 1.6-H on 4560178* |
| Timing without the control-set step | met | seed 3: core_clk 106.81, tx_clk 132.19 MHz, hold 121 ps; seed 2: core_clk 104.43, tx_clk 133.98 MHz, hold 161 ps; seed 1 missed core_clk (91.27), tx_clk (107.60) and net_rxc[2] (105.25), seed 4 tx_clk (113.07 MHz) | `make full` on 5601d18, run record *Full-Size Run 1.6-G on 5601d18* |
| Crossings, hold, I/O figures, kept copies, bitstream | met | crossing report of seed 3 passes (1,898 paths); hold and the QSPI budget pass on all four seeds; the kept-copy check passes (1,045 kept nets); bitstream packed from seed 3 (MD5 a91c4474f3dd09e6d939abcb3d692688) | `make full` on 4560178 |
| Units alone, a third above their clocks, three seeds | met but for two port seeds | parser 149.48, 150.44, 147.69; lookup 146.33, 147.99, 135.57; host queues 148.30, 153.00, 149.28; return path 220.85, 202.72, 222.77; counter block 156.30, 156.08, 160.23; register block 158.83, 157.41, 165.84; register bus sck 128.17, 128.30, 130.28 against 66.7; ports: tx_clk 187.09 MHz or more, rxc 210.26 or more, core_clk 163.19, 178.73 and 160.62 against 166 (known issue 35) | `make ooc` on f88aad0 (run record *Units Alone, Out of Context*) |
| CI (`make test`), empty HOME | met | 14 of 14 stages: 180,810 unit checks, 1,295 model checks and 962 dense plans, 130 testbench tests, 1,964 decoded frames, 3 planted faults, 106 timing-check and 17 coverage-script self-tests | `.ci/run` on 4560178 in 896 s, beside eight nextpnr runs |
| Test frames decoded by scapy, agreeing with the model | met | 1,964 frames, no disagreement | `.ci/run` on 4560178 |
| IPv6 bindings of one template in 128 tenants | met | 1,024 bindings stored through the pins from three bases, no FULL and no STASHED, every result as the model predicts, each bank's hash reaching 434 to 460 rows; the lookup smoke test's plans of 4 to 64 keys in 16 to 256 tenants from three bases; 962 dense plans of the model with no FULL and at least 424 buckets per bank | tb long `dense_bind6_template`, `_seed2`, `_seed3` on 5601d18; `make test` on a4b2465 |
| Target probes and FCS bytes | met in simulation | no probe on a target with 1 to 4 bytes in the FCS, in both banks, and the probe made when the target ends before *N* − 4 | tb `fcs_nd_target_not_probed`, model `late_target_in_fcs`, late-check and parser smoke tests on a4b2465 |
| Bypassed frames near the 1,514-byte limit | met in simulation | frames of 1,511 to 1,518 bytes without FCS, untagged and tagged, leave byte for byte as interface section 4.4 states, TX_ER only on the cut ones; the parser's last word ends the output at min(*N* − 4, 1,514) for *N* 1,513 to 1,524 | tb `bypass_near_limit` and parser smoke test on b1707d8, both failing on f706191 |
| Frames at a stopped receive clock | met in simulation | one aborted frame and one drop for pauses of 420 to 800 ns with 1 to 40 bytes left and for stops 1 to 12 and 20 bytes after the SFD; the stops that the interface document lists in section 3.3 are counted as it states; a frame cut at *N* 48 and 52 is a drop of its port without VNI or tenant, at *N* 56 a drop of its tenant | tb `clock_pause_near_frame_end`, `clock_stop_after_sfd`, `clock_stop_vni_cut_port_drop`, `clock_stop_vni_whole_tenant_drop` on b1707d8, `clock_pause_near_frame_end_sweep` on 5601d18 |
| Line rate, minimum frames and smallest advertisements | met | 0.9328 Mpps untagged, 0.9057 tagged, 0.9195 mixed; 0.8224 Mpps advertisements per uplink over four and three host ports; no loss | tb long on 5601d18, 22 of 22 passed |
| Parser cycles per frame, four ports contending | met | 114.2 of 121.6 per smallest advertisement; 99.3 and 104.3 of 107 and 110 per minimum frame | parser smoke test on a4b2465 |
| First-byte latency | met | untagged 1,300.5 and 1,298.3 ns, tagged 1,293.9 and 1,291.9 ns, advertisement with a target probe 1,295.8 ns, solicitation from :: 1,296.6 ns, against 1,500 (72 ns more than before the stages, specification section 9.2) | tb `latency`, `latency_tagged`, `nd_latency` on 5601d18 |
| Table churn with advertisements whose targets move | met | 25,130 and 25,140 inserts a second, 360,266 and 363,103 frames with none lost, 229 and 165 target probes met a moving binding | tb long `table_churn`, `table_churn_seed2` on 5601d18 |
| Worst insert with the two-probe load | met | 8,176 cycles | lookup smoke test on a4b2465 |
| Full dense tables, PHY reset width | met | 1,024, 8,192 and 1,024 entries loaded; PHY resets 250,032.5 and 250,028.7 osc_clk periods | tb long on 5601d18 |
| Line coverage | met | 4,316 of 4,529 lines, 95.30%, every unreached line listed by cause | run record *Line Coverage on b1707d8* |
| Netlist checks | met | 44 and 13 checks | `make netlist` on b1707d8 |
| Murphi models | met | 4,149,528 and 465,349 states, 7 of 7 planted bugs caught | `make model` on cf2422e |
| RTL at full size | within the device | release: 53,586 LUT, 48,604 FF, 520 distributed RAMs, 186 of 208 EBR, logic cells 69.61% of their sites in the placer's count; main line: 53,890 LUT and 69.97% | synthesis on 5601d18 (run 1.6-G) and 4560178 (run 1.6-H) |

Release 1.5 on caa5991 mended five faults of release 1.4: dense address
plans that reached only part of the buckets (review row R12), header fields
read from the FCS bytes (row H12), a frame counted twice when its port went
down just after it (row H13), the engine's job check after a random
power-up (row H14), and a hold check made on one seed only (row H15). In
its run 1.5-D the committed seed 3 met every clock at 107.89 MHz core_clk
and 147.49 MHz tx_clk, and seeds 1 and 2 at 106.53 and 108.87 MHz
core_clk, hold included; seed 4 was still routing when the release was
landed, and the later steps of `make full` were run by hand on the
finished seeds (run record *Release Run 1.5 on caa5991*).

Release 1.4 on a90aa79 removed weaknesses of release 1.3 (registered
scrub clear, return-path write and queue-writer rows, merged copies
removed or kept and checked, scapy decode, move races and pending-STATUS
tests) and met on every seed of run 1.4-C, the committed seed 3 at 106.07
MHz (run record *Release Run 1.4 on a90aa79*).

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

1. **Two seeds of four miss timing on the full device.** In release run
   1.6-H on 4560178, seed 2 missed tx_clk by 0.03 MHz (124.97 MHz) after
   12,038 s of routing, and seed 4 missed tx_clk at 117.65 MHz, while the
   committed seed 3 has 10.5% to spare on core_clk and 18.2% on tx_clk,
   and seed 1 11.7% and 11.2%. The paths of the two missed seeds were not
   read. Before the control-set step, the missed paths of runs 1.6-E and
   1.6-F all ended on a register that legalisation had left tens of tiles
   from its unit: nextpnr lets a logic tile hold the flip-flops of one
   clock and LSR pair only, and each port had 45 to 48 such pairs (run
   record *Control Sets of the Release 1.6 Netlist*). With the step the
   seeds of run 1.6-H routed in 2,119 to 12,038 s, and seeds 3 and 1 left
   330 and 462 port flip-flops more than 40 tiles from their port,
   against 581 on seed 3 of 5601d18, whose run 1.6-G met on seeds 3 and 2
   with 6.8% and 4.4% to spare on core_clk and 6,610 to 10,410 s of
   routing.
2. **Host queues alone: the margin depends on synthesis.** With the
   control-set step of f88aad0 the queues alone reach 148.30, 153.00 and
   149.28 MHz, 11.5% above the 133 MHz target on seed 1. Without it they
   reached 134.48, 143.43 and 137.36 MHz (42385df), 1.1% above on seed 1,
   every seed ending in queue 3's reader, whose take reaches the reset of
   `half_data` through six or seven LUTs, and release 1.3 missed the
   target on one seed. On the committed seed of run 1.4-C, core_clk ended
   on queue 0's bank read enable, 9.43 ns with one net of 3.85 ns across
   the die.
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
   each. The device total, 53,890 LUT on 4560178 (49,226 LUT4 and 2,332
   CCU2C), exceeds the 50,400 estimate by 6.9%, mostly through the late
   checks. The control-set step of 4560178 took 304 LUT more than the
   53,586 of 5601d18, whose bypass mend took 62 more than the 53,524 of
   e1ea64a. The one-word stages of e1ea64a took 92 LUT off the 53,616 of
   dd82095, and the skid slices of a757fad before them took 58,753 logic
   cells, 70.24% of their sites. The port changes of 72c6f24 and dd82095
   added 98 LUT to the 53,518 of 50f09d1. The changes of release 1.5 added 1,140 LUT to the 51,777 of
   a90aa79. Against caa5991, 50f09d1 has 1,389 more LUT4 and 483 fewer
   CCU2C, most of the change being adders moved from carry chains to
   LUT4s; by the cells' names the eight ports take 421 LUT4 more and 176
   CCU2C fewer, the parsers 402 more and 118 fewer, and the lookup 174
   more, where the tenant term, its only change, took 32 LUT4 more in the
   lookup alone.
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
10. **Coverage gaps.** Line coverage is 95.32% on bc6c694 (4,296 of
    4,507 lines). The 211 unreached lines are listed by cause in the run
    record *Line Coverage on bc6c694*: 91 by design, 92 not driven by the
    CI set, 13 simulation-only and 15 that the tool does not count after a
    `return`. 203 causes were carried from 75f06d3 and eight read afresh,
    among them the parser's STATUS word of a frame whose output is still
    open, which no frame reaches since every frame brings a LAST word. On
    75f06d3, 209 causes were carried from 0ba49e4 and two read afresh.
    On 0ba49e4, 26 causes were read afresh and 185 carried from a90aa79,
    whose causes were carried from fd73b36, by
    `scripts/coverage_causes.py`, which carries a cause only when the line
    and three lines either side lie outside every hunk of `git diff` and
    the earlier table gives the line the same mark; it compares line marks
    only, not the copy that misses a line or the tests that reach it, so
    it can carry a cause that a new run contradicts. Without the power-up
    tests the figure is 94.74% (known issue 32). On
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
    A target probe is made whenever the target lies inside the IPv6
    payload and ends before the FCS, also for a frame that another late
    check or step 8 drops, so its parity errors are counted (interface
    document, section 4.9).
21. **Late checks at their limits and a simulator workaround.** The
    late-check unit is done exactly 4 cycles after the last word when the
    data end of its target is known by then, the limit its parser relies
    on, with no cycle to spare. Verilator 5.046 at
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
24. **The parser's `make depth` fails its own limits.** On 5601d18, 303
    flip-flops lie behind more than 4 LUT levels and 12 more than 3 levels
    after the take, against 359 and 17 on f706191; it failed already
    before the pick stage. It does not run in CI.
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
30. **Limits of the checks against the FCS.** For an IPv6 frame of 42 to
    57 bytes the RTL marks the outer source valid and can bypass a packet
    that is not UDP, while the model requires the whole IPv6 header first;
    no test reaches it. The parser's wait for the word after a checkpoint,
    which tells whether a field ends before the FCS, costs a cycle only
    when that word is late, and no test offers it late. Rows 1 to 6 of the
    late checks (extension chain, ICMPv6 type, options) still read bytes up
    to *L* in the RTL, while the model stops every read at *N* − 4. Step 8
    drops every frame cut before one of their fields, so no outcome, count
    or log entry differs, but the RTL does not follow the field rule there.
    The late checks' wait for a target's data end and the drain's wait in
    its closing state are reached in line coverage only by the power-up
    tests (run record *Line Coverage on bc6c694*).
31. **Limits of the receive drain at port down.** What a port counts
    when a stopped receive clock takes it down is stated in the interface
    document, section 3.3, rather than mended. A frame at its end when a
    clock slower than about 80 MHz takes the port down is ended as
    aborted. A reader that stalls the drain until the port is up again
    keeps the receive MAC in reset, so frames arriving meanwhile are not
    counted. `PORT_UP_CYCLES` must be at least 58 so that the drain fits in
    a port-up time.
32. **Limits of the random power-up tests.** The `power_up_*` tests
    tolerate checks that fire before every reset has been seen asserted
    and both PLL outputs have run four cycles (up to 223 ns, the checks
    firing for at most 31 ns), because the device starts with its reset
    synchronizers set while the simulation starts them at random. The
    scrub case uses a row every 16 cycles, not the default, and a test
    reports only its first failure. The 24 tests reach 26 lines that
    other tests do not, some of them `default` arms held unreachable by
    design, so line coverage without them is 94.74% on bc6c694.
33. **Dense-plan tests that do not tell an older hash apart.** The IPv6
    plan and the IPv4 plan of 32 tenants of the model and smoke tests
    passed with the hash of release 1.4 on every base tried, and the
    failing source and IPv4 bases of the model test are not run in the
    lookup smoke test. Of the lookup smoke test's repeated-tenant plans,
    4 IPv6 keys in 256 tenants and 64 IPv4 keys in 16 tenants pass with
    the hash of release 1.5 on the three bases drawn, where 4 keys in 256
    tenants returned FULL for about one base in a hundred, and the IPv4
    plans of 1,024 keys can fail only on the bucket floor of 400 rows. The
    three template tests through the pins run in the long set (100 to 120
    s each), not in CI. The churn test plans its bindings through the
    documented form of the hash, key index XOR tenant term, and stops when
    a planned binding hashes to other rows.
34. **The cut-frame tests.** The tests of cut frames accept `RX_RUNT` or
    `RX_OVERFLOW` for an aborted frame of fewer than 64 bytes, where
    interface section 3.1 gives receive error aborted and so
    `RX_OVERFLOW` alone. The tests `clock_pause_near_frame_end` and its
    sweep charge the drop of a frame cut after 50 bytes or more to its
    tenant, which the rule of interface section 4.1 gives only when the
    VNI ends before *N* − 4; none of their trials stops after bytes 49 to
    59, where the two differ. Both were found by reading and are not
    mended.
35. **A port alone misses its core_clk target on two seeds of three.** On
    f88aad0, `rgmii_port` alone reaches 163.19, 178.73 and 160.62 MHz on
    core_clk against the unit's 166 MHz (175.35, 175.07 and 164.53 on
    e1ea64a, before the control-set step). Seed 3 ends on the receive path
    from the FIFO's queue count through the offered word's kind into the
    carry chain of the delivered byte count (6.23 ns, 4.01 ns of it
    routing). A third above core_clk's own 100 MHz is 133 MHz, which every
    seed meets (run record *Units Alone, Out of Context*).
36. **The host output stages lengthen the first-byte latency by 72 ns.**
    They pass a word every second cycle, so the start threshold of a host
    port's transmit FIFO fills at half the queue's rate. The latency stays
    within 1,500 ns (1,300.5 ns at most on e1ea64a, specification section
    9.2).
