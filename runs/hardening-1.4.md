# Release 1.4 Hardening on 3fb4723

Commit 3fb4723 changes three paths that ended seeds of the release 1.3
runs and removes the copies that synthesis merged, with no change of
function (design review, rows H1 to H4). The scrub flag of the lookup
engine is cleared a cycle after its take from a register beside the
sequencer. The return path decodes its status flag in front of the near
stage and writes the buffer from a registered enable, word and status flag,
with room and full taken on the occupancy. The host queue writer loads its
row and spare registers from flip-flop enables. The engine's table copy,
the arbiter's ready copy and the parity report's row and bank register are
removed, and the sweep flag is three kept registers, one for each table.

## Units alone

`make ooc` ran on a fresh clone of 3fb4723 with `OOC_SEEDS="1 2 3"`, in two
calls (the parser and the lookup, then the host queues, the return path and
the counter block) beside the full-size run 1.4-A. The figures before come
from the release run 1.3 on 70d3815 (parser, host queues, counter block)
and, for the lookup and the return path, from `flow/ooc.sh` on the RTL of
70d3815 on the same machine. Each figure is in MHz against 133.

| Unit | Seed 1 before | Seed 2 before | Seed 3 before | Seed 1 after | Seed 2 after | Seed 3 after |
|---|---|---|---|---|---|---|
| parser | 141.06 | 148.17 | 150.49 | 141.06 | 148.17 | 150.49 |
| lookup | **131.41** | **132.56** | 144.53 | 152.18 | 143.62 | 144.22 |
| host queues | 139.70 | **132.86** | 137.23 | 136.26 | 142.71 | 138.73 |
| return path | 167.34 | 163.37 | 148.15 | 192.75 | 194.86 | 194.48 |
| counter block | 157.75 | 153.42 | 143.55 | 157.75 | 153.42 | 143.55 |

The parser and the counter block are unchanged and give the same figures
to the digit. On 70d3815 the lookup alone met 133 MHz in its harness
(145.18, 143.06 and 137.10 MHz) but missed it under `make ooc` on two
seeds, ending on the synchronous resets of the sequencer's state. The
harness gives 141.64, 142.09 and 133.71 MHz on 3fb4723.

The worst paths after the change are the following.

    lookup 1       carried_tenant_11 -> b6_row_12[6]          1.50 ns logic, 5.07 ns routing
    lookup 2       rst_q -> sweep_bind6 gate -> IPv6 stash entry enable
                                                              0.88 ns logic, 6.09 ns routing
    host queues 1  queue 3 half -> take -> half_data reset    2.06 ns logic, 5.28 ns routing
    return path 2  full_after -> accept -> near stage in_ready
                                                              1.50 ns logic, 3.63 ns routing

No seed of the host queues ends in the writer any more. Each ends in
queue 3's reader, whose take reaches the reset of `half_data` through six
or seven LUTs, with 2.4% margin on seed 1. The lookup's seed 2 ends on the
sweep gate of the IPv6 binding table, which still drives about 400 loads.

## Synthesis and kept copies

Synthesis of 3fb4723 for the full device gives 51,654 LUT and 47,370 FF
(`scripts/utilisation.py`) and 186 EBR, against 51,709 and 47,215 on
70d3815. The return path takes 38 flip-flops more for its registered
write, and the lookup three (`scrub_clear` and two sweep flags). Removing
the merged copies left the flip-flop count of the lookup alone unchanged,
because synthesis had already made one register of each pair. The kept-copy
check lists the three sweep pairs. With the keep attribute taken off
`sweep_bind4`, synthesis folded it into `sweep_bind6`, and the check
reported "copy sweep_bind6 of sweep_bind4 in module lookup_top shares 1 of
its bits".

## Scrub flag

