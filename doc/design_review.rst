Design review
=============

The plan was reviewed against the requirements before design work, and again
later for the cases listed after DR12. Each row gives a case that fails on the
plan as first written, its severity, what was changed, and the test or run
that covers it. Bench runs are named as in ``tb/README.rst``.

=====  =============================================  ========  ===============================================  ====================================
ID     Failing case                                   Severity  Fix                                              Covered by
=====  =============================================  ========  ===============================================  ====================================
DR1    Tag read three edges before its write. T, U,   serious   Each append compares with every append between   Bench ``hazards`` (spacings 1 to 4,
       T (or T, culled, T) in one bank lets the                 its tag read and write and takes the youngest    T-U-T, T-culled-T, double miss).
       second T read the old fill. Two misses to one            match's whole entry. A miss stalls the bank      Murphi cycle model of the bank.
       tile on consecutive cycles both flush the                until its tail entry returns.
       victim.
DR2    Stale or random tail and tag entries read as   serious   The tail drain writes each entry back empty.     Bench ``passes`` (tile left out of
       live: a pass parity aliases every second pass,           Tags and tails are swept to empty after every    the middle pass), ``reset_clk``,
       and power-up, BIST and a mid-pass reset leave            ``clk`` reset and BIST run before the ready      ``bist`` (pass after BIST).
       entries that look current.                               outputs rise.
DR3    A 64-beat staging burst holds the write        serious   Every source holds whole beats before it asks.   Bench ``workload`` at full rate,
       channel for 256 clocks and starves list                  Bursts are single beats. 64 writes may be        ``backpressure`` with long response
       flushes.                                                 outstanding.                                     latency.
DR4    16-byte records fill the one-word staging      serious   12-byte records. A block is 192 words, and up    Bench ``workload`` vertex and
       port exactly, and rewrites at block close                to 32 rewrites per block keep the rate.          triangle figures.
       push the vertex rate past two clocks.
DR5    Packets overtake a clipped triangle (pass      serious   Packets behind a clipped triangle are held and   Bench ``clip``.
       end, viewport change, later triangles), and              the clipper's pieces overtake them.
       holding the next packet deadlocks.
DR6    A full block is overwritten before its flush   serious   An append to a row that a pending flush has      Bench ``hazards`` (two tiles filling
       read when two tiles of one bank fill on                  not yet read stalls.                             back to back). Murphi cycle model.
       consecutive clocks.
DR7    A reopened tile's flush overwrites its         serious   The tag records the fill at open, and a flush    Bench ``hazards`` (evict and reopen).
       earlier words with another tile's data.                  writes strobes from that word only.              Murphi message model.
DR8    A ``clk`` reset alone breaks the AXI link and  serious   ``rst_n`` is shared with the L2 port and the     Bench ``reset_clk``.
       the slot state.                                          front end, as the specification states.
DR9    ``prim_ready`` cannot depend on ``prim_data``  serious   ``prim_ready`` is a register. Triangles record   Bench ``hazards`` (slot recycled at
       in 160 ps, and one pending bit per slot reads            per-slot accept counts and read when the write   four cycles). Placed timing of the
       a recycled slot with the wrong vertex.                   count reaches them.                              prim port.
DR10   Four tiles per clock cannot hold over fresh    serious   None within the required memories and one        Bench ``workload``, open-tile and
       tiles: one beat per victim and two tail                  write channel. Both rates are measured.          fresh-tile figures.
       accesses per miss bound the rate near one.
DR11   A low first cell count would pick eight        minor     ``LANES`` stays 4 and the planned size is        First synthesis run record.
       lanes and 26 macros.                                     corrected instead.
DR12   Ten north-edge macros in one row overflow the  minor     Each tag macro is stacked below its data         Floorplan run record and the
       152 um edge.                                             macro.                                           floorplan check in CI.
DR13   A cache slot recycled while its old mapping    serious   The cache marks the first read of each new       Bench ``hazards`` (slot recycled
       is still in the block writer's slot table                vertex. Every triangle, binned or not, carries   behind a full-grid triangle).
       returns the old vertex, even when the entry is           the marks in order to the block writer, which
       cleared when the new vertex is written.                  ends the mapping.
DR14   A packet already presented behind a clipped    serious   The post-read queue keeps room for every         Bench ``clip`` (vertex in flight,
       triangle fills a hold queue of four, and the             accepted packet plus the one presented, and      packets presented behind).
       pieces cannot pass it.                                   pieces bypass the held packets.
DR15   Vertices sent after an accepted viewport       serious   ``vtx_ready`` is held low from the cycle after   Bench ``config`` (vertices at full
       write use the old viewport, and at full rate             a vertex-state write is accepted until it is     rate behind a viewport write).
       the write is never applied.                              applied.
DR16   The three-edge test passes tiles outside the   serious   Each lane also requires its tile inside the      Model self-test, bench ``large``.
       triangle's box and outside the grid.                     box clamped to the grid.
DR17   Tiles that fill in step stall the banks, so    serious   Each head block starts at a word offset that     Bench ``workload`` large-triangle
       large triangles bin at about 3.2 tiles per               varies over the walk order, with empty markers   figure.
       clock.                                                   in the skipped words.
DR18   BIST select and pass can arrive one cycle      serious   Select is sampled four ``clk`` cycles after      Bench ``bist``. Crossing check in
       later than start and done through their own              start's synchronised edge. Done rises two        sign-off.
       synchronisers.                                           ``test_clk`` cycles after pass has settled.
=====  =============================================  ========  ===============================================  ====================================
