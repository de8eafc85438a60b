.. ----------------------------------------------------------------------------
.. third_full_pass.rst : record of whole sign-off runs and the fourth finding
.. ----------------------------------------------------------------------------

================
Third Full Pass
================

1. Runs
=======

The layouts of commit a3a930b (slice-final-6 and top-final-6) were kept, and
the top's sign-off command ran in full on them for the first time. The runs
are listed below.

===============  =======  ========  ================================================
Run              Level    Commit    What ran
===============  =======  ========  ================================================
signoff-top-7    top      04deaeb   every check on top-final-6, 8 jobs, 98 minutes,
                                    recorded in ``runs/signoff.csv``
top-ndr-7        top      04deaeb+  top-final-6's flow with an M7 spacing rule on
                                    3,328 long nets, judged by a timer run on an
                                    extraction made as sign-off makes it
top-layers-7     top      04deaeb+  as top-ndr-7, with the nets held to M6 and M7,
                                    stopped after global routing
===============  =======  ========  ================================================

signoff-top-7 ended as follows.

.. code-block:: text

  OPEN  ir           0 of 2 items passed, 3448 s
        fail drop/VDD: 2.675 % (at most 1.4), 18.7 mV at u_slice5 (344.061, 92.024)
        fail drop/VSS: 2.7781 % (at most 1.4), 19.4 mV at u_slice7 (810.603, 91.64)
  OPEN  electrical   7 of 13 items passed, 3577 s
        fail slew/func/SS: 65 pins over; worst load_slew26177/A 0.3787 ns (at most 0.32)
        fail slew/func/TT: 43 pins over; worst load_slew35337/A 0.3542 ns (at most 0.32)
        fail slew/func/FF: 16 pins over; worst load_slew35337/A 0.3415 ns (at most 0.32)
  PASS  slack        48 of 48 items passed, 3578 s
  PASS  drc          3 of 3 items passed, 5900 s
        note: the deck ran on 875 of the die's 4371 windows; --seed draws others
  SIGNOFF OPEN dbe_top (not signed off): 28 passed; open: ir, electrical; not
  applicable: frozen, antenna, faults, record

Every other check passed, with setup +37.3 ps at SS, hold +13.6 ps at FF,
706 mW and mutants 26 of 30 (15 of 20 in control logic). The two open checks
failed on the pending rows of signoff-top-6, with the same figures.

2. Slew on the Wires across a Slice
===================================

A timer run in OpenROAD on the final DEF, with an extraction made as the
sign-off command makes it (the kit's rules, via resistances set, default
options), gave the same 65 pins and the same worst slew as signoff-top-7. The
same run on the flow's SPEF of that layout gave 254.5 ps at
``load_slew26177/A``. The two SPEFs of its net, ``net24854``, differ as
follows.

==========================  ===================  ==================
Figure                      Sign-off extraction  Flow's extraction
==========================  ===================  ==================
Resistors                   9                    58
Total resistance            2.74 kohm            2.74 kohm
Largest resistor            2.32 kohm            49 ohm
Ground capacitance          7.7 fF               9.2 fF
Coupling capacitance        44.1 fF              40.0 fF
Pi model at the driver      3.4 fF, 2.58 kohm,   spread along the
                            49.0 fF              wire
Slew at the load, SS        378.7 ps             254.5 ps
==========================  ===================  ==================

The straight M7 run across the north-row slice is one resistor in the
sign-off extraction, and the coupling to both neighbours (21.9 fF each) hangs
on its far node. The timer's reduced model then puts 0.94 of the wire
resistance in front of 95% of the capacitance, where a uniform line gives
0.48 of its resistance and five sixths of its capacitance. Upsizing the
drivers does not cure it. With every driving buffer of the 65 nets made a
BUFx24 in the same timer run, 8 pins stayed over, worst 340.7 ps.

top-ndr-7 gave the 3,328 nets that span more than 150 um in y an M7 spacing
of 0.096 um, so that a neighbour stands at least two tracks away, and left
every other layer at its default. The router then took many of them off M7
into the middle channel between the columns on M5 (``net24225`` has 7.2 kohm
in 62 resistors and 44.3 fF of coupling), and the timer run found 481 pins over at
SS, worst 625 ps at ``remap23195/B1``, against 65 and 378.7 ps. The rule was
not kept. In top-layers-7, with the same nets also held to M6 and M7,
global routing found 23% of the die asking for more than detailed routing
can fill (up to 202% near the band's south edge) and dropped the rule on 465
nets, so that run was stopped before detailed routing. Repeaters at
mid-height in the channels between the columns, which now hold no rows, remain
the candidate fix for the nets whose pins lie near a column's edge.

The pending row of ``electrical`` now gives the extraction as its reason, and
``make check-flat-timing`` times the slew limits on the flow's extraction. It
finds no pin over its limit at SS or FF in either mode on top-final-6, with
the least margin at ``remap23407/B1`` (206.9 ps against 320 ps at SS).

3. Supply Drop at the Slices
============================

The drop check of the sign-off command gives each slice's 85.9 mW to one node
in the middle of each of its 68 supply straps. Its current file shows about
3.6 mA entering each strap at the slice's centre line, from the nearest M7
straps (3.0 mA from the one 0.8 um away), so a slice's 123 mA runs down one
column of the top's grid. The same solver in OpenROAD, on the final DEF with
the slices' power alone, read 2.82% on VDD with the abstract as it is and
0.24% with every strap cut into 5.4 um pieces.

``make check-ir-spread`` cuts the straps of a copy of the abstract at the
top's M7 pitch (10.8 um, 1,428 pieces), gives the slices the power of their
own sign-off run and the top's cells the workload's full-load activity (720 mW
in all), feeds the grid at the configuration's points and solves it in the
router. The results are given below.

======  ====================  ==========================  ==========
Net     Sign-off (top-7)      Own check, bumps to pins    Limit
======  ====================  ==========================  ==========
VDD     2.675%                0.803%                      1.4%
VSS     2.778%                1.089%                      1.4%
======  ====================  ==========================  ==========

The slice's own drop, 0.352% against its 0.6%, comes on top, for 1.16% and
1.44% against the 2% of the whole. The router's solver reads more than
OpenROAD's on the spread load (0.80% against 0.24% on VDD, with the top's
cells in the first figure only) and less on the whole straps (0.53% against
2.82%, slices alone), because it spreads a macro's current over its pin
shapes. The check's ``-fails`` target gives the slices three times their power
and reads 2.41% and 3.27%.

