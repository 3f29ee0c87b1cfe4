#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# area_breakdown.py: cell area of a level by origin, from synthesis to routing
# -----------------------------------------------------------------------------
"""Explains the step from the synthesized cell area of a level to its routed
one, from the instance dumps of its saved databases (area_dump.tcl).

    area_breakdown.py LEVEL OUT.rst STAGE=DESCRIPTION=DUMP ...

The stages are given in flow order, the synthesized netlist first and the
routed database last. Between two stages every instance is added, removed,
given another master or left alone; an added instance is classed by the name
that the step that made it gives it. The changes of all stages add up to the
routed area exactly, which the script checks. Fillers and decaps count as in
the layout checks' utilization: not at all. This reads databases; it is not a
sign-off check.

Hold buffers are split by the paths they delay, read from the nets at the
buffers in each dump. A hold buffer is on a scan path if everything it
drives, through further buffers, is a scan flop's SI pin, a lockup latch's D
pin or a scan_out port, or if its input comes from a scan_in port through
buffers. Every other hold buffer is functional. A stage whose description
ends in "shift" repairs shift mode, where the scan paths are timed, so its
hold buffers count to the scan share whole.
"""

import re
import sys
from collections import Counter, defaultdict

# Name patterns of the cells that the flow and the project's scripts add, in
# the order tried. The repair and tree steps name their cells by kind.
ADDED_CLASSES = [
    (r"^hold\d", "hold buffers"),
    (r"^(rebuffer|split|clone|sizeup|gate)\d", "timing repair buffers"),
    (r"^(load_slew|max_length|max_cap|fanout|wire)\d", "design repair buffers"),
    (r"^(input|output)\d", "port buffers"),
    (r"^(clkbuf|clkload|cts)", "clock tree buffers"),
    (r"^(link_delay|scan_half_delay|scan_delay|scan_spine|scan_stage|scan_trim|clock_delay|sram_clock_buffer)", "clock and scan tree delay stages"),
    (r"^(scan_lockup|scan_out_buffer)", "scan lockup latches and chain-end buffers"),
    (r"^remap\d", "logic rebuilt by repair"),
    (r"^spare_", "spare cells"),
    (r"^(TAP|PHY|tap|ENDCAP)", "taps and end caps"),
]
TIE_MASTER = re.compile(r"^TIE(HI|LO)")
BUFFER_MASTER = re.compile(r"^(BUF|HB)")
HOLD_SCAN = "hold buffers on scan paths"
HOLD_FUNCTIONAL = "hold buffers on functional paths"
HOLD_UNTRACED = "hold buffers (nets not dumped)"


def added_class(name, master):
    if TIE_MASTER.match(master):
        return "tie cells"
    for pattern, label in ADDED_CLASSES:
        if re.match(pattern, name):
            return label
    prefix = re.sub(r"[\d_]+$", "", name.split("/")[0].replace("\\", ""))
    return f"other added ({prefix})"


def unit_of(name):
    """Synthesized cells carry their unit's instance name first."""
    first = name.replace("\\/", "/").split("/")[0]
    if first != name.replace("\\/", "/") and first.startswith("u_"):
        return first
    match = re.match(r"(u_[A-Za-z0-9_]+)", name)
    if match:
        return match.group(1)
    if re.match(r"^_\d+_$", name):
        return "cells that synthesis names by number, not by unit"
    return "the level's own registers and named logic"


class Netlist:
    """The nets at buffers of one dump, indexed by the pins on them."""

    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.driven = {}  # driver term -> net
        self.loaded = {}  # load term -> net
        self.nets = {}    # net -> (driver, loads)

    def add(self, number, words):
        if len(words) < 3:
            raise SystemExit(f"{self.path}:{number}: net line without a driver field")
        name, driver, loads = words[1], words[2], words[3:]
        if name in self.nets:
            raise SystemExit(f"{self.path}:{number}: net {name} given twice")
        for term in ([driver] if driver != "-" else []) + loads:
            if not term.startswith("@") and term.rsplit("/", 1)[0] not in self.masters:
                raise SystemExit(f"{self.path}:{number}: net {name} reaches {term}, whose instance is not in the dump")
        if driver != "-":
            self.driven[driver] = name
        for term in loads:
            if term in self.loaded:
                raise SystemExit(f"{self.path}:{number}: pin {term} on nets {self.loaded[term]} and {name}")
            self.loaded[term] = name
        self.nets[name] = (driver, loads)

    def is_buffer(self, instance):
        return bool(BUFFER_MASTER.match(self.masters.get(instance, "")))

    def output(self, instance):
        net = self.driven.get(f"{instance}/Y")
        if net is None:
            raise SystemExit(f"{self.path}: buffer {instance} drives no net in the dump")
        return net

    def scan_end(self, term):
        if term.startswith("@"):
            return term.startswith("@scan_out[")
        instance, pin = term.rsplit("/", 1)
        master = self.masters[instance]
        if master.startswith("SDF"):
            return pin == "SI"
        return master.startswith("DLL") and pin == "D" and instance.startswith("scan_lockup")

    def on_scan_path(self, buffer):
        """True where the buffer delays a scan path only."""
        net = self.loaded.get(f"{buffer}/A")
        if net is None:
            raise SystemExit(f"{self.path}: buffer {buffer} has no input net in the dump")
        seen = {buffer}
        while True:
            driver = self.nets[net][0]
            if driver.startswith("@"):
                if driver.startswith("@scan_in["):
                    return True
                break
            instance = driver.rsplit("/", 1)[0]
            if driver == "-" or not self.is_buffer(instance) or instance in seen:
                break
            seen.add(instance)
            net = self.loaded.get(f"{instance}/A")
            if net is None:
                break

        ends = []
        nets = [self.output(buffer)]
        seen = {buffer}
        while nets:
            for term in self.nets[nets.pop()][1]:
                instance = term.rsplit("/", 1)[0]
                if not term.startswith("@") and self.is_buffer(instance) and term.endswith("/A"):
                    if instance not in seen:
                        seen.add(instance)
                        nets.append(self.output(instance))
                else:
                    ends.append(term)
        if not ends:
            raise SystemExit(f"{self.path}: hold buffer {buffer} reaches no pin")
        return all(self.scan_end(term) for term in ends)


