Tile binner specification
=========================

The tile binner is the unit of the GPU that sits between the vertex shader
output and the L2. It transforms clip-space vertices into a snapped
screen-space vertex cache, sets up each triangle, tests it against 32x32-pixel
tiles on a grid of up to 64x64 tiles, and writes for every tile a linked list
of 32-bit primitive pointers. The pointers address packed vertex data in 2 KB
primitive blocks that the unit also writes. The pixel pass later walks these
lists tile by tile, as described in "PowerVR Tile-based rendering", section
"Tiling".

You connect it on three sides: the front end and shader cluster on the west,
the L2 on the east through one AXI4 write port, and the chip test controller
on the south. Everything you can see at the ports and in memory is specified
in :doc:`interface`, and the units behind it in :doc:`units`.

.. toctree::
   :maxdepth: 1

   interface
   units
   design_review

Throughput
----------

============================================  =====================================
Traffic                                       Rate
============================================  =====================================
Vertices                                      one every two clocks
Triangles whose box stays in one 2x2 group    one per clock
Large triangles over open tiles               four tiles per clock
Large triangles over fresh tiles              at least 0.85 tiles per clock (a
                                              miss of the requirement, see below)
============================================  =====================================

The vertex stage shares its multipliers over two cycles, so it takes one
vertex every two clocks. A mesh has about two triangles per vertex, so both
rates are reached together. The primitive block writer stores one 12-byte
record per clock, split over the two staging macros, so the vertex rate uses
half of it. The rest covers the vertices that are written again when a block
closes and the first triangles of a strip, which bring up to three new
vertices each and wait in a nine-record queue.

Four lanes test one aligned 2x2 tile group per clock, and each lane feeds its
own list bank, so a triangle whose box lies in one group is binned in one
clock, and a large one at four tiles per clock while its tiles are open in the
write-combining stores. The workload run counts 45 large triangles over open
tiles from the first one's acceptance to the list write of the last append,
and reads 5,760 tiles in 1,482 clocks (3.89 tiles per clock). The banks retire
four appends per clock throughout, and about 42 of those clocks are the
latency of setup, the walker and the flush at either end.

A tile that is not open costs the eviction of another tile (one beat for its
partial block and a tail-table write) and a tail-table read. Each bank keeps
up to four such misses in flight. Over fresh tiles the single write channel
and the two tail macros, each shared by two banks, bound the rate at one tile
per clock. The requirement of four tiles per clock for larger triangles names
no exception for fresh tiles, so this rate is a miss of it. The rate is
measured over a whole 64x64 grid of fresh tiles with an L2 that never
stalls, from the pass's first list write to its last, and the workload run
fails below 0.85 tiles per clock. It measures 0.90 (4,218 list writes after
the first in 4,695 clocks), with the write channel busy in about 90% of
those clocks. At two and eight lanes the same pass, run once on the lane-count
builds, gives 0.51 and 0.95 tiles per clock.

Memories
--------

=====  ===========================  ==================  =====  ==============  ==============
Group  Role                         Macro               Count  Size (um)       Ports used
=====  ===========================  ==================  =====  ==============  ==============
0      vertex cache, 3 copies x 2   fakeregfile_128x64  6      8.36 x 33.6     1R1W
1      write-combining data         fakeregfile_128x64  4      8.36 x 33.6     1R1W, mask
2      write-combining tags         fakeregfile_32x46   4      6.08 x 16.8     1R1W
3      tail table                   fakeram7_2048x39    2      20.33 x 166.6   single port
4      primitive staging            fakeram_256x64      2      16.72 x 42.0    single port
=====  ===========================  ==================  =====  ==============  ==============

The 18 macros take 11,396 um2. The kit's views are typical only, with about
218 ps clock to output and 50 ps setup and hold, so every macro timing figure
is an estimate and sign-off derates the macros by 10%. Every macro output is
registered before any logic, and every macro input comes from a register at
the macro, to keep 30 ps of setup slack on every macro path for a production
SRAM that may be slower.

The vertex cache is triplicated so that setup reads a triangle's three
vertices in one clock. The tail table is split by the low bit of the tile's x
coordinate, so the banks of even and odd columns use different macros.

Clocking and reset
------------------

``clk`` runs at 1.0667 GHz (0.9375 ns), the LPDDR5X-8533 data rate divided by
eight. Setup is met at the SS corner (0.63 V, 100 C) with 28 ps of
uncertainty and 5% on-chip variation. Hold carries 8 ps at SS and FF.

