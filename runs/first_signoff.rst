First complete sign-off runs
============================

Two clean builds by ``make signoff`` are recorded here. The first reached a
clean detailed route, the GDS and a sign-off run, but the machine that ran
it was replaced before the run's report and database were copied out; its
figures below were read from the flow's log and the sign-off run's output
while it ran, and the checks that had not printed a result by then are
listed as unseen. The second, at 70e5e47, carries the fixes that the first
run's results call for and is recorded in the second half of this file.

Run 1: RTL e2d2395, flow 691912e
--------------------------------

``make signoff THREADS=12`` was started on a clean build at commit bbefe8f,
which holds the RTL of e2d2395. Before the finish stage began, the worktree
was moved to 691912e, whose only flow change lets the finish stage keep
antenna misses when the route is kept dirty. Every input of the stages
through the detailed route is the same at both commits, and the finish
stage met no antenna miss.

=========  ========  ====================================================
Stage      Time      Result
=========  ========  ====================================================
synth      313 s     172,221 cells
floorplan  56 s      core 215.19 x 324.00 um
pdn        23 s
scan       10 s      28,432 flops swapped
gpl        711 s
stitch     72 s      16 chains of 1,777 flops, one lockup latch
place      242 s     setup -449.1 ps (ideal clocks)
resize     408 s     setup -55.7 ps, hold -15.7 ps (ideal clocks)
cts        1145 s    setup -3.2 ps, hold +6.6 ps after repair
groute     1481 s    overflow 0, no antenna net, setup -8.3 ps, hold +6.6 ps
                     after repair (-77.3 ps and -7.7 ps before)
droute     10697 s   0 violations, no antenna net
finish     654 s     setup -82.6 ps, TNS -897.9 ps, hold -2.1 ps (extracted)
gds        72 s
=========  ========  ====================================================

A continuous-integration run shared the machine during global placement,
resize and the clock tree, and the first two iterations of the detailed
route, so those times are longer than alone (gpl took 520 s and resize
285 s in the previous session).

Detailed route
~~~~~~~~~~~~~~

Pin access took 15 minutes. The router's passes, at 12 threads, with a peak
of 31 GB:

=========  ===========  =========
Iteration  Violations   Elapsed
=========  ===========  =========
0          58,294       55 min
1          8,065        52 min
2          5,881        35 min
3          190          15 min
4          9            1.7 min
5          1            20 s
6          1            7 s
7          0            56 s
=========  ===========  =========

The RECTONLY violations on M5 that stalled the first route (``first_route.rst``)
did not come back, so the clock trunk's rule at the default width with double
spacing (7c8a2cc) was their cause.

Timing on the routed block
~~~~~~~~~~~~~~~~~~~~~~~~~~

The finish stage's own extraction gave setup -82.6 ps (TNS -897.9 ps) at SS
and hold -2.1 ps at FF, against -8.3 ps and +6.6 ps on the global route's
estimate. The worst paths run from setup's ``triangle_slot`` register into
the block writer's slot-table lookup, and two weak buffers on the fanout
take most of the loss::

     65.6  673.7 v triangle_slot[2]/QN (SDFHx1_ASAP7_75t_L)
     42.9  716.6 v _207055_/Y (BUFx3_ASAP7_75t_L)
    123.5  840.2 ^ _207056_/Y (INVx5_ASAP7_75t_L)
    146.2  986.4 ^ _233006_/Y (BUFx2_ASAP7_75t_L)
    138.6 1125.0 ^ _234051_/Y (BUFx2_ASAP7_75t_L)
    ...
          1503.5 v u_primblock.entry_index[1]/D (SDFHx1_ASAP7_75t_L)
          -82.6   slack (VIOLATED)

Each of the seven slot bits selects among the 128 table entries for three
vertices, so the register drives the whole table through a buffer tree.
Sign-off's own figures for the same database are in the next section.

Sign-off run
~~~~~~~~~~~~

``signoff run signoff/tiler.toml -j 12`` on this database. The results
below are those the run had printed when the machine was replaced; its
``report.json`` was not kept.

=============  ==============  ================================================================
Check          Result          Figure or tool's line
=============  ==============  ================================================================
design         pass
bench          pass            15 of 15 runs
coverage       pass
mutants        pass
equiv          pass            6 of 6
gatesim        pass            22 of 22, on the synthesised and the final netlists
rtl            pass
lvs            pass            7 of 7
drc            pass            3 of 3
placement      pass            4 of 4
grid           pass            7 of 7
macros         pass            19 of 19
corners        pass            14 of 14
size           open            159,190 logic cells against 150,000
structure      fail            constant outputs ``axi_awaddr[0..4]`` and 21 unread
                               ``prim_data`` bits, not listed under ``[[allow]]``
