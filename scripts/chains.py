#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^DLL|^DHL")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
FLAVOUR = re.compile(r"_ASAP7_75t_[A-Z]+$")

PORT = "<port>"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")


class TraceError(Exception):
    pass


def cell_type(master):
    return FLAVOUR.sub("", master)


# NETLIST READER
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]


def constant_bits(token):
    width, _, value = token.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    width = int(width) if width else 32
    if re.search(r"[xXzZ?]", digits):
        return ["1'bx"] * width
    number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    return ["1'b%d" % ((number >> bit) & 1) for bit in range(width - 1, -1, -1)]


def read_verilog(paths):
    modules = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        Parser(TOKEN.findall(text), path).modules(modules)
    return modules


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.at = 0

    def fail(self, text):
        near = " ".join(self.tokens[self.at:self.at + 8])
        raise TraceError("%s: %s near '%s'" % (self.path, text, near))

    def take(self, expected=None):
        token = self.tokens[self.at]
        if expected is not None and token != expected:
            self.fail("expected '%s'" % expected)
        self.at += 1
        return token

    def peek(self, offset=0):
        return self.tokens[self.at + offset]

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def modules(self, modules):
        while self.at < len(self.tokens):
            if self.take() != "module":
                continue
            module = Module(self.name())
            if self.peek() == "(":
                self.take()
                while self.peek() != ")":
                    token = self.take()
                    if token != ",":
                        module.ports.append(token[1:] if token.startswith("\\") else token)
                self.take(")")
            self.take(";")
            self.body(module)
            modules[module.name] = module

    def body(self, module):
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif keyword == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            elif keyword in ("parameter", "localparam", "specify", "initial", "always", "reg", "function"):
                self.fail("%s in a structural netlist" % keyword)
            else:
                self.instance(module)
        self.take()

    def declaration(self, module):
        keyword = self.take()
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        bus = None
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bus = (high, low)
        while self.peek() != ";":
            if self.peek() == ",":
                self.take()
                continue
            name = self.name()
            if bus:
                module.ranges[name] = bus
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
                if name not in module.ports:
                    module.ports.append(name)
        self.take(";")

    def instance(self, module):
        master = self.name()
        if self.peek() == "#":
            self.fail("parameters on an instance")
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            if self.peek() != ".":
                self.fail("connection by position")
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    # Expressions stay unexpanded until the module's ranges are all known.
    def expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            if re.match(r"\d+$", self.peek()) and self.peek(1) == "{":
                count = int(self.take())
                inner = self.expression()
                self.take("}")
                return ("repeat", count, inner)
            parts = [self.expression()]
            while self.peek() == ",":
                self.take()
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if "'" in token:
            self.take()
            return ("const", constant_bits(token))
        if re.match(r"\d+$", token):
            self.take()
            return ("const", constant_bits("32'd" + token))
        name = self.name()
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            self.take("]")
            return ("select", name, high, low)
        return ("ref", name)


def expand(module, expression):
    kind = expression[0]
    if kind == "ref":
        return module.bits(expression[1])
    if kind == "select":
        _, name, high, low = expression
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
    if kind == "const":
        return list(expression[1])
    if kind == "repeat":
        return expand(module, expression[2]) * expression[1]
    return [bit for part in expression[1] for bit in expand(module, part)]


