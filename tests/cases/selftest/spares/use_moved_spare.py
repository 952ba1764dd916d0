# ============================================================================
# use_moved_spare.py : use_spare.eco, with its NAND one site east
# ============================================================================

exec(open("tests/cases/selftest/spares/apply_use_spare.py").read())

spare = block.findInst("spare_c10_nand2_0")
site = block.getRows()[0].getSite().getWidth()
x, y = spare.getLocation()
spare.setPlacementStatus("PLACED")
spare.setLocation(x + site, y)
