#!/usr/bin/env python3
"""Targets that sign-off does not measure, one line each: KEY VALUE LIMIT PASS|FAIL."""
import argparse
import gzip
import itertools
import re
import sys

# LIMITS
SLVT_LIMIT = 25.0           # percent of placed standard cells, at most
HOLD_LIMIT = 8.0            # percent of cell area, under
CHANNEL_LIMIT = 10.0        # um between neighbouring slices, at most
PLACED_LIMITS = {"slice": 53000, "top": 24000}  # placed standard cells of a level's own, at most (release 1.1)
CHAINS = 8                  # chains per slice, exactly
BALANCE_LIMIT = 5.0         # percent, (longest - shortest) / longest
SLICE_ORDER = [0, 4, 1, 5, 2, 6, 3, 7]
PHASES = 4                  # shift phases, one register each

# A net that clocks more registers than this directly has no clock tree yet
TREE_FANOUT = 100

# Cells that are not counted: well taps, fill and decap
PHYSICAL_CLASSES = {"CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP"}
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")

SLVT_SUFFIX = "_SL"
SCAN_FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^DLL|^DHL")
CLOCK_PINS = {"CLK"}


class Unjudged(Exception):
    pass


def note(text):
    print(text, file=sys.stderr)


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        try:
            stream = open(path)
        except OSError as reason:
            note("LEF not read: %s" % reason)
            continue
        with stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": None, "pins": {}}
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:])
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1].lower()
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


