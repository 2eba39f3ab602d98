#!/usr/bin/env python3
# Functional patch from two netlists

import argparse
import itertools
import gzip
import hashlib
import math
import re
import sys
from collections import defaultdict

import numpy as np

WORDS = 256
SEED = 20261223


# Liberty functions
def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open_text(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = text.find("{", position)
                close = text.find("}", position)
                if brace != -1 and brace < close:
                    depth += 1
                    position = brace + 1
                else:
                    depth -= 1
                    position = close + 1
            body = text[start:position]
            sequential = bool(re.search(r"\b(ff|latch|clock_gating_integrated_cell)\s*[\(:]", body))
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                depth = 1
                position = pin.end()
                while depth:
                    brace = body.find("{", position)
                    close = body.find("}", position)
                    if brace != -1 and brace < close:
                        depth += 1
                        position = brace + 1
                    else:
                        depth -= 1
                        position = close + 1
                pin_body = body[pin.end():position]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def python_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "ONES", expression)
    expression = re.sub(r"\b0\b", "ZEROS", expression)
    return compile(expression.strip(), text, "eval")


# Netlists
class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}
        text = open(path).read()
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            self.read_statement(statement)

    @staticmethod
    def statements(body):
        token = []
        position = 0
        length = len(body)
        while position < length:
            character = body[position]
            if character == "\\":
                end = position
                while end < length and not body[end].isspace():
                    end += 1
                token.append(body[position:end])
                position = end
                continue
            if character == ";":
                yield "".join(token).strip()
                token = []
            else:
                token.append(character)
            position += 1

    @staticmethod
    def name(text):
        text = text.strip()
        if text.startswith("\\"):
            text = text[1:]
        return text

    @staticmethod
    def expand(declaration):
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declaration)
        if not match:
            return [Netlist.name(part) for part in declaration.split(",") if part.strip()]
        high, low, names = int(match.group(1)), int(match.group(2)), match.group(3)
        bits = []
        for part in names.split(","):
            part = Netlist.name(part)
            step = -1 if high >= low else 1
            bits += [f"{part}[{index}]" for index in range(high, low + step, step)]
        return bits

    def connections(self, text):
        text = text.strip()
        if text.startswith("{"):
            return [self.net(part) for part in self.split_concatenation(text[1:-1])]
        return [self.net(text)]

    @staticmethod
    def split_concatenation(text):
        parts = []
        token = ""
        for character in text:
            if character == ",":
                parts.append(token)
                token = ""
            else:
                token += character
        parts.append(token)
        return [part.strip() for part in parts if part.strip()]

    def net(self, text):
        text = text.strip()
        if text in ("1'b0", "1'h0"):
            return "<0>"
        if text in ("1'b1", "1'h1"):
            return "<1>"
        if text.startswith("\\"):
            return text[1:].strip()
        return text

    def read_statement(self, statement):
        statement = " ".join(statement.split())
        if not statement:
            return
        keyword = statement.split(" ", 1)[0]
        if keyword in ("input", "output", "inout"):
            bits = self.expand(statement.split(" ", 1)[1])
            (self.inputs if keyword == "input" else self.outputs).extend(bits)
        elif keyword == "wire":
            return
        elif keyword == "assign":
            left, right = statement[len("assign "):].split("=", 1)
            self.aliases[self.net(left)] = self.net(right)
        else:
            match = re.match(r"(\S+) (.+?) \((.*)\)$", statement)
            if not match:
                raise SystemExit(f"eco patch: cannot read '{statement[:120]}'")
            cell, instance, pins = match.group(1), self.name(match.group(2)), match.group(3)
            connections = {}
            for pin in re.finditer(r"\.(\w+)\((.*?)\)(?=\s*,\s*\.|\s*$)", pins):
                connections[pin.group(1)] = self.connections(pin.group(2))
            self.instances[instance] = (cell, connections)


