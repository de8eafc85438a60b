.. ----------------------------------------------------------------------------
.. verification.rst : testbench, reference model and runs
.. ----------------------------------------------------------------------------

=================
Verification Plan
=================

1. Testbench
============

The testbench ``dbe_tb`` drives the engine top ``dbe_top`` at its ports only.
It was written from Specification and Interface, without reference to the RTL
behind the ports. Every slice is tested where it stands, so the same runs
verify ``dbe_slice`` as ``dut.u_slice0`` to ``dut.u_slice7``. Each run starts
both resets at their minimum lengths, so a run from a random or all-ones
start state is the same run.

The files of the testbench are listed below.

==========================  ====================================================
File                        Contents
==========================  ====================================================
``dbe_tb.sv``               clocks, resets, port rules, register access, the run
                            selected by ``+test=NAME``
``dbe_tb_tests.svh``        the directed runs, one task each
``dbe_tb_pkg.sv``           bounds, register map and types, with the classes
``dbe_model.svh``           reference model of the engine at its ports
``dbe_scoreboard.svh``      egress, record and counter checks against the model
``dbe_packet.svh``          one packet, its beats and what became of it
``dbe_operation.svh``       one release, discard or expiry
``dbe_arm.svh``             one arming of the buffering timer and its window
``dbe_env.svh``             queues and port state shared by the modules
``dbe_random.svh``          seeded generator for stimulus
``dbe_log.svh``             failure reporting and the cycle count
``dbe_ingress_driver.sv``   ingress beats, with idle cycles inside packets
``dbe_command_driver.sv``   command words
``dbe_egress_monitor.sv``   ``egr_ready`` pattern and beat capture
``dbe_record_monitor.sv``   ``ddn_ready`` pattern and record capture
``dbe_apb_master.sv``       APB3 accesses, aborted by an APB reset
==========================  ====================================================

Cases are written in SystemVerilog in ``dbe_tb_tests.svh``, because a run reads
no file. Every packet carries a unique flow tag, which identifies it on egress
and in records. Stimulus comes from the testbench's own generator, seeded by
``+seed`` (default 1), so a run repeats whatever the simulator does with its
own random state. After the first reset every run reads ``CONTEXTS`` from
CONFIG, so the runs follow the design under test, and the ``apb`` run checks
that value against the shared package.

2. Reference Model
==================

2.1 Outcomes
------------

The model follows every packet from its first beat at ingress to its fate:
sent, freed, dropped, or lost in a core reset. Where Interface leaves the order
of two requests free (section 8), the model keeps every outcome that the rules
allow and settles it from what the ports show later. It uses these bounds from
Interface.

==============================================  ===============================
Bound                                           Value
==============================================  ===============================
First beat at the port to admission             at most 40 cycles
Quiet cycles after which every command ended    1,024, with both readies high
Core-domain APB access                          under 8 ``apb_pclk`` cycles of
                                                access phase
Initialization after ``rst_core_n`` rises       more than 128 and at most 160
                                                cycles
Tick phase                                      a new period from the cycle in
                                                which ``TICK_PERIOD`` is written
==============================================  ===============================

A packet whose first beat precedes a command by more than 40 cycles is taken
by that command. One that arrives while a command may still run is taken by it
or left, and either fate is accepted once the ports show which. An admission is
decided from bounds on the context's packet and byte counts and on the slice's
free pages. The upper bound counts every packet not yet seen to leave egress,
and the lower bound only packets that no command can have taken yet. A packet
is required to be admitted when it fits under the upper bound and to be dropped
when it does not fit under the lower one. A packet that would leave fewer than
four pages of its slice free may go either way, as Interface, section 5.1
allows. The testbench settles the model only after 1,024 quiet cycles.

An expiry is expected at the (e + 1)th tick after admission, taken over every
cycle in which the ``TICK_PERIOD`` write can have started the period and every
cycle in which admission can have happened. The record may come up to 700
cycles after that tick, plus every cycle in which ``ddn_ready`` was low.

2.2 Checks
----------

The scoreboard and the port monitors make the checks below. Each failing check
calls ``$error``, and the run ends with ``BENCH FAIL``.

=====================  ========================================================
Port or state          Check
=====================  ========================================================
Egress                 every packet whole, data and metadata of every beat as
                       Interface, section 4.1 rebuilds them, packets of one
                       context in arrival order, never before their last beat
                       arrived, never a dropped, malformed, freed or
                       pre-reset packet, never without a release
Egress handshake       beat held unchanged until taken, no idle cycle inside a
                       packet while ``egr_ready`` stays high
Drops                  packet limit, byte limit (reaching it is admitted), free
                       pages of the slice, length 0, profile never written,
                       context index of ``CONTEXTS`` or more
Counter rises          exact rises of named counters across a case, read
                       after the ports have been quiet for 1,024 cycles
Releases               every packet admitted before a release is sent by it,
                       and packets that arrive while it runs go with it
DDN records            all fields, a first-packet record exactly once for
                       each admission to an empty context with notify enable,
                       with a count of 1, and an expired record inside its
                       window, with the head packet and the count, after the
                       first-packet record and never for a context under
                       release, and both bands served while both have records
                       waiting
Commands               every command queued is transferred, and the rises of
                       counters 2, 3 and 7 across a held command queue
Counters               all eight against the model after every drain, with
                       admitted plus dropped equal to packets received and
                       admitted equal to sent plus freed
Reset                  ``ing_ready`` and ``cmd_ready`` low from the cycle in
                       which ``rst_core_n`` falls until initialization ends,
                       ``egr_valid`` and ``ddn_valid`` low from the next edge,
                       readies rising 129 to 160 cycles after release
APB                    register map, error response and zero read data, wait
                       states per domain, also for back-to-back accesses,
                       staged profile word, refused values, ``apb_pready`` low
                       and ``apb_prdata`` zero in APB reset
Clock gating           STATUS slice clock bits against which slices hold
                       packets, and a stopped clock before bursts to a slice
Ingress across wakes   1,000 beats per 1,000 cycles while bursts move among
                       sleeping slices, ``ing_ready`` high under every beat
                       to a sleeping slice and under the later beats of a
                       dropped packet, and a first beat that waited behind a
                       held slice sent
