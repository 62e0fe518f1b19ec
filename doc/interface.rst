=============
tge interface
=============

This document gives what is seen at the ports and registers of tge, fully enough to write a
testbench from. The core ports are sampled and driven on the rising edge of ``core_clk``. The ring
links are asynchronous handshakes, and the ring node runs on ``ring_clk``. Bit 0 is the least
significant bit of every bus, and a cycle means a ``core_clk`` cycle unless a ring cycle is named.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - Port
     - Dir
     - Width
     - Use
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.0 GHz (100 MHz in ``shift``)
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``, ``ring_rst_n``, ``fab_rst_n``
     - in
     - 1 each
     - core, ring and fabric resets, active low (see Resets)
   * - ``sh_rd_valid``
     - in
     - 1
     - read request valid
   * - ``sh_rd_ready``
     - out
     - 1
     - read request ready, from a register
   * - ``sh_rd_row``
     - in
     - 64
     - row address of lane j in bits 8j+7 to 8j
   * - ``sh_rd_swizzle``
     - in
     - 2
     - swizzle mode that the rows were written with
   * - ``sh_rd_data_valid``
     - out
     - 1
     - one-cycle strobe with the response
   * - ``sh_rd_data``
     - out
     - 1,024
     - lane j in bits 128j+127 to 128j, byte i of the lane in bits 128j+8i+7 to 128j+8i
   * - ``sh_done``
     - out
     - 2
     - one-cycle pulse when a tile of slot 0 or 1 completes
   * - ``sh_release``
     - in
     - 2
     - one-cycle pulse when the cluster has finished with the rows of slot 0 or 1
   * - ``fab_req_valid``
     - out
     - 1
     - sector request valid
   * - ``fab_req_ready``
     - in
     - 1
     - sector request ready
   * - ``fab_req_addr``
     - out
     - 48
     - byte address of the sector, bits 4 to 0 always 0
   * - ``fab_req_tag``
     - out
     - 6
     - tag of the request
   * - ``fab_ret_valid``
     - in
     - 1
     - sector return valid, no ready
   * - ``fab_ret_tag``
     - in
     - 6
     - tag of the return
   * - ``fab_ret_data``
     - in
     - 256
     - byte b of the sector (address + b) in bits 8b+7 to 8b
   * - ``fab_ret_credit``
     - out
     - 1
     - one-cycle pulse that gives one credit back to the fabric
   * - ``ring_in_data``, ``ring_in_req``
     - in
     - 8, 1
     - ring link from the upstream node
   * - ``ring_in_ack``
     - out
     - 1
     - acknowledge to the upstream node
   * - ``ring_out_data``, ``ring_out_req``
     - out
     - 8, 1
     - ring link to the downstream node
   * - ``ring_out_ack``
     - in
     - 1
     - acknowledge from the downstream node
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and the test enable of every clock gate, low in ``func``
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs, seven chains on ``core_clk`` and one on ``ring_clk``
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs, 0 in the RTL and stitched after placement

Shader read port
================

A read request is taken in a cycle in which ``sh_rd_valid`` and ``sh_rd_ready`` are both high. Lane
j returns the 16-byte word at row r_j of logical bank j. That word is held in physical bank j XOR
s(r_j), where s is the swizzle value of the request's mode:

.. list-table::
   :header-rows: 1

   * - ``sh_rd_swizzle``
     - Mode
     - s(r)
     - Largest pass count
   * - 0
     - none
     - 0
     - 1
   * - 1
     - 32 B
     - r[0]
     - 2
   * - 2
     - 64 B
     - r[1:0]
     - 4
   * - 3
     - 128 B
     - r[2:0]
     - 8

Gather writes use the same mapping, so a row read with the mode it was written with returns the
logical bank words in lane order.

A request needs as many passes P as the largest number of its lanes that map to one physical bank.
Two such lanes always have different rows, so they never share a pass. For example, in mode 3 with
row j on lane j every lane maps to physical bank 0 and P = 8, while in mode 0 every request has
P = 1.

