#!/usr/bin/env python3

import argparse
import csv
import os
import sys
import tomllib
from collections import defaultdict

NETS = ("VDD", "VSS")


def read_feeds(build, net, layer):
    with open(os.path.join(build, "pdn", f"feed_{net}.csv")) as handle:
        return [[layer, float(row[0]), float(row[1])] for row in csv.reader(handle) if row]


# One line a strap, west to east for vertical straps and south to north for
# horizontal ones. The kit's odd layers run north-south.
def power_table(feeds):
    lines = ["[power]"]
    for net in NETS:
        vertical = all(int(layer[1:]) % 2 for layer, _, _ in feeds[net])
        straps = defaultdict(list)
        for layer, x, y in feeds[net]:
            straps[x if vertical else y].append(f'["{layer}", {x:.3f}, {y:.3f}]')
        lines.append(f"sources.{net} = [")
        for key in sorted(straps):
            lines.append("  " + ", ".join(straps[key]) + ",")
        lines.append("]")
    return lines


# The [power] table runs from its header to the next table header or section
# comment, and is replaced as a whole.
def write_table(path, feeds):
    with open(path) as handle:
        lines = handle.read().splitlines()
    table = power_table(feeds)
    if "[power]" in lines:
        start = lines.index("[power]")
        end = start + 1
        while end < len(lines) and not lines[end].startswith(("[", "#")):
            end += 1
        while end > start + 1 and not lines[end - 1].strip():
            end -= 1
        lines[start:end] = table
    else:
        lines += ["", "# FEED POINTS",
                  "# Where the chip grid lands on each supply pin strap, at the feed pitch of the",
                  "# power grid. Written by scripts/feed_points.py from the grid stage.", *table]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def check_table(path, feeds):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    failures = 0
    for net in NETS:
        listed = sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in sources.get(net, []))
        built = sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in feeds[net])
        if listed != built:
            print(f"FAIL {net} feed points in {path} differ from the grid "
                  f"({len(listed)} listed, {len(built)} built)")
            failures += 1
        else:
            print(f"{net}: {len(built)} feed points as built")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Feed points of the power grid as sign-off's power sources")
    parser.add_argument("--build", default="build/desync")
    parser.add_argument("--toml", default="signoff/desync.toml")
    parser.add_argument("--layer", default="M9", help="layer of the supply pin straps")
    parser.add_argument("--write", action="store_true", help="rewrite the [power] table")
    args = parser.parse_args()
    feeds = {net: read_feeds(args.build, net, args.layer) for net in NETS}
    if args.write:
        write_table(args.toml, feeds)
    return 1 if check_table(args.toml, feeds) else 0


if __name__ == "__main__":
    sys.exit(main())
