# Yadkin-NFA

Yadkin-NFA is the NFA regex engine of a deep-packet-inspection coprocessor. It
scans job payloads against a position automaton of up to 1,024 nodes and
reports every match with its rule ID and byte offset on a 64-bit AXI4-Stream.
It is one flat block, `yadkin_nfa`, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C),
with about 55,000 cells, 11 SRAM macros and four worker pipelines. It also
carries a 576-bit credit bus through two register stages. The specification is
in `doc/spec.rst`, the ports, records and register map in `doc/interface.rst`,
the review findings in `doc/design_review.rst` and the power figures against
their budgets in `doc/power.rst`.

![Routed layout](doc/layout.png)

The picture shows the routed block of run 18 (`scripts/save_image.tcl` on its
final database of variant `h`, supply straps and pins left out; `doc/layout_large.png` is a
larger copy): the eight node banks in two facing columns, the class map,
payload buffer and result queue in the west zone, and the through-bus pins
along the north and south edges.

**Status.** The block is not signed off. The RTL was frozen at commit
`2acdcdb`, and the outline with it: a die of 174.96 by 135.81 um (23,761 um2)
around a core of 170.64 by 131.49 um (22,437 um2). Later RTL changes need a
reason from a report, a review or a failing test. Since the freeze, the
visited filter clears its slices from a register (`9769514`, for run 11's
worst setup path) and assertions were added, which change no logic.

Run 18 (`runs/run18.rst`) is the latest: RTL `9769514` from synthesis
through the flow that is now the default (the complex AND-OR cells barred,
clock buffers moved to their loads, branches for late port registers),
detailed routing to zero markers in 3 hours 0 minutes on 12 threads, then the
threshold-voltage ECO (`flow/vt_eco.tcl`, no wire changed), the grid ECO and
the finish stage, without the timing ECO. Its sign-off, on variant `h3` with
the ECO of `625c599`, ends SIGNOFF OPEN with 25 checks passing: routing, DRC,
LVS, power, IR, the bench, coverage, mutants, equivalence and gate
simulation pass, setup is met at every corner (+6.4 ps at SS) and hold at SS
and TT. Open are hold at FF (-3.5 ps at one scan input, six more endpoints by
0.5 ps or less), clocks (port-register skew 54.8 ps against 50, clock slew
104 ps against 60 at 11 register clock pins) and slew (5 pins over 320 ps at
SS). The open items, each with its figure, are in `signoff/pending`.

Run 15 (`runs/run15.rst`) was the first clean route, on the flow of `37e42da`:
setup -53.9 ps at SS, hold to -26.5 ps at FF, port skew 66.5 ps and 42 slew
pins at SS, signed without an ECO.

## Targets and results

The physical and timing figures come from run 18 (`runs/run18.rst`), the
sign-off command on variant `h3` of commit `9769514`'s RTL, routed by the
flow of `b37320d` and finished with the threshold-voltage ECO of `625c599`,
without the timing ECO; its figures are also in `runs/signoff.csv`, and the
project's own checks ran on the same database. The mutant figure comes from
the same sign-off run. Power is measured at TT with the routed parasitics of
run 18's variant `h`, which differs from `h3` only in the ECO's
threshold-voltage swaps (`doc/power.rst`). Every figure that includes the
SRAMs rests on the typical-only memory views and is an estimate.

