Power
=====

This note gives each power figure of the block against its budget. The budget
figures come from run 26 (``runs/run26.rst``, ``make signoff`` from a clean
checkout that gave SIGNOFF PASS, RTL of ``f6cd828``), with run 18's beside them, and the
analysis by cell kind from run 11, the first whole sign-off run
(``runs/eco_and_grid.rst``). Standard-cell power is
measured by ``scripts/power_runs.sh``, which simulates the final netlist in
Verilator over the testbench's power windows and runs OpenSTA at the typical
corner (TT, 0.7 V, 25 C, 1.0 GHz) with the extracted parasitics of the final
database. The through bus toggles as the specification defines it, with every
data bit changing in every cycle. Every figure that includes the SRAMs rests on
the typical-only memory views and is an estimate.

Budgets
-------

Run 26 (on the RTL whose filter slices are clocked on checks alone) gives,
by the same method on its own final netlist and parasitics (run 22, on the
same RTL and the grid before, read 21.45 mW, 12.7%, 71.7% and 21.4%):

.. list-table::
   :header-rows: 1

   * - Run
     - Standard-cell power, run 26 (mW)
     - Share of full load, run 26
     - Budget
     - Result
   * - full load (``+test=workload``)
     - 21.66
     - 100%
     - reference
     -
   * - idle (``+test=idle``)
     - 2.80
     - 12.9%
     - at most 15%
     - met
   * - partial load, bus toggling (``+test=partial``)
     - 15.58
     - 71.9%
     - at most 45%
     - missed
   * - partial load, bus quiet (``+test=partial``)
     - 4.68
     - 21.6%
     - reported only
     -

Run 18 (``runs/run18.rst``, variant ``h``: the barred-cell flow with its
threshold-voltage ECO of ``76d227e``, RTL ``9769514``) and run 15, the first
clean route, give these figures by the same method on their own final
netlists and parasitics.
Run 18's took 56 minutes (models 20, simulation 34, analysis 1.4). The split
by cell kind further below is still run 11's.

.. list-table::
   :header-rows: 1

   * - Run
     - Window (ns)
     - Standard-cell power, run 18 (mW)
     - Share of full load, run 18
     - Share, run 15
     - Share, run 11
     - Budget
     - Result
   * - full load (``+test=workload``)
     - 32,698 to 34,898
     - 22.78
     - 100%
     - 100% of 22.79 mW
     - 100% of 21.35 mW
     - reference
     -
   * - idle (``+test=idle``)
     - 5,253 to 7,453
     - 2.88
     - 12.6%
     - 12.7%
     - 12.7%
     - at most 15%
     - met
   * - partial load, bus toggling (``+test=partial``)
     - 5,558 to 7,758
     - 16.80
     - 73.7%
     - 73.4%
     - 71.5%
     - at most 45%
     - missed
   * - partial load, bus quiet (``+test=partial``)
     - 15,872 to 18,072
     - 5.22
     - 22.9%
     - 22.7%
     - 22.8%
     - reported only
     -

The SRAMs add 36.4 mW in every window of run 15, an estimate from the
typical-only views.

Where the power goes
--------------------

The table splits each run's standard-cell power by the kind of cell, from
OpenSTA's report for each instance on the same inputs. Repeaters are the
buffers that placement inserted, and port buffers those on the block's ports.

.. list-table::
   :header-rows: 1

   * - Cells (mW)
     - Full load
     - Partial, bus toggling
     - Partial, bus quiet
     - Idle
   * - through-bus registers
     - 3.70
     - 3.70
     - 0.01
     - 0.01
   * - repeaters
     - 3.21
     - 2.68
     - 0.35
     - 0.01
   * - port buffers
     - 1.75
     - 1.75
     - 0.00
     - 0.06
   * - clock leaf buffers
     - 0.99
     - 0.99
     - 0.99
     - 0.99
   * - clock delay buffers
     - 0.69
     - 0.69
     - 0.69
     - 0.69
   * - other clock buffers
     - 4.64
     - 2.68
     - 1.25
     - 0.55
   * - clock gates
     - 0.27
     - 0.20
     - 0.17
     - 0.14
   * - engine flops
     - 2.48
     - 0.75
     - 0.75
     - 0.17
   * - hold cells
     - 0.65
     - 0.63
     - 0.01
     - 0.04
   * - logic
     - 2.97
     - 1.19
     - 0.65
     - 0.06
   * - total
     - 21.35
     - 15.27
     - 4.87
     - 2.71

