#!/usr/bin/env python3
# ECO patch from two netlists
import argparse
import json
import os
import random
import re
import subprocess
import sys
import tempfile
import time

MACRO_NAMES = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
]
ANONYMOUS = re.compile(r"^_\d+_$")
PATTERNS = 1024
MASK = (1 << PATTERNS) - 1


class PatchError(Exception):
    pass


def say(message):
    print(f"eco-patch: {message}", flush=True)


# Liberty

LIBERTY_TOKEN = re.compile(
    r'(?P<open>(?P<kind>[A-Za-z_]\w*)\s*\((?P<argument>[^()]*)\)\s*\{)'
    r'|(?P<close>\})'
    r'|(?P<attribute>(?P<name>[A-Za-z_]\w*)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}\n]*?)\s*;)'
    r'|(?P<complex>[A-Za-z_]\w*\s*\((?:[^()"]|"[^"]*")*\)\s*;)'
)


class Library:
    """Cells of one or more Liberty files: pins, directions, functions and sequential kinds."""

    def __init__(self):
        self.cells = {}

    def read(self, path, macro=False):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = text.replace("\\\n", " ")
        stack = []
        cell = None
        pin = None
        bus_types = {}
        bus_type = None
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group("open"):
                kind = match.group("kind")
                argument = match.group("argument").strip().strip('"')
                stack.append((kind, argument))
                if kind == "type" and len(stack) >= 1:
                    bus_type = {"name": argument}
                    bus_types[argument] = bus_type
                elif kind == "cell" and len(stack) == 2:
                    cell = {"name": argument, "pins": {}, "macro": macro, "kind": "combinational",
                            "next_state": None, "buses": {}}
                    self.cells[argument] = cell
                elif kind in ("pin", "bus") and cell is not None and stack[-2][0] in ("cell", "bus"):
                    if kind == "bus":
                        pin = {"name": argument, "bus": True}
                        cell["buses"][argument] = pin
                    elif stack[-2][0] == "bus":
                        pin = None
                    else:
                        pin = {"name": argument, "direction": None, "clock": False, "function": None,
                               "enable": False}
                        cell["pins"][argument] = pin
                elif kind in ("ff", "ff_bank") and cell is not None:
                    cell["kind"] = "flop"
                elif kind in ("latch", "latch_bank") and cell is not None and cell["kind"] != "clock_gate":
                    cell["kind"] = "latch"
                elif kind == "statetable" and cell is not None and cell["kind"] == "combinational":
                    cell["kind"] = "latch"
                continue
            if match.group("close"):
                if stack:
                    kind, _ = stack.pop()
                    if kind == "cell":
                        cell = None
                    elif kind in ("pin", "bus"):
                        pin = None
                    elif kind == "type":
                        bus_type = None
                continue
            if match.group("attribute"):
                name = match.group("name")
                value = match.group("value").strip().strip('"').strip()
                context = stack[-1][0] if stack else ""
                if context == "type" and bus_type is not None:
                    bus_type[name] = value
                elif context == "cell" and cell is not None and name == "clock_gating_integrated_cell":
                    cell["kind"] = "clock_gate"
                elif context in ("ff", "ff_bank") and cell is not None and name == "next_state":
                    cell["next_state"] = value
                elif context in ("pin", "bus") and cell is not None:
                    target = pin
                    if target is None:
                        continue
                    if name == "direction":
                        target["direction"] = value
                    elif name == "clock":
                        target["clock"] = value == "true"
                    elif name == "function":
                        target["function"] = value
                    elif name == "clock_gate_enable_pin":
                        target["enable"] = value == "true"
                    elif name == "bus_type":
                        target["type"] = value
        for cell in self.cells.values():
            for bus in cell["buses"].values():
                width_type = bus_types.get(bus.get("type"), {})
                low = int(width_type.get("bit_to", 0))
                high = int(width_type.get("bit_from", 0))
                low, high = min(low, high), max(low, high)
                for index in range(low, high + 1):
                    name = f"{bus['name']}[{index}]"
                    cell["pins"].setdefault(name, {"name": name, "direction": bus.get("direction"),
                                                   "clock": bus.get("clock", False), "function": None,
                                                   "enable": False})

    def data_pins(self, type_name):
        cell = self.cells[type_name]
        if cell["kind"] == "clock_gate":
            return {name for name, pin in cell["pins"].items() if pin["enable"]}
        if cell["kind"] == "flop" and cell["next_state"]:
            return set(re.findall(r"[A-Za-z_]\w*", cell["next_state"])) & set(cell["pins"])
        return set()


