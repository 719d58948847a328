# Yadkin-NFA

Yadkin-NFA is the NFA regex engine of a deep-packet-inspection coprocessor. It
scans job payloads against a position automaton of up to 1,024 nodes and
reports every match with its rule ID and byte offset on a 64-bit AXI4-Stream.
It is one flat block, `yadkin_nfa`, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C),
with about 62,000 cells, 11 SRAM macros and four worker pipelines. It also
carries a 576-bit credit bus through two register stages. The specification is
in `doc/spec.rst`, the ports, records and register map in `doc/interface.rst`,
the review findings in `doc/design_review.rst`, what the top level needs in
`doc/integration.rst` and the power figures against their budgets in
`doc/power.rst`.

![Routed layout](doc/layout.png)

The picture shows the routed block of run 30 (`scripts/save_image.tcl` on its
final database, supply straps and pins left out; `doc/layout_large.png` is a
larger copy): the eight node banks in two facing columns, the class map,
payload buffer and result queue in the west zone, and the through-bus pins
along the north and south edges.

![Placement of run 30](doc/layout_place.png)

Run 30's final database without signal routing (`make readme-place-image`):
the 11 macros named, the through-bus registers against their dashed bands and
the engine registers around the crossbar channel.

**Release 1.0.1** is commit `2485c4c`, and its layout is the last one signed
off. Run 33 (`runs/run33.rst`), one `make signoff` from a clean checkout of
that commit on an empty build folder, gave SIGNOFF PASS at `yadkin_nfa` (28
checks passed; the lock check, which needs the limits beside the checkout,
passed on its own), and the project's own checks passed except the
partial-load power budget. Every figure below comes from run 33 unless
another run or commit is named, and describes the RTL of release 1.0.1.
That layout lacks the three mends of the RTL of main (commit `b80a497`): a
worker's repeated read that the ring refuses is made again instead of
dropping its node, a descriptor that starts no job keeps the dropped-beats
flag for the next job, and a core reset during a ring read no longer lets
the configuration bridge load its response register twice. No layout of
that RTL has passed sign-off yet. On the last one finished, run 45
(`runs/run45.rst`, flow of `b6d6685`), the sign-off command fails setup at SS
by 21.0 ps and the record check on setup and wire length, and passes the
other checks of the layout. The flow now clocks the worklist's candidate
registers 60 ps or more later, which takes setup after global route from
+7.05 ps to +15.78 ps (runs 46 and 47, `runs/run46.rst`). No layout with
that change has been routed yet. The open items are in `signoff/pending`.

Release 1.0 (commit `f50576e`, run 30) passed sign-off once, but did not
rebuild to a pass: run 31, a clean rebuild of the same content on a second
machine, failed on port skew (88.2 ps) and slew (330 ps). The clock-tree stage
ordered the port registers by cell address, so two builds could part there,
and no stage after the tree held the port window (`runs/rebuild.rst`).
Release 1.0.1 orders them by name and holds the window and a slew band at
global route and in the ECOs. Its second build, run 34, gave the same
database as run 33 at every stage through global route and the same marker
counts through two router iterations, and was then killed for lack of
memory. A second whole build of the release commit has not been run yet, so
the repeat of the routed stages is not shown.

Release 1.0.1 is signed off on every target that the sign-off command
judges. It is not complete against the specification, which also asks for
both power budgets to be met on the final routed database. One item of its
layout is open (`signoff/pending`):

- Partial load with the through bus toggling draws 71.6% of full load's
  standard-cell power against 45% (run 33, as run 30). The bus toggles every
  data bit in every cycle, and on run 30 its 1,152 registers, 576 crossings
  and port buffers draw 10.74 mW of the 21.45 mW full load in both windows,
  so the ratio cannot fall below 50.1% whatever the engine draws. Three
  attempts (`runs/power_attempts.rst`) brought the measured best to 68.4% on
  run 28, a lean-bus variant that is not signed off. With the bus quiet,
  partial load reads 21.4%, which is reported only.

