#!/usr/bin/env python3
"""Power tables by unit, register kind, clock and clock-tree stage, from a sign-off folder."""

import argparse
import fnmatch
import functools
import heapq
import json
import random
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Enable search: depth in cells that are not buffers or inverters, random words
ENABLE_DEPTH = 6
SAMPLES = 512


class Failed(Exception):
    pass


def fail(message):
    raise Failed(message)


# Liberty

LIBERTY_TOKEN = re.compile(
    r'(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{'
    r'|(\})'
    r'|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}\n]*?)\s*;'
)


def read_liberty(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"can't read Liberty {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    cells = {}
    stack = []
    cell = None
    pins = []
    bus = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, args, close, key, value = match.groups()
        if group:
            names = [name.strip().strip('"') for name in args.split(",") if name.strip()]
            stack.append(group)
            if "test_cell" in stack:
                continue
            if group == "cell":
                cell = {"pins": {}, "ff": None, "latch": None, "icg": False, "buses": {}}
                cells[names[0]] = cell
            elif group in ("pin", "pg_pin") and cell is not None:
                pins = []
                for name in names:
                    pin = {"direction": None, "function": None, "clock": False, "pg": group == "pg_pin"}
                    if bus is not None:
                        pin["direction"] = bus["direction"]
                    cell["pins"][name] = pin
                    pins.append(pin)
            elif group == "bus" and cell is not None:
                bus = {"direction": None, "name": names[0]}
                cell["buses"][names[0]] = bus
            elif group in ("ff", "latch") and cell is not None:
                cell[group] = {"state": names, "enable": None}
            continue
        if close:
            if not stack:
                fail(f"{path}: unbalanced braces")
            ended = stack.pop()
            if "test_cell" in stack or ended == "test_cell":
                continue
            if ended == "cell":
                cell = None
            elif ended in ("pin", "pg_pin"):
                pins = []
            elif ended == "bus":
                bus = None
            continue
        if not stack or "test_cell" in stack or cell is None:
            continue
        value = value.strip().strip('"')
        where = stack[-1]
        if where in ("pin", "pg_pin"):
            for pin in pins:
                if key == "direction":
                    pin["direction"] = value
                elif key == "function":
                    pin["function"] = value
                elif key == "clock":
                    pin["clock"] = value == "true"
        elif where == "bus" and bus is not None and key == "direction":
            bus["direction"] = value
        elif where == "cell" and key == "clock_gating_integrated_cell":
            cell["icg"] = True
        elif where == "latch" and key == "enable":
            cell["latch"]["enable"] = value
    if stack:
        fail(f"{path}: file ends inside a group ({'/'.join(stack)})")
    if not cells:
        fail(f"{path}: no cells")
    return cells


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*(?:(\w+)|(.))")


def parse_function(text):
    tokens = []
    for name, symbol in FUNCTION_TOKEN.findall(text):
        if name:
            tokens.append(("name", name))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = conjunction()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            node = ("or", node, conjunction())
        return node

    def conjunction():
        node = exclusive()
        while True:
            kind, value = peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                take()
                node = ("and", node, exclusive())
            elif kind == "name" or (kind, value) in (("op", "("), ("op", "!")):
                node = ("and", node, exclusive())
            else:
                return node

    def exclusive():
        node = unary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        kind, value = take() if position < len(tokens) else fail(f"function '{text}' ends early")
        if (kind, value) == ("op", "!"):
            node = ("not", unary())
        elif (kind, value) == ("op", "("):
            node = either()
            if take() != ("op", ")"):
                fail(f"function '{text}': unbalanced parentheses")
        elif kind == "name" and value in ("0", "1"):
            node = ("const", int(value))
        elif kind == "name":
            node = ("var", value)
        else:
            fail(f"function '{text}' can't be parsed at '{value}'")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    node = either()
    if position != len(tokens):
        fail(f"function '{text}' can't be parsed")
    return node


def evaluate(node, values, full):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return full if node[1] else 0
    if kind == "not":
        return full & ~evaluate(node[1], values, full)
    left = evaluate(node[1], values, full)
    right = evaluate(node[2], values, full)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(variables(child) for child in node[1:]))


# Netlist

