#!/usr/bin/env bash
# ============================================================
# run_mutant.sh
# Release 1.1 bench runs of one RTL mutant
# ============================================================

# Usage: scripts/run_mutant.sh [-j jobs] [--no-assert] patch work_dir
# The patch applies to build/eco1/src (make eco1-sources), and work_dir is
# emptied first. A run that stops on a failed RTL assertion counts as a
# bench failure, and --no-assert leaves the assertions out, as sign-off's
# mutant runs do.
# Exit status 0 means the mutant passed every bench run, 1 that the bench
# caught it, and 2 that a build or run did not execute or the unmutated
# RTL failed its own bench.

set -uo pipefail
cd "$(dirname "$0")/.."

jobs=4
assertions=--assert
while [[ ${1:-} == -* ]]; do
  case $1 in
    -j)          jobs=${2:-}; shift $(( $# > 1 ? 2 : 1 )) ;;
    --no-assert) assertions=--no-assert; shift ;;
    *)           break ;;
  esac
done
if [[ $# -ne 2 || ! $jobs =~ ^[1-9][0-9]*$ ]]; then
  echo "usage: scripts/run_mutant.sh [-j jobs] [--no-assert] patch work_dir"
  exit 2
fi
patch_file=$(realpath "$1")
work=$2

tool_error() {
  echo "$1"
  [[ -f ${2:-} ]] && tail -n 20 "$2"
  echo "run_mutant: ERROR"
  exit 2
}

# ------------------------------------------------------------
# Inputs
# ------------------------------------------------------------

source_dir=build/eco1/src
design=eco/design.json
[[ -f $patch_file ]] || tool_error "missing patch $1"
[[ -d $source_dir/rtl && -d $source_dir/tb ]] || tool_error "missing $source_dir, run make eco1-sources"
[[ -f $design ]] || tool_error "missing $design"
[[ -n ${PDK_ROOT:-} ]] || tool_error "PDK_ROOT is not set"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
for file in "${models[@]}"; do
  [[ -f $file ]] || tool_error "missing kit file $file"
done

# design and bench files, bench top, clock period, one line a run
read_design() {
  python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
item = sys.argv[2]
if item == "files":
    print("\n".join(design["files"] + bench["files"]))
elif item == "top":
    print(bench["top"])
elif item == "period":
    print(design["clocks"][0]["period_ns"])
elif item == "runs":
    print("\n".join(bench["plusargs"]))
' "$design" "$1"
}
files=$(read_design files) || tool_error "cannot read the files of $design"
bench_top=$(read_design top) || tool_error "cannot read the bench top of $design"
period=$(read_design period) || tool_error "cannot read the clock of $design"
mapfile -t runs < <(read_design runs)
[[ ${#runs[@]} -gt 0 ]] || tool_error "no bench runs in $design"
for file in $files; do
  [[ $file == $source_dir/* ]] || tool_error "$file lies outside $source_dir"
  [[ -f $file ]] || tool_error "missing source $file"
done

# ------------------------------------------------------------
# Sources
# ------------------------------------------------------------

rm -rf "$work"
mkdir -p "$work/reference" "$work/mutant"
cp -r "$source_dir" "$work/reference/src"
cp -r "$source_dir" "$work/mutant/src"
cp "$patch_file" "$work/mutant/mutant.patch"

patch -p1 --no-backup-if-mismatch -d "$work/mutant/src" < "$patch_file" > "$work/mutant/patch.log" 2>&1 \
  || tool_error "the patch does not apply to $source_dir" "$work/mutant/patch.log"
diff -rq "$work/reference/src" "$work/mutant/src" > /dev/null \
  && tool_error "the patch leaves $source_dir unchanged"

# The port trace is bound into sldc, so the bench itself stays as it is.
# It samples on the rising edge, as the bench's own port monitor does.
# The inputs that the bench drives are traced as well, because its random
# feed and sink share one generator with choices that follow in_room, so
# a shifted in_room can change the stimulus of the rest of a run.
cat > "$work/port_trace.sv" << 'EOF'
module sldc_port_trace (
  input logic        clk,
  input logic        rst_n,
  input logic        in_valid,
  input logic        in_ready,
  input logic [63:0] in_data,
  input logic [2:0]  in_lane,
  input logic        in_dset,
  input logic        in_last,
  input logic [3:0]  in_room,
  input logic        out_valid,
  input logic        out_ready,
  input logic [63:0] out_data,
  input logic [2:0]  out_lane,
  input logic [7:0]  out_keep,
  input logic        out_last,
  input logic        stat_valid,
  input logic [2:0]  stat_lane,
  input logic [1:0]  stat_kind,
  input logic        stat_ok,
  input logic        stat_crc_err,
  input logic        stat_cmp_err,
  input logic        stat_fmt_err,
  input logic        stat_retry,
  input logic        ring_rst_n,
  input logic        ring_in,
  input logic        ring_shift,
  input logic        ring_capture,
  input logic        ring_update
);
  int    handle;
  int    cycle;
  string path;

  initial begin
    if ($value$plusargs("port_trace=%s", path))
      handle = $fopen(path, "w");
  end

  // cycle, outputs, then the bench's own inputs
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (handle != 0)
      $fwrite(handle, "%0d %b %b %b %0d %h %b %h %b %0d %0d %b%b%b%b%b %b%b %b%b%b%b %b %0d %b%b %h %b\n",
              cycle, in_ready, in_room, out_valid, out_lane, out_keep, out_last, out_data,
              stat_valid, stat_lane, stat_kind, stat_ok, stat_crc_err, stat_cmp_err, stat_fmt_err, stat_retry,
              rst_n, ring_rst_n, ring_in, ring_shift, ring_capture, ring_update,
              in_valid, in_lane, in_dset, in_last, in_data, out_ready);
  end

  final
    if (handle != 0)
      $fclose(handle);
endmodule

bind sldc sldc_port_trace port_trace (.*);
EOF

# ------------------------------------------------------------
# Builds
# ------------------------------------------------------------

# Sign-off's Verilator options, with the kit's own models of the history
# macro and the clock gate cell.
for side in reference mutant; do
  sources=()
  for file in $files; do
    sources+=("$work/$side/src/${file#"$source_dir"/}")
  done
  echo "building $side"
  verilator --binary -j "$jobs" "$assertions" --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --top-module "$bench_top" --Mdir "$work/$side/obj" -o bench \
    "${models[@]}" "${sources[@]}" "$work/port_trace.sv" \
    > "$work/$side/build.log" 2>&1 || tool_error "the $side bench did not build" "$work/$side/build.log"
done

# ------------------------------------------------------------
# Runs
# ------------------------------------------------------------

run_name() {
  local name=${1//+/}
  echo "${name// /,}"
}

: > "$work/runs.txt"
for plusargs in "${runs[@]}"; do
  name=$(run_name "$plusargs")
  for side in reference mutant; do
    echo "$side $name $plusargs" >> "$work/runs.txt"
  done
done

# One run: side, name, plusargs. A time-out or a log without a verdict
# means the run did not execute.
run_one() {
  local side=$1 name=$2
  shift 2
  local log=$work/$side/$name.log
  timeout 300 "$work/$side/obj/bench" +verilator+seed+1 "$@" +period_ns="$period" \
    +port_trace="$work/$side/$name.trace" > "$log" 2>&1
  local status=$?
  if grep -q '%Error: .*Assertion failed' "$log"; then
    return 0
  fi
  if ! grep -qE '^BENCH (PASS|FAIL)' "$log" || [[ $status -ne 0 ]]; then
    echo "$side $name did not complete (exit $status)"
    return 1
  fi
}
export -f run_one
export work period

echo "running ${#runs[@]} runs on both builds, $jobs at a time"
# shellcheck disable=SC2016
xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' _ < "$work/runs.txt" \
  || tool_error "a bench run did not complete"

# ------------------------------------------------------------
# Port comparison
# ------------------------------------------------------------

python3 - "$work" "${runs[@]}" << 'EOF' | tee "$work/report.txt"
import re
import sys
from collections import Counter

work = sys.argv[1]
names = [re.sub(r"\s+", ",", plusargs.replace("+", "")) for plusargs in sys.argv[2:]]
LANES = 4
STIMULUS = ["rst_n/ring", "in_valid", "in_lane", "in_dset/in_last", "in_data", "out_ready"]


def stop(message):
    print(message)
    sys.exit(2)


def verdict(log_text):
    if re.search(r"%Error: .*Assertion failed", log_text):
        return "FAIL (assertion)"
    found = re.search(r"^BENCH (PASS|FAIL).*$", log_text, re.M)
    if not found:
        stop("a bench log holds no verdict")
    return found.group(1)


def bench_counts(log_text):
    counts = {}
    for lane, beats, results in re.findall(r"^lane (\d): (\d+) beats and (\d+) results checked", log_text, re.M):
        counts[int(lane)] = (int(beats), int(results))
    return counts


# Per cycle: the out and stat ports with data outside out_keep masked,
# in_ready and in_room, and the stimulus. Beats are taken transfers.
def read_trace(path):
    ports = {}
    inputs = {}
    stimulus = {}
    beats = []
    results = []
    with open(path) as trace:
        for line in trace:
            field = line.split()
            if len(field) != 19:
                stop(f"unreadable trace line in {path}: {line.strip()}")
            cycle = int(field[0])
            out_valid = field[3] == "1"
            lane, keep, last, data = int(field[4]), int(field[5], 16), field[6], int(field[7], 16)
            stat_valid = field[8] == "1"
            out_ready = field[18] == "1"
            mask = 0
            for byte in range(8):
                if keep >> byte & 1:
                    mask |= 0xFF << (8 * byte)
            beat = (lane, keep, last, data & mask) if out_valid else None
            result = (int(field[9]), int(field[10]), field[11]) if stat_valid else None
            ports[cycle] = (beat, out_ready if out_valid else None, result)
            inputs[cycle] = (field[1], field[2])
            offered = field[14] == "1"
            stimulus[cycle] = (field[12] + field[13], field[14], field[15] if offered else "-",
                               field[16] if offered else "-", field[17] if offered else "-", field[18])
            if out_valid and out_ready:
                beats.append((cycle, beat))
            if stat_valid:
                results.append((cycle, result))
    return ports, inputs, stimulus, beats, results


def shift_text(shifts):
    moved = Counter({delay: count for delay, count in shifts.items() if delay != 0})
    if not moved:
        return "none moved"
    text = f"{sum(moved.values())} moved by {min(moved):+d} to {max(moved):+d} cycles"
    if len(moved) <= 6:
        text += " (" + ", ".join(f"{delay:+d}: {count}" for delay, count in sorted(moved.items())) + ")"
    return text


# Items are paired in order per lane. Pairs whose cycles both lie ahead of
# the first stimulus difference show the mutant's own timing.
def compare(kind, reference, mutant, divide):
    same_order = [item for _, item in reference] == [item for _, item in mutant]
    lines = []
    lanes_same = True
    early_total = early_moved = 0
    late_shifts = Counter()
    for lane in range(LANES):
        ref_lane = [(cycle, item) for cycle, item in reference if item[0] == lane]
        mut_lane = [(cycle, item) for cycle, item in mutant if item[0] == lane]
        early = Counter()
        for index, (ref_item, mut_item) in enumerate(zip(ref_lane, mut_lane)):
            if ref_item[1] != mut_item[1]:
                lanes_same = False
                lines.append(f"    lane {lane}: item {index} differs, cycle {ref_item[0]} vs {mut_item[0]}")
                break
            delay = mut_item[0] - ref_item[0]
            if max(ref_item[0], mut_item[0]) < divide:
                early[delay] += 1
            else:
                late_shifts[delay] += 1
        if len(ref_lane) != len(mut_lane):
            lanes_same = False
            lines.append(f"    lane {lane}: {len(ref_lane)} vs {len(mut_lane)}")
        early_total += sum(early.values())
        if any(early[delay] for delay in early if delay != 0):
            early_moved += 1
            lines.append(f"    lane {lane}, same stimulus: {sum(early.values())}, {shift_text(early)}")
    late_total = sum(late_shifts.values())
    head = f"  {kind}: {len(reference)} vs {len(mutant)}, "
    head += "same per lane" if lanes_same else "content differs per lane"
    head += ", same interleaving" if same_order else ", interleaving differs"
    head += f"; {early_total} under the same stimulus"
    if not early_moved:
        head += ", none moved"
    if late_total:
        head += f"; {late_total} after it divides, {shift_text(late_shifts)}"
    return [head] + lines


caught = 0
print()
for name in names:
    logs = {}
    traces = {}
    for side in ("reference", "mutant"):
        with open(f"{work}/{side}/{name}.log") as log:
            logs[side] = log.read()
        traces[side] = read_trace(f"{work}/{side}/{name}.trace")

        # The trace must see exactly the beats and results that the bench
        # checked. A failed run may stop before its summary.
        if verdict(logs[side]) != "PASS":
            continue
        beats, results = traces[side][3], traces[side][4]
        counts = bench_counts(logs[side])
        if sorted(counts) != list(range(LANES)):
            stop(f"{side} {name}: the bench log has no count for every lane")
        for lane, checked in counts.items():
            traced = (sum(1 for _, beat in beats if beat[0] == lane), sum(1 for _, result in results if result[0] == lane))
            if traced != checked:
                stop(f"{side} {name}: lane {lane} traced {traced}, bench checked {checked}")

    reference_verdict = verdict(logs["reference"])
    mutant_verdict = verdict(logs["mutant"])
    if reference_verdict != "PASS":
        stop(f"reference {name}: BENCH {reference_verdict}, so the comparison is void")
    caught += mutant_verdict != "PASS"

    ref_ports, ref_inputs, ref_stimulus, ref_beats, ref_results = traces["reference"]
    mut_ports, mut_inputs, mut_stimulus, mut_beats, mut_results = traces["mutant"]
    span = sorted(set(ref_ports) | set(mut_ports))
    differ = [cycle for cycle in span if ref_ports.get(cycle) != mut_ports.get(cycle)]
    input_differ = [cycle for cycle in span if ref_inputs.get(cycle) != mut_inputs.get(cycle)]
    divide = next((cycle for cycle in span if ref_stimulus.get(cycle) != mut_stimulus.get(cycle)), max(span, default=0) + 1)

    print(f"{name}: bench {reference_verdict} unmutated, {mutant_verdict} mutant")
    if mutant_verdict != "PASS":
        for line in re.findall(r"^(?:ERROR |BENCH FAIL|.*%Error: .*Assertion failed).*$", logs["mutant"], re.M)[:3]:
            print(f"  {line}")
    text = f"  cycles {max(ref_ports, default=0)} vs {max(mut_ports, default=0)}, out/stat differ in {len(differ)} cycles"
    text += f" (first {differ[0]})" if differ else ""
    text += f", in_ready/in_room in {len(input_differ)}" + (f" (first {input_differ[0]})" if input_differ else "")
    print(text)
    if divide <= max(span, default=0):
        signals = [STIMULUS[i] for i in range(len(STIMULUS))
                   if (ref_stimulus.get(divide) or ("",) * 6)[i] != (mut_stimulus.get(divide) or ("",) * 6)[i]]
        print(f"  stimulus same up to cycle {divide - 1}, then {', '.join(signals)} differ")
    else:
        print("  stimulus same throughout")
    print("\n".join(compare("out beats", ref_beats, mut_beats, divide)))
    print("\n".join(compare("stat results", ref_results, mut_results, divide)))

print()
if caught:
    print(f"run_mutant: CAUGHT in {caught} of {len(names)} runs")
else:
    print(f"run_mutant: SURVIVES all {len(names)} runs")
EOF
[[ ${PIPESTATUS[0]} -eq 0 ]] || tool_error "the port comparison did not complete"

# ------------------------------------------------------------
# Verdict
# ------------------------------------------------------------

grep -q '^run_mutant: SURVIVES' "$work/report.txt" && exit 0
grep -q '^run_mutant: CAUGHT' "$work/report.txt" && exit 1
tool_error "no verdict in $work/report.txt"

