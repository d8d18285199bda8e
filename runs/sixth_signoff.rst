Sixth sign-off run
==================

Run 12 is one ``make signoff THREADS=14`` of commit bac1b6f, in a fresh
checkout whose build folder was empty. It built the block from synthesis to
GDS and the hand-off views, ran the complete ``signoff run
signoff/tiler.toml -j 14`` and then the own checks, in one command. The RTL
is cf01d66's and the flow ab1bd75's, the same as run 11's
(``fifth_signoff.rst``), which had reused run 10's stages up to the ECO.

Stages
------

=============  ========  ===================================================
Stage          Time (s)  Result
=============  ========  ===================================================
synth          130
floorplan      21
pdn            9
scan           4
gpl            270
stitch         26
place          92
resize         157
cts            608       SS setup -14.9 ps, FF hold +3.9 ps
groute         2,189     SS setup -16.4 ps, FF hold +7.2 ps, overflow 0
droute         3,502     0 violations
eco            688       586 cells changed, 2,555 nets to route again
eco_route      3,835     first try stopped on DRT-1231 after 723 s; the full
                         try routed with 0 violations and 0 antenna nets
finish         495       2 drivers swapped for SLVT twins, 0 slew misses
gds            27
=============  ========  ===================================================

The stages took 3 hours 54 minutes, the views 3 minutes and the sign-off 70
minutes. Every stage printed the same figures as run 10's (and, from the ECO
route on, run 11's). The ECO route's incremental first try, which run 11 had
not run at the current flow, stopped as run 10's had::

    eco: detailed route ended at 723 s
    eco: pins without access point on 1 nets, noted in build/tiler/reports/eco_access_nets.txt
    eco: wires of all 177035 routed nets removed, routing again from the stored global routes
    eco: detailed route ended at 3075 s
    eco: routed at 3088 s with 0 violations and 0 antenna nets

The final netlist and DEF are byte for byte run 11's. The GDS has the same
size, and its 900 differing bytes all lie in the date fields of the library
and structure headers (BGNLIB and BGNSTR records).

Sign-off
--------

``signoff run signoff/tiler.toml -j 14 --out build/signoff/full`` ended with
``SIGNOFF PASS tiler: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``, with the figures of run 11::

    pass setup/func/SS : 0.008744 ns (at least 0), triangle_slot[15]/QN to u_primblock.entry_index[19]/D
    pass hold/func/FF : 0.004105 ns (at least 0), read_entry[213]/QN to u_setup.queue[5][82]/SI
    pass output_hold/shift/FF : 0.002785 ns (at least 0), bist_pass_reg[2]/QN to bist_pass[2]
    pass port_skew/func/SS/clk : 0.028538 ns (at most 0.046875), u_axi.spare_valid/CLK at 0.5493, mean 0.5207; 0 of 699 port registers over
    pass slew/func/TT : 57.922 ps (at most 60), gen_bank[1].u_bank.u_data.macro_read_address[1]/CLK; 0 of 28518 pins over
    pass slew/func/SS : 0 pins over; worst u_setup.packet_payload[36]/D 0.3079 ns (at most 0.32)
    pass drop/VDD : 1.5136 % (at most 3), 10.6 mV at clkbuf_7_76_0_clk_regs (31.698, 145.53)
    pass drop/VSS : 1.767 % (at most 3), 12.4 mV at clkbuf_7_78_0_clk_regs (51.624, 137.7)
    pass cells : 1.4309e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
    pass total : 115.8 mW on the run test=workload,case=workload, mode func, corner TT

Coverage was 99.49% of lines and 99.37% of branches, and the mutants check
caught 29 of 30 and 19 of 20. The record check passed against
``signoff.csv`` (not written again).

The own checks then passed on the same build, and ``make signoff`` ended
with exit status 0: ``make xreset`` (no control output unknown after
reset), ``make scan-sim`` (16 chains of 1,782 and 1,783 flops shift with
their recorded length and inversion), ``make check-routed`` (utilisation
54.9%, SLVT 0.0% of 181,284 cells with 13 SLVT cells, macro setup at least
416.6 ps in and 490.9 ps out) and ``make check-scan`` (16 chains traced,
matching ``scan_chains.json``). ``make views`` reported a worst setup slack
of 8.7 ps at SS and 217.3 ps at FF in the models' sessions.

A further DRC draw on run 12's GDS, ``signoff run signoff/tiler.toml --only
drc --seed 5 -j 1``, ran beside the sign-off and passed in 87 minutes (146
windows, 258 rules). With the default draw of the sign-off and run 11's
``--seed 3`` draw on the same layout, three draws of 146 windows have now
passed on it.

What was not checked
--------------------

- The DRC deck ran on a sample of the die's windows, 146 of 726 in each
  draw. The windows that no draw took are unchecked.
- Macro paths rest on the typical-only fakeram views and are estimates, as
  are the macros' power and the IR drop that follows from it.
- The RTL changes after bac1b6f (the park register of c38d838) were not
  part of this run.
