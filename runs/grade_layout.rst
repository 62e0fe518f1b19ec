The grade's RTL through the whole run
=====================================

The RTL of runs/grade_rtl.rst (last changed in 337b61f; every stage input of the flow as at 5182155,
which the stage keys confirm) taken from its global route on through detailed route, the ECO, fill,
the final report and the GDS, at 8 threads, in the build folder of that record (stages through
global route from there, every later stage new). Then the hand-off views and the signoff run of both
configurations on the final layout. Figures through the macros rest on the typical-only SRAM views
and are estimates.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps, SS, 909 ps)
     - hold (ps, FF)
     - notes
   * - global route, after repair
     - +13.6
     - -14.5
     - global-route parasitics; the hold miss on ``g_agen[2]`` select_tap -> move_tap, left after
       the second round of design repair, 98 ps of skew between the two flops
   * - detailed route
     - not timed
     - not timed
     - violations 21,048, 2,982, 2,355, 83, 30, 6, 5, 5, 10, 0; 128 minutes, peak 25.7 GB
   * - ECO, before
     - +9.6
     - -9.4
     - the flow's extraction, both corners; 7 slew misses; 19 port registers beyond 45 ps of the
       mean arrival at SS (-49.7 to +48.9 ps)
   * - ECO, after
     - +17.6
     - +6.9
     - 23 delay buffers ahead of clock leaves, 15 slew buffers, 19 hold buffers, 18 buffers of the
       second design repair, two nets split; 307 new, resized or moved instances and 15,430 nets
       routed again (13,315 of them only because they reach a pin with an M2 shape); route
       violations 20,580, 2,355, 1,983, 41, 0; the whole stage 132.6 minutes, peak 27.7 GB
   * - final
     - +17.6
     - +6.9
     - 50,170 cells, 7,262.7 um2, utilization 50.69%; SLVT 18.5% (9,290), LVT 33.2%, RVT 48.3%

The global-route hold miss was left to the ECO, which repairs hold on the extracted layout with a
margin of 10 ps: it fell to -9.4 ps after detailed route, and the ECO's hold buffers cleared it.

Sign-off
--------

Both configurations were run on the final layout with ``--record`` (``signoff run
signoff/tge.toml --record -j 5`` and the same for ``signoff/tge_1g1.toml``, side by side, while
``make handoff`` wrote the views). The committed views were still release 1.0's then, and
``tb/pending`` still held the rows of the grade's slack and of both records, so the verdict lines
read::

    SIGNOFF FAIL tge (not signed off): 28 passed; failed: record; open: rebuilt; not applicable: frozen, antenna, levels, faults
    SIGNOFF FAIL tge_1g1 (not signed off): 26 passed; failed: slack, clocks, record; open: rebuilt; not applicable: frozen, antenna, levels, faults

