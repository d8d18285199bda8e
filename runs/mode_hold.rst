Run 25: hold and clock pin slew in every mode and corner
=========================================================

Run 24 (``version_classes.rst``) laid out the version-class RTL and the
``bist_start`` constraints, and its sign-off failed on hold in shift at
``scan_in[11]`` into ``bist_done_reg[2]/SI`` (-52.6 ps at SS) and in func and
bist at SS on two ``prim_data`` port registers (-2.6 and -0.3 ps), with 13
clock pins over the 60 ps slew limit at TT. The flow had judged shift hold
against a reference register picked in func in its own session, and hold at
FF only, and had never measured clock pin slew at TT.

Run 25 lays out the same RTL and constraints (those of c7a3ef0) with the flow
of b7d44ba, whose ECO stage times hold and clock pin slew as sign-off does,
in func, shift and bist at SS, TT and FF, one session each
(``flow/mode_check.py``), and mends what that lists (``flow/README.rst``).
The machine that held run 24's build folder was replaced, so run 25 builds
from an empty folder at 14 threads: ``TILER_DROUTE_KEEP_DIRTY=1 make droute
THREADS=14``, then ``make gds views`` with the same setting after the ECO
code was committed.

Up to the detailed route
------------------------

Every stage up to the detailed route gave run 24's figures (the flow's
stages there differ from c7a3ef0 only in the timing summary, which now
records hold at SS as well)::

    groute: setup round 3, worst slack -28.6 ps, total -2344.3 ps
    groute: SS max worst slack -32.6 ps, total negative slack -3027.4 ps, SS min worst slack 19.3 ps, ..., FF min worst slack 5.6 ps
    stage droute: done in 3871 s
    eco: eco_routed SS max worst slack -33.5 ps, total negative slack -1248.3 ps, SS min worst slack 5.0 ps, ..., FF min worst slack -7.4 ps, ..., shift min worst slack 0.1 ps at SS, -7.4 ps at FF, slew violations 13, setup endpoints 88, hold endpoints 1

The routed database in every mode and corner
--------------------------------------------

The mode check of the extracted routed database, before any change
(``reports/eco_routed_modes.txt``, hold endpoints under 3 ps), reads:

=====  ======  ==========  =========  ===============================================
Mode   Corner  Setup (ps)  Hold (ps)  Reference register of ``clk``
=====  ======  ==========  =========  ===============================================
func   SS      -33.5       -0.5       ``u_setup.m1_dy[12]``
func   TT      +134.8      -1.7       ``u_testctl.gen_result[2].u_pass_sync.d``
func   FF      +194.6      -7.4       ``u_setup.spare_box[20]``
shift  SS      +2201.1     -35.5      ``u_setup.m2_dx[27]``
shift  TT      +2278.8     -28.6      ``u_setup.gen_cross[1].u_cross.last[1377]``
shift  FF      +2321.7     -24.9      ``u_setup.queue[6][63]``
=====  ======  ==========  =========  ===============================================

bist reads as func. The shift misses are ``scan_in[11]`` into
``bist_done_reg[2]/SI`` (-35.5 ps at SS, -28.6 at TT, -24.9 at FF) before
the leaf rule gives that register a clock pin buffer; the flow's own shift
check, against the func reference, read +0.1 ps at SS on the same database.
At SS in func the one miss is ``prim_data[52]`` into
``u_setup.packet_payload[36]`` (-0.5 ps). The FF misses in func are scan
inputs of ``u_primblock`` registers (-7.4 ps at worst), which the flow's
own hold repair also sees.

21 register clock pins read over 55 ps at TT. 16 of them hang on one
``test_clk`` leaf net, ``clknet_2_3__leaf_test_clock``, driven by a
``BUFx12``: the BIST result synchronisers of ``u_testctl``,
``u_testctl.clearing``, ``done_history`` and ``bist_pass_reg[0]``,
``[1]`` and ``[4]``, from 55.8 to 63.8 ps. These are run 24's 13 pins over
60 ps (``u_testctl.gen_result[4].u_pass_sync.stage[0]`` reads 63.7 ps
here). The other five are the far registers that the leaf rule gives a
buffer: ``bist_done_reg[2]`` to ``[4]`` (66.8 to 67.1 ps) and a lane's
``append_valid`` and ``skid_valid`` (55.9 ps).

The ECO
-------

