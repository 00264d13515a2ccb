#!/usr/bin/env bash
# ============================================================================
# ci.sh : landing checks in three parallel lanes
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

NUM_CORES="${NUM_CORES:-8}"
OUT=build/ci
mkdir -p "$OUT"
rm -f "$OUT"/*.status "$OUT"/*.status.new "$OUT"/*.log

# ---- step runner ----
# Each step logs to build/ci/NAME.log and leaves NAME.status (0 = passed).
# The status file appears whole, since another lane may be waiting for it.
step() {
  local name="$1"
  shift
  local start
  start=$(date +%s)
  echo "ci: start $name"
  "$@" >"$OUT/$name.log" 2>&1
  local status=$?
  echo "$status" >"$OUT/$name.status.new"
  mv "$OUT/$name.status.new" "$OUT/$name.status"
  echo "ci: $name exit $status after $(( $(date +%s) - start )) s"
  if [ "$status" -ne 0 ]; then
    tail -n 30 "$OUT/$name.log"
  fi
  return "$status"
}

# Waits for a step of another lane and returns its exit status. It gives up
# when that lane has ended without running the step, or after
# CI_WAIT_LIMIT seconds, so that a lane never waits forever.
CI_WAIT_LIMIT="${CI_WAIT_LIMIT:-7200}"

wait_step() {
  local name="$1"
  local lane_pid="$2"
  local deadline=$(( $(date +%s) + CI_WAIT_LIMIT ))
  while [ ! -f "$OUT/$name.status" ]; do
    if ! kill -0 "$lane_pid" 2>/dev/null; then
      # The status may have been written just before the lane ended
      [ -f "$OUT/$name.status" ] && break
      echo "ci: $name never ran, its lane has ended"
      return 1
    fi
    if [ "$(date +%s)" -ge "$deadline" ]; then
      echo "ci: no status of $name after $CI_WAIT_LIMIT s"
      return 1
    fi
    sleep 5
  done
  return "$(cat "$OUT/$name.status")"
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

# ---- placement of each level ----
# Each database is built on the Makefile's fixed thread count
# (LAYOUT_THREADS). The two timing reports after it share three
# threads, and the six port views two each, whose sessions each write the
# files of their own corner.
build_port_placement() {
  make --no-print-directory build/rod_port/placed.odb &&
    make --no-print-directory -j2 place-port NUM_CORES=3
}

build_top_placement() {
  make --no-print-directory -j3 views-port NUM_CORES=2 &&
    make --no-print-directory build/rod_top/place.odb &&
    make --no-print-directory -j2 place-top NUM_CORES=3
}

# ---- lane 1: the top's bench, coverage and mutants ----
lane_top() {
  step signoff_top signoff_only signoff/rod_top.toml build/signoff/ci_top --only "$FUNCTION_CHECKS"
}

# ---- lane 2: the port's checks, the chain bench and the own simulations ----
# The port's floorplan check and early sign-off follow here on the placed
# port of lane 3, which meanwhile goes on with the top
lane_port() {
  step model_selftest python3 -m unittest discover -s model -p 'test_*.py'
  step chain_bench env JOBS=2 tb/chain_run.sh
  step reset_sim make --no-print-directory reset-sim
  step scan_input_check make --no-print-directory scan-sim-input-check
  step signoff_port signoff_only signoff/rod_port.toml build/signoff/ci_port --only "$FUNCTION_CHECKS"
  wait_step place_port "$flow_pid" || return
  step floorplan_port make --no-print-directory check-floorplan-port NUM_CORES=4
  step early_port signoff_only signoff/rod_port.toml build/signoff/ci_port_early \
       --early build/rod_port/placed.odb
}

# ---- lane 3: both levels through placement, early sign-off of the top ----
# The top is built on the placed port's views, so that no make in this
# lane routes the port
lane_flow() {
  export PORT_VIEW_STAGE=placed
  step place_port build_port_placement || return
  step place_top build_top_placement || return
  step floorplan_top make --no-print-directory check-floorplan-top &
  local floorplan_pid=$!
  step early_top signoff_only signoff/rod_top.toml build/signoff/ci_top_early \
       --early build/rod_top/place.odb
  wait "$floorplan_pid"
}

# lane_port waits for the placed port of lane_flow, so it starts last and
# knows that lane's process
lane_top &
top_pid=$!
lane_flow &
flow_pid=$!
lane_port &
port_pid=$!
wait "$top_pid"
wait "$flow_pid"
wait "$port_pid"

# ---- summary ----
expected=(model_selftest chain_bench reset_sim scan_input_check signoff_top signoff_port place_port floorplan_port early_port place_top floorplan_top early_top)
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
