The flow at 909 ps, release 1.0 RTL, to global route
=====================================================

The first attempt at the grade changed no RTL. Every stage of the flow read the grade's func SDC
(``flow_sdc`` in ``flow/settings.tcl``, 6aa9c71) from synthesis on, so that synthesis, placement
repair, the tree's repair and the global-route repair all worked against 909 ps, and the run stopped
after global route. 4 threads, from an empty build folder.

After global route and its repair the flow's own session reads::

    after repair
    worst slack max 11.39
    worst slack min 11.15
    tns max 0.00

against -44.7 ps before the repair. The worst paths are the fabric's: the tracker's return tag into
the arrival queue (+11.4 ps) and ``fab_req_ready`` into the request skid's head address (+12.1 to
+13.2 ps on four bits). Overflow is 0, and 48,381 cells take 6,913.1 um2 with 20.9% SLVT, against
47,888, 6,876.1 um2 and 21.1% for release 1.0 at the same stage, so the tighter repair costs little
area.

Setup by group on the same database (placement-estimate parasitics with the built tree, SS, in ps),
beside release 1.0 timed under the grade at the same stage. This table was made before
``report_groups.tcl`` counted the clock-gate enables among its endpoints, so both columns leave
those paths out (runs/grade_measure.rst has release 1.0 with them). The flow's own figure of +11.4
ps includes them.

.. list-table::
   :header-rows: 1

   * - group
     - release 1.0 layout
     - flow at 909 ps
   * - read path
     - +108.7
     - +87.3
   * - fabric request and return
     - -2.0
     - +22.9
   * - descriptor and pixel sequencer
     - +41.5
     - +64.1
   * - generators and stride loop
     - +61.3
     - +95.9
   * - pending table, staging and write scheduler
     - +46.5
     - +94.5

On release 1.0 the flow's global route read +15.9 ps at 1.0 GHz and sign-off +18.0 ps on the final
layout. The margin at the grade is now +11.4 ps at global route, with the port path of
``fab_req_ready`` and the sequencer's setup step still the limits, so the RTL work on those paths
went ahead. This run was not routed in detail. Its figures rest on the typical-only SRAM views and
are estimates.