The stage gave 13 far registers leaf buffers (as in run 24) and the
``clknet_2_3__leaf_test_clock`` driver a ``BUFx16f``, then repaired setup
and hold in the flow's constraints and timed the result in rounds::

    eco: placement estimate of signal wires scaled by 1.147
    eco: setup 26.3 ps after sizing, buffering allowed
    eco: round 1 mends 15 clock pins over the slew limit: 1 changes
    eco: round 2 mends 15 clock pins over the slew limit: 15 changes
    eco: round 3 mends 77 hold endpoints: 84 delay cells
    eco: round 4 mends 3 hold endpoints: 4 delay cells
    eco: mode check round 5 clean
    eco: repaired at 3262 s, 213 SLVT cells
    eco: 955 cells changed, 1958 neighbours, 4186 nets to route again (1826 on changed cells)
    eco: eco_placed SS max worst slack 24.5 ps, ..., FF min worst slack 6.9 ps, ..., shift min worst slack 21.9 ps at SS, 6.9 ps at FF, slew violations 0
    stage eco: done in 3356 s

The larger driver took the leaf net from 63.8 to 61.6 ps (``BUFx16f``) and
60.0 ps (``BUFx24``): the wire, not the drive, sets that slew. Round 2 then
gave each of its 15 pins over 55 ps a leaf buffer of its own, after which the
worst clock pin read 54.7 ps. After the flow's own hold repair,
``bist_done_reg[2]/SI`` read -2.9 ps at FF in shift, and round 3 delayed it
with an ``HB2xp67``. The last round read hold of at least +3.0 ps in every
mode and corner and setup of +12.9 ps at SS in func, on estimates for the
1,773 rewired nets.

Two weaknesses of the round checks showed here. A delay cell put at the
load of a long net leaves the net's wire to the load in the estimate: after
``u_setup.packet_payload[36]/D`` (-0.8 ps at SS) got an ``HB1xp67`` at the
register, the next round read -41.3 ps, since the net from the port buffer
to the cell, about as long as before, lost its extracted parasitics, and
the round added an ``HB4xp67`` and an ``HB2xp67`` more. And the chain is put
at the endpoint, which also lengthens its setup paths: ``clip_offer/D`` got
an ``HB3xp67`` (38.2 ps at SS) with 24.5 ps of setup slack at SS in the
flow's constraints. The last round read setup at +12.9 ps at SS in func,
so sign-off decides whether that path still meets setup.

ECO route and finish
--------------------

The ECO route routed every net again from the stored global routes, with no
violation, faster than run 24's (5,222 s)::

    eco: routed at 3750 s with 0 violations and 0 antenna nets
    finish: 3 drivers swapped for SLVT twins, 4 slew violations left
    finish: SS max worst slack 5.5 ps, total negative slack 0.0 ps, SS min worst slack 14.3 ps, ..., FF min worst slack -10.9 ps, total negative slack -27.8 ps, shift min worst slack 14.3 ps at SS, -10.9 ps at FF, slew violations 4

The finish stage's mode check on its extraction (``reports/finish_modes.txt``,
no margin, clock pins over 60 ps at TT):

=====  ======  ==========  =========  ====================
Mode   Corner  Setup (ps)  Hold (ps)  Hold endpoints under 0
=====  ======  ==========  =========  ====================
func   SS      +5.5        -1.0       2
func   TT      +133.2      +0.9       0
func   FF      +192.5      -10.9      9
shift  SS      +2204.8     +8.2       0
shift  TT      +2283.1     +6.2       0
shift  FF      +2324.5     -2.5       6
=====  ======  ==========  =========  ====================

bist reads as func. Every register clock pin reads at most 54.7 ps at TT,
so the 13 pins of run 24 are mended, and ``scan_in[11]`` into
``bist_done_reg[2]/SI`` meets hold in shift at every corner. The worst
setup path is run 24's, ``triangle_slot[0]`` to
``u_primblock.entry_index[0]`` (+5.5 ps, against +14.2 ps in run 24).

Three faults of the ECO's repair show after the route:

- hold at FF into registers whose clock the ECO delayed. The lane's
  ``skid_valid`` and the bank's ``append_valid`` behind leaf buffers 93 um
  from their branch driver read -10.9 and -7.5 ps at FF in func, where the
  last round's estimate read at least +3.0 ps: the leaf buffer
  (``BUFx4``) at the end of that long wire takes 46.7 ps at FF after the
  route. The test registers that round 2 gave leaf buffers read down to
  -2.5 ps at FF at their scan inputs, in func and in shift, and
  ``bist_pass_reg[1]/D`` -0.4 ps;
- hold at SS into ``queued_state_address[1]`` and ``[2]`` from
  ``prim_data`` (-0.8 and -1.0 ps), under the 3 ps trigger before the route
  and missed after it;
