# Model Check of the Table Update Protocol

## 1 Models

Two Murphi models check the table update protocol with rumur 2025.02.02-1 (Debian package), gcc 12.4.0 at `-O2 -mcx16`, deadlock detection `stuck`. They run with `make -C murphi` (or `make model`), which also runs every mutant of section 3 and fails when one is not caught.

`table_commands.m` models the messages. The controller queues commands (CMD_DATA, CMD_OP) into the command FIFO, reads and pops results, takes the parity interrupt and repairs with CLEAR_SLOT. The engine executes INSERT, DELETE, FIND, READ_SLOT, CLEAR_SLOT, CLEAR and INJECT_ERROR one at a time in the documented INSERT order, with stash re-insertion after every DELETE and slot clear. A scrub, lookups that report parity errors and a random parity fault run between commands. A result with the wrong tag or opcode, a status the command cannot return, a result without a pending command, a command into a full FIFO and a parity interrupt without a report are errors.

`table_moves.m` models one table cycle by cycle: both banks and the stash, slots of two words, a lookup that reads both buckets and the stash in one cycle, an engine whose reads share the lookup read port, and one write stage that issues at most one write per cycle and stalls while a lookup reads the table (rules 3 and 4). Engine reads wait until the write stage is empty (rule 5). A parity fault can strike any RAM word in any cycle. Ghost state records the present keys, the entry before and after the running command, and whether a word got fresh parity over bad data.

The properties checked are given in the following table.

| Property | Model |
|---|---|
| A lookup never misses a present key and never finds a removed one, moves included | moves |
| A lookup never sees half an entry, nor two copies that disagree | moves |
| A lookup racing a command on its key sees the old or the new entry | moves |
| No word gets fresh parity over bad data | moves |
| An idle table holds exactly the present keys, once each | both |
| No write lands on a row while a lookup reads it | moves |
| CLEAR_SLOT never clears a slot with good parity | commands |
| Results arrive in order, one per command, with an allowed status | commands |
| Every command completes (rumur liveness, reachable from every state) | both |

Covers that must be hit, or the run fails: one-move and two-move paths, stash insert, FULL, stash re-insertion, a lookup during a move, a lookup racing its own command, a parity drop, a search restarted by a parity clear, and CLEAR_SLOT finding a refilled slot after its report.

## 2 Results

The run of both models is summarized in the following table (15 threads).

| Model | States | Rules fired | Time |
|---|---|---|---|
| table_commands | 4,149,528 | 28,803,856 | 154 s |
| table_moves | 465,349 | 2,721,449 | 24 s |

Both end with `No error found` and every cover hit, for example `cover "CLEAR_SLOT finds a refilled slot" hit 64740 times`. The whole `make`, with compilation and the mutants, took 5 min 21 s.

## 3 Mutants

Each mutant is a constant in its model, set true by the Makefile in a copy. Every one is caught, as listed in the following table.

| Mutant | Fault | Caught by |
|---|---|---|
| BugClearNoReread | CLEAR_SLOT clears without re-reading parity | a sound entry is cleared for parity |
| BugResultOrder | no result for INJECT_ERROR | result for another command |
| BugEraseFirst | path written from its near end (rule 1) | lookup misses a present key |
| BugSplitWrite | slot words written in two cycles (rule 2) | lookup sees half an entry |
| BugWriteOnLookup | write issued while a lookup reads (rule 4) | EBR row read while written |
| BugNoParity | engine copies without parity check | no entry gains fresh parity over bad data |
| BugNoRestart | search continues after a parity clear | lookup misses a present key or finds a removed one |

Trace of BugClearNoReread (10 steps). A parity fault hits the empty slot at bank 0 row 0, and the scrub clears and reports it. The controller takes the interrupt and holds the location. An INSERT of key 2 then uses that slot as the lowest free slot of bank 0. The controller's CLEAR_SLOT arrives last and clears key 2, although its parity is good. The checked model answers NOT_CLEARED here and keeps the entry.

Trace of BugEraseFirst. Key 1 needs a one-move path: key 2 at bank 0 row 0 can move to the free slot at bank 1 row 1. The mutant writes key 1 over key 2 first, and a lookup of key 2 in the next cycle finds neither copy.

## 4 Fault in the Documented INSERT Order

The first run of `table_moves` failed. Keys 1 to 3 share both buckets (row 0 of each bank) and key 4 sits at bank 1 row 1. An INSERT of key 1 reads its home buckets (keys 3 and 2) and starts the search. A parity fault then strikes key 2 at bank 1 row 0. The search reads that bucket again as the other bucket of key 3, clears it and, as documented, takes the freed slot as the free end. The path then runs through bank 1 row 0 twice: key 3 is written there, key 2 is written back to bank 0 row 0 from the register copy taken before the fault, and key 1 overwrites key 3. Key 3 is lost and key 2, reported lost, reappears.

The fix is that a parity clear during the search ends the search, and the INSERT starts again at step 1 once the clear has landed. The home read then sees the freed slot. The mutant BugNoRestart keeps the old behaviour and fails as above. The Tunnel Egress Engine Interface states the restart in section 6.1.

## 5 Limits

The two models leave out the following:

* Sizes: 2 banks of 2 buckets, 1 slot per bucket, 1 stash entry, 4 keys (3 in the command model), 2 values (1), one parity fault per run. Two slots per bucket add no collisions for so few keys and were not run.
* The cycle model has one table, so the chained endpoint and binding lookup is not modelled. It runs INSERT, DELETE and the scrub only, and the scrub picks any row instead of sweeping. EBR read latency is folded into the read cycle.
* Two-move paths are reached only from a preloaded layout that no insert sequence of four keys builds.
* Rules 3 and 5 hold by construction (one write stage, reads wait for it). They are not mutated.
* The command model executes each command in one step. The QSPI crossing, soft reset, PARITY_COUNT, CMD_DROPPED and result FIFO overflow are not modelled, and the controller keeps at most 2 commands pending.
* Liveness is the rumur form: from every state a state with no pending command is reachable. Lookups may take the read port in every cycle, so starvation of the engine is excluded only by the lookup request rate, which is not modelled.
