#!/usr/bin/env bash
# ============================================================================
# run.sh : scan shift simulation of the port and top netlists
# ============================================================================
# Usage: scripts/scan_sim/run.sh [--level port|top|all] [--port NETLIST]
#        [--top NETLIST] [--port-chains REPORT] [--top-chains REPORT]
#        [--build DIR] [--self-test]
# --self-test runs the port's checks on a copy of its netlist with a link
# ORed into a chain, and passes when they catch it.
set -u -o pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root" || exit 1

levels="port top"
port_netlist=build/rod_port/final.v
top_netlist=build/rod_top/final.v
port_chains=build/rod_port/scan_chains.txt
top_chains=build/rod_top/scan_chains.txt
build=build/scan_sim
self_test=0
build_timeout=${SCAN_SIM_BUILD_TIMEOUT:-1200}
run_timeout=${SCAN_SIM_RUN_TIMEOUT:-600}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$flow_home/platforms/asap7/lib/NLDM
start=$(date +%s)

fail() {
  echo "scan-sim FAIL: $*"
  exit 1
}

while [ $# -gt 0 ]; do
  if [ "$1" = --self-test ]; then
    self_test=1
    shift
    continue
  fi
  [ $# -ge 2 ] || fail "$1 needs a value"
  case $1 in
    --level)       levels=$2 ;;
    --port)        port_netlist=$2 ;;
    --top)         top_netlist=$2 ;;
    --port-chains) port_chains=$2 ;;
    --top-chains)  top_chains=$2 ;;
    --build)       build=$2 ;;
    *)             fail "unknown option $1" ;;
  esac
  shift 2
done
[ "$levels" = all ] && levels="port top"
[ $self_test -eq 0 ] || levels=port
for level in $levels; do
  case $level in
    port|top) ;;
    *) fail "unknown level $level (port, top or all)" ;;
  esac
done

for tool in openroad sta yosys verilator timeout python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

fault_script=$root/tests/cases/scan_sim_link_fault.py

# Inputs whose hold the top's shift constraints leave unchecked. At either
# level they may reach only endpoints that keep their state while scan_en is 1.
released_inputs="link_*"

# Every level needs the port's netlist and report: the top links the port
for file in "$port_netlist" "$port_chains" \
            "$here/trace_chains.tcl" "$here/shift_fanout.tcl" "$here/scan_shift_check.sv" \
            "$here/clock_gate_cell.v" "$here/port_shift_tb.sv" "$here/top_shift_tb.sv" \
            "$fault_script"; do
  [ -f "$file" ] || fail "missing $file"
done
if [[ " $levels " == *" top "* ]]; then
  for file in "$top_netlist" "$top_chains"; do
    [ -f "$file" ] || fail "missing $file"
  done
fi

