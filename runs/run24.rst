Run 24: the finer grid, routed
==============================

Run 24 is the base flow of ``42e6b0c`` with the grid of ``cb3e560``: M6
straps every 5.4 um in place of 10.8, and one more M5 pair over the three
rows above node bank 3 where run 22 dropped 19.1 mV (``runs/run22.rst``).
Its synthesized netlist equals run 22's but for the source paths in its
attributes. The run used ``make grt`` and then ``make final`` in one working
copy, not ``make signoff`` from a clean checkout. The hand-off views and the
project's own checks were not run. The sign-off command ran only the layout
checks, with the drop row still in ``signoff/pending``:

.. code-block:: none

   make grt GRT_CORES=7
   make final
   signoff run signoff/yadkin_nfa.toml --only ir,slack,clocks,electrical,routing,lvs \
     -D results=build/flow/results/asap7/yadkin_nfa/base -j 8 --out <folder>

The grid changes the placement, since global placement reads the routing
resources that the straps take: the clock tree put delay buffers ahead of
six gates with early port registers where run 22 put them ahead of two.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 24
   * - global route: overflow, wire (um)
     - none, 637,925
     - none, 648,498
   * - global route: M5 and M6 usage
     - not recorded
     - 32.5%, 20.0%
   * - setup and hold after global route (ps)
     - -0.36, +10.01
     - +7.88, +9.58
   * - detailed route, 14 threads
     - 1:19:58; 15,089, 1,358, 846, 6, 2, 2, 0
     - 1:04:38; 15,369, 1,547, 750, 18, 1, 0
   * - wire (um), vias
     - 517,682, 656,649
     - 526,107, 663,622
   * - threshold-voltage ECO
     - 4 clock swaps; +10.58, +6.36 ps
     - 1 slew, 4 clock and 67 setup swaps; +10.55, +5.28 ps

Sign-off
--------

.. code-block:: none

   PASS  lvs, electrical, slack, routing, clocks
   FAIL  ir  2 of 3 items passed
         pass drop/VDD 1.7671 % (at most 2.4), 12.4 mV at place11294 (50.706, 128.25)
         pass drop/VSS 1.7223 % (at most 2.4), 12.1 mV at place11103 (115.83, 131.22)
         fail pending/*: nothing fails under the pending row yadkin_nfa:ir: remove the row

The VDD drop is met with 0.63 points to spare, and the row has been removed
since. The worst VDD point is now in the north band, where the estimate on
run 22's database put it (12.55 mV there, 12.4 mV here).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 24
   * - IR drop at 1.25 times full load, VDD / VSS
     - 2.725% / 2.075%
     - 1.767% / 1.722%
   * - setup at SS, hold at FF, func (ps)
     - +10.5, +6.4
     - +10.5, +5.6
   * - port-register skew, SS / TT / FF (ps, limit 50)
     - 37.0 / 27.2 / 23.7
     - 40.5 / 37.8 / 35.9
   * - register clock slew at TT (ps, limit 60)
     - 36.8
     - 32.9
   * - worst slew at SS (ps, limit 320)
     - 289.9
     - 287.7
   * - router markers, LVS shorts and opens
     - 0, 0, 0
     - 0, 0, 0

.. code-block:: none

   setup/func/SS 0.010547 ns, u_worklist.gen_context[0].pointer_value$_SDFFE_PN0P_/QN to u_worklist.candidate_index[18]$_DFF_P_/D
   hold/func/FF 0.005638 ns, scan_in[13] to u_credit_pipe.credit_out_data[74]$_DFF_P_/SI
   port_skew/func/SS/clk 0.040547 ns (at most 0.05), u_egress.skid_valid$_SDFFE_PP0P_/CLK at 0.3656, mean 0.4062

The flow's own drop analysis at the finish, which feeds every M9 strap with
the flow's default activity at the slow corner, printed 3.10%. It is not the
sign-off command's analysis and was not used.

Not run
-------

DRC, equivalence, gate simulation, power, the function checks, the views and
the project's own checks (among them the power runs) were not run on this
layout. Whether the whole sign-off passes with the new grid is for the next
``make signoff`` from a clean checkout to show; it takes about 3 hours 10
minutes by run 22's times.