One ``clk`` tree runs through a clock gate for each unit, lane and bank. Each
gate (``tiler_clock_gate``) is an integrated clock gate whose test enable is
``scan_en``, so every flip-flop shifts in scan. A gate's enable is high
whenever any register behind it could change at the next edge, and stays
high for three cycles after an SRAM access so that the wrapper's pipeline
completes. The vertex stage and setup run on the free clock: the vertex
stage shares its multipliers on alternate cycles, so some of its registers
change every cycle, and setup has no cheap exact enable yet. The SRAM clock pins are
balanced with the register tree rather than on a separate tree. The tree
trunk is routed on M5 to M7 with a double-spacing rule.

The gates sit near the root of the tree, where the clock arrives 300 to 370
ps ahead of the leaf registers that launch the enables. Every enable
therefore comes from flip-flops through at most about three levels of
logic, and no input port reaches one:

* Each gate ORs in the reset from a branch of its own (see below).
* The vertex cache takes its accepts in registers on the free clock, and
  its gate opens in the cycle after them. The write master's gate stays open
  while any write is outstanding, so its response registers need no term
  from ``axi_bvalid``.
* Where other units or late logic would reach an enable, the enable takes a
  register that announces the event instead. Config registers its requests
  from the next state (with a copy of ``pass_start`` for the enables alone),
  setup flags a non-empty pre-read queue for the cache, the primitive block
  writer warns the walker while it holds an entry or a spare triangle, and
  each bank warns the write master while it holds a flush descriptor.
* The BIST controller, the primitive block writer, the list banks and the
  tail table register their own request behind their gate, and only the
  requests from other units reach the enable in their own cycle. A register
  behind a closed gate cannot change, so the last cycle's request covers
  the unit's own state. The gate stays open for one cycle after the unit
  goes idle.

``test_clk`` (50 MHz) clocks the few registers that talk to the chip test
controller. It is asynchronous to ``clk``. Start and select cross into
``clk``, and done and pass cross back, each bit through its own two-flop
synchroniser (``tiler_sync``). The test registers also sample
``bist_start`` on ``test_clk`` without a synchroniser, so that its rising edge
clears the results at once. The chip must therefore drive it from
``test_clk`` within the window that *Tile binner integration*, "Port timing",
gives, and the constraints time it against ``test_clk``. In scan
(``test_mode`` high), a clock mux (``tiler_clock_mux``) runs the test-domain
registers on ``clk`` and the reset synchronisers are bypassed.

Flip-flops use a synchronous reset from the synchronised reset, because the
kit's scan flip-flops have no asynchronous reset.

The reset synchroniser's second stage drives the clock-gate enables through
a buffer of its own, apart from the reset tree, so that no enable waits for
that tree. A third buffer drives one gate after the register of each ready
and valid output. The registers take the reset one edge after it is
asserted, and the gate holds their outputs low in that cycle. The first
stage feeds the second stage alone, as a synchroniser must.

Floorplan
---------

The block is a portrait rectangle, 3 tall by 2 wide, because the tail macros
are 166.6 um tall with their pins on M4 along one long edge and cannot be
turned. At the planned 56% utilization the core is about 34,600 um2 (cells
about 8,000 um2 after the clock tree and repair, plus the macros), which
gives about 152 x 228 um. The outline is fixed at RTL freeze from the
measured cell area.

==============  ==========================================================
Region          Contents
==============  ==========================================================
West edge       ``vtx_*``, ``prim_*`` and ``clip_*`` pins on M4 and M6,
                grouped by interface. The vertex stage lies along the edge,
                and the vertex cache columns beside it face east toward
                setup.
Centre          Setup, then the walker and lanes, with lane i toward bank i.
North edge      The four banks, each tag macro stacked below its data macro
                with the pins toward the bank logic, and the staging pair
                beside the AXI corner.
North-east      The AXI master, with ``axi_*`` pins in the northern 55 um of
                the east edge on M4 and M6.
East edge       The tail pair face to face (east one R0, west one MY) in the
                southern 170 um, with the tail-table registers in a channel
                of about 8 um between them.
South edge      Clock, reset, scan and BIST pins on M5 and M7, with the BIST
                controller and the test domain near them.
==============  ==========================================================

Macros keep a 2 um halo, sit on the manufacturing grid, and lie flush with the
core edge where the rows beside them would be too short for taps. They block
M1 to M4 only, so M5 to M7 route over them.

