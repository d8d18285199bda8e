Tile binner test
================

Every one of the block's 28,660 flip-flops (run 16) is a mux-D scan flop
(``SDFH``, QN output only), stitched in the layout into 16 chains. The 18 SRAM
macros are tested by a memory BIST that runs March C- at speed on ``clk``,
started and read by the chip test controller over a handshake in the
``test_clk`` domain. Every test pin is on the south edge (*Tile binner
integration*, "Outline and pins"). Figures named "run 16" are from the block's
sign-off run, recorded in *Park register through layout*, section "Run 16".

Test pins and modes
-------------------

==================  ===  =====  ===========================================================
Pin                 Dir  Width  Function
==================  ===  =====  ===========================================================
``test_mode``       in   1      Puts the test registers on ``clk`` through the test clock
                                mux, and bypasses both reset synchronisers
``scan_en``         in   1      Shift enable (SE) of every scan flop, and test enable of
                                every clock gate
``scan_in``         in   16     Chain inputs, one buffer each at the pin
``scan_out``        out  16     Chain outputs, each driven by its port buffer
``test_clk``        in   1      Clock of the 44 test registers outside test mode, 20 ns
``test_rst_n``      in   1      Reset of the test registers, active low
``bist_start``      in   1      Starts a BIST run on its rising edge (``test_clk`` domain)
``bist_select``     in   5      Groups to test, bit g for group g (``test_clk`` domain)
``bist_done``       out  5      Group finished (``test_clk`` register)
``bist_pass``       out  5      Group passed (``test_clk`` register)
==================  ===  =====  ===========================================================

``clk`` and ``rst_n`` serve the test as well. The table gives what the tester
must hold in each mode. The shift and BIST settings are the case analysis of
the sign-off modes ``shift`` and ``bist`` (``constraints/tiler.sdc``), and
the functional setting is the one that sign-off's scan entry holds
(``signoff/tiler.toml``).

================  ==========  =========  ======================  ==========================
Mode              test_mode   scan_en    ``clk``                 Other pins
================  ==========  =========  ======================  ==========================
Functional        0           0          937.5 ps                ``test_clk`` at 20 ns
Scan shift        1           1          5 ns (200 MHz)          both resets high, BIST
                                                                 pins low, ``test_clk``
                                                                 unused
Scan capture      1           0          not timed by sign-off   resets act directly
BIST at speed     0           0          937.5 ps                ``test_clk`` at 20 ns,
                                                                 both resets high
================  ==========  =========  ======================  ==========================

Test clock mux and reset bypass
-------------------------------

The 44 test registers hold the results side of the BIST handshake and the
test reset synchroniser. They are clocked by ``u_test_clock_mux``
(``rtl/tiler_clock_mux.sv``), which selects ``test_clk`` while ``test_mode``
is low and ``clk`` while it is high, so that scan shifts them with every
other flop. The kit has no 2:1 mux cell, so the mux is one ``AO22x1`` with an
inverter on the select only. It has no glitch protection. Change
``test_mode`` only while ``rst_n`` and ``test_rst_n`` are low, and while
``clk`` is low, as the bench's ``bist`` run does. Hold it steady
through a whole test.

============================  =====  ======================================================
Role                          Count  Netlist names (g = 0 to 4)
============================  =====  ======================================================
``test_rst_n`` synchroniser   2      ``u_test_reset_sync.first_stage``,
                                     ``u_test_reset_sync.second_stage``
``done`` synchronisers        10     ``u_testctl.gen_result[g].u_done_sync.stage[0]``,
                                     ``u_testctl.gen_result[g].u_done_sync.q``
``pass`` synchronisers        10     ``u_testctl.gen_result[g].u_pass_sync.stage[0]``,
                                     ``u_testctl.gen_result[g].u_pass_sync.q``
``done`` held back            10     ``u_testctl.done_history[g][0]``,
                                     ``u_testctl.done_history[g][1]``
``bist_start`` last value     1      ``u_testctl.start_last``
Results held clear            1      ``u_testctl.clearing``
``bist_done`` outputs         5      ``bist_done_reg[g]``
``bist_pass`` outputs         5      ``bist_pass_reg[g]``
============================  =====  ======================================================

