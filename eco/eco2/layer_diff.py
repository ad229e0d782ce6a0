"""Mask layers of two GDS files compared by XOR.

Prints, for each layer, the area and number of polygons that one layout has and the other
lacks. Layers named with --same must come out empty, or the script exits 1.
"""

import argparse
import sys

import klayout.db as db

# sky130 drawing layers (GDS layer, datatype)
LAYERS = {
    "li1": (67, 20), "mcon": (67, 44), "met1": (68, 20), "via": (68, 44), "met2": (69, 20),
    "via2": (69, 44), "met3": (70, 20), "via3": (70, 44), "met4": (71, 20), "via4": (71, 44),
    "met5": (72, 20),
}


def flat_region(layout, top, layer):
    index = layout.find_layer(*LAYERS[layer])
    if index is None:
        return db.Region()
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", nargs="+", default=list(LAYERS))
    parser.add_argument("--same", nargs="*", default=[])
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    unknown = [name for name in args.layers + args.same if name not in LAYERS]
    if unknown:
        sys.exit(f"FAIL  unknown layer(s): {' '.join(unknown)}")
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        top = layout.cell(args.top)
        if top is None:
            sys.exit(f"FAIL  no cell {args.top} in {path}")
        layouts.append((layout, top))

    failed = []
    print(f"{'layer':6} {'before only um2':>16} {'polygons':>9} {'after only um2':>15} {'polygons':>9}  verdict")
    for layer in dict.fromkeys(args.layers + args.same):
        before, after = (flat_region(layout, top, layer) for layout, top in layouts)
        if before.is_empty() and after.is_empty():
            failed.append(layer)
            print(f"{layer:6} no shapes in either layout  FAIL")
            continue
        lost = before - after
        gained = after - before
        scale = layouts[0][0].dbu ** 2
        changed = not (lost.is_empty() and gained.is_empty())
        verdict = "changed" if changed else "same"
        if layer in args.same:
            verdict = "FAIL must be the same" if changed else "pass"
            if changed:
                failed.append(layer)
        print(f"{layer:6} {lost.area() * scale:16.3f} {lost.count():9d} {gained.area() * scale:15.3f} {gained.count():9d}  {verdict}")
        for name, region in (("before only", lost), ("after only", gained)):
            for polygon in list(region.each())[:3] if layer in args.same and changed else []:
                box = polygon.bbox()
                print(f"       {name}: {box.left * layouts[0][0].dbu:.3f} {box.bottom * layouts[0][0].dbu:.3f}"
                      f" {box.right * layouts[0][0].dbu:.3f} {box.top * layouts[0][0].dbu:.3f}")
    if failed:
        print(f"FAIL  layer(s) {' '.join(failed)}")
        sys.exit(1)
    print(f"pass  {' '.join(args.same) or 'no layer'} held the same")


if __name__ == "__main__":
    main()
