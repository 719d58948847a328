ECOs on the routed block and the whole sign-off
===============================================

Runs 10 and 11 start from run 9's routed database (``b`` variant, 3,208
router violations). Run 10 is the timing ECO of ``flow/eco.tcl``, which was
stopped in its detailed route. Run 11 rebuilds the supply grid above M7 on
run 9's routing, writes the GDS and the hand-off views, and is the first whole
``make signoff`` run.

Run 10: timing ECO
------------------

``flow/eco_extract.tcl`` extracted run 9's routed database in a session of its
own, because extraction drops the router's patches from the database in
memory. ``flow/eco.tcl`` read that SPEF at both corners. Its starting slack
matched the sign-off's figures on run 9 closely:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO start (flow, extracted)
     - Sign-off on run 9
   * - setup, func, SS (ps)
     - -25.69
     - -25.7
   * - hold (ps)
     - -19.67
     - -15.1
   * - worst slew (ps)
     - 385
     - 456

The ECO raised the ten port registers that were clocked 41 to 62 ps after the
mean arrival of 358.4 ps (the stream valids, ``u_core_reset_sync.second_stage``
and the through bus's valid stages) one level up their branch, buffered the
95-load net once, and added 111 hold buffers. Setup repair worked 46 endpoints
to +3.6 ps, with hold at +5.0 ps, on the extracted parasitics and placement
estimates for the new nets. Legalization with every unchanged cell locked moved
nothing by more than 2.4 um, and 909 nets had their wires removed for
rerouting.

The incremental detailed route did not converge:

.. code-block:: none

   iteration  time    markers  M1 spacing  M2 spacing  M2 end-of-line keep-out
   0          44 min  6,812    835         1,306       1,725
   1          42 min  4,839    834         1,250       1,512

Each iteration visited the whole die, as a full iteration does, and the 834 M1
spacing markers, absent from run 9's routing (17), did not move. One reading
is that the router's incremental mode leaves nets that are already routed
alone in its first iterations, so markers between the new cells and the vias
of unchanged nets could only be worked later. This was not confirmed. The run
was stopped after the second iteration, because further iterations could not
have ended in time for a sign-off run, so the markers' cause is not known. No database was written. The ECO stage stays in the flow and
is skipped for run 11 with ``TIMING_ECO=0``.

Supply grid above M7
--------------------

The sign-off IR check on run 9's final database read 9.64% (67.5 mV) on VDD
and 10.14% (71.0 mV) on VSS against 2.4%, worst at the east node banks, which
lie 40 um beyond the last bump column. Two causes were found in its reports:

- M8 and M9 straps stood only under the bump rows and columns, so current
  between them spread on M7 (0.544 um straps at 21.6 um, 0.401 ohm a square).
  Standard cells 30 um from a bump row dropped up to 48 mV.
- The kit's fake-memory views charge 2.7 pJ on every clock cycle with or
  without an access, which the sign-off command counted on top of
  ``power.macro_mw``: 30.4 mW for the eleven SRAMs against the specification's
  5.6 mW (1.5 mW times each enable rate).

M8 and M9 now carry a mesh of straps over the whole core, and sign-off reads
run-time copies of the SRAM views without their power groups
(``scripts/sram_views.py``). The mesh was sized with ``signoff run --only ir``
on run 9's final database with the mesh rebuilt by hand, each row one run:

.. list-table::
   :header-rows: 1

   * - Mesh, bump landing
     - VDD drop
     - VSS drop
   * - 1.6 um straps under bump rows and columns only, 3 points a strap (run 9)
     - 9.64%
     - 10.14%
   * - 1.6 um straps at 6.4 um over the core, 3 points a strap
     - 2.58%
     - below 2.4%
   * - 1.9 um straps, points 1.6 um apart along the pad
     - 2.41%
     - 2.04%
   * - 2.0 um straps (the deck's widest), points 1.6 um apart
     - 2.38% (16.7 mV)
     - below 2.4%

The first row counts the fake-memory power; the others count the SRAMs as the
specification does, with every through-bus data bit changing in every cycle.
The worst drop is now at the through bus's first stage along the north edge
(83, 131 um), where the input buffers and registers of 576 bits toggle in
every cycle, just above the last VDD strap of M8 (centred at 129.0 um). The
margin is 0.13 mV.

Run 11: grid ECO and the whole sign-off
---------------------------------------

Run 11 is ``make signoff VARIANT=b TIMING_ECO=0 SIGNOFF_FLAGS=--record`` on
commit ``eff073d``: the grid ECO on run 9's router database, the finish stage
(GDS, final database, SPEF), the hand-off views, and then the sign-off command
and ``scripts/own_checks.sh`` side by side: 32 minutes for the sign-off command
and 76 for the own checks, most of them in the power runs' simulations. The
target failed, as both parts did. ``runs/signoff.csv`` holds its recorded
figures.

.. code-block:: none

   PASS  lock, placement, size, structure, grid, design, crossings, parasitics,
         corners, equiv, bench, macros, coverage, rtl, gatesim, power, constrained,
         exceptions, sdc, ir, goals
   N/A   frozen, rebuilt, antenna, levels, faults, record (first recording)
   OPEN  mutants      24 of 30 caught (bar 26)
   FAIL  electrical   slew/func/SS: 51 pins over; worst _85050_/B 0.4561 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.02393 ns, 58 of 17135 endpoints
                      hold/func/SS: -0.012899 ns, credit_in_data[551], 1 endpoint
   FAIL  lvs          shorts: 149
   FAIL  routing      4 of 29 items passed; 2,699 markers, 1,509 of them M2 end-of-line keep-out
   FAIL  drc          M4.AUX.3 8, M4.S.1 8, M4.S.2 14, V4.S 10, V5.S 1, V6.S 1
   FAIL  clocks       port_skew/func/SS/clk: 0.061665 ns (at most 0.05), 9 of 1355 over
   SIGNOFF FAIL yadkin_nfa (not signed off): 21 passed

Every DRC marker of a rule that stock blocks do not break lies within 0.05 um
of a marker of the router's checker. The deck ran on 51 of the die's 252
windows, and 26,399 markers of rules that stock blocks also break were not
judged. The five LVS shorts that the report names are router short markers.
The slack, slew and skew misses are those of run 9; the timing ECO of run 10
is written for them. Power and IR pass, with 27.08 mW for the full-load
workload and 2.38% drop on VDD.

``scripts/own_checks.sh`` on the final database:

.. code-block:: none

   PASS scan_shift
   PASS four_state_rtl
   PASS four_state_final
   PASS gating
   FAIL port_skew   61.7 ps from the mean arrival 357.4 ps (1337 port registers,
                    worst u_credit_pipe.stage1_valid), at most 50 ps
   FAIL power       partial, bus toggling is 71.5% of full load, over 45%

   window                  internal switching  leakage   cells  share
   full load                 12.198     9.068   0.0876  21.353      -
   idle                       1.511     1.100   0.1017   2.712  12.7%
   partial, bus toggling      8.232     6.937   0.0962  15.265  71.5%
   partial, bus quiet         2.841     1.935   0.0990   4.875  22.8%

``doc/power.rst`` gives each figure against its budget. With every through-bus
data bit changing in every cycle, as the specification defines the toggling
bus, full load rose from run 9's 17.50 mW to 21.35 mW, idle fell to 12.7% and
meets its budget, and the bus alone accounts for 48.7% of full load, which
puts the partial-load budget out of reach of this bus.

The flow's own drop analysis at the finish stage, which feeds every M9 strap
with the flow's default activity at the slow corner, read 33.7 mV (5.3% of
0.63 V) on VDD and 22.0 mV on VSS. It is not the sign-off's analysis and was
not used.
