#!/bin/sh
root=$(cd "$(dirname "$0")/.." && pwd)
views=$(cd "${1:-$root/build/views}" && pwd) || exit 1
platform=$(cd "${2:-$root/build/platform/asap7_m7}" && pwd) || exit 1
work="$views/compare"
rm -rf "$work"
mkdir -p "$work"
failed=0

# the wrapper of the read-back
if [ ! -s "$views/read/tile_binner_wrapper.v" ]; then
  echo "views compare FAIL: no wrapper from the read-back"
  exit 1
fi

# model, then netlist with SPEF, which compares
for corner in SS FF; do
  for step in model netlist; do
    log="$work/${step}_$corner.log"
    VIEW_CORNER=$corner VIEW_STEP=$step VIEW_DIR="$views" VIEW_PLATFORM="$platform" \
      openroad -no_init -no_splash -exit -threads 3 -log "$log" "$root/flow/views_compare.tcl" > /dev/null 2>&1
    status=$?
    grep -h "^views compare\|^\[ERROR\|^Error" "$log"
    if [ $status != 0 ]; then
      echo "views compare FAIL: $step session at $corner exited with $status"
      failed=1
      break
    fi
  done
done

if [ $failed != 0 ]; then
  echo "views compare FAIL"
  exit 1
fi
echo "views compare pass"
