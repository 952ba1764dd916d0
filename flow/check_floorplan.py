# ============================================================================
# check_floorplan.py : placed design against the floorplan and scan targets
# ============================================================================
# Run as: openroad -python -exit check_floorplan.py --floorplan F.odb --placed P.odb --config flow/config.mk

import argparse
import fnmatch
import re
import sys

import odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
START_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
HEIGHT_RATIO = 1.4
RATIO_TOLERANCE = 0.05
TOP_LAYER = "M7"
SCAN_CHAINS = 16
CORE_CLOCKS = ("core_clk", "cfg_clk", "noc_clk")
ROW_MINIMUM_UM = 14.0

WEST_ORDER = [
    "mem_awvalid mem_awready mem_awid* mem_awaddr* mem_awlen* mem_awsize* mem_awburst*",
    "mem_wvalid mem_wready mem_wdata* mem_wstrb* mem_wlast",
    "mem_bvalid mem_bready mem_bid* mem_bresp*",
    "cw_tvalid cw_tready cw_tdata* cw_tid* cw_tlast cw_req_valid cw_req_tid* cw_req_beats*",
    "sym_tvalid sym_tready sym_tdata* sym_tid* sym_tlast sym_tuser*",
    "mem_arvalid mem_arready mem_arid* mem_araddr* mem_arlen* mem_arsize* mem_arburst*",
    "mem_rvalid mem_rready mem_rid* mem_rdata* mem_rresp* mem_rlast",
]
NORTH_PORTS = ["*_clk", "*_rst_n", "sfn_tick*", "csr_*", "scan_*"]

# Unit path, column (0 east, 2 west), place in the column
MACRO_PLAN = [
    ("u_tint/u_write/u_bank1", 0, "south"),
    ("u_frame/u_fi_bank1", 0, "middle"),
    ("u_sched/u_state_ram", 0, "north"),
    ("u_tint/u_write/u_bank0", 1, "south"),
    ("u_frame/u_fi_bank0", 1, "middle"),
    ("u_sched/u_mode_ram", 1, "north"),
    ("u_tint/u_read/u_bank0_lo", 2, "north"),
    ("u_tint/u_read/u_bank0_hi", 2, "north"),
    ("u_tint/u_read/u_bank1_lo", 2, "north"),
    ("u_tint/u_read/u_bank1_hi", 2, "north"),
]

misses = []


def check(condition, message):
    print(f"{'pass' if condition else 'FAIL'}  {message}")
    if not condition:
        misses.append(message)


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, box):
    return microns(block, box.xMax() - box.xMin()) * microns(block, box.yMax() - box.yMin())


def is_physical_only(master):
    return master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


def inside(box, outline):
    return (box.xMin() >= outline.xMin() and box.yMin() >= outline.yMin()
            and box.xMax() <= outline.xMax() and box.yMax() <= outline.yMax())


