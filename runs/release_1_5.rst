==================================
Release 1.5: signoff run --release
==================================

``signoff run signoff/luino_fba.toml -D variant=base --release -j 8 --out
build/signoff/release`` on Full 09's routed database, from Full 09's own
clone beside the project folder, brought to commit d943b16 (Full 09's
recorded figures in ``runs/signoff.csv``), so that the locked limits and
the locked testbench were found. It started at 17:16, with nothing else
running apart from the drawing of the layout pictures in its first
minute, and took 22 min. Its last line::

    SIGNOFF PASS luino_fba: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Against Full 09's own sign-off run, ``record`` passed (19 of 19 items:
every main figure within 2% of ``runs/signoff.csv``) and ``lock`` passed
(3 of 3 items: 0 of 31 locked files missing or changed, the limits and the
testbench among them, and no pending row off the locked list). Every other
check gave the same verdict as in Full 09, ``faults`` among them (the
eight broken copies caught), with setup at SS +69.7 ps and hold at FF
+14.4 ps (shift) and +15.4 ps (func). The bench's runs took 23.1 s in all
(23.5 s in Full 09). N/A: ``frozen`` (the configuration freezes nothing),
``antenna`` (the kit has no antenna rules), ``rebuilt`` (no committed view
is compared with a rebuilt one) and ``levels`` (no hardened block inside).

Release 1.5 is therefore the routed block of Full 09: every stage of
commit e5df94d. The figures are in ``runs/full_09_release_1_5.rst``. DRC
was judged on the 74 of 368 windows that signoff samples, and the SRAM
views are typical only.
