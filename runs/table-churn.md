# Table Churn under Line-Rate Traffic

## 1 Run

The long testbench test `table_churn` was run once, on commit cb07125 with
this test, in the exact variant of the testbench (scrub off), with the limits
of the long set:

    build/tb/exact/vtep_tb --limit-us 2000000 --wall-s 10000 test table_churn

The test loads 1,024 endpoints, one for each tenant, and then 8,192 IPv4
and 1,024 IPv6 bindings through the QSPI pins. It then sends minimum frames
(114 bytes, 12-byte gap) on all four uplinks for 100 ms and starts one INSERT
or DELETE every 20 µs. The bindings that carry traffic are never deleted.
Each command is chosen on a shadow copy of the model's table, so that
inserts move bindings in use along cuckoo paths, new traffic bindings land
in the stash and later deletes move them out while frames use them. The
test is described in the Top-Level Testbench document, section 6.

The run simulated 150.8 ms in 1,549.8 s (25 min 50 s on a machine running
other jobs, at 81% of one core), with seed 8648182700721515872 derived from
the test name. It passed.

## 2 Results

The figures of the run are given in the following table, against the
requirement where one exists.

| Figure | Required | Reached |
|---|---|---|
| Tables loaded through the pins | 1,024 endpoints, 8,192 IPv4 and 1,024 IPv6 bindings | all, in 50.7 ms; 0 IPv4 and 3 IPv6 bindings in the stash |
| Traffic on each uplink | minimum frames at line rate | 93,295 to 93,301 frames, 0.9328 to 0.9329 Mpps |
| Churn under traffic | 100 ms | 100.00 ms, 5,000 commands |
| Command rate | 10,000 inserts a second | 25,000 inserts and 25,000 deletes a second |
| Insert results | | 2,463 OK, 37 STASHED, 0 FULL, 2,713 entries moved on cuckoo paths |
| Moves of bindings in use | | 232 cuckoo moves (103 IPv4, 129 IPv6), 37 out of the stash (25 IPv4, 12 IPv6) |
| Lookups that met a moving binding | | 1,396, in 239 of the 269 moves |
| Valid frames lost | none | none of 373,189 |
| Result words, port, drop and tenant counters | equal to the model | equal |

The lines below are taken from the test output.

    table_churn: loaded 1024 endpoints, 8192 IPv4 and 1024 IPv6 bindings in 50.7 ms, stash entries used 0 and 3
    table_churn: 5000 commands in 100.00 ms of traffic: 25000 inserts and 25000 deletes a second
    table_churn: insert results: 2463 OK, 37 STASHED, 0 FULL, 2713 entries moved on cuckoo paths
    table_churn: 49 traffic keys, 37 of them added into the stash under traffic
    table_churn: net0 in: 93297 frames, 0.9328 Mpps
    table_churn: 373189 frames delivered, 0 valid frames lost
    table_churn: moves of keys in use: 103 IPv4 and 129 IPv6 cuckoo moves, 25 IPv4 and 12 IPv6 moves out of the stash
    table_churn: 1396 lookups met a moving binding, in 239 of 269 moves
    table_churn: 150842838 ns simulated in 1549.8 s, 371160474 evaluations, seed 8648182700721515872
    PASS table_churn

## 3 Checks of the Test

Each check was seen to fail once on a planted fault. The faults were put
into an uncommitted copy of the test with smaller settings (1,024 IPv4 and
256 IPv6 bindings, 2 ms of traffic, a command every 10 µs), whose unchanged
run passed. The faults and the checks that failed are given in the
following table.

| Fault | Check that failed |
|---|---|
| one frame sent to the pins with a bad FCS | unexpected frame with TX_ER, valid frame lost, RX_FCS and tenant counters |
| one frame given to the model and not sent | valid frame lost, RX_GOOD, TX_FRAMES and tenant counters |
| one DELETE of a binding in use | binding absent in the model, model verdict BINDING_MISS, frames lost |
| one command sent with a flipped entry bit | result word against the model |
| shadow table given an extra insert | shadow table out of step with the model |
| a command every 200 µs | fewer than 10,000 inserts a second |
| frames queued only when a source is idle | gap of about 3.6 µs between frames, line rate not held |
| no traffic key offered to the planner | no cuckoo move, no stash move, no lookup met a move |
| churn loop ending at the last command | churn ended early (seen on the first version of the test) |

