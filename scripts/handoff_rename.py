#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_rename.py: hand-off views under a layout's cell names
# -----------------------------------------------------------------------------
"""Usage: $PYTHON_EXE handoff_rename.py IN_DIR OUT_DIR SUFFIX

Writes every view of IN_DIR to OUT_DIR with both levels renamed, d2d_adapter
to d2d_adapter<SUFFIX> and d2d_module to d2d_module<SUFFIX>, in the file
names and wherever a file names a cell. Instance, net, pin and other cell
names are kept. One line is printed per file. The exit status is 1 if a view
is missing or cannot be renamed completely, and no output is left for it.
"""

import re
import shutil
import struct
import sys
from pathlib import Path

import klayout.db as db

LEVELS = ("d2d_adapter", "d2d_module")
PARTITION = "d2d_module"
PARTITION_COUNT = 4
CORNERS = ("slow", "typical", "fast")
SPEF_CORNERS = ("slow", "fast")
MODES = ("func", "shift")

# GDS record types, with their data type byte
STRNAME, SNAME, ENDLIB = 0x0606, 0x1206, 0x0400


class Refused(Exception):
    pass


def views(level):
    """Every hand-off view of a level as (file name, kind, corner)."""
    found = [(f"{level}.gds", "gds", None), (f"{level}.lef", "lef", None), (f"{level}.v", "verilog", None),
             (f"{level}_pins.csv", "csv", None)]
    found += [(f"{level}_{corner}.lib", "liberty", corner) for corner in CORNERS]
    found += [(f"{level}_{corner}.spef", "spef", corner) for corner in SPEF_CORNERS]
    found += [(f"{level}_{mode}_{corner}.sdc", "sdc", corner) for mode in MODES for corner in CORNERS]
    return found


def renamed_file(name, names):
    for old, new in names.items():
        if name == old or name.startswith(old + ".") or name.startswith(old + "_"):
            return new + name[len(old):]
    return name


def old_left(tokens, names, what):
    """Refuse if any token still equals an old level name."""
    left = [(line, token) for line, token in tokens if token in names]
    if left:
        shown = ", ".join(f"{token} on line {line}" for line, token in left[:3])
        raise Refused(f"{len(left)} {what} still name an old level: {shown}")


def line_of(text, position):
    return text.count("\n", 0, position) + 1


# =============================================================================
# GDS
# =============================================================================

def gds_string(value):
    data = value.encode("ascii")
    return data + b"\0" * (len(data) % 2)


def rename_gds(source, target, level, names):
    """Structure names and references are rewritten record by record, so
    every other byte of the stream is kept as written."""
    data = memoryview(source.read_bytes())
    size = len(data)
    defined, referenced = [], {}
    pieces, start, position = [], 0, 0
    while position < size:
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4:
            raise Refused(f"record of {length} bytes at byte {position}")
        if kind in (STRNAME, SNAME):
            name = bytes(data[position + 4:position + length]).rstrip(b"\0").decode("ascii")
            if kind == STRNAME:
                defined.append(name)
            else:
                referenced[name] = referenced.get(name, 0) + 1
            if name in names:
                body = gds_string(names[name])
                pieces += [data[start:position], struct.pack(">HH", 4 + len(body), kind), body]
                start = position + length
        position += length
        if kind == ENDLIB:
            break
    pieces.append(data[start:])

    # Checks on the names as read
    clash = sorted(set(names.values()) & (set(defined) | set(referenced)))
    if clash:
        raise Refused(f"the input already holds {clash}")
    if level not in defined or level in referenced:
        raise Refused(f"no top structure {level}")
    if level != PARTITION and referenced.get(PARTITION, 0) != PARTITION_COUNT:
        raise Refused(f"{referenced.get(PARTITION, 0)} references to {PARTITION}, not {PARTITION_COUNT}")
    if level != PARTITION and PARTITION not in defined:
        raise Refused(f"no structure {PARTITION}")
    with open(target, "wb") as output:
        for piece in pieces:
            output.write(piece)

    # KLayout's reading of the result
    layout = db.Layout()
    layout.read(str(target))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [names[level]]:
        raise Refused(f"KLayout reads top cells {tops[:4]}")
    old_left([(0, cell.name) for cell in layout.each_cell()], names, "cells")
    kept = len(set(defined) - set(names))
    renamed = sorted(name for name in set(defined) | set(referenced) if name in names)
    moved = sum(count for name, count in referenced.items() if name in names)
    return f"{', '.join(renamed)} renamed with {moved} references to them, {kept} other structures kept"


# =============================================================================
# LEF
# =============================================================================