crossings      fail            the ``rst_n`` crossing entry for shift mode matched nothing
electrical     fail            max slew: 225 pins over 0.32 ns at SS (worst ``_184994_/A``,
                               0.445 ns) and 3 at TT and FF; port buffers: ``axi_wready``,
                               ``prim_data[52]``, ``prim_data[53]`` and ``test_rst_n`` meet
                               logic with no buffer
parasitics     fail            437 of 193,226 nets partly annotated at SS, TT and FF
slack          open            45 of 54 items pass; see below
lock, frozen,  N/A             the checkout had no locked copy to compare with (lock); nothing
rebuilt,                       to judge (the others)
antenna
=============  ==============  ================================================================

Not seen before the machine was replaced: routing, power, ir, clocks, sdc,
constrained, exceptions, levels, goals, faults, record, the verdict, and
the own checks (``make xreset``, ``make scan-sim``, ``make check-routed``,
``make check-scan``) that ``make signoff`` runs after it.

Slack misses, in sign-off's words:

======================  =========  =================================================================
Mode, corner, check     Worst      Path
======================  =========  =================================================================
func, SS, setup         -176.6 ps  ``scan_in[13]`` to ``u_test_reset_sync.first_stage/SI``; then the
                                   ``triangle_slot`` paths from -82.6 ps (37 endpoints, TNS
                                   -1.074 ns)
func, TT, setup         -15.5 ps   the ``triangle_slot`` paths
func, FF, hold          -2.1 ps    ``read_entry[249]`` to ``u_setup.head[298]`` (7 endpoints)
shift, SS, hold         -559.6 ps  ``scan_in[13]`` to the test reset synchroniser's SI, and
                                   ``u_testctl``'s result synchroniser D to ``stage[0]`` at
                                   -0.35 ns (11 endpoints; -420 ps at TT, -343 ps at FF)
bist, all               as func
======================  =========  =================================================================

Diagnosis and next fixes
~~~~~~~~~~~~~~~~~~~~~~~~

- Structure and crossings: configuration only. 8607e42 lists the five
  address bits that a 32-byte aligned write never sets and the packet bits
  that carry no field, and drops the shift-mode reset entry, since
  sign-off searches no crossing in shift.
- Parasitics: the 437 nets are exactly the outputs driven by registers
  that synthesis names after their port (``axi_wdata`` 256, ``clip_data``
  128, ``axi_awaddr`` 35, ``axi_wstrb`` 8, ``bist_done`` 5, ``bist_pass``
  5). A SPEF node such as ``axi_awaddr[10]:33`` then reads as a pin of the
  instance ``axi_awaddr[10]`` (OpenSTA's STA-1652), and the net is left
  partly annotated. 70e5e47 gives those registers a ``_reg`` suffix in
  synthesis.
- Port buffers: the flow buffered no port explicitly, and four kept none.
  70e5e47 puts a buffer at each port that meets logic directly after
  global placement.
- Slew: the global route's estimate, to which the flow repairs, is up to
  39% under the extracted slew. 70e5e47 repairs to a 20% slew margin and a
  10% capacitance margin at global route.
- ``scan_in`` into the test registers in func and bist: the input's budget
  of half a period, counted from the mean clock arrival, meets the
  one-period bound of the ``clk`` to ``test_clk`` crossing. That path
  carries data only in shift, so 70e5e47 gives it half the shift period,
  as the flow's own constraints already did.
- Shift hold into the test registers: in shift mode these registers run on
  ``clk`` through the clock mux, which the tree reaches only at a leaf, so
  they are clocked about 0.35 ns after the registers that feed them. The
  flow times them on ``test_clk`` only and never repairs that path. Next:
  balance the mux's ``clk`` input against the register tree, or repair hold
  with the shift constraints loaded.
- ``triangle_slot``: a 128-entry lookup driven from one register per bit;
  the route adds about 75 ps over the global route's estimate. Next:
  replicate the slot register for the lookup in the RTL, a change with
  this report as its reason.
- Hold at FF: 7 endpoints at -2.1 ps; the ECO stage, once it runs, or a
  larger hold margin at global route.

ECO stage
~~~~~~~~~

``flow/eco.tcl`` was run four times on a copy of this ``9_route.odb`` at 3
threads, beside the sign-off run. None of the attempts wrote a database, so
``make signoff`` still goes from the detailed route to the finish stage.

=======  ================================================  =====================================
Attempt  Repair                                            Outcome
=======  ================================================  =====================================
1        sizing only, ``-repair_tns 0`` (as committed)     10 cells upsized, setup -82.6 to
                                                           -46.7 ps, 31 hold buffers, hold -2.1
                                                           to +5.1 ps, 98 nets to route again;
                                                           then ``global_route -end_incremental``
                                                           stopped with GRT-0116 (congestion)
2        buffering allowed, ``-repair_tns 100``            stopped in setup repair with RSZ-0074
                                                           on net ``_062495_``
3        sizing only, ``-repair_tns 100``                  the same RSZ-0074
4        as 3, with placement estimates for changed nets   the same RSZ-0074
5        as 1, on run 2's routed database, with            9 cells upsized, 13 hold buffers,
         ``-allow_congestion`` on the incremental global   141 nets to route again; the global
         route (848d477)                                   route went through; the detailed
                                                           route was killed by the kernel for
                                                           memory (24.5 GB) beside run 2's
                                                           sign-off and run 3's global route
6        as 5, on run 3's routed database, 4 threads,      8 cells upsized (the worst of 33
         alone but for a continuous-integration run        endpoints), 32 hold buffers, 188
                                                           nets to route again; the global route
                                                           went through; the detailed route ran
                                                           a full first pass (10% in 2 min
                                                           45 s) and had not ended when this
                                                           record was written
