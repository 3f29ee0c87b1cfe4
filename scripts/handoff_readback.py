#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_readback.py: hand-off abstract and layout read back
# -----------------------------------------------------------------------------
# $PYTHON_EXE scripts/handoff_readback.py HANDOFF_DIR LEVEL TECH_LEF OUT_DIR [ARM_WIDTH NOTCH_BOTTOM]
#
# Exits 1 if any check fails. The abstract's pins go to OUT_DIR for the
# timer's read-back, and its obstructions by layer beside them. The top's
# notch is taken from the arguments, or else as the abstract's notch script
# takes it, from the top's layout settings and the partition's abstract.
#
# HANDOFF_SUFFIX (_east) reads the views of LEVEL<suffix>, as the rename
# script writes them, and checks that no file names an old level. LAYOUT=east
# takes the notch from the east layout's settings, in the northwest corner,
# and then the two optional arguments are the notch's east edge and foot.

import csv
from collections import Counter
import os
import re
import sys
from pathlib import Path

import klayout.db as db

# GDS layers of the kit: drawing 0, label 2, pin 251; the outline on 235/0
GDS_LAYERS = {"M1": 19, **{f"M{n}": 10 * n for n in range(2, 10)}}
OUTLINE = (235, 0)
LABEL, PIN = 2, 251

MODES = ("func", "shift")
CORNERS = ("slow", "typical", "fast")

# Cells that the platform leaves without layout: the SRAM is an abstract only
EMPTY_ALLOWED = {"d2d_adapter": {"fakeram_256x128"}, "d2d_module": set()}

# Cell names of the views: the levels' own, or with the layout's suffix
LEVELS = ("d2d_adapter", "d2d_module")
SUFFIX = os.environ.get("HANDOFF_SUFFIX", "")
PARTITION = "d2d_module" + SUFFIX
LAYOUT = os.environ.get("LAYOUT") or "south"

failures = 0

# The kit's boundary layer, on which the merge draws the die area
BOUNDARY_LAYER = (235, 0)


