Yadkin-NFA interface
====================

The engine has a payload stream in, a result stream out, a configuration ring, a
through bus that it only carries, and scan ports. Every port except the ring is
on the core clock ``clk``. The ring ports are on ``ring_clk``, which is
asynchronous to ``clk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - clk
     - west
     - descriptor or payload beat
   * - ``s_axis_tkeep``
     - in
     - 8
     - clk
     - west
     - byte lanes of a payload beat
   * - ``s_axis_tuser``
     - in
     - 1
     - clk
     - west
     - marks a descriptor beat
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - west
     - last beat of a segment
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - west
     - payload stream valid
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - west
     - payload stream ready
   * - ``m_axis_tdata``
     - out
     - 64
     - clk
     - west
     - result record in bits 45:0, bits 63:46 zero
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - west
     - asserted with every close record
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - west
     - result stream valid
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - west
     - result stream ready
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     - configuration ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - west
     - ring reset, active low
   * - ``ring_in_data``
     - in
     - 16
     - ring_clk
     - west
     - ring word from the upstream hop
   * - ``ring_in_start``
     - in
     - 1
     - ring_clk
     - west
     - first word of a frame
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - west
     - ring word valid
   * - ``ring_out_data``
     - out
     - 16
     - ring_clk
     - west
     - ring word to the downstream hop
   * - ``ring_out_start``
     - out
     - 1
     - ring_clk
     - west
     - first word of a frame
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - west
     - ring word valid
   * - ``credit_in_data``
     - in
     - 576
     - clk
     - north
     - through bus from the packet buffer
   * - ``credit_in_valid``
     - in
     - 1
     - clk
     - north
     - through bus valid
   * - ``credit_out_data``
     - out
     - 576
     - clk
     - south
     - through bus to the inline crypto engine
   * - ``credit_out_valid``
     - out
     - 1
     - clk
     - south
     - through bus valid
   * - ``scan_en``
     - in
     - 1
     - clk, ring_clk
     - west
     - scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     - clk, ring_clk
     - west
     - test mode, 0 in functional use
   * - ``scan_in``
     - in
     - 16
     - clk, ring_clk
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - clk, ring_clk
     - west
     - scan chain outputs, driven low in the RTL

Both streams follow AXI4-Stream: a beat transfers on a rising ``clk`` edge where
valid and ready are both high. The engine never makes valid depend on ready.

Payload stream
--------------

A segment is one packet on the payload stream. Its first beat is a descriptor
with ``s_axis_tuser`` high, and its payload beats follow with ``s_axis_tuser``
low. ``s_axis_tlast`` marks the last beat of the segment, which is the
descriptor itself for a segment with no payload.

.. list-table:: Descriptor beat
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - job tag. The first segment's tag is returned in every record of the job, and a later segment's tag is ignored.
   * - 31:16
     - segment length in bytes, 0 to 512
   * - 32
     - context, 0 or 1
   * - 33
     - first segment of the job
   * - 34
     - last segment of the job
   * - 35
     - anchored job (only meaningful with the first-segment flag)
   * - 63:36
     - reserved, written as zero and ignored

Payload byte ``k`` of a segment is in lane ``k mod 8`` (bits ``8*lane+7`` to
``8*lane``) of payload beat ``k / 8``. Every payload beat but the last has
``s_axis_tkeep`` all ones. On the last beat the kept lanes are contiguous from
lane 0, and there may be none, in which case the beat adds no byte.
``s_axis_tkeep`` is ignored on a descriptor.

A segment's payload is written to its context's half of the payload buffer (64
words), starting at a word boundary. A segment is scanned once its last beat
has arrived.

Segments of the two contexts may be interleaved in any order. Segments of one
context are scanned in arrival order. A job is one or more segments of one
context, from a segment with the first-segment flag to one with the
last-segment flag. Byte offsets count from the job's first byte.

Buffer space
~~~~~~~~~~~~

Each half keeps a count of its free words. The engine accepts a descriptor only
when the context's half has room for the whole segment, as given by its length
(all 64 words for a length over 512), and fewer than four segments of the
context are waiting for or in their scan. Until then ``s_axis_tready`` stays
low, and once both hold the descriptor is taken within three cycles. Accepting
the descriptor reserves those words, or none when the descriptor carries
``s_axis_tlast``.

