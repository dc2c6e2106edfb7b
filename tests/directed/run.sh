#!/bin/sh
# usage: tests/directed/run.sh [--ports] [--fault NAME] [stage ...]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build="${DIRECTED_BUILD:-$root/build/directed}"
cd "$root"

stages="starve merge store_full complete_wait flush_spill drain_wrap core_reset ctl_reset gate two_frames"

# --ports leaves the macro probe out, as the bench of the sign-off checks runs
probe=tests/directed/directed_probe.sv
suffix=
if [ "${1:-}" = "--ports" ]; then
  probe=
  suffix=_ports
  shift
fi

# each fault and the stage that must catch it
fault=
if [ "${1:-}" = "--fault" ]; then
  fault=$2
  shift 2
  case "$fault" in
    spill_dropped) stages=starve ;;
    merge_half) stages=merge ;;
    store_overfill) stages=store_full ;;
    complete_ignores_store) stages=complete_wait ;;
    drain_ignores_store) stages=complete_wait ;;
    flush_store_current) stages=flush_spill ;;
    buffer_reuse) stages=drain_wrap ;;
    store_keeps_reset) stages=core_reset ;;
    ctl_reset_bank) stages=ctl_reset ;;
    gate_ignores_drains) stages=gate ;;
    flush_start_slot) stages=two_frames ;;
    spill_stalls) stages=store_full ;;
    spill_wrong_bin) stages="store_full flush_spill" ;;
    spill_stalls_bank3) stages=store_full ;;
    spill_wrong_bin_bank5) stages="store_full flush_spill" ;;
    *)
      echo "no fault named $fault"
      exit 2
      ;;
  esac
fi
if [ $# -gt 0 ]; then
  stages="$*"
fi

# a fault runs on a patched run-time copy of the RTL
source="$root"
obj="$build/obj$suffix"
if [ -n "$fault" ]; then
  source="$build/faulty/$fault"
  obj="$source/obj$suffix"
  rm -rf "$source"
  mkdir -p "$source"
  cp -r rtl "$source/rtl"
  patch -s -p1 -d "$source" < "tests/directed/faults/$fault.patch"
fi
mkdir -p "$obj"

rtl=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open('design.json'))['files']))" "$source")

# latch model of the clock gate, because the kit ships no simulation model of it
cat > "$obj/icg_model.v" <<'MODEL'
module ICGx4_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
MODEL

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
  --top-module directed_tb --Mdir "$obj" -o directed -j 2 -CFLAGS -O1 -I"$source/rtl" \
  "$obj/icg_model.v" "$source/rtl/sim/fakeregfile_128x64.sv" $rtl tb/binner_model.sv tb/axi_monitor.sv \
  tb/axi_lite_monitor.sv tests/directed/directed_stimulus.sv tests/directed/directed_tb.sv $probe \
  > "$obj/build.log" 2>&1 || { grep -m5 '%Error' "$obj/build.log"; exit 1; }

# A stage without its verdict line failed, whatever the exit status. The error limit lets the
# macro model's same-word assertion report and the stage go on to its own verdict.
failed=0
for stage in $stages; do
  log="$obj/$stage.log"
  timeout 600 "$obj/directed" +stage="$stage" +verilator+error+limit+100 > "$log" 2>&1 || true
  grep -E '^(ERROR|INFO)|Assertion failed' "$log" | head -24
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