def check(name, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'}  {name:<24} {detail}")
    if not passed:
        failures += 1


def figure(name, value):
    print(f"      {name:<24} {value}")


def um(value):
    return f"{value:.3f}"


# =============================================================================
# Abstract as text
# =============================================================================

def parse_lef(path):
    """Macro statements, pins with direction, use, layers and rectangles, and obstructions."""
    macros = {}
    macro = pin = None
    section = None
    layer = None
    for raw in path.read_text().splitlines():
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        key = words[0]
        if key == "MACRO":
            macro = {"name": words[1], "pins": {}, "statements": {}, "obs": []}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif key == "PIN" and section is None:
            pin = {"direction": None, "use": "SIGNAL", "layers": set(), "rects": []}
            macro["pins"][words[1]] = pin
            section = "PIN"
        elif key == "OBS":
            section = "OBS"
        elif key == "END":
            if len(words) == 1:
                if section == "OBS":
                    section = None
                elif section == "PORT":
                    section = "PIN"
            elif section == "PIN" and pin is not None and words[1] in macro["pins"]:
                section, pin = None, None
            elif words[1] == macro["name"]:
                macro = None
        elif key == "PORT":
            section = "PORT"
        elif key == "LAYER":
            layer = words[1]
            if section == "PORT":
                pin["layers"].add(layer)
        elif section == "PORT" and key == "RECT":
            pin["rects"].append((layer, *map(float, words[1:5])))
        elif section == "OBS" and key == "RECT":
            macro["obs"].append((layer, *map(float, words[1:5])))
        elif section == "PIN" and key in ("DIRECTION", "USE"):
            pin[key.lower()] = words[1]
        elif section is None and key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
            macro["statements"][key] = words[1:]
    return macros


def notch_box(handoff, width, height, given):
    """The top's notch as arm width and foot given, or as the abstract's notch
    script takes them, from the top's layout settings and the partition's size.
    The east layout's notch lies west of the arm's channel, above its foot."""
    if given and LAYOUT == "east":
        east, foot = map(float, given)
        return db.DBox(0, foot, east, height), "east edge and foot given"
    if given:
        arm, foot = map(float, given)
        return db.DBox(arm, foot, width, height), "arm width and foot given"
    folder = "d2d_adapter_east" if LAYOUT == "east" else "d2d_adapter"
    config = Path(__file__).resolve().parent.parent / "flow" / folder / "config.mk"
    values = dict(re.findall(r"^export\s+(ADAPTER_\w+)\s*=\s*(\S+)", config.read_text(), re.M))
    if LAYOUT == "east":
        east = float(values["ADAPTER_ARM_WIDTH"]) - float(values["ADAPTER_NOTCH_CHANNEL"])
        return (db.DBox(0, float(values["ADAPTER_NOTCH_BOTTOM"]), east, height),
                f"arm width, channel and foot from {folder}/config.mk")
    partition = parse_lef(handoff / f"{PARTITION}.lef")[PARTITION]["statements"]["SIZE"]
    foot = float(partition[2]) + sum(float(values[name]) for name in
                                     ("ADAPTER_CORE_INSET", "ADAPTER_STRIP_HEIGHT", "ADAPTER_NOTCH_CHANNEL"))
    return (db.DBox(float(values["ADAPTER_ARM_WIDTH"]), foot, width, height),
            f"arm width and channels from the top's config.mk, partition height {partition[2]} from its abstract")


# =============================================================================
# Abstract and layout in KLayout
# =============================================================================

def read_abstract(path, tech_lef):
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = [str(tech_lef)]
    layout = db.Layout()
    layout.read(str(path), options)
    return layout


def layer_regions(layout, cell, suffix):
    """Region of every layer whose name ends in suffix, flattened, in dbu of layout."""
    found = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if name.endswith(suffix):
            found[name[: -len(suffix)]] = db.Region(cell.begin_shapes_rec(index))
    return found


def notch_depth(box, notch, die):
    """How far a box reaches into the notch past the nearest of its inner
    edges, those that do not lie on the die's boundary."""
    reaches = []
    if notch.left > die.left:
        reaches.append(box.right - notch.left)
    if notch.right < die.right:
        reaches.append(notch.right - box.left)
    if notch.bottom > die.bottom:
        reaches.append(box.top - notch.bottom)
    if notch.top < die.top:
        reaches.append(notch.top - box.bottom)
    return min(reaches)


# =============================================================================
# Cell names of a renamed hand-off
# =============================================================================

def old_names(text, where):
    """Whole identifiers in text that are a level's name without the suffix.
    Inside a longer escaped identifier (\\u_x/d2d_module) a name is not one."""
    found = []
    for match in re.finditer(rf"(?<![\w$.])({'|'.join(LEVELS)})(?![\w$.])", text):
        start = max(text.rfind(space, 0, match.start()) for space in " \t\n") + 1
        lead = text[start:match.start()]
        if lead.startswith("\\") and (lead != "\\" or not text[match.end():match.end() + 1].isspace()):
            continue
        found.append(f"{where} line {text.count(chr(10), 0, match.start()) + 1} {match.group(1)}")
    return found


def names_problems(handoff, level, layout):
    """Each view of the level names its cell with the suffix where its format
    names a cell, and no file names either level without it."""
    cell = level + SUFFIX
    problems = []
    stray = sorted(path.name for path in handoff.iterdir()
                   if re.match(rf"{level}[._]", path.name) and not re.match(rf"{cell}[._]", path.name))
    if stray:
        problems.append(f"files of the old name: {stray[:3]}")
    read = 3

    # Layout, abstract and netlist
    problems += [f"{cell}.gds has cell {c.name}" for c in layout.each_cell() if c.name in LEVELS]
    if level == "d2d_adapter" and layout.cell(PARTITION) is None:
        problems.append(f"{cell}.gds has no cell {PARTITION}")
    path = handoff / f"{cell}.lef"
    text = re.sub(r"#[^\n]*", "", path.read_text())
    named = re.findall(r"^\s*(?:MACRO|FOREIGN)\s+(\S+)", text, re.M)
    if set(named) != {cell}:
        problems.append(f"{path.name} names {sorted(set(named))}")
    problems += old_names(text, path.name)
    path = handoff / f"{cell}.v"
    if path.is_file():
        text = path.read_text()
        modules = [name.lstrip("\\") for name in re.findall(r"^\s*module\s+(\S+?)[\s(;]", text, re.M)]
        placed = len(re.findall(rf"^\s*\\?{PARTITION}\s+\S+\s*\(", text, re.M))
        if modules != [cell] or (level == "d2d_adapter" and placed != 4):
            problems.append(f"{path.name} has modules {modules[:3]} and {placed} instances of {PARTITION}")
        problems += old_names(text, path.name)
        read += 1

    # Timing views and parasitics
    for corner in CORNERS:
        path = handoff / f"{cell}_{corner}.lib"
        if not path.is_file():
            continue
        text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group().count("\n"), path.read_text(), flags=re.S)
        libraries = re.findall(r"^\s*library\s*\(\s*\"?([^\"()\s]+)", text, re.M)
        cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\"()\s]+)", text, re.M)
        if libraries != [f"{cell}_{corner}"] or cells != [cell]:
            problems.append(f"{path.name} has library {libraries} and cells {cells[:3]}")
        problems += old_names(text, path.name)
        read += 1
    for corner in ("slow", "fast"):
        path = handoff / f"{cell}_{corner}.spef"
        if not path.is_file():
            continue
        header = []
        with open(path) as file:
            for line in file:
                if line.startswith(("*NAME_MAP", "*PORTS", "*D_NET")):
                    break
                header.append(line)
        designs = re.findall(r'^\*DESIGN\s+"([^"]*)"', "".join(header), re.M)
        if designs != [cell]:
            problems.append(f"{path.name} has *DESIGN {designs}")
        problems += old_names("".join(header), path.name)
        read += 1

    # Constraints, outside their comments, and pin order
    for mode in MODES:
        for corner in CORNERS:
            path = handoff / f"{cell}_{mode}_{corner}.sdc"
            if not path.is_file():
                continue
            text = re.sub(r"(?m)^\s*#.*$", "", path.read_text())
            designs = re.findall(r"current_design\s+\{?([^\s{}]+)", text)
            if set(designs) - {cell}:
                problems.append(f"{path.name} sets current_design {designs}")
            problems += old_names(text, path.name)
            read += 1
    path = handoff / f"{cell}_pins.csv"
    problems += old_names(path.read_text(), path.name)
    return problems, read


