# ============================================================================
# move_cluster.py : moves every cell of the cluster nearest the core centre
# to the core's south-west corner
# ============================================================================

core = block.getCoreArea()
mid_x = (core.xMin() + core.xMax()) / 2
mid_y = (core.yMin() + core.yMax()) / 2
clusters = {}
for inst in block.getInsts():
    name = inst.getName()
    if name.startswith("spare_c"):
        clusters.setdefault(name.split("_")[1], []).append(inst)
if not clusters:
    raise SystemExit("move_cluster.py: no spare cluster in the database")


def distance(members):
    x, y = members[0].getLocation()
    return abs(x - mid_x) + abs(y - mid_y)


chosen = min(clusters.values(), key=distance)
for inst in chosen:
    inst.setDoNotTouch(False)
    inst.setPlacementStatus("PLACED")
    inst.setLocation(core.xMin(), core.yMin())
