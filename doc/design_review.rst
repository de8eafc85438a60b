.. ----------------------------------------------------------------------------
.. design_review.rst : review findings of the plan and their fixes
.. ----------------------------------------------------------------------------

=============
Design Review
=============

1. Method
=========

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Their task was to break it.
They worked concrete cases through it step by step (area and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the hazards of the design itself), recomputed its budgets, and
reported only faults that they could show with a failing case. The plan was
then fixed. Findings DR-13 to DR-18 came from further cases worked in the same
way through the fixed plan. Every fix is a rule of the Specification, and a
later change to the architecture is reviewed in the same way.

2. Findings
===========

Each finding is listed below with its failing case, its severity, the fix and
the testbench run, model or flow result that covers it.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 7 8 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - A release frees the last page of the queue and applies its counts only
       at release end. A packet admitted in between links to the freed page,
       which another context may own, and is checked against counts that still
       include the packets sent, so a long release drops every arrival.
     - The walker keeps a progress record that S2 forwards, and the drop check
       nets it out. Only release end frees the last page reached, and it
       continues the walk if the tail has moved.
     - Testbench runs ``release`` and ``limits``. Protocol model of the slice
       pipeline.
   * - DR-2
     - high
     - A discard or expiry walks faster than the writer fills a packet,
       reaches the open page, whose record still belongs to its previous
       owner, and frees pages of another context.
     - A walker never passes the open page of the writer, and frees the pages
       of a packet only after its end of packet is recorded.
     - Testbench run ``release``. Protocol model of the slice pipeline.
   * - DR-3
     - high
     - Operations A, x, x, A on one context in four cycles. With the write in
       S4, the read of the fourth meets the write on the same edge and gets
       the old descriptor, so a page is orphaned and a second DDN is sent.
     - The macro is written at the end of S3. The operations one and two
       behind take bypasses, and the one three behind reads after the write.
     - Testbench run ``release`` (A-x-x-A and A-x-A). Protocol model of the
       slice pipeline.
   * - DR-4
     - high
     - A grant issued ahead of time assumes gap-free delivery. An ingress
       pause inside a packet under release makes its late beats collide with
       the next slice's beats in the AND-OR tree.
     - A slice offers only fully stored packets, and its walker has priority
       in the page store while a packet is granted.
     - Testbench run ``release``, with the egress scoreboard checking every
       packet whole.
   * - DR-5
     - high
     - One slice releasing one short packet per context loses about three
       cycles between contexts, and each bank conflict costs an egress beat.
       Egress falls to about 570 beats per 1,000 cycles.
     - Walks are queued, so the link fetch starts the next walk while the
       page reader finishes the last one. The fetch runs ahead of the reader,
       and allocation avoids the banks that the reader will use.
     - Testbench runs ``workload`` and ``one_slice`` (rate figures at 1,000).
   * - DR-6
     - high
     - The timer wheel macro has one port and no write mask, so an arm is a
       read and a write. First packets for new contexts alternating between
       two profiles need two accesses per cycle, and arms are lost.
     - Arms wait in an arm-pending bitmap drained one every two cycles, arm
       one slot later, and the tick period is at least 1,024 cycles.
     - Testbench run ``expiry``.
   * - DR-7
     - high
     - After reset the context table, free lists and timer wheel hold random
       data, which a beat or command in the first cycle reads. A gate closed
       in reset leaves its slice without a clock.
     - An initialization sweep after reset with every gate forced open, ready
       outputs low from the cycle reset asserts until the sweep ends, and a
       minimum reset length.
     - Testbench runs ``reset_core``, ``reset_apb`` and ``reset_both``, and
       every run from the state the simulator gives. The four-state check after
       reset is open.
   * - DR-8
     - high
     - An early end of packet leaves a 256-page reservation in use, and a
       late one takes pages that were never reserved, so the free-page count
       drifts and pages are shared.
     - The length field sets the reservation, unused pages return at end of
       packet, extra beats are dropped, and the packet is marked malformed and
       never sent.
     - Testbench run ``malformed``.
   * - DR-9
     - medium
     - One-beat packets to two non-empty contexts need a page-close record
       write and a tail-link write in one link macro in the same cycle.
     - Record writes wait in a write queue that gives the tail-link write
       the macro first, and link reads bypass the queue.
     - Testbench run ``release`` (one-beat packets alternating between two
       contexts).
   * - DR-10
     - medium
     - A root gate closes while a command that woke the slice is still in its
       port register, and ticks do not restart the count, so the release waits
       for unrelated traffic.
     - ``busy`` covers every pending state, every beat, command or tick
       restarts the 16-cycle count, and the count exceeds the round trip.
     - Testbench run ``clock_gate``.
   * - DR-11
     - medium
     - Two reads of a 64-bit counter 90 core cycles apart tear by 2^32, and a
       33-bit profile written in two words is used half new.
     - A read of the low word captures all 64 bits, and the second profile
       word commits all 33 bits in one handshake.
     - Testbench runs ``apb`` and ``reset_apb``.
   * - DR-12
     - medium
     - As planned, the top needs about 22,000 cells and the slice about
       32,000 as placed, and a mean insertion delay of 560 ps puts the latest
       register past 595 ps.
     - Sizes are counted as placed with ``CONTEXTS`` set from the first
       placement, round-trip storage is cut, the clock budget is set on the
       latest arrival (530 ps), and the east columns are mirrored.
     - Cell counts of the first synthesis and placement (Runs, Slice Size and
       CONTEXTS). The insertion-delay and skew script on the first routed tree
       is open.
   * - DR-13
     - high
     - A page-bank conflict between writer and walker lasts longer than the
       two-entry input buffer can cover, and accepted beats are lost.
     - Successive pages of a chain go to different banks where the free lists
       allow, the input buffer holds seven beats, and ``in_ready`` is a credit
       for every beat still on its way.
     - Testbench runs ``workload`` and ``limits``.
   * - DR-14
     - high
     - An expiry or a later command overtakes an accepted release and frees
       its packets, and a discard followed by a release of one context can
       run in the wrong order.
     - Commands to a context take effect in the order received and are held
       while another action of that context is pending or running. A release
       merges into a pending release, and an expiry skips a context under
       release.
     - Testbench runs ``release``, ``expiry`` and ``backpressure``. Both
       protocol models.
   * - DR-15
     - high
     - The malformed flag is written after the walker has read the first
       record of the packet, so the walker can start a packet that will never
       be sent and egress hangs.
     - The walker reads or frees the pages of a packet only after its end of
       packet and final malformed flag are recorded.
     - Testbench runs ``release`` and ``malformed``. Protocol model of the
       context messages.
   * - DR-16
     - high
     - One pending-notification bit per context: with the notification port
       stalled, a first-packet record is lost, or built with the fields of a
       later packet, when the context is released and refilled.
     - One pending bit per record type, and a release or discard of a context
       waits until its records are built.
     - Testbench runs ``expiry`` and ``backpressure``. Protocol model of the
       context messages.
   * - DR-17
     - high
     - A slice offers a packet only with eight beats in its egress FIFO, so
       one slice alone with 16-beat packets idles between packets and sends
       about 842 beats per 1,000 cycles.
     - A slice offers its next packet while the current one streams, once it
       is fully stored and its first beat is in the egress FIFO.
     - Testbench run ``one_slice`` (16-beat packets).
   * - DR-18
     - high
     - Releasing single 64-byte packets, one per context, needs release
       start, release end and the next admission, three operations in two
       cycles.
     - A release start that finds one complete one-page packet empties the
       context in that operation, and no release end is needed.
     - Testbench run ``one_slice`` (2-beat packets).

3. Found Sound
==============

The review found these parts of the plan sound:

* the outline arithmetic and the fit of the macros,
* the pin counts on every edge,
* the capacity of M7 over the north-row slices,
* the timing from top to slice with two broadcast stages,
* the SRAM read path within one cycle,
* the scan chain arithmetic,
* the idle power behind the root gates,
* the rejection of bad context IDs and opcodes,
* the stale-bit rule of the timer wheel.
