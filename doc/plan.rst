=================
tge specification
=================

tge is the im2col tensor-tile gather engine that sits beside each shader cluster, together with
the cluster's 32 KB swizzled shared-memory slice. Software loads a convolution descriptor over the
register ring. The engine walks the convolution windows, fetches 32-byte sectors from L2 over the
fabric, fills the bytes that fall outside the tensor and writes the sectors swizzled into shared
memory. The cluster then reads 128 bytes a cycle, unswizzled, on the shader read port. The block is
flat (one level, ``tge``) on ASAP7 and closes at 1.0 GHz on ``core_clk``.

Each logical 16-byte bank is a pair of fakeram_256x64 macros side by side that share address,
write enable and chip enable. The lo macro holds bits 63 to 0 of the bank word and the hi macro
bits 127 to 64. Nothing at the ports depends on this split. There are eight logical banks of 256
rows by 16 bytes, with the read latency, conflict behaviour and swizzle modes of the earlier design
with 256x128 macros. That macro is withdrawn, and the build fails if one appears in a netlist or
GDS.

What the ports and registers do, fully enough to verify from, is in *tge interface*. This
document says how the block is built and derives its sizes and margins.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Name
   * - level and top module
     - ``tge``
   * - clocks
     - ``core_clk`` 1.0 GHz, ``ring_clk`` 100 MHz, asynchronous to each other
   * - modes
     - ``func``, and ``shift`` with both clocks at 100 MHz
   * - resets
     - ``core_rst_n``, ``ring_rst_n``, ``fab_rst_n``, active low
   * - port prefixes
     - ``sh_`` shader read port (north), ``fab_`` L2 fabric (south), ``ring_in_`` and
       ``ring_out_`` ring links (west), ``scan_`` test (west)
   * - sizing parameter
     - ``NUM_AGEN``, address generators, 4
   * - macros
     - 16 fakeram_256x64 (banks), 4 fakeregfile_64x64 (return staging), 2 fakeregfile_32x46
       (pending table)


Units
=====

Descriptor unit
---------------

The descriptor unit holds two slots. Each slot has the fields below, its control state (running,
queued tile count, release flag, GO refused, continuable) and its own pixel sequencer. The register
map that reaches the fields is in *tge interface*, section Registers.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Field
     - Bits
     - Use
   * - base
     - 48
     - byte address of element (0, 0, 0, 0), a multiple of 32
   * - C
     - 16
     - extent of dim 0 (channels) in bytes, dim 0 being contiguous
   * - W, H, N
     - 16 each
     - sizes of dims 1, 2 and 3
   * - stride_w, stride_h, stride_n
     - 48 each
     - byte strides of dims 1, 2 and 3, multiples of 32
   * - R, S
     - 4 each
     - filter window rows and columns
   * - conv_stride_h, conv_stride_w
     - 4 each
     - convolution stride
   * - dil_h, dil_w
     - 4 each
     - dilation
   * - halo_h, halo_w
     - 4 each
     - padding before and after each of dims 2 and 1
   * - fill
     - 32
     - fill pattern, repeated every four bytes
   * - swizzle mode
     - 2
     - none, 32 B, 64 B or 128 B
   * - first row
     - 8
     - first shared-memory row of every tile
   * - start q, p, n
     - 16 each
     - first output pixel of the first tile
   * - pixel count
     - 16
     - output pixels in a tile
   * - tile count T
     - 16
     - tiles run by one GO

A GO starts a setup sequence in the slot's pixel sequencer. It derives the column, row and image
steps and the start pointers by shift and add on one 43-bit adder, split into a 22-bit and a 21-bit
half with a registered carry. There are 16 operations, each taking three cycles per multiplier bit
(select the term, add the low half, add the high half) and three for the final add. Twelve
operations have a 4-bit multiplier (15 cycles), three a 16-bit start coordinate (51 cycles) and one
an 8-bit count (27 cycles), which gives 360 cycles, plus one cycle to prime the walk. The operation
is held in a one-hot register and the multiplier in a shift register, so no decode or bit select
stands in front of the term register. A queued tile skips the setup and continues the pixel walk where the last
tile of the slot ended. The same split adder advances the pixel pointer, so a sequencer hands out
at most one pixel every second cycle.

The two slots hand out pixels in launch order. Once the leading slot has handed out all of its
pixels, the other slot's pixels follow, so the tail of one slot overlaps the head of the next.
Pixels go to the generators in strict rotation (the i-th pixel handed out goes to generator i mod
NUM_AGEN). A tile completes when all of its pixels are handed out, no generator holds its work and
every sector taken from a generator has been allocated and written, and ``sh_done`` pulses in the
next cycle.

Address generators
------------------

Each generator holds one pixel in a buffer and walks another. It walks taps r, then s, and the
channel sectors k fastest, in the order given in *tge interface*, section Gather result. Every
sector takes a fixed four-cycle step. In the first cycle the sector is issued and the kind of the
next step (sector, column, row or pixel) is decided. In the second the counters, tap positions and
sequence number move, the step operand is chosen, and a column or row step copies the tap pointer
into the sector pointer (a pixel step loads the next pixel). The third cycle adds the low half of
the pointer with the bounds check of the tap, and the fourth the high half with the registered
carry. Pointers are sector addresses (byte address bits 47 to 5), since the base and the strides
are multiples of 32. The adder always reads the sector pointer, and each phase and each kind of
step has a flag register of its own, so every wide select and enable is driven from a flop. The
43-bit add of each step is split into the same 22- and 21-bit halves, so the loop through the
pointer register closes in one cycle without a multicycle path. Moving to the next pixel costs the
same four cycles when the buffer is full, so a generator with work issues exactly one sector every
four cycles.

The pixel bus from the sequencers is registered once in the gather unit, and a generator fills its
buffer from that register a cycle after it takes the pixel. A pixel step in that same cycle reads
the register directly. The take itself and the buffer's valid flag are unchanged, so the rotation
of pixels over the generators keeps its cycle timing.

