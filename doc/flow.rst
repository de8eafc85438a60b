.. ----------------------------------------------------------------------------
.. flow.rst : implementation flow, slice floorplan and make targets
.. ----------------------------------------------------------------------------

===================
Implementation Flow
===================

1. Stages
=========

Each level (``dbe_slice``, ``dbe_top``) is built in numbered stages. Every
stage is one Tcl script under ``flow/<level>/`` (from the global route on,
one script under ``flow/common/`` serves both levels), reads the database of
the stage before it and saves its own database and a DEF in
``build/<level>/``.
The layout scripts use OpenROAD's commands, and the tools that run each step
are named in ``tools/README.rst``. The stages are listed below.

==============  ==============================  =======================================
Stage           Script                          Results in ``build/<level>/``
==============  ==============================  =======================================
Set-up          ``flow/tech/setup.tcl``         cell lists and layer RC in ``build/tech``
1_synth         ``tools/synth.tcl``             ``1_synth.v``, ``1_synth.stat``,
                                                ``1_synth.ref.v``, ``1_synth.stages/``
2_floorplan     ``2_floorplan.tcl``             ``2_floorplan.odb``, ``.def``, ``.outline``
3_pdn           ``3_pdn.tcl``                   ``3_pdn.odb``, ``.def``
4_scan          ``4_scan.tcl``                  ``4_scan.odb``, ``.def``
5_place         ``5_place.tcl``                 ``5_place.odb``, ``.def``, ``.v``,
                                                ``.timing.rpt``, ``.chains``, ``.stat``,
                                                ``.congestion.txt``, ``.png``
6_cts           ``6_cts.tcl``                   ``6_cts.odb``, ``.def``, ``.timing.rpt``
7_groute        ``common/7_groute.tcl``         ``7_groute.odb``, ``.def``, ``.guide``
8_route         ``common/8_route.tcl``          ``8_route.odb``, ``.def``, ``.drc.rpt``
8_eco           ``common/8_eco.tcl``            ``8_eco.odb``, ``.def``, ``.timing.rpt``
9_final         ``common/9_final.tcl``          ``9_final.odb``, ``.def``, ``.v``, ``.spef``,
                                                ``.timing.rpt``, ``.png``
GDS             Makefile                        ``9_final.gds``
Abstract        ``abstract.tcl``                ``dbe_slice.lef``, ``dbe_slice_ss.lib``,
                                                ``dbe_slice_tt.lib``, ``dbe_slice_ff.lib``
==============  ==============================  =======================================

Synthesis reads the slow-corner Liberty of the LVT, RVT and SLVT cells, LVT
first, and the macro views last. Flops of the RVT and SLVT flavours are barred,
so every flop and its scan twin is LVT. Registers keep their names and their
polarity, and the do-not-use list of the set-up applies to every stage. The
clock is the 900 MHz of the functional constraints from the first run. The
top reads ``dbe_slice`` as a black box, with the slice's timing view once it
exists.

Every stage script receives ``BUILD``, ``TECH``, ``LEVEL`` and ``THREADS``
from the environment. ``SDC_FUNC`` and ``SDC_SHIFT`` name the constraints and
default to ``constraints/<level>.func.sdc`` and ``.shift.sdc``.

2. Make Targets
===============

The targets take ``LEVEL`` (default ``dbe_slice``) and ``THREADS`` (default
4). Each target builds the stages before it as needed.

================================  ===========================================================
Target                            Result
================================  ===========================================================
``make tech``                     technology set-up in ``build/tech``
``make synth``                    netlist, cell counts and equivalence reference
``make floorplan``                outline, macros, ports, rows and taps
``make pdn``                      power grid
``make scan``                     flops replaced by scan flops
``make place``                    placement, scan chains, timing report, congestion, picture
``make cts``                      port buffers, clock tree and timing repair
``make groute``                   global route and repair on its estimates
``make route``                    detailed route
``make eco``                      repair on extracted wires of the routed layout
``make final``                    fill, final DEF, netlist and SPEF, picture
``make gds``                      merged GDS of the cells and, at the top, the slices
``make abstract``                 slice LEF and one timing view for each of SS, TT and FF
``make equiv``                    placed netlist proved equal to the RTL
``make check-floorplan``          placed level held to the floorplan and scan targets
``make check-floorplan-fails``    the same check on a copy with a pin moved south, which
                                  must fail
