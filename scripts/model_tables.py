#!/usr/bin/env python3
"""Input check tables of the top's timing model, from the timer.

The layout tool's model writer gives each input's setup and hold check a table
over the clock port's slew (index_1) and the data port's slew (index_2), but
its tables grow more slowly with the data port's slew than the timer's checks
on inputs whose pin lies far from the first cell (the wire adds its own slew).
This script keeps the writer's model and fills each check table with the
margins that the timer gives at the table's index points
(flow/iq_top/model_slews.tcl), on the writer's index values and any slews
added to them. A check that the timer gives for an input against a clock that
the model already checks it against, and that the writer left out, is added
as a table of its own on the same template: the writer leaves out the checks
of scan_mode against the rising edge of clk_fabric at the fabric clock mux,
which the layout holds.

  points  MODEL OUT [--add SLEW ...]
          the points to time: every pair of a clock slew of each clock's
          index and a data slew of each checked input's index, with each
          added slew put into every index whose range holds it; the file
          lists the indices and, for each point, the slew of every port
  tables  MODEL POINTS MARGINS OUT
          the model with every check table filled at the indices of the
          points file, its templates given those indices, and every check
          of the margins that the writer left out added

Anything that does not fit (a check without a margin, a margin of an input
against a clock that the model has no check table for, an index that differs
between the checks of one port or one clock, a template that another kind of
table shares, a table of another shape, a file that ends early) stops the
script with an error and no output.
"""
import argparse
import os
import re
import sys


class ModelError(Exception):
    pass


CHECK_TYPES = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
               "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall")}
TIMING_TYPES = {value: key for key, value in CHECK_TYPES.items()}

