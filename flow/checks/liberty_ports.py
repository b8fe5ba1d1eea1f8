#!/usr/bin/env python3
# ============================================================================
# liberty_ports.py  Timing views against flat port timing
# ============================================================================

import argparse
import re
import sys

INPUTS = ["smp_valid", "smp_data[*]", "res_ready"]
OUTPUTS = ["smp_ready", "res_valid", "res_data[*]"]
BUS_WIDTH = {"smp_data": 96, "res_data": 64}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    line = 1
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            rest = text[position:]
            if rest.strip():
                raise CheckError(f"liberty line {line}: cannot read {rest.strip()[:40]!r}")
            return
        line += text.count("\n", position, match.end())
        position = match.end()
        comment, string, punct, continuation, word = match.groups()
        if comment or continuation:
            continue
        if string is not None:
            yield ("string", string[1:-1].replace("\\\n", ""), line)
        elif punct is not None:
            yield (punct, punct, line)
        else:
            yield ("word", word, line)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    stream = list(tokens(text))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise CheckError("liberty: file ends inside a group")
        token = stream[index]
        if expected and token[0] != expected:
            raise CheckError(f"liberty line {token[2]}: expected {expected!r}, found {token[1]!r}")
        index += 1
        return token

    def arguments():
        values = []
        take("(")
        while stream[index][0] != ")":
            kind, value, line = take()
            if kind in ("word", "string"):
                values.append(value)
            elif kind != ",":
                raise CheckError(f"liberty line {line}: unexpected {value!r} in arguments")
        take(")")
        return values

    def body(group):
        while True:
            kind, value, line = take()
            if kind == "}":
                return
            if kind != "word":
                raise CheckError(f"liberty line {line}: unexpected {value!r}")
            following = stream[index][0]
            if following == ":":
                take(":")
                item = take()
                if item[0] not in ("word", "string"):
                    raise CheckError(f"liberty line {item[2]}: no value for {value}")
                if stream[index][0] == ";":
                    take(";")
                group.attributes[value] = item[1]
            elif following == "(":
                names = arguments()
                if stream[index][0] == "{":
                    take("{")
                    child = Group(value, names)
                    body(child)
                    group.groups.append(child)
                else:
                    if stream[index][0] == ";":
                        take(";")
                    group.complex.setdefault(value, []).append(names)
            else:
                raise CheckError(f"liberty line {line}: cannot read statement {value!r}")

    kind, value, line = take("word")
    if value != "library":
        raise CheckError(f"liberty line {line}: the file does not begin with a library group")
    root = Group("library", arguments())
    take("{")
    body(root)
    if index != len(stream):
        raise CheckError(f"liberty line {stream[index][2]}: text after the library group")
    return root


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def numbers(text):
    try:
        return [float(value) for value in text.replace("\\", " ").split(",") if value.strip()]
    except ValueError as error:
        raise CheckError(f"liberty: bad number list {text[:40]!r}") from error


class Table:
    def __init__(self, library, group):
        templates = {template.names[0]: template for template in library.children("lu_table_template")}
        values = [numbers(row) for row in group.complex.get("values", [[]])[0]]
        if not values or not values[0]:
            raise CheckError(f"liberty: table {group.kind} has no values")
        self.axes = {}
        name = group.names[0] if group.names else "scalar"
        if name == "scalar":
            self.values = values
            return
        if name not in templates:
            raise CheckError(f"liberty: table {group.kind} names an unknown template {name}")
        template = templates[name]
        order = []
        for number in (1, 2):
            variable = template.attributes.get(f"variable_{number}")
            if variable is None:
                continue
            key = f"index_{number}"
            index = group.complex.get(key, template.complex.get(key))
            if not index:
                raise CheckError(f"liberty: template {name} has no {key}")
            order.append(variable)
            self.axes[variable] = numbers(index[0][0])
        self.order = order
        self.values = values
        rows = len(self.axes[order[0]])
        columns = len(self.axes[order[1]]) if len(order) > 1 else len(values[0])
        if len(order) == 1:
            if len(values) != 1 or len(values[0]) != rows:
                raise CheckError(f"liberty: table {group.kind} does not fit template {name}")
        elif len(values) != rows or any(len(row) != columns for row in values):
            raise CheckError(f"liberty: table {group.kind} does not fit template {name}")

    def at(self, **point):
        if not self.axes:
            return self.values[0][0]
        coordinates = []
        for variable in self.order:
            if variable not in point:
                raise CheckError(f"liberty: no value given for table variable {variable}")
            coordinates.append((self.axes[variable], point[variable]))
        if len(coordinates) == 1:
            axis, value = coordinates[0]
            return interpolate(axis, value, self.values[0])
        (rows, row_value), (columns, column_value) = coordinates
        line = [interpolate(columns, column_value, row) for row in self.values]
        return interpolate(rows, row_value, line)


