# ============================================================================
# layout_picture.py : routed block by unit, with macros and gates
# ============================================================================
# Spare-cell clusters (spare_c*) are marked apart from the units' cells.
# Run as: openroad -python -exit layout_picture.py DATABASE.odb SHAPES.txt
#   then: klayout -zz -r layout_picture.py -rd shapes=SHAPES.txt -rd out=PICTURE.png
# OpenROAD reads the database and KLayout draws, because only KLayout has
# scalable fonts here.

import sys

try:
    import odb
except ImportError:
    odb = None

# Unit prefixes, legend names and colours
UNITS = [
    ("u_ingress/", "u_ingress", 0xF0E442),
    ("u_sched/", "u_sched", 0xD55E00),
    ("u_tint/u_write/", "u_tint/u_write", 0x56B4E9),
    ("u_tint/u_read/", "u_tint/u_read", 0x009E73),
    ("u_tint/u_noc/", "u_tint/u_noc", 0xE69F00),
    ("u_frame/", "u_frame", 0xCC79A7),
    ("u_csr/", "u_csr", 0x0072B2),
    ("u_clocks/", "u_clocks", 0x000000),
]
OTHER = ("clock, hold, port buffers", 0xB4B4B4)
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")

MACROS = [
    "u_sched/u_mode_ram",
    "u_sched/u_state_ram",
    "u_tint/u_write/u_bank0",
    "u_tint/u_write/u_bank1",
    "u_tint/u_read/u_bank0_lo",
    "u_tint/u_read/u_bank0_hi",
    "u_tint/u_read/u_bank1_lo",
    "u_tint/u_read/u_bank1_hi",
    "u_frame/u_fi_bank0",
    "u_frame/u_fi_bank1",
]
GATES = [
    "u_clocks/u_gate_ingress/u_icg",
    "u_clocks/u_gate_memwr/u_icg",
    "u_clocks/u_gate_memrd/u_icg",
    "u_clocks/u_gate_frame/u_icg",
]


def fail(message):
    print(f"layout_picture: ERROR {message}", file=sys.stderr)
    sys.exit(1)


def short_name(path):
    return path.split("/")[-1].removeprefix("u_")


def owning_unit(name):
    return next((index for index, (prefix, _, _) in enumerate(UNITS) if name.startswith(prefix)), len(UNITS))


def check_complete(macros, gates):
    missing = [path for path in MACROS if path not in macros] + [path for path in GATES if path not in gates]
    if missing:
        fail(f"{len(missing)} expected instances missing: {', '.join(missing)}")


