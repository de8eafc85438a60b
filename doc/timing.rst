.. ----------------------------------------------------------------------------
.. timing.rst : clocks, modes, port budgets and exceptions
.. ----------------------------------------------------------------------------

==================
Timing Constraints
==================

1. Clocks
=========

The engine has two clocks with no phase relation. Both are created on their
ports at the top. A slice sees ``clk_core`` on its own port, behind its root
gate in the top. Times in the constraints are in ps and loads in fF, the units
of the cell library.

==========  ==========  ==========  ===========  ===========
Clock       func        shift       Setup unc.   Hold unc.
==========  ==========  ==========  ===========  ===========
clk_core    1111 ps     10000 ps    30 ps        8 ps
apb_pclk    10000 ps    10000 ps    30 ps        8 ps
==========  ==========  ==========  ===========  ===========

2. Modes
========

Each level has one constraint file for each mode, as listed below. The modes
differ in the clock periods, in the value that case analysis holds on
``scan_en``, and in the scan port and crossing bounds.

=======  ==========  ==================================  ==================================
Mode     scan_en     Top                                 Slice
=======  ==========  ==================================  ==================================
func     0           constraints/dbe_top.func.sdc        constraints/dbe_slice.func.sdc
shift    1           constraints/dbe_top.shift.sdc       constraints/dbe_slice.shift.sdc
=======  ==========  ==================================  ==================================

In ``func`` every scan multiplexer selects its data input and every clock gate
follows its enable. In ``shift`` every scan multiplexer selects its scan input
and every clock gate is held open. The scan flops keep an unconditional check
on their scan input, so the chain paths are timed in both modes. The
functional ports keep their functional budgets in ``shift``, so that every
port stays clocked while the chains shift.

3. Corners and Derates
======================

Setup is met at SS (0.63 V, 100 C) and hold at SS and FF. Each corner is
timed with the derates below, early and late.

=================================  ==========  ==========
Object                             Early       Late
=================================  ==========  ==========
Cell delays                        0.95        1.05
Net delays                         0.95        1.05
SRAM cell delays                   0.90        1.10
=================================  ==========  ==========

The kit ships one view for each SRAM (``fakeram_256x128``,
``fakeregfile_128x64`` and ``fakeram7_64x256``), characterized at 0.7 V and
25 C. Its clock-to-output (218 ps) and its setup and hold checks (50 ps each)
are therefore the same at every corner, and every figure on an SRAM path is an
estimate. The SRAM pins all lie on the left edge of the macro, and the 50 ps
hold check holds at the fast corner too, so the registers that drive an SRAM
need hold buffers there at every corner.

4. Port Environment
===================

Every input is driven by a kit cell and every output drives a fixed load, as
listed below.

===================  ========================  ====================  ==========
Level                Clock ports               Other inputs          Outputs
===================  ========================  ====================  ==========
Top                  BUFx8_ASAP7_75t_L         BUFx4_ASAP7_75t_R     10 fF
Slice                BUFx8_ASAP7_75t_L         BUFx4_ASAP7_75t_R     4 fF
===================  ========================  ====================  ==========

A top output drives a port buffer of the neighbouring tile and the wire to it.
A slice output meets a repeater of the top at its pin.

5. Top Port Budgets
===================

The port budgets of the top are those of Interface, section 2. Each counts
from the mean clock arrival at the registers of its clock. Minimum delays are 0 ps. The
ready signal of each interface has the budget of its data.

===============  ==============================================  ==========  =========  ==========
Interface        Ports                                           Clock       Input      Output
===============  ==============================================  ==========  =========  ==========
Ingress          ing_valid, ing_data, ing_meta, ing_ready        clk_core    500 ps     500 ps
Egress           egr_valid, egr_data, egr_meta, egr_ready        clk_core    445 ps     445 ps
Commands         cmd_valid, cmd_data, cmd_ready                  clk_core    610 ps     610 ps
Notifications    ddn_valid, ddn_data, ddn_ready                  clk_core    390 ps     390 ps
APB3             apb_psel to apb_pwdata, apb_prdata to           apb_pclk    4000 ps    4000 ps
                 apb_pslverr
Scan, func       scan_in, scan_out                               of chain    100 ps     100 ps
Scan, shift      scan_in, scan_out                               of chain    4000 ps    4000 ps
===============  ==============================================  ==========  =========  ==========

Each chain holds the flops of one clock, and each scan port is timed
against the clock of its chain alone. Every slice chain holds flops of
``clk_core``. The top's chains are stitched by location, which gives the two
westmost, on bits 320 and 321, to ``apb_pclk`` and the other 34 to
``clk_core``. The constraints name those two bits (``apb_scan_bits``), and
the placement stage fails if its chain plan gives ``apb_pclk`` other bits.
The tester holds the scan ports in ``func``, so they get a nominal 100 ps
and the rest of the cycle is left to the wires of the top. In ``shift`` the
tester takes 40% of the period on each side.

