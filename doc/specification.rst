.. ----------------------------------------------------------------------------
.. specification.rst : function, structure and rules of the engine
.. ----------------------------------------------------------------------------

=============
Specification
=============

1. Function
===========

The downlink buffering engine (DBE) holds downlink packets for UEs in idle
mode until the session manager releases or discards them. Packets arrive on a
320-bit ingress (256 bits of data and 64 of metadata) at one beat per cycle.
The context ID of a packet selects one of eight identical slices, which stores
the packet in 64-byte pages, appends it to the queue of its context and checks
it against the packet and byte limits of its profile. When an empty context
receives a packet, a Downlink Data Notification (DDN) record is sent. A release
command sends the packets of a context in arrival order, and a discard command
or the expiry of the buffering timer frees them. The top merges the output of
the slices onto an egress of the same format, one whole packet at a time, and
merges the DDN records onto a 64-bit port. Profiles, the timer tick and the
event counters are reached over APB3.

The engine accepts one beat per cycle and sends one beat per cycle at the same
time. The limits of this rate are given in section 16. Ports, formats and
registers are specified in Interface.

2. Levels and Sizes
===================

The design has two levels. Their names are used unchanged in the RTL, the
constraints, the flow and sign-off. Instance counts are planned figures,
counted as placed, so scan, hold, clock-tree and repair cells are included.

=================  ===========  ======================  ====================  ====================  ========
Level              Module       Instances               Planned cells         Corrected cells       Macros
=================  ===========  ======================  ====================  ====================  ========
Slice partition    dbe_slice    u_slice0 to u_slice7    27,000 each           51,800 each           18 each
Top                dbe_top                              16,000 of its own     44,000 of its own     none
Engine                                                  232,000               458,000               144
=================  ===========  ======================  ====================  ====================  ========

The number of contexts per slice is the parameter ``CONTEXTS``, 128 to 256 in
steps of 32, set to 160. The rule was to set it after the first synthesis and
placement so that the placed slice comes nearest 27,000 instances. The slice
placed at 58,006 instances with 256 contexts and at 50,188 with 128, so no
value reaches the planned size, because most of the slice is fixed storage:
the input buffer of seven beats and the egress FIFO of nine hold about 5,000
flops with their multiplexers. At 128 contexts two of the four context-table
macros of each slice would never hold a descriptor, so 160 is the smallest
value at which every macro serves the function. The planned figures are
corrected as in the table, from the placed slice at 160 contexts (51,757
instances) and the first placement of the top. The corrected figures are
counts as placed, before clock tree and routing. The throughput does not
depend on ``CONTEXTS``. The context index within a slice stays 8 bits wide,
and an index of ``CONTEXTS`` or more is rejected and counted.

Each slice contains the macros below, each behind a wrapper.

======================  =====  ===================  ==========================================
Macro                   Count  Size (um)            Use
======================  =====  ===================  ==========================================
fakeram_256x128         8      16.72 x 84.00        page store, four banks of two
fakeregfile_128x64      4      8.36 x 33.60         link records, one macro per bank
fakeregfile_128x64      1      8.36 x 33.60         free-page FIFOs of the four banks
fakeregfile_128x64      4      8.36 x 33.60         context table, two wide and two deep
fakeram7_64x256         1      33.25 x 46.80        timer wheel
======================  =====  ===================  ==========================================

3. Clocks, Resets and Modes
===========================

The engine has two clocks and two resets, listed below.

===============  ===================  ======================================================
Port             Period or polarity   Use
===============  ===================  ======================================================
clk_core         1.111 ns (900 MHz)   datapath, slices, profiles, tick and counters
apb_pclk         10 ns (100 MHz)      APB3 slave, asynchronous to clk_core
rst_core_n       active low           every clk_core register
apb_presetn      active low           every apb_pclk register
===============  ===================  ======================================================

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. The logic behind a synchronizer uses a
synchronous reset, because no ASAP7 scan flop has an asynchronous reset.
Minimum lengths are derived in section 13.

Two modes are timed, as follows. The uncertainty is 30 ps for setup and 8 ps
for hold in both. Setup is met at SS (0.63 V, 100 C) and hold at SS and FF,
with 5% OCV on cells and 10% on the SRAM views, which are typical only.

=======  ==============  ==============  ========
Mode     clk_core        apb_pclk        scan_en
=======  ==============  ==============  ========
func     1.111 ns        10 ns           0
shift    10 ns           10 ns           1
=======  ==============  ==============  ========

