#!/usr/bin/env python3
import argparse
import bisect
import re
import sys


class ViewError(Exception):
    pass


# LIBERTY
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(path):
    with open(path) as stream:
        text = stream.read()
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ViewError("%s:%d: unreadable text %r" % (path, line, text[position:position + 20]))
        token = match.group()
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    return tokens


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    tokens = liberty_tokens(path)
    position = 0

    def fail(message):
        line = tokens[min(position, len(tokens) - 1)][1] if tokens else 0
        raise ViewError("%s:%d: %s" % (path, line, message))

    def peek():
        if position >= len(tokens):
            fail("file ends early")
        return tokens[position][0]

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail("file ends early")
        token = tokens[position][0]
        if expected is not None and token != expected:
            fail("expected %r, found %r" % (expected, token))
        position += 1
        return token

    def arguments():
        take("(")
        values = []
        while peek() != ")":
            values.append(unquote(take()))
            if peek() == ",":
                take(",")
        take(")")
        return values

    def body(group):
        take("{")
        while peek() != "}":
            name = take()
            if peek() == ":":
                take(":")
                value = take()
                if value in "(){}:;,":
                    fail("attribute %s has no value" % name)
                take(";")
                group.attributes[name] = unquote(value)
            elif peek() == "(":
                line = tokens[position][1]
                values = arguments()
                if peek() == ";":
                    take(";")
                    group.complex.setdefault(name, []).append(values)
                elif peek() == "{":
                    child = Group(name, values, line)
                    body(child)
                    group.groups.append(child)
                else:
                    fail("expected ';' or '{' after %s(...)" % name)
            else:
                fail("unexpected %r after %s" % (peek(), name))
        take("}")

    if take() != "library":
        fail("the file is not a Liberty library")
    library = Group("library", arguments(), tokens[0][1])
    body(library)
    if position != len(tokens):
        fail("text after the library group")
    return library


def numbers(text, where):
    try:
        return [float(value) for value in text.replace("\\", "").split(",")]
    except ValueError:
        raise ViewError("%s: bad number list %r" % (where, text))


class Table:
    def __init__(self, variables, indices, values, where):
        self.variables = variables
        self.indices = indices
        self.values = values
        self.where = where
        shape = [len(index) for index in indices]
        if any(later <= earlier for index in indices for earlier, later in zip(index, index[1:])):
            raise ViewError("%s: an index does not rise" % where)
        if len(variables) != len(indices):
            raise ViewError("%s: %d variables and %d indices" % (where, len(variables), len(indices)))
        if len(indices) == 1:
            if len(values) != 1 or len(values[0]) != shape[0]:
                raise ViewError("%s: values do not fit the index" % where)
        elif len(indices) == 2:
            if len(values) != shape[0] or any(len(row) != shape[1] for row in values):
                raise ViewError("%s: values do not fit the indices" % where)
        elif indices:
            raise ViewError("%s: tables of %d variables are not read" % (where, len(indices)))

    def lookup(self, point):
        """Linear within the table and beyond its edges, as a timer reads it."""
        if not self.indices:
            return self.values[0][0]
        try:
            coordinates = [point[variable] for variable in self.variables]
        except KeyError as missing:
            raise ViewError("%s: no value for table variable %s" % (self.where, missing))

        def segment(index, value):
            if len(index) == 1:
                return 0, 0, 0.0
            upper = min(max(bisect.bisect_right(index, value), 1), len(index) - 1)
            lower = upper - 1
            return lower, upper, (value - index[lower]) / (index[upper] - index[lower])

        if len(self.indices) == 1:
            lower, upper, weight = segment(self.indices[0], coordinates[0])
            row = self.values[0]
            return row[lower] + weight * (row[upper] - row[lower])
        low1, high1, weight1 = segment(self.indices[0], coordinates[0])
        low2, high2, weight2 = segment(self.indices[1], coordinates[1])
        rows = self.values

        def along(row):
            return rows[row][low2] + weight2 * (rows[row][high2] - rows[row][low2])

        return along(low1) + weight1 * (along(high1) - along(low1))