Within a segment, ``s_axis_tready`` is high in every cycle for a payload beat
inside the reservation and for every beat after the segment's 64th, which is
discarded and sets the payload-error status bit. Any other payload beat takes
one free word, which happens only in a segment longer than its length field or
for a last beat without kept lanes. For such a beat ``s_axis_tready`` is high
exactly when the half has a free word left after every beat accepted in earlier
cycles. It therefore falls in the cycle after the beat that takes the last free
word, and stays low until words are freed.

When a segment ends, the words it holds beyond its byte count return to the
half in time for the context's next segment. All the words of a segment are
freed once it has been scanned or discarded. The segments of a context are
freed in arrival order, and those of a job before its close record leaves.
Freed words count from the third cycle after the scan ends.

Irregular segments
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - payload bytes (by ``s_axis_tkeep``) differ from the length field
     - the bytes received up to 512 are scanned, beats past 512 bytes are taken and discarded, and the job's payload-error status bit is set
   * - length field over 512
     - taken as 512 for buffer space, and the job's payload-error status bit is set
   * - beat without ``s_axis_tuser`` where a descriptor is expected
     - taken and discarded, counted in ``ENGINE_STATUS.dropped_beats``, and the next job that starts on the stream gets the dropped-beats status bit
   * - first-segment flag while the context has an open job
     - the open job is closed first, with payload-error status, then the new job starts
   * - no first-segment flag while the context has no open job
     - the payload is discarded; if the segment has the last-segment flag, one close record with payload-error status and offset 0 is sent for its tag

Result stream
-------------

Every beat carries one 46-bit record. ``m_axis_tlast`` is high on close
records and low on match records.

.. list-table:: Result record
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - job tag
   * - 31:16
     - byte offset: the offset of the byte that fired the match, or for a close record the job's length in bytes (modulo 65,536)
   * - 43:32
     - rule ID of the matching node, or for a close record the job status
   * - 44
     - context
   * - 45
     - kind: 0 for a match, 1 for a close record
   * - 63:46
     - zero

.. list-table:: Job status, in a close record's rule ID field
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - worklist overflow: a next list was full and active nodes were lost
   * - 1
     - payload error, as listed under irregular segments
   * - 2
     - dropped beats: the ingress discarded beats ahead of this job's first descriptor
   * - 11:3
     - zero

Records of one job leave in byte-offset order, and the job ends with exactly one
close record after its last match. The order of matches at one offset is free,
and so is the interleaving of two contexts' records. A job that a core reset
clears sends no further records.

Matching
--------

The graph is a position automaton of up to 1,024 nodes, stored one node per
64-bit word. Node ``n`` lives in bank ``n[2:0]`` at row ``n[9:3]``.

.. list-table:: Node word
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0, 19:10, 29:20, 39:30
     - successors 0 to 3
   * - 42:40
     - successor count, 0 to 4 (5 to 7 are taken as 4)
   * - 48:43
     - class index
   * - 49
     - match flag
   * - 61:50
     - rule ID
   * - 63:62
     - reserved, zero

The class map word at address ``b`` has bit ``c`` set when byte value ``b``
belongs to class ``c``. The start table holds ``START_COUNT`` node IDs, the
first positions of the rules.

A job's scan keeps a current list of active nodes. The current list of byte 0
is the start table. At byte ``k``, every active node whose class contains the
byte fires. A firing node with its match flag set gives a match record at offset
``k``, and the successors of every firing node are active at byte ``k+1``. For
an unanchored job the start table is also active at every byte. A node is
active at most once per byte. A next list holds 32 nodes. Further nodes are
lost and set the overflow status bit. The list carries over between the
segments of a job.

Configuration ring
------------------

The ring passes 16-bit words from hop to hop. ``ring_in_valid`` qualifies a
word, and valid words of one frame may have gaps between them.
``ring_in_start`` is high on a frame's first word. The hop forwards a frame one
``ring_clk`` cycle later, with the same valid pattern.

.. list-table:: Frame words
   :header-rows: 1

   * - Word
     - Request
     - Response
   * - 0
     - header
     - header
   * - 1
     - address
     - address, as requested
   * - 2 to 5
     - write data, bits 63:48 first (write requests only)
     - data, bits 63:48 first: read data, or the data written

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 15:14
     - kind: 0 read request, 1 write request, 2 response, 3 reserved
   * - 13:10
     - response status: 0 done, 1 address not mapped (read data zero, write ignored); zero in requests
   * - 9:8
     - reserved, zero
   * - 7:0
     - hop count

A request whose hop count is 0 on arrival is taken by the engine and not
forwarded. Any other request is forwarded with its hop count decremented.
Responses and frames of kind 3 are forwarded unchanged. The engine sends a
response frame of six words for every request it takes, once the access is
done, with a hop count of zero. A request is taken only whole: a request with
fewer words than its kind needs is discarded when the next frame starts, and
words beyond those that its kind needs are ignored.

