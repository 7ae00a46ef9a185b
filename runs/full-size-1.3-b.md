# Full-Size Run 1.3-B on 63035ae

Commit 63035ae is 9608254 (run record *Release Run 1.2 on 9608254*) with a
second stream stage between each receive FIFO and its parser, beside the
parser, the change for the worst path of seed 4 there (parser 2's stage
beside its FIFO at column 20, the parser at columns 81 to 99). It was run
as a release run from a fresh clone with an empty build folder and an
empty HOME, started while seed 1 of 9608254 was still routing, with the
same tools and targets.

## Results

The committed seed misses core_clk, so this commit is not a release, and
its RTL was taken out of the main line again.

| Clock | Target | Seed 3 (committed) | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 100 | **97.13** | **95.08** | 105.08 | **92.77** |
| tx_clk | 125 | 166.94 | 159.41 | 160.90 | 155.52 |
| run time, s | | 3,442 | 2,959 | 2,318 | 3,648 |

    committed seed 3 MISSES timing; other seeds meeting timing: 2

Every other clock met on every seed. The checks of the committed seed
passed: 949 kept nets, no bit shared; 1,850 crossing paths within their
bounds; hold +161 ps; the QSPI budget. `make test` 12 of 12 stages, `make
-C tb long -j4` 13 of 13, `make netlist` 44 and 13, `make model` 7 of 7
planted bugs, coverage 3,504 of 3,733 lines (93.87%). The first-byte
latency rose by one core cycle as expected: 1,228.5 ns VXLAN/IPv4 and
1,232.8 ns Geneve/IPv6, tagged 1,229.9 and 1,227.9 ns. Synthesis gave
50,470 LUT and 43,605 FF.

## Worst paths

    seed 3  parser 0 near stage out_valid (X34) -> take -> tag decode (X85, X63) -> source LSR (X54)   10.30 ns
    seed 1  engine scrub_due (X48) -> its own reset logic (X19) -> scrub_due LSR                      10.52 ns
    seed 4  host queues select_parser -> writer 2 written LSR                                         10.78 ns

The new stage did not stay beside the parser's decode: on seed 3 the
parser itself spread over columns 34 to 85, and the route from the new
stage into the decode, and from the decode back to the source registers,
took 2.71 and 3.33 ns. The limit is the spread of the parser's logic, not
the crossing from its port. A register stage on the capture enables and
the decode outputs would cut it, at the cost of a restructured parser
pipeline; that was not tried.

The picture shows the placement of seed 3 in the colours of the release
run record.

![Placement of seed 3](full-size-1.3-b-placement.png)
