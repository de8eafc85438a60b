.. ----------------------------------------------------------------------------
.. floorplan.rst : top outline, pins, power grid and clock trunk
.. ----------------------------------------------------------------------------

===================
Floorplan and Power
===================

1. Outline
==========

The top is built around its slices. The eight copies of ``dbe_slice`` stand in
four columns and two rows, and the logic of the top fills a band along the
north edge, above the slices. The die is twice as wide as it is high. Every
size below follows from the outline of the slice abstract, which the floorplan
script reads from ``build/dbe_slice/dbe_slice.lef`` and never takes from a
typed value. The figures in this section are those of the planned slice
(214.5 x 178.7 um, snapped to 214.488 x 178.740 um on the site and row grid).
Each run writes its own figures to ``build/dbe_top/2_floorplan.outline``.

The column pitch is the slice width plus the widest channel that stays within
the specification's 12 um. It is rounded down to a step of 1.728 um, which is
a whole number of sites (0.054 um) and of M3, M5 and M7 tracks (0.036, 0.048
and 0.064 um), so that the pins of a mirrored slice fall on the tracks of the
top. The row pitch is rounded down to whole rows of 0.27 um in the same way.

=============================  =============================================  ============
Quantity                       Rule                                           Planned
=============================  =============================================  ============
Column pitch                   floor((214.488 + 12) / 1.728) x 1.728          226.368 um
Row pitch                      floor((178.740 + 12) / 0.27) x 0.27            190.620 um
Die width                      3 x 226.368 + 214.488                          893.592 um
Die height                     die width / 2, rounded up to a row             446.850 um
Band height                    446.850 - 190.620 - 178.740                    77.490 um
Channel between columns        226.368 - 214.488, before track alignment      11.880 um
Channel between rows           190.620 - 178.740                              11.880 um
=============================  =============================================  ============

The core is the whole die. ``place_macro`` moves each slice by up to half a
track so that its pins meet the top's tracks, which changes a column channel by
a few nanometres. The script measures the channels after placement and stops
when one exceeds 12 um.

2. Slice Array
==============

Column c holds ``u_slice<c>`` in the north row and ``u_slice<c+4>`` in the
south row, so slices 0, 1, 4 and 5 lie in the west half of the die and slices
2, 3, 6 and 7 in the east half, as the egress merge groups them. A slice has
all its pins on its north edge and its clock pin at the east end of that edge.
The two east columns are mirrored about the vertical axis, which puts every
clock pin at the side of its column nearer the middle of the die. The slices
are fixed after placement.

The slice origins for the planned slice are given below.

=========  ======  ======  =========  ===========  ===========
Instance   Column  Row     x (um)     y (um)       Orientation
=========  ======  ======  =========  ===========  ===========
u_slice0   0       north   0.0        190.620      R0
u_slice1   1       north   226.368    190.620      R0
u_slice2   2       north   452.736    190.620      MY
u_slice3   3       north   679.104    190.620      MY
u_slice4   0       south   0.0        0.0          R0
u_slice5   1       south   226.368    0.0          R0
u_slice6   2       south   452.736    0.0          MY
u_slice7   3       south   679.104    0.0          MY
=========  ======  ======  =========  ===========  ===========

The north-row slices meet the band directly, so their pins face the cells of
the top. The pins of a south-row slice face the channel between the rows. Its
nets leave the band on M7, cross the north-row slice above it and drop to the
pins in that channel. The slices route on M1 to M6 only, so M7 over them is free
for these nets apart from the supply straps of section 5.

Rows cover the band and every channel, with a 1 um halo around each slice,
and tap cells are placed at a distance of 20 um. A cell in a channel between
two columns can reach other cells only along the channel, because the slices
block M1 to M6 on both sides. Those channels therefore carry a soft placement
blockage. Global placement leaves them empty, and only the repeaters and clock
buffers that later repairs legalize into them are placed there.

3. Pins
=======

Ingress and egress pins sit on the west edge within the band, ingress centred
at three quarters of the band height and egress at one quarter. Neighbouring
bits alternate between M4 and M6, 0.096 um apart, so that each layer has a pin
on every fourth M4 track (0.192 um) and every third M6 track. Every other port
is on the north edge on M5, 0.192 um apart (every fourth track).

The north edge holds its groups from west to east as follows. APB, with
``apb_pclk`` and ``apb_presetn``, starts 10 um from the west corner, near the
profile table that the ingress stage reads. Each column has a scan group
centred over it, holding the chains of both slices of the column and a quarter
of the top's own chains. Commands end 5 um west of the middle, notifications
start 5 um east of it, and ``clk_core`` sits at the middle with ``rst_core_n``
2 um to its west and ``scan_en`` 2 um to its east.