Page store             a fill of 508 pages in 64 packets to one context, under
                       a profile whose packet and byte limits are exactly
                       those, is admitted whole after the cases that walk
                       near open or last pages
=====================  ========================================================

3. Runs
=======

3.1 Run List
------------

The twelve runs are listed below with the review findings they cover. DR-1 to
DR-18 are the findings of the design review, DR-13 to DR-18 being the later
cases, and DR-19 to DR-25 are the findings on the revised top floorplan (Design
Review, section 4). The same numbers label the cases in ``dbe_tb_tests.svh``,
and the protocol-model cases of section 3.2 are labelled there by their names.

==================  ==========================================================  ===========================
Run                 Contents                                                    Findings
==================  ==========================================================  ===========================
``workload``        one beat per cycle into all slices with releases running    DR-5, DR-13
                    in every slice, rate window of 5,000 cycles, then an idle
                    window with every context empty
``one_slice``       all traffic to one slice, 16-beat packets, then 2-beat      DR-5, DR-17, DR-18
                    packets each released by its own command, 4,000-cycle
                    windows, the longest packet behind a one-beat packet,
                    then one-beat packets with no command in a 400-cycle
                    window, then one release each of 360 stored one-beat
                    and 120 stored three-beat packets, 300-cycle windows
``limits``          packet limit and restart after release, byte limit at and   DR-1, DR-12, DR-13
                    over, a packet over the byte limit under a release,
                    unwritten profile, full page store, ingress into a slice
                    under release near a full store, index out of range,
                    arrival at the packet limit under a release, arrivals at
                    the packet limit during a long release, pairs of pages
                    with each bank of slices 0 and 7 free in turn, first
                    beats behind a slice held by its walker
``release``         back-to-back packets to a context under release, pauses     DR-1, DR-2, DR-3, DR-4,
                    inside packets under release, discard and expiry while a    DR-9, DR-14, DR-15,
                    long packet arrives, command pairs on one context,          DR-22
                    one-beat A-x-x-A and A-x-A, one-beat packets alternating
                    between two contexts, discard then release on one
                    context, pipeline A-x-x-A on one context, arrival while
                    the last page is walked, releases at the page writer's
                    heels, held command queues of slices 7 and 4, full page
                    store of slice 0, releases and discards of a context
                    that one- to three-beat packets stream to
``expiry``          first packets to every context of one slice alternating     DR-6, DR-14, DR-16
                    expiry 1 and 3, a context that never expires, an expiry
                    skipped under a release held by egress back-pressure,
                    expiry while a first-packet record waits, expiry at
                    every phase of the wheel pointer in every slice, a
                    first-packet record ahead of an expiry that the record
                    port held
``malformed``       early end, late end, length 0 and stray beats among good    DR-2, DR-8, DR-15
                    packets, releases while malformed packets arrive, discard
                    of a malformed packet, page-store capacity before and
                    after, discard into a packet still being written, late
                    end under a walk, full page store of slice 0
``backpressure``    egress held 3,000 cycles, egress ready 30%, records held     DR-14, DR-16, DR-22
                    3,500 cycles with releases and expiries waiting, records
                    and egress at random, commands held behind a stalled
                    release, release behind an unbuilt record, command start
                    racing a first packet, records of the south row under
                    single-cycle stalls, new buffering periods behind walks
                    held by egress
``clock_gate``      commands and packets to sleeping slices, a slice holding    DR-10, DR-21, DR-23
                    a packet across an idle period, wake and sleep around the
                    closing count, ticks to sleeping slices and an expiry,
                    first beats back to back to sleeping slices, packets
                    dropped by the byte limit with a 40-cycle gap before
                    their end, then bursts of 24 beats among slices that
                    sleep between their bursts, rate window of 4,800 cycles
``apb``             ID, CONFIG, STATUS, unmapped and unaligned addresses,       DR-11, DR-12
                    writes to read-only registers, refused tick periods and
                    expiry 63, profile write under traffic, counter capture
                    rule, rejected commands, back-to-back accesses
``reset_core``      core reset at 16 cycles in mid-traffic with an access on    DR-7
                    every port in the first cycle after, core reset in each
                    cycle of a ``TICK_PERIOD`` transfer
``reset_apb``       APB reset at 4 cycles in mid-traffic, in each cycle of a    DR-7, DR-11
                    profile commit, with an access in the first cycle after
``reset_both``      both resets together in mid-traffic, released in either     DR-7
                    order, and in each cycle of a ``TICK_PERIOD`` transfer
==================  ==========================================================  ===========================

DR-7 is also covered by every run, because each starts from the state the
simulator gives and applies both resets at their minimum lengths. The protocol
models keep the plan's first form of three rules behind switches, and their
counterexamples are the cases above: ``ORDERED_COMMANDS`` the command pairs of
DR-14, ``WALK_AFTER_END`` the releases during malformed packets of DR-15, and
``RECORD_PER_TYPE`` and ``BUILD_BEFORE_WALK`` the held records of DR-16.

The index-out-of-range case runs whenever CONFIG reports fewer than 256
contexts. It sends a one-beat and a 22-beat packet, a release and a discard to
each of the indices ``CONTEXTS``, (``CONTEXTS`` + 255) / 2 and 255 in three
slices. Each of these indices has a twin in range with the same low seven
bits, which holds two packets throughout. Counter 1 must rise by 6 and counter
7 by 6, counters 0, 3 and 4 must not rise, and the twins must later be sent
whole.

The bursts among sleeping slices end the ``clock_gate`` run. Each burst is one
packet of 737 to 768 bytes (24 beats) to a random context, and the slices take
turns from a random first slice. ``egr_ready`` stays high, and the case checks
that ``ing_valid`` stays high through the window. Each burst is released 41
cycles after its first beat is accepted, so that the packet is certainly ahead
of the command (Interface, section 8). Its slice then has the seven bursts of
the other slices, at least 168 cycles, to send it and close its gate.
``TICK_PERIOD`` is 0, and nothing else is sent to a slice between its bursts.
Ingress beats are counted over 4,800 cycles from 400 cycles after the first
burst, and the rate must be 1,000 beats per 1,000 cycles.

