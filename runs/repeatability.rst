Repeatability of the flow: why two runs gave different layouts, and the two fixes
==================================================================================

Sign-off's rebuilt check compares the committed views with those that a run builds, the LEF, pin
order, scan description and hand-off SDCs exactly and Liberty figures within 1% or 0.5 ps. The LEF
keeps the real wires in the margin outside the core, and the SDCs' clock latencies come from the
routed layout, so a rebuild passes only if it repeats the layout. The records so far said that the
detailed router does not repeat at a fixed thread count (runs/closure_third.rst: 20,005 violations
after its first iteration, against 20,091 in the third run). The sessions below looked for the
cause. All ran at 8 threads, on the databases of the fourth run to GDS (build of commit abc1307 and
52f5668) unless stated.

Detailed route repeats
----------------------

``5_2_detail_route.tcl`` was run again on the fourth run's own ``5_1_grt.odb``, in another build
folder, alongside another flow run. Its first iteration matched the fourth run's at every progress
line and in its wire-length table, and was stopped in the second iteration::

    Completing 30% with 4258 violations.      (both)
    Completing 60% with 8480 violations.      (both)
    Completing 80% with 11582 violations.     (both)
    Completing 100% with 14889 violations.    (both)
    [INFO DRT-0199]   Number of violations = 20005.   (both)

So the router repeats from one global route, and the difference lay before it.

Where the runs part
-------------------

A clean clone at 14819fa (the fourth run's stage inputs unchanged in content) in another folder
repeated every log of the fourth run up to the tree stage; the databases differ in bytes, since the
netlist's source attributes spell the checkout folder, but the placed-and-clocked DEF after
``4_1_clock_tree`` was identical to the fourth run's. After ``4_3_repair_timing`` the placer's
``optimize_mirroring`` had mirrored 17,322 instances where the fourth run had mirrored 17,321, and
global route then counted 330,858 pin vias against 330,916. A second clean clone in the fourth
run's own folder gave databases identical in bytes to the fourth run's through
``4_1_clock_tree.odb``, and a different ``4_2_macro_clocks.odb`` from the same input, with an
identical log.

Two causes
----------

``4_2_macro_clocks.tcl`` sorted each macro's clock gates with ``lsort -unique`` on their Tcl
handles, which spell memory addresses, and hung them on the macro's buffer in that order. From the
same ``4_1_clock_tree.odb``, five sessions of the old script gave four different databases (the
fourth run's, the clean clone's, two test sessions alike, one of them without address
randomization, and one in a padded environment). The script now orders the gates by name
(c225ed9); four sessions of it, two side by side, one under ``setarch -R`` and one in a padded
environment with a longer folder name, gave one database.

From that one database, two sessions of ``4_3_repair_timing.tcl`` still differed, in one cell: the
DEFs differ only in ``u_write_path/u_tracker/_2758_`` (OA21x2), placed S in one and FS in the
other (17,323 and 17,322 mirrored). The placer's mirroring visits nets of equal wire length in the
order of a table keyed by memory address, and keeps a mirror that leaves the length unchanged, so
that order decides. ``flow/scripts/mirror.tcl`` (115443e) replaces it after placement and after
the tree: nets by half-perimeter of their pin centres, longest first, equal ones in database order,
each movable cell with a pin on the edge of its net's box tried once, mirrored about its vertical
axis and kept unless its nets grow. Two sessions after the tree, one in a padded environment, gave
one database:

.. list-table::
   :header-rows: 1

   * - after the tree, from one database
     - placer's optimize_mirroring
     - mirror.tcl
   * - cells mirrored
     - 17,322 or 17,323
     - 17,298 of 45,866 candidates, both sessions
   * - wire length
     - 438,565.9 to 433,671.0 um (-1.1%, the placer's measure)
     - 438,386.2 to 433,899.8 um (-1.0%, pin centres)
   * - worst setup / hold after repair (SS / FF)
     - +17.87 / +13.31 ps
     - +18.06 / +13.31 ps

Global route
------------

The fifth run to GDS (115443e, runs/closure_fourth.rst) was followed by a second session of
``5_1_global_route.tcl`` and its clock-slew repair from that run's ``4_cts.odb``, in another build
folder, beside the run's own detailed route. The logs are equal line for line (timings aside), and
the saved ``5_1_grt.odb`` is identical in bytes to the run's (md5 34732619).

Across checkout folders
-----------------------

The sixth run to GDS (520ea0c, runs/closure_fifth.rst) ran the whole flow from an empty build folder
of a clean clone in another checkout folder, in another session, with stage inputs equal in content
to the fifth run's up to detailed routing. Every figure that its logs print up to there equals the
fifth run's: the cells mirrored after placement and after the tree (13,740 and 17,130), the tree's
3,990 hold buffers and its slacks (+13.04 / +13.59 ps), global route's 441 hold buffers and slacks
(+15.87 / +14.08 ps), and the detailed router's violations after each of its seven iterations
(19,578, 3,145, 2,439, 91, 14, 14, 0). The databases were not compared in bytes, since the netlist's
source attributes spell the folder.

The release run
---------------

The release run (runs/release_1_0.rst) built the whole flow from an empty build folder of a clean
clone of 7222900, whose stage inputs equal the sixth run's in content, in a third checkout folder
and another session; its GDS stream was built again at 2d67a8c after a fix of the stream's LEF
paths. Every stage log from scan insertion to the GDS stream equals the sixth run's line for line,
once run times, memory and the checkout folder's path are set aside, the ECO's among them: the same
22 load pins behind ``eco_slew_split_1``, 35 changed instances and 13,453 nets rerouted, the ECO
router's violations after each iteration (18,055, 2,453, 1,962, 25, 2, 2, 0) and the extraction
after it (+18.0 ps setup, +9.6 ps hold, no slew violation). The synthesized netlists are equal once
the folder's path in their source attributes is replaced. So the ECO, too, repeats, from routed
databases whose logs are equal, at 8 threads; its route took 85.9 minutes here against 114.3 in the
sixth run, with the same result.

What remains
------------

- Databases differ in bytes between checkout folders (source attributes), and only their layouts
  and logs were compared (DEF after the tree, every stage log), and the views by sign-off's
  ``rebuilt``.
- No thread count other than 8 was tried: a rebuild uses ``FLOW_THREADS=8``, the default.
