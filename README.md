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

Release 1.1 stands on commit 7045cd2, recorded in the run record *Release
Run 1.1 on 7045cd2*, which ran every release target on that commit from a
clean clone with an empty build folder and an empty HOME. It adds to
release 1.0 the outer VLAN tag in the parsers, the QSPI pins in the I/O
cells, the reset_n filter and the 10 ms PHY reset width, the receive input
delay set over QSPI, counters that reconcile, wider table churn, the
register stages for core_clk margin and the report-check gaps. The commits
after 7045cd2 change only the documents and run records, except 2282d82
and 4f7bb63, whose RTL was set back to that of 7045cd2 after their
full-size runs missed core_clk on the committed seed (run records
*Full-Size Run 1.2-A on 2282d82* and *Full-Size Run 1.2-B on 4f7bb63*), so
the RTL on the main line is that of release 1.1. Release 1.0 stands on
537a881 (run record *Release Run 1.0 on 537a881*).

The figures of release 1.1 are given in the following table, each with the
run that made it, on 7045cd2 unless the row names another commit. The run
record of the release compares every target of both releases on 537a881
and on 7045cd2. One target of the release work is not met: the lookup
alone reaches 133 MHz on one seed of three (known issue 2).

| Item | State | Figure | Run |
|---|---|---|---|
| Outer VLAN tag (one 802.1Q tag, mixed with untagged frames) | met in simulation | model and RTL agree bit for bit on the tagged scenarios over every Geneve option length, both families, TCI 0x0000, 0x0064 and 0xFFFF; refused TPIDs, double tags and every directed case of the interface | `make test`, release run |
| Tagged line rate, no loss | met | 0.906 Mpps per uplink over four and three host ports, and a random mix of tagged and untagged frames | tb long `line_rate_tagged_*`, `line_rate_mixed_tags_*`, release run |
| First-byte latency, tagged Geneve over IPv6 with 252 option bytes | met | 1,219.9 ns against 1,500; tagged VXLAN over IPv4 1,213.9 ns, untagged 1,220.5 ns (VXLAN over IPv4) and 1,218.3 ns (Geneve over IPv6) | tb `latency_tagged`, release run |
| Parser alone, a third above core_clk | met | 148.46 to 156.15 MHz on five seeds against 133; 95.2 cycles per smallest untagged frame and 99.2 tagged, against 107 and 110 | `make ooc` on a76bbbf, parser smoke test |
| QSPI pins in the I/O cells | met | every qspi_io input, output and enable register in a SIOLOGIC cell; writes +5.72 ns setup and +8.22 ns hold at 50 MHz and 45/55 duty; reads need a half-cycle-late sample (−0.04 ns on the next rising edge); cs_n recovery +0.74 ns | I/O report of the committed seed, *Full-Size Run 1.1-B on 9e85796* and release run |
| QSPI tests of the release 1.1 review | met | back-to-back after reads of one and several words, cs_n with the last falling edge, a transaction cut by reset, the first read after a global reset and after a lock loss, drive conflicts flagged | tb `qspi_*`, release run |
| reset_n filter and PHY reset width | met | three osc_clk cycles ignored, four reset every domain, the tx_clk resets observed; PHY resets low 250,026 osc_clk periods after every release (10 ms with osc_clk 100 ppm fast), ports held down | tb `reset_pin_*`, `reset_pll_lock*`, long `phy_reset_full_width`, release run |
| Receive input delay over QSPI | met in simulation | RX_DELAY0-7 step the port's DELAYF cells while it is flushed; 40 DELAYF placed in their pins' I/O logic | tb `rx_delay_flushed`, `rx_delay_not_flushed`; `make full` |
| Counters that reconcile | met | DISCARDED and DISCARDED_BYTES per host port; the reconciliation equations checked at the end of every testbench test | tb `discard_*`, `outer_fcs_*`, `queue_full_host_down`, `selftest_reconcile`, release run |
| Table churn widened | met | endpoint churn, 46 parity errors injected with every lookup of a bad slot dropped as `PARITY`, three frames in eight tagged, two seeds; 25,054 inserts and 24,984 deletes a second on seed 1, no valid frame lost on either seed | tb long `table_churn`, `table_churn_seed2`, release run; run record *Table Churn under Line-Rate Traffic* |
| Insert rate under traffic | met | worst insert 8,176 cycles in the lookup smoke test, 8,635 by the specification's count (86.4 µs, 11,580 a second) against 10,000 a second | lookup smoke test, 9e85796; run record *Insert Time of the Update Engine* |
| Lookup and host queues alone at 133 MHz on three seeds | not met | release RTL: lookup 137.84, 132.40 and 130.58 MHz in its harness on seeds 1 to 3, host queues 140.41, 143.60 and 142.59 MHz; met on 9797f4c before the registered result write (lookup 133.07, 133.14, 134.55) and on 2282d82 (146.11, 139.28, 143.06), whose RTL missed core_clk at full size and was set back | run records *Units Alone for Release 1.1*, 7045cd2, and *Lookup Alone after Release 1.1* |
| CI (`make test`), empty HOME | met | 12 of 12 stages in 1,350 s beside the other release targets: 77,886 unit checks, 389 model checks, 72 testbench tests, 3 planted faults caught, 91 timing-check self-tests, kept copies apart | release run; `.ci/run` |
| RTL at full size | met | 50,253 LUT, 43,273 FF, 186 of 208 EBR after synthesis | release run |
| Timing on the full device | met | committed seed 3: core_clk 105.32, tx_clk 163.67, receive clocks 193.31 to 229.83, qspi_sck 107.11 (55.6 constrained), osc_clk 224.92 MHz; seeds 2 and 4 meet every clock (core_clk 107.93 and 100.68 MHz); seed 1 misses core_clk at 92.09 MHz; crossing report (1,850 paths), hold check (+161 ps) and I/O figures pass; bitstream packs | *Full-Size Run 1.1-B on 9e85796*; release run |
| Line coverage of the testbench | met | 3,411 of 3,639 RTL lines, 93.73%, every unreached line listed by cause; release 1.0 3,200 of 3,431 (93.27%, printed 93.00%) | release run; run record *Line Coverage of the Top-Level Testbench* |
| Four-state run and smoke test on the netlist | met | 44 and 13 checks | `make netlist`, release run |
| Murphi models of the update protocol | met | 4.1 M and 465 k states, no error, 7 planted bugs caught | `make model`, release run |

