Third sign-off run
==================

Run 7 builds the block from a clean checkout with ``make signoff
THREADS=14``. It is the first full run of the area mapping with the split
status counts (RTL of 0a67e00, ``runs/area_mapping_counters.rst``) and of the
ECO stage between the detailed route and the finish stage
(``runs/eco_stage.rst``). The flow through the detailed route ran with the
scripts of 6c71ff7. The checkout was moved to ac452ae while the detailed
route ran, so the eco, eco-route, finish and GDS stages ran with its scripts.
ac452ae changes nothing before the eco stage (it adds the SLVT cells there),
and its eco stage found nothing to repair, so the databases equal those that
a clean build of ac452ae gives at 14 threads.

.. image:: third_signoff.png

Stages
------

=========  ========  ====================================================
Stage      Time      Result
=========  ========  ====================================================
synth      110 s     156,880 cells with buffers, 143,160 without
gpl to     721 s     as run 6: setup -13.3 ps, TNS -477 ps after the resize
resize               stage
cts        533 s     one delay buffer out of the register tree (mean 563.9
                     to 542.4 ps against the gated 547.7 ps); setup -36.2
                     ps, TNS -254 ps, hold +6.3 ps after repair; port
                     registers within 23.8 ps of the mean at SS
groute     1957 s    overflow 0, no antenna net; setup -62.8 ps before
                     repair, four rounds (-15.1, -11.1, -6.5, -13.4 ps),
                     then -16.4 ps, TNS -33.6 ps and hold +6.4 ps after the
                     incremental route
droute     2906 s    0 violations, no antenna net (53,479; 7,220; 4,821;
                     157; 1; 0), peak 32.1 GB
eco        268 s     extracted: setup +3.4 ps, hold +2.9 ps at FF, shift
                     hold +9.2 ps at SS and +2.9 ps at FF, no slew miss, so
                     nothing to repair and the routed database passes on
eco-route  0 s       nothing to route
finish     291 s     the same figures as the eco stage
gds        24 s      432,515 instances, 256 MB
=========  ========  ====================================================

The whole build took 1 h 53 min. Setup gained 19.8 ps from the global route's
estimate to the extracted routed block, where run 4 lost 44 ps on the triangle
slot lookup. The worst path now runs from a list bank's link count into the
AXI write data register, and the slot lookup is no longer among the worst.

Sign-off
--------

``make signoff`` starts ``signoff run signoff/tiler.toml -j 14 --out
build/signoff/full`` once the GDS is written. That run was stopped at its
start and started again by hand with ``--record``, because the area mapping
had moved the figures of ``runs/signoff.csv`` (run 4) by more than 2%. The
recorded run (run 7a) ended with ``SIGNOFF FAIL tiler (not signed off): 25
passed; failed: slack, clocks, electrical; not applicable: frozen, antenna,
rebuilt, levels, faults, record``. Each of the three failed only on its
pending row from run 4 (``nothing fails under the pending row tiler:slack:
remove the row``); every timing, clock and electrical item passed. The rows
were removed in a1d8a50, and the same sign-off was run again on the same
build (run 7b) without ``--record``, so that ``record`` compares its figures
with those of run 7a.

Run 7b gave ``SIGNOFF PASS tiler: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``, with ``PASS record 27 of 27 items
passed``, in about 62 minutes at 14 threads beside the own checks.

Sign-off's lines for the tightest items (run 7a)::

    pass setup/func/SS : 0.00336 ns (at least 0), gen_bank[0].u_bank.links_used[0]/QN to axi_wdata_reg[143]/D
    pass hold/func/SS : 0.005881 ns (at least 0), prim_data[61] to u_setup.packet_kind[0]/D
    pass hold/func/FF : 0.002898 ns (at least 0), received[31]/QN to source_data[1432]/SI
    pass hold/shift/FF : 0.002898 ns (at least 0), received[31]/QN to source_data[1432]/SI
    pass port_skew/func/SS/clk : 0.031205 ns (at most 0.046875), u_axi.spare_valid/CLK at 0.5355, mean 0.5043; 0 of 698 port registers over
    pass slew/func/TT : 47.989 ps (at most 60), gen_lane[1].u_lane.skid_valid/CLK; 0 of 28517 pins over
    pass slew/func/SS : 0 pins over; worst _160695_/Y 0.3154 ns (at most 0.32)
    pass drop/VDD : 1.5193 % (at most 3), 10.6 mV at clkbuf_3_4_0_clk_regs (17.766, 141.75)
    pass drop/VSS : 1.6027 % (at most 3), 11.2 mV at hold3813 (62.667, 322.38)
    pass cells : 1.4316e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned

