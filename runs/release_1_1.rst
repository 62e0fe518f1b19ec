Release 1.1
===========

Release 1.1 is the commit that adds this record. It adds to d63db08 only this record and text in
the README, ``doc/`` and ``runs/``, which no build step reads, so every stage input equals that of
the release run below in content. One layout signs off two grades: ``tge`` at 1.0 GHz and the
speed grade ``tge_1g1`` at 909 ps (1.1 GHz).

The release run
---------------

A clean clone of d63db08 (``git clone``, a checkout folder of its own whose ``build/`` links to an
empty folder under ``/var/cache``), at the default thread counts (8 for every stage, 11 for the
ECO), once and uninterrupted, from 01:22 to 07:28 UTC::

    make -j2 signoff SIGNOFF_FLAGS=--release

It built the layout from the RTL to the GDS, ran the project's checks (``make signoff-checks``,
with ``check-handoff`` beside them) and then both signoff runs side by side, each with
``--release``: the release bars apply, ``lock`` compares the limits with the lock beside the
checkout, ``record`` compares the figures with ``runs/signoff.csv``, and ``rebuilt`` compares the
committed ``views/`` with the views that this build wrote. make exited with status 0 after 21,940 s
(6 h 6 min). The two verdict lines::

    SIGNOFF PASS tge: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS tge_1g1: 30 passed; not applicable: frozen, antenna, levels, faults

