=======================
tge integration notes
=======================

tge is one hard block, placed once beside each of the 144 shader clusters. It is flat, so the
hand-off views describe the whole block. The ports and their behaviour are specified in *tge
interface*, and the floorplan and budgets in *tge specification*.

Pins and edges
==============

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 68

   * - Edge
     - Pins
     - Layer
     - Contents
   * - north
     - 1,097
     - M5
     - ``sh_`` shader read port in the cluster's order (``sh_rd_data`` bit-major, bits 0 to 63 of the
       lanes over the west half and 64 to 127 over the east half, request pins at the middle), at a
       pitch of 0.144 um
   * - south
     - 320
     - M5
     - ``fab_`` request and return at the middle, at a pitch of 0.192 um
   * - west
     - 42
     - M4
     - ring links, clocks, resets and scan

The pin order file in the hand-off gives every pin's edge and position. The cluster abuts the north
edge, so its own pins must follow the same order. The port budgets of the block are 400 ps outside on
``sh_``, 550 ps on ``fab_`` and 40 ns on the ring links, all in ``func``.

A third of the M7 tracks is kept free for the cluster's L1 fill bus, which crosses the block north
to south: 307 vertical stripes of four tracks (0.256 um) every 0.768 um. The LEF abstract
leaves them open. The block uses M1 to M7 for signals and M8 and M9 for its power mesh. Its supply
pins are the M9 stripes, which the chip feeds from the cluster's bumps as set out under Power feed.

Clocks and resets
=================

``core_clk`` runs at 1.0 GHz and ``ring_clk`` at 100 MHz, asynchronous to each other. Both enter on
the west edge. In ``shift`` both run at 100 MHz with ``scan_en`` high. Every reset is synchronized
inside the block, so its clock must run during the reset.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Reset
     - Minimum length
     - Rule
   * - ``ring_rst_n``
     - 16 ring periods
     - one reset for every node of a ring, reaching neighbouring nodes no more than 7 ring periods
       apart; the master's link to the first slice must not fall to 0 more than 5 ring periods
       before that slice's ``ring_rst_n`` falls, the same limit as between nodes
   * - ``core_rst_n``
     - 4 ring periods (40 cycles at 1.0 GHz, 45 at 1.1 GHz)
     - one slice at a time is fine, at any time
   * - ``fab_rst_n``
     - 8 core cycles
     - the fabric's own reset, see below

The fabric is shared by all slices, so a core reset of one slice leaves its fabric side running. The
slice keeps track of the requests that the fabric still owes it and drops their returns when they
come. That state is cleared only by ``fab_rst_n``, which must be driven from the fabric's own reset.
It may be low only while ``core_rst_n`` is also low, and it is released with ``core_rst_n`` or
before it. The fabric reloads its 64 credits for the slice at that reset. Neither ``core_rst_n`` nor
``ring_rst_n``, alone or together, may stand in for it.

Ring wiring and broadcast
=========================

The slices form one daisy chain. The master drives ``ring_in_*`` of the first slice and takes
``ring_out_*`` of the last, and ``ring_out_*`` of each slice drives ``ring_in_*`` of the next. Each
link may take up to 35 ns on the wire, so that with the neighbour's own 5 ns it stays within the
40 ns budget. The master addresses the k-th slice (from 0) with header k, and every slice forwards a
packet after it has acted on it, so every packet comes back to the master with its status.

A header of 255 is a broadcast write, which every slice performs, so the fields that all slices share
are written once. A slice that refuses it sets the refused bit in the status byte, and the master
must then read back each slice to find which one did. Broadcast reads are refused. In a stream of
writes a slice takes 1.8 to 3.1 us for each, and a packet passes the full chain of 144 slices in 128
to 220 us, so a slot is loaded once and then runs its tiles from one GO with only ``sh_release`` from the
cluster.

Ring over 144 slices
--------------------

