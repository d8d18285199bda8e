Run 26: clock gates timed as sign-off times them, and hold swaps on the routed block
====================================================================================

Run 25 (``mode_hold.rst``) failed sign-off on hold: at FF in every mode
into registers behind the ECO's new clock leaf buffers (-10.9 ps), and at SS
into ``queued_state_address[2]`` from ``prim_data[50]`` (-1.0 ps). The ECO had
read these endpoints above its 3 ps trigger on placement estimates for the
nets that it rewired, and the route moved them by up to 14 ps. In shift the
flow's finish check read +8.2 ps at SS and -2.5 ps at FF where sign-off read
-0.5 and -10.9 ps.

The flow of this record changes three things after the detailed route, and
nothing before it:

- ``flow/mode_check.tcl`` reads run-time copies of the kit's sequential
  views in which the clock gates' falling clock arc has no
  ``when : "(ENA) + (!ENA * SE)"`` condition, as sign-off reads them. With
  the condition, OpenSTA passes no rising edge through a gate that case
  analysis holds open (``SE`` at 1 in shift), and the registers behind it go
  untimed;
- the finish stage holds SS, TT and FF and, after its SLVT slew swaps,
  mends hold on the extraction by threshold swaps (``flow/hold_swap.tcl``,
  ``flow/README.rst``): the mode check with a 4 ps margin, then for each
  listed endpoint its own clock leaf buffer to SLVT where it has one, and
  cells of its worst hold path to RVT, until the gain covers its need, for
  at most three rounds;
- the groute stage's time limit is 14,400 s (it was 7,200 s).

Run 26 lays out the RTL and constraints of c7a3ef0 (those of run 25) with
this flow, from an empty folder at 14 threads: ``TILER_DROUTE_KEEP_DIRTY=1
make droute THREADS=14``, then ``make finish``, ``make gds views`` with the
same setting, and sign-off's ``slack`` and ``electrical`` items
(``/var/cache/run26-after2.sh`` on the machine, not committed).

The clock gates' views
----------------------

``flow/mode_check.py`` on ``6_placed.odb`` of this run, with a SPEF that holds
no routed net (every net estimated from placement), in func and shift at SS
and FF, with a 3 ps margin: once with the flow of d9e1598 (the kit's views)
and once with the mended views.

=====  ======  ==========================  ==========================
Mode   Corner  Kit's views: endpoints      Mended views: endpoints
               under 3 ps, reference       under 3 ps, reference
=====  ======  ==========================  ==========================
func   SS      38,803, ``group_carry[0]``  38,803, ``group_carry[0]``
func   FF      47,224, ``group_carry[0]``  47,224, ``group_carry[0]``
shift  SS      27,899, ``_322723_``        38,562, ``group_carry[0]``
shift  FF      27,900, ``_322723_``        46,648, ``group_carry[0]``
=====  ======  ==========================  ==========================

(``group_carry[0]`` is ``gen_lane[0].u_lane.group_carry[0]``.) With the kit's
views about 19,000 endpoints drop out of the shift sessions and the port
budgets take another reference register. With the mended views shift reads
nearly as func, as sign-off read run 25's layout (the same worst endpoints in
shift as in func). The placed database has no clock tree, so the slacks
themselves mean nothing here; the counts and reference registers are the
comparison.

The hold swaps before a layout
------------------------------

No routed database of this flow existed during this work, so
``hold_swap.tcl`` was tried in scratch sessions on ``6_placed.odb`` and on
``7_cts.odb`` with placement estimates:

