#!/usr/bin/env python3
"""Antenna ratios across the partition edge, from a stricter run of the kit's antenna deck."""

import argparse
import hashlib
import math
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

KIT_DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# A metal ratio up to this figure may stand against the rule's limit of 200.
# No allowance is given for any other rule, so any of their markers fails.
ALLOWED_RATIO = 220.0
ALLOWED_RULE = "Ant.b"
ALLOWED_RULE_LIMIT = 200.0

LISTED = 10


class CheckFailed(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="antenna check of one level's GDS")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--level", help="name on the result line, the top cell if not given")
    parser.add_argument("--out", required=True, help="folder for the deck, log and report")
    parser.add_argument("--timeout", type=float, default=7200.0, help="seconds")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    return parser.parse_args()


def replace_once(text, pattern, replacement, what):
    new_text, count = re.subn(pattern, replacement, text, flags=re.MULTILINE)
    if count != 1:
        raise CheckFailed(f"deck derivation: {what} matched {count} times in the kit's deck, expected once")
    return new_text


def derive_deck(kit_deck):
    """Return the stricter deck and the rule-to-ratio names that it reports."""
    text = kit_deck.read_text()

    # diode flag off, so every net is judged against the limit without a diode
    match = re.search(r"area\(d\) > ([0-9.]+) \? 1 : 0", text)
    if not match:
        raise CheckFailed("deck derivation: the diode flag expression is not in the kit's deck")
    diode_area = match.group(1)
    strict = replace_once(text, re.escape(match.group(0)), "0", "diode flag")

    # A diode counts for a layer only once the net is joined up to that layer.
    # The kit's flag is taken over the whole net, which passes a gate whose
    # driver is reached only through a higher metal.
    strict = replace_once(strict, r"\{ var =>", '{ "d" => diode, var =>', "layer inputs")
    strict = replace_once(strict, r"area\(#\{var\}\)",
                          f"area(d) > {diode_area} ? 0 : area(#{{var}})", "layer ratio")

    # the rule values lie beside the kit's deck, not beside this copy
    rule_dir = kit_deck.parent.resolve()
    strict = replace_once(strict, r"^(\s*)script_dir = .*$", rf"\g<1>script_dir = '{rule_dir}'", "rule folder")

    # substitutions in place
    expected = {
        "put('has_diode', 0)": 1,
        '{ "d" => diode, var => eval(layer.to_s) }': 1,
        f"area(d) > {diode_area} ? 0 : area(#{{var}}) / area": 1,
        f"script_dir = '{rule_dir}'": 1,
        "? 1 : 0": 0,
        "File.dirname(__FILE__)": 0,
    }
    for snippet, count in expected.items():
        found = strict.count(snippet)
        if found != count:
            raise CheckFailed(f"deck derivation: '{snippet}' occurs {found} times in the derived deck, expected {count}")
    for name in ("sg13g2_tech_default.json",):
        if not (rule_dir / name).is_file():
            raise CheckFailed(f"deck derivation: {rule_dir / name} is missing")

    # cumulative ratio reported by each metal and via rule
    ratio_names = {}
    for kind, rules in (("met", ("Ant.b", "Ant.e")), ("via", ("Ant.d", "Ant.f"))):
        for layer, ratio in re.findall(rf"{kind}_name:\s*'(\w+)',\s*ratio:\s*\"(\w+)\"", strict):
            for rule in rules:
                ratio_names[f"{rule}_{layer}"] = ratio
    if not any(name.startswith(ALLOWED_RULE + "_") for name in ratio_names):
        raise CheckFailed("deck derivation: no cumulative metal steps found in the kit's deck")
    return strict, ratio_names


