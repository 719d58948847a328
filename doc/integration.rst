Yadkin-NFA integration notes
============================

The coprocessor carries 16 copies of ``yadkin_nfa``, the NFA regex engine. Each
is a flat hard block in ASAP7 with a payload stream in, a result stream out, a
configuration ring, a 576-bit credit bus that it only carries from north to
south, and scan ports. This note gives what the coprocessor's top level needs
to place one and connect it.

The figures below come from run 30 (``runs/run30.rst``), ``make signoff`` from
a clean checkout of the release commit, and from the hand-off views that it
wrote. It gave SIGNOFF PASS, with every timing, layout and
electrical check met. The one open item is the partial-load power budget with
the through bus toggling (see Supply and power), which the specification
holds to 45% of full load and run 30 reads at 71.6%.

Outline and pins
----------------

The outline was frozen with the RTL. The LEF abstract gives it as ``SIZE
174.96 BY 135.81`` with the origin at the south-west corner, around a core of
170.64 by 131.49 um. Every signal pin lies on the west, north or south edge,
and the east edge has none.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Position (um)
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - west
     - M4
     - y = 98.988 to 88.332
   * - ``s_axis_*``
     - west
     - M4
     - y = 88.044 to 66.444
   * - ``clk``, ``rst_n``
     - west
     - M4
     - y = 66.156 and 65.868
   * - ``m_axis_*``
     - west
     - M4
     - y = 65.580 to 46.572
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - west
     - M4
     - y = 46.284 to 36.780
   * - ``credit_in_data``, ``credit_in_valid``
     - north
     - M5
     - x = 4.524 to 170.412
   * - ``credit_out_data``, ``credit_out_valid``
     - south
     - M5
     - x = 4.524 to 170.412
   * - ``VDD``, ``VSS``
     - over the block
     - M9
     - 26 straps of each net, 2 um wide at a 6.4 um pitch

The 217 west pins are 0.288 um apart. From north to south they follow the
names listed in ``flow/floorplan.tcl`` group by group, and a bus runs from
bit 0 at its north end. The through-bus pins are also 0.288 um apart. Bits 0
to 287 lie west of ``credit_in_valid`` at x = 87.468 um and bits 288 to 575
east of it. Bit ``i`` of ``credit_out_data`` is at the same x as bit ``i`` of
``credit_in_data``, so the neighbours' bus wires can run straight in and out.
The stage-one registers stand in a band along the north edge and the
stage-two registers in a band along the south edge.

``VDD`` runs from y = 6.4 to 130.0 um with its first strap centred at
x = 7.4 um, and ``VSS`` from y = 9.6 to 133.2 um with its first strap at
x = 10.6 um. The block routes signals on M2 to M7 and uses M8 and M9 for its
supply mesh. The abstract obstructs every layer from M1 to M9 between x = 0
and 173.543 um over the whole height, so the top must not route across the
block. The strip between x = 173.543 um and the east edge is not obstructed in
the abstract, and the top should keep out of it as well.

Interfaces
----------

Every interface is specified in the Yadkin-NFA interface (``doc/interface.rst``),
with its fields, the outcome where requests meet, and the resets. The budgets
below are those of the functional SDC (``constraints/yadkin_nfa_func.sdc``).
Each external delay counts from the mean clock arrival at the block's
registers, and the minimum external delay of every port is 0. In the hand-off
SDCs each delay counts from a named register whose clock arrives at that mean
(see Port timing in the views).

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - External delay (ps)
     - Protocol
   * - payload stream, ``s_axis_*``
     - clk
     - 400 in, 400 out
     - AXI4-Stream. A segment opens with a descriptor beat marked by ``s_axis_tuser`` and ends with ``s_axis_tlast``.
   * - result stream, ``m_axis_*``
     - clk
     - 400 out, 400 in
     - AXI4-Stream. Each beat carries one 46-bit record in bits 45:0, and ``m_axis_tlast`` marks close records.
   * - configuration ring, ``ring_in_*``, ``ring_out_*``
     - ring_clk
     - 4,000 in, 4,000 out
     - 16-bit words qualified by valid, ``ring_in_start`` on a frame's first word, engines addressed by hop count.
   * - through bus in, ``credit_in_*``
     - clk
     - 550 in
     - passed unchanged to ``credit_out_*``
   * - through bus out, ``credit_out_*``
     - clk
     - 500 out
     -
   * - test, ``scan_*``, ``test_mode``
     - clk, ring_clk
     - 400 on clk and 4,000 on ring_clk in ``func``, 4,000 in ``shift``
     - scan shift, see below