## 4 Not Checked

The endpoint table is loaded full but not churned. The scrub never runs in
the exact variant, so its reads do not compete with the churn. Counters and
the drop log are compared once after the run, not during it. No parity error
is injected, and no frame races a command on its own key, because the
bindings in use are never deleted or rewritten. A lookup is counted as
meeting a move by the arrival of its frame's first byte, not by the cycle of
its table read, which comes at least 640 ns later, once the inner source
address has arrived. Only one seed was run, and the
rest of the long set was not run with this test. The shortened variant is
not part of any set, because its table load alone takes about 100 s.

## Rerun on 803886a

The release-candidate run ran the whole long set (`make -C tb long`) on
commit 803886a from a clean clone, and `table_churn` passed again with the
same seed: 5,000 commands in 100.00 ms, 25,000 inserts and 25,000 deletes a
second, 373,189 frames delivered and none lost, 269 moves of bindings in
use (232 along cuckoo paths, 37 out of the stash) and 1,394 lookups that
met a moving binding, in 1,280 s. The lookup count differs by two from the
first run because the receive MAC's extra register moves the frames' first
bytes against the commands.

    table_churn: 373189 frames delivered, 0 valid frames lost
    table_churn: 1394 lookups met a moving binding, in 239 of 269 moves
    PASS table_churn

## Endpoint Churn, Parity Errors and a Second Seed

The test was widened to close three gaps of section 4: endpoints are now
churned, parity errors are injected under traffic, and a second test,
`table_churn_seed2`, runs it on another seed (Top-Level Testbench,
section 6). Every sixth command deletes an endpoint without traffic and the
next inserts its tenant again under a new key, and every 2 ms an
INJECT_ERROR corrupts the slot of a binding or endpoint in use. Both tests
were run with the limits of the long set, first on commit 9c86373 and then
on commit 1d314a3:

    vtep_tb --limit-us 2000000 --wall-s 10000 test table_churn
    vtep_tb --limit-us 2000000 --wall-s 10000 test table_churn_seed2

On 9c86373 `table_churn` passed and `table_churn_seed2` failed. Eight
frames sent to bad IPv6 binding slots, four in each of two errors, were
logged as `BINDING_MISS` where the model gave `PARITY`, and
`PARITY_COUNT` read 202 against the model's higher count. In the error at
119.1 ms a churn command cleared the bad slot while the four frames were
still in the source backlog. The model takes a frame when it is queued, so
it judged them before the clear, while the engine looked them up after
it. Commit 1d314a3 tries every churn command of that table on a copy of
the table while such frames may be in flight and leaves out one that would
clear the slot. The rerun on 1d314a3 left out one command with seed 1 and
three with seed 2, and the error at 119.1 ms now passes.

The other failing error is not explained. It was injected at 80.1 ms into
word 2 of bank 0, row 331, slot 0 of the IPv6 table (tenant 695), and its
four frames are logged as `BINDING_MISS` on both commits:

    table_churn_seed2: log entry word 0 is 75beb7b1, model 75beb771
    table_churn_seed2: PARITY_COUNT is 205
    FAIL table_churn_seed2: log entry word 0 is 75beb7b1, model 75beb771

Every result word before and after it equals the model's. Note that two
or three repairs a run are still counted as made by a churn command,
although such commands are now left out while the slot is bad, so the
guard of 1d314a3 may miss a way in which the slot is cleared. That was
not traced. A directed sweep that
injected every word of every slot of a full bank 0 and bank 1 bucket in
both binding tables, each followed by one frame, agreed with the model
(uncommitted test). Whether a race of the test or a fault of the engine
causes it was not settled, and the test stays in the long set and fails.

The figures of the runs on 1d314a3 are given in the following table, with
the rerun on 803886a for comparison.

