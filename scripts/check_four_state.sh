#!/bin/sh
# usage: scripts/check_four_state.sh [NETLIST.v]   (no argument: the RTL)
out=build/checks/four_state
mkdir -p $out
fail() { echo "FAIL: four-state $label: $1"; exit 1; }

if [ $# -gt 0 ]; then
  label=$(basename "$1")
  [ -f "$1" ] || fail "$1 missing"
  design="$1"
else
  label=rtl
  design=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || fail "design.json unreadable"
  for file in $design; do
    [ -f "$file" ] || fail "$file missing"
  done
fi
for tool in iverilog vvp yosys; do
  command -v $tool >/dev/null || fail "$tool missing"
done
ls tb/macros/*.v >/dev/null 2>&1 || fail "tb/macros missing"
sh scripts/cell_models.sh || fail "cell models"

# Icarus can't elaborate the worklist's indexed packed arrays, so the RTL is
# first written out flat as plain Verilog by the flow's own front end.
if [ $label = rtl ]; then
  printf '(* blackbox *)\nmodule ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);\nendmodule\n' > $out/icg_stub.v
  yosys -q -l $out/rtl.yosys.log -p "read_verilog -lib $out/icg_stub.v tb/macros/*.v; read_slang $design --top yadkin_nfa; \
    hierarchy -top yadkin_nfa; write_verilog -noattr $out/rtl.v" >/dev/null 2>&1 || fail "yosys could not read the RTL"
  design=$out/rtl.v
fi

iverilog -g2012 -s four_state_tb -o $out/$label.vvp scripts/four_state_tb.v $design tb/macros/*.v \
  build/checks/cells/cells.v > $out/$label.compile.log 2>&1 || { tail -20 $out/$label.compile.log; fail "compile"; }
timeout 1200 vvp -n $out/$label.vvp > $out/$label.log 2>&1
status=$?
grep '^unknown' $out/$label.log
result=$(grep '^FOUR_STATE' $out/$label.log)
[ $status -eq 0 ] || fail "simulation stopped (exit $status)"
case "$result" in
  "FOUR_STATE PASS"*) echo "PASS: four-state $label: ${result#FOUR_STATE PASS: }"; exit 0 ;;
  "FOUR_STATE FAIL"*) fail "${result#FOUR_STATE FAIL: }" ;;
  *) fail "no result in $out/$label.log" ;;
esac
