Run 30: release 1.0, make signoff from a clean checkout, SIGNOFF PASS
=====================================================================

Run 30 is ``make signoff`` from a clean clone of commit ``f50576e``, the
release commit, on an empty build folder, with each stage on the thread count
that the Makefile pins. Its RTL is that of ``b6c3401``: run 26's RTL with the
three narrowed engine enables of ``runs/engine_gating.rst``. Its flow adds the
setup repair of global route's hold step (``b96e1f7``) to run 26's. The
sign-off command gave SIGNOFF PASS with 29 checks passed, and the project's
own checks passed except the partial-load power budget, so the target ended
with status 2. The whole target took 3 hours 17 minutes of wall-clock time.

.. code-block:: none

   git clone <repository> && cd <clone> && git checkout f50576e
   ln -s /var/cache/... build
   make signoff

.. code-block:: none

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS yadkin_nfa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS scan_shift
   PASS four_state_rtl
   PASS four_state_final
   PASS gating
   PASS port_skew
   POWER FAIL: partial, bus toggling is 71.6% of full load, over 45%

The release bars were then run on the same results with an output folder of
their own, ``signoff run signoff/yadkin_nfa.toml -D results=... --release``,
and gave the same verdict and figures:

.. code-block:: none

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS yadkin_nfa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The partial-load budget is measured by the project's own power check, not
by the sign-off command, so the release bars do not judge it.

Stage times
-----------

The run had the machine to itself until detailed routing ended. A second
detailed route (variant ``trunk``, ``runs/power_attempts.rst``) then started
beside the finish and the sign-off command, at a lower priority, and was
killed for lack of memory 31 minutes later. Sign-off and the own checks ran
their full course. The machine has 47 GB, and this run's router alone peaked
at 27.3 GB.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time (min:s)
     - Figures
   * - synthesis, floorplan, placement
     - 00:11:15
     - 11:15
     - 52,556 cells synthesized
   * - clock tree
     - 00:27:20
     - 16:05
     - port registers within 34.2 ps of the mean 413.5 ps; 28 delay buffers
       ahead of port gates and 3 ahead of gates with early port registers
   * - global route, clock pins, hold
     - 00:47:41
     - 20:21
     - no overflow; 6 clock buffers on 17 registers; setup -0.47 ps, then
       +25.2 ps after the setup repair, and +22.8 ps with hold at +10.0 ps
       after the hold repair (28 cells)
   * - detailed route, 14 threads
     - 02:11:27
     - 1:23:46
     - markers after each iteration 15,423, 1,438, 676, 3, 0; 521,920 um,
       665,649 vias; peak 27.3 GB
   * - threshold-voltage ECO, grid, finish
     - 02:27:14
     - 15:47
     - 38 clock swaps for hold, none for setup
   * - hand-off views
     - 02:30:23
     - 3:09
     -
   * - sign-off command, -j 8
     - 02:48:05
     - 17:38
     - as below
   * - own checks, power runs last
     - 03:16:45
     - 46:18
     - models 12:27, netlist simulations 29:34, power analysis 0:54

Global route's legalized layout missed setup by 0.47 ps after the clock-pin
buffers, so the hold step repaired setup again before hold, as ``b96e1f7``
intends, and reached the detailed route with 22.8 ps to spare. The routed
database, extracted, read +9.7 ps of setup and -6.7 ps of hold. The
threshold-voltage ECO swapped 38 LVT clock cells above the 10 registers that
missed hold to SLVT and took hold to +2.6 ps on the ECO's own reading, which
sign-off repeated at FF.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26
     - Run 30
   * - setup, func, SS / TT / FF (ps)
     - +5.3 / +212.7 / +260.2
     - +9.4 / +207.4 / +253.7
   * - hold, func, SS / TT / FF (ps)
     - +19.3 / +13.9 / +6.1
     - +16.3 / +10.2 / +2.6
   * - setup and hold, shift, SS (ps)
     - +328.0, +19.3
     - +307.4, +16.3
   * - port-register skew, SS / TT / FF (ps, limit 50)
     - 43.3 / 36.5 / 34.9
     - 29.0 / 28.7 / 31.7
   * - register clock slew at TT (ps, limit 60)
     - 32.7
     - 35.4
   * - worst slew at SS (ps, limit 320)
     - 270.7
     - 301.8
   * - router markers, DRC beyond stock rules, LVS shorts
     - 0, 0, 0
     - 0, 0, 0
   * - IR drop at the full-load workload, VDD / VSS (limit 2.4%)
     - 1.724% (12.1 mV) / 1.708% (12.0 mV)
     - 1.785% (12.5 mV) / 1.893% (13.3 mV)
   * - cells at the end, cell area (um2)
     - 61,634, 8,510.6
     - 61,767, 8,517.6
   * - mutants caught, all / control
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - sign-off power (mW, SRAMs from the typical-only views: an estimate)
     - 27.4
     - 27.2

