# Lookup Alone, in a Harness

The lookup did not route out of context, where nextpnr routes the clock on
general fabric. To decide whether the congestion was real, `lookup_top` was
placed and routed in context inside a small harness
(`tests/unit/lookup/lookup_harness.sv`, run by `tests/unit/lookup/pnr.sh`):
its wide inputs come from shift registers fed by a few pins and its outputs
are XOR-reduced, so nothing is optimized away. The clock is constrained to
133 MHz and the few pins are left unplaced (`--lpf-allow-unconstrained`, for
this unit experiment only). nextpnr-ecp5 0.11.1 ran with `--placer static
--router router2`, seed 1 unless stated.

## Cause

The stall was real. Router2 went from 39,808 overused wires in its first
iteration to 21,151 in its ninth and stopped improving. Its congestion
heatmap put the overuse in a band along the EBR rows, on the nets given in
the following table (congestion summed over the first iteration, 176,518 in
all).

| Nets | Congestion |
|---|---|
| IPv4 binding RAM outputs | 31,091 |
| IPv4 binding compare intermediates | 22,289 |
| IPv6 binding RAM outputs | 15,014 |
| IPv4 binding write data | 7,237 |

All 106 EBR ran as 512 by 36 with 36 outputs and 36 write-data inputs each,
and every output fed three consumers: the compare, the parity check and the
engine's extraction multiplexer.

## Changes and results

The steps are given in the following table. Harness LUT4 and FF include the
harness's own registers.

| Step | Change | LUT4 / FF | Placed estimate | Router2 |
|---|---|---|---|---|
| base | as committed in cdcfb8f | 18,390 / 16,265 | 75.8 MHz | 21,151 overused at iteration 9, stalled |
| 1 | EBR output register | 18,512 / 15,552 | 68.0 MHz | 11,074 at iteration 10, falling slowly |
| 2 | 18-bit read halves over two cycles | 15,757 / 14,799 | 67.6 MHz | 4,757 at iteration 20, stalled |
| 3 | verdict stage, registered table shape | 15,791 / 14,878 | 79.5 MHz | 4,694 at iteration 13, stalled |
| 4 | 18-bit write halves through port A | 15,961 / 14,960 | 70.3 MHz | routed at iteration 114, 58.3 MHz (seed 2: 59.1 MHz) |
| 5 | per-slot address copies kept | 16,051 / 15,488 | 73.2 MHz | stalled at about 4,600 |
| 6 | step 5 and a registered slot select | 16,059 / 15,516 | | stalled at about 7,300 |
| 7 | step 6 without the kept copies | 16,059 / 14,980 | 75.6 MHz | routed at iteration 90, 68.9 MHz |

Only halving both the read and the write width made the unit route. Step 7
is the committed design (f43573a): 15,944 LUT4, 13,386 FF, 106 EBR and 66
distributed-RAM cells alone.

## What limits it now

The routed critical path of step 7 runs from an engine job field
(`job_slot`) to the stash select in the IPv4 binding table: 0.88 ns of logic
and 13.64 ns of routing. The remaining long paths are static engine fields
fanning out to all tables, engine clock-enable nets with about 200 loads and
the stash write decode, also about 200 loads. The next changes are a
registered copy of each job field per table and duplicated or pipelined
clock enables.

## Not checked

One or two seeds were run per step, and convergence varied a lot between
seeds. The harness times no path into or out of the lookup.

## Later steps

The harness's synthesis was brought in line with the full-size flow (kept
registers marked, `-nowidelut`) and it now routes with router1, in about
five minutes. Its routed Fmax at 133 MHz target, seed 1, is given in the
following table.

| Commit | Change | LUT4 / FF | Routed |
|---|---|---|---|
| f3acae9 | request halves, registered table copies of the engine's job | 16,450 / 16,265 | 89.4 MHz |
| bd6a276 | registered grant | 16,567 / 16,269 | 100.4 MHz |
| 56df31f | registered stash occupancy | 16,615 / 16,269 | 97.1 MHz |
| 3566446 | arbiter's own grant flag, engine reads stash and probe results from its own registers | 16,553 / 16,578 | 106.7 MHz |