STATUS is read back to back while the bursts run. A read counts for a burst
when it starts after the last beat of the slice's previous burst has left
egress and ends before the burst's first beat is on the port. A read that
then shows the slice clock stopped proves that the slice was asleep when the
burst came, because nothing reached it in between. At least one burst in four
of the window, and two bursts of every slice, must be proven asleep in this
way. The case then drains every context, so the egress scoreboard and the
counters are checked as in every other case. The rate is judged last, because
the first error ends a run in Verilator.

The case adds about 7,500 cycles and 0.2 s in Verilator to ``clock_gate``, so
sign-off keeps its twelve runs well under 40 s together. It is not a directed
test, because the directed tests run outside sign-off, and the cost of a wake
must be held by sign-off once the RTL takes the wake at the ingress port stage.
A longer window would only repeat the same eight bursts.

The walk at the page writer's heels runs in slice 5 of the ``release`` run.
Four contexts fill the page store in turn with one-beat packets, so that each
holds one bank, and the fourth of them is released. Only its bank then has
pages to give, so every record write and tail link goes to one link macro.
One-beat packets go to a load context without a pause, the record write queue
fills and first beats wait in the input buffer. In each of 24 rounds three
one-beat packets go to a new context, the load context is released, and the
new context is released 0 to 15 cycles after its packets were queued and once
more 40 cycles later. Its walk then reaches first pages that are still in
the input buffer and reads records that still wait in the queue, whose fields
must reach egress intact. The case keeps to one-beat packets, because
two-page packets in this state met the finding of ``paired_page_drop``
(section 4.2) when the case was written.

The held command queues of DR-22 run in the ``release`` run, at both ends of
the south row. In slice 7 the release of a context A, which holds four packets
of 1,024 bytes, waits on held egress, and the discard of A behind it holds the
slice's command queue. Releases of eight more contexts of the slice follow,
each context holding one packet, so that the queue and then the command stage
of the top fill, and ``cmd_ready`` must fall within 400 cycles. The commands
behind the held discard must wait (Specification, section 6), so fewer than
all ten commands may be transferred in those 400 cycles. In slice 4 a
discard of 60 packets of 512 bytes runs while the release of the same context
and eight more releases wait behind it. Every command must be transferred,
every packet of the released contexts sent, and counters 2, 3 and 7 must rise
by exactly what the commands give, so a command lost between the port and the
slice fails the case. The case in slice 7 runs four times, with 0, 1, 2 and
3 releases of other contexts started ahead of A, so that the walk of A stands
in each entry of the walk queue in turn (section 4.5). The command port was
held for 392 or 393 of the 400 cycles in every round, and 7 of the 10
commands were transferred (seeds 1 to 3). The three added rounds take about
9,000 cycles and 0.1 s in Verilator in ``release``.

The records of the south row (DR-22) end the ``backpressure`` run. One-beat
first packets with notify enable go to slices 4 to 7 in turn, 96 to each, at
one a cycle, so that the south group has a record to offer in every cycle.
``ddn_ready`` falls in single cycles, never two in a row, after about half of
its high cycles, which gave about 200 low cycles while the 384 records left.
Exactly one record is due for each packet, and the case requires 384 records
taken at the port and a rise of 384 in counter 4.

The slot that expires behind held records also checks the two bands. Each of
slices 0 to 3 and slices 4 to 7 must have at least 48 of the first 128 records
taken, because the port picks round-robin between the groups of the two bands
(Specification, section 4.1).

The first beats to sleeping slices (DR-23) run in ``clock_gate`` once STATUS
has shown every slice clock stopped. In each of eight rounds, a one-beat
packet to slice r, a one-beat packet to slice r + 4 and a three-beat packet to
slice r + 3 (mod 8) follow each other on the port without a gap, so every
first beat reaches a slice whose gate opens for it. The packets are released,
and STATUS must show every clock stopped again before the next round.
``ing_ready`` must be high under every beat of the case, and all 24 packets
must be sent whole.

The packets dropped across a sleep (DR-23) follow. Each slice in turn takes a
packet of 200 bytes under a byte limit of 100, so that the packet is dropped,
with 40 idle cycles on the port before its last beat. Its later beats name
another slice in their context ID, which the top must ignore (Interface,
section 3.2), and a packet of 64 bytes to the same context follows at once. A
ninth packet, to slice 7, has a gap of 200 cycles with a STATUS read inside
it. ``ing_ready`` must be high under every beat, counter 1 must rise by 9, and
the nine packets behind must be admitted and sent. DR-23 asks for directed
tests of both cases, but together they take about 10,000 cycles, so they run
in ``clock_gate`` and sign-off holds them.

The pairs of pages with each bank free (``limits``) fill slices 0 and 7 bank
by bank with one-beat packets to four contexts, as ``paired_page_sweep`` does
in slice 2 (section 4.2). Each of the four contexts is released in turn, so
that every bank of the slice is once the only one with pages to give,
whichever bank the slice took first, and the context then fills its bank
again. In each turn a fifth context takes 120 packets, a three-beat one in
every 3, and is released every 24 cycles. With more than 100 pages free, no
packet may be dropped (Interface, section 5.1).

The first beats behind a held slice follow in ``limits``. Slice 6 is filled
bank by bank in the same way, and one of its four contexts is released, so
that one bank has free pages. In each of 35 rounds a context of slice 6 takes
60 one-beat packets in that bank and is released, and one-beat packets to
another context of slice 6 arrive meanwhile. The writer then waits on the
walker in the one bank, so the west stage of the top holds beats for slice 6.
A one-beat first packet to a sleeping slice (STATUS is read first) follows 26
to 30 of those packets, which brackets the start of the hold, so that it waits
behind them until its own slice has stopped again and must be woken from the
west stage (Interface, section 3.2). Each of the seven other slices takes each
offset, and every such packet must be sent. The offsets were found on the
present RTL, where a first packet behind 27 to 29 packets met its slice
stopped, and they move with the walker's timing. The two cases add about
56,000 cycles and 0.7 s in Verilator to ``limits``.

