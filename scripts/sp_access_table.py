#!/usr/bin/env python3
"""Access table of the single-port delay line, and a sweep of its write rule."""

import argparse
import multiprocessing
import sys

FRAME = 16
D_RANGE = range(2, 41)
F_RANGE = range(30, 201)
TAPS_RANGE = range(8, 25)
TABLE_TAPS = (8, 16, 24)

# read schedule of one read frame
# Slots are those of the read frame r, negative ones in frame r - 1. A read
# issued in slot x is clocked into its SRAM at the edge that starts slot
# x + 1. The swap of m(1) and m(0) applies when the two streams meet and the
# next read frame's D + F has the other parity.


def low_last(taps):
    return min(taps, 16) - 1


def frame_reads(taps, read_frame, delay, far, swap):
    s = low_last(taps)
    base = read_frame - delay - far
    reads = []
    for i in range(s + 3):
        j = s + 2 - i
        slot = -8 + i
        if swap and j == 1:
            slot = s - 6
        elif swap and j == 0:
            slot = s - 7
        reads.append((slot, base - j, "l", j))
    if taps > 16:
        for j in range(taps - 14):
            reads.append((j - 2, base - 16 - j, "h", 16 + j))
    forward_slot = -4 if (far + s) % 2 else -3
    reads.append((forward_slot, read_frame - delay, "f", 0))
    return reads


def streams_meet(taps):
    return low_last(taps) - 6 >= 8


# single-port write
# The write register takes res_data at the capture edge of frame f, which
# holds e(f - 1) from the slot-8 edge to the slot-12 edge (res_valid high).
# The write is clocked at the odd edges when D + F + S of read frame f + 1
# (the slot-5 copy) is odd, else at the even edges, and writes what the
# register held in the slot before. The rule gives one edge of each; more
# than one makes a bad rule that writes twice.


class Rule:
    def __init__(self, capture_edge=9, odd_edges=(11,), even_edges=(12,)):
        self.capture_edge = capture_edge
        self.odd_edges = tuple(odd_edges)
        self.even_edges = tuple(even_edges)

    def write_edges(self, taps, delay, far):
        return self.odd_edges if (delay + far + low_last(taps)) % 2 else self.even_edges

    def fields(self):
        return (self.capture_edge, self.odd_edges, self.even_edges)


def residual_valid(edge):
    return 9 <= edge <= 12


def simulate(taps, settings, first_frame, rule):
    """Runs read frames first_frame .. first_frame + len(settings) - 1.

    settings[k] is (D, F) of read frame first_frame + k. Returns the reads as
    (edge time, SRAM, index, kind, j, read frame), the writes as (edge time,
    SRAM, address index, word index), and the range of edge times in which
    the model gives every access.
    """
    count = len(settings)
    reads = []
    writes = []
    meet = streams_meet(taps)

    for k in range(count - 1):
        read_frame = first_frame + k
        delay, far = settings[k]
        next_delay, next_far = settings[k + 1]
        swap = meet and (delay + far) % 2 != (next_delay + next_far) % 2
        for slot, index, kind, j in frame_reads(taps, read_frame, delay, far, swap):
            reads.append((FRAME * read_frame + slot + 1, index & 1, index, kind, j, read_frame))

    # The write index counts the writes. The word is what the write register
    # held in the slot before the write edge.
    address = first_frame - 1
    for k in range(count - 1):
        frame = first_frame + k
        if not residual_valid(rule.capture_edge):
            continue
        delay, far = settings[k + 1]
        for edge in rule.write_edges(taps, delay, far):
            loaded = frame if edge - 1 >= rule.capture_edge else frame - 1
            writes.append((FRAME * frame + edge, address & 1, address, loaded - 1))
            address += 1

    return reads, writes, FRAME * (first_frame + 1), FRAME * (first_frame + count - 2)