| Target | Limit | Measured | Source (run 18 unless named) |
|---|---|---|---|
| core clock `clk` at SS | 1.0 ns | setup +6.4 ps at SS, +238.6 ps at TT, +281.6 ps at FF (run 15: -53.9 ps) | `signoff` slack |
| setup and hold at SS, TT and FF, both modes | met with extracted parasitics | setup met everywhere; hold met at SS (+2.8 ps) and TT (+0.3 ps), -3.5 ps at FF on 7 endpoints (a scan input and, by 0.5 ps or less, five through-bus inputs and one more scan input), both modes | `signoff` slack (open) |
| throughput, 16 active nodes per step | at most 7.0 cycles per byte | 6.04 | bench `+test=workload` (`FIGURE cycles_per_byte`) |
| throughput, loop-heavy graph | at most 7.0 cycles per byte | 6.42 | bench `+test=loops` |
| cells | about 48,000 planned, 96,000 at most | 53,942 synthesized, 65,549 at the end | `signoff` size, `scripts/check_gating.tcl` |
| utilization | 52% starting | 50.9% at the floorplan, 51.8% at placement; 56.6% at the end, with taps and macros (8,723 um2 of cells, 3,975 um2 of macros) | `scripts/check_port_skew.tcl`, `runs/signoff.csv` |
| flops behind clock gates | at least 92% | 98.6% (7,873 of 7,984) | `scripts/check_gating.tcl` |
| SLVT cells | at most 28% | 2.1% (1,383 of 65,549) | `scripts/check_gating.tcl` |
| routing | no violation, signals on M1 to M7 | no marker, signals on M2 to M7; detailed routing took 3 hours 0 minutes on 12 threads against about two hours (run 15: 3 hours 32 minutes) | `signoff` routing |
| DRC and LVS | no marker beyond the stock blocks' rules, no short | none beyond them (51 of 252 windows), no short | `signoff` drc, lvs |
| line and branch coverage | at least 90% | 99.2% and 98.3% | `signoff` coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | `signoff` mutants |
| skew at the port registers | 5% of the period (50 ps) from the mean arrival | 54.8 ps at SS, 3 of 1,351 over, worst an early visited-filter slice register (run 15: 66.5 ps) | `signoff` clocks, `scripts/check_port_skew.tcl` (open) |
| slew | 320 ps | 5 pins over at SS, worst 375 ps (run 15: 42, 437 ps); clock slew 104.0 ps at TT against 60 ps at 11 register clock pins (run 15: 139.9 ps, 70 pins) | `signoff` electrical, clocks (open) |
| scan shift through every chain | every bit intact | 16 chains, 7,984 flops, pass | `scripts/check_scan_shift.sh` |
| no unknown control output after reset | none | pass on the RTL and on the final netlist | `scripts/check_four_state.sh` |
| idle standard-cell power | at most 15% of full load | 12.6% of 22.78 mW | `scripts/power_runs.sh` |
| partial-load standard-cell power, bus toggling | at most 45% of full load | 73.7% (22.9% with the bus quiet); in run 11 the bus alone was 48.7% of full load | `scripts/power_runs.sh` (open) |
| static IR drop per rail | at most 2.4% at 1.25 times full load | 2.20% (15.4 mV) on VDD, 1.99% (14.0 mV) on VSS | `signoff` ir |

## Known weaknesses

These were found by reading the RTL, by the mutant runs, by the testbench or
in the flow and sign-off runs, and are not fixed yet.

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
- The RTL assertion on the expansion bound covers E0 to E3, not the whole
  10-cycle bound from worklist read to append.
- A step waits until its match records have moved from the staging FIFO into
  the result queue, so a long stall on the result stream stalls scanning.
- The testbench does not reach the byte-offset wrap at 65,536, the saturation
  of the dropped-beat count or the wrap of the closed-job count. In test mode
  it only checks that payload beats and ring writes leave the memories
  unchanged.
- The RTL differs from the specification in three places, found with a probe
  testbench that reads inside the design. A step of one to five nodes in one
  bank takes 8 to 12 cycles, two to three more than the specification's
  throughput formula, because the next class word is in some graphs requested
  only after the swap. E0 serves banks in fixed ascending order, not in
  rotating order. E4 takes at most two successors per bank and cycle. The
  workload still runs at 6.04 cycles per byte against the limit of 7.0.
- Partial load with the through bus toggling cannot meet its budget with this
  bus: the bus and the ungated clock trunk draw 13.1 mW, more than the 45%
  budget leaves even for an engine that draws nothing at partial load
  (`runs/power_partial.rst`, `doc/power.rst`).
- In run 11, 216 of the 576 registers of each through-bus stage lie outside
  their band. The cause was not traced.
- Detailed routing leaves 18,000 to 20,000 markers after its first iteration,
  most of them M2 end-of-line keep-out, and each iteration takes 38 to 80
  minutes on 12 to 14 threads. Four complex AND-OR masters (AO221x1, AO222x2,
  OA222x2, AO32x1) lie under 68% of the M2 keep-out markers, inside the cell
  between their own closely spaced inputs (`runs/routing_cause.rst`). Barring
  them costs 2.3% of cell area at placement, and the flow now bars them
  (`flow/barred_cells.mk`), but run 18's first iteration still left 15,491
  markers (3,801 of them M2 end-of-line keep-out) in 46 to 55 minutes on 12
  threads: 14% fewer than run 15's, not most of them. Its second iteration
  took 80 minutes, as long as run 15's, and the whole route 3 hours.
- The tree moves whole clock gates to balance the port registers. In run 15
  the through bus's stage-one gates ended at the far end of a routed clock
  wire of 65 fF (382 ps of slew at FF), so the stage-one registers are
  clocked late and 100 through-bus inputs miss hold at FF. The tree now puts
  back every raise on a net whose slowest clock pin passes 45 ps on its
  estimates (four in run 18), but nothing buffers a clock net after routing:
  run 18 has 11 register clock pins over 60 ps at TT (worst 104 ps), and its
  stage-one registers are still clocked after the register nearest the mean,
  so a scan input misses hold at FF by 3.5 ps on run 18, after the ECO
  clocked the stage-one groups earlier with SLVT clock cells.
