#!/usr/bin/env bash
# ============================================================
# check_reset_x.sh
# Four-state reset check of the sldc RTL
# ============================================================

# Usage: scripts/check_reset_x.sh [rtl_dir [build_dir]]
# Exit status 1 means the check failed, 2 that a tool did not run.

set -uo pipefail
cd "$(dirname "$0")/.."

rtl_dir=${1:-rtl}
build=${2:-build/reset_x}

tool_error() {
  echo "$1"
  [[ -f ${2:-} ]] && tail -n 20 "$2"
  echo "check_reset_x: FAIL"
  exit 2
}

# ------------------------------------------------------------
# Inputs
# ------------------------------------------------------------

[[ -n ${PDK_ROOT:-} ]] || tool_error "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_lib=$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in "$cell_lib" "$sram_lib" "${models[@]}"; do
  [[ -f $file ]] || tool_error "missing kit file $file"
done

sources=$(python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + name.removeprefix("rtl"))
' "$rtl_dir") || tool_error "cannot read the file list of design.json"
for file in $sources; do
  [[ -f $file ]] || tool_error "missing source $file"
done

mkdir -p "$build"
rm -f "$build"/sldc_rtl.v "$build"/reset_x.vvp "$build"/sim.log

# ------------------------------------------------------------
# RTL to Verilog
# ------------------------------------------------------------

# Icarus 13 rejects parts of the RTL (named struct assignment patterns,
# an enum assigned from a conditional, a member of a struct array
# element), so the testbench runs on the Yosys elaboration instead. The
# hierarchy is kept and proc is the only pass besides the bit-wise mux
# lowering that write_verilog needs, so every flop keeps its reset.
# Assertions are left out, since the Yosys front end cannot elaborate
# the temporal ones of release 1.1 and the check is of reset values.
yosys -q -l "$build/yosys.log" -p "
  read_liberty -lib $cell_lib $sram_lib
  read_slang $(echo $sources) --top sldc --keep-hierarchy --ignore-assertions
  proc
  bwmuxmap
  write_verilog -noattr $build/sldc_rtl.v
" > /dev/null 2>&1 || tool_error "yosys failed" "$build/yosys.log"

# ------------------------------------------------------------
# Simulation
# ------------------------------------------------------------

iverilog -g2012 -o "$build/reset_x.vvp" -s reset_x_tb \
  tests/reset_x_tb.sv "$build/sldc_rtl.v" "${models[@]}" \
  > "$build/iverilog.log" 2>&1 || tool_error "iverilog failed" "$build/iverilog.log"

timeout 60 vvp -n "$build/reset_x.vvp" > "$build/sim.log" 2>&1 \
  || tool_error "vvp failed" "$build/sim.log"

# ------------------------------------------------------------
# Verdict
# ------------------------------------------------------------

results=$(sed -n 's/^reset_x: \([a-z_]* *\(PASS\|FAIL\) .*\)/\1/p' "$build/sim.log")
[[ -n $results ]] && echo "$results"

outputs=$(grep -cE '^(in_ready|in_room|out_valid|stat_valid|ring_out) ' <<< "$results")
errors=$(grep -ciE '^(error|fatal)|assert' "$build/sim.log")

status=0
if [[ $outputs -ne 5 ]]; then
  echo "only $outputs of 5 outputs reported"
  status=1
fi
if [[ $errors -ne 0 ]]; then
  echo "$errors simulator errors in $build/sim.log"
  status=1
fi
grep -qx 'reset_x: PASS' "$build/sim.log" || status=1

if [[ $status -eq 0 ]]; then
  echo "check_reset_x: PASS"
else
  echo "check_reset_x: FAIL"
fi
exit $status
