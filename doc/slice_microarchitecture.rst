.. ----------------------------------------------------------------------------
.. slice_microarchitecture.rst : implementation of the slice partition
.. ----------------------------------------------------------------------------

========================
Slice Microarchitecture
========================

1. Structure
============

The slice ``dbe_slice`` stores the packets of its contexts in 512 pages of
64 bytes, keeps one descriptor per context, and sends the packets of a released
context in arrival order. Every change to a descriptor passes the descriptor
pipeline, one operation per cycle. A page writer fills pages as beats arrive, and
one walker reads the packets of one context at a time toward the egress FIFO.
Every port is registered inside the slice (Interface, section 11).

The modules below make up the slice. Each has its own file of the same name.

==========================  ====================================================
Module                      Function
==========================  ====================================================
``dbe_slice``               reset distribution, initialization counter, events
                            and ``busy``, interconnect
``dbe_slice_ingress``       ingress port registers, seven-beat input buffer,
                            credit for ``in_ready``
``dbe_slice_writer``        page writer, record writes, packet close and retire
``dbe_slice_freelist``      four free-page FIFOs, ready pages, allocation,
                            count of unreserved pages
``dbe_slice_pages``         four banks of two page macros, read mux
``dbe_slice_links``         four link macros, record write queue, walker bypass
``dbe_slice_pipeline``      four context-table macros, descriptor pipeline S0
                            to S3
``dbe_slice_walker``        walk queue, link fetch, page reader, progress record,
                            end queue
``dbe_slice_egress``        egress FIFO, batch offer, grant, stall, port
                            registers
``dbe_slice_notify``        pending bitmaps of both record types, record FIFO,
                            notification port
``dbe_slice_timer``         timer wheel, arm queue, arm-pending bitmap, slot scan
``dbe_slice_flush``         command port, command queue, release and discard
                            pending bitmaps, scheduler
``dbe_slice_picker``        round-robin pick from a context bitmap in two
                            levels of 16 (four instances)
==========================  ====================================================

Each of the 18 macros sits behind a wrapper, as the following table shows.

=====================  ======================  =======  ==========================
Wrapper                Macro                   Count    Use
=====================  ======================  =======  ==========================
``dbe_sram_page``      ``fakeram_256x128``     8        page store, two per bank
``dbe_sram_regfile``   ``fakeregfile_128x64``  4        link records, one per bank
``dbe_sram_regfile``   ``fakeregfile_128x64``  1        free-page FIFOs
``dbe_sram_regfile``   ``fakeregfile_128x64``  4        context table
``dbe_sram_wheel``     ``fakeram7_64x256``     1        timer wheel
=====================  ======================  =======  ==========================

Pages are numbered with 9 bits. Bits [8:7] give the bank and bits [6:0] the
page within the bank. Beat b of page p lies at address {p[6:0], b} of both
macros of bank p[8:7], the low 128 bits in the first and the high 128 bits in
the second. Contexts are numbered with the 8 bits ID[10:3] of the context ID.
Bits ID[2:0] are the same for every packet of a slice and are kept in one
register, loaded from each first beat.

The parameter ``CONTEXTS`` (128 to 256 in steps of 32) sets the width of the
five pending bitmaps, the expiry register and the four pickers. The context
table and the wheel rows keep their 256 places. Context c lies in half c[7] of
the context table, so with ``CONTEXTS`` at 128 the two macros of the upper half
are written by initialization only and hold no descriptor. From 160 contexts
up, every macro holds descriptors.

2. Formats
==========

2.1 Descriptor
--------------

A descriptor has two 64-bit words. Context c lies at address c[6:0] of the two
context-table macros of half c[7], the low word in one and the high word in the
other. The high word is written only when a packet is admitted to an empty
context. The low word holds the fields below.

=========  ============  ==========================================================
Bits       Field         Meaning
=========  ============  ==========================================================
0          nonempty      the context holds at least one admitted packet
9:1        head          first page of the oldest packet
18:10      tail          first page of the newest packet
28:19      packets       packets held
44:29      bytes         sum of the length fields of the packets held
45         armed         the context is armed in the timer wheel
51:46      slot          slot of the wheel in which it is armed
63:52                    written as 0
=========  ============  ==========================================================

