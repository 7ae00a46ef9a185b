=========================
Design Review Findings
=========================

.. ---------------------------------------------------------------------------
.. design_review.rst : faults found in the plan, fixes and their tests
.. ---------------------------------------------------------------------------

1 Findings
==========

Rows R1 to R19 were found in the plan before design work, by working
concrete cases through it and recomputing its budgets. Rows R20 to R29 were
found later, by the testbench, the units' smoke tests, the Murphi models and
the full-size and harness runs. Rows V1 to V7 were found in the same way in
the plan of the outer VLAN tag, the QSPI I/O cell registers, the reset
filter, the counters that reconcile and the timing margin, before that work.
Row R30 was found by the first full-size run of that work, row R31 by
the second, by the lookup harness and by reading the engine, and rows R32
and R33 by the full-size runs of the R31 changes, row R34 by the
full-size run of the parser's pick stage, row R35 by the full-size run
of the late checks, row R36 by the runs after its fix, row R37 by the runs of
81c29e7, row R38 by run 1.3-K and row R39 by run 1.3-M. Rows W1 to W6 were found
in the plan of Neighbor Discovery inspection and ARP probes before that
work, by working concrete cases through it. Rows H1 to H8 are weaknesses that
release 1.3 left in its known issues, found by its full-size runs, the
units alone and the limits of its tests, rows H9 and H10 were found
by full-size run 1.4-A and row H11 by run 1.4-B. Rows H12 to H15 were
found in release 1.4 by working cases through the interface document and
by simulation from random power-up values, and row H16 by runs 1.5-A and
1.5-B. Rows H17 to H19 were found in release 1.5 by working cases through
the interface document and by its release run, and row H20 by working a
case through the interface document after them. Each finding
below shows a failing case. The
plan was corrected for each, except where the fix column says none, and
no requirement was eased. The last column
names the test or run that would fail if the fault came back, or says that
the row rests on a figure of a document or a reading of a run record. Test
names are those of the top-level testbench (tb), its scenarios in
``tests/cases/``, the model's unit tests, the units' smoke tests and the
Murphi models. Severity is S (serious, a requirement is broken) or M (minor,
a figure or a corner case).

The findings are given in the following table.

=====  ===  ===========================================================  ==========================================================  ===================================
Ref    Sev  Failing case                                                 Fix                                                         Test or run
=====  ===  ===========================================================  ==========================================================  ===================================
R1     S    cs_n used as a reset released through two sck edges loses    cs_n clears only the bit counter and phase, asynchronously  tb qspi_back_to_back,
            the command's two nibbles, and cs_n rising 10 ns after the   both ways; the toggles and holding registers take only the  qspi_early_cs, qspi_first_edge,
            last edge clears the request before the core sees it         global reset, and the core completes each word              qspi_cs_abort
R2     S    the clock monitor compared 320 changes per window with       accept 314 to 326 changes in 1,024 core cycles, divider     tb ports_up_after_reset,
            1,280, so every port stayed down; a PHY keeping RXC with     outside the port reset, and 1 ms of good clock and link     port_slow_clock, port_clock_stop,
            the cable out flapped once a millisecond                     before a port comes up                                      port_link_down
R3     S    a soft reset cleared the core half of a toggle crossing      both halves of every register-bus crossing and the soft     tb soft_reset_odd,
            after an odd number of words, so the write that set it       reset bit take only the global reset; the bit clears        soft_reset_even
            was replayed for ever                                        itself after the sweep, and writes meanwhile are counted
R4     S    a 60-byte inner frame cut through and ended with a good      the parser marks bad any frame with bytes after IP end      scenarios directed_r4_trailer,
            FCS 8.5 µs before its 1,000-byte trailer's bad outer FCS     + 4 or ending before it; the MAC appends the FCS only       errors_length
            arrived                                                      after the status (FCS hold)
R5     S    a cuckoo move rewrote a corrupted binding with fresh         parity checked on every word the engine reads, a bad slot   scenarios directed_r5_parity,
            parity, so a frame from the wrong endpoint was admitted      is never copied but cleared and reported; CLEAR_SLOT and    parity; tb scrub_repair; Murphi
                                                                         a scrub added                                               table_moves (BugNoParity)
R6     S    QSPI read data launched on the falling edge at 50 MHz had    the controller samples half a cycle late at 50 MHz, and     interface 8.2 (a document figure,
            −0.1 to +0.9 ns of margin at the pins                        on the rising edge at 33 MHz or below (assumed)             not a check); the testbench fails
                                                                                                                                     every QSPI read whose data changes
                                                                                                                                     later than launch + 6.1 ns
R7     M    counters and log needed 20 EBR, not 16                       log of 64 entries in 4 EBR; tenant counters in 11 EBR as    a reading of the unit table of
                                                                         one row per tenant, port counters in 1                      full-size attempt 4 (16 EBR), not a
                                                                                                                                     check
R8     M    three host ports were called not oversubscribed, but         oversubscription defined by wire time beyond the buffer;    tb long line_rate_three,
            1,514-byte frames load them to 129%                          mixed sizes only on four host ports                         line_rate_four,
                                                                                                                                     long_line_rate_mix4
R9     M    an inner frame with an 802.1Q tag never issued a lookup,     every tunnel frame issues at least the endpoint half, and   scenarios inner_formats,
            so its drop was charged to the port                          inner-format drops go to the tenant                         directed_inner_types
