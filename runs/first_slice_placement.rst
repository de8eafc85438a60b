.. ----------------------------------------------------------------------------
.. first_slice_placement.rst : record of the first slice placements
.. ----------------------------------------------------------------------------

=======================
First Slice Placement
=======================

1. Runs
=======

The first synthesis of the slice (slice-synth-1) gave 53,517 instances with
10,797 flops and 7,205 um2 of cells. Its first placement (slice-place-1) failed
setup on two port-to-port paths.

::

  Startpoint: rst_core_n (input port clocked by clk_core)
  Endpoint: in_ready (output port clocked by clk_core)
                      650.0  650.0 ^ input external delay
       1   17.7   54.9   32.0  689.6 ^ _071416_/Y (AND2x4_ASAP7_75t_SL)
                             -231.3   slack (VIOLATED)

2. Cause and Fix
================

The ready outputs of the slice were gated by the reset pin, so the slice's
input budget (650 ps) and output budget (600 ps) met on one path through a
single gate. Every slice output must come from a register. The ready outputs
became plain registers that fall at the first clock edge with the reset low.
The trial global route of the same run also showed the read multiplexers of the page banks
piling up at the south end of the channels. Each page pair was turned upside
down (read pins facing north, toward the logic), which spread them.

3. Result
=========

The table compares the runs before and after.

==============================  ================  ================
Figure                          slice-place-1     slice-place-2
==============================  ================  ================
Instances, placed               64,018            58,099
WNS (ps)                        -231.3            0 (+68.6 worst)
TNS (ps)                        -449.4            0
Trial route, die over 100%      not read          2%
==============================  ================  ================

Not checked in these runs: hold, the shift mode and the clock tree, which come
with the first full pass.
