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

Not checked
-----------

- Ring accesses (a bank taken by the ring and skipped at E0), the staging-FIFO
  reservation and result back-pressure, none of which the model contains.
- Payload prefetch is a fixed two cycles after a segment completes, and the
  result stream is always ready.
