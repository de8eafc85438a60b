.. ----------------------------------------------------------------------------
.. top_placement.rst : record of the first top placements
.. ----------------------------------------------------------------------------

==============
Top Placement
==============

1. Runs
=======

The top was placed with the slice abstract of 160 contexts (220.914 by
184.140 um) and the functional constraints at SS with OCV. The first run
(top-place-1, with the stage scripts of afb1e1c) met setup, but its trial
global route said that the top would not route.

::

  9% of the die asks for over 100%, what passes 115% adds up to 98,574 tracks

2. Cause and Fix
================

Repair placed buffers on the straight line between pins, often over a slice,
and legalization then moved 3,656 of them into the 11 um column channels,
whose only exits are the channel's own tracks. The floorplan now drops row
pieces narrower than 20 um, so the column channels carry wires only. The
first egress merge stage got one register over each column, so that south-row
beats run straight north, and the second broadcast stage one copy for each
half of the die. Repair now estimates wires on M4 to M7, the layers that a
net to the south row uses over the north row, and no longer swaps pins or
moves buffers off the slice pins, which had left 25 slew violations.

3. Result
=========

The table compares the two runs.

==============================  ================  ================
Figure                          top-place-1       top-place-2
==============================  ================  ================
Placed instances (with taps)    44,247 (without)  53,679
Buffers                         26,123            26,038
WNS (ps)                        0 (+78.9 worst)   0 (+135.6 worst)
Slew violations                 25                0
Trial route, die over 100%      9%                1%
Tracks over 115%                98,574            222
==============================  ================  ================

The trial route still calls the top crowded, with its tightest spot (117%)
at the north edge of ``u_slice4``. The buffer count did not come down, since
repair buffers every slice pin on its own. The slice abstract is written
before the slice's clock tree, so its clock pin carries 5.5 pF, and placement
repair chases a setup miss of 1.23 ns at the enables of the root clock gates
that static timing does not show. Equivalence of the placed top to its RTL
ended without an answer (exit 2) after 900 s and after 2,400 s. Both halves of
it, RTL to synthesized netlist and synthesized to placed netlist, passed when
run separately, and the job still has to be split in two. The clock tree,
routing, hold and the shift mode were not run.
