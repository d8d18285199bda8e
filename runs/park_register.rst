Park register through layout
============================

Run 13 is ``make signoff THREADS=14`` of 4be0d9a, the first build of the
RTL with the vertex stage's park register (c38d838, DR15 in
``doc/design_review.rst``). It started from an empty build folder after run
12 (``sixth_signoff.rst``) had been recorded, and a session's end stopped it
in the detailed route. Run 14 continued its build folder from the detailed
route on.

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

Run 14: the ECO and the rest of run 13
--------------------------------------

Run 14 continued run 13's build folder at 23d2eb8, whose flow and RTL are
4be0d9a's, so every stage up to the global route was up to date and the
detailed route ran from run 13's global route. It routed in 2,997 s with 0
violations and 0 antenna nets. Extracted, the routed block read -38.7 ps
of setup at SS (run 12: -2.2 ps), with 17 endpoints failing, all from
``triangle_slot`` to ``u_primblock.entry_index`` (the slot-to-index table
lookup in the primitive block writer, the path that was also run 12's worst
at sign-off). The launch register's clock arrives at 556.2 ps and the
capture register's at 477.6 ps, so the path loses 78.6 ps to skew before its
logic::

    eco: eco_routed SS max worst slack -38.7 ps, total negative slack -185.8 ps, FF min worst slack -5.4 ps, total negative slack -7.7 ps, shift min worst slack 1.6 ps at SS, -5.4 ps at FF, slew violations 3, setup endpoints 12, hold endpoints 2

The ECO stage stopped in its first setup move::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 114 GRT-0703

The repair's move sequence began with buffer removal
(``UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove``). Two trial sessions
on the same routed database and its extraction ran the stage up to the end
of setup repair: with ``-verbose`` it stopped in the same place, and with
``-skip_buffer_removal`` it swapped 36 cells to SLVT and reached +10.3 ps
of setup. 133c33a makes the ECO's setup repair skip buffer removal.

With that, the ECO changed 451 cells and marked 1,916 nets to route again
(estimate: setup +10.3 ps, hold +10.0 ps in func and shift, 0 slew misses).
The ECO route's incremental try stopped on a pin without access point
(DRT-1231) after 1,391 s, and the second try routed every net again from
the stored global routes, with 0 violations and 0 antenna nets (stage 4,356
s). The finish stage then read::

    SS max worst slack -11.5 ps, total negative slack -27.0 ps
    FF min worst slack 6.7 ps, total negative slack 0.0 ps
    shift min worst slack 9.7 ps at SS, 6.7 ps at FF
    slew violations 0

Four endpoints missed setup, all from ``triangle_slot`` to
``u_primblock.entry_index``. The route of every net moved the worst slack
by -21.8 ps from the ECO's estimate, where run 12's full reroute had moved it
by -1.7 ps. 9ab3bf2 raises the ECO's setup margin from 10 to 30 ps to
cover that move.

The sign-off of run 14's GDS, ``signoff run signoff/tiler.toml -j 14 --out
build/signoff/full``, ran from the same build folder while run 15's ECO
stage (below) wrote only its own database beside it, and ended in 57
minutes with ``SIGNOFF FAIL tiler (not signed off): 26 passed; failed:
slack, clocks, record; not applicable: frozen, antenna, rebuilt, levels,
faults``::

    fail setup/func/SS : -0.011493 ns (at least 0), triangle_slot[2]/QN to u_primblock.entry_index[1]/D; 4 of 58878 endpoints miss, by 0.02695 ns in all
    pass hold/func/FF : 0.006747 ns (at least 0), u_primblock.u_stage0.macro_write_data[58]/QN to u_primblock.u_stage0.u_macro/wd_in[58]
    pass output_hold/shift/FF : 0.005065 ns (at least 0), bist_pass_reg[0]/QN to bist_pass[0]
    pass port_skew/func/SS/clk : 0.041257 ns (at most 0.046875), gen_bank[0].u_bank.tail_read_entry[31]/CLK at 0.4761, mean 0.5174; 0 of 836 port registers over
    fail slew/func/TT : 67.522 ps (at most 60), gen_bank[0].u_bank.u_data.macro_read_enable/CLK; 1 of 28661 pins over
    pass slew/func/SS : 0 pins over; worst _238415_/A2 0.2878 ns (at most 0.32)
    pass drop/VDD : 1.8771 % (at most 3), 13.1 mV at wire14009 (17.982, 155.79)
    pass drop/VSS : 1.6811 % (at most 3), 11.8 mV at clkbuf_7_66_0_clk_regs (17.82, 155.52)
    pass cells : 1.439e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
    pass total : 115.9 mW on the run test=workload,case=workload, mode func, corner TT
    fail excepted_endpoints : 4290, recorded as 4274 (within 0.02)

