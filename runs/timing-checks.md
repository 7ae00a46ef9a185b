# Timing Checks: Crossings, Hold and I/O Figures on 912be53

The crossing report, the hold check and the I/O figures were run with the
scripts of this change on seed 1 of the `make full` run of commit 912be53
(attempt 7, run record *Full-Size Attempts 6 and 7: Parser Boundaries Registered*). The inputs were that seed's
`routed.json` and an SDF written from it by reloading the routed design into
nextpnr-ecp5 0.11.1 with `--no-pack --no-place --no-route --sdf` (80 MB).
`make full` now runs the three reports on seed 1, on the SDF that the
place-and-route script writes for each seed, but no full-size run has been
made with that target yet. On one core the crossing report took 18 s, the
hold check 15 s and the I/O figures 16 s.

The results against the state before this change are given below.

| Item | Before | Seed 1 of 912be53 |
|---|---|---|
| Crossings in the routed delays | not reported | 1,295 paths, worst 7.48 ns against 10 ns |
| Gray pointer skew | not reported | 0.82 ns |
| Hold within each clock | no check | worst +37 ps (derate and skew assumed) |
| RGMII receive margins at the IDDR | no budget | +0.61 ns setup, +0.55 ns hold |
| RGMII transmit skew margin | no budget | +0.34 ns |
| QSPI sck-to-io delay | 6.1 ns assumed | 7.10 ns routed |

## Related clocks

nextpnr gives a path a period only when one clock net launches and captures
it, and it relates two clock nets only through a common driver reached over
combinational cells. CLKOP and CLKOS are separate generated outputs of the
EHXPLLL, so tx_clk and core_clk are unrelated to it. The log of seed 1 lists
every crossing as a maximum delay and has no "Max frequency for A -> B"
line:

    Info: Max delay posedge $glbnet$core_clk                  -> posedge $glbnet$tx_clk                   : 2.12 ns
    Info: Max delay posedge $glbnet$tx_clk                    -> posedge $glbnet$core_clk                 : 2.50 ns

The 2.12 ns path is longer than the 2 ns between the two clocks' edges and
raised no error, so the Gray pointers are not timed against it, and
`--ignore-rel-clk`, which only turns a failed check of related clocks into a
warning, is not needed.

## Crossings

Every crossing of the specification's table has its paths, none is over its
bound, and each of the 930 synchronizer flip-flops is fed straight from a
flip-flop. The report's largest delay of each clock pair equals nextpnr's
"Max delay" once the capturing pin's setup time is added (core_clk to
net_rxc[2], 4.64 ns to an LSR pin against 5.00 ns in the log).

| Crossing | Paths | Worst (ns) | Bound (ns) |
|---|---|---|---|
| receive FIFO, both pointers | 176 | 1.97 | 8 |
| transmit FIFO, both pointers | 208 | 2.50 | 8 |
| port clock monitor | 8 | 1.39 | 10 |
| link status | 8 | 1.30 | 10 |
| receive events | 48 | 1.66 | 10 |
| transmit events | 16 | 1.89 | 10 |
| port down to receive | 24 | 4.64 | 8 |
| register write/read, toggle and held data | 774 | 7.48 | 10 |
| register read data, held | 32 | 1.81 | 20 |
| global reset | 1 | 1.53 | none |

    port down to receive   8  24  4.64  8.00  g_port[2].u_port.u_monitor.port_up_TRELLIS_FF_Q -> g_port[2].u_port.u_rx_port_reset.stages_TRELLIS_FF_Q_1/LSR
    register write/read   10 774  7.48 10.00  u_qspi.hold_address_TRELLIS_FF_Q_4 -> u_core.u_registers.command_data[0]_TRELLIS_FF_Q_24/CE
    Gray pointer buses 40, worst skew 0.82 ns (g_port[2].u_port.u_rx_fifo.g_read_gray[*], 10 bits)
    PASS: 1295 crossing paths, every one within its bound

## Hold