# Simulation
class Model:
    def __init__(self, netlist, cells, held, random):
        self.netlist = netlist
        self.cells = cells
        self.values = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.sources = {}
        ones = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF))
        zeros = np.zeros(WORDS, dtype=np.uint64)
        self.constants = {"ONES": ones, "ZEROS": zeros}
        self.values["<0>"] = zeros
        self.values["<1>"] = ones

        # Drivers and loads of every net
        macro_pins = []
        pending = []
        for instance, (cell, pins) in netlist.instances.items():
            library = cells.get(cell)
            if library is None:
                for pin, nets in pins.items():
                    for index, net in enumerate(nets):
                        bit = f"[{len(nets) - 1 - index}]" if len(nets) > 1 else ""
                        macro_pins.append((net, instance, f"{pin}{bit}"))
                continue
            for pin, nets in pins.items():
                direction = library["pins"].get(pin, ("input", None))[0]
                if direction == "output":
                    self.driver[nets[0]] = (instance, pin)
                else:
                    self.loads[nets[0]].append((instance, pin))
            if not library["sequential"]:
                pending.append(instance)
        driven = set(self.driver) | set(netlist.inputs) | set(netlist.aliases)
        for net, instance, pin in macro_pins:
            if net in driven or net.startswith("<"):
                self.loads[net].append((instance, pin))
            else:
                self.driver[net] = (instance, pin)
                driven.add(net)

        # Ports, register outputs and macro outputs start the simulation
        for port in netlist.inputs:
            self.set_source(port, f"port:{port}", held, random)
        for net, (instance, pin) in self.driver.items():
            library = cells.get(netlist.instances[instance][0])
            if library is None or library["sequential"]:
                self.set_source(net, f"{instance}/{pin}", held, random)
        for net in list(self.loads):
            if net not in driven and not net.startswith("<"):
                self.set_source(net, f"floating:{net}", held, random)
        self.evaluate(pending)
        for alias, target in netlist.aliases.items():
            self.values[alias] = self.values[target]

    def set_source(self, net, key, held, random):
        if key in held:
            self.values[net] = self.constants["ONES"] if held[key] else self.constants["ZEROS"]
        else:
            self.values[net] = random(key)
        self.sources[net] = key

    def evaluate(self, pending):
        waiting = {}
        ready = []
        users = defaultdict(list)
        for instance in pending:
            cell, pins = self.netlist.instances[instance]
            inputs = [nets[0] for pin, nets in pins.items()
                      if self.cells[cell]["pins"].get(pin, ("input",))[0] != "output"]
            missing = [net for net in set(inputs) if net not in self.values]
            waiting[instance] = len(missing)
            for net in missing:
                users[net].append(instance)
            if not missing:
                ready.append(instance)
        while ready:
            instance = ready.pop()
            cell, pins = self.netlist.instances[instance]
            library = self.cells[cell]
            scope = dict(self.constants)
            for pin, nets in pins.items():
                if library["pins"].get(pin, ("input",))[0] != "output":
                    scope[pin] = self.values[nets[0]]
            for pin, nets in pins.items():
                direction, function = library["pins"].get(pin, ("input", None))
                if direction != "output":
                    continue
                if function is None:
                    raise SystemExit(f"eco patch: {cell}/{pin} has no function")
                if function not in FUNCTIONS:
                    FUNCTIONS[function] = python_function(function)
                self.values[nets[0]] = eval(FUNCTIONS[function], {}, scope)
                for user in users.pop(nets[0], []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        stuck = [instance for instance, count in waiting.items() if count > 0]
        if stuck:
            raise SystemExit(f"eco patch: {len(stuck)} gates never evaluated, first {stuck[:5]}")

    def signature(self, net):
        return self.values[net].tobytes()


FUNCTIONS = {}


def random_source(key):
    digest = hashlib.sha256(f"{SEED}:{key}".encode()).digest()
    generator = np.random.default_rng(int.from_bytes(digest[:8], "little"))
    words = generator.integers(0, 2**63, size=(4, WORDS), dtype=np.uint64) << np.uint64(1)
    words |= generator.integers(0, 2, size=(4, WORDS), dtype=np.uint64)
    value = words[0].copy()
    quarter = WORDS // 4
    # Bias some patterns toward 0 and some toward 1, so that wide decodes are reached
    value[quarter:2 * quarter] = words[0][quarter:2 * quarter] & words[1][quarter:2 * quarter] & \
        words[2][quarter:2 * quarter]
    value[2 * quarter:3 * quarter] = words[0][2 * quarter:3 * quarter] | words[1][2 * quarter:3 * quarter] | \
        words[2][2 * quarter:3 * quarter]
    value[3 * quarter:] = words[0][3 * quarter:] & words[1][3 * quarter:] & words[2][3 * quarter:] & \
        words[3][3 * quarter:]
    return value


# Placement of the start layout
def read_places(path):
    places = {}
    inside = False
    pending = ""
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        pending += line
        if ";" not in line:
            continue
        match = re.match(r"\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pending, re.S)
        pending = ""
        if match:
            name = match.group(1).replace("\\", "")
            places[name] = (int(match.group(3)), int(match.group(4)), match.group(2))
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the start layout")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the start layout")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=["port:scan_en=0"])
    parser.add_argument("--scan-cell", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--inverter", default="INVx2_ASAP7_75t_R")
    parser.add_argument("--and-or", default="AO21x1_ASAP7_75t_R", help="cell of (A1 and A2) or B")
    parser.add_argument("--and3-or", default="AO31x2_ASAP7_75t_R", help="cell of (A1 and A2 and A3) or B")
    parser.add_argument("--port-buffer", default="BUFx2_ASAP7_75t_R")
    parser.add_argument("--inserted-outputs", default="scan_out",
                        help="outputs that the layout adds, which are not compared")
    parser.add_argument("--prefix", default="eco", help="name prefix of new cells and nets, one for each ECO")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    print("eco patch: reading Liberty")
    cells = read_liberty(arguments.lib)
    held = {}
    for item in arguments.hold:
        key, value = item.rsplit("=", 1)
        held[key] = int(value)

    print("eco patch: reading netlists")
    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    print(f"eco patch: start {len(old.instances)} instances, new {len(new.instances)}")

    print("eco patch: simulating both netlists")
    old_model = Model(old, cells, held, random_source)
    new_model = Model(new, cells, held, random_source)

    # Registers whose next state changed, or that are new
    def registers(netlist):
        found = {}
        for instance, (cell, pins) in netlist.instances.items():
            library = cells.get(cell)
            if library and library["sequential"] and "D" in pins:
                found[instance] = pins["D"][0]
        return found

    old_registers = registers(old)
    new_registers = registers(new)
    added_registers = sorted(set(new_registers) - set(old_registers))
    lost_registers = sorted(set(old_registers) - set(new_registers))
    changed_registers = sorted(name for name in set(new_registers) & set(old_registers)
                               if new_model.signature(new_registers[name]) !=
                               old_model.signature(old_registers[name]))
    if lost_registers:
        raise SystemExit(f"eco patch: registers lost by the change: {lost_registers[:10]}")
    changed_outputs = sorted(port for port in new.outputs
                             if port in old.outputs and not port.startswith(arguments.inserted_outputs)
                             and new_model.signature(new.aliases.get(port, port)) !=
                             old_model.signature(old.aliases.get(port, port)))
    if changed_outputs:
        raise SystemExit(f"eco patch: outputs with a changed function: {changed_outputs[:10]}")
    for name in added_registers:
        print(f"eco patch: new register {name}")
    for name in changed_registers:
        print(f"eco patch: changed register {name}")

    # Nets of the start layout by function
    places = read_places(arguments.layout)
    by_signature = defaultdict(list)
    clock_signatures = {old_model.signature(port) for port in ("clk", "clk_axi") if port in old_model.values}
    for net in old_model.values:
        if net.startswith("<"):
            continue
        driver = old_model.driver.get(net)
        if driver and re.match(r"(HB\d|TIE)", old.instances[driver[0]][0]):
            continue
        if old_model.values[net] is old_model.values.get("clk") or \
                old_model.signature(net) in clock_signatures:
            continue
        by_signature[old_model.signature(net)].append(net)

    def old_place(net):
        driver = old_model.driver.get(net)
        if driver and driver[0] in places:
            return places[driver[0]][:2]
        return None

    anchor_names = added_registers + changed_registers
    anchor_places = [places[name][:2] for name in changed_registers if name in places]
    anchor = (sum(x for x, y in anchor_places) / len(anchor_places), sum(y for x, y in anchor_places) / len(anchor_places))

    # Prefer a gate's output to a buffer's, and any net to an input port, which only its own buffer
    # may load
    inputs = set(old.inputs)

    def choose(candidates):
        def rank(net):
            driver = old_model.driver.get(net)
            cell = old.instances[driver[0]][0] if driver else ""
            buffered = 1 if re.match(r"BUF", cell) else 0
            place = old_place(net)
            distance = math.hypot(place[0] - anchor[0], place[1] - anchor[1]) if place else 0
            return (net in inputs, buffered, distance, net)
        return sorted(candidates, key=rank)[0]

    port_buffers = {}

    def start_net(net):
        if net not in inputs:
            return ("old", net)
        if net not in port_buffers:
            port_buffers[net] = add_cell(arguments.port_buffer, {"A": ("old", net)}, f"buffer of port {net}")
        return port_buffers[net]

    # Copy each cone until it meets a net that the start layout already has
    new_cells = []
    new_nets = []
    reused = {}
    resolved = {}
    register_outputs = {}
    for name in added_registers:
        cell, pins = new.instances[name]
        for pin, nets in pins.items():
            if cells[cell]["pins"].get(pin, ("input",))[0] == "output":
                register_outputs[nets[0]] = (name, pin)

    def resolve(net):
        if net in resolved:
            return resolved[net]
        if net in register_outputs:
            name = f"{arguments.prefix}_net_{len(new_nets)}"
            new_nets.append(name)
            resolved[net] = ("new", name)
            return resolved[net]
        signature = new_model.signature(net)
        if signature in by_signature:
            chosen = choose(by_signature[signature])
            reused[chosen] = net
            resolved[net] = start_net(chosen)
            return resolved[net]
        complement = (~new_model.values[net]).tobytes()
        driver = new_model.driver.get(net)
        if complement in by_signature:
            source = choose(by_signature[complement])
            reused[source] = net
            output = f"{arguments.prefix}_net_{len(new_nets)}"
            new_nets.append(output)
            new_cells.append({"name": f"{arguments.prefix}_{len(new_cells)}", "cell": arguments.inverter,
                              "pins": {"A": start_net(source), "Y": ("new", output)}})
            resolved[net] = ("new", output)
            return resolved[net]
        if driver is None:
            raise SystemExit(f"eco patch: net {net} of the new netlist has no driver and no match")
        instance, _ = driver
        cell, pins = new.instances[instance]
        copy = {"name": f"{arguments.prefix}_{len(new_cells)}", "cell": cell, "pins": {}, "from": instance}
        new_cells.append(copy)
        for pin, nets in pins.items():
            if cells[cell]["pins"].get(pin, ("input",))[0] == "output":
                if nets[0] == net:
                    output = f"{arguments.prefix}_net_{len(new_nets)}"
                    new_nets.append(output)
                    copy["pins"][pin] = ("new", output)
                    resolved[net] = ("new", output)
        for pin, nets in pins.items():
            if cells[cell]["pins"].get(pin, ("input",))[0] == "input":
                copy["pins"][pin] = resolve(nets[0])
        return resolved[net]

    # Estimate what resolving a net would add: cells, and start nets that gain a load
    def estimate(net, seen, touched):
        if net in resolved or net in seen or net in register_outputs:
            return 0
        seen.add(net)
        signature = new_model.signature(net)
        if signature in by_signature:
            chosen = choose(by_signature[signature])
            touched.add(chosen)
            return int(chosen in inputs and chosen not in port_buffers)
        complement = (~new_model.values[net]).tobytes()
        if complement in by_signature:
            touched.add(choose(by_signature[complement]))
            return 1
        instance, _ = new_model.driver[net]
        cell, pins = new.instances[instance]
        return 1 + sum(estimate(nets[0], seen, touched) for pin, nets in pins.items()
                       if cells[cell]["pins"].get(pin, ("input",))[0] == "input")

    def cost(net):
        touched = set()
        cells_added = estimate(net, set(), touched)
        return cells_added + len(touched - set(reused))

    def add_cell(cell, pins, origin):
        output = f"{arguments.prefix}_net_{len(new_nets)}"
        new_nets.append(output)
        pins = dict(pins)
        pins["Y"] = ("new", output)
        new_cells.append({"name": f"{arguments.prefix}_{len(new_cells)}", "cell": cell, "pins": pins, "from": origin})
        for kind, net in pins.values():
            if kind == "old":
                reused.setdefault(net, origin)
        return ("new", output)

    def old_net(value):
        candidates = by_signature.get(value.tobytes())
        return choose(candidates) if candidates else None

    # Find a product of two or three start register outputs that covers the added term alone
    # The old next state stays, and one AND-OR gate adds the product, which is exact when the new
    # next state is the old one OR that product. Only register outputs are tried, so that the product
    # reads the state and not logic that merely agrees with it on the random stimulus.
    start_register_nets = sorted({nets[0] for instance, (cell, pins) in old.instances.items()
                                  if cell in cells and cells[cell]["sequential"]
                                  for pin, nets in pins.items()
                                  if cells[cell]["pins"].get(pin, ("input",))[0] == "output"})

    start_inverters = {}
    for instance, (cell, pins) in sorted(old.instances.items()):
        if re.match(r"INVx", cell) and "A" in pins and "Y" in pins:
            start_inverters.setdefault(pins["A"][0], pins["Y"][0])

    def product_mend(turn_on, wanted):
        literals = []
        for net in start_register_nets:
            value = old_model.values.get(net)
            if value is None:
                continue
            for inverted, literal in ((0, value), (1, ~value)):
                if not (turn_on & ~literal).any():
                    if inverted and net in start_inverters:
                        literals.append((start_inverters[net], 0, literal))
                    else:
                        literals.append((net, inverted, literal))
        best = None
        for size in (2, 3):
            for group in itertools.combinations(literals, size):
                term = group[0][2]
                for literal in group[1:]:
                    term = term & literal[2]
                if (term & ~wanted).any():
                    continue
                inverters = sum(literal[1] for literal in group)
                if best is None or (size + inverters) < (len(best[0]) + best[1]):
                    best = ([(literal[0], literal[1]) for literal in group], inverters)
            if best:
                return best
        return None

    # Mend a changed register from its start logic where one more gate does it
    # The register's old next state stays and is merged with the new term, which is cheaper than a
    # fresh copy of the whole cone when the change adds a term to a wide function.
    def mend(name):
        wanted = new_model.values[new_registers[name]]
        start_net = old_registers[name]
        start = old_model.values[start_net]
        turn_on = wanted & ~start
        turn_off = start & ~wanted
        full = cost(new_registers[name])
        best = (full, None)
        if not turn_off.any():
            for register_net in register_outputs:
                output = new_model.values[register_net]
                for term, inverted in ((output, 0), (~output, 1)):
                    if (turn_on & ~term).any():
                        continue
                    for signature, candidates in by_signature.items():
                        value = np.frombuffer(signature, dtype=np.uint64)
                        for factor, factor_inverted in ((value, 0), (~value, 1)):
                            if (turn_on & ~factor).any() or (factor & term & ~wanted).any():
                                continue
                            total = 2 + inverted + factor_inverted
                            if total < best[0]:
                                best = (total, (register_net, inverted, choose(candidates), factor_inverted))
        if best[1] is None and not turn_off.any():
            product = product_mend(turn_on, wanted)
            if product and len(product[0]) + product[1] + 1 < best[0]:
                print(f"eco patch: {name}: a copy of its cone costs {full}, a mend by a product of start registers "
                      f"{len(product[0]) + product[1] + 1}")
                factors = []
                for net, inverted in product[0]:
                    factor = ("old", net)
                    if inverted:
                        factor = add_cell(arguments.inverter, {"A": factor}, f"mend of {name}")
                    factors.append(factor)
                reused.setdefault(start_net, name)
                pins = {f"A{index + 1}": factor for index, factor in enumerate(factors)}
                pins["B"] = ("old", start_net)
                cell = arguments.and_or if len(factors) == 2 else arguments.and3_or
                return add_cell(cell, pins, f"mend of {name}")
        print(f"eco patch: {name}: a copy of its cone costs {full}, a mend {best[0]}")
        if best[1] is None:
            return resolve(new_registers[name])
        register_net, inverted, factor_net, factor_inverted = best[1]
        term = resolve(register_net)
        if inverted:
            term = add_cell(arguments.inverter, {"A": term}, f"mend of {name}")
        factor = ("old", factor_net)
        if factor_inverted:
            factor = add_cell(arguments.inverter, {"A": factor}, f"mend of {name}")
        reused.setdefault(factor_net, name)
        reused.setdefault(start_net, name)
        return add_cell(arguments.and_or, {"A1": factor, "A2": term, "B": ("old", start_net)}, f"mend of {name}")

    data_pins = {}
    for name in added_registers:
        data_pins[name] = resolve(new_registers[name])
    for name in changed_registers:
        data_pins[name] = mend(name)

    # Gates of the start layout that the change leaves unloaded
    old_loads = {net: list(loads) for net, loads in old_model.loads.items()}
    for name in changed_registers:
        old_loads[old_registers[name]] = [load for load in old_loads[old_registers[name]] if load[0] != name]
    removed = []
    queue = [old_registers[name] for name in changed_registers]
    outputs = set(old.outputs) | set(old.aliases.values())
    while queue:
        net = queue.pop()
        if old_loads.get(net) or net in outputs or net in reused:
            continue
        driver = old_model.driver.get(net)
        if not driver or driver[0] in removed:
            continue
        cell, pins = old.instances[driver[0]]
        if cells[cell]["sequential"]:
            continue
        driven = [nets[0] for pin, nets in pins.items() if cells[cell]["pins"].get(pin, ("input",))[0] == "output"]
        if any(old_loads.get(other) or other in outputs or other in reused for other in driven):
            continue
        removed.append(driver[0])
        for pin, nets in pins.items():
            if cells[cell]["pins"].get(pin, ("input",))[0] == "input":
                old_loads[nets[0]] = [load for load in old_loads.get(nets[0], []) if load[0] != driver[0]]
                queue.append(nets[0])

    # Write the patch
    # The database keeps the brackets of flattened names escaped, as the start layout's registers show.
    def database_name(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    with open(arguments.tcl, "w") as tcl:
        tcl.write("# Generated by eco/eco_patch.py from the start layout's netlist and the new netlist\n\n")
        tcl.write(f"set eco_anchor {{{anchor[0]:.0f} {anchor[1]:.0f}}}\n")
        tcl.write("set eco_cells {}\nset eco_nets {}\nset eco_removed {}\nset eco_registers {}\nset eco_touched {}\n\n")
        for net in new_nets:
            tcl.write(f"eco_net {{{net}}}\n")
        for name in added_registers:
            cell = new.instances[name][0]
            tcl.write(f"eco_register {{{database_name(name)}}} {arguments.scan_cell} {{{cell}}}\n")
        for copy in new_cells:
            tcl.write(f"eco_cell {copy['name']} {copy['cell']}\n")
        for copy in new_cells:
            for pin, (kind, net) in copy["pins"].items():
                tcl.write(f"eco_connect {copy['name']} {pin} {kind} {{{net}}}\n")
        for name in added_registers:
            cell, pins = new.instances[name]
            for pin, nets in pins.items():
                if cells[cell]["pins"].get(pin, ("input",))[0] == "output":
                    kind, net = resolve(nets[0])
                    tcl.write(f"eco_connect {{{database_name(name)}}} {pin} {kind} {{{net}}}\n")
        for name, (kind, net) in data_pins.items():
            tcl.write(f"eco_connect {{{database_name(name)}}} D {kind} {{{net}}}\n")
        for name in removed:
            tcl.write(f"eco_remove {{{database_name(name)}}}\n")

    with open(arguments.report, "w") as report:
        report.write(f"new registers: {len(added_registers)}\n")
        for name in added_registers:
            report.write(f"  {name}\n")
        report.write(f"changed registers: {len(changed_registers)}\n")
        for name in changed_registers:
            report.write(f"  {name}\n")
        report.write(f"cells copied: {len(new_cells)}\n")
        for copy in new_cells:
            report.write(f"  {copy['name']} {copy['cell']} from {copy.get('from', 'an inverter of a start net')}\n")
        report.write(f"start nets reused: {len(reused)}\n")
        for net in sorted(reused):
            report.write(f"  {net}\n")
        report.write(f"cells left unloaded: {len(removed)}\n")
        for name in removed:
            report.write(f"  {name} {old.instances[name][0]}\n")
    print(open(arguments.report).read())


if __name__ == "__main__":
    main()
