Release notes
=============

Since release 1.1
-----------------

Not released. Release 1.2 will be release 1.1's RTL on a layout with spare cells.

Flow
  * A stage after global placement (``flow/scripts/3_1_spares.tcl``, run with ``FLOW_SPARES=1``)
    places 38 groups of 29 spare cells, 1,102 cells in all, so that every standard cell lies within
    25 um of a group (*tge specification*, Spare cells). Without ``FLOW_SPARES`` the flow builds
    release 1.1's layout unchanged.
  * The chain stitcher passes by a flop whose clock a TIELO holds low.
  * ``make report-spares`` lists the groups and how many lie within 25 and 40 um of each cell, and
    ``make flow-image FLOW_IMAGE=...`` draws them with their reach.

Checks
  * The floorplan check holds the spares on the placed and the final database (``spares/groups``,
    ``spares/reach``, ``spares/placed``, ``spares/isolated``), and the scan checks pass by a flop
    whose clock is tied low while still failing on an unchained flop with a clock.

Release 1.1: the 1.1 GHz grade
------------------------------

Release 1.1 is the commit that adds runs/release_1_1.rst, whose build inputs equal d63db08's. One
layout signs off two grades: ``tge`` at 1.0 GHz and the speed grade ``tge_1g1`` (signoff/tge_1g1.toml,
its locked limits and ``flow/constraints/tge_1g1_func.sdc``) at 909 ps. Its release run, from a
clean clone with an empty build folder, uninterrupted, ended with ``--release``::

    SIGNOFF PASS tge: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS tge_1g1: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.0's layout misses the grade by 74.5 ps at SS (runs/grade_measure.rst), and the changes
below answer the paths of that measurement. The grade's setup slack at SS is +20.1 ps on this
layout, and ``tge``'s +76.3 ps (+18.0 ps on release 1.0's).

Layout (runs/grade_layout.rst, runs/grade_eco.rst)
  * The layout of this RTL, closed at 909 ps: +20.1 ps of setup at SS for the grade and +76.3 ps for
    ``tge``, hold +7.2 ps at FF, 50,171 cells, 18.5% SLVT, IR drop 2.05% at the grade, port-register
    skew 42.15 ps at SS against the grade's 45.45 ps.

Flow
  * The ECO moves a port register that the tree clocks too late one level up its own branch, onto
    the net that feeds its leaf buffer, behind the same clock gates. Cause: the sequencer's
    ``remaining[15]``, two buffer levels below its gate, 48.6 ps after the mean arrival at SS.
  * The ECO stage runs at 11 threads (``FLOW_ECO_THREADS``, in its stage key), the stages before it
    at 8: its route took 106 minutes against 125.
  * ``make signoff`` runs ``check-handoff`` beside the other checks, and the two signoff runs side by
    side (one after the other with ``--record``, since both write ``runs/signoff.csv``).

Hand-off
  * ``make handoff`` writes the grade's functional views beside those of ``tge``: timing models
    ``tge_1g1_func_ss.lib``, ``tge_1g1_func_tt.lib``, ``tge_1g1_func_ff.lib`` and the stand-alone
    ``tge_1g1_func.sdc``. ``check-handoff`` holds them as it holds the func views, and both
    configurations compare every committed view. ``views/`` now holds the views of the grade's
    layout (runs/grade_eco.rst), no longer release 1.0's.

Verification
  * An extra bench (``tests/bench/``, three runs) counts for mutants and coverage outside a release:
    all 64 tags in the fabric at a core reset of the minimum length with stale returns after and
    across it, the generators' fresh-pixel bypass, and the setup length of a GO (361 cycles, 370 to
    the first fabric request). With it both grades catch 30 of 30 and 20 of 20 mutants and cover
    every line and branch; the locked bench alone catches 29 of 30 at 909 ps.

Flow, earlier
  * Every stage closes against the grade's func SDC (``flow_sdc`` in ``flow/settings.tcl``), with the
    port-register and routing limits at 5% of 909 ps. ``tge_func.sdc`` stays tge's sign-off SDC.

RTL (runs/grade_rtl.rst)
  * Pixel sequencer: the setup step selects its term from registered operands of a one-hot
    operation, and the walk adds the low halves of its three next pointers in parallel. Cause: the
    16-way operand decode behind ``setup_op`` (-74.5 ps) and the ``walking`` path into the advance
    clock gate (-52.6 ps).
  * Descriptor: each slot offers its pixel from its own registers, and the slot registers take the
    core reset through a local register.
  * Generators: one flag register for each phase and kind of step, the adder always on the sector
    pointer, and the pixel bus registered once in the gather unit. Cause: the step decode fanned out
    to about 100 selects (+11.3 ps at 909 ps).
  * Request skid: both next states prepared from registers, ``fab_req_ready`` one gate in front of
    each head flop, the port's valid on a flop of its own.
  * Return path: staging and the arrival queue written on every registered return, the stale
    decision on one flop, the scheduler's read address always the queue head, a registered
    round-robin order in the arbiter, and the core reset through registers in the tracker. Cause:
    the tracker's return tag into the arrival queue's and staging's clock-gate enables (-45.8 and
    -36.3 ps).


Release 1.0
-----------

Release 1.0 is the commit that adds runs/release_1_0.rst, whose build inputs equal 2d67a8c's. Its
release run ended ``SIGNOFF PASS tge: 30 passed; not applicable: frozen, antenna, levels, faults``
with ``--release``, and repeated the sixth run's layout, views and figures (runs/release_1_0.rst).

