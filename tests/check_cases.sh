#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_cases.sh  Each flow check fails once on a broken input
# ----------------------------------------------------------------------------
# Usage: tests/check_cases.sh BUILD_DIR   (after make ci-flow BUILD=BUILD_DIR)
set -u
build=${1:-build/flow}
cases=$build/cases
good=$build/global_place.odb
export BUILD_DIR=$build KIT_DIR=$build/kit TOP=${TOP:-cecina_tcr} PYTHONDONTWRITEBYTECODE=1
passed=0
failed=0

test -f "$good" || { echo "check_cases: $good is missing, run make ci-flow first"; echo "0 passed, 1 failed"; exit 1; }
mkdir -p "$cases"
for case in files moved_macro rotated_macro overlapping_macro pin_on_long_edge broken_chain floating_supply; do
    ODB_IN=$good CASE_DIR=$cases CASE=$case openroad -no_splash -python -exit tests/cases/make_bad_inputs.py \
        > "$cases/make_$case.log" 2>&1 || { tail "$cases/make_$case.log"; echo "0 passed, 1 failed"; exit 1; }
done

# expect_failure NAME PATTERN COMMAND...: the check must exit non-zero and print PATTERN.
expect_failure() {
    local name=$1 pattern=$2
    shift 2
    "$@" > "$cases/$name.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q -- "$pattern" "$cases/$name.log"; then
        echo "pass  $name: $(grep -m1 -- "$pattern" "$cases/$name.log")"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: exit $status, no line matching '$pattern' in $cases/$name.log"
        failed=$((failed + 1))
    fi
}

floorplan_check() { ODB_IN=$1 SETTINGS=${2:-flow/settings.tcl} openroad -no_splash -python -exit scripts/check_floorplan.py; }
ci_check() { ODB_IN=$1 CHECK_SDC=$2 openroad -no_splash -exit flow/scripts/ci_check.tcl; }

expect_failure moved_macro       "from its long edge"      floorplan_check "$cases/moved_macro.odb"
expect_failure rotated_macro     "planned MX"              floorplan_check "$cases/rotated_macro.odb"
expect_failure pin_on_long_edge  "pin smp_valid is on the long edge" floorplan_check "$cases/pin_on_long_edge.odb"
expect_failure broken_chain      "scan: chain from scan_in\[0\]" floorplan_check "$cases/broken_chain.odb"
expect_failure routing_layers    "outside li1 to met4"     floorplan_check "$good" "$cases/settings_met5.tcl"
expect_failure overlapping_macro "overlaps"           ci_check "$cases/overlapping_macro.odb" constraints/func.sdc
expect_failure floating_supply   "CI-FAIL supply pin"      ci_check "$cases/floating_supply.odb" constraints/func.sdc
expect_failure unmatched_sdc     "CI-FAIL sdc"             ci_check "$good" "$cases/constraints/unmatched.sdc"
expect_failure unconstrained     "unconstrained endpoint"     ci_check "$good" "$cases/constraints/unconstrained.sdc"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
