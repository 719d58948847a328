Run 36: the mended RTL, stopped in global route on setup
========================================================

Run 36 is ``make signoff`` from a clean checkout of commit ``b80a497`` on an
empty build folder, with each stage on the thread count that the Makefile
pins. Its RTL is release 1.0.1's with the repeated-read, dropped-beats and
bridge fixes, and its flow is release 1.0.1's. It missed setup by about
220 ps at the slow corner after global route's repair, far from the +4.73 ps
of run 33 at the same stage, and was stopped in the global-route hold step,
before detailed routing. No database of this RTL is routed or signed off.

.. code-block:: none

   git worktree add <folder> b80a497 && cd <folder>
   make signoff

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis
     - 5 minutes 32 seconds (Yosys)
     - 52,935 cells
   * - floorplan and placement
     - 13 minutes
     - 51.9% utilization at global placement in the continuous-integration
       run of ``d04f2ef``, same RTL
   * - clock tree
     - 42 minutes, the repair 29 of them beside a continuous-integration run
     - 2,260 hold buffers; setup +24.53 ps and hold +9.49 ps on placement
       estimates; port registers within 32.3 ps of the mean 399.8 ps
   * - global route and its repair
     - 1 hour 7 minutes
     - no overflow (M2 59.4%, M3 53.9%, 38.5% of all resources), 744,518 um;
       660 buffers for 324 slew and 9 capacitance misses; setup -381.9 ps
       over 1,116 endpoints before its repair and -292.0 ps after it;
       1,570 hold buffers
   * - global route's clock step
     -
     - 14 clock buffers, 62 registers moved, port registers within 51.0 ps
       of the mean 405.0 ps
   * - global route's hold step
     - stopped after about 20 minutes
     - setup -225.45 ps and hold +3.18 ps at its start; its setup repair
       stayed between -216 and -244 ps for over 1,000 iterations

The flow's own lines at global route:

.. code-block:: none

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -381.949 |   -27131.1 |  -138567.2 |   1116 | u_worklist.candidate_row\[33\]$_DFF_P_/D
       final |       0 |    4463 |      108 |     15 |   220 |    +0.2% | -291.983 |    -8335.5 |   -88338.2 |   1136 | u_worklist.candidate_row\[9\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 1570 hold buffers.
   worst slack min 3.18
   worst slack max -225.45

Reading the paths
-----------------

On the clock tree's database with placement estimates, the worst path into
``u_worklist.candidate_row[33]`` had +48.5 ps. It starts at
``u_worklist.replay``, whose clock pin sits at 578.6 ps behind a leaf-split
buffer (54 ps) while the capturing register's pin sits at 415.2 ps, so the
path starts 163 ps late, and it runs through 26 cells. Both clock paths pass
nine ``delaybuf_*_clk`` buffers at the register tree's root (about 260 ps).

On the global-route database, timed with its route guides in OpenSTA
(``read_guides``, ``estimate_parasitics -global_routing``), the worst setup
path runs from ``u_ingress.queue_head[2]`` into
``u_step_control.gen_context[1].state_value[1]`` D and misses by 135.4 ps. Its
last 714 ps hold 18 hold cells (three ``HB4xp67`` and 15 ``BUFx2``, about
580 ps) between the logic cells, which the clock tree's and global route's
hold repair placed for shorter paths that share the end of the cone.
``report_clock_skew`` gives 346 ps of setup skew for ``clk`` (473 ps at a
step-control register against 157 ps at the worklist's candidate gate). The
clock-tree stage reported 370 ps of setup skew on run 36 and 333 ps on run
37 below, so the skew alone does not tell the two apart. That session read -135.4 ps where the flow read
-225 ps: the two load the global-route parasitics differently, and only the
flow's figure is the stage's.

Run 37: the release commit to global route beside it
----------------------------------------------------

Run 37 is ``make grt`` from a clean checkout of ``2485c4c``, release 1.0.1,
on an empty build folder on the same machine, started while run 36 was in
global route. It repeats run 33 through global route: the clock tree put the
port registers within 34.2 ps of the mean 413.5 ps, and global route's hold
step started from setup +4.73 ps and hold -1.36 ps and ended at hold
+10.01 ps with 13 cells, all as run 33 recorded. Its synthesis counted 52,567
cells where run 33's record gives 52,556.

.. list-table:: Run 37 against run 36
   :header-rows: 1

   * - Figure
     - Run 37, RTL of 2485c4c
     - Run 36, RTL of b80a497
   * - synthesized cells
     - 52,567
     - 52,935
   * - hold buffers in the clock-tree stage
     - 1,572
     - 2,260
   * - global route's repair_design
     - 23 buffers on 14 nets
     - 660 buffers on 320 nets (324 slew misses)
   * - setup before and after global route's repair
     - -71.4 ps over 401 endpoints, +25.2 ps
     - -381.9 ps over 1,116 endpoints, -292.0 ps
   * - hold buffers in global route's repair
     - 154
     - 1,570
   * - global route's hold step, setup and hold at its end
     - +4.73 ps, +10.01 ps
     - stopped at about -216 ps

So the tools and the flow on this machine give run 33's result for the
release RTL, and the difference lies in run 36's RTL and the placement that
follows from it. The three fixes change a few gates in each worker, the
ingress and the bridge, and synthesis gave 368 more cells, but the placement,
the clock tree and the repairs after it came out far apart: run 33's setup
margin at global route (+4.73 ps) did not survive a small change of the
netlist.

Both tree databases routed alike
--------------------------------

Both runs' clock-tree databases (``4_1_cts.odb``) were then routed globally
in one OpenROAD session each, with the flow's layer adjustments (M2 0.65, M3
0.5, M4 to M7 0.15), signals on M2 to M7, the clock on M4 to M7 and the
flow's wire values (``flow/rc.tcl``), but without ``flow/route_pre.tcl``'s
fanout split and repair, and timed on those routes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 37's tree
     - Run 36's tree
   * - setup on placement estimates
     - met
     - met
   * - setup on global routes, worst and total
     - -52.2 ps, -1,096 ps
     - -437.9 ps, -156,407 ps
   * - pins over the 320 ps slew limit on global routes
     - 17
     - 981

Run 36's worst path there launches from
``u_step_control.gen_context[1].state_value[1]`` with its clock at 826.4 ps
and 140.5 ps of slew at the pin (579 ps on placement estimates), and drives
four nets of 39 to 47 fF on its way into the result queue's entries; the
worst slews, up to 878 ps, are on the worklist's entry registers. The
centroids of step control, the result queue, the worklist, the filter and
the ingress lie within 10 um of run 37's. So the tree database of run 36
already holds the miss before global route's own repair: its wires and its
clock arrivals grow far more from placement estimates to global routes than
run 37's do. Which nets and which tree branches make that difference was not
traced.

Open
----

- The cause of run 36's setup miss was not traced past the figures above:
  its tree database has 981 pins over the slew limit on global routes where
  run 37's has 17, and the nets and tree branches behind that are not named
  yet.
- Detailed routing, the ECOs and sign-off of the mended RTL were not run, so
  the RTL on the main branch has no signed-off layout.
