======================================
Tunnel Egress Engine Specification
======================================

.. ---------------------------------------------------------------------------
.. specification.rst : architecture, units, budgets and crossings
.. ---------------------------------------------------------------------------

1 Design
========

The engine is a SystemVerilog design for the LFE5U-85F in speed grade 7 and
the CABGA554 package. It sits between four network RGMII ports and four host
RGMII ports. A frame received on a network port is parsed, its outer headers
are removed, and its inner frame is checked against an endpoint table and a
binding table before it is cut through to a host port. A frame received on a
host port is sent unchanged out of the network port with the same number. A
board controller writes the tables and reads counters and the drop log over
QSPI. What is seen at the pins and registers is given in the Tunnel Egress
Engine Interface, and this document describes how the design achieves it.

A frame from a network port passes these units in order:

1. The receive MAC (receive clock) removes the preamble, checks the FCS and
   writes 36-bit stream words into its receive FIFO, which crosses to the
   core clock.
2. The parser and realigner (core clock) checks the outer headers, builds the
   lookup key and holds the frame in the receive FIFO until its verdict.
3. The chained lookup finds the endpoint entry, then the binding entry, and
   returns a verdict.
4. The parser asks the host output queue named by the endpoint entry for
   room, and streams the realigned inner frame into it.
5. The host output queue cuts the frame through to the transmit FIFO of its
   host port, which crosses to the transmit clock.
6. The transmit MAC adds the preamble, pads the frame and appends a new FCS
   once the outer frame's status is known.

Every frame of a network port ends in one frame report to the counter block,
which updates a tenant or port counter and offers dropped frames to the log.

1.1 Stream words
----------------

All frame paths carry 36-bit stream words: 32 data bits and a 4-bit tag. Byte
*k* of a frame is in lane *k* mod 4, bits [8(*k* mod 4)+7 : 8(*k* mod 4)]. The
word kinds are given in the following table.

=========  ======  =========================================================
Kind       Tag     Content
=========  ======  =========================================================
DATA       00xx    four bytes
LAST       01nn    the frame's last *nn* + 1 bytes
STATUS     1000    bit 0 good, bits 1 to 7 fcs, rx_er, runt, oversize,
                   truncated, aborted and length errors, bits [31:16] the
                   frame's byte count, held at 65,535 for longer frames
=========  ======  =========================================================

Every frame is DATA words, one LAST word and exactly one STATUS word. A
frame can be a STATUS word alone. On every stream, a DATA word is followed
by at least one byte of its frame, so a reader that is offered a DATA word
knows that the frame has at least five more bytes from the word's first. A network frame may carry one 802.1Q tag
after its source MAC. The tag is four bytes long and starts at byte 12, so
it fills word 3 exactly and every later byte keeps its lane. On every stream that ends at a transmit
MAC, a LAST word is offered only when its STATUS word can follow in the next
cycle, because the MAC decides between the new FCS and a transmit error from
the status and cannot pause inside a frame. This is the FCS hold.

2 Device and Resources
======================

The LFE5U-85F has 83,640 LUT4, 208 EBR of 18 Kbit, four PLLs and 259 user
I/O in this package. The planned use of each unit is given in the following
table. LUT figures are estimates, and the EBR figures are the design.

====================================  =====  ============  =======  ==========
Unit                                  Count  LUT each      EBR      EBR total
====================================  =====  ============  =======  ==========
RGMII MAC, FIFOs and counters         8      2,000         4        32
Decapsulation parser and realigner    4      3,200         0        0
Chained endpoint and binding lookup   1      5,500         104      104
Table update engine with stash        1      2,500         2        2
Host output queue                     4      1,800         6        24
Return-path forwarder                 4      800           2        8
Tenant counters and drop log          1      2,000         16       16
Register bus and control              1      1,200         0        0
Total                                        50,400 (60%)           186 (89%)
====================================  =====  ============  =======  ==========

The customer's table gives the lookup 88 EBR and the device 154. That
estimate contradicts the required capacities, which are the external figure
and are kept. Each slot is stored in 36-bit words of 35 data bits and a
parity bit, and each bank has 512 buckets because a 9-bit hash indexes a
512-deep EBR. The arithmetic is given in the following table.

==============  ========  ==========  =============  ======  =========  =====
Table           Entries   Slot bits   Words a slot   Slots   Load       EBR
==============  ========  ==========  =============  ======  =========  =====
Endpoint        1,024     175 + 5     5              2 x 2   50%        20
IPv4 binding    8,192     101 + 3     3              2 x 10  80%        60
IPv6 binding    1,024     197 + 6     6              2 x 2   50%        24
==============  ========  ==========  =============  ======  =========  =====

With one slot a bucket, the endpoint and IPv6 tables would be at 100% load,
which a two-choice cuckoo table cannot reach, and with eight IPv4 slots the
IPv4 table would be at 100% too. The next geometry up gives 104 EBR against
88. With 4 EBR in each port (section 7.1) the device takes 186, with 22
left.

nextpnr's static placer spreads the logic cells, flip-flops and EBR each to
70% of their sites, and with more cells than that its legalisation moves
them far from their spread positions. The late checks took the logic cells
(LUT4, the halves of CCU2C and distributed RAM) to 72.3% in the placer's own
count, and the full-size run 1.3-D did not route (design review, row R35).
Synthesis therefore maps each unsigned compare of a signal with a constant
to logic before ``synth_ecp5`` runs, which would otherwise build it as a
carry chain of one CCU2C for every two bits, and each parser replays its
words from a distributed-RAM copy of the capture (section 7.2). The
lookup's twelve compares keep their carry chains, because as logic they
took the lookup alone from 147.80, 143.82 and 141.04 MHz to 136.87, 138.97
and 130.14 MHz on seeds 1 to 3. On 68f2894, which mapped the lookup's
compares too, the logic cells took 57,306 of 83,640 sites, 68.5% in the
placer's count, the flip-flops 59.2% and the EBR 89.4%. The EBR lie above
the aim, as they did in every release.

nextpnr's packer adds four logic cells to every carry chain. Synthesis
therefore also maps each adder and subtracter of up to ten result bits
outside the lookup to LUT4s, most of them the 5-bit counters of the pulse
synchronizers and the receive drain's and late checks' counters. The port
FIFOs keep chains for their pointer arithmetic above six bits, which as
logic took a port alone from 191 to 167 MHz. This leaves 58,156 logic
cells, 69.53% of their sites, where a limit of six bits had left 58,739,
70.23%, on an earlier merge of the same RTL (design review, row H16).

nextpnr accepts a logic tile only when its eight flip-flops share one clock
net and one LSR net. Synthesis therefore turns each synchronous reset of
fewer than eight flip-flops into logic in front of their D inputs, ahead of
``synth_ecp5``'s own flip-flop mapping. Each such reset took a tile for a
few flip-flops, and port flip-flops that found no tile of their own clock
and reset near their port were placed tens of tiles away. Each port now
has 30 to 32 clock and LSR pairs, where it had 45 to 48, for 318 more LUT4,
and the logic cells take 69.97% of their sites in the placer's count
(design review, row H23).

3 Clocks
========

The design has twelve clocks, given in the following table.

===============  ==================  ==================================  ==========================================
Clock            Frequency           Source                              Logic
===============  ==================  ==================================  ==========================================
net_rxc[0:3]     125 MHz ±100 ppm    network PHY RXC on a PCLKT pin      IDDR, receive MAC, receive FIFO write side
host_rxc[0:3]    125 MHz ±100 ppm    host PHY RXC on a PCLKT pin         the same for the host ports
tx_clk           125 MHz             PLL CLKOP, VCO 500 MHz / 4          eight transmit MACs, ODDR cells
core_clk         100 MHz             PLL CLKOS, VCO 500 MHz / 5          parsers, lookup, engine, queues, return
                                                                         path, counters, registers
qspi_sck         up to 50 MHz        controller, PCLKT1_0                QSPI shift registers
osc_clk          25 MHz              oscillator, ULC_GPLL1T_IN           PLL reference, reset_n filter, global
                                                                         reset, PHY reset counter and pins
===============  ==================  ==================================  ==========================================

The later tables call the receive clock of port n rx_clk[n]. Ports 0 to 3
are the network ports, clocked by net_rxc[0] to net_rxc[3], and ports 4 to 7
are the host ports, clocked by host_rxc[0] to host_rxc[3].

One EHXPLLL makes tx_clk and core_clk with CLKI_DIV 1, CLKFB_DIV 5 and
feedback from CLKOP. Although both come from one VCO, the crossing between
them is an asynchronous FIFO, so it does not depend on their phase.

osc_clk also clocks the few registers that must run before the PLL locks
and while it is unlocked: the reset_n synchronizer and filter, the lock
synchronizer, the global reset register, the PHY reset counter and the PHY
reset register of each port. nextpnr places osc_clk on a primary clock
network through a DCCA, and the constraint file times it at
25 MHz. qspi_sck is timed at 55.6 MHz, because at 50 MHz with 45/55 duty
its shorter half period is 9 ns, and paths from one edge to the other must
fit in it. The delay control of each receive port runs on core_clk, because the
DELAYF cells have no clock input of their own (section 4.4).

nextpnr-ecp5 times a path against a period only when it is launched and
captured by the same clock net. It relates two clock nets only when both are
driven through combinational cells from one common net, and the two PLL
outputs are separate generated clocks, so tx_clk and core_clk are unrelated to
it. Paths between them, like every other crossing, are reported in the log as
"Max delay" lines and never checked against the 2 ns between their edges
(seed 3 of the release run on commit 537a881 shows 2.35 ns from core_clk to
tx_clk with no error). The flow therefore needs neither ``--ignore-rel-clk``,
which only turns a failed check of related clocks into a warning, nor a false
path, which nextpnr has no way to express. What the Gray pointers need
instead is a bounded routed delay, which the crossing report of section 8
checks.

Hold time is not checked by nextpnr-ecp5, so a hold check computes the slack
of every register-to-register path within a clock from the routed SDF, DDR
and block RAM cells included. Its minimum delays are 0.8 times the SDF's
minimum figures, because the speed 7 database has no fast corner. nextpnr
writes 0 ps for every primary clock net, so the clock tree is bounded by an
assumed skew of 100 ps between any two registers of one clock. Slice and
block RAM hold times are the larger of the SDF's and the database's. The
SDF's figures for the I/O logic are fixed values of nextpnr, so IDDRX1F
takes its clock to output and hold time from the database, and the ODDRX1F
data inputs, for which the database has none, take the output register's
hold time (0 ps). The derate and the skew are assumptions, and the report
states the skew that each clock would tolerate.

4 Resets
========

Each reset is asserted asynchronously and released synchronously in its own
domain. Each unit takes its own registered copy of its reset, and datapath
registers have no reset. These copies and every synchronizer stage carry the
keep attribute, and synthesis keeps their flip-flops apart, because copies
with the same input would otherwise be merged into one flip-flop driving the
whole device. The resets are given in the following table.

=================  =================================  ===================================================
Reset              Asserted by                        Effect
=================  =================================  ===================================================
Global             reset_n low for four osc_clk        every domain, and the PHY resets
                   samples, PLL lock lost
PHY                global reset                       every PHY reset pin, low until PHY_RESET_CYCLES + 1
                                                      osc_clk periods after the global reset ends, and
                                                      every port held down until then
Core               soft reset bit                     parsers, lookup, engine, queues, return path and
                                                      counters; the tables are cleared in 512 cycles and
                                                      the counters and log in 1,024, and frames are
                                                      dropped as NOT_READY until both end
Receive port       port down                          that port's receive MAC and the write side of its
                                                      receive FIFO
