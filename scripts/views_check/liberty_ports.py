#!/usr/bin/env python3

import argparse
import bisect
import re
import sys

# Setup and hold arcs sit on a table point at the flat run's ideal slews, which leaves the model's
# rounding (0.01 ps) and its slew sweep, which holds the ports swept before at the largest slew.
# Delay arcs are interpolated along a load axis with few points. README.rst gives the figures.
CHECK_TOLERANCE = 1.0
DELAY_TOLERANCE = 3.0

CHECK_TYPES = {
    "setup_rising": ("setup", "rise"),
    "setup_falling": ("setup", "fall"),
    "hold_rising": ("hold", "rise"),
    "hold_falling": ("hold", "fall"),
}
DELAY_TYPES = {"rising_edge": "rise", "falling_edge": "fall"}
CLOCK_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


class Failure(Exception):
    pass


# LIBERTY READER

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = []
        self.groups = []

    def attribute(self, name, default=None):
        return self.attributes.get(name, default)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    position = 0
    tokens = []
    for match in TOKEN.finditer(text):
        if text[position:match.start()].strip():
            raise Failure(f"unparsed text '{text[position:match.start()].strip()[:40]}'")
        tokens.append(match.group())
        position = match.end()
    if text[position:].strip():
        raise Failure(f"unparsed text '{text[position:].strip()[:40]}'")
    return tokens


def parse_statements(tokens, index, group):
    while index < len(tokens) and tokens[index] != "}":
        name = tokens[index]
        if not re.fullmatch(r"[A-Za-z_][\w.]*", name) or index + 1 >= len(tokens):
            raise Failure(f"unparsed Liberty statement at '{' '.join(tokens[index:index + 4])}'")
        if tokens[index + 1] == ":":
            if index + 3 >= len(tokens) or tokens[index + 3] != ";":
                raise Failure(f"unparsed Liberty attribute {name}")
            group.attributes[name] = unquote(tokens[index + 2])
            index += 4
            continue
        if tokens[index + 1] != "(":
            raise Failure(f"unparsed Liberty statement at '{' '.join(tokens[index:index + 4])}'")
        args = []
        index += 2
        while index < len(tokens) and tokens[index] != ")":
            if tokens[index] != ",":
                args.append(unquote(tokens[index]))
            index += 1
        if index + 1 >= len(tokens):
            raise Failure(f"unterminated Liberty statement {name}")
        if tokens[index + 1] == ";":
            group.complex.append((name, args))
            index += 2
        elif tokens[index + 1] == "{":
            child = Group(name, args)
            index = parse_statements(tokens, index + 2, child)
            if index >= len(tokens):
                raise Failure(f"unterminated Liberty group {name}({', '.join(args)})")
            group.groups.append(child)
            index += 1
        else:
            raise Failure(f"unparsed Liberty statement {name}({', '.join(args)}) {tokens[index + 1]}")
    return index


def read_liberty(path):
    with open(path) as handle:
        tokens = tokenize(handle.read())
    top = Group("file", [])
    end = parse_statements(tokens, 0, top)
    if end != len(tokens):
        raise Failure(f"unbalanced braces in {path}")
    libraries = top.children("library")
    if len(libraries) != 1 or len(top.groups) != 1:
        raise Failure(f"{path} holds {len(libraries)} library groups")
    return libraries[0]


def numbers(text, what):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        raise Failure(f"unparsed numbers in {what}: '{text[:40]}'")


class Table:
    def __init__(self, group, templates, what):
        if not group.args or group.args[0] not in templates:
            raise Failure(f"{what} has no known template")
        template = templates[group.args[0]]
        self.axes = []
        for number in (1, 2, 3):
            variable = template.attribute(f"variable_{number}")
            if variable is None:
                break
            index = dict(group.complex).get(f"index_{number}") or dict(template.complex).get(f"index_{number}")
            if not index or len(index) != 1:
                raise Failure(f"{what} has no index_{number}")
            self.axes.append((variable, numbers(index[0], what)))
        if len(self.axes) not in (1, 2):
            raise Failure(f"{what} has {len(self.axes)} axes")
        values = [args for name, args in group.complex if name == "values"]
        if len(values) != 1:
            raise Failure(f"{what} has {len(values)} values statements")
        self.rows = [numbers(row, what) for row in values[0]]
        width = len(self.axes[1][1]) if len(self.axes) == 2 else len(self.axes[0][1])
        height = len(self.axes[0][1]) if len(self.axes) == 2 else 1
        if len(self.rows) != height or any(len(row) != width for row in self.rows):
            raise Failure(f"{what} values do not fit its index")
        self.what = what

    # Linear along each axis, inside the index only
    def at(self, point):
        weights = []
        for variable, index in self.axes:
            if variable not in point:
                raise Failure(f"{self.what} has an axis {variable} that the flat run does not give")
            value = point[variable]
            if value < index[0] - 1e-6 or value > index[-1] + 1e-6:
                raise Failure(f"{self.what}: {variable} {value} is outside {index[0]} to {index[-1]}")
            upper = min(max(bisect.bisect_right(index, value), 1), len(index) - 1)
            lower = upper - 1
            fraction = (value - index[lower]) / (index[upper] - index[lower])
            weights.append([(lower, 1 - fraction), (upper, fraction)])
        if len(weights) == 1:
            return sum(weight * self.rows[0][column] for column, weight in weights[0])
        return sum(row_weight * column_weight * self.rows[row][column]
                   for row, row_weight in weights[0] for column, column_weight in weights[1])


