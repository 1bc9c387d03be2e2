#!/usr/bin/env python3
"""Prints the [power] feed points of signoff/bucheon_ha.toml from the power grid in a DEF: one point for
each bump of a 50 um checkerboard, VDD from (25, 25) and VSS from (50, 50), on the nearest M9 strap."""

import re
import sys

PITCH = 50.0


def straps(text):
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    found = {}
    net = None
    for line in special.splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
        for wire in re.finditer(r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \)", line):
            if int(wire.group(1)) > 0:
                found.setdefault(net, set()).add(int(wire.group(2)))
    return found


def main():
    text = open(sys.argv[1]).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    width, height = (int(value) / dbu for value in re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).groups())
    found = straps(text)
    print("# Feed points from %s, die %.3f x %.3f um (scripts/feed_points.py)" % (sys.argv[1], width, height))
    for net, first in (("VDD", PITCH / 2), ("VSS", PITCH)):
        xs = sorted(x / dbu for x in found[net])
        rows = []
        y = first
        while y < height:
            row = []
            x = first
            while x < width:
                row.append('["M9", %.3f, %.1f]' % (min(xs, key=lambda strap: abs(strap - x)), y))
                x += PITCH
            rows.append("  " + ", ".join(row))
            y += PITCH
        print("sources.%s = [\n%s\n]" % (net, ",\n".join(rows)))


if __name__ == "__main__":
    main()
