# ============================================================================
# wire_into_logic.py : puts a spare input on a functional net
# ============================================================================
# Input A of the first NAND of cluster 10 leaves its tie net for the net that
# drives the D pin of the first flop outside the spares.

spare = block.findInst("spare_c10_nand2_0")
if spare is None:
    raise SystemExit("wire_into_logic.py: spare_c10_nand2_0 is not in the database")
target = None
for inst in block.getInsts():
    if inst.getName().startswith("spare_") or not inst.getMaster().getName().startswith("SDFH"):
        continue
    net = inst.findITerm("D").getNet()
    if net is not None:
        target = net
        break
if target is None:
    raise SystemExit("wire_into_logic.py: no flop with a D net")
spare.setDoNotTouch(False)
pin = spare.findITerm("A")
tie = pin.getNet()
tie.setDoNotTouch(False)
pin.disconnect()
pin.connect(target)
