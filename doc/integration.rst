================================
Luino-FBA integration note
================================

.. sectnum::
   :suffix: .

Block
=====

``luino_fba`` is placed on the modulator chip as a hard macro, twice, one
copy for each 128 channels. It is one flat ASAP7 block, routed on M2 to M7,
whose supply pins are M7 straps and whose signal pins stand on its west and
north edges. Its function is described in the specification, *Luino-FBA
frame body assembler*, and its ports and registers in *Luino-FBA ports and
registers*.

Figures in this note come from the first full run, Full 01 (flow stages of
commit 63399ec, sign-off configuration of commit 2355c54), and from the
hand-off views that it built, except where the second full run, Full 02
(flow of commit c321bdf), is named. Figures that are the specification's
are marked as such. Neither run is signed off. The released block, release
1.5, is the routed block of the ninth full run, Full 09 (commit e5df94d),
which sign-off passes in both modes. Release 1.4 was Full 08 (stages of
commit 10ff345, ECO stage of commit 6f490e5), release 1.2 Full 07 (flow of
commit f9c402a), release 1.1 Full 05 (flow of commit c2dfee8) and release
1.0 Full 04 (flow of commit c975e47). The outline, pins and supply straps
of all five are those of Full 01, since the floorplan, pin placement and
grid scripts did not change, and their own figures are in their run
records (``runs/full_09_release_1_5.rst``, ``runs/full_08_release_1_4.rst``,
``runs/full_07_release_1_2.rst``, ``runs/full_05_release_1_1.rst``,
``runs/full_04_signed_off.rst``). Release 1.5 is a new layout of changed
RTL (section 8.5) with core_clk insertion 321.1 ps at SS against 324.8 in
1.4, so a top must take 1.5's views. Section 9 lists what stays open for
the chip.

Placement on the chip
=====================

Outline and abutment
--------------------

The outline and the main placement figures of Full 01 are listed below.
Coordinates are in the block's own frame, with the origin at the lower-left
corner of the outline.

=========================  ====================================================
Item                       Value
=========================  ====================================================
Outline                    159.408 x 222.48 um (35,465 um2)
Core                       155.088 x 218.16 um, 2.16 um from every edge
Routing                    M2 to M7, supply up to M7
Obstruction in the LEF     M1 to M7, x = 0 to 157.248 um, full height
Signal pins                541 on the west edge (M4), 156 on the north edge
                           (M5), none on the east or south edge
Supply pins                15 VDD and 15 VSS straps on M7, full height
Orientation                built and checked in R0 only, no symmetry in the LEF
Copies on the chip         2
=========================  ====================================================

The west edge abuts the channel tile, whose pin order is frozen. The cw\_
and sym\_ streams cross the abutment to the neighbouring tile, mem\_ runs
through it to the fabric router one tile away, and csr\_ leaves the north
edge for the control fabric at the die edge. Each copy therefore needs a
channel tile with the same pin order along its west edge. How the two copies
stand relative to each other is not set in the block's documents.

The abstract obstructs M1 to M7 over the whole block except the 2.16 um
strip east of the core (x = 157.248 to 159.408 um), so chip wiring crosses
the block only above M7. Full 01's GDS has no shape that lies wholly inside
that strip.

Each copy has its own register file and its own MEM_BASE. A copy's 128
channel windows of 2 MiB take 256 MiB from MEM_BASE on, wrapping at 4 GiB,
so where the two copies share one memory, software must set their MEM_BASE
values at least 256 MiB apart.

Each copy is delivered with 56 burst-table entries (``BURST_ENTRIES``),
which hide a fabric read latency of about 4.2 us at full output rate,
averaged over frames of all channels, and 3.9 us for frames at the worst
burst count (specification, section 4.5). A longer read latency lowers the
output rate.

West edge
---------

The west edge holds 541 pins on M4, south to north in the groups below.
Each pin shape is 240 x 24 nm, centred on an M4 track (48 nm pitch, 12 nm
offset), and neighbouring pins are 0.384 to 0.432 um apart. Within a group
the signals follow the listed order, and each bus runs from its least
significant bit in the south. The positions are Full 01's pin centres in um.