``rst_core_n`` and ``apb_presetn`` are asynchronous inputs and have no port
delay. Section 9 bounds them.

6. Slice Port Budgets
=====================

6.1 Geometry
------------

Every slice port is registered inside the slice, and every slice output comes
from a register. On the top's side, each slice port meets the last register
stage of its interface, which sits in the north band above the slice's column
(the second broadcast stage of ingress, the command steering register, the
first merge stage of egress and notifications, the tick, status and reset
registers). The floorplan places the slices (214.5 x 178.7 um) in four columns
and two rows, 12 um apart, under a 78 um band. The longest wire runs from the
middle of the band to a pin of a south-row slice, across the north-row slice
and into the channel between the rows, with the pins of one interface in one
half of the slice's north edge:

* vertical: 39 + 178.7 + 6 = 224 um,
* horizontal: 214.5 / 2 = 107 um,
* in all, 331 um.

The budgets were derived on that first floorplan and are kept. On the
revised floorplan each row faces a band of its own, and the hop from a
band's copy of a stage to the farthest slice's pins is about 500 um
(Floorplan and Power, section 4). By the delays below that takes about
410 ps, which leaves the top's part of the input budget in section 6.3
(650 ps) 240 ps of margin in place of 355 ps.

6.2 Delays
----------

The delays below were read at SS with the 5% late derate, from the kit's
Liberty and the layer RC table of Technology Set-up, section 5.

==============================================================  ==========
Element                                                         Delay
==============================================================  ==========
Clock to output of a DFFHQNx2 into a port buffer                70 ps
BUFx4 port buffer, lightly loaded                               55 ps
Repeated wire on M5 to M7, BUFx6f every 100 um                  68 ps per 100 um
AND-OR level of the egress merge, or the notification skid mux  45 ps
Setup of a DFFHQN                                               16 ps
==============================================================  ==========

6.3 Budgets
-----------

One cycle less the setup uncertainty leaves 1081 ps for the path from the
launching register to the capturing one, whichever level holds them. Each
level's estimate is taken from the delays above. What is left of the 1081 ps
is split evenly, and the top's part, rounded to 10 ps, is the slice's input or
output delay. Every interface then fits one cycle with the top's part, and the
margin on each side also covers the skew between the top's registers and the
slice's. Minimum delays are 0 ps.

=================  ====================================================  ===========  ==========  ===========  ===========
Direction          Slice ports                                           Top est.     Slice est.  Margin       Budget
=================  ====================================================  ===========  ==========  ===========  ===========
Into the slice     in_valid, in_data, in_meta, in_limits, out_grant,     295 ps       71 ps       715 ps       650 ps in
                   out_stall, ntf_ready, cmd_valid, cmd_data, tick,
                   rst_core_n
Out, merged        out_offer, out_beats, out_valid, out_data, out_meta,  286 ps       125 ps      670 ps       620 ps out
                   ntf_valid, ntf_data
Out, plain         in_ready, cmd_ready, busy, evt                        241 ps       125 ps      715 ps       600 ps out
=================  ====================================================  ===========  ==========  ===========  ===========

The top's estimate into the slice is the clock to output (70 ps) and 331 um of
repeated wire (225 ps). The slice's is a port buffer (55 ps) and the setup of
its port register (16 ps). Out of the slice, the slice's estimate is the clock
to output and a port buffer (125 ps), and the top's is the wire, the merge
logic where there is one, and the setup of its register. ``rst_core_n`` of a
slice is a synchronous input from a register of the top and takes the input
budget.

The scan ports of a slice reach a top port on the north edge, within the half
of the die that holds the slice. That wire is up to 447 + 270 = 717 um
(488 ps), and the top adds its own port buffer and the 100 ps of section 5.
The slice's part allows 150 um inside the slice between its pin and the end
of a chain.

=========  ============  ===========  ===========  ========  ========
Mode       Port          Top est.     Slice est.   Margin    Budget
=========  ============  ===========  ===========  ========  ========
func       scan_in       643 ps       173 ps       265 ps    780 ps
func       scan_out      643 ps       227 ps       211 ps    750 ps
shift      both          4543 ps                             5000 ps
=========  ============  ===========  ===========  ========  ========

In ``shift`` the top takes the tester's 4000 ps and its wire, and the slice
keeps the rest of the 10 ns period.

7. Clock Insertion and Skew
===========================

The insertion budget of ``clk_core`` is set on the latest arrival at SS with
the late derate. The root gate of each slice lies inside the top's part. The
table gives the budget of each part, as the specification revises it for
the floorplan of two bands (Specification, section 14.2).

