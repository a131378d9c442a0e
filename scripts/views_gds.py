#!/usr/bin/env python3
# Macro layouts and keep-out in the hand-off GDS
import json
import re
import sys

TOPMETAL2 = (134, 0)


def fail(reason):
    print(f"views_gds: failed: {reason}")
    print("FAIL")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: views_gds.py GDS NETLIST DESIGN_JSON")
    gds_path, netlist_path, design_path = sys.argv[1:]
    try:
        import klayout.db as db
    except ImportError:
        fail("the klayout Python module is not available")

    with open(design_path) as design_file:
        design = json.load(design_file)
    top_name = design["top"]
    macros = design.get("macros", [])
    if not macros:
        fail(f"{design_path} lists no macros")

    # Read the layout and find the block
    layout = db.Layout()
    try:
        layout.read(gds_path)
    except Exception as error:
        fail(f"cannot read {gds_path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{gds_path} has no cell {top_name}")
    box = top.dbbox()
    print(f"views_gds: {gds_path}, {top_name} {box.width():.3f} x {box.height():.3f} um, "
          f"{layout.cells()} cells")

    # Count the macro instances in the netlist view
    with open(netlist_path) as netlist:
        text = netlist.read()

    failures = []
    for name in macros:
        cell = layout.cell(name)
        expected = len(re.findall(rf"^\s*{re.escape(name)}\s+\S+\s*\(", text, re.MULTILINE))
        if cell is None:
            failures.append(f"{name} is not in the GDS")
            continue

        # Count the macro's own drawn shapes, so that an empty cell left by a failed merge is caught
        shapes = 0
        for layer in layout.layer_indexes():
            shapes += sum(1 for _ in cell.begin_shapes_rec(layer).each())
        placed = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        macro_box = cell.dbbox()
        print(f"views_gds: {name}, {macro_box.width():.3f} x {macro_box.height():.3f} um, {shapes} shapes, "
              f"{placed} placed in {top_name}, {expected} in {netlist_path}")
        if cell.is_ghost_cell() or shapes == 0:
            failures.append(f"{name} has no layout of its own in the GDS")
        if placed != expected:
            failures.append(f"{name} is placed {placed} times in the GDS and {expected} times in the netlist")

    # Keep TopMetal2 free for the chip
    index = layout.find_layer(*TOPMETAL2)
    keepout = 0 if index is None else sum(1 for _ in top.begin_shapes_rec(index).each())
    print(f"views_gds: {keepout} shapes on TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]})")
    if keepout:
        failures.append(f"{keepout} shapes on TopMetal2, which the chip keeps")

    for reason in failures:
        print(f"views_gds: failed: {reason}")
    if failures:
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