4. Units
========

4.1 Top
-------

The top contains the units below. Its placement is described in Top
Microarchitecture.

====================  ===================================================================
Unit                  Function
====================  ===================================================================
Ingress stage         port registers and two-entry skid buffer at the west edge,
                      context range check, profile lookup, steering by slice
Ingress broadcast     two register stages, the second with one copy per band, one valid
                      per slice
Command stage         port registers, opcode and range check, steering by slice
Egress merge          round-robin grant of whole packets, AND-OR tree in three register
                      stages with the first per band, stall broadcast, skid buffer at the
                      west output
Notification merge    register stages with two-entry skid buffers, one group per band,
                      round-robin pick
Register block        APB3 slave in apb_pclk, request and acknowledge crossing to clk_core
Profile table         32 profiles of 33 bits
Tick generator        one pulse to every slice each ``TICK_PERIOD`` cycles
Event counters        eight 64-bit counters, each adding every event of a cycle
Clock control         one root clock gate per slice, idle count and wake
Reset control         reset synchronizers, distribution to the slices, initialization status
====================  ===================================================================

4.2 Slice
---------

The slice contains the units below. Its implementation is described in Slice
Microarchitecture.

======================  =================================================================
Unit                    Function
======================  =================================================================
Ingress stage           port registers, seven-beat input buffer, beat counter, page writer
Page store              four banks of two page macros, one beat per access
Link and free list      one 64-bit link record per page, four free-page FIFOs
Context table           one 128-bit descriptor per context (head, tail, packet and byte
                        counts, state, armed timer slot, fields of the first packet)
Descriptor pipeline     admission and drop check, every descriptor update, forwarding
Notification generator  two pending bitmaps, record builder, four-entry output FIFO
Timer wheel             64 slots of a 256-bit context bitmap, arm queue, arm-pending
                        bitmap, slot pointer
Flush scheduler         command queue, release and discard pending bitmaps, round-robin
                        pick
Walker                  walk queue, link fetch, page reader, progress record
Egress stage            read mux, metadata rebuild, egress FIFO, offer logic
======================  =================================================================

5. Descriptor Pipeline
======================

Every change to a descriptor passes through one read-modify-write pipeline,
which takes one operation per cycle. The operations are admission (the first
beat of a packet), release start, release end, discard start and expiry, and
the notify and arm operations through which the record builder and the timer
wheel read descriptors. One pipeline owns every descriptor and sees the
progress of the walker, so enqueue and release of one context are atomic.

The stages are counted from the cycle in which a first beat is in the input
register of the slice (S0).

=====  ========================================================================
Stage  Work
=====  ========================================================================
S0     operation chosen: the first beat in the input register, or else a
       waiting operation
S1     context-table read issued
S2     read data taken, forwarded descriptor selected (8-bit index compare,
       128-bit select over four macros and two bypasses), walker progress
       compared
S3     drop check, new descriptor computed and written at the end of the cycle
=====  ========================================================================

The update therefore commits at the end of S3, in the fourth cycle after the
first beat reaches the slice pin, against the required limit of six. A macro
read in the cycle of a write to the same word returns the old word. The
operation one cycle behind on the same context therefore takes the S3 result,
and the one two behind takes the registered write data. The operation three
behind reads the macro after the write.

The walker keeps a progress record (context, packets and bytes fetched) for
the walk under way, and an end queue keeps it for finished walks until their
release end commits. S2 compares and forwards these like a descriptor, and the
drop check counts the packets and bytes of a context net of them. A long
release therefore does not hold arrivals to counts that include packets already
sent.

The drop check in S3 drops a packet when any of these holds:

* the context holds as many packets as the packet limit of the profile,
* its bytes plus the packet length exceed the byte limit,
* the free pages of the slice do not cover the pages that the length needs,
* the length field is zero.

A dropped packet is counted and none of its beats are written. An admitted
packet reserves every page that its length needs.

Admission has priority over the other operations. A waiting operation takes the
first cycle without a first beat. When an operation has waited 16 cycles, the
slice withholds one ingress credit (section 7.3), so that a cycle without a beat
arrives, and the operation takes that cycle. A waiting arm withholds a credit
in every other cycle instead (section 11).

6. Commands
===========

Commands reach a slice through an in-order command queue. These rules hold for
commands to one context (DR-14):