TEMPLATE = re.compile(r'^\s*lu_table_template\((\S+)\)\s*\{\s*$')
PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{\s*$')
TIMING = re.compile(r'^\s*timing\(\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$')
INDEX = re.compile(r'^\s*(index_[12])\("([^"]*)"\);\s*$')
CONSTRAINT = re.compile(r'^\s*(rise|fall)_constraint\((\S+)\)\s*\{\s*$')
VALUES_START = re.compile(r'^\s*values\(')
TABLE = re.compile(r'^\s*\w+\((\w+)\)\s*\{\s*$')


def numbers(text, where):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        raise ModelError("%s: bad number list %r" % (where, text))


class Model:
    """The writer's model, read line by line: its templates and its check tables.

    Each check table is kept with the span of lines that holds its values, so
    that the text can be written back with those lines alone replaced."""

    def __init__(self, path):
        self.path = path
        with open(path) as stream:
            self.lines = stream.read().split("\n")
        self.templates = {}
        self.tables = []
        self.kept = {}
        self.references = {}
        self.pin_ends = {}
        self.read()

    def where(self, number):
        return "%s:%d" % (self.path, number + 1)

    def read(self):
        lines = self.lines
        number = 0
        pin = None
        timing = None
        depth = 0
        pin_depth = timing_depth = None
        while number < len(lines):
            line = lines[number]
            match = TEMPLATE.match(line)
            if match:
                name = match.group(1)
                template = {}
                number += 1
                while number < len(lines) and lines[number].strip() != "}":
                    attribute = ATTRIBUTE.match(lines[number])
                    index = INDEX.match(lines[number])
                    if attribute:
                        template[attribute.group(1)] = attribute.group(2)
                    elif index:
                        template[index.group(1)] = numbers(index.group(2), self.where(number))
                        template[index.group(1) + "_line"] = number
                    else:
                        raise ModelError("%s: unread template line %r" % (self.where(number), lines[number]))
                    number += 1
                if number == len(lines):
                    raise ModelError("%s: file ends early" % self.where(number - 1))
                self.templates[name] = template
                number += 1
                continue
            match = PIN.match(line)
            if match:
                pin = match.group(1)
                pin_depth = depth
            elif TIMING.match(line):
                if pin is None:
                    raise ModelError("%s: timing group outside a pin" % self.where(number))
                timing = {"pin": pin, "line": number, "indent": re.match(r'\s*', line).group()}
                timing_depth = depth
            elif timing is not None and depth == timing_depth + 1 and ATTRIBUTE.match(line):
                attribute = ATTRIBUTE.match(line)
                timing[attribute.group(1)] = attribute.group(2)
            reference = TABLE.match(line)
            if reference and not CONSTRAINT.match(line):
                self.references.setdefault(reference.group(1), []).append(number)
            match = CONSTRAINT.match(line)
            if match:
                if timing is None:
                    raise ModelError("%s: constraint outside a timing group" % self.where(number))
                kind = timing.get("timing_type")
                if kind not in CHECK_TYPES:
                    # The clock pins' pulse width and period stay as written.
                    self.kept[kind] = self.kept.get(kind, 0) + 1
                    self.references.setdefault(match.group(2), []).append(number)
                    depth += 1
                    number += 1
                    continue
                if "related_pin" not in timing:
                    raise ModelError("%s: check without a related pin" % self.where(number))
                start = number + 1
                if start >= len(lines) or not VALUES_START.match(lines[start]):
                    raise ModelError("%s: constraint table without values" % self.where(start))
                end = start
                while end < len(lines) and not lines[end].rstrip().endswith(");"):
                    end += 1
                if end == len(lines):
                    raise ModelError("%s: file ends early" % self.where(end - 1))
                text = " ".join(lines[start:end + 1])
                rows = re.findall(r'"([^"]*)"', text)
                check, edge = CHECK_TYPES[kind]
                self.tables.append({
                    "pin": timing["pin"], "clock": timing["related_pin"], "check": check, "edge": edge,
                    "timing_indent": timing["indent"],
                    "transition": match.group(1), "template": match.group(2),
                    "start": start, "end": end, "values_indent": re.match(r'\s*', lines[start]).group(),
                    "values": [numbers(row, self.where(start)) for row in rows]})
                depth += 1
                number = end + 1
                continue
            depth += line.count("{") - line.count("}")
            if depth < 0:
                raise ModelError("%s: a group closes that never opened" % self.where(number))
            if timing is not None and depth <= timing_depth:
                timing = None
            if pin is not None and depth <= pin_depth:
                self.pin_ends[pin] = number
                pin = None
            number += 1
        if depth != 0:
            raise ModelError("%s: file ends early" % self.where(len(lines) - 1))
        if not self.tables:
            raise ModelError("%s: no check tables" % self.path)

    def axes(self, table):
        template = self.templates.get(table["template"])
        where = "%s: %s %s %s of %s" % (self.path, table["check"], table["transition"], table["template"], table["pin"])
        if template is None:
            raise ModelError("%s: no such template" % where)
        if (template.get("variable_1") != "related_pin_transition"
                or template.get("variable_2") != "constrained_pin_transition"):
            raise ModelError("%s: the template's variables are not the clock's and the data's slew" % where)
        if "index_1" not in template or "index_2" not in template:
            raise ModelError("%s: the template lacks an index" % where)
        clock_index, data_index = template["index_1"], template["index_2"]
        if len(table["values"]) != len(clock_index) or any(len(row) != len(data_index) for row in table["values"]):
            raise ModelError("%s: values do not fit the template" % where)
        return clock_index, data_index


def indices(model):
    """The clock slews of each clock and the data slews of each checked input,
    as the writer's templates give them."""
    clock_indices, data_indices = {}, {}
    for table in model.tables:
        clock_index, data_index = model.axes(table)
        for owner, index, store in ((table["clock"], clock_index, clock_indices),
                                    (table["pin"], data_index, data_indices)):
            if store.setdefault(owner, index) != index:
                raise ModelError("%s: the checks of %s have two indices" % (model.path, owner))
    if set(clock_indices) & set(data_indices):
        raise ModelError("%s: a port is both a clock and a checked input" % model.path)
    shared = sorted({table["template"] for table in model.tables} & set(model.references))
    if shared:
        raise ModelError("%s: template %s serves other tables too" % (model.path, shared[0]))
    return clock_indices, data_indices


def number_text(value):
    text = repr(value)
    return text[:-2] if text.endswith(".0") else text


def with_added(index, added):
    return sorted(set(index) | {slew for slew in added if index[0] < slew < index[-1]})


def write_points(model, out, added):
    clock_indices, data_indices = indices(model)
    clock_indices = {clock: with_added(index, added) for clock, index in clock_indices.items()}
    data_indices = {port: with_added(index, added) for port, index in data_indices.items()}
    sizes = {len(index) for index in list(clock_indices.values()) + list(data_indices.values())}
    if len(sizes) != 1:
        raise ModelError("%s: the indices differ in length" % model.path)
    size = sizes.pop()
    lines = []
    for clock in sorted(clock_indices):
        lines.append("index clock %s %s" % (clock, ",".join(repr(slew) for slew in clock_indices[clock])))
    for port in sorted(data_indices):
        lines.append("index data %s %s" % (port, ",".join(repr(slew) for slew in data_indices[port])))
    for row in range(size):
        for column in range(size):
            lines.append("point %d" % (row * size + column))
            for clock in sorted(clock_indices):
                lines.append("clock %s %r" % (clock, clock_indices[clock][row]))
            for port in sorted(data_indices):
                lines.append("data %s %r" % (port, data_indices[port][column]))
    lines.append("done")
    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("model points: %d points, %d clocks, %d checked inputs, %d check tables, index of %d values%s"
          % (size * size, len(clock_indices), len(data_indices), len(model.tables), size,
             "; added " + ", ".join("%g" % slew for slew in added) if added else ""))


def read_points(path):
    """The indices of the points file, and the point at each pair of a port's
    clock slew and data slew."""
    clock_indices, data_indices = {}, {}
    index_lines = []
    points = {}
    clocks, data = {}, {}
    point = None
    complete = False

    def close(point):
        if point is None:
            return
        for port, slew in data.items():
            for clock, clock_slew in clocks.items():
                points.setdefault((clock, port, clock_slew, slew), point)

    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            where = "%s:%d" % (path, number)
            try:
                if fields[:2] == ["index", "clock"] and len(fields) == 4:
                    clock_indices[fields[2]] = [float(value) for value in fields[3].split(",")]
                    index_lines.append(" ".join(fields))
                elif fields[:2] == ["index", "data"] and len(fields) == 4:
                    data_indices[fields[2]] = [float(value) for value in fields[3].split(",")]
                    index_lines.append(" ".join(fields))
                elif fields[:1] == ["point"] and len(fields) == 2:
                    close(point)
                    point = int(fields[1])
                    clocks, data = {}, {}
                elif fields[:1] in (["clock"], ["data"]) and len(fields) == 3 and point is not None:
                    (clocks if fields[0] == "clock" else data)[fields[1]] = float(fields[2])
                elif fields == ["done"]:
                    complete = True
                else:
                    raise ValueError
            except ValueError:
                raise ModelError("%s: unread point line %r" % (where, line.rstrip()))
    close(point)
    if not complete:
        raise ModelError("%s: no end line" % path)
    return clock_indices, data_indices, points, index_lines


def read_margins(path):
    margins = {}
    index_lines = []
    complete = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("corner", "point"):
                continue
            if fields[0] == "index":
                index_lines.append(" ".join(fields))
                continue
            if fields[0] == "done" and len(fields) == 1:
                complete = True
                continue
            if fields[0] in ("setup", "hold") and len(fields) == 7:
                check, point, port, clock, edge, transition, value = fields
                try:
                    margins[(check, int(point), port, clock, edge, transition)] = float(value)
                except ValueError:
                    raise ModelError("%s:%d: unread margin line %r" % (path, number, line.rstrip()))
                continue
            raise ModelError("%s:%d: unread margin line %r" % (path, number, line.rstrip()))
    if not complete:
        raise ModelError("%s: no end line" % path)
    return margins, index_lines


def write_tables(model, points_path, margins_path, out):
    written_clock, written_data = indices(model)
    clock_indices, data_indices, points, index_lines = read_points(points_path)
    margins, timed_index_lines = read_margins(margins_path)
    if timed_index_lines != index_lines:
        raise ModelError("%s was timed on other points than %s" % (margins_path, points_path))

    # Each template takes the indices of the points file, which must hold the
    # writer's own values.
    templates = {}
    for table in model.tables:
        new = (clock_indices.get(table["clock"]), data_indices.get(table["pin"]))
        if new[0] is None or new[1] is None:
            raise ModelError("%s: no index for %s or %s" % (points_path, table["clock"], table["pin"]))
        if not set(written_clock[table["clock"]]) <= set(new[0]) or not set(written_data[table["pin"]]) <= set(new[1]):
            raise ModelError("%s: the index of %s or %s lacks the writer's values"
                             % (points_path, table["clock"], table["pin"]))
        if templates.setdefault(table["template"], new) != new:
            raise ModelError("%s: template %s would take two indices" % (model.path, table["template"]))

    # The checks of the margins that the writer left out, each on the template
    # of the input's other checks against the same clock
    written = {(table["check"], table["pin"], table["clock"], table["edge"], table["transition"])
               for table in model.tables}
    pairs = {}
    for table in model.tables:
        pairs.setdefault((table["pin"], table["clock"]), table)
    added = []
    for key in sorted({(check, port, clock, edge, transition)
                       for check, point, port, clock, edge, transition in margins}):
        if key in written:
            continue
        check, port, clock, edge, transition = key
        other = pairs.get((port, clock))
        if other is None:
            raise ModelError("%s: %s %s of %s from %s %s is timed, and the model has no check of %s against %s"
                             % (margins_path, check, transition, port, clock, edge, port, clock))
        added.append({"pin": port, "clock": clock, "check": check, "edge": edge, "transition": transition,
                      "template": other["template"], "timing_indent": other["timing_indent"],
                      "values_indent": other["values_indent"]})

    replaced = {}
    largest = {}
    inserted = {}
    for table in model.tables + added:
        clock_index, data_index = templates[table["template"]]
        old_clock, old_data = (model.axes(table) if "values" in table else ([], []))
        values = []
        for clock_slew in clock_index:
            new_row = []
            for data_slew in data_index:
                point = points.get((table["clock"], table["pin"], clock_slew, data_slew))
                if point is None:
                    raise ModelError("%s: no point with %s at %g ps and %s at %g ps"
                                     % (points_path, table["clock"], clock_slew, table["pin"], data_slew))
                key = (table["check"], point, table["pin"], table["clock"], table["edge"], table["transition"])
                if key not in margins:
                    raise ModelError("%s: no margin for %s %s of %s from %s %s at point %d"
                                     % (margins_path, table["check"], table["transition"], table["pin"],
                                        table["clock"], table["edge"], point))
                new = margins[key]
                new_row.append(new)
                if clock_slew in old_clock and data_slew in old_data:
                    change = new - table["values"][old_clock.index(clock_slew)][old_data.index(data_slew)]
                    kind = table["check"]
                    if kind not in largest or abs(change) > abs(largest[kind][0]):
                        largest[kind] = (change, table["pin"], table["transition"], clock_slew, data_slew)
            values.append(new_row)
        rows = ['"%s"' % ",".join("%.3f" % value for value in row) for row in values]
        indent = table["values_indent"]
        text = [indent + "values(" + rows[0] + (",\\" if len(rows) > 1 else ");")]
        for position, row in enumerate(rows[1:], 1):
            text.append(indent + row + (",\\" if position < len(rows) - 1 else ");"))
        if "values" in table:
            replaced[table["start"]] = (table["end"], text)
        else:
            group = (table["pin"], table["clock"], table["check"], table["edge"])
            inserted.setdefault(group, {})[table["transition"]] = (table, text)
    # An added check is a timing group of its own at the end of its pin, with
    # its rise constraint before its fall constraint
    ends = {}
    for (pin, clock, check, edge), tables in sorted(inserted.items()):
        line = model.pin_ends[pin]
        some = next(iter(tables.values()))[0]
        outer = some["timing_indent"]
        inner = outer + "  "
        text = [outer + "timing() {", inner + 'related_pin : "%s";' % clock,
                inner + "timing_type : %s;" % TIMING_TYPES[(check, edge)]]
        for transition in ("rise", "fall"):
            if transition in tables:
                table, values = tables[transition]
                text += [inner + "%s_constraint(%s) {" % (transition, table["template"])] + values + [inner + "}"]
        text.append(outer + "}")
        ends.setdefault(line, []).extend(text)
    for line, text in ends.items():
        if line in replaced:
            raise ModelError("%s:%d: the end of a pin is also a replaced line" % (model.path, line + 1))
        replaced[line] = (line, text + [model.lines[line]])
    for name, (clock_index, data_index) in templates.items():
        template = model.templates[name]
        for key, index in (("index_1", clock_index), ("index_2", data_index)):
            line = template[key + "_line"]
            indent = re.match(r'\s*', model.lines[line]).group()
            replaced[line] = (line, [indent + '%s("%s");' % (key, ",".join(number_text(value) for value in index))])

    lines = []
    number = 0
    while number < len(model.lines):
        if number in replaced:
            end, text = replaced[number]
            lines.extend(text)
            number = end + 1
        else:
            lines.append(model.lines[number])
            number += 1
    part = out + ".part"
    with open(part, "w") as stream:
        stream.write("\n".join(lines))
    os.replace(part, out)
    print("model tables: %d check tables filled from %s; kept as written: %s"
          % (len(model.tables), margins_path,
             ", ".join("%d %s" % (count, kind) for kind, count in sorted(model.kept.items())) or "none"))
    if added:
        print("model tables: %d check tables added that the writer left out:" % len(added))
        for table in added:
            print("  added %s %s of %s from %s %s" % (table["check"], table["transition"], table["pin"],
                                                     table["clock"], table["edge"]))
    for kind in sorted(largest):
        change, pin, transition, clock_slew, data_slew = largest[kind]
        print("  largest %s change at the writer's points %+.2f ps: %s %s at clock slew %g ps, data slew %g ps"
              % (kind, change, pin, transition, clock_slew, data_slew))


def main():
    parser = argparse.ArgumentParser(description="Fill the top model's check tables from the timer.")
    commands = parser.add_subparsers(dest="command", required=True)
    points = commands.add_parser("points")
    points.add_argument("model")
    points.add_argument("out")
    points.add_argument("--add", type=float, nargs="*", default=[],
                        help="slews (ps) put into every index whose range holds them")
    tables = commands.add_parser("tables")
    tables.add_argument("model")
    tables.add_argument("points")
    tables.add_argument("margins")
    tables.add_argument("out")
    arguments = parser.parse_args()
    try:
        model = Model(arguments.model)
        if arguments.command == "points":
            write_points(model, arguments.out, arguments.add)
        else:
            write_tables(model, arguments.points, arguments.margins, arguments.out)
    except (ModelError, OSError) as error:
        print("model tables: FAIL: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
