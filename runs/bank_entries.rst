Bank entries from the first synthesis
=====================================

The number of entries in each bank is the design's sizing parameter. It was
set once, from the first synthesis and placement of every level, to bring the
whole design nearest 126,000 placed cells. It is not changed to meet timing.

The placed counts leave out tap cells. The bank was placed at 48 entries in the
project's flow, and again at 40 entries with the same scripts in a scratch copy
of the repository on two threads.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Placed cells
   * - sb_bank, 48 entries
     - 17,752
     - 25,415
   * - sb_bank, 40 entries
     - 15,434
     - 21,287
   * - sb_credit
     - 19,803
     - 30,927
   * - sb_top, own logic
     - 3,632
     - 9,776

Each entry costs about 516 placed cells, so the four banks move the total by
about 2,060 cells an entry. At 48 entries the design holds about 142,400
placed cells, and at 40 entries about 125,900. With 41 entries it would hold
about 127,900, so 40 entries is nearest.

The credit manager holds about half again its synthesized cells after
placement, most of them single inverters that timing repair added. A flow
that needs fewer of them will lower the total, and the count is then not
changed again.
