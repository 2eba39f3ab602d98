#!/usr/bin/env python3
# Tile Liberty against the routed tile

import argparse
import csv
import re
import sys
from pathlib import Path

FIGURES = ("setup", "hold", "max", "min")
DIRECTION_FIGURES = {"input": ("setup", "hold"), "output": ("max", "min")}


class CheckError(Exception):
    pass


def write_wrapper(netlist, top, wrapper, out):
    """Write a module with the netlist's ports and one instance of its top."""
    text = Path(netlist).read_text()
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);(.*?)\n\s*(wire|assign|\w+\s+\S+\s*\(|endmodule)",
                       text, re.S)
    if not header:
        raise CheckError(f"{netlist}: no module {top}")
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([\w$]+)\s*;", header.group(2), re.M)
    names = [name.strip() for name in header.group(1).split(",")]
    declared = {name for _, _, name in declarations}
    if not declarations or set(names) != declared:
        raise CheckError(f"{netlist}: the port list of {top} and its declarations differ")
    lines = [f"module {wrapper} ({', '.join(names)});"]
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines.append(f"  {top} u_tile (\n    {connections});")
    lines.append("endmodule")
    Path(out).write_text("\n".join(lines) + "\n")
    print(f"liberty check: wrapper {wrapper} with {len(names)} ports written to {out}")


def read_figures(path):
    ports = {}
    header = {}
    ended = False
    for row, line in enumerate(Path(path).read_text().splitlines(), 1):
        where = f"{path}:{row}"
        words = line.split()
        if not words:
            continue
        if ended:
            raise CheckError(f"{where}: text after the end")
        if words[0] in ("side", "corner") and len(words) == 2:
            header[words[0]] = words[1]
        elif words[0] == "port" and len(words) == 7 and words[2] in DIRECTION_FIGURES:
            values = {}
            for key, word in zip(FIGURES, words[3:]):
                if word == "-":
                    values[key] = None
                else:
                    try:
                        values[key] = float(word)
                    except ValueError:
                        raise CheckError(f"{where}: '{word}' is not a number") from None
            if words[1] in ports:
                raise CheckError(f"{where}: {words[1]} twice")
            ports[words[1]] = (words[2], values)
        elif words == ["end"]:
            ended = True
        else:
            raise CheckError(f"{where}: unread line '{line}'")
    if not ended:
        raise CheckError(f"{path}: no end line, so the run stopped early")
    for key in ("side", "corner"):
        if key not in header:
            raise CheckError(f"{path}: no '{key}' line")
    if not ports:
        raise CheckError(f"{path}: no port")
    return header, ports


def base(port):
    return re.sub(r"\[\d+\]$", "", port)


def show(value, sign=""):
    return "-" if value is None else f"{value:{sign}.1f}"


# A view figure is pessimistic where it asks more of the chip than the reference does: a longer
# setup or hold, a later latest output or an earlier earliest one.
PESSIMISTIC_SIGN = {"setup": 1, "hold": 1, "max": 1, "min": -1}


def judge(key, difference, mode, tolerance):
    if mode == "both":
        return abs(difference) <= tolerance
    return difference * PESSIMISTIC_SIGN[key] >= -tolerance


