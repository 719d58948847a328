Run 20: the ECO's fixes ahead of the route, on the engine's gating RTL
======================================================================

Run 20 rebuilds the block from synthesis on an empty build folder, with the
fixes that run 19's timing ECO had placed after routing moved into the
clock-tree stage and the steps after global route, so that they cost no
second route:

- the clock-tree stage splits each clock leaf whose registers lie more than
  25 um from its driver, and delays each port register clocked more than
  35 ps (70% of the port window) before the mean arrival
  (``flow/cts_post.tcl``);
- global route's repair works to a 20% slew margin and a 10% capacitance
  margin (``flow/route_pre.tcl``);
- after global route, each register clock pin that its parasitics read over
  45 ps at the slow corner gets a buffer of its own (``flow/grt_clock.tcl``),
  and the hold step reads the committed constraints after the global-route
  parasitics, so that the port budgets count from the register nearest this
  layout's mean arrival, as sign-off counts them, and repairs hold again
  (``flow/grt_hold.tcl``).

Two variants went through placement, the clock tree and global route side by
side on 7 threads each: ``i`` on RTL ``9769514``, and ``j`` on the RTL of
``f6cd828``, whose visited-filter slices are clocked on checks alone and
whose ingress copies a waiting descriptor once (the engine attempt on
partial-load power). Variant ``j`` was the one routed.

.. code-block:: none

   make synth floorplan place VARIANT=i NUM_CORES=7       # RTL 9769514
   make synth floorplan place VARIANT=j NUM_CORES=7       # RTL f6cd828, beside it
   make cts grt VARIANT=i NUM_CORES=7
   make cts grt VARIANT=j NUM_CORES=7

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``i`` (RTL ``9769514``)
     - ``j`` (RTL ``f6cd828``)
   * - cells after synthesis
     - 53,942
     - 52,379
   * - flops
     - 7,984
     - 8,000
   * - cells after placement
     - 55,877
     - 53,864
   * - setup after placement, estimated wires (ps)
     - -9.76 (TNS -20.41)
     - +3.66 (TNS 0)

Variant ``i``'s placement repeats run 18's to the cell and the picosecond
(55,877 cells, -9.8 ps, TNS -20.4 ps), so the flow through placement repeats
on a new machine. Its synthesis count is the flow's own report of the same
netlist; run 18's table had 53,953 from another count.

Clock tree
----------

.. code-block:: none

   variant i:
   clock tree: 77 clock buffer moves towards their loads
   clock tree: 22 long leaves split, 34 registers on the new buffers
   clock tree: SRAM clock buffers lifted 47 levels in all
   clock tree: 3 early port registers delayed
   clock tree: port registers within -30.2 ps of the mean 390.7 ps (worst u_credit_pipe.credit_out_data[50]$_DFF_P_)
   worst slack min -52.84
   variant j:
   clock tree: 66 clock buffer moves towards their loads
   clock tree: 32 long leaves split, 60 registers on the new buffers
   clock tree: SRAM clock buffers lifted 30 levels in all
   clock tree: 73 early port registers delayed
   clock tree: port registers within 28.4 ps of the mean 414.8 ps (worst u_ingress.write_keep[2]$_DFF_P_)
   worst slack max 24.39
   worst slack min 7.11

The stage took 26.6 minutes on variant ``i`` and 23.0 on ``j``. On ``i`` the
three early port registers were the ones that run 18 left early, and the
port registers end within 30.2 ps of the mean, against 49.9 ps on run 18's
tree. Its hold repair again stopped at -52.8 ps on the worker scan input
that run 18's did (RSZ-0064), which the delay-cell step mends. On ``j`` 72 of
the 73 delayed registers are one stage-two group of the through bus,
``credit_out_data[216]`` to ``[287]``, 46.5 to 48.4 ps early, each with its
own BUFx2: one buffer ahead of the group's clock gate would have done the
same with one cell, which the stage does not yet try for stage-two gates.

Global route
------------

