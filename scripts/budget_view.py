#!/usr/bin/env python3
"""Lane timing view that holds the top to the lane's port budget."""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path


def read_budget(path, mode):
    """[(name, direction, low_ps, high_ps)] of the mode, in the file's order."""
    entries = []
    for entry in tomllib.loads(Path(path).read_text()).get("timing", {}).get("port", []):
        if mode not in entry.get("modes", [mode]):
            continue
        for direction, key in (("input", "input_ns"), ("output", "output_ns")):
            if key in entry:
                low, high = entry[key]
                entries.append((entry["name"], direction, 1000 * low, 1000 * high))
    if not entries:
        sys.exit(f"budget view: {path} has no port budget in {mode} mode")
    return entries


def budget_of(entries, pin, direction):
    """The tightest budget that names the pin: the largest maximum and the smallest minimum."""
    base = re.sub(r"\[\d+\]$", "", pin)
    low = high = None
    for name, entry_direction, entry_low, entry_high in entries:
        if entry_direction != direction or not (fnmatch.fnmatchcase(pin, name) or fnmatch.fnmatchcase(base, name)):
            continue
        low = entry_low if low is None else min(low, entry_low)
        high = entry_high if high is None else max(high, entry_high)
    return low, high


def tree_mean(path, corner):
    match = re.search(rf"^tree {corner}: \d+ flops, .* mean ([\d.]+) ps", Path(path).read_text(), re.M)
    if not match:
        sys.exit(f"budget view: {path} gives no mean clock arrival at the {corner} corner")
    return float(match[1])


def block_end(text, start):
    """Index just past the brace group that opens at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def fill(group, tables, value):
    """Set every value of the named tables in one timing group to a constant."""
    def constant(match):
        rows = re.findall(r'"([^"]*)"', match[2])
        text = ",\\\n ".join('"' + ",".join(f"{value:.2f}" for _ in row.split(",")) + '"' for row in rows)
        return f"{match[1]}values({text});"

    pattern = rf"((?:{'|'.join(tables)})\s*\([^)]*\)\s*\{{\s*)values\s*\((.*?)\);"
    return re.sub(pattern, constant, group, flags=re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="the lane's Liberty view of one corner")
    parser.add_argument("--out", required=True)
    parser.add_argument("--budget", required=True, help="the lane's port budget")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--period", type=float, required=True, help="clock period, ps")
    parser.add_argument("--tree-log", required=True, help="the lane's clock tree check of this corner")
    parser.add_argument("--corner", required=True, choices=["slow", "fast"])
    parser.add_argument("--margin", type=float, default=10.0, help="ps taken off each maximum")
    parser.add_argument("--multicycle", action="append", default=[], metavar="PIN:CYCLES:MAX_PS",
                        help="an input that the flow times over CYCLES periods, with its own maximum")
    args = parser.parse_args()

    entries = read_budget(args.budget, args.mode)
    multicycle = {}
    for text in args.multicycle:
        pin, cycles, most = text.split(":")
        multicycle[pin] = (int(cycles), float(most))
    mean = tree_mean(args.tree_log, args.corner)
    text = Path(args.lib).read_text()
    pieces = []
    done = 0
    changed = {"setup": 0, "hold": 0, "output": 0, "multicycle": 0}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        if match.start() < done:
            continue
        pin = match[1]
        end = block_end(text, match.start())
        body = text[match.start():end]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        if not direction or direction[1] not in ("input", "output") or "timing()" not in body:
            continue
        low, high = budget_of(entries, pin, direction[1])
        if high is None:
            continue

        # Replace each arc to clk by what the budget allows
        def arc(group_match):
            group = group_match[0]
            if not re.search(r'related_pin\s*:\s*"clk"', group):
                return group
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            kind = kind[1] if kind else ""
            if kind == "setup_rising":
                changed["setup"] += 1
                if pin in multicycle:
                    cycles, most = multicycle[pin]
                    changed["multicycle"] += 1
                    return fill(group, ["rise_constraint", "fall_constraint"], cycles * args.period - mean - most + args.margin)
                return fill(group, ["rise_constraint", "fall_constraint"], args.period - mean - high + args.margin)
            if kind == "hold_rising":
                changed["hold"] += 1
                return fill(group, ["rise_constraint", "fall_constraint"], mean + low)
            if kind == "rising_edge":
                changed["output"] += 1
                if args.corner == "slow":
                    delay = mean + args.period - high + args.margin
                else:
                    delay = mean - low
                return fill(group, ["cell_rise", "cell_fall"], delay)
            return group

        new_body = re.sub(r"timing\(\)\s*\{.*?\n\s{6}\}", arc, body, flags=re.S)
        pieces.append(text[done:match.start()])
        pieces.append(new_body)
        done = end
    pieces.append(text[done:])
    if not all(changed[kind] for kind in ("setup", "hold", "output")) or changed["multicycle"] != len(multicycle):
        sys.exit(f"budget view: some kind of arc was never found: {changed}")
    Path(args.out).write_text("".join(pieces))
    print(f"budget view: {args.corner}, lane mean {mean:.1f} ps, {changed['setup']} setup, {changed['hold']} hold "
          f"and {changed['output']} output arcs set from the budget, {args.margin:g} ps in hand, wrote {args.out}")


if __name__ == "__main__":
    main()
