#!/bin/bash
# ============================================================================
# run_model.sh : build and run one Murphi model with rumur
# ============================================================================
# Usage: run_model.sh MODEL.m OUT_DIR NAME [EXPECTED_ERROR]
# Without EXPECTED_ERROR the run must end with no error; with it, the run must
# stop on that error.
set -u

model=$1
out_dir=$2
name=$3
expected=${4:-}
threads=${THREADS:-2}
time_limit=${TIME_LIMIT:-300}

command -v rumur > /dev/null || { echo "FAIL $name: rumur not found (apt-get install -y rumur)"; exit 1; }
mkdir -p "$out_dir"

# Generate and compile the verifier
rumur --colour off --threads "$threads" --output "$out_dir/$name.c" "$model" \
  > "$out_dir/$name.rumur.log" 2>&1 \
  || { cat "$out_dir/$name.rumur.log"; echo "FAIL $name: rumur"; exit 1; }
cc -std=c11 -O2 -mcx16 -o "$out_dir/$name" "$out_dir/$name.c" -lpthread \
  || { echo "FAIL $name: compile"; exit 1; }

# Run under the time limit
start=$(date +%s)
timeout "$time_limit" "$out_dir/$name" > "$out_dir/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$out_dir/$name.log" | tail -1 | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
  echo "FAIL $name: time limit of $time_limit s reached"
  exit 1
fi

if [ -z "$expected" ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$out_dir/$name.log"; then
    echo "PASS $name: $explored (wall $seconds s)"
    exit 0
  fi
  grep -E "Assertion failed|Invariant|error|not hit|deadlock|liveness" "$out_dir/$name.log" | head -5
  echo "FAIL $name: see $out_dir/$name.log"
  exit 1
fi

if [ "$status" -ne 0 ] && grep -qF "$expected" "$out_dir/$name.log"; then
  echo "PASS $name: stopped on \"$expected\" (wall $seconds s)"
  exit 0
fi
echo "FAIL $name: expected the error \"$expected\", see $out_dir/$name.log"
exit 1
