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
typed value. Each run writes its own figures to
``build/dbe_top/2_floorplan.outline``. The figures in this document are those
of the run described in section 8, on the slice with 160 contexts, whose
abstract is 220.914 x 184.140 um.

The column pitch is the slice width plus the widest channel that stays within
the specification's 12 um. It is rounded down to a step of 1.728 um, which is
a whole number of sites (0.054 um) and of M3, M5 and M7 tracks (0.036, 0.048
and 0.064 um), so that the pins of a mirrored slice fall on the tracks of the
top. The row pitch is rounded down to whole rows of 0.27 um in the same way.
The derivation is given below.

=============================  =============================================  ============
Quantity                       Rule                                           Value
=============================  =============================================  ============
Column pitch                   floor((220.914 + 12) / 1.728) x 1.728          231.552 um
Row pitch                      floor((184.140 + 12) / 0.27) x 0.27            196.020 um
Die width                      3 x 231.552 + 220.914                          915.570 um
Die height                     die width / 2, rounded up to a row             457.920 um
Band height                    457.920 - 196.020 - 184.140                    77.760 um
Channel between columns        231.552 - 220.914, before track alignment      10.638 um
Channel between rows           196.020 - 184.140                              11.880 um
=============================  =============================================  ============

The core is the whole die. ``place_macro`` moves each slice by up to half a
track so that its pins meet the top's tracks, which left the west, middle and
east channels at 10.638, 10.644 and 10.590 um. The script measures the
channels after placement and stops when one exceeds 12 um.

2. Slice Array
==============

Column c holds ``u_slice<c>`` in the north row and ``u_slice<c+4>`` in the
south row, so slices 0, 1, 4 and 5 lie in the west half of the die and slices
2, 3, 6 and 7 in the east half. A slice has all its pins on its north edge and
its clock pin at the east end of that edge. The two east columns are mirrored
about the vertical axis, which puts every clock pin at the side of its column
nearer the middle of the die. The slices are fixed after placement.

The slice origins are given below.

=========  ======  ======  =========  ===========  ===========
Instance   Column  Row     x (um)     y (um)       Orientation
=========  ======  ======  =========  ===========  ===========
u_slice0   0       north   0.000      196.020      R0
u_slice1   1       north   231.552    196.020      R0
u_slice2   2       north   463.110    196.020      MY
u_slice3   3       north   694.614    196.020      MY
u_slice4   0       south   0.000      0.000        R0
u_slice5   1       south   231.552    0.000        R0
u_slice6   2       south   463.110    0.000        MY
u_slice7   3       south   694.614    0.000        MY
=========  ======  ======  =========  ===========  ===========

The north-row slices meet the band directly, so their pins face the cells of
the top. The pins of a south-row slice face the channel between the rows. Its
nets leave the band on M7, cross the north-row slice above it and drop to the
pins in that channel. The slices route on M1 to M6 only, so M7 over them is free
for these nets apart from the supply straps of section 5.

Rows cover the band and the channel between the rows, with a 1 um halo around
each slice, and tap cells are placed at a distance of 20 um. The channels
between columns have no rows. The slices block M1 to M6 on both sides of such
a channel, so a cell there can reach other cells only along it, and the
repair buffers that legalization moved into these channels from over the
slices overfilled their vertical tracks (section 8). ``tapcell`` drops every
row piece narrower than 20 um, which removes exactly the rows of those
channels. They carry wires only, the clock branches to the south row among
them.

3. Pins
=======

Ingress and egress pins sit on the west edge within the band, ingress centred
at three quarters of the band height and egress at one quarter. Neighbouring
bits alternate between M4 and M6, 0.096 um apart, so that each layer has a pin
on every fourth M4 track (0.192 um) and every third M6 track. Every other port
is on the north edge on M5, 0.192 um apart (every fourth track).

The north edge holds its groups from west to east as follows. APB, with
``apb_pclk`` and ``apb_presetn``, starts 620 um from the west corner, between
the scan groups of columns 2 and 3. At 10 um from the corner its vertical
wires crossed the upper ingress pins' wires, and the router left markers in
that strip. Each column has a scan group
centred over it, holding the chains of both slices of the column and a quarter
of the top's own chains. Commands end 5 um west of the middle, notifications
start 5 um east of it, and ``clk_core`` sits at the middle with ``rst_core_n``
2 um to its west and ``scan_en`` 2 um to its east.

