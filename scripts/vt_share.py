#!/usr/bin/env python3
"""Threshold-voltage mix of a netlist or placed DEF."""

import argparse
import collections
import re
import sys

CELL = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL|SRAM)\b")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def cells_of(path):
    with open(path) as text:
        body = text.read()
    if path.endswith(".def"):
        start = body.find("\nCOMPONENTS")
        body = body[start:body.find("\nEND COMPONENTS", start)]
    return CELL.findall(body)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="gate netlist (.v) or placed design (.def)")
    parser.add_argument("--max-slvt", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    print(f"vt_share: reading {args.design}")
    counts = collections.Counter(vt for base, vt in cells_of(args.design) if not base.startswith(PHYSICAL))
    total = sum(counts.values())
    if total == 0:
        print("vt_share: FAIL, no standard cells found")
        return 1
    for vt in ("R", "L", "SL", "SRAM"):
        print(f"vt_share: {NAMES[vt]:5} {counts[vt]:7d} cells {100.0 * counts[vt] / total:6.2f}%")
    share = 100.0 * counts["SL"] / total
    if share > args.max_slvt:
        print(f"vt_share: FAIL, SLVT is {share:.2f}% of {total} cells, over {args.max_slvt}%")
        return 1
    print(f"vt_share: pass, SLVT is {share:.2f}% of {total} cells, at most {args.max_slvt}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
