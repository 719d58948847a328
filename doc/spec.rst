Yadkin-NFA specification
========================

Yadkin-NFA is the NFA regex engine of the deep-packet-inspection coprocessor,
which carries 16 of them. It is one flat block, ``yadkin_nfa``, in ASAP7 with
about 48,000 cells and 11 SRAM macros. The core clock ``clk`` runs at 1.0 GHz
at the SS corner (0.63 V, 100 C), and the configuration ring runs on
``ring_clk`` at 100 MHz, asynchronous to the core. The engine scans the payload
of jobs against a position automaton of up to 1,024 nodes and reports every
match with its rule ID and byte offset. It also carries a 576-bit credit bus
from the packet buffer to the inline crypto engine through two register stages.
The bus does not interact with the engine.

The ports, records, ring frames, register map and the outcome wherever two
requests meet are specified in the Yadkin-NFA interface.

Function and data flow
----------------------

A job is one or more segments of one context on the payload stream. The ingress
decodes each segment's descriptor and writes its payload into the context's half
of the payload buffer, a two-port 128x64 SRAM with 64 words per context that is
used as a ring. Two contexts take byte steps in turn, so a source that
interleaves segments of two jobs keeps both busy. One job alone runs at the
single-context rate.

A step expands one context's current list of active nodes against one byte.
Step control has the byte and its class-map word (the byte's membership in 64
classes, read from a single-port 256x64 SRAM) ready before the step starts. The
workers read each node's word from its node bank through the crossbar and test
the node's class. A node that fires with its match flag set sends a match record
toward the result queue, and the successors of every firing node go to the
visited filter. The filter drops a successor already seen in the step and
appends the rest to the context's next list. When the step is complete the two
lists change roles, and the context moves to its next byte. Records leave
through the result queue (a two-port 32x46 SRAM) and the egress on the result
stream.

The node words, the class map and the start table are loaded over the ring. The
ring node decodes frames on ``ring_clk``, and the configuration bridge carries
each access into the core through a four-phase handshake.

Units
-----

Every module is in its own file. Macros, clock gates and synchronizers are
instantiated through wrappers.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
     - Clock
   * - ``nfa_ingress``
     - descriptor decode, resynchronization after reset, payload writes, per-context segment queues
     - clk
   * - ``nfa_payload_buffer``
     - wrapper of ``fakeregfile_128x64``
     - clk
   * - ``nfa_step_control``
     - step sequencing of both contexts, byte and class prefetch, start table, step barrier, job close
     - clk
   * - ``nfa_class_map``
     - wrapper of ``fakeram_256x64``
     - clk
   * - ``nfa_worklist``
     - current and next lists, 2 contexts by 32 entries of 10 bits, in flops
     - clk
   * - ``nfa_worker`` (``NUM_WORKERS``)
     - node request, class test, match detect, successor unpack, held successors
     - clk
   * - ``nfa_crossbar``
     - per-bank arbiter, address and read-return multiplexers, ``NUM_WORKERS`` by 8
     - clk
   * - ``nfa_node_bank`` (8)
     - wrapper of ``fakeram7_128x64``
     - clk
   * - ``nfa_visited_filter``
     - successor network, 4-entry queue per bank and context, 16 slices of 128 bits
     - clk
   * - ``nfa_result_queue``
     - staging FIFO in flops, wrapper of ``fakeregfile_32x46``, reservation count
     - clk
   * - ``nfa_egress``
     - records onto the result stream
     - clk
   * - ``nfa_credit_pipe``
     - through bus, two gated register stages
     - clk
   * - ``nfa_ring_node``
     - ring hop, frame decode, responses, ``RING_STATUS``
     - ring_clk
   * - ``nfa_config_bridge``
     - four-phase handshake, access in the core
     - both
   * - ``nfa_reset_sync``, ``nfa_sync``, ``nfa_clock_gate``
     - reset synchronizer, two-flop synchronizer, integrated clock gate
     - own clock

``NUM_WORKERS`` is 4. The choice is explained under the throughput figures
below.

Expansion pipeline
------------------

An expansion takes seven cycles when no filter queue is full, against the
architectural bound of ten. The visited check-and-set of a slice completes in
one cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - E0
     - Up to ``NUM_WORKERS`` nodes of one context are taken from its current list, in distinct banks. A bank that the ring will take in the next cycle is skipped. A staging-FIFO entry is reserved for each node.
   * - E1
     - Each worker requests its bank, the crossbar grants it, and the row address reaches the SRAM pins.
   * - E2
     - The SRAM is read (about 240 ps at SS with derate), and the word passes the read-return multiplexer into the worker's node register.
   * - E3
     - The node's class bit is selected from the context's class word. A match record enters the staging FIFO, and the successors are unpacked. A node without a match record frees its staging entry here, and a node that does not fire also leaves the in-flight count.
   * - E4
     - The successor network merges equal IDs of one context and cycle and writes each successor into the 4-entry queue of its bank and context.
   * - E5
     - Each slice takes one successor from its queue and checks and sets its visited bit.
   * - E6
     - Up to 8 new nodes per context are appended to the context's next list.

