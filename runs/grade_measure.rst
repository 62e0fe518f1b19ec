Release 1.0 under the 1.1 GHz grade
===================================

Before any change for the grade we timed release 1.0's layout under the grade's constraints
(``flow/constraints/tge_1g1_func.sdc``: 909 ps, 364 ps outside on ``sh_``, 500 ps on ``fab_``).
The layout was built again from an empty build folder of a clean clone of release 1.0 (3157fc9, 8
threads, ``make final``), which repeats the release run's stages, and each stage's database was
timed as it appeared. This record is the reason for the RTL changes of the grade.

Final layout, sign-off timing
-----------------------------

The routed database of the rebuild (``5_route.odb``, detailed route with 0 violations, before the
ECO) was timed by sign-off, once under the grade and once under ``tge``, each with a configuration
that names that database in place of the final one (not committed)::

    signoff run ... --only timing    (tge_1g1)
    figures: period_ns=0.909 setup_slack_ns=-0.074501 hold_slack_ns=0.002393
    fail setup/func/SS: -0.074501 ns, u_gather/u_descriptor/g_sequencer[1].u_pixel_seq/setup_op[0]
      to .../setup_term[10]; 52 of 16522 endpoints miss, by 1.043 ns in all

    signoff run ... --only slack     (tge)
    figures: period_ns=1 setup_slack_ns=0.016499 hold_slack_ns=0.002393

The ECO of release 1.0 changes 35 instances and brings setup to +18.0 ps and hold to +9.6 ps at 1.0
GHz, so the routed database stands for release 1.0's layout within a few ps. Its ECO stage and the
final layout of this rebuild were not finished when this record was written.

Setup at SS in ``func`` by group, from sign-off's endpoint slacks (``flow/scripts/slack_groups.py``
on ``timing/func/SS/sta.tsv`` of each run), in ps:

.. list-table::
   :header-rows: 1

   * - group
     - tge, 1,000 ps
     - tge_1g1, 909 ps
     - failing endpoints, TNS
     - worst path at 909 ps
   * - read path
     - +137.3
     - +46.3
     - 0
     - read bank enable to a bank's clock-gate enable
   * - fabric request and return
     - +45.2
     - -45.8
     - 43, -715.6
     - tracker return tag to an arrival-queue clock-gate enable
   * - descriptor and pixel sequencer
     - +16.5
     - -74.5
     - 6, -237.7
     - sequencer ``setup_op`` to ``setup_term``
   * - generators and stride loop
     - +102.3
     - +11.3
     - 0
     - generator ``step`` to the sector pointer
   * - pending table, staging and write scheduler
     - +54.7
     - -36.3
     - 3, -89.9
     - tracker return tag to a staging write clock-gate enable
   * - ring node, register bridge and crossings
     - +459.1
     - +368.1
     - 0
     - ``fab_rst_n`` to its synchronizer

``fab_req_ready`` into the request skid's head reads +20.1 ps at 909 ps (+61.1 at 1,000 ps), so the
port path itself still closes. Hold is +2.4 ps at FF before the ECO, the same under both grades.

What dominates the failing paths, read from sign-off's ``setup.rpt``:

* Sequencer setup step (-74.5 ps). The data path is 855 ps through ten cells: ``setup_op[0]`` drives
  19 loads at a 212 ps slew, then an inverter with 17 loads, the decode and a buffer for 13 loads,
  and a chain of AO221 cells that is the 16-way operand select ahead of the multiplier-bit select.
  On top of that the capture register is clocked 83 ps before the launch register: the launch side
  passes three delay buffers that hold repair put into the tree. Logic depth and fan-out of the
  decode are the cause, and skew adds to it.
* Sequencer ``walking`` to the ``advance`` clock gate (-52.6 ps) and tracker return tag to the
  arrival queue's gates (-45.8 ps). Both end on a clock-gate enable. The gate sits ahead of its
  registers in the tree, so its clock arrives about 90 ps earlier than theirs (0.351 against 0.442
  ns, and 0.335 against 0.426 ns), and a path into the enable has that much less time. The cause is
  combinational enable logic behind a register that is itself late in the tree.
* Tracker return tag to the staging write gates (-36.3 ps): the same, one level of decode more.

The grade therefore needs the sequencer's setup decode and the enable logic in front of the clock
gates in the sequencer, the arrival queue and staging to come from registers, and the generators
need margin, since they keep only +11.3 ps. The reports give no input pins, so wire delay was not
separated from cell delay on these paths.

Stages before the final layout
------------------------------

``flow/scripts/report_groups.tcl`` (the flow's own session at SS, not sign-off's) on the rebuild's
databases, placement-estimate parasitics, with the clock-gate enables among the endpoints. The placed
database is timed with ideal clocks, the later ones with the built tree. The flow's own global route
of release 1.0 reads +15.9 ps at 1.0 GHz on its global-route parasitics, and sign-off +18.0 ps on the
final layout, so these figures rank the groups and show what the grade takes, and do not sign off.
Setup slack at SS in ps:

.. list-table::
   :header-rows: 1

   * - group
     - placed, 1.0 GHz
     - placed, grade
     - tree, grade
     - global route, grade
     - worst path at global route, grade
   * - read path (banks, unswizzle, ``sh_rd_data``)
     - +252.4
     - +161.4
     - +21.6
     - +47.3
     - scheduler pair to a bank's clock-gate enable
   * - fabric request and return
     - +73.2
     - +24.6
     - -41.9
     - -45.7 (39 endpoints)
     - tracker return tag to an arrival-queue clock-gate enable
   * - descriptor and pixel sequencer
     - +170.7
     - +79.7
     - +0.6
     - -1.6 (1 endpoint)
     - sequencer ``walking`` to its advance clock-gate enable
   * - generators and stride loop
     - +185.3
     - +94.3
     - +58.5
     - +61.3
     - generator ``step`` to the sector pointer
   * - pending table, staging and write scheduler
     - +162.6
     - +71.6
     - -74.3
     - -74.2 (3 endpoints)
     - tracker return tag to a staging write clock-gate enable
   * - ring node, register bridge and crossings
     - +523.2
     - +432.2
     - +314.2
     - +310.3
     - ``fab_rst_n`` to its synchronizer

With ideal clocks a clock gate's enable has the whole cycle, so the placed columns do not see what
the tree takes from those paths. The grade takes 91 ps from every path between registers, 55 ps from
the inside share of a ``sh_`` path and 41 ps from that of a ``fab_`` path.
