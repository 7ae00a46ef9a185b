# Control Sets of the Release 1.6 Netlist

## 1 Cause

nextpnr-ecp5 accepts a logic tile only when all eight of its flip-flops
share one clock net and one LSR net, with the same inversion and mode, and
the two flip-flops of a slice share one clock enable. This is the legality
check that its placers and its strict legalisation apply. A clock and LSR
pair therefore takes whole tiles, and a pair of three flip-flops leaves the
other five sites of its tile unusable for any other pair.

In the netlist of 5601d18 (run 1.6-G, netlist MD5 e4cb440e), each port's
flip-flops form 45 to 48 clock and LSR pairs. Most of the small pairs are
synchronous resets that synthesis took from a condition on a few
flip-flops, such as the flags of the receive MAC (`runt_seen`,
`overflow_seen`, one flip-flop each), the transmit MAC's `gap_count` and
`words_done`, and the port monitor's `link_down` and `clock_good`. Port 0
had 23 pairs with fewer than eight of its flip-flops, and 20 of them have
fewer than eight in the whole design.

## 2 Trials

Each trial placed one seed with the flow's options (`--placer static`, the
port FIFO EBR hook, router1 settings) and `--no-route`, on the netlist of
5601d18 and on the same RTL synthesized with `dfflegalize -minsrst 8` ahead
of `synth_ecp5`'s own flip-flop mapping. That step turns every synchronous
reset of fewer than eight flip-flops into logic in front of the D input.
The stray counts come from `scripts/control_sets.py` on the placed netlist.
A stray is a port flip-flop more than 40 tiles from the median of its
port's cells. The figures of seed 1 on 5601d18 are from the placement of
run 1.6-G, whose log gives the same figures a placement-only run prints.

| Figure | 5601d18, seed 3 | `-minsrst 8`, seed 3 | 5601d18, seed 1 | `-minsrst 8`, seed 1 |
|---|---|---|---|---|
| LUT4 | 48,908 | 49,226 | 48,908 | 49,226 |
| logic cells, placer's count | 69.61% | 69.97% | 69.61% | 69.97% |
| clock and LSR pairs a port | 45 to 48 | 30 to 32 | 45 to 48 | 30 to 32 |
| wire growth in strict legalisation | 181,643 | 125,529 | | 160,829 |
| wirelength after placement | 624,764 | 563,585 | 631,474 | 599,502 |
| stray port flip-flops | 581 | 330 | not counted | 462 |
| placer estimate, core_clk MHz (100) | 74.73 | 81.67 | 74.47 | 79.83 |
| placer estimate, tx_clk MHz (125) | 100.41 | 117.87 | 72.50 | 104.18 |
| receive clocks under 125 MHz | host_rxc[0] 122.34, net_rxc[0] 111.48 | none | net_rxc[2] 74.84, net_rxc[0] 96.25 | none |

The static placer's log shows the same global placement in both netlists
(69.61% and 69.97% of the logic sites against its 70% aim, 10.0% and 9.9%
of the logic cells overlapping when the global placement stops) and a
smaller growth of the wire in the strict legalisation that follows:

    Info: Strict legalising 74223 cells...
    Info: HPWL after legalise: 729283.000000 (delta: 181642.937500)
    Info: Strict legalising 74295 cells...
    Info: HPWL after legalise: 662305.000000 (delta: 125529.250000)

The HeAP placer, tried on the netlist of 5601d18 with seed 3, stopped in
its legalisation:

    ERROR: Unable to find legal placement for cell
    'u_core.g_parser[3].u_parser.copy_address[3]_TRELLIS_FF_Q_2' of type
    'TRELLIS_FF' after 10001 attempts

## 3 Result

The step became part of `flow/synth.sh` on 4560178 and of `flow/ooc.sh`
on f88aad0. The placer's estimates are not routed figures. Run 1.6-H
placed seeds 3 and 1 exactly as these trials did, and routed them at
110.46 and 111.66 MHz core_clk and 147.69 and 138.97 MHz tx_clk (record
*Full-Size Run 1.6-H on 4560178*). Not every stray is wrong: some port
flip-flops, such as the counter event registers, feed the counter block
and are drawn towards it. The trials placed two seeds only, and no path
was read to find what the logic in front of the D inputs costs.
