import os
import re
import sys

try:
    import pya as db
    import pya as lay
except ImportError:
    import klayout.db as db
    import klayout.lay as lay

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_FLAVOURS = ("R", "L", "SL")
MEMORIES = ("fakeram_256x128", "fakeregfile_64x64")
ROW_HEIGHT = 0.27

# COLOURS
BACKGROUND = 0x0C0F14
SIGNAL_COLOURS = {
    "M1": 0x4A78FF,
    "M2": 0xFF4D5E,
    "M3": 0x3CD070,
    "M4": 0xFFD23C,
    "M5": 0xFF8A2A,
    "M6": 0xE65CFF,
    "M7": 0x3FE0F0,
}
POWER_LAYERS = ("M8", "M9")
POWER_COLOUR = 0x4A505C
DENSITY_LOW = 0x1C2738
DENSITY_HIGH = 0x8CA2C8
DENSITY_LEVELS = 8
MACRO_COLOUR = 0xC8A070
DIE_COLOUR = 0xF0F0F0
TEXT_COLOUR = 0xFFFFFF

# The picture is drawn at three times its size and scaled down. Wires get two
# of those three pixels, so the density map still shows through dense routing.
OVERSAMPLING = 3
WIRE_WIDTH = 2

# KLayout dither patterns
SOLID = 0
HOLLOW = 1
SPARSE = 3
HATCHED = 5

# Cells of these LEF classes fill rows and tie wells, so the density map
# leaves them out.
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
MACRO_CLASSES = ("BLOCK", "PAD", "RING", "COVER")
INSTANCE_NAME = 1  # property key of the DEF instance name


# KLayout takes a message given to sys.exit as a clean exit, so the message
# is printed and the code given as a number.
def fail(message):
    print("layout picture: " + message, file=sys.stderr)
    sys.exit(1)


def environment(name):
    value = os.environ.get(name, "")
    if value == "":
        fail(f"{name} is not set")
    return value


def mix(colour, other, share):
    channels = []
    for shift in (16, 8, 0):
        first = (colour >> shift) & 0xFF
        second = (other >> shift) & 0xFF
        channels.append(round(first * (1 - share) + second * share))
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


# Font 2 of the view is a plain vector font that scales with the picture.
TEXT_FONT = 2
CHARACTER_WIDTH = 0.9


def label(string, x, y, size, upright=False, centred=True):
    text = db.DText(string, db.DTrans(1 if upright else 0, False, db.DVector(x, y)), size, TEXT_FONT)
    text.halign = db.HAlign.HAlignCenter if centred else db.HAlign.HAlignLeft
    text.valign = db.VAlign.VAlignCenter
    return text


# LEF FILES
def lef_files():
    platform = environment("PLATFORM_DIR")
    files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in CELL_FLAVOURS]
    files += [os.path.join(platform, "lef", memory + ".lef") for memory in MEMORIES]
    files.append(os.path.join(REPOSITORY, "views", "droop_temp_sensor.lef"))
    files += os.environ.get("EXTRA_LEFS", "").split()

    unique = {}
    for path in files:
        if not os.path.isfile(path):
            fail(f"no LEF at {path}")
        unique.setdefault(os.path.realpath(path), path)
    return list(unique.values())


def macro_classes(paths):
    classes = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, flags=re.M | re.S):
            found = re.search(r"^\s*CLASS\s+([^;]+);", match.group(2), flags=re.M)
            classes[match.group(1)] = " ".join(found.group(1).split()) if found else "CORE"
    return classes


