Tile binner integration
=======================

``tiler`` is a flat hard block in ASAP7 with about 144,000 cells and 18 SRAM
macros. It runs on one clock, ``clk``, at 1.0667 GHz (937.5 ps), and carries
full scan in 16 chains and memory BIST. The front end and the shader cluster
connect on its west edge and the L2 on its east edge, through one AXI4 write
port. Clocks, resets and the test pins enter on the south edge. Every port,
packet and memory format is given in *Tile binner interface*, and the scan
and BIST access in *Tile binner test*.

The block was signed off on run 16 (RTL c38d838, flow 7316423), recorded in
*Park register through layout*, section "Run 16". Every figure below without
another source is from that run.

Views
-----

``make views`` writes the hand-off views to ``build/tiler/views/``.

============================  ==================================================
View                          Content
============================  ==================================================
``tiler.gds``                 Layout. The four macro masters are streamed as
                              empty cells, so the chip's stream-out must add
                              their layouts.
``tiler.lef``                 Abstract of the routed block
``tiler_SS.lib``              Timing model at SS, functional mode
``tiler_FF.lib``              Timing model at FF, functional mode
``tiler.v``                   Final netlist, with the scan chains
``tiler.spef``                Parasitics of the final database
``tiler_func.sdc``,           Standalone constraints of each mode, with the
``tiler_shift.sdc``,          budgets as numbers against the register clock
``tiler_bist.sdc``            pin named in each file's header
``clock_latency.txt``         Register arrival of ``clk`` and ``test_clk`` at
                              SS, TT and FF
``tiler_scan_chains.json``    Scan chains traced on the routed database (see
                              *Tile binner test*)
``tiler_bist.json``           BIST groups, macros and handshake
============================  ==================================================

``make read-views`` reads each view once as your tools would: the LEF and
the two models with the block as a macro of a larger die in OpenROAD, and
each SDC on the netlist and SPEF in OpenSTA. The models carry the block's
clock tree as clock tree paths on ``clk``, so propagate the clocks at your
top to see full clock-to-output arcs. In shift mode OpenSTA passes no rising
edge through a clock gate whose test enable is held at 1, so it leaves the
registers behind the 15 gates untimed (``flow/README.rst``).

Outline and pins
----------------

The outline is fixed at RTL freeze (``flow/config.tcl``). The core is inset
2.16 um from the die edge on every side, and only the pins lie in that
margin.

==========================  ==========================================
Figure                      Value
==========================  ==========================================
Die                         218.322 x 326.160 um, 71,207.9 um2
Core                        214.002 x 321.840 um, 68,874.4 um2
Core inset                  2.16 um on each side
Core origin in the die      (2.16, 2.16) um
Shape                       3:2 portrait
Cell area, routed           26,120 um2 (run 16)
Utilization, routed         54.9% (run 16, ``make check-routed``)
==========================  ==========================================

The views are drawn in R0 with the origin at the lower-left corner of the
die. The west and east pins are on the horizontal layers M4 and M6, and the
south pins on the vertical layers M5 and M7, so the block must keep its
edges' layer directions in the chip. Use R0, MX, MY or R180, and never a
quarter turn. A mirror or a half turn also moves the edges, and the front
end, the L2 and the test controller must then face the edges that carry
their pins.

``flow/floorplan.tcl`` spreads each group of pins evenly over its stretch of
edge, in name order (``lsort -dictionary``) from south to north or from west
to east, and alternates the two layers pin by pin. The north edge has no
pins. The positions below are pin centres in die coordinates, read back from
a floorplan database of this outline.

======  ================================  =====  ========================  ======
Edge    Ports                             Pins   Centres along the edge    Layers
======  ================================  =====  ========================  ======
West    ``clip_*``                        132    y = 2.652 to 128.464 um   M4, M6
West    ``vtx_*``                         137    y = 129.468 to 260.124    M4, M6
West    ``prim_*``                        66     y = 261.084 to 323.536    M4, M6
East    ``axi_*``                         336    y = 269.100 to 323.920    M4, M6
South   ``clk``, ``rst_n``,               5      x = 3.612 to 15.420       M5, M7
        ``test_clk``, ``test_rst_n``,
        ``test_mode``
