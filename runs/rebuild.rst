Runs 31 and 32: release 1.0 rebuilt
===================================

Run 31 is ``make signoff`` from a clean clone of ``ff64dfc`` on an empty build
folder, on a second machine of the same kind as run 30's, with no other job.
That commit differs from the release commit ``f50576e`` only in records and
documents. The run took 2 hours 4 minutes and ended with SIGNOFF FAIL, 26
checks passed. Its build folder is not kept, and the figures below are those
of its sign-off report.

.. code-block:: none

   FAIL  electrical   11 of 13 items passed
     fail slew/func/SS: 4 pins over; worst u_worklist.gen_context[0].gen_half[1].gen_entry[19].entry_node[4]$_DFF_P_/D 0.33 ns (at most 0.32)
   FAIL  clocks       13 of 16 items passed
     fail port_skew/func/SS/clk: 0.088201 ns (at most 0.05), u_worklist.candidate_index[3]$_DFF_P_/CLK at 0.4967, mean 0.4085; 3 of 1352 port registers over
   FAIL port_skew (own script: 88.2 ps from the mean arrival 408.5 ps)
   setup_slack_ns=0.01023 hold_slack_ns=0.002788 cell_area_um2=8577.5 synth_cells=52556

Port skew read 80.5 ps at TT and 75.4 ps at FF on the same register.

.. list-table:: Run 30 against run 31
   :header-rows: 1

   * - Stage
     - Run 30
     - Run 31
   * - clock tree
     - port registers within 34.2 ps of 413.5 ps
     - port registers within 34.2 ps of 413.4 ps
   * - global route, before its hold step
     - setup -0.47 ps
     - setup -30.35 ps, hold -48.36 ps
   * - after the hold step
     - setup +22.8 ps, hold +10.0 ps, 28 cells
     - setup +12.99 ps, hold +6.63 ps, 94 cells
   * - detailed route
     - 5 iterations, 1 h 24 min
     - 8 iterations (15,796 to 0 markers), 53 min
   * - threshold-voltage ECO
     - 38 clock swaps
     - 1 slew, 103 clock and 46 setup swaps, 4 pins left over the slew limit
   * - sign-off
     - SIGNOFF PASS, port skew 31.7 ps, worst slew 301.8 ps
     - SIGNOFF FAIL, port skew 88.2 ps, worst slew 330 ps

Run 32: two builds side by side
-------------------------------

Run 32 is ``make grt`` on two clean clones of ``ff64dfc`` (A and B), started
together on this machine with the Makefile's thread counts, each in 59
minutes. ``scripts/stage_digests.sh`` wrote each stage's DEF and netlist
from its database and took their MD5 digests. The synthesis netlist is
compared without its source attributes, which name the checkout.

.. code-block:: none

   stage                 DEF                               netlist
   3_5_place_dp          07ed03352cbc81965a76fa5f9336e99b  00ee0f88b1a1eae92a0256d9c738ef9b
   4_1_cts               23b4ac04912fb0d115d8bfe2603450b5  a4f44d284b13ececcee4c05606480068
   5_1_grt               1bcf28386fc03e5941a75f07dcd708bc  20a3c4fa21afe4cc8bee8fafda4ace5e

A and B agreed at every stage from synthesis to global route. Run 30's
databases agreed with them through detailed placement (``3_5_place_dp``) and
differed from the clock tree on. Build A's hold step repeated run 31's
figures exactly (setup -30.35 ps and hold -48.36 ps before it, 94 cells,
+12.99 ps and +6.63 ps after it), so run 31 took the same path as run 32 and
not run 30's.

Cause
-----

The clock-tree stage (``flow/cts_post.tcl``) raises late port registers one
level up their branches, at most twelve onto one net a round, in the order of
``port_registers``. That procedure ordered its cells with ``lsort -unique`` on
their Tcl handles, and a handle spells the cell's address. Three sessions on
build A's placement gave three different orders (first names
``credit_out_data[238]``, ``credit_out_data[126]`` and ``stage1_data[567]``),
since the heap moves from one process to the next. The two logs part at the
first legalization after the raises (HPWL 428,798.0 um on run 30 against
428,792.5 um on run 32) with the same counts of raised gates and registers.
A and B still agreed, so not every change of order changes the result. Which
orders do was not studied.

On build A the worklist's candidate gate clocks its registers 84 ps after the
mean at global route, against 15 ps on run 30, behind the same cells. The
trunk buffer ``clkbuf_3_1_0_clk`` above it drives 31.8 fF at 128.1 ps on A and
21.1 fF at 65.5 ps on run 30, and ``clkbuf_1_0_0_clk`` above that 46.8 fF
against 31.5 fF. The tree stage had measured every port register within
34.2 ps of the mean on its placement estimates, so nothing after it looked.
``u_worklist.candidate_index[3]``, ``[5]`` and ``[17]`` are scan-chain ends
behind that gate, and they are run 31's three port registers over the
window. No clock-pin buffer of ``flow/grt_clock.tcl`` lies on their clock
path on build A. The threshold-voltage ECO's clock swaps could not be checked
there, since A was not routed, but a swap to SLVT makes a register earlier,
never later. Both can still move a port register: a clock-pin buffer adds a
stage, and a swap can take a register early out of the window.

The slew misses of run 31 were not traced, since its routed database is not
kept and run 32 was not routed.

Fixes
-----

- ``port_registers`` orders its cells by name, and the scan stitching drops
  its unused tie cells in name order.
- The global-route clock step moves the gate of late port registers, or a
  late register without a gate, onto the input net of the buffer that clocks
  it, and keeps port registers off its own clock-pin buffers. On build A's
  global route the gate move took the worst port register from 84 ps to
  44.7 ps of the mean.
- The threshold-voltage ECO undoes clock swaps that take a port register
  early out of the window, brings port registers within the window less 6 ps
  by clock swaps, and repairs slew to 310 ps. What it leaves, in
  ``5_4_vt.left``, starts the timing ECO, which also moves late port
  registers up a level; a second pass that still leaves a pin or a register
  stops the flow.

The first fix makes the stages repeat; the others give each limit a margin
against a router that does not repeat. Run 33 is the release build with them.
