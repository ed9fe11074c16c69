===========================
Bunbury-XFB protocol models
===========================

A triangle that every enabled splitter has written into its partial-primitive buffer
(PPB) is committed to all enabled streams or rolled back in all of them, in one cycle,
and its beats then drain from each PPB through the write-combining entries to the AXI
write channel. Two Murphi models check this commit protocol. They are in ``models/``
and run outside CI with ``make model``, which needs the Debian package ``rumur``. The
generated verifiers are compiled with ``gcc -O2 -mcx16`` and run on four threads.

Both models start from an idle block with every pointer at zero. Each start state
enables one or both streams and gives each enabled stream either no room or room for
three or more triangles. Room is kept as 0, 1, 2 or "three or more" triangles, and
every commit may leave "three or more" as it is or lower it to 2, so one run covers
every ``SIZE`` and ``OFFSET``. Room only shrinks between register writes, so after
the first rollback every later triangle is rolled back too until software rewrites
the stream registers while the block is idle. A commit after a rollback therefore
always starts from an idle block, which is a start state of the models, and neither
model writes registers.

Message model
=============

``models/commit_messages.m`` treats the splitters, the commit unit, each PPB with its
drain, the write-combining entries, the write arbiter and the memory as processes
that exchange messages in any order and with any delay. Every receiver checks its own
state, and a message that the state does not expect stops the check with an error.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - message
     - from, to
     - expected when
     - error otherwise
   * - written
     - splitter to commit unit
     - once per triangle and enabled stream, for the triangle under decision
     - written message overrun, written message for an unexpected triangle
   * - decision
     - commit unit to splitter
     - the splitter waits for the decision on its triangle
     - decision for a splitter that is not waiting, decision message overrun
   * - read request
     - drain to PPB port
     - the slot at the drain pointer is committed
     - drain requests a slot that is not committed
   * - read
     - PPB port
     - the slot is draining and was written
     - buffer reads a slot that is not draining, or that was never written
   * - read data
     - PPB to combining entries
     - the beat joins the open entry or finds a free one
     - beat reaches the combining entries with no room
   * - AW, W
     - arbiter to memory
     - each beat is the next committed beat of its stream
     - memory write errors (see Properties)
   * - B
     - memory to arbiter
     - a burst of that stream is outstanding
     - write response with no burst outstanding

Each PPB slot has an owner: free, assembly, committed or draining. A splitter takes
three free slots for assembly when it starts a triangle, the decision turns them into
committed slots or frees them, a read request makes a committed slot draining, and
the read itself frees it. In this model the write pointer moves by three when the
splitter starts a triangle, and the read pointer follows the performed reads, so the
pointers alone give every slot's owner. Bursts take the oldest entry of a stream, hold
every beat that the entry has at the grant, and complete when both their AW and their
last W beat have been accepted.

Pipeline model
==============

``models/commit_pipeline.m`` advances the commit path by one core cycle per step.
Every register is loaded from the values of the previous cycle, and the parameters of
the step are the inputs of that cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - register, per stream
     - contents
   * - write pointer
     - counts the beats written, returns to the commit pointer on a rollback
   * - commit pointer
     - +3 on a commit, loaded at the end of the decision cycle
   * - drain pointer
     - +1 in each cycle in which a drain read wins the port
   * - PPB slots
     - triangle number and position of each written beat
   * - splitter state
     - idle, writing (beats written so far), or waiting for the decision
   * - written flag
     - the commit unit's record that the stream has written the triangle
   * - ``remaining``
     - room in triangles, updated at the end of the decision cycle (see below)
   * - ``OFFSET``
     - in beats, +3 on a commit, at the end of the decision cycle (see below)
   * - macro output
     - beat read in the previous cycle
   * - stripe register
     - beat read two cycles before, written into the combining lanes at the end of
       the cycle
   * - drain address
     - address of the next beat that reaches the combining lanes

The commit unit adds a ready flag, set at the end of the cycle in which the last
enabled stream's written flag is set, and a count of cycles since the last decision.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - input
     - meaning
   * - offer
     - the ring hands the next triangle to the splitters
   * - data, per stream
     - the splitter has its next beat (a late vertex or a vertex cache read waiting)
   * - accept, per stream
     - the combining side takes a read in this cycle; this input stands for the
       combining entries, the arbiter and the AXI channel, which the message model
       covers
   * - decay
     - a stream with room for three or more triangles drops to two at this commit

