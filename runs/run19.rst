Run 19: timing ECO with new cells on run 18's route
===================================================

Run 19 (variant ``h4``) starts from a copy of run 18's variant ``h3``: the
same routed database (``5_3_fillcell.odb``), its extraction and its
threshold-voltage ECO of ``625c599`` (``5_4_vt.odb``). It adds the timing ECO
of ``7f3fd4f`` (``flow/eco.tcl``), which places new cells for the misses that
a flavour swap cannot reach, routes their nets again, and hands the result to
a second extraction and threshold-voltage ECO before the grid ECO and the
finish.

.. code-block:: none

   cp -a build/flow/{results,logs,reports,objects}/asap7/yadkin_nfa/h3 .../h4
   make VARIANT=h4 NUM_CORES=12 build/flow/results/asap7/yadkin_nfa/h4/5_4_eco.odb
   make final VARIANT=h4 NUM_CORES=8
   signoff run signoff/yadkin_nfa.toml -D results=build/flow/results/asap7/yadkin_nfa/h4 -j 8 \
     --record --out build/signoff_h4

The misses and their causes
---------------------------

Variant ``h3`` read these with sign-off's own parasitics and constraints, one
corner a session, in OpenSTA:

- The 11 register clock pins over 60 ps at TT sit on eight clock leaves,
  seven of them driven by a BUFx12 that sees 13 to 23 ps at its input. On
  each, one to three registers lie 30 to 57 um from the driver
  (``entry_node[5]`` of worklist entry 13 at (88, 46) um against its driver
  at (62, 31) um), and the wire's own resistance sets 61 to 104 ps there. A
  larger driver cannot help.
- The port-register skew of 54.8 ps comes from three visited-filter slice
  registers of bank 4, clocked 53.7 to 54.8 ps before the mean arrival of
  368.4 ps under LVT clock cells, which a swap to SLVT would make earlier
  still.
- The five pins over the slew limit at SS are on two long nets: a BUFx3
  (SLVT) driving one AO22 pin 116 um away (45 fF of wire, 375 ps), and
  another BUFx3 driving six pins, three of them 90 um away (39 fF, 339 to
  345 ps).
- Hold at FF misses by 3.5 ps on ``scan_in[14]`` to
  ``u_credit_pipe.stage1_data[51]``, a path of one LVT port buffer and 13 ps
  of wire into a stage-one register clocked 8 ps after the register at the
  mean arrival, and by 0.5 ps or less on six more inputs.

The ECO
-------

``flow/eco.tcl`` reads the threshold-voltage ECO's database, the router's
extraction (the swap changed no wire) and the committed constraints. Its
edits on this database:

.. code-block:: none

   eco: start, worst setup 6.41, worst hold -3.63, slow hold 3.63, fast hold -3.63
   eco: clock leaf clknet_1_0__leaf_u_worklist.gen_context[1].gen_half[1].gen_entry[13].entry_clock: 1 of its loads (slew 109.2 ps) to eco_clock_10 at (74.9, 38.6)
   eco: 12 clock leaf buffers
   eco: port register u_visited_filter.gen_context\[1\].gen_bank\[4\].slice\[5\]$_DFF_P_: 313.7 ps against a mean of 368.5 ps, buffered as eco_port_9 (now 332.6 ps)
   eco: 15 early port registers buffered
   [INFO RSZ-0034] Found 25 slew violations.
   [INFO RSZ-0036] Found 2 capacitance violations.
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0038] Inserted 13 buffers in 26 nets.
   eco: hold at u_credit_pipe.stage1_data[51]$_DFF_P_/SI, -3.6 ps, buffered as eco_hold_0
   eco: 125 hold buffers
   eco: 374 changed cells, 585 with their row neighbours
   eco: 1251 nets to route again

The clock-leaf buffers (BUFx4) sit halfway between the leaf's driver and its
far registers, so both halves of the wire are short. Twelve of the fifteen
port-register buffers (BUFx2) went to stage-one registers of one through-bus
group that were 44 to 46 ps early, inside the limit but within the ECO's
40 ps threshold; each buffered register took the load off its leaf, and the
leaf's other registers then arrived up to 6 ps earlier. The hold step found
125 register inputs within 3 ps of a miss at FF in this session's view,
almost all through-bus inputs. A hold buffer takes the register pin's place
on the old net, whose extracted network does not hold the new pin, so this
session drops that wire's delay and reads little gain (-3.51 ps after the
step); the gain shows once the nets are routed and extracted again.

The route
---------

The first attempt used the router's stock schedule. With wires on every
untouched net, the router turns its first three rows, which normally rip up
every net, into its INCR mode, which routes only the nets without wires, and
each row still visits every window of the die:

.. code-block:: none

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:05:12, memory = 14385.92 (MB).
   ...
   [INFO DRT-0199]   Number of violations = 4304.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0    114      0     70      0     18      0     25
   EOL                  0     21      0     21      0     42      0      8      0      4      0
   Metal Spacing      830   1128      0     49      0     90      0     28      0      5      0
   Recheck              3    144      0     90      0    105      0     25      0      1      0
   Short                0    160      7    205      5    280     20    120      0    114      0
   eolKeepOut           0    171      0    104      0    231      0     51      0     15      0
   [INFO DRT-0267] cpu time = 10:35:37, elapsed time = 00:56:25, memory = 25752.91 (MB), peak = 28631.90 (MB)

The second row went at the same pace (10% in 5.6 minutes), so the three INCR
rows alone would have taken nearly three hours before the first row that
routes again around markers. The attempt was stopped there, and
``flow/eco.tcl`` now drives the router row by row through its single-step
interface: one INCR pass, then the marker-driven rows of the stock schedule
(its rows 3 to 29 without those that rip up every net) until no marker is
left.

The second attempt ran the single-step schedule from the same database with
the same edits. Its INCR pass took 53.8 minutes and left 4,310 markers. The
first marker-driven row (size 7, offset 0, eight maze iterations) reached 10%
in 6.7 minutes, so with markers in nearly every window that row alone would
have taken about an hour. The session ended in that row, and with it the
machine and its build folder, so no ``5_4_eco.odb`` was written, the marker
report of the INCR pass was never written, and the run has no sign-off.

Result
------

Run 19 did not finish. What it showed:

- The ECO's 374 new or moved cells and their 1,251 rerouted nets leave about
  4,300 markers against the untouched wires, 830 of them M1 spacing and
  1,128 M2 spacing. Where they lie was not mapped.
- With that many markers, every row of the router, INCR or marker-driven,
  visits nearly every window and takes 55 to 65 minutes on 12 threads. A
  timing ECO with new cells costs as much as a full route on this block.
- Most of the edits were hold buffers at inputs within 3 ps of a miss in the
  ECO's own view (125), against 7 endpoints that sign-off read as misses at
  FF.

Run 20 therefore moves the ECO's fixes ahead of the route, into the clock
tree and the repair after global route, where they cost no second route.
