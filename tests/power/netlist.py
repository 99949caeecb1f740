"""Gate-level netlist reader"""

import re

from cell_models import read_groups

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=]")


def sta_name(token):
    """Return a Verilog identifier as OpenSTA names it."""
    if token.startswith("\\"):
        return re.sub(r"([\[\]/])", r"\\\1", token[1:])
    return token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.aliases = []


class Library:
    """Pin directions and roles of the kit cells, read from Liberty."""

    def __init__(self, path):
        with open(path) as liberty:
            groups = read_groups(liberty.read())[3]
        self.directions = {}
        self.flops = {}
        self.gates = {}
        self.buffers = {}
        for cell in (cell for group in groups for cell in group[3] if cell[0] == "cell"):
            name, attributes, children = cell[1], cell[2], cell[3]
            pins = {pin[1]: pin[2] for pin in children if pin[0] == "pin"}
            self.directions[name] = {pin: values.get("direction", "").strip('"') for pin, values in pins.items()}
            inputs = [pin for pin, direction in self.directions[name].items() if direction == "input"]
            outputs = [pin for pin, direction in self.directions[name].items() if direction == "output"]
            storage = [child for child in children if child[0] == "ff"]
            if storage:
                state = storage[0][1].split(",")[0].strip()
                data = [pin for pin in outputs if pins[pin].get("function", "").strip('"') == state]
                self.flops[name] = (storage[0][2]["clocked_on"].strip('"'), data)
            elif attributes.get("clock_gating_integrated_cell"):
                role = {key: pin for pin, values in pins.items() for key in
                        ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_out_pin")
                        if values.get(key, "").strip('"') == "true"}
                self.gates[name] = (role["clock_gate_clock_pin"], role["clock_gate_enable_pin"],
                                    role["clock_gate_out_pin"])
            elif len(inputs) == 1 and len(outputs) == 1 and not any(child[0] == "latch" for child in children):
                function = re.sub(r"[\s()\"]", "", pins[outputs[0]].get("function", ""))
                if function in (inputs[0], "!" + inputs[0], inputs[0] + "'"):
                    self.buffers[name] = (inputs[0], outputs[0])


def read_netlist(path):
    """Return the modules of a structural netlist as written by OpenROAD."""
    with open(path) as source:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", source.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    module = None
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise SystemExit(f"netlist: {path}: expected {expected!r}, found {token!r}")
        return token

    def reference():
        """Return the bits of one expression, most significant first; None stands for a constant."""
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += reference()
                if take() == "}":
                    return bits
        if re.match(r"\d", token):
            width = int(token.split("'")[0]) if "'" in token else 1
            return [None] * width
        name = sta_name(token)
        if tokens[position] == "[":
            take("[")
            index = int(take())
            if tokens[position] == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if index >= low else 1
                return [f"{name}[{bit}]" for bit in range(index, low + step, step)]
            take("]")
            return [f"{name}[{index}]"]
        if name in module.vectors:
            high, low = module.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        token = take()
        if token == "module":
            module = Module(take())
            modules[module.name] = module
            while take() != ";":
                pass
        elif token == "endmodule":
            module = None
        elif token in ("input", "output", "inout", "wire"):
            vector = None
            if tokens[position] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                vector = (high, low)
            while True:
                name = sta_name(take())
                if vector:
                    module.vectors[name] = vector
                if token != "wire":
                    module.ports[name] = token
                if take() == ";":
                    break
        elif token == "assign":
            left = reference()
            take("=")
            right = reference()
            take(";")
            module.aliases += list(zip(left, right))
        else:
            if module is None:
                raise SystemExit(f"netlist: {path}: {token!r} outside a module")
            cell = token
            name = sta_name(take())
            take("(")
            pins = {}
            while tokens[position] != ")":
                take(".")
                pin = take()
                take("(")
                bits = reference() if tokens[position] != ")" else []
                take(")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                if tokens[position] == ",":
                    take(",")
            take(")")
            take(";")
            module.instances.append((cell, name, {pin: net for pin, net in pins.items() if net is not None}))
    return modules
