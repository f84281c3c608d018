#!/usr/bin/env python3
"""Writes one level's rows of runs/signoff.csv from a sign-off report.

Usage: signoff_figures.py REPORT_JSON [CSV]

REPORT_JSON is the report.json of a `signoff run` output folder. The rows
of the report's level in CSV (runs/signoff.csv by default) get the
report's values of the same figures, written with six significant digits;
the rows of other levels stay as they are. A figure of the CSV that the
report lacks, or a report that did not end in SIGNOFF PASS, stops the
script with an error and leaves the CSV unchanged.
"""

import csv
import json
import sys


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    report_path = sys.argv[1]
    csv_path = sys.argv[2] if len(sys.argv) == 3 else "runs/signoff.csv"
    with open(report_path) as handle:
        report = json.load(handle)
    level = report["name"]
    if report.get("verdict") != "PASS":
        sys.exit(f"{report_path}: verdict {report.get('verdict')!r}, not PASS")
    figures = report["figures"]
    with open(csv_path, newline="") as handle:
        rows = list(csv.reader(handle))
    header, body = rows[0], rows[1:]
    written = 0
    for row in body:
        if row[0] != level:
            continue
        if row[1] not in figures:
            sys.exit(f"{report_path}: no figure {row[1]}")
        row[2] = f"{figures[row[1]]:.6g}"
        written += 1
    if not written:
        sys.exit(f"{csv_path}: no rows of {level}")
    with open(csv_path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(body)
    print(f"{csv_path}: {written} figures of {level} from {report_path}")


if __name__ == "__main__":
    main()
