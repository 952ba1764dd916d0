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

# Filler cells carry no pins and only the rails' metal, which the supply nets
# hold already; without them pin access takes a fraction of the time.
for inst in list(block.getInsts()):
    if inst.getMaster().isFiller():
        odb.dbInst_destroy(inst)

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

# Changed nets on M2 to M5
commands = f"""
set_thread_count {threads}
set_routing_layers -signal M2-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -verbose
detailed_route -droute_end_iter 64 \\
  -output_drc {out_dir}/eco_route_drc.rpt -verbose 1
"""
for command in commands.strip().split("\n\n"):
    design.evalTclString(command)

unrouted = [net.getName() for net in block.getNets()
            if net.getName() in changed and net.getWire() is None]
if unrouted:
    print(f"FAIL metal1_route: no wire on {' '.join(unrouted)}")
    sys.exit(1)
design.writeDef(f"{out_dir}/eco_routed.def")
