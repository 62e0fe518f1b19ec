RTL for the 1.1 GHz grade, to global route
==========================================

The measurement of release 1.0 under the grade (runs/grade_measure.rst) put the misses in three
places: the sequencer's setup decode, paths into clock-gate enables in the sequencer, the arrival
queue and staging, and the thin margin of the generators. The RTL was changed at each of them, and
the flow of runs/grade_flow.rst (every stage at 909 ps) was run on the result to global route, 5
threads, from an empty build folder. Nothing was routed in detail, so no figure here is sign-off's.
The run used the RTL of aaf8ffe. Two later changes were not run through the flow: the generator's
bypass select (1c2ffc8, for clock gating) and the sequencer's setup count (7a6b63b); both were
synthesized for the clock-gating check, and the bench passes on them.

Changes
-------

Pixel sequencer and descriptor
  The setup term is selected from a one-hot operation register and a multiplier shift register, so
  no binary decode or bit select stands in front of ``setup_term``. The walk adds the low halves of
  its three next pointers in parallel and loads the advance every walk cycle, so the take no longer
  enables it. Each slot offers its pixel from its own registers, and the descriptor's registers take
  the core reset through a local register. The setup keeps its 360 cycles (364 from the GO write
  to the first pixel, 372 to the first fabric request of the workload, measured in a simulation
  outside the bench before and after). A setup of one cycle per multiplier bit (140 cycles to the
  first pixel) was tried and failed the locked workload run at 909 ps ("written-bytes window of 1536
  cycles is too short"): the bench opens its gather window at the first tile completion after both
  GO responses are back over the ring, and with the short setup slot 1's first tile ends before
  that, so the window holds three tile intervals instead of four. A sweep failed up to 220 cycles to
  the first pixel and passed from 230, so the locked bench depends on the setup length at 909 ps.
Generators
  One flag register for each phase and each kind of step, the adder always on the sector pointer,
  and the pixel bus registered once in the gather unit. The four-cycle step and the rate are
  unchanged.
Request and return
  The request skid prepares both next states from registers, so ``fab_req_ready`` meets one gate in
  front of each head flop, and the port's valid has a flop of its own. Staging and the arrival queue
  are written on every registered return and the stale decision reaches one flop. The scheduler's
  read address is always the queue head. The arbiter keeps its round-robin order as a registered
  matrix. The tracker and the free-tag vector take the core reset through a register. The tag still
  lives 9 cycles inside tge.
Clock gating
  A generator's pixel bypass first shared its multiplexer with the buffer's load enable, and
  synthesis merged the two and left 372 buffer flops ungated. The bypass now selects on its own
  condition. ``flow/check_clock_gating.tcl`` passes on the synthesized netlist: 85.4% of the flops
  sit behind a gate (86.5% in release 1.0), the rest each with its reason.

Every bench run passes on both grades (``signoff run ... --only lock,design,bench`` at 337b61f, 16
of 16 items each), with the workload's figures unchanged (32 B a cycle of gather, 128 B a cycle of
reads, read latency 4). In ``make ci`` on a clean clone of 31ac1ba (the same RTL) the mutants check
caught 30 of 30 and 20 of 20 in control logic, and coverage reached 99.80% of lines and 99.76% of
branches.

Timing by group
---------------

``flow/scripts/report_groups.tcl`` at SS under ``tge_1g1_func.sdc``, placement-estimate parasitics,
with the clock-gate enables among the endpoints, setup in ps. Placed databases are timed with ideal
clocks, the later ones with the built tree. Release 1.0 (runs/grade_measure.rst) was placed and its
tree repaired at 1.0 GHz, this RTL at 909 ps.

.. list-table::
   :header-rows: 1

   * - group
     - release 1.0, placed
     - this RTL, placed
     - release 1.0, tree
     - this RTL, tree
     - release 1.0, global route
     - this RTL, global route
   * - read path
     - +161.4
     - +182.9
     - +21.6
     - +39.0
     - +47.3
     - +34.7
   * - fabric request and return
     - +24.6
     - +61.5
     - -41.9
     - +42.0
     - -45.7
     - +29.9
   * - descriptor and pixel sequencer
     - +79.7
     - +199.7
     - +0.6
     - +52.7
     - -1.6
     - +84.0
   * - generators and stride loop
     - +94.3
     - +238.4
     - +58.5
     - +152.1
     - +61.3
     - +147.7
   * - pending table, staging and write scheduler
     - +71.6
     - +118.6
     - -74.3
     - +12.4
     - -74.2
     - +11.0
   * - ring node, register bridge and crossings
     - +432.2
     - +499.0
     - +314.2
     - +351.9
     - +310.3
     - +319.7

The flow's own global route, on its global-route parasitics after its repair, reads::

    after repair
    worst slack max 8.18
    worst slack min 8.41
    tns max 0.00

(+11.4 ps for release 1.0's RTL in the same flow, runs/grade_flow.rst, before the clock-gate
enables were among the report's endpoints). Overflow is 0. The five worst paths there end on clock
gates or at the port: the scheduler's ``wr_valid`` into the read gates of staging (+8.2 and +21.4
ps) and of a bank (+18.5 ps), ``fab_req_ready`` into the skid's ``head_valid`` (+17.1 ps) and a
generator's ``buffer_valid`` into a sequencer gate (+24.7 ps). Every path between registers has
more than that, the sequencer's setup step included, which was the worst path of release 1.0.

What limits the grade now is the clock-gate enable. A gate sits ahead of its registers in the tree,
so its clock arrives about 90 ps before theirs (runs/grade_measure.rst), and an enable that comes
from a register through even one gate has that much less time. The enables of the staging and bank
read gates come from ``wr_valid`` through the read-win decision. The next steps are to register
those enables a cycle ahead, or to let the tree place the gates later, and a placement region for
the request skid beside the ``fab_req`` pins: the port path from ``fab_req_ready`` has one gate left
on it, and its figure moved between +33 and +104 ps over placements of the same logic, with the
buffering of a 53-load net over head flops spread 65 to 80 um along the south rows.

After global route the design has 50,314 cells (7,260.2 um2) with 18.8% SLVT, against 48,381
(6,913.1 um2) and 20.9% for release 1.0's RTL in the same flow (runs/grade_flow.rst): 5.0% more
cell area. Its figures rest on the typical-only
SRAM views and are estimates.

The same flow on the final RTL of this work (e3dc115, with both later changes), 8 threads, after
the global-route repair::

    after repair
    worst slack max 13.60
    worst slack min -14.52
    tns max 0.00

Setup is +13.6 ps, again on ``wr_valid`` into a bank's read gate, but hold misses by 14.5 ps at the
fast corner on a generator's ``select_tap`` into ``move_tap``, two flag registers of the new step
control side by side. The global-route repair left it, and it must be mended before detailed
routing. At placement this run read +95.9 ps for the fabric group, +152.2 for the descriptor, +193.7
for the generators and +175.0 for staging; the placement figures of the same logic move by about
60 ps from run to run.
