#!/usr/bin/env python3
"""Floorplan, threshold-voltage, clock and drop-share targets."""

import argparse
import hashlib
import json
import math
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import vt_share  # noqa: E402

# Targets
# The lane floorplan gives no range for "about twice as wide as deep", so the floorplan check's
# 1.6 to 2.4 is taken. Its utilization band of 50 to 60% stands for 53%, since the core keeps its width
# whatever the netlist.
SLVT_LIMIT = 32.0
ASPECT_RANGE = (1.6, 2.4)
UTILIZATION_RANGE = (50.0, 60.0)
CHANNEL_LIMIT = 12.0
LANE_COUNT = 8
DROP_LIMIT = 2.5

# Release 1.1's targets for the top. Its power counts from release 1.0.1's sign-off run of the tile
# on SpMV at the typical corner: 14.536 mW internal, 12.359 mW switching and 0.208 mW leakage.
SPREAD_LIMIT = 60.0
TAP_LIMIT = 20.0
HOLD_BUFFER_LIMIT = 3000
TOP_CELL_LIMIT = 45000
TOP_POWER_BEFORE = 27.103
TOP_POWER_SAVING = 15.0
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Tile sizes as the tile floorplan derives them, in nm
CHANNEL_AIM = 10000
COLUMN_STEP = 432
SPINE_HEIGHT = 95040
PIN_LENGTH = 480

# DEF placements and pin shapes
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MYR90", "FE": "MXR90"}
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
BOX = re.compile(r"\+ LAYER (\w+)(?: \+ \w+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


class InputError(Exception):
    pass


def read_def(path):
    """Die, rows, components and pins of a DEF, stopping once both sections are read."""
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    print(f"targets: reading {path}", flush=True)
    layout = {"units": None, "die": None, "rows": [], "components": [], "pins": []}
    section = None
    statement = ""
    done = set()
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    corners = [int(value) for value in re.findall(r"-?\d+", line)]
                    layout["die"] = tuple(corners[:4])
                elif words[0] == "ROW":
                    layout["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END":
                done.add(section)
                section = None
                if done == {"COMPONENTS", "PINS"}:
                    break
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            if section == "COMPONENTS":
                layout["components"].append(component_of(statement))
            else:
                layout["pins"].append(pin_of(statement))
            statement = ""
    if layout["units"] is None or layout["die"] is None or "COMPONENTS" not in done:
        raise InputError(f"{path} has no units, die area or components")
    return layout


def component_of(statement):
    words = statement.split()
    placement = PLACEMENT.search(statement)
    if placement is None:
        return {"name": words[1], "master": words[2], "x": None, "y": None, "orient": None}
    x, y, orient = placement.groups()
    return {"name": words[1], "master": words[2], "x": int(x), "y": int(y), "orient": orient}


def pin_of(statement):
    """Each port's boxes moved to the port's placement, in DEF coordinates."""
    use = re.search(r"\+ USE (\w+)", statement)
    boxes = []
    for port in re.split(r"\+ PORT\b", statement):
        placement = PLACEMENT.search(port)
        if placement is None:
            continue
        x, y, orient = int(placement[1]), int(placement[2]), placement[3]
        for layer, *corners in BOX.findall(port):
            xs, ys = [], []
            for cx, cy in ((int(corners[0]), int(corners[1])), (int(corners[2]), int(corners[3]))):
                tx, ty = rotate(cx, cy, orient)
                xs.append(x + tx)
                ys.append(y + ty)
            boxes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return {"name": statement.split()[1], "use": use[1] if use else "SIGNAL", "boxes": boxes}


def rotate(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orient]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"{path} is missing")
        print(f"targets: reading {path}", flush=True)
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    if not sizes:
        raise InputError("no macro sizes in " + " ".join(paths))
    return sizes


def core_of(layout):
    """Bounding box of the rows, with the row height taken from their pitch."""
    rows = layout["rows"]
    if len(rows) < 2:
        raise InputError("too few rows to find the core")
    heights = sorted({abs(a[1] - b[1]) for a, b in zip(rows, rows[1:])} - {0})
    if not heights:
        raise InputError("rows of one height only")
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[3] for row in rows), max(row[1] for row in rows) + heights[0])


