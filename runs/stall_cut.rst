Placement after the back-pressure cut
=====================================

This run takes the RTL of commit efc25c5 (clock gates on every unit but the
vertex stage and setup, and the back-pressure chain from the banks into setup
cut by registered ready signals) through ``make ci-place`` on a clean
checkout, with global placement routability-driven only. Clocks are ideal,
and macro figures rest on the typical-only views, so they are estimates.

Cause and fix
-------------

The first placement (``first_full_flow.rst``) missed setup by 1,050 ps on a
single combinational chain from each bank's input-queue pointer through the
lanes, the walker and the primitive block writer into about 4,000 register
enables in setup. The walker's ``triangle_ready`` and the writer's
``setup_ready`` became registers backed by a spare entry, and setup's stall
now comes from seven registered copies computed a cycle ahead.

Timing-driven global placement was left off: on this RTL its rebuffering had
not finished after 56 minutes.

Result
------

==============================  ==================  ==================
Figure                          First placement     This run
==============================  ==================  ==================
Cells at synthesis              178,311             179,411
Flops                           27,645              28,027
Core (um)                       216.8 x 326.2       217.5 x 328.3
Placed cells                    182,973             183,341
Utilisation                     51.9%               51.5%
Setup WNS, TNS at SS            -1049.5 ps, -6438   -752.3 ps, -2692
                                ns                  ns
Hold WNS at FF                  -6.5 ps             -6.2 ps
Setup into, out of macros       +385.1, +498.5 ps   +374.9, +449.7 ps
Global-route overflow           0                   0
``make check-floorplan``        pass                pass
``signoff run --early``         PARTIAL             see below
==============================  ==================  ==================

The worst path now starts at the ``vtx_slot`` port, whose 375 ps budget
leaves 560 ps for the slot decode and the increment of the cache's 128 accept
counters::

                      375.0  375.0 v input external delay
     6   15.0  234.2  143.4  612.3 ^ _294962_/Y (AND3x1_ASAP7_75t_R)
    10   18.8  155.2  140.0  752.3 ^ _295003_/Y (BUFx2_ASAP7_75t_R)
    10   18.8  151.9  126.9  879.2 ^ _295145_/Y (BUFx2_ASAP7_75t_R)
    ...
    Endpoint: u_vcache.accepted[40][2]             slack -752.3 ps

The next fix registers the accepted slot before the counters, with setup's
lookup compensating for the vertex accepted in the cycle before, and then
takes the next paths listed in ``signoff/pending``.

Not run: clock tree, routing and a full sign-off run.
