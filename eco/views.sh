#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
results="$root/build/eco/layout/results/asap7/tile_binner/base"
out="$root/build/eco/views"
cd "$root"
rm -rf "$out"
mkdir -p "$out"

# one session a corner, because the fast view gets the slow delays with several corners loaded
for corner in SS TT FF; do
  VIEW_CORNER=$corner VIEW_DIR="$out" VIEW_ODB="$results/6_final.odb" PROJECT_DIR="$root" \
    openroad -no_init -no_splash -exit -threads 3 -log "$out/views_$corner.log" flow/views.tcl > /dev/null
  test -s "$out/tile_binner_$(echo $corner | tr A-Z a-z).lib"
done
test -s "$out/tile_binner.lef"

cp "$results/6_final.gds" "$out/tile_binner.gds"
cp "$results/6_final.v" "$out/tile_binner.v"
cp eco/constraints/func.sdc "$out/tile_binner_func.sdc"
cp eco/constraints/shift.sdc "$out/tile_binner_shift.sdc"
cp build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef "$out/asap7_tech_m1_m7.lef"
ls -l "$out"

sh flow/views_read.sh "$out" build/platform/asap7_m7
sh flow/views_compare.sh "$out" build/platform/asap7_m7

# the LEF's pins and straps must equal release 1.2's, written the same way from the start database
mkdir -p "$out/start"
START_ODB="$results/eco_start.odb" START_LEF="$out/start/tile_binner.lef" PROJECT_DIR="$root" \
  openroad -no_init -no_splash -exit -threads 2 -log "$out/start/lef.log" eco/flow/start_lef.tcl > /dev/null
python3 eco/flow/lef_compare.py "$out/start/tile_binner.lef" "$out/tile_binner.lef"
