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

The detailed route had started and not ended when this record was
written; nothing after it has run.

What is open
------------

- run 26 itself: the detailed route, the ECO, its route and the finish
  stage's swaps on a routed database, and sign-off;
- swaps gain little at FF outside the launching register, so an endpoint
  that needs more than about 10 ps at FF may be left short; a scan input fed
  straight from the previous register's output has only that register to
  swap;
- the finish stage still reports slew but not capacitance.
