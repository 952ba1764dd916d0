# ============================================================================
# layout_picture.py : routed block by unit, with macros and gates
# ============================================================================
# Spare-cell clusters (spare_c*) are marked apart from the units' cells.
# Given an ECO change file, the spares it takes into use and the routed
# wires of the nets it names are drawn on top.
# Run as: openroad -python -exit layout_picture.py DATABASE.odb SHAPES.txt [CHANGES.eco]
#   then: klayout -zz -r layout_picture.py -rd shapes=SHAPES.txt -rd out=PICTURE.png
# OpenROAD reads the database and KLayout draws, because only KLayout has
# scalable fonts here.

import os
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


def spare_cluster(name):
    return name.split("_")[1]


def check_complete(macros, gates):
    missing = [path for path in MACROS if path not in macros] + [path for path in GATES if path not in gates]
    if missing:
        fail(f"{len(missing)} expected instances missing: {', '.join(missing)}")


# ----------------------------------------------------------------------------
# Shapes from the database (OpenROAD)
# ----------------------------------------------------------------------------
# Fields of each change after its keyword
CHANGES = {"use": ("instance", "master"), "net": ("net",), "disconnect": ("instance", "pin"),
           "connect": ("instance", "pin", "net")}


def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            shapes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


# The database escapes bus brackets in names, and the change file may not.
def changed_shapes(block, changes_path):
    def escaped(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    def find_inst(name):
        return block.findInst(name) or block.findInst(escaped(name))

    def find_net(name):
        return block.findNet(name) or block.findNet(escaped(name))

    if not os.path.isfile(changes_path):
        fail(f"no change file {changes_path}")
    problems = []
    used = []
    nets = {}
    with open(changes_path) as changes:
        for number, raw in enumerate(changes, 1):
            where = f"{changes_path}:{number}"
            words = raw.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] not in CHANGES or len(words) != len(CHANGES[words[0]]) + 1:
                problems.append(f"{where}: cannot read '{raw.strip()}'")
                continue
            if words[0] == "net":
                net = find_net(words[1])
                if net is None:
                    problems.append(f"{where}: no net {words[1]} in the database")
                else:
                    nets.setdefault(net.getName(), (where, net))
                continue

            inst = find_inst(words[1])
            if inst is None:
                problems.append(f"{where}: no instance {words[1]} in the database")
                continue
            if words[0] == "use":
                box = inst.getBBox()
                master = inst.getMaster().getName()
                if not words[1].startswith("spare_c"):
                    problems.append(f"{where}: {words[1]} is not a spare cell")
                elif any(name == words[1] for name, *_ in used):
                    problems.append(f"{where}: {words[1]} is taken into use a second time")
                elif master != words[2]:
                    problems.append(f"{where}: {words[1]} is a {master}, the file names {words[2]}")
                elif not inst.isPlaced():
                    problems.append(f"{where}: {words[1]} is not placed")
                else:
                    used.append((words[1], master, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                continue
            if inst.findITerm(words[2]) is None:
                problems.append(f"{where}: {words[1]} has no pin {words[2]}")
            if words[0] == "connect":
                net = find_net(words[3])
                if net is None:
                    problems.append(f"{where}: no net {words[3]} in the database")
                else:
                    nets.setdefault(net.getName(), (where, net))

    wires = {}
    for name, (where, net) in nets.items():
        wire = net.getWire()
        wires[name] = wire_shapes(wire) if wire is not None else []
        if not wires[name]:
            problems.append(f"{where}: net {name} has no routed wire")
    if not used and not nets and not problems:
        problems.append(f"{changes_path} holds no spare in use and no net")
    if problems:
        for problem in problems:
            print(f"layout_picture: {problem}", file=sys.stderr)
        fail(f"{changes_path} does not match the database ({len(problems)} "
             f"{'problem' if len(problems) == 1 else 'problems'})")
    return used, wires


def extract(database_path, shapes_path, changes_path=None):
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
            cluster = spare_cluster(name)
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

    used, wires = changed_shapes(block, changes_path) if changes_path else ([], {})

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
        for name, master, *corners in used:
            shapes.write(f"used {name} {master} {' '.join(map(str, corners))}\n")
        for name, boxes in wires.items():
            for corners in boxes:
                shapes.write(f"wire {name} {' '.join(map(str, corners))}\n")
    print(f"layout_picture: {len(cells)} cells, {len(macros)} macros, {len(gates)} gates, "
          f"{len(spares)} spare clusters")
    if changes_path:
        print(f"layout_picture: {changes_path}: {len(used)} spares in use, {len(wires)} nets, "
              f"{sum(map(len, wires.values()))} wire shapes")


# ----------------------------------------------------------------------------
# Picture (KLayout)
# ----------------------------------------------------------------------------
WIDTH = 900
TEXT = 3.4
MACRO_TEXT = 3.0
LEGEND_WIDTH = 94
INSET_ZOOM = 8
INSET_SIZE = (82, 64)
ECO_COLOUR = 0xFF00FF
ECO_TEXT = 2.4
SPARE_MARK = 1.2


def blend(colour, share):
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    channels = [int(value * share + 255 * (1 - share)) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def read_shapes(shapes_path):
    macros = {}
    gates = {}
    cells = []
    spares = {}
    used = []
    wires = {}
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
                spares[fields[1]] = [int(value) for value in fields[2:]]
            elif fields[0] == "used":
                used.append((fields[1], fields[2], *[int(value) for value in fields[3:]]))
            elif fields[0] == "wire":
                wires.setdefault(fields[1], []).append([int(value) for value in fields[2:]])
            else:
                fail(f"unknown line in {shapes_path}: {line.strip()}")
    if die is None or units_per_micron is None:
        fail(f"{shapes_path} has no die area")
    check_complete(macros, gates)
    missing = [name for name, *_ in used if spare_cluster(name) not in spares]
    if missing:
        fail(f"spares in use outside every cluster: {', '.join(missing)}")
    return units_per_micron, die, macros, gates, cells, spares, used, wires


def draw(shapes_path, picture_path):
    um, die, macros, gates, cells, spares, used, wires = read_shapes(shapes_path)

    layout = pya.Layout()
    layout.dbu = 1.0 / um
    top = layout.create_cell("picture")
    styles = []
    overlays = []

    # The view draws layers in the order they are made, the last on top, and
    # the overlay layers after all others.
    def layer(fill, frame, width=1, filled=True, overlay=False):
        number = len(styles) + len(overlays) + 1
        (overlays if overlay else styles).append((number, fill, frame, width, filled))
        return top.shapes(layout.layer(number, 0))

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
    if used or wires:
        eco_marks = layer(0x000000, 0x000000, overlay=True)
        eco_wires = layer(ECO_COLOUR, ECO_COLOUR, width=2, overlay=True)
        eco_spares = layer(ECO_COLOUR, 0x000000, overlay=True)
        eco_backgrounds = layer(0xFFFFFF, 0xFFFFFF, overlay=True)
        eco_labels = layer(0, 0x000000, filled=False, overlay=True)
        eco_covers = layer(0xFFFFFF, 0xFFFFFF, overlay=True)

    # Advance widths of KLayout's sans stick font, in text heights
    def text_length(string, size):
        widths = [1.0 if char == " " else 0.45 if char in "ijlt.,:;/" else 0.6 if char == "f" else
                  1.4 if char in "mw" else 0.85 for char in " " + string]
        return sum(widths) * size * um

    # KLayout marks every text origin with a dot, so each text starts one
    # space after its origin and the dot is covered in the colour beneath.
    def text(string, x, y, size=TEXT, centred=False, vertical=False, under=0xFFFFFF, overlay=False):
        offset = text_length(string, size) / 2 if centred else 0
        origin_x, origin_y = (x, y - offset) if vertical else (x - offset, y)
        rotation = pya.Trans.R90 if vertical else pya.Trans.R0
        label = pya.Text(" " + string, pya.Trans(rotation, int(origin_x), int(origin_y)), int(size * um), 2)
        label.valign = pya.VAlign.VAlignCenter
        (eco_labels if overlay else labels).insert(label)
        if overlay:
            cover = eco_covers
        else:
            if under not in covers:
                covers[under] = layer(under, under)
            cover = covers[under]
        cover.insert(pya.Box(int(origin_x - um / 3), int(origin_y - um / 3), int(origin_x + um / 3),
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
    for x0, y0, x1, y1 in spares.values():
        spare_shapes.insert(pya.Box(int(x0 - um), int(y0 - um), int(x1 + um), int(y1 + um)))

    # ECO nets, and the spares in use grown to be seen
    wire_region = pya.Region()
    for boxes in wires.values():
        for corners in boxes:
            wire_region.insert(pya.Box(*corners))
    if wires:
        eco_wires.insert(wire_region.merged())
    for name, master, *corners in used:
        box = pya.Box(*corners)
        eco_spares.insert(box.enlarged(max(0, (SPARE_MARK * um - box.width()) // 2),
                                       max(0, (SPARE_MARK * um - box.height()) // 2)))

    # Names of the spares in use, in a column beside their cluster and led to
    # each cell. Each column takes the side and height that cover the least
    # of the wires, clusters, macros and earlier columns, kept near the cluster.
    obstacles = wire_region.sized(um)
    for corners in list(spares.values()) + list(macros.values()):
        obstacles.insert(pya.Box(*corners).enlarged(um, um))
    inside = pya.Box(die[0] + um, die[1] + um, die[2] - um, die[3] - um)
    pitch = 1.15 * ECO_TEXT * um
    by_cluster = {}
    for name, master, *corners in used:
        by_cluster.setdefault(spare_cluster(name), []).append((name, pya.Box(*corners).center()))
    for cluster, members in by_cluster.items():
        members.sort(key=lambda member: -member[1].y)
        x0, y0, x1, y1 = spares[cluster]
        visible = [text_length(name, ECO_TEXT) - ECO_TEXT * um + 3 * um for name, _ in members]
        height = len(members) * pitch
        choices = []
        for shift in range(-12, 13):
            middle = (y0 + y1) / 2 + shift * pitch
            for side, near_x in ((-1, x0 - 4 * um), (1, x1 + 4 * um)):
                far_x = near_x + side * max(visible)
                column = pya.Box(int(min(near_x, far_x)), int(middle - height / 2), int(max(near_x, far_x)),
                                 int(middle + height / 2))
                if inside.contains(column.p1) and inside.contains(column.p2):
                    cover = (pya.Region(column) & obstacles).area() / um ** 2
                    choices.append((cover + 10 * abs(shift), abs(shift), side, near_x, middle, column))
        if not choices:
            fail(f"no room inside the die to name the spares of {cluster}")
        _, _, side, near_x, middle, column = min(choices, key=lambda choice: choice[:3])
        obstacles.insert(column)

        for index, ((name, cell), width) in enumerate(zip(members, visible)):
            label_y = middle + height / 2 - (index + 0.5) * pitch
            far_x = near_x + side * width
            eco_backgrounds.insert(pya.Box(int(min(near_x, far_x)), int(label_y - 0.6 * ECO_TEXT * um),
                                           int(max(near_x, far_x)), int(label_y + 0.6 * ECO_TEXT * um)))
            text(name, min(near_x, far_x) + um / 2 - ECO_TEXT * um, label_y, ECO_TEXT, overlay=True)
            eco_marks.insert(pya.Path([pya.Point(int(near_x), int(label_y)), cell], int(um / 5)))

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
    if used:
        eco_spares.insert(pya.Box(legend_x, int(y - 1.5 * um), legend_x + 4 * um, int(y + 1.5 * um)))
        text(f"used spare ({len(used)})", legend_x + 3 * um, y, under=ECO_COLOUR)
        y -= 6 * um
    if wires:
        eco_wires.insert(pya.Box(legend_x, int(y - um / 4), legend_x + 4 * um, int(y + um / 4)))
        text(f"ECO net ({len(wires)})", legend_x + 3 * um, y, under=ECO_COLOUR)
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
    for number, fill, frame, width, filled in styles + overlays:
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
    if len(sys.argv) not in (3, 4):
        fail("usage: openroad -python -exit layout_picture.py DATABASE.odb SHAPES.txt [CHANGES.eco]")
    extract(*sys.argv[1:])
else:
    import pya

    if "shapes" not in globals() or "out" not in globals():
        fail("usage: klayout -zz -r layout_picture.py -rd shapes=SHAPES.txt -rd out=PICTURE.png")
    draw(shapes, out)
