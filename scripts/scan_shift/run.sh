#!/usr/bin/env bash
# Scan shift simulation of one gate netlist with Icarus, one process a group of chains
set -u

subset=0
if [ "${1:-}" = --subset ]; then
  subset=1
  shift
fi
if [ $# -lt 4 ]; then
  echo "SCAN-FAIL usage: run.sh [--subset] NETLIST CHAIN_FILE OUT_DIR GROUP... (a GROUP is a comma list of chains, or all)"
  exit 1
fi
netlist=$1
chain_file=$2
out_dir=$3
shift 3
groups=("$@")
script_dir=$(cd "$(dirname "$0")" && pwd)
repo_dir=$(cd "$script_dir/../.." && pwd)
models=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
timeout_seconds=${SCAN_SHIFT_TIMEOUT:-900}

for tool in tclsh iverilog vvp timeout; do
  if ! command -v $tool > /dev/null; then
    echo "SCAN-FAIL $tool is not installed"
    exit 1
  fi
done

# Older releases leave the delayed signals of the kit's timing checks undriven,
# and every flop then stays X.
if ! iverilog -V 2>/dev/null | grep -qE 'version (1[3-9]|[2-9][0-9])\.'; then
  echo "SCAN-FAIL needs Icarus Verilog 13 or later on PATH"
  exit 1
fi
if [ ! -f "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" ]; then
  echo "SCAN-FAIL no ASAP7 cell models under $models (is FLOW_HOME set?)"
  exit 1
fi
if [ ! -f "$chain_file" ]; then
  echo "SCAN-FAIL no chain file $chain_file"
  exit 1
fi

# Every chain of the file must be in exactly one group, unless --subset is given.
listed=$(grep -c '^chain ' "$chain_file")
if [ $subset -eq 0 ] && [ "${groups[*]}" != all ]; then
  covered=$(tr ' ,' '\n\n' <<< "${groups[*]}" | sort -n)
  expected=$(seq 0 $((listed - 1)))
  if [ "$covered" != "$expected" ]; then
    echo "SCAN-FAIL the groups (${groups[*]}) do not hold chains 0 to $((listed - 1)) once each"
    exit 1
  fi
fi

rm -rf "$out_dir"
mkdir -p "$out_dir"
start=$(date +%s)

# One run a group: netlist copy, compile, shift
# The SRAMs take the repository's behavioural models and every standard cell
# takes the platform's model.
run_group() {
  local group=$1
  local dir=$2
  tclsh "$script_dir/prepare.tcl" "$netlist" "$chain_file" "$dir" "$group" || return 1
  if ! timeout "$timeout_seconds" iverilog -g2012 -s scan_shift_tb -I "$dir" -o "$dir/scan_shift.vvp" \
      "$script_dir/scan_shift_tb.sv" "$script_dir/cells.v" "$dir/netlist.v" \
      "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v \
      "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$models/empty.v" \
      "$repo_dir"/sram/*.sv > "$dir/compile.log" 2>&1; then
    grep -v 'ifnone with an edge-sensitive path' "$dir/compile.log" | tail -20
    echo "SCAN-FAIL compile failed or ran past $timeout_seconds s, see $dir/compile.log"
    return 1
  fi
  timeout "$timeout_seconds" vvp -n "$dir/scan_shift.vvp" > "$dir/sim.log" 2>&1
  local status=$?
  grep -E '^SCAN-(PASS|FAIL)' "$dir/sim.log"
  if [ $status -eq 124 ]; then
    echo "SCAN-FAIL simulation stopped after $timeout_seconds s"
    return 1
  fi
  if [ $status -ne 0 ]; then
    echo "SCAN-FAIL vvp exit status $status"
    return 1
  fi
  if ! grep -q '^SCAN-PASS all ' "$dir/sim.log"; then
    grep -q '^SCAN-FAIL' "$dir/sim.log" || echo "SCAN-FAIL no verdict in $dir/sim.log"
    return 1
  fi
}

pids=()
for group in "${groups[@]}"; do
  dir=$out_dir/chains_${group//,/_}
  mkdir -p "$dir"
  run_group "$group" "$dir" > "$dir/run.log" 2>&1 &
  pids+=($!)
done

failed=0
for index in "${!groups[@]}"; do
  group=${groups[$index]}
  dir=$out_dir/chains_${group//,/_}
  if wait "${pids[$index]}"; then
    verdict=pass
  else
    verdict=fail
    failed=$((failed + 1))
  fi
  echo "scan-shift: chains $group $verdict"
  sed 's/^/  /' "$dir/run.log"
done

echo "scan-shift: $(( $(date +%s) - start )) s, $failed of ${#groups[@]} runs failed, logs under $out_dir"
[ $failed -eq 0 ]