``make ci``                       the slice through placement, equivalence and both checks,
                                  then the top through placement and its equivalence
``make signoff``                  both levels to GDS, the sign-off command at each level and
                                  the project's own checks (section 11)
``make model``                    protocol models, where ``model/model.mk`` exists
================================  ===========================================================

A stage runs again only when the content of its inputs changes, not their
dates. Each result keeps a sha256 of its inputs beside it
(``5_place.odb.sha256``), and the stamp of the stage before is one of the
inputs of the next, so a fresh checkout reuses an intact ``build/`` and an
edited script, constraint or RTL file rebuilds from its stage on. The
Makefile itself is no input, since the command lines of the stages stand in
``tools/tools.mk`` and the scripts. The settings file of a level is an input
of every stage of that level.

3. Slice Floorplan
==================

3.1 Outline
-----------

The outline is computed by ``2_floorplan.tcl`` from the synthesized netlist.
The core holds the standard cells and the 18 macros at the starting
utilization of 53%, and the die keeps the 1.2:1 aspect ratio with a margin of
0.54 um (two rows) around the core.

The top places the slices at a column pitch of the slice width plus the
widest channel under 12 um, in whole column steps of 1.728 um (Floorplan and
Power, section 2). A slice width just past a step would leave the top's
column channels up to one step narrower, and at 10.96 um the top's routing
left markers at the corners of the slices. The width is therefore raised to
the next width that leaves a channel between 11.5 and 11.9 um, and the
height follows from the core target. Every run writes its figures to
``2_floorplan.outline``. Those of slice-final-23 are listed below.

=============================  ==============  ===================================
Quantity                       Value           Source
=============================  ==============  ===================================
Standard-cell area             6,275.0 um2     synthesized netlist, LEF sizes
Macro area                     15,320.0 um2    8 x 1,404.5 + 9 x 280.9 + 1,556.1
Core target                    40,745.2 um2    (6,275.0 + 15,320.0) / 0.53
Die                            223.128 x       width / height = 1.2082, width
                               184.680 um      raised for the top's channels
Core                           222.048 x       rounded to rows (0.27 um) and
                               183.600 um      sites (0.054 um)
Starting utilization           52.97%
=============================  ==============  ===================================

3.2 Macros
----------

The macros are placed from the data flow. The page macros lie in a row along
the south edge, one pair per bank, and the four pairs fill the core width back
to back. Each macro has all its pins on one edge, so the west macro of a pair
is mirrored and both pin edges face the channel between them, which holds the
write fan-out and the read mux of the bank. The pair is also turned upside
down, which brings the read data pins to the north end of the channel, next
to the egress logic. The first placement with the macros upright left the
read mux at the south end of the two middle channels, and the trial global
route then found 1,446 tracks over 115% of easy demand and judged that the
design might not route. Upside down, 760 tracks remained and the design was
judged routable.

The context-table and link regfiles form one row in the band above the
pages, centred between the pages and the north edge. They are placed in
mirrored pairs with shared 14.04 um channels, context table first, then the
link regfiles, then the free-list regfile. The timer wheel closes the east end
of the band with its pins facing west, and the row moves west as far as needed
to leave 14.04 um in front of the wheel. Macros snap to the site grid. Along
the pin edge, the origin puts the first M4 pin on an M4 track of the
macro's orientation, since a flip about the x axis moves the pins 24 nm off
the grid that an unflipped macro meets. Across it, the origin moves east by
up to eight sites (west for the wheel) until no M5 track crosses a pin,
because the router found no access to a regfile pin that an M5 track crossed
near its outer end. The first detailed route left 837 markers at two such
regfiles and none elsewhere. A row of macros is placed from west to east,
each after the right edge of the one before. The
placement of this run is listed below (lower left corners in um, b the bank).

