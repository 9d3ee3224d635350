Basketry-SKA slice models
=========================

We check the key-cache slice with two Murphi models under rumur before the
in-flight frame table RTL is trusted. ``ska_messages`` follows requests,
in-flight entries and key region commands as messages, one op decision at a
time. ``ska_pipeline`` runs the slice pipeline cycle by cycle with its
forwarding, the IFT lookup and decision, scrub and the spare copy. Both are
kept at the smallest size in which requests collide on one set, and each is
run at two or three sizes because a single size that reaches every rule does
not finish in five minutes.

Message model
-------------

The model holds the front end (one queue place, request credits, the range
set barrier and a reserve for line sets), one slice (request register, op
arbiter, tag and data words of one set, victim pointer, IFT entries with
ordered parked lists, fill and write-back buffers, command register) and the
key region port (command credits, issued commands, DRAM contents). Each op is
split into its cycle 7 lookup and its cycle 8 decision, and credits, command
issue and acknowledge, and fills may come between the two. Other ops cannot,
because the next op looks up after the previous one has decided.

- Command credits are returned whenever the port chooses, after the command
  they paid for has been performed, so they can be withheld for any time.
- The port performs commands to one line in issue order and commands to
  different lines in any order. A fill reads DRAM when it is returned.
- A message that its entry does not expect (a fill for an entry not in
  FILL_WAIT, an acknowledge with no command, a fill write without a ready
  entry, a replay of an entry not in REPLAY) is an assertion failure.
- The environment can stop sending requests at any point and resume once all
  are answered. With requests stopped, a state with work outstanding and no
  rule enabled is a deadlock.

Keys are one bit: a store writes 1, a set key writes 0, a line set writes 1
and a fetch returns the key unchanged. Every response is checked against a
reference that applies the ops to each frame in acceptance order, and each
request carries the number of older unanswered ops to its line, which must be
zero when it is answered.

.. list-table:: Message model checks
   :header-rows: 1

   * - check
     - kind
   * - at most one entry per line
     - invariant
   * - a reserved way has one owner and holds only that line or nothing
     - invariant
   * - a line is in at most one way, a fill entry reserves its way
     - invariant
   * - no reserved way is chosen as a victim, a victim line owns no entry
     - assertion
   * - response key equals the reference, responses to a frame in order
     - assertion
   * - newest copy of every line (cache, write-back buffer, port, DRAM) equals
       the reference, a clean line equals the copy below it
     - invariant
   * - no second fill of a line in flight, IFT and parked slots never run out
     - assertion
   * - every accepted request is eventually answered (from every state a state
       with nothing outstanding is reachable)
     - liveness
   * - no state without progress while requests are outstanding
     - deadlock (stuck)

.. list-table:: Message model sizes
   :header-rows: 1

   * - run
     - lines, ways
     - request credits
     - range sets
     - reaches
   * - ska_messages
     - 2, 1
     - 1
     - yes
     - waits with all ways reserved, line sets parked behind requests and
       behind write-backs, the barrier
   * - ska_messages_order
     - 2, 1
     - 2
     - no
     - two requests parked in order on one entry
   * - ska_messages_wb
     - 3, 1
     - 1
     - no
     - a dirty victim that finds the write-back buffer taken

All runs use one write-back buffer, one fill buffer, two command credits and
one entry a line. A range set writes 16 lines that fall in four sets of each
slice, so one set sees exactly one line set of a range, and the model gives a
range set one line set to a line it chooses.

Pipeline model
--------------

The model holds one set of two ways and three lines, the tag word and two
data words in local macros and in the spare, nine pipeline stages (cycles 3 to
11), the three-entry write history, a small IFT (one entry a line with its
state, reserved way, list length and one write-back buffer) and a victim
pointer. One rule is one cycle. Slots fall in every other cycle, and in a
slot the arbiter takes a ready fill write, else a replaying head, else a
request, a scrub of either way, the copy op or nothing. Fills and write-back
acknowledges come between any two cycles. The forwarding is built as the plan
states it and nothing more.

- Tag word in cycle 7 from the newest history entry, or the macro read, with
  the tag change of the op two slots ahead (its cycle 8 registers) applied.
- Data word in cycle 8 from the cycle 9 register of the op two slots ahead,
  else the newest history entry with the same way, else the macro read.
- The history takes one entry per slot at the local write, empty for an idle
  slot.
- Local macros are read in cycle 3 and written in cycle 10, the spare is read
  in cycle 4 and written in cycle 11, and the map is latched in cycle 3.
- A miss invalidates its victim in its own tag write. A dirty victim's data
  word goes to the write-back buffer.

A shadow tag word and shadow data words are updated at each cycle 8 decision.
Every op's tag view must equal the shadow in cycle 7 and its data view in
cycle 8, a hit must return the reference key of its line, a written-back or
dropped victim must hold the reference or the DRAM key, and a drained pipeline
must leave the shadow words in whichever macro is read (the spare once it is
mapped). Keys are two bits (R and C), so a lost R or C shows as a wrong view
or reference. Before the copy the spare holds values no op can write.

Each run offers a fixed number of requests and scrubs. Fill writes, replays
and the copy op are not counted. Runs start with no way filled, one or both
ways filled, and way 0 clean or dirty, so that the review cases need few ops.
The spare command comes before the second request or scrub and can name the
tag macro or data way 0. The copy may be declared complete, and the macro
mapped, as early as the copy op's cycle 8.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - run
     - requests and scrubs
     - spare
   * - ska_pipeline
     - 3
     - yes
   * - ska_pipeline_deep
     - 4
     - no

