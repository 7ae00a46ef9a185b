# Units Alone, Out of Context

Each unit was synthesized alone and placed and routed out of context with
`make ooc` (nextpnr-ecp5 0.11.1, `--placer static`, default seed), on the
RTL of commit ecd83e9. The target is a third above the unit's clock: 133 MHz
for the core clock and 166 MHz for the port clocks (the port unit runs all
three of its clocks at 166 MHz). The lookup row comes from the lookup's own
out-of-context runs on the RTL of commit cdcfb8f, which did not finish
routing.

| Unit | Logic cells | FF | EBR | Fmax MHz | Target | Worst path |
|---|---|---|---|---|---|---|
| rgmii_port | 1,143 | 845 | 2 | rx 167.7, tx 166.8, core 164.1 | 166 | tx FIFO EBR to read register (5.99 ns) |
| decap_parser | 2,768 | 1,165 | 0 | 128.4 | 133 | `remaining_near` to capture register (7.79 ns) |
| lookup_top | about 20,000 | 14,671 | 106 | 72.8 placed, not routed | 133 | engine start decode into the job slot multiplexers |
| host_queues (four) | 6,402 | 3,456 | 24 | 118.7 | 133 | descriptor LUT-RAM through a 16:1 multiplexer to `snap_limit` (8.43 ns) |
| return_path | - | - | 2 | 156.9 | 133 | EBR output to the prefetch register |
| stats | 3,835 | 1,566 | 16 | 144.5 | 133 | `log_count` to `log_full` (6.92 ns) |
| registers | - | - | 0 | 179.8 | 133 | |
| qspi_slave | - | - | 0 | core 439.0, sck 145.5 | 133 / 66 | |

## Findings

The port, the return path, the counters and the register bus meet their
targets. The port's core side is timed at 166 MHz here, well above the
133 MHz it needs. Its transmit path from the EBR output to the read register
is 5.99 ns, of which 5.05 ns is the EBR's clock-to-output without its output
register, which yosys never uses for DP16KD.

The parser misses by 3.5% on this seed, where its own runs reached 135.8 MHz
before the change that keeps bypass counts out of RX_ERROR drops. The host
queues miss by 11% on the descriptor read, and registering that read one
cycle earlier is the next change. The lookup is the unit that decides
closure: its out-of-context runs place at an estimated 72.8 MHz and the
router does not converge, with router1 leaving 87,000 arcs and router2
stalling at 15,000 overused wires. Out of context, nextpnr routes the clock
on general fabric, so part of that congestion may not occur in the full
device, which the full-size runs decide.

## Not checked

Out-of-context runs do not time the unit's inputs and outputs, so paths
between units are timed only in the full-size runs. One seed was run for
each unit.

## Rerun on 56df31f

The units were run again with `make ooc` on the RTL of commit 56df31f,
whose synthesis marks the kept registers and maps with `-nowidelut` as the
full-size flow does. The lookup is timed in its harness instead
(run record *Lookup Alone, in a Harness*). Figures are routed Fmax in MHz.

| Unit | Logic cells | FF | EBR | Fmax MHz | Target | Worst path |
|---|---|---|---|---|---|---|
| rgmii_port | 1,001 | 902 | 2 | rx 183.9, tx 163.6, core 161.5 | 166 | |
| decap_parser | 2,689 | 1,165 | 0 | 130.5 | 133 | replay index to the pushed-byte count (7.66 ns) |
| host_queues (four) | 6,350 | 3,464 | 24 | 106.0 | 133 | a writer's row request through a queue's round-robin grant back into another writer's request (9.44 ns, 6.75 ns routing) |
| return_path | 236 | 107 | 2 | 135.6 | 133 | fill count to the held count (7.38 ns) |
| stats | 2,278 | 1,545 | 16 | 141.2 | 133 | |
| registers | 848 | 606 | 0 | 184.6 | 133 | |
| qspi_slave | 148 | 172 | 0 | core 434.4, sck 157.6 | 133 | |

The host queues lost 12.7 MHz against ecd83e9: the row handshake between
the four writers and the four queues is a combinational round trip in one
cycle, and is now their worst path. The port misses 166 MHz by 1.5% on its
transmit and core sides, which still leaves 31% above 125 and 100 MHz.

## Port rerun on d4bd4cb

The port was run alone with `OOC_ONLY="rgmii_port" make ooc` on commit
c88f7b3 and on the RTL of commit d4bd4cb, and each netlist was placed and
routed again with `--seed 2` and `--seed 3` (same nextpnr command as
`flow/ooc.sh`). All three port clocks are timed at 166 MHz.