QSPI framing       qspi_cs_n high                     bit counter and phase of the QSPI slave only
=================  =================================  ===================================================

No port accepts a transfer while the logic behind it is in reset. A FIFO
between two domains holds both its sides until each has seen the reset of
either. The register bus, both halves of its crossings and the soft reset
bit take only the global reset, so a soft reset never replays the word that
set it. The receive and transmit FIFOs take the global reset on their core
side, so a soft reset leaves them running and the parser, once out of reset,
drops what they hold as NOT_READY until the clearing ends. A transmit FIFO
whose writer is reset in the middle of a frame gets an aborted STATUS word in
its place, so the MAC ends that frame with a transmit error and does not take
the next frame for the rest of the open one.

A lost receive clock is found in the core domain. A bit in the receive
domain toggles every fourth cycle, outside the port's own reset. The core
requires a change in every 32 core cycles and counts the changes in each
window of 1,024 core cycles, which are 320 at 125 MHz. It accepts 314 to
326, so a 25 MHz clock (64 changes) fails. A port comes back up after its
clock and its link status have both passed for a continuous 1 ms, without
any other reset.

4.1 Reset of One Domain
-----------------------

The effect of a reset of each clock domain alone is given in the following
table. The transmit clock and the oscillator have no reset of their own, and
their row describes the global reset as it reaches them.

===============  ========================  ================================  ==================================
Domain           Own reset                 Cleared                           Keeps running
===============  ========================  ================================  ==================================
rx_clk[n]        port down: clock lost,    receive MAC; the read side        pin registers, clock monitor
                 in-band link down or      first delivers every word         divider, link status and event
                 flush bit                 written, a frame still open or    toggles, which take only the
                                           begun is closed with an aborted   global reset; the port's transmit
                                           STATUS word, and then both sides  side; every other port
                                           of the receive FIFO are reset
tx_clk           none                      transmit MACs, read sides of the  nothing in this domain
                                           transmit FIFOs, TX_CTL low
core_clk         soft reset bit, held 16   parsers, lookup, update engine,   register bus with both halves of
                 cycles                    host queues, return paths and     its crossings, CONTROL, receive
                                           counters, then the tables and     FIFO read sides and their stream
                                           the counters and log              stages, transmit FIFO write sides,
                                                                             port monitors and every port
qspi_sck         qspi_cs_n high            bit counter, phase and read       request toggle and holding
                                           flag, io released                 registers, which take only the
                                                                             global reset
osc_clk          none                      PHY reset counter and the PHY     the PLL, the reset_n filter and
                                           reset registers, held while the   the lock synchronizer; a loss of
                                           global reset is asserted          lock asserts the global reset of
                                                                             every domain
===============  ========================  ================================  ==================================

While a receive port is down, frames routed to it as a host port are
dropped as HOST_DOWN, host frames for it as a network port are counted in
RETURN_DROPPED, and its LINK_DOWN counter, STATUS bit and port interrupt
record the change. A frame being received when the port goes down is
counted in RX_OVERFLOW, and its output, once started, ends with a transmit
error. A frame whose last byte was received before the port went down is
read out of the receive FIFO like any other and is not aborted.

During a soft reset CONTROL bit 0 reads 1 and STATUS bit 0 reads 0, other
registers read zero, and writes other than to CONTROL are discarded and
counted in DISCARDED. A frame whose first word reaches its parser before
the clearing ends is dropped as NOT_READY. A frame that a host queue was
still passing to its port's transmit FIFO is ended with a transmit error,
and one already whole in that FIFO leaves whole. A frame that the return
path was sending is ended with a transmit error too, and the rest of it,
which still arrives from the host port, is discarded without a drop count
(section 7.6), unless it is already whole in the transmit FIFO, which it can
be only once its last byte has arrived on the host port.

The global reset clears every domain at once and also takes every port
down, so each port comes up only after its PHY reset has risen and then its
own 1 ms of good clock and link (section 4.3).

4.2 Release and First Transfer
------------------------------

The release of each reset and the first transfer that the logic behind it
accepts are given in the following table. The testbench starts each of
these transfers in the first cycle after the release, as the Top-Level
Testbench describes.

===============  ======================================  ==========================================
Domain           Release                                 First transfer accepted
===============  ======================================  ==========================================
rx_clk[n]        third receive clock edge after the      a frame whose first preamble byte is
                 port is up again                        sampled at the next rising edge
tx_clk           third transmit clock edge after the     the next frame written to the transmit
                 global reset, three more in each port   FIFO
core_clk, soft   the core reset ends soon after the      every register from the cycle STATUS
                 write, and STATUS reads ready once      bit 0 is set; a frame whose first word
                 the counters are cleared                reaches its parser from then on
core_clk,        third core clock edge after the         a QSPI transaction whose first sck edge
global           global reset, one more in each unit     lies in the next core cycle, which may
                 and three more in each port             read and write CONTROL and read STATUS;
                                                         the other registers from STATUS ready
qspi_sck         qspi_cs_n falling, after at least       the first rising sck edge, after the
                 40 ns and two core periods high         controller's CS-to-SCK setup (assumed)
osc_clk          seventh osc_clk edge after reset_n      the PHY resets rise PHY_RESET_CYCLES + 1
                 rises, third after the lock output      osc_clk edges after the release
                 rises
===============  ======================================  ==========================================

A receive MAC leaves reset waiting for an idle byte, so a frame already on
its pins when it is released is ignored whole and counted nowhere. The pin
registers are not reset and delay the receive data by four cycles, so a
frame whose preamble starts up to two receive cycles before the release is
still received. The figures for the soft reset are those of testbench test
``reset_soft`` on commit 803886a: the core reset released 187 ns after
qspi_cs_n rose on the write, and STATUS read ready 10.26 µs later,
because the counters take longer to clear than the tables.

4.3 Global Reset and PHY Resets
-------------------------------

reset_n passes a two-register synchronizer on osc_clk and a four-sample
shift register. The global reset register is set when all four samples are
low and cleared when all four are high, so a low pulse must span four
osc_clk edges to act (160 ns), and a pulse of three periods or less is
ignored. The register is also set asynchronously by a fall of the PLL lock
output, and it is cleared only after the lock output has been seen high at
two osc_clk edges. Its output, inverted, is rst_async_n, which sets every
reset synchronizer of the design without a clock. Because one register
drives them all, every pulse that acts reaches every domain, and no pulse
can reset some domains and leave others running.

The osc_clk registers need no reset of their own. On the device each
flip-flop powers up at its REGSET value, which is SET for the global reset
register and RESET for every other osc_clk register, so the design leaves
configuration in global reset with the filter reading reset_n low. The
reset synchronizers of the other domains also power up set. Simulation
starts every variable at zero, so clock_reset gives the osc_clk registers
initial values, and the rise of the global reset at time 0 sets every
synchronizer before the first clock edge. The placed harness of the port
unit test checks the REGSET values.

A counter on osc_clk is cleared while the global reset is asserted and
counts PHY_RESET_CYCLES edges after the release, and the PHY reset register
of each port, cleared asynchronously by the global reset, then loads 1 at
the next edge. Every PHY reset therefore stays low for PHY_RESET_CYCLES + 1
osc_clk periods after every release, whatever asserted the global reset, and
a new global reset during the count starts it again. PHY_RESET_CYCLES is a
parameter of vtep_top, 250,025 in the image (10 ms with osc_clk 100 ppm fast), and the
width and its margin are derived in the Tunnel Egress Engine Interface,
section 9.3. Each port synchronizes its own PHY reset
pin into core_clk with a two-register synchronizer, and its port monitor
treats the PHY reset like the flush bit, so the port is down while the pin
is low and comes up 1 ms after the pin rises.

4.4 Receive Delay Changes
-------------------------

Each receive data pin and RX_CTL pass a DELAYF cell, which nextpnr packs
into the I/O logic of the pin together with its IDDRX1F. The cell starts at
DEL_VALUE, which is 0, returns to it while LOADN is low, and moves one tap
in the direction given by DIRECTION (0 adds delay) for each MOVE pulse.
This behaviour is assumed from the vendor's description of the cell, which
was not at hand to confirm it, and nextpnr models only the cell's
connections and DEL_VALUE. Each port steps its five cells together from a
small controller on core_clk. LOADN is held low during the global reset.
When the count in RX_DELAY differs from the count of the cells, the
controller sets DIRECTION, waits four cycles, raises MOVE for four cycles,
lowers it and waits four more before the next step, so DIRECTION is steady
for 40 ns on each side of every MOVE edge. A step takes 12 core cycles, and
the full range of 127 taps takes 1,524 cycles (15.24 µs). The port is held
down while the counts differ, so the data is never sampled while the delay
moves. The register block takes a write to RX_DELAY only while the port's
flush bit is set, and the count of the cells is not readable. The
behavioural model of the cell in simulation counts the taps in a signal
``taps``, which the testbench reads.

5 Pins and Banks
================

The bank plan is given in the following table, with 113 of 259 pins used.

======  =====  ================  ===========================================  ===========
Bank    Side   VCCIO             Use                                          Pins
======  =====  ================  ===========================================  ===========
7       left   2.5 V             network ports 0 and 1                        26 of 32
6       left   2.5 V             network ports 2 and 3                        26 of 48
2       right  2.5 V             host ports 0 and 1                           26 of 32
3       right  2.5 V             host ports 2 and 3                           26 of 48
0       top    3.3 V (assumed)   osc_clk, reset_n, irq_n                      3 of 32
1       top    3.3 V (assumed)   qspi_sck, qspi_cs_n, qspi_io[3:0]            6 of 40
======  =====  ================  ===========================================  ===========

The pins were chosen once from the package database and frozen. Each
receive clock is on its bank's PCLKT pin, and the other pins of a port are
the free pins nearest to it, leaving PLL inputs, VREF pins and the GR_PCLK
pins unused. The pin table is given below, and a test compares it with the
constraint file, the top level and the package database, and fails on a
moved pin.

.. include:: pin_table.inc

6 Floorplan
===========

The release image is placed without regions for its logic. With them,
neither of nextpnr's placers legalised the full-size netlist reliably, as
described at the end of this section, while without them seeds 3 and 4 met
every clock, in the release-candidate run on 803886a and in the release run
on 537a881. The full-size flow therefore applies the regions only when
``FLOORPLAN`` names their hook, and they are described here for such trials.
The port FIFO EBR hook below is the one the full-size flow applies by
default; ``FLOORPLAN=`` places without any hook.

The hook ``flow/port_ebr.py`` holds only the 32 EBR of the ports' receive
and transmit FIFOs, in the EBR row beside their port's pins and the 39
columns nearest its edge, as given in the following table. It was written
because, with the EBR at 89%, the placer set some of them across the die
and the port's FIFO logic followed: the transmit FIFO of network port 0 lay
at column 99 on seed 2 of run 1.3-E, and its read side missed tx_clk at
108.07 MHz. With the EBR held, the router left more arcs unrouted on every
seed of run 1.3-I, and without it tx_clk met on both routed seeds of run
1.3-J, so from 8314023 the flow placed without it. On the hardened RTL of
release 1.4, every seed of runs 1.4-A and 1.4-B placed without the hook
ended a port clock on a single port flip-flop that legalisation left 60 to
110 columns from its port, while seed 3 of run 1.4-A's netlist placed with
the hook met every clock. The full-size flow therefore applies this hook by
default again. It fails when it finds other than 32 such EBR.

============  ==========  ==========  ======================
Ports         X           Y           EBR sites
============  ==========  ==========  ======================
net1          2 to 40     22          17, 4 used
net0, net2    2 to 40     46          17, 8 used
net3          2 to 40     70 and 82   34, 4 used
host1         86 to 124   22          16, 4 used
host0, host2  86 to 124   46          16, 8 used
host3         86 to 124   70 and 82   32, 4 used
============  ==========  ==========  ======================

