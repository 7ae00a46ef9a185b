# Line Coverage of the Step Counter

## 1 Unreached Lines by Cause

The unreached lines of the earlier run are given in the following table.

| File         | Lines | Cause | Kind | Basis | Reached by |
|--------------|-------|-------|------|-------|------------|
| `counter.sv` | 22 | Hold mode (`mode` 3), never set by the bench | not driven | read | none |
| `counter.sv` | (25) | Count wraps, after 256 steps | not driven | read | none |
| `counter.sv` | (31), 32 | Simulation check of a step in the hold mode | simulation | read | none |