=======  ==================================================  ====  ========  ========
Group    Signals, south to north                             Pins  y from    y to
=======  ==================================================  ====  ========  ========
AW       mem_awvalid, mem_awready, mem_awid, mem_awaddr,       54  2.364     23.724
         mem_awlen, mem_awsize, mem_awburst
W        mem_wvalid, mem_wready, mem_wdata, mem_wstrb,        147  24.156    83.004
         mem_wlast
B        mem_bvalid, mem_bready, mem_bid, mem_bresp            11  83.436    87.468
cw\_     cw_tvalid, cw_tready, cw_tdata, cw_tid, cw_tlast,     91  87.852    124.140
         cw_req_valid, cw_req_tid, cw_req_beats
sym\_    sym_tvalid, sym_tready, sym_tdata, sym_tid,           44  124.524   141.900
         sym_tlast, sym_tuser
AR       mem_arvalid, mem_arready, mem_arid, mem_araddr,       54  142.284   163.644
         mem_arlen, mem_arsize, mem_arburst
R        mem_rvalid, mem_rready, mem_rid, mem_rdata,          140  164.076   220.140
         mem_rresp, mem_rlast
=======  ==================================================  ====  ========  ========

North edge
----------

The north edge holds 156 pins on M5, west to east in the groups below. Each
pin shape is 24 x 240 nm on an M5 track, and the positions are pin centres
in um. The csr\_ pins and the slow
controls are 0.624 to 0.672 um apart in the west half, and the pins of the
east half are 2.016 to 2.064 um apart. core_clk stands at the middle of the
edge, above the root of the clock trunk.

==================================================  ====  ========  ========
Group, west to east                                 Pins  x from    x to
==================================================  ====  ========  ========
csr\_ AW, W, B, AR and R channels, then csr_irq      107  2.796     71.868
cfg_clk, cfg_rst_n                                     2  72.540    73.164
sfn_tick[7:0]                                          8  73.836    78.396
core_rst_n                                             1  79.068
core_clk                                               1  79.692
noc_clk, noc_rst_n                                     2  81.756    83.772
scan_clk, scan_mode, scan_en                           3  85.836    89.916
scan_in[15:0]                                         16  91.932    122.556
scan_out[15:0]                                        16  124.620   155.196
==================================================  ====  ========  ========

Supply pins and the chip grid
-----------------------------

The block's supply pins are its M7 straps, and the chip grid lands on them
from above (M8, through V7 cuts). The straps run the full height of the
outline, as listed below. Under them the block has M6 and M5 straps at
5.4 um pitch, M1 and M2 rails along the cell rows and denser M5 and M6
straps over each SRAM.

===================  ==========================================
Item                 Value
===================  ==========================================
Straps               15 VDD and 15 VSS
Width                0.544 um
Pitch                10.8 um for each net
VSS left edges       x = 3.888 + 10.8 k um, k = 0 to 14
VDD left edges       x = 4.656 + 10.8 k um, k = 0 to 14
Extent               y = 0 to 222.48 um
===================  ==========================================

The IR-drop figures of section 2.5 assume an ideal supply along every strap,
so the chip grid should land on all 30 straps, and the drop along a strap
between the chip's cuts counts in the chip's own share. At the workload
power of section 2.5 (84.9 mW at 0.7 V) one copy draws about 121 mA on
each net.

IR drop
-------

The specification gives the block at most 2% of the supply for static IR
drop on each rail, 14 mV at 0.7 V, measured from ideal supplies on its M7
straps. The block is flat, so that share is its own. The chip's drop from
its supply down to the straps adds to it, and the chip's total budget and
how it is shared out are not given in the block's documents. Sign-off's
static check measured the drops below on Full 01.

=====  =======  =====  ==============================================
Net    Drop     Share  Worst point
=====  =======  =====  ==============================================
VSS    5.74 mV  0.82%  u_sched/u_mode_ram macro, (112.148, 209.136)
VDD    5.24 mV  0.75%  u_sched/u_state_ram macro, (148.868, 209.520)
=====  =======  =====  ==============================================

The check runs at the power of the workload run at the typical corner,
84.9 mW, of which 69.3 mW are the SRAMs'. The SRAM share rests on their
typical-only views and the specification's macro figures (6 mW for each
256x128, 3 mW for each other macro), so both drops are estimates.