Power
-----

The grid has M1 rails, M5 and M6 straps with M5 over every macro to reach its
M4 pins, M7, and a dense M8 and M9 mesh. The block's power pins are the M9
straps, and they are the feed points for the static IR-drop analysis. Signal
and clock nets stay on M1 to M7. The drop limit is 3% per rail, with 3 mW for
each 2048x39 macro and 2 mW for each other macro at one access per clock.

Test
----

Every flip-flop is a scan flip-flop, stitched after global placement into 16
chains that are balanced within 10 flip-flops. The scan chain description is
delivered with the block.

Memory BIST runs March C- on every selected macro group at once, at speed on
``clk``. Every append writes one 32-bit half of a write-combining data row
with the other half masked, so those macros also take a mask test that
writes each half under the mask of the other. The
2048x39 macros set the time at 20,480 cycles, under the 25,000-cycle limit.
Each SRAM wrapper holds its macro, the BIST input mux and a local data
generator and comparator, so only the address, the operation and one fail
bit per macro cross the block.

Sizing
------

``LANES`` is 4, the only value that meets both the triangle rate and the
macro count: two lanes halve the rate and eight add eight macros. The units
also accept two and eight lanes, with 14 and 26 macros, and any other value
stops elaboration. ``make lanes`` runs the bench at both on the model's cases
for those lane counts (tests/cases/lanes2 and lanes8), but only four lanes
is synthesised and laid out.

The first estimate was about 50,000 cells. The first synthesis of the whole
block counted 178,311 cells (165,803 without buffers), with 27,645
flip-flops and 22,155 um2 of cell area, so the planned size is corrected
rather than the function cut. In that run the largest units were setup
(about 55,900 cells and 7,100 flip-flops), the vertex stage (25,500), the
vertex cache (20,900), the primitive block writer (21,200) and the four banks
(27,000). At 56% utilization this gives a core of about 217 x 326 um, not the
152 x 228 um of the estimate. With the area mapping and the split status
counts, sign-off's size check counted 143,160 cells in run 7
(``runs/third_signoff.rst``) and 143,897 in run 16, and the planned size is
now 144,000 cells, the figure corrected from the synthesis of the full
design. The current whole-block count is
given by the report of ``make synth`` (``reports/synth_stat.txt`` in the
build directory).

Setup, the vertex cache and the primitive block writer have since been
restructured. The table gives their counts from a synthesis of each unit
alone (``make unit-timing``) at commit bd057b7, with the flow's settings at
that commit, which map all logic to RVT cells. The counts include the units'
macros.

===================  ======  ==========
Unit                 Cells   Flip-flops
===================  ======  ==========
``tiler_setup``      60,464  8,861
``tiler_primblock``  27,228  4,010
``tiler_vcache``     17,082  2,217
===================  ======  ==========

RTL freeze
----------

The RTL is frozen at commit be0219c. A later change to ``rtl/`` needs a reason
from a timing or sign-off report, a review finding or a failing test, given in
its commit message and in the run record that shows it.

=======  ===============================================  ==========================================
Commit   Change                                           Reason
=======  ===============================================  ==========================================
55f4756  Write master's response registers back behind    Clock tree of be0219c: the registers on
         its gate, gate open while a write is             the free clock came 74 ps after the mean
         outstanding                                      arrival, outside sign-off's 47 ps window
e2d2395  Setup's next ``prim_ready`` and ``vertex_hold``  Clock tree of 55f4756: ``clip_ready`` to
         picked from register-computed candidates, with   ``prim_ready`` missed setup by 127 ps
         the port selects last                            and ``vertex_hold`` by 27 ps
090195e  ``received`` and ``pieces_dropped`` counted in   Size check of runs 2 and 3: 159,250 cells
         halves with a registered increment and carry     against 150,000. The area mapping that
                                                          passes it missed setup by 227 ps on these
                                                          counts (``runs/area_mapping.rst``)
e680679  ``triangles_binned`` and the pass number         Resize report of 090195e with the area
         counted the same way (``tiler_count``), and the  mapping: -83.9 ps on the counts and the
         list banks' high base part plus one registered   banks' base addresses
0a67e00  The block writer's and tail table's write-       Global route of bb82d58 (run 5 of
         address sums named (``beat_address``,            ``runs/second_signoff.rst``): -35.2 ps on
         ``drain_block``) so that synthesis maps them     ``prim_base`` and ``tail_base`` into the
         for speed, with no change of function            write addresses