def split_statements(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    statements = []
    start = 0
    line = 1
    index = 0
    escaped = False
    for index, character in enumerate(text):
        if character == "\\":
            escaped = True
        elif escaped and character.isspace():
            escaped = False
        if character == ";" and not escaped:
            statements.append((line, text[start:index].strip()))
            line += text.count("\n", start, index + 1)
            start = index + 1
    rest = text[start:].strip()
    return statements, rest


def net_name(expression, where):
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression[1:].strip()
    if re.fullmatch(r"\d+'[bhd][0-9a-fA-FxzXZ]+", expression):
        return None
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", expression):
        return expression
    fail(f"{where}: can't read net '{expression}'")


CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|(?:\\\S+\s)|[^()]*?)\s*\)\s*(,|$)", re.S)
INSTANCE = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"can't read netlist {path}: {error}")
    statements, rest = split_statements(text)
    if rest != "endmodule":
        fail(f"{path}: the netlist doesn't end with one endmodule after its last statement")
    modules = 0
    ports = {}
    instances = {}
    for line, statement in statements:
        where = f"{path}:{line}"
        if not statement:
            continue
        if statement.startswith("endmodule"):
            fail(f"{where}: more than one module; a flat netlist is needed")
        if statement.startswith("module "):
            modules += 1
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            declared = re.fullmatch(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|[\w$]+)", statement)
            if not declared:
                fail(f"{where}: can't read port declaration '{statement[:80]}'")
            direction, high, low, name = declared.groups()
            name = name.lstrip("\\")
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        if words[0] == "wire":
            continue
        if words[0] == "assign":
            fail(f"{where}: assign statements are not supported")
        found = INSTANCE.fullmatch(statement)
        if not found:
            fail(f"{where}: can't read statement '{statement[:80]}'")
        cell, name, body = found.groups()
        name = name.lstrip("\\").strip()
        pins = {}
        position = 0
        body = body.strip()
        while position < len(body):
            connection = CONNECTION.match(body, position)
            if not connection:
                fail(f"{where}: can't read the connections of {name} near '{body[position:position + 60]}'")
            pin, expression = connection.group(1), connection.group(2)
            if expression.startswith("{"):
                parts = [part for part in expression[1:-1].split(",")]
                for bit, part in enumerate(reversed(parts)):
                    pins[f"{pin}[{bit}]"] = net_name(part, where)
            elif expression:
                pins[pin] = net_name(expression, where)
            position = connection.end()
            while position < len(body) and body[position].isspace():
                position += 1
        if name in instances:
            fail(f"{where}: instance {name} appears twice")
        instances[name] = (cell, pins)
    if modules != 1:
        fail(f"{path}: {modules} modules; a flat netlist with one module is needed")
    return ports, instances


# Sign-off folder

def read_power(path):
    if not path.is_file():
        fail(f"missing {path}")
    rows = {}
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [column for column in POWER_COLUMNS if column not in header]
        if missing:
            fail(f"{path}: missing columns {', '.join(missing)}")
        index = [header.index(column) for column in POWER_COLUMNS]
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
            name, cell, *figures = (fields[i] for i in index)
            try:
                figures = [float(figure) for figure in figures]
            except ValueError:
                fail(f"{path}:{number}: a power figure isn't a number")
            if abs(sum(figures[:3]) - figures[3]) > 1e-9 + 1e-6 * abs(figures[3]):
                fail(f"{path}:{number}: total_w is not the sum of its parts")
            if name in rows:
                fail(f"{path}:{number}: instance {name} listed twice")
            rows[name] = (cell, figures)
    if not rows:
        fail(f"{path}: no instances")
    return rows


ACTIVITY = re.compile(r'set\s+"::so::activity\((.*)\)"\s+\{(\S+)\s+(\S+)\}')


