import argparse
import collections
import re
import sys

LEAF_PINS = {"CLK", "wclk", "rclk"}


def net_blocks(text):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit("clock_layers: FAIL: no NETS section")
    return text[start:end].split(";\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()
    try:
        text = open(args.def_file).read()
    except OSError as error:
        sys.exit(f"clock_layers: FAIL: {error}")

    lengths = {"leaf": collections.Counter(), "trunk": collections.Counter()}
    counts = collections.Counter()
    for block in net_blocks(text):
        if "+ USE CLOCK" not in block:
            continue
        header = block.split("+ ROUTED")[0].split("+ USE")[0]
        pins = re.findall(r"\(\s*\S+\s+(\S+)\s*\)", header)
        kind = "leaf" if LEAF_PINS & set(pins) else "trunk"
        counts[kind] += 1
        for match in re.finditer(r"(?:ROUTED|NEW) (M\d)(?: \d+)?(?: \+ \S+ \S+)? \( (\S+) (\S+)(?: \S+)? \) \( (\S+) (\S+)", block):
            layer, x0, y0, x1, y1 = match.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            lengths[kind][layer] += abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
    if not counts:
        sys.exit("clock_layers: FAIL: no clock net in the DEF")

    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for kind in ("trunk", "leaf"):
        total = sum(lengths[kind].values())
        layers = ", ".join(f"{layer} {length / units:.0f}" for layer, length in sorted(lengths[kind].items()))
        upper = sum(length for layer, length in lengths[kind].items() if layer in ("M4", "M5", "M6", "M7"))
        share = 100.0 * upper / total if total else 0.0
        print(f"clock_layers: {kind}: {counts[kind]} nets, {total / units:.0f} um ({layers}), "
              f"{share:.1f}% on M4 to M7")


if __name__ == "__main__":
    main()
