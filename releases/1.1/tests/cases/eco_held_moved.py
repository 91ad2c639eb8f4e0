#!/usr/bin/env python3
"""Writes a small routed DEF and two ECO DEFs beside it for the ECO stage's held-wire check.

eco_held_kept.def reroutes only the listed net n2 and adds the listed net n3, and the check must
pass it. eco_held_moved.def also moves one point of the unlisted net n1, and the check must fail.
"""
import sys
from pathlib import Path

out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)


def design(nets):
    lines = ["VERSION 5.8 ;", "DESIGN erft_aut ;", "UNITS DISTANCE MICRONS 1000 ;", "NETS %d ;" % len(nets)]
    for net in nets:
        lines.extend(net)
    lines.extend(["END NETS", "END DESIGN", ""])
    return "\n".join(lines)


n1 = ["    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL", "      + ROUTED M2 ( 1000 2000 ) ( 3000 * )",
      "      NEW M2 ( 3000 2000 ) VIA23 ;"]
n1_moved = [n1[0], "      + ROUTED M2 ( 1000 2036 ) ( 3000 * )", n1[2]]
n2 = ["    - n2 ( u2 Y ) ( u3 A ) + USE SIGNAL", "      + ROUTED M3 ( 4000 1000 ) ( * 5000 ) ;"]
n2_new = ["    - n2 ( hold1 Y ) ( u3 A ) + USE SIGNAL", "      + ROUTED M3 ( 4072 1000 ) ( * 5000 ) ;"]
n3 = ["    - n3 ( u2 Y ) ( hold1 A ) + USE SIGNAL", "      + ROUTED M2 ( 3500 1200 ) ( 4072 * ) ;"]

(out / "eco_held_routed.def").write_text(design([n1, n2]))
(out / "eco_held_kept.def").write_text(design([n1, n2_new, n3]))
(out / "eco_held_moved.def").write_text(design([n1_moved, n2_new, n3]))
(out / "eco_held_nets.txt").write_text("n2\nn3\n")