The names are those of the synthesised netlist. Synthesis names the BIST
controller's own done and pass registers
``u_testctl.gen_result[g].u_done_sync.d`` and
``u_testctl.gen_result[g].u_pass_sync.d``, after the synchroniser inputs that
they drive, but they run on ``clk`` and are not test registers.

While ``test_mode`` is high, both reset synchronisers are bypassed
(``rtl/tiler_reset_sync.sv``). The internal resets then follow ``rst_n`` and
``test_rst_n`` directly, and the clock-gate enables see ``rst_n`` through
their own branch. The registers that have a reset take it synchronously, so
in capture a low reset pin resets them at the capture edge. In shift
the reset logic sits behind the scan mux and does not disturb the shift, but
the shift check held both resets high, and so must the tester.

The six ready and valid outputs of the ``clk`` domain each pass one gate
between their register and the pin, which another branch of ``rst_n`` drives
in test mode. A low ``rst_n`` holds these pins low, so hold it high in
capture to observe them. The gates lie outside the chains and never affect
the shift.

Scan chains
-----------

``flow/scan_stitch.tcl`` stitches the chains by location after global
placement, from ``scan_in[n]`` to ``scan_out[n]``, and balances them to
within one flop. The RTL ties ``scan_out`` low, so only the netlist view
(``tiler.v``) has the chains, and chip-level scan simulation must use it.

=========  ========================  ======  ==============  =======================
Chains     Ports                     Flops   Pattern at      Source
                                             ``scan_out``
=========  ========================  ======  ==============  =======================
0 to 3     ``scan_in[n]`` to         1,792   not inverted    derived from the stitch
           ``scan_out[n]``                                   rule and 28,660 flops
4 to 15    ``scan_in[n]`` to         1,791   inverted        derived the same way
           ``scan_out[n]``
All 16     every chain               1,791   as recorded     run 16, ``make
                                     to                      scan-sim``
                                     1,792
=========  ========================  ======  ==============  =======================

Every stage inverts, because the scan flops have a QN output only, so a
chain of odd length returns its pattern inverted. The chain description
gives the length and the inversion of each chain, and it is the reference.

The order follows the placement.

#. The clk flops are sorted by x and cut into 16 vertical strips, chain 0 in
   the west, like the scan pins.
#. Each chain runs up the west half of its strip and down the east half, in
   bands of eight rows (2.16 um) whose direction alternates from band to
   band.
#. The 44 test registers open the chain whose strip holds their median x,
   in nearest-neighbour order from its ``scan_in`` pin, and one lockup latch
   follows them. That strip takes fewer clk flops, so the chain keeps its
   length.
#. No chain ends, and the lockup latch is not fed, on a synchroniser stage
   other than the last.

Run 16's record does not name the chain that holds the test registers. In
the chain description it is the one chain with a lockup latch, and its first
flops are the test registers listed above (42 in run 16, 44 in the current
RTL).

In shift the test registers run on ``clk`` through the mux, which is another
branch of the tree than the one that clocks the other flops. The lockup latch
(``DLLx1``, named ``scan_chain<n>_lockup1``) sits beside the last test
register and takes that register's clock. It is transparent while the clock
is low, so the bit launched by the last test register reaches the first clk
flop half a shift period later and is taken at the next edge. The latch adds
no shift cycle, and a chain's length counts flops only.

Shift at 5 ns or slower. The shift mode of ``constraints/tiler.sdc`` times
``clk`` at 5 ns, with budgets of 2.5 ns outside the block on ``scan_in`` and
``scan_out``, counted from the mean arrival of ``clk`` at the registers
(*Tile binner integration*, "Port timing"). ``scan_en`` also opens every clock
gate, so every flop shifts. The flow builds the ``scan_en`` tree to a bound
of 2.5 ns from the pin (half a shift period), but every sign-off mode holds
``scan_en`` by case analysis, so its timing is not signed off. Change it only
while ``clk`` is quiet, at least half a shift period before the next edge.

The chain description among the views, ``tiler_scan_chains.json``, is traced
from the routed database, and its ``traced_from`` field says so. For each
chain it gives the length, whether the chain inverts, the number of lockup
latches and the flops from ``scan_in`` to ``scan_out``, by their netlist names
without escapes.