The passes of a request run in consecutive cycles. Its first pass f is the cycle after it was taken,
or the cycle after the last pass of the request ahead of it, whichever is later. Then:

* ``sh_rd_data_valid`` is high in cycle f + P + 2 only, with all 1,024 bits of ``sh_rd_data`` valid
  in that cycle. With no wait ahead, a request taken in cycle n returns in cycle n + 3 + P, which is
  n + 4 without a conflict.
* ``sh_rd_ready`` is low in cycles f + 1 to f + P − 1, and high otherwise outside reset.
* Responses come in request order.

So a request can be taken every cycle when there are no conflicts, which gives 128 B a cycle. A
request taken in the cycle after one that needs P passes waits P − 1 cycles more than its own latency.
For example, request A in mode 3 with P = 8 is taken in cycle 0 and returns in cycle 11. Request B,
without a conflict, is taken in cycle 1 (ready is still high), has its pass in cycle 9 and returns
in cycle 12. ``sh_rd_ready`` is low in cycles 2 to 8.

Reads always win over gather writes. A gather write waits while a read uses either bank of its pair,
and a read never waits for a write. While conflict-free reads come every cycle, no gather write goes
in at all.

``sh_done[s]`` pulses once for every completed tile of slot s, and the two slots can complete in
either order. A read taken in the cycle of the pulse or later returns the whole tile. The cluster
pulses ``sh_release[s]`` once for each tile, no earlier than the cycle of that tile's ``sh_done[s]``
and after the data of its last read of the slot's rows has returned, and the rows may be written
again from the next cycle.

Gather result
=============

A slot's tile is ``count`` consecutive output pixels (n, p, q), with q fastest, starting at the start
pixel. From one pixel the walk moves on as follows, with the window origin h0 = p × conv_stride_h −
halo_h and w0 = q × conv_stride_w − halo_w (signed):

* q advances, unless the next origin w0 + conv_stride_w would have w0 + conv_stride_w + dil_w × (S −
  1) ≥ W + halo_w.
* Otherwise q returns to 0 and p advances, unless likewise h0 + conv_stride_h + dil_h × (R − 1) ≥ H +
  halo_h.
* Otherwise q and p return to 0 and n advances, or returns to 0 when n + 1 ≥ N.

So there are Q = floor((W + 2 × halo_w − dil_w × (S − 1) − 1)/conv_stride_w) + 1 output columns
where that is at least 1. A start pixel outside the output follows the same rules from where it is.

For pixel i of the tile (i from 0), every tap and channel sector is visited in this order, k fastest::

   csec = ceil(C / 32),  spp = R * S * csec
   for r in 0 .. R-1, for s in 0 .. S-1, for k in 0 .. csec-1:
     h = h0 + r * dil_h,  w = w0 + s * dil_w
     in bounds  = (0 <= h < H) and (0 <= w < W)
     address    = base + n * stride_n + h * stride_h + w * stride_w + 32 * k   (mod 2**48)
     mask bit b = 1 if not in bounds, or if 32 * k + b >= C                   (b = 0 .. 31)
     t          = i * spp + (r * S + s) * csec + k
     row        = (first_row + t div 4) mod 256,  sector slot = t mod 4

Byte b of the sector goes to byte 32 × slot + b of the row, and byte 16j + i of a row is byte i of
logical bank j. A byte whose mask bit is 1 takes fill byte b mod 4 (FILL bits 8(b mod 4)+7 to
8(b mod 4)), and every other byte takes the L2 byte at address + b. A sector with its tap out of
bounds is fill-only and makes no fabric request. Writes are full 16-byte bank words. No reset clears
the memory.

For example, with C = 64 and R = S = 3 a pixel has spp = 18 sectors, so it fills four and a half
rows, and pixel 1 starts at t = 18, row first_row + 4, sector slot 2.

A tile of more than 1,024 sectors wraps onto its own first rows, and the outcome is listed under
Where requests meet.

Registers
=========

