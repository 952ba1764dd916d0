# ============================================================================
# metal1_apply.py : netlist change of metal revision 1 on release 1.2
# ============================================================================
# openroad -python eco/metal1_apply.py BASE.odb CHANGES.eco OUT_DIR

import sys

import odb

base_db, change_file, out_dir = sys.argv[1:4]

db = odb.dbDatabase.create()
odb.read_db(db, base_db)
block = db.getChip().getBlock()
report = open(f"{out_dir}/eco_changes.rpt", "w")


def fail(line_number, text):
    print(f"FAIL metal1_apply: {change_file} line {line_number}: {text}")
    sys.exit(1)


def find_inst(line_number, name):
    # The database keeps bus brackets of flop names escaped
    inst = block.findInst(name) or block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
    if inst is None:
        fail(line_number, f"no instance {name}")
    return inst


def find_iterm(line_number, name, pin):
    iterm = find_inst(line_number, name).findITerm(pin)
    if iterm is None:
        fail(line_number, f"no pin {pin} on {name}")
    return iterm


# Changes in file order
changed = {}
used = []
held = []
for number, raw in enumerate(open(change_file), start=1):
    words = raw.split("#", 1)[0].split()
    if not words:
        continue
    kind = words[0]
    if kind == "use" and len(words) == 3:
        inst = find_inst(number, words[1])
        if not words[1].startswith("spare_c"):
            fail(number, f"{words[1]} is no spare cell")
        if inst.getMaster().getName() != words[2]:
            fail(number, f"{words[1]} is a {inst.getMaster().getName()}, not a {words[2]}")
        inst.setDoNotTouch(False)
        used.append(inst)
        report.write(f"use        {words[1]} {words[2]}\n")
    elif kind == "net" and len(words) == 2:
        if block.findNet(words[1]) is not None:
            fail(number, f"net {words[1]} exists already")
        net = odb.dbNet_create(block, words[1])
        net.setSigType("SIGNAL")
        changed[words[1]] = net
        report.write(f"net        {words[1]}\n")
    elif kind == "disconnect" and len(words) == 3:
        iterm = find_iterm(number, words[1], words[2])
        net = iterm.getNet()
        if net is None:
            fail(number, f"{words[1]}/{words[2]} is on no net")
        inst = iterm.getInst()
        if inst.isDoNotTouch():
            fail(number, f"{words[1]} is dont_touch and not taken into use")
        if net.isDoNotTouch():
            net.setDoNotTouch(False)
            held.append(net)
        iterm.disconnect()
        changed[net.getName()] = net
        report.write(f"disconnect {words[1]} {words[2]} from {net.getName()}\n")
    elif kind == "connect" and len(words) == 4:
        iterm = find_iterm(number, words[1], words[2])
        if iterm.getNet() is not None:
            fail(number, f"{words[1]}/{words[2]} is still on {iterm.getNet().getName()}")
        net = block.findNet(words[3])
        if net is None:
            fail(number, f"no net {words[3]}")
        if iterm.getInst().isDoNotTouch():
            fail(number, f"{words[1]} is dont_touch and not taken into use")
        iterm.connect(net)
        changed[net.getName()] = net
        report.write(f"connect    {words[1]} {words[2]} to {words[3]}\n")
    else:
        fail(number, f"cannot read '{raw.strip()}'")

# A used spare has no input left on a tie net
for inst in used:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isInputSignal() and (net is None or net.getName().startswith("spare_c")):
            fail(0, f"{inst.getName()}/{iterm.getMTerm().getName()} left on {net.getName() if net else 'no net'}")

# Tie nets keep dont_touch for the spares still on them
for net in held:
    net.setDoNotTouch(True)

# The wires of every changed net go; the router draws them again
for name in sorted(changed):
    net = changed[name]
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    net.setWireOrdered(False)
    pins = len(net.getITerms()) + len(net.getBTerms())
    report.write(f"reroute    {name} ({pins} pins)\n")
    if pins < 2:
        fail(0, f"net {name} is left with {pins} pin")

with open(f"{out_dir}/eco_nets.txt", "w") as nets:
    nets.write("".join(f"{name}\n" for name in sorted(changed)))
report.close()
odb.write_db(db, f"{out_dir}/eco_patched.odb")
odb.write_def(block, f"{out_dir}/eco_patched.def")
print(f"metal1_apply: {len(used)} spares used, {len(changed)} nets to route")
