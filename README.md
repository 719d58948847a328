# Yadkin-NFA

Yadkin-NFA is the NFA regex engine of a deep-packet-inspection coprocessor. It
scans job payloads against a position automaton of up to 1,024 nodes and
reports every match with its rule ID and byte offset on a 64-bit AXI4-Stream.
It is one flat block, `yadkin_nfa`, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C),
with about 55,000 cells, 11 SRAM macros and four worker pipelines. It also
carries a 576-bit credit bus through two register stages. The specification is
in `doc/spec.rst`, the ports, records and register map in `doc/interface.rst`
and the review findings in `doc/design_review.rst`.

![Routed layout](doc/layout.png)

The picture shows the routed block of run 9 (`scripts/save_image.tcl` on its
final database, supply straps left out): the eight node banks in two facing
columns, the class map, payload buffer and result queue in the west zone, and
the through-bus pins along the north and south edges. Its routing still holds
3,208 violations.

**Status.** The block is not signed off. The RTL is frozen at commit
`2acdcdb`, and the outline with it: a die of 174.96 by 135.81 um (23,761 um2)
around a core of 170.64 by 131.49 um (22,437 um2). Later RTL changes need a
reason from a report, a review or a failing test. The frozen RTL has been
built from a clean checkout through placement, clock tree and global route
without overflow, and its detailed routing has been run for two of its
iterations, which left 3,208 violations. A GDS and final database were
written from that routing (run 9), and parts of the sign-off were run on it.
No whole sign-off run has been made yet. The open items, each with its figure,
are in `signoff/pending`: the mutant bar, the port-register skew, both power
budgets, the routing violations and the whole sign-off run.

## Targets and results

The bench, coverage and mutant figures come from `signoff run --only
bench,coverage,mutants` on commit `f19331e`. The physical figures come from
runs 8 and 9 (`runs/runs.rst`, `runs/first_route.rst`), both from a clean
build of the frozen RTL. Every timing and power figure rests on the
typical-only SRAM views and on estimated wires, so all of them are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock `clk` at SS | 1.0 ns | -25.7 ps setup (60 endpoints), -15.1 ps hold (2 endpoints) with extracted parasitics on the routing with 3,208 violations; +0.11 and +5.0 ps after global route | run 9, `signoff run --only slack` (open) |
| throughput, 16 active nodes per step | at most 7.0 cycles per byte | 6.04 | bench `+test=workload` (`FIGURE cycles_per_byte`) |
| throughput, loop-heavy graph | at most 7.0 cycles per byte | 6.42 | bench `+test=loops` |
| cells | about 48,000 planned, 96,000 at most | 52,993 synthesized, 53,432 placed, 58,642 after global route (without taps) | runs 8 and 9 |
| utilization | 52% starting | 50.8% at the floorplan, 51.1% at placement | run 8, `scripts/check_port_skew.tcl` |
| flops behind clock gates | at least 92% | 98.6% (7,873 of 7,982) | `scripts/check_gating.tcl` on run 9 |
| SLVT cells | at most 28% | 0.6% (355 of 58,642) | `scripts/check_gating.tcl` on run 9 |
| routing | no overflow, no violation, signals on M1 to M7 | global route without overflow; 3,208 router violations after two detailed-route iterations (19,904 after the first) | run 9 |
| line and branch coverage | at least 90% | 99.2% and 98.2% | `signoff run --only coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | 24 of 30, 17 of 20 | `signoff run --only mutants` (open, `signoff/pending`) |
| skew at the port registers | 5% of the period (50 ps) from the mean arrival | 61.5 ps with the routed parasitics (33.3 ps on run 8's tree at global route) | `scripts/check_port_skew.tcl` on run 9's final database (open) |
| scan shift through every chain | every bit intact | 16 chains, 7,982 flops, pass | `scripts/check_scan_shift.sh` on run 9 |
| no unknown control output after reset | none | pass on the RTL and on run 9's netlist | `scripts/check_four_state.sh` |
| idle standard-cell power | at most 15% of full load | 15.5% of 17.50 mW (TT, routed parasitics); the script stops at its 1% limit on drivers without parasitics (1.1%), so these come from its report step run by hand | `scripts/power_runs.sh` on run 9's final netlist (open) |
| partial-load standard-cell power, bus toggling | at most 45% of full load | 65.2% (27.8% with the bus quiet) | `scripts/power_runs.sh` on run 9's final netlist (open) |
| setup and hold at SS, TT and FF, both modes | met with extracted parasitics | setup misses at SS in func mode; hold misses by up to 15.1 ps at one through-bus input in both modes | run 9 (open) |
| slew | 320 ps | 51 pins over, worst 456 ps, on one 95-load net | run 9, `signoff run --only electrical` (open) |
| static IR drop per rail | at most 2.4% at the full-load workload | not run | open |
| DRC and LVS | no class beyond a stock block's | not run | open |

## Known weaknesses

These were found by reading the RTL, by the mutant runs or by the testbench,
and are not fixed yet.

- The crossbar's round-robin pointer never decides a grant, because an issue
  group holds one node per bank and only a ring access competes with it. The
  bridge's `core_busy` bit is redundant in the same way. Each leaves a
  surviving mutant.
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
- Both power budgets are missed on the netlist after global route. In idle the
  register tree's trunk, with eight BUFx12 delay buffers, and the 13 ungated
  SRAM clock buffers toggle in every cycle. With the through bus toggling, the
  bus alone draws about a third of full load's standard-cell power.
- The SRAM clock buffers, lifted to the mean arrival, load the register tree's
  trunk after the port gates were balanced, which puts the through bus's
  first-stage valid register 69.9 ps from the mean.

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
them in a flow variant of that name. `make eco` is a timing ECO on the routed
database, run by hand between `route` and `final`; it has not been run yet.
`build/` is a work area and holds nothing that the repository needs.

`make signoff` runs every stage from a clean checkout to GDS, writes the
hand-off views, and then runs `signoff run signoff/yadkin_nfa.toml` and
`scripts/own_checks.sh` on the final database. It takes hours and runs
outside CI. The block is flat, so the sign-off command's timing is the
block's flat timing.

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

Each was seen to fail on a bad input. Those of the floorplan, gating,
four-state, scan-shift, port-skew and power checks are kept under
`tests/cases/`, and `make check-floorplan-bad` runs in CI. The flow check was
seen to fail on a damaged copy of the functional SDC that was not kept.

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
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
| `tests/cases/` | test inputs that the project writes |