**Idle** is met with 2.3 points to spare. Of its 2.71 mW, 2.23 mW is clock
buffers that toggle in every cycle: the 92 leaf buffers of the register tree,
76 delay buffers that the tree builder inserted to balance the branches'
latencies, and the 13 SRAM clock buffers among the others. Run 9's
15.5% came from a bench that drove random through-bus words, which change half
the bits in a cycle, so its full load was 17.50 mW.

**Partial load with the bus toggling** is missed. The bus alone, the difference
between the two partial runs, draws 10.39 mW, which is 48.7% of full load: its
1,152 registers, the repeaters on the 576 wires that cross the block from the
north edge to the south edge, the port buffers of its 1,154 ports, the gated
clock branches of its registers, and the hold cells on its inputs. Since full
load includes the same 10.39 mW, no engine power at partial load would bring
the ratio under 48.7%. The budget can only be met with a bus that costs far
less, or if it applies with the bus quiet, where the block draws 22.8%. The
levers on the bus itself are fewer repeaters (each stage's registers placed at
its own edge, the crossing on M7 with the repeaters the slew limit needs),
smaller hold cells at its inputs, and registers clocked earlier, which would
need no hold cells there.

Partial-load attempts
---------------------

Three attempts were made at the partial-load budget
(``runs/power_attempts.rst``). Run 28 routed the lean through bus
(``BUS_LEAN=1``) and the narrowed engine enables together and measured them
with ``scripts/power_runs.sh``. The trunk sizing (``TRUNK_SIZING=1``) went to
global route only, as run 29, so its figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Full load (mW)
     - Partial, bus toggling
     - Partial, bus quiet
     - Idle
   * - 26, signed off
     - 21.66
     - 71.9%
     - 21.6%
     - 12.9%
   * - 28, lean bus and engine enables
     - 19.46
     - 68.4%
     - 24.4%
     - 14.9%
   * - 29, as 28 with the trunk sized (estimate)
     - 18.89
     - 67.5%
     - 22.2%
     - 12.3%

The lean bus saved 2.34 mW, the engine enables nothing measurable, and the
trunk sizing about 0.57 mW in every window. The bus still draws 8.58 mW,
44.1% of run 28's full load, in registers and crossing wires that toggle in
every cycle, so the budget with the bus toggling is missed and stays in
``signoff/pending``. Run 28 was not signed off (IR drop along the bus bands,
one crossing's slew, one port buffer), so the budget figures of this note
stay run 26's.

SRAMs and IR drop
-----------------

The SRAMs are counted at 1.5 mW each when accessed in every cycle, scaled by
their enable rate in the full-load window (``scripts/sram_enable_rates.sh``):
0.425 for each node bank and 5.62 mW for the eleven. This is an estimate. The
kit's memory views charge about 2.7 pJ on every cycle of each clock pin, with
or without an access, so the macro column of ``scripts/power_runs.sh`` (36.4 mW) and the
kit's views are not used for any budget. Sign-off reads copies of the views
without their power (``scripts/sram_views.py``) and takes the specification's
figure from ``power.macro_mw``. Its power check gives 27.08 mW for the
full-load workload, standard cells and SRAMs together.

The static drop at 1.25 times that power, fed at the bump landings on M9, is
1.72% (12.1 mV) on VDD and 1.71% (12.0 mV) on VSS against 2.4% on run 26,
worst at the north band's first stage at (50.7, 128.3 um) on VDD. The grid
of run 26 adds an M5 pair over the rows east of the class map and M6 straps
every 5.4 um. Before it, run 22 read 2.725% (19.1 mV) on VDD at the west end
of three rows above node bank 3 that begin at the class map's east halo,
where the nearest M5 VDD strap stood 7.8 um away along the rail
(``runs/run22.rst``), run 18 2.20% and run 11 2.38%. Sign-off's power check
gives 27.4 mW for run 26's full-load workload, standard cells and SRAMs
together (an estimate, since the SRAM part rests on the typical-only views).
