==========================================
Tunnel Egress Engine Interface
==========================================

.. ---------------------------------------------------------------------------
.. interface.rst : behaviour at the pins and registers
.. ---------------------------------------------------------------------------

1 Function
==========

The engine connects four network ports to four host ports, all gigabit
RGMII. A frame received on network port *n* is a VXLAN or Geneve tunnel
frame. Its outer headers are removed and its inner frame is sent to one of
the four host ports, but only when the outer source and VNI hit the endpoint
table and the tenant, inner source MAC and inner source address hit a binding
that names the same endpoint. The target of an IPv6 Neighbor Advertisement or
Redirect must be bound in the same way, so that a tenant cannot claim another
workload's address in a neighbor cache. Every other frame received on a network port
is dropped, counted and offered to the drop log. A frame received on host
port *n* is sent unchanged out of network port *n*.

A board controller writes the tables, reads the counters and pops the drop
log through a QSPI register bus.

Every figure that a testbench or the reference model needs is given in this
document once. Byte and bit numbering follow the network order: byte 0 of a
frame is the first byte after the SFD, and a multi-byte field is transmitted
most significant byte first.

2 Pins
======

Each port uses RXC, RX_CTL, RXD[3:0], TXC, TX_CTL, TXD[3:0] and a PHY reset.
The pins, banks and I/O standards are given in the following table, which is
generated together with the constraint file and frozen.

.. include:: pin_table.inc

The top-level ports are listed in the following table.

=================  =====  ======  =================================================
Port               Dir    Width   Function
=================  =====  ======  =================================================
osc_clk            in     1       25 MHz reference for the PLL
reset_n            in     1       global reset, active low, asynchronous
irq_n              out    1       interrupt to the controller, active low
qspi_sck           in     1       QSPI clock, up to 50 MHz
qspi_cs_n          in     1       QSPI chip select, active low
qspi_io            inout  4       QSPI data
net_rxc            in     4       receive clock of network port *n*
net_rx_ctl         in     4       RX_CTL of network port *n*
net_rxd            in     16      RXD of network port *n* in bits [4n+3:4n]
net_txc            out    4       forwarded transmit clock
net_tx_ctl         out    4       TX_CTL
net_txd            out    16      TXD, bits [4n+3:4n]
net_phy_rst_n      out    4       PHY reset, low in the global reset and 10 ms after (section 9.3)
host_*             -      -       the same eleven signals for host port *n*
=================  =====  ======  =================================================

3 RGMII
=======

3.1 Receive
-----------

The receive side follows the RGMII 2.0 timing with the PHY's internal delay
on RXC. RXD[3:0] carries bits [3:0] of a byte on the rising edge of RXC and
bits [7:4] on the falling edge. RX_CTL carries RX_DV on the rising edge and
RX_DV XOR RX_ER on the falling edge. A frame is the run of bytes with RX_DV
set. The preamble and the SFD (0xD5) are removed, and every byte after the
SFD, FCS included, is the received frame. A run without an SFD among its
first eight bytes is discarded. It is not a received frame. It counts only
in ``RX_RUNT`` and has no outcome (section 4.1).

A received frame is good when all of the following hold. Otherwise it is bad
and the first failing condition in this list is its receive error.

==========  ==========================================================
Error       Condition
==========  ==========================================================
rx_er       RX_ER is asserted in any byte with RX_DV set, preamble and SFD
            included
runt        fewer than 64 bytes, FCS included
oversize    more than 2,000 bytes, FCS included
fcs         the CRC-32 over all bytes after the SFD is not the residue
overflow    the frame did not fit the receive FIFO and was truncated
aborted     the port went down before the frame's last byte was received
==========  ==========================================================

A frame that its port ends as aborted has receive error aborted, whatever its
length.

Each port's receive FIFO holds 512 words of 4 bytes. A frame takes one word
for every 4 bytes or part of them and one more word for its status.

Between frames, RXD carries the PHY's in-band status on both edges:
RXD[0] is link up, RXD[2:1] is the speed (2 for 1000 Mb/s) and RXD[3] is
full duplex.

3.2 Transmit
------------

The transmit side sends seven bytes of 0x55 and the SFD, then the frame, with
at least 12 idle byte times between frames. TXC is forwarded from the
transmit clock with its edges aligned to the data, so the PHY's internal
delay centres them. TX_CTL carries TX_EN on the rising edge and TX_EN XOR
TX_ER on the falling edge.

On a host port the frame is the inner frame, padded with zero bytes to 60
bytes, followed by a new FCS. On a network port the frame is sent as it was
received, FCS included, and no FCS is added.

A frame that is *ended with a transmit error* is sent with TX_ER asserted
during its last four byte times, where the FCS stands. A receiver discards it.
This happens when the frame's outer status turns out bad after transmission
started, when the transmit FIFO runs empty inside a frame, when a host port
goes down (section 3.3) and when a soft reset cuts a return-path frame, in
the last two cases only to a frame that is still being passed into the
port's transmit FIFO. Such a frame is counted as a transmit error and never
as transmitted. A frame cut short by the port going down can carry a byte
that is not part of the frame ahead of the four TX_ER byte times. A cut
frame is padded to 60 bytes like any other before its four TX_ER byte
times.

3.3 Port state
--------------

A port is up when its receive clock and its in-band status have both passed
for a continuous 1 ms, its flush bit is clear, its PHY reset is high
(section 9.3) and its receive delay is not changing (section 8.3). The
receive clock passes when it toggles within every 320 ns and its divided
clock, which changes every 4 RXC cycles, changes 314 to 326 times in every
window of 1,024 core_clk cycles (10.24 µs). The in-band status passes when
it reports link up at 1000 Mb/s full duplex. A link-down report must last
two byte times or more, and a shorter one can be missed. A port that fails
either test, or whose flush bit is set, goes down at once. The frames that a port
received whole before it went down are still delivered from its receive
FIFO, the frame being received is ended as aborted, and the FIFO is then
flushed. When a stopped receive clock takes the port down, a frame whose
clock stops after its SFD and before the next rising edge is not counted, a
run whose clock stops after its seventh preamble byte can be counted as an
aborted frame, a frame whose clock stops within 82 ns after the rising edge
of its last byte can be counted as received, as aborted, or in both
``RX_GOOD`` and ``RX_OVERFLOW``, and a frame whose clock starts again within
30 ns after the port went down can be received. While a port is down, frames routed to it are dropped. A host port
that goes down also discards every frame waiting in its host queue and ends
with a transmit error the frame that the queue is still passing to the
port's transmit FIFO of 2 KB. A frame already whole in that FIFO leaves
whole and counts in ``TX_FRAMES``. The discarded and cut frames stay counted
as passed or bypassed and are counted in ``DISCARDED`` of the host port
(section 7.2). A port comes back up on its own when both tests pass again
for 1 ms, without any reset. A network port that goes down still sends the
return frame it has begun. A frame already on the pins when the port comes
up is ignored whole and counted nowhere. Every transition is shown in
``STATUS`` and raises the port interrupt.

3.4 Receive timing budget
-------------------------

RXC reaches the IDDRX1F cells through its input buffer, the PCLKT path to a
DCCA and the primary clock network. Each data pin reaches its IDDRX1F cell
through its input buffer and a DELAYF cell, whose tap count is set by the
port's ``RX_DELAY`` register (section 8.3) and is 0 after the global reset.
The PHY runs in RGMII-ID mode, so its internal delay places RXC inside the
data eye at the pins. The budget at the IDDRX1F input at 0 taps is given in
the following table. The figures marked *assumed* are the PHY's and the
board's and must be confirmed on the board. The routed figures are those of
the I/O report of seed 3 of the release run on commit 537a881, which had a
DELAYG cell at 0 taps in the place of each DELAYF.

=============================================  ================  ====================
Item                                           Value             Source
=============================================  ================  ====================
data stable before each RXC edge at the pins   1.0 ns            PHY, assumed
data stable after each RXC edge at the pins    1.0 ns            PHY, assumed
RXC to data trace mismatch                     ±0.05 ns          board, assumed
RXC pin to IDDR clock                          1.107–1.190 ns    routed
RXD, RX_CTL pin to IDDR input, 0 taps          1.007–1.090 ns    routed
IDDRX1F setup and hold                         0.353, 0.215 ns   speed 7 database
setup margin                                   +0.61 ns
hold margin                                    +0.55 ns
=============================================  ================  ====================

The setup margin is 1.0 − 0.05 + 1.107 − 1.090 − 0.353 ns, taking the
earliest clock and the latest data, and the hold margin 1.0 − 0.05 − 1.190 +
1.007 − 0.215 ns, taking the latest clock and the earliest data.

The routed figures hold the database's LVCMOS25 input buffer (0.857 to
0.940 ns) on both pins and, for the rest, fixed figures of nextpnr: 0.25 ns
from the clock pin to its DCCA, 0 ns on the primary clock network, 0.05 ns
into the I/O logic and 0.10 ns through the delay cell at any tap count. The
insertion delay *T* of the primary clock network is therefore missing. It
adds to the setup margin and takes from the hold margin one for one, so
0 taps hold only while *T* stays below 0.55 ns.

Each tap delays RXD and RX_CTL of the port by the step *t*, which moves the
sampling point earlier in the data eye. The delay settings are given in the
following table.

=============================================  ========================  ====================
Item                                           Value                     Source
=============================================  ========================  ====================
tap step *t*                                   25 ps                     device, assumed
tap count *n*                                  0–127                     ``RX_DELAY`` [6:0]
delay added to RXD and RX_CTL                  0–3.175 ns
setup margin                                   0.61 + *T* − *nt* ns
hold margin                                    0.55 − *T* + *nt* ns
count for a centred sample                     (*T* + 0.03 ns) / *t*
count after the global reset                   0                         design
=============================================  ========================  ====================

The 128 counts cover sampling points from 0 to 3.175 ns ahead of the 0-tap
point, 79 % of the 4 ns bit time, and centre the sample for any *T* up to
3.145 ns. With the routed figures alone the centred count is one tap, within
one step of the reset value, and an insertion of 1 ns needs 41 taps. The
count stays at 0 until *T* is measured on the board, and the controller then
writes the centred count into ``RX_DELAY`` of every port.

3.5 Transmit timing budget
--------------------------

TXD, TX_CTL and TXC leave through ODDRX1F cells on tx_clk. The TXC cell
drives 1 on the rising edge and 0 on the falling edge, so clock and data
edges leave together and the PHY's internal delay centres the clock in the
data eye. The budget at the PHY's pins is given in the following table, with
the routed figures of the same run as section 3.4.