The floorplan places each unit of the full-size image inside a rectangular
region of the device grid, so that a port stays beside its bank and a parser
beside its port on every seed. The regions are set in the placer's pre-place
hook and bound only where a unit's cells may go, not where other cells may
go. Grid X runs from 2 at the left edge to 124 at the right and Y from 2 at
the top to 93 at the bottom. The EBR lie in rows 22, 46, 70 and 82, 52 in
each row, and rows 10, 34 and 58 hold the DSP blocks, so these seven rows
have no logic.

The regions are given in the following table, with the cells that each holds
and the sites inside it. Logic cells are LUT4 and the halves of CCU2C and of
distributed RAM. The figures are the hook's own count on the packed netlist
with the reworked lookup (netlist B of the run record Floorplan Trials).

==============  =================  ==========  ==========  =================  =================  ==========
Region          Cells              X           Y           Logic cells        FF                 EBR
==============  =================  ==========  ==========  =================  =================  ==========
net_port1       network port 1     2 to 24     2 to 22     1,343 of 3,496     1,434 of 3,496     4 of 10
net_port0       network port 0     2 to 24     23 to 46    1,334 of 4,048     1,437 of 4,048     4 of 10
net_port2       network port 2     2 to 24     46 to 69    1,337 of 4,048     1,434 of 4,048     4 of 10
net_port3       network port 3     2 to 24     70 to 93    1,332 of 4,048     1,434 of 4,048     4 of 20
host_port1      host port 1        100 to 124  2 to 22     1,355 of 3,800     1,437 of 3,800     4 of 10
host_port0      host port 0        100 to 124  23 to 46    1,357 of 4,400     1,437 of 4,400     4 of 10
host_port2      host port 2        100 to 124  46 to 69    1,355 of 4,400     1,437 of 4,400     4 of 10
host_port3      host port 3        100 to 124  70 to 93    1,354 of 4,400     1,439 of 4,400     4 of 20
parser1         parser 1           20 to 55    2 to 23     2,920 of 5,760     1,807 of 5,760     0 of 16
parser0         parser 0           20 to 55    24 to 46    2,930 of 6,048     1,808 of 6,048     0 of 16
parser2         parser 2           20 to 55    47 to 69    2,956 of 6,336     1,807 of 6,336     0 of 0
parser3         parser 3           20 to 55    71 to 93    2,931 of 6,336     1,807 of 6,336     0 of 16
lookup          lookup and engine  16 to 110   35 to 93    16,525 of 41,800   14,137 of 41,800   106 of 123
queues          host queues        78 to 110   2 to 93     6,881 of 22,440    3,302 of 22,440    24 of 60
return1         return path 1      86 to 124   2 to 25     267 of 6,864       157 of 6,864       2 of 16
return0         return path 0      86 to 124   26 to 46    274 of 5,928       157 of 5,928       2 of 16
return2         return path 2      86 to 124   46 to 69    267 of 6,864       157 of 6,864       2 of 16
return3         return path 3      86 to 124   70 to 93    268 of 6,864       157 of 6,864       2 of 32
counters        counters and log   48 to 100   2 to 33     2,241 of 12,720    1,258 of 12,720    16 of 23
register_bus    registers, QSPI    60 to 95    2 to 21     778 of 5,472       732 of 5,472       0 of 0
==============  =================  ==========  ==========  =================  =================  ==========

The reasons for the regions are as follows.

- A port region is 23 or 25 columns wide at its edge and reaches from its
  pins' rows to the nearest EBR row. A port has 1,440 FF, so it needs at
  least 2,060 sites, or 258 tiles, to stay under 70%, and its 4 EBR need 5
  sites.
- The network ports 0 and 2 share row 46 at the left edge, which has 10 EBR
  between X 2 and 24, and the host ports 0 and 2 share its 10 EBR between
  X 100 and 124. Each pair uses 8 of them.
- A parser region lies between its network port and the lookup, on the rows
  of the port, because the receive stream stage and the request to the
  lookup are the parser's widest boundaries.
- The lookup region takes the middle of the device from row 35 down, so its
  106 EBR lie in rows 46, 70 and 82. It overlaps the parser and queue
  regions so that the placer can interleave them, and it stays out of the
  counter region.
- The host queue region lies between the lookup and the host ports, so a
  queue's read side is near its port's transmit FIFO.
- A return path's input stage and buffer lie on the rows of their host port.
  Its output stage is left free, so it settles between the host side and the
  network port that it feeds.
- The counter and register regions lie under the top bank, near the QSPI
  pins.

The design takes 186 of the 208 EBR (89.4%), so the regions must together
reach every EBR of the device to stay under the 90% limit. They do, and
because they overlap they form one group, which holds 50,005 of 83,640
logic cells (60%), 38,775 flip-flops (46%) and 186 of 208 EBR. A flip-flop,
carry chain or distributed RAM that the packer may tie to a cell of another
region is left without a region, together with the cell that drives it,
1,357 cells in all, because a cluster is placed at one position and cannot
meet two regions.

``FLOORPLAN_REGIONS`` (a pattern on the region names, such as ``_port``)
keeps only some of the regions. With every region, neither the analytic
placer (``--placer heap``) nor the static placer progressed in its first
legalisation for 15 minutes, and each run was stopped then. With the port
regions alone, the analytic placer stopped because it found no site for a
port cell, and the static placer legalised on two of five seeds. The trials
and their routed figures are given in the run record Floorplan Trials.

7 Units
=======

7.1 RGMII MAC
-------------

The receive side captures RXD and RX_CTL in IDDRX1F cells on the receive
clock and assembles one byte per cycle. It removes the preamble and SFD,
checks the FCS, classifies the receive errors of the Interface, section 3.1,
and writes every byte after the SFD, FCS included, into a 512 by 36
asynchronous FIFO, followed by the STATUS word. An oversize frame is stored
up to its 2,000th byte and flagged oversize, not truncated. A frame that
does not fit is truncated, keeping space for its STATUS word. The transmit side reads a
512 by 36 asynchronous FIFO on tx_clk and starts a frame once the whole
frame or a start threshold of 8 words is present. It fetches the next word
and the frame's status into registers of its own, with a ready that is
itself a register, set a cycle ahead for each cycle in which a word has a
place. The words pass a registered stage of one word between the FIFO and
the MAC, so that the MAC's ready no longer reaches the FIFO's output
enables in the cycle in which the FIFO's valid reaches the MAC (9.27 ns on
seed 1 of the run record *Full-Size Run 1.6-E on 7f2a0cb*). The stage
passes a word every second cycle, twice the MAC's rate. The word in the
stage counts toward the start threshold. It serializes from a word register shifted a byte at a time.
The serial byte is registered before the CRC, and the FCS bytes are filled
in from the CRC one stage later. The data leaves through ODDRX1F cells, and
TXC is forwarded by another ODDRX1F so clock and data leave aligned. Three
registers lie between the DDR cells and each MAC in each direction, because
the placer puts a port's FIFO EBR and MAC near the core logic they serve,
which can be far from the port's pins.

The placer can also split a receive MAC between the pins and the core, so the
MAC registers the byte, RX_DV and RX_ER once more before any logic, and its
frame end works from registered flags only. The length limits are compared
one cycle ahead of the byte they concern. The receive error class is
registered in the cycle after the last byte, and the CRC residue compare
in the same cycle, so the STATUS word still follows the LAST word in the
next cycle. The LAST word leaves the MAC three receive cycles after the
frame's last byte enters it. A runt or overflow that has no STATUS word (a
preamble without SFD, an SFD without bytes, a frame dropped at its start)
leaves the MAC one cycle after it is found, which keeps it out of the cycle
of any STATUS word's event. In the out-of-context synthesis of the port
(synth_ecp5 with -nowidelut, on commit 506266a), every path from the
pin registers into the MAC has at most one LUT level, and every path into
the FIFO write and the event outputs has at most two.

Both FIFOs store their words in EBR with the output register on. The output
register of an EBR is only available to a port of 18 bits or less when the
two ports run on different clocks, so each FIFO takes two 512 by 18 EBR and
each port takes 4. A row read reaches the EBR output register two read
cycles after it is issued. The read side issues reads from registered state only,
so the reader's ready never reaches the pointer logic, and it holds up to
four words past the RAM: its output register, a queue of three words and
the reads in flight. Four is the least that keeps a stream at one word per
cycle, so a stored frame leaves without gaps while its reader is ready and
its STATUS word follows its LAST word in the next cycle. Each pointer
crosses in Gray code through two synchronizer registers and is copied once
more before it is decoded, so the route from the synchronizer carries no
logic. The FIFO figures are given in the following table.

=======================================  ==========================================
Figure                                   Value
=======================================  ==========================================
words, width                             512 rows and 4 read-side words, 36 bits
EBR                                      2, 512 by 18, output register on
Gray write pointer to read issue         5 read cycles (2 synchronizer, copy,
                                         decode, compare)
read issue to output register            3 read cycles
free count and ready at the write side   two write cycles behind its own writes
=======================================  ==========================================

Each receive event kind is counted in the receive domain, and each transmit
event kind in tx_clk, in a 5-bit count whose Gray code crosses to core_clk
through two registers. The core side gives one event a cycle until its own
count has caught up, so events are never lost, whatever their rate. An
event kind comes at most every second receive cycle on average (a one-byte
preamble and one idle cycle) and in bursts of at most two in consecutive
cycles, while the core side takes one a core cycle. An event is seen by the
core side at most 2 receive and 5 core cycles after it occurs, so fewer than
10 are ever in flight, against 31 that the count tells apart. The counts are
reset asynchronously, so a count whose clock has stopped still clears with
the global reset. An abort that the port inserts is counted as a receive
overflow, in the first cycle that carries no overflow from the receive
side.

When the port goes down, the receive drain in core_clk lets the MAC run on
for 8 core cycles, so a frame whose last byte reached the pins before the
port went down still writes its STATUS word. It then halts the MAC through
an asynchronous reset, which takes effect whether or not the receive clock
runs, and gates the MAC's registered FIFO write and events until the MAC
itself is reset. The halt is released through a reset synchronizer on the
receive clock when the port is up again. The drain trusts an empty FIFO 32
core cycles after the halt, which covers a pointer written at the last
receive edge before a clock stop and published at the next one down to a
receive clock of about 4 MHz. It then closes the reader's open frame, or a
frame begun with no word read, with an aborted STATUS word, passes no FIFO
word after that, and holds both sides of the FIFO in reset for 16 cycles at
least. The port's reader offers a DATA word only when a word lies behind it
in the FIFO. The MAC writes a DATA word only once the frame's next byte has
come, so only a frame that the drain ends can lack that word. Once the drain
trusts the FIFO, such a frame's last word is offered as a LAST word of four
bytes, and the aborted STATUS word counts it.

A frame start check applies the MAC's preamble and SFD rules to the input
cells' outputs, four receive cycles ahead of the MAC, and counts the frames
that the MAC will take. The SFD reaches a register only at the second
receive edge after it, so a run whose seventh byte is preamble is taken as
a frame begun until its next byte is seen. The MAC is released from the halt three cycles after the check, so
both take up the byte stream at the same byte, and a simulation check
compares every frame start of the two. A frame counts as ended when its
STATUS word reaches the write pointer that the read side sees, or when the
MAC ends it without a word (an SFD without bytes, a frame dropped at its
start). The counts clear with the FIFO's write side, and a flag that they
differ crosses to core_clk through two registers. It is delayed 6 core
cycles more, so that when a STATUS word leaves at a late receive edge the
flag falls only after the word is in the FIFO's count (5 cycles at least)
and before the reader can have taken it (8 cycles at most).

