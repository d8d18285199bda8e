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

Run 24 builds c7a3ef0 the same way, at 14 threads with
``TILER_DROUTE_KEEP_DIRTY=1 make gds``. The flow was stopped once during
global route's repair and started again from the saved clock-tree database,
whose stage stamps still matched, so global route onward ran in one go::

    floorplan: fixed core 214.002 x 321.840 um (68874 um2), estimated utilization 61.1% (band 52% to 62%)
    resize: cells 186247, cell_area_um2 27260, utilization_pct 56.6, setup_wns_ps -23.5, hold_wns_ps -14.4
    cts: SS max worst slack -35.4 ps, total negative slack -1049.3 ps, FF min worst slack -18.0 ps
    groute: before repair SS max worst slack -65.1 ps, total negative slack -25175.1 ps, FF min worst slack -24.4 ps
    groute: setup round 3, worst slack -28.6 ps, total -2344.3 ps, at 4268 s
    groute: SS max worst slack -32.6 ps, total negative slack -3027.4 ps, FF min worst slack 5.6 ps
    droute: routed at 4686 s with 0 violations

After the tree and at global route the worst paths are the class arrival,
``u_setup.slot_again`` to ``queue_class``, whose slot compare, join and
member pick run through about twenty gates. Repair at global route took the
worst slack from -65.1 to -32.6 ps, and the edge origin and the slot-table
lookup no longer lead. The routed block, extracted, was no better than the
global route's estimate, and the ECO stage closed it::

    eco: eco_routed SS max worst slack -33.5 ps, total negative slack -1248.3 ps, FF min worst slack -7.4 ps, ..., setup endpoints 88, hold endpoints 12
    eco: 13 register clock pins more than 25 um from a branch driver or 50 um from a leaf driver
    eco: repaired at 1382 s, 213 SLVT cells
    eco: eco_placed SS max worst slack 26.9 ps, total negative slack 0.0 ps, FF min worst slack 10.0 ps, ..., shift min worst slack 20.3 ps at SS, 10.0 ps at FF
    eco: routed at 5222 s with 0 violations and 0 antenna nets
    finish: SS max worst slack 14.2 ps, total negative slack 0.0 ps, FF min worst slack 0.3 ps, ..., shift min worst slack -9.2 ps at SS, -7.9 ps at FF, slew violations 0

The clock leaf rule of 5fd4ff8 ran here for the first time. It gave 13
registers a buffer of their own at the clock pin, among them the BIST
results ``bist_done_reg[2]`` to ``[4]`` on the ``test_clock`` leaves, 97 to
106 um from their drivers. The finish stage's worst setup path is the block
writer's slot-table lookup, ``triangle_slot[0]`` to
``u_primblock.entry_index[0]`` (+14.2 ps), and the worst hold path in func
runs into a lane's ``skid_valid`` (+0.3 ps at FF).

The one miss is a shift hold path, ``scan_in[11]`` into
``bist_done_reg[2]/SI`` (-9.2 ps at SS, -7.9 ps at FF). The new pin buffer
delays that register's clock to 594.6 ps at SS, 50 ps after the port
budget's reference register, and the scan input reaches it through two
buffers only. The ECO stage had placed the buffer with +10.0 ps of shift
hold at FF on its placement estimate, and the routed clock wire took that
margin away.

.. image:: classes_routed.png

The picture is the GDS of this run (``make layout-picture``).

=================================  ===================  ===================
Figure                             Run 21 (2eac363)     Run 24 (c7a3ef0)
=================================  ===================  ===================
Estimated utilization              59.3%                61.1%
Placed utilization                 55.0%                56.5%
Resized, setup at SS               -41.1 ps             -23.5 ps
Clock tree, setup at SS            -59.5 ps             -35.4 ps
Global route, setup at SS          -9.0 ps              -32.6 ps
Global route, hold at FF           +3.7 ps              +5.6 ps
Extracted before the ECO           -37.0 ps             -33.5 ps
SLVT cells after the ECO           263                  213
Finish, setup at SS                +24.8 ps             +14.2 ps
Finish, hold at FF                 +5.2 ps              +0.3 ps
Finish, shift hold at FF           +5.2 ps              -7.9 ps
=================================  ===================  ===================

