Fifth sign-off run
==================

Run 11 took run 10's build of cf01d66 (``fourth_signoff.rst``), the
lane-count netlist, from its failed ECO route to a GDS and a complete
sign-off. It ran at 14 threads, like run 10, in run 10's build folder. The
stages from synthesis to the ECO were not run again: d6b36fa and ab1bd75
change only ``flow/eco_route.tcl``, ``flow/finish.tcl``, the ECO route's
command line in the Makefile and documents, so those stages' stamps (digests
of their inputs, commands and ``TILER_`` settings) still matched, and make
reported them up to date. Their figures are run 10's.

ECO route from the stored global routes (d6b36fa)
-------------------------------------------------

Run 10's three tries had each removed the wires of the nets noted for
DRT-1231 and then stopped on other pins. None of the five noted nets was
among the 2,555 nets that the ECO had changed (``eco_touched_nets.txt``).
Since d6b36fa, a try after a DRT-1231 stop removes the wires of every net
and routes the whole block again from the global routes that the database
holds, as the detailed route stage does, and the stage has two tries. Run
10's note was still in the build folder, so run 11's stage began with that
second try::

    eco: wires of all 177035 routed nets removed, routing again from the stored global routes
    eco: detailed route ended at 2848 s
    eco: routed at 2860 s with 0 violations and 0 antenna nets

The violation counts after each pass were 53,121, 7,307, 4,648, 92, 8, 8, 1
and 0, against run 10's first detailed route's 53,400, 7,395, 4,798, 116, 1
and 0 (2,816 s). A clean build runs the incremental first try ahead of it;
run 10's first try stopped after 569 s, and the second try reads the same
``10_eco_placed.odb``. That sequence was not run from a clean checkout in
this run.

First sign-off, at d6b36fa: slew
--------------------------------

The finish stage reported setup +8.7 ps at SS, hold +4.1 ps at FF, shift
hold +0.7 ps at SS and 7 slew misses. ``signoff run signoff/tiler.toml -j
12`` ended in 67 minutes with ``SIGNOFF FAIL tiler (not signed off): 28
passed; failed: electrical``::

    fail slew/func/SS: 7 pins over; worst _210978_/A1 0.3269 ns (at most 0.32), _160063_/A 0.3267 ns (at most 0.32)
    fail slew/shift/SS: 7 pins over; worst _210978_/A1 0.3269 ns (at most 0.32), _160063_/A 0.3267 ns (at most 0.32)
    fail slew/bist/SS: 7 pins over; worst _210978_/A1 0.3269 ns (at most 0.32), _160063_/A 0.3267 ns (at most 0.32)

Every other check passed, the record check too. The seven pins lie on two
nets. One is driven by the scan flop ``u_primblock.stage_read_data[28]``
(``SDFHx1``, LVT, output QN) with 24.9 fF, 21.7 fF of it wire, to five loads
about 70 um away; the other by a ``NOR2x1`` with 23 fF of 100 um of wire to
one load. The ECO had mended run 10's own seven slew misses on placement
estimates, and the new route's wires gave these. A further ECO and route
would cost another 50 minutes of routing.

Fix: SLVT twins in the finish stage (ab1bd75)
---------------------------------------------

The finish stage now extracts ``10_eco.odb``, reads slew with ``test_mode``
free and swaps the driver of each pin over the limit for its SLVT twin,
which has the same pins and obstructions, so the wires stay as routed. On
this build it swapped two cells, and none was left over the limit::

    round 1: _189174_ NOR2x1_ASAP7_75t_L to NOR2x1_ASAP7_75t_SL
    round 1: u_primblock.stage_read_data[28] SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
    slew violations after the swaps: 0
    finish: SS max worst slack 8.7 ps, total negative slack 0.0 ps, FF min worst slack 4.1 ps, total negative slack 0.0 ps, shift min worst slack 0.7 ps at SS, 4.1 ps at FF, slew violations 0

The finish, GDS and view stages then ran at ab1bd75 on a copy of the build
folder, since the first sign-off was still reading the first.

Second sign-off, at ab1bd75
---------------------------

``signoff run signoff/tiler.toml -j 12 --out build/signoff/full`` ran on the
finished build at ab1bd75 in 70 minutes, beside the own checks and the layout
picture, and ended with ``SIGNOFF PASS tiler: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``. The rtl check proved the final
netlist equal to the RTL (29,327 of 29,327 registers' next states), gatesim
passed the bench on it, DRC, LVS and the record check against
``signoff.csv`` passed. Its lines for the tightest items::

    pass setup/func/SS : 0.008744 ns (at least 0), triangle_slot[15]/QN to u_primblock.entry_index[19]/D
    pass hold/func/FF : 0.004105 ns (at least 0), read_entry[213]/QN to u_setup.queue[5][82]/SI
    pass output_hold/shift/FF : 0.002785 ns (at least 0), bist_pass_reg[2]/QN to bist_pass[2]
    pass port_skew/func/SS/clk : 0.028538 ns (at most 0.046875), u_axi.spare_valid/CLK at 0.5493, mean 0.5207; 0 of 699 port registers over
    pass slew/func/TT : 57.922 ps (at most 60), gen_bank[1].u_bank.u_data.macro_read_address[1]/CLK; 0 of 28518 pins over
    pass slew/func/SS : 0 pins over; worst u_setup.packet_payload[36]/D 0.3079 ns (at most 0.32)
    pass drop/VSS : 1.767 % (at most 3), 12.4 mV at clkbuf_7_78_0_clk_regs (51.624, 137.7)
    pass cells : 1.4309e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
    pass total : 115.8 mW on the run test=workload,case=workload, mode func, corner TT

Against run 9 (e62bba4's netlist), setup rose from +3.4 to +8.7 ps and
func hold at FF from +2.9 to +4.1 ps, but the smallest hold is now the
``bist_pass[2]`` output in shift at FF, +2.8 ps; the clock pin slew at TT rose
from 48.0 to 57.9 ps of its 60 ps limit, and signal slew at SS from 315.4
to 307.9 ps. The mutants check caught 29 of 30 and 19 of 20, coverage was
99.49% of lines and 99.37% of branches.

The own checks passed on the same build, at ab1bd75: ``make xreset`` (no
control output unknown after reset), ``make scan-sim`` (16 chains of 1,782
and 1,783 flops shift with their recorded length and inversion), ``make
check-routed`` (utilisation 54.9%, SLVT 0.0% of 181,284 cells with 13 SLVT
cells, macro setup at least 416.6 ps in and 490.9 ps out) and ``make
check-scan`` (16 chains traced, matching ``scan_chains.json``).

``make views`` wrote the abstract LEF and the Liberty models, each corner in
a session of its own (worst setup in the model's session: 8.7 ps at SS,
217.3 ps at FF). The layout picture is ``fifth_signoff.png``, from the GDS
with ``make layout-picture``.

What was not checked
--------------------

- The stages up to the ECO are run 10's; no clean checkout of ab1bd75 was
  built from synthesis to GDS in one ``make signoff``. The ECO route's
  incremental first try, which a clean build runs before the full route,
  was not run at d6b36fa.
- The DRC deck ran on a sample of the die's windows, as sign-off samples a
  large die: 146 of 726 in the sign-off run, and 146 others in a second draw
  (``signoff run signoff/tiler.toml --only drc --seed 3``, 16 minutes), which
  also passed. The windows that neither draw took are unchecked.
- Macro paths rest on the typical-only fakeram views and are estimates, as
  are the macros' power and the IR drop that follows from it.
