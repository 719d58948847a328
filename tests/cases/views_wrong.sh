#!/bin/sh
# usage: sh tests/cases/views_wrong.sh [VIEWS] [OUT]   (from the project root;
# SIGNOFF_REPORT and LIBRARIES as for check_views.py --signoff and --libraries)
# Each case damages one copy of a hand-off view in one place. The check must
# stop with a mismatch (exit 1, not 2) and name the damage.
views=${1:-build/flow/views}
out=${2:-build/check_views_cases}
signoff=${SIGNOFF_REPORT:-build/signoff/yadkin_nfa}
libraries=${LIBRARIES:-build/flow/views_libraries.txt}
mkdir -p $out
failed=0

# replace the first occurrence of one text after an anchor
damage() {
  python3 - "$@" <<'EOF'
import sys
source, target, anchor, original, changed = sys.argv[1:]
text = open(source).read()
start = text.find(anchor)
at = text.find(original, start) if start >= 0 else -1
if at < 0:
    sys.exit("%s: %r after %r not found" % (source, original, anchor))
open(target, "w").write(text[:at] + changed + text[at + len(original):])
EOF
}

run_case() {
  name=$1
  expected=$2
  shift 2
  python3 scripts/check_views.py --views $views "$@" > $out/$name.log 2>&1
  status=$?
  if [ $status -ne 1 ]; then
    echo "FAIL $name: exit $status, 1 expected ($out/$name.log)"
    failed=$((failed + 1))
  elif ! grep -qF "$expected" $out/$name.log; then
    echo "FAIL $name: no line with '$expected' ($out/$name.log)"
    failed=$((failed + 1))
  else
    echo "PASS $name: $(grep -F "$expected" $out/$name.log | head -n 1 | sed 's/^ *//')"
  fi
}

# credit_in_data[5] moved from the north edge to the south edge
damage $views/yadkin_nfa.lef $out/pin_on_south.lef "PIN credit_in_data[5]" "135.57" "0" \
  && damage $out/pin_on_south.lef $out/pin_on_south.lef "PIN credit_in_data[5]" "135.81 ;" "0.24 ;" \
  || failed=$((failed + 1))
run_case pin_on_south "through bus in: 1 pin off the north edge: credit_in_data[5] on south" \
  --lef $out/pin_on_south.lef --timing none

# ring_in_valid on M5 in place of M4
damage $views/yadkin_nfa.lef $out/pin_on_m5.lef "PIN ring_in_valid" "LAYER M4" "LAYER M5" || failed=$((failed + 1))
run_case pin_on_m5 "west groups: 1 pin not on M4: ring_in_valid on M5" --lef $out/pin_on_m5.lef --timing none

# an outline 0.24 um wider than the frozen one
damage $views/yadkin_nfa.lef $out/wide.lef "MACRO yadkin_nfa" "SIZE 174.96 BY" "SIZE 175.2 BY" || failed=$((failed + 1))
run_case wide "MISMATCH: SIZE 175.200 x 135.810 um, frozen outline 174.960 x 135.810 um" --lef $out/wide.lef --timing none

# credit_in_valid needing 300 ps more setup than its view gives
python3 - $views/yadkin_nfa_slow.lib $out/late_valid.lib <<'EOF' || failed=$((failed + 1))
import re, sys
source, target = sys.argv[1:]
text = open(source).read()
pin = text.find('pin("credit_in_valid")')
arc = text.find("timing_type : setup_rising", pin) if pin >= 0 else -1
value = re.compile(r'values\("(-?[0-9.]+)').search(text, arc) if arc >= 0 else None
if value is None:
    sys.exit("%s: no setup arc on credit_in_valid" % source)
changed = "%.5f" % (float(value.group(1)) + 300.0)
open(target, "w").write(text[:value.start(1)] + changed + text[value.end(1):])
EOF
run_case late_valid "slow setup: worst credit_in_valid" --liberty slow=$out/late_valid.lib --timing none

# the functional view's clk reference moved to a register clocked about 160 ps
# after the mean at SS, timed in OpenSTA against sign-off
python3 - $views/yadkin_nfa_func.sdc $out/late_reference.sdc <<'EOF' || failed=$((failed + 1))
import re, sys
source, target = sys.argv[1:]
text = open(source).read()
found = re.search(r"^set clk_reference \[get_pins \{([^}]*)\}\]$", text, re.M)
if found is None:
    sys.exit("%s: no clk reference" % source)
changed = "u_worklist.replay$_SDFFE_PN0P_/CLK"
open(target, "w").write(text[:found.start(1)] + changed + text[found.end(1):])
EOF
run_case late_reference "MISMATCH: func SS setup from credit_inputs" --sdc $out/late_reference.sdc \
  --timing func:SS --signoff $signoff --libraries $libraries --out $out/late_reference

echo "views_wrong: $((5 - failed)) passed, $failed failed"
exit $((failed > 0))
