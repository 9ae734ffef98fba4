#!/bin/bash
# checks run at every landing; each step's verdict is collected and the script fails if any step fails
set -uo pipefail
cd "$(dirname "$0")/.."

ci=build/ci
rm -rf "$ci"
mkdir -p "$ci"
export TMPDIR=/tmp

passed=0
failed=0
failures=()

record() {
    local name=$1
    local status=$2
    if [ "$status" -eq 0 ]; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (exit $status, log $ci/$name.log)"
        tail -n 20 "$ci/$name.log"
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

# a signoff run counts as passed only when its verdict line is PARTIAL or better
signoff_step() {
    local name=$1
    shift
    signoff run "$@" >"$ci/$name.log" 2>&1
    local status=$?
    if [ $status -eq 0 ] && ! grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$ci/$name.log"; then
        status=3
    fi
    return $status
}

signoff lock >"$ci/lock.log" 2>&1
record lock $?

# function checks of both levels, in the background
signoff_step function_top signoff/tse_top.toml -j 4 --only lock,design,bench,coverage,mutants \
    --out "$ci/signoff_function_top" &
top_function=$!
signoff_step function_tile signoff/tse_tile.toml -j 3 --only lock,design,bench,coverage,mutants \
    --out "$ci/signoff_function_tile" &
tile_function=$!

# tile through placement, its floorplan check and early sign-off
tile_work=$ci/tse_tile
make --no-print-directory tile-place TILE_WORK=$tile_work TILE_CORES=4 >"$ci/tile_place.log" 2>&1
record tile_place $?

openroad -python -exit scripts/check_floorplan.py -- \
    --odb $tile_work/results/3_place.odb --config flow/tse_tile/config.mk >"$ci/tile_floorplan_check.log" 2>&1
record tile_floorplan_check $?

# a shift through every chain of the placed tile, and the four-state reset simulation of the top's RTL
make --no-print-directory scan-shift-tile SCAN_TILE_NETLIST=$tile_work/results/3_place.odb SIM_WORK=$ci/sim \
    >"$ci/tile_scan_shift.log" 2>&1
record tile_scan_shift $?

# the same shift must fail on copies of the placed tile with a scan input moved and with a scan enable tied low
make --no-print-directory scan-shift-faults SCAN_TILE_NETLIST=$tile_work/results/3_place.odb SIM_WORK=$ci/sim \
    >"$ci/tile_scan_shift_faults.log" 2>&1
record tile_scan_shift_faults $?

make --no-print-directory four-state SIM_WORK=$ci/sim >"$ci/four_state.log" 2>&1
record four_state $?

# the bench's test reset rule fails a release round that breaks it
make --no-print-directory trst-rule-fault SIM_WORK=$ci/sim >"$ci/trst_rule_fault.log" 2>&1
record trst_rule_fault $?

# the tile macro access and tile reset rules on every bench entry, and their failure on tile mutants 7 and 103
make --no-print-directory tile-monitor TILE_MONITOR_WORK=$ci/tile_monitor >"$ci/tile_monitor.log" 2>&1
record tile_monitor $?

make --no-print-directory tile-monitor-cases TILE_MONITOR_WORK=$ci/tile_monitor >"$ci/tile_monitor_cases.log" 2>&1
record tile_monitor_cases $?

# reset_idle_packet fails on the sequencer's err_desc without its reset
make --no-print-directory bench-fault-cases SIM_WORK=$ci/sim >"$ci/bench_fault_cases.log" 2>&1
record bench_fault_cases $?

signoff_step tile_early signoff/tse_tile.toml --early $tile_work/results/3_place.odb --out "$ci/signoff_early_tile"
record tile_early $?

# the sign-off's macro and supply checks on the placed tile
signoff_step tile_macros_grid signoff/tse_tile.toml -D tile_odb=$tile_work/results/3_place.odb --only macros,grid \
    --out "$ci/signoff_placed_tile"
record tile_macros_grid $?

# top: tile views from the placed tile, synthesis and placement, early sign-off on the placed top, whose scan
# chains are stitched so that the scan ports' exceptions meet real paths
tile_views=$ci/tile_views
make --no-print-directory top-tile-views TILE_DB=$tile_work/results/3_place.odb TILE_VIEWS_OUT=$tile_views \
    TOP_BUILD=$ci/tse_top >"$ci/top_tile_views.log" 2>&1
record top_tile_views $?

make --no-print-directory top-place TILE_VIEWS=$tile_views TOP_BUILD=$ci/tse_top TOP_CORES=4 \
    >"$ci/top_place.log" 2>&1
record top_place $?

openroad -python -exit scripts/check_top_floorplan.py -- --top $ci/tse_top/results/3_place.odb >"$ci/top_floorplan_check.log" 2>&1
record top_floorplan_check $?

signoff_step top_early signoff/tse_top.toml -D tile_views=$tile_views -D tile_lef=$ci/tse_top/tile/tse_tile.lef \
    --early $ci/tse_top/results/3_place.odb --out "$ci/signoff_early_top"
record top_early $?

# the sign-off's macro and supply checks on the placed top
signoff_step top_macros_grid signoff/tse_top.toml -D tile_views=$tile_views -D top_odb=$ci/tse_top/results/3_place.odb \
    -D tile_lef=$ci/tse_top/tile/tse_tile.lef \
    --only macros,grid --out "$ci/signoff_placed_top"
record top_macros_grid $?

# the 1.2 GHz grade: its limits against the locked files, its tree, its function on its own RTL, and both levels
# placed for the early sign-off. Its tile is the frozen tile, whose function the 1.1 GHz steps check, so the grade
# tile's bench, coverage and mutants run only in the grade's sign-off.
make --no-print-directory grade-limits-check grade-limits-check-cases >"$ci/grade_limits.log" 2>&1
record grade_limits $?

make --no-print-directory grade-tree >"$ci/grade_tree.log" 2>&1
record grade_tree $?

make --no-print-directory bench-fault-cases BENCH_FAULT_DESIGNS=build/grade1200/tse_top_1200.json \
    SIM_WORK=$ci/sim_grade >"$ci/grade_bench_fault_cases.log" 2>&1
record grade_bench_fault_cases $?

make --no-print-directory grade-rtl-check grade-rtl-check-cases >"$ci/grade_rtl.log" 2>&1
record grade_rtl $?

make --no-print-directory grade-four-state GRADE_BUILD=build/grade1200 >"$ci/grade_four_state.log" 2>&1
record grade_four_state $?

signoff_step function_grade_top signoff/tse_top_1200.toml -j 3 --only lock,design,bench,coverage,mutants \
    --out "$ci/signoff_function_grade_top" &
grade_function=$!

signoff_step grade_tile_design signoff/tse_tile_1200.toml --only lock,design --out "$ci/signoff_design_grade_tile"
record grade_tile_design $?

grade_tile_work=$ci/tse_tile_1200
make --no-print-directory grade-tile-place GRADE_TILE_WORK=$grade_tile_work TILE_CORES=4 >"$ci/grade_tile_place.log" 2>&1
record grade_tile_place $?

signoff_step grade_tile_early signoff/tse_tile_1200.toml --early $grade_tile_work/results/3_place.odb \
    --out "$ci/signoff_early_grade_tile"
record grade_tile_early $?

grade_tile_views=$ci/grade_tile_views
make --no-print-directory grade-top-tile-views GRADE_TILE_WORK=$grade_tile_work GRADE_TILE_VIEWS_OUT=$grade_tile_views \
    GRADE_TOP_BUILD=$ci/tse_top_1200 >"$ci/grade_top_tile_views.log" 2>&1
record grade_top_tile_views $?

make --no-print-directory grade-top-place GRADE_TILE_VIEWS=$grade_tile_views GRADE_TOP_BUILD=$ci/tse_top_1200 \
    TOP_CORES=4 >"$ci/grade_top_place.log" 2>&1
record grade_top_place $?

signoff_step grade_top_early signoff/tse_top_1200.toml -D tile_views=$grade_tile_views \
    -D tile_lef=$ci/tse_top_1200/tile/tse_tile.lef --early $ci/tse_top_1200/results/3_place.odb \
    --out "$ci/signoff_early_grade_top"
record grade_top_early $?

wait $top_function
record function_top $?
wait $tile_function
record function_tile $?
wait $grade_function
record function_grade_top $?

echo
if [ $failed -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
