#!/bin/bash
# usage: eco/rev1/route.sh BASE_ODB PATCHED_ODB PATCHED_DEF CHANGED_NETS TILE_LEF OUT_DIR [branch|whole]
#   routes the changed nets of a metal-only change and writes OUT_DIR/6_1_fill.odb; ROUTE_CORES pins the router
set -euo pipefail
here=$(dirname "$(realpath "$0")")
base=$(realpath "$1")
patched=$(realpath "$2")
patched_def=$(realpath "$3")
changed=$(realpath "$4")
tile_lef=$(realpath "$5")
out=$(realpath -m "$6")
mode=${7:-branch}
cores=${ROUTE_CORES:-0-3}
mkdir -p "$out"
: > "$out"/times.tsv

timed() {
  local name=$1
  shift
  local start=$SECONDS
  "$@"
  echo -e "$name\t$((SECONDS - start))" >> "$out"/times.tsv
}

drc() {
  DRC_BOX="$1" DRC_DB="$2" DRC_OUT="$3" taskset -c "$cores" \
    openroad -no_splash -exit "$here"/drc_check.tcl > "$3"/drc_check.log 2>&1
}

# one route, its splice and its checks; the markers that are new against the base go to new_markers.txt
attempt() {
  local dir=$out/$1
  mkdir -p "$dir"/base
  timed "$1 route" taskset -c "$cores" openroad -python -no_splash -exit "$here"/hold_route.py \
    "$patched_def" "$changed" "$tile_lef" "$dir" "$mode" ${2:-} > "$dir"/hold_route.log 2>&1
  timed "$1 splice" openroad -python -no_splash -exit "$here"/splice.py \
    "$patched" "$dir"/routed.odb "$changed" "$dir"/6_1_fill.odb > "$dir"/splice.log 2>&1
  timed "$1 wire check" openroad -python -no_splash -exit "$here"/wire_check.py \
    "$base" "$dir"/6_1_fill.odb "$changed" > "$dir"/wire_check.txt 2>&1
  local box
  box=$(awk '$1 == "box" {print $2, $3, $4, $5}' "$dir"/hold_route.tsv)
  timed "$1 base markers" drc "$box" "$base" "$dir"/base
  timed "$1 markers" drc "$box" "$dir"/6_1_fill.odb "$dir"
  python3 "$here"/new_markers.py "$dir"/base/check_drc.rpt "$dir"/check_drc.rpt > "$dir"/new_markers.txt || true
}

attempt first
final=first
if [ -s "$out"/first/new_markers.txt ]; then
  attempt second "$out"/first/new_markers.txt
  final=second
fi
cp "$out"/$final/6_1_fill.odb "$out"/6_1_fill.odb
echo "route.sh: $final attempt, $(tail -1 "$out"/$final/wire_check.txt), $(wc -l < "$out"/$final/new_markers.txt) new markers"
cat "$out"/times.tsv
