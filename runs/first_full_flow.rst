First synthesis and placement of the RTL
========================================

This is the first run of the flow on the block's own RTL, at the state in
which it first elaborated, through ``make place``, ``make check-floorplan``
and ``make early``. Clocks were ideal, and every macro figure rests on the
typical-only macro views, so those are estimates.

Cell count
----------

The first synthesis counts 178,311 cells against the 50,000 of the plan.

====================================  ===========
Synthesis (RVT, SS, 937.5 ps)         Count
====================================  ===========
Standard cells                        178,293
Buffers and ties among them           12,490
Logic cells (the size check's count)  165,803
Flops (``DFFHQNx1``)                  27,645
Clock gates (``ICGx1_ASAP7_75t_R``)   15, one for each ``tiler_clock_gate``
Macros                                18
Cell area                             22,155 um2
====================================  ===========

The flops lie mostly in ``u_setup`` (7,149), the four banks (6,926),
``u_vertex`` (3,337), ``u_primblock`` (3,175), ``u_vcache`` (2,358) and the
lanes (1,400). The locked limits give ``cells = 100000``, and a synthesised
netlist may hold 1.5 times that, so this netlist would fail the size check.

Floorplan and placement
-----------------------

The outline follows from the cell area, so it came out at 216.8 x 326.2 um
instead of the 152 x 228 um of the estimate. The macro plan fitted without
change, and all 725 signal pins were placed on their edges.

=============================  ===================
Stage                          Result
=============================  ===================
Core                           216.756 x 326.160 um
Scan flops swapped             27,645, none left
Clock gates on ``scan_en``     15, none rewired
Placed cells (no taps)         182,973
Cell area                      25,012 um2
Utilisation                    51.9%
Setup WNS, TNS at SS           -1049.5 ps, -6438 ns
Hold WNS at FF                 -6.5 ps
Setup into, out of macros      +385.1 ps, +498.5 ps
Global-route overflow          0
=============================  ===================

16,308 endpoints fail setup. Of the 3,000 worst, 2,494 start at a bank's
queue pointers and 504 at ``vtx_slot``. The worst path runs from
``gen_bank[0].u_bank.queue_head[0]`` through 23 cells into the setup unit::

    9   30.0  179.5  112.4 1000.2 v _187748_/Y (NOR2x2_ASAP7_75t_R)
   10   31.6  258.0  132.4 1809.1 ^ _232102_/Y (BUFx2_ASAP7_75t_R)
    1    0.7   56.0  109.0 1918.1 v _232154_/Y (OAI21x1_ASAP7_75t_R)
                           1918.2 v u_setup.edge_origin[13]/D (SDFHx1_ASAP7_75t_R)
                          -1049.5   slack (VIOLATED)

A stall decoded from the four banks' queue pointers fans out to the enables
of most pipeline registers within the same cycle. Placement cannot recover a
miss of this size, and the RTL has to register that stall.

The stages took 272, 38, 264, 8, 471 and 217 s, 21 minutes in all at 4
threads, for a design 3.6 times the planned size. Global placement still had
``-skip_io`` here, which turned its timing-driven mode off without a word
(``flow_bringup.rst``).

Sign-off, early
---------------

``make check-floorplan`` passed. ``signoff run --early`` failed one item::

    FAIL  exceptions   2 of 3 items passed, 272 s
            fail paths: 2 of 10 exceptions match no path in any mode: set_max_delay at
            constraints/tiler.sdc:121, set_false_path at constraints/tiler.sdc:125

The SDC bounded the crossing from ``test_clk`` to ``clk``, but in the RTL the
BIST requests go from the pins straight into synchronisers on ``clk``, so no
register path leads that way. The two exceptions were removed. The rerun on
the same database is in the table of ``runs/README.rst``.
