#!/usr/bin/env python3
# ============================================================================
# build_times.py
# Stage and level times of one make signoff run, from its build folder
# ============================================================================

"""Print the time and peak memory of every stage of both levels, each
level's total, and the wall-clock marks that make signoff keeps.

Each stage's time file holds one line "STAGE SECONDS s KB KB", written by
the Makefile's run macro. A missing folder, a file that does not parse or a
missing wall-clock mark stops the script with an error, so that a partial
run is never reported as a whole one.
"""

import argparse
import datetime
import os
import re
import sys

LEVELS = ("xlu_tile", "xlu_top")
MARKS = ("start", "tile_built", "tile_signed", "top_built", "top_signed", "end")
TIME_LINE = re.compile(r"^(\S+) ([0-9.]+) s ([0-9]+) KB$")


def read_stages(folder):
    logs = os.path.join(folder, "logs")
    if not os.path.isdir(logs):
        sys.exit("build_times: no log folder %s" % logs)
    stages = []
    for name in sorted(os.listdir(logs)):
        if not name.endswith(".time"):
            continue
        path = os.path.join(logs, name)
        with open(path) as handle:
            text = handle.read().strip()
        match = TIME_LINE.match(text)
        if not match:
            sys.exit("build_times: %s does not parse: %r" % (path, text))
        stage = match.group(1)
        mtime = os.path.getmtime(path)
        stages.append((mtime, stage, float(match.group(2)), int(match.group(3)) / 1048576.0))
    if not stages:
        sys.exit("build_times: no stage times in %s" % logs)
    return sorted(stages)


def read_marks(folder):
    marks = {}
    for mark in MARKS:
        path = os.path.join(folder, mark)
        if not os.path.isfile(path):
            sys.exit("build_times: no wall-clock mark %s" % path)
        with open(path) as handle:
            text = handle.read().strip()
        if not text.isdigit():
            sys.exit("build_times: %s does not parse: %r" % (path, text))
        marks[mark] = int(text)
    return marks


def minutes(seconds):
    return "%6.1f min" % (seconds / 60.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--build", default="build")
    args = parser.parse_args()

    print("Stage times of make signoff")
    print("Written by scripts/build_times.py from %s" % os.path.abspath(args.build))
    print()
    for level in LEVELS:
        stages = read_stages(os.path.join(args.build, level))
        print("%s stages (seconds and peak memory of each tool session)" % level)
        for _, stage, seconds, gigabytes in stages:
            print("  %-18s %8.1f s %6.1f GB" % (stage, seconds, gigabytes))
        total = sum(item[2] for item in stages)
        print("  %-18s %8.1f s (%s), largest peak %.1f GB" %
              ("sum", total, minutes(total).strip(), max(item[3] for item in stages)))
        print()

    marks = read_marks(os.path.join(args.build, "times"))
    start = marks["start"]
    print("Wall clock from the start of make signoff (the levels overlap)")
    for mark in MARKS:
        stamp = datetime.datetime.fromtimestamp(marks[mark], datetime.timezone.utc)
        print("  %-12s %s UTC  %s" % (mark, stamp.strftime("%Y-%m-%d %H:%M:%S"),
                                      minutes(marks[mark] - start)))
    print()
    print("  tile built                 %s" % minutes(marks["tile_built"] - start))
    print("  tile sign-off              %s" % minutes(marks["tile_signed"] - marks["tile_built"]))
    print("  top built                  %s" % minutes(marks["top_built"] - start))
    print("  top sign-off               %s" % minutes(marks["top_signed"] - marks["top_built"]))
    print("  hand-off, checks and flat  %s" % minutes(marks["end"] - marks["top_signed"]))
    print("  whole run                  %s" % minutes(marks["end"] - start))


if __name__ == "__main__":
    main()