# CONNECTIVITY
class Design:
    def __init__(self, module, modules):
        self.module = module
        self.masters = {}
        self.pins = defaultdict(dict)
        self.loads = defaultdict(list)
        self.drivers = {}
        self.inputs = {}
        self.blocks = {name for name in modules}

        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.assigns:
            for target, source in zip(expand(module, left), expand(module, right)):
                parent[find(target)] = find(source)

        for port in module.ports:
            direction = module.directions.get(port)
            for bit in module.bits(port):
                net = find(bit)
                if direction == "input":
                    self.drivers[net] = (PORT, bit)
                    self.inputs[bit] = net
                elif direction == "output":
                    self.loads[net].append((PORT, bit))

        for master, name, connections in module.instances:
            self.masters[name] = master
            block = modules.get(master)
            for pin, expression in connections.items():
                bits = [find(bit) for bit in expand(module, expression)]
                if block is not None:
                    names = block.bits(pin)
                    direction = block.directions.get(pin, "input")
                else:
                    names = [pin]
                    direction = "output" if pin in OUTPUT_PINS else "input"
                if len(names) != len(bits):
                    raise TraceError("%s: pin %s of %s has %d bits, its connection %d"
                                     % (module.name, pin, name, len(names), len(bits)))
                for pin_bit, net in zip(names, bits):
                    self.pins[name][pin_bit] = net
                    if direction == "output":
                        self.drivers[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))

    def kind(self, instance):
        master = self.masters[instance]
        if master in self.blocks:
            return "block"
        base = cell_type(master)
        for kind, pattern in (("flop", SCAN_FLOP), ("latch", LATCH), ("buffer", BUFFER),
                              ("inverter", INVERTER), ("gate", CLOCK_GATE)):
            if pattern.match(base):
                return kind
        return "other"

    def port_net(self, port_bit):
        if port_bit not in self.inputs:
            raise TraceError("%s has no input %s" % (self.module.name, port_bit))
        return self.inputs[port_bit]

    def reach(self, net, inversions, seen):
        """Chain elements that a net feeds through buffers and inverters, with the inversions met."""
        found = []
        for instance, pin in self.loads.get(net, ()):
            if instance == PORT:
                if pin.startswith("scan_out["):
                    found.append(("port", pin, pin, inversions))
                continue
            kind = self.kind(instance)
            if kind == "block" and pin.startswith("scan_in["):
                found.append(("block", instance, pin, inversions))
            elif kind == "flop" and pin == "SI":
                found.append(("flop", instance, pin, inversions))
            elif kind == "latch" and pin == "D":
                found.append(("latch", instance, pin, inversions))
            elif kind in ("buffer", "inverter") and pin == "A" and instance not in seen:
                seen.add(instance)
                output = self.pins[instance].get("Y")
                if output is not None:
                    found.extend(self.reach(output, inversions + (kind == "inverter"), seen))
        return found

    def walk(self, start, block_chains):
        """Elements from input port start to the output port that ends its chain."""
        outputs = [(self.port_net(start), 0)]
        elements = []
        inversions = 0
        visited = set()
        while True:
            found = []
            for net, flip in outputs:
                found.extend((kind, name, pin, steps + flip) for kind, name, pin, steps in self.reach(net, 0, set()))
            if not found:
                raise TraceError("chain from %s ends after %d elements at net %s"
                                 % (start, len(elements), outputs[0][0]))
            if len(found) > 1:
                names = ", ".join(sorted("%s/%s" % (name, pin) for _, name, pin, _ in found))
                raise TraceError("chain from %s forks after %d elements to %s" % (start, len(elements), names))
            kind, name, pin, steps = found[0]
            inversions += steps
            if kind == "port":
                return elements, inversions % 2, pin
            if (name, pin) in visited:
                raise TraceError("chain from %s loops at %s" % (start, name))
            visited.add((name, pin))
            pins = self.pins[name]
            if kind == "block":
                chain = block_chains.get((self.masters[name], pin))
                if chain is None:
                    raise TraceError("chain from %s enters %s at %s, which starts no chain of %s"
                                     % (start, name, pin, self.masters[name]))
                elements.append({"kind": kind, "name": name, "in": pin, "out": chain["out"],
                                 "length": chain["length"], "inverted": inversions % 2})
                inversions += chain["inverted"]
                outputs = [(pins[chain["out"]], 0)]
            else:
                elements.append({"kind": kind, "name": name, "inverted": inversions % 2,
                                 "out": "QN" if "QN" in pins else "Q"})
                outputs = [(pins[output], flip) for output, flip in (("Q", 0), ("QN", 1)) if output in pins]
                if not outputs:
                    raise TraceError("%s %s drives nothing" % (kind, name))

    # CLOCK PHASES
    def phase_register(self, net, pattern):
        for _ in range(64):
            instance, pin = self.drivers.get(net, (PORT, None))
            if instance == PORT:
                return None
            kind = self.kind(instance)
            if FLOP.match(cell_type(self.masters[instance])):
                found = pattern.search(instance)
                return int(found.group(1)) if found else None
            if kind not in ("buffer", "inverter"):
                return None
            net = self.pins[instance].get("A")
        return None

    def phase(self, net, pattern, memo):
        """Shift phase of a clock net, found behind the clock tree and its mux."""
        path = []
        phase = None
        for _ in range(256):
            if net in memo:
                phase = memo[net]
                break
            path.append(net)
            instance, pin = self.drivers.get(net, (PORT, None))
            if instance == PORT:
                break
            kind = self.kind(instance)
            pins = self.pins[instance]
            if kind in ("buffer", "inverter"):
                net = pins.get("A")
            elif kind == "gate":
                net = pins.get("CLK")
            elif FLOP.match(cell_type(self.masters[instance])):
                found = pattern.search(instance)
                phase = int(found.group(1)) if found else None
                break
            else:
                inputs = [input_net for name, input_net in pins.items() if name not in OUTPUT_PINS]
                phases = {self.phase_register(input_net, pattern) for input_net in inputs} - {None}
                phase = phases.pop() if len(phases) == 1 else None
                break
        for visited in path:
            memo[visited] = phase
        return phase


