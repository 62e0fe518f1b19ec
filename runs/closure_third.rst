Fourth run to GDS: the closure design from an empty build folder to sign-off
============================================================================

The whole flow ran on an empty build folder of a clean clone, 8 threads, at abc1307 with
``make -j2 signoff SIGNOFF_FLAGS=--record`` (the machine had been replaced, so nothing of the third
run's build folder was left). Synthesis through detailed routing ran once at abc1307. The ECO stage
stopped on pins without access point (below); it was changed twice and run again in the same folder,
at 4ab0857 and at 52f5668, whose only change to a stage input is ``flow/scripts/5_3_eco.tcl``: the
stages before it were not run again, since their inputs were unchanged in content (their stamps are
hashes of the inputs).

Figures through the macros rest on their typical-only views and are estimates.

Synthesis to global route
-------------------------

Every figure up to global route equals the third run's (runs/closure_second.rst); the layouts were
not compared cell for cell, and the tree stage did not repeat exactly (runs/repeatability.rst).

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 17,524.8 um² with the macros, 271 clock gates, 7,320 flops
   * - placement (ideal clocks, SS)
     - 48,610 cells, 6,295.1 um² of cells, 48.19% utilization, worst setup +73.2 ps, TNS 0;
       Vt L 43.1%, R 36.2%, SL 20.7% of instances
   * - tree
     - 4,079 hold buffers, setup +17.9 ps, hold +13.3 ps; port registers -39.1 to +31.7 ps of the
       mean at SS; no clock sink over 60 ps at TT, worst 31.9 ps
   * - global route (694 s)
     - no overflow; 351 hold buffers; setup +10.4 ps, hold +14.6 ps; no clock sink over 55 ps at
       TT, worst 50.8 ps, nothing added by the clock-slew repair

Detailed route
--------------

``5_2_detail_route``, 8 threads, converged to no violation in 95.9 minutes, peak 24.9 GB::

    [INFO DRT-0199]   Number of violations = 20005.   (iteration 0)
    3168, 2481, 147, 8, then 0
    [INFO DRT-0267] cpu time = 11:48:33, elapsed time = 01:35:57, memory = 20779.61 (MB), peak = 24936.62 (MB)

Iteration 0 read 20,005 violations where the third run read 20,091 after a global route with the
same figures. The router itself repeats from one global route; the two runs had parted before it,
in the order in which the tree stage hung the macros' clock gates and in the placer's mirroring,
which the figures do not show (runs/repeatability.rst).

ECO on the routed database
--------------------------

The flow's extraction of the routed design read::

    before the ECO: worst setup -12.0 ps, worst hold 3.7 ps, 0 slew and 0 capacitance violations
    port registers on core_clk at slow: 1429, mean 433.9 ps, from -41.4 to +27.1 ps of it, 0 beyond 50 ps
    port registers on core_clk at fast: 1429, mean 256.6 ps, from -27.6 to +17.5 ps of it, 0 beyond 50 ps

Design repair added 14 buffers on 7 slew violations, setup repair swapped the threshold of one cell,
hold repair added 41 hold buffers, and design repair after it 8 buffers; 252 cells were new, resized
or moved, 881 cells lay beside them.

At abc1307 the ECO route stopped as the third run's had::

    [ERROR DRT-1231] Pin u_read_front/sh_rd_data\[698\]$_DFF_P_/SE does not have access point

The register is untouched, in the top row of the read path. Its SE pin, like every SE pin of
SDFHx1, reaches across the cell on M2 (0.211 to 1.229 um of its 1.35 um width); the library's
other pins with M2 shapes are the D and SI pins of SDFHx1, the clock gates' pins, and a few adders
and XOR gates. The error comes from ``FlexDRWorker::initNet_term_helper`` in OpenROAD's detailed
router (read in its source, not traced in this run): a routing window that takes in a pin through
an existing wire's end needs one of the pin's access points inside the window. The likely cause, by
that reading, is that the ECO session computes pin access again, and an old wire ends on the wide M2
pin away from the new access points; a net routed again from its guides reaches the pin through
its access points instead. So at 4ab0857 the ECO routes every net on an SE pin
again whole (107 nets, 1,585 nets in all), and after a further DRT-1231 stop routes again the same
pin of every instance of that master, up to five times. That route passed its first two iterations
(9,547 and 2,074 violations) and stopped in the third::

    [ERROR DRT-1231] Pin u_gather/u_descriptor/pixel_count\[30\]$_SDFF_PN0_/SI does not have access point
    [ERROR DRT-1231] Pin u_gather/g_agen\[2\].u_agen/pixel_last_sector\[2\]$_DFF_P_/SI does not have access point

again on untouched registers, on SI pins, which also cross the cell on M2. The run was stopped there,
before the retry, and at 52f5668 the ECO routes again whole every signal net on a pin with an M2
shape, clock pins aside: 57 masters (SDFH and SDFL scan registers, the DC clock gates, XOR2x1,
XNOR2x1, FAx1, NAND3x2, NOR3x2, DFFASRHQNx1 at each threshold), 13,077 nets besides the 1,478 of the
changed cells and their neighbours.

At 52f5668 the ECO route converged to no violation in 96.9 minutes, peak 26.6 GB, as long as the
detailed route itself, since a quarter of the nets were routed again from their guides::

    [INFO DRT-0199]   Number of violations = 18774.   (iteration 0)
    2608, 2088, 50, 7, 3, 3, then 0
    [INFO DRT-0267] cpu time = 11:41:39, elapsed time = 01:36:54, memory = 24029.41 (MB), peak = 26633.66 (MB)

No antenna violation. The flow's extraction after the ECO read::

    after the ECO: worst setup 3.7 ps, worst hold 9.9 ps, 0 slew and 0 capacitance violations
    port registers on core_clk at slow: 1429, mean 434.2 ps, from -41.5 to +27.1 ps of it, 0 beyond 50 ps
    port registers on core_clk at fast: 1429, mean 256.7 ps, from -27.8 to +18.0 ps of it, 0 beyond 50 ps

Keeping the ECO's route local (a pass over the touched windows only) is not done: the rule that
made it route at all reroutes 14,114 nets.

Final stage and the project's checks
------------------------------------

Fill, final database, SPEF, netlist and GDS at 52f5668. The final report: 47,948 standard cells,
6,880.9 um² of cells, utilization 49.70% (cells, taps and macros over the core); Vt L 32.8%,
R 46.1%, SL 21.1% of instances; worst setup +3.7 ps and hold +9.9 ps by the flow's extraction.
Clock-pin slew after the ECO (report only): no sink over 60 ps at TT, worst 52.3 ps.

The project's checks in the run's ``make signoff-checks``: scan chains of 1,019 to 1,020 flops on
``core_clk`` and 184 on ``ring_clk``, every flop on a chain; load-capture-unload with 64 random
patterns, 468,480 unload bits compared, 0 mismatches (and the broken capture path fails); clock
gating 6,330 of 7,320 flops (86.5%) and 28 of 28 macro clock pins behind a gate, every ungated
group with an accepted reason; SLVT 21.1%; the hand-off views and their bad inputs.

Sign-off groups on the final layout
-----------------------------------

``signoff run signoff/tge.toml --only placement,power,ir,slack,clocks,electrical,routing`` on the
final layout (its own output folder), run beside the project's checks. Each of these groups passed
every item but the pending rows of the second run, which had nothing left to fail
("nothing fails under the pending row ...: remove the row"); the rows were then removed (1bc1f11).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - 36 of 36 items; setup +3.7 ps at SS, +142.8 ps at TT, +191.2 ps at FF (func; the worst SS
       path from a pixel sequencer's ``walking`` register); hold +9.9 ps at FF, +20.3 ps at TT,
       +33.1 ps at SS; shift mode setup +463.4 ps at SS, hold as in func
   * - clocks
     - 16 of 16 items and the pending row; clock-pin slew at TT 36.3 ps, 0 of 7,320 pins over 60 ps
       (second run 102.8 ps on 20 pins); port registers within 41.5 ps of the mean at SS (0 of
       1,426 over 50 ps), 32.7 ps at TT, 27.8 ps at FF
   * - ir
     - VDD 1.99% (13.9 mV), VSS 1.84% (12.9 mV), the worst nodes at a hold buffer beside the second
       staging register file (179.4, 26.7-29.7 um); second run 5.51% and 4.86% on the pending-table
       register files; at the 78 feed points per rail of ``power.sources``. Estimate.
   * - power
     - 84.7 mW on ``test=workload`` at TT (second run 145.1 mW); by Liberty the banks 10.7 mW, the
       register files 9.4 mW, flops 2.7 mW, clock gates 0.2 mW, other cells 8.6 mW, and 53.0 mW of
       the limits' macro power. Estimate.
   * - placement
     - legal, every cell within 12.42 um of a tap (second run 37.26 um, 45 cells beyond 30 um)
   * - electrical, routing
     - 13 of 13 and 6 of 6 items

Whole sign-off
--------------

The run's own ``make signoff`` at 52f5668 went on after the project's checks
(``signoff-checks: all passed``) into ``make signoff-run SIGNOFF_FLAGS=--record``. Before that
sub-make started, the clone was brought to d6f54c3, which adds only the pending list emptied
(1bc1f11), this record and the views of this run's ``build/handoff/`` copied to ``views/``; no stage
input changed. The signoff run on the final layout::

    SIGNOFF PASS tge: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` is not applicable in a clone outside the project's own folder (no locked files beside it
to compare); ``record`` wrote ``runs/signoff.csv`` (19 figures) and so compared nothing. DRC: the
deck's 258 rules found nothing, and the GDS holds every wire, via, pin and cell of the database;
LVS: 7 of 7 items, no short, every one of the 1,461 ports labelled on its pin; rebuilt: 11 of 11
views equal to those just built; mutants 30 of 30 and 20 of 20 in control logic; gate-level
simulation 24 of 24 on the synthesized and final netlists from three random starts and all ones.

This verdict is of a build that was continued across commits (abc1307 to the ECO, 52f5668 from it,
d6f54c3 for the sign-off run); release 1.0 needs the whole run at one commit.

Worst paths by group
--------------------

``make report-groups`` on the final layout (6_final.odb with its SPEF, func, one corner a session,
the flow's own session and not sign-off's: its whole-design setup reads +29.4 ps at SS where
sign-off reads +3.7 ps, so these figures rank the groups and do not sign them off). Setup at SS and
hold at FF, in ps:

.. list-table::
   :header-rows: 1

   * - group
     - setup SS
     - hold FF
     - worst setup path
   * - read path (banks, unswizzle, sh_rd_data)
     - +215.3
     - +16.0
     - write scheduler row to a bank's address
   * - fabric request and return
     - +29.4
     - +13.3
     - ``fab_req_ready`` to the skid's head address (data pin, not a gate enable)
   * - generators and stride loop
     - +46.9
     - +10.2
     - pixel sequencer ``walking`` to ``advance``
   * - pending table, staging and write scheduler
     - +120.9
     - +10.0
     - write scheduler pair to a pending-table read address
   * - ring node, register bridge and crossings
     - +440.5
     - +22.1
     - ``fab_rst_n`` to its reset synchronizer
