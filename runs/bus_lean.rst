Lean through bus, judged at global route
========================================

The through bus draws about 10.4 mW of the 15.4 mW that partial load takes
with the bus toggling (``runs/power_partial.rst``, "The through bus"). This
run builds the fixes listed there as a flow variant, switched by
``BUS_LEAN=1`` (default 0, which leaves the flow as it was), and compares
it at global route with the base flow of ``58330d5`` built beside it (run 22,
variant ``base``). The RTL, the outline and the
constraints are unchanged.

.. code-block:: none

   make synth floorplan VARIANT=bus BUS_LEAN=1 PLACE_CORES=4 GRT_CORES=4
   make floorplan place VARIANT=bus BUS_LEAN=1 PLACE_CORES=4 GRT_CORES=4
   make grt VARIANT=bus BUS_LEAN=1 PLACE_CORES=4 GRT_CORES=4

The synthesized netlist is the base one (equal apart from source paths).

What the variant changes
------------------------

- ``flow/bus_place.tcl``, ahead of global placement: the ``credit_*`` port
  nets are marked dont-touch, so that ``buffer_ports`` passes them by, and
  each stage's registers are set in their band under their own pins, in six
  rows at the core edge, and held there through global placement.
  ``flow/place.tcl`` frees them afterwards, skips ``credit_*`` in its own
  port-buffer loop, and replaces the placer's repeater on each crossing with
  an ``INVx2`` beside stage one.
- ``flow/cts_post.tcl``: each of the 16 bus gates drives one level of
  ``BUFx4``, one for each 18 registers, without dummy loads. Stage one is
  brought to 25 ps and stage two to 10 ps before the mean arrival by moving
  gates up the tree or putting a ``BUFx2`` ahead of them, and the port-gate
  balancing step leaves the bus gates alone.

Two attempts failed on the way. Made fences (``dbGroup`` on the band
regions), the bands held only the 16 clock gates, since the scan swap makes
new flops outside the group. With the swap carrying the group over, global
placement diverged (``GPL-0307``, top-level overflow stuck at 0.97 after the
first timing-driven repair). The base placement also shows why the bands
need holding: the placer reads no region, and it put 288 stage-two registers
beside stage one, so their repeaters moved onto the output paths.

Results at global route
-----------------------

Figures are the flow's own (``5_1_grt_hold.log``) and a session on each
``5_1_grt.odb`` with global-route parasitics and the committed constraints,
both corners loaded, as ``flow/grt_hold.tcl`` reads them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Lean bus
   * - setup, SS (ps, violating endpoints)
     - -0.36 (3)
     - +11.30 (0)
   * - hold, SS
     - +19.88 (0)
     - +14.84 (0)
   * - hold, FF
     - +10.01 (0)
     - +9.68 (0)
   * - port-register skew, global-route estimate, SS and FF (ps)
     - 35.5, 24.3
     - 35.5, 24.2
   * - port-register skew, ``scripts/check_port_skew.tcl`` on the same odb (placement estimate)
     - 28.1
     - 34.9
   * - worst register clock slew, SS (ps)
     - 43.3
     - 44.9
   * - worst crossing slew, SS (ps, limit 320)
     - 199.8
     - 246.9
   * - wire (um), overflow
     - 637,925, none
     - 640,498, none
   * - cells, area without taps and macros (um2)
     - 61,326, 8,485.6
     - 58,629, 8,259.6

.. list-table:: Bus cells at global route
   :header-rows: 1

   * - Part
     - Base
     - Lean bus
   * - port buffers (``BUFx2``)
     - 1,154
     - 0
   * - hold cells on the inputs
     - 1,152 ``HB4xp67``, 59 ``BUFx2``
     - 861 ``HB4xp67``, 48 ``BUFx2``
   * - crossing drivers and repeaters
     - 577 inverters, 293 buffers
     - 577 ``INVx2``, 2 buffers
   * - hold cells on the crossings
     - 71 ``HB4xp67``, 1 ``BUFx2``
     - 61 ``HB4xp67``, 31 ``BUFx2``
   * - repeaters on the output paths
     - 286
     - 0
   * - gated branches
     - 96 ``BUFx12``, 48 ``BUFx8``, 109 dummy loads
     - 68 ``BUFx4``, no dummy load
   * - buffers ahead of the bus gates
     - 2 ``BUFx12``, 3 ``BUFx2``
     - 2 ``BUFx2``

