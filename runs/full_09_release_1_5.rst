===========================================================
Full 09: release 1.5, the window base held at a frame's open
===========================================================

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` in a fresh clone of
commit e5df94d under /work with an empty build folder. The RTL differs
from release 1.4's in one mend: the core's copy of MEM_BASE[31:21] also
holds while u_sched opens a frame (``frame_opening``: its open request or
any of its states from OPEN_READ to OPEN_HOLD), so a frame that opens in
the cycles after a cfg reset, on the run value from before it, uses the
base from before the reset. The flow, constraints, outline, pins,
floorplan, grid, clock step and spare clusters are release 1.4's. The run
started at 15:41 and ended at 17:14, in one piece, with the stages of
commit e5df94d; a CI dry run ran beside it for its first 13 minutes.

Its last sign-off line::

    SIGNOFF PASS luino_fba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``record`` is not applicable because this run wrote ``runs/signoff.csv``
(commit d943b16); the release run judges it. ``lock`` passed, because the
clone lies beside the project folder and finds the locked files.

Stage times
===========

Twelve threads.

==================  ==========
Stage               Elapsed
==================  ==========
synthesis           2 min 21 s
floorplan           1 min
placement           8 min
clock step          4 min
global route        4 min
detailed route      22 min, 7 passes (17,564, 1,551, 850, 28, 2, 2, 0)
final report        4 min
ECO                 21 min, route 6 passes (130, 83, 83, 2, 2, 0)
hand-off, sign-off  25 min
and project checks
==================  ==========

ECO stage
=========

On the routed parasitics, with both modes merged, the ECO found hold WNS
+4.2 ps and 33 endpoints below its 15 ps target, and inserted 33 hold
buffers and 3 slew buffers on 2 nets. Its incremental route rerouted 71
nets and ended with 0 violations; no pin lost its access point (DRT-1231),
so the restart of the make rule was not used. The ECO report::

    before   hold WNS      4.2 ps, slew violations 48, capacitance violations 0
    nets rerouted  71
    after    slow corner, extracted: hold WNS     47.7 ps, setup WNS     69.7 ps
    after    fast corner, extracted: hold WNS     14.0 ps, setup WNS    342.0 ps

Figures
=======

Sign-off's figures, against release 1.4's (Full 08).

========================================  ==================  ==================
Figure                                    Full 08 (1.4)       Full 09 (1.5)
========================================  ==================  ==================
Setup WNS func, SS / TT / FF              +49.4 / +283.1 /    +69.7 / +284.8 /
                                          +336.2 ps           +348.2 ps
Hold WNS func, SS / TT / FF               +43.6 / +25.7 /     +49.0 / +30.5 /
                                          +16.1 ps            +15.4 ps
Setup WNS shift, SS / TT / FF             +6,326.3 /          +6,341.4 /
                                          +6,443.5 /          +6,459.9 /
                                          +6,508.5 ps         +6,521.5 ps
Hold WNS shift, SS / TT / FF              +44.7 / +25.5 /     +47.5 / +27.9 /
                                          +15.5 ps            +14.4 ps
TNS, every mode and corner                0                   0
Synthesised cells                         53,588              53,392
Placed cells, spares included             56,516              56,369
Standard-cell area without / with spares  8,809.8 / 8,976.1   8,791.9 / 8,960.9
                                          um2                 um2
Spares                                    1,281 in 61         1,302 in 62
                                          clusters            clusters
Hold buffers                              2,309               2,425
core_clk insertion SS / FF                324.8 / 218.8 ps    321.1 / 220.7 ps
core_clk skew SS / FF                     61.5 / 41.3 ps      59.8 / 44.4 ps
cfg_clk skew SS / FF                      35.6 / 30.2 ps      29.0 / 24.1 ps
Regional gate spread SS / FF              9.7 / 4.0 ps        9.8 / 4.2 ps
Gated core_clk flops                      88.7%               88.7%
Worst slew, capacitance                   0.29 ns, 16.85 fF   0.295 ns, 18.32 fF
Power at the workload                     85.16 mW            85.04 mW
Static IR drop VSS / VDD                  0.82% / 0.75%       0.82% / 0.75%
Routed utilization                        54.04%              53.99%
LVS                                       0 of 56,422 nets    0 of 56,256 nets
                                          open, 0 shorts      open, 0 shorts
DRC, 74 of 368 windows                    0                   0
Bench (sign-off's RTL run)                28.7 s              23.5 s
Mutants, all / control                    28 of 30, 18 of 20  28 of 30, 19 of 20
                                                              (1 more proved
                                                              equivalent)
Line / branch coverage                    99.3% / 99.0%       99.3% / 99.0%
========================================  ==================  ==================

The worst setup path at SS is u_tint/u_read/u_place/lookup_id[1] to
place_word[7] (+69.7 ps). The worst hold at FF is an SRAM input in func,
u_tint/u_write/u_reader/read_row[4] into u_bank1 (+15.4 ps), and a
mode-table read bit into u_csr/u_target/command_wdata[60] in shift
(+14.4 ps). Every SRAM check carries the 10% margin. No path into the
window-base copy is among the 20 worst setup paths that sign-off reports
at SS. The worst paths of each mode and corner are in
``runs/full_09_worst_paths.txt``, the clock report in
``runs/clock_report_full09.txt``, the hold census in
``runs/full_09_hold_census.txt`` and the power split in
``runs/full_09_power.txt``.

Hold buffers by stage: clock step 2,288, global route 104, ECO 33. The
clock step's estimates were 341.7 ps of insertion and 60.0 ps of skew at
SS, 20.6 ps and 0.2 ps over the routed figures.

The control mutant of read_burst_table.sv:129 (design review V-10), which
survived in Full 08, was proved equivalent by the mutants check in this
run. The survivors are V-08 (write_ring_size.sv:24), V-09
(noc_reset_core.sv:88) and V-11 (read_issue.sv:134), as before.

Function
========

The bench includes patch 3 (``tb_changes/3_base_at_open.patch``): in the
reset_cfg run, channel 0 gets ticks in core cycles -1 to 4 and channel 127
in cycles 0 to 3 around the fall of cfg_rst_n, from an idle block with
CTRL.run = 1 and MEM_BASE = 0x4000_0000, and every AW and AR is checked
against the channel's window under that base. Frames opened before CTRL.run
was written again at ticks up to cycle 2. The broken copy
``window_base_taken_at_open`` (the copy without the hold) fails it with a
read at 0x0000_0150, and release 1.4's RTL with the same patch fails the
same way. ``faults`` caught 8 of 8 broken copies.

Project checks
==============

All passed in the same ``make signoff``: clock report, power split, hold
census (2,425), SLVT share (20.2%), utilization (51.68% at the start),
spare check (1,302 spares in 62 clusters, 1.92%, worst distance 19.6 um),
four-state reset simulation (18 of 18 outputs known, RTL and netlist),
scan flush (16 of 16 chains), view read-back and the SRAM check margin.

Not checked
===========

DRC ran on the 74 of 368 windows that sign-off samples. The SRAM views are
typical only, so paths through the macros and their power are estimates.
Full 09 was not repeated.
