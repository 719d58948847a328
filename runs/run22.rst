Run 22: make signoff from a clean checkout, every check but the VDD drop
=========================================================================

Run 22 is ``make signoff`` from a clean clone of commit ``58330d5`` (RTL of
``f6cd828``) on an empty build folder, with each stage on the thread count
that the Makefile pins. It repeats run 21's stages and carries them through
the finish, the hand-off views, the sign-off command and the project's own
checks. The whole target took 3 hours 8 minutes of wall-clock time and
failed, because the sign-off command failed on the VDD drop and the own
power check on the partial-load budget.

.. code-block:: none

   git clone <repository> && cd <clone> && ln -s /var/cache/... build
   make signoff

.. code-block:: none

   FAIL  ir           1 of 2 items passed
         fail drop/VDD: 2.725 % (at most 2.4), 19.1 mV at place10931 (71.064, 115.83)
   SIGNOFF FAIL yadkin_nfa (not signed off): 28 passed; failed: ir; not applicable:
         frozen, antenna, rebuilt, levels, faults

   PASS scan_shift, four_state_rtl, four_state_final, gating, port_skew
   FAIL power (partial, bus toggling is 71.7% of full load, over 45%)

Every timing, clock, slew, routing, DRC, LVS, equivalence, coverage, mutant
and bench check passed. The signoff/pending file held only the partial-load
row, which the command does not read, so the failing drop had no row.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time (min:s)
     - Figures
   * - synthesis, floorplan, placement
     - 18:16:46
     - 10:12
     - 
   * - clock tree
     - 18:29:38
     - 12:27
     - 2 gate buffers, 0 per-register buffers, port registers within 28.0 ps
       of the mean (the same lines as run 21)
   * - global route, clock pins, hold
     - 18:45:51
     - 16:13
     - no overflow; 6 clock buffers on 11 registers, 8 hold cells; setup
       -0.36 ps, hold +10.01 ps
   * - detailed route, 14 threads
     - 20:06:04
     - 1:19:58
     - markers after each iteration 15,089, 1,358, 846, 6, 2, 2, 0 (21:02,
       30:22, 15:54, 7:47, 0:19, 0:05, 3:16); 517,682 um, 656,649 vias
   * - threshold-voltage ECO, grid, finish
     - 20:18:38
     - 12:34
     - 4 clock-hold swaps; setup +10.58 ps, hold +6.36 ps on the extraction
   * - hand-off views
     - 20:21:33
     - 2:55
     - 
   * - sign-off command, -j 8
     - about 20:42
     - 20:38
     - as below
   * - own checks, power runs last
     - 21:14:39
     - 53:06
     - models 16:07, netlist simulations 33:11, power analysis 0:43

Run 21 took 19:55 for the clock tree, 17:32 for global route and 1:56:47 for
detailed route on the same thread counts. The router's first iteration left
15,089 markers against run 21's 15,108, so the router did not repeat
exactly, though every stage before it printed the same figures.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20 (variant ``j``)
     - Run 22
   * - setup, func, SS / TT / FF (ps)
     - +11.4 / +219.9 / +265.5
     - +10.5 / +216.1 / +263.0
   * - hold, func, SS / TT / FF (ps)
     - +11.5 / +9.5 / +4.5
     - +18.4 / +11.2 / +6.4
   * - port-register skew, SS / TT / FF (ps)
     - 37.9 / 31.8 / 28.1
     - 37.0 / 27.2 / 23.7
   * - register clock slew at TT (ps, limit 60)
     - 33.9
     - 36.8
   * - worst slew at SS (ps, limit 320)
     - 281.7
     - 289.9
   * - router markers, DRC beyond stock rules, LVS shorts
     - 0, 0, 0
     - 0, 0, 0
   * - IR drop at 1.25 times full load, VDD / VSS
     - 2.71% / 2.10%
     - 2.725% (19.1 mV) / 2.075% (14.5 mV)
   * - cells at the end, cell area (um2)
     - 61,476, 8,497.2
     - 61,326, 8,485.6
   * - sign-off power (mW, SRAMs from the typical-only views: an estimate)
     - 27.2
     - 27.2

