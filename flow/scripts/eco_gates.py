#!/usr/bin/env python3
# ==============================================================================
# eco_gates.py : gate change of a functional ECO from two syntheses
# ==============================================================================
"""Compare the released and the patched synthesis of one level, module by
module, and write the gates that an ECO must remove and add.

Every output bit and every register input of a module that differs between
the two netlists is evaluated as a function of its leaves (register outputs
and module inputs, matched by name): exhaustively up to 16 leaves, else on
random vectors. An output or register whose function differs is changed. For
each changed output, the released cells that feed nothing else are removed,
and the patched netlist's whole cone is added as new cells. A changed register
input, a leaf that exists on one side only or a register that the patched
netlist adds stops the script, since this ECO copies combinational cones only.

    eco_gates.py --released A.v --patched B.v --liberty DIR --tcl OUT.tcl --report OUT.txt
"""

import argparse
import gzip
import random
import re
import sys
from pathlib import Path

EXHAUSTIVE_LEAVES = 16
RANDOM_VECTORS = 4096
SEQUENTIAL = re.compile(r"DFF|SDF|DHL|DLL|ICG|fakeram")


def fail(message):
    print(f"FAIL eco-gates: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------------------
def read_functions(folder):
    functions = {}
    files = sorted(Path(folder).glob("asap7sc7p5t_*_TT_*.lib*"))
    if not files:
        fail(f"no typical Liberty files in {folder}")
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[\w\s&|^~()]*", expression):
        fail(f"unparsed Liberty function {text!r}")
    return compile(expression, text, "eval")


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
class Module:
    def __init__(self, name, text):
        self.name = name
        self.cells = {}
        self.outputs = []
        self.inputs = []
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for port in [name.strip() for name in names.split(",")]:
                bits = [port]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{port}[{index}]" for index in range(low, high + 1)]
                (self.outputs if kind == "output" else self.inputs).extend(bits)
        body = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        if re.search(r"^\s*assign\s", body, re.M):
            fail(f"module {name} has assign statements, which this script does not read")
        for master, cell, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
            if master in ("module", "input", "output", "wire"):
                continue
            self.cells[cell.lstrip("\\")] = (master, {
                pin: net.strip().lstrip("\\").strip()
                for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)})


def read_modules(path):
    text = Path(path).read_text()
    modules = {}
    for match in re.finditer(r"^module\s+(\\\S+|\w+)\s*\(.*?^endmodule", text, re.S | re.M):
        name = match.group(1).lstrip("\\")
        modules[name] = (match.group(0), None)
    return modules


def normalised(text):
    return re.sub(r"\(\*.*?\*\)\s*", "", text, flags=re.S)


class Netlist:
    def __init__(self, module, functions):
        self.module = module
        self.driver = {}
        self.loads = {}
        self.functions = functions
        for cell, (master, pins) in module.cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    if net in self.driver:
                        fail(f"{module.name}: net {net} has two drivers")
                    self.driver[net] = (cell, pin)
                else:
                    self.loads.setdefault(net, []).append((cell, pin))

    def is_output(self, master, pin):
        if SEQUENTIAL.search(master):
            return pin in ("Q", "QN", "GCLK") or pin.startswith("rd_out")
        if master not in self.functions:
            fail(f"{self.module.name}: no Liberty function for {master}")
        return pin in self.functions[master]

    def registers(self):
        return {cell: pins for cell, (master, pins) in self.module.cells.items() if SEQUENTIAL.search(master)}

    def leaf_name(self, net):
        """Leaf of a cone: a register output or a module input, by name."""
        if net in self.driver:
            cell, pin = self.driver[net]
            if SEQUENTIAL.search(self.module.cells[cell][0]):
                return f"{cell}/{pin}"
            return None
        if net in self.module.inputs:
            return f"input {net}"
        if net in ("1'b0", "1'b1"):
            return f"constant {net}"
        fail(f"{self.module.name}: net {net} has no driver")

    def cone(self, net):
        """Cells of the combinational cone of a net, and its leaves."""
        cells = set()
        leaves = {}
        stack = [net]
        while stack:
            current = stack.pop()
            leaf = self.leaf_name(current)
            if leaf is not None:
                leaves[leaf] = current
                continue
            cell, _ = self.driver[current]
            if cell in cells:
                continue
            cells.add(cell)
            master, pins = self.module.cells[cell]
            stack.extend(net for pin, net in pins.items() if not self.is_output(master, pin))
        return cells, leaves

    def evaluate(self, net, values, mask, memo):
        leaf = self.leaf_name(net)
        if leaf is not None:
            if leaf.startswith("constant"):
                return mask if leaf.endswith("1") else 0
            return values[leaf]
        if net in memo:
            return memo[net]
        cell, pin = self.driver[net]
        master, pins = self.module.cells[cell]
        arguments = {name: self.evaluate(source, values, mask, memo)
                     for name, source in pins.items() if not self.is_output(master, name)}
        result = eval(compile_function(self.functions[master][pin]), {}, arguments) & mask
        memo[net] = result
        return result


def vectors(leaves, seed):
    """Bit-parallel leaf values: every pattern, or random ones."""
    leaves = sorted(leaves)
    if len(leaves) <= EXHAUSTIVE_LEAVES:
        count = 1 << len(leaves)
        values = {}
        for index, leaf in enumerate(leaves):
            word = 0
            for pattern in range(count):
                if pattern >> index & 1:
                    word |= 1 << pattern
            values[leaf] = word
        return values, (1 << count) - 1, "exhaustive"
    generator = random.Random(seed)
    return ({leaf: generator.getrandbits(RANDOM_VECTORS) for leaf in leaves},
            (1 << RANDOM_VECTORS) - 1, f"{RANDOM_VECTORS} random vectors")