A sector whose tap lies outside H or W is fill-only. It takes a tag and a pending entry but no
fabric request, and its tag goes straight to the write scheduler. The 10-bit sector sequence number
gives the destination row (its upper 8 bits) and the sector slot in the row (its lower 2 bits).

Request arbiter and tags
------------------------

The arbiter grants one generator a cycle, round robin. The round-robin order is kept as a
registered matrix of which generator was served before which, so each pick is one level of logic
from flops. The granted request takes the lowest tag that is free and not blocked by the fabric
tracker. The candidate tag is picked a cycle ahead from registers, so no priority encoder sits
behind the grant. The request then waits one cycle in a stage
register, which writes the pending entry and pushes the request into the two-entry request skid at
the south edge. A fill-only request pushes its tag into the arrival queue instead.
``fab_req_ready`` reaches only the skid's flops: both next states of every head and valid flop are
prepared from registers, and ready selects between them through one gate. The port's valid has a
flop of its own.

The pending table has one 46-bit entry a tag: row (8 bits), sector slot (2), fill mask (32),
descriptor slot (1), swizzle mode (2) and fill-only flag (1). Tags 0 to 31 are in one
fakeregfile_32x46 and tags 32 to 63 in the other. The write port serves the arbiter and the read
port the write scheduler.

Fabric tracker and staging
--------------------------

The fabric tracker is on the fabric reset only. It holds the return register at the south edge, the
owed-credit counter and three flags a tag: in the fabric (accepted by the fabric, no return yet),
staged (return in staging, credit not yet owed) and stale (outstanding at a core reset). A return is
registered at the port and written on the next cycle into staging at the address of its tag, and the
tag joins the arrival queue. Staging and the queue entry are written for every registered return.
Whether a return is kept (not stale) reaches only one flop of the queue, so the queue's tail moves a
cycle later, and the head register already holds a kept return in the next cycle. Where a fill-only
sector and a return reach the queue in the same cycle, the fill-only sector goes in first. Staging is four fakeregfile_64x64, each holding 64 bits of the 256-bit
sector. Every outstanding tag owns its staging entry, so the staging write never stalls.

Credits count staging entries. The fabric holds 64 after its own reset, and no credit is granted by
pulses at start-up. tge owes one credit when the write scheduler has read a sector out of staging,
one cycle after a stale return is dropped, and for every staged tag at a core reset. Owed credits leave one a
cycle on ``fab_ret_credit``.

A core reset alone does not reach the tracker, because the fabric is shared by 144 slices and is not
reset with one of them. At a core reset every staged tag is credited and cleared, and every tag in
the fabric or in the request skid turns stale. Requests in the skid stay and are still sent. A stale
tag is blocked for allocation until its return arrives, and that return is dropped and credited. A
return that arrives while the core is in reset is dropped and credited too. Only ``fab_rst_n``
clears the tracker, never a combination of the core and ring resets, because the fabric may still
owe returns when both of those overlap. The tracker and the free-tag vector take the core reset
through a register of their own, so they see it one cycle late at both ends: the bulk credit and the
stale marking start one cycle into the reset, and the free-tag vector clears then too.

Write scheduler and bank array
------------------------------

The write scheduler pops a tag from the arrival queue and reads its staging and pending entries
together. On the next cycle it merges the fill bytes, maps the sector to its physical bank pair and
loads the write stage. For sector slot q of row r with swizzle value s(r), the logical banks 2q and
2q+1 land on physical pair q XOR s(r)[2:1], and s(r)[0] swaps the two halves. The write stage
writes the two bank words in the first cycle in which neither bank of the pair is read. While the
write stage is full, the read clocks of staging and the pending table stay gated, so their outputs
hold the next sector, and the read address is always the arrival queue's head register. The tag is freed one cycle
after the bank write, and the slot's outstanding count drops.

A tag lives 9 cycles inside tge besides the fabric's own latency L (from the request's acceptance at
the port to its return at the port):

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - a
     - grant, the tag leaves the free set
   * - a+1
     - stage register, pending write, push into the skid
   * - a+2
     - request on the port and accepted
   * - a+2+L
     - return on the port
   * - +1
     - return register, staging write, push into the arrival queue
   * - +2
     - arrival queue output, staging and pending read
   * - +3
     - fill merge and bank map, write stage loads
   * - +4
     - bank write
   * - +5
     - tag marked free
   * - +6
     - candidate tag register
   * - +7
     - the tag can be granted again (a + L + 9)

Read path
---------

