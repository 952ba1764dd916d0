# Luino-FBA

Luino-FBA is the DTMB frame body assembler of a 128-channel modulator slice:
one flat ASAP7 block, `luino_fba`, of about 53,000 standard cells and ten SRAM
macros, clocked at 1.0625 GHz. It turns the LDPC codeword bits of 128 channels
into GB 20600-2006 signal frames (PN420, PN595 or PN945 header, 36 TPS and
3,744 data symbols), with the convolutional time interleaver in DRAM behind a
128-bit AXI4 port, and sends one symbol per cycle. The core_clk tree is a
planned trunk with four regional clock gates.

![Routed luino_fba](runs/luino_fba_layout.png)

The routed block of Full 07 (release 1.2), north up. Standard cells are
coloured by unit, the ten SRAMs are outlined and named in three columns east
of the logic, the 63 spare-cell clusters are the framed white boxes, and the
four regional clock gates are ringed and shown eight times enlarged beside
the legend. `make layout-picture` draws it from the routed database
(`PICTURE_DB`, by default the flow's `6_final.odb`);
[runs/luino_fba_routed.png](runs/luino_fba_routed.png) shows the same block's
metal layers from its GDS.

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the review
table is [doc/design_review.rst](doc/design_review.rst), and the integration
note for the chip (outline, pins, clocks, resets, budgets and hand-off views)
is [doc/integration.rst](doc/integration.rst).

## Status

**Release 1.4 (a new layout of changed RTL), in progress.** The RTL of
commit 10ff345 mends five faults of release 1.2 and takes in the idle bit
STATUS[2] (specification, section 1.2):

- the PN headers use the GB 20600-2006 generators (G255, G1023, G511);
- a stored header start state that is 0 at the header's width is replaced
  by all ones, so that no header is constant;
- the core uses MEM_BASE as it stood when the block was last idle, so a cfg
  reset in traffic moves no DRAM access of a frame in flight;
- STATUS[1] is 0 while noc_rst_n is low;
- both modes' constraints grow the typical-only SRAM views' setup and hold
  checks by 10%.

ID reads 32'h4C46_0200. `tb/` stays release 1.2's locked testbench; the
block's bench is that testbench with the patches in `tb_changes/`, which
`make sources` applies to a copy in `build/src`, and each new test is
shown failing on the RTL without its mend by a broken copy of the
sign-off configuration (`signoff/luino_fba_faults.toml`). The layout run
of this RTL (Full 08) has not finished, so release 1.4 is not signed off,
and release 1.2 below stays the release.

Metal revision 1 of release 1.2 (release 1.3: STATUS[2] and ID made from
spare cells in metal only) was built on Full 07's database but never
signed off: its sign-off failed only `routing` on one M3 corner gap, which
its flow then avoided ([record](runs/metal1_eco_01.rst)). Its function is
part of release 1.4's RTL. Its patches and scripts stay in `eco/`, outside
the build and CI, and run at commit 6da088e.

**Release 1.2, signed off.** The seventh full `make signoff` (Full 07) ran
from synthesis to the project's checks in a fresh clone of commit f9c402a
with an empty build folder (`NUM_CORES=12 SIGNOFF_ARGS=--record`, 3 h 15
min to the end of the sign-off run on a machine shared with other runs). It
gave `SIGNOFF PASS luino_fba: 27 passed` in both modes, and its sign-off run
wrote `runs/signoff.csv` (commit 2a8ea40). One project check failed in that
run: the hand-off spare list left out the clusters' tie cells, which the
read-back against the routed DEF reported; commit 25c6ff8 lists them, and
the project checks run again from it on Full 07's database all pass (see
below). The record is
[runs/full_07_release_1_2.rst](runs/full_07_release_1_2.rst), why two runs
of one commit had parted is
[runs/repeat_01_object_order.rst](runs/repeat_01_object_order.rst), and the
table of runs is [runs/runs.rst](runs/runs.rst). `signoff/pending` is empty,
and the RTL is frozen as of commit d813dcc.

Release 1.1 was the routed block of Full 05 (flow of commit c2dfee8); a
checkout of commit 1cea864 rebuilds it. Release 1.0 was Full 04; a checkout
of commit 723ec57 rebuilds it.

The block is delivered with 56 burst-table entries (`BURST_ENTRIES`), which
hide about 4.2 us of fabric read latency at full rate, averaged over frames of
all channels, and 3.9 us at the worst burst count (specification, section
4.5).