Clocks
======

Clock pins
----------

The block has four clock pins, all on the north edge. Their periods, their
sources on the chip and the uncertainty that the constraints carry are
listed below. The constraints carry no jitter beyond this uncertainty.

==========  =========  ======================  ===============================  ==============
Clock       Period     Source                  Relation                         Setup / hold
                                                                                uncertainty
==========  =========  ======================  ===============================  ==============
core_clk    941 ps     chip PLL                main clock                       28.2 / 8 ps
cfg_clk     1,882 ps   core PLL divided by 2   rising edges aligned with        56.5 / 8 ps
                                               core_clk, timed synchronously
noc_clk     1,250 ps   memory fabric           asynchronous                     37.5 / 8 ps
scan_clk    10 ns      tester                  shift mode only                  300 / 8 ps
==========  =========  ======================  ===============================  ==============

cfg_clk must come from a divide-by-two of the core_clk source, so that each
of its rising edges meets a core_clk rising edge at the block's pins. The
constraints define both clocks at their pins without offset, and signals
between the two domains cross without synchronizers. Inside, the cfg_clk
tree is balanced to the mean core_clk arrival (cfg_clk skew 32.7 ps at the
slow corner). Any skew between the two pins at the chip comes out of the
slack of the paths between the domains. Full 01 did not report those paths
apart, and its smallest functional hold slack over all paths is +1.1 ps at
the fast corner, so no pin-to-pin skew can be taken as free.

noc_clk needs no phase relation to the other clocks. Every crossing passes a
two-flop synchronizer in u_tint/u_noc, as a Gray pointer or a level, or is a
FIFO word that such a pointer qualifies, and each is bounded to 941 ps of
data delay.

scan_clk reaches the logic only in shift mode, when scan_mode selects it at
the root mux of each of the three functional trees. The root muxes are
AND-OR cells without glitch protection. The block's documents give no rule
for changing scan_mode while clocks run.

Insertion delay
---------------

The port budgets of section 5 count from the mean clock arrival at the
block's registers, not from the clock pins. The chip's clock tree should
therefore bring its edge to the registers on the far side of each port at
this mean. Sign-off measured the means below on Full 01, midway between the
early and late arrivals, with the macros left out. The last column is the
largest distance of a port register from the mean at the slow corner.

=================  ========  ========  ========  ============================
Clock              Slow      Typical   Fast      Port registers, slow
=================  ========  ========  ========  ============================
core_clk           263.6 ps  207.6 ps  179.2 ps  within 12.8 ps (142)
cfg_clk            273.8 ps  210.4 ps  177.6 ps  within 14.7 ps (100)
noc_clk            225.3 ps  175.0 ps  150.2 ps  within 29.7 ps (379)
scan_clk, shift    325.1 ps  244.6 ps  202.9 ps  within 87.7 ps (652)
=================  ========  ========  ========  ============================

The timing models give each clock pin its capacitance and the earliest and
latest rising arrival at the block's registers, counted from an ideal edge
at the pin (section 7.2). The figures of Full 01's models are listed below.

==========  ===================  ======================  ======================
Pin         Capacitance,         Tree, slow model        Tree, fast model
            slow / fast
==========  ===================  ======================  ======================
core_clk    1.82 / 1.94 fF       220.4 to 295.4 ps       149.9 to 209.8 ps
cfg_clk     5.52 / 5.65 fF       237.6 to 278.9 ps       155.3 to 187.1 ps
noc_clk     12.00 / 12.24 fF     161.8 to 222.4 ps       107.8 to 162.7 ps
scan_clk    1.16 / 1.24 fF       no arc                  no arc
==========  ===================  ======================  ======================

Resets
======

Each clock domain has its own active-low reset pin on the north edge. Any
reset may be asserted alone, in any order and overlapping in any way. Both
edges pass a two-flop synchronizer clocked by the domain's clock, so a reset
takes effect only while its clock runs, and its minimum length counts cycles
of that clock. At power-up all three are asserted together for at least
their minimum lengths. A shorter pulse is not supported. The minimum lengths
are the specification's (section 6.3).

