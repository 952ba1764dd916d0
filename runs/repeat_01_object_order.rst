==================================================
Repeat 01: where two runs of one commit parted
==================================================

A clean ``make signoff NUM_CORES=12`` of the release-1.1 commit 1cea864
matched Full 05 up to global route in every figure (53,289 synthesized and
54,898 placed cells, 8,768.8 um2, the clock step's 341.0 ps insertion and
57.0 ps skew, 2,262 + 73 hold buffers), but its detailed router counted
17,597 violations after the first pass against Full 05's 17,897, and its
routed figures moved by up to 2.6 ps (func hold at FF +10.4 ps against
+9.0). This record finds the cause, removes it, and shows the result.

Method
======

ORFS prints the SHA-1 of each stage's database. A database was also dumped
by name (every instance with its master, place, orientation and status;
every net with its pins) and by object ID, and the two dumps of two runs
were compared. Every run here is on this machine, from the flow of commit
c2dfee8 (the flow of 1cea864), unless named otherwise.

Stages that repeat
==================

=====================  ======================  ======================  =====================
Stage                  Full 05 (12 threads)    Repeat r1 (12 threads)  CI runs (8 threads)
=====================  ======================  ======================  =====================
3_3_place_gp           0a6493d84901f9ef51c4    0a6493d84901f9ef51c4    0a6493d84901f9ef51c4
3_4_place_resized      76b38a0b3c610057e9ce    76b38a0b3c610057e9ce    not run
3_5_place_dp           daead87be8ee431d89e9    daead87be8ee431d89e9    not run
4_1_cts                b3d7587622bea457866e    0b8a6bad3f6350114689    not run
5_1_grt                e1770bf3eae521ba28b1    99173782022c0790f71a    not run
=====================  ======================  ======================  =====================

The CI columns are the landing runs of commits c2dfee8 and 1cea864, which
stop at global placement. Placement repeats byte for byte, at 8 and at 12
threads. The clock step is the first stage whose database differs.

What differs
============

By name, the two clock-step databases are the same: all 116,065 lines of
the dumps agree, that is every instance, master, place and net. By ID they
are not: 29 repair buffers (``wire58xx``, ``load_slew58xx``, made by
``repair_design`` after the tree) carry other instance IDs, and 72 lines of
the ID dump differ. Their IDs lie in a range that the placement's
``wire57xx`` and ``wire58xx`` buffers had held, buffers that the clock step
deletes: ``flow/cts_scan_order.tcl`` removes the 31 buffers that only
carried a scan hop of the old chain order. OpenDB gives a new object the
last freed ID first, so the order of deletion decides which new buffer
gets which ID.

That order came from ``lsort -unique`` over the buffers' Tcl handles. A
handle's text holds the object's address (``_<address>_p_odb__dbInst``), and
with the kernel's address randomization on (``randomize_va_space`` = 2)
the addresses, and so the sorted order, change from run to run.

Global routing then repeats the same routes: the two runs' ``route.guide``
files are byte-identical (706,309 lines), and the 5_1_grt databases agree
by name. The detailed router, however, takes nets and instances in ID
order, so two databases that agree by name but not by ID give different
first passes, and from there different routes.

Checks of the cause
===================

=========================================  ====================================  ===================
Run (clock step on Full 05's placement)    Address randomization                 4_1_cts SHA-1
=========================================  ====================================  ===================
Full 05                                    on                                    b3d7587622bea457866e
r1                                         on                                    0b8a6bad3f6350114689
rA, in /var/cache/luino_fba/rA             off (``setarch -R make cts``)         817f50c00bb66139e488
rB, in a folder with a longer path         off (``setarch -R make cts``)         817f50c00bb66139e488
=========================================  ====================================  ===================

With randomization off, two clock steps in folders with paths of different
length give byte-identical databases. Randomization cannot be turned off
for CI or another machine, so the flow must not depend on addresses.

Fix
===

Commit f9c402a sorts the old hop buffers by name before removing them. With
it, two clock steps and two global routes from the same placement, with
randomization on, in two folders (rF1, rF2, 4 threads each):

==============  ======================  ======================
Stage           rF1                     rF2
==============  ======================  ======================
4_1_cts         d46012b626bd4dcf0902    d46012b626bd4dcf0902
5_1_grt         35f008ea6b658985d4e1    35f008ea6b658985d4e1
==============  ======================  ======================

No other flow script sorts database handles: the other ``lsort`` calls of
``flow/`` sort names or numbers, and every dict is filled in a fixed order.

Detailed routing twice
======================

Full 07 (commit f9c402a, 12 threads) routed its global-route database once
inside its ``make signoff``. A copy of its build folder up to the clock
step, in another folder (``rep7``, a copy of the same checkout), ran
``make route NUM_CORES=12`` while Full 07's sign-off run, a CI run and the
release run shared the machine. Both runs' databases were written out as
DEF by OpenROAD's ``write_def`` and compared.

=====================================  ======================  ======================
Figure                                 Full 07                 rep7
=====================================  ======================  ======================
5_1_grt SHA-1                          95ceac35d93a4a85058e    95ceac35d93a4a85058e
Violations after each pass             17,544, 1,726, 819,     17,544, 1,726, 819,
                                       14, 2, 2, 0             14, 2, 2, 0
Route time                             50 min                  76 min (shared machine)
5_2_route SHA-1                        6a06580d958fbd7f078a    6a06580d958fbd7f078a
5_3_fillcell SHA-1                     3d16528a8ef89204adda    3d16528a8ef89204adda
Routed DEF (1,318,658 lines), SHA-1    175466e53fd9ec9aada8    175466e53fd9ec9aada8
=====================================  ======================  ======================

The global route ran again in ``rep7`` as well (the copied database was
older than the clock step's touched files) and gave the same database, so
one global-route database was routed twice. The two routed DEFs are
byte-identical, and so are the routed databases: at a fixed thread count
the detailed router repeats, and with the removal order fixed the flow
repeats from synthesis to detailed route. The run time, not the result,
depends on the load of the machine.

Not shown here: a second run of the stages after routing (final report,
ECO, views), which take no address-ordered step of the project's own; the
ECO's repair and route use the same tools as the clock step and the route.
