Run 18: the barred-cell flow from synthesis to detailed route
==============================================================

Run 18 (variant ``h``) takes RTL ``9769514`` from synthesis, on an empty build
folder, through the flow with the complex AND-OR cells barred
(``flow/barred_cells.mk``, now the default settings) and the clock-tree and
global-route changes of ``98da5a1`` to ``b37320d``: clock buffers moved to
their loads, slow raises put back, branches for late port registers, the
fanout split built from the unused-cell list and BUFx4f and up, and delay
cells for the scan hold misses that repair leaves. Global route ran
``flow/route_pre.tcl`` as of ``6972d68``; ``b37320d`` moved its delay-cell
step into ``flow/hold_leftover.tcl`` with the same cells and names, and added
the step after global route that ``make route`` ran here.

The commands, each stage started when the one before it had ended:

.. code-block:: none

   make synth floorplan place VARIANT=h NUM_CORES=12
   make cts VARIANT=h NUM_CORES=8
   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/barred_cells.mk WORK_HOME=$PWD/build/flow \
     FLOW_VARIANT=h NUM_CORES=8 do-5_1_grt
   make route VARIANT=h NUM_CORES=12

Stages and times
----------------

Each stage ran alone on the machine except where noted; the thread count is
the flow's ``NUM_CORES``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Elapsed (min)
     - Notes
   * - synthesis
     - 12
     - 5.2
     - 53,953 cells, as variant ``h`` of run 16
   * - floorplan
     - 12
     - 1.4
     -
   * - placement
     - 12
     - 11.9
     - 55,877 cells, setup -9.8 ps (TNS -20.4 ps) on estimated wires, as run 16
   * - clock tree
     - 8
     - 27.0
     - a clock-only trial of 12 minutes on 4 threads ran beside it
   * - global route
     - 8
     - 51.6
     - a continuous-integration run of 8 threads shared the first 20 minutes
   * - hold step after global route
     - 12
     - 1.5
     - no cell added
   * - detailed route, first iteration
     - 12
     - 54.5
     - alone; 15,491 markers, 21.2 GB (peak 23.6 GB)
   * - detailed route, second iteration
     - 12
     - 82.2
     - 1,396 markers, peak 26.9 GB; a continuous-integration run at the lowest priority shared the first 30 minutes
   * - detailed route, third iteration
     - 12
     - over 32.7
     - stopped at 80% with 698 markers; the run ended there

Clock tree
----------

The stage's own lines:

.. code-block:: none

   clock tree: 13 SRAM clock pins hung on the register tree
   clock tree: 77 clock buffer moves towards their loads
   clock tree: SRAM clock buffers lifted 47 levels in all
   clock tree: 30 delay buffers ahead of port gates
   clock tree: 11 port gates and 58 port registers moved up their branches, 4 of them put back for slew
   clock tree: 4 late port registers given branches of their own
   clock tree: port registers within -49.9 ps of the mean 390.7 ps (worst u_visited_filter.gen_context[1].gen_bank[4].slice[5]$_DFF_P_)
   worst slack max 23.09
   worst slack min -52.84

``scripts/report_clock_tree.tcl`` on the stage's database (estimated wires,
slow corner) and on global route's (its parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After global route
   * - ``clk``: sinks, insertion delay (ps)
     - 8,606, 226.9 to 514.0 (mean 387.5)
     - 8,606, 202.6 to 514.2 (mean 369.6)
   * - ``ring_clk``: sinks, insertion delay (ps)
     - 135, 110.9 to 185.2 (mean 178.9)
     - 135, 110.9 to 185.2 (mean 178.9)
   * - register clock pins over 60 ps
     - 0 of 7,984 (7 over 45 ps)
     - 0 of 7,984 (7 over 45 ps)
   * - port registers from the mean arrival (ps)
     - -49.9 to +22.6, mean 390.7, 1,351 registers
     - -44.6 to +40.6, mean 372.8

