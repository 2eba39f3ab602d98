#!/usr/bin/env python3
# Lane port budgets against flat timing

import argparse
import csv
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

SECTIONS = ("lane_reference", "tile_clock_mean", "worst", "clock_mean", "lane_ports")
WORST_KEYS = ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "sram_hold_wns")
HEADER_KEYS = ("unit_ns", "mode", "corner", "parasitics", "clocks")
TOLERANCE_NS = 0.0005


class ReportError(Exception):
    pass


def number(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number") from None


def read_report(path):
    header = {}
    sections = {}
    current = None
    for row, line in enumerate(Path(path).read_text().splitlines(), 1):
        where = f"{path}:{row}"
        words = line.split()
        if not words:
            continue
        if words[0] == "section" and len(words) == 2:
            if current is not None or words[1] in sections:
                raise ReportError(f"{where}: section {words[1]} opens out of place")
            current = words[1]
            sections[current] = []
        elif words[0] == "end" and len(words) == 2:
            if current != words[1]:
                raise ReportError(f"{where}: end of {words[1]} outside it")
            current = None
        elif current is not None:
            sections[current].append((where, words))
        elif words[0] in HEADER_KEYS and len(words) == 2:
            header[words[0]] = words[1]
        else:
            raise ReportError(f"{where}: unread line '{line}'")
    if current is not None:
        raise ReportError(f"{path}: section {current} never ends")
    for key in HEADER_KEYS:
        if key not in header:
            raise ReportError(f"{path}: no '{key}' line")
    for name in SECTIONS:
        if name not in sections or not sections[name]:
            raise ReportError(f"{path}: section {name} is missing or empty")
    scale = number(header["unit_ns"], f"{path}: unit_ns")

    def figures(where, words):
        return [None if value is None else value * scale for value in (number(word, where) for word in words)]

    report = {"header": header, "reference": {}, "tile_means": {}, "worst": {}, "means": {}, "ports": {}}
    for where, words in sections["lane_reference"]:
        if len(words) != 8 or words[1] not in ("input", "output"):
            raise ReportError(f"{where}: a reference line needs a port, a direction and six figures")
        report["reference"][words[0]] = (words[1], figures(where, words[2:]))
    for where, words in sections["tile_clock_mean"]:
        if len(words) != 5:
            raise ReportError(f"{where}: a tile clock line needs a clock, two means, a count and a register")
        top_mean, all_mean = figures(where, words[1:3])
        if header.get("clocks") == "propagated" and (top_mean is None or all_mean is None):
            raise ReportError(f"{where}: {words[0]} has no mean on a propagated clock")
        report["tile_means"][words[0]] = (top_mean, all_mean, words[3], words[4])
    for where, words in sections["worst"]:
        if len(words) == 2 and words[0] == "sram_hold_pin":
            report["sram_hold_pin"] = words[1]
            continue
        if len(words) != 2 or words[0] not in WORST_KEYS:
            raise ReportError(f"{where}: unknown worst-path line")
        value = figures(where, words[1:])[0]
        if value is None:
            raise ReportError(f"{where}: {words[0]} has no value")
        report["worst"][words[0]] = value
    for key in WORST_KEYS:
        if key not in report["worst"]:
            raise ReportError(f"{path}: no {key} in section worst")
    if "sram_hold_pin" not in report:
        raise ReportError(f"{path}: no sram_hold_pin in section worst")
    for where, words in sections["clock_mean"]:
        if len(words) != 2:
            raise ReportError(f"{where}: a clock mean line needs a lane and a time")
        report["means"][words[0]] = figures(where, words[1:])[0]
    for where, words in sections["lane_ports"]:
        if len(words) != 9:
            raise ReportError(f"{where}: a port line needs a lane, a port, a direction and six figures")
        lane, port, direction = words[:3]
        if lane not in report["means"]:
            raise ReportError(f"{where}: lane {lane} has no clock mean")
        if port not in report["reference"] or report["reference"][port][0] != direction:
            raise ReportError(f"{where}: {port} ({direction}) is no port of the lane alone")
        report["ports"][(lane, port)] = figures(where, words[3:])
    for lane in report["means"]:
        missing = [port for port in report["reference"] if (lane, port) not in report["ports"]]
        if missing:
            raise ReportError(f"{path}: {lane} lacks {len(missing)} ports, {missing[0]} first")
    return report


def budget_for(entries, port, direction, mode):
    base = re.sub(r"\[\d+\]$", "", port)
    low = high = None
    for entry in entries:
        if entry["_direction"] != direction or mode not in entry.get("modes", [mode]):
            continue
        if not (fnmatch.fnmatchcase(base, entry["name"]) or fnmatch.fnmatchcase(port, entry["name"])):
            continue
        key = "input_ns" if entry["_direction"] == "input" else "output_ns"
        if key not in entry:
            continue
        low = entry[key][0] if low is None else min(low, entry[key][0])
        high = entry[key][1] if high is None else max(high, entry[key][1])
    return low, high


def judge_port(report, port, direction, budget):
    """Return the worst flat figures of one port bit over every lane."""
    low, high = budget
    reference = report["reference"][port][1]
    ref_late, ref_early, ref_required, ref_required_early = reference[:4]
    result = {"setup": None, "hold": None, "extreme": None, "high": None, "low": None, "lane": "", "note": ""}

    def keep(key, value, worse, lane=None):
        if value is None:
            return
        if result[key] is None or worse(value, result[key]):
            result[key] = value
            if lane is not None:
                result["lane"] = lane

    for lane in report["means"]:
        late, early, required, required_early, setup, hold = report["ports"][(lane, port)]
        keep("setup", setup, lambda a, b: a < b)
        keep("hold", hold, lambda a, b: a < b)
        if direction == "input":
            keep("extreme", late, lambda a, b: a > b)
            if late is not None:
                keep("high", high + late - ref_late if ref_late is not None else late, lambda a, b: a > b, lane)
            if early is not None:
                keep("low", low + early - ref_early if ref_early is not None else early, lambda a, b: a < b)
            if ref_late is None and late is not None:
                result["note"] = "not timed in the lane alone, arrival taken as the delay"
        else:
            keep("extreme", required, lambda a, b: a < b)
            if required is not None:
                if ref_required is None:
                    result["note"] = "not timed in the lane alone"
                else:
                    keep("high", high + ref_required - required, lambda a, b: a > b, lane)
            if required_early is not None and ref_required_early is not None:
                keep("low", low + ref_required_early - required_early, lambda a, b: a < b)
    return result


def status_of(result, direction, budget):
    low, high = budget
    if result["note"] == "not timed in the lane alone" and direction == "output":
        return "FAIL no reference"
    if result["high"] is None and result["low"] is None:
        return "untimed"
    if result["high"] is not None and result["high"] > high + TOLERANCE_NS:
        return "FAIL over budget"
    if result["low"] is not None and result["low"] < low - TOLERANCE_NS:
        return "FAIL under budget"
    return "inside"


def show(value):
    return "" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Check the lane ports' flat figures against the lane's budget.")
    parser.add_argument("reports", nargs="+", help="raw flat timing reports, one a mode and corner")
    parser.add_argument("--budget", required=True, help="the lane's budget TOML")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    try:
        entries = []
        for entry in tomllib.loads(Path(args.budget).read_text()).get("timing", {}).get("port", []):
            for direction in ("input", "output"):
                entries.append(dict(entry, _direction=direction))
        if not entries:
            raise ReportError(f"{args.budget} holds no [[timing.port]] entry")
        reports = [read_report(path) for path in args.reports]
    except (ReportError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: port budget: {error}")
        return 1

    failures = 0
    rows = []
    lines = []
    summary = {}
    for report in reports:
        header = report["header"]
        mode, corner = header["mode"], header["corner"]
        worst = report["worst"]
        lines.append(f"{mode} mode, {corner} corner, parasitics {header['parasitics'].replace('_', ' ')}, "
                     f"clocks {header['clocks']}")
        for clock, (top_mean, all_mean, count, pin) in sorted(report["tile_means"].items()):
            if top_mean is not None:
                lines.append(f"  tile budgets on {clock} count from {top_mean:.3f} ns, the mean over {count} top registers "
                             f"({all_mean:.3f} ns with the lanes'), at {pin}")
        lines.append(f"  setup WNS {worst['setup_wns']:.3f} ns, TNS {worst['setup_tns']:.3f} ns; "
                     f"hold WNS {worst['hold_wns']:.3f} ns, TNS {worst['hold_tns']:.3f} ns")
        lines.append(f"  worst hold slack at an SRAM input {worst['sram_hold_wns']:.3f} ns, at {report['sram_hold_pin']}")
        if worst["sram_hold_wns"] < 0:
            lines.append(f"  FAIL: hold at an SRAM input misses by {-worst['sram_hold_wns']:.3f} ns")
            failures += 1
        for kind in ("setup", "hold"):
            if worst[f"{kind}_wns"] < 0:
                lines.append(f"  FAIL: flat {kind} misses by {-worst[f'{kind}_wns']:.3f} ns")
                failures += 1
        for port, (direction, _) in sorted(report["reference"].items()):
            budget = budget_for(entries, port, direction, mode)
            if None in budget:
                lines.append(f"  FAIL: {port} has no budget in {mode} mode")
                failures += 1
                continue
            result = judge_port(report, port, direction, budget)
            status = status_of(result, direction, budget)
            rows.append([mode, corner, port, direction, result["lane"], show(result["setup"]), show(result["hold"]),
                         show(result["extreme"]), show(result["high"]), f"{budget[1]:.3f}", show(result["low"]),
                         f"{budget[0]:.3f}", status, result["note"]])
            group = summary.setdefault((mode, re.sub(r"\[\d+\]$", "", port), direction),
                                       {"setup": None, "hold": None, "high": None, "low": None, "bits": set(),
                                        "failed": 0, "untimed": 0, "budget": budget, "lane": ""})
            group["bits"].add(port)
            group["runs"] = group.get("runs", 0) + 1
            group["failed"] += status.startswith("FAIL")
            group["untimed"] += status == "untimed"
            for key, worse in (("setup", min), ("hold", min), ("high", max), ("low", min)):
                if result[key] is not None:
                    previous = group[key]
                    group[key] = result[key] if previous is None else worse(previous, result[key])
                    if key == "high" and group[key] == result[key]:
                        group["lane"] = result["lane"]
            if status.startswith("FAIL"):
                failures += 1
        lines.append("")

    # Write the table of every bit, and the short one of every port
    Path(args.csv).parent.mkdir(parents=True, exist_ok=True)
    with open(args.csv, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["mode", "corner", "port", "direction", "worst_lane", "setup_slack_ns", "hold_slack_ns",
                         "arrival_or_required_ns", "flat_max_ns", "budget_max_ns", "flat_min_ns", "budget_min_ns",
                         "status", "note"])
        writer.writerows(rows)

    lines.append("Lane ports, worst over bits, lanes and corners. Flat max and min are the outside delays that")
    lines.append("the lane would have seen alone for the same arrival or required time at its boundary cell.")
    lines.append("A failing port shows its failing bits over the bits of both corners.")
    lines.append("")
    lines.append(f"{'mode':6} {'port':16} {'dir':6} {'bits':>4} {'setup':>8} {'hold':>8} "
                 f"{'max':>7} {'budget':>7} {'min':>7} {'budget':>7}  {'lane':18} status")
    for (mode, port, direction), group in sorted(summary.items()):
        low, high = group["budget"]
        if group["failed"]:
            status = f"FAIL {group['failed']}/{group['runs']}"
        elif group["untimed"] == group["runs"]:
            status = "untimed"
        else:
            status = "inside"
        lines.append(f"{mode:6} {port:16} {direction:6} {len(group['bits']):>4} {show(group['setup']):>8} "
                     f"{show(group['hold']):>8} {show(group['high']):>7} {high:>7.3f} {show(group['low']):>7} "
                     f"{low:>7.3f}  {group['lane']:18} {status}")
    verdict = "PASS" if failures == 0 else "FAIL"
    lines.append("")
    lines.append(f"{verdict}: flat timing and lane port budgets, {failures} failures in {len(reports)} reports")
    Path(args.table).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"port budget: wrote {args.csv} and {args.table}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