def run_klayout(arguments, deck, report, log):
    command = [arguments.klayout, "-b", "-r", str(deck),
               "-rd", f"input={Path(arguments.gds).resolve()}",
               "-rd", f"topcell={arguments.top}",
               "-rd", f"report={report}",
               "-rd", f"threads={arguments.threads}"]
    (log.parent / "command.txt").write_text(" ".join(command) + "\n")
    start = time.monotonic()
    with open(log, "w") as log_file:
        try:
            process = subprocess.Popen(command, stdout=log_file, stderr=subprocess.STDOUT)
        except OSError as error:
            raise CheckFailed(f"KLayout did not start: {error}")
        try:
            status = process.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            process.terminate()
            try:
                process.wait(timeout=30)
            except subprocess.TimeoutExpired:
                process.kill()
                process.wait()
            raise CheckFailed(f"time-out after {arguments.timeout:.0f} s, KLayout stopped (log {log})")
    seconds = time.monotonic() - start
    if status != 0:
        how = f"killed by signal {-status}" if status < 0 else f"exited with {status}"
        lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
        errors = [line for line in lines if line.startswith("ERROR")]
        shown = errors[0] if errors else lines[-1] if lines else ""
        hint = f": {shown[:200]}" if shown else ""
        raise CheckFailed(f"KLayout {how} after {seconds:.0f} s (log {log}){hint}")
    return seconds


NUMBER = r"-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?"


def marker_location(values):
    for value in values:
        match = re.match(r"(polygon|box|edge|edge-pair|path):\s*(.*)$", value)
        if not match:
            continue
        points = [(float(x), float(y)) for x, y in re.findall(rf"({NUMBER}),({NUMBER})", match.group(2))]
        if points:
            x = (min(p[0] for p in points) + max(p[0] for p in points)) / 2
            y = (min(p[1] for p in points) + max(p[1] for p in points)) / 2
            return f"{x:.2f},{y:.2f}", match.group(0)
    return None, None


