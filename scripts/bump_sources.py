#!/usr/bin/env python3
import argparse
import pathlib
import re
import shlex
import sys

# BUMP LATTICE
PAD = 16.0                    # flip-chip pad, square
PITCH_X = 43.2                # between bumps of one rail
PITCH_Y = 50.4
POINTS = 8                    # feed points of a bump, along its strap
POINT_STEP = 2.0
FIRST_RAIL = "VDD"            # on its first strap, at a quarter pitch in y
OTHER_RAIL = "VSS"            # half a pitch away each way, on its nearest strap

# The top strip's logic and staging SRAMs draw their current at the east edge, which the staggered lattice leaves
# 36 um from the nearest VSS bump (run t7 read its worst VSS drop there, 18.7 mV at u_read_fifo/u_ram_lo). The
# other rail gets one more column at that edge, on its strap next to the last column of the first rail and in
# its own rows, so that the pads stay 25.2 um apart in y.
EAST_COLUMN = True

LAYER = "M9"


def fail(message):
    sys.exit(f"bump_sources: {message}")


def read_floorplan(path):
    areas = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.fullmatch(r"\s*(DIE_AREA|CORE_AREA)\s*=\s*(.*)", line)
        if match:
            areas[match.group(1)] = [float(value) for value in match.group(2).split()]
    for name in ("DIE_AREA", "CORE_AREA"):
        if len(areas.get(name, [])) != 4:
            fail(f"no {name} of four numbers in {path}")
    return areas["DIE_AREA"], areas["CORE_AREA"]


def read_stripes(path, layer):
    """Width, spacing, pitch and offset of the core grid's straps on a layer, and the net they start with."""
    grid = stripe = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = shlex.split(line, comments=True)
        if not words:
            continue
        options = dict(zip(words[1::2], words[2::2]))
        if words[0] == "define_pdn_grid" and options.get("-name") == "core":
            grid = options
        if words[0] == "add_pdn_stripe" and options.get("-grid") == "core" and options.get("-layer") == layer:
            if stripe is not None:
                fail(f"more than one {layer} stripe in {path}")
            stripe = options
    if grid is None or stripe is None:
        fail(f"no core grid with a {layer} stripe in {path}")
    try:
        geometry = {key: float(stripe["-" + key]) for key in ("width", "spacing", "pitch", "offset")}
    except (KeyError, ValueError):
        fail(f"the {layer} stripe in {path} needs -width, -spacing, -pitch and -offset")
    geometry["starts_with"] = grid.get("-starts_with", "GROUND").upper()
    return geometry


def strap_centres(geometry, core, vertical):
    """pdngen puts the first strap of the starting net at the core edge plus the offset, the other net beside it."""
    low, high = (core[0], core[2]) if vertical else (core[1], core[3])
    first = low + geometry["offset"]
    second = first + geometry["width"] + geometry["spacing"]
    ground, power = (first, second) if geometry["starts_with"] == "GROUND" else (second, first)
    centres = {}
    for net, start in (("VSS", ground), ("VDD", power)):
        count = int((high - start) / geometry["pitch"] + 1e-9) + 1
        centres[net] = [round(start + k * geometry["pitch"], 4) for k in range(count)]
    return centres


def nearest(values, target):
    return min(values, key=lambda value: abs(value - target))


def inside(centre, low, high):
    return centre - PAD / 2 >= low - 1e-9 and centre + PAD / 2 <= high + 1e-9


