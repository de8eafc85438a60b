.. ----------------------------------------------------------------------------
.. routed_changes.rst : routed changes of the top, and the release runs
.. ----------------------------------------------------------------------------

===============================
Routed Changes and Release Run
===============================

1. Starting Point
=================

The layouts top-final-16 and slice-final-16 (flow 224b3c6) left four classes
open at the top. The figures below are the ones that this record starts from.

==================================  ==============================================  =================
Class                               Figure on top-final-16                          Run
==================================  ==============================================  =================
Slew at SS (sign-off)               11 pins over 320 ps, worst 447.2 ps             signoff-top-16
Clock insertion at SS               598.7 ps against 595 ps, skew 34.7 ps           make check-clock-tree
Flat timing, func SS                -112.4 ps on 48 scan-input endpoints            make check-flat-timing
Stage margins                       losses of 232.5, 175.6 and 122.8 ps             make check-stage-margins
==================================  ==============================================  =================

The trials below change only the ECO stage of the top, so each one starts
from the routed database of top-final-16 (``8_route``) and runs ``8_eco`` and
``9_final`` again, at 4 threads. They are named eco-1 to eco-8.

2. Diagnosis
============

2.1 Slew
--------

The 11 pins of signoff-top-16 are two groups. Four are on one net of the
scan enable's tree, whose driver the routed repair had sized from a BUFx8
down to an HB1xp67 delay cell with five loads. The router's timer reads no
net that case analysis holds constant, and ``scan_en`` is constant in both
modes, so its reports never listed that net. The other seven are long band
nets of 59 to 117 um driven by BUFx3 to BUFx5 repeaters and one slice output.
The router's own timer, with the flow's SPEF, read those seven 3 to 8% above
sign-off's extraction (``_38158_/B1`` 388.4 ps against 364.7 ps), so they
were not hidden from the flow. The routed repair had buffered them in three
rounds and undone each round, because the new buffers cost 152 to 172 ps of
setup, and it ended with 14 pins over the limit by its own count.

2.2 Clock Insertion
-------------------

The latest register, ``u_ingress.first_valid[5]`` in the strip, sat behind a
chain of up to nine single buffers with loads of 0.6 to 1.3 fF: the tree
builder had padded the top's registers to the latency of the slice
registers, and overshot by up to 17.7 ps (slice registers end at 581.0 ps).
With the padding taken out, the router's estimate put the latest top
register at 590.9 ps, behind a clock gate of ``u_registers`` that has no
chain of single buffers above it.

2.3 Flat Timing
---------------

Every failing endpoint is a scan input of a south-row slice, timed against
``apb_pclk`` under the crossing bound of 1,111 ps with
``-ignore_clock_latency``. The input delay counts from the mean arrival of
``apb_pclk`` (359.9 ps), so 652 ps are left for about 600 um of wire and the
slice's own 204 ps of hold cells at its scan input. The wire took six hops of
BUFx2 to BUFx5, 65 to 119 ps each, because only the slew repair had sized
them: the slice's functional view has no arc at its scan inputs, so the
flow's timer sees no path there.

3. Trials
=========

The trials are listed below. Clock figures come from ``make
check-clock-tree`` and flat figures from ``make check-flat-timing``, on each
trial's own final database.

=======  ===============================================  ==============================================================
Trial    Change                                           Result
=======  ===============================================  ==============================================================
eco-1    scan enable's tree held through the repair       sign-off electrical (``--only``): 5 pins over, worst
                                                          ``_38158_/B1`` 362.9 ps; the four scan-enable pins are gone
eco-2    eco-1 with the repair's slew margin at 10%       same rounds undone as with 5% and 25%; 15 pins over by the
         (eco-1: 5%)                                      router's count; the margin is not the cause
eco-3    slice scan ports timed against ``clk_core``      synthesis changes (4,204 against 4,896 INVx1, same flops), so
         alone in the SDC, full rebuild                   the whole layout is a new draw; the tree stage's latency
                                                          373.8 to 617.9 ps, against 344.4 to 583.2 ps
eco-4    eco-1, then clock padding out (target 585 ps,    12 buffers out; insertion 591.0 ps, skew 52.4 ps; the repair
         floor 530 ps) and slew mending                   then closed its limits (0 pins over); sign-off electrical
                                                          passes every slew item, slack +13.7 ps setup, +6.5 ps hold
eco-5    eco-3's route with eco-4's ECO                   padding takes the latest register from 639.8 to 622.4 ps
                                                          only; slew mending mended 95 pins; dropped
eco-6    eco-4 with the south row's scan-input buffers    873 buffers; flat func SS -58.5 ps on 23 endpoints; hops of
         at BUFx8                                         150 um still take 65 to 83 ps
eco-7    eco-6 with BUFx12f, the port buffers included    1,045 buffers; flat func SS +7.6 ps, FF hold +8.1 ps; insertion
                                                          592.4 ps, skew 52.5 ps, trunks up to 346.0 ps; stage losses
                                                          222.8, 168.0 and 117.3 ps
