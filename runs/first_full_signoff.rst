First full sign-off of every level
==================================

Every check of sign-off was run on each partition with
``signoff run signoff/LEVEL.toml --out build/signoff-full/LEVEL -j 3``, and then on the top, built on
the partitions' finished views (``make VIEW_STAGE=final finish-sb_top``), with
``signoff run signoff/sb_top.toml -D partition_runs=build/signoff-full --out build/signoff-full/sb_top -j 6``.

The first runs were stopped by hand after about 14 minutes, before the decks, power and the
mutants had reported. By then the bank had passed 19 checks, with hold at +2.2 ps on its commit
input registers (see ``bank_hold_and_sram_clock.rst``). The credit manager could not build its
bench::

   error run: the bench does not build: %Error-MODMISSING: rtl/sb_data_ram.sv:14:3: Cannot find
   file containing module: 'fakeregfile_64x64'

The credit manager is tested through the top's bench, whose files include the SRAM wrapper, so its
configuration now names the SRAM's model as the bank's does.

The second runs read the bank as rebuilt with a 15 ps hold margin, the repair on extracted routes
and the new SRAM clock branch, and the credit manager's earlier layout. Both pass every layout,
timing and deck check. Both fail only on checks that run the bench, and on the record::

   ERROR coverage  run test=limits of sb_top_tb does not pass: BENCH FAIL: cycle 6167: run of 95
                   stores not committed in 581 cycles
   FAIL  gatesim   synth/test=workload fails from ones: %Error: fakeregfile_64x64.sv:35: Assertion
                   failed in sb_top_tb.dut.u_bank0.u_u_data_hi.u_macro: fakeregfile_64x64: read and
                   write of row 63 in one cycle
   FAIL  gatesim   final/test=ring fails from seed1, seed2, seed3, ones: BENCH FAIL: cycle 59999:
                   watchdog: the run did not finish
   ERROR record    runs/signoff.csv has no row for sb_bank: run once with --record, and commit it
   SIGNOFF FAIL sb_bank (not signed off): 25 passed; failed: coverage, gatesim, record

The bench and its tests were being changed while these runs went on, and the bench check itself
passed in the same runs. The failures from an all-ones start come from the SRAM model's check of
a read and a write of one row in the same cycle, which fires while the bank is still in reset. These
are left to the bench and the RTL. The top's own run, started about 50 minutes later,
passed its bench, coverage and gate-level runs, so those checks at the partitions are to be run
again. The record is written once a whole run passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - sb_bank
     - sb_credit
   * - Verdict
     - FAIL (coverage, gatesim, record)
     - FAIL (coverage, gatesim, record)
   * - Setup WNS, func, SS / FF (ps)
     - +162.0 / +262.9
     - +94.2 / +232.2
   * - Hold WNS, func, SS / FF (ps)
     - +35.6 / +14.2
     - +24.7 / +9.4
   * - Setup WNS, shift, SS (ps)
     - +5,512
     - +5,248
   * - Worst slew, SS (ps)
     - 77.3 (SRAM clock buffer output)
     - 59.4 (a clock gate's clock pin)
   * - Router violations, DRC, LVS
     - 0, 0 (14,889 stock markers), pass
     - 0, 0 (13,059 stock markers), pass
   * - Static IR drop, VDD / VSS
     - 0.65% / 0.63% (limit 1.5%)
     - 0.16% (limit 1.5%)
   * - Power, workload at TT
     - 14.98 mW, of which the SRAMs 11.91 mW
     - 3.22 mW

Paths through the SRAMs rest on their typical-only view, so those figures are estimates. The runs' folders are
``build/signoff-full/sb_bank`` and ``build/signoff-full/sb_credit``.

The top
-------

The top was read on the layout of ``top_hold_slew_routing.rst`` with the hold cells freed. Its
timing, electrical rules, clocks, constraints, power, bench, coverage, gate-level runs, grid and
LVS pass: setup +58.3 ps at SS and +303.2 ps at FF, hold +24.6 ps at SS and +9.4 ps at FF in the
functional mode, setup +1,004 ps in scan shift, and the worst slew 68.9 ps at SS. The top is timed
on the partitions' timing views, not flat. Two checks failed::

   FAIL  structure  fail constant_output: 8 constant outputs not listed under [[allow]]
                    what = "constant_output": drain0_addr[0], drain0_addr[1], drain1_addr[0] ...
   FAIL  ir         fail drop/VDD: 41.218 % (at most 1.5), 289 mV at u_bank1 (130.987, 54.639)
                    fail drop/VSS: 46.97 % (at most 1.5), 329 mV at u_bank2 (202.906, 54.61)

The two interleave bits of each drain address are the bank's number, tied in the south strip as
the plan has it. They are now listed under ``[[allow]]`` with that reason, and the structure check
passes (``--only structure``, 7 of 7 items).

The drop comes from where the supply enters. The top's grid had no supply pins of its own above
M6, so sign-off fed it only at the M6 strap ends on the east and west die edges, and every
partition's current crossed up to 160 um of M6 to reach it. The top's M7 straps are now its supply
pins, fed by the core's grid above, as each partition's M6 straps are its own. The floorplan stage
then gives 30 M7 pins on VDD and 31 on VSS. A top rebuilt with them was not read by sign-off in
this session. The top's DRC over 113 windows, its mutants and the check of its levels were still
running when this was written, and the check of the levels will fail while the partitions' own
runs fail.