| Figure | 803886a, seed 1 | 1d314a3, seed 1 | 1d314a3, seed 2 |
|---|---|---|---|
| Verdict | pass | pass | **fail** (4 log entries, PARITY_COUNT) |
| Commands in 100 ms | 5,000 | 5,014 | 5,012 |
| Inserts and deletes a second | 25,000 and 25,000 | 25,137 and 24,997 | 25,130 and 24,990 |
| Endpoint inserts and deletes | none | 833 and 833 | 833 and 833 |
| Binding moves in use, cuckoo and stash | 232 and 37 | 156 and 48 | 140 and 17 |
| Lookups that met a moving binding | 1,394 | 1,010, in 175 of 204 moves | 734, in 149 of 157 moves |
| Endpoint moves in use | none | 361 | 168 |
| Lookups that met a moving endpoint | none | 993, in 350 of 361 moves | 489, in 162 of 168 moves |
| Parity errors (IPv4, IPv6, endpoint) | none | 16, 15, 15 | 16, 15, 15 |
| Frames sent to bad slots, log entries compared | none | 184 and 184 | 184 and 184 |
| Repairs: CLEAR_SLOT, INSERT, FIND, churn | none | 20, 15, 8, 3 | 21, 15, 8, 2 |
| Bad entry absent after its repair | | 46 of 46 | 46 of 46 |
| Frames delivered, valid frames lost | 373,189 and 0 | 373,054 and 0 | 373,013 and 0 |
| Wall time | 1,280 s | 1,682 s | 1,682 s |

Each new check was seen to fail once on a planted fault, in an uncommitted
copy of the test with 1,024 IPv4 and 256 IPv6 bindings, 4 ms of traffic and
an error every 400 µs, whose unchanged run passed. The faults and the
checks that failed are given in the following table.

| Fault | Check that failed |
|---|---|
| INJECT_ERROR sent to the pins one row away from the model's | unexpected frame on a host port, log entries, counters |
| no repair command | repaired slot still fails parity |
| key inserted again before the repair | bad entry found again after its repair, CLEAR_SLOT left a bad slot |
| one log entry popped unread | log entry word against the model |
| endpoint inserts chosen without trials | no move of an endpoint in use, no lookup met a moving endpoint |
| frames to bad slots taken from keys not held back | model gives PASS for a frame that reads a bad slot |
| keys that read the bad bucket not held back | model gives PARITY for a traffic frame, valid frames lost |

The scrub never runs in the exact variant, so only CLEAR_SLOT and commands
repair a slot here. No frame races INJECT_ERROR or a repair on its own
bucket, so the old-or-new outcome of such a race is not checked, and all
frames of one error come from one uplink. The rest of the long set was not
run on these commits.

## Tagged Frames in the Churn Traffic

From commit 43082d9 on, three frames in eight of the churn traffic carry an
outer 802.1Q tag, on every uplink and for IPv4 and IPv6 bindings alike
(Top-Level Testbench, section 6). The TCI is 0x0000, 0xFFFF or a random
PCP and DEI over a VID of 1 to 4,094. The tags are drawn from a random
stream of their own, seeded from the test's seed after the planner's
stream, so the commands and parity errors are drawn as before. The frames
sent to bad slots are tagged in the same way, so their log entries are
compared with the tag flag and VID of word 9.

A tagged minimum frame takes 138 byte times on the wire against 134, so
the old check of 135 byte times between first bytes fails on every uplink
of the mixed traffic, as the planted faults below show. The check now allows
one byte time beyond the wire length of the frame before (134 or 138
bytes, as the Interface gives them in section 4.8), and each uplink must
also reach 0.999 of the rate that its own mix gives back to back. At a
share of three in eight the mean wire length is 135.5 bytes, which gives
0.9225 Mpps against 0.9328 Mpps untagged. A new check requires a tagged
share between a quarter and a half on every uplink, frames of both
binding families with each of the three kinds of TCI, and at least one
tagged frame among those sent to bad slots.

Both tests were run on commit 43082d9, and `table_churn` on its parent
9e85796 as the untagged reference, all in the exact variant with the
limits of the long set:

    vtep_tb --limit-us 2000000 --wall-s 10000 test table_churn
    vtep_tb --limit-us 2000000 --wall-s 10000 test table_churn_seed2

