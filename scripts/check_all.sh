#!/usr/bin/env bash
# Every landing check in turn, each judged by its exit status.
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAILED"
    fi
}

# A check of a bad input passes when the command exits 1 and prints the line
# that names the fault.
expect_failure() {
    local line=$1
    shift
    local output
    output=$("$@" 2>&1)
    local status=$?
    echo "$output" | tail -3
    [ "$status" -eq 1 ] && grep -qF -- "$line" <<< "$output"
}

step lock signoff lock
step function signoff run signoff/plb_top.toml --only ${FUNCTION_CHECKS:-lock,design,bench,coverage,mutants} -j 8 --out build/ci/function
# The ECO revision's sources are the base's with eco/*.patch applied, and its
# bench runs read the expected lists of the model's ECO mode.
step eco-source make eco-source eco-cases
step eco-function signoff run signoff/plb_top_eco.toml --only ${FUNCTION_CHECKS:-lock,design,bench,coverage,mutants} -j 8 --out build/ci/eco_function
# The metal revision's sources are the ECO's with eco/metal/*.patch applied
# after, and its bench runs read the expected lists of the model's metal mode.
step metal-source make metal-source
step metal-function signoff run signoff/plb_top_metal.toml --only ${FUNCTION_CHECKS:-lock,design,bench,coverage,mutants} -j 8 --out build/ci/metal_function
step lane make lane-ci
step top make top-ci
# The 1.1 GHz grade: the lane through global placement with equivalence and
# the early sign-off of plb_lane_1100, then the early sign-off of plb_top_1100
# on its synthesized netlist with the grade's lane views.
step grade-lane make GRADE=1100 lane-ci
step grade-top make GRADE=1100 top-ci
# The grade's ECO revision runs the ECO's and the metal revision's bench cases
# on its own copy of the sources, at the grade's period. Coverage and mutants
# are left to its sign-off run, since its RTL is the metal revision's.
step grade-eco-source make GRADE=1100 metal-source
step grade-eco-function signoff run signoff/plb_top_1100_eco.toml --only lock,design,bench -j 8 --out build/ci/grade_eco_function
step four-state make four-state
step scan-lane make scan-lane
# The metal revision's net finder must stop on a cell that it has no function
# for, before it resolves the patch.
step metal-finder-bad expect_failure "error: cells without a Liberty function: AND2x9_ASAP7_75t_R" \
    python3 flow/plb_top_metal/find_nets.py --netlist tests/cases/metal/unknown_cell.v \
    --patch flow/plb_top_metal/patch.txt --group regs=spare_g00 --resolve build/ci/metal_finder_bad.txt

# The stage report's constraint gate must stop on an input that no max delay
# bounds on every path, and pass a reset that one bounds.
step constraint-gate-case make constraint-gate-case

# The flat-timing and list-loop verdicts must fail on a negative or missing
# slack and on a loop short of its allowance.
step verdict-cases make verdict-cases

# The spare check must fail on a register 60 um from every spare group.
spare_case() {
    local output status
    output=$(python3 scripts/check_spares.py --level case --groups 2 --def tests/cases/spares/far_register.def)
    status=$?
    echo "$output"
    [ "$status" -eq 1 ] && grep -q "^miss: register far " <<< "$output"
}
step spare-case spare_case

if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