============  ==========  ===================  ==========  ==========================
Pin           Clock       Minimum low time     Nominal     Note
============  ==========  ===================  ==========  ==========================
core_rst_n    core_clk    16 core_clk cycles   15.1 ns
cfg_rst_n     cfg_clk     16 cfg_clk cycles    30.1 ns
noc_rst_n     noc_clk     16 noc_clk cycles    20.0 ns     shared with the fabric
============  ==========  ===================  ==========  ==========================

The reset pins need no timing relation to their clocks at the chip. The
constraints bound each pin's path to the first stage of its synchronizer to
941 ps without a hold check, and the timing models carry that bound as a
setup arc against the domain's clock. In shift mode scan_mode holds every
domain out of reset whatever the pins do. What each reset does at the
ports, from which clock edge after the pin falls, and when each port takes
its first transfer after release, is given in *Luino-FBA ports and
registers*, section 8.

Port budgets
============

Every input is registered before any logic and every output comes straight
from a register. The budgets below are the outside's share of each path,
counted from the mean clock arrival of section 3.2 at the corner analysed.
An input arrives at most the maximum after that edge and does not change
before the minimum. An output arrives at least the maximum before the next
edge and does not change before the minimum after the edge. The budgets are the specification's (section 8.3), which also
derives what they leave inside the block.

==================  ==========  ============  ============  =====================  ======
Ports               Clock       Input         Output        Input driver           Output
                                max / min     max / min                            load
==================  ==========  ============  ============  =====================  ======
cw\_, sym\_         core_clk    400 / 0 ps    380 / 0 ps    BUFx2_ASAP7_75t_R      4 fF
sfn_tick            core_clk    400 / 0 ps                  BUFx2_ASAP7_75t_R
mem\_               noc_clk     625 / 0 ps    625 / 0 ps    BUFx2_ASAP7_75t_R      8 fF
csr\_               cfg_clk     1,035 / 0 ps  1,035 / 0 ps  BUFx2_ASAP7_75t_R      10 fF
scan_in, scan_out   core_clk    941 ps bound  941 ps bound  BUFx4f_ASAP7_75t_R     4 fF
clocks, resets                                              BUFx4f_ASAP7_75t_R
==================  ==========  ============  ============  =====================  ======

scan_en and scan_mode are driven by BUFx4f_ASAP7_75t_R too, and each mode
holds them by case analysis. The scan data ports carry data only in shift
mode, so in functional mode they are bounded to one core_clk period and
scan_in has no hold check. In shift mode the tester drives and strobes
every data port against scan_clk, 3,000 ps in and out around its mean
arrival, with every input driven by BUFx2_ASAP7_75t_R and every output
loaded with 10 fF. The chip must drive no input with a weaker cell and load
no output with more than its listed capacitance, because the block's timing
and slew hold only for these.

In the hand-off constraints each budget names as its reference the clock pin
of the register nearest the mean. The register follows the layout, so the
hand-off SDC of each run names its own. Full 01's reference registers are
listed below.

==========  ======================================================
Clock       Reference register
==========  ======================================================
core_clk    ``u_tint/u_read/u_bank_port/head_data[11]$_DFF_P_``
cfg_clk     ``u_csr/u_target/ar_sample_addr[6]$_DFF_P_``
noc_clk     ``u_tint/u_noc/u_r_fifo/storage[1][25]$_DFF_P_``
scan_clk    ``u_sched/u_due/group[0][186]$_DFFE_PP_``
==========  ======================================================

Full 01 meets every functional budget. Its smallest output setup slack is
+285.1 ps (cw_tready, slow corner) and its smallest output hold slack
+38.4 ps (mem_bready, fast corner). Input paths fall under the functional
figures over all paths, +97.3 ps setup at the slow corner and +1.1 ps hold
at the fast corner.

Test
====

Modes and shift clocking
------------------------

Every flop of the block is a scan flop, and the 16 chains have their ports
on the north edge. The chip sets the mode with the pins below.

==============  ====================  ====================================================
Pin             Functional mode       Shift mode
==============  ====================  ====================================================
scan_mode       0                     1, scan_clk at the root mux of the core_clk, cfg_clk
                                      and noc_clk trees, every domain out of reset
scan_en         0                     1, every clock gate forced on through its test
                                      enable, every scan flop takes its scan input