# LIBERTY
class CellTable(dict):
    """Cells by name. A threshold flavour that no Liberty given holds takes the
    function and pins of another flavour of the same cell."""

    def get(self, name, default=None):
        if name in self:
            return self[name]
        base = re.sub(r"_[A-Za-z]+$", "", name or "")
        return self.bases().get(base, default)

    def bases(self):
        if not hasattr(self, "_bases"):
            self._bases = {}
            for name, cell in self.items():
                self._bases.setdefault(re.sub(r"_[A-Za-z]+$", "", name), cell)
        return self._bases


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    cells = CellTable()
    for path in paths:
        with open_text(path) as stream:
            text = stream.read()
        starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            cell = {"pins": {}, "functions": {}, "kind": None}
            if re.search(r"\bclock_gating_integrated_cell\b", body):
                cell["kind"] = "gate"
            elif re.search(r"\bff\s*\(", body):
                cell["kind"] = "flop"
                # Asynchronous clear and preset, which can hold the state
                state = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body)
                if state:
                    cell["state"] = state.group(1)
                    for key in ("clear", "preset", "clear_preset_var1"):
                        value = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % key, state.group(3))
                        if value:
                            cell[key] = value.group(1).strip()
            elif re.search(r"\blatch\s*\(", body):
                cell["kind"] = "latch"
            pins = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
            for number, pin in enumerate(pins):
                chunk = body[pin.end():pins[number + 1].start() if number + 1 < len(pins) else len(body)]
                direction = re.search(r"\bdirection\s*:\s*(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk)
                if direction:
                    cell["pins"][pin.group(1)] = direction.group(1)
                if function and direction and direction.group(1) == "output":
                    cell["functions"][pin.group(1)] = function.group(1)
            cells[match.group(1)] = cell
    return cells


def parse_function(text):
    """Liberty function to a Python function of a dict of 0/1 values."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&|+^]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            node = lambda values: 1 - inner(values)
        elif token == "(":
            node = either()
            if take() != ")":
                raise ValueError("unbalanced function %r" % text)
        elif token in ("0", "1"):
            constant = int(token)
            node = lambda values: constant
        else:
            node = lambda values, name=token: values[name]
        while peek() == "'":
            take()
            node = (lambda inner: lambda values: 1 - inner(values))(node)
        return node

    def both():
        node = primary()
        while peek() is not None and peek() not in (")", "|", "+", "^"):
            if peek() in ("*", "&"):
                take()
            right = primary()
            node = (lambda left, right: lambda values: left(values) & right(values))(node, right)
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            right = both()
            node = (lambda left, right: lambda values: left(values) ^ right(values))(node, right)
        return node

    def either():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            right = exclusive()
            node = (lambda left, right: lambda values: left(values) | right(values))(node, right)
        return node

    result = either()
    if position[0] != len(tokens):
        raise ValueError("unparsed function %r" % text)
    inputs = sorted({token for token in tokens if re.match(r"[A-Za-z_]", token)})
    return result, inputs


# VERILOG NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        return [name]


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower() if value[0].lower() != "s" else value[1].lower()
    digits = value[1:].replace("_", "") if value[0].lower() != "s" else value[2:].replace("_", "")
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join("xxxx" if d in "xX" else "zzzz" if d in "zZ" else format(int(d, 16), "04b") for d in digits)
    elif base == "o":
        text = "".join(format(int(d, 8), "03b") for d in digits)
    else:
        text = format(int(digits), "b")
    width = int(width)
    text = text.rjust(width, "0")[-width:]
    return ["<%s>" % bit.lower() for bit in text]


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        parse_tokens(tokens, modules, path)
    return modules


def parse_tokens(tokens, modules, path):
    position = 0
    count = len(tokens)

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def expression(module, start):
        """Bits of the expression at start, most significant first, and the next position."""
        token = tokens[start]
        if token == "{":
            bits = []
            index = start + 1
            if re.match(r"\d+$", tokens[index]) and tokens[index + 1] == "{":
                repeat = int(tokens[index])
                inner, index = expression(module, index + 1)
                if tokens[index] != "}":
                    raise ValueError("%s: unparsed replication near %s" % (path, tokens[start:start + 6]))
                return inner * repeat, index + 1
            while True:
                part, index = expression(module, index)
                bits.extend(part)
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] == "}":
                    return bits, index + 1
                raise ValueError("%s: unparsed concatenation near %s" % (path, tokens[index:index + 6]))
        if "'" in token:
            return constant_bits(token), start + 1
        if re.match(r"\d+$", token):
            return constant_bits("32'd" + token), start + 1
        name = name_of(token)
        index = start + 1
        if index < count and tokens[index] == "[":
            high = int(tokens[index + 1])
            if tokens[index + 2] == ":":
                low = int(tokens[index + 3])
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)], index + 5
            return ["%s[%d]" % (name, high)], index + 3
        return module.bits(name), index

    while position < count:
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(name_of(tokens[position + 1]))
        modules[module.name] = module
        position += 2
        while tokens[position] != ";":
            if re.match(r"[A-Za-z_\\]", tokens[position]) and tokens[position] not in ("input", "output", "inout", "wire", "logic"):
                module.ports.append(name_of(tokens[position]))
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                position += 1
                bus = None
                while tokens[position] in ("wire", "logic", "reg", "signed"):
                    position += 1
                if tokens[position] == "[":
                    bus = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = name_of(tokens[position])
                        if bus:
                            module.ranges[name] = bus
                        if keyword in ("input", "output", "inout"):
                            module.directions[name] = keyword
                            if name not in module.ports:
                                module.ports.append(name)
                    position += 1
                position += 1
            elif keyword == "assign":
                left, position = expression(module, position + 1)
                if tokens[position] != "=":
                    raise ValueError("%s: unparsed assign in %s" % (path, module.name))
                right, position = expression(module, position + 1)
                if len(left) != len(right):
                    raise ValueError("%s: assign of unequal widths in %s" % (path, module.name))
                module.aliases.extend(zip(left, right))
                position += 1
            elif keyword in ("parameter", "localparam", "defparam", "specify", "initial", "always"):
                raise ValueError("%s: %s in a structural netlist (%s)" % (path, keyword, module.name))
            else:
                master = name_of(keyword)
                position += 1
                if tokens[position] == "#":
                    depth = 0
                    while True:
                        position += 1
                        if tokens[position] == "(":
                            depth += 1
                        elif tokens[position] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                    position += 1
                instance = name_of(tokens[position])
                position += 1
                if tokens[position] != "(":
                    raise ValueError("%s: unparsed statement at %s %s" % (path, master, instance))
                position += 1
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != ".":
                        raise ValueError("%s: connection by order at %s" % (path, instance))
                    pin = name_of(tokens[position + 1])
                    position += 3
                    if tokens[position] == ")":
                        bits = []
                    else:
                        bits, position = expression(module, position)
                    if tokens[position] != ")":
                        raise ValueError("%s: unparsed connection %s of %s" % (path, pin, instance))
                    position += 1
                    pins[pin] = bits
                position += 1
                if tokens[position] != ";":
                    raise ValueError("%s: missing ; after %s" % (path, instance))
                position += 1
                module.instances[instance] = (master, pins)
        position += 1


class Design:
    """A flat module with its nets resolved to bits."""

    def __init__(self, modules, top, cells, lef=None):
        if top not in modules:
            raise Unjudged("module %s is in no netlist given" % top)
        self.module = modules[top]
        self.modules = modules
        self.cells = cells
        self.lef = lef or {}
        self.parent = {}
        for left, right in self.module.aliases:
            self.join(left, right)
        self.masters = {}
        self.pins = {}
        self.loads = {}
        self.driver = {}
        for name, (master, connections) in self.module.instances.items():
            self.masters[name] = master
            pin_bits = {}
            for pin, bits in connections.items():
                width = len(bits)
                if width == 1 and not self.bus_pin(master, pin):
                    pin_bits[pin] = self.find(bits[0])
                else:
                    low = self.pin_low(master, pin)
                    for offset, bit in enumerate(bits):
                        pin_bits["%s[%d]" % (pin, low + width - 1 - offset)] = self.find(bit)
            self.pins[name] = pin_bits
            for pin, net in pin_bits.items():
                if self.pin_direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.ports = {}
        for port in self.module.ports:
            for bit in self.module.bits(port):
                net = self.find(bit)
                self.ports[bit] = net
                if self.module.directions.get(port) == "input":
                    self.driver[net] = ("PORT", bit)
                else:
                    self.loads.setdefault(net, []).append(("PORT", bit))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            # constants stay the name of the set
            if left.startswith("<"):
                left, right = right, left
            self.parent[left] = right

    def bus_pin(self, master, pin):
        module = self.modules.get(master)
        if module is not None:
            return pin in module.ranges
        return (pin + "[0]") in self.lef.get(master, {}).get("pins", {})

    def pin_low(self, master, pin):
        module = self.modules.get(master)
        if module is not None and pin in module.ranges:
            return min(module.ranges[pin])
        return 0

    def pin_direction(self, master, pin):
        cell = self.cells.get(master)
        if cell is not None:
            return cell["pins"].get(pin, "input")
        module = self.modules.get(master)
        if module is not None:
            base = pin.split("[")[0]
            return "output" if module.directions.get(base) == "output" else "input"
        return self.lef.get(master, {}).get("pins", {}).get(pin, "unknown")

    def kind(self, name):
        cell = self.cells.get(self.masters.get(name, ""))
        if cell is None:
            return "macro"
        if cell["kind"]:
            return cell["kind"]
        return "logic"


# CELL FUNCTIONS
class Functions:
    def __init__(self, cells):
        self.cells = cells
        self.compiled = {}

    def get(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            cell = self.cells.get(master)
            if cell is None or pin not in cell["functions"]:
                self.compiled[key] = None
            else:
                self.compiled[key] = parse_function(cell["functions"][pin])
        return self.compiled[key]

    def single_input(self, master):
        """'buffer' or 'inverter' for a cell with one input and one output, else None."""
        cell = self.cells.get(master)
        if cell is None or cell["kind"] or len(cell["functions"]) != 1:
            return None
        output = next(iter(cell["functions"]))
        compiled = self.get(master, output)
        if compiled is None or len(compiled[1]) != 1:
            return None
        function, (pin,) = compiled
        table = (function({pin: 0}), function({pin: 1}))
        if table == (0, 1):
            return "buffer", pin, output
        if table == (1, 0):
            return "inverter", pin, output
        return None


# SCAN CHAINS
def chain_step(design, functions, net, inversions=0, seen=None):
    """The chain elements that a net reaches through buffers and inverters."""
    found = []
    seen = seen if seen is not None else set()
    if net in seen:
        return found
    seen.add(net)
    for name, pin in design.loads.get(net, []):
        if name == "PORT":
            if re.match(r"scan_out\[\d+\]$", pin):
                found.append(("port", pin, pin, inversions))
            continue
        master = design.masters[name]
        kind = design.kind(name)
        if SCAN_FLOP.match(master) and pin == "SI":
            found.append(("flop", name, pin, inversions))
        elif LATCH.match(master) and pin == "D":
            found.append(("latch", name, pin, inversions))
        elif kind == "macro" and re.match(r"scan_in\[\d+\]$", pin):
            found.append(("block", name, pin, inversions))
        elif kind == "logic":
            role = functions.single_input(master)
            if role and role[1] == pin:
                output = design.pins[name].get(role[2])
                if output is not None:
                    found.extend(chain_step(design, functions, output,
                                            inversions + (role[0] == "inverter"), seen))
    return found


def trace_chain(design, functions, chain, block_chains):
    """Elements of chain j from scan_in[j] to scan_out[j], with the inversions met."""
    start = design.ports.get("scan_in[%d]" % chain)
    if start is None:
        raise Unjudged("no port scan_in[%d]" % chain)
    elements = []
    inversions = 0
    net = start
    visited = set()
    while True:
        found = [item for item in chain_step(design, functions, net) if item[:2] != ("port", "scan_in[%d]" % chain)]
        if not found:
            return elements, inversions, "chain %d ends at net %s after %d elements" % (chain, net, len(elements))
        if len(found) > 1:
            names = ", ".join("%s %s" % (item[1], item[2]) for item in found[:4])
            return elements, inversions, "chain %d forks at net %s to %s" % (chain, net, names)
        kind, name, pin, step_inversions = found[0]
        inversions += step_inversions
        if kind == "port":
            if pin != "scan_out[%d]" % chain:
                return elements, inversions, "chain %d ends at %s" % (chain, pin)
            return elements, inversions, None
        if name in visited:
            return elements, inversions, "chain %d loops at %s" % (chain, name)
        visited.add(name)
        pins = design.pins[name]
        if kind == "flop":
            elements.append(("flop", name, 1))
            inversions += 1
            net = pins.get("QN", pins.get("Q"))
            if "QN" not in pins:
                inversions -= 1
        elif kind == "latch":
            elements.append(("latch", name, 0))
            net = pins.get("Q")
        else:
            index = int(re.search(r"\[(\d+)\]", pin).group(1))
            length, block_inversions = block_chains.get((design.masters[name], index), (None, None))
            elements.append(("block", name, length, index))
            if block_inversions is not None:
                inversions += block_inversions
            net = pins.get("scan_out[%d]" % index)
        if net is None:
            return elements, inversions, "chain %d has no output net at %s" % (chain, name)


def check_chains(design, functions, unscanned, report_path, block_chains, results):
    lengths = []
    faults = []
    on_chain = set()
    report = []
    for chain in range(CHAINS):
        elements, inversions, fault = trace_chain(design, functions, chain, block_chains)
        flops = [element for element in elements if element[0] == "flop"]
        on_chain.update(element[1] for element in flops)
        length = len(flops) + sum(element[2] or 0 for element in elements if element[0] == "block")
        if fault:
            faults.append(fault)
            note("chain %d: %s" % (chain, fault))
        else:
            note("chain %d: %d flops, %d inversions" % (chain, length, inversions))
        lengths.append(length)
        report.append("chain %d length %d inversions %d" % (chain, length, inversions))

    registers = [name for name in design.masters if design.kind(name) == "flop"]
    off_chain = [name for name in registers if name not in on_chain and not re.search(unscanned, name)]
    for name in off_chain[:5]:
        note("off every chain: %s (%s)" % (name, design.masters[name]))

    complete = CHAINS - len(faults)
    results.append(("chain_count", complete, CHAINS, complete == CHAINS))
    if faults or not lengths or max(lengths) == 0:
        results.append(("chain_balance_pct", None, BALANCE_LIMIT, False))
    else:
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        note("chain lengths %d to %d" % (min(lengths), max(lengths)))
        results.append(("chain_balance_pct", round(spread, 2), BALANCE_LIMIT, spread <= BALANCE_LIMIT))
    results.append(("scan_flops_off_chain", len(off_chain), 0, not off_chain))

    if report_path:
        if faults:
            raise Unjudged("no chain report: %d chains broken" % len(faults))
        with open(report_path, "w") as stream:
            stream.write("\n".join(report) + "\n")
    return lengths


def block_chain_table(modules, cells, functions, names):
    """Length and inversions of each chain of each hardened block given as a netlist."""
    table = {}
    for name in names:
        if name not in modules:
            continue
        design = Design(modules, name, cells)
        for chain in range(CHAINS):
            elements, inversions, fault = trace_chain(design, functions, chain, {})
            if fault:
                raise Unjudged("block %s: %s" % (name, fault))
            table[(name, chain)] = (sum(1 for element in elements if element[0] == "flop"), inversions)
    return table


# SHIFT PHASES
class Phases:
    """Clock of every register in shift mode, as the step of the phase cycle at which it rises."""

    def __init__(self, design, functions, register_pattern, settings, enable_pattern="^$"):
        self.design = design
        self.functions = functions
        self.settings = settings
        self.values = {}
        self.registers = {}
        for name in design.masters:
            match = re.search(register_pattern, name)
            if match and design.kind(name) == "flop":
                self.registers[name] = int(match.group(1))
        if sorted(self.registers.values()) != list(range(PHASES)):
            raise Unjudged("the %d phase registers were not found (%s)" % (PHASES, sorted(self.registers)))

        # The scan enable registers are taken as 1, as they are two core edges
        # after scan_en rises, and the assumption is checked below.
        self.enables = [name for name in design.masters
                        if re.search(enable_pattern, name) and design.kind(name) == "flop"]

        # Environments: state of the phase registers, then the core clock
        self.environments = list(itertools.product((0, 1), repeat=PHASES + 1))
        self.unknown = (2,) * len(self.environments)
        self.cycle = self.sequence()

    def value(self, net, depth=0):
        if net in self.values:
            return self.values[net]
        if depth > 400:
            raise Unjudged("clock cone deeper than 400 cells at %s" % net)
        self.values[net] = self.unknown
        if net.startswith("<"):
            bit = {"<0>": 0, "<1>": 1}.get(net, 2)
            result = (bit,) * len(self.environments)
        else:
            source = self.design.driver.get(net)
            if source is None:
                result = self.unknown
            elif source[0] == "PORT":
                result = self.port_value(source[1])
            else:
                result = self.cell_value(source[0], source[1], depth)
        self.values[net] = result
        return result

    def port_value(self, port):
        if port in self.settings:
            return (self.settings[port],) * len(self.environments)
        if port == self.settings.get("clock"):
            return tuple(environment[PHASES] for environment in self.environments)
        return self.unknown

    def cell_value(self, name, pin, depth):
        master = self.design.masters[name]
        kind = self.design.kind(name)
        pins = self.design.pins[name]
        if name in self.registers and pin in ("QN", "Q"):
            index = self.registers[name]
            stored = tuple(environment[index] for environment in self.environments)
            return tuple(1 - bit for bit in stored) if pin == "QN" else stored
        if name in self.enables and pin in ("QN", "Q"):
            return (0 if pin == "QN" else 1,) * len(self.environments)
        if kind == "gate":
            clock = self.value(pins.get("CLK"), depth + 1) if "CLK" in pins else self.unknown
            enables = [self.value(pins[p], depth + 1) for p in ("ENA", "SE") if p in pins]
            result = []
            for index in range(len(self.environments)):
                enable = 1 if any(e[index] == 1 for e in enables) else (0 if all(e[index] == 0 for e in enables) else 2)
                result.append(and3(clock[index], enable))
            return tuple(result)
        if kind == "flop":
            return self.held_value(name, master, pin, depth)
        if kind != "logic":
            return self.unknown
        compiled = self.functions.get(master, pin)
        if compiled is None:
            return self.unknown
        function, inputs = compiled
        columns = {p: self.value(pins[p], depth + 1) if p in pins else self.unknown for p in inputs}
        result = []
        for index in range(len(self.environments)):
            known = {p: columns[p][index] for p in inputs}
            unknown = [p for p in inputs if known[p] == 2]
            outcomes = set()
            for guess in itertools.product((0, 1), repeat=len(unknown)):
                known.update(zip(unknown, guess))
                outcomes.add(function(known))
                if len(outcomes) > 1:
                    break
            result.append(outcomes.pop() if len(outcomes) == 1 else 2)
        return tuple(result)

    def held_value(self, name, master, pin, depth):
        """Output of a flop whose asynchronous clear or preset holds it, else unknown."""
        cell = self.functions.cells.get(master)
        if cell is None or "state" not in cell or pin not in cell["functions"]:
            return self.unknown
        pins = self.design.pins[name]

        def evaluate(key):
            if key not in cell:
                return (0,) * len(self.environments)
            function, inputs = parse_function(cell[key])
            columns = {p: self.value(pins[p], depth + 1) if p in pins else self.unknown for p in inputs}
            values = []
            for index in range(len(self.environments)):
                known = {p: columns[p][index] for p in inputs}
                values.append(2 if 2 in known.values() else function(known))
            return values

        clear = evaluate("clear")
        preset = evaluate("preset")
        both = {"L": 0, "H": 1}.get(cell.get("clear_preset_var1"), 2)
        output, inputs = parse_function(cell["functions"][pin])
        if list(inputs) != [cell["state"]]:
            return self.unknown
        result = []
        for index in range(len(self.environments)):
            pair = (clear[index], preset[index])
            state = {(1, 0): 0, (0, 1): 1, (1, 1): both}.get(pair, 2)
            result.append(2 if state == 2 else output({cell["state"]: state}))
        return tuple(result)

    def by_state(self, values):
        """Value of a net in each state of the phase registers: 0, 1, 2 if unknown, or "clock"."""
        table = {}
        for position, environment in enumerate(self.environments):
            state = environment[:PHASES]
            if state not in table:
                table[state] = values[position]
            elif table[state] != values[position]:
                table[state] = 2 if 2 in (table[state], values[position]) else "clock"
        return table

    def sequence(self):
        """States that repeat in shift mode, in order, from the registers' own D logic."""
        following = {}
        for name, index in self.registers.items():
            data = self.design.pins[name].get("D")
            if data is None:
                raise Unjudged("phase register %s has no D" % name)
            following[index] = self.by_state(self.value(data))

        # Walk from rest until a state comes back. Only the states met are judged,
        # so unknowns in unused states do not matter.
        state = (0,) * PHASES
        order = []
        while state not in order:
            order.append(state)
            after = tuple(following[index][state] for index in range(PHASES))
            if "clock" in after:
                raise Unjudged("the phase state after %s follows the core clock" % state_text(state))
            if 2 in after:
                raise Unjudged("the phase state after %s is unknown in shift mode" % state_text(state))
            state = after
        cycle = order[order.index(state):]
        note("phase registers from rest: %s, repeating %s" % (
            " ".join(map(state_text, order)), " ".join(map(state_text, cycle))))
        if len(cycle) != PHASES:
            raise Unjudged("the phase registers repeat %d states, not %d" % (len(cycle), PHASES))

        # Each scan enable register must take 1 again in every state met.
        for name in self.enables:
            data = self.design.pins[name].get("D")
            following = self.by_state(self.value(data)) if data is not None else {}
            if any(following.get(state) != 1 for state in order):
                raise Unjudged("scan enable register %s does not hold 1 in shift mode" % name)
        if self.enables:
            note("scan enable registers held at 1: %s" % ", ".join(sorted(self.enables)))
        return cycle

    def phase(self, net):
        """Step of the cycle at which the net rises, or a reason why it has none."""
        table = self.by_state(self.value(net))
        levels = [table[state] for state in self.cycle]
        if "clock" in levels:
            return None, "follows the core clock in shift mode"
        if 2 in levels:
            return None, "unknown in shift mode"
        rises = [step for step in range(PHASES) if levels[step - 1] == 0 and levels[step] == 1]
        if len(rises) != 1 or sum(levels) != 2:
            return None, "is not a shift phase (levels %s)" % levels
        return rises[0], None


def state_text(state):
    """Phase registers' state, highest index first."""
    return "".join(str(bit) for bit in reversed(state))


def and3(left, right):
    if left == 0 or right == 0:
        return 0
    if left == 1 and right == 1:
        return 1
    return 2


def check_lockups(design, functions, args, block_chains, results):
    phases = Phases(design, functions, args.phase_register, {"scan_mode": 1, "scan_en": 1, "clock": args.clock_port},
                    args.scan_enable_register)
    slices = sorted((name for name in design.masters if design.masters[name] == args.slice_master),
                    key=lambda name: int(re.search(r"(\d+)$", name).group(1)))
    if len(slices) != len(SLICE_ORDER):
        raise Unjudged("%d instances of %s, not %d" % (len(slices), args.slice_master, len(SLICE_ORDER)))

    def element_phase(name, kind):
        pin = "clk" if kind == "block" else "CLK"
        net = design.pins[name].get(pin)
        if net is None:
            return None, "no clock pin"
        return phases.phase(net)

    reference, why = element_phase(slices[0], "block")
    if reference is None:
        raise Unjudged("clock of %s %s" % (slices[0], why))
    misplaced = 0
    for name in slices:
        step, why = element_phase(name, "block")
        index = int(re.search(r"(\d+)$", name).group(1))
        if step is None:
            misplaced += 1
            note("clock of %s %s" % (name, why))
        else:
            note("%s shifts on phase %d" % (name, (step - reference) % 4))
            misplaced += (step - reference) % 4 != index % 4
    results.append(("slice_phases", misplaced, 0, misplaced == 0))

    faults = 0
    crossings = 0
    misordered = 0
    on_chain = set()
    expected = ["u_slice%d" % index for index in SLICE_ORDER]
    for chain in range(CHAINS):
        elements, inversions, fault = trace_chain(design, functions, chain, block_chains)
        on_chain.update(element[1] for element in elements if element[0] == "flop")
        visited = [(element[1], element[3]) for element in elements if element[0] == "block"]
        if fault:
            note(fault)
            misordered += 1
        elif [name for name, _ in visited] != expected or any(index != chain for _, index in visited):
            note("chain %d visits %s" % (chain, " ".join("%s[%d]" % item for item in visited)))
            misordered += 1

        # phase steps between storage elements
        previous = None
        latches = []
        for element in elements:
            kind, name = element[0], element[1]
            step, why = element_phase(name, kind)
            if step is None:
                faults += 1
                note("chain %d: clock of %s %s" % (chain, name, why))
                continue
            step = (step - reference) % 4
            if kind == "latch":
                latches.append((name, step))
                continue
            if previous is not None and previous[1] != step:
                crossings += 1
                launching = previous[1]
                good = (step == (launching + 1) % 4 and len(latches) == 1
                        and latches[0][1] == launching
                        and design.masters[latches[0][0]].startswith("DLL"))
                if not good:
                    faults += 1
                    note("chain %d: %s (phase %d) to %s (phase %d) through %s" % (
                        chain, previous[0], launching, name, step,
                        ", ".join("%s on phase %d" % latch for latch in latches) or "no lockup latch"))
            previous = (name, step)
            latches = []
    # Each chain crosses from phase 0 to 1, 1 to 2 and 2 to 3 once.
    note("%d phase crossings, %d faults" % (crossings, faults))
    results.append(("lockup_crossings", faults, 0, faults == 0 and crossings == 3 * CHAINS))
    results.append(("chain_order", misordered, 0, misordered == 0))

    registers = [name for name in design.masters if design.kind(name) == "flop"]
    off_chain = [name for name in registers if name not in on_chain and not re.search(args.top_unscanned, name)]
    for name in off_chain[:5]:
        note("off every chain: %s (%s)" % (name, design.masters[name]))
    results.append(("top_flops_off_chain", len(off_chain), 0, not off_chain))


# DEF
def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise Unjudged("%s has no UNITS line" % path)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unjudged("%s has no COMPONENTS section" % path)
    components = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise Unjudged("unparsed component in %s: %s" % (path, statement.strip()[:60]))
        status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), "UNPLACED")
        location = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if status != "UNPLACED" and not location:
            raise Unjudged("unparsed placement in %s: %s" % (path, statement.strip()[:60]))
        components.append({"name": words[1], "master": words[2], "status": status,
                           "x": int(location.group(1)) if location else 0,
                           "y": int(location.group(2)) if location else 0,
                           "orient": location.group(3) if location else "N"})
    nets = {}
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if section:
        for statement in section.group(1).split(";"):
            words = statement.split()
            if words and words[0] == "-":
                nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+ ROUTED")[0])
    return {"units": int(units.group(1)), "components": components, "nets": nets}


