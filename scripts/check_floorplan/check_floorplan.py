#!/usr/bin/env python3

import argparse
import bisect
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

# FLOORPLAN AND SCAN TARGETS

START_UTILIZATION = 0.62
MAX_ASPECT = 1.6                 # of the rectangle, either way
UTILIZATION_TOLERANCE = 0.01    # outline snapping to 2.16 um moves a 360 x 405 um core by 0.7 points at most
OUTLINE_TOLERANCE = 0.001       # um, one DEF unit

# Outlines frozen at RTL freeze, by core count. Each holds the areas of the netlist it was derived
# from, as this check counts them: the synthesized netlist of release 1.1 (run 021), read from the
# floorplan DEF of that netlist.
FROZEN_OUTLINES = {
    3: {"core_um": (378.00, 246.24), "cells_um2": 17877.5, "macros_um2": 39464.3, "netlist": "release 1.1 netlist of run 021"},
    6: {"core_um": (378.00, 408.24), "cells_um2": 23433.5, "macros_um2": 72142.4, "netlist": "CORES = 6 netlist of the 2.0 RTL freeze"},
}
CORE_MACRO = re.compile(r"gen_core\[(\d+)\]\.")
CHAINS = 16
CFG_CHAIN = 15
CHAIN_LIMIT = 2400
ALLOWED_ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
PIN_SIDES = [
    (re.compile(r"llr_"), "West"),
    (re.compile(r"dec_"), "East"),
    (re.compile(r"s_axi_|scan_|(core|cfg)_(clk|rst_n)$"), "South"),
]
SYNC_FIRST_STAGE = re.compile(r"_sync[^A-Za-z0-9]+stage1([^0-9]|$)")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^(INV|CKINV)")
ROOT_GATE = "*u_clock_gate*.u_icg"
LOCKUP_PREFIX = "scan_lockup_"
LOCKUP_CELL = re.compile(r"^DLLx1_ASAP7_75t_")
LATCH = re.compile(r"^D[LH]Lx")


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def result(self, name, problems, summary):
        self.checks += 1
        if problems:
            self.failures += 1
            print(f"FAIL {name}: {len(problems)} problems, {summary}")
            for problem in problems[:20]:
                print(f"     {problem}")
            if len(problems) > 20:
                print(f"     and {len(problems) - 20} more")
        else:
            print(f"PASS {name}: {summary}")


# LEF

def read_lefs(paths):
    macros = {}
    sites = {}
    grid = None
    for path in paths:
        text = Path(path).read_text()
        found = re.search(r"^\s*MANUFACTURINGGRID\s+([\d.]+)\s*;", text, re.M)
        if found:
            grid = float(found.group(1))
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                raise CheckError(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                rects = [tuple(map(float, rect.groups())) for rect in
                         re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rects": rects,
                }
            macros[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1).split(),
                "pins": pins,
            }
    if grid is None:
        raise CheckError("no LEF gives MANUFACTURINGGRID")
    return macros, sites, grid


# The edge that holds a block's signal pins, in its unturned frame.
def pin_edges(master):
    edges = set()
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x1, y1, x2, y2 in pin["rects"]:
            distances = {
                "West": x1,
                "East": master["width"] - x2,
                "South": y1,
                "North": master["height"] - y2,
            }
            edges.add(min(distances, key=distances.get))
    return edges


def turned_edge(edge, orientation):
    flip_x = {"West": "East", "East": "West"}
    flip_y = {"South": "North", "North": "South"}
    if orientation in ("FN", "S"):
        edge = flip_x.get(edge, edge)
    if orientation in ("FS", "S"):
        edge = flip_y.get(edge, edge)
    return edge


# DEF

