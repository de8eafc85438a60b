.. ----------------------------------------------------------------------------
.. interface.rst : ports, formats, registers and port behaviour
.. ----------------------------------------------------------------------------

=========
Interface
=========

1. Interfaces
=============

The engine has four valid/ready interfaces in the ``clk_core`` domain
(ingress, egress, commands and notifications), an APB3 slave in the
``apb_pclk`` domain, and scan. Packets enter and leave on 320-bit beats of 256
data bits and 64 metadata bits. A packet belongs to one context, and its
context ID selects one of eight slices and a context within it. Everything
seen at these ports is specified here. The structure behind them is given in
Specification.

2. Ports
========

The top-level ports are listed below. The budget is the delay outside the
engine, relative to the rising edge of its clock, in ``func`` mode. Ingress and
egress sit on the west edge and every other port on the north edge.

=================  =====  ===  ==========  =====  ======================
Port               Width  Dir  Clock       Edge   Budget
=================  =====  ===  ==========  =====  ======================
``clk_core``       1      in               north  clock, 1.111 ns
``rst_core_n``     1      in   (async)     north  asynchronous
``apb_pclk``       1      in               north  clock, 10 ns
``apb_presetn``    1      in   (async)     north  asynchronous
``ing_valid``      1      in   clk_core    west   input 500 ps
``ing_data``       256    in   clk_core    west   input 500 ps
``ing_meta``       64     in   clk_core    west   input 500 ps
``ing_ready``      1      out  clk_core    west   output 500 ps
``egr_valid``      1      out  clk_core    west   output 445 ps
``egr_data``       256    out  clk_core    west   output 445 ps
``egr_meta``       64     out  clk_core    west   output 445 ps
``egr_ready``      1      in   clk_core    west   input 445 ps
``cmd_valid``      1      in   clk_core    north  input 610 ps
``cmd_data``       32     in   clk_core    north  input 610 ps
``cmd_ready``      1      out  clk_core    north  output 610 ps
``ddn_valid``      1      out  clk_core    north  output 390 ps
``ddn_data``       64     out  clk_core    north  output 390 ps
``ddn_ready``      1      in   clk_core    north  input 390 ps
``apb_psel``       1      in   apb_pclk    north  input 4 ns
``apb_penable``    1      in   apb_pclk    north  input 4 ns
``apb_pwrite``     1      in   apb_pclk    north  input 4 ns
``apb_paddr``      12     in   apb_pclk    north  input 4 ns
``apb_pwdata``     32     in   apb_pclk    north  input 4 ns
``apb_prdata``     32     out  apb_pclk    north  output 4 ns
``apb_pready``     1      out  apb_pclk    north  output 4 ns
``apb_pslverr``    1      out  apb_pclk    north  output 4 ns
``scan_en``        1      in               north  shift mode
``scan_in``        356    in   (shift)     north  shift mode
``scan_out``       356    out  (shift)     north  shift mode
=================  =====  ===  ==========  =====  ======================

3. Handshakes
=============

3.1 Valid and Ready
-------------------

The four ``clk_core`` interfaces share these rules:

* A transfer takes place at a rising edge of ``clk_core`` at which valid and
  ready are both high.
* Every ready output of the engine is a register output and never depends on
  the valid of the same interface.
* Once the engine raises ``egr_valid`` or ``ddn_valid``, it keeps the valid
  high and the data unchanged until the transfer.
* The engine places no rule on its inputs beyond this. A valid input that
  meets a low ready is not transferred.

3.2 Ingress
-----------

A packet is a run of beats from a beat with start of packet to a beat with end
of packet, and one beat may carry both. The beats of a packet are consecutive
in the stream of transfers, with any number of idle cycles between them, and
packets are never interleaved. The first beat carries the context ID, profile
index, length and flow tag. The top steers every beat of a packet to the slice
of its first beat and reads only the end-of-packet bit of later beats. A beat
without start of packet outside a packet is dropped and not counted.

