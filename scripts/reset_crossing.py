#!/usr/bin/env python3
"""Reset-domain crossings of a synthesized netlist, against the allowed list."""

import argparse
import fnmatch
import json
import re
import sys
import tomllib
from collections import defaultdict

FAILED = []


def fail(message):
    FAILED.append(message)
    print(f"FAIL reset-crossing: {message}")


# Liberty

def read_liberty(path, cells):
    """Pins, functions, flip-flops, latches and clock-gate pins of each cell."""
    stack = []
    cell = None
    pin = None
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for number, raw in enumerate(text.split("\n"), 1):
        line = raw.strip()
        if not line:
            continue
        opened = re.match(r"^(\w+)\s*\(([^)]*)\)\s*\{\s*$", line)
        if opened:
            kind, argument = opened.group(1), opened.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                cell = {"pins": {}, "seq": None, "gate": {}, "clocks": set()}
                cells[argument] = cell
            elif kind in ("pin", "bus") and cell is not None and pin is None:
                name = re.sub(r"\[.*\]$", "", argument)
                pin = cell["pins"].setdefault(name, {"direction": None, "function": None})
                pin["group_depth"] = len(stack)
            elif kind in ("ff", "latch") and cell is not None:
                cell["seq"] = {"kind": kind, "state": [s.strip() for s in argument.split(",")]}
            continue
        if line.startswith("}"):
            if not stack:
                fail(f"{path}:{number}: unbalanced brace")
                return
            if pin is not None and pin.get("group_depth") == len(stack):
                pin = None
            kind = stack.pop()
            if kind == "cell" and len(stack) == 1:
                cell = None
            continue
        attribute = re.match(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;?\s*$', line)
        if attribute is None or cell is None:
            continue
        key, value = attribute.group(1), attribute.group(2).strip()
        inside = stack[-1] if stack else ""
        if inside in ("ff", "latch") and cell["seq"] is not None:
            cell["seq"][key] = value
        elif pin is not None and inside in ("pin", "bus"):
            if key == "direction":
                pin["direction"] = value
            elif key == "function":
                pin["function"] = value
            elif key == "clock" and value == "true":
                pin["clock"] = True
            elif key.startswith("clock_gate_") and key.endswith("_pin") and value == "true":
                name = [n for n, p in cell["pins"].items() if p is pin][0]
                cell["gate"][key[len("clock_gate_"):-len("_pin")]] = name
        elif inside == "cell" and key == "clock_gating_integrated_cell":
            cell["gate"]["integrated"] = value
    if stack:
        fail(f"{path}: {len(stack)} groups left open")


def names_in(expression):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression or ""))