E0 takes the oldest entry of every bank that has one and serves up to
``NUM_WORKERS`` banks in rotating order. A group never holds two nodes of one
bank, and all workers advance together, so the crossbar sees at most one worker
request per bank in a cycle. A ring access to a node bank takes the bank in the
cycle after it is presented. E0 skips that bank in the cycle in which the access
is presented, so no worker requests it in the cycle the ring takes it.

No successor or match is dropped. When a queue cannot take all the successors
that arrive for it, the worker keeps the rest and E0 to E3 stall until E4 has
placed every one of them. Holding E0 alone is too late, because up to three
groups are already past it. The queues drain by one entry per cycle, so the
stall always ends.

The reservation covers the staging FIFO alone. An entry is reserved at E0 for
every node and for every close record. It is freed at E3 when the node does not
match, or when its record moves to the result queue, which happens one record
per cycle while the queue has room. E0 issues a group only when the FIFO has a
free entry for each of its nodes, so neither the FIFO nor the result queue can
overflow. The FIFO holds 4 × ``NUM_WORKERS`` + 2 entries (18 at four workers),
enough for three groups in flight, the group at E0 and both close records, so
the reservation does not slow issue while nodes do not match. The close record
passes through the same FIFO and therefore follows the job's last match.

A full next list drops further nodes and sets the job's overflow status. A
context's step ends when its issue is done and no node, queued successor,
staged record or start-table entry of the step is in flight. On that edge the
lists swap by pointer, the context's own eight visited slices clear, and the
prefetched byte and class word take effect. The context's next step can issue
in the following cycle.

E0 serves one context's step until its issue is done and then turns to the
other context if that one is ready. A context is ready when its last step has
ended and its next byte lies in a complete segment. The issue of one context
therefore overlaps the tail of the other.

A job's first step uses the start table as its current list. For an unanchored
job step control also feeds the start table into the successor network as one
more source, four entries per cycle, from the cycle in which the step's first
group reaches E4. These entries are held like a worker's successors when a
queue is full and are counted in flight, so every first position is in every
next list exactly once.

Throughput
~~~~~~~~~~

A node issued at E0 in cycle *t* has its successors appended at the end of cycle
*t* + 6, so the context's next step can issue in cycle *t* + 7. With
*I* = ceil(16 / ``NUM_WORKERS``) issue cycles, a step at 16 active nodes takes
*I* + 6 cycles, and with both contexts busy the engine takes

   cycles per byte = max(2\ *I*, *I* + 6) / 2

This holds while no bank has more than *I* of the step's nodes and the last
group contains a firing node. A step whose last group has no firing node ends
three cycles earlier.

The cycle model (``python3 model/cycle_model.py``) runs this pipeline on two
interleaved 1,500-byte jobs in 256-byte segments. The rated workload has 16
active nodes in every step, with one node's successors in distinct banks. The
loop-heavy workload has ``.*`` and ``x+`` loops whose successors share one bank,
with the nodes placed at random, and is run on five placements. Its run is kept
in the sizing record under ``runs/``.

.. list-table:: Cycles per byte
   :header-rows: 1

   * - Workers
     - Formula
     - Rated, 1 check port
     - Loop-heavy worst, 1 check port
     - Loop-heavy worst, 2 check ports
   * - 3
     - 6.00
     - 6.02
     - 7.26
     - 7.24
   * - 4
     - 5.00
     - 5.03
     - 6.35
     - 6.26
   * - 5
     - 5.00
     - 4.78
     - 6.15
     - 5.99
   * - 6
     - 4.50
     - 4.56
     - 6.12
     - 5.99

Three workers miss 7 on two of the five loop-heavy placements with either port
count. Four, five and six workers all meet it, so the cell count decides, and
four is the count for which the 48,000 cells were planned. On the loop-heavy graph the cost comes
from E0, which finds four to six active nodes in one bank, not from the filter.
Each slice therefore keeps one check port.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - every unit but those below
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - ring node, ring half of the bridge, ring reset synchronizer

Both modes use 30 ps setup and 8 ps hold uncertainty. Setup is checked at SS and
hold at SS and FF, with 5% derates on cells and nets and 10% on the SRAMs, whose
views are typical only.

