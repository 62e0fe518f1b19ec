The layout with spare cells to GDS
==================================

Release 1.1's RTL with the 38 spare-cell groups of runs/spares_place.rst, built on from that
record's global route through detailed route, the ECO, fill, the final report and the GDS, in the
same build folder (``FLOW_SPARES=1``, 8 threads, 11 for the ECO). The committed flow files equal the
build's (the stage keys of a checkout of 7926303 match every stamp). The project's checks of
``make signoff-checks`` then ran on the final layout, ``make views`` copied its small views into
that checkout's ``views/`` (not committed), and ``make signoff-run`` judged both configurations,
side by side, without ``--record``. Together these are the steps of ``make signoff``. It is compared with release 1.1's layout, the
build of runs/grade_eco.rst that the release run repeated (runs/release_1_1.rst). Figures through the
macros rest on the typical-only SRAM views and are estimates.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps, SS, 909 ps)
     - hold (ps, FF)
     - notes
   * - global route, after repair
     - +7.5 (1.1: +13.6)
     - -7.1 (1.1: -14.5)
     - global-route parasitics, 550 hold buffers (516)
   * - detailed route
     - not timed
     - not timed
     - violations 21,512, 3,212, 2,294, 114, 4, 2, 2, 0; 120.3 minutes (128.1 in grade_eco's build),
       peak 25.9 GB; 546,863 um of wire, 625,931 vias
   * - ECO, before
     - +17.9 (1.1: +9.6)
     - -31.2 (1.1: -9.4)
     - the flow's extraction, both corners; 42 slew misses (7); port registers at SS from -51.5 to
       +47.8 ps of the mean arrival, 38 beyond 45 ps (19)
   * - ECO, after
     - +9.7 (1.1: +20.1)
     - +8.1 (1.1: +7.1)
     - 18 delay buffers ahead of clock leaves, 3 nets split for slow loads, 40 hold buffers; 280 new,
       resized or moved instances and 15,561 nets routed again (13,337 only because they reach a pin
       with an M2 shape); route violations 20,998, 2,424, 1,956, 37, 9, 6, 0; the stage 102.6
       minutes (115.4), route 94.1, peak 29.1 GB
   * - final
     - +9.7
     - +8.1
     - 51,249 cells, 7,385.6 um², utilization 51.01%; SLVT 18.1% (9,285), LVT 34.6%, RVT 47.3%

The ECO's hold buffers cost the grade's worst path 8 ps: it is the sequencer's column limit again
(``size_w[21]`` into ``g_sequencer[1]``'s ``column_limit[15]``), the path that bound release 1.1's
grade. The hold miss before the ECO was larger than release 1.1's (-31.2 against -9.4 ps) and took
40 hold buffers against 20. After the ECO the port registers lie from -41.8 to +34.4 ps of the mean
arrival at SS (1.1: -42.1 to +32.5), under the grade's 45.45 ps.

Before and after
----------------

Setup and hold by ``make report-groups`` on the final database of each layout, with the flow's
extraction, one session a corner and grade (release 1.1's from its build of runs/grade_eco.rst, run
the same way for this comparison). This method reads release 1.1's grade setup at SS 13 ps below
signoff's +20.1 ps, and its hold at FF 9.7 ps below signoff's +7.2 ps, so the columns compare with
each other, not with the limits. Signoff's own figures for the spare layout come from its whole run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - with spares
   * - tge_1g1 setup at SS / TT / FF (ps)
     - +7.1 / +104.0 / +156.8
     - +9.7 / +124.7 / +173.9
   * - tge setup at SS / TT / FF (ps)
     - +48.1 / +145.0 / +197.8
     - +75.1 / +165.7 / +214.9
   * - hold in func at FF (ps)
     - -2.5
     - +8.8
   * - worst setup path of the grade at SS
     - ``fab_req_ready`` into the request skid
     - the descriptor's size into a sequencer column limit
   * - port registers at SS, from the mean arrival (flow)
     - -42.1 to +32.5 ps
     - -41.8 to +34.4 ps
   * - clock sinks' slew at TT (flow's check, limit 60 ps)
     - worst 38.7 ps
     - worst 45.3 ps
   * - cells (final report)
     - 50,171
     - 51,249: 50,147 of the design and 1,102 spares
   * - cell area
     - 7,262.8 um²
     - 7,385.6 um²: 7,251.0 of the design and 134.6 of spares
   * - utilization (final report)
     - 50.69%
     - 51.01% (50.66% without the spares)
   * - SLVT share
     - 18.5%
     - 18.1% of all cells, 18.5% of the design's
   * - route violations, detailed route / ECO
     - 0 / 0
     - 0 / 0
   * - detailed route / ECO stage (minutes)
     - 128.1 / 115.4
     - 120.3 / 102.6

By group, setup at SS for the grade moved by -10.4 to +27.2 ps against release 1.1's: the read
path +84.7 (+57.5), fabric request and return +34.1 (+7.1), the sequencer +9.7 (+20.1), the
generators +54.2 (+62.4), the pending table, staging and write scheduler +48.2 (+58.3), the ring
node and crossings +359.9 (+334.4). Hold at FF stays at +8.8 ps or more in every group.

The flow's clock check found 3 tree buffer inputs over 60 ps at TT, the worst 183.2 ps on
``clkbuf_far_39/A``, 25.6 um from its driver in the sequencer's gated branch (release 1.1: 4, worst
93.8 ps). Signoff judges the clock sinks, which stay under 45.3 ps. The spares neither moved nor
changed: every later stage left them as placed (``spares/placed`` on the final database below).

