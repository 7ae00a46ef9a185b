# Full-Size Attempts 8 to 10: Output Registers, Unit Rework and Registered Core Reset

Three `make full` runs from clean clones, each on four seeds side by side
with an empty build folder, tools as in attempt 4 (yosys 0.69,
`synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1, `--placer static --router
router1`). They overlapped each other and other runs on one machine, so
their run times are longer than those of earlier attempts.

- Attempt 8, commit 0976528: EBR output registers in the port FIFOs,
  counters, drop log and return buffers (`ebr_ram`); port events counted
  in their own clock; the parser's captures and counts decided a cycle
  ahead; the SDF of each seed written for the crossing report and hold
  check.
- Attempt 9, commit a47ebd2: attempt 8 with the host queues' registered row
  grant and banked buffers, and the update engine choosing its wide
  sources a cycle before it loads them.
- Attempt 10, commit 760a7a8: attempt 9 with the combined core reset made a
  flip-flop, the register block's copy of it registered, and Gray values
  decoded as shallow XOR trees.

nextpnr exits 1 on every seed because timing is missed, so no bitstream was
packed. Seed 2 of attempt 9 was still routing when this record was written.

![placement by unit](full-size-07-placement.png)

The picture shows seed 1 of attempt 10, coloured as in attempt 4.

## Figures

Synthesis gave 48,608 LUT (LUT4 and two per CCU2C), 39,861 FF and 186 of
208 EBR on 0976528, and 49,003 LUT, 39,793 FF and 186 EBR on a47ebd2. The
routed Fmax of each seed, in MHz, is given in the following table.

| Clock | Target | 8: seed 1 | 8: seed 2 | 8: seed 3 | 8: seed 4 | 9: seed 1 | 9: seed 2 | 9: seed 3 | 9: seed 4 | 10: seed 1 | 10: seed 2 | 10: seed 3 | 10: seed 4 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| core_clk | 100 | 88.49 | 76.97 | 70.80 | 64.97 | 91.17 | not done | 85.54 | 96.25 | 94.63 | 97.84 | 90.46 | 97.19 |
| tx_clk | 125 | 122.44 | 140.23 | 124.73 | 138.52 | 151.95 | not done | 148.46 | 143.16 | 138.24 | 139.02 | 144.84 | 136.59 |
| net_rxc[0] | 125 | 162.36 | 131.93 | 158.83 | 164.07 | 151.26 | not done | 156.86 | 175.35 | 158.88 | 148.28 | 174.31 | 170.59 |
| net_rxc[1] | 125 | 171.38 | 161.08 | 168.89 | 160.69 | 151.17 | not done | 146.13 | 124.67 | 183.82 | 154.42 | 158.35 | 161.76 |
| net_rxc[2] | 125 | 175.10 | 153.26 | 150.38 | 168.80 | 166.86 | not done | 176.55 | 170.30 | 173.34 | 174.76 | 152.53 | 159.92 |
| net_rxc[3] | 125 | 169.46 | 154.61 | 120.86 | 108.92 | 130.87 | not done | 144.18 | 156.47 | 135.19 | 157.04 | 142.01 | 163.99 |
| host_rxc[0] | 125 | 131.20 | 161.24 | 151.42 | 147.45 | 120.25 | not done | 169.49 | 171.79 | 142.01 | 165.84 | 159.29 | 161.29 |
| host_rxc[1] | 125 | 149.43 | 164.42 | 148.57 | 142.17 | 134.08 | not done | 155.64 | 170.44 | 150.74 | 166.03 | 160.59 | 168.83 |
| host_rxc[2] | 125 | 163.40 | 124.64 | 154.23 | 153.66 | 168.98 | not done | 144.01 | 148.88 | 139.31 | 151.56 | 137.78 | 141.40 |
| host_rxc[3] | 125 | 161.94 | 154.11 | 159.34 | 156.40 | 153.21 | not done | 166.72 | 165.26 | 175.59 | 153.85 | 177.94 | 168.75 |
| qspi_sck | 50 | 100.02 | 103.43 | 107.46 | 103.86 | 104.34 | not done | 104.08 | 118.09 | 129.74 | 108.13 | 106.54 | 104.71 |
| run s | | 5163 | 3235 | 2423 | 3692 | 4722 | - | 4695 | 7508 | 3879 | 6617 | 3218 | 6688 |

Every seed of attempt 10 meets every port clock and qspi_sck, so the seed
spread of the port clocks is gone. core_clk reaches 94.6, 97.8, 90.5 and
97.2 MHz on seeds 1 to 4, the committed seed 1 the best committed figure so
far (85.0 MHz on 912be53) and seed 2 the best of any run. No seed meets
core_clk.

## Worst paths

- Attempt 8, seeds 3 and 4, core_clk, 14.1 and 15.4 ns (12.0 and 12.9 ns
  routing): the global reset register through the OR gate that formed the
  core reset, which the placer put in a port, into the register block's
  write enables. Attempt 10 makes the core reset a flip-flop and registers
  the register block's copy.

      clk-to-q  0.46  0.46 Source core_rst_global_TRELLIS_FF_Q.Q
       routing  3.95  4.41 Net core_rst_global (76,7) -> (76,80)
         logic  0.21  4.61 Source g_port[0].u_port.tx_source_rst_LUT4_Z.F
       routing  3.63  8.24 Net core_rst (76,80) -> (77,14)

- Attempt 8, seed 3, tx_clk, 8.02 ns: a transmit FIFO's Gray-to-binary
  decode, a chain of nine LUTs; attempt 10 decodes each bit as its own
  reduction.
- Attempt 8, seed 2, core_clk, 12.99 ns: a parser's word take through eight
  LUT levels into its realigner count (answered after attempt 10, in
  6b316a1).
- Attempt 8, seeds 3 and 4, and attempt 9, seed 1, receive clocks, 8.3 to
  9.2 ns: a receive MAC split between its pins and the core, with logic on
  both sides of a 4 ns wire (answered after attempt 10, in 506266a).
- Attempts 9 and 10, core_clk, 10.2 to 11.7 ns: the update engine's state,
  bank or job-row registers through six to eight LUTs into its clean-mask
  and job-slot enables (7.5 to 9.8 ns of routing; attempt 9 seeds 1 and 3,
  attempt 10 seeds 2 and 3); on seed 1 of attempt 10 the counter block's
  spare report into its pending rows (10.57 ns, 9.13 ns routing across the
  device); on seed 4 of attempt 10 a parser's receive stage into its
  realigner count (10.29 ns, 8.58 ns routing); on seed 4 of attempt 9 a
  register address into a tenant counter EBR's read enable (10.39 ns).
- Attempt 10, seed 1, tx_clk, 7.23 ns: the ports' shared local tx_clk
  reset, 6.42 ns of routing from port 0 to port 6. Synthesis still merges
  the eight ports' local reset synchronizers into one, which
  `scripts/check_kept.py` now reports.

## Checks on seed 1

The crossing report and the hold check ran on seed 1 of attempt 8: 1,551
crossing paths, every one within its bound (worst 7.52 of 10 ns, register
write/read), Gray skew 0.76 ns, and a worst hold slack of 161 ps with the
stated derate and skew. On seed 1 of attempt 10 both pass again: 1,551
crossing paths within their bounds and a worst hold slack of 161 ps on
every clock, which tolerates 261 ps of skew.

## Not checked

Seed 2 of attempt 9 had not finished routing. The changes
after attempt 10 (the receive MAC's registered inputs, the parser's take,
the keep marking) were placed and routed only in the release run.