All three runs fail in the way that the section on the second seed above
describes. Three log entries of frames sent to a bad binding slot hold
`BINDING_MISS` where the model gives `PARITY`, and `PARITY_COUNT`
differs from the model's. With seed 1 they are frames of tenant 300 on
net1, on the untagged parent and on the tagged run alike, so this failure
is not caused by the tags. Seed 1 passed on 1d314a3, and the RTL changes
between 1d314a3 and 9e85796 were not traced against it. Every other check passes
on all three runs, the new tag and line-rate checks included.

    table_churn: net0 in: 92285 frames, 0.9225 Mpps against 0.9225 Mpps back to back
    table_churn: net0 tagged: 34520 of 92285 frames (37.4 %), IPv4 8433, 8750, 8692 and IPv6 2867, 2871, 2907 with TCI 0x0000, a nonzero VID and 0xFFFF
    table_churn: 72 of 184 frames sent to a bad slot tagged
    table_churn: 368939 frames delivered, 0 valid frames lost
    table_churn: log entry word 0 is 69652cb1, model 69652c71
    table_churn: PARITY_COUNT is 204
    FAIL table_churn: log entry word 0 is 69652cb1, model 69652c71

The figures of the three runs are given in the following table. Seed 1
gives the same command, move, error and repair figures with and without
tags, and only the frame counts and the lookups that met a move differ.

| Figure | 9e85796, seed 1, untagged | 43082d9, seed 1 | 43082d9, seed 2 |
|---|---|---|---|
| Verdict | **fail** (3 log entries, PARITY_COUNT 204) | **fail** (the same) | **fail** (3 log entries, PARITY_COUNT 205) |
| Frames sent per uplink | 93,313 to 93,319 | 92,274 to 92,285 | 92,263 to 92,278 |
| Frames tagged per uplink | none | 34,520 to 34,830 (37.4 to 37.7 %) | 34,411 to 34,698 (37.3 to 37.6 %) |
| Uplink rate, and rate back to back | 0.9328 to 0.9329 Mpps | 0.9224 to 0.9225 Mpps, the same | 0.9225 to 0.9226 Mpps, the same |
| Tagged frames of IPv4 and IPv6 bindings, least of one kind on one uplink | none | 8,319 and 2,867 | 5,616 and 5,670 |
| Tagged frames sent to a bad slot | none | 72 of 184 | 74 of 184 |
| Commands in 100 ms | 5,014 | 5,014 | 5,012 |
| Insert results | 2,482 OK, 32 STASHED, 2,570 moved | the same | 2,503 OK, 10 STASHED, 2,037 moved |
| Binding moves in use, cuckoo and stash | 157 and 43 | 157 and 43 | 140 and 17 |
| Lookups that met a moving binding | 1,083, in 166 of 200 moves | 1,055, in 160 of 200 moves | 723, in 143 of 157 moves |
| Endpoint moves in use | 518 | 518 | 168 |
| Lookups that met a moving endpoint | 1,403, in 489 of 518 moves | 1,339, in 486 of 518 moves | 468, in 158 of 168 moves |
| Parity errors (IPv4, IPv6, endpoint) | 16, 15, 15 | 16, 15, 15 | 16, 15, 15 |
| Repairs: CLEAR_SLOT, INSERT, FIND, churn | 22, 15, 8, 1 | 22, 15, 8, 1 | 21, 15, 8, 2 |
| Frames delivered, valid frames lost | 373,077 and 0 | 368,939 and 0 | 368,889 and 0 |
| Wall time, on a loaded machine | 2,864 s | 2,833 s | 2,845 s |

Each new check was seen to fail once on a planted fault, in an uncommitted
copy of the test with 1,024 IPv4 and 256 IPv6 bindings, 4 ms of traffic, a
command every 10 µs and an error every 400 µs, whose unchanged run passed
with 37.3 to 38.2 % of frames tagged. The faults and the checks that
failed are given in the following table.

| Fault | Check that failed |
|---|---|
| one frame in eight tagged | tagged share of 12.1 to 12.9 % on every uplink |
| TCI 0x0064 drawn in place of 0xFFFF | no frame tagged with 0xFFFF, on every uplink and for both families |
| frames sent to bad slots left untagged | no tagged frame sent to a bad slot |
| frame given to the model without its tag | log entry word 9 against the model, on all 13 tagged entries |
| 13-byte gap after every tagged frame | gap of 8 ns beyond a frame's wire time, and rate below 0.999 of back to back (0.9196 to 0.9204 against 0.9222 to 0.9229 Mpps), on every uplink |
| one 14-byte gap after a tagged frame on net2 | gap of 16 ns beyond a frame's wire time |
| the old check of 135 byte times, traffic unchanged | gap of 1,103 to 1,104 ns on every uplink |

The rest of the long set was not run on 43082d9. The CI set
(`make -C tb test`) passed on it with 72 of 72 results. The cause of the
three log entries was not traced.

