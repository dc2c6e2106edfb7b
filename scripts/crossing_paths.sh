#!/bin/sh
set -u
database=$1
parasitics=$2
work=$3
script=$(dirname "$0")/crossing_paths.tcl
mkdir -p "$work"

# skew between the clock pins that the block takes, each way
budget=${CROSSING_BUDGET:-20}

failures=0
for corner in SS TT FF; do
  for mode in func shift; do
    log=$work/crossing_paths_${corner}_${mode}.log
    latency=
    if [ $corner = SS ] && [ $mode = func ]; then
      latency=20
    fi
    CROSSING_ODB=$database CROSSING_SPEF=$parasitics/$corner.spef CROSSING_CORNER=$corner \
      CROSSING_MODE=$mode CROSSING_LATENCY=$latency \
      openroad -no_init -no_splash -exit -threads 2 "$script" >"$log" 2>&1
    status=$?
    grep -E '^(crossing |FAIL|Error|\[ERROR)' "$log"
    if [ $status -ne 0 ]; then
      echo "FAIL crossing paths $corner $mode: openroad exited with $status, see $log"
      failures=$((failures + 1))
      continue
    fi

    # every figure of the session, as a value or, in shift mode only, as none
    missing=0
    for direction in 'clk->ctl_clk' 'ctl_clk->clk'; do
      for check in setup hold; do
        prefix="crossing $corner $mode $direction"
        grep -qE "^$prefix $check (-?[0-9.]+ ps endpoint|none$)" "$log" || missing=$((missing + 1))
        grep -qE "^$prefix $check endpoints [0-9]+ under 20 ps [0-9]+$" "$log" || missing=$((missing + 1))
        for class in 'input port' 'output port'; do
          grep -qE "^$prefix $class $check (-?[0-9.]+ ps endpoint|none$)" "$log" || missing=$((missing + 1))
        done
      done
    done
    for side in late early; do
      for label in '' ' with ports'; do
        grep -qE "^crossing $corner $mode ctl_clk $side tolerance$label (-?[0-9.]+ ps|none) =" "$log" \
          || missing=$((missing + 1))
      done
    done
    if [ -n "$latency" ]; then
      count=$(grep -cE "^crossing $corner $mode latency $latency ps .* moved " "$log")
      missing=$((missing + 4 - count))
    fi
    grep -q "^crossing $corner $mode session pass" "$log" || missing=$((missing + 1))
    if [ $missing -ne 0 ]; then
      echo "FAIL crossing paths $corner $mode: $missing figures not found in $log"
      failures=$((failures + 1))
      continue
    fi

    # each tolerance, ports included, against the budget
    short=0
    for side in late early; do
      tolerance=$(sed -nE "s/^crossing $corner $mode ctl_clk $side tolerance with ports (-?[0-9.]+) ps =.*/\1/p" "$log")
      if [ -z "$tolerance" ] || awk -v t="$tolerance" -v b="$budget" 'BEGIN { exit !(t < b) }'; then
        echo "FAIL crossing paths $corner $mode: ctl_clk $side tolerance ${tolerance:-none} ps, below $budget ps"
        short=1
      fi
    done
    failures=$((failures + short))
  done
done

if [ $failures -ne 0 ]; then
  echo "FAIL crossing paths: $failures of 6 corner and mode sessions"
  exit 1
fi
echo "crossing paths pass: all 6 corner and mode sessions, ctl_clk may arrive $budget ps early or late"