def parse_function(expression):
    """A Liberty function as a nested tuple: ('not', x), ('and', ..), ('or', ..), ('xor', ..)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            inner = alternatives()
            if take() != ")":
                raise ValueError(expression)
            node = inner
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def terms():
        node = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node.append(primary())
        return node[0] if len(node) == 1 else ("and", *node)

    def exclusive():
        node = [terms()]
        while peek() == "^":
            take()
            node.append(terms())
        return node[0] if len(node) == 1 else ("xor", *node)

    def alternatives():
        node = [exclusive()]
        while peek() in ("+", "|"):
            take()
            node.append(exclusive())
        return node[0] if len(node) == 1 else ("or", *node)

    tree = alternatives()
    if position != len(tokens):
        raise ValueError(expression)
    return tree


def evaluate(tree, value):
    """Three-valued: 0, 1 or None for unknown."""
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "pin":
        return value(tree[1])
    if kind == "not":
        inner = evaluate(tree[1], value)
        return None if inner is None else 1 - inner
    results = [evaluate(node, value) for node in tree[1:]]
    if kind == "and":
        if 0 in results:
            return 0
        return None if None in results else 1
    if kind == "or":
        if 1 in results:
            return 1
        return None if None in results else 0
    if None in results:
        return None
    return sum(results) % 2


# netlist

class Design:
    def __init__(self, modules, top, library):
        self.library = library
        self.cells = []
        self.ports = {}
        self.next_net = 0
        self.constants = {}
        top_module = modules[top]
        mapping = {}
        for name, port in top_module["ports"].items():
            bits = [self.net_for(mapping, bit) for bit in port["bits"]]
            self.ports[name] = (port["direction"], bits)
        self.flatten(modules, top_module, "", mapping)

    def net_for(self, mapping, bit):
        if isinstance(bit, str):
            if bit not in self.constants:
                self.constants[bit] = self.next_net
                self.next_net += 1
            return self.constants[bit]
        if bit not in mapping:
            mapping[bit] = self.next_net
            self.next_net += 1
        return mapping[bit]

    def flatten(self, modules, module, prefix, mapping):
        for name, cell in module["cells"].items():
            kind = cell["type"]
            child = modules.get(kind)
            if child is not None and not child.get("attributes", {}).get("blackbox") and kind not in self.library:
                inner = {}
                for port, bits in cell["connections"].items():
                    child_bits = child["ports"][port]["bits"]
                    for outer_bit, child_bit in zip(bits, child_bits):
                        inner[child_bit] = self.net_for(mapping, outer_bit)
                self.flatten(modules, child, prefix + name + ".", inner)
                continue
            if kind not in self.library:
                fail(f"cell {prefix}{name} of type {kind} has no Liberty")
                continue
            pins = {}
            for port, bits in cell["connections"].items():
                pins[port] = [self.net_for(mapping, bit) for bit in bits]
            self.cells.append({"name": prefix + name, "type": kind, "pins": pins})


def register_name(cell_name):
    """The register or instance as written in the RTL, bit and kind suffixes dropped."""
    name = cell_name.split("$")[0]
    name = re.sub(r"\.u_cell$", "", name)
    return name


def bus_name(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def analyse(design, library, config):
    # We take each reset event (one reset asserted alone, or with the others
    # already held), find every register that it clears by evaluating the clear
    # and preset pins, resets that clear further resets included, and follow
    # the logic from the reset port and each newly cleared register. An end on
    # the data or enable pin of a register, latch, clock gate or macro that
    # stays out of reset, or on any clock pin, is a crossing, unless no value of
    # the other inputs lets the change through.
    static = {name: int(value) for name, value in config.get("static", {}).items()}
    events = {name: {port: int(value) for port, value in ports.items()} for name, ports in config["resets"].items()}
    resets = {port: value for ports in events.values() for port, value in ports.items()}
    constant_value = {"0": 0, "1": 1}

    driver = {}
    loads = defaultdict(list)
    sequential = []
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
        if info["seq"] is not None or info["gate"] or any(p.get("clock") for p in info["pins"].values()):
            sequential.append(cell)
        elif not any(p["direction"] == "output" and p["function"] for p in info["pins"].values()):
            if any(p["direction"] == "output" for p in info["pins"].values()):
                fail(f"{cell['type']} ({cell['name']}) is neither logic nor a register")

    port_net = {}
    for name, (direction, nets) in design.ports.items():
        for net in nets:
            port_net[net] = name
    for name in list(resets) + list(static):
        if name not in design.ports:
            fail(f"port {name} of the configuration is not a port of the level")
            return []

    def roles(cell):
        """Clear and preset pins, data pins and clock pins of a sequential cell."""
        info = cell["info"]
        seq = info["seq"]
        if info["gate"]:
            data = [info["gate"][k] for k in ("enable", "test") if k in info["gate"]]
            return [], data, [info["gate"]["clock"]]
        if seq is not None:
            clear = names_in(seq.get("clear")) | names_in(seq.get("preset"))
            clock = names_in(seq.get("clocked_on")) | names_in(seq.get("enable"))
            data = names_in(seq.get("next_state")) | names_in(seq.get("data_in"))
            data -= clock | clear
            return sorted(clear), sorted(data), sorted(clock)
        clock = [p for p, d in info["pins"].items() if d.get("clock")]
        data = [p for p, d in info["pins"].items() if d["direction"] == "input" and p not in clock]
        return [], data, clock

    role_of = {cell["name"]: roles(cell) for cell in sequential}
    functions = {}

    def function_of(cell, port):
        key = (cell["type"], port)
        if key not in functions:
            functions[key] = parse_function(cell["info"]["pins"][port]["function"])
        return functions[key]

    def cleared(cell, value):
        """1 if the cell's clear or preset is active under value(net), 0 if not, None if unknown."""
        seq = cell["info"]["seq"]
        if seq is None:
            return 0
        active = []
        for key in ("clear", "preset"):
            if key in seq:
                tree = parse_function(seq[key])
                active.append(evaluate(tree, lambda pin: value(cell["pins"][pin][0])))
        if 1 in active:
            return 1
        return None if None in active else 0

    def reset_state(cell):
        """Output values of a cell held in clear or preset."""
        seq = cell["info"]["seq"]
        state_value = 0 if "clear" in seq else 1
        if "clear" in seq and "preset" in seq:
            state_value = None
        internal = {seq["state"][0]: state_value}
        if len(seq["state"]) > 1:
            internal[seq["state"][1]] = None if state_value is None else 1 - state_value
        outputs = {}
        for port, pin in cell["info"]["pins"].items():
            if pin["direction"] == "output" and pin["function"]:
                outputs[port] = evaluate(parse_function(pin["function"]), lambda name: internal.get(name))
        return outputs

    def cone_sources(nets):
        """Register outputs and ports that reach the nets through logic."""
        found = set()
        seen = set()
        queue = list(nets)
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            source = driver.get(net)
            if source is None or source[0]["name"] in role_of:
                found.add(net)
                continue
            cell = source[0]
            for port, pin in cell["info"]["pins"].items():
                if pin["direction"] == "input":
                    queue.extend(cell["pins"].get(port, []))
        return found, seen

    def evaluator(known):
        memo = {}

        def value(net):
            if net in known:
                return known[net]
            if net in memo:
                return memo[net]
            memo[net] = None
            source = driver.get(net)
            result = None
            if source is not None:
                cell, port = source
                info = cell["info"]
                if info["seq"] is None and not info["gate"] and cell["name"] not in role_of and info["pins"][port]["function"]:
                    result = evaluate(function_of(cell, port),
                                      lambda pin: value(cell["pins"][pin][0]) if pin in cell["pins"] else None)
            memo[net] = result
            return result
        return value

    def sensitized(net, changes, known):
        """Whether some value of the other inputs lets one of the changes move the net.
        changes maps a net to its value after the event; before it, the net takes either value."""
        leaves, _ = cone_sources([net])
        moving = [n for n in leaves if n in changes]
        if not moving:
            return False
        free = [n for n in leaves if n not in changes and n not in known]
        if len(free) + len(moving) > 16:
            return True
        for bits in range(1 << len(free)):
            base = dict(known)
            for index, leaf in enumerate(free):
                base[leaf] = (bits >> index) & 1
            after = dict(base)
            after.update({n: changes[n] for n in moving})
            settled = evaluator(after)(net)
            for previous in range(1 << len(moving)):
                before = dict(base)
                for index, leaf in enumerate(moving):
                    before[leaf] = (previous >> index) & 1
                if evaluator(before)(net) != settled:
                    return True
        return False

    def clocked_by(cell):
        """Sequential cells clocked through a clock gate."""
        out = cell["info"]["gate"]["out"]
        found = []
        seen = set()
        queue = list(cell["pins"].get(out, []))
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, port in loads[net]:
                if load["name"] in role_of:
                    if port in role_of[load["name"]][2]:
                        found.append(load)
                        if load["info"]["gate"]:
                            queue.extend(load["pins"].get(load["info"]["gate"]["out"], []))
                    continue
                for out_port, pin in load["info"]["pins"].items():
                    if pin["direction"] == "output":
                        queue.extend(load["pins"].get(out_port, []))
        return found

    # Registers that clear others hold their inactive value outside their own reset.
    reset_drivers = {}
    for cell in sequential:
        clear = role_of[cell["name"]][0]
        found, _ = cone_sources([net for pin in clear for net in cell["pins"].get(pin, [])])
        for net in found:
            source = driver.get(net)
            if source is not None and source[0]["info"]["seq"] is not None:
                state = reset_state(source[0]).get(source[1])
                if state is not None:
                    reset_drivers[net] = 1 - state

    def scenario(asserted):
        """Cells cleared with the given reset ports asserted, resets that clear resets followed."""
        held = {}
        while True:
            known = dict(reset_drivers)
            for net, name in port_net.items():
                if name in asserted:
                    known[net] = resets[name]
                elif name in resets:
                    known[net] = 1 - resets[name]
                elif name in static:
                    known[net] = static[name]
            for name, net in design.constants.items():
                if name in constant_value:
                    known[net] = constant_value[name]
            for cell in held.values():
                for port, out in reset_state(cell).items():
                    for net in cell["pins"].get(port, []):
                        known[net] = out
            value = evaluator(known)

            grown = dict(held)
            for cell in sequential:
                if cell["name"] not in grown and cleared(cell, value) == 1:
                    grown[cell["name"]] = cell
            if len(grown) == len(held):
                return held, known
            held = grown

    def fan_out(nets):
        """Sequential pins reached from nets through logic, and through clock gates to their clocks."""
        seen = set(nets)
        queue = list(nets)
        ends = []
        while queue:
            net = queue.pop()
            for cell, port in loads[net]:
                info = cell["info"]
                if cell["name"] in role_of:
                    clear, data, clock = role_of[cell["name"]]
                    if port in clock:
                        ends.append((cell, port, "clock"))
                        if info["gate"]:
                            for out in cell["pins"].get(info["gate"]["out"], []):
                                if out not in seen:
                                    seen.add(out)
                                    queue.append(out)
                    elif port in data:
                        ends.append((cell, port, "data"))
                    continue
                for out_port, pin in info["pins"].items():
                    if pin["direction"] == "output":
                        for out in cell["pins"].get(out_port, []):
                            if out not in seen:
                                seen.add(out)
                                queue.append(out)
        return ends

    crossings = []
    names = sorted(events)
    for name in names:
        others = [n for n in names if n != name]
        backgrounds = [[]] + [[n] for n in others]
        if len(others) > 1:
            backgrounds.append(others)
        for background in backgrounds:
            held_ports = {port for other in background for port in events[other]}
            before, _ = scenario(held_ports)
            after, known = scenario(held_ports | set(events[name]))
            before_names = set(before)
            after_names = set(after)
            event = name if not background else f"{name} with {' and '.join(background)} held"
            sources = [(port, [n for n, p in port_net.items() if p == port]) for port in sorted(events[name])]
            for cell in sorted(after.values(), key=lambda c: c["name"]):
                if cell["name"] in before_names:
                    continue
                outs = [net for port, pin in cell["info"]["pins"].items() if pin["direction"] == "output"
                        for net in cell["pins"].get(port, [])]
                sources.append((register_name(cell["name"]), outs))
            reached = defaultdict(set)
            for source, nets in sources:
                for end, port, role in fan_out(nets):
                    if role == "data" and end["name"] in after_names:
                        continue
                    reached[(end["name"], port, role)].add(source)
            ends = {c["name"]: c for c in sequential}
            source_nets = dict(sources)
            for (end_name, port, role), from_names in reached.items():
                end = ends[end_name]
                gated_cleared = bool(end["info"]["gate"]) and all(c["name"] in after_names for c in clocked_by(end))
                for source in sorted(from_names):
                    # The other sources of the event stand at their values after it.
                    changes = {net: known[net] for net in source_nets[source] if known.get(net) is not None}
                    steady = {net: v for net, v in known.items() if net not in changes}
                    if not any(sensitized(net, changes, steady) for net in end["pins"][port]):
                        continue
                    crossings.append({"event": event, "from": source, "to": register_name(end_name),
                                      "pin": port, "role": role, "gate_of_cleared": gated_cleared})
    return crossings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--allow", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.allow, "rb") as handle:
            allowed = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"allowed list {arguments.allow}: {error}")
        return 1
    config = allowed.get("level", {}).get(arguments.level)
    if config is None:
        fail(f"no [level.{arguments.level}] in {arguments.allow}")
        return 1

    library = {}
    for path in arguments.liberty:
        try:
            read_liberty(path, library)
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
    if FAILED:
        return 1

    design = Design(modules, arguments.top, library)
    try:
        crossings = analyse(design, library, config)
    except ValueError as error:
        fail(f"a Liberty function could not be read: {error}")
        return 1
    if not crossings and not FAILED:
        fail("no crossing found at all, which no level of this design gives; the search did not run")

    entries = [e for e in allowed.get("allow", []) if arguments.level in e.get("levels", [])]
    for entry in entries:
        if not entry.get("reason") or not entry.get("from") or not entry.get("to"):
            fail(f"allowed entry {entry} needs from, to and reason")
    used = defaultdict(int)
    grouped = defaultdict(set)
    for crossing in crossings:
        match = None
        for number, entry in enumerate(entries):
            if not any(fnmatch.fnmatchcase(crossing["from"], p) for p in entry["from"]):
                continue
            if not any(fnmatch.fnmatchcase(crossing["to"], p) for p in entry["to"]):
                continue
            if "role" in entry and crossing["role"] != entry["role"]:
                continue
            if entry.get("gate_of_cleared") and not crossing["gate_of_cleared"]:
                continue
            if "events" in entry and not any(fnmatch.fnmatchcase(crossing["event"], p) for p in entry["events"]):
                continue
            match = number
            break
        role = crossing["role"] + (", gate of cleared registers" if crossing["gate_of_cleared"] else "")
        key = (bus_name(crossing["from"]), bus_name(crossing["to"]), role)
        grouped[key].add((crossing["event"], match))
        if match is not None:
            used[match] += 1

    with open(arguments.report, "w") as report:
        unlisted = 0
        for (source, end, role), events in sorted(grouped.items()):
            matches = {m for _, m in events}
            names = ", ".join(sorted({e for e, _ in events}))
            if None in matches:
                unlisted += 1
                line = f"UNLISTED {source} -> {end} ({role}) on {names}"
                print(f"FAIL reset-crossing {arguments.level}: {line}")
            else:
                line = f"allowed {source} -> {end} ({role}) on {names}, entry {sorted(matches)}"
            report.write(line + "\n")
        for number, entry in enumerate(entries):
            if used[number] == 0:
                print(f"note: {arguments.level}: allowed entry {number} ({entry['from']} -> {entry['to']}) matches no crossing")
    total = len(grouped)
    if unlisted:
        FAILED.append("unlisted")
    if FAILED:
        print(f"FAIL reset-crossing {arguments.level}: {unlisted} of {total} crossings unlisted, report {arguments.report}")
        return 1
    print(f"PASS reset-crossing {arguments.level}: {total} crossings, each listed with its reason")
    return 0


if __name__ == "__main__":
    sys.exit(main())
