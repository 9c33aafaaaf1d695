"""Manifest of the hand-off folder: each view with its checksum, source and the checkout that collected it."""

import argparse
import csv
import hashlib
import os
import subprocess
import sys

COPIED = {"gds", "lef", "liberty", "netlist"}
COLUMNS = ["view", "level", "corner", "mode", "file", "sha256", "bytes", "source", "release", "commit", "tree", "run"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


def verify(handoff):
    path = os.path.join(handoff, "manifest.csv")
    if not os.path.isfile(path):
        print(f"FAIL handoff-check manifest: no {path}")
        return 1
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            print(f"FAIL handoff-check manifest: {path} has the columns {reader.fieldnames}")
            return 1
        rows = list(reader)
    failed = 0
    listed = set()
    for row in rows:
        name = os.path.join(handoff, row["file"])
        listed.add(os.path.normpath(row["file"]))
        if not os.path.isfile(name):
            print(f"FAIL handoff-check manifest: {row['file']} is listed but missing")
            failed += 1
        elif sha256(name) != row["sha256"] or os.path.getsize(name) != int(row["bytes"]):
            print(f"FAIL handoff-check manifest: {row['file']} differs from its checksum")
            failed += 1
        # A copied view whose source has changed since belongs to an older layout.
        source = row["source"].split(" ")[0]
        if row["view"] in COPIED and os.path.isfile(source) and sha256(source) != row["sha256"]:
            print(f"FAIL handoff-check manifest: {source} has changed since {row['file']} was copied from it")
            failed += 1
    for folder in sorted({os.path.dirname(row["file"]) for row in rows}):
        for name in sorted(os.listdir(os.path.join(handoff, folder))):
            if os.path.normpath(os.path.join(folder, name)) not in listed:
                print(f"FAIL handoff-check manifest: {folder}/{name} is not listed")
                failed += 1
    views = sorted({(row["view"], row["level"]) for row in rows})
    if failed or not rows:
        print(f"FAIL handoff-check manifest: {failed} of {len(rows)} files fail")
        return 1
    print(f"PASS handoff-check manifest: {len(rows)} files match their checksums, "
          f"{len({view for view, _ in views})} kinds of view at {len({level for _, level in views})} levels, "
          f"release {rows[0]['release']}, commit {rows[0]['commit'][:12]}, "
          f"tree {rows[0]['tree']}, run {rows[0]['run']}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--sources", help="CSV of view, level, corner, mode, file, source")
    parser.add_argument("--run", default="")
    parser.add_argument("--release", default="", help="the release that the views belong to")
    parser.add_argument("--verify", action="store_true", help="check the written manifest against the files")
    arguments = parser.parse_args()
    if arguments.verify:
        return verify(arguments.handoff)
    if not arguments.sources:
        parser.error("--sources is needed to write a manifest")

    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    tree = f"dirty ({len(changed)} paths)" if changed else "clean"
    run = arguments.run or "not named"
    if not arguments.release:
        print("FAIL handoff-manifest: no release named (--release)")
        return 1

    rows = []
    listed = set()
    with open(arguments.sources, newline="") as handle:
        for number, fields in enumerate(csv.reader(handle), start=1):
            if len(fields) != 6:
                print(f"FAIL handoff-manifest: {arguments.sources} line {number} has {len(fields)} fields, not 6")
                return 1
            view, level, corner, mode, name, source = fields
            path = os.path.join(arguments.handoff, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                print(f"FAIL handoff-manifest: {path} is missing or empty")
                return 1
            listed.add(os.path.normpath(name))
            rows.append(dict(zip(COLUMNS, [view, level, corner, mode, name, sha256(path), os.path.getsize(path),
                                           source, arguments.release, commit, tree, run])))

    order = {"view": ["gds", "lef", "liberty", "netlist", "spef", "sdc"], "level": ["ics_top", "ics_top_sp", "ics_canceller"],
             "corner": ["", "slow", "typ", "fast"], "mode": ["", "func", "shift", "capture"]}
    rows.sort(key=lambda row: tuple(order[key].index(row[key]) if row[key] in order[key] else len(order[key])
                                    for key in ("view", "level", "mode", "corner")) + (row["file"],))

    # Every file of the views' folders must be listed.
    for folder in sorted({os.path.dirname(row["file"]) for row in rows}):
        for name in sorted(os.listdir(os.path.join(arguments.handoff, folder))):
            if os.path.normpath(os.path.join(folder, name)) not in listed:
                print(f"FAIL handoff-manifest: {folder}/{name} is in the hand-off but has no source")
                return 1

    with open(os.path.join(arguments.handoff, "manifest.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"handoff-manifest: {len(rows)} views, release {arguments.release}, commit {commit[:12]}, tree {tree}, run {run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