==========================================  ==========  =================  ===========
Macros                                      Orient      x                  y
==========================================  ==========  =================  ===========
``u_pages.g_bank[b].u_high``                R180        0.540 + 55.728 b   0.576
``u_pages.g_bank[b].u_low``                 MX          39.528 + 55.728 b  0.576
``u_pipeline.g_deep[d].g_wide[w].u_table``  MY, R0      30.672 to 83.862   118.656
``u_links.g_bank[b].u_links``               MY, R0      92.232 to 145.422  118.656
``u_freelist.u_free_list``                  MY          153.792            118.656
``u_timer.u_wheel``                         R0          190.242            112.032
==========================================  ==========  =================  ===========

The page channels are 22.2 um wide. Every channel is at least 14 um wide, so
each row piece in it keeps a tap. Rows are cut 1 um beside every macro, which
is the halo, and 1.6 um above and below it, because the core straps stop short
of the halo and would leave the rails of the first rows there unfed between
the channels (section 4). No placement blockage is needed. A density cap of 60% over the
channels was tried on an early netlist and dropped, because legalization then
moved cells by 8 um on average and undid the timing of global placement.

3.3 Ports
---------

All 882 signal ports lie on the north edge on M5, the vertical layer below
the M6 supply straps, on tracks at least four pitches apart. Ingress and
commands take the west half, notifications, status and egress the east half,
each group in bus order. ``clk_core`` sits 3 um from the east end. The scan
pairs are spread evenly over the whole edge, ``scan_in[c]`` eight tracks west
of ``scan_out[c]``, so that each chain starts and ends above its own strip.
Ports are found by their names, and a port that matches no group stops the
stage.

4. Power Grid
=============

The slice grid ends on M6, whose straps are the supply pins of the slice, so
the top joins them with M7. Signals are routed on M2 to M6. The layers are
listed below.

=====  ==========  ========  ========  ========  ===============================
Layer  Direction   Width     Spacing   Pitch     Use
=====  ==========  ========  ========  ========  ===============================
M1     rows        0.018 um            0.54 um   rails under every row pair
M2     rows        0.018 um            0.54 um   rails over M1
M5     vertical    0.12 um   0.072 um  2.7 um    straps
M5     vertical    0.12 um   0.072 um  2.16 um   macro straps over every macro
M6     horizontal  0.288 um  0.096 um  5.4 um    straps and supply pins
=====  ==========  ========  ========  ========  ===============================

The macro supply pins are M4 bars across each macro. A macro grid lays its
own M5 straps every 2.16 um over each macro and drops them onto the bars.
``check_power_grid`` must pass for VDD and VSS at the end of the stage. With
core straps every 10.8 um and no macro straps, the static drop of the routed
slice was 1.57% on VDD and 2.29% on VSS, worst at a context-table regfile
that one core strap fed, against the specification's 0.6%. With macro
straps and core straps every 5.4 um, the drop was 0.74% on VDD, worst in the
standard cells west of the regfile row, where the M1 and M2 rails carry the
current to the M5 straps. With M5 straps every 2.7 um it is 0.30% on VDD and
0.25% on VSS. The core straps stop at 0.1 to 0.6 um past the halo of a macro,
so a row in that band has a rail that no strap crosses between the channels.
A clock root buffer placed in the first row above the page macros dropped
0.94% on VDD, so the rows are cut back 0.6 um further from the top and bottom
edges of every macro.

5. Scan
=======

``4_scan.tcl`` replaces every flop by its scan twin from the set-up's flop
map (``DFFHQNx1`` by ``SDFHx1`` and so on), keeping its name, flavour and
connections, and ties the scan enable of each to ``scan_en``. Reset
synchronizers would stay plain flops, since no scan flop has an asynchronous
clear. The slice has none, and the stage stops at any flop that has no scan
twin.

``5_place.tcl`` stitches the chains after global placement. The flops of each
clock domain are cut into vertical strips of equal count, one strip per
chain, west to east in the order of the scan ports. A chain runs south along
the west half of its strip and north along the east half, from
``scan_in[c]`` to ``scan_out[c]``. The chain count is
``dbe_pkg::SLICE_SCAN_CHAINS``, and the stage stops if the flops need more
than 300 per chain. The scan outputs of ASAP7 scan flops are inverted, so
every chain inverts between flops. Repair then gives ``scan_en`` its buffer
tree. ``5_place.chains`` lists each chain with its length and its first and
last flop.