3.2 Protocol-Model Cases
------------------------

The counterexamples of the protocol models are cases of the runs below. A is
context 0x008 and B is 0x010, both in slice 0, and the profiles of the cases
have notify enable set. Where a case runs in several slices at once, each
slice has its own A and B at context indices 1 and 2. The sweeps are chosen so that no
case depends on the exact alignment of the two pipelines.

===========================================  =============  ================================================
Case                                         Run            Sweep
===========================================  =============  ================================================
discard then release on one context          release        discard first in even slices and release first
                                                            in odd ones, second command 0, 1, 3 or 8
                                                            cycles after the first
late end under a walk                        malformed      release or discard 1, 4, 7 and 10 cycles after
                                                            the first beat, eight packets in turn
expiry while a first-packet record waits     expiry         4, 8, 12 and 16 earlier first packets in
                                                            slices 0 to 3
release behind an unbuilt record             backpressure   release 45, 65, 85 and 105 cycles after the
                                                            last first packet, in slices 0 to 3
command start racing a first packet          backpressure   packet from 8 cycles ahead of the release to
                                                            15 cycles behind it, one offset per slice
pipeline A-x-x-A on one context              release        gaps of 1 to 4 cycles, filled with B or idle,
                                                            eight pairs of contexts in slice 0
arrival at the packet limit under a release  limits         third packet 0 to 11, 16, 24, 32 and 48 cycles
                                                            after the release, one offset per slice
arrival while the last page is walked        release        A, B, A, B from 0 to 39 cycles after the
                                                            release in steps of 3
discard into a packet still being written    malformed      pause of 30 or 60 cycles, discard 5 to 55
                                                            cycles after the open packet's first beat
===========================================  =============  ================================================

Each case checks the outcome that Protocol Models gives in section 9, with the
counter rises read across the case, except where Specification or Interface
decide otherwise. These cases differ from it as follows.

* Arrival at the packet limit under a release. Interface, section 5.1 counts
  every admitted packet that the walker has not yet read, so a third packet
  that reaches the drop check before the walker reads the first one may be
  dropped. The case requires admission only once the first packet has left
  egress before the third packet's first beat, and it does not require that
  counter 1 stays unchanged.
* Discard into a packet still being written. Packets of B cannot go between
  the beats of A's open packet, because ingress never interleaves packets
  (Interface, section 3.2). B's packets go before and after A's packets, and
  the pause is idle. The last two discards come more than 40 cycles after the
  open packet's first beat, so that the packet is certainly ahead of the
  command (Interface, section 8), and all ten packets of A must then be freed.
* Expiry while a first-packet record waits, and release behind an unbuilt
  record. Four earlier first packets do not fill the record path, because the
  top buffers records beyond the slice's four-entry FIFO. The release case
  uses 16, so that A's record cannot be built while ``ddn_ready`` is low.
* Late end under a walk. The full page store after the case is 508 pages,
  because a packet that would leave fewer than four pages free may be dropped
  (Interface, section 5.1).
* Command start racing a first packet. The first-packet record is required in
  every order, although the reference model alone would accept either,
  because the release finds the context empty whichever comes first.

3.3 Figures
-----------

The runs print the figures below. Sign-off takes the window times of the
workload run for its power and the two rates for its goals.

===============================================  ===========  =====================
Figure                                           Run          Required
===============================================  ===========  =====================
``ingress_beats_per_kcycle``                     workload     1,000
``egress_beats_per_kcycle``                      workload     1,000
``load_start_ns``, ``load_end_ns``               workload     rate window
``idle_start_ns``, ``idle_end_ns``               workload     idle window
``one_slice_16_ingress_beats_per_kcycle``        one_slice    1,000
``one_slice_16_egress_beats_per_kcycle``         one_slice    1,000
``one_slice_2_ingress_beats_per_kcycle``         one_slice    1,000
``one_slice_2_egress_beats_per_kcycle``          one_slice    1,000
``one_slice_1_ingress_beats_per_kcycle``         one_slice    941 (16 of 17)
``one_slice_1_release_egress_beats_per_kcycle``  one_slice    1,000
``one_slice_3_release_egress_beats_per_kcycle``  one_slice    1,000
``wake_ingress_beats_per_kcycle``                clock_gate   1,000
``wake_bursts``                                  clock_gate   bursts in the window
``wake_bursts_seen_asleep``                      clock_gate   at least a quarter
``wake_start_ns``, ``wake_end_ns``               clock_gate   rate window
===============================================  ===========  =====================

4. Results
==========

4.1 Present RTL
---------------

All twelve runs pass in sign-off's bench check, in Verilator, with the four
cases of section 4.2. The gate-level check runs each of them on the
synthesized and the final netlist, from three random start states and from
all ones. The workload gives 1,000 beats per 1,000 cycles on ingress and on
egress. One slice alone reaches 1,000 in and out with 16-beat and 2-beat
packets, takes one-beat packets in at 1,000 while no operation waits, and
sends one release of stored one-beat or three-beat packets at 1,000.

On the present RTL, which raises the wake at the ingress port for every beat
and has a reset register per unit of the top, all twelve runs passed in
sign-off's bench check with the cases of DR-22 and DR-23 (run
``so_tb2_bench3``), as the extract below shows. The twelve runs took 6.8 s of
Verilator together, against 5.0 s before these cases.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 180 s
   bench_wake_ingress_beats_per_kcycle=1000 bench_wake_bursts=200 bench_wake_bursts_seen_asleep=200

The four cases of section 4.2 add about 27,100 cycles: 4,300 to
``one_slice``, 10,000 to ``release``, 5,800 to ``expiry`` and 7,000 to
``backpressure``. In a Verilator build of the bench, the four runs take 3.5 s
of CPU time with the cases and 2.9 s without them, at the fastest of five
timings of each run on a loaded machine.

The bursts among sleeping slices were a listed miss on the RTL before the
early wake (run ``so_tb_today``), at 773 beats per 1,000 cycles with all 155
bursts of the window proven asleep, because each wake held the first beat at
the west stage for seven cycles. They now reach 1,000 with all 200 bursts
proven asleep.

