#!/bin/sh
set -e
checkout=$(cd "${1:-.}" && pwd)
work=${2:-$checkout/build/hier}
threads=${SYNTH_THREADS:-4}
queue_depth=${QUEUE_DEPTH:-4}
mkdir -p "$work"
work=$(cd "$work" && pwd)
cd "$checkout"

[ -f build/platform/asap7_m7/config.mk ] || tclsh flow/make_platform.tcl build/platform/asap7_m7

# dont-use list exactly as flow/flow.mk passes it
dont_use=$(sed -n 's/^FLOW_DONT_USE = //p' flow/flow.mk)

# a keep size of 0 keeps every module, so each unit's cells stay in its own module
taskset -c 0-$((threads - 1)) make -j1 --no-print-directory -f "$FLOW_HOME/Makefile" \
  DESIGN_CONFIG="$checkout/flow/config.mk" \
  WORK_HOME="$work" \
  QUEUE_DEPTH=$queue_depth \
  NUM_CORES=$threads \
  DONT_USE_CELLS="$dont_use" \
  SYNTH_HIERARCHICAL=1 \
  SYNTH_MINIMUM_KEEP_SIZE=0 \
  do-yosys-canonicalize do-yosys
