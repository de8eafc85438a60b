.. ----------------------------------------------------------------------------
.. revised_floorplan.rst : placement trials of the two-band top
.. ----------------------------------------------------------------------------

=======================================
Revised Top Floorplan: Placement Trials
=======================================

1. Starting Point
=================

The first floorplan ran the 3,328 nets of the south row over the north-row
slices on M7, with no site for a repeater. Those nets gave the 46 pins over the
slew limit at SS in signoff-top-8, the worst stage-margin losses and the tail
of the layer RC fit. The revised top keeps every signal net of the top off the
slices. The south row is mirrored about the x axis so that its pins face a
south band, a west strip of 39.7 um joins the bands, and M7 over the slices is
blocked for signals. The die is 961.038 x 480.600 um (461,875 um2, against the
goal of 470,000 um2), with bands of 50.2 and 49.7 um and channels of 11.8 to
11.9 um.

Each trial below was judged at placement, from the worst slack of the placed
design and the trial global route of the placement stage, and the better ones
at global route. All trials ran the RTL of the same commit or the reset and
early-ready changes named in the table, at THREADS=8 (the experiment
exp-top-14 at THREADS=4).

2. Trials
=========

The trials are listed below in order. The trial route counts the violations
that a first detailed routing would leave, and "tightest" is the demand of the
most crowded window against what detailed routing fills with ease.

========  ============================================  ============  ==========  ==============
Trial     Change                                        Trial route   Tightest    Worst slack
========  ============================================  ============  ==========  ==============
place-1   band copies and notification groups over      55,201        406%        +62.6 ps
          the axis, rows in every channel
place-2   channel between the rows at 20% capacity       76,976        468%        not read
place-3   copies at the band's west ends, notification  85,206        1,521%      +5.9 ps
          groups fenced on the axis
place-5   rows of the channel between the rows only at  42,429        156%        -197.8 ps
          the axis, the clock pins and islands,
          profiles fenced in the strip at 0.30
place-6   one reset register per unit (5b12d2c)          41,379        155%        -396.9 ps
place-7   wake and early ready fenced at the port       44,241        157%        -388.8 ps
place-8   profiles at 0.15                              29,108        145%        -343.8 ps
place-9   profiles in the north band                    128,393       359%        -163.7 ps
place-10  profiles split above and below the stack,     672,140       707%        -990.7 ps
          merge gates out of their fence
place-11  profiles over the whole strip above the port  39,795        150%        -224.5 ps
place-12  early ready decoded from the gate state,      41,264        141%        -625.1 ps
          wake on every beat (2c31a9f)
place-13  fences lifted before repair                   13,352        125%        +9.6 ps
exp-14    band copies over column 1                     2,559         121%        -52.7 ps
========  ============================================  ============  ==========  ==============

3. Diagnosis
============

The copies over the axis (place-1) drew the wires from the strip into the
channel between the rows, whose mouths at the strip and at the middle column
channel held the crowding. A straight-line route from a stage in the strip at
mid-height to a copy in a band has two equal corners, and one of them runs
along that channel. Cutting its capacity (place-2) made it worse, because the
repeaters already stood there. With the copies at the west ends (place-3) the
channel's mouth at the strip asked for 15 times its tracks, because the placer
had filled the channel with the 1,056 profile registers and about 500 repeaters.
Keeping rows in that channel only where the clock branches need them
(place-5) moved the crowding into the profile fence in the strip.

The timing misses of place-5 to place-12 came one after another from the
wider top. One reset register reached both bands and the strip in 1,250 ps
(place-5), so each unit got its own. The early-ready register took the port
wake through the gate control's next state, a round trip from the strip to
the array's axis in one cycle (place-6, place-7), so the flag is now decoded
from the gate state and every beat raises its wake at the port a cycle ahead.
The fences filled the strip, and the legalizer kept repeaters out of them, so
the repeaters of the strip's nets stood in the bands and channels and their
detours took the early ready 625 ps over (place-12). Lifting the fences after
global placement (place-13) gave a worst slack of +9.6 ps and a routable
trial.