The pin counts against the room on each edge are given below, with
``SLICE_SCAN_CHAINS`` (K) at 24 and ``TOP_SCAN_CHAINS`` (T) at 20.

=====================  =====  ================  ==========  ==============  =================
Group                  Pins   Edge and layers   Span (um)   Edge (um)       Tracks on edge
=====================  =====  ================  ==========  ==============  =================
ing_*                  322    west, M4 and M6   30.9        77.5 of band    1,614 M4, 1,210 M6
egr_*                  322    west, M4 and M6   30.9        77.5 of band
apb_*                  83     north, M5         15.9        893.6           18,616 M5
cmd_*                  34     north, M5         6.5
ddn_*                  66     north, M5         12.7
clock, reset, enable   3      north, M5
scan, per column       106    north, M5         20.4
=====================  =====  ================  ==========  ==============  =================

The west edge carries 644 pins in 61.8 um of its 77.5 um of band, and the north
edge 610 pins in 117 um of 893.6 um. A scan group holds 4K + T/2 pins. The
script takes K from the slice abstract and T from the width of ``scan_in``, and
stops when T is not a multiple of four.

4. Placement of the Top's Logic
===============================

The stages of the top follow the data flow along the band. Ingress runs in the
upper half of the band and egress in the lower half, in line with their pins.
Each pipeline stage is fenced before global placement. The placer keeps every
other cell out of a fence, so a fence takes, besides the registers of its
stage, all the logic that feeds them back to the nearest registers. The
ingress port stage holds the skid buffer, the west stage and the profile
multiplexer. The egress port stage holds the skid buffer, the output register
and the grant control, which reads ``egr_ready`` without a register.

The fences are listed below. Each is as wide as its cells need at 25% density
and spans half the band height, the root gate fence excepted.

==================  ==============================================  ==============================================
Fence               Stage                                           Centre
==================  ==============================================  ==============================================
root_gates          eight root clock gates                          under ``clk_core``, 5 um deep
ingress_port        ingress skid buffer, west stage, profile mux    against the west edge
egress_port         egress skid buffer, output, grant control       against the west edge
broadcast_first     first broadcast stage                           halfway from the west edge to the middle
broadcast_second    second broadcast stage                          middle of the band
egress_group0       merge of slices 0, 1, 4 and 5                   mean x of those slices' ``out_data`` pins
egress_group1       merge of slices 2, 3, 6 and 7                   mean x of those slices' ``out_data`` pins
egress_middle       middle merge stage                              halfway between the two group fences
egress_west         west merge stage                                halfway from the west edge to the middle stage
==================  ==============================================  ==============================================

The second broadcast stage is one register set that drives all eight slices.
Its longest wire therefore runs from the middle of the band to the far pins of
``u_slice4`` and ``u_slice7``, about 450 um across and 230 um down, and this
is the path that limits ingress timing after placement.

The top's own scan chains are stitched after global placement. The flops of
each clock domain are cut into vertical strips of equal count, and each strip
becomes the chain whose pins are next in order along the north edge. A chain
runs south along the west half of its strip and back north along the east
half. The ``apb_pclk`` domain takes chains of its own, and no chain holds more
than 300 flops.

5. Power Grid
=============

5.1 Layers
----------

The slice carries its supply on M6 straps, which are its supply pins, as the
Power Grid section of Implementation Flow describes. The top's grid joins them
from above and carries power to the bumps on M8 and M9. Rails, M5 and M6 feed
the cells of the band and the channels. M7, M8 and M9 run over the whole die.

The straps of the top are given below. Pitch is from one strap to the next of
the same net, and the VDD and VSS straps of a layer are half a pitch apart.

=====  ==========  ===========  ==========  ================================================
Layer  Direction   Width (um)   Pitch (um)  Covers
=====  ==========  ===========  ==========  ================================================
M1     rails       0.018        0.54        band and channels, under every row
M2     rails       0.018        0.54        band and channels, under every row
M5     vertical    0.120        5.40        band and channels
M6     horizontal  0.288        5.40        band and channels
M7     vertical    0.544        10.80       whole die, across the slices' M6 straps
M8     horizontal  1.600        5.40        whole die
M9     vertical    1.600        5.40        whole die
=====  ==========  ===========  ==========  ================================================

Each crossing of an M7 strap with a slice strap of its net gets a V6 array. The
via arrays above M6 are given a cut pitch (0.078 um on V6 and V7, 0.114 um on
V8), because the default arrays break the spacing rules of those cut layers.
The M7 straps take about 10 of every 84 M7 tracks, which section 6 counts.

5.2 Bumps
---------

