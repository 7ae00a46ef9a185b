# Full-Size Attempt 3: First Routes

Attempt 2 had placed on four seeds but router2 stalled, so no path had been
timed after routing. This attempt routed the attempt-2 placement with
router1, read the first routed paths and a router2 congestion heatmap, and
then rerouted the design after each group of fixes, one or two seeds at a
time. Tools: yosys 0.69 (`read_slang`, `synth_ecp5`, flattened),
nextpnr-ecp5 0.11.1 with `--placer static`. The decisive run of the fixed
design, four seeds from a clean checkout with `make full`, is the next
record.

## Routed runs

| Run | Netlist | Seed, router | Route s | core_clk | tx_clk | Receive clocks | qspi_sck |
|---|---|---|---|---|---|---|---|
| r1 | f43573a, attempt-2 placement | 4, router1 | 2,763 | 65.1 | 89.5 | 127.6 to 158.4 | 142.8 |
| a-nwl | 188ebc9, `-nowidelut` | 1, router1 | 1,885 | 67.0 | 87.8 | 116.3 to 136.4 | 131.1 |
| k | 82057b9 | 1, router1 | 1,523 | 74.9 | 131.5 | 109.9 to 143.5 | 122.4 |
| j | f3acae9 | 1, router1 | 2,155 | 80.6 | 124.2 | 110.2 to 135.7 | 136.2 |

Figures are routed Fmax in MHz from nextpnr's report of each run. In r1
the clock constraints did not attach to the promoted global nets of the
loaded placement (the report shows a 12 MHz target for every clock), so
that route was not driven by the real targets; its delays are still routed
delays. Router2 stalled on both netlists it was run on: at about 11,100
overused wires after 12 iterations (188ebc9, seed 2) and 14 iterations
(82057b9, seed 2). Those runs were stopped.

## Congestion

Router2 with `--router2-heatmap` on the attempt-2 placement put the
congestion of its fifth iteration (37,560 in all) on these net groups:
binding table IPv4 internals 8,269, parsers 5,427, frame reports to the
counter block 2,829 (plus about 1,400 in the log's word selection), IPv6
binding table 2,823, endpoint table 2,698, ports 1,775, engine 1,410 and
lookup requests 1,282. The frame reports (4 x 712 bits) and the lookup
requests (4 x 330 bits) were narrowed to 4 x 128 and 4 x 176 bits (commits
653bb6c and 188ebc9). The next route, a-nwl, which was also mapped with
`-nowidelut`, took router1 1,885 s against 2,763 s for r1; both changes
entered it together, so their shares are not separated.

## Worst paths and what each changed

- r1, core_clk, 15.4 ns (12.9 ns routing): the counter block's registered
  reset, which yosys's `opt_merge` had folded together with every other
  unit's reset copy of the same input, drove a host port's receive-FIFO
  ready; from there through the return path's write enable 70 columns away
  and back into its fill counter. Fixed by keeping reset copies and
  synchronizer stages apart (82057b9) and by registered stream stages on
  both sides of each return path and between parsers and host queues
  (6c55f31).
- r1 and a-nwl, tx_clk, 11.2 to 11.4 ns: one port's transmit-FIFO
  synchronizer, merged with the other ports' by `opt_merge`, drove another
  port's read logic 90 columns away. Fixed by 82057b9; run k reached
  131.5 MHz. The placement of attempt 2 had also put network-port transmit
  MACs 40 to 50 columns from their pins, which three registers between each
  port's DDR cells and its MACs now span (c963cc6).
- a-nwl, core_clk, 14.9 ns: a parser's request valid through the
  combinational round-robin grant into the engine's state. Fixed by a
  registered grant (e0eec54).
- a-nwl and k, receive clocks, 7.0 to 9.1 ns: the receive MAC's byte counter
  through a zero test, the frame end, the write strobe and a shared
  synchronous reset into the status events, nine LUTs deep. Shortened in
  bd6a276.
- j, core_clk, 12.4 ns: the tables' ready flag through the combinational
  grant into a parser's state, the path that the registered grant
  (e0eec54) removes.
- k, core_clk, 13.4 ns (11.2 ns routing): the engine's job table register
  through the multiplexer of the tables' stash occupancy and back into the
  engine's next job fields. Fixed by registering each table's occupancy
  (56df31f).

## Units alone

The lookup, in its harness (`tests/unit/lookup/pnr.sh`, router1, 133 MHz
target), routed at 89.4 MHz on f3acae9 and 100.4 MHz on bd6a276, against
68.9 MHz on f43573a. On bd6a276 its worst path lies inside the engine's
state machine: from a registered free-slot pick through eight LUTs, with
0.5 to 1.6 ns of routing between each, to the enable of the 224-bit result
entry.

## Not checked

One seed per netlist was routed here, so seed spread is not known for these
netlists. No hold figure, crossing delay or bitstream comes from these runs.