Sign-off
--------

``signoff run signoff/tiler.toml -j 14 --record`` on the GDS ran beside the
views and the own checks::

    PASS  lvs          7 of 7 items passed, 1338 s
    PASS  drc          3 of 3 items passed, 1187 s
    FAIL  slack        49 of 54 items passed, 1876 s
            fail hold/func/SS: -0.002615 ns (at least 0), prim_data[50] to queued_state_address[2]/D; 2 of 65270 endpoints miss, by 0.002926 ns in all
            fail hold/shift/SS: -0.052602 ns (at least 0), scan_in[11] to bist_done_reg[2]/SI; 2 of 65264 endpoints miss, by 0.05356 ns in all
            fail hold/shift/TT: -0.045409 ns (at least 0), scan_in[11] to bist_done_reg[2]/SI; 1 of 65264 endpoints miss, by 0.04541 ns in all
            fail hold/shift/FF: -0.039939 ns (at least 0), scan_in[11] to bist_done_reg[2]/SI; 1 of 65264 endpoints miss, by 0.03994 ns in all
            fail hold/bist/SS: -0.002615 ns (at least 0), prim_data[50] to queued_state_address[2]/D; 2 of 65270 endpoints miss, by 0.002926 ns in all
    OPEN  clocks       18 of 21 items passed, 3118 s
            fail slew/func/TT: 63.823 ps (at most 60), u_testctl.gen_result[4].u_pass_sync.stage[0]/CLK; 13 of 31860 pins over [open: ...]
    PASS  routing      6 of 6 items passed, 3948 s
    SIGNOFF FAIL tiler (not signed off): 25 passed; failed: slack; open: clocks, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is met in every mode and corner, +14.2 ps at SS in func, as the
finish stage read it. Sign-off picks the port budgets' reference register
by the mean clock arrival in its own session, and in shift it took
``u_setup.gen_delta[0].u_delta_x.a[0]`` at 501.1 ps, where the finish
stage's session had taken ``grid_height_minus1[0]`` at 544.5 ps. Against
that reference the path from ``scan_in[11]`` through two buffers reaches
``bist_done_reg[2]/SI`` at 554.4 ps, while the register's clock arrives at
594.6 ps through the pin buffer of the leaf rule, so hold misses by 52.6 ps
at SS. The flow's ECO and finish stages saw only -9.2 ps against their own
reference. The second miss is at SS only: two port registers of the
primitive input, ``queued_state_address[2]`` and ``u_setup.packet_payload[36]``,
miss hold by 2.6 and 0.3 ps, because the flow repairs and reports hold at FF
alone, where these paths pass.

Clock slew at TT is over 60 ps on 13 of 31,860 clock pins, at most
63.8 ps at ``u_testctl.gen_result[4].u_pass_sync.stage[0]``. Run 21's single
pin at 84.2 ps is no longer among them, so the leaf rule mended that pin.
The row in ``signoff/pending`` that keeps this item open now gives run 24's
figure.

The port registers lie within 44.0 ps of the mean at SS (window 46.9 ps),
the static drop is 1.84%, and the workload takes 125.8 mW. Sign-off counts
165,915 cells without buffers and ties and 29,730 um2 of cells. DRC, LVS, the gate-level simulation,
the equivalence check, the crossings and the port constraints pass. Run 24's
figures are in ``signoff.csv``.

Own checks
----------

``make xreset``, ``scan-sim`` (16 chains of 1,991 to 1,992 flops),
``check-routed`` (utilisation 60.2%, 213 SLVT cells, macro paths at least
438.2 ps in and 470.6 ps out, estimates), ``check-scan`` and ``read-views``
(mean ``clk`` latency SS 512.9, TT 390.0, FF 319.0 ps) passed.

What is open
------------

The three hold misses need a hold ECO on this routed database, with delay
cells on the two scan and port paths, judged at SS as well as FF and
against the reference registers that sign-off picks, then sign-off again.
Not run: the ``--release`` bars, since slack fails and the goal is open.