=============================================  ================  ====================
Item                                           Value             Source
=============================================  ================  ====================
tx_clk to TXD and TX_CTL pins                  2.802–2.809 ns    routed
tx_clk to TXC pin                              2.802–2.809 ns    routed
data minus TXC at the device pins              ±0.007 ns         routed
clock skew between the ODDRX1F cells           ±0.10 ns          assumed
TXC to data trace mismatch                     ±0.05 ns          board, assumed
data minus TXC at the PHY pins                 ±0.16 ns
data minus TXC that the PHY accepts            ±0.5 ns           PHY, assumed
margin                                         +0.34 ns
=============================================  ================  ====================

The routed figures hold the database's ODDRX1F clock to output (0.861 to
0.865 ns) and LVCMOS25 output buffer (1.841 to 1.844 ns), with nextpnr's
fixed 0.10 ns between them. nextpnr gives the primary clock network 0 ns, so
the skew between the cells of one port is the bound assumed by the hold
check (Tunnel Egress Engine Specification, section 3).

4 Frame Processing
==================

4.1 Classification
------------------

Every frame received on network port *n* gets exactly one outcome: it is
delivered to a host port, bypassed to host port *n*, or dropped with one
reason. The outcome is decided by the steps below in order. The first step
that decides ends the classification, except that receive errors and the
length check are applied at the end of the frame and override a lookup
outcome, as stated in step 8.

A frame has *N* bytes, FCS included, so its data ends at *N* − 4. A field is
read only when its last byte lies before *N* − 4, and a frame whose data end
earlier ends before that field in the sense of step 8. A network
frame may carry one IEEE 802.1Q tag of four bytes after the outer source MAC,
and tagged and untagged frames are accepted on every network port in any
order. The tag's PCP, DEI and VID are neither checked nor part of any key.
Offsets in this section and in section 4.2 are byte offsets into the received
frame with its tag removed, so byte *k* of a step is received byte *k* + 4 of
a tagged frame for every *k* of 12 or more. *E*, *S* and *L* are therefore
the same for a frame with and without its tag.

1. **Not ready.** While the tables are being cleared after a reset, every
   frame is dropped with ``NOT_READY``.
2. **Outer Ethernet.** A frame whose received bytes 12 and 13 hold 0x8100
   is *tagged*. Its tag is received bytes 12 to 15, and its EtherType is
   received bytes 16 and 17. The EtherType of an untagged frame is bytes 12
   and 13. The EtherType selects the next step: 0x0800 IPv4 (step 3),
   0x86DD IPv6 (step 4), 0x0806 ARP (step 6). Any other value gives
   ``NOT_TUNNEL``. This includes 0x88A8 or 0x9100 at received bytes 12 and
   13 and a tagged frame whose EtherType is 0x8100 again (a second tag).
3. **Outer IPv4** at byte 14. The version must be 4, the header length 5
   words, the more-fragments flag and the fragment offset zero, the total
   length *TL* at least 20, and the header checksum correct. Otherwise the
   outcome is ``OUTER_HEADER``. The IP end is *E* = 14 + *TL* and the source
   is stored in mapped form, ``::ffff:a.b.c.d``. The UDP header follows at
   byte 34 when the protocol is 17.
4. **Outer IPv6** at byte 14. The version must be 6. When the next header is
   an extension header (0, 43, 44, 50, 51, 60, 135, 139, 140, 253 or 254)
   the outcome is ``OUTER_HEADER``. The IP end is *E* = 54 + payload length,
   and the UDP header follows at byte 54 when the next header is 17.
5. **Tunnel.** A packet whose protocol is UDP (17) with destination port 4789
   is VXLAN, and with destination port 6081 is Geneve. Every other IP packet
   goes to step 6. For a tunnel packet over IPv6, a source in ::ffff:0:0/96
   or in ff00::/8 gives ``OUTER_HEADER``. With *U* the offset of the byte
   after the UDP header:

   * VXLAN needs the I flag (bit 3 of byte *U*). The VNI is bytes *U*+4 to
     *U*+6 and the inner frame starts at *S* = *U* + 8.
   * Geneve needs version 0 (bits 7 and 6 of byte *U*), the O and C bits
     (bits 7 and 6 of byte *U*+1) clear and protocol type 0x6558 at bytes
     *U*+2 and *U*+3. The option length is bits 5 to 0 of byte *U*, in 4-byte
     words, the VNI is bytes *U*+4 to *U*+6, and the inner frame starts at
     *S* = *U* + 8 + 4 × option length. The options are not interpreted.

   A failed check gives ``OUTER_HEADER``, and so does *E* < *S* + 14. Other
   flag and reserved bits, the UDP source port, length and checksum and the
   outer destination addresses are not checked. A frame whose outer headers
   pass this step is a *tunnel frame*, and its inner length is *L* = *E* − *S*.
6. **Bypass.** A non-tunnel frame is eligible for bypass when it is ARP
   (step 2), or an IPv4 or IPv6 packet that passed step 3 or 4 and is not UDP
   to port 4789 or 6081, tagged or not. An eligible frame is bypassed when the
   port's bypass bit is set, and dropped with ``NOT_TUNNEL`` otherwise. A
   frame that step 2 sends to ``NOT_TUNNEL`` is never eligible, whatever its
   bypass bit.
7. **Lookup.** A tunnel frame is looked up as in section 4.3 and gets a
   lookup outcome, its *first verdict*. An inner IPv6 frame that the first
   verdict delivers is checked again by the late checks of section 4.9.
8. **End of frame.** When the frame's last byte and its receive status are
   known, a bad receive status gives ``RX_ERROR`` and, for a tunnel frame,
   *N* ≠ *E* + 4 (untagged) or *N* ≠ *E* + 8 (tagged) gives
   ``OUTER_LENGTH``, in that order of precedence and in place of any
   outcome of steps 2 to 7 and of any late outcome. A frame that ends before a field
   that a step reads is decided by this step alone: ``RX_ERROR`` when its
   status is bad, ``OUTER_LENGTH`` when it is a tunnel frame, and
   ``OUTER_HEADER`` otherwise. A tunnel frame that passes the length check
   and whose *L* is below its type's minimum is ``INNER_TYPE`` (section
   4.2).

4.2 Inner frame
---------------

The inner frame is bytes *S* to *E* − 1, which are received bytes *S* + 4
to *E* + 3 of a tagged frame. Its EtherType at inner bytes 12 and 13 selects
the binding table and the source address, as shown in the following table.
A tag in the inner frame is not parsed. Inner bytes that lie beyond *E* but
inside the frame are still read for the key, because the frame then fails
the length check.

=======  ==========  ==============  =================  ===================
Type     EtherType   Minimum *L*     Source address     Binding table
=======  ==========  ==============  =================  ===================
IPv4     0x0800      34              inner bytes 26-29  IPv4
IPv6     0x86DD      54              inner bytes 22-37  IPv6
ARP      0x0806      42              inner bytes 28-31  IPv4
=======  ==========  ==============  =================  ===================

An ARP request (operation 1 at inner bytes 20 and 21) whose sender protocol
address is 0.0.0.0 is an *ARP probe*. Its source address is its target
protocol address, inner bytes 38 to 41, in place of the sender address.
Every other source address of 0.0.0.0 is looked up as it stands.

The inner source MAC is inner bytes 6 to 11. An ARP frame must also have
hardware type 1, protocol type 0x0800, lengths 6 and 4 (inner bytes 14 to
19), and its sender hardware address (inner bytes 22 to 27) must equal the
inner source MAC. The inner frame is dropped, after the endpoint half of the
lookup, with the first matching reason:

=================  ===========================================================
Reason             Condition
=================  ===========================================================
``INNER_TYPE``     another EtherType (a tagged inner frame included), *L* below
                   the minimum, or an ARP header with other types or lengths
``INNER_LENGTH``   *L* > 1,514
``LLADDR``         the ARP sender hardware address differs from the source MAC
=================  ===========================================================

4.3 Lookup outcome
------------------

The endpoint key is the outer source (128 bits, IPv4 in mapped form) and the
VNI. The binding key is the endpoint's tenant, the inner source MAC and the
inner source address. A tunnel frame gets the first outcome of this list
that applies. The tenant is *known* from the third line on.

======  =======================================================  ========================
Order   Condition                                                Outcome
======  =======================================================  ========================
1       a parity error in any word read for the endpoint         ``PARITY``
2       no valid endpoint entry holds the key                    ``ENDPOINT_MISS``
3       the inner frame fails section 4.2                        its reason
4       a parity error in any word read for the binding          ``PARITY``
5       no valid binding entry holds the key                     ``BINDING_MISS``
6       the binding's endpoint differs from the endpoint found   ``ENDPOINT_MISMATCH``
7       the endpoint's host port is down                         ``HOST_DOWN``
8       the host queue lacks room for *L* bytes                  ``QUEUE_FULL``
9       otherwise                                                delivered
======  =======================================================  ========================

Each host queue holds 12,288 bytes and at most 256 frames. An admitted frame
takes its length rounded up to a multiple of 8 bytes until it has been read
out to its port, so a bypassed frame (section 4.4) takes 1,520 bytes.
Condition 8 holds when the frame does not fit in the free bytes or the queue
already holds 256 frames.

An inner IPv6 frame whose source address is the unspecified address ::
skips conditions 4 to 6, because only a Neighbor Solicitation may come from
::, and its ICMPv6 type can lie behind an extension-header chain. Its late
checks (section 4.9) decide whether it passes.

A tunnel frame that ends before its inner source address is complete still
looks up its endpoint, so its drop (``RX_ERROR`` or ``OUTER_LENGTH``) is
charged to the tenant when the endpoint hits.

A lookup reads both buckets of both tables in full, so a parity error in any
slot of a bucket that a frame reads drops that frame, whichever slot holds
its key. Stash entries carry no parity.

A delivered frame leaves the host port named by its endpoint entry as the
inner frame, *L* bytes, padded and with a new FCS. Transmission can start
before the end of the outer frame (cut-through). When step 8 of section 4.1
then fails, the frame is ended with a transmit error and counted as dropped
with that reason, and never as passed. When the failure is known before its
transmission starts, the frame is discarded and leaves nothing at the pins,
so such a frame is either ended with a transmit error or missing, depending
on timing.

4.4 Bypassed frames
-------------------

A bypassed frame leaves host port *n* as it was received without its FCS,
padded and with a new FCS. A tagged frame keeps its tag. A bypassed frame
counts only in the port counter ``BYPASSED``, is never logged, and reserves
1,514 bytes in the host queue. One longer than 1,514 bytes without FCS, tag
included, is still counted as bypassed. Its first 1,514 bytes leave,
followed by the four TX_ER byte times. When host port *n* is down or its queue lacks the room, the
frame is dropped, counted only in ``BYPASS_DROPPED`` and not logged. A
bypass-eligible frame whose receive status turns out bad is an ``RX_ERROR``
drop of its port by step 8, logged and not counted as bypassed, and its
output, if started, is ended with a transmit error.

