# Netlist Checks

## 1 Flow

Both checks simulate the whole design after synthesis, in Icarus Verilog 13.0. The netlist is written by yosys 0.69 with `read_slang -D SYNTHESIS`, `synth_ecp5 -top vtep_top` (flattened) and `write_verilog -noattr`, from the RTL in the compile order of the top-level Makefile. `PORT_UP_CYCLES` is set to 100 (1 µs of good clock and link instead of 1 ms), so that the ports come up within the smoke run. No other parameter differs from the production image. The checks run with

    make -C tests/netlist fourstate
    make -C tests/netlist smoke

and each ends with a line `N passed, N failed` and a non-zero exit on any failure. A build failure, a crash or a missing summary line counts as one failure. The netlist is synthesized again whenever an RTL file, the file list or the parameter changes.

The netlist contains the cells given in the following table, with the simulation model used for each.

| Cell | Count | Model |
|---|---|---|
| LUT4, PFUMX, L6MUX21, CCU2C, TRELLIS_DPR16X4 | 55,131 | installed `ecp5/cells_sim.v` |
| TRELLIS_FF | 27,746 | flat equivalent in `ecp5_models.v` |
| DP16KD | 170 | `ecp5_models.v` (151 as 512 × 36, 19 as 1,024 × 18) |
| EHXPLLL | 1 | `ecp5_models.v` |
| IDDRX1F, ODDRX1F, DELAYG | 40, 48, 40 | `ecp5_models.v` |
| `$_TBUF_` (qspi_io) | 4 | installed `simcells.v` |

The installed library declares DP16KD, EHXPLLL, IDDRX1F, ODDRX1F and DELAYG as black boxes without a body, so the models in `tests/netlist/ecp5_models.v` stand in for them. The PLL model derives CLKOP (125 MHz, tx_clk) and CLKOS (100 MHz, core_clk) from the measured osc_clk period and the dividers, runs them with `#` delays from the second reference edge and raises LOCK after 16 reference cycles. The DDR and delay models follow the behavioural models in the RTL. EBR contents and outputs start unknown, and a non-zero INITVAL or an unmodelled EBR mode stops the run.

The installed TRELLIS_FF model was first used as it is. Icarus then took 21 min 26 s to compile the bench, because it elaborates a generate block of every instance against every scope that block has produced, which is quadratic in the 27,746 flip-flops. The model in `ecp5_models.v` has the same function written without generate blocks, and the bench now compiles in about 55 s. The build copies the installed library into the build folder without the empty black boxes and without TRELLIS_FF, and reads it from there.

## 2 Four-State Run

Every flip-flop starts unknown (`POWER_UP_X`), rather than at the set or reset value that the installed model and GSR load, so that only `reset_n` can define the outputs. The bench drives osc_clk at 25 MHz, the eight receive clocks at 125 MHz with unrelated phases and idle RGMII with in-band status (RXD = 1101, RX_CTL = 0), holds qspi_cs_n high and qspi_sck low, and holds reset_n low for 2 µs. The checks are given in the following table.

| Check | When | Passes if |
|---|---|---|
| phy_rst_n in reset | 1.9 µs, reset_n low | all eight low |
| phy_rst_n released | up to 2 µs after reset_n rises | all eight high |
| irq_n, every txc, tx_ctl and txd | every 1 ns for 5 µs after release | never X or Z |
| every phy_rst_n | the same | always 1 |
| qspi_io | the same | exactly `zzzz` |
| every txc toggles | the same | seen at 0 and at 1 |

The clean run (empty build folder and HOME) passed.

    INFO power-up at 10 ns: irq_n x, tx_ctl xxxxxxxx
    INFO reset released at 2032.0 ns, checking to 7032.0 ns
    44 passed, 0 failed

To show that the check fails, a copy of the RTL had the reset of `state` removed from `tx_mac.sv`. That copy failed on every port, and the target exited with status 2.

    FAIL host1_tx_ctl             4963 bad samples, first at 2061.0 ns
    FAIL host1_txd                5000 bad samples, first at 2032.0 ns
    28 passed, 16 failed

