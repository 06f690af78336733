#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh : checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# ----------------------------------------------------------------------------
# Step runner
# ----------------------------------------------------------------------------
step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@" >"$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "    pass ($(tail -n 1 "$out/$name.log"))"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "    FAIL, last lines of $out/$name.log:"
        tail -n 25 "$out/$name.log" | sed 's/^/    /'
    fi
}

# ----------------------------------------------------------------------------
# Function checks on both levels
# ----------------------------------------------------------------------------
function_checks=${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}
step slice_function signoff run signoff/elm_slice.toml --only "$function_checks" -j 8 --out build/ci/signoff_slice_function
step top_function   signoff run signoff/birzai_elm.toml --only "$function_checks" -j 8 --out build/ci/signoff_top_function

# ----------------------------------------------------------------------------
# Slice flow through global placement
# ----------------------------------------------------------------------------
step slice_place make ci-place VIEW_SOURCE=3_place

# ----------------------------------------------------------------------------
# Early constraint checks on both levels
# ----------------------------------------------------------------------------
step slice_early signoff run signoff/elm_slice.toml --early build/elm_slice/3_1_gpl.odb --out build/ci/signoff_slice_early
step top_early   signoff run signoff/birzai_elm.toml --early build/birzai_elm/1_synth.v --out build/ci/signoff_top_early

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
step slice_floorplan make check-floorplan-elm_slice

# ----------------------------------------------------------------------------
# ECO stage: a held clock net keeps its patches through a repair route, and
# the router sees it as it is routed
# ----------------------------------------------------------------------------
step clock_hold_patch openroad -no_init -exit tests/cases/clock_hold_patch.tcl
step clock_hold_view  openroad -no_init -exit tests/cases/clock_hold_view.tcl

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
