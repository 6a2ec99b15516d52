#!/usr/bin/env python3
# Pad pairs with fillers of each width between them, checked with the kit's DRC deck

import argparse
import collections
import os
import shutil
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

PADS = ["In", "Out30mA", "Vdd", "Vss", "IOVdd", "IOVss"]
FILLERS = {1: "sg13g2_Filler200", 2: "sg13g2_Filler400", 5: "sg13g2_Filler1000",
           10: "sg13g2_Filler2000", 20: "sg13g2_Filler4000"}
WIDTHS = [0] + sorted(FILLERS)

PAD_WIDTH = 80.0
CORNER_SIDE = 180.0
BOND_PAD = 70.0

# Each case stands in its own tile, far beyond the reach of any spacing rule
TILE_X = 500.0
TILE_Y = 400.0

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--extra-rules", action="store_true")
parser.add_argument("--report-only", action="store_true")
args = parser.parse_args()

kit_gds = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/gds")
deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")
os.makedirs(args.out, exist_ok=True)
gds_path = os.path.abspath(os.path.join(args.out, "pad_filler_test.gds"))
drc_dir = os.path.abspath(os.path.join(args.out, "drc_extra" if args.extra_rules else "drc"))

# Cases
# A case is its kind, its cells from west to east and the filler width at the
# joint. Lone cells give each cell's own markers, which are taken off
# the pairs so that only the markers of the joint remain.
cases = []
for name in PADS:
    cases.append(("lone", [name], None))
    cases.append(("lone", [name + "~"], None))
cases.append(("lone", ["Corner"], None))
for left in PADS:
    for right in PADS:
        for width in WIDTHS:
            cases.append(("pair", [left, right], width))
for name in PADS:
    for side in [name, name + "~"]:
        for width in WIDTHS:
            cases.append(("pair", ["Corner", side], width))

# A trailing ~ marks a pad mirrored west to east, which puts its own east
# edge against the corner. Between two pads both orders cover this.
def cell_name(name):
    name = name.rstrip("~")
    return "sg13g2_Corner" if name == "Corner" else "sg13g2_IOPad" + name

def cell_width(name):
    return CORNER_SIDE if name == "Corner" else PAD_WIDTH

