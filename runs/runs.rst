Runs
====

Every run of the flow that decided something is listed here, failed ones too.
Slack is setup at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps
of uncertainty, from wire estimates at placement. Hold before the clock tree
is not meaningful and is left out. Area is standard-cell area without taps,
with the 3,974.5 um2 of macros beside it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - 1
     - 3ba2a0a
     - synthesis
     -
     -
     -
     -
     -
     - 53,207
     - 6,752
     - `Sizing <sizing.rst>`_, `Trial placement <trial_placement.rst>`_
   * - 2
     - 3ba2a0a
     - placement
     - -51.6
     - -238.1
     -
     -
     -
     - 54,434
     - 7,571
     - `Trial placement <trial_placement.rst>`_
   * - 3
     - 2acdcdb
     - placement
     - -2.7
     - -12.0
     -
     -
     -
     - 54,776
     - 7,604
     - `Trial placement <trial_placement.rst>`_
   * - 4
     - 2acdcdb
     - clock tree, stopped in repair
     - -235.6 before repair
     - -28,391.5 before repair
     - -135.9 during repair
     -
     -
     - 57,258
     -
     - `First clock tree <first_clock_tree.rst>`_

Overflow and DRC counts belong to global and detailed routing, which no run has
reached yet.
