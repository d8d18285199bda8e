Units and internal interfaces
=============================

The ``clk`` domain is a single pipeline from the west ports to the AXI port.
Packets enter ``tiler_setup``, which reads their vertices from
``tiler_vcache`` and classifies them. Binned triangles get their pointer in
``tiler_primblock``, are walked one tile group per cycle by ``tiler_walker``,
tested by four ``tiler_lane`` instances and appended by four
``tiler_listbank`` instances. ``tiler_tailtable`` keeps the tail entries and
``tiler_axi`` merges the seven write sources. ``tiler_config`` holds the
configuration registers and runs pass start and end.

Every interface below is valid/ready with the AXI handshake rules unless it
says otherwise. Widths are in bits. ``rst`` is the synchronised, active-high
reset of the ``clk`` domain.

Instance names
--------------

==================================  ==================  ==========================
Instance                            Module              Macros
==================================  ==================  ==========================
``u_config``                        tiler_config
``u_vertex``                        tiler_vertex
``u_vcache``                        tiler_vcache        ``u_copy{0,1,2}_{lo,hi}``
``u_setup``                         tiler_setup
``u_primblock``                     tiler_primblock     ``u_stage{0,1}``
``u_walker``                        tiler_walker
``gen_lane[i].u_lane``              tiler_lane
``gen_bank[i].u_bank``              tiler_listbank      ``u_data``, ``u_tag``
``u_tail``                          tiler_tailtable     ``u_ram{0,1}``
``u_axi``                           tiler_axi
``u_bist``                          tiler_bist
``u_testctl``                       tiler_testctl
``u_reset_sync``                    tiler_reset_sync
``u_test_reset_sync``               tiler_reset_sync
``u_test_clock_mux``                tiler_clock_mux
``u_cg_<unit>``                     tiler_clock_gate
==================================  ==================  ==========================

Each macro sits in an SRAM wrapper (``tiler_sram_*``) whose macro instance is
``u_macro``. A wrapper registers the macro's inputs and outputs, so a read
presented in cycle c returns data in cycle c+3. A write presented in cycle c
is seen by a read presented in cycle c+1. A read and a write of one row in
the same cycle return the old data.

Vertex stage to cache
---------------------

``tiler_vertex`` owns the vertex port and the vertex-state registers. It
accepts a vertex at most every second cycle and never stalls after
acceptance. Setup drops ``hold`` while a triangle is with the clipper, so that
the clipper's vertices enter with the old state.

A vertex that waits behind a vertex-state write when a clip begins is parked
instead. It cannot wait for the writes, because they are applied only after
the clip, and a triangle that names its slot could hold the pre-read queue
and with it the clipper's answer. The stage keeps two copies of the six state
registers for it. The queued copy takes each vertex-state write in the cycle
after its acceptance (``queued_valid``), so it holds the state that every
accepted write gives. Setup raises ``park_open`` in the first cycle of
``clip_valid`` while such a write is pending, and in the next cycle the park
copy takes the queued copy, which then holds every write accepted before the
clip began and none after. The vertex accepted in the opening cycle, or in
the next when the port accepted a vertex in the cycle before, enters the
pipeline at once with a park bit, and the bit selects the park copy where
the state is read (the X scale and offset at step 11, the Y and Z ones at
step 12). The window stays shut while a parked vertex is ahead of step 12, so
that its copy holds. The parked vertex is written like any other, and the
writes ahead of it are applied to the registers after the clip for the
vertices that follow.

=====================  ====  =====  =============================================
Signal                 Dir   Width  Meaning
=====================  ====  =====  =============================================
``accept_valid``       out   1      a vertex was accepted this cycle
``accept_slot``        out   7      its slot
``write_valid``        out   1      a vertex is written this cycle
``write_slot``         out   7
``write_entry``        out   128    cache entry (screen or clip layout)
``write_clip``         out   1      1: clip layout
``write_outcode``      out   6
``empty``              out   1      no accepted vertex is still unwritten
``hold``               in    1      from setup: keep ``vtx_ready`` low
``park_open``          in    1      from setup: park the vertex accepted now
``queued_valid``       in    1      from setup: a vertex-state write was
                                    accepted in the cycle before
