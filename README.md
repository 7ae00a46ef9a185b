# memmingen-vtep

Production image of an eight-port gigabit tunnel egress engine for the
LFE5U-85F (speed grade 7, CABGA554), in SystemVerilog. Four network RGMII
ports receive VXLAN and Geneve traffic. A decapsulated frame passes only if
its outer source and VNI hit the endpoint table and its tenant, inner MAC and
inner IP hit the binding table naming the same endpoint; passing frames cut
through to one of four host RGMII ports, and host traffic returns unchanged.
A board controller writes tables and reads counters over QSPI.

## Documents

| Document | Content |
|---|---|
| `doc/interface.rst` | pins, frame handling, tables, commands, counters, drop log, register map |
| `doc/specification.rst` | architecture, units, clocks, resets, crossings, budgets |
| `doc/design_review.rst` | faults found in the plan, their fixes and tests |
| `doc/scenarios.rst` | format of the test scenarios |
| `runs/` | records of the runs that decided something |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make test

It checks the generated files and the frozen pin plan, lints the RTL, runs
the reference model's unit tests, the units' smoke tests and the top-level
testbench's short scenarios, synthesizes the whole design and packs it for
the device. Outside CI:

| Command | Runs |
|---|---|
| `make full` | full-size place and route on four seeds, timing report, bitstream |
| `make ooc` | each unit alone, out of context, a third above its clock |
| `make model` | the Murphi models of the table update protocol |
| `make -C tb long` | the long testbench runs (line rate, full dense tables) |

Point `build/` at a folder under `/var/cache` to keep results between
sessions; every stage reruns when the content of its inputs changes.

## Status

Status figures come from the commit and run named with them.

## Known issues
