Run 18: the barred-cell flow from synthesis to sign-off
=======================================================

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
   make route VARIANT=h NUM_CORES=12     # stopped in the third iteration
   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/barred_cells.mk WORK_HOME=$PWD/build/flow \
     FLOW_VARIANT=h NUM_CORES=12 route   # again, to the end
   make final VARIANT=h TIMING_ECO=0 NUM_CORES=8
   signoff run signoff/yadkin_nfa.toml -D results=build/flow/results/asap7/yadkin_nfa/h -j 8 \
     --record --out build/signoff_h
   scripts/power_runs.sh build/flow/results/asap7/yadkin_nfa/h/6_final.v \
     build/flow/results/asap7/yadkin_nfa/h/6_final.spef build/checks_h/power
   make final VARIANT=h2 TIMING_ECO=0 NUM_CORES=6   # on a copy of h's results
   signoff run signoff/yadkin_nfa.toml -D results=build/flow/results/asap7/yadkin_nfa/h2 -j 8 \
     --record --out build/signoff_h2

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
threads, with the router settings of run 15. The first attempt was stopped in
its third iteration when the session's time ran out; a second attempt, from
the same database with the same settings and threads, ran to the end. Both
left the same markers after each of the iterations they shared (15,491 and
1,396), so the router repeats exactly at a fixed thread count.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers after it
     - Elapsed (min), first attempt
     - Elapsed (min), second attempt
     - Run 15 (min)
   * - 0
     - 15,491 (run 15: 18,073)
     - 54.5
     - 46.1
     - 63.0
   * - 1
     - 1,396 (2,285)
     - 82.2
     - 79.5
     - 78.4
   * - 2
     - 663 (1,599)
     - stopped at 80%
     - 35.5
     - 47.1
   * - 3
     - 10 (18)
     -
     - 16.7
     - 23.1
   * - 4
     - 0 (0)
     -
     - 2.4
     - 0.5

The second attempt shared the machine only with trials of 2 threads at the
lowest priority, and the first attempt's second iteration with a
continuous-integration run. The whole route took 3 hours 0 minutes (32.3
hours of processor time, 27.1 GB at its peak) against run 15's 3 hours 32
minutes, and ended with no marker, 549,422 um of wire and 689,065 vias.

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 15491.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    316      0    324      0     26      0      8      0
   EOL                  0    513      0     72      0    136      0     28      0      3      0      1
   Metal Spacing       41    357      0    628      0    605      0    223      0     19      0      3
   Recheck             15   2753      0   1897      0    861      0    257      0     60      0     18
   Short                0    649     18    135      5    446     35    178      1     21      3      1
   eolKeepOut           0   3801      0    280      0    634      0    102      0     15      0      3
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 32:16:15, elapsed time = 03:00:22, memory = 23048.15 (MB), peak = 27144.98 (MB)

M2 end-of-line keep-out is still the largest class after the first iteration
(3,801), with 5,861 markers to be checked again. Barring the complex AND-OR
cells took 14% of the first iteration's markers and 31 minutes of the route
away, but the second iteration took as long as run 15's, and the first two
iterations alone took 2 hours 6 minutes. The route misses the two hours allowed for detailed routing.

Where the time goes
~~~~~~~~~~~~~~~~~~~

The router follows a fixed schedule (the strategy table of OpenROAD's
detailed router, ``FlexDR.cpp``). Its first three iterations rip up and route
again every net in every window (``RipUpMode::ALL``); only from the fourth
does it route again just the nets around markers. The processor time of each
iteration, from the route log (``DRT-0267``), shows that the three full
passes are the route:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Rip-up
     - Markers before it
     - Elapsed (min)
     - Processor (h)
   * - 0
     - every net
     - none
     - 46.1
     - 8.6
   * - 1
     - every net
     - 15,491
     - 79.5
     - 14.9
   * - 2
     - every net
     - 1,396
     - 35.5
     - 6.2
   * - 3
     - around markers
     - 663
     - 16.7
     - 2.6
   * - 4
     - around markers
     - 10
     - 2.4
     - 0.1

The three full passes take 161 of the 180 minutes, while the marker-driven
third iteration took 663 markers to 10 in 17 minutes. The second pass costs
more than the first because the first pass's markers raise the maze cost
around them, not because more is left to route. So the marker count after
the first pass, which padding, the layer adjustments and the barred cells
lowered from 19,904 to 15,491, decides little of the route's time; the
number of nets and windows decides most of it. The two later full passes
took 1 hour 55 minutes. A schedule that goes to the marker-driven rows after
the first pass has no option in ``detailed_route`` itself, only its
single-step interface (``detailed_route -single_step_dr`` with
``drt::step_dr``), which run 19's ECO route uses. Whether a full route
converges that way from 15,491 markers, and in how long, was not tried.

