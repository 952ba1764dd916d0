==================================================
Metal 01: metal revision 1 on release 1.2's layers
==================================================

Metal revision 1 adds the idle bit STATUS[2] = !(frame_busy | memwr_busy)
and sets ID[7:0] to 0x01, in metal only, from release 1.2's spare cells.
The runs here are ``make metal1-layout``, ``metal1-synth`` and
``metal1-paths`` with ``FLOW_VARIANT=metal1`` on a build folder whose base
results are Full 07's own (final DEF SHA-1 1ba468ba..., 1,696,919 lines,
the digest that ``make base-digest`` compares), from the flow of commit
2194dce, followed by ``signoff run signoff/luino_fba_metal1.toml
--record``.

Change list
===========

The logic was placed by distance. The busy term is made beside the
u_sched/u_busy flags from their QN outputs (a NAND2 gives busy = frame_busy
| memwr_busy), so one net crosses the die, driven by a spare BUFx8. Beside
the read-data register, a NAND2 of two existing decode nets gives the
inverted STATUS select (read_offset = 2), a NOR2 of that and busy gives
"STATUS read and idle", and an AO22 with both pairs of inputs tied together
ORs it into csr_rdata[2]'s old D net. A second AO22 ORs the existing
read_offset = 0 decode (u_csr/u_target/_0432_) into csr_rdata[0]. The
decode nets were found by evaluating every net of the read mux over the ten
read_offset bits with the cells' Liberty functions.

=====================  ===================  ====================================================
Spare                  Kind                 Connections
=====================  ===================  ====================================================
spare_c25_nand2_1      NAND2x1              A u_sched/u_busy/_004_ (frame_busy QN),
                                            B u_sched/u_busy/_002_ (memwr_busy QN),
                                            Y eco1_core_busy
spare_c25_buf_0        BUFx8                A eco1_core_busy, Y eco1_core_busy_drive
spare_c59_nand2_2      NAND2x1              A u_csr/u_target/_0973_, B u_csr/u_target/_0941_,
                                            Y eco1_status_select_n
spare_c59_nor2_0       NOR2x1               A eco1_status_select_n, B eco1_core_busy_drive,
                                            Y eco1_status_idle
spare_c59_ao22_0       AO22x1               A1 A2 eco1_status_idle, B1 B2 u_csr/u_target/_0370_,
                                            Y eco1_rdata_d2
spare_c59_ao22_1       AO22x1               A1 A2 u_csr/u_target/_0432_,
                                            B1 B2 u_csr/u_target/_0372_, Y eco1_rdata_d0
=====================  ===================  ====================================================

Broken: the D pins of csr_rdata[2] and csr_rdata[0] leave _0370_ and
_0372_ for eco1_rdata_d2 and eco1_rdata_d0, and the used spares' 15 inputs
leave the tie nets spare_c25_zero, spare_c59_zero and spare_c59_one. Six
nets are made. ``eco/metal1.eco`` is the change list; the spare check
(``make check-spares FLOW_VARIANT=metal1``) holds the other 1,317 spares
to release 1.2's rules and passed.

Routing
=======

Sixteen nets were routed: the six new ones, the seven existing nets that
gained or lost a pin, and the three tie nets. The other 56,098 nets were
held as 1,016,959 fixed shapes in a scratch design read from the patched
DEF, and the routed wires were copied into the patched database, whose DEF
then equals the patched DEF with the routed nets spliced in, line for line.
The new wires total 222 um: 39 on M2, 130 on M3, 40 on M4 and 12 on M5.

The first route of the scratch design passed the router (0 violations) but
sign-off's routing check and the kit's deck found four corner-to-corner
misses on M2 and M3 (rule M3.S.6, 20 nm) between rerouted nets and held
ones, for example u_csr/u_target/_0372_ against _1024_ at (61.224, 212.391)
um. The router does not judge the convex-corner rule against fixed shapes.
The routing step now measures every convex corner of the new wires, and of
the held shapes beside them, against the rule, and routes again in a new
session with a keep-out over each miss. The measure is stricter than the
deck (19 misses in the first round where the deck found four). The second
round left 2, the third 0, with 21 keep-outs in all.

========  =========  ======  ==========================
Round     Keep-outs  Misses  Wire, um
========  =========  ======  ==========================
1         0          19      221
2         19         2       222
3         21         0       222
========  =========  ======  ==========================

Sign-off's routing check of that database still found one of the four
first misses: spare_c59_zero against u_csr/u_target/_0347_ at (62.271,
218.779) um on M3, where a VIA23 enclosure of the tie net and a VIA34
enclosure of the held net stand 18 nm apart in x and exactly 20 nm in y.
The measure counted a gap equal to the rule as clean, and the checker
does not. The measure now counts it. A run of the fixed flow in a separate build
folder on the same base found 20 misses in the first round, 2 in the
second and none in the third (22 keep-outs); its result is given at the
end of this record.