The lookup smoke test counts timer ticks against scrubbed rows on a second
lookup with a 320-cycle scrub period, over 254 ticks, with commands and
reinserts placed so that ticks and commands land in the cycle of a
scrub's take, of its clear and the cycle after, eight times each. On
3fb4723 it counts 254 ticks and 254 rows. On the engine of 70d3815, whose
clear was combinational and won over the tick, every tick in the take's
cycle was lost, 8 of 8 ("timer tick of cycle 4677 lost: engine idle in
cycle 4804"). The engine's own assertion, which counts ticks against
starts, fires on a planted clear that never comes ("a scrub row starts with
no timer tick owed") and on a clear that is not held off by a tick in the
take's cycle ("a timer tick is owed and the idle engine starts no scrub
row"). The guard that keeps the sequencer from starting a scrub in the
cycle of the clear never acts, because a start always leaves `S_IDLE`
for `S_SCRUB_NEXT`, and a planted fault that removes it passes.

## First-byte latency

The latency tests measure at the pins, from the rising RXC edge that
carries the first inner byte to the rising TXC edge of the first byte after
the SFD of the host port. Since 70d3815 each host queue takes its admission
from registers a cycle after the grant, but the grant still starts the
writer and releases the parser in the same cycle as before. An idle
queue's reader starts the head frame only once its two-cycle snapshot
shows a first row written, ten core cycles after the grant, while the
admission makes the frame present at the snapshot at grant + 4 (grant + 3
without the register). The admission register therefore uses one of seven
spare cycles and is not on the first-byte path. The traced times of one
VXLAN frame, in ns after the first inner byte at the pins, are: lookup
grant 519, response 739, queue grant 789, admission 799, frame present 819,
first word into the writer 829, first row counted 869, reader start 889,
eight words in the transmit FIFO 1,068, first byte at the host pins 1,220.

The study ran on copies of the RTL outside the repository, with the
admission taken in the grant's cycle, through one, two and six registers,
and with the lookup grant one cycle later as a control. It gave the
following figures in ns.

| Variant | latency VXLAN / Geneve | latency_tagged VXLAN / Geneve | nd_latency advertisement / solicitation |
|---|---|---|---|
| admission in the grant's cycle | 1,220.5 / 1,226.3 | 1,228.5 / 1,227.1 | 1,220.7 / 1,221.4 |
| one register (70d3815) | the same | the same | the same |
| two registers | the same | the same | the same |
| six registers | the same | the same | the same |
| lookup grant one cycle later | 1,228.5 / 1,234.3 | 1,236.5 / 1,235.1 | 1,234.3 / 1,229.4 |

A cycle of 10 ns shows as 8 or 16 ns at the pins, because tx_clk and
core_clk come 5:4 from one VCO. On 3fb4723 the three tests give the
figures of the first row to the digit. The registered return path write
adds one core_clk cycle from host to network (a 4-word frame from 9 to 10
cycles in a bench outside the repository), which no top-level test
measures and the interface does not bound.

## Test frames decoded by scapy

`make decode` decodes the network frames of `nd_traffic`, `nd_cases`,
`tagged_traffic`, `tagged_cases`, the five directed scenarios and the 17
`nd_*` tests of the CI set with scapy and compares them with the model's
parse. In the CI run of 702520e it compared 1,943 frames and 23,358 fields
with Debian's scapy 2.6.1 and found no disagreement, as it did on the
working tree before with scapy 2.8.0. A fragment offset read from the
identification field failed 54 frames. The reference's walk of the
extension chain and of the ND options is the check's own, written from
RFC 8200 and RFC 4861, and only the model's parse is compared, not the
RTL's.

## Checks

`.ci/run` on a fresh clone of 702520e, whose RTL is that of 3fb4723, with
an empty HOME, passed 13 of 13 stages in 763 s: 139,223 unit checks, 572
model checks, 89 testbench tests, 1,943 decoded frames, 3 planted faults
and 96 timing-check self-tests, with synthesis, the kept-copy check and
packing.

On a fresh clone of fd73b36, whose RTL is also that of 3fb4723, with an
empty HOME, `make -C tb long` passed 17 of 17 (4,462 s, table churn
362,970 frames with none lost), `make netlist` passed 44 and 13 checks,
`make model` explored 4,149,528 and 465,349 states and caught 7 of 7
planted bugs, and the coverage run reached 4,002 of 4,239 lines, 94.41%
(run record *Line Coverage on fd73b36*). The full-size run 1.4-A gives the
device figures.
