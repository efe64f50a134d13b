#!/usr/bin/env python3
import argparse
import collections
import gzip
import json
import re
import sys
import time
from pathlib import Path

import numpy as np

WORDS = 128
BIASES = (0.5,) * 8 + (0.1, 0.9)
CONSTANTS = {"1'b0": 0, "1'b1": 1}
ONES = np.uint64(0xFFFFFFFFFFFFFFFF)
ZERO = np.uint64(0)


class EcoError(Exception):
    pass


def fail(message):
    raise EcoError(message)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path}: no such file")
    if path.suffix == ".gz":
        return gzip.open(path, "rt").read()
    return path.read_text()


# liberty

LIB_CELL = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', re.M)
LIB_TYPE = re.compile(r"\btype\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}")
LIB_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(.))")


class LibCell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.clock = set()
        self.buses = {}
        self.state = None
        self.next_state = None

    def finish(self):
        self.inputs = sorted(p for p, d in self.direction.items() if d == "input")
        self.outputs = sorted(p for p, d in self.direction.items() if d == "output")
        self.gates = {}
        for pin in self.outputs:
            text = self.function.get(pin)
            if text is None or self.state:
                continue
            self.gates[pin] = compile_function(text, self.inputs, f"{self.name}/{pin}")
        if self.state is None and len(self.gates) < len(self.outputs):
            self.state = "macro"
        self.buffer = len(self.inputs) == 1 and len(self.gates) == 1
        self.checked = []
        if self.state == "ff":
            self.checked = ["D"]
            self.invert = flop_polarity(self)
        elif self.state in ("table", "macro"):
            self.checked = [p for p in self.inputs if p not in self.clock or self.state == "macro"]


def compile_function(text, inputs, where):
    tokens = []
    for name, constant, other in FUNCTION_TOKEN.findall(text.strip()):
        tokens.append(name or constant or other)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token in ("!", "~"):
            result = f"~({primary()})"
        elif token == "(":
            result = either()
            if take() != ")":
                fail(f"{where}: unbalanced function {text!r}")
        elif token in ("0", "1"):
            result = "ONES" if token == "1" else "ZERO"
        elif token in inputs:
            result = f"V[i[{inputs.index(token)}]]"
        else:
            fail(f"{where}: can't read {token!r} in function {text!r}")
        while peek() == "'":
            take()
            result = f"~({result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def both():
        result = exclusive()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {both()})"
        return result

    expression = either()
    if position != len(tokens):
        fail(f"{where}: trailing text in function {text!r}")
    return eval(f"lambda V, i: {expression}", {"ONES": ONES, "ZERO": ZERO})


def flop_polarity(cell):
    # the data function is next_state with every other input at 0, which
    # puts scan flops in functional mode (SE=0)
    if "D" not in cell.inputs or cell.next_state is None:
        fail(f"{cell.name}: flop without D pin or next_state")
    function = compile_function(cell.next_state, cell.inputs, cell.name)
    d = cell.inputs.index("D")
    values = []
    for level in (ZERO, ONES):
        rows = np.zeros((len(cell.inputs), 1), dtype=np.uint64)
        rows[d] = level
        values.append(int(np.broadcast_to(function(rows, range(len(cell.inputs))), (1,))[0]))
    if values == [0, int(ONES)]:
        return False
    if values == [int(ONES), 0]:
        return True
    fail(f"{cell.name}: next_state {cell.next_state!r} is not D or !D in functional mode")


def parse_cell(name, text, types):
    cell = LibCell(name)
    stack = []
    for match in LIB_TOKEN.finditer(text):
        group, args, close, key, value = match.groups()
        if group:
            stack.append((group, args.strip().strip('"')))
            if len(stack) == 2 and group in ("ff", "latch", "statetable"):
                cell.state = "table" if group == "statetable" else group
            continue
        if close:
            stack.pop()
            if not stack:
                break
            continue
        if not stack:
            continue
        value = value.strip().strip('"')
        kind, arg = stack[-1]
        under_cell = len(stack) == 2 or (len(stack) == 3 and stack[1][0] == "bus")
        if kind == "pin" and under_cell:
            if key == "direction":
                cell.direction[arg] = value
            elif key in ("function", "state_function"):
                cell.function[arg] = value
            elif key in ("clock", "clock_gate_clock_pin") and value == "true":
                cell.clock.add(arg)
        elif kind == "bus" and len(stack) == 2:
            if key == "bus_type":
                if value not in types:
                    fail(f"{name}: unknown bus type {value}")
                cell.buses[arg] = [f"{arg}[{bit}]" for bit in types[value]]
            elif key == "direction":
                for bit in cell.buses.get(arg, []):
                    cell.direction[bit] = value
        elif kind == "ff" and key == "next_state":
            cell.next_state = value
    if stack:
        fail(f"{name}: unbalanced liberty group")
    cell.finish()
    return cell


