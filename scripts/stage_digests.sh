#!/bin/sh
# digests of each stage's DEF and netlist in a results folder, one line a
# stage; two builds of one commit repeat exactly where their lines agree
set -eu
results=$1
out=${2:-$(mktemp -d)}
mkdir -p "$out"
here=$(cd "$(dirname "$0")" && pwd)

# synthesis netlist without its source attributes, which name the checkout
if [ -f "$results/1_2_yosys.v" ]; then
  printf '%s %s\n' 1_2_yosys.v "$(grep -v '(\* src = ' "$results/1_2_yosys.v" | md5sum | cut -c1-32)"
fi

for odb in 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_1_cts \
  5_1_grt 5_2_route 5_3_fillcell 5_4_vt 5_4_eco 5_4_vt2 5_4_closed 5_5_grid 6_final; do
  [ -f "$results/$odb.odb" ] || continue
  DIGEST_ODB=$results/$odb.odb DIGEST_OUT=$out/$odb \
    openroad -no_init -no_splash -threads 1 -exit "$here/stage_digests.tcl" > "$out/$odb.log" 2>&1 \
    || { echo "$odb: openroad failed, see $out/$odb.log"; exit 1; }
  printf '%s %s %s\n' "$odb" "$(md5sum < "$out/$odb.def" | cut -c1-32)" "$(md5sum < "$out/$odb.v" | cut -c1-32)"
  rm -f "$out/$odb.def" "$out/$odb.v"
done
