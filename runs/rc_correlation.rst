Wire estimates against extraction
=================================

The flow repairs setup on wire estimates made after global route, while
sign-off times extracted parasitics. On run 9 (``b`` variant) the estimate
read 24 to 26 ps better setup slack than extraction. Both were timed on that
run's netlist to find where the difference arises and which layer RC in
``flow/rc.tcl`` should change.

Method
------

``scripts/rc_correlation.tcl`` reads ``5_1_grt.odb`` of run 9, the SS
libraries (LVT, SLVT, the RVT boundary buffer and the macros' own views) and
the func SDC with propagated clocks. It routes the netlist again with the
flow's global-route settings (the platform's layer ranges and the adjustments
of ``flow/route_pre.tcl``, 30 congestion iterations) and times it once with
``estimate_parasitics -global_routing`` and once with ``5_4_eco_start.spef``,
which ``flow/eco_extract.tcl`` extracted from ``5_3_fillcell.odb``, the same
netlist after detailed route. The routes stored in ``5_1_grt.odb`` were not
used, because an estimate from them read back put one path at -533 ps.
``5_3_fillcell.odb`` itself was not opened. The sign-off's ``SS.spef`` of run
11 (same routing) and run 9's ``6_final.spef`` were read only as text. They
are equal apart from the date line, have the same nets as
``5_4_eco_start.spef`` and differ from it in small capacitances (5.716 against
5.715 fF on the first net). They were not timed here.

For the 30 worst endpoints, and for the 30 worst whose nets have 32 loads or
fewer, the worst extracted path is timed again on estimated wires from the
same startpoint, and its slack difference is split into launch clock, capture
clock and data path. Net by net, total wire capacitance and summed resistance
of both SPEFs are compared, grouped by the layer that holds at least 70% of
the net's global route. Outputs are in ``build/rc_corr``.

Cause
-----

The extracted worst slack is -25.69 ps, as in the ECO start of run 10, and the
estimate gives -8.88 ps. The 30 worst endpoints all lie behind two nets with
more than 32 loads: ``net8157``, the 94-load slice select of visited-filter
bank 5 driven by ``place8158`` (BUFx24), and ``net10153`` with 59 loads in the
worklist. On ``net8157`` the estimate has more wire than extraction (24.4
against 18.2 fF, 10.6 against 9.1 kohm summed), but on the worst path its wire
delay to ``_85031_/B`` is 110.7 ps estimated and 151.3 ps extracted, with
slews of 337 and 454 ps there. This points to a routed tree that reaches the
far loads over a longer resistive path than the global-route tree, which no
layer value describes.

.. code-block:: none

   same path, over 32 loads (30): estimated minus extracted mean 48.38 min 4.16 max 75.28 ps,
     shift of launch 33.51 capture 30.88 data -46.44
   same path, 32 loads or fewer (30): estimated minus extracted mean 2.88 min -12.71 max 14.50 ps,
     shift of launch 32.21 capture 28.66 data -3.87

The estimated clock arrives about 30 ps later than the extracted one at both
ends of a path. Of that, 17 to 19 ps is on the ``clk`` input net (18.6
against 13.6 fF behind the BUFx2 boundary driver), and the rest is spread over
the tree. Launch and capture move together, so the clock accounts for no
more than 3.5 ps of slack. ``set_wire_rc -clock -layer M5`` is not involved,
because a run with the platform's clock values in its place gave identical
reports, so global-route estimates do not use it.

Per layer, signal nets shorter than 10 um are estimated with 50 to 60% more
capacitance than extraction finds (``build/rc_corr/rc.nets.csv``), since
global route counts whole gcells (577,637 um of global route against 469,739
um routed in run 11). On longer nets M2 to M5 are estimated 5 to 15% high, M6
matches and M7 is estimated low:

.. list-table::
   :header-rows: 1

   * - Layer (signal nets)
     - Nets, all / 10 um or more
     - C extracted / estimated, all
     - R extracted / estimated, all
     - C, 10 um or more
     - R, 10 um or more
   * - M2
     - 10,496 / 332
     - 0.685
     - 0.760
     - 0.872
     - 0.884
   * - M3
     - 12,874 / 913
     - 0.761
     - 0.723
     - 0.892
     - 0.872
   * - M4
     - 1,026 / 659
     - 0.933
     - 0.889
     - 0.939
     - 0.905
   * - M5
     - 842 / 622
     - 0.865
     - 0.948
     - 0.873
     - 0.953
   * - M6
     - 223 / 220
     - 1.010
     - 0.975
     - 1.010
     - 0.976
   * - M7
     - 150 / 150
     - 1.086
     - 1.105
     - 1.086
     - 1.105
   * - mixed
     - 21,409 / 6,178
     - 0.889
     - 0.850
     - 0.946
     - 0.903

