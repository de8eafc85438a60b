.. ----------------------------------------------------------------------------
.. third_full_pass.rst : record of the top's whole sign-off run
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

==========================  ==================  ==================
Figure                      Sign-off extraction Flow's extraction
==========================  ==================  ==================
Resistors                   9                   58
Total resistance            2.74 kohm           2.74 kohm
Largest resistor            2.32 kohm           49 ohm
Ground capacitance          7.7 fF              9.2 fF
Coupling capacitance        44.1 fF             40.0 fF
Pi model at the driver      3.4 fF, 2.58 kohm,  spread along the
                            49.0 fF             wire
Slew at the load, SS        378.7 ps            254.5 ps
==========================  ==================  ==================

The straight M7 run across the north-row slice is one resistor in the
sign-off extraction, and the coupling to both neighbours (21.9 fF each) hangs
on its far node. The timer's reduced model then puts 0.94 of the wire
resistance in front of 95% of the capacitance, where a uniform line gives
0.48 of its resistance and five sixths of its capacitance. Upsizing the
drivers does not cure it: with every driving buffer of the 65 nets made a
BUFx24 in the same timer run, 8 pins stayed over, worst 340.7 ps.

top-ndr-7 gave the 3,328 nets that span more than 150 um in y an M7 spacing
of 0.096 um, so that a neighbour stands at least two tracks away, and left
every other layer at its default. The router then took many of them off M7
into the middle channel between the columns on M5 (``net24225``: 7.2 kohm in
62 resistors, 44.3 fF of coupling), and the timer run found 481 pins over at
SS, worst 625 ps at ``remap23195/B1``, against 65 and 378.7 ps. The rule was
not kept. With the same nets also held to M6 and M7, global routing found
23% of the die asking for more than detailed routing can fill (up to 202%
near the band's south edge) and dropped the rule on 465 nets, so that run
was stopped before detailed routing. Repeaters at mid-height in the channels
between the columns, which now hold no rows, remain the candidate fix for the
nets whose pins lie near a column's edge.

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

4. Not Checked
==============

The two stand-in checks rest on the flow's extraction and on the router's
grid solver, which no third tool was run against. The top's DRC verdict
comes from 875 sampled windows of 4,371. Repeaters in the column channels
were not tried. The top's four surviving mutants are analysed in the
Verification Plan, section 4.5.