R10    M    the drop-log read rate was stated as 1 million entries a     about 176,000 entries a second                              a figure of specification 9.6, not
            second                                                                                                                   a check
R11    S    with the bypass bit set, a tunnel frame made unparseable     bypass only ARP and IPv4 or IPv6 packets, untagged or with  scenario bypass, tagged_cases;
            (IPv4 fragments, options, an outer VLAN tag) went            one 802.1Q tag, that pass the outer header checks and are   model test bypass
            unchecked to a host whose own stack decapsulated it          not UDP to 4789 or 6081; every other non-tunnel frame, a
                                                                         second tag and other TPIDs included, is dropped
R12    S    a fixed linear hash on dense address plans has rank below 9  a spread step x ⊕ rot(x, p) ⊕ rot(x, q) with distant        check hash_spread in model-test
            with about 12% probability, so a bank reaches 256 buckets    offsets, then two chi rounds, before the fold of the        (twelve dense plans, 40 bases each,
            and over 500 of 8,192 inserts fail (a calculation, given     endpoint key and of the MAC and address (interface 5.2);    seen to fail on the chi rounds
            below the table)                                             a nonlinear tenant term (H17)                               alone); model test capacity; lookup
                                                                                                                                     smoke dense fill; tb long
                                                                                                                                     dense_tables
R13    S    the controller's CLEAR_SLOT for a reported parity error      CLEAR_SLOT re-reads the slot and clears it only while its   Murphi table_commands
            erased a good binding that a move had placed in the slot     parity is wrong, as one operation, else NOT_CLEARED         (BugClearNoReread); scenario
            after the scrub cleared it                                                                                               parity
R14    M    the customer's 88 EBR for the lookup cannot hold the         104 EBR kept, 186 for the device (specification 2)          model test capacity and tb long
            required capacities below the cuckoo load limit                                                                          dense_tables (required
                                                                                                                                     capacities); the EBR count is a
                                                                                                                                     reading of synthesis, not a check
R15    M    128-byte queue cells round a 60-byte frame up to 128         ring allocation in 64-bit words in admission order          queue smoke test
            bytes and halve the frames a queue holds
R16    M    the log takes 32 cycles an entry, but drops can come every   the log is a sample; lost entries are counted in            scenario traffic_basic (240
            27 cycles on four ports                                      LOG_OVERFLOW                                                drops against 64 entries)
R17    M    a bypassed frame's length is unknown when the host queue     a bypassed frame reserves 1,514 bytes                       scenario bypass
            must reserve room
R18    M    a background stash move at an arbitrary time makes command   stash entries move after each DELETE or clear, before the   model test stash_and_full;
            results and placement unpredictable                          next command                                                scenario table_churn
R19    M    the two PLL outputs are related clocks, so the timing run    the crossing is an asynchronous FIFO, which nextpnr         crossing report and hold check in
            would time the Gray pointers against a 2 ns edge distance    reports but never checks, and the crossing report           make full on the committed seed, CI
                                                                         bounds the routed delay of every crossing instead           timing-checks
R20    S    a soft reset that cut a frame in the host queue left it      the port writes an aborted STATUS word while its writer     tb soft_reset_odd,
            open in the transmit FIFO, and the MAC then took the next    is in reset with a frame open                               soft_reset_even
            frame for its rest and discarded it
R21    S    a parity clear met in the middle of an INSERT's search       the INSERT restarts at step 1 after such a clear            Murphi table_moves
            could put one bucket on the path twice, losing a key and                                                                 (BugNoRestart); lookup smoke
            writing back a stale copy                                                                                                restart case
R22    M    the shared resets fan out from one register to all eight     each port synchronizes its own copies of the transmit and   check_kept in CI and make full;
            ports, and synthesis merged every unit's reset copy and      core resets, and every flip-flop on a kept net, of any      911 kept nets, no bit shared, on the
            every synchronizer with the same input into one flip-flop    kind, is marked keep before synthesis (923 cells on         netlist of the release run (537a881)
            that drove the whole device (tx_clk 87.8 MHz, run a-nwl of   62636cc)
            full-size attempt 3)
R23    S    the lookup's 106 EBR read 36-bit words whole, and each       words stored as two 18-bit halves, read and written in      runs lookup-harness (routes
            output fed compare, parity and extraction, so the wiring     two cycles, with the EBR output register on                 alone), full-size attempt 2
            along the EBR rows did not route
R24    S    the placer puts a port's FIFO EBR and MACs near the core     three registers between the DDR cells and each MAC;         timing report of make full;
            logic they serve, up to 90 columns from the port's pins,     registered stream stages on the streams that cross the      full-size attempt 10 met every port
            and the return path crosses the device in one cycle          device                                                      clock on all four seeds
R25    S    the lookup's round-robin grant was combinational from four   the grant is chosen in the free cycle after each grant and  full-size attempt 3, run a-nwl;
            parsers' valid flags into the ready flags, the request       registered                                                  lookup smoke latency
            multiplexer and the engine's state (14.9 ns routed)