4.5 Drop reasons
----------------

The drop reasons and their codes are given in the following table. A drop
whose tenant is known is counted in that tenant's dropped-frame counter.
Every other drop is counted in the counter of its network port and reason.

=====  =======================  ==========================================
Code   Name                     Meaning
=====  =======================  ==========================================
0      ``PASS``                 delivered, not a drop
1      ``NOT_READY``            tables are being cleared
2      ``RX_ERROR``             bad receive status (section 3.1)
3      ``NOT_TUNNEL``           not a tunnel frame, and not bypassed
4      ``OUTER_HEADER``         outer headers malformed or unsupported
5      ``OUTER_LENGTH``         frame does not end 4 bytes after the IP end
6      ``ENDPOINT_MISS``        outer source and VNI not in the endpoint table
7      ``PARITY``               parity error in a table word read
8      ``INNER_TYPE``           unsupported inner frame
9      ``INNER_LENGTH``         inner frame longer than 1,514 bytes
10     ``LLADDR``               ARP sender or ND link-layer address differs
                                from the source MAC
11     ``BINDING_MISS``         tenant, MAC and address not bound
12     ``ENDPOINT_MISMATCH``    binding names another endpoint
13     ``HOST_DOWN``            destination host port is down
14     ``QUEUE_FULL``           destination host queue lacks room
15     ``ND_TARGET``            ND target not bound to the tenant, MAC and
                                endpoint
=====  =======================  ==========================================

4.6 Ordering
------------

Frames leave a host port in the order in which they were admitted to its
queue. Frames from one network port to one host port keep their order.
Frames from different network ports to one host port are admitted one at a
time in round-robin order over the ports whose verdicts are waiting, so their
order depends on timing and is free, and a testbench compares them per pair
of ports. Host frames leave network port *n* in the order in which they
arrived on host port *n*.

4.7 Return path
---------------

A frame received on host port *n* is sent out of network port *n* with all
its bytes, FCS included. Host frames are not parsed, so a tag is neither
checked nor removed. Its transmission starts once 64 bytes are buffered
or the frame has ended. A frame with a bad receive status is ended with a
transmit error. A frame that arrives while network port *n* is down, or while
the return buffer of 4,096 bytes holds less than 2,000 free bytes, is dropped
and counted in ``RETURN_DROPPED`` of host port *n*.

4.8 Rates and latency
---------------------

Each network port takes frames back to back at line rate, down to VXLAN
frames over IPv4 with an inner frame of 60 bytes, and no frame that would
be delivered is lost while its host port is not oversubscribed. This
includes the smallest frames with a target probe (section 4.9), VXLAN over
IPv4 carrying a Neighbor Advertisement of 78 inner bytes without options.
The sizes and rates of these smallest frames and of the largest tunnel
frames (Geneve over IPv6 with 252 option bytes and an inner frame of 1,514
bytes) are given in the following table. A frame takes 20 more bytes on the wire for its
preamble, SFD and gap.

============================================  ============  ============
Figure                                        Untagged      Tagged
============================================  ============  ============
smallest tunnel frame, FCS included           114 bytes     118 bytes
smallest tunnel frame on the wire             134 bytes     138 bytes
smallest frames a second at line rate         0.933 M       0.906 M
smallest advertisement, FCS included          132 bytes     136 bytes
smallest advertisements a second              0.822 M       0.801 M
largest tunnel frame, FCS included            1,840 bytes   1,844 bytes
offset of the first inner byte                50-322        54-326
============================================  ============  ============

When its host port is idle, the first byte of an inner frame leaves within
1.5 µs of its arrival, tagged or not. The time is taken from the receive
clock edge that carries the first inner byte to the transmit clock edge that
carries the first byte after the SFD. The late checks of section 4.9 do
not delay the first byte. The engine completes at least 10,000 INSERT
commands a second while all four network ports receive at line rate.

4.9 Late checks
---------------

An inner IPv6 frame that its first verdict delivers is checked again on the
bytes that follow its source address. The late checks walk its
extension-header chain and inspect Neighbor Discovery messages, ICMPv6
types 133 to 137. They end in a *late outcome*: delivered, or dropped with
a reason. A frame that its first verdict drops keeps that reason and has no
late outcome, and step 8 of section 4.1 overrides a late outcome.

The checks use two ends. *P* = 54 + the IPv6 payload length (inner bytes 18
and 19) is the end of the IPv6 payload, and *Q* is the smaller of *P* and
*L*.

**Chain.** The next header field is inner byte 20, and the first extension
header starts at inner byte 54. The headers that are followed, and their
lengths, are given in the following table. Every header has its next header
field at its byte 0. Any other next header ends the chain, and so does a
fragment header whose fragment offset (bits 15 to 3 of its bytes 2 and 3) is
not zero. The chain *ends inside the payload* when every header followed ends
at or before *Q*. The *upper layer* is the next header that ends the chain,
at offset *U*, the end of the last header followed (54 without extension
headers). A chain ended by a nonzero fragment offset has no upper layer.

==========================================  ======================================
Next header                                 Length in bytes, *n* at header byte 1
==========================================  ======================================
0, 43, 60, 135, 139, 140, 253, 254          8 × (*n* + 1)
44 (fragment)                               8
51 (authentication header)                  4 × (*n* + 2)
==========================================  ======================================

A frame is a *first fragment* when its chain holds a fragment header whose
offset is zero, whatever its more-fragments flag.

**Neighbor Discovery.** When the upper layer is ICMPv6 (58) and *U* < *Q*,
the ICMPv6 type is inner byte *U*. A frame whose type is 133 to 137 and that
is not a first fragment is an *ND message*. Its fixed part has *F* bytes
from *U*, and the target of types 135 to 137 is inner bytes *U* + 8 to
*U* + 23, as given in the following table. Its options run from *U* + *F* to
*P*, not to *L*, so bytes after the IPv6 payload are never read as options.
Each option has its type at byte 0 and its length *m*, in units of 8 bytes,
at byte 1.

=====  =======================  ========  ===========
Type   Message                  *F*       Target
=====  =======================  ========  ===========
133    Router Solicitation      8         none
134    Router Advertisement     16        none
135    Neighbor Solicitation    24        *U* + 8
136    Neighbor Advertisement   24        *U* + 8
137    Redirect                 40        *U* + 8
=====  =======================  ========  ===========

**Target probe.** An advertisement (136) or redirect (137) whose target
differs from its source address, and a solicitation (135) from ::, are
looked up a second time. The target probe reads only the IPv6 binding
table, with the tenant of the first verdict, the inner source MAC and the
target. It hits when a valid binding with that key names the endpoint of
the first verdict. An advertisement or redirect whose target equals its
source needs no probe, and neither does a solicitation from a bound source.
The probe is made whenever such a message's target ends before *N* − 4 as
well as *U* + 24 ≤ *Q*, whatever the other late checks and step 8 give, so a
parity error that it meets is counted and reported (section 8.3) even when
the frame is dropped for another reason.

**Outcome.** The late outcome is the first line of the following table that
applies.

=====  =====================================================================  ================
Order  Condition                                                              Late outcome
=====  =====================================================================  ================
1      the chain does not end inside the payload                              ``INNER_TYPE``
2      a first fragment whose upper layer is ICMPv6, with *U* ≥ *Q* or with   ``INNER_TYPE``
       a type of 133 to 137
3      an ND message with *U* + *F* > *Q*, or with *P* > *L*                  ``INNER_TYPE``
4      an ND message with an option of length zero, or one that ends after    ``INNER_TYPE``
       *P*
5      an ND message with an option of type 1 or 2 (source or target          ``LLADDR``
       link-layer address) whose bytes 2 to 7 differ from the inner source
       MAC
6      a source of :: in a frame that is not a Neighbor Solicitation          ``BINDING_MISS``
7      a parity error in any word that the target probe reads                 ``PARITY``
8      a target probe that does not hit                                       ``ND_TARGET``
9      otherwise                                                              delivered
=====  =====================================================================  ================

Other ICMPv6 types, later fragments and every other upper layer are checked
on their source alone, by the first verdict. The hop limit and the ICMPv6
checksum are not checked.

**Effect.** A frame that is dropped by its late outcome is counted once, at
its end, as a dropped frame of the tenant of its first verdict, never as
passed, and it is logged with words 10 to 14 of its entry filled (section
7.4). Its output is ended with a transmit error, or it is discarded in the
host queue and leaves nothing at the pins when its late outcome is known
before its transmission starts, so such a frame is either ended with a
transmit error or missing, depending on timing. Like a failed step 8, it is
not counted in ``DISCARDED``. Frames keep their order at every host port
whatever their late outcomes.

5 Tables
========

5.1 Entries
-----------

The three tables hold the entries given in the following table. An entry's
data is a little-endian bit vector: bit 0 of the vector is bit 0 of data
word 0 in a table command or result.

=============  ======  ===================================================
Table          Code    Entry data, bit ranges
=============  ======  ===================================================
Endpoint       0       [127:0] outer source, [151:128] VNI, [161:152]
                       tenant, [171:162] endpoint, [173:172] host port,
                       [174] valid
IPv4 binding   1       [47:0] inner MAC, [79:48] IPv4 address, [89:80]
                       tenant, [99:90] endpoint, [100] valid
IPv6 binding   2       [47:0] inner MAC, [175:48] IPv6 address, [185:176]
                       tenant, [195:186] endpoint, [196] valid
=============  ======  ===================================================

Addresses and MACs are stored as integers in network order, so the first
byte of a MAC is bits [47:40]. The key of an endpoint entry is bits
[151:0], and of a binding entry the tenant, MAC and address. The engine
sets the valid bit itself, and a command's valid bit is ignored.

5.2 Geometry and parity
-----------------------

Each table has two banks of 512 buckets and a stash of four entries. A bucket
holds 2 endpoint, 10 IPv4 or 2 IPv6 slots. A slot is stored as 5, 3 or 6
words of 36 bits. Word *w* holds entry bits [35w+34:35w] in its bits [34:0]
and even parity over them in bit 35. Bits above the entry width are zero.

A key may be stored in bucket *h*\ :sub:`0` of bank 0, bucket *h*\ :sub:`1`
of bank 1, or the stash. The bucket indices are 9-bit hashes:

* endpoint: *h*\ :sub:`b` = *A*\ :sub:`b` · mix(key), with the key
  {VNI, source} as 152 bits;
* binding: *h*\ :sub:`b` = *k*\ :sub:`b` ⊕ *g*\ :sub:`b`\ (tenant,
  *k*\ :sub:`1−b`), with the key index *k*\ :sub:`b` = *A*\ :sub:`b` ·
  mix({address, MAC}) of 80 bits for IPv4 and 176 for IPv6.