6. Placement
============

Global placement is timing and routability driven at a target density of
0.62. After stitching, repair fixes slew, capacitance and fanout, then setup,
and detailed placement legalizes. The timing report ``5_place.timing.rpt``
gives WNS, TNS and the 20 worst paths at SS with the functional constraints,
which carry the 5% derates (10% on the typical-only SRAM views) and 30 ps of
setup uncertainty. Clocks are ideal at this stage. ``5_place.congestion.txt``
holds the verdict of a trial global route on a copy of the placement, and
``5_place.png`` a picture of the placed slice without its supply nets.

7. Checks
=========

The flow stops with a non-zero exit on each condition below. Each was seen to
stop a run on a bad input.

================================  =======================  ===================================
Condition                         Stage                    Seen on
================================  =======================  ===================================
Constraint that matches nothing   synthesis and layout     an SDC naming a missing port
Unconstrained endpoint            5_place                  an SDC without the scan output
                                                           delays (40 endpoints)
Illegal macro placement           2_floorplan              the wheel moved past the core edge
Unconnected supply pin or shape   3_pdn and every stage    the macro grid without its M4 vias
Flop without a scan twin          4_scan                   a flop map without ``DFFHQNx2``
                                                           (7 flops left)
================================  =======================  ===================================

``flow/check_floorplan.tcl`` holds the placed DEF and the flow's settings to
the targets of the specification: the die aspect ratio (1.2:1 for the slice,
2:1 for the top) within 1%, the starting utilization of 53% at the slice
(synthesized cells and macros over the core), rows kept a halo away from
every macro, pin sides (slice: all north; top: ``ing_*`` and ``egr_*`` west,
all others north), mirrored macro pairs (slice) or mirrored east columns
(top), the chain count of the package, at most 300 flops a chain, no chain
across clock domains or ending on a synchronizer's first stage, and signal
pins and routing layers up to M6 (slice) or M7 (top). ``make
check-floorplan-fails`` moves ``in_data[0]`` to the south edge in a copy of
the DEF and passes only if the check refuses it.

8. Equivalence
==============

``make equiv`` proves the placed netlist, after the scan swap and
stitching, equal to the RTL. The reference is written from the RTL at
synthesis without the scan outputs, which only the stitched netlist drives,
and the scan outputs are also taken off a copy of the netlist. The job holds
``scan_en`` at 0, starts from 16 cycles of ``rst_core_n`` low and compares the
macros at their pins. Reads that the RTL leaves open, such as past the last
entry of the seven-entry ingress buffer, are unknown in the reference, and
the netlist may hold any value there. The proof of the placed slice takes
about 15 s. A search is cut off after 900 s, and only a proof passes, so a
run without an answer fails.

9. Clock Tree and Repair
========================

From ``6_cts`` on, every stage loads the SS and FF libraries as two corners
of one session, so setup is repaired at SS and hold at FF. The stage first
puts a buffer on every port that switches (``BUFx4_ASAP7_75t_R``), then builds
the tree of ``clk_core`` from LVT buffers only, with a ``BUFx16f`` root at the
slice and ``BUFx24`` at the top, aiming at 45 ps of slew at the registers and
25 ps of skew. The SRAM clock pins are sinks of the register tree, which
balances them with the registers. At the top, the slice clock pins are sinks
with the insertion delay of the slice's timing view, and leaf clusters are
held to a span of 30 um.

Once the tree is built the functional SDC is read again with the tree marked
as built, so the port budgets count from the tree's mean arrival, and the
clocks are propagated. Repair then fixes slew and capacitance, setup with a
margin of 20 ps and hold with a margin of 15 ps. The HB delay cells are free
for hold repair alone and barred again after it. Most hold endpoints are the
scan inputs of the next flop of a chain, which account for about 3,000 of the
slice's 3,200 hold cells.