- The threshold-voltage ECO can only speed a cell up from LVT or slow it down
  from SLVT. An early port register under LVT clock cells (run 18's port skew,
  54.8 ps), a hold path of one LVT port buffer, and a slew pin whose slew did
  not change with an SLVT driver (`_85822_/B2`, 375 ps) are out of its reach;
  they need delay cells or buffers, which change wires.
- In this OpenSTA, `replace_cell` leaves stale delays and worst slacks and
  re-estimates the parasitics of the replaced cell's nets, so the ECO loads
  the parasitics again and recomputes every delay after each round.
- The eight bank SRAMs' clock buffers hang on one delay buffer near the
  root, which sees 126 to 192 ps of slew at their inputs at SS on run 18's
  estimates; the SRAM clock pins themselves are driven sharply from the
  buffers beside them.
- Hold repair spins on a scan input that it cannot mend: about 3,000
  iterations in the clock tree and 40 minutes in global route on run 18. The
  tree's leftover (-52.8 ps) got two delay cells from `flow/hold_leftover.tcl`;
  global route's repair met hold in the end.
- The timing ECO's detailed route visits the whole die in its first
  iteration, like a full route. On run 15 it reached 40% in 34 minutes at
  23 GB and was stopped by the kernel for lack of memory while sign-off ran
  beside it (`runs/run15.rst`). Run 10's ECO route left 834 M1 spacing markers
  (`runs/eco_and_grid.rst`); whether padding and the rerouted row neighbours
  cure that is not known.
- The IR margin on VDD is 1.4 mV (0.20 points) in run 18 and was 1.0 mV
  (0.14 points) in run 15, with the same grid; the margin moved with the
  placement, not with a change to the grid.
- The Liberty views carry no OCV derate, and the hand-off SDCs source the
  sign-off command's Tcl library for the mean clock arrival
  (`doc/integration.rst`). On run 15 the views give the through bus 4.7 ps of
  hold margin at FF where sign-off, with its 5% derate, reads -26.5 ps.
- `make signoff` from a clean checkout would take about five and a half hours
  on this machine without the timing ECO, against the five allowed, most of
  it in detailed routing. Run 18 took 5 minutes in synthesis, 1.4 in the
  floorplan, 12 in placement, 27 in the clock tree, 52 in global route, 3
  hours in detailed routing, 17 in the ECOs and finish and 31 in the sign-off
  command; the hand-off views were not timed on it. The default
  `TIMING_ECO=1` adds a second detailed route.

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
`make route`, `make final` and `make views`. Each saves its database under
`build/flow`, so a stage restarts from the one before it. `VARIANT=NAME` runs
them in a flow variant of that name, and `FLOW_CONFIG` names the settings
file: `flow/barred_cells.mk` (the default, `flow/config.mk` with the complex
AND-OR cells barred) or `flow/config.mk`. `make route` adds delay cells for
the hold misses that global route's repair left (`flow/grt_hold.tcl`) before
detailed routing. `scripts/report_clock_tree.tcl` reports each clock's
insertion delay and skew, its slowest clock pins and the port registers'
distance from the mean arrival on any stage, through the flow's `run` target
with `REPORT_STAGE`. Between `route` and `final`, `make eco`
runs the ECOs on the routed database in this order: a threshold-voltage ECO
(`flow/vt_eco.tcl`: LVT drivers of slew misses, clock cells above hold misses
and cells on setup misses to SLVT, SLVT cells on hold misses back to LVT; the
twins share one abstract, so no wire changes), a timing ECO for what a swap
cannot reach (`flow/eco.tcl`: a clock buffer halfway along each long clock
leaf, a clock buffer at each port register clocked more than 40 ps before
the mean arrival, repeaters on slew misses and a delay buffer at each register
input within 3 ps of a hold miss at FF, then an incremental detailed route of
the touched nets), a second extraction and threshold-voltage ECO on its
result, and a grid ECO that rebuilds the M8 and M9 mesh
(`flow/grid_eco.tcl`). `TIMING_ECO=0` leaves out the timing ECO and the
second threshold-voltage ECO.
`build/` is a work area and holds nothing that the repository
needs.

`make signoff` runs every stage from a clean checkout to GDS, writes the
hand-off views (GDS, netlist, SPEF, both SDCs, the abstract LEF and a Liberty
view for each corner, each written in a session of its own) and then runs
`signoff run signoff/yadkin_nfa.toml` and `scripts/own_checks.sh` side by
side on the final database. It takes hours and runs outside CI.
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. The block is flat, so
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
| `tests/cases/sram_enable_faults.sh` | the RTL assertions that no SRAM outside the node banks is enabled without an access, clean and with one enable bug at a time |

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
