Clock trunk sizing, judged at global route
==========================================

The core clock's trunk ahead of the clock gates switches in every cycle and
is the largest part of idle power (``runs/power_partial.rst``). Run 27
sizes its buffers to their loads and compares the result with run 24 at the
clock tree and at global route. It restarts from run 24's placement
(``3_place.odb`` and the stages before it, copied and dated in stage order),
so every clock-tree step up to the new one printed run 24's lines:

.. code-block:: none

   make cts PLACE_CORES=4
   make grt GRT_CORES=4

The new step was on in this run. It is now behind ``TRUNK_SIZING=1`` and off
by default, for the setup loss described below.

Cause
-----

Run 24's trunk holds 243 cells ahead of 366 gates. The tree builder treats
the gates as macro sinks, clusters them in groups of up to four and gives
each group a leaf buffer, the sink buffer. Its latency balancer then puts
delay buffers ahead of the gates whose own branches are shallow, and a chain
of eight ahead of the ungated register tree. The balancer's delay buffers
are copies of the root buffer and the leaves copies of the sink buffer, and
the tree builder picks ``BUFx12`` for both.

.. code-block:: none

   [INFO CTS-0050] Root buffer is BUFx12_ASAP7_75t_L.
   [INFO CTS-0051] Sink buffer is BUFx12_ASAP7_75t_L.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 84.0 um.
   [INFO CTS-0100]  Leaf buffers 92

Most of these drive very little. Of the 62 delay buffers, 31 drive a single
pin, 22 of them another buffer, and a leaf drives two to four gate clock pins
(1.4 to 2.1 fF each) over about 6 fF of wire. Each driving one of its own
kind, a ``BUFx12`` adds 22 ps at SS, a ``BUFx8`` 22.5 ps, a ``BUFx5`` 20.5 ps
and a ``BUFx4`` 24 ps, with 6.0, 3.9, 2.5 and 2.1 uW of internal power a
cycle at TT.
The 62 delay buffers and 92 leaves draw about 0.57 and 1.00 mW of the
trunk's 2.4 mW, internal power and the charge of their output nets together.

Fix
---

``flow/trunk_sizing.tcl`` runs after the clock-tree steps that hang pins on
trunk nets (SRAM buffers, port gates and registers moved up, port branches
and delay buffers) and before timing repair. Each of the 181 buffers that the
tree builder put on the trunk takes the cheapest of ``BUFx2`` to ``BUFx12``
that keeps the arrival at every pin it drives within 2 ps of the old one at
both corners, on placement estimates, with the slew there within 35 ps or no
worse. A gate is timed at its output, so its input slew counts. The trunk is
sized a level at a time from the root, so a level can make up for the one
above. A first trial that ran the step before the SRAM buffers were lifted
left them 42 ps late, because the lifted buffers then loaded nets whose
drivers were already small. That run was stopped in the clock tree.

.. code-block:: none

   clock tree: 181 trunk buffers sized in 80 rounds: BUFx4 20 BUFx12 26 BUFx2 13 BUFx5 49 BUFx8 37 BUFx3 12 BUFx4f 24
   clock tree: port registers within -35.0 ps of the mean 411.5 ps (worst u_credit_pipe.credit_out_data[119]$_DFF_P_)

Results
-------

