# Structural Verilog reader and scan chain tracer for gate-level netlists

import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<other>\S)
""", re.VERBOSE | re.DOTALL)

BUFFERS = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name, start, end):
        self.master = master
        self.name = name
        self.pins = {}
        self.start = start
        self.end = end


class Module:
    def __init__(self, name, source, start):
        self.name = name
        self.source = source
        self.start = start
        self.end = None
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions[port] == direction for bit in self.bits(port)]


def tokens(text, source):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"{source}: cannot read at offset {position}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"{source}:{line}: unexpected '{match.group()}'")
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value, match.start(), match.end()
    if position != len(text):
        raise NetlistError(f"{source}: cannot read at offset {position}")


class Reader:
    def __init__(self, text, source):
        self.text = text
        self.source = source
        self.items = list(tokens(text, source))
        self.index = 0

    def line(self):
        offset = self.items[min(self.index, len(self.items) - 1)][2] if self.items else 0
        return self.text.count("\n", 0, offset) + 1

    def fail(self, message):
        raise NetlistError(f"{self.source}:{self.line()}: {message}")

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            self.fail("unexpected end of file")
        kind, value, start, end = self.items[self.index]
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        self.index += 1
        return kind, value

    def name(self):
        kind, value = self.take()
        if kind != "name":
            self.fail(f"expected a name, found '{value}'")
        return value

    def offset(self, back=0):
        return self.items[self.index - back][2]

    def number(self):
        kind, value = self.take()
        if kind != "number" or "'" in value:
            self.fail(f"expected an index, found '{value}'")
        return int(value)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    # An expression as a list of bits, most significant first; constants and open pins give None
    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        kind, value = self.take()
        if kind == "number":
            width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 1
            return [None] * width
        if kind != "name":
            self.fail(f"unexpected '{value}' in a connection")
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [(value, index) for index in range(msb, lsb + step, step)]
            self.take("]")
            return [(value, msb)]
        return module.bits(value)


def read(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    reader = Reader(text, path)
    modules = []
    while reader.peek() is not None:
        if reader.peek() != "module":
            reader.fail(f"expected 'module', found '{reader.peek()}'")
        modules.append(read_module(reader))
    return text, modules


def read_module(reader):
    start = reader.offset()
    reader.take("module")
    module = Module(reader.name(), reader.source, start)
    if reader.peek() == "(":
        reader.take("(")
        while reader.peek() != ")":
            module.ports.append(reader.name())
            if reader.peek() == ",":
                reader.take(",")
        reader.take(")")
    reader.take(";")

    while reader.peek() != "endmodule":
        if reader.peek() is None:
            reader.fail(f"module {module.name} has no endmodule")
        word = reader.peek()
        if word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            reader.take()
            span = reader.range() if reader.peek() == "[" else None
            while True:
                name = reader.name()
                if span is not None:
                    module.ranges[name] = span
                if word in ("input", "output", "inout"):
                    module.directions[name] = word
                if reader.peek() != ",":
                    break
                reader.take(",")
            reader.take(";")
        elif word == "assign":
            reader.take()
            left = reader.expression(module)
            reader.take("=")
            right = reader.expression(module)
            reader.take(";")
            if len(left) != len(right):
                reader.fail("assignment widths differ")
            module.assigns += zip(left, right)
        else:
            start = reader.offset()
            master = reader.name()
            if reader.peek() == "#":
                reader.fail(f"parameters on {master} are not supported")
            name = reader.name()
            instance = Instance(master, name, start, None)
            reader.take("(")
            while reader.peek() != ")":
                reader.take(".")
                pin = reader.name()
                reader.take("(")
                instance.pins[pin] = [] if reader.peek() == ")" else reader.expression(module)
                reader.take(")")
                if reader.peek() == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            instance.end = reader.offset(1) + 1
            if name in module.instances:
                reader.fail(f"instance {name} appears twice")
            module.instances[name] = instance
    reader.take("endmodule")
    module.end = reader.offset(1) + len("endmodule")
    missing = [port for port in module.ports if port not in module.directions]
    if missing:
        raise NetlistError(f"{module.source}: ports of {module.name} without direction: {', '.join(missing)}")
    return module


# Pin directions of the kit's cell models, read from their declarations
def read_models(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.DOTALL)
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule", text, re.DOTALL):
            name, header, body = match.groups()
            directions = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
                names = re.sub(r"\[[^\]]*\]", "", declaration.group(2))
                for pin in re.findall(r"\w+", names):
                    if pin not in ("wire", "reg", "logic", "signed"):
                        directions[pin] = declaration.group(1)
            masters[name] = directions
    return masters


def pretty(bit):
    if bit is None:
        return "a constant"
    if isinstance(bit, tuple):
        return f"{bit[0]}[{bit[1]}]"
    return bit


class Chain:
    def __init__(self, number):
        self.number = number
        self.flops = []
        self.inverted = False
        self.fault = None
        self.own = set()


# Each scan_out[k] followed back through buffers, inverters and scan flops to scan_in[k]
class Tracer:

    def __init__(self, modules, masters):
        self.modules = {module.name: module for module in modules}
        self.masters = masters
        self.chains = {}
        self.cones = {}

    def directions(self, master):
        if master in self.modules:
            return self.modules[master].directions
        return self.masters.get(master)

    def is_scan_flop(self, master):
        pins = self.masters.get(master, {})
        return "SCD" in pins and "Q" in pins

    def drivers(self, module):
        found = {}
        for instance in module.instances.values():
            if instance.master in self.modules:
                sub = self.modules[instance.master]
                outputs = {}
                for port in sub.ports:
                    if sub.directions[port] == "output":
                        outputs[port] = sub.bits(port)
                for pin, bits in instance.pins.items():
                    if pin in outputs:
                        for bit, inner in zip(bits, outputs[pin]):
                            if bit is not None:
                                found[bit] = (instance, pin, inner)
                continue
            directions = self.masters.get(instance.master)
            if directions is None:
                continue
            for pin, bits in instance.pins.items():
                if directions.get(pin) == "output" and bits and bits[0] is not None:
                    found[bits[0]] = (instance, pin, None)
        for left, right in module.assigns:
            if left is not None:
                found[left] = ("assign", right, None)
        return found

    def trace(self, name):
        if name in self.chains:
            return self.chains[name]
        module = self.modules[name]
        drivers = self.drivers(module)
        inputs = set(module.port_bits("input"))
        scan_outputs = module.bits("scan_out") if "scan_out" in module.directions else []
        chains = []
        for bit in sorted(scan_outputs, key=lambda bit: bit[1]):
            chains.append(self.follow(module, drivers, inputs, bit))
        self.chains[name] = chains
        return chains

    def follow(self, module, drivers, inputs, out_bit):
        chain = Chain(out_bit[1])
        net = out_bit
        seen = set()
        reversed_flops = []
        while True:
            if net in inputs:
                if net != ("scan_in", chain.number):
                    chain.fault = f"reaches input {pretty(net)} instead of scan_in[{chain.number}]"
                break
            if net is None:
                chain.fault = "reaches a constant"
                break
            if net in seen:
                chain.fault = f"loops at net {pretty(net)}"
                break
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                chain.fault = f"net {pretty(net)} has no driver"
                break
            instance, pin, inner = driver
            if instance == "assign":
                net = pin
                continue
            master = instance.master
            if master in self.modules:
                if not isinstance(inner, tuple) or inner[0] != "scan_out":
                    chain.fault = f"net {pretty(net)} is driven by {instance.name}/{pretty(inner)}"
                    break
                sub_chain = next(item for item in self.trace(master) if item.number == inner[1])
                reversed_flops += [f"{instance.name}/{flop}" for flop in reversed(sub_chain.flops)]
                if sub_chain.fault:
                    chain.fault = f"runs into {instance.name} chain {sub_chain.number}, which {sub_chain.fault}"
                    break
                chain.inverted ^= sub_chain.inverted
                sub = self.modules[master]
                sub_in = sub.bits("scan_in").index(("scan_in", inner[1]))
                net = instance.pins.get("scan_in", [None] * len(sub.bits("scan_in")))[sub_in]
                continue
            if BUFFERS.match(master) or INVERTERS.match(master):
                if INVERTERS.match(master):
                    chain.inverted = not chain.inverted
                net = (instance.pins.get("A") or [None])[0]
                continue
            if self.is_scan_flop(master) and pin in ("Q", "Q_N"):
                if pin == "Q_N":
                    chain.inverted = not chain.inverted
                reversed_flops.append(instance.name)
                chain.own.add(instance.name)
                if not instance.pins.get("SCD"):
                    chain.fault = f"runs into {instance.name}, whose SCD is not connected"
                    break
                net = instance.pins["SCD"][0]
                continue
            chain.fault = f"net {pretty(net)} is driven by {master} {instance.name}/{pin}"
            break
        chain.flops = list(reversed(reversed_flops))
        return chain

    # The functional input that SCE at 1 overrides: D of a scan flop, GATE of a scan clock gate
    def shift_ignored(self, master):
        pins = self.masters.get(master, {})
        if "SCE" not in pins:
            return None
        if "SCD" in pins:
            return "D"
        return "GATE" if "GATE" in pins else None

    # Instances in the fan-in of the chosen scan_out bits through every pin but those, and the input
    # ports they reach
    def shift_cone(self, name, chains=None):
        key = (name, tuple(chains) if chains is not None else None)
        if key in self.cones:
            return self.cones[key]
        module = self.modules[name]
        drivers = self.drivers(module)
        inputs = set(module.port_bits("input"))
        outputs = module.bits("scan_out") if "scan_out" in module.directions else []
        pending = [bit for bit in outputs if chains is None or bit[1] in chains]
        kept = set()

        def take(instance):
            if instance.name in kept:
                return
            kept.add(instance.name)
            if instance.master in self.modules:
                needed = self.shift_cone(instance.master)[1]
                sub = self.modules[instance.master]
                for pin, bits in instance.pins.items():
                    if pin in sub.directions:
                        pending.extend(bit for bit, inner in zip(bits, sub.bits(pin)) if inner in needed)
                return
            directions = self.directions(instance.master)
            ignored = self.shift_ignored(instance.master)
            for pin, bits in instance.pins.items():
                if directions.get(pin) != "output" and pin != ignored:
                    pending.extend(bits)

        needed = set()
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net in inputs:
                needed.add(net)
            driver = drivers.get(net)
            if driver is None:
                continue
            if driver[0] == "assign":
                pending.append(driver[1])
            else:
                take(driver[0])
        self.cones[key] = (kept, needed)
        return self.cones[key]

    def unchained(self, name):
        module = self.modules[name]
        chained = set().union(*(chain.own for chain in self.trace(name)))
        return sorted(instance.name for instance in module.instances.values()
                      if self.is_scan_flop(instance.master) and instance.name not in chained)


def load(paths, model_paths):
    modules = []
    texts = {}
    for path in paths:
        text, found = read(path)
        texts[path] = text
        modules += found

    # A partition can appear in the parent's netlist as an empty black box
    kept = []
    for module in modules:
        twins = [other for other in modules if other.name == module.name]
        if len(twins) > 1 and not module.instances and any(other.instances for other in twins):
            continue
        if any(other.name == module.name for other in kept):
            raise NetlistError(f"module {module.name} is defined more than once")
        kept.append(module)
    return texts, kept, read_models(model_paths)


def die(message):
    print(f"scan-sim: {message}", file=sys.stderr)
    sys.exit(1)
