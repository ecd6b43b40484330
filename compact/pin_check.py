#!/usr/bin/env python3
"""North and south pin positions of the compact derivative against the release's routed DEF."""

import argparse
import re
import sys

EDGES = ("north", "south")

# DEF orientations as maps of a shape point relative to the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class CheckError(Exception):
    pass


def read_pins(path, height):
    """Signal pins of a DEF's PINS section: name to (edge, x in um). Edge is None off the north and south edges."""
    text = open(path).read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS")
    units = int(units.group(1))

    die = re.search(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if die:
        bottom, top = int(die.group(2)), int(die.group(4))
        if height is not None and top != round(height * units):
            raise CheckError(f"{path}: DIEAREA top at {top / units:.2f} um, not {height:.2f} um as given")
    elif height is not None:
        bottom, top = 0, round(height * units)
    else:
        raise CheckError(f"{path}: no DIEAREA, and no height given")

    body = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.S | re.M)
    if not body:
        raise CheckError(f"{path}: no PINS section")
    entries = [entry for entry in re.split(r"\n(?=\s*- )", body.group(2)) if entry.strip()]
    if len(entries) != int(body.group(1)):
        raise CheckError(f"{path}: PINS {body.group(1)}, but {len(entries)} entries")

    pins = {}
    for entry in entries:
        head = re.match(r"\s*- (\S+) ", entry)
        if not head:
            raise CheckError(f"{path}: unread pin entry '{entry.strip()[:80]}'")
        name = head.group(1).replace("\\", "")
        use = re.search(r"\+ USE (\w+)", entry)
        if "+ SPECIAL" in entry or (use and use.group(1) != "SIGNAL"):
            continue
        shape = re.search(r"\+ LAYER \S+ (?:\+ \w+ \S+ )*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not shape or not place or place.group(3) not in ORIENTATIONS:
            raise CheckError(f"{path}: pin {name} without a shape or a placement")
        if name in pins:
            raise CheckError(f"{path}: pin {name} twice")
        x, y = int(place.group(1)), int(place.group(2))
        turn = ORIENTATIONS[place.group(3)]
        corners = [turn(int(shape.group(1)), int(shape.group(2))), turn(int(shape.group(3)), int(shape.group(4)))]
        low = y + min(point[1] for point in corners)
        high = y + max(point[1] for point in corners)
        edge = "north" if high >= top else "south" if low <= bottom else None
        pins[name] = (edge, x / units)
    return pins


def side(edge):
    return f"on the {edge} edge" if edge else "off the north and south edges"


def read_moves(path):
    moves = {}
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split(None, 1)
        if len(words) < 2:
            raise CheckError(f"{path} line {number}: pin {words[0]} without a reason")
        if words[0] in moves:
            raise CheckError(f"{path} line {number}: pin {words[0]} listed twice")
        moves[words[0]] = words[1]
    return moves


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="the release's routed DEF or pin table")
    parser.add_argument("--derivative", required=True, help="the derivative's DEF or pin table")
    parser.add_argument("--moves", required=True, help="pins allowed to move, each with its reason")
    parser.add_argument("--release-height", type=float, help="die height in um, for a DEF without DIEAREA")
    parser.add_argument("--height", type=float, help="the derivative's die height in um, for a DEF without DIEAREA")
    args = parser.parse_args()

    release = read_pins(args.release, args.release_height)
    derivative = read_pins(args.derivative, args.height)
    moves = read_moves(args.moves)
    failures = []
    listed_moves = []

    # Pins on the north or south edge of either DEF
    names = sorted(name for name in set(release) | set(derivative)
                   if (release.get(name) or (None,))[0] or (derivative.get(name) or (None,))[0])
    changes = {}
    largest = {edge: 0.0 for edge in EDGES}
    for name in names:
        old = release.get(name)
        new = derivative.get(name)
        if old is None:
            changes[name] = f"not in the release, {side(new[0])} at x = {new[1]:.2f} um"
        elif new is None:
            changes[name] = f"{old[0]} pin at x = {old[1]:.2f} um missing"
        elif old[0] != new[0]:
            changes[name] = f"{side(old[0])} at x = {old[1]:.2f} um, now {side(new[0])} at x = {new[1]:.2f} um"
        else:
            difference = new[1] - old[1]
            largest[old[0]] = max(largest[old[0]], abs(difference))
            if abs(difference) > 1e-6:
                changes[name] = (f"{old[0]} pin moved from x = {old[1]:.2f} to {new[1]:.2f} um "
                                 f"({difference:+.2f} um)")

    for name, change in changes.items():
        if name in moves:
            listed_moves.append(f"{name}: {change}, listed ({moves[name]})")
        else:
            failures.append(f"{name}: {change}, not in the list of moves")
    for name in sorted(set(moves) - set(changes)):
        where = "did not move" if name in names else "is not a north or south pin"
        failures.append(f"{name}: listed as moved, but {where} (stale entry)")

    for edge in EDGES:
        old = [name for name, (side, _) in release.items() if side == edge]
        new = [name for name, (side, _) in derivative.items() if side == edge]
        if not old:
            failures.append(f"{edge}: no pins in the release")
        moved = [name for name in changes if name in old or name in new]
        print(f"{edge}: {len(old)} pins in the release, {len(new)} in the derivative, {len(moved)} moved "
              f"({sum(name in moves for name in moved)} listed), largest x difference {largest[edge]:.2f} um")
    for line in listed_moves:
        print(line)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL pin position check: {len(failures)} misses")
        return 1
    print(f"PASS pin position check: north and south pins of {args.derivative} at the release's x positions"
          + (f" but for {len(listed_moves)} listed move{'s' if len(listed_moves) > 1 else ''}" if listed_moves else ""))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL pin position check could not run: {error}")
        sys.exit(2)