def interpolate(axis, value, samples):
    if len(axis) == 1:
        return samples[0]
    if value < axis[0] or value > axis[-1]:
        raise CheckError(f"liberty: {value:.3f} lies outside the table index {axis[0]} to {axis[-1]}")
    for low in range(len(axis) - 1):
        if axis[low] <= value <= axis[low + 1]:
            share = (value - axis[low]) / (axis[low + 1] - axis[low])
            return samples[low] + share * (samples[low + 1] - samples[low])
    raise CheckError("liberty: table index is not increasing")


# ----------------------------------------------------------------------------
# Ports of the model
# ----------------------------------------------------------------------------

def expand(patterns):
    names = []
    for pattern in patterns:
        if pattern.endswith("[*]"):
            base = pattern[:-3]
            names += [f"{base}[{bit}]" for bit in range(BUS_WIDTH[base])]
        else:
            names.append(pattern)
    return names


def model_pins(library):
    cells = library.children("cell")
    if len(cells) != 1:
        raise CheckError(f"liberty: {len(cells)} cells, expected one")
    pins = {}
    for pin in cells[0].children("pin"):
        pins[pin.names[0]] = pin
    for bus in cells[0].children("bus"):
        for pin in bus.children("pin"):
            pins[pin.names[0]] = pin
    return pins


def arcs(pin, timing_type, related):
    found = []
    for timing in pin.children("timing"):
        if timing.attributes.get("timing_type") != timing_type:
            continue
        if timing.attributes.get("related_pin") != related:
            continue
        found.append(timing)
    return found


# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

