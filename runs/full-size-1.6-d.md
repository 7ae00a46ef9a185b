# Full-Size Run 1.6-D on 552c212

Commit 552c212 holds the receive port's mend of the data end (review row
H20), transmit word registers without reset nets, and a pre-place hook
that also held each port's receive reset synchronizers by their pins.
`make full` started from a fresh clone with an empty build folder and an
empty HOME at 20:29 UTC.

Synthesis gave 53,616 LUT (48,938 LUT4 and 2,339 CCU2C), 48,128 FF and 186
EBR (netlist MD5 b7bdfa6508922036851468f7a4d21b20). nextpnr packed them
into 58,254 logic cells, 69.65% of their sites, against 58,156 for the
netlist of run 1.6-C. The hook reported its constraints:

    port_ebr: 32 port FIFO EBR and 64 receive reset flip-flops constrained

## Result

The hook's regions for the reset flip-flops held each one within 9 rows
of its port's receive pins and 23 columns of its edge. All four seeds
passed the static placer's first legalisation (404 cells) and then wrote
nothing to their logs for 18 minutes after the line

    Info: Strict legalising 73821 cells...

where the seeds of run 1.6-C went on within minutes. A placement of seed 3
with the same hook, started at 20:18 UTC beside the run, reached the same
line at 20:21:54 UTC and had not passed it when it was stopped at 20:28
UTC. The run was stopped at 21:02 UTC, so no seed was placed, and no
timing, hold or routing figure exists. The cause inside the legaliser was
not looked into.

## Next step

Commit 7f2a0cb drops the regions of the reset flip-flops and keeps the rest
of the hook, the port FIFO EBR on the 39 columns of their side; run 1.6-E
places that commit.
