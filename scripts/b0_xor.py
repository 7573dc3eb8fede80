#!/usr/bin/env python3
"""Layer-by-layer XOR of a B0 GDS against A0's"""

import argparse
import sys
import time

import klayout.db as db

# GDS layers of M1 and the metals and vias above it; every other layer lies below M1
METAL_LAYERS = {19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5", 55: "V5",
                60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9"}


# Labels stand on the label and pin datatypes and on the text layer
TEXT_DATATYPES = {2, 251}
TEXT_LAYER = 101


def texts(cell, layer):
    found = set()
    iterator = cell.begin_shapes_rec(layer)
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_text():
            text = shape.text.transformed(iterator.trans())
            found.add((text.string, text.x, text.y))
        iterator.next()
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("a0", help="A0's GDS")
    parser.add_argument("b0", help="B0's GDS")
    parser.add_argument("--top", required=True)
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    layouts = []
    for path in (arguments.a0, arguments.b0):
        print(f"xor: reading {path}", flush=True)
        layout = db.Layout()
        layout.read(path)
        if layout.cell(arguments.top) is None:
            print(f"xor: FAIL, {path} has no cell {arguments.top}")
            return 1
        layouts.append(layout)
    if layouts[0].dbu != layouts[1].dbu:
        print(f"xor: FAIL, database units differ ({layouts[0].dbu} and {layouts[1].dbu})")
        return 1

    # XOR each layer over the whole hierarchy, kept hierarchical where both sides share cells
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    pairs = {}
    for side, layout in enumerate(layouts):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pairs.setdefault((info.layer, info.datatype), [None, None])[side] = index
    failures = 0
    print(f"{'layer':>8s} {'name':6s} {'A0 shapes':>11s} {'B0 shapes':>11s} {'XOR shapes':>11s}")
    for (layer, datatype), (a0_index, b0_index) in sorted(pairs.items()):
        started = time.time()
        regions = []
        labels = []
        for layout, index in zip(layouts, (a0_index, b0_index)):
            top = layout.cell(arguments.top)
            if index is None:
                regions.append(db.Region())
                labels.append(set())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
                labels.append(texts(top, index) if datatype in TEXT_DATATYPES or layer == TEXT_LAYER else set())
        difference = (regions[0] ^ regions[1]).merged()
        count = difference.count() + len(labels[0] ^ labels[1])
        name = METAL_LAYERS.get(layer, "base")
        above = layer in METAL_LAYERS
        state = "" if count == 0 else ("differs" if above else "FAIL below M1")
        print(f"{layer:>4d}/{datatype:<3d} {name:6s} {regions[0].count():11d} {regions[1].count():11d} {count:11d}"
              f"  {state} ({time.time() - started:.0f} s)", flush=True)
        if count and not above:
            failures += 1
    if failures:
        print(f"xor: FAIL, {failures} layers below M1 differ")
        return 1
    print("xor: PASS, no layer below M1 differs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
