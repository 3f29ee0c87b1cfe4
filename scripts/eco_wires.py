#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_wires.py: nets and layers that an ECO's routing changed
# -----------------------------------------------------------------------------
"""Usage: eco_wires.py START.def FINAL.def TECH.lef [NETS_OUT]

Compares the routing of every signal net of two DEFs piece by piece (each
wire, patch and via of the NETS section) and prints the nets whose pieces
or pins differ, the pieces added and removed on each metal and cut layer,
and the layers that carry any of them, each of which is a mask to change.
Special nets are compared as a whole. NETS_OUT receives the changed nets'
names, one a line.
"""

import collections
import re
import sys


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        raise SystemExit(f"no {name} section")
    return text[start:end]


def via_layers(def_text, lef_text):
    layers = {}
    for match in re.finditer(r"^VIA (\S+).*?^END \1", lef_text, re.S | re.M):
        cuts = re.findall(r"^\s*LAYER (\S+) ;", match.group(0), re.M)
        layers[match.group(1)] = [layer for layer in cuts if layer.startswith("V")]
    for line in section(def_text, "VIAS").splitlines():
        words = line.split()
        if len(words) > 1 and words[0] == "-":
            found = re.search(r"\+ LAYERS \S+ (\S+) \S+", line)
            layers[words[1]] = [found.group(1)] if found else sorted(set(re.findall(r"RECT (V\d)", line)))
    return layers


def nets(def_text):
    result = {}
    body = section(def_text, "NETS")
    for chunk in body.split("\n    - ")[1:]:
        chunk = chunk.split(" ;")[0]
        name = chunk.split()[0]
        pins = tuple(sorted(re.findall(r"\( (\S+ \S+) \)", chunk.split("+")[0])))
        pieces = collections.Counter()
        for piece in re.split(r"\+ ROUTED|\bNEW\b", chunk)[1:]:
            piece = " ".join(piece.split()).split(" + ")[0]
            if piece:
                pieces[piece] += 1
        result[name] = (pins, pieces)
    return result


def layers_of(piece, vias):
    words = piece.split()
    found = {words[0]}
    for word in words[1:]:
        if word in vias:
            found.update(vias[word])
    return found


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    start_text = open(sys.argv[1]).read()
    final_text = open(sys.argv[2]).read()
    vias = via_layers(start_text, open(sys.argv[3]).read())
    vias.update(via_layers(final_text, open(sys.argv[3]).read()))
    start = nets(start_text)
    final = nets(final_text)
    if not start or not final:
        raise SystemExit("no nets read")

    changed = []
    added = collections.Counter()
    removed = collections.Counter()
    for name in sorted(set(start) | set(final)):
        pins_before, before = start.get(name, ((), collections.Counter()))
        pins_after, after = final.get(name, ((), collections.Counter()))
        if pins_before == pins_after and before == after:
            continue
        changed.append(name)
        for piece in (after - before).elements():
            for layer in layers_of(piece, vias):
                added[layer] += 1
        for piece in (before - after).elements():
            for layer in layers_of(piece, vias):
                removed[layer] += 1

    special_same = section(start_text, "SPECIALNETS") == section(final_text, "SPECIALNETS")
    print(f"ECO wires: {len(changed)} of {len(final)} signal nets changed, "
          f"{len(set(final) - set(start))} new, {len(set(start) - set(final))} gone; "
          f"special nets {'unchanged' if special_same else 'CHANGED'}")
    order = lambda layer: (int(re.sub(r"\D", "", layer) or 0), layer)
    for layer in sorted(set(added) | set(removed), key=order):
        print(f"ECO wires: {layer:4s} {added[layer]:6d} pieces added {removed[layer]:6d} removed")
    masks = sorted(set(added) | set(removed), key=order)
    print(f"ECO wires: layers with new or changed wires ({len(masks)}): {' '.join(masks)}")
    if len(sys.argv) > 4:
        with open(sys.argv[4], "w") as file:
            file.write("".join(f"{name}\n" for name in changed))
    sys.exit(0 if special_same else 1)


main()