The high word holds the fields of the first packet of the buffering period,
which the notification records carry.

=========  ============  ==========================================================
Bits       Field         Meaning
=========  ============  ==========================================================
13:0       length        length field of the first packet
40:14      flow          flow tag of the first packet
45:41      profile       profile index of the first packet
48:46      slice         context ID [2:0]
63:49                    written as 0
=========  ============  ==========================================================

Note that the tail is the first page of the newest packet and not its last
page, because the last page of a packet is allocated only as its beats arrive.
Packets of one context are therefore chained from first page to first page, and
the pages within a packet are chained separately.

2.2 Link Record
---------------

Each page has one 64-bit record in the link macro of its bank, at the address
of the page within the bank. The fields above bit 17 are valid on the first page
of a packet only.

=========  ============  ==========================================================
Bits       Field         Meaning
=========  ============  ==========================================================
8:0        next          next page of the same packet
17:9       next packet   first page of the next packet of the context
31:18      length        length field of the packet, 0 if the packet is malformed
58:32      flow          flow tag, or for a malformed packet the length field in
                         bits [45:32] and the pages used in bits [54:46]
63:59      profile       profile index
=========  ============  ==========================================================

A record is written in fields through the write mask of the macro. The page
writer writes ``next`` of a page when the following page of the packet is
allocated, and the length, flow and profile of the first page when the packet
closes. The descriptor pipeline writes ``next packet`` of the old tail when a
packet joins a non-empty context. The number of pages and beats of a packet
follows from its length, so a record carries no beat count or last-page flag.

2.3 Free-Page FIFOs
-------------------

The free-list macro holds one FIFO of 128 entries for each bank. Word w holds
entry w of all four FIFOs, bank b in bits [16b+6:16b], and a push writes only
its own lane through the write mask. Each bank has a 7-bit head and tail and an
8-bit count. Initialization writes word i with i in every lane, so every FIFO
starts full with its pages in order.

Up to three pages of each bank wait in ready registers. One macro read per
cycle refills the bank with the fewest ready and requested pages, and the page
arrives one cycle later. The third register lets one bank give a page in every
cycle, since a bank with one page ready and one on its way can still request
the next. The first page of a packet is served ahead of the page writer's next
page. While any FIFO can still refill, the writer takes a page only if the
ready pages left after the first beat's, with the refill that lands in the
cycle and the one issued in it, come to three, so that first beats in the
next two cycles find a page. The writer can wait for its page, but a first
beat without a page would be dropped.

Freed pages from four sources wait in one register each and are pushed
one per cycle, in this order of precedence: release end, page reader, link
fetch, page writer. A source may free its next page in the cycle in which its
held page is pushed, so a discard walk frees one page per cycle while no source
ahead of it frees.

3. Ingress and Page Writer
==========================

3.1 Input Buffer and Credit
---------------------------

A beat passes the port registers and enters the seven-entry input buffer in the
next cycle. The credit register ``in_ready`` is set for cycle t+1 only if the
beats held after cycle t, plus one for every cycle among t-4 to t with
``in_ready`` high, plus the new credit, come to at most seven. In steady flow
the page writer takes each beat in the first cycle that it is in the buffer, one
beat stays there after each cycle and five are on their way, so the credit
stays high. A conflict with the walker (section 3.2) keeps a beat one cycle
longer and costs one ingress cycle about seven cycles later.

3.2 Page Allocation
-------------------

The writer needs a new page for beat 2k of a packet and takes it from the ready
registers in the cycle in which it writes that beat. The first page of a packet
is taken in S1 of its admission (section 4.2), so that S3 can link it into the
context. When the writer takes the first beat in that same cycle it uses that
page directly, and otherwise the page is stored with the beat in the input
buffer. A bank is chosen by these rules, in order:

1. The bank is none of those that the page reader reads in this cycle or holds
   in the next two entries of its task queue.
2. A page after the first of a packet avoids the bank of the page before it.
3. Banks are taken in turn from a pointer that advances with each allocation.

