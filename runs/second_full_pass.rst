.. ----------------------------------------------------------------------------
.. second_full_pass.rst : record of the RTL fixes and the second routed layouts
.. ----------------------------------------------------------------------------

=================
Second Full Pass
=================

1. Runs
=======

Three RTL findings were fixed, and both levels were routed again after each
change that reached the layout. The runs are listed below.

==============  =======  ========  ===============================================
Run             Level    Commit    Layout and sign-off run
==============  =======  ========  ===============================================
slice-final-4   slice    dcd2e71   three ready pages a bank, arms at the wheel's
                                   rate, ``signoff-slice-4``
top-final-4     top      deeb178   fences lifted before the clock tree, own
                                   checks only
top-final-5     top      8a26a3a   slice scan enable repaired once, own timer
                                   run only
slice-final-6   slice    a3a930b   first page ahead of the writer, scan enable
                                   repaired at every stage, ``signoff-slice-6``
top-final-6     top      a3a930b   on slice-final-6, ``signoff-top-6`` (stopped in
                                   drc) and ``top-drc-6`` (drc alone)
==============  =======  ========  ===============================================

2. RTL Findings
===============

Two directed tests had failed on the RTL of the first pass. A bank refilled
its two ready registers with two pages in three cycles, so one-beat packets
into the only bank with free pages lost every third first page
(``free_bank_drop``). Each bank now keeps three ready pages, which lets one
bank give a page in every cycle. An arm in the arm-pending bitmap waited up
to 17 cycles for a cycle of the descriptor pipeline under one-beat load, and
17 of 157 arms landed after their slot had been scanned
(``expiry_under_load``). A waiting arm now withholds an ingress credit in
every other cycle, the wheel's own rate.

A new case of the ``release`` run, which walks contexts at the page writer's
heels, caught slice mutants 8 and 21, and its directed companion
``paired_page_drop`` found a third drop. The writer took the bank's only ready
page in the cycle in which a first beat needed one. The first page now goes
ahead of the writer's, and the writer leaves the slice's last ready page to
the next first beat while a FIFO can refill. With the first change alone the
test still dropped packet 545. With both it passes, and ``make check-directed``
runs all three tests in CI.

3. Top Routing and Clock Tree
=============================

top-final-3 left 8 router markers in a 15 by 15 um patch at the east edge of
the ingress port fence, among 1,090 slew buffers. The legalizer keeps every
cell outside a fence that does not belong to it, so the first buffers of the
353 long nets to the first broadcast stage were pushed just past the edge.
The same happened to the tree builder's buffers of the west port stages. A
leaf of the egress output registers stood at (78, 425) um, 80 um from its
sinks, and gave 131 ps of clock slew at SS.

A first fix added every new buffer inside a fence to that fence and moved
clock buffers to the middle of their sinks. It cleared the markers and the
leaf slew, but the tree builder legalizes its own buffers, and the trunk to
the west still ran through five buffers within 50 um. The fences have placed
their stages by the end of placement, so the clock tree stage now removes
them before it adds any buffer. The table compares the three layouts (SS,
``make check-clock-tree`` and ``make check-flat-timing``).

==========================  ===============  ===============  ===============
Figure                      top-final-3      fences joined    top-final-4
==========================  ===============  ===============  ===============
Router markers              8                0                0
Insertion                   602.9 ps         626.0 ps         558.7 ps
Skew                        109.9 ps         120.5 ps         47.2 ps
Clock-pin slew at TT        84.2 ps          35.7 ps          35.5 ps
Flat setup, func SS         -69.97 ps        not run          +17.87 ps
Flat hold, func SS          -25.78 ps        not run          +36.78 ps
==========================  ===============  ===============  ===============

The trunk from the port to the slice clock pins took 321 to 338 ps on
top-final-4 and 296 to 305 ps on top-final-6, over the plan's 290 ps, and the
latest register of top-final-6 comes at 534.2 ps against the plan's 530 ps.
Both budget misses are listed as open, while the insertion and skew limits of
Specification, section 14.2, are met (Timing Constraints, section 7).

