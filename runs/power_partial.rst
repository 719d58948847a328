Partial-load power on run 11
============================

Run 11's partial-load window draws 15.27 mW of standard-cell power with the
through bus toggling, 71.5% of full load's 21.35 mW, against the 45% budget
(``doc/power.rst``). No RTL or flow file was changed for the figures
below.

The activity is run 11's own (``build/checks/power``, the dumps of
``scripts/power_runs.sh`` for the final netlist, whose hash matches
``b/6_final.v``). ``scripts/power_instances.tcl`` reads each window again with
the same libraries, constraints and SPEF as ``scripts/power_report.tcl`` and
writes every instance's power and the activity of every clock-gate pin.
``scripts/power_branches.py`` sorts these by kind of cell, by bus or engine and
by gated branch. An enable rate below is the gate's output pulses per cycle
(``GCLK`` toggle density over 2 GHz). The window totals agree with the power
runs to 0.01 mW. Each window was read as follows:

.. code-block:: none

   POWER_NETLIST=build/flow/results/asap7/yadkin_nfa/b/6_final.v \
   POWER_SPEF=build/flow/results/asap7/yadkin_nfa/b/6_final.spef \
   POWER_VCD=build/checks/power/partial.vcd POWER_SCOPE=power_bench/bench/dut \
   POWER_OUT=build/power_analysis/partial sta -no_init -threads 1 -exit scripts/power_instances.tcl
   python3 scripts/power_branches.py build/flow/results/asap7/yadkin_nfa/b/6_final.v build/power_analysis

Where the power goes
--------------------

A cell belongs to the bus when it is a ``u_credit_pipe`` register or clock
gate, lies in a branch below one of its gates, or is a buffer or inverter on a
path from a ``credit_in`` port to stage one, from stage one to stage two, or
from stage two to a ``credit_out`` port.

.. list-table:: Standard-cell power (mW), run 11, TT
   :header-rows: 1

   * - Part
     - Cells
     - Full load
     - Partial, bus toggling
     - Partial, bus quiet
     - Idle
   * - bus: registers
     - 1,154
     - 3.70
     - 3.70
     - 0.01
     - 0.01
   * - bus: repeaters
     - 443
     - 2.33
     - 2.33
     - 0.00
     - 0.00
   * - bus: port buffers
     - 1,154
     - 1.75
     - 1.75
     - 0.00
     - 0.00
   * - bus: gates and gated branches
     - 267
     - 1.46
     - 1.46
     - 0.01
     - 0.01
   * - bus: hold cells
     - 1,180
     - 0.63
     - 0.63
     - 0.00
     - 0.00
   * - bus: inverters behind ``QN``
     - 1,156
     - 0.54
     - 0.54
     - 0.00
     - 0.00
   * - engine: clock trunk (leaf, delay and SRAM buffers, gate cells)
     - 594
     - 2.45
     - 2.38
     - 2.38
     - 2.34
   * - engine: gated branches
     - 1,966
     - 2.67
     - 0.71
     - 0.71
     - 0.01
   * - engine: registers
     - 6,828
     - 2.48
     - 0.75
     - 0.75
     - 0.17
   * - engine: logic
     - 39,105
     - 2.44
     - 0.66
     - 0.66
     - 0.07
   * - engine: repeaters, hold cells, port buffers
     - 4,795
     - 0.91
     - 0.35
     - 0.35
     - 0.11
   * - total
     - 58,642
     - 21.35
     - 15.26
     - 4.87
     - 2.71

The bus draws 10.41 mW in both windows that toggle it and the engine 4.85 mW
at partial load. The engine draws 2.70 mW at idle, 2.34 mW of it in the trunk
ahead of the gates. The 2.16 mW that partial load adds is spread over the
branches, registers, logic and repeaters of a context that runs one group of
up to four nodes per step. Engine logic and repeaters carry no hierarchy in
the flat netlist, so they are not split by unit.

Clock gates at partial load
---------------------------

No gate is open in every cycle except the ingress copy of a waiting
descriptor. The idle context's gates stay shut: its worklist state and
entries, its eight filter slices and state gates and its filter result gate
read 0.000, and only its step-control scan gate opens (0.125, 24 flops,
0.008 mW). The four workers run at 0.125 to 0.25 each, since each step issues
one group of up to four nodes, and their spare gates stay shut. The crossbar
arbiter reads 0.125, the result queue and egress 0.002 to 0.28, and the other
ingress gates at most 0.015. The gates with a rate of 0.25 or more, with the filter
slices, are these (branch is the gate, the buffers and dummy loads below it,
and its registers). Lines are those of ``f991500``. Run 11 was built from
``eff073d``, whose RTL differs only in the filter's slice clear (``9769514``).

