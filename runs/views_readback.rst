==================================================
Views 01: read-back of the Full 01 hand-off views
==================================================

.. sectnum::
   :suffix: .

``make check-views`` reads each hand-off view of the block back into the
tool that will use it and fails on any problem. Its first run, on the views
of Full 01 (flow stages of commit 63399ec) as that run left them, ended in
``VIEWS_READBACK FAIL 8 problems``. The pin file and the timing model
constraints were at fault, not the check. After the fix to
``flow/views.tcl``, the views were written again from Full 01's routed
database into a scratch build folder, and the check passes on them::

    make handoff FLOW_WORK=<scratch>/flow HANDOFF_DIR=<scratch>/handoff NUM_CORES=4
    make check-views HANDOFF_DIR=<scratch>/handoff \
      VIEWS_ROUTED_DB=<Full 01 build>/flow/results/asap7/luino_fba/base/6_final.odb

The scratch results folder held links to Full 01's ``6_final`` files, so the
views came from the same routed block. Writing all views took 8 min 50 s
with four threads, and the check 1 min 34 s, with at most four tool
sessions at a time and one thread each.

The check
=========

The sub-checks, the views they read and the tool that reads them are listed
below. The ASAP7 files are those the flow itself names (``TECH_LEF``,
``SC_LEF``, ``ADDITIONAL_LEFS``, ``SLOW_LIB_FILES``, ``FAST_LIB_FILES``),
so the SRAM LEFs and Liberty files are the three that ``flow/config.mk``
lists.

=========  ========================  ========  ==============================================
Sub-check  Views                     Tool      Checked
=========  ========================  ========  ==============================================
gds        .gds                      KLayout   one top cell ``luino_fba``, extent equal to the
                                               routed die, no cell without shapes apart from
                                               those the kit allows empty
lef        .lef, .v, _pins.tcl       OpenROAD  macro size equal to the routed die, a LEF pin of
                                               the same direction with a routing-layer shape
                                               for every netlist port and no extra signal pin,
                                               and the pin file sourced on a fresh floorplan
                                               of the same die, each pin on the layer and
                                               exactly of the shape of its LEF pin, inside
                                               the die
liberty    _slow.lib, _fast.lib,     OpenSTA   each model read first with no warning, then
           _model_func.sdc                     bound as ``u_block`` in a wrapper with the
                                               netlist's 73 ports, the model constraints read
                                               with no unmatched object, and report_checks
                                               finding at least one path (two sessions)
sdc        .v, _func.sdc,            OpenSTA   netlist linked with the slow cell and SRAM
           _shift.sdc                          Liberty, each mode's SDC read with no
                                               unmatched object, report_checks finding a path
spef       .v, _func.sdc,            OpenSTA   each corner's SPEF read on the linked netlist,
           _slow.spef, _fast.spef              every driven net with a load annotated
                                               (report_parasitic_annotation), and a timing
                                               summary before and after the SPEF
spares     _spares.txt, and the      Python    every spare_c cell of the DEF in the list and
           routed DEF                          back, each with the list's master, lower-left
                                               corner and orientation, each listed input on
                                               its cluster's tie net and no other spare pin
                                               on a net but the ties' outputs (since release
                                               1.2; passes on Full 07's views from commit
                                               25c6ff8)
=========  ========================  ========  ==============================================

Every line of every session log must be a result line of the check's own
scripts or one of the messages that a clean read of the kit prints. These
are the LEF reader's ODB-0227 lines, STA-1212 on the kit's Liberty files,
ODB-0394 (duplicate site in the LVT and SLVT LEFs), ORD-2056 with its list of
the 27 kit Liberty cells that have no LEF in the flow's list, and the
floorplan's IFP information lines. A message that names a missing or
unknown object fails its step, and so does any other line. A missing view,
a session that exits with an error, stops before its last step or runs over
its time-out (1800 s) fails the check too. OpenSTA reads each SDC with
``sta_continue_on_error`` set, so that one run lists every unmatched object
instead of the first. The session logs, reports and the summary
``views_readback.txt`` are written to ``build/checks/views/``
(``VIEWS_OUT``).