Changes since the first full pass, the second run to GDS (runs/route_second.rst, commit e92ada9).
Each names the cause it answers; the figures are in the run records that it names.

RTL, after freeze (runs/closure_first.rst)
  * Every macro clock port has its own clock gate in its wrapper: each bank on ``ce``, each register
    file's write and read clocks on ``wen`` and ``ren``, every enable from registers
    (``fab_ret_valid`` registered in the tracker, ``sh_rd_valid`` only through the bank address
    registers). Cause: the IR drop of 5.51% VDD on the pending-table register files, whose clock
    pins toggled every cycle.
  * The request skid gates its head on ``tail_valid | push_valid`` and its tail on a push behind a
    valid head, so ``fab_req_ready`` (550 ps outside) reaches only the head's hold select and no
    clock-gate enable. Cause: the worst setup path of +3.2 ps into the skid's gate enable.
  * The descriptor's unallocated count, always zero, is removed with its coverage holes.

Synthesis
  * A register whose synchronous reset overrides its enable has the reset folded into the enable
    before clock gating (``flow/scripts/reset_enable_map.v``), so synthesis gates it; 86.5% of the
    flops of the synthesized netlist sit behind a clock gate (1,281 such flops were ungated).

Floorplan and placement
  * Taps are fixed right after tapcell and their places recorded; the floorplan check fails on a
    moved tap. Cause: 45 cells beyond 30 um of a tap.
  * Each macro has its own M5 grid over its M4 rails, stacked to M8 in the free M7 columns.
  * The ring node, register bridge and ring reset synchronizer are fenced in the west strip beside
    the ring pins.

Clock trees
  * The macros' clock gates are hung back on the tree behind one buffer per macro, sized ICGx8DC for
    the 25 fF macro pin, with a repeater where the tree net lies beyond 60 um.
  * Clusters of 10 sinks within 20 um, far registers buffered apart, long clock wires repaired.
    Cause: 20 register clock pins at up to 102.8 ps of slew at TT against 60 ps.
  * Clock-pin slew is read at TT after the tree and at global route (where sinks over the limit get
    a buffer of their own), stopping the run before detailed routing, and after the ECO as a report.
  * The scan chains are stitched again after the tree by clock leaf. Cause: 8,898 hold buffers on
    chain links between tree branches.

Verification
  * The gather figure counts the bytes of completed tiles; reads racing a gather write are checked;
    every planned sector is requested exactly once under random ``fab_req_ready``; after the core
    resets a deep fabric must take all 64 tags again (the mutant that survived).
  * ``make check-gates``: no macro port is used in a cycle in which its gate is closed.
  * Scan load-capture-unload on the final netlist against the synthesized one, scan coverage, clock
    gating report, each with a bad input that fails.

Hand-off
  * Liberty models of both modes at SS, TT and FF, each corner in a session of its own and without
    driving cells; stand-alone SDCs with numeric budgets; a scan description; LEF abstract and pin
    order, committed under ``views/`` and compared by sign-off with the views just built.
  * Integration notes: the ring over 144 slices, resets, credits, clocks and budgets, the M7
    reservation, the power feed that the IR figure assumes, the macros' missing layouts and the
    known weaknesses (doc/integration.rst).

Flow
  * ``make signoff`` runs every one of the project's checks, then the signoff command even when a
    check failed, and fails afterwards if any did.
  * The ECO on the routed database routes again from its guides every signal net on a pin with an
    M2 shape, besides the nets of the changed cells and their neighbours, and after a stop on a pin
    without access point (DRT-1231) routes again that pin of every instance of its master. Cause:
    the third and fourth runs' ECO routes stopped on SE and then SI pins of untouched scan
    registers (runs/closure_third.rst).
  * The clock-gating check names the nine flops that memory inference rebuilds as read-address
    registers, with their reason.
  * The tree stage hangs each macro's clock gates on its buffer in the order of their names, and
    the flow's own cell mirroring (``flow/scripts/mirror.tcl``) replaces the placer's
    ``optimize_mirroring`` after placement and after the tree. Cause: two runs of the same inputs
    parted in detail, one at the gates' order (which followed memory addresses) and one at a single
    mirrored cell, so that a rebuild could not repeat the committed views (runs/repeatability.rst).
  * The ECO hands the load pins that the extraction shows over the slew limit to a buffer of their
    own. Cause: 22 load pins of one net at up to 344 ps against 320 in the fifth run, which
    repair_design did not see through its wire estimate (runs/closure_fourth.rst).
  * The GDS stream counts its LEF paths from the DEF's real folder and stops unless each reaches its
    file (``flow/scripts/def_paths.py``, ``make test-flow`` in CI). Cause: the release run's first
    part, in a checkout whose ``build/`` linked to a folder at another depth, streamed a GDS without
    vias, with warnings only (runs/release_1_0.rst).

Figures of the sixth run to GDS (runs/closure_fifth.rst, one whole run of the current flow from an
empty build folder at 520ea0c): setup +18.0 ps at SS, hold +9.6 ps at FF, IR drop 2.08% VDD and
1.81% VSS (second run 5.51% and 4.86%), clock-pin slew 34.8 ps at TT (102.8), taps within 12.42 um
(37.26), workload power 84.6 mW (145.1), data-pin slew at most 292.5 ps against 320 (fifth run
344 ps), all estimates where they pass through the macros.