A key is a little-endian bit vector of width *n* laid out as the low bits
of its entry (section 5.1), so the source or the MAC starts at bit 0. Each
product is over GF(2). Row *i* of a matrix gives bit *i* of the index, and
bit *j* of a row multiplies bit *j* of the mixed key, so bit *i* of the
product is the parity of row *i* ANDed with the mixed key.

mix() is a spread step followed by two chi rounds, with every index taken
modulo *n*:

* *s*\ :sub:`i` = *x*\ :sub:`i` ⊕ *x*\ :sub:`i+p` ⊕ *x*\ :sub:`i+q`;
* *r*\ :sub:`i` = *s*\ :sub:`i` ⊕ (¬*s*\ :sub:`i+1` ∧ *s*\ :sub:`i+2`);
* mix(*x*)\ :sub:`i` = *r*\ :sub:`i` ⊕ (¬*r*\ :sub:`i+3` ∧ *r*\ :sub:`i+7`).

The spread offsets are given in the following table.

=============  =====  =====  =====
Table          *n*    *p*    *q*
=============  =====  =====  =====
Endpoint       152    37     71
IPv4 binding   80     19     47
IPv6 binding   176    43     89
=============  =====  =====  =====

The spread step is invertible for these widths. It places three copies of
every key bit far apart, and the chi rounds then combine neighbouring bits,
so every mixed bit has nonlinear terms in key bits that lie far apart. A
dense field, such as the low bits of consecutive VNIs or addresses,
therefore does not stay in a subspace that a matrix could map onto part of
the buckets.

The tenant term *g*\ :sub:`b` takes the 10-bit tenant *t* and the key
index *k* of the other bank. Bit *i* of *g*\ :sub:`b` is

    *L*\ [*u*] ⊕ *M*\ [*v*] ⊕ *U*\ [*w*],

where *L*, *M* and *U* are 16-bit tables of bit *i* of bank *b*, *X*\ [*j*]
is bit *j* of table *X*, and the table addresses are

* *u* = *t*\ :sub:`π(0)` + 2\ *t*\ :sub:`π(1)` + 4\ *t*\ :sub:`π(2)` +
  8\ *t*\ :sub:`π(3)`;
* *v* = *t*\ :sub:`π(4)` + 2\ *t*\ :sub:`π(5)` + 4\ *t*\ :sub:`π(6)` +
  8\ *t*\ :sub:`π(7)`;
* *w* = *t*\ :sub:`π(8)` + 2\ *t*\ :sub:`π(9)` + 4\ *k*\ :sub:`σ(0)` +
  8\ *k*\ :sub:`σ(1)`.

Here π is an order of the ten tenant bits and σ a pair of distinct bits of
*k*, again of bit *i* of bank *b*. Each bit of the term is three 4-input
functions and their XOR, so it adds two logic levels after the tenant, which
is known only after the endpoint lookup. Each bit addresses its tables with
tenant bits of its own, so consecutive tenants do not fall into a structured
set of indices. Two keys whose key indices agree in one bank differ in the
other bank's key index, and therefore take different buckets in most
tenants.

Every matrix and table is drawn from Python's ``random.Random(0x6D656D6D)``.
The matrices come first, in the order *A*\ :sub:`0` and *A*\ :sub:`1` of
the endpoint, IPv4 and IPv6 tables. A matrix is drawn as nine rows of
``getrandbits(n)``, row 0 first, and is drawn again until it has rank 9.
The tenant terms of the IPv4 and then the IPv6 table follow, bank 0 before
bank 1 and bit 0 first. For each bit, π, σ(0), σ(1), *L*, *M* and *U* are
drawn in this order:

* π starts as the list 0 to 9, and for *m* = 9 down to 1 its element *m* is
  swapped with element *j*;
* *j*, σ(0) and σ(1) are each ``getrandbits(4)``, drawn again while *j* is
  above *m* or σ is above 8, and σ(1) also while it equals σ(0);
* a table is ``getrandbits(16)``, drawn again until it has eight ones and is
  not affine, that is, until *X*\ [*x* ⊕ *y*] ≠ *X*\ [*x*] ⊕ *X*\ [*y*] ⊕
  *X*\ [0] for some *x* and *y*.

The project's hash generator writes the matrices and tables into the RTL
and the model.

6 Table Commands
================

6.1 Commands
------------

A command is written as data words ``CMD_DATA0`` to ``CMD_DATA6`` followed
by ``CMD_OP``. Writing ``CMD_OP`` queues the command with the data words as
they stand, and commands run one at a time in the order written. The data
words keep their values, so a command can reuse those of the one before. The
command queue holds 64 commands besides the one being executed, and the
result queue 32 results. A command written while the command queue is full
is discarded and counted in ``CMD_DROPPED``. The command word is given in the
following table.

========  =================================================================
Bits      Field
========  =================================================================
[3:0]     opcode
[5:4]     table code
[15:6]    zero
[31:16]   tag, returned in the result
========  =================================================================

The commands and their data are given in the following table.

==============  ======  ====================================================
Command         Code    Action
==============  ======  ====================================================
INSERT          1       Store the entry. A present key is rewritten in
                        place (``REPLACED``). Otherwise a free slot of
                        either bucket is used, else a cuckoo path of at most
                        two moves is searched breadth-first and the
                        entries are moved from its free end backwards, else
                        the entry goes to a free stash entry (``STASHED``),
                        else the command fails (``FULL``) and the table is
                        unchanged.
DELETE          2       Remove the key (``OK``) or report ``NOT_FOUND``.
FIND            3       Return the key's location and entry, or
                        ``NOT_FOUND``.
READ_SLOT       4       Return the raw words of one slot, with ``PARITY``
                        when a word fails parity. Nothing is changed. A
                        freed slot reads as zero words.
CLEAR_SLOT      5       Re-read one slot and clear it only when a word still
                        fails parity (``OK``). A slot with good parity is
                        left alone (``NOT_CLEARED``). The read and the clear
                        are one indivisible operation of the engine.
CLEAR           6       Clear every slot and stash entry of the table.
INJECT_ERROR    7       Invert the parity bit of word ``CMD_DATA0`` [19:16]
                        of one slot, for tests of the controller's repair
                        path. Nothing else is changed.
==============  ======  ====================================================

For INSERT, DELETE and FIND the data words carry the entry of section 5.1.
For READ_SLOT, CLEAR_SLOT and INJECT_ERROR, ``CMD_DATA0`` carries the
location in the format of result word 1: bits [3:0] slot, [12:4] row, [13]
bank and [14] stash. An opcode, table code, location or word number out of
range gives ``BAD_COMMAND``, and so does a stash location for these three
commands.

INSERT works in the following exact order, so that its result and the
placement it leaves can be predicted:

1. Read the key's buckets, bank 0 then bank 1, and the stash. A slot with a
   parity error is cleared and reported first, and is then free.
2. A present key (bank 0 slots in order, bank 1 slots, stash entries) is
   rewritten in place.
3. Otherwise the lowest free slot of bank 0, then of bank 1, is used.
4. Otherwise a breadth-first search runs over buckets. The queue starts with
   the bank 0 bucket and then the bank 1 bucket, both at depth 0. For the
   bucket at the head of the queue, slots are taken in order. The occupant
   of a slot has its other bucket, in the other bank, which is read. When
   that bucket has a free slot, the lowest one ends the search. Otherwise
   that bucket joins the queue at one more depth, if the depth is still 0.
   A path therefore moves at most two entries.
5. The path is carried out from its free end backwards: the last occupant is
   written to the free slot, then each earlier occupant over the slot its
   successor left, and finally the new entry over the first slot.
6. Otherwise the lowest free stash entry is used, else ``FULL``.

When a bucket read during the search holds a slot with a parity error, the
slot is cleared and reported, the search ends, and the INSERT starts again at
step 1 once the clear is written. A freed slot found in the middle of a
search could otherwise lie on the path already taken, so that one entry would
be lost and a stale copy written back. An INSERT that finds its own key in a
bad slot clears it and inserts the key as new (``OK``), so lookups in between
miss it. The stash has no parity.

After every DELETE (``NOT_FOUND`` included), CLEAR_SLOT or any slot clear,
and before the next command, each stash entry in turn, lowest first, is moved to the lowest free slot of
its bank 0 bucket, else of its bank 1 bucket, when one has room. The entry
is written to the slot before it leaves the stash.

The engine checks parity on every word it reads. It never copies a slot with
a parity error. Such a slot found by INSERT, DELETE or FIND, by a move or by
the scrub is cleared and reported in ``PARITY_INFO``. The scrub reads one row
of every table, both banks, each 65,536 core clock cycles (655 µs) when no
command can start, so each of the 512 rows is read every 0.34 s.

6.2 Results
-----------

Each command leaves one result, and the engine starts no command while the
result queue is full. A command completes only after its last write has
landed. The head result is read at ``RESULT0`` to ``RESULT8`` and removed by
writing ``RESULT_POP``. Reading it has no side effect. While no result is
held, ``RESULT_POP`` has no effect and ``RESULT0`` to ``RESULT8`` return
undefined data, so the controller checks ``STATUS`` bit 2 first. The result
words are given in the following table.

======  ==========  =======================================================
Word    Bits        Field
======  ==========  =======================================================
0       [15:0]      tag of the command
0       [19:16]     status
0       [23:20]     opcode
0       [25:24]     table code
1       [3:0]       slot, or stash entry when bit 14 is set
1       [12:4]      row
1       [13]        bank
1       [14]        stash, and then row and bank are zero
1       [15]        location valid
1       [23:16]     entries moved by an INSERT
2-8     [31:0]      entry data, word 2 holding bits [31:0]
======  ==========  =======================================================

Word 1 is zero for a failed command and for CLEAR. Words 2 to 8 hold the
entry as stored, valid bit set, for INSERT, the
removed entry for DELETE and the found entry for FIND. For READ_SLOT they
hold the slot's raw 36-bit words, word *w* in bits [36w+35:36w] of the
224-bit vector that words 2 to 8 form. They are zero for every other
command and for a failed one. READ_SLOT, CLEAR_SLOT and INJECT_ERROR return
their location with bit 15 of word 1 set.

The result statuses are given in the following table.

=====  ===============  ==================================================
Code   Status           Meaning
=====  ===============  ==================================================
0      ``OK``           done
1      ``REPLACED``     INSERT rewrote a present key in place
2      ``STASHED``      INSERT stored the entry in the stash
3      ``NOT_FOUND``    key not present
4      ``FULL``         no slot, path or stash entry, table unchanged
5      ``PARITY``       READ_SLOT found a parity error
6      ``NOT_CLEARED``  CLEAR_SLOT found good parity and left the slot
7      ``BAD_COMMAND``  opcode, table or location out of range
=====  ===============  ==================================================

