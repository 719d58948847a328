#!/bin/sh
# usage: sh tests/cases/sram_enable_faults.sh [OUT]   (from the project root)
# The clean build must pass. Each fault below changes one SRAM enable of a
# copy of the RTL so that it is on in a cycle without an access, and its run
# must stop on the named assertion. The node banks are checked by the extra
# bench, built by bench_extra.sh on a copy of the RTL.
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

# node banks, on the extra bench
bank_run=+test=ring

run_bank_case() {
  name=$1
  original=$2
  changed=$3
  expected=$4
  mkdir -p $out/$name
  rm -rf $out/$name/rtl
  cp -r rtl $out/$name/rtl
  if [ -n "$original" ]; then
    grep -qF "$original" rtl/nfa_crossbar.sv || { echo "FAIL $name: line not found in rtl/nfa_crossbar.sv"; failed=$((failed + 1)); return; }
    python3 -c "import sys; p, a, b = sys.argv[1:]; s = open(p).read(); open(p, 'w').write(s.replace(a, b, 1))" \
      $out/$name/rtl/nfa_crossbar.sv "$original" "$changed"
  fi
  if [ -z "$expected" ]; then
    if sh tests/cases/bench_extra.sh $out/$name/rtl $out/$name/bench "$bank_run" > $out/$name/result.log 2>&1; then
      echo "PASS $name: $(grep -h '^note bank enable:' $out/$name/bench/run.*.log | cut -c6-)"
    else
      echo "FAIL $name: $(grep -m1 'FAIL' $out/$name/result.log)"
      failed=$((failed + 1))
    fi
  else
    # Later errors are kept, so that the check is seen even where an RTL assertion fires first.
    sh tests/cases/bench_extra.sh $out/$name/rtl $out/$name/bench "$bank_run +verilator+error+limit+20" \
      > $out/$name/result.log 2>&1
    log=$(ls $out/$name/bench/run.*.log 2>/dev/null | head -n 1)
    message=$(grep -m1 "Assertion failed in .*\.$expected:" ${log:-/dev/null})
    first=$(grep -m1 'Assertion failed' ${log:-/dev/null} | sed 's/.*Assertion failed in [^ ]*\.\([a-z_]*\):.*/\1/')
    if [ -n "$message" ] && grep -q '^FAIL' $out/$name/result.log; then
      echo "PASS $name (first to fire: $first): $message"
    else
      echo "FAIL $name: expected $expected, saw '$(grep -m1 'FAIL\|%Error' $out/$name/result.log)'"
      failed=$((failed + 1))
    fi
  fi
}

run_bank_case bank_clean "" "" ""

# the enable held one cycle after a grant
run_bank_case bank_held \
  "    assign bank_ce[bank] = ((|bank_grant[bank]) | ring_bank[bank]) & ~test_mode;" \
  "    logic grant_held;

    always_ff @(posedge clk) grant_held <= |bank_grant[bank];

    assign bank_ce[bank] = ((|bank_grant[bank]) | grant_held | ring_bank[bank]) & ~test_mode;" \
  bank_with_access

# a grant kept one cycle after its request is gone
run_bank_case bank_grant_kept \
  "    assign bank_grant[bank] = (|upper) ? pick_upper : pick_any;" \
  "    logic [NUM_WORKERS-1:0] grant_last;

    always_ff @(posedge clk) grant_last <= (|upper) ? pick_upper : pick_any;

    assign bank_grant[bank] = (|want) ? ((|upper) ? pick_upper : pick_any) : grant_last;" \
  bank_with_access

# the ring bank decoded from row bits
run_bank_case bank_ring_decode \
  "  assign ring_bank = ring_valid ? (BANKS'(1) << ring_node[2:0]) : '0;" \
  "  assign ring_bank = ring_valid ? (BANKS'(1) << ring_node[5:3]) : '0;" \
  bank_with_access

echo "sram enable faults: $failed failed"
[ $failed -eq 0 ]