# Boolean functions of Liberty

def compile_function(expression, inputs):
    """Turn a Liberty function into a Python function of pin values, each an int of PATTERNS bits."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!'()*&+|^01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"(~{primary()} & MASK)"
        elif token == "(":
            result = expr_or()
            if take() != ")":
                raise PatchError(f"bad Liberty function {expression}")
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "MASK"
        elif re.match(r"[A-Za-z_]", token):
            if token not in inputs:
                raise PatchError(f"Liberty function {expression} names unknown pin {token}")
            result = f"v[{token!r}]"
        else:
            raise PatchError(f"bad Liberty function {expression}")
        while peek() == "'":
            take()
            result = f"(~{result} & MASK)"
        return result

    def term():
        result = primary()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                result = f"({result} & {primary()})"
            elif token is not None and (token in ("(", "!", "0", "1") or re.match(r"[A-Za-z_]", token)):
                result = f"({result} & {primary()})"
            else:
                return result

    def expr_xor():
        result = term()
        while peek() == "^":
            take()
            result = f"({result} ^ {term()})"
        return result

    def expr_or():
        result = expr_xor()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {expr_xor()})"
        return result

    body = expr_or()
    if position != len(tokens):
        raise PatchError(f"bad Liberty function {expression}")
    return eval(f"lambda v: {body}", {"MASK": MASK})


# Netlists

def to_json(netlists, library_paths, yosys):
    """Read each netlist with Yosys and return the parsed JSON of its top module."""
    folder = tempfile.mkdtemp(prefix="eco_patch_")
    reads = "; ".join(f"read_liberty -lib {path}" for path in library_paths)
    jobs = []
    for index, netlist in enumerate(netlists):
        output = os.path.join(folder, f"netlist_{index}.json")
        command = [yosys, "-q", "-p", f"{reads}; read_verilog {netlist}; write_json {output}"]
        log = open(os.path.join(folder, f"netlist_{index}.log"), "w")
        jobs.append((netlist, output, log, subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)))
    results = []
    for netlist, output, log, job in jobs:
        job.wait()
        log.close()
        if job.returncode != 0:
            with open(log.name) as handle:
                tail = handle.read().strip().splitlines()[-5:]
            raise PatchError(f"yosys could not read {netlist}: " + " | ".join(tail))
        with open(output) as handle:
            design = json.load(handle)
        tops = [name for name, module in design["modules"].items()
                if not module.get("attributes", {}).get("blackbox")]
        if len(tops) != 1:
            raise PatchError(f"{netlist}: expected one module besides the library cells, found {len(tops)}")
        results.append(design["modules"][tops[0]])
    for name in os.listdir(folder):
        os.remove(os.path.join(folder, name))
    os.rmdir(folder)
    return results


class Netlist:
    def __init__(self, label, module, library):
        self.label = label
        self.library = library
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.ports = {}
        self.net_names = {}
        self.gate_name = {}
        for name, port in module["ports"].items():
            bits = port["bits"]
            offset = port.get("offset", 0)
            upto = port.get("upto", 0)
            for index, bit in enumerate(bits):
                if len(bits) == 1 and offset == 0:
                    port_bit = name
                else:
                    port_bit = f"{name}[{offset + (len(bits) - 1 - index if upto else index)}]"
                self.ports[port_bit] = (port["direction"], bit)
                if port["direction"] == "input" and not isinstance(bit, str):
                    self.drivers[bit] = ("port", port_bit, None)
                elif port["direction"] == "output":
                    self.loads.setdefault(bit, []).append(("port", port_bit, None))
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                label_name = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                if bit not in self.net_names or (net.get("hide_name") == 0 and not ANONYMOUS.match(label_name)):
                    self.net_names[bit] = label_name
        for name, cell in module["cells"].items():
            type_name = cell["type"]
            if type_name not in library.cells:
                raise PatchError(f"{label}: cell {name} has unknown master {type_name}")
            master = library.cells[type_name]
            pins = {}
            for pin, bits in cell["connections"].items():
                if len(bits) == 1 and pin in master["pins"]:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{index}]"] = bit
            for pin, bit in pins.items():
                info = master["pins"].get(pin)
                if info is None:
                    raise PatchError(f"{label}: cell {name} ({type_name}) connects unknown pin {pin}")
                if isinstance(bit, str):
                    continue
                if info["direction"] == "output":
                    if bit in self.drivers:
                        raise PatchError(f"{label}: net {self.net_name(bit)} has several drivers")
                    self.drivers[bit] = ("cell", name, pin)
                elif info["direction"] == "input":
                    self.loads.setdefault(bit, []).append(("cell", name, pin))
            self.cells[name] = {"type": type_name, "pins": pins, "master": master}

    def net_name(self, bit):
        if isinstance(bit, str):
            return f"constant {bit}"
        return self.net_names.get(bit, f"net {bit}")

    def kind(self, name):
        master = self.cells[name]["master"]
        if master["macro"]:
            return "macro"
        return master["kind"]

    def is_sequential(self, name):
        return self.kind(name) in ("flop", "clock_gate", "latch")

    def is_register(self, name):
        return self.kind(name) in ("flop", "clock_gate")

    def tie_value(self, name):
        master = self.cells[name]["master"]
        outputs = [pin for pin in master["pins"].values() if pin["direction"] == "output"]
        inputs = [pin for pin in master["pins"].values() if pin["direction"] == "input"]
        if not inputs and len(outputs) == 1 and outputs[0]["function"] in ("0", "1"):
            return int(outputs[0]["function"])
        return None

    def is_buffer(self, name):
        """A synthesis buffer, which the floorplan stage removes; cones look through it."""
        if not ANONYMOUS.match(name):
            return False
        master = self.cells[name]["master"]
        inputs = [pin for pin in master["pins"].values() if pin["direction"] == "input"]
        outputs = [pin for pin in master["pins"].values() if pin["direction"] == "output"]
        return (master["kind"] == "combinational" and len(inputs) == 1 and len(outputs) == 1
                and outputs[0]["function"] == inputs[0]["name"])

    def input_pins(self, name):
        cell = self.cells[name]
        return [pin for pin in cell["pins"] if cell["master"]["pins"][pin]["direction"] == "input"]

    def clock_pins(self, name):
        cell = self.cells[name]
        return [pin for pin in cell["pins"] if cell["master"]["pins"][pin]["clock"]]

    def through_buffers(self, bit, skipped=None):
        while not isinstance(bit, str):
            driver = self.drivers.get(bit)
            if driver is None or driver[0] != "cell" or not self.is_buffer(driver[1]):
                return bit
            if skipped is not None:
                skipped.add(driver[1])
            cell = self.cells[driver[1]]
            bit = cell["pins"][self.input_pins(driver[1])[0]]
        return bit

    def source_of(self, bit):
        """The source that drives a net directly, or None when a combinational cell drives it."""
        if isinstance(bit, str):
            if bit in ("0", "1"):
                return ("constant", bit, None)
            return ("constant", "0", None) if bit == "x" else ("undriven", bit, None)
        driver = self.drivers.get(bit)
        if driver is None:
            return ("undriven", self.net_name(bit), None)
        if driver[0] == "port":
            return ("port", driver[1], None)
        name, pin = driver[1], driver[2]
        kind = self.kind(name)
        if kind == "macro":
            return ("macro", name, pin)
        if kind in ("flop", "clock_gate", "latch"):
            return ("register", self.gate_name.get(name, name), pin)
        value = self.tie_value(name)
        if value is not None:
            return ("constant", str(value), None)
        return None


def topological(netlist, roots, known=None):
    """Combinational cells in the fan-in of the root nets, inputs before outputs; fail on a loop.

    Nets in known count as sources, so that a cone already copied is not walked again.
    """
    known = known or {}
    order = []
    state = {}
    for root in roots:
        stack = [(root, False)]
        while stack:
            bit, done = stack.pop()
            if bit in known or netlist.source_of(bit) is not None:
                continue
            name = netlist.drivers[bit][1]
            if done:
                state[name] = 2
                order.append(name)
                continue
            if state.get(name) == 2:
                continue
            if state.get(name) == 1:
                raise PatchError(f"{netlist.label}: combinational loop through cell {name}")
            state[name] = 1
            stack.append((bit, True))
            cell = netlist.cells[name]
            for pin in netlist.input_pins(name):
                next_bit = cell["pins"][pin]
                if next_bit not in known and netlist.source_of(next_bit) is None \
                        and state.get(netlist.drivers[next_bit][1]) == 1:
                    raise PatchError(f"{netlist.label}: combinational loop through cell {name}")
                stack.append((next_bit, False))
    return order


class Evaluator:
    """Structural support and simulated values of every net, from named sources."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.support = {}
        self.value = {}

    def source_value(self, source):
        if source[0] == "constant":
            return MASK if source[1] == "1" else 0
        key = "/".join(str(part) for part in source if part is not None)
        return random.Random(key).getrandbits(PATTERNS)

    def run(self, roots):
        netlist = self.netlist
        for name in topological(netlist, roots):
            cell = netlist.cells[name]
            support = set()
            values = {}
            for pin in netlist.input_pins(name):
                bit = cell["pins"][pin]
                support |= self.support_of(bit)
                values[pin] = self.value_of(bit)
            support = frozenset(support)
            for pin, bit in cell["pins"].items():
                info = cell["master"]["pins"][pin]
                if info["direction"] != "output" or isinstance(bit, str):
                    continue
                function = self.functions.get((cell["type"], pin))
                if function is None:
                    raise PatchError(f"{netlist.label}: cell {name} ({cell['type']}) has no function on {pin}")
                self.support[bit] = support
                self.value[bit] = function(values)

    def support_of(self, bit):
        source = self.netlist.source_of(bit)
        if source is not None:
            return frozenset([source])
        return self.support[bit]

    def value_of(self, bit):
        source = self.netlist.source_of(bit)
        if source is not None:
            return self.source_value(source)
        return self.value[bit]


