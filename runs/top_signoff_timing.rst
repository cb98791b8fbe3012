Top, sign-off timing and electrical rules
=========================================

With the partitions' views taken from their finished layouts, the top placed, built its trees
and routed to 7 router violations, all M5 spacing at the partitions' north edges and the
credit manager's south edge. Sign-off's slack checks passed on the partitions' views, and its
electrical rules failed on slew::

   fail slew/func/SS: 20 pins over; worst u_bank2/cmt_data[42] 0.1703 ns (at most 0.07991), rebuffer3081/A 0.1396 ns (at most 0.08)
   PASS  slack        36 of 36 items passed
   figures: period_ns=1.25 setup_slack_ns=0.097526 hold_slack_ns=0.013121

The commit payload runs from the top's registers in the north-west region to each bank's north
edge, and the routed wires are longer than placement's estimate. The routing stage now repairs
slew and load on the global routes before it repairs timing. That did not cure it: the next run
(on a later credit manager netlist) routed to 8 violations and read worse::

   fail slew/func/SS: 88 pins over; worst rebuffer2850/A 0.2386 ns (at most 0.08), load_slew7054/A 0.2376 ns (at most 0.08)
   figures: period_ns=1.25 setup_slack_ns=0.048348 hold_slack_ns=0.008947

The router's first call left 346 violations there and cleared them with detours, so the slew
misses most likely sit on nets that the router lengthened after the last repair. A repair of
slew on the extracted routes, followed by an incremental route, is the next step; it was not
tried. The partitions, routed with the same stage, still pass sign-off's slack and electrical
checks (bank +196.9 ps setup and +2.2 ps hold, credit manager +94.2 ps and +9.4 ps).

Hold buffers are 16.6% of the top's own cell area (265.7 of 1,600 um2), against the
specification's 8%. The partitions' views give their clock pins the largest insertion delay
inside them, which the top's tree balances its own flops against, and the top's port budgets then
count from those later flops. Where that leaves a partition output early against a port's
minimum delay, or a port input early against a partition pin, hold repair adds buffers. This is
not solved yet. The top's timing is by the partitions' views and not flat, so it is an estimate.
