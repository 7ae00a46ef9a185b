# Full-Size Run 1.3-C on 94f5117

Commit 94f5117 is release 1.2 (9608254) with the parser's pick stage: every
taken word is registered with its lanes, index and capture enables, and the
outer fields, the tag decode and the 64-byte capture load from these
registers a cycle later. It also carries the lookup's binding-only request
(aea6745), which nothing issues yet. It is the change for README known issue
1, whose worst paths ran from the parser's input stage into its field
decode and capture enables across 30 to 70 columns. `make full` ran from a
fresh clone with an empty build folder and an empty HOME.

## Results

| Clock | Target | Seed 3 (committed) | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 100 | 106.46 | 100.66 | **86.0** | **93.95** |
| tx_clk | 125 | 150.11 | 160.00 | 139.57 | 144.95 |
| run time, s | | 1,784 | 1,509 | 1,878 | 2,159 |

    committed seed 3 meets timing; other seeds meeting timing: 1

Every other clock met on every seed. The checks of the committed seed
passed: 950 kept nets, no bit shared; 1,850 crossing paths within their
bounds; hold +161 ps; the QSPI budget. Synthesis gave 50,866 LUT, 43,893 FF
and 186 EBR. The tests of this commit were not run here beyond `make full`
itself.

## Worst paths

No parser path is among the worst of any seed. Three of the four seeds end
in a return path, whose logic is placed by its host port on the right of
the die while its buffer EBR and its output register lie to the left:

    seed 2  return 2 used (X86) -> read_enable LUT by the EBR (X37) -> fell, used (X86)     11.63 ns
    seed 4  return 2 out_state (X92) -> take LUT by tx_word (X9) -> out_state CE (X90)       10.64 ns
    seed 3  return 3 used -> used                                                            9.39 ns
    seed 1  engine scrub_due (X36) -> its clear logic (X18) -> scrub_due LSR                 9.94 ns

The read enable of the buffer EBR and the load enable of the output
register are combinational, so the placer puts their last LUT beside the
far registers and the result comes back across the die in the same cycle.
Both are to be driven from registers (review row R34).

The picture shows the placement of seed 3 in the colours of the release
run record.

![Placement of seed 3](full-size-1.3-c-placement.png)