Streams that cross the device pass a registered valid/ready stage with one
skid word: from each receive FIFO into its parser, into and out of each
return path, and from each parser to the host queues. The stage keeps the
order and, while its output is ready, the spacing of the words, so the FCS
hold survives it. A stage that extends a receive FIFO takes only the global
reset, as the FIFO's core side does, so a soft reset never drops a word from
the middle of a stream; the others take the core reset with the units on
both their sides. The stage's input ready is a register of its own, equal
in every cycle to "no skid word held and not in reset" (a simulation check
asserts it). As a gate of the two, it was placed with the stage on the far
side of the device and took the sender's output count there and back within
one cycle.

7.2 Parser and Realigner
------------------------

The parser picks header fields from the receive FIFO's words as they pass,
without a frame buffer. It follows the classification of the Interface,
section 4, and issues a first lookup request for every tunnel frame as soon
as the inner source address is complete, the inner frame is found
unsupported, or the frame ends. It stops reading the FIFO while the verdict
is pending, so no byte leaves before a pass. An inner IPv6 frame that it
admits is checked again on its later bytes (section 7.2.1), which can add a
second request, the target probe. The realigner discards whole
words while a counter runs down the inner offset (50 to 326 bytes into the
received frame) and then shifts by the offset modulo 4 with a 4-to-1 byte
multiplexer, so no wide shifter is built. The inner length comes from the
outer IP length, so the host queue can reserve room before the first byte. A trailer is detected
when its first byte arrives and a short frame when it ends, so the STATUS
word that follows the inner frame is bad before any new FCS could be sent.

Every taken word enters a pick stage, from which the fields and the capture
load one cycle later. Fields are checked at checkpoints, the words that
complete a group of them (EtherType, IPv6 next header, IPv4 header, UDP
port, tunnel header and the ends of the inner fields). A checkpoint takes
four cycles in which no word is taken. The fields load from the pick stage
in the first, the field compares are registered in the second, the decision
in the third, and the decision is acted on in the fourth, so no compare
drives the state directly. The tunnel checkpoint loads the realigner, and
one more cycle without a take follows it.

A byte at frame position *p* is data only when the frame has *p* + 5 bytes,
so whether a checkpoint's fields end before the FCS is known only from the
next word, which is offered but not taken during the checkpoint. A tag,
bypass, tunnel or ``NOT_TUNNEL`` decision waits in the fourth cycle until
that word is offered. When it brings fewer bytes than the fields need, the
frame is dropped with ``OUTER_HEADER`` and step 8 of the classification
decides it. The tunnel decision needs a next word that another word
follows, because the next word holds the VNI's last byte. The request of the key
checkpoint waits in the same way, and a key that ends in the FCS gives an
endpoint-only request that does not admit. The outer source counts as
complete from the word after the last byte of the IPv4 header or the IPv6
source. Neither wait acts when the next word is already offered.

The inner checkpoints are the word that completes inner byte 14, which ends
the EtherType, and the word that completes the key of the inner type, inner
byte 30 for IPv4, 38 for IPv6 and 32 for ARP. An unsupported type is decided
at byte 14. The ARP header and sender checks are both made at byte 32. An ARP
frame that ends before byte 32 has passed byte 14 with *L* of 42 or more, so
step 8 of the classification (Interface, section 4.1) gives it
``OUTER_LENGTH`` whatever its ARP header holds.

An ARP request whose sender address is 0.0.0.0 is an ARP probe and is keyed
on its target address, so ARP has a second checkpoint at inner byte 42. The
probe flag (operation 1 and a zero sender address) is registered from the
capture with the other ARP compares, and a probe's request carries inner
bytes 38 to 41. An inner IPv6 source of :: is found at the IPv6 key by four
32-bit zero compares, registered in the check stage and combined in the
decision. Such a frame's first request is endpoint-only, and a pass admits
it like a binding pass, so that its late checks decide it.

An outer tag is found at the EtherType checkpoint. Word 3 is a tag word when
its lanes 0 and 1 hold 0x8100, all four lanes are present and no tag has been
seen in the frame. A tag word loads only the VID, from lanes 2 and 3. Every
other field, check and checksum term of word 3 is disabled for it, because
its TCI would otherwise be read as IPv4 bytes 0 and 1. The checkpoint then
sets the tag flag and loads the word index back to 3, so the next word is
parsed as word 3 again, with the real EtherType in the same lanes. The word
index, every later checkpoint, the inner offset and the realigner's word
count therefore count the frame without its tag, and the inner offset stays
within 50 to 322 bytes in these terms. Only the end-of-frame check adds
4 bytes for a tagged frame (*N* = *E* + 8). The capture position counts every
received word, so the replay of a bypassed frame and the log's copy of a
received frame keep the tag. A second 0x8100 in word 3 is an unknown
EtherType and gives ``NOT_TUNNEL``. The tag and its VID go to the frame
report and to word 9 of the drop-log entry.

A tag costs one word and one checkpoint, five cycles in all. A tagged IPv6
frame that is bypassed at its UDP port reaches the checkpoint with its
sixteenth word, so the replay can take the whole 64-byte capture. The byte
count of the realigner holds exact values up to 64 for this reason.

The pick stage holds the taken word's raw lanes, its lanes rotated for the
capture, its word index, its last lane and the 64 capture byte enables.
Every outer field register, the tag decode and the capture bytes load from
it one cycle after the take, so the taken word reaches no field decode and
no capture enable across the parser. The take drives only the pick stage,
the realigner registers and their tables, the checkpoint and state control
and the output stage of the stream phase, which stays on the live word for
cut-through at line rate. The STATUS word's receive status and length check
are loaded at its take. The capture clear after a tunnel confirm falls
in the cycle in which the confirming word is written, and the written bytes
win over it. The clear after a reset or at a frame's end wins over any
write.

Every decode that a taken word would otherwise drive is registered a cycle
ahead in two versions, one for the current position and one for the position
after a full word. This covers the capture byte enables, the inner
checkpoint marks, the inner byte count and the flags that end the output
words. Each of these tables loads its stepped version on a take and its
current version only in the cycle after a reset, a realigner load or a
bypass verdict. No word is taken in that cycle, so the take drives only the
clock enables of the tables. The mark table is loaded with the mark of the
type that the type registers hold. The word after the type word ends before
inner byte 22, short of every type's mark, and the table for any later word
is loaded after the type registers hold the captured type, so the table
needs no reload when the type becomes known. The realigner registers (word
index, aligned word, position, remaining count and byte count) load their
stepped value on a take and their start value at the tunnel checkpoint, and
the word index loads 3 at a tag checkpoint. A load never falls in the cycle
of a take, so the take drives only their clock enables as well. The
offered word's kind is decoded beside ``rx_ready``, which joins it last, so
a data take is two LUTs deep. Both terms of ``rx_ready`` are registered a
cycle ahead: the state's part, and the room in the output stage and its
two-entry buffer, which is taken from their next values. The buffer's slot
count, which is placed near the host queues in the full device, therefore
drives no capture enable. A discarded frame loses one cycle when its
discard starts. The replay of the words taken before the verdict counts
down from registers loaded during admission, and the byte count of the
output STATUS word adds registered word sizes. The replay reads its words
from a copy of the capture in distributed RAM, one 16-byte RAM for each
lane, written in the same cycle and with the same enables as the capture's
bytes. A lane's capture enables are one-hot over the 16 words, so their
encoded index is registered beside the pick stage as the RAM's write
address. The copy is never cleared, because every replayed byte was
written after the last clear and the lanes past a frame's last byte are not
read downstream. It takes the place of a 16-to-1 multiplexer of the
capture's words, which took about 450 logic cells in each parser of run
1.3-D. Simulation checks compare
each table with its direct decode in every cycle that uses it, the capture
enables of the pick stage with the direct decode of the cycle before, the
inner marks with the marks of the type held in the capture, the realigner
registers with a copy built from their plain priority decode, and the
registered ``rx_ready`` terms with their direct product, and the pushed
bytes of each replayed word with the capture. They also flag any
take in a realigner load, tag or table refresh cycle, and any capture write
in the clear at a frame's end.

A bypassed frame's output ends at the lesser of 1,514 bytes and *N* − 4.
Its remaining count starts at 1,514, and only its last word shows where the
FCS begins. When the count runs out in a data word, the parser therefore
takes one more word before it sends the output's last word. If that word is
the frame's last word with *b* bytes and *b* is less than 4, only the first
*b* bytes of the held word are data, because the rest of it is FCS. The held
word keeps its bytes while that word is taken. A port offers a data word
only with a word of its frame behind it, so that word is always there.

The parser's figures are given in the following table, from ``make ooc``
and the parser tests on 4e449b9, except the LUT levels, which were counted
on the working tree of the late checks. LUT levels
are counted in the mapped netlist of the parser alone, with a carry chain as
one level. The smallest frame arrives every 107 core cycles at line rate, or
every 110 with a tag.

=========================================  =====================  ========================================
Figure                                     Value                  Run
=========================================  =====================  ========================================
Fmax alone, target 133 MHz                 150.69 to 154.46 MHz   ``make ooc``, seeds 1-3
LUT4 and CCU2C halves, FF alone            2,938 and 2,850        ``make ooc`` synthesis
LUT levels before a flip-flop, most        7 (8 FF)               parser ``make depth``
Flip-flops behind more than 4 levels       375 of 2,828           parser ``make depth``
LUT levels after the take, most            5 (4 FF)               parser ``make depth``
Cycles for each minimum frame, untagged    99.3 of 107            parser smoke test, no stalls
Cycles for each minimum frame, tagged      104.3 of 110           parser smoke test, no stalls
Last key byte taken to request valid       6 cycles               parser smoke test
Verdict to first output word               6 cycles               parser smoke test, admission in 2
=========================================  =====================  ========================================

The worst path of seed 1 lies inside the late-check unit, from its input
word through the link-layer option compare to its ``LLADDR`` flag. On seed 2
it runs from the checkpoint decode to the state, and on seed 3 from the pick
stage through the outer IPv4 checksum adder. Each is 6.50 to 6.88 ns, with
4.11 to 5.17 ns of routing. The 9 flip-flops more than 3 levels after the
take are the state, the checkpoint and ``rx_ready`` control and the flush of
the output stage. The capture enables of the pick stage are at most 3 levels
after it. Before the late checks the parser gave 147.62 to 158.13 MHz on the
same seeds, with 3,013 logic cells and 1,522 flip-flops, and the parser of
commit aada1da, without the pick stage, gave 152.16 to 159.18 MHz and had
276 flip-flops more than 3 levels after the take. These figures move by
several percent between netlists that differ only in the form of one
decode: the pick stage without the kept lane decode of the capture enables
gave 151.70 to 161.13 MHz.

7.2.1 Late Checks
~~~~~~~~~~~~~~~~~

Each parser contains a late-check unit (``late_checks``) that decides rows 1
to 6 of the late outcome (Interface, section 4.9) and whether a target probe
is needed. It walks the inner frame as the parser sends it to its host
queue, at one word per cycle, so an admitted frame is never held back for its
extension chain or its options. The unit starts in the first cycle of the
stream phase of an inner IPv6 frame that its first verdict admits, and takes
each pushed data word one cycle after the push, so no word meets its start.
A frame that its first verdict drops and a bypassed frame never start it.
Its frame inputs (*L*, the inner source MAC and address and the flag for ::)
are capture and frame registers, which hold until the frame's report is
loaded. The unit is done at most 4 cycles after the last word reaches it,
or one cycle after the data end of a waiting target is known.

