#!/usr/bin/env python3

import argparse
import re
import sys


class Failure(Exception):
    pass


# DEF orientation of a pin, as a map of its shape's corner offsets.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def rectangle(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# DEF

def def_number(token, where):
    try:
        return int(token)
    except ValueError:
        raise Failure(f"unparsed DEF number '{token}' in {where}")


def read_def_pin(tokens, number):
    if len(tokens) < 2 or tokens[0] != "-":
        raise Failure(f"unparsed DEF pin statement {number}: '{' '.join(tokens[:6])}'")
    name = tokens[1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    ports = []
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise Failure(f"unparsed DEF text in pin {name} at '{' '.join(tokens[index:index + 4])}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "NET":
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword in ("DIRECTION", "USE"):
            pin[keyword.lower()] = tokens[index]
            index += 1
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            ports.append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                ports.append(port)
            shape = tokens[index:index + 9]
            if len(shape) != 9 or shape[1] != "(" or shape[4] != ")" or shape[5] != "(" or shape[8] != ")":
                raise Failure(f"unparsed DEF shape in pin {name}: '{' '.join(shape)}'")
            x1, y1, x2, y2 = (def_number(token, name) for token in (shape[2], shape[3], shape[6], shape[7]))
            port["shapes"].append((shape[0], x1, y1, x2, y2))
            index += 9
        elif keyword in ("PLACED", "FIXED", "COVER"):
            place = tokens[index:index + 5]
            if port is None or len(place) != 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTATIONS:
                raise Failure(f"unparsed DEF placement in pin {name}: '{' '.join(place)}'")
            port["place"] = (def_number(place[1], name), def_number(place[2], name), place[4])
            index += 5
        else:
            raise Failure(f"DEF pin {name} has '+ {keyword}', which this check does not read")
    for port in ports:
        if port["place"] is None:
            raise Failure(f"DEF pin {name} has a port without a placement")
        x, y, orientation = port["place"]
        for layer, x1, y1, x2, y2 in port["shapes"]:
            corner1 = ORIENTATIONS[orientation](x1, y1)
            corner2 = ORIENTATIONS[orientation](x2, y2)
            pin["shapes"].append((layer, *rectangle(x + corner1[0], y + corner1[1], x + corner2[0], y + corner2[1])))
    if pin["direction"] is None:
        raise Failure(f"DEF pin {name} has no direction")
    return name, pin


def read_def(path):
    units = None
    die = None
    pins = {}
    declared = None
    statement = []
    in_pins = False
    with open(path) as handle:
        for line in handle:
            if not in_pins:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = def_number(words[3], "UNITS")
                elif words[:1] == ["DIEAREA"]:
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) != 2 or not line.rstrip().endswith(";"):
                        raise Failure(f"DIEAREA is no rectangle of two points: '{line.strip()}'")
                    die = rectangle(*(int(value) for point in points for value in point))
                elif words[:1] == ["PINS"]:
                    declared = def_number(words[1], "PINS")
                    in_pins = True
                continue
            words = line.split()
            if words[:2] == ["END", "PINS"]:
                break
            statement.extend(words)
            while ";" in statement:
                end = statement.index(";")
                name, pin = read_def_pin(statement[:end], len(pins) + 1)
                if name in pins:
                    raise Failure(f"DEF pin {name} is given twice")
                pins[name] = pin
                statement = statement[end + 1:]
        else:
            raise Failure(f"{path} has no complete PINS section")
    if statement:
        raise Failure(f"unterminated DEF pin statement '{' '.join(statement[:6])}'")
    if units is None or die is None:
        raise Failure(f"{path} has no UNITS or no DIEAREA ahead of its pins")
    if declared != len(pins):
        raise Failure(f"DEF declares {declared} pins and holds {len(pins)}")
    return units, die, pins


# LEF

# Block lines (MACRO, PIN, PORT, OBS, UNITS, END) carry no ';'.
def lef_statements(path):
    statements = []
    current = []
    with open(path) as handle:
        for line in handle:
            words = re.findall(r'"[^"]*"|;|[^\s;]+', line.split("#", 1)[0])
            if not words:
                continue
            if not current and words[0] in ("MACRO", "PIN", "PORT", "OBS", "UNITS", "END") and ";" not in words:
                statements.append(words)
                continue
            for word in words:
                if word == ";":
                    if not current:
                        raise Failure(f"empty LEF statement in {path}")
                    statements.append(current)
                    current = []
                else:
                    current.append(word)
    if current:
        raise Failure(f"unterminated LEF statement '{' '.join(current[:6])}'")
    return statements


def lef_number(token, where):
    try:
        return float(token)
    except ValueError:
        raise Failure(f"unparsed LEF number '{token}' in {where}")


def read_lef(path):
    statements = lef_statements(path)
    macros = {}
    stack = []
    macro = None
    pin = None
    layer = None
    for words in statements:
        head = words[0]
        context = stack[-1] if stack else "LIBRARY"
        if head == "END":
            if not stack:
                if words[1:] == ["LIBRARY"]:
                    continue
                raise Failure(f"unexpected LEF 'END {' '.join(words[1:])}'")
            kind, name = stack.pop(), None
            if kind in ("MACRO", "PIN"):
                name = macro["name"] if kind == "MACRO" else pin["name"]
            if kind in ("MACRO", "PIN") and words[1:] != [name]:
                raise Failure(f"LEF {kind} {name} ends with 'END {' '.join(words[1:])}'")
            layer = None
            continue
        if context == "LIBRARY":
            if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if head == "UNITS":
                stack.append("UNITS")
            elif head == "MACRO":
                macro = {"name": words[1], "size": None, "origin": (0.0, 0.0), "pins": {}}
                if words[1] in macros:
                    raise Failure(f"LEF macro {words[1]} is given twice")
                macros[words[1]] = macro
                stack.append("MACRO")
            else:
                raise Failure(f"LEF statement '{' '.join(words)}' is not read by this check")
        elif context == "UNITS":
            if head != "DATABASE":
                raise Failure(f"LEF units statement '{' '.join(words)}' is not read by this check")
        elif context == "MACRO":
            if head == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (lef_number(words[1], "SIZE"), lef_number(words[3], "SIZE"))
            elif head == "ORIGIN" and len(words) == 3:
                macro["origin"] = (lef_number(words[1], "ORIGIN"), lef_number(words[2], "ORIGIN"))
            elif head in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
                pass
            elif head == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                if words[1] in macro["pins"]:
                    raise Failure(f"LEF pin {words[1]} is given twice")
                macro["pins"][words[1]] = pin
                stack.append("PIN")
            elif head == "OBS":
                stack.append("OBS")
            else:
                raise Failure(f"LEF macro statement '{' '.join(words)}' is not read by this check")
        elif context == "PIN":
            if head in ("DIRECTION", "USE") and len(words) >= 2:
                pin[head.lower()] = " ".join(words[1:])
            elif head == "SHAPE":
                pass
            elif head == "PORT":
                stack.append("PORT")
            else:
                raise Failure(f"LEF pin {pin['name']} statement '{' '.join(words)}' is not read by this check")
        elif context == "PORT":
            if head == "LAYER" and len(words) == 2:
                layer = words[1]
            elif head == "RECT" and len(words) == 5 and layer is not None:
                x1, y1, x2, y2 = (lef_number(word, pin["name"]) for word in words[1:])
                pin["shapes"].append((layer, *rectangle(x1, y1, x2, y2)))
            else:
                raise Failure(f"LEF pin {pin['name']} port statement '{' '.join(words)}' is not read by this check")
        elif context == "OBS":
            if head not in ("LAYER", "RECT"):
                raise Failure(f"LEF obstruction statement '{' '.join(words)}' is not read by this check")
    if stack:
        raise Failure(f"LEF ends inside {stack[-1]}")
    return macros


# COMPARISON

def to_units(value, units, where):
    scaled = value * units
    if abs(scaled - round(scaled)) > 1e-6:
        raise Failure(f"{where}: {value} um is off the DEF grid of 1/{units} um")
    return round(scaled)


def compare(def_path, lef_path, top):
    units, die, def_pins = read_def(def_path)
    macros = read_lef(lef_path)
    if list(macros) != [top]:
        raise Failure(f"the abstract holds the macros {' '.join(macros) or 'none'}, not {top} alone")
    macro = macros[top]
    if macro["size"] is None:
        raise Failure(f"LEF macro {top} has no SIZE")

    problems = []
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    size = tuple(to_units(value, units, "SIZE") for value in macro["size"])
    if size != (die_width, die_height):
        problems.append(f"SIZE {macro['size'][0]} x {macro['size'][1]} um, die {die_width / units} x "
                        f"{die_height / units} um")
    origin = tuple(to_units(value, units, "ORIGIN") for value in macro["origin"])

    lef_pins = macro["pins"]
    shapes = 0
    for name in sorted(set(def_pins) | set(lef_pins)):
        if name not in lef_pins:
            problems.append(f"pin {name} is missing from the abstract")
            continue
        if name not in def_pins:
            problems.append(f"pin {name} is missing from the DEF")
            continue
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        for field in ("direction", "use"):
            if lef_pin[field] != def_pin[field]:
                problems.append(f"pin {name}: {field} {lef_pin[field]} in the abstract, {def_pin[field]} in the DEF")
        lef_shapes = sorted((layer, *(to_units(value, units, name) + origin[index % 2]
                                      for index, value in enumerate(box)))
                            for layer, *box in lef_pin["shapes"])
        def_shapes = sorted((layer, x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1])
                            for layer, x1, y1, x2, y2 in def_pin["shapes"])
        if not def_shapes:
            problems.append(f"pin {name} has no shape in the DEF")
        if lef_shapes != def_shapes:
            def describe(items):
                return "; ".join(f"{layer} ({x1 / units} {y1 / units}) ({x2 / units} {y2 / units})"
                                 for layer, x1, y1, x2, y2 in items[:3]) or "none"
            problems.append(f"pin {name}: shapes in the abstract {describe(lef_shapes)}, "
                            f"in the DEF {describe(def_shapes)}")
        shapes += len(def_shapes)
    summary = (f"{len(def_pins)} DEF pins, {len(lef_pins)} abstract pins, {shapes} shapes, "
               f"SIZE {macro['size'][0]} x {macro['size'][1]} um against die {die_width / units} x {die_height / units} um")
    return summary, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the block")
    parser.add_argument("--top", default="seedsnipe_fec")
    parser.add_argument("--out", help="write the result here as well")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    args = parser.parse_args()
    try:
        summary, problems = compare(args.def_path, args.lef, args.top)
    except (Failure, OSError) as error:
        print(f"lef pins: FAIL, {error}")
        return 1
    lines = [summary] + problems[:20]
    if len(problems) > 20:
        lines.append(f"... {len(problems) - 20} more")
    if problems:
        lines.append(f"lef pins: FAIL, differences {len(problems)}, first: {problems[0]}")
    else:
        lines.append("lef pins: PASS, every pin with the same direction, use and shapes, and SIZE equal to the die")
    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
