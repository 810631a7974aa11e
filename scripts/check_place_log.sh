#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_place_log.sh
# Placement log check for divergence
# ----------------------------------------------------------------------
set -uo pipefail

log="${1:?usage: check_place_log.sh 3_gpl.log}"

if [ ! -s "${log}" ]; then
  echo "MISS placement log: ${log} missing or empty"
  exit 1
fi

# A diverged global placement reverts to an earlier snapshot (GPL-0999) and
# still ends as finished, with the cells spread from a high overflow
if grep -E 'GPL-032[34]|GPL-099[89]' "${log}"; then
  echo "MISS global placement: diverged and reverted to a snapshot"
  exit 1
fi

if ! grep -q 'GPL-1001' "${log}"; then
  echo "MISS global placement: no finish line (GPL-1001)"
  exit 1
fi

echo "PASS global placement: finished without divergence"
