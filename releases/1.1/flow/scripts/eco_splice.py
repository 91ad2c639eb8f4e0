"""DEF net wiring for the incremental ECO.

splice: puts the wiring of the listed nets, as the ECO route session wrote it, into the repaired
DEF in place of their entries there, and writes the ECO's DEF. The route session's NETS section
must hold the listed nets and no other, since it holds every other signal net as a special net.

held: compares the ECO's final DEF with the routed DEF and fails if any net outside the list has
an entry that differs, that is, if the ECO moved a wire that it was not meant to route.
"""

import argparse
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")


def name_key(name):
    """A DEF net name without its escapes, as the database and the list give it."""
    return name.replace("\\", "")


def read_nets(path):
    """The lines before the NETS section, its entries by name, and the lines after it."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    try:
        first = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
        last = next(i for i in range(first, len(lines)) if lines[i].strip() == "END NETS")
    except StopIteration:
        sys.exit("%s has no NETS section" % path)
    entries = {}
    order = []
    current = None
    for line in lines[first + 1:last]:
        match = NET_START.match(line)
        if match:
            if current is not None:
                sys.exit("%s: the entry of %s does not end before %s" % (path, current, match.group(1)))
            current = name_key(match.group(1))
            if current in entries:
                sys.exit("%s: net %s has two entries" % (path, current))
            entries[current] = []
            order.append(current)
        elif current is None:
            if line.strip():
                sys.exit("%s: line outside any net entry: %s" % (path, line.strip()))
            continue
        entries[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        sys.exit("%s: the entry of %s does not end" % (path, current))
    declared = int(re.match(r"^NETS (\d+) ;", lines[first]).group(1))
    if declared != len(order):
        sys.exit("%s declares %d nets and holds %d" % (path, declared, len(order)))
    return lines[:first + 1], entries, order, lines[last:]


def read_list(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if len(set(names)) != len(names):
        sys.exit("%s names a net twice" % path)
    return set(name_key(name) for name in names)


def splice(args):
    listed = read_list(args.nets)
    head, entries, order, tail = read_nets(args.repaired)
    _, routed, _, _ = read_nets(args.routed)
    missing = sorted(listed - set(entries))
    if missing:
        sys.exit("%d listed nets are not in %s, first: %s" % (len(missing), args.repaired, missing[:5]))
    absent = sorted(listed - set(routed))
    if absent:
        sys.exit("%d listed nets are not in the route session's DEF, first: %s" % (len(absent), absent[:5]))
    wired = sorted(name for name in routed if name not in listed and any("ROUTED" in line for line in routed[name]))
    if wired:
        sys.exit("the route session gave %d held nets wires of their own, first: %s" % (len(wired), wired[:5]))
    unrouted = sorted(name for name in listed if not any("ROUTED" in line for line in routed[name]))
    with open(args.out, "w") as handle:
        handle.write("\n".join(head) + "\n")
        for name in order:
            handle.write("\n".join(routed[name] if name in listed else entries[name]) + "\n")
        handle.write("\n".join(tail))
    print("eco splice: %d of %d nets take the route session's wiring, %d of them without wires: %s"
          % (len(listed), len(order), len(unrouted), " ".join(unrouted[:10])))


def held(args):
    listed = read_list(args.nets)
    _, before, _, _ = read_nets(args.routed)
    _, after, _, _ = read_nets(args.eco)
    changed = sorted(name for name in after if name in before and name not in listed
                     and after[name] != before[name])
    added = sorted(name for name in after if name not in before and name not in listed)
    removed = sorted(name for name in before if name not in after)
    kept = sum(1 for name in after if name in before and name not in listed and after[name] == before[name])
    rerouted = sum(1 for name in listed if name in before and name in after and after[name] != before[name])
    print("eco held wires: %d nets kept as routed, %d listed nets routed again (%d of them changed), "
          "%d nets removed by the repair" % (kept, len(listed), rerouted, len(removed)))
    if changed or added:
        sys.exit("eco held wires: FAIL, %d unlisted nets changed (%s) and %d unlisted nets added (%s)"
                 % (len(changed), " ".join(changed[:5]), len(added), " ".join(added[:5])))
    print("eco held wires: pass")


parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("splice")
command.add_argument("--repaired", required=True, help="the repair session's DEF")
command.add_argument("--routed", required=True, help="the route session's DEF")
command.add_argument("--nets", required=True, help="the nets that the route session routed, one a line")
command.add_argument("--out", required=True, help="the DEF to write")
command = commands.add_parser("held")
command.add_argument("--routed", required=True, help="the route stage's DEF")
command.add_argument("--eco", required=True, help="the ECO stage's DEF")
command.add_argument("--nets", required=True, help="the nets that the ECO routed again")
args = parser.parse_args()
{"splice": splice, "held": held}[args.command](args)
