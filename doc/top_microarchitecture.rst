.. ----------------------------------------------------------------------------
.. top_microarchitecture.rst : implementation of the top level
.. ----------------------------------------------------------------------------

======================
Top Microarchitecture
======================

1. Design
=========

``dbe_top`` holds the engine's eight slices (``u_slice0`` to ``u_slice7``) and
the logic between them and the chip: the ingress steering, the egress merge,
the notification merge, command steering, the timer tick, the event counters,
the APB3 registers and one root clock gate per slice. Everything except the
APB slave runs on ``clk_core``. Every slice port is registered inside the
slice, and the boundary leads between top and slice are those of the package
``dbe_pkg`` (``IN_LEAD``, ``READY_LEAD``, ``GRANT_LEAD``, ``STALL_LEAD``,
``OFFER_LEAD``).

The top is built from the modules below. Each is in its own file under
``rtl/``.

===========================  ==============================================
Module                       Contents
===========================  ==============================================
``dbe_top_reset``            core reset synchronizers, distribution, initialization tracking
``dbe_top_ingress``          ingress skid buffer, context check, profile lookup, broadcast stages
``dbe_top_egress``           grant control, AND-OR merge tree, egress skid buffer
``dbe_top_ddn``              notification input buffers and merge
``dbe_top_command``          command check and steering
``dbe_top_tick``             tick prescaler and per-slice tick delivery
``dbe_top_counters``         eight 64-bit event counters
``dbe_top_registers``        profiles, tick period, core side of the APB handshake
``dbe_top_apb``              APB3 slave in the ``apb_pclk`` domain
``dbe_top_clock_control``    root clock gates and their control
``dbe_top_fifo``             register FIFO with registered flags
``dbe_top_skid``             two-entry skid buffer with registered output and ready
``dbe_top_arbiter``          round-robin pick
``dbe_clock_gate``           wrapper of the library clock-gate cell
``dbe_sync``                 two-stage synchronizer with asynchronous clear
``dbe_reset_sync``           reset synchronizer
===========================  ==============================================

The slices stand in two rows of four, slices 0 to 3 in the north row and
slices 4 to 7 in the south row, west to east. The south row is mirrored so
that its pins face south. The top logic stands in three places: a north band
above the north row, a south band below the south row, and a west strip that
joins the two bands and holds the ingress and egress ports. No top signal runs
over a slice. The second broadcast stage of ingress, the first egress merge
stage and the notification groups each have one copy per band, and the copy
of band b serves slices 4b to 4b + 3. The floorplan must place the slices to
match.

1.1 Storage
-----------

The main storage of the top is listed below. The egress skid depth is derived
in section 3.3.

============================  ========  =========  =====================
Storage                       Entries   Bits each  Clocking
============================  ========  =========  =====================
Ingress skid buffer           2         320        gate per entry
West and broadcast stages     4         353        gate per stage
Egress merge stages           4         320        gate per stage
Egress skid buffer            6         320        gate per entry
Egress output register        1         320        gate
Notification input buffers    8 x 2     64         gate per entry
Notification merge skids      3 x 2     64         enable
Profiles                      32        33         gate per profile
Event counters                8         64         gate per counter
Counter high-word captures    8         32         enable (``apb_pclk``)
============================  ========  =========  =====================

Synthesis of the top without the slices gives about 22,900 cells, of which
9,690 are registers and 81 are clock gates.

2. Ingress
==========

2.1 Pipeline
------------

A beat taken at the port enters a two-entry skid buffer. ``ing_ready`` is the
buffer's registered not-full flag, and it is low until initialization ends.
The head of the buffer is checked, steered and looked up on its way into the
west stage register. The west stage sends the beat when the registered
``in_ready`` of its slice is high, or when the clock control marks the slice
as ready early (section 7.3). The first broadcast stage stands in the west
strip. The second stage has one copy in each band (``gen_band[b]``), and each
copy drives the data, metadata and limits of the four slices of its band. A
copy loads only for a beat to its own band. The valid bits, one per slice,
pass the same two stages.

The cycles of a beat taken at the port in cycle t are shown below. They hold
when the beat's slice has its ``in_ready`` high two cycles before the west
stage decides.