The model accepts an extra expiry latency (``expiry_slack``) in the runs that
load a slice or hold the record port while contexts expire, because an armed
context may then wait for the record port. The directed tests of section 4.2
do not use it.

4.2 Directed Tests
------------------

Four directed tests reproduce findings on an earlier RTL that contradicted the
specification. They run by ``make check-directed`` in the four-state
simulator, outside the twelve runs of sign-off, and ``make ci`` runs them too.
The first two failed on the RTL of commit 103d91a, as the table shows, and
pass since the fixes below.

The table gives what each test expects and what it saw on that RTL.

=====================  =====  ==============================================  ==============================================
Test                   Cycle  Expected, by rule                               Seen on 103d91a
=====================  =====  ==============================================  ==============================================
``free_bank_drop``     3,277  120 one-beat packets to two contexts of slice   7 dropped, every third packet, while one bank's
                              2 with 131 pages free are all admitted          ready registers refill two pages in three
                              (Interface, section 5.1)                        cycles and S3 drops a packet with no first page
``expiry_under_load``  3,015  157 contexts armed at one per cycle under       17 never expire: their arms pass the
                              one-beat load all expire within their window    arm-pending bitmap and land after their slot
                              (Specification, section 11)                     was scanned
=====================  =====  ==============================================  ==============================================

Each bank now keeps three ready pages, so that one bank gives a page in every
cycle. A waiting arm withholds an ingress credit in every other cycle, so that
the bitmap drains at the wheel's rate under any load.

The one-beat miss of ``one_slice`` in an earlier revision is gone, since the
link write queue lets one slice take one-beat packets at 1,000.

A third directed test, ``paired_page_drop``, reproduced a finding on the RTL
of commit d99fbd6 and failed there. The table gives what it expects and what
it saw.

=====================  =====  ==============================================  ==============================================
Test                   Cycle  Expected, by rule                               Seen on d99fbd6
=====================  =====  ==============================================  ==============================================
``paired_page_drop``   2,867  240 packets of one or two pages to one context  2 dropped (counter 1 rises by 2), packets 632
                              of slice 2 with only bank 0 free, released      and 671 of one page each, the first with 119
                              every 24 cycles, are all admitted (Interface,   pages unreserved, because S1 found no ready
                              section 5.1)                                    page that it could take
=====================  =====  ==============================================  ==============================================

In S1 of packet 632, the writer asked for the second page of a three-beat
packet in the same cycle, and bank 0 had one ready page, which went to the
writer first. The one refill read of that cycle served a freed page of bank 2.
The first page now goes ahead of the writer's page, and the writer leaves the
last ready page to the next first beat while a FIFO can refill. With the first
change alone, packet 545 was still dropped, after the writer had taken the last
ready pages in earlier cycles. With both, the test passes.

A fourth directed test, ``paired_page_sweep``, runs the state of
``paired_page_drop`` under nine patterns in turn: a three-beat packet in every
3, 4 or 5 packets, and a release every 12, 24 or 40 cycles, 120 packets each.
It failed on the RTL of commit a3a930b, as the table shows.

=====================  =====  ==============================================  ==============================================
Test                   Cycle  Expected, by rule                               Seen on a3a930b
=====================  =====  ==============================================  ==============================================
``paired_page_sweep``  2,658  with more than 100 pages free, no packet of     packets dropped with up to 117 pages
                              the nine patterns is dropped (Interface,        unreserved, in every pattern with a three-beat
                              section 5.1)                                    packet in every 3, and egress then out of order
=====================  =====  ==============================================  ==============================================

Each drop followed a cycle in which a bank with three ready pages and no
refill in flight gave one to a first page and one to the writer. The first
beats of the next two cycles then found one page between them, because a
refill read becomes a ready page two cycles after it is issued. The writer now
takes a page only if the ready pages left after the first beat's, with the
refill that lands in the cycle and the one issued in it, come to three. With
that change all four tests pass, and ``make check-directed`` runs them. A
three-beat packet in every 2 needs 180 pages against the 131 free, and with
the change every drop of such a pattern came with at most 4 pages
unreserved, so that pattern is left out of the test.

Five cases in the runs guard rules of Interface and Specification that the
slice broke. The first four fail on the RTL of release 1.0 (commit 2c31a9f)
and ``expiry_paced_with_records`` on that of commit 8e19453, as the run record
Release 1.2 shows, and all five pass on the present RTL. The table gives what
each case expects.

==============================  ============  ==============================================
Case                            Run           Expected, by rule
==============================  ============  ==============================================
``release_rate``                one_slice     one release of 360 stored one-beat packets,
                                              and one of 120 stored three-beat packets,
                                              leaves at 1,000 beats per 1,000 cycles
                                              (Specification, sections 9 and 16)
``commands_under_stream``       release       a release or discard of a context that short
                                              packets stream to starts while they stream
                                              (Interface, sections 5.2 and 5.3)
``record_ahead_of_expiry``      expiry        the first-packet record of a context leaves
                                              before its expired record (Interface, section
                                              5.5)
``period_behind_walk``          backpressure  a buffering period that starts while the walk
                                              of the last one waits expires at the second
                                              tick after its first packet (Interface,
                                              section 5.4)
``expiry_paced_with_records``   expiry        the first-packet record of every context
                                              leaves before its expired record while the
                                              expiries and the pending records are taken
                                              in the same cycles (Interface, section 5.5)
==============================  ============  ==============================================

``release_rate`` stores the packets in one context of the run's slice, waits
50 idle cycles and releases the context. The window starts 30 cycles after the
cycle in which the first packet has left egress and lasts 300 cycles, so it
lies inside the 360 beats of the release at any rate down to the one seen.
Each figure must be 1,000, because the slice can batch four beats at every
offer (Specification, section 9). The figures are
``one_slice_1_release_egress_beats_per_kcycle`` and
``one_slice_3_release_egress_beats_per_kcycle``.