The last word is marked when the count of pushed bytes equals *L*. A frame
that ends before *L* closes its output with a shorter last word, and step 8
drops it anyway. That word is passed as a data word, and the unit is then
never done, so the parser waits 7 cycles after that word for a probe that
the word may still raise.

The target is read only when its last byte lies before *N* − 4. Every inner
frame starts in lane 2 of a received word, so the target's last byte, lane 1
of its inner word, is lane 3 of a received word, and it is data exactly when
the next received word is full. The parser counts in ``data_words`` the
inner words known to pass this test, because a full received word shows it
for the inner word whose lane 1 ends the word before. The unit keeps the
index of the target's last word and makes the probe, and reports the target,
once that index is below the count. Until then the target waits, and
``done`` with it, and when the frame's last word is taken without the count
reaching it the target is not read. The received words run ahead of the
pushed ones, so the target waits only when it ends at *L* and the next
received word is not yet taken, as the FCS word of the smallest
advertisement can be. A probe is therefore made exactly when the target ends
at or before *Q* and before *N* − 4, as the model makes it. Rows 1 to 6
still read bytes up to *L*, because step 8 overrides them in a frame that
ends before one of their fields.

When the unit raises its probe flag, the parser requests a
``LOOKUP_TARGET6`` lookup with the tenant and endpoint of the first verdict,
the inner source MAC and the target, and holds the request until its grant.
The probe is made whenever the flag rises, also when rows 1 to 6 fail or
step 8 drops the frame, so that a parity error it meets is counted and
reported. Rows 1 to 6 win over its result. The MAC is copied into a
register of its own when the probe is raised, because the frame may end and
its capture be cleared before the grant, and the next frame's first lookup
is not offered until the probe is granted. Responses to a port come in
request order, so the first response after the probe's grant is the probe's
own. It is kept in a register of its own and never in the first verdict's
response, which the report and the probe's own fields still use. The flag
that marks the probe in flight has a kept copy that enables the response
registers and clears itself there, because those registers lie by the
lookup's response output and the flag's own clear logic beside the parser
(run record *Full-Size Run 1.3-F on 3853984*). A simulation check keeps
the two equal. The flag's own clear and the decode of the frame's main
response read the response valid from a kept register of the parser,
loaded from the next value that the lookup exports and so equal to the
lookup's register in every cycle, which a simulation check asserts. With
the lookup's register read directly, the clear's LUT was placed beside the
lookup and the flag's loop crossed the die twice (seeds 3 and 1 of run
1.4-A, 98.58 and 95.55 MHz). The grant is not copied, because its next
value is the arbiter's choice from the parsers' own requests, and a copy
would cross the die twice itself. Instead the probe's grant is taken into a
register of the parser, whose only input from the lookup is the grant, and
the waiting flag and the in-flight flag change from that register a cycle
later. The parser's view of each flag is its register combined with the
taken grant, so it changes in the same cycles as a flag cleared by the grant
itself; a simulation check compares the two in every cycle. With the waiting
flag cleared by the grant directly, its LUT was placed beside the lookup and
its loop crossed the die twice (seed 2 of run 1.4-B, 94.07 MHz).

A good STATUS word is not pushed before the late outcome is final, that is
until the unit is done and rows 1 to 6 have failed, no probe is needed or
the probe's response is in. A failed late outcome clears ``ST_OK`` and sets
``ST_LATE``, which is set only when the late outcome alone makes the word
bad. When only the probe's response is missing, the STATUS word moves to
the held register, and the parser ends the frame and goes on with the next
one. The held word is pushed in the cycle after the response arrives, or
as soon as the output has room, with ``ST_OK`` and ``ST_LATE`` set from it. The next frame is not admitted while
a word is held, so no word of it can be pushed first. A STATUS word that is
bad anyway (receive error or length check) is never held.

The frame report goes through a report register of 412 flip-flops
(``frame_report_t`` with the late fields, and the written mask of the
capture), which is the only source of the report. It is loaded in one cycle from a registered
load enable, which is armed in the last cycle of the stream phase or in
``S_REPORT`` once the register is empty, the unit is done and any probe has
been raised. The parser then resets for the next frame, and waits for the
counter block's handshake only while the register is still full. A frame
that waits for its probe response is loaded with its valid flag low, and
its reason and late fields are written when the response arrives, from the
unit's outputs, which hold until the next frame is admitted. The reason is
decided and registered in the cycle that arms the load, because its inputs
are final then, and the enable and the mask of the 139 late flip-flops are
registered a cycle ahead too. The late outcome replaces only a reason that
would otherwise be ``PASS``. The late fields are zero unless the late checks
gave the reason, and ``report_rows`` places them in words 10 to 14 of the
drop-log entry.

The report's 64-byte capture is kept in distributed RAM rather than in the
register. Every capture byte is written a second time into one of sixteen
RAMs, one for each word bank (word number modulo 4) and lane, so that one
address reads a whole row of four words for the drop log. Each RAM has two
halves of four rows, which swap when the report is loaded, so the next
frame is captured into one half while the drop log reads the other. The
RAMs are never cleared. A written mask of 64 bits is set and cleared like
the capture's bytes and taken into the report register at its load, and
the bytes that the frame never wrote read as zero through it. A simulation
check compares every row read while the report is valid with a register of
the whole capture. Against the report register of 512 capture bits, each
parser has 610 fewer flip-flops and 32 more DPR16X4 (synthesis of
f2489ad), because the capture bytes that only the report used are gone
too.

The registers that the late checks add to each parser, beside the unit
itself, are given in the following table.

=====================  ====  ==========================================================
Register               Bits  Contents
=====================  ====  ==========================================================
late word stage        36    pushed data word, its last flag and last lane
data end count         19    inner word of the next received word, and ``data_words``
held STATUS word       33    valid flag and the word, byte count and status bits
target probe           57    MAC, wait, grant, taken-grant and response flags, result, probe edge
report register        412   frame report with the late fields and the written mask
=====================  ====  ==========================================================

The smallest advertisement takes 152 bytes on the wire, 1,216 ns or 121.6
core cycles at line rate. The parser's figures for the late checks are
given in the following table, from the parser smoke test with its lookup
stub granting each request after 8 cycles, as behind three other ports and
the engine, and answering 22 cycles after the grant.

=========================================  ==============  ==========================================
Figure                                     Value           Condition
=========================================  ==============  ==========================================
Cycles per smallest advertisement          114.2 of 121.6  back to back, target probe made and passed
Cycles per minimum frame, untagged         102.9 of 107    back to back, the same lookup stub
=========================================  ==============  ==========================================

A good STATUS word follows its frame's last data word by up to 6 cycles
instead of 1: one to reach the unit, up to 4 to its done, and one to
register the outcome. A copy of the smoke test that changed one condition at
a time split the 113.2 cycles that the advertisement took on 1754ac3 as
follows: 104.3 for a 132-byte frame without late checks under the default
stub, 5.1 for the wait for the late outcome, 0.1 for the target probe and
3.7 for the contention for the lookup. The registered request valid flag
(section 7.3) adds one cycle to each frame. The held STATUS word hides the
probe's 30 cycles from request to response, and the parser has 7.4 cycles
(6.1%) to spare. While the probe took its MAC from
the capture, so that the frame could end only after the probe's grant, the
advertisement took 120.2 cycles.

Simulation checks flag a word of another frame pushed while a STATUS word is
held, a good STATUS word pushed before its late outcome, a lookup response
without a request, a request changed or withdrawn before its grant, a
second target probe while one is outstanding, a target probe on a target
that does not end before *N* − 4, the unit started while the last frame
still waits, a report load into a full register, and a late
outcome applied to a reason other than ``PASS``.

7.3 Chained Lookup
------------------

The three tables are given in the Interface, section 5, with their entry
formats, parity and hashes. Each EBR holds one 36-bit word of one slot
position of one bank, stored as two 18-bit halves in a 1,024 by 18
configuration with the EBR's output register on, so a bucket is read whole
in two cycles and a slot is written in two. Port B serves lookups and the
update engine's reads, port A the engine's writes, and a row clear writes
zeros through port B in one cycle. Halving the data width halves the nets
at every RAM, which the router needed: with 36-bit words read in one cycle
the wiring along the EBR rows did not route. In the two binding tables the
RAM halves pass one more register in the fabric before the compare, parity
and extraction logic, so that this logic can be placed away from the EBR
rows. Without it a binding EBR output reached its compare register over
8.2 ns of routing in the release run. Each table also has a four-entry
stash in registers, compared in parallel with the RAM.

The binding index is the fold of the mixed MAC and address XOR the fold of
the tenant. The first term is computed while the endpoint read is in flight,
so only the 10-input tenant fold and an XOR lie between the endpoint result
and the registered binding RAM address.

The pipeline takes one request every two cycles from a round-robin arbiter
over the four parsers and the engine. The grant is registered from the
requests of the cycle before, so a requester must hold its valid flag until
the end of its grant cycle, which a simulation check asserts. A parser's
valid flag is a register, set one cycle after the parser raises a request
and cleared by the grant, because its state and target-probe flags lie
beside the parser and reached the arbiter across the die (seed 2 of the run
record *Full-Size Run 1.3-E on 68f2894*). This costs each lookup one
cycle. The request
multiplexer is steered by a registered index of the grant, not by the grant
itself. Each parser sends its request over a 176-bit word in two halves:
the outer source, VNI and kind while it waits for the grant, and the inner
MAC and address, held from the grant, in the next cycle. The binding key is
therefore mixed one stage after the endpoint key, which the carry to the
binding stage absorbs. Both banks and the stash of a table are read
together, each slot is compared and its parity checked next to its RAM, and
the results are then reduced.

The second probe of a frame is a binding-only request (``LOOKUP_TARGET6``),
whose head also carries the tenant and endpoint of the frame's first probe.
It never reads the endpoint table, so an endpoint entry, an endpoint miss or
an endpoint parity error has no effect on it. Its tenant and endpoint travel
with the binding key to stage 11, where the tenant takes the place of the
endpoint result in the binding index and key, and both are loaded into the
endpoint result as a clean hit. The select is decoded at stage 10 into a
register, so the path from the endpoint result to the binding RAM address
gains no logic. The request reads the IPv6 binding table at the same stage
as a ``LOOKUP_BIND6`` request, which keeps every rule of the update
protocol, and has the same verdict time. Its response carries the requested
tenant and endpoint with ``tenant_valid`` set and host port 0. The reason is
``PARITY`` if any word read for the binding has a parity error, which is
also reported for the IPv6 binding table, then ``BINDING_MISS`` if no valid
entry has the key, then ``ENDPOINT_MISMATCH`` if the entry names another
endpoint, and ``PASS`` otherwise.

The verdict time is 22 cycles from the grant to the response, which the
lookup smoke test measures. Its parts are given in the following table, in
core cycles.

=======================================================  ======
Step                                                     Cycles
=======================================================  ======
grant to the endpoint RAM read (stage 4)                 4
endpoint read to its result (stage 11)                   7
endpoint result to the binding RAM read (stage 12)       1
binding read to its result, with the RAM stage (20)      8
binding result to the registered response                2
grant to response, the verdict time                      22
=======================================================  ======

The lookup's ready flag, raised when the table sweep after a reset ends, is
registered once more beside the register block, because in the release run
it reached the write enables of the register file over 8.3 ns of routing.
Each parser takes the flag through a register of its own for the same
reason. The flag falls only in reset, so the one cycle of delay adds one
cycle to the sweep, in which a frame is dropped as ``NOT_READY``.

The pipeline takes the engine's job table through a register of its own.
The engine's table register also drives the engine's stash pick, and
without the copy its route to both was the worst path of the lookup alone.
It gave 121.73 MHz on seed 3 with the pipeline of release 1.2 and the wider
request of this release, and 132.52 MHz on seed 2 once the binding-only
request was added. The copy is loaded in every cycle, and the engine sets
the table at least a cycle before its grant, so the copy is current from
the grant to the job's done, which a simulation check asserts.

