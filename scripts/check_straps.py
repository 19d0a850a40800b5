#!/usr/bin/env python3
import re
import sys
from fractions import Fraction

NETS = ("VDD", "VSS")
LAYERS = ("M8", "M9")


class DefError(Exception):
    pass


# SPECIALNETS GRAMMAR
# Only the forms that the router writes are taken. Any other line fails the
# check, so that a strap written in a new form is never skipped unseen.
NET_LINE = re.compile(r"- (\S+)((?: \( \S+ \S+ \))*)((?: \+ [A-Z]+ \S+)*)( ;)?")
WIRE_LINE = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER) |NEW )(\S+) (\d+)((?: \+ [A-Z]+ \S+)*) (.*)")
OPTION_LINE = re.compile(r"\+ (?:USE|SOURCE|WEIGHT|ORIGINAL|PATTERN|VOLTAGE|ESTCAP) \S+( ;)?")
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
VIA = re.compile(r"[A-Za-z_][\w\[\]./]*(?: (?:N|S|E|W|FN|FS|FE|FW))?")


def parse_points(text, line_number):
    points = []
    vias = 0
    rest = text
    while rest:
        rest = rest.lstrip()
        if rest in ("", ";"):
            break
        match = POINT.match(rest)
        if match:
            x, y = match.groups()
            if points:
                x = points[-1][0] if x == "*" else int(x)
                y = points[-1][1] if y == "*" else int(y)
            elif "*" in (x, y):
                raise DefError(f"line {line_number}: path starts with a '*' coordinate")
            else:
                x, y = int(x), int(y)
            points.append((x, y))
        else:
            match = VIA.match(rest)
            if not match or not points:
                raise DefError(f"line {line_number}: cannot read '{rest[:60]}'")
            vias += 1
        rest = rest[match.end():]
    if not points:
        raise DefError(f"line {line_number}: wire without points")
    return points, vias


def read_straps(path):
    units = None
    declared = None
    nets = []
    net = None
    straps = {}
    in_section = False
    ended = False
    with open(path) as layout:
        for line_number, raw in enumerate(layout, 1):
            line = raw.strip()
            if not in_section:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"SPECIALNETS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                    in_section = True
                continue
            if line == "END SPECIALNETS":
                ended = True
                break
            if not line:
                continue

            match = NET_LINE.fullmatch(line)
            if match:
                nets.append(match.group(1))
                net = None if line.endswith(";") else match.group(1)
                continue
            if net is None:
                raise DefError(f"line {line_number}: '{line[:60]}' outside a net")
            if OPTION_LINE.fullmatch(line) or line == ";":
                if line.endswith(";"):
                    net = None
                continue
            match = WIRE_LINE.fullmatch(line)
            if not match:
                raise DefError(f"line {line_number}: cannot read '{line[:80]}'")
            layer, width, _, path_text = match.groups()
            points, vias = parse_points(path_text, line_number)
            current = net
            if line.endswith(";"):
                net = None
            if current not in NETS or layer not in LAYERS:
                continue
            if len(points) == 1:
                if vias == 0:
                    raise DefError(f"line {line_number}: single point without a via")
                continue
            if units is None:
                raise DefError("no UNITS DISTANCE MICRONS before SPECIALNETS")

            # STRAP LINES
            # Segments that share a center line (a strap broken by a macro)
            # count as one line.
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                if x1 == x2 and y1 != y2:
                    direction, center = "vertical", x1
                elif y1 == y2 and x1 != x2:
                    direction, center = "horizontal", y1
                else:
                    raise DefError(f"line {line_number}: segment ({x1} {y1}) ({x2} {y2}) is not a straight strap")
                key = (layer, current, direction, Fraction(center, units))
                straps.setdefault(key, set()).add(Fraction(int(width), units))

    if units is None:
        raise DefError("no UNITS DISTANCE MICRONS before SPECIALNETS")
    if declared is None:
        raise DefError("no SPECIALNETS section")
    if not ended:
        raise DefError("SPECIALNETS section has no end")
    if declared != len(nets):
        raise DefError(f"SPECIALNETS declares {declared} nets but holds {len(nets)}")
    for layer in LAYERS:
        for name in NETS:
            if not any(key[:2] == (layer, name) for key in straps):
                raise DefError(f"no {layer} {name} straps")
    return straps


def microns(value):
    return f"{float(value):.3f}"


def describe(key):
    layer, net, direction, center = key
    axis = "x" if direction == "vertical" else "y"
    return f"{layer} {net} {direction} strap at {axis} = {microns(center)} um"


def widths(values):
    return "/".join(microns(value) for value in sorted(values))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_straps.py REFERENCE_DEF LAYOUT_DEF")
    reference_path, layout_path = sys.argv[1:3]

    try:
        reference = read_straps(reference_path)
    except (OSError, DefError, UnicodeDecodeError) as error:
        print(f"FAIL: reference {reference_path}: {error}")
        return 1
    try:
        layout = read_straps(layout_path)
    except (OSError, DefError, UnicodeDecodeError) as error:
        print(f"FAIL: layout {layout_path}: {error}")
        return 1

    failures = []
    width_changes = []
    for layer in LAYERS:
        for net in NETS:
            expected = {key for key in reference if key[:2] == (layer, net)}
            found = {key for key in layout if key[:2] == (layer, net)}
            matched = sorted(expected & found)
            missing = sorted(expected - found)
            extra = sorted(found - expected)
            changed = {}
            for key in matched:
                if reference[key] != layout[key]:
                    pair = (widths(reference[key]), widths(layout[key]))
                    changed[pair] = changed.get(pair, 0) + 1
            print(f"{layer} {net}: {len(matched)} matched, {len(missing)} missing, {len(extra)} extra, "
                  f"{sum(changed.values())} with another width")
            failures += [f"{describe(key)} missing from the layout" for key in missing]
            failures += [f"{describe(key)} not in the reference" for key in extra]
            for (before, after), count in sorted(changed.items()):
                width_changes.append(f"{layer} {net}: {count} lines {before} um wide in the reference "
                                     f"are {after} um wide in the layout")

    # Widths may change on the reference centers, so they are reported only.
    for change in width_changes:
        print("width: " + change)
    for failure in failures:
        print("FAIL: " + failure)
    if failures:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