South   ``scan_en``, ``scan_in``,         33     x = 18.384 to 112.784     M5, M7
        ``scan_out``
South   ``bist_done``, ``bist_pass``,     16     x = 115.788 to 160.016    M5, M7
        ``bist_select``, ``bist_start``
======  ================================  =====  ========================  ======

``clk`` is the first south pin, on M5 at x = 3.612 um, near the south-west
corner. Every pin is 0.084 um deep from the die edge, 0.024 um wide on M4 and
M5 and 0.032 um wide on M6 and M7. It is centred on a track counted from the
block's origin, at an offset of 0.012 um and a pitch of 0.048 um on M4 and M5,
and at 0.016 um and 0.064 um on M6 and M7. The 336 AXI pins share the northern
55 um of the east edge, 0.16 um apart, so their routes must reach that stretch
of edge on M4 and M6.

Keep-outs and routing over the block
------------------------------------

Signals and clocks are routed on M2 to M7 (clocks on M4 to M7), and the power
grid uses M1, M2 and M5 to M9 (``flow/config.tcl``, ``flow/pdn.tcl``). M8 and
M9 carry only VDD and VSS. ``flow/views.tcl`` writes the abstract with
``write_abstract_lef -bloat_occupied_layers``, which covers every layer that
holds a shape with one obstruction that spans the block. M1 to M9 are all
blocked in the abstract, so the chip must not place or route anything over
the block, and it reaches the block only through the signal pins and the M9
supply straps. The flow sets no keep-out outside the die. Inside, the macros
keep a 2 um halo and block M1 to M4.

======================  =====  ==================================================
Master                  Count  Use and place in the block (die coordinates)
======================  =====  ==================================================
``fakeram7_2048x39``    2      Tail table, south-east corner, face to face
                               (x = 163.5 to 216.2 um, y = 2.2 to 168.8 um)
``fakeram_256x64``      2      Primitive staging, north edge, west of the AXI
                               corner (x = 154.5 to 199.9 um, y = 282.0 to
                               324.0 um)
``fakeregfile_128x64``  4      Bank data, north edge from x = 18.4 um
``fakeregfile_32x46``   4      Bank tags, below the bank data macros
``fakeregfile_128x64``  6      Vertex cache, three columns beside the vertex
                               stage (x = 20.4 to 69.4 um, y = 99.3 to 170.4 um)
======================  =====  ==================================================

Power grid at the boundary
--------------------------

The block has one supply pair, VDD and VSS. Its supply pins are the M9
straps, and the chip must connect to them. The M8 mesh lies under M9 at the
same pitch and is reached only through the vias inside the block. The strap
positions below are from ``flow/pdn.tcl`` and were read back from a power-grid
database of this outline.

=====  ==========  =====  ======  =====  ==============================
Layer  Direction   Net    Width   Count  Centres (die coordinates)
=====  ==========  =====  ======  =====  ==============================
M9     vertical    VSS    1.6 um  40     x = 4.16 + 5.4 k um, k = 0 to 39
M9     vertical    VDD    1.6 um  39     x = 6.76 + 5.4 k um, k = 0 to 38
M8     horizontal  VSS    1.6 um  60     y = 4.16 + 5.4 k um, k = 0 to 59
M8     horizontal  VDD    1.6 um  59     y = 6.76 + 5.4 k um, k = 0 to 58
=====  ==========  =====  ======  =====  ==============================

The M9 straps run the full core height, from y = 2.151 to 324.009 um. Each
VDD strap is 1.0 um from one neighbouring VSS strap and 1.2 um from the
other. Below M8 the grid has M7 straps at 10.8 um, M5 and M6 straps at 5.4 um
(denser over each macro) and M1 and M2 rails, as listed in *Tiler
implementation flow*, section "Power grid".

The static IR-drop analysis did not feed the straps everywhere. It took 24
feed points on each net, one on the M9 strap nearest each point of a 50 um
bump grid that starts 25 um inside the core corner (``flow/power_sources.tcl``,
``[power]`` in ``signoff/tiler.toml``).

