Park register through the global route
=======================================

Run 13 is ``make signoff THREADS=14`` of 4be0d9a, the first build of the
RTL with the vertex stage's park register (c38d838, DR15 in
``doc/design_review.rst``). It started from an empty build folder after run
12 (``sixth_signoff.rst``) had been recorded. This record was written when
the global route had ended; the detailed route was then running, and the
later stages of this run are not recorded.

Against run 12
--------------

Both runs use the same thread count and the same flow, apart from c7b2569's
change for unit synthesis, which leaves the block's synthesis of bac1b6f
byte for byte as it was. The differences therefore come from the RTL.

==========================  =========================  =========================
Figure                      Run 12 (bac1b6f)           Run 13 (4be0d9a)
==========================  =========================  =========================
Synthesis, cells            156,775                    157,597
Flops                       28,517                     28,660
Placed cells                160,977                    161,526
Resize, setup at SS         0.0 ps                     -14.7 ps, TNS -0.056 ns
Clock tree, setup at SS     -14.9 ps, TNS -0.051 ns    -63.7 ps, TNS -0.567 ns
Clock tree, hold at FF      +3.9 ps                    +5.6 ps
Port registers              699 within 23.5 ps         836 within 23.9 ps
Global route, setup at SS   -16.4 ps, TNS -0.032 ns    -29.8 ps, TNS -0.400 ns
Global route, hold at FF    +7.2 ps                    +6.5 ps
Global route, overflow      0                          0
Global route, time          2,189 s                    2,926 s
==========================  =========================  =========================

The park register's 135 data and slot flops load from ``vtx_data`` and
``vtx_slot`` with no logic between, so the flow counts them among the port
registers, which the tree still placed within 23.9 ps of their mean arrival
(sign-off's window is 46.9 ps).

None of the worst paths in the stage reports runs through the new logic.
After the tree the worst was ``read_entry[293]`` to ``u_setup.head[7]``
(cache read data into the setup queue's head), as at this run's resize
stage. After the global route
the worst ran from ``gen_bank[0].u_bank.links_used[1]`` to
``axi_wdata_reg[143]``, -29.8 ps::

    groute: before repair SS max worst slack -90.0 ps, total negative slack -8269.5 ps, FF min worst slack -16.5 ps, total negative slack -155.9 ps
    groute: setup round 3, worst slack -23.3 ps, total -214.2 ps, at 1931 s
    groute: setup round 5, worst slack -26.8 ps, total -117.9 ps, at 2140 s
    groute: SS max worst slack -29.8 ps, total negative slack -399.7 ps, FF min worst slack 6.5 ps, total negative slack 0.0 ps

Run 12 went from -16.4 ps at the global route to -2.2 ps after the detailed
route and +8.7 ps after the ECO. Run 13 starts its ECO 13.4 ps further back,
so whether the ECO closes it is open until a complete ``make signoff`` of the
park-register RTL has run.

What was not checked
--------------------

- The detailed route, ECO, finish, GDS, views and sign-off of run 13.
- Whether a placement change alone (a different start) moves the worst
  paths by as much as the RTL change did; no such trial was run.
