First routed block
==================

Runs 8 and 9 took the frozen RTL (``2acdcdb``) from a clean build to detailed
routing. Run 8 is a clean checkout of ``0cf2ef7`` on 8 threads, with the
outline frozen, global-route layer adjustments of 0.5 on M2, 0.35 on M3 and
0.2 above, and a repair of the ``test_mode`` net before global route. Run 9
starts from run 8's placement with the clock-tree change of ``d6559af``, on 6
threads for the clock tree and global route and 13 for detailed routing.

Run 8: placement, clock tree and global route
---------------------------------------------

Placement met its goals (-13.7 ps worst setup slack on estimated wires, 51.1%
utilization, 53,432 cells). Its report showed 48 slew violations of up to
513 ps against 320 ps on the net behind the ``test_mode`` port buffer, which
drove 20 loads. ``test_mode`` is held by case analysis in the functional
constraints, so no repair had timed that net. Global route now repairs it with
the case lifted, and inserted 2 buffers there.

The clock tree ended at -2.1 ps setup and -62.3 ps hold, with hold repair
stopped at RSZ-0064 on four read-address pins of the payload buffer. The
SRAM clock buffers hung from a level-two net of the register tree, and the
SRAMs were clocked well after the registers that feed them:

.. code-block:: none

   clkbuf_2_0_0_clk_regs/Y        13 loads  59.3 fF  slew 91.5   386.0 ps
   sram_clock_buffer_10/Y          1 load   25.2 fF             505.2 ps
   u_payload_buffer.u_sram/rclk                                 507.1 ps
   u_step_control.pb_rd_addr[0]/CLK (launch)                    334.6 ps

Repair placed 7,910 hold buffers, most of them at the SRAM pin edges, where
5 um bins reached 1,159 pins and 93% cell area. Global route then had no
overflow (M2 46.6%, M3 42.6%, 587,831 um) and ended at +0.04 ps setup and
+5.0 ps hold after repair, with 64,591 cells.

Detailed routing of run 8 took 49 minutes for its first iteration and left
19,866 violations, 7,260 of them end-of-line keep-out on M2. The second
iteration was at 10,873 after 45 minutes when the run was stopped in favour
of run 9.

.. code-block:: none

   Viol/Layer          M1     M2     V2     M3     V3     M4
   EOL                  0   1125      0    154      0     89
   Metal Spacing       33    439      0    808      0    367
   Recheck             21   3387      0   2042      0    494
   Short                0   1304     35    282     15    274
   eolKeepOut           0   7260      0    556      0    428

Run 9: SRAM clocks at the mean arrival
--------------------------------------

Each SRAM clock buffer now moves up the register tree, one level a round,
while its pin is clocked more than 10 ps after the mean register arrival, and
hold repair may use the kit's HB delay cells, which the list of unused cells
bars for synthesis. On run 8's placement every SRAM buffer moved three levels,
and the SRAM pins are clocked at 362 to 394 ps against a mean of 383 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 9
   * - hold slack before repair, clock tree (ps)
     - -147.6
     - -108.2
   * - hold repair cells after the tree
     - 7,910 buffers
     - 2,606 delay cells
   * - cells after the tree
     - 63,830
     - 58,526
   * - pins in the densest 5 um bin
     - 1,159
     - 852
   * - setup / hold after global route (ps)
     - +0.04 / +5.0
     - +0.11 / +5.0
   * - global-route wire (um)
     - 587,831
     - 577,835

Detailed routing of run 9 ran on 13 threads with the iterations cut to the
first two, so that a first GDS and sign-off run could follow. The first
iteration took 36 minutes and left 19,904 violations, as many as run 8's, with
7,407 end-of-line keep-out markers on M2. The hold-cell crowding was therefore
not the cause of the markers or of the router's time. The second iteration
took 57 minutes and left 3,208 violations, 1,509 of them end-of-line
keep-out on M2, with 469,738 um of wire. The stage took 99 minutes in all.

.. code-block:: none

   Viol/Layer          M1     M2     V2     M3     V3     M4
   EOL                  0    293      0     32      0     20
   Metal Spacing       17     67      0    245      0     40
   Recheck             10    238      0    149      0     17
   Short                0    146      2     54      1     17
   eolKeepOut           0   1509      0    114      0    100

.. code-block:: none

   Viol/Layer          M1     M2     V2     M3     V3     M4
   EOL                  0   1132      0    124      0     83
   Metal Spacing       33    510      0    815      0    349
   Recheck             14   3483      0   2065      0    482
   Short                0   1291     29    257     12    248
   eolKeepOut           0   7407      0    460      0    363

Port-register skew
------------------