The floorplan for the pin file holds the netlist's ports only, so a pin
file line for a supply net fails. The models are written in functional mode
only, so the Liberty sub-check does not read shift mode. The summary says so
in a ``NOTE liberty`` line, and the sub-check does not count as covering it.

Results
=======

The sub-check results before and after the fix are compared below.

=========  ===============================  ==================================================
Sub-check  Full 01 views                    Views written again
=========  ===============================  ==================================================
gds        pass                             pass, 219 cells, extent 159.408 x 222.48 um as
                                            the die (the GDS is Full 01's own)
lef        fail, all 697 signal pins 84 nm  pass, 697 pins (541 on M4, 156 on M5), each the
           long, VDD and VSS outside the    shape of its LEF pin
           die
liberty    fail, 1,324 unmatched objects    pass, no unmatched object, 35 paths in func
           in the func SDC and 1,404 in     mode at each corner, shift mode not read
           the shift SDC, no path in
           shift mode
sdc        pass                             pass, 3 clocks in func, 1 in shift
spef       pass                             pass, 56,428 nets, every driven net with a load
                                            annotated at both corners
Verdict    ``FAIL 8 problems``              ``PASS``
=========  ===============================  ==================================================

The LEF, the netlist and both models written again are byte for byte those
of Full 01, and the SPEF files differ only in their date line.

Pin file
--------

Each signal pin that the old pin file placed was 84 nm long and ended 78 nm
inside the die edge, where the LEF pin is 240 nm long and touches the edge::

    FAIL lef: signal pins placed by the pin file in another shape than their LEF pin: 697,
      such as cfg_clk M5 (72.5280 222.3180 72.5520 222.4020) against LEF (72.5280 222.2400 72.5520 222.4800)
    FAIL lef: pins placed by the pin file that reach outside the die: 2,
      such as VSS M7 (155.3440 222.4290 155.3760 222.4990), VDD M7 (156.1120 222.4290 156.1440 222.4990)

write_pin_placement writes the centre and layer of each pin but not its
size, and place_pin without ``-pin_size`` gives a pin of the layer's minimum
size. ``flow/views.tcl`` now writes the file itself from the routed pin
shapes, one line for each signal pin::

    place_pin -pin_name {cfg_clk} -layer M5 -location {72.5400 222.3600} -pin_size {0.0240 0.2400}

The supply pins are left out, because ``flow/pdn.tcl`` makes them as M7
straps. The check no longer makes supply ports before it sources the file.

Timing model constraints
------------------------

The mode SDC files name inner register clock pins as references of their
port budgets, and SRAM library cells in their derates. Around a model
neither exists::

    FAIL model_slow_func: read_sdc luino_fba_func.sdc: 2636 tool messages on missing or unknown
      objects (12 library, 1312 pin named), first: Warning 363: luino_fba_func.sdc line 22,
      pin 'u_csr/u_target/ar_sample_addr[6]$_DFF_P_/CLK' not found.
    FAIL model_slow_shift: report_checks found no path

The func session of ``flow/views.tcl`` now also writes
``luino_fba_model_func.sdc`` from the functional file. Each port budget is
set against its clock pin with the mean clock arrival at the registers
folded in (added to input delays, taken from output delays), the slow
corner's mean in the -max delays and the fast corner's in the -min delays.
The SRAM derates are left out. The clock drivers, propagated clocks,
exceptions and the 5% derates stay as in the functional file. The means
written into the file header are those below, and they are the sign-off
figures of the integration note, section 3.2.

==========  ========  ========
Clock       Slow      Fast
==========  ========  ========
core_clk    263.6 ps  179.2 ps
cfg_clk     273.8 ps  177.6 ps
noc_clk     225.3 ps  150.2 ps
==========  ========  ========

The clocks must stay propagated. With ideal clocks, which were tried first,
OpenSTA took each model's clock tree out of its arcs
("macro clock tree delay" in the path report), so that the folded means were
counted twice and the fast model showed -106.0 ps of output hold slack.

The models are written in functional mode, so scan_clk has no arc and shift
mode cannot be modelled. The Liberty sub-check therefore reads func mode
only, and this is a limit of the check, not a pass.

Parasitics of the mode sessions
-------------------------------

While the means were checked against sign-off, the fast ones came out 4 to
8 ps low. The mode sessions load both corners, and ``read_spef`` without
``-corner`` annotates the first corner only, so the fast corner was timed
without wire parasitics. The SPEF is now read for each corner. This moves
the reference registers that the mode SDC files name, as listed below. The
netlist check's figures move by at most 1.6 ps (section 2.5).

==========  ================================================  ================================================
Clock       Full 01 views                                     Views written again
==========  ================================================  ================================================
core_clk    ``u_tint/u_read/u_bank_port/head_data[11]``       ``u_tint/u_noc/u_aw_fifo/storage[2][10]``
cfg_clk     ``u_csr/u_target/ar_sample_addr[6]``              unchanged
noc_clk     ``u_tint/u_noc/u_r_fifo/storage[1][25]``          ``u_tint/u_noc/u_r_fifo/storage[3][68]``
scan_clk    ``u_sched/u_due/group[0][186]``                   ``u_sched/u_due/group[0][188]``
==========  ================================================  ================================================

Models against flat timing
--------------------------

As a trial, the worst port slack of each interface was compared between
the models with the model constraints and the netlist with the SPEF and the
functional SDC, at the corner where each check binds. The figures are
below.

==================  =========  ==============  ==============  ==============
Check               Corner     core_clk ports  noc_clk ports   cfg_clk ports
                               flat / model    flat / model    flat / model
==================  =========  ==============  ==============  ==============
input setup         slow       197.5 / 241.3   268.0 / 304.3   527.8 / 565.4
output setup        slow       286.2 / 264.6   374.7 / 358.2   565.3 / 547.3
input hold          fast       8.2 / 37.8      13.7 / 35.4     10.9 / 35.3
output hold         fast       45.4 / 41.8     38.4 / 34.5     45.5 / 41.9
==================  =========  ==============  ==============  ==============

The models are up to 44 ps optimistic on input setup and 30 ps on input
hold. write_timing_model writes arcs without the derates, and OpenSTA
applies the model constraints' derates to a model's clock-to-output arcs
but not to its setup and hold arcs. One output arc (cfg_clk to
csr_rdata[10], slow) was read by hand: 405.65 ps in the model, 425.93 ps
once derated, against 439.51 ps on the flat block. The integration note
gives these differences as a limit of the models.

Off the corner where it binds, a budget is off by the difference of the two
means. The slow model's hold check reads the fast means, which is why it
reports -11.8 ps (mem_bvalid input) in the check's summary.

Netlist, constraints and parasitics
-----------------------------------

Both mode SDC files bind completely on the netlist. With the SPEF read, the
functional figures below agree with those of the integration note, section
5 (+97.3 ps setup at the slow corner, +1.1 ps hold at the fast corner),
which shows that the parasitics were used. The Full 01 views gave +236.5 ps
and +350.7 ps for the setup figures that differ.

======  ===================  ===================  ===================  ===================
Corner  Setup, no SPEF (ps)  Hold, no SPEF (ps)   Setup, SPEF (ps)     Hold, SPEF (ps)
======  ===================  ===================  ===================  ===================
slow    +237.0               -3.9                 +97.3                +18.4
fast    +382.4               -20.8                +349.1               +1.1
======  ===================  ===================  ===================  ===================

report_parasitic_annotation lists 163 drivers without parasitics at each
corner, none of which drives a load. They are 12 input ports that reach no
logic (csr_araddr[1:0], csr_awaddr[1:0], cw_tlast, mem_bid[6:0]) and the
151 clock-tree dummy loads (``clkload*``), whose outputs are open. The check
counts these apart and fails only on a net with loads.

Notes
-----

The following were seen and do not fail the check.

- The slow and fast SPEF files differ only in their date line, because the
  kit has one extraction rule file.
- Both models carry VDD and VSS as plain input pins of zero capacitance.
  write_timing_model has no option to leave the supply ports out, so the
  integration note (section 7.2) now states this instead of the opposite.
  The wrapper leaves them open.
- The LEF obstructions cover x = 0 to 157.248 um on all 13 layers, 2.16 um
  short of the east edge, as the integration note states.
- The SDC's ``current_design luino_fba`` is ignored in the wrapper, whose
  top is ``luino_fba_wrapper``.

The check was also run on the Full 01 views as they stand. It fails with 5
problems: the model constraints are missing, and the old pin file stops at
its first line for a supply net (``port 'VSS' not found``).

Self-test
=========

``make views-selftest`` damages one view at a time in a linked copy of the
hand-off folder and runs one sub-check, which must fail with a known
message. It was run on the views written again, and each of the ten cases
failed as expected (about 4 min in all). The cases, listed in the self-test
folder's README, are the ones below. pins-size and model-sdc-inner-pin are
new and bring back the two faults of the Full 01 views.

===================  ===========================================================================
Case                 Message
===================  ===========================================================================
lef-missing-pin      ``FAIL lef: ports without a LEF pin: 1 of 697, such as scan_in[3]``
lef-size             ``FAIL lef: macro size 159.408 x 222.75 um differs from the routed die``
pins-unknown-port    ``[WARNING STA-0366] port 'scan_in[16]' not found``, while the pin file is
                     sourced
pins-size            ``FAIL lef: signal pins placed by the pin file in another shape than their
                     LEF pin: 697``
liberty-construct    ``Warning 1244: ... unknown timing_type setup_sideways``, while the slow
                     model is read
model-sdc-inner-pin  ``Warning 363: luino_fba_model_func.sdc line 2142, pin
                     'u_tint/u_read/u_bank_port/head_data[11]$_DFF_P_/CLK' not found``
sdc-unknown-port     ``Warning 366: luino_fba_func.sdc line 2146, port 'sfn_tick[8]' not found``
spef-missing-net     ``FAIL spef_slow: 1 net with loads but without parasitics``
view-missing         ``FAIL view missing or empty: .../luino_fba_fast.lib``
sdc-timeout          ``FAIL sdc_func: timed out after 2 s``
===================  ===========================================================================

Not checked
===========

- Shift mode is not read on the models, because no shift-mode model
  exists.
- The GDS is not run through DRC or LVS, and its pin shapes are not compared
  with the LEF.
- No route is tried to the LEF pins from a parent, and the LEF antenna data
  is not read.
- The model arcs are compared with flat timing only in the trial above, not
  by the check, and the models' power and area are not read. Slack in the
  wrapper is reported but not judged.
- The constraint values are not compared with the specification, and
  check_setup is not run. Shift mode is not timed with the SPEF.
- The netlist is read for timing only, not simulated here.
- The check is not part of the landing check, because that stops at global
  placement and has no views.

Full 02
=======

The views were written again from Full 02's routed database (flow of
commit c321bdf) with the view scripts of commit 7ae0126
(``make handoff check-views HANDOFF_DIR=build/handoff_v2``), and the
read-back ended ``VIEWS_READBACK PASS``: one top cell and the die's extent in
the GDS, all 697 ports in the LEF and the pin file with equal shapes, both
Liberty models bound in the wrapper with 35 paths reported under the model
constraints, 35 and 10 paths under the func and shift constraints on the
netlist, and every driven net with a load annotated from both SPEF files
(60,522 nets; 172 drivers without a load have none). Shift mode is not
checked on the models, which are written in functional mode only.