Each slice is one hop. A packet is 8 bytes, from the hop count to the status byte, and every node
receives the whole packet before it decides, acts and sends it on, so a packet of the master reaches
slice k after k + 1 hops and comes back to the master after 145 hops whatever its target. A read
returns its data in the same packet, so a read and a write take the same time. A node that has
acted on a packet addressed to it rewrites the header to 254 (completed), which every later node
forwards unchanged and never executes; a header of 255 (broadcast write) is executed by every node
and keeps its header.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Short wires
     - 40 ns links
   * - one byte on one link (ring cycles)
     - 11, simulated
     - 19, by calculation
   * - one hop, a packet of 8 bytes plus the decision (ring cycles)
     - 89 (88 simulated on the link)
     - 153
   * - a write or read over 144 slices, master to master (145 hops, plus about 5 cycles at the
       target)
     - 12,910 cycles, 129 us
     - 22,190 cycles, 222 us
   * - packets in a stream, one every (ring cycles)
     - 158 simulated at 5 nodes, 182 by calculation at a target
     - 310
   * - loading one slot, 16 writes in a stream, the last one back at the master
     - 15,640 cycles, 156 us
     - 26,840 cycles, 268 us

Each figure is an upper bound between tge nodes, and a hop counts from the ``ring_in_req`` toggle
of byte 0 to the ``ring_out_req`` toggle of byte 0. The simulated figures come from ``make
test-ring`` (five nodes behind a master model, ``tests/ring/tge_ring_chain_tb.sv``; its log prints
them as ``FIGURE`` lines). The figures at
40 ns links add 4 ring cycles to each of ``req`` and ``ack`` per byte, as in *tge specification*
(Ring timing); no simulation of 144 nodes was run. The ring reset is one signal for all nodes: each
node needs 16 ring periods of ``ring_rst_n`` low (160 ns), with neighbouring nodes seeing it no more
than 7 periods apart, and a node drives its link 9 periods after its own reset rises. Over 144
slices the master must therefore wait until the last slice's reset has risen, plus 10 periods,
before its first packet.

Power feed
----------

The block's IR-drop limit of 3% per rail (21.0 mV at 0.7 V) rests on the feed that sign-off assumes,
which is a requirement on the chip: the cluster's bumps over the block form a checkerboard of VDD
and VSS at 50 um per rail (neighbours of the other rail 25 um away), centred on the die, and each
bump's 16 um pad lands on the block's M9 straps of its rail beneath it. ``sources.VDD`` and
``sources.VSS`` in ``signoff/tge.toml`` list the feed points (the pad's centre line and 6 um either
side on each strap). A coarser bump pitch, or a feed from the edges only, gives more drop than the
figures in the README, and the chip must check the block again with its own feed.

Workload power
--------------

Sign-off's power on the workload (``test=workload``, ``func`` at TT, 1 GHz, parasitics of the final
layout) reads 84.6 mW on the sixth run (runs/closure_fifth.rst), against 145.1 mW on the second run
before the macros' clocks were gated. By the Liberty views: the sixteen banks 10.7 mW, the six
register files 9.4 mW, the 7,320 flops 2.7 mW, the 271 clock gates 0.2 mW and the other cells
8.6 mW (31.6 mW in all); the other 53.0 mW is the macro power that the limits add for each macro
(``power.macro_mw``). Every macro figure rests on typical-only views and is an estimate.

Threshold voltages: of the final netlist's instances 32.8% are LVT, 46.1% RVT and 21.1% SLVT (the
limit is 25% SLVT). Clock gating: 6,330 of 7,320 flops (86.5%) and all 28 macro clock pins sit
behind a clock gate; each ungated group is named with its reason by ``make check-clock-gating``.

Macro layouts
-------------

The memories are the platform's fakeram_256x64 (16 banks), fakeregfile_64x64 (4 staging) and
fakeregfile_32x46 (2 pending-table) macros. The kit has their LEF abstracts and typical-only Liberty
views, but no layout, so ``tge.gds`` holds each of them as an empty cell of the macro's name, placed
and connected by the block's routing at its pins. The chip merges the memory compiler's layouts into
these cells by name when it streams out; the abstracts' pins and obstructions are what the block was
routed against. All timing through the macros rests on their typical views at every corner (see
What the views leave out).

