#!/usr/bin/env bash
# ============================================================================
# ci.sh  Checks run on every landing
# ============================================================================
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci

# The flow runs in a work area of its own, so CI in a working checkout
# leaves the databases of the real runs alone.
export FLOW_BUILD=$PWD/build/ci/flow
passed=0
failed=0
failures=()

# Each step runs to the end and its log is kept, so one failure hides no other.
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        printf 'PASS  %-28s %4d s\n' "$name" $((SECONDS - start))
    else
        failed=$((failed + 1))
        failures+=("$name")
        printf 'FAIL  %-28s %4d s  (%s)\n' "$name" $((SECONDS - start)) "$log"
        tail -n 15 "$log" | sed 's/^/      /'
    fi
}

# A sign-off run passes here when its verdict is PARTIAL or OPEN.
signoff_step() {
    local log=$1
    shift
    signoff run "$@" | tee "$log.verdict"
    local status=${PIPESTATUS[0]}
    grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)' "$log.verdict" && [ "$status" -eq 0 ]
}

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

step model_check            make --no-print-directory model-check
step model_check_bad_table  make --no-print-directory model-check-bad
step partition_unit         make --no-print-directory unit
step signoff_top_function   signoff_step build/ci/top_function \
    signoff/chubut_dm.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_chubut_dm
step signoff_part_function  signoff_step build/ci/part_function \
    signoff/dm_partition.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_dm_partition

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

step transit                make --no-print-directory transit
step transit_self_test      make --no-print-directory transit-self-test
step budget_check           make --no-print-directory budget-check
step budget_check_bad       make --no-print-directory budget-check-bad

# ----------------------------------------------------------------------------
# Flow through placement
# ----------------------------------------------------------------------------

step partition_place        make --no-print-directory ci-part-gpl
step partition_early        signoff_step build/ci/part_early \
    signoff/dm_partition.toml --early build/ci/flow/partition/results/asap7/dm_partition/base/3_3_place_gp.odb
# The top reads the partition's views. CI writes them from its own placed
# partition, since routing the partition would take most of the CI budget.
step partition_views        make --no-print-directory part-abstract PART_VIEW_SOURCE=3_3_place_gp
step top_synth              make --no-print-directory top-synth
step top_early              signoff_step build/ci/top_early \
    signoff/chubut_dm.toml --early build/ci/flow/top/results/asap7/chubut_dm/base/1_synth.v
step floorplan_check        make --no-print-directory check-floorplan
step floorplan_check_bad    make --no-print-directory check-floorplan-self-test

echo
echo "ci: $passed passed, $failed failed"
if [ "$failed" -gt 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
    exit 1
fi
