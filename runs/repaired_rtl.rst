Repaired RTL laid out
=====================

Run 19 builds the RTL after the repair of six design faults seen at the
ports, on the flow of run 17, from an empty build folder at 14 threads with
the settings of ``make signoff`` (``TILER_DROUTE_KEEP_DIRTY=1 make gds
THREADS=14``, then the views, sign-off and the own checks). It is not one
uninterrupted ``make signoff``: the first attempt was stopped at the clock
tree, and the RTL changed once more before the second.

The repairs, each with a bench test that failed before it (the RTL freeze
table of the specification gives the commits):

* a triangle that names a parked vertex's slot could hang the pre-read queue;
  the parked vertex now runs through the vertex stage at once, on a copy of
  the state that the writes accepted before the clip give;
* a triangle held behind a clip could take the record of the vertex that the
  clipper wrote into its slot; such a triangle now carries a stale bit for
  the slot, and its vertex is appended as a new record;
* ready and valid outputs stayed high in the first cycle of a ``rst_n``
  reset; six outputs are now gated by a port branch of the reset
  synchroniser;
* fresh tiles binned at 0.424 tiles per clock; each list bank now keeps up
  to four tail-table misses in flight (0.898);
* a new BIST start showed the previous result for two ``test_clk`` edges;
* BIST never tested the write mask of the write-combining data macros.

Floorplan
---------

The repairs add about 9,000 cells and 1,300 um2 of cells, most of it the
miss records of the list banks. On the fixed outline the synthesis estimate
reached 58.2%, above the band's old top of 58%, and the floorplan stopped as
it should::

    Error: floorplan.tcl, 46 floorplan: the synthesised design no longer fits the fixed 214.002 x 321.840 um core:
    its estimated placed area 28697 um2 with 11396 um2 of macros fills 58.2%, outside the band of 50% to 58%

The outline is the limits' goal (die area at most 71,210 um2), so the band
moved to 52% to 61% (7e77aa7) and the outline stayed. The placed block fills
54.0% of the core with no global-route overflow after placement.

Clock tree
----------

In the first attempt (16257c5) the clock tree stage ended at -93.4 ps. The
worst path ran from ``gen_bank[0].u_bank.links_used[1]`` to
``axi_wdata_reg[143]``, the sum of the four banks' link counts in the
completion record, 830 ps of adder and multiplexer behind a bank clock that
arrives 90 ps after the write port's. Two rounds of repair made it worse::

    cts: setup round 1, worst slack -67.7 ps, total -331.5 ps, at 424 s
    cts: setup round 2, worst slack -91.9 ps, total -491.1 ps, at 459 s
    cts: SS max worst slack -93.4 ps, total negative slack -517.1 ps, FF min worst slack -29.0 ps, total negative slack -264.4 ps

The same path was the worst after the global route of run 16 (-29.8 ps), and
only the ECO closed it there. The record is written long after the last link
of a pass is taken, so the sum now goes into a register a cycle ahead
(ae78a8d). The bench checks word 4 of every completion record, and all runs
pass at two, four and eight lanes. The second attempt (cf54e6c) ended the
clock tree stage at -2.8 ps, with hold at +4.0 ps::

    cts: SS insertion min 523.5 mean 557.0 max 607.1 ps, 30377 registers, port registers 703 within 22.5 ps of the mean
    cts: SS max worst slack -2.8 ps, total negative slack -23.3 ps, FF min worst slack 4.0 ps, total negative slack 0.0 ps

The new port register, the second stage of the reset synchroniser that gates
the six outputs, lies inside the window: all 703 port registers arrive within
22.5 ps of the mean at SS (sign-off's window is 46.9 ps).

Global route
------------

::

    groute: register tree mean 570.5 ps, gated branches 575.6 ps at SS
    groute: balanced SS max worst slack -48.9 ps, total negative slack -4394.0 ps, FF min worst slack -4.9 ps, total negative slack -32.2 ps
    groute: setup round 3, worst slack 23.2 ps, total 0.0 ps, at 1116 s
    groute: SS max worst slack 15.7 ps, total negative slack 0.0 ps, FF min worst slack 2.7 ps, total negative slack 0.0 ps

The global route ends at +15.7 ps, against -27.7 ps in run 17. The worst
path is now cache read data into the setup queue's head (``read_entry[166]``
to ``u_setup.head[8]``). The path from ``triangle_slot`` to the block
writer's ``entry_index``, the worst of runs 12 to 18, is not among the five
worst.

