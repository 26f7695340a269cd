#!/usr/bin/env python3
"""Excerpt the worst setup and hold paths from a sign-off run's timing reports.

Usage: paths_excerpt.py RUN_DIR HEADER > runs/RUN-paths.txt

RUN_DIR is a sign-off output folder (build/signoff/uasp, or the --out of a run); HEADER is the first
line of the excerpt, naming the run, build and commit. The excerpt holds the path of least
slack in timing/func/SS/setup.rpt (the worst setup at the slow corner) and in timing/func/FF/hold.rpt
(the worst hold at the fast corner), each from its Startpoint line up to and including its slack
line. A missing report, a report without a path, or a path whose slack line does not parse stops
the script with an error.
"""
import sys
from pathlib import Path

REPORTS = [
    ("worst setup, func, slow corner", "func/SS/setup.rpt"),
    ("worst hold, func, fast corner", "func/FF/hold.rpt"),
]


def worst_path(text, name):
    lines = text.splitlines()
    paths = []
    start = None
    for i, line in enumerate(lines):
        if line.startswith("Startpoint:"):
            start = i
        elif start is not None and line.rstrip().endswith(("slack (MET)", "slack (VIOLATED)")):
            try:
                slack = float(line.split()[0])
            except ValueError:
                raise SystemExit(f"paths_excerpt: unparsed slack line in {name}: {line}")
            paths.append((slack, lines[start:i + 1]))
            start = None
    if not paths:
        raise SystemExit(f"paths_excerpt: no path with a slack line in {name}")
    return min(paths, key=lambda entry: entry[0])[1]


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    run_dir = Path(sys.argv[1])
    out = [sys.argv[2], ""]
    for title, name in REPORTS:
        path = run_dir / "timing" / name
        if not path.is_file():
            raise SystemExit(f"paths_excerpt: no report {path}")
        out.append(f"== {title} ({name})")
        out.extend(worst_path(path.read_text(), name))
        out.append("")
    sys.stdout.write("\n".join(out))


if __name__ == "__main__":
    main()