# ----------------------------------------------------------------------------
# Shapes from the database (OpenROAD)
# ----------------------------------------------------------------------------
def extract(database_path, shapes_path):
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    chip = database.getChip()
    if chip is None:
        fail(f"{database_path} holds no design")
    block = chip.getBlock()

    macros = {}
    gates = {}
    cells = []
    spares = {}
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        master = inst.getMaster()
        name = inst.getName()
        box = inst.getBBox()
        corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if name.startswith("spare_c"):
            cluster = name.split("_")[1]
            known = spares.get(cluster, corners)
            spares[cluster] = (min(known[0], corners[0]), min(known[1], corners[1]),
                               max(known[2], corners[2]), max(known[3], corners[3]))
        elif master.isBlock():
            path = next((path for path in MACROS if name.startswith(path + "/")), None)
            if path is None:
                fail(f"macro {name} is not one of the ten SRAMs")
            macros[path] = corners
        elif name in GATES:
            gates[name] = corners
        elif not master.getName().startswith(PHYSICAL_ONLY):
            cells.append((owning_unit(name), *corners))
    check_complete(macros, gates)
    empty = [name for index, (_, name, _) in enumerate(UNITS) if not any(cell[0] == index for cell in cells)]
    if empty:
        fail(f"no placed cell in {', '.join(empty)}")

    die = block.getDieArea()
    with open(shapes_path, "w") as shapes:
        shapes.write(f"dbu {block.getDbUnitsPerMicron()}\n")
        shapes.write(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
        for path, corners in macros.items():
            shapes.write(f"macro {path} {' '.join(map(str, corners))}\n")
        for path, corners in gates.items():
            shapes.write(f"gate {path} {' '.join(map(str, corners))}\n")
        for cell in cells:
            shapes.write(f"cell {' '.join(map(str, cell))}\n")
        for cluster, corners in sorted(spares.items()):
            shapes.write(f"spare {cluster} {' '.join(map(str, corners))}\n")
    print(f"layout_picture: {len(cells)} cells, {len(macros)} macros, {len(gates)} gates, "
          f"{len(spares)} spare clusters")


# ----------------------------------------------------------------------------
# Picture (KLayout)
# ----------------------------------------------------------------------------
WIDTH = 900
TEXT = 3.4
MACRO_TEXT = 3.0
LEGEND_WIDTH = 94
INSET_ZOOM = 8
INSET_SIZE = (82, 64)


def blend(colour, share):
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    channels = [int(value * share + 255 * (1 - share)) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def read_shapes(shapes_path):
    macros = {}
    gates = {}
    cells = []
    spares = []
    die = None
    units_per_micron = None
    with open(shapes_path) as shapes:
        for line in shapes:
            fields = line.split()
            if fields[0] == "dbu":
                units_per_micron = int(fields[1])
            elif fields[0] == "die":
                die = [int(value) for value in fields[1:]]
            elif fields[0] == "macro":
                macros[fields[1]] = [int(value) for value in fields[2:]]
            elif fields[0] == "gate":
                gates[fields[1]] = [int(value) for value in fields[2:]]
            elif fields[0] == "cell":
                cells.append([int(value) for value in fields[1:]])
            elif fields[0] == "spare":
                spares.append([int(value) for value in fields[2:]])
            else:
                fail(f"unknown line in {shapes_path}: {line.strip()}")
    if die is None or units_per_micron is None:
        fail(f"{shapes_path} has no die area")
    check_complete(macros, gates)
    return units_per_micron, die, macros, gates, cells, spares


def draw(shapes_path, picture_path):
    um, die, macros, gates, cells, spares = read_shapes(shapes_path)

    layout = pya.Layout()
    layout.dbu = 1.0 / um
    top = layout.create_cell("picture")
    styles = []

    # The view draws layers in the order they are made, the last on top.
    def layer(fill, frame, width=1, filled=True):
        styles.append((len(styles) + 1, fill, frame, width, filled))
        return top.shapes(layout.layer(len(styles), 0))

    unit_colours = [colour for _, _, colour in UNITS] + [OTHER[1]]
    unit_shapes = [layer(colour, colour) for colour in unit_colours]
    die_shapes = layer(0, 0x000000, filled=False)
    macro_units = sorted({owning_unit(path) for path in MACROS})
    macro_shapes = {unit: layer(blend(UNITS[unit][2], 0.3), 0x303030, width=2) for unit in macro_units}
    spare_shapes = layer(0xFFFFFF, 0x000000, width=2)
    gate_shapes = layer(0xE00000, 0x000000)
    ring_shapes = layer(0, 0xE00000, width=2, filled=False)
    backgrounds = layer(0xFFFFFF, 0xFFFFFF)
    marks = layer(0x000000, 0x000000)
    labels = layer(0, 0x000000, filled=False)
    covers = {}

    # Advance widths of KLayout's sans stick font, in text heights
    def text_length(string, size):
        widths = [1.0 if char == " " else 0.45 if char in "ijlt.,:;/" else 0.6 if char == "f" else
                  1.4 if char in "mw" else 0.85 for char in " " + string]
        return sum(widths) * size * um

    # KLayout marks every text origin with a dot, so each text starts one
    # space after its origin and the dot is covered in the colour beneath.
    def text(string, x, y, size=TEXT, centred=False, vertical=False, under=0xFFFFFF):
        offset = text_length(string, size) / 2 if centred else 0
        origin_x, origin_y = (x, y - offset) if vertical else (x - offset, y)
        rotation = pya.Trans.R90 if vertical else pya.Trans.R0
        label = pya.Text(" " + string, pya.Trans(rotation, int(origin_x), int(origin_y)), int(size * um), 2)
        label.valign = pya.VAlign.VAlignCenter
        labels.insert(label)
        if under not in covers:
            covers[under] = layer(under, under)
        covers[under].insert(pya.Box(int(origin_x - um / 3), int(origin_y - um / 3), int(origin_x + um / 3),
                                     int(origin_y + um / 3)))

    def backed_text(string, x, y, size=TEXT, centred=False):
        length = text_length(string, size)
        left = x - length / 2 if centred else x
        backgrounds.insert(pya.Box(int(left - um), int(y - 0.8 * size * um), int(left + length + um),
                                   int(y + 0.8 * size * um)))
        text(string, x, y, size, centred=centred)

    # Cells by unit
    unit_regions = [pya.Region() for _ in unit_colours]
    for unit, x0, y0, x1, y1 in cells:
        unit_regions[unit].insert(pya.Box(x0, y0, x1, y1))
    for shapes, region in zip(unit_shapes, unit_regions):
        shapes.insert(region)

    # Die and macros, names along the column or below the short ones
    die_shapes.insert(pya.Box(*die))
    for path in MACROS:
        x0, y0, x1, y1 = macros[path]
        unit = owning_unit(path)
        macro_shapes[unit].insert(pya.Box(x0, y0, x1, y1))
        name = short_name(path)
        if text_length(name, MACRO_TEXT) < y1 - y0 - 2 * um:
            text(name, (x0 + x1) / 2, (y0 + y1) / 2, MACRO_TEXT, centred=True, vertical=True,
                 under=blend(UNITS[unit][2], 0.3))
        else:
            centre_x = min((x0 + x1) / 2, die[2] - 2 * um - text_length(name, MACRO_TEXT) / 2)
            backed_text(name, centre_x, y0 - 3 * um, MACRO_TEXT, centred=True)

    # Spare clusters, each a white box with a black frame around its cells
    for x0, y0, x1, y1 in spares:
        spare_shapes.insert(pya.Box(int(x0 - um), int(y0 - um), int(x1 + um), int(y1 + um)))

    # Regional gates, ringed
    cluster = pya.Box()
    for path in GATES:
        gate_shapes.insert(pya.Box(*gates[path]))
        cluster += pya.Box(*gates[path])
    centre = cluster.center()
    radius = max(cluster.width(), cluster.height()) // 2 + 3 * um
    ring_shapes.insert(pya.Polygon.ellipse(pya.Box(centre.x - radius, centre.y - radius, centre.x + radius,
                                                   centre.y + radius), 48))
    name = "regional gates"
    backed_text(name, centre.x - radius - 2 * um - text_length(name, TEXT), centre.y)

    # Legend
    legend_x = die[2] + 8 * um
    y = die[3] - 3 * um
    text("cells by unit", legend_x - um, y)
    y -= 6.5 * um
    for shapes, name, colour in zip(unit_shapes, [name for _, name, _ in UNITS] + [OTHER[0]], unit_colours):
        shapes.insert(pya.Box(legend_x, int(y - 2 * um), legend_x + 4 * um, int(y + 2 * um)))
        text(name, legend_x + 3 * um, y, under=colour)
        y -= 6 * um
    y -= 2 * um
    macro_colour = blend(UNITS[macro_units[0]][2], 0.3)
    macro_shapes[macro_units[0]].insert(pya.Box(legend_x, int(y - 2 * um), legend_x + 4 * um, int(y + 2 * um)))
    text("SRAM, tinted by unit", legend_x + 3 * um, y, under=macro_colour)
    y -= 6 * um
    gate_shapes.insert(pya.Box(legend_x, int(y - um), legend_x + 4 * um, int(y + um)))
    text("regional clock gate", legend_x + 3 * um, y, under=0xE00000)
    y -= 6 * um
    if spares:
        spare_shapes.insert(pya.Box(legend_x, int(y - 1.5 * um), legend_x + 4 * um, int(y + 1.5 * um)))
        text(f"spare cluster ({len(spares)})", legend_x + 3 * um, y, under=0xFFFFFF)
        y -= 6 * um
    y -= 4 * um

    # Gate cluster inset
    inset_width, inset_height = INSET_SIZE[0] * um, INSET_SIZE[1] * um
    inset = pya.Box(legend_x, int(y - inset_height), legend_x + inset_width, int(y))
    text(f"regional gates, {INSET_ZOOM}x", legend_x - um, y + 3.5 * um)
    half_width, half_height = inset_width // (2 * INSET_ZOOM), inset_height // (2 * INSET_ZOOM)
    window = pya.Region(pya.Box(centre.x - half_width, centre.y - half_height, centre.x + half_width,
                                centre.y + half_height))
    zoom = pya.ICplxTrans(float(INSET_ZOOM), 0, False, inset.center().x - INSET_ZOOM * centre.x,
                          inset.center().y - INSET_ZOOM * centre.y)
    for shapes, region in zip(unit_shapes, unit_regions):
        shapes.insert((region & window).transformed(zoom))
    ring_shapes.insert(pya.Polygon(inset))

    # Two gate names above the cluster and two below, each led to its gate
    by_x = sorted(GATES, key=lambda path: gates[path][0])
    for pair, column in ((by_x[:2], -1), (by_x[2:], 1)):
        pair = sorted(pair, key=lambda path: gates[path][1])
        for path, row in zip(pair, (-1, 1)):
            box = pya.Box(*gates[path]).transformed(zoom)
            gate_shapes.insert(box)
            label_x = inset.center().x + column * inset_width / 4
            label_y = inset.center().y + row * (inset_height / 2 - 4 * um)
            backed_text(short_name(path.rsplit("/", 1)[0]), label_x, label_y, centred=True)
            marks.insert(pya.Path([pya.Point(int(label_x), int(label_y - row * 2.5 * um)),
                                   pya.Point(box.center().x, box.top if row > 0 else box.bottom)], int(um / 5)))

    # Scale and north
    bar = 50
    y = die[1] + 4 * um
    marks.insert(pya.Box(legend_x, y - um // 2, legend_x + bar * um, y + um // 2))
    for x in (legend_x, legend_x + bar * um):
        marks.insert(pya.Box(x - um // 4, y - 2 * um, x + um // 4, y + 2 * um))
    text(f"{bar} um", legend_x + bar * um / 2, y + 5 * um, centred=True)
    arrow_x = legend_x + (bar + 16) * um
    marks.insert(pya.Polygon([pya.Point(arrow_x, y + 8 * um), pya.Point(arrow_x - 2 * um, y + 3 * um),
                              pya.Point(arrow_x + 2 * um, y + 3 * um)]))
    marks.insert(pya.Box(arrow_x - um // 4, y - 2 * um, arrow_x + um // 4, y + 3 * um))
    text("N", arrow_x, y + 12 * um, centred=True)

    # Image
    canvas = pya.DBox(die[0] / um - 2, die[1] / um - 2, die[2] / um + LEGEND_WIDTH, die[3] / um + 2)
    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for number, fill, frame, width, filled in styles:
        properties = pya.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0 if filled else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                       ("apply-text-trans", "true"), ("text-lazy-rendering", "false")):
        view.set_config(key, value)
    height = int(round(WIDTH * canvas.height() / canvas.width()))
    view.save_image_with_options(picture_path, WIDTH, height, 0, 1, 0, canvas, False)
    print(f"layout_picture: wrote {picture_path} ({WIDTH} x {height})")


if odb is not None:
    if len(sys.argv) != 3:
        fail("usage: openroad -python -exit layout_picture.py DATABASE.odb SHAPES.txt")
    extract(sys.argv[1], sys.argv[2])
else:
    import pya

    if "shapes" not in globals() or "out" not in globals():
        fail("usage: klayout -zz -r layout_picture.py -rd shapes=SHAPES.txt -rd out=PICTURE.png")
    draw(shapes, out)
