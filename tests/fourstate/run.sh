#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/${FOURSTATE_BUILD:-build/fourstate}"
mkdir -p "$build"
cd "$root"

for tool in python3 iverilog vvp; do
  command -v "$tool" > /dev/null || { echo "$tool not found"; exit 1; }
done

# RTL_DIR takes a patched copy of the RTL, whose files have the same names
rtl_dir=${RTL_DIR:-rtl}
rtl=$(python3 -c "import json, os; print(' '.join('rtl/' + os.path.basename(f) for f in json.load(open('design.json'))['files']))")

# run-time copy of the RTL
# Icarus 13 cannot index the outer dimension of a packed two-dimensional array with a loop
# variable, so the copy declares the list bank's two age matrices unpacked, which simulates the
# same; synthesis needs them packed to keep their register names
copy="$build/rtl_copy"
rm -rf "$copy"
mkdir -p "$copy/rtl"
cp "$rtl_dir"/*.sv "$copy/rtl/"
for matrix in pending_older:DRAINS spill_older:SPILLS; do
  name=${matrix%:*}
  size=${matrix#*:}
  sed -i "s/^\( *\)logic \[$size-1:0\]\[$size-1:0\] $name;\$/\1logic [$size-1:0] $name [$size];/" \
    "$copy/rtl/list_bank.sv"
  if ! grep -q "logic \[$size-1:0\] $name \[$size\];" "$copy/rtl/list_bank.sv"; then
    echo "FOURSTATE FAIL the age matrix $name was not found in list_bank.sv"
    exit 1
  fi
done

# a copy with a known fault must fail
case "${1:-}" in
  "")
    ;;
  lost-reset|closed-gates)
    if [ "$1" = lost-reset ]; then
      changed=csr_slave.sv
      sed -i '/if (rst) begin/,/end else begin/{/^ *csr_bvalid <= 1.b0;$/d}' "$copy/rtl/$changed"
    else
      changed=clock_enables.sv
      sed -i -e "s/en_front <= 1'b1;/en_front <= 1'b0;/" -e "s/en_bank <= '1;/en_bank <= '0;/" \
        -e "s/en_writer <= 1'b1;/en_writer <= 1'b0;/" "$copy/rtl/$changed"
    fi
    if cmp -s "$rtl_dir/$changed" "$copy/rtl/$changed"; then
      echo "$1: nothing changed in $changed"
      exit 1
    fi
    diff "$rtl_dir/$changed" "$copy/rtl/$changed" || true
    ;;
  *)
    echo "usage: $0 [lost-reset | closed-gates]"
    exit 2
    ;;
esac
sources=$(for file in $rtl; do printf '%s ' "$copy/$file"; done)

# latch model of the clock gate, because the kit ships no simulation model of it
# pass the clock only while the enable is known high, so that logic behind a gate with an
# unknown enable is not taken for reset
cat > "$build/icg_model.v" <<'MODEL'
module ICGx4_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open = (ENA | SE) === 1'b1;
  assign GCLK = CLK & open;
endmodule
MODEL

echo '+timescale+1ns/1ps' > "$build/iverilog.cf"

iverilog -g2012 -c "$build/iverilog.cf" -s fourstate_tb -o "$build/fourstate.vvp" \
  "$build/icg_model.v" "$rtl_dir/sim/fakeregfile_128x64.sv" $sources tests/fourstate/fourstate_tb.sv \
  > "$build/build.log" 2>&1 || { grep -i -m10 'error' "$build/build.log"; echo "FOURSTATE FAIL compile"; exit 1; }

# reset pins low for the full minimum length, then with the first edge missed
status=0
for run in full missed_edge; do
  if [ "$run" = missed_edge ]; then
    plusargs=+missed_edge
  else
    plusargs=
  fi
  vvp -n "$build/fourstate.vvp" $plusargs > "$build/$run.log" 2>&1 || true
  echo "run $run"
  grep -v -e '\$finish called' -e '^VCD' "$build/$run.log" || true
  grep -q '^FOURSTATE PASS' "$build/$run.log" || status=1
done
exit $status