6.3 Commands and lookups on one key
-----------------------------------

A lookup that overlaps a command on its own key sees either the entry before
the command or the entry after it. A move caused by a command on another key
never changes a lookup's outcome. A lookup never sees half an entry. Two
commands never overlap, so their order is the order written.

A lookup sees all three tables as they stood after the same number of the
engine's steps, so a lookup that sees the effect of a command also sees every
earlier command, in either table. A lookup that meets the clearing of a bad
slot in a bucket it reads, by the scrub or by a command, sees the slot either
before the clear, and is dropped as ``PARITY``, or after it. A lookup that
meets INJECT_ERROR on a slot of its buckets likewise sees the parity bit before
or after the change. CLEAR empties the table one row of buckets at a time and
then the stash, so a lookup during CLEAR can still find a key that is not yet
cleared.

A frame with a target probe (section 4.9) is looked up twice. Each lookup
follows the rules above alone, and the target probe can see the tables after
more of the engine's steps than the first verdict did. A command that falls
between the two can therefore pass a frame whose source was bound before it
and whose target is bound after it. The target probe carries the tenant and
endpoint of the first verdict and reads no endpoint entry, so a replaced
endpoint entry never changes them.

7 Counters and Drop Log
=======================

7.1 Tenant counters
-------------------

Each of 1,024 tenants has three 64-bit counters: passed frames, passed bytes
(inner frame bytes without FCS) and dropped frames. They are cleared by a
reset and wrap at 2\ :sup:`64`. A report updates all three counters of its
tenant at once.

A frame is reported once, at its end, with its final outcome by step 8 of
section 4.1. A delivered frame whose outer FCS or length check then fails
therefore counts as one dropped frame (``RX_ERROR`` or ``OUTER_LENGTH``) and
adds nothing to the passed counters, whether or not its transmission has
started. A frame that is admitted to a host queue and later discarded there
keeps its passed count, and its host port counts it in ``DISCARDED``
(section 7.2).

7.2 Port counters
-----------------

Ports 0 to 3 are network ports 0 to 3, and ports 4 to 7 are host ports 0 to
3. Each port has the 32-bit counters given in the following table, which
wrap. Drops of unknown tenant are counted per network port and reason in a
further 32-bit counter for each reason code 1 to 15.

======  ===================  =============================================
Index   Name                 Counts
======  ===================  =============================================
0       ``RX_GOOD``          good received frames
1       ``RX_FCS``           frames with receive error fcs
2       ``RX_RUNT``          frames with receive error runt
3       ``RX_OVERSIZE``      frames with receive error oversize
4       ``RX_ER``            frames with receive error rx_er
5       ``RX_OVERFLOW``      frames with receive error overflow or aborted
6       ``TX_FRAMES``        frames transmitted without error
7       ``TX_ERRORS``        frames ended with a transmit error
8       ``LINK_DOWN``        transitions of the port to down
9       ``BYPASSED``         frames bypassed (network ports)
10      ``BYPASS_DROPPED``   bypass-eligible frames dropped (network ports)
11      ``RETURN_DROPPED``   frames dropped by the return path (host ports)
12      ``DISCARDED``        passed or bypassed frames that did not leave
                             whole (host ports)
13      ``DISCARDED_BYTES``  bytes of the frames counted in ``DISCARDED``
                             (host ports)
======  ===================  =============================================

Indexes 12 and 13 read zero on the network ports, and indexes 14 and 15 read
zero on every port.

A frame counted as passed by its tenant or as bypassed by its network port
is counted in ``DISCARDED`` of its host port when it does not leave that
port whole. This happens in three ways:

* The host port goes down, or its flush bit is set, while the frame waits
  in the host queue. The frame is discarded without leaving the queue.
* The host port goes down while the queue is still passing the frame to
  the port's transmit FIFO. The frame is ended with a transmit error and
  also counts in ``TX_ERRORS``. A frame already whole in that FIFO leaves
  whole and counts in ``TX_FRAMES``.
* A bypassed frame is longer than 1,514 bytes without FCS. Its output is
  ended with a transmit error, or it is discarded in the queue when its end
  is known before its transmission starts.

``DISCARDED_BYTES`` adds *L* for a delivered frame, the measure of the
tenant's passed bytes, and 1,514 for a bypassed frame whatever its size,
which is the room it reserves in the host queue. A frame ended with a
transmit error adds its whole length, however much of it was sent.

Every other frame that fails to leave a host port whole was never counted as
passed or bypassed, and is not counted in ``DISCARDED``. A frame whose outer
FCS or length check fails after its verdict is a tenant drop (section 7.1).
It is ended with a transmit error when its transmission has started and is
discarded in the queue otherwise. A frame refused for lack of room is a
``QUEUE_FULL`` drop, and one sent to a host port that is down a
``HOST_DOWN`` drop. Both count as dropped frames of the tenant, or in
``BYPASS_DROPPED`` for a bypass-eligible frame, and never enter the queue.

7.3 Reconciliation
------------------

After traffic has drained, the tenant, port and host-port counters satisfy
the two equations below, in which *t* runs over every tenant, *n* over the
network ports 0 to 3 and *h* over the host ports 4 to 7. Both sides are taken
modulo 2\ :sup:`32`.

::

   Σt PASSED_FRAMES(t) + Σn BYPASSED(n)          = Σh ( TX_FRAMES(h) + DISCARDED(h) )
   Σt PASSED_BYTES(t)  + 1,514 × Σn BYPASSED(n)  = Σh ( W(h) + DISCARDED_BYTES(h) )

W(h) is the sum, over the frames that left host port *h* without a
transmit error, of *L* for a delivered frame and 1,514 for a bypassed frame.
Padding and the FCS are not counted. Traffic has drained when no frame is
being received on a network port, waiting in a host queue or being sent on a
host port, and the counters are read after that (the testbench reads them
5 µs after the last byte of every port).

The equations hold from the global reset, or from a soft reset that no
frame crossed. A frame in flight when a soft reset starts can be counted in
``TX_FRAMES`` or ``TX_ERRORS`` of its host port after the clearing, while
its passed count was cleared with the other counters, and the frames waiting
in the host queues are lost without a count (section 10). A testbench
therefore checks the equations only when no frame was received, queued or
sent on a host port while the last soft reset was under way.


7.4 Drop log
------------

Every dropped frame of a network port is offered to a log of 64 entries.
When the log is full, or still writing the previous entry, the entry is lost
and ``LOG_OVERFLOW`` advances, while the counters stay complete. Writing an
entry takes 32 core clock cycles, so drops closer than that are sampled.
``LOG_STATUS`` gives the number of complete entries held, which stops at the
log's size because a full log takes no entry. The head entry is read at
``LOG_ENTRY0`` to ``LOG_ENTRY31``, which has no side effect, and removed by
writing ``LOG_POP``. While the log is empty, ``LOG_POP`` has no effect and
``LOG_ENTRY0`` to ``LOG_ENTRY31`` read zero. The entry words are given in the
following table.

=======  ========  ======================================================
Word     Bits      Field
=======  ========  ======================================================
0        [1:0]     network port
0        [7:4]     reason code
0        [17:8]    tenant
0        [18]      tenant valid
0        [28:19]   endpoint
0        [29]      endpoint valid
0        [30]      inner frame found (a tunnel frame)
1        [23:0]    VNI
1        [24]      VNI valid
1        [25]      outer source valid
2-5      [31:0]    outer source, word 2 holding bits [31:0]
6        [15:0]    *L* when the inner frame was found, else *N*
7-8      [31:0]    timestamp, core clock cycles, word 7 the low half
9        [11:0]    VID of the outer tag
9        [16]      outer tag present
10       [7:0]     ICMPv6 type
10       [8]       ICMPv6 type valid
10       [9]       target valid
10       [10]      reason given by the late checks
11-14    [31:0]    ND target, word 11 holding bits [31:0]
15       -         zero
16-31    [31:0]    first 64 bytes, byte 4k+j in bits [8j+7:8j] of word 16+k
=======  ========  ======================================================

The captured bytes are the inner frame's when a tunnel frame was found, and
otherwise the received frame's, tag and FCS included. Bytes beyond *L*, or
beyond *N*, are zero. The endpoint is valid when the endpoint entry was hit
without a parity error. The outer source is valid when the outer IPv4 or
IPv6 header passed step 3 or 4 of section 4.1, whatever it carries, and the
VNI is valid for a tunnel frame. A field that is not valid reads zero. A
drop whose tenant is known, ``RX_ERROR`` and ``OUTER_LENGTH`` included, has
the tenant and endpoint valid.

Words 10 to 14 are filled only for a frame dropped by its late outcome
(section 4.9), and read zero for every other drop. The ICMPv6 type is valid
when the upper layer is ICMPv6 and *U* < *Q*. The target is valid for an
ND message of type 135 to 137 with *U* + 24 ≤ *Q*, and is held as an integer
in network order, like the outer source.

The outer tag is present when received bytes 12 and 13 hold 0x8100 and all
four tag bytes lie before the FCS, whatever the outcome. The VID is received
bytes 14 and 15 with PCP and DEI masked off. Word 9 reads zero for an
untagged frame, for a frame that ends inside its tag, for TPID 0x88A8 and
0x9100, and for ``NOT_READY``, which is decided before the tag is read.

The timestamp is the value of the free-running counter read at
``TIMESTAMP_LO`` when the copy of the entry starts, after the frame has
ended, so a testbench checks it only for order. Entries are held in the
order their copies started, so timestamps rise from the head to the tail.
Entries from one port are logged in the order their frames ended, and the
order of entries from different ports is free.

8 Register Bus
==============

8.1 Transactions
----------------

The QSPI slave uses SPI mode 0, with every phase on all four lines, most
significant nibble first. A transaction starts when ``qspi_cs_n`` falls and
consists of the phases given in the following table.

=========  ======  ===========================================================
Phase      Clocks  Content
=========  ======  ===========================================================
Command    2       0x02 write, 0x0B read, any other value ignored to the end
Address    4       16-bit word address
Dummy      8       reads only, the engine drives nothing
Data       8 each  32-bit words, the address incremented after each word
=========  ======  ===========================================================

The controller drives qspi_io on the falling edge of qspi_sck. The engine
samples it on the rising edge in an input register of each I/O cell, which
holds the newest nibble of the shift register, and decodes the command at
the first rising edge of the address. In a read, the engine drives qspi_io
from output registers in the I/O cells, which are loaded on the falling
edge. Its drivers turn on at the falling edge after the last dummy clock,
together with the first nibble, and each further nibble follows on the next
falling edge. The output enables are cleared asynchronously while
``qspi_cs_n`` is high, so the drivers turn off as ``qspi_cs_n`` rises, also
after a falling edge that has already started the next word.

