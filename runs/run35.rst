Run 35: duplicate successors in the visited filter
==================================================

Run 35 is a set of synthesis and global-placement trials (``make synth
floorplan ci-flow``, 7 threads) of RTL that drops copies of a successor at E4,
together with bench runs of each rule. None of the rules is in the RTL at the
end of the run. Graphs A and B of the workload run still miss 7.0 cycles per
byte, and the RTL that keeps only the repeated-read, dropped-beats and bridge
fixes is the one placed last.

Cause
-----

The workload run's graphs A to C keep 16 nodes active at every byte, each with
four successors among the 16 in distinct banks. E3 merges equal successors
within a group, but nodes of several groups share successors, so a node enters
its bank's queue once per group. A slice checks one successor per cycle and
the step barrier waits for the busiest slice. In graph B each group shares
three successors with the next, and bank 0 takes eight copies in a step for
four nodes, so a step takes 16 cycles and a byte 8.05 with both contexts busy.

::

   FIGURE rated_a_cycles_per_byte 7.038
   FIGURE rated_b_cycles_per_byte 8.045
   FIGURE rated_c_cycles_per_byte 6.041
   FIGURE cycles_per_byte 8.045

Rules tried
-----------

Each rule drops a taken successor at E4 when an earlier copy of the step is
known to the filter. The extra bench's expansion-bound probe was given the
same rule for each, and its runs passed. Utilization is cells, taps and
macros over the core, as ``scripts/check_floorplan.tcl`` counts it, on
``3_3_place_gp.odb``, against the 52% of the frozen outline.

.. list-table::
   :header-rows: 1

   * - Rule
     - Synthesized cells
     - Outline, floorplan
     - Global placement
     - A, B, C at 4 workers
     - A, B, C at 6 workers
   * - none (this RTL)
     - 52,924 (8,000 flops)
     - 50.4%
     - 51.9%
     - 7.04, 8.05, 6.04
     - 8.05, 8.05, 7.04
   * - set in the slice or queued (two 128-to-1 selects per bank)
     - 63,041
     - 55.0%
     - not placed
     - not run
     - not run
   * - queued, or the slice's last check in the step
     - 55,927
     - 51.9%
     - 53.8%
     - 6.04, 6.54, 6.04
     - 6.04, 6.54, 6.04
   * - first candidate against the newest entry taken in the cycle before
     - 53,770 (8,065 flops)
     - 51.0%
     - 52.04%
     - 6.54, 6.54, 6.04
     - not run
   * - first candidate against the second entry taken in the cycle before
     - 53,807 (8,065 flops)
     - 50.9%
     - 52.4%
     - 6.54, 6.54, 6.04
     - 6.54, 6.54, 6.54

Every rule with a compare brings the three graphs under 7.0 at four workers,
but none fits the outline at global placement. The two one-entry rules add
about 0.5% at the floorplan, and the timing-driven global placement then adds
1.0% to 1.9% on every variant, most of it in repair buffers (542 um2 of
buffers without a rule, 470 um2 for the newest-entry rule and 559 um2 for the
second-entry rule). The RTL without a rule reads 51.9%, which leaves 0.1% of
the outline free, so the placement's own spread is as large as the rule.

A cheaper compare without registers, with the slice's current or last check
alone, left graph B at 8.05. Generic gate counts of the filter alone (Yosys
``synth`` and ``abc -g``) were 30,120 without a rule, 30,488 for the
newest-entry rule and 32,789 for the queued-or-last rule.

Open
----

- Graphs A and B miss 7.0 (``signoff/pending``). The cycle model, which also
  merges within a group only, gives 5.52, 7.02 and 5.02 at four workers.
- A rule that fits needs area taken from elsewhere in the block or a
  placement with fewer repair buffers. Neither was tried.
- No detailed route or sign-off was run on any of this RTL.
