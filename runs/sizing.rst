Sizing of the worker count
==========================

``NUM_WORKERS`` is chosen by sustained cycles per byte first (at most 7) and by
nearness to the planned 48,000 cells second. A second visited-filter check port
per slice is added only if the loop-heavy graph misses 7 with one. This record
holds the cycle model's figures and the cell counts of the trial syntheses.

Run
---

::

   python3 model/cycle_model.py

It takes about half a minute and is deterministic. Both workloads run two
interleaved 1,500-byte jobs in 256-byte segments. The rated workload is an
anchored layered graph with 16 active nodes in every step and two nodes of a
layer in each bank, so one node's successors always lie in distinct banks. The
loop-heavy workload is an unanchored set of seven rules with ``.*`` and ``x+``
loops, placed at random over the 1,024 node IDs, except that every loop
position and its successors are forced into one bank. It is run on five
placements. Every step's next list is compared with a plain set step of the
graph, and no run lost or duplicated a node.

::

   cycles per byte, two interleaved 1,500-byte jobs in 256-byte segments
   loop-heavy: mean and worst of 5 random placements

   workers  formula    rated    rated   loop-heavy   loop-heavy
                      1 port  2 ports       1 port      2 ports
   ------------------------------------------------------------
         3     6.00     6.02     6.02    6.72 7.26    6.69 7.24
         4     5.00     5.03     4.90    6.04 6.35    5.82 6.26
         5     5.00     4.78     4.71    5.84 6.15    5.46 5.99
         6     4.50     4.56     4.44    5.76 6.12    5.31 5.99

   workload    ports  workers  active/step  issue/step  held/byte  peak queue  overflows
   -------------------------------------------------------------------------------------
   rated           1        3        16.00        6.00      0.000           2          0
   rated           1        4        16.00        4.00      0.000           2          0
   rated           1        5        16.00        4.00      0.000           2          0
   rated           1        6        16.00        3.00      0.000           2          0
   rated           2        3        16.00        6.00      0.000           2          0
   rated           2        4        16.00        4.00      0.000           2          0
   rated           2        5        16.00        4.00      0.000           2          0
   rated           2        6        16.00        3.00      0.000           2          0
   loop-heavy      1        3        15.59        6.66      0.001           4          0
   loop-heavy      1        4        15.59        5.77      0.001           4          0
   loop-heavy      1        5        15.59        5.42      0.001           4          0
   loop-heavy      1        6        15.59        5.24      0.000           4          0
   loop-heavy      2        3        15.59        6.66      0.000           4          0
   loop-heavy      2        4        15.59        5.77      0.000           4          0
   loop-heavy      2        5        15.59        5.42      0.000           4          0
   loop-heavy      2        6        15.59        5.24      0.000           4          0

   burst into one bank, 4 workers, 1 port: 15.02 cycles per byte, held 4.50 per byte, peak queue 4

   crossbar grant conflicts: 0
   next lists checked against a set step: every step of every run

The loop-heavy columns give the mean and the worst of the five placements. The
burst line is a directed case in which 16 firing nodes each send one successor
to bank 0 and those 16 nodes, all in bank 0, send one back. It keeps the queues full and the
front stalled for 4.5 cycles per byte, and every next list still matches the
set step.

Findings
--------

On the rated workload the model stays within 0.06 cycles per byte of
max(2I, I + 6) / 2 at three, four and six workers. The small excess comes from
two successors for one slice that arrive with the last group. At five workers
the last of four groups holds a single node, which seldom fires, and a step
whose last group has no firing node ends at E3, three cycles early.

On the loop-heavy graph the cost comes from issue, not from the filter. E0
takes at most one node per bank in a cycle, and random placement puts up to
six active nodes in one bank (mostly four or five), so a step at four workers
needs 5.8 issue cycles where 16 nodes alone would need 4. Successors held back
by a full queue stall the front for about 0.001 cycles per byte, although the
queues do fill to their four entries. A second check port only shortens the
tail of a step, by 0.1 to 0.2 cycles per byte.