``scripts/check_port_skew.tcl`` reads 33.3 ps on run 8's global-route
database and 69.9 ps on run 9's, against 50 ps. The worst register in run 9
is ``u_credit_pipe.stage1_valid``, clocked at 480 ps against a mean of 383 ps.
The SRAM clock buffers now load the register tree's trunk, whose last delay
buffer and root buffer slowed from 24.7 and 29.0 ps to 52.2 and 46.0 ps, and
the port gates were balanced before the SRAM buffers moved. This miss is open.

Checks on run 9's global-route database
---------------------------------------

The netlist of the global-route database is the one that detailed routing
keeps, so these checks stand for the final netlist until it is written.

.. code-block:: none

   PASS: gated flops 98.6% (7873 of 7982), at least 92%
   PASS: slvt cells 0.6% (355 of 58642), at most 28%
   PASS: four-state 5_1_grt_power.v: 0 unknown of 1200 samples
   PASS: four-state rtl: 0 unknown of 1200 samples
   PASS: scan shift: 16 chains, 7982 flops, 160 bits each intact

The power runs (``scripts/power_runs.sh``) on that netlist, without
parasitics, at TT. The script fails this run for the missing parasitics as
well as for the two ratios. The SRAM figures rest on the typical-only views
and are estimates.

.. code-block:: none

   window                  internal switching  leakage   cells  macros  share
   full load                 10.482     3.772   0.0876  14.341  36.422      -
   idle                       1.495     0.745   0.1017   2.341  36.388  16.3%
   partial, bus toggling      6.586     2.449   0.0962   9.131  36.409  63.7%
   partial, bus quiet         2.813     1.286   0.0989   4.198  36.409  29.3%

Against the placed netlist (4.4% idle, 59.2% partial), the clock tree adds
about 1.9 mW in idle. The register tree's trunk, with its eight BUFx12 delay
buffers, and the 13 ungated SRAM clock buffers toggle in every cycle whether
or not a job runs. The through bus alone accounts for about 4.9 mW of the
partial-load figure (toggling against quiet), a third of full load. Both
budgets are missed and stand in ``signoff/pending``.

Run 9's final database
----------------------

The finish stage wrote a final database, GDS and SPEF from the routing with
3,208 violations. Its netlist is byte-identical to the global-route netlist,
so the power runs' simulations were reused for it. ``scripts/power_runs.sh``
stops on that SPEF, because 674 of 60,021 drivers (1.1%) have no parasitics,
over its 1% limit. Its report step, run by hand on the same inputs, gives:

.. code-block:: none

   window                  internal switching  leakage   cells  macros  share
   full load                 10.598     6.817   0.0876  17.503  36.422      -
   idle                       1.511     1.098   0.1017   2.711  36.388  15.5%
   partial, bus toggling      6.630     4.683   0.0962  11.409  36.409  65.2%
   partial, bus quiet         2.841     1.933   0.0989   4.873  36.409  27.8%

``scripts/check_port_skew.tcl`` with the routed parasitics reads 61.5 ps from
a mean of 358.4 ps, worst at ``u_credit_pipe.stage1_valid``.

The flow's own drop analysis at the finish stage, which feeds the grid over
every M9 strap with the flow's default activity at the slow corner, read a
worst drop of 57.4 mV on VDD and 55.2 mV on VSS. It is not the sign-off's
analysis, which feeds the bump landings at the full-load workload, and has not
been run yet, but it shows the grid as a risk against 16.8 mV.

``signoff run --only placement,macros,grid,routing,antenna,parasitics,corners,
slack,clocks,electrical,structure,crossings,size`` on the final database:

.. code-block:: none

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       19 of 19 items passed
   PASS  crossings    7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   FAIL  electrical   7 of 13 items passed
         slew/func/SS: 51 pins over; worst _85050_/B 0.4561 ns (at most 0.32)
   FAIL  routing      4 of 29 items passed
         rules/Lef58EolKeepOut/M2: 1509, Lef58CutSpacingTable/V3: 78, and smaller counts
   FAIL  slack        29 of 36 items passed
         setup/func/SS: -0.025695 ns, u_visited_filter.gen_context[0].gen_bank[3].count_value[1]
           to ...gen_bank[5].slice[56]; 60 of 17135 endpoints miss, by 0.6839 ns in all
         hold/func/SS: -0.015062 ns, credit_in_data[551] to u_credit_pipe.stage1_data[551];
           2 of 17047 endpoints miss

The slew misses are the loads of ``net8157``, a BUFx24 driving 95 visited-filter
slice gates, whose routed wire is longer than global route estimated. Setup
misses by 25.7 ps at SS in the visited filter, and hold by 15.1 ps at one
through-bus input. These are the first figures with extracted parasitics, on a
routing that still holds violations; the ECO stage (``make eco``) is written
for them and has not been run. The clocks check had not finished when this
record was written.