The table gives every target with release 1.1's and release 1.2's figures.
The rows up to the release-1.1 block are the specification's limits; the
release-1.1 and release-1.2 rows are the project's own targets for those
releases. Release 1.2's figures are Full 07's.

| Target | Limit | Release 1.1 (Full 05) | Release 1.2 (Full 07) | State |
|---|---|---|---|---|
| Output rate, workload at 4 us read latency | at least 993 symbols per 1,000 cycles | 1,000 | 1,000 | met |
| Bench runs | 12 runs pass, under 40 s together | 12 pass (18 of 18 items); 35.6 s in the release run, 42.5 s in Full 05 beside other jobs | 12 pass (18 of 18 items), 25.9 s | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 (four survivors with written reasons, design review V-08 to V-11) | 28 of 30, 18 of 20 | met |
| Line and branch coverage | 90% each, in CI from RTL freeze | 99.1% and 98.9% | 99.1% and 98.9% | met |
| Gate simulation | every run on both netlists | 24 of 24 | 24 of 24, with the spares in the final netlist | met |
| Final netlist against the RTL | proved | 7 of 7 items on the reordered chains; 122 of 39,019 points rest on random cycles | 7 of 7 items, with the spares in place | met |
| Standard cells | about 48,000 (ceiling 64,000 x 1.5) | 53,289 synthesized, 54,898 placed | 53,289 synthesized, 54,931 placed without the spares (56,254 with) | 11% over the estimate; no setting in 56..104 reaches it |
| Start utilization | 52% | 51.69% (53.42% routed) | 51.69% (53.47% routed, spares included) | met |
| Outline | about 1.4:1, long side west; die at most 35,500 um2 | the same | the same | met |
| Setup WNS / TNS, func | no violation | SS +78.8 ps, TT +291.2, FF +345.4; TNS 0 | SS +77.3 ps, TT +284.7, FF +349.1; TNS 0 | met |
| Hold WNS, func | no violation | SS +44.0 ps, TT +26.0, FF +9.0; TNS 0 | SS +43.0 ps, TT +28.1, FF +14.9; TNS 0 | met |
| Setup, shift (scan_clk 10 ns) | no violation | SS +6,316.4 ps, TT +6,436.3, FF +6,502.6 | SS +6,311.1 ps, TT +6,427.5, FF +6,497.8 | met |
| Hold, shift | no violation | SS +45.9 ps, TT +24.5, FF +9.0; TNS 0 | SS +42.2 ps, TT +28.9, FF +14.9; TNS 0 | met |
| Slew and capacitance | 320 ps, Liberty capacitance | worst 299.8 ps (SS, both modes); capacitance at most 15.13 fF of 23.04 | worst 287.9 ps (SS, both modes, at a scan_out port buffer); capacitance at most 15.18 fF of 23.04 | met |
| Port buffers | a buffer at every port | every port | every port | met |
| Clock pin slew | 60 ps (TT) | 45.5 ps | 47.8 ps | met |
| core_clk insertion, every flop and SRAM | at most 350 ps | SS 323.7 ps, FF 220.9 ps ([clock report](runs/clock_report_full05.txt)) | SS 318.2 ps, FF 219.8 ps ([clock report](runs/clock_report_full07.txt)) | met |
| core_clk skew | at most 80 ps | SS 59.4 ps, FF 41.7 ps | SS 55.9 ps, FF 44.5 ps | met |
| Regional gate output spread | at most 25 ps | SS 10.1 ps, FF 4.3 ps | SS 10.4 ps, FF 4.7 ps | met |
| Gated core_clk flops | at least 85% | 88.7% | 88.7% | met |
| cfg_clk skew | at most 80 ps | SS 33.8 ps, FF 28.3 ps | SS 34.2 ps, FF 28.8 ps | met |
| Regional enables' setup and hold | no violation | setup at least 435.3 ps, hold at least 212.3 ps | setup at least 431.1 ps, hold at least 207.2 ps | met |
| SLVT share | at most 35% | 21.8% | 21.8% (spares not counted) | met |
| Detailed routing, M2 to M7 | no violation | 0 after 7 passes (59 min on 12 threads) | 0 after 7 passes (50 min on 12 threads); the ECO route 0 | met |
| DRC (kit deck) | none beyond a stock block's | none in the 74 of 368 sampled windows | none in the 74 of 368 sampled windows | met |
| LVS | every pin on its net | passes (0 of 55,959 nets open, 0 shorts) | passes (0 of 56,122 nets open, 0 shorts) | met |
| Antennas | none | the same | the same | met |
| Static IR drop | at most 2% a rail | VSS 5.74 mV (0.82%), VDD 5.24 mV (0.75%) | VSS 5.74 mV (0.82%), VDD 5.24 mV (0.75%) | met |
| Four-state reset simulation (Icarus) | no control output unknown | 18 of 18 known, RTL and netlist | 18 of 18 known, RTL and netlist | met |
| Scan flush, 16 chains | every chain shifts its length | 16 of 16 chains shift their length, 12,436 flops, routed netlist | 16 of 16 chains shift their length, 12,436 flops, routed netlist with the spares (rerun from commit 25c6ff8) | met |
| Hand-off views | each read back by the tool that uses it | `make check-views` passes ([what is read](runs/views_readback.rst)) | `make check-views` passes, the spare list read back against the routed DEF (rerun from commit 25c6ff8) | met |
| Recorded figures | within 2% of `runs/signoff.csv` | recorded by Full 05, compared by the release run | recorded by Full 07, compared by the release run (19 of 19 within 2%) | recorded |
| **Release 1.1:** hold buffers, both modes' repair and the ECO | at most 3,600 | 2,335 (454 on chain hops) ([census](runs/full_05_hold_census.txt)) | 2,382 (470 on chain hops) ([census](runs/full_07_hold_census.txt)) | met |
| **Release 1.1:** standard-cell area | below 9,000 um2 | 8,768.8 um2 | 8,770.6 um2 without the spares, 8,942.4 um2 with them | met |
| **Release 1.1:** power at the workload | reported, logic and clock apart from the SRAM estimate | 85.1 mW: SRAM views and allowance 69.3, clock network 8.7, flops 5.3, logic 1.8, hold buffers 0.04 ([split](runs/full_05_power.txt)) | 85.1 mW: SRAM views and allowance 69.3, clock network 8.6, flops 5.3, logic 1.8, hold buffers 0.04 ([split](runs/full_07_power.txt)) | reported |
| **Release 1.1:** core_clk skew, SS and FF | at most 72 ps each | 59.4 and 41.7 ps | 55.9 and 44.5 ps | met |
| **Release 1.1:** clock step's skew estimate against the routed figure | within 5 ps | 2.4 ps under (57.0 against 59.4) | 1.1 ps over (57.0 against 55.9) | met |
| **Release 1.1:** slew at every clock-tree pin, each mode and corner | at most 100 ps | 76.9 ps (SS), 72.2 ps (FF); 0 of 15,041 pins over | 74.2 ps (SS), 69.3 ps (FF); 0 of 15,031 pins over | met |
| **Release 1.1:** setup and hold WNS, both modes, SS, TT, FF | no violation; func hold at FF at least +10 ps | no violation; func hold FF +9.0 ps | no violation; func hold FF +14.9 ps | met in 1.2 (missed by 1.0 ps in 1.1) |
| **Release 1.1:** scan chains | 16, balanced within their domain, scan flush passing | core_clk 799 to 820, noc_clk 808 and 826, cfg_clk 258; flush passes | core_clk 798 to 820, noc_clk 808 and 826, cfg_clk 258 | met |
| **Release 1.2:** spare cells | the cluster mix of the specification, 1% to 3% of the standard-cell area, every flop within 25 um of a spare of each kind, all present and untouched | none | 1,323 in 63 clusters, 171.8 um2 (1.96%), worst distance 19.6 um; `make check-spares` passes | met |
| **Release 1.2:** hold WNS at FF, func and shift | at least +10 ps each | +9.0 and +9.0 ps | +14.9 and +14.9 ps | met |
| **Release 1.2:** hold buffers, spares not counted | at most 3,600 | 2,335 | 2,382 (clock step 2,288, global route 75, ECO 19) | met |
| **Release 1.2:** standard-cell area, spares not counted | below 9,000 um2, and given with the spares | 8,768.8 um2 | 8,770.6 um2; 8,942.4 um2 with the spares | met |
| **Release 1.2:** core_clk skew, SS and FF, functional sinks | at most 72 ps each | 59.4 and 41.7 ps | 55.9 and 44.5 ps (the spare flops are no sinks) | met |
| **Release 1.2:** slew at every pin of the four clock trees | at most 100 ps | 76.9 ps | 74.2 ps | met |
| **Release 1.2:** scan chains | 16, balanced within their domain, scan flush passing | 16, flush passing | 16, 798 to 826 a chain; flush passes (16 of 16) | met |
| **Release 1.2:** repeatability | two runs of one commit give the same routed DEF | parted at the detailed route | placement, clock step and global route byte-identical in two runs; one global-route database routed twice gave byte-identical DEFs ([record](runs/repeat_01_object_order.rst)) | met |