R26    M    the frame reports (4 x 712 bits) and lookup requests (4 x    the log takes one registered row of 128 bits at a time;     a reading of the router2 heatmap of
            330 bits) were the most congested net groups after the       requests cross in two 176-bit halves                        full-size attempt 3, not a check
            lookup's own                                                                                                             (the flow now uses router1)
R27    S    a soft reset that cut a host frame on the return path        the return path discards the rest of a frame cut by a       tb soft_reset_return_frame,
            sent its tail as a new frame with a bad FCS                  core reset; the network port ends the cut part with TX_ER   soft_reset_return
R28    M    a PHY toggling RX_DV every few cycles lost port events,      each event kind is counted in its own clock and the count   tb rx_dv_storm_counters; mac unit
            because each event kind crossed by one toggle                crosses in Gray code                                        smoke test, RX_DV toggling case
R29    M    TIMESTAMP_HI read undefined data before the first            the kept half is cleared by the global reset                unit regbus_corners
            TIMESTAMP_LO read
V1     S    a tagged frame with VID 100 has 0x0064 in lanes 2 and 3 of   on the tag word the parser captures the TCI and disables    scenarios tagged_traffic (TCI
            word 3, which the parser took as IPv4 bytes 0 and 1, so the  every other capture, check and checksum term of word 3      0x0000, 0x0064, 0xFFFF, both
            version check failed and the checksum gained 0x0064; only                                                                families), tagged_cases; model
            TCI 0 passed                                                                                                             test outer_tag; parser smoke tag
                                                                                                                                     cases
V2     S    a registered output enable loads 1 at the last falling edge  the output enable registers in the I/O cells are cleared    tb qspi_read_release,
            of a one-word read, and with no further sck edge the         asynchronously while cs_n is high                           qspi_master_checks; unit regbus
            engine drives qspi_io into the next command                                                                              "qspi_io released while cs_n is
                                                                                                                                     high"
V3     S    a holding-register load on the falling edge depends on the   the completing rising edge sets a load-pending flag that    tb qspi_command_last_fall; unit
            bit counter that cs_n clears, so cs_n rising with the last   cs_n does not clear, and the falling edge loads from it;    regbus "four commands, each
            falling edge loses the command word or toggles over a        the controller's time from the last falling edge to cs_n    once"; recovery row of the I/O
            partly loaded register                                       high is an assumed budget figure                            report in make full
V4     S    output enables held off until cs_n rises blank the first     a blanking flag, set by the global reset and cleared while  tb qspi_first_read_reset,
            read after a reset during which cs_n stayed high             cs_n is high after the release, holds the enables off and   qspi_first_read_pll,
                                                                         ignores the request toggles                                 qspi_reset_cut
V5     S    a passed frame that fails its outer FCS before sending, or   the tenant counters take the final outcome at frame end;    tb discard_flush_queued,
            is discarded in a queue, changes neither a host port's       DISCARDED and DISCARDED_BYTES per host port; the            discard_link_down_queued,
            delivered nor its discarded count while its tenant's passed  reconciliation equations of the interface, section 7.3      discard_clock_lost_sending,
            count holds it                                                                                                           outer_fcs_before_start,
                                                                                                                                     outer_fcs_after_start,
                                                                                                                                     discard_bypass_oversize,
                                                                                                                                     queue_full_host_down,
                                                                                                                                     selftest_reconcile; the
                                                                                                                                     equations at the end of every
                                                                                                                                     tb test
V6     M    32 ns were added to the latency for the tag, which precedes  no allowance; the tagged latency is measured                tb latency_tagged
            the first inner byte from which latency is measured
V7     M    register stages on the binding outputs make the verdict      the verdict time is a figure of the specification,          tb latency, latency_tagged;
            longer than the plan's 16 cycles                             section 7.3, and the latency is measured again              lookup smoke test
R30    M    the worst core_clk paths of the first full-size run of the   in_ready is a register equal in every cycle to the gate     stream_slice check in every
            release 1.1 RTL each crossed the device twice in one cycle:  (simulation check); each parser takes the ready flag        simulation; tb CI set; full-size
            a stream slice's in_ready gate, placed with the slice, took  through a kept register; the result EBR write is            run 1.1-B
            the parser's slot count to the host queues and back; one     registered one edge before the commit makes it readable
            gate of the ready flags fed all four parsers; the engine's
            result multiplexer drove the result EBR on the far side
R31    M    STATUS showed the engine idle for one cycle at the end of a  busy is a register one cycle behind its terms, which        engine and lookup checks in every
            command before its result was counted, and the busy gate     clears in the cycle the result is counted; the engine       simulation (busy, job kind, last
            lay 47 rows from the read multiplexer (seed 1 of full-size   keeps a copy of job_table; the command RAM reads through    row, sweep copies), each seen to
            run 1.1-B); in the lookup harness the job table register     the block's output register; the sequencer reads            fail on a planted fault; the table
            fed both the tables' address logic and the stash selection,  registered opcode and last-row flags; each table takes the  and ready copy checks went with
            the command RAM's 5 ns output crossed the engine, one sweep  sweep flag, and the arbiter the ready flag, from a kept     their copies (row H4); lookup
            gate reached the stash logic of all three tables, the ready  register of its own; the job kind is a sum of one-hot       harness on three seeds
            output pulled the arbiter's flag away, and the job kind had  terms
            six LUT levels
