# ============================================================================
# apply_use_spare.py : makes the changes of use_spare.eco in memory
# ============================================================================

for line in open("tests/cases/selftest/spares/use_spare.eco"):
    words = line.split("#", 1)[0].split()
    if not words:
        continue
    if words[0] == "use":
        block.findInst(words[1]).setDoNotTouch(False)
    elif words[0] == "net":
        odb.dbNet_create(block, words[1]).setSigType("SIGNAL")
    elif words[0] == "disconnect":
        pin = block.findInst(words[1]).findITerm(words[2])
        pin.getNet().setDoNotTouch(False)
        pin.disconnect()
    elif words[0] == "connect":
        net = block.findNet(words[3])
        if net is None:
            raise SystemExit(f"apply_use_spare.py: no net {words[3]} in the database")
        block.findInst(words[1]).findITerm(words[2]).connect(net)
