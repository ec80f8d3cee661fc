#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gds_layers.py    Layer-by-layer comparison of two GDS files
# ---------------------------------------------------------------------------
"""Compares two streams of one top cell, every layer flattened, and fails if
a layer that is not allowed to change differs."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def layer_names(map_file):
    names = {}
    for line in Path(map_file).read_text().splitlines():
        fields = line.split()
        if len(fields) != 4 or line.startswith("#"):
            continue
        name, purposes, layer, datatype = fields
        key = (int(layer), int(datatype))
        if key in names:
            continue
        if name == "NAME":
            names[key] = f"{purposes.split('/')[0]} text"
        elif int(datatype) == 0:
            names[key] = name
        else:
            names[key] = f"{name} {purposes.split(',')[0].lower()}"
    return names


def load(path):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL {path}: {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--map", required=True, help="the flow's GDS layer map")
    parser.add_argument("--allow", default="", help="regular expression of the layer names that may differ")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", help="report file")
    parser.add_argument("--fault-copy", help="write a copy of --after with one Activ box added, and stop")
    args = parser.parse_args()

    if args.fault_copy:
        layout, top = load(args.after)
        box = top.bbox().center()
        top.shapes(layout.layer(1, 0)).insert(db.Box(box.x, box.y, box.x + 1000, box.y + 1000))
        layout.write(args.fault_copy)
        print(f"wrote {args.fault_copy} with an Activ box at the die's centre")
        return
    if not args.out:
        sys.exit("FAIL no --out given")

    names = layer_names(args.map)
    before, before_top = load(args.before)
    after, after_top = load(args.after)
    if before_top.name != after_top.name:
        sys.exit(f"FAIL top cells {before_top.name} and {after_top.name}")

    # Deep regions keep the cells' hierarchy, so unchanged cells cost nothing
    store = db.DeepShapeStore()
    store.threads = args.threads
    keys = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
    rows = []
    for key in keys:
        regions = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(db.LayerInfo(*key))
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        texts_differ = False
        if key[1] == 25:
            texts = []
            for layout, top in ((before, before_top), (after, after_top)):
                index = layout.find_layer(db.LayerInfo(*key))
                texts.append(sorted(str(t) for t in db.Texts(top.begin_shapes_rec(index)).each()) if index is not None else [])
            texts_differ = texts[0] != texts[1]
        only_before = regions[0] - regions[1]
        only_after = regions[1] - regions[0]
        area = (only_before.area() + only_after.area()) * before.dbu * before.dbu
        if area > 0 or texts_differ:
            rows.append((key, names.get(key, "unnamed"), only_before.count(), only_after.count(), area))

    allow = re.compile(args.allow) if args.allow else None
    lines = [f"# {Path(args.before).name} against {Path(args.after).name}, {len(keys)} layers compared",
             f"{'layer':>8}  {'name':<20} {'removed':>8} {'added':>8} {'area_um2':>12}  verdict"]
    failed = 0
    for key, name, removed, added, area in rows:
        allowed = allow is not None and allow.fullmatch(name.split()[0]) is not None
        failed += not allowed
        lines.append(f"{key[0]:>5}/{key[1]:<2}  {name:<20} {removed:>8} {added:>8} {area:>12.3f}  "
                     f"{'allowed' if allowed else 'NOT ALLOWED'}")
    lines.append(f"{len(rows)} layers differ, {failed} of them not allowed")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        sys.exit(f"FAIL {failed} layers differ that may not")
    print("PASS")


if __name__ == "__main__":
    main()
