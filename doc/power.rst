Power
=====

This note gives each power figure of the block against its budget. Every
figure comes from run 30 (``runs/run30.rst``), ``make signoff`` from a clean
checkout of the release commit, which gave SIGNOFF PASS, unless another run is
named. Standard-cell power is measured by ``scripts/power_runs.sh``, which
simulates the final netlist in Verilator over the testbench's power windows
and runs OpenSTA at the typical corner (TT, 0.7 V, 25 C, 1.0 GHz) with the
extracted parasitics of the final database. The through bus toggles as the
specification defines it, with every data bit changing in every cycle. Every
figure that includes the SRAMs rests on the typical-only memory views and is
an estimate.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Load
     - Window (ns)
     - Standard cells (mW)
     - Share of full load
     - Run 26
     - Budget
     - Result
   * - full load (``+test=workload``)
     - 32,698 to 34,898
     - 21.45
     - 100%
     - 21.66 mW
     - reference
     -
   * - idle (``+test=idle``)
     - 5,253 to 7,453
     - 2.85
     - 13.3%
     - 12.9%
     - at most 15%
     - met
   * - partial load, bus toggling (``+test=partial``)
     - 5,558 to 7,758
     - 15.35
     - 71.6%
     - 71.9%
     - at most 45%
     - missed
   * - partial load, bus quiet (``+test=partial``)
     - 15,872 to 18,072
     - 4.63
     - 21.6%
     - 21.6%
     - reported only
     -

.. code-block:: none

   window                  test        from ns   to ns  internal switching  leakage   cells  macros   total   pins  share
   full load               workload      32698   34898    12.005     9.340   0.1015  21.446  36.422  57.868 100.0%      -
   idle                    idle           5253    7453     1.530     1.202   0.1174   2.850  36.388  39.238 100.0%  13.3%
   partial, bus toggling   partial        5558    7758     8.061     7.181   0.1111  15.354  36.409  51.763 100.0%  71.6%
   partial, bus quiet      partial       15872   18072     2.549     1.971   0.1141   4.634  36.409  41.043 100.0%  21.6%

Each window's activity file and report stay beside the figures in
``build/checks/power``.

Where the power goes
--------------------

``scripts/power_instances.tcl`` reads OpenSTA's power of every instance on the
same netlist, parasitics and activity, and ``scripts/power_branches.py``
splits it between the through bus and the engine and by kind of cell.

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

Partial-load attempts
---------------------

Three attempts were made at the partial-load budget
(``runs/power_attempts.rst``), each measured on a routed database:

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
out at 70.3%, above run 28's 68.4%. Run 28 was not signed off (IR drop along the bus
bands, one crossing's slew, one port buffer), so the budget figures of this
note are run 30's, and the budget stays in ``signoff/pending``.

SRAMs and IR drop
-----------------

The SRAMs are counted at 1.5 mW each when accessed in every cycle, scaled by
their enable rate in the full-load window (``scripts/sram_enable_rates.sh``):
0.425 for each node bank and 5.68 mW for the eleven. This is an estimate. The
kit's memory views charge about 2.7 pJ on every cycle of each clock pin, with
or without an access, so the macro column of ``scripts/power_runs.sh``
(36.4 mW) and the kit's views are not used for any budget. Sign-off reads
copies of the views without their power (``scripts/sram_views.py``) and takes
the specification's figure from ``power.macro_mw``. Its power check gives
27.17 mW for the full-load workload, standard cells and SRAMs together, an
estimate.

The specification holds the static drop to 3% per rail at 1.25 times
full-load power, which is 2.4% at the full-load workload. Sign-off, fed at
the bump landings on M9, reads 1.785% (12.5 mV) on VDD, worst at
(62.8, 129.9) um, and 1.893% (13.3 mV) on VSS, worst at (126.2, 131.2) um.
Both worst points lie in the north band of the through bus's stage-one
registers. The figures rest on the SRAM estimate above. The voltage of every
node is in ``build/signoff/yadkin_nfa/ir``.