At the top, every cell keeps one site free on each side. Without it, repair
and hold buffers packed to over 80% beside the west port stages, and the
detailed route left 17,306 markers there. The top's fences are removed
before the port buffers (Floorplan, section 4.1). The first repair runs with
the case analysis on ``scan_en`` lifted, because the timer leaves a constant
net unrepaired, and the slices' ``scan_en`` pins were left at 357 ps. Repair
at the top aims 25% under the slew limit, because coupling on the wires that
cross a slice, where no repeater can stand, raised their slew about 12% over
the repair's estimate. The top's data inputs are repaired for hold with
20 ps more margin than the rest, because the ECO's extraction had put the
command inputs 18 ps ahead of sign-off's at FF. Reports leave that margin out.

The figures of the present run are listed below (SS, at the end of the
stage, slice-final-6 and top-final-6).

========  ================  ========  ==================  ===========
Level     Latency (ps)      Skew      Slew at registers   Hold cells
========  ================  ========  ==================  ===========
slice     221.5 to 238.3    16.8 ps   45.0 ps             3,052
top       295.3 to 531.0    235.7 ps  44.1 ps             5,544
========  ================  ========  ==================  ===========

The top's earliest sinks are the root gates and its latest are registers
balanced to the registers inside the slices, so the builder's skew figure
counts the gates. The skew and insertion across both levels are measured by
``make check-clock-tree`` (section 11).

10. Routing and Final Views
===========================

``7_groute`` routes globally on the signal layers of the level (M2 to M6 at
the slice, M2 to M7 at the top) and repairs on the global-route estimates
within an incremental session. ``8_route`` routes in detail and mends the
markers left. ``8_eco`` repairs on the extraction of the routed layout, with
margins of 10 ps for setup at the slice and 25 ps at the top, and 8 ps for
hold, and routes again where cells change. The top keeps the larger margin
because sign-off read its worst endpoint 14.4 ps under the router's
extraction on top-final-24. It repairs slew, capacitance and setup first with the HB delay cells
barred, and then hold alone with them free. In that second call the setup
repair that the router adds may neither buffer nor size a cell down, so no
delay cell serves slew, load or setup.
Its slack agrees with the sign-off's within 1 ps at the slice, where a plain
extraction in a later session reads hold about 20 ps worse, so the ECO's
figures are the ones reported.

At the top, ``8_eco`` runs six more steps around that repair
(``flow/common/eco.tcl``), each set in ``flow/dbe_top/settings.tcl``.
They are listed below in the order in which they run. The first three come
from reports of top-final-16 (run record Routed Changes and Release Run),
the port paths step from the hand-off read-back of top-final-18, the setup
paths step from the sign-off of top-final-29, and the path repeaters step,
which runs with it, from the routed stage of top-final-31.

==========================  ============================================================
Step                        What it does, and why
==========================  ============================================================
Scan enable held            the tree of ``scan_en`` is dont_touch during the repair,
                            whose timer reads no constant net
Clock padding out           before the repair, a buffer of a chain of single clock
                            buffers within 15 um is taken out above each top register
                            that arrives after 585 ps at SS, where every register below
                            it stays after 530 ps; the tree builder had padded the
                            top's registers to 17.7 ps past the latest slice register
Slew mending                last, each net over 85% of the slew limit at SS gets a
                            stronger driver, or a BUFx12f beside a driver that cannot
                            be sized; the repair had undone each round that buffered
                            the last such nets, for the setup that the buffers lost.
                            The routes of a mending can lengthen nets beside it, so
                            the wires are extracted and mended again until a round
                            finds no pin over the share, for at most six rounds.
                            The slews are read with the scan enable free of its case
                            analysis, because the timer gives a constant net no slew
                            and sign-off judges the enable's tree
Port paths                  after slew mending, the cells on the worst path of each
                            output port under 40 ps of setup slack at SS take their SLVT
                            twins, which share outline and pins, unless that leaves hold
                            under the routed margin; the engine's timing view reads a
                            port about 20 ps under flat timing (Integration Notes,
                            section 9.1), and ``cmd_ready`` missed its budget there
Setup paths                 the cells on the worst path of every endpoint under
                            20 ps of setup slack at SS take their SLVT twins in the
                            same way; the slew mending had taken top-final-29 from
                            +31.4 ps after the repair to +9.2 ps, and sign-off read
                            -0.7 ps at one input pin of ``u_slice7``