.. list-table:: Gates open in a quarter of the cycles or more, partial window
   :header-rows: 1

   * - Gate
     - Flops
     - Rate
     - Branch (mW)
     - Enable
   * - ``u_ingress.u_peek_gate``
     - 19
     - 0.985
     - 0.052
     - ``rtl/nfa_ingress.sv:63``
   * - ``u_step_control.gen_context[0].u_scan_gate``
     - 24
     - 0.500
     - 0.034
     - ``rtl/nfa_step_control.sv:562``
   * - ``u_step_control.u_port_gate``
     - 19
     - 0.499
     - 0.030
     - ``rtl/nfa_step_control.sv:260``
   * - ``u_visited_filter.gen_context[0].u_result_gate``
     - 64
     - 0.498
     - 0.114
     - ``rtl/nfa_visited_filter.sv:266``
   * - ``u_worklist.u_candidate_gate``
     - 107
     - 0.374
     - 0.103
     - ``rtl/nfa_worklist.sv:194``
   * - ``u_worklist.gen_context[0].u_state_gate``
     - 39
     - 0.374
     - 0.044
     - ``rtl/nfa_worklist.sv:286``
   * - ``u_result_queue.u_reserve_gate``
     - 8
     - 0.280
     - 0.013
     - ``rtl/nfa_result_queue.sv:87``
   * - workers' pop, read-state and node-state gates (12)
     - 60
     - 0.249
     - 0.093
     - ``rtl/nfa_worker.sv:46``, ``:77``, ``:126``
   * - ``u_step_control.u_inject_gate``
     - 9
     - 0.249
     - 0.013
     - ``rtl/nfa_step_control.sv:327``
   * - filter slices, context 0, banks 0 to 3
     - 512
     - 0.249
     - 0.317
     - ``rtl/nfa_visited_filter.sv:236``
   * - filter slices, context 0, banks 4 to 7
     - 512
     - 0.125
     - 0.168
     - ``rtl/nfa_visited_filter.sv:236``

The filter slices are the largest engine branch. Their enable is
``check | clear_pending`` (``check | clear`` in run 11), and every step clears
all eight of the context's slices, 1,024 flops, whether or not a bit is set. Banks 4 to 7 hold no node of
the partial-load graph, so their whole 0.168 mW is that clear, and half the
pulses of banks 0 to 3 are clears too. The changes below keep every port and
register result the same:

- Filter slices: keep a stale flag per slice, set by the clear, and let the
  first check after it write only the new bit (the ``fresh`` test already
  treats the slice as clear under ``clear_pending``). The clear cycle goes,
  which saves about 0.32 mW at partial load.
- Filter result: clock each bank's row register on its own ``check[bank]`` and
  keep the shared enable for ``valid_value`` only. About 0.07 mW.
- Ingress copy: add ``~peek_valid`` to the enable. The stream holds a beat
  stable while ``tvalid`` is high and ``tready`` low, so the first copy stays
  good. About 0.05 mW.
- Worklist candidates: the gate opens while either context has an issue
  request. Narrowing it to cycles that pop, swap, clear or move the scan saves
  at most its 0.10 mW, about 0.05 mW.

Together these come to about 0.5 mW of the 2.16 mW, all estimates from the
measured branches. The trunk offers about as much in every window. Its 76
delay buffers and 92 leaf buffers are all ``BUFx12`` (0.69 and 0.99 mW), whose
internal power is 6.05 uW a cycle against 2.08 uW for ``BUFx4``
(``scripts/cell_power.tcl``). Delay cells that only add delay could be small,
which would save about 0.3 mW. The leaf buffers' gain depends on their loads
and was not worked out.

The through bus
---------------

Every register of the bus is an ``SDFHx1`` with an inverting output, so each
stage drives an ``INVx1`` first. The input paths carry a ``BUFx2`` port buffer
and two ``HB4xp67`` hold cells a bit (one in groups 6 and 7), the crossings
``BUFx3`` repeaters, and the output paths an ``INVx1``,
144 repeaters and a ``BUFx2`` port buffer. ``scripts/bus_routes.py`` reads
the routed DEF (its buffer counts include port buffers and hold cells):

.. code-block:: none

   in: 576 paths, 16287 um of wire, 28.3 um a path
     by layer (um): M2 825, M3 5970, M4 459, M5 6938, M6 163, M7 1931
   crossing: 576 paths, 43318 um of wire, 75.2 um a path
     by layer (um): M2 883, M3 4040, M4 947, M5 22764, M6 538, M7 14148
     buffers a path (not counting inverters): 0: 224, 1: 341, 2: 11
   out: 576 paths, 24556 um of wire, 42.6 um a path
     buffers a path (not counting inverters): 1: 402, 2: 102, 3: 72

Three groups of each stage lie outside their bands: stage one's groups 0, 6
and 7 at y = 11 to 101 um and stage two's groups 0, 1 and 6 at y = 64 to
131 um, while the bands are 3.2 um high at the core edges. The wire per bit
(146 um) is close to the 134 um that the bands would give, but it moves onto
the port paths, where it is buffered twice. Why placement left the bands was
not traced.

The hold cells sit on the input paths because stage one is clocked late.
``scripts/bus_timing.tcl`` gives its clock arrival against the reference pin
of the mean arrival (182.2 ps early at FF, 328.4 ps at SS):

