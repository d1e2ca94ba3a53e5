#!/usr/bin/env python3
"""Wall time of a make signoff run by stage, from the logs that it left.

Each ORFS log of a level (LOGS/*.log) holds one or more 'Elapsed time:' lines, written by the flow's time
wrapper; each sign-off report (report.json) gives every check's seconds, and the log's mtime when the run
ended. Prints an RST list-table: the stage, its minutes, and the time it ended (the log's mtime, UTC).

A log without an 'Elapsed time:' line (a 'make run' session) is listed as untimed with its end; an unparsed
time, a missing folder or report is an error, not a zero.
"""
import argparse
import datetime
import glob
import json
import os
import re
import sys

ELAPSED = re.compile(r"Elapsed time: ((?:(\d+):)?(\d+):(\d+(?:\.\d+)?))\[h:\]min:sec")


def seconds(match):
    hours = int(match.group(2) or 0)
    return hours * 3600 + int(match.group(3)) * 60 + float(match.group(4))


def flow_rows(level, logs):
    if not os.path.isdir(logs):
        sys.exit(f"stage_times: {logs} is not a folder")
    rows = []
    for path in sorted(glob.glob(os.path.join(logs, "*.log"))):
        text = open(path, errors="replace").read()
        if "Elapsed time:" not in text:
            # A 'make run' session (views) has no time wrapper: its row says so and gives only its end.
            rows.append((f"{level} {os.path.basename(path)[:-4]} (untimed)", None, os.path.getmtime(path)))
            continue
        found = list(ELAPSED.finditer(text))
        if len(found) != text.count("Elapsed time:"):
            sys.exit(f"stage_times: {path} has an 'Elapsed time:' line that does not parse")
        rows.append((f"{level} {os.path.basename(path)[:-4]}", sum(seconds(m) for m in found), os.path.getmtime(path)))
    if not rows:
        sys.exit(f"stage_times: no log in {logs}")
    return rows


def signoff_rows(level, report):
    try:
        data = json.load(open(report))
    except (OSError, ValueError) as error:
        sys.exit(f"stage_times: {report}: {error}")
    checks = data.get("checks")
    if not isinstance(checks, dict) or not checks:
        sys.exit(f"stage_times: {report} has no checks")
    longest = max(checks.items(), key=lambda item: item[1]["seconds"])
    return [(f"{level} sign-off ({data['verdict']}; longest check {longest[0]} {longest[1]['seconds'] / 60:.1f} min)",
             None, os.path.getmtime(report))]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--flow", action="append", default=[], metavar="LEVEL=LOGS",
                        help="a level's ORFS log folder")
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=REPORT",
                        help="a level's sign-off report.json")
    parser.add_argument("--start", help="the run's start, ISO 8601 UTC")
    args = parser.parse_args()
    rows = []
    for item in args.flow:
        level, _, logs = item.partition("=")
        rows += flow_rows(level, logs)
    for item in args.signoff:
        level, _, report = item.partition("=")
        rows += signoff_rows(level, report)
    rows.sort(key=lambda row: row[2])
    start = None
    if args.start:
        start = datetime.datetime.fromisoformat(args.start.replace("Z", "+00:00")).timestamp()
    print(".. list-table::\n   :header-rows: 1\n\n   * - stage\n     - minutes\n     - ended (UTC)"
          + ("\n     - since start (h:mm)" if start else ""))
    for name, secs, end in rows:
        ended = datetime.datetime.fromtimestamp(end, datetime.timezone.utc).strftime("%H:%M")
        print(f"   * - {name}\n     - {'--' if secs is None else f'{secs / 60:.1f}'}\n     - {ended}")
        if start:
            since = int(end - start) // 60
            print(f"     - {since // 60}:{since % 60:02d}")


if __name__ == "__main__":
    main()
