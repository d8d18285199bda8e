Protocol models
===============

The write-combining protocol of the list writer is checked by two Murphi
models in ``model/murphi``, which Rumur explores exhaustively. The message
model, ``wc_message.m``, follows the messages between a list bank's
write-combining store, the tail table and the write master over a whole pass.
The cycle model, ``wc_cycle.m``, follows one list bank clock by clock, with
its tag pipeline, forwarding table, data macro and beat register. Both models
are written from "Tile binner interface" (Tile lists, Tail array, Where
requests meet) and "Units and internal interfaces" (List bank, Tail table,
Configuration and pass control), not from the RTL.

Running the models
------------------

Run ``model/murphi/run.sh`` from any directory. You need the Debian package
``rumur`` and a C compiler. For each model the script generates the verifier
in ``build/murphi``, compiles it with ``cc -O2 -mcx16``, runs it with two
threads and a limit of 300 s, and prints the cover counts and a PASS or FAIL
line. It then builds each fault variant of the model and checks that the
verifier stops with the expected error. The last line gives the number of
checks passed and failed, and the exit status is non-zero when any check
fails: an error, a deadlock, a cover that is never hit, a run that does not
finish within its limit, or a fault that is not caught.

``run.sh message`` or ``run.sh cycle`` runs one model, and ``--no-faults``
skips the fault variants. ``MURPHI_LIMIT`` changes the time limit and
``MURPHI_BUILD`` the output folder. Each verifier's output, with the error
trace when there is one, is in ``build/murphi/<name>.log``.

A full run takes about seven minutes, most of it spent compiling the sixteen
verifiers at 15 s to 20 s each. With ``--no-faults`` it takes about two and a
half minutes.

Reduced sizes
-------------

Both models work at the smallest size at which requests collide. There is one
bank with two write-combining entries. Tiles T0 and T1 share entry 0, so that
each evicts the other, and T2 owns entry 1. A tile's head block starts at
word ``t mod W``, where W is the number of pointer words in a block.

========================  =================  =============  ==============
Quantity                  Design             Message model  Cycle model
========================  =================  =============  ==============
Pointer words per block   7                  3              2
Head offsets o(t)         0 to 6             0, 1, 2        0, 1, 0
Appends per tile          any                4, 4, 4        3, 3, 2
Link blocks per pass      ``LIST_LINKS``     2              3
Data rows per entry       4 of two words     words only     2 of one word
Flush queue               not stated         (none)         2 flushes
Outstanding writes        64                 2              (none)
========================  =================  =============  ==============

The link budget is smaller than the fills that the appends need, so every
pass ends with a link overflow, in whichever tile runs out first. A pointer is
coded as its tile and its index in that tile's appends, so a word that lands
in the wrong list or the wrong place is seen at once.

Message model
-------------

Every component is a state machine, and every channel between two of them
holds one message. A rule takes one message or does one step. A message that
its receiver does not expect in its present state is an error, for example a
tail entry that the bank did not ask for, a tail request during the drain or
a write after the completion record.

On a miss the bank reads the new tile's tail entry and evicts the victim in
either order: the victim's words from ``open`` to ``fill - 1`` go to the beat
register, and its tail entry goes back through the same request register.
The new entry opens from the tail entry with ``open`` equal to its fill, or
for a tile without one at block t, fill o(t) and ``open`` 0. An append that
fills a block takes the next link block from the bank's counter and flushes
the full block with its link word. At pass end the bank flushes and writes
back every entry, the tail table drains into the tail array and clears
itself, and the completion record follows once every earlier write has been
acknowledged.

The model checks the following.

* Ownership: a list beat goes only to a block of the tile whose entry flushes
  it, and an append only reaches an entry that its tile owns.
* Data: every strobed word equals the word that the ideal list gives it, no
  word is written twice, and no word outside the lists is written.
* Final memory: from each tile's head block, through the link words, to the
  block and fill of its tail array entry, the words are the tile's kept
  pointers in order. The tail array count and valid bit, the link count and
  the overflow flag agree with the ideal lists. The tail table and the tags
  are empty for the next pass.
* Order: no write arrives after the completion record, and the record is
  issued only once every earlier write has been acknowledged.