def read_flat(path):
    clock = None
    inputs = {}
    outputs = {}
    finished = False
    with open(path) as log:
        for line in log:
            words = line.split()
            if not words or words[0] not in ("CLOCK", "INPUT", "OUTPUT", "LIBERTY"):
                continue
            try:
                if words[0] == "CLOCK":
                    fields = dict(zip(words[2::2], map(float, words[3::2])))
                    clock = fields
                elif words[0] == "LIBERTY" and words[1:3] == ["PORTS", "TIMED"]:
                    finished = True
                elif words[3] == "none":
                    raise CheckError(f"flat timing: no path for {words[0].lower()} {words[1]} {words[2]}")
                else:
                    fields = dict(zip(words[3::2], map(float, words[4::2])))
                    table = inputs if words[0] == "INPUT" else outputs
                    table[(words[1], words[2])] = fields
            except (IndexError, ValueError) as error:
                raise CheckError(f"flat timing: cannot read {line.strip()!r}") from error
    if not finished or clock is None:
        raise CheckError(f"flat timing: {path} is incomplete")
    return clock, inputs, outputs


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(liberty_path, flat_path):
    with open(liberty_path) as handle:
        library = parse(handle.read())
    pins = model_pins(library)
    clock, inputs, outputs = read_flat(flat_path)
    period = clock["period"]
    rows = []

    # Setup: the model's check against the flat time the data needs inside
    # the block, the period less the port's arrival and its slack.
    for name in expand(INPUTS):
        if name not in pins:
            raise CheckError(f"liberty: no pin {name}")
        timings = arcs(pins[name], "setup_rising", "clk")
        if not timings:
            raise CheckError(f"liberty: no setup arc of {name} to clk")
        for edge in ("rise", "fall"):
            if (name, edge) not in inputs:
                raise CheckError(f"flat timing: no {edge} path from {name}")
            flat = inputs[(name, edge)]
            point = {"related_pin_transition": clock["slew_rise"],
                     "constrained_pin_transition": flat["slew"]}
            tables = [timing for timing in timings if timing.children(f"{edge}_constraint")]
            if not tables:
                raise CheckError(f"liberty: setup arc of {name} has no {edge}_constraint")
            model = max(Table(library, timing.children(f"{edge}_constraint")[0]).at(**point) for timing in tables)
            required = period - flat["arrival"] - flat["slack"]
            rows.append(("setup", name, edge, model, required))

    # Clock to output: the model's late arc against the flat delay from the
    # clock port at the same net load. The writer puts the early delays in
    # groups with an sdf_cond, so the late arc is the group without one.
    for name in expand(OUTPUTS):
        if name not in pins:
            raise CheckError(f"liberty: no pin {name}")
        timings = [timing for timing in arcs(pins[name], "rising_edge", "clk") if "sdf_cond" not in timing.attributes]
        if not timings:
            raise CheckError(f"liberty: no clock-to-output arc of {name}")
        for edge in ("rise", "fall"):
            if (name, edge) not in outputs:
                raise CheckError(f"flat timing: no {edge} path to {name}")
            flat = outputs[(name, edge)]
            point = {"input_net_transition": clock["slew_rise"],
                     "total_output_net_capacitance": flat["load"]}
            tables = [timing for timing in timings if timing.children(f"cell_{edge}")]
            if not tables:
                raise CheckError(f"liberty: clock-to-output arc of {name} has no cell_{edge}")
            model = max(Table(library, timing.children(f"cell_{edge}")[0]).at(**point) for timing in tables)
            delay = flat["arrival"] - clock["arrival"]
            rows.append(("clock-to-output", name, edge, model, delay))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Compare the timing views with flat port timing.")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--flat", required=True, help="log of liberty_ports.tcl")
    parser.add_argument("--optimism", type=float, required=True,
                        help="ps by which a model arc may lie below flat timing")
    parser.add_argument("--pessimism", type=float, required=True,
                        help="ps by which a model arc may lie above flat timing")
    parser.add_argument("--report")
    options = parser.parse_args()

    try:
        rows = compare(options.liberty, options.flat)
    except (CheckError, OSError) as error:
        print(f"LIBERTY PORTS FAIL {options.corner}: {error}")
        return 1

    lines = [f"{'check':16} {'port':14} {'edge':5} {'model_ps':>9} {'flat_ps':>9} {'diff_ps':>8}"]
    failed = []
    worst = {}
    for kind, name, edge, model, flat in rows:
        difference = model - flat
        lines.append(f"{kind:16} {name:14} {edge:5} {model:9.2f} {flat:9.2f} {difference:8.2f}")
        if difference < -options.optimism or difference > options.pessimism:
            failed.append(f"{kind} {name} {edge} {difference:+.2f} ps")
        if abs(difference) >= abs(worst.get(kind, (0.0, ""))[0]):
            worst[kind] = (difference, f"{name} {edge}")
    if options.report:
        with open(options.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    for kind, (difference, where) in sorted(worst.items()):
        print(f"LIBERTY PORTS {options.corner} worst {kind} difference {difference:+.2f} ps at {where}")
    if failed:
        bounds = f"-{options.optimism} to +{options.pessimism} ps"
        for item in failed[:20]:
            print(f"  outside {bounds}: {item}")
        print(f"LIBERTY PORTS FAIL {options.corner}: {len(failed)} of {len(rows)} arcs outside {bounds}")
        return 1
    print(f"LIBERTY PORTS PASS {options.corner}: {len(rows)} arcs within "
          f"-{options.optimism} to +{options.pessimism} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
