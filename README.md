# tge

tge is the im2col tensor-tile gather engine that sits beside each shader cluster of a data-center
GPU, with the cluster's 32 KB swizzled shared-memory slice. Descriptors arrive over the register
ring, four address generators walk the convolution windows into 32-byte sector requests to L2,
returned sectors are filled and swizzled into eight logical 16-byte banks, and the cluster reads
128 bytes a cycle, unswizzled, on the shader read port. The block is flat, on ASAP7, at 1.0 GHz.
Each logical bank is a pair of fakeram_256x64 macros (the 256x128 macro is withdrawn, and the
build fails on any instance of it).

![routed tge](runs/tge_route.png)

The routed layout of the grade's RTL (runs/grade_layout.rst), from its GDS: the 22 macros are the
dark blocks, with the sixteen banks in two rows across the middle, the read path's north band above
them, and the write path, its six register files and the generators in the south band.
`runs/tge_place.png` shows release 1.0's placement by unit.

**Status: release 1.0 (3157fc9) is the released, signed-off layout; the layout of the current RTL
has been through the whole run once and the 1.1 GHz grade `tge_1g1` is open on one item.** Release
1.0 (runs/release_1_0.rst) ended `SIGNOFF PASS tge: 30 passed` with the release bars. The RTL has
since been changed for the grade (runs/grade_rtl.rst), and its layout, closed against the grade's
constraints, went through detailed route, the ECO, the GDS and the signoff run of both
configurations (runs/grade_layout.rst): `tge` passed every check but the stale rows of its record
and views (both since renewed: `runs/signoff.csv` by that run's `--record`, `views/` from its
checked hand-off views, and `rebuilt` then passed 15 of 15); `tge_1g1` meets setup (+17.6 ps at SS
at 909 ps, from -74.5 ps on release 1.0's layout) and hold, and misses one item, the skew of one
port register (48.6 ps against 45.45 ps). No whole run has been made since those files were
renewed, and no release run from an empty build folder has been made of this layout, so until then
release 1.0's layout stays the signed-off one. CI (`.ci/run` in a clean clone, empty HOME) passed at
e79721d in 22 minutes; the commits after it change only the README.

## Targets and results

The table below is release 1.0's, at 1.0 GHz. Its figures come from the sixth run to GDS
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
| gather at a fabric latency of 100 cycles | 64/(L+9) sectors a cycle, no hang | 18.62 B/cycle (18.79 expected) | signoff bench, test=fabric_stress |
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

### The 1.1 GHz grade

`tge_1g1` has the limits of `tge` with core_clk at 909 ps, port budgets of 40% (`sh_`) and 55%
(`fab_`) of the cycle outside, and the macro power scaled to 3.3, 1.1 and 0.55 mW. It is not signed
off. The figures of the current layout come from its signoff runs (runs/grade_layout.rst, stage
inputs of 5182155, RTL of 337b61f), with `tge`'s beside them; figures through the macros are
estimates.

| target | limit | tge_1g1 (909 ps) | tge (1.0 GHz), same layout | run |
|---|---|---|---|---|
| core_clk setup at SS, release 1.0's layout | slack >= 0 | -74.5 ps, 52 endpoints (routed, before its ECO) | +16.5 ps on the same database | sign-off timing, grade_measure |
| core_clk setup at SS, current layout | slack >= 0 | +17.6 ps (descriptor size into a sequencer column limit) | +77.1 ps (`fab_req_ready` into the skid) | signoff slack, grade_layout |
| hold at FF | slack >= 0 | +6.5 ps (func), +7.9 ps (shift) | +6.5 ps (func) | signoff slack, grade_layout |
| port registers at SS | within 5% of the period of the mean clock arrival | 48.6 ps against 45.45, 1 of 1,426 over: **open** | 48.6 ps against 50, 0 over | signoff clocks, grade_layout |
| clock-pin slew at TT | <= 60 ps | 38.5 ps, 0 of 7,724 pins over | the same | signoff clocks, grade_layout |
| power on the workload at TT | recorded | 92.6 mW | 85.1 mW | signoff power, grade_layout |
| static IR drop | <= 3% per rail | 2.05% VDD, 1.76% VSS | 1.88% VDD, 1.61% VSS | signoff ir, grade_layout |
| sustained gather, reads, read latency | 32 B/cycle, 128 B/cycle, 4 cycles | 32.00, 128.00, 4 | 32.00, 128.00, 4 | signoff bench, grade_layout |
| SLVT share | <= 25% of instances | 18.5% (9,290 of 50,170) | the same | flow/check_vt.py, grade_layout |
| cells, area, utilization | about 48,000 | 50,170 in the final report, 7,262.7 um² of cells, 50.69% | the same | flow reports, grade_layout |
| DRC, LVS, equivalence, gate-level simulation, crossings | clean | pass | pass | signoff, grade_layout |
| mutants caught, coverage | 26 of 30 and 14 of 20; 90% | 29 of 30 and 20 of 20; 99.80% lines, 98.80% branches (the bench at 909 ps) | 30 of 30 and 20 of 20; 99.80% lines, 99.76% branches | signoff, grade_layout |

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

CI runs `.ci/run`, which installs its Debian packages and calls `make ci`.

### Rebuilding every result

Every result is rebuilt from committed files; nothing in `build/` is needed beforehand. From a
clean checkout, with `build/` empty (or a link to an empty folder):

    make -j2 signoff                            # about 5.5 hours, 30 GB of memory at its peak
    make -j2 signoff SIGNOFF_FLAGS=--release    # the same, with the release bars

This builds the layout (`build/flow/6_final.*`), runs the project's checks and the hand-off views
(`build/handoff/`), and ends with the signoff run (`build/signoff/tge/report.json`), which compares
the views with `views/` and the figures with `runs/signoff.csv`. Keep the default of 8 threads
(`FLOW_THREADS`): the layout repeats at a fixed thread count (runs/repeatability.rst), and the
committed views hold only where it does. A stage is built again only when the content of its inputs
changes. After a change to the layout, `make views` copies the new small views into `views/`, and
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`; `make report-groups`, `make route-image` and
`make flow-image` give the run records' worst paths by group and the two layout pictures.

## Open items

The open items of sign-off stand in `tb/pending` (the one list, which the lock allows for the
grade):

- `tge_1g1:clocks:port_skew/func/SS/core_clk`: one port register,
  `u_gather/u_descriptor/g_sequencer[1].u_pixel_seq/remaining[15]`, is clocked 48.6 ps after the
  mean register arrival at SS, over the grade's 45.45 ps; the ECO delays early port-register leaves
  only and has no step for a late one (runs/grade_layout.rst). Next: such a step (move the register
  to an earlier leaf, or delay the leaves of the others), then the whole run again.
- `bench_core_reset_length`: the locked bench holds `core_rst_n` low for 40 cycles, which at 909 ps
  is 36.4 ns, under the 4 ring periods that the interface requires, so no bench run tests a core
  reset at its minimum length in the grade.

Other open points:

- The layout of the current RTL has been through the whole run once, from stages through global
  route built earlier in the same folder; `views/` and `runs/signoff.csv` come from that run, and
  no whole run has been made since they were committed, nor a release run from an empty build
  folder. Of the project's own checks on this layout, scan shift, load-capture-unload and scan
  coverage, clock gating, the four-state reset simulation, the SLVT share, the floorplan check and
  the views' check were run and passed; the bad inputs of `check-handoff` and the clock-slew fault
  were not run on it (runs/grade_layout.rst).
- In the grade's signoff run one drawn mutant survived that `tge`'s run catches (29 of 30, the bar
  is 26): the tracker's `ret_valid` stuck at 0 in the stale decision of tag 6
  (rtl/tge_fabric_tracker.sv:143), and branch coverage is 98.80% there against 99.76%
  (rtl/tge_agen.sv:128 to 131 not taken at 909 ps). No better test has been written for it yet.
- Release 1.0's release run is one build from an empty build folder whose final stage (fill, final report,
  GDS stream) was built again at 2d67a8c after the stream's fix; no uninterrupted run from an empty
  build folder was made at 2d67a8c or later (runs/release_1_0.rst). is one build from an empty build folder whose final stage (fill, final report,
  GDS stream) was built again at 2d67a8c after the stream's fix; no uninterrupted run from an empty
  build folder was made at 2d67a8c or later (runs/release_1_0.rst).
- The ECO routes again from their guides every signal net on a pin with an M2 shape (13,453 nets),
  which takes about as long as the detailed route (85.9 minutes against 102.7 in the release run;
  15,430 nets and 125 minutes against 124 for the grade's layout, runs/grade_layout.rst):
  with fewer nets the router stopped on pins without access point (DRT-1231) on registers it had
  not touched.
- The layout repeats at 8 threads, the default (runs/repeatability.rst); no other thread count was
  tried.
- Figures through the macros rest on typical-only views and are estimates, and LVS is by
  connectivity only (the kit has no LVS deck). These and the other known weaknesses for the chip
  team are listed in doc/integration.rst (Known weaknesses).
