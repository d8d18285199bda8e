Fourth sign-off run
===================

Two builds from a clean checkout with ``make signoff THREADS=14`` ran side
by side with the lane-count change (``doc/specification.rst``, RTL freeze).
Run 9 rebuilt e62bba4, the commit of run 7, on a new machine. Run 10 built
cf01d66, whose RTL lets the units accept two and eight lanes and is proved
equal to e62bba4's at four lanes, but which synthesises to another netlist.
Run 10 stopped in the ECO route, so the sign-off ran on run 9's GDS at commit
d3d56d4, with the RTL of the lane-count change.

Run 9: the same build as run 7
------------------------------

Every stage of run 9 reported the figures of run 7 at the same thread count:
setup -13.3 ps (TNS -477 ps) after the resize stage, -62.8 ps before and
-16.4 ps after the global route's repair with hold +6.4 ps, 0 violations
after the detailed route, and +3.4 ps of setup and +2.9 ps of hold at FF in
the eco and finish stages, so the ECO stage again had nothing to repair. The
build was stopped when its own sign-off step started, so that the sign-off
could run with the lane-count RTL instead.

Run 10: the lane-count netlist
------------------------------

=========  ========  ====================================================
Stage      Time      Result
=========  ========  ====================================================
synth      146 s     156,775 cells with buffers (run 7: 156,880)
gpl to     725 s     setup 0.0 ps after the resize (run 7: -13.3 ps)
resize
cts        601 s     setup -14.9 ps, hold +3.9 ps after repair (run 7:
                     -36.2 ps, +6.3 ps)
groute     2106 s    overflow 0, no antenna net; setup -55.1 ps before
                     repair, -16.4 ps and hold +7.2 ps after it
droute     2816 s    0 violations, no antenna net
eco        592 s     extracted: setup -2.2 ps (2 endpoints), hold -2.0 ps
                     at FF (4 endpoints), shift hold -5.1 ps at SS, 7
                     slew misses; after repair +10.4 ps, +10.0 ps, +12.5
                     ps and no slew miss, with 11 SLVT cells, 586 cells
                     changed and 2,555 nets to route again
eco-route  3796 s    failed after three tries (below)
=========  ========  ====================================================

Each try of the ECO route reached about 285 violations after its second pass
and then stopped on a pin without an access point::

    [ERROR DRT-1231] Pin gen_bank\[3\].u_bank.slot_word\[0\]\[98\]/SE does not have access point
    [ERROR DRT-1231] Pin u_vertex.step_data\[516\]/SE does not have access point
    [ERROR DRT-1231] Pin u_vertex.step_store\[0\]\[833\]/D does not have access point
    [ERROR DRT-1231] Pin gen_bank\[2\].u_bank.u_data.macro_write_data\[16\]/SE does not have access point
    [ERROR DRT-1231] Pin source_address\[226\]/SI does not have access point
    stage eco_route: failed with exit code 3 after 3796 s

The stage removes the wires of each such pin's net and starts the router
again, up to three times, but every try stopped on other pins (one, three
and one). Whether these flip-flops were among the changed cells or their
neighbours was not examined. The ECO repaired to 10 ps margins where the
routed block missed by 2 to 5 ps, so it changed 586 cells and rerouted
2,555 nets, which gives the router's repair passes many places to disturb a
pin's access. The next fix is to repair only to the limits with a small
margin, so that fewer nets are rerouted, and to let the stage keep noting
nets until a try ends clean. A fourth try (``make eco-route``, which keeps
the repair) was not run.

Sign-off
--------

``signoff run signoff/tiler.toml -j 12 --out build/signoff/full`` ran on
run 9's build at commit d3d56d4, in 64 minutes beside the own checks, and
ended with ``SIGNOFF PASS tiler: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``. The record check passed against run 7's
figures in ``runs/signoff.csv``, and the rtl check proved run 9's final
netlist equal to the lane-count RTL. Its lines for the tightest items are
those of run 7::

    pass setup/func/SS : 0.00336 ns (at least 0), gen_bank[0].u_bank.links_used[0]/QN to axi_wdata_reg[143]/D
    pass hold/func/FF : 0.002898 ns (at least 0), received[31]/QN to source_data[1432]/SI
    pass port_skew/func/SS/clk : 0.031205 ns (at most 0.046875), u_axi.spare_valid/CLK at 0.5355, mean 0.5043; 0 of 698 port registers over
    pass slew/func/TT : 47.989 ps (at most 60), gen_lane[1].u_lane.skid_valid/CLK; 0 of 28517 pins over
    pass drop/VSS : 1.6027 % (at most 3), 11.2 mV at hold3813 (62.667, 322.38)
    pass cells : 1.4316e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
    pass lines : 99.49 % (at least 90), 1756 of 1765 covered
    pass branches : 99.365 % (at least 90), 783 of 788 covered

The mutants check caught 29 of 30 and 19 of 20. The survivor in control
logic is new and moved with the tail arbiter's text (``tb/README.rst``).

The own checks passed on the same build, run one by one with make at that
commit: ``make xreset``, ``make scan-sim`` (16 chains of 1,782 and 1,783
flops), ``make check-routed`` (utilisation 54.7%, SLVT 0.0% of 179,744
cells, macro setup at least 440.3 ps in and 502.7 ps out) and ``make
check-scan``.

``flow/views.tcl`` wrote the abstract LEF and the Liberty models of run 9's
build, each corner in an OpenROAD session of its own. The FF model's
clock-to-output arcs are the fast ones, 400 to 505 ps on ``axi_awvalid``
against 677 to 908 ps in the SS model, so the fast view does not hide hold
misses at the chip's top. The layout is that of run 7
(``third_signoff.png``).

What was not checked
--------------------

- The GDS that sign-off read was built from e62bba4's RTL. The RTL of
  d3d56d4 synthesises to another netlist (run 10), which has not reached a
  GDS.
- The DRC deck ran on a sample of the die's windows, as sign-off samples a
  large die.
- Macro paths rest on the typical-only fakeram views and are estimates, as
  are the macros' power and the IR drop that follows from it.
