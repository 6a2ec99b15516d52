#!/bin/bash
# Proves a netlist of cbfb_chip equal to the RTL while scan shift is off
set -euo pipefail

netlist=$(readlink -f "${1:-build/cbfb_chip/synth.v}")
threads=${THREADS:-4}
budget=${EQCHECK_BUDGET_S:-600}

kit=$(readlink -f "$PDK_ROOT")/ihp-sg13g2/libs.ref
cells="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
pads="$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
memories=(
    "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
)

# The checker refuses links and inputs in its own folder, so each netlist
# gets a real folder of its own with the inputs one level below.
work=$(readlink -f build)/cbfb_chip/eqcheck/$(basename "$netlist" .v)
rm -rf "$work"
mkdir -p "$work/in"

# Reference without the scan outputs, with every pad kept as in the netlist
gatesyn ref --top cbfb_chip --lib "$cells" --lib "$pads" ${memories[@]/#/--lib } \
    --remove-port scan_out --all-boxes --threads "$threads" \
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

# Pad models
# The checker reads a pad from the Liberty as a black box, so a constant on
# scan_en would stop at its pad and leave every scan enable free. Both designs
# get these models instead, which pass the signal through as the Liberty
# functions do (p2c = pad, pad = c2p). The supply pads stay empty boxes.
cat > "$work/in/pads.v" <<'VERILOG'
module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut30mA (input c2p, output pad);
  assign pad = c2p;
endmodule

(* blackbox *) module sg13g2_IOPadVdd ();
endmodule

(* blackbox *) module sg13g2_IOPadVss ();
endmodule

(* blackbox *) module sg13g2_IOPadIOVdd ();
endmodule

(* blackbox *) module sg13g2_IOPadIOVss ();
endmodule
VERILOG

# An x in the reference is held to one value, the stricter reading
golden_x=free

liberty=$(printf "'%s', " "$cells" "${memories[@]}")
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
    tools/eqcheck.yaml.in > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
