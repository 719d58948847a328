Run 15: the full detailed route and its sign-off
================================================

Run 15 (variant ``f``) routes run 14's global-route database, that is run 13's
placement and clock tree (RTL ``9769514``, flow ``37e42da``) routed globally
again with the layer adjustments of ``fbd48d1``. Detailed routing ran every
iteration, with no cut, on a pinned 12 threads. The finish stage, the GDS and
the sign-off command followed without the timing ECO, so these are the first
signed figures since run 11 and the first on a clean route.

Detailed route
--------------

The router reached zero markers in its fifth iteration. It repeated run 14's
first two iterations to the marker, and it took 3 hours 32 minutes and 36 hours
of processor time, against the two hours allowed. Two runs of 2 threads each,
a continuous-integration run of 8 and a clock tree of 3 shared the machine
during the first three iterations, so the times below are longer than the
router alone would take. The cause of the markers and the time is in
``routing_cause.rst``.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers after it
     - Elapsed (min)
     - Processor time (h)
   * - 0
     - 18,073
     - 63.0
     - 9.9
   * - 1
     - 2,285
     - 78.4
     - 14.5
   * - 2
     - 1,599
     - 47.1
     - 7.9
   * - 3
     - 18
     - 23.1
     - 3.8
   * - 4
     - 0
     - 0.5
     - 0.0

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 527208 um.
   Total number of vias = 676465.
   [INFO DRT-0267] cpu time = 36:04:16, elapsed time = 03:32:09, memory = 22054.69 (MB), peak = 26397.00 (MB)

The stages before it took 4 minutes in synthesis, 2 in the floorplan, 14 in
placement, 57 in the clock tree and 35 in global route on 8 threads (run 13),
and the finish stage 10 minutes. A ``make signoff`` from a clean checkout would
therefore take about six and a half hours here, against the five allowed.

Timing with extracted parasitics
--------------------------------

The sign-off command (``signoff run signoff/yadkin_nfa.toml -D
results=build/flow/results/asap7/yadkin_nfa/f -j 6 --record``) reads setup
-53.9 ps at SS in ``func`` mode and hold misses at every corner in both modes.
Setup is met at TT and FF and in ``shift``. It ended SIGNOFF FAIL with 22
checks passing. Routing, DRC and LVS failed only because their rows in
``signoff/pending`` no longer had a miss under them: the route has no marker,
the deck finds nothing beyond the rules that stock blocks break, and LVS finds
no short. Slack, clocks and electrical stay open.

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - setup (ps, endpoints missing)
     - -53.9 (40)
     - met
     - met
   * - hold (ps, endpoints missing)
     - -1.2 (1)
     - -15.4 (7)
     - -26.5 (100)

The worst setup path is a register read in the configuration bridge, from
``u_config_bridge.cfg_addr[1]`` through its address buffers and the read
selection to ``access_rdata[0]``. One AOI21x1 in it drives 26.8 fF of routed
wire against its 23.04 fF limit and takes 79 ps:

.. code-block:: none

     1   26.8290    0.2225    0.0794    1.1830 v _85953_/Y (AOI21x1_ASAP7_75t_SL)
     1    2.0018    0.0318    0.1077    1.2907 v _85955_/Y (OR3x1_ASAP7_75t_L)
   ...
                                       -0.0539   slack (VIOLATED)

The hold misses at FF are the through bus's inputs (``credit_in_data`` to
``u_credit_pipe.stage1_data``). The tree moved the stage-one clock gates one
level up, onto ``clkbuf_3_2_0_clk``, which drives 16 loads and 65 fF. Their
clock pins sit at the end of a long routed wire, with a slew of 382 ps at FF,
so the gate itself takes 137 ps and the stage-one registers are clocked late.
Global route had estimated that wire well within the limit, and it was not
buffered after routing.

.. code-block:: none

    16   65.2082    0.0137    0.0247    0.1023 ^ clkbuf_3_2_0_clk/Y (BUFx8_ASAP7_75t_L)
     1    1.5059    0.0154    0.1374    0.2397 ^ u_credit_pipe.gen_group[0].u_stage1_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
   ...
                                       -0.0265   slack (VIOLATED)

