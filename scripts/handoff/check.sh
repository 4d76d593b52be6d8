#!/bin/bash
# Views check of a hand-off folder: LEF pins, then the Liberty model's port arcs at each corner.
# usage: check.sh HANDOFF_DIR FLOW_BUILD DESIGN SPEF OUT_DIR [--lef FILE] [--lib-prefix PREFIX] [--only pins|arcs] CORNER...
# The block's own arcs are timed once per hand-off into OUT_DIR/../block and
# reused by later checks of damaged copies.
set -uo pipefail
handoff=$1
flow_build=$2
design=$3
spef=$4
out=$5
shift 5
lef=$handoff/$design.lef
lib_prefix=$handoff/$design
only=""
while [[ "${1:-}" == --* ]]; do
  case $1 in
    --lef) lef=$2;;
    --lib-prefix) lib_prefix=$2;;
    --only) only=$2;;
    *) echo "check.sh: unknown option $1"; exit 1;;
  esac
  shift 2
done
corners=("$@")
[ ${#corners[@]} -gt 0 ] || { echo "check.sh: no corners"; exit 1; }
here=$(dirname "$0")
block=$(dirname "$out")/block
mkdir -p "$out" "$block"
status=0

# Pins
if [ "$only" != arcs ]; then
  python3 "$here/views.py" pins "$lef" "$handoff/$design.v" || status=1
fi
[ "$only" != pins ] || exit $status

# Arcs at each corner
python3 "$here/views.py" wrapper "$handoff/$design.v" "$out/model_top.v" || exit 1
for corner in "${corners[@]}"; do
  table=$block/arcs_$corner.tsv
  if [ ! -s "$table" ] || [ "$handoff/MANIFEST.rst" -nt "$table" ]; then
    DESIGN=$design FLOW_BUILD=$flow_build CORNERS=$corner ARCS_SIDE=block ARCS_CORNER=$corner \
      ARCS_DB=$flow_build/6_final.odb ARCS_SPEF=$spef ARCS_TABLE=$table \
      openroad -exit -no_init -threads 2 "$here/arcs.tcl" > "$block/arcs_$corner.log" 2>&1
    if [ $? -ne 0 ] || [ ! -s "$table" ]; then
      grep -E '^(HANDOFF-|FLOW-ERROR|Error)' "$block/arcs_$corner.log"
      echo "HANDOFF-FAIL arcs $corner: the block could not be timed, see $block/arcs_$corner.log"
      status=1
      continue
    fi
  fi
  ARCS_SIDE=model ARCS_CORNER=$corner ARCS_LIB=${lib_prefix}_$corner.lib ARCS_TABLE=$table \
    ARCS_WRAPPER=$out/model_top.v ARCS_TOP=${design}_model_top \
    sta -no_init -no_splash -exit "$here/arcs.tcl" > "$out/arcs_$corner.log" 2>&1 || status=1
  if ! grep -E '^(HANDOFF-|Error)' "$out/arcs_$corner.log"; then
    echo "HANDOFF-FAIL arcs $corner: no verdict, see $out/arcs_$corner.log"
    status=1
  fi
done
exit $status