def section(text, name, required=True):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.M | re.S)
    if not match:
        if required:
            raise CheckError(f"the DEF has no {name} section")
        return []
    statements = []
    for statement in match.group(1).split(";"):
        statement = " ".join(statement.split())
        if statement:
            if not statement.startswith("- "):
                raise CheckError(f"unparsed statement in {name}: {statement[:80]}")
            statements.append(statement[2:])
    return statements


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    design = {"dbu": int(units.group(1)), "die": tuple(int(value) for value in die.groups())}

    rows = []
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        rows.append((row.group(1), int(row.group(2)), int(row.group(3)), int(row.group(4)), int(row.group(6))))
    if not rows:
        raise CheckError(f"{path}: no ROW statements")
    design["rows"] = rows

    components = {}
    pattern = re.compile(r"^(\S+)\s+(\S+)(.*)$")
    for statement in section(text, "COMPONENTS"):
        match = pattern.match(statement)
        if not match:
            raise CheckError(f"unparsed component: {statement[:80]}")
        placed = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
        halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", match.group(3))
        components[match.group(1).replace("\\", "")] = {
            "master": match.group(2),
            "placed": placed is not None,
            "x": int(placed.group(2)) if placed else 0,
            "y": int(placed.group(3)) if placed else 0,
            "orientation": placed.group(4) if placed else "N",
            "halo": tuple(int(value) for value in halo.groups()) if halo else None,
        }
    design["components"] = components

    pins = {}
    for statement in section(text, "PINS"):
        name = statement.split()[0].replace("\\", "")
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        pins[name] = {
            "net": net.group(1).replace("\\", "") if net else None,
            "direction": direction.group(1) if direction else "INPUT",
            "use": use.group(1) if use else "SIGNAL",
            "special": "+ SPECIAL" in statement,
            "layers": re.findall(r"\+\s*LAYER\s+(\S+)", statement),
            "locations": [(int(x), int(y)) for x, y in re.findall(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)],
        }
    design["pins"] = pins

    blockages = []
    for statement in section(text, "BLOCKAGES", required=False):
        if not statement.startswith("PLACEMENT") or "PARTIAL" in statement:
            continue
        for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            x1, y1, x2, y2 = map(int, rect.groups())
            blockages.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), "SOFT" in statement))
    design["blockages"] = blockages

    supply_layers = {}
    for statement in section(text, "SPECIALNETS", required=False):
        name = statement.split()[0]
        layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD\s+\S+)\s+(M\d+)", statement))
        layers |= set(re.findall(r"\+\s*(?:RECT|POLYGON)\s+(M\d+)", statement))
        supply_layers[name] = layers
    design["supply_layers"] = supply_layers

    nets = {}
    signal_layers = set()
    for statement in section(text, "NETS"):
        name = statement.split()[0].replace("\\", "")
        head = statement.split("+")[0].replace("\\", "")
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        signal_layers |= set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\s+(M\d+)", statement))
    design["nets"] = nets
    design["signal_layers"] = signal_layers
    return design


# SETTINGS

def read_settings(paths):
    values = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\"[^\"]*\"|\S+)", line)
            if match:
                values[match.group(1)] = match.group(2).strip("{}\"")
    return values


def setting(values, name):
    if name not in values:
        raise CheckError(f"the flow settings give no {name}")
    return values[name]


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise CheckError(f"{name} is no metal layer")
    return int(match.group(1))


# GEOMETRY

