=====================================================
Full 08: release 1.4, the mended RTL laid out anew
=====================================================

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` in a fresh clone of
commit 10ff345 under /work with an empty build folder. The RTL mends the
PN generators, the zero header start state, the window base at a cfg
reset and STATUS[1] during a noc reset, and carries STATUS[2] and ID
32'h4C46_0200; both mode constraints grow the SRAM checks by 10%. The
outline, pins, floorplan, grid, clock step and spare clusters are those of
release 1.2. The run started at 09:41 and reached the ECO stage at 11:00
with the stages of commit 10ff345. The ECO stage stopped there, and was
run again three times in the same build folder, each from the routed
database, with the flow of commits fbe963e, 78c162c and 6f490e5 (only
``flow/eco.tcl`` and ``mk/eco.mk`` changed). The last one passed, and the
hand-off, sign-off run and project checks followed from commit 6f490e5
(the later commits of that checkout change documents and records only).

Its last sign-off line::

    SIGNOFF PASS luino_fba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``record`` is not applicable because this run wrote ``runs/signoff.csv``
(commit ff3e239); the release run judges it.

Stage times
===========

Twelve threads, on a machine with nothing else running until the ECO.

==================  ==========
Stage               Elapsed
==================  ==========
synthesis           2 min 23 s
floorplan           1 min
placement           about 9 min
clock step          6 min
global route        5 min
detailed route      32 min, 5 passes (17,519, 1,688, 839, 5, 0)
final report        5 min
ECO, last attempt   about 60 min, its first try included
sign-off run        19 min
==================  ==========

ECO stage
=========

On the routed parasitics, with both modes merged, the ECO found hold WNS
-4.4 ps and 191 endpoints below its 15 ps target, nearly all port-sampling
flops (``u_csr/u_target/w_sample_data``, ``u_tint/u_noc/u_port/r_push_data``,
``command_wdata``), and inserted 191 hold buffers and 2 slew buffers. Full
07's ECO had inserted 19.

Its incremental route stopped in the first pass::

    [ERROR DRT-1231] Pin u_tint/u_read/u_burst_table/entry_branch\[23\]\[1\]$_DFF_P_/SE does not have access point

None of that flop's nets touches a new cell. The router computes pin
access afresh (698 unique instances, no pin without an access point) and
then meets the scan-enable net ``net5769``'s existing wire on that SE pin
inside a worker whose route box holds none of the pin's new access points.

=========  ============================================  =====================================
Attempt    Change                                        Result
=========  ============================================  =====================================
1          none (commit 10ff345)                         DRT-1231 on the SE pin
2          new cells padded one site (fbe963e)           DRT-1231 on the same pin
3          error caught, net5769's wire taken away, and  170 violations after 64 passes, on
           the route run again in the same session       nets far from the change; not used
           (78c162c)
4          the make rule restarts the ECO with the pin   0 violations after 6 passes, 387
           named, its net routed with the changed ones   nets rerouted
           (6f490e5)
=========  ============================================  =====================================

The ECO report of the last attempt::

    before   hold WNS     -4.4 ps, slew violations 3, capacitance violations 0
    route again    net5769, no access point at u_tint/u_read/u_burst_table/entry_branch\[23\]\[1\]$_DFF_P_/SE
    nets rerouted  387
    after    slow corner, extracted: hold WNS     43.6 ps, setup WNS     49.4 ps
    after    fast corner, extracted: hold WNS     15.1 ps, setup WNS    338.1 ps

Figures
=======

Sign-off's figures, against release 1.2's (Full 07).

========================================  ==================  ==================
Figure                                    Full 07 (1.2)       Full 08 (1.4)
========================================  ==================  ==================
Setup WNS func, SS / TT / FF              +77.3 / +284.7 /    +49.4 / +283.1 /
                                          +349.1 ps           +336.2 ps
Hold WNS func, SS / TT / FF               +43.0 / +28.1 /     +43.6 / +25.7 /
                                          +14.9 ps            +16.1 ps
Setup WNS shift, SS / TT / FF             +6,311.1 /          +6,326.3 /
                                          +6,427.5 /          +6,443.5 /
                                          +6,497.8 ps         +6,508.5 ps
Hold WNS shift, SS / TT / FF              +42.2 / +28.9 /     +44.7 / +25.5 /
                                          +14.9 ps            +15.5 ps
TNS, every mode and corner                0                   0
Synthesised cells                         53,289              53,588
Placed cells, spares included             56,254              56,516
Standard-cell area without / with spares  8,770.6 / 8,942.4   8,809.8 / 8,976.1
                                          um2                 um2
Spares                                    1,323 in 63         1,281 in 61
                                          clusters            clusters
Hold buffers                              2,382               2,309
core_clk insertion SS / FF                318.2 / 219.8 ps    324.8 / 218.8 ps
core_clk skew SS / FF                     55.9 / 44.5 ps      61.5 / 41.3 ps
cfg_clk skew SS / FF                      34.2 / 28.8 ps      35.6 / 30.2 ps
Regional gate spread SS / FF              10.4 / 4.7 ps       9.7 / 4.0 ps
Gated core_clk flops                      88.7%               88.7%
Worst slew, capacitance                   287.9 ps, 15.18 fF  0.29 ns, 16.85 fF
Power at the workload                     85.06 mW            85.16 mW
Static IR drop VSS / VDD                  0.82% / 0.75%       0.82% / 0.75%
Routed utilization                        53.47%              54.04%
LVS                                       0 of 56,122 nets    0 of 56,422 nets
                                          open, 0 shorts      open, 0 shorts
DRC, 74 of 368 windows                    0                   0
Bench (sign-off's RTL run)                25.9 s              28.7 s
Mutants, all / control                    28 of 30, 18 of 20  28 of 30, 18 of 20
Line / branch coverage                    99.1% / 98.9%       99.3% / 99.0%
========================================  ==================  ==================

The worst setup path at SS is now u_sched/state[2] to u_sched/u_due/due
(+49.4 ps), and the worst hold at FF a read-path register pair in
u_tint/u_read/u_place (func, +16.1 ps) and a mode-table read bit into
u_csr/u_target/command_wdata (shift, +15.5 ps). Every SRAM check carries
the 10% margin; ``make check-sram-margin`` passes on this database. The
worst paths of each mode and corner are in ``runs/full_08_worst_paths.txt``,
the clock report in ``runs/clock_report_full08.txt``, the hold census in
``runs/full_08_hold_census.txt`` and the power split in
``runs/full_08_power.txt``.

Project checks
==============

All passed in the same ``make signoff``: clock report, power split, hold
census (2,309), SLVT share (20.4%), utilization (51.74% at the start),
spare check (1,281 spares in 61 clusters, 1.89%, worst distance 19.2 um),
four-state reset simulation (18 of 18 outputs known, RTL and netlist),
scan flush (16 of 16 chains), view read-back and the SRAM check margin.

Not checked
===========

DRC ran on the 74 of 368 windows that sign-off samples. The SRAM views are
typical only, so paths through the macros and their power are estimates.
