#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 16
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")


class Constant(str):
    pass


def fail(message):
    print(f"FAIL: scan chains: {message}")
    sys.exit(1)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, number, symbol = match.groups()
        if escaped is not None:
            yield "name", escaped
        elif name is not None:
            yield "name", name
        elif number is not None:
            yield "number", number
        else:
            yield "symbol", symbol


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as source:
                self.stream = list(tokens(source.read()))
        except OSError as error:
            fail(f"can't read {path}: {error.strerror}")
        self.position = 0
        self.alias = {}
        self.ports = {}
        self.declarations = []
        self.instances = {}
        self.module = None
        self.parse()

    def peek(self, offset=0):
        index = self.position + offset
        return self.stream[index] if index < len(self.stream) else ("end", "")

    def take(self, expected=None):
        kind, text = self.peek()
        if kind == "end" or (expected is not None and text != expected):
            fail(f"unparsed netlist near token {self.position} ({text!r}, expected {expected!r})")
        self.position += 1
        return text

    def skip_statement(self):
        while self.take() != ";":
            pass

    def net(self):
        kind, text = self.peek()
        if kind == "number":
            return Constant(self.take())
        if text == "{":
            self.take()
            parts = [self.net()]
            while self.peek()[1] == ",":
                self.take()
                parts.append(self.net())
            self.take("}")
            return parts
        if kind != "name":
            fail(f"unparsed netlist near token {self.position} ({text!r})")
        name = self.take()
        if self.peek()[1] == "[" and self.peek(1)[0] == "number" and self.peek(2)[1] == "]":
            name += f"[{self.stream[self.position + 1][1]}]"
            self.position += 3
        return name

    def find(self, name):
        root = name
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while name != root:
            name, self.alias[name] = self.alias.get(name, name), root
        return root

    def parse(self):
        while self.peek()[0] != "end":
            word = self.take()
            if word == "module":
                if self.module is not None:
                    fail("the netlist holds more than one module, a flat netlist is needed")
                self.module = self.take()
                self.skip_statement()
            elif word in ("input", "output", "inout"):
                self.declaration(word)
            elif word in ("wire", "supply0", "supply1"):
                self.skip_statement()
            elif word == "assign":
                left = self.net()
                self.take("=")
                right = self.net()
                self.take(";")
                if isinstance(left, str) and isinstance(right, str):
                    self.alias[self.find(left)] = self.find(right)
            elif word == "endmodule":
                pass
            else:
                self.instance(word)

    def declaration(self, direction):
        bits = None
        width = ""
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bits = range(min(high, low), max(high, low) + 1)
            width = f"[{high}:{low}] "
        while True:
            name = self.take()
            self.declarations.append(f"{direction} {width}{name};")
            for bit in bits if bits is not None else [None]:
                self.ports[name if bit is None else f"{name}[{bit}]"] = direction
            if self.take() == ";":
                break

    def instance(self, master):
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek()[1] == ".":
            self.take()
            pin = self.take()
            self.take("(")
            if self.peek()[1] != ")":
                pins[pin] = self.net()
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        if name in self.instances:
            fail(f"instance {name} appears twice")
        self.instances[name] = (master, pins)


def model_pins(paths):
    directions = {}
    for path in paths:
        module = None
        try:
            with open(path) as source:
                for line in source:
                    found = re.match(r"\s*module\s+(\w+)", line)
                    if found:
                        module = found.group(1)
                        directions[module] = {}
                        continue
                    found = re.match(r"\s*(input|output)\b.*?(\w+)\s*[,;]?\s*$", line)
                    if found and module is not None:
                        directions[module][found.group(2)] = found.group(1)
        except OSError as error:
            fail(f"can't read {path}: {error.strerror}")
    return directions


def drivers(netlist, cells):
    driver = {}
    conflicts = []
    for name, direction in netlist.ports.items():
        if direction == "input":
            driver[netlist.find(name)] = ("port", name)
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if isinstance(net, Constant) or not isinstance(net, str):
                continue
            if cells.get(master, {}).get(pin) == "output":
                root = netlist.find(net)
                if root in driver:
                    conflicts.append(f"net {root} is driven by {'/'.join(driver[root])} and by {name}/{pin}")
                driver[root] = (name, pin)
    for conflict in conflicts:
        print(conflict)
    if conflicts:
        fail(f"{len(conflicts)} nets have two drivers")
    return driver