# TRACE
def slice_chains(design):
    chains = {}
    for start in sorted(design.module.bits("scan_in"), key=chain_index):
        elements, inverted, out = design.walk(start, {})
        others = [element["name"] for element in elements if element["kind"] != "flop"]
        if others:
            raise TraceError("slice chain from %s passes %s, which is not a scan flop" % (start, others[0]))
        chains[start] = {"in": start, "out": out, "length": len(elements), "inverted": inverted,
                         "flops": elements}
    return chains


def top_chains(design, slice_name, chains_of_slice, clock_pin, pattern):
    block_chains = {(slice_name, chain["in"]): chain for chain in chains_of_slice.values()}
    memo = {}
    chains = []
    for start in sorted(design.module.bits("scan_in"), key=chain_index):
        elements, inverted, out = design.walk(start, block_chains)
        segments = []
        lockups = []
        flops = []
        position = 0
        for element in elements:
            pins = design.pins[element["name"]]
            if element["kind"] == "latch":
                phase = design.phase(pins.get("CLK"), pattern, memo)
                lockups.append({"name": element["name"], "phase": phase, "after": len(segments)})
                continue
            if element["kind"] == "block":
                phase = design.phase(pins.get(clock_pin), pattern, memo)
                segments.append({"name": element["name"], "phase": {phase}, "length": element["length"],
                                 "first": position + 1, "in": element["in"], "out": element["out"],
                                 "inverted": element["inverted"]})
                position += element["length"]
                continue
            position += 1
            phase = design.phase(pins.get("CLK"), pattern, memo)
            flops.append({"position": position, "name": element["name"], "inverted": element["inverted"],
                          "out": element["out"]})
            if not segments or segments[-1]["name"] != "top":
                segments.append({"name": "top", "phase": set(), "length": 0, "first": position,
                                 "inverted": element["inverted"]})
            segments[-1]["phase"].add(phase)
            segments[-1]["length"] += 1
        if not segments or segments[0]["name"] != "top":
            segments.insert(0, {"name": "top", "phase": set(), "length": 0, "first": 1, "inverted": 0})
            for lockup in lockups:
                lockup["after"] += 1
        for lockup in lockups:
            before = segments[lockup["after"] - 1]["name"] if lockup["after"] > 0 else start
            after = segments[lockup["after"]]["name"] if lockup["after"] < len(segments) else out
            lockup.update({"before": before, "next": after})
        chains.append({"in": start, "out": out, "length": position, "inverted": inverted,
                       "segments": segments, "lockups": lockups, "flops": flops, "elements": elements})
    return chains


def phase_text(phases):
    if not phases:
        return "-"
    known = sorted(phase for phase in phases if phase is not None)
    if None in phases or not known:
        return "unknown"
    return ",".join(str(phase) for phase in known)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def chain_index(port):
    return int(re.search(r"\[(\d+)\]$", port).group(1))


