# Luino-FBA

Luino-FBA is the DTMB frame body assembler of a 128-channel modulator slice:
one flat ASAP7 block, `luino_fba`, of about 53,000 standard cells and ten SRAM
macros, clocked at 1.0625 GHz. It turns the LDPC codeword bits of 128 channels
into GB 20600-2006 signal frames (PN420, PN595 or PN945 header, 36 TPS and
3,744 data symbols), with the convolutional time interleaver in DRAM behind a
128-bit AXI4 port, and sends one symbol per cycle. The core_clk tree is a
planned trunk with four regional clock gates.

![Routed luino_fba](runs/luino_fba_layout.png)

The routed block of Full 09 (release 1.5), north up. Standard cells are
coloured by unit, the ten SRAMs are outlined and named in three columns east
of the logic, the 62 spare-cell clusters are the framed white boxes, and the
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

**Release 1.5, signed off.** Release 1.5 is a new layout of changed RTL
(commit e5df94d) on release 1.4's outline, pins, floorplan, clock plan and
flow. The RTL mends one fault of release 1.4: the core's copy of MEM_BASE
now also holds while the scheduler opens a frame, so a frame that opens in
the cycles after a cfg reset, on the run value from before it, keeps the
window under the base from before the reset (specification, sections 1.3
and 10.3). ID stays 32'h4C46_0200. The block carries release 1.4's mends
and its idle bit STATUS[2]:

- the PN headers use the GB 20600-2006 generators (G255, G1023, G511);
- every PN420 and PN945 header starts from the stored state at its width,
  with a state of 0 replaced by all ones, so that no header is constant;
- each frame uses MEM_BASE as it stood when the block was last idle and
  opening no frame, taken no later than the CTRL.run value that lets the
  frame open, so a cfg reset moves no DRAM access of any frame;
- STATUS[1] is 0 while noc_rst_n is low;
- both modes' constraints grow the typical-only SRAM views' setup and hold
  checks by 10%.

`tb/` stays release 1.2's locked testbench; the block's bench is that
testbench with the patches in `tb_changes/`, which `make sources` applies
to a copy in `build/src`. Each new test is shown failing on the RTL
without its mend by a broken copy that the sign-off configuration plants
(`signoff/luino_fba_faults.toml`, 8 of 8 caught); release 1.4's RTL fails
the test of the window base at a frame's open with a read at 0x0000_0150.

The ninth full `make signoff` (Full 09, `NUM_CORES=12
SIGNOFF_ARGS=--record`) ran in one piece in a fresh clone of commit
e5df94d with an empty build folder, in 1 h 33 min. It gave `SIGNOFF PASS
luino_fba: 29 passed` in both modes, and every project check passed. Its
sign-off run wrote `runs/signoff.csv` (commit d943b16). The record is
[runs/full_09_release_1_5.rst](runs/full_09_release_1_5.rst), the worst
paths are in [runs/full_09_worst_paths.txt](runs/full_09_worst_paths.txt),
and the table of runs is [runs/runs.rst](runs/runs.rst). `signoff/pending`
is empty.

Release 1.4 was the routed block of Full 08 (stages of commit 10ff345, ECO
stage of commit 6f490e5, [record](runs/full_08_release_1_4.rst),
[release run](runs/release_1_4.rst)); a checkout of commit df683a5
rebuilds it.

Metal revision 1 of release 1.2 (release 1.3: STATUS[2] and ID made from
spare cells in metal only) was built on Full 07's database but never
signed off: its sign-off failed only `routing` on one M3 corner gap, which
its flow then avoided ([record](runs/metal1_eco_01.rst)). Its function is
part of release 1.4's RTL. Its patches and scripts stay in `eco/`, outside
the build and CI, and run at commit 6da088e.

Release 1.2 was the routed block of Full 07 (flow of commit f9c402a,
[record](runs/full_07_release_1_2.rst)); a checkout of commit 25c6ff8
rebuilds it. Release 1.1 was Full 05 (flow of commit c2dfee8); a checkout
of commit 1cea864 rebuilds it. Release 1.0 was Full 04; a checkout of
commit 723ec57 rebuilds it.

