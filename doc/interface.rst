Tile binner interface
=====================

The tile binner (``tiler``) takes clip-space vertices and triangles from the
front end, bins every visible triangle into 32x32-pixel tiles, and writes
per-tile lists of primitive pointers, the packed vertex data that the
pointers address, a tail array and a completion record to memory over an
AXI4 write port. This document gives everything that you can see at the
ports and in memory. The unit structure behind it is in :doc:`units`.

Clocks and resets
-----------------

=============  ==========  =====================================================
Clock          Period      Use
=============  ==========  =====================================================
``clk``        0.9375 ns   Datapath, AXI port, BIST at speed. 5 ns in scan shift.
``test_clk``   20 ns       BIST start, select, done and pass. Asynchronous to
                           ``clk``.
=============  ==========  =====================================================

``rst_n`` resets the ``clk`` domain and ``test_rst_n`` the ``test_clk``
domain. Both are active low, asynchronous at the pin and synchronised inside
by two flip-flops, so a reset takes effect on the second ``clk`` (or
``test_clk``) edge after the pin falls and ends on the second edge after it
rises. Hold each reset low for at least four cycles of its clock.

``rst_n`` is shared with both link partners of the ``clk`` domain: the L2 port
behind the AXI interface, and the front end's slot allocator and clipper. AXI
requires both ends of a link to be reset together, and a vertex lost in the
pipeline would otherwise leave its slot's old contents readable. Vertices,
triangles and writes in flight are lost. The front end must resend from the
start of a pass after a ``clk`` reset.

A reset of one domain alone does the following.

* ``rst_n`` alone: every ``clk`` register returns to its reset value, all
  configuration registers read zero, slot counts are cleared, and the tag and
  tail macros are swept to empty (2,048 cycles) before ``prim_ready`` and
  ``vtx_ready`` rise. A BIST run in progress is abandoned, and its done and
  pass bits are cleared in the ``clk`` domain, so the test domain sees done
  fall after its synchronisers. If ``bist_start`` is still high when the
  reset ends, its synchronised rising edge starts a new run. ``test_clk``
  registers are untouched.
* ``test_rst_n`` alone: ``bist_done`` and ``bist_pass`` go low while it is
  asserted. The synchronisers into ``clk`` and the BIST run itself belong to
  the ``clk`` domain and are untouched, so the pass bits held there reappear
  three ``test_clk`` cycles after the reset ends and the done bits five. The datapath is
  untouched.

No ready or valid output is asserted while its domain is in reset, so no port
accepts a transfer while the logic behind it is in reset. ``vtx_ready``,
``prim_ready``, ``clip_valid``, ``axi_awvalid``, ``axi_wvalid`` and
``axi_bready`` are low from the second ``clk`` edge after ``rst_n`` falls, in
the cycle in which the reset takes effect, and ``axi_bready`` rises one cycle
after the reset ends. After ``rst_n`` rises, ``prim_ready`` and ``vtx_ready``
stay low for the sweep, and rise together 2,050 cycles after the reset ends.
The first packet and the first vertex can be accepted in that cycle.

Ports
-----