cf01d66  The units accept two and eight lanes, with the   Bench at two and eight lanes
         four-lane design unchanged (proved equal to      (``make lanes``) on e62bba4: every run at
         e62bba4 in Yosys)                                two lanes hung, and eight lanes wrote link
                                                          0x1002 where 0x1006 was expected
c38d838  A vertex that waits behind a vertex-state write  Bench ``clip`` with its new case on
         when a clip begins is parked in the vertex       bac1b6f: a head block listed the vertex
         stage and enters with the new state              in its old-viewport tiles (DR15)
fe40540  The parked vertex runs through the vertex stage  Benches ``clip`` and ``hazards`` with
         at once, on a copy of the state that the writes  their new cases on 8db7e80: both hung at
         accepted before the clip give, in place of the   two, four and eight lanes, with a reader
         park register                                    of the parked vertex holding the pre-read
                                                          queue
5e60449  A triangle read before the clipper rewrote one   Bench ``hazards`` with its new case on
         of its slots carries a stale bit for it, and     3a6f8bd: a triangle held behind a clip
         the block writer appends its vertex as a new     took the record of the clipper's vertex
         record                                           for its slot
570854d  ``vtx_ready``, ``prim_ready``, ``clip_valid``,   Benches ``reset_clk`` and ``bist`` with
         ``axi_awvalid``, ``axi_wvalid`` and              their new check on 92ffabf: readies and
         ``axi_bready`` gated by a port branch of the     valids high in the first cycle of a
         reset synchroniser                               ``rst_n`` reset
f24bbb0  Up to four tail-table misses in flight per list  Bench ``workload`` with its new pass on
         bank                                             1249cd1: 0.424 tiles per clock over fresh
                                                          tiles against about one
09374cf  A ``bist_start`` edge clears the results in the  Benches ``bist`` and ``reset_test`` with
         test domain, and group 1 tests the write mask    their new checks on 888e988: the previous
                                                          run's results shown after a new start,
                                                          and a leaking write mask passed group 1
ae78a8d  The completion record's link count summed over   Clock tree of 16257c5 (run 19):
         the banks into a register a cycle ahead          ``links_used`` to ``axi_wdata_reg[143]``
                                                          missed setup by 93.4 ps after repair
2eac363  A stale vertex is looked up in a held table of   Bench ``hazards`` with its new case on
         the records that the clip's pieces overtook,     12efdfa: a triangle held behind a clip
         and a piece takes over the first read of a       listed (2, 9, 1) where V's record 0 was
         vertex that a held triangle read first           still open, (2, 0, 1) expected
1a5f4cd  Every queued vertex belongs to a version class   Bench ``hazards`` with its cases A and B
         of its slot, and a stale vertex carries its      on db4ac67: two held readers of one slot
         class's record from setup, in place of the held  gave (2, 6, 1) for (2, 0, 1), and a
         table                                            triangle held behind two clips took the
                                                          older vertex's record
=======  ===============================================  ==========================================

The outline is fixed at RTL freeze. It was sized from the synthesis of the
frozen RTL in run 16 and is now a fixed figure of the flow
(``fixed_core_width`` and ``fixed_core_height`` in ``flow/config.tcl``), so the
floorplan no longer follows the synthesised area. The synthesis figures below
are those of the synthesis of the RTL with the held table (2eac363) in run 21
(``reports/synth_stat.txt`` and ``reports/floorplan.txt``):

=========================================  ===============
Figure                                     Value
=========================================  ===============
Cells, all                                 171,609
Cells without buffers and ties             156,312
Flip-flops                                 30,955
Standard-cell area at synthesis            23,333 um2
Macro area (18 macros, LEF outlines)       11,396 um2
Estimated placed cell area                 29,428 um2
Core, 3:2 portrait                         214.002 x 321.840 um
Die, with a 2.16 um margin                 218.322 x 326.160 um
Die area                                   71,207.9 um2
=========================================  ===============

The estimated placed area adds the scan swap (0.0729 um2 per flip-flop) and
15% for repair buffers, ties and the clock tree to the synthesised area, as
the floorplan formula in ``flow/README.rst`` does. With the macros it fills
59.3% of the fixed core (run 21), against 58.2% before the held table (run
19) and 55.8% before the repairs of fe40540 to 09374cf (run 17). The
floorplan stage stops when the estimate leaves the band of 52% to 62% that
the floorplan check holds the placed block to.
