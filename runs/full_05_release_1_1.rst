====================================================
Full 05: release 1.1, one uninterrupted make signoff
====================================================

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` in a fresh clone of
commit c2dfee8 with an empty build folder, run once from synthesis to the
project's checks without a stop. It started at 07:56 and its sign-off run
ended at 10:30; the project's checks followed. The RTL, outline, pins, grid
and constraints are those of release 1.0 (Full 04); the clock step is the
one recorded in CTS 07 (run E6), and the ECO and finish step share its
leaf-buffer procedure and per-clock tree figures.

Its last sign-off line::

    SIGNOFF PASS luino_fba: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone outside the project folder, and
``record`` because this run wrote ``runs/signoff.csv``; both pass in the
release run (``runs/release_1_1.rst``).

Stage times
===========

The stages ran on 12 threads; detailed routing took 7 passes to 0
violations (17,897, 1,480, 727, 9, 1, 1, 0).

==================  ==========
Stage               Elapsed
==================  ==========
synthesis           4 min
floorplan           1 min
placement           about 15 min
clock step          8 min
global route        9 min
detailed route      59 min
final report        9 min
sign-off run        32 min
==================  ==========

Release 1.1 against release 1.0
===============================

Full 04 is release 1.0. Slacks are sign-off's, clock figures are the clock
report's (``runs/clock_report_full05.txt``), hold buffers the census's
(``runs/full_05_hold_census.txt``), and power the split of sign-off's power
report (``runs/full_05_power.txt``).

==========================================  ======================  ======================
Figure                                      Full 04                 Full 05
==========================================  ======================  ======================
Hold buffers, all stages                    7,144                   2,335
Hold buffers on shift chain hops            4,834                   454
Hold buffers, clock step / GRT / ECO        6,568 / 576 / 0         2,262 / 73 / 0
Placed cells                                59,653                  54,898
Standard-cell area                          9,227.1 um2             8,768.8 um2
Routed utilization                          54.78%                  53.42%
Power at the workload                       85.2 mW                 85.1 mW
Power, SRAM views and allowance             69.3 mW                 69.3 mW
Power, clock network                        8.8 mW                  8.7 mW
Power, flops, logic, hold buffers           7.2 mW                  7.2 mW
func setup WNS SS / TT / FF                 +78.6 / +276.3 /        +78.8 / +291.2 /
                                            +333.2 ps               +345.4 ps
func hold WNS SS / TT / FF                  +29.4 / +20.9 /         +44.0 / +26.0 /
                                            +11.3 ps                +9.0 ps
shift setup WNS SS / TT / FF                +6,241.5 / +6,406.6     +6,316.4 / +6,436.3
                                            / +6,495.0 ps           / +6,502.6 ps
shift hold WNS SS / TT / FF                 +15.1 / +16.7 /         +45.9 / +24.5 /
                                            +11.3 ps                +9.0 ps
TNS, every mode and corner                  0                       0
Worst data slew (limit 320 ps)              315.4 ps                299.8 ps
core_clk insertion SS / FF                  334.3 / 242.9 ps        323.7 / 220.9 ps
core_clk skew SS / FF                       78.2 / 69.1 ps          59.4 / 41.7 ps
Clock step's skew estimate                  67.5 ps (10.7 under)    57.0 ps (2.4 under)
Worst clock-tree slew SS / FF               155.1 / 161.8 ps        76.9 / 72.2 ps
cfg_clk skew SS / FF                        36.1 / 30.6 ps          33.8 / 28.3 ps
Regional gate spread SS / FF                9.9 / 4.0 ps            10.1 / 4.3 ps
Gated core_clk flops                        88.7%                   88.7%
Enables, setup / hold                       >= 418.2 / 205.8 ps     >= 435.3 / 212.3 ps
IR drop VSS / VDD                           0.82% / 0.75%           0.82% / 0.75%
DRC, sampled windows                        0 judged markers        0 judged markers
LVS                                         0 opens, 0 shorts       0 opens, 0 shorts
SLVT share                                  20.0%                   21.8%
Longest scan chain                          822                     826
==========================================  ======================  ======================

Full 04's worst clock-tree slew was measured on its database with the
clock report of commit 4c5cd52; its shift-mode sign-off slew of 315.4 ps
was at the scan_mode select of the noc_clk root mux. The hold WNS of both
modes at FF, +9.0 ps, is one path: from ``u_tint/u_read/u_bank_port``'s
``head_data[13]`` to the write data of ``u_bank1_lo``, an SRAM input whose
typical-only view carries twice the cells' derate
(``runs/full_05_worst_paths.txt``).

Clock figures
=============

The finish step's tree figures (``6_clock_trunk.rpt``) now read each clock
alone and agree with the clock report on the same database: core_clk
insertion 323.7 ps, skew 59.4 ps and gate spread 10.1 ps at SS in both.
Under the merged constraints of Full 04 the finish step had printed 397.3 ps
of insertion, scan_clk's arrival. The clock step's estimate for Full 05 was
341.0 ps of insertion and 57.0 ps of skew, 17.3 ps over and 2.4 ps under the
routed figures; in Full 04 the skew estimate read 10.7 ps under. The trees'
worst slew was 76.9 ps at SS and 72.2 ps at FF, and 0 of 15,041 clock-tree
pins passed 100 ps in any mode or corner.

Hold buffers
============

The chains changed leaf 1,061 times (7,905 in the stitching by location).
Of the 11,359 hops inside one leaf, 1 has a hold buffer; of the 1,061 hops
between leaves, 517 have one. The remaining buffers sit mostly on SRAM
inputs (884) and ports (529), which the chain order does not touch.

=====================================  =====  =====
Class                                  Count  Share
=====================================  =====  =====
functional, SRAM input                 884    37.9%
port                                   529    22.7%
shift chain hop                        454    19.4%
functional, flop D pin                 273    11.7%
crossings                              83     3.6%
mixed, functional and chain hop        61     2.6%
other (mixed, scan ports, resets)      51     2.2%
=====================================  =====  =====

Project checks
==============

Every check of ``make signoff`` passed on the routed database: the clock
report in both modes and corners, the power split (85.118 mW, the sum of
the groups), the hold census, SLVT share 21.8%, starting utilization
51.69%, the four-state reset simulation (18 of 18 control outputs known on
the RTL and the netlist), the scan flush (16 of 16 chains, 12,436 flops,
799 to 826 a chain) and the read-back of the hand-off views. The RTL proof
of sign-off (``rtl``, with scan_en and scan_mode at 0) passed on the
reordered netlist, 122 of 39,019 compare points resting on random cycles as
in Full 04.

Missed and unchecked
====================

- The release's target of at least +10 ps of functional hold at FF is
  missed by 1.0 ps (+9.0 ps, above). The flow repairs hold with a 20 ps
  margin on placement and global-route estimates; routing took 11 ps of it
  on this SRAM input. An ECO that repairs functional hold at FF on the
  routed parasitics was not run.
- DRC was judged on the 74 of 368 windows that sign-off samples.
- The SRAM views are typical only; paths through the macros and their power
  are estimates.