A write word takes effect only when all 32 bits have arrived. The rising
edge that samples its last nibble sets a load-pending flag, and the word is
passed to the core at the falling edge that follows. ``qspi_cs_n`` does not
clear the flag, the sampled nibbles or the address, so ``qspi_cs_n`` may
rise together with that last falling edge or at any time after it. It must
not rise before the last falling edge, because mode 0 ends with qspi_sck
low. A transaction may end after any whole word. ``qspi_cs_n`` must stay
high for at least 2 core clock periods and at least 40 ns between
transactions.

The address is incremented across register blocks and unmapped addresses
alike, and wraps from 0xFFFF to 0x0000. A read fetches each word one word
ahead. The first fetch is passed to the core at the falling edge after the
last address clock, and each further one at the falling edge after the
first rising edge of the word before it. A read transaction therefore also
reads the address after the last word whose first rising edge arrived,
which matters only for the reads with a side effect (section 8.3). When
``qspi_cs_n`` rises inside a word or before the data phase, the reads
already fetched and the whole words already written keep their effect, and
nothing else happens.

The read crossing needs at most 8 core clock periods (80 ns) from the
falling edge that passes a fetch to the core until its data is held for the
output registers. Up to 3 periods are taken by the two-register
synchronizer, up to 4 by the register blocks and 1 by the load of the data.
Because a fetch is passed on a falling edge, half a period after the rising
edge that decides it, the 8 dummy clocks give the first word 8 sck periods
from its fetch to its first nibble, and every later word gets 7. At 50 MHz
that is 140 ns, which leaves 60 ns of margin.

8.2 Timing budget
-----------------

Read data and its output enable leave from registers in the I/O cells on the
falling edge of qspi_sck, and the first nibble of a read also turns the
output drivers on, so its delay is that of the enable. The write data, the
command and the address are sampled on the rising edge by the input
registers in the I/O cells. The figures marked *assumed* are the
controller's and the board's and must be confirmed on the board. The figures
marked *device* are the routed figures of the committed seed in the run
record *Full-Size Run 1.1-B on 9e85796*, taken by its I/O report. The
register bus placed alone on its pins by the harness of the register-bus
unit test gave the same io figures, because every register of these paths
sits in its pin's I/O cell, and chip-select figures within 0.3 ns. The setup
at the pins is the latest data path less the earliest clock path plus the
register's setup time, and the hold is the latest clock path less 0.8 of the
earliest data path plus the register's hold time.

The read budget at 50 MHz and 45/55 duty is given in the following table.

=============================================  ==============  ====================
Item                                           Value           Source
=============================================  ==============  ====================
qspi_sck period                                20 ns
low time                                       9 ns
output delay, sck pin to io pin, data          4.32–4.95 ns    device
output delay, sck pin to io pin, enable        4.31–5.04 ns    device
board trace, sck out and io back               0–1.0 ns each   assumed
controller setup                               2.0 ns          assumed
controller hold                                1.0 ns          assumed
setup margin, next rising edge                 −0.04 ns
setup margin, sampled half a cycle late        +10.96 ns       controller assumed
hold margin, sampled half a cycle late         +3.31 ns        controller assumed
=============================================  ==============  ====================

A controller that samples on the next rising edge has 9 − 1.0 − 1.0 − 2.0 =
5.0 ns from the sck pin to the io pin. The data meets this by 0.05 ns, but
the enable of the first nibble misses it by 0.04 ns. At 50 MHz and 45/55
duty the controller must therefore sample read data half a cycle late, on
the falling edge after the rising edge, which is an assumed feature of the
controller. It then has 20 − 5.04 − 2.0 − 2.0 ns of setup, and the next
nibble, launched on that falling edge, changes no earlier than 4.31 ns
after it. Sampling on the next rising edge needs a low time of at least
9.04 ns, which 50 MHz at 50/50 duty gives (+0.96 ns), and so does any clock
up to 49.7 MHz at 45/55 duty. nextpnr gives the primary clock network 0 ns,
and its insertion delay adds to both output delays, so on the device the
next rising edge closes only with a low time longer by that delay. The
testbench master checks that the read data and enables at the engine pins
hold one value over the sample window less the traces, the setup and the
hold, 10.96 to 16.69 ns after the launching edge with the figures above.

The write and chip-select budget is given in the following table. The
controller drives qspi_io on the falling edge, and qspi_sck and qspi_io
both run from the controller to the engine over traces of 1.0 ns
(assumed), so the traces cancel.

=============================================  ==============  ====================
Item                                           Value           Source
=============================================  ==============  ====================
controller output delay after sck falls        0–3.0 ns        assumed
io setup to sck at the engine pins             0.28 ns         device
io hold after sck at the engine pins           0.79 ns         device
setup margin                                   +5.72 ns
hold margin                                    +8.22 ns
qspi_cs_n fall to the first rising sck edge    1.49 ns         device
qspi_cs_n rise after the last rising sck edge  0 ns            device, −0.12 ns
qspi_cs_n fall to the first falling sck edge   2.06 ns         device
last falling sck edge to qspi_cs_n rise        0 ns at least   controller assumed
qspi_cs_n rise after the last falling edge     0 ns            device, −0.74 ns
recovery margin after the last falling edge    +0.74 ns
=============================================  ==============  ====================

The write setup margin is 9 − 3.0 − 0.28 ns, and the hold margin is the
high time of 9 ns, which comes before the controller changes the data,
less 0.79 ns. The worst path behind the input registers is the half-period
path from an input register through the address incrementer into the next
address register on the falling edge, 4.67 ns against the 9 ns high time in
the harness. The chip-select figures are the recovery and removal of the
asynchronous clears of the framing registers (rising edge) and of the
output and enable registers (falling edge). The controller may raise
``qspi_cs_n`` with the last falling edge, which is taken as 0 ns in the
table. The load-pending flag, the holding registers and the input
registers take no clear from ``qspi_cs_n``, so the last word does not
depend on this figure, and only the release of the output drivers does.

The insertion delay of the primary clock network, which nextpnr leaves out,
moves the write setup requirement earlier and the hold requirement later by
the same amount, so the write setup margin grows by it and the hold margin,
at +8.22 ns, takes it.

8.3 Register map
----------------

The registers are 32 bits wide and addressed by word. Reserved bits read as
zero, and every register resets to zero except ``ID``. The Reset column names
the resets that clear a register: G the global reset and S the soft reset.
The registers are given in the following table.

=============  =================  ======  =====  ===========================================
Address        Name               Access  Reset  Content
=============  =================  ======  =====  ===========================================
0x0000         ``ID``             RO      -      0x56540001
0x0001         ``CONTROL``        RW      G      [0] soft reset, [7:4] bypass of network
                                                 port 0-3, [23:16] flush of port 0-7
0x0002         ``STATUS``         RO      -      [0] ready, [1] engine busy, [2] result
                                                 available, [3] log not empty, [15:8]
                                                 port up 0-7
0x0003         ``IRQ_STATUS``     W1C     G      [0] head result, [1] log not empty,
                                                 [2] parity error, [3] port state change
0x0004         ``IRQ_ENABLE``     RW      G      mask of ``IRQ_STATUS``
0x0005         ``DISCARDED``      RO      G      writes discarded while not ready
0x0006         ``TIMESTAMP_LO``   RO      G      core clock cycle count, low half
0x0007         ``TIMESTAMP_HI``   RO      G      high half, kept by the last low read
0x0010-0x0016  ``CMD_DATA0-6``    RW      G      command data words
0x0017         ``CMD_OP``         WO      -      command word, queues the command
0x0018         ``CMD_DROPPED``    RO      G      commands lost to a full queue
0x0020-0x0028  ``RESULT0-8``      RO      G S    head result
0x0029         ``RESULT_POP``     WO      -      any value removes the head result
0x0030         ``PARITY_INFO``    RO      G      last parity error: [1:0] table, [2] bank,
                                                 [11:3] row, [13:12] source (0 lookup,
                                                 1 command, also for the stash pass
                                                 after any clear, 2 scrub)
0x0031         ``PARITY_COUNT``   RO      G      parity errors found
0x0040         ``LOG_STATUS``     RO      G S    [6:0] entries held
0x0041         ``LOG_POP``        WO      -      any value removes the head entry
0x0042         ``LOG_OVERFLOW``   RO      G S    entries lost to a full or busy log
0x0050-0x0057  ``RX_DELAY0-7``    RW      G      [6:0] input delay taps of receive port *p*
                                                 (0-3 network, 4-7 host) on its RXD and
                                                 RX_CTL, section 3.4
0x0080-0x009F  ``LOG_ENTRY0-31``  RO      G S    head log entry
0x0100-0x017F  port counters      RO      G S    port *p* counter *k* at 0x0100 + 16p + k
0x0200-0x023F  port drops         RO      G S    network port *p* reason *r* at
                                                 0x0200 + 16p + r
0x4000-0x5FFF  tenant counters    RO      G S    tenant *t* at 0x4000 + 8t: +0/+1 passed
                                                 frames low/high, +2/+3 passed bytes,
                                                 +4/+5 dropped frames
=============  =================  ======  =====  ===========================================

Reads of an unmapped address or a write-only register return zero, and so do
port counter indexes 12 and 13 of the network ports, indexes 14 and 15 of
every port, port drop reason 0 and words +6 and +7 of each tenant. Writes to a read-only or unmapped address are ignored. Only two
kinds of read have a side effect: a read of ``TIMESTAMP_LO`` and a read of the
low word of a tenant counter. ``STATUS`` bit 1 is set while a command is
queued or running and while the engine moves stash entries or scrubs a row.
It is a register that follows the engine by one core clock cycle. When it
clears at the end of a command, the command's result is already counted in
bit 2, so a read never shows the engine idle with a result still to come.
The command and result queues are cleared by both resets. ``DISCARDED``,
``CMD_DROPPED``, ``PARITY_COUNT`` and ``LOG_OVERFLOW`` are 32-bit counters
that wrap.

``TIMESTAMP_LO`` counts core clock cycles from the global reset, and the soft
reset does not clear it. Every read of it, the read-ahead of section 8.1
included, copies the high half, which ``TIMESTAMP_HI`` returns until the next
such read. ``TIMESTAMP_HI`` reads zero until ``TIMESTAMP_LO`` has been read
once.

Reading the low word of a tenant counter keeps that counter's high half, and
a read of its high word returns the kept half until the low word of a tenant
counter is read again. A read of any other high word returns the live value.
The controller therefore reads the low word first and the high word next,
with no read of another low word in between, the read-ahead of section 8.1
included. The port counters are 32 bits wide and are read in one word.

