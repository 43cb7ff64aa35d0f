#!/bin/bash
# ============================================================
# round_trip_fault.sh
# Clock report must fail on an overrun capture round trip
# ============================================================

set -euo pipefail

odb=${1:-build/orfs/results/ihp-sg13g2/sldc/base/6_final.odb}
spef=${2:-}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# A 31 ns ring_clk leaves 1 ns for the two wires and the skews, which
# no layout meets.
sed 's/^set ring_clk_period 40.0$/set ring_clk_period 31.0/' constraints/sldc_func.sdc > "$work/short_ring.sdc"
grep -q '^set ring_clk_period 31.0$' "$work/short_ring.sdc"

for sdc in constraints/sldc_func.sdc "$work/short_ring.sdc"; do
  CORNER=slow ODB="$odb" SDC="$sdc" SPEF="$spef" \
    openroad -no_init -no_splash -threads 3 -exit scripts/clock_report.tcl > "$work/report.log" 2>&1 || true
  if ! grep -q "^Capture round trip:" "$work/report.log"; then
    echo "round_trip_fault: no round trip reported with $sdc"
    tail -5 "$work/report.log"
    exit 1
  fi
  grep "^Capture round trip:" "$work/report.log"
  overrun=$(grep -c "FAULT: the capture round trip overruns" "$work/report.log" || true)
  if [[ $sdc == constraints/* && $overrun -ne 0 ]]; then
    echo "round_trip_fault: the round trip overruns with the block's own constraints"
    exit 1
  fi
  if [[ $sdc != constraints/* && $overrun -ne 1 ]]; then
    echo "round_trip_fault: the report passed a 31 ns ring_clk"
    exit 1
  fi
done
echo "round_trip_fault: the overrun at a 31 ns ring_clk was reported"
