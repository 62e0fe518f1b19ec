Runs
====

One row for each flow run that decided something. Setup and hold are at SS (0.63 V, 100 C) in
``func`` with 5% OCV and 30 ps setup uncertainty, from ``build/flow/reports/3_place_*.rpt``, unless
the row names sign-off;
figures through the macros rest on typical-only views and are estimates. Overflow is from a global
route of the placed design, and DRC counts appear once the design is routed.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS / TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - utilization
   * - `place_first <place_first.rst>`_
     - 963809b
     - placement, ideal clocks
     - 0 / 0 (worst +29.5)
     - +18.5
     - 0
     - not routed
     - 6,453.5
     - 48.60%
   * - `place_accept <place_accept.rst>`_
     - 019c7e4
     - placement, ideal clocks
     - 0 / 0 (worst +66.4)
     - +18.4
     - 0
     - not routed
     - 6,446.6
     - 48.58%
   * - `route_first <route_first.rst>`_
     - bed5f8e
     - routed, filled, GDS
     - +7.8 / 0 (extracted, SS)
     - -8.0 (FF)
     - 0
     - 0 (router)
     - 7,391.2
     - 51.02%
   * - `pdn_stacks <pdn_stacks.rst>`_
     - 99b5856
     - global route
     - +14.3 / 0
     - -2.3
     - 0
     - not routed
     - not read
     - not read
   * - `eco_first <eco_first.rst>`_
     - (this record)
     - ECO detailed route, unfinished
     - +7.8 before
     - -7.95 before, +10.1 after repair (estimate)
     - n/a
     - 2,299 after ECO iteration 0
     - not read
     - not read
   * - `route_second <route_second.rst>`_
     - abe051b (whole sign-off), 099f3e2 (again with the pending rows renewed)
     - routed, ECO, filled, GDS, whole sign-off
     - +3.2 / 0 (sign-off, SS)
     - +3.8 (sign-off, FF)
     - 0
     - 0 (sign-off drc)
     - 7,421.7
     - 51.66%
   * - `closure_first <closure_first.rst>`_
     - b3c5df6
     - global route
     - -8.9 / -139.5 (port timing on ``fab_req_ready``, before the ECO)
     - +11.5
     - 0
     - not routed
     - not recorded
     - 48.64% placed
   * - `closure_second <closure_second.rst>`_
     - 3eb6ce4, 4756ab7
     - detailed route; ECO stopped on DRT-1231 (retried at 401e3bd)
     - +10.4 / 0 at global route; -15.3 extracted before the ECO
     - +14.6 at global route; +3.1 extracted before the ECO
     - 0
     - 0 after detailed route
     - 6,295.1 placed
     - 48.19% placed
   * - `closure_third <closure_third.rst>`_
     - abc1307 (to detailed route), 52f5668 (ECO onward), d6f54c3 (signoff run)
     - routed, ECO, filled, GDS, whole sign-off: SIGNOFF PASS
     - +3.7 / 0 (sign-off, SS)
     - +9.9 (sign-off, FF)
     - 0
     - 0 (sign-off drc)
     - 6,880.9
     - 49.70%
   * - `closure_fourth <closure_fourth.rst>`_
     - 115443e
     - routed, ECO, filled, GDS, whole sign-off: SIGNOFF FAIL, electrical (22 load pins over the
       slew limit)
     - +17.6 / 0 (sign-off, SS)
     - +9.7 (sign-off, FF)
     - 0
     - 0 (sign-off drc)
     - 6,878.3
     - 49.70%
   * - `closure_fifth <closure_fifth.rst>`_
     - 520ea0c
     - routed, ECO, filled, GDS, whole sign-off: SIGNOFF PASS
     - +18.0 / 0 (sign-off, SS)
     - +9.6 (sign-off, FF)
     - 0
     - 0 (sign-off drc)
     - 6,878.4
     - 49.70%
   * - `release_1_0 <release_1_0.rst>`_
     - 7222900, final stage at 2d67a8c
     - routed, ECO, filled, GDS, whole sign-off with ``--release``: SIGNOFF PASS, every figure of
       closure_fifth again
     - +18.0 / 0 (sign-off, SS)
     - +9.6 (sign-off, FF)
     - 0
     - 0 (sign-off drc)
     - 6,878.4
     - 49.70%

   * - `grade_measure <grade_measure.rst>`_
     - 3157fc9 (release 1.0, rebuilt), timed under tge_1g1
     - detailed route, before the ECO; sign-off timing at 909 ps
     - -74.5 / -1,043 (sign-off, SS, 909 ps); +16.5 / 0 at 1,000 ps
     - +2.4 (sign-off, FF)
     - 0
     - 0 (router)
     - 6,876.1 at global route
     - not read
   * - `grade_flow <grade_flow.rst>`_
     - 6aa9c71
     - global route, every stage at 909 ps, release 1.0 RTL
     - +11.4 / 0 (global route, 909 ps)
     - +11.2
     - 0
     - not routed
     - 6,913.1
     - not read
   * - `grade_rtl <grade_rtl.rst>`_
     - aaf8ffe
     - global route, every stage at 909 ps, RTL changed for the grade
     - +8.2 / 0 (global route, 909 ps)
     - +8.4
     - 0
     - not routed
     - 7,260.2
     - not read
   * - `grade_layout <grade_layout.rst>`_
     - 5182155 (RTL of 337b61f)
     - routed, ECO, filled, GDS; sign-off of both grades
     - +17.6 / 0 (sign-off, SS, 909 ps); +77.1 at 1,000 ps
     - +6.5 (sign-off, FF)
     - 0
     - 0 (router and sign-off)
     - 7,262.7
     - 50.69%
   * - `grade_eco <grade_eco.rst>`_
     - 2ffb710 (RTL of 337b61f)
     - grade_layout's detailed route; ECO with the late-register step, fill, GDS; sign-off of both
       grades
     - +20.1 / 0 (sign-off, SS, 909 ps); +76.3 at 1,000 ps
     - +7.2 (sign-off, FF)
     - 0
     - 0 (router and sign-off)
     - 7,262.8
     - 50.69%
   * - `release_1_1 <release_1_1.rst>`_
     - d63db08, from an empty build folder, uninterrupted
     - routed, ECO, filled, GDS, whole sign-off of both grades with ``--release``: SIGNOFF PASS for both,
       every stage log of grade_eco's build again
     - +20.1 / 0 (sign-off, SS, 909 ps); +76.3 at 1,000 ps
     - +7.2 (sign-off, FF)
     - 0
     - 0 (router and sign-off)
     - 7,262.8
     - 50.69%

Other records: `repeatability <repeatability.rst>`_ (why two runs gave different layouts, and the
fixes), `rtl_freeze <rtl_freeze.rst>`_ (the RTL freeze and its outline), `pdn_stacks
<pdn_stacks.rst>`_ (the missing via stacks). ``signoff.csv`` holds the main figures of the whole
sign-off of grade_eco for both configurations (``tge`` and ``tge_1g1``), written by ``signoff run
... --record`` on that layout.