## Known issues

Missed targets, failing checks, unbuilt parts and weaknesses, each with its
reason.

1. **core_clk closes on three seeds of four, with little margin on one.**
   On 9e85796 the committed seed 3 reaches 105.32 MHz, seed 2 107.93 and
   seed 4 100.68, and seed 1 misses at 92.09 MHz (run record *Full-Size
   Run 1.1-B on 9e85796*). Seed 1 ends on the update engine's busy flag,
   whose gate lies 47 rows from the register block's read multiplexer
   (9.15 ns of routing). A registered busy flag removes it, and was made
   in 2282d82, but that RTL missed on the committed seed and was set back
   (known issue 2).
   Seed 4's worst path runs through a return path's write enable and
   prefetch count (7.39 ns of routing), seed 3's through parser 0's tag
   decode, whose logic spreads over 37 columns.
2. **The lookup alone misses 133 MHz on two seeds of the release RTL.** In
   its harness it reaches 137.84, 132.40 and 130.58 MHz on seeds 1 to 3 of
   7045cd2, against 133. Seven changes, each led by the worst paths of the
   one before, brought it to 146.11, 139.28 and 143.06 MHz on 2282d82: a
   registered busy flag, the command RAM read through its output register,
   registered opcode and last-row flags and the job kind loaded from a sum
   of one-hot terms (run record *Lookup Alone after Release 1.1*). With
   that RTL the full device missed core_clk on the committed seed, twice:
   96.81 MHz on 2282d82 on host port 6's `port_up` net into its receive
   FIFO, and after a kept copy for that gating 91.78 MHz on 4f7bb63, on
   network port 3's `port_up` into the interrupt status, with seeds 2 and
   4 meeting every clock (run records *Full-Size Run 1.2-A on 2282d82* and
   *Full-Size Run 1.2-B on 4f7bb63*). The RTL was therefore set back to
   that of release 1.1. What limits it is the device, not the lookup: each
   RTL change moves the placement, and single nets that cross the device
   from a register placed by one group of loads to another take 6 to 7 ns.
   The next change is to register the port state beside each group of its
   readers and the return path's take flag beside its buffer, and to route
   again. The host queues reach 140.41 MHz or more. The return path alone
   fell from 156.79 to 150.24 MHz with its new stage, on one seed.
