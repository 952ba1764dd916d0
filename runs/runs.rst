=============
Table of runs
=============

Each row is one run of the flow that decided something; its record is the
file named in the last column. Timing is the slow corner's setup and the fast
corner's hold in ps, overflow is global routing's, DRC is the detailed
router's count, and area is the standard-cell area in um2. For the full runs
the slack columns are sign-off's own: setup of func at SS, and the worst
hold of all modes (shift; func holds +1.1 ps at FF in Full 01, +7.8 ps in
Full 02, +11.6 ps in Full 03, +11.3 ps in Full 04, +9.0 ps in Full 05,
+14.9 ps in Full 07, +16.1 ps in Full 08 and +15.4 ps in Full 09). From Full 07 on, the area
column leaves out the spare cells. Rebuild 01's slack is its final report's
(scan_en free), not sign-off's.

=======================  =========  ========  ======  =======  ========  =====  =======  ================================
Run                      Stage      WNS       TNS     Hold     Overflow  DRC    Area     Record
=======================  =========  ========  ======  =======  ========  =====  =======  ================================
synth, 64 entries        synthesis  n/a       n/a     n/a      n/a       n/a    7,537    2026-12-25_synthesis_burst_entries.rst
synth, 56 and 104        synthesis  n/a       n/a     n/a      n/a       n/a    7,337    2026-12-25_synthesis_burst_entries.rst
place 01, run 1          placement  +141.3    0       -0.9     n/a       n/a    n/a      place_01_first_placement.rst
place 01, run 2          placement  +149.6    0       -6.8     n/a       n/a    n/a      place_01_first_placement.rst
place 02 (final RTL)     placement  +159.5    0       -6.9     n/a       n/a    7,475    place_02_final_rtl.rst
cts 04 (final RTL)       clock      +132.6    0       +5.0     n/a       n/a    n/a      cts_04_final_rtl.rst
cts 02 (place 01 run 2)  global rt  +67.0     0       +10.0    0         n/a    9,277    cts_02_tree_on_current_placement.rst
route 01 (place 01)      detail rt  stopped   n/a     n/a      0         17538  9,277    route_01_first_routing.rst
cts 05 (final RTL)       clock      +132.6    0       +5.0     n/a       n/a    n/a      cts_05_early_port_flops.rst
route 02 (final RTL)     global rt  +110.7    0       +10.0    0         n/a    9,274    route_02_final_global_route.rst
cts 06 capped at 345 ps  global rt  stopped   n/a     -86.0    n/a       n/a    n/a      cts_06_local_gate_copies.rst
cts 06 (final RTL)       global rt  +61.4     0       +10.0    0         n/a    8,799    cts_06_local_gate_copies.rst
full 01 (make signoff)   sign-off   +97.3     0       -74.5    0         0      8,799    full_01_first_signoff.rst
full 02, attempt 1       clock      -2641.5   n/a     -58.5    n/a       n/a    n/a      full_02_both_modes.rst
full 02 (make signoff)   sign-off   +63.7     0       -50.5    0         0      9,212    full_02_both_modes.rst
ctstest (full 02 place)  clock      +51.6     0       +13.5    n/a       n/a    n/a      full_03_root_fixes.rst
full 03 (make signoff)   sign-off   +82.3     0       -5.4     0         0      9,221    full_03_root_fixes.rst
full 04 (make signoff)   sign-off   +78.6     0       +11.3    0         0      9,227    full_04_signed_off.rst
release 1.0 (--release)  sign-off   +78.6     0       +11.3    0         0      9,227    release_1_0.rst
cts 07 E1 (leaf order)   global rt  +53.9     0       +20.0    0         n/a    n/a      cts_07_leaf_order_and_tree_drive.rst
cts 07 E2 (far half)     clock      n/a       n/a     n/a      n/a       n/a    n/a      cts_07_leaf_order_and_tree_drive.rst
cts 07 E4 (halves)       global rt  +36.8     0       +19.8    0         n/a    n/a      cts_07_leaf_order_and_tree_drive.rst
cts 07 E6 (groups of 6)  global rt  +34.0     0       +20.0    0         n/a    n/a      cts_07_leaf_order_and_tree_drive.rst
full 05 (make signoff)   sign-off   +78.8     0       +9.0     0         0      8,769    full_05_release_1_1.rst
release 1.1 (--release)  sign-off   +78.8     0       +9.0     0         0      8,769    release_1_1.rst
repeat r1 (of full 05)   global rt  n/a       n/a     n/a      n/a       n/a    n/a      repeat_01_object_order.rst
repeat rA, rB (no ASLR)  clock      n/a       n/a     n/a      n/a       n/a    n/a      repeat_01_object_order.rst
repeat rF1, rF2 (fixed)  global rt  n/a       n/a     n/a      n/a       n/a    n/a      repeat_01_object_order.rst
full 06 (spares)         detail rt  stopped   n/a     n/a      0         n/a    n/a      full_07_release_1_2.rst
full 07 (make signoff)   sign-off   +77.3     0       +14.9    0         0      8,771    full_07_release_1_2.rst
full 07, route again     detail rt  n/a       n/a     n/a      0         0      n/a      repeat_01_object_order.rst
release 1.2 (--release)  sign-off   +77.3     0       +14.9    0         0      8,771    release_1_2.rst
rebuild 01 (base, ECO)   base ECO   +77.3     0       +14.1    0         0      8,771    metal1_base_rebuild.rst
metal 01 (2194dce)       sign-off   +77.3     0       +14.9    0         0      8,771    metal1_eco_01.rst
full 08, ECO tries 1-3   ECO        stopped   n/a     n/a      0         n/a    n/a      full_08_release_1_4.rst
full 08 (make signoff)   sign-off   +49.4     0       +15.5    0         0      8,810    full_08_release_1_4.rst
release 1.4 (--release)  sign-off   +49.4     0       +15.5    0         0      8,810    release_1_4.rst
full 09 (make signoff)   sign-off   +69.7     0       +14.4    0         0      8,792    full_09_release_1_5.rst
release 1.5 (--release)  sign-off   +69.7     0       +14.4    0         0      8,792    release_1_5.rst
=======================  =========  ========  ======  =======  ========  =====  =======  ================================