def write_definitions(path, arguments, top_name, slice_name, chains_of_slice, chains):
    lines = ["# Scan chains of %s and its slice %s, traced from the netlists below" % (top_name, slice_name),
             "design %s" % top_name,
             "netlist %s %s sha256 %s" % (top_name, os.path.basename(arguments.top), digest(arguments.top)),
             "netlist %s %s sha256 %s" % (slice_name, os.path.basename(arguments.slice), digest(arguments.slice)),
             ""]
    for chain in chains_of_slice.values():
        lines.append("slice_chain %d in %s out %s length %d inverted %d"
                     % (chain_index(chain["in"]), chain["in"], chain["out"], chain["length"], chain["inverted"]))
    for chain in chains:
        index = chain_index(chain["in"])
        lines.append("")
        lines.append("chain %d in %s out %s length %d inverted %d lockups %d"
                     % (index, chain["in"], chain["out"], chain["length"], chain["inverted"], len(chain["lockups"])))
        for order, segment in enumerate(chain["segments"], 1):
            text = "segment %d %d %s phase %s length %d first %d inverted %d" % (
                index, order, segment["name"], phase_text(segment["phase"]), segment["length"],
                segment["first"], segment["inverted"])
            if segment["name"] != "top":
                text += " in %s out %s" % (segment["in"], segment["out"])
            lines.append(text)
        for lockup in chain["lockups"]:
            lines.append("lockup %d %s phase %s after %s before %s" % (
                index, lockup["name"], phase_text({lockup["phase"]}), lockup["before"], lockup["next"]))
    for chain in chains:
        index = chain_index(chain["in"])
        lines.append("")
        for flop in chain["flops"]:
            lines.append("flop %d %d %s inverted %d" % (index, flop["position"], flop["name"], flop["inverted"]))
    for chain in chains_of_slice.values():
        index = chain_index(chain["in"])
        lines.append("")
        for position, flop in enumerate(chain["flops"], 1):
            lines.append("slice_flop %d %d %s inverted %d" % (index, position, flop["name"], flop["inverted"]))
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# DEF SCANCHAINS
def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def write_scan_def(path, chains, element_lines):
    lines = ["SCANCHAINS %d ;" % len(chains)]
    for chain in chains:
        lines.append("  - chain%d" % chain_index(chain["in"]))
        lines.append("    + START PIN %s" % chain["in"])
        lines.append("    + ORDERED")
        lines.extend("      " + line for line in element_lines(chain))
        lines.append("    + STOP PIN %s ;" % chain["out"])
    lines.append("END SCANCHAINS")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def top_def_elements(chain):
    lines = []
    for element in chain["elements"]:
        name = def_name(element["name"])
        if element["kind"] == "block":
            lines.append("%s ( IN %s ) ( OUT %s ) ( BITS %d )" % (name, element["in"], element["out"], element["length"]))
        elif element["kind"] == "latch":
            lines.append("%s ( IN D ) ( OUT %s ) ( BITS 0 )" % (name, element["out"]))
        else:
            lines.append("%s ( IN SI ) ( OUT %s )" % (name, element["out"]))
    return lines


def slice_def_elements(chain):
    return ["%s ( IN SI ) ( OUT %s )" % (def_name(flop["name"]), flop["out"]) for flop in chain["flops"]]


# DEFINITIONS FILE
def read_definitions(path):
    chains = {}
    netlists = []
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "netlist":
                netlists.append(fields[4])
            elif fields[0] == "chain":
                values = dict(zip(fields[2::2], fields[3::2]))
                chains[int(fields[1])] = {"length": int(values["length"]), "inverted": int(values["inverted"]),
                                          "lockups": int(values["lockups"])}
    if not chains or len(netlists) != 2:
        raise TraceError("%s defines no chain or not both netlists" % path)
    return chains, netlists


SIM_PASS = re.compile(r"^SHIFT chain (\d+): (\d+) bits out after (\d+) shifts(, inverted)?")
SIM_FAIL = re.compile(r"^SHIFT FAIL \w+ chain (\d+): .* for length (\d+)( inverted)?; "
                      r"(?:it comes out after (\d+) shifts(, inverted)?|it never comes out)")