## Cause of the Failures with Parity Errors

The failures above, on seed 2 from 1d314a3 on and on both seeds from
9e85796 on, were a fault of the test. Its planner never set the table of a
binding step, so every INSERT and DELETE of the churn was marked as an IPv4
command. While a parity error in the IPv6 table was open, the guard that
leaves out a command which would clear the bad slot therefore never tried
an IPv6 command. On seed 2 an IPv6 INSERT (tag 11767) read the bad bucket
and cleared the slot for parity, as the Interface allows in section 6.3,
and a cuckoo move filled it again. The four frames sent to the error had
been judged by the model when they were queued, as `PARITY`, and reached
the lookup 15.4 µs later, 2.7 µs after the clear, so they were dropped as
`BINDING_MISS`. The engine and the lookup behaved as specified.

The cause was found with temporary traces of the lookup's binding reads
and the test's steps, in a copy that was not committed. These are the lines
of the failing episode, times in ns (the RTL lines in ps):

    TRACE 80208098 ISSUE tag 11766 opcode 7 table 2 ...           INJECT_ERROR, bank 0 row 331 slot 0 word 2
    TRACE 80214094..80217094 EXPOSED port 1 key 8195 tenant 695 reason 7 backlog_ns 15006
    TRACE 80223142 ISSUE tag 11767 opcode 1 table 2 phase 2 ...   IPv6 churn INSERT, one move
    TRACE 80231986 CHURN step_table 1 opcode 1 key_table 2 phase 2 bad_still 0
    TRACE 80226784000 WRITE6 ... bank 0 slot 0 valid 0 ... report 1
    TRACE 80229534000..80232754000 LOOK6 engine 0 port 1 bank_parity 00 hit 0

The planners now set the step's table (fc38ff2), and a new check compares
the bad slot before and after each churn command between an error and its
repair and names the command that cleared it (568b62c). With the planners'
table lines removed again, the check fails with "churn command tag 11767
cleared a bad slot while its frames were in flight". Both seeds were run
to the end in the exact variant with the limits of the long set, without
the tagged traffic, as given in the following table.

| Run | Verdict | Repairs by churn | Commands left out | Wall time, s |
|---|---|---|---|---|
| 9e85796 with traces, seed 2 | fail, 4 log words, PARITY_COUNT 205 | 2 | 3 | 2,492 |
| 568b62c, seed 2 | pass | 0 | 5 | 2,227 |
| 568b62c, seed 1 | pass | 0 | 11 | 2,268 |
| 568b62c with the planners' table lines removed, seed 2 | fail, tags 11767 and 12105 named | 2 | 3 | 2,037 |

On 568b62c seed 2 ran 25,110 inserts and 24,990 deletes a second and
delivered 373,013 frames with none lost, and seed 1 25,054 and 24,984 a
second with 373,098 frames delivered. Each compared 184 log entries of
frames sent to bad slots, repaired by 22 CLEAR_SLOT, 16 INSERT and 8 FIND.

The guard still reads the test's shadow table, not the model's, and it
rests on the 30 µs drain covering a source backlog of up to 16 µs (15.4 µs
measured). The check also flags a clear made after the frames were looked
up (tag 12105), so the race between a clear and a frame is avoided rather
than checked.

The tagged traffic and this fix were first run together on 9ef2fc4, whose
testbench is that of the release commit 7045cd2, in the exact variant with
the limits of the long set. Both seeds pass, as given in the following
table.

| Figure | 9ef2fc4, seed 1 | 9ef2fc4, seed 2 |
|---|---|---|
| Commands in 100 ms | 5,005: 25,054 inserts and 24,984 deletes a second | 5,010: 25,110 inserts and 24,990 deletes a second |
| Uplink rate, three frames in eight tagged | 0.9225 Mpps against 0.9224 to 0.9225 back to back | 0.9225 to 0.9226 Mpps against 0.9225 back to back |
| Frames sent to bad slots, tagged | 184, 66 tagged | 184, 76 tagged |
| Repairs: CLEAR_SLOT, INSERT, FIND, churn | 22, 16, 8, 0 | 22, 16, 8, 0 |
| Churn commands left out | 11 | 5 |
| Frames delivered, valid frames lost | 368,960 and 0 | 368,890 and 0 |
| Wall time, s | 2,451 | 2,550 |
