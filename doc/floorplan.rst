.. ----------------------------------------------------------------------------
.. floorplan.rst : top outline, pins, power grid and clock trunk
.. ----------------------------------------------------------------------------

===================
Floorplan and Power
===================

1. Outline
==========

The top is built around its slices. The eight copies of ``dbe_slice`` stand in
four columns and two rows. The logic of the top fills a north band above the
north row, a south band below the south row and a strip along the west edge
that joins the bands, and no signal wire of the top runs over a slice. The die
is twice as wide as it is high. Every size below follows from the outline of
the slice abstract, which the floorplan script reads from
``build/dbe_slice/dbe_slice.lef``, and each run writes its figures to
``build/dbe_top/2_floorplan.outline``. The figures here are those of top-final-23,
on the slice abstract of 223.128 x 184.680 um.

The column pitch is the slice width plus the widest channel that stays within
the 12 um of Specification, section 14.1, rounded down to a step of 1.728 um. The step is a
whole number of sites (0.054 um) and of M3, M5 and M7 tracks (0.036, 0.048
and 0.064 um), so that the pins of a mirrored slice fall on the tracks of the
top. The strip is a whole number of the same steps, and the row pitch is
rounded down to whole rows of 0.27 um. The derivation is given below.

=============================  =============================================  ============
Quantity                       Rule                                           Value
=============================  =============================================  ============
Column pitch                   floor((223.128 + 12) / 1.728) x 1.728          235.008 um
Row pitch                      floor((184.680 + 12) / 0.27) x 0.27            196.560 um
Strip                          round(40 / 1.728) x 1.728                      39.744 um
Die width                      39.744 + 3 x 235.008 + 223.128                 967.896 um
Die height                     die width / 2, rounded up to a row             484.110 um
South band                     (484.110 - 381.240) / 2, down to a row         51.300 um
North band                     484.110 - 381.240 - 51.300                     51.570 um
Die area                       967.896 x 484.110                              468,568 um2
=============================  =============================================  ============

The die area is under the goal of 470,000 um2 in the top's limits, and the
floorplan script stops when it is not. ``place_macro`` moves each slice by up
to half a track so that its pins meet the top's tracks, which left every
column channel and the channel between the rows at 11.880 um. The slice width
is chosen for these channels (Flow, section 3.1). The script measures the channels after
placement and stops when one exceeds 12 um.

2. Slice Array
==============

Column c holds ``u_slice<c>`` in the north row and ``u_slice<c+4>`` in the
south row. A slice has its signal pins on its north edge (the pin edge) and
its clock and ``busy`` pins on its south edge (the back edge), over a bay of
rows at the east end of its page macros. The north row faces north, and the
south row is mirrored about the x axis, so that the pins of each row face its
own band and every back edge faces the channel between the rows. The two east
columns are also mirrored about the y axis, which puts every clock pin at the
end of its slice nearer the axis of the array, the middle column channel. The
slices are fixed after placement.

The slice origins are given below.

=========  ======  ======  =========  ===========  ===========
Instance   Column  Row     x (um)     y (um)       Orientation
=========  ======  ======  =========  ===========  ===========
u_slice0   0       north   39.744     245.970      R0
u_slice1   1       north   273.024    245.970      R0
u_slice2   2       north   506.346    245.970      MY
u_slice3   3       north   739.578    245.970      MY
u_slice4   0       south   39.744     49.680       MX
u_slice5   1       south   273.024    49.680       MX
u_slice6   2       south   506.346    49.680       R180
u_slice7   3       south   739.578    49.680       R180
=========  ======  ======  =========  ===========  ===========

Rows cover the bands, the strip and the three column channels, with a 1 um
halo around each slice, and tap cells are placed every 20 um. The column
channels carry the nets between the bands, the south row's scan chains and
the clock spine, and their repeaters stand there. The channel between the
rows keeps rows only on the array's axis (60 um, for the root gates and their
control), 12 um at each slice clock pin, and 12 um islands every 60 um
between them for the clock branches. With rows along its whole length, the
placer filled it with the profile table and about 500 repeaters of the
strip's wires, and its mouth at the strip asked for 15 times its tracks
(Revised Top Floorplan: Placement Trials, section 3). Its horizontal layers
keep half their capacity for global routing.