On c88f7b3 both FIFO read paths begin at the EBR array output (5.05 ns
clock-to-output, 6.11 ns in all on tx_clk), because the RAM was inferred
without its output register. The change puts both FIFOs on `ebr_ram`
with the output register on, reads the RAM from registered state into a
three-word queue, gives the transmit MAC a registered ready, a registered
serial byte in front of its CRC and a shifted word register, copies each
synchronized pointer once before decoding it, and counts port events in
their own domain. The worst paths are now a fan-out from the MAC's
registered ready into the transmit FIFO's queue enables on tx_clk, and
receive MAC logic that the change did not touch on rxc.

    c88f7b3   clk-to-q  5.05  5.05 Source u_tx_fifo.memory.0.0.DOB17
              routing   1.07  6.11 Net u_tx_fifo.ram_data[35]
    d4bd4cb   clk-to-q  0.46  0.46 Source u_tx_mac.head_ready_TRELLIS_FF_Q.Q
              1.29 ns logic, 3.72 ns routing

The routed Fmax in MHz and the cell counts after synthesis are given in
the following table.

| Run | rxc | tx_clk | core_clk | LUT4 | CCU2C | Logic cells | FF | EBR |
|---|---|---|---|---|---|---|---|---|
| c88f7b3, default seed | 183.9 | 163.6 | 161.5 | 689 | 111 | 1,001 | 902 | 2 |
| c88f7b3, seed 2 | 194.3 | 163.7 | 161.6 | | | | | |
| c88f7b3, seed 3 | 179.9 | 158.5 | 167.0 | | | | | |
| d4bd4cb, default seed | 191.5 | 199.7 | 197.5 | 1,022 | 169 | 1,522 | 1,461 | 4 |
| d4bd4cb, seed 2 | 193.1 | 190.8 | 205.9 | | | | | |
| d4bd4cb, seed 3 | 189.4 | 203.3 | 204.5 | | | | | |

The port grows by 521 logic cells and 559 FF. Most of it is the read
queues of both FIFOs (216 FF) and the eight event counts with their
synchronizers (36 FF each, against 5 for a toggle). Each FIFO takes two
EBR, because the output register of a two-clock EBR needs the 18-bit
shape.

Not checked: the full device was not placed and routed with this change alone,
so the routing between a port's FIFO EBR and its MAC that missed tx_clk in
the run record *Full-Size Attempts 6 and 7: Parser Boundaries Registered* is not yet measured, and no routed crossing delays
were reported.

## Reruns during timing closure

Each unit below was reworked on its own on top of commit c88f7b3 and run
alone with `OOC_ONLY="<unit>" make ooc` before and after (the lookup in its
harness, `tests/unit/lookup/pnr.sh`). The figures are routed Fmax in MHz on
the flow's default seed unless seeds are listed, and the commit is the one
that brought the change to the main line.

| Unit | Before, c88f7b3 | After | Target | Commit | Worst path after |
|---|---|---|---|---|---|
| rgmii_port, rx / tx / core | 183.9 / 163.6 / 161.5 | 191.5 / 199.7 / 197.5 | 166 | d4bd4cb | transmit MAC's ready into the FIFO queue enables |
| rgmii_port, rx / tx / core | 200.3 / 208.3 / 192.1 | 226.2 / 210.7 / 184.6 | 166 | 506266a | receive byte count into its limit flags (4 LUTs) |
| decap_parser | 130.5 | 152.7 | 133 | 92535a8 | `base` into a capture select (6.55 ns) |
| decap_parser | 152.7 | 159.2 | 133 | 6b316a1 | `base_prev` carry compare into a capture select (6.28 ns) |
| host_queues (four) | 106.0 | 146.1; 131.2 and 141.2 on seeds 2 and 3 | 133 | 4ab0062 | admission grant into the free-row adder (6.84 ns); seed 2 inside a writer's spare row (7.62 ns) |
| stats | 141.2 | 155.7 | 133 | 34b0bf7 | report kind into the tenant sum adder (6.42 ns) |
| return_path | 135.6 | 153.3 | 133 | 34b0bf7 | a count flag through admission into the fill-count adder (6.52 ns) |
| lookup_top in its harness, seeds 1 / 2 / 3 | 106.7 / 108.6 / - | 116.1 / 125.3 / 116.6 | 133 | a47ebd2 | engine state through six LUTs into the clean mask or job request |

The second port row starts from the port of 760a7a8, whose own run gave
the before figures. The lookup and, on one of three seeds, the host queues
stay below their targets (README, known issue 4). The register bus and the
QSPI slave were not rerun; their last figures are those of 56df31f above.

