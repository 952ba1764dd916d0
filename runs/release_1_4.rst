==================================
Release 1.4: signoff run --release
==================================

``signoff run signoff/luino_fba.toml -D variant=base --release -j 8 --out
build/signoff/release`` on Full 08's routed database, from Full 08's own
clone beside the project folder, brought to commit ff3e239 (Full 08's
recorded figures in ``runs/signoff.csv``), so that the locked limits and
the locked testbench were found. It started at 13:47, beside a CI dry run, and took about
30 min. Its last line::

    SIGNOFF PASS luino_fba: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Against Full 08's own sign-off run, ``record`` passed (19 of 19 items:
every main figure within 2% of ``runs/signoff.csv``) and ``lock`` passed
(3 of 3 items: 0 of 31 locked files missing or changed, the limits and the
testbench among them, and no pending row off the locked list). Every other
check gave the same verdict as in Full 08, ``faults`` among them (the seven
broken copies caught), with setup at SS +49.4 ps and hold at FF +15.5 ps.
The bench's runs took 34.3 s in all beside the CI run (28.7 s in Full 08).
N/A: ``frozen`` (the configuration freezes nothing), ``antenna`` (the kit
has no antenna rules), ``rebuilt`` (no committed view is compared with a
rebuilt one) and ``levels`` (no hardened block inside).

Release 1.4 is therefore the routed block of Full 08: stages of commit
10ff345 and ECO stage of commit 6f490e5, RTL of commit 10ff345. The
figures are in ``runs/full_08_release_1_4.rst``. DRC was judged on the 74
of 368 windows that signoff samples, and the SRAM views are typical only.
