.. ----------------------------------------------------------------------------
.. design_review.rst : review findings of the plan and their fixes
.. ----------------------------------------------------------------------------

=============
Design Review
=============

1. Method
=========

The plan was reviewed independently before design work, from the
requirements and the plan alone, with the aim of breaking it. Concrete cases
were worked through it step by step (area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the hazards of the design itself), its budgets were recomputed, and
only faults that could be shown with a failing case were reported. The plan was
then fixed. Findings DR-13 to DR-18 came from further cases worked in the same
way through the fixed plan. Every fix is a rule of the Specification, and a
later change to the architecture is reviewed in the same way.

The top floorplan was revised after the first full pass, because the nets of
the south-row slices crossed the north-row slices on M7 with no site for a
repeater. The revision mirrors the south row so that its pins face a band of
its own, joins the two bands by a strip along the west edge, and moves the
clock pins and root gates into the channel between the rows. It was reviewed
in the same way, from the requirements, the revised plan and the figures of
the first floorplan, and its findings are given in section 4.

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
     - Cell counts of the first synthesis and placement (Slice Size and
       CONTEXTS, section 1). The insertion-delay and skew script on the first routed tree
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
     - With one pending-notification bit per context and the notification
       port stalled, a first-packet record is lost, or built with the fields
       of a later packet, when the context is released and refilled.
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

4. Revised Top Floorplan
========================

4.1 Findings
------------

The findings on the revision are listed below. The geometry behind them is
that of the first floorplan's rules with a strip of 23 column steps
(39.744 um), which gives a die of 961.038 x 480.600 um with bands of 185 rows
(49.95 um). Wire delays are the 68 ps per 100 um of a repeated wire in Timing
Constraints, section 6.2, against the 1,081 ps of one cycle less the setup
uncertainty.

