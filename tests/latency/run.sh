#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/${LATENCY_BUILD:-build/latency}"
mkdir -p "$build"
cd "$root"

# RTL_DIR and TB_DIR take patched copies, whose files have the same names
rtl_dir=${RTL_DIR:-rtl}
tb_dir=${TB_DIR:-tb}
rtl=$(python3 -c "import json, os; print(' '.join('$rtl_dir/' + os.path.basename(f) for f in json.load(open('design.json'))['files']))")

# latch model of the clock gate, because the kit ships no simulation model of it
cat > "$build/icg_model.v" <<'MODEL'
module ICGx4_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
MODEL

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
  --top-module latency_tb --Mdir "$build/obj" -o latency -j 2 -CFLAGS -O1 -I"$rtl_dir" \
  "$build/icg_model.v" "$rtl_dir/sim/fakeregfile_128x64.sv" $rtl "$tb_dir/binner_model.sv" tests/latency/latency_tb.sv \
  > "$build/build.log" 2>&1 || { grep -m5 '%Error' "$build/build.log"; exit 1; }

# take the verdict from the log rather than the exit status
"$build/obj/latency" +period_ns=1.0 > "$build/run.log" 2>&1 || true
grep -v '^- ' "$build/run.log"
grep -q '^LATENCY PASS' "$build/run.log"