Reads win over gather writes. The bank address registers drive the macros, and a gather write goes
in only where neither bank of its pair is read in that cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 0
     - ``sh_rd_row`` and ``sh_rd_swizzle`` are captured in the input skid at the north edge
   * - 1
     - lane j maps to physical bank j XOR s(row j), the lowest pending lane of each bank wins the
       pass, and the bank address registers load
   * - 2
     - the bank addresses reach the macro pins through the read/write address muxes
   * - 3
     - macro data out, the unswizzle (lane j selects its physical bank's 128 bits), and the output
       registers of the lanes served in this pass load
   * - 4
     - ``sh_rd_data`` and ``sh_rd_data_valid`` on the port

Two lanes that map to one physical bank always carry different rows, since j1 XOR s(r1) = j2 XOR
s(r2) with j1 ≠ j2 needs s(r1) ≠ s(r2). So a pass serves exactly one lane per bank, and a request
needs as many passes as the largest number of its lanes on one bank. A request that needs more
passes replays from its own copy while ``sh_rd_ready`` is low, and the request behind it waits in the
skid. The exact cycles are in *tge interface*, section Shader read port.

The unswizzle is an 8:1 mux for each of the 1,024 output bits. Output bit k of lane j selects bit k
of one of the eight banks, and bit k of every bank sits in the same half of the array (lo or hi), so
no output bit crosses between halves. The selects are registered once for each half.


Gather rate
===========

A generator issues one sector every four cycles, so four generators give one 32-byte sector a
cycle. That is also what the request port (one request a cycle) and the return port (256 bits a
cycle) carry, so the block gathers 32 B a cycle with NUM_AGEN = 4 and 8 B a cycle per generator
below that. Five or six generators would still be held to 32 B a cycle by the ports and would miss
their N/4 rate by construction, so NUM_AGEN stays within 2 to 4.

Full rate needs L + 9 tags in flight, and there are 64. So the rate is min(1, 64/(L + 9)) sectors a
cycle, full for a fabric latency L up to 55 cycles and 2,048/(L + 9) B a cycle beyond.

.. list-table::
   :header-rows: 1

   * - Fabric latency L (cycles)
     - 55
     - 64
     - 80
     - 100
     - 128
   * - Gather rate (B a cycle)
     - 32.0
     - 28.1
     - 23.0
     - 18.8
     - 14.9

Credits never bind before tags. A credit goes back about six cycles after its return reached the
port, so at most about six of the 64 are away from the fabric while L + 1 tags are in it.

A tile of one slot must be complete, and released by the cluster, before the next tile of the same
slot starts. From the issue of a tile's last sector to the issue of the next tile's first sector
there are L + 17 + t cycles: L + 7 to the last bank write, 3 more to ``sh_done``, t from ``sh_done``
to ``sh_release`` (the cluster's own time), and 7 for the queued start, the hand-off and the first
step. A sequence of tiles of n sectors in one slot therefore runs at about 32n/(n + L + 16 + t) B a
cycle. For n = 512, L = 40 and t = 0 this is 28.8 B a cycle. With both slots running tile
sequences on separate rows, one slot's drain is hidden under the other slot's walk, and the rate
stays at 32 B a cycle as long as each slot's drain and release take less time than the other slot's
tile.

Reads and gather writes share the bank bandwidth. A conflict-free read uses all eight banks, so
while such reads arrive every cycle no gather write goes in and the fabric stalls behind the full
write path. The gather figure is therefore measured with no reads and the read figure with no
gather.

Shapes below full rate
----------------------

The rates below follow from the structure above, with four generators and L within its bound.

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - Shape
     - Rate
     - Cause
   * - one pixel per window and sector (R = S = 1 and C ≤ 32)
     - 16 B a cycle
     - the sequencer hands out at most one pixel every second cycle, and each pixel is one sector
   * - pixel count not a multiple of 4, one slot running
     - 32 × count / (4 × ceil(count/4)) B a cycle over the tile
     - the last round of the rotation leaves generators idle unless the other slot has pixels
   * - fewer than 4 pixels in a tile
     - 8 × count B a cycle
     - as above
   * - fabric latency L above 55
     - 2,048/(L + 9) B a cycle
     - 64 tags
   * - tile sequence in one slot
     - about 32n/(n + L + 16 + t) B a cycle
     - each tile drains before the next starts
   * - first tile after a GO
     - 361 cycles before the first pixel
     - setup sequence
   * - C not a multiple of 32
     - full sector rate, of which C/(32 × ceil(C/32)) is tensor data
     - the last sector of each tap is partly fill
   * - reads on the pairs that gather writes need
     - 0 while every pair is read
     - reads win
   * - fabric not ready
     - in proportion to the ready cycles
     - one request a cycle at most

Fill-only sectors run at full rate and take no fabric bandwidth. Their tags live only about 8
cycles, so a window with halo tolerates a longer fabric latency than the bound above.

The figures below come from the testbench and are entered from its runs. A blank entry has not been
measured yet.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Measured shape
     - Derived
     - Measured
     - Run
   * - steady state within a tile, L = 40 (``bench run test=workload``)
     - 32 B a cycle
     -
     -
   * - tiles on both slots, L = 40 (``bench run test=tiles``)
     - 32 B a cycle
     -
     -
   * - tile sequence in one slot, n = 512, L = 40 (``bench run test=tiles``)
     - 28.8 B a cycle
     -
     -
   * - R = S = 1, C = 32 (``bench run test=workload``)
     - 16 B a cycle
     -
     -
   * - L = 100 (``bench run test=fabric_stress``)
     - 18.8 B a cycle
     -
     -
   * - GO to first fabric request
     - about 370 cycles from the GO taking effect, about 400 from tge's acknowledge of the packet's
       last byte
     - 370 cycles from the GO taking effect
     - extra bench, ``test=setup``


Clocks
======

``core_clk`` enters on the west edge at mid height and feeds one tree. ``ring_clk`` feeds a small
tree in the north-west corner for the ring node and the ring side of the register bridge. There are
no clock muxes and no generated clocks. In ``shift`` both clocks run at 100 MHz.

Clock gates sit behind the wrapper ``tge_clock_gate`` (ICGx1_ASAP7_75t), with the test enable on
``scan_en``. The read path gates the input skid on ``sh_rd_ready`` and each half of each lane's
output registers on its served flag, and synthesis gates the other enabled registers, every four or
more flops that share an enable behind one gate. A register whose synchronous reset overrides its
enable could not be gated so, since its reset must act while the enable is low: synthesis folds the
reset into the enable first (flow/scripts/reset_enable_map.v), so that the gate opens in reset
cycles too. On the second run's netlist 1,281 such flops were ungated. Every macro
clock port has a gate of its own in its wrapper: each bank macro on its ``ce``, and each register
file's write and read clocks on ``wen`` and ``ren``. All of these enables come from registers
through internal logic, never from a port in the same cycle. The request skid gates its head on
``tail_valid | push_valid`` and its tail on a push behind a valid head, so ``fab_req_ready``
reaches only the head's hold select and no gate enable. Synthesis infers no further gate in the
skid.

The macros' clock gates are taken off the tree for clock tree synthesis and hung back on it, each
macro's gates behind a buffer of their own beside its clock pin. The banks get an early offset, so
that the macros launch early into the unswizzle. We plan 150 ps. The
address path into the macros has about 750 ps of slack at no offset (see Timing budgets), and the
offset leaves about 45 ps at the output registers for hold (the 218 ps clock-to-output less a 10%
early derate, less 150 ps). The achieved
offset is recorded with the clock tree run in runs/.

The tree's leaf nets are routed on the signal layers, so their wires, and not the buffers, set the
slew at the clock pins, against the limit of 60 ps at TT. The second run's tree (clusters of 20 sinks
within 40 um) left 20 register clock pins over it, up to 102.8 ps, on registers 20 um or more from
their leaf buffer. The tree is therefore built with clusters of 10 sinks within 20 um, a fanout
limit of 10 for the gated nets that the tree builder does not cluster, a buffer of its own for any
group of registers more than 20 um from its leaf buffer (port registers aside, which must stay
near the mean arrival), and a repair of clock wires longer than 60 um. A macro whose tree net lies
more than 60 um from its clock buffer is fed through a repeater halfway. The flow reads the slew at
every pin of both trees at TT, in a session of its own, and holds the sinks (register, clock gate
and macro clock pins) to the limit; the tree's own buffer inputs are listed too, since their slew
counts in the tree's delays. After the tree stage (placement estimates) a sink over 60 ps stops the
run. At global route each group of sinks over 55 ps (the 5 ps margin covers the gap to extracted
parasitics) gets a BUFx4 of its own beside it, driven from its net, since the wire and its vias and
not the driver set such a slew (sizing a driver up to BUFx16f changed nothing); a session of its own
then reads the slews again, and a sink still over stops the run before detailed routing. After the ECO the figures are a report on extracted parasitics, since sign-off
then judges the whole layout.

The port budgets count from the mean register arrival, so every register on a port path must be
clocked within 5% of the period (50 ps) of that mean at every corner. On the first routed layout 62
of 1,425 port registers, all in the read path's skid and output registers, came up to 54.6 ps early
at SS. The ECO on the routed database therefore reads the extracted arrivals and gives each leaf
buffer or clock gate that drives a port register more than 45 ps early one BUFx4 ahead of its clock
input (about 25 ps at SS), unless that would take its latest port register past 45 ps late. Every
register on that leaf moves with them, and the hold repair of the same ECO follows.

Crossings between the clocks are the register bridge (toggle and held fields, both ways) and the
reset synchronizers. Every crossing path is bounded by ``set_max_delay -ignore_clock_latency`` at
1.0 ns with a hold false path. The held fields are loaded only on the synchronized toggle, at least
one destination period after the toggle reaches the first stage, so 1.0 ns is enough both ways.


Resets
======

Every flop has a synchronous reset or none, because ASAP7 has no scan flop with an asynchronous
reset. Each reset port goes through a two-flop synchronizer (``tge_reset_sync``) in its own clock, so
a reset needs its clock running. ``ring_rst_n`` has a second synchronizer in ``core_clk`` for the core
side of the register bridge. What each reset clears, and what the ports do during it, is in
*tge interface*, section Resets. The minimum lengths are derived here.

Ring reset, 16 ring periods
   A link is held at zero in reset, and the zero must have settled at the far end before the far
   node leaves reset, or the far node sees a toggle that was never sent. From the fall of
   ``ring_rst_n`` at a node, its synchronizer takes 2 periods, its link register clears in the third,
   the wire takes up to 45 ns (40 ns outside and 5 ns inside, 5 periods) and the far node's
   synchronizer takes 2, so the far side reads zero after 10 periods. The far node leaves reset 2
   periods after its own ``ring_rst_n`` rises and judges the link one period later. So the reset must
   last at least 9 periods plus the skew between the resets of neighbouring nodes. With 16 periods,
   neighbouring nodes may see the ring reset up to 7 periods (70 ns) apart. The bridge clears its
   toggles in both domains within 3 periods and needs no more.

Core reset, 4 ring periods (40 core cycles at 1.0 GHz)
   The core logic needs 3 core cycles, 2 in its synchronizer and one for the synchronous clear. An
   access waiting in the bridge is answered with an error in the first reset cycle, and the
   tracker counts the staged tags in its first cycle. In ``shift`` the core clock runs at 100 MHz,
   where the same 3 cycles take 30 ns. We specify 4 ring periods (40 ns) so that one figure holds in
   both modes with a period to spare.

Fabric reset, 8 core cycles
   The tracker, skid, return register and owed counter need 3 core cycles (2 in the synchronizer and
   one to clear). The rest is margin for the fabric's own reset, which comes from the same source.
   ``fab_rst_n`` may be low only while ``core_rst_n`` is low, and it may rise with ``core_rst_n`` or
   before it. A tracker that leaves reset a cycle after the core is harmless, since nothing can be
   requested before a GO arrives over the ring.


Scan
====

Scan is full. The flow swaps every flop for SDFHx* by an odb script and stitches eight chains by
location after global placement, seven on ``core_clk`` and one on ``ring_clk``, so no chain changes
clock. No chain ends on the first stage of a synchronizer. SDFH has only an inverting output, so the
chains invert. From the flop estimate in Size, the seven core chains hold about 760 flops each and the
ring chain about 230, which takes 7.6 us to load at 100 MHz. The scan stage records the real lengths.


Floorplan
=========

Outline
-------

The macros take 12,376 um²:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um²)
   * - fakeram_256x64
     - 16.72 × 42.00
     - 16
     - 11,235.8
   * - fakeregfile_64x64
     - 8.36 × 28.00
     - 4
     - 936.3
   * - fakeregfile_32x46
     - 6.08 × 16.80
     - 2
     - 204.3
   * - total
     -
     - 22
     - 12,376.4