def model_tables(library):
    templates = {}
    for template in library.children("lu_table_template"):
        name = template.arguments[0]
        variables = [template.attributes[key] for key in ("variable_1", "variable_2", "variable_3")
                     if key in template.attributes]
        indices = []
        for key in ("index_1", "index_2", "index_3"):
            if key in template.complex:
                indices.append(numbers(template.complex[key][0][0], "template %s" % name))
        templates[name] = (variables, indices)
    templates["scalar"] = ([], [])
    return templates


def read_table(group, templates, where):
    name = group.arguments[0] if group.arguments else "scalar"
    if name not in templates:
        raise ViewError("%s: unknown template %s" % (where, name))
    variables, indices = templates[name]
    indices = list(indices)
    for number, key in enumerate(("index_1", "index_2", "index_3")):
        if key in group.complex:
            if number >= len(indices):
                raise ViewError("%s: %s beyond the template" % (where, key))
            indices[number] = numbers(group.complex[key][0][0], where)
    if "values" not in group.complex:
        raise ViewError("%s: table without values" % where)
    values = [numbers(row, where) for row in group.complex["values"][0]]
    return Table(variables, indices, values, where)


CONSTRAINTS = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
               "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall")}
EDGES = {"rising_edge": "rise", "falling_edge": "fall"}
UNCOMPARED = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


def read_model(path):
    """Ports and arcs of the model's one cell, keyed by kind, port, clock, edge and transition."""
    library = parse_liberty(path)
    templates = model_tables(library)
    cells = library.children("cell")
    if len(cells) != 1:
        raise ViewError("%s: %d cells, one expected" % (path, len(cells)))
    cell = cells[0]
    pins = []
    for group in cell.groups:
        if group.kind == "pin":
            pins.append((group, None))
        elif group.kind == "bus":
            pins.extend((pin, group.attributes.get("direction")) for pin in group.children("pin"))
    ports = {}
    arcs = {}
    uncompared = 0
    for pin, bus_direction in pins:
        name = pin.arguments[0]
        direction = pin.attributes.get("direction", bus_direction)
        if direction not in ("input", "output"):
            raise ViewError("%s: pin %s has direction %s" % (path, name, direction))
        if name in ports:
            raise ViewError("%s: pin %s is given twice" % (path, name))
        ports[name] = "clock" if pin.attributes.get("clock") == "true" else direction
        capacitance = {rf: float(pin.attributes.get(rf + "_capacitance", pin.attributes.get("capacitance", 0)))
                       for rf in ("rise", "fall")}
        delays = {}
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            where = "%s: pin %s, %s arc (line %d)" % (path, name, kind, timing.line)
            if kind in UNCOMPARED:
                uncompared += 1
                continue
            clock = timing.attributes.get("related_pin")
            if not clock:
                raise ViewError("%s has no related pin" % where)
            if kind in CONSTRAINTS:
                check, edge = CONSTRAINTS[kind]
                for transition in ("rise", "fall"):
                    for table in timing.children(transition + "_constraint"):
                        arcs[(check, name, clock, edge, transition)] = (read_table(table, templates, where), None)
            elif kind in EDGES:
                delays.setdefault((clock, EDGES[kind]), []).append((timing, where))
            else:
                raise ViewError("%s: no measurement on the layout stands for it" % where)
        for (clock, edge), groups in delays.items():
            early = [group for group in groups if "sdf_cond" in group[0].attributes]
            late = [group for group in groups if "sdf_cond" not in group[0].attributes]
            if len(late) != 1 or len(early) > 1:
                raise ViewError("%s: pin %s has %d late and %d early arcs from %s" %
                                (path, name, len(late), len(early), clock))
            # A single group stands for both the early and the late times.
            for side, (timing, where) in (("delay_max", late[0]), ("delay_min", (early or late)[0])):
                for transition in ("rise", "fall"):
                    for table in timing.children("cell_" + transition):
                        arcs[(side, name, clock, edge, transition)] = (read_table(table, templates, where),
                                                                       capacitance[transition])
    return cell.arguments[0], ports, arcs, uncompared


