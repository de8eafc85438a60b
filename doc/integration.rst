.. ----------------------------------------------------------------------------
.. integration.rst : notes for integrating the engine into the chip
.. ----------------------------------------------------------------------------

=================
Integration Notes
=================

1. Block
========

The engine is delivered as the hardened top ``dbe_top``, 967.896 x
484.110 um, which holds eight instances of the hardened slice ``dbe_slice``,
each 223.128 x 184.680 um, and 144 SRAM macros. It runs ``clk_core`` at 900 MHz and
its APB3 slave on ``apb_pclk`` at 100 MHz. Its function, ports and registers
are given in Specification and Interface. The top routes signals up to M7,
and M8 and M9 carry power.

2. Ports
========

Ingress and egress sit near the middle of the west edge, ingress above egress,
with alternate bits on M4 and M6. Every other port sits on the north edge on
M5. The clock is over the middle column channel of the slice array (x =
503.820 um) with ``rst_core_n`` and ``scan_en`` beside it, commands lie west
of the clock and notifications east of it, APB starts 48 um from the west
corner, and the scan ports of each column are centred over that column
(Floorplan and Power, section 3). The budgets are the delays outside the engine in ``func``
mode. The time left inside is the period less the budget and the 30 ps setup
uncertainty.

==============  =================================  =====  ======  ========  ==========
Interface       Ports                              Edge   Layers  Budget    Inside
==============  =================================  =====  ======  ========  ==========
Ingress         ``ing_*`` (322)                    west   M4, M6  500 ps    581 ps
Egress          ``egr_*`` (322)                    west   M4, M6  445 ps    636 ps
Commands        ``cmd_*`` (34)                     north  M5      610 ps    471 ps
Notifications   ``ddn_*`` (66)                     north  M5      390 ps    691 ps
APB3            ``apb_*`` (83)                     north  M5      4 ns      5.970 ns
Clock, reset    ``clk_core``, ``rst_core_n``       north  M5
Scan            ``scan_*`` (713)                   north  M5      shift
==============  =================================  =====  ======  ========  ==========

The APB group includes ``apb_pclk`` and ``apb_presetn``. Each ready output has
the budget of its interface. The reset inputs are asynchronous, and the
assertion of each lowers the ready and valid outputs of its domain at once
(Interface, section 9.1). A block that keeps running through a reset of that
domain alone sees these outputs change at any time in the cycle of the
assertion, so it must share that reset or take those outputs as asynchronous
then. Interface lists every port with its width and direction.

Inside the top, each slice has its signal ports on its north edge on M5,
ingress and commands in the west half, notifications, status and egress in
the east half, and its clock and ``busy`` pins on its south edge at the east
end. The south row is mirrored about the x axis and the two east columns about
the y axis, so every clock pin lies in the channel between the rows near the
array's axis.

3. Clocking
===========

``clk_core`` enters over the middle column channel. A buffered spine runs
down that channel to the eight root clock gates of the slices, which stand
on the array's axis in the channel between the rows, and branches along that
channel reach the clock pin on the back edge of every slice. The clock pin
drives the tree's BUFx24 root, 11.5 fF with its wire at SS. The targets at
the hierarchy, met at SS with the late derate, are listed below with the
figures of the routed engine (top-final-32, ``make check-clock-tree``); the
split of the 595 ps is the specification's as revised for the floorplan of
two bands (Specification, section 14.2). On top-final-32 the insertion and
the trunk miss their targets at SS.

=============================================  ==========  ==========  ==========  ==========
Quantity                                       Target      SS          TT          FF
=============================================  ==========  ==========  ==========  ==========
Insertion delay, port to latest register       595 ps      664.1 ps    517.4 ps    433.6 ps
Trunk, port to slice clock pins                350 ps      407.9 ps    325.9 ps    278.7 ps
Slice tree, clock pin to latest register       240 ps      242.0 ps
Skew across the hierarchy                      100 ps      58.2 ps     57.1 ps     56.8 ps
=============================================  ==========  ==========  ==========  ==========

The tree builder draws the trunk, and it came out at 382.1 to 407.9 ps to
the slice pins at SS, against 344.2 ps on top-final-30: it changes with the
netlist. The top's registers are balanced to the slice registers and arrive
at 614.5 to 664.1 ps, the latest 14.2 ps after the latest slice register
(649.9 ps); the earliest sink is a macro of ``u_slice3`` at 605.9 ps. The
slice trees take 242.0 ps from their clock pins, 2 ps over the split. The
port budgets count from the mean register arrival, so the chip sees them at
the clock pin as given in section 9. A root gate closes
after its slice has been idle for at least 16 cycles and opens on the first
beat at the ingress port or command for the slice, so that the gate is open
before the beat reaches the slice. The gates are held open during reset and
initialization, and by ``scan_en``. Clock nets use LVT clock buffers and
inverters only.

``apb_pclk`` is asynchronous to ``clk_core`` and has no insertion target. Every
crossing between the two passes a two-stage synchronizer or a request and
acknowledge handshake, and no other path joins the domains.