.. code-block:: json

   {"traced_from": "final.odb, the routed database, by flow/views_scan.tcl",
    "design": "tiler",
    "order": "each chain's flops from scan_in to scan_out",
    "chains": [{"name": "chain0", "scan_in": "scan_in[0]", "scan_out": "scan_out[0]",
                "length": 1792, "inverting": false, "lockup_latches": 0,
                "flops": ["inst", "..."]}]}

The first flop in a list is the one next to ``scan_in``, so the bit shifted
in first ends in the last flop of the list.

====================================  ======================  ==========================
Check                                 Result                  Source
====================================  ======================  ==========================
Pattern shifted through every chain   pass, 16 chains of      run 16, ``make scan-sim``
                                      1,791 to 1,792 flops
Routed chains match the record        pass                    run 16, ``make check-scan``
Hold in shift at FF                   +6.7 ps                 run 16, sign-off
Hold on ``bist_pass`` in shift at FF  +4.7 ps                 run 16, sign-off
====================================  ======================  ==========================

The project has made no ATPG patterns, and fault coverage was not measured
(sign-off's ``faults`` item is not applicable to this block). The macros are
not scanned. Their inputs come from wrapper registers and their outputs are
registered before any logic, so ATPG sees each macro as a black box between
scanned registers, and BIST tests it. Capture with ``test_mode`` high is
not a sign-off mode. The functional mode times the same data paths at
937.5 ps with ``test_mode`` low, which leaves out only the test registers on
``clk`` and the direct resets.

Memory BIST
-----------

Each SRAM wrapper holds its macro, the BIST input mux and a local data
generator and comparator, so only the address, the operation and one fail
bit per macro cross the block. The BIST controller (``rtl/tiler_bist.sv``)
runs every selected group at once. Each group has its own address counter
and writes and reads solid patterns (all zeros, then all ones) in the order
of March C-.

=======  =====================  =============================================  ======
Element  Operations             Direction                                      Cycles
=======  =====================  =============================================  ======
0        write 0                up                                             N
1        read 0, write 1        up                                             2N
2        read 1, write 0        up                                             2N
3        read 0, write 1        down, from the address where element 2 ended   2N
4        read 1, write 0        down                                           2N
5        read 0                 up, from the address where element 4 ended     N
=======  =====================  =============================================  ======

Every append writes one 32-bit half of a write-combining data row with the
other half masked, so group 1 goes on after element 4 with five elements of
masked writes, and its final read becomes element 10. Each read compares
both halves of the row, given below as upper and lower. Every mask bit is
tested against a write of 1 over a stored 0 (elements 5 and 9) and of 0 over
a stored 1 (elements 6 and 8), and the read that follows finds a bit that
the mask let through.

=======  ===============================================  =========  ======
Element  Operations on group 1 (upper and lower half)     Direction  Cycles
=======  ===============================================  =========  ======
5        read 0 0, write 1 to the lower half              up         2N
6        read 0 1, write 0 to the upper half              up         2N
7        read 0 1, write 1 to both halves                 up         2N
8        read 1 1, write 0 to the lower half              up         2N
9        read 1 0, write 1 to the upper half              up         2N
10       read 1 0                                         up         N
=======  ===============================================  =========  ======

Here N is the group's word count, and every operation takes one ``clk`` cycle,
so a group's march takes exactly 10 N cycles, and group 1's march and mask
test take 20 N. A wrapper compares each read at its output register and holds
a fail flag until the next start. The controller waits four cycles after the
last operation, for the last read to pass the three wrapper stages and the
fail flag, and then sets the group's done bit, with pass set when no macro of
the group failed.

=====  ===========================  =======================================  =====  ======
Group  Memory                       Macro instances (``.u_macro`` under)     Words  Select
=====  ===========================  =======================================  =====  ======
0      vertex cache                 6 ``fakeregfile_128x64``:                128    bit 0
                                    ``u_vcache.u_copy{0,1,2}_{lo,hi}``
1      write-combining data         4 ``fakeregfile_128x64``:                128    bit 1
                                    ``gen_bank[0..3].u_bank.u_data``
2      write-combining tags         4 ``fakeregfile_32x46``:                 32     bit 2
                                    ``gen_bank[0..3].u_bank.u_tag``
3      tail table                   2 ``fakeram7_2048x39``:                  2,048  bit 3
                                    ``u_tail.u_ram{0,1}``
4      primitive staging            2 ``fakeram_256x64``:                    256    bit 4
                                    ``u_primblock.u_stage{0,1}``
=====  ===========================  =======================================  =====  ======

Handshake
~~~~~~~~~

``rtl/tiler_testctl.sv`` takes ``bist_start`` and each ``bist_select`` bit
into ``clk`` through two-flop synchronisers of their own, and returns each
group's done and pass bits to ``test_clk`` the same way. The test registers
also take ``bist_start`` directly, since the tester drives it from
``test_clk``, and clear the results on its rising edge. Run BIST with
``test_mode`` and ``scan_en`` low, ``clk`` at 937.5 ps and ``test_clk`` at
20 ns, which is the ``bist`` sign-off mode. The counts below were derived from
the RTL and then simulated (see Sources of the figures).

#. Set ``bist_select`` and raise ``bist_start`` at a ``test_clk`` edge, and
   hold select steady while start is high. Select may change with start at
   the same edge.
#. The first ``test_clk`` edge that sees ``bist_start`` high clears
   ``bist_done`` and ``bist_pass``. Both stay low until the new run's
   results arrive, also while the previous run's results are still on their
   way out of the ``clk`` domain.
#. The first ``clk`` edge that sees ``bist_start`` high begins the count.
   Start's synchronised rising edge is delayed four cycles, select is taken
   at the sixth edge after the first, and every selected group makes its
   first operation 7 ``clk`` cycles after the first edge.
#. Each selected group runs its 10 N cycles (20 N for group 1), and its done
   bit is set in ``clk`` 4 cycles after its last operation.
#. ``bist_pass[g]`` shows the result at the third ``test_clk`` edge after
   that, and ``bist_done[g]`` rises at the fifth, two cycles after pass has
   settled.
#. Read ``bist_pass[g]`` once ``bist_done[g]`` is high. Both hold until the
   next start or a ``rst_n`` reset. A group that was not selected shows done
   and pass low.
#. Drop ``bist_start`` once ``bist_done`` shows, as the bench does, and keep
   it low for at least one ``test_clk`` cycle before the next start. Only a
   rising edge starts a run. A new rising edge during a run restarts every
   group with the new select (derived from the RTL, not simulated).

=====  =====  ===========  ======================  =========================
Group  Words  March        First operation to      ``bist_start`` to
              (``clk``)    done (``clk``)          ``bist_done`` (``test_clk``
                                                   cycles)
=====  =====  ===========  ======================  =========================
0      128    1,280        1,284                   65
1      128    2,560        2,564                   125
2      32     320          324                     20
3      2,048  20,480       20,484                  965
4      256    2,560        2,564                   125
All    --     --           --                      965, set by group 3
=====  =====  ===========  ======================  =========================

The last column counts from the ``test_clk`` edge that raises ``bist_start``
to the edge at which ``bist_done`` is first high, at exactly 1.0667 GHz and
50 MHz. It is the sum of up to one ``clk`` cycle to first see start, 7 cycles to
the first operation, the run's 10 N + 4 cycles (20 N + 4 for group 1), and 4
to 5 ``test_clk`` cycles back to the pin. With these frequencies the sum does
not depend on the phase of the two clocks. With other frequencies, poll
``bist_done`` instead of waiting a fixed count. The whole run of all groups
takes about 19.3 us.

Counted in ``clk`` cycles from the first edge that sees ``bist_start`` to the
first edge that sees every ``bist_done`` bit high, as the bench counts, a run
of all groups takes 20,577 to 20,598 cycles (derived), against a limit of
25,000.

==========================================  ==============  ===============================
Figure                                      Value           Source
==========================================  ==============  ===============================
All groups, ``bist_start`` to all done      20,597 cycles   run 16, bench ``bist``
All groups, the same count                  20,587 cycles   BIST unit simulation
Group 1, ``bist_start`` to its done         2,665 cycles    bench ``bist``
Every group, clean macros                   pass            run 16, bench ``bist``
Read upsets in groups 2 and 4               both fail       run 16, bench ``reset_test``
Upset on the final read of a tag macro      group 2 fails   BIST unit simulation
Write leak on bit 0 of a data macro         group 1 fails   bench ``reset_test``
Start right after a run, on another group   results low     bench ``bist``
and then on the same one                    until new done
==========================================  ==============  ===============================

While a run is in progress, ``prim_ready`` and ``vtx_ready`` are low. When the
last selected group is done, the tag and tail macros are swept to empty
(2,048 cycles) before the readies rise again, and the vertex cache contents
are lost. Start BIST only between passes, with no packet or vertex in flight,
or during the sweep that follows a reset or a BIST run (*Tile binner
interface*, "Memory BIST"). The bench always starts BIST after the readies
have risen, so a start during a sweep was not run.

In test mode the test registers run on ``clk``, so the handshake counts in
``clk`` cycles. A run of group 2 took 337 ``clk`` cycles from the first edge
that saw ``bist_start`` to the first edge that saw ``bist_done`` high in
simulation, and the bench's
``bist`` run tests group 2 this way. Only the ``bist`` mode, with
``test_mode`` low, is timed at speed.

Resets during a test
~~~~~~~~~~~~~~~~~~~~

The BIST run and the start and select synchronisers belong to the ``clk``
domain, and only the results side belongs to the test domain. Edges are
counted from the pin's change, at the clock of the domain, with the pin
changed away from a clock edge as in the simulation. A change close to an
edge can take one edge more.

==============  ================================================================
Reset alone     Effect on a run in progress
==============  ================================================================
``rst_n``       The ``clk`` registers take their reset values at the third
                ``clk`` edge. The march stops, the macros keep whatever it had
                written, and the done and pass bits clear. ``bist_done`` and
                ``bist_pass`` fall at the third ``test_clk`` edge after that.
                If ``bist_start`` is still high when ``rst_n`` rises, a new
                run starts, with select taken again and its first operation
                10 ``clk`` edges after ``rst_n`` rises. Drop ``bist_start``
                first if you do not want it. A ``rst_n`` after a finished
                run clears the results in the same way.
``test_rst_n``  The run goes on. ``bist_done`` and ``bist_pass`` fall at the
                third ``test_clk`` edge after the pin falls and stay low while
                it is low. A result held in ``clk``, or one that arrives
                meanwhile, shows again after the reset, with ``bist_pass`` at
                the fifth and ``bist_done`` at the seventh ``test_clk`` edge
                after the pin rises. ``test_rst_n`` does not touch start or select.
==============  ================================================================

Sources of the figures
----------------------

The cycle counts were derived from ``rtl/tiler_bist.sv``,
``rtl/tiler_testctl.sv``, ``rtl/tiler_reset_sync.sv`` and ``rtl/tiler.sv``.
Every count in the BIST tables above apart from group 1's, and every edge in
Resets during a test, was then confirmed by a simulation of the BIST unit
alone in Icarus Verilog 13 (``iverilog -g2012``). Its bench instantiated the
test part of ``rtl/tiler.sv`` (both reset synchronisers, the test clock mux,
the test controller, the BIST clock gate and the BIST controller) with one tag
macro's wrapper and model, and ran ``clk`` at 0.9375 ns and ``test_clk`` at 20
ns with a 3.7 ns offset, as the project's bench does. Icarus cannot read the
unpacked array parameter of ``tiler_bist.sv``, so that module was simulated
from its Yosys elaboration (``read_slang``, ``proc -noopt``), as ``make
xreset`` does. The simulation ran each group alone, all groups together, a
``rst_n`` pulse in mid-run with start held, a ``rst_n`` and a ``test_rst_n``
after a finished run, a ``test_rst_n`` in mid-run, a run in test mode, and a
run with the macro model's read upset on the final read. Every group made
exactly 5 N reads and 5 N writes. That bench is not part of the project, and
it ran before the mask test and the clear on a new start were added.

Group 1's counts with the mask test were derived, and the bench's ``bist``
run measures 2,665 ``clk`` cycles from start to its done at the pins, the
same as group 4, which has the same count. The clear on a new start is
simulated by the bench's ``bist`` run only.

The select sampling edge, the restart by a second start and the 20,577 to
20,598 cycle range were derived only. The bench figure of 20,597 cycles is
run 16's. The scan chain lengths per chain were derived from the stitch rule,
and run 16 confirmed their range.