3. **Placement regions do not work with this design.** With the regions of
   `flow/floorplan.py` the static placer's legalisation stalled, so the
   floorplan is off by default (run record *Floorplan Trials*).
4. **LUT estimates exceeded:** the lookup and engine take about 16,600
   logic cells against an estimate of 8,000 LUT4, and the ports about 1,400
   each. The device total, 50,253 LUT on 9e85796, is within the 50,400
   estimate.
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
7. **EBR output registers unused in the lookup engine's command and result
   RAMs**, which no worst path passed through; every other block RAM uses
   it.
8. **The netlist checks run outside CI** and are short (`make netlist`).
   They cover 5 µs of idle after reset and one frame, with the PHY reset
   cut to 10 osc_clk periods and the port-up time to 100 cycles, and their
   PLL, DDR, delay and block RAM models are stand-ins.
9. **Timing-dependent outcomes are not predicted by the model:** the scrub,
    QUEUE_FULL, log entries lost while the log is busy, NOT_READY counts,
    counters of frames in flight across a soft reset and frames discarded
    from a host queue (`Model::discard_expected`). The testbench checks
    these by hand-written rules (`tb/README.rst`).
10. **Coverage gaps.** Line coverage is 93.73% on 7045cd2, every unreached line
    listed by cause (run record *Line Coverage of the Top-Level
    Testbench*). Reached by no CI test: an aborted frame's STATUS waiting
    for its consumer (`rgmii_port`), a network transmit FIFO full during a
    return frame (`return_path`), two parser arms and the register block's
    stats time-out. Some parser and host queue arms are reached on some
    ports only, 66 lookup lines are reached in the exact build but not in
    the scrub build, and several MAC and register cases are reached only by
    unit tests, whose coverage is not merged. The causes of seven lines are
    inferred, not traced, and toggle and expression coverage are not
    measured.
11. **Murphi models are cut down:** 2 x 2 buckets of 1 slot, a one-entry
    stash, 3 or 4 keys, one table; the chained lookup, the QSPI crossing
    and soft reset are not modelled (run record *Model Check of the Table
    Update Protocol*).
12. **Insert time depends on the arbiter's phase.** The worst insert is
    8,635 cycles by the specification's count (11,580 a second, 14% above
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
    process, which become one flip-flop. Both were seen on 2282d82, whose
    new copies of the job table, ready and sweep flags were merged (run
    record *Lookup Alone after Release 1.1*); on the release RTL the
    first kind folds the parity report's row and bank register into the
    binding table's kept placement copy. A stricter check (a `copy_of`
    attribute naming the copied net, and a repeated bit) was written and
    tried but not committed.
20. **STATUS can show the engine idle one cycle before its result.** The
    busy bit is a gate of the engine's state, and the result count takes a
    command's result one cycle after the engine returns to idle, so a
    STATUS read in that cycle shows neither busy nor result available. A
    controller that polls busy and then reads the result can see no
    result. Found by reading the engine; 2282d82 registers busy so that it
    clears with the result count, with a simulation check seen to fail on
    the old gate, but that RTL was set back (known issue 2). Until then a
    controller polls the result-available bit rather than busy.