R32    M    the worst core_clk paths of the full device with the R31     the receive gating takes port_up through a kept register    return path checks in every
            changes were single nets that crossed the device: a port's   in the port, the interrupt and STATUS through a kept        simulation (late counts, start),
            port_up register, placed by its receive gating, fed the      register in the register block with its reset; the held     each seen to fail on a planted
            interrupt status 6.83 ns away (seed 3 of run 1.2-B) and the  and complete counts take the take and status flags one      fault; return path smoke test (15
            FIFO read side (run 1.2-A); a return path's take flag drove  cycle late and the start rule subtracts them                words held behind a frame); release
            its held count beside the buffer 4.25 ns away (seed 1 of                                                                 run 1.2
            run 1.2-B)
R33    M    a parser spreads over 30 to 70 columns between its port,     none: a second stream stage beside each parser was routed   release run 1.2; full-size run
            the lookup and the host queues, and its stream stage's       in full-size run 1.3-B, where the committed seed missed on  1.3-B
            valid and data reach the field decode and the capture        the same family from the new stage, and was taken out; the
            enables across that span in front of five LUT levels (seeds  parser's capture enables would need a register stage of
            1 and 4 of release run 1.2 miss core_clk at 96.13 and 94.09  their own (README, known issues)
            MHz)
R34    M    with the parser's pick stage, three seeds of four ended in   the buffer's read enable comes from a kept register loaded  return path smoke test and the
            a return path, whose logic is placed by its host port and    with its next value, beside a local copy, and the output    checks in every simulation (read
            its buffer and output register by its network port: the      register loads from a stream stage whose input is loaded    enable copies equal, rule held),
            combinational read enable and output load enable were        from registers only                                         each seen to fail on a planted
            placed beside the far registers and came back across the                                                                 fault; check_kept (both copies
            die (seeds 2 and 4 of full-size run 1.3-C, 86.0 and 93.95                                                                kept); full-size run 1.3-D
            MHz)
R35    M    with the late checks the logic cells took 72.3% of their     synthesis maps each unsigned compare with a constant to     parser smoke test (replay check,
            sites against the 70% that nextpnr's static placer spreads   logic rather than to a CCU2C carry chain, and the parser's  seen to fail on a planted fault in
            to; its legalisation then grew the placed wirelength by      replay reads a distributed-RAM copy of the capture written  the copy); full-size run 1.3-E
            about 30% over run 1.3-C, and no seed of full-size run       with it, in place of a 16-to-1 multiplexer of the
            1.3-D had routed after 6,600 s                               capture's words: 57,306 logic cells, 68.5%
R36    M    with the logic cells under the placer's aim, the worst       the timer's end is registered before it sets the scrub      lookup smoke test and scrub_repair,
            paths of runs 1.3-E and 1.3-F each crossed the die because   flag; each parser's request valid flag is a register, one   table_commands_scrub; parser smoke
            one end was placed by other loads: the engine's scrub flag   cycle later, cleared by the grant; flow/port_ebr.py holds   test (cycles per frame, copy equal
            by its timer while the sequencer clears it (1.3-E seed 1,    the 32 port FIFO EBR in the EBR rows beside their pins;     to its flag, seen to fail on a
            79.76 MHz), a parser's target flag, which selects 200        the response registers take a kept copy of the probe flag   planted fault); full-size runs
            request bits, into the lookup's arbiter (1.3-E seed 2,       that clears itself                                          1.3-G and 1.3-H
            91.76 MHz), a network port's transmit FIFO whose EBR lay at
            column 99 (1.3-E seed 2, tx_clk 108.07 MHz), and a parser's
            probe-in-flight flag by the lookup's response output while
            its clear lies beside the parser (1.3-F seed 3, 80.10 MHz)
R37    M    the port FIFO EBR held beside their banks slowed the         no placement is fixed by default; the word multiplexer      host queue smoke test and tb tests
            router (5% to 25% more arcs left than without the hook,      reads kept copies of the half and head registers, and the   (copies equal to their originals,
            no seed routed in run 1.3-I); without the hook, a host       scan lines a kept copy of the ring loaded from the ring,    each seen to fail on a planted
            queue's half flag placed by its prefetch rows 99 columns     so each long net runs from register to register             fault); full-size run 1.3-K
            from its take logic (1.3-J seed 3, 67.11 MHz) and the
            counter scan's select ring 105 columns from a port's line
            pick (1.3-J seed 2, 96.49 MHz)
R38    M    no seed of 8314023 routed in four hours (run 1.3-K);         the report's capture is read from a copy in distributed     parser smoke test (rows read
            against run 1.3-C the parsers held 5,318 more flip-flops,    RAM of two halves, written with the capture, through a      against a register of the capture,
            2,048 of them in the capture copies of the four report       written mask; 2,428 fewer flip-flops in synthesis           seen to fail on a planted fault);
            registers                                                                                                                register-bus test; tb scenarios
                                                                                                                                     (drop log against the model);
                                                                                                                                     full-size run 1.3-M
R39    M    the scan's advance was decoded from the spare register's     the spare counts as full from the first cycle the hold is   register-bus test (copies equal to
            four bits and reached the pending counters of every port on  not taken, so the advance is a register, and each port's    the advance, seen to fail on a
            one net (1.3-M seed 3, 95.12 MHz, 5.42 ns to port 1)         lines take a kept copy of it                                planted fault); full-size run 1.3-N