These findings rest on the rated workload's sources with two successors each,
whose copies never meet in one queue. Graphs of 16 nodes with four shared
successors each, added to the workload run later, show that copies of a
successor from several groups each take a check, and that a step then waits
for its busiest slice (the specification, Throughput; `Run 35 <run35.rst>`_).
The statement above that the loop-heavy cost does not come from the filter
was not measured for such copies and does not hold in general.

Decision
--------

.. list-table::
   :header-rows: 1

   * - Workers
     - Worst loop-heavy, 1 port
     - Meets 7
   * - 3
     - 7.26
     - no (7.24 with 2 ports)
   * - 4
     - 6.35
     - yes
   * - 5
     - 6.15
     - yes
   * - 6
     - 6.12
     - yes

Three workers miss 7 on two of the five placements, and a second port does not
recover them. Four, five and six workers all meet 7 with one port, so the cell
count decides. The 48,000-cell estimate was made for four workers, and every
further worker adds a pipeline, a crossbar column and four inputs of the
successor network, so ``NUM_WORKERS`` stays at 4 unless the trial syntheses
show otherwise. Each slice keeps one check port, because the loop-heavy figure
meets 7 with margin (6.35 worst), and a second port would add a second 128-to-1
read and set decoder to each of the 16 slices for 0.1 cycles per byte.

Trial syntheses
---------------

The committed RTL (2acdcdb) was synthesized by the flow at each worker count,
with ``VERILOG_TOP_PARAMS="NUM_WORKERS N"`` for 3, 5 and 6 and from a clean
checkout for 4. The cell count includes buffers, and the area adds the
3,974.5 um2 of the macros to the standard cells.

.. list-table::
   :header-rows: 1

   * - Workers
     - Cells
     - Flops
     - Area with macros (um2)
   * - 3
     - 48,581
     - 7,732
     - 10,047
   * - 4
     - 53,004
     - 7,982
     - 10,554
   * - 5
     - 57,069
     - 8,237
     - 11,059
   * - 6
     - 62,807
     - 8,482
     - 11,707

Each worker adds about 4,400 to 5,700 cells. Three workers come nearest to the
planned 48,000, but they miss 7 cycles per byte on the loop-heavy graph in the
model, and the RTL at three workers measured 7.35 cycles per byte on the
bench's workload run. Four workers are the fewest that meet 7, so
``NUM_WORKERS`` is 4, and the RTL at four workers measures 6.04 on the
workload run and 6.42 on the loops run.

Model against the RTL
---------------------

The cycle model gives 5.03 cycles per byte at four workers on its rated
workload, and the RTL measures 6.04 on the bench's workload run
(``+test=workload``). The two workloads differ, so the model was also run on
the bench's own job, and the RTL run was repeated with a probe that prints
every issue, swap and class-word read.

::

   signoff run signoff/yadkin_nfa.toml --only bench --out build/so_bench
   python3 model/bench_steps.py
   python3 tests/cases/step_probe.py PROBE_LOG 2

``model/bench_steps.py`` builds the bench's workload graph (16 sources that
match every byte, each feeding two of 16 leaves, start table of sources 0 to 7,
unanchored) and draws the payload as the bench does at seed 1. The probe
(``tests/cases/step_probe.sv``) is bound into the bench and compiled beside it
with the bench's build command (``build/so_bench/bench/build.log.cmd``, with
the probe added to the sources and the sign-off command's own probe file left
out). ``PROBE_LOG`` is the output of that build run with ``+test=workload``.
The probe is not part of the bench, and the bench passed with it. The payload
that the model draws matched the class-word addresses that the probe printed
for all 1,500 bytes of each job.

::

   cycle model on the bench's workload job, seed 1: 14318 cycles for 3000 bytes, 4.773 cycles per byte
   context 0: 1500 steps, step end to next issue [(1, 1499)], step [(9, 750), (10, 749)]

   first descriptor 12177, last close 30295: 18118 cycles for 3000 bytes, 6.039 cycles per byte
   cycles with E0 held by the reservation or a close 0, hold 0, refused grant 0
   context 0: 1500 steps, last issue to swap [(5, 6), (6, 1494)], swap to next issue [(2, 8), (3, 1481), (4, 5), (7, 5)], step [(9, 1), (11, 7), (12, 1481), (15, 5), (18, 5)], class word after the swap 6

