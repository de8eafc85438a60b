.. ----------------------------------------------------------------------------
.. flow.rst : implementation flow, slice floorplan and make targets
.. ----------------------------------------------------------------------------

===================
Implementation Flow
===================

1. Stages
=========

Each level (``dbe_slice``, ``dbe_top``) is built in numbered stages. Every
stage is one Tcl script under ``flow/<level>/``, reads the database of the
stage before it and saves its own database and a DEF in ``build/<level>/``.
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
Abstract        ``abstract.tcl``                ``dbe_slice.lef``, ``dbe_slice_ss.lib``,
                                                ``dbe_slice_ff.lib``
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
``make abstract``                 slice LEF and one timing view for each of SS and FF
``make equiv``                    placed netlist proved equal to the RTL
``make check-floorplan``          placed level held to the floorplan and scan targets
``make check-floorplan-fails``    the same check on a copy with a pin moved south, which
                                  must fail
``make ci``                       the slice through placement, equivalence and both checks
``make model``                    protocol models, where ``model/model.mk`` exists
================================  ===========================================================

A stage runs again only when the content of its inputs changes, not their
dates. Each result keeps a sha256 of its inputs beside it
(``5_place.odb.sha256``), and the stamp of the stage before is one of the
inputs of the next, so a fresh checkout reuses an intact ``build/`` and an
edited script, constraint or RTL file rebuilds from its stage on.

3. Slice Floorplan
==================

3.1 Outline
-----------

The outline is computed by ``2_floorplan.tcl`` from the synthesized netlist.
The core holds the standard cells and the 18 macros at the starting
utilization of 53%, and the die keeps the 1.2:1 aspect ratio with a margin of
0.54 um (two rows) around the core. Every run writes its figures to
``2_floorplan.outline``. Those of the run described here are listed below.

=============================  ==============  ===================================
Quantity                       Value           Source
=============================  ==============  ===================================
Standard-cell area             6,617.5 um2     synthesized netlist, LEF sizes
Macro area                     15,320.0 um2    8 x 1,404.5 + 9 x 280.9 + 1,556.1
Core target                    41,391.5 um2    (6,617.5 + 15,320.0) / 0.53
Die                            224.046 x       width / height = 1.1991
                               186.840 um
Core                           222.966 x       rounded to rows (0.27 um) and
                               185.760 um      sites (0.054 um)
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
to leave 14.04 um in front of the wheel. Macros snap to the site grid across
and to the M4 pitch along their pin edges, so every pin is on a track. The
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
each row piece in it keeps a tap. Rows are cut 1 um around every macro, which
is the halo. No placement blockage is needed. A density cap of 60% over the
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
M5     vertical    0.12 um   0.072 um  10.8 um   straps, and over every macro
M6     horizontal  0.288 um  0.096 um  10.8 um   straps and supply pins
=====  ==========  ========  ========  ========  ===============================

The macro supply pins are M4 bars across each macro, and the M5 straps that
cross a macro drop onto them. ``check_power_grid`` must pass for VDD and VSS
at the end of the stage. The static drop of the grid has not been measured
yet; the specification gives the slice 0.6%.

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