macro_models=(sim/macros/*.v)
[ -f "${macro_models[0]}" ] || fail "no macro models in sim/macros"

mkdir -p "$build" || fail "cannot make $build"
if [ $self_test -eq 1 ]; then
  echo "scan-sim: self-test on a faulty copy of port netlist $port_netlist, build $build"
else
  echo "scan-sim: port netlist $port_netlist, top netlist $top_netlist, build $build"
fi

# ============================================================================
# Kit cell models from the typical Liberty of each Vt
# ============================================================================
kit_libs=()
for vt in RVT LVT SLVT; do
  for group in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
               OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
               SEQ_${vt}_TT_nldm_220123.lib; do
    lib=$lib_dir/asap7sc7p5t_$group
    [ -f "$lib" ] || fail "missing $lib"
    kit_libs+=("$lib")
  done
done

kit_cells=$build/kit_cells.v
script=""
for lib in "${kit_libs[@]}"; do
  script+="read_liberty -ignore_miss_func $lib; "
done
yosys -q -l "$build/kit_cells.log" -p "$script write_verilog -noattr $kit_cells" > /dev/null 2>&1 ||
  fail "yosys could not read the kit's Liberty (see $build/kit_cells.log)"
grep -oE '^module [A-Za-z0-9_]+' "$kit_cells" | cut -d' ' -f2 | sort > "$build/kit_cells.txt"
echo "scan-sim: $(wc -l < "$build/kit_cells.txt") cell models from the kit's Liberty"

# ============================================================================
# Steps of a level
# ============================================================================
# Each step takes the level and its folder, reads what the earlier steps
# left there, and returns non-zero when it fails.

# ---- chains from the netlist ----
trace_level() {
  local level=$1 dir=$2 module=$3 report=$4 port_report=$5 port_count=$6
  shift 6
  SCAN_TOP=$module SCAN_NETLISTS="$*" SCAN_OUT=$dir \
  SCAN_REPORT=$report SCAN_PORT_REPORT=$port_report SCAN_PORT_COUNT=$port_count \
    timeout 600 openroad -exit -no_init -threads 1 "$here/trace_chains.tcl" > "$dir/trace.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || [ ! -s "$dir/chains.txt" ]; then
    echo "$level: chain trace failed (exit $status, $dir/trace.log):"
    grep -E '^finding:|Error|ERROR' "$dir/trace.log" | head -12 | sed 's/^/  /'
    return 1
  fi
  grep -E '^trace: chain [0-9]+: through' "$dir/trace.log" | head -1 | sed "s/^trace:/$level:/"
  return 0
}

# ---- endpoints of the inputs released in shift ----
fanout_level() {
  local level=$1 dir=$2 module=$3
  shift 3
  SCAN_FLOW_HOME=$flow_home SCAN_TOP=$module SCAN_NETLISTS="$*" SCAN_OUT=$dir \
  SCAN_RELEASED=$released_inputs \
    timeout 1200 sta -no_init -no_splash -threads 1 -exit "$here/shift_fanout.tcl" > "$dir/fanout.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || ! grep -q '^fanout: .*, every endpoint' "$dir/fanout.log"; then
    echo "$level: shift fan-out check failed (exit $status, $dir/fanout.log):"
    grep -E '^finding:|Error|ERROR' "$dir/fanout.log" | head -12 | sed 's/^/  /'
    return 1
  fi
  local endpoints
  endpoints=$(grep -c '^  ' "$dir/shift_fanout.txt")
  echo "$level: $released_inputs reach $endpoints endpoints, each a scan flop's D or a clock gate's enable held by scan_en"
  return 0
}

# ---- models, netlist copies and Verilator build ----
build_level() {
  local level=$1 dir=$2 bench=$3
  shift 3
  local netlists=("$@")

  # Models of every master
  local models=$dir/models.v
  : > "$models"
  local missing=0 name pins
  local macro_names
  macro_names=$(grep -hoE '^module [A-Za-z0-9_]+' "${macro_models[@]}" | cut -d' ' -f2)
  while read -r name pins; do
    if grep -qx "$name" "$build/kit_cells.txt" || grep -qx "$name" <<< "$macro_names"; then
      continue
    elif [[ $name == ICG* ]]; then
      sed "s/\bICGx1_ASAP7_75t_R\b/$name/" "$here/clock_gate_cell.v" >> "$models"
    elif [ "$pins" -eq 0 ]; then
      printf 'module %s;\nendmodule\n' "$name" >> "$models"
    else
      echo "$level: no simulation model for $name"
      missing=1
    fi
  done < "$dir/masters.txt"
  [ $missing -eq 0 ] || return 1

  # Verilog gives nets and instances one name space, and Verilator rejects an
  # instance named like a net, which the flow's clock buffers can be. Such
  # instances get a suffix in the copies that are simulated.
  local copies=() netlist copy renamed
  mkdir -p "$dir/netlists"
  # Both levels' final netlists are called final.v: each copy is named after
  # its folder as well
  for netlist in "${netlists[@]}"; do
    copy=$dir/netlists/$(basename "$(dirname "$netlist")")_$(basename "$netlist")
    renamed=$(awk '
      FNR == NR {
        if ($1 == "wire" || $1 == "input" || $1 == "output") {
          line = $0
          sub(/;[ \t]*$/, "", line)
          count = split(line, field, " ")
          nets[field[count]] = 1
        }
        next
      }
      /^ [A-Za-z_][A-Za-z0-9_]* [^ ]+ \(/ {
        split($0, field, " ")
        if (field[2] in nets) {
          head = " " field[1] " " field[2]
          $0 = head "_instance" substr($0, length(head) + 1)
          renamed++
        }
      }
      { print > copy }
      END { print renamed + 0 }
    ' copy="$copy" "$netlist" "$netlist") || { echo "$level: cannot copy $netlist"; return 1; }
    [ "$renamed" -eq 0 ] || echo "$level: $renamed instances named like nets renamed in $(basename "$netlist") for Verilator"
    copies+=("$copy")
  done

  local sources=("$here/scan_shift_check.sv" "$here/$bench.sv" "${copies[@]}"
                 "$kit_cells" "$models" "${macro_models[@]}")
  local options=()

  # The top builds the port once as a block of its own. Flattened, the eight
  # copies kept Verilator busy for 15 minutes on the placed top.
  if [ "$level" = top ]; then
    printf '`verilator_config\nhier_block -module "rod_port"\n' > "$dir/hierarchy.vlt"
    options=(--hierarchical "$dir/hierarchy.vlt")
  fi

  # The compiler runs at -O0: the shift takes under a minute, and optimizing
  # the netlist's C++ takes several
  timeout "$build_timeout" verilator --binary --timing --threads 1 -j 1 --x-initial unique \
      -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      --top-module "$bench" -Mdir "$dir/obj" -o "$bench" "${options[@]}" "${sources[@]}" \
      > "$dir/build.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || [ ! -x "$dir/obj/$bench" ]; then
    echo "$level: Verilator build failed (exit $status, $dir/build.log):"
    grep -E '%Error|error:' "$dir/build.log" | head -12 | sed 's/^/  /'
    return 1
  fi
  return 0
}

# ---- shift and verdict per chain ----
# Leaves the chains that failed in failed_chains
failed_chains=""

shift_level() {
  local level=$1 dir=$2 bench=$3 log=$4
  shift 4
  local plusargs=("$@")
  local -A reported
  local chain netlist_length report_length rest
  while read -r chain netlist_length report_length rest; do
    [[ $chain == \#* ]] || reported[$chain]=$report_length
  done < "$dir/report_compare.txt"

  local args=() flops inverted latches buffers inverters clocks
  local chain_count=0
  while read -r chain flops inverted latches buffers inverters clocks; do
    [[ $chain == \#* ]] && continue
    args+=("+length_$chain=$flops" "+inverted_$chain=$inverted")
    chain_count=$((chain_count + 1))
  done < "$dir/chains.txt"

  timeout "$run_timeout" "$dir/obj/$bench" "${args[@]}" "${plusargs[@]}" \
      +verilator+rand+reset+2 +verilator+seed+7 > "$log" 2>&1
  local status=$?

  local results
  results=$(grep -c '^SCAN chain [0-9]* \(PASS\|FAIL\)' "$log")
  failed_chains=""
  while read -r chain flops inverted latches buffers inverters clocks; do
    [[ $chain == \#* ]] && continue
    local line
    line=$(grep "^SCAN chain $chain \(PASS\|FAIL\)" "$log")
    if [ -z "$line" ]; then
      line="SCAN chain $chain FAIL: no result"
    fi
    [[ $line == *PASS* ]] || failed_chains+=" $chain"
    echo "$level: ${line#SCAN } (report ${reported[$chain]:-none}, $latches lockup latches, $buffers buffers, $inverters inverters, $clocks)"
  done < "$dir/chains.txt"
  failed_chains=${failed_chains# }
  grep -E '^SCAN inputs ' "$log" | sed "s/^SCAN /$level: /"

  if [ $status -eq 124 ]; then
    echo "$level: shift timed out after $run_timeout s"
    return 1
  elif [ $status -ne 0 ]; then
    echo "$level: shift exit status $status ($log)"
    return 1
  elif [ "$results" -ne $chain_count ]; then
    echo "$level: $results chain results for $chain_count chains ($log)"
    return 1
  elif ! grep -q '^SCAN_SIM PASS' "$log" || [ -n "$failed_chains" ]; then
    return 1
  fi
  grep '^SCAN_SIM PASS' "$log" | sed "s/^SCAN_SIM PASS:/$level: shifted/"
  return 0
}

# ============================================================================
# One level: trace, fan-out, build, shift with the inputs toggling
# ============================================================================
level_verdicts=()

run_level() {
  local level=$1
  local dir=$build/$level
  local module netlists report port_report="" port_count="" bench
  rm -rf "$dir"
  mkdir -p "$dir"

  if [ "$level" = port ]; then
    module=rod_port
    netlists=("$port_netlist")
    report=$port_chains
    bench=port_shift_tb
  else
    module=rod_top
    netlists=("$port_netlist" "$top_netlist")
    report=$top_chains
    port_report=$port_chains
    port_count=$(grep -cE '^ *rod_port ' "$top_netlist")
    bench=top_shift_tb
  fi

  trace_level "$level" "$dir" "$module" "$report" "$port_report" "$port_count" "${netlists[@]}" || return 1
  # A fan-out finding fails the level after the shift, which still runs
  local fanout=0
  fanout_level "$level" "$dir" "$module" "${netlists[@]}" || fanout=1
  build_level "$level" "$dir" "$bench" "${netlists[@]}" || return 1
  shift_level "$level" "$dir" "$bench" "$dir/shift.log" || return 1
  return $fanout
}

# ============================================================================
# Self-test: a link ORed into a port chain
# ============================================================================
# The chains are traced on the good netlist, since the trace itself stops at
# the OR gate. The fan-out check must name the flop's SI pin, the shift with
# the inputs held must pass, and the shift with them toggling must fail on
# the chain through the flop and on no other.
run_self_test() {
  local dir=$build/self_test
  local fault_netlist=$dir/fault/rod_port.v
  rm -rf "$dir"
  mkdir -p "$dir/fault"

  python3 "$fault_script" "$port_netlist" "$fault_netlist" > "$dir/fault.log" 2>&1 || {
    echo "self-test: no faulty netlist:"
    sed 's/^/  /' "$dir/fault.log"
    return 1
  }
  local line flop link
  line=$(grep '^fault: ' "$dir/fault.log")
  if ! [[ $line =~ ^fault:\ (.+)\ ORed\ into\ SI\ of\ (.+)\ \(net ]]; then
    echo "self-test: unparsed line '$line' ($dir/fault.log)"
    return 1
  fi
  link=${BASH_REMATCH[1]}
  flop=${BASH_REMATCH[2]}
  echo "self-test: $link ORed into the SI pin of $flop"

  trace_level port "$dir" rod_port "$port_chains" "" "" "$port_netlist" || return 1
  local chain="" file
  for file in "$dir"/chain_*.txt; do
    if grep -qxF -- "$(basename "$file" .txt | cut -d_ -f2) $flop" "$file"; then
      chain=$(basename "$file" .txt | cut -d_ -f2)
    fi
  done
  if [ -z "$chain" ]; then
    echo "self-test: $flop is on no traced chain"
    return 1
  fi
  echo "self-test: the fault is on chain $chain"
  fault_chain=$chain

  local failures=0
  if fanout_level port "$dir" rod_port "$fault_netlist" > "$dir/fanout_verdict.log"; then
    echo "self-test: FAIL, the fan-out check passed the faulty netlist"
    failures=$((failures + 1))
  elif grep -qF "finding: $link reaches $flop/SI" "$dir/fanout.log"; then
    echo "self-test: the fan-out check caught it: $(grep -F "finding: $link reaches $flop/SI" "$dir/fanout.log" | head -1)"
  else
    echo "self-test: FAIL, the fan-out check failed without naming $flop/SI:"
    sed 's/^/  /' "$dir/fanout_verdict.log"
    failures=$((failures + 1))
  fi

  build_level port "$dir" port_shift_tb "$fault_netlist" || return 1

  if shift_level port "$dir" port_shift_tb "$dir/shift_held.log" +hold_inputs > "$dir/shift_held.txt"; then
    echo "self-test: with the inputs held, every chain shifts through the fault"
  else
    echo "self-test: FAIL, the shift with the inputs held failed (chains: ${failed_chains:-none}):"
    sed 's/^/  /' "$dir/shift_held.txt"
    failures=$((failures + 1))
  fi

  shift_level port "$dir" port_shift_tb "$dir/shift.log" > "$dir/shift.txt"
  if [ "$failed_chains" = "$chain" ]; then
    echo "self-test: with the inputs toggling, the check caught it: $(grep "^port: chain $chain FAIL" "$dir/shift.txt")"
  else
    echo "self-test: FAIL, with the inputs toggling the failing chains are '${failed_chains}', expected '$chain':"
    sed 's/^/  /' "$dir/shift.txt"
    failures=$((failures + 1))
  fi
  return $((failures > 0))
}

fault_chain=""
if [ $self_test -eq 1 ]; then
  if run_self_test; then
    echo "scan-sim self-test PASS: the fan-out check and the shift with toggling inputs both catch the link in chain $fault_chain ($(( $(date +%s) - start )) s)"
    exit 0
  fi
  fail "self-test: a check missed the faulty netlist ($(( $(date +%s) - start )) s, logs in $build/self_test)"
fi

failures=0
for level in $levels; do
  level_start=$(date +%s)
  if run_level "$level"; then
    verdict=PASS
  else
    verdict=FAIL
    failures=$((failures + 1))
  fi
  level_verdicts+=("$level $verdict")
  echo "$level: $verdict ($(( $(date +%s) - level_start )) s)"
done

for entry in "${level_verdicts[@]}"; do
  echo "scan-sim level ${entry% *}: ${entry#* }"
done
elapsed=$(( $(date +%s) - start ))
[ $failures -eq 0 ] || fail "$failures of $(wc -w <<< "$levels") levels failed ($elapsed s, logs in $build)"
echo "scan-sim PASS: every chain of $(wc -w <<< "$levels") levels shifted at its traced length and inversion, with $released_inputs and the other functional inputs toggling ($elapsed s)"
