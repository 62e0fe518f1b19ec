Sixth run to GDS: the current flow from an empty build folder
==============================================================

The whole flow ran once on an empty build folder of a clean clone at 520ea0c, 8 threads,
``make -j2 signoff SIGNOFF_FLAGS=--record``, in a checkout folder of its own (not the fifth run's).
Its stage inputs differ from the fifth run's (runs/closure_fourth.rst) only in the ECO script
(91370a1: load pins over the slew limit in the extraction get a buffer of their own). The run's
purpose is a signed-off layout of the current flow and its views, which the release run must
repeat. The whole run took 5 h 27 min (12:30 to 17:57 UTC; detailed route 100.0 and ECO 123.5
minutes of it, its route 114.3), peak memory 29.6 GB in detailed routing.

As in the fifth run, once ``make check-handoff`` had checked this run's views, and before its
signoff run, they were copied into the clone's ``views/``, so this run's ``rebuilt`` item compares
the run with itself. The rebuild that tests them is the release run.

Figures through the macros rest on their typical-only views and are estimates.

Synthesis to detailed route: the fifth run again
------------------------------------------------

Every figure that the logs print up to the end of detailed routing equals the fifth run's, although
the checkout folder, the session and the machine's boot differ:

.. list-table::
   :header-rows: 1

   * - stage
     - figure (the same in the fifth run)
   * - mirroring after placement
     - 13,740 of 39,993 candidates, 391,861.5 to 388,597.3 um
   * - tree
     - 3,990 hold buffers; setup +13.04 ps, hold +13.59 ps; mirroring 17,130 of 45,787
       candidates, 436,077.4 to 431,634.8 um
   * - global route and clock repair
     - 441 hold buffers; setup +15.87 ps, hold +14.08 ps; worst clock sink 46.9 ps at TT
   * - detailed route, violations after each iteration
     - 19,578, 3,145, 2,439, 91, 14, 14, 0 (100.0 minutes here, 89.1 in the fifth run; peak
       29.6 GB in both)

The databases differ in bytes between checkout folders (the netlist's source attributes spell the
folder, runs/repeatability.rst), so the comparison is of the logs' figures, not of the files.

ECO on the routed database
--------------------------

The extraction before the ECO read, as in the fifth run::

    before the ECO: worst setup 16.5 ps, worst hold 2.4 ps, 22 slew and 0 capacitance violations

Design repair added 12 buffers on 7 slew violations, hold repair 2 hold buffers, design repair
after it 10 buffers (all as in the fifth run), and the new step then handed the 22 load pins over
the limit to a buffer of their own::

    ECO: 22 slow load pins of u_gather/g_agen[0].u_agen/net3228 behind eco_slew_split_1 at (39.67, 12.88) um
    ECO: 1 nets split for slow load pins
    ECO: 35 new, resized or moved instances, 13453 nets rerouted

(fifth run: 34 instances, 13,431 nets). Its route converged to no violation in 114.3 minutes
(18,055, 2,453, 1,962, 25, 2, 2, then 0; peak 26.8 GB), and the extraction after it read::

    after the ECO: worst setup 18.0 ps, worst hold 9.6 ps, 0 slew and 0 capacitance violations
    port registers on core_clk at slow: 1429, mean 435.3 ps, from -37.6 to +39.2 ps of it, 0 beyond 50 ps

(fifth run: +17.6 and +9.7 ps, 22 slew violations). Clock pins at TT after the ECO: 0 over 60 ps,
worst 46.2 ps.

Final layout
------------

From the flow's final report: 47,913 standard cells, 6,878.4 um² (fifth run 47,912, 6,878.3),
utilization 49.70%; Vt L 32.8%, R 46.1%, SL 21.1%; worst setup +18.0 ps, hold +9.6 ps at the
flow's extraction.

Sign-off
--------

Before the whole run ended, ``signoff run --only electrical,slack,clocks,power,ir,placement`` on the
final layout (its own output folder) passed all six groups::

    PASS  electrical   13 of 13 items passed
        slew/func/FF: 0 pins over; worst u_gather/u_descriptor/g_sequencer[1].u_pixel_seq/_4793_/A2 0.2802 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
        setup/func/SS: 0.017995 ns, u_gather/u_descriptor/g_sequencer[1].u_pixel_seq/setup_op[0]$_SDFF_PP0_/QN to .../setup_term[10]$_DFF_P_/D
        hold/func/FF: 0.009592 ns, u_gather/u_descriptor/swizzle[0]$_SDFF_PN0_/QN to u_gather/g_agen[0].u_agen/req_word[86]$_DFF_P_/D

Its figures (report.json; fifth run in brackets): setup +18.0 ps at SS (+17.6), +151.7 at TT,
+197.3 at FF; hold +9.6 ps at FF (+9.7), +19.2 at TT, +28.3 at SS; IR drop 2.08% (2.08%); power
on the workload 84.6 mW (84.6); clock-pin slew 34.8 ps at TT (34.9), 0 of 7,320 pins over; port
registers 39.2 ps of the mean at SS (39.2); data pins' slew at most 292.5 ps at SS against 320
(fifth run 344 ps at FF); 47,913 cells. Estimates where they pass through the macros.

``make signoff-checks``: every check of the project passed (scan shift through all 8 chains, 0
mismatches; load-capture-unload, 64 patterns, 468,480 unload bits, 0 mismatches; 7,320 of 7,320
flops on chains, core chains 1,019 to 1,020 flops; clock gating 6,330 of 7,320 flops and 28 of 28
macro clock pins, every ungated group with its reason; four-state reset on the final netlist; SLVT
21.1%; withdrawn macro; floorplan; hand-off views, ``check_views: 0 failures``, the hand-off SDCs'
port slacks within 7.9 ps at SS, 5.8 at TT and 4.2 at FF of the sign-off SDC's, derates aside).
The whole signoff run ended::

    SIGNOFF PASS tge: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

with DRC 0 of 258 rules, LVS clean (0 shorts, 0 of 49,320 nets open, 1,461 ports labelled),
routing 0 violations, electrical 13 of 13, slack 36 of 36 and ``rebuilt`` 11 of 11 (against the
run's own views, see above). ``lock`` is not applicable in a clone that has no lock beside it; the
lock was compared on the project's checkout (``signoff lock``). Its figures were written to
``runs/signoff.csv`` (``--record``): cell area 6,878.41 um² (fourth run 6,880.89), setup
+0.017995 ns, hold +0.009592 ns, power 84.63 mW, wire length 511,271 um (514,699).

Hand-off: mean register arrival of ``core_clk`` 403.1 ps at SS, 301.4 at TT, 243.6 at FF
(``ring_clk`` 163.6, 121.3, 97.6); the outputs' early arrival up to 113.6 ps before the late one at
SS. Every committed view but the pin order differs from the fourth run's; ``views/`` now holds this
run's.

Layout pictures: ``runs/tge_route.png`` from this run's GDS (``flow/scripts/route_image.py``),
``runs/tge_place.png`` from its placement (identical in bytes to the fourth run's picture).
