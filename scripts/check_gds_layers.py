#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_gds_layers.py
# No shape above M7 in the GDS
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys
from pathlib import Path

REMOVED = ["M8", "M9", "V7", "V8"]


def fail(text):
    print(f"FAIL  check_gds_layers: {text}")
    sys.exit(1)


# ----------------------------------------------------------------------
# Layer numbers
# ----------------------------------------------------------------------

# The derived seven-layer map no longer names the removed layers, so the
# numbers come from the kit's own map.
def removed_layers(map_path, names):
    text = map_path.read_text()
    entries = re.findall(r"'\s*([A-Za-z0-9_.]+)\s*:\s*(\d+)\s*/\s*(\d+)\s*'", text)
    numbers = {}
    for entry, layer, _ in entries:
        base = entry.split(".")[0]
        if base in names:
            numbers.setdefault(base, set()).add(int(layer))
    missing = [name for name in names if name not in numbers]
    if missing:
        fail(f"{map_path} has no layer {', '.join(missing)}; give the kit's original map")
    return numbers


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    kit_map = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout", "asap7.lyt")
    parser = argparse.ArgumentParser(description="Fail on any GDS shape on a layer above M7.")
    parser.add_argument("gds", nargs="?", default=os.environ.get("CHECK_GDS"))
    parser.add_argument("--layer-map", default=os.environ.get("CHECK_KIT_LYT", kit_map))
    parser.add_argument("--layers", nargs="+", default=REMOVED)
    arguments = parser.parse_args()

    if not arguments.gds:
        fail("no GDS given (argument or CHECK_GDS)")
    gds = Path(arguments.gds)
    map_path = Path(arguments.layer_map)
    for path in (gds, map_path):
        if not path.is_file():
            fail(f"no file {path}")

    try:
        import klayout.db as kdb
    except ImportError as error:
        fail(f"no klayout Python module ({error})")

    numbers = removed_layers(map_path, arguments.layers)
    layer_of = {number: name for name, values in numbers.items() for number in values}

    layout = kdb.Layout()
    try:
        layout.read(str(gds))
    except RuntimeError as error:
        fail(f"cannot read {gds}: {error}")

    tops = [cell.name for cell in layout.top_cells()]
    total = 0
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for cell in layout.each_cell():
            count = cell.shapes(index).size()
            total += count
            if count and info.layer in layer_of:
                key = (layer_of[info.layer], info.layer, info.datatype)
                found.setdefault(key, []).append((cell.name, count))

    print(f"GDS             {gds}")
    print(f"Top cells       {' '.join(tops)}")
    print(f"Shapes          {total}")
    for name in arguments.layers:
        listed = ", ".join(str(number) for number in sorted(numbers[name]))
        on_layer = sum(count for (base, _, _), cells in found.items() if base == name
                       for _, count in cells)
        print(f"{name:<15} layer {listed:<6} {on_layer:>6} shapes")
    for (name, layer, datatype), cells in sorted(found.items()):
        shown = ", ".join(f"{cell} ({count})" for cell, count in cells[:5])
        more = f" and {len(cells) - 5} more cells" if len(cells) > 5 else ""
        print(f"  {name} {layer}/{datatype} in {shown}{more}")

    if total == 0:
        fail(f"{gds} holds no shapes")
    if found:
        shapes = sum(count for cells in found.values() for _, count in cells)
        plural = "" if shapes == 1 else "s"
        fail(f"{shapes} shape{plural} on {' '.join(sorted({key[0] for key in found}))}")
    print(f"PASS  check_gds_layers: no shape on {' '.join(arguments.layers)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