Four of the 64 leaf buffers had their registers over 45 ps at the slow corner
on global-route parasitics, and ``flow/grt_clock.tcl`` put a second
``BUFx4`` ahead of each.

Stage one's groups came to 17 to 35 ps before the mean at the slow corner
(the 18 registers that ``flow/grt_clock.tcl`` moved in group 7 to 3 ps
after it), and still took 861 hold cells. At the fast corner the offset is
at most 24 ps, and the 5% derates (early on the reference register, late at
stage one) take about 20 ps of it, so a bare input path misses hold by about
15 ps before the flow's 10 ps margin (``credit_in_data[191]`` at the
clock-tree stage: 217.4 ps arrival against 232.9 ps required). Inputs
without delay cells would need stage one about 70 ps before the mean at the
slow corner, outside the 50 ps window.

Power estimate
--------------

An estimate from cell figures, not a power run: the internal power of each
cell kind from ``scripts/cell_power.tcl`` (TT, every bit toggling in every
cycle, 1 fF load; ``INVx2`` read with the same script) times the counts
above. The bus's cells draw about 2.33 mW in the base and 0.60 mW in the
variant, 1.7 mW less, and the 109 dummy loads (0.13 mW in run 11's power
run) go as well. Applied to run 20's windows, partial load with the bus
toggling would go from 71.7% to about 69% of full load, against 45%.

Not done
--------

The crossings were not held to particular layers: the router keeps them on
its own choice, and the worst crossing slew (246.9 ps) is within the limit.
Nothing was routed in detail, extracted or signed off, and no power run was
made.

With the finer grid
-------------------

Run 25 repeated the variant on the grid of ``cb3e560`` (M6 straps every
5.4 um and the extra M5 pair of ``runs/run22.rst``), as ``make grt
BUS_LEAN=1 VARIANT=combo`` beside run 24, the same grid on the base flow.
Its global route had no overflow (653,170 um), but setup read -67.1 ps at
the slow corner after ``flow/grt_hold.tcl`` (hold +9.81 ps), where run 24
read +7.88 ps. The worst path is the engine's, not the bus's:

.. code-block:: none

   u_worklist.scan_context$_SDFFE_PN0P_/QN to u_worklist.candidate_row[19]$_DFF_P_/D
     113.5  827.5 v wire15347/Y (BUFx16f_ASAP7_75t_L)
     -67.1   slack (VIOLATED)

``flow/grt_clock.tcl`` also had to buffer 155 registers (14 buffers), against
9 in run 24. Holding the 1,154 bus registers at the core edges during
global placement moves the worklist's candidate logic, and on this grid its
scan path came out with a 113 ps repeated wire. The variant is not yet fit
for a full run: the engine's placement has to be held to its base shape, or
the bus registers set after global placement rather than before it.

Setup again after legalization
------------------------------

Run 25's slack was met when global route's own repair ended (+25.0 ps at its
margin) and read -67.1 ps when ``flow/grt_hold.tcl`` started. In between,
the flow legalized the repaired placement and ``flow/grt_clock.tcl`` added
its clock buffers. The worst path's repeater ``wire15347`` (``BUFx16f``),
added by global route's repair, stood at (87.3, 67.0 um), while its driver
stood at (55.0, 42.7) and its 24 loads at x = 88 to 98 um and y = 28 to
43 um, so the path took a 25 um detour. None of the path's clock cells was
added by ``flow/grt_clock.tcl``.

``flow/grt_hold.tcl`` now repairs setup again, before hold, when the layout
misses it after those steps. On a copy of run 25's global-route database it
found 162 endpoints, resized 101 cells and added 11 buffers:

.. code-block:: none

   worst slack min 9.81
   worst slack max -67.06
   [INFO RSZ-0094] Found 162 endpoints with setup violations.
   worst slack max 21.18
   worst slack min 10.01
   grt_hold: finished, 13 cells from the hold repair, 0 delay cells

Run 26 (``runs/run26.rst``), built before this step, ended global route at
-8.2 ps, which the threshold-voltage ECO closed on the routed database.