``queued_address``     in    3      0 to 5, as the register map
``queued_value``       in    32
``state_valid``        in    1      from config: apply a vertex-state write
``state_address``      in    3      0 to 5, as the register map
``state_value``        in    32
=====================  ====  =====  =============================================

Vertex cache
------------

``tiler_vcache`` holds the six macros (three copies, each a low and a high
64-bit half) and a flip-flop side table per slot: layout bit, outcode, fresh
bit and a 4-bit pending count, the number of accepted vertices of the slot not
yet written, modulo 16. Sixteen counts cover every vertex that the vertex
stage can hold.

An accept and a write are first held in a register, decoded, and reach the
side table one cycle later, so that the ports drive only that register. The
lookup adds a held accept and subtracts a held write of its slot, and a read
of the layout bit, outcode or fresh bit takes a held write of its slot from
the register, so setup sees every count and bit as if the table were updated
at once. The accept register runs on the free clock, so that ``vtx_valid``
reaches no clock-gate enable, and the cache's clock runs in the cycle after
each accept.

Setup uses three lookup ports and three read ports (port p reads copy p).

==========================  ====  =====  ========================================
Signal                      Dir   Width  Meaning
==========================  ====  =====  ========================================
``lookup_slot[p]``          in    7      count lookup, combinational
``lookup_pending[p]``       out   4      pending count now
``read_valid``              in    1      read all three ports this cycle
``read_slot[p]``            in    7
``read_entry[p]``           out   128    valid in cycle c+3
``read_clip[p]``            out   1      side table, registered alongside
``read_outcode[p]``         out   6
``read_fresh[p]``           out   1      first read since the slot was written
==========================  ====  =====  ========================================

A read clears the fresh bits of its slots. A write in the same cycle as a read
of its slot sets the bit again. A read is only issued after the write of the
vertex it needs, in an earlier cycle.

Setup
-----

``tiler_setup`` takes the packets from the primitive port, reads their
vertices from the cache, and sets up each triangle and piece in a math
pipeline of five stages. Packets wait in three queues on the way.

==================  =======  ==================================================
Queue               Entries  Holds
==================  =======  ==================================================
pre-read            3        packets waiting for their vertices to be written
post-read           8        triangles and configuration packets with their
                             cache entries (a head register and seven
                             entries)
piece buffer        2        pieces, last pieces and markers with their
                             screen records
==================  =======  ==================================================

A packet is registered as it is accepted, and its three slots are looked up in
the cache in the next cycle. The pre-read entry keeps, for each vertex, a
target and a count of writes seen, and the vertex is ready once the two match
(modulo 16). The target is the cache's pending count less a vertex of the same
slot accepted in the acceptance cycle, which the packet does not wait for. The
count of writes seen starts with a write of the slot in the lookup cycle and
counts every later one. The two are kept apart rather than as a difference, so
that the late lookup result passes through only one increment or decrement.
The oldest entry is read on all three ports once its three vertices are ready.
Configuration packets and markers leave without a read.
``read_queued`` flags a non-empty pre-read queue from a register, and the
cache's clock gate takes it in place of ``read_valid``, which settles late.

The read data arrives three cycles later, together with its packet. The
packet is then given its trivial-reject bit and its first tile in x and y,
the smallest of the three vertices' ``X >> 13`` (or ``Y >> 13``), or 0 when
that is negative. The first tile is stored with the packet. Triangles and
configuration packets go to the post-read queue, and pieces, last pieces and
markers to the piece buffer.

The post-read queue is a head register in front of a seven-entry circular
queue. The head is loaded from the queue, or straight from the cache when the
queue is empty. Every arriving packet is written into the queue, and one that
goes straight to the head passes through it in the same cycle, so the queue's
write enables and pointers wait for no consumer signal. In clip mode the same
head is loaded with pieces from the piece buffer once the clipped triangle
has left it, and the post-read queue waits.

Every vertex of a queued triangle belongs to a version class, which stands
for one cache write of its slot. A vertex whose read was not fresh joins the
open class of its slot, and any other starts a class from a reserve of three
free ones, so that the arrival needs no search. A fresh read closes every
class of its slot, because every later read of the slot returns a newer
vertex. A slot named twice in one packet shares the first vertex's class.
There are 27 classes: at most eight posts are owed at a time, three vertices
each, and three classes are kept in reserve. A class is freed, and closed,
when the last triangle that names it leaves the head.