.. code-block:: none

   FF stage1 576 early clock arrival minus the reference's: mean 17.1 min 9.0 max 22.8;
      hold slack min -15.0 median 18.8; setup slack min 271.5
   SS stage1 576 early clock arrival minus the reference's: mean 17.6 min 11.0 max 30.5;
      hold slack min -16.6 median 55.9; setup slack min 125.0

A hold check at stage one needs the clock offset, 8 ps of uncertainty and
about 3.5 ps of hold time from the port path, and the flow adds 10 ps of hold
margin. The port buffer and its stub give about 10 to 35 ps, and the hold
cells made up the rest. With stage one clocked 15 to 20 ps before the mean
arrival, inside the 50 ps port window and well within the port paths' 125 ps
of setup slack at SS, a bare input path needs no hold cell. The crossing's
hold slack (2.7 ps worst, 48.7 ps median at FF) shrinks by the same amount, so
a few crossings may need a delay cell instead.

The bus's floor, with every data bit toggling in every cycle, follows from
its registers, its wires and its clock pins. The cell figures are from
``scripts/cell_power.tcl`` at TT with a 1 fF load.

.. list-table:: Through-bus power, partial window (mW)
   :header-rows: 1

   * - Component
     - Run 11
     - Floor
     - Basis of the floor
   * - register internal power
     - 3.02
     - 3.02
     - ``SDFHx1`` at 2.64 uW a bit, the smallest scan flop (``DFFHQNx1`` is 2.50 uW but takes the bus out of scan)
   * - charge of data wires, pins and port loads
     - 4.43
     - 3.47
     - the input stubs' 0.78 mW goes to the neighbour's driver once the inputs are unbuffered, and the pins of removed cells take 0.18 mW
   * - internal power of port buffers, hold cells, repeaters and inverters
     - 1.50
     - 0.2
     - one driver a crossing and none elsewhere
   * - gates and gated branches
     - 1.46
     - 0.75
     - pin and wire charge of the branches (0.56) stays, 96 ``BUFx12`` and 48 ``BUFx8`` (0.74 internal) become about 72 ``BUFx4`` (0.15), and the 107 dummy loads (0.13) go
   * - total
     - 10.41
     - 7.4
     -

The fixes that reach this floor, with their savings at partial load:

- Through-bus ports unbuffered: the project's own buffering loop in
  ``flow/place.tcl`` would need to skip ``credit_*``, with ``DONT_BUFFER_PORTS``
  set or the ``credit_*`` port buffers removed with ``remove_buffers`` after
  global placement. This saves 0.83 mW at the inputs (bookkeeping, as the
  charge moves to the neighbour) and 0.30 mW at the outputs, where the 4 fF
  port load stays on the stage-two inverter.
- Stage one clocked 15 to 20 ps early, so no hold cells on the inputs:
  0.54 mW.
- Each stage placed in its band, and the crossing routed on M7 with the
  repeaters that M7's resistance needs. The 443 repeaters draw 0.34 mW of
  internal power. Their 1.99 mW of switching is wire charge, which a single
  driver still pays.
- Gated branches built of ``BUFx4`` without dummy loads: about 0.7 mW.

Can 45% be reached
------------------

Let ``B`` be the bus, ``T`` the engine at idle (2.70 mW, mostly the trunk
ahead of the gates), ``e_p`` the engine's power above idle at partial
load (2.16 mW) and ``e_f`` the same at full load (8.24 mW). The budget
``(B + T + e_p) <= 0.45 (B + T + e_f)`` is the same as

``B + T <= (0.45 e_f - e_p) / 0.55``

whose right side is 2.82 mW now and 6.75 mW with an engine that draws nothing
above idle at partial load. Run 11 has ``B + T`` = 13.11 mW. The bus floor of
about 7.4 mW exceeds 6.75 mW by itself, so even with no trunk and an ideal
engine the ratio stays at ``7.4 / (7.4 + 8.24)`` = 47%. With the trunk as it
is and an ideal engine it is 55%, and with the engine fixes above 64%. With
the bus quiet and these fixes the ratio is about 24%. The budget with the bus toggling
cannot be met by cells, placement or gating, because the bus's registers and
wires alone cost more than 45% of what the engine adds at full load allows.
Only a bus that costs well under its wires and registers, or a budget taken
with the bus quiet, can meet it.

Not measured
------------

No change was run through the flow or the power runs, so every saving above
is an estimate from the measured branches and the single-cell figures. The
hold analysis is OpenSTA on ``6_final.v`` with its SPEF at the SS and FF
libraries. It reads -15.0 ps at FF on ``credit_in_data[551]`` where sign-off
reads -5.9 ps, so its margins are approximate, and an early stage-one clock
was not built. The slew of an unrepeated M7 crossing, and the delay cells'
effect on the tree's balance, were not timed. Ring-domain gates show no
registers, because the branch search starts at ``clk``. SRAM power is
left out, and any figure that includes it rests on the typical-only memory
views and is an estimate.
