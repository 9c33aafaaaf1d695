#!/usr/bin/env python3
"""Count the routing shapes that an ECO DEF changes against its start, per layer."""

import argparse
import collections
import re
import sys


def section(text, name, path):
    match = re.search(r"^%s \d+ ;\n(.*?)^END %s\n" % (name, name), text, re.M | re.S)
    if not match:
        sys.exit("FAIL mask changes: %s has no %s section" % (path, name))
    return match.group(1)


def nets(path):
    text = open(path).read()
    found = {}
    for entry in re.split(r"\n(?=    - )", section(text, "NETS", path).strip("\n")):
        match = re.match(r"    - (\S+)\s", entry)
        if not match:
            sys.exit("FAIL mask changes: unparsed NETS entry in %s: %s" % (path, entry[:80]))
        found[match.group(1)] = entry
    others = {name: section(text, name, path) for name in ("COMPONENTS", "PINS", "SPECIALNETS")}
    return found, others


def shapes(entry):
    """Wire segments, patches and vias of one net, each with its layer."""
    found = collections.Counter()
    routing = entry.split("+ ROUTED", 1)
    if len(routing) < 2:
        return found
    for part in re.split(r"\bNEW\b", routing[1]):
        part = part.strip().rstrip(";").strip()
        tokens = part.split()
        if not tokens:
            continue
        layer = tokens[0]
        rest = " ".join(tokens[1:])
        points = re.findall(r"\(([^)]*)\)", rest)
        tail = re.sub(r"\([^)]*\)", "", rest).split()
        if "RECT" in tail:
            found[(layer, "patch " + rest)] += 1
            continue
        vias = [word for word in tail if word not in ("RECT",)]
        if len(points) >= 2:
            found[(layer, "wire " + " ".join(points))] += 1
        if vias:
            found[(vias[-1].split("_")[0], "via %s at %s" % (vias[-1], points[-1]))] += 1
        elif len(points) == 1 and not vias:
            found[(layer, "point " + points[0])] += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("eco")
    args = parser.parse_args()

    before, before_other = nets(args.start)
    after, after_other = nets(args.eco)
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if before_other[name] != after_other[name]:
            print("FAIL mask changes: %s differs, which a metal-only change keeps" % name)
            return 1
    removed = collections.Counter()
    added = collections.Counter()
    changed_nets = 0
    for name in set(before) | set(after):
        old = shapes(before.get(name, ""))
        new = shapes(after.get(name, ""))
        if old == new and (name in before) == (name in after):
            continue
        changed_nets += 1
        for key, count in (old - new).items():
            removed[key[0]] += count
        for key, count in (new - old).items():
            added[key[0]] += count
    print("nets with other wiring or pins: %d" % changed_nets)
    print("%-10s %8s %8s" % ("layer", "removed", "added"))
    for layer in sorted(set(removed) | set(added)):
        print("%-10s %8d %8d" % (layer, removed[layer], added[layer]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