In each configuration ``lock`` passed 3 of 3 items (0 of 48 locked files missing or changed, no
pending row off the locked list, the locked limits file included), ``rebuilt`` 15 of 15 (the LEF,
pin order, scan description, the three SDCs and the nine Liberty files equal to the committed
views), ``record`` 21 of 21 (every figure of ``runs/signoff.csv`` measured again within its
tolerance), ``drc`` 3 of 3 (0 wires, vias or pins of the database missing from the GDS, 258 rules
of the deck run, 0 violations) and ``lvs`` 7 of 7. The four checks not applicable: nothing is
frozen, the kit has no antenna rules, no macro is a hardened block, and no ``[[fault]]`` is listed.
With ``--release`` only the locked bench counts for mutants and coverage (the extra bench of
``tests/bench`` does not): ``tge`` caught 30 of 30 mutants and 20 of 20 in control logic, and
covered 99.80% of lines and 99.76% of branches (not reached: rtl/tge_descriptor.sv:198 to 201);
``tge_1g1`` caught 29 of 30 (96.7%, bar 85%) and 20 of 20, and covered 99.80% of lines and 98.80%
of branches (rtl/tge_agen.sv:128 to 131 and the descriptor's lines not reached).

Stage times, in minutes, against runs/grade_eco.rst's build (the same stage inputs; its stages
through detailed route were made in runs/grade_layout.rst's folder, its ECO at 11 threads):

.. list-table::
   :header-rows: 1

   * - stage
     - release run
     - grade_eco's build
   * - synthesis to the tree's clock-slew step
     - about 14.5 (synthesis about 1.5)
     - 10.9 without synthesis (runs/grade_layout.rst's folder)
   * - global route and its two clock steps
     - 21.4
     - 18.9 (runs/grade_layout.rst's folder)
   * - detailed route (8 threads)
     - 148.2 (route 142.6, peak 26.2 GB)
     - 128.1
   * - ECO (11 threads)
     - 112.2 (route 103.9, peak 30.1 GB)
     - 115.4 (route 106.2)
   * - clock-slew report, fill, final report, GDS
     - 5.8
     - 6.6
   * - project checks
     - 32.8 (``check-handoff`` the longest)
     - about 20
   * - both signoff runs, side by side
     - 29.8
     - about 45

The CI rehearsal below shared the machine for the first 24 minutes.

Repeat of runs/grade_eco.rst's build
------------------------------------

Every stage log of the release run equals that build's line for line, once run times, memory and
the checkout folder's path are set aside (``diff`` after removing those lines): scan insertion,
floorplan, grid, global placement, chains, both repairs, the tree and its repair, the macro clocks,
global route and both clock steps, detailed route (violations 21,048, 2,982, 2,355, 83, 30, 6, 5,
5, 10, 0), the ECO's extraction and the ECO at 11 threads (the same late port register moved, 308
new, resized or moved instances, 15,439 nets routed again, violations 20,951, 2,486, 2,081, 51, 6,
2, 2, 0; after it +20.1 ps setup and +7.1 ps hold, no slew or capacitance violation), the
clock-slew report, fill, the final report and the GDS stream. Only the synthesis log differs, in
run times and in the order in which ``make -j2`` interleaved its lines; the synthesized netlists
are equal once the folder's path is replaced. The two GDS files are 132,907,522 bytes each and
differ only in 213 time stamps (the library's and the structures' creation dates): of 12,584,400
records, no other differs. The ECO at 11 threads, which had run once, repeats.

The sign-off report (``report.json``) of each configuration holds 106 figures. Against the
whole runs of runs/grade_eco.rst's build (without ``--release``), 103 of ``tge``'s and 102 of
``tge_1g1``'s are equal to the last digit. The others are the RTL simulation's run time (22.9 s
against 25.7 s for ``tge``, 27.5 s against 27.9 s for the grade) and the figures that the extra
bench raised there and does not raise at a release: lines 99.80% and branches 99.76% for ``tge``
(100% and 100% with it), and lines 99.80%, branches 98.80% and mutants 96.7% for the grade (100%,
100% and 100% with it).

Figures
-------

Figures through the macros rest on the typical-only SRAM views and are estimates. Both
configurations judge the same layout.

.. list-table::
   :header-rows: 1

   * - figure
     - tge (1.0 GHz)
     - tge_1g1 (909 ps)
   * - setup in func, SS / TT / FF
     - +76.3 / +169.9 / +219.8 ps
     - +20.1 / +128.9 / +178.8 ps
   * - setup in shift, SS
     - +457.0 ps
     - +457.0 ps
   * - hold, FF (func / shift), TT, SS
     - +7.2 / +7.7, +11.2, +12.9 ps
     - the same
   * - gather, reads, read latency (workload)
     - 32 B/cycle, 128 B/cycle, 4 cycles
     - the same
   * - cells, cell area
     - 50,171 placed, 7,262.8 um²; 38,821 logic cells, buffers and ties aside
     - the same
   * - port registers at SS, core_clk
     - 42.15 ps (limit 50), 0 of 1,426 over
     - 42.15 ps (limit 45.45), 0 of 1,426 over
   * - clock-pin slew at TT
     - 38.4 ps, 0 of 7,724 pins over 60
     - the same
   * - power on the workload at TT
     - 85.1 mW
     - 92.6 mW
   * - static IR drop
     - 1.88% VDD, 1.61% VSS
     - 2.05% VDD, 1.75% VSS
   * - wire length, vias
     - 547,719 um, 618,399
     - the same
   * - DRC, LVS, router violations
     - 0 (258 rules), clean (0 shorts, 0 of 51,553 nets open, 1,461 ports labelled), 0
     - the same

Project checks
--------------

``make signoff-checks``: all passed, from 06:25 to 06:58 UTC. Scan shift through all 8 chains with
0 mismatches (seven core chains of 1,077 or 1,078 flops and the ring_clk chain of 184), and its bad
input failing on chain 3 alone; load-capture-unload, 64 patterns, 494,336 unload bits, 0
mismatches; 7,724 of 7,724 flops on chains; clock gating, 6,598 of 7,724 flops (85.4%) and 28 of 28
macro clock pins behind a gate, every ungated group with its reason; the four-state reset
simulation on the final netlist; SLVT 18.5% of 50,171 instances (9,290; the bad input at 75.0%
failing); no withdrawn macro in the synthesized and final netlists or the GDS; the floorplan check
on the final database; and ``make check-handoff``, beside the others, ``check_views: 0 failures``,
with each bad input failing on its own check.

CI
--

``.ci/run`` in a clean clone of d63db08 with an empty HOME and a bare environment (``env -i``),
started beside the release run, passed: rc 0 in 1,417 s. The commit of this record changes no file
that CI or a build step reads; its landing CI runs on it.

Open items
----------

``signoff/pending`` does not exist; ``tb/pending`` holds one row of the project's own
(``bench_core_reset_length``: at 909 ps the locked bench's 40-cycle core reset is 36.4 ns, under
the 44 cycles that the interface requires; the extra bench tests 45 cycles, but does not count at a
release). The locked bench alone catches 29 of 30 mutants and covers 98.8% of branches at 909 ps,
above the bars. The ECO's route is about as long as the detailed route. Figures through the 22
macros are estimates, and LVS is by connectivity only; the other known weaknesses are listed in
doc/integration.rst.