Registers are 32 bits and are reached over the ring. The address byte is {3'b000, slot, index}, so
0x00 to 0x0F are slot 0 and 0x10 to 0x1F slot 1. Every other address is refused. Unused bits read 0
and are ignored on a write. A core reset sets every register to 0.

.. list-table::
   :header-rows: 1
   :widths: 6 20 74

   * - Index
     - Name
     - Bits
   * - 0
     - BASE_LO
     - base[31:0]
   * - 1
     - BASE_HI
     - [15:0] base[47:32]
   * - 2
     - SIZE_CW
     - [15:0] C, channel extent of dim 0 in bytes, and [31:16] W (dim 1)
   * - 3
     - SIZE_HN
     - [15:0] H (dim 2) and [31:16] N (dim 3)
   * - 4, 5
     - STRIDE_W_LO, STRIDE_W_HI
     - byte stride of dim 1, [31:0] in LO and [47:32] in HI[15:0]
   * - 6, 7
     - STRIDE_H_LO, STRIDE_H_HI
     - byte stride of dim 2, as above
   * - 8, 9
     - STRIDE_N_LO, STRIDE_N_HI
     - byte stride of dim 3, as above
   * - 10
     - WINDOW
     - [3:0] R, [7:4] S, [11:8] conv_stride_h, [15:12] conv_stride_w, [19:16] dil_h, [23:20] dil_w,
       [27:24] halo_h, [31:28] halo_w
   * - 11
     - MODE
     - [1:0] swizzle mode, [15:8] first row, [31:16] tile count T
   * - 12
     - FILL
     - fill pattern
   * - 13
     - START_QP
     - [15:0] start q (output column), [31:16] start p (output row)
   * - 14
     - START_N_COUNT
     - [15:0] start n, [31:16] pixel count of a tile
   * - 15
     - CTRL
     - write: [1:0] command, 1 GO and 2 NEXT (0 and 3 are refused). Read: [0] running, [1] release
       flag, [2] last GO refused, [31:16] queued tiles

Dim 0 is contiguous, with an element stride of one byte. A read of any register is always answered.
A write to a field (index 0 to 14) of an active slot is refused, where active means running or with
tiles queued. A refused access changes nothing.

A GO is refused when the slot is active, when base[4:0] or bits 4 to 0 of any stride are not 0, or
when any of C, W, H, N, R, S, conv_stride_h, conv_stride_w, dil_h, dil_w, the pixel count or T is 0.
A refused GO makes no fabric request and gives no ``sh_done``.

Tiles, GO and NEXT
==================

Each slot keeps a running flag, a 16-bit count of queued tiles, a sticky release flag, and its place
in the pixel walk.

* An accepted GO starts tile 0 at the start pixel and queues T − 1 more tiles. It clears the release
  flag and the GO refused flag. A refused GO sets the GO refused flag. A GO does not wait for the
  release flag, so it must follow the cluster's release of the slot's previous tile; a pulse after
  it releases tile 0.
* NEXT adds one queued tile. It is refused when 65,535 tiles are already queued, or when the slot has
  had no accepted GO since the last core reset or since a field of the slot was last written.
* ``sh_release[s]`` sets the release flag of slot s. Every start of a tile of slot s clears it.
* A queued tile starts when the slot is not running, at least one tile is queued and the release
  flag is set. It takes one tile off the queue, continues the walk at the pixel after the last pixel
  of the slot's previous tile, and writes from the first row again.

NEXT therefore gives the same result whether it reaches the slot just before or just after the
current tile completes, and a whole sequence of tiles runs from one GO with only ``sh_release``
pulses from the cluster.

For example, GO with T = 3 gathers tile 0 and pulses ``sh_done``. The cluster reads the rows and
pulses ``sh_release``, and tile 1 starts at pixel ``count`` of the walk. After tile 2 the slot is
idle. A NEXT then runs a fourth tile from pixel 3 × ``count`` once the third release has come, and
it starts at once if that release came before the NEXT.

L2 fabric port
==============

A request is offered with ``fab_req_valid`` high and is taken in a cycle in which ``fab_req_ready`` is
also high. An offered request keeps its address and tag until it is taken, also through a core
reset. At most one request is taken a cycle, and no two outstanding requests share a tag. The tag
values that tge picks are not part of this specification.

The fabric returns each request exactly once, in any order and after any latency, with
``fab_ret_valid`` high for one cycle and the request's tag. It may send a return only while it holds
a credit, and each return spends one. The fabric holds 64 credits after its own reset, and each
``fab_ret_credit`` pulse gives one back. When tge is idle and every credit owed has been sent, the
fabric holds 64 again. A return for a tag that is not outstanding, or a return without a credit, is
outside this specification.

The gather rate against the fabric latency is derived in *tge specification*, section Gather rate
(full rate up to 55 cycles from acceptance to return).

Register ring
=============

Link
----

Each link is a two-phase bundled-data handshake, 8 data bits with ``req`` and ``ack``. The sender
drives the byte, waits five ring cycles, toggles ``req`` and holds the byte until ``ack`` equals
``req``. The receiver passes ``req`` through a two-flop synchronizer, captures the byte on a toggle
and then toggles ``ack``. A node takes a byte only when it can store it, so a full node holds off its
upstream node by leaving ``ack`` alone. A byte takes 11 ring cycles with short wires and 19 at the
40 ns budget each way.

Packet
------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Byte
     - Content
   * - 0
     - header (hop count)
   * - 1
     - command: 0x00 read, 0x01 write, any other value is refused
   * - 2
     - register address
   * - 3 to 6
     - data, least significant byte first
   * - 7
     - status, bit 0 refused (ORed in by every node that refuses) and bit 1 executed (set by a node
       that executes it); bits 7 to 2 pass unchanged

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Header
     - Node action
   * - 0
     - This node. It executes a read or write and forwards the packet with header 254. It refuses any
       other command, sets status[0] and forwards with 254.
   * - 1 to 253
     - forwarded with the header decremented, nothing else touched
   * - 254
     - Completed. Forwarded unchanged, never executed, status untouched.
   * - 255
     - Broadcast. Every node executes a write and forwards it with 255. A read or any other command is
       refused, with status[0] set, and forwarded with 255.

A node receives a whole packet, acts on it and then forwards it, and holds one packet at a time. An
executed access sets status[1] if the core accepts it and status[0] if the core refuses it. A read
that is answered puts the read value into bytes 3 to 6, and a refused read leaves them as they came.
The master addresses the k-th node after it (from 0) with header k. For example, a write to node 5
leaves the master with header 5, reaches node 5 with header 0 and passes nodes 6 to 143 with header
254. A packet whose header exceeds the number of nodes comes back with its header reduced by that
number and its status untouched.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Reset
     - Clears
     - While it is asserted
   * - ``core_rst_n``
     - the descriptor slots and registers, generators, arbiter and free tags, arrival queue, write
       scheduler and read pipeline
     - ``sh_rd_ready``, ``sh_rd_data_valid`` and ``sh_done`` are 0, and ``sh_release`` and
       ``sh_rd_valid`` are ignored. Ring accesses are refused. The request skid still offers the
       requests it holds. Returns are taken and dropped, and credits are still sent.
   * - ``ring_rst_n``
     - the ring node and both sides of the register bridge
     - ``ring_out_req``, ``ring_out_data`` and ``ring_in_ack`` are 0 and no byte is taken. Gathers,
       reads and the registers are untouched.
   * - ``fab_rst_n``
     - the fabric tracker, return register, request skid and owed credits
     - ``fab_req_valid`` and ``fab_ret_credit`` are 0 and ``fab_ret_valid`` is ignored

Each reset is synchronized in two flops of its own clock, so its clock must run. The column "While
it is asserted" holds from the second rising edge after the edge that first samples the port low.
In the two cycles before, the logic still runs: a read request can be taken, ``sh_done`` can pulse,
``fab_req_valid`` can stay high and a register access can be answered. Whatever such a cycle starts
is then cleared by the reset like the rest. A reset must last at least:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Rule
   * - ``ring_rst_n``
     - 16 ring periods
     - reaches every node of a ring, neighbours no more than 7 ring periods apart
   * - ``core_rst_n``
     - 4 ring periods (40 cycles at 1.0 GHz, 45 at 1.1 GHz)
     - may start and end at any time
   * - ``fab_rst_n``
     - 8 cycles
     - low only while ``core_rst_n`` is low, and released with it or before it

The lengths are derived in *tge specification*, section Resets. After a reset ends:

* ``sh_rd_ready`` goes high at most four cycles after ``core_rst_n`` rises, and a request held valid
  from the first cycle after the reset is taken in the first cycle with ready high.
* A register access that reaches the core after its synchronized reset has ended is executed.
* A byte whose ``req`` toggles in any ring cycle after ``ring_rst_n`` rises is taken. A sender must
  not toggle ``req`` while the receiver is in reset, and its link must not fall to 0 more than 5 ring
  periods before the receiver's ``ring_rst_n`` falls, which the link of a tge node never does.

A core reset and a ring reset may overlap in any way. Each does its own part, and neither of them,
alone or together, clears the fabric tracker. Only ``fab_rst_n`` does that, together with the
fabric's own reset. At power-on all three resets are asserted.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - a read and a waiting gather write on one bank
     - The read goes first and returns the old word. The write goes in the first cycle in which
       neither bank of its pair is read, and until then the write path waits behind it.
   * - several lanes of a read on one bank
     - one pass per lane, lowest lane first, as in Shader read port
   * - two sectors for one row and bank
     - Two sectors of one row in different sector slots land on different bank pairs, so they never
       meet. One row and sector slot gets two sectors only when a tile has more than 1,024 sectors or
       the live rows of the two descriptor slots overlap. The sector written last stays, and which one that is follows the
       fabric's return order, so it is free. Software must avoid both.
   * - a queued tile and ``sh_release``
     - The tile starts when the previous tile has completed and the release flag is set. The
       cluster's pulse for a tile comes no earlier than that tile's ``sh_done[s]`` (Shader read port),
       so it always finds the tile completed. A pulse in the same cycle as a start of that slot is
       dropped, since the start clears the flag, and one before the start is absorbed by a flag that
       is already set. A pulse longer than one cycle sets the flag again after the start, so it must
       last one cycle.
   * - a field write to an active slot
     - Refused, and nothing changes. A read of any register is answered.
   * - GO against a slot whose last tile is completing
     - Before the completion the GO is refused (error, CTRL[2] set, nothing else changes). After it
       the GO is a fresh launch. In the cycle of the completion either can happen.
   * - NEXT against a completing slot
     - the same result on either side, one more tile that continues the walk and starts once the slot
       has completed and its release flag is set
   * - a broadcast write that one node refuses
     - That node does not execute it, sets status[0] and forwards it with 255. The other nodes execute
       it. The master sees status[0] and must read back each node to learn which refused.
   * - a broadcast read
     - refused by every node and executed by none
   * - an access while the core is in reset
     - Refused without touching the core. An access that the core has not answered when the reset
       starts is refused too.
   * - an access while the ring is in reset
     - No byte is taken and the packet that a node holds is lost. An access inside the bridge when the
       reset starts may or may not take effect in the core, and gets no answer. After a ring reset the
       master reads back what it needs. A GO or NEXT that was cut off shows in CTRL only while its
       tiles run or are queued; after that only ``sh_done`` shows whether it ran.
   * - a read request taken before a core reset
     - dropped, no ``sh_rd_data_valid``
   * - returns for tags outstanding at a core reset
     - Every tag in the fabric or in the request skid at the reset turns stale. Its return is dropped
       and credited, and the tag is not used again until that return has come. Requests in the skid
       are still sent.
   * - sectors already staged at a core reset
     - dropped, and each is credited within a few cycles of the reset
   * - a return during a core reset
     - dropped and credited
   * - overlapping core and ring resets
     - as a core reset and a ring reset each alone, with the tracker and its stale tags kept