Speed grades
============

One layout serves two grades. ``tge`` runs ``core_clk`` at 1.0 GHz, and ``tge_1g1`` at 1.1 GHz (909
ps) with the same shares of the cycle outside the block on ``sh_`` (40%, 364 ps) and ``fab_`` (55%,
500 ps). The ring, ``ring_clk`` and the shift mode are the same in both. The constraints of the
grade are ``flow/constraints/tge_1g1_func.sdc``. Its macro power is 3.3, 1.1 and 0.55 mW for the
three macro types. ``make handoff`` writes the grade's functional views beside those of ``tge``:
the timing models ``tge_1g1_func_ss.lib``, ``tge_1g1_func_tt.lib`` and ``tge_1g1_func_ff.lib`` and
the stand-alone constraints ``tge_1g1_func.sdc``, from the same layout, netlist and SPEF. The LEF,
pin order, scan description and the shift views serve both grades. A chip that runs the slice at
1.1 GHz reads the ``tge_1g1_func`` views in place of the ``tge_func`` ones and nothing else
changes.

On release 1.1's layout (runs/grade_eco.rst, measured again with the same values by the release
run of runs/release_1_1.rst; estimates through the macros) the grade's signoff run gave +20.1 ps of setup at SS and +7.2 ps of hold at FF, 92.6 mW on the workload at TT (85.1 mW for
``tge``) and a static IR drop of 2.05% on VDD and 1.75% on VSS (1.88% and 1.61% for ``tge``), with
the supplies fed at the 78 points of ``power.sources``. The port registers lie within 42.15 ps of
the mean clock arrival at SS, under the grade's 45.45 ps. Release 1.1 signs off both grades on this
layout.

Hand-off views
==============

``make handoff`` writes the views into ``build/handoff/`` from the final routed layout, after
running the flow to it (``make final``). ``make check-handoff`` then holds the views to the netlist,
the final database and each other (see Checks below), and ``make views`` copies the small ones,
once checked, into ``views/`` for committing.

.. list-table::
   :header-rows: 1
   :widths: 26 60 14

   * - File
     - Contents
     - In ``views/``
   * - ``tge.gds``
     - full layout, with every threshold-voltage library that the netlist uses; the fakeregfile
       macros have no layout and stay empty cells
     - no
   * - ``tge.lef``
     - LEF abstract: outline, signal and supply pins, obstructions by layer (below)
     - yes
   * - ``tge_func_ss.lib``, ``tge_func_tt.lib``, ``tge_func_ff.lib``, ``tge_shift_ss.lib``,
       ``tge_shift_tt.lib``, ``tge_shift_ff.lib``, ``tge_1g1_func_ss.lib``,
       ``tge_1g1_func_tt.lib``, ``tge_1g1_func_ff.lib``
     - timing models of each mode at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C),
       libraries ``tge_func_ss`` to ``tge_1g1_func_ff``, each with the cell ``tge``; ``1g1_func`` is
       the functional mode of the 1.1 GHz grade
     - yes
   * - ``tge_func.sdc``, ``tge_shift.sdc``, ``tge_1g1_func.sdc``
     - stand-alone constraints of the three modes, with the port budgets as numbers (below)
     - yes
   * - ``tge.pins``
     - pin order: edge, layer and place along the edge of every signal pin
     - yes
   * - ``tge.scan``
     - scan description for test generation (below)
     - yes
   * - ``tge.v``
     - final netlist with scan inserted, without taps, fillers and decaps, and without supply ports
     - no
   * - ``tge.spef``
     - extracted parasitics of the final layout
     - no

The first line of every file in ``views/`` names the make target and the script that wrote it. The
netlist, SPEF and GDS are handed over from the build and never committed.

Committed views
---------------