On bd6a276 the worst path lay inside the engine's state machine, from a
registered free-slot pick through eight LUTs to the enable of the 224-bit
result entry; on 56df31f it ran from the registered grant, which also
steers the request multiplexers, back into the arbiter (10.3 ns, 1.92 ns
logic), which aac724d separates. On 3566446 the worst path (9.37 ns, 1.92 ns
logic) runs inside the engine from its clean mask through eight LUTs of
next-state logic to the 224-bit job entry: the engine's state is six
binary-coded bits that yosys does not recode, because the state is loaded
from the register of the state to return to, and many of its 42 states
assign the wide registers under their own conditions. Deciding in one
cycle and loading the wide registers in the next is the change this
calls for, and it is not made.

## Engine decisions registered

On c88f7b3, the starting point of commit a47ebd2, the harness gave 106.7 MHz at
seed 1, as on 3566446, and 108.6 MHz at seed 2. Both worst paths ended at
the enable of the 224-bit job entry, from the clean mask through eight LUTs
(seed 1, 9.37 ns) and from the state through seven (seed 2, 9.21 ns). Every
state that set the entry did so under its own conditions, so the enable
carried the whole next-state decision to 224 loads.

The sequencer now decides in one cycle and loads its wide registers in the
next. A state registers a one-hot choice of source for the job entry, the
result entry or the entry being moved, and the register is loaded from it in
the following cycle, which for the job entry is the first cycle of the
request, before the earliest grant. The clean loop takes its lowest flagged
slot from a register, which is filled from the probe parity in the capture
cycle. The start of a command is decided on registered command and result
occupancy, and the lowest-bit encoder is built from two five-bit halves. The
steps are given in the following table, with LUT4 and FF of the whole
harness.

| Step | Change | LUT4 / FF | Routed | Worst path |
|---|---|---|---|---|
| base | c88f7b3 | 16,553 / 16,578 | 106.7 MHz | clean mask to job entry enable, 8 LUTs |
| 1 | wide loads from registered selects, registered clean pick behind an extra state | 16,235 / 16,626 | 121.6 MHz | IPv4 binding EBR output to its parity term, 5.0 ns of routing |
| 2 | step 1, registered start flags and probe parity flags | 16,262 / 16,628 | 113.1 MHz | state through six LUTs to the job row |
| 3 | step 2, clean pick from the probe parity in the capture cycle, extra state kept for one-bank captures | 16,245 / 16,631 | 116.1 MHz | state through seven LUTs to the arbiter's round-robin mask |

Step 1 entered the clean loop through the extra state after every capture,
which raised the worst insert of the lookup smoke test from 6,584 to 8,176
cycles because the engine missed its turn in the arbiter. Step 3 removes it
from the common case and gives 6,584 cycles again.

Step 3 is the RTL of commit a47ebd2. Its three seeds, run side by side, are
given in the following table.

| Seed | Routed | Worst path | Logic / routing |
|---|---|---|---|
| 1 | 116.05 MHz | engine state, job request, arbiter choice, `after_last` enable | 1.92 / 6.70 ns |
| 2 | 125.27 MHz | search child count, carry chain, engine next state | 2.86 / 5.13 ns |
| 3 | 116.56 MHz | engine state through six LUTs to the clean mask enable | 1.71 / 6.87 ns |

The worst of the three, 116.05 MHz, is short of the 133 MHz target.

## Tried and not kept

Two further variants were routed and both lost ground, so neither is in the
design. A one-hot state register of 42 bits decoded through a unique case
routed at 112.5 MHz (seed 1), because yosys turned the many clears of each
state bit and of the job slot into synchronous resets, and the worst path
reached an LSR pin through eight LUTs. The second added a command check
registered a cycle ahead of decode, a registered job request and a
registered last-head flag, and it routed at 111.5 and 114.8 MHz (seeds 1 and
2), with the worst paths moved into the lookup's stage control and binding
row registers. The registered job request also failed the simulation check
that compares it with the issue state, and the cause was not found.

## What limits it now

The engine's sequencer is one case statement of 42 states. A count of LUT
levels on the synthesized netlist, by a script kept outside the repository,
still finds 87 engine flip-flops with an input six or seven levels from a
register, against 677 at six or more on c88f7b3, of which 64 lay eight or
more levels deep. Routing takes 5 to 7 ns of every worst path, and the state
register and the job fields are placed apart from the arbiter and from each
other. The job request is decoded from the binary state and drives the
arbiter's choice in the same cycle, which is the worst path at seed 1. A
registered request, a one-hot state built as a next-state function rather
than in the case body, and the job row and slot loaded from registered
selects like the job entry are the next changes.

## Not checked

Only the worst path of each run was read. The harness times no path into or
out of the lookup, the full-size design was not placed and routed, and the
command and result RAMs were left on `sdp_ram` because no worst path passed
through them.