An input that cannot change the next state is held at zero, so equal successors are
generated once. The model contains only the stalls and bypasses that the
specification states:

- an assembly write wins the PPB port, and the drain read waits;
- the commit unit decides in the cycle after the last third write of the enabled
  streams, from registered state, and loads the pointers of every enabled stream at the
  end of that cycle;
- the drain reads the first beat of a committed triangle in the next cycle, from the
  loaded commit pointer;
- a splitter writes the first beat of its next triangle no earlier than the cycle
  after the decision, at the commit pointer plus the beat's position (v[k-2], v[k-1]
  and v[k] in turn, the position carrying the winding);
- a decision that comes less than three cycles after the previous one stops the
  check with an error;
- the beat of a read is in the macro output in the next cycle and in the stripe
  register in the cycle after, and neither stage can wait.

A rollback while the drain is reading is one of the reachable cases: the drain reads
in the decision cycle and in the cycles after it while the write pointer returns.

The model loads ``OFFSET`` and ``remaining`` at the end of the decision cycle. In
release 2.0 the RTL advances ``OFFSET`` by one whole 96 bytes at the end of the cycle
after the decision, together with ``TRIANGLE_COUNT``. It forms ``remaining`` from
``SIZE`` and ``OFFSET`` in two registered steps and holds it against six registered
room compares, which see a commit in the fifth cycle after its decision. The space flag
takes the compare that subtracts the commits that the compares have not yet seen, so
every decision still sees the room left by every commit before it, as in the model
(*Bunbury-XFB specification*, section Commit and rollback). No decision reads
``OFFSET`` directly, and the drain keeps its own beat address (`Decisions`_, rule 6).
The models were not changed for release 2.0 and have not been run again since. That
the decisions see the same room as in the model rests on the argument above and on the
assertion ``remaining_split``, which compares ``remaining`` with the difference taken
whole in every simulation of the RTL.

Properties
==========

Both models check the same properties.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - property
     - check
   * - ownership
     - Every write, commit, rollback and read checks the owner that it expects for
       its slot, and an invariant compares each slot's owner with the owner that the
       pointers give. The pointers stay in order (drain, commit, write) within one
       PPB of each other.
   * - data
     - A reference history records each triangle that the reference rule commits
       (every enabled stream has room) and each stream's ``OFFSET`` at that time.
       Every beat that reaches memory (message model) or the combining lanes
       (pipeline model) must be the next beat of the history for its stream, at
       ``OFFSET`` plus its position. All enabled streams walk the same history, and a
       triangle leaves it only when every enabled stream has stored it, so each
       triangle is in every enabled stream or in none. Disabled streams never move.
   * - order
     - The same check, beat by beat: each stream's beats arrive in address order,
       with no gap, no repeat and no beat of a rolled-back triangle.
   * - idle
     - When ``STATUS.IDLE`` would be set, the history is empty and no beat, burst or
       write response is in flight.
   * - deadlock
     - Rumur's deadlock check (a state from which no step changes the state), and
       the liveness property that from every reachable state the block can reach
       idle.

Sizes and runs
==============

The message model runs in two configurations and the pipeline model in two. The
smallest size at which commits and drains collide is two streams and a PPB of two
triangles (six beats). The pipeline model is also run with a PPB of seven beats,
because the RTL's 64-beat PPB is not a multiple of three and its triangles straddle
the wrap point. Times are the verifier's wall time on four threads of a 15-core
machine, without the compile of about 13 s per run.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 8 9 8 8 13 10

   * - run
     - streams
     - PPB beats
     - entries
     - bursts out
     - reads in flight
     - triangle numbers
     - states
     - time
   * - ``commit_messages``
     - 2
     - 6
     - 1
     - 2
     - 2
     - 2
     - 4,138,088
     - 136 s
   * - ``commit_messages_one_stream``
     - 1
     - 6
     - 2
     - 2
     - 3
     - 2
     - 349,278
     - 5 s
   * - ``commit_pipeline``
     - 2
     - 6
     -
     -
     - 2
     - 4
     - 127,160
     - 12 s
   * - ``commit_pipeline_seven``
     - 2
     - 7
     -
     -
     - 2
     - 4
     - 1,445,048
     - 152 s

