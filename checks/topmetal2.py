#!/usr/bin/env python3
"""No TopMetal2 or TopVia2 in the block's GDS, outside the kit's SRAM macros."""

import argparse
import fnmatch
import json
import os
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
RESULTS = ROOT / "build/flow/results/ihp-sg13g2/pahrump_demod/eco"

# TM2.bR: a line wider than 5 um keeps 5 um to its neighbour where they run
# side by side for more than 50 um
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def layers_named(lyp, prefixes):
    """(layer, datatype) of every entry in the kit's layer properties whose name has a prefix."""
    found = {}
    for entry in ElementTree.parse(lyp).getroot().iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = (entry.findtext("source") or "").strip()
        if not any(name.startswith(prefix + ".") for prefix in prefixes):
            continue
        layer, _, datatype = source.split("@")[0].partition("/")
        found[(int(layer), int(datatype))] = name
    return found


def tm2_br(db, layout, top, indexes):
    """Edge pairs of TopMetal2 shapes that break TM2.bR."""
    drawn = db.Region()
    for index in indexes:
        drawn.insert(top.begin_shapes_rec(index))
    drawn.merge()
    if drawn.is_empty():
        return []
    to_dbu = 1.0 / layout.dbu
    half = int(round(WIDE_UM / 2 * to_dbu))
    wide = drawn.sized(-half).sized(half)
    pairs = drawn.space_check(int(round(SPACE_UM * to_dbu)), False, db.Metrics.Projection, None,
                              int(round(RUN_UM * to_dbu)))
    breaking = []
    for pair in pairs.each():
        edges = db.Edges([pair.first, pair.second])
        if not edges.interacting(wide).is_empty():
            breaking.append(pair)
    return breaking


def write_fault(db, layout, top, above, path):
    """Two wide TopMetal2 straps 3 um apart over 100 um, in the top cell."""
    drawing = next(key for key, name in above.items() if name == "TopMetal2.drawing")
    index = layout.layer(drawing[0], drawing[1])
    box = top.bbox()
    to_dbu = 1.0 / layout.dbu
    left = box.left + int(20 * to_dbu)
    bottom = box.bottom + int(20 * to_dbu)
    width = int(6 * to_dbu)
    gap = int(3 * to_dbu)
    length = int(100 * to_dbu)
    top.shapes(index).insert(db.Box(left, bottom, left + width, bottom + length))
    top.shapes(index).insert(db.Box(left + width + gap, bottom, left + 2 * width + gap, bottom + length))
    path.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(path))
    print(f"wrote {path} with two TopMetal2 straps in {top.name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", type=Path, nargs="?", default=RESULTS / "6_final.gds")
    parser.add_argument("--lyp", type=Path, default=None,
                        help="kit layer properties (default $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp)")
    parser.add_argument("--macros", nargs="*", default=None,
                        help="cells allowed to carry their own TopMetal2 (default: the macros in design.json)")
    parser.add_argument("--write-fault", type=Path, metavar="GDS",
                        help="write a copy with two TopMetal2 straps in the top cell there, and stop")
    args = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError:
        print("error: the klayout Python module is missing (run with $PYTHON_EXE)")
        print("topmetal2: FAIL")
        return 1

    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    lyp = args.lyp or pdk / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
    macros = args.macros
    if macros is None:
        macros = json.loads((ROOT / "design.json").read_text())["macros"]
    for path in (args.gds, lyp):
        if not path.is_file():
            print(f"error: {path} not found")
            print("topmetal2: FAIL")
            return 1

    above = layers_named(lyp, ["TopMetal2", "TopVia2"])
    if not any(name.startswith("TopMetal2.") for name in above.values()):
        print(f"error: no TopMetal2 layer in {lyp}")
        print("topmetal2: FAIL")
        return 1

    layout = db.Layout()
    layout.read(str(args.gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"error: {args.gds} has {len(tops)} top cells, expected one")
        print("topmetal2: FAIL")
        return 1
    top = tops[0]
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in above:
            indexes[index] = above[(info.layer, info.datatype)]

    if args.write_fault:
        write_fault(db, layout, top, above, args.write_fault)
        return 0

    print(f"{args.gds.name}: top cell {top.name}, {top.hierarchy_levels()} levels, "
          f"{len(top.called_cells())} cells below it")
    print("layers checked: " + ", ".join(f"{name} {layer}/{datatype}"
                                         for (layer, datatype), name in sorted(above.items())))

    # A layout without TopMetal1 points at a wrong layer map rather than a clean block
    topmetal1 = layers_named(lyp, ["TopMetal1"])
    straps = sum(top.shapes(index).size() for index in layout.layer_indexes()
                 if (layout.get_info(index).layer, layout.get_info(index).datatype) in topmetal1)
    print(f"TopMetal1 shapes in {top.name}: {straps}")
    if straps == 0:
        print("error: no TopMetal1 in the top cell, so the layer numbers cannot be trusted")
        print("topmetal2: FAIL")
        return 1

    # Shapes of each cell itself, so that a macro's own metal is told apart
    failures = []
    counts = {}
    for cell_index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(cell_index)
        for index, name in indexes.items():
            shapes = cell.shapes(index).size()
            if shapes:
                counts[(cell.name, name)] = shapes
    macro_cells = sorted({cell for cell, _ in counts if any(fnmatch.fnmatch(cell, pattern) for pattern in macros)})
    print(f"{'cell':48}  {'layer':22}  {'shapes':>7}")
    for (cell, name), shapes in sorted(counts.items()):
        print(f"{cell:48}  {name:22}  {shapes:>7}")
        if cell not in macro_cells:
            failures.append(f"{shapes} shapes on {name} in {cell}")
    if not counts:
        print(f"{'(none)':48}  {'':22}  {0:>7}")
    for cell in macro_cells:
        print(f"note: SRAM macro {cell} carries its own TopMetal2 or TopVia2")

    # TM2.bR over everything drawn on TopMetal2, macros included
    drawing = [index for index, name in indexes.items() if name == "TopMetal2.drawing"]
    if not any(name.startswith("TopMetal2.") for (_, name) in counts):
        print("TM2.bR: not applicable, no TopMetal2 shape in the layout")
    else:
        breaking = tm2_br(db, layout, top, drawing)
        print(f"TM2.bR: {len(breaking)} places under {SPACE_UM} um beside a line wider than {WIDE_UM} um "
              f"over more than {RUN_UM} um")
        for pair in breaking[:10]:
            box = pair.bbox()
            print(f"  at ({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f}) "
                  f"space {pair.distance() * layout.dbu:.2f} um")
        if breaking:
            failures.append(f"{len(breaking)} TM2.bR violations")

    for failure in failures:
        print(f"error: {failure}")
    print(f"topmetal2: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