=======  ================================================  =====================================

In attempt 1 the repair reached only the worst of 36 failing endpoints. The
incremental global route warned that it could not restore some nets' routes
from their guides (GRT-0304), and RSZ-0074 (``found route to 2 pins,
expected 10``) is the resizer asking that route for a net it touches. The
incremental router's congestion in attempt 1 is the same view of the
routed block. The next attempt repairs before the incremental global route
starts, and routes the touched nets with ``-allow_congestion``.

Run 2: RTL e2d2395, flow 4f3cbb4
--------------------------------

``make signoff THREADS=14`` on a clean build at 4f3cbb4, with the fixes
above for the parasitics, the port buffers, the global route's slew margin
and the scan input into the test registers. Nothing else shared the
machine until the detailed route had finished.

=========  ========  ====================================================
Stage      Time      Result
=========  ========  ====================================================
synth      182 s     437 registers renamed apart from their ports
floorplan  27 s      core 215.244 x 324.000 um
pdn        9 s
scan       7 s
gpl        274 s     639 port buffers added
stitch     31 s
place      112 s     setup -293.6 ps (ideal clocks), utilisation 51.6%
resize     179 s     setup 0.0 ps, hold -15.6 ps (ideal clocks)
cts        692 s     setup -6.1 ps, hold +4.5 ps after repair; insertion at SS
                     566 to 693 ps (mean 614.6), port registers within 39.0 ps
groute     1341 s    overflow 0, no antenna net; setup -47.0 ps and hold
                     -2.7 ps before repair, -1.7 ps and +9.6 ps after
droute     2637 s    0 violations, no antenna net (57,077; 9,313; 6,620;
                     291; 6; 1; 0 over the iterations)
finish     230 s     setup -72.4 ps, TNS -915.8 ps, hold -18.3 ps (extracted)
gds        23 s
=========  ========  ====================================================

Sign-off run
~~~~~~~~~~~~

``signoff run signoff/tiler.toml -j 14`` gave ``SIGNOFF FAIL tiler (not
signed off): 23 passed; failed: ir, electrical, record; open: size, slack,
clocks; not applicable: frozen, antenna, rebuilt, levels, faults``. It took
3,644 s, most of it in the routing check.

Passed: lock, design, bench (15 of 15), coverage, mutants, equiv (6 of 6),
gatesim (22 of 22), rtl (6 of 6), structure (7 of 7), crossings (8 of 8),
placement, grid, macros (19 of 19), parasitics (3 of 3, against 437 nets
partly annotated in run 1), power (4 of 4), drc (3 of 3), lvs (7 of 7),
routing (6 of 6), corners (14 of 14), sdc (30 of 30), constrained (26 of
26), exceptions (3 of 3), goals (4 of 4).

