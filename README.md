# tge

tge is the im2col tensor-tile gather engine that sits beside each shader cluster of a data-center
GPU, with the cluster's 32 KB swizzled shared-memory slice. Descriptors arrive over the register
ring, four address generators walk the convolution windows into 32-byte sector requests to L2,
returned sectors are filled and swizzled into eight logical 16-byte banks, and the cluster reads
128 bytes a cycle, unswizzled, on the shader read port. The block is flat, on ASAP7, at 1.0 GHz.
Each logical bank is a pair of fakeram_256x64 macros (the 256x128 macro is withdrawn, and the
build fails on any instance of it).

![routed tge](runs/tge_route.png)

The routed layout of release 1.1, from the GDS of runs/grade_eco.rst's build, which the release
run repeated (runs/release_1_1.rst): the 22 macros are the dark blocks, with the sixteen banks in
two rows across the middle, the read path's north band above them, and the write path, its six
register files and the generators in the south band. `runs/tge_place.png` shows release 1.0's
placement by unit.

**Status: release 1.1 is the released, signed-off layout, for both grades: `tge` at 1.0 GHz and
its speed grade `tge_1g1` at 1.1 GHz (909 ps), on one layout.** Its release run
(runs/release_1_1.rst), `make -j2 signoff SIGNOFF_FLAGS=--release` once, uninterrupted, in a clean
clone of d63db08 with an empty build folder, ended:

    SIGNOFF PASS tge: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS tge_1g1: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.1 is the commit that adds that record; it changes no file that a build step reads, so
its build equals the release run's. CI (`.ci/run` in a clean clone, empty HOME) passed on d63db08
in 1,417 s. Release 1.0 (3157fc9, runs/release_1_0.rst, `SIGNOFF PASS tge: 30 passed` with the
release bars) stays named: a checkout of 3157fc9 builds its layout with the same command. Its RTL
misses the grade by 74.5 ps at SS (runs/grade_measure.rst); release 1.1's RTL was changed for the
grade (runs/grade_rtl.rst), and its layout closed against the grade's constraints
(runs/grade_layout.rst, runs/grade_eco.rst).

