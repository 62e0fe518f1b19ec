# tge

tge is the im2col tensor-tile gather engine that sits beside each shader cluster of a data-center
GPU, with the cluster's 32 KB swizzled shared-memory slice. Descriptors arrive over the register
ring, four address generators walk the convolution windows into 32-byte sector requests to L2,
returned sectors are filled and swizzled into eight logical 16-byte banks, and the cluster reads
128 bytes a cycle, unswizzled, on the shader read port. The block is flat, on ASAP7, at 1.0 GHz.
Each logical bank is a pair of fakeram_256x64 macros (the 256x128 macro is withdrawn, and the
build fails on any instance of it).

![routed tge](runs/tge_route.png)

The routed layout of the fourth run to GDS (runs/closure_third.rst), from its GDS: the 22 macros are
the dark blocks, with the sixteen banks in two rows across the middle, the read path's north band
above them, and the write path, its six register files and the generators in the south band. `runs/tge_place.png` shows the placement by unit.

**Status: SIGNOFF PASS on the fourth run to GDS; the current flow's layout is not signed off yet;
release 1.0 not made.** The RTL is frozen (runs/rtl_freeze.rst) with the outline 235.494 x 168.210
um; it changed after freeze for the IR and setup misses of the second run (runs/closure_first.rst: a
clock gate on every macro port, registered gate enables in the request skid). The fourth run to GDS
(runs/closure_third.rst) built the closure design from an empty build folder: synthesis through
detailed routing at abc1307, the ECO stage and everything after it at 52f5668, its signoff run at
d6f54c3 with this run's views committed. Its `make -j2 signoff SIGNOFF_FLAGS=--record` passed the
project's own checks and ended `SIGNOFF PASS tge: 28 passed; not applicable: lock, frozen, antenna,
levels, faults, record` (runs/closure_third.rst, Whole sign-off; runs/signoff.csv). `signoff/pending`
is empty.

A rebuild did not repeat that layout, so the committed views could not pass sign-off's `rebuilt`
check in a release run. Two flow steps made runs part, and both changed (runs/repeatability.rst):
the tree stage hung the macros' clock gates in an order of memory addresses (c225ed9), and the
placer's mirroring broke ties by address (115443e, now the project's own `flow/scripts/mirror.tcl`).
The fifth run to GDS (runs/closure_fourth.rst) built the changed flow from an empty build folder at
115443e; its global route was built twice, identical in bytes. Its final layout met timing (setup
+17.6 ps, hold +9.7 ps at sign-off) and every own check, and ended `SIGNOFF FAIL tge (not signed
off): 27 passed; failed: electrical` for 22 load pins of one net (344 ps at FF against 320 ps) that
the ECO's repair_design did not see. The ECO now gives such pins a buffer of their own (91370a1);
the layout of that ECO on the fifth run's routed database has not been signed off. The committed
views (`views/`) and runs/signoff.csv are still the fourth run's, which the current flow no longer
builds.

Release 1.0 (doc/release_notes.rst) needs: the views of a signed-off layout of the current flow
committed, then one whole `make -j2 signoff` from an empty build folder at that commit, which must
repeat them.

## Targets and results

Figures come from the fourth run to GDS (runs/closure_third.rst, build/flow/6_final.*): `signoff run
--only placement,power,ir,slack,clocks,electrical,routing` on its final layout at 1bc1f11 (run
"quick"), the flow's final report, and the project's checks in its `make signoff`, unless the row
names another run. Figures through the macros rest on typical-only SRAM views and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup, every mode and corner | 1.0 GHz, slack >= 0 | +3.7 ps at SS (func), +142.8 ps at TT, +191.2 ps at FF | signoff slack, closure_third |
| hold, every mode and corner | slack >= 0 | +9.9 ps at FF, +20.3 ps at TT, +33.1 ps at SS | signoff slack, closure_third |
| sustained gather | >= 32 B/cycle | 32.00 | signoff bench, test=workload |
| conflict-free reads | >= 128 B/cycle | 128.00 | signoff bench, test=workload |
| read latency without conflicts | <= 4 cycles | 4 | signoff bench, test=workload |
| gather at a fabric latency of 100 cycles | 64/(L+9) sectors a cycle, no hang | 18.62 B/cycle (18.79 expected) | signoff bench, test=fabric_stress |
| instances | about 48,000 (ceiling 96,000) | 48,610 placed (no taps or fill), 47,948 in the final report | flow reports, closure_third |
| outline | 48% at 1.4:1, frozen at RTL freeze | 235.494 x 168.210 um, 39,612.4 um² | runs/rtl_freeze.rst |
| utilization | 48% at the floorplan | 47.34% at the floorplan, 49.70% final (cells, taps and macros) | flow reports, closure_third |
| SLVT share | <= 25% of instances | 21.1% | flow/check_vt.py, closure_third |
| port registers | within 50 ps of the mean clock arrival | 41.5 ps at SS (0 of 1,426 over) | signoff clocks, closure_third |
| clock-pin slew at TT | <= 60 ps | 36.3 ps, 0 of 7,320 pins over | signoff clocks, closure_third |
| power on the workload | recorded | 84.7 mW at TT (second run 145.1 mW before the macro clock gates) | signoff power, closure_third |
| static IR drop | <= 3% per rail | 1.99% VDD, 1.84% VSS (second run 5.51% / 4.86%) | signoff ir, closure_third |
| taps | every cell within 30 um of a tap | worst 12.42 um | signoff placement, closure_third |
| DRC | no rule beyond a stock block's | 0 (258 rules of the deck) | signoff drc, closure_third |
| LVS | clean | clean (no short, 1,461 ports on their pins) | signoff lvs, closure_third |
| router violations | 0 | 0 (detailed route and ECO route) | flow logs and signoff routing, closure_third |
| clock gating | throughout | 6,330 of 7,320 flops (86.5%), 28 of 28 macro clock pins; every ungated group has its reason | make check-clock-gating, closure_third |
| scan chains | 8, every chain shifts | 7 x 1,019-1,020 + 184 flops; shift, and load-capture-unload (64 patterns, 0 mismatches) | tests/scan, closure_third |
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

`signoff/pending` is empty.

- The current flow's layout is not signed off: the fifth run failed sign-off's electrical check on
  22 load pins of one net (runs/closure_fourth.rst); the ECO change for it (91370a1) has not yet
  produced a signed-off layout. The README's table and `views/` are the fourth run's.
- Release 1.0 is not made: the views of a signed-off layout of the current flow committed, one
  whole `make -j2 signoff` from an empty build folder at that commit, CI on that commit,
  `make check-handoff` on that layout and `signoff run --release`.
- The fourth run's SIGNOFF PASS comes from a build that ran to detailed route at abc1307, went on at
  52f5668 and signed off at d6f54c3, not from one whole run at one commit.
- The hand-off LEF keeps the real wires outside the core, and the hand-off SDCs carry the routed
  clock latency, so `rebuilt` passes only where a rebuild repeats the layout. The stages through
  global route, and the detailed route from one global route, were seen to repeat at 8 threads
  since 115443e; the ECO stage was not run twice (runs/repeatability.rst).
- The ECO routes again from their guides every signal net on a pin with an M2 shape (13,431 nets
  rerouted in all in the fifth run), and its route takes as long as the detailed route (103.6
  minutes in the fifth run): with fewer nets the router stopped on pins without access point
  (DRT-1231) on registers it had not touched.
- Known weaknesses for the chip team are listed in doc/integration.rst (Known weaknesses).