The ring master keeps at most one access outstanding on the whole ring. It
sends the next request only after the response to the previous one has come
back. Two outcomes cover a master that does not:

- A request taken while the engine still holds an access is discarded, and it
  sets ``RING_STATUS.dropped``. No response is sent for it.
- A frame that arrives while the engine sends a response can't be forwarded. It
  is discarded, and it sets ``RING_STATUS.lost``.

An access reaches the core through a four-phase handshake and takes about six
``ring_clk`` cycles from the last request word to the first response word at
the rated clocks.

The handshake needs no fixed ratio of the two clocks. Every rule of the
ring, including those of a ring reset, holds with ``clk`` anywhere from 75 MHz
to 1.0 GHz while ``ring_clk`` runs at 100 MHz or less. ``ring_clk`` may be
stopped while no access is in progress, and the core is not affected. A slower
core clock could take a request abandoned by a ring reset while the ring node
writes the address of the next one.

Register and memory map
~~~~~~~~~~~~~~~~~~~~~~~

Addresses count 64-bit words.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Contents
   * - 0x0000 to 0x03FF
     - ``NODE[n]``
     - read, write
     - clk
     - node word of node ``n``
   * - 0x0400 to 0x04FF
     - ``CLASS[b]``
     - read, write
     - clk
     - class map word of byte value ``b``
   * - 0x0500 to 0x051F
     - ``START[i]``
     - read, write
     - clk
     - bits 9:0: start table entry ``i``, other bits read as zero
   * - 0x0520
     - ``START_COUNT``
     - read, write
     - clk
     - bits 5:0: number of start entries in use, 0 to 32 (larger values act as 32 and read back as written)
   * - 0x0600
     - ``ENGINE_STATUS``
     - read
     - clk
     - bits 15:0: dropped beats (saturating), bits 31:16: jobs closed (wrapping), bit 32: context 0 busy, bit 33: context 1 busy, bits 63:34: zero
   * - 0x0700
     - ``RING_STATUS``
     - read, write 1 to clear
     - ring_clk
     - bit 0: ``dropped``, bit 1: ``lost``, bits 63:2: zero

Node words, class map words and the start table have no reset value and keep
their contents through both resets. ``START_COUNT`` also keeps its value through
both resets. ``ENGINE_STATUS`` clears on a core reset and ``RING_STATUS`` on a
ring reset. Other addresses are not mapped.

A context is busy while it has an open job, a close record not yet written to
the result queue, or a received segment waiting for its scan. The jobs-closed
count includes every close record, also that of a segment without an open job.
A write to ``ENGINE_STATUS`` is ignored and answered with status 0.

A write of 1 to a ``RING_STATUS`` bit clears it in the ``ring_clk`` cycle after
the request's last word. A request dropped or a frame lost later in the same
access sets the bit again.

Loading is meant for a stopped engine (``ENGINE_STATUS`` bits 33:32 zero). A
job that runs during a write reads either the old or the new word.

Shared resources
----------------