4. Scan Enable Slew
===================

The functional constraints hold ``scan_en`` at 0, and the timer then leaves
the net out of slew repair. ``signoff-slice-4`` failed its electrical check
on 22 pins of that tree (worst 336 ps against 320 ps at SS):

::

  FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 22 pins over; worst rebuffer287/A 0.3355 ns (at most 0.32)

Repair with the case analysis lifted at the first repair of the clock tree
stage cleared the slice, but a timer run on top-final-5 with the case analysis
lifted still found 70 pins of the top's tree up to 360 ps, since later repairs
moved and buffered its loads. Both repairs of the clock tree stage and the
repair at global route now lift it, with 25% of slew margin at the top, and
the same timer run finds no pin over the limit on either routed level.

5. Sign-off
===========

Both sign-off runs used the layouts of commit a3a930b with ``--record``, and
only the slice's ended and wrote its figures. ``signoff-slice-6`` passed every
applicable check:

::

  SIGNOFF PASS dbe_slice: 27 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record

Its figures are setup +52.2 ps and hold +12.5 ps extracted over both modes
and three corners, 0.35% of static drop, 34.0 ps of clock slew, 26 of 30
mutants caught (16 of 20 in control), 100% of lines and 99.8% of branches.

``signoff-top-6`` read the pending list as it stood when the run began, which
still held rows for the lvs, slack and clocks checks of signoff-top-3. All
items of the layout passed in those three checks, which failed only because
nothing failed under their rows. Two checks failed on the layout:

::

  OPEN  electrical   fail slew/func/SS: 65 pins over; worst load_slew26177/A
                     0.3787 ns (at most 0.32)
  FAIL  ir           fail drop/VDD: 2.675 % (at most 1.4), 18.7 mV at u_slice5
                     (344.061, 92.024)
                     fail drop/VSS: 2.7781 % (at most 1.4), 19.4 mV at u_slice7

Every other check that finished passed: lock, rebuilt, size, structure,
design, equiv, rtl, coverage, bench, gatesim, placement, crossings, power,
grid, parasitics, corners, macros, constrained, sdc, exceptions, routing and
mutants (26 of 30, 15 of 20 in control). Setup is +37.3 ps at SS and hold
+13.6 ps at FF. The drc check runs the deck on 875 sampled windows, three at a
time, at about four windows a minute. It had checked 804 of them when the
run was stopped for landing, so the run wrote no record. A second run of the
drc check alone on the same layout, with eight jobs (top-drc-6), passed on
all 875 windows in 82 minutes.

The slew misses lie at the band ends of wires that run 195 to 218 um from
the channel between the rows across a north-row slice, from buffers in the
channel to the first egress merge stage and the slices' input pins. A timer
run on the flow's own extraction found none of them. The cause, which
Third Full Pass, section 2, traces, is how the two extractions place the coupling along
a straight wire, not whether they keep it. The drop is worst at the centre
node of each slice, while the average drop over the die is 0.5 mV.

A trial routed those nets at twice the spacing, by a non-default rule on
every net whose pins span more than 150 um in y (3,328 nets), from the layout
of commit b956ee9. Global routing took 469 s against 30 s, dropped the rule
on 459 nets for congestion, and a sign-off run of the electrical check alone
on the result found 174 pins over at SS (worst 564 ps), so the rule was not
kept.

6. Not Checked
==============

Mutants 5, 20 and 26 of the slice's draw change no output that the top can
show, and mutant 24 needs a state that no run reaches yet (Verification Plan,
section 4.5). The top's four surviving mutants have not been analysed. The
top's DRC verdict comes from a run of its own (section 5), and the DRC deck
of sign-off runs on a sample of windows (875 of 4,371 at the top), as its
notes state.