Cycles count from the first descriptor. The model's step ends on the cycle of
its last append, as the RTL's swap does.

.. list-table:: Steps of the workload job
   :header-rows: 1

   * - Context, byte
     - Model first issue
     - Model step end
     - RTL first issue
     - RTL swap
   * - 0, 0
     - 35
     - 43
     - 43
     - 50
   * - 0, 1
     - 44
     - 53
     - 52
     - 61
   * - 0, 2
     - 54
     - 62
     - 63
     - 72
   * - 0, 100
     - 985
     - 993
     - 1,238
     - 1,247
   * - 0, 101
     - 994
     - 1,003
     - 1,250
     - 1,259
   * - 1, 1
     - 77
     - 86
     - 91
     - 100
   * - 1, 100
     - 1,018
     - 1,026
     - 1,279
     - 1,288

.. list-table:: One context's step, both contexts busy
   :header-rows: 1

   * - Part
     - Model (cycles)
     - RTL (cycles)
   * - issue of 16 nodes
     - 4
     - 4
   * - last issue to step end
     - 5 or 6
     - 6
   * - step end to next issue
     - 1
     - 3
   * - step
     - 9 or 10
     - 12
   * - job of 3,000 bytes, per byte
     - 4.77
     - 6.04

Both issue a step in four cycles and end it six cycles after its last issue,
but the RTL issues the next step three cycles after the swap where the model,
like the specification's formula, issues it in the following cycle. This is the
step latency given in the specification (Throughput). One cycle comes from
E0's candidate registers, which are loaded from a scan of the new list in the
cycle after the swap. The other comes from the worklist's scan, which the other
context's last pop moves to this context in its swap cycle. The context has
nothing to issue in that cycle, so the scan moves on and returns a cycle later.
The class word is not the cause in this run: it was read during the step before
in every step but the first of each segment (six per context), which take 15 or
18 cycles. The reservation, the hold and the ring held E0 in no cycle.

The model's steps alternate between 9 and 10 cycles because its rotating bank
order leaves only leaves, which have no successors, in the last group of every
other step. With the RTL's ascending order 1,494 of 1,500 steps end six cycles
after their last issue. Of the RTL's 18,118 cycles, 18,000 are 1,500 steps of
12, and the rest are the job start (first issue 43 cycles after the first
descriptor, 35 in the model) and the segment starts.

Short steps
~~~~~~~~~~~

The partial-load run (``+test=partial``, one unanchored job of 1,280 bytes on
one context, four nodes in banks 0 to 3 per step) was probed the same way. The
formula gives 7 cycles per step, and 1,275 of 1,280 steps took 8. The first
step of each of the four later segments took 14, with its class word read after
the swap. The job took 10,310 cycles from its first descriptor to its close
record, 8.05 cycles per byte.

::

   first descriptor 5057, last close 15367: 10310 cycles for 1280 bytes, 8.055 cycles per byte
   context 0: 1280 steps, last issue to swap [(6, 1280)], swap to next issue [(2, 1275), (8, 4)], step [(8, 1275), (14, 4)], class word after the swap 5

A copy of the bench with one more test ran single jobs of 200 bytes on context
0, with one to five nodes in bank 0 that match every byte. Anchored, with each
node its own successor, the steps took 9, 9, 11, 11 and 12 cycles against the
formula's 7 to 11. With one node the class word was read after the swap in every
step, because the anchored job's next list fills only with its last append.
With three nodes the class word read during the step was still pending when
the step would have ended, which held the barrier one cycle. Unanchored, with
no successors, the nodes come back from the start table in every step and the
steps took *n* + 5 cycles, since a firing node without successors leaves at
E3.

Not checked
-----------

- Ring accesses (a bank taken by the ring and skipped at E0), the staging-FIFO
  reservation and result back-pressure, none of which the model contains.
- Payload prefetch is a fixed two cycles after a segment completes, and the
  result stream is always ready.
- The model issues a context's next step in the cycle after its last one ends,
  which the RTL does two or three cycles after the swap (see Model against the
  RTL).
- The probe ran on Verilator at seed 1 only, and the copy of the bench with the
  one-bank test was not kept.
- Whether a rotating bank order at E0 would change the RTL's loop-heavy figure
  was not measured.
