import re

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)


class DefError(Exception):
    pass


# The placed instances of a DEF: the units per micron, the die (left, bottom, right, top) in um, and
# {name: (master, x, y, orientation)} with x and y in DEF units
def read_components(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not die or not section:
        raise DefError(f"{path}: no units, die area or COMPONENTS section")
    units = float(units.group(1))
    components = {}
    for entry in section.group(1).split(";"):
        match = COMPONENT.search(entry)
        if not match:
            if entry.strip():
                raise DefError(f"{path}: an unplaced or unread component: {entry.strip()[:80]}")
            continue
        name, master, x, y, orientation = match.groups()
        components[name] = (master, int(x), int(y), orientation)
    return units, [float(value) / units for value in die.groups()], components
