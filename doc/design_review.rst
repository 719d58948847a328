Yadkin-NFA design review
========================

The architecture was reviewed before design work by reviewers who had only the
requirements and the architecture. They worked concrete cases through it,
recomputed its budgets and kept only the faults they could show with a failing
case. A second review of the corrected architecture found six more. The fix of
every fault below is part of the specification or of the Yadkin-NFA interface.
A bench run is named by its ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The visited filter took one successor per bank and context in a cycle and had no queue. Nodes 6 and 13 issued together have successors 6 and 14, both for filter bank 6, so one is lost or the pipeline stalls. With random placement this gives 7.6 to 9.7 cycles per byte.
     - high
     - E4 merges equal IDs and writes into a 4-entry queue per bank and context, and queued successors count as in flight. Each context has its own append port. A second check port was to be added only if the loop-heavy graph missed 7. The cycle model gives 6.35 at four workers on the worst of five placements and the RTL 7.036 (the specification, Throughput).
     - ``+test=loops``, and the cycle model's rated and loop-heavy figures in the sizing record
   * - R2
     - The result queue has one write port, but four workers can find matches in one cycle (rules ``cmd\.exe``, ``\.exe``, ``exe`` and ``[a-z]+\.exe`` on "cmd.exe"), and a close record can arrive in the same cycle. Records are lost, or E3 stalls past the 10-cycle bound.
     - high
     - A staging FIFO in flops ahead of the write port takes up to ``NUM_WORKERS`` matches and one close record per cycle. The close record uses the same FIFO, so it follows the job's last match. The reservation was changed again by R14.
     - ``+test=matches``
   * - R3
     - The start state was a class-tested node. For anchored rules "GET /" and "POST", a start node that matches any byte moves every first position to byte 1, so "POST" at offset 0 is never found. A start node also holds at most four first positions.
     - high
     - The start state is no node. A start table of up to 32 first positions, loaded over the ring, is the current list of a job's first step, and for an unanchored job it is merged into every next list through the filter.
     - ``+test=anchored``
   * - R4
     - With one in-order stream and fixed buffer halves, job B's descriptor waits behind the last 988 bytes of job A. Back-to-back 1,500-byte jobs run at 7.9 cycles per byte and one long job at 12.
     - high
     - Every packet is a segment whose descriptor names its context, and the source interleaves segments of two jobs. The rated throughput is stated with both contexts busy.
     - ``+test=workload`` (two interleaved 1,500-byte jobs in 256-byte segments, ``FIGURE cycles_per_byte``), ``+test=segments``
   * - R5
     - The list swap cleared 16 visited slices, which are both contexts' slices. Context B then loses a visited bit in mid-step and appends a node twice, so a match is reported twice.
     - medium
     - A swap clears only the swapping context's eight slices.
     - ``+test=contexts``
   * - R6
     - A core reset in mid-packet makes the ingress take the next payload beat as a descriptor, so a false job runs and job B can be lost. Beats accepted during the synchronizer's delay are discarded.
     - high
     - ``s_axis_tuser`` marks descriptors, and after a reset the ingress drops and counts beats until a marked one arrives. The synchronized reset forces the port handshakes inactive, timed as R16 requires.
     - ``+test=core_reset``
   * - R7
     - A core reset cleared the through-bus stages and ignored ``credit_in_valid``, so every engine reset lost credits that the crypto path never regains.
     - high
     - The through bus is reset by neither pin, and its stages have no reset.
     - ``+test=core_reset`` (bus toggling across an ``rst_n`` pulse, every credit out exactly two cycles later)
   * - R8
     - The ring has no back-pressure and one access takes about six ring cycles, so back-to-back frames collide. With bank 0 requested in every cycle a ring write never completes. A hop leaving reset in mid-frame decodes data as a header, and clearing both handshake halves on either reset needs cross-domain reset synchronizers.
     - high
     - Every access gets a response, and the master keeps one access outstanding (on the whole ring since R15). A dropped request sets a sticky status bit. A ring access wins its bank in the next cycle. ``ring_in_start`` marks frames, and each half of the four-phase handshake is reset in its own domain.
     - ``+test=ring``
   * - R9
     - The step was latency-bound, so six workers gained about 1% over four, and three workers sat exactly at 7.0 cycles per byte before any conflict.
     - medium
     - The lists swap by pointer on the edge of the last append, and ``NUM_WORKERS`` is chosen by cycles per byte first and cell count second.
     - sizing record (model figures, and the cell count of each trial synthesis)
   * - R10
     - The core was sized from plain flops, and the scan swap adds at least 340 um2, so placement starts near 54% against 52%.
     - medium
     - Flops are counted at the ``SDFHx1`` area when the core is sized.
     - floorplan run record (utilization after the scan swap), CI floorplan check
   * - R11
     - Clock gates enabled from ``credit_in_valid``, ``s_axis_tvalid`` and ``m_axis_tready`` clock 50 to 70 ps ahead of their flops, outside the port-register window about the mean arrival.
     - medium
     - Each port-path gate is placed with its flops and balanced with them about the mean arrival, and ``credit_in_valid`` is at the middle of the north edge.
     - sign-off ``clocks`` check (port-register skew)
   * - R12
     - Sparse M5 straps can miss every VDD or VSS stripe of the 6.08 um result queue or the 8.36 um payload buffer, which leaves a macro supply unconnected.
     - low
     - Every macro gets M5 straps of both nets at 2 um pitch or less, tied to the M6 and M7 straps.
     - CI flow check for unconnected supplies, sign-off ``macros`` and ``grid`` checks

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - Sixteen active nodes of one context all fire, and each has a different successor in bank 0, which the loader rule allows. Four groups issued in cycles 0 to 3 reach E4 in cycles 4 to 7. The bank 0 queue is full in cycle 4, when holding E0 no longer helps, and by cycle 7 it would need 13 entries. Successors are lost and the job closes with clean status but missing matches.
     - high
     - A worker keeps the successors that a queue has not taken, and E0 to E3 stall until all are placed. The queues always drain, so the stall cannot deadlock.
     - ``+test=loops``, and the cycle model's burst case, which keeps the bank 0 queue full while every next list is compared with a plain set step
   * - R14
     - The reservation counted the staging FIFO and the result queue together. With 8 staging entries and an empty result queue, 16 matching nodes may issue in cycles 0 to 3, and their matches need 4, 7, 10 and 13 staging entries while the write port takes one per cycle. Staging overflows in cycle 5.
     - high
     - A staging entry alone is reserved at E0 for each node in flight and each close record, and freed when the node gives no record or its record moves to the result queue. The FIFO holds 4 × ``NUM_WORKERS`` + 2 entries.
     - ``+test=matches`` (16 matching nodes in one step)
   * - R15
     - A master with one access outstanding per engine reads engine 3 and then engine 9. Engine 3 starts its response while the frame for engine 9 arrives, and the hop has one output and no buffer, so one frame is cut. The master waits forever, or a later engine decodes a damaged write.
     - high
     - The master keeps at most one access outstanding on the whole ring. A frame that arrives while the engine sends a response is discarded and sets ``RING_STATUS.lost``.
     - ``+test=ring``
   * - R16
     - The synchronizer asserted asynchronously. A reset arriving just before a clock edge during a ring write to a node bank is caught by some address flops and not by the write enable, so a row that must survive reset is overwritten. ``m_axis_tvalid`` or ``s_axis_tready`` can also fall inside a live neighbour's setup window. RTL simulation and timing of the release alone both miss this.
     - high
     - Each synchronizer times assertion and release (two plain flops, no asynchronous reset anywhere), and the reset acts on the second edge after the pin falls. SRAM address, write data and port data flops have no reset, so skew can drop an access but not corrupt one.
     - sign-off setup and hold on the reset network, the project's four-state reset simulation, ``+test=core_reset``
   * - R17
     - A core reset falls between segments 2 and 3 of a job. Segment 3's descriptor has the last-segment flag and no first-segment flag, and nothing said what a continuation does without an open job. It could be scanned from offset 0 and closed with clean status, so an unscanned packet is reported clean.
     - medium
     - A context with no open job discards a segment without the first-segment flag. At such a segment's last-segment flag it sends one close record with payload-error status.
     - ``+test=core_reset``, ``+test=segments``
   * - R18
     - The partial-load budget was applied with the through bus quiet, which the requirement asks only of the idle budget. Full load includes the bus toggling, so if the bus takes 25% of full load and the engine 30% at partial load, the run passes at 30% while the required condition gives 55%.
     - high
     - The 45% budget applies with the through bus toggling in every cycle, and it is estimated from the first synthesis. The first estimate in the specification puts it near 50%, so the budget stays a tracked risk until the synthesized and routed power runs.
     - ``+test=partial`` (activity of the partial-load run), partial-load power run record

Maintenance
-----------

A row stays in the table after its fix, and its test is what keeps it fixed. A
later change to the architecture, such as a new unit, a changed pipeline stage,
clock, reset or budget, gets the same review before it is built. The reviewers
receive the requirements and the changed specification, work concrete cases
through the change, and each fault they can show is added here with its failing
case, severity, fix and covering test or run.