def source_label(source):
    kind, name, pin = source
    return f"{kind}:{name}/{pin}" if pin else f"{kind}:{name}"


def endpoint_pins(netlist, name):
    """Input pins of a register or macro whose cones count: every input but the clock."""
    clocks = set(netlist.clock_pins(name))
    return [pin for pin in netlist.input_pins(name) if pin not in clocks]


# Clock gates

def match_clock_gates(frozen, patched):
    """Map each synthesized clock gate of the patched netlist to the frozen one that gates the same registers."""
    def gates(netlist):
        return [name for name in netlist.cells if netlist.kind(name) == "clock_gate"]

    def gated_registers(netlist, name):
        cell = netlist.cells[name]
        outputs = [bit for pin, bit in cell["pins"].items()
                   if cell["master"]["pins"][pin]["direction"] == "output"]
        names = set()
        for bit in outputs:
            for load in netlist.loads.get(bit, []):
                if load[0] == "cell" and not ANONYMOUS.match(load[1]):
                    names.add(load[1])
        return names

    frozen_gates = gates(frozen)
    frozen_loads = {name: gated_registers(frozen, name) for name in frozen_gates}
    owner = {}
    for name, registers in frozen_loads.items():
        for register in registers:
            owner[register] = name
    mapping = {}
    claimed = {}
    for name in gates(patched):
        if not ANONYMOUS.match(name):
            if name in frozen.cells and frozen.kind(name) == "clock_gate":
                mapping[name] = name
            continue
        votes = {}
        for register in gated_registers(patched, name):
            if register in owner:
                votes[owner[register]] = votes.get(owner[register], 0) + 1
        if not votes:
            continue
        best = max(sorted(votes), key=lambda gate: votes[gate])
        if best in claimed:
            raise PatchError(f"clock gates {claimed[best]} and {name} of the patched netlist both match "
                             f"frozen gate {best}")
        claimed[best] = name
        mapping[name] = best
    return mapping