def read_library(directory, wanted):
    directory = Path(directory)
    if not directory.is_dir():
        fail(f"{directory}: no such liberty folder")
    # functions don't change with the corner, so one corner per library is read
    chosen = {}
    for path in sorted(directory.iterdir()):
        if not re.search(r"\.lib(\.gz)?$", path.name):
            continue
        family = re.sub(r"_(FF|SS|TT)_", "_", path.name)
        if family not in chosen or "_TT_" in path.name:
            chosen[family] = path
    library = {}
    for path in sorted(chosen.values()):
        text = read_text(path)
        starts = [(m.start(), m.group(1)) for m in LIB_CELL.finditer(text)]
        if not starts or not wanted.intersection(name for _, name in starts):
            continue
        types = {}
        for type_name, body in LIB_TYPE.findall(text[:starts[0][0]]):
            numbers = dict(re.findall(r"(bit_from|bit_to)\s*:\s*(\d+)", body))
            first, last = int(numbers["bit_from"]), int(numbers["bit_to"])
            types[type_name] = range(first, last - 1, -1) if first >= last else range(first, last + 1)
        for k, (start, name) in enumerate(starts):
            if name in wanted and name not in library:
                end = starts[k + 1][0] if k + 1 < len(starts) else len(text)
                library[name] = parse_cell(name, text[start:end], types)
    missing = sorted(wanted - set(library))
    if missing:
        fail(f"cells not found in {directory}: {', '.join(missing[:10])}")
    return library


# verilog

COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", re.S)
NO_PINS = re.compile(r"^[ \t]*(?!module\b)\S+[ \t]+\S+[ \t]*\(\s*\)[ \t]*;", re.M)
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO]\w+|\d+|[()\[\]{}:;,.=#]|\S")
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.scalars = set()
        self.cells = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{k}]" for k in range(high, low + step, step)]
        if name in self.scalars:
            return [name]
        fail(f"module {self.name}: undeclared net {name}")


class VerilogReader:
    def __init__(self, path):
        text = COMMENT.sub(" ", read_text(path))
        text, self.empty_cells = NO_PINS.subn("", text)
        self.path = path
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            self.unparsed()
        self.position += 1
        return token

    def unparsed(self):
        near = " ".join(self.tokens[max(0, self.position - 4):self.position + 4])
        fail(f"{self.path}: unparsed construct near '{near}'")

    def name(self):
        token = self.take()
        if not IDENTIFIER.match(token):
            self.position -= 1
            self.unparsed()
        return token[1:] if token.startswith("\\") else token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.unparsed()
        return int(token)

    def modules(self):
        modules = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.name())
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.name())
                if self.peek() == ",":
                    self.take()
            self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                self.item(module)
            self.take("endmodule")
            modules[module.name] = module
        return modules

    def item(self, module):
        token = self.peek()
        if token in ("input", "output", "inout", "wire"):
            self.take()
            bounds = None
            if self.peek() == "[":
                self.take()
                high = self.number()
                self.take(":")
                bounds = (high, self.number())
                self.take("]")
            while True:
                name = self.name()
                if bounds:
                    module.ranges[name] = bounds
                else:
                    module.scalars.add(name)
                if token != "wire":
                    module.direction[name] = token
                if self.take() == ";":
                    return
        if token == "assign":
            self.take()
            while True:
                target = self.expression(module)
                self.take("=")
                module.assigns.append((target, self.expression(module)))
                if self.take() == ";":
                    return
        master = self.name()
        name = self.name()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.cells.append((master, name, pins))

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token and token[0].isdigit():
            self.take()
            match = re.fullmatch(r"(\d+)'([bBhHdD])(\w+)", token)
            if not match:
                self.unparsed()
            width, base, digits = int(match[1]), match[2].lower(), match[3].replace("_", "")
            if not re.fullmatch(r"[0-9a-fA-F]+", digits):
                fail(f"{self.path}: x or z constant {token}")
            value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return [f"1'b{(value >> k) & 1}" for k in range(width - 1, -1, -1)]
        name = self.name()
        if self.peek() == "[":
            self.take()
            high = low = self.number()
            if self.peek() == ":":
                self.take()
                low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{k}]" for k in range(high, low + step, step)]
        return module.bits(name)