At global route place-13 missed by 163.0 ps (TNS -39,864 ps) on the hop from
the copies at the west end of a band to u_slice3 and u_slice7, about 800 um,
and its detailed route stalled at about 230 violations after 17 minutes and
was stopped. With the copies over column 1 (exp-14) both hops are about
500 um. Global route then missed by 4.6 ps (TNS -8.1 ps), and detailed routing
ended with no violation.

4. Clock Tree
=============

The top's registers in the strip lie up to about 1,000 um of wire from the
clock pin over the middle column channel. The tree builder balances every
register to the latest, and with its default hop length and buffers the
latest top register came 751 ps after the port at the clock-tree stage. The
trials on the placement of exp-14 are given below, as the latest register's
arrival at the clock-tree stage.

========================================================  ==============
Tree settings                                             Latest (ps)
========================================================  ==============
default (slew 45 ps, leaf span 30 um)                     751.0
hops up to 100 um                                         686.1
hops up to 100 um, slew 60 ps, BUFx24                     706.6
hops up to 80 um, BUFx24                                  802.7
hops up to 150 um, BUFx24                                 614.5
hops up to 250 um, BUFx24                                 613.0
hops up to 150 um, slew 80 ps, BUFx24                     640.4
hops up to 150 um, leaf span 45 um, BUFx24                640.2
hops up to 120 um, slew 60 ps, leaf span 60 um, BUFx24    688.3
========================================================  ==============

The flow takes hops of up to 150 um with BUFx24 among the tree's cells
(top-15).

5. Sign-off of the Final Layouts
================================

slice-final-16 and top-final-16 were built from scratch with THREADS=4 on the
flow of 224b3c6. The slice run ended as below (signoff-slice-16).

.. code-block:: text

   SIGNOFF PASS dbe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top run (signoff-top-16, 8 jobs, 142 minutes) ended as below.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1643 s
   FAIL  electrical   11 of 13 items passed, 5224 s
           fail slew/func/SS: 11 pins over; worst load_slew52498/A 0.4472 ns (at most 0.32)
   PASS  slack        48 of 48 items passed, 5225 s
   PASS  ir           2 of 2 items passed, 6586 s
   PASS  drc          3 of 3 items passed, 7351 s
   PASS  routing      6 of 6 items passed, 8498 s
   SIGNOFF FAIL dbe_top (not signed off): 28 passed; failed: mutants, electrical

The mutant check took the testbench of fa9c853 (24 of 30). The testbench of
2da0ec4 adds the cases of DR-22 and DR-23 and three tests for survivors, and
func-top-17 then catches 27 of 30 (18 of 20 in control) and passes, with the
bench, coverage and gate-level checks. The slew misses fell from 31 pins at
SS on top-15 to 11, after islands of rows went along the channel between the
rows, where the nets from the strip to the gate control had run 215 um with
no repeater. The remaining 11 are nets of 59 to 117 um along the bands,
driven by small repeaters, a hold cell and the scan enable's leaves, which
the flow's extraction reads under the limit.

The figures before and after the revision are given below.

==================================  ==================  ==================
Figure (top)                        signoff-top-8       signoff-top-16
==================================  ==================  ==================
Setup at SS, hold at FF             +23.1 ps, +13.7 ps  +4.0 ps, +12.2 ps
Pins over the slew limit at SS      46                  11
Static drop, VDD and VSS            2.69%, 2.77%        1.37%, 1.34%
Signal nets over a slice            3,360               0
Layer RC fit, 95th percentile       12.99%              8.90%
Loss after route, stage margin      173.6 ps            122.8 ps
clk_core insertion at SS            524.3 ps            598.7 ps
Die area                            424,615 um2         461,875 um2
==================================  ==================  ==================