.. list-table:: Findings on the revised top floorplan
   :header-rows: 1
   :widths: 7 8 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-19
     - medium
     - The scan chains of a south-row slice, routed through the west strip and
       along the south band, run 1,240 to 1,460 um from slice 7 to the north
       edge, about 840 to 990 ps of repeated wire. Its scan ports then miss
       their ``func`` timing (1,170 to 1,320 ps against 1,081 ps), and with
       the scan groups over each column they miss ``shift`` timing by about
       590 ps.
     - The chains of a south-row slice run up the column channel beside its
       column, with rows there for their repeaters.
     - Scan port timing in both modes at SS on the routed top. Scan shift
       simulation through every chain.
   * - DR-20
     - medium
     - With the strip, the middle column channel lies 20 um east of the middle
       of the die, and the trunk to slices 3 and 7 is about 543 um, about
       298 ps against 290 ps. The slice's tree already took 239.8 of its
       240 ps, and a clock pin at the east end of the back edge meets a page
       macro 3.5 um away, so its farthest sinks move about 16 um further and
       the latest register lands near 540 to 550 ps against 530 ps.
     - The clock pins and root gates sit on the axis of the slice array, the
       slice leaves rows between its last page macro and the clock pin, and
       the slice's tree is measured against 240 ps before the split is kept.
       Otherwise the split is revised within 595 ps and 100 ps.
     - Clock tree check across the levels on the routed top, with insertion,
       skew, trunk and slice tree at SS.
   * - DR-21
     - medium
     - A beat for a sleeping slice waits at the west stage until the gate
       opens and ``in_ready`` returns, about six cycles, and the in-order skid
       buffer stops all ingress meanwhile. Bursts of 24 beats moving among
       slices that were emptied between bursts reach about 800 beats per
       1,000 cycles.
     - The wake is raised at the ingress port stage from the first beat's
       slice select, and the stages to the slice cover the opening of the
       gate, so a wake costs latency and no ingress cycle.
     - Testbench run of bursts moving among sleeping slices, printing the
       ingress rate (1000).
   * - DR-22
     - high
     - Commands and notifications of the south row pass the strip. From the
       command stage below the ``cmd_*`` pins to the command pins of slice 7
       (R180, about x = 859 um) that route is about 1,764 um, or 1,341 ps
       with the clock to output and the slice's 71 ps, so a register is needed
       each way. The slice's ``cmd_ready`` credit counts on ``READY_LEAD`` = 2
       (Interface, section 11.2), and a register each way makes the lead 4.
       With the head of slice 7's four-entry queue held (a release of a
       context whose discard is running), the commands allowed by
       ``cmd_ready`` in cycles -4 to 0 land in cycles 0 to 4, and the fifth
       meets a full queue. The hop from the south group of the notification
       merge to the port stage is about 1,400 um (about 1,080 ps with its
       merge mux). A register each way there gives the two-entry skid
       buffer of the port stage a ready loop of three cycles. When
       ``ddn_ready`` falls while the south group sends a record every cycle,
       records keep arriving for two cycles after that buffer is full.
     - Route the command, notification, ``evt``, ``tick`` and reset nets of
       the south row down the middle column channel. The command stage to
       slice 7 is then about 774 um (about 670 ps) and the south group to the
       port stage about 440 um, both one cycle with no added register, so
       every lead at the slice pins is kept. The scan chains of slices 4 and 5
       then take the strip and the west channel, and those of slices 6 and 7
       the east channel, which leaves the middle channel about 160 nets
       besides the spine. Where a hop cannot be kept to one cycle, its
       handshake ends in the south band and the hop gets a buffer of at least
       its ready round trip plus one entry.
     - Testbench run with the command queue of a south-row slice held and at
       least five more commands to that slice, and a run with ``ddn_ready``
       low in single cycles while four south-row slices send records, with
       the scoreboard counting every command and record. Flat timing of these
       paths to slices 4 and 7 at SS.
   * - DR-23
     - medium
     - The fix of DR-21 keeps the rules that a beat waits at the west stage
       while its slice's ``in_ready`` is low and that ``in_ready`` stays low
       until the clock runs (Specification, section 12). In the wake-up
       sequence of Top Microarchitecture, section 7.2, a wake raised one stage
       earlier moves the send decision only from D+7 to D+6, so ingress still
       stops for six cycles and bursts of 24 beats give 24 of 30 cycles, 800
       per 1,000. Even a permit that rose in the cycle after the wake passes
       the top's two ready registers, which costs two cycles (923 per 1,000).
       A wake raised only for first beats also misses the later beats of a
       packet that its slice dropped, whose gate can close in a gap inside the
       packet because ``busy`` does not count an open dropped packet.
     - A beat whose wake the port stage raised is sent without waiting for the
       permit. A stopped slice holds the ``in_ready`` it had when it stopped,
       and nothing behind it changes, so that value is a valid credit. For a
       beat in the port stage in cycle P, the wake register is high in P+1,
       the gate control takes it in P+2 and enables the gate in P+3. The first
       slice edge, at the end of P+3, is the one that captures the beat at the
       pins, with no cycle to spare. The wake is raised for every beat, from
       the slice of its packet.
     - The run of DR-21 at an ingress rate of 1000. Directed tests of a beat
       that reaches a sleeping slice on its first clock edge, and of a packet
       dropped by its byte limit with a 40-cycle ingress gap before its end.
   * - DR-24
     - low
     - The plan caps the die at 480,000 um2, but the locked die-area goal of
       the top is 470,000 um2. The revised die is 461,875 um2, 1.7% under the
       goal. At 2:1 the area is twice the square of the height, so the goal
       holds only while each band stays within about 51.7 um, 1.8 um more
       than planned, and the strip within 46.7 um. The plan's own cap would
       allow bands of 54.6 um. The slice (40,838 um2) is 1.1% under its goal
       of 41,300 um2.
     - The plan states the locked goal and derives the largest band and strip
       from it. The floorplan script stops when the die exceeds the goal.
     - Floorplan check of the revised top against the die-area goal, and the
       die-area figure of sign-off at both levels.
   * - DR-25
     - low
     - The APB pins start at a fixed 620 um, between the scan groups of
       columns 2 and 3 (Floorplan and Power, section 3). The strip moves
       column 2 east by 39.744 um, so its scan group of 178 pins at 0.192 um
       spans 600.1 to 634.1 um, and the 83 APB pins (620.0 to 635.7 um) lie
       inside it. The script also puts ``clk_core`` at the middle of the die
       (480.5 um), which is over slice 1 and not over the middle channel
       (about 500.4 um).
     - The north-edge groups are placed from the measured slice boxes, with
       APB after the east end of the column 2 scan group and the clock,
       reset and scan enable over the middle column channel.
     - Floorplan check of the revised top, failing on two pins closer than
       their pitch and on a clock pin outside the middle column channel.