## 3 Smoke Test

The smoke bench uses the same netlist with every flip-flop at its reset value at time zero, as on the device, and EBR contents still unknown. The QSPI controller runs at 50 MHz and samples read data half a cycle late, as the interface timing budget requires at that rate. After reset it waits for `STATUS` ready, reads `ID`, writes and reads back `IRQ_ENABLE`, inserts one endpoint (::ffff:10.0.0.1, VNI 0x001234, tenant 5, endpoint 7, host port 1) and one IPv4 binding (02:00:00:00:00:05, 192.168.1.5), and waits for network port 0 and host port 1 to come up. It then sends one 114-byte VXLAN frame on network port 0 and checks the 60-byte inner frame and its new FCS at host port 1. The results of the clean run are given in the following table.

| Check | Result |
|---|---|
| STATUS ready | at 12.1 µs |
| ID | 0x56540001 |
| IRQ_ENABLE written and read back | 0x00000005 |
| irq_n high, then low after a command with bit 0 enabled | yes |
| endpoint INSERT, binding INSERT | status OK, result words as expected |
| ports up | at 22.2 µs |
| one frame at host port 1, 7 preamble bytes, 64 bytes, none wrong | yes |
| no transmit error and no X at host port 1 | yes |
| no frame at host ports 0, 2 and 3 | yes |
| tenant 5 passed frames | 1 |

The run ended with `13 passed, 0 failed` at 26.7 µs of simulated time. To show that the check fails, the same compiled bench was run with `+unbound_source` (passed by `PLUSARGS=`), which changes the inner source address so that the binding misses. The frame was dropped and the run failed.

    FAIL frame at host port 1             0 frames, ended 8000.0 ns after the first preamble byte
    FAIL tenant passed frames             read 00000000
    10 passed, 3 failed

## 4 Run Times

The run times on the build host (15 cores shared with other runs, load average 9 to 40) are given in the following table.

| Step | Time |
|---|---|
| Synthesis of the netlist | 7 min 10 s to 9 min 26 s |
| Bench compilation | 45 s to 55 s |
| Four-state simulation, 7 µs | 88 s to 133 s |
| Smoke simulation, 26.7 µs | 292 s to 296 s |
| `make fourstate`, empty build folder | 11 min 1 s |
| `make fourstate`, netlist present | 2 min 13 s |
| `make smoke`, RTL changed since the last netlist | 15 min 4 s |

The netlist synthesis alone takes as long as the project's own synthesis step, so the two targets fit in a 20-minute CI only if the netlist is shared with that step or the targets run outside CI. Once the netlist exists, the four-state run is within the 5-minute target and the smoke run is at it. A Verilator build of the smoke bench was tried and stopped after 12 min, with 32 of 150 C++ files compiled on one core.

## 5 Rerun After the Lookup Rebuild

The lookup later instantiated DP16KD directly, as 1,024 by 18 with the output
register of port B and synchronous reset mode, which the block RAM model did
not cover and would have stopped on. The model now adds an output register
enabled by OCE when REGMODE is OUTREG and accepts both reset modes. `make
netlist` on commit 16ec830 passed both checks again: 44 passed in the
four-state run and 13 in the smoke test.

## 6 Rerun on the Routed Design's RTL

`make netlist` on commit 2d58fd3 (the RTL of 3566446, with the pin
registers, stream stages, kept reset copies and the engine's registered
inputs) passed both checks: 44 passed in the four-state run (116 s of
simulation) and 13 in the smoke test (398 s), 1,068 s in all with an empty
netlist folder.

## 7 Not Checked

The DDR and PLL models are behavioural, so no I/O or clock timing of the device is simulated. The four-state run covers 5 µs after reset with idle ports, so no port comes up and no frame is sent. The smoke test sends one frame of one format and reads no drop log or port counter.