scan_clk        not used              100 MHz shift clock
scan_in[i]      held still            input of chain i
scan_out[i]     not sampled           output of chain i
==============  ====================  ====================================================

Every chain lies in one clock domain and shifts on scan_clk through that
domain's own tree, so no chain needs a lockup latch. The last flop of a
chain drives its scan_out pin through a buffer, and the first flop takes
scan_in through a buffer beside the pin. No capture mode is constrained, and the
project generates no test patterns, so the views cover shift only.

Chains
------

The chains are stitched by location after global placement, so their
lengths follow the stitching and change with it. The table gives the chains
of the second full run, Full 02 (flow of commit c321bdf), as the flow's
chain report (``scan_chains.txt``) lists them. Full 02 has 12,436 scan
flops, 10,544 of them on core_clk, 258 on cfg_clk and 1,634 on noc_clk.

============================  ==========  ======
Chain                         Domain      Flops
============================  ==========  ======
0                             core_clk    811
1                             core_clk    822
2                             core_clk    814
3                             core_clk    810
4                             core_clk    810
5                             core_clk    812
6                             core_clk    810
7                             core_clk    810
8                             core_clk    810
9                             core_clk    811
10                            core_clk    810
11                            core_clk    810
12                            core_clk    804
13                            cfg_clk     258
14                            noc_clk     820
15                            noc_clk     814
Shift cycles for one load     all         822
============================  ==========  ======

Results
-------

In Full 02 each scan_in reaches its chain through a buffer beside the pin,
and the flow repairs hold with the shift paths in view. Shift timing meets
setup (+6,340 ps at the slow corner). Hold in shift mode meets everywhere
except on the three raw resets into their synchronizers' first stages
(-42.2 ps slow, -48.0 ps typical, -50.5 ps fast), which the tester must
hold steady while it shifts. Full 01's misses on the noc_clk to core_clk
crossings and the scan_in paths are gone.

Hand-off views
==============

Views
-----

``make handoff`` writes the views below into ``build/handoff/`` from the
routed database, in one session for each mode and one for each corner.

========================  ==============================  ===========================  ===========================
File                      Content                         Use                          Not for
========================  ==============================  ===========================  ===========================
luino_fba.gds             full layout                     chip assembly, chip DRC      tape-out, because the
                                                                                       SRAM cells are empty
luino_fba.lef             outline, 697 signal pins,       chip floorplan, placement
                          supply straps, obstruction      and routing
luino_fba_slow.lib        timing model, SS, 0.63 V,       chip timing with the block   shift mode, power, area
                          100 C                           as one cell
luino_fba_fast.lib        timing model, FF, 0.77 V, 0 C   as the slow model            as the slow model
luino_fba.v               flat routed netlist with scan,  gate simulation, flat        LVS as it stands, with no
                          clock tree and hold buffers     timing with a SPEF           physical-only cells or
                                                                                       supply nets
luino_fba_slow.spef       parasitics of every net         flat timing with the         a wire spread between
                                                          netlist                      corners
luino_fba_fast.spef       the same as the slow file       as the slow file             as the slow file
luino_fba_func.sdc        the block's functional          flat timing of the block     timing with the models
                          constraints on the built tree
luino_fba_shift.sdc       the block's shift constraints   as the functional file       as the functional file
                          on the built tree
luino_fba_model_func.sdc  functional constraints with     timing with the models       flat timing, shift mode
                          the budgets at the clock pins
luino_fba_pins.tcl        place_pin for every signal      matching pins on the         supply pins, which are the
                          pin, with its size              channel tile and in          LEF's straps
                                                          chip routing
luino_fba_spares.txt      every spare cell: instance,     choosing spares for a        cells that are not spares
                          master, lower-left corner,      metal-only ECO (section 8)
                          orientation, and the level
                          each input is tied to
========================  ==============================  ===========================  ===========================

Limits of the views
-------------------

The SRAM views are characterized at the typical corner only. Both corners
use the same SRAM Liberty, and the constraints give its arcs a 10% derate,
twice that of the cells. Every port arc of the models starts or ends at a
flop, but any figure that involves the macros (their paths, their clock
pins, their power) is an estimate. The kit's fakeram macros have no
layout, so their cells in the GDS hold no shapes.

