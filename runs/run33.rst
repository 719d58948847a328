Run 33: release 1.0.1, make signoff from a clean checkout, SIGNOFF PASS
=======================================================================

Run 33 is ``make signoff`` from a clean clone of commit ``2485c4c``, the
release commit of release 1.0.1, on an empty build folder, with each stage on
the thread count that the Makefile pins. Its RTL is that of ``b6c3401``, as
for runs 30 and 31. Its flow adds the fixes of ``runs/rebuild.rst`` to run
30's: port registers in name order, the global-route clock step's raise of
late port registers, and the threshold-voltage ECO's port window and slew
band. The sign-off command gave SIGNOFF PASS with 28 checks passed, and the
project's own checks passed except the partial-load power budget.

.. code-block:: none

   git clone <repository> && cd <clone> && git checkout 2485c4c
   make signoff

.. code-block:: none

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS yadkin_nfa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. code-block:: none

   PASS scan_shift
   PASS four_state_rtl
   PASS four_state_final
   PASS gating
   PASS port_skew
   POWER FAIL: partial, bus toggling is 71.6% of full load, over 45%

The whole target took 3 hours 28 minutes and ended with status 2, for the
partial-load budget alone. The own checks read port skew 25.2 ps from the
mean arrival of 393.0 ps at SS over 1,352 port registers, 98.6% of the flops
gated and 1.5% SLVT cells (932 of 61,458). The power runs gave 21.40 mW of
standard-cell power at full load, idle 13.1% (met), partial load with the bus
toggling 71.6% (15.32 mW, missed) and 21.4% with the bus quiet, the same as
run 30 to within 0.2 points.

The clone stood outside the project's working folder, where the limits that
the lock compares against are not at hand, so the lock check had nothing to
compare. ``signoff run signoff/yadkin_nfa.toml --only lock`` on a clone of
the same commit in the working folder passed (2 of 2 items). The release
bars, ``signoff run signoff/yadkin_nfa.toml -D results=... -j 8 --release``
from that clone on run 33's results with an output folder of their own, then
passed every check, the lock included:

.. code-block:: none

   SIGNOFF PASS yadkin_nfa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Stage times
-----------

Run 34, the second build, ran beside it through global route, and its
detailed route from the end of run 33's route on, at a lower priority.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - synthesis
     - 00:02:49
     - 52,556 cells
   * - floorplan and placement
     - 00:10:24
     -
   * - clock tree
     - 00:24:45
     - 12 port gates and 24 port registers raised, port registers within 34.2 ps of 413.5 ps
   * - global route and its clock and hold steps
     - 00:38:21
     - 5 clock-pin buffers, no late port register; setup +4.73 ps; hold -1.36 ps before the hold step, +10.01 ps after it with 13 cells
   * - detailed route, 14 threads
     - 02:03:49
     - 0 markers after seven iterations (14,791, 1,430, 766, 7, 4, 4, 0), 1 hour 25 minutes, peak 28.1 GB
   * - extraction and threshold-voltage ECO
     - 02:13:00
     - setup -9.88 to +9.88 ps by 54 swaps, 7 clock swaps, hold +6.06 ps, port window 25.2 ps, no pin over 310 ps; nothing left for the timing ECO
   * - grid ECO, finish and views
     - 02:24:29
     -
   * - sign-off command and own checks beside it
     - 03:28:00
     - SIGNOFF PASS in 20 minutes; own checks in 1 hour 3 minutes, most of it the power runs

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 30
     - Run 31
     - Run 33
   * - setup at SS, TT, FF (ps)
     - +9.4, +207.4, +253.7
     - +10.2 at SS
     - +9.5, +208.4, +254.8
   * - hold at SS, TT, FF (ps)
     - +16.3, +10.2, +2.6
     - +2.8
     - +16.0, +10.2, +6.1
   * - port skew at SS, TT, FF (ps)
     - 29.0, 28.7, 31.7
     - 88.2, 80.5, 75.4
     - 25.2, 21.7, 21.8
   * - worst slew at SS (ps)
     - 301.8
     - 330, four pins over
     - 301.8
   * - clock slew at TT (ps)
     - 35.4
     -
     - 34.6
   * - IR drop VDD, VSS
     - 1.785%, 1.893%
     -
     - 1.785%, 1.886%
   * - cells at the end, cell area
     - 61,767, 8,517.6 um2
     - 8,577.5 um2
     - 61,458, 8,492.9 um2
   * - wire length
     - 521,920 um
     -
     - 520,870 um
   * - coverage, lines and branches
     - 99.2%, 98.3%
     -
     - 99.22%, 98.27%
   * - mutants, all and control
     - 27 of 30, 19 of 20
     -
     - 27 of 30, 19 of 20
   * - power, cells and SRAMs (estimate)
     - 27.17 mW
     -
     - 27.13 mW

Worst setup at SS runs from the worklist's pointer into
``u_worklist.candidate_index[15]``, worst hold at FF from ``ring_in_data[4]``
into the ring node's access address. The worst slew pin is
``u_credit_pipe.credit_out_data[554]`` D, as on run 30.

Views
-----

The release commit's ``make views`` copies the committed constraints as the
hand-off SDCs. The views of the following commits (``scripts/views_sdc.tcl``)
were made on run 33's final database with ``make views-on-results`` and
checked with ``make check-views`` against run 33's sign-off report: 167
matches, no mismatch, 16 items not compared. Timed in OpenSTA without the
sign-off command's library, every endpoint agreed with sign-off within 0.3 ps
at SS and 1.0 ps at FF in both modes (35,606 endpoints in ``func``, 35,578 in
``shift``). ``make check-views-bad`` failed the check on all five damaged
copies, as it must.

Run 34: the second build
------------------------

Run 34 is ``make grt`` on a second clean clone of ``2485c4c``, started
beside run 33, then ``make signoff`` from the end of run 33's route on, at
``nice`` 5. Both builds ran ``scripts/stage_digests.sh`` on their results
through global route, and every stage agreed:

.. code-block:: none

   stage                 DEF                               netlist
   3_5_place_dp          07ed03352cbc81965a76fa5f9336e99b  00ee0f88b1a1eae92a0256d9c738ef9b
   4_1_cts               234a0f29afe95a0268f490229f9d0041  ea580b4cab99657ab7e4689000b73541
   5_1_grt               d7f6648aecc86f2f6bc5cf775b14b421  4b1913ef8b231444f233929e6c9a12ce

The placement is that of runs 30 and 32, and the clock tree differs from
both, now in name order. Run 34's detailed route left 14,791 and then 1,430
markers after its first two iterations, as run 33's did. In its third
iteration the machine ran out of memory, with run 33's power runs and a
continuous-integration run started beside it, and the router (27.2 GB) was
killed. So run 34 did not reach a routed database or a sign-off, and two
builds of the release commit have been shown to agree through global route
and through two router iterations, not at every stage. The second build's
route and sign-off remain to be run, alone on the machine.
