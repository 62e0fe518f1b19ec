Release 1.0
===========

Release 1.0 is the commit that adds this record. It adds to 2d67a8c only this record and text in
the README, ``doc/`` and ``runs/``, which no build step reads, so every stage input equals that of
the release run below in content.

The release run
---------------

A clean clone of 7222900 (``git clone``, a checkout folder of its own whose ``build/`` links to an
empty folder under ``/var/cache``), at 8 threads (the default)::

    make -j2 signoff SIGNOFF_FLAGS=--release

With ``--release`` the whole run's signoff run is the release run: the release bars apply, ``lock``
compares the limits with the lock beside the checkout, ``record`` compares the figures with
``runs/signoff.csv`` (the sixth run's), and ``rebuilt`` compares the committed ``views/`` (the sixth
run's, copied after that run's ``make check-handoff``) with the views that this build wrote.

First part, at 7222900, 18:40 to 22:40 UTC
  Synthesis through the ECO, fill, the final report and the GDS stream, from the empty build folder:
  detailed route 102.7 minutes, ECO 93.9 minutes (its route 85.9), peak 29.6 GB. The GDS stream
  then wrote a GDS without vias: 129.6 MB in the sixth run, 109.5 MB here, with thousands of
  warnings such as ``Cannot determine routing layers for via: VIA23_1_3_36_36`` and ``Invalid via
  name: VIA45``. ``flow/scripts/gds.py`` gave KLayout the LEF paths relative to the build folder's
  path as given (``/work/.../build/flow``), and KLayout and the system resolve them from the DEF's
  real folder. This checkout's ``build/`` linked to a folder one level deeper than itself, so every
  path missed its LEF; in the checkouts of the earlier runs the two depths happened to be equal. The
  run was stopped in ``make signoff-checks``, before its signoff run, since its GDS could not pass.

Fix, 2d67a8c
  ``flow/scripts/def_paths.py`` counts the LEF paths from the DEF's real folder and stops the stream
  unless each reaches its file from there; ``make test-flow`` (in CI) builds a checkout whose
  ``build/`` links to a deeper folder and sees the old count fail. The streamed GDS is 129,637,592
  bytes, as in the sixth run.

Second part, at 2d67a8c, 22:42 to 23:31 UTC
  The clone was moved to 2d67a8c (``git pull``) and the same command run again in the same build
  folder. The flow's stage keys hash their inputs' content: only the final stage's inputs changed
  (``gds.py``, ``def_paths.py``), so make redid fill, the final report and the GDS stream (4.3
  minutes), then every project check and the signoff run. Nothing before the final stage was
  built again.

The stages through the ECO come from 7222900, whose files for those stages equal 2d67a8c's in
content (``git diff 7222900 2d67a8c`` touches only the GDS stream, its helper and test, the final
stage's input list in ``flow.mk``, the Makefile's CI target and the README). A whole run takes
about 5.5 hours, and none was made from an empty build folder after the fix.

The signoff run, with ``--release``, ended::

    SIGNOFF PASS tge: 30 passed; not applicable: frozen, antenna, levels, faults

``lock`` passed (2 of 2 items: the locked limits file unchanged and included), ``rebuilt`` 11 of 11
(the LEF, pin order, scan description and both SDCs equal to the committed ones, the six Liberty
files with 0 entries differing), ``record`` 21 of 21 (every figure of ``runs/signoff.csv`` measured
again within its tolerance), ``drc`` 3 of 3 (0 wires, vias or pins of the database missing from the
GDS, 258 rules of the deck run), ``lvs`` 7 of 7. The four checks not applicable: nothing is frozen,
the kit has no antenna rules, no macro is a hardened block, and no ``[[fault]]`` is listed.

Repeat of the sixth run
-----------------------