class Picture:
    # DESIGN
    def __init__(self, def_path, lefs, width):
        self.classes = macro_classes(lefs)

        options = db.LoadLayoutOptions()
        config = options.lefdef_config
        config.lef_files = [os.path.abspath(path) for path in lefs]
        config.read_lef_with_def = False
        config.macro_resolution_mode = 1
        config.produce_cell_outlines = True
        config.produce_lef_pins = False
        config.produce_obstructions = False
        config.produce_via_geometry = False
        config.produce_pins = False
        config.produce_labels = False
        config.produce_lef_labels = False
        config.produce_blockages = False
        config.produce_regions = False
        config.special_routing_suffix = ".SPNET"
        config.special_routing_datatype = 6
        config.instance_property_name = INSTANCE_NAME

        # The reader warns once for every purpose that is switched off above.
        # Missing macros, the one warning that matters here, are checked below.
        verbosity = db.Logger.verbosity
        db.Logger.set_verbosity(-1)
        self.layout = db.Layout()
        try:
            self.layout.read(def_path, options)
        except RuntimeError as error:
            fail(f"cannot read {def_path}: {error}")
        finally:
            db.Logger.set_verbosity(verbosity)

        self.top = self.layout.top_cell()
        if self.top is None:
            fail(f"{def_path} holds no design")
        missing = sorted({instance.cell.name for instance in self.top.each_inst()
                          if instance.cell.name not in self.classes and not instance.cell.name.startswith("VIA")})
        if missing:
            fail(f"{def_path} places cells that no LEF defines: {' '.join(missing[:10])}")

        self.die = self.outline()
        self.macros = []
        self.cells = []
        for instance in self.top.each_inst():
            kind = self.classes.get(instance.cell.name)
            if kind is None:
                continue
            if kind.split()[0] in MACRO_CLASSES:
                name = str(instance.property(INSTANCE_NAME) or instance.cell.name).replace("\\", "")
                self.macros.append((name, instance.dbbox()))
            elif not kind.startswith(PHYSICAL_CLASSES):
                self.cells.append(instance.dbbox())

        self.styles = []
        self.legend = []
        self.added = 0
        self.dimmed = False
        self.set_width(width)

    def layer_index(self, name):
        for index in self.layout.layer_indexes():
            if self.layout.get_info(index).name == name:
                return index
        return None

    def outline(self):
        index = self.layer_index("OUTLINE")
        box = db.DBox()
        if index is not None:
            for shape in self.top.shapes(index).each():
                box += shape.dbbox()
        if box.empty() or box.area() == 0:
            fail("the DEF has no DIEAREA")
        return box

    def new_layer(self, name):
        self.added += 1
        return self.layout.layer(db.LayerInfo(1000 + self.added, 0, name))

    def style(self, index, colour, dither=SOLID, width=OVERSAMPLING, frame=None):
        self.styles.append((index, colour, dither, width, colour if frame is None else frame))

    def dim(self, colour):
        return mix(colour, BACKGROUND, 0.75) if self.dimmed else colour

    # Strokes of the font are one pixel of the oversampled picture wide, so
    # each text is laid down three by three times, a third of a pixel apart.
    def insert_text(self, index, text):
        step = self.microns(1 / OVERSAMPLING)
        for column in range(OVERSAMPLING):
            for row in range(OVERSAMPLING):
                self.top.shapes(index).insert(text.moved(column * step, row * step))

    def microns(self, pixels):
        return pixels / self.pixels_per_micron

    # PICTURE SIZE
    # The die fills the width less a margin of 2% on each side. The legend
    # goes below it, so the height is known only once the legend is drawn.
    def set_width(self, width):
        self.width = width
        self.margin = 0.02 * self.die.width()
        self.pixels_per_micron = width / (self.die.width() + 2 * self.margin)
        self.frame = db.DBox(self.die.left - self.margin, self.die.bottom - self.margin,
                             self.die.right + self.margin, self.die.top + self.margin)

    # DENSITY MAP
    def add_density(self):
        step = max(self.microns(12), 8 * ROW_HEIGHT)
        columns = max(1, int(self.die.width() / step + 0.999))
        rows = max(1, int(self.die.height() / step + 0.999))
        area = [[0.0] * columns for _ in range(rows)]
        for box in self.cells:
            column = min(columns - 1, max(0, int((box.center().x - self.die.left) / step)))
            row = min(rows - 1, max(0, int((box.center().y - self.die.bottom) / step)))
            area[row][column] += box.area()

        levels = [self.new_layer(f"density {level}") for level in range(DENSITY_LEVELS)]
        for row in range(rows):
            for column in range(columns):
                if area[row][column] == 0:
                    continue
                left = self.die.left + column * step
                bottom = self.die.bottom + row * step
                square = db.DBox(left, bottom, left + step, bottom + step) & self.die
                # A bin mostly under macros is skipped, since the few cells
                # beside the macro would show as a hot spot.
                free = square.area() - sum((square & box).area() for _, box in self.macros)
                if free < 0.2 * square.area():
                    continue
                level = min(DENSITY_LEVELS - 1, int(area[row][column] / free * DENSITY_LEVELS))
                self.top.shapes(levels[level]).insert(square)

        for level, index in enumerate(levels):
            self.style(index, self.dim(mix(DENSITY_LOW, DENSITY_HIGH, level / (DENSITY_LEVELS - 1))))
        shades = [self.dim(mix(DENSITY_LOW, DENSITY_HIGH, share / 4)) for share in range(5)]
        self.legend.append((shades, "cell density, 0 to 100%"))

    # MACROS
    def add_macros(self):
        outline = self.new_layer("macros")
        for _, box in self.macros:
            self.top.shapes(outline).insert(box)
        self.style(outline, self.dim(MACRO_COLOUR), dither=HATCHED, width=2 * OVERSAMPLING)

    # ROUTING
    # Rails on M1 and M2 follow every row and at this scale would cover the
    # density map, so they are left out. Stripes are drawn faded.
    def add_routing(self):
        for metal, colour in SIGNAL_COLOURS.items():
            index = self.layer_index(metal + ".SPNET")
            if index is not None and metal not in ("M1", "M2"):
                self.style(index, self.dim(mix(colour, BACKGROUND, 0.6)), dither=SPARSE, width=WIRE_WIDTH)
        for metal in POWER_LAYERS:
            for name in (metal, metal + ".SPNET"):
                index = self.layer_index(name)
                if index is not None:
                    self.style(index, self.dim(POWER_COLOUR), dither=HOLLOW, width=WIRE_WIDTH)
        for metal, colour in SIGNAL_COLOURS.items():
            index = self.layer_index(metal)
            if index is not None:
                self.style(index, self.dim(colour), width=WIRE_WIDTH)
            self.legend.append(([self.dim(colour)], metal))
        self.legend.append(([self.dim(mix(SIGNAL_COLOURS[metal], BACKGROUND, 0.6)) for metal in ("M5", "M6", "M7")],
                            "power, M3 to M7"))
        self.legend.append(([self.dim(POWER_COLOUR)], "power, M8 and M9"))

    # DIE
    def add_die(self):
        die = self.new_layer("die")
        self.top.shapes(die).insert(self.die)
        self.style(die, DIE_COLOUR, dither=HOLLOW, width=2 * OVERSAMPLING)

    # Names run along the longer side of a macro. One too small to hold its
    # name at the smallest readable size gets the name across its edges.
    def add_names(self):
        plates = self.new_layer("name plates")
        names = self.new_layer("names")
        for name, box in self.macros:
            upright = box.height() > 1.3 * box.width()
            length = box.height() if upright else box.width()
            across = box.width() if upright else box.height()
            size = min(0.8 * length / (CHARACTER_WIDTH * len(name)), 0.3 * across, self.microns(26))
            size = max(size, self.microns(11))
            self.insert_text(names, label(name, box.center().x, box.center().y, size, upright))
            half_length = 0.5 * CHARACTER_WIDTH * len(name) * size + 0.4 * size
            plate = db.DBox(-half_length, -0.8 * size, half_length, 0.8 * size)
            if upright:
                plate = plate.transformed(db.DTrans(db.DTrans.R90))
            self.top.shapes(plates).insert(plate.moved(box.center().x, box.center().y))
        self.style(plates, BACKGROUND, frame=mix(MACRO_COLOUR, BACKGROUND, 0.4))
        self.style(names, TEXT_COLOUR, frame=BACKGROUND)

    # LEGEND
    def add_legend(self, *titles):
        texts = self.new_layer("legend text")
        size = self.microns(min(max(11, self.width / 80), 16))
        line = 1.9 * size
        left = self.die.left
        top = self.die.bottom - self.margin
        for title in titles:
            top -= line
            self.insert_text(texts, label(title, left, top, size, centred=False))

        # As many columns as fit across the die, each as wide as its longest entry
        for columns in range(len(self.legend), 0, -1):
            rows = -(-len(self.legend) // columns)
            widths = [(4.5 + CHARACTER_WIDTH * max(len(text) for _, text in self.legend[start:start + rows])) * size
                      for start in range(0, len(self.legend), rows)]
            if sum(widths) <= self.die.width() + self.margin:
                break
        for number, (shades, text) in enumerate(self.legend):
            x = left + sum(widths[:number // rows])
            y = top - (1 + number % rows) * line
            step = 2.2 * size / len(shades)
            for position, shade in enumerate(shades):
                swatch = self.new_layer(f"legend {number} {position}")
                self.top.shapes(swatch).insert(db.DBox(x + position * step, y - 0.55 * size,
                                                       x + (position + 1) * step, y + 0.55 * size))
                self.style(swatch, shade)
            self.insert_text(texts, label(text, x + 2.9 * size, y, size, centred=False))
        self.style(texts, TEXT_COLOUR, frame=BACKGROUND)
        self.frame.bottom = top - (rows + 1) * line

    # RENDERING
    def save(self, image):
        view = lay.LayoutView()
        view.set_config("background-color", "#%06x" % BACKGROUND)
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-font", str(TEXT_FONT))
        view.set_config("text-color", "#%06x" % TEXT_COLOUR)
        view.set_config("apply-text-trans", "true")
        view.set_config("text-lazy-rendering", "false")
        view.set_config("drop-small-cells", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()

        for index, colour, dither, width, frame in self.styles:
            info = self.layout.get_info(index)
            node = lay.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}@1" if info.layer >= 0 else f"{info.name}@1"
            node.fill_color = colour
            node.frame_color = frame
            node.dither_pattern = dither
            node.width = width
            view.insert_layer(view.end_layers(), node)

        height = round(self.frame.height() * self.pixels_per_micron)
        if os.path.exists(image):
            os.remove(image)
        try:
            view.save_image_with_options(image, self.width, height, 1, OVERSAMPLING, 0, self.frame, False)
        except RuntimeError as error:
            fail(f"cannot write {image}: {error}")
        if not os.path.isfile(image) or os.path.getsize(image) == 0:
            fail(f"no image written at {image}")
        print(f"layout picture: {image}, {self.width} x {height} pixels, "
              f"{len(self.macros)} macros, {len(self.cells)} logic cells")


def from_environment():
    def_path = environment("DEF")
    if not os.path.isfile(def_path):
        fail(f"no DEF at {def_path}")
    width = environment("WIDTH")
    if not width.isdigit() or int(width) < 200:
        fail(f"WIDTH must be a number of pixels from 200 up, not {width}")
    return Picture(def_path, lef_files(), int(width))


def main():
    image = environment("IMAGE")
    picture = from_environment()
    picture.add_density()
    picture.add_macros()
    picture.add_routing()
    picture.add_die()
    picture.add_names()
    picture.add_legend(f"{picture.top.name}, die {picture.die.width():.1f} x {picture.die.height():.1f} um")
    picture.save(image)


if __name__ == "__main__":
    main()