==========  ======  ===========================================================================
Check       Result  Sign-off's figure
==========  ======  ===========================================================================
size        open    159,250 cells, buffers and ties aside, against 150,000
slack       open    setup func/SS -72.4 ps, ``triangle_slot[1]/QN`` to
                    ``u_primblock.entry_index[1]/D``, 27 of 58,422 endpoints, -0.916 ns in all
                    (bist the same; TT and FF met); hold func/SS, TT, FF -16.9, -14.6, -15.5 ps,
                    ``scan_in[14]`` to ``u_setup.gen_cross[2].u_cross.last[1922]/SI`` (1, 1 and
                    5 endpoints; bist the same); hold shift/SS, TT, FF -605.7, -450.2,
                    -364.8 ps, ``scan_in[12]`` to ``u_test_reset_sync.first_stage/SI`` (12, 12
                    and 16 endpoints)
clocks      open    port skew func/SS 58.9 ps against 46.9 (``u_tail.ram_read_data[72]/CLK`` at
                    503.7 ps, mean 562.6 ps; 2 of 698 port registers), func/TT 47.6 ps (1);
                    clock pin slew at TT 103.1 ps against 60 at
                    ``u_primblock.u_stage1.macro_write_enable/CLK`` (112 of 28,433 pins);
                    port skew shift/SS 513.8 ps against 250 (``u_test_reset_sync.first_stage``
                    at 1,077 ps; 11 of 709)
electrical  fail    slew at SS: 54 pins over 0.32 ns, worst ``_185271_/A`` at 0.884 ns; 7 pins
                    at TT and FF. The port buffers now pass.
ir          error   ``power.sources: ['M9', 28.96, 327.16] lies on no wire of VDD`` (and VSS)
record      error   ``runs/signoff.csv has no row for tiler``
==========  ======  ===========================================================================

The own checks that ``make signoff`` runs next all passed on this build:

======================  ======================================================================
Check                   Result
======================  ======================================================================
``make xreset``         no control output is X or Z after reset (63 s in Icarus)
``make scan-sim``       16 chains of 1,777 flops shift a 52-bit pattern out with their recorded
                        length and inversion, on the final netlist (134 s)
``make check-routed``   floorplan and scan targets met; utilisation 54.8% (cells 26,503, taps
                        311 and macros 11,396 of 69,739 um2); SLVT 0.0% of 197,251 cells; every
                        signal net routed; setup into and out of every macro at SS at least
                        30 ps (worst 420.1 ps in, 387.0 ps out)
``make check-scan``     16 chains of 1,777 flops traced, matching ``scan_chains.json``
======================  ======================================================================

Diagnosis
~~~~~~~~~