* Commands take effect in the order received.
* A command is held while its context has a different action pending or
  running. The command queue then stops, and ``cmd_ready`` falls when the
  queue is full. Commands to other contexts behind the held one wait too.
* A release or discard received while the same action of that context is
  pending is merged into it and is not counted.
* An expiry skips a buffering period whose release or discard is pending or
  running.
* A release or discard that finds its context empty when it starts does nothing
  and is counted as rejected.

7. Page Store
=============

7.1 Banks and Records
---------------------

Each bank pairs two ``fakeram_256x128`` macros side by side, so that one access
reads or writes one 256-bit beat. A bank holds 128 pages of two beats, and both
beats of a page lie in one bank. A slice therefore stores 512 pages (32 KB).

Each bank has its own link macro with one 64-bit record per page. The record
holds the next page of its packet and, on the first page of a packet, the first
page of the next packet of the context, the metadata fields that egress returns
and the mark of a malformed packet. A fifth macro holds one free-page FIFO per
bank. Record writes wait in a write queue, which the link reads of the walker
bypass.

7.2 Allocation
--------------

The page writer takes each new page from a bank chosen by these rules, in
order of precedence:

1. The bank is none of those that the page reader reads in this cycle or in its
   next two tasks, which the link fetch has already queued.
2. A page after the first of a packet avoids the bank of the page before it,
   wherever the free lists allow (DR-13).
3. Banks are otherwise taken in turn.

A page-close record write and a tail-link write of one cycle to one link macro
are resolved by the write queue, which gives the tail link the macro first.

7.3 Input Buffer and Credit
---------------------------

If a beat of the writer still meets the walker in one bank, the walker wins and
the beat waits in the input buffer. The buffer holds seven beats
(``IN_LEAD`` + 3), and ``in_ready`` is a credit. It is low whenever the buffer
could not take every beat that may still arrive, so an accepted beat is never
lost (DR-13). Away from a full page store, rules 1 and 2 keep every conflict
short and the credit stays high.

7.4 Malformed Packets
---------------------

An admitted packet whose end of packet comes before its length field says
returns its unused pages when it ends. If the end comes later, the beats beyond
the reservation are dropped. In both cases the packet is marked malformed in
the record of its first page and counted. It is freed without being sent when
its context is released, discarded or expires.

8. Walker and Flush Scheduler
=============================

8.1 Release
-----------

A release command sets the bit of its context in the release bitmap. A discard
command or an expiry sets it in the discard bitmap. The flush scheduler picks
pending contexts round-robin and runs one walker, which serves one context at a
time. Start operations queue their walks, and the link fetch starts the next
walk while the page reader still reads the last one, so that a walk follows the
last one without a gap.

A release start reads the head and tail of the context. The walker then sends
whole packets in arrival order at one beat per cycle and frees each page as it
is read, except the first page of the last packet it has reached. The release
end operation in S3 compares the forwarded tail with that page. If they match,
the context becomes empty and the page is freed. Otherwise a resuming walk
continues from that page, so packets that arrive during a release are sent by
the same release.

When the release start finds one complete packet in the queue (head equals
tail), it empties the context in that operation, and the walker frees the pages
after reading them. No release end is then needed, so a release of one 64-byte
packet costs one operation (DR-18).

8.2 Hazards with the Writer
---------------------------

The walker never reads past the beat pointer of the writer. It reads or frees
the pages of a packet only after the end of packet and the final malformed flag
of that packet are recorded (DR-15). A packet whose first beat was admitted
before the release ends is sent by that release once its end of packet is
recorded.

8.3 Discard and Expiry
----------------------

A discard walks the chain without reading data and frees every page. It frees
the pages of a packet that is still being written once its end of packet is
recorded, and then ends. An expiry frees the packets of its context in the same
way, after the expired record has been built. Malformed packets are freed by
any of these walks without being sent.

9. Egress
=========

A slice offers a batch of one or more whole packets to the merge of the top. A
packet joins the batch once it is fully stored and the walker has read its
first beat into the egress FIFO, and a batch never exceeds 512 beats or splits
a packet. The slice offers its next batch while the current one streams
(DR-17). The top grants one slice at a time for a whole batch, round-robin
among the slices with an offer, and a slice at most once in four cycles. A
batch of at least four beats is therefore built whenever that many are ready,
so one slice alone keeps egress at one beat per cycle even with 2-beat
packets (DR-18). The top knows every batch's length from the offer, so it
issues the next grant before the current batch ends and a switch between
slices costs no cycle. While a granted
packet streams, the walker has priority in the page store, so the packet leaves
without a gap.