# LAYOUT TIMES
def read_times(path):
    measured = {}
    points = {}
    ports = {}
    supplies = []
    corner = None
    finished = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            where = "%s:%d" % (path, number)
            if not fields:
                continue
            if finished:
                raise ViewError("%s: text after the end line" % where)
            kind = fields[0]
            try:
                if kind == "corner" and len(fields) == 2:
                    corner = fields[1]
                elif kind == "port" and len(fields) == 3 and fields[2] in ("input", "output", "clock"):
                    ports[fields[1]] = fields[2]
                elif kind == "port" and len(fields) == 3 and fields[2] in ("power", "ground"):
                    supplies.append(fields[1])
                elif kind == "point" and len(fields) == 5:
                    points[int(fields[1])] = tuple(float(value) for value in fields[2:])
                elif kind in ("setup", "hold", "delay_max", "delay_min") and len(fields) == 7 \
                        and fields[4] in ("rise", "fall") and fields[5] in ("rise", "fall"):
                    point = int(fields[1])
                    measured[(point, kind, fields[2], fields[3], fields[4], fields[5])] = float(fields[6])
                elif kind == "done" and len(fields) == 1:
                    finished = True
                else:
                    raise ValueError
            except ValueError:
                raise ViewError("%s: unread line: %s" % (where, line.strip()))
    if not finished:
        raise ViewError("%s: no end line, the measurement did not finish" % path)
    if not points or not ports or not measured:
        raise ViewError("%s: no points, ports or times" % path)
    for key in measured:
        if key[0] not in points:
            raise ViewError("%s: times of point %d, which is not defined" % (path, key[0]))
    return corner, points, ports, measured, supplies


# MODEL AGAINST LAYOUT
KINDS = ("setup", "hold", "delay_max", "delay_min")


def compare_model(arguments):
    lines = []
    failures = []
    name, model_ports, arcs, uncompared = read_model(arguments.liberty)
    corner, points, layout_ports, measured, supplies = read_times(arguments.times)
    if corner != arguments.corner:
        raise ViewError("%s holds corner %s, not %s" % (arguments.times, corner, arguments.corner))
    lines.append("model %s of %s, corner %s: %d pins, %d arcs compared, %d clock arcs not compared"
                 % (arguments.liberty, name, corner, len(model_ports), len(arcs), uncompared))
    lines.append("tolerance %.1f ps or %.1f%% of the layout's figure, whichever is larger"
                 % (arguments.tolerance_ps, arguments.tolerance_percent))
    if supplies:
        lines.append("supply ports of the layout, not compared: %s" % " ".join(sorted(supplies)))

    # Ports on both sides
    for port in sorted(set(model_ports) | set(layout_ports)):
        if port not in model_ports:
            failures.append("port %s of the layout is not in the model" % port)
        elif port not in layout_ports:
            failures.append("pin %s of the model is not a port of the layout" % port)
        elif model_ports[port] != layout_ports[port]:
            failures.append("port %s is %s in the model and %s in the layout"
                            % (port, model_ports[port], layout_ports[port]))

    # Arcs on both sides, at every point
    for point in sorted(points):
        clock_slew, data_slew, load = points[point]
        lines.append("point %d: clock port slew %g ps, data port slew %g ps, external load %g fF"
                     % (point, clock_slew, data_slew, load))
        worst = {kind: None for kind in KINDS}
        counts = {kind: 0 for kind in KINDS}
        misses = {kind: 0 for kind in KINDS}
        keys = {key[1:] for key in measured if key[0] == point} | set(arcs)
        for key in sorted(keys):
            kind, port, clock, edge, transition = key
            label = "%s %s from %s %s, %s" % (kind, port, clock, edge, transition)
            if key not in arcs:
                failures.append("point %d: %s is on the layout and not in the model" % (point, label))
                continue
            if (point,) + key not in measured:
                failures.append("point %d: %s is in the model and not on the layout" % (point, label))
                continue
            table, capacitance = arcs[key]
            if kind in ("setup", "hold"):
                lookup = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew}
            else:
                lookup = {"input_net_transition": clock_slew,
                          "total_output_net_capacitance": load + capacitance}
            model = table.lookup(lookup)
            layout = measured[(point,) + key]
            difference = model - layout
            limit = max(arguments.tolerance_ps, arguments.tolerance_percent / 100 * abs(layout))
            counts[kind] += 1
            if worst[kind] is None or abs(difference) > abs(worst[kind][0]):
                worst[kind] = (difference, label, model, layout)
            if abs(difference) > limit:
                misses[kind] += 1
                failures.append("point %d: %s: model %.2f ps, layout %.2f ps, off by %+.2f ps, allowed %.2f"
                                % (point, label, model, layout, difference, limit))
        for kind in KINDS:
            if worst[kind] is None:
                failures.append("point %d: no %s arc compared" % (point, kind))
                continue
            difference, label, model, layout = worst[kind]
            lines.append("  %-9s %4d arcs, %3d outside, worst %+7.2f ps (%s: model %.2f, layout %.2f)"
                         % (kind, counts[kind], misses[kind], difference, label, model, layout))
    return lines, failures


