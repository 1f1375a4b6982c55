"""Nets of a flat netlist that carry a given function of its registers.

A metal-only fix connects spare cells to nets that already exist. This module simulates the
combinational logic of a routed netlist from random register states in functional mode, so
that the nets equal to a function of registers, or to its complement, can be found by their
signatures and picked by distance.
"""

import gzip
import random
import re
from pathlib import Path

WIDTH = 2048
MASK = (1 << WIDTH) - 1

LIBRARY_GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
FLAVOURS = ("LVT", "SLVT")


def library_files(platform):
    folder = Path(platform) / "lib" / "NLDM"
    files = []
    for flavour in FLAVOURS:
        for group in LIBRARY_GROUPS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))
            if not found:
                raise SystemExit(f"no {group} {flavour} slow-corner library in {folder}")
            files.append(found[-1])
    return files


def read_functions(files):
    """Output functions of combinational cells; sequential cells are listed apart."""
    functions = {}
    sequential = set()
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"pin\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if match:
                    pin = match.group(1)
                    continue
                if cell and re.match(r"(ff|latch|statetable)\s*\(", text):
                    sequential.add(cell)
                match = re.match(r"function\s*:\s*\"(.*)\"\s*;", text)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    compiled = {}
    for cell, pins in functions.items():
        if cell in sequential or not pins:
            continue
        compiled[cell] = {pin: compile_function(text) for pin, text in pins.items()}
    return compiled, sequential


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = compile(expression, "<liberty>", "eval")
    return names, code


def parse_netlist(path):
    """Instances as (cell, {pin: net}), input ports, and net aliases from assign statements."""
    text = Path(path).read_text()
    body = text[text.index(";") + 1:]
    inputs = []
    for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*;", body, re.M):
        name = match.group(4)
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            inputs += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        else:
            inputs.append(name)
    aliases = {}
    for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
        aliases[clean(match.group(1))] = clean(match.group(2))
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        instances[clean(name)] = (cell, connections)
    return instances, inputs, aliases


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, functions, sequential):
        self.instances, self.inputs, aliases = parse_netlist(path)
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            outputs = self.outputs(cell)
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                elif net:
                    self.loads.setdefault(net, []).append((name, pin))
        self.aliases = aliases
        self.sequential = sequential

    def outputs(self, cell):
        if cell in self.functions:
            return set(self.functions[cell])
        return {"QN", "Q", "GCLK", "H", "L", "Y", "CON", "SN"} | {f"rd_out[{bit}]" for bit in range(256)}

    def registers(self):
        return {name: cell for name, (cell, _) in self.instances.items() if cell.startswith(("SDF", "DFF"))}

    def simulate(self, states, held_inputs, seed):
        """Values of every net. states maps a register name to its value word."""
        generator = random.Random(seed)
        values = {}
        for port in self.inputs:
            values[port] = held_inputs.get(port, generator.getrandbits(WIDTH))
        for name, (cell, pins) in self.instances.items():
            if cell in self.functions:
                continue
            if cell.startswith(("SDF", "DFF")):
                state = states[name]
                if "QN" in pins:
                    values[pins["QN"]] = ~state & MASK
                if "Q" in pins:
                    values[pins["Q"]] = state
            elif cell.startswith("TIEHI"):
                values[pins["H"]] = MASK
            elif cell.startswith("TIELO"):
                values[pins["L"]] = 0
            else:
                for pin, net in pins.items():
                    if net and self.driver.get(net) == (name, pin):
                        values[net] = generator.getrandbits(WIDTH)
        values["1'b0"] = 0
        values["1'b1"] = MASK

        def value(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current in self.aliases:
                    source = self.aliases[current]
                    if source in values:
                        values[current] = values[source]
                        stack.pop()
                    else:
                        stack.append(source)
                    continue
                if current not in self.driver:
                    values[current] = 0
                    stack.pop()
                    continue
                name, pin = self.driver[current]
                cell, pins = self.instances[name]
                names, code = self.functions[cell][pin]
                missing = [pins[input_pin] for input_pin in names if pins[input_pin] not in values]
                if missing:
                    stack.extend(missing)
                    continue
                arguments = {input_pin: values[pins[input_pin]] for input_pin in names}
                values[current] = eval(code, {}, arguments) & MASK
                stack.pop()
            return values[net]

        for net in list(self.driver) + list(self.aliases):
            value(net)
        return values


def register_states(names, seed, leaning=None):
    """Random register states. leaning maps a register prefix to 'low' or 'high', which makes
    a bit 1 with a probability of 1/8 or 7/8, so that wide decodes of those registers occur."""
    generator = random.Random(seed)
    states = {}
    for name in sorted(names):
        word = generator.getrandbits(WIDTH)
        for prefix, side in (leaning or {}).items():
            if name.split("$")[0].startswith(prefix):
                other = generator.getrandbits(WIDTH) & generator.getrandbits(WIDTH)
                word = word & other if side == "low" else (word | other | generator.getrandbits(WIDTH)) & MASK
                if side == "high":
                    word |= generator.getrandbits(WIDTH) & generator.getrandbits(WIDTH)
        states[name] = word
    return states


def register_named(netlist, prefix):
    """The register whose instance is PREFIX, up to the cell's own suffix after '$'."""
    found = [name for name in netlist.registers() if name.split("$")[0] == prefix]
    if len(found) != 1:
        raise SystemExit(f"{len(found)} registers named {prefix}")
    return found[0]


def matching_nets(netlist, values, target):
    """Nets equal to target, and nets equal to its complement."""
    equal, inverted = [], []
    complement = ~target & MASK
    for net in netlist.driver:
        value = values.get(net)
        if value == target:
            equal.append(net)
        elif value == complement:
            inverted.append(net)
    return equal, inverted