def bit_key(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def expected_order(block, groups):
    names = [bterm.getName() for bterm in block.getBTerms()]
    order = []
    for group in groups:
        for pattern in group.split():
            bits = sorted((name for name in names if fnmatch.fnmatchcase(name, pattern)), key=bit_key)
            order += bits
    return order


def pin_place(block, bterm):
    box = bterm.getBBox()
    die = block.getDieArea()
    x = (box.xMin() + box.xMax()) // 2
    y = (box.yMin() + box.yMax()) // 2
    if box.xMin() <= die.xMin():
        side = "west"
    elif box.xMax() >= die.xMax():
        side = "east"
    elif box.yMax() >= die.yMax():
        side = "north"
    elif box.yMin() <= die.yMin():
        side = "south"
    else:
        side = "inside"
    layers = {pin_box.getTechLayer().getName() for pin in bterm.getBPins() for pin_box in pin.getBoxes()}
    return side, x, y, layers


# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_scan_flop(inst):
    # Spare flops (flow/spares.tcl) are on no chain
    return inst.getMaster().getName().startswith("SDFH") and not inst.getName().startswith("spare_c")


def clock_roots(net, cache):
    name = net.getName()
    if name in cache:
        return cache[name]
    found = set()
    seen = set()
    queue = [net]
    while queue:
        current = queue.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        found |= {bterm.getName() for bterm in current.getBTerms() if bterm.getName() in CORE_CLOCKS}
        source = driver(current)
        if source is None or is_scan_flop(source.getInst()):
            continue
        for iterm in source.getInst().getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                queue.append(iterm.getNet())
    cache[name] = found
    return found


def through_buffers(net, limit=8):
    """The driver behind buffers and inverters: ('port', name), ('flop', inst) or ('logic', None)."""
    for _ in range(limit):
        if net.getBTerms():
            return "port", net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return "none", None
        inst = source.getInst()
        if is_scan_flop(inst):
            return "flop", inst
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1 or inputs[0].getNet() is None:
            return "logic", None
        net = inputs[0].getNet()
    return "logic", None


def flop_loads(net, limit=8):
    loads = []
    queue = [(net, 0)]
    while queue:
        current, depth = queue.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_scan_flop(inst):
                loads.append((inst.getName(), iterm.getMTerm().getName()))
                continue
            outputs = [term for term in inst.getITerms() if term.isOutputSignal() and term.getNet()]
            inputs = [term for term in inst.getITerms() if term.isInputSignal()]
            if len(inputs) == 1 and len(outputs) == 1 and depth < limit:
                queue.append((outputs[0].getNet(), depth + 1))
            else:
                loads.append((inst.getName(), "logic"))
    return loads


def scan_loads(net, limit=8):
    """Scan flops whose SI a net reaches, and ports it reaches, through buffers and inverters."""
    flops = []
    ports = set()
    queue = [(net, 0)]
    while queue:
        current, depth = queue.pop()
        ports |= {bterm.getName() for bterm in current.getBTerms()}
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_scan_flop(inst):
                if iterm.getMTerm().getName() == "SI":
                    flops.append(inst)
                continue
            outputs = [term for term in inst.getITerms() if term.isOutputSignal() and term.getNet()]
            inputs = [term for term in inst.getITerms() if term.isInputSignal()]
            if len(inputs) == 1 and len(outputs) == 1 and depth < limit:
                queue.append((outputs[0].getNet(), depth + 1))
    return flops, ports


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_settings(settings):
    print("== settings")
    check(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER, f"MAX_ROUTING_LAYER is {TOP_LAYER}")
    check(settings.get("MIN_ROUTING_LAYER") in ("M1", "M2"), "MIN_ROUTING_LAYER is M1 or M2")
    check(float(settings.get("CORE_START_UTILIZATION", 0)) == START_UTILIZATION,
          f"CORE_START_UTILIZATION is {START_UTILIZATION:g}")
    check(float(settings.get("CORE_HEIGHT_RATIO", 0)) == HEIGHT_RATIO, f"CORE_HEIGHT_RATIO is {HEIGHT_RATIO}")
    check(int(settings.get("SCAN_CHAINS", 0)) == SCAN_CHAINS, f"SCAN_CHAINS is {SCAN_CHAINS}")
    halo = [float(value) for value in settings.get("MACRO_PLACE_HALO", "0 0").split()]
    check(min(halo) >= 2.0, "MACRO_PLACE_HALO is at least 2 um each way")
    rows_halo = min(float(settings.get("MACRO_ROWS_HALO_X", 0)), float(settings.get("MACRO_ROWS_HALO_Y", 0)))
    check(rows_halo >= 2.0, "MACRO_ROWS_HALO_X and _Y are at least 2 um")
    channel = float(settings.get("COLUMN_CHANNEL_UM", 0))
    check(channel - 2 * rows_halo >= ROW_MINIMUM_UM,
          f"rows between macro columns are at least {ROW_MINIMUM_UM:g} um long, so they get taps")
    return rows_halo, channel


def check_outline(block):
    print("== outline (floorplan database)")
    core = block.getCoreArea()
    core_area = area(block, core)
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_physical_only(master):
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = 100.0 * used / core_area
    check(abs(utilization - START_UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"start utilization {utilization:.1f}% (cells and macros over the core) is "
          f"{START_UTILIZATION:g} +- {UTILIZATION_TOLERANCE:g}%")
    width = microns(block, core.xMax() - core.xMin())
    height = microns(block, core.yMax() - core.yMin())
    check(abs(height / width - HEIGHT_RATIO) <= RATIO_TOLERANCE,
          f"core {width:.2f} x {height:.2f} um, height over width {height / width:.3f} is "
          f"{HEIGHT_RATIO} +- {RATIO_TOLERANCE}")


def check_macros(block, rows_halo, channel, legalized):
    print("== macros")
    core = block.getCoreArea()
    halo = int(rows_halo * block.getDbUnitsPerMicron())
    macros = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
    check(len(macros) == len(MACRO_PLAN), f"{len(macros)} macros, plan has {len(MACRO_PLAN)}")

    placed = {}
    for path, column, place in MACRO_PLAN:
        found = [inst for name, inst in macros.items() if name.startswith(path + "/")]
        if len(found) != 1:
            check(False, f"one macro under {path}")
            continue
        inst = found[0]
        box = inst.getBBox()
        placed[path] = (column, place, box)
        check(inst.getOrient() == "R0", f"{path} unrotated (R0, pins west), is {inst.getOrient()}")
        check(inst.isFixed(), f"{path} fixed ({inst.getPlacementStatus()})")

    columns = {}
    for path, (column, place, box) in placed.items():
        columns.setdefault(column, []).append((path, place, box))
    lefts = {column: {entry[2].xMin() for entry in entries} for column, entries in columns.items()}
    check(all(len(values) == 1 for values in lefts.values()) and len(lefts) == 3,
          "three columns, each macro of a column at one x")
    if len(lefts) != 3 or not all(len(values) == 1 for values in lefts.values()):
        return
    left = {column: next(iter(values)) for column, values in lefts.items()}
    right = {column: max(entry[2].xMax() for entry in entries) for column, entries in columns.items()}
    check(left[0] > left[1] > left[2], "columns run east, middle, west")
    check(core.xMax() - right[0] <= block.getDbUnitsPerMicron(), "east column flush with the core's east edge")
    for east, west in ((0, 1), (1, 2)):
        gap = microns(block, left[east] - right[west])
        check(gap >= channel - 0.06, f"channel between columns {west} and {east} is {gap:.2f} um")
    logic_width = microns(block, left[2] - core.xMin())
    check(logic_width >= microns(block, core.xMax() - core.xMin()) / 3,
          f"logic area west of the columns is {logic_width:.1f} um wide")

    for column, entries in columns.items():
        for path, place, box in entries:
            if place == "south":
                check(box.yMin() - core.yMin() <= halo, f"{path} at the south edge")
            elif place == "north" and column != 2:
                check(core.yMax() - box.yMax() <= halo, f"{path} at the north end")
        souths = [box for path, place, box in entries if place == "south"]
        middles = [box for path, place, box in entries if place == "middle"]
        norths = [box for path, place, box in entries if place == "north"]
        if souths and middles and norths:
            check(souths[0].yMax() <= middles[0].yMin() and middles[0].yMax() <= norths[0].yMin(),
                  f"column {column}: write bank south, interleaver bank middle, table north")
    read_column = sorted((box for path, place, box in columns.get(2, [])), key=lambda box: box.yMin())
    check(read_column and core.yMax() - read_column[-1].yMax() <= 2 * halo,
          "read transposer at the north of the west column")
    check(all(low.yMax() <= high.yMin() for low, high in zip(read_column, read_column[1:])),
          "read transposer macros do not overlap")

    print("== keep-outs")
    keepouts = []
    for inst in macros.values():
        box = inst.getBBox()
        keepouts.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for x0, y0, x1, y1 in keepouts:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                intruders.append(inst.getName())
                break
    if legalized:
        check(not intruders, f"no cell within {rows_halo:g} um of a macro ({len(intruders)} found"
              + (f", e.g. {intruders[0]})" if intruders else ")"))
    else:
        print(f"note  cells are not legalized yet; {len(intruders)} lie within {rows_halo:g} um of a macro,"
              " and the rows below keep them out at legalization")
    row_hits = 0
    for row in block.getRows():
        box = row.getBBox()
        for x0, y0, x1, y1 in keepouts:
            if box.xMin() < x1 - 1 and x0 + 1 < box.xMax() and box.yMin() < y1 - 1 and y0 + 1 < box.yMax():
                row_hits += 1
                break
    check(row_hits == 0, f"no row inside a macro keep-out ({row_hits} found)")


def check_pins(block):
    print("== pins")
    places = {bterm.getName(): pin_place(block, bterm) for bterm in block.getBTerms()
              if bterm.getSigType() not in ("POWER", "GROUND")}
    west = expected_order(block, WEST_ORDER)
    check(len(west) == 541, f"{len(west)} west-edge ports, plan has 541")
    on_west = [name for name, place in places.items() if place[0] == "west"]
    check(set(on_west) == set(west), "exactly the memory, codeword and symbol ports on the west edge")
    by_height = sorted(on_west, key=lambda name: places[name][2])
    check(by_height == west, "west-edge order south to north: AW, W, B, cw_, sym_, AR, R, each LSB south")

    north = [name for name in places if any(fnmatch.fnmatchcase(name, pattern) for pattern in NORTH_PORTS)]
    check(all(places[name][0] == "north" for name in north),
          f"clocks, resets, sfn_tick, csr_ and scan_ ports ({len(north)}) on the north edge")
    check(not [name for name, place in places.items() if place[0] in ("east", "south", "inside")],
          "no pin on the east or south edge")
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    offset = microns(block, abs(places["core_clk"][1] - middle)) if "core_clk" in places else 1e9
    check(offset <= 1.0, f"core_clk {offset:.2f} um from the middle of the north edge")
    outside = [bterm.getName() for bterm in block.getBTerms()
               if bterm.getSigType() not in ("POWER", "GROUND") and not inside(bterm.getBBox(), die)]
    check(not outside, f"every pin inside the die ({len(outside)} outside"
          + (f", e.g. {outside[0]})" if outside else ")"))
    layers = set().union(*(place[3] for place in places.values()))
    check(layers <= {"M4", "M5"}, f"signal pins on {sorted(layers)}")


def check_layers(block, tech):
    print("== layers")
    order = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    top = order.index(TOP_LAYER)
    above = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer()
                if layer is not None and layer.getName() in order and order.index(layer.getName()) > top:
                    above.add(layer.getName())
    check(not above, f"no supply wire above {TOP_LAYER} ({sorted(above)})")
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        pin_layers = set()
        if net is not None:
            for bterm in net.getBTerms():
                for pin in bterm.getBPins():
                    pin_layers |= {shape.getTechLayer().getName() for shape in pin.getBoxes()}
        check(pin_layers == {TOP_LAYER}, f"{name} block pins on {TOP_LAYER} straps ({sorted(pin_layers)})")


def check_scan(block):
    print("== scan")
    flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().getName().startswith(("DFF", "DHL", "DLL"))]
    check(not plain, f"every flop is a scan flop ({len(plain)} plain" + (f", e.g. {plain[0]})" if plain else ")"))

    cache = {}
    domain = {}
    for inst in flops:
        roots = clock_roots(inst.findITerm("CLK").getNet(), cache)
        domain[inst.getName()] = next(iter(roots)) if len(roots) == 1 else ",".join(sorted(roots)) or "none"

    first_stages = set()
    for inst in flops:
        kind, source = through_buffers(inst.findITerm("D").getNet())
        foreign = kind == "port" or (kind == "flop" and domain[source.getName()] != domain[inst.getName()])
        out = inst.findITerm("QN").getNet()
        if foreign and out is not None:
            loads = flop_loads(out)
            data_loads = [load for load in loads if load[1] != "SI"]
            if len(data_loads) == 1 and data_loads[0][1] == "D":
                first_stages.add(inst.getName())

    chained = set()
    chains = 0
    for index in range(SCAN_CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        if port is None:
            check(False, f"scan_in[{index}] exists")
            continue
        net = port.getNet()
        members = []
        ends = False
        while net is not None:
            following, ports = scan_loads(net)
            ends = f"scan_out[{index}]" in ports
            if len(following) != 1 or following[0].getName() in chained:
                break
            inst = following[0]
            members.append(inst)
            chained.add(inst.getName())
            net = inst.findITerm("QN").getNet()
        domains = {domain[inst.getName()] for inst in members}
        if members and ends:
            chains += 1
        check(bool(members) and ends, f"chain {index}: scan_in to scan_out through {len(members)} flops")
        check(len(domains) == 1 and next(iter(domains), "") in CORE_CLOCKS,
              f"chain {index}: one clock domain ({', '.join(sorted(domains))})")
        if members:
            check(members[-1].getName() not in first_stages,
                  f"chain {index}: does not end on a synchronizer's first stage")
    check(chains == SCAN_CHAINS, f"{chains} complete chains, target {SCAN_CHAINS}")
    check(len(chained) == len(flops), f"{len(chained)} of {len(flops)} scan flops on a chain")
    for inst in flops:
        if inst.getName() in first_stages:
            loads = flop_loads(inst.findITerm("QN").getNet())
            if len({load[0] for load in loads}) != 1:
                check(False, f"synchronizer {inst.getName()} feeds only its second stage")
                break
    else:
        check(True, f"{len(first_stages)} synchronizer first stages feed their second stage alone")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--global-placement", action="store_true",
                        help="the placed database is not legalized yet")
    arguments = parser.parse_args()

    settings = read_config(arguments.config)
    rows_halo, channel = check_settings(settings)

    database, block = load(arguments.floorplan)
    check_outline(block)

    database, block = load(arguments.placed)
    check_macros(block, rows_halo, channel, not arguments.global_placement)
    check_pins(block)
    check_layers(block, database.getTech())
    check_scan(block)

    print(f"check_floorplan: {'FAIL' if misses else 'PASS'} ({len(misses)} misses)")
    return 1 if misses else 0


sys.exit(main())