W1     S    holding a frame's STATUS word in the parser until its        the pending STATUS word and the frame report wait in        tb line_rate_nd_four,
            target probe answers costs about 125.7 cycles for the        registers of their own while the parser goes on with the    line_rate_nd_three,
            smallest advertisement, against one every 121.6 at line      next frame, which cannot send a word before its own         line_rate_nd_mixed_four,
            rate, so the receive FIFO overflows after about 455 frames   verdict; the parser's cycles per smallest advertisement     line_rate_nd_mixed_three; parser
                                                                         under four-port contention are a figure of the              smoke test (cycles per smallest
                                                                         specification                                               advertisement)
W2     S    a solicitation from :: behind a hop-by-hop and a             every frame from :: gets its first verdict from the         tb nd_latency; nd_cases (UDP and
            destination-options header has its ICMPv6 type at inner      endpoint alone, and a late outcome drops it with            advertisement from ::)
            byte 78, so waiting for it breaks the 1.5 µs latency, and    ``BINDING_MISS`` unless it is a solicitation whose target
            admitting every frame from :: delivers unbound traffic       probe hits
W3     S    a second probe that repeats the endpoint lookup can see a    the target probe carries the first verdict's tenant and     tb nd_probe_race; lookup smoke
            replaced endpoint entry and pass a frame for a tenant        endpoint and reads only the binding table; the interface    test (binding-only request);
            that no table state allows                                   states that the two lookups can see different engine steps  model test between_probes
W4     S    a limit on the extension chain drops bound TCP and UDP       the chain is walked to its end at stream rate; only a       late-checks smoke test; nd_traffic
            frames behind long routing headers, and passes a first       chain that does not end inside the payload is               and nd_cases (SRv6 header of 136
            fragment whose ICMPv6 header lies in the next fragment       ``INNER_TYPE``, and a first fragment that ends at ICMPv6    bytes, three-header chains, first
                                                                         with an ND type or a type beyond the frame is dropped       fragments)
W5     S    a redirect whose target is another tenant's address, with    the target of a redirect is probed as for an                nd_cases and nd_traffic (redirect
            a target link-layer option of the sender's MAC, poisons      advertisement, with ``ND_TARGET``                           to another tenant's address
            the victim's cache                                                                                                       dropped, one bound to the sender
                                                                                                                                     passed)
W6     M    an advertisement with *L* = 62 has its target past the       an ND message whose fixed part does not end inside *L*      late-checks smoke test; nd_cases
            frame; it got ``OUTER_LENGTH`` for a correct outer length,   and the IPv6 payload is dropped with ``INNER_TYPE`` at      and nd_traffic (truncated
            and a parser waiting for the target would hold its STATUS    the frame's end                                             messages of every length)
            word for ever
H1     M    the engine's scrub flag was cleared combinationally by the   the clear is a register loaded by the start, one cycle      lookup smoke test (one scrub row
            sequencer, 60 to 106 columns away, and ended four seeds of   later, and the sequencer starts no scrub in that cycle; a   per tick, seen to fail on the
            full-size runs 1.3-N and 1.3-O at 72.30 to 95.81 MHz; a      tick in the start's cycle stands for a row of its own and   combinational clear and on planted
            timer tick in the cycle of a scrub's start was lost (8 of 8  a tick wins over the clear                                  faults); engine check (ticks
            in the lookup smoke test)                                                                                                against rows); full-size run 1.4-A
H2     M    the return path decoded its near word 65 columns from the    the status flag is decoded in front of the near stage and   return path smoke test and checks
            register and drove its buffer EBR and counts from a          registered with the word; the write enable, word and        in every simulation (late counts,
            combinational write enable (1.3-P seed 2, 94.18 MHz)         status flag are registered, and room and full are taken on  pointers, occupancy flags, each
                                                                         the occupancy, which counts the word in flight              seen to fail on a planted fault);
                                                                                                                                     return path alone on three seeds;
                                                                                                                                     full-size run 1.4-A
H3     M    the host queue writer's row stage ran from low_valid         the row and spare registers load in every cycle in which    host queue smoke test and a writer
            through five LUT levels to the enable of spare_data (host    they hold no row to keep, so their enables come from flip-  check (no spare row without an
            queues alone, seed 2, 132.86 MHz)                            flops                                                       offered row, seen to fail on a
                                                                                                                                     planted fault); host queues alone
                                                                                                                                     on three seeds
H4     M    the engine's copy of the job table, the arbiter's copy of    the merged copies are removed and the report reads the      kept-copy check (a fold of the
            the ready flag and the parity report's row and bank          IPv6 binding table's copy of the job; the sweep flag is     sweep pairs seen to fail); sweep
            register were merged into their originals by synthesis, and  three kept registers, one for each table, listed as pairs   check in every simulation; lookup
            the three sweep copies were one flip-flop, so the RTL        for the kept-copy check; a stash job loads only the slot's  alone on three seeds
            described copies that the netlist did not hold; the one      two low bits
            sweep gate of 1,904 loads ended the lookup alone at 126.61
            MHz on one seed
