# memmingen-vtep

Production image of an eight-port gigabit tunnel egress engine for the
LFE5U-85F (speed grade 7, CABGA554), in SystemVerilog. Four network RGMII
ports receive VXLAN and Geneve traffic. A decapsulated frame passes only if
its outer source and VNI hit the endpoint table and its tenant, inner MAC and
inner IP hit the binding table naming the same endpoint. Passing frames cut
through to one of four host RGMII ports, and host traffic returns unchanged.
A board controller writes tables and reads counters over QSPI.

## Documents

| Document | Content |
|---|---|
| `doc/interface.rst` | pins, frame handling, tables, commands, counters, drop log, register map, QSPI timing budget |
| `doc/specification.rst` | architecture, units, clocks, resets, pin and bank plan, crossings, budgets |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `doc/scenarios.rst` | format of the test scenarios in `tests/cases/` |
| `tb/README.rst` | structure and comparison rules of the top-level testbench |
| `runs/` | records of the runs that decided something |

## Layout

| Folder | Content |
|---|---|
| `rtl/` | the design; `rtl/generated/` is written by `scripts/gen_hash.py` |
| `constraints/` | the frozen pin plan, written by `scripts/pin_plan.py` |
| `model/` | the C++ reference model and its scenario runner |
| `tb/` | the Verilator top-level testbench |
| `murphi/` | the Murphi models of the table update protocol |
| `tests/` | unit smoke tests, model tests, pin-plan check, planted faults, netlist checks, scenarios |
| `flow/` | synthesis, packing, place-and-route and lint settings |
| `scripts/` | generators and report tools |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make test

It checks that the generated files match their generators and that the pin
plan matches its table, the top level and the package database, lints the
RTL, runs the reference model's unit tests and scenarios, the units' smoke
tests, the top-level testbench's CI set and the planted faults, and
synthesizes the whole design and packs it for the device. Synthesis runs
beside the simulations. It needs yosys (with `read_slang`), nextpnr-ecp5,
ecppack, Verilator 5, Icarus Verilog, g++ and Python 3.

Outside CI:

| Command | Runs |
|---|---|
| `make full` | full-size place and route on four seeds, timing report, bitstream |
| `make ooc` | each unit alone, out of context, a third above its clock |
| `make model` | the Murphi models (needs Debian's `rumur`) |
| `make -C tb long` | the long testbench runs: line rate, full dense tables |
| `make -C tb COVERAGE=1 test coverage` | line coverage of the testbench |

Point `build/` at a folder under `/var/cache` to keep results between
sessions. A stage reruns when the content of its inputs changes.

## Status

Figures below come from commit `PENDING` unless a row names another.

## Known issues
