=====================================================
Full 07: release 1.2, spare cells and hold at FF
=====================================================

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` in a fresh clone of
commit f9c402a with an empty build folder, run once from synthesis to the
project's checks. It started at 14:10 and its sign-off run ended at 17:25
(3 h 15 min), on a machine that also ran, for parts of that time, a
stopped run of the previous commit (Full 06, placement to the first
routing pass), the clock-step repeats of ``runs/repeat_01_object_order.rst``,
a CI run and a second detailed route. Full 06, the same flow without the
fix of the clock step's removal order (commit a80115b), was stopped in its
first routing pass (17,456 violations after it) once that fault was found;
its placement is byte-identical to Full 07's. The RTL, outline, pins, grid and
constraints are release 1.1's; what is new is the spare-cell clusters
(``flow/spares.tcl``), the ECO's hold repair on the routed parasitics
(``flow/eco.tcl``, ``ECO_HOLD_TARGET`` 15 ps) and the removal order of the
old scan-hop buffers (``flow/cts_scan_order.tcl``).

Its last sign-off line::

    SIGNOFF PASS luino_fba: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone outside the project folder, and
``record`` because this run wrote ``runs/signoff.csv``; both are judged in
the release run (``runs/release_1_2.rst``).

Of the project checks that followed, the clock report, power split, hold
census, SLVT share, utilization, spare check and four-state reset
simulation passed. The hand-off spare list of commit f9c402a left out the
clusters' tie cells, which the read-back against the routed DEF reports as
spares missing from the list; commit 25c6ff8 lists them. The scan flush
and the view read-back of this run were stopped while they ran, to free the
machine for the release run. The project checks were then run again from
commit 25c6ff8 on this database (section *Project checks*).

Stage times
===========

Twelve threads, on the shared machine described above. Detailed routing took
7 passes to 0 violations (17,544, 1,726, 819, 14, 2, 2, 0).

==================  ==========
Stage               Elapsed
==================  ==========
synthesis           5 min
floorplan           2 min
placement           about 19 min
clock step          9 min
global route        8 min
detailed route      50 min
final report        6 min
ECO and its report  about 45 min
sign-off run        38 min
==================  ==========

Spare cells
===========

The placement step put 63 clusters (48 on the 36 um lattice and 15 for
flops beyond 18 um of it) after global placement; the clock step made the
1,323 cells FIRM. ``make check-spares`` on the final database, against the
legalized placement (``3_place.odb``):

=========================  ======  =====================================
Kind                       Count   Inputs held at
=========================  ======  =====================================
SDFHx1                     189     0 (D, SI, SE and CLK)
NAND2x1                    189     0
NOR2x1                     189     1
INVx1                      252     0
XOR2x1                     63      0
AO22x1                     126     0
AOI21x1                    63      1
OAI21x1                    63      0
BUFx8                      63      0
TIEHIx1, TIELOx1           126     (they hold the inputs)
=========================  ======  =====================================

The spares take 171.8 um2, 1.96% of the 8,770.6 um2 of the other standard
cells; the worst distance from a flop to the nearest spare of a kind is
19.6 um (an OAI21, from ``u_sched/u_pick``). Every spare is present,
unresized, unmoved since legalization, dont_touch, and connected to its
cluster's ties alone.

Release 1.2 against release 1.1
===============================

Full 05 is release 1.1. Slacks are sign-off's, clock figures the clock
report's (``runs/clock_report_full07.txt``), hold buffers the census's
(``runs/full_07_hold_census.txt``), power the split of sign-off's power
report (``runs/full_07_power.txt``), and the worst paths are in
``runs/full_07_worst_paths.txt``.

==========================================  ======================  ======================
Figure                                      Full 05                 Full 07
==========================================  ======================  ======================
Spare cells                                 none                    1,323 in 63 clusters,
                                                                    171.8 um2 (1.96%),
                                                                    worst distance 19.6 um
Hold buffers, all stages                    2,335                   2,382
Hold buffers, clock step / GRT / ECO        2,262 / 73 / 0          2,288 / 75 / 19
Placed cells, without / with spares         54,898 / none           54,931 / 56,254
Standard-cell area, without / with spares   8,768.8 um2 / none      8,770.6 / 8,942.4 um2
Routed utilization (with spares)            53.42%                  53.47%
Power at the workload                       85.1 mW                 85.1 mW
Power, clock network                        8.7 mW                  8.6 mW
func setup WNS SS / TT / FF                 +78.8 / +291.2 /        +77.3 / +284.7 /
                                            +345.4 ps               +349.1 ps
func hold WNS SS / TT / FF                  +44.0 / +26.0 /         +43.0 / +28.1 /
                                            +9.0 ps                 +14.9 ps
shift setup WNS SS / TT / FF                +6,316.4 / +6,436.3     +6,311.1 / +6,427.5
                                            / +6,502.6 ps           / +6,497.8 ps
shift hold WNS SS / TT / FF                 +45.9 / +24.5 /         +42.2 / +28.9 /
                                            +9.0 ps                 +14.9 ps
TNS, every mode and corner                  0                       0
Worst data slew (limit 320 ps)              299.8 ps                287.9 ps
core_clk insertion SS / FF                  323.7 / 220.9 ps        318.2 / 219.8 ps
core_clk skew SS / FF                       59.4 / 41.7 ps          55.9 / 44.5 ps
Clock step's estimate, insertion / skew     341.0 / 57.0 ps         340.7 / 57.0 ps
Worst clock-tree slew SS / FF               76.9 / 72.2 ps          74.2 / 69.3 ps
cfg_clk skew SS / FF                        33.8 / 28.3 ps          34.2 / 28.8 ps
Regional gate spread SS / FF                10.1 / 4.3 ps           10.4 / 4.7 ps
Gated core_clk flops                        88.7%                   88.7%
Enables, setup / hold                       >= 435.3 / 212.3 ps     >= 431.1 / 207.2 ps
IR drop VSS / VDD                           0.82% / 0.75%           0.82% / 0.75%
DRC, sampled windows                        0 judged markers        0 judged markers
LVS                                         0 opens, 0 shorts       0 of 56,122 nets open,
                                                                    0 shorts
SLVT share (spares not counted)             21.8%                   21.8%
Longest scan chain                          826                     826
==========================================  ======================  ======================

The core_clk sinks are the 10,544 functional flops and 10 SRAMs: the spare
flops' clock pins are tied low, so they are no sink and the tree figures
are those of the functional sinks alone. The scan chains hold 799 to 820
core_clk flops, 826 and 808 noc_clk flops and 258 cfg_clk flops, 12,436 in
all, as in release 1.1.

Hold at FF
==========

In Full 05 the worst hold at FF, +9.0 ps in both modes, was the write data
``wd_in[13]`` of ``u_tint/u_read/u_bank1_lo``. Timing that path on Full
05's global-route database, with the parasitics that the flow's repair saw,
gives +24.5 ps; on the routed database with extracted parasitics, +9.0 ps.
The data path was 13.5 ps faster once routed: the launching net
(``place4811``) carried 21.0 fF in the estimate and 13.7 fF extracted, and
every cell on the path sped up accordingly; the two clock arrivals moved
together (both about 17 ps earlier), so the tree was not the cause. The
global-route estimate overstates signal-wire capacitance, and the 20 ps
margin of the repair before routing was spent there.

So the ECO now times the routed block with its extracted parasitics, both
modes merged as in the flow's own repair (scan_en free, since an ICG whose
SE is held at 1 passes no rising edge in OpenSTA and would hide the
shift-mode paths behind the local gates), and repairs every endpoint below
15 ps at the fast corner. In Full 07 it found 18 endpoints below 15 ps
(worst +8.7 ps, at ``u_csr/u_target/aw_sample_addr[2]``), inserted 19 hold
buffers, rerouted their 37 nets, and the final report then read +14.9 ps;
sign-off reads +14.9 ps at FF in both modes, at an SRAM address input of
``u_tint/u_read/u_bank1_hi``. The ECO's own last line, an estimate from
global-route parasitics after the detailed route (-41.1 ps), does not
describe the routed block and is not a figure of this run.

Bringing the SRAM clocks earlier, the other way to the same margin, was not
tried, and the SRAM read paths' setup slack was not read for it.

Project checks
==============

The checks of ``make signoff`` (``SIGNOFF_CHECKS`` in ``mk/signoff.mk``)
were run again from a checkout of commit 25c6ff8 on Full 07's build folder,
one ``make`` call each, after the spare list was written again by its rule's
command (``scripts/spare_check --list-only``). Every one passed:

- the clock report in both modes and corners (figures above);
- the power split, 85.059 mW, the sum of the groups;
- the hold census, 2,382 hold buffers, the 1,323 spares not counted;
- SLVT share 21.8%, the spares not counted;
- starting utilization 51.69% (53.47% routed, spares included);
- the spare check against the legalized placement (section *Spare cells*);
- the four-state reset simulation, 18 of 18 control outputs known on the
  RTL and the netlist;
- the scan flush on the routed netlist with the spares: 16 of 16 chains
  shift their length (798 to 820 core_clk flops, 826 and 808 noc_clk, 258
  cfg_clk), 12,436 flops;
- the read-back of the hand-off views, among them the spare list against
  the routed DEF (1,323 cells with their master, place and ties).

Sign-off's ``equiv``, ``rtl`` and ``gatesim`` passed on the final netlist
with the spares in it (6 of 6, 7 of 7 and 24 of 24 items).