=====  ===================================  ===================================
Net    Feed point x (um)                    Feed point y (um), at every x
=====  ===================================  ===================================
VDD    28.360, 76.960, 125.560, 179.560     27.160, 77.160, 127.160, 177.160,
                                            227.160, 277.160
VSS    25.760, 79.760, 128.360, 176.960     27.160, 77.160, 127.160, 177.160,
                                            227.160, 277.160
=====  ===================================  ===================================

The chip's bumps, or its own grid above the block, must feed the M9 straps
at these points or more densely. The north strip above y = 277 um has no
feed point and carried most of the drop in earlier grids (*Power grid for
the static drop limit*). A sparser feed, or one that leaves out a bump row,
needs the analysis repeated with the points of the chip.

The drop was computed at TT (0.7 V) for the power of the block on the
functional workload, 115.9 mW in run 16, with 3 mW for each 2048x39 macro and
2 mW for each other macro (``signoff/tiler.limits.toml``). The limit of 3% is
the block's own, from its M9 feed points to its cells. The chip's drop from
its bumps to those points adds to it, so your budget for the supply at the
block must leave room for the figure below.

=====  ================  =====  =======================  ======
Rail   Drop at TT        Limit  Worst place (um)         Source
=====  ================  =====  =======================  ======
VDD    1.88% (13.1 mV)   3%     (17.98, 155.79)          run 16
VSS    1.68% (11.8 mV)   3%     (17.82, 155.52)          run 16
=====  ================  =====  =======================  ======

Clocks
------

``clk`` drives every register of the datapath, the AXI port and the BIST. It
enters on the south pin and runs through one tree, with a clock gate for each
unit, lane and bank near its root and the SRAM clock pins balanced with the
registers. The port budgets count from the mean arrival of ``clk`` at the
registers, so the clock tree of the chip must balance that arrival, not the
pin, against the registers of the link partners (the front end and shader
cluster on the west, the L2 on the east). Deliver ``clk`` to the pin of the
block earlier than to the partners' registers by the latency below.

==========  ==============================  ==========================================
Corner      Pin to mean register arrival    Range over the 31,815 registers
==========  ==============================  ==========================================
SS          512.8 ps                        458.4 to 576.4 ps
TT          390.0 ps                        348.9 to 436.6 ps
FF          319.0 ps                        285.3 to 356.6 ps
==========  ==============================  ==========================================

The figures are those of ``clock_latency.txt`` among run 26's views, from an
ideal edge at the pin, each register counted midway between its early and
late arrival. With the ``BUFx2_ASAP7_75t_R`` driver that sign-off puts on the
pin, the mean at SS was 535.9 ps. ``test_clk`` reaches its 45 registers at a
mean of 230.2 ps at SS, 175.3 ps at TT and 143.7 ps at FF.

The port registers lie within 5% of the period (46.9 ps) of the mean at every
corner in run 26's sign-off. In scan
shift the same pin carries a 5 ns clock.

``test_clk`` (20 ns, asynchronous to ``clk``) clocks only the 44 test
registers, which talk to the chip test controller: the results side of the
BIST handshake and the test reset synchroniser. It reaches them through
``u_test_clock_mux`` (``rtl/tiler_clock_mux.sv``), one ``AO22x1`` cell with
an inverter on its select, because the kit has no 2:1 clock mux. The select
is ``test_mode``. While ``test_mode`` is low, the test registers run on
``test_clk``. While it is high, they run on ``clk``, so that scan shifts them
with the rest (``rtl/tiler.sv``, ``rtl/tiler_testctl.sv``). The mux has no
glitch protection, so change ``test_mode`` only with both resets low, as
*Tile binner test* describes. ``constraints/tiler.sdc`` creates ``test_clk``
in every mode but shift, and bounds each crossing between the two clocks to
one ``clk`` period with no hold check. Run 16 did not report the latency of
``test_clk``.

Resets
------

