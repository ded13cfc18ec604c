#!/usr/bin/env python3

import argparse
import gzip
import re
import sys
from pathlib import Path

CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", re.M)
PIN_START = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)
STORAGE = re.compile(r"^\s*(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", re.M)
ATTRIBUTE = r"^\s*{}\s*:\s*\"?([^\";]+)\"?\s*;"


class ModelError(Exception):
    pass


def open_liberty(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt").read()
    return Path(path).read_text()


def attribute(text, name):
    found = re.search(ATTRIBUTE.format(name), text, re.M)
    return found.group(1).strip() if found else None


# Liberty writes AND as '*', '&' or a space, OR as '+' or '|', and NOT as a
# leading '!' or a trailing quote.
def verilog_expression(function, names):
    tokens = re.findall(r"\w+|[!()*&+|^']|\S", function)
    output = []
    previous = None
    for token in tokens:
        operand_start = re.fullmatch(r"\w+", token) or token in "(!"
        if previous is not None and operand_start and (re.fullmatch(r"\w+", previous) or previous in ")'"):
            output.append("&")
        if re.fullmatch(r"\w+", token):
            if token in ("0", "1"):
                output.append(f"1'b{token}")
            elif token in names:
                output.append(token)
            else:
                raise ModelError(f"unknown name {token} in '{function}'")
        elif token == "'":
            output.insert(len(output) - 1 if output[-1] != ")" else matching_open(output), "~")
        else:
            mapped = {"!": "~", "*": "&", "&": "&", "+": "|", "|": "|", "^": "^", "(": "(", ")": ")"}.get(token)
            if mapped is None:
                raise ModelError(f"unparsed token {token} in '{function}'")
            output.append(mapped)
        previous = token
    return " ".join(output)


def matching_open(output):
    depth = 0
    for index in range(len(output) - 1, -1, -1):
        if output[index] == ")":
            depth += 1
        elif output[index] == "(":
            depth -= 1
            if depth == 0:
                return index
    raise ModelError("unbalanced parentheses")


def edge_of(clock, names):
    clock = clock.strip()
    inverted = re.fullmatch(r"!\s*(\w+)|\(\s*!\s*(\w+)\s*\)|(\w+)'", clock)
    if inverted:
        pin = next(group for group in inverted.groups() if group)
        edge = "negedge"
    elif re.fullmatch(r"\(?\s*\w+\s*\)?", clock):
        pin = clock.strip("() ")
        edge = "posedge"
    else:
        raise ModelError(f"unsupported clock '{clock}'")
    if pin not in names:
        raise ModelError(f"unknown clock pin {pin}")
    return edge, pin


def cell_model(name, text):
    pins = []
    starts = list(PIN_START.finditer(text))
    for index, start in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[start.end():end]
        direction = attribute(body, "direction")
        if direction == "internal":
            continue
        if direction not in ("input", "output"):
            raise ModelError(f"{name}: pin {start.group(1)} has direction {direction}")
        pins.append((start.group(1), direction, attribute(body, "function"), body))
    inputs = [pin for pin, direction, _, _ in pins if direction == "input"]
    outputs = [(pin, function) for pin, direction, function, _ in pins if direction == "output"]
    ports = [f"    input  wire {pin}" for pin in inputs] + [f"    output wire {pin}" for pin, _ in outputs]
    lines = [f"module {name} (", ",\n".join(ports), ");"]
    if not outputs:
        lines.append("endmodule")
        return "\n".join(lines)

    names = set(inputs)
    gating = attribute(text, "clock_gating_integrated_cell")
    storage = list(STORAGE.finditer(text))
    if gating is not None:
        if not gating.startswith("latch_posedge"):
            raise ModelError(f"{name}: clock gate style {gating}")
        roles = {}
        for pin, _, _, body in pins:
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if attribute(body, role) == "true":
                    roles[role] = pin
        if "clock_gate_clock_pin" not in roles or "clock_gate_out_pin" not in roles or "clock_gate_enable_pin" not in roles:
            raise ModelError(f"{name}: clock gate pins not found")
        enables = [roles["clock_gate_enable_pin"]] + ([roles["clock_gate_test_pin"]] if "clock_gate_test_pin" in roles else [])
        clock = roles["clock_gate_clock_pin"]
        lines.append("    reg enable_latched;")
        lines.append(f"    always @({clock} or {' or '.join(enables)})")
        lines.append(f"        if (!{clock})")
        lines.append(f"            enable_latched = {' | '.join(enables)};")
        lines.append(f"    assign {roles['clock_gate_out_pin']} = {clock} & enable_latched;")
    else:
        for group in storage:
            kind, state, state_inverted, body = group.groups()
            names.update((state, state_inverted))
            lines.append(f"    reg {state};")
            lines.append(f"    wire {state_inverted} = ~{state};")
            if kind == "ff":
                clocked_on = attribute(body, "clocked_on")
                next_state = attribute(body, "next_state")
                if clocked_on is None or next_state is None or attribute(body, "clear") or attribute(body, "preset"):
                    raise ModelError(f"{name}: unsupported flip-flop group")
                edge, clock = edge_of(clocked_on, names)
                lines.append(f"    always @({edge} {clock})")
                lines.append(f"        {state} <= {verilog_expression(next_state, names)};")
            else:
                enable = attribute(body, "enable")
                data_in = attribute(body, "data_in")
                if enable is None or data_in is None or attribute(body, "clear") or attribute(body, "preset"):
                    raise ModelError(f"{name}: unsupported latch group")
                lines.append("    always @(*)")
                lines.append(f"        if ({verilog_expression(enable, names)})")
                lines.append(f"            {state} = {verilog_expression(data_in, names)};")
        for pin, function in outputs:
            if function is None:
                raise ModelError(f"{name}: output {pin} has no function")
            lines.append(f"    assign {pin} = {verilog_expression(function, names)};")
    if attribute(text, "statetable") is not None and gating is None:
        raise ModelError(f"{name}: statetable without a clock gate style")
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(liberty_paths, wanted, output):
    found = {}
    for path in liberty_paths:
        text = open_liberty(path)
        starts = list(CELL_START.finditer(text))
        for index, start in enumerate(starts):
            name = start.group(1)
            if name not in wanted or name in found:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            found[name] = cell_model(name, text[start.end():end])
    missing = sorted(wanted - set(found))
    if missing:
        raise ModelError(f"no Liberty cell for {', '.join(missing[:10])}")
    header = "// Zero-delay cell models written by scripts/idle_power/cell_models.py from the kit's Liberty.\n"
    Path(output).write_text(header + "\n\n".join(found.values()) + "\n")


def netlist_masters(netlist):
    text = Path(netlist).read_text()
    return set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M))


def main():
    parser = argparse.ArgumentParser(description="Write zero-delay Verilog models of the kit cells of a netlist.")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--liberty", action="append", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    options = parser.parse_args()
    try:
        write_models(options.liberty, netlist_masters(options.netlist), options.out)
    except (ModelError, OSError) as error:
        print(f"cell models: FAIL, {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