# MODEL ARCS

def model_ports(library):
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise Failure(f"the model holds {len(cells)} cells")
    cell = cells[0]
    ports = {}
    for supply in cell.children("pg_pin"):
        ports[supply.args[0]] = "supply"
    pins = list(cell.children("pin"))
    for bus in cell.children("bus"):
        pins.extend(bus.children("pin"))
    known = {"pin", "pg_pin", "bus", "leakage_power", "internal_power"}
    for group in cell.groups:
        if group.kind not in known:
            raise Failure(f"cell group {group.kind} is not read")

    checks = {}
    delays = {}
    clock_arcs = 0
    for pin in pins:
        name = pin.args[0]
        direction = pin.attribute("direction")
        if direction not in ("input", "output"):
            raise Failure(f"pin {name} has direction {direction}")
        ports[name] = "clock" if pin.attribute("clock") == "true" else direction
        seen = set()
        for timing in pin.children("timing"):
            timing_type = timing.attribute("timing_type")
            related = timing.attribute("related_pin")
            if timing_type in CLOCK_TYPES:
                clock_arcs += 1
                continue
            if related is None or len(related.split()) != 1:
                raise Failure(f"pin {name} has a {timing_type} arc with related pin '{related}'")
            if timing_type in CHECK_TYPES:
                check, edge = CHECK_TYPES[timing_type]
                for transition in ("rise", "fall"):
                    for table in timing.children(f"{transition}_constraint"):
                        key = (name, related, edge, check, transition)
                        if key in checks:
                            raise Failure(f"pin {name} has two {timing_type} {transition} tables for {related}")
                        checks[key] = Table(table, templates, f"{name} {timing_type} {transition}")
            elif timing_type in DELAY_TYPES:
                edge = DELAY_TYPES[timing_type]
                # The writer puts the early times in the groups with an sdf_cond.
                delay = "min" if timing.attribute("sdf_cond") is not None else "max"
                if (related, edge, delay) in seen:
                    raise Failure(f"pin {name} has two {delay} {timing_type} groups for {related}")
                seen.add((related, edge, delay))
                for transition in ("rise", "fall"):
                    for table in timing.children(f"cell_{transition}"):
                        delays[(name, related, edge, delay, transition)] = Table(
                            table, templates, f"{name} {timing_type} {delay} {transition}")
            else:
                raise Failure(f"pin {name} has a {timing_type} arc, which this check does not compare")
    return ports, checks, delays, clock_arcs


# FLAT RUN

def read_flat(path):
    corner = None
    ports = {}
    clock_port = {}
    checks = {}
    delays = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                if fields[0] == "corner" and len(fields) == 2:
                    corner = fields[1]
                elif fields[0] == "port" and len(fields) in (4, 5):
                    name, direction, role = fields[1:4]
                    ports[name] = {"clock": "clock", "supply": "supply"}.get(role, direction)
                    if role == "clock":
                        clock_port[fields[4]] = name
                elif fields[0] == "check" and len(fields) == 10:
                    name, clock, edge, check, transition = fields[1:6]
                    value, port_slew, clock_slew = map(float, fields[6:9])
                    key = (name, clock, edge, check, transition)
                    if key not in checks or value > checks[key][0]:
                        checks[key] = (value, port_slew, clock_slew, fields[9])
                elif fields[0] == "delay" and len(fields) == 9:
                    name, clock, edge, delay, transition = fields[1:6]
                    delays[(name, clock, edge, delay, transition)] = tuple(map(float, fields[6:9]))
                elif fields[0] == "through":
                    raise Failure(f"{path}:{number}: input to output path, which the model check does not compare")
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise Failure(f"{path}:{number}: unparsed line '{line.strip()}'")
    if corner is None or not ports:
        raise Failure(f"{path} has no corner line or no ports")

    def by_port(table):
        mapped = {}
        for (name, clock, *rest), value in table.items():
            if clock not in clock_port:
                raise Failure(f"{path}: clock {clock} has no port")
            mapped[(name, clock_port[clock], *rest)] = value
        return mapped
    return corner, ports, by_port(checks), by_port(delays)


