Runs
====

Each row is one run of the flow, and the record named in its first column
says what it decided. Setup is at the slow corner (SS) and hold at the fast
corner (FF), both with ideal clocks, placement parasitics, 5% derates and
10% on the typical-only macro views, so macro paths are estimates. Overflow
is the global router's total after placement, and DRC counts come only after
detailed routing. Area is the placed standard-cell area over the core area.

=============================  ===============  =======  ========  ========  =========  ========  ===  ================
Record                         Design           Reached  WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC  Area (um2)
=============================  ===============  =======  ========  ========  =========  ========  ===  ================
``flow_bringup.rst``           stand-in top     placed   -658      -224      -1.9       0         --   10,970 / 42,350
                               (``-skip_io``)
``first_full_flow.rst``        RTL, first       placed   -1049.5   -6438     -6.5       0         --   25,012 / 70,697
                               elaboration
``stall_cut.rst``              RTL efc25c5      placed   -752.3    -2692     -6.2       0         --   25,088 / 71,396
``lvt_repair.rst``             RTL 5009e45,     resized  -180.4    -143      -16.0      --        --   24,856 / 71,396
                               LVT
``timing_closed.rst``          RTL 393c64a,     resized  +0.1      0         -15.9      0         --   24,232 / 69,704
                               LVT
``area_mapping.rst``           RTL 393c64a,     resized  -227.1    -7.0      -15.7      0         --   23,712 / 68,614
                               LVT, ``&nf``
``first_clock_tree.rst``       RTL 393c64a,     groute   -189.2    -17.2     -12.7      0         --   --
                               LVT, stitched
``clock_gate_enables.rst``     RTL be0219c,     groute   -136.8    -6.4      -8.0       0         --   24,261 / 69,739
                               enables from
                               registers
``clock_gate_enables.rst``     flow dff0e20,    groute   -120.6    -2.9      -4.6       0         --   24,246 / 69,739
                               RTL 55f4756
``first_route.rst``            RTL 393c64a,     droute   -189.2    -17.2     -12.7      0         177  --
                               full build       stopped
``first_signoff.rst``          RTL e2d2395,     GDS      -82.6     -0.898    -2.1       0         0    --
                               flow 691912e
``first_signoff.rst``          RTL e2d2395,     GDS      -72.4     -0.916    -15.5      0         0    26,503 / 69,739
                               flow 4f3cbb4
``first_signoff.rst``          RTL e2d2395,     GDS      -64.2     -0.896    -4.4       0         0    26,403 / 69,739
                               flow 8bd9bed
``area_mapping_counters.rst``  RTL 090195e,     resized  -83.9     -3.1      -15.6      0         --   23,783 / 68,631
                               LVT, ``&nf``,
                               split counts
``area_mapping_counters.rst``  RTL e680679,     resized  -21.9     -0.37     -14.8      0         --   23,866 / 68,683
                               LVT, ``&nf``,
                               split counts
``area_mapping_counters.rst``  flow b4a0a05,    resized  -23.4     -0.089    -15.6      0         --   23,884 / --
                               one prefix
                               mapped stock
``area_mapping_counters.rst``  flow e385a06,    resized  -127.0    -3.1      -15.5      0         --   23,926 / --
                               five prefixes,
                               named nets
``area_mapping_counters.rst``  flow d9bfc9f,    resized  +0.6      0         -15.3      0         --   23,883 / 68,788
                               five prefixes,
                               whole cones
``eco_stage.rst``              run 3's route,   ECO      -24.8     -0.218    +1.9       --        0    --
                               ECO at 40d3cc4   route
``second_signoff.rst``         RTL e2d2395,     GDS      -25.3     -0.149    -8.9       0         0    26,363 / 69,739
                               flow 9bb01d9
``second_signoff.rst``         RTL and flow     groute   -35.2     -0.315    +0.7       0         --   --
                               bb82d58, area
                               mapping
``second_signoff.rst``         RTL and flow     groute   -16.4     -0.034    +6.4       0         --   --
                               0a67e00, write
                               addresses fast
``third_signoff.rst``          RTL 0a67e00,     GDS      +3.4      0         +2.9       0         0    25,895 / 68,788
                               flow ac452ae
``third_signoff.rst``          ac452ae, SLVT    groute   +23.0     0         +3.9       0         --   --
                               from resize
                               (trial)
``fourth_signoff.rst``         e62bba4 again    GDS      +3.4      0         +2.9       0         0    25,895 / 68,788
``fourth_signoff.rst``         cf01d66, lane-   ECO      -2.2      -0.002    -2.0       0         0    --
                               count RTL        route
                                                failed
``fifth_signoff.rst``          cf01d66 RTL,     GDS      +8.7      0         +4.1       0         0    26,067 / 68,788
                               flow ab1bd75
``sixth_signoff.rst``          bac1b6f, one     GDS      +8.7      0         +4.1       0         0    26,067 / 68,788
                               clean build
``park_register.rst``          4be0d9a, park    groute   -29.8     -0.400    +6.5       0         --   23,955 / 68,788
                               register RTL
``park_register.rst``          run 13's route,  GDS      -11.5     -0.027    +6.7       0         0    26,121 / 68,874
                               ECO at 133c33a
``park_register.rst``          RTL c38d838,     GDS      +2.4      0         +6.3       0         0    26,120 / 68,874
                               flow 7316423
``repeatable_flow.rst``        RTL c38d838,     GDS      +13.5     0         +0.2       0         0    26,119 / 68,874
                               flow 4207a99
``repeatable_flow.rst``        run 17's route,  finish   +3.0      0         +2.7       0         0    --
                               ECO at 06318d4