On clock nets extraction finds 0.78 to 0.82 of the estimated R and C. On the
paths timed above, the wire delay into pins of nets with 32 loads or fewer is
319.2 ps extracted against 286.3 ps estimated (164 nets), a few tenths of a
picosecond per net.

Fix
---

The only layer correction that extraction supports is to M7, at 1.3784e-2
kohm/um and 0.15879 fF/um (10% and 8% above the platform's values), which
matches extraction on its 150 nets (R and C ratios of 1.025 and 1.013
afterwards). It moves the slack below by under 0.1 ps and is not applied in
``flow/rc.tcl``, whose values run 13 was built with. M2
to M5 were not lowered toward the extracted values, because less wire can only
make the estimate kinder. Raising M2 and M3 resistance by 35% was tried to
cover the long multi-load nets and was rejected, because it made the worst
estimated slack 9 ps and the worst path at 32 loads or fewer 17 ps more
pessimistic than extraction. ``flow/route_pre.tcl`` already splits nets of
more than 32 loads, so the next run should not have nets like ``net8157``.
Slack on estimated wires against extraction, SS, in ps:

.. list-table::
   :header-rows: 1

   * - Layer RC
     - Worst, estimated
     - Worst, extracted
     - Worst 10 endpoints, estimated minus extracted (mean)
     - Worst at 32 loads or fewer, estimated / extracted
     - Worst 10 at 32 loads or fewer, estimated minus extracted (mean, range)
   * - ``flow/rc.tcl`` of run 9
     - -8.88
     - -25.69
     - 42.41
     - -5.34 / -3.23
     - 7.32 (4.33 to 11.59)
   * - M7 corrected
     - -8.89
     - -25.69
     - 42.41
     - -5.34 / -3.23
     - 7.28 (4.29 to 11.54)
   * - M7, M2 and M3 resistance x1.35
     - -35.01
     - -25.69
     - 5.77
     - -20.45 / -3.23
     - 1.72 (-19.51 to 7.76)
   * - M7, M2 and M3 resistance x1.6
     - -53.77
     - -25.69
     - -19.91
     - -31.42 / -3.23
     - -2.56 (-38.39 to 4.70)

The worst endpoints, before and after the M7 correction:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Loads on path
     - Extracted
     - Estimated, before
     - Estimated, after
   * - ``u_visited_filter.gen_context[0].gen_bank[5].slice[56]``
     - 94
     - -25.69
     - 14.69
     - 14.69
   * - ``u_visited_filter.gen_context[0].gen_bank[5].slice[11]``
     - 94
     - -25.35
     - 19.56
     - 19.56
   * - ``u_visited_filter.gen_context[0].gen_bank[5].slice[10]``
     - 94
     - -25.20
     - 16.48
     - 16.48
   * - ``u_worklist.candidate_row[50]``
     - 59
     - -18.90
     - -4.54
     - -4.54
   * - ``u_result_queue.gen_entry[12].u_entry_gate``
     - 17
     - -3.23
     - 8.35
     - 8.31
   * - ``u_worklist.candidate_row[34]``
     - 28
     - -1.89
     - 4.03
     - 4.03
   * - ``u_result_queue.gen_entry[1].u_entry_gate``
     - 16
     - 1.83
     - 9.40
     - 9.36

On paths whose nets have 32 loads or fewer, the estimate is within 2.1 ps of
extraction on worst slack and 4 to 12 ps kinder on the worst ten endpoints.
The 24 to 26 ps gap of run 9 comes from the two high-fanout nets, not from the
layer RC, and the setup and hold margins are unchanged.

Not checked
-----------

The comparison uses the platform's SRAM views, which are typical only, so
paths through macros are estimates. It was not repeated with the sign-off's
own libraries or its ``SS.spef``, at FF, or for hold. The routed shape of
``net8157`` was not inspected, and whether the extraction counts via
resistance was not checked. Placement and clock-tree estimates, where
``set_wire_rc -clock`` acts, were not compared.
