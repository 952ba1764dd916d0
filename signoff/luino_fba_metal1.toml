# ============================================================================
# luino_fba_metal1.toml : sign-off of metal revision 1
# ============================================================================

name    = "luino_fba-metal1"
include = ["signoff/luino_fba.limits.toml", "signoff/luino_fba_common.toml",
           "signoff/luino_fba_metal1_faults.toml"]

# The patched copy of the RTL, bench and model that make metal1-sources
# writes; the frozen sources stay release 1.2's.
design  = "build/metal1/design.json"

# synth is the patched RTL synthesised afresh, so that equiv compares the
# changed layout with the changed function.
[files]
synth = "build/flow/results/asap7/luino_fba/metal1/1_2_yosys.v"
odb   = "build/flow/results/asap7/luino_fba/metal1/6_final.odb"
gds   = "build/flow/results/asap7/luino_fba/metal1/6_final.gds"

# ----------------------------------------------------------------------------
# Layers kept from release 1.2
# ----------------------------------------------------------------------------
# The change is made in metal from release 1.2's routed block, whose base
# layers are taped out: its cells, ports, pins, outline and clock trees stay.
# layers names the layers that must stay as release 1.2 drew them, not those
# that change. The ECO's wires lie on M2 to M5 with vias V1 to V4, and a via
# onto a cell pin is counted on M1 too, so M6, M7 and the vias up to them
# are held.
[frozen]
start  = "build/flow/results/asap7/luino_fba/base/6_final.odb"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7"]