.. code-block:: none

   setup/func/SS 0.010514 ns, u_worklist.scan_context$_SDFFE_PN0P_/QN to u_worklist.candidate_index[29]$_DFF_P_/D
   hold/func/FF 0.00636 ns, u_visited_filter.new_row[54]$_DFF_P_/QN to u_worklist.gen_context[0].gen_half[0].gen_entry[31].entry_node[8]$_DFF_P_/D
   port_skew/func/SS/clk 0.037022 ns (at most 0.05), u_credit_pipe.credit_out_data[178]$_DFF_P_/CLK at 0.3542, mean 0.3912
   slew/func/TT 36.846 ps (at most 60), u_worklist.gen_context[1].gen_half[1].gen_entry[15].entry_node[1]$_DFF_P_/CLK
   drop/VSS: 2.0753 % (at most 2.4), 14.5 mV at u_credit_pipe.credit_out_data[165]$_DFF_P_ (51.273, 128.52)

Power (``scripts/power_runs.sh`` at TT with the routed parasitics, standard
cells only): full load 21.448 mW, idle 12.7% against 15%, partial load with
the through bus toggling 71.7% against 45%, and 21.4% with the bus quiet.

The VDD drop
------------

The drop did not move with the clock-tree change: run 20, with 72 delay
buffers on one stage-two group, read 2.71% at the same cell, and run 22,
without them, 2.725%. The sign-off command's voltage file shows why. Of
171,209 cell pins on VDD, 35 lie below the limit, all in three rows
(y = 115.56 to 116.37 um) between x = 70.4 and 75.0 um, and the next worst
region of the die reads 16.6 mV. These three rows lie above node bank 3
(top edge 114.24 um, halo 1.08 um) and begin at the east halo of the class
map (x = 69.36 + 1.0 um), which stands 1.9 um taller than the bank. The core
M5 straps are cut by both macros' halos, so the nearest VDD strap that
reaches these rows stands at x = 78.19 um, and their west ends are fed over
7.8 um of M1 and M2 rail (0.018 um wide). The cells there are 16 ``BUFx3``
repeaters on the through bus's output paths, ahead of their port buffers,
and 5 ``BUFx5`` that drive the visited filter's ``new_row`` bits to the
worklist, all switching in most cycles at full load. Run 18 read 2.20% with
the same grid; its placement at this spot was not compared, since its
database is no longer on this machine.

Fix and estimate
----------------

``flow/pdn.tcl`` now puts one more M5 pair over the first cells of those
rows (its offset is taken from the class map's edge and halo) and M6
straps every 5.4 um in place of 10.8, since the 0.12 um M5 straps are fed
only where M6 crosses them, and the north band's second worst point lies
between crossings. Neither change has been through a routed run. To judge
them, each was drawn by pdngen on a copy of run 22's final database, signal
wires ignored, and ``signoff run --only ir`` read each copy:

.. list-table::
   :header-rows: 1

   * - Grid on run 22's database
     - VDD
     - VSS
     - Worst VDD point
   * - as routed
     - 19.1 mV (2.725%)
     - 14.5 mV
     - (71.1, 115.8)
   * - one M5 pair at x = 70.64 um
     - 16.3 mV (2.33%)
     - 14.3 mV
     - (52.0, 128.8)
   * - that pair and M6 every 5.4 um
     - 12.55 mV (1.79%)
     - 12.3 mV
     - (52.0, 128.8)
   * - that pair and M5 every 5.4 um (not adopted)
     - 10.7 mV (1.53%)
     - 9.1 mV
     - (54.1, 128.8)

M5 carries twice the signal wire of M6 (106,371 um against 50,869 um), so
the finer M5 mesh was not adopted. These copies are not valid layouts, since
the new straps overlap routed wires, and the figures are estimates for the
next routed run to confirm.

Open
----

- The VDD drop stays in ``signoff/pending`` with this run's figure until a
  routed run with the new grid measures it.
- Partial-load power with the bus toggling, 71.7% against 45%
  (``runs/power_partial.rst``).