Closed: the RTL at full size and frozen, the reference model with the bench's
vectors, the self-checking bench with the owed tests (gate-closed access,
Gray pointers taken bit by bit during the reset handshake, FI read to sym_
latency), the constraints for both modes and a merged set for repair,
synthesis with the RTL's register names, floorplan, power grid, scan with
buffered ports and chains stitched by clock leaf, the planned clock trunk
with local gate copies and split upper-tree nets, spare-cell clusters for
metal-only ECOs with their check and hand-off list, routing to GDS with
zero router violations, the scripted ECO stage that repairs hold on the
routed parasitics, the hand-off views and their read-back, the full
sign-off in both modes, a flow that repeats byte for byte through global
route, and the CI that holds the function checks, the RTL-only checks,
coverage, the flow through placement and every project check's self-test.

Open, and weak points found on the way:

- Full 07's own `make signoff` did not pass every project check: its spare
  list left out the tie cells (fixed in commit 25c6ff8), and its scan flush
  and view read-back were stopped to free the machine. They were run again
  from commit 25c6ff8 on the same database (the last rows of the table).
- Release 1.4: the layout of the changed RTL and its sign-off (Status).
- Release 1.2's hold at FF (+14.9 ps) was read without the SRAM check
  margin; with the margin its worst SRAM input would read about +9.9 ps.