Path repeaters              last, every BUFx2 and BUFx3 on the worst path of an
                            endpoint still under 20 ps becomes a BUFx4f of its own
                            threshold; the routed repair weighs each sizing step
                            against its area and had left the repeaters from
                            ``u_slice3/out_beats[6]`` to the egress stage, BUFx2 and
                            BUFx3 every 75 um along 900 um, 62.4 ps short on
                            top-final-31
==========================  ============================================================

Each step legalizes only the cells that it changed and those that give way
to them, and routes their nets again in an incremental session. ``9_final`` places the fill cells, writes the
final DEF, the netlist without taps and fill, and the SPEF of an extraction
with the kit's rules. The database is written before extraction, which drops
the router's patches.

``make gds`` merges the DEF with the cell GDS of the three threshold flavours
(and at the top the slice GDS) in KLayout, through a technology file made in
the build folder at each run, because its LEF paths count from the DEF's
folder. The SRAM macros have no GDS, so they are left as their LEF outlines.

``make abstract`` writes the slice's LEF (every layer that the slice uses is
blocked) and one Liberty view for each of SS, TT and FF from the final
database and its SPEF, each in a session of its own, with the port drivers
taken out of the constraints so that the view does not count them.

11. Own Checks
==============

The checks below cover what the sign-off command does not. Each is a make
target that fails when its target is missed, keeps its results in
``build/<level>/checks/``, and has a ``-fails`` target that builds a bad input
and passes only if the check refuses it. ``make signoff`` runs all of them
but ``check-tech-lists``, which ``make ci`` runs.

============================  ======  ==================================================
Target                        Level   Check
============================  ======  ==================================================
``check-floorplan``           both    outline, die area, utilization, halos, pin sides,
                                      scan chains; at the top also the clock pin, row
                                      orientations and slice scan ports
``check-floorplan-routed``    top     no signal wire over a slice, south-row scan wires
                                      beside their column, on the routed DEF
``check-scan``                both    a pattern shifted through every chain of the final
                                      netlist, chain length and data compared
``check-reset-x``             both    four-state simulation of the RTL and the netlist
                                      from X: no control output unknown after reset
``check-idle-power``          both    standard-cell power of the idle window against the
                                      workload's, at most 15%
``check-flat-timing``         top     the top with each slice's netlist and SPEF by path,
                                      setup and hold at SS and FF in both modes, and no
                                      pin over its Liberty slew limit
``check-ir-spread``           top     static drop from the bumps to the slice pins at
                                      most 1.4%, with each slice's current spread along
                                      its supply straps
``check-clock-tree``          top     clk_core insertion at most 595 ps and skew at most
                                      100 ps across the levels at SS, TT and FF, trunk at
                                      most 350 ps and latest register by 595 ps at SS
                                      (Specification, section 14.2)
``check-tech-lists``          set-up  the committed cell lists equal a new run of the
                                      technology set-up
``check-directed``            RTL     the directed tests of the RTL findings
                                      (Verification Plan, section 4.2)
============================  ======  ==================================================

``check-directed`` has no ``-fails`` target, because its tests were seen to
fail on the RTL of the findings (commits 103d91a and d99fbd6).

``check-flat-timing`` and ``check-ir-spread`` add to the sign-off command,
which times the top on the slices' views and gives each slice's current to
the middle of its straps; both the command's checks and these pass on the
final layouts. ``check-flat-timing`` times the slew limits on the flow's
extraction at SS and FF. It was written when the top's wires crossed the
north-row slices, where the sign-off extraction, which gives each straight
wire piece one resistor and hangs its coupling on one end, read up to
378.7 ps on a pin that the flow's extraction read at 254.5 ps
(signoff-top-6). No top wire crosses a slice since the revised floorplan.

The sign-off drop check gives a slice's current to one node in the middle of
each of its 68 supply straps, so 123 mA of a slice enters the top's grid along
one M7 column. ``check-ir-spread`` cuts each strap of a copy of the slice
abstract into pieces of one top M7 pitch (10.8 um), which spreads the current
along the straps as the slice's cells draw it. The slices take the power of
their own sign-off run, the top's cells the activity of the workload's
full-load window, and the bumps feed the grid at the points of the sign-off
configuration. The drop from the bumps to the slice pins must stay within the
top's 1.4%, and the slice's own 0.6% is signed off with the slice. Its
``-fails`` target triples the resistance of every wire and via and the
slices' power, because on top-final-18 slices at three times their power
alone raised the worst drop from 1.07% to 1.20% only: it lies among the
top's own cells.