``ing_ready`` is low in reset and initialization, and while the top holds a beat
for a slice that has no room. A slice has no room for a short time after a
held cycle or a page-bank conflict with its walker. A wake from clock gating
costs no ingress cycle, unless a first beat waited behind other beats until
its slice had stopped again, and then at most three.

3.3 Egress
----------

Packets leave whole, one at a time, in the format of section 4.1. While
``egr_ready`` stays high, ``egr_valid`` never falls inside a packet. After a
cycle with ``egr_ready`` low, a packet may show idle cycles before it
continues, but only within the 16 cycles after that cycle. The packets of one context leave in the order their first beats were
accepted at ingress. Packets of different contexts leave in any order.

3.4 Commands
------------

Each transfer carries one command in the format of section 4.2. ``cmd_ready``
is low in reset and initialization, and while a command for a slice whose
command queue is full waits at the command stage (section 8).

3.5 Notifications
-----------------

Each transfer carries one DDN record in the format of section 4.3.

3.6 APB3
--------

The slave follows APB3 with wait states and error response. ``apb_pready`` is
sampled in the access phase, and ``apb_pslverr`` and ``apb_prdata`` are valid in
the cycle in which ``apb_pready`` is high. Registers in the APB domain complete
without wait states, in two ``apb_pclk`` cycles with the setup cycle. Accesses
to core-domain registers cross to ``clk_core`` by a request and acknowledge
handshake and take 5 or 6 cycles, and at most 8 when a core reset ends them
with an error. An access refused for a reason of section 6.2 completes in two
cycles, unless a core reset ends it in flight (at most 8).

4. Formats
==========

4.1 Metadata Word
-----------------

The metadata word is the same on ingress and egress. Its fields are listed
below.

========  ============================  ====================  ===========================================
Bits      Field                         On ingress            On egress
========  ============================  ====================  ===========================================
0         start of packet               marks the first beat  first beat only
1         end of packet                 marks the last beat   last beat only
6:2       empty bytes in the last beat  ignored               last beat (32 - length mod 32) mod 32,
                                                              other beats 0
9:7       context ID [2:0], slice       first beat            as received, every beat
17:10     context ID [10:3], index      first beat            as received, every beat
22:18     profile index (0 to 31)       first beat            as received, every beat
36:23     length in bytes (1 to 16383)  first beat            as received, every beat
63:37     flow tag                      first beat            as received, every beat
========  ============================  ====================  ===========================================

A packet of L bytes has ceil(L / 32) beats (1 to 512) and takes
ceil(L / 64) pages of its slice. Data beats leave as received, including the
bytes past the length in the last beat.

4.2 Command Word
----------------

The command word has the fields below.

========  ===================================================================
Bits      Field
========  ===================================================================
1:0       opcode: 0 release, 1 discard, 2 and 3 rejected
12:2      context ID, with bits [4:2] selecting the slice
31:13     reserved, must be zero, otherwise the command is rejected
========  ===================================================================

A rejected command, and a command whose context index is ``CONTEXTS`` or more,
is counted (counter 7) and has no other effect. Rejected commands are
transferred like any other.

4.3 DDN Record
--------------

A DDN record has the fields below. Types 00 and 11 are never sent.

========  ===================================================================
Bits      Field
========  ===================================================================
1:0       type: 01 first packet, 10 buffering expired
12:2      context ID
17:13     profile index of the first buffered packet
31:18     length in bytes of the first buffered packet
58:32     flow tag of the first buffered packet
63:59     packets buffered in the context when the record was built,
          saturating at 31, and 1 in a first-packet record
========  ===================================================================

4.4 Profile
-----------

Each of the 32 profiles has the fields below. They are written over APB
(section 6) and reach a slice with the first beat of every packet.