The slots are compared with every class's slot in the cycle before the
arrival, from the read in flight, and a class that the previous arrival took
from the reserve is compared with the slot that it was given instead. The
members of an arrival are counted a cycle later. A triangle that goes
straight to the head takes its classes from a register of the arrival's
classes in the next cycle, so the late class pick does not pass through the
head's load mux.

======================  =====  ==================================================
Class field             Width  Meaning
======================  =====  ==================================================
count                   5      queued and head vertices that name the class
slot                    7      the slot
open                    1      no fresh read of the slot since the class began
stale                   1      a piece has read a newer vertex of the slot
unrecorded              1      no reader of the vertex has reached the block
                               writer or been passed on ahead of the class
present, index          1, 7   the vertex's record in the open block, once stale
await, tag, vertex      1,4,2  the piece whose report sets present and index
======================  =====  ==================================================

Pieces arrive only in clip mode, while the queue waits, and they reach the
block writer ahead of every queued triangle. A piece that reads a newer vertex
of a class's slot makes the class stale. Its members then neither reuse the
slot table's record nor change it. If the class's vertex may already have a
record (its first read was not fresh, a piece took that read over, or a member
has left the head), the class waits for that piece's report from the block
writer, which gives what the slot held just before the piece. Pieces are
numbered as they arrive and as the block writer reports them, so the report
is found by its number. At most ten pieces lie between the arrival and the
report, so four bits suffice.

A piece can also read a vertex whose class's first read was fresh and which no
member has yet passed on. The piece reaches the block writer first, so it
takes over the first read, and the class's members leave the queue with their
fresh bits clear.

A triangle with a stale vertex waits at the head until the block writer has
reported every packet issued ahead of it, at most seven. It then carries its
class's present bit and record index down the math pipeline, and the block
writer uses them in place of the slot table's result. The block writer
reports the stale vertex's record after its commit, and setup keeps it for the
class while other members remain. A report of a block opening clears every
class's present bit, as it clears the slot table.

Every triangle and piece at the head is issued into the math pipeline, one
per clock. A configuration packet is handed to ``tiler_config`` instead (see
Configuration and pass control) and leaves on ``apply_done``. A triangle with
a clip-layout vertex that is not rejected is issued with ``bin`` clear and
is also sent on the clip port as three beats, and setup enters clip mode.
Such a triangle leaves the post-read count when its last beat is loaded and
the head register a cycle later, so that ``clip_ready`` does not reach the
head's load enable. Clip mode ends with the last piece or the marker.

``prim_ready`` is a register. It admits a packet only when the pre-read queue
and the post-read queue (in the piece phase, the piece buffer) can take it.
Outside the piece phase one post-read entry is kept free for the packet that
the front end may already be presenting when ``clip_valid`` rises. The next
value is worked out from registers for each outcome of ``prim_valid``, the
packet kind and ``clip_ready``, and these ports only pick among the candidates
in instantiated kit cells, which synthesis cannot restructure. This keeps the
ports within three gates of the register.

``vertex_hold`` is a register. It is high from the cycle after a vertex-state
write is accepted until the cycle after the last such write is applied, and
low in the piece phase. Its next value is picked from candidates in the same
way. ``vertex_park`` (the vertex stage's ``park_open``) is high in the cycle
after a clipped triangle is issued when a vertex-state write has been
accepted and not applied, counting one accepted in the issue cycle. It comes
from the ``clip_opening`` register and the count, so the vertex port sees
only registered decisions. None of these writes can be applied during the
clip, because they wait behind the clipped triangle. ``queued_state_valid``
is ``packet_state``, and the register and value beside it come from a
register of their own that ``prim_data`` loads in every cycle, so that the
slot lookup on ``packet_payload`` keeps its load.

The math pipeline works on the vertices moved to the box's first group
corner ``(2^14 (tx_lo / 2), 2^14 (ty_lo / 2))``. The corner is zero or no
higher than the smallest coordinate, so the moved vertices still fit 24 bits,
and the cross product of the two moved vertices of an edge is the edge value
at the corner, which fits 48 bits.

=====  =========================================================================
Stage  Work
=====  =========================================================================
0      Bits [23:14] of each X and Y minus the corner's group (``tx_lo / 2`` or
       ``ty_lo / 2``), a 10-bit subtract, and the radix-4 Booth digits of the
       moved Y. Each of the three cross products registers its own copy of its
       operands.
