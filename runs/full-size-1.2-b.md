# Full-Size Run 1.2-B on 4f7bb63

Commit 4f7bb63 is 2282d82 (run record *Full-Size Run 1.2-A on 2282d82*)
with each port's receive gating taking `port_up` through a kept register
beside its FIFO, the change for the worst path of run 1.2-A. It was run as
a release run from a fresh clone with an empty build folder and an empty
HOME: `make full` on four seeds, and beside it `make -C tb long -j4`,
`make test` followed by the coverage run, and `make netlist` followed by
`make model`. Tools: yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`),
nextpnr-ecp5 0.11.1 (`--placer static --router router1`), Verilator 5.046,
Icarus Verilog 13, rumur.

## Results

The committed seed misses core_clk, so this commit is not a release, and
its RTL was taken out of the main line again (see the end of this record).
The Fmax of each clock on each seed is given in the following table in
MHz, from the timing report of `make full`.

| Clock | Target | Seed 3 (committed) | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 100 | **91.78** | **93.55** | 107.09 | 104.59 |
| tx_clk | 125 | 162.28 | 154.82 | 158.83 | 160.59 |
| receive clocks | 125 | 178.22 to 220.17 | 168.63 to 224.77 | 157.36 to 222.17 | 180.77 to 226.76 |
| qspi_sck | 55.6 | 110.42 | 110.35 | 107.37 | 114.26 |
| osc_clk | 25 | 247.28 | 269.69 | 231.16 | 251.45 |
| run time, s | | 4,112 | 4,600 | 4,003 | 3,694 |

    committed seed 3 MISSES timing; other seeds meeting timing: 2, 4

The checks of the committed seed passed: kept copies (944 kept nets, no
bit shared, 32 constant and listed), crossing report (1,850 paths within
their bounds, Gray skew 1.17 ns), hold check (+161 ps) and the QSPI budget.
`make full` exited 2 on the timing report.

## Worst paths

The port path of run 1.2-A is gone from every seed. Seed 3 now ends on
network port 3's `port_up` into the register block's interrupt status,
which crosses the device, and seed 1 on a return path's take flag into its
buffer RAM's row counter:

    seed 3  port 3 port_up (5,79) -> (81,21) -> registers irq_status DI            1.50 ns logic, 9.40 ns routing (6.83 on the one net)
    seed 1  return 2 prefetch_last -> take (15,80) -> (91,84) -> buffer row carry   2.54 ns logic, 8.15 ns routing (4.25 on the one net)
    seed 2  parser 1 rx slice -> capture_write (88,27) -> (24,52) -> capture CE      1.29 ns logic, 8.05 ns routing (meets)
    seed 4  host queue 0 half -> take -> tx_word -> half LSR                         2.27 ns logic, 7.29 ns routing (meets)

Each missing path is one net that crosses most of the device in one cycle
from a register placed by one group of its loads to another group. The
next change would register the port state once more beside the register
block's interrupt logic and register the return path's take flag beside
its buffer; neither was made, because no further full-size run could end
in this session.

The picture shows the placement of seed 3: network ports orange, host
ports magenta, parsers blue, lookup red, host queues green, return path
olive, counters purple, register bus black.

![Placement of seed 3](full-size-1.2-b-placement.png)

## The other targets on 4f7bb63

| Target | Result | Time s |
|---|---|---|
| `make test` | 12 of 12 stages: 77,886 unit checks, 389 model checks, 72 testbench tests, 3 planted faults, 91 timing-check self-tests, kept copies apart | 1,204 |
| `make -C tb long -j4` | 13 of 13 pass | 3,303 |
| `make netlist` | four-state run 44 of 44, smoke test 13 of 13 | 1,435 |
| `make model` | 4,149,528 and 465,349 states, no error, 7 of 7 planted bugs | 291 |
| coverage run | 3,489 of 3,718 RTL lines, 93.84% | 1,378 |

## Taken out again

Release 1.1 on 7045cd2 meets every clock on its committed seed and two
others; 2282d82 and 4f7bb63 meet on two seeds of four and miss on the
committed one. The RTL and the documents that describe it were therefore
set back to those of release 1.1 in the commit that adds this record, and
the commits 2282d82 and 4f7bb63 stay in the history with their records.
The lookup alone meets 133 MHz only with their RTL (run record *Lookup
Alone after Release 1.1*).
