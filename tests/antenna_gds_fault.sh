#!/bin/bash
# ============================================================
# antenna_gds_fault.sh
# Strict antenna check must fail on a bare macro input
# ============================================================

# bash tests/antenna_gds_fault.sh [WORK_DIR]
# Builds the two layouts of tests/cases/antenna_case.py: a history macro
# with a 200 um Metal4 wire on one input, once bare and once with a
# diode joined on Metal2. The check must fail on the bare one at Metal4
# and pass the one with the diode.

set -euo pipefail

work=${1:-build/antenna_fault}
python=${PYTHON_EXE:-python3}
rm -rf "$work"
mkdir -p "$work"

"$python" tests/cases/antenna_case.py "$work"

status=0
if python3 scripts/check_antenna_gds.py "$work/antenna_bare.gds" antenna_case "$work/bare" \
     --threads 2 > "$work/bare.log" 2>&1; then
  echo "antenna_gds_fault: the check passed a bare macro input under 200 um of Metal4"
  status=1
elif ! grep -q '^check_antenna_gds: FAULT Ant.b_Metal4 ratio' "$work/bare.log"; then
  echo "antenna_gds_fault: the check failed the bare input, but not on Metal4"
  tail -5 "$work/bare.log"
  status=1
else
  echo "antenna_gds_fault: bare input failed as expected"
  grep '^check_antenna_gds: FAULT' "$work/bare.log" | sed 's/^/  /'
fi

if ! python3 scripts/check_antenna_gds.py "$work/antenna_diode.gds" antenna_case "$work/diode" \
       --threads 2 > "$work/diode.log" 2>&1; then
  echo "antenna_gds_fault: the check failed the input with a diode joined on Metal2"
  grep '^check_antenna_gds:' "$work/diode.log" | tail -5
  status=1
else
  echo "antenna_gds_fault: input with its diode passed as expected"
fi
exit $status