The bridge is the only path between the clocks. Its request and acknowledge
each cross through a two-flop synchronizer, and the address, data and write bit
are held while the request stands. A crossing path is bounded at one core cycle
(1.0 ns, ignoring clock latency) with no hold check, so the held data settles
well before the synchronized request can be seen. The reset pins are bounded
the same way into their synchronizers.

Resets
~~~~~~

Each reset pin enters a synchronizer of two plain flops on its own clock. No flop
in the block has an asynchronous reset, because an asynchronous assertion
would reach synchronous logic, SRAM controls and neighbouring blocks untimed. The
synchronizer output drives every synchronous reset of its domain and forces the
domain's port handshakes inactive, so assertion and release are both timed, and
the reset acts on the second clock edge after the pin changes. Flops that hold
an SRAM address, SRAM write data or port data have no reset. Only valid and
enable bits are reset, so reset skew can drop an access but never corrupt one.
In test mode the synchronizers are bypassed and the pins act directly. The
synchronizer flops are kept out of the scan chains.

What a reset of either domain alone does at the ports is given in the Resets
section of the Yadkin-NFA interface. The through bus has no reset.

Modes
~~~~~

``func`` holds ``scan_en`` and ``test_mode`` at 0. ``shift`` holds both at 1 and
runs both clocks at 100 MHz. In ``shift`` every clock gate is enabled through
its test input, every SRAM enable is held low, and the reset synchronizers are
bypassed.

Port budgets
------------