Variant ``j``'s first global route (23.4 minutes on 7 threads) had no
overflow and 638,181 um of wire (run 18: 672,612 um), setup +5.89 ps and hold
+10.01 ps on its estimates. ``scripts/report_clock_tree.tcl`` on it
(placement estimates) found the port registers within -28.0 to +39.9 ps of
the mean, none over 50 ps, but five register clock pins over 60 ps, all on
two of the clock-tree stage's leaf-split buffers. Each had taken far
registers on opposite sides of its driver: ``leaf_split_5`` drove
``u_worklist.replay`` 62 um east of it and three step-control registers
27 um west, from beside the driver, and global route's parasitics read
``replay``'s clock pin at 147.3 ps at the slow corner. A detailed route had
started on this database; it was stopped after 11 minutes, and
``flow/grt_clock.tcl`` was added: each register clock pin over 45 ps at the
slow corner on global-route parasitics, with the other slow pins of its net
within 15 um and the registers within 8 um of them, gets a BUFx4 halfway
between the net's driver and their centre. Global route was then run again
from the clock tree's database, with the clock step ahead of the hold step,
as ``make grt`` runs them.

The second global route (``make grt VARIANT=j NUM_CORES=12``) took 21.9
minutes and gave the same wire to the micrometre (638,181 um), so the stage
repeats from 7 to 12 threads. Its usage, with no overflow on any layer:

.. code-block:: none

   M2              214598        122813           57.23%             0 /  0 /  0
   M3              462136        229718           49.71%             0 /  0 /  0
   M4              587767        225105           38.30%             0 /  0 /  0
   M5              617658        194655           31.52%             0 /  0 /  0
   M6              470297         87912           18.69%             0 /  0 /  0
   M7              447608         45051           10.06%             0 /  0 /  0

The clock step and the hold step after it:

.. code-block:: none

   grt_clock: worst register clock slew 147.3 ps at u_worklist.replay$_SDFFE_PN0P_/CLK before
   grt_clock: grt_clock_0 drives 1 registers of leaf_split_5_net from (85.5, 44.3)
   grt_clock: grt_clock_1 drives 3 registers of leaf_split_5_net from (45.5, 54.3)
   grt_clock: grt_clock_2 drives 1 registers of leaf_split_22_net from (98.6, 87.9)
   grt_clock: grt_clock_3 drives 3 registers of leaf_split_22_net from (115.7, 112.0)
   grt_clock: finished, 4 clock buffers, 8 registers moved
   grt_hold: clk budgets from u_visited_filter.gen_context[1].gen_bank[2].gen_entry[1].entry_row[4]$_DFF_P_/CLK, mean 420.6 ps at the slow corner
   grt_hold: worst register clock slew 44.7 ps at u_visited_filter.new_row[16]$_DFF_P_/CLK
   worst slack min 3.71
   worst slack max 5.64
   ...
   worst slack min 10.01
   worst slack max 5.70
   grt_hold: finished, 7 cells from the hold repair, 0 delay cells

The four buffers took the worst register clock pin from 147.3 ps to 44.7 ps
at the slow corner on global-route parasitics, and the moved registers' hold
(+3.7 ps) was repaired to the 10 ps margin with seven cells. A session on the
same database with the committed constraints found no pin over the slew or
capacitance limits at the slow corner on global-route parasitics.

Variant ``i``'s global route was stopped in its hold repair when ``j`` was
chosen, so ``i`` has no figure after the clock tree.

Detailed route
--------------

.. code-block:: none

   make route VARIANT=j NUM_CORES=14
   make final VARIANT=j TIMING_ECO=0 NUM_CORES=12
   make views VARIANT=j TIMING_ECO=0 NUM_CORES=4
   signoff run signoff/yadkin_nfa.toml -D results=build/flow/results/asap7/yadkin_nfa/j -j 8 --record \
     --out build/signoff_j
   RESULTS=build/flow/results/asap7/yadkin_nfa/j sh scripts/own_checks.sh   # beside it

