#!/usr/bin/env python3
# ============================================================================
# record_figures.py
# Writes a design's figures from a sign-off report into runs/signoff.csv
# ============================================================================
"""Replace the values of one design's rows in runs/signoff.csv by the same
figures of a full sign-off run's report.json, so that the sign-off's record
check compares later runs with that run. The figures recorded are those
that the design already has rows for; rows of other designs are kept."""

import argparse
import csv
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a full sign-off run")
    parser.add_argument("--csv", default="runs/signoff.csv")
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    name = report.get("name")
    figures = report.get("figures")
    if not name or not isinstance(figures, dict) or not figures:
        sys.exit(f"record_figures: no design name or figures in {args.report}")
    if report.get("not_run"):
        sys.exit(f"record_figures: {args.report} is from a partial run "
                 f"({len(report['not_run'])} checks not run)")

    with open(args.csv, newline="") as handle:
        rows = list(csv.DictReader(handle))
    recorded = [row for row in rows if row["name"] == name]
    if not recorded:
        sys.exit(f"record_figures: {args.csv} has no rows for {name}")
    for row in recorded:
        value = figures.get(row["figure"])
        if isinstance(value, dict):
            value = value.get("value")
        if not isinstance(value, (int, float)):
            sys.exit(f"record_figures: figure {row['figure']} of {name} is missing or not a number: {value!r}")
        row["value"] = f"{value:.6g}"

    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["name", "figure", "value"], lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"record_figures: {len(recorded)} figures of {name} written to {args.csv}")


if __name__ == "__main__":
    main()
