.. ----------------------------------------------------------------------------
.. technology.rst : cell lists, thresholds and wire RC of the flow
.. ----------------------------------------------------------------------------

=================
Technology Set-up
=================

1. Set-Up
=========

The flow reads the installed ASAP7 kit as it is shipped and narrows it. The
set-up script reads the Liberty files of the three corners, the cell LEF of
each threshold flavour, the extraction rules and the platform RC file, and
writes every list and table that later stages read into ``build/tech``::

    tclsh flow/tech/setup.tcl build/tech

Nothing of the kit is copied or changed. A cell is usable when its flavour's
LEF and its Liberty at SS, TT and FF all hold it. The kit has 202 such cells in
each of the LVT, RVT and SLVT flavours, 606 in all. The SRAM flavour is not
used. Cell classes come from the Liberty itself (flops, latches, clock gates,
buffers, inverters and tie cells) and from the LEF classes (taps, fill and
decap cells). The script stops with an error when a file, table or cell that
it expects is missing.

The outputs are listed below.

=======================  ========================================================
File                     Contents
=======================  ========================================================
dont_use.txt             cells that no stage may choose
clock_buffers.txt        buffers allowed on clock nets
clock_inverters.txt      inverters allowed on clock nets
clock_gates.txt          integrated clock gates
hold_cells.txt           delay cells, freed for hold repair alone
scan_map.txt             each plain flop and its scan twin
synchronizer_flops.txt   flops with an asynchronous clear
tie_cells.txt            tie cells with their output pin
tap_cells.txt            well tap, also used as end cap
fill_cells.txt           fill cells
decap_cells.txt          decoupling capacitor cells
slvt_cells.txt           SLVT cells allowed, for steering the SLVT share
vt.tcl                   flavours, SLVT limit and the census procedure
routing_partition.tcl    routing layers of a partition
routing_top.tcl          routing layers of the top
layer_rc.tcl             per-layer and per-via R and C
summary.txt              counts of every list and the RC table
=======================  ========================================================

2. Restrictions
===============

2.1 Do-Not-Use List
-------------------

The do-not-use list holds 257 cells of the 606, in the groups below. The
groups overlap, because every delay cell also has a weak drive.

===============================  =====  =============================================
Group                            Cells  Reason
===============================  =====  =============================================
Weak drives (xp and x1p)         189    their pins crowd M1 access at this density,
                                        as in the kit's own platform set-up
Delay cells HB1 to HB4           12     reserved for hold repair
Flops without a scan twin        6      DFFHQx4 and DFFLQx4 have Q and no scan flop
                                        has, so synthesis must map to DFFHQN
Scan flops SDFH and SDFL         24     placed only by the scan swap, so that
                                        synthesis never uses the scan input as a mux
Latches DHL and DLL              18     no latch is intended in the RTL, and a
                                        lockup latch is placed by name
RVT and SLVT clock gates         20     clock paths stay in one flavour
===============================  =====  =============================================

Each list names cells in full (for example ``HB1xp67_ASAP7_75t_R``), one to a
line, after two comment lines. The 349 cells that remain are open to every
stage.

2.2 Flops and Scan
------------------

Synthesis maps every register to DFFHQNx1 to x3, and the scan step swaps each
to the SDFH of the same drive and flavour. The map below is derived from the
Liberty. A twin has the same clock edge, output pins, drive and flavour as its
flop, and adds SE and SI. The map names cells without the flavour suffix, which the swap
keeps.

==========  ========
Flop        Twin
==========  ========
DFFHQNx1    SDFHx1
DFFHQNx2    SDFHx2
DFFHQNx3    SDFHx3
DFFLQNx1    SDFLx1
DFFLQNx2    SDFLx2
DFFLQNx3    SDFLx3
==========  ========

DFFASRHQNx1 is the only flop with an asynchronous clear, and the kit has no
scan flop with one. It stays open, in its three flavours, for the reset
synchronizers, which keep their clear and stay off the chains. Every other
flop that remains after the swap is an error of the scan step.

2.3 Clock Cells
---------------

