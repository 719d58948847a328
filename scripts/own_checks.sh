#!/bin/sh
# usage: scripts/own_checks.sh
# The project's own checks on the final database, after sign-off. Every check
# runs even when one before it fails; the summary lists each result.
results=${RESULTS:-build/flow/results/asap7/yadkin_nfa/base}
out=build/checks
mkdir -p $out
summary=$out/summary.txt
: > $summary
failed=0
openroad_run="openroad -no_init -no_splash -threads 8 -exit"

run() {
  name=$1
  shift
  if "$@" > $out/$name.log 2>&1; then
    echo "PASS $name" >> $summary
  else
    echo "FAIL $name (exit $?, $out/$name.log)" >> $summary
    failed=$((failed + 1))
  fi
}

run scan_shift sh scripts/check_scan_shift.sh $results/6_final.odb $results/scan_chains.txt
run four_state_rtl sh scripts/check_four_state.sh
run four_state_final sh scripts/check_four_state.sh $results/6_final.v
run gating env GATING_DB=$results/6_final.odb $openroad_run scripts/check_gating.tcl
run port_skew env PORT_SKEW_DB=$results/6_final.odb PORT_SKEW_SPEF=$results/6_final.spef \
  $openroad_run scripts/check_port_skew.tcl
run power sh scripts/power_runs.sh $results/6_final.v $results/6_final.spef ${POWER_OUT:-$out/power}

cat $summary
echo "own checks: $failed failed"
[ $failed -eq 0 ]