eco-8    eco-7 after the router's options moved to        final DEF identical to eco-7's (same SHA-256)
         ``tools/layout_hooks.tcl``
=======  ===============================================  ==============================================================

Slew mending was first run on eco-1's final database, where it found 51 pins
over 90% of the limit, gave 44 drivers a stronger size and 7 nets a buffer
beside their driver, routed 117 nets again and left no pin over the limit,
with 12.8 ps of setup slack.

eco-3 tried the cause of the flat-timing misses directly: the slices hold
``clk_core`` flops only, so their scan ports need no ``apb_pclk`` timing. It
changed the synthesized netlist, and with it the whole layout, and the new
tree's trunks came out 30 ps later. The trunks are left to the tree builder,
so one draw of the layout can differ from another by that much; a built
trunk with fixed hops would remove the spread, and is not done. eco-7 keeps
the constraints as they are and makes the scan wires fast instead.

4. The Routed Changes
=====================

The ECO stage of the top runs four steps around the router's repair
(``flow/common/eco.tcl``), with the settings of ``flow/dbe_top/settings.tcl``.
The slice runs none of them.

==========================  ==============================================================
Step                        What it does
==========================  ==============================================================
Scan enable held            every buffer and inverter of the tree of ``scan_en`` is
                            dont_touch during the repair
Clock padding out           for each top register after 585 ps at SS, the nearest buffer
                            of a chain of single buffers within 15 um whose registers all
                            stay after 530 ps is taken out, and its nets routed again
Scan inputs                 every buffer of a scan input with over 400 um of wire becomes
                            BUFx12f of its own threshold, the port buffer included
Slew mending                each net over 90% of the slew limit at SS gets a stronger
                            driver, or a BUFx12f beside a driver that cannot be sized
==========================  ==============================================================

5. Release Run
==============

The release run is ``make -j2 signoff`` from a clean clone of 58eed30,
started at 07:24 with THREADS=4, SIGNOFF_JOBS=8 and SIGNOFF_ARGS=--record.
Its layouts are slice-final-18 and top-final-18, and its sign-off runs
signoff-slice-18 and signoff-top-18. The final DEF of slice-final-18 is
identical to slice-final-16's, and that of top-final-18 to eco-7's (same
SHA-256), so the layouts repeat from scratch at 4 threads. The parts and
their results are listed below.

==========================  ==========  ===================================================
Part                        Took        Result
==========================  ==========  ===================================================
Slice layout and views      3 min       slice-final-18
Slice sign-off              24 min      SIGNOFF PASS, 28 checks
Top layout                  17 min      top-final-18, 0 router markers
Slice's own checks          37 min      all pass
Top's own checks            30 min      all pass but ``check-ir-spread-fails`` and
                                        ``check-handoff``
Top sign-off                141 min     SIGNOFF PASS, 30 checks
==========================  ==========  ===================================================

``check-ir-spread`` passed (1.07% VDD, 0.97% VSS), but its failing case did
not fail: slices at three times their power raised the worst drop only to
1.20% VDD and 1.16% VSS, because the worst point lies among the top's own
cells. The failing case now also triples the grid's resistance, which gives
3.59% and 3.49% on top-final-18, and the check refuses it (commit 0ed1d22,
after the release). ``check-handoff`` fails on one port, ``cmd_ready`` at
SS, with -3.3 ps on the engine's Liberty view against +16.6 ps flat: the
view forgoes the reconvergence credit that flat timing gives the clock path
shared with the reference register (Integration Notes, section 9.1). No
attempt at that port was made before the release.

The verdict lines of both sign-off runs are in ``runs/release_signoff.txt``.

6. Style Read
=============

Every document and run record was read once against the team's style, and
sixteen of them were edited without a change of fact (commit 0ae7c0b). The
source files under ``rtl/``, ``tb/``, ``flow/``, ``constraints/``,
``checks/`` and ``tools/`` were read as well but not edited, because they are
inputs of the release build. The departures found there are counted below
by kind, and are left for the next change of those files.

