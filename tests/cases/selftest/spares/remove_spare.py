# ============================================================================
# remove_spare.py : deletes one spare (the XOR of cluster 5) before judging
# ============================================================================

inst = block.findInst("spare_c05_xor2_0")
if inst is None:
    raise SystemExit("remove_spare.py: spare_c05_xor2_0 is not in the database")
inst.setDoNotTouch(False)
for iterm in inst.getITerms():
    net = iterm.getNet()
    if net is not None:
        net.setDoNotTouch(False)
        iterm.disconnect()
odb.dbInst_destroy(inst)