DRC, LVS, equivalence, gate-level simulation, crossings, IR drop, power and
the rest passed. The clock-pin slew miss is new with this layout; run 12's
worst clock pin was 57.9 ps. The flop ``gen_bank[0].u_bank.u_data.
macro_read_enable`` hangs directly on the branch net
``clknet_4_5_0_gen_bank[0].bank_clock`` (a BUFx12 driving eleven leaf
buffers, an inverter, the flop and two macro leaf buffers), about 63 um of
wire from its driver at the west edge beside the bank's data macro. A
session of its own on run 14's final database and extraction with the
typical Liberty read the same 67.52 ps at the pin; the next worst clock pin
was ``gen_bank[1].u_bank.append_valid/CLK`` at 56.8 ps. Swapping the
branch's driver there for its SLVT twin gave 65.75 ps, and a BUFx16f 64.0
ps, so the wire, not the driver, sets the slew: the flop needs a leaf of
its own nearby, such as the macro's leaf buffer ``macro_clock_buffer_1``
placed beside it. The flow's stages check clock-pin slew only through
sign-off, at TT; none was changed for it in this session. The record miss
is the exceptions' reach: the park register's flops add 16 endpoints to
those under exceptions, and ``runs/signoff.csv`` holds run 7's figures.

Run 15: the ECO at a 30 ps margin
---------------------------------

Run 15 continued the same build folder at 9ab3bf2 from the ECO on. The
ECO's estimate was setup +30.0 ps with 118 SLVT cells, hold +10.0 ps in
func and shift, 0 slew misses (454 cells changed, 1,946 nets to route
again). A first ECO route was stopped by the kernel's memory limit (exit
137) while run 14's sign-off and a CI check ran beside it; the second
started at 13:49. Its incremental try stopped again on a pin without access
point after 1,374 s, and the route of every net from the stored guides was
still running when this record was written. The machine was then replaced,
and the build folder went with it, so run 15 has no result.


Run 16: a clean build on a new machine
--------------------------------------

Run 16 is ``TILER_DROUTE_KEEP_DIRTY=1 make gds views THREADS=14`` from an
empty build folder, started at db2e9a7, followed by ``signoff run
signoff/tiler.toml -j 14 --record --out build/signoff/full`` and the own
checks, which is what ``make signoff`` runs, with ``--record`` added. Before
the ECO stage began, its checkout moved to a31a67b and 0c40f8a, and before
the second ECO route to 7316423. These commits change only
``flow/eco.tcl`` and ``flow/eco_route.tcl``, which no earlier stage reads:

- a31a67b gives a register on a clock branch net (a net that also drives
  clock buffers) that is more than 25 um from the branch's driver a leaf
  buffer (BUFx4) of its own beside it. On this tree that rule finds two
  flops: ``gen_bank[0].u_bank.u_data.macro_read_enable``, the clock-pin
  slew miss of run 14, 62.4 um from its driver, and ``bist_busy_last``,
  37.6 um from its driver. In a session on the run's ``7_cts.odb``, their
  estimated clock-pin slews at SS fell from 83.9 ps and 28.8 ps to 15.8 ps
  and 11.5 ps. Hanging the first flop on the macro's leaf buffer beside it
  instead raised its slew to 91.3 ps.
- 0c40f8a routes every net again from the stored global routes at the ECO
  route's first try. The incremental try had stopped on DRT-1231 in runs
  10, 12, 14 and 15.