def bump_lattice(die, straps):
    """Pad centres of each rail, row by row from the south, then the east column."""
    columns = {FIRST_RAIL: [], OTHER_RAIL: []}
    x = next((value for value in straps[FIRST_RAIL] if inside(value, die[0], die[2])), None)
    if x is None:
        fail(f"no {FIRST_RAIL} strap takes a {PAD} um pad inside the die")
    while inside(x, die[0], die[2]):
        strap = nearest(straps[FIRST_RAIL], x)
        if abs(strap - x) > 1e-6:
            fail(f"the bump pitch {PITCH_X} um is not a multiple of the {FIRST_RAIL} strap pitch")
        columns[FIRST_RAIL].append(strap)
        other = nearest(straps[OTHER_RAIL], strap + PITCH_X / 2)
        if inside(other, die[0], die[2]):
            columns[OTHER_RAIL].append(other)
        x = round(x + PITCH_X, 4)

    rows = {FIRST_RAIL: [], OTHER_RAIL: []}
    y = PITCH_Y / 4
    while inside(y, die[1], die[3]):
        rows[FIRST_RAIL].append(round(y, 4))
        if inside(y + PITCH_Y / 2, die[1], die[3]):
            rows[OTHER_RAIL].append(round(y + PITCH_Y / 2, 4))
        y += PITCH_Y

    bumps = {rail: [(x, y) for y in rows[rail] for x in columns[rail]] for rail in columns}
    if EAST_COLUMN:
        east = nearest(straps[OTHER_RAIL], columns[FIRST_RAIL][-1])
        if east in columns[OTHER_RAIL]:
            fail(f"the east column at x = {east} um is already a {OTHER_RAIL} column")
        bumps[OTHER_RAIL] += [(east, y) for y in rows[OTHER_RAIL]]

    # Pads of different rails must not meet
    for x, y in bumps[FIRST_RAIL]:
        for other_x, other_y in bumps[OTHER_RAIL]:
            if abs(x - other_x) < PAD and abs(y - other_y) < PAD:
                fail(f"{FIRST_RAIL} pad at ({x}, {y}) meets {OTHER_RAIL} pad at ({other_x}, {other_y})")
    return bumps


def feed_points(centre):
    x, y = centre
    first = y - (POINTS - 1) * POINT_STEP / 2
    return [(x, round(first + k * POINT_STEP, 4)) for k in range(POINTS)]


def def_straps(path, layer):
    """Rectangles of the layer's special wires of VDD and VSS in a DEF, in um."""
    text = pathlib.Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    section = re.search(r"^SPECIALNETS\b(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not units or not section:
        fail(f"no units or special nets in {path}")
    scale = float(units.group(1))
    shapes = {"VDD": [], "VSS": []}
    for net, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section.group(1), re.S | re.M):
        if net not in shapes:
            continue
        wire = rf"\b{layer}\s+(\d+)[^()]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)"
        for width, x1, y1, x2, y2 in re.findall(wire, body):
            half = int(width) / 2
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            box = (min(x1, x2) - (half if x1 == x2 else 0), min(y1, y2) - (half if y1 == y2 else 0),
                   max(x1, x2) + (half if x1 == x2 else 0), max(y1, y2) + (half if y1 == y2 else 0))
            shapes[net].append(tuple(value / scale for value in box))
    for net, boxes in shapes.items():
        if not boxes:
            fail(f"no {layer} wire of {net} in {path}")
    return shapes


def check_layout(points, path):
    shapes = def_straps(path, LAYER)
    missed = [(net, x, y) for net, net_points in points.items() for x, y in net_points
              if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in shapes[net])]
    for net, x, y in missed[:10]:
        print(f"bump_sources: {net} point ({x}, {y}) is on no {LAYER} wire of {net} in {path}", file=sys.stderr)
    if missed:
        fail(f"{len(missed)} of {sum(map(len, points.values()))} points are off their straps")


def number(value):
    return repr(round(value, 3))


def main():
    parser = argparse.ArgumentParser(description="Bump feed points of the top's supply nets for the IR check.")
    parser.add_argument("--floorplan", required=True, help="floorplan.mk of the top's floorplan generator")
    parser.add_argument("--pdn", required=True, help="the top's PDN script")
    parser.add_argument("--layout", help="DEF of the top, to check that every point lies on a strap of its net")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    die, core = read_floorplan(args.floorplan)
    geometry = read_stripes(args.pdn, LAYER)
    straps = strap_centres(geometry, core, vertical=True)
    bumps = bump_lattice(die, straps)
    points = {rail: [point for centre in centres for point in feed_points(centre)] for rail, centres in bumps.items()}
    if args.layout:
        check_layout(points, args.layout)

    lines = [f"# Generated by scripts/bump_sources.py from {args.floorplan} and {args.pdn}, do not edit.",
             "[power]"]
    for rail in ("VDD", "VSS"):
        lines.append(f"sources.{rail} = [")
        for centre in bumps[rail]:
            lines.append("  " + " ".join(f'["{LAYER}", {number(x)}, {number(y)}],' for x, y in feed_points(centre)))
        lines.append("]")
    args.out.write_text("\n".join(lines) + "\n")
    print(f"bump_sources: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
          + ", ".join(f"{len(bumps[rail])} {rail} bumps" for rail in ("VDD", "VSS"))
          + f", {POINTS} points each, written to {args.out}")


if __name__ == "__main__":
    main()
