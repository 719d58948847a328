Run 21: one make signoff from a clean checkout, stopped after routing
=====================================================================

Run 21 is the first whole ``make signoff`` from a clean clone of the
repository, at commit ``8758b17`` (RTL of ``f6cd828``), on an empty build
folder, with each stage on the thread count that the Makefile now pins (7
to the clock tree, 12 for global route and the steps after it, 14 for
detailed route). It differs from run 20 in one step: the clock tree's
early-port step puts one BUFx2 ahead of a clock gate whose registers
include an early port register and lie on average more than half the port
window before the mean arrival, and gives a register a buffer of its own
only where that is not enough (``flow/cts_post.tcl``). Run 20's 72 buffers at
the stage-two registers of through-bus group 3 made its worst VDD drop.

.. code-block:: none

   git clone <repository> && cd <clone> && ln -s /var/cache/... build
   make signoff

The run was stopped in the finish, after detailed routing, when the working
session ended. Sign-off, the views and the project's own checks did not run,
so the VDD drop that the change was made for is not measured, and the drop
row stays in ``signoff/pending`` with run 20's figure.

Clock tree
----------

The same step on variant ``j``'s placement of run 20 (a separate clock-tree
run, ``k``, side by side with run 21's synthesis and placement) and in run 21
itself printed the same lines:

.. code-block:: none

   clock tree: gate u_credit_pipe.gen_group\[3\].u_stage2_gate.u_icg with registers 47.6 ps before the mean 414.6 ps, delayed by early_gate_delay_0
   clock tree: gate u_visited_filter.gen_context\[0\].gen_bank\[7\].u_slice_gate.u_icg with registers 45.4 ps before the mean 414.6 ps, delayed by early_gate_delay_1
   clock tree: 2 delay buffers ahead of gates with early port registers
   clock tree: 0 early port registers delayed
   clock tree: port registers within 28.0 ps of the mean 415.2 ps (worst u_ingress.write_keep[2]$_DFF_P_)

Two buffers ahead of two gates took the place of run 20's 73 buffers at
register clock pins, and after one round no port register was more than
35 ps early. Run 20 had the port registers within 28.4 ps of the mean at this
stage.

Stage times and figures
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min:s)
     - Figures
   * - synthesis (Yosys step)
     - 3:51
     -
   * - global placement, resizing, detailed placement
     - 6:41, 0:45, 1:06
     -
   * - clock tree with ``flow/cts_post.tcl``
     - 19:55
     - as above
   * - global route
     - 17:32
     - no overflow
   * - clock pins read slow after global route (``flow/grt_clock.tcl``)
     - about 2
     - worst register clock slew 104.1 ps before, 6 buffers on 11 registers
   * - hold against the committed constraints (``flow/grt_hold.tcl``)
     - about 3
     - 8 cells; worst register clock slew 43.3 ps; setup -0.36 ps, hold
       +10.01 ps at global route (run 20: +5.70 and +10.01)
   * - detailed route
     - 1:56:47, 14 threads
     - markers after each iteration 15,108, 1,401, 817, 9, 3, 2, 0;
       517,719 um of wire, 656,958 vias
   * - finish, views, sign-off, own checks
     - not finished
     - stopped at the end of the working session

Run 20 routed in 1 hour 53 minutes on the same thread count, to 517,605 um
and 657,866 vias. Setup at global route reads 0.36 ps short here, where run
20 read +5.70 ps and signed off at +11.4 ps; whether run 21 holds its setup
after extraction is not known, since the finish and sign-off did not run.

Open
----

- The VDD drop with the gate buffers, and every sign-off figure of this
  layout: the next ``make signoff`` from a clean checkout repeats these
  stages (the thread counts are pinned) and takes about five hours, with the
  power runs of the project's own checks the last 90 minutes of it.
