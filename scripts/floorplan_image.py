# -----------------------------------------------------------------------------
# floorplan_image.py: floorplan picture of a level from its DEF
# -----------------------------------------------------------------------------

import re
from collections import Counter, defaultdict
from pathlib import Path

import pya

DBU = 0.001
FANOUT_LIMIT = 32
LONG_SIDE = 1200
SMALL_WIDTH = 320
MARGIN = 24
FONT = "DejaVu Sans"

POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
INDEX = re.compile(r"\[\d+\]")

# =============================================================================
# Colours
# =============================================================================

UNIT_COLORS = [
    0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b,
    0xe377c2, 0x17becf, 0xbcbd22, 0x393b79, 0xad494a, 0x637939,
    0x7b4173, 0x6baed6, 0xfdae6b, 0x74c476,
]
OTHER_COLOR = 0xa8a8a8
BLOCK_FILL  = 0xe8e8e8
BLOCK_FRAME = 0x202020
PIN_COLOR   = 0x000000
BAND_COLOR  = 0x1a3d8f
BAND_HATCH  = 0x8ea4d2
OUTLINE     = 0x000000


# =============================================================================
# LEF and DEF
# =============================================================================

def read_lef(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    classes.setdefault(macro, words[1])
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes, classes


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def numbers(words, count):
    found = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
    return found[:count]


def orientation(name):
    code = ["N", "W", "S", "E", "FN", "FW", "FS", "FE"].index(name)
    return pya.Trans(code % 4, code >= 4, 0, 0)


class Level:
    def __init__(self, path):
        self.name = Path(path).stem
        self.units_per_um = 1000
        self.die = None
        self.components = {}
        self.pins = []
        self.pin_count = 0
        self.hard_blockages = []
        self.nets = []
        self.read(path)

    def read(self, path):
        section = None
        statement = []
        net = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "DESIGN":
                        self.name = words[1]
                    elif words[0] == "UNITS":
                        self.units_per_um = int(words[3])
                    elif words[0] == "DIEAREA":
                        points = [pya.Point(int(x), int(y)) for x, y in POINT.findall(line)]
                        if len(points) == 2:
                            self.die = pya.Polygon(pya.Box(points[0], points[1]))
                        else:
                            self.die = pya.Polygon(points)
                    elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                        section, statement, net = words[0], [], None
                    continue
                if words[0] == "END" and words[1:2] == [section]:
                    section = None
                    continue

                # Connections only, up to the first '+' of each net
                if section == "NETS":
                    if words[0] == "-":
                        net = []
                        self.nets.append(net)
                        line = line.split(None, 2)[2] if len(words) > 2 else ""
                    if net is None:
                        continue
                    for instance in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", line.split("+", 1)[0]):
                        if instance != "PIN":
                            net.append(instance)
                    if "+" in line or line.rstrip().endswith(";"):
                        net = None
                    continue

                statement += line.replace("(", " ( ").replace(")", " ) ").split()
                if statement[-1] == ";":
                    if statement[0] == "-":
                        getattr(self, "read_" + section.lower())(statement)
                    statement = []
        if self.die is None:
            raise RuntimeError(f"{path}: no DIEAREA")
        if not self.components:
            raise RuntimeError(f"{path}: no placed components")

    def read_components(self, words):
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                x, y = numbers(words[at + 1:at + 4], 2)
                self.components[words[1]] = (words[2], pya.Point(x, y), words[at + 5])
                return

    def read_pins(self, words):
        if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
            return
        self.pin_count += 1
        shapes = []
        for at, word in enumerate(words):
            if word == "LAYER":
                start = words.index("(", at)
                x1, y1, x2, y2 = numbers(words[start:start + 8], 4)
                shapes.append(pya.Box(x1, y1, x2, y2))
            elif word in ("PLACED", "FIXED", "COVER") and shapes:
                x, y = numbers(words[at + 1:at + 4], 2)
                place = pya.Trans(x, y) * orientation(words[at + 5])
                self.pins += [shape.transformed(place) for shape in shapes]
                shapes = []

    def read_blockages(self, words):
        if words[1] != "PLACEMENT" or "SOFT" in words or "PARTIAL" in words:
            return
        at = words.index("RECT")
        x1, y1, x2, y2 = numbers(words[at + 1:at + 9], 4)
        self.hard_blockages.append(pya.Box(x1, y1, x2, y2))


# =============================================================================
# Units
# =============================================================================

# Most cells of the flat netlist have no hierarchy in their name (the
# synthesis tool's gates, the flow's buffers). Each of those takes the unit
# that most of its neighbours on nets of up to FANOUT_LIMIT pins have,
# spreading out from the named cells one net at a time, and a cell that
# reaches no named cell is left without a unit.
def unit_of(name):
    plain = unescape(name)
    if "/" not in plain:
        return None
    return INDEX.sub("[*]", plain.split("/", 1)[0])


def assign_units(nets, logic):
    units = {cell: unit_of(cell) for cell in logic}
    units = {cell: unit for cell, unit in units.items() if unit}
    neighbours = defaultdict(list)
    for net in nets:
        cells = [cell for cell in net if cell in logic]
        if 1 < len(cells) <= FANOUT_LIMIT:
            for cell in cells:
                neighbours[cell].append(cells)

    pending = set(logic) - set(units)
    while pending:
        found = {}
        for cell in pending:
            votes = Counter(units[other] for net in neighbours[cell] for other in net if other in units)
            if votes:
                found[cell] = min(votes.items(), key=lambda vote: (-vote[1], vote[0]))[0]
        if not found:
            break
        units.update(found)
        pending -= set(found)
    return units


# =============================================================================
# Geometry
# =============================================================================

def outline_of(die, blockages):
    """Die less the hard placement blockages that fill one of its corners."""
    outline = pya.Region(die)
    bounds = die.bbox()
    for blockage in blockages:
        on_x = blockage.left <= bounds.left or blockage.right >= bounds.right
        on_y = blockage.bottom <= bounds.bottom or blockage.top >= bounds.top
        if on_x and on_y:
            outline -= pya.Region(blockage)
    return outline


def distance(box, point):
    dx = max(box.left - point.x, 0, point.x - box.right)
    dy = max(box.bottom - point.y, 0, point.y - box.top)
    return (dx * dx + dy * dy) ** 0.5


def pin_marks(pins, outline, outside, inside, least_width):
    edges = list(outline.edges().each())
    marks = pya.Region()
    for pin in pins:
        center = pin.center()
        edge = min(edges, key=lambda candidate: distance(candidate.bbox(), center))
        # Region edges keep the inside on their right
        direction = edge.d()
        out_x = -1 if direction.y > 0 else 1
        out_y = 1 if direction.x > 0 else -1
        if edge.dx() == 0:
            low, high = min(pin.bottom, center.y - least_width // 2), max(pin.top, center.y + least_width // 2)
            x = edge.p1.x
            marks.insert(pya.Box(x - (inside if out_x > 0 else outside), low,
                                 x + (outside if out_x > 0 else inside), high))
        else:
            low, high = min(pin.left, center.x - least_width // 2), max(pin.right, center.x + least_width // 2)
            y = edge.p1.y
            marks.insert(pya.Box(low, y - (inside if out_y > 0 else outside),
                                 high, y + (outside if out_y > 0 else inside)))
    return marks


# =============================================================================
# Picture
# =============================================================================

def font(pixels, bold=False):
    face = pya.QFont(FONT)
    face.setPixelSize(max(1, round(pixels)))
    face.setBold(bold)
    return face


def text_width(face, string):
    return pya.QFontMetrics(face).horizontalAdvance(string)


class Picture:
    def __init__(self):
        self.layout = pya.Layout()
        self.layout.dbu = DBU
        self.top = self.layout.create_cell("FLOORPLAN")
        self.styles = []

    def layer(self, fill, frame=None, pattern=0, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((len(self.styles) + 1, fill, fill if frame is None else frame, pattern, width))
        return self.top.shapes(index)

    def render(self, box, width, height):
        view = pya.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, fill, frame, pattern, line in self.styles:
            node = pya.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = pattern
            node.width = line
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        return view.get_image_with_options(width, height, 0, 2, 0, box, False)


class Floorplan:
    def __init__(self, level, lef, north_band, notch=None):
        self.level = level
        self.picture = Picture()
        scale = pya.ICplxTrans(1.0 / level.units_per_um / DBU)
        outline = outline_of(level.die, level.hard_blockages)
        # A routed layout no longer holds its notch's blockage, so the notch
        # may be given in um
        if notch:
            outline -= pya.Region(pya.Box(*[round(value * level.units_per_um) for value in notch]))
        self.outline = outline.transformed(scale)
        self.bounds = self.outline.bbox()
        self.north_band = north_band

        sizes, classes = lef
        missing = sorted({master for master, *_ in level.components.values() if master not in sizes})
        if missing:
            raise RuntimeError(f"no LEF gives the size of {len(missing)} masters, such as {missing[0]}")

        connected = {cell for net in level.nets for cell in net}
        self.blocks, self.logic = {}, {}
        for name, (master, origin, orient) in level.components.items():
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = pya.Box(origin, origin + pya.Vector(round(width * level.units_per_um),
                                                        round(height * level.units_per_um)))
            box = box.transformed(scale)
            if classes.get(master) == "BLOCK":
                self.blocks[name] = (master, box)
            elif name in connected:
                self.logic[name] = box
        if not self.logic:
            raise RuntimeError(f"{level.name}: no placed standard cell is on a signal net")
        self.pins = [pin.transformed(scale) for pin in level.pins]

        self.units = assign_units(level.nets, self.logic)
        counts = Counter(self.units.values())
        self.order = sorted(counts, key=lambda unit: (-counts[unit], unit))
        if len(self.order) > len(UNIT_COLORS):
            raise RuntimeError(f"{len(self.order)} units, more than the {len(UNIT_COLORS)} colours")
        self.rows = [(unit, counts[unit], color) for unit, color in zip(self.order, UNIT_COLORS)]
        unassigned = len(self.logic) - len(self.units)
        if unassigned:
            self.rows.append(("no unit", unassigned, OTHER_COLOR))
        self.legend = self.rows + [("signal pins", level.pin_count, PIN_COLOR)]

    # Legend size in pixels, with the fonts of the picture
    def legend_size(self):
        self.legend_font = font(15)
        self.title_font = font(20, bold=True)
        self.row_height = 22
        text = max(text_width(self.legend_font, f"{unit}   {count:,}") for unit, count, _ in self.legend)
        width = max(text + 26, text_width(self.title_font, self.level.name),
                    text_width(self.legend_font, "standard cells by unit"))
        height = 30 + 26 + self.row_height * len(self.legend) + 8
        return width, height

    def arrange(self):
        legend_width, legend_height = self.legend_size()
        width_um, height_um = self.bounds.width() * DBU, self.bounds.height() * DBU
        band_strip = 60 if self.north_band else 0

        # In the notch where it fits, else east of the die
        self.um_per_px = max(width_um, height_um) / (LONG_SIDE - 2 * MARGIN)
        self.legend_at = None
        for piece in (pya.Region(self.bounds) - self.outline).each():
            room = piece.bbox()
            if room.width() * DBU / self.um_per_px > legend_width + 40 and \
               room.height() * DBU / self.um_per_px > legend_height + 30:
                self.legend_at = (room.left * DBU + 30 * self.um_per_px, room.top * DBU - 20 * self.um_per_px)
                break
        east = 0
        if self.legend_at is None:
            east = band_strip + 30 + legend_width
            self.um_per_px = max(height_um / (LONG_SIDE - 2 * MARGIN),
                                 width_um / (LONG_SIDE - 2 * MARGIN - east))
            self.legend_at = (self.bounds.right * DBU + (band_strip + 30) * self.um_per_px,
                              self.bounds.top * DBU)
        px = self.um_per_px
        self.view_box = pya.DBox(self.bounds.left * DBU - MARGIN * px, self.bounds.bottom * DBU - MARGIN * px,
                                 self.bounds.right * DBU + (east + MARGIN) * px,
                                 max(self.bounds.top * DBU, self.legend_at[1]) + MARGIN * px)
        bottom_needed = self.legend_at[1] - legend_height * px - MARGIN * px
        if bottom_needed < self.view_box.bottom:
            self.view_box.bottom = bottom_needed
        self.width = round(self.view_box.width() / px)
        self.height = round(self.view_box.height() / px)

    def to_px(self, x, y):
        return ((x - self.view_box.left) / self.um_per_px, (self.view_box.top - y) / self.um_per_px)

    def draw_layout(self):
        picture = self.picture
        px = round(self.um_per_px / DBU)

        # Band hatched beneath the cells, its edge and bar above them
        if self.north_band:
            layer_name, height = self.north_band
            top = self.bounds.top
            band = pya.Box(self.bounds.left, top - round(height / DBU), self.bounds.right, top)
            picture.layer(BAND_HATCH, BAND_HATCH, pattern=5).insert(band)

        shapes = {unit: picture.layer(color) for unit, _count, color in self.rows}
        for cell, box in self.logic.items():
            shapes[self.units.get(cell, "no unit")].insert(box)

        blocks = picture.layer(BLOCK_FILL, BLOCK_FRAME, width=2)
        for master, box in self.blocks.values():
            blocks.insert(box)

        if self.north_band:
            picture.layer(BAND_COLOR).insert(pya.Box(band.left, band.bottom - px, band.right, band.bottom + px))
            bar = pya.Box(self.bounds.right + 10 * px, band.bottom, self.bounds.right + 16 * px, band.top)
            picture.layer(BAND_COLOR).insert(bar)

        marks = pin_marks(self.pins, self.outline, 9 * px, 2 * px, round(1.5 * px))
        picture.layer(PIN_COLOR).insert(marks)
        picture.layer(OUTLINE, OUTLINE, pattern=1, width=2).insert(self.outline)

        x, y = self.legend_at
        y -= (30 + 26) * self.um_per_px
        for unit, count, color in self.legend:
            box = pya.DBox(x, y - 15 * self.um_per_px, x + 15 * self.um_per_px, y)
            picture.layer(color).insert(box.to_itype(DBU))
            y -= self.row_height * self.um_per_px
        return picture.render(self.view_box, self.width, self.height)

    # Text is painted by Qt on the rendered layout, since KLayout's own fonts
    # are either upper case only or fixed in size. Qt's fonts need the
    # application object, so the script runs in klayout -z, not -zz.
    def draw_text(self, image):
        painter = pya.QPainter(image)
        painter.setRenderHint(pya.QPainter.Antialiasing)
        painter.setRenderHint(pya.QPainter.TextAntialiasing)
        painter.setPen(pya.QColor(0, 0, 0))

        for name, (master, box) in sorted(self.blocks.items()):
            self.label_block(painter, unescape(name), master, box)

        if self.north_band:
            layer_name, height = self.north_band
            top = self.bounds.top * DBU
            x, y = self.to_px(self.bounds.right * DBU, top - height / 2)
            painter.save()
            painter.setFont(self.legend_font)
            painter.setPen(pya.QColor(BAND_COLOR >> 16, (BAND_COLOR >> 8) & 0xff, BAND_COLOR & 0xff))
            painter.translate(x + 24, y)
            painter.rotate(90)
            label = f"{layer_name} band, {height:g} um"
            painter.drawText(-text_width(self.legend_font, label) / 2, -4, label)
            painter.restore()

        x, y = self.to_px(*self.legend_at)
        painter.setFont(self.title_font)
        painter.drawText(x, y + 20, self.level.name)
        painter.setFont(self.legend_font)
        painter.drawText(x, y + 46, "standard cells by unit")
        y += 30 + 26
        for unit, count, _color in self.legend:
            painter.drawText(x + 24, y + 13, f"{unit}   {count:,}")
            y += self.row_height
        painter.end()

    def label_block(self, painter, name, master, box):
        left, top = self.to_px(box.left * DBU, box.top * DBU)
        width, height = box.width() * DBU / self.um_per_px, box.height() * DBU / self.um_per_px

        # Upright only where that gives the larger text
        def fitted(along, across):
            size = min(20, across / 3.2)
            while size > 7 and max(text_width(font(size, True), name), text_width(font(size), master)) > 0.9 * along:
                size -= 0.5
            return size
        flat, upright = fitted(width, height), fitted(height, width)
        size = max(flat, upright)

        painter.save()
        painter.translate(left + width / 2, top + height / 2)
        if upright > flat:
            painter.rotate(-90)
        name_font, master_font = font(size, bold=True), font(0.85 * size)
        painter.setFont(name_font)
        painter.drawText(-text_width(name_font, name) / 2, -0.15 * size, name)
        painter.setFont(master_font)
        painter.drawText(-text_width(master_font, master) / 2, 1.0 * size, master)
        painter.restore()

    def save(self, image_path, small_path):
        self.arrange()
        image = self.draw_layout()
        self.draw_text(image)
        Path(image_path).parent.mkdir(parents=True, exist_ok=True)
        if not image.save(image_path):
            raise RuntimeError(f"could not write {image_path}")
        print(f"{image_path}: {image.width()} x {image.height()} px, {self.um_per_px:.3f} um a pixel")
        if small_path:
            small = image.scaledToWidth(SMALL_WIDTH, pya.Qt.SmoothTransformation)
            if not small.save(small_path):
                raise RuntimeError(f"could not write {small_path}")
            print(f"{small_path}: {small.width()} x {small.height()} px")

    def report(self):
        print(f"{self.level.name}: {len(self.logic)} standard cells, {len(self.blocks)} blocks, "
              f"{len(self.pins)} pin shapes")
        for unit, count, _color in self.rows:
            print(f"  {unit:24s} {count:7d}")


# =============================================================================
# Main
# =============================================================================

inputs = globals()
for setting in ("layout_def", "lefs", "image"):
    if not inputs.get(setting):
        raise RuntimeError(f"no {setting} given (-rd {setting}=...)")
lef_paths = inputs["lefs"].split()
for path in [inputs["layout_def"]] + lef_paths:
    if not Path(path).is_file():
        raise RuntimeError(f"missing input {path}")

band = inputs.get("north_band", "").split()
notch = [float(value) for value in inputs.get("notch", "").split()]
if notch and len(notch) != 4:
    raise RuntimeError(f"notch needs x1 y1 x2 y2 in um, not {inputs['notch']}")
floorplan = Floorplan(Level(inputs["layout_def"]), read_lef(lef_paths),
                      (band[0], float(band[1])) if band else None, notch)
floorplan.report()
floorplan.save(inputs["image"], inputs.get("small_image"))