def cell_area(components, sizes, twins=False):
    """Area in um2 of cells and macros, without taps, fillers and decaps."""
    area = 0.0
    for component in components:
        master = component["master"]
        if master.startswith(vt_share.PHYSICAL):
            continue

        # Count a flop as its scan twin, since the flow swaps them before placement
        if twins and master.startswith("DFFHQNx"):
            master = "SDFH" + master[len("DFFHQN"):]
        if master not in sizes:
            raise InputError(f"no LEF size for {master}")
        width, height = sizes[master]
        area += width * height
    return area


def slvt_share(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    print(f"targets: counting threshold voltages in {path}", flush=True)
    counts = {}
    for base, vt in vt_share.cells_of(path):
        if not base.startswith(vt_share.PHYSICAL):
            counts[vt] = counts.get(vt, 0) + 1
    total = sum(counts.values())
    if total == 0:
        raise InputError(f"no standard cells in {path}")
    return 100.0 * counts.get("SL", 0) / total, total


def read_lines(path, pattern):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    print(f"targets: reading {path}", flush=True)
    with open(path) as text:
        return [line.rstrip("\n") for line in text if re.search(pattern, line)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-def", default="build/lane/final/trsv_lane.def", help="routed lane")
    parser.add_argument("--lane-floorplan-def", default="build/lane/1_floorplan.def", help="lane at the floorplan stage")
    parser.add_argument("--lane-lef", default="build/lane/views/trsv_lane.lef", help="lane abstract")
    parser.add_argument("--lane-logs", default="build/lane/logs", help="folder of the lane's tree_CORNER.log")
    parser.add_argument("--tile-def", default="build/tile/final/trsv_tile.def", help="routed tile")
    parser.add_argument("--tile-log", default="build/tile/logs/13_eco.log", help="log with the tile's clock check")
    parser.add_argument("--tile-report", default="build/signoff/trsv_tile/report.json",
                        help="the tile's sign-off report, for the top's power")
    parser.add_argument("--spec", default="doc/spec.rst", help="specification, for the drop shares")
    parser.add_argument("--limits", nargs=2, default=["signoff/trsv_lane.limits.toml", "signoff/trsv_tile.limits.toml"],
                        metavar=("LANE", "TILE"), help="sign-off limits of the lane and the tile")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEFs that the flow reads")
    args = parser.parse_args()

    results = []

    def report(target, figure, source, passed):
        status = passed if isinstance(passed, str) else ("PASS" if passed else "FAIL")
        results.append(status)
        print(f"{target:<28} {figure:<72} {source:<40} {status}", flush=True)

    # Check the SLVT share at each level
    for level, path in (("lane", args.lane_def), ("tile, top cells", args.tile_def)):
        target = f"SLVT share, {level}"
        try:
            share, total = slvt_share(path)
            report(target, f"{share:.2f}% of {total} cells, at most {SLVT_LIMIT:.0f}%", path, share <= SLVT_LIMIT)
        except (InputError, OSError) as error:
            report(target, str(error), path, False)

    # Measure the lane outline and its starting utilization
    lane_floorplan = None
    try:
        sizes = read_lef_sizes(args.lef)
        lane_floorplan = read_def(args.lane_floorplan_def)
        dbu = lane_floorplan["units"]
        x0, y0, x1, y1 = lane_floorplan["die"]
        aspect = (x1 - x0) / (y1 - y0)
        report("lane aspect", f"{(x1 - x0) / dbu:.3f} x {(y1 - y0) / dbu:.3f} um, {aspect:.2f}, "
               f"within {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}", args.lane_floorplan_def,
               ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1])

        cx0, cy0, cx1, cy1 = core_of(lane_floorplan)
        core_area = (cx1 - cx0) * (cy1 - cy0) / dbu / dbu
        area = cell_area(lane_floorplan["components"], sizes, twins=True)
        utilization = 100.0 * area / core_area
        report("lane starting utilization", f"{utilization:.1f}%, {area:.1f} of {core_area:.1f} um2 core, "
               f"within {UTILIZATION_RANGE[0]:.0f} to {UTILIZATION_RANGE[1]:.0f}%", args.lane_floorplan_def,
               UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1])
    except (InputError, OSError, ValueError, IndexError) as error:
        report("lane outline", str(error), args.lane_floorplan_def, False)

    # Report the routed lane's utilization on the same core
    try:
        if lane_floorplan is None:
            raise InputError("no floorplan core to measure against")
        lane = read_def(args.lane_def)
        area = cell_area(lane["components"], sizes)
        report("lane final utilization", f"{100.0 * area / core_area:.1f}%, {area:.1f} um2 without taps, fill "
               "and decaps", args.lane_def, "INFO")
    except (InputError, OSError, ValueError) as error:
        report("lane final utilization", str(error), args.lane_def, False)

    # Place the lanes of the tile
    try:
        lane_sizes = read_lef_sizes([args.lane_lef])
        if len(lane_sizes) != 1:
            raise InputError(f"{args.lane_lef} holds {len(lane_sizes)} macros, not one lane")
        lane_master, (lane_width, lane_height) = next(iter(lane_sizes.items()))
        tile = read_def(args.tile_def)
        dbu = tile["units"]
        width = round(lane_width * dbu)
        height = round(lane_height * dbu)
        lanes = [component for component in tile["components"] if component["master"] == lane_master]
        report("lane instances", f"{len(lanes)} of {lane_master}, {LANE_COUNT} planned", args.tile_def,
               len(lanes) == LANE_COUNT)
        if not lanes or any(component["x"] is None for component in lanes):
            raise InputError("lane instances missing or unplaced")

        # Sort the lanes into the two rows, west to east
        rows = sorted({component["y"] for component in lanes})
        lower = sorted((c for c in lanes if c["y"] == rows[0]), key=lambda c: c["x"])
        upper = sorted((c for c in lanes if c["y"] == rows[-1]), key=lambda c: c["x"])
        wrong = [c for c in lower if c["orient"] != "N"] + [c for c in upper if c["orient"] != "FS"]
        wrong = [f"{c['name']} {ORIENTATIONS.get(c['orient'], c['orient'])}" for c in wrong]
        indices = [re.search(r"(\d+)", c["name"]) for c in lower + upper]
        indices = [int(match[1]) if match else -1 for match in indices]
        placed = len(rows) == 2 and len(lower) == len(upper) == LANE_COUNT // 2 and not wrong
        report("lane rows and orientations", f"{len(lower)} R0 below, {len(upper)} MX above, lanes "
               f"{' '.join(map(str, indices))} west to east" + (f", wrong: {', '.join(wrong)}" if wrong else ""),
               args.tile_def, placed and indices == list(range(LANE_COUNT)))

        # Measure the channels between neighbouring lanes
        channels = [(b["x"] - a["x"] - width) / dbu for row in (lower, upper) for a, b in zip(row, row[1:])]
        if not channels:
            raise InputError("no two lanes side by side")
        report("channels between lanes", f"{min(channels):.3f} to {max(channels):.3f} um, "
               f"at most {CHANNEL_LIMIT:.0f} um", args.tile_def,
               min(channels) >= 0 and max(channels) <= CHANNEL_LIMIT)

        # Derive the die from the lane outline as the tile floorplan does
        pitch = math.ceil((width + CHANNEL_AIM) / COLUMN_STEP) * COLUMN_STEP
        expected = (0, 0, 3 * pitch + width, 2 * height + SPINE_HEIGHT)
        die = tile["die"]
        report("tile die", f"{(die[2] - die[0]) / dbu:.3f} x {(die[3] - die[1]) / dbu:.3f} um, derived "
               f"{expected[2] / dbu:.3f} x {expected[3] / dbu:.3f} um", args.tile_def, die == expected)

        # Hold every signal pin to the west end of the spine
        spine = (rows[0] + height, rows[-1])
        signals = [pin for pin in tile["pins"] if pin["use"] not in ("POWER", "GROUND")]
        astray = [pin["name"] for pin in signals if not pin["boxes"] or any(
            box[1] != die[0] or box[3] - die[0] > PIN_LENGTH or box[2] < spine[0] or box[4] > spine[1]
            for box in pin["boxes"])]
        deepest = max((box[3] - die[0] for pin in signals for box in pin["boxes"]), default=0) / dbu
        report("tile ports at the west end", f"{len(signals) - len(astray)} of {len(signals)} on the west edge "
               f"within the spine, {deepest:.2f} um deep at most" + (f", astray: {', '.join(astray[:3])}"
                                                                     if astray else ""),
               args.tile_def, bool(signals) and not astray)
    except (InputError, OSError, ValueError, IndexError) as error:
        report("tile floorplan", str(error), args.tile_def, False)

    # Read the lane's clock tree at each corner
    for corner in ("slow", "fast", "typical"):
        path = os.path.join(args.lane_logs, f"tree_{corner}.log")
        target = f"lane clock, {corner}"
        try:
            lines = read_lines(path, r"^(tree |FAIL)")
            tree = [re.search(rf"^tree {corner}: (\d+) flops, arrival ([\d.]+) to ([\d.]+) ps, mean ([\d.]+) ps, "
                              r"skew ([\d.]+) ps", line) for line in lines]
            tree = [match for match in tree if match]
            failed = [line for line in lines if "FAIL" in line]
            if len(tree) != 1 or f"tree check {corner}: passed" not in lines:
                raise InputError("no tree line or no passed line")

            # Treat a tree check older than the layout as no check of it
            stale = os.path.getmtime(path) < os.path.getmtime(args.lane_def)
            flops, early, late, mean, skew = tree[0].groups()
            report(target, f"mean {mean} ps, spread {skew} ps ({early} to {late}) over {flops} flops"
                   + (", older than the layout" if stale else ""), path, not failed and not stale)
        except (InputError, OSError) as error:
            report(target, str(error), path, False)

    # Read the tile's clock check after routing
    try:
        lines = read_lines(args.tile_log, r"^clock check:")
        if not lines:
            raise InputError("no clock check lines")

        # Take a log newer than the layout for a route that has not reached it
        if os.path.getmtime(args.tile_log) > os.path.getmtime(args.tile_def):
            raise InputError("log newer than the layout, which is from an earlier route")
        for corner in ("slow", "fast"):
            every = [re.search(rf"^clock check: {corner}, (\d+) registers, mean ([\d.]+) ps, ([\d.]+) to ([\d.]+) ps$",
                               line) for line in lines]
            port = [re.search(rf"^clock check: {corner}, (\d+) port registers, mean ([\d.]+) ps, .*, ([\d.]+) ps "
                              r"from the mean of all$", line) for line in lines]
            every = [match for match in every if match]
            port = [match for match in port if match]
            if len(every) != 1 or len(port) != 1:
                raise InputError(f"no {corner} clock check lines")
            count, mean, early, late = every[0].groups()
            report(f"tile clock, {corner}", f"mean {mean} ps ({early} to {late}), {count} registers, "
                   f"ports {port[0][2]} ps, {port[0][3]} ps off", args.tile_log, True)
            spread = [re.search(rf"^clock check: {corner}, top registers from ([\d.]+) to ([\d.]+) ps, ([\d.]+) ps apart$",
                                line) for line in lines]
            taps = [re.search(rf"^clock check: {corner}, taps at ([\d., ]+) ps, ([\d.]+) ps apart$", line)
                    for line in lines]
            spread = [match for match in spread if match]
            taps = [match for match in taps if match]
            if len(spread) != 1 or len(taps) != 1:
                raise InputError(f"no {corner} spread or tap lines")
            apart = float(spread[0][3])
            report(f"top register spread, {corner}", f"{apart:.1f} ps ({spread[0][1]} to {spread[0][2]})"
                   + (f", at most {SPREAD_LIMIT:.0f} ps" if corner == "slow" else ""), args.tile_log,
                   apart <= SPREAD_LIMIT if corner == "slow" else "INFO")
            apart = float(taps[0][2])
            report(f"H-tree taps, {corner}", f"{apart:.1f} ps apart ({taps[0][1]}), at most {TAP_LIMIT:.0f} ps",
                   args.tile_log, apart <= TAP_LIMIT)
        failed = [line for line in lines if "FAIL" in line]
        summary = [line for line in lines if re.fullmatch(r"clock check: \d+ failed", line)]
        if len(summary) != 1:
            raise InputError("no clock check summary line")
        report("tile clock checks", summary[0][len("clock check: "):], args.tile_log,
               not failed and summary[0] == "clock check: 0 failed")
    except (InputError, OSError) as error:
        report("tile clock", str(error), args.tile_log, False)

    # Count the top's cells and hold buffers
    try:
        tile = read_def(args.tile_def)
        cells = [c for c in tile["components"] if c["master"] != lane_master and not PHYSICAL.match(c["master"])]
        holds = [c for c in cells if re.fullmatch(r"hold\d+", c["name"].replace("\\", ""))]
        report("top placed cells", f"{len(cells)}, without lanes, fill, decaps and taps, at most {TOP_CELL_LIMIT}",
               args.tile_def, bool(cells) and len(cells) <= TOP_CELL_LIMIT)
        report("top hold buffers", f"{len(holds)}, at most {HOLD_BUFFER_LIMIT}", args.tile_def,
               bool(cells) and len(holds) <= HOLD_BUFFER_LIMIT)
    except (InputError, OSError, ValueError, NameError) as error:
        report("top cells", str(error), args.tile_def, False)

    # Take the top's own power from the tile's sign-off run of this very layout
    try:
        if not os.path.isfile(args.tile_report):
            raise InputError(f"{args.tile_report} is missing")
        print(f"targets: reading {args.tile_report}", flush=True)
        with open(args.tile_report) as stream:
            text = stream.read()
        with open(args.tile_def, "rb") as layout:
            checksum = hashlib.sha256(layout.read()).hexdigest()
        if f'"{checksum}"' not in text:
            raise InputError(f"the report is not of {args.tile_def}")
        figures = json.loads(text)["figures"]
        top = sum(figures[f"{kind}_power_mw"] for kind in ("internal", "switching", "leakage"))
        saving = 100.0 * (1.0 - top / TOP_POWER_BEFORE)
        report("top power, SpMV, typical", f"{top:.2f} mW, clock {figures['clock_power_mw']:.2f} mW, "
               f"{saving:.1f}% under {TOP_POWER_BEFORE} mW, at least {TOP_POWER_SAVING:.0f}%", args.tile_report,
               saving >= TOP_POWER_SAVING)
    except (InputError, OSError, KeyError, ValueError) as error:
        report("top power", str(error), args.tile_report, False)

    # Split the drop between the levels
    try:
        lines = read_lines(args.spec, r".")
        text = " ".join(" ".join(lines).split())
        split = re.search(r"static IR drop is limited to ([\d.]+)% a rail, shared as ([\d.]+)% in the lane "
                          r"and ([\d.]+)% in the top", text)
        if split is None:
            raise InputError("no drop split in the specification")
        total, lane_share, top_share = (float(value) for value in split.groups())
        limits = []
        for path in args.limits:
            print(f"targets: reading {path}", flush=True)
            with open(path, "rb") as settings:
                limits.append(float(tomllib.load(settings)["limits"]["ir_drop_pct"]))
        agreed = limits == [lane_share, top_share] and total == DROP_LIMIT
        report("IR drop split", f"lane {lane_share}% + top {top_share}% = {lane_share + top_share}%, "
               f"at most {DROP_LIMIT}%, limits {limits[0]}% and {limits[1]}%", args.spec,
               agreed and lane_share + top_share <= DROP_LIMIT)
    except (InputError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        report("IR drop split", str(error), args.spec, False)

    failures = results.count("FAIL")
    if failures:
        print(f"targets: FAIL, {failures} of {len(results)} lines failed")
        return 1
    print(f"targets: pass, {len(results) - results.count('INFO')} targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