def trace(netlist, driver):
    seen = set()
    table = []
    for chain in range(CHAINS):
        end = f"scan_out[{chain}]"
        if netlist.ports.get(end) != "output" or netlist.ports.get(f"scan_in[{chain}]") != "input":
            fail(f"chain {chain} has no scan_in and scan_out ports")
        net = netlist.find(end)
        length, invert = 0, 0
        while True:
            source = driver.get(net)
            if source is None:
                fail(f"chain {chain}: net {net} has no driver")
            name, pin = source
            if name == "port":
                if pin != f"scan_in[{chain}]":
                    fail(f"chain {chain} starts at port {pin}")
                break
            if name in seen:
                fail(f"chain {chain} runs through {name} a second time")
            seen.add(name)
            master, pins = netlist.instances[name]
            if master.startswith("SDFH") and pin == "QN":
                length += 1
                invert ^= 1
                net = pins.get("SI")
            elif master.startswith(BUFFERS):
                net = pins.get("A")
            elif master.startswith(INVERTERS):
                invert ^= 1
                net = pins.get("A")
            else:
                fail(f"chain {chain}: {name} ({master}, pin {pin}) is neither a scan flop nor a buffer")
            if isinstance(net, Constant) or not isinstance(net, str):
                fail(f"chain {chain}: the input of {name} is not a net")
            net = netlist.find(net)
        table.append((chain, length, invert))
        print(f"chain {chain:2d}: {length} flops, {'inverting' if invert else 'not inverting'}")

    scan_flops = {name for name, (master, _) in netlist.instances.items() if master.startswith("SDFH")}
    missing = scan_flops - seen
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, for example {sorted(missing)[0]}")
    if not all(length for _, length, _ in table):
        fail("a chain holds no flop")
    print(f"{len(scan_flops)} scan flops on {CHAINS} chains")
    return table


def nets_of(value):
    if isinstance(value, list):
        return [net for part in value for net in nets_of(part)]
    if value is None or isinstance(value, Constant):
        return []
    return [value]


def shift_cone(netlist, cells, driver):
    """Cells that can reach a scan output, or a scan flop's SI, SE or CLK pin."""
    keep = set()
    pending = [f"scan_out[{chain}]" for chain in range(CHAINS)]
    for name, (master, pins) in netlist.instances.items():
        if master.startswith("SDFH"):
            keep.add(name)
            pending += [pins.get(pin) for pin in ("SI", "SE", "CLK")]
    visited = set()
    while pending:
        net = pending.pop()
        if net is None or isinstance(net, Constant):
            continue
        root = netlist.find(net)
        if root in visited:
            continue
        visited.add(root)
        source = driver.get(root)
        if source is None or source[0] == "port" or source[0] in keep:
            continue
        keep.add(source[0])
        master, pins = netlist.instances[source[0]]
        for pin, value in pins.items():
            if cells[master].get(pin) == "input":
                pending += nets_of(value)
    return keep


def write_shift_netlist(path, netlist, keep):
    def text(value):
        if isinstance(value, list):
            return "{" + ", ".join(text(part) for part in value) + "}"
        if isinstance(value, Constant) or value in netlist.ports:
            return value
        return "\\" + netlist.find(value) + " "

    wires = set()
    body = []
    for name in sorted(keep):
        master, pins = netlist.instances[name]
        for value in pins.values():
            wires.update(netlist.find(net) for net in nets_of(value))
        connections = ", ".join(f".{pin}({text(value)})" for pin, value in pins.items())
        body.append(f"  {master} \\{name} ({connections});")
    for port, direction in sorted(netlist.ports.items()):
        root = netlist.find(port)
        if root != port and root in wires:
            body.append(f"  assign {port} = {text(root)};" if direction == "output" else f"  assign {text(root)} = {port};")

    names = []
    for declaration in netlist.declarations:
        name = declaration.rstrip(";").split()[-1]
        if name not in names:
            names.append(name)
    with open(path, "w") as output:
        output.write(f"module bitonto_itc ({', '.join(names)});\n")
        output.write("".join(f"  {declaration}\n" for declaration in netlist.declarations))
        output.write("".join(f"  wire \\{wire} ;\n" for wire in sorted(wires) if wire not in netlist.ports))
        output.write("\n".join(body))
        output.write("\nendmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--table", required=True)
    parser.add_argument("--shift-netlist", required=True)
    parser.add_argument("--full", action="store_true")
    arguments = parser.parse_args()

    cells = model_pins([arguments.cells])
    macros = model_pins(arguments.macros)
    netlist = Netlist(arguments.netlist)
    if netlist.module != "bitonto_itc":
        fail(f"top module is {netlist.module}, not bitonto_itc")
    for master, pins in netlist.instances.values():
        if pins and master not in cells and master not in macros:
            fail(f"no model for {master}")

    driver = drivers(netlist, cells)
    table = trace(netlist, driver)
    with open(arguments.table, "w") as output:
        for row in table:
            output.write("%d %d %d\n" % row)

    # the logic in front of the D pins is not observed in shift, so it is left
    # out to keep the run short. Those pins float, and a flop that misses its
    # scan enable loads X.
    if arguments.full:
        keep = {name for name, (_, pins) in netlist.instances.items() if pins}
    else:
        keep = shift_cone(netlist, cells, driver)
    write_shift_netlist(arguments.shift_netlist, netlist, keep)
    print(f"{len(keep)} of {len(netlist.instances)} cells simulated")


if __name__ == "__main__":
    main()
