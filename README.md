# tge

tge is the im2col tensor-tile gather engine that sits beside each shader cluster of a data-center
GPU, with the cluster's 32 KB swizzled shared-memory slice. Descriptors arrive over the register
ring, four address generators walk the convolution windows into 32-byte sector requests to L2,
returned sectors are filled and swizzled into eight logical 16-byte banks, and the cluster reads
128 bytes a cycle, unswizzled, on the shader read port. The block is flat, on ASAP7, at 1.0 GHz.
Each logical bank is a pair of fakeram_256x64 macros (the 256x128 macro is withdrawn, and the
build fails on any instance of it).

![routed tge](runs/tge_route.png)

The routed layout of the second run to GDS (runs/route_second.rst), from its GDS: the 22 macros are
the dark blocks, with the sixteen banks in two rows across the middle, the read path's north band
above them, and the write path, its six register files and the generators in the south band. `runs/tge_place.png` shows the placement by unit.

**Status: not signed off.** The RTL is frozen (runs/rtl_freeze.rst) with the outline 235.494 x
168.210 um. The second run to GDS (runs/route_second.rst) rebuilt everything from an empty build
folder, with the routed-database ECO as a flow stage. Its whole `make -j2 signoff` meets setup and
hold in both modes at SS, TT and FF, DRC, LVS, slew and capacitance, port skew, power, scan and the
project's own checks, and misses three limits, each in `signoff/pending`: IR drop (5.51% on VDD,
4.86% on VSS, on the two pending-table register files, against 3%), clock-pin slew at TT (102.8 ps
on 20 pins, against 60 ps) and tap reach (45 cells beyond 30 um).

Since then the RTL has changed after freeze for those misses (runs/closure_first.rst): every macro
clock port has its own clock gate, the request skid's gates take registered enables, and the
descriptor's dead count is gone. The flow fixes the taps, fences the ring logic beside its pins,
sizes the macro clock gates for their pins, stitches the scan chains again after the clock tree,
gives every macro M5 straps of its own, builds the tree with small clusters and buffered far
registers, reads clock-pin slew at TT after the tree and at global route (and stops the run on a
sink over the limit), and synthesis gates the registers whose reset overrides their enable.

The third run to GDS (runs/closure_second.rst) took that design from an empty build folder through
detailed routing with no router violation: placement +73.2 ps at SS, tree stage 4,079 hold
buffers (second run 8,898), global route +10.4 ps setup and +14.6 ps hold with no overflow and no
clock sink over 55 ps at TT, detailed route clean in 98 minutes. Its ECO on the routed database
stopped twice on pins without access point (DRT-1231) on registers it had not touched; the stage now
reroutes the nets of the cells beside its changes and retries after such a stop, and that run was
still routing when this status was written. No layout of the new design has been signed off yet, so
the table below is still the second run's, and `signoff/pending` keeps its figures.

## Targets and results

