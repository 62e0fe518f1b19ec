=================
tge design review
=================

The plan was reviewed before design work by reviewers who had no part in it. They worked concrete
cases through it and reported only faults that they could show. R1 to R11 are the findings of that
review and S1 to S5 those of a second review of the revised plan. C1 to C7 came from the first
routed layout and its sign-off (runs/route_second.rst) and changed the RTL after freeze. F1 and F2
came from a reading of the released RTL against the documents, with directed simulations beyond the
bench's own runs, which found no functional fault. E1 and E2 came from a reading of release 1.1's
documents, run records and routed picture, without a flow run, and P1 to P3 from a reading of the
spare-cell plan against the floorplan. Each fix is part of *tge specification* and *tge
interface*, and the last column names the run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A ring write takes over 1 us and a full tile gathers in about 1 us. With every write to a busy
       slot refused, the next tile cannot be loaded while the current one runs, and back-to-back tiles
       average about 9 B a cycle.
     - high
     - 32 B a cycle is the rate within a descriptor. A slot runs T tiles from one GO, NEXT queues one
       more, and a queued tile starts on completion and release. The ring-limited load time of a slot
       is derived.
     - ``bench run test=tiles``
   * - R2
     - A conflict-free read stream uses all eight banks, so no gather write goes in and the fabric
       stops. One window cannot show both figures.
     - medium
     - Gather is measured with no reads and reads with no gather. Reads and gather writes share the
       bank bandwidth.
     - ``bench run test=workload``
   * - R3
     - C = 40 fp16 gives an 80 B pixel stride, so pixel 1 starts inside a sector that is written
       whole into sector slot 0, and every odd pixel is shifted by 8 channels. A 16 B aligned base
       does the same.
     - high
     - The base and the strides of dims 1 to 3 must be multiples of 32, and GO refuses any other
       descriptor.
     - ``bench run test=misaligned``
   * - R4
     - In 128 B mode, rows 0 to 7 on lanes 0 to 7 all map to bank 0 and need 8 passes. The request
       behind, already in the skid, waits 7 cycles, so a request with no conflict of its own takes 11.
     - medium
     - The exact cycles of passes, ready and the request behind are specified. Latency is measured on
       conflict-free streams.
     - ``bench run test=conflicts``, ``model/bank_pipeline.m``
   * - R5
     - In R0 and MY the fakeram_256x64 ``rd_out`` pins are at the south end, so read data runs 24 to
       42 um (north row) or 66 to 84 um (south row) before it leaves the array, on the unswizzle
       path.
     - medium
     - Facing pairs use R180 on the left and MX on the right, with ``rd_out`` at the north end of
       every macro.
     - floorplan check, placed unswizzle timing in runs/
   * - R6
     - With a 40 ns ring reset, a node's falling ``req`` reaches its neighbour after the neighbour has
       left reset. The neighbour sees two toggles, takes two phantom bytes and misframes the next
       packet.
     - high
     - Links are held at zero in reset, and the ring reset reaches every node together and lasts at
       least 16 ring periods.
     - ``bench run test=ring_reset``, ``bench run test=resets``
   * - R7
     - A GO reaches the bridge 5 ns after ``core_rst_n`` falls. The core side takes it, writes a slot
       held in reset and answers normally, and ``sh_done`` never comes.
     - high
     - The core side of the bridge runs on the ring reset, looks at the core's reset and refuses every
       access during a core reset.
     - ``bench run test=core_reset``
   * - R8
     - The L2 is not reset with one slice. After a core reset in mid-traffic every tag is free, a
       stale return lands in a new tile's row and the slot count goes wrong.
     - high
     - The fabric tracker stays out of a core reset, makes the outstanding tags stale, drops and
       credits their returns and blocks them until they come back.
     - ``bench run test=core_reset``, ``model/fabric_link.m``
   * - R9
     - A broadcast write that reaches a busy slot either stops at that slice or is refused silently.
       A broadcast read can be answered by only one node.
     - medium
     - Every node forwards a broadcast and ORs its refusal into the status byte. Broadcast reads are
       refused.
     - ``bench run test=ring``
   * - R10
     - Eight credits cover a loop of 8 cycles, so a fabric turnaround of 6 gives 25.6 B a cycle.
       Credit pulses sent as the block leaves reset can be lost, leaving 7 credits for good.
     - medium
     - Credits count the 64 staging entries. The fabric loads 64 at its own reset, with no pulses,
       and tge gives one back when a sector leaves staging or is dropped.
     - ``bench run test=workload``, ``bench run test=fabric_stress``, ``model/fabric_link.m``
   * - R11
     - A tag lives L + 9 cycles, so 64 tags give full rate only up to L = 55 and 18.8 B a cycle at
       L = 100. The 8 B a cycle per generator held only under that condition.
     - medium
     - The latency bound of 55 cycles and the rate 2,048/(L + 9) beyond it are specified. The
       workload runs inside the bound.
     - ``bench run test=workload``, ``bench run test=fabric_stress``
   * - S1
     - GO meant to arm the next tile lands either just before the current tile completes (a queued
       start that waits for release) or just after (a fresh launch that gathers the old tile again
       into rows being read). The master cannot tell which.
     - high
     - GO is a fresh launch only, refused on an active slot. NEXT always means one more tile that
       continues the walk. The release is a sticky flag that each start clears.
     - ``bench run test=tiles``
   * - S2
     - A core reset while up to 62 returns sit in staging clears the arrival queue. Those credits
       are never given back, and the fabric is left with about 2.
     - high
     - At a core reset the tracker credits every staged tag and makes only the tags in the fabric or
       the skid stale. Offered requests stay until taken.
     - ``bench run test=core_reset``, ``model/fabric_link.m``
   * - S3
     - The node that executes a packet has no safe header to forward. Forwarding 0 makes the next
       node execute it, and decrementing gives 255, so every later node executes it.
     - high
     - Header 254 marks a completed packet, which nodes forward unchanged and never execute.
     - ``tests/ring/tge_ring_chain_tb.sv``, ``bench run test=ring``
   * - S4
     - With one ring write per tile and one queued start, sustained gather over tiles of 16 KB is at
       most about 14 B a cycle even with a broadcast GO.
     - high
     - MODE carries a tile count T, so one GO runs T tiles with only ``sh_release`` between them.
       Gather is also measured over several tiles.
     - ``bench run test=tiles``, ``bench run test=workload``
   * - S5
     - A ring reset during a core reset looks like power-on and clears the tracker while the fabric
       still owes returns, so an old return is written as a new tile's sector.
     - high
     - Only the fabric's own reset, on the new port ``fab_rst_n``, clears the tracker.
     - ``bench run test=resets``, ``model/fabric_link.m``
   * - C1
     - Every macro clock pin toggles every cycle. The two pending-table register files, whose
       Liberty gives 1.345 pJ an edge on each of two clock pins, draw 5.4 mW each and drop 5.51% VDD
       and 4.86% VSS at their pins, against 3% per rail. They reach the grid only where a core M5
       strap happens to cross them.
     - high
     - Each macro clock port has its own clock gate in its wrapper, on ``ce``, ``wen`` or ``ren``,
       all from registers. The macros get M5 straps of their own over every M4 supply rail.
     - ``make check-gates``, sign-off ``ir`` on the next routed layout
   * - C2
     - A leaf cluster 40 um across leaves a flop 20 um from its buffer, and 20 clock pins reach
       102.8 ps of slew at TT against 60 ps. The flow never reads clock-pin slew.
     - medium
     - Clusters of 10 sinks within 20 um, far registers buffered apart, clock wires over 60 um
       repaired, far macro taps repeated; the macro gates are sized for the 25 fF macro clock pin
       (ICGx1 gives 384 ps at SS). Clock-pin slew is read at TT after the tree (stops the run),
       at global route (sinks over it buffered, then stops the run) and after the ECO (report).
     - ``reports/*_clock_slew.rpt``, ``make check-clock-slew-fault`` (fails on a register moved
       150 um from its leaf), sign-off ``clocks``
   * - C3
     - Taps are left movable after tapcell, and a detailed placement moves bottom-row taps by up to
       five rows, leaving 45 cells over 30 um from a tap.
     - medium
     - Taps are fixed right after tapcell and their places recorded.
     - floorplan check ``taps/fixed``, seen failing on a tap moved one row
   * - C4
     - Chains stitched by place before the tree join flops on different tree branches, and the tree
       stage adds 8,898 hold buffers (+3.4% cell area).
     - medium
     - The chains are stitched again after the tree, visiting leaf clusters in turn.
     - ``reports/scan_reorder.rpt`` and the hold repair count of the tree stage, scan shift simulation
   * - C5
     - ``fab_req_ready`` (550 ps outside) passes two gates and a fanout of 19 to the request skid's
       clock-gate enable, whose clock arrives ahead of the flops'. Worst setup slack is +3.2 ps at SS.
     - medium
     - The skid's gates take registered enables, and ``fab_req_ready`` reaches only the head's hold
       select. Synthesis infers no gate in the skid.
     - placement timing report, ``bench run test=fabric_stress`` and ``test=random`` (every planned
       sector requested exactly once under random ``fab_req_ready``)
   * - C6
     - The ring node and register bridge settle in the lo half's bank pin channels, which the bank
       logic needs, while the west strip beside the ring pins stays nearly empty.
     - low
     - An inclusive fence in the west strip beside the ring pins holds them.
     - floorplan check ``fence/ring``, seen failing on a ring cell moved out
   * - C7
     - The gather figure counts fabric requests, not gathered bytes. Reads of rows under a waiting
       gather write are not checked. The descriptor's unallocated count is always zero.
     - low
     - The gather figure counts the bytes of completed tiles, and the request rate is a second
       figure. Reads racing a gather write are checked for old or new until ``sh_done`` and new
       after it. The count is removed, since a sector gets its tag in the cycle its generator hands
       it over.
     - ``bench run test=workload``, ``bench run test=random``, ``make check-gates`` (bytes written),
       coverage
   * - C8
     - Synthesis gates no register whose synchronous reset overrides its enable, since the reset
       must act while the enable is low: 1,281 flops on the second run's netlist.
     - medium
     - Synthesis folds the reset into the enable before clock gating, which keeps the function
       (the reset loads either way) and lets the gate open in reset cycles.
     - ``make check-clock-gating`` (share of flops behind a gate, every ungated group with its
       reason), sign-off ``rtl`` and ``gatesim``, ``make check-xprop``
   * - F1
     - The interface says that the port outputs are 0 while a reset is asserted. The resets enter
       through two-flop synchronizers, so for two cycles after ``core_rst_n`` or ``fab_rst_n`` is
       sampled low a read can still be taken, ``sh_done`` can pulse and ``fab_req_valid`` can stay
       high.
     - low
     - *tge interface*, Resets, states the two cycles and from which edge the outputs are 0.
     - ``bench run test=core_reset`` and ``test=resets`` (outputs checked from the fourth reset
       cycle)
   * - F2
     - The plan gives 240 cycles for a descriptor's setup and about 250 from GO to the first request,
       but the sequencer takes three cycles per multiplier bit, about 360.
     - low
     - *tge specification*, Descriptor unit, derives 360 cycles and 361 to the first pixel.
     - the extra bench's run ``setup`` (``tests/bench/``) prints ``FIGURE setup_cycles 361`` (a
       GO's first request less a queued tile's) and ``FIGURE first_request_cycles 370`` (from the
       cycle in which the GO takes effect) at 1.0 and 0.909 ns, and fails on any other count. A
       simulation outside the bench measured 364 cycles from the register write to the first pixel
       (362 from the GO taking effect) and 372 to the first fabric request.
   * - E1
     - Release 1.1 has no spare cells, so a fix after tape-out can only be an all-layer change.
     - high
     - Release 1.2 places 38 groups of 29 spare cells after global placement (*tge
       specification*, Spare cells). Every standard cell lies within 25 um of a group's centre.
     - floorplan check ``spares/groups``, ``spares/reach``, ``spares/placed`` and
       ``spares/isolated`` on the placed and the final database, seen failing on
       ``tests/cases/flow/spare_faults.tcl`` (one group removed, one spare resized)
   * - E2
     - The base flow's ECO routes again every signal net on a pin with an M2 shape (15,439 nets on
       release 1.1), a blanket guard against pins without access point (DRT-1231). Carried over to a
       metal-only fix, that would change every routing mask.
     - medium
     - The base ECO keeps its route, since a new layout changes every mask anyway. A metal-only
       fix routes only its changed nets while every other net is held as special wiring, and
       splices their wires back.
     - the base ECO's net count in the release 1.2 build's record; the fix's own route is the
       metal-only fix's job and not yet run
   * - P1
     - Spare flops of a plain kind (DFFHQNx1) fail the project's scan check, which allows no flop
       without scan, and a used one leaves full scan for good. Eight used flops on one chain break
       the balance of at most two flops.
     - medium
     - The spare flops are SDFHx1, the chains' own flop, with the scan enable on ``scan_en`` and the
       clock tied low. The chain stitcher and the scan checks pass a flop by while its clock is
       tied. A used flop joins the chains, spread over several.
     - floorplan check ``scan/coverage``, seen failing on a spare flop whose clock is connected and
       that is on no chain (``tests/cases/flow/spare_faults.tcl``); ``make check-scan``
   * - P2
     - With groups kept out of the bank pin channels, a cell at the east edge of a channel is 28.8 um
       or more from any group. A 25 um circle on a 35 um grid holds 1.6 groups on average, 2 to 4
       flops, short of the 8 flops of the sized fix.
     - medium
     - Groups also stand in the row gap, at the channel mouths and inside the columns, wherever the
       plan needs them. The fix size is restated from the placed layout. Every cell has one group
       (24 gates, 4 flops) within 25 um, more than half have two, and most have three or more within
       40 um.
     - floorplan check ``spares/reach``; ``make report-spares`` (groups within 25 and 40 um of each
       cell)
   * - P3
     - A detailed route of the routed database with only the changed nets opened takes as long as
       the full route, because the router's passes go over the whole die (the 2,132-net trial of
       runs/grade_eco.rst), and it moves neighbouring wires and clock trunks on every layer.
     - low
     - The base ECO is left as it is. The metal-only fix routes its changed nets in a session in
       which every other net is special wiring.
     - the trial in runs/grade_eco.rst; the fix's route is not yet run