Finish and threshold-voltage ECO
--------------------------------

``make final VARIANT=h TIMING_ECO=0 NUM_CORES=8`` took 17 minutes: the hold
step after global route again added no cell, then the extraction, the
threshold-voltage ECO of ``76d227e`` (``flow/vt_eco.tcl``), the grid ECO and
the finish stage. The timing ECO with its detailed route was not run. On the
extracted wires, with the flow's copy of the constraints:

.. code-block:: none

   worst slack max -23.58
   worst slack min 1.30
   vt: setup round 1, 44 cells swapped, worst setup 5.53, worst hold 1.30
   vt: hold round 1, 0 cells swapped, worst setup 5.53, worst hold 1.30
   vt_eco: finished, 44 setup and 0 hold swaps

16 pins stayed over the slew limit at SS (worst 375 ps at ``_85822_/B2``),
which this version of the stage did not look at.

The ECO was first tried on this run's global-route database (estimated wires,
margins of 25 ps for setup and 10 ps for hold). After ``replace_cell`` this
OpenSTA keeps stale delays and worst slacks, and it re-estimates the
parasitics of the replaced cell's nets: one round read -1,300 ps of setup and
a hold miss of -24.8 ps, where a full update with the parasitics loaded again
read +4.4 ps and +4.9 ps. Since ``76d227e`` each round of the stage therefore
loads the parasitics again and recomputes every delay
(``flow/vt_swap.tcl``). On that trial 350 swaps took setup from -9.6 to
+4.4 ps with hold unchanged, in 9 minutes.

Sign-off of variant ``h``
-------------------------

``signoff run signoff/yadkin_nfa.toml -D
results=build/flow/results/asap7/yadkin_nfa/h -j 8 --record --out
build/signoff_h`` took 31 minutes and ended SIGNOFF OPEN with 25 checks
passing. Routing, DRC, LVS, power, IR, the bench, coverage, mutants,
equivalence and gate simulation pass; slack, clocks and electrical stay open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 18, variant ``h``
   * - setup at SS, func (ps)
     - -53.9
     - +5.5 (TT +242.5, FF +280.3)
   * - hold, worst of both modes (ps)
     - -1.2 SS, -15.4 TT, -26.5 FF
     - -17.0 SS (1 endpoint), -11.7 TT (32), -11.6 FF (231)
   * - pins over the 320 ps slew limit
     - 42 SS, 10 TT, 9 FF
     - 16 SS (worst 375 ps), 5 TT, 1 FF
   * - port-register skew at SS (ps)
     - 66.5
     - 56.6 (3 of 1,351 over 50 ps)
   * - register clock pins over 60 ps at TT
     - 70 of 7,984 (worst 139.9 ps)
     - 11 of 7,984 (worst 104.0 ps)
   * - wire (um)
     - 527,209
     - 549,423
   * - cell area (um2)
     - 8,547.3
     - 8,723.0

Of the 231 hold misses at FF, 229 are through-bus inputs to
``u_credit_pipe.stage1_data`` D pins, behind their hold cells, and two are
scan inputs. The stage-one registers are clocked about 18 to 26 ps after
``u_ingress.descriptor_length[4]``, the register nearest the mean arrival
that sign-off takes as the budgets' reference at FF:

.. code-block:: none

   Startpoint: scan_in[14] (input port clocked by clk)
   Endpoint: u_credit_pipe.stage1_data[51]$_DFF_P_
   ...
      0.1989 ^ u_ingress.descriptor_length[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.1999 v scan_in[14] (in)
      0.2176 v scan_in_14_buffer/Y (BUFx2_ASAP7_75t_L)
      0.2309 v u_credit_pipe.stage1_data[51]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   ...
      0.1663 ^ gate_delay_0/Y (BUFx2_ASAP7_75t_L)
      0.1793 ^ gate_delay_14/Y (BUFx2_ASAP7_75t_L)
      0.1908 ^ u_credit_pipe.gen_group[0].u_stage1_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
      0.2087 ^ clkbuf_0_u_credit_pipe.gen_group[0].stage1_clock/Y (BUFx12_ASAP7_75t_L)
      0.2305 ^ clkbuf_3_6__f_u_credit_pipe.gen_group[0].stage1_clock/Y (BUFx12_ASAP7_75t_L)
      0.2317 ^ u_credit_pipe.stage1_data[51]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -0.0116   slack (VIOLATED)

The ECO had read hold at +1.3 ps because it loaded the flow's copy of the
constraints, whose budgets count from the register chosen when the tree was
built, not from the register nearest this layout's mean arrival. The port
skew's worst register, ``u_visited_filter.gen_context[1].gen_bank[4].slice[5]``,
is early (313.7 ps against a mean of 370.3 ps at SS) and has no SLVT cell
above it to give back, and ``scripts/check_port_skew.tcl`` reads the same
56.6 ps on the same register.

The project's own checks on the same database: scan shift (16 chains, 7,984
flops), four-state (0 unknown of 1,200 samples) and gating (98.6% of flops
gated, SLVT 1.9% of 65,549 cells) pass; port skew fails at 56.6 ps.

