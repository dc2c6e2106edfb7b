#!/bin/sh
root=$(cd "$(dirname "$0")/.." && pwd)
views=$(cd "${1:-$root/build/views}" && pwd) || exit 1
platform=$(cd "${2:-$root/build/platform/asap7_m7}" && pwd) || exit 1
work="$views/read"
rm -rf "$work"
mkdir -p "$work"
failed=0

# files present
for file in tile_binner.gds tile_binner.lef tile_binner.v tile_binner_func.sdc tile_binner_shift.sdc \
  tile_binner_ss.lib tile_binner_tt.lib tile_binner_ff.lib \
  tile_binner_ss.spef tile_binner_tt.spef tile_binner_ff.spef; do
  if [ ! -s "$views/$file" ]; then
    echo "views read FAIL: $file is missing or empty"
    failed=1
  fi
done
[ $failed = 0 ] || exit 1

# one session a corner and step
for corner in SS TT FF; do
  for step in model netlist; do
    log="$work/${step}_$corner.log"
    VIEW_CORNER=$corner VIEW_STEP=$step VIEW_DIR="$views" VIEW_PLATFORM="$platform" \
      openroad -no_init -no_splash -exit -threads 3 -log "$log" "$root/flow/views_read.tcl" > /dev/null 2>&1
    status=$?
    grep -h "^views read" "$log"
    if [ $status != 0 ]; then
      echo "views read FAIL: $step session at $corner exited with $status"
      failed=1
    fi
    if ! grep -q "^views read: $corner $step done" "$log"; then
      echo "views read FAIL: $step session at $corner did not finish"
      failed=1
    fi

    # unmatched constraint objects and errors
    unmatched=$(grep -c '^\[WARNING STA-[0-9]*\].* not found' "$log")
    errors=$(grep -c '^\[ERROR' "$log")
    echo "views read: $corner $step $unmatched unmatched-object warnings, $errors errors"
    grep '^\[WARNING STA-[0-9]*\].* not found\|^\[ERROR' "$log" | head -5
    if [ "$unmatched" != 0 ] || [ "$errors" != 0 ]; then
      echo "views read FAIL: $step session at $corner has $unmatched unmatched-object warnings and $errors errors"
      failed=1
    fi
  done
done

# layers of the GDS
"$PYTHON_EXE" "$root/flow/views_read.py" "$views/tile_binner.gds" "$platform" > "$work/gds.log" 2>&1
status=$?
cat "$work/gds.log"
if [ $status != 0 ]; then
  echo "views read FAIL: GDS check exited with $status"
  failed=1
fi

# sizes
for file in "$views"/tile_binner*; do
  printf 'views read: %-24s %12d bytes\n' "$(basename "$file")" "$(stat -L -c %s "$file")"
done

if [ $failed != 0 ]; then
  echo "views read FAIL"
  exit 1
fi
echo "views read pass"
