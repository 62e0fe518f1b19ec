Fifth run to GDS: the repeatable flow, and the views for release 1.0
====================================================================

The whole flow ran once on an empty build folder of a clean clone at 115443e, 8 threads,
``make -j2 signoff SIGNOFF_FLAGS=--record``. Its stage inputs differ from the fourth run's
(runs/closure_third.rst) only in the two repeatability fixes of runs/repeatability.rst: the tree
stage hangs each macro's clock gates in the order of their names, and the flow's own cell mirroring
replaces the placer's after placement and after the tree. The run's purpose is the views that the
release run must repeat: ``views/`` holds this run's hand-off views (``make views`` copies them).

One departure from a plain run: once ``make check-handoff`` had checked this run's views, and before
its signoff run, they were copied into the clone's ``views/``, so this run's ``rebuilt`` item
compares the run with itself. The rebuild that tests them is the release run.

Figures through the macros rest on their typical-only views and are estimates.

Synthesis to global route
-------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - figure (fourth run)
   * - synthesis and placement (ideal clocks, SS)
     - worst setup +73.2 ps, TNS 0 (the same); the project's mirroring mirrored 13,740 of 39,993
       candidates, 391,861.5 to 388,597.3 um of pin-centre wire length (the placer: 13,560,
       392,593.2 to 389,088.0 um)
   * - tree
     - 3,990 hold buffers (4,079), setup +13.0 ps (+17.9), hold +13.6 ps (+13.3); mirroring
       17,130 of 45,787 candidates, 436,077.4 to 431,634.8 um; port registers -33.2 to +58.9 ps of
       the mean at SS, one beyond 50 ps (repaired by the ECO below)
   * - global route (547 s)
     - no overflow; 441 hold buffers (351); setup +15.9 ps (+10.4), hold +14.1 ps (+14.6); no clock
       sink over 55 ps at TT, worst 46.9 ps (50.8)

A second session of the global route and its clock-slew repair from this run's ``4_cts.odb``
saved a database identical in bytes (runs/repeatability.rst).

Detailed route
--------------

``5_2_detail_route``, 8 threads, converged to no violation in 89.1 minutes, peak 29.6 GB::

    [INFO DRT-0199]   Number of violations = 19578.   (iteration 0)
    3145, 2439, 91, 14, 14, then 0
    [INFO DRT-0267] cpu time = 10:32:04, elapsed time = 01:25:51, memory = 27381.57 (MB), peak = 29592.10 (MB)

ECO on the routed database
--------------------------

The flow's extraction of the routed design read::

    before the ECO: worst setup 16.5 ps, worst hold 2.4 ps, 22 slew and 0 capacitance violations
    port registers on core_clk at slow: 1429, mean 434.8 ps, from -37.8 to +39.2 ps of it, 0 beyond 50 ps
    port registers on core_clk at fast: 1429, mean 256.9 ps, from -23.8 to +23.7 ps of it, 0 beyond 50 ps

(fourth run: setup -12.0 ps, hold +3.7 ps). Design repair added 12 buffers on 7 slew violations,
setup repair found nothing to do, hold repair added 2 hold buffers, and design repair after it 10
buffers; 34 cells were new, resized or moved, 255 lay beside them, and 13,431 nets were routed
again.

The ECO's route converged to no violation in 103.6 minutes (17,909, 2,532, ..., 8, 6, 6, then 0;
peak 26.9 GB), and the extraction after it read::

    after the ECO: worst setup 17.6 ps, worst hold 9.7 ps, 22 slew and 0 capacitance violations

The 22 slew violations are the same before and after: load pins of one net,
``u_gather/g_agen[0].u_agen/net3228``, which a placement buffer (BUFx10) drives to 68 loads. On the
slow corner its driver's output slew is 71 ps and the worst load reads 328 ps, so nearly all of it
is the routed wire, which repair_design does not see through its own wire estimate: both rounds of
it in the ECO left the net alone.

Final layout
------------

From the flow's final report: 47,912 standard cells, 6,878.3 um² (fourth run 47,948, 6,880.9),
utilization 49.70%; Vt L 32.8%, R 46.1%, SL 21.1%; worst setup +17.6 ps, hold +9.7 ps at the
flow's extraction (fourth run +3.7 and +9.9 ps at sign-off).

Sign-off
--------

``make signoff-checks``: every check of the project passed (scan shift, load-capture-unload and
coverage, clock gating, four-state reset on the final netlist, SLVT share, withdrawn macro,
floorplan, hand-off views). The signoff run ended::

    SIGNOFF FAIL tge (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, levels, faults, record
    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 16 pins over; worst u_gather/g_agen[0].u_agen/_3320_/A2 0.3283 ns (at most 0.32)
        fail slew/func/TT: 16 pins over; worst u_gather/g_agen[0].u_agen/_3320_/A2 0.3296 ns (at most 0.32)
        fail slew/func/FF: 22 pins over; worst u_gather/g_agen[0].u_agen/_3320_/A2 0.3442 ns (at most 0.32)
        (the same three in shift)

Its figures (report.json; fourth run in brackets): setup +17.6 ps at SS (+3.7), +151.9 at TT,
+197.5 at FF; hold +9.7 ps at FF (+9.9), +18.7 at TT, +28.3 at SS; IR drop 2.08% (1.99%); power on
the workload 84.6 mW (84.7); clock-pin slew 34.9 ps at TT (36.3); port registers 39.2 ps (41.5);
DRC 0; 47,912 cells. ``rebuilt`` passed against the run's own views (see above). Estimates where
they pass through the macros.

So the fifth run does not sign off, and its views are not committed.

Fix: the ECO reads the load pins over the slew limit from the extracted timing before its repair,
and after the repair hands those of each net to a buffer of their own (BUFx6f) at their centre; the
net is then routed afresh with the other nets of changed cells (91370a1). Tried on this run's ECO
database with its extraction: one net split, 22 pins behind one buffer, no slew violation left at
the placement estimate. The ECO and the stages after it were started again on this run's routed
database at 91370a1 (synthesis through detailed route unchanged in content); that layout has not
been signed off.