The lookup's figures alone are given in the following table, on 3fb4723
(run record *Release 1.4 Hardening on 3fb4723*). The harness
(``tests/unit/lookup/pnr.sh``) adds shift registers of its own, which are
included in its counts.

=========================================  =====================  ==============================
Figure                                     Value                  Run
=========================================  =====================  ==============================
Fmax alone, target 133 MHz                 143.62 to 152.18 MHz   ``make ooc``, seeds 1-3
Fmax in the harness, target 133 MHz        133.71 to 142.09 MHz   ``pnr.sh``, seeds 1-3
LUT4 and flip-flops alone                  15,435 and 16,575      ``make ooc`` synthesis
LUT4 and flip-flops with the harness       16,249 and 18,957      ``pnr.sh``, synthesis
EBR and distributed-RAM cells              106 and 68             ``make ooc`` synthesis
=========================================  =====================  ==============================

The worst path on seeds 1 and 3 runs from a request's carried tenant
through the binding row hash to the IPv6 binding row register, with
1.50 ns of logic and 5.07 to 5.43 ns of routing. On seed 2 it runs from the
lookup's reset register through the IPv6 table's sweep gate to a stash
entry enable. The harness's seed 3 ends on the job table through the stash
free pick to its synchronous reset.

7.4 Table Update Engine
-----------------------

The engine executes the commands of the Interface, section 6, from a command
FIFO in one EBR and writes results to a result FIFO in another. The result
FIFO's write is registered, because its EBR lies away from the engine, and
the last word of a result reaches the EBR one edge before the result count
makes it readable. It reads the lookup's probe results and the tables' stash
occupancy from registers of its own: a settle state follows each job's done
and a wait state precedes each stash read, so those copies are current where
they are read, which simulation checks assert. The engine selects the stash
occupancy of its job's table itself, beside its table register. Each table
likewise takes a registered copy of the engine's job fields, and the lookup
registers the done flags of engine jobs a stage early because they steer the
216-bit probe registers.

The sequencer's 42 states are one-hot, and so are the states it returns to
after a job and after a clean, so every state decode is a register and the
job request is the ``S_ISSUE`` bit itself. The decisions that follow a
state are registered in the same way, each from inputs that are stable for
a known number of cycles before it is read. These decisions are given in
the following table.

====================================  ==============================================
Decision                              Registered from, and when it is current
====================================  ==============================================
command check and opcode flags        the fetched command, in a cycle added after its
                                      last word, ahead of ``S_DECODE``
placement of an INSERT or a FIND      the lowest picks, which in the cycle of a capture
                                      come from the probe results, so it is current
                                      when the decide state follows ``S_CLEAN`` at once
search limits (last slot, last head)  the search counters, two cycles or more before
                                      ``S_SEARCH_CHECK``
reinsert pending                      the next value of the reinsert flags
parity flag of each bank and of the   the lookup's probe results, at the same edge as
extracted slot                        the engine's copies of them
last row of a CLEAR                   the job row, which changes only in ``S_DECODE``
                                      and ``S_CLEAR_ROW``, three cycles or more before
                                      ``S_CLEAR_ROW``
====================================  ==============================================

Simulation checks assert that the state stays one-hot and that every
decision equals its source in each state that reads it. The job kind is
loaded from a sum of terms, one for each state and condition that sets it,
rather than through the sequencer's case statement, whose priority form put
six LUT levels in front of the register; a simulation check asserts that it
equals the value the case statement gives. Each table takes its own kept
copy of the sweep flag, so that the clear of each stash is a gate beside
its table rather than one gate of some 1,900 loads across all three, which
ended the lookup alone at 126.61 MHz on one seed. The engine's own copy of
the job's table and the arbiter's copy of the ready flag were merged into
their originals by synthesis and are not in the design. The slot and row of
a job are never loaded from a constant, because synthesis turned such a load
into a synchronous reset of ``job_slot`` whose logic carried the register's
whole enable, and that reset was the worst path of the lookup on each of
three seeds. A CLEAR therefore clears the stash from entry 3 down, taking
the 3 from its last row, a stash job loads only the two low bits of the
slot, and a scrub leaves the bank and slot of its job as they were, since
it reads whole buckets.

The sequencer decides in one cycle and loads its wide registers in the
next. A state that sets the job entry, the result entry or the entry being
moved (224 bits each) registers a one-hot choice of source, and the register
is loaded from it in the following cycle. For the job entry that cycle is
the first of the request, ahead of the earliest grant. The lowest slot to
clear is registered, from the probe parity in the cycle of a capture and
from the clean mask otherwise, and a capture of one bank passes one extra
state before its first clear. A command starts on registered command and
result occupancy. Simulation checks assert that no load is pending at a
grant or at the result write and that the clear pick is current where it is
read.

Five rules keep every lookup correct while entries move:

1. A move writes the entry at its new slot before it erases or overwrites
   the old one, so a lookup that reads both banks and the stash in one cycle
   sees at least one copy. A move into or out of the stash obeys the same
   order.
2. All EBRs of a slot are written in the same cycle, so a lookup never sees
   half an entry.
3. Writes to one table are issued in order, at most one per cycle.
4. No write is issued in a cycle in which a lookup reads the same table,
   because an EBR read of the row being written returns undefined data.
5. The engine reads a bucket only after its own earlier writes to that table
   are complete.

The engine's reads and writes go down the lookup pipeline as jobs of the
same arbiter, so a write is applied in the cycle its table is read and the
ordering rules hold by construction. Each frame reads each table at most
once, so at line rate lookups take at most 4 of every 26.8 cycles of a
table and the engine keeps the rest. The engine
checks parity on every word it reads and never copies a slot with
a parity error, because copying would give a corrupted entry fresh parity
and could admit a frame that was never bound. The scrub reads one row of
each table in idle cycles and clears any slot with a parity error. The end
of the scrub timer is registered before it sets the scrub flag, and the
sequencer clears the flag one cycle after it starts a scrub, from a
register of its own, so the flag has no loop through the sequencer (the
combinational clear lay 60 to 106 columns from the sequencer and ended four
full-size seeds of release 1.3). In the cycle of the registered clear the
sequencer starts no scrub. A tick that arrives in the cycle of the start is
left standing for a row of its own, and a tick wins over the clear, so the
engine scrubs exactly one row for each tick of the timer unless a tick
arrives while a row is still owed. A simulation check counts ticks against
scrub rows. A parity
clear during an INSERT's search restarts the INSERT, a fault that the
Murphi model of the pipelines found in the first order of steps (the run
record of the model check).

Where a command and a lookup, or two requests, can meet on one key, RAM row
or resource, the outcome is given in the following table.

==============================================  ==============================================
Meeting                                         Outcome
==============================================  ==============================================
lookup and a command on the lookup's key         the lookup sees the entry before or after the
                                                 command
