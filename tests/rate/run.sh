#!/bin/sh
# usage: tests/rate/run.sh [seed:latency:descriptors ...]
# RATE_SOURCE names another source tree whose RTL is built, RATE_BUILD the build folder
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
source=$(cd "${RATE_SOURCE:-$root}" && pwd)
build="${RATE_BUILD:-$root/build/rate}"
bar=990

# Each frame is a draw of eight-entry windows and one response latency. Latencies 1 to 48 are
# spread over the draws, and the long frames run at the port's 48-cycle bound.
frames="1:17:3000 2:41:3000 3:5:3000 4:29:3000 5:44:3000 6:12:3000 7:36:3000 8:1:3000
9:24:3000 10:48:3000 11:9:3000 12:33:3000 13:20:3000 14:45:3000 15:3:3000 16:27:3000
17:39:3000 18:14:3000 19:8:3000 20:31:3000 21:22:3000 22:47:3000 23:11:3000 24:35:3000
25:2:3000 26:26:3000 27:42:3000 28:16:3000 29:6:3000 30:30:3000 31:38:3000 32:19:3000
33:46:3000 34:13:3000 35:25:3000 36:4:3000 37:34:3000 38:21:3000 39:43:3000 40:10:3000
41:37:3000 42:28:3000 43:7:3000 44:23:3000 45:40:3000 46:15:3000 47:32:3000 48:18:3000
101:48:30000 102:48:30000 103:48:30000 104:48:30000"
if [ $# -gt 0 ]; then
  frames="$*"
fi
mkdir -p "$build"
cd "$root"

rtl=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open(sys.argv[1] + '/design.json'))['files']))" "$source")

# latch model of the clock gate, because the kit ships no simulation model of it
cat > "$build/icg_model.v" <<'MODEL'
module ICGx4_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
MODEL

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
  --top-module rate_tb --Mdir "$build/obj" -o rate -j 4 -CFLAGS -O1 -I"$source/rtl" \
  "$build/icg_model.v" "$source/rtl/sim/fakeregfile_128x64.sv" $rtl tb/binner_model.sv tb/binner_stimulus.sv \
  tb/axi_monitor.sv tb/axi_lite_monitor.sv tests/rate/rate_tb.sv \
  > "$build/build.log" 2>&1 || { grep -m5 '%Error' "$build/build.log"; exit 1; }

# four frames at a time
rm -f "$build"/frame.*.log
for frame in $frames; do
  echo "$frame" | tr ':' ' '
done | xargs -P 4 -L 1 sh -c 'timeout 900 "$0/obj/rate" +seed=$1 +latency=$2 +count=$3 > "$0/frame.$1_$2_$3.log" 2>&1 || true' "$build"

for frame in $frames; do
  log="$build/frame.$(echo "$frame" | tr ':' '_').log"
  line=$(grep '^FRAME ' "$log" 2>/dev/null || true)
  verdict=pass
  if [ "$(grep '^BENCH ' "$log" 2>/dev/null | tail -n 1)" != "BENCH PASS" ]; then
    verdict="$(grep -m1 '^ERROR' "$log" 2>/dev/null || echo 'no verdict'), see $log"
  fi
  echo "$frame ${line:-none} | $verdict"
done | awk -v bar=$bar '
  {
    split($1, asked, ":")
    rate = "missing"
    for (field = 2; field < NF; field++) {
      if ($field == "rate" && $(field + 1) ~ /^[0-9]+\.[0-9]$/) {
        rate = $(field + 1)
      }
    }
    verdict = substr($0, index($0, "| ") + 2)
    line = sprintf("draw %3d latency %2d descriptors %5d: %s", asked[1], asked[2], asked[3], rate)
    if (rate == "missing") {
      line = line ", no rate line"
      failed++
    } else {
      seen++
      sum += rate
      if (seen == 1 || rate < worst) {
        worst = rate
        worst_frame = sprintf("draw %d latency %d descriptors %d", asked[1], asked[2], asked[3])
      }
      if (seen == 1 || rate > best) {
        best = rate
      }
      if (rate < bar) {
        line = line ", below " bar
        low++
      }
    }
    if (verdict != "pass") {
      line = line ", " verdict
      failed++
    }
    print line
  }
  END {
    if (seen > 0) {
      printf "worst %s: %.1f\n", worst_frame, worst
      printf "mean %.1f over %d frames, spread %.1f (%.1f to %.1f)\n", sum / seen, seen, best - worst, worst, best
    }
    printf "%d of %d frames below %d, %d frames failed or without a rate\n", low, NR, bar, failed
    if (NR == 0 || low > 0 || failed > 0) {
      print "RATE FAIL"
      exit 1
    }
    print "RATE PASS"
  }'
