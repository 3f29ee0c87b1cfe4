#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# flat_figures.py: flat timing figures against their targets
# -----------------------------------------------------------------------------

import csv
import re
import sys
from pathlib import Path

INSTANCES = ["u_module0", "u_module1", "u_module2", "u_module3"]
MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]

FIGURE = re.compile(
    r"^figure (\S+) +(\S+) +(\S+) +(none|-?\d+\.\d) +(\d+) ?(.*)$")
NOTE = re.compile(r"^(crossing \S+ +\S+ +\d+ paths, capture less launch |dividers )")


def target(kind, name, scope):
    """Target in ps and whether the figure must stay above it."""
    if kind in ("setup_slack", "hold_slack"):
        return 0.0, "above"
    if kind == "unannotated":
        return 0.0, "below"
    if kind == "port_reference":
        return 0.0, "below"
    if kind == "skew":
        return (100.0 if scope == "design" else 80.0), "below"
    if kind == "insertion":
        if name == "clk_link":
            return 600.0, "below"
        if name in ("mod_half", "clk_flit", "clk_mgmt"):
            return 715.0, "below"
        return None, None
    if kind == "crossing_skew":
        between_levels = scope != "top" and "clk_flit" in name
        return (100.0 if between_levels else 80.0), "below"
    return None, None


def expected(mode):
    """Figures that each session of a mode must give."""
    keys = [("unannotated", "clock_nets", "design")]
    for check in ("setup_slack", "hold_slack"):
        keys.append((check, "all", "design"))
        for scope in ["top"] + INSTANCES:
            keys.append((check, "all", scope))
        for instance in INSTANCES:
            keys.append((check, "from", instance))
    if mode == "func":
        for clock in ["clk_link", "clk_flit", "clk_mgmt"]:
            keys.append(("port_reference", clock, "top"))
        for check in ("setup_slack", "hold_slack"):
            for clock in ["clk_link", "clk_flit", "clk_mgmt"]:
                keys.append((check, clock, "design"))
            for instance in INSTANCES:
                keys.append((check, "mod_half_" + instance, "design"))
        for kind in ("skew", "insertion"):
            for scope in ["design", "top"] + INSTANCES:
                keys.append((kind, "clk_link", scope))
            keys.append((kind, "clk_flit", "top"))
            keys.append((kind, "clk_mgmt", "top"))
            for instance in INSTANCES:
                keys.append((kind, "mod_half", instance))
        for instance in INSTANCES:
            for name in ("clk_link>mod_half", "mod_half>clk_link",
                         "mod_half>clk_flit", "clk_flit>mod_half"):
                keys.append(("crossing_skew", name, instance))
        for name in ("clk_link>clk_flit", "clk_flit>clk_link",
                     "clk_flit>clk_mgmt", "clk_mgmt>clk_flit"):
            keys.append(("crossing_skew", name, "top"))
    else:
        keys.append(("port_reference", "scan_clk", "top"))
        for check in ("setup_slack", "hold_slack"):
            keys.append((check, "scan_clk", "design"))
        for kind in ("skew", "insertion"):
            for tree in ("link", "flit", "mgmt"):
                keys.append((kind, "scan_clk/" + tree, "top"))
            for instance in INSTANCES:
                for tree in ("link", "half"):
                    keys.append((kind, "scan_clk/" + tree, instance))
    return keys


def read_report(path):
    """Figures of one session; a line that is not understood is an error."""
    text = path.read_text().splitlines()
    errors = []
    if "end of report" not in text:
        errors.append(f"{path}: the session did not finish")
    if "begin figures" not in text or "end figures" not in text:
        errors.append(f"{path}: no figures")
        return {}, errors
    figures = {}
    for line in text[text.index("begin figures") + 1:text.index("end figures")]:
        match = FIGURE.match(line)
        if match:
            kind, name, scope, value, count, where = match.groups()
            figures[(kind, name, scope)] = (value, int(count), where)
        elif not NOTE.match(line):
            errors.append(f"{path}: unread line: {line}")
    return figures, errors


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: flat_figures.py REPORT_FOLDER SUMMARY_CSV")
    folder = Path(sys.argv[1])
    rows = []
    errors = []
    for mode in MODES:
        for corner in CORNERS:
            path = folder / f"{mode}_{corner}.txt"
            if not path.is_file():
                errors.append(f"{path}: missing")
                figures = {}
            else:
                figures, found = read_report(path)
                errors += found
            keys = expected(mode) + sorted(set(figures) - set(expected(mode)))
            for key in keys:
                kind, name, scope = key
                limit, side = target(*key)
                if key not in figures:
                    rows.append([mode, corner, kind, name, scope, "", limit if limit is not None else "",
                                 "FAIL", "not reported"])
                    continue
                value, count, where = figures[key]
                if value == "none":
                    result = "FAIL"
                elif limit is None:
                    result = "NOT HELD"
                elif side == "above":
                    result = "PASS" if float(value) >= limit else "FAIL"
                else:
                    result = "PASS" if float(value) <= limit else "FAIL"
                rows.append([mode, corner, kind, name, scope, value,
                             "" if limit is None else f"{limit:.0f}", result, where])

    with open(sys.argv[2], "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["mode", "corner", "figure", "clock", "scope", "value (ps)", "target (ps)",
                         "result", "where"])
        writer.writerows(rows)

    failed = [row for row in rows if row[7] == "FAIL"]
    for row in failed:
        print("FAIL  {:5} {:4} {:13} {:18} {:10} {:>9} against {:>4}  {}".format(
            row[0], row[1], row[2], row[3], row[4], row[5] or "-", row[6] or "-", row[8]))
    for error in errors:
        print("ERROR", error)
    print(f"flat timing: {len(rows) - len(failed)} of {len(rows)} figures pass, "
          f"{len(failed)} fail, {len(errors)} errors")
    sys.exit(1 if failed or errors else 0)


if __name__ == "__main__":
    main()
