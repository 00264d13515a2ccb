#!/bin/bash
# ============================================================================
# run.sh : build the top-level testbench and run it
# ============================================================================
# Usage: tb/run.sh [run ...]   (default: every run)
set -euo pipefail
cd "$(dirname "$0")/.."

build=${TB_BUILD:-build/tb}
rtl=${TB_RTL:-rtl}
runs=(workload latency reset_each reset_min backpressure link_loss early_port
      window_change spacing spy_reset apb vectors)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Packages first, then every RTL file, the macro models and the clock gate model
files=("$rtl/common/rod_pkg.sv")
for file in "$rtl"/*/*.sv; do
  [ "$file" = "$rtl/common/rod_pkg.sv" ] || files+=("$file")
done
files+=(sim/macros/*.v sim/cells/ICGx1_ASAP7_75t_R.v tb/rod_tb_pkg.sv tb/rod_tb.sv)

mkdir -p "$build"
verilator --binary --timing -j 4 --threads 1 -Wno-fatal --timescale 1ns/1ps \
  --top-module rod_tb -Mdir "$build/obj" -o rod_tb "${files[@]}" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

status=0
for run in "${runs[@]}"; do
  log="$build/$run.log"
  start=$(date +%s.%N)
  "$build/obj/rod_tb" "+test=$run" +period_ns=1 > "$log" 2>&1 || true
  wall=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v -E '^- |^FIGURE ' "$log" | grep -E 'BENCH (PASS|FAIL)' | tail -1 || true)
  [ -n "$verdict" ] || verdict="no verdict"
  figures=$(grep '^FIGURE ' "$log" | sed 's/^FIGURE //' | tr '\n' ' ' || true)
  printf '%-14s %6.2f s  %s  %s\n' "$run" "$wall" "$verdict" "$figures"
  case "$verdict" in
    "BENCH PASS") ;;
    *) status=1 ;;
  esac
done
exit $status
