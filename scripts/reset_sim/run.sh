#!/usr/bin/env bash
# ============================================================================
# run.sh : four-state reset simulation of rod_top in Icarus
# ============================================================================
# Usage: scripts/reset_sim/run.sh [--rtl DIR] [--build DIR]
set -u -o pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=$root/rtl
build=$root/build/reset_sim
run_timeout=${RESET_SIM_TIMEOUT:-120}
start=$(date +%s.%N)

fail() {
  echo "reset-sim FAIL: $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --rtl)   [ $# -ge 2 ] || fail "--rtl needs a folder";   rtl=$2;   shift 2 ;;
    --build) [ $# -ge 2 ] || fail "--build needs a folder"; build=$2; shift 2 ;;
    *)       fail "unknown option $1 (usage: run.sh [--rtl DIR] [--build DIR])" ;;
  esac
done

for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

[ -d "$rtl" ] || fail "no RTL folder $rtl"
rtl=$(cd "$rtl" && pwd)
mkdir -p "$build" || fail "cannot make $build"
build=$(cd "$build" && pwd)

# ============================================================================
# Sources: the package first, then common, mem, port and top
# ============================================================================
[ -f "$rtl/common/rod_pkg.sv" ] || fail "missing $rtl/common/rod_pkg.sv"
[ -f "$rtl/top/rod_top.sv" ]    || fail "missing $rtl/top/rod_top.sv"

sources=("$rtl/common/rod_pkg.sv")
for group in common mem port top; do
  for file in "$rtl/$group"/*.sv; do
    [ -f "$file" ] || fail "no sources in $rtl/$group"
    [ "$file" = "$rtl/common/rod_pkg.sv" ] || sources+=("$file")
  done
done

macros=("$root"/sim/macros/*.v)
[ -f "${macros[0]}" ] || fail "no macro models in $root/sim/macros"

# Two clock gate models: the local one, and one that keeps the gate closed
# while its enable is unknown (see icg_strict.v)
declare -A gate_model=(
  [local]=$root/sim/cells/ICGx1_ASAP7_75t_R.v
  [strict]=$here/icg_strict.v
)
for model in local strict; do
  [ -f "${gate_model[$model]}" ] || fail "missing ${gate_model[$model]}"
done

bench=$here/reset_sim_tb.sv
[ -f "$bench" ] || fail "missing $bench"

echo "reset-sim: RTL $rtl, ${#sources[@]} files, build $build"

# ============================================================================
# Build, one image per gate model, two at a time
# ============================================================================
rm -f "$build"/*.vvp "$build"/*_ready?.log "$build"/*.status
for model in local strict; do
  iverilog -g2012 -s reset_sim_tb -o "$build/$model.vvp" \
      "$bench" "${sources[@]}" "${macros[@]}" "${gate_model[$model]}" \
      > "$build/build_$model.log" 2>&1 &
done
wait

build_failed=0
for model in local strict; do
  log=$build/build_$model.log
  if [ ! -s "$build/$model.vvp" ]; then
    build_failed=1
    echo "Icarus build with the $model gate model failed ($log):"
    grep -E 'error|sorry' "$log" | grep -v 'not fully supported' | sort -u | head -20 |
    while IFS= read -r line; do
      echo "  $line"
      location=$(echo "$line" | grep -oE '^[^:]+:[0-9]+')
      [ -n "$location" ] && [ -f "${location%:*}" ] &&
        echo "    | $(sed -n "${location##*:}p" "${location%:*}" | sed 's/^ *//')"
    done
  fi
done
[ $build_failed -eq 0 ] || fail "Icarus could not build rod_top"

# Limitations that Icarus works around, such as an over-wide sensitivity list
if grep -q 'sorry' "$build/build_local.log"; then
  echo "Icarus notes:"
  grep 'sorry' "$build/build_local.log" | sort -u | cut -c1-150 | sed 's/^/  /'
fi

# ============================================================================
# Runs: each gate model with ro_ready low and high
# ============================================================================
runs=()
for model in local strict; do
  for ready in 0 1; do
    run=${model}_ready$ready
    runs+=("$run")
    (
      timeout "$run_timeout" vvp -n "$build/$model.vvp" "+ro_ready=$ready" > "$build/$run.log" 2>&1
      echo $? > "$build/$run.status"
    ) &
    [ "$ready" -eq 1 ] && wait
  done
done
wait

failed=0
for run in "${runs[@]}"; do
  log=$build/$run.log
  status=$(cat "$build/$run.status" 2>/dev/null || echo missing)
  results=$(grep -c '^RESET_SIM \(PASS\|FAIL\)' "$log")
  summary=$(grep '^ro_ready' "$log" | head -1)

  if [ "$status" = 124 ]; then
    verdict="FAIL (time-out after $run_timeout s)"
  elif [ "$status" != 0 ]; then
    verdict="FAIL (vvp exit status $status)"
  elif [ "$results" -ne 1 ]; then
    verdict="FAIL ($results result lines)"
  elif grep -q '^RESET_SIM PASS$' "$log"; then
    verdict=PASS
  else
    verdict=$(grep '^RESET_SIM FAIL' "$log" | sed 's/^RESET_SIM //')
  fi

  echo "$run: $verdict. $summary"
  if [ "$verdict" != PASS ]; then
    failed=$((failed + 1))
    grep -E '^(ERROR|RESET_SIM FAIL)' "$log" | head -6 | sed 's/^/  /'
  fi
done

elapsed=$(awk -v start="$start" -v now="$(date +%s.%N)" 'BEGIN { printf "%.1f", now - start }')
if [ $failed -ne 0 ]; then
  fail "$failed of ${#runs[@]} runs failed (logs in $build, $elapsed s)"
fi
echo "reset-sim PASS: ${#runs[@]} runs, no control output unknown after reset ($elapsed s)"
