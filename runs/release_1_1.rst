==================================
Release 1.1: signoff run --release
==================================

``signoff run signoff/luino_fba.toml -D variant=base --release -j 8 --out
build/signoff/release`` on Full 05's routed database, from a checkout of
commit 67104c2 (Full 05's recorded figures in ``runs/signoff.csv``) placed
beside the locked limits and the locked testbench, with its build folder
linked to Full 05's. It ran beside the end of Full 05's project checks and
took 34 min. Its last line::

    SIGNOFF PASS luino_fba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Against Full 05's own sign-off run, ``lock`` passed here (3 of 3 items: 0 of
31 locked files missing or changed, the limits and the testbench among them,
and no pending row off the locked list) and ``record`` passed (19 of 19
items: every main figure within 2% of ``runs/signoff.csv``). Every other
check gave the same verdict as in Full 05. The bench's runs took 35.6 s in
all (42.5 s in Full 05, which ran beside other jobs). N/A: ``frozen`` (the
configuration freezes nothing), ``antenna`` (the kit has no antenna rules),
``rebuilt`` (no committed view is compared with a rebuilt one), ``levels``
(no hardened block inside), ``faults`` (no planted fault is listed).

Release 1.1 is therefore the routed block of Full 05: flow of commit
c2dfee8, RTL frozen at commit d813dcc. The figures are in
``runs/full_05_release_1_1.rst``. One release-1.1 target is missed: hold at
FF in func mode is +9.0 ps against +10. DRC was judged on the 74 of 368
windows that signoff samples, and the SRAM views are typical only.
