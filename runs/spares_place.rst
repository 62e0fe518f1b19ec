Spare cells at placement and global route
=========================================

The spare-cell stage (``flow/scripts/3_1_spares.tcl`` with ``flow/scripts/spare_plan.py``) on
release 1.1's RTL and floorplan, built with ``make grt FLOW_SPARES=1`` at 8 threads in a build folder
of its own, from the synthesis and floorplan of release 1.1's build (their stage keys are unchanged).
It is judged here against release 1.1's layout at the same stages, from the build of
runs/grade_eco.rst, whose stage logs the release run repeated (runs/release_1_1.rst). The place
stage ran with versions of the two spare scripts that differ from the committed ones only in their
comments. The place stage of the committed scripts, run again in a fresh folder at 8 threads, wrote
the same ``3_1_spares.odb`` and ``3_place.odb`` byte for byte, with the same spare log. The build then went on to GDS in the same folder; its record is a run of its own.

Spare stage
-----------

::

    spares: 24119 bins of 1.0 um hold row sites, 4410 places for a group
    spares: 38 groups reach every bin
    spares: 38 groups, 1102 cells (2.69% of 41025 cells with signal pins), 134.6 um2; every bin of
      row sites within 25.0 um of a group's centre; farthest cell as globally placed 27.23 um
      (u_write_path/u_sched/_3294_)

The farthest cell as globally placed stood over bank 6's hi macro (x 184.7 um, y 68.9 um). The
detailed placer moved it to a row site in the bank pin channel (x 202.4 um), and every row site is
within the reach. The stage took 21 s. The groups lie as
*tge specification*, Spare cells, lists them by region: 8 in the south band, 7 at the south row's
channel mouths, 4 and 4 inside the columns of the two macro rows, 5 in the row gap, 5 at the north
row's channel mouths and 5 in the north band. ``runs/tge_spares_place.png`` shows them with a circle
of 25 um round each.

``make report-spares FLOW_SPARES_DB=3_place.odb`` on the placed database (reports/spares.rpt)::

    43154 standard cells with a signal pin; farthest from a group's centre 24.58 um
    groups within 25 um of a cell: least 1, median 2, mean 1.69; a group holds 24 gates and 4 flops
      cells by count: 1: 18252, 2: 20160, 3: 4702, 4: 40
    groups within 40 um of a cell: least 1, median 4, mean 3.90; a group holds 24 gates and 4 flops
      cells by count: 1: 370, 2: 3203, 3: 12715, 4: 14231, 5: 9709, 6: 2655, 7: 271

So every cell has 24 gates and 4 flops within 25 um, and 58% of the cells have twice that. Within
40 um, 92% of the cells have three groups or more, and 370 cells only one.

Placement
---------

The chain stitcher passed by the 152 spare flops (``scan: 152 flops with their clock tied low on no
chain``) and stitched the design's 7,724 flops into the same chain lengths as release 1.1
(7 x 1,077-1,078 and 184). The tie repair left the spares' TIELOs alone: it inserted 18 TIELO and
348 TIEHI, as in release 1.1.

.. list-table::
   :header-rows: 1

   * - figure (flow report of 3_place)
     - release 1.1
     - with spares
   * - standard cells
     - 50,624
     - 51,728 (1,102 spares, 2 more ``scan_en`` buffers)
   * - cell area
     - 6,610.8 um²
     - 6,746.4 um²
   * - utilization (cells, taps and macros)
     - 49.01%
     - 49.36%
   * - worst setup slack, ideal clocks, SS, grade
     - +95.9 ps
     - +95.9 ps
   * - SLVT share
     - 18.2%
     - 17.8%
   * - routing estimate overflow
     - 0
     - 0

After the tree (4_3_repair_timing), setup at SS for the grade was +15.7 ps against +17.4 and hold at
FF +12.1 against +11.4.

Global route
------------

.. list-table::
   :header-rows: 1

   * - figure (5_1_global_route log, grade constraints)
     - release 1.1
     - with spares
   * - overflow, first route
     - 0 after 23 extra iterations
     - 0 after 15 extra iterations
   * - wire usage, M2 to M7
     - 22.32%
     - 22.23%
   * - setup at SS before repair
     - -97.8 ps
     - -282.0 ps
   * - setup at SS after repair
     - +13.6 ps
     - +7.5 ps
   * - hold at FF after repair
     - -14.5 ps
     - -7.1 ps
   * - hold buffers
     - 516
     - 550

The first route's congestion report names two more GCells with an overflow of one, at x 108 to
110.6 um and y 45.6 to 47.3 um, beside group spare_08 under bank 3's lo macro. The extra iterations
cleared them. The miss before repair is the sequencer's column limit (-241.5 ps when timing repair
starts, against -350.5 ps on a clock-gate enable of the same sequencer in release 1.1). Repair
closed both. The hold left at global route is the ECO's to repair, as in release 1.1.

Worst setup path of each group at SS, with placement-estimate parasitics on the global-routed
database (``flow/scripts/report_groups.tcl``, one session a grade):