=========================  ==========================  ==========================
Item                       Run 4                       Run 7
=========================  ==========================  ==========================
setup func/SS              -25.3 ps, 10 endpoints      +3.4 ps
hold func                  -8.9 ps at SS, -8.0 ps at   +5.9 ps at SS, +2.9 ps at
                           FF                          FF
hold shift                 -7.1 ps at SS, -8.4 ps at   +5.9 ps at SS, +2.9 ps at
                           FF                          FF
port skew func/SS          48.6 ps (limit 46.9)        31.2 ps
clock pin slew at TT       65.4 ps, 1 pin              48.0 ps
signal slew at SS          5 pins, worst 0.347 ns      0 pins, worst 0.315 ns
IR drop                    1.77%                       VDD 1.52%, VSS 1.60%
cells (size check)         159,250                     143,160
cell area                  26,363 um2                  25,895 um2
power, workload at TT      116.6 mW                    115.4 mW
=========================  ==========================  ==========================

The own checks, run one by one with make on the same build, all passed:
``make xreset`` (no control output unknown after reset, 99 s), ``make
scan-sim`` (16 chains of 1,782 and 1,783 flops shift with their recorded
length and inversion), ``make check-routed`` (utilisation 54.7%, SLVT 0.0% of
179,744 cells, macro setup at SS at least 440.3 ps in and 502.7 ps
out, routed block targets met) and ``make check-scan``.

What was not checked
--------------------

- The DRC deck ran on 146 of the die's 726 windows of 10 um, as sign-off
  samples a large die. A second draw (``signoff run --only drc --seed 2``
  on the same GDS) ran 146 more, which can overlap the first, and passed.
  The windows that neither draw took were not checked.
- Macro paths rest on the typical-only fakeram views and are estimates, as
  are the macros' power and the IR drop that follows from it.
- Equivalence and the RTL comparison hold scan_en and test_mode at 0, and
  the scan outputs are not compared. Scan shift is covered by ``make
  scan-sim`` only.

Diagnosis
---------

Every limit that sign-off judges is met, but the margins are thin: setup
+3.4 ps at SS and hold +2.9 ps at FF. The flow's final report read exactly
the figures that sign-off read, so a change anywhere in the flow or the RTL
can tip either. The ECO stage, which repairs to 10 ps margins once anything
fails, did not run its repair here, because it repairs only when a limit is
missed.

A trial of SLVT cells from the resize stage on (run 8 below) reached
+23.0 ps of setup and +3.9 ps of hold at the global route, against -16.4 ps
and +6.4 ps in run 7, with 983 SLVT cells.

Trial: SLVT from the resize stage (run 8)
-----------------------------------------

Run 8 took ac452ae to the global route at 4 threads, with the resize stage
reading the SLVT cells as the eco stage does (a change that is not
committed). The clock tree builder then stopped with ``[ERROR CTS-0118] No
phyiscal master cell found for dummy cell INVx3_ASAP7_75t_SL``, although the
database holds that master, so SLVT was also set dont_use for the tree
build alone.

=========  =================================  =================================
Stage      Run 7 (LVT)                        Run 8 (SLVT from resize)
=========  =================================  =================================
resize     -13.3 ps, TNS -477 ps              0.0 ps, 90 threshold swaps
cts        -36.2 ps, hold +6.3 ps             -4.4 ps, hold +7.6 ps
groute     -62.8 ps before repair, -16.4 ps   -53.1 ps before repair, +40.0 ps
           after, hold +6.4 ps                after one round, +23.0 ps after
                                              the hold repair (983 buffers),
                                              hold +3.9 ps
SLVT       0 cells                            983 of 179,515 cells (0.55%)
groute     1957 s at 14 threads               6735 s at 4 threads
=========  =================================  =================================

Run 8 was not routed. It shows that a small SLVT share gives the global route
the margin that run 7 lacks, at the cost of leakage, which no limit bounds.
