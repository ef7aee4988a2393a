#!/usr/bin/env python3
"""Reset keep check"""

import argparse
import itertools
import os
import re
import sys
import time
import traceback
from collections import defaultdict, deque

RESETS = ["rst_n", "adc_rst_n", "ring_rst_n"]

# First stages of sync_2ff, reset_sync and gray_sync, which sample an asynchronous level by design
SYNC_FIRST_STAGE = re.compile(r"(^|\.)u_\w*sync\.first(\[\d+\])?$")

START = time.monotonic()


class CheckError(Exception):
    pass


def progress(message):
    print(f"reset-keep: {message} ({time.monotonic() - START:.1f} s)", flush=True)


def read_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    with open(path, errors="replace") as stream:
        return stream.read()


# Liberty reading

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\[\s\S])*"|(?:[^\s(){}:;,"\\\[]|\[[^\]]*\])+|[(){}:;,]|\\')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') and text.endswith('"') else text


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if token != "\\"]
    root = Group("file", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                raise CheckError(f"{path}: unbalanced brace")
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < count else ""

        # simple attribute
        if following == ":":
            if position + 2 >= count:
                raise CheckError(f"{path}: attribute {name} without a value")
            stack[-1].attributes[name] = unquote(tokens[position + 2])
            position += 3
            continue

        # group or complex attribute
        if following == "(":
            end = position + 2
            while end < count and tokens[end] != ")":
                end += 1
            args = [unquote(token) for token in tokens[position + 2:end] if token != ","]
            position = end + 1
            if position < count and tokens[position] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(name, args)
            continue
        raise CheckError(f"{path}: cannot read Liberty near '{name} {following}'")
    if len(stack) != 1:
        raise CheckError(f"{path}: unbalanced brace at end of file")
    return root


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^])")