4.2 Found Sound
---------------

The review found sound the outline of 961.038 x 480.600 um with channels of
11.8 and 11.9 um, the 644 west pins (61.8 um) and 898 north pins (172 um) at
their pitches, the column channels for the chains of two south-row slices
(160 nets on about 400 free M5 and M7 tracks), the channel between the rows
for the clock branches, ``busy`` and the gate control nets, every ingress,
egress, ready, offer, grant and stall hop within one cycle with
``IN_LEAD``, ``GRANT_LEAD``, ``STALL_LEAD`` and ``OFFER_LEAD`` unchanged (the
longest about 1,130 um, about 910 ps with the slice's 71 ps), the scan ports
through the column channels (up to about 815 um, about 700 ps against the
slice's 780 and 750 ps), the 483 um trunk to the outer slices, and the
mirrored slices, whose pins stay on the top's tracks and whose abstract and
SRAMs allow every orientation used.

The drop share over the slices with M7 carrying power only, and the clock
arrival at the top's registers at the ends of the south band (up to about
910 um of clock path from the port), depend on strap widths and a routed
tree that the plan does not give, and were not settled by reading.

4.3 Implementation of the Findings
----------------------------------

The fixes and the runs that cover each row of section 4.1 are given below.
Run names are those of the run table (Runs, section 1).

.. list-table:: Implementation of the findings
   :header-rows: 1
   :widths: 8 42 50

   * - ID
     - Fix as built
     - Covered by, and result
   * - DR-19
     - The chains of a south-row slice leave its pins in the south band and
       reach their ports up the strip or a column channel beside their
       column.
     - ``make check-scan`` on top-final-16 passes 356 of 356 chains, the
       longest of 274. ``make check-floorplan-routed`` finds no south-row scan
       wire outside its column. Scan port timing in both modes at SS passes in
       signoff-top-16 on the slice's views. Flat timing missed by up to
       112.4 ps in func mode on top-final-16, because every scan port was
       timed against both clocks and so held to the crossing bound. Each
       scan port is now timed against its chain's clock alone, and flat
       timing of top-final-32 finds no scan path under 0 ps.
   * - DR-20
     - The clock pin and root gates are on the array's axis, with a bay of
       rows beside the slice clock pin and tree hops of up to 150 um with
       BUFx24.
     - ``make check-clock-tree`` on top-final-16 gave a skew of 34.7 ps, an
       insertion of 598.7 ps against 595 ps and a trunk of 344.8 ps against
       290 ps. The specification's split is revised to 350 ps of trunk
       (Specification, section 14.2), and with the clock padding taken out
       by the ECO stage, top-final-18 gives 592.4 ps of insertion, 52.5 ps
       of skew and trunks up to 346.0 ps.
   * - DR-21
     - The wake is raised at the ingress port for every beat and at the
       command port, and early ready is decoded from the gate state.
     - The testbench run ``clock_gate`` with bursts among sleeping slices
       gives 1000 beats per 1,000 cycles, with 200 of 200 bursts seen asleep
       (func-top-17).
   * - DR-22
     - Commands and records of the south row take the middle column channel,
       with no added register.
     - The testbench cases of DR-22 in ``release`` and ``backpressure``
       (func-top-17). Their wires meet setup in signoff-top-16.
   * - DR-23
     - The wake is raised for every beat, and a beat is sent on early ready
       only while the gate is WAKING or the permit is catching up.
     - The testbench cases of DR-23 in ``clock_gate`` (func-top-17).
   * - DR-24
     - The floorplan script and ``check-floorplan`` hold the die to the locked
       goal of 470,000 um2.
     - ``make check-floorplan`` on top-final-16 gives 461,875 um2. The goals
       of signoff-top-16 cover it as well.
   * - DR-25
     - The APB pins start from 48 um, and the clock is over the middle column
       channel.
     - ``make check-floorplan`` on top-final-16 (its clock_pin check). No check
       of pin pitch was added, and ``place_pin`` sets each pin on its own
       track.

The implementation found one case that neither review had worked. The top's
registers in the west strip lie up to about 1,000 um of wire from the clock
pin, and the tree builder balances every register to the latest of them, so
the trunk to the slices grew with them (row DR-20 above).