``rst_n`` resets the ``clk`` domain and ``test_rst_n`` the test registers.
Both are active low and asynchronous at the pin, and each enters through a
two-flop synchroniser (``u_reset_sync`` and ``u_test_reset_sync``,
``rtl/tiler_reset_sync.sv``). The registers that have a reset take it
synchronously from their domain's synchroniser. The internal reset is
asserted at the second edge of its clock after the pin falls, the registers
take their reset values at the third, and the internal reset ends at the
second edge after the pin rises. The ready and valid outputs of the ``clk``
domain are gated by the internal reset, so they are low from the second
edge. Hold each
reset low for at least four cycles of its clock (*Tile binner interface*,
"Clocks and resets"). In test mode both synchronisers are bypassed and the
pins act directly.

``rst_n`` must be shared with both link partners of the ``clk`` domain: the
L2 port behind the AXI interface, and the front end's slot allocator and
clipper. AXI requires both ends of a link to be reset together, and a vertex
lost in the pipeline would otherwise leave its slot's old contents readable.

==============  ============================================================
Reset alone     Effect
==============  ============================================================
``rst_n``       Every ``clk`` register returns to its reset value and the
                configuration registers read zero. Vertices, triangles and
                writes in flight are lost, and the front end must resend
                from the start of a pass. The tag and tail macros are swept
                to empty (2,048 cycles) before ``prim_ready`` and
                ``vtx_ready`` rise together. A BIST run in progress is
                abandoned and its results are cleared. The test registers
                are untouched.
``test_rst_n``  ``bist_done`` and ``bist_pass`` go low and stay low while it
                is asserted. The BIST run and its start and select
                synchronisers belong to the ``clk`` domain and go on, and
                the results reappear after the reset ends. The datapath is
                untouched.
==============  ============================================================

The effects on a BIST run are counted in *Tile binner test*, section
"Resets during a test".

Port timing
-----------

``constraints/tiler.sdc`` gives each interface a budget outside the block,
counted from the mean arrival of ``clk`` at the registers of the block
(``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``). An input budget is the
time after that clock edge that the chip and the partner may take to bring
the input to the pin, and an output budget is the time that they may take
from the pin to the partner's register, setup included. The block meets
timing in the rest of the period, with 28 ps of setup and 8 ps of hold
uncertainty. Every minimum delay is 0.

``vtx_ready``, ``prim_ready``, ``clip_valid``, ``axi_awvalid``,
``axi_wvalid`` and ``axi_bready`` each pass one gate after their register,
which the reset synchroniser near the middle of the die holds low in reset.
Their output paths therefore also start at ``u_reset_sync.second_stage``.

=================================  =====================  ==========  ==========  ====
Ports                              Mode and clock         Input max   Output max  Load
=================================  =====================  ==========  ==========  ====
``vtx_*``, ``prim_*``, ``clip_*``  func, bist: ``clk``    375 ps      375 ps      5 fF
``axi_*``                          func, bist: ``clk``    469 ps      469 ps      10 fF
``scan_in``, ``scan_out``          func, bist: ``clk``    468.75 ps   468.75 ps   5 fF
``scan_in``, ``scan_out``          shift: ``clk``, 5 ns   2.5 ns      2.5 ns      5 fF
``bist_done``, ``bist_pass``       func, bist:            --          10 ns       5 fF
                                   ``test_clk``
``bist_done``, ``bist_pass``       shift: ``clk``, 5 ns   --          2.5 ns      5 fF
``bist_start``                     func, bist:            10 ns       --          --
                                   ``test_clk``
=================================  =====================  ==========  ==========  ====

``rst_n``, ``test_rst_n`` and ``bist_select`` are asynchronous. They are
bounded to one ``clk`` period from the pin to their first synchroniser stage,
with no hold check, and need no timing from the chip.

``bist_start`` also enters ``clk`` through a synchroniser (``u_start_sync``),
but the test registers sample it directly on ``test_clk``, so that its rising
edge clears the results at the first ``test_clk`` edge. In func and bist it is
therefore timed against ``test_clk``, with setup and hold checked into those
registers, and you must drive it from a ``test_clk`` register of the test
controller. Counted from the mean arrival of ``test_clk`` at the test
registers, it may change at the earliest at that arrival (input delay 0) and
must have settled at the latest 10 ns after it, half the ``test_clk`` period
as for the BIST results. With run 26's latencies under Clocks, a change from
230.2 ps to 10.144 ns after a rising ``test_clk`` edge at the pin meets every
corner. The earliest time is the SS latency (175.3 ps at TT, 143.7 ps at FF),
and the latest is 10 ns plus the FF latency (10.230 ns at SS). On run 25's
final database with the finish stage's extraction, OpenSTA in func, one
corner a session, gave a worst hold slack into the test registers of
+113.9 ps at SS (``u_testctl.start_last``) and +67.9 ps at FF
(``u_testctl.clearing``); this was not measured again on run 26.

