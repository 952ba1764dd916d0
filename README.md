# Luino-FBA

Luino-FBA is the DTMB frame body assembler of a 128-channel modulator slice:
one flat ASAP7 block, `luino_fba`, of about 53,000 standard cells and ten SRAM
macros, clocked at 1.0625 GHz. It turns the LDPC codeword bits of 128 channels
into GB 20600-2006 signal frames (PN420, PN595 or PN945 header, 36 TPS and
3,744 data symbols), with the convolutional time interleaver in DRAM behind a
128-bit AXI4 port, and sends one symbol per cycle. The core_clk tree is a
planned trunk with four regional clock gates.

![Routed luino_fba](runs/luino_fba_layout.png)

The routed block of Full 05 (release 1.1), north up. Standard cells are
coloured by unit, the ten SRAMs are outlined and named in three columns east
of the logic, and the four regional clock gates are ringed and shown eight
times enlarged beside the legend. `make layout-picture` draws it from the
routed database (`PICTURE_DB`, by default the flow's `6_final.odb`);
[runs/luino_fba_routed.png](runs/luino_fba_routed.png) shows the same block's
metal layers from its GDS.

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the review
table is [doc/design_review.rst](doc/design_review.rst), and the integration
note for the chip (outline, pins, clocks, resets, budgets and hand-off views)
is [doc/integration.rst](doc/integration.rst).

## Status

**Release 1.1, signed off.** The fifth full `make signoff` (Full 05) ran once
without a stop, from synthesis to the project's checks, in a fresh clone of
commit c2dfee8 with an empty build folder (`NUM_CORES=12
SIGNOFF_ARGS=--record`, 2 h 45 min in all, 2 h 34 min to the end of the
sign-off run). It gave
`SIGNOFF PASS luino_fba: 27 passed` in both modes, and every project check
passed on the same database: the clock report with its trunk targets and the
clock-tree slew, the power split, the hold census, SLVT share, utilization,
scan flush, the four-state reset simulation and the read-back of the
hand-off views. Its sign-off run wrote `runs/signoff.csv` (commit 67104c2).
The record is [runs/full_05_release_1_1.rst](runs/full_05_release_1_1.rst),
the clock-step work that led to it is
[runs/cts_07_leaf_order_and_tree_drive.rst](runs/cts_07_leaf_order_and_tree_drive.rst),
and the table of runs is [runs/runs.rst](runs/runs.rst). `signoff/pending`
is empty, and the RTL is frozen as of commit d813dcc.

Release 1.0 was the routed block of Full 04 (flow of commit c975e47); a
checkout of commit 723ec57 rebuilds it.

The table gives every target with release 1.0's and release 1.1's figures.
The rows up to the release-1.1 block are the specification's limits; the
release-1.1 rows are the project's own targets for that release.

| Target | Limit | Release 1.0 (Full 04) | Release 1.1 (Full 05) | State |
|---|---|---|---|---|
| Output rate, workload at 4 us read latency | at least 993 symbols per 1,000 cycles | 1,000 | 1,000 | met |
| Bench runs | 12 runs pass, under 40 s together | 12 pass, 37.5 s | 12 pass (18 of 18 items); 35.6 s in the release run, 42.5 s in Full 05 beside other jobs | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 (four survivors with written reasons, design review V-08 to V-11) | met |
| Line and branch coverage | 90% each, in CI from RTL freeze | 99.1% and 98.9% | 99.1% and 98.9% | met |
| Gate simulation | every run on both netlists | 24 of 24 | 24 of 24 | met |
| Final netlist against the RTL | proved | 7 of 7 items | 7 of 7 items on the reordered chains; 122 of 39,019 points rest on random cycles | met |
| Standard cells | about 48,000 (ceiling 64,000 x 1.5) | 53,289 synthesized, 59,653 placed | 53,289 synthesized, 54,898 placed | 11% over the estimate; no setting in 56..104 reaches it |
| Start utilization | 52% | 51.69% (54.78% routed) | 51.69% (53.42% routed) | met |
| Outline | about 1.4:1, long side west; die at most 35,500 um2 | die 159.41 x 222.48 um (35,465.1 um2) | the same | met |
| Setup WNS / TNS, func | no violation | SS +78.6 ps, TT +276.3, FF +333.2; TNS 0 | SS +78.8 ps, TT +291.2, FF +345.4; TNS 0 | met |
| Hold WNS, func | no violation | SS +29.4 ps, TT +20.9, FF +11.3; TNS 0 | SS +44.0 ps, TT +26.0, FF +9.0; TNS 0 | met |
| Setup, shift (scan_clk 10 ns) | no violation | SS +6,241.5 ps, TT +6,406.6, FF +6,495.0 | SS +6,316.4 ps, TT +6,436.3, FF +6,502.6 | met |
| Hold, shift | no violation | SS +15.1 ps, TT +16.7, FF +11.3; TNS 0 | SS +45.9 ps, TT +24.5, FF +9.0; TNS 0 | met |
| Slew and capacitance | 320 ps, Liberty capacitance | worst 315.4 ps (shift SS, scan_mode select of the noc_clk root mux); 14.95 fF | worst 299.8 ps (SS, both modes); capacitance at most 15.13 fF of 23.04 | met |
| Port buffers | a buffer at every port | every port | every port | met |
| Clock pin slew | 60 ps (TT) | 45.5 ps | 45.5 ps | met |
| core_clk insertion, every flop and SRAM | at most 350 ps | SS 334.3 ps, FF 242.9 ps | SS 323.7 ps, FF 220.9 ps ([clock report](runs/clock_report_full05.txt)) | met |
| core_clk skew | at most 80 ps | SS 78.2 ps, FF 69.1 ps | SS 59.4 ps, FF 41.7 ps | met |
| Regional gate output spread | at most 25 ps | SS 9.9 ps, FF 4.0 ps | SS 10.1 ps, FF 4.3 ps | met |
| Gated core_clk flops | at least 85% | 88.7% | 88.7% | met |
| cfg_clk skew | at most 80 ps | SS 36.1 ps, FF 30.6 ps | SS 33.8 ps, FF 28.3 ps | met |
| Regional enables' setup and hold | no violation | setup at least 418.2 ps, hold at least 205.8 ps | setup at least 435.3 ps, hold at least 212.3 ps | met |
| SLVT share | at most 35% | 20.0% | 21.8% | met |
| Detailed routing, M2 to M7 | no violation | 0 after 7 passes (50 min) | 0 after 7 passes (59 min on 12 threads) | met |
| DRC (kit deck) | none beyond a stock block's | none in the 74 of 368 sampled windows | none in the 74 of 368 sampled windows | met |
| LVS | every pin on its net | passes (metal traced; no device deck) | passes (0 of 55,959 nets open, 0 shorts) | met |
| Antennas | none | router's check 0; no antenna rules for signoff | the same | met |
| Static IR drop | at most 2% a rail | VSS 0.82%, VDD 0.75% | VSS 5.74 mV (0.82%), VDD 5.24 mV (0.75%) | met |
| Four-state reset simulation (Icarus) | no control output unknown | 18 of 18 | 18 of 18 known, RTL and netlist | met |
| Scan flush, 16 chains | every chain shifts its length | 16 of 16, 12,436 flops | 16 of 16 chains shift their length, 12,436 flops, routed netlist | met |
| Hand-off views | each read back by the tool that uses it | `make check-views` passes | `make check-views` passes ([what is read](runs/views_readback.rst)) | met |
| Recorded figures | within 2% of `runs/signoff.csv` | recorded by Full 04 | recorded by Full 05, compared by the release run | recorded |
| **Release 1.1:** hold buffers, both modes' repair and the ECO | at most 3,600 | 7,144 (4,834 on chain hops) | 2,335 (454 on chain hops) ([census](runs/full_05_hold_census.txt)) | met |
| **Release 1.1:** standard-cell area | below 9,000 um2 | 9,227.1 um2 | 8,768.8 um2 | met |
| **Release 1.1:** power at the workload | reported, logic and clock apart from the SRAM estimate | 85.2 mW | 85.1 mW: SRAM views and allowance 69.3, clock network 8.7, flops 5.3, logic 1.8, hold buffers 0.04 ([split](runs/full_05_power.txt)) | reported |
| **Release 1.1:** core_clk skew, SS and FF | at most 72 ps each | 78.2 and 69.1 ps | 59.4 and 41.7 ps | met |
| **Release 1.1:** clock step's skew estimate against the routed figure | within 5 ps | 10.7 ps under (67.5 against 78.2) | 2.4 ps under (57.0 against 59.4) | met |
| **Release 1.1:** slew at every clock-tree pin, each mode and corner | at most 100 ps | 155.1 ps (SS), 161.8 ps (FF) | 76.9 ps (SS), 72.2 ps (FF); 0 of 15,041 pins over | met |
| **Release 1.1:** setup and hold WNS, both modes, SS, TT, FF | no violation; func hold at FF at least +10 ps | func hold FF +11.3 ps | no violation; func hold FF +9.0 ps | missed by 1.0 ps (see below) |
| **Release 1.1:** scan chains | 16, balanced within their domain, scan flush passing | 804 to 822 core_clk | core_clk 799 to 820, noc_clk 808 and 826, cfg_clk 258; flush passes | met |

Closed: the RTL at full size and frozen, the reference model with the bench's
vectors, the self-checking bench with the owed tests (gate-closed access,
Gray pointers taken bit by bit during the reset handshake, FI read to sym_
latency), the constraints for both modes and a merged set for repair,
synthesis with the RTL's register names, floorplan, power grid, scan with
buffered ports and chains stitched by clock leaf, the planned clock trunk
with local gate copies and split upper-tree nets, routing to GDS with zero
router violations, the scripted ECO stage, the hand-off views and their
read-back, the full sign-off in both modes, and the CI that holds the
function checks, the RTL-only checks, coverage, the flow through placement
and every project check's self-test.

Open, and weak points found on the way:

- Functional hold at FF is +9.0 ps, 1.0 ps short of release 1.1's +10 ps
  target, on one SRAM write-data input (`u_tint/u_read/u_bank1_lo`). Hold
  is repaired with a 20 ps margin on placement and global-route estimates,
  and routing took 11 ps of it there. An ECO pass that repairs functional
  hold at FF on the routed parasitics was not run. The same +9.0 ps is the
  worst shift-mode hold.
- DRC was judged on the windows that signoff samples (74 of 368); other
  windows were not run.
- The SRAM timing views are typical only, so paths through the macros and
  their power are estimates.
- The clock step's insertion estimate reads 17.3 ps over the routed figure
  (341.0 against 323.7 ps at SS), so the balance's 345 ps cap is
  conservative.
- Two surviving mutants (design review V-10, V-11) are argued equivalent,
  not proved; two more (V-08, V-09) need runs longer than the bench allows.

## Release

Release 1.1 is the routed block of Full 05 (flow of commit c2dfee8, RTL of
commit d813dcc). `signoff run signoff/luino_fba.toml -D variant=base
--release` on Full 05's database, from a checkout of commit 67104c2 beside
the locked limits and testbench, gave `SIGNOFF PASS luino_fba: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, faults`, with `lock` and
`record` passing (the figures within 2% of `runs/signoff.csv`); its record
is [runs/release_1_1.rst](runs/release_1_1.rst). The hand-off views (`make handoff`) come
from the same database and pass `make check-views`; the clock report is
[runs/clock_report_full05.txt](runs/clock_report_full05.txt), and the worst
paths of each mode and corner are in
[runs/full_05_worst_paths.txt](runs/full_05_worst_paths.txt).

Release 1.0 was the routed block of Full 04 (flow of commit c975e47); its
release run is [runs/release_1_0.rst](runs/release_1_0.rst), and a checkout
of commit 723ec57 with an empty build folder rebuilds it with `make
signoff`.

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
`make signoff` takes about 2 h 45 min on 12 threads from an empty build
folder (Full 05).

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command of `.ci/run`) |
| `make sim` | the twelve bench runs in Verilator |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make model` | the two Murphi models (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | flow stages, a database saved after each |
| `make signoff` | every stage to GDS, the ECO, the hand-off views, then `signoff run` and the project's own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF, SDC for each mode and for the models, pin placement and the spare-cell list in `build/handoff/` |
| `make grt` | the flow to global route, where clock-step changes are judged before a detailed route |
| `make check-clocks` | the clock report: insertion, skew, gate spread, gated share, enables, and slew at every clock-tree pin (at most 100 ps), one session a mode and corner |
| `make check-power` | sign-off's power split into SRAM views and allowance, clock network, flops, hold buffers and logic (`build/checks/power.txt`) |
| `make hold-census` | the hold buffers of a database (`CENSUS_DB`, by default the final one) by the path each fixes and by clock tree |
| `make checks-selftest` | every project check run once on a bad input, each expected to fail |
| `make check-views` | reads every hand-off view back with the tool that uses it (`make views-selftest` shows it failing on damaged views) |
| `make tests-owed` | RTL-only checks with bound checkers and a skewing synchronizer model (`make tests-owed-selftest` shows them failing) |
| `make eco` | the scripted ECO on the routed database, part of `make signoff`: on the routed parasitics, with both modes merged, it repairs hold below `ECO_HOLD_TARGET` (15 ps), slew and far clock sinks, and leaves the database as it is when nothing is below the target |
| `make check-spares` | the spare-cell check: every spare present, tied, unresized and unmoved since legalization, and every flop within 25 um of a spare of each kind (`SPARE_DB`, `SPARE_REFERENCE`) |
| `make layout-picture` | the picture above, `runs/luino_fba_layout.png`, from `PICTURE_DB` |
| `make layout-image` | the routed metal picture in `runs/` from the GDS |

Set `NUM_CORES` (default 8) to pin the thread count. `build/` holds every
result; it may be a link to a cache folder. A stage is redone when the
content of its inputs changes, so a fresh checkout reuses a kept build
folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the top-level bench, unit benches (`tb/unit/`), macro models (`tb/models/`), the reset simulation bench (`tb/reset/`) |
| `model/` | the Python reference model, its vector generator and self-checks, and the Murphi models |
| `tests/cases/` | generated vectors (with their generator) and the checks' bad inputs |
| `flow/` | flow settings, Tcl and Python stage scripts, constraints by mode |
| `scripts/` | the project's own checks: reset simulation, scan flush, clock report, power split, hold census, spare cells, SLVT share, utilization, view read-back |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `runs/signoff.csv` | sign-off's recorded figures, written by `signoff run --record` |
| `doc/` | specification, interface, integration note and review |
| `runs/` | the table of runs and a record of each run that decided something |
