Detailed-route markers and time
===============================

The router's first iteration has left 18,000 to 20,000 markers on every run
since run 9, and placement padding and the global-route layer adjustments
changed that by 9% (``closure.rst``). Two measurements below find the cause in
a few complex AND-OR cells, whose input pins lie so close together that the
router cannot reach them without an end-of-line keep-out conflict on M2.

Markers by cell
---------------

Each marker of run 9's second-iteration report (``b/5_2_route.odb`` with its
``5_route_drc.rpt``; the report's net names all match that database) was
assigned to the cells whose outline holds its centre, within 0.06 um on either
side (``scripts/marker_cells.py``, which stops on a marker it cannot read).
Four masters sit under 1,020 of the 1,509 M2 end-of-line keep-out
markers, and AO221x1 alone under 705. Per cell, AO221x1 draws 79 markers
for every 100 instances, where NAND2x1, INVx1 and BUFx2 draw about one.

.. code-block:: none

   openroad -python scripts/marker_cells.py build/flow/results/asap7/yadkin_nfa/b/5_2_route.odb \
     build/flow/reports/asap7/yadkin_nfa/b/5_route_drc.rpt

   markers: 1509 M2 end-of-line keep-out, 1699 other
   master      count  M2eolKO      all  all/100
   AO221x1      1272      705     1007     79.2
   SDFHx1       7935       30      476      6.0
   OA211x2      3069      213      296      9.6
   AO222x2       583      126      231     39.6
   AO32x1        732      105      174     23.8
   OA222x2       421       84      119     28.3
   NAND2x1      5732       12       55      1.0
   INVx1        4355       12       39      0.9

AO221x1 has five inputs one M1 pitch (0.054 um) apart, each 0.094 um tall, and
they share two or three M2 tracks. The markers fall inside the cell, between
its own input nets, which is why run 9's report showed them between two signal
nets and why padding, which only clears the space between cells, left them
unchanged. AO221x2 has the same pin pattern. The candidate scan, where the
markers gather (``closure.rst``), is built largely of these selections.

A stock block for scale
-----------------------

The ``aes`` example of OpenROAD-flow-scripts in its ASAP7 configuration (14,921
cells with 695 taps, 41% of a 3,897 um2 core, RVT), whose RTL is not installed
here and was rebuilt from the public AES core that the example uses, with its
S-box checked against the FIPS-197 test vector, was routed on 2 threads with the same
router settings (``-droute_end_iter 64``, the same tracks, signals on M2 to
M7). It routed clean in five iterations and 55 minutes. Its first iteration,
repeated with this block's layer adjustments (0.65, 0.5, 0.15), left 29% fewer
markers in 27% less processor time, so the adjustments stay.

.. list-table::
   :header-rows: 1

   * - First iteration
     - yadkin_nfa, run 14
     - aes
   * - cells with taps
     - 65,993 and 11 SRAMs
     - 14,921
   * - processor time per 1,000 cells (s)
     - 452
     - 126
   * - markers per 1,000 cells
     - 274
     - 157
   * - M2 end-of-line keep-out, share of markers
     - 36.5%
     - 22.0%
   * - M2 end-of-line keep-out per 1,000 pins
     - 29.6
     - 11.0
   * - AO221x1, AO222x2, OA222x2 and AO32x1 instances
     - 3,768
     - 5
   * - pins per um2 of rows, 10 um bins (median / 90th percentile)
     - 13.9 / 15.9
     - 15.6 / 18.8

The stock block is denser in pins and cells, with 39% of its neighbours
abutting against none here, so density is not the cause. The rest of the gap in
processor time is the size of the job: 4.4 times the cells, 6 times the route
guides and 9.2 times the wire of the stock block. The stock block's first
iteration still took 31 minutes of processor time on 15,000 cells. Run 15's
iteration time rose further from machine load, since it repeated run 14's
first iteration to the marker (18,073) in 63.0 minutes and 35,636 s of
processor time on 12 threads, against 38.6 minutes and 29,853 s on 14.

The complex cells barred
------------------------

Variant ``h`` is synthesis and placement of the same RTL and flow with
AO221x1, AO221x2, AO222x2, OA222x2, AO32x1 and AO32x2 added to the cells that
the flow may not use (``flow/barred_cells.mk``), on 2 threads:

.. code-block:: none

   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/barred_cells.mk WORK_HOME=$PWD/build/flow \
     FLOW_VARIANT=h NUM_CORES=2 place
   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/barred_cells.mk WORK_HOME=$PWD/build/flow \
     FLOW_VARIANT=h run RUN_SCRIPT=$PWD/scripts/report_place.tcl RUN_LOG_NAME_STEM=report_place

Synthesis maps the selections to AO22x1, OA211x2 and AO21x1 instead. Run 13's
figures come from the same report on its own placement.



.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13 (``e``)
     - Variant ``h``
   * - cells after synthesis
     - 53,115
     - 53,953
   * - synthesized area (um2)
     - 10,495.8
     - 10,574.8
   * - AO221, AO222, OA222 and AO32 cells
     - 3,778
     - 0
   * - cells after placement, without taps
     - 53,809
     - 55,877
   * - cell area after placement (um2)
     - 7,477.6
     - 7,647.5
   * - setup after placement, estimated (ps)
     - -40.4 (TNS -558.5)
     - -9.8 (TNS -20.4)

The barred cells cost 2.3% of cell area and 3.8% more cells at placement, and
setup after placement is 31 ps better. Its clock tree, global route and first
detailed-route iteration have not been run, so its marker count and route time
are not known yet.

Not measured: the stock block at 12 or 14 threads, this block at 2 threads,
any stock block of more than 15,000 cells, and the cell attribution on run 14's
own first iteration, whose markers were never written out.
