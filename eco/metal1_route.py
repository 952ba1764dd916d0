# ============================================================================
# metal1_route.py : route the changed nets with every other wire held
# ============================================================================
# openroad -python eco/metal1_route.py OUT_DIR THREADS LEF...
#
# The incremental router on a routed database also redraws neighbouring nets
# and the clock trunks, and cannot lower its top layer there. So the patched
# design is read afresh from its DEF, every net that the ECO leaves alone
# becomes a special net whose wires are fixed shapes, and only the changed
# nets are routed, on M2 to M5. Their wiring is then spliced into the patched
# DEF (eco/metal1_splice.py).

import os
import sys

import odb
from openroad import Design, Tech

out_dir, threads = sys.argv[1], sys.argv[2]
lefs = sys.argv[3:]

tech = Tech()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(f"{out_dir}/eco_patched.def")
block = design.getBlock()

changed = set(open(f"{out_dir}/eco_nets.txt").read().split())
missing = [name for name in changed if block.findNet(name) is None]
if missing:
    print(f"FAIL metal1_route: nets not in the patched DEF: {' '.join(missing)}")
    sys.exit(1)

# Area of the change: the changed nets' pins and 20 um around them
dbu = block.getDbUnitsPerMicron()
margin = 20 * dbu
boxes = [iterm.getBBox() for name in changed for iterm in block.findNet(name).getITerms()]
area = odb.Rect(min(box.xMin() for box in boxes) - margin, min(box.yMin() for box in boxes) - margin,
                max(box.xMax() for box in boxes) + margin, max(box.yMax() for box in boxes) + margin)

# Filler cells carry no pins and only the rails' metal, which the supply nets
# hold already, and cells outside the area take no part in the change:
# without them pin access takes a fraction of the time. Routing that strays
# outside the area is caught by the check of the final database.
removed = 0
for inst in list(block.getInsts()):
    box = inst.getBBox()
    outside = (box.xMax() < area.xMin() or box.xMin() > area.xMax()
               or box.yMax() < area.yMin() or box.yMin() > area.yMax())
    if inst.getMaster().isFiller() or outside:
        odb.dbInst_destroy(inst)
        removed += 1

print(f"metal1_route: {removed} cells outside the change's area or fillers left out")

# Held nets
held = 0
shapes = 0
for net in block.getNets():
    if net.getName() in changed or net.isSpecial():
        continue
    wire = net.getWire()
    net.setSpecial()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        path_shape = odb.dbWirePathShape()
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                box = shape.getBox()
                odb.dbSBox_create(swire, shape.getTechLayer(), box.xMin(), box.yMin(),
                                  box.xMax(), box.yMax(), "NONE")
            shapes += 1
    odb.dbWire_destroy(wire)
    held += 1
print(f"metal1_route: {held} nets held as {shapes} fixed shapes, {len(changed)} to route")

# Corner spacing
# The router does not judge the convex-corner rule of M2 to M5 between its
# new wires and fixed shapes, and the kit's deck does (M3.S.6). A gap of
# exactly the rule's value counts as a miss, as sign-off's checker counts it. So each round
# measures every corner of the new wires against the other nets' shapes on
# the same layer, and a corner that breaks the rule becomes a keep-out for
# the next round.
CORNER_SPACING = {"M2": 20, "M3": 20, "M4": 40, "M5": 40}   # nm, technology LEF