The pin counts against the room on each edge are given below, with
``SLICE_SCAN_CHAINS`` (K) at 40 and ``TOP_SCAN_CHAINS`` (T) at 36.

=====================  =====  ================  ==========  ==============  =================
Group                  Pins   Edge and layers   Span (um)   Edge (um)       Tracks on edge
=====================  =====  ================  ==========  ==============  =================
ing_*                  322    west, M4 and M6   30.9        77.8 of band    1,620 M4, 1,215 M6
egr_*                  322    west, M4 and M6   30.9        77.8 of band
apb_*                  83     north, M5         15.9        915.6           19,074 M5
cmd_*                  34     north, M5         6.5
ddn_*                  66     north, M5         12.7
clock, reset, enable   3      north, M5
scan, per column       178    north, M5         34.2
=====================  =====  ================  ==========  ==============  =================

The west edge carries 644 pins in 61.8 um of its 77.8 um of band, and the
north edge 898 pins in 172 um of 915.6 um. A scan group holds 4K + T/2 pins.
The script takes K from the slice abstract and T from the width of
``scan_in``, and stops when T is not a multiple of four.

4. Placement of the Top's Logic
===============================

4.1 Stages
----------

The stages of the top follow the data flow along the band. Ingress runs in the
upper half of the band and egress in the lower half, in line with their pins.
Each pipeline stage is fenced before global placement. The placer keeps every
other cell out of a fence, so a fence takes, besides the registers of its
stage, all the logic that feeds them back to the nearest registers. The
ingress port stage holds the skid buffer and the west stage, and reaches the
north edge, since the upper ingress pins lie above the band half. The
profile multiplexer stays out of it, so that the 1,056 profile wires meet
the multiplexer where the placer puts the profiles and only the chosen
limits enter the port stage. The egress port stage holds the skid buffer, the output register
and the grant control, which reads ``egr_ready`` without a register.

Two stages are split into copies so that the wires between the band and the
slices run straight north and south. The second broadcast stage has one
register copy for each half of the die, and each copy drives the four slices
of its half. Every copy loads on any valid beat, so all copies hold the same
word and every slice pin sees what a single register would give. The first
egress merge stage has one register set over each column, which takes the
beats of the two slices of that column. The middle merge stage then ORs the
four columns. Neither change moves a beat by a cycle at any port.

The top's scan chains bound these copies. The chains of the top hold at most
36 x 300 flops, and with two chains for the 380 flops of ``apb_pclk`` the
``clk_core`` domain has room for 34 x 300 = 10,200. A copy of the second
broadcast stage for every column would add 1,059 flops and a merge register
per column 640, which together overfill the chains. The halves and the
columns add 993, and the run of section 8 stitched 9,965 ``clk_core`` flops,
which leaves 235.

The fences are listed below. Each is as wide as its cells need at 25% density
(20% for the ingress port stage) and spans half the band height, the root
gate and ingress port fences excepted. Every top cell keeps one site free on
each side.

The fences serve global placement alone, and the clock tree stage removes
them before it adds any buffer. The legalizer keeps every other cell out of
a fence, so with the fences kept the first slew buffers of the 353 long nets
to the first broadcast stage gathered at the ingress port fence's east edge,
where the router left 8 markers (top-final-3). The tree builder's buffers of
the west port stages were pushed out of the port fences as well, and those
registers came 60 to 80 ps later than the rest (626 ps of insertion at SS).
Without the fences the route is clean, insertion is 558.7 ps and skew
47.2 ps (top-final-4).

====================  ==============================================  ==============================================
Fence                 Stage                                           Centre
====================  ==============================================  ==============================================
root_gates            eight root clock gates                          under ``clk_core``, 5 um deep
ingress_port          ingress skid buffer, west stage                 against the west edge
egress_port           egress skid buffer, output, grant control       against the west edge
broadcast_first       first broadcast stage                           halfway from the west edge to the east copy
broadcast_second0     second broadcast stage, west half               mean x of the ``in_data`` pins of columns 0, 1
broadcast_second1     second broadcast stage, east half               mean x of the ``in_data`` pins of columns 2, 3
egress_column0 to 3   first merge stage of one column                 mean x of that column's ``out_data`` pins
egress_middle         middle merge stage                              mean of the four column centres
egress_west           west merge stage                                halfway from the west edge to the middle stage
====================  ==============================================  ==============================================

