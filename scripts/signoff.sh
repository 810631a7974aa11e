#!/usr/bin/env bash
# ----------------------------------------------------------------------
# signoff.sh
# Sign-off run and the project's own checks
# ----------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/.."
flow="${1:-build/flow}"
eco="${2:-}"
threads="${THREADS:-8}"
openroad_run="openroad -no_init -no_splash -threads ${threads} -exit"
mkdir -p "${flow}/checks"

passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== ${name}: $*"
  local started=$SECONDS
  if "$@" > "${flow}/checks/${name}.log" 2>&1; then
    passed=$((passed + 1))
    echo "=== ${name}: passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "=== ${name}: FAILED in $((SECONDS - started)) s"
  fi
  grep -E '^(PASS|MISS|FAIL|SIGNOFF)|_ps |_pct ' "${flow}/checks/${name}.log" | tail -20
}

sign_off() {
  signoff run signoff/scc.toml -D flow="${flow}" -j "${threads}" --record
  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' \
    build/signoff/scc/report.json
}

sign_off_eco() {
  signoff run signoff/scc_eco.toml -D eco="${eco}" -D base="${flow}" -j "${threads}" --record
  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' \
    build/signoff/scc_eco/report.json
}

slvt_share() {
  SLVT_DB="${flow}/6_final.odb" ${openroad_run} scripts/slvt_share.tcl
}

clock_report() {
  CLOCK_DB="${flow}/6_final.odb" CLOCK_SPEF="${flow}/6_final.spef" CLOCK_CORNER="$1" \
    ${openroad_run} scripts/clock_report.tcl
}

floorplan_targets() {
  CHECK_FLOORPLAN="${flow}/2_floorplan.odb" CHECK_PLACED="${flow}/6_final.odb" \
    CHECK_SETTINGS=flow/config.tcl ${openroad_run} scripts/check_floorplan.tcl
}

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

step signoff        sign_off
step scan_shift     scripts/scan_shift.sh "${flow}/6_final.v"
step four_state     scripts/xcheck.sh "${flow}/6_final.v"
step slvt_share     slvt_share
step clock_ss       clock_report SS
step clock_ff       clock_report FF
step floorplan      floorplan_targets

# The late change, when its folder is given
if [ -n "${eco}" ]; then
  step signoff_eco    sign_off_eco
  step scan_shift_eco scripts/scan_shift.sh "${eco}/6_final.v"
  step four_state_eco scripts/xcheck.sh "${eco}/6_final.v"
fi

echo
if [ "${failed}" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
