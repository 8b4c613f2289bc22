"""Flat gate-level netlist with the kit's cell functions, for the ECO scripts.

The netlist is read as the layout writes it: one module, one cell a statement.
Nets are simulated as Python integers, one bit a random vector, so a net's
function is known by its signature over a few hundred vectors.
"""

import gzip
import random
import re

SEQUENTIAL_PREFIXES = ("SDF", "DFF", "ASYNC_DFF", "DHL", "DLL", "ICG")
OUTPUT_PINS = ("Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK")


def read_liberty_functions(paths, masters):
    """Function strings of the output pins of the named masters."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
            name = match.group(1)
            if name not in masters or name in functions:
                continue
            end = text.find("\n  cell", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                segment = body[pin.end(): pin.end() + 400]
                found = re.search(r'function\s*:\s*"([^"]+)"', segment.split("pin (")[0])
                if found:
                    pins[pin.group(1)] = found.group(1)
            functions[name] = pins
    return functions


def python_expression(function):
    """A Liberty function as a Python expression over integers, mask applied later."""
    expression = function.replace("!", "~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)
    return expression.strip()


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        body = text[text.find(");") + 2:]
        for master, name, pins in re.findall(r"\n\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.S):
            if master in ("input", "output", "wire", "inout", "assign", "module"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
                net = net.strip()
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
                else:
                    connections[pin] = net
            name = name.lstrip("\\")
            self.instances[name] = (master, connections)
            for pin, net in connections.items():
                if not net:
                    continue
                if pin in OUTPUT_PINS or (master.startswith("fake") and pin.startswith("rd_out")):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.inputs = set(re.findall(r"\n\s*input\s+(?:\[\d+:\d+\]\s*)?(\w+);", text))
        self.input_bits = set()
        for high, low, port in re.findall(r"\n\s*input\s+\[(\d+):(\d+)\]\s*(\w+);", text):
            for bit in range(int(low), int(high) + 1):
                self.input_bits.add(f"{port}[{bit}]")
        self.input_bits |= {port for port in self.inputs}

    def masters(self):
        return {master for master, _ in self.instances.values()}

    def is_sequential(self, master):
        return master.startswith(SEQUENTIAL_PREFIXES) or master.startswith("fake")

    def simulate(self, functions, vectors=256, seed=1, fixed=None, override=None):
        """Random states and inputs, then every combinational net in order.

        Flip-flop outputs, macro outputs, inputs and undriven nets are free.
        fixed maps a free net to a value (an integer over the vectors), and
        override replaces a driven net's value as its loads see it.
        """
        mask = (1 << vectors) - 1
        generator = random.Random(seed)
        values = {}
        fixed = fixed or {}
        override = override or {}
        compiled = {}
        for master, pins in functions.items():
            compiled[master] = {pin: compile(python_expression(function), master, "eval")
                                for pin, function in pins.items()}

        pending = []
        for name, (master, connections) in self.instances.items():
            if self.is_sequential(master) or master not in compiled:
                for pin, net in connections.items():
                    if pin in OUTPUT_PINS or (master.startswith("fake") and pin.startswith("rd_out")):
                        values[net] = fixed.get(net, generator.getrandbits(vectors))
            else:
                pending.append(name)
        for net in self.loads:
            if net not in self.drivers and net not in values:
                values[net] = fixed.get(net, generator.getrandbits(vectors))
        # tie cells
        for name in pending:
            master, connections = self.instances[name]
            if master.startswith("TIEHI"):
                values[connections["H"]] = mask
            elif master.startswith("TIELO"):
                values[connections["L"]] = 0
        pending = [name for name in pending if not self.instances[name][0].startswith("TIE")]

        # levelize
        while pending:
            waiting = []
            for name in pending:
                master, connections = self.instances[name]
                inputs = {pin: net for pin, net in connections.items() if pin not in OUTPUT_PINS}
                if any(net not in values for net in inputs.values()):
                    waiting.append(name)
                    continue
                pins = {pin: values[net] for pin, net in inputs.items()}
                for pin, code in compiled[master].items():
                    if pin in connections and connections[pin]:
                        net = connections[pin]
                        values[net] = override[net] if net in override else eval(code) & mask
            if len(waiting) == len(pending):
                raise RuntimeError(f"netlist: {len(waiting)} cells in a loop or on unknown nets, "
                                   f"for example {waiting[0]}")
            pending = waiting
        return values

    def state_of(self, values, flop):
        """The stored value of a flip-flop whose only output is QN."""
        master, connections = self.instances[flop]
        if "QN" in connections:
            return ~values[connections["QN"]]
        return values[connections["Q"]]