``commands_under_stream`` streams one-beat, two-beat or three-beat packets back
to back to one context and sends the command 150 cycles after the first of
them, while the stream goes on for 400 cycles. A waiting operation takes a
cycle of its own within 16 cycles (Specification, section 5), so the release
must send its first packet, and the discard must raise counter 3 by every
packet held at the command, within 300 cycles. Every packet held at a release
must have left when the stream stops, and counter 1 must not rise across the
case. Each form runs once in each cycle of a packet, 12 rounds in all,
because whether the start meets an admission of its context depends on where
the command falls in the packet.

``record_ahead_of_expiry`` holds the record port while one-beat first
packets fill the record path of slice 5 ahead of context C, which takes a
first packet with expiry 1 a period and a half before its expiry tick. The
port opens 30 or 60 cycles before that tick, in two rounds. The tick is known
only to within the ``TICK_PERIOD`` access, 41 cycles here, so each round puts
48 first packets ahead of C. The generator takes pending contexts round-robin
(Specification, section 10), and C is placed just below the C of the round
before, so that its record is taken last.

``expiry_paced_with_records`` holds the record port while one-beat first
packets to 16 contexts of slice 6 fill the record path, and then arms 64 more
contexts of that slice with first packets of expiry 1, a period and a half
before their tick. The port opens 40, 54, 68, 82 or 96 cycles before the
tick, one lead in each of five rounds. The generator then works up through
the armed contexts while the expiry scan starts behind it and catches up,
until the two take the same context a cycle apart. With eight armed contexts
the scan seldom catches up in time, which is why the case arms 64. Openings
35 cycles or less before the tick never showed the fault on 8e19453, so the
case depends on the leads above.

``period_behind_walk`` holds egress while each slice releases a context of
four 16-beat packets, so that the walk of the old period of context C waits
behind it. C ends that period at a tick by an expiry in slices 0 to 2, a
release in slices 3 to 5 or a discard in slices 6 and 7, and a first packet
with expiry 1 opens a new period 20, 170 or 320 cycles later. Egress stays held
until 200 cycles after the second tick of the new periods. A release or
discard ends its own buffering period, and an expiry is skipped only while a
release or discard of its own buffering period is pending or running
(Interface, section 5.4). The new period has none. The first-packet record is
required, except where the new packet comes 20 cycles after a command and may
still go with it (Interface, section 8). The releases of the old periods still
wait on egress when the new periods expire, so the reference model keeps the
packets that a release holds once the head of an expired record has had its
first-packet record.

4.3 Checks Seen to Fail
-----------------------

The scoreboard was run once on purpose against wrong expectations, in a copy of
the testbench outside the project. With the expected egress data changed in one
bit, ``workload`` failed on the first beat. With the packet limit checked one
packet too high, ``limits`` failed on the first context at its limit. With
every expiry expected one tick late, ``expiry`` failed on the first expired
record. The sleep check of the bursts among sleeping slices failed in the same
way in a copy with every release delayed by 200 cycles, so that no slice
emptied between its bursts. None of the 200 bursts was then proven asleep, and
the check failed for every slice. Ingress reached 1,000 on the RTL before the
early wake in that copy, which shows that the loss of the case comes from the wakes. With one
idle cycle after every burst, the check of ``ing_valid`` failed at 150 low
cycles in the window. The protocol-model cases have not been run against a
design with their rule removed. ``make check-directed`` was seen to pass a run
that passes (``apb``) and to fail a test that does not exist.

Each check of the cases of DR-22 and DR-23, the band check and the checks of
the two new cases of ``limits`` were also seen to fail, in a copy of the
testbench outside the project in which a plusarg turned one expectation wrong
at a time. All 28 checks failed in turn on the present RTL, each at its own
case. They are the command counts, the counter rises and the fall of
``cmd_ready`` of both held queues, the record count, the rises of counters 0
and 4 and the record of each packet under single-cycle stalls, the half and
band splits, the counter rises, STATUS reads and ``ing_ready`` of the first
beats to sleeping slices, the counter rises, fates and ``ing_ready`` of the
packets dropped across a sleep, the drops of the pairs of pages, and the
drops, STATUS read and packet sent of the first beats behind a held slice.

Five checks were also seen to fail on a bad design, in copies of the RTL
outside the project. The band check failed with 128 north and 0 south records
when the port's pick between the bands favoured the north group, as mutant 27
makes it. The check of ``ing_ready`` under first beats to sleeping slices
failed at 112 low cycles on the RTL of commit 5736cd7, which held each first
beat at the west stage until the gate opened. The check of the pairs of pages
failed, with a three-beat packet dropped in slice 0 or slice 7, when the
refill check of the page writer was changed as mutants 0 and 105 change it.
The check that a first beat behind a held slice is sent failed, with a packet
behind 27 packets of slice 6 lost, when early ready was raised in every gate
state as mutant 17 raises it. The check that the commands behind the held
discard of slice 7 wait failed when the head of the command queue missed a
release walk of its context, as mutant 93 makes it (section 4.5).

4.4 Coverage
------------

Sign-off's coverage check runs at both levels in CI. Two arms are excluded,
each with its reason in the configuration: the default item of the operation
case in S3, whose code is never issued, and the idle arm of the APB slave's
completion state, which lasts the one edge at which an APB3 master is in its
access phase. The figures of fn-slice-21 and fn-top-21 are listed below.

=======  =========  ========  ========
Level    Lines      Branches  Required
=======  =========  ========  ========
slice    100%       99.8%     90%
top      99.8%      99.6%     90%
=======  =========  ========  ========

4.5 Mutants
-----------

The draws below are sign-off's on the present testbench and RTL, each from
the run folder named in the table. The bar is 26 of 30 over all modules and
14 of 20 in control logic.

=======  ==========  ========  ================
Level    All         Control   Run
=======  ==========  ========  ================
slice    26 of 30    17 of 20  signoff-slice-23
top      27 of 30    18 of 20  ci-24
=======  ==========  ========  ================

