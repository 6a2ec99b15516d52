#!/bin/bash
# Proves a netlist of cbfb_chip equal to the RTL
set -euo pipefail

netlist=$(readlink -f "${1:-build/cbfb_chip/synth.v}")
threads=${THREADS:-4}
budget=${EQCHECK_BUDGET_S:-3600}
stages=$(readlink -f build/cbfb_chip/synth/stages)

kit=$(readlink -f "$PDK_ROOT")/ihp-sg13g2/libs.ref
libraries=(
    "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
)

# The checker refuses links and inputs in its own folder, so it runs in the
# real build folder with its inputs one level below.
work=$(readlink -f build)/cbfb_chip/eqcheck
rm -rf "$work"
mkdir -p "$work/in"

# Reference without the scan outputs, which the RTL ties low. Every pad stays,
# as synthesis keeps the instantiated kit cells.
gatesyn ref --top cbfb_chip ${libraries[@]/#/--lib } --remove-port scan_out --all-boxes \
    --findings "$work/in/reference.found" -o "$work/in/reference.v" -f rtl/files.f

# Netlist copy without the scan outputs
python3 - "$netlist" "$work/in/netlist.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r"module\s+cbfb_chip\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in head.group(1).split(",") if p.strip() != "scan_out"]
text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
text, count = re.subn(r"\boutput(\s*\[1:0\]\s*)scan_out\s*;", r"wire\1scan_out;", text)
if count != 1:
    sys.exit("scan_out is not declared as a two-bit output")
open(sys.argv[2], "w").write(text)
PYTHON

cp -r "$stages" "$work/in/stages"

# An x in the reference may be any value where synthesis found undefined logic
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/reference.found"; then
    golden_x=dont_care
fi

liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
    tools/eqcheck.yaml.in > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