Slew is over 320 ps at 42 pins at SS (worst 437 ps, ``_84684_/B2``, and
416 ps at the worklist's ``entry_node`` registers), and at 10 pins at TT and
9 at FF, all of them clock pins of the through bus's gates and leaf buffers.
One output, the AOI21x1 above, is over its capacitance limit. These are the
nets whose routed wire is longer than global route estimated, and the ECO
below is what repairs them.

Timing ECO
----------

The timing ECO (``flow/eco.tcl``, variant ``g``, a copy of run 15's routed
database) read the same misses from its own extraction and repaired them
before routing again: 12 buffers and 4 resized cells for slew, 147 hold
buffers, and for setup 30 resized cells, 2 clones and 5 pin swaps. Setup then
read +3.3 ps and hold +10.0 ps on the extracted wires of the untouched nets.
The stage now also routes again the nets of every cell within two sites of a
changed one in its row, since a routed pin beside a new cell can lose its
access point. That took 394 changed cells to 688 with their neighbours and
1,838 nets.

.. code-block:: none

   worst slack max -53.89
   worst slack min -22.79
   ...
   eco: 394 changed cells, 688 with their row neighbours
   eco: 1838 nets to route again
   worst slack max 3.33
   worst slack min 10.02

Its detailed route was no incremental repair. The first iteration visits the
whole die like a full route, and after 34 minutes it had reached 40% with
2,026 markers and 23 GB. The kernel then stopped it for lack of memory,
because the sign-off command and the power runs of run 15 shared the machine.
So no routed ECO result exists, and run 15 is signed without it.

Clocks and port skew
--------------------

The sign-off command reads port-register skew of 66.5 ps at SS against 50 ps,
with 7 of 1,349 port registers over, all of them late. The worst,
``u_visited_filter.gen_context[1].gen_bank[4].slice[27]``, is the first
register of a scan chain. The tree balanced only the registers of the stream
and through-bus ports, and ``scripts/check_port_skew.tcl`` counted the same
ones, so it read 44.1 ps on 1,337 registers while sign-off counts the core
scan ports too. Both lists now take the scan ports of chains 0 to 14
(``flow/port_registers.tcl``, ``scripts/check_port_skew.tcl``). The check then
agrees with sign-off on run 15 to the tenth of a picosecond, and the tree will
balance the scan registers from the next run on.

.. code-block:: none

   FAIL: port skew 66.5 ps from the mean arrival 371.7 ps (1349 port registers,
     worst u_visited_filter.gen_context[1].gen_bank[4].slice[27]$_DFF_P_/CLK), at most 50 ps

The mean ``clk`` arrival is 371.7 ps at SS with the clock port's driver (run
11: 357.4 ps), and 317.1 ps at SS and 205.5 ps at FF in the hand-off views
without it. Clock slew is over its 60 ps limit at 70 of 7,984 clock pins at
TT, worst 139.9 ps at ``u_credit_pipe.stage1_valid``, behind the stage-one
gates' long clock wire described above.

Supply
------

With M7 straps every 10.8 um, the worst static drop on VDD at 1.25 times full
load is 15.8 mV (2.26%) against 16.8 mV (2.4%), at x = 70.8, y = 115.8 um,
below the north band. Run 11 read 16.7 mV (2.38%) with straps every 21.6 um.
VSS drops 14.1 mV (2.01%). The margin of 1.0 mV is 0.14 points, short of
the 0.2 points sought.

Views
-----

``make views VARIANT=f TIMING_ECO=0`` wrote the views of run 15, and
``scripts/check_views.py`` reports 55 matches, no mismatch and 16 items not
compared. The narrowest margin is the through bus's hold at FF (4.7 ps at
``credit_in_data[39]``), where sign-off, with its 5% derate, reads -26.5 ps.
``tests/cases/views_wrong.sh`` sees the check fail on each of its four damaged
copies.

Power and the project's own checks
----------------------------------

``scripts/power_runs.sh`` on run 15's final netlist and SPEF took 72 minutes
(models 25, simulation 44, power analysis 2) and reads partial load with the
bus toggling at 73.4% of full load's 22.79 mW of standard-cell power, against
45%. Idle meets its budget at 12.7%, and partial load with the bus quiet reads
22.7% (``doc/power.rst``). The project's own checks were run one by one on the
same database, not through ``scripts/own_checks.sh``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/check_scan_shift.sh``
     - pass, 16 chains, 7,984 flops, 160 bits each
   * - ``scripts/check_four_state.sh`` on the final netlist
     - pass, 0 unknown of 1,200 samples
   * - ``scripts/check_gating.tcl``
     - pass, 98.6% of flops gated, 5.7% SLVT cells
   * - ``scripts/check_port_skew.tcl``
     - fail, 66.5 ps against 50 ps
   * - ``scripts/power_runs.sh``
     - fail, partial load 73.4% against 45%
   * - ``scripts/check_views.py`` and ``tests/cases/views_wrong.sh``
     - pass, 55 matches, 4 of 4 damaged copies caught

The four-state check on the RTL was not run again, since the RTL has not
changed since run 13.
