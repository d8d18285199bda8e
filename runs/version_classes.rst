Version classes laid out
========================

Run 22 builds the RTL with the version classes (1a5f4cd) and the
constraints that time ``bist_start`` against ``test_clk`` (85d838e), on the
flow of run 21 with the ECO stage's clock pin rule for leaf nets, from an
empty build folder at 14 threads with the settings of ``make signoff``
(``TILER_DROUTE_KEEP_DIRTY=1 make gds THREADS=14``). It was stopped at the
start of detailed routing, because global route ended far from closure, and
so was run 23 after the first repairs.

Synthesis and placement
-----------------------

The version classes add about 7,200 cells and 717 flip-flops to run 21's
synthesis, mostly in setup, while the block writer loses its held table.
Synthesis gave 178,803 cells and 31,672 flip-flops, 24,107 um2, and the
floorplan estimate is 60.6% of the fixed core, inside the band of 52% to
61%. The placed block fills 56.0% (run 21: 55.0%), with no global-route
overflow::

    place: cells 182970, cell_area_um2 26874, utilization_pct 56.0, setup_wns_ps -368.4, hold_wns_ps -14.6
    resize: cells 183214, cell_area_um2 26911, utilization_pct 56.1, setup_wns_ps -67.2, hold_wns_ps -14.6
    cts: SS max worst slack -63.5 ps, total negative slack -4126.9 ps, FF min worst slack 3.6 ps

Global route
------------

Global routing took the worst slack from -63.5 ps after the tree to
-367.1 ps. Three setup rounds brought it to -71.4 ps, and hold repair left
-147.3 ps with 10.8 ns of total negative slack, against -9.0 ps and
0.025 ns in run 21::

    groute: before repair SS max worst slack -367.1 ps, total negative slack -14009.5 ps
    groute: setup round 1, worst slack -118.0 ps, total -4560.7 ps, at 3370 s
    groute: setup round 3, worst slack -71.4 ps, total -5141.5 ps, at 4762 s
    groute: SS max worst slack -147.3 ps, total negative slack -10847.2 ps, FF min worst slack -1.8 ps

The worst paths run from ``triangle_slot`` to ``u_primblock.entry_index``,
the slot-table lookup of the block writer, whose RTL did not change. Its
data path took 965 ps, through eleven gates of the area mapping with seven
long-wire buffers between them. The same cone in run 21's synthesis mapped
to seven gates, and OpenSTA on run 21's global-route database gives it
763.2 ps of data path. After the third setup round the worst path was new
logic, ``u_setup.arrive_payload`` to ``head_class[13]`` (-71.4 ps): the slot
compare with the 27 classes, the join, the member pick and the encode, then
the head's load mux.

Fixes
-----

======================================  ==============================================
Commit                                  Change
======================================  ==============================================
b5631de                                 The slots are compared with the classes a
                                        cycle ahead of the arrival, and a triangle
                                        that goes straight to the head takes its
                                        classes from a register a cycle later
f2e0674                                 The lookup cone (``lookup_index``,
                                        ``lookup_present``) is mapped for speed: its
                                        worst path before placement goes from 470.9
                                        to 340.4 ps (ideal clock, no wires, SS)
======================================  ==============================================

The speed mapping raises the floorplan estimate to 61.0%, at the top of the
band. Run 22 reached no detailed route, so it has no sign-off, clock slew
or drop figures, and the ECO stage's leaf rule was not exercised in it.

Run 23
------

Run 23 builds f2e0674 the same way. It was also stopped at the start of
detailed routing::

    place: cells 185346, cell_area_um2 27174, utilization_pct 56.4, setup_wns_ps -465.5, hold_wns_ps -15.1
    resize: cells 185594, cell_area_um2 27208, utilization_pct 56.5, setup_wns_ps -67.1, hold_wns_ps -15.1
    cts: SS max worst slack -86.8 ps, total negative slack -2234.6 ps, FF min worst slack 0.1 ps
    groute: before repair SS max worst slack -112.1 ps, total negative slack -16142.7 ps
    groute: setup round 1, worst slack -109.5 ps, total -6566.2 ps, at 1844 s
    groute: setup round 3, worst slack -104.7 ps, total -6026.7 ps, at 3311 s
    groute: SS max worst slack -105.2 ps, total negative slack -6752.0 ps, FF min worst slack 5.6 ps

The slot-table lookup and the class paths no longer appear among the worst.
Every failing path at the end of global route now ends at
``u_setup.m3_origin``, the edge origin of stage 3, from the carry-save
registers of ``gen_cross``. Its 894 ps of data path is a chain of 24 gates,
most of them AO21 cells that ripple the carry, and the three setup rounds
took it only from -112.1 to -104.7 ps. Run 21 had the same path at -59.5 ps after the
tree and repaired it at global route, while here it starts 27 ps worse after
the tree and does not move. A trial that mapped the ``m3_origin`` cone for
speed (144 generic gates) gave -65.3 ps on this path after resize against
-67.1 ps, so the cone that the speed pass selects does not hold the carry
chain, and that trial was stopped after resize. Selecting the adders' own nets
(``u_setup.gen_origin*.u_adder.*``, 2,142 generic gates) for the speed pass
instead, as the flow already does for stage 4's negation, takes the worst
path to ``m3_origin`` before placement from 789.2 to 394.0 ps (ideal clock,
no wires, SS). The floorplan estimate then reads 61.1%, and the band's top
was raised to 62% (c7a3ef0).

Run 24
------

Run 24 builds c7a3ef0 the same way. It was still in global route's repair
when this record was written, so these are its figures up to there::

    floorplan: fixed core 214.002 x 321.840 um (68874 um2), estimated utilization 61.1% (band 52% to 62%)
    resize: cells 186247, cell_area_um2 27260, utilization_pct 56.6, setup_wns_ps -23.5, hold_wns_ps -14.4
    cts: setup round 3, worst slack -34.2 ps, total -893.6 ps, at 834 s
    cts: SS max worst slack -35.4 ps, total negative slack -1049.3 ps, FF min worst slack -18.0 ps
    groute: before repair SS max worst slack -65.1 ps, total negative slack -25175.1 ps, FF min worst slack -24.4 ps

After the tree the worst paths are the class arrival, ``u_setup.slot_again``
to ``queue_class`` (-35.4 ps), and the edge origin no longer leads. Before
repair at global route the worst slack is 12 ps better than run 21's, but the
total negative slack is about four times run 21's.
