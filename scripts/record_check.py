#!/usr/bin/env python3
"""Check that the record file holds each sign-off run's own figures."""
import argparse
import csv
import json
import math
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("record", help="runs/signoff.csv")
    parser.add_argument("reports", nargs="+", help="report.json of each run that recorded")
    args = parser.parse_args()

    try:
        with open(args.record) as record:
            rows = list(csv.DictReader(record))
    except OSError as error:
        sys.exit(f"record_check: {error}")

    # Two runs that record at once can each write the file from the copy it
    # read, so one run's rows would keep their old values.
    failed = 0
    for path in args.reports:
        try:
            with open(path) as report:
                report = json.load(report)
        except (OSError, ValueError) as error:
            print(f"record_check: {path}: {error}")
            failed += 1
            continue
        name, figures = report["name"], report["figures"]
        own = [row for row in rows if row["name"] == name]
        if not own:
            print(f"record_check: {args.record} has no row of {name}")
            failed += 1
            continue
        differ = 0
        for row in own:
            figure = figures.get(row["figure"])
            if figure is None or not math.isclose(float(row["value"]), float(f"{figure:g}"), rel_tol=1e-5, abs_tol=1e-9):
                print(f"record_check: {name} {row['figure']} is {row['value']} in {args.record} and {figure} in {path}")
                differ += 1
        if not differ:
            print(f"record_check: {name}: {len(own)} rows as in {path}")
        failed += differ
    if failed:
        sys.exit(f"record_check: FAIL, {failed} misses")


if __name__ == "__main__":
    main()
