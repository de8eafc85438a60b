.. ----------------------------------------------------------------------------
.. layout_checks.rst : floorplan figures, layer RC fit and stage margins
.. ----------------------------------------------------------------------------

=============
Layout Checks
=============

1. Floorplan Figures
====================

The floorplan check (``make check-floorplan``) holds the placed database to
its pin sides, halos, channels, orientation, scan chains and routing layers.
The figures check (``make check-layout-figures``) reads two other databases of
the level: the floorplan, for the starting utilization, and the newest stage
database (9_final once it exists), whose outline must still be the
floorplan's and whose channels and SLVT share are the final ones.

Starting utilization is the area of the standard cells and macros of the
floorplan database over the core area, without taps, end caps and fill. At
the top the slices are left out of both areas, so the figure is the top's own
cells over the core outside the slices, which has no target. The SLVT share
counts instances as ``vt_census`` of the technology set-up does, without taps,
fill, decap cells and macros. A channel is the gap between neighbouring
slices of a row or of a column.

The targets are the specification's and are listed below. Utilization and
aspect ratio are met within 1% of the target.

=======================  ================  ================================
Figure                   Slice             Top
=======================  ================  ================================
Starting utilization     53%               none
Aspect ratio             1.2:1             2:1
Outline                  the floorplan's   the floorplan's
Channels                 none              8 slices, 10 channels, 12 um
SLVT share               at most 35%       at most 35%
=======================  ================  ================================

The figures measured on the 9_final databases are given below.

=======================  =======================  =======================
Figure                   Slice                    Top
=======================  =======================  =======================
Starting utilization     0.530                    0.049
Aspect ratio             1.200:1                  1.999:1
Outline                  unchanged                unchanged
Utilization at the end   0.564                    0.097
Widest channel           none                     11.880 um
SLVT share               0.042 (2,211 of 52,511)  0.015 (877 of 60,213)
=======================  =======================  =======================

2. Layer RC Fit
===============

2.1 Extraction
--------------

Each level's routed database (9_final, or 8_route before it) is extracted in
OpenROAD with OpenRCX and the kit's rules, in a session that reads the DEF and
the LEFs alone. For every routed signal and clock net the check writes the
extracted capacitance (ground and coupling) and resistance beside the wire
length on each routing layer and the vias on each cut layer.

The rules hold no via resistance, and OpenRCX reads a cut layer's resistance
from the database as ohms. The extraction therefore sets the kit's via
resistance (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on
V8) on the cut layers directly. Note that a ``set_layer_rc -via`` before
``extract_parasitics`` stores its kohm figure unconverted, so that OpenRCX
then extracts vias of about 0.02 ohm.

With the kit's vias, the resistance of this extraction is within 2% of the
router's own SPEF of 9_final, in total and at the median net. Its
capacitance is lower, by 6% in total and 15% at the median net in the slice
and by 4% and 11% in the top.

2.2 Fit
-------

The capacitance of a net is fitted as the sum of its layer lengths, each
multiplied by the layer's capacitance per micron, and its resistance as the
same sum over resistance per micron plus a resistance for each via. The least
squares are solved for each level on its own, because the coupling and the
mix of layers differ between the dense slice and the channels of the top. A
layer or via layer that carries less than 1% of the level's routed length or
vias keeps its first estimate. The wire RC of the estimates before routing
(``set_wire_rc``) is the mean of the fitted layers, weighted by the level's
routed length, for signal and clock nets apart.

The fit is written to ``flow/rc/layer_rc_fit.tcl`` by ``make rc-fit`` only,
which extracts both levels first. The file selects its table by
``$::level``. The flow still estimates wires with the first estimate of the
technology set-up, because the fit met the correlation limits no better than
that estimate (it improves one bound and worsens the other at each level).
The committed table was fitted on slice-final-6 and top-final-6. A refit on
the release layouts of the revised floorplan gave a 95th percentile of
16.14% at the top, over the 12% bound, so it was not committed (run record
RC Correlation, section 3). On top-final-32 the committed table reads 1.28%
at the median and 18.19% at the 95th percentile at the top. The estimate
before routing gives every net one wire RC, while the top's worst paths mix
long channel nets of 0.24 to 0.26 fF/um with nets of less coupling, and a
wire RC fitted to the nets of those paths gave 14.03% with a median of 4.42%
(run record Release 1.2, section 11.4).

The fitted capacitance is listed below in fF/um. Resistance stays at the
rules' values within 0.5% on every layer, and the vias come out 0.4 ohm above
the kit's values. M1 carries pin access alone, and M8 and M9 carry supply, so
they keep the estimate.

======  ===========  ===========  ===========
Layer   Estimate     Slice fit    Top fit
======  ===========  ===========  ===========
M2      0.1320       0.1863       0.1479
M3      0.1347       0.1334       0.1430
M4      0.1515       0.1726       0.1731
M5      0.1514       0.1438       0.1328
M6      0.1602       0.1688       0.2035
M7      0.1756       estimate     0.1438
======  ===========  ===========  ===========

