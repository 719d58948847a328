#!/bin/sh
# usage: scripts/power_ir.sh [RESULTS] [WINDOW ...]
#   WINDOW is full_load, idle, partial or partial_quiet; default the first three.
# bad input, must fail (no database in the results folder):
#   scripts/power_ir.sh tests/cases idle
results=${1:-build/flow/results/asap7/yadkin_nfa/base}
[ $# -gt 0 ] && shift
windows=${*:-full_load idle partial}
out=build/power_ir
fail() { echo "POWER IR FAIL: $1"; exit 1; }

for tool in verilator signoff python3; do
  command -v $tool >/dev/null || fail "$tool missing"
done
for file in signoff/yadkin_nfa.toml scripts/sram_enable_monitor.sv $results/6_final.odb $results/6_final.v \
  $results/1_2_yosys.v; do
  [ -f $file ] || fail "$file missing"
done
ls build/sram_views/*.lib >/dev/null 2>&1 || fail "build/sram_views missing, run make sram-views"
for window in $windows; do
  case $window in
    full_load|idle|partial|partial_quiet) ;;
    *) fail "unknown window $window" ;;
  esac
done
rm -rf $out
mkdir -p $out

# RTL model with the SRAM enable monitors
sh scripts/cell_models.sh || fail "cell models"
files=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))") ||
  fail "design.json unreadable"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module yadkin_nfa_tb \
  --Mdir $out/model -o tb $files tb/macros/*.v scripts/sram_enable_monitor.sv -v build/checks/cells/cells.v \
  > $out/model.log 2>&1 || { tail -20 $out/model.log; fail "RTL model did not build"; }

# SRAM power of each window
for window in $windows; do
  case $window in
    full_load) test=workload ;;
    idle) test=idle ;;
    *) test=partial ;;
  esac
  log=$out/$window.window.log
  $out/model/tb +test=$test > $log 2>&1 || fail "test=$test failed, see $log"
  grep -q "^BENCH PASS" $log || fail "test=$test did not pass, see $log"
  start=$(awk -v name=${window}_start_ns '$1 == "FIGURE" && $2 == name {print $3}' $log)
  end=$(awk -v name=${window}_end_ns '$1 == "FIGURE" && $2 == name {print $3}' $log)
  [ -n "$start" ] && [ -n "$end" ] || fail "test=$test prints no $window window"

  log=$out/$window.rates.log
  $out/model/tb +test=$test +from_ps=${start}000 +to_ps=${end}000 > $log 2>&1 || fail "test=$test failed, see $log"
  grep -q "^BENCH PASS" $log || fail "test=$test did not pass with the monitors, see $log"
  echo "$window $test $start $end" >> $out/windows.txt

  # The configuration is signoff/yadkin_nfa.toml with the workload, the window
  # and the SRAM figures of this window in place of full load's.
  mkdir -p $out/$window
  python3 - $log $window $test signoff/yadkin_nfa.toml > $out/$window/yadkin_nfa.toml <<'PY' || fail "no configuration for $window"
import re, sys
log, window, test, source = sys.argv[1:5]
masters = {"u_node_bank": "fakeram7_128x64", "u_class_map": "fakeram_256x64",
           "u_payload_buffer": "fakeregfile_128x64", "u_result_queue": "fakeregfile_32x46"}
rates = {}
for line in open(log):
    fields = line.split()
    if not fields or fields[0] != "SRAM_ENABLE":
        continue
    unit = [name for name in masters if name in fields[1]]
    if len(unit) != 1 or int(fields[3]) == 0:
        sys.exit("unexpected line: " + line.strip())
    rates.setdefault(masters[unit[0]], []).append(int(fields[2]) / int(fields[3]))
if sum(len(r) for r in rates.values()) != 11 or len(rates) != 4:
    sys.exit("expected 11 SRAMs of 4 kinds in " + log)
settings = {
    "workload": '"test=%s"' % test,
    "from_ns": '"%s_start_ns"' % window,
    "to_ns": '"%s_end_ns"' % window,
}
for master, values in rates.items():
    settings["macro_mw." + master] = "%.3f" % (1.5 * sum(values) / len(values))
text = open(source).read()
power = text.index("\n[power]\n")
head, body = text[:power], text[power:]
# sign-off takes no macro_mw of zero, and an SRAM without one draws nothing
for key, value in settings.items():
    line = "" if value == "0.000" else "%s = %s\n" % (key, value)
    body, count = re.subn(r"(?m)^%s = .*\n" % re.escape(key), line, body)
    if count != 1:
        sys.exit("%s found %d times in [power] of %s" % (key, count, source))
    sys.stderr.write("%s %s = %s\n" % (window, key, value))
sys.stdout.write(head + body)
PY
done

# sign-off ir check on each window
for window in $windows; do
  signoff run $out/$window/yadkin_nfa.toml -D results=$results --only power,ir -j 3 --out build/so_ir_$window \
    > $out/$window/signoff.log 2>&1
  echo "$window: $(tail -1 $out/$window/signoff.log)"
done

python3 - $out $windows > $out/ir.txt <<'PY'
import json, re, sys
out, windows = sys.argv[1], sys.argv[2:]
failed = 0
print("%-14s %-5s %8s %8s  %-28s %9s %9s" % ("window", "rail", "drop %", "mV", "worst at (um)", "power mW", "SRAM mW"))
for window in windows:
    try:
        report = json.load(open("build/so_ir_%s/report.json" % window))
        ir, power = report["checks"]["ir"], report["checks"]["power"]
    except (OSError, KeyError, ValueError) as error:
        print("%-14s no power or ir check in its report (%s)" % (window, error))
        failed += 1
        continue
    total = power["figures"]["power_mw"]["value"]
    macros = power["figures"]["macro_power_mw"]["value"]
    rails = [item for item in ir.get("items", []) if item["name"].startswith("drop/")]
    if ir["status"] != "pass" or len(rails) != 2:
        print("%-14s ir check %s: %s" % (window, ir["status"], "; ".join(i["text"] for i in ir.get("items", []))))
        failed += 1
    for item in rails:
        found = re.match(r"([0-9.]+) % .*?, ([0-9.]+) mV at \S+ \(([0-9.]+), ([0-9.]+)\)", item["text"])
        if not found:
            print("%-14s %s unread: %s" % (window, item["name"], item["text"]))
            failed += 1
            continue
        drop, millivolts, x, y = found.groups()
        place = "(%s, %s)" % (x, y)
        print("%-14s %-5s %8.3f %8s  %-28s %9.2f %9.2f" % (window, item["name"][5:], float(drop), millivolts, place,
              total, macros))
sys.exit(1 if failed else 0)
PY
status=$?
cat $out/ir.txt
exit $status
