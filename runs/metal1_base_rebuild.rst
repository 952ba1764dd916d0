==================================================
Rebuild 01: release 1.2's layers through the ECO
==================================================

Metal revision 1 may only be applied to release 1.2's base layers, so
``make metal1`` compares the base's final DEF with the digest of Full 07's
own ``6_final.def`` (``eco/base_6_final_def.digest``: SHA-1 1ba468ba...,
1,696,919 lines, written by ``scripts/def_digest``) and stops on a
mismatch. Full 07 was built at 12 threads, and the base variant is now
built at 12 whatever ``NUM_CORES`` says. The base's ECO stage was also
changed: its closing line in ``eco.rpt``, an estimate from global-route
parasitics, gave way to the final report's extracted figures. This run
shows that a clean rebuild through that stage still gives Full 07's DEF.

The run
=======

A fresh clone of commit e41e3f1 (the 12-thread rule and the new closing
line) started ``make eco NUM_CORES=12`` with an empty build folder at
20:56. In its detailed route the machine ran out of memory, because
other jobs ran beside it, and the kernel stopped the router. The same
clone, moved to commit 9f7363b, then ran ``make signoff NUM_CORES=12
SIGNOFF_ARGS=--record`` from 22:45 in the same build folder; the stages
up to the clock step were reused from the first start by their content
hashes, and global and detailed routing ran again. The clone moved to
commit 2194dce during that run. No input of a base stage differs between
e41e3f1 and 2194dce.

Results
=======

ORFS prints the first 20 hex digits of each stage's database SHA-1.

=====================  ======================  ======================
Stage                  Full 07 (f9c402a)       This run
=====================  ======================  ======================
1_2_yosys              6651261e645d4989d63a    6651261e645d4989d63a
3_3_place_gp           9a116093d38072a91d8c    9a116093d38072a91d8c
3_5_place_dp           feef508acfd46ae1aa8c    feef508acfd46ae1aa8c
4_1_cts                534268f17a88d57ec8aa    534268f17a88d57ec8aa
5_1_grt                95ceac35d93a4a85058e    95ceac35d93a4a85058e
5_2_route              6a06580d958fbd7f078a    6a06580d958fbd7f078a
5_3_fillcell           3d16528a8ef89204adda    3d16528a8ef89204adda
=====================  ======================  ======================

The global route of the first start gave the same digest. The base's ECO
stage repaired the same 37 nets from the same worst hold (+8.7 ps at the
fast corner), and its detailed route passed through the same violation
counts as Full 07's (112, 93, 93, 7, 7, 0). The final DEF:

::

  base-digest: the base's final DEF is release 1.2's (1ba468baa273e380860a180f0c38a753eeaf9bae 1696919)

The stage's report now ends on the extracted figures:

::

  before   hold WNS      8.7 ps, slew violations 0, capacitance violations 0
  nets rerouted  37
  after    slow corner, extracted: hold WNS     40.3 ps, setup WNS     77.3 ps
  after    fast corner, extracted: hold WNS     14.1 ps, setup WNS    342.1 ps

On the loaded machine the detailed route took 67 minutes (50 in Full 07)
and the ECO stage's route 50 minutes (32 in Full 07).

Not done
========

This run's ``make signoff`` went on to sign off both blocks, but was
stopped before its sign-off runs ended, so that the work could land; its
figures are not used. A single ``make signoff`` of the final commit from
an empty build folder, through both blocks' sign-off, has not been run.
