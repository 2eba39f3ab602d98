#!/usr/bin/env python3
# Level count verdict

import argparse
import re
import sys
from pathlib import Path

# Exit status of a run that the time limit ended
TIMED_OUT = 124


def main():
    parser = argparse.ArgumentParser(description="Judge a level_count run of the patched testbench")
    parser.add_argument("log")
    parser.add_argument("--name", required=True, help="name of the run in the verdict")
    parser.add_argument("--want", required=True, choices=["pass", "fail"],
                        help="pass for the patched RTL, fail on LEVEL_COUNT for the mutant")
    parser.add_argument("--status", required=True, type=int, help="exit status of the run")
    parser.add_argument("--seconds", required=True, type=int, help="wall time of the run")
    args = parser.parse_args()

    path = Path(args.log)
    text = path.read_text(errors="replace") if path.exists() else ""
    verdicts = re.findall(r"^BENCH (PASS|FAIL)$", text, re.M)
    failures = re.findall(r"^FAIL (.*)$", text, re.M)
    counts = re.findall(r"^level count: LEVEL_COUNT (\d+) of (\d+), .* at cycle (\d+)$", text, re.M)

    # Read the run's end
    problems = []
    if args.status == TIMED_OUT:
        problems.append("timed out")
    if len(verdicts) != 1:
        problems.append("no single bench verdict")
    if len(counts) != 1:
        problems.append("no final LEVEL_COUNT line")
    verdict = verdicts[0] if len(verdicts) == 1 else None
    level_count, barriers, cycles = (int(value) for value in counts[0]) if len(counts) == 1 else (None, None, None)

    # Hold the run to what it must show
    if not problems and args.want == "pass":
        if args.status != 0:
            problems.append(f"exit {args.status}")
        if verdict != "PASS":
            problems.append("the bench failed")
        if level_count != barriers:
            problems.append("LEVEL_COUNT wrong")
    if not problems and args.want == "fail":
        if args.status not in (0, 1):
            problems.append(f"exit {args.status}")
        if verdict != "FAIL":
            problems.append("the bench passed")
        if level_count == barriers:
            problems.append("LEVEL_COUNT right")
        if not failures:
            problems.append("no failed check")
        elif any("LEVEL_COUNT" not in failure for failure in failures):
            problems.append("failed checks other than LEVEL_COUNT")

    result = "FAIL" if problems else "PASS"
    wanted = "bench pass" if args.want == "pass" else "bench fail on LEVEL_COUNT"
    figures = f"LEVEL_COUNT {level_count} of {barriers}, {cycles} cycles" if counts else "no figures"
    print(f"{args.name}: {result}, {wanted} wanted, BENCH {verdict or 'none'}, {figures}, "
          f"{args.seconds} s wall, exit {args.status}" + (f" ({'; '.join(problems)})" if problems else ""))
    for failure in failures[:4]:
        print(f"  FAIL {failure}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