=======================  =======  ===========================================
Stage                    Cycle    Work
=======================  =======  ===========================================
Port                     t        ``ing_valid`` and ``ing_ready`` high
Skid buffer              t+1      head select
West stage               t+2      send decision
Broadcast stage 1        t+3
Broadcast stage 2        t+4      ``in_valid``, ``in_data``, ``in_meta``, ``in_limits`` at the slice pins
=======================  =======  ===========================================

2.2 Checks and steering
-----------------------

The first beat of a packet selects the slice by context ID bits [2:0]. The
later beats of the packet go to the same slice, whatever their own ID field
holds, and only their end-of-packet bit is read. A first beat whose context
index (ID bits [10:3]) is at or above ``CONTEXTS`` marks the packet for
dropping. Its beats leave the west stage
without waiting, and the packet is counted once in counter 1 (packets
dropped). A beat without start of packet outside a packet is dropped and not
counted.

The profile index of the first beat selects one of the 32 profiles, and its
33 bits travel with the beat as ``in_limits``. A profile committed after the
lookup does not change a packet already looked up.

2.3 Ready return
----------------

``in_ready`` is taken into a register near the slice, where it is masked by
the slice's clock permit (section 7), and into a second register at the west
stage. The west stage uses that value in the cycle it decides, and the beat
reaches the slice pins two cycles later, so ``in_valid`` in cycle t follows
``in_ready`` of cycle t-4 exactly (``IN_LEAD``).

3. Egress
=========

3.1 Merge tree
--------------

Each slice's ``out_data`` and ``out_meta`` are ANDed with its ``out_valid``
and ORed with those of the other three slices of its row into the band
register of that row (``gen_band[b]``), so the wires of a slice run only to
the band in front of its pins. A middle register in the west strip ORs the
two bands, and a third register carries the result to the west end, where it
enters the egress skid buffer or the output register. A beat on ``out_valid``
at the slice pins in cycle x is in the band register in x+1, the middle
register in x+2, the west register in x+3 and on ``egr_valid`` in x+4 when the
skid buffer is empty. ``egr_valid``, ``egr_data`` and ``egr_meta`` come from
the output register.

3.2 Grant timing
----------------

``out_offer`` and ``out_beats`` are registered at the west end, where the
grant control sits. An offer at the slice pins in cycle y is seen in y+1, and
a grant decided in y+1 is on ``out_grant`` in y+2. The first beat then reaches
the slice pins in y+5 and ``egr_valid`` in y+9.

The grant control keeps a count R of the stream cycles that the packet last
granted still needs, counted from the next cycle. A stream cycle is a cycle
that the slices do not pause, that is a cycle t with ``out_stall`` low in t-2.
A grant of an N-beat packet sets R to N+2, the GRANT_LEAD-1 cycles before its
first beat and its N beats. Every later stream cycle lowers R by one.

In cycle D the control may issue a grant for cycle D+1 if R does not exceed
the number of stream cycles among D+1, D+2 and D+3. The first two are known
from the registered ``out_stall`` of cycles D-1 and D. The third is known only
from ``egr_ready`` in cycle D, which is used without a register for this one
decision. With the condition met, the packet in progress has its last beat at
the slice pins by D+3, and the new packet's first beat comes no earlier than
D+4. Without stalls the next grant is therefore issued two cycles before the
last beat of the current packet, and a switch between packets or slices costs
no cycle.

R treats every cycle after a grant as part of the granted slice's stream, so
a pause during the grant lead is counted as delaying the first beat. A slice
that does not delay its first beat for such a pause sends no later than
counted. Packets can then not overlap in the tree, and at most one idle
egress cycle follows for each such pause.

The round-robin pick starts after the slice granted last. A slice's offer is
ignored in the three decisions after its grant decision, because in those
cycles the offer register still shows the granted packet. A slice is
therefore granted again no earlier than four cycles after its previous grant.
One slice alone streams without gaps for packets of four beats or more.

3.3 Stall and skid sizing
-------------------------

``egr_ready`` is registered at the west end and that register drives
``out_stall`` of every slice. With ``egr_ready`` low in cycle t, ``out_stall``
is high in t+1 and the slices pause in t+3 (``STALL_LEAD`` = 2). The missing
beat reaches the band register in t+4, the middle register in t+5 and the
west register in t+6. The west register therefore still delivers the beats of
cycles t to t+5 after the output register has stopped.