def via_boxes(via, x, y):
    return [(box.getTechLayer().getName(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
            for box in via.getBoxes() if box.getTechLayer() is not None]


def wire_boxes(wire):
    """Metal boxes of a wire: segments and the via enclosures."""
    result = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        path_shape = odb.dbWirePathShape()
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                result.extend(via_boxes(shape.getTechVia() or shape.getVia(), *shape.getViaXY()))
            else:
                result.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return result


def fixed_boxes():
    """Shapes of the held and supply nets on M2 to M5, by layer."""
    result = {layer: [] for layer in CORNER_SPACING}
    for net in block.getNets():
        if net.getName() in changed:
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    for layer, x1, y1, x2, y2 in via_boxes(box.getTechVia() or box.getBlockVia(), *box.getViaXY()):
                        if layer in result:
                            result[layer].append((net.getName(), x1, y1, x2, y2))
                elif box.getTechLayer().getName() in result:
                    result[box.getTechLayer().getName()].append((net.getName(), box.xMin(), box.yMin(),
                                                                 box.xMax(), box.yMax()))
    return result


BUCKET = 1000   # dbu


def buckets(fixed):
    """Held shapes by layer and by square of one bucket, inside the area."""
    index = {}
    for layer, boxes in fixed.items():
        for entry in boxes:
            _, x1, y1, x2, y2 = entry
            if x2 < area.xMin() or x1 > area.xMax() or y2 < area.yMin() or y1 > area.yMax():
                continue
            for column in range(x1 // BUCKET, x2 // BUCKET + 1):
                for row in range(y1 // BUCKET, y2 // BUCKET + 1):
                    index.setdefault((layer, column, row), []).append(entry)
    return index


def covered_by(boxes, x, y):
    return any(x1 < x < x2 and y1 < y < y2 for x1, y1, x2, y2 in boxes)


def convex_corners(boxes):
    """Convex corners of the union of one net's boxes on one layer, each
    with the diagonal direction that points away from the metal."""
    def covered(x, y):
        return any(x1 < x < x2 and y1 < y < y2 for x1, y1, x2, y2 in boxes)

    corners = []
    for x1, y1, x2, y2 in boxes:
        for x, y, step_x, step_y in ((x1, y1, -1, -1), (x2, y1, 1, -1), (x1, y2, -1, 1), (x2, y2, 1, 1)):
            outside = (covered(x + step_x, y - step_y), covered(x - step_x, y + step_y),
                       covered(x + step_x, y + step_y))
            if not any(outside) and not covered(x + step_x * 2, y + step_y * 2):
                corners.append((x, y, step_x, step_y))
    return corners


def corner_misses(index):
    misses = set()
    for name in sorted(changed):
        by_layer = {}
        for layer, x1, y1, x2, y2 in wire_boxes(block.findNet(name).getWire()):
            if layer in CORNER_SPACING:
                by_layer.setdefault(layer, []).append((x1, y1, x2, y2))
        for layer, boxes in by_layer.items():
            limit = CORNER_SPACING[layer] * dbu // 1000
            for x, y, step_x, step_y in convex_corners(boxes):
                for other, u1, v1, u2, v2 in index.get((layer, x // BUCKET, y // BUCKET), []) + \
                        index.get((layer, (x + step_x * limit) // BUCKET, (y + step_y * limit) // BUCKET), []):
                    # The other shape lies wholly in the corner's diagonal quadrant
                    gap_x = (u1 - x) if step_x > 0 else (x - u2)
                    gap_y = (v1 - y) if step_y > 0 else (y - v2)
                    if 0 < gap_x <= limit and 0 < gap_y <= limit:
                        misses.add((layer, min(x, x + step_x * gap_x), min(y, y + step_y * gap_y),
                                    max(x, x + step_x * gap_x), max(y, y + step_y * gap_y), name, other))
        # The held shapes' convex corners against the new wires
        for layer, boxes in by_layer.items():
            limit = CORNER_SPACING[layer] * dbu // 1000
            near = set()
            for x1, y1, x2, y2 in boxes:
                for column in range((x1 - limit) // BUCKET, (x2 + limit) // BUCKET + 1):
                    for row in range((y1 - limit) // BUCKET, (y2 + limit) // BUCKET + 1):
                        near.update(index.get((layer, column, row), []))
            for other, u1, v1, u2, v2 in near:
                same = [(a, b, c, d) for net, a, b, c, d in index.get((layer, u1 // BUCKET, v1 // BUCKET), [])
                        + index.get((layer, u2 // BUCKET, v2 // BUCKET), []) if net == other]
                for x, y, step_x, step_y in ((u1, v1, -1, -1), (u2, v1, 1, -1), (u1, v2, -1, 1), (u2, v2, 1, 1)):
                    if (covered_by(same, x + step_x, y - step_y) or covered_by(same, x - step_x, y + step_y)
                            or covered_by(same, x + step_x, y + step_y)):
                        continue
                    for x1, y1, x2, y2 in boxes:
                        gap_x = (x1 - x) if step_x > 0 else (x - x2)
                        gap_y = (y1 - y) if step_y > 0 else (y - y2)
                        if 0 < gap_x <= limit and 0 < gap_y <= limit:
                            misses.add((layer, min(x, x + step_x * gap_x), min(y, y + step_y * gap_y),
                                        max(x, x + step_x * gap_x), max(y, y + step_y * gap_y), name, other))
    return sorted(misses)


# Keep-outs of the earlier rounds, where the new wires broke the rule
halo = 10 * dbu // 1000
keepout_file = f"{out_dir}/eco_keepouts.txt"
keepouts = 0
if os.path.exists(keepout_file):
    for line in open(keepout_file):
        words = line.split("#", 1)[0].split()
        if words:
            box = [int(round(float(value) * dbu)) for value in words[1:5]]
            odb.dbObstruction_create(block, block.getTech().findLayer(words[0]), *box)
            keepouts += 1

# Changed nets on M2 to M5
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString("set_routing_layers -signal M2-M5")
design.evalTclString("set_global_routing_layer_adjustment M2-M5 0.25")
design.evalTclString("global_route -verbose")
design.evalTclString(f"detailed_route -droute_end_iter 64 -output_drc {out_dir}/eco_route_drc.rpt -verbose 1")
unrouted = [name for name in sorted(changed) if block.findNet(name).getWire() is None]
if unrouted:
    print(f"FAIL metal1_route: no wire on {' '.join(unrouted)}")
    sys.exit(1)

# A miss becomes a keep-out, and the make target routes again in a new
# session: the router keeps its view of the design within one session.
misses = corner_misses(buckets(fixed_boxes()))
print(f"metal1_route: {keepouts} keep-outs, {len(misses)} corner spacing misses")
if misses:
    with open(keepout_file, "a") as log:
        for layer, x1, y1, x2, y2, name, other in misses:
            box = (x1 - halo, y1 - halo, x2 + halo, y2 + halo)
            log.write(f"{layer} {' '.join(f'{value / dbu:.3f}' for value in box)}  # {name} and {other}\n")
    sys.exit(3)

design.writeDef(f"{out_dir}/eco_routed.def")
