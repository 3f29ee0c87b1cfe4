#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# crc_compare.py: CRC unit netlists of two top-level netlists
# ------------------------------------------------------------------------------
"""Compare the cells of each CRC unit (u_tx/u_crc, u_rx/u_check/u_crc) in two
synthesized netlists of the top. Exit 0 if both units are equal in both,
1 if either differs, 2 if a netlist can't be read."""

import re
import sys

UNITS = ("u_tx/u_crc", "u_rx/u_check/u_crc")


def modules(text):
    found = {}
    for match in re.finditer(r"^module (\S+?)\s*\((.*?)^endmodule", text, re.M | re.S):
        body = re.sub(r"/\*.*?\*/", "", match.group(2), flags=re.S)
        found[match.group(1)] = [line.strip() for line in body.splitlines() if line.strip()]
    return found


def unit_bodies(path):
    text = open(path).read()
    found = modules(text)
    bodies = {}
    for unit in UNITS:
        escaped = re.escape("\\" + unit)
        match = re.search(r"^\s*(\S+)\s+" + escaped + r"\s*\(", text, re.M)
        if not match or match.group(1) not in found:
            sys.exit(f"{path}: no module instance {unit}")
        bodies[unit] = (match.group(1), found[match.group(1)])
    return bodies


def cell_count(lines):
    return sum(1 for line in lines if re.match(r"^\w+_ASAP7_75t_\w+\s", line))


first, second = unit_bodies(sys.argv[1]), unit_bodies(sys.argv[2])
status = 0
for unit in UNITS:
    name_a, body_a = first[unit]
    name_b, body_b = second[unit]
    if body_a == body_b:
        print(f"CRC unit {unit}: equal, {cell_count(body_a)} cells")
        continue
    status = 1
    differing = len(set(body_a) ^ set(body_b))
    print(f"CRC unit {unit}: differs, {cell_count(body_a)} against {cell_count(body_b)} cells, "
          f"{differing} lines in one netlist only")
sys.exit(status)