4. Reset and Initialization
===========================

Both resets are active low, asserted asynchronously and released through
synchronizers inside the engine. The chip should apply them as follows:

1. Assert ``rst_core_n`` for at least 16 ``clk_core`` cycles and
   ``apb_presetn`` for at least 4 ``apb_pclk`` cycles, with both clocks
   running. The two may overlap in any way.
2. Release them in either order. Each slice then initializes for 128 cycles,
   and ``ing_ready``, ``cmd_ready`` and STATUS bit 0 rise about 140 and at
   most 160 ``clk_core`` cycles after ``rst_core_n`` rises.
3. Write ``TICK_PERIOD`` and the profiles. Every profile resets to zero, and
   every packet is dropped until its profile is written.

A reset of one domain alone and its effect at the ports are described in
Interface, section 9.

5. Scan
=======

The engine has 356 scan chains of at most 300 flops, 40 in each slice and 36 in
the logic of the top; the longest holds 274 flops. Each chain has its own port pair, and Interface, section
10 gives the bit of every chain. ``scan_en`` high selects shift at 100 MHz on
both clocks, because the chains of the APB domain are shifted by ``apb_pclk``
and the others by ``clk_core``. In shift the scan ports have 4 ns outside the
engine. While ``scan_en`` is high, every clock gate is open and both resets
must be held high. ``scan_en`` must be low in functional operation.

``scan_en`` is a static mode input. Each mode holds it by case analysis, so
neither times it, and it drives a buffer tree of 518 cells to every scan
flop and clock gate. It should change only with both clocks stopped, or at
least one shift period (10 ns) before the next clock edge. In ``func`` the
scan ports are timed with a nominal 100 ps outside the engine, each against
the clock of its chain: bits 320 and 321 against ``apb_pclk`` and every other
bit against ``clk_core``.

6. Power
========

The engine has one supply pair, ``VDD`` and ``VSS``. The top is fed from the
bump array of the tile, each rail on a 50 um grid with 16 um pads, and sign-off
models the bumps as feed points on the M9 straps. M8 and M9 carry power over
the die, M7 straps join the M6 supply straps of the slices, and each macro
counts at 1.5 mW (216 mW in all). The static IR-drop limit of 2% per rail is
shared as 1.4% from the bumps to the slice pins and 0.6% inside each slice.

With no traffic and every context empty, the eight root gates close, and the
clock trees and registers of the slices stop. The standard-cell power is then
at most 15% of its full-load value. Idle and full-load power are computed from
the activity of the testbench.

The figures of release 1.2 are listed below.

===================================================  ====================  =====================
Quantity                                             Figure                Run
===================================================  ====================  =====================
Power of the engine on the bench's workload, TT      708.9 mW              signoff-top-32
Power of one slice on its workload, TT               86.4 mW               signoff-slice-32
Idle standard-cell power against full load, slice    0.31%                 checks-slice-30
Idle standard-cell power against full load, top      2.46%                 checks-top-32
Static drop inside a slice (limit 0.6%)              0.26% VDD, 0.32% VSS  signoff-slice-32
Static drop, bumps to slice pins (limit 1.4%)        1.08% VDD, 1.21% VSS  signoff-top-32
Same, slice current spread along its straps          1.14% VDD, 0.98% VSS  checks-top-32
===================================================  ====================  =====================

8. Routing Over and Around the Engine
=====================================

The engine's LEF blocks M1 to M7 over its whole outline, so the chip routes
no signal over the engine. M8 and M9 carry the engine's supply straps, 1.98 um
wide, and are free between them for the chip's own supply mesh, which must
join the engine's straps where they cross. The engine's pins lie on its
west and north edges only (section 2), so the south and east edges take no
wire. A channel of at least the chip's routing pitch on M4 to M6 in front of
the west and north edges lets the pins be reached without jogs; the hand-off
check placed the engine 20 um inside a floorplan on every side.


9. Hand-off Views
=================

``make handoff`` builds the views below into ``build/handoff/`` from the final
routed databases of both levels, and writes a manifest that names the run
and gives each file its origin, commit and SHA-256 sum. The timing views of
each level are written one corner a session from the functional constraints
without their port drivers, so a view does not count the driver that the
next level adds. The views are listed in the table below.

=================  ==========================  ======================================
View               Levels                      Variants
=================  ==========================  ======================================
GDS                top with the slices merged  one, and the slice alone
                   in
LEF                top and slice               one
Liberty            top and slice               SS, TT and FF corners, ``func`` mode
Verilog netlist    top and slice               one, with scan chains stitched
SPEF               top and slice               one (ASAP7 has one set of RC rules)
SDC                top and slice               ``func`` and ``shift`` modes
=================  ==========================  ======================================