==============  =====  ====================================================
Field           Bits   Meaning
==============  =====  ====================================================
packet limit    10     packets a context may hold
byte limit      16     bytes (sum of length fields) a context may hold
expiry          6      ticks until expiry, 1 to 62, and 0 for never
notify enable   1      a first-packet record is sent only when set
==============  =====  ====================================================

5. Packet Handling
==================

5.1 Admission
-------------

A buffering period of a context starts when a packet is admitted to the empty
context and ends when the context is empty again. A packet is checked against
its own profile and dropped when any of these holds:

* its context index is ``CONTEXTS`` or more (dropped by the top),
* its length field is zero (also counted as malformed, unless the top drops it
  for its index),
* its context holds as many packets as the packet limit,
* the bytes held by its context plus its length exceed the byte limit,
* the free pages of its slice are fewer than ceil(length / 64).

A dropped packet is counted (counter 1) and has no other effect. The counts of
a context include every admitted packet until the walker fetches its last
page, which is before its last beat leaves egress, so during a release they
fall slightly ahead of the egress port. Each slice has
512 pages of 64 bytes, shared by its contexts. A packet that would leave fewer
than four pages free, or that fits only into pages still being freed, may be
admitted or dropped, because the check also holds back the first pages of the
two admissions behind it. Profiles reset to zero, so every packet is dropped
until its profile is written.

An admitted packet is counted (counter 0) and leaves the engine exactly once,
sent by a release or freed by a discard or expiry. The first packet of a
buffering period takes its expiry and notify enable from its own profile.

5.2 Release
-----------

A release sends every packet of the context in arrival order and leaves the
context empty. Packets admitted while the release runs are sent by it too. A
malformed packet is freed without being sent (counter 3). A release that finds
its context empty does nothing and is counted (counter 7). A slice serves one
context at a time, picked round-robin among those with a release or discard
pending, and the slices run in parallel.

5.3 Discard
-----------

A discard frees every packet of the context without sending it (counter 3) and
leaves the context empty. A packet that is being written when the discard
reaches it is freed once its end of packet arrives. A discard that finds its
context empty does nothing and is counted (counter 7).

5.4 Tick and Expiry
-------------------

The top sends a tick to every slice once every ``TICK_PERIOD`` cycles, and
none while ``TICK_PERIOD`` is 0. A slice whose clock is stopped holds no armed
context and takes its tick when its clock runs again. A write of
``TICK_PERIOD`` starts a new period from the cycle in which it takes effect,
which is one ``clk_core`` cycle between the start and the end of its APB
access.

The first packet of a buffering period arms its context when its profile has an
expiry e from 1 to 62. The context then expires at the (e + 1)th tick after the
packet was admitted, which is between e and e + 1 tick periods later. A later
write of the profile or of ``TICK_PERIOD`` does not move the tick at which an
armed context expires. On expiry the expired record is built, every packet of
the context is freed (counter 3) and the context is counted as expired
(counter 5). A buffering period whose release or discard is pending or
running does not expire. A release or discard ends the buffering period, and with it the arming.

5.5 Notifications
-----------------

A first-packet record is sent when a packet is admitted to an empty context
whose profile has notify enable set. An expired record is sent on every expiry,
whatever the notify enable. Each record is counted (counter 4) when it is
built. A context has at most one record of each type waiting, and its
first-packet record always leaves before its expired record. Records of
different contexts leave in any order.

5.6 Malformed Packets
---------------------

A packet whose end of packet comes before the beat count that its length
implies keeps the beats received. One whose end comes later loses the beats
beyond that count. Both are admitted (counter 0), counted as malformed
(counter 6), and freed without being sent (counter 3) when their context is
released, discarded or expires. A packet with length 0 is dropped and counted
as dropped and malformed (counters 1 and 6), unless the top drops it for its
index. A first-packet record
is still sent for a malformed first packet.

6. Registers
============

6.1 Map
-------

The registers are 32-bit words at the byte addresses below. Reserved bits
read as zero and are ignored on writes.