def level_cells(layout, masters, slice_master, level):
    """Counted cells of one level, and the number of slice instances placed in it."""
    counted = []
    slices = 0
    for component in layout["components"]:
        master = component["master"]
        if master == slice_master:
            slices += 1
            continue
        lef = masters.get(master)
        if lef is None:
            raise Unjudged("%s: master %s is in no LEF given" % (level, master))
        if lef["class"].startswith("BLOCK"):
            raise Unjudged("%s: block %s is not the slice" % (level, master))
        if lef["class"] in PHYSICAL_CLASSES or PHYSICAL_NAMES.match(master):
            continue
        if component["status"] not in ("PLACED", "FIXED"):
            raise Unjudged("%s: %s is not placed" % (level, component["name"]))
        counted.append(component)
    if not counted:
        raise Unjudged("%s: no standard cells" % level)
    return counted, slices


def clock_tree_built(layout, level):
    if not layout["nets"]:
        raise Unjudged("the DEF has no NETS section")
    widest = 0
    for members in layout["nets"].values():
        widest = max(widest, sum(1 for _, pin in members if pin in CLOCK_PINS))
    note("%s: at most %d clock pins on one net" % (level, widest))
    return widest <= TREE_FANOUT


def check_layouts(args, masters, results):
    layouts = {}
    levels = {}
    for level, path in (("slice", args.slice_def), ("top", args.top_def)):
        if not path:
            note("%s: no DEF given" % level)
            continue
        try:
            layouts[level] = read_def(path)
            cells, slices = level_cells(layouts[level], masters, args.slice_master, level)
            levels[level] = (layouts[level], cells, slices)
        except (Unjudged, OSError) as reason:
            note("%s: %s" % (level, reason))

    wanted = set(args.check)
    if "slvt_share_pct" in wanted:
        shares = {}
        for level in ("slice", "top"):
            if level not in levels:
                results.append(("slvt_share_pct_" + level, None, SLVT_LIMIT, False))
                continue
            cells = levels[level][1]
            slvt = sum(1 for cell in cells if cell["master"].endswith(SLVT_SUFFIX))
            shares[level] = (slvt, len(cells))
            note("%s: %d SLVT of %d standard cells" % (level, slvt, len(cells)))
            share = 100.0 * slvt / len(cells)
            results.append(("slvt_share_pct_" + level, round(share, 2), SLVT_LIMIT, share <= SLVT_LIMIT))
        if len(shares) == 2:
            copies = levels["top"][2]
            slvt = copies * shares["slice"][0] + shares["top"][0]
            total = copies * shares["slice"][1] + shares["top"][1]
            note("whole design: %d slices, %d SLVT of %d standard cells" % (copies, slvt, total))
            share = 100.0 * slvt / total
            results.append(("slvt_share_pct", round(share, 2), SLVT_LIMIT, share <= SLVT_LIMIT and copies == 8))
        else:
            results.append(("slvt_share_pct", None, SLVT_LIMIT, False))

    if "hold_buffer_area_pct" in wanted:
        areas = {}
        for level in ("slice", "top"):
            if level not in levels:
                results.append(("hold_buffer_area_pct_" + level, None, HOLD_LIMIT, False))
                continue
            layout, cells, _ = levels[level]
            hold = [cell for cell in cells if re.search(args.hold_pattern, cell["name"].split("/")[-1])]
            area = sum(cell_area(masters, cell["master"]) for cell in cells)
            hold_area = sum(cell_area(masters, cell["master"]) for cell in hold)
            note("%s: %d hold buffers, %.1f of %.1f um2" % (level, len(hold), hold_area, area))
            try:
                if not hold and not clock_tree_built(layout, level):
                    raise Unjudged("no clock tree in this DEF, so hold repair has not run")
            except Unjudged as reason:
                note("%s: %s" % (level, reason))
                results.append(("hold_buffer_area_pct_" + level, None, HOLD_LIMIT, False))
                continue
            areas[level] = (hold_area, area)
            share = 100.0 * hold_area / area
            results.append(("hold_buffer_area_pct_" + level, round(share, 2), HOLD_LIMIT, share < HOLD_LIMIT))
        if len(areas) == 2:
            copies = levels["top"][2]
            hold_area = copies * areas["slice"][0] + areas["top"][0]
            area = copies * areas["slice"][1] + areas["top"][1]
            share = 100.0 * hold_area / area
            results.append(("hold_buffer_area_pct", round(share, 2), HOLD_LIMIT, share < HOLD_LIMIT and copies == 8))
        else:
            results.append(("hold_buffer_area_pct", None, HOLD_LIMIT, False))

    if "placed_cells" in wanted:
        for level in ("slice", "top"):
            limit = PLACED_LIMITS[level]
            if level not in levels:
                results.append(("placed_cells_" + level, None, limit, False))
                continue
            count = len(levels[level][1])
            note("%s: %d placed standard cells" % (level, count))
            results.append(("placed_cells_" + level, count, limit, count <= limit))

    if "channel_um" in wanted:
        try:
            if "top" not in layouts:
                raise Unjudged("no top DEF")
            results.append(channel(layouts["top"], masters, args.slice_master))
        except Unjudged as reason:
            note("channel_um: %s" % reason)
            results.append(("channel_um", None, CHANNEL_LIMIT, False))