Two cuts were needed to stay within five minutes. The message model with two streams
and two entries per stream had not finished after 15 minutes, even with one burst
outstanding and without the liveness check, so the two-stream run has one entry per
stream, and the default of two entries, with three reads in flight, is checked at one
stream. With one entry the drain credit allows one beat in flight, so deep drains at
two streams are covered by the pipeline model only. The pipeline model with the
combining entries and the AXI channel in it had not finished at two streams after
15 minutes (11.6 million states), so those are replaced by the accept input and left
to the message model.

What the models leave out
-------------------------

- four streams (two are modeled), the 64-beat PPB (six and seven beats), eight
  bursts outstanding (two), and a ring deeper than one triangle;
- the patch tracker, strips, joins, restarts and link errors: a triangle is a number
  and three beats, kept modulo 2 in the message model and modulo 4 in the pipeline
  model, with addresses kept modulo 12 beats;
- the vertex caches and the trailing pair, whose delays are the data input;
- register accesses, ``OVERFLOW_COUNT``, ``TRIANGLE_COUNT``, BRESP values, resets and
  memory BIST;
- in the message model, cycles: round robin, back-to-back bursts and the response
  bound are not represented, and any order of grants and responses is allowed,
  which includes the round robin order;
- rate and latency, which the testbench measures.

Decisions
=========

The models fix the following rules, which the specification states:

1. A PPB slot is free for assembly only after its read has been performed. In the RTL
   the drain pointer advances only in a cycle in which the read wins the port, so the
   room check can use the drain pointer.
2. A read's beat cannot wait after the read. The macro output holds only until the
   next access of the macro (in the simulation model a write returns the old contents
   of its word), so the drain takes its room in the combining entries before it
   reads.
3. Drain credit. Let n be the number of beats that are not yet in an entry once the
   read is issued (the beats in the macro output and in the stripe register, and the
   new one), a the address of the oldest of them, and F the number of free entries
   of the stream. The beats start s entries: one for the oldest unless it continues
   an open (ungranted) entry of the same line, and one for each later beat at a line
   start. A read is issued only if s, plus one when some beat would join an entry and
   none of the stream's entries is in a burst, is at most F. The extra entry covers a
   grant that closes the entry a beat was going to join. Only one such closure can
   happen while the beats are in flight, because the next grant of the stream needs
   the bus, and the bus is free only after that burst has ended and freed its entry.
   Simpler counts overrun (findings 2 and 3). With one entry per stream the rule lets
   one beat be in flight at a time.
4. A burst is granted only when the previous burst's AW has been accepted, at the
   latest in the cycle of the grant, because AW and the first W beat of a burst are
   issued together.
5. ``STATUS.IDLE`` also requires that no drain read is in flight (finding 1). The
   ring being empty and the write pointer being equal to the drain pointer cover a
   triangle in assembly or waiting for its decision.
6. The drain keeps its own beat address per stream, loaded from ``OFFSET`` while the
   block is idle and advanced by one beat per read. Both models check that it equals
   ``OFFSET`` at commit plus the beat's position.
7. The decision loads all enabled streams in one step. Disabled streams and their
   ``remaining`` take no part.

Findings
========

Each counterexample below is a test for the ``commit`` or ``registers`` bench run. The
model traces are given as steps, and the stimulus as the testbench can apply it.

1. ``STATUS.IDLE`` as first specified (no vertex partly received, ring empty, every
   PPB and write-combining entry drained, no write response outstanding) is set
   while beats are between the PPB and the combining entries. Message model, one
   stream with room: a triangle commits, its beat 0 is read, placed, granted, written
   (AW and W) and its response returns, beat 1 follows the same way, then beat 2 is
   read, and the response of beat 1 returns. The PPB pointers are equal, no entry
   holds a beat and no burst is outstanding, but beat 2 has not reached an entry.
   Pipeline model: a triangle is offered in cycle 1, written in cycles 2 to 4 and
   committed in cycle 5, and the drain reads in cycles 6, 7 and 8, so from cycle 9
   the pointers are equal while two beats are in the macro output and the stripe
   register. With the latency table of the specification the window opens in the
   RTL as follows. One stream is enabled with room for one triangle. A strip of four
   one-beat vertices is sent, the fourth five cycles after the third. Triangle A
   commits in cycle 6 (cycle 0 being the third vertex) and its beat 0 is read in
   cycle 7. Triangle B's writes in cycles 8 to 10 hold back A's beats 1 and 2, B is
   rolled back in cycle 11, and A's beats 1 and 2 are read in cycles 11 and 12. The
   memory answers beat 0's burst in cycle 12, the cycle after its W handshake, so in
   cycle 13 only the drain pipe holds beats. The bench sweeps the fourth vertex's
   delay over 0 to 8 cycles and the response delay over 1 to 3 cycles, and writes a
   stream register in that window. The write must end with ERROR, and
   ``STATUS.IDLE`` must read 0 until the response of A's third beat. Fixed by
   decision 5.