- on ``7_cts.odb`` (before the groute stage's hold repair) the mode check
  listed 3,087 to 4,852 endpoints under 4 ps in each mode and corner. 40 of
  them, every 100th in the list, took 101 swaps in 143 s; 27 tries were
  undone (21 for a gain under 0.2 ps, 3 for hold at the cell's own pins, 2 for
  setup, 1 for slew). The mode check afterwards read gains from -2.1 to
  +41.5 ps against needs of 3 to 76 ps at the listed corners. One endpoint met
  its whole need as measured in the session. As measured in the session at
  FF, a launching register's swap gained 2.1 to 11.8 ps (most near 9.8 ps),
  a gate's or buffer's 0.3 to 2.0 ps;
- the session's gains differ from the check's where the worst path changes
  or a swapped register's clock pin load moves its leaf's clock, so the
  rounds end on the check, not on the session's figures;
- a leaf buffer added to one register on ``7_cts.odb`` and swapped to SLVT
  moved that register's clock by 2.2 ps at FF; its worst hold path is a
  self-loop, so the swap gained nothing and was undone, as it should be.

Run 26
------

Up to the groute stage's third setup round every figure is run 25's::

    groute: setup round 3, worst slack -28.6 ps, total -2344.3 ps, at 6083 s

That round ended at 6,083 s where run 25's whole stage took 5,792 s, and the
stage's 7,200 s limit stopped it during its hold repair. The limit is now
14,400 s, and the stage was started again from the tree's database. It ended
with run 25's figures, in 7,470 s (``.ci/run`` ran beside it at low
priority for 24 minutes)::

    groute: setup round 3, worst slack -28.6 ps, total -2344.3 ps, at 6228 s
    groute: SS max worst slack -32.6 ps, total negative slack -3027.4 ps, SS min worst slack 19.3 ps, total negative slack 0.0 ps, FF min worst slack 5.6 ps, total negative slack 0.0 ps
    stage groute: done in 7470 s

The detailed route ended with no violation in 5,090 s. The ECO stage
(3,746 s) read the routed database in every mode as sign-off does, from its
own extraction in ``reports/eco_routed_modes.txt``::

    func  SS setup    -34.5 ps TNS   -1320.4 ps, hold     -0.4 ps TNS      -0.4 ps, 1 hold endpoints under 3 ps
    func  FF setup    193.6 ps TNS       0.0 ps, hold     -6.6 ps TNS     -41.0 ps, 60 hold endpoints under 3 ps
    shift SS setup   2146.6 ps TNS       0.0 ps, hold    -43.0 ps TNS     -43.5 ps, 2 hold endpoints under 3 ps
    shift FF setup   2265.1 ps TNS       0.0 ps, hold    -30.6 ps TNS     -71.6 ps, 60 hold endpoints under 3 ps

With the mended clock gate views the shift sessions now time the registers
behind the held-open gates, and list the misses there that run 25's
sessions did not see. The ECO repaired setup, mended 15 clock pins over the
slew limit and gave the hold endpoints delay cells over five mode check
rounds, the last clean on placement estimates (setup +25.1 ps at SS). Its
route ran every net again from the stored global routes and ended with no
violation in 3,371 s.

The finish stage took 1,768 s. Its first mode check, on the extraction of
the routed ECO (``reports/finish_swap1_modes.txt``), read hold at FF of
-7.5 ps in func, bist and shift (15 endpoints under the 4 ps margin), and
+1.5 ps at SS in func (one endpoint). One round of swaps
(``reports/finish_hold_swaps.txt``) made 34: 16 capturing registers' own
leaf buffers to SLVT (1.9 to 2.8 ps each at FF), 3 launching scan
registers to RVT (9.8 to 10.4 ps) and 15 gates and hold buffers to RVT (1.5
to 2.7 ps). One endpoint, ``u_testctl.gen_result[2].u_pass_sync.q/D``, ran
out of LVT cells on its worst path 1.1 ps short in the session, and the
second mode check listed no endpoint under 4 ps::

    func  SS setup      8.7 ps TNS       0.0 ps, hold      4.9 ps TNS       0.0 ps, 0 hold endpoints under 4 ps
    func  TT setup    131.4 ps TNS       0.0 ps, hold     13.3 ps TNS       0.0 ps, 0 hold endpoints under 4 ps
    func  FF setup    192.0 ps TNS       0.0 ps, hold      4.1 ps TNS       0.0 ps, 0 hold endpoints under 4 ps
    shift SS setup   2146.9 ps TNS       0.0 ps, hold      6.0 ps TNS       0.0 ps, 0 hold endpoints under 4 ps
    shift FF setup   2264.1 ps TNS       0.0 ps, hold      4.0 ps TNS       0.0 ps, 0 hold endpoints under 4 ps
    func  TT clock pins 31878, 0 over 60 ps, worst 54.7 ps

