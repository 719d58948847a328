#!/bin/sh
# usage: scripts/check_scan_shift.sh [DESIGN.odb|NETLIST.v] [CHAIN_FILE]
results=build/flow/results/asap7/yadkin_nfa/base
design=$results/6_final.odb
[ -f $design ] || design=$results/3_place.odb
design=${1:-$design}
chain_file=${2:-$results/scan_chains.txt}
out=build/checks/scan_shift
mkdir -p $out
fail() { echo "FAIL: scan shift: $1"; exit 1; }

for file in "$design" "$chain_file"; do
  [ -f "$file" ] || fail "$file missing"
done
for tool in openroad iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool missing"
done
ls tb/macros/*.v >/dev/null 2>&1 || fail "tb/macros missing"
rm -f $out/chains.txt $out/netlist.v $out/sim.log

# trace and compare with the chain file
SCAN_DESIGN="$design" SCAN_CHAIN_FILE="$chain_file" SCAN_OUT=$out \
  openroad -no_init -no_splash -threads 4 -exit scripts/scan_chains.tcl > $out/trace.log 2>&1
trace_status=$?
grep '^FAIL' $out/trace.log
[ -f $out/chains.txt ] || { tail -5 $out/trace.log; fail "chain trace did not run"; }
netlist="$design"
case "$design" in *.odb) netlist=$out/netlist.v ;; esac
[ -f "$netlist" ] || fail "$netlist missing"

# shift
sh scripts/cell_models.sh || fail "cell models"
iverilog -g2012 -s scan_shift_tb -o $out/sim.vvp scripts/scan_shift_tb.v "$netlist" tb/macros/*.v \
  build/checks/cells/cells.v > $out/compile.log 2>&1 || { tail -20 $out/compile.log; fail "compile"; }
timeout 1800 vvp -n $out/sim.vvp +chains=$out/chains.txt > $out/sim.log 2>&1
sim_status=$?
grep '^chain .*out as' $out/sim.log | head -20
result=$(grep '^SCAN_SHIFT' $out/sim.log)
[ $sim_status -eq 0 ] || fail "simulation stopped (exit $sim_status)"
case "$result" in
  "SCAN_SHIFT PASS"*) [ $trace_status -eq 0 ] || fail "shift passes but the traced chains differ from $chain_file"
    echo "PASS: scan shift: ${result#SCAN_SHIFT PASS: }" ;;
  "SCAN_SHIFT FAIL"*) fail "${result#SCAN_SHIFT FAIL: }" ;;
  *) fail "no result in $out/sim.log" ;;
esac
