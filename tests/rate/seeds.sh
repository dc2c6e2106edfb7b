#!/bin/sh
# usage: tests/rate/seeds.sh [seed ...]
# RATE_SOURCE names another source tree to build, RATE_SEEDS_BUILD the build folder
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
source=$(cd "${RATE_SOURCE:-$root}" && pwd)
build="${RATE_SEEDS_BUILD:-$root/build/rate_seeds}"
bar=990
seeds="${*:-$(seq 1 32)}"
mkdir -p "$build"
cd "$source"

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

# latch model of the clock gate, because the kit ships no simulation model of it
cat > "$build/models.sv" <<MODEL
\`include "$source/rtl/sim/fakeregfile_128x64.sv"
module ICGx4_ASAP7_75t_L (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
MODEL

verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$build/obj" --cc --main --exe \
  --prefix Vbench --top-module tile_binner_tb -o bench --x-initial unique --x-assign unique -Itb -Irtl \
  "$build/models.sv" $rtl $bench > "$build/build.log" 2>&1 || { grep -m5 '%Error' "$build/build.log"; exit 1; }
make -C "$build/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 >> "$build/build.log" 2>&1 || { grep -m5 -i 'error' "$build/build.log"; exit 1; }

# four runs at a time
rm -f "$build"/full.seed*.log
for seed in $seeds; do
  echo "$seed"
done | xargs -P 4 -I SEED sh -c 'timeout 900 "$1/obj/bench" +test=full +seed=SEED +period_ns=1 > "$1/full.seedSEED.log" 2>&1 || true' sh "$build"

for seed in $seeds; do
  log="$build/full.seed$seed.log"
  figure=$(sed -n 's/^FIGURE full_primitives_per_kcycle \([0-9][0-9]*\.[0-9]\)$/\1/p' "$log" 2>/dev/null)
  verdict=pass
  if [ "$(grep '^BENCH ' "$log" 2>/dev/null | tail -n 1)" != "BENCH PASS" ]; then
    verdict="bench failed, see $log"
  fi
  echo "$seed ${figure:-missing} $verdict"
done | awk -v bar=$bar '
  {
    line = sprintf("seed %3d: full_primitives_per_kcycle %s", $1, $2)
    if ($2 == "missing") {
      line = line ", no figure line"
      failed++
    } else {
      seen++
      sum += $2
      if (seen == 1 || $2 < worst) {
        worst = $2
        worst_seed = $1
      }
      if (seen == 1 || $2 > best) {
        best = $2
      }
      if ($2 < bar) {
        line = line ", below " bar
        low++
      }
    }
    if ($3 != "pass") {
      line = line ", " substr($0, index($0, $3))
      failed++
    }
    print line
  }
  END {
    if (seen > 0) {
      printf "worst seed %d: %.1f\n", worst_seed, worst
      printf "mean %.1f over %d seeds, spread %.1f (%.1f to %.1f)\n", sum / seen, seen, best - worst, worst, best
    }
    printf "%d of %d seeds below %d, %d runs failed or without a figure\n", low, NR, bar, failed
    if (NR == 0 || low > 0 || failed > 0) {
      print "RATE SEEDS FAIL"
      exit 1
    }
    print "RATE SEEDS PASS"
  }'