Sign-off's slack, electrical and clocks checks on this database
(``signoff run signoff/tiler.toml --only slack,electrical,clocks``, 9
cores, beside ``make gds views``) gave::

    PASS  electrical   19 of 19 items passed, 1299 s
    PASS  slack        54 of 54 items passed, 1302 s

with the worst slack of its reports, in ps:

=====  ========  ========  ========  =======  =======  =======
Mode   Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
=====  ========  ========  ========  =======  =======  =======
func   +8.7      +131.4    +192.0    +4.9     +13.4    +4.1
bist   +8.7      +131.4    +192.0    +4.9     +13.4    +4.1
shift  +2146.9   +2220.8   +2264.1   +6.0     +13.3    +4.0
=====  ========  ========  ========  =======  =======  =======

These equal the finish stage's last mode check to 0.1 ps in every mode and
corner. The worst hold paths are ``prim_data[55]`` into
``u_setup.packet_payload[39]`` at SS, a lane's ``group_sign[1]`` into its
``skid_valid`` at FF in func, and ``scan_in[1]`` into
``u_vertex.u_divide.sum[8]`` at FF in shift. The endpoints that missed hold in
sign-off on a clean build of d9e1598 and in run 25
(``queued_state_address[2]``, ``gen_bank[1].u_bank.append_valid/SI``, the
lanes' ``skid_valid``) meet it here.

The whole sign-off of run 26 (``signoff run signoff/tiler.toml -j 14
--record``, 4,252 s, begun 14 minutes before the partial run ended and
beside the own checks) gave the same slack, electrical and clocks figures::

    PASS  slack        54 of 54 items passed, 1852 s
    PASS  clocks       21 of 21 items passed, 3326 s
    PASS  routing      6 of 6 items passed, 4252 s
    OPEN  goals        4 of 5 items passed, 0 s
    SIGNOFF OPEN tiler (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The open goal is the large-triangle rate of ``signoff/pending`` (3.89 tiles
per clock). DRC, LVS, IR drop (1.84% on VSS), power (125.8 mW at TT,
estimate) and the function checks pass. ``--record`` wrote this run's
figures to ``runs/signoff.csv``: setup +8.7 ps, hold +4.0 ps, cell area
29,744 um2 against run 25's 29,739.

The own checks on this layout: ``make check-routed`` passes (utilisation
60.2%, SLVT 194 of 209,457 cells, macro setup at SS at least +437.6 ps in
and +472.2 ps out), ``make check-scan`` traces 16 chains of 1,991 to 1,992
flops, ``make scan-sim`` shifts a pattern through all 16 with their recorded
length and inversion, and ``make read-views`` reads every hand-off view. The
views' latencies are those of ``doc/integration.rst``; the layout picture is
``hold_swaps.png`` (``make layout-picture``).

What is open
------------

- the swaps leave little margin: +4.0 ps at FF in shift and +4.1 ps in
  func, the margin itself, so a later change after the route can miss again;
- one endpoint (``u_testctl.gen_result[2].u_pass_sync.q/D``) had no LVT cell
  left on its worst path, and met the margin only on the next check; an
  endpoint that needs more than the swaps give would need a routed delay
  cell, which the finish stage does not insert;
- the finish stage still reports slew but not capacitance;
- the hand-off views (``flow/views.tcl``) still read the kit's clock gate
  views, so the shift view may leave registers behind held-open gates
  untimed (the Liberty models describe func only);
- ``make xreset`` was not run on this layout; it reads the RTL, which is
  run 25's.