==================  ===  =====  ======  ==============================================
Port                Dir  Width  Edge    Description
==================  ===  =====  ======  ==============================================
``clk``             in   1      south   Main clock
``rst_n``           in   1      south   Main reset, active low
``test_clk``        in   1      south   Test controller clock
``test_rst_n``      in   1      south   Test controller reset, active low
``scan_en``         in   1      south   Scan shift enable, test enable of clock gates
``test_mode``       in   1      south   Scan test mode (clock mux, reset bypass)
``scan_in``         in   16     south   Scan chain inputs
``scan_out``        out  16     south   Scan chain outputs
``bist_start``      in   1      south   Start memory BIST (``test_clk``)
``bist_select``     in   5      south   Macro groups to test (``test_clk``)
``bist_done``       out  5      south   Group finished (``test_clk``)
``bist_pass``       out  5      south   Group passed (``test_clk``)
``vtx_valid``       in   1      west    Vertex valid
``vtx_ready``       out  1      west    Vertex ready
``vtx_data``        in   128    west    FP32 x [31:0], y [63:32], z [95:64], w [127:96]
``vtx_slot``        in   7      west    Vertex cache slot
``prim_valid``      in   1      west    Packet valid
``prim_ready``      out  1      west    Packet ready (register output, gated in reset)
``prim_data``       in   64     west    Triangle, piece, marker or configuration packet
``clip_valid``      out  1      west    Clip beat valid
``clip_ready``      in   1      west    Clip beat ready
``clip_data``       out  128    west    One stored vertex
``clip_format``     out  1      west    1: clip layout, 0: screen layout
``clip_last``       out  1      west    Third beat of a triangle
``axi_awvalid``     out  1      east    Write address valid
``axi_awready``     in   1      east    Write address ready
``axi_awaddr``      out  40     east    Byte address, 32-byte aligned
``axi_wvalid``      out  1      east    Write data valid
``axi_wready``      in   1      east    Write data ready
``axi_wdata``       out  256    east    Write data
``axi_wstrb``       out  32     east    Byte strobes
``axi_bvalid``      in   1      east    Write response valid
``axi_bready``      out  1      east    Write response ready
``axi_bresp``       in   2      east    Write response
==================  ===  =====  ======  ==============================================

Every write is a single-beat INCR burst of 32 bytes with one ID, so AWLEN,
AWSIZE, AWBURST, AWID and WLAST are not pins. The L2 bridge ties them to 0,
5, INCR, 0 and 1.

Every valid/ready pair follows the AXI handshake rules. A transfer happens in
a cycle in which valid and ready are both high. A valid, once asserted, stays
asserted with its data unchanged until the transfer.

Vertex port
-----------

A vertex is a clip-space position (x, y, z, w), four IEEE 754 single-precision
values, and the cache slot that the front end's allocator chose for it. The
vertex port accepts at most one vertex every two cycles. ``vtx_ready`` is low
in the cycle after an accepted vertex.

The front end must follow these rules.

* A vertex for slot ``s`` is accepted in an earlier cycle than any triangle or
  piece that names ``s`` (the triangle takes the slot's latest vertex accepted
  before its own acceptance).
* A slot is recycled (a new vertex for it presented) no earlier than four
  cycles after the acceptance of the last triangle that names it.
* A vertex that follows a vertex-state configuration write in the front end's
  own order is presented only after that write has been accepted. The block
  holds ``vtx_ready`` low from the cycle after such a write is accepted until
  the write has been applied, so that the vertex uses the new state, except
  from the first cycle of ``clip_valid`` until the clipper's last piece or
  marker has been accepted.