# Patch

def common_depth(first, second):
    first_parts = first.split(".")[:-1]
    second_parts = second.split(".")[:-1]
    depth = 0
    for one, other in zip(first_parts, second_parts):
        if one != other:
            break
        depth += 1
    return depth


class Patch:
    def __init__(self, frozen, patched):
        self.frozen = frozen
        self.patched = patched
        self.nets = {}
        self.net_of_bit = {}
        self.net_of_source = {}
        self.cells = {}
        self.cell_order = []
        self.buffers_skipped = set()

    def source_net(self, source, existing):
        key = source
        if key in self.net_of_source:
            return self.net_of_source[key]
        kind, name, pin = source
        if kind == "undriven":
            raise PatchError(f"cone input {name} is undriven in the patched netlist")
        if kind == "register":
            if name not in existing:
                raise PatchError(f"cone input {name}/{pin}: register missing from the frozen netlist "
                                 f"and not created by the patch")
            frozen_cell = existing[name]
            if frozen_cell is not None and pin not in self.frozen.cells[frozen_cell]["master"]["pins"]:
                raise PatchError(f"cone input {name}/{pin}: the frozen register has no pin {pin}")
            entry = {"kind": "register", "instance": name, "pin": pin}
        elif kind == "port":
            direction = self.frozen.ports.get(name, (None,))[0]
            if direction != "input":
                raise PatchError(f"cone input {name}: no such input port in the frozen netlist")
            entry = {"kind": "port", "name": name}
        elif kind == "macro":
            if name not in self.frozen.cells or self.frozen.kind(name) != "macro" \
                    or pin not in self.frozen.cells[name]["pins"]:
                raise PatchError(f"cone input {name}/{pin}: macro pin missing from the frozen netlist")
            entry = {"kind": "macro", "instance": name, "pin": pin}
        else:
            entry = {"kind": "constant", "value": int(name)}
        return self.add_net(entry, key=key)

    def sibling_net(self, instance, pin):
        key = ("sibling", instance, pin)
        if key in self.net_of_source:
            return self.net_of_source[key]
        return self.add_net({"kind": "sibling", "instance": instance, "pin": pin}, key=key)

    def add_net(self, entry, bit=None, key=None):
        identifier = f"n{len(self.nets) + 1}"
        self.nets[identifier] = entry
        if bit is not None:
            self.net_of_bit[bit] = identifier
        if key is not None:
            self.net_of_source[key] = identifier
        return identifier

    def cone(self, bit, existing):
        """Copy the cone behind a net and return the net id of its output."""
        patched = self.patched
        bit = patched.through_buffers(bit, self.buffers_skipped)
        if bit in self.net_of_bit:
            return self.net_of_bit[bit]
        source = patched.source_of(bit)
        if source is not None:
            return self.source_net(source, existing)
        for name in topological(patched, [bit], self.net_of_bit):
            cell = patched.cells[name]
            pins = {}
            for pin in patched.input_pins(name):
                input_bit = patched.through_buffers(cell["pins"][pin], self.buffers_skipped)
                if input_bit in self.net_of_bit:
                    pins[pin] = self.net_of_bit[input_bit]
                else:
                    input_source = patched.source_of(input_bit)
                    if input_source is None:
                        raise PatchError(f"cone order broken at cell {name}")
                    pins[pin] = self.source_net(input_source, existing)
            if patched.is_buffer(name):
                output_bit = [b for p, b in cell["pins"].items() if cell["master"]["pins"][p]["direction"] == "output"][0]
                self.net_of_bit[output_bit] = pins[patched.input_pins(name)[0]]
                self.buffers_skipped.add(name)
                continue
            for pin, pin_bit in cell["pins"].items():
                if cell["master"]["pins"][pin]["direction"] == "output" and not isinstance(pin_bit, str):
                    if patched.loads.get(pin_bit) or pin_bit == bit:
                        pins[pin] = self.add_net({"kind": "cell", "cell": name, "pin": pin}, bit=pin_bit)
            self.cells[name] = {"name": name, "master": cell["type"], "pins": pins}
            self.cell_order.append(name)
        return self.net_of_bit[bit]