The first page cannot avoid the bank of the old tail, because the tail is known
only in S3. A page-close record write and a tail-link write of one cycle to one
link macro are resolved by the record write queue (section 3.4) instead.

A page is written in the cycle in which its beat leaves the input buffer. The
page reader has priority in the page store, so a beat whose bank the reader uses
in that cycle stays in the buffer.

3.3 Packet Close and Retire
---------------------------

The writer does not wait for the admission decision. It writes the first beats
of a packet into pages while S1 to S3 decide, and it never takes a third page
of a packet that is still undecided. A packet closes at its end of packet, or at
the last beat that its length field allows. At the close the writer queues the
record write of the first page and hands a close entry to retire.

The retire stage takes the close entries in order and matches each with its
decision from S3, which arrives in a table indexed by a 4-bit packet sequence
number. An admitted packet returns its unused reservation (the pages that its
length field needs, less the pages it used). A dropped packet returns the pages
that it was given, once its queued record write has reached the macro, so a
dropped packet is never visible at the ports. A decision of drop that arrives
while the packet is still open stops the writer, which then discards the rest of
the packet.

A packet is malformed when its end of packet comes before the last beat that its
length field gives, or when that beat comes without end of packet. Beats after
that beat are discarded until end of packet. The first-page record then carries
length 0 and the pages used, and the packet is counted (event 6) at retire. A
first beat with length 0 is dropped in S3 and counted both as dropped (event 1)
and as malformed (event 6).

3.4 Record Write Queue
----------------------

Record writes of the page writer wait in one four-entry queue that feeds the
write ports of the four link macros. A tail-link write from S3 is held one cycle
in its own register and written in the next cycle ahead of the queue. In every
cycle each link macro that the tail-link write leaves free takes the oldest
queued entry of its bank, so up to four entries leave the queue together and
the entries of one bank are written in order. A queue drained in order, one
entry per cycle, would lose every cycle in which its oldest entry meets the
tail-link write, which is about one cycle in four for one-beat packets to
non-empty contexts.

A new entry takes the lowest free place, and an age bit for each pair of places
keeps the order. The writer stops when the free places are fewer than the
record writes of the beat at its head (two at most). A read of the link fetch
compares its page with the queue and the tail-link register in the cycle of the
read and merges the matching fields into the record one cycle later.

4. Descriptor Pipeline
======================

4.1 Operations
--------------

The pipeline takes one operation per cycle. The operations are listed below in
their order of precedence in S0.

=============  ================================================================
Operation      Source and effect
=============  ================================================================
admission      first beat in the input register, always taken in S0
release end    walker, at the end of a release walk
notify         notification generator, builds one pending record
release start  scheduler
discard start  scheduler, also for an expiry
expiry         timer wheel, one context of the scanned slot
arm            timer wheel, one context of the arm-pending bitmap
=============  ================================================================

An operation other than admission takes the first cycle without a first beat in
the input register. When an operation has waited 16 cycles, the pipeline
withholds one credit, so that the input register is empty five cycles later and
the operation takes that cycle. While an arm operation waits with room in the
arm queue, the pipeline withholds a credit in every other cycle, which is the
rate at which the wheel applies arms.

4.2 Stages
----------

The stages count from the cycle in which a first beat is in the input register.
The descriptor of an admitted packet is written at the end of S3, three cycles
after that beat, so the update commits in the fourth cycle after the beat reaches
the slice pins.

=====  ========================================================================
Stage  Work
=====  ========================================================================
S0     operation chosen, packet sequence number given to an admission
S1     context-table read issued for both words of one half, first page taken
       from the ready registers, pending action of the context looked up
S2     read data taken, descriptor selected among the macro and the two
       bypasses, walker progress compared, packet and byte room summed
S3     drop check, new descriptor, write of both words at the end of the
       cycle, tail link, walk, records, arms and events
=====  ========================================================================

4.3 Forwarding
--------------

A read in the cycle of a write to the same word returns the old word. An
operation one behind another on the same context therefore takes the S3 result
of that operation, and one two behind takes its registered write data. An
operation three behind reads the macro after the write. The two context
compares are made in S1 on 8-bit registers, so S2 has a single level of
selection after the macro output.