Detailed route and ECO
----------------------

The detailed route took 3,285 s and ended with no violation and no antenna
break. The ECO stage read its extraction at -6.0 ps (one endpoint) and hold
at -1.1 ps at FF, against -38.3 ps in run 17. It gave three flip-flops far
from their branch driver a leaf buffer of their own, scaled the placement
estimate of the signal wires by 1.094 from the extraction, and swapped 60
cells to SLVT::

    eco: eco_routed SS max worst slack -6.0 ps, total negative slack -6.0 ps, FF min worst slack -1.1 ps, total negative slack -1.1 ps, shift min worst slack 11.4 ps at SS, -1.1 ps at FF, slew violations 2, setup endpoints 1, hold endpoints 1
    eco: 442 cells changed, 889 neighbours, 1998 nets to route again (860 on changed cells)
    eco: eco_placed SS max worst slack 30.5 ps, total negative slack 0.0 ps, FF min worst slack 10.0 ps, total negative slack 0.0 ps, shift min worst slack 13.5 ps at SS, 10.0 ps at FF, slew violations 0, setup endpoints 0, hold endpoints 0

The ECO route took 3,316 s, again with no violation, and the finish stage
reads its own extraction of the routed block::

    eco: routed at 3307 s with 0 violations and 0 antenna nets
    finish: SS max worst slack 19.4 ps, total negative slack 0.0 ps, FF min worst slack 5.0 ps, total negative slack 0.0 ps, shift min worst slack 11.1 ps at SS, 5.0 ps at FF, slew violations 0

The worst setup path runs from ``read_slot[1]`` into the vertex cache's
``clip_read`` register (+19.4 ps), and the worst hold path is a scan hop
from bank 1's staging word to bank 2's (+5.0 ps at FF). The ECO's estimate
(+30.5 ps) moved by -11.1 ps in the reroute, against -16.7 ps in run 17.

.. image:: repaired_rtl.png

The picture is the GDS of this run (``make layout-picture``).

=================================  ===================  ===================
Figure                             Run 17 (c38d838)     Run 19 (cf54e6c)
=================================  ===================  ===================
Estimated utilization              55.8%                58.2%
Placed utilization                 51.8%                54.0%
Clock tree, setup at SS            -63.7 ps             -2.8 ps
Global route, setup at SS          -27.7 ps             +15.7 ps
Global route, hold at FF           +6.5 ps              +2.7 ps
Extracted before the ECO           -38.3 ps             -6.0 ps
Finish, setup at SS                +13.5 ps             +19.4 ps
Finish, hold at FF                 +0.2 ps              +5.0 ps
=================================  ===================  ===================

Sign-off
--------

``signoff run signoff/tiler.toml -j 12`` on the GDS took 66 minutes::

    PASS  slack        54 of 54 items passed, 1697 s
    PASS  clocks       21 of 21 items passed, 3080 s
    PASS  drc          3 of 3 items passed, 920 s
    PASS  lvs          7 of 7 items passed, 1095 s
    FAIL  gatesim      20 of 22 items passed, 409 s
            fail synth/test=reset_test,...: fails from seed3: BENCH FAIL: BIST on groups 00010: bist_pass 00010, expected 00000
            fail final/test=reset_test,...: fails from seed2, seed3: BENCH FAIL: BIST on groups 00010: bist_pass 00010, expected 00000
    OPEN  goals        4 of 5 items passed, 0 s
    FAIL  record       14 of 26 items passed, 0 s
    SIGNOFF FAIL tiler (not signed off): 25 passed; failed: gatesim, record; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every layout and timing check passed: setup +19.4 ps at SS, hold +5.0 ps at
