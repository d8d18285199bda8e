Held table laid out
===================

Run 21 builds the RTL with the held table (b04e14b, whose RTL is that of
2eac363), on the flow of run 19, from an empty build folder at 14 threads
with the settings of ``make signoff`` (``TILER_DROUTE_KEEP_DIRTY=1 make gds
views THREADS=14``, then sign-off with ``--record`` and the own checks).
Sign-off and the own checks ran beside the views, once the GDS was written.

A triangle held behind a clip now reuses the record of the vertex that it
read. In the hazards case's first clip it lists (2, 0, 1), where the
stale-bit repair of 5e60449 appended V again and listed (2, 9, 1). The block
writer keeps a held table of 21 entries for the records that the clip's
pieces overtake, and a triangle with a stale vertex waits five cycles in the
entry register for its lookup there (the unit description gives the
design).

Synthesis and placement
-----------------------

The held table adds about 4,700 cells and 456 flip-flops to the block
writer. Synthesis gave SYNTH_CELLS cells and 30,955 flip-flops, 23,333 um2,
and the floorplan estimate is 59.3% of the fixed core, inside the band of
52% to 61%. The placed block fills 55.0% (run 19: 54.0%), with no global-route
overflow.

Timing through the stages
-------------------------

The worst path after the clock tree and at global route ran through the
setup stage's edge origin, ``gen_cross[2].u_cross.sum`` to ``m3_origin``,
whose logic did not change. Its mapping came out 60 ps longer than in run
19, about twenty LVT gates deep. Repair at global route took it in, and the
held table's own compare, ``held_hits`` to ``entry_held_present``, became
the worst path: the pick of the latest matching entry is a ripple of OA21
cells over the 21 entries::

    cts: SS max worst slack -59.5 ps, total negative slack -436.4 ps, FF min worst slack 2.0 ps, total negative slack 0.0 ps
    groute: setup round 3, worst slack -10.9 ps, total -27.6 ps, at 1859 s
    eco: eco_routed SS max worst slack -37.0 ps, total negative slack -293.6 ps, FF min worst slack -2.3 ps, total negative slack -2.3 ps, shift min worst slack 16.1 ps at SS, -2.3 ps at FF, slew violations 6, setup endpoints 13, hold endpoints 1
    eco: repaired at 776 s, 263 SLVT cells
    eco: 480 cells changed, 994 neighbours, 2255 nets to route again (943 on changed cells)
    eco: eco_placed SS max worst slack 30.0 ps, total negative slack 0.0 ps, FF min worst slack 10.0 ps, total negative slack 0.0 ps, shift min worst slack 19.4 ps at SS, 10.0 ps at FF, slew violations 0, setup endpoints 0, hold endpoints 0

The ECO route took 4,555 s with no violation, and the finish stage reads its
own extraction of the routed block::

    eco: routed at 4555 s with 0 violations and 0 antenna nets
    finish: SS max worst slack 24.8 ps, total negative slack 0.0 ps, FF min worst slack 5.2 ps, total negative slack 0.0 ps, shift min worst slack 18.8 ps at SS, 5.2 ps at FF, slew violations 0

The worst setup path runs from ``read_slot[7]`` into the vertex cache's
``clip_read`` register (+24.8 ps), as in run 19, and the held table's compare
follows at +27.3 ps. The worst hold path runs inside the vertex stage's
refinement adder (+5.2 ps at FF).

.. image:: held_table.png

The picture is the GDS of this run (``make layout-picture``).

=================================  ===================  ===================
Figure                             Run 19 (cf54e6c)     Run 21 (2eac363)
=================================  ===================  ===================
Estimated utilization              58.2%                59.3%
Placed utilization                 54.0%                55.0%
Resized, setup at SS               -2.2 ps              -41.1 ps
Clock tree, setup at SS            -2.8 ps              -59.5 ps
Global route, setup at SS          +15.7 ps             -9.0 ps
Global route, hold at FF           +2.7 ps              +3.7 ps
Extracted before the ECO           -6.0 ps              -37.0 ps
SLVT cells after the ECO           60                   263
Finish, setup at SS                +19.4 ps             +24.8 ps
Finish, hold at FF                 +5.0 ps              +5.2 ps
=================================  ===================  ===================

Sign-off
--------

``signoff run signoff/tiler.toml -j 14 --record`` on the GDS took 72
minutes, beside the views and the own checks::

    PASS  gatesim      22 of 22 items passed, 599 s
    PASS  lvs          7 of 7 items passed, 1005 s
    PASS  drc          3 of 3 items passed, 1138 s
    PASS  slack        54 of 54 items passed, 2122 s
    FAIL  clocks       18 of 21 items passed, 3439 s
            fail slew/func/TT: 84.188 ps (at most 60), u_testctl.gen_result[0].u_pass_sync.d/CLK; 1 of 30956 pins over
    PASS  routing      6 of 6 items passed, 4313 s
    OPEN  goals        4 of 5 items passed, 0 s
    SIGNOFF FAIL tiler (not signed off): 25 passed; failed: clocks; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup is +24.8 ps at SS and hold +5.2 ps at FF in every mode, the port
registers lie within 39.8 ps of the mean in func at SS (window 46.9 ps), the
static drop is 1.86%, and the workload takes 122.4 mW. Sign-off counts
156,294 cells without buffers and ties and 28,533 um2 of cells.

The one miss is the clock pin of ``u_testctl.gen_result[0].u_pass_sync.d``,
the ``clk`` register that holds group 0's pass before its crossing to
``test_clk``. It hangs on the leaf net ``clknet_4_9__leaf_bist_clock``
with four BIST registers and a dummy load near its driver at (93.3, 191.4)
um, while it sits at (102.1, 104.2) um, 87 um away, so its slew at TT is
84.2 ps against at most 60 ps. The ECO stage moves registers that lie more
than 25 um from the driver of a branch, but it looks only at nets that
also drive buffers, and this leaf drives none, so the ECO reported no far
pin. The miss stands in ``signoff/pending``. The next run extends the leaf
rule to every leaf net of the tree and repeats the ECO and its route on
this database. The lock check had nothing to compare in a build folder
outside the project's own tree, and CI runs it on every landing.

Own checks
----------

``make xreset``, ``scan-sim`` (16 chains of 1,934 to 1,935 flops),
``check-routed`` (utilisation 58.4%, 264 SLVT cells, macro paths at least
415.4 ps in and 440.6 ps out, estimates), ``check-scan`` and ``read-views``
(mean ``clk`` latency SS 518.8, TT 393.9, FF 322.1 ps) passed.

Not run: the ``--release`` bars, since the goal is open and clocks failed.
