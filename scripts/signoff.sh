#!/bin/sh
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
config=signoff/tile_binner.toml
results=build/flow/results/asap7/tile_binner/base
out=build/signoff/own
full=build/signoff/full
export TB_DIR=build/bench/tb
mkdir -p "$out"
summary="$out/summary.txt"
: > "$summary"

# SIGNOFF_RECORD=1 renews runs/signoff.csv
record=""
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  record=--record
fi
# sign-off command beside the project checks
signoff run $config $record --out $full > $full.log 2>&1 &
signoff_pid=$!

check() {
  key=$1
  shift
  log="$out/$key.log"
  "$@" > "$log" 2>&1
  code=$?
  if [ $code -eq 0 ]; then
    echo "$key pass" >> "$summary"
  else
    echo "$key miss" >> "$summary"
  fi
  echo "== $key (exit $code)"
  tail -3 "$log"
}

cells() {
  CELL_ODB=$results/6_final.odb openroad -no_init -no_splash -exit -threads 2 scripts/cell_report.tcl
}

grid() {
  GRID_ODB=$results/6_final.odb openroad -no_init -no_splash -exit -threads 2 scripts/grid_share_final.tcl
}

# project checks on the final layout, by key
check placed_cells_and_slvt cells
check core_skew sh scripts/clock_skew.sh $results/6_final.odb "$out/skew"
check grid_tracks grid
check shapes_above_m7 "$PYTHON_EXE" scripts/gds_layers.py $results/6_final.gds
check scan_flush sh tests/scan/run.sh $results/6_final.odb
check idle_power sh scripts/idle_power/run.sh $results/6_final.odb
check four_state sh tests/fourstate/run.sh
check entry_latency sh tests/latency/run.sh
check stall_counter sh tests/stall_counter/run.sh
check rate_frames sh tests/rate/run.sh
check rate_seeds sh tests/rate/seeds.sh

wait $signoff_pid
status=$?
tail -1 $full.log

# the paths between the two clocks on sign-off's own parasitics
check crossing_paths sh scripts/crossing_paths.sh $results/6_final.odb $full/parasitics "$out/crossing"

# misses listed in signoff/pending stay open
failed=0
while read -r key verdict; do
  if [ "$verdict" = pass ]; then
    continue
  fi
  if grep -q "^$key[[:space:]]" signoff/pending; then
    echo "$key: open, listed in signoff/pending"
  else
    echo "$key: FAILED"
    failed=1
  fi
done < "$summary"

if [ $status -ne 0 ]; then
  echo "SIGNOFF RUN FAILED (exit $status), see $full.log"
  exit 1
fi
exit $failed