The engines form one ring. ``ring_out_*`` of one engine drives ``ring_in_*`` of
the next, and the last one returns to the ring master. The hop count addresses
an engine, so the wiring order is the order in which software numbers them.
The ring master must keep at most one access outstanding on the whole ring.

Port timing in the views
~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off SDCs, ``yadkin_nfa_func.sdc`` and ``yadkin_nfa_shift.sdc``, are
the two constraint files with each clock's reference resolved, and a timer
reads them as they are. ``scripts/views_sdc.tcl`` loads the final database
with its routed parasitics at SS and FF together, applies the functional
constraints, and takes for each clock the register whose clock arrival lies
nearest the mean arrival of that clock's registers at both corners. Every port
delay of that clock names the register as ``-reference_pin``, in both modes,
and a comment above it gives the mean arrival at each corner. The same
register serves shift, whose tree and mean arrival are those of the functional
mode. The views written from run 30's database name these registers.

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference register
     - Its arrival SS (ps)
     - Mean SS (ps)
     - Its arrival FF (ps)
     - Mean FF (ps)
   * - ``clk``
     - ``u_worklist.gen_context[1].gen_half[0].gen_entry[20].entry_node[6]$_DFF_P_/CLK``
     - 396.0
     - 396.4
     - 222.2
     - 221.8
   * - ``ring_clk``
     - ``u_ring_node.ring_out_data[10]$_DFF_P_/CLK``
     - 175.0
     - 175.0
     - 96.9
     - 96.8

Sign-off times each corner in a session of its own and takes there the
register nearest that corner's mean, for ``clk`` a step-control register at
SS (396.4 ps) and a worker register at FF (221.8 ps). One register for both
corners moves the port paths of ``clk`` by up to 1.8 ps at SS and 1.0 ps at FF
against sign-off. With sign-off's SS register in the functional view, the
35,606 endpoints of a session at SS read the same slack as sign-off's to
0.001 ps.

The Liberty views give setup and hold constraints and clock-to-output delays
from the block's clock pins, with the clock tree inside them. The sign-off
constraints drive the clock ports through a BUFx2 like every other input, but
the views are written without that driver, because the top's own tree drives
the pins and write_timing_model would count the driver into every arc.
``make views`` measures the views' own mean arrival on the same database into
``mean_arrival_slow.json`` and ``mean_arrival_fast.json``. The mean arrivals of
run 30 are these (the views at SS and FF, sign-off at every corner with the
driver):

.. list-table::
   :header-rows: 1

   * - Clock
     - Views SS (ps)
     - Views FF (ps)
     - Sign-off SS (ps)
     - Sign-off TT (ps)
     - Sign-off FF (ps)
   * - ``clk``
     - 331.0
     - 199.9
     - 396.4
     - 283.5
     - 221.8
   * - ``ring_clk``
     - 127.9
     - 79.2
     - 175.0
     - 124.3
     - 96.8

``scripts/check_views.py`` refers each view figure to the views' own mean
arrival and compares it with what the SDC leaves inside the period, which is
the period less the external delay and the setup uncertainty for setup, and
the minimum external delay less the hold uncertainty for hold. On run 30's
views it reports 55 matches and no mismatch, so every compared port fits its
budget in both views. The worst port of each interface is given below.