Figures come from the whole `make -j2 signoff` of the second run to GDS (runs/route_second.rst,
build/flow/6_final.*) unless the row names another run; those through the macros rest on typical-only
SRAM views and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup, every mode and corner | 1.0 GHz, slack >= 0 | +3.2 ps at SS (func), +114 ps at TT, +166 ps at FF | signoff slack, route_second |
| hold, every mode and corner | slack >= 0 | +3.8 ps at FF, +10.0 ps at TT, +20.6 ps at SS | signoff slack, route_second |
| sustained gather | >= 32 B/cycle | 32.00 | signoff bench, test=workload |
| conflict-free reads | >= 128 B/cycle | 128.00 | signoff bench, test=workload |
| read latency without conflicts | <= 4 cycles | 4 | signoff bench, test=workload |
| gather at a fabric latency of 100 cycles | 64/(L+9) sectors a cycle, no hang | 18.62 B/cycle (18.79 expected) | signoff bench, test=fabric_stress |
| instances | about 48,000 (ceiling 96,000) | 43,405 cells at synthesis, 56,291 placed (no taps or fill) | signoff size and placement, route_second |
| outline | 48% at 1.4:1, frozen at RTL freeze | 235.494 x 168.210 um, 39,612.4 um² | runs/rtl_freeze.rst |
| utilization | 48% at the floorplan | 48.00% sized, 51.66% routed (cells, taps and macros) | signoff placement, route_second |
| SLVT share | <= 25% of instances | 18.1% | flow/check_vt.py, route_second |
| port registers | within 50 ps of the mean clock arrival | 49.4 ps | signoff clocks, route_second |
| clock-pin slew at TT | <= 60 ps | 102.8 ps on 20 of 7,336 pins | signoff clocks, route_second |
| power on the workload | recorded | 145.1 mW (131.6 mW in the macros, limits' macro power included) | signoff power, route_second |
| static IR drop | <= 3% per rail | 5.51% VDD, 4.86% VSS, on the pending-table register files | signoff ir, route_second |
| taps | every cell within 30 um of a tap | 45 cells beyond, worst 37.26 um | signoff placement, route_second |
| DRC | no rule beyond a stock block's | 0 (the deck on 82 of 408 windows) | signoff drc, route_second |
| LVS | clean | clean (metal and vias traced to the cells' pins) | signoff lvs, route_second |
| router violations | 0 | 0 | signoff routing, route_second |
| scan chains | 8, every chain shifts | 7 x 1,021-1,022 + 184 flops, all shift | tests/scan/run.sh, route_second |
| mutants caught | 26 of 30, 14 of 20 in control logic | 30 of 30, 20 of 20 at route_second; 30 of 30 on the current RTL once test=core_reset checks that all 64 tags return after the resets (29 of 30 before) | signoff mutants |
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

The project needs the tools on this machine: OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD, Yosys with read_slang, Verilator, KLayout, Python 3, rumur (for `make model`) and the
`signoff` command, which is the project's sign-off. Build products go to `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: model and ring tests, `signoff run --only lock,design,bench,mutants,coverage`, the macro clock-gate check (`make check-gates`), the flow through placement, `signoff run --early` on the placed database, the floorplan check, the checks' bad inputs and the four-state reset simulation |
| `make bench` | the testbench runs through signoff |
| `make place`, `make final` | the flow to placement, or on through the clock tree and routing to the GDS, into `build/flow/` |
| `make -j2 signoff` | the layout to GDS, then the project's own checks on it (scan shift, load-capture-unload and coverage, clock gating, four-state reset, SLVT share, withdrawn macro, floorplan, hand-off views), then the whole signoff run, which compares the committed views with those just built; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make handoff`, `make check-handoff`, `make views` | the hand-off views (GDS, LEF, Liberty of both modes at SS, TT and FF, netlist, SPEF, stand-alone SDC, pin order, scan description) into `build/handoff/` from the final layout, then their check and its bad inputs, then the small views copied into `views/` (doc/integration.rst, Hand-off views) |
| `make report-groups` | the worst setup and hold path of each group of the design on the final layout, one session a corner, for the run records |
| `make model` | the Murphi models (outside CI) |

CI runs `.ci/run`, which installs its Debian packages and calls `make ci`.

## Open items

The list with each check's figure is in `signoff/pending`; its rows keep the second run's figures
until a layout of the new design is signed off.

- Sign-off of the new design: the third run's ECO stage (runs/closure_second.rst) has to finish, and
  then the final stage, the project's checks, `make views` and the whole signoff run. The IR drop,
  clock-pin slew and tap reach rows are measured again there.
- Release 1.0 (doc/release_notes.rst) is not made: it needs one whole `make -j2 signoff` from an
  empty build folder at the release commit, with its views committed.
- `make check-clock-gating` fails on 9 flops whose names synthesis lost (three in the ring node, six in
  the arrival queue), whose reason it cannot give; on the synthesized netlist 86.5% of flops are
  behind a clock gate (row `clock_gating`).
- The ECO's detailed route passes over the whole design, and on the third run stopped on pins without
  access point on untouched registers (SE pins of scan flops), which the stage now retries.
- Known weaknesses for the chip team are listed in doc/integration.rst (Known weaknesses).