Detailed routing ran alone on a pinned 14 threads with the stock schedule
and ended with no marker in 1 hour 53 minutes (1:55 for the whole stage,
peak 27.3 GB), against run 18's 3 hours on 12 threads:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers after it
     - Elapsed (min)
     - Run 18 (min, 12 threads)
   * - 0
     - 15,040
     - 29.9
     - 46.1
   * - 1
     - 1,455
     - 44.2
     - 79.5
   * - 2
     - 715
     - 24.5
     - 35.5
   * - 3 to 5
     - 4, 4, 0
     - about 14
     - 19.1

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 15040.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    268      0    228      0     28      0     11      0
   EOL                  0    446      0     58      0    127      0     14      0      0      0      0
   Metal Spacing      451    282      0    581      0    522      0    234      0     19      0      0
   Recheck             13   3031      0   1883      0    765      0    199      0     27      0      6
   Short                0    709     17    146      6    390     37    180      4     67      0      2
   eolKeepOut           0   3441      0    238      0    538      0     69      0      3      0      0
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 23:15:16, elapsed time = 01:53:12, memory = 21446.56 (MB), peak = 26637.91 (MB)

The marker count after the first iteration hardly moved (15,491 on run 18),
so the shorter route comes from the two extra threads and from 5% less
wire (638,181 um globally against 672,612 um), not from fewer markers.
Whether the shorter wire comes from the RTL of ``f6cd828`` or from the clock
tree's new steps was not separated, since variant ``i`` was not routed.

Finish
------

The finish (``make final``, 21 minutes) ran the threshold-voltage ECO on the
router's extraction with the committed constraints, and it found nothing to
do:

.. code-block:: none

   worst slack max 11.35
   worst slack min 4.46
   vt: slew round 1, 0 pins over the limit
   vt: clock hold round 1, 0 registers below the hold margin
   vt: setup round 1, 0 cells swapped, worst setup 11.35, worst hold 4.46
   vt_eco: finished, 0 slew, 0 clock, 0 setup and 0 hold swaps

The hand-off views took 7 minutes.

Sign-off
--------

The sign-off command ran for 31 minutes beside the project's own checks and
ended SIGNOFF FAIL with 24 checks passing. Slack, clocks and electrical
failed only because ``signoff/pending`` still held run 18's rows for them,
with nothing under those rows left to fail; the IR check failed on VDD.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18, variant ``h3``
     - Run 20, variant ``j``
   * - setup, func (ps)
     - +6.4 SS, +238.6 TT, +281.6 FF
     - +11.4 SS, +219.9 TT, +265.5 FF
   * - hold, both modes (ps)
     - +2.8 SS, +0.3 TT, -3.5 FF (7 endpoints)
     - +11.5 SS, +9.5 TT, +4.5 FF
   * - pins over the 320 ps slew limit
     - 5 SS, 1 TT, 1 FF (worst 375 ps)
     - none (worst 281.7 ps at SS)
   * - port-register skew (ps)
     - 54.8 SS
     - 37.9 SS, 31.8 TT, 28.1 FF, worst ``credit_out_valid`` (late)
   * - register clock pins over 60 ps at TT
     - 11 of 7,984 (worst 104.0 ps)
     - none of 8,000 (worst 33.9 ps)
   * - IR drop at 1.25 times full load
     - 2.20% VDD, 1.99% VSS
     - 2.71% VDD (19.0 mV), 2.10% VSS
   * - wire (um)
     - 549,423
     - 517,610
   * - cell area (um2)
     - 8,723.0
     - 8,497.2
   * - sign-off power (mW)
     - 28.5
     - 27.2

Worst paths, from the command's report:

