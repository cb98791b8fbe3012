Partitions signed off
=====================

With the final bench and the SRAM model's same-row check armed after the first
idle cycle, each partition was run whole with
``signoff run signoff/LEVEL.toml --record -j 3 --out build/signoff-rec/LEVEL``.
Both gave SIGNOFF PASS::

   SIGNOFF PASS sb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS sb_credit: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The runs wrote their main figures to ``runs/signoff.csv``, which the sign-off
command generates with ``--record`` and which later runs are held to.

.. list-table::
   :header-rows: 1

   * - Figure
     - sb_bank
     - sb_credit
   * - Setup slack (ps)
     - +162.0
     - +94.2
   * - Hold slack (ps)
     - +14.2
     - +9.4
   * - Cell area (um2)
     - 3,549
     - 3,916
   * - Power, workload at TT (mW)
     - 14.98
     - 3.22
   * - Synthesized cells
     - 15,432
     - 19,881

The credit manager's layout in this run was built before the last flow
changes (hold repair of missed ends only, repair on extracted routes, partition
abstracts at their true edges), so a rebuild from the committed scripts has not
yet been signed off. The top's run 50 was made before these two runs and reads
the partitions' runs from ``build/signoff``, so its levels check does not yet
see them.