Writing ``CONTROL`` with bit 0 set starts a soft reset. The core is held in
reset for 16 core clock cycles, and then the tables are cleared in 512 cycles
and the counters and the log in 1,024. The same write sets the bypass and
flush bits, which the soft reset keeps. Bit 0 reads 1 until the clearing ends
and then clears itself. From the write until ``STATUS`` bit 0 is set, and in
the same way after the global reset, ``CONTROL`` and ``STATUS`` read as usual
and every other read returns zero without side effect. In that time a write
to ``CONTROL`` sets the bypass and flush bits, and its bit 0 starts a soft
reset only when none is under way. The clearing after a global reset is
not a soft reset, so bit 0 starts one. A write to any other address is discarded
and counted in ``DISCARDED``. The register bus itself takes only the global
reset.

A write to ``RX_DELAY``\ *p* takes effect only while the flush bit of port
*p* in ``CONTROL`` is set. A write while that bit is clear is ignored, and
the register keeps the count in use, which a read returns. After a write
that takes effect, the port's DELAYF cells step one tap at a time from the
old count to the new one, which takes at most 16 µs, and the port is held
down until the new count is reached, even when the flush bit is cleared
sooner. No frame is therefore received while the delay moves. The soft
reset does not change ``RX_DELAY``, and the global reset returns it and the
cells to 0 taps.

A lookup reports at most one parity error, the first of endpoint bank 0,
endpoint bank 1, binding bank 0 and binding bank 1 in which it finds one,
and each report advances ``PARITY_COUNT``. The binding buckets are read only
when the endpoint hit without an error. The engine reports every slot it
clears for a parity error. READ_SLOT and CLEAR_SLOT report nothing.

``PARITY_INFO`` holds only the last error, so the controller clears
``IRQ_STATUS`` bit 2 before it reads ``PARITY_INFO``, to avoid losing a report
that arrives in between.

``irq_n`` is asserted while any bit of ``IRQ_STATUS`` is set and enabled.
Bit 0 is set when a result reaches the head of the result queue, either by
arriving in an empty queue or because ``RESULT_POP`` leaves another result
at the head. Bit 1 is set while the log holds an entry and a write does not
clear it. Bit 2 is set when a parity error is reported and bit 3 when any
port goes up or down. Bits 0, 2 and 3 are cleared by writing 1. An event in
the cycle of that write sets its bit again, so no event is lost.

8.4 Interrupt
-------------

irq_n is a level. It is low while any bit of ``IRQ_STATUS`` is set and
enabled (section 8.3). It is the inverse of a register on core_clk and is
driven push-pull as an LVCMOS33 output in bank 0. The constraint file sets
no open-drain mode, and irq_n cannot share a wired-OR interrupt line. The
timing is given in the following table.

=============================================  ====================  ====================
Item                                           Value                 Source
=============================================  ====================  ====================
event to irq_n low                             2 core_clk, 20 ns     design
clearing write at the core to irq_n high       2 core_clk, 20 ns     design
last qspi_sck edge of the write to irq_n high  5 core_clk, 50 ns     design
global reset asserted to irq_n high            2 core_clk, 20 ns     design
core_clk to irq_n pin                          10 ns at most         assumed
=============================================  ====================  ====================

An event sets its ``IRQ_STATUS`` bit at the next core_clk edge, and the
enabled bits are combined into the output register at the edge after. A
write to ``IRQ_STATUS`` or ``IRQ_ENABLE`` reaches the core two or three
core_clk edges after the rising qspi_sck edge that completes its word,
through the two-register synchronizer of the register bus, and then takes the
same two edges. The output register is reset synchronously and takes irq_n
high at the second core_clk edge after the global reset is asserted, which
needs core_clk to run. The global reset clears ``IRQ_ENABLE``, and irq_n
stays high afterwards until the controller enables a bit. The delay from
core_clk to the pin is not in the routed reports and is assumed.

Bits 0, 2 and 3 stay set until they are written with 1, and bit 1 follows the
log. The controller must sense the level, because a cause that is still
pending when another is cleared keeps irq_n low and gives no new falling
edge. The pin is not driven before configuration ends, and a pull-up on the
board holds it high until then (assumed board feature).

9 Clocks and Resets
===================

The resets are given in the following table.

===============  ==================================  ===========================
Reset            Asserted by                         Effect
===============  ==================================  ===========================
Global           ``reset_n`` low for four osc_clk    every domain, and the PHY
                 periods, fall of the PLL lock       resets (section 9.3)
PHY              global reset                        every PHY reset pin, held
                                                     low for 10 ms after the
                                                     global reset ends, ports
                                                     held down meanwhile
Core             soft reset bit                      parsers, lookup, engine,
                                                     queues, return path,
                                                     counters and log; tables
                                                     cleared, frames dropped as
                                                     ``NOT_READY`` until done
Receive port     port down (section 3.3)             that port's receive MAC
                                                     and FIFO
QSPI framing     ``qspi_cs_n`` high                  bit counter, phase and
                                                     output enables only
===============  ==================================  ===========================

No port accepts a transfer while the logic behind it is in reset. A frame
that is being transmitted when its source port goes down before the frame's
last byte was received is ended with a transmit error.

The QSPI framing is cleared only by ``qspi_cs_n``. A blanking flag in the
register bus is set by the global reset and cleared at the first core_clk
edge after the release at which the synchronized ``qspi_cs_n`` is high,
which is at most 3 core_clk periods after ``qspi_cs_n`` rises. While the flag is
set, the output enables are held off and the request toggle does not
change, so no read data is driven and no word is taken while the logic
behind the bus is in reset. A read that is under way when the global reset
is asserted stops driving qspi_io at once. A transaction cut by the global
reset is not served after the release, neither its words nor its reads,
and the flag clears after ``qspi_cs_n`` rises at its end. When
``qspi_cs_n`` is high through the release, the flag clears at the first
core_clk edge after it, and the first transaction after the release is
served, also one that begins in the core_clk cycle after the release. A
transaction that no reset cuts sees one value of the flag throughout,
because the flag clears no later than 3 core_clk periods (30 ns) after
``qspi_cs_n`` was high, and the first word of a transaction is passed to the
core no earlier than 5.5 sck periods (110 ns at 50 MHz) after
``qspi_cs_n`` falls.

9.1 Reference clock
-------------------

osc_clk enters on the PLL input pin of bank 0 (ULC_GPLL1T_IN) and is the
only reference of the engine. One EHXPLLL multiplies it by 20 to a VCO of
500 MHz and divides the VCO by 4 for tx_clk (125 MHz) and by 5 for core_clk
(100 MHz). Both clocks therefore carry the relative frequency error of
osc_clk. The PLL has no reset input in use. Until its lock output rises, the
engine is held in global reset (section 9.2). The PHY resets are asserted,
no frame or register word is taken, and TX_CTL and irq_n take their reset
values once tx_clk and core_clk run. TXC is not gated and follows tx_clk in
and out of reset.

The requirements on osc_clk are given in the following table. The device
figures belong to speed grade 7 in the ECP5 and ECP5-5G Family Data Sheet,
section sysCLOCK PLL Timing. They are marked *assumed* because that section
was not at hand when this budget was written, and must be confirmed against
it.

=============================================  ================  ====================
Item                                           Value             Source
=============================================  ================  ====================
frequency                                      25 MHz
frequency tolerance, all causes                ±100 ppm          derived below
PLL input frequency range                      8–400 MHz         device, assumed
VCO frequency, 25 MHz × 5 × 4                  500 MHz
VCO frequency range                            400–800 MHz       device, assumed
input period jitter, peak to peak              1,000 ps          device, assumed
input high and low time                        0.5 ns at least   device, assumed
lock time after configuration                  15 ms at most     device, assumed
=============================================  ================  ====================

tx_clk times every transmit wire of the engine and must stay within the
±100 ppm of an Ethernet transmit clock. It inherits the error of osc_clk one
for one, which sets the tolerance. Nothing inside the engine is tighter. The
port clock check accepts a receive clock within ±1.5 % of 125 MHz as
measured against core_clk, and the buffers that absorb the offset between a
receive clock and tx_clk are sized in section 9.4 for 200 ppm, the sum of the
two tolerances. An oscillator outside ±100 ppm shortens the times of section
9.4 in proportion. The VCO stays within its range for any osc_clk between 20
and 40 MHz, and the PLL sets no tighter frequency limit. At 25 MHz the high
and low times allow any duty cycle from 2 % to 98 %.

Jitter on osc_clk that the PLL passes reaches tx_clk and core_clk. It is
common to TXC and the transmit data, which leave on the same tx_clk edge
(section 3.5), and does not enter the transmit budget.

A fall of the lock output at any later time asserts the global reset. It
clears the tables, counters and log like a reset_n pulse, the controller
must write the tables again, and the PHY resets are held low for their full
width after the lock output rises (section 9.3). The controller can recognize such a reset by
``IRQ_ENABLE`` reading zero after it was written.

9.2 Global reset
----------------

reset_n is an asynchronous, active-low input. It is sampled on osc_clk by a
two-register synchronizer and then by a filter that holds the last four
samples. The filter asserts the global reset when all four samples are low
and releases it when all four are high. A low pulse of up to three osc_clk
periods (120 ns) is therefore ignored, and one of four periods (160 ns) or
longer resets the engine. A pulse between the two lengths may or may not
act. The filter output is the global reset register on osc_clk, which a
fall of the PLL lock output also asserts without a clock. This register sets
every reset synchronizer of the engine at once and without a clock, directly
or through a further synchronizer, so a pulse that acts resets every domain.
After a fall of the lock output the register is released at the third
osc_clk edge after the lock output rises, provided that the filter holds
four high samples. Each synchronizer releases its domain at the third edge
of its own clock after the *release*, the osc_clk edge at which that
register ends the global reset.

osc_clk runs from the end of configuration, before the PLL locks. The
synchronizer, filter and global reset registers on osc_clk leave
configuration in their asserted state, so the engine is held in global
reset until reset_n has given four high samples and the lock output has
risen. At power-up the release can come up to 15 ms (assumed)
after configuration, even when reset_n is already high.

The timing of the global reset at the pins is given in the following table.
The times assume a 25 MHz osc_clk.

=============================================  ==========================  ===========
Item                                           Value                       Source
=============================================  ==========================  ===========
reset_n low that is always ignored             3 osc_clk periods, 120 ns   design
reset_n low that always resets the engine      4 osc_clk periods, 160 ns   design
reset_n fall to the global reset               7th osc_clk edge, 240 ns    design
reset_n rise to the release                    7th osc_clk edge, 240 ns    design
lock output fall to the global reset           no clock needed             design
lock output rise to the release                3rd osc_clk edge, 80 ns     design
=============================================  ==========================  ===========