For the standard cells we take the 48,000 instances of the estimate. The flop table in Size gives
about 5,550 flops, which as SDFHx1 (0.365 um²) take 2,020 um². The other 42,450 instances are mostly
two- and three-input gates, inverters and buffers (NAND2x1 0.087 um², BUFx2 0.073 um², AO22x1
0.131 um²), and at a mean of 0.09 um² they take 3,820 um². With clock gates and taps we round the
sum up to 6,000 um². That was the trial figure; the outline below is the one fixed at RTL freeze
(runs/rtl_freeze.rst).

At RTL freeze the synthesized netlist, with every flop swapped for its scan twin, measures
6,220.2 um² of standard cells (43,396 cells before taps, port buffers, clock trees and repair),
so cells and macros take 18,596.7 um². At 48% utilization the core needs 18,596.7/0.48 =
38,743 um². The core is inset 1.08 um (four rows) from the die edge, which leaves room for the pin
wires to turn before the first row. For a die of height h and width 1.4 h,
(1.4 h − 2.16)(h − 2.16) = 38,743 gives h = 168.206 um and a width of 235.488 um. Rounded to whole
rows (0.27 um) and sites (0.054 um) of the core, the outline is:

.. list-table::
   :header-rows: 1

   * -
     - Width (um)
     - Height (um)
     - Area (um²)
   * - die
     - 235.494
     - 168.210
     - 39,612.4
   * - core
     - 233.334 (4,321 sites)
     - 166.050 (615 rows)
     - 38,745.1

