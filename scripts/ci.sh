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
step place make place
step early signoff run signoff/pennon_hdr.toml --early build/flow/results/ihp-sg13g2/pennon_hdr/base/3_place.odb --out build/signoff-early

# release 1.1, the ECO's patched copy of the sources
step eco1-source make eco1-source
step eco1-model python3 -m pytest -q -p no:cacheprovider build/eco1/src/model
step eco1-function signoff run signoff/pennon_hdr_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff-eco1-ci
step eco1-fourstate env FOURSTATE_OUT=build/verif/fourstate-eco1 bash scripts/fourstate.sh build/eco1/src/rtl

# release 1.2, spare cells on 1.1's layout: its configuration against the locked limits
step eco2-lock signoff run signoff/pennon_hdr_eco2.toml --only lock --out build/signoff-eco2-ci

# release 1.3, the configuration lock: the patched sources, their model, its configuration and
# bench, and the lock's mutants
step eco3-source make eco3-source
step eco3-model python3 -m pytest -q -p no:cacheprovider build/eco3/src/model
step eco3-function signoff run signoff/pennon_hdr_eco3.toml --only lock,design,bench --out build/signoff-eco3-ci
step eco3-mutants make lock-mutants

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
