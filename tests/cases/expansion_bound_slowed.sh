#!/bin/sh
# usage: sh tests/cases/expansion_bound_slowed.sh [STAGES] [OUT]   (from the project root)
# Copies the RTL, puts STAGES extra register stages (default 4) between the
# visited check and the append to the next list, and runs the bench with the
# probes on the copy. The run must stop on the expansion bound. An expansion
# takes 7 cycles, so it takes more than the bound of 10 only from 4 stages on.
stages=${1:-4}
out=${2:-build/expansion_bound_slowed}
rm -rf $out
mkdir -p $out/rtl
fail() { echo "FAIL: expansion bound on a slowed copy: $1"; exit 1; }

cp rtl/*.sv $out/rtl/ || fail "no RTL"

# The stages are counted in the filter's busy output, so the step barrier waits
# for them as for a check. The result gate opens on the undelayed valid bits,
# which the original reads through new_valid.
python3 - $out/rtl/nfa_visited_filter.sv $stages <<'EOF' || fail "patch"
import sys
path, stages = sys.argv[1], int(sys.argv[2])
text = open(path).read()
edits = [
    (".enable    ((|check[context_index]) | (|new_valid[context_index]) | ~rst_n),",
     ".enable    ((|check[context_index]) | (|valid_value) | ~rst_n),"),
    ("""    assign new_valid[context_index] = valid_value;
    assign new_row[context_index] = result_row;

    assign busy[context_index] = |check[context_index];""",
     f"""    logic [{stages}:0][BANKS-1:0]                slow_valid;
    logic [{stages}:0][BANKS-1:0][ROW_WIDTH-1:0] slow_row;

    assign slow_valid[0] = valid_value;
    assign slow_row[0] = result_row;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slow_valid[{stages}:1] <= '0;
      end else begin
        slow_valid[{stages}:1] <= slow_valid[{stages - 1}:0];
      end
      slow_row[{stages}:1] <= slow_row[{stages - 1}:0];
    end

    assign new_valid[context_index] = slow_valid[{stages}];
    assign new_row[context_index] = slow_row[{stages}];

    assign busy[context_index] = (|check[context_index]) | (|slow_valid[{stages - 1}:0]);"""),
]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit("text to change not found once: " + old.splitlines()[0])
    text = text.replace(old, new)
open(path, "w").write(text)
EOF

sh tests/cases/bench_extra.sh $out/rtl $out/bench "+test=partial" > $out/result.txt 2>&1
cat $out/result.txt
message=$(grep -m1 'Assertion failed.*expansion bound: .* over 10' $out/bench/run.+test=partial.log)
[ -n "$message" ] || fail "no expansion bound failure with $stages stages"
echo "PASS: expansion bound fails on the copy with $stages stages: ${message#*expansion bound: }"
