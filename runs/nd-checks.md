# Checks of the ND Inspection on 1754ac3

Commit 1754ac3 carries Neighbor Discovery inspection and ARP probes: the
late checks in every parser, the binding-only target probe in the lookup,
the pending STATUS word and the report register, the parser's pick stage and
the return path's registered read and output enables. Every release target
except `make full` and `make model` ran on it from a fresh clone with an
empty build folder and an empty HOME, side by side. `make model` was not
run, because neither the update protocol nor its RTL changed. The full-size
run of the same RTL is recorded apart (*Full-Size Run 1.3-D on efc2900*,
whose RTL 1754ac3 has unchanged).

## Results

The results are given in the following table.

| Target | Result |
|---|---|
| `make test` | 12 of 12 stages: 138,813 unit checks, 572 model checks, 81 testbench tests, 3 planted faults caught, 91 timing-check self-tests, kept copies apart |
| `make -C tb long -j4` | 17 of 17, among them `line_rate_nd_four`, `line_rate_nd_three`, `line_rate_nd_mixed_four`, `line_rate_nd_mixed_three`, `table_churn` and `table_churn_seed2` |
| `make netlist` | 44 four-state checks and 13 smoke-test checks passed |
| coverage | 3,889 of 4,125 RTL lines reached, 94.28% (printed 94.00%), against 90% |
| parser alone, `make ooc`, seeds 1-3 | 145.35, 153.75, 147.10 MHz against 133 |
| lookup alone, harness, seeds 1-3 | 147.80, 143.82, 141.04 MHz against 133 |
| synthesis | 54,937 LUT, 49,429 FF, 186 EBR |

The testbench figures of the ND function were these:

    nd_latency: tagged advertisement, Geneve over IPv6, 252 option bytes: 1212.7 ns against 1500 ns
    nd_latency: tagged solicitation from :: behind two option headers, the same: 1211.0 ns
    latency: VXLAN over IPv4 1211.8 ns, Geneve over IPv6 1218.3 ns; tagged 1212.5 and 1211.9 ns
    line_rate_nd_four: net0 in: 0.8224 Mpps against 0.8224 Mpps at line rate
    line_rate_nd_mixed_four: 2672 advertisements, 2709 untagged and 2619 tagged smallest frames
    table_churn: 25125 inserts and 24985 deletes a second
    table_churn: 47270 advertisements sent, 174 target probes met a moving binding, in 105 of 156 moves
    table_churn_seed2: 58071 advertisements sent, 184 target probes met a moving binding, in 100 of 132 moves

The parser smoke test gives 113.2 cycles per smallest advertisement against
121.6, with each request granted after 8 cycles as behind three other ports
and the engine, and 98.2 and 103.2 cycles per minimum frame, untagged and
tagged, against 107 and 110. The lookup smoke test measures the worst
insert at 8,176 cycles both with binding lookups alone and with half of the
requests binding-only.

## Not done

The 236 unreached lines were not read. The parser and lookup figures alone
equal those of the working trees they were first routed on, because
nextpnr's result depends only on the netlist and the seed.