The hold check took 0.8 of the SDF's minimum delays and an assumed clock
skew of 100 ps, because the database has no fast corner and nextpnr gives
every primary clock net 0 ns. It checked the earliest path into each of
78,503 endpoints within a clock, 80 of them ODDRX1F data inputs and 80 paths
from IDDRX1F outputs. Every clock has positive slack.

| Clock | Endpoints | Worst slack (ps) | Skew tolerated (ps) |
|---|---|---|---|
| core_clk | 68,206 | 161 | 261 |
| tx_clk | 4,956 | 161 | 261 |
| each receive clock but host_rxc[2] | 640 | 161 | 261 |
| host_rxc[2] | 640 | 37 | 137 |
| qspi_sck | 221 | 161 | 261 |

    37    456   228  g_port[6].u_port.u_rx_mac.write_word_TRELLIS_FF_Q_18/Q -> g_port[6].u_port.u_rx_fifo.memory.0.0/DIB7
    PASS: worst hold slack 37 ps

The worst path is a receive MAC register placed next to its FIFO's EBR,
0.38 ns of clock to output and 0.08 ns of wire against the EBR's 0.228 ns
data hold. Every other clock's worst path is a register feeding another in
the same tile (0.66 ns against 0.269 ns).

## I/O figures

The figures for the interface budgets, in ps, are given below. The pad
buffers and the DDR cells come from the speed 7 database. The rest are
nextpnr's fixed figures (0.25 ns from a clock pin to its DCCA, 0 ns on the
primary network, 0.05 and 0.10 ns into and through the input logic), so the
insertion of the primary clock network is in none of them.

| Figure | Min | Max |
|---|---|---|
| RXC pin to IDDR clock | 1,107 | 1,190 |
| RXD, RX_CTL pin to IDDR input, 0 taps | 1,007 | 1,090 |
| tx_clk to TXD, TX_CTL and TXC pins | 2,802 | 2,809 |
| TXD, TX_CTL minus TXC at the pins | −7 | 7 |
| qspi_sck to qspi_io, data | 5,145 | 6,357 |
| qspi_sck to qspi_io, enable | 5,249 | 7,098 |

With these figures one DELAYG tap would centre the receive sample, which is
within one step of the 0 taps set. The QSPI output delay of the budget
goes from 6.1 ns (assumed) to 7.10 ns (routed, first nibble with the
enable), so the margin on the next rising edge at 50 MHz goes from −0.1 to
−1.1 ns and half a cycle later from +9.9 to +8.9 ns.

## Checks seen to fail

The self-tests in `tests/cases/timing/` fail each check once: a Gray bit at
9.46 ns against 8 ns, a crossing row with no path, a path into a register
that no row names, a synchronizer fed through a LUT, a synchronizer without
keep, an SDF line that does not parse, a hold path at −58 ps, a register
without a clock-to-output figure, a register path into an I/O logic pin
without a database hold time and a pad without an I/O standard. On the
full-size design the crossing report failed with the bound of "port down to
receive" set to 4 ns in a copy of the specification (4.64 ns over 4.00 ns on
port 2), and the hold check failed with a skew of 150 ps (−13 ps on
host_rxc[2]).

## Not checked

- The primary clock networks: their skew is the assumed 100 ps and their
  insertion is missing from the receive and QSPI figures.
- LUT RAM write-to-output paths, which have no figure in the SDF.
- The ODDRX1F data inputs, whose hold time is the output register's 0 ps
  because the database has none for ODDRX1F.
- Paths between opposite edges of qspi_sck get no half-period credit, which
  only adds pessimism.
- The other three seeds of the run.

## QSPI budget rows, added after 537a881

The I/O report now checks the QSPI pins against the budget at 50 MHz and
45/55 duty, with the assumed controller and board figures (output delay 0
to 3.0 ns, setup 2.0 ns, hold 1.0 ns, trace 1.0 ns each way, cs_n high no
earlier than the last falling edge). It gives the read setup margin on the
next rising edge and half a cycle late, the write setup and hold at the
input registers in the I/O cells, and the cs_n recovery after the last
falling edge. A missing figure, pad or section stops the report, and a
negative margin, a qspi_io pin captured outside its I/O cell or on the
falling edge, or read data launched on the rising edge fails it.

