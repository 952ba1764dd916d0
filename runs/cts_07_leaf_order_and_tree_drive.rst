=============================================
CTS 07: scan order by leaf, clock-tree slew
=============================================

The clock step reworked for release 1.1 on the placement of Full 04 (the
``3_place.odb`` of commit 490a401, same RTL, outline and pins), judged at the
clock step and at global route before any detailed route. Each run below is
the clock step of the scripts named in its row, 6 to 8 threads, in a build
folder of its own that held Full 04's synthesis, floorplan and placement.
Figures are late arrivals at the slow corner with the constraints' derates
and placement estimates of the wires (clock nets on M5), from the step's own
report (``4_clock_trunk.rpt``), from ``make check-clocks`` on the database,
and from ``make hold-census``.

Cause
=====

The hold-buffer census of Full 04 (``runs/full_04_hold_census.txt``,
``scripts/hold_census.tcl``) split its 7,144 hold buffers by the path each
one fixes:

=====================================  =====  =====
Class                                  Count  Share
=====================================  =====  =====
shift chain hop                        4,834  67.7%
functional, SRAM input                 715    10.0%
port                                   571    8.0%
mixed, functional and chain hop        302    4.2%
functional, flop D pin                 209    2.9%
logic start, crossing or functional    204    2.9%
crossing, noc_clk to core_clk          129    1.8%
other crossings, resets, scan ports    180    2.5%
=====================================  =====  =====

Of the 12,420 chain hops, 4,512 ran between two flops of one leaf net and
none of them had a hold buffer; 5,188 of the 7,908 hops between two leaves
had one. A hop inside a leaf shares its clock path up to the leaf buffer,
while a hop between leaves carries the two paths' derates and spread. The
chains were stitched by location after global placement, before any tree
existed, so their order could not follow the leaves.

The second weakness was clock-tree slew. Measured on Full 04's routed
database at every pin of the four trees, 13 to 28 pins a mode and corner lay
over 100 ps, the worst 161.8 ps at an SRAM leaf buffer. All were inputs of
leaf buffers on the tree builder's last H-tree level, where one BUFx16f
drove up to 15 leaf buffers over about 130 um. The 315.4 ps that release 1.0
listed as slew at the noc_clk root mux was read at its scan_mode select
(B2), a pin held constant in each mode; the mux lay about 145 um from its
pins, and its scan_clk input had 141.3 ps.

Changes
=======

- After the tree and the trim, each domain's chains are stitched again by
  leaf (``flow/cts_scan_order.tcl``). Each chain takes whole leaf nets of
  its domain, in stripes of equal flop count from west to east, south
  through the west half and north through the east half; inside a leaf the
  flops follow the nearest neighbour. Synchronizer pairs stay together.
- Every root mux input more than 50 um from its source gets BUFx8 repeaters
  along the way, the last beside the mux; the scan_clk port buffer becomes a
  BUFx8.
- Tree nets that drive only buffers and gates, with more than the aim of
  estimated slew at a load, get the next driver size; at BUFx16f their loads
  are split across the longer side of their box into groups, each behind a
  BUFx16f among its loads, so that every sink keeps its level count. The
  pass runs after the tree builder and again once the SRAM and far-sink
  buffers are in.
- The trim takes flops more than 60 ps before the latest sink (68 ps
  before), local gates move up only onto nets of fewer than 12 loads (16
  before), and the early-sink, far-sink, trim and ECO leaf buffers share one
  procedure (``add_leaf_buffer`` in ``flow/cts_netlist.tcl``).

Runs
====

Each row is one clock step on the same placement. Hold buffers are those of
the step's repair (Full 04: 6,568). Tree slew is the worst estimated slew at
a clock-tree pin, at the slow corner in func mode, from ``make
check-clocks`` on the global-route database (E1) or the step's database
(E4), and from a session that reads the slew at every input pin of every
clock net of the step's database (E5, E6).

====  ==========================================  =========  =====  ======  ========  ===========
Run   Change                                      Insertion  Skew   Trim    Hold      Tree slew
====  ==========================================  =========  =====  ======  ========  ===========
E1    chains by leaf, mux repeaters, trim 60 ps   349.7      60.0   64      2,275     199.9
E2    E1, far half of heavy nets behind a buffer  374.3      75.2   723     n/a       n/a
E3    E1, tree builder ``-max_slew`` 60 and 45    346.3      59.7   51      n/a       n/a
E4    E1, heavy nets halved, aim 60 ps            348.5      59.9   18      2,237     91.5
E5    E4, groups of at most 8, aim 50 ps          343.1      59.6   0       2,407     91.5
E6    E5, groups of at most 6, gate moves < 12    341.0      57.0   0       2,262     91.5
====  ==========================================  =========  =====  ======  ========  ===========

- E1 cut the chains' leaf changes from 7,912 to 1,065 and the step's hold
  buffers by two thirds. At global route it read setup +53.9 ps (SS) and
  hold +20.0 ps (FF), no overflow, and 2,377 hold buffers in all, of which
  516 on chain hops (Full 04 at global route: +32.4 ps, +19.4 ps, 7,144
  buffers after routing). Its tree still had 19 pins over 100 ps.
- E2 put the far half of each heavy net behind one buffer. Those sinks came
  a level late, the trim moved 7,513 flops, and insertion reached 374.3 ps.
  Rejected.
- E3 set the tree builder's characterization slew limit. The tree came out
  the same at 60 ps and at 45 ps, so the limit does not reach the H-tree
  levels; it was taken out.
- E4 to E6 split heavy nets into balanced groups. The worst estimated tree
  slew fell to 91.5 ps, at a leaf buffer whose group shares its net with the
  two frame SRAMs' clock buffers. E4 read setup +36.8 ps and hold +19.8 ps
  at global route.

E6 is the clock step of commit c2dfee8, which Full 05 runs.

What was not checked
====================

Detailed routing of E1 to E6 was not run, so their routed skew and slew are
not known here; the routed figures are in the record of Full 05. The tree
slews in the table are placement estimates; on Full 04 the estimate of
single pins lay between 31% under and 25% over their routed slew.