The engine's LEF has its signal pins on the edges and layers of section 2,
blocks M1 to M7 over the whole outline, and gives ``VDD`` and ``VSS`` as
pins on every M8 and M9 strap. M8 and M9 are otherwise free. The router
makes supply pins only where straps meet the die edge, so the abstract is
written after the M8 and M9 straps have been made pins in the writing
session. The blockages reach 0.023 um past the outline at the north and
south edges.

The Liberty views carry no derate. The chip applies its own derates to the
engine's arcs as to any cell, and a clock reaching the engine must be
propagated, because the insertion delay is given by the clock tree arcs of
the view. The port budgets count from the mean clock arrival at the
engine's registers. Against the clock pin they are therefore the budget plus
the arrival of the reference register, which is given below at each corner
for the layout of the hand-off (top-final-32).

==========  ==========  =================  =================
Clock       Corner      Early arrival      Late arrival
==========  ==========  =================  =================
clk_core    SS          545.9 ps           631.5 ps
clk_core    TT          421.5 ps           486.8 ps
clk_core    FF          350.8 ps           405.3 ps
apb_pclk    SS          319.6 ps           366.1 ps
apb_pclk    TT          252.6 ps           288.4 ps
apb_pclk    FF          213.1 ps           243.9 ps
==========  ==========  =================  =================

9.1 Read-back Check
-------------------

``make check-handoff`` reads the set as a user would. OpenROAD reads the
kit's LEFs with the engine's LEF, compares every pin and the outline with
the routed layout, and places the engine as a macro in a floorplan 20 um
larger on each side. The timer then times the 825 ports of the ingress,
egress, command, notification and APB interfaces twice at each corner, flat
on the routed engine with its SDC, and on a chip that holds the engine's
Liberty view alone with the same clocks, drivers, loads, derates and
budgets.

A port passes when its setup and hold slack on the view are not negative,
and when the view reads the port at most 5 ps better than flat timing and at
most 5 ps plus the reference register's late less early arrival worse. The
view cannot know how much of the clock tree a port's register shares with
the reference register, so it forgoes the reconvergence credit that flat
timing gives for that shared path, which is at most that spread. The clock
port's driving cell sees the routed net in flat timing and the view's
lumped pin capacitance on the view, so each session also writes the
driver's delay at every clock port, and the bound on the side where the
view reads later moves by the difference. On the hand-off set of
top-final-30 at SS that driver took 9.23 ps in flat timing and 14.40 ps on
the view at ``apb_pclk``, and 9.09 and 13.03 ps at ``clk_core``.
``make check-handoff-fails`` scales the early clock-to-output arc of
``egr_valid`` in a copy of the SS view by 1.2, and the check must refuse
that view.

The results for the hand-off set of release 1.2, on top-final-32
(checks-top-32), are given below.

======  ==============  =============  ================  ==============
Corner  Worst setup     Worst hold     View less flat    Budget misses
======  ==============  =============  ================  ==============
SS      -35.5 ps        48.1 ps        -49.2 to 2.2 ps   1
TT      73.3 ps         24.6 ps        -38.8 to 2.1 ps   0
FF      134.8 ps        11.9 ps        -32.8 to 1.7 ps   0
======  ==============  =============  ================  ==============

The check fails at SS: ``cmd_ready`` misses its budget on the view by
35.46 ps, and by 22.80 ps in flat timing. Its register,
``u_reset.init_done``, is clocked at 644.6 ps, late in the long tree of
section 3, while the budget counts from the mean register at 631.45 ps and
the view forgoes the shared clock path's credit. Every port's view stays
within its bounds of flat timing at every corner. The LEF matched the layout
in all 1,542 signal pins and in its strap pins, 90 on M8 and 179 on M9 for
VDD and 89 and 179 for VSS. The mean register arrival of ``clk_core`` at SS,
from which the port budgets count, is 631.45 ps, against 571.6 ps on
top-final-30 and 576.7 ps in release 1.0.
The routed stage gives the cells on such a port's path their SLVT twins
(Flow, section 10), because the view reads a port up to about 20 ps under
flat timing.

10. Known Limitations
=====================

* The rate of one beat per cycle is not guaranteed near a full page store,
  where the allocator can lose the choice of bank.
* A burst of first packets to empty contexts with an expiry is taken at half
  rate once the arm queue is full, until the arm-pending bitmap is empty.
* In a run of one-beat packets to one slice, at worst 16 of 17 ingress cycles
  carry a beat, and one-beat packets each released by its own command are
  limited by the descriptor operations of the slice.
* A notification port held for long holds the releases and discards of
  notified contexts, and the command port can then stay low.
* The SRAM macros have typical-only timing and power models. SRAM timing
  carries a 10% derate, and the macro power, IR-drop and idle-power figures
  that rest on these models are estimates.
* The top's timing has little margin: sign-off read setup +5.9 ps at SS and
  hold +10.1 ps at FF on top-final-32 (rec-top-32), and ``cmd_ready`` misses
  its budget by 35.46 ps on the engine's SS view (section 9.1).
* The clock tree of top-final-32 misses its insertion and trunk targets
  (section 3).
