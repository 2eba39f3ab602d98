#!/usr/bin/env python3
# Solve workloads with evenly spread columns, for the throughput sweep (make throughput)

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import make_cases  # noqa: E402


def summary(logs):
    """Print each RTL's figure at each row length, over the seeds, from logs named RTL_ROWS_SEED.log."""
    figures = {}
    failures = 0
    for log in logs:
        rtl, rows, seed = log.stem.rsplit("_", 2)
        text = log.read_text(errors="replace")
        match = re.search(r"^FIGURE solve6_nnz_per_cycle ([0-9.]+)$", text, re.M)
        if not match or "BENCH PASS" not in text:
            print(f"FAIL: {log}: no figure or no bench pass")
            failures += 1
            continue
        figures.setdefault((rtl, int(rows)), []).append((int(seed), float(match.group(1))))
    print(f"{'RTL':12} {'a row':>5} {'seeds':>5} {'lowest':>7} {'highest':>7}   each seed")
    for (rtl, rows), values in sorted(figures.items()):
        numbers = [value for _, value in sorted(values)]
        each = " ".join(f"{value:.3f}" for value in numbers)
        print(f"{rtl:12} {rows:>5} {len(numbers):>5} {min(numbers):>7.3f} {max(numbers):>7.3f}   {each}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Write solve cases of the regenerated shape at other "
                                                 "row lengths and seeds, or sum up the runs on them.")
    parser.add_argument("--per-row", type=int)
    parser.add_argument("--seed", type=int)
    parser.add_argument("--out", type=Path)
    parser.add_argument("--summary", type=Path, nargs="*")
    arguments = parser.parse_args()
    if arguments.summary is not None:
        sys.exit(1 if summary(arguments.summary) or not arguments.summary else 0)
    # The testbench names its figure after the case folder, so every case is written as solve6.
    case = make_cases.case_solve("solve6", arguments.per_row, arguments.seed)
    case.write(arguments.out)


if __name__ == "__main__":
    main()