Clock nets use LVT cells only, so that the delay of the tree tracks one
threshold across corners. The lists hold the LVT cells of each kind that are
not barred above.

=================  =====  ==================================================
List               Cells  Contents
=================  =====  ==================================================
Clock buffers      12     BUFx2 to BUFx24, BUFx4f, BUFx6f, BUFx12f, BUFx16f
Clock inverters    19     INVx1 to INVx13, CKINVDCx5p33 to CKINVDCx20
Clock gates        10     ICGx1 to ICGx8DC
=================  =====  ==================================================

2.4 Hold, Tie and Physical Cells
--------------------------------

The hold list holds the four RVT delay cells, the slowest flavour allowed. The
hold repair step frees them from the do-not-use list and bars them again
afterwards. The other physical lists are given below.

=================  =====  ==================================================
List               Cells  Contents
=================  =====  ==================================================
Hold               4      HB1xp67 to HB4xp67, RVT
Tie                2      TIEHIx1 (H) and TIELOx1 (L), LVT
Tap                1      TAPCELL, LVT, also the end cap
Fill               6      FILLER and FILLERxp5 in each flavour
Decap              15     DECAPx1, x2, x4, x6 and x10 in each flavour
=================  =====  ==================================================

DECAPx2b is left out because it repeats the width of DECAPx2.

3. Threshold Policy
===================

The flow may use LVT, RVT and SLVT. SLVT instances must stay at or below 35%
of the standard-cell instances, counted without taps, fill, decap cells and
macros. This share is a measured result of each stage. ``vt.tcl`` sets the
limit (``slvt_share_limit``) and defines ``vt_census``, which counts the
instances of a placed database by flavour and returns the SLVT share. Where
the share approaches the limit, a stage can bar the 113 cells of
``slvt_cells.txt`` for its repair, or swap SLVT cells with slack back to RVT.

4. Routing Layers
=================

Signals of a partition route on M2 to M6, and those of the top on M2 to M7.
M1 carries the cell pins only. M8 and M9 carry supply only. Clock nets route
from M4 upward, with the same top layer as the signals of their level.

======  ===========  ===========  ===============================
Layer   Pitch (um)   Width (um)   Use
======  ===========  ===========  ===============================
M1      0.036        0.018        cell pins
M2      0.036        0.018        signals
M3      0.036        0.018        signals
M4      0.048        0.024        signals, clock
M5      0.048        0.024        signals, clock
M6      0.064        0.032        signals, clock, partition supply
M7      0.064        0.032        top signals and clock, supply
M8      0.080        0.040        supply
M9      0.080        0.040        supply
======  ===========  ===========  ===============================

5. Wire RC
==========

``layer_rc.tcl`` gives each layer a resistance and a capacitance per micron
for estimates before extraction. This table is a first estimate. The fit
against OpenRCX extraction replaces it.

The resistance is the extraction rules' own value for the minimum width. The
capacitance is taken from the rules' table for a wire with routed layers
directly below and above it. It is the mean of two cases: both neighbours at
minimum spacing, and no neighbour within the table's range. That matches a
routed layer on which about half of the neighbouring tracks are in use. The
values are listed below.

======  ===============  ===============
Layer   R (ohm/um)       C (fF/um)
======  ===============  ===============
M1      31.29            0.1347
M2      29.71            0.1320
M3      31.29            0.1347
M4      18.04            0.1515
M5      18.99            0.1514
M6      11.88            0.1602
M7      12.51            0.1756
M8       8.45            0.1515
M9       8.89            0.1422
======  ===============  ===============

The extraction rules hold no via resistance, so the vias take the values of
the kit's platform RC file, given below.

======  ===============
Via     R (ohm)
======  ===============
V1      17.2
V2      17.2
V3      17.2
V4      11.8
V5      11.8
V6       8.2
V7       8.2
V8       6.3
======  ===============

Estimates of signal wires average M2 to M5, and clock wires take M5, on which
the tree is built. Note that the kit's platform RC file, fitted on other
designs, gives M1 to M3 between 1.2 and 2.3 times the resistance above.
Pre-route figures that rest on this table are therefore optimistic on short
nets until the fit is done.
