# ============================================================================
# use_unnamed_spare.py : use_spare.eco, and one spare more in use
# ============================================================================
# Input A of the first NAND of cluster 11, which the change file does not
# name, leaves its tie for the scan_mode net. The spare and its tie net are
# dont_touch again afterwards, so that the missing use line is the only fault.

exec(open("tests/cases/selftest/spares/apply_use_spare.py").read())

spare = block.findInst("spare_c11_nand2_0")
if spare is None:
    raise SystemExit("use_unnamed_spare.py: spare_c11_nand2_0 is not in the database")
spare.setDoNotTouch(False)
pin = spare.findITerm("A")
tie = pin.getNet()
tie.setDoNotTouch(False)
pin.disconnect()
pin.connect(block.findNet("scan_mode"))
tie.setDoNotTouch(True)
spare.setDoNotTouch(True)
