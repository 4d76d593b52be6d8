#!/bin/bash
# Compile and run the four-state reset check: simulate.sh RUN_FOLDER SOURCE...
set -u

run=$1
shift
mkdir -p "$run"

cells=${FLOW_HOME:?x-reset: FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
for file in "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$@"; do
  if [ ! -f "$file" ]; then
    echo "x-reset: missing $file"
    exit 1
  fi
done

# Older releases leave the delayed signals of the kit's timing checks undriven
if ! iverilog -V 2>/dev/null | grep -qE 'version (1[3-9]|[2-9][0-9])\.'; then
  echo "x-reset: needs Icarus Verilog 13 or later on PATH"
  exit 1
fi

# The kit's cell models give one "ifnone" warning per cell type, and Icarus
# one per constant select in a combinational block; both are harmless.
iverilog -g2012 -o "$run/sim.vvp" -s x_reset_tb "$@" scripts/x_reset/x_reset_tb.sv \
  "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  > "$run/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v 'ifnone with an edge-sensitive path\|constant selects in always_' "$run/compile.log" | head -20
  echo "x-reset: compile failed, see $run/compile.log"
  exit 1
fi

timeout 600 vvp -n "$run/sim.vvp" > "$run/sim.log" 2>&1
status=$?
grep '^X-RESET' "$run/sim.log"
if [ $status -ne 0 ]; then
  echo "x-reset: simulation exited with status $status, see $run/sim.log"
  exit 1
fi
if ! grep -q '^X-RESET PASS' "$run/sim.log"; then
  echo "x-reset: no pass line, see $run/sim.log"
  exit 1
fi
