#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci.sh : every check of a landing, with a pass and fail count
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/ci
rm -rf "$OUT"
mkdir -p "$OUT"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@" > "$OUT/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "    pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "    FAIL ($((SECONDS - start)) s), last lines of $OUT/$name.log:"
        tail -n 25 "$OUT/$name.log" | sed 's/^/    | /'
    fi
}

# ---- reference model and its cases ------------------------------------------
step model-tests python3 -m pytest -q model
step cases-rebuilt bash -c 'python3 model/make_cases.py && git diff --exit-code --stat -- tests/cases'

# ---- sign-off: lock, design, bench, mutants -----------------------------------
step signoff-function signoff run signoff/badlands.toml --only lock,design,bench,coverage,mutants --out "$OUT/signoff"
step reset-start make reset-start
step reset-start-fails make test-reset-start

# ---- release 1.1: patches and the patched function --------------------------
step eco-sources make eco-sources
step eco-model-tests python3 -m pytest -q build/eco/src/model
step signoff-eco-function signoff run signoff/badlands_eco1.toml --only lock,design,bench --out "$OUT/signoff-eco"

# ---- release 2.0: the 110 MHz grade's function and floorplan gate -----------
step grade-design make grade-design
step signoff-110-function signoff run signoff/badlands_110.toml --only lock,design,bench --out "$OUT/signoff-110"
step floorplan-110 make floorplan-110

# ---- layout through placement, with its gates ------------------------------
step flow make ci-flow
step check-floorplan make check-floorplan
step check-floorplan-fails make test-check-floorplan
step check-floorplan-pads-fail make test-check-floorplan-pads
step power-sources-fails make test-power-sources
step equivalence make equivalence
step early make early

# ---- timing with metal fill: the judge on recorded session results ---------
step fill-judge-fails make test-fill-judge

# ---- release 2.1: the ECO stage's selection judge and wiring splice -------
step select-inputs-fails make test-select-inputs
step splice-wiring-fails make test-splice-wiring

# ---- release 1.2: the gated function, its gate assertions and reset starts -
step lp-sources make lp-sources
step signoff-lp-function signoff run signoff/badlands_lp.toml --only lock,design,bench --out "$OUT/signoff-lp"
step bench-lp make bench-lp
step gate-assertions-lp-fail make test-gate-assertions-lp
step reset-start-lp make reset-start-lp
step reset-start-lp-fails make test-reset-start-lp

# ---- power breakdown of release 1.1: planted reports --------------------------
step power-breakdown-fails make test-power-breakdown

# ---- release 1.2: the comparison with 1.1 on its small case ---------------
step power-compare-fails make test-power-compare

# ---- release 1.2: drop-in, released layout and port judges on small cases ---
step drop-in-fails make test-drop-in
step lp-guard-fails make test-lp-guard-cases
step port-table-fails make test-port-table

# ---- release 1.3: the arm's function and bench, the base through placement -
step metal-sources make metal-sources
step metal-model-tests python3 -m pytest -q build/metal_eco/src/model
step signoff-spare-function signoff run signoff/badlands_spare.toml --only lock,design,bench --out "$OUT/signoff-spare"
step signoff-metal-function signoff run signoff/badlands_metal_eco.toml --only lock,design,bench --out "$OUT/signoff-metal"
step bench-metal make bench-metal
step bench-metal-fails make test-bench-metal
step flow-spare make place-spare
step early-spare make early-spare
step early-metal make early-metal

# ---- release 1.3: spare and mask checks on small cases ---------------------
step spares-fail make test-check-spares
step masks-fail make test-check-masks

# ---- release 1.4: the memory test's sources and model ----------------------
step test-sources make test-sources
step test-model-tests python3 -m pytest -q build/test/src/model
step signoff-test-function signoff run signoff/badlands_test.toml --only lock,design,bench --out "$OUT/signoff-test"
step bench-test make bench-test
step bench-test-fails make test-bench-test
step flow-test make place-test
step equivalence-test make equivalence-test
step equivalence-test-fails make test-equivalence-test
step early-test make early-test
step check-floorplan-test make check-floorplan-test

# ---- release 1.4: the pattern generator and its checks on a small case ----
step atpg-case make atpg-case
step atpg-case-fails make test-atpg-case

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