def read_report(report, top, ratio_names):
    if not report.is_file() or report.stat().st_size == 0:
        raise CheckFailed(f"report {report} is missing or empty")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        raise CheckFailed(f"report {report} is not readable XML: {error}")
    if root.tag != "report-database":
        raise CheckFailed(f"report {report} is not a report database (root {root.tag})")
    report_top = (root.findtext("top-cell") or "").strip()
    if report_top != top:
        raise CheckFailed(f"report names top cell '{report_top}', expected '{top}'")

    limits = {}
    for category in root.iter("category"):
        name = (category.findtext("name") or "").strip()
        numbers = re.findall(r"[0-9]+(?:\.[0-9]+)?", category.findtext("description") or "")
        limits[name] = float(numbers[-1]) if numbers else None

    # Every rule writes its category even without markers, so a short list
    # means the deck stopped early.
    expected = set(ratio_names) | {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"}
    missing = sorted(expected - set(limits))
    if missing:
        raise CheckFailed(f"report lacks the categories {', '.join(missing)}")

    items = root.find("items")
    if items is None:
        raise CheckFailed("report has no items section")
    markers = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        cell = (item.findtext("cell") or "").strip()
        values = [(value.text or "").strip() for value in item.iter("value")]
        tagged = {}
        for value in values:
            match = re.match(r"\[#(\w+)\]\s*\w+:\s*(\S+)$", value)
            if match:
                try:
                    tagged[match.group(1)] = float(match.group(2))
                except ValueError:
                    pass
        location, shape = marker_location(values)
        ratio = tagged.get(ratio_names.get(category, ""))
        if ratio is not None and not math.isfinite(ratio):
            ratio = None
        markers.append({"category": category, "cell": cell, "location": location,
                        "shape": shape, "ratio": ratio, "limit": limits.get(category)})
    return markers


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def place(marker, top):
    where = marker["location"] or "no location"
    if marker["cell"] and marker["cell"] != top:
        where = f"{where} in cell {marker['cell']}"
    return where


def describe(marker, top):
    ratio = "unknown" if marker["ratio"] is None else f"{marker['ratio']:.2f}"
    return f"{marker['category']} {ratio} at {place(marker, top)}"


def judge(markers, top, listing):
    failures = []
    for marker in markers:
        rule = marker["category"].split("_")[0]
        if marker["ratio"] is None:
            marker["verdict"] = "ratio unknown"
        elif rule != ALLOWED_RULE or marker["limit"] != ALLOWED_RULE_LIMIT:
            marker["verdict"] = "no allowance for this rule"
        elif marker["ratio"] < marker["limit"]:
            # the deck flags ratios at or above its limit, so a lower value was misread
            marker["verdict"] = "misread (below the rule's limit)"
        elif marker["ratio"] > ALLOWED_RATIO:
            marker["verdict"] = f"above {ALLOWED_RATIO:g}"
        else:
            marker["verdict"] = None
        if marker["verdict"]:
            failures.append(marker)

    known = [marker for marker in markers if marker["ratio"] is not None]
    gates = {(marker["cell"], marker["shape"]) for marker in markers}
    summary = f"{plural(len(markers), 'marker')} on {plural(len(gates), 'gate')}"
    if known:
        worst = max(known, key=lambda marker: marker["ratio"])
        summary += f", worst ratio {worst['ratio']:.2f} ({worst['category']} at {place(worst, top)})"
    else:
        summary += ", worst ratio none"

    with open(listing, "w") as listing_file:
        for marker in sorted(markers, key=lambda marker: -(marker["ratio"] or math.inf)):
            listing_file.write(f"{describe(marker, top)}: {marker['verdict'] or 'within allowance'}\n")

    if not failures:
        return True, f"{summary}, none above {ALLOWED_RATIO:g}"
    reasons = {}
    for marker in failures:
        reasons[marker["verdict"]] = reasons.get(marker["verdict"], 0) + 1
    counts = ", ".join(f"{count} {reason}" for reason, count in reasons.items())

    # one entry a gate, its worst marker, because the metal rules are cumulative
    worst_by_gate = {}
    for marker in sorted(failures, key=lambda marker: -(marker["ratio"] or math.inf)):
        worst_by_gate.setdefault((marker["cell"], marker["shape"]), marker)
    shown = "; ".join(describe(marker, top) for marker in list(worst_by_gate.values())[:LISTED])
    more = f"; {len(worst_by_gate) - LISTED} more in {listing}" if len(worst_by_gate) > LISTED else ""
    return False, f"{summary}; {counts}, on {plural(len(worst_by_gate), 'gate')}: {shown}{more}"


def fingerprint(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    arguments = parse_arguments()
    level = arguments.level or arguments.top
    out = Path(arguments.out)
    try:
        out.mkdir(parents=True, exist_ok=True)
        report = out / "antenna.lyrdb"
        log = out / "klayout.log"
        listing = out / "markers.txt"
        deck = out / "antenna_strict.drc"
        for stale in (report, log, listing, deck, out / "input.txt", out / "command.txt"):
            stale.unlink(missing_ok=True)

        gds = Path(arguments.gds)
        if not gds.is_file() or gds.stat().st_size == 0:
            raise CheckFailed(f"GDS {gds} is missing or empty")
        if not arguments.pdk_root:
            raise CheckFailed("PDK_ROOT is not set")
        kit_deck = Path(arguments.pdk_root) / KIT_DECK
        if not kit_deck.is_file():
            raise CheckFailed(f"kit deck {kit_deck} is missing")

        # A layout run can rewrite the GDS while the check runs, so it is
        # fingerprinted before and after to tie the result to one file.
        digest = fingerprint(gds)
        (out / "input.txt").write_text(f"{gds.resolve()}\nsize {gds.stat().st_size}\nsha256 {digest}\n")

        strict, ratio_names = derive_deck(kit_deck)
        deck.write_text(strict)

        seconds = run_klayout(arguments, deck, report.resolve(), log)
        if fingerprint(gds) != digest:
            raise CheckFailed(f"GDS {gds} was rewritten while the check ran")
        markers = read_report(report, arguments.top, ratio_names)
        passed, text = judge(markers, arguments.top, listing)
    except CheckFailed as error:
        print(f"FAIL antenna-check {level}: {error}")
        return 1
    except Exception as error:
        print(f"FAIL antenna-check {level}: {type(error).__name__}: {error}")
        return 1
    print(f"{'PASS' if passed else 'FAIL'} antenna-check {level}: {text} ({gds} sha256 {digest[:12]}, {seconds:.0f} s)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