def derive(frozen_path, patched_path, output_path, library_paths, yosys):
    started = time.time()
    library = Library()
    for path, macro in library_paths:
        library.read(path, macro=macro)
    say(f"read {len(library.cells)} cells from {len(library_paths)} Liberty files")
    functions = {}
    for cell in library.cells.values():
        inputs = {name for name, pin in cell["pins"].items() if pin["direction"] == "input"}
        for name, pin in cell["pins"].items():
            if pin["direction"] == "output" and pin["function"] and cell["kind"] == "combinational":
                functions[(cell["name"], name)] = compile_function(pin["function"], inputs)

    modules = to_json([frozen_path, patched_path], [path for path, _ in library_paths], yosys)
    frozen = Netlist("frozen", modules[0], library)
    patched = Netlist("patched", modules[1], library)
    for netlist in (frozen, patched):
        registers = sum(1 for name in netlist.cells if netlist.is_register(name))
        say(f"{netlist.label} netlist: {len(netlist.cells)} cells, {registers} registers "
            f"({time.time() - started:.1f} s)")

    # Match the synthesized clock gates, whose names follow no register
    mapping = match_clock_gates(frozen, patched)
    patched.gate_name = {name: target for name, target in mapping.items() if name != target}
    # Rename a new gate whose synthesized name is taken in the frozen netlist
    for name in patched.cells:
        if patched.kind(name) == "clock_gate" and name not in mapping and name in frozen.cells:
            patched.gate_name[name] = f"eco_gate{name}"
            say(f"clock gate {name} of the patched netlist matches no frozen gate, named eco_gate{name}")
    say(f"matched {len(mapping)} clock gates of the patched netlist to frozen ones")

    # Compare registers by name
    def registers(netlist):
        return {netlist.gate_name.get(name, name): name for name in netlist.cells if netlist.is_sequential(name)}

    frozen_registers = registers(frozen)
    patched_registers = registers(patched)
    for name, cell in patched_registers.items():
        if patched.kind(cell) == "latch" and name not in frozen_registers:
            say(f"new latch {name} is not a register that the patch can create")
    removed = sorted(name for name in frozen_registers if name not in patched_registers)
    new = sorted(name for name, cell in patched_registers.items()
                 if name not in frozen_registers and patched.is_register(cell))

    # Trace every register and macro input and every output port
    def roots(netlist):
        bits = []
        for name in netlist.cells:
            if netlist.is_sequential(name) or netlist.kind(name) == "macro":
                bits.extend(netlist.cells[name]["pins"][pin] for pin in netlist.input_pins(name))
        bits.extend(bit for direction, bit in netlist.ports.values() if direction == "output")
        return [bit for bit in bits if not isinstance(bit, str)]

    evaluators = {}
    for netlist in (frozen, patched):
        evaluator = Evaluator(netlist, functions)
        evaluator.run(roots(netlist))
        evaluators[netlist.label] = evaluator
    say(f"traced the fan-in of every register ({time.time() - started:.1f} s)")

    # Find changed registers: support first, then simulated function
    changed = []
    clock_changes = []
    for name in sorted(patched_registers):
        if name not in frozen_registers or name in new:
            continue
        frozen_cell = frozen_registers[name]
        patched_cell = patched_registers[name]
        if frozen.cells[frozen_cell]["type"] != patched.cells[patched_cell]["type"]:
            raise PatchError(f"register {name} changes master from {frozen.cells[frozen_cell]['type']} "
                             f"to {patched.cells[patched_cell]['type']}")
        pins = {}
        for pin in endpoint_pins(patched, patched_cell):
            frozen_bit = frozen.cells[frozen_cell]["pins"].get(pin)
            patched_bit = patched.cells[patched_cell]["pins"][pin]
            if frozen_bit is None:
                pins[pin] = {"reason": "support", "added": [], "dropped": [], "simulation": "differs"}
                continue
            frozen_support = evaluators["frozen"].support_of(frozen_bit)
            patched_support = evaluators["patched"].support_of(patched_bit)
            same_value = evaluators["frozen"].value_of(frozen_bit) == evaluators["patched"].value_of(patched_bit)
            if frozen_support == patched_support and same_value:
                continue
            pins[pin] = {
                "reason": "support" if frozen_support != patched_support else "function",
                "added": sorted(source_label(item) for item in patched_support - frozen_support),
                "dropped": sorted(source_label(item) for item in frozen_support - patched_support),
                "simulation": "equal" if same_value else "differs",
            }
        for pin in patched.clock_pins(patched_cell):
            frozen_support = evaluators["frozen"].support_of(frozen.cells[frozen_cell]["pins"][pin])
            patched_support = evaluators["patched"].support_of(patched.cells[patched_cell]["pins"][pin])
            if frozen_support != patched_support:
                clock_changes.append(name)
        if pins:
            changed.append((name, patched_cell, pins))

    # Check macro inputs and output ports, which the patch does not rewire
    other_endpoints = []
    for name in sorted(patched.cells):
        if patched.kind(name) != "macro":
            continue
        if name not in frozen.cells:
            raise PatchError(f"macro {name} is new in the patched netlist")
        for pin in patched.input_pins(name):
            frozen_bit = frozen.cells[name]["pins"].get(pin)
            patched_bit = patched.cells[name]["pins"][pin]
            if frozen_bit is None or evaluators["frozen"].support_of(frozen_bit) != evaluators["patched"].support_of(patched_bit) \
                    or evaluators["frozen"].value_of(frozen_bit) != evaluators["patched"].value_of(patched_bit):
                other_endpoints.append(f"{name}/{pin}")
    for port, (direction, bit) in sorted(patched.ports.items()):
        if direction != "output":
            continue
        if port not in frozen.ports:
            raise PatchError(f"output port {port} is new in the patched netlist")
        frozen_bit = frozen.ports[port][1]
        if evaluators["frozen"].support_of(frozen_bit) != evaluators["patched"].support_of(bit) \
                or evaluators["frozen"].value_of(frozen_bit) != evaluators["patched"].value_of(bit):
            other_endpoints.append(port)

    # Report the register sets
    for name in new:
        say(f"new register {name} ({patched.cells[patched_registers[name]]['type']})")
    for name, _, pins in changed:
        reasons = ", ".join(f"{pin} {detail['reason']} (+{len(detail['added'])} -{len(detail['dropped'])} sources, "
                            f"simulation {detail['simulation']})" for pin, detail in sorted(pins.items()))
        say(f"changed register {name}: {reasons}")
    for name in removed:
        say(f"removed register {name}")
    failures = []
    if removed:
        failures.append("the patched netlist lacks frozen registers " + ", ".join(removed))
    for name in clock_changes:
        failures.append(f"register {name} moves to another clock, which the patch cannot rewire")
    for endpoint in other_endpoints:
        failures.append(f"the cone of {endpoint} changes, which the patch cannot rewire")
    if failures:
        raise PatchError("; ".join(failures))

    # Copy the cones
    existing = dict(frozen_registers)
    existing.update((name, None) for name in new)
    patch = Patch(frozen, patched)
    records = []
    for name, cell, pins in changed:
        connections = {}
        for pin in sorted(pins):
            connections[pin] = patch.cone(patched.cells[cell]["pins"][pin], existing)
        records.append({"name": name, "kind": "changed", "master": patched.cells[cell]["type"],
                        "reasons": pins, "pins": connections})

    # Give every new register a clock sibling and its input cones
    sibling_choices = {}
    for name in new:
        cell = patched_registers[name]
        master = patched.cells[cell]["type"]
        clock_pins = patched.clock_pins(cell)
        if len(clock_pins) != 1:
            raise PatchError(f"new register {name} has {len(clock_pins)} clock pins")
        clock_pin = clock_pins[0]
        clock_bit = patched.through_buffers(patched.cells[cell]["pins"][clock_pin])
        data_support = set()
        for pin in library.data_pins(master):
            data_support |= evaluators["patched"].support_of(patched.cells[cell]["pins"][pin])
        candidates = []
        for load in patched.loads.get(clock_bit, []):
            other = load[1]
            if load[0] != "cell" or other == cell or not patched.is_register(other):
                continue
            other_name = patched.gate_name.get(other, other)
            if other_name not in frozen_registers or other_name in new:
                continue
            if patched.clock_pins(other) != [load[2]]:
                continue
            # Rank by kind, then by module, then by common data sources
            other_support = set()
            for pin in library.data_pins(patched.cells[other]["type"]):
                other_support |= evaluators["patched"].support_of(patched.cells[other]["pins"][pin])
            depth = common_depth(name, other_name)
            deeper = len(other_name.split(".")) - 1 - depth
            candidates.append((patched.kind(other) != patched.kind(cell), -depth, deeper,
                               -len(data_support & other_support), other_name, other))
        if not candidates:
            raise PatchError(f"new register {name} has no sibling: no register of the frozen netlist "
                             f"shares its clock net {patched.net_name(clock_bit)}")
        candidates.sort()
        if not candidates[0][0]:
            candidates = [item for item in candidates if not item[0]]
        sibling_name, sibling_cell = candidates[0][4], candidates[0][5]
        connections = {clock_pin: patch.sibling_net(sibling_name, clock_pin)}
        data = library.data_pins(master)
        for pin in endpoint_pins(patched, cell):
            bit = patched.through_buffers(patched.cells[cell]["pins"][pin], patch.buffers_skipped)
            source = patched.source_of(bit)
            if pin in data or (source is not None and source[0] == "constant"):
                connections[pin] = patch.cone(bit, existing)
                continue
            sibling_bit = patched.cells[sibling_cell]["pins"].get(pin)
            if sibling_bit is not None and patched.through_buffers(sibling_bit) == bit:
                connections[pin] = patch.sibling_net(sibling_name, pin)
            else:
                connections[pin] = patch.cone(bit, existing)
        sibling_choices[name] = {"sibling": sibling_name, "clock_pin": clock_pin,
                                 "clock_net": patched.net_name(clock_bit),
                                 "candidates": [item[4] for item in candidates[1:]]}
        records.append({"name": name, "kind": "new", "master": master, "pins": connections,
                        "clock": sibling_choices[name]})
        say(f"new register {name}: clock from sibling {sibling_name} ({len(candidates)} on "
            f"{patched.net_name(clock_bit)})")

    # Write the patch
    masters = {}
    for cell in patch.cells.values():
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    summary = {
        "changed_registers": sum(1 for record in records if record["kind"] == "changed"),
        "new_registers": len(new),
        "removed_registers": len(removed),
        "cone_cells": len(patch.cells),
        "buffers_skipped": len(patch.buffers_skipped),
        "nets": len(patch.nets),
        "function_only": sum(1 for _, _, pins in changed
                             if all(detail["reason"] == "function" for detail in pins.values())),
        "support_only": sum(1 for _, _, pins in changed
                            if all(detail["simulation"] == "equal" for detail in pins.values())),
        "cone_masters": dict(sorted(masters.items())),
        "seconds": round(time.time() - started, 1),
    }
    result = {
        "frozen": frozen_path,
        "patched": patched_path,
        "summary": summary,
        "registers": records,
        "removed": removed,
        "clock_gates": dict(sorted(patched.gate_name.items())),
        "siblings": sibling_choices,
        "cells": [patch.cells[name] for name in patch.cell_order],
        "nets": patch.nets,
    }
    with open(output_path, "w") as handle:
        json.dump(result, handle, indent=1)
        handle.write("\n")
    say(f"{summary['changed_registers']} changed registers, {summary['new_registers']} new, "
        f"{summary['cone_cells']} cone cells, {summary['nets']} nets, wrote {output_path} "
        f"in {summary['seconds']} s")


