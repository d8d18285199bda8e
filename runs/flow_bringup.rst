Flow bring-up on a stand-in top
===============================

The stage scripts were written before the RTL could elaborate, so they were
debugged on a stand-in module ``tiler`` kept outside the repository. It had
the block's ports, the 18 macros at their final instance paths behind
wrappers, one ``tiler_clock_gate``, the test clock mux, reset synchronisers,
and about 5,300 flops with multipliers and adders between them (58,000 cells
at first, 89,000 with the final ABC script). Its logic was not pipelined for
937.5 ps, so its setup slack says nothing about the block. What it settled
is listed below, each with the tool's lines, the cause and the fix.

Scan enable built as a chain
----------------------------

The first global placement reported a setup slack of -1953 ps at SS, all of
it on ``scan_en``::

    54.5 2790.4 v load_slew8255/Y (BUFx12_ASAP7_75t_R)
     2.8 2793.2 v block_valid/SE (SDFHx1_ASAP7_75t_R)
    -1953.4   slack (VIOLATED)

With no fanout limit, ``repair_design`` fixed the slew of the 5,300-pin net
with a string of buffers. The flow now sets a fanout limit of 24 (in the flow
session only), and the flow SDC bounds ``scan_en`` to half a shift period,
since no sign-off mode times it. The same paths then met timing.

Reset synchronisers left unconstrained
--------------------------------------

After the synchronisers lost their asynchronous reset (as in the RTL), the
floorplan stage stopped on its own check::

    Warning: There are 2 unconstrained endpoints.
      u_reset_sync.stage[0]/D
      u_test_reset_sync.stage[0]/D

A ``set_max_delay -from`` a port with no input delay starts no path in
OpenSTA. The asynchronous inputs now get a zero input delay on the clock of
their synchroniser, and the bound replaces that clock's check.

One tie per scan input
----------------------

With SI tied to a ``TIELOx1`` net, ``repair_tie_fanout`` ignored
``-max_fanout 8`` and gave every flop its own tie::

    [INFO RSZ-0042] Inserted 5302 tie TIELOx1_ASAP7_75t_R instances.

SI is now tied to the flop's own QN until the chains are stitched. That adds
no cell, and the stitching replaces it.

Pins packed at one end of their stretch
---------------------------------------

``place_pins`` with region constraints, run before placement, packed the 137
``vtx_*`` pins into 13 um of a 110 um stretch, and refused the 336 ``axi_*``
pins as one group (``PPL-0107 Invalid pin placement``). The floorplan now
places each pin on a track itself, in bus order, spread evenly over its
interface's stretch and alternating between the two pin layers.

Clock net in the congestion estimate
------------------------------------

On the full RTL, the global route for the congestion figure ran for over 20
minutes on the ideal clock net::

    [WARNING GRT-0281] Net clk has a large fanout of 26874 terminals.

The estimate now leaves out nets above 500 pins.

Placement that was not timing-driven
------------------------------------

With ``-skip_io``, ``global_placement`` ran neither its timing-driven nor its
routability-driven iterations, and said so nowhere. The log just has no
``GPL-0100`` lines. Without it the pins take part and the modes run. On the
stand-in, from the same scan database:

=============================================  ===========  =============
Global placement                               Time         WNS at SS
=============================================  ===========  =============
``-skip_io`` (modes silently off)              2 min 38 s   -658 ps
plain, pins in                                 2 min 41 s   -582 ps
timing-driven, SS and FF loaded                13 min 21 s  -381 ps
timing-driven and routability-driven, SS, FF   11 min 59 s  -360 ps
timing-driven, SS only                         8 min 45 s   -435 ps
=============================================  ===========  =============

On the RTL at 181,000 cells, timing-driven placement with the slow corner
only was still running after 56 minutes and was stopped. Global placement
now runs with the pins in and routability-driven mode on, and timing-driven
mode waits until the RTL's paths close.

Synthesis time
--------------

ABC's five-pass speed script took 633 s of a 786 s synthesis on the full RTL.
The one-pass script (``abc_area.script``, which maps for delay with buffering
and sizing) took 220 s of 395 s, for the same cell area (34,234 against
34,243 um2 with macros). On the stand-in it gave 22% more cell area and
half the negative slack (-658 against -1253 ps), so the flow keeps it.

Checks seen to fail
-------------------

Each check of the flow was run once on a spoiled input, in scratch copies.

========================================  ==========================================================
Spoiled input                             Result
========================================  ==========================================================
SDC naming a port ``vtx_bogus``           ``SDC: STA-0366 port 'vtx_bogus' not found.``, stage stops
tail channel of 1 um                      ``u_tail.u_ram0.u_macro is within the halo of
                                          u_tail.u_ram1.u_macro``, floorplan stops
VDD connected only on the vertex cache    ``pdn: 66964 supply pins are not connected``, stage stops
no macro grid (no M4 to M5 vias)          ``PSM-0039 Unconnected instance <macro>/VDD``, then
                                          ``PSM-0069 Check connectivity failed on VDD``
east tail macro turned to MY (placed)     ``tail pair must be MY (west) and R0 (east)``, halo and
                                          keep-out failures, exit 1
``axi_wdata[7]`` on M5, south (placed)    ``pin axi_wdata[7] is on M5 at (60.0, 0.0), expected the
                                          east edge on M4 M6``, exit 1
turned macro, ``check_placement``         ``DPL-0033 detailed placement checks failed``, an error
========================================  ==========================================================

The unconstrained-endpoint check failed on a real fault, above.

Results
-------

=================================  =====================  ===============
Stand-in, ``-skip_io``             Placed                 Check
=================================  =====================  ===============
Core                               167.6 x 252.7 um
Cells (no taps)                    89,047
Utilisation                        53.4%                  50 to 60%
Setup WNS, TNS at SS               -658 ps, -224 ns
Hold WNS at FF (ideal clocks)      -1.9 ps
Global-route overflow              0
``make check-floorplan``                                  pass
``signoff run --early``                                   SIGNOFF PARTIAL
=================================  =====================  ===============

That run, from synthesis to the placed database, took 90 + 28 + 143 + 5 + 158 +
64 s, about 8 minutes, at 4 threads. Timing-driven placement added about 6
minutes at this size.
