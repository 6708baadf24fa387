#!/bin/bash
# Runs the landing checks in order and ends with a count of passed and failed steps
set -uo pipefail
: "${FLOW_HOME:=/opt/orfs/flow}"
: "${PDK_ROOT:=/opt/pdk}"
export FLOW_HOME PDK_ROOT
mkdir -p build/ci
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@" > build/ci/$name.log 2>&1; then
        passed=$((passed + 1))
        tail -n 3 build/ci/$name.log
        echo "ok    $name"
    else
        failed=$((failed + 1))
        tail -n 40 build/ci/$name.log
        echo "FAIL  $name"
    fi
}

step model make model-test
step function signoff run signoff/pennon_hdr.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci
step fourstate make fourstate
step reset-crossings make reset-crossings
step rtl-mutants make rtl-mutants
step place make place
step early signoff run signoff/pennon_hdr.toml --early build/flow/results/ihp-sg13g2/pennon_hdr/base/3_place.odb --out build/signoff-early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
