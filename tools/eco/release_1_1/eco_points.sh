#!/bin/bash
# Lists the register inputs whose function differs between two netlists of
# cbfb_chip, one "INSTANCE PIN" a line, by a register-paired equivalence check
# Usage: tools/eco_points.sh OLD.v NEW.v OUT
set -euo pipefail

old=$(readlink -f "$1")
new=$(readlink -f "$2")
out=$(readlink -f -m "$3")
threads=${THREADS:-4}

kit=$(readlink -f "$PDK_ROOT")/ihp-sg13g2/libs.ref
liberty="'$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib', '$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib'"
for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist; do
    liberty="$liberty, '$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib'"
done

# The checker refuses links and inputs in its own folder.
work=$(dirname "$out")/eco_points
rm -rf "$work"
mkdir -p "$work/in"
cp "$old" "$work/in/old.v"
cp "$new" "$work/in/new.v"
cat > "$work/job.yaml" <<YAML
input_paths: [in/old.v, in/new.v]
verilog_design1_top: cbfb_chip
verilog_design2_top: cbfb_chip
liberty_files: [$liberty]
registers: paired
mode: strict
clock: [core_clk, adca_dco, adcb_dco, ctl_clk]
control_rule: off
logic_that_cancels: allow
constants: {scan_en: 0}
threads: $threads
budget_wall_s: 600
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
case $status in
    0)
        : > "$out"
        echo "eco points: the netlists are equal"
        exit 0
        ;;
    1)
        ;;
    *)
        tail -20 eqcheck.out
        echo "eco points: the check gave no answer (exit $status)"
        exit 1
        ;;
esac

# The diagnosis line names the first points that differ, and the report the
# first sixteen; a caller repeats the check until none is left.
python3 - eqcheck.out report.json "$out" <<'PYTHON'
import json, re, sys
text = open(sys.argv[1]).read()
report = json.load(open(sys.argv[2]))
points = set()
match = re.search(r"points that differ, with registers paired by name or behaviour \((\d+)\): (.*)", text)
if match:
    for point in match.group(2).split(" and ")[0].split(","):
        points.add(point.strip())
for difference in report.get("comparison", {}).get("differences", []):
    points.add(difference["candidate"])
if not points:
    sys.exit("eco points: the check found a difference but named no point")
pins = {"data": "D"}
lines = []
for point in sorted(points):
    name, _, kind = point.rpartition(":")
    if kind not in pins:
        sys.exit(f"eco points: no pin for the point kind {kind} of {name}")
    lines.append(f"{name} {pins[kind]}\n")
open(sys.argv[3], "w").writelines(lines)
total = match.group(1) if match else "?"
print(f"eco points: {len(lines)} of {total} differing register inputs named")
PYTHON