Each cycle with ``egr_ready`` low removes exactly one beat from the stream
six cycles later. Counted over any interval that starts with the buffer
empty, the arrivals exceed the departures by at most those six beats. The
skid buffer holds six beats, and with the output register at most seven beats
are stored at the west end.

4. Notifications
================

Each slice feeds a two-entry input buffer in its band. ``ntf_ready`` is a
register, set only when the buffer, after the records accepted in this cycle
and with one record for each of the two previous cycles with ``ntf_ready``
high, still has room for one more. A slice may send two cycles after
``ntf_ready`` (``READY_LEAD`` = 2), so every record so allowed finds room. One
slice sustains two records in three cycles.

Each band has one group, which picks round-robin among the four input
buffers of its slices into a skid buffer. The port stage picks between the two
groups into a second skid buffer, whose output register drives ``ddn_valid``
and ``ddn_data``. The stages hand over with registered ready, so the port
takes one record a cycle. A record on ``ntf_valid`` in cycle x is in the input
buffer in x+1, the group skid in x+2 and on ``ddn_valid`` in x+3.

5. Commands
===========

A command taken at the port is held in the output register of a two-entry
skid buffer, whose registered ready drives ``cmd_ready``. The held command is
rejected when its opcode is 2 or 3, when bits [31:13] are not zero or when its
context index is at or above ``CONTEXTS``. A rejected command leaves in the
next cycle and is counted in counter 7 (rejected commands). Any other command
waits for its slice's registered ``cmd_ready``, masked by the clock permit,
and is then sent on that slice's ``cmd_valid`` with ``cmd_data``.

The command cycles are shown below for a command taken at the port in cycle t.

=======================  =======  ===========================================
Stage                    Cycle    Work
=======================  =======  ===========================================
Port                     t        ``cmd_valid`` and ``cmd_ready`` high
Held register            t+1      check, decision on ``cmd_ready`` of cycle t
Slice register           t+2      ``cmd_valid`` and ``cmd_data`` at the slice pins
=======================  =======  ===========================================

The slice's ``cmd_ready`` of cycle x is registered in x+1 and decides in x+1,
so ``cmd_valid`` in cycle t follows ``cmd_ready`` of cycle t-2
(``READY_LEAD``). A command taken at the port also wakes its slice (section
7.2). Commands and notifications of the south row pass the same registers as
those of the north row.

6. Registers
============

6.1 APB handshake
-----------------

The APB slave decodes an access in its setup phase. ID, CONFIG, STATUS and
COUNTER_HI are held in the ``apb_pclk`` domain and answer with no wait state.
STATUS shows the core state through two-stage synchronizers. Accesses to
TICK_PERIOD, PROFILE_HI, COUNTER_LO and reads of PROFILE_LO are core
accesses. For these the slave loads a request word (target, index, write data)
into registers and then raises ``request``. The core side synchronizes
``request`` through two stages, performs the access in one ``clk_core`` cycle,
loads its 64-bit response register and raises ``acknowledge``. The slave
synchronizes ``acknowledge``, copies the response into ``apb_prdata`` and
raises ``apb_pready`` from a register, and it lowers ``request``. The core
lowers ``acknowledge`` when it sees ``request`` low. The request word is
stable from before ``request`` rises until ``acknowledge`` is seen, and the
response is stable from before ``acknowledge`` rises until ``request`` falls.

A new core access raises ``request`` only after ``acknowledge`` of the previous
one is seen low. An access whose setup phase was missed, because it fell in
the last cycles of an APB reset, is decoded in its access phase one cycle
later.

6.2 Access time
---------------

``request`` rises at the end of the setup cycle. The core sees it after two
``clk_core`` edges and answers on the next, so ``acknowledge`` rises at most
four core cycles (4.4 ns) later and is caught by the first ``apb_pclk`` edge.
Two edges later it is seen by the slave, and ``apb_pready`` is high in the
next cycle.

The access times in ``apb_pclk`` cycles, setup cycle included, are listed
below.