- 7316423 gives guides to a net that has none (below).

============  ========  =================================================
Stage         Time      Result
============  ========  =================================================
synth         116 s     as run 13
gpl           222 s
resize        131 s
cts           567 s     port registers 836 within 23.9 ps of the mean at
                        SS (run 13: 23.9 ps)
groute        2,828 s   -27.7 ps, TNS -0.675 ns, hold +6.5 ps, overflow 0
droute        2,778 s   0 violations, 0 antenna nets
eco           578 s     estimate +30.3 ps, hold +10.0 ps
eco_route     3,283 s   0 violations, 0 antenna nets, one net unrouted
finish        64 s      stopped: ``clock_pin_buffer_2_net`` has no wires
eco_route     3,353 s   0 violations, 0 antenna nets (7316423)
finish        463 s     +2.4 ps, hold +5.1 ps, slew 0
gds           25 s
views         --        hand-off views
============  ========  =================================================

Up to the global route's repair the run repeats run 13: it has the same
tree and the same timing before repair (-90.0 ps, TNS -8.270 ns). The
global route's setup repair is bounded at 20 minutes. In that time this
machine ran three rounds, where run 13's ran five. The stage ended at
-27.7 ps (TNS -0.675 ns), against run 13's -29.8 ps (TNS -0.400 ns). From
there on the layout is not run 13's.

The extracted detailed route read -43.9 ps of setup at SS, with 12
endpoints failing (TNS -0.191 ns), hold -5.5 ps at FF and 4 slew misses.
The worst path again ran from ``triangle_slot[2]`` to
``u_primblock.entry_index[2]``, with the launch clock at 556.4 ps and the
capture clock at 477.1 ps::

    eco: eco_routed SS max worst slack -43.9 ps, total negative slack -191.3 ps, FF min worst slack -5.5 ps, total negative slack -7.1 ps, shift min worst slack 0.9 ps at SS, -5.5 ps at FF, slew violations 4, setup endpoints 12, hold endpoints 2
    eco: 2 register clock pins more than 25 um from a branch driver
    eco: bist_busy_last/CLK on clknet_7_125_0_clk_regs, 37.6 um from its driver, given leaf buffer clock_pin_buffer_1
    eco: gen_bank\[0\].u_bank.u_data.macro_read_enable/CLK on clknet_4_5_0_gen_bank\[0\].bank_clock, 62.4 um from its driver, given leaf buffer clock_pin_buffer_2
    eco: repaired at 489 s, 112 SLVT cells
    eco: eco_placed SS max worst slack 30.3 ps, total negative slack 0.0 ps, FF min worst slack 10.0 ps, total negative slack 0.0 ps, shift min worst slack 10.1 ps at SS, 10.0 ps at FF, slew violations 0,

The ECO resized 113 cells (112 of them swapped to SLVT), added 28 buffers
for slew and capacitance and 421 hold buffers, and marked 2,015 nets to
route again. The ECO route routed every net in 3,283 s with 0 violations.
The finish stage then stopped::

    Error: finish.tcl, 42 finish: 1 nets have no wires, first clock_pin_buffer_2_net

The ECO's incremental global route had given that net no guides, and the
detailed router does not route a net without guides. The net runs from the
new buffer to the flop that abuts it, and its two pins lie in neighbouring
cells of the global-route grid. ``clock_pin_buffer_1_net``, whose pins lie
in one cell of the grid, got guides on M1 and M2 from the global router. No
other net in ``10_eco_placed.odb`` lacked guides. 7316423 makes the ECO
route give such a net guides on M1 and M2 over the grid cells that hold its
pins. The second ECO route ran from the same ECO database::

    eco: clock_pin_buffer_2_net had no guides, given guides on M1 and M2 over (28.500 319.770) (29.640 320.910)
    eco: 1 nets given guides

It routed in 3,353 s with 0 violations and 0 antenna nets, and the finish
stage found every signal net routed and read::

    SS max worst slack 2.4 ps, total negative slack 0.0 ps
    FF min worst slack 5.1 ps, total negative slack 0.0 ps
    shift min worst slack 8.4 ps at SS, 5.1 ps at FF
    slew violations 0