``repaired_rtl.rst``           repaired RTL     cts      -93.4     -0.517    -29.0      0         --   --
                               16257c5
``repaired_rtl.rst``           repaired RTL     GDS      +19.4     0         +5.0       0         0    27,719 / 68,874
                               cf54e6c
``repaired_rtl.rst``           run 19's GDS,    GDS      +19.4     0         +5.0       0         0    27,719 / 68,874
                               dbddb6e
``held_table.rst``             held table RTL   groute   -9.0      -0.025    +3.7       0         --   --
                               2eac363
``held_table.rst``             held table RTL   GDS      +24.8     0         +5.2       0         0    28,533 / 68,874
                               2eac363
``version_classes.rst``        version classes  groute   -147.3    -10.8     -1.8       0         --   26,911 / 68,874
                               1a5f4cd          stopped
``version_classes.rst``        version classes  groute   -105.2    -6.75     +5.6       0         --   27,208 / 68,874
                               f2e0674          stopped
``version_classes.rst``        version classes  groute   -32.6     -3.03     +5.6       0         --   27,260 / 68,874
                               c7a3ef0
``version_classes.rst``        version classes  GDS      +14.2     0         +0.3       0         0    29,730 / 68,874
                               c7a3ef0
``mode_hold.rst``              version classes  groute   -32.6     -3.03     +5.6       0         --   27,260 / 68,874
                               c7a3ef0, flow
                               b7d44ba
``mode_hold.rst``              version classes  GDS      +5.5      0         -10.9      0         0    29,739 / 68,874
                               c7a3ef0, flow
                               b7d44ba
``hold_swaps.rst``             version classes  groute   -28.6     -2.34     --         0         --   --
                               c7a3ef0, flow    stopped
                               e8d5139
``hold_swaps.rst``             version classes  groute   -32.6     -3.03     +5.6       0         --   --
                               c7a3ef0, flow
                               b88189f
``hold_swaps.rst``             version classes  GDS      +8.7      0         +4.1       0         0    29,744 / 68,874
                               c7a3ef0, flow
                               1547610
=============================  ===============  =======  ========  ========  =========  ========  ===  ================

============================  ===============  ==================================================
Check on the placed database  Stand-in top     RTL, first elaboration
============================  ===============  ==================================================
``make check-floorplan``      pass             pass
``signoff run --early``       SIGNOFF PARTIAL  SIGNOFF FAIL (two exceptions on a crossing that
                                               the RTL does not have), then SIGNOFF PARTIAL with
                                               them removed, on the same database
============================  ===============  ==================================================

From ``first_clock_tree.rst`` on, the clocks are propagated through the
built tree, and the global-route rows give timing on the router's
parasitic estimate. The DRC figure of ``first_route.rst`` is the detailed
router's own count when it was stopped. The ``first_signoff.rst`` rows give
the finish stage's own extraction of the routed block and the detailed
router's final count, except that the second and third rows (runs 2 and 3)
give sign-off's own setup and hold in func mode and the routed cell area
that ``make check-routed`` reports. ``signoff.csv`` holds the figures that
``signoff run signoff/tiler.toml --record`` wrote in run 26 (runs 25, 24, 21, 20, 16 and 7 before it), for
sign-off's record check.

``power_grid.rst`` records a drop trial on run 3's routed layout, with the
grid rebuilt and sign-off's drop script, that chose the grid of 45a3e33.

Run 4's row gives sign-off's setup and hold in func (hold at SS) and the
routed cell area from ``make check-routed``. The rows of runs 5
and 6 give the global route's estimate after repair.

Run 7's row gives sign-off's setup in func at SS, hold at FF and the routed
cell area from ``make check-routed``. The trial row (run 8) gives the global
route's estimate after repair. Run 9's row gives the same figures as run 7's, and
run 10's row the eco stage's extraction of the routed block before its
repair, which the ECO route then failed to complete. Run 11's row gives
sign-off's setup in func at SS, hold in func at FF and the routed cell area
from sign-off's figures; it continued run 10's build. Run 12's row gives the
same figures for one clean ``make signoff`` of bac1b6f, whose netlist and DEF
are byte for byte run 11's. Run 13's row gives the global route's estimate
after repair and the resized cell area. Run 14's row gives the finish stage's
figures and the routed cell area. Run 16's row gives sign-off's setup in func
at SS, hold in func at FF and the routed cell area. Run 17's and run 18's rows give the finish
stage's extraction of the routed block, without a sign-off run. Run 19's
first row gives the clock tree stage's estimate after repair, and its second
row sign-off's setup in func at SS, hold in func at FF and the routed cell
area. Run 20 is sign-off again on run 19's layout, at dbddb6e. Its row gives the
same figures. Run 21's first row gives the global route's estimate after
repair, and its second row sign-off's setup in func at SS, hold in func at FF
and the routed cell area. Run 22's and run 23's rows give the global route's
estimate after repair and the resized cell area; both runs stopped there. Run 24's first row gives the global route's estimate after repair and the
resized cell area, and its second row sign-off's setup in func at SS, hold
in func at FF and the routed cell area. Run 25 repeats run 24's stages up to
the detailed route with the same figures. Its first row gives the global
route's estimate after repair and the resized cell area, and its second row
sign-off's setup in func at SS, hold in func at FF and the routed cell area
from ``make check-routed``. Run 26 stopped once at the groute stage's old
time limit (first ``hold_swaps.rst`` row, the estimate at its third setup
round), and its second and third rows give the global route's estimate after
repair, and sign-off's setup in func at SS, hold in func at FF and the
routed cell area from ``make check-routed``.
