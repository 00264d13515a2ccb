#!/bin/bash
# ============================================================================
# chain_run.sh : build the chain testbench and run it
# ============================================================================
# Usage: tb/chain_run.sh [--rtl DIR] [--build DIR] [run ...]
# A run is TEST[@MERGES] and its plusargs, for example "random@2 +seed=5".
# DIR may hold its own chain_merge.sv or chain_sink.sv in place of rtl/.
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=rtl
build=build/chain_test
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl)   rtl=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    *) break ;;
  esac
done

runs=("latency" "rate" "rate_own"
      "random +seed=1 +cycles=8000" "random +seed=2 +cycles=8000"
      "reset +seed=3 +cycles=8000" "reset +seed=4 +cycles=8000"
      "latency@1" "rate_own@1" "random@2 +seed=5 +cycles=8000" "reset@2 +seed=6 +cycles=8000")
if [ $# -gt 0 ]; then
  runs=("$@")
fi

merge=rtl/port/chain_merge.sv
sink=rtl/top/chain_sink.sv
[ -f "$rtl/chain_merge.sv" ] && merge=$rtl/chain_merge.sv
[ -f "$rtl/chain_sink.sv" ] && sink=$rtl/chain_sink.sv

# Icarus, so that an unknown on a checked output is seen as an error. One
# image for each chain length that the runs ask for.
mkdir -p "$build"
for merges in $(printf '%s\n' "${runs[@]}" | awk '{n = split($1, part, "@"); print (n > 1 ? part[2] : 8)}' | sort -u); do
  iverilog -g2012 -s chain_tb -P chain_tb.PORTS="$merges" -o "$build/chain_tb_$merges.vvp" \
    rtl/common/rod_pkg.sv rtl/common/clock_gate.sv rtl/port/ready_select.sv "$merge" "$sink" \
    sim/cells/ICGx1_ASAP7_75t_R.v tb/chain_tb.sv > "$build/build_$merges.log" 2>&1 \
    || { tail -30 "$build/build_$merges.log"; echo "BENCH FAIL build"; exit 1; }
done

# Runs go three at a time, and their lines are printed in order
jobs=${JOBS:-3}
labels=()
for run in "${runs[@]}"; do
  read -r -a arguments <<< "$run"
  test=${arguments[0]%@*}
  merges=8
  [ "$test" = "${arguments[0]}" ] || merges=${arguments[0]#*@}
  plusargs=("+test=$test" "${arguments[@]:1}")
  label=$(echo "$run" | tr -d '+' | tr ' =@' '_-_')
  labels+=("$label")
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  (
    start=$(date +%s%N)
    timeout 600 vvp -n "$build/chain_tb_$merges.vvp" "${plusargs[@]}" > "$build/$label.log" 2>&1 || true
    echo $(( ($(date +%s%N) - start) / 1000000 )) > "$build/$label.wall"
  ) &
done
wait

status=0
for label in "${labels[@]}"; do
  log="$build/$label.log"
  verdict=$(grep -v -E '^- |^FIGURE ' "$log" | grep -E 'BENCH (PASS|FAIL)' | tail -1 || true)
  [ -n "$verdict" ] || verdict="no verdict"
  figures=$(grep '^FIGURE ' "$log" | sed 's/^FIGURE //' | tr '\n' ' ' || true)
  printf '%-28s %6d ms  %s  %s\n' "$label" "$(cat "$build/$label.wall")" "$verdict" "$figures"
  case "$verdict" in
    "BENCH PASS") ;;
    *) status=1 ;;
  esac
done
exit $status