The utilization is then 18,596.7/38,745.1 = 48.00%, and the die is 1.400 times as wide as it is
tall. From RTL freeze the flow uses this outline as it stands (``frozen_die_width`` and
``frozen_die_height`` in flow/settings.tcl). The floorplan stage still prints the die that the area
measured at each run would give, and stops if that area takes more than 50% of the frozen core.

Placement
---------

The banks fill the middle of the die. All lo macros are in the west half and all hi macros in the
east half, because output bit k only ever needs bit k of the eight banks. Each half has two rows of
four macros, banks 0 to 3 in the north row and 4 to 7 in the south row. A macro has its pins on the
long west edge, with ``rd_out`` at the south end (y 0 to 18.2 um) and the address and clock at the
north end. Macros face each other in pairs across a pin channel, R180 on the left and MX on the
right, so that both have their pins on the channel and ``rd_out`` at the north end. Pairs stand back
to back. The channels hold the read/write address muxes and the write data fan-out.

The south band holds the return registers at the pins, the staging macros under their banks (the
two that hold sector bits 63 to 0 and 191 to 128 under the lo half, the other two under the hi
half), the pending table and the arbiter at the middle, and the write scheduler. The west strip holds
the ring node, the register bridge and the ring reset synchronizer in a fence of 22.5 x 50 um beside
the ring pins, from 70% of the core height to its top. The placer puts the descriptor unit and the
generators in the south band next to the arbiter and the request port, which suits their data flow,
and the bank pin channels keep the banks' own address and data logic. Without the fence the ring
node and the bridge settled in the lo half's pin channels. The north band holds the input skid, the
conflict logic, the unswizzle muxes and the output registers.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Region (west to east)
     - Width (um)
     - Contents
   * - west strip
     - 28.08
     - ring node, bridge and ring reset synchronizer in the north fence; spill of the gather logic
   * - lo half
     - 94.96
     - four lo macro columns (4 × 16.72) and two pin channels of 14.04
   * - middle column
     - 14.20
     - read request logic at the north, pending table and arbiter at the south
   * - hi half
     - 94.96
     - as the lo half, flush with the east edge of the core

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Region (north to south)
     - Height (um)
     - Contents
   * - north band
     - 16.20
     - skid, conflict logic, unswizzle, 1,024 output registers
   * - macro rows
     - 84.00
     - two rows of 42.00 that abut
   * - south band
     - 65.04
     - return registers, staging (28.0 tall), pending table (16.8 tall), write scheduler

The channels are 14.04 um wide because shorter rows beside a macro get no tap cell in this flow, and
every cell must lie within 30 um of a tap. The north band is kept thin because the unswizzle wires
run from the south macro row to it inside one cycle. The read data of the south row passes over the
north row on M5 to M7, since the macros obstruct only M1 to M4. The floorplan script places the
regions from the outline by query, and the floorplan check holds the orientations, sides and
keep-outs.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 68

   * - Edge
     - Pins
     - Layer
     - Order and pitch
   * - north
     - 1,097
     - M5
     - ``sh_rd_data`` bit-major (bit k of lanes 0 to 7 together), bits 0 to 63 over the lo half and
       64 to 127 over the hi half, with the 73 request and handshake pins in the middle. One pin
       every third track (0.144 um) takes 158.0 um, so each half's 512 data pins (73.7 um) sit over
       its own macros.
   * - south
     - 320
     - M5
     - ``fab_`` pins at the middle, one every fourth track (0.192 um), 61.4 um in all
   * - west
     - 42
     - M4
     - ring links, ``ring_rst_n`` and ``ring_clk`` at the north end, ``core_clk`` at mid height, the
       other resets and the scan pins below it, one every 20 tracks (0.96 um)

The north edge counts ``sh_rd_valid``, ``sh_rd_ready``, ``sh_rd_row`` (64), ``sh_rd_swizzle`` (2),
``sh_rd_data_valid``, ``sh_rd_data`` (1,024), ``sh_done`` (2) and ``sh_release`` (2). The south edge
counts ``fab_req_valid``, ``fab_req_ready``, ``fab_req_addr`` (48), ``fab_req_tag`` (6),
``fab_ret_valid``, ``fab_ret_tag`` (6), ``fab_ret_data`` (256) and ``fab_ret_credit``. The west edge
counts two clocks, three resets, 20 ring pins and 17 scan pins. The pin order file is written by the
project and is part of the hand-off.

Routing layers
--------------

Signals route on M2 to M7 and power on M8 and M9. A third of the M7 tracks is reserved for the
cluster's L1 fill bus, which crosses the slice north to south. We block it as evenly spaced vertical
stripes over the whole die, so the loss is spread over every route. The die has 3,680 M7 tracks at
64 nm. The reservation is 307 stripes of four tracks (0.256 um) every 12 tracks (0.768 um), 1,228
tracks or 33.4% (``make check-floorplan``, item reservation/share). Stripes several tracks wide keep
the blockage edges from costing an extra track beside each stripe, and every route still finds free
M7 within 0.5 um.

Power grid
----------

