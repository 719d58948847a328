Partial-load power: three attempts
==================================

Partial load with the through bus toggling must stay within 45% of full
load's standard-cell power. Run 26 (``runs/run26.rst``), signed off on the
base flow, reads 71.9%. Three attempts were made at the causes that
``runs/power_partial.rst`` names, and the first two were measured together
on one routed database, run 28:

1. The bus's own cost, with the lean through-bus flow (``BUS_LEAN=1``,
   ``runs/bus_lean.rst``): no port buffers on the credit data ports, each
   stage held in its band under its pins, an ``INVx2`` on each crossing in
   place of the repeater, and one level of ``BUFx4`` under each bus gate.
2. The engine at partial load, with three clock-gate enables narrowed in the
   RTL (``runs/engine_gating.rst``): the filter result rows on their own
   bank's check, the filter state gates not reopened by the clear of a stale
   slice, and each context's scan gate on its own injection.
3. The clock trunk ahead of the gates, with its buffers sized to their loads
   (``TRUNK_SIZING=1``, ``runs/clock_trunk.rst``). Run 29 took this step on
   run 28's placement to global route only.

The bus and the engine are disjoint sets of cells, so the split by kind of
cell (``scripts/power_instances.tcl`` and ``scripts/power_branches.py`` on
each window's activity) separates the first two attempts on run 28. Every
figure is standard-cell power at TT from ``scripts/power_runs.sh`` on the
final netlist with its extracted parasitics, unless it is marked as an
estimate.

.. code-block:: none

   make grt BUS_LEAN=1 VARIANT=power
   make final BUS_LEAN=1 VARIANT=power
   make signoff BUS_LEAN=1 VARIANT=power

Run 28 was built from commit ``ebe3cb7`` of a branch that held the RTL
change, the lean-bus flow and the setup repair of ``flow/grt_hold.tcl``
(``runs/bus_lean.rst``, "Setup again after legalization"), from an empty
variant folder, beside run 26 on the same machine.

Results
-------

Standard-cell power in mW at TT. Run 26 is the base flow on the RTL of
``f6cd828``; run 28 has the lean bus and the narrowed enables. The run 29
column is run 28 with the trunk's estimated saving at global route taken
off every window, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26
     - Run 28
     - Run 29 (estimate)
   * - full load
     - 21.66
     - 19.46
     - 18.89
   * - partial load, bus toggling
     - 15.58 (71.9%)
     - 13.32 (68.4%)
     - 12.75 (67.5%)
   * - partial load, bus quiet (reported only)
     - 4.68 (21.6%)
     - 4.76 (24.4%)
     - 4.19 (22.2%)
   * - idle (budget 15%)
     - 2.80 (12.9%)
     - 2.90 (14.9%)
     - 2.33 (12.3%)
   * - bus, partial and full load
     - 10.92
     - 8.58
     - 8.58
   * - engine, partial load
     - 4.66
     - 4.74
     - 4.17
   * - engine, full load
     - 10.74
     - 10.88
     - 10.31

.. code-block:: none

   run 28, scripts/power_runs.sh
   full load               workload      32698   34898    10.351     9.005   0.1053  19.461  36.422  55.883 100.0%      -
   idle                    idle           5253    7453     1.562     1.219   0.1213   2.902  36.388  39.290 100.0%  14.9%
   partial, bus toggling   partial        5558    7758     6.404     6.795   0.1159  13.315  36.409  49.724 100.0%  68.4%
   partial, bus quiet      partial       15872   18072     2.622     2.017   0.1170   4.756  36.409  41.166 100.0%  24.4%

The bus, attempt 1
~~~~~~~~~~~~~~~~~~

The lean bus draws 2.34 mW less than the base bus, the same in both windows
that toggle it. By kind of cell, partial window (mW):

.. list-table::
   :header-rows: 1

   * - Bus cells
     - Run 26
     - Run 28
   * - port buffers
     - 1,154 cells, 1.36
     - none
   * - repeaters
     - 580 cells, 3.37
     - 10 cells, 0.04
   * - inverters behind ``QN`` and on the crossings
     - 1,158 cells, 0.42
     - 1,157 cells, 3.69
   * - gates and gated branches
     - 268 cells, 1.48
     - 86 cells, 0.53
   * - hold cells
     - 1,446 cells, 0.77
     - 1,255 cells, 0.68
   * - registers
     - 1,154 cells, 3.51
     - 1,154 cells, 3.63
   * - total
     - 10.92
     - 8.58

The port buffers and the gated branches' large buffers and dummy loads are
gone (2.3 mW). The crossing's wire charge did not go: the 572 ``INVx2`` that
now drive the crossings alone draw 3.00 mW, about what run 26's 293
crossing repeaters and 286 output repeaters drew together (3.37 mW),
because the charge of the crossing wires stays whatever drives them, and
the inverters now drive them alone. The hold cells stay (1,255), since stage
one cannot be clocked early enough at FF (``runs/bus_lean.rst``).

The engine, attempt 2
~~~~~~~~~~~~~~~~~~~~~

The narrowed enables cut the engine's gated branches and registers at
partial load by 0.10 mW (0.551 to 0.487 mW and 0.581 to 0.547 mW). The
trunk ahead of the gates grew by 0.11 mW in the same layout (2.44 to
2.55 mW), partly from the 16 new row gates, which took four more leaf
buffers (92 to 96, 1.009 to 1.063 mW), and partly from a different tree on a
different placement. Net, the engine drew 0.08 mW more at partial load, so
this attempt saved nothing measurable. The RTL enable rates of
``runs/engine_gating.rst`` (37.9 to 7.5 flop clock pulses a cycle on the
changed gates) hold, but 30 flop clock pulses a cycle come to about 0.1 mW
(about 3 fJ a pulse with its branch), and a new gate's clock pin is charged
in every cycle.

Run 30, the release run, carries the same RTL on the base flow, so it
measures attempt 2 alone against run 26. By the same split, the engine drew
4.61 mW at partial load against run 26's 4.66 mW, and 10.70 mW at full load
against 10.74 mW. The gated branches and registers fell from 1.13 to
1.03 mW at partial load, and the leaf buffers rose from 1.01 to 1.08 mW (92
to 96 leaves). Partial load went from 71.9% to 71.6%, with the bus at
10.74 mW against 10.92 mW on a different placement, so the saving from the
enables is about 0.05 mW. Run 30 also gave SIGNOFF PASS, so the narrowed
enables cost no timing or layout check (``runs/run30.rst``).

Routed runs
-----------

Each attempt was measured on a routed database with ``scripts/power_runs.sh``,
beside the two signed-off runs on the base flow:

.. list-table::
   :header-rows: 1

   * - Run
     - Full load (mW)
     - Partial, bus toggling
     - Partial, bus quiet
     - Idle
   * - 26, base flow, RTL of ``f6cd828``, signed off
     - 21.66
     - 71.9%
     - 21.6%
     - 12.9%
   * - 30, base flow, narrowed engine enables, signed off
     - 21.45
     - 71.6%
     - 21.6%
     - 13.3%
   * - 28, lean bus and engine enables, not signed off
     - 19.46
     - 68.4%
     - 24.4%
     - 14.9%
   * - 29, as 28 with the trunk sized, routed, not signed off
     - 20.74
     - 70.3%
     - 20.3%
     - 11.3%

The lean bus (run 28) saved 2.34 mW, the engine enables about 0.05 mW
(run 30 against run 26, the same flow), and the trunk sizing 0.55 mW in
every window of the engine (run 29, routed). On run 29 the bus's input hold
cells grew from 1,255 (0.68 mW) to 3,283 (2.90 mW), so its partial load came
out at 70.3%, above run 28's 68.4%. Run 28 was not signed off (IR drop
along the bus bands, one crossing's slew, one port buffer), so the budget
figures of ``doc/power.rst`` are run 30's, and the budget stays in
``signoff/pending``.

Run 30 by kind of cell
----------------------

On run 30, the release run, ``scripts/power_instances.tcl`` reads OpenSTA's
power of every instance on the final netlist, with its parasitics and each
window's activity, and ``scripts/power_branches.py`` splits it between the
through bus and the engine and by kind of cell (mW at TT).

.. list-table::
   :header-rows: 1

   * - Cells (mW)
     - Full load
     - Partial, bus toggling
     - Partial, bus quiet
     - Idle
   * - through bus: registers
     - 3.52
     - 3.52
     - 0.01
     - 0.01
   * - through bus: repeaters
     - 3.37
     - 3.37
     - 0.00
     - 0.00
   * - through bus: port buffers
     - 1.35
     - 1.35
     - 0.00
     - 0.00
   * - through bus: gated clock branches
     - 1.39
     - 1.39
     - 0.00
     - 0.00
   * - through bus: hold cells
     - 0.67
     - 0.67
     - 0.00
     - 0.00
   * - through bus: logic and clock gates
     - 0.45
     - 0.45
     - 0.01
     - 0.01
   * - through bus, total
     - 10.74
     - 10.74
     - 0.02
     - 0.02
   * - engine: clock leaf buffers
     - 1.08
     - 1.08
     - 1.08
     - 1.08
   * - engine: clock delay buffers
     - 0.53
     - 0.53
     - 0.53
     - 0.53
   * - engine: other clock buffers and loads
     - 0.71
     - 0.71
     - 0.71
     - 0.71
   * - engine: clock gates
     - 0.26
     - 0.17
     - 0.17
     - 0.14
   * - engine: gated clock branches
     - 2.34
     - 0.48
     - 0.49
     - 0.01
   * - engine: registers
     - 2.26
     - 0.55
     - 0.55
     - 0.17
   * - engine: logic
     - 2.61
     - 0.73
     - 0.74
     - 0.07
   * - engine: repeaters
     - 0.87
     - 0.34
     - 0.34
     - 0.01
   * - engine: hold cells and port buffers
     - 0.05
     - 0.01
     - 0.01
     - 0.10
   * - engine, total
     - 10.70
     - 4.61
     - 4.62
     - 2.83
   * - total
     - 21.45
     - 15.35
     - 4.63
     - 2.85

**Idle** is met. Of its 2.85 mW, 2.32 mW is the clock buffers ahead of the
gates (leaf, delay and other clock buffers), which toggle in every cycle
whatever the engine does.

**Partial load with the bus toggling** is missed. The bus draws 10.74 mW in
both windows that toggle it, 50.1% of full load: its 1,152 registers,
the repeaters on the 576 wires that cross the block from the north edge to the
south edge, the port buffers of its 1,154 ports, the gated clock branches of
its registers, and the hold cells on its inputs. Since full load includes the
same power, no engine saving at partial load would bring the ratio under
50.1%. With the bus quiet the block draws 21.6%.

IR drop of run 30's windows
---------------------------

The sign-off command's ``ir`` check judges the full-load window alone. To give
idle and partial load their drop as well, ``scripts/power_ir.sh`` writes one
configuration per window from ``signoff/yadkin_nfa.toml``, with the window's
run, its start and end figures and its SRAM figures in ``[power]``, and runs
the check on it. The SRAM figures come from the enable monitors of
``scripts/sram_enable_rates.sh`` on the RTL over the same window. It ran on a
copy of run 30's final database, with three threads, in 21 minutes:

.. code-block:: none

   sh scripts/power_ir.sh build/run30

   window         rail    drop %       mV  worst at (um)                 power mW   SRAM mW
   full_load      VDD      1.785     12.5  (62.802, 129.87)                 27.17      5.68
   full_load      VSS      1.893     13.3  (126.198, 131.22)                27.17      5.68
   idle           VDD      0.961     6.72  (61.722, 34.83)                   2.85      0.00
   idle           VSS      0.933     6.53  (61.722, 34.56)                   2.85      0.00
   partial        VDD      1.669     11.7  (62.802, 129.87)                 16.36      1.23
   partial        VSS      1.700     11.9  (126.198, 131.22)                16.36      1.23

The full-load configuration came out with the SRAM figures of
``signoff/yadkin_nfa.toml`` (0.638, 0.160, 0.160 and 0.194 mW) and gave
sign-off's own drop, places and 27.17 mW. In the first run the idle window
failed, because no SRAM is enabled there and the command takes no
``macro_mw`` of zero:

.. code-block:: none

   ERROR ir           0 of 1 items passed, 328 s
           error run: power.macro_mw: fakeram7_128x64 must be a macro of the layout, with a power above zero

The script now leaves such an SRAM out of ``[power]``, and the views that
sign-off reads carry no power of their own, so it draws nothing. Partial load
draws 1.23 mW in its SRAMs. Its class map and payload buffer are enabled
more often than at full load (0.188 and 0.206 mW against 0.160 mW each), and
each node bank less (0.093 mW).

The idle worst point is ``sram_clock_buffer_12`` with
``clkbuf_0_u_result_queue.queue_clock`` and ``delaybuf_35_clk`` beside it, at
the east end of rows cut short by the result queue, below the payload buffer.
These three draw 36 to 38 uW in every window, and the drop there reads 6.7,
7.6 and 8.6 mV on VDD at idle, partial and full load, so it comes from those
rows rather than from the block's load. The check fails when it cannot run, as it
did at idle above. Given a results folder without a database, the script
stops before the check (``POWER IR FAIL: tests/cases/6_final.odb missing``).
The partial-load window with the bus quiet was not analysed, and the 0.22 mW
by which sign-off's partial-load cell power falls below that of
``scripts/power_runs.sh`` was not traced.

Run 28 on its own
-----------------

The sign-off command failed run 28 on three checks, so the lean bus is not
yet fit to be the default:

.. code-block:: none

   fail slew/func/SS: 1 pins over; worst u_credit_pipe.credit_out_data[559]$_DFF_P_/D 0.3234 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: credit_in_valid
   fail drop/VDD: 2.56 % (at most 2.4), 17.9 mV at _81361_ (170.154, 131.49)
   fail drop/VSS: 2.565 % (at most 2.4), 18 mV at _81260_ (137.214, 131.22)
   fail power_mw: 25.178, recorded as 27.216 (within 0.544)
   fail wire_length_um: 5.4086e+05, recorded as 5.1761e+05 (within 1.04e+04)
   SIGNOFF FAIL yadkin_nfa (not signed off): 26 passed; failed: ir, electrical, record

- ``credit_in_valid`` feeds the stage gates' enables, and the lean flow had
  taken its port buffer with the data ports'. ``81c7552`` keeps the valid
  ports' buffers and drops only the data ports'. It has not been run.
- One crossing's ``INVx2`` drives a stage-two input at 323.4 ps against
  320 ps at SS after the threshold-voltage ECO's five slew swaps. The
  crossings are not repeated in the lean flow unless a repair adds one back,
  and global route's repair reads them on estimates.
- Both rails drop most along the core's north edge (y = 131.2 to 131.5 um),
  where the lean flow packs each stage's 576 registers into six rows, and
  every one of them switches in every cycle at 1.25 times full load. Run 26,
  with the bus spread below its pins by the placer, read 1.72% on the same
  grid. The bands need more landing points or the registers fewer rows.
- The record check compares with ``runs/signoff.csv`` (run 20): power fell
  by 2.0 mW and the wire grew by 4.5%, both outside its tolerance. These
  are the changes themselves, not regressions.

Everything else passed: setup +12.1 ps at SS, hold +7.8, +5.5 and +1.2 ps
at SS, TT and FF, port skew 42.2 ps, clock slew 34.6 ps, routing, DRC, LVS,
equivalence, gate simulation, bench, coverage (99.2% and 98.3%) and mutants
(27 of 30, 19 of 20). The project's scan shift, four-state, gating and
port-skew checks passed. Detailed routing left 17,033, 1,705, 1,067, 30, 1,
1 and 0 markers (1 hour 40 minutes on 14 threads, beside run 26's own
checks and run 29), and 540,863 um of wire against run 26's 524,809.

The trunk on run 28's placement
-------------------------------

Run 29 restarted from run 28's placement with ``TRUNK_SIZING=1`` and went
to global route. The step sized 185 trunk buffers (21 ``BUFx12``, 43
``BUFx8``, 53 ``BUFx5``, 26 ``BUFx4f``, 19 ``BUFx4``, 12 ``BUFx3``, 11
``BUFx2``). As in run 27, setup missed after global route, by 30.2 ps, and
the new setup repair in ``flow/grt_hold.tcl`` took it to +4.0 ps, with hold
at +9.1 ps (116 endpoints).

Run 29 was then routed (seven iterations, 17,044 to 0 markers, 1 hour 14
minutes on 14 threads) and taken through ``make final``; the
threshold-voltage ECO left setup at +3.7 ps and hold at +2.9 ps on its own
reading. It was not signed off. ``scripts/power_runs.sh`` on its final
netlist and parasitics:

.. code-block:: none

   full load               workload      32698   34898    10.961     9.668   0.1110  20.740  36.422  57.163 100.0%      -
   idle                    idle           5253    7453     1.042     1.174   0.1307   2.347  36.388  38.735 100.0%  11.3%
   partial, bus toggling   partial        5558    7758     7.008     7.455   0.1230  14.587  36.409  50.995 100.0%  70.3%
   partial, bus quiet      partial       15872   18072     2.110     1.976   0.1256   4.212  36.409  40.621 100.0%  20.3%

By kind of cell, the engine drew 4.19 mW at partial load against run 28's
4.74 mW: the leaf buffers fell from 1.06 to 0.76 mW and the delay buffers
from 0.62 to 0.38 mW, as the estimate at global route had put it. The bus,
however, drew 10.40 mW against 8.58 mW, because its input hold cells grew
from 1,255 (0.68 mW) to 3,283 (2.90 mW). The sized trunk changes the
stage-one registers' clock arrival at FF, and global route's hold repair
then buffered the bus inputs; the cause was not traced further. Partial load
came out at 70.3%, above run 28's 68.4%, and idle at 11.3%.

The trunk's power was estimated on both global-route databases in the same
way: an OpenSTA session at TT with global-route parasitics, the clock
toggling in every cycle and every other input quiet, summing the power of
each buffer and inverter between ``clk`` and the gates and register pins.

.. code-block:: none

   run 28 (power)  trunk cells 233, gates 382   trunk_mw 2.424 gates_mw 0.391
   run 29 (trunk)  trunk cells 232, gates 382   trunk_mw 1.853 gates_mw 0.393

The 0.57 mW that the sizing saves counts in every window, so it lowers full
and partial load alike.

Can 45% be reached
------------------

Let ``B`` be the bus, ``E_p`` and ``E_f`` the engine at partial and full
load. The budget ``B + E_p <= 0.45 (B + E_f)`` is the same as
``B <= (0.45 E_f - E_p) / 0.55``. On run 28 the right side is 0.29 mW
(``E_f`` = 10.88, ``E_p`` = 4.74) against ``B`` = 8.58 mW. With an engine
that drew only its idle power at partial load (2.90 mW, most of it the
trunk), the right side would be 3.6 mW, and with an engine that drew nothing
at all, 8.9 mW. The lean bus alone is 44.1% of full load, so the budget with
the bus toggling holds only if the rest of the block draws almost nothing at
partial load. With the trunk sized as well (run 29, estimate), the bus is
45.4% of full load and the budget cannot be met at all.

The bus's floor is its registers and the charge of its wires: 1,152 scan
flops and 576 crossings of about 75 um, every bit toggling in every cycle.
The three attempts took partial load from 71.9% to 68.4% measured, and to
about 67.5% with the trunk, an estimate. The budget stays missed, and
``signoff/pending`` keeps it with run 28's figure. With the bus quiet the
share is 24.4% (run 28), which is reported only.

Not run
-------

Run 29 was routed and measured but not signed off, and the cause of its
extra bus hold cells was not traced. The lean bus with ``81c7552`` was not run, and the IR drop
along the bands and the crossing slew have no fix yet. Run 28's figures
mix the first two attempts in one layout, and the split between them rests
on the cells that each kind of cell covers. The SRAM figures are left out of
every share above; the sign-off power figures include them and rest on the
typical-only memory views, so they are estimates.