def texts(cell, index):
    found = {}
    for shape in cell.shapes(index).each():
        if shape.is_text():
            found.setdefault(shape.text_string, []).append(shape.text_pos)
    return found


def main():
    if len(sys.argv) not in (5, 7):
        sys.exit("usage: handoff_readback.py HANDOFF_DIR LEVEL TECH_LEF OUT_DIR [ARM_WIDTH NOTCH_BOTTOM]")
    handoff, level, tech_lef, out_dir = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3]), Path(sys.argv[4])
    cell = level + SUFFIX
    out_dir.mkdir(parents=True, exist_ok=True)
    lef_path, gds_path, csv_path = handoff / f"{cell}.lef", handoff / f"{cell}.gds", handoff / f"{cell}_pins.csv"

    missing = [str(p) for p in (lef_path, gds_path, csv_path, tech_lef) if not p.is_file()]
    check("files", not missing, f"missing: {missing}" if missing else f"abstract, layout and pin order of {cell}")
    if missing:
        return 1

    # Constraints: one set per mode and corner, none of which needs the
    # sign-off installation
    expected = [handoff / f"{cell}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    absent = [p.name for p in expected if not p.is_file()]
    leaning = [p.name for p in sorted(handoff.glob(f"{cell}_*.sdc"))
               if re.search(r"sdc\.tcl|at_mean_arrival|mean_clock_arrival", p.read_text())]
    check("constraints stand alone", not absent and not leaning,
          (f"missing: {absent[:4]}; " if absent else "") + (f"need the sign-off installation: {leaning}" if leaning else "")
          or f"{len(expected)} files, modes {', '.join(MODES)} at {', '.join(CORNERS)}")

    # Macro statements
    macros = parse_lef(lef_path)
    macro = macros.get(cell)
    statements = macro["statements"] if macro else {}
    size = statements.get("SIZE", [])
    good = (len(macros) == 1 and macro is not None and statements.get("CLASS") == ["BLOCK"]
            and statements.get("FOREIGN", [None])[0] == cell and len(size) == 3 and size[1] == "BY"
            and statements.get("ORIGIN", ["0", "0"]) in (["0", "0"], ["0.000", "0.000"]))
    check("macro", good, f"{list(macros)}: {statements}")
    if not good:
        return 1
    width, height = float(size[0]), float(size[2])
    figure("size", f"{um(width)} x {um(height)} um")
    figure("symmetry", " ".join(statements["SYMMETRY"]) if "SYMMETRY" in statements else "none stated, so R0 only")

    # Abstract in KLayout
    abstract = read_abstract(lef_path, tech_lef)
    abstract_cell = abstract.cell(cell)
    outline_index = abstract.find_layer(db.LayerInfo("OUTLINE"))
    abstract_box = abstract_cell.dbbox_per_layer(outline_index) if abstract_cell and outline_index is not None else None
    expected_box = db.DBox(0, 0, width, height)
    check("abstract outline", abstract_box == expected_box,
          f"KLayout reads {abstract_box}, SIZE gives {expected_box}")
    if abstract_cell is None:
        return 1
    scale = abstract.dbu
    pins = layer_regions(abstract, abstract_cell, ".PIN")
    obstructions = layer_regions(abstract, abstract_cell, ".OBS")
    labels = {}
    for index in abstract.layer_indexes():
        name = abstract.get_info(index).name
        if name.endswith(".LABEL"):
            for text in texts(abstract_cell, index):
                labels.setdefault(text, set()).add(name[: -len(".LABEL")])

    lef_pins = macro["pins"]
    unlabelled = [n for n, p in lef_pins.items() if not p["layers"] <= labels.get(n, set())]
    undirected = [n for n, p in lef_pins.items() if p["direction"] is None]
    check("abstract pins", lef_pins and not unlabelled and not undirected,
          f"{len(lef_pins)} pins on {sorted(set().union(*(p['layers'] for p in lef_pins.values())))}"
          + (f", {len(unlabelled)} not read by KLayout: {unlabelled[:4]}" if unlabelled else "")
          + (f", {len(undirected)} without direction: {undirected[:4]}" if undirected else ""))

    with open(out_dir / f"{level}_lef_pins.txt", "w") as listing:
        for name in sorted(lef_pins):
            pin = lef_pins[name]
            listing.write(f"{name} {pin['direction']} {pin['use']} {','.join(sorted(pin['layers']))}\n")

    # The top's notch holds no shape of the abstract on any layer, though
    # shapes may end on its edges. KLayout's reading catches any shape that
    # is not a rectangle.
    notch = None
    if level == "d2d_adapter":
        try:
            notch, source = notch_box(handoff, width, height, sys.argv[5:7])
        except (OSError, KeyError, IndexError, ValueError) as error:
            notch, source = None, f"no notch: {error!r}"
        # A corner of the die, its foot above the bottom and with an arm
        # left beside it
        if (notch is None or not notch.left < notch.right or not 0 < notch.bottom < height
                or notch.left < 0 or notch.right > width or not (notch.left > 0 or notch.right < width)):
            check("abstract off notch", False, f"{source}, {notch}")
            notch = None
        else:
            inside = notch.to_itype(scale)
            shapes = [(f"{name} pin", *rect) for name, pin in lef_pins.items() for rect in pin["rects"]]
            shapes += [("obstruction", *rect) for rect in macro["obs"]]
            found, kinds = [], Counter()
            for owner, layer, *corners in shapes:
                box = db.DBox(*corners)
                if (box.to_itype(scale) & inside).area() > 0:
                    found.append(f"{owner} {layer} {box} {um(notch_depth(box, notch, expected_box))} um in")
                    kinds[f"{owner.split()[-1]}s on {layer}"] += 1
            read = sum((region & db.Region(inside)).count() for region in (*pins.values(), *obstructions.values()))
            if read and not found:
                found.append(f"{read} shapes as KLayout reads the abstract")
            check("abstract off notch", not found,
                  f"{len(found)} shapes overlap the notch {notch}: {found[:4]}" if found
                  else f"none of {len(shapes)} pin and obstruction shapes overlaps the notch {notch}")
            figure("notch from", source)
            if kinds:
                figure("over the notch", ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))

    # Layout
    layout = db.Layout()
    layout.read(str(gds_path))
    tops = [c.name for c in layout.top_cells()]
    check("layout top cell", tops == [cell], f"top cells {tops[:4]}")
    if tops != [cell]:
        return 1
    top = layout.top_cell()
    to_layout = db.ICplxTrans(scale / layout.dbu)

    outline_layer = layout.find_layer(*OUTLINE)
    outline = db.Region(top.shapes(outline_layer)) if outline_layer is not None else db.Region()
    outline.merge()
    outline_box = outline.bbox().to_dtype(layout.dbu)
    check("layout outline", outline_box == expected_box,
          f"outline {OUTLINE[0]}/{OUTLINE[1]} spans {outline_box}, the abstract {expected_box}")
    corners = [f"({p.x * layout.dbu:g}, {p.y * layout.dbu:g})" for poly in outline.each() for p in poly.each_point_hull()]
    figure("outline corners", " ".join(corners))

    # A notch that the outline leaves out shows in the abstract as area that
    # every metal layer obstructs
    metals = [name for name in obstructions if re.fullmatch(r"M\d+", name)]
    tech_metals = set(re.findall(r"^\s*LAYER\s+(M\d+)\s*$", tech_lef.read_text(), re.M))
    walled = db.Region()
    if metals and set(metals) >= tech_metals:
        walled = obstructions[metals[0]].transformed(to_layout).merged()
        for name in metals[1:]:
            walled &= obstructions[name].transformed(to_layout).merged()
    block = (outline - walled).merged()
    if walled.is_empty():
        figure("notch", "none: no area is obstructed on every metal layer")
    else:
        figure("notch", f"obstructed on every metal layer: {walled.bbox().to_dtype(layout.dbu)},"
                        f" {walled.area() * layout.dbu ** 2:.0f} um2")

    layout_box = top.dbbox()
    beyond = (db.Region(top.bbox()) - db.Region(outline.bbox()))
    check("layout within outline", beyond.is_empty(),
          f"top cell spans {layout_box}" + ("" if beyond.is_empty() else f", {beyond.area() * layout.dbu ** 2:.3f} um2 outside the outline"))

    # Nor does the top's GDS hold a shape in the notch, on any layer and
    # datatype and at any depth of the hierarchy. Only the shapes that touch
    # the notch's box are read, so the whole layout is never flattened.
    if level == "d2d_adapter":
        if notch is None:
            check("GDS off notch", False, "no notch to check against")
        else:
            inside = notch.to_itype(layout.dbu)
            die = expected_box.to_itype(layout.dbu)
            interior = inside.enlarged(-1, -1)
            depths, examples, nets = {}, {}, Counter()
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                name = f"{info.layer}/{info.datatype}"
                # The kit's boundary layer holds the die area, which is the
                # bounding box by the integration notes, and no mask shape
                if (info.layer, info.datatype) == BOUNDARY_LAYER:
                    continue
                shapes = top.begin_shapes_rec_touching(index, inside)
                while not shapes.at_end():
                    shape, trans = shapes.shape(), shapes.trans()
                    if shape.is_text():
                        point = trans * db.Point(shape.text.x, shape.text.y)
                        reach = db.Box(point, point) if interior.contains(point) else None
                    elif shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
                        piece = db.Region(shape.polygon.transformed(trans)) & db.Region(inside)
                        reach = None if piece.is_empty() else piece.bbox()
                    else:
                        reach = None
                    # Depth is taken from the nearer of the arm's edge and
                    # the foot. Property 1 holds a routed shape's net, or
                    # the name of the instance that holds a cell's shape.
                    if reach is not None:
                        depth = notch_depth(reach, inside, die) * layout.dbu
                        depths.setdefault(name, []).append(depth)
                        net = shape.property(1) if shape.prop_id else None
                        owner = net or (shapes.path()[0].inst().property(1) if shapes.path() else None) or shapes.cell().name
                        if net:
                            nets[net] += 1
                        if depth > examples.get(name, (-1,))[0]:
                            bbox = (shape.bbox().transformed(trans) if not shape.is_text() else reach).to_dtype(layout.dbu)
                            examples[name] = (depth, f"{owner} {name} {bbox} {um(depth)} um in")
                    shapes.next()
            count = sum(len(found) for found in depths.values())
            deepest = max((depth for found in depths.values() for depth in found), default=0.0)
            shown = [text for _, text in sorted(examples.values(), key=lambda example: -example[0])]
            check("GDS off notch", not count,
                  f"{count} shapes on {len(depths)} layers overlap the notch {notch}, up to {um(deepest)} um: {shown[:4]}" if count
                  else f"no shape on any of {len(layout.layer_indexes()) - 1} layers overlaps the notch {notch}, "
                       f"the boundary layer {BOUNDARY_LAYER[0]}/{BOUNDARY_LAYER[1]} left out")
            order = sorted(depths, key=lambda name: tuple(map(int, name.split("/"))))
            if count:
                figure("GDS over the notch", "; ".join(f"{name} {len(depths[name])} to {um(max(depths[name]))} um" for name in order))
                supplies = sorted(set(nets) & {"VDD", "VSS"})
                signals = sorted(set(nets) - set(supplies))
                listed = f"{', '.join(supplies) or 'no supply'}; {len(signals)} signal nets: {', '.join(signals)}"
                figure("nets over the notch", listed[:150])

    # Every pin of the abstract is drawn and labelled in the layout on its
    # layers, and each signal pin can be reached from outside the block, the
    # notch counted as outside, on its layer without crossing an obstruction
    # (wire width aside)
    blocked = {name: region.transformed(to_layout).merged() for name, region in obstructions.items()}
    drawn, written, reachable = {}, {}, {}
    world = db.Region(outline.bbox().enlarged(4000))
    outside = world - block
    for layer, number in GDS_LAYERS.items():
        pin_index = layout.find_layer(number, PIN)
        label_index = layout.find_layer(number, LABEL)
        drawn[layer] = db.Region(top.shapes(pin_index)).merged() if pin_index is not None else db.Region()
        written[layer] = texts(top, label_index) if label_index is not None else {}
        own = pins.get(layer, db.Region()).transformed(to_layout)
        free = (outside + own + (block - blocked.get(layer, db.Region()))).merged()
        reachable[layer] = free.interacting(outside)
    unmatched, unreached, covered = [], [], []
    for name, pin in lef_pins.items():
        labelled = reached = clear = False
        for layer, *corners in pin["rects"]:
            box = db.DBox(*corners).to_itype(layout.dbu)
            labelled = labelled or any(box.contains(p) for p in written.get(layer, {}).get(name, []))
            if not (db.Region(box) - drawn.get(layer, db.Region())).is_empty():
                unmatched.append(f"{name} {layer} shape at {db.DBox(*corners)}")
            reached = reached or not db.Region(box).interacting(reachable.get(layer, db.Region())).is_empty()
            clear = clear or (db.Region(box) & blocked.get(layer, db.Region())).is_empty()
        if not labelled:
            unmatched.append(f"{name} label")
        if pin["use"] == "SIGNAL" and not reached:
            unreached.append(name)
        if pin["use"] == "SIGNAL" and not clear:
            covered.append(name)
    signals = sum(p["use"] == "SIGNAL" for p in lef_pins.values())
    check("pins in layout", not unmatched,
          f"{len(unmatched)} pin shapes or labels missing: {unmatched[:4]}" if unmatched
          else "every pin of the abstract is labelled and drawn on its layers")
    check("pins reachable", not unreached,
          f"{len(unreached)} of {signals} signal pins walled in by the abstract's obstructions: {unreached[:4]}" if unreached
          else f"every one of {signals} signal pins open to the outside on its layer")
    if unreached:
        groups = Counter(re.sub(r"\[\d+\]$", "", name) for name in unreached)
        figure("walled in", ", ".join(f"{group} {count}" for group, count in sorted(groups.items())))
    figure("pins under obstruction", f"{len(covered)} of {signals} signal pins lie wholly under the abstract's own obstructions")

    # Pin order file against the abstract
    with open(csv_path) as file:
        rows = list(csv.DictReader(file))
    listed = {}
    for row in rows:
        listed.setdefault(row["pin"], set()).add(row["layer"])
    differ = sorted(n for n in set(listed) | set(lef_pins) if listed.get(n) != lef_pins.get(n, {}).get("layers"))
    check("pin order", rows and not differ,
          f"{len(differ)} pins differ from the abstract: {differ[:4]}" if differ else f"{len(rows)} pin shapes of {len(listed)} pins as in the abstract")
    sides = {}
    for row in rows:
        sides.setdefault(row["side"], set()).add(re.sub(r"\[\d+\]$", "", row["pin"]))
    for side in sorted(sides):
        figure(f"pins {side}", ", ".join(sorted(sides[side]))[:150])

    # Cells: none empty but the SRAM, and a partition as large as its abstract
    empty = sorted(c.name for c in layout.each_cell() if c.is_empty())
    unexpected = [n for n in empty if n not in EMPTY_ALLOWED.get(level, set())]
    check("cells drawn", not unexpected,
          f"{len(unexpected)} empty cells: {unexpected[:4]}" if unexpected
          else f"{layout.cells()} cells, empty by design: {', '.join(empty) or 'none'}")
    if level == "d2d_adapter":
        partition_path = handoff / f"{PARTITION}.lef"
        partition_lef = parse_lef(partition_path).get(PARTITION) if partition_path.is_file() else None
        partition = layout.cell(PARTITION)
        if partition_lef and partition:
            psize = partition_lef["statements"]["SIZE"]
            want = db.DBox(0, 0, float(psize[0]), float(psize[2]))
            have = partition.dbbox_per_layer(outline_layer) if outline_layer is not None else None
            placed = sum(1 for inst in top.each_inst() if inst.cell.name == PARTITION)
            check("partition", have == want and placed == 4,
                  f"{placed} placed, outline {have} against its abstract {want}")
        else:
            check("partition", False, f"no {PARTITION} cell or abstract in the hand-off")
    if SUFFIX:
        problems, read = names_problems(handoff, level, layout)
        partition_named = f" and {PARTITION}" if level == "d2d_adapter" else ""
        check("names", not problems,
              f"{len(problems)} old or wrong names: {problems[:4]}" if problems
              else f"{read} files name {cell}{partition_named} and no level without {SUFFIX}")
    longest = max((len(c.name) for c in layout.each_cell()), default=0)
    figure("longest cell name", f"{longest} characters")

    # Obstructions of each layer over the block and the notch
    area = layout.dbu ** 2
    block_area = block.area() * area
    rows = []
    layers = sorted(set(obstructions) | {l for p in lef_pins.values() for l in p["layers"]},
                    key=lambda n: (0, int(n[1:])) if re.fullmatch(r"M\d+", n) else (1, n))
    for layer in layers:
        obstructed = blocked.get(layer, db.Region())
        pinned = pins.get(layer, db.Region()).transformed(to_layout).merged()
        rows.append((layer,
                     100.0 * (obstructed & block).area() * area / block_area,
                     100.0 * (pinned & block).area() * area / block_area,
                     100.0 * (1 - ((obstructed | pinned) & block).area() * area / block_area),
                     (obstructed & walled).area() * area,
                     obstructed.count()))
    with open(out_dir / f"{level}_abstract.txt", "w") as report:
        report.write(f"# {cell}: obstructions and pins of the abstract by layer, over the block"
                     f" ({block_area:.0f} um2) and the notch ({walled.area() * area:.0f} um2)\n")
        report.write(f"{'layer':<8} {'blocked %':>10} {'pins %':>8} {'open %':>8} {'notch um2':>10} {'shapes':>7}\n")
        for layer, blocked_share, pinned_share, open_share, in_notch, count in rows:
            report.write(f"{layer:<8} {blocked_share:>10.1f} {pinned_share:>8.1f} {open_share:>8.1f}"
                         f" {in_notch:>10.0f} {count:>7}\n")
    figure("open over the block", "; ".join(f"{l} {o:.0f}%" for l, _, _, o, *_ in rows if re.fullmatch(r"M\d+", l)))
    unlisted = sorted(tech_metals - set(obstructions), key=lambda n: int(n[1:]))
    figure("no obstruction", ", ".join(unlisted) or "every metal layer has some")

    print(f"Read-back {cell} layout: {'FAIL, ' + str(failures) + ' checks' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