def compare(arguments):
    chains, netlists = read_definitions(arguments.definitions)
    failures = []
    for expected, path in zip(netlists, (arguments.top, arguments.slice)):
        if path is not None and digest(path) != expected:
            failures.append("the definitions were traced from another netlist than %s" % path)

    seen = {}
    passed = False
    with open(arguments.log) as stream:
        for line in stream:
            line = line.strip()
            if line.startswith("SHIFT PASS"):
                passed = True
            match = SIM_PASS.match(line)
            if match:
                seen[int(match.group(1))] = (int(match.group(3)), int(bool(match.group(4))), None)
                continue
            match = SIM_FAIL.match(line)
            if match:
                depth = int(match.group(4)) if match.group(4) else None
                seen[int(match.group(1))] = (depth, int(bool(match.group(5))), line)

    differing = 0
    for index in sorted(chains):
        chain = chains[index]
        defined = "%d flops%s, %d lockups" % (chain["length"], ", inverted" if chain["inverted"] else "",
                                             chain["lockups"])
        depth, inverted, fault = seen.get(index, (None, 0, "no result"))
        if index not in seen:
            measured = "no result"
        elif depth is None:
            measured = "no data out"
        else:
            measured = "%d shifts%s" % (depth, ", inverted" if inverted else "")
        same = fault is None and depth == chain["length"] and inverted == chain["inverted"]
        differing += not same
        print("chain %d: defined as %s; simulation %s%s" % (index, defined, measured, "" if same else "  DIFFERS"))
    if differing:
        failures.append("%d of %d chains differ from the shift simulation" % (differing, len(chains)))
    elif not passed:
        failures.append("the shift simulation did not pass")
    for failure in failures:
        print("CHAINS FAIL: %s" % failure)
    if failures:
        return 1
    print("CHAINS PASS: %d chains as defined" % len(chains))
    return 0


def bench(arguments):
    chains, _ = read_definitions(arguments.definitions)
    for index in sorted(chains):
        print("chain %d length %d inversions %d" % (index, chains[index]["length"], chains[index]["inverted"]))
    return 0


def trace(arguments):
    modules = read_verilog([arguments.slice, arguments.top])
    for name in (arguments.top_module, arguments.slice_module):
        if name not in modules:
            raise TraceError("no module %s in the netlists" % name)
    slice_design = Design(modules[arguments.slice_module], {})
    chains_of_slice = slice_chains(slice_design)
    blocks = {arguments.slice_module: modules[arguments.slice_module]}
    top_design = Design(modules[arguments.top_module], blocks)
    pattern = re.compile(arguments.phase_register)
    chains = top_chains(top_design, arguments.slice_module, chains_of_slice, arguments.clock_pin, pattern)

    for chain in chains:
        order = " ".join("%s(%s)" % (segment["name"], phase_text(segment["phase"])) for segment in chain["segments"])
        print("chain %d: %d flops, %d lockups, %s" % (chain_index(chain["in"]), chain["length"],
                                                     len(chain["lockups"]), order))
    write_definitions(arguments.out, arguments, arguments.top_module, arguments.slice_module, chains_of_slice, chains)
    if arguments.top_def:
        write_scan_def(arguments.top_def, chains, top_def_elements)
    if arguments.slice_def:
        write_scan_def(arguments.slice_def, list(chains_of_slice.values()), slice_def_elements)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan chain definitions of the top and its slice.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("trace", help="trace the chains of the netlists into definitions")
    command.add_argument("--top", required=True, help="top netlist")
    command.add_argument("--slice", required=True, help="slice netlist")
    command.add_argument("--top-module", default="iq_top")
    command.add_argument("--slice-module", default="iq_slice")
    command.add_argument("--clock-pin", default="clk", help="the slice's clock pin")
    command.add_argument("--phase-register", default=r"shift_phase\[(\d+)\]",
                         help="pattern of the registers that make the shift phases")
    command.add_argument("--out", required=True, help="definitions file")
    command.add_argument("--top-def", help="SCANCHAINS section of the top")
    command.add_argument("--slice-def", help="SCANCHAINS section of the slice")
    command.set_defaults(run=trace)

    command = commands.add_parser("bench", help="lengths and inversions in the shift testbench's format")
    command.add_argument("definitions")
    command.set_defaults(run=bench)

    command = commands.add_parser("compare", help="definitions against the shift simulation's log")
    command.add_argument("definitions")
    command.add_argument("log")
    command.add_argument("--top", help="top netlist that was simulated")
    command.add_argument("--slice", help="slice netlist that was simulated")
    command.set_defaults(run=compare)

    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except (TraceError, OSError) as error:
        print("chains: %s" % error, file=sys.stderr)
        if arguments.command == "compare":
            print("CHAINS FAIL: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