* While a triangle is with the clipper (from the first ``clip_valid`` until
  the clipper's last piece or marker has been accepted), the vertex port
  carries only the clipper's vertices, and they use the state that was in
  force for the clipped triangle.
* A vertex that the front end was already presenting when ``clip_valid``
  rose cannot be withdrawn. If it waits behind a vertex-state write, the
  block accepts it in the first cycle of ``clip_valid``, or in the next one
  when the port accepted a vertex in the cycle before, and the clipper's
  vertices follow it. Such a vertex is parked. It uses the state that every
  vertex-state write accepted before the first cycle of ``clip_valid``
  gives, although those writes are applied only after the clip, and no
  later write. It is written to the cache as early as any vertex accepted in
  the same cycle, so a triangle that names its slot waits for it no longer
  than for any other vertex.
* Once a vertex has been parked, the front end presents no vertex of its own
  until the clipper has answered every clipped triangle accepted ahead of
  the writes that the parked vertex uses. A vertex still waiting when the
  next of those clips begins would be accepted with the old state.

Denormal inputs are read as zero. Infinities and NaNs must not be sent.

The block does not check the last rule, because it cannot tell the
clipper's vertices from the front end's. verif/tiler_vertex_rule.sv checks
it in your front-end or chip simulation. You bind it to the block (``bind
tiler tiler_vertex_rule u_vertex_rule (...)``), connect each port below to
the block's port of the same name, and drive ``own_vertex`` from the front
end. A vertex counts as parked when it is on the port in the first cycle of
``clip_valid``, a vertex-state write was accepted after the clipped triangle
and before that cycle, and the port accepts the vertex in that cycle or the
next.
From the next cycle on, every vertex presented with ``own_vertex`` high is
an error until the last piece or marker of the last clipped triangle
accepted ahead of those writes has been accepted, and a vertex presented in
the cycle of that acceptance is an error too. The module finds the clipped
triangles from the outcodes of the accepted vertices and the trivial reject
(see Triangle processing), and it fails when a clip opens with no clipped
triangle left to answer. It reports each offending vertex once.

==============  ===  =====  ==================================================
Port            Dir  Width  Connection
==============  ===  =====  ==================================================
``clk``         in   1      ``clk``
``rst_n``       in   1      ``rst_n``, which clears the module's counts
``vtx_valid``   in   1      ``vtx_valid``
``vtx_ready``   in   1      ``vtx_ready``
``vtx_data``    in   128    ``vtx_data``
``vtx_slot``    in   7      ``vtx_slot``
``prim_valid``  in   1      ``prim_valid``
``prim_ready``  in   1      ``prim_ready``
``prim_data``   in   64     ``prim_data``
``clip_valid``  in   1      ``clip_valid``
``clip_ready``  in   1      ``clip_ready``
``clip_last``   in   1      ``clip_last``
``own_vertex``  in   1      Driven by the front end, high while the vertex on
                            the port is its own and low for the clipper's.
                            It is read only with ``vtx_valid``.
==============  ===  =====  ==================================================

Primitive port
--------------

``prim_data[63:61]`` gives the packet kind.

=====  ==============  ========================================================
Kind   Name            Fields
=====  ==============  ========================================================
0      triangle        slot 0 [6:0], slot 1 [13:7], slot 2 [20:14]
1      piece           as a triangle; a clipper's output, not the last
2      last piece      as a triangle; the clipper's last output
3      marker          no fields; the clipped triangle left nothing
4      configuration   register [55:48], value [31:0]
5-7    reserved        accepted and ignored
=====  ==============  ========================================================

Fields not listed must be zero. ``prim_ready`` is a register output, gated
only by the reset, and never depends on ``prim_data`` in the same cycle.

Packets are processed in the order of acceptance, with one exception. When a
triangle is sent to the clipper, the packets accepted after it are held, the
clipper's pieces are binned in their order, and the held packets follow the
last piece or marker. Once ``clip_valid`` has risen, the front end must
present only pieces, a last piece or a marker for the clipped triangle. A
packet that it was already presenting, and that had not been accepted, is
the one exception: the AXI rules forbid its withdrawal, so the block always
keeps room to accept it, and the pieces that follow it overtake it.

Configuration registers
-----------------------

All registers are 32 bits and reset to zero. A vertex-state write is applied
once every vertex accepted before it has been written to the cache. A vertex
accepted in the same cycle as a vertex-state write, or earlier, uses the old
state, and one accepted later uses the new state. Present a vertex-state
write only once every vertex that precedes it in your order has been
accepted. A binning-state write is applied once every earlier triangle has
left the list writer. Writes are applied in packet order. Addresses not
listed are ignored. Bits of a value outside the register's fields are
ignored.

=====  ==============  ========  ===============================================
Addr   Name            State     Field
=====  ==============  ========  ===============================================
0x00   ``SCALE_X``     vertex    Viewport scale, signed s15.16
0x01   ``SCALE_Y``     vertex    Viewport scale, signed s15.16
0x02   ``SCALE_Z``     vertex    Depth scale, signed s15.16
0x03   ``OFFSET_X``    vertex    Viewport offset in pixels, signed s15.16
0x04   ``OFFSET_Y``    vertex    Viewport offset in pixels, signed s15.16
0x05   ``OFFSET_Z``    vertex    Depth offset, signed s15.16
0x10   ``GRID``        binning   Width minus 1 [5:0], height minus 1 [13:8], in tiles
0x11   ``CULL``        binning   Cull back [0], cull front [1], front is
                                 negative area [2]
0x12   ``PRIM_BASE``   binning   Primitive block base, address bits [39:8]
0x13   ``LIST_BASE``   binning   List base, address bits [39:8]
0x14   ``LIST_LINKS``  binning   Link blocks per bank [13:0], at most
                                 61,440 / ``LANES`` and 16,383 (15,360 at
                                 four lanes, 7,680 at eight, 16,383 at two)
0x15   ``TAIL_BASE``   binning   Tail array base, address bits [39:8]
0x16   ``DONE_ADDR``   binning   Completion record address, bits [39:8]
0x17   ``PASS_START``  binning   Starts a pass (value ignored)
0x18   ``PASS_END``    binning   Ends the pass (value ignored)
=====  ==============  ========  ===============================================

Triangles and pieces outside a pass (before the first ``PASS_START``, or
after ``PASS_END`` and before the next ``PASS_START``) are read and
classified as usual, and a clipped one still goes to the clipper, but they
are counted nowhere and leave no trace in memory. ``PRIM_BASE``,
``LIST_BASE``, ``TAIL_BASE`` and ``DONE_ADDR`` must be written outside a
pass. ``GRID``, ``CULL`` and ``LIST_LINKS`` take effect at their place in the
packet order. A
``PASS_START`` inside a pass is ignored, and so is a ``PASS_END`` outside
one.

Vertex processing
-----------------

The vertex stage computes outcodes, and for a vertex inside the guard band
the screen record that the cache and the primitive blocks hold. Every step
below is exact integer arithmetic. ``>>`` is an arithmetic shift (floor
division by a power of two), and a shift by 64 or more gives 0 or -1.

Let a FP32 value have sign ``s``, biased exponent ``e`` and fraction ``f``.
Its significand is ``M = 2^23 + f`` when ``e > 0``, and the value is zero
when ``e = 0``.

Outcodes
~~~~~~~~

Comparisons are exact comparisons of the real values (``8w`` is exact).

====  ==========  =========================
Bit   Plane       Set when
====  ==========  =========================
0     left        x < -8w
1     right       x > 8w
2     bottom      y < -8w
3     top         y > 8w
4     near        z < 0 or w <= 0
5     far         z > w
====  ==========  =========================

A vertex with all six bits clear is stored in screen layout. Any other vertex
is stored in clip layout, which is ``vtx_data`` unchanged.

Reciprocal of w
~~~~~~~~~~~~~~~

For a screen-layout vertex, w is positive and normal. With ``A = 2^23 + f_w``
and ``i = f_w >> 16``:

.. code-block:: text

   S0 = floor(2^24 / (257 + 2 i))            16-bit seed table
   D1 = 2^40 - A * S0
   S1 = (S0 * (D1 >> 15)) >> 16
   D2 = 2^48 - A * S1
   S2 = (S1 * (D2 >> 23)) >> 24
   RM = min(max(S2, 2^23), 2^24 - 1)
   ER = 253 - e_w

``RM / 2^23 * 2^(ER - 127)`` approximates ``1 / w``.

Perspective divide, viewport and snap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For x (and y alike), with ``sh = e_w + 23 - e_x``:

.. code-block:: text

   N  = (M_x * RM) >> sh            0 when x is zero
   NS = -N if s_x else N            x / w, scaled by 2^24
   X  = (NS * SCALE_X + OFFSET_X * 2^24) >> 32
   X  = min(max(X, -2^23), 2^23 - 1)

For z, with ``sh = e_w + 23 - e_z`` and the sign ignored (z >= 0 here):

.. code-block:: text

   NZ = (M_z * RM) >> sh            0 when z is zero
   Z  = (NZ * SCALE_Z + OFFSET_Z * 2^24) >> 16
   Z  = min(max(Z, 0), 2^24 - 1)

X and Y are signed s15.8 pixels (1/256 pixel), Y growing downward. Z is
unsigned normalised depth. The stored reciprocal is ``RW = ER[7:0] * 2^16 +
RM[22:7]`` when ``ER >= 1``, else 0.

Screen record
~~~~~~~~~~~~~

The 96-bit screen record is also the 12-byte primitive-block record, least
significant byte first.

=========  =====  ====================================
Bits       Field  Format
=========  =====  ====================================
[23:0]     X      signed s15.8
[47:24]    Y      signed s15.8
[71:48]    Z      unsigned, 24-bit normalised
[95:72]    RW     8-bit exponent, 16-bit fraction of 1/w
=========  =====  ====================================

A cache entry is 128 bits: the screen record with bits [127:96] zero, or the
clip layout (x, y, z, w as received).

Triangle processing
-------------------

A triangle names three slots, v0, v1 and v2, and uses the latest vertex
accepted for each before the triangle. It is processed in these steps.

1. Trivial reject: dropped when the three outcodes share a set bit.
2. Clip: a triangle with any clip-layout vertex is sent to the clipper (see
   Clip port). A piece with a clip-layout vertex is dropped and counted in the
   completion record.
3. Cull: with ``A2 = (X1 - X0)(Y2 - Y0) - (X2 - X0)(Y1 - Y0)``, the triangle
   is culled when ``A2 = 0``. It is front facing when ``A2 > 0`` and
   ``CULL[2]`` is 0, or ``A2 < 0`` and ``CULL[2]`` is 1. ``CULL[0]`` culls
   back-facing and ``CULL[1]`` front-facing triangles.
4. Box: with the minimum and maximum of X and Y over the three vertices,
   ``tx_lo = max(minX >> 13, 0)``, ``tx_hi = min((maxX - 1) >> 13, width - 1)``,
   and the same in y with the grid height. The triangle is culled when the
   box is empty (``tx_lo > tx_hi`` or ``ty_lo > ty_hi``).
5. The triangle is given a pointer (see Primitive blocks) and binned.

A binned triangle is appended to every tile (tx, ty) inside its box that
passes the three edge tests below. The edges run v0 to v1, v1 to v2 and v2 to
v0 after v1 and v2 are exchanged when ``A2 < 0``. For an edge from a to b,
with ``dX = Xb - Xa`` and ``dY = Yb - Ya``, the tile passes when

.. code-block:: text

   E = dX * (Py - Ya) - dY * (Px - Xa) > 0
   Px = tx * 2^13 if dY > 0 else (tx + 1) * 2^13
   Py = (ty + 1) * 2^13 if dX > 0 else ty * 2^13

that is, at the tile corner that lies furthest inside the edge. A tile passes
exactly when its interior and the triangle's interior overlap, so a triangle
that only touches a tile's border is not listed there. Tiles outside the grid
are never listed.

Clip port
---------

A triangle with a clip-layout vertex leaves on the clip port as three beats,
v0, v1 and v2, each the stored 128-bit cache entry, with ``clip_format`` set
for a clip-layout entry and ``clip_last`` on the third. The clipper writes its
new vertices through the vertex port and returns zero or more pieces (kind 1)
ending with a last piece (kind 2), or a single marker (kind 3) when nothing
survives. Pieces are binned as triangles in their order, and are never sent
to the clipper again.

Primitive blocks
----------------

A pass has up to 2,048 primitive blocks of 2 KB at ``PRIM_BASE * 256 + 2048 n``.
A block holds up to 128 screen records of 12 bytes, record k at byte ``12 k``.
A pointer is 32 bits.

=========  =====================================
Bits       Field
=========  =====================================
[31:21]    block number n
[20:14]    record index of v2
[13:7]     record index of v1
[6:0]      record index of v0
=========  =====================================

The indices follow the triangle's own vertex order, before any exchange for
the edges. Blocks are filled in triangle order. For each binned triangle, a
vertex already written into the open block since its slot last received a new
vertex is reused. Every other vertex is appended as a new record, v0 first.
A triangle held behind a clip (see Primitive port) reuses the record of the
vertex that it read, even when a piece binned ahead of it has read a newer
vertex of the same slot. This holds whether or not the vertex's first readers
are binned, so a recycled slot is never matched to the record of its old
vertex.

Only records of the open block are reused, so a vertex in a closed block or
from an earlier pass is written again. A block opens with its first record,
so a pass that bins nothing writes no primitive block. A binned triangle
whose box holds no passing tile still gets its pointer and records.
When the new records do not fit in the 128 of the block, the block is closed
and all three vertices go into a new block. The block open at ``PASS_END``
is closed.

A closed block with n records is written as ``ceil(12 n / 32)`` beats, beat m
at byte ``32 m`` of the block, with strobes on the bytes below ``12 n``. A
pass that needs a block 2,048 sets the primitive overflow flag, and that
triangle and every later triangle of the pass are dropped, with no pointer
and no append.

Tile lists
----------

Tile (tx, ty) has number ``t = 64 ty + tx``. Its list is a chain of 32-byte
list blocks. A list block index b addresses ``LIST_BASE * 256 + 32 b``. Block
index t is tile t's head block. Words 0 to 6 of a block hold pointers and
word 7 the index of the next block.

The head block starts at word ``o(t) = (tx / 2 + 3 (ty / 2)) mod 7`` (integer
division), and its words below ``o(t)`` hold the empty marker ``0xFFFFFFFF``.
No pointer equals the marker, because its three record indices would be
equal. The offset spreads the fills of neighbouring tiles over seven
triangles, so that flushes of one bank do not arrive in step.

The block has ``LANES`` list banks, four by default, and also accepts two
or eight. Tiles fall into aligned groups of W x H tiles, 2x1 at two lanes,
2x2 at four and 4x2 at eight, and tile (tx, ty) belongs to bank
``k = tx mod W + W (ty mod H)``.

Appends to a tile are in triangle order. When a block receives its seventh
pointer (word 6), the next block is allocated at once and its index is
written into word 7. Each bank allocates its own link blocks: bank ``k``
gives its j-th link block of the pass the index ``4096 + LANES j + k``, in the
order in which its tiles fill (triangle order, then walk order). When ``j`` is ``LIST_LINKS`` or more, the
list overflow flag is set, the full block keeps word 7 unwritten, and later
appends to that tile in the pass are dropped.

Only the words listed above are written: pointers, link words and the head
block's empty markers. The words after the last pointer of a list are never
written. A tile with no append in the pass has no list, and nothing is
written to its head block.

Tail array
----------

At ``PASS_END`` the tail array is written at ``TAIL_BASE * 256``, 8 bytes per
tile, tile t at byte ``8 t``, for all 4,096 tiles, four tiles per beat in
tile order, with all strobes.

=========  ======  ========================================================
Bits       Field   Meaning
=========  ======  ========================================================
[15:0]     block   index of the tile's last list block
[18:16]    fill    words used in that block (pointers and empty markers)
[31:19]    count   pointers written to the tile's list, saturating at
                   8,191 (appends dropped after a link overflow are not
                   counted)
[32]       valid   the tile received an append in this pass
[63:33]    zero
=========  ======  ========================================================

A tile with no append in the pass has an all-zero entry. A tile whose last
block filled holds the newly allocated, empty block with fill 0. A tile whose
list ended in a link overflow holds fill 7.

Completion record
-----------------

After ``PASS_END``, once every list block, primitive block and tail beat of
the pass has been written and every write response has returned, the
completion record is written as one 32-byte beat at ``DONE_ADDR * 256``, with
all strobes.

====  ======================================================================
Word  Content
====  ======================================================================
0     flags: primitive overflow [0], list overflow [1], SLVERR seen [2],
      DECERR seen [3]
1     triangles and pieces processed in the pass, whatever their
      outcome (markers are not counted)
2     triangles binned (given a pointer)
3     primitive blocks written
4     link blocks allocated, all banks
5     pieces not trivially rejected but dropped because a vertex was in
      clip layout
6     pass number, counted from 0 after reset
7     zero
====  ======================================================================

The error flags cover every response of the pass before the completion
record. The response to the completion record itself is not reported. The
next packet after ``PASS_END`` is processed once that response has returned.

Write port
----------

The block issues single-beat writes from ``LANES + 3`` sources (seven at four
lanes): the list banks, the primitive block drain, the tail drain and the
completion record. Each
source holds a whole beat before it asks for the channel, so a beat holds the
W channel for one cycle. Sources are served round robin. The address and its
data are presented together. Up to 64 writes can be outstanding, and the
block holds new writes while 64 are. Responses are always accepted
(``axi_bready`` is high outside reset).

Where requests meet
-------------------

* Same tile: appends are kept in triangle order, whatever their spacing. Two
  triangles in consecutive cycles on one tile take consecutive words.
* Same slot: a triangle reads the latest vertex accepted before it. A vertex
  accepted in the same cycle as the triangle is not seen by it.
* Vertex state: a vertex accepted in the same cycle as a vertex-state write,
  or earlier, uses the old state, and one accepted later uses the new state.
  Present a vertex-state write only once every vertex that precedes it in
  your order has been accepted.
* Same list block: each word is written once per pass with its final value.
  A block still open when its tile is evicted from the write-combining store
  is written again later with only the words added since.
* Same tail entry: the tail array is written only after every list write of
  the pass has been issued and every bank's tail write-back has reached the
  tail table, so it always holds the final last block.
* Same staging buffer: the next block waits for the drain of the buffer it
  reuses.
* Write channel: the order of writes from different sources is free, and a
  reader must not depend on it. Only the completion record is ordered: it is
  issued after every earlier response.

Memory BIST
-----------

The chip test controller sets ``bist_select`` and raises ``bist_start`` in the
``test_clk`` domain, and holds select stable while start is high. Start is
seen on its synchronised rising edge, and select is sampled four ``clk``
cycles later. All selected groups run March C- (10 operations per word) at
once, at speed on ``clk``, and group 1 then tests the write mask of its
macros (10 more operations per word). ``bist_done[g]`` rises once group g has
finished and ``bist_pass[g]`` has settled, and both hold until the next
start. A rising edge of ``bist_start`` clears ``bist_done`` and ``bist_pass``
at the first ``test_clk`` edge that sees it. A group that was not selected
reports done and pass low. A start with ``bist_select`` zero tests no group
and raises no done bit.

=====  ===========================  ======  ======
Group  Memory                       Macros  Words
=====  ===========================  ======  ======
0      vertex cache                 6       128
1      write-combining data         4       128
2      write-combining tags         4       32
3      tail table                   2       2,048
4      primitive staging            2       256
=====  ===========================  ======  ======

Groups 1 and 2 have one macro per lane. The table gives them at four lanes.

BIST must be started only between passes, with no packet or vertex in
flight. BIST can also be started during the sweep that follows a reset or a
BIST run. While it runs, ``prim_ready`` and ``vtx_ready`` are low. When the
last selected group is done, the tag and tail macros are swept to empty
(2,048 cycles) before the ready outputs rise again. The vertex cache contents
are lost, so the front end must resend every vertex that a later triangle
names.
