#!/usr/bin/env python3
# AXI reset at a start verdict

import argparse
import re
import sys
from pathlib import Path

# Exit status of a run that the time limit ended
TIMED_OUT = 124

# Trials of the axi_reset_start run, two for each reset offset from -2 to 2
TRIALS = 10


def main():
    parser = argparse.ArgumentParser(description="Judge an axi_reset_start run of the patched testbench")
    parser.add_argument("log")
    parser.add_argument("--name", required=True, help="name of the run in the verdict")
    parser.add_argument("--status", required=True, type=int, help="exit status of the run")
    parser.add_argument("--seconds", required=True, type=int, help="wall time of the run")
    args = parser.parse_args()

    path = Path(args.log)
    text = path.read_text(errors="replace") if path.exists() else ""
    verdicts = re.findall(r"^BENCH (PASS|FAIL)$", text, re.M)
    failures = re.findall(r"^FAIL (.*)$", text, re.M)
    counts = re.findall(r"^(\d+) passed, (\d+) failed$", text, re.M)
    summaries = re.findall(r"^axi reset start: (\d+) trials, start at W taken in (\d+) and dropped in (\d+)$", text,
                           re.M)

    # Read the run's end
    problems = []
    if args.status == TIMED_OUT:
        problems.append("timed out")
    elif args.status != 0:
        problems.append(f"exit {args.status}")
    if len(verdicts) != 1:
        problems.append("no single bench verdict")
    if len(counts) != 1:
        problems.append("no check counts")
    verdict = verdicts[0] if len(verdicts) == 1 else None
    if verdict == "PASS" and failures:
        problems.append("FAIL lines under a passing verdict")
    if verdict != "FAIL" and len(summaries) != 1:
        problems.append("no trial summary")
    if summaries and int(summaries[0][0]) != TRIALS:
        problems.append(f"{summaries[0][0]} trials, {TRIALS} expected")
    if verdict == "FAIL":
        problems.append("the bench failed")

    # Report the verdict and the first failed checks
    result = "FAIL" if problems else "PASS"
    checks = f"{counts[0][0]} checks passed, {counts[0][1]} failed" if len(counts) == 1 else "no check counts"
    trials = (f"{summaries[0][0]} trials, {summaries[0][1]} taken, {summaries[0][2]} dropped" if summaries
              else "trials unfinished")
    print(f"{args.name}: {result}, BENCH {verdict or 'none'}, {checks}, {trials}, {args.seconds} s wall, "
          f"exit {args.status}" + (f" ({'; '.join(problems)})" if problems else ""))
    for failure in failures[:6]:
        print(f"  FAIL {failure}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