A port budget counts from the mean clock arrival at the registers. What is left
inside the block is the period less the external delay, the setup uncertainty
and 30 ps for the port register's offset from the mean arrival. The late 5%
derate then leaves the path delay below at SS, which includes the register's
setup time on an input and its clock-to-output delay on an output. For the
payload stream this is (1,000 − 400 − 30 − 30) / 1.05 = 514 ps.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - External (ps)
     - Left inside (ps)
     - Path at SS (ps)
   * - payload stream
     - ``s_axis_*`` in, ``s_axis_tready`` out
     - west
     - 400
     - 540
     - 514
   * - result stream
     - ``m_axis_*`` out, ``m_axis_tready`` in
     - west
     - 400
     - 540
     - 514
   * - through bus in
     - ``credit_in_data``, ``credit_in_valid``
     - north
     - 550
     - 390
     - 371
   * - through bus out
     - ``credit_out_data``, ``credit_out_valid``
     - south
     - 500
     - 440
     - 419
   * - ring
     - ``ring_in_*``, ``ring_out_*`` on the 10 ns ``ring_clk``
     - west
     - 4,000
     - 5,940
     - 5,657
   * - test in ``func``
     - ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` of chains 0 to 14 (chain 15 takes the ring budget)
     - west
     - 400
     - 540
     - 514
   * - test in ``shift``
     - the same, on the 10 ns shift clock
     - west
     - 4,000
     - 5,940
     - 5,657

Every stream and bus output comes from a register, gated at most with the
synchronized reset. The tightest port path is ``credit_in_valid``, which
enables the eight stage-one clock gates spread across the north edge within
371 ps. Its pin is therefore at the middle
of the north edge. The minimum external delay of every port is 0, so hold at FF
is repaired at the port registers.

Clock gating and power
----------------------

Every register group with an enable sits behind an integrated clock gate:

- each through-bus stage, in eight groups of 72 bits
- each list of each context
- each visited slice and each filter queue
- each worker stage and the held successors
- each bank's request and return registers
- the staging FIFO, the start table and step control's byte and class registers
- the ring-domain registers and the bridge's held registers
- the ingress and egress datapaths

At least 92% of the flops are gated. The ungated ones are valid bits, state
bits and counters, including the two through-bus valid bits. A gate takes its
enable from a register, except the gates on port paths (``credit_in_valid``,
``s_axis_tvalid``, ``m_axis_tready``). Those are placed with their flops and
balanced with them about the mean clock arrival, because the port budgets count
from that arrival. An SRAM enable is asserted only in a cycle with an access.

.. list-table:: Power runs
   :header-rows: 1

   * - Run
     - Activity
     - Budget
   * - full load
     - both contexts with 32 active nodes, every bank read at the issue rate, through bus toggling
     - reference, and IR at 1.25 times its power
   * - partial load
     - one context with at most 4 active nodes, the other idle, through bus toggling
     - standard-cell power at most 45% of full load
   * - idle
     - no job, through bus quiet
     - standard-cell power at most 15% of full load

The through bus toggles when ``credit_in_valid`` is high in every cycle and every
data bit changes in every cycle. The runs are taken on the routed design.

Power estimate
~~~~~~~~~~~~~~

Every figure in this section is an estimate from the cell count and the ASAP7
typical Liberty at 0.7 V and 1.0 GHz, not from a power run. A clocked register
takes about 1.2 fJ per cycle (its clock-pin internal energy and pin load), and a
logic cell about 1.2 fJ per output toggle. A through-bus wire of about 130 um
carries about 30 fF.

.. list-table:: Standard-cell power estimate (mW)
   :header-rows: 1

   * - Part
     - Basis
     - Full
     - Partial
     - Idle
   * - through bus
     - 576 wires (4.2), 1,152 registers clocked (1.4) and switching (1.4)
     - 7.0
     - 7.0
     - 0
   * - clock trunk and ungated flops
     - trunk ahead of the gates (0.6), about 520 ungated flops (0.6)
     - 1.2
     - 1.2
     - 1.2
   * - gated engine flops
     - about 4,800, half clocked per cycle at full load, with their subtrees
     - 4.1
     - 0.6
     - 0
   * - engine logic
     - 41,500 cells at a 15% toggle rate
     - 7.5
     - 1.1
     - 0
   * - leakage
     - about 1 nW per cell at 25 C
     - 0.05
     - 0.05
     - 0.05
   * - total
     -
     - 19.9
     - 10.0
     - 1.3
   * - share of full load
     -
     - 100%
     - 50%
     - 6%

At partial load the engine does about one seventh of its full-load work (one
group per seven-cycle step against one group in every cycle). The through bus
alone is about 35% of full load and the same in both runs, so the estimate
misses the 45% budget by about five points, and this budget is the block's main
power risk. The levers are the bus's wire capacitance (the stage-to-stage wires
cross on M7 at double spacing, with as few repeaters as the slew limit allows,
because the crossing has a whole cycle), a short clock trunk ahead of the gates,
and few ungated flops. The estimate is
replaced by a power estimate on the first synthesized netlist, and then by the
routed runs.

The SRAMs are counted at 1.5 mW each when accessed in every cycle, scaled by
their enable rate at full load. At four workers the eight banks are read at 0.5
each, the class map at 0.125 (two reads in 16 cycles), the payload buffer at
about 0.05 and the result queue at about 0.5, which gives 7.0 mW. Full load is
therefore about 27 mW.

Floorplan
---------

The core is a 1.3 to 1 rectangle at 52% utilization (cells and macros over the
core). Every flop is counted at the ``SDFHx1`` area, because flops are swapped to
scan cells after the floorplan is made.

.. list-table:: Core sizing
   :header-rows: 1

   * - Item
     - Count and size
     - Area (um2)
   * - flops at ``SDFHx1`` (1.35 by 0.27 um)
     - 6,500
     - 2,369
   * - other cells, estimated mean 0.11 um2
     - 41,500
     - 4,565
   * - ``fakeram7_128x64``, 16.72 by 21.6 um
     - 8
     - 2,889
   * - ``fakeram_256x64``, 16.72 by 42.0 um
     - 1
     - 702
   * - ``fakeregfile_128x64``, 8.36 by 33.6 um
     - 1
     - 281
   * - ``fakeregfile_32x46``, 6.08 by 16.8 um
     - 1
     - 102
   * - total
     -
     - 10,909

The core area is 10,909 / 0.52 = 20,979 um2, which at 1.3 to 1 is 165.1 by
127.0 um. Rounded up to the row and site grid this is a core of 165.19 by
127.17 um (471 rows of 0.27 um) at 51.9% utilization, and the die adds 2.16 um
on every side. The macros take 3,974 um2. The mean area of the cells other than
flops is the least certain figure, so the flow computes the outline in the same
way from the first synthesis, and that outline is frozen at RTL freeze. The
frozen outline is a core of 170.64 by 131.49 um (22,437 um2) inside a die of
174.96 by 135.81 um (23,761 um2).

Macro placement
~~~~~~~~~~~~~~~

Every macro has its signal pins on one long side, which faces the logic that
uses them.

- The eight node banks stand in two columns of four that face each other across
  a channel of about 70 um. The east column is flush with the east core edge
  and unmirrored, so its pins face west. The west column is mirrored so that its
  pins face east. The workers, crossbar, worklist and visited filter fill the
  channel.
- The four banks of a column are 86.4 um tall together. The columns are centred
  vertically, which leaves a band of about 20 um along the north edge and along
  the south edge.
- The west zone, about 62 um wide, holds the ingress, step control, egress, ring
  node and bridge. The payload buffer stands against the west edge in the
  north part of the zone and the result queue against the west edge in the
  south part, both mirrored so that their pins face east. The class map stands
  in the north part against the back of the west bank column, with its pins
  facing west. The middle of the west edge stays free for the pins.

Pins
~~~~

The stream, ring, test, clock and reset pins are on the west edge between the
payload buffer and the result queue, on M4 at a pitch of 0.288 um. From north
to south they are the ring (with ``ring_clk`` and ``ring_rst_n``), the payload
stream, ``clk`` and ``rst_n``, the result stream and the test pins.

The through-bus pins are spread over the whole width, ``credit_in_*`` on the
north edge and ``credit_out_*`` on the south edge. Each bit's two pins are at the
same x, so the bit runs straight across the block. ``credit_in_valid`` and
``credit_out_valid`` are at the middle of their edges. Stage-one registers are
placed in the north band and stage-two registers in the south band, so the
crossing lies in the stage-to-stage path and both port paths stay short.

Layers
~~~~~~

Signals are routed on M1 to M7 and clocks on M4 to M7. The through bus and the
crossbar cross the bank columns on M5 to M7, above the macros' obstructions on
M1 to M4. M8 and M9 carry power only.

Clock tree
----------

The ``clk`` tree is built from the middle of the west edge. The SRAM clock pins
are sinks of the same tree as the registers and are not gated, so the address
path into a bank and the read path out of it see only the local skew between
the SRAM and its neighbouring registers. The clock gates ahead of the bank
request registers are balanced by the tree, because their insertion delay would
otherwise come out of the SRAM paths.

Registers on port paths, with their gates, stay within 30 ps of the mean clock
arrival at every corner. The specification's limit for ASAP7 is 5% of the
period or 30 ps, and 30 ps meets either reading. Clock-pin slew at the typical
corner stays at or below 60 ps. The ``ring_clk`` tree is small and stays in the
west zone.

Power grid
----------

Supply comes from the package bump array above the block, at 50 um pitch with
VDD and VSS alternating, landing on M9. The grid assumes the first bump column
and row 25 um from the block's south-west corner, which puts three columns
(x = 25, 75, 125 um) and three rows (y = 25, 75, 125 um) over the core. That is
five VDD landings, with the first at (25, 25) um, and four VSS landings. The
landings move with the package's bump map.

The grid has these layers:

- M1 and M2 rails along every cell row
- sparse M5, M6 and M7 straps that leave tracks for the through bus and the
  crossbar
- under every bump column an M9 strap of each net, and under every bump row an
  M8 strap of each net
- over every macro, M5 straps of both nets at 2 um pitch or less across its M4
  supply pins, tied to the M6 and M7 straps

The M5 straps over the macros are needed because sparse straps could miss a
narrow macro such as the 6.08 um result queue entirely. Each landing is a pad of
at most 16 um on the M9 strap of its own net, and these landings are the
sources of the static IR analysis. The block is flat and is fed straight from
the bumps, so the whole drop limit is its own.

First sizing
~~~~~~~~~~~~

The average-current method (Design Method of MTCMOS Power Switch for Low-Voltage
High-Speed LSIs, section 3) treats the current drawn by a circuit as constant,
so that the drop across its supply path is static and equals that path's
resistance times the average current. It sizes a power switch for an allowed
drop from the average current. The same estimate bounds the supply resistance
of each grid rail here.

The limit is 3% per rail at 1.25 times full-load power, which is 2.4% of 0.7 V,
or 16.8 mV, at the full-load workload. With the estimated full-load power of
27 mW (an estimate, see above) the average current is 38 mA, so the effective
resistance from the landings to the cells must stay below
16.8 mV / 38 mA = 0.44 ohm on VDD and on VSS. VSS has the fewest landings, and
each of its four carries about a quarter of the current, so the path from one
landing to the cells it feeds may have about 1.75 ohm. The first grid is drawn
for half of these figures, because the current is an estimate, and the first
static IR run on the placed design checks it.

Test
----

The block has full scan with 16 chains. Chains 0 to 14 hold the ``clk`` flops,
about 420 each. Chain 15 holds the ``ring_clk`` flops, so no chain mixes clocks.
Flops are swapped to ``SDFH`` cells after the floorplan and stitched by location
after global placement. The ``SDFH`` scan output is inverting, so the stitching
and the shift simulation allow for the inversions along each chain. Scan ports
are declared in the RTL with ``scan_out`` driven low, and they are connected
when the chains are stitched. The shift simulation runs every chain at 100 MHz.

Threshold voltage
-----------------

The netlist is mapped to LVT cells, and LVT use is unrestricted. Timing repair
may use SLVT cells on critical paths, up to 28% of all cells.
