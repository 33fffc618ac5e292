#!/bin/bash
# Runs the testbench on copies of the RTL with LANES set to each value given (default 24 48).
set -euo pipefail
cd "$(dirname "$0")/.."

lanes_list=${*:-24 48}
runs=${LANES_RUNS:-"+test=workload +case=workload"}
status=0

for lanes in $lanes_list; do
  work=build/lanes/$lanes
  rm -rf "$work"
  mkdir -p "$work/rtl"
  cp rtl/*.sv "$work/rtl/"
  sed -i -E "s/(localparam int LANES = )[0-9]+;/\1$lanes;/" "$work/rtl/uwb_pkg.sv"
  if ! grep -q "localparam int LANES = $lanes;" "$work/rtl/uwb_pkg.sv"; then
    echo "LANES $lanes: could not set the lane count in the package copy"
    exit 1
  fi

  sources=("$work/rtl/uwb_pkg.sv")
  for file in "$work"/rtl/*.sv; do
    [ "$file" = "$work/rtl/uwb_pkg.sv" ] || sources+=("$file")
  done
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module uwb_analyzer_tb \
    --timescale 1ns/1ps -Mdir "$work/obj" -o bench \
    "${sources[@]}" tests/models/*.v tb/*.sv >"$work/build.log" 2>&1 || {
      echo "LANES $lanes: bench build failed, see $work/build.log"
      exit 1
    }

  while read -r plusargs; do
    [ -n "$plusargs" ] || continue
    name=$(echo "$plusargs" | tr -d '+' | tr ' =' '_-')
    log="$work/$name.log"
    if timeout 300 "$work/obj/bench" $plusargs +period_ns=0.801282 >"$log" 2>&1 \
        && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
      echo "LANES $lanes $plusargs: PASS ($(grep -h '^FIGURE' "$log" | tr '\n' ' '))"
    else
      echo "LANES $lanes $plusargs: FAIL, see $log"
      status=1
    fi
  done <<<"$(echo "$runs" | tr ';' '\n')"
done

exit $status
