#!/usr/bin/env python3
# ==============================================================================
# check_clock_gating.py : enable groups on free-running clocks
# ==============================================================================
import argparse
import collections
import gzip
import itertools
import json
import os
import re
import subprocess
import sys
import tempfile
import traceback


class CannotRun(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
GROUP = re.compile(r'^(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{$')
ATTRIBUTE = re.compile(r'^(\w+)\s*:\s*(.*?)\s*;?$')
KEPT_CELL_GROUPS = {"pin", "bus", "ff", "latch", "statetable", "memory", "ff_bank", "latch_bank"}


class LibertyPin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.function = None
        self.width = 1
        self.bus_type = None
        self.roles = set()


class LibertyCell:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.pins = {}
        self.groups = collections.defaultdict(list)
        self.attributes = {}


def unquote(value):
    value = value.strip()
    if len(value) >= 2 and value[0] == '"' and value[-1] == '"':
        return value[1:-1]
    return value


def read_liberty(path, cells):
    if not os.path.isfile(path):
        raise CannotRun(f"no Liberty file {path}")
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            text = handle.read()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise CannotRun(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group(0).count("\n"), text, flags=re.S)
    types = {}
    stack = []
    cell = pin = bus = group = None
    skip = 0
    added = []
    pending = ""

    # one statement at a time: a group header, a closing brace or an attribute
    def pieces(line):
        for piece in re.split(r"(?<=\{)|(?=\})|(?<=\})", line):
            for statement in re.split(r"(?<=;)", piece):
                statement = statement.strip()
                if statement:
                    yield statement

    for number, raw in enumerate(text.split("\n"), 1):
        if skip:
            skip += raw.count("{") - raw.count("}")
            continue
        raw = raw.strip()
        if raw.endswith("\\"):
            pending += raw[:-1] + " "
            continue
        raw, pending = pending + raw, ""
        if not raw or raw[0] == '"':
            continue
        for line in pieces(raw) if ("{" in raw or "}" in raw or raw.count(";") > 1) else [raw]:
            if skip:
                skip += line.count("{") - line.count("}")
                continue
            if line == "}" or line == "};":
                if not stack:
                    raise CannotRun(f"{path}:{number}: unbalanced brace")
                kind = stack.pop()
                if kind == "cell":
                    cells[cell.name] = cell
                    added.append(cell)
                    cell = None
                elif kind == "pin":
                    pin = None
                elif kind == "bus":
                    bus = None
                elif kind in KEPT_CELL_GROUPS or kind == "type":
                    group = None
                continue
            if line.endswith("{"):
                match = GROUP.match(line)
                if not match:
                    raise CannotRun(f"{path}:{number}: unparsed group header: {line[:80]}")
                kind, names = match.group(1), [unquote(name) for name in match.group(2).split(",")]
                parent = stack[-1] if stack else None
                kept = (parent is None and kind == "library") or (parent == "library" and kind in ("cell", "type")) \
                    or (parent == "cell" and kind in KEPT_CELL_GROUPS) or (parent == "bus" and kind == "pin")
                if not kept:
                    skip = 1
                    continue
                stack.append(kind)
                if kind == "library":
                    continue
                if kind == "cell":
                    cell = LibertyCell(names[0], path)
                elif kind == "type":
                    group = types.setdefault(names[0], {})
                elif kind in ("pin", "bus"):
                    if bus is not None:
                        continue
                    target = [cell.pins.setdefault(name, LibertyPin(name)) for name in names]
                    if kind == "bus":
                        bus = target[0]
                    else:
                        pin = target
                else:
                    group = {"names": names}
                    cell.groups[kind].append(group)
                continue
            if "{" in line or "}" in line:
                raise CannotRun(f"{path}:{number}: unparsed line: {line[:80]}")
            match = ATTRIBUTE.match(line)
            if not match or not stack:
                continue
            name, value = match.group(1), unquote(match.group(2))
            kind = stack[-1]
            if kind == "cell":
                cell.attributes[name] = value
            elif kind == "type":
                group[name] = value
            elif kind in ("pin", "bus") and (bus is None or kind == "bus"):
                for target in ([bus] if kind == "bus" else pin):
                    if name == "direction":
                        target.direction = value
                    elif name == "function":
                        target.function = value
                    elif name == "state_function" and target.function is None:
                        target.function = value
                    elif name == "bus_type":
                        target.bus_type = value
                    elif name.startswith("clock_gate_") and value == "true":
                        target.roles.add(name)
            elif kind in KEPT_CELL_GROUPS and group is not None:
                group[name] = value
    if stack:
        raise CannotRun(f"{path}: {len(stack)} groups left open at the end of the file")
    for cell in added:
        for pin in cell.pins.values():
            if pin.bus_type:
                if pin.bus_type not in types:
                    raise CannotRun(f"{path}: cell {cell.name}: bus {pin.name} has an undefined type {pin.bus_type}")
                pin.width = int(types[pin.bus_type].get("bit_width", 1))
    if not added:
        raise CannotRun(f"{path}: no cells")
    return len(added)


# ------------------------------------------------------------------------------
# Boolean functions
# ------------------------------------------------------------------------------
# Functions are compiled to Python over truth tables held as integers, one
# bit a row, so a whole cone is evaluated at once. Precedence follows the
# Liberty rules: ! and ' first, then ^, then * & and a blank, then + |.
TERM = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'^*&+|()])")


def compile_function(text, where):
    tokens = []
    position = 0
    while position < len(text):
        if text[position:].strip() == "":
            break
        match = TERM.match(text, position)
        if not match:
            raise CannotRun(f"{where}: unparsed function \"{text}\"")
        tokens.append(match.group(1))
        position = match.end()
    names = []
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = peek()
        if token is None:
            raise CannotRun(f"{where}: incomplete function \"{text}\"")
        if token == "!":
            take()
            return f"(mask ^ {primary()})"
        if token == "(":
            take()
            inner = disjunction()
            if take() != ")":
                raise CannotRun(f"{where}: unbalanced function \"{text}\"")
            result = f"({inner})"
        elif token in ("0", "1"):
            take()
            result = "0" if token == "0" else "mask"
        elif re.match(r"[A-Za-z_]", token):
            take()
            if token not in names:
                names.append(token)
            result = f"values[{token!r}]"
        else:
            raise CannotRun(f"{where}: unexpected '{token}' in function \"{text}\"")
        while peek() == "'":
            take()
            result = f"(mask ^ {result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    body = disjunction()
    if index != len(tokens):
        raise CannotRun(f"{where}: unparsed function \"{text}\"")
    return eval(f"lambda values, mask: {body}"), names


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------
class Model:
    def __init__(self, cell):
        self.name = cell.name
        self.inputs = [pin.name for pin in cell.pins.values() if pin.direction == "input"]
        self.outputs = [pin.name for pin in cell.pins.values() if pin.direction == "output"]
        self.width = {pin.name: pin.width for pin in cell.pins.values()}
        self.kind = "logic"
        self.functions = {}
        self.buffer = None
        where = f"{cell.source}: cell {cell.name}"
        unsupported = [kind for kind in ("ff_bank", "latch_bank") if cell.groups[kind]]
        if unsupported or len(cell.groups["ff"]) > 1:
            self.kind = "unsupported"
            self.reason = f"{where}: {', '.join(unsupported) or 'several ff groups'} not supported"
            return
        if "clock_gating_integrated_cell" in cell.attributes:
            self.kind = "gate"
            roles = {role: pin.name for pin in cell.pins.values() for role in pin.roles}
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_out_pin"):
                if role not in roles:
                    raise CannotRun(f"{where}: clock gate without a {role}")
            self.out_pin = roles["clock_gate_out_pin"]
            return
        if cell.groups["memory"]:
            self.kind = "macro"
            return
        if cell.groups["ff"] or cell.groups["latch"]:
            group = (cell.groups["ff"] or cell.groups["latch"])[0]
            self.kind = "flop" if cell.groups["ff"] else "latch"
            state = [name.strip() for name in group["names"]]
            if len(state) != 2:
                raise CannotRun(f"{where}: state group without two variables")
            self.polarity = {}
            for pin in self.outputs:
                function = (cell.pins[pin].function or "").replace(" ", "")
                polarity = {state[0]: 0, "!" + state[0]: 1, state[1]: 1, "!" + state[1]: 0}.get(function)
                if polarity is None:
                    raise CannotRun(f"{where}: output {pin} is not the state (function \"{function}\")")
                self.polarity[pin] = polarity
            if self.kind == "latch":
                return
            clock = group.get("clocked_on", "").replace(" ", "")
            self.clock_pin = clock.lstrip("!")
            self.falling = clock.startswith("!")
            if self.clock_pin not in self.inputs:
                raise CannotRun(f"{where}: clocked_on \"{clock}\" is not an input pin")
            if "next_state" not in group:
                raise CannotRun(f"{where}: ff group without next_state")
            self.next_state, self.data_pins = compile_function(group["next_state"], where)
            for name in self.data_pins:
                if name not in self.inputs:
                    raise CannotRun(f"{where}: next_state names {name}, which is not an input pin")
            return
        if cell.groups["statetable"]:
            self.kind = "unsupported"
            self.reason = f"{where}: state table outside a clock gate"
            return
        for pin in self.outputs:
            if cell.pins[pin].function is None:
                self.kind = "unsupported"
                self.reason = f"{where}: output {pin} has no Liberty function"
                return
            function, names = compile_function(cell.pins[pin].function, f"{where} pin {pin}")
            for name in names:
                if name not in self.inputs:
                    raise CannotRun(f"{where}: function of {pin} names {name}, which is not an input pin")
            self.functions[pin] = (function, names)
        if len(self.outputs) == 1 and len(self.inputs) == 1:
            function, _ = self.functions[self.outputs[0]]
            table = function({self.inputs[0]: 0b10}, 0b11)
            self.buffer = {0b10: 0, 0b01: 1}.get(table)


class Blackbox:
    def __init__(self, name, directions):
        self.name = name
        self.kind = "blackbox"
        self.inputs = [pin for pin, direction in directions.items() if direction == "input"]
        self.outputs = [pin for pin, direction in directions.items() if direction != "input"]


def read_blackbox(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no black-box netlist {path}")
    with open(path) as handle:
        text = handle.read()
    boxes = {}
    for match in re.finditer(r"^module\s+(\\?\S+?)\s*\((.*?)^endmodule", text, re.S | re.M):
        name = match.group(1).lstrip("\\")
        if "$" in name:
            continue
        directions = {}
        for port in re.finditer(r"^\s*(input|output|inout)\s+(?:\[\d+:\d+\]\s*)?(\\?\S+?)\s*;", match.group(2), re.M):
            directions[port.group(2).lstrip("\\")] = port.group(1)
        if not directions:
            raise CannotRun(f"{path}: module {name} declares no ports")
        boxes[name] = Blackbox(name, directions)
    if not boxes:
        raise CannotRun(f"{path}: no module outside the hierarchy of another")
    return boxes


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
def flatten(netlist, top, work, yosys):
    if not os.path.isfile(netlist):
        raise CannotRun(f"no netlist {netlist}")
    output = os.path.join(work, f"{top}_flat.json")
    log = os.path.join(work, f"{top}_flatten.log")
    script = (f"read_verilog {netlist}; hierarchy -top {top}; setattr -mod -unset keep_hierarchy *; "
              f"flatten -noscopeinfo; write_json {output}")
    try:
        result = subprocess.run([yosys, "-q", "-l", log, "-p", script], capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"yosys did not run: {error}")
    if result.returncode != 0 or not os.path.isfile(output):
        lines = (result.stderr or result.stdout).strip().splitlines()
        raise CannotRun(f"yosys could not read {netlist}: {' '.join(lines[-2:])}")
    with open(output) as handle:
        design = json.load(handle)
    if top not in design.get("modules", {}):
        raise CannotRun(f"{netlist}: no module {top}")
    return design["modules"][top]


AUTOMATIC = re.compile(r"(^|\.)_\d+_$|\$")


class Netlist:
    def __init__(self, module, models):
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.port_bits = {}
        unknown = collections.Counter()
        for name, port in module["ports"].items():
            for bit in port["bits"]:
                if isinstance(bit, int):
                    self.port_bits.setdefault(bit, name)
                    if port["direction"] == "input":
                        self.set_driver(bit, ("port", name))
                    else:
                        self.loads[bit].append(("port", name))
        for name, cell in module["cells"].items():
            model = models.get(cell["type"])
            if model is None:
                unknown[cell["type"]] += 1
                continue
            if model.kind == "unsupported":
                raise CannotRun(f"{model.reason} ({name})")
            pins = {}
            for pin, bits in cell["connections"].items():
                if pin in model.outputs:
                    direction = "output"
                elif pin in model.inputs:
                    direction = "input"
                else:
                    raise CannotRun(f"cell {name} of type {cell['type']} has a pin {pin} that its model lacks")
                if isinstance(model, Model) and len(bits) != model.width.get(pin, 1):
                    raise CannotRun(f"cell {name}: pin {pin} has {len(bits)} bits, its model {model.width.get(pin, 1)}")
                pins[pin] = bits
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.set_driver(bit, (name, pin))
                    else:
                        self.loads[bit].append((name, pin))
            self.cells[name] = (model, pins)
        if unknown:
            listed = ", ".join(f"{kind} ({count})" for kind, count in unknown.most_common(5))
            raise CannotRun(f"unknown cell type: {listed}; no Liberty cell or black box of that name")
        self.names = {}
        for name, net in module["netnames"].items():
            offset = net.get("offset", 0)
            upto = net.get("upto", 0)
            width = len(net["bits"])
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                label = name if width == 1 else f"{name}[{offset + (width - 1 - index if upto else index)}]"
                rank = (bit not in self.port_bits or name != self.port_bits[bit], bool(AUTOMATIC.search(name)),
                        net.get("hide_name", 0), label.count("."), len(label), label)
                if bit not in self.names or rank < self.names[bit][0]:
                    self.names[bit] = (rank, label)
        self.canonical = {}
        self.through = {}

    def set_driver(self, bit, source):
        if bit in self.driver:
            raise CannotRun(f"net {bit} has two drivers: {self.driver[bit]} and {source}")
        self.driver[bit] = source

    def name(self, bit):
        return self.names[bit][1] if bit in self.names else f"net {bit}"

    def canon(self, bit):
        """Root and polarity of a net through buffers and inverters. A flop
        output resolves to the flop's state, so that Q and QN are one root."""
        path = []
        polarity = 0
        while True:
            if bit in self.canonical:
                root, tail = self.canonical[bit]
                polarity ^= tail
                break
            source = self.driver.get(bit)
            cell = self.cells.get(source[0]) if source else None
            if cell and cell[0].kind == "logic" and cell[0].buffer is not None:
                path.append((bit, polarity))
                polarity ^= cell[0].buffer
                bit = cell[1][cell[0].inputs[0]][0]
                if not isinstance(bit, int):
                    root = ("constant", bit)
                    break
                continue
            tail = 0
            if cell and cell[0].kind == "flop":
                root = ("state", source[0])
                tail = cell[0].polarity[source[1]]
            else:
                root = ("net", bit)
            self.canonical[bit] = (root, tail)
            polarity ^= tail
            break
        for step, before in path:
            self.canonical[step] = (root, polarity ^ before)
        return root, polarity

    def effective_loads(self, bit):
        if bit in self.through:
            return self.through[bit]
        result = []
        for load in self.loads.get(bit, []):
            cell = self.cells.get(load[0])
            if cell and cell[0].kind == "logic" and cell[0].buffer is not None:
                for out in cell[1][cell[0].outputs[0]]:
                    if isinstance(out, int):
                        result.extend(self.effective_loads(out))
            else:
                result.append(load)
        self.through[bit] = result
        return result

    def root_name(self, root):
        if root[0] == "state":
            model, pins = self.cells[root[1]]
            bit = pins[model.outputs[0]][0]
            candidates = [(self.names.get(bit, ((True,), ""))[0], model.polarity[model.outputs[0]], bit)]
            stack = [(bit, model.polarity[model.outputs[0]])]
            while stack:
                net, polarity = stack.pop()
                for load in self.loads.get(net, []):
                    cell = self.cells.get(load[0])
                    if cell and cell[0].kind == "logic" and cell[0].buffer is not None:
                        out = cell[1][cell[0].outputs[0]][0]
                        if isinstance(out, int):
                            stack.append((out, polarity ^ cell[0].buffer))
                            candidates.append((self.names.get(out, ((True,), ""))[0], polarity ^ cell[0].buffer, out))
            _, polarity, bit = min(candidates, key=lambda item: (item[0], item[1]))
            return ("!" if polarity else "") + self.name(bit)
        if root[0] == "constant":
            return str(root[1])
        return self.name(root[1])


# ------------------------------------------------------------------------------
# Clock of each flop
# ------------------------------------------------------------------------------
def trace_clock(netlist, bit, falling):
    for _ in range(1000):
        if not isinstance(bit, int):
            raise CannotRun(f"a clock pin is tied to {bit}")
        source = netlist.driver.get(bit)
        if source is None:
            raise CannotRun(f"clock net {netlist.name(bit)} has no driver")
        edge = " (falling)" if falling else ""
        if source[0] == "port":
            return "free", netlist.name(bit) + edge
        model, pins = netlist.cells[source[0]]
        if model.kind == "gate" and source[1] == model.out_pin:
            return "gated", source[0]
        if model.kind == "logic" and model.buffer is not None:
            falling ^= model.buffer
            bit = pins[model.inputs[0]][0]
            continue
        return "free", netlist.name(bit) + edge
    raise CannotRun(f"clock path through more than 1000 buffers at {netlist.name(bit)}")


# ------------------------------------------------------------------------------
# Holding condition of each flop
# ------------------------------------------------------------------------------
# The data cone of a flop is its private logic, cells whose output feeds only
# that cone, cut at shared nets, flops, ports and macro pins. The paths back
# to the flop's own state are taken first, the rest breadth first up to the
# leaf limit. Leaves are traced through buffers and inverters to their root,
# so that a net and its complement are one variable. The flop holds in the
# rows where its next state equals its present state for both present values.
# The leaves that those rows depend on are traced back to flops, ports and
# macro pins (16 at most, else they stay free) and the rows are evaluated
# there, so that correlated leaves are not taken as independent. The flop
# joins a group for each smallest conjunction of up to four leaf literals
# inside the holding rows (an enable, or an enable beside a synchronous
# reset), and one for its holding function, which joins the bits of a
# register whose enable logic synthesis split in different ways.
PATTERNS = {}


def patterns(count):
    if count not in PATTERNS:
        rows = 1 << count
        mask = (1 << rows) - 1
        variables = []
        for index in range(count):
            period = 1 << (index + 1)
            block = ((1 << (1 << index)) - 1) << (1 << index)
            variables.append(block * (mask // ((1 << period) - 1)))
        PATTERNS[count] = (variables, mask)
    return PATTERNS[count]


def cone(netlist, name, limit, hard_limit=16, cell_limit=500):
    model, pins = netlist.cells[name]
    own = ("state", name)

    def inputs_of(source):
        cell_model, cell_pins = netlist.cells[source[0]]
        result = []
        for pin in cell_model.functions[source[1]][1]:
            bit = cell_pins[pin][0]
            if isinstance(bit, int):
                child, _ = netlist.canon(bit)
                if child[0] != "constant" and child not in result:
                    result.append(child)
        return result

    def driver_of(root):
        if root[0] != "net":
            return None
        source = netlist.driver.get(root[1])
        if not source or source[0] == "port" or netlist.cells[source[0]][0].kind != "logic":
            return None
        return source

    # private logic; the data pin's own driver is taken even when shared
    starts = []
    for pin in model.data_pins:
        bit = pins[pin][0]
        if isinstance(bit, int):
            root, _ = netlist.canon(bit)
            if root[0] != "constant" and root not in starts:
                starts.append(root)
    members = {name}
    region = {}
    waiting = list(starts)
    changed = True
    while changed and len(region) < cell_limit:
        changed = False
        for root in list(waiting):
            source = driver_of(root)
            if source is None:
                waiting.remove(root)
                continue
            if root not in starts and any(load[0] not in members for load in netlist.effective_loads(root[1])):
                continue
            waiting.remove(root)
            region[root] = inputs_of(source)
            members.add(source[0])
            waiting.extend(child for child in region[root] if child not in region and child not in waiting)
            changed = True

    reaches = {}

    def reaches_own(root, depth=0):
        if root == own:
            return True
        if root not in region or depth > cell_limit:
            return False
        if root not in reaches:
            reaches[root] = False
            reaches[root] = any(reaches_own(child, depth + 1) for child in region[root])
        return reaches[root]

    # the cut: paths to the own state first, then breadth first to the limit
    leaves = list(starts)
    expanded = set()

    def expand(root):
        leaves.remove(root)
        expanded.add(root)
        for child in region[root]:
            if child not in expanded and child not in leaves:
                leaves.append(child)

    queue = collections.deque(starts)
    while queue:
        root = queue.popleft()
        if root in region and root not in expanded and reaches_own(root):
            expand(root)
            queue.extend(region[root])
    if len(leaves) > hard_limit:
        return None
    queue = collections.deque(leaves)
    while queue:
        root = queue.popleft()
        if root in region and root not in expanded:
            new = [child for child in region[root] if child not in expanded and child not in leaves]
            if len(leaves) - 1 + len(new) <= limit:
                expand(root)
                queue.extend(new)
    return leaves


def evaluate(netlist, assigned, mask):
    values = dict(assigned)

    def root_value(root):
        if root in values:
            return values[root]
        if root[0] == "constant":
            return mask if root[1] == "1" else 0
        source = netlist.driver.get(root[1]) if root[0] == "net" else None
        if source is None or source[0] == "port" or netlist.cells[source[0]][0].kind != "logic":
            raise CannotRun(f"{netlist.root_name(root)} was reached without a value")
        model, pins = netlist.cells[source[0]]
        function, names = model.functions[source[1]]
        values[root] = function({pin: bit_value(pins[pin][0]) for pin in names}, mask)
        return values[root]

    def bit_value(bit):
        if not isinstance(bit, int):
            return mask if bit == "1" else 0
        root, polarity = netlist.canon(bit)
        value = root_value(root)
        return value ^ mask if polarity else value

    return root_value, bit_value


def holds(netlist, name, assigned, own, mask):
    """Rows that keep the flop's value whatever it is, and rows that change it."""
    model, pins = netlist.cells[name]
    _, bit_value = evaluate(netlist, assigned, mask)
    following = model.next_state({pin: bit_value(pins[pin][0]) for pin in model.data_pins}, mask)
    change = following ^ assigned[own]
    keep = ~change & mask
    return keep & exchange(keep, assigned[own], stride(assigned[own]), mask), change


def stride(variable):
    return (variable & -variable).bit_length() - 1


def exchange(table, variable, shift, mask):
    return ((table & variable) >> shift) | ((table & ~variable & mask) << shift)


def support_of(keep, variables, mask, indices):
    return [index for index in indices if exchange(keep, variables[index], 1 << index, mask) != keep]


def holding(netlist, name, limit, terms):
    leaves = cone(netlist, name, limit)
    own = ("state", name)
    if leaves is None:
        return None, "paths to its own state need too many leaves"
    if own not in leaves:
        return None, "own state not in the cone"
    variables, mask = patterns(len(leaves))
    keep, change = holds(netlist, name, dict(zip(leaves, variables)), own, mask)
    if change == 0:
        return None, "never loads"
    if keep == 0:
        return None, "no row holds it"
    local = [leaves[index] for index in support_of(keep, variables, mask, range(len(leaves)))]
    traced = trace(netlist, name, leaves, local)
    if traced is None:
        return None, "no row holds it once its leaves are traced back"
    keep, tables, mask, function = traced

    # smallest conjunctions of leaf literals inside the holding rows
    cubes = []
    for size in range(1, min(len(local), terms) + 1):
        for chosen in itertools.combinations(local, size):
            for values in itertools.product((0, 1), repeat=size):
                literals = frozenset(zip(chosen, values))
                if any(cube <= literals for cube in cubes):
                    continue
                rows = mask
                for root, value in literals:
                    rows &= tables[root] if value else ~tables[root]
                if rows and rows & ~keep == 0:
                    cubes.append(literals)
    return {"cubes": cubes, "function": function}, None


def trace(netlist, name, leaves, local, limit_sources=16, limit_cells=2000):
    """The holding rows over the flops, ports and macro pins behind the local
    leaves that they depend on, with the tables of those leaves over the same
    rows and the holding function as its sorted support and truth table.
    Beyond 16 sources the rows stay on the local leaves, to bound the table."""
    own = ("state", name)
    sources = []
    seen = set(local) | {own}
    frontier = collections.deque(local)
    cells = 0
    while frontier and cells <= limit_cells and len(sources) <= limit_sources:
        root = frontier.popleft()
        source = netlist.driver.get(root[1]) if root[0] == "net" else None
        if source and source[0] != "port" and netlist.cells[source[0]][0].kind == "logic":
            cells += 1
            model, pins = netlist.cells[source[0]]
            for pin in model.functions[source[1]][1]:
                bit = pins[pin][0]
                if isinstance(bit, int):
                    child, _ = netlist.canon(bit)
                    if child[0] != "constant" and child not in seen:
                        seen.add(child)
                        frontier.append(child)
        else:
            sources.append(root)
    if frontier or len(sources) > limit_sources:
        sources = list(local)

    def table(chosen):
        variables, mask = patterns(len(chosen) + 1)
        inputs = {own: variables[0]}
        inputs.update({root: 0 for root in sources})
        inputs.update(zip(chosen, variables[1:]))
        root_value, _ = evaluate(netlist, inputs, mask)
        assigned = {root: 0 for root in leaves}
        assigned.update({root: root_value(root) for root in local})
        assigned[own] = variables[0]
        keep, _ = holds(netlist, name, assigned, own, mask)
        return keep, variables, mask, {root: assigned[root] for root in local}

    ordered = sorted(sources, key=repr)
    keep, variables, mask, tables = table(ordered)
    if keep == 0:
        return None
    support = [ordered[index - 1] for index in support_of(keep, variables, mask, range(1, len(ordered) + 1))]
    function, _, _, _ = table(support)
    return keep, tables, mask, (tuple(support), function)


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def describe(netlist, key):
    def literal(root, value):
        label = netlist.root_name(root)
        if value:
            return label
        return label[1:] if label.startswith("!") else "!" + label

    def ordered(terms):
        return sorted(terms, key=lambda term: (term.lstrip("!"), term))

    if key[0] == "cube":
        return " | ".join(ordered(literal(root, 1 - value) for root, value in key[1]))
    support, keep = key[1], key[2]
    variables, mask = patterns(len(support) + 1)

    def as_cube(table):
        literals = []
        rows = mask
        for index, root in enumerate(support, 1):
            if table & ~variables[index] & mask == 0:
                value = 1
            elif table & variables[index] == 0:
                value = 0
            else:
                return None
            literals.append((root, value))
            rows &= variables[index] if value else ~variables[index] & mask
        return literals if rows == table else None

    holding = as_cube(keep)
    if holding:
        return " | ".join(ordered(literal(root, 1 - value) for root, value in holding))
    loading = as_cube(~keep & mask)
    if loading:
        return " & ".join(ordered(literal(root, value) for root, value in loading))
    names = [netlist.root_name(root).lstrip("!") for root in support]
    return f"function of {len(names)} signals: " + ", ".join(names[:3]) + (", ..." if len(names) > 3 else "")


def main():
    parser = argparse.ArgumentParser(description="enable groups on free-running clocks in a synthesized netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--blackbox", action="append", default=[], help="netlist whose top module is a black box here")
    parser.add_argument("--width", type=int, default=5, help="narrowest group that must be gated")
    parser.add_argument("--leaves", type=int, default=12, help="leaf limit of a data cone")
    parser.add_argument("--terms", type=int, default=4, help="literals in a holding condition, at most")
    parser.add_argument("--out", help="folder for the flat netlist and the group listing")
    parser.add_argument("--yosys", default="yosys")
    arguments = parser.parse_args()
    level = arguments.top
    sys.setrecursionlimit(20000)

    # Models
    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    models = {}
    for path in arguments.blackbox:
        models.update(read_blackbox(path))
    models.pop(level, None)

    # Netlist
    if arguments.out:
        os.makedirs(arguments.out, exist_ok=True)
        module = flatten(arguments.netlist, level, arguments.out, arguments.yosys)
    else:
        with tempfile.TemporaryDirectory(prefix="clock_gating_") as work:
            module = flatten(arguments.netlist, level, work, arguments.yosys)
    used = {cell["type"] for cell in module["cells"].values()}
    for kind in used:
        if kind in cells and kind not in models:
            models[kind] = Model(cells[kind])
    netlist = Netlist(module, models)

    # Flops and their clocks
    flops = sorted(name for name, (model, _) in netlist.cells.items() if model.kind == "flop")
    latches = sum(1 for model, _ in netlist.cells.values() if model.kind == "latch")
    if not flops:
        raise CannotRun(f"{arguments.netlist}: no flops in {level}")
    clocks = {}
    gated = []
    for name in flops:
        model, pins = netlist.cells[name]
        state, source = trace_clock(netlist, pins[model.clock_pin][0], model.falling)
        if state == "gated":
            gated.append(name)
        else:
            clocks[name] = source

    # Holding conditions
    conditions = {}
    reasons = collections.Counter()
    for name in clocks:
        found, reason = holding(netlist, name, arguments.leaves, arguments.terms)
        if found:
            conditions[name] = found
        else:
            reasons[reason] += 1
    candidates = {}
    members = collections.defaultdict(set)
    for name, found in conditions.items():
        keys = [(clocks[name], ("cube", cube)) for cube in found["cubes"]]
        keys.append((clocks[name], ("function",) + found["function"]))
        candidates[name] = keys
        for key in keys:
            members[key].add(name)

    # Each flop is counted once, in its widest group.
    labels = {}
    for key in members:
        labels[key] = describe(netlist, key[1])
    # Of two equal groups the one named by traced signals is shown, unless
    # they form no single conjunction.
    def readable(key):
        if key[1][0] == "cube":
            return 1
        return 0 if labels[key].startswith("function of") else 2

    groups = collections.defaultdict(list)
    for name, keys in candidates.items():
        key = max(keys, key=lambda key: (len(members[key]), readable(key), labels[key]))
        groups[key].append(name)
    ordered = sorted(groups.items(), key=lambda item: (-len(item[1]), item[0][0], labels[item[0]]))
    wide = [(key, names) for key, names in ordered if len(names) >= arguments.width]
    narrow = [(key, names) for key, names in ordered if len(names) < arguments.width]
    wide_bits = sum(len(names) for _, names in wide)
    enabled = len(conditions)
    plain = len(clocks) - enabled

    # Table
    def plural(number, noun):
        return f"{number} {noun}" + ("" if number == 1 else "s")

    print(f"clock-gating {level}: {arguments.netlist}")
    print(f"  {'flop bits':<44}{len(flops):>7}")
    print(f"  {'behind a clock gate':<44}{len(gated):>7}")
    print(f"  {'holding under an enable, free-running clock':<44}{enabled:>7}   in {plural(len(ordered), 'group')}")
    print(f"  {f'  in groups of {arguments.width} bits or more':<44}{wide_bits:>7}   in {plural(len(wide), 'group')}")
    print(f"  {f'  in groups under {arguments.width} bits':<44}{enabled - wide_bits:>7}   in {plural(len(narrow), 'group')}")
    print(f"  {'without enable':<44}{plain:>7}")
    if latches:
        print(f"  {'latches (not checked)':<44}{latches:>7}")
    if wide:
        width = max(len(labels[key]) for key, _ in wide) + 2
        clock_width = max(len(key[0]) for key, _ in wide) + 2
        print(f"\n  groups of {arguments.width} bits or more on a free-running clock, widest first:")
        print(f"  {'bits':>6}  {'clock':<{clock_width}}{'loads when':<{width}}example flop")
        for key, names in wide:
            print(f"  {len(names):>6}  {key[0]:<{clock_width}}{labels[key]:<{width}}{min(names)}")
    print()

    if arguments.out:
        listing = os.path.join(arguments.out, f"{level}_groups.txt")
        with open(listing, "w") as handle:
            handle.write(f"# Enable groups of {level} on free-running clocks, from {arguments.netlist}\n")
            handle.write("# bits  clock  loads-when  flops\n")
            for (clock, condition), names in ordered:
                handle.write(f"{len(names)} {clock} {labels[(clock, condition)]} : {' '.join(sorted(names))}\n")
            for reason, count in sorted(reasons.items()):
                handle.write(f"# without enable, {reason}: {count}\n")

    figures = (f"{len(flops)} flop bits, {len(gated)} behind gates, {enabled} holding under an enable, "
               f"{plain} without enable")
    if wide:
        print(f"FAIL clock-gating {level}: {wide_bits} bits in {plural(len(wide), 'group')} of {arguments.width} bits "
              f"or more load through an enable multiplexer on a free-running clock ({figures})")
        return 1
    print(f"PASS clock-gating {level}: no group of {arguments.width} bits or more loads through an enable "
          f"multiplexer on a free-running clock ({figures})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"ERROR clock-gating cannot run: {error}")
        sys.exit(2)
    except Exception as error:
        traceback.print_exc()
        print(f"ERROR clock-gating cannot run: the script stopped on {type(error).__name__}: {error}")
        sys.exit(2)