The top's own scan chains are stitched after global placement. The flops of
each clock domain are cut into vertical strips of equal count, and each strip
becomes the chain whose pins are next in order along the north edge. A chain
runs south along the west half of its strip and back north along the east
half. The ``apb_pclk`` domain takes chains of its own, and no chain holds more
than 300 flops.

4.2 Repair
----------

Repair estimates the top's signal wires from the layers M4 to M7, where the
slice's flow takes M2 to M5. A net between the band and a south-row pin runs
on M7 over the north-row slice, because no other signal layer is free there,
and the band's long wires use the upper layers as well. On the lower layers
such a wire of 190 um looks too slow to go unbuffered, and its buffer, which
has no site over the slice, ends up in a channel.

A repair puts its new cells on the straight line between the pins of a net,
often over a slice, and detailed placement then moves them to the nearest row,
up to 150 um away. Setup repair therefore swaps no pins, since it would
otherwise rebuild cones of logic whose cells land over the slices, and the
placement is not improved after the last legalization. On a trial placement
that improvement took buffers away from the slice pins and left about 700
pins 300 to 450 ps over their slew limit.

5. Power Grid
=============

5.1 Layers
----------

The slice carries its supply on M6 straps, which are its supply pins, as the
Power Grid section of Implementation Flow describes. The top's grid joins them
from above and carries power to the bumps on M8 and M9. Rails, M5 and M6 feed
the cells of the band and the channel between the rows. M7, M8 and M9 run
over the whole die.

The straps of the top are given below. Pitch is from one strap to the next of
the same net, and the VDD and VSS straps of a layer are half a pitch apart.

=====  ==========  ===========  ==========  ================================================
Layer  Direction   Width (um)   Pitch (um)  Covers
=====  ==========  ===========  ==========  ================================================
M1     rails       0.018        0.54        band and channel between rows, under every row
M2     rails       0.018        0.54        band and channel between rows, under every row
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
both directions. The die of section 1 holds 162 VDD and 144 VSS bumps. At an
M9 pitch of 5.4 um every pad covers two or three straps of its net. The power
grid script reads the M9 straps back from the layout and writes each bump as
three feed points on every strap of its net under the pad (at its centre and
6 um to either side), 1,296 points for VDD and 1,128 for VSS. The list goes to
sign-off as ``power.sources`` in ``build/dbe_top/power_sources.toml``, and the
script stops if a bump has no strap under it.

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
M7. A slice is 220.9 um wide, which is 3,451 M7 tracks. The supply straps of
section 5 take about one track in eight, which leaves about 3,040. A slice has
882 signal pins, and all of them connect to the top, so the crossing uses
about 29% of the free M7 tracks above the north-row slice. Because a slice
spreads its pins over its whole north edge, one pin every four M5 tracks, and
the registers that meet them stand over their own column (section 4), the
crossing wires run straight down at their pins' x with room between them.

7. Clock Trunk
==============

``clk_core`` enters at the middle of the north edge. The eight root gates stand
in a fence directly under the clock pin, and each gate drives one branch to the
clock pin of its slice. A slice's clock pin lies 3.56 um from the end of its
north edge that faces the middle, so the north-row clock pins lie on the south
edge of the band and the south-row pins in the channel between the rows. The
branches leave the gates along the band and turn south at the column
boundaries, where the branches to the south row run down the channels between
the columns. Those channels have no rows, so the buffers of these branches
stand in the band and in the channel between the rows.

The branch lengths from the gate fence (455.4 um high) to each clock pin are
given below.

========  ===========================  ====================================  ===========
Slice     Clock pin (um)               Route                                 Length (um)
========  ===========================  ====================================  ===========
u_slice1  448.9, 380.2                 band, straight south                  84
u_slice2  466.7, 380.2                 band, straight south                  84
u_slice5  448.9, 184.1                 middle channel                        280
u_slice6  466.7, 184.1                 middle channel                        280
u_slice0  217.4, 380.2                 band, west                            316
u_slice3  698.2, 380.2                 band, east                            316
u_slice4  217.4, 184.1                 band, west channel                    512
u_slice7  698.2, 184.1                 band, east channel                    512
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
branch, 512 um, leave about 49 ps per 100 um of trunk once the port buffer and
the gate are counted, less than the 68 ps of a repeated signal wire in Timing
Constraints. The trunk is therefore routed on M7 and M6 with wide spacing and
large buffers, and the figure is measured on the routed tree.

