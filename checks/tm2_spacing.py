#!/usr/bin/env python3
"""Wide TopMetal2 spacing on a GDS (the PDK's rule TM2.bR): tm2_spacing.py GDS [--top CELL]"""

import argparse
import sys

TM2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"CHECK tm2_spacing FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, if the file has more than one")
    parser.add_argument("--markers", help="write the violations to this GDS on layer 134/200")
    args = parser.parse_args()

    try:
        import klayout.db as kdb
    except ImportError:
        fail("klayout's Python module is not installed")

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        fail(f"cannot read {args.gds}: {error}")

    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"no cell {args.top} in {args.gds}")
    else:
        tops = list(layout.top_cells())
        if len(tops) != 1:
            fail(f"{args.gds} has {len(tops)} top cells, name one with --top")
        top = tops[0]

    dbu = layout.dbu
    layer = layout.find_layer(*TM2)
    metal = kdb.Region()
    if layer is not None:
        metal = kdb.Region(top.begin_shapes_rec(layer))
        metal.merge()

    # Wide parts
    # Shrinking by half the width and growing back keeps exactly the parts wider than 5 um.
    half = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half) & metal

    # Facing edges closer than 5 um with more than 50 um of run, one of them on a wide part
    space = int(round(SPACE_UM / dbu))
    run = int(round(RUN_UM / dbu)) + 1
    pairs = metal.space_check(space, False, kdb.Metrics.Projection, None, run)
    violations = []
    for pair in pairs.each():
        edges = kdb.Edges([pair.first, pair.second])
        if not edges.interacting(wide).is_empty():
            violations.append(pair)

    print(f"{top.name}: {metal.count()} TopMetal2 polygons, {wide.count()} wide parts, "
          f"{len(violations)} violations")
    for pair in violations[:20]:
        box = pair.bbox()
        print(f"  space {pair.distance() * dbu:.3f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f})"
              f" to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")

    if args.markers and violations:
        markers = kdb.Layout()
        markers.dbu = dbu
        cell = markers.create_cell(top.name)
        marker_layer = markers.layer(TM2[0], 200)
        for pair in violations:
            cell.shapes(marker_layer).insert(pair.polygon(0))
        markers.write(args.markers)

    figure = f"violations={len(violations)} ({metal.count()} polygons on 134/0)"
    if violations:
        worst = min(pair.distance() for pair in violations) * dbu
        print(f"CHECK tm2_spacing FAIL {figure}, closest {worst:.3f} um")
        sys.exit(1)
    print(f"CHECK tm2_spacing PASS {figure}")


if __name__ == "__main__":
    main()