The RTL was frozen at commit `2acdcdb`, and the outline with it: a die of
174.96 by 135.81 um (23,761 um2) around a core of 170.64 by 131.49 um
(22,437 um2). Later RTL changes have a reason from a report, a review or a
failing test. Since the freeze, the visited filter clears its slices from a
register (`9769514`, for run 11's worst setup path), assertions were added,
which change no logic, and, for partial-load power, the filter slices are
clocked on checks alone, the ingress copies a waiting descriptor once
(`f6cd828`) and three more engine enables were narrowed (`71c8954`,
`1e71fe4`, `b6c3401`, `runs/engine_gating.rst`). Runs 30 and 33 are built from the last of these.

Run 33 took 3 hours 28 minutes from an empty build folder, with run 34
beside it to global route: 10 minutes to placement, 14 in the clock tree, 14
in global route and its steps, 1 hour 25 minutes in detailed routing on 14
threads (zero markers after seven iterations), 21 in the ECOs, finish and
views, then 20 in the sign-off command and 63 in the own checks beside it. The run before it, run 26
(`runs/run26.rst`), also passed sign-off on the RTL of `f6cd828`; runs 22, 20
and 18 are the routes before that, each with its open items in its record,
and `runs/runs.rst` lists every run.

## Targets and results

The physical and timing figures come from the sign-off command on run 33, and
the project's own checks ran on the same database. Power is measured at TT
with the routed parasitics of the same database (`doc/power.rst`). Every
figure that includes the SRAMs rests on the typical-only memory views and is
an estimate.

| Target | Limit | Measured on run 33 | Source |
|---|---|---|---|
| core clock `clk` at SS | 1.0 ns | setup +9.5 ps at SS, +208.4 ps at TT, +254.8 ps at FF (run 30: +9.4 ps) | `signoff` slack |
| setup and hold at SS, TT and FF, both modes | met with extracted parasitics | met: hold +16.0 ps SS, +10.2 ps TT, +6.1 ps FF (run 30: +2.6 ps at FF) | `signoff` slack |
| throughput, 16 active nodes per step | at most 7.0 cycles per byte | missed: 8.045, the worst of the workload run's graphs (graph B; graph A 7.038, C 6.041, the first graph 6.039), from the sign-off command's bench on the RTL of `b80a497` | bench `+test=workload` (`FIGURE cycles_per_byte`) (open) |
| throughput, loop-heavy workload | at most 7.0 cycles per byte | missed: 7.036 on placement 21, the worst of the five (6.273 to 6.393 on the others; 6.274 at worst with six workers), from the sign-off command's bench on the RTL of `b80a497` | bench `+test=loops` (`FIGURE loop_cycles_per_byte`) (open) |
| cells | about 48,000 planned, 96,000 at most | 52,556 synthesized, 61,458 at the end | `signoff` size, `scripts/check_gating.tcl` |
| utilization | 52% starting | 50.8% at the floorplan, 51.4% at placement (run 30, whose placement run 33 repeats); 8,493 um2 of cells and 3,974 um2 of macros at the end | `scripts/check_port_skew.tcl`, `signoff` size |
| flops behind clock gates | at least 92% | 98.6% (7,889 of 8,000) | `scripts/check_gating.tcl` |
| SLVT cells | at most 28% | 1.5% (932 of 61,458) | `scripts/check_gating.tcl` |
| routing | no violation, signals on M1 to M7 | no marker, signals on M2 to M7; detailed routing took 1 hour 25 minutes on 14 threads | `signoff` routing |
| DRC and LVS | no marker beyond the stock blocks' rules, no short | none beyond them, no short | `signoff` drc, lvs |
| line and branch coverage | at least 90% | 99.22% and 98.27% | `signoff` coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | `signoff` mutants |
| skew at the port registers | 5% of the period (50 ps) from the mean arrival | 25.2 ps at SS, 21.7 ps at TT, 21.8 ps at FF, none of 1,352 over (run 31: 88.2 ps) | `signoff` clocks, `scripts/check_port_skew.tcl` |
| slew | 320 ps | none over, worst 301.8 ps at SS; clock slew 34.6 ps at TT against 60 ps | `signoff` electrical, clocks |
| scan shift through every chain | every bit intact | 16 chains, 8,000 flops, pass | `scripts/check_scan_shift.sh` |
| no unknown control output after reset | none | pass on the RTL and on the final netlist | `scripts/check_four_state.sh` |
| idle standard-cell power | at most 15% of full load | 13.1% of 21.40 mW | `scripts/power_runs.sh` |
| partial-load standard-cell power, bus toggling | at most 45% of full load | 71.6% (21.4% with the bus quiet); best after three attempts 68.4% on run 28, not signed off (`runs/power_attempts.rst`) | `scripts/power_runs.sh` (open) |
| static IR drop per rail | 3% at 1.25 times full load, 2.4% at the full-load workload | 1.785% (12.5 mV) on VDD, 1.886% (13.2 mV) on VSS; run 30's partial-load and idle windows in `doc/power.rst` | `signoff` ir |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written; SDCs load in OpenSTA alone and agree with sign-off within 1.0 ps at every endpoint; 167 matches, no mismatch | `make views`, `scripts/check_views.py` |

## Known weaknesses

These were found by reading the RTL, by the mutant runs, by the testbench or
in the flow and sign-off runs, and are not fixed yet. The flow's earlier
problems and how they were mended are in the run records (`runs/runs.rst`).

- Four surviving mutants show no difference at the ports. The crossbar's
  round-robin pointer (two mutants) never decides a grant, because all
  requests in a cycle come from one pop group and each of its workers holds
  the candidate of a different bank. The filter queue's tail overwrites only
  the head entry that is popped and read on the same edge. A write response
  echoes the ring node's own copy of the write data, never the core's.
- The bridge's `core_busy` bit matters only with the core clock slower than
  about 8 ns, so its mutant is caught only by the ring-reset check that slows
  `clk` to 13 ns. The lower clock limit of 75 MHz in `doc/interface.rst` comes
  from reading the RTL, not from simulation. Below about 67 MHz the core could
  take a request abandoned by a ring reset while the ring node writes the next
  address.
- Step control fetches the next payload byte as soon as a context holds none,
  and an anchored job whose list turns out empty drops that byte unread (7 of
  98 payload-buffer reads in `+test=anchored`). Each such read is a granted
  access, so the SRAM-enable assertion holds.
- At 16 active nodes per step with four successors each, graphs A and B of
  the workload run read 7.04 and 8.05 cycles per byte against 7.0, and with
  six workers graphs A and C are slower than with four (8.05 and 7.04;
  `make bench-six` fails). E3 merges equal successors within one group only,
  so a node that succeeds nodes of several groups takes its slice one check
  per group, and a step waits for its busiest slice (`doc/spec.rst`,
  Throughput). Every rule tried that drops such copies at E4 brought the
  graphs to 6.54 or less at four workers, but none that also keeps them as
  fast at six workers fits the frozen outline (`runs/run35.rst`,
  `runs/run42.rst`, `signoff/pending`). A compare with the row a bank queued
  in the cycle before places at 51.9% against 52% and leaves graph C at
  6.542 with six workers against 6.041 with four. A compare with the last
  two rows of the step meets both conditions and places at 52.8%.
- On the loop-heavy workload (`doc/spec.rst`, Throughput) placement 21
  reads 7.036 cycles per byte against 7.0, and the other four placements
  6.27 to 6.39. Bank 4 holds six of that placement's 21 nodes, among them
  the start nodes 364 and 948, which are active at every byte, and the
  any-byte position 140 with its successor 836, active at every byte once an
  `e` has been seen. E0 issues one node of a bank in a cycle, so each step
  needs at least four issue cycles, and as built a step takes eight more
  (`doc/spec.rst`). The cycle model, which counts six, gives 6.35. Six
  workers read 6.215 on it.
- How many nets cross the west SRAM column follows from the placement, and
  the SRAMs leave them only M5 to M7 above it, with M6 the only horizontal
  layer. With global route's adjustment of 0.15 on M4 to M7, run 36's
  placement of the mended RTL detoured round the column's north end and
  missed setup by about 220 ps, where the release's placement closed, and
  even 0.07 costs about 180 ps (`runs/run38.rst`, `runs/run41.rst`). At the
  whole capacity, global route sends about 200 nets on each of M4 and M5
  into the closed ends of the gaps between the column's macros, where run 41's
  router left most of its late markers and cleared about one in 25 minutes
  (`runs/run41.rst`). Run 45's router reached zero markers only after
  46 iterations and 4 hours 27 minutes, with one marker moving about the
  channel end beside node bank 0 from the 20th iteration on
  (`runs/run45.rst`). Blocking those ends below M6 (`CHANNEL_END_BLOCK=1`)
  moved the markers onto M6 above them, 82 after ten iterations against
  run 44's 7 (run 48, `runs/run46.rst`), so the ends stay open. No check
  holds the crossings at placement.
- With six workers (`NUM_WORKERS=6`) the extra bench fails on the RTL of
  main: `+test=segments` stops with "worker 0 resolves a node it never
  popped". Whether the probe or the RTL is at fault there has not been
  traced, so with six workers only the plain bench runs (`make bench-six`
  runs its workload and loops runs), and no probe watches the engine.
- The extra bench's node-bank enable check accepts the enables of a pop
  group's other workers in a cycle in which the ring refuses one of them, since
  each serves a real read. Its runs reach no such cycle (0 in `+test=ring`),
  so that case of the check is not exercised.
- The bench's reads of `ENGINE_STATUS` across a core reset can see only a
  whole old or cleared value in zero-delay simulation, so they cannot show
  the bridge fault they were written for. The extra bench's check that the
  response register holds from the ack's rise until the request falls is the
  check that fails on the old bridge.
- The checks that look inside the engine (the whole expansion bound from E0
  to the E6 append, E0's bank order, E4's two successors per bank, every SRAM
  enable low in test mode, every node-bank enable served by a worker's
  request or the ring access) and the closed-job and match-offset wraps are in
  an extra bench (`tb/yadkin_nfa_probes.sv`, `+test=counters`,
  `make bench-extra`), since the sign-off command's bench may not reach
  inside the design and the wraps take about a million cycles. The extra
  bench counts for coverage and mutants but not at a release, and in mutant
  runs on the flattened netlist only its test-mode SRAM checks find their
  modules. `make check-bound-bad` sees the bound fail at 11 cycles on a copy
  of the RTL with four stages before the append; one more stage gives 8
  cycles, inside the bound.
- A step waits until its match records have moved from the staging FIFO into
  the result queue, so a long stall on the result stream stalls scanning.
- In test mode the bench checks that payload beats and ring writes leave the
  memories unchanged and that each reset pin drops its domain's handshakes at
  once. No document asks the handshakes to be inactive while `test_mode` is
  high, and the payload check relies on beats being taken then.
- A context's next step issues two or three cycles after its swap, where the
  throughput formula counts one, because E0's candidate registers are loaded
  from a scan of the new list only after the swap (`doc/spec.rst`). The
  partial-load run reads `FIGURE sparse_cycles_per_byte` 8.055 against the
  formula's 7.0, and on the bench's own workload job the cycle model gives
  4.77 cycles per byte against the RTL's 6.04 (`runs/sizing.rst`), still
  inside the limit of 7.0. The fix is a later change of the RTL.
- The staging FIFO holds 16 entries, where the fix of review finding R14
  gives four per worker and two more (18).
- Partial load with the through bus toggling cannot meet its budget with this
  bus. On run 30 its registers, crossings and port buffers, which toggle in
  every cycle, draw 10.74 mW, 50.1% of full load, and the ungated clock trunk
  draws about 2.5 mW in every window (`runs/power_partial.rst`,
  `doc/power.rst`). The best of three attempts read 68.4% on run 28, which is
  not signed off (`runs/power_attempts.rst`).
- The lean through bus (`BUS_LEAN=1`) is not signed off. On run 28 it missed
  the IR drop along its bands at the north edge (2.56%) and one crossing's
  slew (323.4 ps), which have no fix yet. Its missing port buffer on
  `credit_in_valid` is fixed in the flow (`81c7552`) but has not been run.
- The trunk sizing step (`TRUNK_SIZING=1`) matches arrivals on placement
  estimates only, so setup missed after global route on runs 27 and 29. On
  run 29 it also grew the bus's input hold cells from 1,255 to 3,283, for a
  cause that was not traced (`runs/power_attempts.rst`).
- Placement does not hold the through-bus registers in their bands. On
  run 30, 176 of the 576 stage-one registers lie up to 8 um below the north
  band, and stage two's groups 0 to 3 (bits 0 to 287) lie in the north of
  the block, 103 to 126 um above the south band that holds them as an
  exclusive region, so their crossing lies on the output path. Global
  placement already puts them there. The cause was not traced, and sign-off
  passes with it (`doc/layout_place.png`).
- Detailed routing peaks at about 28 GB of memory (runs 30 and 33), which
  any other run on the same machine must leave room for: run 34's router was
  killed beside run 33's power runs and a continuous-integration run. Its first iteration still
  leaves about 15,000 markers, half of them on M2, with the four complex
  AND-OR masters barred that drew most of the M2 end-of-line keep-out
  markers before (`runs/routing_cause.rst`).
- The VDD drop follows the placement as well as the grid, and the grid's
  straps move the placement and the port skew in turn (`runs/run22.rst` to
  `runs/run26.rst`), so a change of either is judged only on a routed run.
  `flow/pdn.tcl` adds one M5 pair where rows begin at the class map's halo
  far from the core straps, placed from that macro's position alone; other
  such corners of a changed floorplan would need the same.
- The clock tree's leaf split groups a leaf's far registers by distance
  alone, so one split buffer can take registers on opposite sides of its
  driver. `flow/grt_clock.tcl` mends such pins after global route
  (`runs/run20.rst`), rather than the split clustering by direction.
- The west bank SRAMs' and the class map's clock buffers hang on one
  register-tree buffer and see 123 to 181 ps of slew at their inputs at SS on
  run 30, against 83 to 92 ps in the east column. The SRAM clock pins
  themselves see 37 to 40 ps.
- The threshold-voltage ECO can only speed a cell up from LVT or slow it
  down from SLVT. An early port register under LVT clock cells, a hold path
  through one LVT port buffer and a slew pin that an SLVT driver does not
  mend are out of its reach and need delay cells or buffers, which change
  wires (`runs/run18.rst`, `runs/run19.rst`).
- The Liberty views carry no OCV derate, so the top must apply the block's
  own (`doc/integration.rst` gives it, with each interface's margin after
  it: the through bus's hold at FF is 49.7 ps in the fast view and 20.4 ps
  after the derate on run 30). The hand-off SDCs stand alone, but timing the
  `shift` mode in OpenSTA needs copies of the kit's clock-gate views without
  one arc condition, as the sign-off command's own copies have.
- Hold at FF has 6.1 ps of margin on run 33 (2.6 ps on run 30), on the
  ring input `ring_in_data[4]` into the ring node's access address.
- Setup at SS falls by 15 to 35 ps from global route to the routed
  database. Run 33 read +4.73 ps at global route and -9.88 ps routed, which
  the threshold-voltage ECO met with 54 swaps (+9.5 ps signed). Run 45 read
  +7.05 ps after global route's steps and -26.18 ps routed, and the
  threshold-voltage ECO left -21.03 ps (`runs/run45.rst`), the sign-off
  command's -21.0 ps. The worst paths run from step-control state
  registers, clocked about 180 ps after the mean arrival, through ten SLVT
  gates into the worklist's `candidate_row` registers, clocked at the mean.
  Larger drivers reach only -8.55 ps there, and pin swaps, valued without
  the wire of the swapped pins, read +5.26 ps in the ECO but -12.66 ps once
  routed. The clock-tree stage now clocks the candidate gate 60 ps or more
  later (75.6 ps on run 47), since the paths out of its registers had
  125 ps to spare. Global route's steps then end at +15.78 ps on run 47
  where run 46 read +7.05 ps, and the candidate registers at +25.8 ps, now
  bound by paths from registers behind the same gate (`runs/run46.rst`).
  No layout with the skew has been routed, so whether it meets setup once
  routed is not known. The flow still stops at the timing ECO when setup
  stays below zero.
- The timing ECO's detailed route visits the whole die however few nets it
  touches. On run 45, 174 nets left 3,124 markers after its first pass, 870
  of them spacing on M1 and 1,228 on M2, as many as run 19's with ten times
  the edits, and five marker-driven rows took 84 minutes in all to clear
  them. The cause of those markers has not been traced.
- The reset synchronizers' flops are in the scan chains, as the
  specification now states (Resets). Test mode passes each reset pin straight
  to its domain, so scan does not cover the path from a synchronizer's second
  stage into the resets.
- The detailed router did not repeat exactly at its pinned thread count on
  run 21 against run 22 (`runs/run22.rst`). Release 1.0 did not rebuild to a
  pass: run 31, a clean rebuild of its content, failed on port skew and slew,
  because the clock-tree stage followed cell addresses (`runs/rebuild.rst`).

## Building

Required tools, installed on the machine: `signoff` (the project's sign-off
command), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` (asap7 platform),
Yosys, Verilator, Icarus Verilog, KLayout and ImageMagick's `convert` for the
README picture.

The test command, which continuous integration runs from a clean checkout:

    make ci

It runs `signoff run signoff/yadkin_nfa.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with its constraint, macro and supply checks
(`make ci-flow`), `signoff run --early` on the placed database, and the
floorplan and scan check on a deliberately wrong settings file, which must
fail.

The flow stages are `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make final` and `make views`. Each saves its
database under `build/flow`, so a stage restarts from the one before it.
`VARIANT=NAME` runs them in a flow variant of that name, and `FLOW_CONFIG`
names the settings file: `flow/barred_cells.mk` (the default,
`flow/config.mk` with the complex AND-OR cells barred) or `flow/config.mk`.
`BUS_LEAN=1` (the lean through bus) and `TRUNK_SIZING=1` (the clock trunk's
buffers sized to their loads) build the partial-load power attempts of
`runs/power_attempts.rst`; both are off by default. `CHANNEL_END_BLOCK=1`
blocks the closed channel ends of the west column below M6 for global route
(`runs/run43.rst`, `runs/run46.rst`), also off by default.
The clock-tree stage (`flow/cts_post.tcl`) hangs the SRAM clock pins on the
register tree, moves clock buffers to their loads, splits clock leaves whose
registers lie more than 25 um from their driver, balances the port registers
against the mean arrival (late ones raised or given branches, early ones
delayed by a buffer at their clock pin), clocks the worklist's candidate
gate `CANDIDATE_SKEW` (60 ps) later by buffers ahead of it, and then repairs
timing. Global
route's repair works to a 20% slew margin (`flow/route_pre.tcl`). `make grt`
then gives each register clock pin over 45 ps at the slow corner on
global-route parasitics a buffer of its own (`flow/grt_clock.tcl`) and
repairs setup again if the legalized layout misses it, then hold against
the committed constraints, read after those parasitics
so that the port budgets count from the register nearest the layout's mean
arrival, with delay cells for the misses that repair leaves
(`flow/grt_hold.tcl`); `make route` runs detailed routing from there.
`scripts/report_clock_tree.tcl` reports each clock's insertion delay and
skew, its slowest clock pins and the port registers' distance from the mean
arrival on any stage, through the flow's `run` target with `REPORT_STAGE`.
Between `route` and `final`, `make eco` runs the ECOs on the routed database:
a threshold-voltage ECO (`flow/vt_eco.tcl`: LVT drivers of slew misses, clock
cells above hold misses and cells on setup misses to SLVT, SLVT cells on hold
misses back to LVT; the twins share one abstract, so no wire changes) and a
grid ECO that rebuilds the M8 and M9 mesh (`flow/grid_eco.tcl`). The
threshold-voltage ECO also holds the port registers within the window less
6 ps and every pin below 310 ps, and writes what it cannot reach to
`5_4_vt.left`, with the endpoints that it leaves below zero setup slack. A
timing ECO for that (`flow/eco.tcl`: clock buffers on long leaves, early
port registers buffered and late ones raised a level, repeaters on slew
misses, larger drivers on the paths below 5 ps of setup slack, stopping the
stage if setup stays below zero, and delay buffers at hold misses, then a
detailed route of the touched nets and of the nets in the markers that
detailed routing left), followed by a
second extraction and threshold-voltage ECO, runs only then, or when
detailed routing left a marker (`TIMING_ECO=auto`, or always with
`TIMING_ECO=1` and never with `0`), and the stage fails if the second pass
still leaves a pin, a register or a setup miss, or the ECO's route a marker.
Its route took about an hour a row on run 19 (`runs/run19.rst`), where 374
cells had changed, and run 33 did not need it.
`make digests` writes the MD5 digests of every stage's DEF and netlist
(`scripts/stage_digests.sh`), to compare two builds.
`build/` is a work area and holds nothing that the repository
needs.

`make signoff` runs every stage from a clean checkout to GDS, writes the
hand-off views (GDS, netlist, SPEF, both SDCs, the abstract LEF and a Liberty
view for each corner, each written in a session of its own) and then runs
`signoff run signoff/yadkin_nfa.toml` and `scripts/own_checks.sh` side by
side on the final database. It takes hours and runs outside CI.
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, against which the
sign-off command's record check compares a run's main figures. Its bench
figures are those of the RTL of main (`signoff run signoff/yadkin_nfa.toml
--only bench --record` on commit `98f1662`), and its layout figures are
run 20's. The block is flat, so
the sign-off command's timing is the block's flat timing.

Sign-off reads the SRAM views through run-time copies that
`scripts/sram_views.py` writes under `build/sram_views`. The kit's fake
memories charge 2.7 pJ on every clock cycle whether accessed or not, while the
specification counts each SRAM at 1.5 mW when accessed in every cycle, scaled
by its enable rate. The copies drop the power groups and leakage and keep the
timing, and `power.macro_mw` carries the specification's figure.

The project's own checks, for what the sign-off command does not measure:

| Script | Checks |
|---|---|
| `scripts/check_floorplan.tcl` | utilization, keep-outs, pin sides, macro orientation, chains, routing layers |
| `scripts/check_flow.tcl` | unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies |
| `scripts/check_gating.tcl` | flops behind clock gates, SLVT share |
| `scripts/check_four_state.sh` | no control output unknown after reset (Icarus) |
| `scripts/check_scan_shift.sh` | a pattern flushed through every scan chain |
| `scripts/check_port_skew.tcl` | clock skew at the port registers, utilization |
| `scripts/power_runs.sh` | idle, partial-load and full-load standard-cell power on the final netlist with its parasitics |
| `scripts/own_checks.sh` | runs the checks above on the final database and lists each result |
| `scripts/check_views.py` | the LEF abstract's outline, pin edges and layers against the floorplan, the Liberty views' port timing against the constraints' budgets (`make check-views`, after a sign-off run of the same GDS) |
| `tests/cases/sram_enable_faults.sh` | the RTL assertions that no SRAM outside the node banks is enabled without an access, and the extra bench's check of the node banks in `+test=ring`, clean and with one enable bug at a time |

Each was seen to fail on a bad input. Those of the floorplan, gating,
four-state, scan-shift, port-skew, power and view checks are kept under
`tests/cases/`, and `make check-floorplan-bad` runs in CI. The flow check was
seen to fail on a damaged copy of the functional SDC that was not kept.

Reports for the run records: `scripts/marker_map.py` maps a detailed-route
report's markers in 10 um bins, `scripts/bin_map.tcl` maps cells, cell area
and pins in the same bins and names the registers around a bin's gates,
`scripts/rc_correlation.tcl` compares the flow's wire estimates with an
extraction, and `scripts/power_instances.tcl` with `scripts/power_branches.py`
splits a power window by gated branch.

Two generators give figures of the sign-off configuration:
`scripts/sram_enable_rates.sh` gives each SRAM's power in the full-load window
(1.5 mW times its enable rate, from the RTL workload run), and
`scripts/bump_sources.py` gives the bump landings that feed the IR analysis.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the behavioural SRAM models |
| `model/` | functional reference model (SystemVerilog) and cycle model (Python) |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | flow settings and stage scripts |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `doc/` | specification, interface, design review, power note |
| `runs/` | run table and run records |
| `tests/cases/` | test inputs that the project writes |