M7 over each slice is a routing obstruction of the top, so that no signal of
the top runs where it could take no repeater. The slices themselves block M1
to M6.

3. Pins
=======

Ingress and egress pins sit on the west edge, ingress centred 57.7 um above
the middle of the edge and egress 57.7 um below it, so that the stages of the
strip reach both bands alike. Neighbouring bits alternate between M4 and M6,
0.096 um apart, so that each layer has a pin on every fourth M4 track and
every third M6 track. Every other port is on the north edge on M5, 0.192 um
apart.

The north edge holds its groups as follows. APB, with ``apb_pclk`` and
``apb_presetn``, starts 48 um from the west corner, near the profile table in
the strip. ``clk_core`` sits over the middle column channel (x = 503.820 um),
with ``rst_core_n`` 2 um to its west and ``scan_en`` 2 um to its east.
Commands end 5 um west of the clock and notifications start 5 um east of it,
so that the south row's commands and records take the middle column channel.
Each column has a scan group centred over it, with the chains of both slices
of the column and a quarter of the top's own chains.

The pin counts against the room on each edge are given below, with
``SLICE_SCAN_CHAINS`` (K) at 40 and ``TOP_SCAN_CHAINS`` (T) at 36.

=====================  =====  ================  ==========  ==============
Group                  Pins   Edge and layers   Span (um)   Edge (um)
=====================  =====  ================  ==========  ==============
ing_*                  322    west, M4 and M6   30.9        484.1
egr_*                  322    west, M4 and M6   30.9
apb_*                  83     north, M5         15.9        967.9
cmd_*                  34     north, M5         6.5
ddn_*                  66     north, M5         12.7
clock, reset, enable   3      north, M5
scan, per column       178    north, M5         34.2
=====================  =====  ================  ==========  ==============

A scan group holds 4K + T/2 pins. The chains of a south-row slice run from its
pins in the south band up a channel beside its column, or up the strip for
column 0, to their pins over the column.

4. Placement of the Top's Logic
===============================

4.1 Stages
----------

Each pipeline stage of the top is fenced before global placement, and a fence
takes, besides the registers of its stage, the logic that feeds them back to
the nearest registers. The fences guide global placement alone and are
lifted before the first repair. The legalizer keeps other cells out of a
fence, and with the fences kept the repeaters of the strip's nets stood in the
bands and channels, where their detours took the early ready of the clock
control 625 ps over (place-12 in Revised Top Floorplan: Placement Trials,
section 2).

