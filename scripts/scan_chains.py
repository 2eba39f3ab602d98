#!/usr/bin/env python3
# Scan chain tracer

import argparse
import json
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
# Plain flops shift what reaches D, as the registers at the ends of the lanes' chains do
PLAIN_FLOP = re.compile(r"^DFFHQNx\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_\w+$")
CHAIN_LINE = re.compile(r"chain (\d+)(?: on \w+)?[:,] (\d+) flops")
MAX_LINKS = 200000


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokens(text):
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")
    return [match.group(0) for match in pattern.finditer(text)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


def parse_range(words, at):
    if at < len(words) and words[at] == "[":
        high, low = int(words[at + 1]), int(words[at + 3])
        if words[at + 2] != ":" or words[at + 4] != "]":
            raise NetlistError(f"unreadable range near {' '.join(words[at:at + 5])}")
        return (high, low), at + 5
    return None, at


def bits_of(module, name, bounds=None):
    bounds = bounds if bounds is not None else module.ranges.get(name)
    if bounds is None:
        return [(name, None)]
    high, low = bounds
    step = -1 if high >= low else 1
    return [(name, bit) for bit in range(high, low + step, step)]


def parse_expression(module, words, at):
    """Return the bits of a net expression, most significant first, and the next position."""
    word = words[at]
    if word == "{":
        found = []
        at += 1
        while words[at] != "}":
            part, at = parse_expression(module, words, at)
            found += part
            if words[at] == ",":
                at += 1
        return found, at + 1
    if re.match(r"^\d+'", word):
        width, value = word.split("'")
        digits = value[1:].replace("_", "")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
        number = int(digits, base) if not re.search(r"[xXzZ]", digits) else 0
        return [("const", (number >> bit) & 1) for bit in range(int(width) - 1, -1, -1)], at + 1
    name = word[1:] if word.startswith("\\") else word
    at += 1
    if at < len(words) and words[at] == "[":
        if words[at + 2] == "]":
            return [(name, int(words[at + 1]))], at + 3
        if words[at + 2] == ":":
            return bits_of(module, name, (int(words[at + 1]), int(words[at + 3]))), at + 5
        raise NetlistError(f"unreadable select on {name}")
    return bits_of(module, name), at


def parse_netlist(path, modules):
    words = tokens(strip_comments(Path(path).read_text()))
    at = 0
    module = None
    while at < len(words):
        word = words[at]
        if word == "module":
            module = Module(words[at + 1])
            while words[at] != ";":
                at += 1
            at += 1
            continue
        if word == "endmodule":
            modules[module.name] = module
            module = None
            at += 1
            continue
        if module is None:
            at += 1
            continue
        end = words.index(";", at)
        statement = words[at:end]
        at = end + 1
        if statement[0] in ("input", "output", "inout", "wire"):
            bounds, position = parse_range(statement, 1)
            for name in statement[position:]:
                if name == ",":
                    continue
                name = name[1:] if name.startswith("\\") else name
                if bounds is not None:
                    module.ranges[name] = bounds
                if statement[0] != "wire":
                    module.ports[name] = statement[0]
        elif statement[0] == "assign":
            split = statement.index("=")
            left, _ = parse_expression(module, statement, 1)
            right, _ = parse_expression(module, statement, split + 1)
            if len(left) != len(right):
                raise NetlistError(f"{module.name}: assign of unequal widths")
            module.aliases += list(zip(left, right))
        else:
            cell = statement[0]
            name = statement[1][1:] if statement[1].startswith("\\") else statement[1]
            pins = {}
            position = 3
            while position < len(statement) and statement[position] != ")":
                if statement[position] == ",":
                    position += 1
                    continue
                if statement[position] != ".":
                    raise NetlistError(f"{module.name}/{name}: only named connections are read")
                pin = statement[position + 1]
                if statement[position + 3] == ")":
                    pins[pin] = []
                    position += 4
                    continue
                bits, position = parse_expression(module, statement, position + 3)
                pins[pin] = bits
                position += 1
            module.instances.append((cell, name, pins))
    return modules


class Union:
    def __init__(self):
        self.parent = {}

    def find(self, key):
        self.parent.setdefault(key, key)
        while self.parent[key] != key:
            self.parent[key] = self.parent[self.parent[key]]
            key = self.parent[key]
        return key

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def trace_module(modules, name, cache):
    """Return the chains of a module as {chain: {length, inverting, first, last}}."""
    if name in cache:
        return cache[name]
    module = modules[name]
    nets = Union()
    for left, right in module.aliases:
        nets.join(left, right)

    # Index the loads of every net that can carry a scan path
    loads = {}

    def add_load(net, entry):
        loads.setdefault(nets.find(net), []).append(entry)

    outputs = {}
    for cell, instance, pins in module.instances:
        if SCAN_FLOP.match(cell):
            if "SI" in pins and "QN" in pins:
                add_load(pins["SI"][0], ("flop", instance, pins["QN"][0], 1))
        elif PLAIN_FLOP.match(cell):
            if "D" in pins and "QN" in pins:
                add_load(pins["D"][0], ("flop", instance, pins["QN"][0], 1))
        elif BUFFER.match(cell) or INVERTER.match(cell):
            if "A" in pins and "Y" in pins:
                add_load(pins["A"][0], ("gate", instance, pins["Y"][0], 1 if INVERTER.match(cell) else 0))
        elif cell in modules and "scan_in" in pins:
            inner = trace_module(modules, cell, cache)
            scan_in = bits_of(modules[cell], "scan_in")
            scan_out = bits_of(modules[cell], "scan_out")
            for position, bit in enumerate(pins["scan_in"]):
                chain = scan_in[position][1]
                if chain is None or chain not in inner:
                    continue
                target = pins["scan_out"][[entry[1] for entry in scan_out].index(chain)]
                add_load(bit, ("block", instance, target, inner[chain]))
    for port, direction in module.ports.items():
        if direction == "output" and port == "scan_out":
            for bit in bits_of(module, port):
                outputs[nets.find(bit)] = bit[1]

    # Follow one chain from its scan input to a scan output
    chains = {}
    stitched = set()
    for bit in bits_of(module, "scan_in"):
        chain = bit[1]
        net = nets.find(bit)
        length = 0
        inverting = 0
        first = last = None
        visited = set()
        for _ in range(MAX_LINKS):
            if net in outputs:
                if outputs[net] != chain:
                    raise NetlistError(f"{name}: chain {chain} ends at scan_out[{outputs[net]}]")
                break
            # Search through buffers and inverters to the next scan element
            found = []
            frontier = [(net, 0)]
            seen = set()
            while frontier:
                current, parity = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current in outputs and current != net:
                    found.append(("port", None, current, parity))
                for kind, instance, target, weight in loads.get(current, []):
                    if kind == "gate":
                        frontier.append((nets.find(target), parity ^ weight))
                    else:
                        found.append((kind, instance, nets.find(target), (parity, weight)))
            if not found:
                after = f"after {last}" if last else "at its scan input"
                raise NetlistError(f"{name}: chain {chain} stops {after}: no scan input or scan output follows")
            if len(found) > 1:
                names = ", ".join(str(entry[1] or "scan_out") for entry in found[:4])
                raise NetlistError(f"{name}: chain {chain} forks after {last or 'its scan input'} into {names}")
            kind, instance, target, weight = found[0]
            if kind == "port":
                inverting ^= weight
                net = target
                continue
            parity, step = weight
            if instance in visited:
                raise NetlistError(f"{name}: chain {chain} loops back to {instance}")
            visited.add(instance)
            inverting ^= parity
            if kind == "flop":
                stitched.add(instance)
                length += 1
                inverting ^= step
                first = first or instance
                last = instance
            else:
                length += step["length"]
                inverting ^= step["inverting"]
                first = first or f"{instance}/{step['first']}"
                last = f"{instance}/{step['last']}"
            net = target
        else:
            raise NetlistError(f"{name}: chain {chain} does not end within {MAX_LINKS} links")
        if length == 0:
            raise NetlistError(f"{name}: chain {chain} holds no flop")
        chains[chain] = {"length": length, "inverting": inverting, "first": first, "last": last}
    flops = [instance for cell, instance, _ in module.instances if SCAN_FLOP.match(cell)]
    missing = sorted(set(flops) - stitched)
    if missing:
        raise NetlistError(f"{name}: {len(missing)} of {len(flops)} scan flops are on no chain, {missing[0]} first")
    cache[name] = chains
    return chains


def compare_with_stitch(chains, path, lines):
    stated = {}
    for line in Path(path).read_text().splitlines():
        match = CHAIN_LINE.search(line)
        if match:
            stated[int(match.group(1))] = int(match.group(2))
    if not stated:
        lines.append(f"FAIL: no chain lengths found in {path}")
        return 1
    failures = 0
    for chain, length in sorted(stated.items()):
        if chain in chains and chains[chain]["length"] != length:
            lines.append(f"FAIL: chain {chain} holds {chains[chain]['length']} flops, the stitch report says {length}")
            failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("netlists", nargs="+", help="the top's netlist, then those of its hardened blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="number of scan ports")
    parser.add_argument("--stitch-log", action="append", default=[], help="stitch step log to compare lengths with")
    parser.add_argument("--json", help="write the chains here")
    parser.add_argument("--include", help="write the bench's chain table here")
    args = parser.parse_args()

    modules = {}
    try:
        for path in args.netlists:
            print(f"scan chains: reading {path}", flush=True)
            parse_netlist(path, modules)
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in the netlists")
        chains = trace_module(modules, args.top, {})
    except (NetlistError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL: scan chains: {error}")
        return 1

    lines = []
    failures = 0
    for chain in range(args.chains):
        if chain not in chains:
            lines.append(f"FAIL: scan_in[{chain}] of {args.top} starts no chain")
            failures += 1
    for log in args.stitch_log:
        failures += compare_with_stitch(chains, log, lines)
    for chain, entry in sorted(chains.items()):
        print(f"chain {chain}: {entry['length']} flops, {'inverting' if entry['inverting'] else 'non-inverting'}, "
              f"{entry['first']} to {entry['last']}")
    for line in lines:
        print(line)
    if failures:
        return 1

    if args.json:
        Path(args.json).write_text(json.dumps({"top": args.top, "chains": chains}, indent=2) + "\n")
    if args.include:
        order = range(args.chains)
        lengths = ", ".join(str(chains[chain]["length"]) for chain in order)
        inverting = ", ".join(str(chains[chain]["inverting"]) for chain in order)
        Path(args.include).write_text(
            f"localparam string TOP = \"{args.top}\";\n"
            f"localparam int CHAINS = {args.chains};\n"
            f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n"
            f"localparam bit CHAIN_INVERTING [CHAINS] = '{{{inverting}}};\n")
    total = sum(entry["length"] for entry in chains.values())
    print(f"scan chains: {len(chains)} chains, {total} flops in {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