def tcl_word(text):
    return "{" + text + "}"


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    functions = read_functions(arguments.liberty)
    released = read_modules(arguments.released)
    patched = read_modules(arguments.patched)
    if set(released) != set(patched):
        fail(f"module lists differ: {sorted(set(released) ^ set(patched))}")

    report = []
    changes = []
    for name in sorted(released):
        if normalised(released[name][0]) == normalised(patched[name][0]):
            continue
        old = Netlist(Module(name, released[name][0]), functions)
        new = Netlist(Module(name, patched[name][0]), functions)
        old_registers = old.registers()
        new_registers = new.registers()
        report.append(f"module {name}: {len(old.module.cells)} cells released, {len(new.module.cells)} patched")
        for register in sorted(set(new_registers) - set(old_registers)):
            fail(f"{name}: register {register} is new in the patched netlist")
        for register in sorted(set(old_registers) - set(new_registers)):
            report.append(f"  register {register} only in the released netlist, kept (its outputs are compared below)")

        # Points: output bits and register data inputs
        points = [(f"output {bit}", bit, bit) for bit in old.module.outputs]
        for register in sorted(set(old_registers) & set(new_registers)):
            for pin in ("D", "SI", "SE", "CE", "we_in", "ce_in"):
                if pin in old_registers[register] and pin in new_registers[register]:
                    points.append((f"register {register}/{pin}", old_registers[register][pin], new_registers[register][pin]))

        for index, (label, old_net, new_net) in enumerate(points):
            old_cells, old_leaves = old.cone(old_net)
            new_cells, new_leaves = new.cone(new_net)
            leaves = set(old_leaves) | set(new_leaves)
            for leaf in leaves:
                if leaf.split("/")[0] in old_registers and leaf.split("/")[0] not in new_registers:
                    continue
                if leaf.startswith("input") or leaf.startswith("constant"):
                    continue
                if leaf.split("/")[0] not in new_registers:
                    fail(f"{name} {label}: leaf {leaf} is not in the patched netlist")
            values, mask, method = vectors(leaves, index)
            same = old.evaluate(old_net, values, mask, {}) == new.evaluate(new_net, values, mask, {})
            if same:
                continue
            report.append(f"  changed {label}: {len(leaves)} leaves, {method}")
            if not label.startswith("output"):
                fail(f"{name} {label}: a register input changed, which this ECO does not copy")

            # Released cells that feed only the changed output
            exclusive = {old.driver[old_net][0]}
            grown = True
            while grown:
                grown = False
                for cell in old_cells - exclusive:
                    master, pins = old.module.cells[cell]
                    outputs = [net for pin, net in pins.items() if old.is_output(master, pin)]
                    if all(net not in old.module.outputs and
                           all(load in exclusive for load, _ in old.loads.get(net, [])) and old.loads.get(net)
                           for net in outputs):
                        exclusive.add(cell)
                        grown = True
            driver_cell, driver_pin = old.driver[old_net]
            prefix = name.split("$", 1)[1].split(".", 1)[1] if "$" in name else ""
            added = []
            for cell in sorted(new_cells):
                master, pins = new.module.cells[cell]
                connections = []
                for pin, net in sorted(pins.items()):
                    leaf = new.leaf_name(net)
                    if net == new_net and new.is_output(master, pin):
                        connections.append(f"{pin} {{output}}")
                    elif leaf is None:
                        connections.append(f"{pin} {tcl_word('local ' + net)}")
                    elif leaf.startswith("input"):
                        fail(f"{name} {label}: the patched cone reads module input {net}, which this ECO does not map")
                    else:
                        register, register_pin = leaf.rsplit("/", 1)
                        connections.append(f"{pin} {tcl_word('register ' + register + ' ' + register_pin)}")
                added.append(f"{{{cell} {master} {{{' '.join(connections)}}}}}")
            report.append(f"    remove {len(exclusive)}: " + ", ".join(
                f"{cell} ({old.module.cells[cell][0]})" for cell in sorted(exclusive)))
            report.append(f"    add {len(new_cells)}: " + ", ".join(
                f"{cell} ({new.module.cells[cell][0]})" for cell in sorted(new_cells)))
            changes.append("\n".join([
                "  {",
                f"    prefix {tcl_word(prefix)}",
                f"    point {tcl_word(label)}",
                f"    driver {tcl_word(driver_cell + ' ' + driver_pin)}",
                f"    remove {tcl_word(' '.join(sorted(exclusive)))}",
                "    add {",
                *[f"      {line}" for line in added],
                "    }",
                "  }"]))

    if not changes:
        fail("the two netlists do not differ in function")
    removed = sum(len(re.search(r"remove \{([^}]*)\}", change).group(1).split()) for change in changes)
    added = sum(len(re.findall(r"^      \{", change, re.M)) for change in changes)
    report.append(f"total: {len(changes)} changed outputs, {removed} cells removed, {added} cells added")
    Path(arguments.tcl).write_text(
        "# Generated by flow/scripts/eco_gates.py from the released and the patched synthesis\n"
        "set eco_changes {\n" + "\n".join(changes) + "\n}\n")
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