H5     M    the model, the scenario expectations and the late-check      every network frame of the ND, tagged and directed          make decode (1,943 frames, seen to
            smoke test's reference were each written from the            scenarios and of the testbench's nd_* tests is decoded by   fail on a planted misparse)
            interface's text, so a misreading shared by all three would  scapy and compared with the model's parse, field by field,
            pass                                                         with the interface's own rules listed as exceptions
H6     M    in the pending STATUS tests the port went down only after    a flush and an in-band link loss of the frame's host port,  tb nd_pending_host_flush,
            the window, the host port never went down, and each test     and a link loss of its uplink, are aimed inside the         nd_pending_host_link,
            ran on one seed                                              measured window on two seeds each                           nd_pending_link and their second
                                                                                                                                     seeds (each seen to fail with the
                                                                                                                                     event outside the window)
H7     M    only single-write commands were raced against the two        an INSERT whose one-move path moves the target or the       tb nd_race_target, nd_race_source
            lookups of an advertisement, not an INSERT that moves a      source binding is swept across both lookups                 (seen to fail on an engine that
            binding along its cuckoo path                                                                                            overwrites before it copies)
H8     M    release 1.3 gave the first-byte latencies of 81c29e7 to the  none needed: the tests measure at the pins, and the         tb latency, latency_tagged,
            digit although each host queue admits a cycle later          queue's reader starts a frame ten cycles after the grant,   nd_latency; run record Release 1.4
                                                                         from a snapshot of its first row, which the admission       Hardening
                                                                         register does not delay
H9     M    the counter scan's advance decision, four LUT levels from    the decision is registered once and the ring and the port   checks in every simulation (advance
            the register bus's read request, reached each port's kept    copies load from that register alone, a cycle later; two    one cycle after the decision, no
            copy of the advance in the same cycle across the die (full-  more spare registers take the sums on their way when the    sum into full spares, events
            size run 1.4-A seed 4, 98.42 MHz; committed seed of run      scan stops                                                  counted equal to amounts issued and
            1.3-P)                                                                                                                   held, each seen to fail on a
                                                                                                                                     planted fault); tb CI set; counter
                                                                                                                                     block alone on three seeds
H10    M    a parser's target flag was cleared by a LUT that also read   the lookup exports the next value of its response valid,    parser checks in every simulation
            the lookup's response valid and grant, which the placer put  and each parser loads a kept copy from it, which the        (copy equal to the lookup's
            beside the lookup, so the flag's loop crossed the die twice  flag's clear and the main response decode read              register, seen to fail on a copy a
            (full-size run 1.4-A seeds 3 and 1, 98.58 and 95.55 MHz)                                                                 cycle late in the parser and top-
                                                                                                                                     level testbenches); kept-copy
                                                                                                                                     check; parser alone on three seeds
H11    M    a parser's flag that waits for the target probe's grant is   the probe's grant is taken into a parser register whose     parser checks in every simulation
            cleared by a LUT that reads the lookup's registered grant,   only lookup input is the grant; the waiting and in-flight   (flags equal to flags cleared by
            which the placer put beside the lookup, so the flag's loop   flags change from it a cycle later, and the parser reads    the grant directly, seen to fail on
            crossed the die twice (full-size run 1.4-B seed 2, 94.07     each flag combined with the taken grant, so both change in  a waiting flag that ignores the
            MHz)                                                         the same cycles as before                                   taken grant); parser alone on three
                                                                                                                                     seeds
H12    S    a header field was read from FCS bytes: a 52-byte VXLAN      a field counts only when its last byte lies before N - 4,   tb fcs_runt_vni_low_byte_rx_error,
            runt whose VNI's low byte was the first FCS byte was looked  which the parser learns from the next word offered; a       fcs_ipv6_vni_in_fcs_outer_header,
            up and charged to a tenant, IPv6 tunnel frames cut inside    field in the FCS leaves the frame to step 8, a binding key  fcs_outer_and_inner_fields_not_read;
            the VNI were OUTER_LENGTH, not OUTER_HEADER, and an ND       in the FCS makes an endpoint-only request that does not     scenario directed_fcs_fields; model
            target cut by the FCS made a target probe                    admit, and a target probe waits until its target is known   fcs_fields, late_target_in_fcs;
                                                                         to end before N - 4; the model reads every field against    late-check and parser smoke tests;
                                                                         N - 4                                                       parser checks in every simulation
H13    S    a frame whose last byte was received just before its port    at port down the read side first delivers every word        tb
            went down was counted in RX_GOOD and RX_OVERFLOW and         written, closes a frame still open with an aborted STATUS   link_down_after_frame_counted_good,
            dropped, because port down reset the receive FIFO's read     word, and only then resets both sides of the FIFO; the      flush_after_frame_counted_good,
            side and aborted the frame the reader had open               receive MAC runs 8 core cycles into the drain, so that      flush_right_after_frame_counted_good,
                                                                         a frame already at its end writes its STATUS                host_flush_after_return_frame_sent_whole,
                                                                                                                                     host_flush_right_after_return_frame_sent_whole,
                                                                                                                                     flush_inside_frame_aborted; MAC
                                                                                                                                     smoke test
H14    M    from random power-up values the engine's job-kind check      the check's start flag is cleared in reset and the check    tb power_up_global_1 to 8,
            fired from the release of reset until the first job, the     is gated by it; the QSPI framing and the behavioural I/O    power_up_soft_1 to 8,
            QSPI io pins were driven while cs_n was high and the first   cell start at their clear values in simulation, as the      power_up_scrub_1 to 8
            read was not driven at its sample point                      device holds them clear while cs_n is high