=============================================  ==========
Access                                         Cycles
=============================================  ==========
APB-domain register, or an error response      2
Core access after an idle cycle                5
Core access right after another core access    6
=============================================  ==========

In the last case ``acknowledge`` of the previous access is still seen high at
the end of the setup cycle, and the request waits one cycle. Six cycles is the
worst case with a 900 MHz ``clk_core`` and a 100 MHz ``apb_pclk``.

6.3 Error responses
-------------------

An access completes with ``apb_pslverr`` and no effect in the following cases:

- the address is not mapped or not word aligned,
- a write to ID, CONFIG, STATUS, COUNTER_LO or COUNTER_HI,
- a TICK_PERIOD write of 1 to 1023,
- a PROFILE_LO write with expiry code 63,
- an access to a core-domain register while the core is in reset or
  initializing.

The last case is decided from the synchronized core-ready bit. A core access
that is already waiting when the core reset begins completes with
``apb_pslverr`` once that bit is seen low (section 8.3).

6.4 Profile commit
------------------

A PROFILE_LO write is kept in one staging register on the APB side together
with its profile index, and it completes with no wait state. A later
PROFILE_LO write replaces it. A PROFILE_HI write of profile p sends the byte
limit and, when the staged word belongs to p, the staged packet limit, expiry
and notify bit in one request. The core writes all 33 bits of the profile in
one cycle. A PROFILE_HI write with no staged word for p changes only the byte
limit. Every PROFILE_HI write empties the staging register. A PROFILE_LO read
returns the committed fields, not the staged word.

6.5 Counters and capture
------------------------

The slices' ``evt`` bits are registered, summed per counter with the top's own
drops and rejects (up to nine events a cycle), and added to the counters. An
event on ``evt`` at the slice pins in cycle x is in its counter in x+3. A
COUNTER_LO read takes all 64 bits of the counter in the cycle the core starts
the access. The low word is returned, and the high word is kept on the APB
side for COUNTER_HI of the same counter until the next COUNTER_LO read of it.
Counters clear only on a core reset and wrap at 2^64.

6.6 Timer tick
--------------

The prescaler counts ``clk_core`` cycles and pulses once every TICK_PERIOD
cycles. A period of 0 stops it, and a write restarts the count. Each pulse
sets a pending bit per slice, and the pending bit is sent as a one-cycle
``tick`` as soon as the slice's clock permit is high.

7. Clock gates
==============

7.1 Control
-----------