# ABSTRACT AGAINST GDS
def layer_map(path):
    """LEF layer names of the kit's GDS pin and label layers, from its KLayout technology."""
    with open(path) as stream:
        text = stream.read()
    pins = {}
    labels = {}
    for name, purpose, layer, datatype in re.findall(r"'(\w+)\.(PIN|LABEL) : (\d+)/(\d+)'", text):
        (pins if purpose == "PIN" else labels)[name] = (int(layer), int(datatype))
    if not pins or not set(pins) <= set(labels):
        raise ViewError("%s: no pin and label layers in its LEF/DEF layer map" % path)
    return pins, {name: labels[name] for name in pins}


def read_lef(path):
    """The one macro of a LEF abstract: its size, origin and pins."""
    with open(path) as stream:
        text = stream.read()
    statements = re.findall(r"[^;\n]*(?:;|\n)", text)
    macro = None
    pin = None
    layer = None
    depth = []
    for raw in statements:
        words = raw.replace(";", " ").split()
        if not words or words[0] == "#":
            continue
        keyword = words[0]
        if macro is None:
            if keyword == "MACRO":
                if len(words) != 2:
                    raise ViewError("%s: bad MACRO line: %s" % (path, raw.strip()))
                macro = {"name": words[1], "size": None, "origin": (0.0, 0.0), "foreign": None, "pins": {}}
                depth = ["MACRO"]
            continue
        if not depth:
            if keyword == "MACRO":
                raise ViewError("%s: more than one macro" % path)
            continue
        place = depth[-1]
        if place == "MACRO":
            if keyword == "END" and words[1:] == [macro["name"]]:
                depth.pop()
            elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN" and len(words) == 3:
                macro["origin"] = (float(words[1]), float(words[2]))
            elif keyword == "FOREIGN":
                macro["foreign"] = (words[1], float(words[2]) if len(words) > 2 else 0.0,
                                    float(words[3]) if len(words) > 3 else 0.0)
            elif keyword in ("CLASS", "SYMMETRY", "SITE"):
                pass
            elif keyword == "PIN" and len(words) == 2:
                pin = {"name": words[1], "use": "SIGNAL", "direction": None, "shapes": []}
                macro["pins"][words[1]] = pin
                depth.append("PIN")
            elif keyword == "OBS":
                depth.append("OBS")
            else:
                raise ViewError("%s: unread line in the macro: %s" % (path, raw.strip()))
        elif place == "PIN":
            if keyword == "END" and words[1:] == [pin["name"]]:
                depth.pop()
            elif keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "SHAPE":
                pass
            elif keyword == "PORT":
                layer = None
                depth.append("PORT")
            else:
                raise ViewError("%s: unread line in pin %s: %s" % (path, pin["name"], raw.strip()))
        elif place == "PORT":
            if keyword == "END":
                depth.pop()
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and len(words) == 5:
                if layer is None:
                    raise ViewError("%s: pin %s has a shape before its layer" % (path, pin["name"]))
                x1, y1, x2, y2 = (float(value) for value in words[1:])
                pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif keyword == "VIA" or keyword == "POLYGON" or keyword == "CLASS":
                if pin["use"] == "SIGNAL":
                    raise ViewError("%s: signal pin %s has a %s, which is not compared"
                                    % (path, pin["name"], keyword))
            else:
                raise ViewError("%s: unread line in pin %s: %s" % (path, pin["name"], raw.strip()))
        elif place == "OBS":
            if keyword == "END":
                depth.pop()
    if macro is None:
        raise ViewError("%s: no macro" % path)
    if depth:
        raise ViewError("%s: macro %s does not end" % (path, macro["name"]))
    if macro["size"] is None:
        raise ViewError("%s: macro %s has no size" % (path, macro["name"]))
    return macro