The path from ``bist_start`` into ``u_start_sync`` is bounded to the 10 ns
budget plus one ``clk`` period, with no hold check. Because the input delay
counts from the ``test_clk`` arrival at the reference register, the path from
the pin keeps one ``clk`` period less that arrival (684.2 ps at SS in run 26,
with the reference register's ``test_clk`` arrival at 253.3 ps behind the
``BUFx2_ASAP7_75t_R`` driver).
In shift, where the test registers run on ``clk``, ``bist_start`` is
asynchronous like the other three inputs.

Sign-off drove every input, clocks and resets included, from a
``BUFx2_ASAP7_75t_R``. When you replace ``at_mean_arrival`` in the delivered
SDC, use the mean register arrival from the table under Clocks.

The two Liberty models were written by ``flow/views.tcl`` with OpenSTA's
``write_timing_model`` from the final database and its SPEF, with the clocks
propagated. Each corner, SS and FF, was written in a session that had only
its own cell and macro views loaded, because with both corners loaded the
fast model takes the slow clock-to-output and hides hold misses at the chip's
top. The session reads ``constraints/func.sdc`` with ``set_driving_cell``
switched off, so that no driver is counted into the model's arcs and your top
adds its own. The models therefore describe the functional mode only
(``scan_en`` and ``test_mode`` at 0). Their ``bist_start`` pin has setup and
hold arcs against ``test_clk`` (in run 26's SS model, up to 125.6 ps setup
and 67.0 ps hold at the pin). Shift and BIST
timing is signed off in the block alone, and there is no TT model.

Rules that the block relies on
------------------------------

The block cannot check the following rules of *Tile binner interface*. The
chip must guarantee them, and the testbench's front end and L2 never break
them.

==========  ==================================================================
Party       Rule (section of *Tile binner interface*)
==========  ==================================================================
Chip        Hold ``rst_n`` low for at least four ``clk`` cycles and
            ``test_rst_n`` for four ``test_clk`` cycles, and reset the L2
            port and the front end with ``rst_n`` (Clocks and resets).
Front end   After a ``clk`` reset, resend from the start of a pass (Clocks
            and resets).
Front end   Hold every valid, with its data, until the transfer (Ports).
Front end   Present a vertex for slot ``s`` so that it is accepted in an
            earlier cycle than any triangle or piece that names ``s`` (Vertex
            port).
Front end   Recycle a slot no earlier than four cycles after the acceptance
            of the last triangle that names it (Vertex port).
Front end   Present a vertex that follows a vertex-state write in the front
            end's own order only after that write has been accepted (Vertex
            port).
Front end   Present a vertex-state write only once every vertex that
            precedes it in the front end's order has been accepted
            (Configuration registers).
Front end   While a triangle is with the clipper, carry only the clipper's
            vertices on the vertex port, with the state that was in force
            for the clipped triangle (Vertex port).
Front end   Once a vertex has been parked, present no vertex of the front
            end's own until the clipper has answered every clipped triangle
            accepted ahead of the writes that the parked vertex uses (Vertex
            port).
Front end   Send no infinity or NaN (Vertex port).
Front end   Keep every packet bit outside the fields of its kind at zero
            (Primitive port).
Front end   Once ``clip_valid`` has risen, present only pieces, a last piece
            or a marker for the clipped triangle, apart from a packet that
            was already being presented (Primitive port).
Front end   Write ``PRIM_BASE``, ``LIST_BASE``, ``TAIL_BASE`` and
            ``DONE_ADDR`` only outside a pass, and ``LIST_LINKS`` at most
            15,360 at four lanes (Configuration registers).
