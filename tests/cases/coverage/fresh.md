# Line Coverage of the Step Counter, Later Run

## 1 Unreached Lines by Cause

Rows marked "carried" are taken from the earlier run, and rows marked
"read" were read in the later source. They are given in the following
table.

| File         | Lines | Cause | Kind | Basis | Reached by |
|--------------|-------|-------|------|-------|------------|
| `counter.sv` | (27) | Count wraps, after 256 steps | not driven | carried | none |
| `counter.sv` | (33), 34 | Simulation check of a step in the hold mode | simulation | carried | none |
| `counter.sv` | (19) | Cycle without a step, which the bench never makes | not driven | read | none |
| `counter.sv` | 23 | Load of 128 (`mode` 2), never set by the bench | not driven | read | none |
| `counter.sv` | 24 | Hold mode (`mode` 3), never set by the bench | not driven | read | none |
