# Yadkin-NFA

Yadkin-NFA is the NFA regex engine of a deep-packet-inspection coprocessor. It
scans job payloads against a position automaton of up to 1,024 nodes and
reports every match with its rule ID and byte offset on a 64-bit AXI4-Stream.
It is one flat block, `yadkin_nfa`, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C),
with about 55,000 cells, 11 SRAM macros and four worker pipelines. It also
carries a 576-bit credit bus through two register stages. The specification is
in `doc/spec.rst`, the ports, records and register map in `doc/interface.rst`
and the review findings in `doc/design_review.rst`.

![Placed layout](doc/layout.png)

The picture shows the placed block (`make readme-image`, supply straps left
out): the eight node banks in two facing columns, the class map, payload buffer
and result queue in the west zone, and the through-bus pins along the north and
south edges.

**Status.** The block is not signed off. It is placed at the 1.0 GHz clock
and has a first clock tree and a global route without overflow. Detailed
routing, GDS, the power runs and the whole sign-off run are still open, and so is the mutant bar (`signoff/pending`). RTL
freeze has not been declared, so the outline still follows each synthesis.

## Targets and results

The bench, coverage and mutant figures come from `make ci` on a clean checkout
of commit `adfab82`. The placement figures come from a clean checkout of
commit `ad7b854` (run 5, the same RTL), and the clock-tree and global-route
figures from runs 6 and 7 on an earlier placement of nearly the same RTL
(`runs/runs.rst`). Every timing figure rests on the typical-only SRAM views
and on estimated wires, so all of them are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock `clk` at SS | 1.0 ns | worst setup slack -22.7 ps at placement (estimated wires, ideal clocks); 0.02 ps after the clock tree and repair on an earlier placement | `runs/runs.rst`, runs 5 and 6 |
| throughput, 16 active nodes per step | at most 7.0 cycles per byte | 6.04 | bench `+test=workload` (`FIGURE cycles_per_byte`) |
| throughput, loop-heavy graph | at most 7.0 cycles per byte | 6.42 | bench `+test=loops` |
| cells | about 48,000 planned, 96,000 at most | 53,004 synthesized, 53,430 placed (without taps), 69,898 after the clock tree's hold repair | runs 5 and 6 |
| utilization at placement | 52% starting | 51.1% | run 5 |
| flops behind clock gates | at least 92% | 98.6% (7,873 of 7,982) | `scripts/check_gating.tcl` on run 5 |
| SLVT cells | at most 28% | 0% at placement | `scripts/check_gating.tcl` on run 5 |
| routing congestion | no overflow, signals on M1 to M7 | global route: no overflow on any layer | run 7 |
| line and branch coverage | at least 90% | 99.2% and 98.0% | `signoff run --only coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | 21 of 30, 17 of 20 | `signoff run --only mutants` (open, `signoff/pending`) |
| skew at the port registers | 5% of the period (50 ps) from the mean arrival | 109.4 ps on the first clock tree | `scripts/check_port_skew.tcl` on run 6 (open, `signoff/pending`) |
| setup and hold at SS and FF, both modes | met with extracted parasitics | not run | open |
| idle standard-cell power | at most 15% of full load | not run (about 6% estimated in the specification) | open |
| partial-load standard-cell power, bus toggling | at most 45% of full load | not run (about 50% estimated in the specification) | open |
| static IR drop per rail | at most 2.4% at the full-load workload | not run | open |
| DRC and LVS | no class beyond a stock block's | not run | open |

## Known weaknesses

These were found by reading the RTL, by the mutant runs or by the testbench,
and are not fixed yet.

- The crossbar's round-robin pointer never decides a grant, because an issue
  group holds one node per bank and only a ring access competes with it. The
  bridge's `core_busy` bit and the merge of equal successors at E3 are
  redundant in the same way. Each leaves a surviving mutant.
- The RTL assertion on the expansion bound covers E0 to E3, not the whole
  10-cycle bound from worklist read to append.
- A step waits until its match records have moved from the staging FIFO into
  the result queue, so a long stall on the result stream stalls scanning.
- The testbench does not reach the byte-offset wrap at 65,536, the saturation
  of the dropped-beat count or the wrap of the closed-job count, and it runs
  nothing in test mode.
- The first power estimate puts the partial-load run with the through bus
  toggling near 50% of full load, against 45%.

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
`build/flow`, so a stage restarts from the one before it. `build/` is a work
area and holds nothing that the repository needs.

The project's own checks, for what the sign-off command does not measure:

| Script | Checks |
|---|---|
| `scripts/check_floorplan.tcl` | utilization, keep-outs, pin sides, macro orientation, chains, routing layers |
| `scripts/check_flow.tcl` | unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies |
| `scripts/check_gating.tcl` | flops behind clock gates, SLVT share |
| `scripts/check_four_state.sh` | no control output unknown after reset (Icarus) |
| `scripts/check_scan_shift.sh` | a pattern flushed through every scan chain |
| `scripts/check_port_skew.tcl` | clock skew at the port registers, utilization |

Each was seen to fail on a bad input. Those of the floorplan, gating,
four-state, scan-shift and port-skew checks are kept under `tests/cases/`, and
`make check-floorplan-bad` runs in CI. The flow check was seen to fail on a
damaged copy of the functional SDC that was not kept.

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