Where two requests can meet on one resource, the outcome is as below. A cycle
count is in ``clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Resource
     - Requests that meet
     - Outcome
   * - node bank
     - a ring access and a worker
     - The ring access takes the bank for one cycle, the cycle after the access is presented. E0 gives no newly popped node that bank in the presentation cycle. A worker request that still meets the ring there (a group that stood still at E1, or a read repeated after a stall) is refused. The whole group requests again in the next cycle, a repeated read as well as a first one, E0 waits with it, and nodes already read move on. No node is lost, and issue is not slowed after the access.
   * - node bank
     - several workers
     - Does not occur. A group holds nodes of distinct banks and all workers advance together, so one worker at most requests a bank in a cycle.
   * - E0
     - the issue of both contexts
     - E0 serves one context's step until every node of its current list has issued, then turns to the other context if it is ready. The turn takes one cycle without issue. A context is never served within the issue of the other.
   * - E0
     - nodes of one step in more than ``NUM_WORKERS`` banks
     - The lowest ``NUM_WORKERS`` banks with a node go first, each with its oldest node. The others wait for a later cycle of the same step.
   * - E0
     - a group and a close record
     - The close record goes first and E0 waits that cycle. When both contexts have a close record, context 0's goes first and context 1's follows in a later cycle.
   * - class map
     - a ring access and the class prefetch
     - The ring access goes first, in the cycle after it is presented, and the prefetch waits that one cycle.
   * - class map
     - the class prefetch of both contexts
     - Context 0 goes first, and context 1 follows in the next cycle that the ring does not take.
   * - payload buffer read port
     - the byte fetch of both contexts
     - The context that was not served last goes first, and the other follows in the next cycle.
   * - payload buffer
     - the ingress write and the scan read
     - They never meet on one word, because a word is read only once its segment is complete and written only while free. The two use separate ports.
   * - start table and ``START_COUNT``
     - a ring write and a job's first step or merge
     - Each entry and the count are read either old or new, so a job may see some entries of each.
   * - filter queue
     - successors of one cycle for one bank and context
     - Equal IDs of one group are merged. At most two successors enter the queue in a cycle, in order of worker and successor index with the start-table entries last. The first enters while the queue held fewer than four entries at the start of the cycle, and the second while it held two or fewer. The rest stay in their worker, or in the start-table lanes, and are offered again in the next cycle. E0 to E3 stand still while the group behind has successors of its own. None is lost.
   * - filter network
     - successors of one context and start-table entries of the other
     - Each cycle carries one context. Worker successors go first, and the other context's start-table entries wait for a cycle without them. When both contexts need the start table, context 0 is fed first and context 1 after it.
   * - visited slice
     - successors of one bank and context
     - One is checked in a cycle, in queue order. A later equal ID is dropped at its check.
   * - next list
     - new nodes of one cycle
     - Up to 8 per context and cycle are appended, in ascending bank order. When the list reaches 32 the nodes of the higher banks in that cycle are lost and the overflow status bit is set.
   * - staging FIFO
     - matches of several workers and a close record in one cycle
     - All are staged, and they move to the result queue one per cycle. The order of matches at one offset is free, and a close record follows every match of its job.
   * - result queue
     - the staging FIFO and a full queue
     - Records wait in the staging FIFO while the queue holds 32. E0 issues a group only while ``NUM_WORKERS`` staging entries are free, and a step does not end while a record of it is staged, so a stalled result stream stops the scan and loses nothing.
   * - result queue
     - the write from the staging FIFO and the read for the result stream
     - They never meet on one entry, because an entry is read only after the cycle of its write and written only while the queue holds fewer than 32.
   * - through bus
     - a transfer and either reset
     - The transfer passes unchanged, two cycles later. The bus shares no register or wire with the engine.

Through bus
-----------

``credit_out_data`` and ``credit_out_valid`` repeat ``credit_in_data`` and
``credit_in_valid`` exactly two ``clk`` cycles later. A data bit changes only on
a cycle that carries valid and otherwise holds the last valid data. Neither
reset acts on the bus, so credits pass during and after a reset of either
domain.

Resets
------

Each reset is taken through a two-stage synchronizer of its own clock, so it
acts on the second rising edge after the pin falls and ends on the second
rising edge after it rises. A pulse must last at least two cycles of its clock.
In test mode the synchronizers are bypassed and the pins act directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - While it is asserted
     - After it ends
   * - ``rst_n`` alone
     - ``s_axis_tready`` and ``m_axis_tvalid`` are low. Worklists, queues, jobs, in-flight nodes, staged records and ``ENGINE_STATUS`` clear. Node words, the class map, the start table, ``START_COUNT`` and the ring's state are kept. A ring access waits.
     - ``s_axis_tready`` may rise in the first cycle. The ingress discards beats until a descriptor arrives. Jobs that were open send no records. A ring access that was waiting, or whose core half was reset before it answered, is carried out, so a write may be performed twice. An access that the core half had answered before the reset is not carried out again, and its response stays unchanged until the ring half has taken it. A read that meets a core reset therefore returns one whole word, read before the reset or after it.
   * - ``ring_rst_n`` alone
     - ``ring_out_valid`` is low and nothing is forwarded. ``RING_STATUS`` clears and an access in progress is abandoned. The core is not affected.
     - The hop forwards and takes frames from the next word with ``ring_in_start`` high. A core access that was in progress completes, but its response is not sent.
   * - either
     - The through bus is not affected.
     -

Test mode
---------

With ``test_mode`` high, both reset synchronizers are bypassed, every clock gate
is enabled through its test input while ``scan_en`` is high, and every SRAM
enable is held low. Scan is inserted after synthesis, and ``scan_in`` and
``scan_out`` are stitched then. Functional use holds ``scan_en`` and
``test_mode`` low. The reset synchronizers' flops are in the scan chains, so
after test mode each reset pin must be held low for at least two cycles of its
clock before the block is used.