## Release 1.6 candidate on 42385df and 50f09d1

`OOC_SEEDS="1 2 3" make ooc` ran every unit on a fresh clone of 42385df,
which maps adders of up to ten bits outside the lookup to LUT4s. Commit
50f09d1 keeps the port FIFOs' carry chains above six bits, which changes
only the port unit, and `OOC_ONLY=rgmii_port OOC_SEEDS="1 2 3" make ooc`
ran it again. The figures are routed Fmax in MHz on seeds 1, 2 and 3, with
release 1.5 (caa5991) beside them.

| Unit | 1.5, caa5991 | 42385df | 50f09d1 | Target |
|---|---|---|---|---|
| decap_parser | 146.76, 143.84, 148.48 | 152.51, 145.82, 145.82 | same netlist | 133 |
| lookup_top | 149.68, 145.54, 145.60 | 146.93, 136.41, 144.57 | same netlist | 133 |
| host_queues (four) | 138.43, 138.95, 142.90 | 134.48, 143.43, 137.36 | same netlist | 133 |
| return_path | 229.41, 245.46, 191.94 | 206.74, 232.83, 224.97 | same netlist | 133 |
| stats | 145.92, 156.35, 154.20 | 158.65, 162.23, 162.10 | same netlist | 133 |
| registers | 177.75, 174.25, 172.59 | 177.75, 174.25, 172.59 | same netlist | 133 |
| qspi_slave, sck | 126.55, 126.10, 123.27 | 126.55, 126.10, 123.27 | same netlist | 66.7 |
| rgmii_port, core_clk | 185.25 or more | 176.49, 176.68, 166.94 | 198.89, 212.40, 201.33 | 166 |
| rgmii_port, tx_clk | 185.25 or more | 169.78, 174.70, 178.19 | 191.39, 202.72, 194.33 | 166 |
| rgmii_port, rxc | 185.25 or more | 184.71, 187.41, 171.67 | 238.44, 225.84, 247.59 | 166 |

On 42385df the port's worst paths were its transmit FIFO's 10-bit used and
count subtracters as LUT4s, nine and eight cells deep (5.99 ns on core_clk
of seed 3, 5.89 ns on tx_clk of seed 1). The lookup's worst path on seed 3
is the new tenant term, from the endpoint payload through the tenant select
and four LUTs into the binding row (6.92 ns); on seed 2 it is the endpoint
hash from the engine's job register, with routes of 1.9 ns. The host queues
end on the take logic into `half_data`'s reset on seed 1 (10 cells, 7.44 ns),
as in release 1.5 (README, known issue 2).

## Receive port mend on 552c212

Commit 72c6f24 holds each DATA word at the port's receive reader until a
word lies behind it, and dd82095 takes the reset nets off two transmit word
registers. Both change the port unit alone, and the parser's source changed
only in a comment. `OOC_ONLY="rgmii_port decap_parser" OOC_SEEDS="1 2 3"
make ooc` ran both units on the working tree of 552c212 before it was
committed, with the same RTL. The figures are routed Fmax in MHz on seeds
1, 2 and 3.

| Unit | 42385df and 50f09d1 | 552c212 | Target |
|---|---|---|---|
| decap_parser | 152.51, 145.82, 145.82 | 150.47, 139.96, 146.86 | 133 |
| rgmii_port, core_clk | 198.89, 212.40, 201.33 | 184.77, 173.10, 171.91 | 166 |
| rgmii_port, tx_clk | 191.39, 202.72, 194.33 | 201.13, 198.45, 212.90 | 166 |
| rgmii_port, rxc | 238.44, 225.84, 247.59 | 236.74, 193.87, 238.55 | 166 |

The port's worst core_clk path on seed 3 is new: the kind bits of the
receive FIFO's output word, through the look-behind flag and the DATA to
LAST select of the offered word, into the carry chain of the delivered
byte count (5.82 ns). The parser's netlist differs from that of 42385df
only by its source line attributes, and its seed 2 ends on the state
register into the admission logic (7.15 ns, 5.44 ns of it routing). The
port has 1,268 LUT4 and 1,566 FF alone.

## Transmit head stage on a757fad and e1ea64a

Commit a757fad puts a skid slice between each port's transmit FIFO and its
MAC, and e1ea64a replaces it with a one-word stage at half rate. Both change
the port unit alone among the units timed here; the host output stages lie
in `vtep_core`, which is not timed alone. `OOC_ONLY=rgmii_port
OOC_SEEDS="1 2 3" make ooc` ran on a clone of each commit. The figures are
routed Fmax in MHz on seeds 1, 2 and 3.