def compare_abstract(arguments):
    import klayout.db as db

    lines = []
    failures = []
    macro = read_lef(arguments.lef)
    pin_layers, label_layers = layer_map(arguments.layer_map)
    layout = db.Layout()
    layout.read(arguments.gds)
    cell = layout.cell(macro["name"])
    if cell is None:
        raise ViewError("%s has no cell %s" % (arguments.gds, macro["name"]))
    tops = [top.name for top in layout.top_cells()]
    if tops != [macro["name"]]:
        failures.append("top cells of the GDS are %s, not %s alone" % (" ".join(tops), macro["name"]))
    step = max(arguments.grid, layout.dbu)

    # Outline
    box = cell.dbbox()
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    foreign = macro["foreign"]
    lines.append("abstract %s: macro %s, %.3f by %.3f um, origin %g %g; GDS %s: %.3f by %.3f um at %.3f %.3f"
                 % (arguments.lef, macro["name"], width, height, origin_x, origin_y, arguments.gds,
                    box.width(), box.height(), box.left, box.bottom))
    if foreign is None or foreign[0] != macro["name"] or foreign[1:] != (0.0, 0.0):
        failures.append("macro %s has FOREIGN %s, not its own cell at 0 0" % (macro["name"], foreign))
    if abs(box.width() - width) > step or abs(box.height() - height) > step:
        failures.append("macro size %.3f by %.3f um differs from %.3f by %.3f um of the GDS cell"
                        % (width, height, box.width(), box.height()))
    if abs(box.left + origin_x) > step or abs(box.bottom + origin_y) > step:
        failures.append("macro origin %g %g does not put the GDS cell's corner %.3f %.3f at 0 0"
                        % (origin_x, origin_y, box.left, box.bottom))

    # Pins of the GDS: labels and pin shapes of the top cell alone
    gds_pins = {}
    unlabelled = 0
    for layer_name, (layer, datatype) in sorted(pin_layers.items()):
        label_index = layout.find_layer(*label_layers[layer_name])
        pin_index = layout.find_layer(layer, datatype)
        shapes = db.Region(cell.shapes(pin_index)) if pin_index is not None else db.Region()
        shapes.merged_semantics = False
        labelled = db.Region()
        if label_index is not None:
            for shape in cell.shapes(label_index).each(db.Shapes.STexts):
                text = shape.text
                point = db.Point(text.x, text.y)
                covering = shapes.interacting(db.Region(db.Box(point, point).enlarged(1, 1)))
                gds_pins.setdefault(text.string, []).append((layer_name, covering))
                labelled += covering
        unlabelled += (shapes - labelled).count()
    if unlabelled:
        failures.append("%d pin shapes of the GDS have no label" % unlabelled)

    # Signal pins of the abstract against the GDS
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("SIGNAL", "CLOCK")}
    supplies = sorted(set(macro["pins"]) - set(signals))
    matched = 0
    exact = 0
    for name, pin in sorted(signals.items()):
        if not pin["shapes"]:
            failures.append("LEF pin %s has no shape" % name)
            continue
        if name not in gds_pins:
            failures.append("LEF pin %s has no label in the GDS" % name)
            continue
        for layer_name, x1, y1, x2, y2 in pin["shapes"]:
            rectangle = db.Region(db.DBox(x1, y1, x2, y2).to_itype(layout.dbu))
            covering = [region for label_layer, region in gds_pins[name] if label_layer == layer_name]
            if not covering:
                failures.append("LEF pin %s is on %s, and its GDS label is on %s"
                                % (name, layer_name, " ".join(sorted({entry[0] for entry in gds_pins[name]}))))
            elif not any((rectangle - region).is_empty() for region in covering):
                failures.append("LEF pin %s on %s at %.3f %.3f %.3f %.3f is not inside its GDS pin shape"
                                % (name, layer_name, x1, y1, x2, y2))
            else:
                matched += 1
                if any((rectangle ^ region).is_empty() for region in covering):
                    exact += 1
    for name in sorted(set(gds_pins) - set(macro["pins"])):
        failures.append("GDS pin %s on %s is not in the LEF" % (name, gds_pins[name][0][0]))
    lines.append("pins: %d signal pins in the LEF, %d labelled in the GDS, %d LEF shapes inside their GDS pin "
                 "shape, %d of them the same rectangle" % (len(signals), len(gds_pins), matched, exact))
    lines.append("supply pins of the LEF, not labelled in the GDS and not compared: %s" % " ".join(supplies))
    return lines, failures


