Run 26: make signoff from a clean checkout, SIGNOFF PASS
========================================================

Run 26 is ``make signoff`` from a clean clone of commit ``7c1a36d`` (RTL of
``f6cd828``) on an empty build folder, with each stage on the thread count
that the Makefile pins. It is the first whole run with the finer grid of
``cb3e560`` (M6 straps every 5.4 um and one more M5 pair over the rows east
of the class map). The sign-off command gave SIGNOFF PASS with 29 checks
passed, and the project's own checks passed except the partial-load power
budget, so the target ended with status 2. The whole target took 3 hours
5 minutes of wall-clock time.

.. code-block:: none

   git clone <repository> && cd <clone> && ln -s /var/cache/... build
   make signoff

.. code-block:: none

   PASS  ir           2 of 2 items passed, 1019 s
   SIGNOFF PASS yadkin_nfa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS scan_shift
   PASS four_state_rtl
   PASS four_state_final
   PASS gating
   PASS port_skew
   POWER FAIL: partial, bus toggling is 71.9% of full load, over 45%

Stage times
-----------

A second flow run (run 28, the lean-bus and engine-gating variant for
partial-load power) shared the machine from the clock tree on, at a lower
priority, so the clock tree and the router took longer than on run 22.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time (min:s)
     - Figures
   * - synthesis, floorplan, placement
     - 00:02:16
     - 8:07
     -
   * - clock tree
     - 00:12:49
     - 10:33
     - port registers within 32.5 ps of the mean 410.8 ps; 6 delay buffers
       ahead of gates with early port registers
   * - global route, clock pins, hold
     - 00:25:14
     - 12:25
     - no overflow; 7 clock buffers on 13 registers, 73 hold cells; setup
       -8.18 ps, hold +9.65 ps
   * - detailed route, 14 threads
     - 01:53:30
     - 1:28:16
     - markers after each iteration 15,467, 1,515, 696, 14, 1, 1, 0;
       524,809 um, 663,001 vias; peak 28.2 GB
   * - threshold-voltage ECO, grid, finish
     - 02:08:57
     - 15:27
     - 194 setup and 3 clock swaps
   * - hand-off views
     - 02:12:34
     - 3:37
     -
   * - sign-off command, -j 8
     - 02:31:15
     - 18:41
     - as below
   * - own checks, power runs last
     - 02:59:32
     - 46:58
     - models 12:12, netlist simulations 30:26, power analysis 0:49

Global route ended 8.18 ps short of setup after its hold step. The
threshold-voltage ECO on the extracted routed database made 194 setup swaps
and took setup to +5.3 ps, so the miss was closed on the routed database as
the flow intends, but with less margin than run 22's +10.5 ps.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 26
   * - setup, func, SS / TT / FF (ps)
     - +10.5 / +216.1 / +263.0
     - +5.3 / +212.7 / +260.2
   * - hold, func, SS / TT / FF (ps)
     - +18.4 / +11.2 / +6.4
     - +19.3 / +13.9 / +6.1
   * - setup and hold, shift, SS (ps)
     - met
     - +328.0, +19.3
   * - port-register skew, SS / TT / FF (ps, limit 50)
     - 37.0 / 27.2 / 23.7
     - 43.3 / 36.5 / 34.9
   * - register clock slew at TT (ps, limit 60)
     - 36.8
     - 32.7
   * - worst slew at SS (ps, limit 320)
     - 289.9
     - 270.7
   * - router markers, DRC beyond stock rules, LVS shorts
     - 0, 0, 0
     - 0, 0, 0
   * - IR drop at 1.25 times full load, VDD / VSS
     - 2.725% (19.1 mV) / 2.075%
     - 1.724% (12.1 mV) / 1.708% (12.0 mV)
   * - cells at the end, cell area (um2)
     - 61,326, 8,485.6
     - 61,634, 8,510.6
   * - sign-off power (mW, SRAMs from the typical-only views: an estimate)
     - 27.2
     - 27.4

.. code-block:: none

   setup/func/SS 0.005315 ns (at least 0), u_worklist.replay$_SDFFE_PN0P_/QN to u_worklist.candidate_index[27]$_DFF_P_/D
   hold/func/FF 0.006055 ns (at least 0), ring_in_data[14] to u_ring_node.access_addr[14]$_DFF_P_/D
   port_skew/func/SS/clk 0.043283 ns (at most 0.05), u_credit_pipe.credit_out_data[85]$_DFF_P_/CLK at 0.3618, mean 0.4051; 0 of 1350 port registers over
   slew/func/TT 32.721 ps (at most 60), u_worklist.gen_context[0].gen_half[0].gen_entry[23].entry_node[4]$_DFF_P_/CLK; 0 of 8000 pins over
   drop/VDD: 1.7241 % (at most 2.4), 12.1 mV at place11294 (50.706, 128.25)
   drop/VSS: 1.7083 % (at most 2.4), 12 mV at clkbuf_3_5_0_u_credit_pipe.gen_group[5].stage1_clock (126.144, 130.68)

The finer grid took the VDD drop from 2.725% to 1.72%, as run 24 read
(1.77%), and the worst point moved to the north band's first stage. Port
skew rose to 43.3 ps, 6.7 ps inside the 50 ps window, and run 24 (40.5 ps)
had shown the same trend; the finer M6 mesh takes routing resources from the
through-bus clock branches.

Own checks
----------

.. code-block:: none

   PASS: scan shift: 16 chains, 8000 flops, 160 bits each intact
   PASS: four-state 6_final.v: 0 unknown of 1200 samples
   PASS: gated flops 98.6% (7889 of 8000), at least 92%
   PASS: slvt cells 1.6% (995 of 61634), at most 28%
   PASS: port skew 43.3 ps from the mean arrival 405.1 ps (1350 port registers, worst u_credit_pipe.credit_out_data[85]$_DFF_P_/CLK), at most 50 ps

   window                  test        from ns   to ns  internal switching  leakage   cells  macros   total   pins  share
   full load               workload      32698   34898    12.175     9.384   0.0996  21.659  36.422  58.081 100.0%      -
   idle                    idle           5253    7453     1.528     1.158   0.1155   2.801  36.388  39.189 100.0%  12.9%
   partial, bus toggling   partial        5558    7758     8.272     7.195   0.1090  15.576  36.409  51.985 100.0%  71.9%
   partial, bus quiet      partial       15872   18072     2.603     1.966   0.1121   4.681  36.409  41.090 100.0%  21.6%

The project's port-skew script and the sign-off command agree to the tenth
of a picosecond (43.3 ps). Idle meets its 15% budget at 12.9%. Partial load
with the through bus toggling reads 71.9% against 45% and stays the one open
item (``signoff/pending``, ``runs/power_partial.rst``). The macro column
rests on the typical-only SRAM views and is an estimate.

Open
----

- Partial-load power with the bus toggling, 71.9% against 45%.
- The router did not finish in the same time as run 22 because another flow
  run shared the machine; its time alone on this flow was not measured.
