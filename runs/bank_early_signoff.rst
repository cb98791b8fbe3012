Bank, early sign-off
====================

The first early run on the placed bank failed the constraint check in both modes::

   fail input_delay/func: cmt_addr[0], cmt_addr[10], cmt_addr[11] and 196 more: no [[timing.port]] gives input_ns
   fail driver/func: clk, cmt_addr[0], cmt_addr[10] and 220 more: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver

The locked limits of a partition give no port budgets, and the configuration did not yet state
the budgets that the constraints use. ``signoff/sb_bank.toml`` and ``signoff/sb_credit.toml`` now
list them, with the driver and load of the top's ports. The second run passed::

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          22 of 22 items passed
   SIGNOFF PARTIAL sb_bank (not signed off): 5 passed

Slack, clocks, electrical rules and the grid are not judged by an early run.
