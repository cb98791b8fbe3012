Bench, a dispatch after a one-cycle core reset
==============================================

The first full run of the top-level testbench passed eleven of its twelve
runs. Run ``+test=random +seed=1`` failed in the bank's merge check::

   BENCH FAIL: cycle 2277: drain 2 addr 278a79d5004e: store committed in cycle 2270
   did not join the entry allocated by the store of cycle 2269

The bank merged correctly what it was sent. The store of cycle 2270 reached it
tagged as an atomic of the next epoch, because every commit after cycle 2261
took the order-window entry of the operation behind it. The core reset was low
for one cycle (2260). The throttle of that cycle still came from the logic, so
the core dispatched a store in cycle 2261, while ``rst_q`` was low and the
credit manager was in reset. That dispatch entered neither the order window
nor the credit count.

The credit manager's dispatch stage now loads from the pins in reset, and the
pools reload full less that cycle's dispatch, so the dispatch is kept. The
Interface document states the case. The bench gained a directed case with four
one-cycle resets, one for each class.

The same work showed that the bench's merge check was stricter than the
Interface document: a store to another granule of the same bank between two
same-granule stores lets the second meet the selection of the first's entry.
The check now applies only to stores that reach the bank in consecutive cycles,
and a directed case covers the boundary.

.. list-table::
   :header-rows: 1

   * - Run set
     - Before
     - After
   * - The twelve bench runs
     - 11 pass
     - 12 pass
   * - Random seeds 1 to 300
     - 23 fail
     - all pass
   * - New directed case, store after a one-cycle reset
     - fails at cycle 496
     - passes

Timing of the changed credit-manager paths was not read on its own. It is in
the next placement of the credit manager.