The top is fed from the bump array of the tile. Each rail has a bump on a 50 um
grid with 16 um pads, the VDD bumps at (25 + 50i, 25 + 50j) um and the VSS
bumps at (50 + 50i, 50 + 50j) um, so the two grids are offset by half a step in
both directions. The planned die holds 162 VDD and 136 VSS bumps. At an M9
pitch of 5.4 um every pad covers two or three straps of its net. The power
grid script reads the M9 straps back from the layout and writes each bump as
three feed points on every strap of its net under the pad (at its centre and
6 um to either side). The list goes to sign-off as ``power.sources`` in
``build/dbe_top/power_sources.toml``, and the script stops if a bump has no
strap under it.

5.3 Drop Budget
---------------

The static drop of 2% per rail is shared between the levels, because their
drops add. A slice may lose 0.6% from its M6 pins to its cells and macros, and
the top 1.4% from the bumps to the slice pins, on the same rail. The top's
share is checked by sign-off at the top with the bump feed points, and the
slice's share by the slice's own sign-off fed at its pins.

6. M7 Crossing
==============

The nets of a south-row slice cross the north-row slice of the same column on
M7. A slice is 214.5 um wide, which is 3,351 M7 tracks. The supply straps of
section 5 take about one track in eight, which leaves about 2,950. A slice has
850 signal pins (355 ingress, 334 egress, 66 notification, 34 command, 10 timer
and status, 49 scan and 2 clock and reset). All of them connect to the top, so
the crossing uses about 29% of the free M7 tracks above the north-row slice.
Because a slice spreads its pins over its whole north edge, one pin every four
M5 tracks, the crossing wires run straight down at their pins' x with room
between them.

7. Clock Trunk
==============

``clk_core`` enters at the middle of the north edge. The eight root gates stand
in a fence directly under the clock pin, and each gate drives one branch to the
clock pin of its slice. A slice's clock pin lies 3 um from the end of its north
edge that faces the middle, so the north-row clock pins lie on the south edge
of the band and the south-row pins in the channel between the rows. The
branches leave the gates along the band and turn south at the column
boundaries, where the branches to the south row run down the vertical
channels.

The branch lengths for the planned slice, from the gates to each clock pin,
are given below.

========  ===========================  ====================================  ===========
Slice     Clock pin (um)               Route                                 Length (um)
========  ===========================  ====================================  ===========
u_slice1  437.9, 369.4                 band, straight south                  84
u_slice2  455.7, 369.4                 band, straight south                  84
u_slice5  437.9, 178.7                 middle channel                        275
u_slice6  455.7, 178.7                 middle channel                        275
u_slice0  211.5, 369.4                 band, west                            310
u_slice3  682.1, 369.4                 band, east                            310
u_slice4  211.5, 178.7                 band, west channel                    501
u_slice7  682.1, 178.7                 band, east channel                    501
========  ===========================  ====================================  ===========

The tree builder balances the branches to the longest, which is the south-row
corner slices. The budget is set on the latest arrival at SS with the late
derate. The trunk from the port to the slice clock pins, gates included, may
take at most 290 ps. The tree inside a slice may take at most 240 ps to its
latest register or macro, so the latest register of the design is clocked by
530 ps, 65 ps inside the specification's 595 ps. The top's own registers are
balanced to the mean arrival of the slice registers and are never later than
the latest of them, which keeps the skew across both levels inside 100 ps.
Clock nets use LVT clock buffers and inverters only. The 290 ps of the longest
branch, 501 um, leave about 50 ps per 100 um of trunk once the port buffer and
the gate are counted, less than the 68 ps of a repeated signal wire in Timing
Constraints. The trunk is therefore routed on M7 and M6 with wide spacing and
large buffers, and the figure is measured on the routed tree.

8. Checks and Results
=====================

The floorplan stage stops when the slice abstract is missing, when there are
not exactly eight slices, when a channel exceeds 12 um, when the band is
lower than ten rows, when a west pin group does not fit its half of the band,
or when a port has no pin. The power grid stage checks that every shape of
both nets is connected and that every bump feeds at least one strap. The
placement stage stops on a placement guide that matches no instance, on a
scan flop clocked from neither clock port, on a chain over 300 flops, and on
an unconstrained or unclocked endpoint. After global placement and stitching
it repairs slew, load and setup, legalizes, and repairs slew and load once
more, because buffers that a repair puts over a slice are legalized up to
140 um away. It writes the fences, the chains, the timing at SS with the
``func`` constraints and the slice's Liberty, a trial global route and a
picture of the placed top into ``build/dbe_top``.

No run with the final slice abstract has been made yet. The figures above rest
on the planned slice outline, and the timing after placement rests on the
slice's timing view, which is an estimate until the slice is routed.
