# Floorplan Trials

The placement regions of `flow/floorplan.py` were resized for the present
netlist and tried with nextpnr's analytic and static placers. Every run used
nextpnr-ecp5 0.11.1 with the options of `flow/pnr.sh` (`--router router1`,
`--seed`, the frozen LPF, report and SDF), the hook as `--pre-place` and
the placer named in the tables. Two full-size netlists were used, both with
186 DP16KD: A is the synthesis of commit 0976528 and B that of commit
a47ebd2, from their `make full` runs.

| Netlist | LUT4 | CCU2C | TRELLIS_FF | Logic cells after packing |
|---|---|---|---|---|
| A | 42,210 | 3,199 | 39,861 | 52,998 |
| B, reworked lookup | 42,627 | 3,188 | 39,793 | 53,355 |

Netlist B was written a minute after trials 1 and 5 had started on A.
Trials 2 to 4, 6 and 7 were started on A as well, after B was there, and
every trial on A is compared with the four seeds of A that the full-size
flow routed without regions.

## Regions

The old regions failed the hook's own fill check on netlist A. A port has
about 1,370 logic cells, 1,440 FF and 4 EBR, against 1,680 to 2,016 sites
and 6 EBR in its region, and the network ports 0 and 2 needed 8 EBR of the
6 that their two regions share.

    RuntimeError: floorplan: net_port1 needs 1434 TRELLIS_FF of 2016; net_port0 needs 1371 TRELLIS_COMB of 1680; ...

The port regions now span 23 columns at the left edge and 25 at the right,
and reach from the pins to the nearest EBR row. The parser regions start four
columns further right and are ten columns wider, and the lookup region starts at row 35, so that it no longer
overlaps the counters. With 186 of 208 EBR in use, a set of regions can only
pass the 90% limit if their union reaches every EBR of the device, which
these do as one overlapping group (186 of 208, 89.4%). The hook's table for
netlist B is in section 6 of the Tunnel Egress Engine Specification.

The hook also had a fault. Its cluster split recorded only the cells whose
D input, carry input or RAM write port is driven, so the driver at the head
of a cross-region pair kept its region while the flip-flop it drives was
left free. The first two analytic runs stopped on such a LUT, which sits in
the counter region and drives the D input of `report_ready` in parser 2.
The driver is now left free as well, which frees 1,363 cells on netlist A
instead of 653.

## Placement

The placement trials are given in the following table. A run whose
legalisation showed no progress for 15 minutes was stopped.

| Trial | Netlist | Placer | Regions | Seed | Result | Run s |
|---|---|---|---|---|---|---|
| 1 | A | heap | all, lookup from row 12, old split | 1 | no legal site for a counter LUT | 176 |
| 2 | A | heap | all, old split | 1 | same cell, same message | 143 |
| 3 | A | heap | all | 1 | first legalisation without progress, stopped | 1,070 |
| 4 | A | heap | ports | 1 | no legal site for a port LUT | 186 |
| 5 | A | static | ports, old split | 1 | legalised within 6 minutes, routed | 4,067 |
| 6 | A | static | ports, old split | 2 | strict legalisation without progress, stopped | 1,378 |
| 7 | A | static | ports | 3 | strict legalisation without progress, stopped | 1,251 |
| 8 | B | static | all | 1 | EBR and I/O legalisation without progress, stopped | 1,176 |
| 9 | B | static | ports | 1 | legalised within 12 minutes, routing not finished for this record | |
| 10 | B | static | ports | 2 | strict legalisation without progress, stopped | 1,434 |

The messages of trials 2 and 4 were these:

    ERROR: Unable to find legal placement for cell 'u_core.u_stats.op_valid_LUT4_B_Z_LUT4_C_Z_LUT4_D_Z_LUT4_Z' of type 'TRELLIS_COMB' after 20255265 attempts, check constraints and utilisation.
    ERROR: Unable to find legal placement for cell 'g_port[2].u_port.g_tx_event[1].u_sync.source_count_LUT4_C_Z_LUT4_Z_2' of type 'TRELLIS_COMB' after 20255265 attempts, check constraints and utilisation.

In the nextpnr sources read for this record (`placer_heap.cc` and
`placer_static.cc` of the public repository, not checked against the 0.11.1
tag), both strict legalisers place the largest clusters first and never rip
up a cell that belongs to a cluster, such as a flip-flop that the packer
has tied to the LUT at its D input. The analytic placer clamps a
constrained cell into its region but other cells are free to fill the
region first, and it gives up after its attempt limit. The static placer
does not use the regions before legalisation at all, and its legaliser has
no attempt limit for a single cell, so it keeps drawing sites once its
region is full of other units' clusters. This fits the seed dependence
seen with port regions that are only 33% to 41% full on their own. It was
not confirmed with a debug build.