Layers and the frozen check
===========================

``frozen`` of the release run configuration compares the changed block
with release 1.2's database. It passed 10 of 10 items: base layers
(cells, places, fill), ports, pins, pin order, outline and clock trees
unchanged, and V5, M6, V6 and M7 unchanged, with cells_added,
cells_removed, cells_resized and cells_moved 0 and nets_rerouted 16. The
ECO's wires lie on M2 to M5 with vias V1 to V4; a via onto a cell pin also
draws on M1, so M1 changes as well. Nothing above M5 changed.

Timing
======

The final report on the extracted parasitics reads the same worst slack
as release 1.2 (setup +77.3 ps at the slow corner, hold +14.1 ps at the
fast one, scan_en free). The new paths, from ``make metal1-paths``, in ps:

===================================  ============  ============  ============  ============
Paths                                func setup    func hold     shift setup   shift hold
                                     (SS)          (FF)          (SS)          (FF)
===================================  ============  ============  ============  ============
busy flags to csr_rdata[2]           +497.0        +109.2        not timed     not timed
through the ECO's nets               +458.1        +65.8         not timed     not timed
into csr_rdata[0] and [2], 1.2       +506.6        +50.4         not timed     not timed
busy flags to clock-gate enables     +690.2        +55.7         +9,477.4      +55.7
same, release 1.2                    +724.5        +46.6         +9,511.7      +46.6
busy flags, every path               +497.0        +31.2         +9,477.4      +31.2
same, release 1.2                    +724.5        +21.7         +9,511.7      +21.7
===================================  ============  ============  ============  ============

The busy flags to the read-data register are core_clk to cfg_clk, timed
edge-aligned in one core period (941 ps). In shift mode scan_en holds
every scan flop on SI, so no path ends on the read-data register's D pin.
The new load and wire on the busy flags' QN nets cost the regional
clock-gate enables 34.3 ps of setup and gave them 9.1 ps of hold.

Sign-off
========

``signoff run signoff/luino_fba_metal1.toml --record`` on this database
(out folder ``build/signoff/metal1``, 86 minutes with -j 4 beside other
runs) gave:

::

  SIGNOFF FAIL luino_fba-metal1 (not signed off): 29 passed; failed: routing;
  not applicable: antenna, rebuilt, levels, record

Its figures against release 1.2's (Full 07), in ps unless named:

================================  =====================  =====================
Figure                            Release 1.2            This database
================================  =====================  =====================
func setup SS / TT / FF           +77.3 / +284.7 /       +77.3 / +284.7 /
                                  +349.1                 +349.1
func hold SS / TT / FF            +43.0 / +28.1 / +14.9  +43.0 / +28.1 / +14.9
shift setup SS / TT / FF          +6,311.1 / +6,427.5 /  +6,311.1 / +6,430.5 /
                                  +6,497.8               +6,497.8
shift hold SS / TT / FF           +42.2 / +28.9 / +14.9  +42.2 / +27.9 / +14.9
Power at the workload, mW         85.1                   85.06
IR drop                           0.82%                  0.82%
Cell area, spares included, um2   8,942.4                8,942.4
================================  =====================  =====================

TNS is 0 in every mode and corner. The one failing item is the corner gap
above. The figures it wrote to ``runs/signoff.csv`` were not kept, since
the run failed. The project checks on the same database passed: clock
report (core_clk insertion 318.2 ps at SS, skew 55.9 ps, cfg_clk skew 34.2
ps, gate spread 10.4 ps, gated share 88.7%), spare check (1,323 spares, six
in use as the change list gives), utilization 51.69%, SLVT share 21.8%,
hold census 2,382, four-state reset simulation 18 of 18 on the patched RTL
and the netlist, scan flush 16 of 16 chains, and the read-back of the
changed block's hand-off views. The power split was not run.

Not checked here
================

The kit has no antenna rules, so sign-off's antenna check does not apply;
the longest new net is about 85 um (eco1_core_busy_drive). DRC is judged
on sign-off's sampled windows only.

Run of the fixed measure
========================

The flow of commit afeefcd, in a separate clone whose build folder held a
copy of the same base results, routed the 16 nets in three rounds (20, 2
and 0 misses, 22 keep-outs); its final DEF has SHA-1 d4269b60... and
1,697,195 lines. ``signoff run signoff/luino_fba_metal1.toml --only
routing`` on it passed (6 of 6 items, 657 s). The rest of sign-off has not
been run on that database.