nextpnr writes every I/O logic timing check against the rising edge with
placeholder figures (0.1 ns setup, 0 ns hold, 0.5 ns clock to output), as
the IDDRX1F checks of the release run show. The report therefore takes the
edge of an I/O register from CLKIMUX or CLKOMUX in the routed design and its
figures from the IREG, OREG and TSREG entries of the speed 7 database.

How the top banks appear was read from a probe design of a few registers on
the frozen QSPI pins, routed with nextpnr-ecp5 0.11.1 and not kept. Its I/O
cells are SIOLOGIC in mode IREG_OREG. A negative-edge output register with
``syn_useioff`` gets CLKOMUX "INV". The input register has no timing check
and no path inside the cell in the SDF, only the 0.05 ns wire from the pad
into PADDI, so the report adds the database's IREG setup and hold to that
wire. A pad instantiated as a BB keeps its instance name, so the report
finds the QSPI pads through the port on their pad net. nextpnr pads a
parameter that looks like a number with a space (LSRIMUX "0 "), which the
report strips. nextpnr also gives the input and output sides of a cell one
LSR, so a report on a design whose input register takes the cs_n clear
fails, because that clear could meet the load of a word's last nibble.

The report was run on the SDF and routed design of seed 3 of the release
run of 537a881, whose QSPI registers are all in the fabric. The figures
before and after this change are given below, in ns.

| Row | Before | After |
|---|---|---|
| sck pin to io pins, data | 5.754 to 7.227 | 5.754 to 7.227 |
| sck pin to io pins, enable | 6.264 to 8.349 | 6.264 to 8.349 |
| read setup margin, next rising edge | not reported | −3.349 |
| read setup margin, half a cycle late | not reported | +7.651 |
| read hold margin, half a cycle late | not reported | +4.754 |
| qspi_io setup to sck rising, any register | 6.064 | 6.064 |
| write margins at the I/O cell registers | not reported | none, no I/O cell register |
| cs_n recovery margin after the last fall | not reported | +1.415 |
| verdict | none, exit 0 | FAIL, exit 1 |

    FAIL: qspi_io[0]$tr_io is not captured by an input register in its I/O cell

The self-tests hold four qspi_io pads, each with its own wires, a qspi_io
endpoint on the falling edge in the fabric, and a failing case for each new
row. The falling-edge endpoint and the several pads were the gap in these
self-tests that the README listed.

The register bus of 4520c86 routed alone on its pins (`tests/unit/regbus/pack.sh`,
seed 1) has every qspi_io register in its SIOLOGIC cell, and the report
passes on it. Its QSPI rows are given below, in ns.

| Row | Harness of 4520c86 |
|---|---|
| sck pin to io pins, data | 4.318 to 4.947 |
| sck pin to io pins, enable | 4.312 to 5.036 |
| read setup margin, next rising edge | −0.036 |
| read setup margin, half a cycle late | +10.964 |
| read hold margin, half a cycle late | +3.318 |
| qspi_io setup and hold at the I/O cell registers | 0.277 and 0.785 |
| write setup and hold margins | +5.723 and +8.215 |
| cs_n recovery margin after the last fall | +0.464 |
| verdict | PASS, read sampled half a cycle late |

In the probe, whose output registers take the cs_n clear, the recovery
row needed cs_n to rise 0.11 ns after the last falling edge, because the
clear reaches the I/O cells in 0.54 ns against a sck insertion of 1.31 ns.
With cs_n allowed to rise with that edge, such a design fails the row by
0.11 ns.

Not checked: no routed design of the engine with its QSPI registers in the
I/O cells existed when the rows were written. The path inside the I/O cell
from PADDI to the input register has no figure. The recovery row covers the
hold of the cs_n clear at registers clocked on the falling edge, and not
paths that leave an asynchronously cleared register through its output,
for which the SDF has no figure.
