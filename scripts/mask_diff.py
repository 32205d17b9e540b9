#!/usr/bin/env python3
"""Flattened comparison of two GDS files, mask layer by mask layer."""
import argparse
import sys

import klayout.db as db

# Drawing layers of the kit's masks, from the wells up.
LAYERS = {
    "nwell": (64, 20), "diff": (65, 20), "tap": (65, 44), "poly": (66, 20), "licon1": (66, 44),
    "li1": (67, 20), "mcon": (67, 44), "met1": (68, 20), "via": (68, 44), "met2": (69, 20), "via2": (69, 44),
    "met3": (70, 20), "via3": (70, 44), "met4": (71, 20), "via4": (71, 44), "met5": (72, 20),
    "nsdm": (93, 44), "psdm": (94, 20), "hvtp": (78, 44), "npc": (95, 20),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("result")
    parser.add_argument("--may-change", default="", help="comma-separated layers that may differ")
    args = parser.parse_args()
    allowed = {name for name in args.may_change.split(",") if name}
    unknown = allowed - set(LAYERS)
    if unknown:
        sys.exit(f"mask_diff: unknown layers {', '.join(sorted(unknown))}")
    layouts = []
    for path in (args.start, args.result):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    failures = 0
    for name, (layer, datatype) in LAYERS.items():
        regions = []
        for layout in layouts:
            region = db.Region(layout.top_cell().begin_shapes_rec(layout.layer(layer, datatype)))
            region.merged_semantics = True
            regions.append(region)
        difference = regions[0] ^ regions[1]
        changed = difference.count()
        verdict = "changed" if changed else "same"
        if changed and name not in allowed:
            verdict = "changed, FAIL"
            failures += 1
        print(f"{name:7s} {changed:8d} differing polygons  {difference.area() / 1e6:12.3f} um2  {verdict}")
    if failures:
        print(f"MASK DIFF FAIL {failures} layers changed that may not")
        sys.exit(1)
    print("MASK DIFF PASS")


if __name__ == "__main__":
    main()