1      Edge deltas ``dX`` and ``dY``, and the vertices with the largest X and
       Y. Booth rows of each cross product, reduced by three levels of
       carry-save adders from 26 rows to 8.
2      Box clamped to the grid and tested for empty. Four more levels reduce
       each cross product to a sum and a carry word.
3      Edge values resolved by a 48-bit add. The area, the sum of the three
       edge values, reduced from the three carry-save pairs to two words. The
       carry into its sign bit is started over seven 7-bit groups, and its zero
       test over ten 5-bit parts.
4      Sign and zero test finished, cull applied, and for a negative area the
       edges reversed (v1 and v2 exchanged). The triangle is offered to the
       primitive block writer.
=====  =========================================================================

Each edge value is sign-extended to the 52-bit ``edge_origin``. A triangle is
sent with ``bin`` set when a pass is active and the triangle is not
rejected, not sent to the clipper, not culled, and its box is not empty.

The stall is registered a cycle ahead, in seven copies (issue and stage 0,
stages 1 to 3, and one for each cross product), so that ``triangle_ready``
reaches no stage enable. A triangle that the writer does not take in stage 4
waits in a spare register, and the stages stall while both the spare and
stage 3 hold one. The offered triangle's slots and its fresh, stale, piece
and copy bits come from registers of their own, loaded from the next spare
and stage 3 values, because the writer looks them up in the same cycle.

======================  =====  ====================================================
Signal                  Width  Meaning
======================  =====  ====================================================
``received``            32     triangles and pieces issued, cleared on
                               ``pass_start``
``pieces_dropped``      32     pieces with a clip-layout vertex, not rejected
``idle``                1      no triangle in the math pipeline or the spare
======================  =====  ====================================================

Setup to primitive block writer
-------------------------------

``tiler_setup`` sends every triangle and piece that it processes inside or
outside a pass to ``tiler_primblock``, in order, so that the fresh bits reach
the slot table. Only ``bin`` triangles get a pointer.

===================  =====  ========================================================
Field                Width  Meaning
===================  =====  ========================================================
``bin``              1      bin this triangle; 0: only apply ``fresh``
``fresh``            3      per vertex, the first read of a new vertex
``stale``            3      per vertex, a piece ahead of this triangle read a
                            newer vertex of the slot first
``piece``            1      a piece or last piece
``copy``             3      per vertex of a piece, the first to make queued
                            packets stale in the slot
``slot``             3x7    v0, v1, v2
``record``           3x96   screen records, v0, v1, v2
``box``              4x6    tx_lo, tx_hi, ty_lo, ty_hi
``edge_dx``          3x25   dX of the three edges (after the exchange)
``edge_dy``          3x25   dY
``edge_origin``      3x52   E at the box's first group corner
                            ``(2^14 (tx_lo / 2), 2^14 (ty_lo / 2))``
===================  =====  ========================================================

The primitive block writer forwards each binned triangle to the walker with
``pointer`` (32) added and ``record`` and ``slot`` dropped.

Walker and lanes
----------------

The walker steps the groups (gx, gy) from ``tx_lo / 2`` to ``tx_hi / 2`` and
``ty_lo / 2`` to ``ty_hi / 2``, x fastest, one group per cycle, with no
bubble between triangles. It keeps the three edge values at the group corner
``(2^14 gx, 2^14 gy)`` by adding ``dX * 2^14`` per group row and subtracting
``dY * 2^14`` per group column. Bits 13 to 0 of an edge value never change
during a walk, so only bits 51 to 14 are stepped.

For lane i's tile ``(2 gx + i mod 2, 2 gy + i / 2)``, the walker adds the
lane's offset and the corner choice, which it picks once per triangle when
the walk loads. It sums the three terms in carry-save form and registers the
carry out of the low 22 bits together with the sign of the high part for
either carry. The walker offers the tile to lane i only when the tile is
inside the box. The lane selects each sign with the registered carry and
passes the tile when all three edge values are above zero. A lane sends each
passing tile to its bank.

=====================  =====  ============================================
Lane to bank           Width  Meaning
=====================  =====  ============================================
``append_tile``        10     bank tile (gy [9:5], gx [4:0])
``append_pointer``     32
=====================  =====  ============================================