- slew: three delay cells that the rounds put before write data pins of
  the tail macro ``u_tail.u_ram0`` were placed at the macro's origin, away
  from the pins, and drove 359 to 529 ps into them against the 320 ps
  limit; the finish stage's SLVT swaps
  could not mend them. 18d4574 puts such a cell at its pin, which run 25
  did not lay out.

Sign-off
--------

``signoff run signoff/tiler.toml -j 14 --record --out build/signoff/full``
on the final database, beside ``make xreset``, ``scan-sim``,
``check-routed``, ``check-scan`` and ``read-views``::

    SIGNOFF FAIL tiler (not signed off): 24 passed; failed: slack, clocks, electrical; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  slack        48 of 54 items passed, 2131 s
            fail hold/func/SS: -0.001033 ns (at least 0), prim_data[50] to queued_state_address[2]/D; 2 of 65270 endpoints miss, by 0.00179 ns in all
            fail hold/func/FF: -0.010872 ns (at least 0), gen_lane[0].u_lane.group_sign[1]/QN to gen_lane[0].u_lane.skid_valid/D; 9 of 65270 endpoints miss, by 0.02782 ns in all
            fail hold/shift/SS: -0.000523 ns (at least 0), prim_data[50] to queued_state_address[2]/D; 2 of 65264 endpoints miss, by 0.00077 ns in all
            fail hold/shift/FF: -0.010872 ns (at least 0), gen_lane[0].u_lane.group_sign[1]/QN to gen_lane[0].u_lane.skid_valid/D; 10 of 65264 endpoints miss, by 0.02847 ns in all
            (bist as func)
    FAIL  electrical   4 of 19 items passed, 2108 s
            fail slew/func/SS: 4 pins over; worst mode_hold_74/Y 0.5287 ns (at most 0.32), mode_hold_20/Y 0.4387 ns (at most 0.32)
            fail capacitance/func/SS: 2 pins over; worst mode_hold_74/Y 31.71 fF (at most 23.04), mode_hold_20/Y 25.38 fF (at most 23.04)
            (and the same in every mode; slew at TT on one pin, capacitance at every corner)
    FAIL  clocks       21 of 22 items passed, 3698 s
            fail pending/slew/*/TT: nothing fails under the pending row tiler:clocks:slew/*/TT: remove the row

Every other item that ran passed: lock, size, structure, design, bench,
placement, coverage, equiv, mutants, gatesim, lvs, drc, rtl, crossings,
grid, power (125.8 mW at TT, an estimate), macros, parasitics, corners, ir
(1.84% on the worse rail), exceptions, constrained, sdc and routing; goals
stays open on ``large_tiles_per_clock`` (3.89). Its figures: 165,915 cells
without buffers and ties, 29,738.7 um2 of cells, setup +5.5 ps and hold
-10.9 ps (``runs/signoff.csv``). The clock pin slew at TT passes, so the
pending row of run 24's 13 pins is removed. The own checks passed:
``xreset``, ``scan-sim`` (16 chains, 13 of 1,991 flops and 3 of 1,992),
``check-routed`` (utilisation 60.2%, SLVT 216 cells, 0.1%; macro setup at
SS in 263.3 ps, out 470.5 ps), ``check-scan`` and ``read-views``.

In func and bist, sign-off's misses are the flow's: the finish stage's mode
check lists the same two endpoints at SS (-1.0 ps) and the same worst
endpoint at FF (-10.9 ps, 9 endpoints). In shift they differ: the flow reads
+8.2 ps at SS and -2.5 ps at FF (6 endpoints), where sign-off reads -0.5 ps
at SS and -10.9 ps at FF (10 endpoints), at the func endpoints. Sign-off
reads the kit's clock gate views without the ``when`` condition of their
clock arcs (its own copies of the SEQ libraries), and the flow reads the
kit's; that this explains the difference is not checked. The finish stage
reports slew but not capacitance, so it missed the two capacitance pins.

What is open
------------

- the hold misses above, at registers behind the ECO's new clock leaf
  buffers and at two ``prim_data`` port registers at SS. The ECO's last
  round read them above its 3 ps trigger on placement estimates for the
  rewired nets, and the route moved them by up to 14 ps;
- the three delay cells at ``u_tail.u_ram0``'s origin. 18d4574 puts a delay
  cell at its pin, and was not laid out;
- the flow's shift check disagrees with sign-off's, as above;
- a repair of these on run 25's routed database (delays ahead of the
  registers behind new clock leaf buffers, the three cells moved to their
  pins, a route of the touched nets), then sign-off again.