Each timing model is written in its own session for one corner, so that it
carries only that corner. It is built from the functional constraints with
the driving cells of the four clock pins removed, because a driving cell
there would be counted into every arc. Its clock-tree figures therefore
start from an ideal edge at the pin, and the chip's own slew at the pin adds
to them. Source latency is zero and the clocks are propagated. The models
are functional only (scan_mode and scan_en at 0), so scan_clk has no arc and
scan_in and scan_out carry their 941 ps bounds against core_clk. They hold
no power data, and their area attribute (17,742 um2) is not the outline's.
They carry VDD and VSS as plain input pins with neither capacitance nor
arcs, because write_timing_model writes every port of the routed block and
has no option to leave out the supply ports. The chip netlist can leave
these pins open.

The models' arcs are written without the derates of the constraints.
OpenSTA applies the 5% derates of the model constraints to the
clock-to-output arcs of a model but not to its setup and hold arcs. Against
flat timing of the netlist with the SPEF, Full 01's models give the input
ports up to 44 ps more setup slack at the slow corner and up to 30 ps more
hold slack at the fast corner, and the output ports up to 22 ps less setup
slack and 4 ps less hold slack. The chip should keep that margin on the
input budgets when it is timed with the models.

The kit has one set of RC rules, so the slow and fast SPEF files hold the
same parasitics and differ only in their date line.

The mode SDC files are the block's own constraints, written out after they
were read on the routed block with propagated clocks. Their port delays name
inner register clock pins as references (section 5), so they serve flat
analysis with the netlist and a SPEF only. Times are in ps.

The model constraints (``luino_fba_model_func.sdc``) are written in the same
session from the functional file. Each port budget is set against its clock
pin with the mean clock arrival of section 3.2 folded in: the mean is added
to input delays and taken from output delays. The -max delays hold the slow
corner's mean and the -min delays the fast corner's, so setup with the fast
model and hold with the slow model are off by the difference of the two
means. The file leaves out the SRAM derates, whose cells are inside the
model, and keeps BUFx4f_ASAP7_75t_R on the clock pins, whose delay then comes
ahead of each model's clock tree as the chip's driver would. Its clocks must
stay propagated, because with an ideal clock OpenSTA takes each model's
clock tree out of its arcs. Shift mode has no model and no model
constraints.

The netlist is one flat module with escaped hierarchical names. It leaves
out the physical-only cells and the supply nets, and its SRAM instances need
the project's own models (``tb/models/``) in simulation.

Metal-only ECOs
===============

Spare cells
-----------

The block carries spare-cell clusters over its logic for changes made in
metal once the base layers are taped out (specification, *Floorplan and
clocking*, *Spare cells*). Each cluster holds three SDFHx1 flops, three
NAND2, three NOR2, four inverters, an XOR2, two AO22, an AOI21, an OAI21
and a BUFx8, all RVT, and a TIEHI and a TIELO that hold every input. Every
flop lies within 25 um of a spare of each kind. The spare flops' clock pins
are tied low and they are on no scan chain. ``luino_fba_spares.txt`` lists
every spare with its master, place and ties, and ``make check-views`` reads
it back against the routed DEF.

How an ECO uses them
--------------------

An ECO on the routed block changes only wires and vias. It starts from the
routed database and its spare list:

1. Synthesise the changed RTL and compare the changed registers' fan-in
   cones with the block's netlist; no tool here computes the patch.
2. For each new gate or flop, take a spare of the same kind from the
   cluster nearest to the cells it joins, by the list's coordinates.
3. In one OpenROAD session on the routed database: clear dont_touch on the
   chosen spares and on their cluster's tie nets, take the used inputs off
   the tie nets and onto their functional nets, put the outputs on their
   loads, and destroy the wires of every net whose pins changed. A spare
   flop's clock pin goes onto the nearest leaf net of its clock, and its SI
   and SE onto a scan chain where the new bit is to be tested.
4. Route only the changed nets. The incremental router on a routed
   database also redraws neighbouring nets and the clock trunks, so the
   scripts of metal revision 1 of release 1.2 (``eco/``, run at commit
   6da088e) read the patched design from its DEF in a scratch session,
   makes every other net a special net whose wires are fixed shapes, routes
   the changed nets on M2 to M5 and copies their wires into the patched
   database (``eco/metal1_route.py``, ``eco/metal1_final.py``). The router
   does not judge the convex-corner rule against fixed shapes, so each
   routing round measures the new wires' corners and routes again around
   any miss. Then write the final report, GDS and views again.
