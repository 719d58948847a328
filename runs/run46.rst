Runs 46 to 48: useful skew at the candidate registers
=====================================================

Runs 46 to 48 lay out the RTL of ``b80a497`` (main's RTL) on a newly built
machine, with the threads pinned as in the Makefile. Run 46 repeats the flow
of ``482067d`` through global route, run 47 adds a useful skew at the
worklist's candidate gate, and run 48 adds to it the blocked channel ends of
``CHANNEL_END_BLOCK=1`` and was started as a ``make signoff``. Runs 47 and 48 start
from run 46's placement (copies of its results through ``3_place``, every
file's content unchanged), so their clock trees and global routes differ
from run 46's only by the flow change. ``317daa0`` made both changes the
default, and the commit after it turns the blocked ends off again.

.. code-block:: none

   make grt                               # run 46, clean clone of 482067d
   make grt                               # run 47, from run 46's placement
   make grt CHANNEL_END_BLOCK=1           # run 48, from run 47's tree database
   make signoff                           # run 48, with the settings of 317daa0

Cause
-----

Run 46 gave run 44's figures at every point that both record: -96.1 ps at
global route before its repair, +7.05 ps setup and +10.00 ps hold after the
hold step, with 9 cells from the hold repair. Its tree database and global
routes show where the miss of runs 44 and 45 comes from. The step-control
state registers that start the worst paths are clocked 180 ps after the mean
arrival, while the worklist's candidate registers that end them are clocked
at the mean:

.. code-block:: none

    580.92 source latency u_step_control.gen_context[1].state_value[1]$_SDFFE_PN0P_/CLK ^
   -239.37 target latency u_worklist.u_candidate_gate.u_icg/CLK ^
    371.55 setup skew

   u_worklist.candidate_row[30]$_DFF_P_/CLK   401.9 ps, mean of clk 399.8 ps

Every path from the candidate registers to other registers had room to
spare, so the capture side can move:

.. list-table:: Run 46, worst setup slack at the candidate registers (ps)
   :header-rows: 1

   * - Database
     - Paths into them
     - Paths from them to other registers
   * - tree, placement estimates
     - +25.9
     - +128.9
   * - global route, after the hold step
     - +7.1
     - +125.5

Fix
---

``flow/cts_post.tcl`` puts BUFx2 cells ahead of the candidate gate's clock
pin, one at a time and measured after each, until the gate is clocked
``CANDIDATE_SKEW`` (60 ps) later, and then repairs as before. Four buffers
took it 75.6 ps later. With the skew, the blocked channel ends of run 43
(``CHANNEL_END_BLOCK=1``) no longer cost setup at global route, so the
router no longer meets the crowded closed ends where runs 41, 44 and 45
spent hours on their last markers.

.. list-table:: Global route and its steps (ps)
   :header-rows: 1

   * - Run
     - Before the repair
     - After the repair
     - After the hold step
     - Hold
   * - 46, flow of ``482067d``
     - -96.1
     - +25.0
     - +7.05
     - +10.00
   * - 47, skew
     - -90.1
     - +24.7
     - +15.78
     - +10.00
   * - 48, skew and blocked ends
     - -107.3
     - +25.13
     - +24.88
     - +10.00

After run 47's hold step the candidate registers read +25.8 ps (run 46:
+7.1 ps), and the worst endpoint moved to the result queue (+15.8 ps, run
46: +7.1 ps). The paths out of the candidate registers read +51.4 ps on the
tree database after the skew.

Detailed route of run 48
------------------------

Run 48's ``make signoff`` started detailed routing on 14 threads at once,
since its global route was done. The router's figures:

.. code-block:: none

   19006 2738 1688 243 176 152 124 123 102 82   (markers after each iteration)

Run 44, with the ends open, left 18,767, 2,213, 1,493, 85, 58, 58, 9, 8, 7
and 7. The report after the sixth iteration (``5_route_drc.rpt-5.rpt``, 152
markers) places most of them above the blocked ends rather than in them:

.. code-block:: none

   44 markers on M6 at x = 70 to 80 um, y = 40 to 50 um (round the gap between banks 0 and 1)
   42 markers on M6 at x = 60 to 70 um, y = 20 to 40 um (round the west zone's gap at y = 36.19 to 38.35 um)
   46 Lef58EolKeepOut, 44 metal spacing, 39 short, 14 cut spacing, 8 end-of-line spacing, 1 cut short

In the next iteration, the router's "10th guides tiles iteration", it worked
on one thread, as in runs 41 and 44. That iteration had reached 30% after
about 50 minutes, two and a half hours into the route, when the run was
recorded and then stopped. So no routed database of run 48 exists, and
setup after routing was not measured.
Blocking the ends moves the crowding to M6 above them without relieving it,
so ``CHANNEL_END_BLOCK`` goes back to off by default, and the useful skew
stays. Run 47's global route (skew, ends open) is the flow's configuration
now, and it has not been routed.

Open
----

- No routed database of the flow with the skew exists, so whether the
  candidate registers keep positive setup once routed is not known. After
  global route they are now bound at +25 ps, the repair's margin, by paths
  that the skew does not move: from ``u_worklist.scan_context`` (behind the
  same gate, +25.8 ps on run 47) and from the worklist's list pointers
  (+25.8 ps). Run 45 lost 33 ps on these endpoints between global route and
  the routed database.
- The router's late iterations over the column's closed channel ends remain
  the main cost of a run: about 4.5 hours with the ends open (run 45).