=================  ================  ======  ======  ============  ==============================================
Address            Name              Access  Domain  Reset         Contents
=================  ================  ======  ======  ============  ==============================================
0x000              ID                RO      apb     0x44424501    engine identifier
0x004              CONFIG            RO      apb     0x016480A0    [8:0] ``CONTEXTS``, [15:12] slices (8),
                                                                   [24:16] scan chains (356)
0x008              STATUS            RO      apb     0x00000000    [0] core ready, [15:8] slice clock running,
                                                                   one bit per slice
0x00C              TICK_PERIOD       RW      core    0x00000000    [19:0] tick period in ``clk_core`` cycles,
                                                                   0 stops the timer
0x100 + 8p         PROFILE_LO p      RW      core    0x00000000    [9:0] packet limit, [15:10] expiry,
                                                                   [16] notify enable
0x104 + 8p         PROFILE_HI p      RW      core    0x00000000    [15:0] byte limit
0x200 + 8k         COUNTER_LO k      RO      core    0x00000000    counter k bits [31:0]
0x204 + 8k         COUNTER_HI k      RO      apb     0x00000000    counter k bits [63:32] of its last capture
=================  ================  ======  ======  ============  ==============================================

The CONFIG value shown holds for ``CONTEXTS`` = 160 and 356 scan chains. During
initialization STATUS reads 0x0000FF00, because every slice clock is held
running. Profiles are numbered p = 0 to 31 and counters k = 0 to 7.

6.2 Errors
----------

An access completes with ``apb_pslverr`` and has no effect in these cases:

* an unmapped address, or one whose bits [1:0] are not zero,
* a write to a read-only register,
* a write of PROFILE_LO with an expiry of 63,
* a write of TICK_PERIOD with a value from 1 to 1023,
* any access to a core-domain register while the core is in reset or
  initializing, including one in flight when the core reset is asserted,
  unless the core had already completed it.

A read that completes with an error returns zero.

6.3 Profile Writes
------------------

A write of PROFILE_LO p is staged on the APB side and completes without wait
states. A write of PROFILE_HI p commits the byte limit together with the staged
low word, if that word was written for the same p, and otherwise with the
present low word of p. Both words of p change in one handshake, and the staged
word is then cleared. A read of either word returns the committed value.

6.4 Counter Reads
-----------------

A read of COUNTER_LO k captures all 64 bits of counter k in one ``clk_core``
cycle, returns bits [31:0] and keeps bits [63:32] for COUNTER_HI k. A read of
COUNTER_HI k returns the kept word without a new capture. Counters wrap at
2^64, clear only on a core reset, and are not cleared by reads.

7. Event Counters
=================

Each slice reports its events on ``evt[7:0]``, and the top adds its own. The
eight counters are listed below.

===  ==========  ==============================================================
k    Name        Counts
===  ==========  ==============================================================
0    admitted    packets admitted
1    dropped     packets dropped by a limit, for lack of pages or for length 0,
                 and by the top for a context index of ``CONTEXTS`` or more
2    sent        packets sent, counted when the slice sends their last beat
3    freed       admitted packets freed without being sent (discard, expiry,
                 malformed)
4    notified    DDN records built
5    expired     contexts expired
6    malformed   packets with early end, late end or length 0, unless the top
                 drops them for their index
7    rejected    commands with a bad opcode, reserved bits set or a context
                 index of ``CONTEXTS`` or more, and releases or discards that
                 found their context empty
===  ==========  ==============================================================

Every packet accepted at ingress is counted once in counter 0 or 1, and every
admitted packet once more in counter 2 or 3 when it leaves. Events reach the
counters a few cycles after they are seen at the ports, so exact totals are
read after the engine has been idle for 64 cycles.

8. Order of Requests
====================