H15    M    make full ran the hold check on the committed seed only,     the hold check and the I/O figures run on every seed's      timing-check self-tests
            and a seed counted as meeting timing from nextpnr's fmax     SDF, and a seed meets timing only when setup, hold and the  timing_hold_committed,
            section, which is setup alone                                QSPI budget pass                                            timing_hold_other,
                                                                                                                                     timing_hold_missing,
                                                                                                                                     timing_hold_unparsed,
                                                                                                                                     timing_io_other
H16    M    with the changes of release 1.5 the logic cells took 70.10%  adders and subtracters of up to ten result bits outside     full-size runs 1.5-B (70.10%) and
            of their sites in nextpnr's count, above the static          the lookup are mapped to LUT4s, because nextpnr adds four   1.5-D (69.57%), same RTL; CI
            placer's aim of 70%, so it placed no spacers among them;     logic cells to every carry chain, except the port FIFOs'    synthesis and pack; units alone
            legalisation added 169,000 to 181,000 to each seed's         pointer arithmetic above six bits: 69.53% of the sites      on three seeds
            wirelength, and three seeds of run 1.5-A had 44,000 to       (six bits for all until caa5991); the flow stops a seed
            75,000 arcs left after two hours of routing                  after five hours, not four
H17    S    one set of addresses and MACs repeated in consecutive        bit i of the tenant term is three balanced, non-affine      check hash_spread in model-test
            tenants filled whole cosets of the tenants' subspace under   4-input tables over tenant bits of its own and two bits of  (the reported plan and twelve
            the linear tenant term: of 8 IPv6 keys in tenants 53 to      the other bank's key index, XORed, which keeps two logic    repeated-tenant plans, 40 bases
            180, insert 1,023 returned FULL, and 41 of 320 such plans    levels after the tenant (interface 5.2)                     each, seen to fail on the hash of
            fell below the bucket floor                                                                                              release 1.5)
H18    S    a receive clock that stopped inside a frame and started      the drain halts the receive MAC through an asynchronous     tb clock_pause_near_frame_end,
            again 650 to 722 ns later let the MAC write the cut frame's  reset a fixed 8 core cycles after port down, which gates    clock_pause_near_frame_end_sweep,
            rest after the drain had closed it, so it was counted twice  the words and events it holds; a frame start check ahead    clock_stop_after_sfd; MAC smoke
            as aborted, and a frame stopped 1 to 12 bytes after its SFD  of the MAC counts frames begun, and the drain closes a      test
            was counted nowhere, because the MAC's reset waited for      frame begun with no word read as aborted
            receive clock edges and the abort needed an opened frame
H19    M    make full stopped at its run record when the committed seed  every step after routing runs whatever an earlier one       timing-check self-tests
            had no report, before the other seeds' hold checks, and the  found, and the timing report names a seed stopped by the    timing_stopped,
            timing report said only that a seed had not finished         time limit and its last router progress                     timing_stopped_placing,
                                                                                                                                     timing_stopped_others
H20    S    a frame that the receive drain ended as aborted after 13     the port offers a DATA word only with a word of its frame   tb clock_stop_vni_cut_port_drop,
            DATA words had its last four bytes read as data, because     behind it in the FIFO, and once the drain trusts the FIFO   clock_stop_vni_whole_tenant_drop
            the drain closed it with the aborted STATUS word right       a cut frame's last word leaves as a LAST word of four
            after a DATA word while the parser counts a DATA word as     bytes, so every field is read against N - 4 (specification
            five bytes or more: the VNI of a VXLAN frame stopped after   1.1)
            byte 60 (N = 52) was read and the drop charged to the
            tenant
H21    M    the transmit FIFO's read side took the MAC's ready into its  a registered one-word stage lies between each transmit      MAC smoke test; tb latency and the
            output enables in the cycle in which its valid reached the   FIFO and its MAC and between each host queue and its port,  long runs at line rate; run 1.6-F
            MAC, and each host queue's take logic took its port's FIFO   and the MAC's start threshold counts the word it holds
            ready across the die in the same way, so one path crossed    (specification 7.1 and 7.5)
            the distance twice: tx_clk 107.84 MHz on seed 1 and
            core_clk 90.60 MHz on seed 4 of run 1.6-E
H22    S    a bypassed frame of 1,513 bytes without FCS, tagged or not,  when a bypassed frame's limit ends in a DATA word, the      tb bypass_near_limit; parser smoke
            left with the first byte of its FCS as data under a new      parser takes the next word before it sends the last output  test
            FCS, because the parser ended its output at the 1,514-byte   word, and the output ends at N - 4 when that lies before
            limit in the frame's last DATA word and the LAST word of     the limit (specification 7.2)
            one byte that follows, which shows where the FCS starts,
            came after the end was sent
H23    M    each port's flip-flops formed 45 to 48 clock and LSR pairs,  synthesis turns each synchronous reset of fewer than eight  placement trials (run record
            many of them synchronous resets of a few flip-flops, and a   flip-flops into logic before its flip-flop mapping, which   Control Sets of the Release 1.6
            logic tile takes the flip-flops of one pair only, so         leaves 30 to 32 pairs a port (specification 2)              Netlist); run 1.6-H
            legalisation left 581 port flip-flops more than 40 tiles
            from their port on seed 3 of the netlist of 5601d18; the
            missed paths of runs 1.6-E and 1.6-F ended on registers
            left far from their unit