Egress back-pressure is registered at the west edge and broadcast as a stall to
the merge stages and to every slice. A skid buffer at the west output takes the
beats in flight. The leads of the offer, grant and stall are given in
Interface.

Every beat leaves with the metadata of its packet, rebuilt from the stored
fields. Start of packet is set on the first beat, and end of packet and the
empty-byte count on the last.

10. Notification Generator
==========================

A first-packet record is due when a packet is admitted to an empty context
whose profile has notify enable set, and an expired record on every expiry. S3
builds a due record straight into a four-entry FIFO toward the top when the
FIFO has room and no record of the context waits. Otherwise it sets the
pending bit of the context for that record type, and the generator keeps one such bit per context for each of the two
types (DR-16). It takes pending contexts round-robin and builds each record by
a notify operation from the descriptor, which holds the fields of the first
packet of the buffering period. When a context has both bits set, its
first-packet record is built first.

A release or discard of a context does not start while the context has a
record that is not yet built into the FIFO. The fields of a record are
therefore present when it is built, and no record is lost while the
notification port is stalled.

11. Timer Wheel
===============

The wheel has 64 slots, each a bitmap of 256 contexts, in one
``fakeram7_64x256`` macro. A slot pointer advances on every tick. When a packet
is admitted to an empty context whose profile has an expiry e from 1 to 62, the
context is armed in slot (pointer + e + 1) mod 64. It expires at the (e + 1)th
tick after its first packet, which is between e and e + 1 tick periods later.
An expiry of 0 never arms, and 63 is refused at the register.

The macro has one port and no write mask, so an arm is a read and a write of
the slot row. Arms wait in a four-entry arm queue, and when it is full in a
256-bit arm-pending bitmap, and are applied one every two cycles, with the slot
scan taking precedence. An arm in the bitmap needs a cycle of the descriptor
pipeline, so while one waits the slice withholds an ingress credit in every
other cycle. A burst of first packets to empty contexts is then taken at half
rate until the bitmap is empty. All 256 arms drain in 512 cycles, and the tick
period is at least 1,024 cycles, so every arm lands before its slot is scanned. At a
tick, the new current slot is read, every set bit whose descriptor is still
buffering and armed in that slot becomes an expiry operation, and the slot is
cleared. A stale bit therefore lives less than one revolution.

12. Clock Gating
================

Each slice has a root clock gate in the top. The ``busy`` output of a slice is
high while any context is non-empty, any pending bit or FIFO entry is set, any
operation is in flight, or initialization runs. The gate closes after ``busy``
has been low for 16 cycles with nothing sent to the slice. Every beat, command
or tick sent to the slice restarts that count, and 16 cycles exceed the round
trip of ``busy``. The gate opens when a first beat or a command for the slice
is taken at its port. A beat then reaches the slice in the same cycles as a
beat to a running slice and costs no ingress cycle, because an idle slice
keeps its ``in_ready`` high while its gate is closed. A command reaches its
slice four cycles later than it would a running slice. A beat that finds its
slice stopped at the ingress stage wakes it from there and waits three cycles.
The pipeline registers of the top are gated by their valid bits.
Every gate is held open during reset and initialization, and by ``scan_en`` in
shift.

With no traffic and every context empty, all eight gates close, and the
standard-cell power must stay at or below 15% of its full-load value.

13. Reset and Initialization
============================

13.1 Sequence
-------------

When ``rst_core_n`` is asserted, ``ing_ready`` and ``cmd_ready`` fall in the
same cycle, and every root gate is forced open. The reset passes the
synchronizer and the distribution registers to the slices. After it ends, each
slice clears its context table and fills its free-page FIFOs (128 cycles) while
it clears its timer wheel (64 cycles), with its gate still open. The first rise
of its ``in_ready`` marks the end of its initialization. ``ing_ready`` and
``cmd_ready`` rise, and ``STATUS`` reports the core ready, once every slice has
finished. This takes the 128 cycles of the sweep plus the latency of the
synchronizer, the distribution and the ready path, about 140 cycles after
``rst_core_n`` rises and never more than 160.

13.2 Minimum Lengths
--------------------

