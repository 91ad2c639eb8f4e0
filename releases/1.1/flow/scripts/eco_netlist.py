#!/usr/bin/env python3
import argparse
import re
import sys

IDENTIFIER = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
CELL = re.compile(r"^\s*" + IDENTIFIER + r"\s+" + IDENTIFIER + r"\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "wire", "inout", "assign", "endmodule", "reg"}


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def tcl_word(text):
    return "{" + text + "}"


# Each entry is {name master {pin net ...}}, with port bits as port[bit]. Constants and
# assignments are refused, since the ECO script has no rule for them.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        sys.exit(f"eco_netlist: no module {args.top} in {args.netlist}")
    body = match.group(1)
    if re.search(r"\bassign\b", body):
        sys.exit("eco_netlist: the netlist has assignments")

    # Drop the header and declarations, then read every instance
    statements = body.split(";", 1)[1]
    statements = re.sub(r"^\s*(input|output|wire|inout)\b[^;]*;", "", statements, flags=re.M)
    cells = []
    for master, name, connections in CELL.findall(statements):
        if master in KEYWORDS:
            continue
        pins = []
        for pin, net in CONNECTION.findall(connections):
            if not net:
                continue
            if re.match(r"\d+'[bhd]", net):
                sys.exit(f"eco_netlist: constant on {plain(name)}/{pin}")
            pins += [pin, plain(net).replace(" ", "")]
        cells.append((plain(name), master, pins))
    leftover = CELL.sub("", statements).strip()
    if leftover:
        sys.exit(f"eco_netlist: unread text: {leftover[:80]}")
    if not cells:
        sys.exit("eco_netlist: no cells")

    with open(args.out, "w") as out:
        out.write(f"# written by releases/1.1/flow/scripts/eco_netlist.py from {args.netlist}\n")
        out.write("set patch_cells {\n")
        for name, master, pins in cells:
            out.write(f"  {{{tcl_word(name)} {master} {{{' '.join(tcl_word(p) for p in pins)}}}}}\n")
        out.write("}\n")
    print(f"eco_netlist: {len(cells)} cells")


if __name__ == "__main__":
    main()