4.4 Progress and Drop Check
---------------------------

The counts of a context include every admitted packet until the release end of
the walk that sends it. The walker keeps a progress record (context, packets and
bytes of the packets it has fetched) for the walk under processing, and an end
queue of two entries keeps it for finished walks until their release end
commits. S2 compares the context of the operation with these three and adds the
matching counts to the limits of the profile, and S3 drops the packet when any
of these holds:

* the length field is 0,
* the packets held are not below the packet limit plus the packets fetched,
* the bytes held plus the length exceed the byte limit plus the bytes fetched,
* the unreserved pages are fewer than ceil(length / 64), plus one for each
  admission in S1 and S2 that holds a first page,
* no first page was taken in S1.

S1 takes no first page for a packet whose pages exceed the unreserved count at
that time, so that the pages of packets dropped at a full store do not load the
free-list port.

The unreserved count starts at 512. S3 subtracts the pages that an admitted
packet needs, and a page freed by a walk or a release end and an unused
reservation add to it. Counting the first pages of the two admissions behind
keeps every reservation covered by pages that exist.

4.5 Updates
-----------

The table below gives the descriptor update of every operation in S3.

==============  =================================================================
Operation       Update in S3
==============  =================================================================
admission       Empty context: head and tail set to the first page, counts of
                one packet, high word written, armed if the expiry e is not 0,
                first-packet record built if notify enable is set. Non-empty
                context: tail link of the old tail, tail set, counts added.
release start   Empty context: counted as rejected. One complete packet (head
                equals tail, not open): context emptied, walk of that packet
                alone. Otherwise a walk from head to tail, descriptor unchanged.
discard start   Empty context: counted as rejected. Otherwise a walk from head
                to tail, context emptied at once.
release end     Tail equal to the first page of the last packet walked: context
                emptied and that page freed. Otherwise the counts of the walk
                subtracted, head set to that page, and a resuming walk queued.
expiry          Non-empty, armed in the scanned slot, and no release or discard
                of its buffering period pending or running: disarmed, expired
                record built, discard set pending.
notify          Record built from the high word.
arm             Armed and non-empty: context and slot put into the arm queue.
==============  =================================================================

A release start or discard start that finds a record of its context not yet
built, or one that the admission just ahead leaves pending, sets its pending
bit again and changes nothing. An expiry in that case leaves its expired
record pending, so that the first-packet record is built first. The walks of
a discard and of a one-packet release empty the context when they start, so
an expiry of a later buffering period does not wait for them.

5. Walker
=========

5.1 Walks
---------

A walk is an entry of the four-entry walk queue with the context, the kind
(release, discard, single packet, resuming) and the first pages of its first
and last packet. Walks are queued by S3 and taken in order. The link fetch may
start the next walk while the page reader still reads the last one.

5.2 Link Fetch
--------------

The link fetch reads one record per cycle. The record on the macro output gives
the next page in the same cycle: ``next`` inside a packet, ``next packet`` after
its last page. The fetch stops after the last page of the packet whose first
page is the last of the walk. Every first page is checked against the first
pages of the packets not yet closed (the packet being written and the first
beats in the input buffer), and the fetch waits there until the packet closes.
The fetch runs up to four pages ahead of the page reader, so the two cycles of
a hop to the next packet stay hidden.

The records are then processed in order. A page of a sent packet becomes a task
of the page reader. A page of a discard walk or of a malformed packet is freed
at once, and its packet is counted as freed unsent (event 3). If a page cannot
be freed or the end queue is full, the fetch returns to that page and reads it
again.

5.3 Page Reader
---------------

The reader takes one task per page and reads one beat per cycle while the egress
FIFO has room for it and for the reads in flight, counting the beat that leaves
the FIFO in the same cycle as gone. The beat reaches the FIFO two cycles after
the read, with its metadata rebuilt from the first-page record. The cycle after
the read of a first beat, the packet is handed to the egress offer (section 6).
A page is freed with the read of its last beat, except the first page of the
last packet of a release walk, which the release end frees or the resuming walk
reads again for its ``next packet`` field.

