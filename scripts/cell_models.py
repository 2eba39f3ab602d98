#!/usr/bin/env python3
# Cell models for every threshold voltage

import argparse
import re
import sys
from pathlib import Path

BLOCK = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.S | re.M)
HEADER = re.compile(r"\A(\s*//[^\n]*\n)+")


def main():
    parser = argparse.ArgumentParser(description="Copy the kit's RVT cell models under every threshold voltage's name.")
    parser.add_argument("models", nargs="+", help="the kit's RVT Verilog files")
    parser.add_argument("--vt", default="R,L,SL", help="cell name suffixes to write")
    parser.add_argument("--skip", action="append", default=[], help="a Verilog file whose modules stand in for the kit's")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Collect the modules that the bench's own models replace
    replaced = set()
    for path in args.skip:
        replaced.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))

    primitives = {}
    modules = {}
    notices = []
    for path in args.models:
        text = Path(path).read_text()
        header = HEADER.match(text)
        if header and header.group(0) not in notices:
            notices.append(header.group(0))
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(name, match.group(0))
            elif name.endswith("_R"):
                modules.setdefault(name, match.group(0))
    if not modules:
        print("FAIL: cell models: no RVT module found")
        return 1

    # Write each module once a threshold voltage, keeping the kit's notices
    suffixes = args.vt.split(",")
    written = 0
    skipped = 0
    with open(args.output, "w") as output:
        for notice in notices:
            output.write(notice + "\n")
        output.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            output.write(text + "\n\n")
        for name, text in sorted(modules.items()):
            base = name[:-2]
            for suffix in suffixes:
                renamed = f"{base}_{suffix}"
                if renamed in replaced:
                    skipped += 1
                    continue
                output.write("`celldefine\n")
                output.write(re.sub(rf"\b{name}\b", renamed, text, count=1) + "\n`endcelldefine\n\n")
                written += 1
    print(f"cell models: {written} cells for {', '.join(suffixes)} in {args.output}, {skipped} left to the bench's models")
    return 0


if __name__ == "__main__":
    sys.exit(main())
