"""Tells whether sign-off's SPEF of a level and corner belongs to the routed layout that is handed off."""

import argparse
import hashlib
import json
import os
import re
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--design", help="the level's module, as the SPEF names it; the level if not given")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the level, as the report names it")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.spef) or os.path.getsize(arguments.spef) == 0:
        print(f"sign-off left no {arguments.spef}")
        return 1
    with open(arguments.spef, errors="replace") as handle:
        header = handle.read(4096)
    design = arguments.design or arguments.level
    match = re.search(r'^\*DESIGN\s+"([^"]*)"', header, re.MULTILINE)
    if not match or match.group(1) != design:
        print(f"{arguments.spef} is not a SPEF of {design}")
        return 1

    # A finished run lists the checksum of the DEF that it read. A run that
    # is still going, or stopped, has no report, and then the SPEF must at
    # least be newer than the DEF.
    if os.path.isfile(arguments.report):
        with open(arguments.report) as handle:
            report = json.load(handle)
        inputs = report.get("inputs", {})
        if arguments.layout not in inputs:
            print(f"{arguments.report} does not name {arguments.layout}")
            return 1
        if inputs[arguments.layout] != sha256(arguments.layout):
            print(f"sign-off read another {arguments.layout} than the one handed off")
            return 1
        print(f"sign-off extraction, report {report.get('verdict', 'without verdict')} on the same DEF")
        return 0
    if os.path.getmtime(arguments.spef) < os.path.getmtime(arguments.layout):
        print(f"{arguments.spef} is older than {arguments.layout} and has no report")
        return 1
    print("sign-off extraction, run without report, newer than the DEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