- DRC was judged on the windows that signoff samples (74 of 368); other
  windows were not run.
- The SRAM timing views are typical only, so paths through the macros and
  their power are estimates. The worst hold at FF is still an SRAM input
  (`u_tint/u_read/u_bank1_hi` address), now at +14.9 ps.
- Bringing the SRAM clocks earlier, which would also shorten the SRAM
  inputs' hold chains (892 of the 2,382 hold buffers), was not tried.
- The spare flops' clocks are tied low: an ECO that uses one must wire its
  clock to a leaf net and rerun the clock report and hold; no decap cells
  are placed, and only static IR drop was analysed.
- The clock step's insertion estimate reads 22.5 ps over the routed figure
  (340.7 against 318.2 ps at SS), so the balance's 345 ps cap is
  conservative.
- Two surviving mutants (design review V-10, V-11) are argued equivalent,
  not proved; two more (V-08, V-09) need runs longer than the bench allows.

## Release

Release 1.2 is the routed block of Full 07 (flow of commit f9c402a, RTL of
commit d813dcc). `signoff run signoff/luino_fba.toml -D variant=base
--release` on Full 07's database, from a checkout of commit 2a8ea40 beside
the locked limits and testbench, gave `SIGNOFF PASS luino_fba: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, faults`, with `lock` and
`record` passing (the figures within 2% of `runs/signoff.csv`); its record
is [runs/release_1_2.rst](runs/release_1_2.rst). The hand-off views (`make
handoff`) come from the same database, the spare list among them
(`luino_fba_spares.txt`), and pass `make check-views` from commit 25c6ff8;
the clock report is
[runs/clock_report_full07.txt](runs/clock_report_full07.txt), and the worst
paths of each mode and corner are in
[runs/full_07_worst_paths.txt](runs/full_07_worst_paths.txt). A checkout of
commit 25c6ff8 or later with an empty build folder rebuilds it with `make
signoff`; the flow stages of commit f9c402a are unchanged there.

Release 1.1 was the routed block of Full 05 (flow of commit c2dfee8); its
release run is [runs/release_1_1.rst](runs/release_1_1.rst), and a checkout
of commit 1cea864 with an empty build folder rebuilds it with `make
signoff`. Release 1.0 was the routed block of Full 04 (flow of commit
c975e47); its release run is [runs/release_1_0.rst](runs/release_1_0.rst),
and a checkout of commit 723ec57 rebuilds it.