def check(taps, settings, first_frame, rule):
    """Returns the faults of the rule on one run of settings."""
    reads, writes, start, stop = simulate(taps, settings, first_frame, rule)
    faults = []
    busy = {}
    written = {}
    words = {}

    for write in writes:
        time, sram, address, word = write
        if start <= time < stop:
            busy.setdefault(time * 2 + sram, []).append(write)
        written.setdefault(address, []).append(time)
        words[word] = words.get(word, 0) + 1
        if word != address:
            faults.append(("wrong word", "frame %d edge %d: e(%d) written at index %d" % (
                time // FRAME, time % FRAME, word, address)))

    for read in reads:
        if start <= read[0] < stop:
            busy.setdefault(read[0] * 2 + read[1], []).append(read)

    for key, accesses in busy.items():
        if len(accesses) > 1:
            time, sram = divmod(key, 2)
            names = ["write of index %d" % a[2] if len(a) == 4 else
                     "read %s%d of index %d for read frame %d" % (a[3], a[4], a[2], a[5])
                     for a in accesses]
            faults.append(("collision", "frame %d edge %d SRAM %s: %s" % (
                time // FRAME, time % FRAME, "AB"[sram], ", ".join(names))))

    # Every word and index whose frame lies inside the run is written once.
    first_index = first_frame + 1
    last_index = first_frame + len(settings) - 4
    for index in range(first_index, last_index + 1):
        times = written.get(index, [])
        if len(times) != 1:
            faults.append(("written twice or never", "index %d written %d times" % (index, len(times))))
        if words.get(index, 0) != 1:
            faults.append(("written twice or never", "e(%d) written %d times" % (index, words.get(index, 0))))

    # A read of a word written inside the run comes after its write.
    for time, sram, index, kind, j, read_frame in reads:
        if start <= time < stop and index >= first_index:
            times = written.get(index, [])
            if not times or min(times) >= time:
                faults.append(("read before write", "frame %d edge %d: read %s%d of index %d for read frame %d %s" % (
                    time // FRAME, time % FRAME, kind, j, index, read_frame,
                    "before its write at edge %d" % (min(times) % FRAME) if times else "never written")))
    return faults


# sweep

def walks(taps):
    """Settings of each read frame: every (D, F) held two frames, along D, F and the diagonal."""
    points = [(d, f) for d in D_RANGE for f in F_RANGE if d + f + taps + 2 <= 1023]
    along_f = points
    along_d = sorted(points, key=lambda p: (p[1], p[0]))
    diagonal = []
    for d, f in points:
        if (d + 1, f + 1) in set_of(taps):
            diagonal += [(d, f), (d + 1, f + 1)]
    for walk in (along_f, along_d, diagonal):
        for sequence in (walk, walk[::-1]):
            yield [p for p in sequence for _ in range(2)]


_point_sets = {}


def set_of(taps):
    if taps not in _point_sets:
        _point_sets[taps] = {(d, f) for d in D_RANGE for f in F_RANGE if d + f + taps + 2 <= 1023}
    return _point_sets[taps]


def run_job(job):
    kind, taps, rule_fields = job
    rule = Rule(*rule_fields)
    frames = 0
    faults = []
    if kind == "sweep":
        for settings in walks(taps):
            found = check(taps, settings, 4097, rule)
            frames += len(settings)
            faults += [(kind, "FAR_TAPS %d: %s" % (taps, text)) for kind, text in found]
    else:
        cases, _ = parity_cases(taps)
        for case in cases:
            other = same_for_class(taps, rule, case[0], case[1], pattern(taps, case[2], case[3], rule))
            if other:
                faults.append(("table", "FAR_TAPS %d: %s differs from the table of its parity class" % (taps, other)))
    return frames, faults


# table

def pattern(taps, delay, far, rule):
    """Access of each edge of a frame that writes SRAM A, in steady state."""
    frame = 4097
    settings = [(delay, far)] * 6
    reads, writes, _, _ = simulate(taps, settings, frame - 2, rule)
    cells = [["."] * 2 for _ in range(FRAME)]

    def put(time, sram, label):
        if FRAME * frame <= time < FRAME * (frame + 1):
            edge = time % FRAME
            cells[edge][sram] = label if cells[edge][sram] == "." else cells[edge][sram] + "+" + label

    for time, sram, index, kind, j, read_frame in reads:
        mark = "'" if read_frame == frame + 1 else ""
        if kind == "f":
            label = "f" + mark + ("=W" if index == frame - 1 else "")
        else:
            label = "%s%s%d" % (kind, mark, j)
        put(time, sram, label)
    for time, sram, address, word in writes:
        put(time, sram, "W")
    return cells


def free_edges(cells, sram, with_write):
    return sum(1 for row in cells if row[sram] == "." or (not with_write and row[sram] == "W"))


def parity_cases(taps):
    """(D + F + S odd, F + S odd, D, F) representatives with D >= 3, and D = 2."""
    s = low_last(taps)
    cases = []
    for odd_total in (1, 0):
        for odd_far in (1, 0):
            far = 30 if (30 + s) % 2 == odd_far else 31
            delay = 4 if (4 + far + s) % 2 == odd_total else 3
            cases.append((odd_total, odd_far, delay, far))
    two = []
    for odd_far in (1, 0):
        far = 30 if (30 + s) % 2 == odd_far else 31
        two.append(((2 + far + s) % 2, odd_far, 2, far))
    return cases, two


def same_for_class(taps, rule, odd_total, odd_far, reference):
    """Every D >= 3 and F of one parity class gives the reference table."""
    s = low_last(taps)
    for delay in D_RANGE:
        if delay == 2:
            continue
        for far in F_RANGE:
            if (delay + far + s) % 2 != odd_total or (far + s) % 2 != odd_far:
                continue
            if delay + far + taps + 2 > 1023:
                continue
            if pattern(taps, delay, far, rule) != reference:
                return "D %d F %d" % (delay, far)
    return None


def parity_name(value):
    return "odd" if value else "even"


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(w) for w in widths))
    lines.append("")
    for row in [header] + rows:
        first = True
        for cell in row:
            lines.append(("   * - " if first else "     - ") + (cell if cell else " "))
            first = False
    lines.append("")
    return lines


def edge_table(cases, cells_of):
    """Simple table: the edge, then SRAM A and B under each parity case."""
    groups = ["%s, %s" % (parity_name(case[0]), parity_name(case[1])) for case in cases]
    rows = []
    for edge in range(FRAME):
        row = [str(edge)]
        for case in cases:
            row += ["" if cell == "." else cell for cell in cells_of[case][edge]]
        rows.append(row)
    width = max(4, max(len(cell) for row in rows for cell in row[1:]))
    group_width = max(2 * width + 2, max(len(group) for group in groups))
    width = max(width, (group_width - 1) // 2)
    group_width = 2 * width + 2

    def line(cells, first="edge"):
        text = first.ljust(5)
        for cell in cells:
            text += " " + cell.ljust(width)
        return text.rstrip()

    rule_line = line(["=" * width] * (2 * len(cases)), "=" * 5)
    group_line = "".ljust(5)
    span_line = "".ljust(5)
    for group in groups:
        group_line += " " + group.ljust(group_width - 1)
        span_line += " " + "-" * (group_width - 1)
    out = [rule_line, group_line.rstrip(), span_line.rstrip(), line(["A", "B"] * len(cases), ""), rule_line]
    for row in rows:
        out.append(line(row[1:], row[0]))
    out += [rule_line, ""]
    return out


def document(rule, sweep_lines, summary):
    out = []
    out.append(".. Generated by scripts/sp_access_table.py (make sp-access-table); do not edit.")
    out.append("")
    title = "giraffe-ics: single-port delay-line access table"
    out += ["=" * len(title), title, "=" * len(title), ""]
    out += [
        "Each table gives, for every clk_mac edge of frame n, the access that",
        "SRAM A and SRAM B clock at that edge in the single-port configuration.",
        "Edge k is the edge that starts slot k of frame n. The frame shown",
        "writes e(n - 1) to SRAM A. In the next frame the word written and",
        "every index read move to the other SRAM, so A and B swap. Each pair",
        "of columns is headed by the parity of D + F + S and of F + S, with",
        "S = min(FAR_TAPS, 16) - 1 and D and F those of read frame n + 1 (the",
        "copy taken at the slot-5 edge of frame n). The parity of D is the sum",
        "of the two, and an even D puts the forward word in the SRAM that the",
        "frame writes.",
        "",
        "The tables come from a model of the read schedule (giraffe-ics: design",
        "specification, Delay line, and giraffe-ics: block interface, Delay-line",
        "reads) and of the write rule: the write register takes e(n - 1) at",
        "the slot-%d edge, and the write is clocked at the slot-%s edge when" % (
            rule.capture_edge, " and slot-".join(map(str, rule.odd_edges))),
        "D + F + S is odd and at the slot-%s edge when it is even." % " and slot-".join(map(str, rule.even_edges)),
        "",
    ]
    codes = [
        ["``l9``", "low far word m(9) of read frame n"],
        ["``l'17``", "low far word m(17) of read frame n + 1"],
        ["``h18``", "high far word m(18) of read frame n (FAR_TAPS above 16)"],
        ["``h'16``", "high far word m(16) of read frame n + 1"],
        ["``f'``", "forward word n + 1 - D of read frame n + 1"],
        ["``f'=W``", "the same at D = 2, where it is e(n - 1), the word written in this frame"],
        ["``W``", "write of e(n - 1)"],
        ["blank", "free"],
    ]
    out += ["Codes", "=====", ""]
    out += list_table(["code", "access"], codes, [15, 85])

    for taps in TABLE_TAPS:
        cases, two = parity_cases(taps)
        heading = "FAR_TAPS %d (S = %d)" % (taps, low_last(taps))
        out += [heading, "=" * len(heading), ""]
        out.append("D of 3 or more. Every D from 3 to 40 and F from 30 to 200 of one pair of")
        out.append("parities gives the same columns.")
        out.append("")
        cells_of = {case: pattern(taps, case[2], case[3], rule) for case in cases}
        out += edge_table(cases, cells_of)
        out.append("D = 2. With D even both parities are the same, so two pairs of columns occur.")
        out.append("")
        cells_of = {case: pattern(taps, case[2], case[3], rule) for case in two}
        out += edge_table(two, cells_of)

    out += ["Free edges", "==========", ""]
    out += [
        "Edges without a read in one frame, for SRAM A and SRAM B of a frame",
        "that writes SRAM A, by the parities of D + F + S and of F + S. The",
        "write takes one of SRAM A's, so the last column gives the edges that",
        "are left free in the written SRAM. D = 2 gives the counts of its pair",
        "of parities, as every even D does.",
        "",
    ]
    header = ["FAR_TAPS"]
    header += ["%s, %s" % (parity_name(t), parity_name(f)) for t, f in ((1, 1), (1, 0), (0, 1), (0, 0))]
    header.append("free in the written SRAM")
    rows = []
    for taps in TAPS_RANGE:
        entries = {(row[1], row[2]): row for row in summary if row[0] == taps}
        row = [str(taps)]
        for key in ((1, 1), (1, 0), (0, 1), (0, 0)):
            row.append("%d, %d" % entries[key][3])
        written = sorted({entry[4] for entry in entries.values()})
        row.append(" to ".join(str(value) for value in (written[0], written[-1])) if len(written) > 1 else str(written[0]))
        rows.append(row)
    out += list_table(header, rows, [14, 16, 16, 16, 16, 22])

    out += ["Sweep", "=====", ""]
    out += sweep_lines
    out.append("")
    return "\n".join(out)


def summary_rows(rule):
    rows = []
    for taps in TAPS_RANGE:
        cases, _ = parity_cases(taps)
        for odd_total, odd_far, delay, far in cases:
            cells = pattern(taps, delay, far, rule)
            reads_free = (free_edges(cells, 0, False), free_edges(cells, 1, False))
            rows.append((taps, odd_total, odd_far, reads_free,
                         free_edges(cells, 0, True), free_edges(cells, 1, True)))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", help="RST file to write")
    parser.add_argument("--jobs", type=int, default=4, help="processes of the sweep")
    parser.add_argument("--capture-edge", type=int, default=9, help="edge that loads the write register")
    parser.add_argument("--odd-edge", default="11", help="write edges when D + F + S is odd (comma-separated)")
    parser.add_argument("--even-edge", default="12", help="write edges when D + F + S is even (comma-separated)")
    parser.add_argument("--write-shift", type=int, default=0, help="moves both write edges by this many edges")
    parser.add_argument("--free-edges", type=int, metavar="FAR_TAPS",
                        help="print only the edges without a read per parity class, as the unit testbench does")
    options = parser.parse_args()

    rule = Rule(options.capture_edge,
                [int(edge) + options.write_shift for edge in options.odd_edge.split(",")],
                [int(edge) + options.write_shift for edge in options.even_edge.split(",")])
    fields = rule.fields()

    if options.free_edges:
        cases, _ = parity_cases(options.free_edges)
        for odd_total, odd_far, delay, far in cases:
            cells = pattern(options.free_edges, delay, far, rule)
            print("FREE %d %s %s %d %d" % (options.free_edges, parity_name(odd_total), parity_name(odd_far),
                                           free_edges(cells, 0, False), free_edges(cells, 1, False)))
        return 0

    jobs = [("sweep", taps, fields) for taps in TAPS_RANGE]
    jobs += [("class", taps, fields) for taps in TABLE_TAPS]
    with multiprocessing.Pool(max(1, options.jobs)) as pool:
        results = pool.map(run_job, jobs)
    frames = sum(result[0] for result in results)
    faults = [fault for result in results for fault in result[1]]

    summary = summary_rows(rule)
    for taps in TAPS_RANGE:
        rows = [row for row in summary if row[0] == taps]
        read_free = sorted({value for row in rows for value in row[3]})
        written = sorted({row[4] for row in rows})
        print("FAR_TAPS %2d: edges without a read per SRAM %d to %d, free after the write in the written SRAM %d to %d"
              % (taps, read_free[0], read_free[-1], written[0], written[-1]))

    kinds = {}
    for kind, text in faults:
        kinds.setdefault(kind, []).append(text)
    for kind, texts in sorted(kinds.items()):
        print("FAULT %s: %d, first: %s" % (kind, len(texts), texts[0]))
        for text in texts[1:4]:
            print("FAULT %s: %s" % (kind, text))

    sweep_lines = [
        "The model was run over FAR_TAPS %d to %d, D %d to %d and F %d to %d, every setting" % (
            TAPS_RANGE[0], TAPS_RANGE[-1], D_RANGE[0], D_RANGE[-1], F_RANGE[0], F_RANGE[-1]),
        "within D + F + FAR_TAPS + 2 <= 1,023. Each setting is held for two read frames",
        "along F, along D and along the diagonal, in both directions, so every",
        "setting follows and precedes a change of the parity of D + F + S, of F + S",
        "and of both. It checked every edge of {:,} frames for a write at an edge".format(frames),
        "at which its SRAM is read, a word written twice or never, and a read of",
        "a word, the forward read at D = 2 among them, at or before its write.",
        "It found {}.".format("no fault" if not faults else "{:,} faults".format(len(faults))),
    ]

    if options.out:
        with open(options.out, "w") as handle:
            handle.write(document(rule, sweep_lines, summary))

    if faults:
        print("FAIL sp-access-table: %d faults in %d frames" % (len(faults), frames))
        return 1
    print("PASS sp-access-table: %d frames swept, no fault" % frames)
    return 0


if __name__ == "__main__":
    sys.exit(main())