The worst setup path still runs from ``triangle_slot[7]`` to
``u_primblock.entry_index[7]``. This route of every net moved the worst
slack by -27.9 ps from the ECO's estimate of +30.3 ps. Run 14's full route
moved it by -21.8 ps.

The sign-off, ``signoff run signoff/tiler.toml -j 14 --record --out
build/signoff/full``, ran with ``signoff/pending`` removed, in 74 minutes,
and ended ``SIGNOFF PASS tiler: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. With ``--record`` the record
check writes this run's figures to ``runs/signoff.csv`` and does not
compare them, so the next run is judged against run 16's figures::

    pass setup/func/SS : 0.002418 ns (at least 0), triangle_slot[7]/QN to u_primblock.entry_index[7]/D
    pass hold/func/FF : 0.006306 ns (at least 0), prim_data[53] to u_setup.packet_payload[37]/D
    pass hold/func/SS : 0.00838 ns (at least 0), source_data[1305]/QN to gen_bank[1].u_bank.slot_word[1][237]/SI
    pass output_hold/shift/FF : 0.004748 ns (at least 0), bist_pass_reg[0]/QN to bist_pass[0]
    pass port_skew/func/SS/clk : 0.041472 ns (at most 0.046875), gen_bank[0].u_bank.tail_read_entry[31]/CLK at 0.4764, mean 0.5179; 0 of 836 port registers over
    pass slew/func/TT : 55.63 ps (at most 60), gen_bank[1].u_bank.append_valid/CLK; 0 of 28661 pins over
    pass slew/func/SS : 0 pins over; worst _204765_/A 0.289 ns (at most 0.32)
    pass drop/VDD : 1.8771 % (at most 3), 13.1 mV at wire14009 (17.982, 155.79)
    pass drop/VSS : 1.6819 % (at most 3), 11.8 mV at clkbuf_7_66_0_clk_regs (17.82, 155.52)
    pass cells : 1.439e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
    pass total : 115.9 mW on the run test=workload,case=workload, mode func, corner TT

The three misses of run 14 are closed on this layout. Setup is +2.4 ps.
The worst clock pin is ``gen_bank[1].u_bank.append_valid/CLK`` at 55.6 ps,
and ``macro_read_enable``, on its own leaf buffer now, is no longer the
worst. The excepted endpoints (4,290) are now the recorded figure. Other
figures: 0 DRC violations, LVS, equivalence and gate-level simulation (22
of 22) pass; coverage is 99.50% of lines and 99.37% of branches; mutants
are 96.7% and 95%; the routed cell area is 26,120 um2 of a 68,874 um2 core.

The own checks passed on the same build: ``make xreset`` (no control output
unknown after reset), ``make scan-sim`` (16 chains of 1,791 to 1,792 flops
shift), ``make check-routed`` (utilisation 54.9%, SLVT 0.1% (112 of 181,795
cells), macro setup at least 415.1 ps in and 445.9 ps out) and ``make
check-scan``. They ran beside the sign-off.

``park_register.png`` is run 16's GDS (``make layout-picture``).

The margins stay thin. Setup is +2.4 ps at SS, and the ECO route moved it
by -27.9 ps from the ECO's estimate. Hold is +4.7 ps on the ``bist_pass``
outputs in shift at FF and +6.3 ps in func at FF. The clock-pin slew is
55.6 ps of 60.


What was not checked
--------------------

- Run 15 has no result: its build folder was lost with the machine.
- Run 16 is not one uninterrupted ``make signoff``. Its checkout moved
  from db2e9a7 to a31a67b, 0c40f8a and 7316423 between stages, and the
  finish stage failed once before the second ECO route. Its sign-off
  added ``--record``. A clean ``make signoff`` of the final commit has
  not been run.
- The flow's stages still do not measure clock-pin slew at TT. The ECO's
  rule acts on distance from the driver, not on slew.
- Why the ECO's incremental global route gave one net no guides was not
  found. The ECO route's fix gives guides to any such net.
- Whether a placement change alone (a different start) moves the worst
  paths by as much as the RTL change did; no such trial was run.
