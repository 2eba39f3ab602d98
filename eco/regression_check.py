#!/usr/bin/env python3
# Regression verdicts against expected failures

import argparse
import re
import sys
from collections import Counter
from pathlib import Path


def read_expected(path):
    expected = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#") or line[0].isspace():
            continue
        test, separator, message = line.partition(": ")
        if not separator or not message.strip():
            sys.exit(f"{path}:{number}: expected 'test: message'")
        expected.setdefault(test.strip(), []).append(message.strip())
    return expected


def read_run(path):
    if not path.exists():
        return None, [], None
    text = path.read_text(errors="replace")
    verdicts = re.findall(r"^BENCH (PASS|FAIL)$", text, re.M)
    messages = re.findall(r"^FAIL (.*)$", text, re.M)
    counts = re.findall(r"^(\d+) passed, (\d+) failed$", text, re.M)
    failed = int(counts[-1][1]) if counts else None
    return (verdicts[-1] if len(verdicts) == 1 else None), messages, failed


def main():
    parser = argparse.ArgumentParser(description="Check regression runs against expected failures")
    parser.add_argument("--expected", required=True)
    parser.add_argument("--logs", required=True, help="folder of TEST.log files")
    parser.add_argument("--times", help="file of 'TEST SECONDS' lines, each run's end from the batch's start")
    parser.add_argument("tests", nargs="+")
    args = parser.parse_args()

    expected = read_expected(args.expected)
    unknown = sorted(set(expected) - set(args.tests))
    times = {}
    if args.times and Path(args.times).exists():
        for line in Path(args.times).read_text().splitlines():
            test, seconds = line.split()
            times[test] = seconds

    # Judge every run
    print(f"{'run':<14} {'result':<8} {'wanted':<8} {'ended, s':>8}  verdict")
    problems = []
    for test in args.tests:
        verdict, messages, failed = read_run(Path(args.logs) / f"{test}.log")
        wanted = "FAIL" if test in expected else "PASS"
        notes = []
        if verdict is None:
            notes.append("no single verdict (crash, time-out or missing log)")
        elif verdict != wanted:
            notes.append(f"ended BENCH {verdict}")
        if wanted == "FAIL" and verdict == "FAIL":
            listed = Counter(expected[test])
            seen = Counter(messages)
            for message in sorted((seen - listed).elements()):
                notes.append(f"unexpected message: {message}")
            for message in sorted((listed - seen).elements()):
                notes.append(f"missing message: {message}")
            if failed != len(expected[test]):
                notes.append(f"{failed} checks failed, {len(expected[test])} expected")
        elif verdict == "FAIL":
            for message in messages[:5]:
                notes.append(f"message: {message}")
        ok = not notes
        print(f"{test:<14} {verdict or '-':<8} {wanted:<8} {times.get(test, '-'):>8}  {'ok' if ok else 'WRONG'}")
        for note in notes:
            print(f"    {note}")
        if not ok:
            problems.append(test)

    for test in unknown:
        print(f"expected entries name {test}, which is no run of the testbench")
        problems.append(test)
    if problems:
        print(f"ECO REGRESSION FAIL: {len(problems)} of {len(args.tests)} runs not as expected")
        sys.exit(1)
    print(f"ECO REGRESSION PASS: {len(args.tests)} runs as expected")


if __name__ == "__main__":
    main()
