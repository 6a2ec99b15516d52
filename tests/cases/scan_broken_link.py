#!/usr/bin/env python3
"""Writes a copy of a stitched netlist in which one flop of chain 0 skips the flop before it."""
import re
import sys

chain_file, netlist = sys.argv[1], sys.argv[2]
flops = []
for line in open(chain_file):
    fields = line.split()
    if len(fields) == 4 and fields[0] == "0" and fields[2] == "flop":
        flops.append(fields[3])
if len(flops) < 4:
    sys.exit("chain 0 is too short to break")

# The flop at the middle of the chain takes the scan data of its predecessor
target = flops[len(flops) // 2]
skipped = flops[len(flops) // 2 - 1]
text = open(netlist).read()


def instance(name):
    pattern = re.compile(r"^\s*sg13g2_\w+\s+\\?" + re.escape(name) + r"\s*\((.*?)\);", re.M | re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"{name} is not in {netlist}")
    return match


scan_data = re.search(r"\.SCD\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)", instance(skipped).group(1))
if not scan_data:
    sys.exit(f"{skipped} has no scan data pin")
match = instance(target)
body, count = re.subn(r"\.SCD\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)", lambda _: f".SCD({scan_data.group(1)})", match.group(1))
if count != 1:
    sys.exit(f"{target} has {count} scan data pins")
sys.stdout.write(text[:match.start(1)] + body + text[match.end(1):])
print(f"chain 0: {target} now skips {skipped}", file=sys.stderr)