def parse_function(text):
    """Boolean function of a Liberty string as a nested tuple"""
    tokens = []
    position = 0
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise CheckError(f"cannot read function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else None

    def take():
        index[0] += 1
        return tokens[index[0] - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise CheckError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", token == "1")
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise CheckError(f"cannot read function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if peek() is not None:
        raise CheckError(f"cannot read function '{text}'")
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(node) for node in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return not evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left and right
    if kind == "or":
        return left or right
    return left != right


def truth_table(tree, names):
    return tuple(evaluate(tree, dict(zip(names, bits))) for bits in itertools.product((False, True), repeat=len(names)))


class CellModel:
    """Pin roles of one Liberty cell"""

    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.inputs = set()
        self.outputs = set()
        self.support = {}
        self.passes = {}
        self.clock = set()
        self.data = set()
        self.asynchronous = set()
        self.enable = set()


def pin_names(group):
    names = []
    for arg in group.args:
        match = re.match(r"(\w+)\[(\d+):(\d+)\]$", arg)
        if match:
            names.append(match.group(1))
        else:
            names.append(re.sub(r"\[\d+\]$", "", arg))
    return names


def collect_pins(cell):
    """Pins by name, with bus pins under their bus name"""
    pins = defaultdict(lambda: {"direction": None, "attributes": {}, "timing": []})
    for group in cell.groups:
        if group.kind not in ("pin", "bus"):
            continue
        members = [group] + [inner for inner in group.groups if inner.kind == "pin"]
        for name in pin_names(group):
            entry = pins[name]
            for member in members:
                entry["attributes"].update(member.attributes)
                entry["timing"].extend(member.children("timing"))
            entry["direction"] = entry["attributes"].get("direction", entry["direction"])
    return pins


def classify_cell(cell):
    model = CellModel(cell.args[0], "comb")
    pins = collect_pins(cell)
    for name, entry in pins.items():
        if entry["direction"] in ("input", "inout"):
            model.inputs.add(name)
        if entry["direction"] in ("output", "inout"):
            model.outputs.add(name)
    storage = cell.children("ff") + cell.children("latch")

    # clock gates
    if "clock_gating_integrated_cell" in cell.attributes:
        model.kind = "gate"
        for name, entry in pins.items():
            attributes = entry["attributes"]
            if attributes.get("clock_gate_clock_pin") == "true":
                model.clock.add(name)
            if attributes.get("clock_gate_enable_pin") == "true" or attributes.get("clock_gate_test_pin") == "true":
                model.enable.add(name)
        if len(model.clock) != 1 or not model.enable:
            raise CheckError(f"clock gate {model.name} without clock or enable pin")
        return model

    # flops and latches
    if storage:
        model.kind = "flop"
        for group in storage:
            attributes = group.attributes
            clock_expression = attributes.get("clocked_on") or attributes.get("enable")
            data_expression = attributes.get("next_state") or attributes.get("data_in")
            if not clock_expression or not data_expression:
                raise CheckError(f"{model.name}: storage group without clock or data")
            model.clock |= variables(parse_function(clock_expression))
            model.data |= variables(parse_function(data_expression))
            for key in ("clear", "preset"):
                if key in attributes:
                    model.asynchronous |= variables(parse_function(attributes[key]))
        return model

    # memories, with inputs sampled at a clock pin
    clock_pins = {name for name, entry in pins.items() if entry["attributes"].get("clock") == "true"}
    if cell.children("memory") or clock_pins:
        model.kind = "macro"
        model.clock = clock_pins
        for name in model.inputs - clock_pins:
            for timing in pins[name]["timing"]:
                if timing.attributes.get("timing_type", "").startswith("setup") and timing.attributes.get("related_pin") in clock_pins:
                    model.data.add(name)
        return model

    # combinational cells
    for name in model.outputs:
        entry = pins[name]
        function = entry["attributes"].get("function")
        if function is not None:
            tree = parse_function(function)
            names = sorted(variables(tree))
            unknown = [variable for variable in names if variable not in model.inputs]
            if unknown:
                raise CheckError(f"{model.name}: function of {name} names {unknown}")
            table = truth_table(tree, names)
            support = set()
            for position, variable in enumerate(names):
                stride = 2 ** (len(names) - 1 - position)
                if any(table[row] != table[row ^ stride] for row in range(len(table))):
                    support.add(variable)
            model.support[name] = support
            model.passes[name] = passing_inputs(tree, names, support)
        else:
            related = set()
            for timing in entry["timing"]:
                if timing.attributes.get("timing_type", "combinational") in ("combinational", "combinational_rise", "combinational_fall"):
                    related |= set(timing.attributes.get("related_pin", "").split())
            model.support[name] = related & model.inputs
            model.passes[name] = set()
    return model


def passing_inputs(tree, names, support):
    """Inputs that a buffer, inverter or multiplexer passes to its output"""
    support = sorted(support)
    if len(support) == 1:
        return set(support)
    if len(support) != 3:
        return set()
    for select in support:
        others = [name for name in support if name != select]
        picked = []
        for level in (False, True):
            fixed = {select: level}
            for name in names:
                if name not in support:
                    fixed[name] = False
            for candidate in others:
                rows = []
                for bits in itertools.product((False, True), repeat=2):
                    values = dict(fixed)
                    values.update(zip(others, bits))
                    rows.append((values[candidate], evaluate(tree, values)))
                if all(output == value for value, output in rows) or all(output != value for value, output in rows):
                    picked.append(candidate)
                    break
        if len(picked) == 2 and picked[0] != picked[1]:
            return set(picked)
    return set()


def read_libraries(paths):
    cells = {}
    for path in paths:
        library = parse_liberty(path)
        for top in library.children("library"):
            for cell in top.children("cell"):
                cells[cell.args[0]] = classify_cell(cell)
        progress(f"read {os.path.basename(path)}")
    return cells


# Netlist reading

NETLIST_TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#])")


class Instance:
    def __init__(self, name, cell, line):
        self.name = name
        self.cell = cell
        self.line = line
        self.pins = {}


class LazyLine:
    """Line number of a netlist offset, counted only when a message needs it"""

    def __init__(self, text, offset):
        self.text = text
        self.offset = offset

    def __str__(self):
        return str(self.text.count("\n", 0, self.offset) + 1)


class Netlist:
    def __init__(self):
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


def display(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = []
    starts = []
    position = 0
    length = len(text)
    while position < length:
        match = NETLIST_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"unparsed netlist line {line}: {text.splitlines()[line - 1].strip()}")
        tokens.append(match.group(1))
        starts.append(match.start(1))
        position = match.end()

    def line_of(index):
        return text.count("\n", 0, starts[min(index, len(starts) - 1)]) + 1

    def unparsed(index):
        line = line_of(index)
        raise CheckError(f"unparsed netlist line {line}: {text.splitlines()[line - 1].strip()}")

    netlist = Netlist()
    index = 0
    count = len(tokens)
    modules = 0

    def expect(value):
        nonlocal index
        if index >= count or tokens[index] != value:
            unparsed(index)
        index += 1

    def name_token():
        nonlocal index
        if index >= count or not re.match(r"[\\A-Za-z_]", tokens[index]):
            unparsed(index)
        index += 1
        return display(tokens[index - 1])

    def number():
        nonlocal index
        if index >= count or not tokens[index].isdigit():
            unparsed(index)
        index += 1
        return int(tokens[index - 1])

    def expression():
        """Bits of a connection, most significant first"""
        nonlocal index
        token = tokens[index] if index < count else None
        if token == "{":
            index += 1
            bits = []
            while True:
                bits.extend(expression())
                if tokens[index] == ",":
                    index += 1
                    continue
                expect("}")
                return bits
        if token is not None and "'" in token:
            index += 1
            width_text, value = token.split("'", 1)
            base = value[1] if value[0] in "sS" else value[0]
            digits = (value[2:] if value[0] in "sS" else value[1:]).replace("_", "")
            if base in "bB":
                bits = [f"1'b{digit}" for digit in digits]
            elif base in "hH":
                bits = [f"1'b{bit}" for digit in digits for bit in (format(int(digit, 16), "04b") if digit not in "xXzZ?" else digit * 4)]
            else:
                bits = [f"1'b{bit}" for bit in format(int(digits), "b")]
            width = int(width_text) if width_text else len(bits)
            bits = (["1'b0"] * width + bits)[-width:]
            return bits
        name = name_token()
        if index < count and tokens[index] == "[":
            index += 1
            high = number()
            if tokens[index] == ":":
                index += 1
                low = number()
                expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            expect("]")
            return [f"{name}[{high}]"]
        if name in netlist.ranges:
            high, low = netlist.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def read_statements():
        nonlocal index, modules
        while index < count:
            token = tokens[index]
            if token == "module":
                modules += 1
                if modules > 1:
                    raise CheckError(f"netlist line {line_of(index)}: a second module, the check reads a flat netlist")
                index += 1
                name_token()
                while index < count and tokens[index] != ";":
                    index += 1
                expect(";")
            elif token in ("input", "output", "inout", "wire"):
                index += 1
                declared = None
                if tokens[index] == "[":
                    index += 1
                    high = number()
                    expect(":")
                    low = number()
                    expect("]")
                    declared = (high, low)
                while True:
                    name = name_token()
                    if declared:
                        netlist.ranges[name] = declared
                    if token != "wire":
                        netlist.ports[name] = token
                    if tokens[index] == ",":
                        index += 1
                        continue
                    expect(";")
                    break
            elif token == "assign":
                index += 1
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                if len(left) != len(right):
                    unparsed(index - 1)
                netlist.aliases.extend(zip(left, right))
            elif token == "endmodule":
                index += 1
            elif re.match(r"[\\A-Za-z_]", token):
                line = starts[index]
                cell = display(token)
                index += 1
                if tokens[index] == "#":
                    unparsed(index)
                instance = Instance(name_token(), cell, line)
                expect("(")
                while tokens[index] != ")":
                    expect(".")
                    pin = name_token()
                    expect("(")
                    instance.pins[pin] = expression() if tokens[index] != ")" else []
                    expect(")")
                    if tokens[index] == ",":
                        index += 1
                expect(")")
                expect(";")
                netlist.instances.append(instance)
            else:
                unparsed(index)

    try:
        read_statements()
    except IndexError:
        raise CheckError(f"netlist ends inside a statement at line {line_of(count - 1)}")
    if modules != 1:
        raise CheckError("netlist holds no module")
    for instance in netlist.instances:
        instance.line = LazyLine(text, instance.line)
    return netlist


# Connectivity

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        # merge assigned nets
        for left, right in netlist.aliases:
            parent[find(left)] = find(right)
        self.canonical = find

        unknown = sorted({instance.cell for instance in netlist.instances if instance.cell not in cells})
        if unknown:
            raise CheckError(f"unknown cells {', '.join(unknown)}")
        for instance in netlist.instances:
            model = cells[instance.cell]
            for pin, bits in instance.pins.items():
                if pin not in model.inputs and pin not in model.outputs:
                    raise CheckError(f"netlist line {instance.line}: {instance.cell} has no pin {pin}")
                bits = [find(bit) for bit in bits]
                instance.pins[pin] = bits
                for bit in bits:
                    if bit.startswith("1'b"):
                        continue
                    if pin in model.outputs:
                        self.driver[bit] = (instance, pin)
                    if pin in model.inputs:
                        self.loads[bit].append((instance, pin))

    def port_net(self, name):
        if self.netlist.ports.get(name) != "input":
            raise CheckError(f"no input port {name}")
        return self.canonical(name)

    def model(self, instance):
        return self.cells[instance.cell]

    def nets(self, instance, pins):
        for pin in pins:
            for bit in instance.pins.get(pin, []):
                if not bit.startswith("1'b"):
                    yield pin, bit


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance.name)


# Reset analysis

def trace_reset(design, reset):
    """Flops that the reset clears or sets asynchronously, the flops that it reaches, and its tree"""
    start = design.port_net(reset)
    cleared = {}
    reached = set()
    seen = {start}
    queue = deque([start])
    while queue:
        net = queue.popleft()
        for instance, pin in design.loads.get(net, []):
            model = design.model(instance)
            if model.kind in ("flop", "macro"):
                reached.add(instance.name)
            if model.kind == "flop" and pin in model.asynchronous:
                if instance.name not in cleared:
                    cleared[instance.name] = instance
                    for _, bit in design.nets(instance, model.outputs):
                        if bit not in seen:
                            seen.add(bit)
                            queue.append(bit)
            elif model.kind == "comb":
                for output, passing in model.passes.items():
                    if pin in passing:
                        for _, bit in design.nets(instance, [output]):
                            if bit not in seen:
                                seen.add(bit)
                                queue.append(bit)
    return cleared, reached, seen


def mark_forward(design, cleared):
    """Nets that depend combinationally on a cleared flop"""
    origin = set()
    queue = deque()
    for instance in cleared.values():
        for _, bit in design.nets(instance, design.model(instance).outputs):
            if bit not in origin:
                origin.add(bit)
                queue.append(bit)
    while queue:
        net = queue.popleft()
        for instance, pin in design.loads.get(net, []):
            model = design.model(instance)
            if model.kind != "comb":
                continue
            for output, support in model.support.items():
                if pin in support:
                    for _, bit in design.nets(instance, [output]):
                        if bit not in origin:
                            origin.add(bit)
                            queue.append(bit)
    return origin


def sources_behind(design, net, origin, cleared):
    """Cleared flops whose outputs reach a net through combinational cells"""
    found = set()
    seen = {net}
    queue = deque([net])
    while queue:
        current = queue.popleft()
        if current not in origin:
            continue
        driver = design.driver.get(current)
        if driver is None:
            continue
        instance, pin = driver
        if instance.name in cleared:
            found.add(register_name(instance))
            continue
        model = design.model(instance)
        if model.kind != "comb":
            continue
        for _, bit in design.nets(instance, model.support.get(pin, ())):
            if bit not in seen and bit in origin:
                seen.add(bit)
                queue.append(bit)
    return sorted(found)


class ClockPaths:
    """Controls met on the way from a clock pin back to its root"""

    def __init__(self, design):
        self.design = design
        self.memo = {}

    def controls(self, net):
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = []
        result = []
        driver = self.design.driver.get(net)
        if driver is not None:
            instance, pin = driver
            model = self.design.model(instance)
            if model.kind == "gate":
                for enable_pin, bit in self.design.nets(instance, sorted(model.enable)):
                    result.append((instance, enable_pin, bit))
                for _, bit in self.design.nets(instance, model.clock):
                    result.extend(self.controls(bit))
            elif model.kind in ("flop", "macro"):
                result.append((instance, pin, net))
            elif model.kind == "comb":
                passing = model.passes.get(pin, set())
                for input_pin, bit in self.design.nets(instance, sorted(model.support.get(pin, ()))):
                    if input_pin in passing:
                        result.extend(self.controls(bit))
                    else:
                        result.append((instance, input_pin, bit))
        self.memo[net] = result
        return result


def kept_elements(design, cleared):
    for instance in design.netlist.instances:
        model = design.model(instance)
        if model.kind in ("flop", "macro") and instance.name not in cleared:
            yield instance, model


def check_reset(design, reset, allow, clock_paths):
    progress(f"{reset}: tracing from the pin")
    cleared, reached, tree = trace_reset(design, reset)
    if not reached:
        raise CheckError(f"{reset} reaches no flop")
    progress(f"{reset}: {len(cleared)} flops cleared or set asynchronously, {len(tree)} nets on the reset tree")
    origin = mark_forward(design, cleared)
    progress(f"{reset}: {len(origin)} nets depend on them")

    findings = []
    kept = 0
    for instance, model in kept_elements(design, cleared):
        kept += 1
        hits = []
        for pin, bit in design.nets(instance, sorted(model.data)):
            if bit in origin:
                hits.append((f"D pin {pin}", bit))
        for pin, bit in design.nets(instance, sorted(model.clock)):
            for gate, control_pin, control in clock_paths.controls(bit):
                if control in origin:
                    hits.append((f"clock pin {pin} through {display(gate.name)} pin {control_pin}", control))
        if not hits:
            continue
        name = register_name(instance)
        ways = []
        sources = set()
        for way, bit in hits:
            if way not in ways:
                ways.append(way)
            sources.update(sources_behind(design, bit, origin, cleared))
        findings.append((name, model.kind, ways, sorted(sources)))

    counts = defaultdict(int)
    failures = 0
    for name, kind, ways, sources in findings:
        what = "macro" if kind == "macro" else "flop"
        shown = ", ".join(sources[:3]) + (f" and {len(sources) - 3} more" if len(sources) > 3 else "")
        pins = "; ".join(ways[:2]) + (f"; {len(ways) - 2} more pins" if len(ways) > 2 else "")
        if SYNC_FIRST_STAGE.search(name):
            verdict = "allowed, first stage of a synchronizer"
            counts["synchronizer first stages"] += 1
        else:
            entry = next((entry for entry in allow if entry[0] == reset and entry[4].match(name)), None)
            if entry:
                verdict = f"allowed by {entry[1]}"
                counts[f"{entry[1]}, {entry[2]}"] += 1
                entry[3] += 1
            else:
                verdict = "FAIL"
                failures += 1
        print(f"reset-keep: {reset} {verdict}: kept {what} {name} ({pins}) from {shown}")

    progress(f"{reset}: {kept} kept flops and macros, {len(findings)} findings, {failures} not allowed")
    for key, number in counts.items():
        print(f"reset-keep: {reset} summary {number} allowed: {key}")
    print(f"reset-keep: {reset} summary {len(cleared)} cleared, {kept} kept, {len(findings)} findings, {failures} failing")
    return failures, tree


def check_reset_trees(design, trees):
    """Asynchronous pins that no reset tree drives, where the trace would miss a cleared flop"""
    failures = 0
    for instance in design.netlist.instances:
        model = design.model(instance)
        if model.kind != "flop":
            continue
        for pin, bit in design.nets(instance, sorted(model.asynchronous)):
            driver = design.driver.get(bit)
            if driver is not None and design.model(driver[0]).kind == "comb" and not design.model(driver[0]).support.get(driver[1]):
                continue
            if not any(bit in tree for tree in trees):
                print(f"reset-keep: FAIL asynchronous pin {pin} of {display(instance.name)} is on no reset tree")
                failures += 1
    return failures


def read_allow(path):
    entries = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) < 3 or fields[0] not in RESETS:
            raise CheckError(f"{path} line {number}: expected a reset, a pattern and a reason")
        # Only * is a wildcard, because register names hold brackets
        pattern = re.compile(".*".join(re.escape(part) for part in fields[1].split("*")) + "$")
        entries.append([fields[0], fields[1], fields[2], 0, pattern])
    return entries


def main():
    parser = argparse.ArgumentParser(description="Flops kept by a reset that load from flops which it clears asynchronously")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty file, repeatable")
    parser.add_argument("--liberty-list", help="file that names one Liberty file per line")
    parser.add_argument("--allow", help="allowed findings: reset, instance pattern and reason per line")
    arguments = parser.parse_args()

    failures = 0
    try:
        paths = list(arguments.liberty)
        if arguments.liberty_list:
            paths += [line.strip() for line in read_text(arguments.liberty_list).splitlines() if line.strip()]
        if not paths:
            raise CheckError("no Liberty file given")
        allow = read_allow(arguments.allow) if arguments.allow else []
        cells = read_libraries(paths)
        progress(f"{len(cells)} cells in {len(paths)} Liberty files")
        netlist = read_netlist(arguments.netlist)
        progress(f"read {arguments.netlist}: {len(netlist.instances)} instances")
        design = Design(netlist, cells)
        clock_paths = ClockPaths(design)
        print("reset-keep: first stages of two-flop synchronizers (u_*sync.first) are allowed by name, because they sample an asynchronous level by design")
        trees = []
        for reset in RESETS:
            reset_failures, tree = check_reset(design, reset, allow, clock_paths)
            failures += reset_failures
            trees.append(tree)
        failures += check_reset_trees(design, trees)

        # Report entries that match nothing
        for reset, pattern, reason, used, _ in allow:
            if used == 0:
                print(f"reset-keep: note, allow entry {reset} {pattern} matched no finding")
    except CheckError as error:
        print(f"reset-keep: FAIL {error}")
        failures += 1
    except Exception as error:
        traceback.print_exc()
        print(f"reset-keep: FAIL the check stopped on {type(error).__name__}: {error}")
        failures += 1
    print("RESET KEEP PASS" if failures == 0 else "RESET KEEP FAIL")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
