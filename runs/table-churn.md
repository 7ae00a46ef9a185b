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