**Release 1.2, in progress: spare cells in the base layers.** Release 1.2 is a layout revision of
release 1.1's RTL, unchanged, on the same outline, pins, macros, M7 reservation and grid, with 38
groups of spare cells (1,102 cells, 134.6 um², *tge specification*, Spare cells) so that a later
fix can be made in metal alone. The spare stage runs when the layout is built with `FLOW_SPARES=1`.
That layout has not yet been through a whole signoff run, so release 1.1's layout stays the
signed-off one, and `make signoff` (with the default `FLOW_SPARES=0`) still builds it: a build
without spares gives release 1.1's placed database byte for byte (runs/spares_place.rst). The
spares were judged at placement and global route against release 1.1 (runs/spares_place.rst), and
the spare layout was built to GDS, where every project check passed and both configurations signed
off in a whole run against its own views (runs/spares_build.rst: `SIGNOFF PASS tge` and `SIGNOFF
PASS tge_1g1`, 30 passed each; the grade's setup at SS +9.7 ps, hold +8.2 ps). Its views are not yet
committed, runs/signoff.csv not yet renewed for it, and its release run is still to come, so
`FLOW_SPARES` stays 0 here and the committed views remain release 1.1's. Spare cells are counted apart from the design's cells wherever this README gives a count.

![placed tge with spare cells](runs/tge_spares_place.png)

The placement with spares (runs/spares_place.rst): the spare groups in magenta, each with a circle of
25 um round its centre, over the design's cells by unit.

## Targets and results

### Release 1.1

Every figure below comes from the release run of release 1.1 (runs/release_1_1.rst: the build of
d63db08's files, its two signoff runs with `--release`, report.json of each, the flow's reports
and the project's checks in its `make signoff`), unless the row names another run. The run
measured the same figures as runs/grade_eco.rst's build, whose stages it repeated. Figures through
the macros rest on typical-only SRAM views and are estimates.

| target | limit (tge / tge_1g1) | tge, 1.0 GHz | tge_1g1, 909 ps | run |
|---|---|---|---|---|
| core_clk setup in func, SS / TT / FF | slack >= 0 | +76.3 / +169.9 / +219.8 ps | +20.1 / +128.9 / +178.8 ps | signoff slack, release_1_1 |
| worst setup path at SS | | `fab_req_ready` into the request skid | descriptor size into a sequencer column limit | runs/grade_eco.rst |
| core_clk setup in shift, SS | slack >= 0 | +457.0 ps | the same | signoff slack, release_1_1 |
| hold, every mode and corner | slack >= 0 | +7.2 ps at FF (func), +7.7 ps (shift), +11.2 at TT, +12.9 at SS | the same | signoff slack, release_1_1 |
| grade setup at SS on release 1.0's layout | slack >= 0 | +16.5 ps (same database) | -74.5 ps, 52 endpoints | sign-off timing, grade_measure |
| sustained gather | >= 32 B/cycle | 32.00 | 32.00 | signoff bench, test=workload |
| conflict-free reads | >= 128 B/cycle | 128.00 | 128.00 | signoff bench, test=workload |
| read latency without conflicts | <= 4 cycles | 4 | 4 | signoff bench, test=workload |
| gather at a fabric latency of 100 cycles | 64/(L+9) sectors a cycle, no hang | 18.62 B/cycle, the limit at L = 101 (see below) | 18.62 B/cycle, the same | signoff bench, test=fabric_stress |
| instances | about 48,000 (ceiling 96,000) | 50,171 in the final report; 38,821 logic cells, buffers and ties aside | the same | flow report, signoff size |
| outline | 48% at 1.4:1, frozen at RTL freeze | 235.494 x 168.210 um, 39,612.4 um² | the same | runs/rtl_freeze.rst, signoff placement |
| utilization | 48% at the floorplan | 50.69% final (flow report; signoff's placement check reads 51.25% of the core) | the same | flow report, release_1_1 |
| cell area | | 7,262.8 um² | the same | signoff placement |
| SLVT share | <= 25% of instances | 18.5% (9,290 of 50,171) | the same | flow/check_vt.py, release_1_1 |
| port registers at SS | within 5% of the period of the mean clock arrival | 42.15 ps against 50, 0 of 1,426 over | 42.15 ps against 45.45, 0 of 1,426 over | signoff clocks, release_1_1 |
| clock-pin slew at TT | <= 60 ps | 38.4 ps, 0 of 7,724 pins over | the same | signoff clocks, release_1_1 |
| power on the workload at TT | recorded | 85.1 mW | 92.6 mW | signoff power, release_1_1 |
| static IR drop | <= 3% per rail | 1.88% VDD, 1.61% VSS | 2.05% VDD, 1.75% VSS | signoff ir, release_1_1 |
| taps | every cell within 30 um of a tap | worst 12.42 um | the same | signoff placement, release_1_1 |
| DRC | no rule beyond a stock block's | 0 (258 rules of the deck) | the same | signoff drc, release_1_1 |
| LVS | clean | clean (0 shorts, 0 of 51,553 nets open, 1,461 ports on their pins) | the same | signoff lvs, release_1_1 |
| router violations | 0 | 0 (detailed route and ECO route) | the same | flow logs and signoff routing, release_1_1 |
| equivalence, gate-level simulation, crossings | clean | pass (7,752 register next states, 1,094 outputs) | pass | signoff, release_1_1 |
| clock gating | throughout | 6,598 of 7,724 flops (85.4%), 28 of 28 macro clock pins; every ungated group has its reason | the same | make check-clock-gating, release_1_1 |
| scan chains | 8, every chain shifts | 7 x 1,077-1,078 + 184 flops; shift, and load-capture-unload (64 patterns, 0 mismatches) | the same | tests/scan, release_1_1 |
| mutants caught, locked bench alone (binds at a release) | 26 of 30, 14 of 20 in control logic | 30 of 30, 20 of 20 | 29 of 30 (96.7%), 20 of 20 | signoff mutants, release_1_1 |
| coverage, locked bench alone | 90% of lines and branches | 99.80% lines, 99.76% branches | 99.80% lines, 98.80% branches | signoff coverage, release_1_1 |
| mutants and coverage with the extra bench (`tests/bench`, outside a release) | | 30 of 30, 20 of 20; 100% and 100% | the same | signoff, grade_eco |

The gather row counts the requests taken between the 128th and the 896th of one 64-pixel tile
(tb/tge_tb.sv, `test_fabric_stress`). The bench's fabric, set to a latency of 100, drives each
return in the cycle after its 100th (tb/tge_tb_fabric.sv), so tge samples it 101 cycles after
acceptance, and 64/(101+9) sectors a cycle is 18.62 B/cycle. At L = 100 the limit is 18.79 B/cycle.
The bench fails below 90% of 18.79.

### Release 1.0

Release 1.0's figures, at 1.0 GHz, on its own layout. They come from the sixth run to GDS
(runs/closure_fifth.rst, 520ea0c, build/flow/6_final.*): its whole signoff run (report.json,
runs/signoff.csv), the flow's reports, and the project's checks in its `make signoff`, unless the
row names another run. The release run (runs/release_1_0.rst, 7222900 and 2d67a8c) measured every
figure of the sixth run again with the same value. Figures through the macros rest on typical-only
SRAM views and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup, every mode and corner | 1.0 GHz, slack >= 0 | +18.0 ps at SS (func), +151.7 ps at TT, +197.3 ps at FF | signoff slack, closure_fifth |
| hold, every mode and corner | slack >= 0 | +9.6 ps at FF, +19.2 ps at TT, +28.3 ps at SS | signoff slack, closure_fifth |
| sustained gather | >= 32 B/cycle | 32.00 | signoff bench, test=workload |
| conflict-free reads | >= 128 B/cycle | 128.00 | signoff bench, test=workload |
| read latency without conflicts | <= 4 cycles | 4 | signoff bench, test=workload |
| gather at a fabric latency of 100 cycles | 64/(L+9) sectors a cycle, no hang | 18.62 B/cycle, the limit at L = 101 (see release 1.1) | signoff bench, test=fabric_stress |
| instances | about 48,000 (ceiling 96,000) | 48,610 placed (no taps or fill), 47,913 in the final report | flow reports, closure_fifth |
| outline | 48% at 1.4:1, frozen at RTL freeze | 235.494 x 168.210 um, 39,612.4 um² | runs/rtl_freeze.rst |
| utilization | 48% at the floorplan | 47.34% at the floorplan, 49.70% final (cells, taps and macros) | flow reports, closure_fifth |
| mutants caught, coverage, current RTL | 26 of 30 and 14 of 20; 90% of lines and branches | 30 of 30 and 20 of 20; 99.80% lines, 99.76% branches | make ci at 31ac1ba |
| SLVT share | <= 25% of instances | 21.1% | flow/check_vt.py, closure_fifth |
| port registers | within 50 ps of the mean clock arrival | 39.2 ps at SS (0 of 1,426 over) | signoff clocks, closure_fifth |
| clock-pin slew at TT | <= 60 ps | 34.8 ps, 0 of 7,320 pins over | signoff clocks, closure_fifth |
| power on the workload | recorded | 84.6 mW at TT (second run 145.1 mW before the macro clock gates) | signoff power, closure_fifth |
| static IR drop | <= 3% per rail | 2.08% VDD, 1.81% VSS (second run 5.51% / 4.86%) | signoff ir, closure_fifth |
| taps | every cell within 30 um of a tap | worst 12.42 um | signoff placement, closure_fifth |
| DRC | no rule beyond a stock block's | 0 (258 rules of the deck) | signoff drc, closure_fifth |
| LVS | clean | clean (no short, no open of 49,320 nets, 1,461 ports on their pins) | signoff lvs, closure_fifth |
| router violations | 0 | 0 (detailed route and ECO route) | flow logs and signoff routing, closure_fifth |
| clock gating | throughout | 6,330 of 7,320 flops (86.5%), 28 of 28 macro clock pins; every ungated group has its reason | make check-clock-gating, closure_fifth |
| scan chains | 8, every chain shifts | 7 x 1,019-1,020 + 184 flops; shift, and load-capture-unload (64 patterns, 0 mismatches) | tests/scan, closure_fifth |
| mutants caught | 26 of 30, 14 of 20 in control logic | 30 of 30, 20 of 20 at route_second; 30 of 30 on release 1.0's RTL once test=core_reset checks that all 64 tags return after the resets (29 of 30 before) | signoff mutants |
| coverage | 90% of lines and branches | 99.80% lines, 99.76% branches (also at 2eef486) | signoff coverage |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `tge.sv` is the top |
| tb/ | the self-checking testbench (`tge_tb`) and the macro simulation models |
| model/ | the Python reference model and the Murphi models of the fabric link and bank pipeline |
| tests/ | generated bench cases, the model's tests, the ring chain test, bad inputs for the flow checks |
| flow/ | constraints by mode, ORFS synthesis settings, the project's Tcl stages and checks |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, review table, integration notes, release notes |
| runs/ | run records, layout pictures and report excerpts |

## Building and testing

The project needs these tools, at the versions with which release 1.0 was built: the `signoff`
command (1.6d), which is the project's sign-off; OpenROAD-flow-scripts with its ASAP7 platform
(`FLOW_HOME`) and OpenROAD 26Q2; Yosys 0.69 with read_slang; OpenSTA 3.1.0 (`sta`, for the hand-off
check); Verilator 5.046; Icarus Verilog 13.0 (the four-state reset simulation); KLayout 0.30.8 and
a Python with its `klayout` module (`PYTHON_EXE`); Python 3; and rumur for `make model` (outside
CI). Build products go to `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: model, flow-helper (`make test-flow`) and ring tests, `signoff run --only lock,design,bench,mutants,coverage`, the macro clock-gate check (`make check-gates`), the flow through placement, `signoff run --early` on the placed database, the floorplan check, the checks' bad inputs and the four-state reset simulation |
| `make bench` | the testbench runs through signoff |
| `make place`, `make final` | the flow to placement, or on through the clock tree and routing to the GDS, into `build/flow/` |
| `make -j2 signoff` | the layout to GDS, then the project's own checks on it (scan shift, load-capture-unload and coverage, clock gating, four-state reset, SLVT share, withdrawn macro, floorplan, hand-off views), then the whole signoff run, which compares the committed views with those just built; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make handoff`, `make check-handoff`, `make views` | the hand-off views (GDS, LEF, Liberty of func, shift and the grade's 1g1_func at SS, TT and FF, netlist, SPEF, stand-alone SDCs, pin order, scan description) into `build/handoff/` from the final layout, then their check and its bad inputs, then the small views copied into `views/` (doc/integration.rst, Hand-off views) |
| `make report-groups` | the worst setup and hold path of each group of the design on the final layout, one session a corner, for the run records |
| `make model` | the Murphi models (outside CI) |
| `FLOW_SPARES=1` | on any of the flow targets above: the layout with spare cells (release 1.2), in place of release 1.1's |
| `make report-spares` | the spare groups of the final database (or `FLOW_SPARES_DB=3_place.odb`), their mix and the groups within 25 and 40 um of each cell, into `build/flow/reports/spares.rpt` |

CI runs `.ci/run`, which installs its Debian packages and calls `make ci`.

### Rebuilding every result

Every result is rebuilt from committed files; nothing in `build/` is needed beforehand. From a
clean checkout, with `build/` empty (or a link to an empty folder):

    make -j2 signoff                            # about 6 hours (6 h 6 min in runs/release_1_1.rst), 30 GB at its peak
    make -j2 signoff SIGNOFF_FLAGS=--release    # the same, with the release bars

This builds the layout (`build/flow/6_final.*`), runs the project's checks and the hand-off views
(`build/handoff/`), and ends with the signoff runs of both grades, side by side (`build/signoff/tge/report.json`, `build/signoff/tge_1g1/report.json`), which compares
the views with `views/` and the figures with `runs/signoff.csv`. Keep the defaults of 8 threads
(`FLOW_THREADS`) and 11 for the ECO (`FLOW_ECO_THREADS`): the layout repeats at a fixed thread count
(runs/repeatability.rst), and the committed views hold only where it does. A stage is built again only when the content of its inputs
changes. After a change to the layout, `make views` copies the new small views into `views/`, and
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`; `make report-groups`, `make route-image` and
`make flow-image` give the run records' worst paths by group and the two layout pictures.

## Open items

No sign-off item of either grade is open: `signoff/pending` does not exist, `tb/pending` is empty,
and both release runs passed with the release bars.

Release 1.2 is open. Its layout with spare cells was built to GDS, passed the project's checks and
signed off in a whole run of both configurations (runs/spares_place.rst, runs/spares_build.rst), but
its views are not under `views/`, runs/signoff.csv is release 1.1's, and it has no release run.
Until it has them, `FLOW_SPARES` stays 0 by default and release 1.1 is the released layout. The
checks of the spares in `make check-floorplan` and `make check-faults` run on a build with
`FLOW_SPARES=1`; CI builds release 1.1's layout, so it prints the floorplan check's `SKIP spares`
line and does not yet run the spare checks' bad input. The plan needs 38 groups rather than the first
estimate's 25, because the bank pin channels and the row gap take groups of their own. The floorplan
check knows no used spare yet, and the spare record is a database property that a DEF round trip
drops; both matter to the metal-only fix that follows (doc/integration.rst, Known weaknesses).

Other open points:

- The extra bench (`tests/bench/`) does not count at a release, where the locked bench alone
  catches 29 of 30 mutants at 909 ps (the tracker's `ret_valid` stuck at 0 in the stale decision of
  tag 6 survives) and covers 98.8% of branches (rtl/tge_agen.sv:128 to 131 and the refused CTRL
  commands not reached); both are above the bars.
- The ECO routes again from their guides every signal net on a pin with an M2 shape (15,439 nets
  on release 1.1's layout), which takes about as long as the detailed route (103.9 minutes at 11 threads against 142.6 for the detailed route at 8 in release 1.1's release run, runs/release_1_1.rst). With
  fewer nets the router once stopped on pins without access point (DRT-1231) on registers it had
  not touched, and a trial with 2,132 nets was no faster in its first two iterations
  (runs/grade_eco.rst).
- The layout repeats at 8 threads in every stage and at 11 in the ECO: release 1.1's release run repeated every stage log of runs/grade_eco.rst's build (runs/release_1_1.rst). No other thread counts were tried, and the committed views hold only where the layout repeats.
- Release 1.0's release run is one build from an empty build folder whose final stage (fill, final
  report, GDS stream) was built again at 2d67a8c after the stream's fix (runs/release_1_0.rst).
- Figures through the macros rest on typical-only views and are estimates, and LVS is by
  connectivity only (the kit has no LVS deck). These and the other known weaknesses for the chip
  team are listed in doc/integration.rst (Known weaknesses).