class Design:
    def __init__(self, path):
        self.path = path
        reader = VerilogReader(path)
        self.modules = reader.modules()
        self.empty_cells = reader.empty_cells
        instantiated = {master for m in self.modules.values() for master, _, _ in m.cells}
        tops = sorted(set(self.modules) - instantiated)
        if len(tops) != 1:
            fail(f"{path}: expected one top module, found {tops}")
        self.top = self.modules[tops[0]]
        self.leaf_masters = instantiated - set(self.modules)

    def flatten(self, library):
        cells = []
        alias = {}

        def visit(module, prefix, bound):
            def flat(bit):
                return bit if bit in CONSTANTS else bound.get(bit, prefix + bit)

            for target, source in module.assigns:
                if len(target) != len(source):
                    fail(f"{module.name}: assign of unequal widths")
                for t, s in zip(target, source):
                    alias[flat(t)] = flat(s)
            for master, name, pins in module.cells:
                if master in self.modules:
                    sub = self.modules[master]
                    binding = {}
                    for pin, bits in pins.items():
                        ports = sub.bits(pin)
                        if bits and len(bits) != len(ports):
                            fail(f"{prefix}{name}: pin {pin} has {len(bits)} bits, port has {len(ports)}")
                        binding.update((p, flat(b)) for p, b in zip(ports, bits))
                    visit(sub, f"{prefix}{name}/", binding)
                    continue
                cell = library[master]
                flat_pins = {}
                for pin, bits in pins.items():
                    names = cell.buses.get(pin, [pin])
                    if bits and (len(bits) != len(names) or names[0] not in cell.direction):
                        fail(f"{prefix}{name}: {master} has no pin {pin} of {len(bits)} bits")
                    flat_pins.update((p, flat(b)) for p, b in zip(names, bits))
                cells.append((prefix + name, master, flat_pins))

        visit(self.top, "", {})

        def final(net):
            seen = set()
            while net in alias and net not in seen:
                seen.add(net)
                net = alias[net]
            return net

        if alias:
            cells = [(n, m, {p: final(x) for p, x in pins.items()}) for n, m, pins in cells]
        ports = [(bit, self.top.direction[port]) for port in self.top.ports for bit in self.top.bits(port)]
        ports = [(final(bit), direction) for bit, direction in ports]
        return cells, ports


# simulation

class Model:
    def __init__(self, cells, ports, library):
        self.free = {}
        self.checks = {}
        self.registers = {}
        self.driver = {}
        self.loads = collections.Counter()
        gates = []
        for name, master, pins in cells:
            cell = library[master]
            for pin, net in pins.items():
                if cell.direction.get(pin) == "input":
                    self.loads[net] += 1
            for pin in cell.outputs:
                net = pins.get(pin)
                if net is None:
                    continue
                if net in self.driver or net in CONSTANTS:
                    fail(f"net {net} has more than one driver")
                self.driver[net] = (name, master, pins)
                if pin in cell.gates:
                    inputs = []
                    for input_pin in cell.inputs:
                        if input_pin not in pins:
                            fail(f"{name}: input {input_pin} is not connected")
                        inputs.append(pins[input_pin])
                    gates.append((cell.gates[pin], net, inputs))
                else:
                    self.free[net] = (name, pin)
            for pin in cell.checked:
                if pin in pins:
                    self.checks[(name, pin)] = pins[pin]
            if cell.state == "ff":
                self.registers[name] = (master, pins, cell.invert)
        for bit, direction in ports:
            if direction == "input":
                if bit in self.driver:
                    fail(f"input port {bit} is driven inside the design")
                self.driver[bit] = None
                self.free[bit] = ("port", bit)
            else:
                self.checks[("port", bit)] = bit

        nets = sorted({net for _, net, _ in gates} | {x for _, _, ins in gates for x in ins}
                      | set(self.free) | set(self.checks.values()) | set(CONSTANTS))
        self.row = {net: k for k, net in enumerate(nets)}
        self.nets = nets
        undriven = sorted(n for n in nets if n not in self.driver and n not in CONSTANTS)
        if undriven:
            fail(f"{len(undriven)} nets have no driver, e.g. {undriven[:5]}")

        # topological order
        readers = collections.defaultdict(list)
        waiting = []
        for k, (_, _, inputs) in enumerate(gates):
            pending = {x for x in inputs if x not in self.free and x not in CONSTANTS}
            waiting.append(len(pending))
            for x in pending:
                readers[x].append(k)
        ready = collections.deque(k for k, count in enumerate(waiting) if count == 0)
        self.program = []
        while ready:
            k = ready.popleft()
            function, out, inputs = gates[k]
            self.program.append((function, self.row[out], [self.row[x] for x in inputs]))
            for reader in readers[out]:
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
        if len(self.program) != len(gates):
            fail(f"combinational loop through {len(gates) - len(self.program)} cells")

    def signatures(self, stimulus):
        keys = stimulus.index
        free_rows = np.array([self.row[n] for n in self.free], dtype=np.int64)
        key_rows = np.array([keys[k] for k in self.free.values()], dtype=np.int64)
        fingerprint = np.zeros(len(self.nets), dtype=np.uint64)
        values = np.empty((len(self.nets), WORDS), dtype=np.uint64)
        values[self.row["1'b0"]] = ZERO
        values[self.row["1'b1"]] = ONES
        for batch, salt in zip(stimulus.batches, stimulus.salts):
            values[free_rows] = batch[key_rows]
            for function, out, inputs in self.program:
                values[out] = function(values, inputs)
            for start in range(0, len(self.nets), 16384):
                fingerprint[start:start + 16384] += mix(values[start:start + 16384] ^ salt).sum(axis=1)
        return {net: int(fingerprint[k]) for net, k in self.row.items()}