The walk at the page writer's heels (section 3.1) catches two slice mutants in
the ``release`` run. One reads record-queue slot 1 for slot 3 in the walker's
bypass (8), and the other misses input-buffer entry 4 in the open check of a
waiting link fetch (21). Mutant 22 clears bit 0 of the bytes that the drop
check credits from the second entry of the end queue, and the exact byte limit
behind two finished walks (``end_queue_second_bytes``, also in ``release``)
catches it. A packet of exactly 500 bytes behind 63 released bytes of its
context is then dropped in every slice. Of the four slice mutants that
survive, three change no output that the top can show, and one needs a state
that no run reaches yet.

* Mutant 5 removes the initialization and input-buffer terms from ``busy``.
  The top keeps every slice clock running until all slices have initialized
  and for 16 cycles after each beat it sends, and a beat stays longer in the
  input buffer only while the page writer or the descriptor pipeline is busy.
* Mutant 20 enables the wheel macro in idle cycles, which adds reads of the
  held slot. Every scan and arm starts its own read in the cycle before it
  uses the data, so the extra reads are never used.
* Mutant 24 forces bit 0 of a next page taken from record-queue slot 3. It
  needs a two-page packet whose close record waits in slot 3 while the walker
  reads it, and only free pages in one bank under full ingress give that.
  Two-page packets in that state met the drops of ``paired_page_sweep``
  (section 4.2) until its fix, and no run catches it yet.
* Mutant 26 sets bit 6 of the context table's write data in cycles with no
  write enabled.

The slice's draw in control logic left four more survivors on the release
testbench. The held command queue of DR-22 (section 3.1) was strengthened
for one of them, which the draw of fn-slice-21 now catches, and the other
three change nothing that a check at the ports may require.

* Mutant 93 inverts the kind of walk by which the head of the command queue
  finds a release of its context running, so a discard at the head is held
  by a queued discard walk of the context and not by its release walk. The
  discard then sets its pending bit while the release still runs, and the
  commands behind it are taken, although its own start still waits for the
  release to end. Every packet meets the same fate, and only the command port
  shows the difference. The credit of the command queue held the port in 7
  of the 400 cycles of held egress, so the fall of ``cmd_ready`` alone
  passed, but all 10 commands were transferred, against 7 on the RTL.

  Sign-off draws its mutants on the design as synthesis elaborates it, where
  the loop over the four entries of the walk queue is unrolled and the
  function is expanded at each of its three calls. Its mutant 93 most likely
  inverts the condition for one entry only, and only in the call that feeds
  ``u_flush.head_held``, while ``lookup_active`` and the start request keep
  the real condition. The draw's own output does not show which entry. As
  first written, the case held the discard behind a release walk in entry 0
  alone. It failed on a copy of the RTL with the condition inverted at every
  entry, but sign-off's draw on that testbench (the CI run of commit 25860b7)
  still reported mutant 93 as surviving. Four copies with the inversion at one
  entry each, in the head call only (folders ``mutant93_slot0`` to
  ``mutant93_slot3``), showed the gap. All twelve runs passed on entries 1, 2
  and 3, and only ``release`` failed on entry 0.

  Walks are taken in order (Slice Microarchitecture, section 5.1), and the
  walk queue moves up toward its front entry as each walk ends, so a walk
  started behind n others sits in entry n. The case now puts the walk of A
  into each entry in turn, with 0 to 3 releases of other contexts started 40
  cycles apart ahead of it, the first of them holding four packets of 1,024
  bytes. That walk stalls on held egress, so no walk moves up during the 400
  cycles. With the new case, ``release`` fails on each of the four copies in
  the round of its own entry with all 10 commands transferred, from all ones,
  zeros and a random state and with seeds 1 to 3, and it passes on the RTL
  at both levels in the same runs. The other eleven runs still pass on every
  copy.
  Sign-off's draw on this testbench (fn-slice-21, commit ed2ec57) reports
  mutant 93 caught, which gives 17 of 20 in control logic.
* Mutant 101 holds the write enable of the free-list macro high. In every
  cycle with no push and no initialization write the write mask is zero, so
  the extra writes leave every word as it was, and a read of the word being
  written returns the old word in any case (Specification, section 5).
* Mutant 106 lets the expiry picker take again a context that it took in one
  of the two cycles before, while its first-level registers still hold the
  bit. The second expiry operation takes the descriptor that the first one
  wrote, by forwarding in S2, and finds it disarmed with a discard pending,
  so it builds no record and changes no count. A context that the first
  operation skipped is skipped again, because its release or discard is still
  pending or running. Only the pipeline cycles spent on a slot grow, and the
  operation takes no cycle that a first beat needs, since admission goes
  first. Specification, section 11 gives no bound on the time from a tick to
  the expired records, so that cannot be checked. Scratch runs of ``expiry``
  and ``backpressure`` with the mutant repeated 196 and 1,308 expiry
  operations in this way and passed.
* Mutant 108 clears the skip flag of the page writer after the first beat
  that it skips, and not at the end of packet. The writer skips the later
  beats of a dropped packet without the flag too, because the packet is no
  longer active, so the flag only keeps ``busy`` high. The slice can then
  stop its clock in a long gap inside a dropped packet. With the mutant, the
  STATUS read 100 cycles into the 200-cycle gap of the packets dropped across
  a sleep (``clock_gate``) showed slice 7 stopped (``00000001``, against
  ``00008001`` on the RTL), and every beat was still taken with ``ing_ready``
  high. Specification, section 12 does not say whether an open dropped packet
  keeps ``busy`` high (section 5), so neither state can be required.

The top's draw changed with the reset register per unit of the top and the
early ready decoded from the gate state. The testbench before the cases of
DR-22 and DR-23 caught 24 of 30 of it over all modules and 17 of 20 in control
logic (run ``so_tb2_mut_base``), under the bar. Three cases added since catch
four mutants of that draw.

* Mutant 27 makes the port's round-robin pick between the two band groups of
  the notification merge favour the north group whenever it has a record. The
  band check of the slot that expires behind held records (``backpressure``)
  then sees 128 north and 0 south records.
* Mutants 0 and 105 change the refill check by which the page writer leaves
  ready pages to first beats. Mutant 0 reads the FIFO count of bank 2 for bank
  3 in slice 7, and mutant 105 ignores the count of bank 0 in slice 0. The
  pairs of pages with each bank free (``limits``) catch both in the turn in
  which that bank alone has pages, where the writer takes a ready page that
  the next first beat needs and a three-beat packet is dropped.
