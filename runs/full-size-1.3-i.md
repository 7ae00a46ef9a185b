# Full-Size Run 1.3-I on 81c29e7

Commit 81c29e7 is the netlist of 4e449b9 with the lookup arbiter's turn
moved in the free cycle after a grant. `make full` ran from a fresh clone
with an empty build folder and an empty HOME at 10:17 UTC, as part of the
release run of that commit (run record *Release Run 1.3 on 81c29e7*), with
the port FIFO EBR held by `flow/port_ebr.py` as in runs 1.3-G and 1.3-H.

## Results

Synthesis gave 46,077 LUT4, 3,192 CCU2C, 392 distributed RAMs, 49,510 FF
and 186 EBR. No seed routed. The flow stopped every seed at its four-hour
limit (exit 124), so `make full` failed without a timing report.

| Figure | Seed 3 (committed) | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| placed wirelength | 647,246 | not placed | 665,881 | 665,049 |
| placer estimate, core_clk MHz | 65.73 | | 41.02 | 51.90 |
| arcs left at the last reading | 91,606 | | 88,621 | 51,940 |

Seed 1 spent the whole four hours in the static placer's strict
legalisation. The last router lines of seeds 3 and 4 were:

    seed 3:  676000 |  227755  447243 |  513  487 |  91606 |  31.43  13378.64
    seed 4:  833000 |  288176  542557 |  460  540 |  51940 |  40.22  12874.92

The release tests ran beside the placement for the first 40 minutes, and
run 1.3-J used four more cores for the whole run.

## Cause

Run 1.3-J placed the same netlist with the same seeds but without the EBR
hook. At the same router iteration it had fewer arcs left on every seed, as
the following table gives, and it routed seeds 2 and 3. The hook fixes the
32 port FIFO EBR in the rows beside their banks, and the logic that follows
them crowds the die's edges. `flow/pnr.sh` now places without it (commit
8314023).

| Arcs left at iteration 240,000 | Seed 3 | Seed 2 | Seed 4 |
|---|---|---|---|
| 1.3-I, EBR held | 175,369 | 159,395 | 161,137 |
| 1.3-J, no hook | 140,614 | 132,372 | 153,570 |

There is no placement picture, because the flow writes the placement only
with the routed design.
