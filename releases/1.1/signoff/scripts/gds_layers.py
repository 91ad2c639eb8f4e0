#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

REMOVED = ("V7", "M8", "V8", "M9")


def fail(message):
    print(f"gds_layers: FAIL: {message}")
    sys.exit(1)


def removed_layers(lyt):
    """GDS layer numbers of the removed layers, from the layer map of the technology file."""
    try:
        root = ElementTree.parse(lyt).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {lyt}: {error}")
    numbers = {}
    for element in root.iter("layer-map"):
        for name, layer in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/\d+\s*'", element.text or ""):
            base = name.split(".")[0]
            if base in REMOVED:
                numbers.setdefault(base, set()).add(int(layer))
    missing = [name for name in REMOVED if name not in numbers]
    if missing:
        fail(f"no layer map entry for {', '.join(missing)} in {lyt}")
    return numbers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lyt", required=True)
    parser.add_argument("gds")
    arguments = parser.parse_args()
    numbers = removed_layers(arguments.lyt)
    try:
        import klayout.db as db
    except ImportError as error:
        fail(f"no klayout module in {sys.executable}: {error}")
    if not Path(arguments.gds).is_file():
        fail(f"no GDS {arguments.gds}")
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds}: {error}")
    tops = layout.top_cells()
    if not tops:
        fail(f"{arguments.gds} holds no cell")

    # Every cell counts, placed or not, and texts count as shapes.
    found = 0
    for name in REMOVED:
        layers = numbers[name]
        count = 0
        where = None
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer not in layers:
                continue
            for cell in layout.each_cell():
                shapes = cell.shapes(index)
                count += shapes.size()
                if where is None and shapes.size():
                    box = next(iter(shapes.each())).bbox()
                    where = f"first in {cell.name} near ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) um"
        verdict = "FAIL" if count else "pass"
        layer_text = ", ".join(str(layer) for layer in sorted(layers))
        print(f"{verdict}: {count} shapes on {name} (GDS layer {layer_text}){', ' + where if where else ''}")
        found += count
    names = ", ".join(cell.name for cell in tops[:3]) + (", ..." if len(tops) > 3 else "")
    print(f"{arguments.gds}: {len(tops)} top cells ({names}), {layout.cells()} cells, "
          f"{len(layout.layer_indexes())} layers")
    if found:
        print(f"gds_layers: FAIL ({found} shapes)")
        sys.exit(1)
    print("gds_layers: PASS")


if __name__ == "__main__":
    main()
