#!/usr/bin/env python3
"""Readers of the frame counters conv_cycle and bb_cycle in a synthesized top.

At the first divided edge after a functional reset the counters still hold
their values from before the stop. A register that reads them there must
either be held in reset at that edge, which is the case for the registers
that rst_conv_n and rst_bb_n clear (u_reset_control.conv_reset_q and
bb_reset_q, released at that edge), or also read restart, the frame counter's
clk_mac register that marks the edge (specification, Divider stop and
restart). A register behind a clock gate whose enable reads the counters is
a reader too. Any other reader fails the check, as does a netlist in which
the counters are not found.
"""

import argparse
import fnmatch
import json
import sys
from collections import defaultdict

import reset_crossing as rc

COUNTERS = ["u_frame_counter.conv_cycle*", "u_frame_counter.bb_cycle*"]
RESTART = "u_frame_counter.restart"
# registers whose cleared state is the divided domains' reset, released at
# the first divided edge after a functional reset
DIVIDED_RESETS = ["u_reset_control.conv_reset_q", "u_reset_control.bb_reset_q"]
# ports held in the functional mode
STATIC = {"test_mode": 0, "scan_en": 0}


def fail(message):
    rc.FAILED.append(message)
    print(f"FAIL frame-phase-readers: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    level = arguments.level

    library = {}
    for path in arguments.liberty:
        try:
            rc.read_liberty(path, library)
        except (OSError, ValueError) as error:
            fail(f"Liberty {path}: {error}")
    try:
        with open(arguments.netlist) as handle:
            modules = json.load(handle)["modules"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"netlist {arguments.netlist}: {error}")
        return 1
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in {arguments.netlist}")
        return 1
    if rc.FAILED:
        return 1
    design = rc.Design(modules, arguments.top, library)
    if rc.FAILED:
        return 1

    driver = {}
    loads = defaultdict(list)
    for cell in design.cells:
        info = library[cell["type"]]
        cell["info"] = info
        for port, nets in cell["pins"].items():
            direction = info["pins"].get(port, {}).get("direction")
            if direction is None:
                fail(f"pin {port} of {cell['type']} ({cell['name']}) is not in its Liberty")
                continue
            for net in nets:
                if direction == "output":
                    driver[net] = (cell, port)
                else:
                    loads[net].append((cell, port))
    if rc.FAILED:
        return 1

    def is_sequential(cell):
        info = cell["info"]
        return info["seq"] is not None or bool(info["gate"]) or any(p.get("clock") for p in info["pins"].values())

    def outputs(cell):
        return [net for port, pin in cell["info"]["pins"].items() if pin["direction"] == "output"
                for net in cell["pins"].get(port, [])]

    def name_of(cell):
        return rc.register_name(cell["name"])

    counters = [c for c in design.cells if is_sequential(c)
                and any(fnmatch.fnmatchcase(name_of(c), p) for p in COUNTERS)]
    if not counters:
        fail(f"{level}: no register matches {', '.join(COUNTERS)}; the check did not run")
        return 1
    restart = [c for c in design.cells if is_sequential(c) and name_of(c) == RESTART]
    restart_nets = {net for c in restart for net in outputs(c)}
    if not restart:
        print(f"note: {level}: no register {RESTART}; every reader outside the divided resets fails")

    # readers: registers, latches, gates and macros that the counters reach
    # through logic, and the registers behind the gates among them
    front = [net for c in counters for net in outputs(c)]
    seen = set(front)
    readers = {}
    gates = {}
    while front:
        net = front.pop()
        for cell, port in loads[net]:
            if is_sequential(cell):
                if cell["info"]["gate"]:
                    gates[cell["name"]] = cell
                else:
                    readers.setdefault(cell["name"], (cell, "data", port))
                continue
            for out in outputs(cell):
                if out not in seen:
                    seen.add(out)
                    front.append(out)

    def behind(gate):
        """Sequential cells clocked through a gate, through further gates and clock logic."""
        found = []
        queue = list(gate["pins"].get(gate["info"]["gate"]["out"], []))
        visited = set()
        while queue:
            net = queue.pop()
            if net in visited:
                continue
            visited.add(net)
            for cell, port in loads[net]:
                if is_sequential(cell):
                    if cell["info"]["gate"]:
                        queue.extend(cell["pins"].get(cell["info"]["gate"]["out"], []))
                    found.append(cell)
                    continue
                queue.extend(outputs(cell))
        return found

    gated = {}
    for gate in gates.values():
        for cell in behind(gate):
            if not cell["info"]["gate"]:
                gated.setdefault(cell["name"], (cell, gate))

    known = {}
    for name, value in STATIC.items():
        if name not in design.ports:
            fail(f"{level}: port {name} is not a port of the level")
            return 1
        for net in design.ports[name][1]:
            known[net] = value
    divided = [c for c in design.cells if is_sequential(c) and name_of(c) in DIVIDED_RESETS]
    if len(divided) != len(DIVIDED_RESETS):
        fail(f"{level}: found {len(divided)} of the registers {', '.join(DIVIDED_RESETS)}")
        return 1
    for cell in divided:
        for port, pin in cell["info"]["pins"].items():
            if pin["direction"] == "output" and pin["function"]:
                state = rc.evaluate(rc.parse_function(pin["function"]),
                                    lambda name: 0 if name == cell["info"]["seq"]["state"][0] else
                                    (1 if len(cell["info"]["seq"]["state"]) > 1 and name == cell["info"]["seq"]["state"][1] else None))
                for net in cell["pins"].get(port, []):
                    known[net] = state

    memo = {}

    def value(net):
        if net in known:
            return known[net]
        if net in memo:
            return memo[net]
        memo[net] = None
        result = None
        source = driver.get(net)
        if source is not None:
            cell, port = source
            info = cell["info"]
            if not is_sequential(cell) and info["pins"][port]["function"]:
                result = rc.evaluate(rc.parse_function(info["pins"][port]["function"]),
                                     lambda pin: value(cell["pins"][pin][0]) if pin in cell["pins"] else None)
        memo[net] = result
        return result

    def held(cell):
        """Whether the divided resets alone hold the cell in clear or preset."""
        seq = cell["info"]["seq"]
        if seq is None:
            return False
        for key in ("clear", "preset"):
            if key in seq:
                tree = rc.parse_function(seq[key])
                if rc.evaluate(tree, lambda pin: value(cell["pins"][pin][0]) if pin in cell["pins"] else None) == 1:
                    return True
        return False

    def reads_restart(cell, ports):
        queue = [net for port in ports for net in cell["pins"].get(port, [])]
        visited = set()
        while queue:
            net = queue.pop()
            if net in visited:
                continue
            visited.add(net)
            if net in restart_nets:
                return True
            source = driver.get(net)
            if source is None or is_sequential(source[0]):
                continue
            src = source[0]
            for port, pin in src["info"]["pins"].items():
                if pin["direction"] == "input":
                    queue.extend(src["pins"].get(port, []))
        return False

    classes = defaultdict(list)
    for name, (cell, kind, port) in sorted(readers.items()):
        if held(cell):
            classes["held"].append(name)
        elif reads_restart(cell, [port]):
            classes["restart"].append(name)
        else:
            classes["stale"].append(name)
    for name, (cell, gate) in sorted(gated.items()):
        if name in readers:
            continue
        enable = [gate["info"]["gate"][k] for k in ("enable",) if k in gate["info"]["gate"]]
        if held(cell):
            classes["gated held"].append(name)
        elif reads_restart(gate, enable):
            classes["gated restart"].append(name)
        else:
            classes["gated stale"].append(f"{name} (gate {rc.register_name(gate['name'])})")

    def grouped(names):
        counts = defaultdict(int)
        for name in names:
            counts[rc.bus_name(rc.register_name(name.split(" (")[0]))] += 1
        return counts

    with open(arguments.report, "w") as report:
        report.write(f"# readers of {', '.join(COUNTERS)} in {level}\n")
        for key in ("held", "gated held", "restart", "gated restart", "stale", "gated stale"):
            report.write(f"{key}: {len(classes[key])}\n")
            for bus, count in sorted(grouped(classes[key]).items()):
                report.write(f"  {bus} {count}\n")
    total = sum(len(v) for v in classes.values())
    if total == 0:
        fail(f"{level}: the counters reach no register; the search did not run")
        return 1
    stale = classes["stale"] + classes["gated stale"]
    for bus, count in sorted(grouped(stale).items()):
        print(f"FAIL frame-phase-readers {level}: {bus} ({count} bits) reads the frame counters outside the divided resets without restart")
    if stale or rc.FAILED:
        print(f"FAIL frame-phase-readers {level}: {len(stale)} of {total} readers read a stale frame phase at the first divided edge, report {arguments.report}")
        return 1
    print(f"PASS frame-phase-readers {level}: {total} readers; {len(classes['held']) + len(classes['gated held'])} held by rst_conv_n or rst_bb_n "
          f"({len(classes['gated held'])} behind gates), {len(classes['restart']) + len(classes['gated restart'])} take restart "
          f"({', '.join(sorted(grouped(classes['restart'] + classes['gated restart'])))})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