def compare(args):
    tolerance = args.tolerance
    runs = []
    for entry in args.run:
        fields = entry.split(",")
        if len(fields) != 6 or fields[2] not in ("both", "pessimistic"):
            raise CheckError(f"--run {entry}: give CORNER,NAME,MODE,REFERENCE,VIEW,MEANING with MODE both or pessimistic")
        corner, name, mode, reference_path, view_path, meaning = fields
        reference_header, reference = read_figures(reference_path)
        view_header, view = read_figures(view_path)
        if view_header["side"] != "liberty":
            raise CheckError(f"{view_path} is not read from the view")
        if reference_header["corner"] != corner or view_header["corner"] != corner:
            raise CheckError(f"{reference_path} or {view_path} is not of the {corner} corner")
        runs.append({"label": f"{corner}:{name}", "mode": mode, "reference": reference, "view": view,
                     "meaning": meaning, "worst": None, "failures": [], "compared": 0, "untimed": 0})

    rows = []
    groups = {}
    for run in runs:
        reference, view = run["reference"], run["view"]
        for port in sorted(set(reference) ^ set(view)):
            run["failures"].append(f"{port} is a port of one side only")
        for port in sorted(set(reference) & set(view)):
            direction, flat = reference[port]
            if view[port][0] != direction:
                run["failures"].append(f"{port} is an {direction} and an {view[port][0]}")
                continue
            for key in DIRECTION_FIGURES[direction]:
                a, b = flat[key], view[port][1][key]
                group = groups.setdefault((base(port), direction, key), {"bits": set(), "timed": set(), "worst": {}})
                group["bits"].add(port)
                if a is None and b is None:
                    run["untimed"] += 1
                    rows.append([run["label"], port, direction, key, "", "", "", "untimed"])
                    continue
                if a is None or b is None:
                    run["failures"].append(f"{port} {key} is {show(a)} ps in the reference and {show(b)} ps in the view")
                    rows.append([run["label"], port, direction, key, show(a), show(b), "", "FAIL one side only"])
                    continue
                group["timed"].add(port)
                run["compared"] += 1
                difference = b - a
                worst = group["worst"].get(run["label"])
                if worst is None or abs(difference) > abs(worst):
                    group["worst"][run["label"]] = difference
                if run["worst"] is None or abs(difference) > abs(run["worst"][3]):
                    run["worst"] = (port, key, a, difference)
                passed = judge(key, difference, run["mode"], tolerance)
                if not passed:
                    run["failures"].append(f"{port} {key} {a:.1f} ps in the reference, {b:.1f} ps in the view, "
                                           f"{difference:+.1f} ps")
                rows.append([run["label"], port, direction, key, f"{a:.2f}", f"{b:.2f}", f"{difference:+.2f}",
                             "agrees" if passed else "FAIL"])

    with open(args.csv, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["run", "port", "direction", "figure", "reference_ps", "view_ps", "difference_ps", "status"])
        writer.writerows(rows)

    lines = [args.title, ""]
    lines += [line.format(tolerance=f"{tolerance:g}") for line in NOTES]
    lines.append("")
    for run in runs:
        bound = f"within {tolerance:g} ps" if run["mode"] == "both" else f"never over {tolerance:g} ps optimistic"
        lines.append(f"  {run['label']:18} {run['meaning']}, {bound}")
    lines.append("")
    lines.append("Worst difference (view less reference, ps) over the bits of each port:")
    lines.append("")
    labels = [run["label"] for run in runs]
    width = max(len(label) for label in labels) + 1
    lines.append(f"{'port':14} {'dir':6} {'figure':6} {'bits':>4} {'timed':>5}" +
                 "".join(f"{label:>{width}}" for label in labels))
    for (port, direction, key), group in sorted(groups.items()):
        cells = "".join(f"{show(group['worst'].get(label), '+'):>{width}}" for label in labels)
        lines.append(f"{port:14} {direction:6} {key:6} {len(group['bits']):>4} {len(group['timed']):>5}{cells}")
    lines.append("")
    failures = 0
    for run in runs:
        port, key, a, difference = run["worst"] if run["worst"] else ("-", "-", None, None)
        verdict = "PASS" if not run["failures"] else "FAIL"
        lines.append(f"{verdict}: {run['label']}, {run['compared']} figures, {run['untimed']} untimed on both sides, "
                     f"worst {port} {key} {show(difference, '+')} ps from {show(a)} ps, "
                     f"{len(run['failures'])} out of bounds")
        for failure in run["failures"][:5]:
            lines.append(f"  {failure}")
        if len(run["failures"]) > 5:
            lines.append(f"  and {len(run['failures']) - 5} more")
        failures += len(run["failures"])
    verdict = "PASS" if not failures else "FAIL"
    lines.append(f"{verdict}: tile Liberty check, {len(runs)} comparisons, {failures} figures out of bounds")
    Path(args.excerpt).parent.mkdir(parents=True, exist_ok=True)
    Path(args.excerpt).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"liberty check: wrote {args.excerpt} and {args.csv}")
    return 0 if not failures else 1


NOTES = [
    "Each figure is read at the tile's port in picoseconds from the clock's edge at the tile's",
    "clock port: an input's setup before the capturing edge and hold after the launching edge,",
    "and an output's latest and earliest arrival after the launching edge. Both sides read the",
    "tile's functional constraints without the driving cells, as the views were written, with",
    "scan_en left free, the clock uncertainty set to 0 and the SDC's derates kept. The wrapper",
    "holds no register for at_mean_arrival to refer to, so both sides read the SDC before the",
    "clock tree counts, and the port budgets count from the clock ports. The figures do not",
    "depend on the budgets, which only shift the slack. Every clock rises at 0, so a path",
    "launched at 0 is captured one period of its capture clock later.",
]


def main():
    parser = argparse.ArgumentParser(description="Write the wrapper of the tile's view, or compare its port figures.")
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="write a wrapper netlist around the top")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--wrapper", required=True, help="the wrapper's module name")
    wrapper.add_argument("--out", required=True)
    check = commands.add_parser("compare", help="compare port figures of the view with a reference")
    check.add_argument("--run", action="append", required=True,
                       help="CORNER,NAME,MODE,REFERENCE,VIEW,MEANING; MODE both or pessimistic")
    check.add_argument("--tolerance", type=float, required=True, help="largest difference in ps")
    check.add_argument("--title", required=True, help="the excerpt's first line")
    check.add_argument("--excerpt", required=True)
    check.add_argument("--csv", required=True)
    args = parser.parse_args()
    try:
        if args.command == "wrapper":
            write_wrapper(args.netlist, args.top, args.wrapper, args.out)
            return 0
        return compare(args)
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL: liberty check: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
