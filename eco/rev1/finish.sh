#!/bin/bash
# usage: eco/rev1/finish.sh RESULT_ODB BASE_RESULTS BUILD_DIR
#   the stock finish steps (6_report, GDS merge) on a routed ECO database, in a build folder of its own
set -euo pipefail
result_odb=$(realpath "$1")
base_results=$(realpath "$2")
build=$(realpath -m "$3")
project=$(realpath "$(dirname "$0")/../..")
base_build=$(dirname "$base_results")
tile_views=${TILE_VIEWS:-$(dirname "$base_build")/tse_tile/views}

# run-time copies of what the top's configuration reads from its build folder
mkdir -p "$build"/{results,logs,reports,objects,floorplan,tile}
cp "$base_build"/floorplan/floorplan.mk "$build"/floorplan/
cp "$base_build"/tile/tse_tile.lef "$build"/tile/
cp "$result_odb" "$build"/results/6_1_fill.odb
cp "$base_results"/6_final.sdc "$build"/results/6_1_fill.sdc

make --no-print-directory -C "${FLOW_HOME:-/opt/orfs/flow}" DESIGN_CONFIG="$project"/flow/tse_top/config.mk \
  TOP_BUILD="$build" WORK_HOME="$build" RESULTS_DIR="$build"/results LOG_DIR="$build"/logs \
  REPORTS_DIR="$build"/reports OBJECTS_DIR="$build"/objects TILE_VIEWS="$tile_views" \
  TILE_GDS="$tile_views"/tse_tile.gds NUM_CORES=4 TMPDIR=/tmp \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*" \
  do-6_report do-gds
