#!/bin/bash
# Cones of a functional change: the changed register inputs of NEW.v against
# OLD.v, found by random patterns and then by equivalence checks of OLD.v with
# the cones copied in, until that netlist equals NEW.v
# Usage: tools/eco_cones.sh OLD.v NEW.v OUT_DIR LIBERTY...
set -euo pipefail

old=$1
new=$2
out=$3
shift 3
mkdir -p "$out"
liberty=()
for file in "$@"; do
    liberty+=(--liberty "$file")
done

: > "$out/points.txt"
for round in 1 2 3 4 5 6 7 8; do
    python3 eco/cones.py "${liberty[@]}" --old "$old" --new "$new" --points "$out/points.txt" \
        --tcl "$out/cones.tcl" --report "$out/cones.txt" --netlist "$out/patched.v" > /dev/null
    tools/eco_points.sh "$out/patched.v" "$new" "$out/round_points.txt"
    if [ ! -s "$out/round_points.txt" ]; then
        echo "eco cones: the patched netlist equals the new one after round $round"
        cat "$out/cones.txt"
        exit 0
    fi
    before=$(wc -l < "$out/points.txt")
    sort -u "$out/points.txt" "$out/round_points.txt" -o "$out/points.txt"
    if [ "$(wc -l < "$out/points.txt")" -eq "$before" ]; then
        echo "eco cones: round $round found no new differing input"
        exit 1
    fi
done
echo "eco cones: the patched netlist still differs after 8 rounds"
exit 1
