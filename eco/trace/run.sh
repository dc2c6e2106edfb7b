#!/bin/sh
# usage: eco/trace/run.sh [--locked-only]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build="${ECO_TRACE_BUILD:-$root/build/eco/trace}"
threads="${ECO_THREADS:-6}"
cd "$root"

patched=build/eco/src
if [ ! -f "$patched/patched" ]; then
  echo "no patched copy in $patched: run make eco-src"
  exit 1
fi
benches="locked patched"
if [ "${1:-}" = "--locked-only" ]; then
  benches=locked
fi
runs=$(python3 -c "import json; print(' '.join(p.lstrip('+') for p in json.load(open('eco/design.json'))['bench']['plusargs']))")
modules=$(python3 -c "import json; print(' '.join(f.rsplit('/', 1)[1] for f in json.load(open('eco/design.json'))['files']))")
bench_files=$(python3 -c "import json; print(' '.join(f.rsplit('/', 1)[1] for f in json.load(open('eco/design.json'))['bench']['files']))")

# one build for each bench on each RTL, with the probe bound into the design
build_one() {
  bench=$1
  release=$2
  case $bench in
    locked) tb=tb ;;
    *) tb=$patched/tb ;;
  esac
  case $release in
    1.2) rtl=rtl ;;
    *) rtl=$patched/rtl ;;
  esac
  out="$build/$bench-$release"
  mkdir -p "$out"
  cat > "$out/models.sv" <<MODEL
\`include "$root/$rtl/sim/fakeregfile_128x64.sv"
module ICGx4_ASAP7_75t_L (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
MODEL
  sources=
  for module in $modules; do
    sources="$sources $rtl/$module"
  done
  for file in $bench_files; do
    sources="$sources $tb/$file"
  done
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
    -Wno-ZERODLY --Mdir "$out/obj" --cc --main --exe --prefix Vbench --top-module tile_binner_tb -o bench \
    --x-initial unique --x-assign unique -I"$tb" -I"$rtl" "$out/models.sv" $sources eco/trace/port_trace.sv \
    > "$out/build.log" 2>&1 || { grep -m5 '%Error' "$out/build.log"; return 1; }
  make -C "$out/obj" -f Vbench.mk -j 2 OPT_FAST=-O1 >> "$out/build.log" 2>&1 || { grep -m5 -i 'error' "$out/build.log"; return 1; }
}

# both RTLs of one bench side by side, two compile jobs each
for bench in $benches; do
  build_one $bench 1.2 &
  first=$!
  build_one $bench 1.3 &
  second=$!
  wait $first || { echo "TRACE FAIL build"; exit 1; }
  wait $second || { echo "TRACE FAIL build"; exit 1; }
done

# each run of the bench on both RTLs
for bench in $benches; do
  for release in 1.2 1.3; do
    printf '%s\n' $runs | xargs -P "$threads" -I{} sh -c \
      "'$build/$bench-$release/obj/bench' +verilator+seed+1 +{} +period_ns=1 +trace='$build/$bench-$release/{}' > '$build/$bench-$release/{}.log' 2>&1 || true"
  done
done

status=0
for bench in $benches; do
  echo "$bench bench, release 1.2 RTL against the patched RTL:"
  for run in $runs; do
    for release in 1.2 1.3; do
      verdict=$(grep -E "^BENCH (PASS|FAIL)" "$build/$bench-$release/$run.log" || echo "no verdict")
      echo "  $run on $release: $verdict, $(grep -h '^FIGURE cycles' "$build/$bench-$release/$run.log")"
    done
    if [ $bench = locked ]; then
      python3 eco/trace/compare.py "  $run" "$build/$bench-1.2/$run" "$build/$bench-1.3/$run" || status=1
    else
      python3 eco/trace/compare.py "  $run" "$build/$bench-1.2/$run" "$build/$bench-1.3/$run" stall || status=1
    fi
  done
done
if [ $status = 0 ]; then
  echo "TRACE PASS"
else
  echo "TRACE FAIL"
fi
exit $status
