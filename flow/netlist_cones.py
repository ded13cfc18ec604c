"""Flat gate netlists of the synthesis, read as cells and nets, with a structural signature for
every net, so that two netlists of nearly the same RTL can be compared register by register."""

import gzip
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(S?DFF|SDF|DHL|DLL|ICG|fakeram|fakeregfile)")
MACROS = re.compile(r"^(fakeram|fakeregfile)")
FUNCTIONS = {}                           # (cell, output pin) -> Liberty function


def output_pins(liberty_files, macro_lefs=()):
    """Output pin names of every cell, from the Liberty files and the macros' abstracts."""
    outputs = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
            cell = cell_match.group(1)
            end = text.find("\n  cell", cell_match.end())
            body = text[cell_match.end():end if end > 0 else len(text)]
            pins = set()
            for pin_match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                tail = body[pin_match.end():pin_match.end() + 400]
                if re.search(r"direction\s*:\s*\"?output", tail):
                    pins.add(pin_match.group(2))
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", tail)
                    if function:
                        FUNCTIONS[(cell, pin_match.group(2))] = function.group(1)
            outputs[cell] = pins
    for path in macro_lefs:
        with open(path) as stream:
            text = stream.read()
        for macro in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            pins = set()
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", macro.group(2), re.S):
                if re.search(r"DIRECTION\s+OUTPUT", pin.group(2)):
                    pins.add(re.sub(r"\[\d+\]$", "", pin.group(1)))
            outputs[macro.group(1)] = pins
    return outputs


BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}


