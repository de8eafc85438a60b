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
own random state.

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
when it does not fit under the lower one. The testbench settles the model only
after 1,024 quiet cycles.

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
                       Interface section 4.1 rebuilds them, packets of one
                       context in arrival order, never before their last beat
                       arrived, never a dropped, malformed, freed or
                       pre-reset packet, never without a release
Egress handshake       beat held unchanged until taken, no idle cycle inside a
                       packet while ``egr_ready`` stays high
Drops                  packet limit, byte limit (reaching it is admitted), free
                       pages of the slice, length 0, profile never written,
                       context index of ``CONTEXTS`` or more
Releases               every packet admitted before a release is sent by it,
                       and packets that arrive while it runs go with it
DDN records            all fields, a first-packet record exactly once for
                       each admission to an empty context with notify enable,
                       with a count of 1, and an expired record inside its
                       window, with the head packet and the count, after the
                       first-packet record and never for a context under
                       release
Counters               all eight against the model after every drain, with
                       admitted plus dropped equal to packets received and
                       admitted equal to sent plus freed
Reset                  ``ing_ready`` and ``cmd_ready`` low from the cycle in
                       which ``rst_core_n`` falls until initialization ends,
                       ``egr_valid`` and ``ddn_valid`` low from the next edge,
                       readies rising 129 to 160 cycles after release
APB                    register map, error response and zero read data, wait
                       states per domain, staged profile word, refused values,
                       ``apb_pready`` low and ``apb_prdata`` zero in APB reset
Clock gating           STATUS slice clock bits against which slices hold
                       packets
=====================  ========================================================

3. Runs
=======

3.1 Run List
------------

The twelve runs are listed below with the review findings they cover. DR-1 to
DR-18 are the findings of the design review, DR-13 to DR-18 being the later
cases. The same numbers label the cases in
``dbe_tb_tests.svh``.

==================  ==========================================================  ===========================
Run                 Contents                                                    Findings
==================  ==========================================================  ===========================
``workload``        one beat per cycle into all slices with releases running    DR-5, DR-13
                    in every slice, rate window of 5,000 cycles, then an idle
                    window with every context empty
``one_slice``       all traffic to one slice, 16-beat packets, then 2-beat      DR-5, DR-17, DR-18
                    packets each released by its own command, 4,000-cycle
                    windows
``limits``          packet limit and restart after release, byte limit at and   DR-1, DR-12, DR-13
                    over, unwritten profile, full page store, ingress into a
                    slice under release near a full store, index out of range,
                    arrivals at the packet limit during a long release
``release``         back-to-back packets to a context under release, pauses     DR-1, DR-2, DR-3, DR-4,
                    inside packets under release, discard and expiry while a    DR-9, DR-14, DR-15
                    long packet arrives, command pairs on one context,
                    one-beat A-x-x-A and A-x-A, one-beat packets alternating
                    between two contexts
``expiry``          first packets to every context of one slice alternating     DR-6, DR-14
                    expiry 1 and 3, a context that never expires, an expiry
                    skipped under a release held by egress back-pressure
``malformed``       early end, late end, length 0 and stray beats among good    DR-8, DR-15
                    packets, releases while malformed packets arrive, discard
                    of a malformed packet, page-store capacity before and
                    after
``backpressure``    egress held 3,000 cycles, egress ready 30%, records held     DR-14, DR-16
                    3,500 cycles with releases and expiries waiting, records
                    and egress at random, commands held behind a stalled
                    release
``clock_gate``      commands and packets to sleeping slices, a slice holding    DR-10
                    a packet across an idle period, wake and sleep around the
                    closing count, ticks to sleeping slices and an expiry
``apb``             ID, CONFIG, STATUS, unmapped and unaligned addresses,       DR-11, DR-12
                    writes to read-only registers, refused tick periods and
                    expiry 63, profile write under traffic, counter capture
                    rule, rejected commands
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

3.2 Figures
-----------

The runs print the figures below. Sign-off takes the window times of the
workload run for its power and the two rates for its goals.

==========================================  ===========  =====================
Figure                                      Run          Required
==========================================  ===========  =====================
``ingress_beats_per_kcycle``                workload     1,000
``egress_beats_per_kcycle``                 workload     1,000
``load_start_ns``, ``load_end_ns``          workload     rate window
``idle_start_ns``, ``idle_end_ns``          workload     idle window
``one_slice_16_ingress_beats_per_kcycle``   one_slice    1,000
``one_slice_16_egress_beats_per_kcycle``    one_slice    1,000
``one_slice_2_ingress_beats_per_kcycle``    one_slice    1,000
``one_slice_2_egress_beats_per_kcycle``     one_slice    1,000
==========================================  ===========  =====================

4. Results
==========

4.1 Present RTL
---------------

All twelve runs were run in Verilator (``--binary --timing``) and in the
simulator on the present RTL, with the same outcome in both, and in Verilator
also from a random start state (three seeds) and from all ones. The runs
together took 5.3 s in sign-off's bench check. The results are listed below.

================  =========  ======  ==================================================
Run               Cycles     Result  Figures
================  =========  ======  ==================================================
``workload``      13,520     pass    ingress 1,000, egress 1,000
``one_slice``     17,651     fail    16-beat 1,000 and 1,000, 2-beat 929 and 500
``limits``        23,790     pass
``release``       35,554     pass
``expiry``        8,929      pass
``malformed``     18,173     pass
``backpressure``  30,243     pass
``clock_gate``    13,304     pass
``apb``           12,341     pass
``reset_core``    23,322     pass
``reset_apb``     12,043     pass
``reset_both``    25,077     pass
================  =========  ======  ==================================================

4.2 Listed Misses
-----------------

The miss below is a finding on the RTL. Its check stays in the run.

==============  =======  ==================================================  ==================================================
Run             Cycle    Expected, by rule                                   Seen
==============  =======  ==================================================  ==================================================
``one_slice``   12,814   2-beat packets to one slice, each released by its   ingress 929 and egress 500 beats per 1,000
                         own command, at 1,000 beats per 1,000 cycles on     cycles over the 4,000-cycle window
                         both ports (Specification, section 16)
==============  =======  ==================================================  ==================================================

4.3 Checks Seen to Fail
-----------------------

The scoreboard was run once on purpose against wrong expectations, in a copy of
the testbench outside the project. With the expected egress data changed in
one bit, ``workload`` failed on the first beat. With the packet limit checked
one packet too high, ``limits`` failed on the first context at its limit. With
every expiry expected one tick late, ``expiry`` failed on the first expired
record.

5. Not Covered
==============

The following is not checked by these runs:

* a counter read across a wrap of its low word, which takes 2^32 events, so
  the capture rule is checked instead (high words read zero before a capture
  and after one),
* expiries longer than 4 ticks, and a ``TICK_PERIOD`` write while contexts are
  armed, for which the model accepts any expiry time,
* scan shift and ``scan_en``, which have their own simulation,
* the slice ports and the leads of Interface section 11, which the top hides,
* DR-12 beyond its share in the runs, which follow ``CONTEXTS`` from the
  shared package and check it in CONFIG. The rest is covered by the cell
  counts of synthesis and placement and by the clock-tree measurement,
* contexts of index ``CONTEXTS`` or more while ``CONTEXTS`` is 256, when no
  such index can be formed and those cases are skipped,
* a framing error (a start of packet inside a packet), whose behaviour
  Interface leaves undefined.