================================================  ==========
Segment                                           Latest
================================================  ==========
Port to slice clock pins, root gates included     350 ps
Slice clock pin to latest register or macro       240 ps
Port to latest register of a slice                590 ps
Port to latest register of the top                595 ps
Specification's insertion limit                   595 ps
Specification's skew limit                        100 ps
================================================  ==========

Each level's constraints time its clock from its own port, with no latency
annotated. The slice meets its 240 ps alone, and the two parts and the skew
across both levels are measured on flat timing of the routed levels by
``make check-clock-tree``.

On the first floorplan the routed trunks took 296 to 305 ps on top-final-6
and at most 284.5 ps on top-final-8, against the plan's 290 ps. The revised
top puts the slice clock pins up to about 500 um of wire from the clock pin,
and the west strip's registers about 1,000 um. The tree builder balances
every register to the latest of them, and on top-final-16 the trunks took
340.1 to 344.8 ps with the best of the tree settings tried (run record
Revised Top Floorplan: Placement Trials), and the latest register came at
598.7 ps, 17.7 ps after the latest slice register, behind chains of single
buffers that the builder had added to balance the top's registers against
the slices. The ECO stage takes one buffer of such a chain out above each
top register later than 585 ps (Flow, section 10).

The figures of the final layouts at SS are listed below (top-final-18).

=======================================  ==========
Figure                                   SS
=======================================  ==========
Trunks to the slice clock pins           341.3 to 346.0 ps
Slice tree, pin to latest register       236.3 ps at most
Latest slice register                    582.2 ps
Latest top register                      592.4 ps
Earliest register                        539.9 ps
Skew across both levels                  52.5 ps
=======================================  ==========

8. Clock Gates in Shift
=======================

Every clock gate is an ICGx2_ASAP7_75t_L whose SE pin takes ``scan_en``. In
the kit's Liberty the gated clock has a falling-only arc whose condition
holds whenever ENA or SE is 1, and OpenSTA then disables the gate's default
arc. With ``scan_en`` held at 1, no rising edge passes any gate, and every
register behind one is left untimed. On the synthesized top with the kit's
view as shipped, the ``shift`` constraints left 5,204 endpoints unconstrained
against 1,938 in ``func``, which are the pins of the slices, then black boxes,
and the unstitched scan outputs. The 3,266 more are the gated registers of
the ingress and egress stages and the egress outputs that they drive.

Sign-off reads a corrected view of the gate and times every register in both
modes, and its early check finds no unclocked register in ``shift``. The
flow's own timing uses the shipped view, so it must not repair ``shift`` with
``scan_en`` held at 1. Because the scan input keeps its check in ``func``, the
chain paths are timed and repaired there, with the same clock tree as in
``shift``.

9. Exceptions
=============

Each exception below carries its reason as a comment above it in the
constraints. There are no false paths on whole clocks and no clock groups.

=========  =======================================================  ==============  ==============================================
Level      Exception                                                Bound           Reason
=========  =======================================================  ==============  ==============================================
both       ``set_case_analysis`` on ``scan_en``                     0 / 1           selects the mode
top        ``set_max_delay -ignore_clock_latency`` from             1111 / 10000    assertion reaches every synchronizer clear,
           ``rst_core_n``                                           ps              and the outputs it forces low, in one period
top        ``set_max_delay -ignore_clock_latency`` from             10000 ps        as above, in one apb_pclk period
           ``apb_presetn``
top        ``set_false_path -hold`` from each reset                                 no clock launches a reset input
top        ``set_max_delay -ignore_clock_latency`` between          1111 / 10000    requests and acknowledges pass two-stage
           ``clk_core`` and ``apb_pclk``, both directions           ps              synchronizers and qualify held words, so a
                                                                                    path must settle in one period of the faster
                                                                                    clock of the mode
top        ``set_false_path -hold`` between the two clocks,                         the clocks have no phase relation
           both directions
=========  =======================================================  ==============  ==============================================

Where two bounds are given, the first is for ``func`` and the second for
``shift``. No scan port is timed against the clock that does not own its
chain (section 5), so the crossing bound covers no scan path.

10. Checks
==========

Sign-off's early run checks the constraints of each level in both modes at
every corner, on the synthesized netlist, against the specification's limits
and the budgets above. At both levels it passes the checks of the lock, the
constraints and their limits, the exceptions and constrained paths, with the
verdict PARTIAL, which is the best that an early run gives. It does not judge
slack, parasitics, clock latency, the reference pins of the port budgets or
the taps. At the top it did not judge the paths into and out of the slices,
which had no timing view yet, nor the scan ports, which drive nothing before
stitching.