Packets and commands of one context meet in the descriptor pipeline of their
slice, which is not visible at the ports. A first beat accepted at the ingress
port is admitted at most 40 cycles later while ``ing_ready`` stays high, and a
command takes effect no earlier than the cycle after it is accepted. A packet
is therefore ahead of a command when its first beat is accepted at least 40
cycles before the command, with ``ing_ready`` high in those cycles. A packet is
behind a command when its first beat is accepted after the command has ended.
Every command has ended once 1,024 cycles have passed after it without a
transfer on ingress, egress or notifications, with ``egr_ready`` and
``ddn_ready`` high. Between these, the order is free, and each outcome below
lists what either order gives.

.. list-table:: Outcomes where requests meet
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Enqueue and release of one context at once
     - The packet is either sent by the release after the packets before it,
       or left as the first packet of a new buffering period (first-packet
       record if enabled, context armed). It is never lost, sent twice or
       reordered.
   * - Command and admission in one cycle
     - For other contexts both take effect, admission first, and the command
       waits at most 16 cycles in its slice. For one context the rows below
       apply.
   * - Discard during a release, or release then discard
     - The discard waits until the release ends, and every packet admitted
       before that is sent. The discard then frees the packets admitted
       later, or is counted as rejected if there are none.
   * - Discard while a packet of the context is written
     - The packet is freed once its end of packet arrives and is never sent.
   * - Release then release
     - Every packet is sent once, in order. The second release is merged if
       the first has not started. Otherwise it runs after it and sends the
       packets admitted since, or is counted as rejected. Counter 7 rises by
       0 or 1.
   * - Discard then release
     - The release waits until the discard ends, and every packet admitted
       before that is freed. The release then sends the packets admitted
       later, or is counted as rejected if there are none.
   * - Discard then discard
     - As release then release, with every packet freed.
   * - Expiry of a context under release or discard
     - No expiry, no expired record. A release or discard accepted near the
       expiry tick either prevents it, or runs after it on what the context
       then holds and is counted as rejected if that is nothing.
   * - Profile write against a lookup
     - A packet uses the old or the new profile in full, never a mix. A first
       beat accepted after the PROFILE_HI access completes uses the new one.
   * - Counter read against increments
     - The capture is taken in one cycle between the start and the end of the
       access, so its 64 bits are never torn. Events of that cycle may fall
       on either side.
   * - Beat or command to a sleeping slice
     - The slice clock starts when the first beat or the command is accepted.
       The beat reaches the slice as fast as it would a running slice, and
       ``ing_ready`` stays high (section 3.2). The command waits four cycles at
       the command stage, and ``cmd_ready`` may fall briefly. Nothing is lost.
   * - Malformed packet
     - A packet with an early or late end is admitted, counted as malformed
       and freed unsent by the next release, discard or expiry (section 5.6).
       A packet of length 0 is dropped and counted as malformed.
   * - Full page store
     - A packet that needs more pages than are free is dropped (counter 1),
       and one that fits with fewer than four pages to spare may be (section
       5.1). Ingress keeps running.
   * - Context ID with index ``CONTEXTS`` or more
     - Packet dropped by the top (counter 1), command rejected (counter 7).
   * - Bad opcode or reserved bits set
     - Command transferred and rejected (counter 7), no other effect.
   * - Notification port held for long
     - Admissions continue and records wait, at most one of each type per
       context. Releases, discards and expiries of contexts with a record
       waiting are held, so ``cmd_ready`` can stay low. When ``ddn_ready``
       returns, every record leaves and the held actions run.
   * - Egress held for long
     - Packets wait and ingress continues until the page store is full, after
       which packets are dropped. Records keep leaving. Commands queue, and
       ``cmd_ready`` can stay low once a held command fills a slice queue.
   * - APB access during core reset or initialization
     - Core-domain registers complete with ``apb_pslverr`` and no effect. ID,
       CONFIG, STATUS and COUNTER_HI respond normally.
   * - Framing error
     - A beat without start of packet outside a packet is dropped without a
       count. A start of packet inside a packet breaks the rule of section
       3.2, and the behaviour after it is defined again from the next core
       reset.

9. Reset at the Ports
=====================

