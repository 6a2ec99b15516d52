#!/usr/bin/env python3
"""Count the markers of each rule in the DRC result databases of a run folder."""

import collections
import glob
import sys
import xml.etree.ElementTree as ElementTree

folder = sys.argv[1]
databases = sorted(glob.glob(f"{folder}/**/*.lyrdb", recursive=True))
if not databases:
    raise SystemExit(f"no result database in {folder}")

total = 0
for database in databases:
    root = ElementTree.parse(database).getroot()
    rules = [category.findtext("name") for category in root.iter("category")]
    markers = collections.Counter(item.findtext("category").strip("'") for item in root.iter("item"))
    total += sum(markers.values())
    print(f"{database}: {len(rules)} rules, {sum(markers.values())} markers")
    for rule, count in sorted(markers.items()):
        print(f"  {rule}: {count}")
print(f"total markers: {total}")
