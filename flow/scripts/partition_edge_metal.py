#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# partition_edge_metal.py: the partition's own metal beside its edge pins
# -----------------------------------------------------------------------------
# $PYTHON_EXE flow/scripts/partition_edge_metal.py ABSTRACT GDS LAYER_PROPERTIES OUT
#
# adapter_partition_lef.tcl cuts the abstract's obstructions back from the
# north and south edges, on each layer that has pins there, to one minimum
# spacing beyond the deepest pin, so that the top's router reaches every
# pin. That band also holds some of the partition's own wires, which the cut
# hid: a top M5 wire that ended at the north edge between two pins broke the
# M5 end-to-end spacing against a partition wire 31 nm inside the edge
# (M5.S.2, whole sign-off of adapter-route-3). Closing the band between the
# pins as whole strips shut pins in instead (adapter-route-4).
#
# This script reads the partition's layout and writes, for each layer and
# edge that the cut opens, the metal inside the opened band that does not
# touch one of the edge's pins, one line "LAYER x1 y1 x2 y2" a rectangle in
# um. adapter_partition_lef.tcl adds those rectangles back as obstructions.
# The layers' GDS numbers are read from the platform's KLayout layer
# properties.

import re
import sys

import klayout.db as db

SPACING = 0.024
SOUTH_SPACING = 0.1          # as the abstract copy clears it on the south edge


def lef_pins(path):
    """Outline height and width, and every pin rectangle by layer."""
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.M)
    if not size:
        sys.exit(f"no SIZE in {path}")
    width, top = float(size.group(1)), float(size.group(2))
    pins = {}
    pin = layer = None
    for line in text.splitlines():
        m = re.match(r"\s*PIN\s+(\S+)", line)
        if m:
            pin, layer = m.group(1), None
            continue
        m = re.match(r"\s*END\s+(\S+)", line)
        if pin and m and m.group(1) == pin:
            pin = None
            continue
        m = re.match(r"\s*LAYER\s+(\S+)", line)
        if pin and m:
            layer = m.group(1)
            continue
        m = re.search(r"RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)", line)
        if pin and layer and m:
            pins.setdefault(layer, []).append(tuple(float(v) for v in m.groups()))
    return width, top, pins


def gds_layers(path):
    """Drawing layer number of each metal, from the layer properties."""
    found = {}
    for number, name in re.findall(r"<name>\s*(\d+)\s*/\s*0\s+(M\d+)\s+drawing\s*</name>", open(path).read()):
        found[name] = int(number)
    if not found:
        sys.exit(f"no metal drawing layers in {path}")
    return found


def main():
    if len(sys.argv) not in (5, 6) or (len(sys.argv) == 6 and sys.argv[5] != "east"):
        sys.exit(__doc__ or "usage: partition_edge_metal.py ABSTRACT GDS LAYER_PROPERTIES OUT [east]")
    abstract, gds, properties, out = sys.argv[1:5]
    east = len(sys.argv) == 6
    width, top, pins = lef_pins(abstract)
    numbers = gds_layers(properties)

    layout = db.Layout()
    layout.read(gds)
    cell = layout.top_cell()
    dbu = layout.dbu

    def box(x1, y1, x2, y2):
        return db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu))

    lines = []
    for layer, rects in sorted(pins.items()):
        bands = []
        if east:
            # Top-facing pins on the west edge, PHY pins on the east edge
            west = [r for r in rects if abs(r[0]) < 1e-4]
            east_pins = [r for r in rects if abs(r[2] - width) < 1e-4]
            if west:
                bands.append(("west", 0.0, max(r[2] for r in west) + SPACING, west))
            if east_pins:
                bands.append(("east", min(r[0] for r in east_pins) - SOUTH_SPACING, width, east_pins))
        else:
            north = [r for r in rects if abs(r[3] - top) < 1e-4]
            south = [r for r in rects if abs(r[1]) < 1e-4]
            if north:
                bands.append(("north", min(r[1] for r in north) - SPACING, top, north))
            if south:
                bands.append(("south", 0.0, max(r[3] for r in south) + SOUTH_SPACING, south))
        if not bands:
            continue
        if layer not in numbers:
            sys.exit(f"pin layer {layer} has no drawing layer in {properties}")
        index = layout.find_layer(numbers[layer], 0)
        if index is None:
            sys.exit(f"{layer} ({numbers[layer]}/0) is not in {gds}")
        metal = db.Region(cell.begin_shapes_rec(index))
        metal.merge()
        for edge, low, high, edge_pins in bands:
            if east:
                band = metal & db.Region(box(low, 0.0, high, top))
            else:
                band = metal & db.Region(box(0.0, low, width, high))
            # The pins grown by one database unit, so that metal abutting a
            # pin counts as its own stub
            pin_region = db.Region()
            for r in edge_pins:
                pin_region.insert(box(*r))
            pin_region = pin_region.sized(1)
            others = band.not_interacting(pin_region)
            count = 0
            for polygon in others.each():
                for piece in polygon.decompose_trapezoids():
                    b = piece.bbox()
                    lines.append(f"{layer} {b.left * dbu:.4f} {b.bottom * dbu:.4f} {b.right * dbu:.4f} {b.top * dbu:.4f}")
                    count += 1
            print(f"Edge metal: {layer} {edge} band {low:.3f} to {high:.3f} um{' in x' if east else ''}, {len(edge_pins)} pins, "
                  f"{count} rectangles of other metal")
    with open(out, "w") as channel:
        channel.write("# Generated by flow/scripts/partition_edge_metal.py from the partition's layout; do not edit\n")
        channel.write("\n".join(lines) + ("\n" if lines else ""))


if __name__ == "__main__":
    main()
