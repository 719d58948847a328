#!/bin/sh
# usage: sh tests/cases/workers_six.sh [OUT]   (from the project root)
# Builds the bench on the RTL as it is and on a copy with NUM_WORKERS 6, and
# runs the workload and the loops run on both. Every rated workload and the
# worst loop-heavy placement must take at most 7.0 cycles per byte at six
# workers and no more than at four.
out=${1:-build/workers_six}
rm -rf $out
mkdir -p $out/rtl
fail() { echo "FAIL: six workers: $1"; exit 1; }

command -v verilator >/dev/null || fail "verilator missing"
cp rtl/*.sv $out/rtl/ || fail "no RTL"
python3 - $out/rtl/yadkin_nfa.sv <<'PATCH' || fail "patch"
import sys
path = sys.argv[1]
text = open(path).read()
old = "parameter int NUM_WORKERS = 4"
if text.count(old) != 1:
    sys.exit("text to change not found once: " + old)
open(path, "w").write(text.replace(old, "parameter int NUM_WORKERS = 6"))
PATCH


for workers in 4 6; do
  rtl=rtl
  [ $workers = 6 ] && rtl=$out/rtl
  files=$(python3 -c "
import json, sys
for name in json.load(open('design.json'))['files']:
    print(name.replace('rtl/', sys.argv[1].rstrip('/') + '/', 1))
" "$rtl") || fail "design.json unreadable"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -O1 -j 2 \
    --top-module yadkin_nfa_tb --Mdir $out/obj$workers -o bench \
    tb/clock_gate_model.sv tb/macros/*.v $files model/nfa_ref_model.sv tb/yadkin_nfa_tb.sv \
    > $out/build$workers.log 2>&1 || fail "build with $workers workers, see $out/build$workers.log"
  # the runs go on past a failed check, so that every figure is printed
  timeout 300 $out/obj$workers/bench +verilator+seed+1 +verilator+error+limit+100 +test=workload +period_ns=1 \
    > $out/run$workers.log 2>&1
  timeout 300 $out/obj$workers/bench +verilator+seed+1 +verilator+error+limit+100 +test=loops +period_ns=1 \
    > $out/loops$workers.log 2>&1
done

# figures side by side
failed=0
for name in workload a b c loop; do
  figure=rated_${name}_cycles_per_byte
  log=run
  [ $name = loop ] && figure=loop_cycles_per_byte && log=loops
  four=$(sed -n "s/^FIGURE $figure //p" $out/${log}4.log)
  six=$(sed -n "s/^FIGURE $figure //p" $out/${log}6.log)
  if [ -z "$four" ] || [ -z "$six" ]; then
    echo "FAIL $name: no figure (four workers '$four', six workers '$six')"
    failed=$((failed + 1))
  elif awk -v four=$four -v six=$six 'BEGIN { exit !(six <= 7.0 && six <= four) }'; then
    echo "PASS $name: $six cycles per byte at six workers, $four at four"
  else
    echo "FAIL $name: $six cycles per byte at six workers, $four at four"
    failed=$((failed + 1))
  fi
done

# loop-heavy placements one by one
for workers in 4 6; do
  sed -n "s/^note loops: placement \([0-9]*\), \([0-9.]*\) cycles per byte.*/placement \1: \2 cycles per byte at $workers workers/p" \
    $out/loops$workers.log
done

for log in run6 loops6; do
  if [ "$(grep -v '^- ' $out/$log.log | tail -n 1)" != "BENCH PASS" ] || grep -q '%Error' $out/$log.log; then
    echo "FAIL $log with six workers: $(grep -m1 '%Error\|BENCH FAIL' $out/$log.log)"
    failed=$((failed + 1))
  fi
done
echo "six workers: $failed failed"
[ $failed -eq 0 ]
