#!/bin/sh
# usage: sh tests/cases/sram_enable_faults.sh [OUT]   (from the project root)
# The clean build must pass. Each fault below changes one SRAM enable of a
# copy of the RTL so that it is on in a cycle without an access, and its run
# must stop on the named assertion.
out=${1:-build/sram_enable_faults}
mkdir -p $out
failed=0

run_case() {
  name=$1
  file=$2
  original=$3
  changed=$4
  expected=$5
  mkdir -p $out/$name
  cp rtl/nfa_ingress.sv rtl/nfa_step_control.sv rtl/nfa_result_queue.sv $out/$name/
  if [ -n "$file" ]; then
    grep -qF "$original" rtl/$file || { echo "FAIL $name: line not found in rtl/$file"; failed=$((failed + 1)); return; }
    python3 -c "import sys; p, a, b = sys.argv[1:]; s = open(p).read(); open(p, 'w').write(s.replace(a, b, 1))" \
      $out/$name/$file "$original" "$changed"
  fi
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module sram_enable_without_access_tb --Mdir $out/$name/obj -o bench \
    rtl/nfa_pkg.sv rtl/nfa_clock_gate.sv $out/$name/nfa_ingress.sv $out/$name/nfa_step_control.sv \
    $out/$name/nfa_result_queue.sv rtl/nfa_payload_buffer.sv rtl/nfa_class_map.sv \
    tb/macros/fakeram_256x64.v tb/macros/fakeregfile_128x64.v tb/macros/fakeregfile_32x46.v \
    tests/cases/sram_enable_without_access_tb.sv > $out/$name/build.log 2>&1 \
    || { echo "FAIL $name: build, see $out/$name/build.log"; failed=$((failed + 1)); return; }
  timeout 60 $out/$name/obj/bench > $out/$name/run.log 2>&1
  if [ -z "$expected" ]; then
    if grep -q '^CLEAN PASS' $out/$name/run.log && ! grep -q 'Assertion failed' $out/$name/run.log; then
      echo "PASS $name: $(grep '^accesses' $out/$name/run.log)"
    else
      echo "FAIL $name: $(grep -m1 -i 'error\|fatal' $out/$name/run.log)"
      failed=$((failed + 1))
    fi
  else
    message=$(grep -m1 'Assertion failed' $out/$name/run.log)
    case "$message" in
      *".$expected:"*) echo "PASS $name: $message" ;;
      *) echo "FAIL $name: expected $expected, saw '${message:-no assertion}'"; failed=$((failed + 1)) ;;
    esac
  fi
}

run_case clean "" "" "" ""

# a write on the descriptor beat
run_case payload_write nfa_ingress.sv \
  "pb_wr_en <= word_taken;" \
  "pb_wr_en <= word_taken | descriptor_taken;" \
  write_with_beat

# the read enable held into the return cycle
run_case payload_read nfa_step_control.sv \
  "assign pb_rd_en = fetch_issue;" \
  "assign pb_rd_en = fetch_issue | fetch_pending;" \
  read_with_fetch

# the class map enable held into the cycle that takes its word
run_case class_map nfa_step_control.sv \
  "assign class_ce = ring_class | (|class_grant);" \
  "assign class_ce = ring_class | (|class_grant) | class_pending;" \
  class_with_access

# a queue write with the staging fifo empty
run_case queue_write nfa_result_queue.sv \
  "assign drain = (stage_count != '0) & (queue_count != 6'd32);" \
  "assign drain = queue_count != 6'd32;" \
  write_with_record

# a queue read with the queue empty
run_case queue_read nfa_result_queue.sv \
  "assign read_issue = (queue_count != 6'd0) & (~rec_valid | record_taken);" \
  "assign read_issue = ~rec_valid | record_taken;" \
  read_with_record

echo "sram enable faults: $failed failed"
[ $failed -eq 0 ]
