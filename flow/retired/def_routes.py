#!/usr/bin/env python3
# ============================================================================
# def_routes.py
# Router patches and route splicing on the NETS section of a DEF
# ============================================================================
"""Two steps of the ECO stage's route (eco_route.tcl):

  patches DEF NETS OUT
      Writes, for every net of DEF that NETS (one name a line) does not
      list, the router's patches (RECT after a routing point) as absolute
      rectangles: "net layer x1 y1 x2 y2" in database units. The wire path
      iterator of the database skips them, so the held nets' special wires
      take them from here.

  splice PLACED ROUTED NETS OUT
      Writes PLACED with the NETS entry of every net that NETS lists taken
      from ROUTED. Every listed net must stand in both files.

A line that the parser cannot read stops the script with an error.
"""

import re
import sys

ENTRY = re.compile(r"^\s*-\s+(\S+)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")
RECT = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def net_entries(path):
    """Yields (kind, name, lines): kind is 'text' outside the NETS section
    and 'net' for one whole entry inside it."""
    with open(path) as file:
        inside = False
        entry = None
        for line in file:
            if not inside:
                yield ("text", None, [line])
                if re.match(r"^NETS\s+\d+\s*;", line):
                    inside = True
                continue
            if entry is None:
                if line.startswith("END NETS"):
                    inside = False
                    yield ("text", None, [line])
                    continue
                match = ENTRY.match(line)
                if not match:
                    sys.exit(f"def_routes: unexpected line in NETS of {path}: {line.rstrip()}")
                entry = (match.group(1), [line])
            else:
                entry[1].append(line)
            if line.rstrip().endswith(";"):
                yield ("net", entry[0], entry[1])
                entry = None
        if inside or entry is not None:
            sys.exit(f"def_routes: NETS section of {path} does not end")


def read_names(path):
    with open(path) as file:
        return {line.strip() for line in file if line.strip()}


def patches(def_path, nets_path, out_path):
    skip = read_names(nets_path)
    count = 0
    with open(out_path, "w") as out:
        for kind, name, lines in net_entries(def_path):
            if kind != "net" or name in skip:
                continue
            layer = None
            x = y = None
            for line in lines:
                # Tokens in order: a layer after ROUTED/NEW, points, vias
                # and rectangles.
                for token in re.finditer(r"(?:\+\s*(?:ROUTED|FIXED|COVER)|NEW)\s+(\S+)|"
                                         r"RECT\s*\([^)]*\)|\([^)]*\)", line):
                    text = token.group(0)
                    if token.group(1):
                        layer = token.group(1)
                        continue
                    if text.startswith("RECT"):
                        rect = RECT.match(text)
                        if not rect or layer is None or x is None:
                            sys.exit(f"def_routes: cannot read {text} of net {name}")
                        dx1, dy1, dx2, dy2 = (int(v) for v in rect.groups())
                        out.write(f"{name} {layer} {x + dx1} {y + dy1} {x + dx2} {y + dy2}\n")
                        count += 1
                        continue
                    point = POINT.fullmatch(text)
                    if not point:
                        # Parentheses of the connection list: ( inst pin ).
                        continue
                    px, py = point.group(1), point.group(2)
                    x = x if px == "*" else int(px)
                    y = y if py == "*" else int(py)
    print(f"def_routes: {count} patches on held nets")


def splice(placed_path, routed_path, nets_path, out_path):
    wanted = read_names(nets_path)
    routed = {}
    for kind, name, lines in net_entries(routed_path):
        if kind == "net" and name in wanted:
            routed[name] = lines
    missing = wanted - routed.keys()
    if missing:
        sys.exit(f"def_routes: {len(missing)} listed nets missing from {routed_path}, "
                 f"such as {sorted(missing)[:5]}")
    replaced = 0
    with open(out_path, "w") as out:
        for kind, name, lines in net_entries(placed_path):
            if kind == "net" and name in routed:
                lines = routed[name]
                replaced += 1
            out.writelines(lines)
    if replaced != len(wanted):
        sys.exit(f"def_routes: {replaced} of {len(wanted)} listed nets found in {placed_path}")
    print(f"def_routes: {replaced} nets spliced from {routed_path}")


def main(argv):
    if len(argv) == 5 and argv[1] == "patches":
        patches(*argv[2:])
    elif len(argv) == 6 and argv[1] == "splice":
        splice(*argv[2:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main(sys.argv)
