#!/usr/bin/env bash
# Every CI step from a clean checkout; prints one line per step and a closing count
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0

# Logs stay outside build/ until the end, so that the first steps see a checkout without one
fresh=$([ -e build ] && echo no || echo yes)
logs=$(mktemp -d)

step() {
  local name=$1
  shift
  local log=$logs/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS  %-18s %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    printf 'FAIL  %-18s %5d s  (build/ci/%s.log)\n' "$name" $((SECONDS - start)) "$name"
    tail -n 25 "$log" | sed 's/^/      /'
  fi
}

# Checkout
step fresh-checkout test "$fresh" = yes
step build-root bash -c '[ "$(make -s --no-print-directory show-build-root)" = "$PWD/build" ]'

# Function
step model python3 -m pytest -q tests/test_model.py scripts/test_spare_check.py
step function signoff run signoff/monohull.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function
step bench-four-state make bench-four-state
step fifo-reset make fifo-reset
step b0-function bash -c "make b0-source && signoff run signoff/monohull_b0.toml --only lock,design,bench -j 8 --out build/signoff/ci_b0_function"

# Synthesis and equivalence
step synthesis make synth cells
step eco-points python3 scripts/eco_points.py build/synth/monohull.v --groups 3
step equivalence make equiv
step reset-x make reset-x

# Layout at full size
step layout make grt report pictures
step equivalence-layout make equiv-layout
step scan-shift make scan-shift
step floorplan make floorplan-check
step capacity-lines make capacity-probe
step placed-slack python3 scripts/placed_check.py build/flow/report_place.txt
step early signoff run signoff/monohull.toml --early build/flow/6_stitch.def --out build/signoff/ci_early

# Clock trees, routing and GDS
step routed make final routed-pictures
step route-check python3 scripts/route_check.py build/flow/9_eco_drc.rpt --final-log build/flow/10_final.log --def build/flow/final.def --pending signoff/pending
step spare-check make spare-check
step clock-report make clock-report
step drc-tiles make drc-tiles DRC_JOBS=14

# Revision B0 on the routed A0 layout
step b0-eco make eco-b0
step b0-xor make xor-b0
step b0-equivalence make equiv-b0

# Revision C0 on A0's outline
step c0-function bash -c "make c0-source && signoff run signoff/monohull_c0.toml --only lock,design,bench -j 8 --out build/signoff/ci_c0_function"
step c0-fifo-reset make fifo-reset FIFO_SOURCE=build/c0/src/rtl/async_fifo.sv FIFO_RESET_DIR=build/c0/fifo_reset
step c0-synthesis make c0-synth
step c0-layout make c0-layout
step c0-checks make c0-checks DRC_JOBS=14

mkdir -p build/ci
cp "$logs"/*.log build/ci/
rm -rf "$logs"
echo "ci: $passed passed, $failed failed (logs in build/ci)"
[ "$failed" -eq 0 ]
