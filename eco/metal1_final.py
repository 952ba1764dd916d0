# ============================================================================
# metal1_final.py : database of metal revision 1
# ============================================================================
# openroad -python eco/metal1_final.py OUT_DIR OUT.odb LEF...
#
# The patched database keeps release 1.2's wires, hierarchy and object order.
# The changed nets' wires are copied into it from the scratch design that
# routed them, segment by segment, and the result is written as a DEF too,
# which must equal the spliced DEF (eco/metal1_splice.py) line for line.

import re
import sys

import odb
from openroad import Design, Tech

out_dir, out_odb = sys.argv[1:3]
lefs = sys.argv[3:]


def fail(text):
    print(f"FAIL metal1_final: {text}")
    sys.exit(1)


tech = Tech()
for lef in lefs:
    tech.readLef(lef)
scratch = Design(tech)
scratch.readDef(f"{out_dir}/eco_routed.def")
routed = scratch.getBlock()

patched_db = odb.dbDatabase.create()
odb.read_db(patched_db, f"{out_dir}/eco_patched.odb")
block = patched_db.getChip().getBlock()
layers = {layer.getName(): layer for layer in patched_db.getTech().getLayers()}
tech_vias = {via.getName(): via for via in patched_db.getTech().getVias()}

# The decoder returns no patch rectangles to Python: they are read from the
# routed DEF, where the writer gives them in wire order.
entries = {}
name = None
for line in open(f"{out_dir}/eco_routed.def"):
    if line.startswith("    - "):
        name = line.split()[1]
        entries[name] = []
    elif name is not None:
        entries[name].extend(tuple(int(value) for value in match)
                             for match in re.findall(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", line))
    if line.startswith("END NETS"):
        break

# Wires of the changed nets
decoder = odb.dbWireDecoder()
for name in open(f"{out_dir}/eco_nets.txt").read().split():
    source = routed.findNet(name).getWire()
    target_net = block.findNet(name)
    if source is None or target_net is None or target_net.getWire() is not None:
        fail(f"net {name} has no routed wire, or still a wire in the patched database")
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(target_net))
    junctions = {}
    layer = None
    rects = list(entries.get(name, []))
    decoder.begin(source)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            layer = layers[decoder.getLayer().getName()]
            encoder.newPath(layer, decoder.getWireType())
        elif opcode == odb.dbWireDecoder.JUNCTION:
            layer = layers[decoder.getLayer().getName()]
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(
                tech_vias[decoder.getTechVia().getName()])
        elif opcode == odb.dbWireDecoder.RECT:
            if not rects:
                fail(f"net {name}: more patch rectangles in the wire than in the routed DEF")
            encoder.addRect(*rects.pop(0))
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(block.findInst(iterm.getInst().getName()).findITerm(
                iterm.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        else:
            fail(f"net {name}: wire element {opcode} is not copied (generated via, short or rule)")
    encoder.end()
    if rects:
        fail(f"net {name}: {len(rects)} patch rectangles of the routed DEF not in the wire")

odb.write_db(patched_db, out_odb)
odb.write_def(block, f"{out_dir}/eco_final.def")
print(f"metal1_final: wires of {len(open(out_dir + '/eco_nets.txt').read().split())} nets copied")
