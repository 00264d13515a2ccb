#!/usr/bin/env bash
# ============================================================================
# ci.sh : landing checks in two parallel lanes
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

NUM_CORES="${NUM_CORES:-8}"
OUT=build/ci
mkdir -p "$OUT"
rm -f "$OUT"/*.status "$OUT"/*.log

# ---- step runner ----
# Each step logs to build/ci/NAME.log and leaves NAME.status (0 = passed).
step() {
  local name="$1"
  shift
  local start
  start=$(date +%s)
  echo "ci: start $name"
  "$@" >"$OUT/$name.log" 2>&1
  local status=$?
  echo "$status" >"$OUT/$name.status"
  echo "ci: $name exit $status after $(( $(date +%s) - start )) s"
  if [ "$status" -ne 0 ]; then
    tail -n 30 "$OUT/$name.log"
  fi
  return "$status"
}

# Checks of the function group that every landing runs
FUNCTION_CHECKS="lock,design,bench,coverage,mutants"

# A signoff verdict of FAIL or ERROR exits non-zero; OPEN and PARTIAL exit 0
signoff_only() {
  local config="$1"
  local out="$2"
  shift 2
  signoff run "$config" -j 4 --out "$out" "$@"
}

# ---- lane 1: the top's bench, coverage and mutants ----
lane_top() {
  step signoff_top signoff_only signoff/rod_top.toml build/signoff/ci_top --only "$FUNCTION_CHECKS"
}

# ---- lane 2: the port's checks, the chain bench and the own simulations ----
lane_port() {
  step model_selftest python3 -m unittest discover -s model -p 'test_*.py'
  step chain_bench env JOBS=2 tb/chain_run.sh
  step reset_sim make --no-print-directory reset-sim
  step signoff_port signoff_only signoff/rod_port.toml build/signoff/ci_port --only "$FUNCTION_CHECKS"
}

# ---- lane 3: both levels through placement, early sign-off of both ----
# The top is built on the placed port's views, so that no make in this
# lane routes the port
lane_flow() {
  export PORT_VIEW_STAGE=placed
  step place_port make --no-print-directory place-port NUM_CORES=7 || return
  step floorplan_port make --no-print-directory check-floorplan-port NUM_CORES=7
  step early_port signoff_only signoff/rod_port.toml build/signoff/ci_port_early \
       --early build/rod_port/placed.odb
  step place_top make --no-print-directory place-top NUM_CORES=7 || return
  step floorplan_top make --no-print-directory check-floorplan-top
  step early_top signoff_only signoff/rod_top.toml build/signoff/ci_top_early \
       --early build/rod_top/place.odb
}

lane_top &
top_pid=$!
lane_port &
port_pid=$!
lane_flow &
flow_pid=$!
wait "$top_pid"
wait "$port_pid"
wait "$flow_pid"

# ---- summary ----
expected=(model_selftest chain_bench reset_sim signoff_top signoff_port place_port floorplan_port early_port place_top floorplan_top early_top)
passed=0
failed=0
for name in "${expected[@]}"; do
  if [ -f "$OUT/$name.status" ] && [ "$(cat "$OUT/$name.status")" = "0" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "ci: FAILED or not run: $name"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
