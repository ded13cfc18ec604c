#!/usr/bin/env python3
"""Edits of a functional ECO on a routed database, planned from the database's netlist, the
patched synthesized netlist and the change list: new flops, fan-in cones of changed registers,
the one select net edited in place, and the gates that become dead. Writes a Tcl file of lists
that the stage script applies."""

import argparse
import random
import re
import sys

import netlist_cones as nc

CONSTANTS = ("1'b0", "1'b1", "1'h0", "1'h1")
COMPLEMENT = {"AND2": "NAND2", "NAND2": "AND2", "OR2": "NOR2", "NOR2": "OR2"}


def read_changes(path):
    changes = {"cone": [], "new": [], "select": []}
    with open(path) as stream:
        for line in stream:
            line = line.split("#", 1)[0].split()
            if not line:
                continue
            kind = line[0]
            if kind == "cone":
                changes["cone"].append(line[1])
            elif kind == "new" and len(line) == 4 and line[2] == "beside":
                changes["new"].append((line[1], line[3]))
            elif kind == "select":
                changes["select"].append(line[1])
            else:
                sys.exit(f"unparsed change line: {' '.join(line)}")
    return changes


def matching(netlist, pattern):
    expression = re.compile(".*".join(re.escape(part) for part in pattern.split("*")) + "$")
    found = sorted(name for name in netlist.cells if netlist.is_register(name) and expression.match(name))
    if not found:
        sys.exit(f"no register matches {pattern}")
    return found


def boundary_key(netlist, net):
    if net in netlist.driver:
        instance, pin = netlist.driver[net]
        return ("pin", instance, pin)
    if net in netlist.inputs:
        return ("port", net)
    sys.exit(f"boundary net {net} has no driver")


def fanout_registers(netlist, outputs, instance):
    """Registers that the outputs of instance reach through logic."""
    found = set()
    seen = {instance}
    stack = [instance]
    while stack:
        master, pins = netlist.cells[stack.pop()]
        for pin, net in pins.items():
            if pin not in outputs[master]:
                continue
            for load, _ in netlist.loads.get(net, []):
                if load in seen:
                    continue
                seen.add(load)
                if netlist.is_register(load):
                    found.add(load)
                else:
                    stack.append(load)
    return found


def same_function(before, before_net, after, after_net, after_known, runs=64):
    """+1 if the two nets agree on random values of their registers and ports, -1 if they are
    complements, 0 otherwise. after_known maps nets of the patched netlist to nets of the database
    that stand for them (the new registers), which take the same random values."""
    keys = {}
    before_values = {}
    after_values = {}
    generator = random.Random(1)
    for _ in range(runs):
        before_values.clear()
        after_values.clear()
        for net in sorted(nc.boundary(before, before_net)):
            key = boundary_key(before, net)
            keys.setdefault(key, generator.getrandbits(64))
            before_values[net] = keys[key]
        for net in sorted(nc.boundary(after, after_net)):
            key = after_known.get(net) or boundary_key(after, net)
            keys.setdefault(key, generator.getrandbits(64))
            after_values[net] = keys[key]
        try:
            left = nc.evaluate(before, before_net, before_values)
            right = nc.evaluate(after, after_net, after_values)
        except KeyError:
            return 0
        mask = (1 << 64) - 1
        if left == right:
            result = 1
        elif left == right ^ mask:
            result = -1
        else:
            return 0
        for key in list(keys):
            keys[key] = generator.getrandbits(64)
    return result


def escaped(name, tokens=None):
    if tokens and name in tokens:
        token = tokens[name]
        return token + " " if token.startswith("\\") else token
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", name) else "\\" + name + " "


