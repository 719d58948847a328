Engine clock gates at partial load, RTL enable rates
====================================================

The partial-load record (``runs/power_partial.rst``, "Clock gates at partial
load") lists engine gates that open at partial load without need. Two of its
four changes, the filter slices clocked on checks alone and the ingress copy
of a waiting descriptor, were already made in ``f6cd828``. Three more changes
are made here, all in the gate enables. The filter result rows get one gate
per bank on that bank's check, a step's clear opens a filter state gate only
where the slice is not yet stale, and each context's scan registers in step
control open on that context's own start-table injection.

Each gate's enable rate was counted in the RTL simulation of the partial
window (``+test=partial``, 2,200 cycles from 5,558 ns with the bus toggling),
built as ``scripts/power_runs.sh`` builds its netlist model but on the RTL.
A rate is the number of rising edges of the gate output per ``clk`` cycle.
Flop counts are those of each gate in the synthesized netlist of this branch.
These are RTL figures, not power. The window with the bus quiet gives the same
engine rates.

.. list-table:: Partial window, flop clock pulses per cycle
   :header-rows: 1

   * - Gate
     - Flops
     - Rate before
     - Rate after
     - Pulses before
     - Pulses after
   * - ``u_visited_filter.gen_context[0].u_result_gate``
     - 64, then 8
     - 0.498
     - 0.498
     - 31.9
     - 4.0
   * - ``u_visited_filter.gen_context[0].gen_result[0]`` to ``[3].u_row_gate`` (new)
     - 4 x 7
     -
     - 0.125
     -
     - 3.5
   * - ``u_visited_filter.gen_context[0].gen_result[4]`` to ``[7].u_row_gate`` (new)
     - 4 x 7
     -
     - 0.000
     -
     - 0.0
   * - ``u_visited_filter.gen_context[0].gen_bank[4]`` to ``[7].u_state_gate``
     - 4 x 6
     - 0.125
     - 0.000
     - 3.0
     - 0.0
   * - ``u_step_control.gen_context[1].u_scan_gate``
     - 24
     - 0.125
     - 0.000
     - 3.0
     - 0.0
   * - total of these gates
     -
     -
     -
     - 37.9
     - 7.5

The row gates add 16 cells, 8 to each context. Those of context 1 never open
at partial load, but each gate's clock pin still sees every cycle, also at
idle.
In the full-load window each context's result rows go from 40.8 to 18.5 pulses
a cycle and each scan gate from 0.213 to 0.160. No gate opens in the idle
window, before or after.

The worklist candidate gate (107 flops) reads 0.374 in the partial window and
1.000 at full load. An enable narrowed to pops, scan moves and the cycle after
a move read the same rates in both windows, because every cycle that the gate
opens at partial load loads a new value (the swap, the first scan of the new
list, and the pop). It was not kept. The gates already changed in ``f6cd828``
read as follows on this RTL, with run 11's netlist figures in parentheses.
The ingress copy opens once in the window (0.985), the slices of banks 0 to 3
read 0.125 (0.249) and those of banks 4 to 7 read 0 (0.125). The ingress
copy relies on the AXI4-Stream rule that a source keeps valid and the beat's
data unchanged until the beat is taken, which ``doc/interface.rst`` adopts for
both streams.

Further splits were looked at and not made, because each saves only a few
flop pulses a cycle for an extra gate. These are the scan position and fetch
index in step control (20 of the busy context's 24 scan flops, which open at
0.500 but change at 0.125), the fetch address registers under the port gate,
and the worklist state gate's pending bits apart from its count.

Checks run
----------

Every output port of the changed RTL was compared cycle by cycle with the RTL
of ``7c1a36d``, both in one simulation, in the twelve bench runs and four more
random seeds, with no difference. The same comparison with a deliberately
wrong candidate enable stopped on a result record that differed.

.. code-block:: none

   signoff run signoff/yadkin_nfa.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff_rtl
   PASS  coverage     3 of 3 items passed, 89 s
   PASS  bench        16 of 16 items passed, 90 s
   PASS  mutants      2 of 2 items passed, 368 s
   lines     99.22 % (at least 90), 891 of 898 covered
   branches  98.266 % (at least 90), 340 of 346 covered
   all       90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 2 set aside)
   control   95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   figures: bench_cycles_per_byte=6.039 ... bench_loop_cycles_per_byte=6.419

The four survivors lie in the crossbar's round-robin pointer and its gate and
in the write data echoed in a write response, none in the changed code. One drawn mutant
sits in the new row registers and was caught.

``scripts/check_four_state.sh`` on the RTL passed (0 unknown of 1,200
samples), and so did ``tests/cases/sram_enable_faults.sh``. ``make synth
VARIANT=gate`` gives 52,567 cells against 52,390 for ``7c1a36d``, with 389
clock gates against 373, 8,000 flops in both and no problem in the check pass.

Not run
-------

No power run and no layout were made for this record, so no figure above is
power. Run 28 later carried this RTL through the flow with the lean bus and
measured it (``runs/power_attempts.rst``). The scan
shift check needs a placed database with its chains and was not run, nor were
gate-level simulation, equivalence or timing. The new enables come from
registers through a few gates, but the 16 added gates are new clock tree
sinks, and their effect on the tree was not built.
