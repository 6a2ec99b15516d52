"""TopMetal2 spacing check of the GDS stage's output. A TopMetal2 line must
keep 5 um from any line wider than 5 um where the two run side by side for
more than 50 um (the kit's TM2.bR)."""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--add-box", nargs=4, type=float, action="append", default=[],
                    metavar=("X1", "Y1", "X2", "Y2"),
                    help="insert a TopMetal2 box (um) into the top cell before the check, "
                         "to see it fail; the file is not changed")
args = parser.parse_args()

SPACE = 5.0
WIDE = 5.0
RUN = 50.0

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
drawing = layout.layer(134, 0)

for box in args.add_box:
    top.shapes(drawing).insert(db.DBox(*box))


def um(value):
    return int(round(value / layout.dbu))


topmetal2 = db.Region(top.begin_shapes_rec(drawing))
topmetal2.merge()

# Lines wider than 5 um are what is left after shrinking by half that width
# and growing back.
wide = topmetal2.sized(-um(WIDE / 2)).sized(um(WIDE / 2))

# With KLayout's default shielding, a separation of TopMetal2 from its own
# wide part reports no pair in which both lines are wide: each line's own
# edges hide the pair. So every pair closer than 5 um over the run is taken,
# and a pair is kept when one of its two lines is wide.
pairs = topmetal2.space_check(um(SPACE), False, db.Metrics.Euclidian, None, um(RUN) + 1, None)
markers = []
for pair in pairs.each():
    gap = db.Region(pair.polygon(0)).sized(2)
    if not (gap & wide).is_empty():
        markers.append(pair)

if markers:
    for pair in markers[:10]:
        centre = pair.bbox().center()
        print(f"gds topmetal2: {pair.distance() * layout.dbu:.2f} um over "
              f"{min(pair.first.length(), pair.second.length()) * layout.dbu:.1f} um at "
              f"({centre.x * layout.dbu:.2f}, {centre.y * layout.dbu:.2f}) in {top.name}")
    sys.exit(f"gds topmetal2: {len(markers)} markers under {SPACE:g} um beside a TopMetal2 line "
             f"wider than {WIDE:g} um over a run of more than {RUN:g} um")

print(f"gds topmetal2: every TopMetal2 line keeps {SPACE:g} um from the {wide.count()} lines "
      f"wider than {WIDE:g} um over runs of more than {RUN:g} um ({pairs.count()} closer pairs "
      f"over such runs, none beside a wide line)")
