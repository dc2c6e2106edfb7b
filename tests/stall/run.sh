#!/bin/sh
# usage: tests/stall/run.sh [seed ...]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build="${STALL_BUILD:-$root/build/stall}"
probe="${STALL_PROBE:-$root/tests/stall/stall_probe.sv}"
mkdir -p "$build"
cd "$root"

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

# latch model of the clock gate, because the kit ships no simulation model of it
cat > "$build/models.sv" <<MODEL
\`include "$root/rtl/sim/fakeregfile_128x64.sv"
module ICGx4_ASAP7_75t_L (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
MODEL

# the probe taps the spill store only where the list bank has one
spill=
if grep -q spill_valid rtl/list_bank.sv; then
  spill=-DSTALL_SPILL
fi

verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= $spill --Mdir "$build/obj" --cc --main --exe \
  --prefix Vbench --top-module tile_binner_tb -o bench --x-initial unique --x-assign unique -Itb -Irtl \
  "$build/models.sv" $rtl $bench "$probe" > "$build/build.log" 2>&1 || { grep -m5 '%Error' "$build/build.log"; exit 1; }
make -C "$build/obj" -f Vbench.mk -j 2 OPT_FAST=-O1 >> "$build/build.log" 2>&1 || { grep -m5 -i 'error' "$build/build.log"; exit 1; }

status=0
for seed in ${*:-1}; do
  log="$build/full.seed$seed.log"
  "$build/obj/bench" +test=full +seed=$seed +period_ns=1 > "$log" 2>&1 || true
  echo "seed $seed: $(grep '^FIGURE full_primitives_per_kcycle' "$log")"
  grep '^STALL' "$log" | sed 's/^STALL //; s/ ROW$//'

  # the rows must add up to the refused cycles, and those with the others to the steady run
  if ! grep -q '^BENCH PASS' "$log"; then
    echo "seed $seed: bench failed"
    status=1
  fi
  if ! awk '
    /^STALL steady/ { steady = $3; accepted = $9; refused = $11; idle = $13 }
    / ROW$/ { rows += $(NF - 2) }
    /^STALL charged/ { charged = $3 }
    /^STALL PASS/ { pass = 1 }
    /^STALL spilled entries do not match/ { unbalanced = 1 }
    /^STALL completing, own bin spilled/ { own_bin = $(NF - 2) }
    END {
      if (unbalanced) {
        print "spilled entries do not match those written, given and held"
        exit 1
      }
      if (own_bin != 0) {
        printf "%d refusals of a completing append for its own spilled entries\n", own_bin
        exit 1
      }
      if (!pass || rows != refused || charged != refused || accepted + refused + idle != steady) {
        printf "counts do not add up: rows %d, charged %d, refused %d, accepted %d, idle %d, steady %d\n", rows, charged, refused, accepted, idle, steady
        exit 1
      }
    }' "$log"; then
    echo "seed $seed: probe check failed"
    status=1
  fi
done
exit $status
