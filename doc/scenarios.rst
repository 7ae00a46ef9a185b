=====================
Test Scenario Format
=====================

.. ---------------------------------------------------------------------------
.. scenarios.rst : stimulus files read by the model and the testbench
.. ---------------------------------------------------------------------------

1 Files
=======

A scenario is a text file in ``tests/cases/`` with the suffix ``.scn``. It
holds stimulus only. The reference model reads it and predicts every output,
and the top-level testbench drives it at the pins and compares the outputs
with the model's. Each line is one event, and ``#`` starts a comment.
Numbers are decimal unless they start with ``0x``. Hex byte strings have no
prefix and no spaces.

2 Events
========

The events are given in the following table.

=========================================  ====================================================
Event                                      Meaning
=========================================  ====================================================
``net P HEX [rx_er=I] [gap=G]``            frame on network port P: HEX is every byte after
                                           the SFD, FCS included, so a bad FCS is written as
                                           such. ``rx_er=I`` asserts RX_ER in byte I. ``gap=G``
                                           sends G idle bytes before the frame (default 12).
``host P HEX [rx_er=I] [gap=G]``           the same on host port P
``write ADDR VALUE``                       register write through QSPI
``cmd OP TABLE TAG D0 D1 D2 D3 D4 D5 D6``  table command: the data words and then ``CMD_OP``
                                           are written, the result is awaited and compared
``link P up|down``                         in-band link status of port P (0-3 network, 4-7
                                           host); the testbench waits until the port state
                                           has settled
``sync``                                   barrier: every port finishes sending, the engine
                                           drains, and counters, log and outputs are compared
``expect_reason P REASON``                 the next frame on network port P must get REASON,
                                           a check of the model itself
=========================================  ====================================================

In ``cmd``, OP is one of ``insert``, ``delete``, ``find``, ``read_slot``,
``clear_slot``, ``clear`` and ``inject``, TABLE one of ``endpoint``,
``bind4`` and ``bind6``, and the data words are 32-bit values.

Frames on different ports run concurrently. The events of one port keep
their order. ``write``, ``cmd`` and ``link`` are issued after every frame
listed before them has been sent, but without waiting for the engine to
drain, so a command can meet frames in flight. A scenario keeps such a
command away from the keys of frames in flight, so its outcome does not
depend on the interleaving. ``sync`` is the point at which the order is
fixed again.

3 Outputs Compared
==================

At each ``sync`` and at the end, the testbench compares the frames that left
every port, per pair of input and output port and in order, the command
results, every tenant counter that the scenario touched, the port counters
and port drop counters, and the log entries, except their timestamps, which
must rise. A scenario that overflows the log compares the entries held
against the model's list of drops in order, as a subsequence.