Each reset must last long enough, with its clock running, to reach and clear
every register, pipeline and handshake behind it. A core reset asserted in
cycle 0 reaches the registers of a slice whose clock was stopped as follows.

===================================================================  ======
Event                                                                Cycle
===================================================================  ======
``rst_core_n`` falls, synchronizer output low (asynchronous clear)   0
Top reset register and slice ``rst_core_n`` registers low            2
Root gates forced open, slice clock running                          3
Reset through the three reset registers of the slice                 6
Every slice register has seen an active edge in reset                7
===================================================================  ======

``rst_core_n`` must therefore last at least 16 ``clk_core`` cycles, more than
twice that path, so that every slice sees its reset on at least 17 edges of its
clock. The register crossing sets no length. The synchronizer of the core side
is cleared at once, the core answers no request until initialization ends, and
the APB side sees the core not ready within three ``apb_pclk`` cycles, well
inside the 128 cycles of initialization. The top and the slices leave reset in
the same cycle, so no credit or valid between them survives.

``apb_presetn`` must last at least 4 ``apb_pclk`` cycles. The first edge drops
the request of an access in flight, the core side drops its acknowledge less
than one ``apb_pclk`` cycle later, and the two stages of the acknowledge
synchronizer see it low before the release. The first access after the reset
then starts a clean handshake.

13.3 Reset of One Domain
------------------------

A core reset alone clears every buffered packet, pending command and record,
the profiles, ``TICK_PERIOD`` and the counters. The APB domain keeps running.
An APB access to a core-domain register that is in flight when the core reset
is asserted completes with an error, unless the core had already completed it,
and every such access fails until initialization ends.

An APB reset alone clears the APB slave, the staged profile word and the
counter capture, and leaves the core and its traffic running. An access in
flight is lost. A profile write in flight takes effect completely or not at
all.

When both resets are asserted together, each must meet its own minimum length,
and they may be released in either order.

14. Floorplan and Clocking
==========================

14.1 Outlines
-------------

The slice outline follows from its area. The standard cells are estimated at
5,000 um2 and the macros of section 2 take 15,320 um2 (8 x 1,404.5 +
9 x 280.9 + 1,556.1). At 53% starting utilization the core area is
38,340 um2, which at 1.2:1 gives about 214.5 x 178.7 um. The outline is
computed again by the same rule from every synthesis.

The page macros sit in a row along the south edge in four mirrored pairs, so
that the pin edges of each pair face a shared channel that holds the write
fan-out and read mux of that bank. The context-table and link macros form a
cluster at the centre with the descriptor pipeline. The free-list macro sits
beside the link macros and the timer wheel at the east end. Port registers sit
along the north edge, ingress in the west half and egress in the east half, and
the clock pin at the east end of the north edge.

The top places the slices in four columns and two rows, with channels of at
most 12 um. The north row faces north and the south row is mirrored about the
x axis, so that the pins of each row face a band of its own: a north band
above the north row and a south band below the south row. A strip along the
west edge joins the bands and holds the ingress and egress pins and the
stages that serve both bands. The two east columns are also mirrored about
the vertical axis, so that every clock pin lies toward the middle of the
die. No signal wire of the top runs over a slice, where it could take no
repeater: M7 over each slice is a routing obstruction of the top. The die is
twice as wide as it is high, 967.9 x 484.1 um (468,568 um2) on the slice
abstract of 223.1 x 184.7 um. Ingress and egress pins sit on the west edge
on M4 and M6, and every other port on the north edge on M5. Floorplan and
Power gives the detail.

14.2 Clock
----------

The clock enters on the north edge over the axis of the slice array. A
buffered spine runs down the middle column channel to the eight root gates on
that axis, and a balanced trunk runs from each gate to the clock pin on the
back edge of its slice. The budget is set on the latest arrival at SS with the
late derate, as follows.

=============================================  ==========
Segment                                        Latest
=============================================  ==========
Port to slice clock pins, gates included       350 ps
Slice clock pin to latest register or macro    240 ps
Port to latest register of a slice             590 ps
Port to latest register of the top             595 ps
Required insertion delay                       595 ps
Margin                                         5 ps in the slices, none at the top
=============================================  ==========