``views/`` holds the views of release 1.1's layout (runs/grade_eco.rst), copied from that run's
``build/handoff/`` after the whole ``check-handoff`` passed on that build, its bad inputs
included. Release 1.0's views are
those of 3157fc9. The sign-off check ``rebuilt`` compares each of them with the view that the
current build wrote into ``build/handoff/`` (the pairs are listed in ``signoff/tge_common.toml``,
for both configurations): text views must be equal, and
Liberty figures may differ by 1%. After a change to the layout, run ``make views`` and commit the
folder with the change. In the release run (runs/release_1_0.rst), a rebuild from an empty build
folder in another checkout, ``rebuilt`` passed all 11 pairs against release 1.0's views; on the
grade's layout it passed all 15 pairs (``signoff run signoff/tge.toml --only rebuilt``), and in
release 1.1's release run (runs/release_1_1.rst), again a rebuild from an empty build folder in
another checkout, all 15 in both configurations.

LEF abstract
------------

The abstract is written by ``write_abstract_lef -bloat_factor 0`` from a session in which the
database's obstructions have first been edited, and the database is not saved afterwards. Read the
platform's technology LEF (``asap7_tech_1x_201209.lef``) first and ``tge.lef`` after it.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Layers
     - What the abstract shows
   * - M1 to M6
     - one obstruction over the core; the 1.08 um margin between core and die edge keeps its drawn
       shapes, which are the pins and the wires that reach them
   * - M7
     - every column of the block's own tracks obstructed over the full height, from the edge of its
       first wire to the edge of its last; the 307 reserved stripes of four tracks are open, with one
       M7 spacing (0.032 um) to the block's metal on either side
   * - M8, M9
     - the power mesh as drawn; the supply pins ``VDD`` and ``VSS`` are its M9 stripes
   * - implant layers
     - left out, since the cells' implants all lie inside the core

The reserved stripes are routing obstructions in the database, which keep the block's router out of
them. Both options of ``write_abstract_lef`` would copy those obstructions into the abstract, and
``-bloat_occupied_layers`` would also cover all of M7 with one rectangle, so the fill bus would find
no track. A bloat factor above 0 merges only shapes closer than twice the factor in pitches, so it
would leave many of the block's own M7 tracks looking free. The session therefore removes the
stripe obstructions and puts in their place the obstructions of the block's track columns, so the
abstract shows exactly the tracks that the fill bus may take. The check below confirms that no block
shape on M7 reaches into a stripe.

Liberty timing models
---------------------

Each model is written by ``write_timing_model`` in an OpenROAD session of its own, one for each
mode and corner, with only that corner's libraries loaded (``slow``, ``typical`` and ``fast`` in
``flow/scripts/libraries.tcl``), the SPEF read, the clocks propagated and the mode's constraints
read. With several corners in one session the fast model would take the slow corner's
clock-to-output and hide hold misses at the chip.

The constraints are the mode's SDC from ``flow/constraints/`` with its ``set_driving_cell`` commands
left out and nothing else changed. ``write_timing_model`` counts a port's driving cell into every
arc, the clock ports' included, so the chip would count its own drivers twice. The script writes
the filtered copy to ``build/handoff/work/`` and stops if an SDC ever sets a driving cell in another
form.

In OpenSTA an ICG whose SE pin is held at 1 passes no rising clock edge, so in ``shift``, where
``scan_en`` is held at 1, every register behind a clock gate would go untimed and the model would
lose the arcs of most scan ports. The shift sessions therefore hold the gates' own SE pins at 0.
The clock then reaches every register as through an open gate, and the scan flops still see
``scan_en`` at 1.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pins
     - Arcs
   * - ``sh_`` and ``fab_`` inputs, ``scan_in[6:0]``
     - setup and hold to the rising edge of ``core_clk``; in ``shift`` the ``sh_`` and ``fab_``
       inputs have setup alone, to their 10 ns bound, because the tester holds them still
   * - ``sh_`` and ``fab_`` outputs, ``scan_out[6:0]``
     - clock-to-output from the rising edge of ``core_clk``
   * - ring link inputs, ``ring_rst_n``
     - setup to ``ring_clk`` (``ring_rst_n`` also to ``core_clk``), and no hold, because the link's
       handshake holds the byte and a reset has no hold relation
   * - ring link outputs
     - clock-to-output from ``ring_clk``
   * - ``scan_in[7]``, ``scan_out[7]``
     - setup and hold, and clock-to-output, on ``ring_clk``
   * - ``core_rst_n``, ``fab_rst_n``
     - setup to ``core_clk``
   * - ``core_clk``, ``ring_clk``
     - early and late insertion delay (``min_clock_tree_path``, ``max_clock_tree_path``)
   * - ``scan_en``
     - none, since each mode holds it (0 in ``func``, 1 in ``shift``)
   * - ``fab_req_addr[4:0]``
     - none, since sector addresses are 32-byte aligned and these bits are tied low
   * - ``VDD``, ``VSS``
     - ``pg_pin`` with a voltage map at the corner's supply