The widths are those at four lanes. Two and eight lanes walk groups of 2x1
and 4x2 tiles, and lane k takes tile ``(W gx + k mod W, H gy + k / W)`` of a
group W tiles wide and H high. At eight lanes the walker moves the group
corner that setup gives to the 4-wide grid and steps columns by ``2 dY``. At
two lanes it keeps the 2x2 corner, steps it every second row and gives each
lane the upper or lower row's values by ``gy[0]``. The bank tile then has
``12 - log2 LANES`` bits, 11 at two lanes and 9 at eight.

Each lane holds one tile for its bank and one in a skid register, so its
ready is a register. It also gives its ready for the next cycle, from which
the walker registers whether every lane will be free, and a group is issued
only then. The walker reports ``idle`` when it holds no triangle.

List bank
---------

Bank k takes the tiles with ``tx mod W + W (ty mod H) = k``, in groups W
tiles wide and H high, identified by (gx, gy). It has a direct-mapped write-combining store of 32 open tiles,
indexed by ``{gy[2:0], gx[1:0]}``, in a 32x46 tag macro and a 128x64 data
macro (entry e owns rows ``4 e`` to ``4 e + 3``, two words per row, written
with a 32-bit word mask).

=============  =======  =================================================
Tag field      Bits     Meaning
=============  =======  =================================================
valid          [0]      entry holds an open tile
tile           [10:1]   bank tile (gy, gx), without ``gx[0]`` at two lanes
fill           [13:11]  words used in the current block
open           [16:14]  fill when the entry was opened
block          [32:17]  current list block index
count          [45:33]  pointers in the tile's list, saturating
=============  =======  =================================================

An append reads the tag (three cycles) and writes it and the data word one
cycle after the tag arrives. Every append compares its entry index with each
append between its tag read and tag write, and takes the youngest match's
whole entry, so appends to one tile at any spacing take one cycle each.

Appends retire in queue order. On a miss (invalid entry, or another tile),
the bank requests the new tile's tail entry and then writes back the victim's
tail entry, and keeps the append in a miss record until the read returns.
Up to four misses are in flight, each on its own entry. A younger append
that misses starts its own miss behind the older ones, so the tail-table
round trips of one bank overlap. An append that hits, or whose entry is the
victim of a miss in flight, waits until the older appends have retired. A
missed append is issued again ahead of the younger ones once its tail entry
has arrived, takes that entry in place of the tag, and retires like a hit. The
tag keeps the victim until then. A valid victim with fill above ``open`` is
flushed (words ``open`` to ``fill - 1``) when its miss starts. The tail table
serves each bank's requests in order. The new entry opens with the tail
entry's block, fill and count and with ``open`` equal to that fill, or for a
tile with no tail entry with block t, fill ``o(t)``, count 0 and open 0.

When an append makes the fill 7, the bank allocates the next link block,
flushes the full block (words ``open`` to 6, the link word 7 and, when
``open`` is 0 in a head block, the empty markers below ``o(t)``, which the
beat register inserts) and continues at fill 0 and open 0 in the new block.
On a link overflow the block is flushed without word 7, and the entry keeps
fill and open at 7, so it drops later appends. A flush reads the entry's four data rows into the
bank's beat register, which then requests the write channel. Flush reads
take priority over nothing else (the data macro has its own read port), but
an append to a row that a pending flush has not yet read stalls. During a
stall the tag stages hold their read data, and the forwarding table moves
only when the pipeline advances. Flush reads never wait for an append or a
miss, and read the rows in order from the cycle after the flush is queued.

=====================  ====  =====  ===========================================
Bank to tail table     Dir   Width  Meaning
=====================  ====  =====  ===========================================
``tail_request``       out   1      valid/ready
``tail_write``         out   1      1: write back, 0: read
``tail_tile``          out   10     bank tile
``tail_entry``         out   33     valid, count, fill, block (tail format)
``tail_response``      in    1      read data valid (one cycle)
``tail_read_entry``    in    33
=====================  ====  =====  ===========================================

``flush_all`` (from config) makes the bank flush and write back every open
entry and clear its tags. The bank reports ``idle`` when it holds no append,
no open entry during a flush-all, no pending beat, no miss in flight and no
pending tail request. It also reports
``link_overflow`` and its ``links_used`` count, and clears both on
``pass_start``.

