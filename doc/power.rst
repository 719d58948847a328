Power
=====

The block's power budgets are set on standard-cell power as a share of full
load, and its static IR drop on each rail at full load. Every figure below
comes from run 30 (``runs/run30.rst``), ``make signoff`` from a clean checkout
of the release commit, which gave SIGNOFF PASS. The SRAM models are
typical-only, so every figure that includes the SRAMs is an estimate.

Budgets
-------

Standard-cell power is measured by ``scripts/power_runs.sh``, which simulates
the final netlist in Verilator over the testbench's power windows and runs
OpenSTA at TT (0.7 V, 25 C, 1.0 GHz) with the extracted parasitics of the final
database. Where the through bus toggles, every data bit changes in every
cycle.

.. list-table::
   :header-rows: 1

   * - Load
     - Window (ns)
     - Standard cells (mW)
     - Share of full load
     - Budget
     - Result
   * - full load (``+test=workload``)
     - 32,698 to 34,898
     - 21.45
     - 100%
     - reference
     -
   * - idle (``+test=idle``)
     - 5,253 to 7,453
     - 2.85
     - 13.3%
     - at most 15%
     - met
   * - partial load, bus toggling (``+test=partial``)
     - 5,558 to 7,758
     - 15.35
     - 71.6%
     - at most 45%
     - missed
   * - partial load, bus quiet (``+test=partial``)
     - 15,872 to 18,072
     - 4.63
     - 21.6%
     - reported only
     -

Idle is met. Of its 2.85 mW, 2.32 mW is drawn by the clock buffers ahead of
the gates, which toggle in every cycle.

Partial load with the bus toggling is missed and stays in ``signoff/pending``.
The bus draws 10.74 mW in both windows that toggle it, 50.1% of full load, in
its 1,152 registers, the repeaters on its 576 crossings, its port buffers,
gated clock branches and input hold cells. Full load includes the same power,
so partial load cannot fall below this floor of 50.1% whatever the engine
draws. Three attempts brought the best measured figure to 68.4% on run 28, a
lean-bus variant that is not signed off. ``runs/power_attempts.rst`` gives the
attempts and each window's power by kind of cell.

SRAMs
-----

The kit's memory views charge about 2.7 pJ on every cycle of each clock pin,
with or without an access, so their figure (about 36.4 mW in every window)
is used for no budget. Each SRAM is counted instead at 1.5 mW when accessed in every
cycle, scaled by its enable rate in the window, which is an estimate. In the
full-load window this gives an enable rate of 0.425 for each node bank and
5.68 mW for the eleven (``scripts/sram_enable_rates.sh``). Sign-off reads the views without
their power (``scripts/sram_views.py``) and adds these figures from
``power.macro_mw``. Its power check gives 27.17 mW at full load, standard
cells and SRAMs together, an estimate.

IR drop
-------

The static drop is held to 3% per rail at 1.25 times full-load power, which is
2.4% at the full-load workload. Each window was analysed by the sign-off
command's ``ir`` check, fed at the bump landings on M9
(``scripts/bump_sources.py``). ``scripts/power_ir.sh`` (``make power-ir``)
points the check at each window, with the window's activity and its own SRAM
enable rates in place of full load's. Every figure rests on the SRAM estimate.

.. list-table::
   :header-rows: 1

   * - Window
     - Cells and SRAMs (mW)
     - VDD drop
     - VDD worst at (um)
     - VSS drop
     - VSS worst at (um)
   * - full load
     - 27.17
     - 1.785% (12.5 mV)
     - (62.8, 129.9)
     - 1.893% (13.3 mV)
     - (126.2, 131.2)
   * - partial load, bus toggling
     - 16.36
     - 1.669% (11.7 mV)
     - (62.8, 129.9)
     - 1.700% (11.9 mV)
     - (126.2, 131.2)
   * - idle
     - 2.85
     - 0.961% (6.7 mV)
     - (61.7, 34.8)
     - 0.933% (6.5 mV)
     - (61.7, 34.6)

The limit applies at full load, which meets it, and the other windows are
reported. On full load the script repeats sign-off's figures and places
exactly. With the bus toggling, the worst points lie in the north band of the
bus's stage-one registers. At idle they lie beside three clock buffers west of
the result queue and below the payload buffer, where the drop is 6.5 to
8.6 mV in every window, so it comes from those rows and not from the load.
Sign-off's standard-cell power agrees with the table above within 0.05 mW at
full load and idle, but reads 15.13 mW for partial load against 15.35 mW. The
difference was not traced. The partial-load window with the bus quiet was not
analysed.
