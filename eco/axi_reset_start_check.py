#!/usr/bin/env python3
# AXI reset at a start verdict

import argparse
import re
import sys
from pathlib import Path

# Exit status of a run that the time limit ended
TIMED_OUT = 124

# Cases of the axi_reset_start run. The sweep has, for each reset of 1, 2, 3 and 8 cycles, the offsets
# E - F from -(length + 1) to 4 with offset 0 twice (8 + 9 + 10 + 15 = 42 cases), then come 6 refused
# STARTs, 6 core resets and 2 operations that end in the reset.
CASES = 56
GROUPS = 4

# Marker of a case whose START is taken at E, the edge that first samples axi_rst_n low
AT_E = "(START taken at E)"


def main():
    parser = argparse.ArgumentParser(description="Judge an axi_reset_start run of the patched testbench")
    parser.add_argument("log")
    parser.add_argument("--name", required=True, help="name of the run in the verdict")
    parser.add_argument("--want", required=True, choices=["pass", "fail"],
                        help="pass for the patched RTL, fail on the cases with a START at E for release 1.2's")
    parser.add_argument("--status", required=True, type=int, help="exit status of the run")
    parser.add_argument("--seconds", required=True, type=int, help="wall time of the run")
    args = parser.parse_args()

    path = Path(args.log)
    text = path.read_text(errors="replace") if path.exists() else ""
    verdicts = re.findall(r"^BENCH (PASS|FAIL)$", text, re.M)
    failures = re.findall(r"^FAIL (.*)$", text, re.M)
    counts = re.findall(r"^(\d+) passed, (\d+) failed$", text, re.M)
    cases = re.findall(r"^axi reset start case (\d+): (PASS|FAIL), (\d+) of (\d+) checks failed, (.*)$", text, re.M)
    groups = re.findall(r"^axi reset start, (.*): (\d+) cases, (\d+) failed$", text, re.M)
    summaries = re.findall(r"^axi reset start: (\d+) cases in (\d+) groups, (\d+) failed, START taken at E in (\d+), "
                           r"(\d+) cycles$", text, re.M)

    # Read the run's end
    problems = []
    if not path.exists():
        problems.append("no log")
    if args.status == TIMED_OUT:
        problems.append("timed out")
    elif args.status != 0:
        problems.append(f"exit {args.status}")
    if len(verdicts) != 1:
        problems.append("no single bench verdict")
    if len(counts) != 1:
        problems.append("no check counts")
    if len(summaries) != 1:
        problems.append("no single case summary")
    verdict = verdicts[0] if len(verdicts) == 1 else None
    checks_failed = int(counts[0][1]) if len(counts) == 1 else None

    # Hold the case lines to the summary
    numbers = [int(case[0]) for case in cases]
    failed_cases = [case for case in cases if case[1] == "FAIL"]
    if summaries:
        total, group_count, failed_count, at_e = (int(value) for value in summaries[0][:4])
        if total != CASES or group_count != GROUPS:
            problems.append(f"{total} cases in {group_count} groups, {CASES} in {GROUPS} expected")
        if numbers != list(range(CASES)):
            problems.append(f"{len(cases)} case lines, not cases 0 to {CASES - 1} in turn")
        if len(groups) != GROUPS or sum(int(group[1]) for group in groups) != total:
            problems.append("group lines disagree with the summary")
        if failed_count != len(failed_cases) or sum(int(group[2]) for group in groups) != failed_count:
            problems.append("failed cases disagree with the summary")
        if at_e != sum(case[4].endswith(AT_E) for case in cases):
            problems.append("cases with a START at E disagree with the summary")
    for case in cases:
        if (case[1] == "FAIL") != (int(case[2]) > 0):
            problems.append(f"case {case[0]} gives {case[1]} with {case[2]} failed checks")

    # Hold the run to what it must show
    if not problems and args.want == "pass":
        if verdict != "PASS" or failed_cases or failures or checks_failed != 0:
            problems.append("the bench failed")
    if not problems and args.want == "fail":
        if verdict != "FAIL":
            problems.append("the bench passed")
        if not failed_cases:
            problems.append("no failed case")
        elif any(not case[4].endswith(AT_E) for case in failed_cases):
            problems.append("failed cases other than a START at E")
        if sum(int(case[2]) for case in cases) != checks_failed:
            problems.append("failed checks outside the cases")

    result = "FAIL" if problems else "PASS"
    wanted = "bench pass" if args.want == "pass" else "bench fail on a START at E"
    found = (f"{summaries[0][0]} cases, {summaries[0][2]} failed ({', '.join(case[0] for case in failed_cases) or 'none'})"
             if summaries else "cases unfinished")
    checks = f"{counts[0][0]} checks passed, {counts[0][1]} failed" if len(counts) == 1 else "no check counts"
    print(f"{args.name}: {result}, {wanted} wanted, BENCH {verdict or 'none'}, {checks}, {found}, "
          f"{args.seconds} s wall, exit {args.status}" + (f" ({'; '.join(problems)})" if problems else ""))
    for case in failed_cases[:6]:
        print(f"  case {case[0]}: {case[4]}, {case[2]} of {case[3]} checks failed")
    for failure in failures[:6]:
        print(f"  FAIL {failure}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