.. list-table::
   :header-rows: 1

   * - Interface
     - Check
     - Worst port
     - From the mean arrival (ps)
     - Left by the SDC (ps)
     - Margin (ps)
   * - payload stream in
     - setup, slow
     - ``s_axis_tvalid``
     - 368.2
     - 570
     - 201.8
   * - payload stream in
     - hold, fast
     - ``s_axis_tdata[12]``
     - -49.9
     - -8
     - 41.9
   * - ``s_axis_tready``
     - clock to output, slow
     - ``s_axis_tready``
     - 188.7
     - 570
     - 381.3
   * - result stream out
     - clock to output, slow
     - ``m_axis_tvalid``
     - 224.0
     - 570
     - 346.0
   * - ``m_axis_tready``
     - setup, slow
     - ``m_axis_tready``
     - 289.9
     - 570
     - 280.1
   * - through bus in
     - setup, slow
     - ``credit_in_valid``
     - 254.6
     - 420
     - 165.4
   * - through bus in
     - hold, fast
     - ``credit_in_valid``
     - -57.7
     - -8
     - 49.7
   * - through bus out
     - clock to output, slow
     - ``credit_out_data[248]``
     - 288.9
     - 470
     - 181.1
   * - ring in
     - hold, fast
     - ``ring_in_data[2]``
     - -29.8
     - -8
     - 21.8
   * - ring out
     - clock to output, slow
     - ``ring_out_start``
     - 246.9
     - 5,970
     - 5,723.1

The views need care in four places:

- They carry no derate, so their margins above leave out the block's own
  on-chip variation (see the next section).
- They carry only the late clock-to-output delay. Hold against the block's
  outputs is held to the 0 ps minimum output delay by the block's own sign-off,
  not by the views.
- ``m_axis_tdata[63:46]`` are tied low in the netlist and have no timing arc.
  ``VDD`` and ``VSS`` appear in the Liberty views as inputs without timing.
- The area in the Liberty views (12,315 um2) is not the outline. The LEF
  ``SIZE`` is.

The port budgets rely on the port registers sitting near the mean arrival.
Sign-off holds every port register of ``clk`` within 5% of the period (50 ps)
of the mean, and run 30 reads 29.0 ps at SS, 28.7 ps at TT and
31.7 ps at FF.

Port margins with the block's derate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off times the block with derates of 5% early and late on cell and net
delays and 10% on the SRAM cells, whose views are typical only. The hand-off
SDCs carry the same derates, but the Liberty views do not, and the derate is
not written into their arcs. A top that times the block through its Liberty
views must apply the same derates (0.95 early and 1.05 late on its own cells
and nets) and budget each interface against the margins after the block's
derate below, not against the views' own figures. Part of each difference
between the two also comes from the clock port's driver, which the views
leave out and the SDCs keep.

The margins after the derate come from OpenSTA (``sta``) in a fresh session
of its own for each mode and corner. It reads run 30's final netlist
(``6_final.v``) and SPEF (``6_final.spef``), the kit's Liberty files as
``SLOW_LIB_FILES`` and ``FAST_LIB_FILES`` of ``flow/config.mk`` name them with
the SRAM views that sign-off reads (``make sram-views``), and the hand-off SDC
(``scripts/views_timing.tcl``). The session times on-chip variation with
recovery, removal and gated-clock checks, as sign-off does. The block's worst
slacks in these sessions agree with sign-off's run 30 report to 0.2 ps.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, OpenSTA (ps)
     - Setup, sign-off (ps)
     - Hold, OpenSTA (ps)
     - Hold, sign-off (ps)
     - Endpoints
   * - ``func`` SS
     - 9.4
     - 9.4
     - 16.3
     - 16.3
     - 35,606
   * - ``func`` FF
     - 253.8
     - 253.6
     - 2.6
     - 2.6
     - 35,606
   * - ``shift`` SS
     - 307.4
     - 307.4
     - 16.3
     - 16.3
     - 35,578
   * - ``shift`` FF
     - 505.1
     - 505.1
     - 2.6
     - 2.6
     - 35,578