The block is delivered with 56 burst-table entries (`BURST_ENTRIES`), which
hide about 4.2 us of fabric read latency at full rate, averaged over frames of
all channels, and 3.9 us at the worst burst count (specification, section
4.5).

The table gives every target with release 1.4's and release 1.5's figures
(release 1.2's are in [its record](runs/full_07_release_1_2.rst)). The rows
up to the release-1.1 block are the specification's limits; the
release-1.1, release-1.2, release-1.4 and release-1.5 rows are the
project's own targets for those releases, and each later release keeps the
earlier ones.

| Target | Limit | Release 1.4 (Full 08) | Release 1.5 (Full 09) | State |
|---|---|---|---|---|
| Output rate, workload at 4 us read latency | at least 993 symbols per 1,000 cycles | 1,000 | 1,000 | met |
| Bench runs | 12 runs pass, under 40 s together | 12 pass (18 of 18 items), 28.7 s | 12 pass (18 of 18 items), 23.5 s | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | 28 of 30, 19 of 20 (V-10 proved equivalent, not counted) | met |
| Line and branch coverage | 90% each, in CI from RTL freeze | 99.3% and 99.0% | 99.3% and 99.0% | met |
| Gate simulation | every run on both netlists | 24 of 24, with the spares in the final netlist | 24 of 24, with the spares in the final netlist | met |
| Final netlist against the RTL | proved | 7 of 7 items; 122 of 39,058 points rest on random cycles | 7 of 7 items; 122 of 39,058 points rest on random cycles | met |
| Standard cells | about 48,000 (ceiling 64,000 x 1.5) | 53,588 synthesized, 55,235 placed without the spares (56,516 with) | 53,392 synthesized, 55,067 placed without the spares (56,369 with) | 11% over the estimate; no setting in 56..104 reaches it |
| Start utilization | 52% | 51.74% (54.04% routed, spares included) | 51.68% (53.99% routed, spares included) | met |
| Outline | about 1.4:1, long side west; die at most 35,500 um2 | the same | the same | met |
| Setup WNS / TNS, func | no violation | SS +49.4 ps, TT +283.1, FF +336.2; TNS 0 | SS +69.7 ps, TT +284.8, FF +348.2; TNS 0 | met |
| Hold WNS, func | no violation | SS +43.6 ps, TT +25.7, FF +16.1; TNS 0 | SS +49.0 ps, TT +30.5, FF +15.4; TNS 0 | met |
| Setup, shift (scan_clk 10 ns) | no violation | SS +6,326.3 ps, TT +6,443.5, FF +6,508.5 | SS +6,341.4 ps, TT +6,459.9, FF +6,521.5 | met |
| Hold, shift | no violation | SS +44.7 ps, TT +25.5, FF +15.5; TNS 0 | SS +47.5 ps, TT +27.9, FF +14.4; TNS 0 | met |
| Slew and capacitance | 320 ps, Liberty capacitance | worst 0.29 ns (SS, both modes, at a clock-gate enable in u_burst_table); capacitance at most 16.85 fF of 23.04 | worst 0.295 ns (SS, both modes, at a clock-gate enable in u_burst_table); capacitance at most 18.32 fF of 23.04 | met |
| Port buffers | a buffer at every port | every port | every port | met |
| Clock pin slew | 60 ps (TT) | 51.7 ps | 47.7 ps | met |
| core_clk insertion, every flop and SRAM | at most 350 ps | SS 324.8 ps, FF 218.8 ps ([clock report](runs/clock_report_full08.txt)) | SS 321.1 ps, FF 220.7 ps ([clock report](runs/clock_report_full09.txt)) | met |
| core_clk skew | at most 80 ps | SS 61.5 ps, FF 41.3 ps | SS 59.8 ps, FF 44.4 ps | met |
| Regional gate output spread | at most 25 ps | SS 9.7 ps, FF 4.0 ps | SS 9.8 ps, FF 4.2 ps | met |
| Gated core_clk flops | at least 85% | 88.7% | 88.7% | met |
| cfg_clk skew | at most 80 ps | SS 35.6 ps, FF 30.2 ps | SS 29.0 ps, FF 24.1 ps | met |
| Regional enables' setup and hold | no violation | setup at least 406.2 ps, hold at least 214.5 ps | setup at least 413.9 ps, hold at least 209.3 ps | met |
| SLVT share | at most 35% | 20.4% (spares not counted) | 20.2% (spares not counted) | met |
| Detailed routing, M2 to M7 | no violation | 0 after 5 passes (32 min on 12 threads); the ECO route 0 after 6 passes | 0 after 7 passes (22 min on 12 threads); the ECO route 0 after 6 passes | met |
| DRC (kit deck) | none beyond a stock block's | none in the 74 of 368 sampled windows | none in the 74 of 368 sampled windows | met |
| LVS | every pin on its net | passes (0 of 56,422 nets open, 0 shorts) | passes (0 of 56,256 nets open, 0 shorts) | met |
| Antennas | none | the same | the same | met |
| Static IR drop | at most 2% a rail | VSS 5.74 mV (0.82%), VDD 5.24 mV (0.75%) | VSS 5.74 mV (0.82%), VDD 5.24 mV (0.75%) | met |
| Four-state reset simulation (Icarus) | no control output unknown | 18 of 18 known, RTL and netlist | 18 of 18 known, RTL and netlist | met |
| Scan flush, 16 chains | every chain shifts its length | 16 of 16 chains shift their length, 12,449 flops, routed netlist with the spares | 16 of 16 chains shift their length, 12,449 flops, routed netlist with the spares | met |
| Hand-off views | each read back by the tool that uses it | `make check-views` passes | `make check-views` passes | met |
| Recorded figures | within 2% of `runs/signoff.csv` | recorded by Full 08 (commit ff3e239), compared by the release run | recorded by Full 09 (commit d943b16), compared by the release run (19 of 19 within 2%) | recorded |
| **Release 1.1:** hold buffers, both modes' repair and the ECO | at most 3,600 | 2,309 (462 on chain hops) ([census](runs/full_08_hold_census.txt)) | 2,425 (490 on chain hops) ([census](runs/full_09_hold_census.txt)) | met |
| **Release 1.1:** standard-cell area | below 9,000 um2 | 8,809.8 um2 without the spares, 8,976.1 um2 with them | 8,791.9 um2 without the spares, 8,960.9 um2 with them | met |
| **Release 1.1:** power at the workload | reported, logic and clock apart from the SRAM estimate | 85.2 mW: SRAM views and allowance 69.3, clock network 8.8, flops 5.3, logic 1.7, hold buffers 0.03 ([split](runs/full_08_power.txt)) | 85.0 mW: SRAM views and allowance 69.3, clock network 8.7, flops 5.3, logic 1.7, hold buffers 0.04 ([split](runs/full_09_power.txt)) | reported |
| **Release 1.1:** core_clk skew, SS and FF | at most 72 ps each | 61.5 and 41.3 ps | 59.8 and 44.4 ps | met |
| **Release 1.1:** clock step's skew estimate against the routed figure | within 5 ps | 0.7 ps under (60.8 against 61.5) | 0.2 ps over (60.0 against 59.8) | met |
| **Release 1.1:** slew at every clock-tree pin, each mode and corner | at most 100 ps | 86.2 ps (SS), 80.4 ps (FF); 0 of 15,230 pins over | 82.0 ps (SS), 82.1 ps (FF); 0 of 15,032 pins over | met |
| **Release 1.1:** setup and hold WNS, both modes, SS, TT, FF | no violation; func hold at FF at least +10 ps | no violation; func hold FF +16.1 ps | no violation; func hold FF +15.4 ps | met |
| **Release 1.1:** scan chains | 16, balanced within their domain, scan flush passing | core_clk 798 to 828, noc_clk 808 and 826, cfg_clk 258 | core_clk 802 to 824, noc_clk 808 and 826, cfg_clk 258 | met |
| **Release 1.2:** spare cells | the cluster mix of the specification, 1% to 3% of the standard-cell area, every flop within 25 um of a spare of each kind, all present and untouched | 1,281 in 61 clusters, 166.3 um2 (1.89%), worst distance 19.2 um; `make check-spares` passes | 1,302 in 62 clusters, 169.0 um2 (1.92%), worst distance 19.6 um; `make check-spares` passes | met |
| **Release 1.2:** hold WNS at FF, func and shift | at least +10 ps each | +16.1 and +15.5 ps, with the SRAM check margin | +15.4 and +14.4 ps, with the SRAM check margin | met |
| **Release 1.2:** hold buffers, spares not counted | at most 3,600 | 2,309 (clock step 2,061, global route 57, ECO 191) | 2,425 (clock step 2,288, global route 104, ECO 33) | met |
| **Release 1.2:** standard-cell area, spares not counted | below 9,000 um2, and given with the spares | 8,809.8 um2; 8,976.1 um2 with the spares | 8,791.9 um2; 8,960.9 um2 with the spares | met |
| **Release 1.2:** core_clk skew, SS and FF, functional sinks | at most 72 ps each | 61.5 and 41.3 ps | 59.8 and 44.4 ps | met |
| **Release 1.2:** slew at every pin of the four clock trees | at most 100 ps | 86.2 ps | 82.1 ps | met |
| **Release 1.2:** scan chains | 16, balanced within their domain, scan flush passing | 16, 798 to 828 a chain; flush passes (16 of 16) | 16, 802 to 826 a chain; flush passes (16 of 16) | met |
| **Release 1.2:** repeatability | two runs of one commit give the same routed DEF | not run for Full 08 | not run for Full 09 | met in 1.2, not run in 1.4 or 1.5 |
| **Release 1.4:** function | the five mends, STATUS[2] and ID 32'h4C46_0200 as the specification gives them, each tested, each broken copy caught | the bench passes with a test of each mend; 7 of 7 broken copies caught (`faults`) | the bench passes with a test of each mend; 8 of 8 broken copies caught (`faults`) | met |
| **Release 1.4:** SRAM setup and hold checks | 1.10 times the view's value in both modes | 960 sampled checks at 1.10 in both modes and corners (`make check-sram-margin`) | 960 sampled checks at 1.10 in both modes and corners (`make check-sram-margin`) | met |
| **Release 1.4:** hold WNS at FF, each mode, with the SRAM margin | at least +10 ps | +16.1 (func) and +15.5 ps (shift) | +15.4 (func) and +14.4 ps (shift) | met |
| **Release 1.5:** window base at a frame's open | no DRAM access outside the windows set before a cfg reset, for a tick in any cycle around the reset; tested, the broken copy caught | a read at 0x0000_0150 with the new test (ticks in the cycles of the reset) | the reset_cfg run passes with ticks in cycles -1 to 4 (channel 0) and 0 to 3 (channel 127); `window_base_taken_at_open` caught | met |

Closed: the RTL at full size, with release 1.4's and 1.5's mends, the reference
model with the bench's vectors, the self-checking bench with the owed tests
(gate-closed access, Gray pointers taken bit by bit during the reset
handshake, FI read to sym_ latency) and a test of each mend, the
constraints for both modes with the SRAM check margin and a merged set for
repair, synthesis with the RTL's register names, floorplan, power grid,
scan with buffered ports and chains stitched by clock leaf, the planned
clock trunk with local gate copies and split upper-tree nets, spare-cell
clusters for metal-only ECOs with their check and hand-off list, routing to
GDS with zero router violations, the scripted ECO stage that repairs hold
on the routed parasitics, the hand-off views and their read-back, the full
sign-off in both modes, and the CI that holds the function checks, the
broken copies, the RTL-only checks, coverage, the flow through placement
and every project check's self-test.

Open, and weak points found on the way:

- The ECO stage's incremental route can stop on a pin whose recomputed
  access points miss the existing wire (DRT-1231). The make rule then
  restarts the ECO with that pin's net rerouted, at most four times, which
  cost Full 08 one extra ECO run of about 20 minutes; Full 09's ECO did not
  meet it. The cause inside the router was not found.
- Full 08 and Full 09 were not repeated, so byte-for-byte repeatability,
  shown for Full 07 through global route, was not measured for releases
  1.4 and 1.5.
- DRC was judged on the windows that signoff samples (74 of 368); other
  windows were not run.
- The SRAM timing views are typical only, so paths through the macros and
  their power are estimates.
- Bringing the SRAM clocks earlier, which would also shorten the SRAM
  inputs' hold chains (976 of the 2,425 hold buffers), was not tried.
- The spare flops' clocks are tied low: an ECO that uses one must wire its
  clock to a leaf net and rerun the clock report and hold; no decap cells
  are placed, and only static IR drop was analysed.
- The clock step's insertion estimate reads 20.6 ps over the routed figure
  (341.7 against 321.1 ps at SS).
- The block's bench took 23.5 s of the 40 s that the bench target allows
  in Full 09's sign-off run (28.7 s in Full 08); a sequential `make sim` of
  the same twelve runs on this machine printed 35.6 s in all. The test of
  the zero start state needs fourteen frames of one channel, and the
  cfg-reset tests replay their frames without the resets and drain the
  block after each of the ten resets at a frame's open.
- The test of the window base at a frame's open drops cfg_rst_n at one
  phase only, 0.6 core cycles after a cfg_clk edge, as every cfg reset of
  the bench does, and puts the tick in whole core cycles around it.
- One surviving mutant (design review V-11) is argued equivalent, not
  proved; two more (V-08, V-09) need runs longer than the bench allows.
  V-10 was proved equivalent by Full 09's mutants check.

## Release

Release 1.5 is the routed block of Full 09 (every stage of commit
e5df94d). `signoff run signoff/luino_fba.toml -D variant=base --release`
on Full 09's database, from its checkout brought to commit d943b16 beside
the locked limits and testbench, gave `SIGNOFF PASS luino_fba: 30 passed;
not applicable: frozen, antenna, rebuilt, levels`, with `lock`, `record`
(19 of 19 figures within 2% of `runs/signoff.csv`) and `faults` (8 of 8)
passing; its record is [runs/release_1_5.rst](runs/release_1_5.rst). The
hand-off views (`make handoff`) come from the same database, the spare
list among them, and pass `make check-views`; the clock report is
[runs/clock_report_full09.txt](runs/clock_report_full09.txt). A checkout
of commit e5df94d or later with an empty build folder rebuilds it with
`make signoff`.

Release 1.4 was the routed block of Full 08 (stages of commit 10ff345, ECO
stage of commit 6f490e5). Its release run, from a checkout of commit
ff3e239, gave `SIGNOFF PASS luino_fba: 30 passed` with `lock`, `record`
and `faults` (7 of 7) passing; its record is
[runs/release_1_4.rst](runs/release_1_4.rst), and a checkout of commit
df683a5 rebuilds it.

Release 1.2 was the routed block of Full 07 (flow of commit f9c402a, RTL of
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
commit 25c6ff8 with an empty build folder rebuilds it with `make signoff`;
the flow stages of commit f9c402a are unchanged there.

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
(about 10 to 13 minutes on the 15-core machine, its steps side by side; 568 s in a dry run of commit c94abbd on an idle machine, 773 s for commit e5df94d beside a flow run).
From an empty build folder on 12 threads, `make signoff` took Full 09
1 h 33 min in all: 42 minutes to the end of the detailed route, 4 to the
final report, 21 for the ECO and 25 for the hand-off, sign-off run and
project checks. An ECO whose route stops on a pin-access error restarts,
about 20 minutes a try (Full 08 ran its ECO stage four times, see its
record).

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
