#!/usr/bin/env python3
# Hand-off set for chip integration

import argparse
import hashlib
import shutil
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def header_value(path, key):
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == key:
            return words[1]
    return None


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                               text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head + (" with uncommitted changes" if dirty else "")


def main():
    parser = argparse.ArgumentParser(description="Check and gather the hand-off files with their manifest.")
    parser.add_argument("--out", required=True, help="the hand-off folder, emptied first")
    parser.add_argument("--into", nargs="+", action="append", default=[], metavar=("FOLDER", "FILE"),
                        help="a folder of the hand-off and the files that go into it")
    parser.add_argument("--routed", nargs="*", default=[], help="flat timing reports that must be on routed parasitics")
    parser.add_argument("--newer", nargs="+", action="append", default=[], metavar=("LAYOUT", "FILE"),
                        help="files that must not predate the layout named first")
    args = parser.parse_args()

    failures = []
    entries = []
    names = set()

    # Check every input before anything is copied
    for folder, *sources in args.into:
        if not sources:
            failures.append(f"{folder}: no files given")
        for source in sources:
            path = Path(source)
            target = f"{folder}/{path.name}"
            if not path.is_file():
                failures.append(f"{source}: missing")
            elif path.stat().st_size == 0:
                failures.append(f"{source}: empty")
            elif target in names:
                failures.append(f"{source}: {target} is given twice")
            names.add(target)
            entries.append((target, source))
    print(f"handoff: {len(entries)} files named, {len(failures)} missing, empty or named twice")

    # Flat timing on placement estimates is no hand-off figure
    for report in args.routed:
        if not Path(report).is_file():
            failures.append(f"{report}: missing")
            continue
        parasitics = header_value(report, "parasitics")
        clocks = header_value(report, "clocks")
        if parasitics != "extracted_after_routing":
            failures.append(f"{report}: parasitics {parasitics}, not extracted after routing")
        if clocks != "propagated":
            failures.append(f"{report}: clocks {clocks}, not propagated")
    print(f"handoff: {len(args.routed)} flat timing reports checked")

    # Sign-off's netlists and parasitics are written by its whole runs, which no make target
    # redoes, so a layout rebuilt since then is caught only by date.
    for layout, *later in args.newer:
        if not Path(layout).is_file():
            failures.append(f"{layout}: missing")
            continue
        for source in later:
            if not Path(source).is_file():
                failures.append(f"{source}: missing")
            elif Path(source).stat().st_mtime < Path(layout).stat().st_mtime:
                failures.append(f"{source}: older than {layout}")

    # Leave no earlier hand-off behind a failed one
    out = Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    if failures:
        for failure in failures:
            print(f"FAIL: handoff: {failure}")
        print(f"FAIL: handoff: {len(failures)} problem{'s' * (len(failures) > 1)}, {out} removed")
        return 1

    # Copy the files and write the manifest
    lines = [f"# Norham-TRSV hand-off, commit {commit()}", "# sha256, file, source"]
    for target, source in entries:
        destination = out / target
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, destination)
        lines.append(f"{sha256(destination)}  {target}  {source}")
    (out / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print(f"handoff: wrote {len(entries)} files and {out / 'MANIFEST.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