5. Check that no cell moved or changed master (the spare check's
   ``--reference`` compares the spares with the legalized placement), then
   time both modes with extracted parasitics, rerun the clock report where
   a flop joined a leaf net, run the scan flush, and sign off.

Unused inputs of a used cluster stay on their ties. A change larger than
the spares near it needs new base layers.

Power delivery limits
---------------------

The block places no decap cells: its rows hold tap cells and plain fillers
only, because decap cells placed after routing can break spacing to the
signal wires. Only static IR drop was analysed (section 2.5); dynamic drop
was not, and the chip's grid and decap must cover it.

Changes of release 1.4 for the chip
-----------------------------------

Release 1.4 is a new layout of changed RTL on the outline, pins, pin order
and supply straps of release 1.2, so a top takes its views in place of
1.2's. Its own spare clusters (1,281 spares in 61 clusters) serve
metal-only ECOs as in section 8.1. The
changes seen by software and by the receiver are listed below
(specification, section 1.2).

* ID reads 32'h4C46_0200 (32'h4C46_0100 in release 1.2).
* STATUS[2] is 1 while no frame is in flight and no DRAM write is
  outstanding, and an idle block with the core ready and the link up reads
  STATUS = 32'h7. STATUS[1] is 0 while noc_rst_n is low.
* The PN headers follow the generators of GB 20600-2006, so a receiver
  correlates against the standard's sequences.
* The core uses MEM_BASE as it stood when the block was last idle, so a cfg
  reset in traffic leaves the frames in flight in their windows.

Software changes MEM_BASE only through the procedure below (*Luino-FBA
ports and registers*, section 6.7).

1. Write CTRL.run = 0 and wait for its write response.
2. Read STATUS until bit 2 is 1.
3. Write MEM_BASE.
4. Write CTRL.run = 1.

After the change the first 170 frames of each channel at M = 240, and the
first 510 at M = 720, carry undefined delayed data labels, because the
interleaver's history lies under the old window. Where the two copies on
the chip share one memory, their MEM_BASE values must stay at least
256 MiB apart after the change as well (section 2.1).

The busy-flag registers of u_sched (core_clk) feed the read-data register
of u_csr and the core's copy of the window base, and the MEM_BASE register
(cfg_clk) feeds that copy, all timed paths of one core period (941 ps), so
a pin-to-pin skew between core_clk and cfg_clk at the chip comes out of
their slack as well (section 3.1).

Changes of release 1.5 for the chip
-----------------------------------

Release 1.5 is a new layout of changed RTL on the outline, pins, pin order
and supply straps of release 1.4, so a top takes its views in place of
1.4's. Its own spare clusters (1,302 spares in 62 clusters) serve
metal-only ECOs as in section 8.1. ID stays 32'h4C46_0200. The one change
seen at the ports is in the window base: a frame that opens in the cycles
after a cfg reset, on the run value from before it, keeps the window under
the base from before the reset (*Luino-FBA ports and registers*, section
6.7). Where the two copies share one memory, a cfg reset of one therefore
sends no access into the windows from address 0, which may be the other
copy's.

Open items
==========

Release 1.5 (Full 09) is signed off in both modes. What stays open for the
chip is listed below with Full 09's figures.

=============================  ==================================================
Item                           Full 09
=============================  ==================================================
DRC                            no marker of a judged rule in the 74 of 368
                               windows that sign-off samples; other windows
                               not run
LVS                            metal and vias traced to the cells' pins, no
                               device check (the kit has no LVS deck)
SRAM views                     typical corner only, no layout; paths through
                               the macros and their power are estimates, and
                               their setup and hold checks carry a 10% margin
Hold at FF                     +15.4 ps in func and +14.4 ps in shift, with
                               the SRAM margin
Spare flops                    clock pins tied low and on no chain: an ECO that
                               uses one wires its clock to a leaf net and runs
                               hold and the clock report again
Power delivery                 no decap cells; static IR drop only, dynamic
                               drop not analysed
=============================  ==================================================