``record`` and the grade's ``slack`` failed only with "nothing fails under the pending row ...:
remove the row": both runs wrote their figures to ``runs/signoff.csv``, and the grade's slack passed
every item. Those rows are removed. ``rebuilt`` compared release 1.0's views; the views of this
build were then checked (``flow/check_views.py`` on ``build/handoff``, 0 failures; the bad inputs of
``check-handoff`` were not run on this build, they were run on release 1.0's routed database for
the grade's views) and copied into ``views/``, after which ``signoff run signoff/tge.toml --only
rebuilt`` passed 15 of 15 pairs. No whole run has been made since, so neither verdict line above is
a pass; ``tge`` failed nothing but the stale record row.

The one real miss is the grade's port-register skew: ``port_skew/func/SS/core_clk`` 48.6 ps against
the grade's 45.45 ps (5% of 909 ps), one of 1,426 port registers,
``u_gather/u_descriptor/g_sequencer[1].u_pixel_seq/remaining[15]`` at 488.9 ps against a mean of
440.3 ps. The same register passes ``tge``'s 50 ps. The ECO found it (+48.9 ps before the ECO) but
only delays the leaves of port registers that are clocked early; it has no step for a late one. It
stays in ``tb/pending`` as ``tge_1g1:clocks:port_skew/func/SS/core_clk``.

.. list-table::
   :header-rows: 1

   * - figure
     - tge (1.0 GHz)
     - tge_1g1 (909 ps)
   * - setup, func at SS
     - +77.1 ps (``fab_req_ready`` -> skid ``tail_valid``)
     - +17.6 ps (``size_w[21]`` -> sequencer ``column_limit[15]``)
   * - setup, func at TT and FF
     - +171.5, +221.6 ps
     - not read for this record
   * - hold, func at FF
     - +6.5 ps (``fab_ret_data[104]`` -> tracker ``stg_wdata[104]``)
     - +6.5 ps, the same path
   * - hold, shift at FF
     - not read for this record
     - +7.9 ps
   * - port-register skew at SS
     - 48.6 ps (limit 50), 0 of 1,426 over
     - 48.6 ps (limit 45.45), 1 of 1,426 over
   * - clock-pin slew at TT
     - 38.5 ps, 0 of 7,724 pins over 60
     - the same
   * - power on the workload at TT
     - 85.1 mW (macros 72.6)
     - 92.6 mW
   * - static IR drop
     - 1.88% VDD, 1.61% VSS
     - 2.05% VDD, 1.76% VSS
   * - bench
     - 16 of 16; 32 B a cycle of gather, 128 B a cycle of reads, read latency 4
     - the same
   * - DRC, LVS, equivalence, gate-level simulation, crossings, mutants, coverage
     - pass
     - pass

Figures through the macros rest on the typical-only SRAM views and are estimates.

Setup at SS by group, from sign-off's endpoint slacks (``flow/scripts/slack_groups.py`` on
``timing/func/SS/sta.tsv``), in ps; release 1.0's layout under the grade from
runs/grade_measure.rst:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.0 layout, 909 ps
     - this layout, 909 ps
     - this layout, 1,000 ps
   * - read path
     - +46.3
     - +56.7
     - +147.7
   * - fabric request and return
     - -45.8
     - +36.1
     - +77.1
   * - descriptor and pixel sequencer
     - -74.5
     - +17.6
     - +108.6
   * - generators and stride loop
     - +11.3
     - +65.2
     - +156.2
   * - pending table, staging and write scheduler
     - -36.3
     - +57.4
     - +148.4
   * - ring node, register bridge and crossings
     - +368.1
     - +291.1
     - +346.1

No group fails at 909 ps. The worst path of the grade is now a descriptor path that the RTL work
did not touch, the write of a tile size into the sequencer's column limit; the sequencer's setup
step, the return tag into the clock-gate enables and the generators, which limited release 1.0,
have 36 to 65 ps. The worst ``tge`` path is the ``fab_req_ready`` port path into the skid.

The project's own checks
-----------------------

Run on this layout after the signoff runs, each by its make target or script as ``make
signoff-checks`` calls it: ``check-scan`` (8 chains of 1,077 to 1,078 flops and one of 184 shift
with 0 mismatches; load-capture-unload, 64 patterns, 494,336 unload bits, 0 mismatches; every one of
7,724 flops on a chain; each bad netlist failed), ``check-clock-gating`` (every ungated group has
its reason; its bad input failed), the four-state reset simulation of ``6_final.v`` (passed),
``flow/check_vt.py`` (18.5% SLVT) and ``check-floorplan`` on ``6_final.odb`` (all passed). Not run on
this build: the clock-slew fault and the bad inputs of ``check-handoff`` (those ran on release 1.0's
routed database, with the grade's views).

Found in the grade's run
------------------------

The grade's mutants check caught 29 of 30 (``tge``'s, on the same draw, 30 of 30): the survivor is
the tracker's ``ret_valid`` stuck at 0 in the stale decision of tag 6
(rtl/tge_fabric_tracker.sv:143). Branch coverage is 98.80% there (99.76% for ``tge``), with the
branches at rtl/tge_agen.sv:128 to 131 not taken at 909 ps. The bench's cycle timing at 909 ps
differs from that at 1 ns; why these are reached at one period and not at the other was not traced.
No better test has been written for the survivor yet; it stays listed.
