Run 39: the mended RTL laid out with global route's new capacities
==================================================================

Run 39 is ``make signoff`` from a clean checkout of commit ``f5a0e4e`` on an
empty build folder, with each stage on the thread count that the Makefile
pins. Its RTL is that of ``b80a497`` (release 1.0.1's with the repeated-read,
dropped-beats and bridge fixes), and its flow gives global route the whole
capacity of M4 to M7 (`Run 38 <run38.rst>`_). Every stage through the clock
tree repeats run 36.

.. code-block:: none

   git worktree add <folder> f5a0e4e && cd <folder>
   make signoff

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis, floorplan and placement
     - 27 minutes
     - 52,935 cells synthesized; placement as run 36 (the same HPWL at every
       logged iteration)
   * - clock tree
     - 41 minutes
     - 2,260 hold buffers, as run 36
   * - global route and its steps
     - 34 minutes
     - 663,982 um of wire, no overflow; 21 buffers on 11 nets for 15 slew
       misses; setup -96.1 ps before the repair and +25.0 ps after it; 118
       hold buffers; the clock step moved 53 registers; setup +7.05 ps and
       hold +10.00 ps at the end, the figures of run 38's trial on the same
       tree database
   * - detailed route on 14 threads
     - over 3 hours 15 minutes, not finished
     - 18,767, 2,213, 1,493 and 85 markers after the first four iterations
       (36, 55, 32 and 21 minutes); the fifth had run 47 minutes and stood at
       65 markers when this record was written
   * - ECOs, finish, views, sign-off and the project's own checks
     - not reached
     -

Open
----

The fourth iteration left 85 markers, nearly all on M4 to M6, where run 33's
router had cleared its last ones by the seventh iteration in 1 hour 25
minutes altogether:

.. code-block:: none

   Viol/Layer          M1     M2     M3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0      1      0      3      0
   EOL                  0      0      1      0      0      2      0      1
   Metal Spacing        2      0      4      9      0      8      0      8
   Recheck              0      5      2      0      0      0      0      0
   Short                0      2      1      5      0      1      1     13
   eolKeepOut           0      0      3      1      0      6      0      6

Global route now fills M4 to M6 further than before (34.9% of M4 and 29.1%
of M5 against run 37's 38.0% and 31.9% with its detours, but without the
reserve of 0.15 in any gcell), and the router's slow later iterations and the
markers on those layers are the likely cost of that. It was not traced.

- The run had not finished detailed routing when this record was written,
  and its ECOs, finish, views, sign-off and own checks were not reached. The
  RTL of the main branch still has no signed-off layout.
- Whether a smaller reserve on M4 to M7 (between 0 and 0.15) would keep the
  crossing figures of run 38 and route faster was not tried.