Tail table
----------

``tiler_tailtable`` holds the two 2048x39 macros. Macro 0 holds the tiles
with even tx (banks 0 and 2), macro 1 the odd ones (banks 1 and 3), at
address ``{ty[5:0], tx[5:1]}``. Each macro serves its two banks round robin.
At eight lanes each macro serves four banks with a rotating priority, and at
two lanes each serves one bank.
After every reset and every BIST run it sweeps both macros to zero and
reports ``ready`` only then. On ``drain`` it reads every entry in tile order,
assembles four tiles per beat, requests the write channel, writes each entry
back as zero, and reports ``drain_done``.

Primitive block writer
----------------------

``tiler_primblock`` gives each binned triangle its pointer, writes the new
records into the open block in the two staging macros, and drains each closed
block to the write master. A triangle from setup is loaded into an entry
register and commits from there, one per clock, while the spare register is
empty and the record queue has room for three records. A binned triangle goes
to the walker as it commits, and waits in the spare register when the walker
does not take it, so that ``walk_ready`` reaches only the spare.
``setup_ready`` is a register. ``walk_notice`` is high while the entry or the
spare register holds a triangle, which covers every cycle with ``walk_valid``.
The walker's clock gate takes it, because ``walk_valid`` settles late.

======================  ====  =====  ==============================================
Signal                  Dir   Width  Meaning
======================  ====  =====  ==============================================
``prim_base``           in    32     ``PRIM_BASE``
``pass_active``         in    1      ANDed into the entry's ``bin`` at load
``pass_start``          in    1      clears the slot table, the block and the
                                     counts
``close``               in    1      close the open block (pass end)
``close_done``          out   1      the open block is closed and drained
``overflow``            out   1      a block 2,048 was needed
``blocks_written``      out   12     blocks drained in the pass
``triangles_binned``    out   32     triangles given a pointer in the pass
``idle``                out   1      no entry, spare, queued record or drain
======================  ====  =====  ==============================================

Config changes ``pass_active`` only while every unit is idle, so the value
taken at load holds until the commit, and the lookup does not wait for it.

Slot table
~~~~~~~~~~

The slot table holds a valid bit and the 7-bit record index of each of the
128 slots. A vertex that is not stale is reused when its slot is valid and
the vertex is not fresh. A stale vertex takes the present bit and record index
that setup carried for it instead, and it never changes the slot table.

The lookup runs as a triangle is loaded. It registers the raw table result
for each vertex, and which slots of the triangle committing in that cycle it
matches, leaving out that triangle's stale slots. A commit is written into
the table in the following cycle, from registers, and a lookup in that cycle
takes the touched slots and a block opening from those registers instead of
the table. At the commit, a vertex that matched the previous triangle's slots
is resolved from that triangle's outcome and takes the index that it carried,
and a block that it opened hides every other table entry.

Records are numbered v0 first from the open block's record count, or 0 to 2
in a new block. The pointer is ``{block, index v2, index v1, index v0}``.

Each commit is reported to setup in the next cycle (``held_done``), with its
piece bit and block opening. For a stale vertex the report gives its record
after the commit. For any other vertex it gives what the slot table held for
the slot before the commit, which is the record of the older vertex that a
piece overtakes.

Record queue
~~~~~~~~~~~~

The record queue holds nine 96-bit records in three banks of three. The k-th
record that a commit appends goes to the k-th bank from the current write
bank, so a commit writes up to three records in one clock with at most one
per bank, and the write bank then moves on by the number appended. The writer
takes one record per clock from the banks in turn.

Staging writer
~~~~~~~~~~~~~~

Record k of a block sits at byte ``12 k``, so a pair of records fills three
64-bit words. Word w of a block is kept in stage macro ``w mod 2`` at row
``{buffer, w / 2}``, where the buffer bit alternates from block to block. The
writer writes one record per clock.

=======  ===================================================  ======
Record   Words written                                        Macros
=======  ===================================================  ======
even k   word ``3k/2`` takes bits [63:0], and bits [95:64]    one
         are kept
odd k    word ``(3k-1)/2`` takes the kept bits and bits       both
         [31:0], and word ``(3k+1)/2`` takes bits [95:32]
