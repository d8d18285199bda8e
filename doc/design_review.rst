Design review
=============

The plan was reviewed against the requirements before design work, and again
later for the cases listed after DR12. Each row gives a case that fails on the
plan as first written, its severity, what was changed, and the test or run
that covers it. Bench runs are named as in ``tb/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Tag read three edges before its write. T, U, T (or T, culled, T) in one bank lets the second T read the old fill. Two misses to one tile on consecutive cycles both flush the victim.
     - serious
     - Each append compares with every append between its tag read and write and takes the youngest match's whole entry. A miss stalls the bank until its tail entry returns.
     - Bench ``hazards`` (spacings 1 to 4, T-U-T, T-culled-T, double miss). Murphi cycle model of the bank.
   * - DR2
     - Stale or random tail and tag entries read as live: a pass parity aliases every second pass, and power-up, BIST and a mid-pass reset leave entries that look current.
     - serious
     - The tail drain writes each entry back empty. Tags and tails are swept to empty after every ``clk`` reset and BIST run before the ready outputs rise.
     - Bench ``passes`` (tile left out of the middle pass), ``reset_clk``, ``bist`` (pass after BIST). The same runs on the synthesised and final netlists (sign-off's ``gatesim``) passed, 22 of 22, in the first sign-off run (``runs/first_signoff.rst``, run 1).
   * - DR3
     - A 64-beat staging burst holds the write channel for 256 clocks and starves list flushes.
     - serious
     - Every source holds whole beats before it asks. Bursts are single beats. 64 writes may be outstanding.
     - Bench ``workload`` at full rate, ``backpressure`` with long response latency. Their gate-level runs on the synthesised and final netlists passed in the first sign-off run (``gatesim``, ``runs/first_signoff.rst``, run 1).
   * - DR4
     - 16-byte records fill the one-word staging port exactly, and rewrites at block close push the vertex rate past two clocks.
     - serious
     - 12-byte records. A block is 192 words, and up to 32 rewrites per block keep the rate.
     - Bench ``workload`` vertex and triangle figures.
   * - DR5
     - Packets overtake a clipped triangle (pass end, viewport change, later triangles), and holding the next packet deadlocks.
     - serious
     - Packets behind a clipped triangle are held and the clipper's pieces overtake them.
     - Bench ``clip``.
   * - DR6
     - A full block is overwritten before its flush read when two tiles of one bank fill on consecutive clocks.
     - serious
     - An append to a row that a pending flush has not yet read stalls.
     - Bench ``hazards`` (two tiles filling back to back). Murphi cycle model.
   * - DR7
     - A reopened tile's flush overwrites its earlier words with another tile's data.
     - serious
     - The tag records the fill at open, and a flush writes strobes from that word only.
     - Bench ``hazards`` (evict and reopen). Murphi message model.
   * - DR8
     - A ``clk`` reset alone breaks the AXI link and the slot state.
     - serious
     - ``rst_n`` is shared with the L2 port and the front end, as the specification states.
     - Bench ``reset_clk``, and ``reset_test`` (``test_rst_n`` alone, with no ``clk`` reset between two BIST runs). Their gate-level runs on the synthesised and final netlists passed in the first sign-off run (``gatesim``, ``runs/first_signoff.rst``, run 1).
   * - DR9
     - ``prim_ready`` cannot depend on ``prim_data`` in 160 ps, and one pending bit per slot reads a recycled slot with the wrong vertex.
     - serious
     - ``prim_ready`` is a register. Triangles record per-slot accept counts and read when the write count reaches them.
     - Bench ``hazards`` (slot recycled at four cycles). Timing of the prim port: ``prim_ready`` is a register; in sign-off's timing of the routed block (run 2 of ``runs/first_signoff.rst``, func at SS) its D input has +161.5 ps of setup slack and ``u_setup.vertex_hold`` +65.0 ps, against -135.3 ps after the clock tree of 55f4756 (``runs/clock_gate_enables.rst``).
   * - DR10
     - Four tiles per clock cannot hold over fresh tiles: one beat per victim and two tail accesses per miss bound the rate near one.
     - serious
     - None within the required memories and one write channel. Both rates are measured.
     - Bench ``workload``, open-tile and fresh-tile figures.
   * - DR11
     - A low first cell count would pick eight lanes and 26 macros.
     - minor
     - ``LANES`` stays 4 and the planned size is corrected instead.
     - First synthesis run record.
   * - DR12
     - Ten north-edge macros in one row overflow the 152 um edge.
     - minor
     - Each tag macro is stacked below its data macro.
     - Floorplan run record and the floorplan check in CI (every run since, last at 55f4756). ``make check-routed`` passed the floorplan rules on the routed block of run 2 (``runs/first_signoff.rst``).
   * - DR13
     - A cache slot recycled while its old mapping is still in the block writer's slot table returns the old vertex, even when the entry is cleared when the new vertex is written.
     - serious
     - The cache marks the first read of each new vertex. Every triangle, binned or not, carries the marks in order to the block writer, which ends the mapping.
     - Bench ``hazards`` (a slot recycled while its last reader waits in setup behind a 64x64-tile triangle, then recycled with culled, clipped and rejected first readers, one culled reader with a triangle before the binned one).
   * - DR14
     - A packet already presented behind a clipped triangle fills a hold queue of four, and the pieces cannot pass it.
     - serious
     - The post-read queue keeps room for every accepted packet plus the one presented, and pieces bypass the held packets.
     - Bench ``clip`` (a clipped triangle that waits for a vertex in the vertex stage, with six packets accepted behind it and one more presented as ``clip_valid`` rises, once with the queue's head free and once behind a large triangle that fills the post-read queue). The run fails when its case no longer reaches that timing.
   * - DR15
     - Vertices sent after an accepted viewport write use the old viewport, and at full rate the write is never applied. A vertex already presented behind such a write when a clip begins is accepted during the clip with the old state.
     - serious
     - ``vtx_ready`` is held low from the cycle after a vertex-state write is accepted until it is applied. A vertex presented behind the write when a clip begins is accepted as the clip begins and runs through the vertex stage at once on a copy of the state that every write accepted before the clip gives, so that no packet waits for the writes to be applied.
     - Bench ``config`` (a viewport write accepted with seven vertices in the vertex stage, and the next vertex presented in the following cycle). Bench ``clip`` (a vertex presented in the cycle after a viewport write's acceptance and still waiting when ``clip_valid`` rises for the clipped triangle ahead of the write, and a reader of such a vertex accepted between the answers to two clipped triangles ahead of the write). Bench ``hazards`` (a slot recycled behind the readers of such a vertex while the depth write ahead of it waits). The runs fail when their cases no longer reach that timing.
   * - DR16
     - The three-edge test passes tiles outside the triangle's box and outside the grid.
     - serious
     - Each lane also requires its tile inside the box clamped to the grid.
     - Model self-test, bench ``large`` (the triangle (2,4) (30,16) (2,28) in pixels, and triangles over column 5 and row 3 of a 5x3 grid).
   * - DR17
     - Tiles that fill in step stall the banks, so large triangles bin at about 3.2 tiles per clock.
     - serious
     - Each head block starts at a word offset that varies over the walk order, with empty markers in the skipped words.
     - Bench ``workload`` phases 7 and 8 (triangles that each cover all 32 tiles of an 8x4 grid from empty lists), which fail below four tiles per clock, and the large-triangle figure.
   * - DR18
     - BIST select and pass can arrive one cycle later than start and done through their own synchronisers.
     - serious
     - Select is sampled four ``clk`` cycles after start's synchronised edge. Done rises two ``test_clk`` cycles after pass has settled.
     - Bench ``bist`` (select bits 1, 2 and 4 changing one ``clk`` cycle after start, and pass bits 0, 2 and 3 seen one ``test_clk`` cycle late). Crossing check in sign-off.