FF in each mode, port registers within 42.9 ps of the mean arrival (window
46.9 ps), clock-pin slew 52.7 ps at TT, static drop 1.89%, and DRC and LVS
clean on the sampled windows. The three misses:

* gatesim. Gate simulation starts from random register states, and the
  write-leak fault of the bench's ``fakeregfile_128x64`` model fired on the
  first write that masked bit 0. Writes before reset had used it up, so group
  1 passed. The model now arms the fault once every row has been written
  (463b529), which leaves the RTL and the netlists as they are.
  ``signoff run --only gatesim`` on run 19's two netlists with that model
  passed 22 of 22 items.
* record. The figures of ``runs/signoff.csv`` are run 16's. The repaired RTL
  moved the size, area, wire length, power and endpoint counts, and the
  workload run now measures large triangles to their last append and fresh
  tiles over a whole grid. The row stands in ``signoff/pending`` until a full
  run renews the file with ``--record``.
* goals. ``large_tiles_per_clock`` reads 3.89 against at least 4.0 and is
  listed in ``signoff/pending``.

Own checks
----------

``make xreset``, ``scan-sim`` (16 chains of 1,901 to 1,902 flops),
``check-routed`` (utilisation 57.2%, SLVT 60 cells, macro paths at least
435.3 ps in and 473.8 ps out, estimates), ``check-scan`` and ``read-views``
passed. The views were written after two stops:

* ``make views`` was started without ``TILER_DROUTE_KEEP_DIRTY=1``, which the
  stage stamps record, so make began the flow again from synthesis in the
  same folder while sign-off was reading it. It was stopped at global
  placement. Synthesis had rewritten ``1_synth.v`` with the same content (its
  SHA-256 equals that of CI's synthesis of the same RTL), and the routed
  files were not touched. The views were then made with ``make -o gds
  views``. ``make signoff`` sets the variable for both steps, so it does not
  meet this.
* ``flow/views_bist.tcl`` traced each group from its ``bist_pass`` pin and
  found every macro kind behind group 0, since the pins' registers are now
  cleared from every group's result. It traces from each group's pass
  register in ``u_bist`` now (3021b80), and the BIST view gives group 1's
  20 operations per word.

Not run: one uninterrupted ``make signoff``, ``--record`` and the
``--release`` bars.

Run 20: sign-off at dbddb6e
---------------------------

Run 20 is the sign-off of run 19's layout at dbddb6e, which changes only the
bench's macro model and the BIST view script against cf54e6c. It ran in run
19's build folder, where every stage from synthesis to the GDS was up to date
by its stamp, so only the views were written again (``TILER_DROUTE_KEEP_DIRTY=1
make gds views THREADS=14``). Synthesis and the stages up to the scan stitch
ran once more first, because the stopped ``make views`` of run 19 had left
their stamps without the variable. They gave the same stamps, and placement
and every later stage were not run again. Sign-off then ran with
``--record``::

    PASS  gatesim      22 of 22 items passed, 616 s
    PASS  lvs          7 of 7 items passed, 1110 s
    PASS  drc          3 of 3 items passed, 1315 s
    PASS  slack        54 of 54 items passed, 1976 s
    PASS  clocks       21 of 21 items passed, 3549 s
    PASS  routing      6 of 6 items passed, 4421 s
    OPEN  goals        4 of 5 items passed, 0 s
            fail large_tiles_per_clock: 3.8866 (at least 4)
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tiler (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check that sign-off judged passed except the large-triangle goal, which
stays in ``signoff/pending``. The figures are run 19's: setup +19.4 ps at SS
and hold +5.0 ps at FF in every mode, port registers within 42.9 ps of the
mean, clock-pin slew 52.7 ps, drop 1.89%, 122.2 mW on the workload. The new
``runs/signoff.csv`` holds them, so the record row left ``signoff/pending``.
The lock check had nothing to compare in that build folder, which lies
outside the project's own tree, and CI runs it on every landing. The
``--release`` bars were not run, because the goal is open.

``make xreset``, ``scan-sim`` (16 chains of 1,901 to 1,902 flops),
``check-routed`` (utilisation 57.2%), ``check-scan`` and ``read-views``
passed.