=======  ===================================================  ======

When the next block opens, the word count of the open block's records
(``12 n / 8`` rounded down, for n records) is stored, and the writer closes
the block when it reaches that word. A block that ends with an even record
writes its shared word at the close, and the strobes mask its upper half.
The next block's first record is written in the same cycle as the close,
into the other buffer, unless that shared word and the new block's word 0
both need stage 0. A block closes only once the drain of the previous block
has finished, because the next block reuses that buffer.

``close`` closes the open block once its records are written. An empty open
block is not written.

Drain
~~~~~

The drain reads the closed block in word order, one or two words a cycle (w
and w + 1, one from each macro), from the macros that the writer leaves free
in that cycle. Each word lands at its place in a 256-bit gather register.
When word 3 of a beat arrives, the whole beat is loaded into the beat
register, or waits in the gather register while the beat register is still
full. A beat counts as outstanding from the read of its word 3 until the
write master takes it. At most two are outstanding, and words of a new beat
are read only while at most one is, so that the gather register is free when
they arrive.

Beat m of block b goes to ``PRIM_BASE * 256 + 2048 b + 32 m`` with all
strobes, except that the last beat of a block of n records has strobes only
on the bytes below ``12 n``, four at a time. ``blocks_written`` counts a block
when its last beat is taken.

Write master
------------

``tiler_axi`` serves seven sources round robin. Each source presents
``address`` (40), ``data`` (256) and ``strobe`` (32) with valid/ready. The
master drives AW and W together from one register, backed by a spare beat
register, and counts outstanding writes (at most 64).

The winner for the next cycle is chosen a cycle ahead into two registers: a
select that drives the wide data mux and a grant that drives the sources'
ready, so a source can see ready before it raises valid. A beat is taken when
the granted source is valid. Grants stop while the spare register is full,
so no source's ready depends on ``axi_awready`` or ``axi_wready``. The banks
and the tail table raise ``write_rising`` one cycle before their valid, so
that the grant can be ready in time. With nothing requested, the grant parks
on the primitive block writer, which gives no such notice. The master's clock
gate takes each bank's ``write_notice`` instead of its ``write_rising``, which
settles late. It is high while the bank holds a flush descriptor or a landing
last row, which covers every cycle with ``write_rising``.

``axi_bvalid`` and ``axi_bresp`` are registered before they are counted, and
a write counts as outstanding from the cycle in which the master takes it
from a source until one cycle after its response returns. The master's clock
runs while any write is outstanding, so that the response registers are
clocked without the port reaching the clock-gate enable. The master reports
``outstanding_zero`` and sticky ``slverr`` and ``decerr`` flags, cleared on
``pass_start``.

Configuration and pass control
------------------------------

``tiler_setup`` hands each configuration packet to ``tiler_config`` when it
reaches the head of the packet order (``apply_valid``, ``apply_address``,
``apply_value``) and waits for ``apply_done``. Vertex-state writes go on to
``tiler_vertex`` once it is ``empty``. Binning writes wait until setup, the
primitive block writer, the walker and every bank are idle. ``PASS_END`` then
runs ``flush_all`` to the banks and ``close`` to the primitive block writer,
then ``drain`` to the tail table once every bank is idle, then waits for
``outstanding_zero`` and writes the completion record. Config drives ``grid_width``, ``grid_height``, ``cull``,
the base addresses, ``list_links``, ``pass_active`` and ``pass_start``.

A binning register is written at the end of the packet's last cycle, one
cycle after the units were found idle, so that their idle flags stay off the
register enables. ``pass_start``, ``flush_all``, ``close``, ``drain`` and the
completion record's valid are registers loaded from the next state, and
``pass_wake`` is a copy of ``pass_start`` that drives only clock-gate
enables.

The 32-bit counts of the completion record (``received``, ``pieces_dropped``,
``triangles_binned`` and the pass number) are each kept in a ``tiler_count``,
which registers the increment and the carry from the low 16 bits into the
high 16 bits. The low half trails the increment by one clock of its unit and
the high half by two. The record is written only after the pass end has left
setup and every unit has gone idle, and the pass number is read a whole pass
after it moved, so the record holds the same values as single 32-bit counters
would. ``make count-proof`` compares the two halves with a single counter
delayed by one and two cycles.