Front end   Start BIST only between passes, with no packet or vertex in
            flight, and afterwards resend every vertex that a later triangle
            names (Memory BIST).
L2 side     Tie AWLEN, AWSIZE, AWBURST, AWID and WLAST to 0, 5, INCR, 0 and
            1 in the bridge, and hold ``axi_bvalid`` with its response until
            the transfer (Ports).
L2 side     Let no reader depend on the order of writes from different
            sources. Only the completion record is ordered after every
            earlier response (Where requests meet).
==========  ==================================================================

Only the parked vertex takes the new state during a clip. A second vertex of
the front end's own, presented before the clipper has answered the clipped
triangles ahead of the pending writes, would be accepted with the old state,
and the block would not notice. The module ``tiler_vertex_rule`` (``verif/tiler_vertex_rule.sv``)
watches this rule at the ports. Bind it into your simulation of the front end
and the block together, with ``bind tiler tiler_vertex_rule u_vertex_rule
(...)``, connect its ports to the block's ports of the same names, and drive
its ``own_vertex`` input from the front end, high while the vertex on the port
is the front end's own. *Tile binner interface*, section "Vertex port", gives
the rule as the module checks it and its port table. The testbench binds it
in every run (``make vertex-rule``), where it never fires, and fires it once
on a front end that breaks the rule.

Estimates and margins
---------------------

The four macro types have typical views only, and the same view serves SS
and FF. Sign-off derates the macros' cell delays by 10% early and late
against 5% for the cells (``constraints/tiler.sdc``, *Tiler implementation
flow*, "Constraints"). Every macro timing figure is therefore an estimate,
and so is every figure of the Liberty models that runs through a macro
(the kit's views give about 218 ps clock to output and 50 ps setup and
hold). To leave room for a production SRAM that is slower, every macro output
is registered before any logic, every macro input comes from a register at
the macro, and every macro path must keep 30 ps of setup slack (*Tile binner
specification*, "Memories"). That margin is checked by ``make check-routed``
(``macro_slack_limit_ps`` in ``flow/check_routed.tcl``), not by sign-off.

==============================================  ==============  ===========================
Figure                                          Measured        Source
==============================================  ==============  ===========================
Macro path setup slack (at least 30 ps)         +437.6 ps in,   run 26, ``make check-routed``
                                                +472.2 ps out
Setup at SS, func                               +8.7 ps         run 26, sign-off
Hold, func at FF                                +4.1 ps         run 26, sign-off
Hold, shift at FF                               +4.0 ps         run 26, sign-off
Clock pin slew at TT (at most 60 ps)            54.7 ps         run 26, finish stage
==============================================  ==============  ===========================

The setup and hold margins are thin. The finish stage brings hold to a 4 ps
margin by threshold swaps on the routed block, and the ECO's route of every
net moved the ECO's estimates by several ps either way, so a rebuild can land
on either side of zero.

What was not checked
--------------------

==============================  ==============================================================
Source                          Item
==============================  ==============================================================
README, open items; run 16      No clean, uninterrupted ``make signoff`` of the current
                                commit has been run. Run 16's checkout moved between stages,
                                its finish stage failed once before the second ECO route, and
                                its sign-off added ``--record``.
README, open items              Each DRC run checks a sample of 146 of the die's 726 windows.
                                Run 16's layout passed the default draw, and the layout of
                                runs 11 and 12 passed three draws. The windows that no draw
                                took are unchecked, so the chip's DRC of the merged layout
                                must cover the block.
README, open items              Macro timing rests on the typical-only views.
README, open items              The block does not check the park-register rule of the vertex
                                port, and the testbench's front end never breaks it.
run 26                          The ECO and finish stages time hold and clock pin slew in
                                every mode and corner as sign-off does, but the ECO judges its
                                repair on placement estimates for the nets that it rewires,
                                and the finish stage mends the rest by threshold swaps only,
                                to a 4 ps margin; it inserts no routed delay cell.
README, open items              The vertex stage and setup have no clock gates yet.
run 26                          The Liberty models and latencies above come from run 26,
                                whose sign-off is in the README. The views read the kit's
                                clock gate views, and no check compares the models' timed
                                endpoints with sign-off's.
==============================  ==============================================================
