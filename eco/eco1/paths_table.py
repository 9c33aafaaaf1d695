#!/usr/bin/env python3
"""Table of the slack through each touched net, before and after the change, from changed_paths.tcl's reports."""

import argparse
import pathlib
import re
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("slow", "fast")
LINE = re.compile(r"^(\w+) (\w+) (\S+|\(whole level\))\s+(?:(setup|hold) (none|-?\d+\.\d+)|absent)(?: (\S+) -> (\S+))?\s*$")


def read(folder, state):
    figures = {}
    for mode in MODES:
        for corner in CORNERS:
            path = folder / ("paths.%s.%s.%s.rpt" % (state, mode, corner))
            if not path.is_file():
                sys.exit("FAIL paths table: missing %s" % path)
            for line in path.read_text().splitlines():
                match = LINE.match(line)
                if not match:
                    sys.exit("FAIL paths table: unparsed line in %s: %s" % (path, line))
                _, _, net, kind, slack, _, _ = match.groups()
                if kind is None:
                    for each in ("setup", "hold"):
                        figures[(net, each, mode, corner)] = "absent"
                else:
                    figures[(net, kind, mode, corner)] = slack
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the level's ECO layout folder")
    args = parser.parse_args()
    folder = pathlib.Path(args.folder)
    before = read(folder, "before")
    after = read(folder, "after")
    nets = []
    for key in list(before) + list(after):
        if key[0] not in nets:
            nets.append(key[0])
    columns = ["%s %s" % (mode, corner) for mode in MODES for corner in CORNERS]
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - net")
    print("     - check")
    for column in columns:
        print("     - %s" % column)
    # The level's worst paths are sign-off's to judge, so only the touched
    # nets go into the table.
    nets = [net for net in nets if not net.startswith("(")]
    for net in nets:
        for kind in ("setup", "hold"):
            cells = []
            for mode in MODES:
                for corner in CORNERS:
                    old = before.get((net, kind, mode, corner), "absent")
                    new = after.get((net, kind, mode, corner), "absent")
                    cells.append("%s / %s" % (old.replace("absent", "n/a").replace("none", "no path"),
                                              new.replace("absent", "n/a").replace("none", "no path")))
            if all(cell == "no path / no path" for cell in cells):
                continue
            print("   * - ``%s``" % net)
            print("     - %s" % kind)
            for cell in cells:
                print("     - %s" % cell)
    return 0


if __name__ == "__main__":
    sys.exit(main())