def read_activity(path):
    if not path.is_file():
        fail(f"missing {path}")
    activity = {}
    applied = False
    with path.open() as lines:
        for number, line in enumerate(lines, start=1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            # the table ends with the loop that applies it
            if line.startswith("foreach {objects setter}"):
                applied = True
                break
            found = ACTIVITY.fullmatch(line.strip())
            if not found:
                fail(f"{path}:{number}: can't read '{line.strip()[:80]}'")
            try:
                rate, duty = float(found.group(2)), float(found.group(3))
            except ValueError:
                fail(f"{path}:{number}: toggle rate or duty isn't a number")
            activity[re.sub(r"\\(.)", r"\1", found.group(1))] = (rate, duty)
    if not applied:
        fail(f"{path}: ends before the loop that applies the activity (cut short?)")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_libraries(path):
    if not path.is_file():
        fail(f"missing {path}")
    found = re.search(r"set ::so::libs \[list ((?:\"[^\"]*\"\s*)+)\]", path.read_text())
    if not found:
        fail(f"{path}: no 'set ::so::libs' line")
    return re.findall(r'"([^"]*)"', found.group(1))


def read_report(path):
    if not path.is_file():
        fail(f"missing {path}")
    try:
        figures = json.loads(path.read_text())["figures"]
        return float(figures["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path}: no power_mw figure ({error})")


# Constraints

def read_constraints(paths):
    variables_set = {}
    points = []
    constants = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            fail(f"can't read constraints {path}: {error}")
        text = text.replace("\\\n", " ")
        for line in text.splitlines():
            line = line.split("#", 1)[0].strip()
            assigned = re.fullmatch(r"set\s+(\w+)\s+\[(get_pins|get_ports)\s+(?:-hierarchical\s+)?\{?([^\]}]*)\}?\]", line)
            if assigned:
                variables_set[assigned.group(1)] = (assigned.group(2), assigned.group(3).split())
                continue
            if line.startswith(("create_clock", "create_generated_clock")):
                name = re.search(r"-name\s+(\S+)", line)
                if not name:
                    fail(f"{path}: clock without -name: '{line}'")
                target = re.search(r"\[(get_ports|get_pins)\s+(?:-hierarchical\s+)?\{?([^\]}]*)\}?\]\s*$", line)
                if target:
                    kind, patterns = target.group(1), target.group(2).split()
                else:
                    variable = re.search(r"\$(\w+)\s*$", line)
                    if not variable or variable.group(1) not in variables_set:
                        fail(f"{path}: can't find the target of '{line}'")
                    kind, patterns = variables_set[variable.group(1)]
                points.append((name.group(1), kind, patterns))
                continue
            case = re.match(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?([^\]}]*)\}?\]", line)
            if case:
                for port in case.group(2).split():
                    constants[port] = int(case.group(1))
    if not points:
        fail("the constraints define no clock")
    return points, constants


# Design