4. RTL Finding and the Layouts of 678eee4
==========================================

A new directed test, ``paired_page_sweep``, dropped packets with up to 117
pages unreserved on the RTL of a3a930b (Verification Plan, section 4.2). With
every free page of a slice in one bank, a bank with three ready pages and no
refill in flight gave one page to a first beat and one to the page writer in
one cycle, and the first beats of the next two cycles found one page between
them. Commit 678eee4 lets the writer take a page only if three remain for the
first beats of the next two cycles, counting the refills in flight. Both
levels were then routed again (slice-final-8 and top-final-8) and signed off
in full.

===============  =======  ========  ================================================
Run              Level    Commit    What ran
===============  =======  ========  ================================================
slice-final-8    slice    678eee4   flow to GDS and views, 4 threads
top-final-8      top      678eee4   flow to GDS on slice-final-8, 4 threads
signoff-slice-8  slice    678eee4   every check on slice-final-8, 8 jobs,
                                    recorded in ``runs/signoff.csv``
signoff-top-8    top      a89b5a3   every check on top-final-8, 8 jobs,
                                    recorded in ``runs/signoff.csv``
src-top-8        top      678eee4   bench, coverage and mutants on the new RTL
                                    and testbench
===============  =======  ========  ================================================

signoff-slice-8 ended in SIGNOFF PASS with 27 checks, setup +77.3 ps, hold
+11.8 ps, a drop of 0.39% and mutants 26 of 30 (16 of 20). The first line of
its log is a refusal of a second invocation that named the same folder while
the run was going, and the report of the run is whole.

signoff-top-8 ended as follows, in 101 minutes.

.. code-block:: text

  OPEN  ir           0 of 2 items passed, 3983 s
        fail drop/VDD: 2.685 % (at most 1.4), 18.8 mV at u_slice5 (344.007, 92.024)
        fail drop/VSS: 2.7714 % (at most 1.4), 19.4 mV at u_slice7 (810.561, 91.64)
  OPEN  electrical   7 of 13 items passed, 4207 s
        fail slew/func/SS: 46 pins over; worst wire34076/A 0.3581 ns (at most 0.32)
        fail slew/func/TT: 13 pins over; worst wire34076/A 0.3398 ns (at most 0.32)
        fail slew/func/FF: 9 pins over; worst _38484_/B2 0.3329 ns (at most 0.32)
  PASS  slack        48 of 48 items passed, 4208 s
  PASS  drc          3 of 3 items passed, 5899 s
  SIGNOFF OPEN dbe_top (not signed off): 28 passed; open: ir, electrical; not
  applicable: frozen, antenna, faults, record

Every other check passed, with setup +23.1 ps at SS, hold +13.7 ps at FF,
a clock slew of 34.0 ps, 706 mW and mutants 26 of 30 (17 of 20). Both open
checks failed only on their 'tool:' rows.

The slice's outline shrank from 221.562 x 184.680 um to 221.454 x 184.410 um,
so the top's floorplan moved with it. The own checks on the two layouts give
the figures below, with the check code of a89b5a3.

=========================  ================================  ==================================
Check                      slice-final-8                     top-final-8
=========================  ================================  ==================================
flat timing                --                                setup +24.36 ps (SS), hold
                                                             +11.84 ps (FF), no pin over its
                                                             slew limit
clock tree (SS)            --                                insertion 524.3 ps, skew 61.0 ps,
                                                             trunks up to 284.5 ps
spread-load drop           --                                0.81% VDD, 1.09% VSS
idle power                 0.35%                             2.20%
SLVT share                 3.0%                              1.7%
scan shift                 40 of 40, longest 246             356 of 356, longest 292
layer RC fit               median 0.96%, 95th pct 4.15%      median 4.16%, 95th pct 12.99%
                                                             (miss, limit 12%)
stage margins              losses 102.1 / 27.3 / 39.7 ps     losses 221.9 / 185.5 / 173.6 ps
                                                             (miss at every stage)
=========================  ================================  ==================================

The plan's clock budgets, which top-final-6 missed, now hold. Two flow
checks of the top now miss. Its worst endpoint at route,
``u_slice6/in_data[216]``, had 221.5 ps of slack at the route stage and
37.9 ps after extraction. The layer fit was made from earlier layouts, at
commit a0847ac, and the top's new placement was more crowded at its first trial
route (21,651 against 6,716 first detailed-routing faults foretold). Both
misses are listed as pending. A new fit (``make rc-fit``) changes every layout
stage, and was left for the next pass.

5. Not Checked
==============

The two stand-in checks rest on the flow's extraction and on the router's
grid solver, which no third tool was run against. The top's DRC verdict
comes from 875 sampled windows of 4,371. Repeaters in the column channels
were not tried. The top's four surviving mutants are analysed in
Verification Plan, section 4.5.