The clock-only trial showed the first placement of the port branches, at the
tap driver, leaving 134.5 ps of slew at ``credit_out_valid``'s clock pin over
a long wire; the branch buffer now goes halfway when the register is more
than 40 um away, and that pin is under 45 ps. The slowest clock pins are now
buffer inputs, not registers: the eight bank SRAMs' clock buffers on one
delay buffer of the root (126 to 192 ps at their inputs), and the clock port
itself (147 ps at ``clkbuf_0_clk``, with the constraints' driving cell).

The tree's hold repair spun for about 3,000 iterations on one scan input
(``gen_worker[2].u_worker.class_low[1]``, -52.8 ps, RSZ-0064), fed from
another worker whose gated branch is clocked 112 ps earlier, with 907 ps of
setup to spare. Two delay cells at the pin before global route took it to
+29.7 ps.

Global route
------------

No overflow; the fanout split, with the list of unused cells applied and
without BUFx2 and BUFx3, left the configuration bridge's register read at
-81 ps before the stage's repair (-288 ps without the list, -228 ps with it
but from BUFx2).

.. code-block:: none

   M2              214684        124677           58.07%             0 /  0 /  0
   M3              462136        237375           51.36%             0 /  0 /  0
   M4              587767        233362           39.70%             0 /  0 /  0
   M5              617658        211476           34.24%             0 /  0 /  0
   M6              470297         94924           20.18%             0 /  0 /  0
   M7              447608         55801           12.47%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 672612 um

Its setup repair stopped at -9.6 ps on estimated wires (RSZ-0062, margin
25 ps), and its hold repair met hold (+10.0 ps) after spinning on one worklist
entry's scan input for about 40 minutes.

Detailed route
--------------

Detailed routing started from global route's database on a pinned 12
threads, with the router settings of run 15. Its first iteration left 15,491
markers in 54.5 minutes with the machine to itself, against run 15's 18,073
in 63.0 minutes with other runs beside it (38.6 minutes on 14 threads alone in
run 14): barring the complex AND-OR cells took 14% of the markers away, not
most of them.

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 15491.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    316      0    324      0     26      0      8      0
   EOL                  0    513      0     72      0    136      0     28      0      3      0      1
   Metal Spacing       41    357      0    628      0    605      0    223      0     19      0      3
   Recheck             15   2753      0   1897      0    861      0    257      0     60      0     18
   Short                0    649     18    135      5    446     35    178      1     21      3      1
   eolKeepOut           0   3801      0    280      0    634      0    102      0     15      0      3
   [INFO DRT-0267] cpu time = 09:35:39, elapsed time = 00:54:28, memory = 21195.00 (MB), peak = 23597.95 (MB)

M2 end-of-line keep-out is still the largest class (3,801), with 5,861
markers still to be checked again. Which cells lie under the M2 markers now
has not been measured: the script that does it reads the router's final
report, which this route did not write.

The second iteration took the markers to 1,396 (run 15: 2,285) in 82.2
minutes, against run 15's 78.4 with other runs beside it:

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 1396.
   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0     59      0     30      0      6      0
   EOL                  0     72      7      0     26      0      3      0      0
   Metal Spacing       14     38    152      0     58      0     14      0      0
   Recheck              9    172     96      0      7      0      0      0      0
   Short                0     19     21      0     16      0      0      0      1
   eolKeepOut           0    402     46      0    116      0     12      0      0
   [INFO DRT-0267] cpu time = 15:01:10, elapsed time = 01:22:10, memory = 23451.49 (MB), peak = 26870.82 (MB)

The third iteration had reached 80% with 698 markers after 32.7 minutes
when the run was stopped, so the route did not end and wrote no final
marker report.

The first two iterations alone took 2 hours 17 minutes, so this route, like
run 15's, misses the two hours allowed for detailed routing. Fewer markers
did not make the iterations shorter; where their time goes was not measured.

What was not run
----------------

The finish stage, the timing and grid ECOs, the hand-off views, the sign-off
command, the project's own checks and the power runs were not run on this
variant, since its detailed route did not end. No figure of this record is a
signed or extracted one: every slack and slew above rests on the flow's wire
estimates.