* Mutant 17 raises early ready in every gate state in which the permit of two
  cycles before was low, so also in ASLEEP. A first beat that waited behind a
  held slice until its own slice stopped is then sent at once, reaches the
  slice pins before the gate opens and is lost. The first beats behind a held
  slice (``limits``) catch it.

Two cases catch control mutants of the top's draw. In the byte limit under a
release (``limits``), a packet of 101 bytes must be dropped while the walk of
its context has fetched part of twelve packets of 8 bytes. Mutant 101 selects
the walker's own packet length in place of the record's on first pages, so
that register never loads and every fetched one-page packet adds its start
value to the bytes fetched. From all ones, as sign-off starts the mutants, the
packet of 101 bytes is then admitted and sent. From zeros the packet of
exactly the byte limit in ``end_queue_bytes`` is dropped instead, which the
``release`` run reports. The expiry at every phase of the wheel pointer
(``expiry``) catches mutant 109, which inverts bit 2 of the slot pointer of
slice 5. In four of every eight tick periods a context is then armed four
ticks early or late, and no earlier case checked an expiry of slice 5 armed in
such a period.

Five mutants of the top's draw survive. Mutants 1, 13 and 92 change nothing
that a check at the ports may require, and mutants 8 and 102 need states that
no run of the twelve reaches.

* Mutant 1 removes the APB reset of the request data toward the core. The
  core takes that data only at the first ``clk_core`` edge at which the
  synchronized request is high, the acknowledge low and initialization done.
  The request rises only while the APB side sees the core ready, and it stays
  high for at least one ``apb_pclk`` period (nine ``clk_core`` cycles, against
  the three that the synchronizer and that edge need). A core reset in that
  time clears the synchronizer and ends the access with an error. The data is
  written in full at the edge that accepts each access to a core register, at
  or before the edge at which the request rises, so the value that an APB
  reset leaves in it is never taken.
* Mutant 13 holds bit 7 of the seen register of the reset stage at 1, so
  initialization counts as done once slices 0 to 6 have raised their readies.
  Every slice leaves reset at the same edge, from registers that one trunk
  register loads, counts the same 128 cycles of initialization and raises its
  ready in the same cycle, and the root clock gates keep every slice running
  until initialization is done. Bit 7 is therefore always set in the cycle in
  which bits 0 to 6 are.
* Mutant 8 lets retire free the pages of a dropped packet while its record
  write still waits in the record queue. This shows only if the page returns
  as the first page of a new packet while the old write waits in a higher
  place of the queue, and a walk reads the page in that window, because the
  bypass takes the last matching place. No packet of the twelve runs is
  dropped with its record write still queued. The walk at the page writer's
  heels, which catches slice mutants 8 and 21, drops no packet, and the
  slice's mutant on the same line (17) blocks retire too often and is caught
  by ``expiry``. Scratch runs with one free bank, a nearly full store and one-beat packets
  dropped at a packet limit of 1 under walks at the writer's heels freed pages
  early up to 48 times a run and handed such a page out again up to 6 times
  while the old write waited, but no walk read it in that window.
* Mutant 92 stalls a release walk at every page, and not only at its last,
  while the end queue is full. The end queue fills only at the end of the walk
  ahead, so the walk behind waits before its first page and no packet is
  split. Only the cycles in which whole packets leave egress and leave the
  counts of their context change, and Interface leaves both open (section
  5.1), so no check of the bench can see it.
* Mutant 102 inverts the page compare of input-buffer entry 5 in the open
  check of a waiting link fetch in slice 0. A fetch waiting on a first page
  in entry 5 would read it before it is written. The mutant also holds every
  waiting fetch while entry 5 holds an open first beat of another packet, and
  the page writer empties the buffer meanwhile. Scratch runs in which a fetch
  waited on entry 5 for up to 15 cycles on the RTL (open first beats behind a
  long walk, and the walk at the writer's heels with ingress paused) never
  brought the fetch to its own first beat in entry 5 with the mutant.

5. Not Covered
==============

The following is not checked by these runs:

* a counter read across a wrap of its low word, which takes 2^32 events, so
  the capture rule is checked instead (high words read zero before a capture
  and after one),
* expiries longer than 4 ticks, and a ``TICK_PERIOD`` write while contexts are
  armed, for which the model accepts any expiry time,
* scan shift and ``scan_en``, which have their own simulation,
* the slice ports and the leads of Interface, section 11, which the top hides,
* DR-12 beyond its share in the runs, which take ``CONTEXTS`` from CONFIG
  and check it against the shared package. The rest is covered by the cell
  counts of synthesis and placement and by the clock-tree measurement,
* contexts of index ``CONTEXTS`` or more while ``CONTEXTS`` is 256, when no
  such index can be formed and those cases are skipped,
* a steady window of one-beat packets to one slice, in which releases must
  run and their operations may take ingress cycles, so only a window from an
  empty store with no command is judged,
* the egress side of the one-beat window, whose packets stay buffered until
  the final releases, so egress of one-beat packets is measured on one
  release of stored packets instead (``release_rate``),
* a framing error (a start of packet inside a packet), whose behaviour
  Interface leaves undefined,
* a wake by a command or a tick under full ingress, and bursts among sleeping
  slices of any length other than 24 beats,
* the state of a slice clock between two STATUS reads. The sleep check proves
  a sample of bursts asleep and does not show when each gate closed or opened,
* a later beat of a dropped packet that meets its slice stopped. On the
  present RTL a slice keeps its clock through the gap of a dropped packet (a
  STATUS read 100 cycles into a 200-cycle gap shows slice 7 running), and
  Specification, section 12 does not say whether an open dropped packet keeps
  ``busy`` high, so the cases of DR-23 judge ``ing_ready`` and the packets
  behind and do not require the slice to stop,
* the three ingress cycles at most that a first beat may lose when it waits
  behind a held slice until its own slice has stopped again, which are not
  counted because the held slice stalls the port anyway.