lookup and a move of another key                 no effect on the lookup
lookup read and an engine write, one table       the write waits for the next cycle
lookup read and an engine read, one table        the engine read waits
lookup and the scrub clearing a bad slot         the frame is dropped either way (PARITY or
                                                 the key's own outcome without the slot)
lookup and INJECT_ERROR on its bucket            the lookup sees the parity before or after
two parsers' requests in one cycle               served in round-robin order, order free
CLEAR_SLOT and a stash move or scrub             CLEAR_SLOT's read and clear are one operation
two commands                                     executed in the order written
CMD_OP while the command FIFO is full            queued if the engine takes a command within 8
                                                 core cycles, else discarded and counted
two parsers asking one host queue for room       served in round-robin order, order of
                                                 admission is the order of grant
two reports to the counters in one cycle         both counted, order free
register read of a counter and its update        the value before or after the update
==============================================  ==============================================

7.5 Host Output Queue
---------------------

Each host port has a buffer of 1,536 by 64 bits (12 KB) in 6 EBR, used as a
ring allocated in 64-bit words in the order of admission. Frames leave in
that order, so space is freed in order at the head and no free list is
needed. This replaces the plan's 128-byte cells, which rounded every
60-byte frame up to 128 bytes. A frame is admitted when its verdict passes
and its inner length fits, and is refused whole otherwise. Admission picks
one request in round-robin order and grants it two cycles later. Each
queue takes the admission from registers of its own a cycle after the
grant, because the grant is decided in the middle of the device, and the
next pick waits for it, which admits one frame in five cycles against one
in 27 needed at line rate. When
the port is idle, the head frame is read as soon as its first words are
written. A frame whose status is bad before its transmission starts is
discarded and freed.

Each parser has a writer, which packs two stream words into one 72-bit row
(64 data bits and two kind and byte-count fields) and offers it to the queue
of its frame. Each queue grants one row a cycle, in round-robin order over
the writers, from the requests of the cycle before. The grant is
registered, and the queue copies the row at the end of the cycle in which
the grant is seen. Because a writer still shows its old request in that
cycle, the queue skips it for one cycle. A writer forms at most one row
every two cycles, so the skip costs nothing. While a row waits for its
grant, the writer forms the next one in a spare row register, so a parser
sending one word a cycle is never held back. The row and spare registers
load in every cycle in which they hold no row to keep, so their enables
come from flip-flops and not from the push decision (the row stage from
``low_valid`` to the spare's enable limited the queues alone to
132.86 MHz on one seed of release 1.3). A row loaded without a push is
never offered, because the spare is full only while a row is offered and
the input stops while the spare is full, which a simulation check
asserts. The end-of-frame status is handed over in the same way, with
fixed priority.

The reader samples the state of the head frame (present, still being
written, rows written so far, reservation and status) in one cycle and
registers the result in the next, so every decision sees the head two
cycles late. All sampled values come from the same cycle, so they always
agree with each other. The EBR output register is used, and the
row multiplexer of the three 512-row banks follows it, so a row reaches the
reader two cycles after its read and enters a three-row prefetch FIFO one
cycle later. Three rows cover the five cycles from a read to the release
of its FIFO entry at one word a cycle. The LAST word of a frame waits for
the frame's status (FCS hold). The outgoing word passes a registered stage
of one word before the host port, which adds one core_clk cycle and passes
a word every second cycle (200 MB/s against the port's 125 MB/s). The
queues lie in the middle of the device and the host ports at its edge, and
without the stage the queue's take logic waited for the port's FIFO ready
in the cycle in which its word crossed (11.04 ns on seed 4 of the run
record *Full-Size Run 1.6-E on 7f2a0cb*).

The timing of one queue is given in the following table, in core cycles.

=================================================  ==========================
Step                                               Cycles
=================================================  ==========================
row request to grant seen by the writer            1, or more under contention
grant seen to row written into the EBR             2
head snapshot, age of every reader decision        2
read to row in the prefetch FIFO                   3
output within a frame                              1 word a cycle
idle cycles between two stored frames              5
=================================================  ==========================

The queue smoke test checks that a writer alone and two writers sharing a
queue each take one word a cycle, that four writers keep a queue writing a
row in every cycle, and the last two rows of the table.

A writer counts a row as written one cycle before its EBR write, and a
frame stops being busy at the edge at which its status is written. The
two-cycle snapshot covers both, so the reader never reads a row before it is
written and never sees a frame complete before its status. Both rules are
checked by simulation assertions in the queue, and every grant is checked
to meet a pending request in the writer.

Each descriptor also keeps the low three bits of the admitted length, so the
queue knows a frame's length *L* as 8 × (rows − 1) plus those bits, or plus
8 when they are zero. A bypassed frame is admitted at 1,514 bytes, and that
is its length here. When a frame with a good status is released without
having been sent with that status, the queue raises a discard event with the
length for the counter block. This covers a frame dropped from the queue
while the port is down and a frame cut short when the port goes down during
its transmission. A frame with a bad status never raises the event, because
its report did not count it as passed. A released frame frees its head
snapshot for two cycles, so one queue raises at most one event in three
cycles, for example while a flush empties a full queue of 256 frames.

7.6 Return-Path Forwarder
-------------------------

Each host port's received frames go unchanged to the network port with the
same number through a 4 KB buffer of 2 EBR, each holding one 18-bit half of
1,024 stream words. A frame is admitted at its first word when the buffer
has room for a 2,000-byte frame and its STATUS word (501 words).
Transmission starts after 64 bytes, or earlier once the frame's STATUS word
is in the buffer.

The host stream reaches the buffer through two registered stages with a
skid word each, one beside the host port and one beside the buffer. With
the first stage alone, the route across the device (3.40 ns from column 101
to column 37 in the release run) lay in front of the write enable and the
fill count, and it was the worst core_clk path of the committed seed.

The status flag of the host stream is decoded in front of the second stage
and registered beside the word, so the write decision takes a flip-flop of
its own. The decision is registered, with the accepted word, and the
registered enable drives the EBR write port, the write pointer and the
counts, so a word is written one cycle after it is accepted and the return
path takes one core_clk cycle more. Decoding the word's kind 65 columns
from its register in front of a combinational write enable ended seed 2 of
the run record *Full-Size Run 1.3-P on 70d3815* at 94.18 MHz. The room and
full flags are taken on the occupancy, the words in the buffer and the one
being written, so the word in flight is counted before it reaches the
count. A word is stored only when the occupancy is below 1,024, or at most
523 for a frame's first word, so the occupancy never exceeds 1,024.
Simulation checks assert that the late counts equal the true counts, that
the pointers differ by the used count and that room and full equal their
rules on the occupancy.

The buffer is read through the EBR output register, so a word reaches the
logic two cycles after its read. It goes into a prefetch FIFO of four words,
from which every output decision is made, and a read is issued only when
its word has a place there. Words leave at one a cycle, 400 MB/s against the
125 MB/s of the network port. A LAST word leaves when its STATUS word is
held in the prefetch FIFO or arrives there in the same cycle, which keeps
the FCS hold of section 1.1.

The counts of held words and of complete frames lie beside the buffer's
write side, far from the output logic, and take the output's take and
STATUS flags one cycle late through registers of their own. A take flag
driving those counts directly crossed the device in one cycle (4.25 ns on
one net, seed 1 of the run record *Full-Size Run 1.2-B on 4f7bb63*). In the cycle after a take each
count is one above the true count, and the start rule subtracts the late
flag, so a frame starts in the same cycle as with the true counts. A
simulation check asserts that the late counts less the late flags equal
the true counts and that the start equals the rule on the true counts.

The buffer's read enable and the load of the outgoing word are driven from
registers only. The EBR takes its read enable from a kept register of its
own and the counts take a second copy. Both are loaded with the value that
the read rule (a word in the buffer and fewer than four claimed) gives in
the next cycle. The outgoing word passes a registered stage with a skid
word before the network port, which adds one core_clk cycle to the return
path and keeps the FCS hold. The combinational forms were placed beside the
far EBR and output register and came back across the device in the same
cycle (11.63 and 10.64 ns, seeds 2 and 4 of the run record *Full-Size Run
1.3-C on 94f5117*). A simulation check asserts that both read enables equal
the read rule on the counts of their own cycle.

A host clock 200 ppm fast at full load gains one byte in 5,000, or
25,000 bytes a second. The backlog can reach 523 words (2,092 bytes) before
the room for the next frame is missing, so the buffer absorbs about 84 ms of
back-to-back traffic before a frame is dropped. This is a limit of the
Ethernet clock tolerance.

The host port's receive FIFO and both stream stages in front of the buffer
take only the global reset, so the rest of a frame cut by a core reset
still arrives after it. The return path follows the framing of the host
stream under the global reset alone and discards that rest without counting
a drop. The part already sent has been ended with a transmit error by the
network port (section 4), and a frame whose transmission had not started
is lost with the buffer.

7.7 Tenant Counters and Drop Log
--------------------------------

Each of 1,024 tenants has 64-bit counters of passed frames, passed bytes and
dropped frames, held as one 198-bit row for each tenant, so a report reads
and writes its tenant's row whole. The counter and log RAMs are given in
the following table. Each is read through the EBR output register, which
holds the data from the second cycle after the read and feeds the adders
and the read data selection without a fabric register between.

==================  ==========================  ===  ==========================================
RAM                 Organization                EBR  Accessed by
==================  ==========================  ===  ==========================================
tenant counters     1,024 rows of 198 bits      11   report read-modify-write, register read
port counters       256 rows of 32 bits         1    report and scanner read-modify-write,
                    (152 used)                       register read
drop log            64 entries of 32 words,     4    log writer, register read
                    four banks of 512 x 32
==================  ==========================  ===  ==========================================

A report operation reads its row in the issue cycle, adds from the EBR
output register in the third cycle and writes the sum in the fourth. A
report is therefore taken at most every 4 cycles, against one every 27 at
line rate. The grant is decided from registered state, so a parser never
waits longer than one minimum-frame time. Port events are summed per line,
and a scanner hands the sums to the same pipeline in cycles that no report
takes. A taken sum waits in a hold register, and in one of three spare
registers behind it while the hold waits for its slot. The decision to
advance is registered once (``scan_run``), and the ring and each port's
kept copy of the advance are loaded from that register alone, so the ring
and the lines advance a cycle after the decision and the net to the ports
has a whole cycle. The decision from the register bus's read request,
through the hold's take, to the copies had crossed the die in one cycle
(seed 4 of run 1.4-A, 98.42 MHz, and the committed seed of run 1.3-P).
Because the scan stops a cycle later, two more sums can be on their way
when it is told to stop, which the two added spares take. The scan keeps
running only while the filled spares, the sums on their way and the next
sum fit in three. Simulation checks assert that the advance follows
``scan_run`` by one cycle, that no sum arrives with every spare full and
that the events counted since reset, less the amounts issued, equal the
sums that the lines, the hold and the spares hold. Each port's lines also
take a kept copy of the scan's select ring, because it reaches all 80
lines across the device.

A register read answers in 3 cycles: the RAM read, the choice of its
source, registered one-hot, and the read data register. A register read
delays a tenant write that falls in its cycle by one cycle, so a read of
that row gets the value before the update. A read of a port row being
written gets the written value.

The drop log holds 64 entries of 32 words. An entry takes 32 cycles to
write, so drops that come closer are sampled, while the counters stay
complete. The counter block takes only the counted fields of each report.
A small unit beside each parser hands it the entry one registered row of
four words at a time, so the 64-byte capture and the outer source do not
cross the device in full: 4 x 128 wires reach the log instead of 4 x 712.
Rows 4 to 7 come from the parser's RAM copy of the capture, read at the low
two bits of the row (section 7.2).
The same unit registers the counted fields and a copy of the report's valid
flag, which rises a cycle after the parser's and falls with the handshake,
so the counter block's grant is decided from registers.

A parser makes its report only after it has taken the frame's STATUS word,
so the tenant counters always take the final outcome. A delivered frame
whose outer FCS or length check fails after the verdict is reported as a
drop, even when its transmission has started.

The ``DISCARDED`` and ``DISCARDED_BYTES`` counters of the four host ports
are eight 32-bit registers beside the port counter RAM, because a flush of
every host port raises up to four discard events in one cycle while reports
arrive, and the RAM pipeline takes one operation a cycle. The sources of a
host port are its queue's discard event (*L* bytes) and the report of a
bypassed frame longer than 1,518 bytes with FCS from the network port with
the same number (1,514 bytes). Such a frame always has a bad status in the
queue, so it is never counted twice. The events of a cycle are summed in one
registered step and added to the counters in the next. A register read of
index 12 or 13 of a host port takes the register in the cycle in which the
read data source is chosen. Every other port row comes from the RAM, where
indexes 12 to 15 are written only by the clearing and read zero.

7.8 Register Bus
----------------

The QSPI slave runs mode 0 with command, address and data on four lines.
Each qspi_io pin has three registers in its I/O cell: an input register on
the rising edge of qspi_sck, and an output register and an enable register
on the falling edge. The input registers hold the newest nibble of the
shift register, so the command is decoded one edge after its last nibble
and a word is complete when its last nibble is in them. The I/O cell
wrapper instantiates the pad, because nextpnr packs the enable register only
when the register drives the pad's tristate input directly, and the enable
register therefore holds the inverted enable.

``qspi_cs_n`` is a framing signal that clears the bit counter and phase
asynchronously in both directions, because no sck edge exists to
synchronize to. Its bound is the controller's CS-to-SCK setup (assumed
figure), listed as a timing exception in section 8. The rising edge that
samples the last nibble of the address or of a word sets a load-pending
flag, which ``qspi_cs_n`` does not clear. The holding register, the next
address and the request toggle load from the flag, the input registers and
the shift register on the following falling edge. A word therefore never
races the clear of the bit counter, also when ``qspi_cs_n`` rises with the
last falling edge. The path from a rising-edge register to a falling-edge
register is a half-period path, and the harness of the register-bus unit
test times it at 55.6 MHz, which gives the 9 ns phase of 50 MHz at 45/55
duty.

Each word crosses to the core by a toggle handshake with its data held until
it is acknowledged. The core side clears its copy of the toggle together
with the toggle, so no request is seen in the first cycle of a global
reset. Read data comes back in a core register that the falling-edge logic
takes without a synchronizer. The fetch is passed at least 7 sck periods
before the data is needed, and the core needs at most 8 core_clk periods
(Interface, section 8.1).

The output and enable registers share the I/O cell's clear, which is
``qspi_cs_n`` or the blanking flag, so the drivers turn off as ``qspi_cs_n``
rises and at once when the global reset is asserted. The input registers
take no clear. The blanking flag is a core_clk register set asynchronously
by the global reset. A two-register synchronizer on ``qspi_cs_n``, kept out
of the reset, clears it at the first core_clk edge after the release at
which it shows ``qspi_cs_n`` high, so a transaction that starts in the
cycle after the release is served. While the flag is set the request toggle
does not change. The flag is set only by the reset and cleared only while
``qspi_cs_n`` is high, so the sck logic uses it as a held level.

The port states come from a register in each of the eight ports, which the
receive gating, the host queues and the return paths read too. The
interrupt and the STATUS port bits read them through a kept register of
their own in the register block, so no port's register is pulled between
distant loads. The net from network port 3 into the interrupt status took
6.83 ns on seed 3 of the run record *Full-Size Run 1.2-B on 4f7bb63*. STATUS and the port interrupt therefore
follow a port one core cycle later than the other readers. The copy takes
the register block's reset, so synthesis cannot merge it with the other
copies.

8 Clock Crossings
=================

Every crossing is one of three kinds: a Gray-coded pointer or count, a
two-register synchronizer on a level, or a toggle handshake with the data
held stable until it is acknowledged. The crossings are given in the
following table. The bound is the routed delay that the release run must
show for the path from the launching register to the first synchronizer
register, clock-to-Q, routing and logic included. For a handshake it also
bounds every path of the held data into the other domain. The bits of a
Gray pointer or count must also arrive within the bound of each other,
which is no longer than one period of either clock, so two values never
overlap at the synchronizer.

==========================  =================  =====================  ==========================================  ============
Crossing                    From               To                     Kind                                        Bound
==========================  =================  =====================  ==========================================  ============
receive FIFO (x8)           rx_clk[n]          core_clk               Gray-pointer FIFO, both pointers            8 ns
transmit FIFO (x8)          core_clk           tx_clk                 Gray-pointer FIFO, both pointers            8 ns
port clock monitor (x8)     rx_clk[n]          core_clk               toggle bit, two registers                   10 ns
link status (x8)            rx_clk[n]          core_clk               level, two registers                        10 ns
receive events (x8)         rx_clk[n]          core_clk               Gray count per event kind, two registers    8 ns
transmit events (x8)        tx_clk             core_clk               Gray count per event kind, two registers    8 ns
port down to receive (x8)   core_clk           rx_clk[n]              level reset, asynchronous assert            8 ns
frame begun (x8)            rx_clk[n]          core_clk               level, two registers                        10 ns
register write/read         qspi_sck           core_clk               toggle handshake, data held                 10 ns
register read data          core_clk           qspi_sck               read data and blanking flag held            20 ns
global reset                osc_clk            every domain           asynchronous assert, synchronous release    n/a
reset_n pin                 reset_n            osc_clk                level, two registers, four-sample filter    n/a
PLL lock                    PLL lock output    osc_clk                asynchronous set, two registers to release  n/a
PHY reset to port (x8)      osc_clk            core_clk               level, two registers                        10 ns
receive delay control (x8)  core_clk           rx_clk[n]              level, held 40 ns around each MOVE edge     40 ns
qspi_cs_n framing           qspi_cs_n          qspi_sck               asynchronous clear, bounded by CS setup     assumed
==========================  =================  =====================  ==========================================  ============

The crossing report reads the routed design and its SDF. A synchronizer
stage is a flip-flop of ``sync_bit`` whose output net carries keep and
async_reg, and a crossing is any path whose launching and capturing registers
are on different clock nets. Each path is assigned to a row of the table by
the source file of its launching register, the kind of its capturing
register (synchronizer, reset synchronizer, asynchronous pin, DELAYF control
pin or held data) and its clocks. The report fails on a path over its bound,
on a row without a path in every instance it names, on a FIFO crossing in
only one direction, on a path that fits no row, on a synchronizer fed
through logic and on any input it cannot parse.

The global reset is listed without a bound, and its row takes three
launches. The osc_clk reset register enters each domain only at a reset
synchronizer, a synchronized reset may clear asynchronous pins in another
domain, and the blanking flag clears the QSPI I/O cells from core_clk into
qspi_sck. reset_n, the PLL lock output and qspi_cs_n launch from a pin or a
cell output, not a register, so no routed path belongs to their rows. The
DELAYF control inputs (LOADN, MOVE and DIRECTION of the receive pins' I/O
logic) are checked in the SDF against the receive clock of their I/O logic,
although the cell samples them on no clock, so their row is bounded by the
40 ns that DIRECTION is held around each MOVE edge. The blanking flag
reaches the request toggle as held data, counted in the register read data
row.

9 Budgets
=========

9.1 Lookup rate
---------------

The smallest encapsulated frame is 114 bytes, or 134 bytes on the wire with
preamble and gap, so a network port brings 0.933 million frames per second
and four bring 3.73 million. At 100 MHz that leaves 26.8 core cycles per
frame for the chained lookup. The pipeline accepts one request every two
cycles, 13 in 26.8, against one needed, and each request reads each table
once, so lookups occupy at most 7.5% of any table's read cycles and the rest
serve the engine.

A frame with a target probe makes two requests. The smallest such frame is
an untagged VXLAN over IPv4 advertisement without options, 132 bytes or 152
on the wire, so a port brings 0.822 million a second and four bring 3.29
million frames and 6.58 million requests. That is 13.2% of the pipeline's
50 million requests a second, and 121.6 core cycles per frame on each port.
The worst insert of section 9.5 already assumes that all four parsers
request at every grant, so the second probes do not lengthen it, which the
lookup smoke test shows with half its requests binding-only (8,176 cycles
either way).

9.2 First-byte latency
----------------------

The latency from the first inner byte at a network pin to the first inner
byte at the host pins, for an IPv6 inner frame whose host port is idle, is
estimated in the following table. The testbench measures it.

=======================================================  ======
Step                                                     ns
=======================================================  ======
inner bytes 0 to 37 arrive                               304
pin registers, receive MAC, packing and FIFO crossing    106
stream stage, parser, key to request, arbitration        110
lookup pipeline, 22 cycles                               220
admission (4 cycles), stream stage, queue write          140
transmit FIFO crossing and start threshold               100
pin registers, preamble and SFD                          80
output cells                                             10
total, against the required 1,500                        1,070
=======================================================  ======

The testbench measures the latency from the receive clock edge of the first
inner byte to the transmit clock edge of the first byte after the SFD (test
``latency``). With the register stages added for core_clk margin (sections
7.3, 7.4 and 7.6) it measured 1,218.5 ns for Geneve over IPv6 with 252
option bytes and 1,221.1 ns for VXLAN over IPv4 on commit 2632546, against
1,210.5 and 1,205.1 ns in the release run on 537a881. The estimate above
predates the registers added for timing closure, which the measurements of
the following table account for. Each change was measured alone on top of commit c88f7b3,
and the commit that brought it to the main line is named.

==============================================================  ================  ==================
Change                                                          Commit            VXLAN / Geneve ns
==============================================================  ================  ==================
none (c88f7b3; 29a7982 gave the same)                           c88f7b3           1,108.5 / 1,114.5
port FIFO read queues and transmit byte stage                   d4bd4cb           1,164.5 / 1,170.5
parser checkpoints in three cycles                              92535a8           1,139.8 / 1,137.8
registered row grant and admission pick in the host queues      4ab0062           1,124.5 / 1,123.2
all of these together, on the main line                         a47ebd2           1,203.8 / 1,201.8
and the receive MAC input register, on the main line            803886a           1,205.1 / 1,210.5
and the stages for core_clk margin (22-cycle lookup)            2632546           1,221.1 / 1,218.5
and the parser's pick stage and the late checks                 1754ac3           1,211.8 / 1,218.3
and the registered request valid flag                           4e449b9           1,220.5 / 1,226.3
and the one-word transmit and host output stages                e1ea64a           1,300.5 / 1,298.3
==============================================================  ================  ==================

The one-word stages add 72 ns to the 1,228.5 and 1,226.3 ns of bc6c694.
The same stages with a skid word (a757fad) added 8 ns but took the logic
cells above 70% of their sites. The rest comes from the host output stage's
half rate, at which the eight words of the start threshold take twice as
long to reach the transmit FIFO.

The commit that brought the 21-cycle lookup gave 1,050.5 and 1,045.1 ns, and
the 16-cycle lookup before it 979 and 981 ns.

The pick stage adds a cycle to every checkpoint, and the inner marks that
only ARP needed were dropped at the same time, which the key checkpoint's
extra cycle about cancels. The late checks act after the first verdict and
add nothing: a tagged advertisement with a target probe and a tagged
solicitation from :: behind two extension headers, both Geneve over IPv6
with 252 option bytes, measured 1,212.7 and 1,211.0 ns on 1754ac3 (test
``nd_latency``). The registered request valid flag (section 7.3) adds a
cycle to each lookup, and 4e449b9 measures 1,220.7 and 1,221.4 ns for these
frames and 1,228.5 and 1,227.1 ns for the tagged frames of test
``latency_tagged``.

9.3 Host queue bandwidth and bursts
-----------------------------------

A queue writes one 64-bit word per cycle, 800 MB/s, against at most 500 MB/s
from four parsers at line rate, and reads 400 MB/s, passed on at 200 MB/s by
the stage before the port, into a transmit FIFO that drains at 125 MB/s. With four network ports sending minimum frames to one host
port, the queue fills at 224 MB/s and drains at 89 MB/s of inner bytes, so
its 12,288 bytes absorb about 91 µs of such a burst.

9.4 FIFO depths
---------------

The depth of each FIFO against its reader's worst stall is given in the
following table.

===================  =======  ===============================================  ==========
FIFO                 Depth    Worst stall of the reader                        Covers
===================  =======  ===============================================  ==========
receive FIFO         2 KB     verdict wait and admission, under 0.5 µs         16 µs
transmit FIFO        2 KB     none, the writer is 1.6 times faster or more     -
host queue           12 KB    transmit at line rate, see 9.3                   91 µs
return buffer        4 KB     clock offset of 200 ppm                          84 ms
command FIFO         64       one INSERT, up to about 10 µs                    -
===================  =======  ===============================================  ==========

9.5 Insert rate
---------------

An INSERT is a sequence of jobs through the lookup pipeline. For each job
the engine waits 2 to 10 cycles in ``S_ISSUE``, because the arbiter grants
every other cycle and serves the engine after at most the four parsers. The
job then takes 20 cycles up to its done in a binding table, or 11 in the
endpoint table, and a few states of the sequencer. The longest INSERT
without a parity error searches the IPv4 binding table (S = 10 slots, 22
search buckets) to its last occupant in the order of the Interface, section
6.1, and then moves two entries. Its steps are given in the following table
in core cycles, with 10 cycles in ``S_ISSUE`` for every job.

=====================================  ====  ===========  ======
Step                                   Jobs  Cycles each  Cycles
=====================================  ====  ===========  ======
command fetch and decode                     13           13
first read of both buckets             1     34           34
row read of a search bucket            22    34           748
key read of an occupant's buckets      220   35           7,700
two moves and the new entry            4     32           128
result record                                13           13
worst INSERT                           247                8,636
=====================================  ====  ===========  ======

The worst INSERT therefore takes 86.4 µs, or 11,579 inserts a second
against the 10,000 required, and about 5.5 more cycles a job would break
the requirement. The same count gives 812 cycles for the IPv6 binding table
and 605 for the endpoint table. The fetch reads the command RAM through the
block's output register, so its last word arrives two cycles after its
read. A scrub row under way when a command
arrives delays that command by up to 94 cycles, but never a stream of
commands, because a waiting command starts before a scrub. Each slot
cleared for a parity error adds a write of up to 32 cycles, and a clear
during the search restarts the INSERT, which can add the time of one more
INSERT.

The lookup smoke test measures 8,176 cycles (81.8 µs) for its worst INSERT,
a full search ending in the stash with four requesters asking in every
cycle. The engine is then served only after the grant of requester 3, so
its turns come 8 cycles apart, and a key read takes 34 cycles, 9 of them in
``S_ISSUE``, because its own 25 cycles make it ask one cycle after its
turn. Dense tables fill with a worst insert of 156 cycles for endpoints and
153 for IPv4 bindings. Over QSPI at 50 MHz an insert is 70 clocks to write
and about 36 to read its result and pop it, 2.1 µs. The figures are from
the run record *Insert Time of the Update Engine*.

9.6 Drop-log read rate
----------------------

One log entry is 2 + 4 + 8 + 32 x 8 = 270 clocks to read and 14 to pop, or
5.7 µs at 50 MHz, about 176,000 entries a second. Line-rate drops can reach
3.7 million frames a second, so the log is a sample and the counters are
complete.

10 Traffic for the No-Loss Tests
================================

A host port is oversubscribed when, over some interval, the wire time of the
frames sent to it (inner frame padded to 60 bytes, FCS, preamble and gap)
exceeds the interval by more than the time its buffer of 12,288 bytes takes
to drain at line rate. A minimum tunnel frame takes 134 byte times on its
uplink and its 60-byte inner frame 84 on the host wire. Four network ports at
line rate spread evenly over four host ports load each to 63%, and over
three to 84%. With 1,514-byte inner frames, four uplinks over three host
ports load each to 4/3 x 1,538 / 1,588 = 129%. The no-loss tests therefore
use minimum frames on three or four host ports, and mixed sizes only on four.