# REPORT
def main():
    parser = argparse.ArgumentParser(description="Compare the top's timing model and abstract with its layout.")
    commands = parser.add_subparsers(dest="command", required=True)
    model = commands.add_parser("model", help="Liberty arcs against port times measured on the layout")
    model.add_argument("--liberty", required=True)
    model.add_argument("--times", required=True, help="written by flow/iq_top/compare_model.tcl")
    model.add_argument("--corner", required=True)
    model.add_argument("--tolerance-ps", type=float, required=True)
    model.add_argument("--tolerance-percent", type=float, required=True)
    abstract = commands.add_parser("abstract", help="LEF pins and outline against the GDS")
    abstract.add_argument("--lef", required=True)
    abstract.add_argument("--gds", required=True)
    abstract.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
    abstract.add_argument("--grid", type=float, default=0.001, help="largest coordinate difference, um")
    for command in (model, abstract):
        command.add_argument("--report", required=True)
        command.add_argument("--name", required=True, help="name on the result line")
    arguments = parser.parse_args()

    try:
        if arguments.command == "model":
            lines, failures = compare_model(arguments)
        else:
            lines, failures = compare_abstract(arguments)
    except (ViewError, OSError, RuntimeError, ValueError, KeyError, IndexError) as error:
        lines, failures = [], ["cannot compare: %s" % error]
    shown = failures[:40]
    if len(failures) > len(shown):
        shown.append("and %d more" % (len(failures) - len(shown)))
    result = "VIEWS %s %s" % ("FAIL" if failures else "PASS", arguments.name)
    if failures:
        result += ": %d misses" % len(failures)
    text = "\n".join(lines + ["MISS " + failure for failure in shown] + [result]) + "\n"
    with open(arguments.report, "w") as stream:
        stream.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