The wire RC of the estimates before routing is given below.

=========  ===========  ==============  ==============
Level      Nets         Signal          Clock
=========  ===========  ==============  ==============
Slice      54,868       20.77 ohm/um,   26.29 ohm/um,
                        0.1579 fF/um    0.1601 fF/um
Top        64,603       17.42 ohm/um,   20.17 ohm/um,
                        0.1625 fF/um    0.1631 fF/um
=========  ===========  ==============  ==============

2.3 Correlation
---------------

The routed netlist is timed at SS twice in one session: first on placement
estimates (``estimate_parasitics -placement``) with the fitted RC, then on
the extraction. The 1,000 paths of lowest estimated setup slack, one for each
endpoint, are timed again between the same start and end points on the
extraction. A path's delay runs from the launching clock pin, or from the
input port, to the endpoint. The error is the estimated delay less the
extracted one, over the extracted one. The specification allows a median of
5% and a 95th percentile of 12% of the absolute error. The table of every
path is kept as ``rc_paths.csv``.

The results are given below, for the first estimate and for the fit.

=========  ================  ==========  ===============  ===========
Level      Layer RC          Median      95th percentile  Mean
=========  ================  ==========  ===============  ===========
Slice      first estimate    1.27%       4.13%            +0.63%
Slice      fit               0.98%       5.75%            +1.72%
Top        first estimate    1.61%       9.74%            -2.44%
Top        fit               2.11%       8.33%            -1.81%
=========  ================  ==========  ===============  ===========

Both tables meet both bounds at both levels. On slice-final-6 and
top-final-6, ``make check-rc-fit`` gives a median of 0.62% and a 95th
percentile of 2.35% at the slice, and 1.67% and 8.39% at the top, with the
fit. The fit narrows the slice's
median and the top's 95th percentile, and widens the other figure of each
level. The worst paths of the top cross the die on M6 and M7, where a single
wire RC for every net cannot follow the layer of each net, and the estimate
is faster than the extraction on most of them.

3. Stage Margins
================

3.1 Timing at Each Stage
------------------------

Every endpoint's setup slack at SS is taken at three stages and on the final
database, each in a session of its own. The stages are timed in the router,
which timed them in the flow, and the final database in OpenROAD. The views
are listed below. The stages use the layer RC that the flow sourced (the
first estimate so far).

=========  ======================  ==================================
Stage      Clocks                  Parasitics
=========  ======================  ==================================
5_place    ideal                   placement estimate
6_cts      propagated              placement estimate
8_route    propagated              global route of the routed netlist
9_final    propagated              the flow's SPEF of 9_final
=========  ======================  ==================================

The route stage is timed as the flow times it before detailed routing. The
detailed wires are dropped in the session and the netlist is routed again
globally, because the global router leaves a net with wires alone. The
stages read the SDC before their parasitics, as the flow does, and the final
database reads it after the SPEF, as sign-off does.

3.2 Derivation
--------------

A margin holds when every endpoint that kept it at its stage misses by no
more than 10 ps after extraction (final slack of -10 ps or more). On a final
database that meets timing this holds for any margin, so the margin is also
held to the slack that the stage's 1,000 worst endpoints lose up to the
final database. An endpoint left at exactly the margin would then still end
within 10 ps. Each margin is the largest worst loss, less 10 ps and rounded up
to 5 ps, of both levels on the first final run of the revised floorplan
(slice-final-16 and top-final-16) and on the present one (slice-final-18 and
top-final-18). The first floorplan's margins were 200, 175 and 85 ps. The
second release run (slice-final-20 and top-final-20) gave the same losses
and worst endpoints as slice-final-18 and top-final-18.

The figures measured on both runs are given below, in ps. The loss columns
give the worst loss of the stage's 1,000 worst endpoints, less 10 ps. The
slice's layout is the same in both runs.

=========  ======  ============  ===========  ==============  ==============
Stage      Margin  Slice needed  Slice loss   Top loss, -16   Top loss, -18
=========  ======  ============  ===========  ==============  ==============
5_place    235     any           119.4        232.5           222.8
6_cts      180     any           43.1         175.6           168.0
8_route    125     any           24.9         122.8           117.3
=========  ======  ============  ===========  ==============  ==============

No endpoint of either level that kept a margin missed after extraction, so
the margins rest on the loss alone. The endpoints that set the top's figures
on the present run are listed below, with their slack at the stage and at
the end.

=========  =====================================================================  ==============
Stage      Endpoint                                                               Slack (ps)
=========  =====================================================================  ==============
5_place    ``u_slice7/in_data[224]``                                              259.6 to 26.8
6_cts      ``u_ingress.u_buffer.gen_entry[1].stored[262]$_DFF_P_/D``              188.6 to 10.6
8_route    ``u_egress.band_beat[417]$_DFF_P_/D``                                  151.2 to 23.9
=========  =====================================================================  ==============