Every stage log of the release run equals the sixth run's (runs/closure_fifth.rst, another clone
and checkout folder) line for line, once run times, memory and the checkout folder's path are set
aside: scan insertion, floorplan, grid, global placement, chains, repair, the tree and its repair,
the macro clocks, global route and both clock repairs, detailed route (violations 19,578, 3,145,
2,439, 91, 14, 14, 0), the ECO's extraction and the ECO (the same 22 load pins behind
``eco_slew_split_1``, 35 changed instances, 13,453 nets rerouted, violations 18,055, 2,453, 1,962,
25, 2, 2, 0; after it +18.0 ps setup, +9.6 ps hold, no slew violation), the clock-slew report after
it, fill, the final report and, after the fix, the GDS stream. Only the synthesis log differs, in
its run times and in the order in which ``make -j2`` interleaved its lines; the synthesized
netlists are equal once the folder's path in their source attributes is replaced. The ECO, which no
run before had repeated, repeats. Its route took 85.9 minutes here and 114.3 in the sixth run.

The sign-off report (``report.json``) of the release run holds 106 figures; 105 equal the sixth
run's to the last digit, and the one that differs is the RTL simulation's run time (22.7 s against
28.4 s). The sixth run's views, committed under ``views/``, equal this build's (``rebuilt``).

Figures beside the README's table
---------------------------------

Every figure of the README's table that comes from the sixth run is measured again here with the
same value, so the table names both runs:

.. list-table::
   :header-rows: 1

   * - figure
     - README (sixth run)
     - release run
   * - setup slack, func, SS / TT / FF
     - +18.0 / +151.7 / +197.3 ps
     - +17.995 / +151.659 / +197.289 ps (the same)
   * - hold slack, FF / TT / SS
     - +9.6 / +19.2 / +28.3 ps
     - +9.592 / +19.217 / +28.261 ps (the same)
   * - gather, reads, read latency (workload)
     - 32.00 B/cycle, 128.00 B/cycle, 4 cycles
     - 32, 128, 4
   * - cells, cell area, utilization
     - 47,913, 6,878.4 um², 49.70%
     - 47,913, 6,878.41 um², 49.70% (flow report)
   * - SLVT share
     - 21.1%
     - 21.1% (L 15,733, R 22,071, SL 10,109)
   * - port registers, core_clk at SS
     - 39.2 ps, 0 of 1,426 over
     - 39.2 ps, 0 of 1,426 over
   * - clock-pin slew at TT
     - 34.8 ps, 0 of 7,320 over
     - 34.79 ps, 0 of 7,320 over
   * - power on the workload, TT
     - 84.6 mW
     - 84.63 mW
   * - static IR drop
     - 2.08% VDD, 1.81% VSS
     - 2.0757% VDD, 1.8143% VSS
   * - DRC, LVS, router violations
     - 0 (258 rules), clean, 0
     - 0 (258 rules), clean (0 shorts, 0 of 49,320 nets open, 1,461 ports labelled), 0
   * - wire length
     - 511,271 um (runs/signoff.csv)
     - 511,270.652 um
   * - coverage, mutants
     - 99.80% lines, 99.76% branches; 30 of 30, 20 of 20
     - the same

Figures through the macros rest on their typical-only views and are estimates.

Project checks
--------------

``make signoff-checks`` in the second part: all passed. Scan shift through all 8 chains with 0
mismatches (seven core chains of 1,019 or 1,020 flops and the ring_clk chain of 184), and its bad
input failing on chain 3 alone; load-capture-unload, 64 patterns, 468,480 unload bits, 0
mismatches; 7,320 of 7,320 flops on chains; clock gating with every ungated group's reason; the
four-state reset simulation on the final netlist; SLVT 21.1% (the bad input at 75.0% failing); the
withdrawn macro; the floorplan on the final database; and ``make check-handoff`` on this layout,
``check_views: 0 failures``, with each of its bad inputs failing on its own checks.

CI
--

``.ci/run`` in a clean clone of 2d67a8c with an empty HOME and a bare environment (``env -i``)
passed, rc 0, in 15 minutes; the landing CI of 7222900 passed in 1,019 s.
The commit of this record changes no file that CI or a build step reads; its landing CI runs on
it.

Open items
----------

``signoff/pending`` is empty.

- The release run is one build from an empty build folder whose final stage was built again after
  the GDS stream's fix (above); no uninterrupted run from an empty build folder was made at
  2d67a8c or later.
- The ECO routes about a quarter of the nets again (13,453), 85.9 minutes here: slow for late
  fixes (doc/integration.rst, Known weaknesses).
- Figures through the 22 macros rest on typical-only views and are estimates; LVS is by
  connectivity only; the other known weaknesses are listed in doc/integration.rst.