=====  ===  ===========================================================  ==========================================================  ===================================

The figures of R12's failing case are a calculation. A dense plan of 32
tenants, each with 256 consecutive addresses whose MACs follow the address,
varies 13 bits of the key: 8 address bits, which the MAC repeats, and 5
tenant bits. A linear hash gives each bank's index as the product of a fixed
random 9 by 13 matrix over GF(2) with those bits. Such a matrix has rank
below 9 with a probability of 6.1%, or 11.8% for either of two banks. A bank
of rank 8 reaches 256 of its 512 buckets, so the IPv4 table holds 7,680
slots and 4 stash entries, and 508 of 8,192 inserts fail.

The check hash_spread loads each plan of the following table into empty
tables of the reference model through its INSERT, the first from the base
given and every other one from 40 random bases. It fails on a FULL, on a
stored key that is not found again, or on a bank whose hash reaches fewer
than 400 buckets with 1,024 keys or 500 with 8,192. A uniform hash gives
1,024 keys 443 buckets on average. The table gives the least number of
buckets that the hash reaches in a bank over the bases, with the hash of
interface 5.2 and with its two chi rounds alone at offsets (1, 2) and (11,
29), and the FULL results of the latter. The binding rows of the last two
columns were measured with the linear tenant term of release 1.5.

================================================  =====  =====  ==========  ==============
Plan                                              Keys   Hash   Chi alone   FULL, chi
                                                                            alone
================================================  =====  =====  ==========  ==============
VNI 0xB8C000 + *i*, source ::ffff:10.168.198.184  1,024  438    128         268
consecutive VNIs, one IPv4 source                 1,024  421    243         70 in 3 bases
consecutive VNIs, one IPv6 source                 1,024  417    128         1
consecutive IPv4 sources, one VNI                 1,024  428    188         394 in 2 bases
consecutive IPv6 sources, one VNI                 1,024  429    254         0
consecutive VNIs and IPv4 sources                 1,024  429    412         0
32 IPv4 sources by 32 VNIs                        1,024  420    249         0
IPv6 bindings, one tenant                         1,024  429    410         0
IPv6 addresses shared by 32 tenants               1,024  428    400         0
IPv4 bindings, one tenant                         8,192  512    512         0
IPv4 bindings, MAC from the address               8,192  512    512         0
IPv4 bindings, 32 tenants by 256                  8,192  512    512         0
256 IPv4 keys shared by 32 tenants                8,192  512    512         0
================================================  =====  =====  ==========  ==============

With the hash of interface 5.2 no plan returns FULL, and no insert needs
more than two moves. The linear tenant term of release 1.5 filled whole
cosets of the tenants' subspace when one set of {address, MAC} keys was
repeated in consecutive tenants (H17). The check therefore also loads the
plans of the following table, the first from the base given and every other
one from 40 random bases of a seed of their own, and compares the least
number of buckets reached in a bank with the hash of release 1.5 on the
same bases.

================================================  =====  =====  ===========  ===============
Plan                                              Keys   Hash   Release 1.5  FULL, release
                                                                             1.5
================================================  =====  =====  ===========  ===============
8 IPv6 keys in tenants 53 to 180, MAC             1,024  434    384          1
8a:27:c7:d7:3d:d0 + *i*, address
0742:02f4:710f:f817:3a69:dad5:8ee5:0c68 + *i*
4 IPv6 keys in 256 tenants                        1,024  428    256          13 in 2 bases
8 IPv6 keys in 128 tenants                        1,024  430    328          0
16 IPv6 keys in 64 tenants                        1,024  426    373          0
32 IPv6 keys in 32 tenants                        1,024  427    390          0
64 IPv6 keys in 16 tenants                        1,024  426    400          0
128 IPv6 keys in 8 tenants                        1,024  429    407          0
4 IPv4 keys in 256 tenants                        1,024  424    236          0
8 IPv4 keys in 128 tenants                        1,024  429    256          0
16 IPv4 keys in 64 tenants                        1,024  426    270          0
32 IPv4 keys in 32 tenants                        1,024  426    362          0
64 IPv4 keys in 128 tenants                       8,192  512    512          0
1,024 IPv4 keys in 8 tenants                      8,192  512    512          0
================================================  =====  =====  ===========  ===============

With the hash of release 1.5, 91 of the 962 plans of the check fail. With
one order of tenant bits shared by all nine index bits, the buckets that a
bank reached over 1,000 bases had a standard deviation of 15 to 20, against
10 for a random tenant function, and 2% to 5% of the banks fell below the
floor. A
tenant term of the tenant alone still lets two keys of a template whose key
indices agree in a bank share that bank's bucket in every tenant, which
took a bank of 4 keys in 256 tenants below the floor in about 1% of the
bases. With the other bank's key index in the term, no bank of 2, 4, 8 or
16 keys in 512 to 64 tenants fell below 407 buckets over 500 bases, and the
standard deviation was about 7, as for a uniform hash. These trials were run on
the generator's functions in Python and are not part of the check.