Project checks
--------------

``make signoff-checks FLOW_SPARES=1`` on the final layout:

* scan: every chain shifts (``SCAN PASS``) and captures (``CAPTURE PASS``, 152 tied flops left out),
  ``PASS scan coverage: 7724 of 7876 flops on 8 chains, 152 left off with their clock tied low``,
  and each bad netlist fails as before;
* ``PASS clock gating: every ungated group has an accepted reason, 152 flops with their clock tied
  low left out``;
* ``check_vt: pass build/flow/6_final.v: SLVT 18.1% of 51249 instances``, and the SLVT-heavy bad
  input fails;
* the floorplan check on ``6_final.odb``::

    PASS scan/coverage: 0 of 7876 scan flops in no chain; 152 passed by with their clock tied low by a TIELO
    PASS spares/groups: 38 of 38 groups complete, 1102 spare cells ...
    PASS spares/reach: 0 of 50147 cells with a signal pin beyond 25.0 um of the 38 groups' centres; farthest output6558, 24.58 um from spare_31
    PASS spares/placed: 1102 spares recorded, 1102 present; none moved, resized, missing, unfixed or unrecorded
    PASS spares/isolated: 0 spare pins on a clock net or a scan chain, of 1102 spares with 152 flops

* ``check-handoff``: the views of the spare layout pass, and each bad input fails on its own check.
  The scan description lists the 152 tied flops apart (``clock_tied`` records); the other views
  differ from release 1.1's as the layout does.

``signoff-checks: all passed`` (13:11, 36 minutes).

``make report-spares`` on the final database::

    50147 standard cells with a signal pin; farthest from a group's centre 24.58 um
    groups within 25 um of a cell: least 1, median 2, mean 1.69; a group holds 24 gates and 4 flops
      cells by count: 1: 20794, 2: 24106, 3: 5204, 4: 43
    groups within 40 um of a cell: least 1, median 4, mean 3.87; a group holds 24 gates and 4 flops
      cells by count: 1: 378, 2: 4118, 3: 14987, 4: 16152, 5: 11354, 6: 2882, 7: 276

``runs/tge_spares_route.png`` is the routed layout from this build's GDS.

Sign-off
--------

Both whole runs, against the spare layout's own views::

    SIGNOFF PASS tge: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS tge_1g1: 30 passed; not applicable: frozen, antenna, levels, faults

``rebuilt`` passed 15 of 15 in each, and ``record`` 21 of 21 against release 1.1's
runs/signoff.csv, which this run did not renew. Figures from each run's report.json, against release
1.1's release run (runs/release_1_1.rst):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - with spares
   * - tge_1g1 setup in func at SS / TT / FF (ps)
     - +20.1 / +128.9 / +178.8
     - +9.7 / +132.2 / +182.2
   * - tge setup in func at SS / TT / FF (ps)
     - +76.3 / +169.9 / +219.8
     - +81.5 / +173.2 / +223.2
   * - hold at FF, func / shift (ps)
     - +7.2 / +7.7
     - +8.2 / +8.8
   * - setup in shift at SS (ps)
     - +457.0
     - +460.7
   * - port registers at SS, from the mean arrival (bar 45.45 ps for the grade, 50 for tge)
     - 42.15 ps
     - 41.77 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 38.4 ps
     - 39.3 ps
   * - static IR drop, tge_1g1 / tge (limit 3%)
     - 2.05% / 1.88%
     - 1.95% / 1.79%
   * - power on the workload at TT, tge_1g1 / tge (estimates)
     - 92.6 / 85.1 mW
     - 92.7 / 85.1 mW
   * - cells / cell area (signoff placement)
     - 50,171 / 7,262.8 um²
     - 51,249 / 7,385.6 um² (1,102 spares, 134.6 um²)
   * - utilization of the core (signoff placement)
     - 51.25%
     - 51.57%
   * - wire / vias
     - 547,719 um / 618,399
     - 546,490 um / 624,531
   * - router violations, DRC
     - 0, 0
     - 0, 0

The grade keeps 9.7 ps of setup at SS, 10.4 ps less than release 1.1, on the sequencer's column
limit. Hold gave nothing away: +8.2 ps at FF against +7.2. The other figures moved by under 5 ps,
0.1 point of IR drop and 0.32 point of utilization. Still open for release 1.2: the committed views
and runs/signoff.csv of this layout, ``FLOW_SPARES=1`` as the default, and the release run from an
empty build folder.

