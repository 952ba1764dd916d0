==================================
Release 1.2: signoff run --release
==================================

``signoff run signoff/luino_fba.toml -D variant=base --release -j 8 --out
build/signoff/release`` on Full 07's routed database, from a checkout of
commit 2a8ea40 (Full 07's recorded figures in ``runs/signoff.csv``) placed
beside the locked limits and the locked testbench, with its build folder
linked to Full 07's. It started at 17:26, beside the repeat route of
``runs/repeat_01_object_order.rst``, a CI run and the project checks, and
took 51 min. Its last line::

    SIGNOFF PASS luino_fba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Against Full 07's own sign-off run, ``lock`` passed here (3 of 3 items: 0 of
31 locked files missing or changed, the limits and the testbench among them,
and no pending row off the locked list) and ``record`` passed (19 of 19
items: every main figure within 2% of ``runs/signoff.csv``). Every other
check gave the same verdict as in Full 07, with hold at FF +14.9 ps in both
modes. The bench's runs took 33.3 s in all (25.9 s in Full 07). N/A:
``frozen`` (the configuration freezes nothing), ``antenna`` (the kit has no
antenna rules), ``rebuilt`` (no committed view is compared with a rebuilt
one), ``levels`` (no hardened block inside), ``faults`` (no planted fault is
listed).

Release 1.2 is therefore the routed block of Full 07: flow of commit
f9c402a, RTL frozen at commit d813dcc, spare cells in the base layers. The
figures are in ``runs/full_07_release_1_2.rst``. DRC was judged on the 74 of
368 windows that signoff samples, and the SRAM views are typical only.