In OpenSTA or OpenROAD, read one model a session (or each with ``read_liberty -corner``), then the
chip's netlist. In Yosys, ``read_liberty -lib views/tge_func_tt.lib`` gives a black box with the
signal ports, which stands in for tge during chip synthesis.

Hand-off SDC
------------

The SDCs in ``flow/constraints/`` set the port budgets from the mean clock arrival of the block's
registers, through a helper of the sign-off installation (``at_mean_arrival``) that finds a
register near that mean at run time. The chip has no such helper, so
``flow/scripts/handoff_sdc.py`` writes a stand-alone copy of each mode in which the budgets are
numbers referred to the clock ports. The sign-off SDCs stay as they are. The copy differs from its
source in three ways:

* Each input's budget has the clock's mean register arrival added, and each output's has it taken
  off, so that a delay counts from the clock edge at tge's own clock pin. An output that only
  ``set_max_delay -ignore_clock_latency`` bounds (the ring links, and in ``shift`` also the
  ``sh_`` and ``fab_`` outputs) keeps its budget as written, because no register latency enters
  that bound.
* The mean arrival is that of the model of the same corner, measured in the session that wrote it
  (no driving cell, no derate). The file holds it for the three corners and picks one by the Tcl
  variable ``tge_corner``.
* There are no driving cells, as in the models.

Clocks, uncertainty, derates, case analysis, loads and the exceptions with their reasons are copied
unchanged. The latencies of this hand-off are:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mean register arrival (ps)
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 403.1
     - 301.4
     - 243.6
   * - ``ring_clk``
     - 163.6
     - 121.3
     - 97.6

For example, at SS a ``sh_rd_row`` bit may arrive at tge's pin up to 400 + 403.1 = 803.1 ps after
the ``core_clk`` edge at tge's ``core_clk`` pin, and a ``sh_rd_data`` bit leaves tge's pin in time
if it is there 400 - 403.1 = -3.1 ps before the next edge at that clock pin, that is up to 3.1 ps
after it (the output delay is negative). To time tge by itself at FF::

    set tge_corner ff
    read_liberty ...              ;# the FF cell libraries and the macros' views
    read_verilog tge.v
    link_design tge
    read_spef tge.spef
    read_sdc views/tge_func.sdc
    set_propagated_clock [all_clocks]

For ``tge_shift.sdc`` in OpenSTA, hold the clock gates' SE pins at 0 before ``read_sdc``, as the
Liberty sessions do, or the registers behind the gates go untimed.

Sign-off counts each budget from the late arrival (for setup) or the early arrival (for hold) of
one register near the mean, and derates that arrival with the rest of the tree. Timed stand-alone
with the derates of the file, the hand-off SDC therefore reads input paths better and output paths
worse than sign-off (up to 23 ps each way at SS in ``func`` on the views of commit 658343a; not
measured again since). With the derates set aside the two agree on every port within 7.9 ps at SS,
5.8 ps at TT and 4.2 ps at FF on the sixth run's views (``check_views.py`` below, in that run's
``make check-handoff``).

Scan description
----------------