9.1 Outputs
-----------

The outputs behave as follows during each reset. Neither reset affects the
ports of the other domain, except as stated.

=========================  ================================================  ==================================
Ports                      During core reset and initialization              During APB reset
=========================  ================================================  ==================================
``ing_ready``,             low from the fall of ``rst_core_n`` until every   unaffected
``cmd_ready``              slice has initialized
``egr_valid``,             low from the fall of ``rst_core_n`` until         unaffected
``ddn_valid``              traffic resumes
``apb_pready``,            core-domain accesses complete with an error       low
``apb_pslverr``
``apb_prdata``             zero for a failed access                          zero
=========================  ================================================  ==================================

The fall of ``rst_core_n`` lowers ``ing_ready``, ``cmd_ready``, ``egr_valid``
and ``ddn_valid`` at once, through an asynchronously cleared synchronizer and
without a ``clk_core`` edge. The fall of ``apb_presetn`` lowers ``apb_pready``
in the same way, and ``apb_pslverr`` and ``apb_prdata`` clear at the next
``apb_pclk`` edge.

A core reset cuts a packet that is leaving on egress, which then has no end of
packet, and loses every packet and record held. The sender should start a new
packet after the reset, because beats of a cut packet arrive outside a packet
and are dropped. ``ing_ready``, ``cmd_ready`` and STATUS bit 0 rise at most 160
``clk_core`` cycles after ``rst_core_n`` rises, together with the rise of the
last slice.

9.2 Lengths and Order
---------------------

``rst_core_n`` must stay low for at least 16 ``clk_core`` cycles and
``apb_presetn`` for at least 4 ``apb_pclk`` cycles, with the clock of each
running. Specification, section 13.2, derives both. The two resets may be asserted and
released in any order and at any time relative to each other.

9.3 Reset of One Domain
-----------------------

The effects of a reset of one domain are listed below.

.. list-table:: Reset of one domain
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect at the ports
   * - Core alone
     - Packets, records, pending commands, profiles, ``TICK_PERIOD`` and
       counters are cleared. APB-domain registers keep their values, the
       staged profile word and counter captures included. An access to a
       core-domain register in flight fails, unless the core had already
       completed it.
   * - APB alone
     - Traffic, profiles, ``TICK_PERIOD`` and counters are kept. The staged
       profile word and the counter captures clear. An access in flight is
       lost, and a profile write in flight takes effect completely or not at
       all.
   * - Both
     - Everything is cleared, and the core initializes after its release.

9.4 First Access after Reset
----------------------------

In the first ``clk_core`` cycle after ``rst_core_n`` rises, ``ing_ready`` and
``cmd_ready`` are low, and no transfer takes place until initialization ends.
An APB access to a core-domain register fails until STATUS bit 0 is set. An
APB access that starts in the first ``apb_pclk`` cycle after ``apb_presetn``
rises is held with ``apb_pready`` low until the slave has left reset, and then
completes normally.

10. Scan Ports
==============

``scan_en`` high selects shift, in which both clocks run at 10 ns and every
clock gate is held open. ``rst_core_n`` and ``apb_presetn`` are held high while
``scan_en`` is high. Every chain holds at most 300 flops and is shifted by the
clock of its own domain, so the chains of the APB domain are shifted by
``apb_pclk``. Chain c of slice ``u_sliceS`` is on bit S x K + c of ``scan_in``
and ``scan_out``, with K = ``SLICE_SCAN_CHAINS`` (40). The T =
``TOP_SCAN_CHAINS`` (36) chains of the top are on bits 8K to 8K + T - 1.
``scan_en`` is low in ``func``.

11. Slice Ports
===============

11.1 Ports
----------

The slice partition ``dbe_slice`` has the ports below, all on its north edge.
Every input is registered inside the slice and every output is a register.
The slice ports carry only what the slice reads, so the empty-byte field of
the metadata word, the slice number and the opcode's upper bit of the command
stay at the top.