The times count from the first osc_clk edge that samples the new level of
the pin, and the pin's change can precede that edge by up to one period.
Both pulse limits hold to within the setup and hold time of the first
synchronizer register. reset_n needs no width beyond the filter's, because
the engine itself holds the PHY resets for their full width after the
release (section 9.3).

The times from the release to the first transfer that each part of the
engine accepts are given in the following table. The cycle counts are those
of the design, and the times are the latest at the nominal clock rates and
the default ``PHY_RESET_CYCLES``. An edge that falls within the recovery
time of the release can add one cycle to each count.

=====================================  ===============================  ============
Event                                  Edges after the release          Time
=====================================  ===============================  ============
transmit MACs released                 6 of tx_clk                      48 ns
core global reset released             3 of core_clk                    30 ns
tables cleared                         517 of core_clk                  5.17 µs
counters and log cleared, ready        1,029 of core_clk                10.29 µs
PHY resets released                    ``PHY_RESET_CYCLES`` + 1          10.00104 ms
                                       of osc_clk
earliest port up                       100,003 of core_clk after the    11.00107 ms
                                       PHY resets rise
=====================================  ===============================  ============

The first QSPI transaction may begin in the core_clk cycle after the core
global reset is released, and it may read and write ``CONTROL`` and read
``STATUS``. Every other register is accessible from the cycle in which
``STATUS`` bit 0 is set. The global reset also asserts the core reset, and
the tables are cleared in 512 cycles and the counters and log in 1,024, as
after a soft reset. Both clears start together as the core reset ends, and
the longer one sets the ready time.

A port is held down until its PHY reset rises (section 9.3). It comes up
after 1 ms (100,000 cycles) of good clock and link, counted from the
core_clk edge that sees the PHY reset high through a two-register
synchronizer. The clock check runs while the PHY reset is low, so the
earliest port-up time holds when RXC and the in-band status are already good
as the pin rises, as in the testbench, and the clock check has finished its
first window of 1,024 cycles. On the board a PHY starts RXC and
auto-negotiation only after its own wait after reset, and its port comes up
1 ms and at most two check windows (20.48 µs) after it reports a 1000 Mb/s
link with RXC running. The tables are ready long before that, and no frame
is dropped as ``NOT_READY`` after a global reset. The first frame taken is
one whose preamble starts after the port's receive reset is released, three
RXC edges after the port comes up.

While the global reset is asserted, and until ``qspi_cs_n`` has been seen
high after the release, the engine does not drive qspi_io and takes no word
(section 9). A read in that time returns whatever the board's pull-ups
give, which can look like a ready ``STATUS``. The controller therefore waits
the times above after it releases reset_n, rather than polling ``STATUS``
through the reset.

9.3 PHY resets
--------------

Each port drives the reset of its PHY from a register on osc_clk. The global
reset clears the register asynchronously. After the release, a counter on
osc_clk shared by all ports counts ``PHY_RESET_CYCLES`` edges, and the
registers of all eight ports are set at the edge after. Every PHY reset is
therefore low for at least ``PHY_RESET_CYCLES`` + 1 osc_clk periods after
every release, whatever asserted the global reset: a long reset_n pulse, a
pulse of only four osc_clk periods, or a fall of the PLL lock. A new global
reset during the count clears the counter, and the count starts again at
the next release. The pins are LVCMOS25 push-pull outputs in the port's
bank.

``PHY_RESET_CYCLES`` is a parameter of vtep_top. The image uses the default
of 250,025, which keeps the low time at 10 ms or more with osc_clk at the
fast end of its 100 ppm tolerance. A testbench may shorten it to keep its runs short, and every
figure in this section that depends on it is given for the default.

While its PHY reset is low, a port is held down as if its flush bit were set
(section 3.3). No frame is received from a PHY in reset, and frames routed
to its port are dropped as for any port that is down. The timing is given in
the following table.

=============================================  ======================  ====================
Item                                           Value                   Source
=============================================  ======================  ====================
assertion after the global reset               no clock needed         design
low time after the release                     250,026 osc_clk         design
                                               periods, 10.00104 ms
low time after the release, osc_clk +100 ppm   10.00004 ms             design
PHY reset pulse width                          10 ms at least          PHY, assumed
state before configuration ends                held low by board       assumed
PHY wait after reset before management         50 ms                   PHY, assumed
=============================================  ======================  ====================

The low time is independent of how long reset_n or the lock output stayed
low.

The pins are not driven before configuration ends, and each PHY reset needs
a pull-down on the board to keep the PHY in reset until then (assumed board
feature).

The engine needs no wait after the PHY reset. A port comes up only after 1 ms
of good RXC and in-band status, and no frame is sent to a port that is down.
The PHY's wait therefore applies only to the controller's management
accesses.

9.4 Receive clock tolerance
---------------------------

Each RXC is 125 MHz ±100 ppm from its PHY, and tx_clk and core_clk carry the
error of osc_clk, at most ±100 ppm (section 9.1). Within a frame the engine
needs almost nothing of the offset, and across frames only the return path
and bypassed frames accumulate it. The figures for the worst offset of
200 ppm between a receive clock and tx_clk are given in the following table.

=============================================  ====================  ====================
Path                                           Effect at 200 ppm     Limit
=============================================  ====================  ====================
receive FIFO, RXC to core_clk                  none                  reader 3.2 × faster
port clock check                               none                  ±1.5 %
return path, one 2,000-byte frame              0.4 byte of lead      64 bytes
host cut-through, one 1,514-byte inner frame   0.3 byte of lead      32 bytes
delivered tunnel frames, back to back          none                  3.1 % shorter
return path, back to back                      25,000 bytes/s        2,092 bytes, 84 ms
bypassed 64-byte frames, back to back          298 frames/s          7 frames, 24 ms
bypassed 1,518-byte frames, back to back       16 frames/s           7 frames, 0.43 s
=============================================  ====================  ====================

A receive FIFO is written with one word every four RXC cycles, 31.25 million
words a second at most, and read with up to one word every core_clk cycle,
so the offset never fills it. Its 512 words hold the largest frame of 2,000
bytes, 500 data words and a status word, while its reader waits for a
verdict. The port clock check counts 320 changes of a divided RXC in each
window of 1,024 core_clk cycles and accepts 314 to 326. Allowing one count
for the window edges, a port stays up for any RXC within ±1.5 % of 125 MHz.

Within a frame, a transmit clock faster than the receive clock that feeds it
takes from the data buffered ahead of the transmitter. The return path starts
a frame once 64 bytes are buffered, and a 2,000-byte frame loses 2,000 ×
200 ppm = 0.4 bytes of that lead. A delivered inner frame of at most 1,514
bytes starts when 8 words (32 bytes) are in the transmit FIFO and loses 0.3
bytes. Neither comes near an underrun.

Across frames, a delivered tunnel frame has lost at least 50 bytes of outer
headers. A host port spends at most 1,538 of every 1,588 byte times of the
network port that sends to it, and the offset does not accumulate. A return
frame and a bypassed frame are as long on both wires. With the receive clock
100 ppm fast and tx_clk 100 ppm slow, the backlog of either grows by
125 MB/s × 200 ppm = 25,000 bytes a second. The return buffer admits a frame
only with room for 2,000 bytes and a status word (501 of its 1,024 words),
which leaves at most 523 words (2,092 bytes) of backlog. Back-to-back return
traffic of the largest frames fills that in about 84 ms, and the next frame
is counted in ``RETURN_DROPPED``. Each bypassed frame reserves 1,520 bytes of
the 12,288-byte host queue, and the queue holds 8 of them, about 7 of them
backlog. Minimum bypassed frames at line rate (1.488 million a second) gain
298 frames a second and reach the first ``BYPASS_DROPPED`` after about
24 ms, and 1,518-byte frames gain 16 a second and reach it after about
0.43 s. These are limits of the Ethernet clock tolerance and scale with the
actual offset.

10 Concurrent Requests
======================

Where two requests meet on one address or resource, the outcome, or the
freedom of order that a testbench must allow, is given in the following
table. Commands and lookups on one key are covered in section 6.3, frames of
several network ports at one host port in section 4.6, and the two words of
a tenant counter and a write to ``IRQ_STATUS`` in section 8.3.

=============================================  ==============  ==============================================
Requests                                       Resource        Outcome
=============================================  ==============  ==============================================
counter read and an update of that counter     counter         the value before or after the update, never
                                                               a mix
two frame reports in one cycle                 counters        both counted, order free
``LOG_POP`` and the completion of an entry     drop log        the head is removed and the new entry kept
log entry read and a new or lost entry         drop log        the head entry, which neither changes
``CMD_OP`` write with the command queue full   command queue   queued when the engine takes a command within
                                                               8 core clock cycles of the write, otherwise
                                                               discarded and counted in ``CMD_DROPPED``
``RESULT_POP`` and the completion of a result  result queue    the head is removed and the new result kept,
                                                               and ``IRQ_STATUS`` bit 0 is set for the new
                                                               head
result read and the completion of a result     result queue    the head result when one was held at the
                                                               read, otherwise undefined data
soft reset and queued or running commands      command queue   every queued or running command and every
                                                               result is lost, without a count in
                                                               ``CMD_DROPPED``
write transaction that starts a soft reset     register bus    the words after ``CONTROL`` are discarded
                                                               and counted in ``DISCARDED``
register write as the clearing ends            register bus    taken or discarded, so the controller waits
                                                               for ``STATUS`` bit 0
table command between the two lookups of a     tables          the target probe may see the command while
frame with a target probe                                      the first verdict did not (section 6.3)
frame received across a soft reset             counters, log   may be counted after the clearing, once in
                                                               ``RX_GOOD`` of its port, as one drop
                                                               (``NOT_READY``, ``RX_ERROR`` or
                                                               ``ENDPOINT_MISS``) with its log entry, and
                                                               once in ``TX_FRAMES`` or ``TX_ERRORS`` of
                                                               its output port
return-path frame being sent at a soft reset   transmit port   ended with a transmit error and counted in
                                                               ``TX_ERRORS``, never sent cut short with a
                                                               bad FCS, unless it is already whole in the
                                                               transmit FIFO, which it can be only once its
                                                               last byte has arrived on the host port
frame starting as its port comes up            receive port    received whole or ignored whole
change of a bypass bit during classification   parser          the frame uses the bit before or after the
                                                               change
host port going down and a frame's admission   host queue      dropped as ``HOST_DOWN``, or admitted and
                                                               then discarded as in section 3.3
admission and the freeing of queue room        host queue      room freed in the same cycle may not count
                                                               yet, so ``QUEUE_FULL`` near the limit
                                                               depends on timing
counter or log read soon after a frame         counters, log   the frame may not be counted or logged yet
=============================================  ==============  ==============================================

The testbench reads counters and the log 5 µs after the last byte of every
port (Top-Level Testbench, section 3).