Each slice's clock passes a root clock gate in the top. Its control registers
three inputs of its slice: ``busy``, activity (a beat, command, tick or grant
sent in that cycle) and requests (a beat or command waiting for the slice,
or a pending tick). A fourth input, the port wake, comes from a register at
the ingress port, set for the slice of every beat taken there (from the
select of its packet's first beat), and from a register at the command port,
set for the slice of any command taken. It enters the next-state logic
without a further register. The control is
"wanted" in a cycle in which any of the four is high. It has four states:

- AWAKE: gate open and permit high. After 16 consecutive cycles that are not
  wanted the control moves to CLOSING.
- CLOSING: gate open and permit low. A wanted cycle returns it to AWAKE. After
  four quiet cycles the gate closes.
- ASLEEP: gate closed. A wanted cycle moves it to WAKING.
- WAKING: gate open and permit low for two cycles, then AWAKE.

The permit masks the slice's registered ``in_ready``, ``cmd_ready`` and
``out_offer`` in the top, and it enables tick delivery. The four cycles of
CLOSING cover the longest path from a permit to the slice pins, which is the
ingress path of section 2.3. A beat allowed by the last permit reaches the
pins no later than the third cycle of CLOSING and is reported in the same
cycle, which keeps the gate open. The 16-cycle count covers the round trip
from a send to the slice's ``busy``.

Beats are the one exception to the permit. The control also drives an early
ready bit per slice to the west stage, which sends to a slice whose masked
``in_ready`` is high or whose early ready is high (section 7.3).

The port wake is decoded from the context ID bits [2:0] alone, so a beat
that the top will drop and a command that it will reject also wake their
slice. Because every beat raises it, a slice that stopped its clock inside
a packet that it dropped (``busy`` does not count an open dropped packet)
is open again before the packet's next beat reaches the west stage. The
slices' ``evt`` and ``ntf_valid`` are taken only in cycles that follow a clock
edge of their slice, because a stopped slice holds its last outputs. Scan shift holds every gate open through the cell's test input.

7.2 Wake-up sequence
--------------------

The wake-up of a stopped slice by a first beat is shown below, counted from
the cycle t in which the port takes the beat, with the skid buffer and west
stage empty.

========  ===================================================================
Cycle     Event
========  ===================================================================
t         first beat taken at the port, slice stopped (ASLEEP)
t+1       port wake register high and next state WAKING, beat in the skid
          buffer
t+2       gate enable high (WAKING) and early ready high, beat sent from the
          west stage, first slice clock edge at the end of the cycle
t+3       beat in broadcast stage 1, second slice clock edge
t+4       permit high (AWAKE), ``in_valid`` at the slice pins and taken at
          the third slice clock edge
t+5       early ready high for the last time
t+6       masked ``in_ready`` at the west stage again
========  ===================================================================

The beat reaches the slice pins in t+4, as it would for a running slice, and
the port loses no cycle. Before this design the beat waited at the west stage
until the permit had returned through the ``in_ready`` registers, which added
seven cycles and stopped the in-order skid buffer meanwhile.

A first beat that meets its slice in CLOSING moves it to AWAKE in t+2 and is
sent in t+2 on its early ready. A command taken in cycle t wakes its slice in
the same way, waits for the permit and reaches the slice pins in t+6, four
cycles later than for a running slice (six before). A tick for a stopped slice
still wakes it through the request path and reaches the pins four cycles
later.

The request path stays as the fallback. A beat can wait behind beats to
another slice for longer than its slice stays awake, and then meets its
slice stopped at the west stage. Its request wakes the slice, early ready is
high three cycles after the beat entered the west stage, and the beat is sent
then.

7.3 Early ready
---------------

The slice computes ``in_ready`` from its own state, and the leads of Interface,
section 11.2, count edges of the slice clock. A stopped stretch therefore counts
as one slice cycle, in which ``in_ready`` keeps the value of the last edge
before the gate closed. A beat taken at the k-th edge needs ``in_ready`` high
four slice cycles before, and every beat needs a credit of its own.

The masked ``in_ready`` at the west stage in cycle D is ``in_ready`` of cycle
D-2 ANDed with the permit of D-2. With the permit high in D-2 the gate stays
open until the beat reaches the pins in D+2, so this value is exact. Early
ready in cycle D is high when the permit of D-2 was low and the state in D is
AWAKE or WAKING. The control decodes it from the state register and from a
copy of the permit two cycles old, and the wire from the array's axis to the
west stage has the rest of the cycle. It takes no input from the port wake,
which would run from the strip to the control and back in one cycle. Every
beat at the west stage raised its wake at the port at least one cycle
before, so a slice that was stopped or closing is WAKING or AWAKE by the time
its beat is there.

A slice that is idle keeps ``in_ready`` high:

- The slice sets ``in_ready`` at an edge unless its input buffer would then
  hold two beats or more, or its pipeline holds a credit back. The
  pipeline holds a credit back only in the cycle after a first beat stood
  in the port register.
- A cycle that is not wanted follows a cycle with ``busy`` low and no beat
  reported, and a beat reported in cycle c reaches the pins in c+1. The
  control reaches CLOSING only after 16 cycles that are not wanted, and ASLEEP
  only after four more. In each cycle of CLOSING, and in the stopped stretch,
  the input buffer is empty, no beat has arrived for two cycles and
  ``in_ready`` is high.
- The gate restarts on a slice whose state is that of its last edge. The
  first beat reaches its pins no earlier than the third edge after the
  restart, so the first edge computes ``in_ready`` high again.

Every slice in CLOSING, ASLEEP or WAKING therefore was idle when its gate began
to close, and no flag for this is kept. A slice whose pins see no beat keeps no
other state that could lower ``in_ready``.

The cycles with early ready high, and the credit that each send uses, are
listed below for a wake from ASLEEP with WAKING entered in cycle W and the
gate closed from cycle S, and for a wake from CLOSING with AWAKE entered in
cycle A.

=========  ============  ====================  ==========================================
Decision   Beat at pins  Edge after restart    Credit (``in_ready`` in)
=========  ============  ====================  ==========================================
W          W+2           third                 S-2, in CLOSING
W+1        W+3           fourth                S-1, last cycle of CLOSING
W+2        W+4           fifth                 stopped stretch, last edge's value
W+3        W+5           sixth                 W+1, first edge after the restart
A          A+2           (gate never closed)   A-2, in CLOSING
A+1        A+3           (gate never closed)   A-1, in CLOSING
=========  ============  ====================  ==========================================

Each credit cycle is distinct and saw no beat of its own, so the slice's
count of outstanding credits holds. From W+4, or A+2, the masked ``in_ready``
is exact again and early ready is low. Early ready also requires the state
to be AWAKE or WAKING, so the gate is open when the beat reaches the pins,
and the beat's report keeps it open for 16 more cycles.

8. Reset and initialization
===========================

8.1 Core reset
--------------

``rst_core_n`` is asserted asynchronously and released through two-stage
synchronizers. One synchronizer feeds only the masks of ``ing_ready``,
``cmd_ready``, ``egr_valid`` and ``ddn_valid``, which are low in the cycle in
which the reset is asserted. The other feeds a trunk register, and the
trunk feeds nine reset registers of the top, one for each unit (initialization,
clock control, ingress, egress, notifications, commands, tick, counters and
registers), and one ``rst_core_n`` register per slice, so the top and all
slices leave reset in the same cycle. Each unit's register stands among its
own registers, because one register could not reach both bands and the strip
within a cycle. The root gates are forced open while the top is in reset and
until initialization ends.

The sequence for a reset asserted in cycle 0 and held for the minimum of 16
cycles is shown below.

===========  ================================================================
Cycle        Event
===========  ================================================================
0            ``rst_core_n`` falls, ready and valid outputs low
2            top reset active, slice ``rst_core_n`` low
3            root gates forced open
16           ``rst_core_n`` rises
18           synchronizer output high
20           top and slices out of reset
===========  ================================================================

Each slice sees ``rst_core_n`` low on at least 17 edges of its clock, even
when its gate was closed. The top alone would need only a few cycles of
reset, and the 16-cycle minimum leaves the slices room for their own reset
distribution.

After reset every slice clears its tables and raises ``in_ready`` when done.
The top records each slice's first ``in_ready``, and initialization ends three
cycles after the last slice's first ``in_ready``. ``ing_ready`` and
``cmd_ready`` rise in that cycle, STATUS bit 0 is set, and core-domain
registers are accessible. The gates are then free to close.

8.2 APB reset
-------------

``apb_presetn`` is asserted asynchronously and released through a two-stage
synchronizer, and it must last at least 4 ``apb_pclk`` cycles. ``apb_pready``
is low in the cycle in which it is asserted. The APB reset clears the slave,
the PROFILE_LO staging register and the COUNTER_HI captures. It leaves the
core running. A core access in flight is lost. Its ``request`` falls at the
first ``apb_pclk`` edge of the reset, and the access may or may not have taken
effect in the core. The synchronizers of the core status and of
``acknowledge`` are not cleared by the APB reset, so a core ``acknowledge``
still high after it is seen and waited out before the next request.

8.3 Core reset alone
--------------------

A core reset clears the profiles, the tick period and the counters, and the
APB side keeps running. A core access waiting for ``acknowledge`` completes
with ``apb_pslverr`` once the synchronized core-ready bit falls. That bit
falls three core cycles after the reset is asserted and is seen two
``apb_pclk`` edges later. Core accesses are refused until initialization ends,
and the core side leaves any request unanswered until then. APB-domain
registers stay readable. A staged PROFILE_LO word survives and is committed
by the next PROFILE_HI write of its profile.

9. Scan
=======

Slice ``u_sliceS`` chain c is on top port bit S x ``SLICE_SCAN_CHAINS`` + c.
The top's own chains occupy the ``TOP_SCAN_CHAINS`` bits above the slices.
Their ``scan_out`` bits are driven low and their ``scan_in`` bits are unread
until the chains are stitched. ``scan_en`` reaches every slice and the test
input of every clock gate in the top. The flops of ``dbe_sync``, which carry
the asynchronous clear, are not scan flops.