================  =====  ===  =========================================================
Port              Width  Dir  Contents
================  =====  ===  =========================================================
``clk_core``      1      in   clock from the root gate of the slice
``rst_core_n``    1      in   synchronous active-low reset from a register of the top
``in_valid``      1      in   beat valid
``in_data``       256    in   beat data
``in_meta``       59     in   metadata word of section 4.1 without its empty-byte field:
                              [1:0] as bits 1:0, [58:2] as bits 63:7
``in_limits``     33     in   profile of the packet with its first beat: [9:0] packet
                              limit, [25:10] byte limit, [31:26] expiry, [32] notify
``in_ready``      1      out  ingress credit
``out_offer``     1      out  a batch of fully stored packets is offered
``out_beats``     10     out  beats of the offered batch, 1 to 512
``out_grant``     1      in   one-cycle grant of the offered batch
``out_valid``     1      out  egress beat valid
``out_data``      256    out  egress beat data, ignored while ``out_valid`` is low
``out_meta``      64     out  metadata word of section 4.1
``out_stall``     1      in   egress stall
``ntf_valid``     1      out  record valid
``ntf_data``      64     out  DDN record of section 4.3
``ntf_ready``     1      in   record ready
``cmd_valid``     1      in   command valid
``cmd_data``      9      in   command checked by the top: [0] discard, [8:1] context
                              index in the slice (ID[10:3])
``cmd_ready``     1      out  command ready
``tick``          1      in   one-cycle tick pulse
``busy``          1      out  slice holds state or work (Specification, section 12)
``evt``           8      out  one-cycle pulse per event, bit k for counter k
``scan_en``       1      in   shift enable
``scan_in``       K      in   scan chain inputs
``scan_out``      K      out  scan chain outputs
================  =====  ===  =========================================================

11.2 Leads
----------

Cycles are counted at the slice pins. The leads below are constants of the
shared package.

================  =====  ========================================================================
Constant          Value  Rule
================  =====  ========================================================================
``IN_LEAD``       4      the top drives ``in_valid`` in cycle t only if ``in_ready`` was high in
                         cycle t - 4, and the slice accepts every such beat
``READY_LEAD``    2      for commands and records, the sender drives valid in cycle t only if
                         ready was high in cycle t - 2, and the receiver takes every such valid
``GRANT_LEAD``    3      the first beat of a batch granted in cycle g appears in cycle g + 3,
                         the others in the following cycles
``STALL_LEAD``    2      ``out_stall`` high in cycle t makes the stream pause in cycle t + 2, and
                         it continues one cycle later
``OFFER_LEAD``    2      ``out_offer`` in cycle g + 1 still shows the granted batch and is
                         ignored, and from g + 2 it shows the next batch or is low
================  =====  ========================================================================

11.3 Rules
----------

The beats of one packet reach one slice in order, and the top never
interleaves packets on ingress. ``in_limits`` travels with the first beat of a
packet. A receiver of commands or records keeps its ready high only while it
has room for everything that can still arrive. An offer is never withdrawn.
Its ``out_beats`` may grow by whole packets until it is granted, and a grant
in cycle g takes the value shown in cycle g - 2, which the slice then sends.
The top grants in cycle g only when the batch under way has its last beat at
the slice pins by cycle g + 2, and it never grants a slice within four cycles
of a grant to it.

The leads count edges of the slice clock, so a stretch with the clock stopped
counts as one cycle, in which every output keeps its last value. The top
drives ``in_valid`` only in cycles in which the slice clock runs. A slice with
an empty input buffer and no beat at its pins in the two cycles before an edge
raises ``in_ready`` at that edge, and the top relies on this when it sends to
a slice whose clock has just restarted. ``tick`` and ``evt`` carry one-cycle
pulses, and ``busy`` is a level that is high from reset
until initialization ends. The first rise of ``in_ready`` after reset marks the
end of initialization of the slice.