def rename_lef(text, level, names):
    """MACRO, FOREIGN and the END closing the macro; a pin's END is left alone."""
    lines = text.split("\n")
    macro = pin = None
    count = 0
    for number, line in enumerate(lines):
        match = re.match(r"(\s*)(MACRO|FOREIGN|PIN|END)(\s+)(\S+)(.*)$", line)
        if not match:
            continue
        indent, key, space, name, rest = match.groups()
        if key == "PIN" and macro is not None:
            pin = name
            continue
        if key == "END" and pin is not None and name == pin:
            pin = None
            continue
        if key == "MACRO":
            macro = name
        elif key == "END":
            if name != macro:
                continue
            macro = None
        if name in names:
            lines[number] = f"{indent}{key}{space}{names[name]}{rest}"
            count += 1
    renamed = "\n".join(lines)
    macros = re.findall(r"^\s*MACRO\s+(\S+)", renamed, re.M)
    if macros != [names[level]]:
        raise Refused(f"macros {macros} after the rename")
    body = re.sub(r"#[^\n]*", "", renamed)
    old_left([(line_of(body, m.start()), m.group(1)) for m in re.finditer(r"(?<!\S)([^\s;]+)", body)
              if m.group(1) in names], names, "words")
    return renamed, f"macro {names[level]}, statements renamed: {count}"


# =============================================================================
# Liberty
# =============================================================================

LIBERTY_GROUP = re.compile(r"(?m)^(\s*(library|cell)\s*\(\s*)(\"?)([^\"()\s]+)(\"?)(\s*\))")


def rename_liberty(text, level, corner, names):
    libraries, cells = [], []

    def rename(match):
        head, group, quote, name, close, tail = match.groups()
        if group == "library":
            if name == level:
                name = names[level]
            elif name == f"{level}_{corner}":
                name = f"{names[level]}_{corner}"
            libraries.append(name)
        else:
            name = names.get(name, name)
            cells.append(name)
        return f"{head}{quote}{name}{close}{tail}"

    renamed = LIBERTY_GROUP.sub(rename, text)
    if libraries != [f"{names[level]}_{corner}"] and libraries != [names[level]]:
        raise Refused(f"library names {libraries} after the rename")
    if cells != [names[level]]:
        raise Refused(f"cells {cells[:4]} after the rename")
    body = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group().count("\n"), renamed, flags=re.S)
    pattern = "|".join(re.escape(name) for name in names)
    old_left([(line_of(body, m.start()), m.group()) for m in re.finditer(rf"(?<![\w$.])({pattern})(?![\w$.])", body)],
             names, "words")
    return renamed, f"library {libraries[0]}, cell {cells[0]}"


# =============================================================================
# Verilog
# =============================================================================

# An escaped identifier runs from the backslash to white space and names the
# same object as its plain form, so \d2d_module is renamed too. Instance names
# are never touched, and neither are longer names such as d2d_adapter_1.
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def verilog_names(text, names):
    """Identifiers, plain or escaped, that equal a name of names. A match
    inside a longer escaped identifier (\\u_x/d2d_module) is not one."""
    pattern = "|".join(re.escape(name) for name in names)
    found = []
    for match in re.finditer(rf"(?<![\w$])({pattern})(?![\w$])", text):
        start = max(text.rfind(space, 0, match.start()) for space in " \t\n") + 1
        lead = text[start:match.start()]
        if lead.startswith("\\") and (lead != "\\" or not text[match.end():match.end() + 1].isspace()):
            continue
        found.append((line_of(text, match.start()), match.group(1)))
    return found


def rename_verilog(text, level, names):
    count = 0

    def rename(match):
        nonlocal count
        head, escape, name, tail = match.groups()
        if name not in names:
            return match.group()
        count += 1
        return f"{head}{escape}{names[name]}{tail}"

    pattern = "|".join(re.escape(name) for name in names)
    renamed = re.sub(rf"(?m)^(\s*(?:module|macromodule)\s+)(\\?)({pattern})(\s|\(|;)", rename, text)
    renamed = re.sub(rf"(?m)^(\s*)(\\?)({pattern})(\s+(?=#|{IDENTIFIER}\s*(?:\[[^\]]*\]\s*)?\())", rename, renamed)

    old_left(verilog_names(renamed, names), names, "identifiers")
    modules = re.findall(rf"(?m)^\s*(?:module|macromodule)\s+({IDENTIFIER})", renamed)
    modules = [name.lstrip("\\") for name in modules]
    if modules != [names[level]]:
        raise Refused(f"modules {modules[:4]} after the rename")
    placed = len(re.findall(rf"(?m)^\s*\\?{re.escape(names[PARTITION])}\s+{IDENTIFIER}\s*\(", renamed))
    if level != PARTITION and placed != PARTITION_COUNT:
        raise Refused(f"{placed} instances of {names[PARTITION]}, not {PARTITION_COUNT}")
    detail = f"module {names[level]}" + (f", {placed} instances of {names[PARTITION]}" if level != PARTITION else "")
    return renamed, f"{detail}, names changed: {count}"


# =============================================================================
# SPEF, constraints and pin order
# =============================================================================