Power runs on M1 and M2 followpins along the rows, M5 and M6 straps over the cell area, and an M8
and M9 mesh of 1.6 um straps every 10.752 um. The macros' supply pins are M4 rails across their
width, so every M5 strap over a macro meets every rail of its net. Each macro has a grid of its own:
a VDD and VSS pair of 0.216 um M5 straps in every free M7 column over its rails (7 pairs on a
fakeregfile_32x46, 10 on a fakeregfile_64x64, 20 or 21 on a fakeram_256x64), joined to M4 by square
cuts and stacked to M8 with two columns of cuts. The two stack pads on M7 lie 0.274 to 0.406 and
0.562 to 0.694 um from a reserved stripe's left edge, inside the free column (0.256 to 0.736 um),
and the script stops if they ever leave it. The core's M5 and M6 straps stay off each macro and its
halo. The M5 straps stand in the free M7 columns, so
their via stacks to M8 pass M7 only between the reserved stripes. Each stack has at most eight
rows of cuts, since a full stack under a 1.6 um M8 strap leaves an M6 pad taller than M6's largest
width across its direction (0.64 um, M6.W.2); with eight rows the pad is 0.600 um. The M6 pairs repeat at exactly half
the mesh pitch (5.376 um), centred between M8 straps, so no M6 strap of one net blocks a stack of the
other; with a pitch that drifted against the mesh, most stacks were silently left out (see
runs/pdn_stacks.rst). The M9 stripes are the block's supply pins.

Static IR drop must stay under 3% per rail, 21.0 mV at the typical 0.7 V at which sign-off reads it. The macros alone draw 53 mW (16 × 3,
4 × 1 and 2 × 0.5 mW), 84 mA at 0.63 V, of which each fakeram_256x64 takes 4.8 mA. These powers are
the specification's figures for typical-only views, so the drop that rests on them is an estimate.
The cell power comes from the workload run, and the grid run records the strap pitches and the drop.


Spare cells
-----------

From release 1.2 the layout carries spare cells in the base layers, so that a late fix can be made
in metal alone. They come in groups of one mix, 29 cells of the LVT flavour that the flops use:

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 54

   * - Kind
     - Cell
     - Count
     - Typical use in a fix
   * - ``inv``
     - INVx2
     - 4
     - inversion, a polarity change
   * - ``nand``, ``nor``
     - NAND2xp5, NOR2xp33
     - 4 each
     - a missing term, a gated enable
   * - ``ao``
     - AO22x1
     - 4
     - a 2:1 select with an inverter, or a load-enable mux in front of a flop
   * - ``aoi``, ``oai``
     - AOI22xp5, OAI22xp5
     - 2 each
     - compound terms
   * - ``xor``
     - XOR2xp5
     - 2
     - a parity or compare bit
   * - ``buf``
     - BUFx4
     - 2
     - a long wire to the fix
   * - ``flop``
     - SDFHx1
     - 4
     - a new register, the chains' own scan flop
   * - ``tie``
     - TIELOx1
     - 1
     - holds every input of the group

A group is four rows of about 3.35 um (13.1 um of row, 3.54 um²). Its cells are named
``spare_<group>_<kind><n>`` in the top module, with the group numbered from 00 at the south-west, so a
fix finds them by name. Every input of a group is on its TIELO and every output is open. A spare
flop's clock pin is tied low as well and its scan enable is on ``scan_en``, so it loads no clock
tree and stays off the chains. Gates and the tie are dont_touch. The flops are not, because a
dont_touch flop stops the tree builder (ODB-0370), but they stand FIRM like the gates, so no later
step moves them, and no repair finds a path through them to resize.

Every standard cell must lie within 25 um of a group's centre, measured from the cell's centre.
One group then serves at most a circle of 1,963 um², or 1,624 um² in a hexagonal pattern. The
rows outside the macros and their halos hold 24,119 um² (the spare stage's count in bins of
1 um), which would need at least 16 groups if they formed one compact region. They do not. The
macro rows split the middle of the die into seven columns 42 um tall in each macro row (the west
strip, four bank pin channels with 9 um of rows, the middle column and the east margin), and a
group in a 9 um channel reaches only about 430 um² of it. Each column therefore needs a group near
its south mouth, one in or near the row gap between the macro rows, and one near its north mouth,
and the 48 um tall south band needs a second row of groups below the mouths. The stage's plan
comes to 38 groups:

.. list-table::
   :header-rows: 1
   :widths: 50 15

   * - Region
     - Groups
   * - south band, below the channel mouths
     - 8
   * - channel mouths of the south macro row
     - 7
   * - inside the columns of the south macro row
     - 4
   * - row gap between the macro rows
     - 5
   * - inside the columns of the north macro row
     - 4
   * - channel mouths of the north macro row
     - 5
   * - north band
     - 5

That is 1,102 cells, about 2.1% of the instances, and 134.6 um², which adds 0.35 points of
utilization (49.01% to 49.36% at placement). The plan's first estimate of about 25 groups assumed a
reach of 25 um over open rows. With a reach of 30 um the stage would need 26 groups.

