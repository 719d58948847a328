Run 44: make signoff of the mended RTL with the mended segments test
======================================================================

Run 44 is ``make signoff`` from a clean clone of ``98f1662`` (the RTL of
``b80a497``, the flow of runs 39 and 41) on an empty build folder, on this
machine, with the threads pinned as in the Makefile. ``98f1662`` changes
only the bench's segments test, which now loads node 16 before its last read
(see Gate-level simulation below), so every stage's database is the one that
run 41 built and that ``make signoff`` of ``2006bf4`` builds.

Why it was run
--------------

``make signoff`` of ``2006bf4`` from a clean checkout was reported from two
other machines, where its route finished. Its sign-off failed on items that
``signoff/pending`` did not list:

.. code-block:: none

   yadkin_nfa:slack:setup/func/SS: -0.021024 ns (at least 0),
     u_step_control.gen_context[1].state_value[1]$_SDFFE_PN0P_/QN to
     u_worklist.candidate_row[30]$_DFF_P_/D; 6 of 17187 endpoints miss, by 0.05385 ns in all
   yadkin_nfa:record:bench_cycles_per_byte: 8.045, recorded as 6.039 (within 0.121)
   yadkin_nfa:record:bench_loop_cycles_per_byte: 7.036, recorded as 6.419 (within 0.128)
   yadkin_nfa:record:setup_slack_ns: -0.021024, recorded as 0.011353 (within 0.02)
   yadkin_nfa:gatesim:synth/test=segments and final/test=segments: fail from seed1,
     seed2, seed3, ones: ring read of 0x0010 returned 0x9599cb8271c5b605, loaded 0x0000000000000000

Those figures are the reported ones; this machine has not yet shown them.

Gate-level simulation
---------------------

The segments test ends (``test_mode_resets``) with a ring read of node 16,
compared with the model's word for it. The test never writes node 16, so the
model holds zero there. The sign-off command's RTL bench starts the SRAM
models at zero, and the read passed; its gate-level runs fill every memory
with random words or with ones, and the read returned the power-up word.
``98f1662`` writes a known word to node 16 before the task enters test
mode.

``signoff run signoff/yadkin_nfa.toml --only gatesim`` on this machine, on
the synthesized netlist of this checkout (``make synth``; the final netlist
did not exist, so its item failed for want of the database):

.. list-table::
   :header-rows: 1

   * - Bench
     - ``synth/test=segments``
     - Other gate-level items on the synthesized netlist
   * - before ``98f1662``
     - fails from seed1, seed2, seed3 and ones, at 198,654 ns, with the
       reported message and word
     - pass (11)
   * - ``98f1662``
     - passes
     - pass (12 of 12)

``signoff run ... --only bench,coverage,mutants`` on ``5b6975e``: bench 16
of 16, lines 99.6%, branches 99.1%, mutants 90.0% of all and 95.0% of
control, PASS.

Record file
-----------

``signoff run signoff/yadkin_nfa.toml --only bench --record`` on ``98f1662``
renewed the fifteen bench figures of ``runs/signoff.csv``
(``bench_cycles_per_byte`` 8.045, ``bench_loop_cycles_per_byte`` 7.036, the
rated graphs A to C 7.038, 8.045 and 6.041, the workload's first graph
6.039, the sparse run 8.055, and the power windows unchanged). Its layout
figures, ``setup_slack_ns`` among them, stay run 20's.

Stage figures
-------------

The machine ran the bench, gate-level and mutant checks above beside the
route, on up to six threads, while the router ran its one-thread
iterations.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (from the start)
     - Figures
   * - synthesis to the clock tree
     - 0:30
     - 52,935 cells synthesized
   * - global route and its steps
     - 0:49
     - setup +7.05 ps and hold +10.00 ps after the hold step (9 cells),
       as runs 39 and 41
   * - detailed route on 14 threads
     - 5:15 (route 4 hours 26 minutes), still routing when recorded
     - 1 marker after the 20th iteration, still 1 after the 36th; peak
       29.3 GB

The router's iterations took 20.7, 33.9, 20.3, 10.5, 18.5, 18.4, 12.1 and
24.3 minutes for the first eight, and left the same marker counts as run
41 after each (18,767, 2,213, 1,493, 85, 58, 58, 9, 8, then 7 after the
ninth). The tenth and eleventh took 24.0 and 21.6 minutes and left 7
each; the twelfth, an iteration over stubborn tiles, left 3 in 2.9 minutes,
and from then on the iterations took 1 to 3 minutes each. One marker was left after the 20th iteration, 4 hours 10
minutes into the route, and the same one after the 36th, at 4 hours 26
minutes, when the run was recorded and then stopped:

.. code-block:: none

   violation type: Short
     srcs: inst:gen_bank\[0\].u_node_bank.u_sram
           net:clknet_0_u_worklist.gen_context\[0\].gen_half\[1\].gen_entry\[14\].entry_clock
     bbox = (69.3600, 38.1120) - (69.3950, 38.1360) on Layer M4

It lies where the channel between the result queue and the payload buffer
(y = 36.19 to 38.35 um) ends closed at bank 0, at x = 69.36 um, among the
channel ends where run 41's late markers lay (`Run 41 <run41.rst>`_). The
ECOs, finish, views, sign-off and own checks were not reached.

Setup
-----

Not reached on this machine. Global route's repair took the worst setup
from -96.1 ps to +25.0 ps with a margin of 25 ps, and the hold step left
+7.05 ps, as on run 41; its worst endpoints were the worklist's
``candidate_row`` and ``candidate_index`` registers, the endpoints of the
reported miss. After routing, the flow repairs setup only by the
threshold-voltage ECO, which swaps no cell whose hold slack is under 20 ps
and changes no wire, and its timing ECO runs only for slew and port-window
misses, so the reported -21.0 ps stands in ``signoff/pending`` until a run
here shows and mends it.
