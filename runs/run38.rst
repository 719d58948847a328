Run 38: run 36's setup miss traced to the SRAM column
=====================================================

Run 38 is a set of global routes of run 36's clock-tree database
(``4_1_cts.odb``, RTL of ``b80a497``), each in one OpenROAD session on six
threads with the flow's wire values (``flow/rc.tcl``), signals on M2 to M7
and the clock on M4 to M7, then the flow's own global-route steps on the same
database with the change that followed. It found why run 36 missed setup at
global route, and ``f5a0e4e`` changes the flow's layer adjustments.

Cause
-----

The west SRAM column (node banks 0 to 3, the class map, the payload buffer
and the result queue, x = 52.6 to 86.1 um) stands between the west cells
(ingress, egress, bridge, ring node, most of the worklist and part of the
filter) and the engine east of it. The SRAMs block M1 to M4, so every net
between the two sides crosses above M4 or goes round the column. In run 36
step control had 275 of its named cells (registers and clock gates) west of
the column and the workers 27, where run 37 had 155 and none, and global route at an adjustment of 0.15 on M4 to
M7 could not take all the crossings over the column. It took 20 extra
iterations to clear its overflow (run 37: 10) and cleared it by detours round
the column's north end.

::

   _47671_   5 loads within (54, 60) to (88, 64) um
             routed west to x = 32 um, north to y = 129 um, east to x = 105 um and back south
             wire capacitance 6.8 fF on placement estimates, 45.2 fF on global routes

The wire comes from each run's own global-route stage, the other figures from
a global route of each tree database in one session.

.. list-table:: Both tree databases, global route at 0.15 on M4 to M7
   :header-rows: 1

   * - Figure
     - Run 37's tree
     - Run 36's tree
   * - wire, flow's global route (um)
     - 640,410
     - 744,518
   * - wire capacitance, placement estimates to global routes (fF)
     - 84,225 to 98,426
     - 88,104 to 114,011
   * - nets over 30 fF on global routes
     - 15
     - 357
   * - route-guide area over the column on M5 and M7 (um2)
     - 6,743 and 4,551
     - 10,835 and 7,220

Trials
------

Each trial routes run 36's tree database globally in one session, without
``flow/route_pre.tcl``'s fanout split and repair, and times it on those
routes at the slow corner.

.. list-table::
   :header-rows: 1

   * - Adjustment of M4 to M7
     - Wire (um)
     - Setup, worst and total (ps)
     - Pins over the slew limit
   * - 0.15 on all (run 36's flow)
     - 744,518
     - -437.9, -156,407
     - 981
   * - 0 on M6 and M7, 0.15 on M4 and M5
     - 672,203
     - -177.4, -8,408
     - 84
   * - 0 on all
     - 659,908
     - -50.7, -2,808
     - 55

M2 and M3 keep 0.65 and 0.5, which hold the router's M2 markers down (run
13). M4 to M7 now keep their whole capacity. Above the SRAMs they carry no
pins, and over the whole block the last trial used 34.5% of M4 and less of
the layers above it.

The flow's steps with the change
--------------------------------

The flow's global-route stage, ``flow/grt_clock.tcl`` and
``flow/grt_hold.tcl`` then ran on run 36's tree database with ``f5a0e4e``'s
settings, on six threads where the Makefile pins twelve, so the result is
close to but not the same as a ``make grt`` of that commit.

.. code-block:: none

   [INFO GRT-0018] Total wirelength: 663982 um
   [INFO GRT-0303] Global routing runtime = 00:04:32
   [INFO RSZ-0038] Inserted 21 buffers in 11 nets.
          0* | ... |  -96.139 |    -2288.8 |    -6574.2 |    658 | u_worklist.candidate_index\[17\]$_DFF_P_/D
       final | ... |   25.024 |    -851.4 |        0.0 |      0 | u_worklist.gen_context\[0\].pending_value\[10\]$_SDFFE_PP0P_/D
   [INFO RSZ-0032] Inserted 118 hold buffers.
   grt_clock: finished, 11 clock buffers, 53 registers moved
   worst slack min 10.00
   worst slack max 7.05
   grt_hold: finished, 9 cells from the hold repair, 0 delay cells

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 36 (0.15)
     - Run 38 (0)
     - Run 33, release (0.15)
   * - global route's repair_design
     - 660 buffers on 320 nets
     - 21 buffers on 11 nets
     - 23 buffers on 14 nets (run 37)
   * - setup before and after global route's repair (ps)
     - -381.9, -292.0
     - -96.1, +25.0
     - -71.4, +25.2 (run 37)
   * - hold buffers in global route's repair
     - 1,570
     - 118
     - 154 (run 37)
   * - setup and hold after the hold step (ps)
     - stopped at about -216
     - +7.05, +10.00
     - +4.73, +10.01

Placement with fewer repair buffers
-----------------------------------

A placement was also tried that keeps the timing-driven placer's repair only
below an overflow of 0.3 (``GPL_KEEP_OVERFLOW``, on ``f5a0e4e`` with four
threads), so that the repair made at an overflow of 0.63 on clumped cells
would not stay. The kept repair at an overflow of 0.195 then added 839.8 um2
of buffers where run 36's two kept repairs added 780.2 um2 together, and the
placed cell area came to 10,138 um2 against 10,039 um2. It gives more
buffers, not fewer, so it does not make room for a drop rule at E4
(`Run 35 <run35.rst>`_).

Open
----

- Run 36's tree database only was routed with the change. Run 39, ``make
  signoff`` from a clean checkout of the commit, builds the whole layout.
- Detailed routing with the whole capacity of M4 to M7 was first run in run
  39 (`Run 39 <run39.rst>`_), which had not finished it when its record was
  written.