The stage (``flow/scripts/3_1_spares.tcl``) runs between global and detailed placement. It finds
the rows, the macros with their halos and the fixed cells by query, lists every place where a group
fits, and lets ``flow/scripts/spare_plan.py`` choose the fewest places that reach every 1 um bin of
row sites within 24.29 um (25 um less half a bin's diagonal). The soft blockage over the row gap
does not keep groups out. The stage records every spare's master, place and orientation in the
database, and the floorplan check holds them to that record on the placed and the final database.

A cell has at least one group within 25 um, which is 24 gates and 4 flops. More than half the
cells have two groups within 25 um, and nearly every cell has three or more within 40 um. The
counts of the release 1.2 build are in its run record.

A fix takes its cells from the nearest groups. A used gate's inputs move from the tie to the fix's
nets, and its output drives the new load. A used flop gets its clock from the nearest leaf net of
its clock tree, keeps ``scan_en`` on its enable, and joins the scan chains. The used flops are
spread over several chains so that the chains stay within two flops of each other. Only metal
changes: no cell is added, moved or resized, fill included. The nets that the fix does not touch
keep their wires. They are held as special wiring while only the changed nets are routed, and
their wires are then spliced back, because a plain detailed route of the routed database moves
neighbouring wires on every layer.

Timing budgets
==============

The figures are at SS, 0.63 V and 100 C, with the 1,000 ps period, 30 ps of setup uncertainty and
5% OCV on cells and nets. The SRAMs have only a typical view, which is derated by 10%, so every
figure that rests on an SRAM is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Path
     - Budget
   * - macro to unswizzle to output register
     - 30 uncertainty, 240 macro clock to output (218 ps typical plus 10%), 150 for the 8:1 mux, 30
       setup, leaving 550 ps for wire and buffers over at most about 140 um, and 150 ps more from
       the early macro clock
   * - bank address register to macro
     - about 50 clock to output, 40 for the address mux, 60 of wire, 55 macro setup (50 ps plus
       10%) and 30 uncertainty, so about 750 ps of slack before the macro clock offset
   * - ``sh_`` input to skid register, output register to ``sh_`` pin
     - 570 ps each (1,000 less the 400 ps port budget and the uncertainty), with no logic
   * - ``fab_`` input to return register, output register to ``fab_`` pin
     - 420 ps each, with no logic. ``fab_req_ready`` drives only the skid head's hold select.
   * - ``sh_done`` and ``sh_release``
     - 570 ps each between the port and a register in the west strip, about 150 um away
   * - generator and sequencer pointer step
     - one 22- or 21-bit add a cycle with a registered carry
   * - ring link
     - 40 ns outside, and 5 ns inside bounded by ``set_max_delay`` (45 ns pin to first flop and last
       flop to pin); the sender waits 50 ns before it toggles ``req``, and the receiver captures at
       least two periods after ``req`` reaches it
   * - clock crossings and reset inputs
     - 1.0 ns, ``set_max_delay -ignore_clock_latency`` with a hold false path

Hold is checked at FF with 8 ps of uncertainty. SLVT may be at most 25% of the instances.

Ring timing
-----------

A byte on a link takes 11 ring cycles with short wires: 5 to settle before ``req`` toggles, 2 in the
receiver's synchronizer, 1 to capture and toggle ``ack``, 2 in the sender's synchronizer and 1 to
load the next byte. At the 40 ns budget each way, ``req`` and ``ack`` each take 4 more, so a byte
takes 19 ring cycles (110 to 190 ns). A packet of 8 bytes holds a link for 88 to 152 ring cycles.

A node holds one packet at a time. It receives the whole packet, decides in one cycle, executes it
through the bridge if it is addressed (about 5 ring cycles), and then sends it on before it takes the
next. A stream of packets therefore moves at one packet per 16 byte times plus 6 cycles at the target,
182 to 310 ring cycles. Loading a slot takes 16 register writes (15 field registers and CTRL), so
the ring-limited load time of a slot is 16 × 182 to 16 × 310 ring cycles, 29 to 50 us, plus the
transit of the first packet to the node, 89 to 153 ring cycles a node on the way (up to 220 us
through 144 nodes). A tile of 512 sectors gathers in 0.51 us. This is why a slot runs a sequence of
T tiles from one GO, so that the ring carries no traffic per tile.


Speed grade tge_1g1
-------------------

The 1.1 GHz grade is the same slice on the same layout: outline, pins and pin order, M7
reservation, macros and grid are those frozen for ``tge``. Only ``core_clk`` changes, to 909 ps in
``func`` at SS with the same 5% OCV and the same uncertainties. The cluster and the fabric close at
the faster clock too, so the port budgets keep their shares of the cycle outside the block. The ring,
``ring_clk`` and the shift mode are unchanged. Throughput and latency stay in cycles.

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - Path
     - tge, 1,000 ps
     - tge_1g1, 909 ps
   * - register to register
     - 970 ps
     - 879 ps
   * - ``sh_`` outside, inside (40% outside)
     - 400 ps, 570 ps
     - 364 ps, 515 ps
   * - ``fab_`` outside, inside (55% outside)
     - 550 ps, 420 ps
     - 500 ps, 379 ps
   * - macro to unswizzle, left for wire and buffers
     - 550 ps
     - 459 ps
   * - clock crossings and reset inputs
     - 1,000 ps
     - 909 ps
   * - port registers from the mean clock arrival (5% of the period)
     - 50 ps
     - 45 ps

The inside figures subtract the 30 ps setup uncertainty. One layout serves both grades, so the flow
closes every stage against ``flow/constraints/tge_1g1_func.sdc``. A layout that meets 909 ps with
the grade's budgets meets ``tge_func.sdc`` too, since every budget of ``tge`` is at least as loose,
and ``tge_func.sdc`` stays the sign-off constraints of ``tge``. Power and IR drop of the grade are
taken on the workload run at 909 ps, with the macro power of its limits (3.3, 1.1 and 0.55 mW), so
the 3% IR limit applies at about 10% more current than for ``tge``.


Size
====

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Cells, estimate
   * - read path (skid, bank registers, 1,024 output registers, unswizzle)
     - 1,400
     - 9,000
   * - write path (return registers, queue, scheduler, write stage, data muxes)
     - 1,200
     - 5,000
   * - request arbiter and tags
     - 400
     - 1,500
   * - generators, each
     - 350
     - 2,500
   * - descriptor unit and bridge
     - 1,000
     - 3,000
   * - ring node
     - 150
     - 500

With four generators this is about 30,000 cells before buffering and scan. The first full-size
synthesis counts them by unit, and NUM_AGEN is then set within 2 to 4 to come nearest the 48,000
instances of the estimate. Nothing is padded or cut to reach a size.


Verification
============

The specification and a Python reference model (``model/tge_model.py``) come first. The model gives
the expected shared-memory image of a descriptor (the im2col walk, fill and swizzle) and the read
result and pass count of a request. Its cases are in ``tests/cases/``, committed with their
generator.

The fabric tag and credit protocol and the bank pipeline are model-checked in Murphi before their RTL,
and ``make model`` runs both outside CI.

``model/fabric_link.m``
   The messages of the fabric link (request, return, credit) with the request skid, the tracker, the
   arrival queue and the write scheduler, through core and ring resets while the fabric runs on. It
   uses three tags, two rows and the two-entry skid, the smallest size at which a stale return meets a
   reused tag. A message that a state does not expect is an error. It checks that no tag has two
   owners, that every sector written carries its own allocation's data, that credits balance, and that
   every state can return to idle. It leaves out addresses, data values, the generators (a free
   request source) and timing (the fabric takes any order and any latency).

``model/bank_pipeline.m``
   The read passes with conflict replay, reads winning, the write stage hold and the write scheduler,
   cycle by cycle with all their tables and only the stalls that this specification states. It checks
   that every read returns the word that the banks held at its macro access, that requests return in
   order with the stated latency, and that the write stage drains within a bounded number of cycles
   once reads pause. It is small: two lanes and one bank pair in the 32 B mode, two rows and three
   tags, with fill per half-sector. It cannot show a write to one pair going ahead while another pair
   is read, and it checks the drain by a bound rather than by liveness (the liveness search took nine
   minutes). Three rows or more did not finish within ten minutes.

Neither model found a counterexample against this specification (``make model``: fabric_link
393,728 states in 7 s, bank_pipeline 474,102 states in 33 s). Each check was seen to fail on a planted
fault variant of the model, and the counterexamples of those variants are bench cases (staged sectors
at a core reset, overlapping resets with the fabric running, a held skid at a core reset, a write
waiting for a one-bank read). model/README.rst lists what each model had to decide that this
specification left open.

The self-checking testbench is written from this specification and *tge interface*, not from the RTL.
It checks every read against a shadow memory and the reference model, has a watchdog, and runs each
case below as ``bench run test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Case
   * - workload
     - sustained gather on both slots with L = 40 and no reads, then conflict-free reads with no
       gather; prints ``FIGURE gather_bytes_per_cycle``, ``FIGURE read_bytes_per_cycle`` and ``FIGURE
       read_latency_cycles`` and gives the activity for power. Credits return to 64 when idle. The
       gather figure counts the bytes of the tiles completed (``sh_done``) between two completions,
       four tiles of both slots; the fabric request rate over the same run is printed as ``FIGURE
       gather_request_bytes_per_cycle``.
   * - swizzle
     - every swizzle mode, written and read back
   * - conflicts
     - every pass count from 1 to 8, the request behind a conflicting one, and ``sh_rd_ready``
   * - fill
     - taps outside H and W, wholly out-of-bounds sectors, C not a multiple of 32, the fill pattern
   * - misaligned
     - GO with a misaligned base or stride and every other refusal: error, no fabric request, no
       ``sh_done``
   * - fabric_stress
     - ready stalls, out-of-order returns, L = 100 expecting 18.8 B a cycle and no hang, credit count
   * - tiles
     - tile sequences through T and NEXT, NEXT before and after completion, releases early and late,
       GO to an active slot, no row overwritten before its release
   * - ring
     - broadcast write to a busy slot, broadcast read, completed header, hop decrement
   * - core_reset
     - core reset alone at its minimum of 4 ring periods (40 cycles at 1.0 GHz, 45 at 1.1 GHz) in
       mid-traffic with staging full and returns held, ring accesses during it, the first access
       after it, stale returns dropped, credits balanced
   * - ring_reset
     - ring reset alone at 16 periods in mid-packet, the first packet after it, gather and reads
       unaffected
   * - resets
     - both resets together and overlapping with the fabric left running, from a random start state,
       in each cycle of a bridge transfer, and the power-on sequence with ``fab_rst_n``
   * - random
     - random descriptors in both slots over several rounds, each image read back, with every row
       also read during the gathers. Until the tile's ``sh_done`` a word under a waiting gather write
       may read old or new, but never old again once new was read; from ``sh_done`` on it must be
       new.

The fabric model counts requests, returns and credits since each fabric reset, and the bench
checks at every idle point and at the end of each run that every planned sector was requested
exactly once, so a request lost or repeated under random ``fab_req_ready`` (fabric_stress, random)
fails.

An extra bench in ``tests/bench/`` (``tge_extra_tb``, with its own ring master and fabric model)
adds three runs that the signoff command counts for mutants and coverage, but not at a release:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Case
   * - stale_tags
     - all 64 tags in the fabric at a core reset of the minimum length (four ring periods, 40
       cycles at 1.0 ns and 45 at 0.909 ns), stale returns after and across the reset, then 64 tags
       in flight again, each tile read back
   * - bypass
     - one-sector pixels with ``fab_req_ready`` high three cycles in seven, so that a generator takes
       its next pixel in the cycle in which it issues its last sector; CTRL commands 0 and 3 refused
   * - setup
     - the cycle in which a GO takes effect, found from the ports by the last dropped ``sh_release``
       pulse; prints ``FIGURE setup_cycles`` (a GO's first request less a queued tile's, 361) and
       ``FIGURE first_request_cycles`` (370) and fails on any other count

``tests/clock_gates/`` wraps the testbench with a probe on each of the 28 macro clock ports (16
bank ports, and the write and read ports of the six register files). At every rising clock edge in
which a port is used, the macro's own gated clock must rise too. It also counts the bytes written
into the banks, which must equal 32 for each sector of the completed tiles. ``make check-gates``
runs it on workload and random, then with one gate's enable forced low, which must fail. The probes
reach inside the design, which the signoff bench does not allow, so they stand outside it.

``tests/ring/tge_ring_chain_tb.sv`` runs five ring nodes in series against a master model, so a
packet passes nodes before and after its target. It checks the hop count, the completed header, the
broadcast and the status byte, and it measures the ring figures above.

Beyond the sign-off command, the project's own checks are a scan shift simulation through every
chain, a short four-state simulation in Icarus in which no control output is unknown after reset,
the SLVT share, the absence of fakeram_256x128 in the netlist and the GDS, the M7 reservation and the
north pin order on the routed layout, and the floorplan check (utilization, keep-outs, pin sides and
order, macro orientations, routing layers). The floorplan check and the fakeram_256x128 check are
written and are seen to fail on their bad inputs (``make check-faults``). The others need the routed
layout and stand in ``signoff/pending`` until they exist.