.. code-block:: none

   setup/func/SS 0.009381 ns (at least 0), u_worklist.gen_context[1].pointer_value$_SDFFE_PN0P_/QN to u_worklist.candidate_index[21]$_DFF_P_/D
   hold/func/FF 0.002612 ns (at least 0), u_visited_filter.gen_context[0].gen_result[6].checked_row[5]$_DFF_P_/QN to u_worklist.gen_context[0].gen_half[0].gen_entry[28].entry_node[8]$_DFF_P_/D
   port_skew/func/FF/clk 0.031696 ns (at most 0.05), u_credit_pipe.credit_out_valid$_DFF_P_/CLK at 0.2535, mean 0.2218; 0 of 1352 port registers over
   slew/func/TT 35.37 ps (at most 60), u_worklist.gen_context[0].gen_half[0].gen_entry[12].entry_node[2]$_DFF_P_/CLK; 0 of 8000 pins over
   slew/func/SS 0 pins over; worst u_credit_pipe.credit_out_data[554]$_DFF_P_/D 0.3018 ns (at most 0.32)
   drop/VDD 1.7846 % (at most 2.4), 12.5 mV at place11192 (62.802, 129.87)
   drop/VSS 1.893 % (at most 2.4), 13.3 mV at place10043 (126.198, 131.22)