def component_box(component, master):
    width = round(master["width"] * DBU)
    height = round(master["height"] * DBU)
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def core_box(design, sites):
    boxes = []
    for site, x, y, count, step in design["rows"]:
        if site not in sites:
            raise CheckError(f"site {site} is in no LEF")
        height = round(sites[site][1] * DBU)
        boxes.append((x, y, x + count * step, y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def box_area(box):
    return (box[2] - box[0]) * (box[3] - box[1]) / DBU / DBU


# CHECKS

def master_of(design, masters, name):
    master_name = design["components"][name]["master"]
    if master_name not in masters:
        raise CheckError(f"{master_name} of {name} is in no LEF")
    return masters[master_name]


def check_utilization(report, floorplan, placed, masters, sites):
    def areas(design, scan_twins):
        cells = 0.0
        blocks = 0.0
        for name, component in design["components"].items():
            master = master_of(design, masters, name)
            if "BLOCK" in master["class"]:
                blocks += master["width"] * master["height"]
                continue
            if scan_twins and PHYSICAL_ONLY.match(component["master"]):
                continue
            twin = re.sub(r"^DFFHQN(x\d)", r"SDFH\1", component["master"])
            if scan_twins and twin in masters:
                master = masters[twin]
            cells += master["width"] * master["height"]
        return cells, blocks

    box = core_box(floorplan, sites)
    width, height = (box[2] - box[0]) / DBU, (box[3] - box[1]) / DBU
    cores = set()
    for name, component in floorplan["components"].items():
        match = CORE_MACRO.match(name)
        if match and "BLOCK" in master_of(floorplan, masters, name)["class"]:
            cores.add(int(match.group(1)))
    frozen = FROZEN_OUTLINES.get(len(cores))
    problems = []
    if frozen is None:
        summary = f"{width:.2f} x {height:.2f} um core derived for {len(cores)} cores, none frozen"
    else:
        frozen_width, frozen_height = frozen["core_um"]
        summary = f"{width:.2f} x {height:.2f} um core, frozen at {frozen_width:.2f} x {frozen_height:.2f} um for {len(cores)} cores"
        if abs(width - frozen_width) > OUTLINE_TOLERANCE or abs(height - frozen_height) > OUTLINE_TOLERANCE:
            problems.append(f"core {width:.3f} x {height:.3f} um moved from the frozen {frozen_width:.2f} x {frozen_height:.2f} um")
    report.result("outline", problems, summary)

    # A frozen outline holds the target for the netlist it was derived from. A later netlist's
    # figure is only reported.
    cells, blocks = areas(floorplan, True)
    core = box_area(box)
    start = (cells + blocks) / core
    measured = f"{start:.3f} of a {core:.0f} um2 core ({cells:.0f} um2 cells after scan, {blocks:.0f} um2 macros)"
    if frozen is not None:
        held = (frozen["cells_um2"] + frozen["macros_um2"]) / core
        held_by = frozen["netlist"]
        summary = (f"{held:.3f} held for the {held_by} ({frozen['cells_um2']:.0f} um2 cells after scan, "
                   f"{frozen['macros_um2']:.0f} um2 macros), and this netlist reads {measured}")
    else:
        held = start
        held_by = "this netlist"
        summary = measured
    problems = []
    if abs(held - START_UTILIZATION) > UTILIZATION_TOLERANCE:
        problems.append(f"starting utilization {held:.3f} of the {held_by} is outside {START_UTILIZATION} +- {UTILIZATION_TOLERANCE}")
    report.result("utilization_start", problems, summary)

    aspect = max(width, height) / min(width, height)
    problems = [f"aspect {aspect:.3f} is over {MAX_ASPECT}"] if aspect > MAX_ASPECT else []
    report.result("aspect", problems, f"{aspect:.3f} of a {width:.2f} x {height:.2f} um core")

    cells, blocks = areas(placed, False)
    core = box_area(core_box(placed, sites))
    unplaced = [name for name, component in placed["components"].items() if not component["placed"]]
    problems = [f"{name} is not placed" for name in unplaced]
    final = (cells + blocks) / core
    if final > 1.0:
        problems.append(f"placed utilization {final:.3f} is over 1")
    report.result("utilization_placed", problems, f"{final:.3f} ({cells:.0f} um2 cells with taps and buffers, {blocks:.0f} um2 macros)")


def check_macros(report, design, masters, grid, values, sites):
    # The planned channels less one macro placement step, which snapping may take. Two rows of tiles
    # (more than three cores) have the narrower West channel.
    cores = {int(match.group(1)) for name in design["components"] if (match := CORE_MACRO.match(name))
             and "BLOCK" in master_of(design, masters, name)["class"]}
    west = "west_channel_two_rows" if len(cores) > 3 else "west_channel"
    channel = min(float(setting(values, west)), float(setting(values, "tile_channel")))
    channel -= float(setting(values, "macro_x_grid"))
    depth = round(channel * DBU)
    step = round(grid * DBU)
    core = core_box(design, sites)
    blocks = {}
    for name, component in design["components"].items():
        master = master_of(design, masters, name)
        if "BLOCK" in master["class"]:
            blocks[name] = (component, master, component_box(component, master))
    orientation_problems = []
    overlap_problems = []
    facing_problems = []
    if not blocks:
        orientation_problems.append("the design has no macros")
    for name, (component, master, box) in sorted(blocks.items()):
        if not component["placed"]:
            orientation_problems.append(f"{name} is not placed")
            continue
        if component["orientation"] not in ALLOWED_ORIENTATIONS:
            orientation_problems.append(f"{name} is turned {component['orientation']}")
            continue
        if step <= 0 or component["x"] % step or component["y"] % step:
            orientation_problems.append(f"{name} at ({component['x']}, {component['y']}) is off the {grid} um grid")

        edges = {turned_edge(edge, component["orientation"]) for edge in pin_edges(master)}
        if len(edges) != 1:
            facing_problems.append(f"{name} has signal pins on {sorted(edges) or 'no edge'}")
            continue
        edge = edges.pop()
        x1, y1, x2, y2 = box
        strip = {
            "West": (x1 - depth, y1, x1, y2),
            "East": (x2, y1, x2 + depth, y2),
            "South": (x1, y1 - depth, x2, y1),
            "North": (x1, y2, x2, y2 + depth),
        }[edge]
        if strip[0] < core[0] or strip[1] < core[1] or strip[2] > core[2] or strip[3] > core[3]:
            room = {"West": x1 - core[0], "East": core[2] - x2, "South": y1 - core[1], "North": core[3] - y2}[edge]
            facing_problems.append(f"{name} has {room / DBU:.3f} um from its pins ({edge}) to the core edge, under {channel:.3f}")
        for other, (_, _, other_box) in blocks.items():
            if other != name and overlaps(strip, other_box):
                facing_problems.append(f"{name} faces {other} within {channel:.3f} um of its pins ({edge})")

    names = sorted(blocks)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            if overlaps(blocks[name][2], blocks[other][2]):
                overlap_problems.append(f"{name} overlaps {other}")
    turned = sum(1 for component, _, _ in blocks.values() if component["orientation"] in ALLOWED_ORIENTATIONS)
    report.result("macro_orientation", orientation_problems, f"{turned} of {len(blocks)} macros in R0, MY, MX or R180 on the {grid} um grid")
    report.result("macro_overlap", overlap_problems, f"{len(blocks)} macros")
    report.result("macro_pins_face_channel", facing_problems, f"pin edges clear for {channel:.3f} um")
    return blocks


def check_keepouts(report, design, masters, values, blocks):
    halo = round(float(setting(values, "macro_halo")) * DBU)
    halo_x = round(float(setting(values, "macro_halo_x")) * DBU)
    keepouts = []
    for name, (component, _, box) in blocks.items():
        left, bottom, right, top = component["halo"] or (0, 0, 0, 0)
        keepouts.append((f"halo of {name}", (box[0] - max(left, halo_x), box[1] - max(bottom, halo),
                                             box[2] + max(right, halo_x), box[3] + max(top, halo))))
    for x1, y1, x2, y2, soft in design["blockages"]:
        keepouts.append((f"{'soft ' if soft else ''}blockage ({x1} {y1}) ({x2} {y2})", (x1, y1, x2, y2)))
    if not design["blockages"]:
        report.result("keepouts", ["the DEF has no placement blockages between banks"], "")
        return

    cells = []
    for name, component in design["components"].items():
        if name in blocks or not component["placed"]:
            continue
        cells.append((component_box(component, master_of(design, masters, name)), name))
    cells.sort()
    starts = [box[0] for box, _ in cells]
    widest = max((box[2] - box[0] for box, _ in cells), default=0)
    problems = []
    for label, area in keepouts:
        first = bisect.bisect_left(starts, area[0] - widest)
        last = bisect.bisect_left(starts, area[2])
        for box, name in cells[first:last]:
            if overlaps(box, area):
                problems.append(f"{name} is inside the {label}")
    report.result("keepouts", problems, f"{len(cells)} cells against {len(blocks)} macro halos of {halo_x / DBU} by {halo / DBU} um and {len(design['blockages'])} blockages")


def check_pins(report, design):
    die = design["die"]
    problems = []
    counted = 0
    for name, pin in sorted(design["pins"].items()):
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        counted += 1
        plain = name
        wanted = [side for pattern, side in PIN_SIDES if pattern.match(plain)]
        if not wanted:
            problems.append(f"{plain} has no side rule")
            continue
        if not pin["locations"]:
            problems.append(f"{plain} is not placed")
            continue
        x, y = pin["locations"][0]
        distances = {"West": x - die[0], "East": die[2] - x, "South": y - die[1], "North": die[3] - y}
        side = min(distances, key=distances.get)
        if distances[side] > 1 * DBU:
            problems.append(f"{plain} at ({x}, {y}) is on no edge")
        elif side != wanted[0]:
            problems.append(f"{plain} is on the {side} edge, not {wanted[0]}")
    report.result("pin_sides", problems, f"{counted} signal pins (llr_* West, dec_* East, AXI, clocks, resets and scan South)")


def check_layers(report, design, values, limits):
    problems = []
    signal = setting(values, "signal_layers")
    match = re.fullmatch(r"(M\d+)-(M\d+)", signal)
    if not match:
        raise CheckError(f"signal_layers {signal} is not a range such as M1-M7")
    top = layer_number(limits["routing"]["top_layer"])
    supply_top = layer_number(limits["routing"]["top_supply_layer"])
    if layer_number(match.group(2)) > top:
        problems.append(f"signal routing {signal} reaches above M{top}")
    if layer_number(setting(values, "supply_top_layer")) != supply_top:
        problems.append(f"supply_top_layer {values['supply_top_layer']} is not M{supply_top}")
    high_signal = sorted(layer for layer in design["signal_layers"] if layer_number(layer) > top)
    if high_signal:
        problems.append(f"signal wires on {high_signal}")
    for rail in ("VDD", "VSS"):
        layers = design["supply_layers"].get(rail)
        if layers is None:
            problems.append(f"the DEF has no special net {rail}")
            continue
        for number in range(top + 1, supply_top + 1):
            if f"M{number}" not in layers:
                problems.append(f"{rail} has no shapes on M{number}")
    supply_pins = [pin for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    if not supply_pins:
        problems.append("the DEF has no supply pins")
    for pin in supply_pins:
        if set(pin["layers"]) != {f"M{supply_top}"}:
            problems.append(f"supply pin on {sorted(set(pin['layers']))}, not M{supply_top} alone")
            break
    report.result("routing_layers", problems, f"signal {signal} within M1-M{top}, supplies up to M{supply_top}")


# CHAINS

def read_chain_map(path):
    chains = {}
    flops = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            lockup = len(fields) == 5 and fields[4] == "lockup"
            if len(fields) not in (4, 5) or (len(fields) == 5 and not lockup) or not fields[0].isdigit() \
                    or not fields[1].isdigit() or fields[3] not in ("0", "1"):
                raise CheckError(f"{path}:{number}: unparsed line")
            chain, position = int(fields[0]), int(fields[1])
            if not lockup:
                if position != flops.get(chain, 0):
                    raise CheckError(f"{path}:{number}: position {position} of chain {chain} is out of order")
                flops[chain] = position + 1
            chains.setdefault(chain, []).append((fields[2].replace("\\", ""), int(fields[3]), lockup, position))
    return chains


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        self.driver = {}
        for net, connections in design["nets"].items():
            for owner, pin in connections:
                self.pin_net[(owner, pin)] = net
                if owner == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                component = design["components"].get(owner)
                if component is None:
                    raise CheckError(f"net {net} names the unknown instance {owner}")
                master = masters.get(component["master"])
                if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    self.driver[net] = (owner, pin)
        self.branches = {}

    # Walks back from an input pin through buffers, counting inverters.
    def source(self, owner, pin, through):
        inversions = 0
        for _ in range(64):
            net = self.pin_net.get((owner, pin))
            if net is None or net not in self.driver:
                return None, inversions
            owner, pin = self.driver[net]
            if owner == "PIN":
                return ("PIN", pin), inversions
            cell = self.design["components"][owner]["master"]
            if INVERTING.match(cell):
                inversions += 1
                pin = "A"
            elif PASS_THROUGH.match(cell):
                pin = "A"
            elif cell.startswith("ICG") and through == "clock":
                pin = "CLK"
            else:
                return (owner, pin), inversions
        return None, inversions

    # The root branch above a clock net: the first root gate met on the way
    # back, or the clock port for the ungated part of the tree.
    def branch(self, net):
        visited = []
        found = None
        for _ in range(64):
            if net in self.branches:
                found = self.branches[net]
                break
            visited.append(net)
            driver = self.driver.get(net)
            if driver is None:
                break
            owner, pin = driver
            if owner == "PIN":
                found = pin
                break
            if fnmatch.fnmatchcase(owner, ROOT_GATE):
                found = owner
                break
            cell = self.design["components"][owner]["master"]
            if cell.startswith("ICG"):
                net = self.pin_net.get((owner, "CLK"))
            elif INVERTING.match(cell) or PASS_THROUGH.match(cell):
                net = self.pin_net.get((owner, "A"))
            else:
                break
        for name in visited:
            self.branches[name] = found
        return found


def check_chains(report, design, masters, chains, crossings_need_latches):
    netlist = Netlist(design, masters)
    problems = []
    flops = set()
    latches = set()
    for name, component in design["components"].items():
        master = masters.get(component["master"], {"pins": {}})
        clocked = any(pin["use"] == "CLOCK" for pin in master["pins"].values())
        if component["master"].startswith("SDFH"):
            flops.add(name)
        elif LATCH.match(component["master"]) and name.startswith(LOCKUP_PREFIX):
            latches.add(name)
        elif clocked and not component["master"].startswith("ICG") and "BLOCK" not in master["class"]:
            problems.append(f"{name} ({component['master']}) is no scan flop")

    if sorted(chains) != list(range(CHAINS)):
        problems.append(f"the map has chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    seen = {}
    domains = {}
    first_stages = {}
    for name in flops:
        source, inversions = netlist.source(name, "CLK", "clock")
        domains[name] = source[1] if source and source[0] == "PIN" and inversions % 2 == 0 else None
        if domains[name] not in ("core_clk", "cfg_clk"):
            problems.append(f"{name} is clocked from {source} through {inversions} inverters, not from core_clk or cfg_clk")
        if SYNC_FIRST_STAGE.search(name):
            first_stages.setdefault(domains[name], []).append(name)
    # Both reset synchronizers run on core_clk, so a map with no first stage there has lost their names.
    if not first_stages.get("core_clk"):
        problems.append("no synchronizer first stage found by name on core_clk, so chain ends can't be judged")

    lengths = []
    lockups = 0
    crossings = 0
    for chain in sorted(chains):
        entries = chains[chain]
        chain_flops = [entry for entry in entries if not entry[2]]
        lengths.append(len(chain_flops))
        if not chain_flops:
            problems.append(f"chain {chain} is empty")
            continue
        if len(chain_flops) > CHAIN_LIMIT:
            problems.append(f"chain {chain} has {len(chain_flops)} flops, over {CHAIN_LIMIT}")
        wanted = "cfg_clk" if chain == CFG_CHAIN else "core_clk"
        previous = ("PIN", f"scan_in[{chain}]")
        passed_inverted = 0
        for index, (name, inverted, lockup, position) in enumerate(entries):
            if lockup:
                lockups += 1
                problems += check_lockup(netlist, entries, index, chain, seen)
                if name in design["components"]:
                    previous = (name, "Q")
                    passed_inverted = inverted
                continue
            if name not in flops:
                problems.append(f"chain {chain} position {position}: {name} is no scan flop of the DEF")
                continue
            if name in seen:
                problems.append(f"{name} is on chain {seen[name]} and chain {chain}")
            seen[name] = chain
            if domains.get(name) != wanted:
                problems.append(f"chain {chain} position {position}: {name} is on {domains.get(name)}, not {wanted}")
            source, inversions = netlist.source(name, "SI", "data")
            if source != previous:
                problems.append(f"chain {chain} position {position}: SI of {name} comes from {source}, not {previous}")
            parity = inversions & 1
            expected = passed_inverted ^ parity
            if inverted != expected:
                problems.append(f"chain {chain} position {position}: recorded inversion {inverted}, the netlist gives {expected}")
            previous = (name, "QN")
            passed_inverted = inverted ^ 1
        source, _ = netlist.source("PIN", f"scan_out[{chain}]", "data")
        if source != previous:
            problems.append(f"scan_out[{chain}] is driven by {source}, not {previous[0]}")
        if SYNC_FIRST_STAGE.search(chain_flops[-1][0]):
            problems.append(f"chain {chain} ends on the synchronizer first stage {chain_flops[-1][0]}")

        for index, (name, _, _, position) in enumerate(chain_flops[:-1]):
            follower = chain_flops[index + 1][0]
            if SYNC_FIRST_STAGE.search(name):
                partner = SYNC_FIRST_STAGE.sub(lambda match: match.group(0).replace("stage1", "stage2"), name)
                if follower != partner:
                    problems.append(f"chain {chain} position {position}: synchronizer first stage {name} is followed by {follower}, not {partner}")

        # Consecutive flops below different root branches need a lockup latch between them.
        between = {entry[3] for entry in entries if entry[2]}
        for index, (name, _, _, position) in enumerate(chain_flops[:-1]):
            follower = chain_flops[index + 1][0]
            if name not in flops or follower not in flops:
                continue
            launching = netlist.branch(netlist.pin_net.get((name, "CLK")))
            capturing = netlist.branch(netlist.pin_net.get((follower, "CLK")))
            if launching is None or capturing is None:
                problems.append(f"chain {chain} position {position}: the root branch of {name} or {follower} is unknown")
                continue
            if launching != capturing:
                crossings += 1
                if crossings_need_latches and position not in between:
                    problems.append(f"chain {chain} position {position}: no lockup latch between {name} below {launching} "
                                    f"and {follower} below {capturing}")
            elif position in between:
                problems.append(f"chain {chain} position {position}: lockup latch between {name} and {follower}, "
                                f"both below {launching}")
    missing = flops - set(seen)
    for name in sorted(missing)[:20]:
        problems.append(f"{name} is on no chain")
    for name in sorted(latches - set(seen))[:20]:
        problems.append(f"lockup latch {name} of the DEF is on no chain")
    core_lengths = lengths[:CFG_CHAIN]
    if core_lengths and max(core_lengths) - min(core_lengths) > max(2, max(core_lengths) // 100):
        problems.append(f"core_clk chains are unbalanced, {min(core_lengths)} to {max(core_lengths)} flops")
    report.result("scan_chains", problems, f"{len(chains)} chains of {lengths}, {len(flops)} scan flops, "
                                           f"{crossings} root branch crossings, {lockups} lockup latches on the map")


# A lockup latch stands between the flop that launches into it and the next
# flop. Its CLK is on the launching clock net. D and Q are traced through
# buffers and inverters, because repair may add them on scan nets after the
# latch is put in.
def check_lockup(netlist, entries, index, chain, seen):
    name, inverted, _, position = entries[index]
    where = f"chain {chain} lockup {name}"
    if name in seen:
        return [f"{name} is on chain {seen[name]} and chain {chain}"]
    seen[name] = chain
    launching = entries[index - 1] if index > 0 else None
    capturing = entries[index + 1] if index + 1 < len(entries) else None
    if launching is None or launching[2] or capturing is None or capturing[2]:
        return [f"{where} does not stand between two flops of the chain"]
    if position != launching[3]:
        return [f"{where} has position {position}, not {launching[3]} of the flop that launches into it"]
    component = netlist.design["components"].get(name)
    if component is None:
        return [f"{where} is not in the DEF"]
    problems = []
    if not LOCKUP_CELL.match(component["master"]):
        problems.append(f"{where} is {component['master']}, not DLLx1_ASAP7_75t_*")
    clock = netlist.pin_net.get((name, "CLK"))
    wanted = netlist.pin_net.get((launching[0], "CLK"))
    if clock is None or clock != wanted:
        problems.append(f"{where}: CLK is on net {clock}, not on {wanted} of {launching[0]}")
    source, inversions = netlist.source(name, "D", "data")
    if source != (launching[0], "QN"):
        problems.append(f"{where}: D comes from {source}, not from QN of {launching[0]}")
    elif inverted != launching[1] ^ 1 ^ (inversions & 1):
        problems.append(f"{where}: recorded inversion {inverted}, the netlist gives {launching[1] ^ 1 ^ (inversions & 1)}")
    source, _ = netlist.source(capturing[0], "SI", "data")
    if source != (name, "Q"):
        problems.append(f"{where}: Q does not drive SI of {capturing[0]}, which comes from {source}")
    return problems


def check_scan_enable(report, design, masters):
    netlist = Netlist(design, masters)
    problems = []
    pins = 0
    fanout = 0
    for name, component in design["components"].items():
        if not component["master"].startswith(("SDFH", "ICG")):
            continue
        pins += 1
        source, inversions = netlist.source(name, "SE", "data")
        if source != ("PIN", "scan_en") or inversions % 2:
            problems.append(f"SE of {name} comes from {source} through {inversions} inverters, not from scan_en")
    for net, connections in design["nets"].items():
        if ("PIN", "scan_en") in connections:
            fanout = len(connections) - 1
    report.result("scan_enable", problems, f"{pins} SE pins on scan_en, {fanout} loads on the port")


# MAIN

def main():
    global DBU
    parser = argparse.ArgumentParser(description="Hold the placed design and the flow settings to the floorplan and scan targets. "
                                     "With --stage routed, only the scan rules are run, on the DEF of a later stage.")
    parser.add_argument("--placed-def", "--def", dest="design_def", required=True, type=Path, help="DEF under check")
    parser.add_argument("--floorplan-def", type=Path)
    parser.add_argument("--chains", required=True, type=Path, help="chain map of the stage")
    parser.add_argument("--settings", type=Path, action="append", default=[], help="flow Tcl file with set lines")
    parser.add_argument("--lef", required=True, type=Path, action="append")
    parser.add_argument("--limits", type=Path, help="signoff limits file with the [routing] layers")
    parser.add_argument("--stage", choices=("placed", "routed"), default="placed",
                        help="routed: chains after the clock tree, with lockup latches at root branch crossings")
    options = parser.parse_args()

    report = Report()
    try:
        inputs = [options.design_def, options.chains] + options.lef
        if options.stage == "placed":
            if options.floorplan_def is None or options.limits is None or not options.settings:
                raise CheckError("the placed stage needs --floorplan-def, --settings and --limits")
            inputs += [options.floorplan_def, options.limits] + options.settings
        for path in inputs:
            if not path.is_file():
                raise CheckError(f"{path} does not exist")
        masters, sites, grid = read_lefs(options.lef)
        design = read_def(options.design_def)
        DBU = design["dbu"]
        chains = read_chain_map(options.chains)

        if options.stage == "placed":
            values = read_settings(options.settings)
            limits = tomllib.loads(options.limits.read_text())
            if "routing" not in limits or not {"top_layer", "top_supply_layer"} <= set(limits["routing"]):
                raise CheckError(f"{options.limits} has no [routing] top_layer and top_supply_layer")
            floorplan = read_def(options.floorplan_def)
            if floorplan["dbu"] != design["dbu"]:
                raise CheckError("the two DEFs have different units")
            check_utilization(report, floorplan, design, masters, sites)
            blocks = check_macros(report, design, masters, grid, values, sites)
            check_keepouts(report, design, masters, values, blocks)
            check_pins(report, design)
            check_layers(report, design, values, limits)
        check_chains(report, design, masters, chains, options.stage == "routed")
        check_scan_enable(report, design, masters)
    except CheckError as error:
        print(f"FAIL input: {error}")
        sys.exit(2)

    print(f"check_floorplan: {report.checks} checks, {report.failures} failed")
    sys.exit(1 if report.failures else 0)


DBU = 1000

if __name__ == "__main__":
    main()