.. list-table::
   :header-rows: 1

   * - group
     - tge_1g1, 1.1
     - tge_1g1, spares
     - tge, 1.1
     - tge, spares
   * - whole design
     - +16.1
     - +23.2
     - +78.5
     - +77.8
   * - read path
     - +16.1
     - +23.2
     - +107.1
     - +114.2
   * - fabric request and return
     - +37.5
     - +36.8
     - +78.5
     - +77.8
   * - descriptor and pixel sequencer
     - +109.5
     - +26.2
     - +200.5
     - +117.2
   * - generators and stride loop
     - +118.2
     - +79.9
     - +209.2
     - +170.9
   * - pending table, staging and write scheduler
     - +53.2
     - +35.0
     - +144.2
     - +126.0
   * - ring node, register bridge and crossings
     - +311.0
     - +316.8
     - +402.0
     - +407.8

The sequencer group lost the most. Its worst path with spares runs from the descriptor's
``turn[0]`` to the clock-gate enable ``_7140_/ENA`` of sequencer 1, the enable that was the worst
endpoint of release 1.1 at global route. With the spares the placement shifted under bank 3's lo
macro, where spare_08 and spare_12 stand among the descriptor's cells. The group stays above the
whole design's worst. The spare flops' pins show as endpoints in no group with no constrained path,
as a flop with its clock tied should.

Checks
------

``make check-floorplan FLOW_SPARES=1`` on the placed database with spares, all passed::

    PASS scan/coverage: 0 of 7876 scan flops in no chain; 152 passed by with their clock tied low by a TIELO
    PASS spares/groups: 38 of 38 groups complete, 1102 spare cells (2.13% of 51750 instances)
    PASS spares/reach: 0 of 43154 cells with a signal pin beyond 25.0 um of the 38 groups' centres; farthest output6558, 24.58 um from spare_31
    PASS spares/placed: 1102 spares recorded, 1102 present; none moved, resized, missing, unfixed or unrecorded
    PASS spares/isolated: 0 spare pins on a clock net or a scan chain, of 1102 spares with 152 flops

``make check-faults FLOW_SPARES=1`` then builds ``faults/spare_faults.odb`` from it, with group
spare_01 removed, ``spare_02_inv0`` resized to INVx3 and ``spare_03_flop0``'s clock moved to a
``core_clk`` leaf net, and requires each of these to fail::

    FAIL scan/coverage: 1 of 7872 scan flops in no chain; 147 passed by with their clock tied low by a TIELO
    FAIL spares/groups: 35 of 38 groups complete, ...; spare_01: none of its 29 cells; spare_02: spare_02_inv0 is INVx3_ASAP7_75t_L, not INVx2_ASAP7_75t_L; spare_03: spare_03_flop0/CLK ...
    FAIL spares/reach: 886 of 43154 cells with a signal pin beyond 25.0 um of the 37 groups' centres; farthest u_write_path/u_tracker/_3342_, 31.81 um from spare_00
    FAIL spares/placed: 1102 spares recorded, 1073 present; 1 moved or resized: spare_02_inv0 is INVx3_ASAP7_75t_L ...; 29 missing: ...
    FAIL spares/isolated: 1 spare pins on a clock net or a scan chain, of 1073 spares with 148 flops: spare_03_flop0/CLK on the clock net core_clk of core_clk

The scan checks that run on the final netlist (``tests/scan/run.sh``, ``tests/scan/capture.sh``,
``flow/check_scan_coverage.tcl``, ``flow/check_clock_gating.tcl``) and the scan description of the
hand-off (``flow/scripts/handoff_scan.tcl`` with ``flow/check_views.py``) were run on a netlist
written from this placed database, and on release 1.1's final netlist. With spares they pass and
leave the 152 tied flops out with their reason; a netlist with one spare flop clocked fails. On
release 1.1's netlist their figures and their bad inputs' failures are unchanged, and the scan
description equals the committed ``views/tge.scan``. Before the change, the spare database failed
the scan coverage, the clock gating and the scan description. Their runs on the final database
with spares belong to the build's record.

The signoff command's netlist checks were run ahead of the layout on the placed database with
spares, copied into a scratch build folder as ``6_final.odb`` beside its synthesized netlist
(``signoff run signoff/tge.toml --only equiv,rtl,structure,gatesim -j 4``)::

    PASS  structure    7 of 7 items passed, 25 s
    PASS  equiv        6 of 6 items passed, 33 s
    PASS  rtl          6 of 6 items passed, 304 s
    PASS  gatesim      24 of 24 items passed, 845 s
    SIGNOFF PARTIAL tge (not signed off): 4 passed; not run: ...

So the spares, with their outputs open and their inputs tied, need no entry in the signoff
configurations. These four run again on the final layout in its whole run.

A build without spares (``FLOW_SPARES=0``, the default) gives release 1.1's placed database byte for
byte: the place stage in a fresh folder wrote a ``3_place.odb`` equal to release 1.1's, and its logs
differ only in the stitcher's new count line (``scan: 0 flops with their clock tied low``).

Not run here: the detailed route and everything after it (the build's own record), and the
placement-stage timing of ``tge`` at 1.0 GHz in the flow, which closes against the grade's
constraints alone.