def default_libraries():
    flow_home = os.environ.get("FLOW_HOME", "")
    pdk_root = os.environ.get("PDK_ROOT", "")
    platform = os.path.join(flow_home, "platforms", "ihp-sg13g2")
    cells = os.path.join(platform, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
    macros = []
    for name in MACRO_NAMES:
        for folder in (os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib"),
                       os.path.join(platform, "lib")):
            path = os.path.join(folder, f"{name}_slow_1p08V_125C.lib")
            if os.path.exists(path):
                macros.append(path)
                break
        else:
            raise PatchError(f"no slow Liberty view of {name}")
    return cells, macros


def main():
    parser = argparse.ArgumentParser(description="Derive a functional ECO patch from two netlists")
    parser.add_argument("frozen")
    parser.add_argument("patched")
    parser.add_argument("output")
    parser.add_argument("--liberty", help="standard cell Liberty (default: the kit's slow corner)")
    parser.add_argument("--macro-liberty", action="append", default=None, help="macro Liberty, repeatable")
    parser.add_argument("--yosys", default="yosys")
    arguments = parser.parse_args()
    try:
        if arguments.liberty:
            cells, macros = arguments.liberty, arguments.macro_liberty or []
        else:
            cells, macros = default_libraries()
            macros = arguments.macro_liberty or macros
        for path in [cells] + macros:
            if not os.path.exists(path):
                raise PatchError(f"no Liberty file {path}")
        derive(arguments.frozen, arguments.patched, arguments.output,
               [(cells, False)] + [(path, True) for path in macros], arguments.yosys)
    except (PatchError, OSError) as error:
        print(f"eco-patch: FAIL {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