Second ECO version (variant ``h2``)
-----------------------------------

``ca17030`` makes the threshold-voltage ECO read the committed constraints
after the extracted parasitics, as sign-off does, and adds a slew round and a
clock-side hold round (``flow/vt_swap.tcl``). Variant ``h2`` is a copy of
variant ``h``'s results, logs and reports with their dates, so that ``make
final VARIANT=h2 TIMING_ECO=0 NUM_CORES=6`` started again at the ECO from
the same routed database and extraction; it took 25 minutes beside
variant ``h``'s sign-off.

.. code-block:: none

   worst slack max -23.58
   worst slack min -18.90
   vt: slew round 1, 5 cells swapped, worst setup -12.50, worst hold -18.90
   vt: 5 pins over the slew limit after the slew rounds
   vt: clock hold round 1, 348 registers below the hold margin
   vt: clock hold round 1, 50 cells swapped, worst setup -12.50, worst hold -13.92
   vt: clock hold round 2, 271 registers below the hold margin
   vt: setup round 1, 43 cells swapped, worst setup 6.37, worst hold -13.92
   vt: hold round 1, 0 cells swapped, worst setup 6.37, worst hold -13.92
   vt_eco: finished, 5 slew, 50 clock, 43 setup and 0 hold swaps

With the committed constraints the stage reads hold at -18.9 ps where it had
read +1.3 ps, close to sign-off's -17.0 ps. The clock round took the stage-one
gates of through-bus groups 1, 2, 3 and 7, their delay buffers and leaf
buffers, and leaf buffers of groups 0, 4 and 5, to SLVT. It stops at the first
cell above a register whose registers mostly meet hold, so group 0's gate,
with 7 of 72 registers missing, kept its LVT cells; the second round found no
cell to swap.

``signoff run signoff/yadkin_nfa.toml -D
results=build/flow/results/asap7/yadkin_nfa/h2 -j 8 --record --out
build/signoff_h2`` took 27 minutes beside a continuous-integration run and the
power runs, and ended SIGNOFF OPEN with 25 checks passing, the same checks as
variant ``h``. ``runs/signoff.csv`` holds its figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Variant ``h``
     - Variant ``h2``
   * - setup at SS, func (ps)
     - +5.5
     - +6.1 (TT +242.5, FF +281.0)
   * - hold at SS (ps, endpoints)
     - -17.0 (1)
     - -12.4 (1)
   * - hold at TT
     - -11.7 (32)
     - -8.6 (1)
   * - hold at FF
     - -11.6 (231, -981.7 in all)
     - -9.6 (28, -23.8 in all)
   * - pins over the 320 ps slew limit
     - 16 SS, 5 TT, 1 FF
     - 5 SS, 1 TT, 1 FF (worst 375 ps at ``_85822_/B2``)
   * - port-register skew at SS (ps)
     - 56.6
     - 56.0 (3 of 1,351 over 50 ps)
   * - register clock pins over 60 ps at TT
     - 11 (worst 104.0 ps)
     - 11 (worst 104.0 ps)
   * - SLVT cells
     - 1.9% (1,275 of 65,549)
     - 2.0% (1,329 of 65,549)

The hold misses left are the scan input ``scan_in[14]`` to
``u_credit_pipe.stage1_data[51]``'s SI pin at every corner (one port buffer
and no other cell on the path), and at FF 26 through-bus inputs to
``stage1_data`` of groups 0 and 5 and one scan input to
``u_worklist.candidate_index[8]``. The worst slew pin, ``_85822_/B2``, kept its
375 ps to the tenth of a picosecond although its driver ``place8564`` went to
SLVT; why was not traced. The other four (``place10529/A``, ``_54084_/A1``, ``_53614_/A1``,
``_60810_/A``) have drivers that the stage may not swap or that are SLVT
already. The clock slew pins and the early port register have no LVT-to-SLVT
swap that would help: the early register needs a slower clock path, and only
SLVT cells could be made slower.