5.4 Release End
---------------

When a release walk has fetched its last page, its progress moves into the end
queue. Once the reader has read the first page of the last packet, the release
end operation compares the tail with that page. If the tail has moved, packets
admitted during the release follow it, and a resuming walk starts from that
page, skips its packet and frees it. A walk of one complete packet needs no
release end.

6. Egress
=========

6.1 Batch Offer
---------------

The egress FIFO holds nine beats with their metadata. The reader counts its
two reads in flight as held, and with one slice granted every four cycles the
ninth entry lets the fourth beat of the next batch be read before the offer
that the next grant takes. The offer covers a batch
of whole packets that follow each other in egress order and whose first beats
have been read from the page store. Such a packet is fully stored and not
malformed, because the link fetch reaches only closed packets and frees
malformed ones. A packet joins the front batch in the cycle after its first
beat is read, as long as the batch stays within 512 beats. Otherwise it starts
a second batch, which is offered after the front batch has been granted. Only a
packet of more than 505 beats can start a second batch, because every packet
before it is then held whole in the FIFO and the reads in flight.

``out_offer`` and ``out_beats`` show the front batch, which keeps growing until
it is granted. The top grants the value that ``out_beats`` had two cycles
before the grant, so the slice keeps ``out_beats`` of the last three cycles.
The registers of the offer are listed below.

================  ====  ========================================================
Register          Bits  Contents
================  ====  ========================================================
front batch       10    beats of the batch on ``out_beats``
second batch      10    beats of a packet that did not fit the front batch
shown             3x10  ``out_beats`` of the three cycles before
send count        11    granted beats not yet sent
================  ====  ========================================================

A grant at the pin in cycle g reaches the grant port register in cycle g+1. The
beats of ``out_beats`` in cycle g-2 then leave the front batch and are added to
the send count. Packets that joined after cycle g-2 stay as the next batch, which
``out_offer`` shows from cycle g+2. The FIFO starts sending in cycle g+2, and the
beat leaves the port register in cycle g+3. A stall at the pin in cycle t holds
the FIFO in cycle t+1, so no beat leaves in cycle t+2. Every beat carries the
metadata of its own packet, so start and end of packet mark each packet of a
batch.

6.2 Gap-Free Sending
--------------------

When a batch is offered, all its beats except those of its last packet are in
the FIFO or on their way to it. Within the last packet the reader reads one beat
per cycle and never yields the page store. The first beat of a batch leaves the
FIFO five cycles after the cycle in which the offer was computed at the
earliest, and a beat read before that cycle is in the FIFO three cycles after
its read. A granted batch therefore leaves without a gap.

6.3 Rate
--------

The top grants one slice at most once in four cycles, so a batch of four beats
or more keeps one slice at one beat per cycle. The reader keeps eight beats read
and not yet sent while the egress streams. With two-beat packets, in the cycle
in which a grant reaches the slice, these are the last beat of the previous
batch, the four granted beats, one whole packet and the first beat of the next
packet, so the next batch holds four beats. This case has no margin, and one
FIFO entry less would halve the egress rate of two-beat packets.

7. Commands and Scheduling
==========================

A command passes the port registers into a four-entry queue. ``cmd_ready`` is set
for cycle t+1 only if the entries after cycle t, plus one for every cycle among
t-2 to t with ``cmd_ready`` high, plus the new credit, come to at most four. The
command at the head sets the release or discard pending bit of its context,
unless that context has the other action pending or running. Then the head
waits, and the commands behind it wait too. A release or discard that finds its
own action already pending is merged into it.

The scheduler picks among the contexts with a pending bit and no pending record,
round-robin, and puts the start operation into the pipeline when the context has no walk queued
or running and the walk queue has room for every walk that an operation in
flight may still add. A pick is ready two cycles after the bitmap changes, and a
new pick is ready every second cycle. A context never has a release and a
discard pending at once, so a start operation clears both of its bits.