Each session times the same endpoints as sign-off's, and no endpoint's slack
differs from sign-off's by more than 1.8 ps at SS or 1.0 ps at FF, the shift of the
reference register above. The margins at the interfaces in ``func`` are these,
setup at SS and hold at FF, where each is least. The Liberty view column is
the margin of the previous section.

.. list-table::
   :header-rows: 1

   * - Interface
     - Check
     - Liberty view, no derate (ps)
     - OpenSTA, with the derate (ps)
     - Sign-off (ps)
   * - payload stream in
     - setup, SS
     - 201.8
     - 142.5
     - 140.8
   * - payload stream in
     - hold, FF
     - 41.9
     - 14.0
     - 13.0
   * - ``s_axis_tready``
     - setup, SS
     - 381.3
     - 369.4
     - 371.1
   * - ``s_axis_tready``
     - hold, FF
     - not in the view
     - 77.5
     - 78.5
   * - result stream out
     - setup, SS
     - 346.0
     - 331.3
     - 333.1
   * - result stream out
     - hold, FF
     - not in the view
     - 49.3
     - 50.3
   * - ``m_axis_tready``
     - setup, SS
     - 280.1
     - 225.8
     - 224.1
   * - ``m_axis_tready``
     - hold, FF
     - 60.3
     - 29.0
     - 28.0
   * - through bus in
     - setup, SS
     - 165.4
     - 116.9
     - 115.2
   * - through bus in
     - hold, FF
     - 49.7
     - 20.4
     - 19.4
   * - through bus out
     - setup, SS
     - 181.1
     - 170.3
     - 172.1
   * - through bus out
     - hold, FF
     - not in the view
     - 25.0
     - 26.0
   * - ring in
     - setup, SS
     - 5,477.6
     - 5,434.6
     - 5,434.7
   * - ring in
     - hold, FF
     - 21.8
     - 8.1
     - 8.1
   * - ring out
     - setup, SS
     - 5,723.1
     - 5,711.8
     - 5,711.7
   * - ring out
     - hold, FF
     - not in the view
     - 57.5
     - 57.5
   * - test in on ``clk``
     - setup, SS
     - 325.5
     - 267.6
     - 265.9
   * - test in on ``clk``
     - hold, FF
     - 41.0
     - 12.9
     - 11.9
   * - test out on ``clk``
     - setup, SS
     - 324.1
     - 315.5
     - 317.3
   * - test out on ``clk``
     - hold, FF
     - not in the view
     - 27.1
     - 28.0

In ``shift``, ``scan_en`` and ``test_mode`` hold every clock gate open. The
kit's clock-gate views give ``GCLK`` an unconditioned rising arc beside a
falling arc conditioned on the gate being open, and OpenSTA drops the
unconditioned arc once that condition is known to hold, so no rising edge
leaves a gate. With the kit's files as they stand, a shift session clocks 111
of the 8,000 flops, and the reference register of ``clk`` has no clock. The
shift sessions above read copies of the kit's sequential views in which that
falling arc carries no condition, as the views that sign-off reads do, and a
top that times shift in OpenSTA needs the same. The functional sessions read
the kit's files unchanged.

Through bus
-----------

``credit_out_data`` and ``credit_out_valid`` repeat ``credit_in_data`` and
``credit_in_valid`` exactly two ``clk`` cycles later. The latency is fixed and
does not depend on the engine's activity. A data bit changes only in a cycle
that carries valid, and otherwise holds the last valid data. The data registers
of each stage sit behind eight clock gates of 72 bits each, enabled by that
stage's valid bit. The two valid registers are clocked in every cycle.

