#!/bin/sh
# usage: scripts/sram_enable_rates.sh
# Prints power.macro_mw for signoff/yadkin_nfa.toml: 1.5 mW for an SRAM
# accessed every cycle, scaled by its enable rate in the full-load window of
# +test=workload on the RTL. A register file counts a cycle with either port
# enabled.
out=build/checks/sram_enable
mkdir -p $out
fail() { echo "FAIL: sram enable rates: $1"; exit 1; }
command -v verilator >/dev/null || fail "verilator missing"

sh scripts/cell_models.sh || fail "cell models"
files=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))") \
  || fail "design.json unreadable"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module yadkin_nfa_tb \
  --Mdir $out/obj -o tb $files tb/macros/*.v scripts/sram_enable_monitor.sv -v build/checks/cells/cells.v \
  > $out/build.log 2>&1 || { tail -20 $out/build.log; fail "build"; }

$out/obj/tb +test=workload > $out/window.log 2>&1 || fail "first run failed"
grep -q "^BENCH PASS" $out/window.log || fail "first run did not pass"
start=$(awk '$1 == "FIGURE" && $2 == "full_load_start_ns" {print $3}' $out/window.log)
end=$(awk '$1 == "FIGURE" && $2 == "full_load_end_ns" {print $3}' $out/window.log)
[ -n "$start" ] && [ -n "$end" ] || fail "no full-load window"

$out/obj/tb +test=workload +from_ps=${start}000 +to_ps=${end}000 > $out/rates.log 2>&1 || fail "second run failed"
grep -q "^BENCH PASS" $out/rates.log || fail "second run did not pass"
python3 - $out/rates.log <<'PY' || fail "rates not read"
import re, sys
masters = {"u_node_bank": "fakeram7_128x64", "u_class_map": "fakeram_256x64",
           "u_payload_buffer": "fakeregfile_128x64", "u_result_queue": "fakeregfile_32x46"}
rates = {}
for line in open(sys.argv[1]):
    fields = line.split()
    if not fields or fields[0] != "SRAM_ENABLE":
        continue
    unit = [name for name in masters if name in fields[1]]
    if len(unit) != 1 or int(fields[3]) == 0:
        sys.exit("unexpected line: " + line.strip())
    rates.setdefault(masters[unit[0]], []).append(int(fields[2]) / int(fields[3]))
count = sum(len(r) for r in rates.values())
if count != 11 or len(rates) != 4:
    sys.exit("found %d SRAMs of %d kinds, expected 11 of 4" % (count, len(rates)))
for master, values in sorted(rates.items()):
    rate = sum(values) / len(values)
    print("# %s: %d instance(s), mean enable rate %.3f" % (master, len(values), rate))
    print("macro_mw.%s = %.3f" % (master, 1.5 * rate))
PY