def cell_function(master):
    """The logic function of a kit cell: its name without drive strength and threshold flavor."""
    name = master.split("_ASAP7")[0]
    return re.sub(r"x(p?\d+)[a-z]*$", "", name)


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}                      # instance -> (master, {pin: net})
        self.driver = {}                     # net -> (instance, pin)
        self.loads = defaultdict(list)       # net -> [(instance, pin)]
        self.inputs = set()
        self.port_outputs = set()
        self.tokens = {}                     # net -> its name as the netlist writes it
        self.outputs = outputs
        self._read(path)

    @staticmethod
    def _name(token):
        token = token.strip()
        if token.startswith("\\"):
            token = token[1:]
        return token.strip()

    def _read(self, path):
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(");") + 2:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output"):
                declaration = statement.split(None, 1)[1]
                width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declaration)
                names = []
                if width:
                    high, low, name = int(width.group(1)), int(width.group(2)), self._name(width.group(3))
                    names = [f"{name}[{bit}]" for bit in range(low, high + 1)]
                else:
                    names = [self._name(declaration)]
                (self.inputs if head == "input" else self.port_outputs).update(names)
                self.tokens.update((name, name) for name in names)
                continue
            if head in ("wire", "inout", "assign", "supply0", "supply1"):
                if head == "assign":
                    raise ValueError(f"assign in the netlist: {statement[:80]}")
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError(f"unparsed statement: {statement[:120]}")
            master, instance, connections = match.group(1), self._name(match.group(2)), match.group(3)
            pins = {}
            for pin_match in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)?\s*\)", connections):
                if pin_match.group(2) is None:
                    continue
                net = self._name(pin_match.group(2))
                pins[pin_match.group(1)] = net
                self.tokens.setdefault(net, pin_match.group(2).strip())
            self.cells[instance] = (master, pins)
            outs = self.outputs.get(master)
            if outs is None:
                raise ValueError(f"no pin directions for cell {master}")
            for pin, net in pins.items():
                base = re.sub(r"\[\d+\]$", "", pin)
                if pin in outs or base in outs:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def is_register(self, instance):
        return bool(SEQUENTIAL.match(self.cells[instance][0]))

    def registers(self):
        return [name for name in self.cells if self.is_register(name)]

    def signatures(self):
        """A signature for every net: its logic function as a structure over registers, ports,
        macro outputs and constants, without the names of gates and inner nets."""
        memo = {}

        def signature(net):
            if net in memo:
                return memo[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in memo:
                    stack.pop()
                    continue
                if current in ("1'b0", "1'b1", "1'h0", "1'h1"):
                    memo[current] = ("const", current[-1])
                    stack.pop()
                    continue
                if current not in self.driver:
                    memo[current] = ("port", current) if current in self.inputs else ("undriven", current)
                    stack.pop()
                    continue
                instance, pin = self.driver[current]
                master, pins = self.cells[instance]
                if self.is_register(instance):
                    memo[current] = ("reg", instance, pin)
                    stack.pop()
                    continue
                inputs = sorted((p, n) for p, n in pins.items() if self.driver.get(n) != (instance, p)
                                and not (p in self.outputs[master]))
                pending = [n for _, n in inputs if n not in memo]
                if pending:
                    stack.extend(pending)
                    continue
                function = cell_function(master)
                if function in BUFFERS:
                    memo[current] = memo[inputs[0][1]]
                elif function == "INV" and isinstance(memo[inputs[0][1]], tuple) \
                        and memo[inputs[0][1]][0] == "inv":
                    memo[current] = memo[inputs[0][1]][1]
                elif function == "INV":
                    memo[current] = ("inv", memo[inputs[0][1]])
                else:
                    memo[current] = hash((function, pin, tuple((p, memo[n]) for p, n in inputs)))
                stack.pop()
            return memo[net]

        for net in list(self.driver):
            signature(net)
        self._memo = memo
        return memo

    def pin_signature(self, instance, pin):
        net = self.cells[instance][1].get(pin)
        return None if net is None else self._memo.get(net, ("unknown", net))

    def cone(self, net, stop):
        """Combinational cells that drive net, back to registers, ports, constants and the nets
        in stop."""
        cells = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in stop or current not in self.driver:
                continue
            instance, _ = self.driver[current]
            if instance in seen or self.is_register(instance):
                continue
            seen.add(instance)
            cells.append(instance)
            master, pins = self.cells[instance]
            for pin, input_net in pins.items():
                if pin not in self.outputs[master]:
                    stack.append(input_net)
        return cells


def read_pair(before_path, after_path, liberty_files, macro_lefs):
    outputs = output_pins(liberty_files, macro_lefs)
    return Netlist(before_path, outputs), Netlist(after_path, outputs)


def evaluate(netlist, net, values, width=64, memo=None):
    """Value of net as a bit vector of `width` random runs, from values of boundary nets."""
    mask = (1 << width) - 1
    memo = {} if memo is None else memo
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        if current in values:
            memo[current] = values[current] & mask
            stack.pop()
            continue
        if current in ("1'b0", "1'h0"):
            memo[current] = 0
            stack.pop()
            continue
        if current in ("1'b1", "1'h1"):
            memo[current] = mask
            stack.pop()
            continue
        if current not in netlist.driver:
            raise KeyError(f"no value for boundary net {current}")
        instance, pin = netlist.driver[current]
        master, pins = netlist.cells[instance]
        if netlist.is_register(instance):
            raise KeyError(f"no value for register output {instance}/{pin}")
        inputs = {p: n for p, n in pins.items() if p not in netlist.outputs[master]}
        pending = [n for n in inputs.values() if n not in memo]
        if pending:
            stack.extend(pending)
            continue
        function = FUNCTIONS[(master, pin)]
        expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
        memo[current] = eval(expression, {}, {p: memo[n] for p, n in inputs.items()}) & mask
        stack.pop()
    return memo[net]


def boundary(netlist, net):
    """Register outputs, ports and macro outputs that the cone of net reads."""
    found = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current not in netlist.driver:
            if not current.startswith("1'"):
                found.add(current)
            continue
        instance, _ = netlist.driver[current]
        if netlist.is_register(instance):
            found.add(current)
            continue
        master, pins = netlist.cells[instance]
        stack.extend(n for p, n in pins.items() if p not in netlist.outputs[master])
    return found


if __name__ == "__main__":
    sys.exit("a module of the functional ECO stage")