class Design:
    def __init__(self, folder, netlist, constraints):
        self.folder = folder
        power_folder = folder / "power"
        self.libraries = read_libraries(power_folder / "power.tcl")
        self.cells = {}
        self.macro_cells = set()
        for number, library in enumerate(self.libraries):
            for name, cell in read_liberty(library).items():
                self.cells.setdefault(name, cell)
                if number > 0:
                    self.macro_cells.add(name)
        self.power = read_power(power_folder / "instances.tsv")
        self.activity = read_activity(folder / "activity" / "activity.tcl")
        self.report_mw = read_report(folder / "report.json")
        self.ports, self.instances = read_netlist(netlist)
        self.points, self.constants = read_constraints(constraints)
        self.check_match()
        self.build_graph()

    def check_match(self):
        missing = [name for name in self.power if name not in self.instances]
        if missing:
            fail(f"{len(missing)} instances of instances.tsv are not in the netlist (first {missing[0]})")
        extra = [name for name in self.instances if name not in self.power]
        if extra:
            fail(f"{len(extra)} netlist instances are not in instances.tsv (first {extra[0]})")
        for name, (cell, _) in self.instances.items():
            if self.power[name][0] != cell:
                fail(f"{name} is {cell} in the netlist and {self.power[name][0]} in instances.tsv")
            if cell not in self.cells:
                fail(f"no Liberty cell {cell} (instance {name})")

    def pin_info(self, cell_name, pin):
        cell = self.cells[cell_name]
        if pin in cell["pins"]:
            return cell["pins"][pin]
        bus = re.fullmatch(r"(\w+)\[\d+\]", pin)
        if bus and bus.group(1) in cell["buses"]:
            return {"direction": cell["buses"][bus.group(1)]["direction"], "function": None, "clock": False, "pg": False}
        fail(f"cell {cell_name} has no pin {pin}")

    def build_graph(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
            elif direction == "output":
                self.loads[port].append((None, port))
        self.functions = {}
        for name, (cell_name, pins) in self.instances.items():
            cell = self.cells[cell_name]
            for pin, net in pins.items():
                info = self.pin_info(cell_name, pin)
                if net is None or info["pg"]:
                    continue
                if info["direction"] == "output":
                    if net in self.driver:
                        fail(f"net {net} has two drivers ({self.driver[net]} and {name}/{pin})")
                    self.driver[net] = (name, pin)
                elif info["direction"] in ("input", "inout"):
                    self.loads[net].append((name, pin))
                else:
                    fail(f"pin {cell_name}/{pin} has no direction")
            if cell_name not in self.functions:
                outputs = {}
                for pin, info in cell["pins"].items():
                    if info["direction"] == "output" and info["function"]:
                        outputs[pin] = parse_function(info["function"])
                self.functions[cell_name] = outputs

    # cell kinds

    def is_macro(self, name):
        return self.instances[name][0] in self.macro_cells

    def is_register(self, name):
        cell = self.cells[self.instances[name][0]]
        return cell["ff"] is not None or cell["latch"] is not None

    def is_gate(self, name):
        return self.cells[self.instances[name][0]]["icg"]

    def combinational(self, name):
        return not (self.is_macro(name) or self.is_register(name) or self.is_gate(name))

    def clock_pins(self, name):
        cell_name = self.instances[name][0]
        cell = self.cells[cell_name]
        pins = {pin for pin, info in cell["pins"].items() if info["clock"] and info["direction"] == "input"}
        if cell["latch"] is not None and cell["latch"]["enable"]:
            pins |= variables(parse_function(cell["latch"]["enable"]))
        return pins

    def buffer_input(self, name, pin):
        """The input pin that a buffer or inverter output follows, with its inversion."""
        node = self.functions[self.instances[name][0]].get(pin)
        inverted = False
        while node is not None and node[0] == "not":
            node = node[1]
            inverted = not inverted
        if node is not None and node[0] == "var":
            return node[1], inverted
        return None, None

    def constant(self, net):
        """Case-analysis value of a net fed from a held port through buffers and inverters."""
        inverted = False
        while net in self.driver:
            name, pin = self.driver[net]
            if name is None:
                if pin in self.constants:
                    return self.constants[pin] ^ inverted
                return None
            if not self.combinational(name):
                return None
            function = self.functions[self.instances[name][0]].get(pin)
            if function is not None and function[0] == "const":
                return function[1] ^ inverted
            source, flip = self.buffer_input(name, pin)
            if source is None:
                return None
            inverted ^= flip
            net = self.instances[name][1].get(source)
        return None

    def duty(self, net):
        name, pin = self.driver.get(net, (None, None))
        key = pin if name is None else f"{name}.{pin}"
        if key is None or key not in self.activity:
            fail(f"no activity for net {net} (pin {key})")
        return self.activity[key]

    def pin_activity(self, name, pin):
        key = f"{name}.{pin}"
        if key not in self.activity:
            fail(f"no activity for pin {key}")
        return self.activity[key]


# Clocks

def clock_points(design):
    points = {}
    for clock, kind, patterns in design.points:
        if kind == "get_ports":
            for pattern in patterns:
                for port, direction in design.ports.items():
                    if direction == "input" and fnmatch.fnmatchcase(port, pattern):
                        points[port] = clock
        else:
            matched = 0
            for name, (cell, pins) in design.instances.items():
                for pin, net in pins.items():
                    if net is not None and any(fnmatch.fnmatchcase(f"{name}/{pin}", pattern) for pattern in patterns):
                        points[net] = clock
                        matched += 1
            if not matched:
                fail(f"clock {clock}: {' '.join(patterns)} matches no pin of the netlist")
    return points


def trace_clocks(design):
    """Root clock, nearest gate and stage count of every clock net, and the tree cells."""
    points = clock_points(design)
    memo = {}

    def root(net, depth=0):
        if net in memo:
            return memo[net]
        if depth > 200:
            fail(f"clock path through {net} is too deep (a loop?)")
        if net in points:
            result = (points[net], None, 0)
        elif design.constant(net) is not None:
            result = ("(tied off)", None, 0)
        elif net not in design.driver:
            fail(f"clock net {net} has no driver")
        else:
            name, pin = design.driver[net]
            if name is None:
                result = (f"port {pin}", None, 0)
            elif design.is_register(name) or design.is_macro(name):
                result = (f"{name}/{pin}", None, 0)
            elif design.is_gate(name):
                clock_inputs = design.clock_pins(name)
                if len(clock_inputs) != 1:
                    fail(f"clock gate {name} has {len(clock_inputs)} clock pins")
                clock, _, stage = root(design.instances[name][1][clock_inputs.pop()], depth + 1)
                result = (clock, name, stage + 1)
            else:
                source, _ = design.buffer_input(name, pin)
                pins = design.instances[name][1]
                if source is None:
                    function = design.functions[design.instances[name][0]].get(pin)
                    inputs = variables(function) if function else set()
                    select = [input_pin for input_pin in inputs if design.constant(pins.get(input_pin)) is not None]
                    if function is None or not select:
                        fail(f"clock path through {name} ({design.instances[name][0]}) can't be followed")
                    values = {input_pin: design.constant(pins.get(input_pin)) for input_pin in select}
                    live = [input_pin for input_pin in inputs - set(select)
                            if depends(function, input_pin, values)]
                    if len(live) != 1:
                        fail(f"clock cell {name} passes {len(live)} inputs with its held selects")
                    source = live[0]
                clock, gate, stage = root(pins[source], depth + 1)
                result = (clock, gate, stage + 1)
        memo[net] = result
        return result

    sinks = []
    tree = set()
    for name, (cell, pins) in design.instances.items():
        for pin in design.clock_pins(name):
            net = pins.get(pin)
            if net is None:
                continue
            sinks.append((name, pin, net))
    for name, pin, net in sinks:
        root(net)
        walk = [net]
        seen = set()
        while walk:
            current = walk.pop()
            if current in seen or current not in design.driver or design.constant(current) is not None:
                continue
            seen.add(current)
            driver, driver_pin = design.driver[current]
            if driver is None or design.is_register(driver) or design.is_macro(driver):
                continue
            tree.add(driver)
            cell_pins = design.instances[driver][1]
            if design.is_gate(driver):
                walk.extend(cell_pins[p] for p in design.clock_pins(driver))
            else:
                function = design.functions[design.instances[driver][0]].get(driver_pin)
                for input_pin in variables(function) if function else ():
                    if design.constant(cell_pins.get(input_pin)) is None:
                        walk.append(cell_pins[input_pin])
    return memo, root, sinks, tree


def depends(function, pin, values):
    names = sorted(variables(function) - set(values))
    full = (1 << (1 << len(names))) - 1
    table = {}
    for index, name in enumerate(names):
        table[name] = leaf_mask(index, len(names))
    for name, value in values.items():
        table[name] = full if value else 0
    result = evaluate(function, table, full)
    index = names.index(pin)
    return cofactor(result, index, 0, len(names)) != cofactor(result, index, 1, len(names))


@functools.lru_cache(maxsize=None)
def leaf_mask(index, count):
    """Truth-table rows in which leaf `index` is 1."""
    block = (1 << (1 << index)) - 1
    pattern = 0
    for start in range(1 << index, 1 << count, 2 << index):
        pattern |= block << start
    return pattern


def cofactor(table, index, value, count):
    """Rows with leaf `index` at `value`, packed onto the rows with it at 0."""
    mask = leaf_mask(index, count)
    if value:
        return (table & mask) >> (1 << index)
    full = (1 << (1 << count)) - 1
    return table & full & ~mask


# Enables

def find_enable(design, name):
    """Select net and load polarity of a hold multiplexer on the register's D pin.

    The D cone is simulated on random words, once with Q low and once high, and the register
    holds where D follows Q. The select is a net of the cone, independent of Q, at whose one
    value the register always holds: the one that covers most holding rows, then the nearest.
    """
    pins = design.instances[name][1]
    if "D" not in pins:
        fail(f"register {name} ({design.instances[name][0]}) has no D pin")
    data = pins["D"]
    if data is None:
        return None
    own = {net for pin, net in pins.items()
           if net is not None and design.pin_info(design.instances[name][0], pin)["direction"] == "output"}
    cone, leaves = expand(design, data, own, ENABLE_DEPTH)
    own_leaves = leaves.keys() & own
    if len(own_leaves) != 1:
        return None
    own_leaf = own_leaves.pop()
    full = (1 << SAMPLES) - 1
    random_bits = random.Random(1)
    inputs = {}
    for leaf in sorted(leaves):
        held = design.constant(leaf)
        inputs[leaf] = (full if held else 0) if held is not None else random_bits.getrandbits(SAMPLES)

    def simulate(q_value):
        values = dict(inputs)
        values[own_leaf] = q_value

        def value(net):
            if net not in values:
                cell, input_nets, _ = cone[net]
                values[net] = cell(full, *(value(input_net) for input_net in input_nets))
            return values[net]

        value(data)
        return values

    low, high = simulate(0), simulate(full)
    hold = ~low[data] & high[data] & full
    if hold in (0, full):
        return None
    best = None
    for net, net_value in low.items():
        if net == own_leaf or high.get(net) != net_value:
            continue
        level = leaves[net] if net in leaves else cone[net][2]
        for held_at in (0, 1):
            rows = net_value if held_at else ~net_value & full
            if rows in (0, full) or rows & ~hold:
                continue
            found = (-bin(rows).count("1"), level, net, 1 - held_at)
            if best is None or found[:2] < best[:2]:
                best = found
    return None if best is None else (best[2], best[3])


COMPILED = {}


def compiled(node):
    """A function of (full mask, inputs...) for a Liberty function, with its input order."""
    key = repr(node)
    if key not in COMPILED:
        names = sorted(variables(node))

        def text(part):
            kind = part[0]
            if kind == "var":
                return f"v_{part[1]}"
            if kind == "const":
                return "m" if part[1] else "0"
            if kind == "not":
                return f"(m & ~{text(part[1])})"
            operator = {"and": "&", "or": "|", "xor": "^"}[kind]
            return f"({text(part[1])} {operator} {text(part[2])})"

        source = f"lambda m, {', '.join('v_' + name for name in names)}: {text(node)}"
        COMPILED[key] = (eval(source), names)
    return COMPILED[key]


def expand(design, net, own, depth):
    """Combinational cells within `depth` levels of a net (buffers and inverters are free), and leaf levels."""
    cone = {}
    leaves = {}
    frontier = [(0, net)]
    while frontier:
        level, current = heapq.heappop(frontier)
        if current in cone or current in leaves:
            continue
        driver = design.driver.get(current)
        if current in own or driver is None or driver[0] is None or not design.combinational(driver[0]) \
                or design.constant(current) is not None:
            leaves[current] = level
            continue
        name, pin = driver
        source, _ = design.buffer_input(name, pin)
        cost = 0 if source is not None else 1
        function = design.functions[design.instances[name][0]].get(pin)
        if level + cost > depth or function is None:
            leaves[current] = level
            continue
        cell, names = compiled(function)
        input_nets = []
        for input_pin in names:
            input_net = design.instances[name][1].get(input_pin)
            if input_net is None:
                fail(f"{name} has no net on {input_pin}")
            input_nets.append(input_net)
            heapq.heappush(frontier, (level + cost, input_net))
        cone[current] = (cell, input_nets, level)
    return cone, leaves


def source_of(design, net):
    """The net behind buffers and inverters, and whether it is inverted."""
    inverted = False
    while net in design.driver:
        name, pin = design.driver[net]
        if name is None or not design.combinational(name):
            break
        source, flip = design.buffer_input(name, pin)
        if source is None:
            break
        inverted ^= flip
        net = design.instances[name][1][source]
    return net, inverted


# Units

def unit_of_name(name):
    if "." in name:
        return name.split(".", 1)[0]
    return None


def units(design):
    """Share of each instance's power per unit: named cells by prefix, the others by what they drive."""
    shares = {}
    memo = {}

    def reach(name, depth=0):
        if name in memo:
            return memo[name]
        memo[name] = Counter()
        unit = unit_of_name(name)
        if unit is None and design.is_macro(name):
            unit = name
        if unit is None and design.is_register(name):
            unit = "(no unit)"
        if unit is not None:
            memo[name] = Counter({unit: 1})
            return memo[name]
        total = Counter()
        for pin, net in design.instances[name][1].items():
            if net is None or design.driver.get(net) != (name, pin):
                continue
            for load, load_pin in design.loads.get(net, []):
                if load is None:
                    total["(ports)"] += 1
                elif depth < 400:
                    total.update(reach(load, depth + 1))
        memo[name] = total
        return total

    for name in design.instances:
        counts = reach(name)
        whole = sum(counts.values())
        if whole:
            shares[name] = {unit: count / whole for unit, count in counts.items()}
        else:
            shares[name] = {"(unassigned)": 1.0}
    return shares


# Tables

def table(title, header, rows, note=None):
    text = [str(cell) for cell in header]
    body = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[i]) for row in [text] + body) for i in range(len(text))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "-" * len(title), ""]
    if note:
        lines += [note, ""]
    lines.append(rule)
    lines.append("  ".join(cell.ljust(width) for cell, width in zip(text, widths)).rstrip())
    lines.append(rule)
    for row in body:
        lines.append("  ".join(cell.rjust(width) if i else cell.ljust(width)
                               for i, (cell, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    lines.append("")
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def uw(watts, count):
    return f"{watts * 1e6 / count:.2f}" if count else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="sign-off folder of one level (holds power/, activity/, report.json)")
    parser.add_argument("--netlist", type=Path, required=True, help="the level's final netlist")
    parser.add_argument("--sdc", type=Path, action="append", required=True, help="functional constraints")
    arguments = parser.parse_args()

    design = Design(arguments.folder, arguments.netlist, arguments.sdc)
    memo, root, sinks, tree = trace_clocks(design)
    shares = units(design)

    # registers
    registers = {}
    for name in design.instances:
        if not design.is_register(name):
            continue
        cell = design.cells[design.instances[name][0]]
        clock_inputs = design.clock_pins(name)
        if len(clock_inputs) != 1:
            fail(f"register {name} has {len(clock_inputs)} clock pins")
        clock_net = design.instances[name][1].get(clock_inputs.pop())
        if clock_net is None:
            fail(f"register {name} has no clock net")
        clock, gate, _ = root(clock_net)
        power = design.power[name][1][3]
        if cell["latch"] is not None:
            kind, group, rate = "latch", None, None
        elif gate is not None:
            clock_pin = design.clock_pins(gate).pop()
            out_pin = [pin for pin, info in design.cells[design.instances[gate][0]]["pins"].items()
                       if info["direction"] == "output"][0]
            rate = design.pin_activity(gate, out_pin)[0] / design.pin_activity(gate, clock_pin)[0]
            kind, group = "gated", gate
        else:
            found = find_enable(design, name)
            if found:
                select, polarity = found
                source, inverted = source_of(design, select)
                load_high = polarity ^ inverted
                duty = design.duty(source)[1]
                rate = duty if load_high else 1 - duty
                kind = "enable"
                group = f"{source} ({'high' if load_high else 'low'})"
            else:
                kind, group, rate = "free-running", None, 1.0
        registers[name] = {"kind": kind, "group": group, "rate": rate, "clock": clock, "power": power}

    # categories
    category = {}
    for name in design.instances:
        if design.is_macro(name):
            category[name] = "macros"
        elif design.is_register(name):
            category[name] = "registers"
        elif name in tree:
            category[name] = "clock tree"
        else:
            category[name] = "logic"

    output = []
    total_w = sum(figures[3] for _, figures in design.power.values())
    title = f"Power of {design.folder.name}"
    output.append(title)
    output.append("=" * len(title))
    output.append("")
    output.append(f"Generated by scripts/power_table.py from {design.folder} with the netlist {arguments.netlist}"
                  f" and the constraints {' '.join(str(path) for path in arguments.sdc)}.")
    output.append(f"instances.tsv sums to {total_w * 1e3:.3f} mW; report.json gives {design.report_mw:.3f} mW for the level"
                  f"{' (partitions count with their own runs)' if abs(total_w * 1e3 - design.report_mw) > 0.01 else ''}.")
    output.append("Power is sign-off's per-instance figure (workload run, typical corner). Cells without a unit prefix"
                  " are shared out among the units that they drive, by the number of named cells reached.")
    output.append("")

    # by unit
    columns = ["registers", "clock tree", "logic", "macros"]
    by_unit = defaultdict(lambda: defaultdict(float))
    register_count = Counter()
    for name, (cell, figures) in design.power.items():
        for unit, share in shares[name].items():
            by_unit[unit][category[name]] += figures[3] * share
        if category[name] == "registers":
            register_count[unit_of_name(name) or "(no unit)"] += 1
    rows = []
    for unit in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
        values = by_unit[unit]
        rows.append([unit, register_count[unit]] + [mw(values[c]) for c in columns] + [mw(sum(values.values()))])
    sums = {c: sum(by_unit[u][c] for u in by_unit) for c in columns}
    rows.append(["total", sum(register_count.values())] + [mw(sums[c]) for c in columns] + [mw(sum(sums.values()))])
    output.append(table("Power by unit (mW)", ["unit", "regs"] + columns + ["total"], rows))

    families = defaultdict(lambda: defaultdict(float))
    family_count = Counter()
    for unit, values in by_unit.items():
        family = re.sub(r"_?\d+$", "", unit) if unit.startswith("u_") else unit
        for c in columns:
            families[family][c] += values[c]
        family_count[family] += register_count[unit]
    rows = [[family, family_count[family]] + [mw(families[family][c]) for c in columns]
            + [mw(sum(families[family].values()))]
            for family in sorted(families, key=lambda f: -sum(families[f].values()))]
    output.append(table("Power by unit family (mW)", ["family", "regs"] + columns + ["total"], rows))

    # by kind
    kinds = ["free-running", "enable", "gated", "latch"]
    rows = []
    for kind in kinds:
        members = [r for r in registers.values() if r["kind"] == kind]
        power = sum(r["power"] for r in members)
        rows.append([kind, len(members), mw(power), uw(power, len(members))])
    power = sum(r["power"] for r in registers.values())
    rows.append(["total", len(registers), mw(power), uw(power, len(registers))])
    named = {name for name in registers if "$_DFFE_" in name}
    found = {name for name, register in registers.items() if register["kind"] == "enable"}
    output.append(table("Registers by kind", ["kind", "count", "mW", "uW each"], rows,
                        "Enable: the D pin is a hold multiplexer of the register's own Q (scan held off)."
                        " Gated: the clock pin is behind an integrated clock gate. Latches are scan lock-up latches."
                        f" Of the {len(named)} registers that synthesis named as enable flops, {len(named - found)} are"
                        f" not found as enable registers here, and {len(found - named)} enable registers"
                        " carry no such name."))

    rows = []
    by_family_kind = defaultdict(lambda: [0, 0.0])
    for name, register in registers.items():
        unit = unit_of_name(name) or "(no unit)"
        family = re.sub(r"_?\d+$", "", unit) if unit.startswith("u_") else unit
        entry = by_family_kind[(family, register["clock"], register["kind"])]
        entry[0] += 1
        entry[1] += register["power"]
    for (family, clock, kind), (count, power) in sorted(by_family_kind.items(),
                                                        key=lambda item: (item[0][0], item[0][1], kinds.index(item[0][2]))):
        rows.append([family, clock, kind, count, mw(power), uw(power, count)])
    output.append(table("Registers by unit family, clock and kind", ["family", "clock", "kind", "count", "mW", "uW each"], rows))

    # by clock
    rows = []
    by_clock = defaultdict(list)
    for register in registers.values():
        by_clock[register["clock"]].append(register)
    for clock in sorted(by_clock):
        members = by_clock[clock]
        power = sum(r["power"] for r in members)
        counts = Counter(r["kind"] for r in members)
        rows.append([clock, len(members)] + [counts[k] for k in kinds] + [mw(power), uw(power, len(members))])
    output.append(table("Registers by clock", ["clock", "count"] + kinds + ["mW", "uW each"], rows))

    # groups
    groups = defaultdict(list)
    for name, register in registers.items():
        if register["kind"] in ("enable", "gated"):
            groups[(register["kind"], register["group"])].append((name, register))
    rows = []
    for (kind, group), members in sorted(groups.items(), key=lambda item: (item[0][0], -len(item[1]), item[0][1])):
        power = sum(r["power"] for _, r in members)
        unit_names = sorted({unit_of_name(n) or "(no unit)" for n, _ in members})
        clocks = sorted({r["clock"] for _, r in members})
        rows.append([group, kind, ",".join(unit_names), ",".join(clocks), len(members),
                     f"{members[0][1]['rate']:.4f}", mw(power), uw(power, len(members))])
    for clock, members in sorted(by_clock.items()):
        free = [r for r in members if r["kind"] == "free-running"]
        if free:
            power = sum(r["power"] for r in free)
            rows.append([f"free-running {clock}", "free-running", "", clock, len(free), "1.0000", mw(power), uw(power, len(free))])
    output.append(table("Register groups and their load rate in the workload run",
                        ["group (enable net or gate)", "kind", "units", "clock", "bits", "load rate", "mW", "uW each"], rows,
                        "Load rate: the enable's duty for enable groups, the gate's output over input toggle rate"
                        " for gated groups, 1.0 for free-running registers."))

    # clock tree
    tree_rows = defaultdict(lambda: [0, 0.0])
    tree_clock = defaultdict(lambda: [0, 0.0])
    for name in tree:
        pin = [p for p, info in design.cells[design.instances[name][0]]["pins"].items() if info["direction"] == "output"][0]
        net = design.instances[name][1].get(pin)
        if net is None:
            fail(f"clock-tree cell {name} has no output net")
        clock, _, stage = root(net)
        power = design.power[name][1][3]
        tree_rows[(clock, stage)][0] += 1
        tree_rows[(clock, stage)][1] += power
        tree_clock[clock][0] += 1
        tree_clock[clock][1] += power
    sink_count = Counter()
    for name, pin, net in sinks:
        sink_count[root(net)[0]] += 1
    rows = []
    for clock in sorted(tree_clock):
        rows.append([clock, tree_clock[clock][0], sink_count[clock], mw(tree_clock[clock][1]),
                     uw(tree_clock[clock][1], sink_count[clock])])
    rows.append(["total", len(tree), len(sinks), mw(sum(v[1] for v in tree_clock.values())),
                 uw(sum(v[1] for v in tree_clock.values()), len(sinks))])
    output.append(table(f"Clock tree by clock ({design.folder.name})", ["clock", "cells", "sinks", "mW", "uW per sink"], rows,
                        "Sinks are clock pins of registers, clock gates and macros. A gate counts with the clock behind it."))
    rows = [[clock, stage, count, mw(power)] for (clock, stage), (count, power) in sorted(tree_rows.items())]
    output.append(table(f"Clock tree by clock and stage ({design.folder.name})", ["clock", "stage", "cells", "mW"], rows,
                        "Stage 1 drives from the clock's root, the port or the pin that the constraints name."))

    print("\n".join(output), end="")


if __name__ == "__main__":
    sys.setrecursionlimit(20000)
    try:
        main()
    except Failed as error:
        print(f"power_table.py: {error}", file=sys.stderr)
        sys.exit(1)