Power is an estimate from a session of its own at TT (0.7 V, 1.0 GHz) on
each database: OpenSTA's power of every trunk buffer, including the charge
of the net it drives, at one clock toggle each way in every cycle. The gates'
own power is read with their enables low, and the root net's charge
(20 fF, about 0.01 mW) is left out of both columns. No netlist or activity
from a simulation was used. The clock figures are ``scripts/report_clock_tree.tcl``
on each stage's database, which uses placement estimates at both stages.
The register arrivals and clock-pin slews at global route are read on
global-route parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24
     - Trunk sizing
   * - trunk cells ahead of the gates
     - 243: 162 ``BUFx12``, 38 ``BUFx8``, 33 ``BUFx2``, 4 ``BUFx4``, 6 inverters
     - 243: 31 ``BUFx12``, 51 ``BUFx8``, 49 ``BUFx5``, 24 ``BUFx4``, 24 ``BUFx4f``, 12 ``BUFx3``, 46 ``BUFx2``, 6 inverters
   * - delay buffers
     - 62 ``BUFx12``
     - 7 ``BUFx12``, 2 ``BUFx8``, 9 ``BUFx5``, 9 ``BUFx4f``, 14 ``BUFx4``, 10 ``BUFx3``, 11 ``BUFx2``
   * - gate leaves
     - 92 ``BUFx12``
     - 16 ``BUFx12``, 23 ``BUFx8``, 31 ``BUFx5``, 13 ``BUFx4f``, 6 ``BUFx4``, 2 ``BUFx3``, 1 ``BUFx2``
   * - dummy loads
     - 9
     - 9
   * - trunk buffers, estimate at the clock tree (mW)
     - 2.26 (delay 0.57, leaves 1.00, tree 0.33, SRAM 0.22, flow's own 0.12)
     - 1.75 (delay 0.33, leaves 0.76, tree 0.30, SRAM 0.22, flow's own 0.12)
   * - trunk buffers, estimate at global route (mW)
     - 2.35
     - 1.84
   * - gates with enables low, estimate (mW)
     - 0.14
     - 0.14
   * - insertion delay at the clock tree, all clock sinks (ps)
     - 245.2 to 541.1, mean 407.7
     - 241.0 to 548.7, mean 408.4
   * - register arrivals at global route, SS (ps)
     - 385.1 to 648.4, mean 447.5
     - 396.3 to 631.7, mean 448.2
   * - port registers from the mean at the clock tree (ps, limit 50)
     - -32.6 and +27.7
     - -35.2 and +34.6
   * - port registers from the mean at global route (ps, limit 50)
     - -32.6 and +27.7
     - -35.5 and +35.2
   * - clock pins over 60 ps at SS, registers among them (global route)
     - 52, 0
     - 52, 0
   * - worst register and gate clock-pin slew at SS, global route (ps)
     - 43.1 and 51.1
     - 44.1 and 48.3
   * - setup and hold after the clock tree (ps, flow)
     - +21.92, +8.96, 2,346 hold buffers
     - +20.33, +8.93, 1,676 hold buffers
   * - setup and hold after global route (ps, ``5_1_grt_hold.log``)
     - +7.88, +9.58
     - -18.63, +10.02
   * - global route: overflow, wire (um)
     - none, 648,498
     - none, 645,830

The slowest clock pins stay the root's inputs and the SRAM buffers' inputs
(``clkbuf_0_clk/A`` 164.9 ps against 169.5, ``delaybuf_54_clk/A`` 156.5
against 161.3, ``sram_clock_buffer_7/A`` 141.6 in both), the same pins that
run 24 passed its clock checks with. The trunk's estimated power falls by 0.51 mW at
both stages, about a fifth of it, and the clock limits still hold on these
estimates. Setup after global route does not.

Setup after global route
------------------------

.. code-block:: none

   grt_clock: worst register clock slew 132.6 ps at u_worklist.replay$_SDFFE_PN0P_/CLK before
   grt_clock: finished, 7 clock buffers, 12 registers moved
   worst slack max -18.63
   worst slack min 10.02

The twenty worst endpoints all fail. The worst, ``u_result_queue.reserved[4]``
(-18.6 ps), lost its slack in the data path, not the clock: its launch is
2.7 ps later than in run 24 and its capture 5.7 ps later, but the
repeater ``place9844`` now drives 24.2 fF with 161 ps of slew, and the data
path is 47 ps slower. The next nineteen (-12.0 to -1.3 ps) are
worklist candidate registers and worker pop gates. The worst of them,
``u_worklist.candidate_row[5]`` (-12.0 ps), is launched from
``u_worklist.replay``, which sits on the ungated register tree
below the chain of eight delay buffers. On global-route parasitics it is
clocked 32.8 ps later than in run 24 (622.4 against 589.6 ps), because its
leaf read 132.6 ps of slew and ``flow/grt_clock.tcl`` gave it a buffer of
its own. Against run 24, register arrivals at SS moved by -3.3 to +7.1 ps
(5th to 95th percentile, -4.3 to +13.4 at the extremes) at the clock tree on
placement estimates, and by -4.5 to +8.0 ps (-33.8 to +34.1) at global
route on its parasitics. The step matches arrivals on placement estimates
only, and smaller buffers on long wires read differently once routed.
Before the step can be the default, it should leave the ungated register
tree and its chain as they are built, or check its result on global-route
parasitics. Why the worst endpoint's repeater drives a longer net than in
run 24 was not traced.

Not run
-------

Detailed routing, extraction, the sign-off command and the power runs were
not run, so every power figure above is an estimate from single-cell
figures and estimated wires, not from the testbench's activity. Hold at FF
after extraction, port skew and clock slew at TT were not read. The clock
tree took 22 minutes on 4 threads beside another run's detailed router,
against 9 for run 24 on 7, and its timing repair took 593 s against 278.
The sizing step took 80 rounds, each with a clock latency update; its own
time was not logged.