Neither reset acts on the bus, and its registers have no reset. Credits pass
unchanged while either reset is asserted and after it ends, so the top may
reset an engine while credits flow. Because the stages have no reset,
``credit_out_valid`` is known only once ``credit_in_valid`` has been driven for
two ``clk`` cycles after power-up.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Domain
     - ``clk``
     - ``ring_clk``
   * - frequency in ``func``
     - 1.0 GHz at SS
     - 100 MHz
   * - frequency in ``shift``
     - 100 MHz
     - 100 MHz
   * - reset pin
     - ``rst_n``, active low
     - ``ring_rst_n``, active low
   * - while reset is asserted
     - ``s_axis_tready`` and ``m_axis_tvalid`` are low. Jobs, lists, queues and ``ENGINE_STATUS`` clear.
     - ``ring_out_valid`` is low and nothing is forwarded. ``RING_STATUS`` clears and an access in progress is abandoned.
   * - kept through reset
     - node words, class map, start table, ``START_COUNT``
     - the core's state
   * - after release
     - The ingress discards beats until a descriptor arrives. Open jobs send no further records.
     - The hop takes and forwards frames from the next word with ``ring_in_start`` high.

The two clocks are asynchronous. The only crossing is the configuration
bridge, which synchronizes its handshake both ways, so the top needs no phase
or frequency relation between them. Both SDCs set 30 ps of setup and 8 ps of
hold uncertainty on each clock.

Each reset pin is asynchronous. It enters a two-stage synchronizer on its own
clock, so a reset takes effect on the second rising edge after the pin falls
and ends on the second rising edge after it rises. A pulse must last at least
two cycles of its own clock. Either reset may be asserted alone and recovers
without the other. The reset pins have no port budget, only a bound of one
core cycle (1 ns) from the pin inside the block, so the top needs no timing
relation between a reset and either clock. In test mode the synchronizers are
bypassed and the pins act directly. The full rules, including a ring access
that meets a core reset, are in the Resets section of the Yadkin-NFA
interface.

Test
----

The block has full scan with 16 chains, each from ``scan_in[i]`` to
``scan_out[i]``. No chain mixes clocks. In run 30 the chains hold 8,000 flops.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
     - Output inverted
   * - 0 to 14
     - clk
     - 525
     - yes
   * - 15
     - ring_clk
     - 125
     - yes

Every scan flop is an ``SDFH``, whose scan output is inverting, so a bit
leaves a chain after as many shift edges as the chain has flops, inverted when
that count is odd. The flow writes each chain's flops in order to
``scan_chains.txt`` beside the final database, from which the table is
counted, and the shift simulation (``scripts/check_scan_shift.sh``) passed 160
bits through every chain of run 30. The reset synchronizers' flops are in the
chains too.

For shift, the tester holds ``test_mode`` and ``scan_en`` high and runs both
clocks at 100 MHz. Every clock gate is then enabled through its test input,
every SRAM enable is held low and the reset synchronizers are bypassed. In
functional use both pins are held low, and the functional SDC as handed off
takes them as constant.

Supply and power
----------------

Supply comes from the package bump array above the block, at a 50 um pitch
with VDD and VSS alternating. The block's IR analysis assumes the first bump
at (25, 25) um from the block's south-west corner, which puts five VDD bumps
and four VSS bumps over it.

.. list-table::
   :header-rows: 1

   * - Net
     - Bumps at (um)
   * - VDD
     - (25, 25), (25, 125), (75, 75), (125, 25), (125, 125)
   * - VSS
     - (25, 75), (75, 25), (75, 125), (125, 75)

Each bump lands on a pad of at most 16 um on the M9 straps of its own net.
``scripts/bump_sources.py`` gives the points on those straps that feed the IR
analysis. A package whose bump map puts the bumps elsewhere needs a new IR
run.

Power was measured on run 30's final netlist with its extracted parasitics at
TT (0.7 V, 25 C, 1.0 GHz) over the testbench's power windows
(``doc/power.rst``). Where the through bus toggles, every data bit changes in
every cycle.

.. list-table::
   :header-rows: 1

   * - Load
     - Standard cells (mW)
     - Share of full load
     - Budget
   * - full load, through bus toggling
     - 21.45
     - 100%
     - reference
   * - partial load, through bus toggling
     - 15.35
     - 71.6%
     - at most 45%, missed
   * - partial load, through bus quiet
     - 4.63
     - 21.6%
     - reported only
   * - idle, through bus quiet
     - 2.85
     - 13.3%
     - at most 15%, met

