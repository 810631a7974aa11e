#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci_test.sh
# Checks run at every landing
# ----------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/.."

results=build/ci/results

# Each step appends its verdict to the results file, so that steps run in
# the background count as well
step() {
  local name="$1"
  shift
  echo "=== ${name}: $*"
  local started=$SECONDS
  if "$@"; then
    echo "=== ${name}: passed in $((SECONDS - started)) s"
    echo "passed ${name}" >> "${results}"
  else
    echo "=== ${name}: FAILED in $((SECONDS - started)) s"
    echo "failed ${name}" >> "${results}"
  fi
}

verdict() {
  local log="$1"
  tail -n 1 "${log}" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

signoff_only() {
  local log=build/ci/signoff_function.log
  signoff run signoff/scc.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_function 2>&1 | tee "${log}"
  verdict "${log}"
}

signoff_early() {
  local log=build/ci/signoff_early.log
  signoff run signoff/scc.toml --early build/flow/3_place.odb 2>&1 | tee "${log}"
  verdict "${log}"
}

# Each bad case must make its own check fail
own_checks_fail() {
  local ok=0
  for case in tests/cases/scan_shift_broken_chain.v tests/cases/scan_shift_stuck_enable.v; do
    if SCAN_SHIFT_DIR="build/ci/$(basename "${case}" .v)" scripts/scan_shift.sh "${case}"; then
      echo "${case}: the scan shift check passed a bad input"
      ok=1
    fi
  done
  if XCHECK_DIR=build/ci/xcheck_unreset scripts/xcheck.sh tests/cases/xcheck_unreset.v; then
    echo "tests/cases/xcheck_unreset.v: the four-state check passed a bad input"
    ok=1
  fi
  if python3 scripts/pair_cones.py tests/cases/pair_cones_joined.v; then
    echo "tests/cases/pair_cones_joined.v: the bank pair check passed a bad input"
    ok=1
  fi
  if scripts/check_place_log.sh tests/cases/place_diverged.txt; then
    echo "tests/cases/place_diverged.txt: the placement log check passed a bad input"
    ok=1
  fi
  if SLVT_DB=tests/cases/slvt_heavy.def openroad -no_init -no_splash -exit scripts/slvt_share.tcl; then
    echo "tests/cases/slvt_heavy.def: the SLVT check passed a bad input"
    ok=1
  fi
  return "${ok}"
}

mkdir -p build/ci
rm -f "${results}"

# ----------------------------------------------------------------------
# Function, flow through placement with the supply check, early
# constraints, floorplan targets, and the project's own checks on bad inputs
# ----------------------------------------------------------------------

# The function checks run beside the flow, which uses 6 threads, and print
# their log after it
( step function signoff_only; step unit make unit ) > build/ci/function_steps.log 2>&1 &
function_job=$!

# Placement runs at the thread count of the layout runs, since its result
# depends on the count and the stage now fails on a diverged global
# placement, which that count is known to avoid
step placement      make place THREADS=6
step early          signoff_early
step floorplan      make check-floorplan
step floorplan-bad  make check-floorplan-cases
step supply-bad     make check-supply-cases
step own-checks-bad own_checks_fail

wait "${function_job}" || true
cat build/ci/function_steps.log
expected=8
passed=$(grep -c '^passed ' "${results}" || true)
failed=$(grep -c '^failed ' "${results}" || true)

echo
if [ "${failed}" -gt 0 ]; then
  echo "failed: $(grep '^failed ' "${results}" | cut -d' ' -f2 | tr '\n' ' ')"
fi
echo "${passed} passed, ${failed} failed, of ${expected} steps"
[ "${failed}" -eq 0 ] && [ "${passed}" -eq "${expected}" ]
