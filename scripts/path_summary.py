#!/usr/bin/env python3
"""One line per path of an OpenSTA full path report (report_checks -fields
{fanout cap slew}): slack, start point, end point, cell stages, launch and
capture clock network delay, data path delay.

Usage: path_summary.py REPORT
A path without its slack line, or a report with no path, stops it.
"""
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    paths = re.split(r"\n(?=Startpoint: )", text)
    paths = [path for path in paths if path.lstrip().startswith("Startpoint:")]
    if not paths:
        sys.exit(f"path_summary: no path in {sys.argv[1]}")
    print("slack_ns\tstages\tlaunch_clock_ns\tcapture_clock_ns\tdata_ns\tstart\tend")
    for path in paths:
        start = re.search(r"Startpoint: (\S+)", path)[1]
        end = re.search(r"Endpoint: (\S+)", path)[1]
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", path, re.M)
        clocks = re.findall(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock network delay", path, re.M)
        if slack is None or len(clocks) != 2:
            sys.exit(f"path_summary: a path from {start} has no slack or not two clock delays")
        # Data part: lines after the launch clock pin up to 'data arrival time'
        launch = path.split("clock network delay", 1)[1].split("data arrival time", 1)[0]
        stages = len(re.findall(r"^\s+\d+\s+\S+\s+\S+\s+\S+\s+\S+ [\^v] \S+/\S+ \(", launch, re.M))
        arrival = float(re.search(r"^\s*(-?\d+\.\d+)\s+data arrival time", path, re.M)[1])
        launch_clock = float(clocks[0][0])
        capture_clock = float(clocks[1][0])
        print(f"{float(slack[1]):.3f}\t{stages}\t{launch_clock:.3f}\t{capture_clock:.3f}\t"
              f"{arrival - launch_clock:.3f}\t{start}\t{end}")


if __name__ == "__main__":
    main()
