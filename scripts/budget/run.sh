#!/bin/sh
set -e
build=$(cd "${1:?build folder with flow/ and idle_power/}" && pwd)
checkout=$(cd "${2:-.}" && pwd)
out=${3:-$(pwd)/budget_out}
threads=${BUDGET_THREADS:-4}
scripts=$(cd "$(dirname "$0")" && pwd)
results=$build/flow/results/asap7/tile_binner/base
power=$build/idle_power
mkdir -p "$out/stages" "$out/power"
out=$(cd "$out" && pwd)

fail() {
  echo "BUDGET FAIL $*"
  exit 1
}

[ -f "$results/6_final.odb" ] || fail "no routed database in $results"
[ -f "$power/workload.saif" ] || fail "no workload activity in $power (scripts/idle_power/run.sh)"

# instances of every stage
for stage in 1_synth 2_floorplan 3_place 4_1_cts_unrepaired 4_1_cts 5_1_grt 5_route 5_eco 6_final; do
  [ -f "$results/$stage.odb" ] || continue
  BUDGET_ODB="$results/$stage.odb" BUDGET_OUT="$out/stages/$stage.tsv" \
    openroad -no_init -no_splash -exit -threads 1 "$scripts/instances.tcl" > "$out/stages/$stage.log" 2>&1 \
    || fail "no instance list of $stage, see $out/stages/$stage.log"
done
python3 "$scripts/routed_classes.py" "$out/stages" "$out/stages/classes.tsv" > "$out/routed_classes.md"
cat "$out/routed_classes.md"

# power by class with the workload activity and parasitics of the idle power run
BUDGET_LIBERTY="$(ls "$power"/models/liberty/asap7sc7p5t_*.lib) $power/models/liberty/fakeregfile_128x64.lib" \
BUDGET_ODB="$results/6_final.odb" BUDGET_SDC="$checkout/constraints/func.sdc" \
BUDGET_SPEF="$power/tile_binner.spef" BUDGET_PLATFORM="$build/platform/asap7_m7" \
BUDGET_SAIF="$power/workload.saif" BUDGET_CLASSES="$out/stages/classes.tsv" BUDGET_OUT="$out/power" \
  openroad -no_init -no_splash -exit -threads $((threads < 2 ? threads : 2)) "$scripts/power_classes.tcl" \
  > "$out/power/power_classes.log" 2>&1 || fail "power by class, see $out/power/power_classes.log"
grep -v '^\[WARNING STA-1212\]' "$out/power/power_classes.log"

# units from a hierarchical synthesis of the same sources
rm -rf "$out/checkout"
mkdir -p "$out/checkout"
(cd "$checkout" && tar cf - rtl constraints flow design.json) | (cd "$out/checkout" && tar xf -)
SYNTH_THREADS=$threads sh "$scripts/synth_hier.sh" "$out/checkout" "$out/checkout/build/hier" > "$out/synth_hier.log" 2>&1 \
  || fail "hierarchical synthesis, see $out/synth_hier.log"
python3 "$scripts/unit_budget.py" "$out/checkout/build/hier/results/asap7/tile_binner/base/1_2_yosys.v" \
  "$out/checkout/build/platform/asap7_m7/lib/NLDM" --flat "$out/stages/1_synth.tsv" | tee "$out/units.md"