Each picker works on groups of 16 contexts. The first level registers, for
every group, whether it has a bit set and its first set bit, and for the group
of the round-robin pointer the first set bit above the pointer. The second
level takes that bit, or else the first bit of the first group above the
pointer group, or else the first bit of the first group from group 0. A taken
bit stays in the first-level registers for two more cycles, and the picker
refuses it there while it is the last bit taken.

8. Notification Generator
=========================

S3 builds a record straight into the four-entry record FIFO when the FIFO has room
and no record of the context waits. Otherwise it sets the pending bit of that record type for the context. The
generator picks pending contexts round-robin, the first-packet record ahead of the
expired record of one context, and puts a notify operation into the pipeline
only while the FIFO has room for it and for every operation in S1 to S3. ``ntf_valid`` is high in
cycle t only if ``ntf_ready`` was high in cycle t-2.

9. Timer Wheel
==============

A tick advances the slot pointer and queues a scan of the new slot. An admission
to an empty context with expiry e from 1 to 62 arms it in slot (pointer + e + 1)
mod 64 and stores that slot in the descriptor. S3 puts the context and slot into
a four-entry arm queue. When the queue has no room, it sets the bit of the context
in the arm-pending bitmap instead, and an arm operation later reads the slot from
the descriptor and queues it.

The wheel macro has one port. A scan reads the slot row in one cycle and writes
it to zero in the next, and the row goes to a 256-bit expiry register. An arm
reads the row of its slot in one cycle and writes it back with its bit set in the
next. A scan goes first, once every expiry of the previous scan has been issued.
Each set bit of the expiry register becomes an expiry operation, which expires
the context only if its descriptor is still armed in that slot.

10. Reset and Initialization
============================

``rst_core_n`` passes three registers before it resets the slice logic. The
registers of ``in_ready`` and ``cmd_ready`` take it from the pin, so both fall at
the first clock edge with ``rst_core_n`` low. After the reset ends, a counter
writes the 128 words of the context table and the free-page FIFOs, and the first
64 of them clear the timer wheel. ``in_ready`` and ``cmd_ready`` stay low until
the counter has finished. The first rise of ``in_ready`` marks the end of
initialization. It follows the 132nd clock edge at which ``rst_core_n`` is high,
three edges for the reset registers, 128 for the counter and one for the credit
register. ``busy`` is high during reset and initialization, and afterwards
while a context is non-empty or any buffer, queue, pending bit, walk or
operation is in use.

11. Review Findings in the RTL
==============================

The findings DR-13 to DR-18 (Design Review, section 2) are met as the table
below shows.

=======  ======================================  ======================================
Finding  Implementation                          Outcome at the ports
=======  ======================================  ======================================
DR-13    Seven-entry input buffer with the       No accepted beat is lost. Full ingress
         credit of section 3.1, page banks       rate with one slice receiving all
         chosen by section 3.2.                  traffic, away from a full page store.
DR-14    Head of the command queue held while    Commands of one context take effect
         its context has the other action        in order. A second release or discard
         pending or running, same action         before the first starts is merged and
         merged, expiry skipped under a          not counted.
         pending or running release or
         discard of its buffering period.
DR-15    Link fetch waits at the first page of   A release sends every packet admitted
         a packet that is not closed.            before its release end. It waits for
                                                 a packet still arriving and sends it
                                                 once its end of packet is in.
DR-16    Two pending bitmaps, scheduler          No record is lost or built with
         skips contexts with a pending record,   fields of a later packet. Releases,
         start operation re-checks in S3.        discards and expiries of a context
                                                 wait while its record waits.
DR-17    Batch offer of packets whose first      One slice alone sends 1,000 beats per
         beat is read, next batch while the      1,000 cycles with 16-beat packets.
         current one streams.
DR-18    Release start empties a context that    One slice alone takes in and sends
         holds one complete packet and queues    2-beat packets, each released by its
         a walk that needs no release end.       own command, at 1,000 beats per 1,000
         Batches of four beats or more.          cycles on both ports.
=======  ======================================  ======================================

For DR-15 the release waits for a packet that is still arriving, rather than
resuming later. A discard or expiry waits in the same way, so a packet of its
context that is being written is freed once its end of packet arrives. The
single-packet release of DR-18 applies to a complete packet of any length.