The through bus alone draws 10.74 mW at TT when it toggles in every cycle,
which is why partial load misses its budget. The eleven SRAMs are estimated at
5.68 mW at full load, and sign-off's power check gives 27.17 mW for
standard cells and SRAMs together at full load, also an estimate.

Static IR drop was analyzed at that full-load power, fed at the bump landings,
against the specification's 3% at 1.25 times full load, which is 2.4% at the
full-load workload. It is 1.785% (12.5 mV) on VDD, worst at (62.8, 129.9) um, and
1.893% (13.3 mV) on VSS, worst at (126.2, 131.2) um. These figures include the SRAM power
and are estimates. At idle the drop is 0.961% (6.7 mV) on VDD and 0.933%
(6.5 mV) on VSS, and at partial load with the through bus toggling it is 1.669%
(11.7 mV) and 1.700% (11.9 mV), as the power note gives them (IR drop). The
partial-load window with the bus quiet was not analysed. The block takes
the whole drop limit for itself, so any drop in the package or in a top-level
grid comes on top of it.

SRAM views
----------

The 11 macros (eight ``fakeram7_128x64`` node banks, ``fakeram_256x64``,
``fakeregfile_128x64`` and ``fakeregfile_32x46``) come with typical timing
views only. Sign-off derates their cells by 10% in place of 5% at every corner,
and every timing figure of a path through them is an estimate, the block's
internal slack included. The kit's power views of these macros charge about
2.7 pJ on every clock cycle whether or not the macro is accessed. The block's
figures instead count each SRAM at 1.5 mW when accessed in every cycle, scaled
by its enable rate, so the kit's memory power views should not be used for
this block.

Views
-----

``make views`` writes the hand-off views to ``build/flow/views``: the GDS, the
LEF abstract ``yadkin_nfa.lef``, the Liberty views ``yadkin_nfa_slow.lib`` (SS,
0.63 V, 100 C) and ``yadkin_nfa_fast.lib`` (FF, 0.77 V, 0 C), each written in
a session with its own corner alone, the final netlist, the SPEF and both SDC
files with their reference registers resolved (see Port timing in the views).
No view names a path of the machine that wrote it. ``make views-on-results``
writes the views from the results in place without remaking the flow stages.

``python3 scripts/check_views.py`` holds the views to the floorplan, the frozen
outline and the port budgets. It reads the LEF back and compares every pin's
edge and layer, the order and pitch on the west edge, the through-bus pairs
and the outline with the floorplan script and the frozen outline, and it
checks that the LEF and the Liberty views list the same ports. It takes the
mean clock arrivals from the two files that ``make views`` writes, each of
which names the GDS it was measured on. On run 30's views it reports 55
matches and no mismatch from these comparisons. It does not compare the
minimum clock-to-output delay, which the views lack, the 18 tied outputs, or
``scan_en`` and ``test_mode``, which the functional SDC holds constant, and
it reads the GDS only for its digest.

The check then times both SDCs in OpenSTA at SS and FF, four sessions two at
a time, as in Port margins with the block's derate, and compares them with
the sign-off report of the same GDS (``make check-views SIGNOFF_REPORT=DIR``,
``build/signoff/yadkin_nfa`` by default). It requires the same endpoints in
both, the block's worst setup and hold, every endpoint's slack and the worst
setup and hold of every port group of the SDC within 3 ps of sign-off's, and a
clock edge at every register. On the views written from run 30's database,
against run 30's sign-off report, it reports 167 matches and no mismatch in all, in about two minutes.

``sh tests/cases/views_wrong.sh`` damages one copy of a view in each of five
ways (a through-bus pin moved to the south edge, a west pin on M5, a wider
outline, a late input, and the functional SDC's ``clk`` reference moved to
``u_worklist.replay``, which is clocked about 160 ps after the mean at SS)
and requires the check to fail on each. On these views all five failed as
required. The last read the worst setup from the through bus 163.7 ps below
sign-off's.