8. Checks and Results
=====================

8.1 Checks
----------

The floorplan stage stops when the slice abstract is missing, when there are
not exactly eight slices, when a channel exceeds 12 um, when the band is
lower than ten rows, when a west pin group does not fit its half of the band,
or when a port has no pin. The power grid stage checks that every shape of
both nets is connected and that every bump feeds at least one strap. The
placement stage stops on a placement guide that matches no instance, on a
scan flop clocked from neither clock port, on a chain over 300 flops, and on
an unconstrained or unclocked endpoint. It writes the fences, the chains, the
timing at SS with the ``func`` constraints and the slice's Liberty, the cell
counts and a picture of the placed top into ``build/dbe_top``, and the make
flow adds a trial global route.

``flow/check_floorplan.tcl`` holds the placed top to its targets: the 2:1
aspect ratio within 1%, rows at least the 1 um halo away from every slice, the
ten channels between slices at most 12 um, ``ing_*`` and ``egr_*`` on the west
edge and every other pin on the north edge, the east columns mirrored, the
36 chains of the package with at most 300 flops each, none across clocks or
ending on a synchronizer's first stage, and no pin or signal layer above M7.
``make top-check-fails`` moves ``u_slice1`` 2 um east in a copy of the placed
DEF, which widens its channel to ``u_slice0`` to 12.638 um, and passes only
if the check refuses the copy.

8.2 Results
-----------

The figures come from ``make top-place THREADS=4`` on the slice abstract of
section 1. The flow and RTL before the changes of sections 2 and 4 were run
on the same abstract for comparison. Timing is at SS with the ``func``
constraints, ideal clocks and placement estimates. Each run reports with its
own wire estimate (M2 to M5 before, M4 to M7 after), and the figures of the
later placement read on M2 to M5 are given in brackets. The results are
listed below.

==================================  ===================  ===================
Figure                              Before               After
==================================  ===================  ===================
Synthesized cells (logic, flops,    9,051, 9,358,        9,368, 10,353,
buffers)                            4,659                5,302
Placed logic cells                  8,686                9,287
Placed flops and clock gates        9,438                10,436
Placed buffers and inverters        26,123               26,043
Placed cells without taps           44,247               45,766
Worst setup slack                   +78.9 ps             +141.4 ps (+143.7)
Worst path                          second broadcast     64-bit counter
                                    stage to u_slice4    increment
Worst path into a slice             +78.9 ps             +231.5 ps
Slew violations                     25                   0 (8)
Die over routing capacity           9%                   1%
Tracks over 115% of capacity        98,574               567
Gcell edges short of tracks         23,462               0
==================================  ===================  ===================

Before the changes the trial route judged that the top would not route. Its
crowding lay along the channels between columns, where 3,656 repair buffers
had been legalized, and at the corners of those channels with the channel
between the rows. Without rows in those channels, and with the south-row wires
running straight north, the trial route reports a die that routes with some
crowding, at worst 123% of easy capacity just inside the north edge of
``u_slice4``.

The number of buffers stayed near 26,000. The merge registers over the
columns halved the buffers on the slices' ``out_data`` nets (4,845 to 2,202),
and the ingress copies for each half need about as many as the single
register did (6,174 and 6,157), because repair buffers every slice pin
separately. Many long nets carry a chain of two or three small buffers in
front of a large one, and each slice input gets a buffer next to its pin.
After the changes 20,306 buffers stand in the band and 5,736 in the channel
between the rows.

Placement repair reads the root clock gates' enables as missed by 1.23 ns and
spends part of its effort there. The slice abstract is written before the
slice's clock tree, so its clock pin carries 5.5 pF, and the repair expects
the gates to drive that load. Static timing with ideal clocks does not see
the miss.

The timing after placement rests on the slice's timing view, which is an
estimate until the slice is routed, and on typical-only SRAM views inside the
slice. No clock tree, routing or extraction of the top has been run.