def mix(x):
    x = x ^ (x >> np.uint64(30))
    x = x * np.uint64(0xBF58476D1CE4E5B9)
    x = x ^ (x >> np.uint64(27))
    x = x * np.uint64(0x94D049BB133111EB)
    return x ^ (x >> np.uint64(31))


class Stimulus:
    def __init__(self, keys, seed):
        rng = np.random.default_rng(seed)
        self.index = {key: k for k, key in enumerate(sorted(keys))}
        self.batches = []
        self.salts = []
        for bias in BIASES:
            if bias == 0.5:
                batch = rng.integers(0, ONES, (len(keys), WORDS), dtype=np.uint64, endpoint=True)
            else:
                batch = np.empty((len(keys), WORDS), dtype=np.uint64)
                for start in range(0, len(keys), 1024):
                    bits = rng.random((min(1024, len(keys) - start), WORDS * 64), dtype=np.float32) < bias
                    batch[start:start + 1024] = np.packbits(bits, axis=1, bitorder="little").view(np.uint64)
            self.batches.append(batch)
            self.salts.append(rng.integers(0, ONES, WORDS, dtype=np.uint64, endpoint=True))


def simulate(models, seed):
    stimulus = Stimulus(set().union(*(m.free.values() for m in models)), seed)
    return [m.signatures(stimulus) for m in models]


def compare(base, patched, base_signature, patched_signature, skip):
    changed, new, errors = [], [], []
    for inst, pin in sorted(set(base.checks) - set(patched.checks)):
        errors.append(f"{inst}/{pin} is in the base but not in the patched design")
    for key in sorted(set(patched.checks) - skip):
        inst, pin = key
        if key not in base.checks:
            if inst in patched.registers and inst not in base.registers:
                new.append(key)
            else:
                errors.append(f"{inst}/{pin} is only in the patched design")
        elif inst in patched.registers and inst in base.registers \
                and base.registers[inst][2] != patched.registers[inst][2]:
            errors.append(f"{inst}: data polarity differs between the two flop masters")
        elif base_signature[base.checks[key]] != patched_signature[patched.checks[key]]:
            changed.append(key)
    return changed, new, errors


def scan_tail(model, net, library):
    while net in model.driver and model.driver[net]:
        name, master, pins = model.driver[net]
        cell = library[master]
        if cell.state == "ff":
            return "SI" in cell.inputs
        if cell.state == "latch" and "D" in pins:
            net = pins["D"]
        elif cell.buffer:
            net = pins[cell.inputs[0]]
        else:
            return False
    return False