``tge.scan`` is written by ``flow/scripts/handoff_scan.tcl``, which traces the chains in the final
database from each scan input through the scan flops' SI pins, passing over buffers and inverters.
It is a plain text file with one record a line and ``#`` comments. Instance names are those of
``tge.v`` without the Verilog escape.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Record
     - Fields
     - Meaning
   * - ``design``
     - ``tge``
     - the module
   * - ``scan_enable``
     - port
     - the port on the SE pin of every scan flop
   * - ``hold``
     - phase, port, value
     - the value that each phase needs: ``scan_en`` 1 in ``shift``, 0 in ``capture``
   * - ``clock_gate``
     - instance, cell, clock, ``test_enable``, port, ``inverted``, 0 or 1
     - every clock gate, with its clock port and the source of its test enable
   * - ``macro``
     - instance, cell, clocks
     - every SRAM macro, storage outside the chains
   * - ``chain``
     - index, scan input, scan output, clock, edge, length, inversion
     - one chain; inversion is 1 where the scan output gives the inverse of the bit shifted in
   * - ``cell``
     - chain, position, instance, cell, polarity
     - one flop in shift order, position 0 next to the scan input; polarity is 1 where the flop
       holds the inverse of the bit applied at the scan input
   * - ``unchained``
     - instance, cell
     - a scan flop in no chain (none in a good build)
   * - ``clock_tied``
     - instance, cell, tie cell
     - a scan flop whose clock pin the tie cell holds low (an unused spare flop), in no chain and
       holding no state

SDFH has only an inverting output, so every stage inverts and a chain of odd length returns its
input inverted. There are seven chains on ``core_clk`` of 1,019 or 1,020 flops and one on
``ring_clk`` of 184, all on the rising edge, and 271 clock gates whose test enable is ``scan_en``.
In ``shift`` both clocks run at 100 MHz with ``scan_en`` at 1, so every gate is open and every flop
takes its scan input. No other input must be held, since every reset is synchronous and reaches
the flops only through their functional inputs. In ``capture`` the gates follow their functional
enables. The 22 macros have no scan access, so test generation must treat their outputs as unknown
or model them from their behavioural views.

What the views leave out
------------------------

The chip must allow for these, since no view carries them:

* OCV. ``write_timing_model`` sets the derates aside, so the models carry none. The chip must
  derate tge's arcs as sign-off derates its own paths, 5% early and late on cells and nets, for
  example with ``set_timing_derate`` on the tge instance. The hand-off SDCs keep the derates only for
  timing tge by itself.
* The SRAM macros' typical-only views. Every path through a macro rests on its typical view at
  every corner, and sign-off adds a 10% derate on those cells that the models leave out. Figures
  through the macros are estimates.
* The clock latency. Each model's insertion delay and each SDC's mean arrival assume an ideal
  transition at tge's clock pins. The chip's tree must bring ``core_clk`` to tge's pin so that the
  mean register arrival (403.1 ps after the pin at SS) lines up with the cluster's own registers,
  since the shader port's budget assumes both sides clocked together.
* Early arrival. A model has one clock-to-output for each output, the late arrival, and a hold
  check at the chip reads that one too. The early arrival comes up to 113.6 ps sooner at SS,
  77.3 ps at TT and 58.4 ps at FF (``func``; each corner's log in ``build/handoff/work/`` gives
  it), which is the hold margin to keep on tge's outputs.
* Port transitions. Setup and hold are single values for an ideal transition at the port. A slow
  transition from the chip's driver adds to the first stage inside.

Checks
------