Setup gained 4.1 ps over run 26, where global route had ended 8.2 ps short
and the ECO closed the gap with 194 swaps. Port skew fell from 43.3 to
31.7 ps. Hold at FF fell to +2.6 ps, the least margin of any signed-off
figure, on a path from a filter result row into a worklist entry. The
worst-drop points on both rails lie in the north band of stage-one registers.
The record check passed against ``runs/signoff.csv`` (run 20's figures), so
that file was not renewed.

Hand-off views
--------------

``python3 scripts/check_views.py --views build/flow/views`` on run 30's views:

.. code-block:: none

   match: slow view: mean clk arrival 331.0 ps within the view's clock tree paths 271.0 to 538.5 ps
   match: slow setup: worst credit_in_valid -76.4 ps + mean arrival 331.0 ps = 254.6 ps against 420.0 ps left, margin 165.4 ps (577 ports)
   match: fast hold: worst credit_in_valid 142.2 ps - mean arrival 199.9 ps = -57.7 ps against -8.0 ps left, margin 49.7 ps (577 ports)
   PASS: check_views: 55 matches, 0 mismatches, 16 items not compared

``sh tests/cases/views_wrong.sh build/flow/views`` failed the check on each of
its four damaged copies, as required (``views_wrong: 4 passed, 0 failed``).

Own checks
----------

.. code-block:: none

   PASS: scan shift: 16 chains, 8000 flops, 160 bits each intact
   PASS: four-state 6_final.v: 0 unknown of 1200 samples
   PASS: gated flops 98.6% (7889 of 8000), at least 92%
   PASS: slvt cells 1.6% (990 of 61767), at most 28%
   PASS: port skew 29.0 ps from the mean arrival 396.4 ps (1352 port registers, worst u_credit_pipe.credit_out_data[481]$_DFF_P_/CLK), at most 50 ps

.. code-block:: none

   window                  test        from ns   to ns  internal switching  leakage   cells  macros   total   pins  share
   full load               workload      32698   34898    12.005     9.340   0.1015  21.446  36.422  57.868 100.0%      -
   idle                    idle           5253    7453     1.530     1.202   0.1174   2.850  36.388  39.238 100.0%  13.3%
   partial, bus toggling   partial        5558    7758     8.061     7.181   0.1111  15.354  36.409  51.763 100.0%  71.6%
   partial, bus quiet      partial       15872   18072     2.549     1.971   0.1141   4.634  36.409  41.043 100.0%  21.6%

The project's port-skew script reads 29.0 ps at SS, as sign-off does at SS.
Idle meets its 15% budget at 13.3%. Partial load with the through bus
toggling reads 71.6% against 45% and stays the one open item
(``signoff/pending``). Split by kind of cell (``scripts/power_instances.tcl``
and ``scripts/power_branches.py`` on each window's activity), the bus draws
10.74 mW in both windows that toggle it, 50.1% of full load, and the engine
4.61 mW at partial load against run 26's 4.66 mW. The narrowed enables took
the engine's gated branches and registers from 1.13 to 1.03 mW at partial
load, while its clock leaf buffers rose from 1.01 to 1.08 mW. The macro
column rests on the typical-only SRAM views and is an estimate.

Placement figures read after the release
----------------------------------------

These were read on copies of the run's databases and parasitics, not on the
release folder itself. Utilization comes from the project's port-skew
script, which reports the floorplan's and the placement's databases of the
variant that it checks, and repeats the port skew of the own checks:

.. code-block:: none

   PORT_SKEW_DB=<copy>/6_final.odb PORT_SKEW_SPEF=<copy>/6_final.spef \
     openroad -no_init -no_splash -threads 2 -exit scripts/check_port_skew.tcl

   utilization: 2_floorplan 50.8%
   utilization: 3_place 51.4%
   PASS: port skew 29.0 ps from the mean arrival 396.4 ps (1352 port registers, worst u_credit_pipe.credit_out_data[481]$_DFF_P_/CLK), at most 50 ps

An OpenROAD session on the final database (its query was not kept) counted
the through-bus registers against the two exclusive regions of
``flow/floorplan.tcl``, the north band at y = 130.41 to 133.65 um and the
south band at y = 2.16 to 5.40 um:

.. list-table::
   :header-rows: 1

   * - Registers
     - Outside their band
     - Where they lie (y, um)
   * - stage one, bits 0 to 287
     - 137 of 288
     - 122.58 to 133.38
   * - stage one, bits 288 to 575
     - 39 of 288
     - 129.33 to 133.38
   * - stage two, bits 0 to 287 (groups 0 to 3)
     - 288 of 288
     - 108.27 to 131.49
   * - stage two, bits 288 to 575 (groups 4 to 7)
     - 72 of 288
     - 2.43 to 7.29

Stage two's groups 0 to 3 lie in the north of the block, although every one
of their registers belongs to the south band's region, and their output
pins lie at the same x on the south edge, so the crossing of those 288 bits
lies on the output path. Global placement (``3_3_place_gp.odb``) already
put them there, and the later stages kept them. Why the placer left the
region was not traced. ``doc/layout_place.png`` shows it.

An OpenSTA session at SS with the run's SPEF and the functional constraints
read the slew at the SRAM clock pins and at the inputs of the buffers that
drive them. The four west banks' and the class map's buffers hang on
``clkbuf_regs_0_clk`` and see 154 to 181 ps and 123 ps at their inputs; the
east banks' hang on ``delaybuf_51_clk`` and see 83 to 92 ps. The SRAM clock
pins see 37 to 40 ps. The clock tree's and global route's hold repairs did
not spin on this run, and their logs hold no RSZ-0064 line.

Open
----

- Partial-load power with the bus toggling, 71.6% against 45%.
- Hold at FF has 2.6 ps of margin.
- Stage two's groups 0 to 3 lie outside their band, in the north of the block.