The project's own checks on variant ``h2``: scan shift, four-state and gating
pass (SLVT 2.0%); port skew fails at 56.0 ps, as sign-off reads it.

Third ECO version (variant ``h3``)
----------------------------------

``625c599`` lets the clock-side hold round swap every LVT clock cell from a
register that misses hold up to the first cell with more than 80 registers
under it (a gated group has 72), in place of stopping at the first cell whose
registers mostly meet hold. Variant ``h3`` is another copy of variant ``h``'s
routed results; ``make final VARIANT=h3 TIMING_ECO=0 NUM_CORES=12`` took 20
minutes.

.. code-block:: none

   vt: clock hold round 1, 348 registers below the hold margin
   vt: clock hold round 1, 95 cells swapped, worst setup -12.50, worst hold -8.24
   vt: clock hold round 2, 10 cells swapped, worst setup -12.50, worst hold -8.24
   vt: setup round 1, 43 cells swapped, worst setup 6.41, worst hold -8.24
   vt_eco: finished, 5 slew, 105 clock, 43 setup and 1 hold swaps

Sign-off (``--out build/signoff_h3``, ``--record``) on variant ``h3``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Variant ``h2``
     - Variant ``h3``
   * - setup, func (ps)
     - +6.1 SS, +242.5 TT, +281.0 FF
     - +6.4 SS, +238.6 TT, +281.6 FF
   * - hold, both modes (ps)
     - -12.4 SS (1), -8.6 TT (1), -9.6 FF (28)
     - +2.8 SS, +0.3 TT, -3.5 FF (7 endpoints, -5.0 in all)
   * - pins over the 320 ps slew limit
     - 5 SS, 1 TT, 1 FF
     - 5 SS, 1 TT, 1 FF
   * - port-register skew at SS (ps)
     - 56.0
     - 54.8 (3 of 1,351 over 50 ps, the same early register)
   * - register clock pins over 60 ps at TT
     - 11 (worst 104.0 ps)
     - 11 (worst 104.0 ps)
   * - SLVT cells
     - 2.0%
     - 2.1% (1,383 of 65,549)

At FF the scan input ``scan_in[14]`` to ``u_credit_pipe.stage1_data[51]``
misses by 3.5 ps; the other six endpoints (five through-bus inputs and the
scan input to ``u_worklist.candidate_index[8]``) miss by 0.5 ps or less.
Sign-off ended SIGNOFF OPEN with the same 25 checks passing as on the other
variants; slack, clocks and electrical stay open, and ``runs/signoff.csv``
now holds variant ``h3``'s figures. The project's own checks on ``h3``: scan
shift, four-state and gating (SLVT 2.1%) pass, and port skew fails at
54.8 ps, as sign-off reads it.

Power
-----

``scripts/power_runs.sh`` on variant ``h``'s final netlist and parasitics
took 56 minutes beside the sign-off runs (models 20, simulation 34, analysis
1.4) and failed, as expected, on the partial-load budget:

.. code-block:: none

   window                  test        from ns   to ns  internal switching  leakage   cells  macros   total   pins  share
   full load               workload      32698   34898    12.926     9.746   0.1074  22.780  36.422  59.202 100.0%      -
   idle                    idle           5253    7453     1.569     1.181   0.1254   2.876  36.388  39.264 100.0%  12.6%
   partial, bus toggling   partial        5558    7758     9.118     7.562   0.1176  16.797  36.409  53.206 100.0%  73.7%
   partial, bus quiet      partial       15872   18072     2.979     2.116   0.1214   5.217  36.409  41.626 100.0%  22.9%
   POWER FAIL: partial, bus toggling is 73.7% of full load, over 45%

Sign-off's own power check passes on every variant (28.5 to 28.6 mW), and its IR
check reads 2.20% (15.4 mV) on VDD and 1.99% on VSS at 1.25 times full load
on variants ``h2`` and ``h3``, 0.20 points inside the 2.4% limit, with the grid of run 15.

What was not run
----------------

The timing ECO with its detailed route (``TIMING_ECO=1``) was not run on
either variant, so no delay cell was added after routing. The hand-off views
were not written for run 18. The power runs were made on variant ``h`` only.
Every
figure that includes the SRAMs rests on their typical-only views and is an
estimate.