def rename_spef(source, target, level, names):
    """The header and the hierarchy's definitions are rewritten; the name map
    and the nets, which name instances and nets only, are copied as they are."""
    header = []
    with open(source, "rb") as file:
        while True:
            line = file.readline()
            if not line or line.startswith((b"*NAME_MAP", b"*PORTS", b"*D_NET", b"*POWER_NETS", b"*GROUND_NETS")):
                break
            header.append(line.decode())
        designs = []
        for number, text in enumerate(header):
            match = re.match(r'(\*DESIGN\s+)"([^"]*)"(.*)$', text, re.S)
            if match:
                name = names.get(match.group(2), match.group(2))
                designs.append(name)
                header[number] = f'{match.group(1)}"{name}"{match.group(3)}'
                continue
            match = re.match(r'(\*P?DEFINE\s+.*)"([^"]*)"(\s*)$', text, re.S)
            if match:
                header[number] = f'{match.group(1)}"{names.get(match.group(2), match.group(2))}"{match.group(3)}'
        if designs != [names[level]]:
            raise Refused(f"*DESIGN {designs} after the rename")
        words = [(n + 1, w.strip('"')) for n, text in enumerate(header) for w in text.split()]
        old_left(words, names, "header words")
        with open(target, "wb") as output:
            output.write("".join(header).encode())
            output.write(line)
            shutil.copyfileobj(file, output, 16 << 20)
    return f"*DESIGN {designs[0]}"


def rename_sdc(text, source_name, target_name, names):
    """Only current_design names a level in the constraints. The banner's file
    name follows the file; comments are otherwise kept."""
    count = banners = 0
    lines = text.split("\n")
    for number, line in enumerate(lines):
        if line.lstrip().startswith("#"):
            lines[number], found = re.subn(rf"^(#\s*){re.escape(source_name)}(?=:)", rf"\g<1>{target_name}", line)
            banners += found
            continue
        match = re.match(r"(\s*current_design\s+)(\{?)([^\s{}]+)(.*)$", line)
        if match and match.group(3) in names:
            lines[number] = f"{match.group(1)}{match.group(2)}{names[match.group(3)]}{match.group(4)}"
            count += 1
    renamed = "\n".join(lines)
    words = [(n + 1, m.group()) for n, line in enumerate(lines) if not line.lstrip().startswith("#")
             for m in re.finditer(r"(?<![\w$])[A-Za-z_][\w$]*(?![\w$])", line)]
    old_left(words, names, "words outside comments")
    return renamed, f"current_design commands renamed: {count}, banner lines: {banners}"


def rename_csv(text, names):
    header = text.split("\n", 1)[0].split(",")
    if header[:3] != ["pin", "side", "layer"]:
        raise Refused(f"header {header}")
    words = [(line_of(text, m.start()), m.group()) for m in re.finditer(r"[A-Za-z_][\w$]*", text)]
    old_left(words, names, "words")
    return text, "names no cell, copied"


# =============================================================================
# Main
# =============================================================================

def rename(source, target, name, kind, level, corner, names):
    if kind == "gds":
        return rename_gds(source, target, level, names)
    if kind == "spef":
        return rename_spef(source, target, level, names)
    text = source.read_text()
    if kind == "lef":
        text, detail = rename_lef(text, level, names)
    elif kind == "liberty":
        text, detail = rename_liberty(text, level, corner, names)
    elif kind == "verilog":
        text, detail = rename_verilog(text, level, names)
    elif kind == "sdc":
        text, detail = rename_sdc(text, source.name, name, names)
    else:
        text, detail = rename_csv(text, names)
    target.write_text(text)
    return detail


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    source_dir, target_dir, suffix = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
    if not re.fullmatch(r"_[A-Za-z0-9]\w*", suffix):
        sys.exit(f"suffix {suffix!r} is not _ and a word")
    if not source_dir.is_dir():
        sys.exit(f"no folder {source_dir}")
    if target_dir.resolve() == source_dir.resolve():
        sys.exit("the output folder must not be the input folder")
    target_dir.mkdir(parents=True, exist_ok=True)
    names = {level: level + suffix for level in LEVELS}

    expected = [(level, *view) for level in LEVELS for view in views(level)]
    failed = 0
    for level, name, kind, corner in expected:
        source = source_dir / name
        target = target_dir / renamed_file(name, names)
        partial = target.with_name(target.name + ".partial")
        try:
            if not source.is_file():
                raise Refused("missing")
            detail = rename(source, partial, target.name, kind, level, corner, names)
            partial.replace(target)
            print(f"renamed  {name:<30} -> {target.name:<36} {detail}")
        except (Refused, OSError, RuntimeError, UnicodeDecodeError, struct.error) as error:
            failed += 1
            partial.unlink(missing_ok=True)
            target.unlink(missing_ok=True)
            print(f"REFUSED  {name:<30}    {target.name:<36} {error}")

    # Logs of the hand-off's sessions are not views and stay behind
    known = {name for _, name, _, _ in expected}
    for path in sorted(source_dir.iterdir()):
        if path.name not in known:
            print(f"left     {path.name}")

    print(f"Rename {source_dir} -> {target_dir}: "
          + (f"FAIL, {failed} of {len(expected)} files refused" if failed else f"PASS, {len(expected)} files"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