def load(path):
    cells = {}
    masters = {}
    net_lines = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if words and words[0] == "net":
                net_lines.append((number, words))
                continue
            if len(words) != 4:
                raise SystemExit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            name, master, area, kind = words
            masters[name] = master
            if kind == "cell":
                cells[name] = (master, float(area))
            elif kind not in ("spacer", "block"):
                raise SystemExit(f"{path}:{number}: unknown kind {kind}")
    if not cells:
        raise SystemExit(f"{path}: no cells")
    netlist = None
    if net_lines:
        netlist = Netlist(path, masters)
        for number, words in net_lines:
            netlist.add(number, words)
    return cells, netlist


def hold_class(netlist, name):
    if netlist is None:
        return HOLD_UNTRACED
    return HOLD_SCAN if netlist.on_scan_path(name) else HOLD_FUNCTIONAL


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    level, out_path = sys.argv[1], sys.argv[2]
    stages = []
    for argument in sys.argv[3:]:
        parts = argument.split("=", 2)
        if len(parts) != 3:
            raise SystemExit(f"stage argument {argument!r} is not STAGE=DESCRIPTION=DUMP")
        cells, netlist = load(parts[2])
        stages.append((parts[0], parts[1], cells, netlist))

    first_label, first_description, first, _ = stages[0]
    origin = {name: "synthesized" for name in first}
    by_unit = defaultdict(lambda: [0, 0.0])
    tie = [0, 0.0]
    for name, (master, area) in first.items():
        if TIE_MASTER.match(master):
            tie[0] += 1
            tie[1] += area
        else:
            by_unit[unit_of(name)][0] += 1
            by_unit[unit_of(name)][1] += area
    synthesized = sum(area for _, area in first.values())

    rows = []  # (stage, change, class, cells, um2)
    hold_rows = []  # (stage, description, scan cells, scan um2, functional cells, functional um2, untraced)
    previous = first
    for label, description, cells, netlist in stages[1:]:
        added = defaultdict(lambda: [0, 0.0])
        removed = defaultdict(lambda: [0, 0.0])
        resized = defaultdict(lambda: [0, 0.0])
        for name, (master, area) in cells.items():
            if name not in previous:
                kind = added_class(name, master)
                if kind == "hold buffers":
                    kind = hold_class(netlist, name)
                origin[name] = kind
                added[kind][0] += 1
                added[kind][1] += area
            elif previous[name][0] != master:
                old_master, old_area = previous[name]
                if old_master.startswith("DFF") and master.startswith("SDF"):
                    kind = "scan flops in place of plain flops"
                elif old_area == area:
                    kind = "threshold swaps (same size)"
                elif area > old_area:
                    kind = "upsizing"
                else:
                    kind = "downsizing"
                resized[kind][0] += 1
                resized[kind][1] += area - old_area
        for name, (master, area) in previous.items():
            if name not in cells:
                kind = origin.get(name, "synthesized")
                if kind == "synthesized":
                    kind = "synthesized logic"
                removed[kind][0] += 1
                removed[kind][1] -= area
        for change, table in (("added", added), ("resized", resized), ("removed", removed)):
            for kind, (count, area) in sorted(table.items(), key=lambda item: -abs(item[1][1])):
                rows.append((label, description, change, kind, count, area))
        hold = [added[HOLD_SCAN], added[HOLD_FUNCTIONAL], added[HOLD_UNTRACED]]
        if any(count for count, _ in hold):
            hold_rows.append((label, description, *hold))
        previous = cells

    routed = sum(area for _, area in previous.values())
    explained = synthesized + sum(row[5] for row in rows)
    if abs(explained - routed) > 0.01:
        raise SystemExit(f"the changes add up to {explained:.2f} um2, the routed cells to {routed:.2f}")

    # Routed cells by the class in which they were added
    final_classes = defaultdict(lambda: [0, 0.0])
    for name, (master, area) in previous.items():
        kind = origin.get(name, "synthesized")
        if kind == "synthesized":
            kind = "synthesized logic (routed sizes)" if not TIE_MASTER.match(master) else "tie cells"
        final_classes[kind][0] += 1
        final_classes[kind][1] += area

    lines = []
    title = f"Cell area of {level} by origin"
    lines += [title, "=" * len(title), ""]
    lines += [f"Generated by scripts/area_breakdown.py from the dumps of the saved databases; do not edit.", ""]
    lines += [f"Synthesized: {synthesized:,.2f} um2 in {len(first):,} cells ({first_description}). "
              f"Routed: {routed:,.2f} um2 in {len(previous):,} cells, fillers and decaps left out as in the "
              f"layout checks' utilization. Step: {routed - synthesized:+,.2f} um2 "
              f"({100 * (routed - synthesized) / synthesized:+.1f}%).", ""]

    lines += ["Synthesized logic by unit", "-" * 25, ""]
    lines += [".. list-table::", "   :header-rows: 1", "", "   * - unit", "     - cells", "     - um2"]
    for unit, (count, area) in sorted(by_unit.items(), key=lambda item: -item[1][1]):
        lines += [f"   * - ``{unit}``", f"     - {count:,}", f"     - {area:,.2f}"]
    if tie[0]:
        lines += ["   * - tie cells", f"     - {tie[0]:,}", f"     - {tie[1]:,.2f}"]
    lines += ["   * - total", f"     - {len(first):,}", f"     - {synthesized:,.2f}", ""]

    lines += ["From synthesis to routing, stage by stage", "-" * 41, ""]
    lines += [".. list-table::", "   :header-rows: 1", "",
              "   * - stage", "     - change", "     - class", "     - cells", "     - um2"]
    for label, description, change, kind, count, area in rows:
        lines += [f"   * - {label}: {description}", f"     - {change}", f"     - {kind}",
                  f"     - {count:,}", f"     - {area:+,.2f}"]
    lines += ["   * - total", "     -", "     -", "     -", f"     - {routed - synthesized:+,.2f}", ""]

    lines += ["Routed cells by origin", "-" * 22, ""]
    lines += [".. list-table::", "   :header-rows: 1", "", "   * - origin", "     - cells", "     - um2", "     - share"]
    for kind, (count, area) in sorted(final_classes.items(), key=lambda item: -item[1][1]):
        lines += [f"   * - {kind}", f"     - {count:,}", f"     - {area:,.2f}", f"     - {100 * area / routed:.1f}%"]
    lines += ["   * - total", f"     - {len(previous):,}", f"     - {routed:,.2f}", "     - 100%", ""]

    lines += ["Hold buffers by source", "-" * 22, ""]
    lines += ["A hold buffer that a stage added is on a scan path if everything it drives, through "
              "further buffers, is a scan flop's SI pin, a lockup latch's D pin or a scan_out port, or "
              "if a scan_in port drives it through buffers. Every other one is functional. A stage that "
              "repairs shift mode times the scan paths, so the scan share takes such a stage whole, and "
              "of the other stages the buffers on scan paths.", ""]
    lines += [".. list-table::", "   :header-rows: 1", "", "   * - stage", "     - scan paths, cells",
              "     - scan paths, um2", "     - functional, cells", "     - functional, um2", "     - scan share, um2",
              "     - total, um2"]
    scan_share = 0.0
    hold_total = 0.0
    untraced = 0
    for label, description, scan, functional, unknown in hold_rows:
        stage_total = scan[1] + functional[1] + unknown[1]
        share = stage_total if "shift" in description.split(",")[-1] else scan[1]
        scan_share += share
        hold_total += stage_total
        untraced += unknown[0]
        lines += [f"   * - {label}: {description}", f"     - {scan[0]:,}", f"     - {scan[1]:,.2f}",
                  f"     - {functional[0]:,}", f"     - {functional[1]:,.2f}", f"     - {share:,.2f}",
                  f"     - {stage_total:,.2f}"]
    lines += ["   * - total", "     -", "     -", "     -", "     -", f"     - {scan_share:,.2f}",
              f"     - {hold_total:,.2f}", ""]
    routed_hold = sum(area for kind, (count, area) in final_classes.items() if kind.startswith("hold buffers"))
    lines += [f"Of the {hold_total:,.2f} um2 added, {routed_hold:,.2f} um2 of hold buffers remain in the routed cells.", ""]
    if untraced:
        lines += [f"{untraced:,} hold buffers stand in dumps without nets and are not split.", ""]

    with open(out_path, "w") as file:
        file.write("\n".join(lines))
    print(f"Area breakdown of {level}: synthesized {synthesized:.2f} um2, routed {routed:.2f} um2, "
          f"{len(rows)} changes, hold buffers added {hold_total:.2f} um2 (scan share {scan_share:.2f} um2), "
          f"routed {routed_hold:.2f} um2, in {out_path}")


if __name__ == "__main__":
    main()
