#!/bin/bash
# ============================================================
# open_net_fault.sh
# Routing and timing repairs of 1.2 must fail on an open net
# ============================================================

# ODB is a routed database of release 1.2 after its first timing pass
# (5_6_timing.odb), SDC its constraints. One signal net far from any
# change loses its wires and its guides. Round 1 of the routing repair,
# given one marker elsewhere, and the timing repair must then both stop
# on that net (FLW 963 and FLW 973). The timing repair runs only if the
# database still has something to repair; it takes about 40 minutes at
# four threads.

set -euo pipefail

odb=${1:-build/orfs/results/ihp-sg13g2/sldc/lp/5_6_timing.odb}
sdc=${2:-build/orfs/results/ihp-sg13g2/sldc/lp/5_1_grt.sdc}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
export FLOW_DIR=flow LP_DIR=flow/lp RESULTS_DIR=$work REPORTS_DIR=$work \
       MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5

# The planted net is the first two-pin net of lane 3's counters with
# wires; the marker stands on a pin of the first such net of lane 0.
# Names are kept as the database holds them, brackets escaped.
cat > "$work/plant.tcl" <<TCL
read_db $odb
set block [ord::get_db_block]
proc two_pin {block prefix} {
  foreach net [\$block getNets] {
    if {[string first \$prefix [\$net getName]] != 0 || [\$net isSpecial]} continue
    if {[\$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [\$net getITerms]] == 2 && [\$net getWire] ne "NULL"} {
      return \$net
    }
  }
  error "no two-pin net under \$prefix"
}
set open [two_pin \$block {lane_slot\[3\].lane_unit/counters/}]
set marked [two_pin \$block {lane_slot\[0\].lane_unit/counters/}]
odb::dbWire_destroy [\$open getWire]
\$open clearGuides
set box [[lindex [\$marked getITerms] 0] getBBox]
set dbu [\$block getDbUnitsPerMicron]
set x [expr {[\$box xMin] / double(\$dbu)}]
set y [expr {[\$box yMin] / double(\$dbu)}]
set report [open $work/marker.rpt w]
puts \$report "violation type: Short"
puts \$report "\tsrcs: net:[\$marked getName]"
puts \$report [format "\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer Metal2" \$x \$y [expr {\$x + 0.2}] [expr {\$y + 0.2}]]
close \$report
puts "planted: [\$open getName] open, marker on [\$marked getName]"
write_db $work/5_route.odb
TCL
openroad -no_init -no_splash -exit "$work/plant.tcl" > "$work/plant.log" 2>&1
grep planted "$work/plant.log" || { tail -5 "$work/plant.log"; exit 1; }
open_net=$(grep -o 'planted: [^ ]*' "$work/plant.log" | cut -d' ' -f2)
cp "$work/5_route.odb" "$work/planted.odb"

# routing repair, one round on the marker
if LP_DRC_DB=5_route.odb LP_DRC_REPORT=marker.rpt LP_DRC_ROUND=1 \
     openroad -no_init -no_splash -threads 4 -exit flow/lp/drc_repair.tcl > "$work/drc.log" 2>&1; then
  echo "open_net_fault: the routing repair passed a database with an open net"
  exit 1
fi
if ! grep -q "FLW-0963.*left without wires" "$work/drc.log"; then
  echo "open_net_fault: the routing repair failed without naming an open net"
  tail -5 "$work/drc.log"
  exit 1
fi
grep "FLW-0963" "$work/drc.log"

# timing repair on the planted database
cp "$work/planted.odb" "$work/5_route.odb"
LP_EXTRACT_DB=5_route.odb openroad -no_init -no_splash -threads 4 -exit flow/lp/extract_corners.tcl \
  > "$work/extract.log" 2>&1
if LP_TIMING_DB=5_route.odb LP_TIMING_SDC=$sdc LP_TIMING_REPORT=timing_drc.rpt \
     openroad -no_init -no_splash -threads 4 -exit flow/lp/eco_timing.tcl > "$work/timing.log" 2>&1; then
  echo "open_net_fault: the timing repair passed a database with an open net"
  grep "FLW-097[12]" "$work/timing.log" || true
  exit 1
fi
if ! grep -q "FLW-0973.*without wires" "$work/timing.log"; then
  echo "open_net_fault: the timing repair failed without naming an open net"
  tail -5 "$work/timing.log"
  exit 1
fi
grep "FLW-097[123]" "$work/timing.log"
echo "open_net_fault: both repairs stopped on the planted open net $open_net"
