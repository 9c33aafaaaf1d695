#!/usr/bin/env python3
"""Compare a routed ECO DEF with its patched start: only the touched nets may differ."""

import argparse
import re
import sys

NET = re.compile(r"^    - (\S+) (.*?;)\s*$", re.M | re.S)


def sections(path):
    text = open(path).read()
    parts = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s\n" % (name, name), text, re.M | re.S)
        if not match:
            sys.exit("FAIL held nets: %s has no %s section" % (path, name))
        parts[name] = match.group(1)
    match = re.search(r"^DIEAREA .*?;$", text, re.M)
    parts["DIEAREA"] = match.group(0) if match else None
    return parts


def nets(body):
    found = {}
    for entry in re.split(r"\n(?=    - )", body.strip("\n")):
        match = re.match(r"    - (\S+)\s", entry)
        if not match:
            sys.exit("FAIL held nets: unparsed NETS entry: %s" % entry[:80])
        found[match.group(1)] = entry.strip()
    return found


def connections(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("touched", help="file with one touched net a line")
    args = parser.parse_args()

    touched = set(line.strip() for line in open(args.touched) if line.strip())
    before = sections(args.patched)
    after = sections(args.routed)
    faults = []
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "DIEAREA"):
        if before[name] != after[name]:
            faults.append("%s differs" % name)
    nets_before = nets(before["NETS"])
    nets_after = nets(after["NETS"])
    if set(nets_before) != set(nets_after):
        faults.append("net names differ: %s" % sorted(set(nets_before) ^ set(nets_after))[:10])
    held = 0
    for name, entry in nets_before.items():
        if name not in nets_after:
            continue
        if name in touched:
            if connections(entry) != connections(nets_after[name]):
                faults.append("touched net %s changed its pins" % name)
            continue
        held += 1
        if entry != nets_after[name]:
            faults.append("held net %s changed" % name)
    missing = touched - set(nets_before)
    if missing:
        faults.append("touched nets not in the DEF: %s" % sorted(missing))
    for fault in faults[:20]:
        print("held nets: %s" % fault)
    if faults:
        print("FAIL held nets: %d faults, %d nets held" % (len(faults), held))
        return 1
    print("PASS held nets: %d nets held unchanged, %d touched nets routed" % (held, len(touched)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