## Routed results

Trial 5 is the only run with regions that was routed before this record
was written. Its Fmax is compared in the following table with the four
seeds of netlist A routed without regions by the full-size flow, in MHz.

| Clock | Target | No regions, seed 1 | Seed 2 | Seed 3 | Seed 4 | Port regions, seed 1 |
|---|---|---|---|---|---|---|
| core_clk | 100 | 88.5 | 77.0 | 70.8 | 65.0 | 70.3 |
| tx_clk | 125 | 122.4 | 140.2 | 124.7 | 138.5 | 131.6 |
| net_rxc[0] | 125 | 162.4 | 131.9 | 158.8 | 164.1 | 163.1 |
| net_rxc[1] | 125 | 171.4 | 161.1 | 168.9 | 160.7 | 155.4 |
| net_rxc[2] | 125 | 175.1 | 153.3 | 150.4 | 168.8 | 165.7 |
| net_rxc[3] | 125 | 169.5 | 154.6 | 120.9 | 108.9 | 176.9 |
| host_rxc[0] | 125 | 131.2 | 161.2 | 151.4 | 147.4 | 164.4 |
| host_rxc[1] | 125 | 149.4 | 164.4 | 148.6 | 142.2 | 157.8 |
| host_rxc[2] | 125 | 163.4 | 124.6 | 154.2 | 153.7 | 158.3 |
| host_rxc[3] | 125 | 161.9 | 154.1 | 159.3 | 156.4 | 172.2 |
| qspi_sck | 50 | 100.0 | 103.4 | 107.5 | 103.9 | 123.0 |
| Run s | | 5,163 | 3,235 | 2,423 | 3,692 | 4,067 |

With the port regions, every port clock and qspi_sck met its target, with
155.4 MHz as the lowest receive clock and 131.6 MHz for tx_clk. Every seed
without regions missed at least one port clock: seeds 1 and 3 missed tx_clk,
seed 2 host_rxc[2], and seeds 3 and 4 net_rxc[3], whose worst paths ran
from the receive pipeline and CRC of port 3 into its receive MAC with 6.8
and 7.5 ns of routing. The worst tx_clk and net_rxc[3] paths of trial 5 are
Gray pointer synchronizers inside one port, like the tx_clk paths of seeds
3 and 4 without regions:

    tx_clk      7.60 ns (2.33 logic, 5.27 routing)  g_port[7] u_tx_fifo write_gray_held -> write_pointer_sync
    net_rxc[3]  5.65 ns (2.33 logic, 3.32 routing)  g_port[3] u_rx_fifo read_gray_held -> read_pointer_sync
    core_clk   14.22 ns (2.06 logic, 12.16 routing) core_rst_global -> u_core.u_registers.local_data

core_clk, at 70.3 MHz, lies inside the spread of the runs without regions
(65.0 to 88.5 MHz), and its worst path is the core reset's fan-out into the
register block, as on seeds 3 and 4 without regions (14.12 and 15.39 ns).

`scripts/run_record.py` exits 1 on trial 5, because 46 of the 22,033
constrained cells (45 logic cells and one flip-flop of the port units) lie
outside their regions after placement, up to 17 columns away (a cell of
host port 0 at X 83). None of them is a cell that the corrected cluster split
would free, and none drives a flip-flop in its own tile. The cause was not
found.

The floorplan stays off in `flow/pnr.sh`. The static placer legalised with
the port regions on two of five seeds (one of three on netlist A, one of
two on B), so the regions cannot be part of the default flow, and one
routed seed does not show whether they narrow the spread or lift the worst
seed.

## Not checked

- The comparison with routed figures rests on one seed of netlist A. No run
  with regions on netlist B was routed in time for this record, and the
  runs of B without regions had not finished either.
- Trials 2 to 4, 6 and 7 ran on netlist A although B was there.
- Trials 5 and 6 ran the hook before its cluster split was corrected. With
  the port regions alone, the correction frees 649 cells instead of 647.
- The reading of the placers' sources above is of the public repository,
  not of the 0.11.1 tag, and was not confirmed with a debug build.
- Not tried: a larger `--placer-heap-cell-placement-timeout`, and regions
  that also keep other units out of the port regions.