def odb_name(name, port_bits):
    # odb keeps the brackets of escaped identifiers escaped; only top port bits are plain
    return name if name in port_bits else name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report")
    parser.add_argument("--seed", type=int, default=12)
    parser.add_argument("--drop-cell-for-test", help=argparse.SUPPRESS)
    args = parser.parse_args()
    started = time.time()

    # netlists and cells
    base_design = Design(args.base)
    patched_design = Design(args.patched)
    library = read_library(args.liberty_dir, base_design.leaf_masters | patched_design.leaf_masters)
    base_cells, base_ports = base_design.flatten(library)
    patched_cells, patched_ports = patched_design.flatten(library)
    instance = [name for master, name, _ in patched_design.top.cells
                if master in patched_design.modules and master.split("$")[0] == args.module]
    if len(instance) != 1:
        fail(f"module {args.module} is instantiated {len(instance)} times at the top of {args.patched}")
    prefix = instance[0] + "/"
    base = Model(base_cells, base_ports, library)
    patched = Model(patched_cells, patched_ports, library)
    print(f"diff: base {len(base_cells)} cells ({base_design.empty_cells} without pins skipped), "
          f"patched {len(patched_cells)} cells, {len(library)} masters, {time.time() - started:.0f} s")

    # signatures and differences
    base_signature, patched_signature = simulate([base, patched], args.seed)

    # the RTL ties the scan outputs, scan insertion drives them from the chain tails
    constants = {patched_signature["1'b0"], patched_signature["1'b1"]}
    scan_ports = {("port", bit) for bit, direction in patched_ports
                  if direction == "output" and patched_signature[bit] in constants
                  and scan_tail(base, bit, library)}
    changed, new, errors = compare(base, patched, base_signature, patched_signature, scan_ports)
    errors += [f"{inst}/{pin} differs outside {prefix}" for inst, pin in changed
               if inst == "port" or not inst.startswith(prefix)]
    errors += [f"new register {inst} is outside {prefix}" for inst, _ in new if not inst.startswith(prefix)]
    errors += [f"{inst}: register {pin} is not the data pin" for inst, pin in changed + new
               if inst in patched.registers and pin != "D"]
    if errors:
        fail("\n".join(errors))

    # available nets
    by_signature = collections.defaultdict(list)
    for net, signature in base_signature.items():
        if net not in CONSTANTS:
            by_signature[signature].append(net)

    def repair(net):
        driver = base.driver.get(net)
        if driver is None or not library[driver[1]].buffer:
            return False
        return not re.search(r"(^|/)_\d+_$", driver[0])

    # Only a net of the same name or one with a pin in the changed module is
    # reused. Equal signatures once matched an internal net of another unit
    # that differs from the wanted function on inputs that random vectors
    # never reached, and the formal check then failed on five registers.
    local_nets = {n for inst, _, pins in base_cells if inst.startswith(prefix) for n in pins.values()}

    def available(net):
        candidates = [n for n in by_signature.get(patched_signature[net], []) if n == net or n in local_nets]
        if not candidates:
            return None
        return min(candidates, key=lambda n: (n != net, repair(n), base.loads[n], n))

    # cone walk
    base_nets = {bit for bit, _ in base_ports} | {n for _, _, pins in base_cells for n in pins.values()}
    new_registers = sorted(inst for inst, _ in new)
    register_outputs = {}
    for inst in new_registers:
        master, pins, _ = patched.registers[inst]
        extra = sorted(set(pins) - {"CLK", "D", "QN"})
        if extra or "QN" not in pins:
            fail(f"{inst}: {master} uses pins {extra} besides CLK, D and QN")
        register_outputs[pins["QN"]] = inst
    names, new_cells, base_loads = {}, {}, set()

    def new_net(net):
        local = net[len(prefix):] if net.startswith(prefix) else net
        name = f"{prefix}eco_{local}"
        if name in base_nets:
            fail(f"new net {name} clashes with a base net")
        names[net] = name
        return name

    def resolve(net):
        if net in names:
            return names[net]
        if net in register_outputs:
            return new_net(net)
        match = available(net)
        if match is not None:
            base_loads.add(match)
            names[net] = match
            return match
        driver = patched.driver.get(net)
        if driver is None or driver[0] in patched.registers or net in patched.free:
            fail(f"{net}: no base net carries it and it is not driven by a gate")
        cell, master, pins = driver
        if not cell.startswith(prefix):
            fail(f"{net}: the change reaches {cell}, outside {prefix}")
        outputs = {pin: new_net(x) for pin, x in pins.items() if pin in library[master].outputs}
        inputs = {pin: resolve(x) for pin, x in pins.items() if pin not in outputs}
        name = f"{prefix}eco_{cell[len(prefix):]}"
        new_cells[name] = (master, {**inputs, **outputs})
        return names[net]

    reconnect = [(inst, pin, resolve(patched.checks[(inst, pin)])) for inst, pin in sorted(changed)]
    registers = {}
    for inst in new_registers:
        master, pins, _ = patched.registers[inst]
        same_clock = sorted(name for name, (_, other, _) in patched.registers.items()
                            if name in base.registers and name.startswith(prefix)
                            and other.get("CLK") == pins["CLK"])
        if not same_clock:
            fail(f"{inst}: no base register in {prefix} shares its clock {pins['CLK']}")
        output = names.get(pins["QN"]) or new_net(pins["QN"])
        registers[inst] = (master, {"D": resolve(pins["D"]), "QN": output}, same_clock[0])

    # the dropped cell's loads move to its first input, so that the self-check
    # sees a logic change rather than a floating net
    if args.drop_cell_for_test:
        dropped = args.drop_cell_for_test.replace("\\", "")
        if dropped not in new_cells:
            fail(f"--drop-cell-for-test: {dropped} is not a new cell")
        master, pins = new_cells.pop(dropped)
        source = pins[library[master].inputs[0]]
        bypass = {pins[p]: source for p in library[master].outputs if p in pins}
        new_cells = {name: (master, {p: bypass.get(x, x) for p, x in pins.items()})
                     for name, (master, pins) in new_cells.items()}
        registers = {name: (master, {p: bypass.get(x, x) for p, x in pins.items()}, clock)
                     for name, (master, pins, clock) in registers.items()}
        reconnect = [(inst, pin, bypass.get(net, net)) for inst, pin, net in reconnect]

    # self-check on the base with the eco
    rewired = {(inst, pin): net for inst, pin, net in reconnect}
    eco_cells = [(name, master, {p: rewired.get((name, p), n) for p, n in pins.items()})
                 for name, master, pins in base_cells]
    eco_cells += [(name, master, pins) for name, (master, pins) in new_cells.items()]
    base_registers = {name: pins for name, _, pins in base_cells if name in base.registers}
    for inst, (master, pins, clock_like) in registers.items():
        eco_cells.append((inst, master, {**pins, "CLK": base_registers[clock_like]["CLK"]}))
    eco = Model(eco_cells, base_ports, library)
    eco_signature, patched_signature = simulate([eco, patched], args.seed + 1)
    changed_after, new_after, errors = compare(eco, patched, eco_signature, patched_signature, scan_ports)
    errors += [f"{inst}/{pin} still differs after the ECO" for inst, pin in changed_after]
    errors += [f"{inst}/{pin} is missing after the ECO" for inst, pin in new_after]
    if errors:
        fail("self-check failed:\n" + "\n".join(errors[:20]))

    # diff.json
    port_bits = {bit for bit, _ in base_ports}

    def odb(name):
        return odb_name(name, port_bits)

    result = {
        "cells": [{"name": odb(name), "master": master, "pins": {p: odb(n) for p, n in sorted(pins.items())}}
                  for name, (master, pins) in sorted(new_cells.items())],
        "registers": [{"name": odb(inst), "master": master, "clock_like": odb(clock_like),
                       "pins": {p: odb(n) for p, n in sorted(pins.items())}}
                      for inst, (master, pins, clock_like) in sorted(registers.items())],
        "reconnect": [{"inst": odb(inst), "pin": pin, "net": odb(net)} for inst, pin, net in reconnect],
        "new_nets": sorted(odb(n) for n in set(names.values()) if n not in base_nets),
        "base_nets": sorted(odb(n) for n in base_loads),
        "summary": {"new_cells": len(new_cells), "new_registers": len(registers),
                    "changed_registers": len({inst for inst, _ in changed if inst in patched.registers}),
                    "reconnected_pins": len(reconnect)},
    }
    Path(args.out).write_text(json.dumps(result, indent=1, sort_keys=True) + "\n")

    # summary
    masters = collections.Counter(master for master, _ in new_cells.values())
    lines = [f"diff: {key} {value}" for key, value in result["summary"].items()]
    lines += [f"diff: new cell {master} {count}" for master, count in sorted(masters.items())]
    lines += [f"diff: changed {inst} {pin} -> {net}" for inst, pin, net in reconnect]
    lines += [f"diff: new {inst} {master} clock like {clock}"
              for inst, (master, _, clock) in sorted(registers.items())]
    lines += [f"diff: {len(scan_ports)} scan outputs left out of the comparison"]
    lines += [f"diff: self-check passed on {len(patched.checks) - len(scan_ports)} compared pins, "
              f"{time.time() - started:.0f} s"]
    print("\n".join(lines))
    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"diff: error: {error}", file=sys.stderr)
        sys.exit(1)