| Clock | 552c212 | a757fad | e1ea64a | Target |
|---|---|---|---|---|
| core_clk | 184.77, 173.10, 171.91 | 183.96, 179.47, 168.61 | 175.35, 175.07, **164.53** | 166 |
| tx_clk | 201.13, 198.45, 212.90 | 197.67, 191.06, 191.02 | 202.84, 195.39, 199.08 | 166 |
| rxc | 236.74, 193.87, 238.55 | 214.92, 216.17, 218.67 | 249.13, 241.20, 221.73 | 166 |

Seed 3 of e1ea64a misses the unit's target on core_clk by 1%, on the
receive path that the record of 552c212 names: the kind bits of the
receive FIFO's output word through the look-behind flag, the pass and
valid logic into the enable of `frame_open`, five LUTs and 4.58 ns of
routing in 6.08 ns. The transmit side, which these commits change, does
not end a worst path on any seed. A working tree between the two commits,
whose start flag had one more term, gave 156.01 MHz on core_clk of seed 1
on the same receive path. Against core_clk's own period the path has 39%
to spare, and it did not end a worst path in run 1.6-E. The port has
1,273 LUT4 and 1,606 FF alone on e1ea64a (1,320 and 1,649 on a757fad).

## Bypass limit on 5601d18

Commit 5601d18 lets the parser take one more word before it ends a
bypassed frame's output in a DATA word. It adds a defer bit to the output
flag table, one flip-flop and one term of the take's stage control, and
changes the parser alone. `OOC_ONLY=decap_parser OOC_SEEDS="1 2 3" make ooc`
ran on the working tree of 5601d18 before it was committed, with the same
RTL. The figures are routed Fmax in MHz on seeds 1, 2 and 3.

| Unit | 552c212 | 5601d18 | Target |
|---|---|---|---|
| decap_parser | 150.47, 139.96, 146.86 | 157.48, 148.72, 149.21 | 133 |

Seed 1 ends on the replay's last-word flag (6.35 ns), seed 2 on the
output stage's slot enables (6.72 ns) and seed 3 on the byte count table
(6.70 ns), each with 4.04 to 4.81 ns of routing. No worst path runs
through the deferred flush. The parser has 3,471 LUT4 and 2,292 FF alone.

## Control-set step on f88aad0

Commit f88aad0 gives `flow/ooc.sh` the step of `flow/synth.sh` that turns
each synchronous reset of fewer than eight flip-flops into logic (run
record *Control Sets of the Release 1.6 Netlist*). `OOC_SEEDS="1 2 3" make
ooc` ran every unit on the working tree of f88aad0 before it was committed,
in four groups (`OOC_ONLY`). The figures are routed Fmax in MHz on seeds 1,
2 and 3, against the last figures of each unit without the step.

| Unit | Without the step | f88aad0 | Target |
|---|---|---|---|
| rgmii_port, core_clk | 175.35, 175.07, 164.53 (e1ea64a) | **163.19**, 178.73, **160.62** | 166 |
| rgmii_port, tx_clk | 202.84, 195.39, 199.08 (e1ea64a) | 201.94, 209.38, 187.09 | 166 |
| rgmii_port, rxc | 249.13, 241.20, 221.73 (e1ea64a) | 233.92, 226.55, 210.26 | 166 |
| decap_parser | 157.48, 148.72, 149.21 (5601d18) | 149.48, 150.44, 147.69 | 133 |
| lookup_top | 146.93, 136.41, 144.57 (42385df) | 146.33, 147.99, 135.57 | 133 |
| host_queues | 134.48, 143.43, 137.36 (42385df) | 148.30, 153.00, 149.28 | 133 |
| return_path | 206.74, 232.83, 224.97 (42385df) | 220.85, 202.72, 222.77 | 133 |
| stats | 158.65, 162.23, 162.10 (42385df) | 156.30, 156.08, 160.23 | 133 |
| registers | 177.75, 174.25, 172.59 (42385df) | 158.83, 157.41, 165.84 | 133 |
| qspi_slave, sck | 126.55, 126.10, 123.27 (42385df) | 128.17, 128.30, 130.28 | 66.7 |

The port misses its core_clk target on seeds 1 and 3. Seed 3 ends on the
path that the record of 552c212 names, from the receive FIFO's queue count
through the offered word's kind into the carry chain of the delivered byte
count, 6.23 ns with 4.01 ns of routing. The step leaves that path as it
was: `delivered` keeps its reset on LSR, and the clear at a STATUS word was
logic before it. The port has 1,293 LUT4 and 1,606 FF alone (1,273 and
1,606 on e1ea64a). Against the 100 MHz of core_clk the path has 37% to
spare.