2. Counting the open entry's room to its line end, plus four beats for each free
   entry, overruns. Message model, one stream, two entries: two triangles commit,
   the beats at addresses 0 to 2 collect in one open entry, and the drain reads the
   beats at addresses 3 and 4 (room 1 + 4). The arbiter then grants the open entry,
   which closes it, the beat at address 3 takes the second entry for the last beat
   of the line, and the beat at address 4 starts a new line with no entry left.
3. Counting the free entries only, from the next beat's position in its line,
   overruns too. Message model, one stream, two entries, three reads in flight: both
   entries are free and the beats in flight are at line positions 2, 3 and 0 (room
   2 + 4). The first beat opens an entry that the arbiter grants at once, the second
   opens the other entry, and the third starts a new line with none left. In the RTL
   the case needs the second beat to arrive after the first entry's grant (a PPB
   write between the reads) and the W channel to hold the first burst. The bench
   case for findings 2 and 3 is a ``backpressure`` run at one stream with vertices
   arriving every cycle, so that PPB writes fall between drain reads, and ``wready``
   stalls that start right after a one-beat burst is granted, with every written
   beat compared with the reference model. A triangle is three beats and a line
   four, so triangles start at every line position in turn. Both findings are fixed
   by decision 3, and ``tests/cases/model_line_room.patch`` keeps the rule of
   finding 3 as a bad input.
4. The shortest interval between two decisions is four cycles, as the specification
   derives (section Commit and rollback), so the required three cycles hold with one
   to spare. The pipeline model checks three, passes with the bound set to four
   (153,496 states) and fails at five on one stream: a triangle is offered in cycle 1
   and written in cycles 2 to 4, the decision in cycle 5 also takes the next offer,
   and the next triangle is written in cycles 6 to 8 and decided in cycle 9. The
   ``commit``
   bench run sends back-to-back triangles with data ready every cycle at two or more
   streams, checks that no decision follows another within four cycles, and includes
   a rollback followed by a commit after the stream registers are rewritten.

Bad inputs
==========

``make model-faults`` applies each patch in ``tests/cases/`` to a copy of its model
and passes only if the checker stops on the named error. It runs on one thread, so
the search order, and with it the first error found, is the same on every run.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - patch
     - fault
     - error
   * - ``model_early_start``
     - message model: a splitter starts its next triangle before the decision on the
       previous one; a rollback frees the next triangle's slots
     - splitter writes a slot that assembly does not own
   * - ``model_idle_in_flight``
     - message model: ``STATUS.IDLE`` without the drain pipe (finding 1)
     - invariant "idle means every committed beat is in memory" failed
   * - ``model_line_room``
     - message model at one stream and two entries: the drain credit of finding 3
     - beat reaches the combining entries with no room
   * - ``model_early_drain``
     - pipeline model: the drain reads up to the write pointer, before the commit
     - drain reads a slot that is not committed
   * - ``model_decision_cycle_write``
     - pipeline model: a splitter writes its next triangle in the decision cycle, at
       the old commit pointer
     - splitter starts on a slot that is not free
   * - ``model_stream_commit``
     - pipeline model: each stream commits on its own room
     - beat drained with no committed triangle
   * - ``model_line_wait``
     - pipeline model: the drain waits for four committed beats, as if filling a line
     - liveness property "the block can always drain to idle" violated

Running
=======

``make model`` runs the four configurations and fails if a checker finds an error, if
a run gives no verdict within five minutes, or if ``rumur`` or ``gcc`` is missing. It
installs nothing. The generated C, the verifiers and their logs are under
``build/model/``, one log per run with the trace of any error. A single run is
``sh models/run_model.sh --name NAME --model FILE``, with ``--set CONSTANT=VALUE`` for
another size, ``--patch FILE`` for a bad input and ``--expect ERROR`` to require an
error.
