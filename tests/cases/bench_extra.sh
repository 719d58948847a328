#!/bin/sh
# usage: sh tests/cases/bench_extra.sh [RTL_DIR] [OUT] [PLUSARGS ...]   (from the project root)
# Builds the bench with the checks of tb/yadkin_nfa_probes.sv on the RTL in
# RTL_DIR (default rtl) and runs it once for each plusargs string, by default
# those of the extra bench in signoff/yadkin_nfa.toml. A run passes when it
# ends with BENCH PASS, no error, and the notes of every probe, so that a check
# whose bind found nothing fails.
rtl=${1:-rtl}
out=${2:-build/bench_extra}
[ $# -gt 2 ] && shift 2 || set --
mkdir -p $out
fail() { echo "FAIL: bench extra: $1"; exit 1; }

command -v verilator >/dev/null || fail "verilator missing"
files=$(python3 -c "
import json, sys
for name in json.load(open('design.json'))['files']:
    print(name.replace('rtl/', sys.argv[1].rstrip('/') + '/', 1))
" "$rtl") || fail "design.json unreadable"
for file in $files tb/macros/*.v model/nfa_ref_model.sv tb/yadkin_nfa_tb.sv tb/yadkin_nfa_probes.sv; do
  [ -f "$file" ] || fail "$file missing"
done

if [ $# -eq 0 ]; then
  runs=$(python3 -c "
import tomllib
for bench in tomllib.load(open('signoff/yadkin_nfa.toml', 'rb')).get('extra_bench', []):
    for plusargs in bench['plusargs']:
        print(plusargs.replace(' ', ','))
") || fail "signoff/yadkin_nfa.toml unreadable"
else
  runs=$(for plusargs in "$@"; do echo "$plusargs" | tr ' ' ','; done)
fi
[ -n "$runs" ] || fail "no runs"


verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -O1 -j 2 \
  --top-module yadkin_nfa_tb --Mdir $out/obj -o bench \
  tb/clock_gate_model.sv tb/macros/*.v $files model/nfa_ref_model.sv tb/yadkin_nfa_tb.sv tb/yadkin_nfa_probes.sv \
  > $out/build.log 2>&1 || fail "build, see $out/build.log"

failed=0
for run in $runs; do
  log=$out/run.$run.log
  timeout 300 $out/obj/bench +verilator+seed+1 $(echo $run | tr ',' ' ') +period_ns=1 > $log 2>&1
  missing=""
  for note in "expansion bound" "issue order" "filter intake" "sram test mode" "bridge response" "bank enable"; do
    grep -q "^note $note:" $log || missing="$missing, no '$note' note"
  done
  if [ "$(grep -v '^- ' $log | tail -n 1)" = "BENCH PASS" ] && ! grep -q '%Error' $log && [ -z "$missing" ]; then
    echo "PASS $run: $(grep '^note expansion bound:' $log | cut -c6-)"
  else
    echo "FAIL $run: $(grep -m1 '%Error\|BENCH FAIL' $log)$missing"
    failed=$((failed + 1))
  fi
done
echo "bench extra: $failed failed"
[ $failed -eq 0 ]