The split is revised from 290 ps for the trunk and 530 ps for the latest
register, with a margin of 65 ps. The revised floorplan puts the slice clock
pins up to about 500 um of wire from the port, 240 um down the spine and up
to 260 um along the channel between the rows to the far end of an outer
slice, and the tree balances every slice to the farthest. Three tree settings
gave trunks of 340 to 345 ps at best (Timing Constraints, section 7). The registers of the
west strip lie about 1,000 um of wire from the port, so the top's registers
are balanced to the slice registers within the 100 ps skew limit and may
come after the latest of them, up to the insertion limit. Clock nets use LVT
clock buffers and inverters only.

14.3 Power and Routing
----------------------

Slices route signals up to M6 and carry their supply pins on M6 straps. The
top routes signals up to M7, joins the M6 straps of the slices with M7 straps,
and carries power on M8 and M9. Each macro counts at 1.5 mW, 27 mW per slice
and 216 mW for the engine. The static IR-drop limit of 2% per
rail is shared as 0.6% inside a slice and 1.4% from the bumps to the slice
pins, because the drops of the two levels add. The top is fed from the bump
array of the tile, each rail on a 50 um grid with 16 um pads, given to sign-off
as feed points on the M9 straps.

15. Scan
========

Every flop is a scan flop except those of the reset synchronizers, which keep
their asynchronous clear. A chain holds at most 300 flops, never crosses a clock
domain and never ends on the first stage of a synchronizer. The chain count is
about one chain per 270 flops, rounded up to a multiple of four, separately for
the slice (``SLICE_SCAN_CHAINS``) and for the own logic of the top
(``TOP_SCAN_CHAINS``). The first synthesis gave 10,797 flops in the slice and
9,327 in the top, so the counts are 40 and 36. Every slice chain has its own
port pair at the top, so the top has 8 x 40 + 36 = 356 scan inputs and
outputs. Chains are stitched by location after
the first global placement, and clock gates take ``scan_en`` on their test
input. Until stitching, the RTL drives the scan outputs low. Each top-level
scan port is timed against the clock of the chain that it serves, so no
slice chain is timed against ``apb_pclk``; the stitching is fixed, and the
constraints name each port's clock. In ``func`` a scan input has a
tester-side budget and no more than a ``clk_core`` cycle to its first flop,
and in ``shift`` the whole chain is timed at 10 ns.

16. Rate
========

The engine sustains one beat per cycle on ingress and one on egress at the same
time, with ``egr_ready`` and ``ddn_ready`` held high. For packets of four beats
or more every slice meets that rate alone, so the rate holds however traffic
spreads over slices. These are the limits:

* One-beat packets to one slice enter at 1,000 beats per 1,000 cycles while
  no operation waits. A waiting operation takes an ingress cycle after 16
  cycles (section 5), so with operations at least 16 of 17 cycles carry a
  beat. One release of stored one-beat or three-beat packets from one slice
  leaves at 1,000 beats per 1,000 cycles after its first 16 cycles, which
  carry at most three idle cycles.
* A slice is granted at most once in four cycles, and it offers batches of at
  least four beats where that many are ready (section 9). In a run of one-beat
  packets to one slice, each released by its own command, the descriptor
  operations limit the rate instead (first item).
* Near a full page store the allocator can lose the choice of bank, and the
  rate is then not guaranteed.
* Back-pressure on the notification port holds the releases of contexts with a
  record not yet built.

The rate is measured by the testbench over a steady window of at least 4,000
cycles, with traffic over all slices and with all traffic in 16-beat packets to
one slice, and over one release of stored one-beat and three-beat packets
from one slice. Each figure must be 1,000 beats per 1,000 cycles
(Verification Plan).

17. Checked Rules
=================

The context protocol (arrival, release, discard, expiry and notification) and
the slice pipeline (the descriptor pipeline with its bypasses, the walker and
its progress record, the page writer with its open page, and the free lists)
are model-checked for page ownership, data, order and deadlock at two contexts
and three pages, as described in Protocol Models. Each rule below can be turned
back to its earlier form in the models, which then replay the failing case of
its finding. Every counterexample is kept as a testbench case.

==========================  =====================================  ========
Rule                        Section                                Finding
==========================  =====================================  ========
descriptor written in S3    5                                      DR-3
counts net of progress      5                                      DR-1
last page held to the end   8.1                                    DR-1
walk stops at open page     8.2                                    DR-2
walk after end of packet    8.2                                    DR-15
single-packet release       8.1                                    DR-18
commands in order           6                                      DR-14
record per type             10                                     DR-16
record built before walk    10                                     DR-16
==========================  =====================================  ========