.. code-block:: none

   setup/func/SS 0.011353 ns, u_worklist.replay$_SDFFE_PN0P_/QN to u_worklist.candidate_row[2]$_DFF_P_/D
   hold/func/FF 0.004463 ns, u_config_bridge.cfg_wdata[11]$_DFF_P_/QN to u_class_map.u_sram/wd_in[11]
   port_skew/func/SS/clk 0.03792 ns (at most 0.05), u_credit_pipe.credit_out_valid$_DFF_P_/CLK at 0.4154, mean 0.3775
   slew/func/TT 33.873 ps (at most 60), u_worklist.gen_context[1].gen_half[0].gen_entry[31].entry_node[2]$_DFF_P_/CLK
   fail drop/VDD: 2.7101 % (at most 2.4), 19 mV at place10931 (71.064, 115.83)

Routing, DRC, LVS, power, the bench (6.04 cycles per byte), coverage,
mutants, equivalence and gate simulation pass. The project's own checks pass:
scan shift, four-state on the RTL and the final netlist, gating (98.6% of
8,000 flops gated, SLVT 1.5% of 61,476 cells) and port skew (37.9 ps, the same
figure and register as sign-off).

The IR miss
-----------

The worst VDD point lies among the BUFx2 cells that the clock tree's
early-port step put at the clock pins of the stage-two registers of
through-bus group 3: 22 of the 73 ``port_delay`` buffers lie within 6 um of
``place10931``, with 731 cells in all, and the VSS worst point is one of
them (``port_delay_68``). Each buffer switches twice a cycle at full load,
and this spot is 35 to 50 um from the nearest VDD bump landing, where run
18, with the same grid and no such buffers, read 2.20%. One delay buffer
ahead of the group's clock gate would move the 72 registers together with
one cell. That needs the clock tree built again and a new route, which did
not fit in this run, so the miss stays open with its figure.

A second run of the affected checks with run 18's rows removed from
``signoff/pending`` (``--only lock,slack,clocks,electrical,ir --out
build/signoff_j_pending``) passed slack (36 of 36 items), electrical (13 of
13) and clocks (16 of 16), and read IR as OPEN under its new pending row:

.. code-block:: none

   PASS  electrical   13 of 13 items passed, 282 s
   PASS  slack        36 of 36 items passed, 283 s
   OPEN  ir           1 of 2 items passed, 970 s
   PASS  clocks       16 of 16 items passed, 1221 s

With the other 24 checks of the whole run passing, IR is the one sign-off
check left open on this database. The project's own power check fails on
partial load (below).

Power
-----

``scripts/power_runs.sh`` on variant ``j``'s final netlist and parasitics, as
part of ``scripts/own_checks.sh`` beside the sign-off command, took about
95 minutes (models 26, simulations 66 with the partial and workload runs
side by side, analysis 1.5):

.. code-block:: none

   window                  test        from ns   to ns  internal switching  leakage   cells  macros   total   pins  share
   full load               workload      32698   34898    12.117     9.274   0.0991  21.490  36.422  57.912 100.0%      -
   idle                    idle           5253    7453     1.499     1.124   0.1148   2.737  36.388  39.125 100.0%  12.7%
   partial, bus toggling   partial        5558    7758     8.208     7.100   0.1086  15.417  36.409  51.826 100.0%  71.7%
   partial, bus quiet      partial       15872   18072     2.570     1.930   0.1117   4.611  36.409  41.020 100.0%  21.5%
   POWER FAIL: partial, bus toggling is 71.7% of full load, over 45%

Against run 18 (RTL ``9769514``), partial load with the bus quiet fell from
5.22 mW to 4.61 mW (22.9% to 21.5%) and with the bus toggling from 16.80 mW
to 15.42 mW (73.7% to 71.7%); full load fell from 22.78 to 21.49 mW and idle
stayed at 12.7% against its 15%. This is the engine attempt on the
partial-load budget: the filter slices no longer open their gates on every
clear, and the ingress no longer copies a waiting descriptor each cycle. The
two runs differ in the whole layout as well, so the saving is not the RTL
change's alone; an instance split of the new figures was not made. The bus
still sets a floor above the budget, and the budget stays missed.