def case_origin(index):
    columns = len(WIDTHS)
    return db.DPoint((index % columns) * TILE_X, (index // columns) * TILE_Y + BOND_PAD)

# Test layout
if not args.report_only:
    layout = db.Layout()
    layout.read(os.path.join(kit_gds, "sg13g2_io.gds"))
    layout.read(os.path.join(kit_gds, "bondpad_70x70.gds"))
    top = layout.create_cell("pad_filler_test")
    bond_pad = layout.cell("bondpad_70x70").cell_index()
    for index, (kind, cells, width) in enumerate(cases):
        origin = case_origin(index)
        x = origin.x
        for position, name in enumerate(cells):
            if position == 1 and width:
                filler = layout.cell(FILLERS[width]).cell_index()
                top.insert(db.DCellInstArray(filler, db.DTrans(x, origin.y)))
                x += width
            master = layout.cell(cell_name(name)).cell_index()
            if name.endswith("~"):
                placement = db.DTrans(db.DTrans.M90, x + cell_width(name), origin.y)
            else:
                placement = db.DTrans(x, origin.y)
            top.insert(db.DCellInstArray(master, placement))
            if name != "Corner":
                offset = (PAD_WIDTH - BOND_PAD) / 2
                top.insert(db.DCellInstArray(bond_pad, db.DTrans(x + offset, origin.y - BOND_PAD)))
            x += cell_width(name)
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(gds_path, options)

# DRC with the main deck and the recommended rules, as in sign-off, and
# without density. Each of the deck's processes gets one thread.
if not args.report_only:
    command = [sys.executable, deck, f"--path={gds_path}", "--topcell=pad_filler_test",
               f"--run_dir={drc_dir}", f"--mp={args.threads}", "--density_thr=1", "--no_density"]
    if not args.extra_rules:
        command.append("--disable_extra_rules")
    shutil.rmtree(drc_dir, ignore_errors=True)
    log_path = os.path.join(args.out, os.path.basename(drc_dir) + ".log")
    start = time.time()
    with open(log_path, "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=False)
    print(f"DRC took {time.time() - start:.0f} s")

    # The runner exits 1 on any marker, so a table that crashed is found in the log
    with open(log_path) as log:
        if "generated an exception" in log.read():
            sys.exit(f"a DRC table failed, see {log_path}")

reports = [name for name in os.listdir(drc_dir) if name.endswith(".lyrdb")]
if len(reports) != 1:
    sys.exit(f"expected one DRC report in {drc_dir}, found {len(reports)}")
report = rdb.ReportDatabase("")
report.load(os.path.join(drc_dir, reports[0]))

# Markers by case
def nanometres(value):
    return int(round(value * 1000))

def value_box(value):
    for test, get in [("is_polygon", "polygon"), ("is_edge_pair", "edge_pair"),
                      ("is_box", "box"), ("is_edge", "edge"), ("is_path", "path")]:
        if getattr(value, test)():
            return getattr(value, get)().bbox()
    return None

# A deep run keeps a marker that lies wholly inside one kit cell in that cell,
# with a single example placement, so such markers are counted by cell and
# given to no case.
markers = collections.defaultdict(collections.Counter)
inner = collections.Counter()
recommended = set()
for item in report.each_item():
    category = report.category_by_id(item.category_id())
    rule = category.name()
    if "recommend" in category.description.lower():
        recommended.add(rule)
    cell = report.cell_by_id(item.cell_id()).name()
    if cell != "pad_filler_test":
        inner[f"{rule} in {cell}"] += 1
        continue
    for value in item.each_value():
        box = value_box(value)
        if box is None:
            continue
        center = box.center()
        column = int(center.x // TILE_X)
        row = int((center.y + BOND_PAD) // TILE_Y)
        index = row * len(WIDTHS) + column
        origin = case_origin(index)
        local = box.moved(-origin.x, -origin.y)
        key = (rule, *(nanometres(side) for side in
                       [local.left, local.bottom, local.right, local.top]))
        markers[index][key] += 1

lone = {cases[index][1][0]: markers[index] for index in range(len(cases))
        if cases[index][0] == "lone"}

def joint_markers(index):
    kind, cells, width = cases[index]
    own = collections.Counter(lone[cells[0]])
    shift = nanometres(cell_width(cells[0]) + width)
    for (rule, left, bottom, right, top), count in lone[cells[1]].items():
        own[(rule, left + shift, bottom, right + shift, top)] += count
    rules = collections.Counter()
    for key, count in markers[index].items():
        extra = count - own.get(key, 0)
        if extra > 0:
            rules[key[0]] += extra
    return rules

# Table
# The narrowest width is the one from which no rule fails at any wider width,
# leaving out the rules that the deck calls recommended.
rows = []
for index in range(len(cases)):
    kind, cells, width = cases[index]
    if kind != "pair" or width != 0:
        continue
    texts = []
    narrowest = None
    for step, width in enumerate(WIDTHS):
        rules = joint_markers(index + step)
        texts.append(", ".join(f"{rule} {count}" for rule, count in sorted(rules.items())) or "clean")
        if set(rules) - recommended:
            narrowest = None
        elif narrowest is None:
            narrowest = width
    rows.append([f"{cells[0]} | {cells[1]}"] + texts + ["none" if narrowest is None else f"{narrowest} um"])

header = ["pair"] + [f"{width} um" for width in WIDTHS] + ["narrowest"]
sizes = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
lines = ["  ".join(text.ljust(size) for text, size in zip(row, sizes)).rstrip()
         for row in [header, ["-" * size for size in sizes]] + rows]

own = collections.Counter()
for found in lone.values():
    for key, count in found.items():
        own[key[0]] += count
lines.append("")
lines.append("markers of the lone cells, taken off every pair: " +
             (", ".join(f"{rule} {count}" for rule, count in sorted(own.items())) or "none"))
lines.append("markers inside a kit cell, in every case: " +
             (", ".join(f"{rule} {count}" for rule, count in sorted(inner.items())) or "none"))
lines.append("recommended rules: " + (", ".join(sorted(recommended)) or "none"))
table = "\n".join(lines)
print(table)
with open(os.path.join(args.out, os.path.basename(drc_dir) + "_table.txt"), "w") as output:
    output.write(table + "\n")