12. Using the Flow for Another Block
====================================

12.1 What Belongs to the Kit
----------------------------

The files below hold what follows from ASAP7 and the installed flow. A block
on the same kit keeps them as they are.

=================================  ============================================================
File                               Holds
=================================  ============================================================
``flow/common/kit.tcl``            the platform's paths, the Liberty files of each corner in
                                   the order of ``vt_order`` (LVT, RVT, SLVT: the first gives
                                   the flops and clock buffers), the cell LEFs and the SRAM
                                   masters
``flow/tech/setup.tcl``            the cell lists, written to ``build/tech`` and committed in
                                   ``flow/tech/lists``: barred cells, LVT clock buffers and
                                   inverters, clock gates, HB delay cells for hold repair
                                   alone, SLVT cells and the 35% limit on their share, fill,
                                   taps, ties, synchronizer flops, the scan map, the first
                                   layer RC estimate from the kit's extraction rules, and the
                                   routing layers (partitions M2 to M6, the top M2 to M7, M8
                                   and M9 for supply)
``flow/common/stage.tcl``          views, constraints, checkpoints and supply connections of
                                   every stage
``flow/common/7_groute.tcl``       global route, detailed route, the ECO stage and the final
to ``9_final.tcl``,                views; the ECO steps of section 10 run only where the
``eco.tcl``                        level's settings name them
``tools/``                         the command lines and options of the four tools, with
                                   ``layout_hooks.tcl`` for the router's own commands
=================================  ============================================================

12.2 What Belongs to the Block
------------------------------

The files below are this engine's. A new block writes its own.

=================================  ============================================================
File                               Holds
=================================  ============================================================
``flow/<level>/settings.tcl``      densities, pin layers, the clock tree's cells, slew and
                                   skew aims, repair margins, and the ECO steps of the level
``flow/<level>/2_floorplan.tcl``   outline, macro placement, pins, rows, the power grid, scan
to ``6_cts.tcl``                   swap and stitching, placement fences, the clock tree
``constraints/<level>.*.sdc``      clocks, port budgets, modes and exceptions
``designs/<level>.json``,          the design's sources, bench and limits for the sign-off
``signoff/<level>*.toml``          command
``Makefile``                       the lists of RTL of each level (``SHARED_RTL``,
                                   ``LEVEL_RTL``) and the own checks of each level
``checks/stage_margins.tcl``       the stage margins, from this engine's layouts
=================================  ============================================================

A new level starts as a copy of ``flow/dbe_slice`` under its own name, run
with ``LEVEL`` set to that name; its outline rule, macro placement and pins
are the parts to rewrite first.

12.3 Regenerating the Set-up, the Fit and the Margins
-----------------------------------------------------

``make tech`` writes the set-up into ``build/tech`` when ``setup.tcl``
changes. After a change of the kit, ``make check-tech-lists`` shows the
difference from the committed lists, and ``tclsh flow/tech/setup.tcl
flow/tech/lists`` renews them; every layout stage then runs again.

``make rc-fit`` extracts the final layouts of both levels and writes the
layer RC table ``flow/rc/layer_rc_fit.tcl`` with ``checks/rc_fit.py``, and
``make check-rc-fit`` correlates the 1,000 worst paths of a level against
the extraction (Layout Checks, section 2). The flow estimates wires with the
set-up's first estimate, which met the bounds as well as the fit did, so a
new fit changes no layout.

``make check-stage-margins`` prints, for each stage, the worst loss of the
stage's 1,000 worst endpoints up to the final database. Each margin in
``checks/stage_margins.tcl`` is the largest such loss of both levels on the
first final run and on the present one, less the 10 ps tolerance and
rounded up to 5 ps (Layout Checks, section 3). The repair targets of the
stages (``setup_margin``, ``routed_setup_margin``) are set apart from the
margins, and do not follow from them.