========================================================  ========
Kind                                                      Found
========================================================  ========
Banner description of ten words or more                   4
Generated lists without a ruled banner                    17
Comments citing the specification                         7
Run history or derivations told in comments               15
Facts strung on semicolons or colons in comments          about 40
Comment lines over 80 columns                             10
Procedures used once in flow and check scripts            about 20
Settings whose values are not aligned                     2 files
Dead code (``pin_centre`` in the top's placement script)  1
========================================================  ========

About 30% of the comments are bare labels, where the style asks for about
three quarters. No file outside ``tools/`` names the four tools, and no
source file cites a document by file name. One testbench comment and error
message garbled by a rename ("within_packet a packet") were mended after the
release (commit 710c37e), since the testbench is no input of a layout.

7. Output Port Paths
====================

After the release, ``check-handoff`` was the one own check of the engine
that failed. The engine's SS view put ``cmd_ready`` 3.3 ps past its 610 ps
budget, where flat timing of top-final-18 gave 16.6 ps of slack. The flat
path at SS shows where the time goes:

.. code-block:: text

     1   11.1  145.0  125.4  688.7 ^ u_command.u_skid.in_ready$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     1   10.1   40.1   56.3  964.5 v output33648/Y (BUFx4_ASAP7_75t_R)
                             965.2   data arrival time

The register is an LVT SDFHx1 with three loads, and the port buffer is RVT.
The view gives no credit for the clock path that the register shares with
the reference register, which cost this port 19.9 ps. No other output port
came within 70 ps of its budget on the view.

The routed stage now gives the cells on the worst path of each output port
under 40 ps their SLVT twins, which share outline and pins, so no wire
changes (Flow, section 10). The trial eco-9 ran ``8_eco`` and the later
stages again on the routed database of top-final-18 at 4 threads. It moved
the register and the port buffer, and the fill beside them took the same
flavour in two places. Nothing else in the final DEF changed. Its figures
are compared with top-final-18 below.

===============================  =================  =================
Figure                           top-final-18       eco-9
===============================  =================  =================
``cmd_ready`` flat, SS           +16.6 ps           +39.0 ps
``cmd_ready`` on the view, SS    -3.3 ps            +24.6 ps
Worst port on the view, SS       -3.3 ps            +9.6 ps (input)
Worst hold on the view, FF       +18.4 ps           +17.4 ps
Flat setup, func SS              +7.6 ps            +7.6 ps
Flat hold, func FF               +8.1 ps            +8.1 ps
SLVT share                       7,889 of 60,755    7,891 of 60,755
===============================  =================  =================

The clock tree figures of ``make check-clock-tree`` did not change.
``check-flat-timing``, ``check-scan``, ``check-layout-figures`` and
``check-clock-tree`` passed on eco-9. The sign-off command was not run on
eco-9, since the second release run below builds the same flow from scratch.

8. Second Release Run
=====================

With ``cmd_ready`` mended and the failing case of ``check-ir-spread``
strengthened, ``make -j2 signoff`` ran again from a clean clone of bec139d,
started at 12:33 with THREADS=4, SIGNOFF_JOBS=8 and
``SIGNOFF_ARGS=--release``. A release run compares its figures with
``runs/signoff.csv`` and cannot write them, so the file of the first release
run stands. Before it, ``signoff run --release`` of the slice on
slice-final-18 (rel-slice-19, at fc5b941) gave SIGNOFF PASS with 29 checks,
which showed that the project's own rows of ``signoff/pending`` leave the
release bars alone. The layouts of this run are slice-final-20 and
top-final-20, and its sign-off runs are signoff-slice-20 and signoff-top-20.
The final DEF of slice-final-20 is identical to slice-final-18's, and that of
top-final-20 to eco-9's (same SHA-256). The parts and their results are
listed below.

==========================  ==========  ===================================================
Part                        Took        Result
==========================  ==========  ===================================================
Slice layout and views      3 min       slice-final-20
Slice sign-off              28 min      SIGNOFF PASS, 29 checks, release bars
Top layout                  19 min      top-final-20, 0 router markers
Slice's own checks          42 min      all pass
Top's own checks            31 min      all pass, ``check-handoff`` and
                                        ``check-ir-spread-fails`` among them
Top sign-off                138 min     SIGNOFF PASS, 31 checks, release bars
==========================  ==========  ===================================================

The run ended in ``make signoff: every level and check passed``. The
verdict lines of both sign-off runs are in ``runs/release_signoff_20.txt``.
Every figure of the own checks equals that of the first release run but
those of ``check-handoff`` (section 7) and the func FF setup of flat timing
(+198.2 ps against +192.9 ps). The figures of signoff-top-20 equal those of
signoff-top-18 (setup +2.5 ps at SS, hold +6.5 ps at FF, 706.8 mW, the worst
slew of 298.1 ps), and its record check passed 39 of 39 figures.

9. Runs After the Release
=========================

The testbench rounds that catch slice mutant 93 in every walk-queue entry
(Verification Plan, section 4.5) came after the release commit. fn-slice-21
and fn-top-21 ran sign-off's design, bench, coverage, gate-level and mutant
checks with the testbench of ed2ec57 on the release layouts, and every check
passed. Their draws are listed below.

===========  ==========  ========  ====================  ==========
Run          All         Control   Lines / branches      Gate level
===========  ==========  ========  ====================  ==========
fn-slice-21  26 of 30    17 of 20  100% / 99.8%          24 of 24
fn-top-21    27 of 30    18 of 20  99.8% / 99.6%         24 of 24
===========  ==========  ========  ====================  ==========

The slice's control draw rose from 16 to 17 of 20, because mutant 93 is now
caught. ci-22, ``.ci/run`` on a clean clone of f6577b9 with an empty HOME,
passed all six steps with the same draws.
