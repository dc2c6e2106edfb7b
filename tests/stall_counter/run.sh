#!/bin/sh
# usage: tests/stall_counter/run.sh [--fault NAME | --faults] [stage ...]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build="${STALL_COUNTER_BUILD:-$root/build/stall_counter}"
cd "$root"

stages="start_edge last_descriptor core_reset ctl_reset setup_overflow idle_drain saturation read_wait read_only_write"

# every fault in turn, each of which must be caught
if [ "${1:-}" = "--faults" ]; then
  missed=0
  for patch in tests/stall_counter/faults/*.patch; do
    sh tests/stall_counter/run.sh --fault "$(basename "$patch" .patch)" | grep '^FAULT' || missed=1
  done
  [ $missed = 0 ] || { echo "FAULTS MISSED"; exit 1; }
  echo "FAULTS CAUGHT"
  exit 0
fi

# each fault and the stage that must catch it
fault=
if [ "${1:-}" = "--fault" ]; then
  fault=$2
  shift 2
  case "$fault" in
    stall_kept_by_start) stages=start_edge ;;
    stall_read_early) stages=start_edge ;;
    stall_after_last) stages=last_descriptor ;;
    stall_kept_by_core_reset) stages=core_reset ;;
    stall_cleared_by_ctl_reset) stages=ctl_reset ;;
    stall_skips_setup) stages=setup_overflow ;;
    stall_skips_overflow) stages=setup_overflow ;;
    stall_while_idle) stages=idle_drain ;;
    stall_wraps) stages=saturation ;;
    stall_read_taken_while_waiting) stages=read_wait ;;
    stall_read_reloaded_while_waiting) stages=read_wait ;;
    stall_cleared_by_write) stages=read_only_write ;;
    stall_write_refused) stages=read_only_write ;;
    *)
      echo "no fault named $fault"
      exit 2
      ;;
  esac
fi
if [ $# -gt 0 ]; then
  stages="$*"
fi

# the bench with the STALL_CYCLES model, and the RTL or a fault planted in a copy of it
bench=build/bench
if [ ! -f "$bench/patched" ]; then
  echo "no bench copy in $bench: run make bench-src"
  exit 1
fi
source="$root"
obj="$build/obj"
if [ -n "$fault" ]; then
  source="$build/faulty/$fault"
  obj="$source/obj"
  rm -rf "$source"
  mkdir -p "$source"
  cp -r rtl "$source/rtl"
  patch -s -p1 -d "$source" < "tests/stall_counter/faults/$fault.patch"
fi
mkdir -p "$obj"

rtl=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/rtl/' + f.rsplit('/', 1)[1] for f in json.load(open('design.json'))['files']))" "$source")

# latch model of the clock gate, because the kit ships no simulation model of it
cat > "$obj/icg_model.v" <<'MODEL'
module ICGx4_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
MODEL

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
  --top-module stall_counter_tb --Mdir "$obj" -o stall_counter -j 2 -CFLAGS -O1 -I"$source/rtl" \
  "$obj/icg_model.v" "$source/rtl/sim/fakeregfile_128x64.sv" $rtl "$bench/tb/binner_model.sv" \
  "$bench/tb/axi_monitor.sv" "$bench/tb/axi_lite_monitor.sv" tests/directed/directed_stimulus.sv \
  tests/stall_counter/stall_counter_tb.sv tests/stall_counter/stall_preset.sv > "$obj/build.log" 2>&1 || { grep -m5 '%Error' "$obj/build.log"; echo "DIRECTED FAIL build"; exit 1; }

# a stage without its verdict line failed, whatever the exit status
failed=0
for stage in $stages; do
  log="$obj/$stage.log"
  timeout 600 "$obj/stall_counter" +stage="$stage" > "$log" 2>&1 || true
  grep -E '^(ERROR|INFO)' "$log" | head -24
  if grep -q "^STAGE $stage PASS" "$log" && ! grep -q '%Error' "$log"; then
    echo "STAGE $stage PASS"
  else
    grep "^STAGE $stage FAIL" "$log" || echo "STAGE $stage FAIL no verdict, see $log"
    failed=1
  fi
done

if [ -n "$fault" ]; then
  if [ $failed = 1 ]; then
    echo "FAULT $fault caught by $stages"
    exit 0
  fi
  echo "FAULT $fault missed by $stages"
  exit 1
fi
if [ $failed = 1 ]; then
  echo "DIRECTED FAIL"
  exit 1
fi
echo "DIRECTED PASS"