## Tools

The project needs these installed tools:

- `signoff`, the project's sign-off command (`signoff help`); only its
  SIGNOFF PASS signs the design off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform,
  Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout.
- Python 3 with NumPy.
- `rumur` (Debian package) for `make model` only.

## Use

The test command is `make ci`; `.ci/run` installs what it needs and calls it
(about 24 minutes on the 15-core machine, its steps side by side).
`make signoff` takes about 3 h 15 min to the end of the sign-off run on 12
threads from an empty build folder on a machine shared with other runs
(Full 07); Full 05 took 2 h 34 min to the same point.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command of `.ci/run`) |
| `make sim` | the twelve bench runs in Verilator |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make model` | the two Murphi models (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | flow stages, a database saved after each |
| `make signoff` | every stage to GDS, the ECO, the hand-off views (`build/handoff/`), `signoff run` and the project's own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF, SDC for each mode and for the models, pin placement and the spare-cell list in `build/handoff/` |
| `make grt` | the flow to global route, where clock-step changes are judged before a detailed route |
| `make check-clocks` | the clock report: insertion, skew, gate spread, gated share, enables, and slew at every clock-tree pin (at most 100 ps), one session a mode and corner |
| `make check-power` | sign-off's power split into SRAM views and allowance, clock network, flops, hold buffers and logic (`build/checks/power.txt`) |
| `make hold-census` | the hold buffers of a database (`CENSUS_DB`, by default the final one) by the path each fixes and by clock tree |
| `make checks-selftest` | every project check run once on a bad input, each expected to fail |
| `make check-views` | reads every hand-off view back with the tool that uses it (`make views-selftest` shows it failing on damaged views) |
| `make tests-owed` | RTL-only checks with bound checkers and a skewing synchronizer model (`make tests-owed-selftest` shows them failing) |
| `make eco` | the scripted ECO on the routed database, part of `make signoff`: on the routed parasitics, with both modes merged, it repairs hold below `ECO_HOLD_TARGET` (15 ps), slew and far clock sinks, and leaves the database as it is when nothing is below the target |
| `make check-sram-margin` | the SRAM views' setup and hold checks in both modes and at both corners, each 1.10 times its value without the margin (`make selftest-sram-margin` shows it failing on constraints without it) |
| `make check-spares` | the spare-cell check: every spare present, tied, unresized and unmoved since legalization, and every flop within 25 um of a spare of each kind (`SPARE_DB`, `SPARE_REFERENCE`) |
| `make layout-picture` | the picture above, `runs/luino_fba_layout.png`, from `PICTURE_DB` |
| `make sources` | applies `tb_changes/*.patch` to a copy of the RTL, bench and model in `build/src` and writes the design description that sign-off uses |
| `make layout-image` | the routed metal picture in `runs/` from the GDS |

Set `NUM_CORES` (default 8) to pin the thread count of the checks; the base
variant's flow always runs at 12 threads, so that it repeats. `build/` holds every
result; it may be a link to a cache folder. A stage is redone when the
content of its inputs changes, so a fresh checkout reuses a kept build
folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | release 1.2's locked testbench: the top-level bench, unit benches (`tb/unit/`), macro models (`tb/models/`), the reset simulation bench (`tb/reset/`) |
| `model/` | the Python reference model, its vector generator and self-checks, and the Murphi models |
| `tests/cases/` | generated vectors (with their generator) and the checks' bad inputs |
| `flow/` | flow settings, Tcl and Python stage scripts, constraints by mode |
| `scripts/` | the project's own checks: reset simulation, scan flush, clock report, power split, hold census, spare cells, SLVT share, utilization, SRAM check margin, view read-back |
| `signoff/` | the block's sign-off configuration with its broken copies, what it shares with metal revision 1's, the specification's limits and the pending list |
| `tb_changes/` | the block's changes to the locked testbench, as patches |
| `eco/` | metal revision 1 of release 1.2, outside the build: the patches to the RTL, bench and model, the change list, the ECO's scripts and make files, and release 1.2's DEF digest (they run at commit 6da088e) |
| `runs/signoff.csv` | sign-off's recorded figures, written by `signoff run --record` |
| `doc/` | specification, interface, integration note and review |
| `runs/` | the table of runs and a record of each run that decided something |
