.. ----------------------------------------------------------------------------
.. first_full_pass.rst : record of the first routed layouts and sign-off runs
.. ----------------------------------------------------------------------------

================
First Full Pass
================

1. Runs
=======

Both levels were taken from placement through the clock tree, global and
detailed routing, the ECO stage, fill and the GDS merge, and the sign-off
command ran on each in full. The runs are listed below.

==============  =======  ========  ===============================================
Run             Level    Commit    Layout and sign-off run
==============  =======  ========  ===============================================
slice-final-1   slice    19711d6   first routed slice, ``signoff-slice-1``
top-final-1     top      efef979   first routed top with padded cells,
                                   ``signoff-top-1`` (stopped after 16 checks)
slice-final-2   slice    ca0e3e6   narrowed slice ports, denser grid,
                                   ``signoff-slice-2``
top-final-2     top      ca0e3e6   cleared west corner, bounded clock leaves,
                                   own checks only (its sign-off run was
                                   stopped by the kernel for memory)
slice-final-3   slice    1ef39dc   M5 straps every 2.7 um, ``signoff-slice-3``
top-final-3     top      1a55bf1   ingress fence at 20%, ``signoff-top-3``
==============  =======  ========  ===============================================

2. Slice
========

The first detailed route of the slice left 837 markers, 771 of them at the
pin edges of two regfiles (``u_links.g_bank[0]`` and ``[1]``). Moving the
regfile row wider apart moved the markers to three other regfiles (1,209
markers), so the channel was not the cause. Every failing macro had an M5
track crossing its pins 6 to 8 nm from their outer end, and no macro without
such a track failed. The floorplan now moves each macro by up to eight sites
until no M5 track crosses a pin, and the route ends with no marker.

``signoff-slice-1`` passed 24 checks and failed three, as its report shows.

::

  FAIL  structure    fail unread_input: 27 unread inputs not listed under [[allow]]
                     what = "unread_input": cmd_data[13], cmd_data[14], ...
  FAIL  ir           fail drop/VDD: 1.5683 % (at most 0.6), 11 mV at
                     u_pipeline.g_deep[0].g_wide[0].u_table.u_macro
                     fail drop/VSS: 2.2943 % (at most 0.6), 16.1 mV
  OPEN  mutants      fail all: 60 % (at least 85), 18 of 30 caught
  ERROR record       runs/signoff.csv has no row for dbe_slice

The unread inputs were the empty-byte field of the metadata word and the
slice number, opcode upper bit and reserved bits of the command word, which
the slice never needs. The slice ports now carry only the bits that the slice
reads (commit 0820e67). The drop was worst at a regfile that a single core
M5 strap fed, since the regfiles are narrower than the 10.8 um strap pitch.
Macro grids now lay M5 straps every 2.16 um over each macro, and the core
straps run at 5.4 um. ``signoff-slice-2`` then failed the drop on VDD alone
(0.74%, worst in the standard cells west of the regfile row, where the 18 nm
rails carry the current between straps). With M5 straps every 2.7 um the
drop is 0.30% on VDD and 0.25% on VSS.

``signoff-slice-3`` ends OPEN. Its other 26 checks pass, and only the mutant
draw stays open.

::

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught
  SIGNOFF OPEN dbe_slice (not signed off): 26 passed; open: mutants

3. Top
======

The first top route left 17,306 markers, 99% of them in the west 150 um of
the band. Repair and hold buffers had packed the cells there to over 80%
beside the port stages (295 cells in 6 by 8 um at one spot). One site of
padding on each side of every top cell took the route to 768 markers, still
at the west end, on the east edge of the ingress fence, where the 32 profile
registers met the lookup multiplexer inside the fence (1,056 wires), and in
the strip above the fence under the APB pins at the north-west corner. A
second padding site made it worse (18,192 markers) and was dropped. With the
lookup out of the fence, the APB pins moved to x = 620 um and the ingress
fence reaching the north edge, the route of top-final-2 ends with no marker.

``signoff-top-1`` found, before it was stopped for the next layout:

::

  FAIL  structure    12 unread inputs: apb_pwdata[20] ... apb_pwdata[31]
  FAIL  crossings    5382 crossings with no [[crossing]] entry
  FAIL  lvs          118 shorts (the 768 router markers)

The APB write data above bit 19 and the metadata's empty-byte field, which
the interface defines and the engine ignores, are listed under ``[[allow]]``
with their reasons, and the crossings of the APB bridge and the two reset
synchronizers under ``[[crossing]]``.

The first top clock tree gave the egress buffer registers 135 ps of clock
slew at TT (one leaf reached 35 registers over 81 by 39 um) and 115 ps of
skew at SS across the levels. With leaf clusters held to 30 um, the skew
across the levels is 62.9 ps and the slew 89 ps.

4. Top, Third Layout
====================

With the slice's M5 straps at 2.7 um the top's placement moved, and the
route left 1,283 markers on the east edge of the ingress fence, where the
first slew buffers of the 353 long nets to the first broadcast stage pile
up (1,804 buffers in 12 by 22 um at one try). Sized at 20% instead of 25%,
the fence left 24 markers after the route and 8 after the ECO stage, whose
six rounds of repair and rerouting ended with setup +12.3 ps and hold
+8.9 ps on its own extraction. At 15% the pile moved with the wider fence's
edge and 17,022 markers were left, so the route is sensitive to this fence
and the density was not swept further.

``signoff-top-3`` on this layout found, among the checks finished when this
record was written:

::

  FAIL  lvs          fail shorts: 8 shorts (the 8 router markers)
  FAIL  electrical   slew/func/SS: 173 pins over; worst u_slice0/scan_en 0.3568 ns
                     (at most 0.2745)
  FAIL  slack        hold/func/FF: -0.009356 ns, cmd_data[10] to
                     u_command.u_skid.spare_data[10]; 61 of 23893 endpoints miss
  FAIL  clocks       slew/func/TT: 84.046 ps (at most 60), u_egress.egr_data[18]
                     port_skew/func/SS/clk_core: 0.074463 ns (at most 0.05555),
                     u_ingress.u_buffer.write_select[1]; 63 of 1246 port registers
  PASS  structure, crossings, equiv, rtl, bench, gatesim, coverage, power,
        placement, grid, corners, parasitics, sdc, exceptions, macros

The mutant check met both bars (27 of 30, 15 of 20 in control), and its one
failed item was the pending row ``dbe_*:mutants`` that the run read at its
start, which the pending list no longer holds. Its drc, ir, routing and levels
checks had not finished when the project landed, so they are unchecked on this
layout.

The cross-level checks on this layout are worse than on top-final-2, which
was built on the earlier slice: clk_core insertion 602.9 ps and skew
109.9 ps at SS against 531.7 and 62.9 ps, and flat setup -69.97 ps at the
egress output ports. The cause of the difference is not yet analysed.

5. Result
=========

The table compares the runs.

===================================  ================  ======================
Figure                               first runs        second and third runs
===================================  ================  ======================
Slice router markers                 837, then 0       0
Slice drop VDD / VSS                 1.57% / 2.29%     0.30% / 0.25%
Slice unread inputs                  27                0
Top router markers                   17,306, then 768  0, then 8 (third)
Top clock skew across levels (SS)    115.4 ps          62.9 ps, 109.9 (third)
Top clock insertion (SS)             567.7 ps          531.7 ps, 602.9 (third)
Top clock-pin slew (TT)              135.3 ps          89.0 ps, 84.2 (third)
===================================  ================  ======================