Cover properties confirm that each run reaches the review cases: a fill write
two slots ahead of a hit in the other way, a scrub two slots ahead of a store,
a request that meets the write-back of its line, a dirty victim written back,
a mapped op reading the spare and a mirrored write landing after the copy.
The cases with an idle slot between a store and a fetch, and with a store that
dirties a clean line two slots before a miss picks it, lie within three ops
from the filled start states.

Results
-------

The runs were made with ``make -f model/model.mk model`` (rumur
v2025.02.02, four threads). The times are those rumur reports, including the
liveness pass of the message model. The whole target takes about four
minutes.

.. list-table:: Runs
   :header-rows: 1

   * - run
     - states
     - time
     - result
   * - ska_messages
     - 2,360,356
     - 39 s
     - pass
   * - ska_messages_order
     - 1,277,016
     - 25 s
     - pass
   * - ska_messages_wb
     - 1,170,132
     - 32 s
     - pass
   * - ska_pipeline
     - 14,694,578
     - 85 s
     - pass
   * - ska_pipeline_deep
     - 5,569,413
     - 29 s
     - pass

The passes are with the three decisions below in place. Each was found as a
counterexample against the behaviour as specified, and each trace should
become a bench case.

Acknowledge between lookup and decision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The IFT section says every list change happens in cycle 8, but an entry
leaving WB_CMD with an empty list is freed by the command acknowledge, which
can fall between an op's lookup and its decision. Trace, with lines A and B
in a one-way set:

1. A range set writes B, which is installed dirty with no entry.
2. A fetch to A is accepted, then a range set to B. The fetch misses and
   takes B as a dirty victim, so B gets a WB_CMD entry and A a FILL_CMD entry.
3. The line set to B is looked up in cycle 7 and matches B's entry.
4. B's write-back gets a credit, is issued and is acknowledged. B's list is
   empty, so the entry is freed.
5. The line set decides in cycle 8 and parks on the freed entry. It is never
   replayed and the range set never answers.

Decision: the cycle 8 decision parks an op only if the matched entry is still
valid for its line. Otherwise the op decides as if nothing had matched, so it
misses and fills the line again behind the write-back it follows at the port.

Wake-up between lookup and decision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A WAIT entry leaves when an entry completes or a write-back buffer frees. If
that happens after an op's lookup saw no free buffer, the op still decides
WAIT and nothing wakes it. Trace, with the first decision in place:

1. Range sets write B and then A. A's line set evicts the dirty B, so B's
   WB_CMD entry holds the only write-back buffer and A is installed dirty.
2. A fetch to B is accepted and requests stop. Its lookup matches B's entry
   and sees no free write-back buffer.
3. The write-back is issued and acknowledged. The buffer frees and B's entry
   is freed, with no entry in WAIT to wake.
4. The fetch decides. Its entry is gone, so it misses, finds the dirty victim
   A with no free buffer (from its lookup) and goes to WAIT.
5. Nothing else is in flight, so the slice deadlocks.

Decision: a wake-up that comes between an op's lookup and its decision also
applies to the entry the op puts in WAIT, which goes to REPLAY instead.

Remap right after the last copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A copy op writes only the spare, in cycle 11. If it has no history entry and
the macro is mapped as soon as the copy decides, an op in the slot three
after the copy reads the spare in its cycle 4, one cycle before the copy's
spare write lands, and no forwarding source holds the word. The op takes the
unwritten spare word. With the response in cycle 9 and the completions
counted in the top, the margin in the present timing is about one cycle, and
no rule states it.

Decision: a copy op enters the write history with the word it writes, like
any other op. The switch to mapped then needs no drain for any latency, which
is what the Spare copy and remap section claims. The model keeps the
earliest switch to check this.

What the models leave out
-------------------------

- Uncorrectable errors. Correctable errors are abstracted, so scrub rewrites
  the word it read.
- More than one set. Forwarding is never checked for a history entry of
  another set, and the range set's other line sets are not modelled.
- Four ways. The message model has one way, so victim choice is trivial
  there, and the pipeline model has two.
- The IFT sizing argument. With one entry per line the table cannot fill, so
  the entry count and the parked slots are not exercised.
- Access checks, protection status, reserved ops, the response merge and its
  reservations, the queue's two-free-places rule, other slices and resets.
  Responses are taken at the decision.
- In the message model the command register hold, the arbiter skip after an
  acknowledge, and the credit limit of 31 (two are modelled).
- In the pipeline model set key and line sets, and more than three requests
  and scrubs with the spare (four without). A spare for data way 1 is taken
  as alike to data way 0.

The models also differ from the design in three places:

- Both models mark a line dirty only when an op changes its key (a line set
  always does). The design marks it on every allowed fetch or store, set key
  and line set. A line that the design holds dirty can therefore be clean in
  the models, and the extra write-backs, with the buffers they hold and the
  waits they cause, are not explored.
- The pipeline model writes the tag word for every op but a copy, a parked
  op included. The design writes it only for the ops that the interface
  lists (Basketry-SKA interface, Uncorrectable errors). Since the model has
  no correctable errors, its extra writes repeat the word already held, but
  in mirror mode they also refresh the spare's tag word more often than the
  design does.
- The pipeline model's scrub writes the data word back only for a valid way.
  The design writes a corrected data word back for any way (Basketry-SKA
  interface, Scrub).

Where the specification is silent
---------------------------------

We assumed the following, and each point should be settled in the
specification.

- A line set that misses with no free way, or with a dirty victim and no free
  write-back buffer, gets a WAIT entry. The interface note says it installs
  with no entry, but the line set reserve of request credits implies it can
  hold one.
- "Any entry completes" is taken as an entry being freed.
- The victim pointer advances by one from its old value, not from the way
  chosen.
- With several fills ready or several entries replaying, the arbiter may take
  any of them.
- Command credits come back only after the command they paid for has been
  performed.
