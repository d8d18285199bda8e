Clock-gate enables from registers
=================================

After the first clock tree (``first_clock_tree.rst``), the worst setup paths
all ended at the ENA pins of the clock gates. The gates sit near the root of
the tree, so their clock arrives about 300 ps ahead of the leaf registers
that launch their enables, and the enables came from the reset tree, from
input ports (``vtx_valid``, ``axi_bvalid``) or through deep logic.

Commit be0219c drives every enable from registers through a few gates. The
vertex cache takes its accepts on the free clock. Config, setup, the
primitive block writer and the banks announce their requests from registers
a cycle ahead. The BIST controller, block writer, banks and tail table hold
their own request in a flop behind their gate. The reset reaches the gates
through a buffered branch of the synchroniser's second stage, apart from the
reset tree. The first stage still feeds only the second stage: a version with
a copy of the second stage for each gate failed sign-off's crossings check
("stage 1 of 2 must feed one flip-flop of its own clock and nothing else"),
and the buffered branch passed it on the synthesised netlist.

The run below is ``make groute THREADS=3`` at be0219c (flow as in c416bee),
against the same stages at 862dd36.

==============================  ===================  ===================
Figure                          862dd36              be0219c
==============================  ===================  ===================
Cells at synthesis              171,927              172,422
Setup after resize (SS)         +0.1 ps              -32.0 ps
Setup after the tree, before    -302.4 ps            -99.9 ps
repair (SS)
Setup after the tree (SS)       -178.6 ps, 479       -39.4 ps, 217
                                endpoints            endpoints
Hold after the tree (FF)        +4.4 ps              -4.2 ps
Setup at global route (SS)      -189.2 ps            -136.8 ps
Hold at global route (FF)       -12.7 ps             -8.0 ps
Global-route overflow           0                    0
Port registers about the mean   41.9 ps              74.3 ps
(SS)
==============================  ===================  ===================

After the tree, no path ends at a clock gate. The worst families at be0219c
(worst slack, endpoints) are::

    -38.4   17  triangle_slot[*]  -> u_primblock.entry_index[*]
    -37.1    1  clip_ready        -> prim_ready
    -35.3    3  triangle_slot[*]  -> u_primblock.entry_present[*]
    -35.2   32  apply_address[*]  -> tail_base[*]
    -33.0    1  u_reset_sync.second_stage -> u_primblock.u_stage*.macro_write_enable
    -29.8    2  read_slot[*]      -> u_vcache.clip_read[*][*]

The global-route estimate loses another 100 ps on the longest wires, led by
``triangle_slot[14]`` to ``u_primblock.entry_index[16]``, where three
``BUFx2`` repeaters take 300 ps between setup and the block writer. The flow
repairs no timing after global routing yet.

The write master's response registers had moved to the free clock, and the
tree placed them 74 ps (118 ps on placement parasitics) after the mean
register arrival, outside sign-off's window of 5% of the period for port
registers. Commit 55f4756 puts them back behind the master's gate and keeps
the gate open while any write is outstanding.

The clock tree of 55f4756 (``make cts THREADS=3``, flow of c416bee) holds the
port registers within 27.4 ps of the mean at SS and 22.6 ps at FF. Its setup
repair stopped after one round at -127.0 ps, because the rounds worked on the
worst endpoint alone, and that one (``clip_ready`` to ``prim_ready``, 440 ps
of logic after a 96 ps port wire) cannot be mended by sizing. The rest stayed
unrepaired (TNS -20.3 ns). The same repair over every failing endpoint
(``-repair_tns 100``), run from the saved tree ``7_cts_tree.odb`` with a
scratch copy of the stage's repair loop, gave:

=====  ==============  ============  ======
Round  Worst (ps)      TNS (ps)      Time
=====  ==============  ============  ======
start  -135.3          -22,441       --
1      -135.3          -297.7        342 s
3      -135.3          -164.8        480 s
5      -135.3          -162.3        557 s
=====  ==============  ============  ======

Two endpoints were left: ``prim_ready`` (-135.3 ps) and ``u_setup.vertex_hold``
(-27.0 ps), both behind the west-edge inputs. ``flow/cts.tcl`` now runs that
repair, and it stops when a round gains less than 1 ps of worst
slack and 1% of TNS. The two port paths need an RTL change.

Hold at FF after the tree of 55f4756 is +5.7 ps.

The whole flow of dff0e20 (the RTL of 55f4756 with the new repair loop and
the trunk at default width, ``make groute THREADS=6``) gave:

===========================  ==============================================
Figure                       dff0e20
===========================  ==============================================
Setup after resize (SS)      -52.1 ps
Setup after the tree (SS)    -127.0 ps, TNS -0.17 ns
Hold after the tree (FF)     +5.7 ps
Port registers (SS, FF)      27.4 ps, 22.6 ps
Setup at global route (SS)   -120.6 ps, TNS -2.9 ns
Hold at global route (FF)    -4.6 ps, TNS -0.03 ns
Global-route overflow        0
===========================  ==============================================

After the tree the worst endpoint is ``prim_data[63]`` to
``u_setup.vertex_hold`` (-127.0 ps), then ``triangle_slot[1]`` to
``u_primblock.entry_index[5]`` (-36.3 ps). Commit e2d2395 takes every input
port within three gates of ``prim_ready`` and ``vertex_hold``, and its clock
tree has not been built yet. At global route, the long wires from
``triangle_slot`` to the block writer's slot table lead (-120.6 ps).

Bench figures are unchanged at be0219c and 55f4756, and ``make xreset``
passes at be0219c. The mutation run at be0219c caught 27 of 30 over all
modules and 19 of 20 in control logic (``tb/README.rst``).

.. image:: clock_gate_enables.png

Placement after the clock tree of 55f4756 (``make picture`` on
``7_cts.odb``).