- Electrical: the three worst pins and the next four (0.50 to 0.57 ns,
  among them the clock mux's select) hang on ``test_mode``, which the
  flow's constraints hold at 0. The timer then gives those nets no slew,
  and repair never buffered them. 10a2884 repairs with the case analysis
  lifted; on this run's global-placement database that cleared every slew
  miss on them with two buffers. The other 47 pins at SS are 1 to 90 ps
  over the limit on data nets.
- IR: the feed-point list in ``signoff/tiler.toml`` held a seventh row at
  y = 327.16 um from an earlier, taller outline; the core now ends at
  326.16 um. ``make power-sources`` on this run's grid gives the other 48
  points unchanged, and the configuration now lists those.
- Setup: the slot lookup again. At the clock tree the ``triangle_slot``
  registers were clocked 670 ps after the edge, near the latest of the
  free tree, and the block writer's registers 556 ps, so the path lost
  114 ps of skew before its wires; one BUFx3 on the routed fanout takes
  163 ps. Bringing the block writer's clock gate to the tree's mean would
  not help: its registers sit 11 ps before the mean. Next: an earlier
  clock for the slot registers, or the lookup split over two cycles in
  the RTL, with this report as its reason.
- Hold in func: the scan input into an SI pin, repaired to 10 ps at the
  global route, reads 17 ps short after extraction. The ECO stage, or a
  larger hold margin on the scan inputs.
- Shift: the tree builder put 28 delay buffers (about 0.7 ns) ahead of the
  clock mux's ``clk`` input, so in shift the test registers came 0.51 ns
  after the mean. 0796926 hangs that input five levels above a leaf instead
  (run 3).
- Clocks in func: two memory output registers of the tail table 59 ps
  before the mean, and leaf nets with clock slews to 103 ps at TT, which
  the tree builder's clustering does not limit. Not yet addressed.
- Record: the first run has no record to compare with; the next run writes
  ``runs/signoff.csv`` with ``--record``.

The layout picture of this run's GDS (``make layout-picture``) is
``runs/first_signoff.png``.

Run 3: RTL e2d2395, flow 8bd9bed
--------------------------------

Run 3 starts from run 2's saved databases through the resize stage, whose
inputs are unchanged, and builds the clock tree again with the clock mux's
``clk`` input hung five levels above the nearest leaf (0796926, moved into
the clock-tree script by 8bd9bed), then routes, finishes and streams with
``make gds THREADS=14`` and runs ``signoff run signoff/tiler.toml -j 14
--record``. The sign-off configuration is that of 027e4fb, whose feed
points leave out the row above the core. Its first detailed route was
killed by the kernel for memory beside run 2's sign-off after 480 s; the
stage was started again alone.

=========  ========  ====================================================
Stage      Time      Result
=========  ========  ====================================================
cts        491 s     setup -7.0 ps, hold +4.5 ps after repair; insertion at SS
                     549 to 668 ps (mean 582.2), port registers within 29.5 ps
groute     1110 s    overflow 0, no antenna net; setup -61.8 ps and hold
                     -4.1 ps before repair, -1.1 ps and +4.6 ps after
droute     2741 s    0 violations, no antenna net (56,843; 8,812; 6,439;
                     224; 7; 2; 2; 0)
finish     249 s     setup -64.2 ps, TNS -896.4 ps, hold -4.4 ps (extracted)
gds        24 s
=========  ========  ====================================================

Sign-off's figures against run 2:

=========================  ==========================  ==========================
Item                       Run 2                       Run 3
=========================  ==========================  ==========================
setup func/SS              -72.4 ps, 27 endpoints      -64.2 ps, 33 endpoints,
                                                       -0.896 ns in all
hold func                  -16.9 ps at SS (scan_in     -4.4 ps at FF (tail macro
                           into an SI pin)             write data, 7 endpoints)
hold shift                 -605.7 ps at SS             -19.1 ps at SS, -18.3 ps at
                                                       FF (``scan_in[12]`` into the
                                                       test reset synchroniser)
port skew                  58.9 ps func/SS, 513.8 ps   pass in every mode
                           shift/SS
clock pin slew at TT       103.1 ps, 112 pins          102.8 ps, 112 pins
signal slew at SS          54 pins, worst 0.884 ns     18 pins, worst 0.559 ns
                                                       (``test_mode`` nets)
IR drop                    not run (feed point off     VDD 3.58%, VSS 4.66% against
                           the grid)                   3%, at the tag macro of bank
                                                       2 (91, 280 um)
=========================  ==========================  ==========================

The sign-off run gave ``SIGNOFF FAIL tiler (not signed off): 22 passed;
failed: rtl, ir, electrical; open: size, slack, clocks; not applicable:
frozen, antenna, rebuilt, levels, faults, record`` in 6,751 s from the start
of the detailed route's restart, and wrote its figures to
``runs/signoff.csv`` (``--record``), which is committed as it was written.
The checks that passed in run 2 passed again, except rtl.

- rtl: the full run reported 24 outputs, 3,977 registers and 710 macro
  inputs different from the RTL, with 1,007 RTL registers left without a
  partner, while equiv proved the final netlist equal to the synthesised
  one, and run 2's rtl passed 6 of 6 on the same synthesised netlist. The
  same check alone on the same files (``signoff run --only rtl``, 502 s)
  passed 6 of 6. A continuous-integration run shared the machine while the
  full run's rtl check ran. The item stands in ``signoff/pending`` as a
  ``tool:`` row, with the lone run as its stand-in.
- ir: with the 24 feed points of the configuration, VDD drops 3.58% and
  VSS 4.66% at the tag macro of bank 2 near the north edge. A trial with
  the same number of points on a 50 um grid centred on the core (``--only
  ir`` on a copy of the configuration) gave 3.20% and 4.19%, so the feed
  points are not the cause; the grid needs more metal there. The trial
  configuration was not kept.
- Shift hold: the test registers now meet the tree (port skew passes in
  shift), and only ``scan_in[12]`` into the test reset synchroniser misses,
  by 19 ps, since the flow times that path on ``test_clk`` alone.
- Electrical: 18 pins at SS, all on nets that ``test_mode`` drives, since
  run 3 kept run 2's global placement, before 10a2884.

The own checks passed again: ``make xreset``; ``make scan-sim`` (16 chains
of 1,777 flops); ``make check-routed`` (floorplan and scan targets,
utilisation 54.6% with cells of 26,403 um2, SLVT 0.0% of 195,935 cells,
every signal net routed, setup into and out of every macro at SS at least
30 ps: 419.0 ps in, 412.0 ps out); ``make check-scan``.