The strip stacks, from the top of the ingress pins down, the ingress port
stage (skid buffer, west stage, the wake registers, the packet's slice at the
port and the ingress unit's reset register), the first broadcast stage, the
merge stage that joins the bands, the west merge stage, and the egress port
(skid buffer, output register, grant control with the offer registers, and
the egress unit's reset register). The profile table takes the strip above
the port stage.

Each band has its copy of the second broadcast stage, with the ``in_valid``
and ``ready_near`` registers of its four slices, and its copy of the first
merge stage 290 um from the strip, over column 1. There the hop from the
strip and the hop to the farthest slice's pins are each about 500 um. At the
west end of a band the hop to ``u_slice3`` and ``u_slice7`` ran 800 um and
missed by 163 ps at global route (place-13). Each band's notification group,
with the input buffers of its four slices, stands over the middle column
channel, so that only the group's output crosses between the bands. The
command unit, with the gates of ``cmd_ready``, stands in the north band just
west of the north notification group, beside the command pins. Left free, its
skid register went into the middle column channel 118 um below the band, and
``cmd_ready`` missed its budget by 62.3 ps (top-final-23). The root clock
gates and their control stand on the axis in the channel between the rows.

The fences are listed below. Each is as wide or as high as its cells need at
25% density in a band or 30% in the strip.

====================  ==============================================  ========================
Fence                 Stage                                           Place
====================  ==============================================  ========================
ingress_port          skid buffer, west stage, wakes                  strip, at the ingress pins
broadcast_first       first broadcast stage                           strip, below
egress_middle         merge stage joining the bands                   strip, below
egress_west           west merge stage                                strip, below
egress_port           skid buffer, output, grant control              strip, at the egress pins
profiles              32 profiles of 33 bits                          strip, above the port stage
broadcast_second0, 1  second broadcast stage of a band                band, over column 1
egress_band0, 1       first merge stage of a band                     band, beside it
notification0, 1      notification group of a band                    band, over the axis
command               command unit and the gates of ``cmd_ready``     north band, west of it
clock_control         root gates and their control                    channel between the rows
====================  ==============================================  ========================

The top's own scan chains are stitched after global placement. The flops of
each clock domain are cut into vertical strips of equal count, and each strip
becomes the chain whose pins are next in order along the north edge.

4.2 Repair
----------

Repair estimates the top's signal wires from the layers M4 to M7, where the
slice's flow takes M2 to M5, because the top's long wires run along the bands,
the strip and the channels on the upper layers. Setup repair swaps no pins,
because the cells of a rebuilt cone are put on the straight line between
their pins, often over a slice, and detailed placement then moves them to the
nearest row.

5. Power Grid
=============

5.1 Layers
----------

The slice carries its supply on M6 straps, which are its supply pins. The
top's grid joins them from above and carries power to the bumps on M8 and M9.
Rails, M5 and M6 feed the cells of the bands, the strip and the channels. M7
over a slice carries power only, in pairs of both rails every 2.7 um with the
strap of one rail on the slice's vertical centre line, and elsewhere the core
grid's M7 straps. M8 and M9 run over the whole die.

The straps of the top are given below. Pitch is from one strap to the next of
the same net.

=====  ==========  ===========  ==========  ================================================
Layer  Direction   Width (um)   Pitch (um)  Covers
=====  ==========  ===========  ==========  ================================================
M1     rails       0.018        0.54        under every row
M2     rails       0.018        0.54        under every row
M5     vertical    0.120        5.40        bands, strip and channels
M6     horizontal  0.288        5.40        bands, strip and channels
M7     vertical    0.544        10.80       bands, strip and channels
M7     vertical    0.544        2.70        over each slice, both rails 0.072 um apart
M8     horizontal  1.980        5.40        whole die
M9     vertical    1.980        5.40        whole die
=====  ==========  ===========  ==========  ================================================

The drop check of sign-off feeds each slice strap at its middle node, on the
slice's vertical centre line, so the strap's own resistance from that node to
the nearest M7 crossing of its net adds to the drop. Each slice's grid puts on
the centre line the strap of the rail whose bump column lies further from that
line, VDD over the slices of the outer columns and VSS over the inner ones,
and the other rail's strap 0.616 um beside it. The offset follows the slice
width. From the centre line the current spreads along the slice strap to the
next M7 crossings of its net and along M8 to the bump columns, which lie up
to 21.3 um away for VSS over the inner columns. The pairs of M7 straps
therefore stand every 2.7 um, and M8 and M9 are 1.98 um wide, just under the
kit's 2 um limit on those layers. Sign-off read 1.08% on VDD and 1.21% on
VSS with this grid on top-final-30 (signoff-top-30) and again on top-final-32
(signoff-top-32), against 1.28% and 1.44%
with pairs every 5.4 um and 1.7 um straps on top-final-29 (rec-top-29).

Each crossing of an M7 strap with a slice strap of its net gets a V6 array,
and each M7 and M8 crossing a V7 array. The via arrays above M6 are given a
cut pitch (0.078 um on V6 and V7, 0.114 um on V8), because the default arrays
break the spacing rules of those cut layers.

5.2 Bumps
---------

The top is fed from the bump array of the tile. Each rail has a bump on a 50 um
grid with 16 um pads, the VDD bumps at (25 + 50i, 25 + 50j) um and the VSS
bumps at (50 + 50i, 50 + 50j) um. The die holds 190 VDD bumps and 171 VSS
bumps. The power grid script reads the M9 straps back from the layout and
writes each bump as feed points every 2 um along every strap of its net that
lies wholly under the pad, 4,080 points for VDD and 3,528 for VSS. The list goes to sign-off as
``power.sources`` in ``signoff/dbe_top.power.toml``, a copy of
``build/dbe_top/power_sources.toml``, and the script stops if a bump has no
strap under it.

5.3 Drop Budget
---------------

The static drop of 2% per rail is shared between the levels, because their
drops add. A slice may lose 0.6% from its M6 pins to its cells and macros, and
the top 1.4% from the bumps to the slice pins, on the same rail.

6. Clock Trunk
==============

``clk_core`` enters over the middle column channel. The eight root gates stand
on the axis in the channel between the rows, and each gate drives one branch
along that channel to the clock pin of its slice, at most about 250 um. The
top's own registers are fed from the same tree. The tree is built by the tree
builder with hops of up to 150 um between its cells and BUFx24 among them,
because the registers of the strip lie up to about 1,000 um of wire from the
clock pin (Revised Top Floorplan: Placement Trials, section 4).

The budget is set on the latest arrival at SS with the late derate. It allows
at most 350 ps from the port to the slice clock pins, gates included, and at
most 240 ps inside a slice, which puts the latest slice register by 590 ps.
The top's registers may come later, up to the 595 ps of insertion, within the
100 ps of skew (Specification, section 14.2). ``make check-clock-tree``
measures them on the routed tree across the levels (section 7). The ECO
stage takes out buffers that the tree builder added to balance the top's
registers, where those registers came after 585 ps (Flow, section 10).

7. Checks and Results
=====================

7.1 Checks
----------

The floorplan stage stops when the slice abstract is missing, when there are
not exactly eight slices, when a channel exceeds 12 um, when the die exceeds
the die-area goal, when a band is lower than ten rows, or when a port has no
pin. The power grid stage checks that every shape of both nets is connected
and that every bump feeds at least one strap. The placement stage stops on a
placement guide that matches no instance, on a scan flop clocked from neither
clock port, on a chain over 300 flops, and on an unconstrained or unclocked
endpoint.

``flow/check_floorplan.tcl`` holds the placed top to its targets: the 2:1
aspect ratio within 1%, the die-area goal of the locked limits, rows at least
the 1 um halo away from every slice, the ten channels between slices at most
12 um, ``ing_*`` and ``egr_*`` on the west edge and every other pin on the
north edge, ``clk_core`` over the middle column channel, each row's
orientation (north R0 and MY, south MX and R180), each slice's scan ports
over its own column, the 36 chains of the package with at most 300 flops
each, none across clocks or ending on a synchronizer's first stage, and no
pin or signal layer above M7. On the routed DEF
(``make check-floorplan-routed``) it also reads every signal wire and requires that
none crosses a slice and that the scan wires of a south-row slice stay within
its column and the channels or strip beside it.

Each rule is seen to fail on a bad input. ``make top-check-fails`` moves
``u_slice1`` 2 um east (a channel of 13.8 um), turns ``u_slice5`` upright and
moves the first scan input of ``u_slice5`` over column 0, each in a copy of
the placed DEF. ``make check-floorplan-routed-fails`` adds an M7 wire across
``u_slice0`` and runs a scan wire of ``u_slice7`` west to column 0 in a copy
of the routed DEF. The routed check on the layout of the first floorplan
(top-final-8) finds 3,360 nets over a slice.

7.2 Results
-----------

The figures below come from top-final-16, built from scratch with
``make gds LEVEL=dbe_top THREADS=4`` on slice-final-16, and from the sign-off
run signoff-top-16 on it. The placement figures are the stage's own reports
at SS with ideal clocks, and the trial route is that of the placement stage.

==================================  ==========================================
Figure                              top-final-16
==================================  ==========================================
Placed cells without taps           60,608 (logic, flops, buffers, gates)
Worst setup slack after placement   +67.7 ps
Trial route                         routes with 2,166 violations left, 5% of
                                    the die over 100%, tightest 121%
Global route setup                  -86.2 ps (TNS -614 ps), on estimates
Detailed route                      0 markers
Signal nets over a slice            none of 65,040
Setup and hold, sign-off            met in every mode and corner
Slew, sign-off                      11 pins over at SS, none at TT or FF
Static drop, sign-off               1.37% VDD, 1.34% VSS (limit 1.4%)
Clock insertion and skew at SS      598.7 ps, 34.7 ps
==================================  ==========================================

The trials that led here, from the first placement on this plan with 55,201
violations in the trial route to this one, are recorded in Revised Top
Floorplan: Placement Trials, section 2.