def write_netlist(path, output, netlist, new_nets, new_cells, rewires, removed, outputs):
    """The netlist of path with the edits: removed instances left out, rewired pins changed in
    place, and the new nets and instances added at the end of the module."""
    with open(path) as stream:
        text = stream.read()
    changed = {}
    for instance, pin, net in rewires:
        changed.setdefault(instance, {})[pin] = net
    gone = set(removed)
    head, body = text[:text.index(");") + 2], text[text.index(");") + 2:]
    statements = body.split(";")
    kept = []
    for statement in statements:
        stripped = statement.strip()
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\(", stripped)
        name = netlist._name(match.group(2)) if match and match.group(1) not in ("input", "output", "wire") else None
        if name in gone:
            continue
        if name in changed:
            master, pins = netlist.cells[name]
            pins = dict(pins, **changed[name])
            connections = ",\n".join(f"    .{p}({escaped(n, netlist.tokens)})" for p, n in sorted(pins.items()))
            statement = f"\n  {master} {escaped(name)} (\n{connections}\n  )"
        kept.append(statement)
    end = kept.pop()
    if not end.strip().startswith("endmodule"):
        sys.exit(f"{path}: the module does not end where expected")
    # New wires are declared ahead of every use.
    wires = [f"\n  wire {escaped(n)}" for n in new_nets]
    lines = []
    for name, master, connections, _ in new_cells:
        pins = ",\n".join(f"    .{p}({escaped(n, netlist.tokens)})" for p, n in sorted(connections.items()))
        lines.append(f"\n  {master} {escaped(name)} (\n{pins}\n  )")
    with open(output, "w") as stream:
        stream.write("/* the synthesized netlist with the functional ECO applied by flow/functional_eco_plan.py */\n")
        stream.write(head + ";".join(wires + kept + lines) + ";\n" + end)
    missing = [name for name in gone if name not in netlist.cells]
    if missing:
        sys.exit(f"removed instances not in the netlist: {missing[:3]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True, help="netlist written from the start database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the frozen RTL, whose gate names the database keeps")
    parser.add_argument("--changes", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--scan-master", default="SDFHx1_ASAP7_75t_L")
    parser.add_argument("--input-buffer", default="BUFx4_ASAP7_75t_R", help="buffer for an input port that had no load")
    parser.add_argument("--prefix", default="feco_")
    parser.add_argument("--output", help="Tcl lists of the edits, for the stage on the database")
    parser.add_argument("--netlist-output", help="the database netlist with the edits applied, written as Verilog")
    parser.add_argument("--flop-master", help="master of the new flops in the written netlist (default: the scan master)")
    args = parser.parse_args()

    outputs = nc.output_pins(args.liberty, args.macro_lef)
    database = nc.Netlist(args.database, outputs)
    patched = nc.Netlist(args.patched, outputs)
    frozen = nc.Netlist(args.synth, outputs)

    # Logic that synthesis built alike in both netlists is found by structure, and the database's
    # gate of the same name drives it still, so a copied cone reuses it.
    frozen_signatures = frozen.signatures()
    patched_signatures = patched.signatures()
    by_signature = {}
    for net, signature in frozen_signatures.items():
        if net in frozen.driver and not frozen.is_register(frozen.driver[net][0]):
            by_signature.setdefault(signature, net)

    def reusable(net):
        signature = patched_signatures.get(net)
        frozen_net = by_signature.get(signature)
        if frozen_net is None or isinstance(signature, tuple) and signature[0] != "inv":
            return None
        instance, pin = frozen.driver[frozen_net]
        if instance not in database.cells or instance in removed_names:
            return None
        master, pins = database.cells[instance]
        if nc.cell_function(master) != nc.cell_function(frozen.cells[instance][0]):
            return None

        # Timing repair can rebuild the logic ahead of a gate and keep its name, with the net's
        # polarity changed and its loads changed to match, so a net is reused only where its
        # function is that of the patched net.
        found = pins.get(pin)
        if found is None or same_function(database, found, patched, net, new_outputs) != 1:
            rejected.append(found)
            return None
        return found

    removed_names = set()
    reused = []
    rejected = []
    new_outputs = {}
    changes = read_changes(args.changes)

    net_map = {}          # patched net -> database net (existing or new)
    new_nets = []
    new_cells = []        # (name, master, {pin: net}, beside)
    rewires = []          # (instance, pin, net)
    counter = [0]

    def new_net():
        counter[0] += 1
        name = f"{args.prefix}net_{counter[0]}"
        new_nets.append(name)
        return name

    # NEW REGISTERS
    # A new flop is a scan flop of the database's kind, named as in the patched netlist. Its output
    # net is new; its input cone is copied below.
    new_registers = []
    for pattern, beside_pattern in changes["new"]:
        names = matching(patched, pattern)
        if len(names) != 1:
            sys.exit(f"{pattern} matches {len(names)} registers, one expected")
        name = names[0]
        if name in database.cells:
            sys.exit(f"new register {name} is already in the database")
        beside = matching(database, beside_pattern)
        if len(beside) != 1:
            sys.exit(f"{beside_pattern} matches {len(beside)} registers, one expected")
        master, pins = patched.cells[name]
        output_pin = [p for p in pins if p in outputs[master]]
        if output_pin != ["QN"]:
            sys.exit(f"new register {name} has outputs {output_pin}, QN expected")
        if beside[0] not in patched.cells or patched.cells[beside[0]][1].get("CLK") != pins.get("CLK"):
            sys.exit(f"{beside[0]} is not on the clock of {name} in the patched netlist")
        net_map[pins["QN"]] = new_net()
        new_registers.append((name, beside[0]))

    # SELECT NET
    # The patched netlist gates one select net with a new register: the net common to every cone
    # of the group, driven by a two-input gate with one input from a new register. The database's
    # net of the same function as the other input gets the same gate, and the group's loads on it
    # move to the gate's output.
    new_outputs.update({pins["QN"]: ("pin", name, "QN") for name, (master, pins) in
                        ((n, patched.cells[n]) for n, _ in new_registers)})
    for pattern in changes["select"]:
        group = matching(patched, pattern)
        common = None
        for register in group:
            cone = set(patched.cone(patched.cells[register][1]["D"], set()))
            common = cone if common is None else common & cone
        candidates = []
        for gate in common:
            master, pins = patched.cells[gate]
            inputs = {p: n for p, n in pins.items() if p not in outputs[master]}
            if len(inputs) == 2 and nc.cell_function(master) in COMPLEMENT:
                from_new = [p for p, n in inputs.items() if n in new_outputs]
                if len(from_new) == 1:
                    candidates.append((gate, from_new[0]))
        if len(candidates) != 1:
            sys.exit(f"select group {pattern}: {len(candidates)} gates with one new-register input, one expected")
        gate, new_pin = candidates[0]
        master, pins = patched.cells[gate]
        select_out = [n for p, n in pins.items() if p in outputs[master]][0]
        other_pin = [p for p in pins if p not in outputs[master] and p != new_pin][0]
        other_net = pins[other_pin]

        # Database nets in the cones of the group with the function of the other input. Timing
        # repair can restructure the select and split it into copies, each feeding part of the
        # group, so every register takes the matching net of its own cone with the most loads in
        # the group, and each such net gets its own gate.
        database_group = matching(database, pattern)
        register_cells = {}
        cone_nets = {}
        for register in database_group:
            register_cells[register] = database.cone(database.cells[register][1]["D"], set())
            nets = set()
            for cell in register_cells[register]:
                cell_master, cell_pins = database.cells[cell]
                nets.update(n for p, n in cell_pins.items() if p in outputs[cell_master])
            cone_nets[register] = nets
        group_cells = set()
        for cells in register_cells.values():
            group_cells.update(cells)
        polarity = {}
        for net in sorted(set().union(*cone_nets.values())):
            sense = same_function(database, net, patched, other_net, new_outputs)
            if sense:
                polarity[net] = sense
        if not polarity:
            sys.exit(f"select group {pattern}: no database net has the function of {other_net}")
        true_nets = [n for n, s in polarity.items() if s == 1]
        if not true_nets:
            sys.exit(f"select group {pattern}: no database net of the true polarity")

        def group_loads(net):
            return sum(1 for i, _ in database.loads[net] if i in group_cells)

        chosen = []
        for register in database_group:
            matches = [n for n in polarity if n in cone_nets[register]]
            if not matches:
                sys.exit(f"select group {pattern}: no net of the function of {other_net} in the cone of {register}")
            loaded = max(matches, key=lambda n: (group_loads(n), n))
            if loaded not in chosen:
                chosen.append(loaded)

        # Registers whose cones are replaced below may still hang on the moved loads.
        group_set = set(database_group)
        for cone_pattern in changes["cone"]:
            group_set.update(matching(database, cone_pattern))
        function = nc.cell_function(master)
        new_taken = pins[new_pin]
        for index, loaded in enumerate(chosen):
            source = loaded if polarity[loaded] == 1 else max(true_nets, key=lambda n: (len(database.loads[n]), n))
            select_master = master if polarity[loaded] == 1 else master.replace(function, COMPLEMENT[function], 1)
            select_net = new_net()
            suffix = "" if index == 0 else f"_{index}"
            new_cells.append((f"{args.prefix}select{suffix}", select_master,
                              {other_pin: source, new_pin: net_map[new_taken], "Y": select_net}, None))
            moved = [(i, p) for i, p in database.loads[loaded] if i in group_cells]
            for instance, _ in moved:
                reached = fanout_registers(database, outputs, instance)
                if not reached <= group_set:
                    sys.exit(f"select group {pattern}: {instance} also feeds {sorted(reached - group_set)[:3]}")
            for instance, pin in moved:
                rewires.append((instance, pin, select_net))
            if polarity[loaded] == 1 and select_out not in net_map:
                net_map[select_out] = select_net
            print(f"select: {gate} ({master}) of the patched netlist; database net {loaded} "
                  f"({'true' if polarity[loaded] == 1 else 'complement'}, {len(moved)} loads moved), source {source}")

    # CONES
    # Cones of the changed and new registers are copied from the patched netlist, back to
    # registers, ports, constants and the nets already mapped.
    copied = {}

    # Every input port drives one buffer in the database, which new logic shares. A port that had
    # no load gets a buffer of its own.
    def port_net(port):
        loads = database.loads.get(port, [])
        if args.netlist_output and not any(nc.cell_function(database.cells[i][0]) == "BUF" for i, _ in loads):
            return port
        if len(loads) == 1 and nc.cell_function(database.cells[loads[0][0]][0]) == "BUF":
            master, pins = database.cells[loads[0][0]]
            return [n for p, n in pins.items() if p in outputs[master]][0]
        if loads:
            sys.exit(f"input port {port} drives {len(loads)} pins, not one buffer")
        buffered = new_net()
        name = args.prefix + "input_" + port.replace("[", "_").replace("]", "")
        new_cells.append((name, args.input_buffer, {"A": port, "Y": buffered}, None))
        return buffered

    def database_net(net):
        if net in net_map:
            return net_map[net]
        if net in CONSTANTS:
            return net
        if net in patched.inputs:
            net_map[net] = port_net(net)
            return net_map[net]
        instance, pin = patched.driver[net]
        if patched.is_register(instance):
            if instance not in database.cells:
                sys.exit(f"register {instance} is neither in the database nor new")
            found = database.cells[instance][1].get(pin)
            if found is None:
                sys.exit(f"{instance}/{pin} is unconnected in the database")
            return found
        if nc.MACROS.match(patched.cells[instance][0]):
            return database.cells[instance][1][pin]
        found = reusable(net)
        if found is not None:
            net_map[net] = found
            reused.append(found)
        return found

    def copy_cone(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if database_net(current) is not None or current in copied:
                stack.pop()
                continue
            instance, pin = patched.driver[current]
            master, pins = patched.cells[instance]
            inputs = {p: n for p, n in pins.items() if p not in outputs[master]}
            pending = [n for n in inputs.values() if database_net(n) is None and n not in copied]
            if pending:
                stack.extend(pending)
                continue
            connections = {p: (database_net(n) or copied[n]) for p, n in inputs.items()}
            for out_pin in outputs[master]:
                if out_pin in pins:
                    copied[pins[out_pin]] = new_net()
                    connections[out_pin] = copied[pins[out_pin]]
            counter[0] += 1
            new_cells.append((f"{args.prefix}cell_{counter[0]}", master, connections, None))
            stack.pop()
        return database_net(net) or copied[net]

    for name, beside in new_registers:
        master, pins = patched.cells[name]
        connections = {"D": copy_cone(pins["D"]), "QN": net_map[pins["QN"]]}
        if args.netlist_output:
            connections["CLK"] = database.cells[beside][1]["CLK"]
        new_cells.append((name, args.flop_master or args.scan_master, connections, beside))

    for pattern in changes["cone"]:
        for register in matching(patched, pattern):
            if register not in database.cells:
                sys.exit(f"changed register {register} is not in the database")
            rewires.append((register, "D", copy_cone(patched.cells[register][1]["D"])))

    # DEAD GATES
    # Old loads of the rewired pins lose them; gates left without loads are removed, back through
    # their cones. Registers, macros, clock cells and the cells that stand for no logic stay.
    loads = {net: set(pins) for net, pins in database.loads.items()}
    for name, master, connections, _ in new_cells:
        for pin, net in connections.items():
            if pin not in outputs[master]:
                loads.setdefault(net, set()).add((name, pin))
    for instance, pin, _ in rewires:
        old = database.cells[instance][1].get(pin)
        if old is not None:
            loads[old].discard((instance, pin))
    removed = []
    candidates = {database.cells[i][1].get(p) for i, p, _ in rewires}
    while candidates:
        net = candidates.pop()
        if net is None or loads.get(net) or net in database.port_outputs or net not in database.driver:
            continue
        instance, _ = database.driver[net]
        master, pins = database.cells[instance]
        if database.is_register(instance) or nc.MACROS.match(master) or instance in removed:
            continue
        if any(loads.get(n) or n in database.port_outputs for p, n in pins.items() if p in outputs[master]):
            continue
        removed.append(instance)
        for p, n in pins.items():
            if p not in outputs[master]:
                loads[n].discard((instance, p))
                candidates.add(n)

    if args.netlist_output:
        write_netlist(args.database, args.netlist_output, database, new_nets, new_cells, rewires, removed, outputs)
    if not args.output:
        return
    with open(args.output, "w") as stream:
        stream.write("# functional ECO edits written by flow/functional_eco_plan.py\n")
        stream.write("set feco_nets {\n" + "".join(f"    {{{n}}}\n" for n in new_nets) + "}\n")
        stream.write("set feco_cells {\n")
        for name, master, connections, beside in new_cells:
            pairs = " ".join(f"{p} {{{n}}}" for p, n in sorted(connections.items()))
            stream.write(f"    {{{{{name}}} {master} {{{pairs}}} {{{beside or ''}}}}}\n")
        stream.write("}\n")
        stream.write("set feco_rewires {\n" + "".join(f"    {{{{{i}}} {p} {{{n}}}}}\n" for i, p, n in rewires) + "}\n")
        stream.write("set feco_removed {\n" + "".join(f"    {{{i}}}\n" for i in sorted(removed)) + "}\n")

    flops = sum(1 for c in new_cells if c[3])
    print(f"cells added {len(new_cells)} ({flops} flops), database nets reused {len(set(reused))} "
          f"({len(set(rejected))} of the same structure refused for their function), "
          f"pins rewired {len(rewires)}, gates removed {len(removed)}")


if __name__ == "__main__":
    main()
