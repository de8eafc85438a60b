.. ----------------------------------------------------------------------------
.. protocol_models.rst : Murphi models of the slice context protocol
.. ----------------------------------------------------------------------------

============================
Protocol Models of the Slice
============================

1. Design
---------

Two Murphi models check the context protocol of one slice before the
descriptor pipeline's RTL is written. The message model
(``model/context_protocol.m``) treats each unit of the slice as a state
machine that exchanges messages, and it makes every message that arrives in a
state which does not expect it an error. The pipeline model
(``model/slice_pipeline.m``) steps the slice cycle by cycle through the
descriptor pipeline S0 to S3, the walker with its progress record, the page
writer with its open page and the per-bank free lists. Both models are run at
the smallest size at which requests to one context collide.

``make model`` builds each model with Rumur 2025.02.02 (Debian package
``rumur``), compiles the generated C with ``cc -O2 -mcx16 -pthread``, runs it
with four threads and writes the logs to ``build/model/``. The target fails
when a property fails, when the state space cannot be searched, or when a
model has no result within 300 s. It is not part of CI. The rules are in
``model/model.mk``.

Every rule of the specification that a counterexample led to has a switch in
its model. ``make model-counterexamples`` turns each switch off in a copy of
the model, runs it, and fails if the counterexample is no longer found. The
shortened traces are left in ``build/model/*.trace``.

2. Message Model
----------------

The message model holds the page store, the context table, the ingress and
page writer, the command queue, the flush scheduler and walker, the timer and
the notification generator. The descriptor owner handles one message at a
time, so the pipeline is atomic here. Admission and end of packet are handled
with their beats and an expiry with its slot scan. The start of an action and
the finish of a walk are messages in flight, so the model covers every order
in which they meet beats and commands.

The following events are modelled.

============================  ===============================================
Event                         Effect
============================  ===============================================
first beat                    admission, reserves the packet's pages, takes
                              the first page, links it to the context's tail
page close                    writes the page's link record, takes the next
                              page or ends the packet (early or late end)
end of packet                 records the end and the malformed flag, moves
                              the tail to the packet's last page
release or discard command    enters the one-entry command queue, leaves it
                              for a pending bit
expiry                        an armed context becomes a pending discard with
                              an expired record
action start                  message from the scheduler to the owner, starts
                              the walk or counts an empty context
walker page                   sends or frees one page
walk finish                   message from the walker, empties the context or
                              continues behind packets that arrived
record build, record send     the generator builds a record from the head
                              packet's first page and sends it
============================  ===============================================

The owner treats these messages as errors: an end of packet for a packet
that the context does not hold, an admission behind a packet that is still
open, a start for a walk that was not requested and a finish for a walk that
is not running.

The model has two contexts (a scalarset, so that symmetric states are stored
once), three pages and packets of one or two pages. The command queue and the
notification output FIFO hold one entry each. A state takes 222 bits.

3. Pipeline Model
-----------------

Each rule firing of the pipeline model is one clock cycle. The inputs of a
cycle are an ingress beat (none, the first beat of a one-beat or two-beat
packet, or the end beat of the open packet) and a command (none, release or
discard of either context). Everything else follows from the state.

The pipeline keeps the specified timing. An operation enters S0 in the cycle its
beat is in the input register. S1 starts the context-table read, and a read
in the same cycle as a write returns the old value. S2 forwards the newest
value. The operation one behind takes the S3 result, the one two behind takes
the registered write data and the one three behind reads the table after the
write. S3 runs the drop check and writes the table at the end of the cycle.
Beats take S0 first. A release or discard start and a walk finish wait for a
cycle without a beat, with the finish ahead of the start.

The operations are admission, end of packet, action start and walk finish.
The page writer writes each beat in the cycle its operation is in S3. A
two-beat packet leaves its first page open, with its link record not yet
written, until the end beat. The walker reads one page a cycle and keeps the
progress record (context, last page reached, packets sent). The progress
record is forwarded to the drop check and the walk finish. A single complete
page is released by its start operation alone.

The model has two contexts, three pages in two banks (two pages and one
page), one beat per page and a packet limit of 2. A run admits at most four
packets and two commands, after which the slice must settle. A state takes
268 bits.

4. Properties
-------------

The models carry reference state that the slice does not have. This state
holds the packets still in each context with their expected fate, the commands
accepted and not yet started, and the records expected. Packets are numbered
per context and renumbered when the oldest leaves, so the numbers stay small.
The properties below are checked in every state or at the event named.

=====================  ======================================================
Property               Check
=====================  ======================================================
ownership              every page has exactly one owner among the free
                       lists, the writer's open page, the walker and the
                       chain of each context
order                  a packet is sent only when it is its context's oldest
                       packet, and never inside another packet
data                   pages leave in order and whole. The walker reads only
                       written link records of its own context, and no
                       malformed packet is sent
discard                no packet is sent after a discard or expiry took it,
                       and no packet owed to a release is freed
command order          every action starts as the oldest accepted command of
                       its context
notification           every expected record keeps its pending bit until it
                       is built, and a record carries the fields of its
                       context's oldest packet
deadlock               from every state the slice can reach a state with no
                       work pending (the message model also with every
                       context empty), and no state is stuck
forwarding             the descriptor that S3 uses equals the newest
                       committed value (pipeline model)
limits                 an arrival is dropped at the packet limit only if the
                       context holds the limit or more packets at the start
                       of the S3 cycle (pipeline model)
=====================  ======================================================

The pipeline model also counts how often the sequences of interest occur, so
that a pass is not vacuous. A sequence that is never reached fails the run.
The counts of the recorded run are given below.

=============================================  =========
Sequence                                       Times hit
=============================================  =========
A-A, one behind takes the S3 result              331,196
A-x-A, two behind takes the write register       183,162
A-x-x-A, three behind reads after the write      106,662
arrival during a walk with packets sent           68,176
walk waits at a packet still being written        10,552
=============================================  =========

5. Results
----------

The following results were produced by ``make model`` with every rule of the
specification applied. Times are wall clock on a shared 15-core host with
four threads each. Each time includes the liveness search that follows the
state search. ``make model-counterexamples`` reproduced all ten
counterexamples of section 6 in about one minute.

====================  ==========  ============  ======  ======
Model                 States      Rules fired   Time    Result
====================  ==========  ============  ======  ======
context_protocol       3,084,288    15,245,860  101 s   pass
slice_pipeline         1,467,313     4,357,261   83 s   pass
====================  ==========  ============  ======  ======

The liveness check was tried on a copy of the pipeline model whose command
queue never drains, and it reported the violation.

6. Counterexamples
------------------

Each model was first run with the earlier form of each rule. The table below
lists the counterexamples and the rule that removed them. A trace can differ
from run to run because four threads search at once. The failing property is
the one recorded by ``make model-counterexamples``.

=================================  ==========================================  ===================================
Switch turned off                  Property that failed                        Rule that removed the counterexample
=================================  ==========================================  ===================================
message ``ORDERED_COMMANDS``       commands to one context out of order        command order
message ``WALK_AFTER_END``         packet left before its end was recorded     walk after end
message ``RECORD_PER_TYPE``        notification lost                           pending bit per record type
message ``BUILD_BEFORE_WALK``      record built for a context with no packet   record before walk
message ``RECHECK_AT_START``       record built for a context with no packet   record check in the start operation
pipeline ``WRITE_IN_S3``           operation used a stale descriptor           write at the end of S3
pipeline ``NET_PROGRESS``          arrival dropped below the limit             progress record in the drop check
pipeline ``HOLD_LAST_PAGE``        page with two owners                        last page freed by the walk finish
pipeline ``WALK_AFTER_END`` and    walker read a link record not yet written   stop at the open page, walk after end
``STOP_AT_OPEN_PAGE``
pipeline ``ORDERED_COMMANDS``      commands to one context out of order        command order
=================================  ==========================================  ===================================

The counterexamples run as follows. Cycle numbers count at the slice from the
first input.

**Command order.** A release and then a discard of one context leave the
queue while the context is idle, and both pending bits are set. The scheduler
starts the discard first, which frees packets that the release should have
sent. In the pipeline model the same happens with a discard in cycle 1 and a
release in cycle 3, with one-beat packets in cycles 3 and 4. The fix is that
a command is held at the head of the queue while its context has a different
action pending or running.

**Walk after end.** A one-page packet fills its reservation while further
beats are still arriving, so its end and malformed flag are not yet known. A
discard starts and the walker frees the page before the end of packet is
recorded. With a release, the same walk sends a packet that its end then marks
malformed. Another run of this variant stopped at a discard that met the open
page and left the rest of the packet to the writer. The context's next packet
was then admitted behind the freed page before the discard finished. The fix
is that the walker reads or frees a packet only after its end of packet and
final malformed flag are recorded.

**Pending bit per record type.** A context's first packet is admitted and the
context expires before the first-packet record is built. With one pending bit
per context the expired record replaces it. The fix is one pending bit for
each record type.

**Record before walk.** A first packet is admitted and a release of its
context starts before the record is built. The walker sends the packet, and
the record is then built from an empty context. The fix is that a context's
release or discard does not start while it has a record not yet built.

**Record check in the start operation.** The previous rule, applied by the
scheduler alone, still fails. The scheduler starts a release for
an empty context with no record pending. A first packet for that context is
admitted before the start takes effect, and the walk sends it before its
record is built. The start operation therefore repeats the check when it
takes effect, and a record pending then returns the action to its pending bit.

**Write at the end of S3.** One-beat packets for context 0 in cycles 1 and 4
and for context 1 in cycle 3, with a release start entering S0 in cycle 2.
With the write in S4, the cycle-4 admission reads the table in the cycle the
first admission is written, and S2 has no bypass left for it. It uses an empty
descriptor (Design Review, section 2, DR-3).

**Progress record in the drop check.** The packet limit is 2. A release
command in cycle 1, one-beat packets in cycles 2, 3 and 6. The release start
enters S0 in cycle 4, and the walker sends the first packet in cycle 8. The
third admission reaches S3 in cycle 9 with a count of 2 and is dropped,
although one packet is buffered (Design Review, section 2, DR-1).

**Last page freed by the walk finish.** A release walks two one-beat packets
of one context. When the walker frees the last page as it reads it, the
descriptor still names that page as the tail. A packet admitted before the
release end then links itself to a free page (Design Review, section 2, DR-1).

**Stop at the open page.** A discard in cycle 1, a one-beat packet in
cycle 2 and the first beat of a two-beat packet in cycle 3, with the end beat
held back. The discard start reaches S3 in cycle 7, the walker frees the first
packet in cycle 8 and reaches the open page in cycle 9. Its link record still
belongs to the page's previous owner (Design Review, section 2, DR-2).

7. Rules Checked Without a Counterexample
-----------------------------------------

Three earlier forms pass in the pipeline model. Each rule is kept, and the
table gives the reason why the model finds no fault without it. Without the
walk after end rule the model reaches exactly the states it reaches with it.

=============================  ==========  ================================================
Switch turned off              States      Reason the model finds no fault
=============================  ==========  ================================================
``WALK_AFTER_END``             1,467,313   with one beat per page and at most two pages,
                                           the stop at the open page waits at the same
                                           page, and the message model finds the fault
``SINGLE_PAGE_START``          1,545,909   the single-page release saves the walk finish
                                           between short packets and only changes the rate
``BUILD_BEFORE_WALK``          1,545,381   the record builder is never back-pressured in
                                           this model, and the message model finds the
                                           fault
=============================  ==========  ================================================

8. Choices Made in the Models
-----------------------------

These points were open when the models were written. The models take the
choices below, and the specification must state them.

1. End of packet is a descriptor operation. It enters S0 in the cycle of the
   end beat, which never holds a first beat, so it costs no ingress cycle. It
   records the end and the malformed flag and moves the tail from the
   packet's first page to its last page. A one-beat packet's admission
   records its end itself.
2. While the newest packet of a context is open, the descriptor tail names its
   first page. An admission never meets an open tail, because the top never
   interleaves packets.
3. The page writer writes each beat in the cycle its operation is in S3. The
   admission takes the packet's first page in S3, avoiding the bank of the
   context's tail. Later pages avoid the bank of the previous page, and the
   same bank is used when the other is empty.
4. A walk waits at the first page of a packet whose end is not recorded, and
   the walker does not turn to another context meanwhile.
5. A discard frees every packet admitted before it ends, as a release sends
   them.
6. The start operation repeats the pending-record check in S3 and returns the
   action to its pending bit when a record is pending.
7. A record is built only after the link record of the head packet's first
   page is written.
8. An expiry skips a context with a release or a discard pending or running.
   The context is disarmed and is armed again by its next first packet.
9. A command merges with a pending action of the same kind. If that action is
   already running, the command makes it pending again, and it runs after the
   current one ends.
10. One command queue serves every context, and a held head stops it.
11. The drop check takes the progress record as it stands at the start of
    the S3 cycle. A packet whose last page the walker has read in an earlier
    cycle is no longer counted.
12. A walk finish that finds the tail moved subtracts the packets sent so far
    from the count, frees the page it held and continues from that page's
    link. The descriptor head is not rewritten during a walk.
13. A single-page release empties the context in its start operation. The
    walker keeps no progress for it and frees the page after reading it. A
    packet admitted after that start forms a new queue with its own
    first-packet record.

9. Testbench Cases
------------------

Each counterexample becomes a case of the top-level testbench. In the cases,
A is context ID 0x008 and B is 0x010, both in slice 0. A one-beat packet has a
length of 32 bytes, and every profile has its notify enable set. Beats sent in
consecutive cycles with ``ing_ready`` high reach the slice in consecutive
cycles, and each case sweeps the gaps so that it does not depend on exact
alignment. Counter numbers are those of the event counters.

**discard then release on one context.** Buffer two one-beat packets for A.
Send discard A and release A on ``cmd_data`` in consecutive cycles. No packet
of A appears on egress, counter 3 rises by 2 and counter 7 by 1. In the
reverse order both packets are sent in order and counter 7 rises by 1.

**late end under a walk.** Send a packet for A whose length field says 64
bytes and whose end of packet comes on beat 4. Send release A after its first
beat and pause ingress for 20 cycles before beat 3. The packet never appears
on egress and counter 6 rises by 1. Repeat with discard A. Free pages and
counters must then admit a full page store of new packets.

**expiry while a first-packet record waits.** Set expiry 1 and a tick period
of 1,024. Hold ``ddn_ready`` low and fill the notification FIFO with the first
packets of four other contexts of slice 0. Send a first packet to A and wait
two ticks, then raise ``ddn_ready``. A gets a first-packet record and then an
expired record, both with the packet's length and flow tag.

**release behind an unbuilt record.** Fill the notification FIFO as above,
send a first packet to A and then release A. Egress stays silent for A until
``ddn_ready`` rises and A's record is built with the packet's fields. The
packet is sent after that.

**command start racing a first packet.** With A empty, send release A and a
one-beat first packet to A, sweeping their offset from -8 to +8 cycles. At
every offset, A's first-packet record carries the packet's fields. Either the
release is rejected (counter 7 rises by 1) and the packet stays buffered, or
the packet is sent after its record is built.

**pipeline A-x-x-A on one context.** Send one-beat packets to A at slice
cycles t and t+g, with g from 1 to 4 (A-A, A-x-A, A-x-x-A and one beyond).
Fill the cycles between with one-beat packets to B or leave them idle, then
release A and B. Each context gets exactly one first-packet record, and all
packets are sent in arrival order with no page left in use.

**arrival at the packet limit under a release.** Set the packet limit to 2.
Send two one-beat packets to A, then release A, then a third one-beat packet
to A with its arrival swept over the 12 cycles after the command. Counter 1
does not rise, and all three packets are sent in order.

**arrival while the last page is walked.** Send two one-beat packets to A,
release A, and send further one-beat packets to A and B with A's arrivals
swept across the release end. All of A's packets are sent in order, B's
packets are intact when B is released, and every page is free at the end.

**discard into a packet still being written.** Send a one-beat packet to A
and the first two beats of a four-beat packet to A. Pause A's ingress for 30
cycles while packets for B continue, and send discard A in the pause. Then
send the last two beats. Both of A's packets are freed (counter 3 rises by 2),
no beat of A appears on egress, and B's packets are sent whole when B is
released.

10. What the Models Leave Out
-----------------------------

Both models leave out the byte limit, profiles other than one with notify
enable set, the packet count in a record, egress offers, grants and stalls (a
sent page leaves at once), reset and initialization, and the top. The rest
differs by model.

The message model leaves out:

* the pipeline's timing, because the owner handles one message at a time,
* the packet limit and dropped packets, which change no protocol state here,
* the timer wheel and its stale bits, so an armed context can expire at any
  time,
* page banks, and the free list is a set of pages,
* packets longer than two pages and packets with a length of zero.

The pipeline model leaves out:

* pages of two beats, so each beat is one page and the stop at the open page
  and the wait for the end of packet coincide,
* malformed packets, expiry and expired records,
* back-pressure on the record builder, so the record rules show their faults
  only in the message model,
* page-store bank conflicts, the read of link records two pages ahead and the
  second set of start registers, which serve the rate only,
* the 16-cycle limit on waiting operations, because the ingress can leave any
  cycle idle,
* histories of more than four packets and two commands,
* the context table's four macros, which the model holds as one.