* Progress: from every state the completion record can still be reached
  (Rumur's ``liveness``), and no state is stuck.

The ideal lists are built from the appends in the order in which the bank
takes them, with link blocks numbered in fill order, and do not depend on the
store, the tail table or the timing.

The model has 609,747 states and takes about 20 s. It leaves out the timing
of the bank (an append is one step), the saturation of the count, the other
three banks (a tail request may wait any number of steps, which covers the
other bank on the same macro), the primitive block writer and error
responses.

Cycle model
-----------

Each firing of the rule ``clock`` is one cycle. In every cycle the model
chooses freely whether the lane presents an append and to which tile,
whether the write channel takes the beat, and whether the tail table takes
the bank's next request. A culled triangle is a cycle without an append.

An append presents its tag read in the cycle in which the bank takes it. The
tag arrives three cycles later, and the tag and the data word are written one
cycle after that. A tag read in the cycle of a tag write returns the old tag.
The append uses the youngest of the last four results that has its entry
index, or the tag as read when none has. On a miss the bank stalls, queues the
tail read and the victim's write-back, queues the victim's flush, and opens
the entry three cycles after the tail table takes the read. A flush takes the
oldest queued flush once the beat register is empty, reads one data row per
cycle in row order, and has the whole beat three cycles after the last read.
The beat then waits for the write channel. An append to a row that a queued
or running flush has not yet read stalls.

The checks on ownership, data and final memory are those of the message
model. Covers show that every pattern of "Design review" DR1, DR6 and DR7 is
reached: T, T and T, culled, T at spacings 1 to 4, T, U, T with U sharing
T's entry at spacings 2 to 4, two misses to one tile on consecutive cycles,
two tiles filling on consecutive cycles with an append then waiting for a
fill flush, and a tile reopened in the middle of a block after the other
tile of its entry evicted it.

Every change of state either uses up an append, a flush or a tail request,
or moves a counter or a shift register toward a fixed value, so the only
cycles in the state graph are self-loops. The
verifier therefore runs with stuttering deadlock detection, which reports
any state other than the end of the pass in which no choice changes the
state, and this shows that every pass ends. Rumur's own ``liveness`` check
gives the same result but takes about ten minutes at this size, so the
script does not run it.

The model has 5,962,366 states and takes about 100 s. It leaves out the
outstanding-write limit and the completion record, which the message model
covers. The pass-end sweep reads the tags without the three-cycle latency,
since nothing else is in flight then, and the tail drain is one step.

Choices the models make
-----------------------

The documents leave the following open. The models take the choice given
here, and the RTL should do the same.

* A bank reports ``idle`` only when its tail request register is also empty,
  and the drain starts only when every bank reports ``idle`` after
  ``flush_all``.
* The write master counts a beat as outstanding from the cycle in which it
  takes it from a source, so ``outstanding_zero`` is false while its register
  holds a beat.
* A bank's tail requests are served in the order of issue. A write-back never
  waits in a register of its own that a later read can overtake.
* An entry opened from a tail entry has ``open`` equal to the tail entry's
  fill.
* An eviction or pass-end flush with ``fill`` equal to ``open`` issues no
  beat, but the tail entry is still written back.
* On a link overflow the full block is flushed without its link word, and
  the entry keeps the block with ``fill`` and ``open`` at 7. Nothing is
  flushed from it again, and an entry that opens with fill 7 drops its
  appends.
* The beat register inserts the empty markers below o(t) when it flushes a
  head block with ``open`` at 0. They are written once per pass, with the
  first flush of the head block.
* During a stall the tag pipeline holds its read data, and the forwarding
  table shifts only when the pipeline advances.
* A miss queues the tail read and then the victim's write-back, and queues
  the victim's flush before the new tile's first word is written.
* The flush queue holds two flushes. An append that would queue a flush into
  a full queue stalls, and so does a miss. Flush reads never wait for a miss.
* A flush reads rows in order and starts no earlier than the cycle after it
  is queued, so the row of the filling word is read after the word is
  written.
* The row stall is coarse: a queued flush holds every row of its entry, and
  a running flush holds the rows it has not yet read.

Faults and traces
-----------------

Each fault variant changes one choice, or takes out one fix of "Design
review", and must be caught. The traces below are the shortest ones, found
with one thread. With two threads the script may stop at another error of
the same kind first, so it accepts any error of that kind. Each trace is a
case for bench ``hazards``.

=======  =======================  =================================================================
Fault    Change                   Trace
=======  =======================  =================================================================
M1, M4   Flush strobes from       T1, T0, T1 on entry 0. T1 is evicted in the middle of its head
         word 0, or a reopened    block and reopens at fill 2. Its full-block flush also strobes
         entry keeps ``open`` 0   words 0 and 1, whose rows T1 no longer owns (DR7).
M2       ``idle`` ignores the     Pass end with the last write-back still waiting for the tail
         tail request register    macro. Config starts the drain, and the write-back reaches the
                                  tail table during the drain, so the tail array misses the tile's
                                  last block or the entry survives into the next pass (DR2).
M3       ``outstanding_zero``     The tail beat waits in the master's register with nothing
         ignores the master's     outstanding on the bus, and config issues the completion record
         register                 before that beat has been acknowledged.
M5       Full head block always   T1 (o = 1) is evicted after one pointer, which flushes the marker.
         writes its markers       T1 reopens and fills the block, and the marker is written again.
M6       Write-backs wait in      T1, T0, T1. T1's write-back waits while its tail read is served,
         their own register       so T1 reopens as a new tile and writes its second pointer over
                                  its first.
C1       No forwarding            T1, T1 on consecutive cycles. Both miss, and the second reopens
                                  T1 from the empty tail entry and rewrites its first word (DR1).
C2       Oldest match forwarded   T1, T1, T1. The third takes the first one's entry and writes
                                  the second one's word again (DR1).
C3       Forwarding window of     T1 read in the cycle of the previous T1's tag write, at spacing
         three                    4. It misses that write and reuses the word (DR1).
C4       No row stall             T1 fills its head block while the beat register still holds
                                  T0's victim beat. T1's next two appends overwrite the rows before
                                  the queued flush reads them (DR6).
C5       Forwarding table shifts  T0, T0, T0, then T2 misses and stalls the bank. T1, read before
         on stalled cycles        T0's last writes, loses them from the table and evicts T0 with
                                  its entry from before the head block filled, so the victim flush
                                  writes T0's third pointer into word 0 of the head block.
C6       Flush strobes from       T1 continues in its link block, T0 evicts it and writes row 0,
         word 0                   and T1 reopens and fills the block. The flush writes T0's
                                  pointer into T1's word 0 (DR7).
C7       Flush reads wait while   A miss queues the victim's flush, and the new tile's append
         a miss is open           waits for that flush to read its row. Deadlock.
C8       Flush reads the last     T1 (o = 1) fills its head block with its first pointer. The
         row first                flush reads that row in the cycle of the word's write and gets
                                  the old data.
=======  =======================  =================================================================