# COMPARISON

def compare(flat_path, liberty_path):
    corner, flat_ports, flat_checks, flat_delays = read_flat(flat_path)
    library = read_liberty(liberty_path)
    if not library.args or not library.args[0].endswith(f"_{corner}"):
        raise Failure(f"library {' '.join(library.args)} is not the {corner} model")
    if library.attribute("time_unit") != "1ps" or dict(library.complex).get("capacitive_load_unit") != ["1", "fF"]:
        raise Failure("the model is not in ps and fF")
    model_ports_, model_checks, model_delays, clock_arcs = model_ports(library)

    problems = []
    for name in sorted(set(flat_ports) | set(model_ports_)):
        if name not in model_ports_:
            problems.append(f"port {name} is missing from the model")
        elif name not in flat_ports:
            problems.append(f"port {name} is missing from the flat run")
        elif flat_ports[name] != model_ports_[name]:
            problems.append(f"port {name} is {model_ports_[name]} in the model, {flat_ports[name]} in the flat run")

    rows = []
    for kind, model, flat, tolerance in (("check", model_checks, flat_checks, CHECK_TOLERANCE),
                                         ("delay", model_delays, flat_delays, DELAY_TOLERANCE)):
        for key in sorted(set(model) | set(flat)):
            label = " ".join(key)
            if key not in flat:
                problems.append(f"{kind} arc {label} is missing from the flat run")
                continue
            if key not in model:
                problems.append(f"{kind} arc {label} is missing from the model")
                continue
            if kind == "check":
                value, port_slew, clock_slew, _ = flat[key]
                point = {"related_pin_transition": clock_slew, "constrained_pin_transition": port_slew}
            else:
                value, clock_slew, load = flat[key]
                point = {"input_net_transition": clock_slew, "total_output_net_capacitance": load}
            expected = model[key].at(point)
            difference = expected - value
            rows.append((kind, key, expected, value, difference))
            if abs(difference) > tolerance:
                problems.append(f"{kind} arc {label}: model {expected:.2f} ps, flat {value:.2f} ps, "
                                f"{difference:+.2f} ps over {tolerance} ps")
    timed = {key[0] for key in list(model_checks) + list(model_delays) + list(flat_checks) + list(flat_delays)}
    untimed = sorted(name for name, role in flat_ports.items() if role in ("input", "output") and name not in timed)
    return corner, flat_ports, rows, clock_arcs, untimed, problems


def summary(corner, ports, rows, clock_arcs, untimed):
    lines = [f"corner {corner}: {sum(1 for role in ports.values() if role != 'supply')} signal ports, "
             f"{len(untimed)} of them without arcs on either side, "
             f"{sum(1 for row in rows if row[0] == 'check')} setup and hold arcs, "
             f"{sum(1 for row in rows if row[0] == 'delay')} clock to output arcs compared, "
             f"{clock_arcs} clock pin arcs not compared"]
    lines.append(f"{'arc':8} {'port':24} {'clock':9} {'edge':5} {'type':6} {'data':5} "
                 f"{'model_ps':>9} {'flat_ps':>9} {'diff_ps':>8}")
    for kind in ("check", "delay"):
        selected = sorted((row for row in rows if row[0] == kind), key=lambda row: -abs(row[4]))
        if not selected:
            continue
        mean = sum(row[4] for row in selected) / len(selected)
        lines.append(f"{kind}: worst |diff| {abs(selected[0][4]):.2f} ps, mean diff {mean:+.2f} ps over {len(selected)} arcs")
        for row in selected[:5]:
            name, clock, edge, check, transition = row[1]
            lines.append(f"{kind:8} {name:24} {clock:9} {edge:5} {check:6} {transition:5} "
                         f"{row[2]:9.2f} {row[3]:9.2f} {row[4]:+8.2f}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="report of scripts/views_check/flat_ports.tcl")
    parser.add_argument("--out", help="write the summary here as well")
    parser.add_argument("--liberty", required=True, help="timing model of the same corner")
    args = parser.parse_args()
    try:
        corner, ports, rows, clock_arcs, untimed, problems = compare(args.flat, args.liberty)
    except (Failure, OSError) as error:
        print(f"liberty ports: FAIL, {error}")
        return 1
    lines = summary(corner, ports, rows, clock_arcs, untimed)
    if problems:
        lines += problems[:20]
        if len(problems) > 20:
            lines.append(f"... {len(problems) - 20} more")
        lines.append(f"liberty ports: FAIL, {corner}: differences {len(problems)}, first: {problems[0]}")
    else:
        lines.append(f"liberty ports: PASS, {corner}: every port and arc within {CHECK_TOLERANCE} ps (checks) "
                     f"and {DELAY_TOLERANCE} ps (delays)")
    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