``flow/check_views.py`` reads every view with the tools that the chip uses and prints a PASS or FAIL
line for each check. A tool that is missing, stops early or warns counts as a FAIL.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - What must hold
   * - ``views/files``, ``views/headers``
     - every file of the table above is present and not empty, and each committed view names its
       generator on its first line
   * - ``netlist/ports``, ``database/ports``
     - module ``tge`` of ``tge.v`` declares each port once, and the database has the same terminals
   * - ``gds/top``
     - the GDS has one top cell, ``tge``
   * - ``lef/*``
     - OpenROAD reads the abstract after the technology LEF; its size is the database's die, it has a
       pin for every port of the netlist with the same direction, and ``VDD`` and ``VSS`` on M9; M1
       to M6 are obstructed over the core; every reserved M7 stripe is open with one spacing either
       side and no other M7 column is
   * - ``pins/order``
     - every pin of ``tge.pins`` lies on its edge and layer in the abstract, in the file's order
   * - ``liberty/*``
     - OpenSTA reads each model, with the netlist's ports and directions and ``VDD`` and ``VSS`` as
       pg_pins; Yosys reads it with ``read_liberty -lib`` with the same ports and widths; every bit
       of each port group has the arcs of its mode in the table above; in each mode the insertion
       delay falls from SS to TT to FF, so no model stands in for another corner
   * - ``sdc/MODE/standalone``, ``sdc/MODE/latency``
     - the hand-off SDC sources no file and names no sign-off helper, and each corner's latency lies
       within the insertion delays of the model of that mode and corner
   * - ``sdc/MODE/CORNER/*``
     - OpenSTA reads the SDC on ``tge.v`` with that corner's libraries and ``tge.spef`` without a
       warning (so every name matches), ``check_setup`` finds no input without an input delay or a
       held value and no output without an output delay, and with derates set aside every port's
       setup and hold slack lies within 10 ps of the slack under the sign-off SDC (without its
       driving cells)
   * - ``scan/*``
     - an independent trace through ``tge.v`` finds each chain's flops in the listed order, with
       the listed polarity, clock and scan output; every scan flop of the netlist is in exactly one
       chain; ``scan_en`` drives the SE pin of every scan flop and every clock gate, and every gate
       and macro of the netlist is listed

``make check-handoff`` runs the check on the built views and then on bad inputs that
``tests/cases/handoff/break_views.py`` derives from them (listed in ``tests/cases/README.rst``),
each of which must fail on its own checks and no other. A bad input is checked only by the groups
it concerns, and its SDCs are timed at SS only, to keep the run short.

To develop the views before the routed layout exists, point the variables of ``handoff.mk`` at an
earlier database in a folder that also holds ``macros/``, for example ``HANDOFF_FLOW_DIR``,
``HANDOFF_DB``, ``HANDOFF_NETLIST``, ``HANDOFF_GDS`` and ``HANDOFF_DIR``. With ``HANDOFF_SPEF``
empty the models rest on wires estimated from the placement, no ``tge.spef`` is written, and
``check-handoff`` fails on the missing file, as it must for views that cannot be handed off.

Spare cells
===========

Release 1.2's layout holds 38 groups of spare cells for a fix in metal alone (*tge
specification*, Spare cells). Release 1.1's layout has none. A group holds 4 INVx2, 4 NAND2xp5,
4 NOR2xp33, 4 AO22x1, 2 AOI22xp5, 2 OAI22xp5, 2 XOR2xp5, 2 BUFx4, 4 SDFHx1 and one TIELOx1, all
LVT, in four rows of about 3.35 um. The cells are named ``spare_<group>_<kind><n>`` in the top
module (kinds ``inv``, ``nand``, ``nor``, ``ao``, ``aoi``, ``oai``, ``xor``, ``buf``, ``flop`` and
``tie``), and every input of a group is on its net ``spare_<group>_tielo``. A spare flop's clock
pin is on that net too, and its SE is on ``scan_en``.

The groups are numbered from the south-west, row by row:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Groups
     - Where
   * - ``spare_00`` to ``spare_07``
     - south band, below the channel mouths
   * - ``spare_08`` to ``spare_14``
     - south band, at the mouths of the south macro row's columns
   * - ``spare_15`` to ``spare_18``
     - inside the columns of the south macro row (bank pin channels and west strip)
   * - ``spare_19`` to ``spare_23``
     - the row gap between the macro rows
   * - ``spare_24`` to ``spare_27``
     - inside the columns of the north macro row
   * - ``spare_28`` to ``spare_32``
     - at the mouths of the north macro row's columns
   * - ``spare_33`` to ``spare_37``
     - north band

``make report-spares`` prints every group's centre and mix from the final database. Every standard
cell lies within 25 um of a group's centre, so a fix finds 24 gates and 4 flops within 25 um of any
cell, and more than half the cells find twice that (runs/spares_place.rst).

A fix that uses a spare gate moves its inputs off the tie net and drives its output into the new
load. A used flop takes its clock from the nearest leaf net of its clock tree, keeps SE on
``scan_en``, and joins the scan chains, which must stay within two flops of each other, so used
flops go to different chains. The scan description then changes, and the chip's test patterns with
it. Gates and ties are dont_touch in the database, and no cell of the base layers may be added,
moved or resized, fill included. The nets that the fix does not change keep their wires.

Known weaknesses
================

Each of these is known and left as it stands, with its reason:

* Timing, power and IR drop through the 22 macros rest on their typical-only Liberty views at every
  corner; sign-off derates those cells by 10%, and the models carry no derate (What the views leave
  out). Every such figure is an estimate.
* LVS is by connectivity only. The kit has no LVS deck, so sign-off traces the GDS's metal and vias
  to the cells' pins and extracts no device, and it takes the macros, which have no layout, as
  their LEF pins. The chip's device-level LVS, with the memory compiler's layouts merged, is the
  first check of the block's devices.
* The hand-off SDC of a mode serves all three corners: the corner is chosen by the Tcl variable
  ``tge_corner`` before the file is read, since the port budgets are referred to the clock ports
  through each corner's own mean register arrival. A tool that reads the file without the variable
  gets the SS numbers, so a TT or FF analysis must set it first.
* The ring figures over 144 slices are calculated from a simulation of five nodes at short wires
  (Ring over 144 slices); no longer chain was simulated.
* The Murphi model of the bank pipeline is small (two lanes, one bank pair, two rows, three tags):
  larger sizes did not finish in ten minutes (model/README.rst). The testbench covers the full
  size by simulation only.
* Nine flops are ungated and loaded in every cycle: the read-address registers that memory
  inference rebuilds for two register arrays (``entry[next_pointer]`` in the arrival queue, six
  flops; ``packet[byte_index]`` in the ring node, three), copies of a gated register
  (``make check-clock-gating`` gives the reason).
* The flow's ECO on the routed database routes about a quarter of the nets again from their guides
  (every net on a pin with an M2 shape, the scan registers' D, SI and SE among them), so its route
  takes about as long as the detailed route (114.3 minutes against 100.0 on the sixth run, 85.9
  against 102.7 on release 1.0's release run; 103.9 at 11 threads against 142.6 at 8 on release
  1.1's): routing fewer nets again stopped the router on pins without access point. It changes no
  result but makes late fixes slow.
* The committed views equal a rebuild's only if the rebuild repeats the layout, since the LEF keeps
  the real wires outside the core and the SDCs carry the routed clock latency. Two causes of runs
  that parted (the tree stage's order of the macros' clock gates, the placer's mirroring) are
  fixed; release 1.0's release run repeated every stage log of the sixth run, the ECO's included,
  from another checkout folder, and its views equalled the committed ones (runs/repeatability.rst);
  release 1.1's repeated every stage log of runs/grade_eco.rst's build, the ECO at 11 threads
  included (runs/release_1_1.rst). No other thread counts were tried: rebuild with
  ``FLOW_THREADS=8`` and ``FLOW_ECO_THREADS=11``, the defaults.
* Spare cells (release 1.2's layout). The record of the spares' masters and places is a property
  of the OpenROAD database, which a DEF round trip drops, so a metal-only fix made in a DEF session
  must carry the record over by its own means. The floorplan check knows no used spare yet: a fix
  fails ``spares/groups``, ``spares/placed`` and ``spares/isolated`` until the record lists the
  spares it uses and the checks allow them. The 70 inputs of a group hang on one TIELOx1, with no
  violation in the placement's electrical report. A spare flop counts as unused only while a TIELO
  drives its clock net directly. A clock tied through a buffer counts as a clocked flop off the
  chains and fails, which errs on the safe side.

Figures
=======

Every measured figure comes from a run recorded in runs/, whose table lists stage, WNS, TNS, hold,
overflow, DRC count and area for each run. The README's table names the run behind each figure, and
the sign-off report of that run gives timing, power and IR drop. Figures that rest on the SRAMs'
typical-only views (macro timing, macro power and the IR drop that follows from it) are estimates.
