=========================
Design Review Findings
=========================

.. ---------------------------------------------------------------------------
.. design_review.rst : faults found in the plan, fixes and their tests
.. ---------------------------------------------------------------------------

1 Findings
==========

The plan was reviewed before design work by working concrete cases through
it and recomputing its budgets. Each finding below shows a failing case. The
plan was corrected for each, and no requirement was eased. The test or run
that would fail if the fault came back is named in the last column, and one
marked *not yet written* does not exist yet. Severity is S (serious, a
requirement is broken) or M (minor, a figure or a corner case).

The findings are given in the following table.

=====  ===  ===========================================================  ==========================================================  ===================================
Ref    Sev  Failing case                                                 Fix                                                         Test or run
=====  ===  ===========================================================  ==========================================================  ===================================
R1     S    cs_n used as a reset released through two sck edges loses   cs_n clears only the bit counter and phase, asynchronously  directed test qspi_framing
            the command's two nibbles, and cs_n rising 10 ns after the  both ways; the toggles and holding registers take only
            last edge clears the request before the core sees it        the global reset, and the core completes each word
R2     S    the clock monitor compared 320 changes per window with      accept 314 to 326 changes in 1,024 core cycles, divider     directed test port_monitor
            1,280, so every port stayed down; a PHY keeping RXC with    outside the port reset, and 1 ms of good clock and link
            the cable out flapped once a millisecond                    before a port comes up
R3     S    a soft reset cleared the core half of a toggle crossing    both halves of every register-bus crossing and the soft     directed test soft_reset
            after an odd number of words, so the write that set it     reset bit take only the global reset; the bit clears
            was replayed for ever                                       itself after the sweep, and writes meanwhile are counted
R4     S    a 60-byte inner frame cut through and ended with a good    the parser marks bad any frame with bytes after IP end      directed test trailer_and_short
            FCS 8.5 µs before its 1,000-byte trailer's bad outer FCS   + 4 or ending before it; the MAC appends the FCS only
            arrived                                                     after the status (FCS hold)
R5     S    a cuckoo move rewrote a corrupted binding with fresh        parity checked on every word the engine reads, a bad slot   directed test parity_on_path;
            parity, so a frame from the wrong endpoint was admitted     is never copied but cleared and reported; CLEAR_SLOT and    model table_moves
                                                                        a scrub added
R6     S    QSPI read data launched on the falling edge at 50 MHz had   the controller samples half a cycle late at 50 MHz, and     interface budget 8.2; directed test
            −0.1 to +0.9 ns of margin at the pins                       on the rising edge at 33 MHz or below (assumed)             qspi_sample_point
R7     M    counters and log needed 20 EBR, not 16                      log of 64 entries in 4 EBR                                  synthesis utilisation report
R8     M    three host ports were called not oversubscribed, but        oversubscription defined by wire time beyond the buffer;   long test line_rate (traffic mix
            1,514-byte frames load them to 129%                         mixed sizes only on four host ports                         stated)
R9     M    an inner frame with an 802.1Q tag never issued a lookup,    every tunnel frame issues at least the endpoint half, and  scenario inner_types
            so its drop was charged to the port                         inner-format drops go to the tenant
R10    M    the drop-log read rate was stated as 1 million entries a    about 176,000 entries a second                              specification 8.6
            second
R11    S    with the bypass bit set, a tunnel frame made unparseable    bypass only untagged ARP and IPv4 or IPv6 packets that      scenario bypass
            (IPv4 fragments, options, an outer VLAN tag) went           pass the outer header checks and are not UDP to 4789 or
            unchecked to a host whose own stack decapsulated it         6081; every other non-tunnel frame is dropped
R12    S    a fixed linear hash on dense address plans has rank below   a nonlinear mix (two rounds) before the fold of the MAC    model test capacity_dense; lookup
            9 with about 12% probability, so a bank reaches 256         and address and of the endpoint key; full-rank tenant      unit test dense_fill
            buckets and over 500 of 8,192 inserts fail                  matrices
R13    S    the controller's CLEAR_SLOT for a reported parity error    CLEAR_SLOT re-reads the slot and clears it only while its   model table_commands; directed test
            erased a good binding that a move had placed in the slot    parity is wrong, as one operation, else NOT_CLEARED         clear_slot_good
            after the scrub cleared it
R14    M    the customer's 88 EBR for the lookup cannot hold the        104 EBR kept, 170 for the device (specification 2)          synthesis utilisation report
            required capacities below the cuckoo load limit
R15    M    128-byte queue cells round a 60-byte frame up to 128        ring allocation in 64-bit words in admission order          unit test queue
            bytes and halve the frames a queue holds
R16    M    the log takes 32 cycles an entry, but drops can come every  the log is a sample; lost entries are counted in            scenario log_overflow
            27 cycles on four ports                                     LOG_OVERFLOW
R17    M    a bypassed frame's length is unknown when the host queue    a bypassed frame reserves 1,514 bytes                       scenario bypass
            must reserve room
R18    M    a background stash move at an arbitrary time makes command  stash entries move after each DELETE or clear, before the  model test stash_reinsert
            results and placement unpredictable                         next command
R19    M    the two PLL outputs are related clocks, so the timing run   the crossing is an asynchronous FIFO, the relation is       full-size run record
            would time the Gray pointers against a 2 ns edge distance   ignored and the routed delay is bounded instead
=====  ===  ===========================================================  ==========================================================  ===================================
