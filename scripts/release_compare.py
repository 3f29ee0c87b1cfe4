#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# release_compare.py: a rebuild against a release run's record
# -----------------------------------------------------------------------------
"""Usage: release_compare.py SIGNOFF_CSV RUN_RECORD LOG NAME=REPORT..

Compares every figure that SIGNOFF_CSV holds for each NAME with the same
figure in that sign-off's REPORT (report.json of the rebuild), rounded as
the record gives it, and looks for every line quoted from the release log
in RUN_RECORD (the indented lines of its literal blocks) in LOG, the log
of the rebuild. Prints one line for each and exits 1 on any difference.
"""

import csv
import json
import re
import sys


def decimals(text):
    return len(text.split(".")[1]) if "." in text else 0


def figures(csv_path, reports):
    failed = 0
    with open(csv_path) as file:
        rows = list(csv.DictReader(file))
    for name, path in reports.items():
        report = json.load(open(path))
        rebuilt = report["figures"]
        rows_of = [row for row in rows if row["name"] == name]
        if not rows_of:
            raise SystemExit(f"no figures of {name} in {csv_path}")
        for row in rows_of:
            figure = row["figure"]
            if figure not in rebuilt:
                print(f"MISSING  {name} {figure}: recorded {row['value']}, not in the rebuild's report")
                failed += 1
                continue
            value = rebuilt[figure]
            shown = f"{value:.{decimals(row['value'])}f}" if isinstance(value, (int, float)) else str(value)
            same = float(shown) == float(row["value"]) if isinstance(value, (int, float)) else shown == row["value"]
            print(f"{'EQUAL' if same else 'DIFFERS'}  {name} {figure}: recorded {row['value']}, rebuilt {shown}")
            failed += not same
        print(f"Verdict of {name}: {report['verdict']}")
    return failed


def quoted_lines(record_path):
    lines = []
    in_block = False
    for line in open(record_path).read().splitlines():
        if line.rstrip().endswith("::"):
            in_block = True
            continue
        if in_block:
            if line.startswith("    ") and line.strip():
                lines.append(line.strip())
            elif line.strip() and not line.startswith(" "):
                in_block = False
    return lines


def log_lines(record_path, log_path):
    failed = 0
    log = [re.sub(r"\s+", " ", line.strip()) for line in open(log_path, errors="replace")]
    quoted = quoted_lines(record_path)
    if not quoted:
        raise SystemExit(f"no quoted log lines in {record_path}")
    for line in quoted:
        wanted = re.sub(r"\s+", " ", line)
        # A check's run time differs from run to run
        pattern = re.escape(wanted)
        pattern = re.sub(r"\\ \d+\\ s$", r"\\ \\d+\\ s", pattern)
        found = any(re.fullmatch(pattern, text) for text in log)
        print(f"{'FOUND' if found else 'MISSING'}  log: {wanted}")
        failed += not found
    return failed


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    csv_path, record_path, log_path = sys.argv[1:4]
    reports = dict(argument.split("=", 1) for argument in sys.argv[4:])
    failed = figures(csv_path, reports) + log_lines(record_path, log_path)
    print(f"Release comparison: {failed} differences")
    sys.exit(1 if failed else 0)


main()