The final worst slack of this check's timer is +49.9 ps in the slice and
+10.5 ps in the top. The loss at placement includes the clock tree's latency
and skew, which an ideal clock lacks. The top loses more than the slice at
every stage, because its paths run along the bands and the strip over hops
of up to 500 um, where the estimates before routing are weakest, and because
the ECO stage's changes after routing move its clocks and wires. These
losses were not reduced: the repair targets of the stages stay at 20 ps
(clock tree) and 10 ps (routed repair), set apart from the margins. A few
tens of endpoints of each level (loop cuts and the like) are timed by the
router but not by OpenROAD, and are left out.

The margins are kept in ``checks/stage_margins.tcl``.

3.3 Where the Loss Arises
-------------------------

``make stage-losses`` splits the loss of each stage's 1,000 worst endpoints
into the steps between the timed stages. The step from ``5_place`` to
``6_cts`` is the clock tree stage, with its port buffers and repair, the step from ``6_cts`` to
``8_route`` the global route against the placement estimate, and the step
from ``8_route`` to ``9_final`` the detailed route, the ECO stage and the
extraction. The figures of slice-final-18 and top-final-18 are given below,
in ps, as the median and 95th percentile over the 1,000 endpoints and the
step's part of the loss of the endpoint that loses most in all. That
endpoint lost 129.4 ps from placement in the slice, and 232.8, 178.0 and
127.3 ps from the three stages at the top.

=====  ========  ==============  ======  ========  ==============
Level  Stage     Step            Median  95th pct  Worst endpoint
=====  ========  ==============  ======  ========  ==============
slice  5_place   clock tree      40.0    106.7     129.8
slice  5_place   global route    -7.0    24.0      2.3
slice  5_place   detailed route  -1.3    24.6      -2.7
top    5_place   clock tree      20.0    140.1     44.5
top    5_place   global route    19.7    166.4     37.0
top    5_place   detailed route  -8.2    101.4     151.3
top    6_cts     global route    -14.6   142.8     165.4
top    6_cts     detailed route  -3.9    113.2     12.6
top    8_route   detailed route  -19.0   66.7      127.3
=====  ========  ==============  ======  ========  ==============

The slice loses its placement margin in the clock tree stage. Its worst
endpoints are registers behind its input ports (``u_ingress.port_limits[25]``
went from 201.0 to 71.2 ps there), and that stage also puts a buffer on
every port (Flow, section 9), so the step holds the port buffers as well as
the tree. How the loss divides between the two was not measured. The later
steps of the slice lose little. The top's worst endpoints lose in
the wire steps instead, on the long nets of the strip and the bands: the slice
input ``u_slice7/in_data[224]`` lost 151.3 ps between the global route and
the extraction, and the ingress buffer register behind the 6_cts margin lost
165.4 ps between the placement estimate and the global route. The median
endpoint of the top loses about 20 ps, so a repair target raised to the
margin would over-repair the many to cover the few. A cure would time the
long nets of the top on the layers that they take and with their coupling
before routing, which is not done.

4. Running the Checks
=====================

Each check runs for one level (``LEVEL=dbe_slice`` or ``dbe_top``), prints its
figures, exits non-zero when a target is missed and keeps its results in
``build/LEVEL/checks``. A missing database, SPEF, fit or report stops it with
an error, and so do stage files of different runs, which are told by their
age. The targets are listed below.

==============================  ==============================================
Target                          Result
==============================  ==============================================
``check-layout-figures``        ``layout_figures.txt``
``rc-extract``                  ``rc_extracted.spef``, ``rc_nets.csv``
``rc-fit``                      ``flow/rc/layer_rc_fit.tcl``, ``rc_fit.txt``
``check-rc-fit``                ``rc_paths.csv``, ``rc_correlation.txt``
``stage-slacks``                ``stage_STAGE.csv`` of the four stages
``check-stage-margins``         ``stage_margins.txt``
``stage-losses``                ``stage_losses.txt`` (a report, no check)
``check-ir-spread``             ``ir_VDD.log``, ``ir_VSS.log`` and their
                                voltage files (top only)
==============================  ==============================================

Each check has a target ``NAME-fails`` that builds a bad input under
``checks/bad`` (``checks/bad_ir`` for the drop) and expects the check to
refuse it. The bad inputs are listed
below.

================================  =============================================
Target                            Bad input
================================  =============================================
``check-layout-figures-fails``    the final DEF with every RVT cell made SLVT
``check-rc-fit-fails``            the fit with every R and C raised by half
``check-stage-margins-fails``     the final SPEF with every R and C raised by
                                  half
``check-ir-spread-fails``         the grid at three times its resistance and
                                  the slices at three times their power
================================  =============================================

On four threads the correlation takes about five minutes for the slice and
two for the top, most of it in timing the 1,000 paths on the extraction. The
stage views take seconds each, and the final session about a minute. The
drop check reads the top's DEF twice and solves each net in seconds, about
two minutes in all. Its model is given in Implementation Flow, section 11.