def cell_area(masters, master):
    width, height = masters[master]["size"]
    return width * height


def channel(layout, masters, slice_master):
    lef = masters.get(slice_master)
    if lef is None or lef["size"] is None:
        raise Unjudged("no LEF size for %s" % slice_master)
    scale = float(layout["units"])
    boxes = []
    for component in layout["components"]:
        if component["master"] != slice_master:
            continue
        if component["status"] not in ("PLACED", "FIXED"):
            raise Unjudged("%s is not placed" % component["name"])
        width, height = lef["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = component["x"] / scale, component["y"] / scale
        boxes.append((component["name"], left, bottom, left + width, bottom + height))
    if len(boxes) != len(SLICE_ORDER):
        raise Unjudged("%d slices placed, not %d" % (len(boxes), len(SLICE_ORDER)))

    widest = 0.0
    overlaps = []
    for name, left, bottom, right, top in boxes:
        above = [other for other in boxes if other[0] != name and other[1] < right and other[3] > left and other[2] >= bottom]
        for other in boxes:
            if other[0] < name and other[1] < right and other[3] > left and other[2] < top and other[4] > bottom:
                overlaps.append((name, other[0]))
        if above:
            nearest = min(above, key=lambda other: other[2])
            gap = nearest[2] - top
            note("channel %s to %s: %.3f um" % (name, nearest[0], gap))
            widest = max(widest, gap)
    for pair in overlaps:
        note("slices overlap: %s and %s" % pair)
    return ("channel_um", round(widest, 3), CHANNEL_LIMIT, widest <= CHANNEL_LIMIT and not overlaps)


# MAIN
KEYS = ["slvt_share_pct", "hold_buffer_area_pct", "placed_cells", "channel_um", "chains", "lockups"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-def")
    parser.add_argument("--top-def")
    parser.add_argument("--lef", action="append", default=[], help="cell and slice LEF, repeated")
    parser.add_argument("--liberty", action="append", default=[], help="cell Liberty, repeated")
    parser.add_argument("--slice-netlist", action="append", default=[])
    parser.add_argument("--top-netlist", action="append", default=[])
    parser.add_argument("--slice-master", default="iq_slice")
    parser.add_argument("--top-module", default="iq_top")
    parser.add_argument("--clock-port", default="clk_core")
    parser.add_argument("--hold-pattern", default=r"^hold\d+$")
    parser.add_argument("--phase-register", default=r"shift_phase\[(\d)\]")
    parser.add_argument("--scan-enable-register", default=r"^u_test\.scan_enable",
                        help="registers that drive the scan-enable pins, 1 in shift mode")
    parser.add_argument("--unscanned", default="^$", help="slice registers allowed off the chains")
    parser.add_argument("--top-unscanned",
                        default=r"^u_test\.(shift_phase|scan_phase|scan_enable|u_clock_mux_fabric\.(u_release|released))"
                        r"|first_stage",
                        help="top registers allowed off the chains")
    parser.add_argument("--chain-report", help="lengths and inversions of the slice's chains")
    parser.add_argument("--top-chain-report", help="lengths and inversions of the top's chains")
    parser.add_argument("--check", action="append", choices=KEYS, help="default: every check")
    args = parser.parse_args()
    args.check = args.check or KEYS

    results = []
    masters = read_lef(args.lef) if args.lef else {}
    cells = {}
    functions = None

    def liberty():
        nonlocal cells, functions
        if functions is None:
            if not args.liberty:
                raise Unjudged("no Liberty given")
            cells = read_liberty(args.liberty)
            functions = Functions(cells)
        return cells, functions

    layout_checks = {"slvt_share_pct", "hold_buffer_area_pct", "placed_cells", "channel_um"} & set(args.check)
    if layout_checks:
        if not masters:
            note("no LEF given")
            for key in sorted(layout_checks):
                results.append((key, None, None, False))
        else:
            check_layouts(args, masters, results)

    if "chains" in args.check:
        try:
            if not args.slice_netlist:
                raise Unjudged("no slice netlist")
            cells, functions = liberty()
            modules = read_netlists(args.slice_netlist)
            design = Design(modules, args.slice_master, cells, masters)
            check_chains(design, functions, args.unscanned, args.chain_report, {}, results)
        except (Unjudged, ValueError, OSError) as reason:
            note("chains: %s" % reason)
            for key, limit in (("chain_count", CHAINS), ("chain_balance_pct", BALANCE_LIMIT), ("scan_flops_off_chain", 0)):
                if not any(result[0] == key for result in results):
                    results.append((key, None, limit, False))

    if "lockups" in args.check:
        try:
            if not args.top_netlist:
                raise Unjudged("no top netlist")
            cells, functions = liberty()
            modules = read_netlists(args.top_netlist + args.slice_netlist)
            block_chains = block_chain_table(modules, cells, functions, [args.slice_master])
            design = Design(modules, args.top_module, cells, masters)
            check_lockups(design, functions, args, block_chains, results)
            if args.top_chain_report:
                top_report(design, functions, block_chains, args)
        except (Unjudged, ValueError, OSError) as reason:
            note("lockups: %s" % reason)
            for key in ("slice_phases", "lockup_crossings", "chain_order", "top_flops_off_chain"):
                if not any(result[0] == key for result in results):
                    results.append((key, None, 0, False))

    failed = 0
    for key, value, limit, passed in results:
        shown = "-" if value is None else value
        print("%s %s %s %s" % (key, shown, "-" if limit is None else limit, "PASS" if passed else "FAIL"))
        failed += not passed
    return 1 if failed or not results else 0


def top_report(design, functions, block_chains, args):
    lines = []
    for chain in range(CHAINS):
        elements, inversions, fault = trace_chain(design, functions, chain, block_chains)
        if fault:
            raise Unjudged("no chain report: %s" % fault)
        if any(element[0] == "block" and element[2] is None for element in elements):
            raise Unjudged("no chain report: the slice's netlist was not given")
        length = sum(1 for element in elements if element[0] == "flop")
        length += sum(element[2] for element in elements if element[0] == "block")
        lines.append("chain %d length %d inversions %d" % (chain, length, inversions))
    with open(args.top_chain_report, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
